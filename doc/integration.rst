Chip integration
================

The ASIC carries two ``tsa`` blocks, one per receiver path. Both are the same
hard block of 183.6 x 116.37 um with eight memories inside, and nothing in
it depends on which copy it is. The two are set apart only by their place on
the configuration ring, where a command reaches a node by its hop count (see
:doc:`interface`). This page gives what the chip needs around each copy:
pins and budgets, clocks, resets, scan, supplies and the hand-off files.

Unless a figure says otherwise, it comes from run 21, release 2.2 (see
``runs/21_release.rst``).

Release 2.2
-----------

Release 2.2 mends two faults of release 2.1's RTL and is laid out again.
For the chip it changes these:

- ID reads 0x54534108 in both grades.
- ``rst_ring_n`` and ``rst_smp_n`` may meet in any order and at any
  spacing. In release 2.1, when one fell within about 10 ns of the other's
  release, the block could carry out the last configuration command again
  after an odd number of commands, with the last read answer as its data,
  so one coefficient word, one stitching entry or THRESHOLD could change
  with nothing flagged. Software that applied these two resets apart need
  not reload anything on release 2.2.
- After a stall on the trace port during a history dump, waiting live
  records now go out before any further history record. Release 2.1 could
  offer up to two history records ahead of them.
- Every cell and wire was placed and routed again, so the chip must read
  release 2.2's timing views, netlist and GDS. The scan chains hold 873 or
  874 flops (release 2.1: 865 or 866), and which of them deliver their
  pattern inverted has changed (see `Scan`_).

No port, pin shape, pin order, budget, clock pin, supply strap or outline
changes, and the abstract LEF has release 2.1's size and pins.

Release 2.1
-----------

Release 2.1 is release 2.0's function, both grades and files, laid out
again with less leakage. For the chip it changes these:

- ID reads 0x54534107 in both grades.
- Cell leakage at SS is 483.3 uW, against release 2.0's 668.0 uW, and the
  workload draws 92.27 mW in grade ``tsa1333`` and 83.59 mW in grade
  ``tsa`` (release 2.0: 92.60 and 83.90), see `Supplies`_. Each timing
  model now carries the block's leakage at its corner.
- Every cell and wire was placed and routed again, so the chip must read
  release 2.1's timing views, netlist and GDS. The scan chains keep their
  lengths but not their flops (see `Scan`_), and there are 54 spare
  islands.

No port, pin shape, pin order, budget, clock pin, supply strap or outline
changes, and the abstract LEF has release 2.0's size and pins.

Release 2.0
-----------

Release 2.0 is one layout with two speed grades. Grade ``tsa1333`` runs
``clk_smp`` at 1.333 GHz (0.750 ns) and ``clk_fab`` at 667 MHz (1.500 ns),
and grade ``tsa`` at 1.2 GHz and 600 MHz as before. ``clk_ring`` stays at
5 ns and the scan clock at 10 ns. The layout is built against the faster
grade's constraints and signed off as both from the same netlist, GDS and
parasitics, so the chip takes the same files for either grade except the
functional-mode SDC, of which each grade has its own. For the chip it
changes these:

- ID reads 0x54534106 in both grades.
- The live record latency stays 42 ``clk_smp`` cycles: 35.0 ns at 1.2 GHz
  and 31.5 ns at 1.333 GHz. A frequency unit in a record is the sample
  rate / 2\ :sup:`19`, 2.289 kHz or 2.543 kHz.
- The CORDIC has one more stage and the MAC takes its taps as Booth
  digits, so the register count and the scan chains differ from release
  1.5's (8 chains of 865 or 866 flops), and a test program must take them
  from release 2.0's netlist.
- The reset bounds and the ``clk_ring`` crossings follow each grade's
  periods (see `Resets`_).

No port, pin shape, pin order, budget, clock pin, supply strap or outline
changes, and the abstract LEF has release 1.5's size and pins. The port
budgets are absolute, so the sample input keeps 300 ps after its edge and
has 450 ps left at 0.750 ns. Every cell and wire was placed and routed
again, and there are 53 spare islands.

Release 1.5
-----------

Release 1.5 is a new layout with release 1.4's function in the RTL, on
release 1.1's outline, pins and macro places. For the chip it changes
these:

- ID reads 0x54534105.
- SETTLE_TIMEOUT 0 and STATUS bit 11 behave as in release 1.4 (see
  :doc:`interface`, section *Registers*).
- The register behind STATUS bit 11 is an ordinary scan flop of
  ``config_sync``, in a chain like every other register of the function,
  where release 1.4 held it in a spare register outside the chains. The
  chains are stitched anew, so their order, lockups and inversions differ
  from release 1.3's and 1.4's (see `Scan`_), and a test program must take
  them from release 1.5's netlist.

No port, pin shape, pin order, budget, clock pin, supply strap or outline
changes, and the abstract LEF has release 1.3's size and pins. Every cell
and wire was placed and routed again, so the chip must read release 1.5's
timing views, netlist and GDS in place of release 1.4's. Every spare island
is free again, 52 of them in place of release 1.3's 51.

Release 1.4
-----------

Release 1.4 is a change in metal alone on release 1.3's layout. For the
chip it changes three things in the registers (see :doc:`interface`,
section *Registers*):

- ID reads 0x54534104.
- SETTLE_TIMEOUT 0 turns the settling timeout off, where release 1.3
  flagged a timeout at once.
- STATUS bit 11 is set when a marker restarts a settling check that had
  neither settled nor timed out, and COMMAND clear clears it with STATUS
  bit 1 and DROP_COUNT. Release 1.3 reads it as 0.

Only the lower masks changed: wires of M2 to M4 and vias of V1 to V3 on
112 nets near the configuration and tracker logic. Every cell, the fill and
every wire and via from V4 up are release 1.3's, so the base layers and the
upper metal masks are reused. No port, pin shape, pin order, budget, clock
pin, supply strap or outline changes, and the abstract LEF equals release
1.3's. The timing views and the netlist are new and replace release 1.3's.
The register behind STATUS bit 11 is a spare flop of the islands
(``spare_17_dff_0``) and, like every spare, is in no scan chain (see
`Scan`_).

Release 1.3
-----------

Release 1.3 is a new layout on release 1.1's outline, pins and macro
places, with release 1.2's function and islands of spare cells in its base
layers. For the chip only ID changes: it reads 0x54534103, and its low byte
(the revision) comes from tie cells that a later metal-only change can
reconnect (see :doc:`interface`, section Registers). No port, pin shape,
pin order, budget, clock pin, supply strap or outline changes, and the
abstract LEF has release 1.2's size and pins. The timing views are new,
since every cell and wire was placed and routed again, so the chip must read
release 1.3's views in place of release 1.2's. SETTLE_TIME reads as in
release 1.2.

Ports
-----

Every budget below is in ps and assumes a BUFx4_ASAP7_75t_R driver on each
input and 10 fF on each output. Input delays give the external delay before
the pin, and output delays the time the receiver needs after it, both
counted from the clock named. "Mean arrival" is the mean arrival of that
clock at the block's own registers, so the register at the other end must
see its clock edge at the same time as ours (see `Clocks`_). Pins are on M4
on the west and east edges and on M5 on the north and south edges. The
spans are in die coordinates.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - span (um)
     - input (min, max)
     - output (min, max)
     - timed against
   * - west
     - ``smp_data[11:0]``, ``smp_marker``
     - y 57.42 to 64.24
     - 40, 300
     -
     - ``clk_smp`` edge at the pin
   * - east
     - ``trc_tdata[63:0]``, ``trc_tvalid``, ``trc_tlast``, ``trc_tready``
     - y 44.94 to 57.52
     - 0, 800 (``trc_tready``)
     - -60, 850
     - mean ``clk_fab`` arrival
   * - north
     - ``ring_in_*``, ``ring_out_*``
     - x 72.49 to 76.14
     - 0, 2200
     - 0, 2200
     - mean ``clk_ring`` arrival
   * - north
     - ``clk_ring``, ``rst_ring_n``
     - x 74.22, 75.66
     -
     -
     - see `Clocks`_ and `Resets`_
   * - south
     - ``clk_smp``, ``clk_fab``, ``scan_en``, ``rst_fab_n``, ``rst_smp_n``
     - x 66.06 to 66.44
     -
     -
     - see `Clocks`_, `Resets`_ and `Scan`_
   * - south
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - x 38.51 to 64.72
     - 0, 300
     - 0, 300
     - mean ``clk_smp`` arrival

The sample inputs are the exception. They are timed against the ``clk_smp``
edge at our pin, and the block pays its own insertion with hold buffers on
those 13 inputs. On run 15 their worst slack against the budgets above is
+12.4 ps of hold at FF and +147.9 ps of setup at SS (the flow's extraction),
so the chip's sample source has that much to spare beyond the 40 ps and 300
ps that it must meet. In shift mode every port has an input and output
budget of 0 to 2500 ps against the mean arrival of the shift clock.

Clocks
------

``clk_fab`` is ``clk_smp`` divided by two, and the block expects the two
phase-aligned at its pins: a ``clk_fab`` rising edge with every second
``clk_smp`` rising edge. Paths between the two are timed in both directions
with no synchronizer, so any skew between the two pins comes straight out of
their setup and hold margins. ``clk_ring``
(200 MHz) is asynchronous to both.

.. list-table:: Clock periods by grade (ns)
   :header-rows: 1

   * - clock
     - ``tsa``
     - ``tsa1333``
   * - ``clk_smp``
     - 0.833
     - 0.750
   * - ``clk_fab``
     - 1.666
     - 1.500
   * - ``clk_ring``
     - 5.0
     - 5.0
   * - scan clock (shift mode, all three pins)
     - 10.0
     - 10.0

The tree is the same in both grades. Sign-off holds the registers on port
paths within 5% of the period of the clock's mean arrival, so the faster
grade's 37.5 ps on ``clk_smp`` and 75 ps on ``clk_fab`` bind it. The worst
such register lies 4.9 ps from the mean (FF, ``clk_smp``).

The insertion from each pin to the registers is given below, as the mean of
early and late arrival. The chip must balance against the mean: to use the
``trc_*`` budgets as written, the chip's register at the far end must see
``clk_fab`` about 289 ps (TT) after our ``clk_fab`` pin does.

.. list-table:: Clock insertion (ps), run 21, both grades
   :header-rows: 1

   * - corner
     - ``clk_smp`` min / mean / max
     - ``clk_fab`` min / mean / max
     - ``clk_fab`` mean less ``clk_smp`` mean
   * - SS
     - 334.2 / 340.2 / 345.9
     - 334.0 / 335.8 / 338.6
     - -4.4
   * - TT
     - 282.0 / 287.0 / 292.2
     - 287.1 / 288.9 / 292.9
     - +1.9
   * - FF
     - 255.0 / 259.6 / 265.3
     - 263.1 / 265.0 / 270.1
     - +5.5

The window is 250 to 350 ps at every corner, and both clocks lie inside it
at SS, TT and FF. The middle of each tree is set on the routed layout (see
``doc/floorplan.rst``, section Clock trees), so the figures above are those
of the final wires. Since release 2.0 the flow extracts those wires as
sign-off does, where earlier releases read the lift nets about 20%
heavier. ``clk_ring`` arrives at 377 ps at SS (release 2.0: 387, release
1.5: 363). ``clk_ring`` has no insertion window, since it crosses only
through synchronizers and held words.

Resets
------

Each reset is active low and asynchronous, and enters its own domain
through a two-stage synchronizer, so both its assertion and its release take
effect on a clock edge of that domain. A reset must be held low for at
least 100 ns with all three clocks running. The path from each reset pin to
its first synchronizer stage is bounded to one period of its domain (833,
1666 and 5000 ps in grade ``tsa``, 750, 1500 and 5000 ps in grade
``tsa1333``) and has no hold check.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does alone
     - ports during the reset
     - ports after the reset
   * - ``rst_smp_n``
     - Stops the channelizer and returns the tracker, settling check and
       history to idle (disarmed). Both trace buffers are emptied. The
       coefficient and stitching memories keep their contents.
     - A record already on ``trc_tdata`` stays offered until it is taken.
       A configuration command that reaches the sample domain waits.
     - The channelizer is stopped, so a marker in the first cycle after the
       release appears in no record. A waiting command is carried out.
   * - ``rst_fab_n``
     - Abandons a history dump. Live records made meanwhile are lost and
       counted.
     - ``trc_tvalid`` falls and the offered record is lost. Both trace
       buffers stay empty.
     - A record offered in the first ``clk_fab`` cycle is a new one. The
       first live record written carries the dropped flag.
   * - ``rst_ring_n``
     - Abandons packets being received or forwarded. Register values are
       kept, and a command already passed to the sample domain is still
       carried out, but its response is dropped.
     - ``ring_in_ready`` and ``ring_out_valid`` are low.
     - A flit offered in the first cycle waits until ``ring_in_ready``
       rises and is then taken normally.

No port takes a transfer while the logic behind it is in reset. The scan
outputs carry the last flop of each chain in functional mode and change
with functional data, so the chip must not use them there.

Scan
----

Every register of the function is a scan flop, stitched into eight chains
that start and end in ``clk_smp``, STATUS bit 11's among them since release
1.5. The islands' spare registers are plain DFFHQNx1 cells outside the
chains, placed after stitching. Within a chain, a third of its ``clk_smp`` flops come
first, then its ``clk_ring`` flops, the next third of ``clk_smp``, its
``clk_fab`` flops and the last third. A DLLx1 lockup latch sits at each
change of domain. The flops have QN outputs only, and chains 1, 4 and 6
deliver their pattern inverted at ``scan_out``.

.. list-table:: Chains of the final netlist (run 21), in shift order
   :header-rows: 1

   * - chain
     - flops
     - lockups
     - domains, in order
   * - 0
     - 874
     - 4
     - smp, ring, smp, fab, smp
   * - 1
     - 873
     - 4
     - smp, ring, smp, fab, smp
   * - 2
     - 874
     - 4
     - smp, ring, smp, fab, smp
   * - 3
     - 874
     - 4
     - smp, ring, smp, fab, smp
   * - 4
     - 873
     - 2
     - smp, ring, smp
   * - 5
     - 874
     - 4
     - smp, ring, smp, fab, smp
   * - 6
     - 873
     - 0
     - smp
   * - 7
     - 874
     - 2
     - smp, ring, smp

``scan_en`` is low in functional mode. Held high, it makes every flop
shift, opens every clock gate through its test pin and forces the chip
enables of all eight memories off, so the memories neither read nor write
during shift. The shift clock is one 10 ns clock, applied to ``clk_smp``,
``clk_fab`` and ``clk_ring`` together, best from one source. Shift timing
was signed off with that clock arriving at all three pins at once.

Supplies
--------

The supply pins are ``VDD`` and ``VSS``, each 17 straps on M7 of 0.544 um at
a 10.8 um pitch, running the height of the core (y 2.151 to 114.219). The
first ``VDD`` strap starts at x 4.56 and the first ``VSS`` strap at
x 3.888. Nothing in the block is drawn above M7, so the chip can run M8 and
M9 over it and drop onto the straps. Below them the grid has M1 rails
doubled on M2, M5 stripes of 0.12 um and M6 stripes of 0.288 um, both at a
5.4 um pitch. The memories' supply bars on M4 are joined to the M5 stripes
that pass over them.

At the testbench's sustained workload the block draws 92.2 mW in grade
``tsa1333`` and 83.5 mW in grade ``tsa``, and the static drop with the
supply fed at the M7 straps is 2.29% (16.0 mV) and 2.06% (14.4 mV)
against a limit of 3%. The memories make 75.4 and 67.7 mW of that power,
from their views and fixed figures for each instance of the four memory
types (8.9, 5.6, 4.5 and 1.7 mW at 1.333 GHz, 8, 5, 4 and 1.5 mW at
1.2 GHz), so both figures are estimates.

.. list-table:: Power at TT on the workload, run 21 (mW, estimates)
   :header-rows: 1

   * - group
     - ``tsa1333``
     - ``tsa``
   * - registers
     - 6.89
     - 6.55
   * - logic
     - 4.93
     - 4.55
   * - clock trees
     - 5.00
     - 4.77
   * - memories
     - 75.38
     - 67.66
   * - total
     - 92.20
     - 83.53

By kind, the cells and the memories' Liberty figures draw 43.45 and
39.64 mW internal, 5.63 and 5.27 mW switching and 1.12 mW leakage. The
leakage does not follow the period, so it is the same at both grades.
From the flow's report at each corner with no activity it is:

.. list-table:: Leakage, run 21 (uW)
   :header-rows: 1

   * - corner
     - cells
     - of which SLVT
     - memories (estimate)
     - in the timing model
   * - SS
     - 501.4
     - 392.4
     - 1,031
     - 1,532.6
   * - TT
     - 72.9
     - 62.9
     - 1,031
     - 1,104.1
   * - FF
     - 46.0
     - 39.9
     - 1,031
     - 1,077.2

The clock trees' buffers carry 178.3 uW of the cells' leakage at SS, and
they stay SLVT to hold the insertion window. Release 2.1 leaked 483.3,
69.7 and 43.9 uW in its cells, and release 2.0 668.0, 99.3 and 62.5 uW.

Hand-off files
--------------

``make views`` writes the files below into ``build/views`` from the final
layout, without running any layout stage, and fails if any of them is
missing, empty or older than the layout. The layout, netlist, timing models,
parasitics and shift-mode SDC serve both grades, and ``build/views/tsa1333``
and ``build/views/tsa`` hold each grade's func-mode SDC, hold reports and
clock insertion. ``make sdc-check`` reads each grade's SDCs back and
compares them with that level's sign-off run of the same layout (``make
signoff``, or ``make signoff-slack`` with ``SIGNOFF_SLACK=build/signoff/slack_``).

.. list-table::
   :header-rows: 1

   * - file
     - content
     - checked with
   * - ``tsa.gds``
     - layout, the memories as empty cells
     - sign-off's DRC and LVS, and the router's checker
   * - ``tsa.lef``
     - abstract with pins, M7 supply straps and obstructions
     - not checked
   * - ``tsa.v``
     - final netlist
     - scan shift simulation through all eight chains, gate-level bench in
       sign-off, equivalence with the RTL (``make signoff``)
   * - ``tsa_ss.lib``, ``tsa_tt.lib``, ``tsa_ff.lib``
     - timing models, functional mode, with the block's leakage at that
       corner (``cell_leakage_power``)
     - read without warning by OpenSTA
   * - ``tsa_ss.spef``, ``tsa_tt.spef``, ``tsa_ff.spef``
     - parasitics of the final layout
     - ``make sdc-check``
   * - ``tsa_shift.sdc``, ``GRADE/tsa_func.sdc``
     - constraints of shift mode and of each grade's func mode, port budgets
       tied to a register clock pin
     - ``make sdc-check``: no warning, slack as sign-off's (see below)
   * - ``GRADE/clock_insertion.rpt``, ``clock_latency_*.tsv``
     - insertion of ``clk_smp`` and ``clk_fab``, and every sink's arrival
     - ``scripts/clock_report.py``
   * - ``GRADE/hold_MODE_CORNER.rpt``
     - hold slack and hold buffers by path class, both modes, SS, TT and FF
     - ``scripts/hold_report.py``

.. list-table:: Results on the final layout (run 21, ps)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, functional mode, ``tsa1333`` (sign-off)
     - +16.0
     - +108.5
     - +157.7
   * - setup, functional mode, ``tsa`` (sign-off)
     - +61.5
     - +150.0
     - +199.2
   * - hold, functional mode, both grades (sign-off)
     - +30.7
     - +18.2
     - +7.9
   * - hold, shift mode (sign-off)
     - +30.7
     - +18.2
     - +7.9
   * - setup, functional mode, ``tsa1333``, hand-off SDC and views in OpenSTA
     - +16.0
     - +108.5
     - +157.7
   * - hold, functional mode, hand-off SDC and views in OpenSTA
     - +30.7
     - +18.2
     - +7.9
   * - hold buffers, share of the standard-cell area (limit 8%)
     - 4.9%
     - 4.9%
     - 4.9%

The views' parasitics are sign-off's own extraction since release 2.0, so
the hand-off SDCs give every worst setup and hold slack to registers
within 0.1 ps of sign-off's in functional mode, and outputs within 1.1 ps.
In shift mode the plain timer, which keeps the clock gates' test-pin
condition, reads hold up to 0.7 ps and output hold up to 21.1 ps more
optimistic than sign-off, and equals it once that condition is dropped (see
below).

What the views leave out
------------------------

- The timing models are written in functional mode. Each reset input appears
  as a setup check against its own clock, with no hold check, and the
  one-period bound to the synchronizer, which ignores clock latency, is not
  in them. The bounds between ``clk_ring`` and ``clk_smp`` lie inside the
  block and are not in the models either. The chip must treat the reset
  pins as asynchronous inputs.
- ASAP7 has one set of extraction rules, so the three SPEF files hold the
  same parasitics and the corners differ only in the cell libraries. They
  are OpenROAD's extraction with sign-off's rules, the same as sign-off's
  own.
- The memories have typical views only, and carry a 10% derate at every
  corner. Every figure that rests on them is an estimate: slack through the
  memory pins, hold repair at those pins, and the power and IR drop.
- ``tsa.gds`` has the memories as empty cells, since the kit's memories have
  no layout.
- In shift mode ``scan_en`` holds the clock gates open. With the kit's
  clock-gate views, OpenSTA then passes no clock edge through a gate, so a
  plain session leaves the registers behind the 30 gates untimed. Sign-off
  drops the condition on the gate's clock arc that causes it, and the chip's
  timing should do the same. Without that, shift-mode hold reads up to
  0.7 ps and output hold up to 21.1 ps too optimistic (run 21). The reference pins of the
  hand-off SDCs are taken from registers that no clock gate drives, so the
  ports stay timed either way.
