// ============================================================================
// gsu_tb_dsw.sv : die-switch bus stimulus and two-cycle check
// ============================================================================

module gsu_tb_dsw (
  input  logic         clk_core,
  input  logic         scan_mode,
  input  logic [31:0]  seed,
  output logic [287:0] dsw_in,
  input  logic [287:0] dsw_out,
  output longint       checked
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [287:0] driven_previous;
  logic [287:0] driven_before;
  logic [63:0]  state;
  int           cycles;

  initial begin
    dsw_in = '0;
    driven_previous = '0;
    driven_before = '0;
    state = 64'h2545F4914F6CDD1D;
    cycles = 0;
    checked = 0;
  end

  function automatic logic [63:0] next_random(logic [63:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    return value ^ (value << 17);
  endfunction

  // A scan round disturbs the bus, so the check starts again after it
  always @(posedge scan_mode)
    cycles = 1;

  always @(negedge clk_core) begin
    if (cycles == 0)
      state = state ^ {32'd0, seed};
    if (scan_mode)
      cycles = 1;

    // Output after two rising edges
    if (cycles >= 3) begin
      if (dsw_out !== driven_before) begin
        $display("BENCH FAIL dsw_out at %0.2f ns is %h, expected %h", $realtime, dsw_out, driven_before);
        $finish;
      end
      checked++;
    end
    cycles++;

    // New input
    driven_before = driven_previous;
    for (int k = 0; k < 4; k++) begin
      state = next_random(state);
      dsw_in[64*k +: 64] = state;
    end
    state = next_random(state);
    dsw_in[287:256] = state[31:0];
    driven_previous = dsw_in;
  end

endmodule
