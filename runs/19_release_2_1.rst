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
the release build's checksum for checksum. With the release run's own draw they give:

.. code-block:: text

   seeds: 1 to 12, 16, 20, 21, 23, 25, 28, 31, 37, 49, 51, 53, 58, 117, 118, 119, 120
   coverage: 303 of 345 windows (87.8%) in 29 draws
   never drawn (column, row from the south-west corner, 9.650 x 9.864 um): 0,0 0,3 0,11 0,12
   0,13 0,14 1,0 1,11 1,12 2,14 4,1 4,2 4,11 4,13 4,14 5,0 5,1 5,2 5,11 5,12 5,14 6,0 6,4 6,11
   6,13 7,1 7,14 9,1 9,14 10,0 10,1 10,2 10,3 10,4 10,10 10,12 10,13 10,14 11,2 15,6 15,8 15,9
   required windows: 23 of 25 drawn; never drawn: 2,14 9,14

Every draw passed. The tally is short of the 90% that the release needs, and two windows that
hold the fix's wires, 2,14 and 9,14 on the north edge over the bank SRAMs, were not reached in
29 draws; 9,14 was never drawn in release 2.0's 34 draws either. The draws go on with further
seeds, up to 60, and a window that 60 draws do not reach will be listed here.

CI
--

``.ci/run`` in a fresh clone of ff85c43 with no HOME passed its 11 steps in 913 s. Its function
step now judges the fix's configuration at 1.0 GHz, so the locked bench, the mutants and
coverage run on the patched RTL: all passed there (230 s).
