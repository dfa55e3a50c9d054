// Test clock mux
module clock_mux (
  input  clk0,
  input  clk1,
  input  select,
  output clk_out
);

  sg13g2_mux2_2 u_cell (
    .X  (clk_out),
    .A0 (clk0),
    .A1 (clk1),
    .S  (select)
  );

endmodule
