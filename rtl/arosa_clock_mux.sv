// ----------------------------------------------------------------------
// arosa_clock_mux.sv
// Two-input clock multiplexer cell
// ----------------------------------------------------------------------

module arosa_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // Instantiated as a kit cell so that synthesis neither restructures
  // the clock path nor merges it with data logic.
  (* keep *)
  sg13g2_mux2_1 u_cell (
    .A0 (clk0),
    .A1 (clk1),
    .S  (select),
    .X  (clk_out)
  );

endmodule
