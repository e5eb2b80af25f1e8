Design review
=============

The plan was reviewed before any design work by working concrete cases through it. Each fault
found is listed below with its fix and the test or run that covers it. Rows D1 and D2 come from a
second reading of the plan, after the specification had been written. Row D3 is a defect of
release 1.0, found by a sweep of the reference model after release and fixed in release 1.1.
Row D4 comes from release 1.1's power runs and is fixed in release 1.2. Row S1 comes from the
1.2 GHz speed grade of release 2.0, and row E1 from release 2.0's scan shift, fixed in release
2.1 by a metal-only ECO. Rows C1 to C5 come from the compact derivative of release 3.0, worked
through its smaller die against release 2.1's layout. Row V1 is a defect of the RTL's assertions
in scan shift, found by a probe of shift entered in mid-root and mended by a patch that make
applies to every copy of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Root 2: the spectrum built as the conjugated sequence of root u^-1 puts a user at shift 0
       and no delay at bin 192 instead of bin 0, about 2.7 windows away at Ncs = 13.
     - high
     - Spectrum index i_u(k) = 70 (u^-1 k^2 + k) mod 139 (specification, Root spectrum).
       Preambles in the scenario generator come from the time-domain sequence and a DFT.
     - Model test of the table spectrum against a DFT for roots 1, 2, 25 and 138; bench run
       ``roots``.
   * - R2
     - A user at 69.23 samples rounded to the 139-sample grid leaves 92.5% of its power in the
       residual, and a false preamble in the neighbouring window.
     - high
     - The reference uses the peak's own bin d with the ramp W(k d mod 256).
     - Model test sweeping fractional delays against a residual bound; bench run ``cancel``.
   * - R3
     - Back-to-back occasions: the second occasion's closing report leaves 70,905 cycles after its
       last beat, against 40,000.
     - high
     - The capture set takes a last beat only while the processor is idle, so the latency is the
       processing time plus two cycles.
     - Bench runs ``workload`` and ``overrun`` print ``report_latency_cycles``; a locked goal
       bounds it.
   * - R4
     - With two lanes the lanes reach SRAM 1 while the canceller is still subtracting there.
     - high
     - The lane reads SRAM p only once the canceller has released it. The built design has one
       lane.
     - Ownership assertion in the banks, active in every bench run. A run with two lanes is not
       made, since two lanes are not built.
   * - R5
     - Three strong users, two cancelled: the third is "already reported", so it never enters the
       cancel list and hides a weaker user for the rest of the occasion.
     - high
     - The cancel list takes the strongest detections not yet cancelled, reported or not. Reports
       are deduplicated separately.
     - Model test of the masked-user scene; bench run ``cancel``.
   * - R6
     - A clock gate whose enable resets to 0 stays shut through reset, so a register behind it
       keeps its power-up value and the report FIFO can push beats with no occasion.
     - high
     - The clock gate wrapper holds the gate open while the internal reset is active.
     - Sign-off's gate-level runs from random and all-ones starts, and the four-state run in which
       no control output is unknown after reset.
   * - R7
     - At FF a scan flop launching into an SRAM input misses the macro's 50 ps hold by 4 to 15 ps,
       and a later SRAM clock makes it worse.
     - high
     - SRAM clock pins are tapped about 35 ps before their launching registers. Release 2.0
       holds the routed lead within 25 to 45 ps, because at 833 ps the writes into the macros
       keep over 440 ps of setup at SS and hold into them at FF is met by the hold ECO
       (specification, Clocking, reset and test).
     - The clock-tree check (``make check-routed-clock-tree``) holds each SRAM clock pin 25 to
       45 ps ahead of its launching registers at SS, TT and FF on the routed layout (30.9 to
       40.0 ps in run 03, 28.9 to 43.2 ps in run 32), and sign-off's hold check at FF.
   * - R8
     - A 10 um channel between the two SRAMs of a pair, with halos on both sides, leaves no rows
       for the pair's muxes and registers.
     - high
     - No halo on the pin side, at least 14 um of rows in each pair channel.
     - The floorplan check in CI, and the placed picture.
   * - R9
     - A combinational path from ``rst_n`` to ``m_axis_tvalid`` has 70 ps against 75 to 118 ps
       of cells, and a registered ``s_axis_tready`` without it loses a beat at reset.
     - medium
     - ``rst_n`` is registered, the internal reset follows a cycle later, and both handshake
       outputs are registers cleared by the edge that samples ``rst_n`` low.
     - Bench run ``reset``: reset mid-packet, mid-processing and with reports waiting, at the
       minimum length, and a beat offered in the first cycle after reset.
   * - R10
     - Ncs = 15: a stronger user at bin 54 wins the pair compare and window 2 loses its own peak
       at bin 55.
     - medium
     - Where a window boundary falls inside a PDP word, each bin goes to its own window.
     - Bench run ``ncs``; the peak picker's unit test.
   * - R11
     - Ncs = 8 with four roots: window 13 of slot 3 is index 64 and wraps to 0. Ncs = 0 gives
       windows of zero width.
     - medium
     - Ncs takes only the NR values, a root has floor(139 / Ncs) windows or one for Ncs = 0, and
       windows past index 63 are ignored.
     - Bench runs ``ncs`` and ``malformed`` (an illegal Ncs).
   * - D1
     - NR preamble v is an advance of v Ncs samples, so a user of preamble 1 with no delay peaks
       at sample 126 (Ncs = 13). Windows counted up in delay report it as preamble 9, and with a
       delay of 5 samples it falls outside every window.
     - high
     - Window v starts at (-v Ncs) mod 139 and the timing advance is measured from there
       (specification, Cyclic-shift windows). The scenario generator applies the NR shift
       literally.
     - Model tests of the window mapping; bench runs ``roots`` and ``ncs``.
   * - D2
     - A strong user near zero delay also puts a third of its power into the last bin of the
       neighbouring window, 47 times the mean. It is reported twice, both entries are cancelled
       from the same residual, and a third of its power stays behind.
     - high
     - A window maximum is rejected when a bin within two of it, outside the window, holds more
       power (specification, Peaks and detection).
     - Model test of the neighbour-window case; bench run ``cancel``.
   * - D3
     - Release 1.0: one user of root 25 at Ncs 13 with a delay of 12.25 to 12.875 samples (peak
       within 1.5 bins of a window edge) is cancelled on its integer bin, and the lobe it leaves
       in the neighbouring window is reported in search 1 as a second preamble: 38 of 1,040
       placements at each amplitude, and 66 of 256 at Ncs 2.
     - high
     - A cancelled user masks detections of its root within two bins of its peak for the rest
       of the occasion. A masked detection is listed and cancelled but not reported
       (specification, Lobes of cancelled users). The cost is a second user of the same root
       within two bins of a cancelled one, which is never reported.
     - Model tests of the window edge (sweeps at Ncs 13, 2, 6, 27 and 69, two users, the
       mask's cost); bench run ``cancel``, occasions 5 to 28; the peak picker's unit vectors.
   * - D4
     - Release 1.1 at idle: each bank SRAM's clock pin sits on the free ``clk`` and both PDP
       clock pins on the combiner's clock, and the SRAM views charge 1.345 pJ on every clock edge
       whatever the enable says. The eight bank SRAMs take 2.69 mW each with no access at all,
       22.7 mW of the block's 23.3 mW of Liberty power at idle.
     - medium
     - Each SRAM clock pin has a gate of its own whose enable is the register that the macro
       samples, so it pulses on its access cycles alone (specification, Macro clocks). Each gate
       stands at its pin and starts the macro's clock branch.
     - Unit benches of both memory wrappers (each pin's edges against its access cycles, also in
       reset and shift, failing once on a gate held open); the power runs' count of each pin's
       edges against its access cycles; every locked bench case unchanged.
   * - S1
     - Release 1.2's layout timed at 833 ps fails 1,959 endpoints (worst -152.1 ps, in the IFFT
       twiddle multipliers), and every port path keeps its 400 or 500 ps budget in a shorter
       period (``m_axis_tready`` into the report FIFO at -125.4 ps).
     - high
     - The layout is closed at 833 ps and signed off at 833 and 1000 ps. Synthesis and repair
       may take SLVT cells, within 25% of the cells. The trial tabled every path class first and
       none needed an RTL change, so the schedule and every register's cycle stay as they were
       (specification, Clocking, reset and test).
     - Run 32's endpoint table by unit and path class; ``make signoff`` in both configurations;
       the SLVT share script; the locked bench with every case unchanged, its power runs at both
       periods.
   * - E1
     - Release 2.0 in scan shift: a macro is clocked on every shift edge on which its enable
       register, a scan flop, holds a 1. With every enable register loaded with a 1, the scan
       shift simulation of the base's netlist (release 2.0's logic with spare cells) counts 211
       to 3,243 rising edges on each of the ten macro clock pins while ``scan_en`` is high, so
       shift writes shifted data at shifting addresses into the memories and clocks up to nine
       macros at the shift rate.
     - medium
     - ECO 1 (release 2.1): each macro clock gate's enable becomes its enable register and not
       ``scan_en``, from a spare NOR2 of the register's inverted output and a ``scan_en`` net,
       wired on M1 to M5 alone. Functional mode and capture are as before (specification, Macro
       clocks and Spare cells).
     - The scan shift macro clock check on the fix's final netlist (no edge while ``scan_en`` is
       high, and a capture edge clocks exactly the macros whose enable register holds a 1),
       failing on the base's netlist; the proof of the fix's netlist against the patched RTL;
       sign-off of the fix at both grades with its frozen tables.
   * - C1
     - Congestion on the compact die. Release 2.1's global route already overflowed by one track
       at 10 gcell edges, at the bank channels' pin edges (x 32.5 and 75.2 um) and at the
       register file's west pin edge (x 143.6 to 144.8 um). On the compact die the band between
       the bank rows shrinks from 51.8 to 40.4 um and the same cells fill 69% of the core where
       they filled 59%.
     - high
     - Bank channels of 17 um, no M9 strap across an SRAM's pin edge (row C5), the register file
       mirrored with its pins facing its users to the east, and a placement density of 0.75
       (specification, Compact derivative).
     - The trials' global routes and congestion maps (record "Release 3.0 trials"); the final
       layout's global route and detailed route; sign-off's routing and DRC checks.
   * - C2
     - Static drop on the compact die. Release 2.1's 1.2 GHz power on 14.7% less area raises the
       current in each strap by about 17%, which takes the worst drop of 1.44% (VSS) to about
       1.7%, 0.3 points from the 2% limit. Release 2.1's 5.4 um strap pitch does not fit the
       smaller core: the first compact layout left 4.6 um of VSS rail beyond the last pair at
       the east edge and 4.8 um of VDD rail beyond two bank halos, and dropped 2.30% (VDD) at
       1.2 GHz.
     - high
     - The M9 pairs are laid for the core (5.389 um apart, the outer ones 1.0 and 0 um inside its
       edges), each macro stands where the rows beyond its halo start within 1 um of a pair, and
       the rail stubs beside the register file stay free of cells on its new pin side
       (specification, Compact derivative).
     - Sign-off's IR check at both grades, taking the 1.2 GHz power run; the record "Release 3.0
       trials" gives the drop before and after.
   * - C3
     - SRAM clock leads. The macros move (pairs 1 and 3 east, the register file mirrored), so
       every macro clock gate's branch is tapped anew; a lead outside review R7's 25 to 45 ps
       breaks hold at the macro inputs or setup from their outputs.
     - medium
     - The branches are built by the flow's macro clock step as in release 2.1 and trimmed on
       the extracted wires.
     - The routed clock-tree check at SS, TT and FF on the final layout.
   * - C4
     - Hold buffers. Release 2.1's hold repair padded ends that already met their margin, up to
       about 19 ps: 2,170 of its 2,739 hold buffers went to such ends, and on a die at 69% each
       buffer takes a site in a full row. With the padding off, the stages that read the
       constraints before the extracted wires set the port budgets on the wrong clock arrival:
       scan_in[15] to u_banks/u_set_a_0 read 13.40 ps of hold in the stage and 8.72 ps as
       sign-off reads it.
     - medium
     - Hold repair of missed ends only, a hold ECO margin of 13.5 ps that keeps 25 ps of setup,
       the extracted wires read before the constraints, and no SLVT scan flop from the layout's
       repairs (specification, Compact derivative).
     - Sign-off's hold at FF of at least +10 ps at both grades; ``make report-hold-buffers`` on
       the derivative's final netlist against release 1.2's 2,068.
   * - C5
     - Release 2.1 has 18 places, at the west pin edges of ``u_set_b_1`` and ``u_set_b_3``, where
       a pin's M4 wire ends 39 nm from a grid VIA45 pad on the SRAM's VSS pin, under the deck's
       M4.S.2 spacing of 40 nm. Sign-off passed the windows that it drew there.
     - low
     - The floorplan keeps every M9 strap 0.5 um clear of the strip inside each SRAM pin edge,
       so no grid via stands beside the pins.
     - ``make check-strap-spacing`` (the whole-die query) on the derivative's GDS, and its bad case
       ``check-strap-spacing-fails``, which finds the 18 places on release 2.1's base GDS.
   * - V1
     - Scan shift entered in mid-root. Every assertion of the RTL is enabled by the internal reset
       alone, and shift opens every register clock gate, so the units step into states that
       functional operation never reaches, and the state stays arbitrary until the next reset.
       At the top level, shift entered 2,292 edges after a sample packet's last beat (40 edges
       before root slot 0's profile is complete, root count 2) makes the combiner's bin order
       check fire on shift edge 47, and the simulation stops; 312 of 4,501 entry points do so.
       In the combiner's unit bench, shift entered after 1,000 lane outputs fires it on the
       second shift edge.
     - low
     - The shift checks patch (``eco/shift_checks``): every assertion is held off from an edge
       with ``scan_en`` at 1 until the next internal reset, in code that synthesis does not read
       (specification, Clocking, reset and test). The netlists and layouts are unchanged.
     - The top-level shift bench (three entry points, then a reset and the locked case ``roots``,
       checked beat for beat, on the base's and the fix's copies) and the combiner unit bench's
       three shift runs, each then a reset and a checked run; both stop at the bin order check on
       the frozen RTL (``make check-shift-checks-fails``). The proofs of the final netlists
       against the patched copies; sign-off at both grades.
