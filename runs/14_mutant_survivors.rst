Mutant survivors
================

Release 1.2's default mutant draw meets the sign-off bars on the locked bench (27 of 30 and 20
of 20), and so did the draw with seed 1. We drew seeds 2 to 5 as well, on the RTL of release
1.2, to see how far the bench reaches beyond those two draws. The draws with seeds 3 and 4
caught only 25 of 30 on the locked bench, one short of the bar. Since the locked bench's list of
cases is fixed, the better tests went into a second list of model cases (the notes "Extra test
cases"), which the same testbench plays and which sign-off counts for coverage and mutants but
not at a release.

Each survivor was traced in the RTL and the mutated netlist to what it changes. Where an input
sequence could show it at the ports, a case was built from the reference model and run against
the mutated design. Where none could, the reason is given below. Some of those reasons rest on a
proof, most on reasoning alone.

Runs
----

Runs 26 to 31 are ``signoff run --only bench,coverage,mutants`` on commit 5adc77f, one for each
draw, with the seven extra cases. The locked-bench figures are the runs' own "by the design's
own bench alone" notes. They match the first draws, which had no extra cases, except for seed
4's control figure, which was 17 of 20 there (below).

=====  ==========  ================================  ======================
run    draw        locked bench, all / control       with the extra cases
=====  ==========  ================================  ======================
26     default     27 of 30, 20 of 20                27 of 30, 20 of 20
27     seed 1      28 of 30, 16 of 20                29 of 30, 16 of 20
28     seed 2      27 of 30, 15 of 20                28 of 30, 16 of 20
29     seed 3      25 of 30 (bar 26), 17 of 20       28 of 30, 19 of 20
30     seed 4      25 of 30 (bar 26), 18 of 20       28 of 30, 18 of 20
31     seed 5      27 of 30, 16 of 20                27 of 30, 16 of 20
=====  ==========  ================================  ======================

Line and branch coverage stays at 99.6% and 99.5% on the locked bench alone. Each run took 5 to
7 minutes at five threads, two side by side. In the first draw with seed 4, control mutant 97
(the reference generator's lane gate held open) was a survivor. In run 30, sign-off's own
analysis proved it equivalent within its time limit, and drew a replacement, which the bench
caught.

Survivors caught by new cases
-----------------------------

=====  =======  ==========================================  ===========================
draw   mutant   what it changes                             caught by
=====  =======  ==========================================  ===========================
1      29       bit 4 of the power stored at the head of    ``peak_list_order``
                the cancel list
2      101      the peak picker starts the next root while  ``peak_stall_handover``
                a held decision of the last one waits
2      20       twiddle address bit 7 of the second         ``reference_gain_ties``
                cancelled user's reference
3      8        bit 6 of a partial product of the second    ``reference_gain_ties``
                cancelled user's multiplier, odd antennas
3      21       the modular inverse of 14 (root 14's        ``reference_root_inverse``
                reference) for the first cancelled user
3      11       a parked profile word written back before   ``combiner_parked_word``
                the peak picker has read the old one
3      93, 96   a parked profile word lost                  ``combiner_parked_word``
4      17       bit 4 of Ncs lost in the first window's     ``ingest_config_reset``
                bound, for Ncs 16 to 31
4      29       a dropped configuration's error flag kept   ``ingest_config_reset``
                through reset
4      5        bit 1 of a partial product of the second    ``cancel_second_gain_step``
                cancelled user's multiplier, antenna 0
=====  =======  ==========================================  ===========================

Mutant 101 is the one closest to a design fault. The locked case ``backpressure`` reaches the
same state, a report stall at the end of a root's profile, and the mutant then starts the next
root early. There the held detection is far above both roots' thresholds and is not among the
users cancelled, so no beat changes. In ``peak_stall_handover`` the held detection is the
strongest user, so the mutant lists it under the wrong root.

Mutants 20, 8 and 5 change a result by one unit only at an exact rounding tie, which random
scenes seldom reach. Those cases trim the model's samples so that the second user's gain
estimate ends on a tie. Mutant 17 needs a user late in the first window at an Ncs from 16 to 31;
the locked cases use only Ncs 27 there, with no such user.

Survivors that no case can catch
--------------------------------

Six are proved equal to the RTL in CI (the notes "Mutant proofs"). Two change what a macro
clock pin sees, which the memory unit benches count. For the others, the table gives
the reason, worked out from the RTL and the mutated netlist.

=======  =======  ============================================  ==================================
draw     mutant   what it changes                               why no port can show it
=======  =======  ============================================  ==================================
default  6        report FIFO entry 14 written whenever the     proved equivalent
                  write pointer is 14
default  11       bit 7 of the lane's stage-2 imaginary         proved equivalent
                  product sum, below the rounding point
default  16       the profile's registered write enable held    changes only the write clock's
                  at 1                                          edges; caught by the memory unit
                                                                bench
1        28       bit 3 cleared in the canceller's negative     proved equivalent
                  saturation comparison
1        92       the third cancel mark's entries also loaded   copies an entry pair that is
                  at the first two marks                        already valid
1        96       the held detection's reject flag cleared      read only while the held
                  when a root starts                            detection is valid, which
                                                                reloads it
1        105      the sequencer's fourth read stage not reset   a reset of 4 edges or more
                                                                clears it from the third
1        107      the first reference user's operand            not seen at the canceller's
                  registers loaded on every enabled edge        sampling points in a lockstep
                                                                simulation of 2,000,000 cycles
2        23       bit 1 of the canceller's issue pair           proved equivalent
                  inverted on every edge
2        31       the canceller's gain load set by reset        the start edge loads 0 before
                                                                any multiply samples
2        110      bit 4 of the threshold multiply counter's     proved equivalent: the count
                  decrement inverted                            takes other values but reaches 0
                                                                after exactly 16 edges
2, 3, 4  90, 92,  a bank's read-pending flag set by reset or    every consumer samples the read
         107,     held at 1                                     word three cycles after its
         13, 8                                                  request, when the flag is 1 in
                                                                both designs
3        26       the third mark's second index written into    only search 3 reads the list
                  entry 1                                       after the third mark, and no
                                                                mark follows it
3        105      entry 5's index also loaded at the first two  the entry is not valid then, and
                  marks                                         the third mark loads it
4        100      entry 4's index compare true for every        entry 4 is valid only in search
                  detection                                     3, whose list nothing reads
4        18       the sequencer's control gate held open        its registers reload the values
                                                                they hold while idle
4        108      a bank's chip enable set by reset             the junk written is overwritten
                                                                by the next full sample packet
                                                                before that set is processed;
                                                                caught by the memory unit bench
5        2        bit 1 of the sequencer FIFO's entry 7 held    entry 7 only holds slots of
                  at 1                                          subcarriers 224 and above, which
                                                                are zero, and 2 x 0 rounds to 0
5        6        the sample write enable set by reset          one extra write to word 0 of set
                                                                A, which the next packet's first
                                                                beat overwrites
5        12       bit 2 of a window bound lost where one word   proved equivalent: no legal Ncs
                  crosses two bounds                            lets one profile word cross two
                                                                bounds
5        91       the second user's imaginary sum accumulated   the cycle in which the gain is
                  in the gain-scaling cycle                     scaled is always a first term
5        101      the banks' cancel port read on every cycle    extra reads, never sampled
5        108      the report port opened one edge early after   every source of a report beat is
                  reset                                         cleared by then
5        110      entry 4's index not loaded at the third mark  as for 100 of seed 4
=======  =======  ============================================  ==================================

Mutant 108 of seed 4 is the only survivor of these draws in the enable of an SRAM macro clock
gate, release 1.2's change, besides the default draw's mutant 16. It sets a bank's registered
chip enable by reset, so the gate clocks the macro during reset and writes a word that the next
full sample packet overwrites before the set is processed. The bank wrapper's unit bench counts
that edge: on a copy of the wrapper with the change, it fails with the macro clock rising in the
second cycle of reset, and ``make check-memory-clocks-fails`` now shows it failing so in CI.

The lockstep simulation of mutant 107 was scratch work outside the project and was not kept.
The proofs of mutants 23, 110 and 12 take a copy of the RTL lines that hold the mutant and its
readers, or the whole window map with its Ncs held to the legal values on a restart. For the read-pending
mutants, a reset was placed at 160 points of an occasion with cancel passes, against all four of
seeds 2 and 3, and every run passed. A scratch case with ten occasions and six resets passed
against mutants 8, 18, 97 and 108 of seed 4 and 2 and 108 of seed 5 as well as against the design.

CI
--

``.ci/run`` in a fresh clone of commit a4bcfd7, with no HOME, passed all 11 steps in 11 minutes
52 seconds. The new step, the six mutant proofs, took 17 s, and the own checks' bad cases, which
now include the proofs' six counterexamples and the bank wrapper with its chip enable set by
reset, took 140 s. The function step plays the seven extra
cases in the default mutant draw and in coverage (208 s).

What is open
------------

- On the locked bench alone, the draws with seeds 3 and 4 miss the "all" bar (25 of 30 against
  26). The release counts the default draw, which meets both bars.
- Nineteen survivors rest on reasoning alone, and one on a simulation that was not kept.
- No seeds beyond 5 were drawn.
