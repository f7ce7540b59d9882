// ============================================================================
// gsu_top_scan_tb.sv : scan flush of every chain of the unit
// ============================================================================

`timescale 1ns/1ps

module gsu_top_scan_tb;

  localparam int CHAINS     = 56;
  localparam int MAX_CYCLES = 4096;

  // Clocks, resets and test
  logic          clk_core = 1'b0;
  logic          scan_clk = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_link_n = 1'b1;
  logic          rst_vault0_n = 1'b1;
  logic          rst_vault1_n = 1'b1;
  logic          rst_vault2_n = 1'b1;
  logic          rst_vault3_n = 1'b1;
  logic          scan_mode = 1'b1;
  logic          scan_en = 1'b1;
  logic [55:0]   scan_in = '0;
  wire  [55:0]   scan_out;

  // Link
  wire           clk_link_out;
  logic          link_req_valid = 1'b0;
  wire           link_req_ready;
  logic [511:0]  link_req_data = '0;
  logic          link_req_last = 1'b0;
  wire           link_rsp_valid;
  logic          link_rsp_ready = 1'b1;
  wire  [511:0]  link_rsp_data;
  wire           link_rsp_last;
  wire           link_rsp_error;

  // Die-switch bus
  logic [287:0]  dsw_in = '0;
  wire  [287:0]  dsw_out;

  // Vaults
  wire  [3:0]    clk_vault_out;
  wire  [3:0]    vault_cmd_valid [4];
  wire  [3:0]    vault_cmd_write [4];
  wire  [3:0]    vault_cmd_size [4];
  wire  [127:0]  vault_cmd_addr [4];
  wire  [23:0]   vault_cmd_tag [4];
  wire  [255:0]  vault_wr_data [4];
  wire  [31:0]   vault_wr_strb [4];
  logic          vault_rd_valid = 1'b0;
  logic [255:0]  vault_rd_data = '0;
  logic [23:0]   vault_rd_tag = '0;

  gsu_top dut (
    .clk_core         (clk_core),
    .scan_clk         (scan_clk),
    .rst_core_n       (rst_core_n),
    .rst_link_n       (rst_link_n),
    .rst_vault0_n     (rst_vault0_n),
    .rst_vault1_n     (rst_vault1_n),
    .rst_vault2_n     (rst_vault2_n),
    .rst_vault3_n     (rst_vault3_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .clk_link_out     (clk_link_out),
    .link_req_valid   (link_req_valid),
    .link_req_ready   (link_req_ready),
    .link_req_data    (link_req_data),
    .link_req_last    (link_req_last),
    .link_rsp_valid   (link_rsp_valid),
    .link_rsp_ready   (link_rsp_ready),
    .link_rsp_data    (link_rsp_data),
    .link_rsp_last    (link_rsp_last),
    .link_rsp_error   (link_rsp_error),
    .dsw_in           (dsw_in),
    .dsw_out          (dsw_out),
    .clk_vault0_out   (clk_vault_out[0]),
    .vault0_cmd_valid (vault_cmd_valid[0]),
    .vault0_cmd_write (vault_cmd_write[0]),
    .vault0_cmd_size  (vault_cmd_size[0]),
    .vault0_cmd_addr  (vault_cmd_addr[0]),
    .vault0_cmd_tag   (vault_cmd_tag[0]),
    .vault0_wr_data   (vault_wr_data[0]),
    .vault0_wr_strb   (vault_wr_strb[0]),
    .vault0_rd_valid  (vault_rd_valid),
    .vault0_rd_data   (vault_rd_data),
    .vault0_rd_tag    (vault_rd_tag),
    .clk_vault1_out   (clk_vault_out[1]),
    .vault1_cmd_valid (vault_cmd_valid[1]),
    .vault1_cmd_write (vault_cmd_write[1]),
    .vault1_cmd_size  (vault_cmd_size[1]),
    .vault1_cmd_addr  (vault_cmd_addr[1]),
    .vault1_cmd_tag   (vault_cmd_tag[1]),
    .vault1_wr_data   (vault_wr_data[1]),
    .vault1_wr_strb   (vault_wr_strb[1]),
    .vault1_rd_valid  (vault_rd_valid),
    .vault1_rd_data   (vault_rd_data),
    .vault1_rd_tag    (vault_rd_tag),
    .clk_vault2_out   (clk_vault_out[2]),
    .vault2_cmd_valid (vault_cmd_valid[2]),
    .vault2_cmd_write (vault_cmd_write[2]),
    .vault2_cmd_size  (vault_cmd_size[2]),
    .vault2_cmd_addr  (vault_cmd_addr[2]),
    .vault2_cmd_tag   (vault_cmd_tag[2]),
    .vault2_wr_data   (vault_wr_data[2]),
    .vault2_wr_strb   (vault_wr_strb[2]),
    .vault2_rd_valid  (vault_rd_valid),
    .vault2_rd_data   (vault_rd_data),
    .vault2_rd_tag    (vault_rd_tag),
    .clk_vault3_out   (clk_vault_out[3]),
    .vault3_cmd_valid (vault_cmd_valid[3]),
    .vault3_cmd_write (vault_cmd_write[3]),
    .vault3_cmd_size  (vault_cmd_size[3]),
    .vault3_cmd_addr  (vault_cmd_addr[3]),
    .vault3_cmd_tag   (vault_cmd_tag[3]),
    .vault3_wr_data   (vault_wr_data[3]),
    .vault3_wr_strb   (vault_wr_strb[3]),
    .vault3_rd_valid  (vault_rd_valid),
    .vault3_rd_data   (vault_rd_data),
    .vault3_rd_tag    (vault_rd_tag)
  );

  // clk_core keeps running, and the root scan mux must keep it off the trees
  always #0.5 clk_core = ~clk_core;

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
      scan_in = {$random(seed), $random(seed)};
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
