Sign-off on the tightened power grid
====================================

These two whole sign-off runs judged the layout of run 05, rebuilt in the main build folder from
commit 6cc0e55. The first was made with --record and wrote runs/signoff.csv; it passed every
check but the record, which failed only because the pending list still held the record row that
the run itself cleared:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row prach:record: remove the row
         note: 14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL prach (not signed off): 28 passed; failed: record; not applicable: frozen, antenna,
   rebuilt, levels, faults

The pending list was then removed, and the second run, with no pending row, compared its figures
with the record (run 07):

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The power runs with the half-load and idle bench runs on the same layout gave 76.41 mW and
57.33 mW. Without the macros the standard cells take 33.18 mW at full load, 17.26 mW at half
load (52.0%) and 0.64 mW at idle (1.9%).

Figures of the recorded run
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - This run
   * - setup slack, func, SS / TT / FF (ps)
     - +38.9 / +183.8 / +248.3
     - +43.1 / +184.8 / +249.4
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +29.2 / +16.6 / +7.1
     - +26.7 / +16.1 / +5.8
   * - static drop, VDD / VSS
     - 3.29% / 3.51%
     - 1.22% / 1.54%
   * - judged DRC markers (69 of 345 windows)
     - 234
     - 0
   * - mean clock arrival at SS, skew, port skew (ps)
     - 262.5, 35.0, 22.3
     - 262.2, 32.3, 20.1
   * - power at the workload (macros), mW
     - 94.78 (61.62)
     - 94.80 (61.62)
   * - mutants caught, all / control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

The project's own checks on the same layout (make signoff's steps, run one by one):

.. code-block:: text

   clock arrival at 17225 register and 10 macro clock pins of build/prach/6_final.def
   corner   min (ps)  mean (ps)   max (ps)  skew (ps)   registers (ps)  unclocked
   SS          223.3      261.9      283.8       60.5             33.6          0
   TT          154.8      191.2      207.0       52.3             23.3          0
   FF          116.2      152.1      164.5       48.3             19.2          0
   (every SRAM clock pin 31.7 to 39.8 ps ahead of its launching registers at every corner)
   SCAN PASS: 4119 bits through 16 chains
   FOURSTATE PASS: 400 cycles, configuration taken at edge 8
   SLVT share: 0.00% (limit 25%)
   starting utilization: 53.10% (target 53% within 1 point)

What was not checked
--------------------

The DRC deck ran on the 69 windows that sign-off draws by default, so the other 276 have not been
seen. The SRAM figures rest on typical-only views and
are estimates.
