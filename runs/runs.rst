Runs
====

Figures are at SS (0.63 V, 100 C) with 5% OCV and the functional constraints. Before the
clock tree they rest on ideal clocks and on wires estimated from the placement, and the SRAM
paths rest on the typical-only fakeram views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `01_first_placement <01_first_placement.rst>`_ (69,286 cells), before timing repair
     - legal placement
     - -107.2
     - -17,971
     - not judged
     - 0.100
     - not routed
     - 10,803 synthesized, 5,899 macros
   * - `01_first_placement <01_first_placement.rst>`_ (69,286 cells)
     - detailed placement
     - +43.2
     - 0
     - -10.8 (ideal clocks)
     - 0.100
     - not routed
     - 12,424 placed, 5,899 macros
   * - `01_first_placement <01_first_placement.rst>`_ (70,041 cells), before timing repair
     - legal placement
     - -38.5
     - -266
     - not judged
     - 0.100
     - not routed
     - 12,442 placed, 5,899 macros
   * - `01_first_placement <01_first_placement.rst>`_ (70,041 cells)
     - detailed placement
     - +39.2
     - 0
     - -9.8 (ideal clocks)
     - 0.100
     - not routed
     - 12,448 placed, 5,899 macros
