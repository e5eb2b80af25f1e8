Release 1.1
===========

Release 1.1 is the functional ECO of release 1.0 for design review D3 (run record "Window-edge
ECO"). The release was built in a clean checkout of commit 05f0a27 with an empty build folder.
Run 16 is ``make signoff`` there: synthesis, the layout, the whole sign-off run, the three power
runs and the project's own checks. Run 17 is ``signoff run --release`` on the same layout.
``make views`` then built the hand-off views and read each of them back, and further draws of the
DRC deck checked more of the die.

.. code-block:: text

   run 16 (make signoff, 50 minutes with synthesis and layout):
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   sign-off steps: 11 passed, 0 failed

   run 17 (signoff run --release, 26 minutes, beside the views and the DRC draws):
   PASS  drc          3 of 3 items passed, 1306 s
         note: the deck ran on 69 of the die's 345 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1403 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run 17's report marks it as a release, with nothing open and no check left out. Frozen,
antenna, rebuilt, levels and faults are not applicable, as in release 1.0: the block was rebuilt
rather than frozen, ASAP7 has no antenna rules, and there are no committed views to compare,
hardened sub-blocks or planted faults. The record check compared the figures with release 1.0's
``runs/signoff.csv``, within its 2%. Run 18, ``signoff run --record`` on the same layout (that of
run 15 in the main build folder), then wrote release 1.1's figures into that file, with SIGNOFF
PASS (28 passed, record not compared).

Figures
-------

The layout of run 16 equals that of run 15: its final DEF and netlist have the same checksums.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (runs 10 and 11)
     - release 1.1 (runs 16 and 17)
   * - setup slack, func, SS / TT / FF (ps)
     - +45.9 / +184.3 / +251.0
     - +46.6 / +184.6 / +248.5
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +28.3 / +16.1 / +9.0
     - +29.0 / +17.0 / +10.1
   * - setup slack, shift, SS (ns)
     - +7.47
     - +7.45
   * - timed endpoints, exceptions
     - 87,831, 2
     - 88,311, 2
   * - static drop, VDD / VSS
     - 1.23% / 1.54%
     - 1.16% / 1.49%
   * - die area (um2), cell area (um2), wire length (um)
     - 32,838, 12,942.6, 418,350
     - 32,838, 12,996.6, 415,973
   * - power at full load, half load, idle (mW)
     - 94.59, 76.31, 57.33
     - 94.73, 76.37, 57.33
   * - standard cells at half load and idle against full load
     - 52.1%, 2.0%
     - 52.0%, 2.0%
   * - clock check at SS: insertion, skew with SRAMs, skew over registers (ps)
     - 286.5, 57.1, 35.1
     - 275.5, 60.7, 32.8
   * - SRAM clock offsets, every corner (ps)
     - 30.8 to 38.7
     - 30.5 to 39.5
   * - hold buffers (on scan hops)
     - 1,104 (381)
     - 1,177 (454)
   * - scan chains
     - 16 of 1,076 and 1,077 flops
     - 16 of 1,082 and 1,083 flops
   * - mutants caught, all / control (default draw)
     - 27 of 30 / 19 of 20
     - 27 of 30 / 20 of 20
   * - judged DRC markers, windows checked; LVS
     - 0 in 69 of 345; clean
     - 0 in 297 of 345 over 21 draws; clean

The project's own steps of run 16 all passed (``sign-off steps: 11 passed, 0 failed``): the
power ratios, the routed clock check, the scan shift (4,119 bits through 16 chains), the
four-state start, the SLVT share (0%), the utilization (53.33% at the start, 59.64% final), the
proof of the final netlist against the new RTL (the placed netlist against the RTL in 28 s, the
final against the placed one in 4 s), the hold buffers by class and the ten worst paths, which
equal those of run 15 in the record "Window-edge ECO". ``make signoff`` took 50 minutes with
synthesis and layout. The GDS of run 16 and that of run 15 differ only in their dates: KLayout's
layout comparison finds them equal.

Views
-----

``make views`` in the same build folder passed every read-back step (7 minutes 14 seconds at 8
threads, beside other runs):

.. code-block:: text

   func SS: 171 ports, largest slack difference 0.002 ps      (plain against referenced SDC)
   shift FF: 171 ports, largest slack difference 0.004 ps
   constraints: PASS
   accuracy: 3936 arcs compared, largest difference 0.9 ps
   accuracy: PASS
   read back of 6 models: PASS
   read back prach_func_SS.sdc: 166 ports timed, 20 paths reported: PASS
   largest port slack difference against the layout session: 7.56 ps
   read back prach_func_FF.sdc: 166 ports timed, 20 paths reported: PASS
   largest port slack difference against the layout session: 0.32 ps
   netlists: 75840 cells for timing, 449967 for layout (374127 filler and tap cells)
   prach_SS.lib: m_axis_tvalid clock-to-output 463.1 ps
   prach_TT.lib: m_axis_tvalid clock-to-output 326.6 ps
   prach_FF.lib: m_axis_tvalid clock-to-output 248.8 ps
   views: PASS

The timing netlist ``prach.v`` now leaves out the filler and tap cells, and ``prach_layout.v``
keeps every placed cell for LVS. Every plain SDC was read by the open timer alone with the
timing netlist, SPEF and libraries. Its port slacks lie within 7.6 ps of the layout tool's at SS,
5.2 ps at TT and 0.3 ps at FF (13.4, 9.4 and 6.9 ps in release 1.0); the read-back does not name
the port, and the figure is reported, not judged. The integration notes' tables were written from
this build by ``make integration-tables``.

DRC draws
---------

The deck checks 69 of the die's 345 windows in a run, drawn by the run's seed. The windows are
a grid of 23 columns by 15 rows, 9.650 x 9.864 um each. ``make drc-draws`` runs further draws
with ``signoff run --only drc --seed N``, each with its own output folder and four threads, two or
three side by side, and ``scripts/drc_coverage.py`` places every draw's window files on that
grid. All draws ran on the layout of run 15 in the main build folder, whose DEF and netlist are
the release's, checksum for checksum, and whose GDS KLayout finds equal to the release's.

Seeds 1 to 12 came first. By then the tally had slowed to two or three new windows a draw,
because the draws seldom pick windows over the bank SRAMs. From seed 13 on, each draw was
watched until its windows were cut, about two minutes in. A draw that added fewer windows than
a threshold was stopped before the deck ran, and is not counted. The threshold was six for
seeds 13 to 19 and three from seed 22 on. Seeds 13, 14, 15, 17, 18, 19, 22, 24, 26, 27, 29, 30,
32 to 36 and 38 to 48 were stopped so. Seeds 20 and 21 ran whole, because the watch was started
again while they were being cut, and seed 16 was deleted by mistake after it had passed and ran
again whole. Every draw that ran its deck was clean:

.. code-block:: text

   prach: drc pass, 69 windows, 69 not drawn before        (run 15's whole run, the default draw)
   seed_1: drc pass, 69 windows, 48 not drawn before
   seed_2: drc pass, 69 windows, 39 not drawn before
   seed_3: drc pass, 69 windows, 22 not drawn before
   seed_4: drc pass, 69 windows, 18 not drawn before
   seed_5: drc pass, 69 windows, 21 not drawn before
   seed_6: drc pass, 69 windows, 11 not drawn before
   seed_7: drc pass, 69 windows, 15 not drawn before
   seed_8: drc pass, 69 windows, 14 not drawn before
   seed_9: drc pass, 69 windows, 4 not drawn before
   seed_10: drc pass, 69 windows, 5 not drawn before
   seed_11: drc pass, 69 windows, 3 not drawn before
   seed_12: drc pass, 69 windows, 2 not drawn before
   seed_16: drc pass, 69 windows, 6 not drawn before
   seed_20: drc pass, 69 windows, 0 not drawn before
   seed_21: drc pass, 69 windows, 1 not drawn before
   seed_23: drc pass, 69 windows, 3 not drawn before
   seed_25: drc pass, 69 windows, 5 not drawn before
   seed_28: drc pass, 69 windows, 3 not drawn before
   seed_31: drc pass, 69 windows, 3 not drawn before
   seed_37: drc pass, 69 windows, 5 not drawn before
   coverage: 297 of 345 windows (86.1%) in 21 draws
   FAIL the draws cover 86.1% of the windows, below 90%

The 21 draws checked 297 of the 345 windows (86.1%), short of the 90% asked for, so this item
stays open. The 48 windows never drawn (column, row from the south-west corner) are:

.. code-block:: text

   0,0 0,1 0,2 0,3 0,10 0,11 0,12 0,13 0,14 1,0 1,1 1,12 1,14 2,14 4,1 4,2 4,11 4,13 4,14
   5,0 5,1 5,2 5,11 5,12 5,14 6,0 6,1 6,2 6,3 6,11 6,13 7,1 7,3 7,14 10,0 10,1 10,2 10,3 10,4
   10,10 10,12 10,13 11,0 15,6 15,8 16,9 19,1 19,2

Of these, 34 are covered to 70% or more by a bank SRAM or the profile register file, whose
layouts are empty. The last eleven draws tried (seeds 38 to 48) would have added 0 to 2
windows each. The default draw of release runs 16 and 17 is the same as run 15's.

CI
--

``.ci/run`` in a fresh clone of the head of main, with no HOME, passed all nine steps in 8
minutes 8 seconds: the model tests in 56 s (the window-edge sweeps among them), the unit
benches, the own checks' bad cases, sign-off's function checks with mutants and coverage in
203 s, the flow to placement, the equivalence of the placed netlist and the early check.

What is open
------------

Nothing is on a pending list, and run 17 found nothing open. Against release 1.0 one margin is
worse: the clock skew with the SRAM offsets, 60.7 ps at SS against 57.1 ps (limit 80 ps), for the
reason given in the record "Window-edge ECO". The README lists the weaknesses that stay: the
mask's cost to a second user within two bins, the mutants that survive other draws, the DRC
windows never drawn, the typical-only SRAM views, the direct proof of the final netlist that
gives no answer, and the views that no SoC has read.
