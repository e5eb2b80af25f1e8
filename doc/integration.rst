Integration notes
=================

These notes are for the team that places Solwezi-PRACH in the baseband SoC, which carries four
copies of it. The block is a flat hard macro with one clock, one synchronous reset, two
AXI4-Stream ports and 16 scan chains. Its ports and behaviour are given in the interface
specification, and its function in the specification. The SoC works from the hand-off views
alone (GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode), so everything below is
taken from them or from the reports of the run that made them.

The figures are from release 1.2: run 24, the whole sign-off run from an empty build folder in a
clean checkout of commit 27ff683, and run 25, the release run on the same layout (run record
"Release 1.2"). The tables are written by ``scripts/integration_tables.py``
from that layout's abstract, final DEF, final netlist, routed clock-tree check, power runs and
hand-off views (``make integration-tables``), and each names its run, as every figure in the text
does.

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
the two levels add. Sign-off run 24 gives the block 0.99% on VDD (7.0 mV) and 1.07% on VSS
(7.5 mV) at the typical corner (0.7 V) with the full-load power, taking every M9 strap as an
ideal supply along its whole length. The worst points are a clock buffer near (77.0, 22.4) um on
VDD and a register beside the profile register file near (143.0, 64.8) um on VSS. That leaves
the SoC 1.01% (7.0 mV) on VDD and 0.93% (6.5 mV) on VSS from its supply to the block's straps,
and the drop along an M9 strap between the SoC's feed points counts against that share, since
the block's figure assumed none. Each copy draws about 103 mA at full load (72.10 mW at 0.7 V,
sign-off run 24), and four copies about 412 mA. At idle a copy draws about 51 mA (35.73 mW), and
four about 204 mA, of which the sign-off allowance for the SRAMs is 194 mA. These figures are
estimates, as set out under Typical-only SRAM views.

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
the registers alone, which sign-off run 24 puts at 246.8 ps at SS, 181.5 ps at TT and 145.6 ps at
FF. The 282 port registers lie within 17.4 ps of that mean at SS (sign-off run 24, port skew,
limit 50 ps). Because the insertion delay scales with the corner, a tree balanced at one corner
keeps a residue at the others, which the SoC's own timing must cover. The copies exchange no
data, so the skew between their clock pins matters only through the neighbours.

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

.. list-table::
   :header-rows: 1
   :widths: 40 10 18 16 16

   * - ports
     - dir
     - functional, 1.0 GHz
     - shift, 100 MHz
     - load
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``
     - in
     - 400 ps
     - 2.0 ns
     -
   * - ``s_axis_tready``
     - out
     - 400 ps
     - 2.0 ns
     - 4 fF
   * - ``m_axis_tready``
     - in
     - 500 ps
     - 2.0 ns
     -
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 500 ps
     - 2.0 ns
     - 10 fF (4 fF in shift)
   * - ``rst_n``
     - in
     - 400 ps
     - held at 1
     -
   * - ``scan_en``
     - in
     - held at 0
     - 2.0 ns
     -
   * - ``scan_in``
     - in
     - 400 ps
     - 2.0 ns
     -
   * - ``scan_out``
     - out
     - 500 ps
     - 2.0 ns
     - 4 fF

Every input is driven by a BUFx4_ASAP7_75t_R in both modes. In shift mode ``scan_en`` is timed
as a data input at its 2.0 ns budget, which times the enable tree to every scan flop and clock
gate against the shift clock, so ``scan_en`` must change only at the shift rate. At-speed launch
from a shift is therefore not supported. Captures with ``scan_en`` low are functional cycles,
which are timed at 1.0 GHz.

Reset
-----

The reset is given in the interface specification (Reset), and in brief:

- ``rst_n`` is synchronous to ``clk`` and sampled on every rising edge. It must be held low for
  at least 4 consecutive edges.
- On the edge that samples it low, ``s_axis_tready`` and ``m_axis_tvalid`` go to 0. A transfer on
  that same edge completes and is then lost with the rest of the state.
- If ``rst_n`` is first sampled low on edge X and high again on edge E, the logic is reset on
  edges X + 2 to E + 1, including the registers behind clock gates. ``s_axis_tready`` can be 1
  from edge E + 2, so the first beat can transfer on edge E + 3.
- A reset discards both occasions, the report FIFO, the configuration (back to its defaults),
  the error flags and the occasion number, and sends no report for a discarded occasion.

The block has no reset synchronizer. ``rst_n`` goes straight to registers with a 400 ps input
budget, so the SoC must synchronize its reset to ``clk`` before the block. One synchronized reset
can serve all four copies if its tree meets that budget at each. In scan shift ``rst_n`` must be
held high. While reset is held, an SRAM is clocked at most on its first edge, to finish an access
registered before it, and its clock pin is still after that (specification, Macro clocks).

Scan
----

In scan shift ``scan_en`` is 1 and ``rst_n`` is held high, and the 16 chains shift from
``scan_in[i]`` to ``scan_out[i]`` on each rising edge of ``clk``. ``scan_en`` also opens every
clock gate of the registers. An SRAM clock pin pulses in shift only on the edges where its enable
register holds a 1 (specification, Macro clocks), so shift can write into the SRAMs. In functional
operation ``scan_en`` must be 0, and ``scan_out`` carries no function. The chains are stitched in
the layout once the clock tree is built: the flops are grouped by the clock net at their clock pin,
the groups are dealt to the chains from south to north, and each chain runs west to east through
its groups.

.. include:: integration_tables.rst
   :start-after: .. BEGIN chains
   :end-before: .. END chains

Each scan flop passes on its inverted output (QN), so a chain with an odd number of flops and
inverters hands the tester the complement of the bits shifted in, as the last column shows. The
project's scan check shifted a pattern through all 16 chains of the same netlist in simulation
and passed (scan check of run 24).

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
occasion in two, and idle is configured with no occasion. In sign-off run 24 the standard cells
fall to 51.9% of their full-load power at half load and 1.7% at idle, against targets of at most
60% and 15%. The macro column is almost all the sign-off allowance for the SRAMs, which does not
follow the load (below).

Typical-only SRAM views
-----------------------

The kit's SRAMs (fakeram_256x64 and fakeregfile_128x64) have one typical Liberty view, which the
flow uses at every corner, and no layout. These figures rest on them and are estimates:

- Timing. The constraints derate the SRAMs' cell delays by 10% (0.90 early, 1.10 late) in place
  of the 5% used elsewhere. The SRAM read paths, the setup and hold at SRAM inputs, and the
  30.6 to 38.4 ps by which the SRAM clock pins lead their launching registers (clock check of
  run 24) rest on the typical view. The worst setup and hold paths of sign-off run 24 (+46.7 ps
  at SS, +12.6 ps at FF) run between registers, and the SRAM paths' own margins were not listed
  apart. The block's port paths begin and end at registers, since every SRAM input comes from a
  register and every SRAM output goes straight into one (specification, Memories).
- Power. The macro column is the 34 mW that the sign-off configuration adds for the macros
  (4 mW for each bank SRAM and 2 mW for the profile register file, the allowance of the
  statement of work) plus the typical Liberty's own figures. With the clock gates those are
  the macros' leakage, 0.129 mW each, and 2.69 pJ for each accessed cycle of a bank SRAM,
  1.345 pJ on each clock edge (power tables of sign-off run 24, record "Macro power of release
  1.2").
- IR drop. The drops of 0.99% and 1.07% take the macros' currents from that same power, so
  they are estimates too.
- Layout. The SRAM cells in the GDS are empty, so the SoC's DRC and LVS see no SRAM layout.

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
- The DRC deck ran on 297 of the die's 345 windows over 21 draws of release 1.1 (86.1%), all
  clean, so a rule can fail in the 48 windows never drawn, most of them over the bank SRAMs.

Views
-----

``make views`` builds the hand-off views into ``build/prach/views/`` from the final layout, and
reads each of them back.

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
``prach_SS.lib``, ``_TT.lib``, ``_FF.lib``        functional timing models, ``scan_en`` held at 0
``prach_shift_SS.lib``, ``_TT.lib``, ``_FF.lib``  shift timing models, ``rst_n`` held at 1, with arcs on
                                                  ``scan_in``, ``scan_en`` and ``scan_out``
``prach_func_SS.sdc`` to ``prach_shift_FF.sdc``   the block's constraints for each mode and corner, plain
                                                  SDC that sources nothing
``prach_clock_arrival.txt``                       the clock arrivals that the plain constraints use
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
subtracts the early arrival from ``-max`` and the late one from ``-min``. A second session times
the block with each plain file, and every port's slack must equal that of the project's
constraints within 1 ps. Each plain file is then read by the open timer alone, with the hand-off
netlist, parasitics and the corner's libraries, and the step fails on an error, an unknown
object, a warning while reading or a port without constrained paths.

.. include:: integration_tables.rst
   :start-after: .. BEGIN arrival
   :end-before: .. END arrival

Note two limits of the plain files:

- With a reference register, the timer credits an output budget with the clock path that the
  launching register shares with the reference register inside the block (8 to 25 ps at SS).
  A register in the SoC shares none of that path, so the true budget outside is tighter than the
  file's by that credit. The files keep it, so that they time the block as sign-off does.
- Sign-off's own session chose a different reference register on the layout of run 07, so
  the plain files' port slacks lay up to 6.6 ps from sign-off's (``m_axis_tvalid`` hold at SS)
  and mostly within 1.6 ps; this was not measured again on the released layouts. The open timer
  alone reads the same files up to 8.5 ps away from the layout tool's session on the layout of
  release 1.2 at SS, 5.2 ps at TT and 3.6 ps at FF (``make views`` of release run 24); on release
  1.0's layout the largest was ``s_axis_tuser`` hold at SS, 13.4 ps.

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
