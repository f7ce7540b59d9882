// ============================================================================
// vault_clock.sv : vault clock divider, scan selection and vault reset
// ============================================================================

module vault_clock (
  input  logic       clk_core,
  input  logic       clk_vault,
  input  logic       scan_mode,
  input  logic       div_clear,
  input  logic       core_rst,
  input  logic       vault_rst_n,
  input  logic       vault_quiet,
  output logic       clk_vault_out,
  output logic       vault_domain_clock,
  output logic [1:0] vault_phase,
  output logic       vault_reset,
  output logic       vault_down
);

  logic       noscan_port_clear;
  logic       noscan_phase_clear;
  logic       divider_clock;
  logic       noscan_divider_clear;
  // Synthesis names a flop after the net that it drives. The attribute keeps
  // the divider's own name rather than that of the mux input, so the scan
  // swap leaves it off the chains by name.
  (* keep *) logic [1:0] noscan_count;
  logic       scan_vault_clock;
  logic       vault_clock_source;
  logic       vault_hold;
  logic       vault_rst_n_sync;
  logic       noscan_core_reset;

  // div_clear port register
  // Taken on the balanced core tree, so the port meets its budget and port
  // skew like every other input
  always_ff @(posedge clk_core) begin
    noscan_port_clear <= div_clear;
  end

  // Divider behind one root buffer
  // The divider is clocked close to the clk_core pin, so that the vault tree
  // can be balanced to the core leaves. The flow keeps this buffer out of the
  // core tree.
  BUFx12f_ASAP7_75t_R u_divider_root_buffer (
    .A (clk_core),
    .Y (divider_clock)
  );

  // Core reset at the clear registers
  // core_rst reaches the pin 600 ps after the mean core edge, too late for
  // the clear register behind the root buffer, so it is registered first
  always_ff @(posedge clk_core) begin
    noscan_core_reset <= core_rst;
  end

  // Divider clear
  // The clear is taken only while the command register is empty, so the
  // vault domain is reset on its own edges before its clock stops, also from
  // power-up. Outside a core reset the clear holds on its own, which keeps
  // it through the exit from scan shift, where the chains leave the command
  // register full.
  always_ff @(posedge divider_clock) begin
    noscan_divider_clear <= noscan_port_clear & (vault_quiet | scan_mode | (noscan_divider_clear & !noscan_core_reset));
  end

  // The count is cleared only while the divided clock is low, so a high
  // phase in progress runs to its end and the clock stops low after it.
  always_ff @(posedge divider_clock) begin
    if (noscan_divider_clear && !noscan_count[1]) begin
      noscan_count <= 2'd0;
    end else begin
      noscan_count <= noscan_count + 2'd1;
    end
  end

  // Shift-mode vault clock
  // In shift mode the root-buffered clock replaces the divider output ahead
  // of clk_vault_out, so both modes use the same loop and vault tree. The
  // delay cell stands in for the divider's clock-to-output (about 71 ps
  // against 82 ps at SS), which keeps the vault leaves at their functional
  // offset from the core leaves.
  HB3xp67_ASAP7_75t_R u_scan_clock_delay (
    .A (divider_clock),
    .Y (scan_vault_clock)
  );

  gsu_clock_mux u_vault_clock_mux (
    .clk_func    (noscan_count[1]),
    .clk_scan    (scan_vault_clock),
    .select_scan (scan_mode),
    .clk_out     (vault_clock_source)
  );

  // The divided clock leaves through a fixed cell so that the constraints
  // can define it on a pin that survives synthesis.
  BUFx4_ASAP7_75t_R u_divider_buffer (
    .A (vault_clock_source),
    .Y (clk_vault_out)
  );

  assign vault_domain_clock = clk_vault;

  // Core-side copy of the divider clear
  // It takes the same inputs on the same edge as the divider's own clear, so
  // the phase count below restarts with the divider.
  always_ff @(posedge clk_core) begin
    noscan_phase_clear <= noscan_port_clear & (vault_quiet | scan_mode | (noscan_phase_clear & !noscan_core_reset));
  end

  // Phase 0 is the core cycle that ends on a rising clk_vault edge. The
  // counter is a scanned copy of the divider that runs one count behind it.
  always_ff @(posedge clk_core) begin
    if (noscan_phase_clear) begin
      vault_phase <= 2'd3;
    end else begin
      vault_phase <= vault_phase + 2'd1;
    end
  end

  // Vault reset hold from the core side
  // The hold stays up until one core cycle after the first clk_vault edge
  // that follows the restart of the divider, because the vault domain cannot
  // see it while its clock stops. It is set and released off the clk_vault
  // edge, so the crossing sees no same-edge change: a core reset that arrives
  // in phase 0 sets it one cycle later.
  always_ff @(posedge clk_core) begin
    if ((core_rst && (vault_phase != 2'd0)) || noscan_phase_clear) begin
      vault_hold <= 1'b1;
    end else if (vault_phase == 2'd1) begin
      vault_hold <= 1'b0;
    end
  end

  // Vault domain reset
  gsu_sync #(
    .RESET_VALUE (1'b0)
  ) u_vault_reset_sync (
    .clk   (vault_domain_clock),
    .reset (vault_hold),
    .d     (vault_rst_n),
    .q     (vault_rst_n_sync)
  );

  // The reset is taken straight from the synchronizer, because a third
  // register would let a command beat out on the fourth clk_vault edge after
  // vault_rst_n falls, one edge past the allowed window.
  assign vault_reset = vault_hold || !vault_rst_n_sync;

  // Vault reset seen from the core
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      vault_down <= 1'b1;
    end else begin
      vault_down <= vault_hold || vault_reset;
    end
  end

endmodule
