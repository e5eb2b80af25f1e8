ECO 1: scan shift closes the macro clock gates
==============================================

Release 2.0 clocks a macro in scan shift on every edge on which its enable register, a scan
flop, holds a 1 (design review E1). The fix gives each of the ten macro clock gates the enable
"enable register and not ``scan_en``". It is made as a metal-only ECO on the routed database of
the spare-cell base (commit 1ad6c10, record "Spare-cell base of release 2.1"), by
``flow/eco1.tcl``, with the RTL change as a patch in ``eco/eco1`` that ``make`` applies to a copy
(``mk/eco.mk``). The base's RTL, constraints and flow are unchanged.

The edit
--------

In the base each gate's ENA is driven by an inverter of its enable register's QN, whose output
also drives the macro's own enable pin. The stage finds the gates from the macro clock pins,
gives each the nearest spare NOR2 that is still free, connects the NOR2 to the register's QN net
and to the nearest net of the ``scan_en`` tree, and moves the gate's ENA onto the NOR2's output.
The inverter keeps the macro's enable pin, so functional mode and capture are as before. No cell
is added, removed, moved or resized, and the fill stays.

The router then wires the new pins with the nets' other wires left in place, and every net of
the fix that had no wire above M5 is held to M2 to M5. Detailed routing took 2 seconds and ended
with no violation. Three old enable nets and one ``scan_en`` net had wire on M6 or M7, and
those parts stayed.

.. code-block:: text

   gate                                  spare            QN net               scan_en net
   u_banks/u_set_a_0.u_macro_gate.u_icg  spare_c036_nor2  u_banks/_1111_       net10920
   u_banks/u_set_a_1.u_macro_gate.u_icg  spare_c044_nor2  u_banks/_1113_       net15608
   u_banks/u_set_a_2.u_macro_gate.u_icg  spare_c002_nor2  u_banks/_1115_       net15358
   u_banks/u_set_a_3.u_macro_gate.u_icg  spare_c010_nor2  u_banks/_1117_       net13791
   u_banks/u_set_b_0.u_macro_gate.u_icg  spare_c035_nor2  u_banks/_1107_       net15500
   u_banks/u_set_b_1.u_macro_gate.u_icg  spare_c054_nor2  u_banks/_1105_       net8211
   u_banks/u_set_b_2.u_macro_gate.u_icg  spare_c005_nor2  u_banks/_1103_       net15347
   u_banks/u_set_b_3.u_macro_gate.u_icg  spare_c016_nor2  u_banks/_1109_       net9529
   u_combiner/u_pdp.u_read_gate.u_icg    spare_c090_nor2  u_combiner/_0373_    net13583
   u_combiner/u_pdp.u_write_gate.u_icg   spare_c051_nor2  u_combiner/net18768  net5480

The ten new enable nets, from the stage's report (``reports/7_1_eco.txt``), 139.7 um in all:

.. code-block:: text

   net                                          wire length (um) by layer
   u_banks/u_set_a_0.u_macro_gate.eco1_enable   M2 0.11, M3 7.00, M4 4.00, M5 2.11
   u_banks/u_set_a_1.u_macro_gate.eco1_enable   M2 0.16, M3 15.55, M4 0.90
   u_banks/u_set_a_2.u_macro_gate.eco1_enable   M2 3.96, M3 1.01, M4 1.62
   u_banks/u_set_a_3.u_macro_gate.eco1_enable   M2 0.16, M3 5.51, M4 4.28, M5 5.76
   u_banks/u_set_b_0.u_macro_gate.eco1_enable   M2 0.13, M3 7.94, M4 5.33, M5 21.46
   u_banks/u_set_b_1.u_macro_gate.eco1_enable   M2 0.70, M3 10.96, M4 2.45
   u_banks/u_set_b_2.u_macro_gate.eco1_enable   M2 1.01, M3 0.13, M4 3.31, M5 10.27
   u_banks/u_set_b_3.u_macro_gate.eco1_enable   M2 0.11, M3 0.70, M4 1.27, M5 8.64
   u_combiner/u_pdp.u_read_gate.eco1_enable     M2 0.59, M3 1.01
   u_combiner/u_pdp.u_write_gate.eco1_enable    M2 0.13, M3 0.59, M4 10.69

The same report lists the 40 nets of the base that the fix touched (the QN and ``scan_en`` nets
that gained a pin, the old enable nets and the tie nets that lost one) with their lengths by
layer after the fix. Sign-off's frozen check counts 50 nets routed again.

Masks
-----

``scripts/compare_masks.py`` compares the base's GDS and the fix's layer by layer: the cells by
name, every placement in the top cell, and the top cell's own shapes by XOR.

.. code-block:: text

   M1     changed   35 placements added; 25 placements removed
   M2     changed   94 placements added; 42 placements removed; top-cell shapes differ by 0.3577 um2
   M3     changed   104 placements added; 22 placements removed; top-cell shapes differ by 1.2746 um2
   M4     changed   77 placements added; 6 placements removed; top-cell shapes differ by 1.9085 um2
   M5     changed   32 placements added; 1 placements removed; top-cell shapes differ by 2.8477 um2
   V1     changed   35 placements added; 25 placements removed
   V2     changed   59 placements added; 17 placements removed
   V3     changed   45 placements added; 5 placements removed
   V4     changed   32 placements added; 1 placements removed
   windows with a difference (23 x 15 over the die): 25
   changed masks: M1, M2, M3, M4, M5, V1, V2, V3, V4
   held layers equal: M6, M7, M8, M9, V5, V6, V7, V8, V9

The placements are the routed vias, whose cells draw on the two metals that they join, so M1
changes only by the lower plates of new V1 vias. Every other layer, the device layers and
M6 to M9 included, is equal. The nine changed masks are M1 to M5 and V1 to V4. The 25 windows
of the DRC deck's grid that hold a difference are kept in ``reports/eco_windows.txt`` for the
DRC draws.

Scan shift
----------

The project's scan shift macro clock check (``make check-scan-macro-clocks``) loads every chain
so that each enable register holds a 1 through the load and 32 further shift cycles, counts the
rising edges on every macro clock pin while ``scan_en`` is high, and then gives two capture
edges with ``scan_en`` low, with the enable registers alternating.

=============================  ===============  ===============  ==================
macro clock pin                base, in shift   ECO 1, in shift  captures, both
=============================  ===============  ===============  ==================
u_banks/u_set_a_0.u_ram/clk    3,222            0                1 then 0, as held
u_banks/u_set_a_1.u_ram/clk    226              0                0 then 1, as held
u_banks/u_set_a_2.u_ram/clk    3,243            0                1 then 0, as held
u_banks/u_set_a_3.u_ram/clk    3,233            0                0 then 1, as held
u_banks/u_set_b_0.u_ram/clk    211              0                1 then 0, as held
u_banks/u_set_b_1.u_ram/clk    291              0                0 then 1, as held
u_banks/u_set_b_2.u_ram/clk    3,231            0                1 then 0, as held
u_banks/u_set_b_3.u_ram/clk    3,165            0                0 then 1, as held
u_combiner/u_pdp.u_ram/rclk    808              0                1 then 0, as held
u_combiner/u_pdp.u_ram/wclk    796              0                0 then 1, as held
=============================  ===============  ===============  ==================

The base's netlist fails the check (``make check-scan-macro-clocks-fails``), and the fix's
passes. The counts differ between pins because the fill bits of the load are 0, so by the
parity of its chain an enable register holds a 1 for most of the load or only at its end.

Proof
-----

``make check-final-equivalence`` proves the fix's netlist against the patched RTL in two steps,
with ``scan_en`` held at 0 and ``scan_out`` left out: the base's placed netlist against the
patched RTL (equivalent, 29 s), and the fix's final netlist against that placed netlist,
register by register (equivalent, 4 s).

Setup against the base
----------------------

Every setup endpoint under 300 ps at SS on the flow's extraction, 5,923 on each layout, was
compared: none lost more than 2 ps, and the worst stays +23.6 ps
(``reports/endpoints_against_base.txt``). The ten gates' enables lie above 300 ps.
