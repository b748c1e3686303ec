Floorplan and constraints
=========================

Samples enter on the west edge and records leave on the east edge, so the
block is laid out as a west-to-east pipeline. The coefficient memory and the
multiply-accumulate array sit by the sample pins, the history memories line
the south edge, and the trace buffers stand at the east edge around the
AXI4-Stream pins. The configuration ring enters from the north. Everything
here is scripted in ``flow/floorplan.tcl`` and ``flow/pdn.tcl``, and the
numbers live in ``flow/settings.tcl``.

Core size
---------

We sized the core from the first synthesis of the full RTL at the SS corner.

.. list-table::
   :header-rows: 1

   * - item
     - cells
     - flops
     - area (um2)
   * - standard cells after synthesis
     - 30,547
     - 6,312
     - 4,386
   * - scan flops (SDFHx1 is 0.0729 um2 larger than DFFHQNx1)
     -
     -
     - 460
   * - buffers and sizing during placement, 5%
     -
     -
     - 242
   * - taps and end caps
     -
     -
     - 130
   * - the eight memories (LEF outlines)
     -
     -
     - 5,015
   * - total
     -
     -
     - 10,233

At the planned 54% utilization this gives 18,950 um2, and a 1.6:1 outline
gives 174.1 x 108.8 um. We rounded to 3,224 sites by 403 rows, which is a
core of 174.096 x 108.81 um inside a margin of 2.16 um. The first stitched
layout came out at 53.0% with 31,776 placed cells (taps aside), so the 5%
allowance was about twice what global placement used.

By unit, the same RTL synthesized with its hierarchy kept gave the counts
below. They are for orientation only, since the flat netlist optimizes across
the borders.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ``polyphase_mac``
     - 7,304
     - 460
   * - ``fft16``
     - 6,093
     - 1,040
   * - ``cordic``
     - 5,368
     - 516
   * - ``hop_tracker``
     - 3,562
     - 1,000
   * - ``commutator``
     - 3,133
     - 1,538
   * - ``config_sync``
     - 1,763
     - 479
   * - ``config_ring``
     - 1,460
     - 334
   * - ``history_recorder``
     - 766
     - 186
   * - ``trace_output``
     - 585
     - 151
   * - ``coef_store``
     - 558
     - 270
   * - ``trace_formatter``
     - 328
     - 96
   * - ``discriminator``, ``arbiter``, ``smp_capture``
     - 492
     - 228

If the RTL grows, the floorplan check in CI fails once utilization leaves
51 to 57%, and the core is derived again the same way.

Macros
------

Every memory has all its signal pins on its left edge in M4, so R0 faces
them west and MY faces them east. MX and R180 are allowed by the plan, but
both flip the macro in y, and every memory's height then puts its pins half
a track off the M4 grid, so only R0 and MY are used. Macro positions are on
the 2.16 um step in y (the common step of the 0.27 um rows and the 0.048 um
M4 tracks), which keeps every pin on track.

.. list-table::
   :header-rows: 1

   * - instance
     - lower left (um, core)
     - orientation
     - pins face
   * - ``u_coef``
     - 0, 0
     - MY
     - east, towards the coefficient register and MAC
   * - ``u_hist0``, ``u_hist1``
     - 62.1, 0 and 91.8, 0
     - MY, R0
     - each other, across a 12.96 um channel
   * - ``u_hist2``, ``u_hist3``
     - 110.7, 0 and 140.3, 0
     - MY, R0
     - each other, across a 12.96 um channel
   * - ``u_trace_hist``
     - 165.7, 0
     - R0
     - west, across an 8.64 um channel from the back of ``u_hist3``
   * - ``u_trace_live``
     - 165.7, 73.44
     - R0
     - west
   * - ``u_stitch``
     - 100.5, 58.32
     - R0
     - west, next to the hop tracker

The two history pairs stand back to back with only their halos between them.
The history row starts at 36% of the core width rather than in the east half,
because four 16.72 um memories with their two channels, the gap between the
pairs and the trace buffer channel take 104 um. Each memory has a 1.08 um
halo on every side, and rows are cut there. The three channels carry soft
placement blockages, so the placer keeps general logic out of them and leaves
the space to the memory pins, their buffers and the wires that leave the
channel northwards. We made the pair channels 12.96 um wide because 278 pins
leave each one vertically, which needs about 9 um of M3, M5 and M7 tracks at
half use, and the rest is room for hold buffers on the memory inputs.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - span (um, die)
   * - ``smp_data``, ``smp_marker``
     - west
     - 52.96 to 72.96, just above ``u_coef``
   * - ``trc_*``
     - east
     - 38.76 to 72.60, between the two trace buffers
   * - ``clk_ring``, ``rst_ring_n``, ``ring_*``
     - north
     - 64.21 to 114.21, the middle of the edge
   * - ``clk_smp``, ``clk_fab``, resets, ``scan_*``
     - south
     - 38.41 to 61.29, between ``u_coef`` and ``u_hist0``

Pins use M4 on the side edges and M5 on the top and bottom edges.

Power grid
----------

The grid has M1 rails doubled on M2 (as in the PDK's own grid, so that the
stacked vias up to M5 land on a full-width shape), M5 stripes of 0.12 um and
M6 stripes of 0.288 um at a 5.4 um pitch, and M7 straps of 0.544 um at a
10.8 um pitch. The M7 straps are the block's supply pins and nothing is
drawn above M7. The memories' supply pins are M4 bars across the whole
macro, and the M5 stripes that pass over them are joined to the bars by
vias. The M6 to M7 vias use a cut pitch of 0.078 um, because the default
arrays break the via spacing rule.

Scan
----

After the floorplan every DFFHQN is replaced by the SDFH of the same drive
under the same name, with SE on ``scan_en``. After global placement the flops
are walked in bands of 5.4 um, bottom to top and alternately left to right
and back, and the path is cut into eight chains of equal length (816 or 817
flops each on the latest run). Within a chain the flops are ordered by
domain as a third of its ``clk_smp`` flops, its ``clk_ring`` flops, the next
third of ``clk_smp``, its ``clk_fab`` flops and the last third, with a DLLx1
lockup latch at each change of domain, so every chain starts and ends in
``clk_smp`` and passes up to four lockup latches. A chain that started in
``clk_ring`` put ``scan_in`` under the 833 ps bound between ``clk_smp`` and
``clk_ring`` in functional mode, which left too little time for its port
buffer. The first stage of each synchronizer is stitched straight into its
own second stage, which it already drives, so it never feeds a lockup latch
or ``scan_out``, which the crossing check would reject. The last flop of each
chain drives ``scan_out`` through a buffer, and ``scan_en`` is buffered as a
tree by the repair that follows. ``make stitch`` writes the chains to
``build/flow/scan_chains.rpt``.

Constraints
-----------

``constraints/func.sdc`` and ``constraints/shift.sdc`` are arranged by clock
and interface. Times are in ps and loads in fF.

.. list-table::
   :header-rows: 1

   * - ports
     - input (min, max)
     - output (min, max)
     - clock reference
   * - ``smp_*``
     - 40, 300
     -
     - ``clk_smp`` at the pin
   * - ``trc_*``
     - 0, 800
     - -60, 850
     - mean ``clk_fab`` arrival
   * - ``ring_*``
     - 0, 2200
     - 0, 2200
     - mean ``clk_ring`` arrival
   * - ``scan_*`` (functional mode)
     - 0, 300
     - 0, 300
     - mean ``clk_smp`` arrival
   * - every port (shift mode)
     - 0, 2500
     - 0, 2500
     - mean ``clk_scan`` arrival

The sample inputs are timed against the clock edge at our pin, not at the
registers. A capture register sees its clock about one insertion delay
(250 to 350 ps) after the pin, so its D input must be delayed by about that
much to hold against the 40 ps minimum. The clock tree stage has to pay that
hold padding on 13 inputs.

There are two kinds of exception, both with ``set_max_delay
-ignore_clock_latency`` and ``set_false_path -hold``:

- Each reset port is bounded to one period of its own domain (833, 1666 and
  5000 ps) up to the first stage of its synchronizer.
- Every path between ``clk_ring`` and ``clk_smp`` is bounded to 833 ps in both
  directions. These are the request and answer toggles, the other side's
  reset state, and the command and answer words that are held stable
  beside them. One ``clk_smp`` period keeps the data ahead of the toggle,
  which needs at least one more ``clk_smp`` edge to pass the synchronizer.

``clk_smp`` and ``clk_fab`` are both created at time zero and timed together
in both directions. Cells and nets carry 5% early and late derates, and the
four memories 10% on their cell delays, because their views are typical-only.

Placement timing
----------------

After detailed placement we time setup at SS with ideal clocks, scan flops,
clock gates, derates and uncertainty. The target is -42 ps or better on
``clk_smp``, with the other clocks and the paths between clocks met. On the
first full RTL the worst slack was -31.3 ps, inside the CORDIC stages. On the
latest run (30,476 cells and 6,285 flops after synthesis) it was -3.6 ps with
a TNS of -5.6 ps, and ``clk_fab``, ``clk_ring`` and every path between clocks
met timing.

.. list-table::
   :header-rows: 1

   * - startpoint
     - endpoint
     - slack (ps)
   * - ``u_polyphase_mac.older_branch[0]``
     - ``u_fft16.sum_by_11585[28]``
     - -3.6
   * - ``u_polyphase_mac.older_branch[0]``
     - ``u_fft16.sum_by_11585[29]``
     - -2.0
   * - ``u_polyphase_mac.older_branch[0]``
     - ``u_fft16.sum_by_11585[31]``
     - 0.3

All these figures rest on the typical-only memory views and are estimates.
``make dplace`` writes the current list to ``build/flow/worst_paths.rpt``.
