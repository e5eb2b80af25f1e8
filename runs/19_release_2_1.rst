Release 2.1
===========

Release 2.1 is the spare-cell base of commit 1ad6c10 with the metal-only fix ECO 1, signed off
at 833 ps (``signoff/prach_1g2_eco1.toml``) and 1000 ps (``signoff/prach_eco1.toml``). The
layout was built from commit ff85c43 in a clean checkout with an empty build folder, where
``make signoff`` built the base, the fix and the patched RTL's synthesis and signed the fix's
layout off, and ``make views`` built the hand-off views. The records "Spare-cell base of release
2.1" and "ECO 1: scan shift closes the macro clock gates" hold the runs that made them.

Release runs
------------

.. code-block:: text

   run 47 (make signoff in a clean checkout of ff85c43, empty build folder, 92 minutes):
   SIGNOFF PASS prach_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS prach_1g2_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   sign-off steps: 22 passed, 3 failed
   signoff-power, check-power-ratios and report-macro-power failed at 1.0 GHz: the half-load
   power run stopped with "holds files that signoff did not write"; run again in the same build,
   all three passed (below)
   passed at both grades: signoff-run, report-worst-paths, report-gate-enables; at 1.2 GHz also
   signoff-power, check-power-ratios, report-macro-power
   passed: report-threshold-power, check-routed-clock-tree, check-scan, check-scan-macro-clocks,
   check-four-state, check-vt-share, check-utilization, check-final-equivalence,
   report-hold-buffers, eco-masks, check-eco-endpoints, check-scan-macro-clocks-fails,
   check-eco-masks-fails

   runs 48 and 49 (signoff run --release in the same checkout, one grade each):
   run 48, prach_eco1:
   PASS  drc          3 of 3 items passed, 971 s
   PASS  mutants      2 of 2 items passed, 1098 s
         note: not a full proof: 1747 of 52852 compare points rest on 20000 random cycles
   SIGNOFF PASS prach_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   (--release, report: release true, nothing open, nothing left out)

   run 49, prach_1g2_eco1:
   PASS  mutants      2 of 2 items passed, 1054 s
   SIGNOFF PASS prach_1g2_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   (--release, report: release true, nothing open, nothing left out)

The half-load folder of the 1.0 GHz grade had been written by an earlier release build of
9873d46, which was stopped at 12:14 when its views were found to load the base's database (fixed
in ff85c43). One of its sign-off processes outlived the stop and wrote into the emptied build
folder a minute later. The step was run again once that folder was removed: 54.96 mW at half
load, ratios 2.5% and 52.2%, and every SRAM clock pin rising on its access cycles alone.

``make views`` in the same checkout passed: every model and plain constraint file read back, the
port slacks of the plain files within 0.005 ps of the project's constraints, and the models'
arcs within 2.2 ps of the block's own (3,936 arcs). The open timer lets pass the 120 spare
flip-flops, which check_setup lists as unclocked.

The release build's base and fix are runs 42 and 44's layouts: both final DEF files are equal
checksum for checksum (base 320ec101..., fix 60a3f74d...), so the runs on those layouts and the
DRC draws below judge the release's layout.

Against release 2.0
-------------------

=================================================  ====================  ====================  ====================
figure                                             2.1 at 1.2 GHz        2.1 at 1.0 GHz        2.0 at 1.2 GHz
=================================================  ====================  ====================  ====================
setup slack, func, SS (ps)                         +27.0                 +194.0                +30.6
setup slack, func, TT and FF (ps)                  +104.6, +142.0        +271.6, +309.0        +107.3, +145.5
hold slack, func, FF (ps)                          +12.5                 +12.5                 +12.6
setup and hold, shift (SS, FF)                     +7.51 ns, +12.5 ps    the same              +7.61 ns, +12.6 ps
insertion delay at SS (ps)                         264.1                 the same              262.7
skew with the SRAM leads, over registers (ps)      53.7, 31.8            the same              51.2, 27.6
SRAM clock pins ahead of launching registers       28.8 to 39.9 ps       the same              28.7 to 39.4 ps
port skew at SS (ps)                               18.2                  18.2                  16.8
static drop VDD, VSS                               1.23%, 1.44%          1.03%, 1.20%          1.22%, 1.44%
power at full, half load and idle (mW)             80.79, 58.86, 36.11   73.26, 54.96, 36.00   80.63, 58.76, 36.09
standard cells at idle, half load against full     2.3%, 52.2%           2.5%, 52.2%           2.3%, 52.2%
gate enables, worst setup and hold (ps)            +184.5, +101.1        +351.5, +101.1        +176.9, +103.0
SLVT share, with and without spares                18.4%, 18.8%          the same              17.6%
hold buffers                                       2,739                 the same              2,723
synthesized, placed cells                          68,178, 79,743        the same              68,306, 77,526
macro clock edges in scan shift (ten pins)         0                     0                     211 to 3,243 a pin
=================================================  ====================  ====================  ====================

The setup slack at 1.2 GHz moved from +30.6 to +27.0 ps with the base's new clock tree, not with
the fix: the base alone gave +27.0 ps (run 43) and every setup endpoint outside the fix kept its
slack within 2 ps. The gate enables' rows hold the ten macro clock gates and the PDP's copied
gate in both modes at SS, TT and FF, with the new ``scan_en`` paths among them in shift. The
synthesized count is that of the patched RTL; the base's RTL gives 68,306.

DRC draws
---------

Further draws of the deck ran on the fix's layout, one seed each with its own ``--out``
(``make drc-draws`` with the seeds in ``DRC_SEEDS``), in the working build whose final DEF is
the release build's checksum for checksum. With the release run's own draw they give
(``make drc-draws``, 2026-12-26):

.. code-block:: text

   seeds: 1 to 12, 16, 20, 21, 23, 25, 28, 31, 37, 49, 51, 53, 58, 62, 64, 79, 81, 85, 87, 98,
   101 to 128
   coverage: 319 of 345 windows (92.5%) in 60 draws
   never drawn (column, row from the south-west corner, 9.650 x 9.864 um): 0,0 0,11 0,12 0,13
   0,14 4,1 4,2 4,11 4,13 4,14 5,0 5,1 5,2 5,11 5,14 6,0 9,14 10,0 10,1 10,2 10,3 10,10 10,12
   10,13 10,14 15,6
   required windows: 24 of 25 drawn; never drawn: 9,14
   FAIL 1 required windows were never drawn

Every draw passed, with no judged marker. The draws cover 92.5% of the die, above the 90% that
the release needs. One window that holds the fix's wires, 9,14, on the north edge at the west
pin edge of the bank SRAM ``u_banks/u_set_b_1.u_ram``, was not reached in 60 draws, and it was
not reached in release 2.0's 34 draws either; ``make drc-draws`` still fails on it, and the
README lists it as open. The windows that no draw reached lie mostly over the SRAMs (columns 0,
4, 5 and 10) and at the die's edges, so the seeded choice of windows is not uniform: at one
window in five a draw, 60 uniform draws would miss a given window with a chance of about 1 in
650,000.

Stand-in for the unreached window
---------------------------------

Sign-off cannot be made to draw a window, so the project's own check stands in for window 9,14
(``make drc-windows``, ``scripts/drc_windows.py``). It is no sign-off. It clips the window, with
3 um around it, out of the base's GDS and out of the fix's, runs the flow's KLayout deck
(the same deck that sign-off runs on ASAP7) on both clips, and counts the markers whose centres
lie in the window. It fails on a marker that the fix's clip alone has, and on a marker of a rule
that no passing draw lists, unless that marker lies wholly inside an SRAM's outline on a layer
that the SRAM's abstract obstructs. In the working build:

.. code-block:: text

   window 9,14 (86.846 138.096 96.496 147.960 um): base 118 markers, fix 118, new in the fix 0,
   gone in the fix 0
     M4.S.2: base 2, fix 2  (no passing draw lists this rule)
     M4.S.3: base 10, fix 10
     M8.S.6: base 1, fix 1
     M8.S.8: base 2, fix 2
     M8.W.2: base 102, fix 102
     M9.S.8: base 1, fix 1
     inside black box u_banks/u_set_b_1.u_ram, not judged: M4.S.2 at 90.906 143.328 90.906 143.340
     inside black box u_banks/u_set_b_1.u_ram, not judged: M4.S.2 at 90.945 143.328 90.945 143.340
   drc windows: PASS

The fix adds no marker in the window. The one M4.S.2 pair lies inside the SRAM's outline: the
routed wire of ``addr_in[1]`` ends on the SRAM's pin at x = 90.906 um, and the supply grid's
VIA45 pad on the SRAM's VSS strap starts at x = 90.945 um, 39 nm away, with 12 nm of overlap in
y. The SRAM's own abstract puts that VSS strap 24 nm from the pin. M4.S.2 is a rule that
sign-off judges (it is not in the list of rules that stock blocks break, which ``signoff help
decks`` names and which was read for this). The same pair stands at this
SRAM's pin edge in windows 9,0, 9,1, 9,4, 9,10, 9,11 and 9,12, which sign-off drew (seeds 16,
107, 105, 116, 1 and 104): there the deck's report of each draw holds M4.S.2 markers at
x = 90.906 and 90.930 um (pin against strap, with the abstract drawn in) and the draw passed.
The stand-in run on window 9,11 gives the same classification as on 9,14. The pair is in the
base. A horizontal M4 spacing query of the project's own over the whole die (klayout's
space_check at 40 nm, projection) finds the same 18 pairs of 39 nm, all at x = 90.925 um, in
release 2.0's GDS and in the fix's; the deck was not run on release 2.0's window 9,14.

The stand-in fails on its bad case (``make check-drc-windows-fails``: a 20 x 20 nm M2 square in
the fix's clip gives "M2.A.1 ... is in the fix's clip only"). Run on all 26 windows that no draw
reached, with the release build's two GDS files, it gives:

.. code-block:: text

   26 windows (those in the never-drawn list above): base 1,642 markers, fix 1,642, new in the
   fix 0 in every window
   rules: M8.W.2 and M9.S.8 in all 26, M8.S.8 in 7, M5.S.5 in 2, M4.S.2 and M4.S.3 in 9,14
   alone, and V4.M5 to V7.M8 AUX.2 in one window; every one listed by passing draws except
   the M4.S.2 pair inside the SRAM's outline
   drc windows: PASS (both halves of the list, run side by side)

Its limits: the clips hold the SRAMs as their GDS holds them, with no abstract drawn in, so the
deck does not see the spacing between a wire and the SRAM's pins as sign-off does; a marker
inside an SRAM's outline on M1 to M4 is listed and not judged; and the rules that sign-off does
not judge are taken from the draws' marker lists, not from sign-off itself.

CI
--

``.ci/run`` in a fresh clone of ff85c43 with no HOME passed its 11 steps in 913 s. Its function
step now judges the fix's configuration at 1.0 GHz, so the locked bench, the mutants and
coverage run on the patched RTL: all passed there (230 s).
