// ============================================================================
// HB3xp67_ASAP7_75t_R.sv : model of the delay cell
// ============================================================================

module HB3xp67_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule
