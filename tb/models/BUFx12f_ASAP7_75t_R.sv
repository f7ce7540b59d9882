// ============================================================================
// BUFx12f_ASAP7_75t_R.sv : model of the buffer cell
// ============================================================================

module BUFx12f_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule
