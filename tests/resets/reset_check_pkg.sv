// Counters shared by the reset bench and the checkers bound into the design.
package reset_check_pkg;

  int sram_both_cycles = 0;  // cycles with both ports of one macro enabled
  int sram_collisions = 0;

endpackage
