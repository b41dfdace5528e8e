// Lint case with one net driven by two continuous assignments.
module lint_two_drivers (
  input  logic a,
  input  logic b,
  output logic y
);

  logic both;

  assign both = a;
  assign both = b;
  assign y = both;

endmodule
