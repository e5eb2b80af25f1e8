Routing, fill and GDS
=====================

This run took the clock tree of the clock tree record through global and detailed routing,
the SRAM branch sizing on extracted wires, fill and the GDS merge. It also fixed two faults of
the supply grid and the rows that only detailed routing showed. The figures are from the
build of the RTL at the peak picker's last change, 70,073 cells, unless a line says otherwise.

First detailed route
--------------------

On the earlier snapshot the router closed the signal nets in four rounds (6,501, 1,520, 638,
320 and 201 violations), then counted the fixed supply wires too and stopped:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1133.
   [WARNING DRT-9910] 1133 violations are left after 4 rounds; this layout does not close.

.. list-table::
   :header-rows: 1

   * - Markers
     - Rule and layer
     - Cause
   * - 745
     - Short, M1
     - The rows on the pin edge of the four set B banks and the PDP ended exactly on the macro's
       edge, so every M1 rail touched the macro's M1 obstruction (62 to 78 rails a macro). The set
       A banks escaped only because their edge fell between two sites.
   * - 380
     - Metal spacing, M8
     - The M8 straps stood 35 nm from the M8 pads of the rail stacks under the M9 straps, against
       a 40 nm rule. pdngen places a strap's centre at the offset, and the offset of 2.795 um had
       been worked out for its lower edge.
   * - 8
     - Corner spacing and spacing, M1
     - The same rail ends at the macro corners.

The rows now stop one M1 spacing (18 nm, rounded up to a site) short of every macro, and the
straps' offset is 2.835 um, which puts each strap midway between two rails and 75 nm from the
pads on both. The pair channels were widened to 14.5 um with that change, so that they still
hold 14 um of rows. The next route closed with no marker:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1396.
   [INFO DRT-0199]   Number of violations = 562.
   [INFO DRT-0199]   Number of violations = 183.
   [INFO DRT-0199]   Number of violations = 90.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 418522 um.
   Total number of vias = 751968.

Global route
------------

A quarter of each layer's tracks is kept back. The first routes overflowed 2,566 tracks on
1,431 gcell edges; the extra rounds removed all of it, and the final report shows 0 overflow
with 17.1% of the tracks in use and the tightest gcell at 82%. Detailed routing starts only from
a route whose setup slack is no worse than -20 ps at SS.

Port buffers
------------

Sign-off's electrical check on the earlier snapshot's routed layout failed on the ports:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 236 s
           fail port_buffers: 21 ports meet logic with no buffer or pad between: m_axis_tready,
           s_axis_tdata[3], s_axis_tdata[47], s_axis_tdata[4], s_axis_tdata[5] and 16 more

The clock tree stage now buffers every port first (85 inputs and 79 outputs, BUFx3 LVT), and the
same check passes on this run.

Figures
-------

Setup is at SS and hold at FF in functional mode; the scan shift mode has the same hold paths
and over 7.4 ns of setup slack at every stage. The layout stages estimate wires from the
placement or the global routes, and the routed stages read the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wires
     - Setup WNS (ps)
     - Hold WNS at FF (ps)
     - Area (um2)
     - Wall time (s)
   * - clock tree and repair
     - placement
     - +20.6
     - +9.3
     - 13,052 cells, 5,899 macros
     - 181
   * - global route and repair
     - global routes
     - +13.3
     - +8.9
     - 13,168 cells
     - 9
   * - detailed route
     - extracted
     - +22.1
     - +7.6
     - 13,168 cells
     - 9
   * - SRAM branch sizing and its route
     - extracted
     - +22.1
     - +7.6
     - 13,168 cells
     - 35
   * - fill
     - extracted
     - +22.1
     - +7.6
     - 13,168 cells
     - 4

The whole flow from synthesis to GDS took 5.5 minutes on 8 threads, with under 1.6 GB in any
layout step. Fill put 368,577 filler cells (FILLER and FILLERxp5, RVT and LVT) in every gap and
kept the taps; decap cells are left out because they can break spacing to routed wires. The GDS
is merged in KLayout from the final DEF with the platform's layer map; the SRAM cells have no
layout and stay empty. The routed picture is ``prach_routed.png`` in the build folder.

Sign-off on the final DEF, with its own extraction, in the groups that may be run between
layouts:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 212 s
   PASS  slack        36 of 36 items passed, 213 s
   PASS  clocks       10 of 10 items passed, 461 s
   figures: period_ns=1 setup_slack_ns=0.038945 hold_slack_ns=0.007139

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - SS
     - TT
     - FF
   * - Setup slack, functional (ps)
     - +38.9
     - +183.8
     - +248.3
   * - Hold slack, functional and shift (ps)
     - +29.2
     - +16.6
     - +7.1
   * - Mean clock arrival at the registers (ps)
     - 262.5
     - 191.7
     - 152.5

Its clock skew between registers was 35.0 ps, the port registers lay within 22.3 ps of the
mean, and the largest clock slew at a register was 27.0 ps at TT.

What was not checked
--------------------

Sign-off's routing, placement, grid, power, IR drop, DRC and LVS groups were not run on this
layout, so the KLayout deck has not seen the GDS yet. ASAP7's technology LEF states no antenna
rule, so the antenna check finds nothing by construction, and the M5 and Pad density bounds
of that LEF are not filled. Figures on SRAM paths rest on the typical-only views.
