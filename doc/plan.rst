Alvine-TSA plan
===============

Alvine-TSA measures how the frequency and phase of a signal source settle
after a hop. It takes one 12-bit real IF sample per ``clk_smp`` cycle at
1.2 GHz, splits the band into 16 channels that overlap by half, measures
magnitude, phase and instantaneous frequency in the seven usable channels,
follows the tone from channel to channel, and writes one 64-bit trace record
per eight samples to a 600 MHz AXI4-Stream port. The ASIC carries two copies,
one per receiver path, and nothing in the block depends on which copy it is.

The channelizer follows *A Hardware Efficient Multirate Digital Channelized
Receiver Architecture* (Zahirniak, Sharpin and Fields), section IV, with
K = 16 channels and decimation M = 8, so K = 2M (F = 2). The arbitration rule
is that paper's equation 34. Ports, registers and record formats are in
:doc:`interface`.

Speed grades
------------

One layout serves two speed grades. Grade ``tsa`` runs ``clk_smp`` at
1.2 GHz (0.833 ns) and ``clk_fab`` at 600 MHz, and grade ``tsa1333`` runs
them at 1.333 GHz (0.750 ns) and 667 MHz. ``clk_ring`` stays at 5 ns and the
scan clock at 10 ns in both. The layout is built against the faster grade's
constraints and signed off as both grades from the same netlist, GDS and
parasitics. Whatever is counted in clock cycles is the same in both grades
(a record every eight ``clk_smp`` cycles, a live record latency of 42), and
what is counted in time or frequency follows the grade: the latency is
35.0 ns at 1.2 GHz and 31.5 ns at 1.333 GHz, and a frequency unit is the
sample rate / 2\ :sup:`19`.

Data flow
---------

Everything up to the trace buffers runs on ``clk_smp``. A frame is eight
samples. It yields 16 polyphase branch outputs, one 16-point DFT, seven
channel readings, one tracker decision and one live record.

.. list-table::
   :header-rows: 1

   * - unit
     - work
     - memory
   * - ``smp_capture``
     - input registers, marker kept with its sample
     -
   * - ``commutator``
     - delay line of 16 x TAPS - 7 samples, frame counter and frame position
       aligned to ``clk_fab``
     -
   * - ``coef_store``
     - coefficient word read every cycle, bank select, writes while stopped
     - ``u_coef``, 64 x 256
   * - ``polyphase_mac``
     - 2 x TAPS multipliers of 12 x 14 bits and two adder trees, two branch
       outputs per cycle
     -
   * - ``fft16``
     - 16-point DFT of the real branch outputs, two inputs per cycle, bins 1
       to 7 out one per cycle, with the (-1)\ :sup:`km` term of the odd
       channels
     -
   * - ``cordic``
     - vectoring CORDIC, one vector per cycle, magnitude and 16-bit phase
     -
   * - ``discriminator``
     - phase difference against the same channel one frame earlier
     -
   * - ``arbiter``
     - passband and threshold test per channel
     -
   * - ``hop_tracker``
     - tracked channel, handoffs with stitching offsets, continuous phase,
       absolute frequency, settling check
     - ``u_stitch``, 64 x 28
   * - ``history_recorder``
     - eight words per frame into a circular pre-trigger buffer, trigger,
       post-trigger count, dump
     - ``u_hist0`` to ``u_hist3``, 256 x 64
   * - ``trace_formatter``
     - live records and dump words into the two trace buffers
     - ``u_trace_live``, ``u_trace_hist``, 128 x 64, two clocks
   * - ``trace_output``
     - buffer read side on ``clk_fab``, live before history, AXI4-Stream
       register stage
     -
   * - ``config_ring``
     - ring node on ``clk_ring``, packet decode and forwarding, coefficient
       word staging, responses
     -
   * - ``config_sync``
     - toggle handshake to ``clk_smp``, configuration and status registers
     -

Arithmetic
----------

All arithmetic is two's complement. ``floor`` rounds toward minus infinity,
which is what an arithmetic right shift does. The reference model computes
exactly these expressions, and the RTL must give the same bits.

Branch outputs
~~~~~~~~~~~~~~

With *x*\ [*n*] the sample captured at index *n* and *h*\ [*i*] the 16 x TAPS
prototype coefficients of the selected bank (14 bits, signed), branch *p*
(0 to 15) of frame *m* is

.. math::

   a_p(m) = \sum_{t=0}^{TAPS-1} h[p + 16t]\, x[8m + 7 - p - 16t]

   v_p(m) = \mathrm{sat}_{18}\left(\left\lfloor a_p(m) / 2^{10} \right\rfloor\right)

where sat\ :sub:`18` clips to -2\ :sup:`17` and 2\ :sup:`17` - 1. In cycle *c*
of a frame (the cycle that captures position *c*) the delay line holds
*d*\ [*i*] = *x*\ [8\ *m* + *c* - *i*], and the taps at *i* = 16\ *t* and
8 + 16\ *t* give branches 7 - *c* and 15 - *c* with no sample multiplexer.
Branches 7 - *c* take the newer half of the data and 15 - *c* the half one
sample older, which is the paper's split of the commutator for F = 2.

Coefficient word 8\ *b* + *c* of bank *b* holds what cycle *c* needs. Slot
*j* occupies bits 14\ *j* + 13 to 14\ *j*. Slots 0 to TAPS - 1 hold
*h*\ [7 - *c* + 16\ *j*], slots TAPS to 2 x TAPS - 1 hold
*h*\ [15 - *c* + 16(*j* - TAPS)], and higher bits are ignored.

Channel outputs
~~~~~~~~~~~~~~~

For channels *k* = 1 to 7, with the twiddle tables

======  =====  =====  =====  =====  =====  =====  ======  ======
*i*     0      1      2      3      4      5      6       7
C[*i*]  16384  15137  11585  6270   0      -6270  -11585  -15137
S[*i*]  0      6270   11585  15137  16384  15137  11585   6270
======  =====  =====  =====  =====  =====  =====  ======  ======

and C[*i* + 8] = -C[*i*], S[*i* + 8] = -S[*i*],

.. math::

   X^r_k = \left\lfloor \sum_{p=0}^{15} v_p\, C[kp \bmod 16] / 2^{16} \right\rfloor
   \qquad
   X^i_k = \left\lfloor \sum_{p=0}^{15} v_p\, S[kp \bmod 16] / 2^{16} \right\rfloor

This is the inverse DFT's sign, because channel *k* is mixed down by
e\ :sup:`-j2πkn/16` before the lowpass, which leaves e\ :sup:`+j2πkp/16` on
branch *p*. With the other sign every channel would read its offsets mirrored
(a tone at 76 MHz in channel 1 would read 74 MHz). Both are then negated when
*k* and the frame number *m* are both odd, which brings the odd channels to
baseband. The result fits in 20 bits. There is no
rounding inside the sums, so any order of summation gives the same bits. Since
W\ :sup:`k(p+8)` = (-1)\ :sup:`k` W\ :sup:`kp`, the two branches of a cycle
enter as their sum (even *k*) or difference (odd *k*), the first radix-2
stage.

Magnitude and phase
~~~~~~~~~~~~~~~~~~~

The CORDIC starts from (*x*\ :sub:`0`, *y*\ :sub:`0`, *z*\ :sub:`0`) =
(4\ *X*\ :sup:`r`, 4\ *X*\ :sup:`i`, 0) when *X*\ :sup:`r` >= 0, and from
(-4\ *X*\ :sup:`r`, -4\ *X*\ :sup:`i`, 32768) otherwise. Fourteen iterations
*i* = 0 to 13 follow:

- if *y*\ :sub:`i` >= 0: *x* += floor(*y* / 2\ :sup:`i`), *y* -= floor(*x* / 2\ :sup:`i`), *z* += A\ :sub:`i`
- otherwise: *x* -= floor(*y* / 2\ :sup:`i`), *y* += floor(*x* / 2\ :sup:`i`), *z* -= A\ :sub:`i`

where both updates use the values before the iteration, and
A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1 (the
arctangent of 2\ :sup:`-i` in 2\ :sup:`-16` turn, rounded). The magnitude is
floor(*x*\ :sub:`14` / 8), 20 bits unsigned, which is 0.823 times \|\ *X*\ \|.
The phase is *z*\ :sub:`14` modulo 2\ :sup:`16`. Twenty-four bits hold *x*
and *y* throughout.

Frequency and arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~

The discriminator gives *d*\ :sub:`k`\ (*m*) = (phase\ :sub:`k`\ (*m*) -
phase\ :sub:`k`\ (*m* - 1)) modulo 2\ :sup:`16`, read as a signed 16-bit
number. A quarter turn is 2\ :sup:`14`, so the channel's own passband is
-2\ :sup:`14` <= *d* < 2\ :sup:`14`, half-open as in equation 34. Channel *k*
passes when that holds and its magnitude is at least THRESHOLD.

Tracking
--------

The tracker decides once per frame, from the frame's seven readings and the
settings latched at the frame's start. T is the tracked channel, 0 for none.
The tracked channel is *held* when all of these are true:

- its magnitude is at least THRESHOLD,
- its difference lies in -3 x 2\ :sup:`13` <= *d* < 3 x 2\ :sup:`13` (3/8 turn,
  which F = 2 keeps unambiguous),
- HANDOFF_RATIO is 0, or no other passing channel *j* has
  16 x mag\ :sub:`j` > HANDOFF_RATIO x mag\ :sub:`T`.

With T = 0, the passing channel with the largest magnitude is taken (ties to
the lower number), and the phase offset is cleared. With T held, nothing
changes. When T is not held and another channel passes, the tracker hands off
to the passing channel with the largest magnitude (ties to the lower number)
and adds the whole stitching entry for (old, new) to the phase offset. When T
is not held and no other channel passes, T becomes 0.

A stop of the channelizer leaves T and the offset as they were after the last
running frame, so STATUS still shows T. The first frame after a start is
decided as if T were 0, so the tracker acquires afresh and clears the offset,
and no channel or offset is carried from one run into the next. The reset
``rst_smp_n`` sets T to 0 as well.

A tone parked on a crossover reads about +2\ :sup:`14` in one channel and
-2\ :sup:`14` in the other. The lower one keeps passing its own half-open
test, and the tracked one is held up to 3/8 turn, so it stays in one channel.
The ratio rule catches the case where a hop lands far from the tracked
channel but its leakage still clears the threshold with a reading inside
3/8 turn. For example channel 2 (150 MHz) reads a tone at 247.5 MHz as
-0.35 turn, and channel 3 sees it far stronger.

The bandpass phase of channel *k* in frame *m* is phase\ :sub:`k` +
2\ :sup:`15` x (*km* modulo 2), modulo 2\ :sup:`16`. It undoes the
(-1)\ :sup:`km` term, so that channels an odd distance apart agree in odd
frames and only the static filter term is left for the stitching table. The
absolute frequency is *T* x 2\ :sup:`15` + *d*\ :sub:`T`, in units of
the sample rate / 2\ :sup:`19` (1.2 GHz or 1.333 GHz by the speed grade).

Entry (*a*, *b*) of the stitching table is at address 8\ *a* + *b*. It holds
the calibrated bandpass phase of channel *a* minus that of channel *b* as a
28-bit two's-complement number in units of 2\ :sup:`-28` turn, so every bit
counts and the value wraps at one turn. The phase offset is 28 bits wide and
is summed modulo 2\ :sup:`28`. The live record's phase is the tracked
channel's bandpass phase plus the offset rounded to the nearest
2\ :sup:`-16` turn:

.. math::

   \mathrm{phase} = \left(\mathrm{bandpass}_T +
   \left\lfloor (\mathrm{offset} + 2^{11}) / 2^{12} \right\rfloor\right)
   \bmod 2^{16}

In bits, 2\ :sup:`11` is added to the offset modulo 2\ :sup:`28` and bits
27:12 of the sum are taken, so a remainder of exactly half an LSB (bits 11:0
equal to 0x800) rounds up. We round half up because it needs only a constant
in the adder. It is biased only on ties, by half an LSB, which averages
2\ :sup:`-29` turn and is far below the CORDIC's error. Only the output is
rounded and the offset keeps all 28 bits, which pays on an open run of
handoffs. A tone swept from channel 1 to channel 7 crosses six pairs. Had we
added the entries rounded to 16 bits, their rounding errors could have
gathered up to 3 LSB by channel 7. With 28-bit entries the six rounding
errors stay below 2\ :sup:`-12` LSB together, and only the output's own half
LSB is left.

A closed tour cancels only if the table is antisymmetric. A tone that crosses
from channel *a* to *b* and back adds entries (*a*, *b*) and (*b*, *a*), so
unless their sum is 0 modulo 2\ :sup:`28` the phase walks by that sum on
every round trip, whatever the width of the entries. Calibration therefore
writes an antisymmetric table, with entry (*b*, *a*) equal to -(*a*, *b*)
modulo 2\ :sup:`28`. Pairs that are not neighbours are read only on a hop,
where the tone's phase after the hop has no relation to the one before, so
their values do not matter to the measurement, and a tour through hops may
move the phase by any amount.

Settling
~~~~~~~~

A frame that carries a marker starts a new settling check: age 0, count 0,
settled and timeout clear, and SETTLE_TIME 0. In that frame and each later one, while not
settled, the count goes up by one when a channel is tracked and its absolute
frequency lies within SETTLE_WINDOW of SETTLE_TARGET (inclusive), and returns
to 0 otherwise. When the count reaches SETTLE_DWELL (at least 1), the check
is settled and SETTLE_TIME takes the age. If the age reaches SETTLE_TIMEOUT
in a frame that does not settle, timeout is set, and a SETTLE_TIMEOUT of 0
turns the timeout off (from release 1.4). A check that has timed out
can still settle, and then both flags are set. Age counts the frames after
the marker frame and stops at 65535. Settled and timeout stay until the next
marker, and a restart of the channelizer clears them. A marker that finds a
check running which has neither settled nor timed out sets the sticky STATUS
bit 11 (from release 1.4), unless the channelizer restarts in that frame.

History
-------

While armed, the recorder writes eight words for every running frame. Words
2\ *j* and 2\ *j* + 1 of frame *m* go to ``u_hist``\ *j* at addresses
2(*m* mod 128) and 2(*m* mod 128) + 1. A trigger (a marker frame while
CONTROL bit 4 is set, or COMMAND bit 0) is followed by POST_TRIGGER more
frames, after which the buffer is frozen and dumped as 1024 history records,
oldest frame first. The recorder then returns to idle with STATUS bit 5 set,
and COMMAND bit 1 arms it again.

Clocks, resets and crossings
----------------------------

``clk_fab`` is the same PLL divided by two and is phase-aligned with
``clk_smp`` at the pins, so both are created at time zero and every path
between them is timed in both directions with no synchronizer. A toggle
register on ``clk_fab``, sampled on ``clk_smp``, tells the frame counter which
``clk_smp`` edges coincide with ``clk_fab`` edges. ``clk_ring`` is
asynchronous to both. Configuration crosses between ``clk_ring`` and
``clk_smp`` by a toggle handshake through two-stage synchronizers, with the
data held stable until the other side answers.

Each reset input passes through a two-stage synchronizer in its own domain,
for assertion as well as release, and only the synchronizer's output reaches
registers and clock-gate enables. A domain therefore enters and leaves reset
on one clock edge. The handshake toggles on either side of the crossing are
cleared only while both domains are in reset, and the ring side alone
decides when that is, from its own reset and a synchronized copy of the
sample-domain reset. It sends the decision through a synchronizer of its own
to the sample side, which clears its toggle by it and starts no command
while it sees it. The ring side's toggle falls one ``clk_ring`` edge after
the decision goes out, and the decision stays out one edge longer, so both
sides always clear together. A reset of one domain alone leaves the toggles
as they are, so no order or spacing of resets can invent or repeat a
transfer. The trace buffers are emptied from both
sides when either ``clk_smp`` or ``clk_fab`` is in reset, which each side sees
over a timed path.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - clocks
     - use per cycle
   * - ``u_coef``
     - fakeram7_64x256
     - clk_smp
     - one read every cycle while running; ring writes and reads only while
       stopped
   * - ``u_hist0`` to ``u_hist3``
     - fakeram_256x64
     - clk_smp
     - two writes per frame while recording; reads during a dump
   * - ``u_trace_live``, ``u_trace_hist``
     - fakeregfile_128x64
     - write clk_smp, read clk_fab
     - one write and one read per cycle at most
   * - ``u_stitch``
     - fakeram7_64x28
     - clk_smp
     - one handoff read of a whole 28-bit entry per frame in a fixed slot;
       ring accesses in another

Each macro sits behind a wrapper, and the project has its own simulation model
of each. Read data appears after the clock edge that takes the address. Chip
enables are forced off while ``scan_en`` is high. The macro views are
typical-only, so their timing carries a 10% derate, and every figure that
rests on them is an estimate.

Pipeline and latency
--------------------

Latency is counted from the ``clk_smp`` edge that captures position 0 of a
frame. The frame's last sample is captured seven cycles later, and its last
branch pair leaves the MAC's two stages and enters the DFT sum in the same
pass. The DFT's last sum goes straight into a holding register, from which the
seven bins leave one per cycle into the CORDIC. The CORDIC has a pre-rotation
stage and eight iteration stages, where iterations 4 and 5 take a stage each
and every other stage takes two. The discriminator and arbiter add one
register.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - position 7 captured
     - 7
   * - channel 1 result from the arbiter
     - 22
   * - channel 7 result from the arbiter
     - 28
   * - live record written to ``u_trace_live``
     - 36
   * - live record taken on ``trc_*`` (``trc_tready`` high)
     - 42

The 42 cycles are what the testbench measures in every run with ready high,
against the limit of 96, so a backlog of six frames can still drain without
breaking the limit. The figure is counted in ``clk_smp`` cycles, so it holds
for both speed grades, ``clk_smp`` at 0.833 ns and at 0.750 ns, and the
testbench measures it at both. The tracker decides in a six-stage pipeline
after channel 7, because the stitching read and the ratio comparison do not
fit one ``clk_smp`` cycle at SS. The 28-bit offset sum and its rounding must fit
within these six stages, so the 42 cycles do not change.

For the 0.750 ns speed grade we split iterations 4 and 5 into a stage each,
which delays every result by one ``clk_smp`` cycle. Frames start on a
``clk_smp`` edge that coincides with a ``clk_fab`` edge and records leave on
``clk_fab`` edges, so a stage added on ``clk_smp`` moves the latency by two
cycles or not at all. Before the split, the live record was written at the end
of cycle 35, on the edge at 36, which is also a ``clk_fab`` edge. Now it is
written at the end of cycle 36, on the edge at 37, between two ``clk_fab``
edges. The ``clk_fab`` edge at 38 still reads it, so the latency stays at 42.

The trace buffers are written on ``clk_smp`` and read on ``clk_fab``. A live
record is written at a fixed position of the frame, so its read falls on the
same ``clk_fab`` edge of every frame, 38 cycles after position 0. Each buffer
has two output stages of its own, its read register and a skid register. The
output register takes a live record first, and a history record only while
no live record waits in the live buffer or its stages. So no history record
leaves in the ``clk_fab`` cycle before a live one, and after a stall the
waiting live records go out ahead of history records that were read before
them. History words are not read while a live record waits, nor on the
``clk_fab`` edge at 36, where the read side sees the tracker's early strobe
for the record. We take the write strobe as well, which holds back the right
edge when the write falls on a ``clk_fab`` edge, as it did before the split.

Size
----

TAPS is the only size setting. The first synthesis gave about 30,500 cells at
TAPS 8. Since 6 to 9 taps are accepted and even 9 cannot reach the 50,000 cells
first estimated, TAPS is 9, which comes nearest. Synthesis then gives 31,600
cells, of which 6,500 are registers, and the final layout holds 38,566
placed cells (run 11), fill and taps aside. No logic is added or cut to
reach a size, so the planned size is corrected to that count. The three arithmetic units hold about
60% of the cells (MAC 7,300, DFT 6,100, CORDIC 5,400 at TAPS 8). The core
derived from this count is given in :doc:`floorplan`.

Scan
----

Every register is a scan flop (SDFH, QN only, so chains invert) after the
floorplan, and the flops are stitched by location into eight chains of about
790 flops after global placement. A chain passes a DLLx1 lockup latch where it
leaves one clock tree, and never ends on a synchronizer's first stage, which
stays chained straight into its own second stage. In shift mode one 10 ns
clock is applied to all three clock ports. ``scan_en`` forces every memory's
enables off and opens every clock gate through its test pin.

Floorplan and outline
---------------------

The logic runs west to east: samples enter on the west edge, records leave
on the east edge, the ring enters from the north, and clocks, resets and scan
come from the south. ``u_coef`` stands at the west edge with its pins facing
east towards the coefficient register and the MAC. The history memories line
the south edge in mirrored pairs, the trace buffers stand at the east edge
around the AXI4-Stream pins, and ``u_stitch`` sits next to the hop tracker.
The grid has M1 rails, M5 and M6 stripes and M7 straps, which are the
block's supply pins, and nothing is routed above M7. :doc:`floorplan` gives
the placement, channels, halos, pins and grid in detail.

The outline was fixed at RTL freeze from the synthesized area. Standard cells
(4,390 um\ :sup:`2` at TAPS 8, with scan flops, taps and 5% for placement
growth about 5,220 um\ :sup:`2`) and the memories (5,015 um\ :sup:`2`) at 54%
utilization need 18,950 um\ :sup:`2` of core. At 1.6:1 this is a core of
174.096 x 108.81 um (3,224 sites by 403 rows), which sits 2.16 um inside a
die of 178.416 x 113.13 um, or 20,184 um\ :sup:`2`. TAPS 9 fills the same
core to 54.0% after placement.
