Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. The table keeps each fault that was shown
with a failing case, the fix that went into the plan and the specification,
and the test or run that covers it. Runs named ``+test=...`` are runs of the
top-level testbench (``tb/tsa_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Live records had one fixed ``clk_fab`` slot per frame. Ready low over
       three slots, or one slot taken by a history record, left a backlog
       that never drained (latency 99 cycles with ready high).
     - serious
     - The live buffer is read in any ``clk_fab`` cycle in which it holds a
       record. History goes only while it is empty and never in the cycle
       before a live record is due.
     - ``+test=stall``: ready low for several frames, also during a dump,
       then latency back to its constant with nothing lost or reordered.
   * - R2
     - The frame counter started on whichever ``clk_smp`` edge the reset
       released, so the latency differed by one cycle between resets.
     - serious
     - Frame 0 starts on a ``clk_smp`` edge that coincides with a ``clk_fab``
       rising edge, found from a ``clk_fab`` toggle register.
     - ``+test=smp_reset``: releases on both edge parities give the same
       latency.
   * - R3
     - Baseband phases of channels 3 and 4 differ by C + 2\ :sup:`15` n, so a
       constant stitching entry was half a turn wrong in odd frames.
     - serious
     - Continuous phase is built from the bandpass phase, so the entry holds
       only the static filter term.
     - ``+test=handoff`` and the model's handoff case, with handoffs in even
       and odd frames.
   * - R4
     - A tone at 112.5 MHz reads +2\ :sup:`14` in channel 1 and
       -2\ :sup:`14` in channel 2. The strict test kept neither, and with
       noise the tracker hopped every frame.
     - serious
     - Half-open passband test, a hold range of 3/8 turn for the tracked
       channel, and handoff only when the tracked channel fails.
     - ``+test=crossover``: the crossover tone, a few LSB either side, and
       two equal tones.
   * - R5
     - ``ring_in`` had no ready, so a flit sent just after the node's reset,
       or during a ring-only reset, was lost.
     - serious
     - ``ring_in_ready`` and ``ring_out_ready`` added. ``ring_in_ready`` is
       low while the node is in reset.
     - ``+test=ring_reset``: reset in mid-traffic and a flit in the first
       cycle after the reset.
   * - R6
     - A synchronous reset could not pass a closed clock gate, so a stalled
       AXI output kept ``trc_tvalid`` high through ``rst_fab_n``.
     - serious
     - The clock-gate wrapper's enable includes the domain's synchronized
       reset.
     - ``+test=fab_reset`` during a stall, and the four-state check
       (``scripts/xcheck.sh``).
   * - R7
     - The insertion window of 250 to 350 ps had been judged at TT only,
       although the requirements ask for it at every corner.
     - serious
     - The window is read at SS, TT and FF as given, with TT at about 300 ps
       as the design point. A corner that stays outside is a listed miss.
     - The insertion and skew report on every routed run.
   * - R8
     - With taps at 7 + 16t and 15 + 16t, a frame's record ended on its
       position-0 sample and markers were tagged one record early.
     - minor
     - Taps at 16t and 8 + 16t, so frame m holds samples 8m to 8m + 7.
       Latency is measured from the oldest sample.
     - The model's marker fields in every case, and the bench's latency
       figure.
   * - R9
     - Every signal pin of the 64 x 256 macro is on one side edge in M4, so
       no allowed orientation points them north at a MAC above it.
     - minor
     - ``u_coef`` at the west edge, mirrored so that its pins face east,
       with the MAC east of it.
     - ``scripts/check_floorplan.py`` in CI (orientation and pin edge).
   * - R10
     - The reset inputs had no planned bound, although every asynchronous
       input needs one.
     - minor
     - Each reset input gets ``set_max_delay -ignore_clock_latency`` with the
       hold check cut, and a written reason.
     - The early sign-off run in CI (constrained and exceptions checks).
   * - R11
     - After one ring-to-sample transfer the request toggle and the sample
       side's copy are both 1. A reset of one side alone cleared its toggle,
       so the other side saw a change and made a transfer nobody sent, or
       repeated the last one. The trace buffers had the same fault.
     - serious
     - The handshake registers on both sides are cleared only while both
       domains are in reset. The trace buffers are emptied from both sides
       while either sample or fabric domain is in reset, and a record already
       offered at the AXI output is kept through a sample-only reset.
     - ``+test=smp_reset`` and ``+test=ring_reset`` after an odd number of
       transfers, and ``+test=fab_reset``.
   * - R12
     - After a hop from 150 to 247.5 MHz, tracked channel 2 reads -0.35 turn,
       inside 3/8, and strong leakage clears the threshold, so the tracker
       stayed on channel 2 and reported 97.5 MHz.
     - serious
     - The tracked channel also fails when a passing channel's magnitude
       exceeds its own by HANDOFF_RATIO (reset value 4).
     - ``+test=ratio`` and the model's ratio case, which also shows the
       fault with the ratio set to 0.
   * - R13
     - A ring node reset after a packet's address byte took the next data
       byte as a hop count, because nothing marked a packet start.
     - serious
     - A first-flit bit was added to both ring ports (``ring_in_first``,
       ``ring_out_first``). After reset, flits are discarded until a first
       flit, and a first flit in mid-packet abandons the partial packet.
     - ``+test=ring_reset`` with a reset in mid-packet, and
       ``+test=config`` with cut packets.
   * - R14
     - Reset was asserted asynchronously into logic that resets through its
       D inputs, so a pointer could take the reset in some bits only, and a
       clock-gate latch could pass a short pulse.
     - serious
     - Assertion passes the two-stage synchronizer as well as release, and
       only its output reaches registers and clock-gate enables. A reset
       must last at least 100 ns with the clocks running.
     - ``+test=smp_reset`` with assertion at an arbitrary phase, and the
       four-state check.

R11 to R14 came from a second reading of the plan. The fix for R13 adds two
ports on the north edge, which then carries 24 signal pins on a side of about
190 um, so the pin plan is unchanged in kind.

Checked and found sound
-----------------------

The taps reproduce the polyphase decomposition of *A Hardware Efficient
Multirate Digital Channelized Receiver Architecture*, section IV, for F = 2,
including the one-sample-delayed lower half. A coefficient word needs 168 to
252 of its 256 bits at TAPS 6 to 9. The DFT's input pairs are its first-stage
pairs. The CORDIC and discriminator take one vector a cycle. History holds
128 frames. The macros cover 5,015 um\ :sup:`2`.
