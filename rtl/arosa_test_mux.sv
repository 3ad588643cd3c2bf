// ----------------------------------------------------------------------
// arosa_test_mux.sv
// Test-mode selection cell for resets
// ----------------------------------------------------------------------

module arosa_test_mux (
  input  logic functional,
  input  logic test,
  input  logic test_mode,
  output logic selected
);

  // A kit cell, so that a reset never passes through gates that synthesis
  // might build into a glitching choice.
  (* keep *)
  sg13g2_mux2_1 u_cell (
    .A0 (functional),
    .A1 (test),
    .S  (test_mode),
    .X  (selected)
  );

endmodule
