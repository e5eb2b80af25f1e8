Clock tree and SRAM clock offsets
=================================

This run built the first clock tree of the full RTL (70,073 cells, 17,225 registers, 66
clock gates in two levels) and decided how the nine SRAMs are clocked. The figures are from
the build of the RTL at the peak picker's last change, through fill, unless a line says
otherwise.

Tree
----

The tree is built on the placed design with the SRAM clock pins taken off, so that the tree
builder sees only registers and clock gates. It uses LVT buffers (BUFx4f to BUFx12f, BUFx24 at
the root by the clk pin), clock wires estimated on M5, clocks routed on M4 to M7, and a skew
limit of 40 ps for the tree itself. The branches behind the gates are balanced by the tree
builder.

A first trial on the earlier snapshot with RVT buffers and the platform's clock wire value
missed the insertion target at SS, so the tree is LVT:

.. list-table::
   :header-rows: 1

   * - Trial (placement estimates, SS)
     - Latency (ps)
     - Tree skew (ps)
     - Clock buffers
   * - RVT buffers, BUFx24 root
     - 349 to 373
     - 24
     - 901
   * - LVT buffers, BUFx24 root
     - 285 to 307
     - 22
     - 799

The tree of this run has 908 buffers in nine levels, and the tree builder reported
``Latency 286.8 - 315.1 ps, skew 28.3 ps, largest slew at a register 40.6 ps``. The project's
clock tree script measures it on the layout over every register and macro clock pin:

.. list-table::
   :header-rows: 1

   * - Corner
     - Placed, estimated: insertion (ps)
     - Placed: skew (ps)
     - Routed, extracted: insertion (ps)
     - Routed: skew (ps)
   * - SS
     - 305.6
     - 53.5
     - 286.3
     - 66.6
   * - TT
     - 222.0
     - 48.2
     - 209.3
     - 58.7
   * - FF
     - 177.9
     - 47.8
     - 166.6
     - 54.0

The skew includes the SRAM clock pins, which stand 30 to 40 ps ahead of their registers. The
registers alone spread over 25.0 ps at SS placed and 36.4 ps routed.

SRAM branches
-------------

Each SRAM is hung on the register tree by a branch of its own, so that its clock pin arrives
about 35 ps before the registers that launch into it. The branch search tries taps of the
free tree up to 200 um away and chains of one to three LVT and RVT buffers, and then sizes the
chosen chain. A branch tapped high in the tree works best: the RVT cells of the branch slow
down more from FF to SS than the LVT tree above the registers does, so the two changes cancel
and the offset holds at every corner. A branch of one strong cell near the registers gave 40 ps
at SS and 27 ps at FF on the earlier snapshot.

The PDP register file sits behind the combiner's clock gate, as its registers do, and no tap of
that gated tree left room for a branch. Driven straight from the ICGx1, its two clock pins
(25 fF each) slowed the gate's output from 224 ps to 551 ps at SS. The flow therefore gives
the PDP a copy of the combiner's gate (ICGx4, same enable and test inputs) by its pins, and
taps that copy's clock from the free tree like the banks.

The branches were sized on wires estimated from the placement. Routed, they moved by up to
15 ps (bank b_0 of the earlier snapshot went from 35 to 50 ps at SS), mostly on the long
branches from the root. After detailed routing the flow now reads the extracted wires and
sizes again each branch that left the 30 to 40 ps window; a branch that stays over 3 ps early
at every corner takes one more buffer. Sized cells keep their routed wires, because a long
branch routed anew can change layers and lose what the sizing found.

.. code-block:: text

   offsets (ps) on the extracted wires of the route, before and after sizing
   macro                        routed                                   sized
   u_banks/u_set_a_0.u_ram      slow 43.9, typical 36.1, fast 32.6       slow 36.3, typical 32.8, fast 32.1
   u_banks/u_set_a_3.u_ram      slow 30.0, typical 30.9, fast 32.3       slow 36.9, typical 35.5, fast 35.6
   u_banks/u_set_b_2.u_ram      slow 44.4, typical 41.2, fast 39.6       slow 35.9, typical 35.5, fast 35.6

The routed check on the final layout and its extracted wires then reads ``PASS``: every bank
SRAM and the PDP lies 30.0 to 40.0 ps ahead of the mean of its launching registers at SS, TT
and FF.

.. list-table::
   :header-rows: 1

   * - Check of this run
     - Failures
   * - Placed tree, estimated wires
     - bank a_0 at 28.1 ps at FF
   * - Routed, extracted, before sizing
     - a_0, a_3, b_2 (the three in the listing above)
   * - Routed, extracted, after sizing
     - none

Timing repair after the tree
----------------------------

The constraints are read again behind the tree, so that the port budgets count from the mean
clock arrival, and repair runs with SS, TT and FF loaded. Setup repair kept 15 ps in hand and
hold repair 10 ps; hold repair added 2,123 buffers, mostly on the scan paths into SI pins.
Every port got a buffer first (85 inputs, 79 outputs), because sign-off's electrical check
failed the earlier snapshot's routed layout on 21 ports that met logic directly.

.. code-block:: text

   4_1_cts, func mode, wires placement, propagated clocks
   setup at SS: WNS 20.6 ps, TNS 0.0 ps
   hold at FF: WNS 9.3 ps, TNS 0.0 ps

What was not checked
--------------------

The SRAM timing views are typical only, so every figure on an SRAM path is an estimate. The
branch sizing leans on the extraction of the flow's own router and rules; sign-off extracts
afresh, and its clocks check reads clock pins of registers, not these offsets. The scan_en
and reset nets are buffered by repair (the largest signal fanout left is 66 loads), but no
separate check holds them.
