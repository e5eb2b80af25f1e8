Release 3.0 trials
==================

Release 3.0 puts release 2.1's function on a die of at most 28,500 um2. We judged each floorplan
at placement and global route before any detailed routing, on the derivative's own synthesized
netlist (the base RTL with ECO 1's patches, 10,938.6 um2 of cells, equal to the fix's netlist).
Every trial has the same outline: a 62% starting utilization gives a 204.93 x 136.62 um die
(27,998 um2, 14.7% below release 2.1's 32,838 um2) with a 201.69 x 134.46 um core, and a
placement density of 0.75 against a smallest feasible density of 0.68 (release 2.1: 0.60 against
0.54). The first trial at 0.60 stopped in global placement (GPL-0302), so 0.75 keeps release
2.1's headroom.

``make compact-trial TRIAL=tN`` repeats a trial from ``runs/20_trials/tN.toml`` in
``build/compact_tN``; trials t5 and t6 also take ``TRIAL_SETTINGS=PDN_SCRIPT=runs/20_trials/
pdn_tN.tcl``. The settings outside the floorplan changed while the trials ran, so only t7 and t8
repeat as they ran; the table names what each had. Each trial's placed picture and congestion map
are in ``runs/20_trials/tN.png``. t9's settings are those of the derivative as built.

What was tried
--------------

- t1: release 2.1's floorplan on the small die (14.5 um channels, register file R0 with its pins
  west), with every M9 strap kept 0.5 um clear of the strip inside each SRAM pin edge. Hold
  repair as in release 2.1 (it pads ends that already meet the margin).
- t2: t1 with 17 um channels and a 1 um strip free of cells along each pin edge.
- t3: t1 with hold repair of missed ends only.
- t4: t3 with 17 um channels and no pin strip.
- t5, t6: t4 with the layout's repairs barred from SLVT scan flops, and with two cut columns in
  the register file's supply stacks (t5) or in every SRAM's (t6).
- t7: t4 with SLVT scan flops barred and the register file mirrored, pins east.
- t8: t7 with the register file R0, pins west, as the control of t7.
- t9: t7 with the power grid laid for the core and the rows beyond each halo fed at a strap
  pair (see Drop below), which moves every bank macro.

Figures
-------

Setup is at SS at 833 ps. Placed figures are on ideal clocks after the placement's repair. The
global route's overflow is given for the first route's last round (gcell edges) and for the route
after repair (gcells over capacity in the congestion map). Hold buffers are those of the clock
tree and global route stages, before the hold ECO.

=======  ==========  =========  ======  ======  ===========  =============  =======
run      placed      placed     tree    global  overflow,    overflow,      hold
         setup (ps)  util.      setup   route   first route  after repair   buffers
=======  ==========  =========  ======  ======  ===========  =============  =======
2.1      -22.0       59%        -38.8   +13.4   10 edges     9 gcells       1,413
t1       -62.2       70%        +9.5    +3.5    2 edges      0              1,166
t2       -52.6       70%        +11.9   +14.6   9 edges      9 gcells       1,433
t3       -62.2       70%        +9.5    +3.7    6 edges      0              456
t4       -14.0       69%        +13.2   +14.2   22 edges     5 gcells       517
t5       +13.8       69%        +9.7    +6.1    18 edges     6 gcells       311
t6       +13.8       69%        +10.4   +3.6    24 edges     18 gcells      304
t7       -8.0        69%        -36.9   +12.7   2 edges      0              529
t8       +13.8       69%        +10.8   +10.6   21 edges     6 gcells       266
t9       -17.4       69%        +19.8   +22.9   3 edges      0              362
=======  ==========  =========  ======  ======  ===========  =============  =======

Release 2.1's row is its base layout from the release build of commit ff85c43, measured the same
way (its placed report was written again from its 3_3_dplace database).

Findings
--------

- The strap clearance alone (t1) removed the overflow at the bank channels that release 2.1 had.
  There, the SRAM grid's via stacks stood on the pin edges and took the M6 tracks where the wires
  turn into the pins.
- At 14.5 um the placement's repair stalled: its sizing step changed no cell and it stopped at
  -62 ps on the refgen and canceller multipliers. The 17 um channels gave -14 ps, and +13.8 ps
  once SLVT scan flops were barred. A strip free of cells along the pin edges (t2) gave nothing
  and breaks the floorplan check's rule of rows against the pin side, so it was dropped.
- Hold repair of missed ends only cut the buffers before the hold ECO from 1,166 to 456 on the
  same placement (t1, t3).
- The last overflow sat at the register file's west pin edge (t4, t5, t8). The file's only users
  are the combiner and the peak picker, whose cells the placer puts east of it (median x 149 and
  144 um, the file at 133 to 141 um), so their wires crossed the file on M6. Mirrored with its pins
  east (t7), the route after repair has no gcell over capacity, against 6 in the control t8.
- Two cut columns in the supply stacks (t5, t6) did not lower the overflow, so four stay.

t7 was taken for the layout. Its detailed route then stopped with 471 violations on M4, all at
the register file's east pin edge (x 141.48 to 141.52 um), between the signal pins' access and
the ends of the file's supply pins, which stop 48 nm inside its edge. Moving the file east by whole
sites on the same global route and routing again in detail gave:

==============  =====  =====  =====  =====  =====  =====  =====  =====
sites moved     0      1      2      3      4      5      6      7
==============  =====  =====  =====  =====  =====  =====  =====  =====
M5 track inset  8      14     20     26     32     38     44     2
violations      471    125    0      0      125    125    125    439
==============  =====  =====  =====  =====  =====  =====  =====  =====

The inset is the distance in nm from the pin edge inwards to the nearest M5 track (pitch 48 nm).
Where a track crosses the 24 nm signal pins near their outer end, the router takes the pin by a
via whose M4 pad comes within 17 nm of a supply pin's end. Release 2.1's file, R0, has its track
18 nm inside. The floorplan now places the file where the inset is 18 to 26 nm
(``pdp_track`` in ``flow/compact/floorplan.toml``), which puts it at x 133.272 um.

Drop
----

The first layout of t7's floorplan (build/prach_compact, runs 51 and 52) signed off at 1.0 GHz
with a drop of 1.92% on VDD, and failed at 1.2 GHz:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 886 s
           fail drop/VDD: 2.3023 % (at most 2), 16.1 mV at u_lane/_29966_ (119.799, 98.01)
           fail drop/VSS: 2.0449 % (at most 2), 14.3 mV at clkbuf_5_17__f_u_lane__09772_ (202.446, 31.86)

Both points sit at the end of a row that takes its supply from one side only. The M1 rails meet
the grid only at the M9 pairs, and release 2.1's 5.4 um pitch left 4.8 um of VDD rail in the rows
that start beyond the halos of ``u_set_b_1`` and ``u_set_b_3`` (x 119.7 um, where the lane's
busiest cells begin) and 4.6 um of VSS rail beyond the last pair at the core's east edge. Every
other top point of either rail lay in one of those two columns. The fix lays the pairs for this
core (38 pairs 5.389 um apart, from 1 um inside its west edge) and moves each macro by whole sites
until the rows beyond its halo start within 1 um of a pair. Trial t9 has both, and was routed to
the end (flow: setup +27.7 ps, hold +13.3 ps, 0 router violations, 797 hold buffers). Sign-off's
power and IR checks alone on it at 1.2 GHz read 1.61% on VDD (at the core's east edge, x 203 um)
and 0.99% on VSS.

Not run: no trial but t9 went past global route, and the trials' hold, drop and power were not
judged. The figures of t1 to t6 were taken with settings that have since changed, as listed.
