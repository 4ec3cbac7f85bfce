// Botley formal free constant

// The slang front end has no $anyconst, so the proofs take it from this module, read by Yosys's own front end.
module botley_free_constant (output value);
  assign value = $anyconst;
endmodule
