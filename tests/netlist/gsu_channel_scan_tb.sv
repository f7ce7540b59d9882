// ============================================================================
// gsu_channel_scan_tb.sv : scan flush of the partition's chains
// ============================================================================

`timescale 1ns/1ps

module gsu_channel_scan_tb;

  localparam int CHAINS     = 10;
  localparam int MAX_CYCLES = 4096;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               clk_vault_out;
  wire               req_credit;
  wire               req_empty;
  wire               rsp_valid;
  wire               rsp_write;
  wire               rsp_index;
  wire               rsp_error;
  wire  [63:0]       rsp_data;
  wire  [7:0]        rsp_tag;
  wire  [3:0]        vault_cmd_valid;
  wire  [3:0]        vault_cmd_write;
  wire  [3:0]        vault_cmd_size;
  wire  [127:0]      vault_cmd_addr;
  wire  [23:0]       vault_cmd_tag;
  wire  [255:0]      vault_wr_data;
  wire  [31:0]       vault_wr_strb;

  // The partition's clk_core pin carries the top's muxed root, which is
  // scan_clk in shift mode.
  gsu_channel dut (
    .clk_core        (scan_clk),
    .clk_vault       (clk_vault_out),
    .core_rst        (1'b1),
    .div_clear       (1'b1),
    .vault_rst_n     (1'b0),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .req_valid       (1'b0),
    .req_write       (1'b0),
    .req_size        (1'b0),
    .req_index       (1'b0),
    .req_error       (1'b0),
    .req_addr        (32'd0),
    .req_data        (64'd0),
    .req_tag         (8'd0),
    .req_credit      (req_credit),
    .req_empty       (req_empty),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (1'b0),
    .rsp_write       (rsp_write),
    .rsp_index       (rsp_index),
    .rsp_error       (rsp_error),
    .rsp_data        (rsp_data),
    .rsp_tag         (rsp_tag),
    .cfg_bank_shift  (5'd3),
    .cfg_busy        (6'd8),
    .vault_cmd_valid (vault_cmd_valid),
    .vault_cmd_write (vault_cmd_write),
    .vault_cmd_size  (vault_cmd_size),
    .vault_cmd_addr  (vault_cmd_addr),
    .vault_cmd_tag   (vault_cmd_tag),
    .vault_wr_data   (vault_wr_data),
    .vault_wr_strb   (vault_wr_strb),
    .vault_rd_valid  (1'b0),
    .vault_rd_data   (256'd0),
    .vault_rd_tag    (24'd0),
    .clk_vault_out   (clk_vault_out)
  );

  int                shift_cycles = 1300;
  int                seed = 1;
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  // Shift
  // Each chain input changes while scan_clk is low and each output is read
  // just before the rising edge, so seen[t] holds what sent[t - length] became.
  initial begin
    void'($value$plusargs("shift_cycles=%d", shift_cycles));
    void'($value$plusargs("seed=%d", seed));
    if (shift_cycles > MAX_CYCLES) begin
      $display("FLUSH FAIL %0d cycles asked, %0d at most", shift_cycles, MAX_CYCLES);
      $finish;
    end

    for (int t = 0; t < shift_cycles; t++) begin
      scan_in = $random(seed);
      sent[t] = scan_in;
      #4.9;
      seen[t] = scan_out;
      #0.1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end

    // Streams
    for (int c = 0; c < CHAINS; c++) begin
      $write("SCAN_IN %0d ", c);
      for (int t = 0; t < shift_cycles; t++) begin
        $write("%b", sent[t][c]);
      end
      $write("\nSCAN_OUT %0d ", c);
      for (int t = 0; t < shift_cycles; t++) begin
        $write("%b", seen[t][c]);
      end
      $write("\n");
    end
    $display("FLUSH DONE");
    $finish;
  end

endmodule
