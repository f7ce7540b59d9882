// ============================================================================
// fakeregfile_128x64.sv : behavioural model of the 128x64 register file
// ============================================================================

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [0:127];

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // Read port
  // A read of the word being written in the same cycle returns unknown data,
  // which assumes rclk and wclk are one clock.
  always_ff @(posedge rclk) begin
    if (ren_in & ~(wen_in & (waddr_in == raddr_in))) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

  // One clock on both ports
  // Both pins must rise in the same time step, so the rises are compared at
  // the next falling edge of rclk, after every process of that step has run.
  realtime write_rise;
  realtime read_rise;

  initial begin
    write_rise = 0.0;
    read_rise  = 0.0;
  end

  always @(posedge wclk)
    write_rise = $realtime;

  always @(posedge rclk)
    read_rise = $realtime;

  always @(negedge rclk) begin
    if (write_rise != read_rise)
      $error("fakeregfile_128x64 wclk rose at %0.3f and rclk at %0.3f", write_rise, read_rise);
  end

endmodule
