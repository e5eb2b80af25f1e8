Speed grade trial at 833 ps
===========================

Release 2.0 adds a 1.2 GHz grade to the block, closed on one layout that is also signed off at
1.0 GHz. Before any change to the RTL we ran release 1.2's RTL (unchanged since 27ff683) at a
period of 833 ps, to find which path classes miss and by how much. This record is the reason
for every later change of the 1.2 GHz work.

Run 32 differs from release 1.2 in two settings only:

- The functional clock's period is 833 ps. ``constraints/func.sdc`` takes it from ``PERIOD``,
  which the flow sets to 833 and each sign-off configuration sets for its grade.
- Synthesis and every layout repair may use SLVT cells beside RVT and LVT (``VTS`` in
  ``flow/config.mk``). The fill step takes SLVT fillers as well.

Port budgets, uncertainty, derates, floorplan, grid, clock tree settings and repair margins are
those of release 1.2. The run went through placement, clock tree and global route, and then on
to detailed route, fill and GDS.

Stages
------

Setup at SS in functional mode, on the flow's own wires at each stage.

==========================  ===============  ===============  ================  ============
stage                       setup WNS (ps)   setup TNS (ps)   hold at FF (ps)   overflow
==========================  ===============  ===============  ================  ============
synthesis estimate          +2               not given        not judged        not routed
placement (ideal clocks)    -2.4             -9.7             -11.2             not routed
clock tree and repair       -3.9             -3.9             +9.5              not routed
global route and repair     +1.7             0                +9.7              3 edges
detailed route              +9.2             0                +8.0              0 DRC
final (after hold ECO)      +10.7            0                +13.2             0 DRC
==========================  ===============  ===============  ================  ============

Synthesis gave 68,306 cells (release 1.2: 70,338), 11,824 of them SLVT. The final layout holds
77,720 cells, 13,175 of them SLVT (17.0%, limit 25%). The hold ECO added 1,169 buffers and the
clock tree stage 700, against 2,068 in all for release 1.2.

Failing endpoints
-----------------

At global route no endpoint fails. ``flow/endpoint_slacks.tcl`` lists every endpoint within
30 ps of the clock, and ``scripts/endpoint_table.py`` sorts them into path classes by unit:

============  ============================  ==========  ======  =====================
unit          path class                    worst (ps)  ends    SLVT on worst path
============  ============================  ==========  ======  =====================
u_lane        IFFT twiddle multiplier       +1.7        127     12 of 21 cells
u_lane        correlation multiplier        +7.0        34      17 of 25
ports         input port to register        +7.7        20      8 of 10
u_canceller   canceller multiplier          +8.0        245     7 of 18
u_lane        power detector                +8.3        12      2 of 17
u_combiner    other logic                   +8.5        8       17 of 26
u_refgen      root index                    +8.6        27      9 of 23
u_peak        other logic                   +9.8        4       14 of 23
u_lane        IFFT butterfly                +11.5       16      6 of 22
u_canceller   canceller accumulator         +14.2       43      17 of 25
u_canceller   other logic                   +25.9       8       11 of 24
============  ============================  ==========  ======  =====================

No SRAM read or write, clock-gate enable or output port comes within 30 ps. The port class is
``m_axis_tready`` into the report FIFO's ``room`` register, which has 333 ps of the period
beside its 500 ps budget.

For contrast, release 1.2's own global-route database, timed at 833 ps with its RVT and LVT
cells, fails 1,959 endpoints (TNS -127.9 ns):

============  ============================  ==========  ===========  ======
unit          path class                    worst (ps)  TNS (ps)     ends
============  ============================  ==========  ===========  ======
u_lane        IFFT twiddle multiplier       -152.1      -20,061      216
u_lane        correlation multiplier        -137.5      -6,280       66
u_canceller   canceller multiplier          -136.8      -65,604      852
u_lane        power detector                -129.1      -1,523       23
ports         input port to register        -125.4      -1,833       31
u_refgen      root index                    -124.6      -3,622       41
u_canceller   canceller accumulator         -121.0      -8,138       137
u_combiner    other logic                   -119.8      -2,618       32
u_refgen      other logic                   -109.9      -797         31
u_lane        IFFT butterfly                -106.6      -4,280       113
u_peak        other logic                   -94.8       -10,562      345
u_canceller   other logic                   -76.4       -2,475       65
u_lane        IFFT twiddle table            -28.1       -95          7
============  ============================  ==========  ===========  ======

Synthesis at 833 ps with SLVT cells rebuilds exactly these classes, so the gap is closed by
threshold choice and sizing alone.

SLVT cells by unit
------------------

Final layout of run 32. The top level holds the clock tree, the port buffers and the repair and
hold buffers.

============  ========  ======  ======
unit          cells     SLVT    share
============  ========  ======  ======
u_lane        25,437    4,513   17.7%
u_canceller   22,786    3,840   16.9%
u_refgen      6,183     287     4.6%
u_peak        5,564     443     8.0%
u_banks       4,301     18      0.4%
u_report      1,824     87      4.8%
u_combiner    1,692     204     12.1%
u_sequencer   1,424     176     12.4%
u_ingest      1,007     63      6.3%
top           7,502     3,544   47.2%
all           77,720    13,175  17.0%
============  ========  ======  ======

Decision
--------

No path class needs a change of the RTL. Each closes by threshold choice and sizing in
synthesis and repair, and the RTL, schedule and cycle behaviour stay those of release 1.2.
The thinnest classes are the IFFT twiddle multipliers, the correlation and canceller
multipliers and the ``m_axis_tready`` port path, all within 17 ps on the final layout. They are
the first to watch if a later change moves the layout.

The trial's figures are the flow's own, not sign-off's. The SRAM paths rest on the
typical-only macro views.
