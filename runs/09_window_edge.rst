Window-edge ECO
===============

Release 1.0 reported a second, false preamble for a user cancelled near a window edge (design
review D3). The fix is a mask in the peak picker: a cancelled user masks detections of its root
within two bins of its peak for the rest of the occasion (specification, Lobes of cancelled
users). These runs took the changed RTL through the flow on the released floorplan, outline and
power grid, and closed it to sign-off with the margins of release 1.0.

Rebuild or routed ECO
---------------------

We rebuilt from synthesis rather than patch the routed database of release 1.0. No tool
computes a functional patch, so an ECO on the routed database would mean copying the changed
registers' fan-in cones by hand into the database, 96 new flops among them, which must also
join the scan chains and get hold repair. A rebuild gives a netlist that ``make`` makes from the
committed RTL, that the equivalence proof of ``make signoff`` compares with the new RTL in the
usual two steps, and that keeps every later step as it is. The released plan stays: the outline
settings now hold the synthesized area of the RTL freeze (11,032.3 um2), so the floorplan script
gives the released die, core, macro places and pins exactly (without that, the first rebuild
grew the die to 222.75 x 148.50 um, over the die area goal). The grid, the clock tree settings
and the routing settings did not change. The cost is that placement and routing move
everywhere, so every margin had to be won again.

Synthesis at SS, against the build of release 1.0 (commit e2c660d):

======================  ================  ================  ============
unit                    release 1.0       release 1.1       change
======================  ================  ================  ============
peak picker             5,115 (1,237 ff)  5,489 (1,333 ff)  +374 (+96 ff)
lane                    25,782            25,852            +70
canceller               23,276            23,020            -256
reference generator     6,554             6,565             +11
banks                   3,602             3,602             0
report                  1,798             1,794             -4
combiner                1,737             1,723             -14
sequencer               1,242             1,248             +6
ingest                  937               932               -5
total (with the top)    70,073            70,255            +182
======================  ================  ================  ============

Only the peak picker's RTL changed: 96 flops hold the root and bin of the six cancelled
entries, and six 8-bit offset compares and six root compares form the mask, 374 cells and
56.9 um2 in all. The other units moved by up to 256 cells because flat synthesis maps the whole
netlist against one set of critical paths, and their RTL is the same.

Runs
----

- Run 12: ``make signoff`` on the rebuilt layout. SIGNOFF PASS (29 passed), but setup at SS was
  +42.4 ps, 3.5 ps below release 1.0, on multiplier-depth paths in the lane's first twiddle
  multiplier. Hold at FF was +10.1 ps. Its own steps were stopped during the power runs, once
  the setup figure had decided the next change.
- Run 13: a new stage on the routed database, ``5_4_setup``, lets timing repair swap cells on
  endpoints within 45 ps of the clock to another threshold of the same footprint, and fails if a
  cell is added, moved, removed or resized. It swapped 65 cells, and the flow's own reading went
  from +33.6 to +45.4 ps. SIGNOFF PASS with setup at SS of +47.0 ps. The routed clock check
  failed: ``u_set_b_0``'s clock pin was 29.1 ps ahead of its launching registers at FF, below the
  30 to 40 ps window of review R7. Its branch hangs on the root clock net, so its offsets at SS
  and FF spread by 6.5 ps, and the trim's greedy resize found no single change that helped.
- Run 14: the trim searched every pair of buffer sizes and thresholds for a branch it left
  outside the window. It predicted 37.6 / 33.6 / 30.9 ps at SS / TT / FF, but the wider buffer
  moved in legalizing, its nets and the root net were routed again, and the clock check read
  32.7 / 30.2 / 28.4 ps. SIGNOFF PASS with setup at SS of +46.2 ps; the clock check failed.
- Run 15: the trim now works in rounds, each on a fresh extraction after legalizing and
  routing, and only cells that changed width may move. Round 2 found ``u_set_b_0`` at 32.7 /
  30.2 / 28.4 ps and took BUFx3_L and BUFx6f_R; round 3 read 39.5 / 33.9 / 30.5 ps and stopped.
  The clock check passed.

.. code-block:: text

   run 15 (make signoff, 42 minutes from the trim stage on):
   PASS  slack        36 of 36 items passed
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   sign-off steps: 11 passed, 0 failed

   routed clock check of run 15, SRAM branch u_set_b_0:
   u_banks/u_set_b_0.u_ram/clk        SS         214.8     254.3     253.7     255.0      39.5
   u_banks/u_set_b_0.u_ram/clk        TT         151.7     185.6     184.8     186.0      33.9
   u_banks/u_set_b_0.u_ram/clk        FF         117.3     147.8     147.0     148.3      30.5

The release build of commit 05f0a27 (run 16, record "Release 1.1") gives the same final DEF and
netlist as run 15, checksum for checksum, so run 15's figures are the release's.

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 10)
     - run 12
     - run 15
   * - setup slack, func, SS / TT / FF (ps)
     - +45.9 / +184.3 / +251.0
     - +42.4 / +184.1 / +248.5
     - +46.6 / +184.6 / +248.5
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +28.3 / +16.1 / +9.0
     - +29.0 / +17.0 / +10.1
     - +29.0 / +17.0 / +10.1
   * - static drop, VDD / VSS
     - 1.23% / 1.54%
     - 1.16% / 1.49%
     - 1.16% / 1.49%
   * - clock check at SS: insertion, skew with SRAMs, skew over registers (ps)
     - 286.5, 57.1, 35.1
     - not run
     - 275.5, 60.7, 32.8
   * - SRAM clock offsets, every corner (ps)
     - 30.8 to 38.7
     - not run
     - 30.5 to 39.5
   * - standard cells at half load and idle against full load
     - 52.1%, 2.0%
     - not run
     - 52.0%, 2.0%
   * - power at full load (mW)
     - 94.59
     - 94.73
     - 94.73
   * - timed endpoints, placed cells, cell area (um2)
     - 87,831, 75,525, 12,942.6
     - 88,311, 75,831, 12,996.6
     - 88,311, 75,831, 12,996.6
   * - hold buffers (on scan hops)
     - 1,104 (381)
     - not counted
     - 1,177 (454)

Every margin holds or improved except the clock skew with the SRAM offsets, 3.6 ps wider. The
branch of ``u_set_b_0`` hangs on the root clock net, so its offset spreads by 9 ps from SS to FF
after routing, and to lead its registers by 30 ps at FF it must lead by 39.5 ps at SS. Only a
branch hung lower in the tree would narrow that spread; the trim does not move a branch's tap,
and the clock tree stage was not run again. The skew over registers fell by 2.3 ps, and 19.3 ps
of the 80 ps limit remain.

Worst paths
-----------

``make report-worst-paths`` on run 15, in the project's own timing session on sign-off's
parasitics (which reads these multiplier paths a few ps below sign-off, as in release 1.0):

.. code-block:: text

   func SS setup
   slack (ps)  unit          class              depth  wire (ps)  start -> end
         39.7  u_lane        multiplier depth      17        0.1  u_lane/u_stage_1.g_twiddle.twiddle_re[3] -> ...u_multiply.low_im[23]
         42.1  u_lane        multiplier depth      17        0.1  u_lane/u_stage_1.g_twiddle.twiddle_re[3] -> ...u_multiply.low_im[25]
         43.1  u_lane        multiplier depth      17        0.1  u_lane/u_stage_1.g_twiddle.twiddle_re[3] -> ...u_multiply.low_im[22]
         45.7  u_ingest      port budget           18        0.0  s_axis_tuser -> u_ingest/s_axis_tready

   func FF hold
         10.1  u_lane        scan hop               0        0.3  u_lane/u_stage_1.g_twiddle.twiddle_re[3] -> ...u_multiply.high_re[0]
         10.3  u_lane        scan hop               0        0.2  u_lane/u_stage_2.g_twiddle.twiddle_im[13] -> u_lane/u_stage_2.u_first.line_re[11][4]
         10.3  u_canceller   scan hop               0        0.1  u_canceller/g_user[0].operand_im[0][11] -> ...operand_im[0][9]

As in release 1.0 (37.7 ps in the same session), setup is limited by the depth of the lane's
stage-1 twiddle multiplier and hold by scan hops. A port path, ``s_axis_tuser`` into the ingest
unit's ready flag, is now fourth. No path of the peak picker, whose logic changed, is among the
ten worst of either kind, and no SRAM path is.

Layout
------

.. image:: 09_layout_1_0_and_1_1.png
   :width: 800
   :alt: Release 1.0 and release 1.1 side by side

Release 1.0 (left, from its release notes) and run 15 (right), made by ``make doc-picture`` and
``make doc-picture-compare``. The outline, the SRAMs, the pins and the grid are the same. The
logic is placed afresh, so its dense and sparse patches moved, and the picture shows more wires
over the third SRAM of each row than in release 1.0.
