Release 1.0
===========

The release was built in a clean checkout of commit e2c660d with an empty build folder. Run 10
is ``make signoff`` there: synthesis, the layout, the whole sign-off run, the three power runs
and the project's own checks. Run 11 is ``signoff run --release`` on the same layout, and
``make views`` then built the hand-off views and read each of them back.

.. code-block:: text

   run 10 (make signoff, about 54 minutes with synthesis and layout):
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   run 11 (signoff run --release, 21 minutes):
   PASS  drc          3 of 3 items passed, 1071 s
         note: the deck ran on 69 of the die's 345 windows; --seed draws others
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run 11's report marks it as a release, with nothing open and no check left out. Frozen,
antenna, rebuilt, levels and faults are not applicable: the block has no frozen start, ASAP7
has no antenna rules, and there are no committed views to compare, hardened sub-blocks or
planted faults.

Figures
-------

The layout of run 10 equals that of the closure runs 08 and 09. Its final DEF and netlist have
the same checksums, and KLayout's layout comparison finds the two GDS files equal, although their bytes
differ in the library's and cells' dates.

.. list-table::
   :header-rows: 1

   * - figure
     - closure runs 08 and 09
     - release runs 10 and 11
   * - setup slack, func, SS / TT / FF (ps)
     - +45.9 / +184.3 / +251.0
     - +45.9 / +184.3 / +251.0
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +28.3 / +16.1 / +9.0
     - +28.3 / +16.1 / +9.0
   * - setup slack, shift, SS (ns)
     - +7.47
     - +7.47
   * - timed endpoints, exceptions
     - 87,831, 2
     - 87,831, 2
   * - static drop, VDD / VSS
     - 1.23% / 1.54%
     - 1.23% / 1.54%
   * - die area (um2), cell area (um2), wire length (um)
     - 32,838, 12,942.6, 418,350
     - 32,838, 12,942.6, 418,350
   * - power at full load, half load, idle (mW)
     - 94.59, 76.31, 57.33
     - 94.59, 76.31, 57.33
   * - standard cells at half load and idle against full load
     - 52.1%, 2.0%
     - 52.1%, 2.0%
   * - clock check: insertion at SS, skew, SRAM offsets (ps)
     - 286.5, 57.1, 30.8 to 38.7
     - 286.5, 57.1, 30.8 to 38.7
   * - hold buffers (on scan hops)
     - 1,104 (381)
     - 1,104 (381)
   * - judged DRC markers (69 of 345 windows), LVS
     - 0, clean
     - 0, clean

The project's own steps of run 10 all passed (``sign-off steps: 11 passed, 0 failed``): the
power ratios, the routed clock check, the scan shift (4,119 bits through 16 chains), the
four-state start, the SLVT share (0%), the utilization (53.10% at the start), the proof of the
final netlist (the placed netlist against the RTL in 28 s, the final against the placed one in
3 s), the hold buffers by class and the ten worst paths, which equal those of the closure record.

Views
-----

``make views`` in the same build folder passed every read-back step (5 minutes 50 seconds at 8
threads):

.. code-block:: text

   func SS: 171 ports, largest slack difference 0.003 ps      (plain against referenced SDC)
   shift FF: 171 ports, largest slack difference 0.005 ps
   constraints: PASS
   accuracy: 3936 arcs compared, largest difference 0.4 ps
   accuracy: PASS
   read back of 6 models: PASS
   read back prach_func_SS.sdc: 166 ports timed, 20 paths reported: PASS
   largest port slack difference against the layout session: 13.44 ps
   read back prach_shift_FF.sdc: 166 ports timed, 20 paths reported: PASS
   prach_SS.lib: m_axis_tvalid clock-to-output 458.3 ps
   prach_TT.lib: m_axis_tvalid clock-to-output 322.8 ps
   prach_FF.lib: m_axis_tvalid clock-to-output 244.6 ps
   views: PASS

Every plain SDC was read by the open timer alone with the hand-off netlist, SPEF and libraries.
The open timer's port slacks lie within 1.7 ps of the layout tool's on every port but
``s_axis_tuser``, whose hold slack it reads 13.4 ps larger at SS (9.4 at TT, 6.9 at FF). That
figure is reported and not judged. The integration notes' tables were written from this build
by ``make integration-tables``.

What is open
------------

Nothing is on a pending list. The weaknesses listed in the README stay: the DRC deck ran on the
69 windows that sign-off draws by default, the SRAM figures rest on typical-only views, the
direct proof of the final netlist against the RTL gives no answer, and no SoC has read the views.
