Mutant survivors
================

Release 1.2's default mutant draw meets the sign-off bars on the locked bench (27 of 30 and 20
of 20), and so did the draw with seed 1. We drew seeds 2 and 3 as well, on the RTL of release
1.2, to see how far the bench reaches beyond those two draws. The draw with seed 3 caught only
25 of 30 on the locked bench, one short of the bar. Since the locked bench's list of cases is
fixed, the better tests went into a second list of model cases (the notes "Extra test cases"),
which the same testbench plays and which sign-off counts for coverage and mutants but not at a
release.

Each survivor was traced in the RTL to what it changes. Where an input sequence could show it
at the ports, a case was built from the reference model and run against the mutated design.
Where none could, the reason is given below. Some of those reasons rest on a proof, the others on
reasoning alone.

Runs
----

Runs 26 to 29 are ``signoff run --only bench,coverage,mutants`` on commit 1b14c4d, one for each
draw, with the five extra cases. The locked-bench figures are the runs' own "by the design's own
bench alone" notes, and they match the earlier draws that had no extra cases.

=========  ==========  ===============================  ===============================
run        draw        locked bench, all / control      with the extra cases
=========  ==========  ===============================  ===============================
29         default     27 of 30, 20 of 20               27 of 30, 20 of 20
26         seed 1      28 of 30, 16 of 20               29 of 30, 16 of 20
27         seed 2      27 of 30, 15 of 20               28 of 30, 16 of 20
28         seed 3      25 of 30 (bar 26), 17 of 20      28 of 30, 19 of 20
=========  ==========  ===============================  ===============================

Line and branch coverage stays at 99.6% and 99.5% on the locked bench alone. Each run took 5
to 6 minutes at six threads.

Survivors caught by new cases
-----------------------------

=====  =======  ==========================================  =============================
draw   mutant   what it changes                             caught by
=====  =======  ==========================================  =============================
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
=====  =======  ==========================================  =============================

Mutant 101 is the one closest to a design fault. The locked case ``backpressure`` reaches the
same state, a report stall at the end of a root's profile, and the mutant then starts the next
root early. There the held detection is far above both roots' thresholds and is not among the
users cancelled, so no beat changes. In ``peak_stall_handover`` the held detection is the
strongest user, so the mutant lists it under the wrong root.

Mutants 20 and 8 change a result by one unit only at an exact rounding tie, which random scenes
seldom reach. The case trims the model's samples so that the second user's gain estimate ends
on a tie on every antenna.

Survivors that no case can catch
--------------------------------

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
1        92       the third cancel mark's entries also loaded   reasoning: copies an entry pair
                  at the first two marks                        that is already valid
1        96       the held detection's reject flag cleared      reasoning: read only while the
                  when a root starts                            held detection is valid, which
                                                                reloads it
1        105      the sequencer's fourth read stage not reset   reasoning: a reset of 4 edges or
                                                                more clears it from the third
1        107      the first reference user's operand            not seen at the canceller's
                  registers loaded on every enabled edge        sampling points in a lockstep
                                                                simulation of 2,000,000 cycles
2        23       bit 1 of the canceller's issue pair           a k-induction proof on a copy of
                  inverted on every edge                        the counter's lines (not kept)
2        31       the canceller's gain load set by reset        reasoning: the start edge loads 0
                                                                before any multiply samples
2        110      bit 4 of the threshold multiply counter's     reasoning: the count takes other
                  decrement inverted                            values but reaches 0 after
                                                                exactly 16 edges
2        90, 92,  a bank's read-pending flag set by reset or    reasoning: every consumer samples
         107      held at 1                                     the read word three cycles after
                                                                its request, when the flag is 1
                                                                in both designs
3        13       the same flag of another bank set by reset    reasoning: as for 90
3        26       the third mark's second index written into    reasoning: only search 3 reads
                  entry 1                                       the list after the third mark,
                                                                and no mark follows it
3        105      entry 5's index also loaded at the first two  reasoning: the entry is not valid
                  marks                                         then, and the third mark loads it
=======  =======  ============================================  ==================================

The proofs of mutants 6, 11 and 28 are kept in the project (the notes "Mutant proofs") and run
in CI on the current RTL. The lockstep simulation of mutant 107 and the proof of mutant 23 were
scratch work outside the project and were not kept. The other reasons were worked out from the
RTL and the mutated netlist and were not proved. For the read-pending mutants, a reset was also
placed at 160 points of an occasion with cancel passes, against all four, and every run passed.

What is open
------------

- On the locked bench alone, the draw with seed 3 misses the "all" bar (25 of 30 against 26).
  The release counts the default draw, which meets both bars.
- Eleven survivors rest on reasoning alone, mutant 107 of seed 1 on simulation, and mutant 23
  of seed 2 on a proof that was not kept.
- No other seeds were drawn.
