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

The outline is held to 54% utilization of the final layout, counting
standard cells, taps and macros over the core. We first sized the core from
the first synthesis at the SS corner, with 5% for placement buffering, which
gave 174.1 x 108.8 um. The clock trees, timing repair and hold buffers then
took the final layout to 57.0% (run 7), so the core was derived again from
that layout.

.. list-table::
   :header-rows: 1

   * - item (run 7, final layout)
     - area (um2)
   * - standard cells, with clock trees, repair and hold buffers
     - 5,707
   * - taps and end caps
     - 77
   * - the eight memories (LEF outlines)
     - 5,015
   * - total
     - 10,799

At 54% this needs 19,998 um2, which at 1.6:1 is 178.9 x 111.8 um. We
rounded to 3,320 sites by 415 rows, a core of 179.28 x 112.05 um inside a
margin of 2.16 um, so the die is 183.60 x 116.37 um (21,366 um2). The
stitched layout of the latest run fills 51.0% of it and the final layout
54.0% (run 10), and the floorplan check in CI holds the stitched layout to
51 +- 3%.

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

If the RTL grows, the floorplan check in CI fails once the stitched layout
leaves 48 to 54%, and the core is derived again the same way.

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
     - 67.3, 0 and 97.0, 0
     - MY, R0
     - each other, across a 12.96 um channel
   * - ``u_hist2``, ``u_hist3``
     - 115.9, 0 and 145.5, 0
     - MY, R0
     - each other, across a 12.96 um channel
   * - ``u_trace_hist``
     - 170.9, 0
     - R0
     - west, across an 8.64 um channel from the back of ``u_hist3``
   * - ``u_trace_live``
     - 170.9, 77.76
     - R0
     - west
   * - ``u_stitch``
     - 105.7, 58.32
     - R0
     - west, next to the hop tracker

The two history pairs stand back to back with only their halos between them.
The history row starts at 38% of the core width rather than in the east half,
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
     - 38.76 to 76.92, between the two trace buffers
   * - ``clk_ring``, ``rst_ring_n``, ``ring_*``
     - north
     - 66.80 to 116.80, the middle of the edge
   * - ``clk_smp``, ``clk_fab``, resets, ``scan_*``
     - south
     - 38.41 to 66.44, between ``u_coef`` and ``u_hist0``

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

Clock trees
-----------

Each clock port enters at the south edge (``clk_ring`` at the north) and
drives a tree of SLVT buffers, BUFx24 at the root and BUFx12f or BUFx16f
below, built with a skew bound of 10 ps. The insertion window of 250 to
350 ps must hold at SS, TT and FF, so the latest SS arrival and the earliest
FF arrival may lie at most 100 ps apart. Cell delay moves by a factor of
about 1.6 between SS and FF even in SLVT, while wire delay is the same at
every corner, because the kit has one RC rule set. The tree is therefore
kept short and the rest of the insertion is made of wire:

- The memory clock pins are taken off before the tree is built and each is
  hung on a buffer of its own beside the nearest leaf, at the registers'
  depth. The tree builder would otherwise give them a tree that arrives
  well ahead of the registers.
- The clock gates from synthesis are swapped to the SLVT ICGx1, so gated and
  free branches keep their balance at every corner.
- The tree alone reaches about 145 ps (``clk_smp``, middle of SS and FF). A
  BUFx24 beside the port then drives a lift of waypoints, BUFx24 cells at
  the corners of the die's far edge, so every lift wire runs 150 to 220 um
  on M4 and M5. The last waypoint is moved along its line until the middle
  of the latest SS and the earliest FF arrival reaches 300 ps.
- The nets above the registers are routed on M4 and M5 without the tree's
  double-spacing rule. The lift is timed with 0.12 fF/um on those layers,
  which is what such wires extract at, and aims 17 ps over 300 ps because
  the router takes some lift wire up to M6 and M7.

On the latest run ``clk_fab`` lies inside the window at every corner.
``clk_smp`` spans 99 ps from its latest SS sink to its earliest FF sink, so
it fits only with its middle within half a picosecond of 300 ps, and the
lift sets the middle only to within about 10 ps. Its two waypoints reach
the far corners and leave the FF end 14 ps short, and a third would add a
cell delay and widen the span past 100 ps (see ``runs/09_insertion_wire.rst``
and ``runs/10_final.rst``).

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
first full RTL the worst slack was -31.3 ps, inside the CORDIC stages. On
run 10 (31,631 cells and 6,541 flops after synthesis) it was -8.6 ps with a
TNS of -16.4 ps, and ``clk_fab``, ``clk_ring`` and every path between clocks
met timing. After the trees and repair, sign-off measured +5.6 ps.

.. list-table::
   :header-rows: 1

   * - startpoint
     - endpoint
     - slack (ps)
   * - ``u_polyphase_mac.older_branch[5]``
     - ``u_fft16.sum_by_11585[32]``
     - -8.6
   * - ``u_polyphase_mac.older_branch[5]``
     - ``u_fft16.sum_by_11585[31]``
     - -4.8
   * - ``u_commutator.line[64][1]``
     - ``u_polyphase_mac.newer_product[4][23]``
     - -1.9

All these figures rest on the typical-only memory views and are estimates.
``make dplace`` writes the current list to ``build/flow/worst_paths.rpt``.
