Release 3.0
===========

Release 3.0 is the compact derivative of release 2.1: its RTL with ECO 1's patches, laid out anew
on a 204.93 x 136.62 um die (specification, Compact derivative). The floorplan came from the
trials of the record "Release 3.0 trials". The layout of commit 94dc6c0's settings (equal to
trial t9's, routed with 8 threads to the same final DEF as t9 with 6) was signed off with
``--record`` in runs 53 (1.0 GHz) and 54 (1.2 GHz), and the project's own checks were run on it.

.. code-block:: text

   run 53:  SIGNOFF PASS prach_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   run 54:  SIGNOFF PASS prach_1g2_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` was not applicable because these runs wrote the figures that it compares from then on
(``runs/signoff.csv``).

.. image:: 21_layout_2_1_and_3_0.png
   :width: 700
   :alt: Release 2.1 and release 3.0 at one scale

Release 2.1's routed layout (run 47, the README's picture) on the left and release 3.0's (the
layout of runs 53 and 54) on the right, at one scale (``make doc-picture-compare-3-0``). The bank
pairs spread wider, with channels of 20.9 and 18.2 um, the register file faces its pins east,
and the lane fills the east half more densely.

Figures
-------

=================================================  ============================  ============================
figure                                             release 3.0 (runs 53, 54)     release 2.1 (run 47)
=================================================  ============================  ============================
die                                                204.93 x 136.62 um,           221.94 x 147.96 um,
                                                   27,998 um2                    32,838 um2
core                                               201.69 x 134.46 um,           218.70 x 145.80 um,
                                                   27,119 um2                    31,886 um2
starting utilization                               62.1%                         52.9%
placed utilization (cells, taps and macros)        70.9%                         60.8%
cells synthesized                                  68,178                        68,178
cells placed, with and without the 1,680 spares    78,196 and 76,516             79,743 and 78,063
wirelength                                         382,718 um                    410,407 um
setup at SS, 833 ps and 1000 ps                    +27.3 ps, +194.3 ps           +27.0 ps, +194.0 ps
hold at FF (both grades)                           +10.2 ps                      +12.5 ps
hold buffers                                       797                           2,739
insertion at SS, skew with the SRAM leads          258.8 ps, 51.6 ps             264.1 ps, 53.7 ps
SRAM clock leads, SS, TT and FF                    32.7 to 39.0 ps               28.8 to 39.9 ps
drop at 1.2 GHz (VDD, VSS)                         1.61%, 0.99%                  1.23%, 1.44%
drop at 1.0 GHz (VDD, VSS)                         1.34%, 0.83%                  1.03%, 1.20%
power at full load, 1.2 GHz and 1.0 GHz            80.41 mW, 72.94 mW            80.79 mW, 73.26 mW
leakage (sign-off's corner)                        1.367 mW                      1.387 mW
SLVT share with the spares                         21.2%                         18.4%
spare clusters, farthest standard cell             120, 15 um (x plus y)         120, 28 um
global route overflow after repair                 0 gcells                      9 gcells
=================================================  ============================  ============================

Power at idle and half load, and so the two standard-cell power ratios, come from the power
runs of ``make signoff-compact``, which the release build runs (below).

The project's own checks on the layout all passed: the routed clock tree at SS, TT and FF, the
SLVT share, the outline and utilization, the scan shift through all 16 chains, the four-state
simulation, the macro clocks in scan shift (0 edges on each of the ten pins, both captures exact),
the proof of the final netlist against the patched RTL (placed netlist against the RTL, then the
final netlist against the placed one), the floorplan check and the SRAM strap spacing.

Hold buffers
------------

Release 1.2 had 2,068 hold buffers and release 2.1 has 2,739. We traced the growth on release 2.1's
base, rebuilt stage by stage in a folder of its own (which reproduced the base's 713, 700 and 1,327
buffers of the clock tree, global route and hold ECO stages), and on release 1.2 rebuilt to its
clock tree.

- Most buffers pad ends that already meet the margin. The layout tool's hold repair also adds
  buffers to ends up to about 19 ps, whatever the margin, lifting them to 25 to 30 ps. At the
  hold ECO only 63 ends were under its 11 ps margin, but 1,247 others took 1,265 buffers; at
  global route (margin 5 ps) 7 ends missed and 611 were padded. In all, 79% of release 2.1's
  buffers went to ends that met their margin. The period plays no part: the ECO at 1000 ps adds
  the same 1,327.
- More ends lie in that band in release 2.1. Scan hops launched from SLVT flops, whose clock to
  output at FF is 31 ps against RVT's 40 ps: 693 of the 1,090 SLVT flops were made SLVT by the
  layout's own repairs, most with 30 ps or more of setup slack. Functional ends under 20 ps grew
  from 726 to 1,046, 759 of the new ones in the lane's delay lines, with the same flops and
  thresholds as in 1.2 but a capture clock 7.1 ps later on average.
- The report itself counted 283 buffers into SRAM inputs behind an inverter as functional; it
  now follows inverters (release 2.1: functional 1,297, SRAM 392).

Release 3.0 repairs only the ends under the margin, keeps the layout's repairs off SLVT scan
flops, and reads the extracted wires before the constraints in the stages on extracted wires.
With padding gone, that order matters: on a trial layout one ``scan_in`` path read 13.40 ps of hold
with the constraints first and 8.72 ps with the wires first, as sign-off reads it. The hold ECO
keeps 13.5 ps and 25 ps of setup. On release 2.1's base these settings gave 1,153 buffers
(with the SLVT bar, 852), +13.5 ps of hold and +27.4 ps of setup by the flow.

=============  ============  ============  ============
class          release 3.0   release 2.1   release 1.2
=============  ============  ============  ============
scan hops      468           1,000         636
functional     319           1,297         1,333
SRAM inputs    8             392           95
output         0             0             1
shared         2             50            3
total          797           2,739         2,068
=============  ============  ============  ============

Release 1.2's and 2.1's rows come from their records and from the report before its mend, for
1.2, and after it, for 2.1; release 1.2's netlist was not classed again.

SRAM strap spacing
------------------

``make check-strap-spacing`` runs the deck's M4.S.2 space check on the merged M4 around every
supply grid pad on an SRAM, over the whole die. On release 2.1's base and fix GDS it finds the 18
places (9 in ``u_set_b_1``, 9 in ``u_set_b_3``, each 39 nm), the same 18 that the deck's own
M4.S.2 lines mark on the whole GDS, and fails, as its bad case requires:

.. code-block:: text

   FAIL 18 places where M4 comes within 40 nm of an SRAM grid pad (M4.S.2): u_banks/u_set_b_1.u_ram 9, u_banks/u_set_b_3.u_ram 9

On release 3.0's GDS:

.. code-block:: text

   PASS sram strap spacing: 0 places within 40 nm of 2728 pads on 9 SRAMs

Release 2.1 rebuilt
-------------------

The derivative shares the flow's scripts with release 2.1 through settings whose defaults are
release 2.1's. After each change of a shared script we built release 2.1 again from a clean
worktree with an empty build folder (``make build/prach/6_final.def build/prach_eco1/6_final.def``,
8 threads, 8 to 12 minutes). Every build gave the final DEF files of release 2.1's release build:

==========  ================================  ================================
commit      base final DEF (md5)              fix final DEF (md5)
==========  ================================  ================================
ff85c43     45c84da93225604f410533088c78bed5  21739fb7591576aeeea15d0839271d46
01c7ff2     45c84da93225604f410533088c78bed5  21739fb7591576aeeea15d0839271d46
08b5513     45c84da93225604f410533088c78bed5  21739fb7591576aeeea15d0839271d46
94dc6c0     45c84da93225604f410533088c78bed5  21739fb7591576aeeea15d0839271d46
==========  ================================  ================================

Later commits change no input of the layout.

The scan macro clock check
--------------------------

On the compact layout the check could not build its shift pattern: the profile file's two enable
registers stand side by side in chain 11 with opposite inversions from ``scan_in``, so they can
hold a 1 together only on every other shift edge. The check now takes the longest stretch of 8 to
32 cycles with a 1 on every edge, else a 1 on every other edge over 32 cycles. Release 2.1's
chains still take 32 cycles on every edge, and its base netlist fails with the same 211 to 3,243
edges a pin as before.

Release run
-----------

The release run started from a clean checkout of c969de5 with an empty build folder, with no
other build running: ``make signoff-compact``, then ``signoff run --release`` in both
configurations and ``make views-compact``. It rebuilt the layout to the same final DEF and netlist
as runs 53 and 54 (md5 9e8e201b58c767cd12aac86322a58c83 and d0078efa95f61580dd6c533e8db69db9).
Its GDS differs in 1,992 bytes, which are the file's and the cells' dates: KLayout's layout
comparison finds the same cells and shapes.

.. code-block:: text

   run 55:  SIGNOFF PASS prach_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
            PASS  record       16 of 16 items passed
   run 56:  SIGNOFF PASS prach_1g2_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
            PASS  record       16 of 16 items passed
   idle over full load: 2.5% (limit 15%)
   half over full load: 52.2% (limit 60%)

At 1.0 GHz the power runs give 35.99 mW at idle (0.83 mW in the standard cells), 54.79 mW at half
load (17.55 mW) and 72.94 mW at full load (33.62 mW), each with sign-off's 34.0 mW allowance for
the macros. Every SRAM clock pin rose exactly on its access cycles (``report-macro-power``) and the
macro clock gates' enables were timed at SS, TT and FF in both modes (``report-gate-enables``).

``report-worst-paths`` failed: the session's worst setup paths at SS differ from sign-off's own
report by +2.40 to +2.51 ps on four port paths, over the check's 1 ps, while the internal path
among them agrees within 0.07 ps:

.. code-block:: text

   sign-off (ps)  session (ps)  difference  endpoint
          194.30        196.70       +2.40  u_ingest/s_axis_tready$_SDFF_PP0_
          204.20        204.13       -0.07  u_canceller/g_user[0].sum_re[0][25]$_DFF_P_
          204.50        207.01       +2.51  u_report/count[2]$_SDFF_PP0_
          204.90        207.32       +2.42  u_report/g_entry[14].u_gate.u_icg

The port budgets count from the clock arrival at a reference register, the one nearest the mean
arrival, which the constraints choose when they are read. Sign-off chose
``u_peak/candidate_above_near[3]$_DFF_P_/CLK`` with its extracted wires loaded. The project's
session reads the constraints once before sign-off's wires and once after; which register it
ends on was not found before the session ended, so the cause stays open and the check a listed
miss.
The cause and its fix are in the record "Shift checks" (section Worst paths): the helper picks
another reference register in the layout tool than in sign-off's timer.

Not run or open
---------------

- The release run's 1.2 GHz power runs and the steps after them, the project's own checks in
  it, ``signoff run --release`` in both configurations and ``make views-compact`` did not run
  before the session ended. The
  checkout's location left sign-off's lock check not applicable, so the ``--release`` runs need a
  checkout where it applies.
- DRC: the sign-off runs' own draw and twelve seeded draws on the same GDS cells and shapes (seeds
  1 to 8 and 17 to 20, each clean) cover 207 of the die's 294 windows (70.4%), short of 90%.
- TT hold and the power of the hold experiments on release 2.1's base were not judged; they
  were the flow's figures alone.
