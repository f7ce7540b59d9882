// ============================================================================
// gsu_clock_mux.sv : scan clock select
// ============================================================================

// The kit has no clock mux cell. The select is static in both modes, so an
// AND-OR gate with an inverted select serves, and glitches need no care.
module gsu_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select_scan,
  output logic clk_out
);

  logic select_func;

  INVx2_ASAP7_75t_R u_select_inv (
    .A (select_scan),
    .Y (select_func)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (select_scan),
    .A2 (clk_scan),
    .B1 (select_func),
    .B2 (clk_func),
    .Y  (clk_out)
  );

endmodule
