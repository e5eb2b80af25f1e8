First whole sign-off run
========================

This was the first run of every sign-off check on the routed design (run 03's flow at commit
be8146b, with the SRAM branch nets renamed), and it decided what the next layout work is. The
verdict was SIGNOFF FAIL: 25 checks passed and four failed, with frozen, antenna, rebuilt,
levels and faults not applicable.

Results
-------

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output":
              m_axis_tdata[28], m_axis_tdata[29], m_axis_tdata[30], m_axis_tdata[31]
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.2861 % (at most 2), 23 mV at u_combiner_u_pdp_u_ram_clock_gate (143.073, 88.83)
         fail drop/VSS: 3.5069 % (at most 2), 24.5 mV at u_combiner/_1862_ (143.559, 69.12)
   FAIL  drc          3 of 5 items passed
         fail rule/M7.W.2: 110 of 'Max. horizontal width of M7 : 640nm' at (144.72, 79.49) ...
         fail rule/V1.S.3: 124 of 'Min. corner-to-corner spacing between two V1 instances ...' at (102.75, 49.97) ...
         note: the deck ran on 69 of the die's 345 windows
   ERROR record       runs/signoff.csv has no row for prach

Everything else passed, among it the bench on RTL and on both netlists from random and all-ones
starts (gatesim, review R6), coverage, the mutants (27 of 30 and 19 of 20 caught), equivalence
and the RTL comparison, crossings, LVS, routing, and timing in both modes at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +38.9 / +183.8 / +248.3 ps
   * - hold slack, func, SS / TT / FF
     - +29.2 / +16.6 / +7.1 ps
   * - mean clock arrival at SS, skew, port skew
     - 262.5 ps, 35.0 ps, 22.3 ps
   * - clock-pin slew at TT
     - 27.0 ps
   * - power at the workload (macros)
     - 94.8 mW (61.6 mW)
   * - cells placed, cell area, utilization
     - 77,734, 13,046 um2, 59.8%
   * - wire, vias, router markers
     - 418,525 um, 751,986, 0

The two further power runs on the same layout, with the half-load and idle bench runs as
workloads, gave 76.4 mW and 57.3 mW. Without the macros the standard cells take 33.16 mW at
full load, 17.26 mW at half load (52.0%) and 0.65 mW at idle (2.0%), against the
specification's 60% and 15%.

Diagnosis and what follows
--------------------------

- The four constant report bits are reserved and zero in both beat formats, so they are listed
  under [[allow]] with that reason.
- The drop sits at the ends of M1 rails next to macros and along the east core edge. Current
  reaches the rails only through the stacks under the vertical M9 straps, 10.8 um apart, and a
  rail that ends at a macro whose nearest strap lies over the macro is fed from up to 10 um
  away. The next grid halves the M9 pitch and adds what the drop map calls for.
- M7.W.2 lies at x = 144.72 um, where an M9 strap crosses the PDP register file: the macro
  grid's stacked vias leave M7 pads as wide as the strap.
- V1.S.3 lies on the stack columns of the core grid, beside the router's own V1 cuts.
- The record needs a run with --record once the layout is final.

Not checked: the DRC deck ran on a sample of 69 windows, so more markers may exist in the
others. The SRAM timing and power rest on typical-only views and are estimates.
