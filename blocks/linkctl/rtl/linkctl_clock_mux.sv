// Receive clock mux

module linkctl_clock_mux (
  input  logic clock0,
  input  logic clock1,
  input  logic select,
  output logic clock
);

  assign clock = (clock0 & ~select) | (clock1 & select);

endmodule
