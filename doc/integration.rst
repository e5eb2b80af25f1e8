Integration notes
=================

These notes are for the team that places Solwezi-PRACH in the baseband SoC, which carries four
copies of it. The block is a flat hard macro with one clock, one synchronous reset, two
AXI4-Stream ports and 16 scan chains. One layout is made in two speed grades, 1.2 GHz (833 ps)
and 1.0 GHz (1000 ps), which differ only in the clock period. Its ports and behaviour are given
in the interface specification, and its function in the specification. The SoC works from the
hand-off views alone (GDS, LEF, Liberty per corner, netlist, SPEF, and SDC per mode and grade),
so everything below is taken from them or from the reports of the run that made them.

The figures are from release 2.1: sign-off run 47, the whole sign-off run (``make signoff``)
from an empty build folder in a clean checkout of commit ff85c43, which builds the base and its
metal-only fix ECO 1 and signs the fix's layout off at 833 ps (``signoff/prach_1g2_eco1.toml``)
and at 1000 ps (``signoff/prach_eco1.toml``), and ``make views`` on the same build (run records
"Spare-cell base of release 2.1" and "ECO 1: scan shift closes the macro clock gates"). The
tables are written by ``scripts/integration_tables.py`` from that layout's abstract, final DEF,
final netlist, routed clock-tree check, both grades' power runs and sign-off reports, and the
hand-off views (``make integration-tables``), and each names its run, as every figure in the
text does. Against release 2.0 the outline, pins and supply straps are unchanged. The layout now
holds 120 clusters of spare cells, so the clock tree and the scan chains' order were built again,
and no SRAM is clocked in scan shift.

Outline and pins
----------------

The die is a 3:2 rectangle, wider than tall, because the data flows from west to east. Its size
follows from 53% starting utilization of the trial netlist, and is fixed at RTL freeze.

.. include:: integration_tables.rst
   :start-after: .. BEGIN outline
   :end-before: .. END outline

Samples enter on the west edge, facing the adjacent front end, and reports leave on the east
edge for the controller across the die. The clock is at the middle of the north edge, with
``scan_en`` 2.016 um west of it and ``rst_n`` 2.016 um east of it. The scan inputs sit on the west
edge and the scan outputs on the east edge, just north of the stream pins.

.. include:: integration_tables.rst
   :start-after: .. BEGIN pins
   :end-before: .. END pins

Note that the bits of each bus lie in the order of their names as text, so ``[10]`` to
``[19]`` sit between ``[0]`` and ``[1]``. The pins follow one another at 0.384 um (eight M4
tracks) along the west and east edges. The SoC's router reaches every pin along the
pin layer's own direction (M4 is horizontal, M5 vertical), so no pin needs a turn at the edge.

Placement
---------

Orientation
~~~~~~~~~~~

Only two orientations keep the samples on the west and the reports on the east:

- N, as built, with ``clk``, ``rst_n`` and ``scan_en`` on the north edge.
- FS (mirrored about the x axis), which moves those three pins to the south edge and reverses
  the order of the west and east pins along their edges. The M9 supply straps keep their x
  positions and their y extent, which is symmetric in the die, so the SoC's supply connection is
  the same as for N.

A pair of copies stacked with the lower one in N and the upper one in FS has both clock pins
facing one channel, so one clock branch, one reset and one scan enable can serve the pair.

FN and S put the samples on the east edge, and are only of use where the front end lies east of
a copy. They also mirror the strap pattern (VDD west of VSS in each pair), so that a SoC grid laid
for N copies does not land on their straps. A rotation by 90 degrees would turn the M9 straps
across M9's routing direction and the pins across their layers' directions, and is not allowed.

The die is a whole number of the kit's sites in both directions, and its pins lie on the
block's own M4 and M5 track pattern, which is the kit's. Copies in N and FS therefore keep their
outline on the SoC's rows and their pins on its tracks when the origin is a multiple of 2.16 um in
y (rows of 0.27 um and M4 tracks of 0.048 um). In x, a multiple of 10.8 um also keeps the M5
tracks, the sites and the 5.4 um strap pitch. A copy in FN or S on the same origins lands its
north pins 0.012 um off the M5 tracks, because the die's width is not a whole number of M5
pitches, so its origin must be moved by that much.

The abstract states no SYMMETRY, so a placer that honours it may offer N alone. The copies are
best placed and fixed by hand in the SoC's floorplan.

Spare cells
~~~~~~~~~~~

From release 2.1 the block carries 120 clusters of spare cells in its base layers, for fixes
after the masks are made (specification, Spare cells). Each cluster holds two inverters, two
buffers, a NAND2, NOR2, AND2, OR2 and XOR2, an AO22 (a 2:1 multiplexer with one of the
inverters), an AOI21, an OAI21 and a flip-flop, all LVT, with every input tied low by the
cluster's own ``TIELOx1``. The clusters follow the placed logic, one per region of equal cell
area, so every standard cell has one within 29 um. They are named ``spare_cNNN_KIND`` and appear
in the hand-off netlist with their outputs open. They take 178.5 um2 and draw only leakage.
ECO 1 uses ten of the NOR2s (Scan), which leaves 110 clusters whole and the NOR2 of ten others
in use.

Keep-out and routing over the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract obstructs every layer that the block uses for signals, across the whole die, so the
SoC routes over the block only on what is left:

.. include:: integration_tables.rst
   :start-after: .. BEGIN blockage
   :end-before: .. END blockage

On M9, each pair of supply straps leaves a gap of 3.3 um to the next. The kit asks 0.5 um of
spacing beside a strap that wide over a run of more than 1.8 um, so about 2.3 um of each gap
takes wires. That is 28 or 29 tracks at 0.08 um, or about 1,100 vertical tracks across the block.
M8 is of little use over the block, because via pads sit under the M9 straps at every cell rail
(one every 0.27 um), and the M8 straps cross the die every 10.8 um. The Pad layer is free.

The block needs no halo for its own sake, since its cells keep 1.62 um from the west and east
edges and 1.08 um from the north and south edges, and every layer below M8 is obstructed to the
die edge. For the SoC we suggest:

- A placement halo of 5 um on every edge, as the block keeps around its own SRAMs. It leaves the
  SoC's router room to reach the 170 signal pins without detours through placed cells.
- Between two copies, or a copy and another macro, either no rows or at least 14 um of them,
  because the open flow's tap insertion leaves narrower rows beside a macro without taps.
- The SoC's port registers, and the buffers that drive ``clk``, ``rst_n`` and ``scan_en``, just
  outside the halo by the pins, since the port budgets below assume short wires to the
  neighbours.

Supply
------

The block has one supply pair, VDD and VSS. Its power grid has M1 rails on every row, horizontal
M8 straps 0.08 um wide at a 10.8 um pitch midway between rails, and vertical M9 straps 0.8 um wide
in pairs 0.5 um apart at a 5.4 um pitch. The M9 straps are the
block's supply pins, and the abstract holds every M8 and M9 supply shape as a pin shape:

.. include:: integration_tables.rst
   :start-after: .. BEGIN supply
   :end-before: .. END supply

The SoC connects to the M9 straps, and there are two ways to do it:

- Its own M9 straps of the same width on the same centres (VSS at 4.32 + 5.4 k um and VDD at
  5.62 + 5.4 k um from the block's origin, as in the table), run straight over the block so that
  they merge with its pins. This suits copies in N and FS.
- Straps on the Pad layer across the block, with V9 vias down onto each M9 strap of the same
  net. This suits any orientation.

The static drop is held to 2% per rail for the block and its feed together, because the drops of
the two levels add. Sign-off run 47 finds the block's own drop at the typical corner (0.7 V) with
each grade's full-load power, taking every M9 strap as an ideal supply along its whole length:

.. include:: integration_tables.rst
   :start-after: .. BEGIN drop
   :end-before: .. END drop

The worst point at both grades is the clock tree's root buffer (``clkbuf_0_clk``), at
(109.8, 98.0) um on VDD and (109.8, 97.7) um on VSS. Release 1.2 had 0.99% on VDD and 1.07% on
VSS. The block's drop leaves the SoC the rest of the 2% (14.0 mV) from its supply to the block's
straps:

=======  ===============  ===============
grade    VDD              VSS
=======  ===============  ===============
1.2 GHz  0.78% (5.44 mV)  0.56% (3.90 mV)
1.0 GHz  0.98% (6.86 mV)  0.80% (5.58 mV)
=======  ===============  ===============

The drop along an M9 strap between the SoC's feed points counts against that share, since the
block's figure assumed none. At 0.7 V, from the power table under Power:

=======  =========  =============  =============  ================
grade    load       per copy (mW)  per copy (mA)  four copies (mA)
=======  =========  =============  =============  ================
1.2 GHz  full load  80.63          115            461
1.2 GHz  idle       36.09          52             206
1.0 GHz  full load  73.12          104            418
1.0 GHz  idle       35.98          51             206
=======  =========  =============  =============  ================

Of the idle current of four copies, 194 mA is the sign-off allowance for the SRAMs at either
grade. These figures are estimates, as set out under Typical-only SRAM views.

Clock
-----

The tree inside the block runs from the ``clk`` pin to 17,321 registers and 10 SRAM clock pins.
The SRAM clock pins are tapped ahead of the registers that launch into them on purpose, for the
macros' input hold, so the skew over all pins is wider than that over the registers alone:

.. include:: integration_tables.rst
   :start-after: .. BEGIN clock
   :end-before: .. END clock

For balancing, the SoC's tree should deliver the clock to each copy's ``clk`` pin earlier than
to the front-end and controller registers that exchange data with it, by the block's mean
insertion delay at the corner it balances at. The port budgets are counted from the mean over
the registers alone, which sign-off run 47 puts at 247.4 ps at SS, 182.8 ps at TT and 147.2 ps at
FF in the reports of both grades, since the layout is one. In functional mode the 282 port
registers lie within 15.1 ps of that mean at SS (limit 41.65 ps at 1.2 GHz and 50 ps at
1.0 GHz). In shift, where every scan flop is a port register, they lie within 18.2 ps (sign-off
run 47, port skew, against 16.8 ps in release 2.0). Because the insertion delay scales with the
corner, a tree balanced at one corner keeps a residue at the others, which the SoC's own timing
must cover. The copies exchange no data, so the skew between their clock pins matters only
through the neighbours.

Sign-off drives ``clk``, like every input, from a BUFx4_ASAP7_75t_R, so the SoC's driver should
give no slower a transition at the pin.

Port budgets
------------

The constraints count port delays from the mean clock arrival at the block's registers, because
the front end and the controller share the clock tree with the block. An input budget is the
time that the SoC's path from its launching register to the pin may take, counted from the
instant at which the block's registers see the same edge on average. An output budget is the time
that the SoC keeps from the pin to its capturing register, including that register's setup. The
block takes the rest of the cycle less the clock uncertainty (30 ps for setup, 10 ps for hold).
Minimum delays are zero. The SoC must therefore not let an input change before the block's mean
clock arrival, and must take the block's outputs as changing from that instant on.

The budgets are the same picoseconds at both grades, so the faster grade shortens only the
block's share. After a 400 ps budget and the setup uncertainty, the block keeps 403 ps of the
833 ps cycle at 1.2 GHz and 570 ps of the 1000 ps cycle at 1.0 GHz. After a 500 ps budget it
keeps 303 ps and 470 ps. The tightest port path at 1.2 GHz runs from ``m_axis_tready`` into the
report logic, with +27.0 ps of setup slack at SS in sign-off run 47 (+194.0 ps at 1.0 GHz).

.. list-table::
   :header-rows: 1
   :widths: 36 8 14 14 14 14

   * - ports
     - dir
     - functional, 1.2 GHz
     - functional, 1.0 GHz
     - shift, 100 MHz
     - load
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``
     - in
     - 400 ps
     - 400 ps
     - 2.0 ns
     -
   * - ``s_axis_tready``
     - out
     - 400 ps
     - 400 ps
     - 2.0 ns
     - 4 fF
   * - ``m_axis_tready``
     - in
     - 500 ps
     - 500 ps
     - 2.0 ns
     -
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 500 ps
     - 500 ps
     - 2.0 ns
     - 10 fF (4 fF in shift)
   * - ``rst_n``
     - in
     - 400 ps
     - 400 ps
     - held at 1
     -
   * - ``scan_en``
     - in
     - held at 0
     - held at 0
     - 2.0 ns
     -
   * - ``scan_in``
     - in
     - 400 ps
     - 400 ps
     - 2.0 ns
     -
   * - ``scan_out``
     - out
     - 500 ps
     - 500 ps
     - 2.0 ns
     - 4 fF

Every input is driven by a BUFx4_ASAP7_75t_R in both modes. In shift mode ``scan_en`` is timed
as a data input at its 2.0 ns budget, which times the enable tree to every scan flop and clock
gate against the shift clock, so ``scan_en`` must change only at the shift rate. At-speed launch
from a shift is therefore not supported. Captures with ``scan_en`` low are functional cycles,
which are timed at both grades, at 833 ps and at 1000 ps.

Reset
-----

The reset is given in the interface specification (Reset), and in brief:

- ``rst_n`` is synchronous to ``clk`` and sampled on every rising edge. It must be held low for
  at least 4 consecutive edges.
- On the edge that samples it low, ``s_axis_tready`` and ``m_axis_tvalid`` go to 0. A transfer on
  that same edge completes and is then lost with the rest of the state.
- If ``rst_n`` is first sampled low on edge X and high again on edge E, the logic is reset on
  edges X + 2 to E + 1, including the registers behind clock gates. ``s_axis_tready`` is 1 from
  edge E + 2 on, so a beat offered then transfers on edge E + 3.
- A reset discards both occasions, the report FIFO, the configuration (back to its defaults),
  the error flags and the occasion number. Detection beats of a discarded occasion that have
  already left stay delivered, and its closing beat is never sent, so the report sink drops what
  it has received since the last closing beat when the block is reset.

The block has no reset synchronizer. ``rst_n`` goes straight to registers with a 400 ps input
budget, so the SoC must synchronize its reset to ``clk`` before the block. One synchronized reset
can serve all four copies if its tree meets that budget at each. In scan shift ``rst_n`` must be
held high. While reset is held, an SRAM is clocked at most on its first edge, to finish an access
registered before it, and its clock pin is still after that (specification, Macro clocks).

Scan
----

In scan shift ``scan_en`` is 1 and ``rst_n`` is held high, and the 16 chains shift from
``scan_in[i]`` to ``scan_out[i]`` on each rising edge of ``clk``. ``scan_en`` also opens every
clock gate of the registers, and from release 2.1 it holds every SRAM clock gate shut, so no SRAM
clock pin pulses in shift and shift leaves the SRAMs as they are. A capture edge with ``scan_en``
low clocks exactly the SRAMs whose enable register holds a 1 (specification, Macro clocks).
Release 2.0 and earlier clocked an SRAM in shift on every edge where its enable register held a
1, so shift wrote into the SRAMs. In functional operation ``scan_en`` must be 0, and
``scan_out`` carries no function. In a simulation of the RTL, the block's assertions are not
checked from an edge with ``scan_en`` at 1 until the next reset, since shift leaves the registers
in states that functional operation does not reach. The chains are stitched in the layout once
the clock tree is built: the flops are grouped by the clock net at their clock pin, the groups
are dealt to the chains from south to north, and each chain runs west to east through its groups.

.. include:: integration_tables.rst
   :start-after: .. BEGIN chains
   :end-before: .. END chains

Each scan flop passes on its inverted output (QN), so a chain with an odd number of flops and
inverters hands the tester the complement of the bits shifted in, as the last column shows. The
project's scan check shifted a pattern through all 16 chains of the same netlist in simulation
and passed (scan check of run 47, 4,119 bits through the 16 chains). The scan macro clock check
of the same run loaded every chain so that each SRAM enable register held a 1 and saw no SRAM
clock edge while ``scan_en`` was high.

Power
-----

Standard-cell power is held down by fine-grained clock gating, and each SRAM clock pin has a
gate of its own that passes only the edges on which the SRAM is accessed (specification, Macro
clocks). At idle the lane, canceller, combiner and peak picker stop, every SRAM is disabled and
no SRAM clock pin toggles. The sign-off power check takes each bench run's activity on the final
netlist at the typical corner:

.. include:: integration_tables.rst
   :start-after: .. BEGIN power
   :end-before: .. END power

The full load is the sustained workload, three occasions back to back. The half load is one
occasion in two, and idle is configured with no occasion. In sign-off run 47 the standard cells
fall to 52.2% of their full-load power at half load at both grades, and at idle to 2.3% at
1.2 GHz and 2.5% at 1.0 GHz, against targets of at most 60% and 15%. A copy takes 80.79 mW at
full load and 36.11 mW at idle at 1.2 GHz, and four copies 323.2 mW and 144.4 mW. At 1.0 GHz a
copy takes 73.26 mW and 36.00 mW, and four copies 293.0 mW and 144.0 mW, against 80.63 mW and
36.09 mW a copy at 1.2 GHz in release 2.0. The spare cells draw leakage alone. The macro column is almost all the sign-off allowance for the
SRAMs, which does not follow the load (below).

The 1.2 GHz runs ask the bench for 0.833 ns, and the power check reports that the bench ran
``clk`` at 0.834 ns, so their activity is about 0.1% slower than the grade's.

Typical-only SRAM views
-----------------------

The kit's SRAMs (fakeram_256x64 and fakeregfile_128x64) have one typical Liberty view, which the
flow uses at every corner, and no layout. These figures rest on them and are estimates:

- Timing. The constraints derate the SRAMs' cell delays by 10% (0.90 early, 1.10 late) in place
  of the 5% used elsewhere. The SRAM read paths, the setup and hold at SRAM inputs, and the
  28.8 to 39.9 ps by which the SRAM clock pins lead their launching registers (clock check of
  run 47) rest on the typical view. The worst setup paths of sign-off run 47 (+27.0 ps at SS at
  1.2 GHz, +194.0 ps at 1.0 GHz) and the worst hold path (+12.5 ps at FF at both grades) run
  between registers, and the SRAM paths' own margins were not listed apart. The block's port
  paths begin and end at registers, since every SRAM input comes from a register and every SRAM
  output goes straight into one (specification, Memories).
- Power. The macro column is the 34 mW that the sign-off configuration adds for the macros
  (4 mW for each bank SRAM and 2 mW for the profile register file, the allowance of the
  statement of work) plus the typical Liberty's own figures. With the clock gates those are
  the macros' leakage, 0.129 mW each, and 2.69 pJ for each accessed cycle of a bank SRAM,
  1.345 pJ on each clock edge (the typical Liberty view, and the power tables of sign-off run 47
  at both grades).
- IR drop. The drops under Supply take the macros' currents from that same power, so they are
  estimates too.
- Layout. The SRAM cells in the GDS are empty, so the SoC's DRC and LVS see no SRAM layout.

Compact derivative (release 3.0)
--------------------------------

Release 3.0 is the same block for a second SoC on a smaller outline: the function, ports, pin
edges and pin order, clocking, constraints and hand-off views of release 2.1, laid out anew
(specification, Compact derivative). It is built with ``VARIANT=compact`` into
``build/prach_compact/`` and its views with ``make views-compact``. The figures below are from the
sign-off runs of that layout (runs 53 and 54, record "Release 3.0"), beside release 2.1's from
run 47.

==========================================  ===========================  ===========================
figure                                      release 2.1                  release 3.0
==========================================  ===========================  ===========================
die (um)                                    221.94 x 147.96              204.93 x 136.62
die area                                    32,838 um2                   27,998 um2
core inset (x, y)                           1.62, 1.08 um                1.62, 1.08 um
west pins (y, M4, 0.384 um pitch)           58.056 to 89.928 um          52.368 to 84.240 um
east pins (y, M4, 0.384 um pitch)           58.236 to 89.724 um          52.566 to 84.054 um
north pins (x, M5): ``scan_en``, ``clk``,   108.954, 110.970, 112.986    100.449, 102.465, 104.481
``rst_n``
M9 supply pairs, centres from the origin    VSS 4.32 + 5.4 k,            VSS 2.62 + 5.389 k,
                                            VDD 5.62 + 5.4 k um          VDD 3.92 + 5.389 k um
suggested halo                              5 um                         5 um
power at full load, 1.2 GHz (sign-off)      80.63 mW                     80.41 mW
power at full load, 1.0 GHz (sign-off)      73.12 mW                     72.94 mW
block's static drop, 1.2 GHz (VDD, VSS)     1.22%, 1.44%                 1.61%, 0.99%
block's static drop, 1.0 GHz (VDD, VSS)     1.02%, 1.20%                 1.34%, 0.83%
insertion and skew (SRAM leads in) at SS     264.1 ps, 53.7 ps            258.8 ps, 51.6 ps
==========================================  ===========================  ===========================

The pins keep their order and edges, so the west and east pins lie 5.7 um lower and the north
pins 8.5 um further west, each measured from the block's origin. The M9 straps have another
pitch, so a SoC that runs its own M9 straps over the block, as described under Supply, lays them
at the derivative's centres; straps on the Pad layer with V9 vias serve either block. The drop
leaves the SoC the rest of the 2% as before, which for the derivative is the smaller share at
1.2 GHz. Everything else in these notes holds for both releases, with the derivative's own
views in place of release 2.1's.

What was not checked
--------------------

- No SoC-level placement, routing, DRC or LVS has been run with the block, in any orientation.
  FS, FN and S were derived from the abstract and not built.
- The free tracks over the block on M8, M9 and Pad were counted by hand from the abstract and
  the kit's rules, not by a router.
- Neither way of connecting the supply was tried. The block's drop assumes ideal M9 straps, and
  current density is not judged by sign-off.
- Power and IR drop were found at the typical corner only, and the drop is static.
- The clock figures are those of the block alone with the sign-off driver on ``clk``. The SoC's
  tree and the copies' placement are not in them.
- Each grade's run in sign-off run 47 drew 69 of the die's 345 windows for the DRC deck, with
  no error beyond those that stock blocks show. The draws of earlier releases were on other
  layouts. The further draws on this one, 60 in all, cover 319 of the 345 windows (92.5%) and
  every window that holds ECO 1's wires but one, 9,14 at the west pin edge of the SRAM
  ``u_set_b_1`` (run record "Release 2.1"). A rule can fail in a window that no draw has
  covered. In window 9,14 and the 25 other undrawn windows the flow's deck, run by the project
  on clips of the GDS, found no marker that the fix adds.

Views
-----

``make views`` builds the hand-off views into ``build/prach_eco1/views/`` from the fix's final
layout, and reads each of them back. Every constraint file is plain SDC that sources nothing. The two grades
have constraint files of their own, which differ only in the period, but share one set of Liberty
models, because a model's arcs do not depend on the clock period.

================================================  ========================================================
view                                              contents
================================================  ========================================================
``prach.gds``                                     the final layout with the standard cells merged in; the
                                                  SRAM cells are empty, as the kit's macros are
``prach.lef``                                     the abstract: signal pins on M4 and M5, VDD and VSS as
                                                  pins on their M8 and M9 straps, M1 to M7 obstructed over
                                                  the whole block
``prach.v``                                       the timing netlist: the final netlist without supply
                                                  connections, filler and tap cells, for timing and
                                                  simulation
``prach_layout.v``                                the layout netlist: every placed cell, filler and tap
                                                  cells included, for LVS against the GDS
``prach.spef``                                    the parasitics; the kit's extraction rules have one
                                                  corner, so one file serves every corner
``prach_SS.lib``, ``_TT.lib``, ``_FF.lib``        functional timing models, ``scan_en`` held at 0, for
                                                  both grades
``prach_shift_SS.lib``, ``_TT.lib``, ``_FF.lib``  shift timing models, ``rst_n`` held at 1, with arcs on
                                                  ``scan_in``, ``scan_en`` and ``scan_out``
``prach_1g2_func_SS.sdc`` to ``_FF.sdc``          functional constraints of the 1.2 GHz grade for each
                                                  corner, at 833 ps
``prach_func_SS.sdc`` to ``_FF.sdc``              functional constraints of the 1.0 GHz grade for each
                                                  corner, at 1000 ps
``prach_shift_SS.sdc`` to ``_FF.sdc``             shift constraints for each corner, for both grades
``prach_clock_arrival.txt``                       the clock arrivals that the plain constraints use
``prach_port_credit.txt``                         the clock path credit that each port budget of the
                                                  plain constraints holds, by grade, mode and corner
``prach_accuracy.txt``                            the models' port arcs against the block's own timing
================================================  ========================================================

Each model is written in a session of its own with that corner's libraries alone and the
extracted parasitics, from the mode's constraints without the port driving cell, which the
model would otherwise add to every arc. The models carry the block's derates in their setup and
hold arcs, but their clock-to-output arcs are written without derates and without clock
uncertainty, so the SoC applies its own 5% cell derate to each copy and its own uncertainty.
Bits 31 to 28 of ``m_axis_tdata`` are tied to 0 and have no arcs.

Constraints
~~~~~~~~~~~

The project's constraints place the port budgets at the mean clock arrival through the sign-off
command's helper, which the SoC does not have. The plain files are written from a session on the
final layout behind the routed tree: each port budget is counted from the register nearest the
mean arrival at that corner, and that register's arrivals are written in as numbers. An input
delay adds its late arrival to ``-max`` and its early arrival to ``-min``, and an output delay
subtracts the early arrival from ``-max`` and the late one from ``-min``. An output delay also
holds the clock path credit set out below, so that the port keeps sign-off's slack. A second
session times the block with each plain file, and every port's slack must equal that of the
project's constraints within 1 ps (within 0.005 ps in every file from the layout of run 47).
Each plain file is then read by the open timer alone, with the hand-off netlist, parasitics and
the corner's libraries, and the step fails on an error, an unknown object, a warning while
reading or a port without constrained paths.

.. include:: integration_tables.rst
   :start-after: .. BEGIN arrival
   :end-before: .. END arrival

Note two limits of the plain files:

- With a reference register, the timer credits an output budget with the clock path that the
  launching register shares with the reference register inside the block. A register in the SoC
  shares none of that path, so the time left outside the block is shorter than the file's budget
  by that credit. The files keep it, so that they time the block as sign-off does. The credit was
  measured on the layout of run 47 as each port's worst slack less its slack with common path
  pessimism removal off (``prach_port_credit.txt``), and is the same at both grades, in both
  modes and for setup and hold. The timer gives input budgets no credit, so every input shows 0.
- Sign-off's own session chose a different reference register on the layout of run 07, so
  the plain files' port slacks lay up to 6.6 ps from sign-off's (``m_axis_tvalid`` hold at SS)
  and mostly within 1.6 ps; this was not measured again on the released layouts. The open timer
  alone reads the same files up to 3.58 ps away from the layout tool's session at SS, 2.27 ps at
  TT and 1.87 ps at FF, in the files of both grades and of shift (``make views`` on the build of
  run 47). On release 2.0's layout these were 3.74, 2.43 and 1.83 ps.

The credit of each output group, in ps, the largest over its bits (run 47). The clock tree of
release 2.1 was built again, and the reference register's shared path with each group moved:
release 2.0 gave 14.6 ps at SS on the report outputs and 24.3 ps at TT on ``scan_out``.

=====================================================  ====  ====  ====
outputs                                                SS    TT    FF
=====================================================  ====  ====  ====
``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``  7.6   5.2   4.0
``s_axis_tready``                                      7.6   5.2   4.0
``scan_out``                                           27.7  19.6  15.6
=====================================================  ====  ====  ====

The SoC must add the credit to its own side of each output budget, at both grades. For setup,
its path from the pin to the capturing register must fit in the budget less the credit (492.4 ps
on ``m_axis_tdata`` at SS). For hold, that path must exceed the capturing register's hold time by
the credit. Timing through the models needs no such allowance, since their arcs start at the
``clk`` pin.

Model accuracy
~~~~~~~~~~~~~~

For each corner and mode, the models' port arcs are compared with the block's own timing of
the same ports on the layout, both from the ``clk`` port with every outside delay at zero, a
40 ps input slew and the constraints' loads. The block is timed on the layout with its
parasitics, and each model in the open timer as the only cell of a wrapper netlist. A difference
over 5 ps fails unless the view script states its reason.

.. include:: integration_tables.rst
   :start-after: .. BEGIN accuracy
   :end-before: .. END accuracy

The clock-to-output of ``m_axis`` differs between the modes because shift mode loads every output
with 4 fF instead of 10 fF. A check script confirms that every view is present and not empty,
that the LEF's signal pins equal the netlist's ports, that each model has the clock, every port
and the arcs of its mode, and that every clock-to-output rises from FF to TT to SS.
