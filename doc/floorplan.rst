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
placed layout of the latest run fills 51.6% of it, spare islands included,
and the final layout 53.8% (run 15; 53.9% in run 13), and the floorplan
check holds the placed layout to 51 +- 3% in CI and the final one to
54 +- 3%.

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
- The tree alone reaches about 150 ps (``clk_smp``, middle of SS and FF). A
  BUFx24 beside the port then drives a lift: one waypoint, a BUFx24 at the
  corner of the die's far edge that lies farther from the port, and a wire
  from there into the root that the router lengthens in turns of wire. A
  further waypoint goes in only where that wire would have to add more than
  60 ps, because the root's input slew then nears its 320 ps limit
  (``clk_ring`` has three, ``clk_smp`` and ``clk_fab`` one each). The lift
  nets are held to M4 and M5 and keep the default spacing.
- From the tree stage on, the estimates follow the extraction rules. They
  count the added turns as load on the driver and read their delay 2.3 times
  short, which the tree stage allows for when it sets the length.
- After detailed routing a trim stage sets the length of the wire into the
  ``clk_smp`` and ``clk_fab`` roots on extracted parasitics, by secant steps
  that reroute only that net, until the middle of the latest SS and the
  earliest FF arrival lies within 1 ps of 300 ps. It fails if it does not
  get there in eight steps. The ECO round follows, since the trim moves
  every arrival of the tree.

A cell stage widens the span between the latest SS and the earliest FF sink
by about 0.6 of its FF delay, and a wire by almost nothing, so the lift was
cut from three cells to two. ``make clock-stages`` prints the stages of the
two sinks that bound ``clk_smp``. On run 11 the shared stages up to the root
contribute 39.6 ps of its 94.3 ps span and the branches below the root
54.7 ps, of which 14 ps is sink spread.

.. list-table::
   :header-rows: 1

   * - clock, run 13
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - span (ps)
   * - ``clk_smp``
     - 333.6 to 345.9
     - 280.6 to 293.5
     - 253.2 to 266.9
     - 92.7
   * - ``clk_fab``
     - 334.1 to 337.4
     - 287.3 to 291.2
     - 262.9 to 268.1
     - 74.5

Both trees lie inside the window at every corner, ``clk_smp`` with 4.1 ps
to spare at its latest SS sink and 3.2 ps at its earliest FF sink (run 11:
2.1 and 3.6 ps). The mean ``clk_fab`` arrival lies -2.1, +4.4 and +8.1 ps
from the mean ``clk_smp`` arrival at SS, TT and FF (run 11: -2.0, +0.7 and
+2.2 ps).

``clk_ring`` has no window, and its ports are timed against its own mean
arrival, but its tree is lifted to the same target anyway. In shift mode the
scan clock enters at all three clock ports, and the paths from the ring's
registers into the ``clk_smp`` registers and the coefficient memory, which
functional mode bounds without a hold check, are timed for hold. With the
lift taken off run 10's routed ``clk_ring`` tree (mean arrival 96 ps at FF
in place of 256 ps), 308 endpoints missed hold at FF in shift mode, by up
to 108.6 ps.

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

Case analysis holds ``scan_en`` in both modes, and the layout timer gives
a net held constant no slew, while sign-off times its slew like any
other. So every slew and load repair lifts the case on ``scan_en`` while
it runs (``repair_design_every_net`` in ``flow/settings.tcl``), and the
last stage of the layout stops if a pin is over a limit with the case
lifted. Before that, release 2.1's first build left an INVx1 driving 11
scan enable pins at 341 ps against the 320 ps limit at SS, which only
sign-off saw (``runs/20_release.rst``).

Spare cells
-----------

The block keeps islands of spare cells in its base layers, so that a fix
after the base layers are released can be made in metal alone. Each island
is a row pair of 22 LVT cells, 4.43 um wide and 2.30 um2 in area:

.. list-table::
   :header-rows: 1

   * - function
     - cell
     - per island
   * - NAND2
     - NAND2x1
     - 5
   * - OAI22
     - OAI22x1
     - 4
   * - NOR2
     - NOR2x1
     - 4
   * - INV, BUF
     - INVx1, BUFx2
     - 2 each
   * - AOI22, XOR2
     - AOI22x1, XOR2x1
     - 1 each
   * - register
     - DFFHQNx1
     - 1
   * - tie high, tie low
     - TIEHIx1, TIELOx1
     - 1 each

Cells are named ``spare_<island>_<function>_<index>``. Every gate input and
the register's D are tied in the island (NAND2, AOI22 and BUF inputs high,
the others low), and no output is connected. The cells are fixed and marked
dont_touch, so no later stage moves, sizes or buffers them. LVT sits between
the two Vt that the repairs use on the fast paths and the RVT of most logic.

Sizing
~~~~~~

The mix and the count follow a dry run of release 1.2's change, the latest
change after layout. Releases 1.1 and 1.2 were synthesised with the islands'
cells alone, and the cones of the 20 registers that the change touched
(``answer_data`` bits 0, 1, 16 and 17 in ``u_config_sync`` and
``settle_time`` in ``u_hop_tracker``, the same 20 that a proof sweep finds
between the two netlists) were copied down to nets that release 1.1 already
had, as the ECO did it. That gives 149 gates for one change. It is an upper
bound, since synthesis rebuilt most of the ID read mux, which the cones then
copy though it did not change. ``make spare-demand`` regenerates
``eco/spare_demand.json`` from the two releases' commits.

.. list-table::
   :header-rows: 1

   * - cell
     - one change
     - two changes
   * - NAND2x1
     - 47
     - 94
   * - OAI22x1
     - 37
     - 74
   * - NOR2x1
     - 33
     - 66
   * - INVx1
     - 19
     - 38
   * - BUFx2
     - 12
     - 24
   * - AOI22x1
     - 1
     - 2

Two such changes must each find their gates within 20 um of their loads.
About 20 islands lie within that reach of a point, so the mix takes the
demand's proportions at about a twentieth of two changes, rounded up, and
keeps one XOR2 and one register for changes of another kind. Islands are
placed in three tiers, all after scan stitching:

- 26 on a 6 um lattice, at the points nearest the 20 registers in which
  the dry run's cones end, the registers where a change last landed. The
  lattice points within a fixed reach of those registers (12 um, 25
  islands in run 13) gave 22 to 26 islands in the trial layouts of release
  1.5 as the registers moved, and with 24 or fewer two INV gates of the
  second change found no spare. 26 is the count at which every layout
  tried fitted two changes.
- 16 on a 14 um lattice wherever at least 20 registers of ``u_config_sync``,
  ``u_hop_tracker``, the arbiter, ``u_trace_formatter`` and
  ``u_trace_output`` lie within 10 um, and no island stands within 7 um.
- 10 more, one in every 30 um tile of the core (counted from its lower left
  corner) in which rows make up half the area and no island stands yet.

A target is moved to the nearest free place two rows tall outside the macro
halos, the channel blockages and the taps. The 52 islands take 119.8 um2,
2.10% of the standard-cell area of run 15 (2.27% at placement, before the
tree and the repairs; 51 islands and 2.05% in run 13). They are counted apart from the function's cells in
every table of this project and are not part of the planned cell count.

On run 15 the tightest kind is INV, with 54 spare cells within reach of
the loads for 38 gates, and the matching of two changes to spare cells
puts every gate within 18.8 um of its loads (19.9 um on run 13)
(``scripts/spare_reach.py``, in CI on the placed layout and in ``make
signoff`` on the final one). The floorplan check in CI counts the islands
and their mix, ties, places and spread, and fails when one island is taken
out of a tile that has no other (``make check-floorplan-drop``).

Spare registers and the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each island's register joins the domain that has the most registers within
15 um of it (51 on ``clk_smp`` and one on ``clk_fab`` in run 15; 49, one
on ``clk_ring`` and one on ``clk_fab`` in run 13), and is a sink of that clock tree from the start, so a later
change that uses it leaves the tree as it is. The tree builder first
gathered the lone spare registers into leaves up to 45 um across, which
arrived 10 ps after the other registers at SS, so leaves are now bounded to
20 um. The spare registers are plain flops (DFFHQNx1, which has no scan
input) outside the scan chains. A chain through them would need a scan
flop and would shift a constant that tests nothing. A register that a later
change puts to use stays outside the chains, one untested flop among about
6,500, unless that change builds a scan mux from the island's gates.

The revision's eight tie cells (``u_config_sync.u_revision``) are fixed
where placement put them, each with a tie cell of the other value
(``spare_revision_<bit>``) beside it, so a metal change sets a revision
bit by moving one connection.

Release 1.4 is the first change made on the islands. It took 47 cells
from nine islands between the configuration and tracker logic (26 NAND2,
12 NOR2, 7 INV, one OAI22 and the register of island 17) and the revision
ties of bits 0 to 2. Each gate lies within 19.5 um of its loads, and the
free cells alone still fit two changes of the dry run's size within 20 um
(``runs/14_metal_eco.rst``).

Constraints
-----------

The functional constraints are written once, in
``constraints/func_source.sdc``, and ``scripts/grade_sdc.py`` writes each
speed grade's file from it, ``constraints/func_tsa1333.sdc`` and
``constraints/func_tsa.sdc``, with that grade's periods from its limits at
the top. The layout is built against ``func_tsa1333.sdc``, and each grade's
sign-off reads its own. ``constraints/shift.sdc`` serves both grades. The
files are arranged by clock and interface, with times in ps and loads in fF.
``make grade-check`` fails if a written file differs from what the
generator gives, or if a grade's design configuration, SDC and limits
disagree on a period.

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
hold padding on 13 inputs. Because the padding depends on where the tree's
middle lands, it is right-sized on the routed layout after the trim: the ECO
round takes buffers off the register end of each chain while every scene
keeps the ECO's hold margin of 5 ps and 2 ps more. On run 11 the inputs hold
by 16 to 21 ps at FF and meet setup at SS by 118 to 132 ps (run 10: 73 to
79 ps and 2 to 8 ps, by the flow's extraction).

There are two kinds of exception, both with ``set_max_delay
-ignore_clock_latency`` and ``set_false_path -hold``:

- Each reset port is bounded to one period of its own domain up to the
  first stage of its synchronizer.
- Every path between ``clk_ring`` and ``clk_smp`` is bounded to one
  ``clk_smp`` period in both directions. These are the request and answer toggles, the other side's
  reset state, and the command and answer words that are held stable
  beside them. One ``clk_smp`` period keeps the data ahead of the toggle,
  which needs at least one more ``clk_smp`` edge to pass the synchronizer.

.. list-table:: Bounds that follow the period (ps)
   :header-rows: 1

   * - bound
     - ``tsa``
     - ``tsa1333``
   * - ``rst_smp_n``, ``clk_ring`` to ``clk_smp`` and back
     - 833
     - 750
   * - ``rst_fab_n``
     - 1666
     - 1500
   * - ``rst_ring_n``
     - 5000
     - 5000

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
met timing. After the trees and repair, sign-off measured +5.6 ps on run 10
and +18.8 ps on run 11.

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

At 750 ps the same stage also sizes registers. Each register that launches
or captures a path with less than 40 ps of setup slack there takes SLVT,
and a launching one with four loads or more the next drive, before the
tree is built on them (``flop_margin`` and ``flop_fanout`` in
``flow/settings.tcl``). Repair never sizes a register, because a register's
clock pin is a load of the tree, which the tree stage balances to the
insertion window and the port registers' window. On release 2.0 the rule
moved 476 registers to SLVT, 36 of them to the next drive, and took the
stage from -33.1 ps to -2.1 ps (``runs/18_closure.rst``).

Threshold voltages
------------------

Synthesis is offered every Vt and picks each cell for delay at SS, repair
then sizes the logic on the placed and routed layout, and the register rule
above makes the registers of near paths SLVT before the tree. That closes
the faster grade but leaves far more SLVT than the slack needs, and SLVT
is what leaks: at SS the Liberty gives an INVx1 0.71 nW in RVT, 4.83 in LVT
and 30.7 in SLVT, and an SDFHx1 3.7, 25.3 and 161.6 nW. So the last stage
of the layout, after the ECO round on extracted wires, takes cells back to
a higher Vt where their paths can afford it (``flow/recover.tcl``, with its
settings at its head). The three Vt of a cell share one footprint and
differ only in the implant layer, so no cell moves and no wire changes.
Only the GDS is new.

.. list-table::
   :header-rows: 1

   * - cells
     - Vt
   * - tree buffers and clock gates
     - as the tree stage built them (SLVT), never changed later
   * - registers
     - synthesis, SLVT (and the next drive) at detailed placement on paths
       with under 40 ps, then the recovery
   * - logic and hold buffers
     - synthesis and repair, then the recovery
   * - spare cells
     - LVT, never changed
   * - port buffers and ties
     - RVT, never changed

By stage, the Vt may change as follows:

.. list-table::
   :header-rows: 1

   * - stage
     - may change
     - because
   * - synthesis
     - every cell, any Vt
     - it maps for delay at SS with all three libraries
   * - detailed placement
     - registers on paths under 40 ps, to SLVT
     - the tree is then built on their final clock pins
   * - clock tree
     - its own buffers, SLVT
     - the insertion window has little room (release 2.1: 4.6 ps at SS,
       8.1 ps at FF)
   * - repair, global routing, ECO round
     - logic and the buffers they add, any Vt, never a register
     - a register's clock pin is a load of the balanced tree
   * - recovery
     - logic and registers, to a higher Vt only
     - leakage, where the slack allows; the tree and spares stay

The recovery tries every LVT and SLVT cell outside the clock network, the
spares and the port buffers, from the most setup slack down. An SLVT cell
tries RVT first, then LVT. A swap stands only if, at every mode and corner
the stage times (func and shift at SS, TT and FF):

- every pin of the cell keeps 20 ps of setup slack,
- no output of a gate that the cell drives loses slack inside those 20 ps
  (the timer takes the worst slew at a gate's output from any input, so a
  slower cell also slows the other paths through the gates it drives),
- and a register's data pins keep the hold floor of the ECO round (5 ps, or
  the worst hold before the stage if lower).

A higher Vt has less input capacitance (an INVx1's input is 0.579 fF in
RVT and 0.618 fF in SLVT), so the cell's drivers get no slower. They get
a little faster, which costs hold on their other paths (0.6 ps at SS on
one scan path in run 20), and the final check holds that to the floor. The stage
then extracts the layout again and stops with an error if an end inside the
margin lost more than 0.25 ps against its own slack before the stage, if
hold fell under the floor or if a net lost its wires.

The margin is derived as follows. The target is +5 ps of setup at sign-off.
The flow's SS setup equals sign-off's to within 0.14 ps end by end on the
100 worst ends (``runs/19_release.rst``). The stage takes each pin's worst
over both modes and all three corners, and setup is always worst in func
mode at SS, so the modes and corners add nothing, and the design has no
generated clock, whose latency a session with several corners would mix.
The registers' swaps move the clock arrivals at their leaves by 0.11 ps at
most, and a path can see that at both ends. So +5.4 ps would be the
smallest margin that keeps the target. We take 20 ps, because the cells
whose worst path has less carry little leakage (release 2.0: 38 cells with
10 to 20 ps of slack, 4.7 uW of 668.7 at SS), while a margin near 5 ps
would move many ends close to the clock and leave the block fragile to the
next change. With 20 ps the recovery can bring ends just under 20 ps of
the clock, but no end already inside that band loses more than 0.25 ps.
On release 2.1 (run 20) the stage swapped 7,310 cells, took cell leakage
at SS from 621.8 to 483.3 uW and SLVT from 15.8% to 9.5%, and moved the
worst setup from +17.3 to +18.3 ps.

Registers were barred from every Vt change after placement because a swap
loads a leaf of the tree. The Liberty puts the clock pin of an SDFHx1 at
0.448, 0.462 and 0.476 fF in RVT, LVT and SLVT, and the stage measures the
clock arrival at every register before and after its swaps
(``recover_arrivals.tsv``): the largest shift is 0.11 ps at SS, against a
port-register window of 37.5 ps on ``clk_smp`` at 0.750 ns. So registers
go through the recovery like logic, and the clock check measures the
offsets, skew and insertion again on the final layout.

The placement rule stays at 40 ps. On release 2.0 (run 19) the setup slack
through each register's data input and output moved between detailed
placement, timed with ideal clocks, and the final layout by -41 to +148 ps
(-26 ps at the first percentile), from the tree's skew and the routed
wires (``flow/register_slack.tcl``). A register with 40 ps at placement can
therefore end near the clock, and a lower bound would leave the tree and
repair to close paths that the register's own Vt closes more cheaply. The
recovery takes back the registers that ended with margin.
