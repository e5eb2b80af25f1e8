// Constants shared by the units of the detector.
package prach_pkg;

  localparam int BANK_LATENCY = 3;    // bank read request to data, cycles
  localparam int PDP_LATENCY = 3;     // PDP read request to data, cycles
  localparam int REFGEN_LATENCY = 4;  // reference lookup to values, cycles

endpackage
