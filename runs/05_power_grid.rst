Power grid for sign-off
=======================

The first whole sign-off run (run 04) failed on three layout items: the static IR drop on both
rails, and two rules of the DRC deck at the supply grid's stacked vias. This run changed the
supply grid in the flow and left the floorplan, placement and routing settings as they were.
Each layout was built in a build folder of its own and judged by the sign-off checks, whose
output folders under build/signoff name the rows below.

IR drop
-------

Current reaches the M1 rails only through the stacks under the vertical M9 straps, which are
also the block's supply pins and its feed points in the drop analysis. The M8 straps run between
the rails and carry nothing to them. With the straps of one net 10.8 um apart, a rail span was
fed from both ends over 10.8 um, and a rail that ends at a macro whose nearest strap lies over
the macro was fed from one end only, over up to 10 um. The worst points were such rail ends at
the west edge of the PDP register file, and the drop rose towards the east core edge:

.. code-block:: text

   fail drop/VDD 3.2861 % (at most 2), 23 mV at u_combiner_u_pdp_u_ram_clock_gate (143.073, 88.83)
   fail drop/VSS 3.5069 % (at most 2), 24.5 mV at u_combiner/_1862_ (143.559, 69.12)

The drop along a rail grows with the square of the distance to its feed, so the M9 pitch was
halved to 5.4 um (a VDD and a VSS strap every 5.4 um, 40 and 41 pin shapes). The rail ends next to
the PDP are now 4.4 um from their stacks:

.. code-block:: text

   pass drop/VDD 1.2229 % (at most 2), 8.56 mV at u_combiner_u_pdp_u_ram_clock_gate (143.073, 88.83)
   pass drop/VSS 1.5387 % (at most 2), 10.8 mV at u_combiner_u_pdp_u_ram_clock_gate (143.073, 89.1)

The worst points are still the rail ends west of the PDP, at 10.8 mV, and the rest of the die
lies well below it (90th percentile 1.2 mV on either rail). We kept the uniform pitch, because
the margin to the 2% limit is about a quarter of it and the worst point is a single cluster.
Extra straps beside the PDP would be the next step if the drop grows.

M7 width over the macros (M7.W.2)
---------------------------------

The SRAM grid joins each macro's M4 supply pins to the M9 straps above them with stacked vias.
Without a column limit pdngen fills the whole 0.8 um strap with seven cut columns, which leaves
M7 pads of 0.716 um against the deck's 0.64 um maximum. The connection now has at most four
columns. Five were tried first: they cleared M7.W.2 but gave M5 pads of 0.48 um, an even
multiple of M5's minimum width (M5.W.3, 292 markers). Four columns give pads of 0.366 um on M5
and 0.374 um on M7, within every width rule of the deck.

V1 corner spacing (M2 end caps, V1.S.3)
---------------------------------------

Every marker joins the outer V1 cut of a rail stack and a signal V1 of the router on the next
M2 track, 27 nm away in y and 2 to 11 nm away in x, on the side of the stack. The deck counts a
V1 as capped only where M2 runs more than 5 nm past it (it opens the cap region by 2.5 nm from
each side). The stack's M2 pads stop exactly 5 nm past the outer cuts, and so do the router's
own V1 pads, so both cuts count as uncapped and need 30 nm corner to corner, where the tracks
give 27.1 to 28.8 nm.

After pdngen the flow lengthens the M2 pad of every M1 to M2 stack via to 8 nm past its outer
cuts. The stack's cut then counts as capped and the pair falls under V1.S.4 (27 nm, which the
kit's own blocks break too and which is not judged). The signal routing rules are unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD drop
     - VSS drop
     - M7.W.2
     - V1.S.3
     - M5.W.3
   * - run 04, M9 pitch 10.8 um (prach)
     - 3.29% (23.0 mV)
     - 3.51% (24.5 mV)
     - 110
     - 124
     - 0
   * - M9 pitch 5.4 um (pdn_ir)
     - 1.22% (8.56 mV)
     - 1.54% (10.8 mV)
     - not run
     - not run
     - not run
   * - pitch 5.4 um, end caps, five SRAM columns (grid_ir, grid_drc)
     - 1.22% (8.56 mV)
     - 1.54% (10.8 mV)
     - 0
     - 0
     - 292
   * - pitch 5.4 um, end caps, four SRAM columns (grid4_ir, grid4_drc)
     - 1.22% (8.56 mV)
     - 1.54% (10.8 mV)
     - 0
     - 0
     - 0

DRC markers are counted in the deck's 69 sampled windows of 345, the same windows in every run.

.. list-table::
   :header-rows: 1

   * - Drop (mV), 90th percentile
     - Whole core, VDD
     - Whole core, VSS
     - East edge (x 200 to 220 um), VDD
     - East edge, VSS
   * - run 04, M9 pitch 10.8 um
     - 3.71
     - 3.28
     - 7.92
     - 4.34
   * - M9 pitch 5.4 um
     - 1.19
     - 1.14
     - 1.77
     - 1.51

Sign-off on the main build
--------------------------

The main build was then made again with the new grid, and gave the same final DEF as the
separate build. Sign-off on it, in the groups that the grid touches:

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  clocks       10 of 10 items passed
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row prach:drc: remove the row
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row prach:ir: remove the row
   figures: wire_length_um=4.1932e+05 period_ns=1 setup_slack_ns=0.043069 hold_slack_ns=0.00579

The two failures only ask for the sign-off pending rows of ir and drc to be removed, since
both checks now pass. The drop was the same as in the separate build (1.22% on VDD, 1.54% on
VSS).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 04
     - This run
   * - setup slack, func, SS / TT / FF (ps)
     - +38.9 / +183.8 / +248.3
     - +43.1 / +184.8 / +249.4
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +29.2 / +16.6 / +7.1
     - +26.7 / +16.1 / +5.8
   * - mean clock arrival at SS, skew, port skew (ps)
     - 262.5, 35.0, 22.3
     - 262.2, 32.3, 20.1
   * - signal wire, vias
     - 418,525 um, 751,986
     - 419,318 um, 761,616
   * - deck markers in rules that the kit's blocks break too (not judged)
     - 32,142
     - 48,037

Hold at FF lost 1.3 ps and keeps 5.8 ps. The rules that the kit's own blocks break gained about
16,000 markers, almost all at the twice as many rail stacks (M8.W.2, V2.M3.AUX.2, V7.M8.AUX.2
and V5.M6.AUX.2, from 4,600 to 2,800 more each).

What was not checked
--------------------

The DRC deck ran on the same 69 of the 345 windows as in run 04, so the other windows have not
been seen with the new grid. LVS, power and the other sign-off groups were not run on this
layout. The drop is static, with the SRAMs at their fixed macro power, and current density is
not judged.
