First placement of the full RTL
===============================

This was the first run of the whole RTL through synthesis, floorplan, power grid, scan
insertion and placement. It fixed the outline and the macro places from the trial netlist,
and it showed that the canceller's multipliers do not fit one stage at 1.0 GHz. The flow
now repairs timing on the legal placement, and the slack before that repair is reported
for the RTL.

Synthesis
---------

Synthesis at SS with RVT and LVT gave 69,286 cells and 16,496 registers, with 10,803 um2
of standard cells beside 5,899 um2 of SRAM macros. That is 40% more cells than the plan's
50,000, mostly in the lane and the canceller, and within the specification's ceiling of
100,000. The synthesis estimate missed the clock by 9 ps on an output path, because it
counts the tree's latency against port budgets that sign-off counts from the mean clock
arrival.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops and clock gates
     - Area (um2)
   * - u_lane
     - 25,838
     - 9,773
     - 4,772.6
   * - u_canceller
     - 21,597
     - 1,639
     - 2,929.4
   * - u_refgen
     - 7,487
     - 436
     - 831.5
   * - u_peak
     - 5,214
     - 1,237
     - 741.0
   * - u_banks
     - 3,613
     - 1,133
     - 540.0
   * - u_report
     - 1,802
     - 1,069
     - 396.6
   * - u_sequencer
     - 1,256
     - 604
     - 248.1
   * - u_combiner
     - 1,508
     - 311
     - 200.0
   * - u_ingest
     - 941
     - 358
     - 142.2
   * - top level
     - 21
     - 2
     - 1.9
   * - total
     - 69,286
     - 16,562
     - 10,803.3

Floorplan and placement
-----------------------

The core came out at 217.08 x 144.72 um with 53.2% of it taken by the synthesized cells
and the macros. The bank SRAMs sit in two rows on the west half with pair channels of
14.04 um, and the PDP SRAM sits east of the centre with its pins facing west. All 16,496
flops became SDFH cells, and the chains were stitched in 16 stripes of 1,031 flops each.
Every stage passed the floorplan check and the layout tool's own checks. The early
sign-off run on the placed DEF passed its lock, tap, sdc, constrained and exceptions
checks.

After detailed placement the design holds 76,188 instances (1,383 taps and 2,472 end caps
among them) at 58% of the core, with 27,496 LVT cells, 48,683 RVT and no SLVT.

Worst paths
-----------

The legal placement missed by 107 ps before timing repair (TNS -17,971 ps), more than the
plan's 5% of the period. Of the 40 registers that missed, 32 are in the canceller:

.. code-block:: text

   end register                                             start                                    slack  logic  gates  length
   u_canceller/g_user[1].g_antenna[1].u_multiplier.real_real  g_user[1].u_reference_multiplier.out_re  -107.2  848.4  22     68 um
   u_canceller/g_user[1].g_antenna[1].u_multiplier.imag_real  g_user[1].u_reference_multiplier.out_re  -103.0  849.6  24     98 um
   u_canceller/g_user[1].u_reference_multiplier.real_real     u_refgen/g_user[1].x_re                  -101.3  928.9  25     28 um
   u_canceller/g_user[0].operand_re[0]                        u_canceller/g_user[0].sum_re             -92.3   894.6  20     24 um
   u_refgen/g_user[0].x_re                                                                            -37.7          15

* The first stage of ``prach_cancel_multiplier`` forms each full 18 x 17 product in one
  cycle: recoding, a selector that drives 21 loads, six full adders and the final carry
  network. The lane's twiddle multiplier splits its products into high and low halves
  across its two stages and misses by 9 ps at most. The same split in the canceller would
  take about a third of the logic out of the first stage.
* The gain scaling from ``sum_re`` into ``operand_re`` (20 gates) also wants a register
  between the accumulator and the operand.
* The reference multiplier's operands come straight from the reference generator's
  registers about 30 um away.

Timing repair on the legal placement (``repair_timing``, 20 ps kept in hand) brought the
worst slack to +43.2 ps with no failing endpoint, with about 4,000 cells moved from RVT to
LVT. That repair stays in the flow. A later snapshot of the RTL (70,041 cells, the canceller
unchanged in structure) missed by 38.5 ps before repair and met with +39.2 ps after it. The
same multiplier paths lead in both, so the miss of the first is partly placement and
partly the one-stage product, and the RTL changes above are still wanted before the clock
tree and routing take part of the margin.

.. list-table::
   :header-rows: 1

   * - Snapshot
     - WNS before repair (ps)
     - TNS before repair (ps)
     - WNS after repair (ps)
     - Failing registers before repair
   * - 69,286 cells
     - -107.2
     - -17,971
     - +43.2
     - 40 (32 in the canceller)
   * - 70,041 cells
     - -38.5
     - -266
     - +39.2
     - 6 (5 in the canceller)

What was not checked
--------------------

Hold is shown with ideal clocks only and means little before the clock tree. The clock
tree, routing, extraction and the fast corner were not run. The RTL changed between
synthesis runs during this work, so the figures belong to one snapshot of it.
