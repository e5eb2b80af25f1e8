Integration notes
=================

These notes are for the team that places Solwezi-PRACH in the baseband SoC, which carries four
copies of it. The block is a flat hard macro with one clock, one synchronous reset, two
AXI4-Stream ports and 16 scan chains. Its ports and behaviour are given in the interface
specification, and its function in the specification.

Outline and pins
----------------

The die is a 3:2 rectangle, wider than tall, because the data flows from west to east. Its
size follows from 53% starting utilization of the trial netlist, and is fixed at RTL freeze.

- Samples and ``s_axis_tready`` are on the west edge, facing the adjacent front end.
- Reports and ``m_axis_tready`` are on the east edge, for the controller across the die.
- ``clk`` is at the centre of the north edge, with ``rst_n`` and ``scan_en`` beside it.
- ``scan_in`` is on the west edge and ``scan_out`` on the east edge.

Signal pins are on M4 (west and east) and M5 (north). The block uses M1 to M7 for signals and
clock, so the SoC may route over it on M8 and above only where it leaves the block's own straps
free. The supply pins are the block's M9 straps.

Timing budgets
--------------

The constraints count port delays from the mean clock arrival at the block's registers, because
the front end and the controller share the clock tree with the block.

=====================================  ========  ==========
ports                                  input     output
=====================================  ========  ==========
``s_axis_*`` (front end, adjacent)     400 ps    400 ps
``m_axis_*`` (controller, far)         500 ps    500 ps
``rst_n``, ``scan_en`` (functional)    400 ps
scan shift at 100 MHz, every port      2.0 ns    2.0 ns
=====================================  ========  ==========

Minimum delays are zero. The clock's insertion delay inside the block is held to 350 ps and its
skew to 80 ps at every corner, so that the SoC's tree can balance the block against the front
end and the controller.

Reset and test
--------------

``rst_n`` is synchronous to ``clk`` and must be low for at least four cycles. Both handshake
outputs drop on the edge that samples it low, so the neighbours see no transfer while the logic
behind a port is in reset. In scan shift ``scan_en`` is 1 and ``rst_n`` must be held high;
``scan_en`` also opens every clock gate.

Power
-----

The block has one supply pair, VDD and VSS, on M8 and M9 straps. Standard-cell power is gated by
fine-grained clock gating: at idle the lane, canceller, combiner and peak picker stop and every
SRAM is disabled. Static IR drop is held to 2% per rail inside the block, counted with the
SRAMs at 4 mW each and the PDP register file at 2 mW.

Views
-----

``make views`` builds the hand-off views into ``build/prach/views/`` from the final layout, and
reads each of them back.

==========================================  ==========================================================
view                                        contents
==========================================  ==========================================================
``prach.gds``                               the final layout with the standard cells merged in; the
                                            SRAM cells are empty, as the kit's macros are
``prach.lef``                               the abstract: signal pins on M4 and M5, VDD and VSS as
                                            pins on their M8 and M9 straps, M1 to M7 obstructed over
                                            the whole block
``prach_SS.lib``, ``_TT.lib``, ``_FF.lib``  timing models, one per corner, each written with that
                                            corner's libraries alone and the extracted parasitics,
                                            without the port driving cell in any arc
``prach.v``                                 the final netlist, without supply connections
``prach.spef``                              the parasitics; the kit's extraction rules have one
                                            corner, so one file serves every corner
``prach.sdc``                               the functional constraints as signed off; they source the
                                            sign-off command's helper that places the port budgets at
                                            the mean clock arrival
==========================================  ==========================================================

The router reads the abstract back, and its pins must equal the block's ports. A check script
then confirms that every view is present and not empty, that the LEF's signal pins equal the
netlist's ports, that each Liberty file has the clock and every port, and that the
clock-to-output of ``m_axis_tvalid`` rises from FF to TT to SS (243.6, 321.6 and 458.2 ps on the
signed-off layout of run 07). In the models ``scan_en`` is held at 0, so it has a capacitance but
no arcs.
