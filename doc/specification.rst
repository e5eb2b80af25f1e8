Solwezi-PRACH specification
===========================

Solwezi-PRACH detects PRACH preambles of the NR short format (139 subcarriers) received on eight
antennas, and cancels each detected user before searching again, so that weaker users hidden
behind strong ones are found too. It is one flat hard macro on ASAP7 with nine SRAM macros,
made in two speed grades of one layout, 1.2 GHz and 1.0 GHz. This document fixes the function
and the numbers bit for bit. The ports, packets, reports and configuration fields are given in
the interface specification.

The reference model (``model/``) follows this document exactly, and the RTL is compared with it
beat for beat.

Overview
--------

An occasion is one sample packet: the 139-subcarrier spectrum of each of the eight antennas.
Samples are written into the capture set of four SRAMs. When the last beat is accepted, the
capture set and the process set swap, and the new process set is searched:

1. For every configured root (up to four) and every antenna, the lane multiplies the residual
   spectrum by the conjugate root spectrum, takes a 256-point inverse FFT and forms the power of
   each delay bin.
2. The combiner adds the eight antennas' powers into the power-delay profile (PDP) of the root,
   and forms its mean.
3. The peak picker finds the largest bin of each cyclic-shift window and detects a preamble
   where it exceeds both the scaled mean and the power floor.
4. Detections not reported before in the occasion are reported. The two strongest detections
   not yet cancelled form the cancel list.
5. The canceller estimates each listed user's complex gain on every antenna and subtracts the
   user from the residual in place. The search then starts again.

The occasion ends when a search leaves the cancel list empty or the pass limit is reached. A
closing report follows the occasion's detection reports.

Numbers
-------

Conventions
~~~~~~~~~~~

Every value is a two's-complement integer unless said otherwise. ``>>`` is an arithmetic shift
right, which rounds towards minus infinity. Two rounding operations are used:

- ``rnd15(v) = (v + 2**14) >> 15``, round to nearest with ties up, after a Q1.15 product.
- ``half(v) = (v + 1) >> 1``, round to nearest with ties up, for the IFFT's scaling by one half.

A complex product ``a * b`` is always formed from four real products whose sums are rounded
once::

    re = rnd15(a.re * b.re - a.im * b.im)
    im = rnd15(a.re * b.im + a.im * b.re)

and the product with a conjugate, ``a * conj(b)``::

    re = rnd15(a.re * b.re + a.im * b.im)
    im = rnd15(a.im * b.re - a.re * b.im)

Tables round to nearest with ties away from zero: ``rha(x) = sign(x) * floor(|x| + 0.5)``.

Tables
~~~~~~

The phasor table of the root spectra has 139 entries, for m = 0 to 138::

    E(m).re = rha(32767 * cos(2 pi m / 139))
    E(m).im = rha(-32767 * sin(2 pi m / 139))

Entries 70 to 138 are the conjugates of entries 69 down to 1, ``E(139 - m) = conj(E(m))``, and
are built that way so that floating-point error cannot break the symmetry.

The 256-entry twiddle table, for m = 0 to 255, is built from its first quadrant::

    T(m).re = rha(32767 * cos(2 pi m / 256))        m = 0 to 64
    T(m).im = rha(32767 * sin(2 pi m / 256))
    T(128 - m) = (-T(m).re, T(m).im)                 m = 0 to 63
    T(256 - m) = conj(T(m))                          m = 1 to 127

so that T(m) = exp(+j 2 pi m / 256). The delay ramp uses its conjugate, ``W(m) = conj(T(m))``,
which is exp(-j 2 pi m / 256).

All table entries lie within +-32767.

Root spectrum
~~~~~~~~~~~~~

For a root u (1 to 138), let ``v = u^-1 mod 139`` and, for subcarrier k = 0 to 138::

    i_u(k) = 70 * (v * k * k + k) mod 139

The root spectrum, up to a constant that the gain estimate absorbs, is
``X_u(k) = conj(E(i_u(k)))``, and the lane multiplies by its conjugate ``C_u(k) = E(i_u(k))``.
Here 70 is the inverse of 2 modulo 139. The index follows from the 139-point DFT of the NR
sequence ``x_u(n) = exp(-j pi u n (n + 1) / 139)``, which for the prime length equals a constant
times ``conj(x_u(v k))``. The model's unit test compares the table spectrum with a DFT of the
time-domain sequence.

Conjugate multiply
~~~~~~~~~~~~~~~~~~

The lane's input for subcarrier k of antenna a, with R_a(k) the residual (16-bit I and Q), is::

    Z(k) = R_a(k) * C_u(k)        k = 0 to 138   (complex product, rounded as above)
    Z(k) = 0                      k = 139 to 255

Z has 17-bit components. ``|re| <= (2 * 32768 * 32767 + 2**14) >> 15 = 65534``, so no overflow
can occur.

Inverse FFT
~~~~~~~~~~~

The 256-point inverse FFT is a radix-2^2 decimation-in-time transform on bit-reversed input,
with natural-order output, scaled by one half at each of its eight radix-2 stages. It is defined
here on an array ``a[0..255]`` of complex values with 17-bit components. The lane's streaming
pipeline gives exactly the same numbers.

The input is ``a[n] = Z(bitrev8(n))``, where bitrev8 reverses the 8 bits of n. The transform has
four radix-2^2 stages p = 0 to 3, with ``h = 4**p``. For each block of 4h elements starting at a
multiple b of 4h, and each j = 0 to h - 1, with ``m = j * 64 / h``::

    x0 = a[b + j]
    x1 = a[b + j + h]
    x2 = a[b + j + 2h]
    x3 = a[b + j + 3h]

    if p >= 1:                        twiddles, also where m = 0
        x1 = x1 * T(2m)
        x2 = x2 * T(m)
        x3 = x3 * T(3m)

    y0 = half(x0 + x1)                first radix-2 stage, span h
    y1 = half(x0 - x1)
    y2 = half(x2 + x3)
    y3 = half(x2 - x3)

    y3 = (-y3.im, y3.re)              multiply by +j, exact

    a[b + j]      = half(y0 + y2)     second radix-2 stage, span 2h
    a[b + j + h]  = half(y1 + y3)
    a[b + j + 2h] = half(y0 - y2)
    a[b + j + 3h] = half(y1 - y3)

``half`` applies to each component. After stage 3, ``a[n]`` is the output for delay bin n, which
equals ``(1/256) sum_k Z(k) exp(+j 2 pi k n / 256)`` up to rounding.

Every value stays within 17 bits. A butterfly with halving never yields a magnitude above the
larger of its inputs' magnitudes plus rounding, and a twiddle product never grows the magnitude.
The input magnitude is at most 46341, so the components stay below 46400 through the whole
transform. The model checks this bound on every value.

Power
~~~~~

The power of bin n is ``P(n) = a[n].re**2 + a[n].im**2``, unsigned 32 bits. Since the magnitude
stays below 46400, ``P < 46400**2 < 2**32``, so it cannot overflow.

Power-delay profile and mean
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each root the combiner forms::

    PDP(n) = P_0(n)                                   antenna 0
    PDP(n) = min(PDP(n) + P_a(n), 2**32 - 1)          antennas 1 to 7, in order

The profile sum ``S`` adds the 256 final values in bin order, saturating at 2**32 - 1 after every
addition, and the mean is ``mean = S >> 8``. The detection threshold is
``thr = (mean * scale) >> 8``, where scale is the configuration's Q8.8 threshold scale (16 bits,
unsigned). thr is below 2**32.

Cyclic-shift windows
~~~~~~~~~~~~~~~~~~~~

The NR preamble v of a root is ``x_u((n + v * Ncs) mod 139)``, an advance of v * Ncs samples. A
user of preamble v with delay t (0 <= t < Ncs samples) therefore peaks at sample
``(t - v * Ncs) mod 139``. A root has ``nwin = floor(139 / Ncs)`` windows, or one when Ncs is 0.

Bin n lies at ``139 * n / 256`` samples. A user at the start of its window can peak up to half a
bin early, so a bin is assigned by the position half a bin above its own. In units of 1/256
sample, let ``q = 139 * n``, ``p = q + 70`` and ``N = 256 * Ncs``. Bin n belongs to window v with
in-window delay T as follows:

- Ncs = 0: v = 0 and T = q, for every bin.
- p < N: v = 0 and T = q.
- Otherwise, with ``x = 35584 - p``: ``v = ceil(x / N)`` and ``T = max(0, q - 35584 + v * N)``.
  Where ``v >= nwin`` the bin lies in no window.

Each window is a run of consecutive bins. In bin order the windows are 0, then the bins of no
window, then nwin - 1 down to 1. For example, with Ncs = 13, window 0 is bins 0 to 23 and window
1 is bins 232 to 255. Without the half-bin offset, a user of preamble v with no delay would peak
in the last bin of window v + 1 for most v.

The reported timing advance is T, in units of 1/256 of the preamble's sample period.

Peaks and detection
~~~~~~~~~~~~~~~~~~~

Each window's maximum M is the largest PDP value among its bins, and its bin d is the lowest bin
that holds M.

A window's maximum is rejected when one of the bins d - 2, d - 1, d + 1 and d + 2 (modulo 256)
lies outside the window and holds a PDP value strictly larger than M. Such a maximum is the main
lobe of a stronger peak next to the window's edge. A zero-padded transform of 139 subcarriers
puts up to a third of a peak's power into the neighbouring bin, so without this rule one user
near a window edge is reported twice and cancelled twice. With Ncs = 0 no maximum is rejected.

A window that is not rejected detects when ``M > thr`` and ``M > floor``, both unsigned
comparisons, with floor the configuration's 32-bit power floor.

The preamble index is ``r * nwin + v``, where r is the root's slot (0 to 3) in the
configuration. Windows whose index would exceed 63 are ignored, and never report, list or count.

Detections, reports and the cancel list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Within an occasion, searches are numbered s = 0, 1, 2, 3. A search visits the root slots in
order. Within a root the windows are decided in descending window number, nwin - 1 first and
window 0 last (window 0 needs the last bins of the profile for its rejection test). This is the
order of detections.

- A detection whose preamble index has not been reported in the occasion, and which is not
  masked (below), gives a report beat, with its index, timing advance T, power M and search
  number s. An index is reported once per occasion at most.
- The cancel list of a search holds the two detections with the largest M among those whose
  index has not been cancelled in the occasion, whether reported before or not. Of equal powers
  the earlier detection ranks first.

After search s, if ``s < pass limit`` and the cancel list is not empty, the listed users are
cancelled (their indices are marked cancelled) and search s + 1 follows. Otherwise the occasion
ends, and the closing beat reports the number of cancel passes run, which equals s.

Lobes of cancelled users
~~~~~~~~~~~~~~~~~~~~~~~~

Each cancelled user leaves a mask at its root u and peak bin d_c for the rest of the occasion.
A detection of root u at bin d is masked when ``(d - d_c + 2) mod 256 <= 4``, that is, when it
lies within two bins of the cancelled user's peak. A masked detection is not reported, but it
joins the cancel list like any other detection, and a listed masked user leaves a mask of its
own. The masks of an occasion are those of the users cancelled before the current search, so
search 0 has none. In the cancelled user's own window a mask changes nothing, because that index
has been reported and cancelled already.

The mask is needed because the canceller's reference sits on the integer bin d_c. A user off the
bin grid leaves part of its power in the residual, up to a fifth of it half a bin off the grid,
in two lobes at one and two bins either side of d_c (model test of the canceller's residual).
Where d_c lies within one and a half bins (0.8 samples) of a window edge, the nearer lobe falls
into the neighbouring window. In search 0 the rejection rule hid that bin behind the user's own
peak, but once the peak is cancelled the lobe is the neighbouring window's maximum, well above
the threshold, and without the mask a second preamble is reported. In the model, one user of
root 25 at Ncs 13 does so at 38 of its 1,040 placements (4%, delays 12.25 to 12.875 samples),
and at Ncs 2 at about a quarter of them. The mask reaches as far as the rejection rule. A reach
of one bin left a false preamble two bins from a masked lobe when two users of different roots
overlapped. A masked detection is still cancelled, because its pass removes the lobe and lowers
the mean, so that a weak user behind the lobe is still found in a later search.

The cost falls on a genuine second user of the same root whose peak bin lies within two bins of
a cancelled user's: it is cancelled but never reported. In the model, with a first user of
amplitude 0.2 at Ncs 13 and a second user at 0.3 to 0.6 of that amplitude in the neighbouring
window, the second user is reported at every placement from a separation of 1.4 samples
(amplitude ratio 0.6) or 2.0 samples (ratio 0.3) on, and at none below 1.0 sample (model test of
the mask's cost). We accept that cost. Two users of one root within one and a half samples lie
inside each other's main lobe (1.84 bins a side), search 0 already rejects the weaker one when
it is within two bins, and a false preamble makes the SoC answer a device that did not transmit.

Canceller
~~~~~~~~~

For listed user j, with root u_j and peak bin d_j, the reference is, for k = 0 to 138::

    ref_j(k) = X_u(k) * W((k * d_j) mod 256)

a complex product rounded as above, with 17-bit components.
The peak's own bin delay is used, because rounding it to the 139-sample grid would leave up to
half a sample of error and much of the user in the residual.

The canceller works through SRAMs 0 to 3 (antenna pairs) in turn. For each antenna a of the pair
and each listed user j, it first estimates the gain from the residual as it stands::

    p(k)   = R_a(k) * conj(ref_j(k))               k = 0 to 138
    acc    = sum of p(k) over k                    exact, 26 bits
    g(a,j) = (acc * 7544 + 2**19) >> 20             each component, 18 bits

7544 is round(2**20 / 139), so g is the mean of p, and equals the user's complex gain in Q1.15
up to rounding. The accumulator cannot overflow (the magnitude of p is at most 65536, over 139
terms), so the 32-bit
saturation of sums never acts on it. Both users' gains come from the residual of the search that
found them.

It then subtracts both users from both antennas of every word k = 0 to 138::

    s_j(k)  = g(a,j) * ref_j(k)                    complex product, rounded as above
    R_a'(k) = sat16(R_a(k) - s_0(k) - s_1(k))      each component

where sat16 clamps to -32768 and 32767, and s_1 is zero when the list holds one user. Words 139
to 255 are not touched.

Occasion processing
-------------------

Sets and swap
~~~~~~~~~~~~~

The eight bank SRAMs form set A and set B, each of four SRAMs, one per antenna pair. Word k of
SRAM p holds subcarrier k of antennas 2p (low 32 bits) and 2p + 1 (high 32 bits), each as
{Q, I} with I in the low 16 bits. One set captures while the other is processed.

The capture set accepts a sample packet's last beat only while the processor is idle. The sets
swap on the next edge, which also latches the configuration in force with the new process set,
and processing starts on the edge after that. For an occasion whose last beat transfers on edge
T and whose closing beat transfers on edge C:

- the report latency is C - T cycles;
- the processing time is C - T - 2 cycles.

Order of work
~~~~~~~~~~~~~

A search streams the antennas of each root through the lane in the order root slot 0 to
root count - 1, antenna 0 to 7, one transform of 256 bins each. Subcarriers are read in
bit-reversed order, so words 139 to 255 of an SRAM are never needed and enter the lane as zeros.

The combiner writes antenna 0 of each root into the PDP and adds antennas 1 to 7 in place. The
peak picker reads root r's profile while antenna 0 of root r + 1 is written, and picks the last
root after the lane has drained. It reads word 127 first, so that window 0 has its lower
neighbours, and then words 0 to 127. The read leads the write, since the picker takes one word a
cycle and the combiner writes one word every two cycles. The picker can start only once root r
is complete, so the lane waits five cycles at each root boundary.

After a search with a non-empty cancel list and passes left, the canceller estimates and
subtracts on SRAM 0, then SRAMs 1 to 3. The next search starts as soon as SRAM 0 is done, and
the lane reads SRAM p only once the canceller has released it.

Schedule
~~~~~~~~

Cycles count clock edges, as T and C do in the swap rule. A search starts on the edge of its
first lane read, and search 0 starts on edge T + 2. A search ends on the first edge at which
every root's profile is complete, the combiner is idle, the peak picker has finished the last
root and its last report beat has entered the report FIFO. With a ready report sink the steps
take:

=============================================================  ===============
interval                                                       cycles
=============================================================  ===============
search start to the profile of root slot r complete            2,330 + 2,053 r
last profile complete to the end of the search                 137 + d
end of a search to the start of the next, after a cancel pass  434
end of the last search to the transfer of the closing beat     1
=============================================================  ===============

The first profile takes 2,048 lane inputs and 282 cycles of lane and combiner latency, and each
further root adds 2,048 inputs and the wait of five cycles at the root boundary. The peak picker
decides window 0 of the last root last. Where that window gives a new report in the search, its
report beat enters the FIFO one edge later and d is 1. Where its preamble index,
(root count - 1) * nwin, is above 63, the window has no decision and d is -1. Otherwise d is 0.

After a cancel pass the canceller completes SRAM p 433 + 427 p cycles after the end of the
search, and the next search starts on the edge after SRAM 0 is complete. The lane first needs
SRAM p 512 p cycles after SRAM 0, so only SRAM 0 holds it back. The closing beat enters the
report FIFO on the edge that ends the last search.

For an occasion of n roots and p cancel passes, with d_s the term of search s, the processing
time is therefore::

    C - T - 2 = (p + 1) * (2053 * n + 414) + 434 * p + 1 + d_0 + ... + d_p

The time is exact when the report sink is ready on every edge after the occasion's last beat.
Otherwise it is a lower bound, because back-pressure only stalls the peak picker at a full
report FIFO and holds the closing beat.

Throughput
~~~~~~~~~~

With the one lane, an occasion of eight antennas, four roots and three cancel passes takes the
following, where no search ends late (d = 0):

====================================================  ======
step                                                  cycles
====================================================  ======
lane input of one search, 4 roots x 8 antennas x 256  8,192
waits at the three root boundaries                    15
lane and combiner latency of the last root            282
peak pick of the last root                            137
one search                                            8,626
canceller on SRAM 0 before the next search            434
three searches with cancellation (3 x 9,060)          27,180
final search and the transfer of the closing beat     8,627
occasion, from processing start to the closing beat   35,807
====================================================  ======

The required bound is 36,000 cycles. Each search ends at most one cycle later than above, so the
occasion takes at most 35,811 cycles. The report latency bound is 40,000 cycles, which the swap
rule keeps at the processing time plus two cycles, whatever the source's rate.

Size
----

With one lane (``LANES`` = 1), synthesis at SS of the RTL frozen at commit 8a9d1d4
(``make synth``) gives 70,064 standard cells beside the nine macros. We derive that count here
from the datapath of each unit: its register bits, multipliers, adders and compares, tables and
selects, each priced by a rule of thumb for ASAP7. The derived total is 69,018 cells, 1.5% below
the synthesized count, and every unit lies within 8% of its own count. We accept 5% on the total
and 10% on a unit.

A second lane would add about 25,800 cells and bring the block to about 96,000. One lane meets
the throughput bound, so ``LANES`` is 1. Nothing is padded or cut to move the count.

Release 1.1 adds the masks of cancelled users to the peak picker: 96 register bits for the roots
and bins of six entries, six offset compares and six root compares. Synthesis gives 374 more
cells in the peak picker (5,489), and 70,255 in all. Release 1.2 adds the ten SRAM clock gates
(Macro clocks), one cell each, and synthesizes at max effort, which gives 70,347 in all. Release
2.1 adds 1,680 spare cells in the layout (Spare cells), which no count of this section holds, and
its ECO 1 RTL synthesizes to 68,178 cells at 833 ps. The derivation below is that of the RTL
freeze and was not redone.

Rules of thumb
~~~~~~~~~~~~~~

Cells are counted as synthesized, before scan replacement and placement. Every flop is a DFFHQN,
which is swapped in place for an SDFH after the floorplan, so its scan mux adds no cell. The
buffers, tap cells and tie cells of the layout are not counted. A partial-product (pp) bit is one
bit of the N x M array of an N by M product, so a complex multiplier has 4NM of them.

The rules marked as measured come from a second synthesis of the same RTL in which the
multipliers, butterflies, tables and index units are kept as modules of their own
(``make synth`` with ``SYNTH_UNITS`` extended by ``prach_cmul``, ``prach_cancel_multiplier``,
``prach_butterfly``, ``prach_ifft_stage``, ``prach_power``, ``prach_rom_phasor``,
``prach_rom_twiddle``, ``prach_rom_inverse``, ``prach_root_index``, ``prach_window_map``,
``prach_pdp_ram`` and ``prach_sram_256x64``). That run gives 69,922 cells, 0.2% fewer than the
run above, so the extra module borders change little. The other rules are assumed from the cells
that the library offers.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - item
     - cells
     - source
   * - flop or clock gate
     - 1 per bit
     - Exact. The register bits read from the RTL equal the netlist's flops and clock gates in
       every unit, once the 87 lane bits that no output reads are removed (the low byte of each
       low partial sum and the top bits of each high partial sum in the lane's multipliers,
       and the top three bits of the power stage's high sum).
   * - inverter on a register that drives another register, a macro pin or a unit port directly
     - 1 per bit
     - Measured on ``prach_sram_256x64``, with the next row. The flops in use have an inverted
       output only.
   * - register with a load enable and no clock gate
     - 2 per bit
     - Measured. The hold select and the inverter that feeds the output back. The SRAM wrapper
       has 140 inverters and 67 other logic cells, against 74 macro input bits, 64 held read
       bits and 3 control cells, which predict 138 and 67.
   * - 2:1 select, or AND gating
     - 1 per bit
     - Assumed (one AO22 or AND2).
   * - N:1 select
     - N/2 per bit
     - Assumed (AO222 and AO32 trees). The report unit, mostly a 16:1 read select, comes out
       within 4%.
   * - adder or subtractor in a 1 GHz cycle
     - 4 per bit
     - Measured on the eight ``prach_butterfly``. Their 3,014 logic cells hold 32 adders of 18
       bits and 544 to 816 select bits, which gives 3.8 to 4.3.
   * - counter, incrementer or magnitude compare
     - 2 per bit
     - Assumed.
   * - equality compare
     - 1 per bit
     - Assumed.
   * - each operand beyond two in a multi-operand sum
     - 1 per bit
     - Assumed (one full adder per bit, carry save).
   * - complex multiplier that sums its product pairs before its register (``prach_cmul``)
     - 2.3 per pp bit
     - Measured, 2.23 to 2.37 on its four instances. Flops excluded, sums and rounding included.
   * - complex multiplier that registers its eight half products (``prach_cancel_multiplier``)
     - 2.4 per pp bit
     - Measured, 2.38 to 2.47 on its six instances, counted the same way.
   * - real product
     - 2 per pp bit
     - Measured, 2.07 on ``prach_power`` without its final sum. A square of N bits counts
       N(N + 1)/2 pp bits.
   * - table of W words of B bits, as logic
     - W B / log2 W
     - Assumed form. The phasor table (139 x 32) gives 625 against 628 to 654 measured. Its
       symmetry about entry 69.5 is not a bit pattern of the index, so it counts at full size.
       The twiddle table counts as its first quadrant (65 x 32) plus one cell per output bit for
       sign and swap, 377 against 375 to 411 measured.
   * - table whose entries are arithmetic in the index (k * k and 70 x modulo 139, 139 / Ncs)
     - 0.43 of the above
     - Measured on ``prach_root_index`` (770 to 825 logic cells, less its product, sums and
       held registers).

Register bits
~~~~~~~~~~~~~

The flops and clock gates of each unit, by function, as the netlist has them:

====================  ======  ========  ======  =============  =========  =====  ======
unit                  delay   pipeline  FIFO,   configuration  counters,  clock  total
                      lines             lists                  control    gates
====================  ======  ========  ======  =============  =========  =====  ======
ingest                        74                246            34         4      358
banks                         1,104                            21         8      1,133
sequencer                     43        512                    40         9      604
reference generator           389                              12         3      404
lane                  8,670   1,019                            82         2      9,773
combiner                      355                              27         1      383
peak picker                   911       218                    105        3      1,237
canceller                     2,208                            101        25     2,334
report                                  1,037                  15         17     1,069
top                                                            2                 2
total                 8,670   6,103     1,767   246            439        72     17,297
====================  ======  ========  ======  =============  =========  =====  ======

The lane's delay lines are the feedback lines of its eight butterflies, 255 words of 34 bits,
and half of the block's flops. They need no inverters, because every second word is held
inverted. The banks' pipeline is the registers on both sides of the eight macros (8 x 138 bits),
and the canceller's is mostly its six multipliers' stages (1,442 bits).

Estimate per unit
~~~~~~~~~~~~~~~~~

The rules above give these cells per class:

====================  ======  ===========  =========  ======  ==========  =====  =======  ========  ======
unit                  flops   multipliers  adders,    tables  selects,    other  derived  measured  diff.
                                           compares           holds,
                                                              inverters
====================  ======  ===========  =========  ======  ==========  =====  =======  ========  ======
ingest                358                  136                371                865      937       -7.7%
banks                 1,133                                   2,376              3,509    3,602     -2.6%
sequencer             604                  110                488         40     1,242    1,242     0.0%
reference generator   404     528          510        4,277   846                6,565    6,554     +0.2%
lane                  9,773   10,944       2,790      1,132   694                25,333   25,782    -1.7%
combiner              383                  366                889                1,638    1,737     -5.7%
peak picker           1,237                1,478      118     2,176              5,009    5,115     -2.1%
canceller             2,334   16,666       3,148              952                23,100   23,276    -0.8%
report                1,069                40                 611         16     1,736    1,798     -3.4%
top                   2                                                   19     21       21        0.0%
total                 17,297  28,138       8,578      5,527   9,403       75     69,018   70,064    -1.5%
====================  ======  ===========  =========  ======  ==========  =====  =======  ========  ======

"Other" is the sequencer's state logic (assumed), the report FIFO's write decode and, in the
top, its own 19 cells as the netlist has them (a tie cell and 16 buffers on ``scan_out``, and
two inverters).

The items behind each row, with the first estimate and the measured count:

.. list-table::
   :header-rows: 1
   :widths: 16 54 10 10 10

   * - unit
     - datapath
     - derived
     - first estimate
     - measured
   * - ingest
     - 358 flops, of which 246 hold the configuration. 279 pass-through inverters, 92 reset
       values, legality checks and two counters.
     - 865
     - 2,000
     - 937
   * - banks
     - 1,133 flops, 592 inverters to the macro pins, 512 held read bits, write and address
       selects (248 bits), read return of 2 x 64 bits from 8:1.
     - 3,509
     - 1,500
     - 3,602
   * - sequencer
     - 604 flops, of which 512 are the lane FIFO (8 x 64). FIFO read of 64 bits from 8:1, zero
       fill, word half and report selects.
     - 1,242
     - 1,000
     - 1,242
   * - reference generator
     - 404 flops. 20 table lookups: 3 phasor (139 x 32), 2 twiddle (256 x 32), 3 inverse
       (139 x 8) and 12 in the three index units. Five 8 x 8 products (two to the low byte only),
       389 held bits.
     - 6,565
     - 2,500
     - 6,554
   * - lane
     - 9,773 flops, of which 8,670 are delay lines. Complex multipliers of 16 x 16 and
       3 x 17 x 17 (4,492 pp bits), power (306 pp bits and a 3-operand sum of 32 bits),
       8 butterflies with 32 adders of 18 bits, 3 twiddle tables.
     - 25,333
     - 28,000
     - 25,782
   * - combiner
     - 383 flops, 289 held bits, two saturating adds of 32 bits, word and write selects.
     - 1,638
     - 1,500
     - 1,737
   * - peak picker
     - 1,237 flops. Ten compares of 32 bits, 347 bits of 3:1 and 4:1 selects with hold, 327
       further held bits, the threshold's 25-bit shift-add, the window map (two tables of 128
       words, seven adders, three compares).
     - 5,009
     - 2,500
     - 5,115
   * - canceller
     - 2,334 flops. Complex multipliers of 2 x 16 x 16 and 4 x 18 x 17 (6,944 pp bits), 8 gain
       scalings (4 operands of 35 bits), 8 accumulators of 26 bits, 4 saturating 3-operand
       subtractions of 20 bits.
     - 23,100
     - 11,000
     - 23,276
   * - report
     - 1,069 flops, of which 1,037 are the FIFO and head (17 x 61). FIFO read of 61 bits from
       16:1, 62 port inverters.
     - 1,736
     - 1,500
     - 1,798
   * - top
     - reset registers, ``scan_out`` tie and buffers
     - 21
     -
     - 21
   * - total
     -
     - 69,018
     - 51,500
     - 70,064

The measured count is 36% above the first estimate. The lane came in 8% under its own figure,
and the rest of the difference lies in four units:

- The canceller's six complex multipliers alone take 16,700 cells of logic. The gain products
  are 18 by 17 bits, and each multiplier registers its eight half products so that one adder
  serves both the estimate and the subtraction. Gain scaling and accumulation add 2,800 cells
  more.
- In the reference generator, tables take 4,300 of the 6,550 cells. Each of the canceller's two
  users needs its own lookups in every cycle, beside the lane's, and each of the three index
  units has four tables and an 8 x 8 product of its own.
- The peak picker carries 32-bit values and their window neighbours through five stages (1,237
  flops), with ten 32-bit compares and about 2,200 cells of selects and holds.
- In the banks, each of the 1,104 register bits at the macro ports costs an inverter or a hold
  select as well.

Memories
--------

Every SRAM has one owner in each cycle. Ingest owns the capture set. In the process set, the
lane reads SRAM p only while antennas 2p and 2p + 1 are searched, and the canceller owns every
other SRAM of the set. An assertion checks that no SRAM has two requesters in one cycle.

The PDP is a two-port register file of 128 words of 64 bits. Its read and write clocks come from
the combiner's clock, each through a gate of its own (see Macro clocks). Word w holds bin 2w in bits 31:0 and bin 2w + 1 in bits 63:32. A read and a write of
the same word in one cycle return the old word. The design never relies on that case.

Every SRAM input comes from a register, and every SRAM output goes straight into a register. A
bank read issued in cycle t returns its word in cycle t + 3.

Floorplan
---------

The die is 221.94 x 147.96 um (3:2), sized at the RTL freeze for 53% starting utilization, and
stays so for every later release. The eight bank SRAMs stand in pairs on the north and south
edges, pin edges facing each other across a 14.5 um channel, and the PDP register file stands
in the middle at 65% of the core width. Samples and scan inputs enter on the west edge, reports
and scan outputs leave on the east edge, and ``clk``, ``rst_n`` and ``scan_en`` come from the
north. Signals route on M2 to M7, and the supply grid owns M8 and M9.

Spare cells
~~~~~~~~~~~

From release 2.1 the layout carries spare cells in its base layers, so that a fix found after
the masks are made can be wired in metal alone. A late fix of this block is expected to touch a
few control signals at several places, such as the ten macro clock gates, and a handful of gates
at each. Each place then needs a small set of logic within a short wire, which sets the number
of clusters, while the size of one fix sets what a cluster holds.

We place 120 clusters of 14 cells. Every cell is LVT, which serves both a setup repair and, with
the wires to reach it, a hold repair.

=========================  =====  ==============================================
cell                       count  use
=========================  =====  ==============================================
``INVx2``                  2      inversion, and the select of a multiplexer
``BUFx2``                  2      buffering and hold delay
``NAND2x1``, ``NOR2x1``    1, 1   gating
``AND2x2``, ``OR2x2``      1, 1   gating
``XOR2x1``                 1      parity and compare
``AO22x1``                 1      2:1 multiplexer with one inverter (the kit has no multiplexer cell)
``AOI21x1``, ``OAI21x1``   1, 1   complex gating
``DFFHQNx1``               1      a new register
``TIELOx1``                1      ties every input of the cluster low
=========================  =====  ==============================================

A cluster takes 1.49 um2, and the 120 clusters take 178.5 um2, 1.4% of the standard-cell area
at placement (12,765 um2), which is inside the 1 to 2% that a late fix is expected to need.
Each cluster serves about 265 um2 of core on average, a square of 16 um.

The clusters follow the logic. After global placement the core is cut across its longer side
where the placed cell area splits in the ratio of the clusters on each side, until each region
holds one cluster, which is set at the placed cell nearest to the region's centre of area. The
detailed placement then makes the cells legal beside the logic. On the placed layout every
standard cell has a cluster's tie cell within 28 um (x plus y). Macros and their halos get none.

Every input of a spare, the flip-flop's clock and data included, is tied to the cluster's
``TIELOx1``, and every output is left open. The cells are named ``spare_cNNN_KIND`` (``NNN`` the
cluster, ``KIND`` as inv_a, buf_a, nand2, nor2, mux, flop, tie) and the tie nets
``spare_cNNN_low``, so that reports, cell counts and the sign-off's frozen tables find them by
name. The gates and tie cells are dont_touch, so no repair sizes, moves or removes them. The
flip-flops are left free, because the clock tree builder stops on a dont_touch flip-flop, and
nothing drives them. Cell counts are given without the spares and with them.

Compact derivative
~~~~~~~~~~~~~~~~~~

Release 3.0 is a compact derivative of release 2.1 for a second SoC. It has release 2.1's
function, ports, pin edges and pin order, memories and layers on a smaller outline, and it is a
full-mask layout made anew. Its RTL is release 2.1's, the frozen RTL with ECO 1's patches applied
to a copy, with no other change. make builds it with ``VARIANT=compact`` from the settings in
``flow/compact/`` into its own folder, and it is signed off at both grades with
``signoff/prach_compact.toml`` and ``signoff/prach_1g2_compact.toml``.

===================================  ==============================  ==============================
figure                               release 2.1                     release 3.0
===================================  ==============================  ==============================
die (um)                             221.94 x 147.96, 32,838 um2     204.93 x 136.62, 27,998 um2
core (um)                            218.70 x 145.80, 31,886 um2     201.69 x 134.46, 27,119 um2
starting utilization                 52.9% (cells at RTL freeze)     62.1% (10,938.6 um2 of cells)
placement density target             0.60                            0.75
bank channel between pin edges       14.5 um                         20.9 um (pairs 0, 2), 18.2 um
                                                                     (pairs 1, 3)
register file                        R0 at (143.802, 57.168), pins   MY at (132.894, 51.504), pins
                                     west                            east
M9 strap pairs (VSS, then VDD)       5.4 um apart, first VSS 2.7 um  5.389 um apart, first VSS 1.0 um
                                     inside the core                 inside the core
west pins (y, M4, 0.384 um pitch)    58.056 to 89.928                52.368 to 84.240
east pins (y, M4, 0.384 um pitch)    58.236 to 89.724                52.566 to 84.054
north pins (x, M5, 2.016 um pitch)   108.954 to 112.986              100.449 to 104.481
===================================  ==============================  ==============================

The outline keeps 3:2 and release 2.1's margins of 1.62 and 1.08 um around the core. At 62%
starting utilization the die is 27,998 um2, 14.7% below release 2.1's and 502 um2 inside the
28,500 um2 limit. The pins keep their edges and order: samples and scan inputs are centred on the
band between the two bank rows on the west edge, reports and scan outputs on the height of the
east edge, and ``clk`` at the middle of the north edge with ``rst_n`` and ``scan_en`` beside it.

The floorplan was designed again from the data flow and from release 2.1's congestion, and judged
in trial placements and global routes (record "Release 3.0 trials"):

- The bank pairs stand as before on the north and south edges, set A flush with the core's west
  edge. The channels are at least 17 um, against 14.5 um, because at 14.5 um the pair logic and
  the canceller's multipliers left placement 62 ps short at 833 ps, and 17 um gave 14 ps. The
  rules below widen them to 20.9 and 18.2 um.
- No M9 strap crosses the 0.5 um strip inside an SRAM's pin edge. Release 2.1's grid put a stack
  of vias on the VSS pin of two bank SRAMs right at their pin edge, 39 nm from the ends of pin
  wires (the deck's M4.S.2 asks 40 nm), and its vias took the M6 tracks where the wires turn into
  the pins. The floorplan moves a macro east by whole sites until its pin edge is clear.
- The register file is mirrored so that its pins face east. Its only users, the combiner and the
  peak picker, are placed east of it (median x 149 and 144 um against the file's 133 to 141 um),
  and with the pins west their wires crossed the file on M6 and overflowed at its pin edge, as in
  release 2.1. The rail stubs on its pin side (2.61 um) are kept free of cells as before. The
  file also stands where the nearest M5 track lies 18 to 26 nm inside its pin edge (26 nm), as
  on release 2.1's file (18 nm): with a track over the outer part of its 24 nm pins, the router
  took them by vias whose M4 pads came too close to the ends of the file's supply pins.
- The halos stay 5 um on the sides without pins, and the rows beyond a halo start within 1 um of
  a strap pair (see below).

The supply grid keeps release 2.1's kinds of strap: M9 pairs of 0.8 um, M8 at 10.8 um and stacks
of four cut columns from the SRAMs' M4 pins. The M1 rails take supply only at the M9 pairs, so a
row that starts or ends far from a pair feeds its end cells from one side over a long rail. With
release 2.1's 5.4 um pitch on this core, the first layout left 4.6 um of VSS rail beyond the last
pair at the east edge and 4.8 um of VDD rail in the rows beyond the halos of ``u_set_b_1`` and
``u_set_b_3``, and dropped 2.30% (VDD) and 2.04% (VSS) at 1.2 GHz, over the 2% limit. The pairs
are therefore laid for this core: 38 pairs 5.389 um apart, (201.69 - 1.3 - 2 x 0.5) / 37, from
1 um inside its west edge (so that pair 0's pin edge at the core's edge stays clear), which puts
the outer straps 1.0 um and 0 um inside the core's edges. The floorplan also moves each macro by
whole sites until the rows beyond its halo start within 1 um of a pair. Stacks of two columns on
the SRAMs, tried to free M5 to M7 over the macros, gave more overflow, not less, and were not
kept.

The 120 spare-cell clusters follow release 2.1's plan (kinds, ``spare_cNNN_KIND`` names, clusters
by the placed logic's density). The farthest standard cell from a cluster is given in the record
of the release.

Hold repair mends only the ends under its margin at each stage (10 ps at the clock tree, 5 ps at
global route, 13.5 ps in the hold ECO on extracted wires), and the hold ECO keeps 25 ps of setup.
Release 2.1's repair also padded every end up to about 19 ps, which gave 79% of its 2,739 hold
buffers. The stages on extracted wires read the wires before the constraints, as sign-off does,
so that the port budgets count from the extracted clock arrival. The layout's repairs may not
turn a scan flop into SLVT, because an SLVT flop's clock to output at FF is 9 ps below RVT's and a
third of the scan hops that SLVT flops launched took hold buffers.

Clocking, reset and test
------------------------

The block has one clock, ``clk``, and is made in two speed grades on one layout: 1.2 GHz
(833 ps) and 1.0 GHz in functional mode, and 100 MHz in scan shift for both. The layout is
closed at 833 ps and signed off at both periods. The grades differ in nothing but the period:
port budgets (400 ps on samples, 500 ps on reports), uncertainty, derates, clock tree limits
and the schedule are the same, so an occasion takes 35,807 cycles at either grade and 29.8 us
at 1.2 GHz. Both SRAM types are clocked by ``clk``, and no path needs a multicycle or
false-path exception.

=========  ===========  ============================  =====================
grade      period (ps)  sign-off configuration        flow
=========  ===========  ============================  =====================
1.2 GHz    833          ``signoff/prach_1g2.toml``    closed at this period
1.0 GHz    1000         ``signoff/prach.toml``        judged on that layout
=========  ===========  ============================  =====================

The faster grade is met by threshold choice and sizing. Synthesis and the layout's repairs may
take SLVT cells beside RVT and LVT, within 25% of the cells. No register, stage or cycle was
added for it (run record "Speed grade trial at 833 ps").

Clock gates are the kit's integrated clock gate behind the ``prach_clock_gate`` wrapper, at most
two levels deep: one per unit, and one per IFFT stage pair or multiplier pipeline below it. For
the registers, the wrapper's test enable is ``scan_en``, and it holds the gate open while the
internal reset is active, so that a synchronous reset reaches every register behind a closed
gate. The SRAM macros have gates of their own, set out below. At idle the lane, canceller,
combiner and peak picker clocks are stopped, every SRAM's enable is low and no SRAM clock pin
toggles.

The RTL's assertions state what holds in the states that functional operation reaches from
reset. Scan shift steps every unit with its register clock gates open, and the state it leaves
stays arbitrary until the next reset, so no assertion is checked from an edge with ``scan_en`` at
1 until the next internal reset. That bookkeeping is simulation code, which synthesis does not
read.

Macro clocks
~~~~~~~~~~~~

Each SRAM clock pin has a clock gate of its own, which passes an edge only when the macro samples
an access on it. The gate's enable is the register that the macro samples on that edge, so the
pin toggles on its access cycles alone. The SRAM models and views charge energy on every clock
edge whatever the enable says, and the gates remove that charge on the idle cycles.

=================  =========  ================  ===========================  ================
macro              clock pin  gate              enable (macro pin)           gate's clock
=================  =========  ================  ===========================  ================
bank SRAM (eight)  ``clk``    ``u_macro_gate``  ``chip_enable`` (``ce_in``)  ``clk``
PDP read port      ``rclk``   ``u_read_gate``   ``ren`` (``ren_in``)         combiner's clock
PDP write port     ``wclk``   ``u_write_gate``  ``wen`` (``wen_in``)         combiner's clock
=================  =========  ================  ===========================  ================

The registers around each macro are as before. The chip enable and the port enables are
registered in front of the macro. A bank's read word stays on the macro output until the read
data register takes it, and the PDP's read word stays on its output until the next read. A
macro does nothing on an edge with its enable low, so the gates change no data and no cycle.

- Reset. The enable registers clear on the first edge of reset. A macro is clocked on that edge
  only if an access was registered before it, and never again until reset ends. A write so
  registered lands in the array. A bank read so registered is dropped, because the read data
  register is not loaded after a reset edge, and ``rdata`` keeps the word of the read before.
- Scan shift. The macro gates' test pins are tied low, and from release 2.1 each gate's enable is
  its enable register and not ``scan_en``, so no macro clock pin toggles while ``scan_en`` is 1
  and shift never writes the memories. The shift mode does not hold ``scan_en`` constant, so the
  paths from ``scan_en`` to the gates' enables are timed at every corner like the rest. Release
  2.0 and earlier clocked a macro in shift on every edge where its enable register, a scan flop,
  held a 1, which wrote shifted data at shifting addresses into the memories. Release 2.1 closes
  that with a metal-only fix (ECO 1) on its base layout, which is release 2.0's with spare cells
  added (Spare cells). No memory contents are kept across a scan test, and the reports after a reset do not
  depend on them.
- Capture. ``scan_en`` is 0 and each gate follows its enable register, so a capture edge clocks
  exactly the macros whose enable register was loaded with a 1.

The wrappers add ten gates, one cell each. In the layout each gate stands at its macro's clock
pin, and the macro's clock branch starts there: the branch from the tree to the gate's clock pin
sets the pin's lead over its launching registers. The two PDP gates are clocked through a copy of
the combiner's gate placed beside them, because the combiner's own gate is too late in the tree
for that lead.

``rst_n`` is registered once, and the internal reset is a second register. The port drives only
that first register and the two handshake output registers, which it clears on the edge that
samples it low, so no combinational path runs from ``rst_n`` to an output. The minimum reset length is four cycles, which covers the two
register stages and the clock gates' opening.

Every flip-flop is replaced by a scan flip-flop after the floorplan, and the flip-flops are
stitched into 16 chains by location after a first global placement. Once the clock tree is
built, the chains are stitched again by clock leaf, so that consecutive flops share a clock net
and a scan hop needs no hold buffer. In scan shift ``scan_en`` is 1 and ``rst_n`` is held high,
and ``scan_en`` is timed at the shift clock, so it changes only at the shift rate.

SRAM inputs come straight from registers, and SRAM outputs go straight into registers. The bank
macros need 50 ps of hold at their inputs, which is met by clocking their clock pins about 35 ps
earlier than the registers that launch into them, inside the 80 ps skew budget. The branch that
sets this lead ends at each macro's own clock gate. The flow aims each lead at 35 ps and sizes
a branch again where its routed lead leaves 30 to 40 ps. On the routed layout each lead must lie
within 25 to 45 ps at every corner. At 833 ps the SRAM paths leave that much room: the writes
into the macros keep over 440 ps of setup at SS, and the hold ECO meets hold into them at FF
with fewer buffers than a 30 ps lead needed at 1.0 GHz (run 32).
