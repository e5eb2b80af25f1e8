SRAM macro clock gates
======================

Release 1.1's power runs show that the nine SRAM macros take most of the block's power, and
that it does not follow their use. Each bank SRAM's clock pin sat on the free ``clk``, both
clock pins of the profile register file on the combiner's clock, and the SRAM views charge
1.345 pJ on every clock edge whatever the chip enable says. At idle the eight bank SRAMs took
2.69 mW each with no access at all, 22.7 of the block's 23.3 mW of Liberty power. The record
"Macro power of release 1.1" tables each macro at idle, half and full load with its access
cycles and clock edges per occasion; it was made from the three power runs of sign-off run 16.

The change gives each SRAM clock pin a gate of its own whose enable is the register that the
macro samples on that edge (specification, Macro clocks; design review D4). Only the two memory
wrappers changed. These runs took the new RTL through the flow on the released floorplan,
outline and power grid, and closed it to sign-off with release 1.1's margins.

RTL and cells
-------------

- ``prach_sram_256x64``: one ``prach_clock_gate`` (``u_macro_gate``) on ``clk`` with the
  registered chip enable as its enable, and its test pin and reset input tied low.
- ``prach_pdp_ram``: one gate for each port (``u_read_gate``, ``u_write_gate``) on the
  combiner's clock, with the registered port enables.

That is ten gates, one ICG cell each. The locked bench passes with every case unchanged, and
the occasion stays at 35,807 cycles with a report latency of 35,809. Synthesis at SS, against
the build of release 1.1 (commit 05f0a27):

======================  ================  ================  ============
unit                    release 1.1       release 1.2       change
======================  ================  ================  ============
lane                    25,852            25,937            +85
canceller               23,020            23,022            +2
reference generator     6,565             6,460             -105
peak picker             5,489             5,546             +57
banks                   3,602 (1,133 ff)  3,614 (1,141 ff)  +12 (8 gates)
report                  1,794             1,795             +1
combiner                1,723 (383 ff)    1,764 (385 ff)    +41 (2 gates)
sequencer               1,248             1,253             +5
ingest                  932               926               -6
total (with the top)    70,255            70,347            +92
======================  ================  ================  ============

The synthesis report counts a gate as a sequential cell, hence the flop columns. The other
units move because flat synthesis maps the whole netlist at once, and release 1.2 synthesizes
at max effort (below).

Flow changes
------------

- Macro branches. Before the tree is built, each macro's own gate comes off the clock and moves
  to its macro pin at the x4 size. After the tree, the branch search hangs the gate's clock pin
  on a tap, as it hung the macro pin before. The two PDP gates are clocked through one copy of
  the combiner's gate placed beside them, because a branch tapped behind the combiner's own gate
  came 43 ps late at SS. The trim sizes the gate with the branch's buffers.
- Branch search. Trial branches are ranked by the spread of their offsets over SS, TT and FF
  and by the distance of their middle from the 35 ps aim, less 2 ps. Each is tried with its gate
  as ICGx3 or ICGx4 RVT or ICGx4 LVT, and the trim keeps the gate at x3 or larger, since an x2
  came 23 ps later than an x3 at SS with a slow edge.
- No head buffer is added to a branch once it is routed, because the new buffer's wires came
  out 6 ps longer than estimated.
- Clock gates of the logic take their LVT cells before the tree is built. The RVT gate that the
  RTL names added 35 to 45 ps a level at SS.
- Hold ECO. A new stage ``5_5_hold`` on the routed design gives endpoints under 11 ps at FF
  hold buffers, since routing took up to 0.7 ps from the margin repaired at the tree, and routes
  only their nets again.
- Synthesis runs at max effort. At high effort the tool also builds at medium effort and keeps
  whichever its estimate rates better. With the gates that was the medium build, by 0.1%, with
  73,009 cells, 4% more than the high build, and its denser rows gave the clock tree fewer
  leaf buffers with slower edges. Max effort builds at all three efforts and kept its own build.

Runs
----

- Run 19: the first layout, synthesized at high effort (73,009 cells). SIGNOFF FAIL only on
  ``record`` (synthesized cells and power moved, as they had to), with setup at SS of +47.0 ps
  and hold at FF of +9.7 ps, below release 1.1's +10.1 ps. The static drop on VDD was 1.96%, at
  a bank SRAM's gate, against 1.16%. Three macro branches stayed outside the 30 to 40 ps window
  after the trim, one of them with 13 ps between its SS and FF offsets.
- Run 20: the branch search by spread, the gate in the trim and the hold ECO. Every macro pin
  came within the window, setup +50.3 ps and hold +12.8 ps (1,039 hold buffers from the ECO).
  But insertion was 294.4 ps at SS against 275.5 ps, and the static drop on VSS 1.55% against
  1.49%, both near the combiner and the profile register file. The latest register lay behind
  two RVT x1 clock gates of 44.6 and 33.1 ps.
- Run 21: the logic's clock gates in LVT. Insertion fell to 266.8 ps and the skew with the SRAM
  offsets was 55.5 ps, but the drop stayed at 1.33% on VDD and 1.55% on VSS, at a row end by the
  profile register file. The same steps on a netlist synthesized at max effort (70,347 cells,
  flow runs in a scratch folder) gave a drop of 0.98% and 1.07%, insertion of 270 to 280 ps, and
  one or two macro branches just outside the window, which the last two changes to the search
  brought in.
- Run 22 (``--only slack,power,ir``) on the layout of commit d4f0b1c: setup +46.7 ps at SS, hold
  +12.6 ps at FF, drop 0.99% on VDD and 1.07% on VSS, 72.10 mW at full load. The routed clock
  check passed: insertion 265.3 ps, skew 44.9 ps with the SRAM offsets and 31.5 ps over
  registers, offsets 30.6 to 38.4 ps.
- Run 23: ``signoff run --record`` on the same layout, SIGNOFF PASS (28 passed), and the new
  figures went into ``runs/signoff.csv``.

.. code-block:: text

   run 22:  func SS setup 0.0467 ns, FF hold 0.0126 ns; shift SS setup 7.4790 ns, FF hold 0.0126 ns
            drop/VDD 0.994 % (at most 2), 6.96 mV at clkbuf_leaf_6_clk (76.95, 22.41)
            drop/VSS 1.0747 % (at most 2), 7.52 mV at u_combiner/u_pdp.read_data[56]$_DFF_P_ (142.965, 64.8)
   run 23:  N/A   record       14 figures were written to runs/signoff.csv, not compared
            SIGNOFF PASS prach: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

====================================  ===========  ===========  ===========  ===========
figure (sign-off, clock check at SS)  run 20       run 21       run 22       release 1.1
====================================  ===========  ===========  ===========  ===========
synthesized cells                     73,009       73,009       70,347       70,255
setup at SS (ps)                      +50.3        +50.8        +46.7        +46.6
hold at FF (ps)                       +12.8        +12.8        +12.6        +10.1
insertion delay (ps)                  294.4        266.8        265.3        275.5
skew with the SRAM offsets (ps)       47.1         55.5         44.9         60.7
skew over registers (ps)              23.3         27.6         31.5         32.8
static drop VDD / VSS (%)             1.11 / 1.55  1.33 / 1.55  0.99 / 1.07  1.16 / 1.49
power at full load (mW)               72.62        72.57        72.10        94.73
====================================  ===========  ===========  ===========  ===========

What was not done
-----------------

- Setup at SS is 0.1 ps above release 1.1's, on the lane's first twiddle multiplier as before.
  The threshold swap on the routed design reached +41.0 ps by the flow's own reading, short of
  its 45 ps margin, and was not pushed further.
- The ten gates hang on the tree by the project's own branch search, not by the tree builder,
  as the macro pins did before.
