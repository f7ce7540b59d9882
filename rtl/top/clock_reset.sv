// ============================================================================
// clock_reset.sv : root scan mux, link divider, reset synchronizers
// ============================================================================

module clock_reset (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_core_n,
  input  logic rst_link_n,
  input  logic link_quiet,
  output logic clk_core_tree,
  output logic clk_link_tree,
  output logic clk_link_out,
  output logic core_rst,
  output logic link_rst,
  output logic link_rst_core,
  output logic div_clear,
  output logic link_phase
);

  logic noscan_core_reset_request;
  logic noscan_scan_mode_request;
  logic [7:0] noscan_clear_delay;
  // Synthesis names a flop after the net that it drives. The attribute keeps
  // this register's own name rather than that of the div_clear port, so the
  // scan swap leaves it off the chains by name.
  (* keep *) logic noscan_div_clear;
  logic noscan_link_port_clear;
  logic noscan_link_divider_clear;
  logic noscan_link_divider;
  logic clk_link_gate;
  logic link_reset_input;
  logic [1:0] link_edge_count;
  logic link_reset_pending;

  // Scan clock mux at the root
  // scan_clk enters here, ahead of the trunk, so in shift mode every register
  // of both levels is clocked through its functional tree.
  gsu_clock_mux u_core_clock_mux (
    .clk_func    (clk_core),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (clk_core_tree)
  );

  // Core reset and scan mode synchronizers
  // These run on the muxed root and stay off the chains, so a shift pattern
  // can never leave the dividers out of phase, and scan_clk raises div_clear
  // whether or not clk_core runs during test.
  gsu_sync #(
    .RESET_VALUE (1'b1)
  ) noscan_core_reset_sync (
    .clk   (clk_core_tree),
    .reset (1'b0),
    .d     (~rst_core_n),
    .q     (noscan_core_reset_request)
  );

  gsu_sync #(
    .RESET_VALUE (1'b1)
  ) noscan_scan_mode_sync (
    .clk   (clk_core_tree),
    .reset (1'b0),
    .d     (scan_mode),
    .q     (noscan_scan_mode_request)
  );

  // Divider clear source
  // A core reset stops the divided clocks only nine clk_core cycles after it
  // reaches core_rst. The link and vault domains take their resets on their
  // own edges, and without the delay a stopped clock would hold their ready
  // and valid outputs at pre-reset values for the whole reset.
  always_ff @(posedge clk_core_tree) begin
    noscan_clear_delay <= {noscan_clear_delay[6:0], noscan_core_reset_request};
  end

  always_ff @(posedge clk_core_tree) begin
    noscan_div_clear <= (noscan_core_reset_request & noscan_clear_delay[7]) | noscan_scan_mode_request;
  end

  // Core reset hold
  // core_rst is held for five cycles after the synchronized release, so the
  // core reset ends on the edge on which every divided clock first rises.
  assign core_rst = noscan_core_reset_request | (|noscan_clear_delay[4:0]);

  assign div_clear = noscan_div_clear;

  // Link divide-by-2
  // The clear passes through two registers, as it does in front of each
  // partition's divide-by-4 (port register, then clear register), so all
  // five dividers restart on one edge.
  always_ff @(posedge clk_core_tree) begin
    noscan_link_port_clear <= noscan_div_clear;
  end

  // The clear is taken only while both link ports are quiet, so the link
  // domain is reset on its own edges before its clock stops, also from
  // power-up. While core_rst is low the clear holds on its own, which keeps
  // it through the exit from scan shift.
  always_ff @(posedge clk_core_tree) begin
    noscan_link_divider_clear <= noscan_link_port_clear &
                                 (link_quiet | noscan_scan_mode_request | (noscan_link_divider_clear & !core_rst));
  end

  always_ff @(posedge clk_core_tree) begin
    if (noscan_link_divider_clear) begin
      noscan_link_divider <= 1'b0;
    end else begin
      noscan_link_divider <= ~noscan_link_divider;
    end
  end

  // The divider enables a clock gate on the muxed root, and clk_link is
  // defined on the gate output. A generated clock on the divider register
  // stops the clock tree builder, and a clock taken from a register output
  // would reach its flops one simulation step after clk_core and race the
  // crossings. In shift mode scan_mode holds the gate open, so the link
  // registers take the muxed root through the same gate as in function.
  gsu_clock_gate u_link_clock_gate (
    .clk         (clk_core_tree),
    .enable      (noscan_link_divider),
    .test_enable (scan_mode),
    .gated_clk   (clk_link_gate)
  );

  // clk_link is defined on this buffer's output, one cell after the gate
  // output that carries the combinational copy of the root
  BUFx4_ASAP7_75t_R u_link_clock_buffer (
    .A (clk_link_gate),
    .Y (clk_link_tree)
  );

  assign clk_link_out = clk_link_tree;

  // Link phase
  // A scanned copy of the divider, high in the cycle before each clk_link edge
  always_ff @(posedge clk_core_tree) begin
    link_phase <= ~noscan_link_divider_clear & ~noscan_link_divider;
  end

  // Link reset request
  gsu_sync #(
    .RESET_VALUE (1'b1)
  ) u_link_reset_sync (
    .clk   (clk_core_tree),
    .reset (noscan_core_reset_request),
    .d     (~rst_link_n),
    .q     (link_reset_input)
  );

  // Link reset release
  // The link clock is stopped while div_clear is high, so the link domain
  // sees no reset edge then. The release waits for three clk_link edges
  // after the clock restarts and falls on the fourth. It counts from the
  // synchronized release, not from the end of the core reset hold, so that
  // the link ports keep their timing.
  always_ff @(posedge clk_core_tree) begin
    if (noscan_core_reset_request | noscan_div_clear | link_reset_input) begin
      link_edge_count <= 2'd0;
    end else if (link_phase & (link_edge_count != 2'd3)) begin
      link_edge_count <= link_edge_count + 2'd1;
    end
  end

  assign link_reset_pending = noscan_div_clear | link_reset_input | (link_edge_count != 2'd3);

  // Both copies of the link reset change on a clk_link edge only, so the
  // core side and the link side leave reset on the same edge.
  always_ff @(posedge clk_core_tree) begin
    if (noscan_core_reset_request | noscan_div_clear) begin
      link_rst_core <= 1'b1;
    end else if (link_phase) begin
      link_rst_core <= link_reset_pending;
    end
  end

  always_ff @(posedge clk_link_tree) begin
    link_rst <= link_reset_pending;
  end

endmodule
