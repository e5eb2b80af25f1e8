Spare-cell base of release 2.1
==============================

Release 2.1 is built on a base that is release 2.0 with spare cells in its base layers, so that
a later fix can be wired in metal alone. The base is commit 1ad6c10: release 2.0's RTL,
constraints and flow, with ``flow/spares.tcl`` called from the detailed placement stage. Its
plan is in the specification (Floorplan, Spare cells): 120 clusters of 14 LVT cells, 1,680
cells and 178.5 um2, one cluster per region of equal placed logic. From this commit on the
base's RTL, constraints and flow scripts stay as they are, so that ``make`` rebuilds the base's
database exactly, and the fix is added beside them.

Run 41: spares before the electrical repair
-------------------------------------------

The first build created the clusters right after the scan chains were stitched, ahead of the
electrical repair and the first detailed placement, as the layout tool's notes suggest. The
legalizer then made room for them: up to 18.4 um of displacement and 27,642 cells mirrored
again, so the placement that release 2.0 had closed was moved. At 833 ps the flow's own
extraction read +15.0 ps at the end, against +25.8 ps for release 2.0's build.

.. code-block:: text

   Startpoint: m_axis_tready (input port clocked by clk)
   Endpoint: u_report/room$_SDFF_PP1_
                         276.8  276.8   clock network delay (propagated)
                         500.0  776.8 v input external delay
                                1003.4   data arrival time
                         237.6 1070.6   clock network delay (propagated)
                                  15.0   slack (MET)

The path is the port budget into the report FIFO's room counter, whose register the new tree
clocked 39 ps before the mean arrival. Every cell on it was SLVT already, so the threshold swap
of the routed stage had nothing to take. Run 42 below keeps the same spares on release 2.0's
placement and gains 8.6 ps there, which points to the moved placement rather than the spares'
area (1.4% of the cells') as the cause.

Run 42: spares in free sites after the legal placement
------------------------------------------------------

The fix was to place the spares once the logic is legal: the clusters take free sites near
their marks with every other cell locked, and nothing else moves. Up to that point the stage
equals release 2.0's (the same worst path, -22.05 ps before repair), and the spares moved at
most 5.1 um from their marks. Every standard cell has a cluster's tie cell within 29 um (x plus
y).

The first sign-off of this layout stopped in its gate simulation, because each tie cell and
its net had the same name (``spare_c000_tie``), which Yosys refuses. The tie nets became
``spare_cNNN_low``, and the stages from the detailed placement on were built again with the same
figures.

=================================================  ==============  ==============  ==============
flow figure at 833 ps                              release 2.0     run 41          run 42
=================================================  ==============  ==============  ==============
worst slack at placement, before repair            -22.05 ps       -10.19 ps       -22.05 ps
setup at SS, global route                          not kept        +5.4 ps         +13.4 ps
setup at SS after the hold ECO (stage's figure)    +25.8 ps        +12.3 ps        +16.3 ps
setup at SS after fill, extracted again            not kept        +15.0 ps        +23.6 ps
hold at FF after the hold ECO                      +13.3 ps        +13.2 ps        +13.1 ps
hold buffers                                       1,304           1,261           1,327
global route overflow, last round                  11 edges        9 edges         10 edges
=================================================  ==============  ==============  ==============

Run 43: sign-off of the base at 1.2 GHz
---------------------------------------

``make signoff-run SIGNED=base GRADE=prach_1g2`` on run 42's layout:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 298 s
   PASS  drc          3 of 3 items passed, 930 s
   PASS  ir           2 of 2 items passed, 948 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst setup path is run 41's, ``m_axis_tready`` into the room register, at +27.0 ps.

Run 50 and the base's power runs
--------------------------------

``make signoff-run SIGNED=base GRADE=prach`` on the same layout, at 1000 ps:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 995 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +194.0 ps at SS and hold +12.5 ps at FF. A first try of this run was stopped by the
kernel for memory while the release build's sign-off ran beside it, and was run again alone.

The base's three power runs at each grade (``make signoff-power SIGNED=base``) and the ratio
check:

=========  ======================  ======================  ==============================
grade      full, half, idle (mW)   standard cells (mW)     idle and half against full
=========  ======================  ======================  ==============================
1.2 GHz    80.79, 58.85, 36.11     40.64, 21.21, 0.95      2.3%, 52.2% (limits 15%, 60%)
1.0 GHz    73.25, 54.96, 36.00     33.93, 17.73, 0.84      2.5%, 52.2%
=========  ======================  ======================  ==============================

Against release 2.0 (run 38), the base's figures:

=================================================  ====================  ====================
figure                                             base at 1.2 GHz       release 2.0
=================================================  ====================  ====================
setup slack, func, SS (ps)                         +27.0                 +30.6
setup slack at 1.0 GHz (ps)                        +194.0                +197.6
hold slack, func, FF (ps)                          +12.5                 +12.6
insertion delay at SS (ps)                         264.1                 262.7
skew with the SRAM leads, over registers (ps)      53.7, 31.8            51.2, 27.6
SRAM clock pins ahead of launching registers       28.8 to 39.9 ps       28.7 to 39.4 ps
static drop VDD, VSS at 1.2 GHz                    1.23%, 1.44%          1.22%, 1.44%
SLVT share                                         18.4% (spares in)     17.6%
hold buffers                                       2,739                 2,723
placed cells                                       79,743 (1,680 spares) 77,526
=================================================  ====================  ====================

The clock-tree figures are those of the fix's layout, whose tree is the base's, from the
project's routed clock check (run 47).

