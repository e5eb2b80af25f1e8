Solwezi-PRACH interface
=======================

The block has one clock, one synchronous reset, an AXI4-Stream slave for samples and
configuration, an AXI4-Stream master for reports, and scan ports. Everything here is seen at the
ports, and is enough to verify the block from outside.

Ports
-----

=================  ====  =====  ====  ==============================================================
port               dir   width  edge  function
=================  ====  =====  ====  ==============================================================
``clk``            in    1      N     core clock, 1.2 GHz or 1.0 GHz by grade; scan shift at 100 MHz
``rst_n``          in    1      N     synchronous reset, active low
``s_axis_tdata``   in    64     W     sample or configuration beat
``s_axis_tvalid``  in    1      W     beat offered
``s_axis_tlast``   in    1      W     last beat of a packet
``s_axis_tuser``   in    1      W     on a packet's first beat, 1 marks a configuration packet
``s_axis_tready``  out   1      W     beat accepted; a register output
``m_axis_tdata``   out   64     E     report beat
``m_axis_tvalid``  out   1      E     report offered; a register output
``m_axis_tlast``   out   1      E     closing beat of an occasion
``m_axis_tready``  in    1      E     report taken
``scan_en``        in    1      N     scan shift enable; 0 in functional operation
``scan_in``        in    16     W     scan chain inputs
``scan_out``       out   16     E     scan chain outputs
=================  ====  =====  ====  ==============================================================

A beat transfers on a rising edge of ``clk`` at which both valid and ready are 1. Both streams
follow AXI4-Stream, with the reset exception below.

Reset
-----

``rst_n`` is sampled on every rising edge. It must be held low for at least 4 consecutive edges.

- On the edge that samples ``rst_n`` low, ``s_axis_tready`` and ``m_axis_tvalid`` go to 0, and
  stay 0 until the logic has left reset. A transfer on that same edge completes normally, and is
  then lost with the rest of the state.
- If ``rst_n`` is first sampled low on edge X and first sampled high again on edge E, the logic
  is reset on edges X + 2 to E + 1. Every register that matters is cleared then, including those
  behind clock gates, which are held open during reset.
- If ``rst_n`` is first sampled high on edge E, ``s_axis_tready`` is 1 from edge E + 2 on, so a
  beat offered then transfers on edge E + 3. ``m_axis_tvalid`` stays 0 until an occasion
  reports.

A reset discards the occasion in process and the one being captured, the report beats still in
the FIFO, the configuration (which returns to its defaults), the error flags and the occasion
number. Detection beats of a discarded occasion that have already left stay delivered, and its
closing beat is never sent, so the report sink drops what it has received since the last closing
beat when the block is reset.

Sample packets
--------------

A sample packet (``tuser`` = 0 on its first beat) has exactly 556 beats, with ``tlast`` on the
last one only. It carries antenna pair 0 for subcarriers 0 to 138, then pairs 1, 2 and 3. Beat
``139 p + k`` holds subcarrier k of pair p:

=======  ==========================================
bits     field
=======  ==========================================
15:0     I of antenna 2p (Q1.15)
31:16    Q of antenna 2p
47:32    I of antenna 2p + 1
63:48    Q of antenna 2p + 1
=======  ==========================================

``s_axis_tready`` is 1 for every beat except two. The 556th beat of a sample packet waits until
the processor is idle, whether or not it carries ``tlast``. The processor is idle once the closing
beat of the occasion in process has entered the report FIFO, whatever the FIFO still holds, and a
waiting 556th beat transfers on the second edge after that entry. ``s_axis_tready`` is also 0 for
one cycle after the last beat of any packet. A packet that ends early (``tlast`` before
beat 556), or whose 556th beat has no ``tlast``, is dropped: the block discards beats up to and
including the next ``tlast``, raises the sample error flag, and starts no occasion.

Configuration packets
---------------------

A configuration packet (``tuser`` = 1 on its first beat) has exactly 2 beats, with ``tlast`` on
the second. ``tuser`` on later beats is ignored. Reserved bits are ignored.

=====  =======  ================  =====================================================  =======
beat   bits     field             legal values                                           default
=====  =======  ================  =====================================================  =======
0      2:0      root count        1 to 4                                                 1
0      15:8     root 0            1 to 138                                               1
0      23:16    root 1            1 to 138, checked when root count > 1                  1
0      31:24    root 2            1 to 138, checked when root count > 2                  1
0      39:32    root 3            1 to 138, checked when root count > 3                  1
0      46:40    Ncs               0, 2, 4, 6, 8, 10, 12, 13, 15, 17, 19, 23, 27, 34,     13
                                  46, 69
0      49:48    pass limit        0 to 3                                                 0
1      15:0     threshold scale   any (unsigned Q8.8)                                    0x0800
1      47:16    power floor       any (unsigned)                                         0
=====  =======  ================  =====================================================  =======

A packet of the wrong length, or with an illegal field, is dropped whole and raises the
configuration error flag. A legal packet replaces the configuration in force when its last beat
transfers.

An occasion uses the configuration in force when its sample packet's last beat transfers. A
configuration packet that follows the sample packet cannot transfer before that beat, so a
configuration always applies from the next occasion on.

Reports
-------

Each detection gives one report beat, with ``tlast`` = 0:

=======  ===================================================================
bits     field
=======  ===================================================================
5:0      preamble index
7:6      search number in which the preamble was found (0 to 3)
23:8     timing advance T, in 1/256 of the preamble's sample period
31:24    0
63:32    power M, the window's maximum PDP value
=======  ===================================================================

A detection within two bins of a user already cancelled in the occasion, on the same root, is
taken for that user's residual and gives no beat (specification, Lobes of cancelled users).

Each occasion ends with one closing beat, with ``tlast`` = 1, also when it detected nothing:

=======  ===================================================================
bits     field
=======  ===================================================================
15:0     occasion number, 0 for the first occasion after reset, modulo 2**16
22:16    number of detection beats of the occasion (0 to 64)
25:24    cancel passes run (0 to 3)
26       configuration error: a configuration packet was dropped
27       sample error: a sample packet was dropped
63:28    0
=======  ===================================================================

The error flags cover packets dropped after the previous occasion's last beat and up to this
occasion's last beat. Occasions are numbered in the order of their last beats, and their reports
leave in that order. The order of detection beats within an occasion is given in the
specification (Numbers, Detections, reports and the cancel list).

The report FIFO holds 16 beats. ``m_axis_tvalid`` is 1 whenever the FIFO is not empty. When it
is full, processing stops at its next report until a beat leaves, so back-pressure delays an
occasion but never loses or reorders a report.

Where requests meet
-------------------

- A configuration packet's last beat and a sample packet's last beat cannot transfer on the same
  edge, since they belong to different packets on one stream.
- A report FIFO push and pop on the same edge both take effect. A push that waits for a full
  FIFO enters on the edge after the pop.
- The bank SRAMs and the PDP each have one owner per cycle, as the specification's Memories
  section sets out. Nothing outside the block can reach them.
- Each SRAM clock pin pulses only on the cycles on which that SRAM is accessed: never at idle,
  at most once in reset, and never in scan shift (specification, Macro clocks).

Scan
----

In scan shift ``scan_en`` is 1 and ``rst_n`` is held high. The 16 chains shift from ``scan_in[i]``
to ``scan_out[i]`` on each rising edge of ``clk``. ``scan_en`` also opens every clock gate of the
registers. No SRAM clock pin pulses in shift (specification, Macro clocks), so shift leaves the
SRAMs as they are. The chains are stitched in the layout, so their lengths and order are given by
the layout's scan report, not here. In functional operation ``scan_en`` must be 0, and
``scan_out`` carries no function.
