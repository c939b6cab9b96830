// One bit of REVISION that reads 0. A constant in a module of its own, with no expression and no library cell,
// so that the mutant prover sees a constant; the layout gives each instance a tie cell of its own, whose net a
// metal-only change can move from the cell's low output to its high one.
module crx_revision_zero (
  output logic value
);

  assign value = 1'b0;

endmodule
