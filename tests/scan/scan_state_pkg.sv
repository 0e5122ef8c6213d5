// Shift state and SRAM enable counts shared by the scan testbench and its macro guards.
package scan_state_pkg;

  bit shift;          // scan_en as the testbench drives it
  int macro_guards;   // guards whose macro clock has toggled
  int macro_checks;   // macro clock edges checked in shift
  int macro_faults;   // enables found active in shift

endpackage
