Closure on the frozen outline
=============================

These runs took the design from the layout of run 07 to a sign-off from an empty build folder at
the head of main, with the outline goal in the limits. The flow changed in two places: shift
mode times the scan enable instead of holding it, and the scan chains are stitched again by clock
leaf once the tree is built. The RTL, floorplan, grid and routing settings did not change, and
the rebuilt layout is the same in every file at a fixed thread count (the final DEF of the main
build and of the empty build folder have one checksum).

- Run 08: ``make signoff`` in a clean checkout of commit 841a9d2 with an empty build folder.
  Every check passed but the record, which failed on the two figures that the constraint change
  moves.
- Run 09: ``signoff run --record`` on the same layout, which wrote ``runs/signoff.csv``.
- Runs 10 and 11, the release runs on the same layout, are recorded in "Release 1.0".

.. code-block:: text

   run 08:
   FAIL  record       14 of 16 items passed, 0 s
         fail exceptions: 2, recorded as 3 (within 0.02)
         fail timed_endpoints: 87831, recorded as 70533 (within 1.41e+03)
   SIGNOFF FAIL prach (not signed off): 28 passed; failed: record; not applicable: frozen, antenna,
   rebuilt, levels, faults

   run 09:
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prach: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Outline in the limits
---------------------

The limits now carry a goal on ``die_area_um2`` of 32,500 to 33,000 um2. The die of 221.94 x
147.96 um gives 32,838 um2 (``PASS goals 5 of 5``).

Scan enable in shift mode
-------------------------

Both modes held ``scan_en`` by case analysis, so the enable tree to the 17,225 SE pins and to
every clock gate's test enable was timed in neither, and the timer passed no rising edge through
a gate whose test enable was held at 1, which left the gated registers out of the layout's own
shift reports. Shift mode now times ``scan_en`` as a data input at its 2.0 ns budget, and
functional mode keeps it at 0. Nothing broke: the layout flow had always left ``scan_en`` free and
repaired it against the functional clock. Sign-off's timed endpoints rose from 70,533 to 87,831
and its exceptions fell from 3 to 2 (the case analysis that went). The shift setup slack stays
at +7.47 ns and the worst new paths end at SE pins (+7478 ps at SS) and gate enables (+7481 ps).

Hold buffers
------------

``make report-hold-buffers`` counts the hold buffers of the final netlist by the class of pin
that they delay. The chains of run 07 ran west to east by position inside 16 stripes, so
consecutive flops could hang on clock branches 30 to 40 ps apart, and four fifths of the hold
buffers sat on scan hops:

.. code-block:: text

   3522 hold buffers, 283.9 um2, in build/ref07/6_final.v      (run 07)
   scan           2855  81.1%     229.9 um2
   functional      624  17.7%      50.8 um2
   sram             10   0.3%       0.7 um2
   shared           33   0.9%       2.6 um2

The clock tree stage now stitches the chains again after the tree is built. It groups the flops
by the clock net at their CLK pin (745 nets), deals the groups to the 16 chains from south to
north, splitting a group only where a chain is full, and runs each chain west to east through
its groups from ``scan_in`` to ``scan_out``. Port buffers stay; three buffers that served only
the old chains go. The chains hold 1,076 or 1,077 flops.

.. code-block:: text

   1104 hold buffers, 92.6 um2, in build/prach/6_final.v      (run 08)
   scan            381  34.5%      32.1 um2
   functional      697  63.1%      58.6 um2
   sram             21   1.9%       1.5 um2
   shared            5   0.5%       0.4 um2

The scan hops left are those between groups. Standard-cell power at full load fell from 33.18 to
32.97 mW. The floorplan check, the scan shift simulation (4,119 bits through 16 chains) and the
clock check pass on the new layout.

Equivalence of the hand-off netlist
-----------------------------------

``make signoff`` now proves the final netlist against the RTL. Four direct proofs of the final
netlist against the RTL, in the way that CI proves the placed one, ended without an answer: the
search found no relation between the registers within its budget.

======================================================  ============  =================
attempt                                                 time (s)      verdict
======================================================  ============  =================
as CI runs it, hints from synthesis                     662           no answer (2)
the copied clock gate of the profile RAM allowed        666           no answer (2)
clock gates read as enables                             about 680     no answer (2)
the reset named (``rst_n`` = 0, two cycles)             723           no answer (2)
======================================================  ============  =================

The proof is therefore made in two steps: the placed netlist against the RTL, as in CI (29 s,
equivalent), and the final netlist against the placed one, register by register (4 s,
equivalent, with the copied clock gate taken to power up like its original). A netlist with an
OR gate for an AND fails the second step, as it must. Sign-off's own ``rtl`` check still proves
50,797 of 52,554 compare points and samples the rest (the canceller's multiplier halves).

Worst paths
-----------

``make report-worst-paths`` reports the ten worst paths in a session of the layout tool on
sign-off's extraction of the final layout. Its setup figures lie up to 8 ps below sign-off's on
some multiplier paths (sign-off gives +45.9 ps as the worst setup slack where this session gives
+37.7 ps); the cause was not found, and the list is pessimistic. Hold agrees within 0.1 ps.

.. code-block:: text

   func SS setup

   slack (ps)  unit          class              depth  wire (ps)  start -> end
         37.7  u_lane        multiplier depth      19        0.1  u_lane/u_stage_1.g_twiddle.twiddle_re[2] -> u_lane/u_stage_1.g_twiddle.u_multiply.low_im[25]
         44.4  u_lane        multiplier depth      22        0.1  u_lane/u_stage_1.g_twiddle.twiddle_re[3] -> u_lane/u_stage_1.g_twiddle.u_multiply.low_im[20]
         44.9  u_lane        multiplier depth      20        0.1  u_lane/u_stage_1.g_twiddle.twiddle_im[2] -> u_lane/u_stage_1.g_twiddle.u_multiply.low_re[24]
         45.2  u_canceller   multiplier depth      28        0.0  u_canceller/g_user[0].sum_im[1][0] -> u_canceller/g_user[0].sum_im[1][25]
         45.8  u_lane        multiplier depth      19        0.1  u_lane/reference_re[9] -> u_lane/u_correlate.high_im[17]
         46.5  u_lane        multiplier depth      17        0.1  u_lane/u_stage_1.g_twiddle.twiddle_im[2] -> u_lane/u_stage_1.g_twiddle.u_multiply.low_re[25]
         46.6  u_refgen      logic depth           20        0.1  u_refgen/g_user[0].u_index.product_2[8] -> u_refgen/g_user[0].u_index.index_3[5]
         46.9  u_lane        multiplier depth      24        0.1  u_lane/u_stage_1.g_twiddle.twiddle_im[2] -> u_lane/u_stage_1.g_twiddle.u_multiply.low_re[17]
         46.9  u_lane        multiplier depth      20        0.1  u_lane/u_stage_1.g_twiddle.twiddle_re[2] -> u_lane/u_stage_1.g_twiddle.u_multiply.low_im[23]
         47.0  u_lane        multiplier depth      21        0.1  u_lane/u_stage_3.g_twiddle.twiddle_re[11] -> u_lane/u_stage_3.g_twiddle.u_multiply.high_re[19]

   func FF hold

   slack (ps)  unit          class              depth  wire (ps)  start -> end
          9.1  u_lane        scan hop               0        1.6  u_lane/u_stage_3.g_twiddle.twiddle_im[14] -> u_lane/u_stage_3.g_twiddle.u_multiply.low_im[20]
          9.7  u_lane        scan hop               0        0.1  u_lane/u_stage_0.u_second.out_re[1] -> u_lane/u_stage_0.u_second.out_im[6]
          9.9  u_canceller   scan hop               0        0.1  u_canceller/g_user[1].u_reference_multiplier.real_real_low[0] -> u_canceller/g_user[1].u_reference_multiplier.real_real_low[1]
         10.0  u_lane        scan hop               0        0.1  u_lane/u_stage_3.g_twiddle.twiddle_re[12] -> u_lane/u_stage_3.g_twiddle.twiddle_re[15]
         10.0  u_lane        scan hop               0        0.2  u_lane/u_stage_0.u_second.out_im[15] -> u_lane/u_stage_0.u_second.line_im[1][13]
         10.0  u_lane        scan hop               0        0.1  u_lane/u_stage_1.u_second.out_re[6] -> u_lane/u_stage_1.u_second.line_im[7][6]
         10.0  u_lane        scan hop               0        0.3  u_lane/u_stage_2.u_second.out_re[8] -> u_lane/u_stage_2.u_second.line_im[0][9]
         10.1  u_canceller   scan hop               0        0.1  u_canceller/g_user[0].operand_im[1][11] -> u_canceller/g_user[0].operand_im[1][13]
         10.1  u_lane        short path             0        0.1  u_lane/u_stage_3.u_second.line_im[97][0] -> u_lane/u_stage_3.u_second.line_im[98][0]
         10.1  u_canceller   scan hop               0        0.1  u_canceller/g_user[1].w_im[8] -> u_canceller/g_user[1].w_im[15]

   shift FF hold

   slack (ps)  unit          class              depth  wire (ps)  start -> end
          9.1  u_lane        scan hop               0        1.6  u_lane/u_stage_3.g_twiddle.twiddle_im[14] -> u_lane/u_stage_3.g_twiddle.u_multiply.low_im[20]
          9.7  u_lane        scan hop               0        0.1  u_lane/u_stage_0.u_second.out_re[1] -> u_lane/u_stage_0.u_second.out_im[6]
          9.9  u_canceller   scan hop               0        0.1  u_canceller/g_user[1].u_reference_multiplier.real_real_low[0] -> u_canceller/g_user[1].u_reference_multiplier.real_real_low[1]
         10.0  u_lane        scan hop               0        0.1  u_lane/u_stage_3.g_twiddle.twiddle_re[12] -> u_lane/u_stage_3.g_twiddle.twiddle_re[15]
         10.0  u_lane        scan hop               0        0.2  u_lane/u_stage_0.u_second.out_im[15] -> u_lane/u_stage_0.u_second.line_im[1][13]
         10.0  u_lane        scan hop               0        0.1  u_lane/u_stage_1.u_second.out_re[6] -> u_lane/u_stage_1.u_second.line_im[7][6]
         10.0  u_lane        scan hop               0        0.3  u_lane/u_stage_2.u_second.out_re[8] -> u_lane/u_stage_2.u_second.line_im[0][9]
         10.1  u_canceller   scan hop               0        0.1  u_canceller/g_user[0].operand_im[1][11] -> u_canceller/g_user[0].operand_im[1][13]
         10.1  u_lane        short path             0        0.1  u_lane/u_stage_3.u_second.line_im[97][0] -> u_lane/u_stage_3.u_second.line_im[98][0]
         10.1  u_canceller   scan hop               0        0.1  u_canceller/g_user[1].w_im[8] -> u_canceller/g_user[1].w_im[15]

- Setup is limited by multiplier depth: the twiddle multipliers of the lane's IFFT stages and the
  correlator, the canceller's accumulator sums and the reference generator's index products, at
  17 to 28 cells deep with wires below 1 ps. The next step would be to split the partial-product
  tree of the twiddle multipliers over the two pipeline stages that they have now, or to map
  them with the faster adder cells.
- Hold in both modes is limited by scan hops between clock groups and by short delay-line hops,
  9 to 10 ps above the bound with the 10 ps uncertainty. The next step would be to order the
  groups inside a chain by their clock arrival, so that no hop runs from an early group to a
  late one.
- No SRAM, port or wire path is among the ten worst in any list.

Planned size
------------

The specification (Size) derives each unit's cells from its datapath. The derived total is
69,018 cells against the 70,064 synthesized at the RTL freeze, and every unit lies within 8% of
its own count.

CI
--

``.ci/run`` in a fresh clone of commit 5fe3145, with no HOME, passed in 9 minutes 43 seconds;
the function step, which now runs coverage beside lock, design, bench and mutants, took 272 s:

.. code-block:: text

   model passed 13
   unit-canceller passed 16
   unit-lane passed 7
   unit-peak passed 16
   own-checks-fail passed 10
   function passed 272
   flow passed 66
   equivalence passed 30
   early passed 149
   9 passed, 0 failed

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - runs 08 and 09
   * - setup slack, func, SS / TT / FF (ps)
     - +43.1 / +184.8 / +249.4
     - +45.9 / +184.3 / +251.0
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +26.7 / +16.1 / +5.8
     - +28.3 / +16.1 / +9.0
   * - setup slack, shift, SS (ns)
     - +7.47
     - +7.47
   * - timed endpoints, exceptions
     - 70,533, 3
     - 87,831, 2
   * - static drop, VDD / VSS
     - 1.22% / 1.54%
     - 1.23% / 1.54%
   * - cells placed, cell area (um2)
     - 77,756, 13,046.5
     - 75,525, 12,942.6
   * - hold buffers (on scan hops)
     - 3,522 (2,855)
     - 1,104 (381)
   * - wire length (um)
     - 419,318
     - 418,350
   * - mean clock arrival at SS, skew, port skew (ps)
     - 262.2, 32.3, 20.1
     - 265.2, 33.5, 22.0
   * - clock check: insertion at SS, skew, SRAM offsets (ps)
     - 283.8, 60.5, 31.7 to 39.8
     - 286.5, 57.1, 30.8 to 38.7
   * - power at full load, macros, standard cells (mW)
     - 94.80, 61.62, 33.18
     - 94.59, 61.62, 32.97
   * - judged DRC markers (69 of 345 windows), LVS
     - 0, clean
     - 0, clean
   * - die area (um2)
     - 32,838
     - 32,838

The project's own checks in run 08 (``make signoff``'s steps, each with its log):

.. code-block:: text

   corner   min (ps)  mean (ps)   max (ps)  skew (ps)   registers (ps)  unclocked
   SS          229.4      264.1      286.5       57.1             35.1          0
   TT          157.9      192.9      209.0       51.2             24.2          0
   FF          117.7      153.4      166.0       48.3             19.4          0
   (every SRAM clock pin 30.8 to 38.7 ps ahead of its launching registers at every corner)
   SCAN PASS: 4119 bits through 16 chains
   FOURSTATE PASS: 400 cycles, configuration taken at edge 8
   SLVT share: 0.00% (limit 25%)
   starting utilization: 53.10% (target 53% within 1 point)
   idle over full load: 2.0% (limit 15%)
   half over full load: 52.1% (limit 60%)
   equivalence: exit 0 after 31 s   (placed netlist against the RTL)
   equivalence: exit 0 after 4 s    (final netlist against the placed one)
   sign-off steps: 10 passed, 1 failed   (signoff-run, on the record alone)

Items
-----

========================================  ==========================================================
item                                      outcome
========================================  ==========================================================
outline in the limits                     fixed: the goal passes at 32,838 um2
coverage in CI                            fixed: CI's function step runs coverage; CI passed in
                                          9 min 43 s
scan enable timing                        fixed: timed in shift mode at 2.0 ns, +7.47 ns setup
hold buffers                              fixed: 3,522 to 1,104 (scan hops 2,855 to 381)
equivalence of the hand-off netlist       fixed in two steps; the direct proof stays undecided
worst paths                               fixed: listed above with their classes
planned size                              fixed: derived in the specification (Size)
tool layer                                handled: a commit that touches tools/ touches nothing else
========================================  ==========================================================

What was not checked
--------------------

The DRC deck ran on the 69 windows that sign-off draws by default. The SRAM figures rest on
typical-only views and are estimates. Why the project's worst-path session reads some multiplier paths up to 8 ps
below sign-off was not found.
