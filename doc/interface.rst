Alvine-TSA interface
====================

This page gives everything that can be seen at the ports and registers of
``tsa``, and is the reference the testbench is written from. Arithmetic that
produces the record fields is defined in the plan (sections *Arithmetic* and
*Tracking*), and the reference model in ``model/`` follows both.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_smp``
     - in
     - 1
     -
     - south
     - sample clock, 1.2 GHz (grade ``tsa``) or 1.333 GHz (grade ``tsa1333``)
   * - ``clk_fab``
     - in
     - 1
     -
     - south
     - fabric clock, 600 or 667 MHz, rises with every second ``clk_smp`` edge
   * - ``clk_ring``
     - in
     - 1
     -
     - north
     - configuration ring clock, 200 MHz, asynchronous
   * - ``rst_smp_n``, ``rst_fab_n``, ``rst_ring_n``
     - in
     - 1 each
     -
     - south, south, north
     - domain resets, active low, asynchronous
   * - ``smp_data``
     - in
     - 12
     - clk_smp
     - west
     - IF sample, two's complement, one per cycle
   * - ``smp_marker``
     - in
     - 1
     - clk_smp
     - west
     - high with the first sample after a frequency hop of the source
   * - ``trc_tdata``
     - out
     - 64
     - clk_fab
     - east
     - trace record
   * - ``trc_tvalid``, ``trc_tlast``
     - out
     - 1 each
     - clk_fab
     - east
     - AXI4-Stream valid, and last record of a history dump
   * - ``trc_tready``
     - in
     - 1
     - clk_fab
     - east
     - AXI4-Stream ready
   * - ``ring_in_data``, ``ring_in_first``, ``ring_in_valid``
     - in
     - 8, 1, 1
     - clk_ring
     - north
     - ring flit from the upstream node
   * - ``ring_in_ready``
     - out
     - 1
     - clk_ring
     - north
     - this node takes the flit
   * - ``ring_out_data``, ``ring_out_first``, ``ring_out_valid``
     - out
     - 8, 1, 1
     - clk_ring
     - north
     - ring flit to the downstream node
   * - ``ring_out_ready``
     - in
     - 1
     - clk_ring
     - north
     - the downstream node takes the flit
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - clk_scan
     - south
     - scan chain ends

A transfer on the trace and ring ports happens on a clock edge where valid and
ready are both high. A valid output stays high with its data unchanged until it
is taken. All three clocks must run while any reset is applied.

Samples and frames
------------------

``smp_data`` is captured on every ``clk_smp`` edge. Samples are grouped into
frames of eight. Frame *m* holds samples 8\ *m* to 8\ *m*\ +7, and the sample
index within a frame is its *position* (0 to 7).

Frame 0 is fixed by the reset. Let edge *E* be the first ``clk_smp`` rising
edge at which ``rst_smp_n`` is sampled high. Frame 0 starts with the sample
captured at the first ``clk_smp`` edge at or after *E* + 6 that coincides with
a ``clk_fab`` rising edge, provided the fabric domain is out of reset by then.
If it is not, frame 0 starts at the fourth ``clk_fab`` rising edge at which
``rst_fab_n`` is sampled high. Frame numbers then count up by one every eight
``clk_smp`` cycles, whether the channelizer runs or not. Because frame 0
always starts on a coincident edge, every reset gives the same phase between
frames and ``clk_fab`` edges, and so the same record latency.

``smp_marker`` marks the sample that it accompanies. A frame whose samples
carry a marker reports it with the position of the first marked sample.

Trace records
-------------

Records leave on ``trc_tdata``, one per transfer. Bits 63:62 give the type.

Live record (type 0)
~~~~~~~~~~~~~~~~~~~~

One live record is made for every frame while the channelizer runs.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:62
     - type
     - 0
   * - 61:56
     - sequence
     - frame number modulo 64
   * - 55
     - marker
     - a sample of this frame carried ``smp_marker``
   * - 54:52
     - marker position
     - position of the first marked sample, 0 when there is none
   * - 51:49
     - channel
     - tracked channel 1 to 7, or 0 when no channel is tracked
   * - 48
     - settled
     - the settling check has passed since the last marker
   * - 47
     - timeout
     - the settling timeout has expired since the last marker
   * - 46
     - dropped
     - at least one live record was lost since the previous one written
   * - 45
     - handoff
     - the tracker moved from one channel to another in this frame
       (acquisition from 0 and loss to 0 do not count)
   * - 44:29
     - phase
     - continuous phase, 2\ :sup:`-16` turn, 0 with no channel. It is the
       tracked channel's bandpass phase plus the tracker's 28-bit phase
       offset rounded half up to 16 bits (:doc:`plan`, section *Tracking*)
   * - 28:11
     - frequency
     - absolute frequency in units of the ``clk_smp`` rate / 2\ :sup:`19`
       (2.289 kHz at 1.2 GHz, 2.543 kHz at 1.333 GHz), 0 with no channel
   * - 10:0
     - magnitude
     - tracked channel's magnitude divided by 2\ :sup:`9`, rounded down

The latency of a live record is counted in ``clk_smp`` cycles from the edge
that captures position 0 of its frame to the ``clk_fab`` edge on which the
record is taken. With ``trc_tready`` held high and no backlog it is the same
for every record, and it must not exceed 96 cycles. It is 42 cycles in both
speed grades, 35.0 ns at 1.2 GHz and 31.5 ns at 1.333 GHz.

History record (type 1)
~~~~~~~~~~~~~~~~~~~~~~~

The history recorder stores eight 64-bit words per frame. Word 0 describes the
tracker and words 1 to 7 describe channels 1 to 7. A history dump sends the
stored words unchanged as history records.

.. list-table:: Channel word (word *k*, *k* = 1 to 7)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:62
     - type
     - 1
   * - 61:59
     - word
     - *k*
   * - 58:52
     - frame
     - frame number modulo 128
   * - 51
     - pass
     - channel *k* passed the arbiter in this frame
   * - 50:35
     - phase
     - channel *k* phase from the CORDIC, 2\ :sup:`-16` turn
   * - 34:19
     - difference
     - channel *k* phase difference from the discriminator, signed
   * - 18:0
     - magnitude
     - channel *k* magnitude divided by 2, rounded down

.. list-table:: Tracker word (word 0)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:62
     - type
     - 1
   * - 61:59
     - word
     - 0
   * - 58:52
     - frame
     - frame number modulo 128
   * - 51:49
     - channel
     - tracked channel, as in the live record
   * - 48
     - settled
     - as in the live record
   * - 47
     - timeout
     - as in the live record
   * - 46
     - marker
     - as in the live record
   * - 45:43
     - marker position
     - as in the live record
   * - 42:27
     - phase
     - continuous phase, as in the live record
   * - 26:9
     - frequency
     - absolute frequency, as in the live record
   * - 8:0
     - magnitude
     - tracked channel's magnitude divided by 2\ :sup:`11`, rounded down

A dump sends the 128 stored frames oldest first, words 0 to 7 of each frame in
order, 1024 records in all. ``trc_tlast`` is high on the last of them and low
on every other record, live ones included. Entries that were not written since
power-up hold unknown data, so a dump is only meaningful once 128 frames have
been recorded since the history was armed. In a dump triggered earlier, the
entries of frames before the arm are not defined. They may hold unknown data,
words of an earlier recording or words of frames that ran while the history
was idle.

Order on the trace port
~~~~~~~~~~~~~~~~~~~~~~~

Live records leave in frame order, and history records in dump order. The two
kinds interleave. A live record is taken in any ``clk_fab`` cycle in which one
is waiting, and a history record is offered only while no live record is
waiting and never in the ``clk_fab`` cycle before a live record becomes due,
so with ``trc_tready`` high a history record never delays a live one. After a
stall, waiting live records go out back to back and the latency returns to its
constant.

The live and history buffers hold 128 records each. A live record is lost
when it finds 128 live records in the live buffer. Records that have moved
on to the output stages are not counted. The loss is counted in ``DROP_COUNT`` and the
next live record written carries the dropped flag. A full history buffer
pauses the dump without losing anything.

Configuration ring
------------------

Each analyzer is one node on a ring of 8-bit flits. A flit has data, a first
bit that marks the first flit of a packet, and valid and ready. The node
forwards packets that are not its own, in order, and never splits a packet.
Its own read responses are inserted between forwarded packets.

Packets
~~~~~~~

.. list-table:: Command packet
   :header-rows: 1

   * - flit
     - content
   * - 0 (first)
     - bit 7 = 0, bits 6:0 = hop count
   * - 1
     - opcode
   * - 2
     - address
   * - 3 onwards
     - data, least significant byte first

A node that receives a command with a hop count above zero forwards it with
the count reduced by one. A command with a hop count of zero is for this node
and is not forwarded. The number of data flits follows from the opcode.
Coefficient and stitching commands use address bits 5:0, and bits 7:6 are
ignored.

.. list-table:: Opcodes
   :header-rows: 1

   * - opcode
     - name
     - address
     - data flits
     - action
   * - 0x01
     - REG_WRITE
     - register number
     - 4
     - write a register
   * - 0x02
     - REG_READ
     - register number
     - 0
     - answer with the register's value
   * - 0x03
     - COEF_WRITE
     - word 0 to 63
     - 32
     - write one coefficient word, refused while running
   * - 0x04
     - COEF_READ
     - word 0 to 63
     - 0
     - answer with one coefficient word, refused while running
   * - 0x05
     - STITCH_WRITE
     - 8 x from + to
     - 4
     - write one stitching entry from data bits 27:0, bits 31:28 ignored
   * - 0x06
     - STITCH_READ
     - 8 x from + to
     - 0
     - answer with one stitching entry in data bits 27:0, bits 31:28 zero

.. list-table:: Response packet
   :header-rows: 1

   * - flit
     - content
   * - 0 (first)
     - 0x80
   * - 1
     - status: 0 done, 1 refused while running, 3 unknown opcode
   * - 2
     - opcode of the command
   * - 3
     - address flit of the command, as received
   * - 4 onwards
     - 4 data flits (32 for COEF_READ), zero unless the status is 0

A node forwards every packet whose flit 0 has bit 7 set, unchanged. Writes are
posted and get no response. A command with an unknown opcode is consumed and
answered with status 3 and no data flits beyond the four header flits.

A packet that is cut short by a new first flit is abandoned without any
effect, and the new packet is decoded normally. Flits beyond a command's
length, and flits that arrive without a first bit while no packet is open,
are discarded. A node forwards packets flit by flit as they arrive, so a cut
packet it was forwarding is passed on cut, and the next node abandons it in
the same way. A forwarded command is passed on up to the length that its
opcode gives, one with an unknown opcode up to the next first flit, and a
forwarded response up to the length that its status and opcode give. Flits
beyond are discarded.

Commands are carried out in the order they arrive. A read takes effect after
every earlier write to the same node. The node takes at most one flit per
``clk_ring`` cycle into an input buffer of two flits, so ``ring_in_ready``
falls once two flits wait. The first flit of a command leaves the buffer
only once the command before it has been carried out and answered in the
sample domain, so a flit taken on ``ring_in`` does not show that an earlier
command has been carried out. Two register writes to one
node are therefore carried out at least ten ``clk_ring`` cycles apart
(about 60 ``clk_smp`` cycles at 0.833 ns and 67 at 0.750 ns).

``config_sync`` relies on this spacing for its own copy of the history
settings. The copy follows the frames still inside the channelizer and can
keep the old POST_TRIGGER for up to seven frames after a write, so without
the spacing a COMMAND trigger sent right behind a POST_TRIGGER write could
start the post-trigger count with the old value. An assertion that the bench
binds into ``config_sync`` (``history_setting_check``) checks at every
COMMAND trigger that the history takes the value of the last write.

A stitching entry is the phase offset for a handoff from channel *from* to
channel *to*, the bandpass phase of *from* minus that of *to*. It is a 28-bit
two's-complement number in units of 2\ :sup:`-28` turn, and every bit of it
reaches the continuous phase. For example, an offset of -0.25 turn is written
as 0xC000000, and 1/16 of a record LSB as 0x0000100. Entries of a channel
with itself and of channel 0 are never read by a handoff. The tracker adds
entries into a 28-bit offset and rounds it into the records, as described in
:doc:`plan`, section *Tracking*.

The stitching table holds unknown data from power-up until it is written,
and no reset clears it. A handoff that reads an unwritten entry makes the
phase of every record unknown until the next acquisition, so all 64 entries
must be written before the channelizer is first started.

Registers
~~~~~~~~~

Registers are 32 bits wide. Bits not listed read as 0 and ignore writes.
Reading an undefined register number returns 0.

.. list-table::
   :header-rows: 1

   * - number
     - name
     - access
     - bits
     - reset
     - meaning
   * - 0
     - ID
     - read
     - 31:0
     - 0x54534108
     - design identifier in bits 31:8 (0x545341), revision in bits 7:0
       (8 for release 2.2, see the table of releases below)
   * - 1
     - CONTROL
     - read, write
     - 0 run, 3:1 bank, 4 marker trigger
     - 0
     - channelizer runs; coefficient bank 0 to 7; a marker triggers the
       history
   * - 2
     - THRESHOLD
     - read, write
     - 19:0
     - 0x00400
     - least magnitude with which a channel passes or is held
   * - 3
     - HANDOFF_RATIO
     - read, write
     - 7:0
     - 0x40
     - in 1/16; a passing channel whose magnitude exceeds the tracked one's
       by this ratio takes over; 0 turns the rule off
   * - 4
     - SETTLE_TARGET
     - read, write
     - 17:0
     - 0
     - target absolute frequency, in frequency units
   * - 5
     - SETTLE_WINDOW
     - read, write
     - 15:0
     - 0x0040
     - largest distance from the target that counts as settled
   * - 6
     - SETTLE_DWELL
     - read, write
     - 7:0
     - 8
     - frames in a row within the window that settle (0 acts as 1)
   * - 7
     - SETTLE_TIMEOUT
     - read, write
     - 15:0
     - 0x0400
     - frames after a marker before a timeout is flagged; 0 turns the
       timeout off
   * - 8
     - POST_TRIGGER
     - read, write
     - 6:0
     - 0x40
     - frames recorded after the trigger frame
   * - 9
     - COMMAND
     - write
     - 0 trigger, 1 arm, 2 clear
     - 0
     - write 1 to trigger the history, to arm it, or to clear STATUS bits 1
       and 11 and DROP_COUNT; reads as 0. A write with arm and trigger
       together arms the history and ignores the trigger.
   * - 10
     - STATUS
     - read
     - see below
     - 0
     - state flags
   * - 11
     - DROP_COUNT
     - read
     - 15:0
     - 0
     - live records lost, stops at 0xFFFF
   * - 12
     - SETTLE_TIME
     - read
     - 15:0 time, 16 settled, 17 timeout
     - 0
     - frames from the last marker frame to the frame that settled, with
       the settling flags of STATUS bits 6 and 7

.. list-table:: STATUS bits
   :header-rows: 1

   * - bit
     - meaning
   * - 0
     - the channelizer is running
   * - 1
     - a coefficient write or read was refused while running (sticky)
   * - 2
     - the history is armed and recording, triggered or not
   * - 3
     - the history has triggered and is recording its post-trigger frames
   * - 4
     - the history is frozen and being dumped
   * - 5
     - the recorder has passed the last record of its last dump to the
       history buffer (up to 131 of its records may not have been taken
       yet); cleared by COMMAND arm
   * - 6
     - settled, as in the live record
   * - 7
     - timeout, as in the live record
   * - 10:8
     - tracked channel
   * - 11
     - a marker restarted a check that had neither settled nor timed out
       (sticky)

SETTLE_TIME reads the settling check in one access. Bits 16 and 17 come from
the same registers as STATUS bits 6 and 7, so they belong to the same check
as the time in bits 15:0. The time returns to 0 in the frame whose live
record carries the marker bit, because a marker restarts the check, and it
holds 0 until that check settles. It then holds the frames from the marker
frame to the frame that settled, which is the settled frame's distance from
the marker frame, up to 0xFFFF. A check that settles in its marker frame
reads a time of 0 with bit 16 set. A check that times out keeps the time at
0 with bit 17 set, unless it settles later. A restart of the channelizer
clears the flags but leaves the time of the last settled check. For example,
a marker in frame 200 followed by a settle in frame 212 reads 0x00000 from
the frame-200 record until the frame-212 record, and 0x1000C from then on.
Release 1.1 read bits 15:0 alone in this register, and kept the previous
marker's time until the new check settled.

A SETTLE_TIMEOUT of 0 turns the timeout off. The check then runs until it
settles, a marker restarts it or the channelizer restarts. As with every
settling register, a value written during a check takes effect at the next
frame boundary, and a timeout already flagged stays until the next marker.
A nonzero value that the age of a running check has already reached times
the check out in the first frame that uses the value, unless that frame
settles. For example, SETTLE_TIMEOUT lowered from 0x400 to 16 while a check
is 50 frames old flags the timeout in the first frame that uses 16.
Release 1.3 and earlier flagged every check that did not settle in its
marker frame as timed out at once when the value was 0, so 65,535 frames
(437 us) was the longest check they could run.

STATUS bit 11 shows software that reads once per marker that a hop never
settled. It is set when a marker restarts a check that had neither settled
nor timed out, and it stays set until a COMMAND clear or a reset on
``rst_smp_n``. The set lands in the ``clk_smp`` cycle in which the check
takes the marker frame, which is the cycle in which STATUS bits 6 and 7 and
SETTLE_TIME take that frame's values, so one STATUS read gives bit 11 and
bits 6 and 7 as they stand after the same frame. The cycle comes before the
frame's live record is offered on ``trc_tdata``, and a STATUS read sent
after that record has been taken reads the bit set. The cases where events
meet are these:

.. list-table::
   :header-rows: 1

   * - case
     - STATUS bit 11
   * - COMMAND clear in the same ``clk_smp`` cycle as a set
     - set, so no restart is lost
   * - markers in consecutive frames
     - set by the second marker, unless the first marker's check settled in
       its own frame
   * - marker in the frame of the first live record after a start
     - not set, because the restart in that frame has ended the check, and
       the marker begins a new one
   * - marker while the channelizer is stopped, or between a start and its
       first live record
     - not set, and no check begins
   * - first marker after a reset or a restart of the channelizer
     - not set, because no check is running
   * - SETTLE_TIMEOUT lowered below the age of a running check, then a
       marker
     - not set, because the check timed out in the first frame that used
       the new value
   * - SETTLE_TIMEOUT 0 and a check that never settles
     - set by the next marker
   * - ``rst_smp_n`` asserted
     - cleared, and reads 0 from the first cycle after the reset ends

Release 1.3 and earlier read bit 11 as 0. Release 1.4 held the flag in a
spare register outside the scan chains, and release 1.5 holds it in an
ordinary register of the block, in a scan chain like the others.

The revision in bits 7:0 of ID comes from tie cells. Each of the eight bits
is read from a tie cell of its own (``u_config_sync.u_revision``), and a tie
cell of the other value stands beside it in the layout, so a later change
made in metal alone sets the revision by moving one connection per bit.
Bits 31:8 are logic like any other register value. Each release reads its
own ID:

.. list-table::
   :header-rows: 1

   * - release
     - ID
     - how the revision was set
   * - 1.0
     - 0x54534101
     - RTL
   * - 1.1
     - 0x54534101
     - RTL (unchanged from 1.0)
   * - 1.2
     - 0x54534102
     - RTL patch of a cell-adding change on release 1.1's layout
   * - 1.3
     - 0x54534103
     - RTL, from the tie cells
   * - 1.4
     - 0x54534104
     - metal alone on release 1.3's layout (bits 0, 1 and 2 moved to
       their spare ties)
   * - 1.5
     - 0x54534105
     - RTL, from the tie cells
   * - 2.0
     - 0x54534106
     - RTL, from the tie cells, the same for both speed grades
   * - 2.1
     - 0x54534107
     - RTL, from the tie cells (release 2.0's RTL otherwise), the same for
       both speed grades
   * - 2.2
     - 0x54534108
     - RTL, from the tie cells, the same for both speed grades

Writing CONTROL with run set starts the channelizer at the next frame
boundary. Written while it runs, run set does not restart it. The first live record belongs to the first frame that starts at
least 2 x TAPS + 2 frames after that boundary, so the delay line and the
pipeline hold only samples taken while running. Clearing run stops it at the
next frame boundary. A new bank takes effect at a frame boundary too.

The settling check sees only frames for which a live record is made. It
takes the frame of the first live record after a start as the restart of
the channelizer. That frame ends the check that was running, clears STATUS
bits 6 and 7 and keeps the time in SETTLE_TIME. Until then the flags and
SETTLE_TIME keep the values of the last frame before the stop, although
STATUS bit 0 already reads 1. A marker in a frame without a record, while
the channelizer is stopped or between a start and its first record, appears
in no record and is ignored. It starts no check and changes neither STATUS
nor SETTLE_TIME. A marker in the frame of the first record starts a check
as in any later frame. For example, with TAPS 9 and a start at the boundary
of frame 100, the first record is that of frame 120. Markers in frames 100
to 119 are ignored, and a marker in frame 120 starts a check. A record lost
in a full live buffer was still made, so its frame counts.

Meeting requests
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - COEF_WRITE or COEF_READ while running
     - refused, STATUS bit 1 set, a read answers with status 1; the memory
       is unchanged
   * - STITCH_WRITE of an entry that handoffs read
     - The entry changes whole, all 28 bits in one access. A frame whose live
       record is taken on ``trc_*`` before the write's first flit is taken on
       ``ring_in`` uses the old entry. A frame that starts after the first
       flit of the response to a later STITCH_READ leaves on ``ring_out``
       uses the new one. The write and the handoff reads of the frames in
       between meet in either order, so such a frame may use either entry,
       but no frame uses the old entry after one has used the new.
   * - REG_WRITE of CONTROL, THRESHOLD or the settling registers during a
       frame
     - takes effect at the next frame boundary, for the whole frame
   * - COMMAND trigger while the history is not armed, or already triggered
     - ignored
   * - a marker while the history is dumping
     - ignored by the history; the live record still reports it
   * - COMMAND arm while the history is armed, triggered or dumping
     - ignored
   * - a live record and a history record both waiting
     - the live record goes first
   * - a response of this node and a forwarded packet both waiting
     - whichever packet's first flit came first; neither is split
   * - a marker in each of two consecutive frames
     - the later one restarts the settling check

Resets
------

Each reset input is taken through its own synchronizer, so both its assertion
and its release act on a clock edge of its domain. A reset must be held low
for at least 100 ns with all three clocks running. Resets may come in any
order, overlap or follow each other at any spacing, and no such sequence
invents or repeats a configuration command.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``rst_smp_n``
     - Registers return to their reset values, so the channelizer stops. The
       tracker, settling check and history recorder return to idle, and the
       history is disarmed. Both trace buffers are emptied. A record already
       offered on ``trc_tdata`` stays offered until it is taken. Coefficient
       and stitching memories keep their contents. A configuration command
       that reaches the sample domain during the reset waits and is carried
       out once the reset ends. Packets for other nodes are still forwarded,
       up to the next command for this node.
   * - ``rst_fab_n``
     - ``trc_tvalid`` falls and the record it offered is lost. Both trace
       buffers are emptied and stay empty during the reset. Live records made
       meanwhile are lost and counted (records emptied out of the buffers are
       not counted), and the first one written afterwards
       carries the dropped flag. A history dump under way is abandoned and the
       history returns to idle.
   * - ``rst_ring_n``
     - ``ring_in_ready`` and ``ring_out_valid`` are low. Packets being
       received or forwarded are abandoned. A command already passed to the
       sample domain is still carried out, and its response, if any, is
       dropped. Register values are kept.

No port takes a transfer while the logic behind it is in reset. A flit offered
on ``ring_in`` in the first cycle after ``rst_ring_n`` rises waits until
``ring_in_ready`` rises and is then taken normally. The sample domain leaves
reset with the channelizer stopped, so a marker in the first cycle after
``rst_smp_n`` rises appears in no record. A record offered in the first
``clk_fab`` cycle after ``rst_fab_n`` rises is a new one, never one made
before the reset.
