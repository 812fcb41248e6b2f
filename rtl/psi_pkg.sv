// Block-wide constants

package psi_pkg;

  // Rule slices, set by trial synthesis
  localparam int RULES = 8;

  // Cycles from the sample-word edge to the rule_hit edge
  localparam int HIT_LATENCY = 10;

endpackage
