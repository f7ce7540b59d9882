// ============================================================================
// vault_clock.sv : vault clock divider, scan muxes and vault reset
// ============================================================================

module vault_clock (
  input  logic       clk_core,
  input  logic       clk_vault,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       div_clear,
  input  logic       core_rst,
  input  logic       vault_rst_n,
  output logic       clk_vault_out,
  output logic       core_domain_clock,
  output logic       vault_domain_clock,
  output logic [1:0] vault_phase,
  output logic       vault_reset,
  output logic       vault_down
);

  logic       noscan_clear;
  logic [1:0] noscan_count;
  logic       vault_hold;
  logic       vault_rst_n_sync;

  // Divider on the raw core clock
  always_ff @(posedge clk_core) begin
    noscan_clear <= div_clear;
  end

  always_ff @(posedge clk_core) begin
    if (noscan_clear) begin
      noscan_count <= 2'd0;
    end else begin
      noscan_count <= noscan_count + 2'd1;
    end
  end

  // The divided clock leaves through a fixed cell so that the constraints
  // can define it on a pin that survives synthesis.
  BUFx4_ASAP7_75t_R u_divider_buffer (
    .A (noscan_count[1]),
    .Y (clk_vault_out)
  );

  // Scan clock muxes
  gsu_clock_mux u_core_clock_mux (
    .clk_func    (clk_core),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (core_domain_clock)
  );

  gsu_clock_mux u_vault_clock_mux (
    .clk_func    (clk_vault),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (vault_domain_clock)
  );

  // Phase 0 is the core cycle that ends on a rising clk_vault edge. The
  // counter is a scanned copy of the divider that runs one count behind it.
  always_ff @(posedge core_domain_clock) begin
    if (noscan_clear) begin
      vault_phase <= 2'd3;
    end else begin
      vault_phase <= vault_phase + 2'd1;
    end
  end

  // Vault reset hold from the core side
  // The hold stays up until one core cycle after the first clk_vault edge
  // that follows the restart of the divider, because the vault domain cannot
  // see it while its clock stops. Releasing it off the clk_vault edge keeps
  // the crossing free of same-edge changes.
  always_ff @(posedge core_domain_clock) begin
    if (core_rst || noscan_clear) begin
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
  always_ff @(posedge core_domain_clock) begin
    if (core_rst) begin
      vault_down <= 1'b1;
    end else begin
      vault_down <= vault_hold || vault_reset;
    end
  end

endmodule
