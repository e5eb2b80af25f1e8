Release 2.0
===========

Release 2.0 adds a 1.2 GHz speed grade to the block on one layout, which is signed off at 833 ps
(``signoff/prach_1g2.toml``) and at 1000 ps (``signoff/prach.toml``). The RTL is release 1.2's,
and so are the schedule and every register's cycle. The layout was built from commit 0ef8e83 in
a clean checkout with an empty build folder and signed off there. ``make views`` then built the
hand-off views of both grades, and draws of the DRC deck with further seeds checked more of the
die. The runs that closed the grade are in the record "Speed grade trial at 833 ps".

Release runs
------------

.. code-block:: text

   run 38 (make signoff in a clean checkout of 0ef8e83, empty build folder, 93 minutes):
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-run, signoff-power, check-power-ratios, report-worst-paths, report-gate-enables
   passed at both grades; report-macro-power passed at 1.0 GHz and failed at 1.2 GHz;
   report-threshold-power failed; check-routed-clock-tree, check-scan, check-four-state,
   check-vt-share, check-utilization, check-final-equivalence, report-hold-buffers passed

   runs 39 and 40 (signoff run --release in the same checkout, one grade each):
   run 39, prach (19 minutes):
   PASS  drc          3 of 3 items passed, 879 s
         note: the deck ran on 69 of the die's 345 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 970 s
   PASS  rtl          7 of 7 items passed, 1137 s
         note: not a full proof: 1747 of 52852 compare points rest on 20000 random cycles
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   (--release, report: release true, nothing open, nothing left out)

   run 40, prach_1g2:
   SIGNOFF PASS prach_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   (--release, report: release true, nothing open, nothing left out)

The release build is run 35's layout: the synthesized netlist and the final DEF are equal
checksum for checksum, and the two GDS files hold the same 13,911,973 records once the dates of
the library and its structures are left out. Runs 36 and 37 signed that layout off with
``--record`` before the release.

================================================  ====================  ====================  ====================
figure                                            2.0 at 1.2 GHz        2.0 at 1.0 GHz        release 1.2
================================================  ====================  ====================  ====================
setup slack, func, SS (ps)                        +30.6                 +197.6                +46.7
setup slack, func, TT and FF (ps)                 +107.3, +145.5        +274.3, +312.5        +181.8, +252.8
hold slack, func, FF (ps)                         +12.6                 +12.6                 +12.6
setup and hold, shift (SS, FF)                    +7.61 ns, +12.6 ps    the same              +7.48 ns, +12.6 ps
insertion delay at SS (ps)                        262.7                 the same              265.3
skew with the SRAM leads, over registers (ps)     51.2, 27.6            the same              44.9, 31.5
SRAM clock pins ahead of launching registers      28.7 to 39.4 ps       the same              30.6 to 38.4 ps
port skew at SS (ps)                              16.8                  16.8                  17.4
static drop VDD, VSS                              1.22%, 1.44%          1.02%, 1.20%          0.99%, 1.07%
power at full, half load and idle (mW)            80.63, 58.76, 36.09   73.12, 54.88, 35.98   72.10, 54.26, 35.73
standard cells at idle, half load against full    2.3%, 52.2%           2.4%, 52.2%           1.7%, 51.9%
SLVT share                                        17.6%                 the same              0%
synthesized, placed cells                         68,306, 77,526        the same              70,338, 75,873
cell area placed (um2)                            13,124.6              the same              12,999.1
wire length (um)                                  407,664               the same              420,722
mutants caught, all / control (default draw)      27 of 30, 20 of 20    27 of 30, 20 of 20    27 of 30, 20 of 20
macro gate enables, worst setup, hold (ps)        +176.9, +103.0        +343.9, +103.0        +328.8, +114.0
================================================  ====================  ====================  ====================

The two power reports failed on a fault of their own scripts: the 1.2 GHz runs name their bench
run with its plusargs (``test=idle +period_ns=0.833``), which the scripts did not read. They were
mended in commit ad3ec3e, which changes no input of the layout or of sign-off, and on the same
power runs both then passed. Every SRAM clock pin rises exactly on its access cycles in the
half- and full-load runs of both grades, and never at idle.

Timing
------

The layout meets 833 ps with +30.6 ps at SS and 1000 ps with +197.6 ps. Hold at FF is +12.6 ps
at both, as it depends on no period. The project's worst-path session on sign-off's extraction
now finds every one of sign-off's five worst paths of each check within 0.45 ps:

.. code-block:: text

   against sign-off (build/signoff/prach_1g2/timing/func/SS/setup.rpt)
   sign-off (ps)  session (ps)  difference  endpoint
           30.60         30.48       -0.12  u_canceller/g_user[0].sum_im[1][25]$_DFF_P_
           33.50         33.08       -0.42  u_report/room$_SDFF_PP1_
           35.20         34.75       -0.45  u_report/g_entry[9].u_gate.u_icg
           35.50         35.05       -0.45  u_report/g_entry[10].u_gate.u_icg
           35.60         35.16       -0.44  u_report/g_entry[8].u_gate.u_icg

Sign-off writes its report to 0.1 ps, which takes up to 0.05 ps of each difference. Release
1.2's session read some paths up to 17.5 ps worse than sign-off, because the layout tool times
the inputs of a gate that carry one signal as switching together, which sign-off's timer does
not. The worst-path session now turns that off; the flow's own stages keep the more pessimistic
default.

The worst paths moved. In release 1.2 the ten worst at SS were all the lane's first twiddle
multiplier (+39.4 to +49.9 ps in the session). At 833 ps they are the canceller's accumulator
(+30.6 ps), the ``m_axis_tready`` port path into the report FIFO's ``room`` register
(+33.5 ps) and the FIFO's entry clock gates behind the same port (+35.2 ps), then the canceller's
multipliers. The port paths have 333 ps of the period beside their 500 ps budget.

The macro clock gates' enables are timed at SS, TT and FF in both modes at both grades: the
worst setup is +176.9 ps at 1.2 GHz and +343.9 ps at 1.0 GHz (the copy of the combiner's gate,
functional, SS), and the worst hold +103.0 ps (``u_set_b_0``'s gate, functional, FF).

Clock tree
----------

=========  ============================  ============================
corner     2.0: min, mean, max (ps)      1.2: min, mean, max (ps)
=========  ============================  ============================
SS         211.5, 246.7, 262.7           220.4, 247.4, 265.3
TT         147.2, 182.1, 193.2           153.6, 181.7, 195.6
FF         111.8, 146.4, 156.7           115.5, 145.5, 157.7
=========  ============================  ============================

Skew with the SRAM leads is 51.2 ps at SS (1.2: 44.9), and over the registers alone 27.6 ps
(31.5). The SRAM clock pins lead their launching registers by 28.7 to 39.4 ps (30.6 to 38.4).
The lowest lead, 28.7 ps, is below release 1.2's window of 30 to 40 ps and inside the 25 to
45 ps that review R7 now gives (record "Speed grade trial at 833 ps").

Hold buffers
------------

``make report-hold-buffers`` counts 2,723 (209.1 um2) against release 1.2's 2,068 (161.5 um2):

==================  ========  ==========
class               2.0       1.2
==================  ========  ==========
scan hops           1,009     636
scan enable         1         0
functional          1,647     1,333
SRAM inputs         63        95
output              0         1
shared              3         3
==================  ========  ==========

Of the scan hops launched from SLVT flops, 39.2% pass through a hold buffer, against 2.3% from
RVT flops and 12.4% from LVT flops. The growth of the functional class has not been traced to a
cause.

Congestion
----------

Global route ends with 11 gcell edges over capacity (1.2: 2), each short by one track: seven at
the bank channels' mouths near x = 32.5 and 75.2 um, as in release 1.2, and four on the register
file's pin side, where the rail-stub blockage has pushed its cells west. Detailed routing ends
with no violation, as in release 1.2, and the wire length falls from 420,722 to 407,664 um.

Layout
------

.. image:: 16_layout_1_2_and_2_0.png
   :width: 100%
   :alt: Release 1.2's routed layout beside release 2.0's

Release 1.2 on the left, 2.0 on the right, both at the same scale (``make doc-picture-compare-1-2``
from run 38's build). The floorplan is the same. The strip west of the register file is the
rail-stub blockage.

Thresholds and power
--------------------

``make report-threshold-power`` with release 1.2's runs as the base (``THRESHOLD_BASE``):

=========  ===========  ==========  ===========  ===================  ============
load       set          block (mW)  macros (mW)  standard cells (mW)  of full load
=========  ===========  ==========  ===========  ===================  ============
idle       release 1.2  35.73       35.16        0.57                 1.7%
idle       1.2 GHz      36.09       35.16        0.93                 2.3%
idle       1.0 GHz      35.98       35.16        0.82                 2.4%
half load  release 1.2  54.26       37.23        17.02                51.9%
half load  1.2 GHz      58.76       37.65        21.12                52.2%
half load  1.0 GHz      54.88       37.23        17.65                52.2%
full load  release 1.2  72.10       39.32        32.77
full load  1.2 GHz      80.63       40.15        40.48
full load  1.0 GHz      73.12       39.32        33.80
=========  ===========  ==========  ===========  ===================  ============

Standard-cell leakage at TT by threshold (mW):

=========  ===========  =======  =======  =======  =======
load       set          RVT      LVT      SLVT     all
=========  ===========  =======  =======  =======  =======
idle       release 1.2  0.00987  0.03762  0        0.04749
idle       2.0          0.00802  0.03534  0.23757  0.28092
full load  release 1.2  0.00765  0.02563  0        0.03328
full load  2.0          0.00652  0.02222  0.17912  0.20785
=========  ===========  =======  =======  =======  =======

The leakage is the same at both grades, since the cells are. Where the SLVT cells went, at full
load:

============  =======  ==========  ======  ==================
unit          cells    SLVT cells  share   SLVT leakage (mW)
============  =======  ==========  ======  ==================
canceller     23,833   5,466       22.9%   0.07505
lane          25,376   4,625       18.2%   0.04882
top           6,277    2,292       36.5%   0.04020
peak picker   5,558    404         7.3%    0.00510
refgen        6,189    356         5.8%    0.00411
sequencer     1,384    134         9.7%    0.00262
combiner      1,713    184         10.7%   0.00166
report        1,819    73          4.0%    0.00096
ingest        1,012    49          4.8%    0.00038
banks         4,365    24          0.5%    0.00022
all           77,526   13,607      17.6%   0.17912
============  =======  ==========  ======  ==================

``top`` holds the clock tree, port buffers and repair and hold buffers. The SLVT cells cost
0.18 mW of leakage, 0.2% of the block's power at 1.2 GHz, and the idle ratio rises from 1.7% to
2.3%. Both ratios are met at both grades. The SLVT share is 17.55% by ``make check-vt-share``.

Views
-----

``make views`` on run 38's build: PASS in 9.6 minutes. The Liberty models of both modes at SS,
TT and FF serve both grades; their FF clock to output on ``m_axis_tvalid`` is 211.7 ps against
370.7 ps at SS, each corner written in a session of its own. The plain functional constraints
are written at 1000 ps (``prach_func_*.sdc``) and at 833 ps (``prach_1g2_func_*.sdc``), and each
file's port slacks equal the layout session's within 0.005 ps. The credit that the reference
register gives output budgets is up to 14.6 ps at SS on the report outputs and 24.3 ps at TT on
``scan_out``, the same at both grades, and the integration notes give it for the SoC to add.

DRC draws
---------

Sign-off's deck checks 69 of the die's 345 windows in a run, drawn by a seed. Besides run 38's
own draw, 33 draws with further seeds ran on run 35's build, whose final DEF is run 38's byte
for byte and whose GDS holds the same records once the dates are left out. Every draw passed,
and ``scripts/drc_coverage.py`` tallies the windows:

.. code-block:: text

   seeds 1 to 12, 16, 20, 21, 23, 25, 28, 31, 37, 49, 51, 53, 58, 62, 64, 79, 81, 85, 87, 98,
   101 and 102
   coverage: 312 of 345 windows (90.4%) in 34 draws
   never drawn (column, row from the south-west corner, 9.650 x 9.864 um): 0,0 0,3 0,11 0,12 0,13
   0,14 1,0 1,1 1,11 4,2 4,11 4,13 4,14 5,0 5,1 5,2 5,11 5,14 6,0 6,4 9,1 9,14 10,0 10,1 10,2 10,3
   10,10 10,12 10,13 10,14 11,2 15,6 15,8
   drc coverage: PASS

The seeds are release 1.2's first 34. They drew other windows on this layout than on release
1.2's: the first 27 reached 89.0%, seeds 81, 85 and 87 brought the tally to 90.1%, and of 98,
101 and 102 only the last added a window. The 33 windows never drawn lie mostly over the bank
SRAMs (columns 0 to 10) and at the die's edges.

CI
--

``.ci/run`` in a fresh clone of 3e140e3 with no HOME passed its 11 steps in 883 s, among them
the flow through placement at 833 ps and sign-off's early check at both grades.

Not run or not met
------------------

- The functional hold-buffer growth is not explained.
- The SRAM paths, power and drop rest on the typical-only macro views.
- The DRC deck checked the windows above and no others.

