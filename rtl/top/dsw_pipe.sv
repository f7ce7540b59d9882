// ============================================================================
// dsw_pipe.sv : die-switch bus pass-through stages
// ============================================================================

module dsw_pipe (
  input  logic         clk,
  input  logic [287:0] dsw_in,
  output logic [287:0] dsw_out
);

  // The bus belongs to the neighbouring unit, so it keeps flowing through a
  // core reset. Neither stage has a reset or a clock gate.
  logic [287:0] west_stage;
  logic [287:0] east_stage;

  always_ff @(posedge clk) begin
    west_stage <= dsw_in;
    east_stage <= west_stage;
  end

  assign dsw_out = east_stage;

endmodule
