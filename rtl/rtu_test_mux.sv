// Test-mode select from kit cells
// Synthesis would map a plain mux with a consensus term that lets test_value through
// even while test_mode is 0, which breaks the reset crossing's structure, so the select
// is two fixed cells.
module rtu_test_mux (
  input  logic test_mode,
  input  logic test_value,
  input  logic normal_value,
  output logic selected
);

  logic functional;

  INVx1_ASAP7_75t_L u_invert (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_L u_select (
    .A1 (test_mode),
    .A2 (test_value),
    .B1 (functional),
    .B2 (normal_value),
    .Y  (selected)
  );

endmodule
