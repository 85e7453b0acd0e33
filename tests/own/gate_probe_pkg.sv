// State shared by the clock-gate probes
package gate_probe_pkg;

  // set by gate_idle_probe: the core has been idle longer than a gate may linger
  bit core_idle;

  // set by gate_idle_probe: the core is in reset
  bit core_reset;

  // gates and macros that the probes found
  int gates;
  int macros;

endpackage
