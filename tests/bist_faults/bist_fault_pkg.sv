// ----------------------------------------------------------------------------
// bist_fault_pkg.sv : fault counters shared by models and testbench
// ----------------------------------------------------------------------------

package bist_fault_pkg;

  // One fault at most for each BIST session of a run
  localparam int SESSIONS = 32;

  // Macros that took the fault of a session, and the writes that it changed
  int unsigned placed [SESSIONS];
  int unsigned acted  [SESSIONS];

endpackage
