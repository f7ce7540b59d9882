// ============================================================================
// gsu_powerup_tb.sv : forwarded ports of gsu_top from a power-up state
// ============================================================================

module gsu_powerup_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 20;

  // Last clk_link or clk_vault edge after rst_core_n falls at which a port can still transfer
  localparam int CORE_WINDOW_EDGES = 4;

  // Edges after the clock restarts from a core reset with no transfer
  localparam int CORE_EXIT_EDGES = 3;

  // Clocks, resets and test inputs
  logic          clk_core;
  logic          scan_clk;
  logic          rst_core_n;
  logic          rst_link_n;
  logic          rst_vault0_n;
  logic          rst_vault1_n;
  logic          rst_vault2_n;
  logic          rst_vault3_n;
  logic          scan_mode;
  logic          scan_en;
  logic [55:0]   scan_in;
  logic [55:0]   scan_out;

  // Link
  logic          clk_link_out;
  logic          link_req_valid;
  logic          link_req_ready;
  logic [511:0]  link_req_data;
  logic          link_req_last;
  logic          link_rsp_valid;
  logic          link_rsp_ready;
  logic [511:0]  link_rsp_data;
  logic          link_rsp_last;
  logic          link_rsp_error;

  // Die-switch bus
  logic [287:0]  dsw_in;
  logic [287:0]  dsw_out;

  // Vaults
  logic          clk_vault0_out;
  logic [3:0]    vault0_cmd_valid;
  logic [3:0]    vault0_cmd_write;
  logic [3:0]    vault0_cmd_size;
  logic [127:0]  vault0_cmd_addr;
  logic [23:0]   vault0_cmd_tag;
  logic [255:0]  vault0_wr_data;
  logic [31:0]   vault0_wr_strb;
  logic          vault0_rd_valid;
  logic [255:0]  vault0_rd_data;
  logic [23:0]   vault0_rd_tag;
  logic          clk_vault1_out;
  logic [3:0]    vault1_cmd_valid;
  logic [3:0]    vault1_cmd_write;
  logic [3:0]    vault1_cmd_size;
  logic [127:0]  vault1_cmd_addr;
  logic [23:0]   vault1_cmd_tag;
  logic [255:0]  vault1_wr_data;
  logic [31:0]   vault1_wr_strb;
  logic          vault1_rd_valid;
  logic [255:0]  vault1_rd_data;
  logic [23:0]   vault1_rd_tag;
  logic          clk_vault2_out;
  logic [3:0]    vault2_cmd_valid;
  logic [3:0]    vault2_cmd_write;
  logic [3:0]    vault2_cmd_size;
  logic [127:0]  vault2_cmd_addr;
  logic [23:0]   vault2_cmd_tag;
  logic [255:0]  vault2_wr_data;
  logic [31:0]   vault2_wr_strb;
  logic          vault2_rd_valid;
  logic [255:0]  vault2_rd_data;
  logic [23:0]   vault2_rd_tag;
  logic          clk_vault3_out;
  logic [3:0]    vault3_cmd_valid;
  logic [3:0]    vault3_cmd_write;
  logic [3:0]    vault3_cmd_size;
  logic [127:0]  vault3_cmd_addr;
  logic [23:0]   vault3_cmd_tag;
  logic [255:0]  vault3_wr_data;
  logic [31:0]   vault3_wr_strb;
  logic          vault3_rd_valid;
  logic [255:0]  vault3_rd_data;
  logic [23:0]   vault3_rd_tag;

  // Bench control
  real           period_ns;
  logic          released;
  logic          ready_held;
  logic          rsp_valid_held;
  logic [3:0]    beat_held;
  int            link_edges;
  int            vault_edges [4];
  int            judged;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  gsu_top dut (.*);

  // ==========================================================================
  // Power-up state
  // ==========================================================================

  // The clock-control registers start in a state in which div_clear stops
  // every divider from the first edge, while the link port registers offer a
  // request beat and a response line and partition 0 holds a write of 8 bytes
  // in slot 0 of its command register.
  task automatic power_up_state();
    dut.u_clock_reset.noscan_core_reset_sync.sync_stage1 = 1'b1;
    dut.u_clock_reset.noscan_core_reset_sync.sync_stage2 = 1'b1;
    dut.u_clock_reset.noscan_clear_delay = 8'hFF;
    dut.u_clock_reset.noscan_div_clear = 1'b1;
    dut.u_clock_reset.noscan_link_port_clear = 1'b1;
    dut.u_clock_reset.noscan_link_divider_clear = 1'b1;
    dut.u_clock_reset.noscan_link_divider = 1'b0;
    dut.u_clock_reset.u_link_clock_gate.u_icg.enable_latched = 1'b0;
    dut.u_clock_reset.link_rst = 1'b0;
    dut.u_link_ingress.link_ready_reg = 1'b1;
    dut.u_link_egress.line_valid = 1'b1;
    dut.u_channel0.u_vault_clock.noscan_port_clear = 1'b1;
    dut.u_channel0.u_vault_clock.noscan_divider_clear = 1'b1;
    dut.u_channel0.u_vault_clock.noscan_count = 2'd0;
    dut.u_channel1.u_vault_clock.noscan_port_clear = 1'b1;
    dut.u_channel1.u_vault_clock.noscan_divider_clear = 1'b1;
    dut.u_channel1.u_vault_clock.noscan_count = 2'd0;
    dut.u_channel2.u_vault_clock.noscan_port_clear = 1'b1;
    dut.u_channel2.u_vault_clock.noscan_divider_clear = 1'b1;
    dut.u_channel2.u_vault_clock.noscan_count = 2'd0;
    dut.u_channel3.u_vault_clock.noscan_port_clear = 1'b1;
    dut.u_channel3.u_vault_clock.noscan_divider_clear = 1'b1;
    dut.u_channel3.u_vault_clock.noscan_count = 2'd0;
    dut.u_channel0.u_vault_gearbox.vault_cmd_valid = 4'b0001;
    dut.u_channel0.u_vault_gearbox.vault_cmd_write = 4'b0001;
    dut.u_channel0.u_vault_gearbox.vault_cmd_size = 4'b0001;
    dut.u_channel0.u_vault_gearbox.vault_wr_strb = 32'h0000_00FF;
  endtask

  task automatic fail(string reason);
    $display("BENCH FAIL at %0.2f ns: %s", $realtime, reason);
    $finish;
  endtask

  // ==========================================================================
  // Clock and core reset
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk_core = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // rst_core_n is low from time 0 and the other resets stay high, so the core
  // reset alone brings up every domain. Both link controllers offer a transfer
  // throughout.
  initial begin
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b0;
    rst_link_n = 1'b1;
    {rst_vault0_n, rst_vault1_n, rst_vault2_n, rst_vault3_n} = '1;
    link_req_valid = 1'b1;
    link_req_data = '0;
    link_req_last = 1'b1;
    link_rsp_ready = 1'b1;
    dsw_in = '0;
    {vault0_rd_valid, vault1_rd_valid, vault2_rd_valid, vault3_rd_valid} = '0;
    {vault0_rd_data, vault1_rd_data, vault2_rd_data, vault3_rd_data} = '0;
    {vault0_rd_tag, vault1_rd_tag, vault2_rd_tag, vault3_rd_tag} = '0;
    released = 1'b0;
    link_edges = 0;
    judged = 0;
    for (int v = 0; v < 4; v++)
      vault_edges[v] = 0;
    power_up_state();

    repeat (RESET_CYCLES) @(posedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b1;
    $display("BENCH rst_core_n released at %0.2f ns after %0d clk_link_out and %0d clk_vault0_out edges",
             $realtime, link_edges, vault_edges[0]);
    released = 1'b1;
    link_edges = 0;
    for (int v = 0; v < 4; v++)
      vault_edges[v] = 0;

    // Every domain has left reset once each clock has made its exit edges
    while (link_edges <= CORE_EXIT_EDGES || vault_edges[3] <= CORE_EXIT_EDGES)
      @(posedge clk_core);
    if (judged != 4 * CORE_EXIT_EDGES + CORE_EXIT_EDGES)
      fail($sformatf("%0d forwarded clock edges judged after the release", judged));
    $display("BENCH judged %0d forwarded clock edges", judged);
    #(period_ns / 8.0);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(200.0 * period_ns);
    fail("watchdog, the divided clocks did not restart");
  end

  // ==========================================================================
  // Port checks
  // ==========================================================================

  // Port values held at the next rising edge
  always @(negedge clk_core) begin
    #(period_ns / 4.0);
    ready_held = link_req_ready;
    rsp_valid_held = link_rsp_valid;
    beat_held[0] = |{vault0_cmd_valid, vault0_cmd_write, vault0_cmd_size, vault0_cmd_addr, vault0_cmd_tag,
                      vault0_wr_data, vault0_wr_strb};
    beat_held[1] = |{vault1_cmd_valid, vault1_cmd_write, vault1_cmd_size, vault1_cmd_addr, vault1_cmd_tag,
                      vault1_wr_data, vault1_wr_strb};
    beat_held[2] = |{vault2_cmd_valid, vault2_cmd_write, vault2_cmd_size, vault2_cmd_addr, vault2_cmd_tag,
                      vault2_wr_data, vault2_wr_strb};
    beat_held[3] = |{vault3_cmd_valid, vault3_cmd_write, vault3_cmd_size, vault3_cmd_addr, vault3_cmd_tag,
                      vault3_wr_data, vault3_wr_strb};
  end

  // Edges are counted from the fall of rst_core_n and again from its release.
  // A controller may take a transfer up to the end of the window after the
  // fall, and none on the exit edges after the release.
  function automatic logic judged_edge(int edges);
    return released ? edges <= CORE_EXIT_EDGES : edges > CORE_WINDOW_EDGES;
  endfunction

  function automatic string edge_text(int edges);
    return $sformatf("edge %0d after the %s of rst_core_n", edges, released ? "release" : "fall");
  endfunction

  always @(posedge clk_link_out) begin
    link_edges++;
    if (judged_edge(link_edges)) begin
      judged++;
      if (ready_held || rsp_valid_held)
        fail($sformatf("link_req_ready %b link_rsp_valid %b at clk_link_out %s", ready_held, rsp_valid_held,
                       edge_text(link_edges)));
    end
  end

  for (genvar v = 0; v < 4; v++) begin : g_vault
    logic clk_vault;

    assign clk_vault = v == 0 ? clk_vault0_out : v == 1 ? clk_vault1_out : v == 2 ? clk_vault2_out : clk_vault3_out;

    always @(posedge clk_vault) begin
      vault_edges[v]++;
      if (judged_edge(vault_edges[v])) begin
        judged++;
        if (beat_held[v])
          fail($sformatf("vault%0d command beat is not empty at clk_vault%0d_out %s", v, v,
                         edge_text(vault_edges[v])));
      end
    end
  end

endmodule
