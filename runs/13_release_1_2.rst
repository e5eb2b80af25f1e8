Release 1.2
===========

Release 1.2 is the power recovery of release 1.1 on the SRAM macro clocks (run record "SRAM macro
clock gates"). Its layout was built from commit 27ff683 in a clean checkout with an empty build
folder, and signed off there. ``make views`` then built the hand-off views and read each of them
back, and further draws of the DRC deck checked more of the die.

Release runs
------------

.. code-block:: text

   run 24 (make signoff in a clean checkout of 27ff683, empty build folder, 46 minutes):
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-run passed, signoff-power passed, check-power-ratios passed, report-macro-power passed,
   check-routed-clock-tree passed, check-scan passed, check-four-state passed, check-vt-share passed,
   check-utilization passed, check-final-equivalence passed, report-hold-buffers failed,
   report-worst-paths passed, report-gate-enables passed

   run 25 (signoff run --release in the same checkout, 20 minutes, beside the DRC draws):
   PASS  drc          3 of 3 items passed, 921 s
         note: the deck ran on 69 of the die's 345 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 993 s
   PASS  rtl          7 of 7 items passed, 1155 s
         note: not a full proof: 1759 of 52852 compare points rest on 20000 random cycles
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   (--release, report: release true, nothing open, nothing left out)

The hold-buffer report failed on a bug of its own: one hold buffer of the hold ECO drives the
output port ``scan_out[10]``, which the script did not take for a port because it named the bit
and not the bus, so it found that buffer feeding no pin. The script was mended in commit
4b61a42, which changes no input of the layout, and on the same netlist it then reports 2,068
hold buffers (161.5 um2): 636 on scan hops, 1,333 functional, 95 into the SRAMs, one at an
output and three shared. Release 1.1 had 1,177, 454 of them on scan hops. The hold ECO added 941
of them, which lifted hold at FF from 10.0 to 13.1 ps by the flow's reading.

The figures equal those of run 22 and run 23 in the record "SRAM macro clock gates": the final
DEF, the netlist and the synthesized netlist of the release build are those of run 22's layout,
checksum for checksum.

================================================  ===============================  ===============================
figure                                            release 1.2 (runs 24 and 25)     release 1.1 (runs 16 and 17)
================================================  ===============================  ===============================
setup slack, func, SS (ps)                        +46.7                            +46.6
hold slack, func, FF (ps)                         +12.6                            +10.1
setup and hold, shift (SS, FF)                    +7.48 ns, +12.6 ps               +7.45 ns, +10.1 ps
insertion delay at SS (ps)                        265.3                            275.5
skew with the SRAM offsets, over registers (ps)   44.9, 31.5                       60.7, 32.8
SRAM clock pins ahead of launching registers      30.6 to 38.4 ps                  30.5 to 39.5 ps
port skew at SS (ps)                              17.4                             19.9
static drop VDD, VSS                              0.99%, 1.07%                     1.16%, 1.49%
power at full, half load and idle (mW)            72.10, 54.26, 35.73              94.73, 76.37, 57.33
standard cells at idle, half load against full    1.7%, 51.9%                      2.0%, 52.0%
synthesized, placed cells                         70,338, 75,873                   70,246, 75,831
cell area placed (um2)                            12,999.1                         12,996.6
mutants caught, all / control (default draw)      27 of 30, 20 of 20               27 of 30, 20 of 20
scan chains                                       16 of 1,082 and 1,083 flops      16 of 1,082 and 1,083 flops
================================================  ===============================  ===============================

Power
-----

The three power runs of run 24 take the locked bench's runs ``test=workload`` (full load, three
occasions), ``test=halfload`` (one occasion in two) and ``test=idle`` (configured, no occasion).
The record "Macro power of release 1.2" holds every table against release 1.1: each macro at
each load, each macro clock pin's rising edges against its access cycles, the block, the macros
and the standard cells, and the full-load power by group and by unit. It is made by
``scripts/macro_power.py``, which ``make signoff`` runs with its pulse check.

============================  ==========  ==========  ==========  ==========  ==========  ==========
mW                            idle 1.2    idle 1.1    half 1.2    half 1.1    full 1.2    full 1.1
============================  ==========  ==========  ==========  ==========  ==========  ==========
block, sign-off               35.73       57.33       54.26       76.37       72.10       94.73
block, Liberty only           1.73        23.33       20.26       42.37       38.10       60.73
nine macros, sign-off         35.16       56.68       37.23       59.14       39.32       61.62
nine macros, Liberty only     1.16        22.68       3.23        25.14       5.32        27.62
standard cells                0.57        0.65        17.02       17.23       32.77       33.11
============================  ==========  ==========  ==========  ==========  ==========  ==========

Sign-off's figure adds a fixed allowance to each macro instance whatever its activity, 4.0 mW
for each bank SRAM and 2.0 mW for the register file, 34.0 mW in all: the statement of work's
macro figures for the static drop. "Liberty only" leaves it out.

- Macro clock pins. In the half- and full-load runs every one of the ten macro clock pins rises
  exactly on its access cycles, with no extra edge: a bank SRAM 3,892 times an occasion in set A
  and 1,946 in set B at full load (release 1.1: 36,666), the register file's read port 16,400
  and its write port 16,384 (release 1.1: 33,371 on both). At idle no macro clock pin toggles.
- Nine macros at idle, at most 0.1 mW: not met, and cannot be by clocking. With no clock edge
  left, the macros take their Liberty leakage alone, 0.129 mW each and 1.16 mW together, and
  sign-off adds its 34.0 mW allowance.
- Block at idle, at most 3 mW: 1.73 mW of Liberty power, but 35.73 mW with sign-off's allowance.
- Standard-cell ratios: 1.7% at idle and 51.9% at half load, against at most 15% and 60%.
- By group at full load: clock network 4.93 mW (release 1.1: 5.41), registers 19.96 (19.90),
  combinational logic 7.89 (7.79), macros 39.32 (61.62), of which 5.32 their own.
- By unit at full load (Liberty only): the lane 23.25 mW, the top-level clock tree 4.86, the
  combiner 3.29, the banks 3.18, the canceller 1.33, the rest 2.19. The largest remaining
  consumer is the lane, and 12.3 mW of it are the registers of its last IFFT stage
  (``u_stage_3``), whose delay lines shift every entry on every cycle of a search. Holding those
  lines in addressed registers with a write pointer, so that one entry is clocked a cycle, or in
  a small two-port memory, would remove most of that; it changes the lane's RTL and is not done
  here.

Clock tree
----------

.. code-block:: text

   release 1.2 (routed clock check of run 24)
   corner   min (ps)  mean (ps)   max (ps)  skew (ps)   registers (ps)  unclocked
   SS          220.4      247.4      265.3       44.9             31.5          0
   TT          153.6      181.7      195.6       42.0             24.9          0
   FF          115.5      145.5      157.7       42.2             21.3          0

   release 1.1 (routed clock check of run 16)
   SS          214.8      254.7      275.5       60.7             32.8          0
   TT          149.7      186.9      201.9       52.2             23.9          0
   FF          110.7      149.6      162.1       51.5             19.8          0

The tree of release 1.2 starts later at its earliest pins and ends earlier at its latest. The
earliest pins are still SRAM clock pins, now behind their gates; the latest registers sit behind
two levels of gates as before, which now take LVT cells. In release 1.1 ``u_set_b_0``'s branch
hung on the root net and its offsets spread 9 ps from SS to FF; in release 1.2 every SRAM clock
pin hangs on its own gate, and the branches of four gates (``u_set_a_0``, ``u_set_a_3``,
``u_set_b_0`` and the register file's) start on the root net, with spreads of 1.1 to 5.3 ps
from SS to FF.
Each gate's enable is timed at SS, TT and FF in both modes (``make report-gate-enables`` on run
24's wires): the worst setup slack is 328.8 ps at SS on the copy of the combiner's gate in front
of the register file, and the worst hold slack 114.0 ps at FF on the register file's write gate.

Worst paths
-----------

The worst setup paths at SS are the lane's first twiddle multiplier in both releases, from the
same twiddle register (``twiddle_re[3]`` into ``low_im``), 39.4 ps by the project's worst-path
session in release 1.2 and 39.7 ps in release 1.1; sign-off reads them at +46.7 and +46.6 ps. The
worst hold paths at FF are scan hops in both: ``u_ingest`` and ``u_lane`` hops from 12.6 ps in
release 1.2, where release 1.1 had lane hops from 10.1 ps.

Layout
------

.. image:: 12_layout_1_1_and_1_2.png
   :width: 100%
   :alt: Routed layouts of release 1.1 (left) and release 1.2 (right)

Release 1.1 on the left (run 15), release 1.2 on the right (run 24), both from ``make final``'s
picture (``make doc-picture-compare-1-1``). The floorplan, SRAM places, pins and grid are the
same. The gates sit at the SRAMs' clock pins, on the pin edge of each bank SRAM and beside the
register file, too small to tell apart at this scale.

Views
-----

``make views`` in the same checkout (7 minutes) built the GDS, the abstract, the timing netlist
and the layout netlist, the SPEF, Liberty for SS, TT and FF in both modes, and the constraints,
and read each back: the abstract with 172 pins, the six models with arcs from the clock to 165
of their 170 pins, and the six constraint files with 166 ports timed each. The open timer reads
the plain constraint files at most 8.5 ps from the layout tool's session at SS, 5.2 ps at TT and
3.6 ps at FF, and the models lie within 1.9 ps of the block's own timing. The integration notes'
tables were written again from this build (``make integration-tables``).

DRC draws
---------

The deck checks 69 of the die's 345 windows in a run, drawn by the run's seed, on a grid of 23
columns by 15 rows of 9.650 x 9.864 um. Further draws ran with ``signoff run --only drc --seed N
-D build=FOLDER``, each with its own output folder and four threads, two side by side and beside
the release runs, on the layout of run 22 in a scratch build folder. Its final DEF equals the
release build's checksum for checksum, and KLayout's ``strmcmp`` finds its GDS equal to the
release build's. ``scripts/drc_coverage.py`` places every draw's window files on the grid, and
now tells each draw's layout by the copy of the final DEF that the draw keeps, since a draw
judged from a folder outside the project lists no GDS among its inputs.

The seeds of release 1.1 came first, then seeds from 49 on, each watched until its windows were
cut, about two minutes in. A draw that would add fewer than two windows was stopped before the
deck ran, and is not counted: seeds 50, 52, 54, 57, 60, 63, 67, 69, 71, 76 and 78 would have added
one window each, and 55, 56, 59, 61, 65, 66, 68, 70, 72 to 75, 77 and 80 none. Seed 49 ran whole
twice, because its first run's folder was emptied by a restart of the watch; both were clean.
Every draw that ran its deck was clean:

.. code-block:: text

   default: drc pass, 69 windows, 69 not drawn before
   seed_1: drc pass, 69 windows, 51 not drawn before
   seed_2: drc pass, 69 windows, 34 not drawn before
   seed_3: drc pass, 69 windows, 26 not drawn before
   seed_4: drc pass, 69 windows, 19 not drawn before
   seed_5: drc pass, 69 windows, 17 not drawn before
   seed_6: drc pass, 69 windows, 9 not drawn before
   seed_7: drc pass, 69 windows, 17 not drawn before
   seed_8: drc pass, 69 windows, 13 not drawn before
   seed_9: drc pass, 69 windows, 5 not drawn before
   seed_10: drc pass, 69 windows, 8 not drawn before
   seed_11: drc pass, 69 windows, 5 not drawn before
   seed_12: drc pass, 69 windows, 0 not drawn before
   seed_16: drc pass, 69 windows, 5 not drawn before
   seed_20: drc pass, 69 windows, 2 not drawn before
   seed_21: drc pass, 69 windows, 2 not drawn before
   seed_23: drc pass, 69 windows, 3 not drawn before
   seed_25: drc pass, 69 windows, 5 not drawn before
   seed_28: drc pass, 69 windows, 2 not drawn before
   seed_31: drc pass, 69 windows, 2 not drawn before
   seed_37: drc pass, 69 windows, 2 not drawn before
   seed_49: drc pass, 69 windows, 2 not drawn before
   seed_51: drc pass, 69 windows, 2 not drawn before
   seed_53: drc pass, 69 windows, 2 not drawn before
   seed_58: drc pass, 69 windows, 3 not drawn before
   seed_62: drc pass, 69 windows, 2 not drawn before
   seed_64: drc pass, 69 windows, 2 not drawn before
   seed_79: drc pass, 69 windows, 2 not drawn before
   coverage: 311 of 345 windows (90.1%) in 28 draws
   never drawn (column, row from the south-west corner, 9.650 x 9.864 um): 0,0 0,1 0,3 0,11 0,12 0,13 0,14 1,0 1,1 1,11 4,2 4,11 4,13 4,14 5,0 5,1 5,2 5,11 5,12 6,2 6,4 6,10 7,1 7,14 10,0 10,1 10,2 10,3 10,4 10,12 10,13 10,14 15,6 15,8
   drc coverage: PASS

The 28 draws checked 311 of the 345 windows (90.1%), every one clean. The 34 windows never drawn
are listed above; 26 of them are covered to 74% or more by a bank SRAM or the profile register
file, whose layouts are empty, and the other eight by 12 to 37%. The release 1.1 seeds alone
reach 296 windows on this layout.


Further DRC draws
-----------------

After the release, we went on drawing on the same layout, from the release build folder of commit
27ff683 with ``-D build=FOLDER``. Seeds 80 to 220 were each watched until the deck had cut its
windows, about two minutes in, and stopped. The 23 seeds whose windows added at least one to the
tally then ran whole, four threads each and two or three side by side; seeds that would have
added nothing, or only windows that an earlier seed already brought, were not run and are not
counted. Every draw was clean:

.. code-block:: text

   seed_81: drc pass, 69 windows, 1 not drawn before
   seed_85: drc pass, 69 windows, 1 not drawn before
   seed_87: drc pass, 69 windows, 1 not drawn before
   seed_98: drc pass, 69 windows, 1 not drawn before
   seed_101: drc pass, 69 windows, 1 not drawn before
   seed_102: drc pass, 69 windows, 1 not drawn before
   seed_113: drc pass, 69 windows, 1 not drawn before
   seed_122: drc pass, 69 windows, 3 not drawn before
   seed_124: drc pass, 69 windows, 1 not drawn before
   seed_130: drc pass, 69 windows, 1 not drawn before
   seed_131: drc pass, 69 windows, 1 not drawn before
   seed_133: drc pass, 69 windows, 1 not drawn before
   seed_134: drc pass, 69 windows, 2 not drawn before
   seed_135: drc pass, 69 windows, 1 not drawn before
   seed_136: drc pass, 69 windows, 3 not drawn before
   seed_147: drc pass, 69 windows, 1 not drawn before
   seed_148: drc pass, 69 windows, 1 not drawn before
   seed_149: drc pass, 69 windows, 1 not drawn before
   seed_158: drc pass, 69 windows, 1 not drawn before
   seed_171: drc pass, 69 windows, 1 not drawn before
   seed_175: drc pass, 69 windows, 1 not drawn before
   seed_203: drc pass, 69 windows, 1 not drawn before
   seed_217: drc pass, 69 windows, 1 not drawn before
   coverage: 339 of 345 windows (98.3%) in 51 draws
   never drawn (column, row from the south-west corner, 9.650 x 9.864 um): 0,12 10,0 10,3 10,12 10,13 10,14
   drc coverage: PASS

The 51 draws checked 339 of the 345 windows (98.3%). The six windows never drawn are covered 83
to 100% by bank SRAMs (``u_set_a_0``, ``u_set_b_1`` and ``u_set_b_3``), whose layouts are empty
in the kit, so the deck there sees only the routing and pins around them.

CI
--

``.ci/run`` in a fresh clone of commit f0cc199, with no HOME, passed all ten steps in 8 minutes
33 seconds: the model tests, the unit benches (the memory wrappers' among them), the own checks'
bad cases, sign-off's function checks with mutants and coverage, the flow to placement, the
equivalence of the placed netlist and the early check. The commits after it change documents and
the list of DRC seeds.

What is open
------------

Nothing is on a pending list, and run 25 found nothing open. Of release 1.2's own targets:

- The nine macros at idle at most 0.1 mW: not met. With no clock edge they take their Liberty
  leakage alone, 1.16 mW together, and sign-off adds its 34.0 mW allowance; no clocking can
  reach the target with the kit's views.
- The block at idle at most 3 mW: met by its Liberty power, 1.73 mW, and not by sign-off's
  figure, 35.73 mW, which holds the allowance.
- Setup at SS holds release 1.1's margin by 0.1 ps only.
- The DRC draws reach 90.1% of the windows (311 of 345), all clean; the 34 never drawn lie
  mostly over the SRAMs, so a rule can still fail there unseen. The further draws after the
  release reach 98.3% (339 of 345), and the six windows left lie over bank SRAMs.
- The hold ECO doubled the hold buffers, from 1,177 to 2,068 (161.5 um2), most of them on
  functional paths near the 11 ps margin.
- The default mutant draw and the draw with seed 1 picked no mutant in the new gates' enables
  other than the profile's registered write enable (mutant 16 of the default draw), which
  survives the locked bench and is caught by the memory unit bench.
- A macro is clocked in scan shift wherever its enable register holds a 1, so shift can write
  into the memories (specification, Macro clocks).

The README lists the weaknesses that stay from release 1.1.
