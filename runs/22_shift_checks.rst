Shift checks
============

Every assertion of the frozen RTL (five in the combiner, three in the peak picker, one in the
report unit, one in the banks) was enabled by the internal reset alone. Scan shift opens every
register clock gate, so the units go on stepping into states that functional operation never
reaches, and the state stays arbitrary until the next reset. Shift entered in mid-root therefore
stopped a simulation of the RTL at the combiner's bin order check (design review V1). The mend
is a patch that ``make`` applies to every copy of the RTL (``eco/shift_checks``); the netlists
and layouts of releases 2.1 and 3.0 are unchanged, and both were signed off again at both grades
in runs 57 to 60.

The mend
--------

Each assertion block keeps a flag that an edge with ``scan_en`` at 1 sets and an edge in reset
clears, and checks only with ``rst``, ``scan_en`` and the flag at 0. The flag and the checks
stand in an ``ifndef SYNTHESIS`` block, so that synthesis and sign-off's mutant draw read none
of it; sign-off's design check passes on the patched copies. The patch applies to the frozen RTL
(the base's copy in ``build/prach/rtl``, which the base's sign-off and the unit benches read) and
after ECO 1's patches (the fix's copy and the derivative's).

The combiner bench's shift runs were committed before the mend, failing on purpose (commit
412f46c); the top-level shift bench followed the mend (commit 839923d).

.. list-table::
   :header-rows: 1

   * - run
     - frozen RTL
     - patched copies
   * - combiner bench, shift after 1,000 lane outputs (10% stalls)
     - the bin order check fires on the second shift edge
     - pass
   * - combiner bench, after 2,040 outputs (no stalls), into root 1's hold
     - fires 17 edges in
     - pass
   * - combiner bench, after 17,000 outputs, third search
     - fires 34 edges in
     - pass
   * - top level, shift at T + 2292 (T: the sample packet's last beat), then the case ``roots``
     - fires on shift edge 47
     - pass, on the base's and the fix's copies
   * - top level, T + 2037
     - fires on the first edge that samples ``rst_n`` low
     - pass
   * - top level, T + 4095 (root slot 1)
     - fires on shift edge 297
     - pass

Sweeps that were run once and not kept as runs: the combiner bench at 33 entry points for each
of 0, 10 and 30% lane stalls fired on the frozen RTL at 64 of the 99 and passed at all 99 on the
base's copy; the top-level bench at every entry point from T to T + 4500 fired at the same 312
points (T + 2036 to T + 2337 and T + 4089 to T + 4098) on the frozen RTL and on ECO 1's copy
without the shift checks, always the bin order check 6 edges after a root slot's profile
completes, and passed at all 4,501 on the base's and the fix's copies. Only the bin order check
was seen to fire, since a simulation stops at the first failure.

The netlists and layouts
------------------------

Synthesis (gatesyn, the flow's settings) gave the same netlist byte for byte with the patch and
without it:

==========================================  ==================================
RTL                                         synthesized netlist (md5)
==========================================  ==================================
frozen RTL, and with the shift checks       1a0aaf01fbe83fd89e831cee2c536061
ECO 1's copy, and with the shift checks     9bf619b72b75547ff7fc4e0fa7cb906e
==========================================  ==================================

The derivative's synthesis reads ECO 1's copy with the shift checks and gives the second netlist.
On a new machine, ``make final gds``, ``make compact`` and ``make signoff`` in an empty build
folder, on the inputs of commit 652db2c, rebuilt every layout to the final DEF files of the
releases' records:

=========================  ==================================  ==================================
layout                     final DEF (md5)                     as recorded in
=========================  ==================================  ==================================
release 2.1 base           45c84da93225604f410533088c78bed5    "Release 3.0" (equality rebuilds)
release 2.1 (ECO 1)        21739fb7591576aeeea15d0839271d46    "Release 3.0" (equality rebuilds)
release 3.0                9e8e201b58c767cd12aac86322a58c83    "Release 3.0" (runs 53 to 56)
=========================  ==================================  ==================================

Release 3.0's final netlist is d0078efa95f61580dd6c533e8db69db9, as in runs 53 to 56.

Sign-off
--------

``make signoff`` (release 2.1, the fix's layout) and ``make VARIANT=compact signoff`` (release
3.0, as ``make signoff-compact`` runs it once the layout is built) ran in this checkout, beside
the lock, one after the other, their power runs and own checks overlapping at the hand-over:

.. code-block:: text

   run 57:  SIGNOFF PASS prach_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   run 58:  SIGNOFF PASS prach_1g2_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
            release 2.1 sign-off steps: 25 passed, 0 failed
   run 59:  SIGNOFF PASS prach_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   run 60:  SIGNOFF PASS prach_1g2_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
            release 3.0 sign-off steps: 20 passed, 2 failed (report-worst-paths at both grades)

The lock and record checks passed in all four. The figures are those of the earlier runs:

==============================  =====================  =====================  =====================  =====================
figure                          run 57 (2.1, 1.0 GHz)  run 58 (2.1, 1.2 GHz)  run 59 (3.0, 1.0 GHz)  run 60 (3.0, 1.2 GHz)
==============================  =====================  =====================  =====================  =====================
setup at SS                     +194.0 ps              +27.0 ps               +194.3 ps              +27.3 ps
hold at FF                      +12.5 ps               +12.5 ps               +10.2 ps               +10.2 ps
drop (VDD, VSS)                 1.03%, 1.20%           1.23%, 1.44%           1.34%, 0.83%           1.61%, 0.99%
power: idle, half, full (mW)    36.00, 54.96, 73.26    36.11, 58.86, 80.79    35.99, 54.79, 72.94    36.09, 58.65, 80.41
standard-cell ratios            2.5%, 52.2%            2.3%, 52.2%            2.5%, 52.2%            2.3%, 52.2%
wirelength                      410,407 um             410,407 um             382,718 um             382,718 um
==============================  =====================  =====================  =====================  =====================

As earlier: run 47 for release 2.1, runs 53 to 56 for release 3.0. Release 3.0's 1.2 GHz power
runs are new; the release run of c969de5 had ended before them. The project's own checks passed
on both layouts: the routed clock tree, the scan shift through 16 chains, the macro clocks in
scan shift, four-state, the SLVT share, the utilization, the hold buffers (2,739 and 797), ECO
1's masks and endpoints against the base and their bad cases (release 2.1), and the SRAM strap
spacing (release 3.0, 0 places). The proofs of the final netlists against the patched copies
(the placed netlist against the copy, then the final netlist against the placed one) ended
EQUIVALENT for both products.

``report-worst-paths`` failed on release 3.0 at both grades, as in run 55: the session's tables
differ from sign-off's by +2.40 to +2.51 ps on the four port paths into
``u_ingest/s_axis_tready``, ``u_report/count[2]`` and the report unit's entry gates 8 and 14.

Worst paths
-----------

The four port paths differ by the clock arrival at the reference register of the port budgets.
A probe of the project's session (the worst-path script with ``at_mean_arrival`` and the
expanded clock path printed) showed that sign-off's SDC helper, run in the layout tool on
sign-off's own extraction, picks ``u_canceller/term_count[7]$_SDFFE_PP0P_/CLK`` (264.26 ps at SS),
while sign-off's timer picked ``u_peak/candidate_above_near[3]$_DFF_P_/CLK`` (266.67 ps; its
effective constraints name it). The session therefore now reads the constraints as sign-off's
timer resolved them for the mode and corner (its ``effective.sdc``, in ns), after the wires.
Run again on the layouts and extractions of runs 57 to 60, ``report-worst-paths`` passed at both
grades of both products:

.. code-block:: text

   release 3.0, 1.0 GHz, func SS setup     sign-off (ps)  session (ps)  difference
     u_ingest/s_axis_tready$_SDFF_PP0_           194.30        194.36       +0.06
     u_canceller/g_user[0].sum_re[0][25]         204.20        204.13       -0.07
     u_report/count[2]$_SDFF_PP0_                204.50        204.67       +0.17
     u_report/g_entry[14].u_gate.u_icg           204.90        204.98       +0.08
     u_report/g_entry[8].u_gate.u_icg            205.20        205.27       +0.07
   release 3.0, func and shift FF hold: +0.21 to +0.71 ps (u_banks/u_set_a_1.u_ram, 10.91 ps)
   release 3.0, 1.2 GHz: the same differences (27.30 against 27.36 ps on s_axis_tready)
   release 2.1, both grades: -0.11 to +0.05 ps (setup), -0.03 to +0.04 ps (hold)

The hand-off views' port timing is still written in the layout tool from the project's
constraints, so it rests on the layout tool's pick.

CI
--

``.ci/run`` on commit 652db2c in a fresh clone with no HOME (``MAKEFLAGS=THREADS=4``, beside
run 57) passed all 11 steps in about 20 minutes, and on commit 839923d, which adds the top-level
shift bench, all 12 steps in about 30 minutes (beside runs 59 and 60). Its function step
(sign-off's design, bench,
coverage and mutants on the fix's patched copy, with the second bench) gave 99.56% of lines and
99.51% of branches, and 27 of 30 and 20 of 20 mutants caught; the lock was not applicable in the
clone's location.

Not run
-------

``signoff run --release``, the views, the DRC draws and the base's own sign-off were not run
again: the layouts, GDS and netlists are those of the releases' records.
