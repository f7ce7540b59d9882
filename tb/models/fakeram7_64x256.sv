// ============================================================================
// fakeram7_64x256.sv : behavioural model of the 64x256 SRAM macro
// ============================================================================

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [0:63];

  always_ff @(posedge clk) begin
    if (ce_in & we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Read data is held only for the cycle after a read
  always_ff @(posedge clk) begin
    if (ce_in & ~we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
