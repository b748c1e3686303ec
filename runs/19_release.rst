Run 19: release 2.0, one layout signed off at 1.333 GHz and 1.2 GHz
===================================================================

Release 2.0 is a new layout of the RTL frozen at ``7ccc295`` (run 18),
built once against the faster grade's constraints and signed off as both
levels from the same netlist, DEF, GDS and parasitics: ``tsa1333`` with
``clk_smp`` at 0.750 ns and ``clk_fab`` at 1.500 ns, and ``tsa`` at 0.833
and 1.666 ns. ID reads 0x54534106 in both. The release build is a clean
checkout of ``837a527``. Outline, pins, macro places and port budgets
are release 1.5's.

.. image:: 19_layout.png
   :width: 640
   :alt: Routed layout of release 2.0, registers coloured by unit, memories named and the spare-cell islands ringed in yellow

What changed
------------

- RTL: the CORDIC's iterations 4 and 5 take a stage each, the arbiter
  loads its frame tags a cycle later, and the commutator registers each
  tap's Booth digits beside the tap for the MAC. The live record latency
  stays 42 cycles. Revision 6.
- Layout: registers at the ends of near paths take SLVT (and the next
  drive) at detailed placement, and the routed layout is extracted by
  OpenROAD with sign-off's rules (run 18).
- Constraints: each grade's func SDC is written from
  ``constraints/func_source.sdc`` with its own periods and the bounds that
  follow them, and ``make grade-check`` holds the design configurations,
  SDCs and limits to the same periods.

Sign-off
--------

``make THREADS=8 signoff SIGNOFF_ARGS=--record`` on a clean checkout of
``837a527`` took 28 minutes beside the DRC draws. It built the layout to
the same final DEF as the working build (SHA-256 ``27fab74c50140946...``),
proved the final netlist equal to the RTL, checked both grades' periods and
ended in ``SIGNOFF PASS`` at both levels, with every own check passing::

  PASS  tsa1333: design_tsa1333.json, constraints/func_tsa1333.sdc and the limits give clk_smp 0.75 ns, clk_fab 1.5 ns, clk_ring 5 ns
  PASS  tsa: design.json, constraints/func_tsa.sdc and the limits give clk_smp 0.833 ns, clk_fab 1.666 ns, clk_ring 5 ns
  PASS  slack        36 of 36 items passed, 110 s
  PASS  clocks       16 of 16 items passed, 257 s
  PASS  bench        17 of 17 items passed, 394 s
  PASS  drc          3 of 3 items passed, 449 s
  PASS  mutants      2 of 2 items passed, 503 s
  PASS  ir           2 of 2 items passed, 535 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=92.605 period_ns=0.75 setup_slack_ns=0.017003 hold_slack_ns=0.008044 timed_endpoints=29444 ...
  SIGNOFF PASS tsa1333: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  figures: ... power_mw=83.904 period_ns=0.833 setup_slack_ns=0.1 hold_slack_ns=0.008044 timed_endpoints=29444 ...
  SIGNOFF PASS tsa: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  == hold_report.py, tsa1333
    hold buffers 297.6 um2 of 6153.3 um2 of standard cells, 4.8% against 8%
  ...
  cells 41388: RVT 23312, LVT 10452, SLVT 7624; SLVT share 18.4% against 35%
  core 179.280 x 112.050 um, outline 1.60:1 against 1.6:1; cells, taps and macros 11248 um2, utilization 56.0% against 54%
  8 of 8 chains pass, 2 s, log in build/scan_sim/scan_shift.log
  PASS  floorplan, spare-cell and scan targets
  PASS  spare reach: 2 changes of the demand fit within 20 um of their loads

That checkout lay where the sign-off command finds no lock to compare, so
lock was not applicable there. The release runs below ran in a checkout
beside the lock, and the working build's two full runs passed the lock
too (28 checks each). The sign-off command also notes, at ``tsa``, that the
design configuration's flow SDC is ``constraints/func_tsa1333.sdc``, which
its func mode does not read: the layout is built against the faster grade,
as planned.

Both levels read the same files, so every check of the layout gives the
same items at both, and only timing, power and IR drop differ. The worst
setup at SS is +17.0 ps in ``tsa1333``, from
``u_polyphase_mac.newer_branch[3]`` into ``u_fft16.difference_by_11585[21]``,
and +100.0 ps in ``tsa``. The worst hold is +8.0 ps at FF in func mode,
from ``smp_data[2]`` into ``u_smp_capture.sample[2]``, the same at both,
since hold does not follow the period.

A clean checkout of ``20e9d76`` (``837a527`` with the renewed record),
beside the lock and on the same build, then passed the release runs of
both levels, lock and record included::

  signoff run signoff/tsa1333.toml --release
  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tsa1333: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  signoff run signoff/tsa.toml --release
  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` lists nothing, and ``signoff lock`` passes (43 locked
files).

Before and after
----------------

Run 15 is release 1.5 at 0.833 ns, run 17 the trial of release 1.5's RTL
at 0.750 ns, whose figures are the flow's own (it had no sign-off).
Slack, power and IR drop are the sign-off command's, hold buffers, SLVT,
leakage and insertion the flow's reports, which for release 2.0 rest on
the same extraction as sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - run 15, tsa
     - run 17, trial
     - run 19, tsa1333
     - run 19, tsa
   * - setup, func, SS: worst / TNS (ps)
     - +21.8 / 0
     - +12.7 / 0 (flow)
     - +17.0 / 0
     - +100.0 / 0
   * - hold, func, SS / TT / FF (ps)
     - +30.4 / +18.7 / +9.7
     - +31.9 / +19.4 / +6.5 (flow)
     - +29.4 / +18.3 / +8.0
     - +29.4 / +18.3 / +8.0
   * - hold, shift, SS / TT / FF (ps)
     - +30.4 / +18.7 / +9.7
     - FF +7.8 (flow)
     - +29.4 / +18.3 / +9.6
     - +29.4 / +18.3 / +9.6
   * - failing ends after the tree, at the grade's period
     - 48
     - 89
     - 10
     - not timed
   * - hold buffers, um2 (share): SRAM pins / scan / ports / cross-domain /
       other, at FF
     - 278.3 (4.9%): 85.2 / 62.5 / 33.6 / 2.9 / 94.1
     - 264.9 (4.5%): 80.6 / 66.6 / 34.7 / 1.9 / 81.2
     - 297.6 (4.8%): 52.0 / 88.0 / 35.0 / 3.0 / 119.7
     - the same
   * - insertion clk_smp SS / TT / FF, earliest to latest sink (ps)
     - 337-347 / 282-293 / 253-265
     - 334-347 / 281-291 / 253-264
     - 330-347 / 279-292 / 253-263
     - the same
   * - insertion clk_fab SS / TT / FF (ps)
     - 330-339 / 284-289 / 262-264
     - 332-340 / 285-292 / 262-270
     - 334-337 / 287-292 / 263-270
     - the same
   * - skew, worst domain and corner (ps)
     - 11.5 (FF, clk_smp)
     - 13.5 (SS, clk_smp)
     - 17.0 (SS, clk_smp)
     - the same
   * - worst port register offset, window (ps)
     - 4.9 of 83.3 (SS, clk_fab)
     - not run
     - 4.0 of 37.5 (SS, clk_smp), 2.6 of 75 (SS, clk_fab)
     - 4.0 of 41.6, 2.6 of 83.3
   * - SLVT share
     - 16.7%
     - 21.2%
     - 18.4%
     - the same
   * - cell leakage SS / TT / FF (uW)
     - 527.8 / 77.4 / 48.7
     - 640.1 / 95.4 / 60.0
     - 668.0 / 99.3 / 62.5
     - the same
   * - workload power at TT, estimate (mW)
     - 82.59
     - not run
     - 92.60
     - 83.90
   * - static IR drop, estimate
     - 2.06% (14.4 mV)
     - not run
     - 2.30% (16.1 mV)
     - 2.06% (14.4 mV)
   * - standard-cell area, utilization
     - 5,709.5 um2, 53.8%
     - 5,899.7 um2, 54.7%
     - 6,153.3 um2, 56.0%
     - the same
   * - die
     - 21,366 um2
     - 21,366 um2
     - 21,366 um2
     - the same
   * - placed cells of the function, spare cells
     - 37,230, 1,152
     - not counted
     - 40,222, 1,166
     - the same
   * - registers after synthesis, synthesized cells
     - 6,542, 31,612
     - 6,542, 33,584
     - 6,923, 34,281
     - the same
   * - live record latency, cycles per record (bench)
     - 42, 8
     - 42, 8 (bench at 0.750 ns, run 16)
     - 42, 8
     - 42, 8
   * - mutants, locked draw, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20 (run 16)
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - coverage, lines / branches
     - 99.7% / 98.9%
     - 99.7% / 98.9% (run 16)
     - 99.7% / 98.9%
     - 99.7% / 98.9%
   * - equivalence of the final netlist with the RTL
     - equivalent
     - not run
     - equivalent
     - the same
   * - scan shift, chains
     - 8 of 8
     - not run
     - 8 of 8 (865 or 866 flops each)
     - the same
   * - four-state reset check
     - pass
     - pass
     - pass
     - pass
   * - DRC draws, windows checked
     - 48 draws, 216 of 228
     - not run
     - 48 draws clean, 215 of 228
     - the same

The aim of the plan was no more failing ends after the tree at 0.750 ns
than release 1.5 had at 0.833 ns: 10 against 48. SLVT stands 1.7 points
above release 1.5's and 2.8 below the trial's. Cell leakage is 27% above
release 1.5's at SS and 4% above the trial's, since 476 registers are SLVT
and 381 registers more were added. The hold buffers take 4.8% of the
standard-cell area at every corner, against the budget of 8%.

Port registers and hold by class
--------------------------------

The clock check holds the registers on port paths within 5% of the period
of their clock's mean arrival. ``scripts/port_offsets.py`` reads the worst
of each corner and clock from both levels' reports; the tree is the same
and only the windows differ:

.. list-table::
   :header-rows: 1

   * - corner
     - clk_smp offset, window tsa1333 / tsa (ps)
     - clk_fab offset, window tsa1333 / tsa (ps)
     - clk_ring offset, window (ps)
   * - SS
     - 4.0, 37.5 / 41.6
     - 2.6, 75.0 / 83.3
     - 2.9, 250
   * - TT
     - 2.6, 37.5 / 41.6
     - 2.0, 75.0 / 83.3
     - 3.5, 250
   * - FF
     - 3.3, 37.5 / 41.6
     - 1.6, 75.0 / 83.3
     - 4.9, 250

``make views`` writes each grade's hold reports, and the two grades' are
the same in every mode, corner and class, since hold does not follow the
period. The FF func report::

  func at FF
    class          buffers  area um2  worst hold ps  failing  endpoints
    cross-domain        35       3.0           15.6        0         21
    SRAM pins          623      52.0           11.2        0        498
    scan              1193      88.0            9.5        0       6909
    ports              414      35.0            8.1        0        170
    other             1441     119.7           12.7        0       6855
    hold buffers 297.6 um2 of 6153.3 um2 of standard cells, 4.8% against 8%

The flow against sign-off
-------------------------

``make setup-compare`` sets the flow's SS setup beside sign-off's, end by
end, on the 100 worst func-mode ends of ``tsa1333``::

  100 worst endpoints by signoff slack, flow minus sign-off (ps): mean -0.05, min -0.14, max +0.01; flow lower on 95
  worst slack (ps): flow 16.99, sign-off 17.00
  endpoints in both lists of the 100 worst: 100

On build A of run 18, before the extraction changed, the same comparison
gave a mean of -4.5 ps, from -8.6 to -2.0.

Hand-off views
--------------

``make views`` wrote every view into ``build/views``: the GDS, the
abstract LEF, the netlist, Liberty and SPEF at SS, TT and FF, the shift-mode
SDC, and for each grade a folder with its func-mode SDC, its six hold
reports and the clock insertion at the pins. The abstract LEF has release
1.5's size (183.6 x 116.37 um) and its 127 pins, each the same.
``make sdc-check`` read both grades' hand-off SDCs back in OpenSTA and
passed for each::

  func   SS     setup             17.0   -0.0      17.0   -0.0      17.0  u_channelizer.u_polyphase_mac.newer_branch[3]$_DFF_P_/QN -> ...
  func   FF     hold               8.0   -0.0       8.0   -0.0       8.0  smp_data[2] -> u_channelizer.u_smp_capture.sample[2]$_DFF_P_/D
  shift  FF     hold              10.4    0.9       9.6    0.0       9.6  u_reset_smp.u_sync.stage2$_DFF_P_/QN -> u_config_ring.u_smp_reset_sync.stage1$_DFF_P_/D
  PASS  SDC check: every session read without warning, and on sign-off's parasitics every figure lies within 5 ps of sign-off's

The views' SPEF is now sign-off's own extraction, so the hand-off column
equals sign-off's in func mode. In shift mode the plain timer keeps the
clock gates' test-pin condition and reads hold up to 11.6 ps high until
it is dropped, as ``doc/integration.rst`` says.

Spare cells
-----------

The islands follow release 1.5's rules and come out 53, one more than
release 1.5's 52, from the changed registers: 1,166 cells, 122.1 um2 or
1.98% of the standard-cell area, 18 of 18 tiles covered and all free. The
dry run's two changes fit within 20 um of their loads (``make
spare-reach``, 24 of 53 islands in use).

Mutant draws
------------

Each level's sign-off runs the locked draw: 29 of 30 and 19 of 20 at both.
Seeds 1 to 7 were drawn at both levels, each in a run of its own::

  signoff run signoff/LEVEL.toml --only design,mutants --seed N --out DIR -j 3

A seed draws the same mutants at both levels, and each draw gave the same
counts and the same survivors at both periods:

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
   * - locked
     - 29 of 30
     - 19 of 20
   * - seed 1
     - 29 of 30
     - 16 of 20
   * - seed 2
     - 29 of 30
     - 18 of 20
   * - seed 3
     - 29 of 30
     - 18 of 20
   * - seed 4
     - 26 of 30
     - 16 of 20
   * - seed 5
     - 27 of 30
     - 20 of 20
   * - seed 6
     - 28 of 30
     - 16 of 20
   * - seed 7
     - 28 of 30
     - 20 of 20

Every draw meets both bars (26 of 30 and 14 of 20). Seed 4 stands on the
bar, as in run 16. Every survivor but three is one that the bench notes
already give a reason for (``tb/README.rst``, section *Mutants*). Of the
three, two come from the changed RTL and cannot reach the ports: the
history hold-back's write strobe, which no longer acts since the write
moved to the edge at 37, and the reset input of a CORDIC stage's clock
gate, whose registers have no reset. The third, seed 2's loss of one
coefficient bit in the MAC's doubled Booth multiple, could be caught by a
run with full-scale samples on that tap, and stays a listed miss for a
later change of the bench.

DRC draws
---------

The drc check draws 46 of the die's 228 windows (19 columns by 12 rows of
9.66 x 9.70 um), and ``--seed`` draws others. Every window holds cells or
wires. The 47 seeds that run 15 drew were drawn again over the new GDS,
each in a run of its own with two cores, on a copy of the working build's
final files (the same final DEF as the release build)::

  signoff run signoff/tsa1333.toml --only drc --seed N -D flow_dir=FOLDER --out drc/seedN -j 2

The first run below is the working build's full sign-off, the default
draw, and the list is in run 15's order. ``scripts/drc_windows.py`` read
them all::

  working build, default draw: pass, 46 windows (46 not seen before), 0 violations
  drc/seed10: pass, 46 windows (31 not seen before), 0 violations
  drc/seed29: pass, 46 windows (26 not seen before), 0 violations
  drc/seed37: pass, 46 windows (13 not seen before), 0 violations
  drc/seed26: pass, 46 windows (15 not seen before), 0 violations
  drc/seed50: pass, 46 windows (6 not seen before), 0 violations
  drc/seed74: pass, 46 windows (6 not seen before), 0 violations
  drc/seed24: pass, 46 windows (4 not seen before), 0 violations
  drc/seed6: pass, 46 windows (7 not seen before), 0 violations
  drc/seed46: pass, 46 windows (4 not seen before), 0 violations
  drc/seed35: pass, 46 windows (4 not seen before), 0 violations
  drc/seed49: pass, 46 windows (2 not seen before), 0 violations
  drc/seed63: pass, 46 windows (5 not seen before), 0 violations
  drc/seed21: pass, 46 windows (3 not seen before), 0 violations
  drc/seed39: pass, 46 windows (3 not seen before), 0 violations
  drc/seed13: pass, 46 windows (3 not seen before), 0 violations
  drc/seed2: pass, 46 windows (2 not seen before), 0 violations
  drc/seed14: pass, 46 windows (3 not seen before), 0 violations
  drc/seed3: pass, 46 windows (3 not seen before), 0 violations
  drc/seed27: pass, 46 windows (2 not seen before), 0 violations
  drc/seed34: pass, 46 windows (1 not seen before), 0 violations
  drc/seed60: pass, 46 windows (2 not seen before), 0 violations
  drc/seed11: pass, 46 windows (1 not seen before), 0 violations
  drc/seed5: pass, 46 windows (1 not seen before), 0 violations
  drc/seed7: pass, 46 windows (1 not seen before), 0 violations
  drc/seed18: pass, 46 windows (0 not seen before), 0 violations
  drc/seed19: pass, 46 windows (2 not seen before), 0 violations
  drc/seed23: pass, 46 windows (1 not seen before), 0 violations
  drc/seed32: pass, 46 windows (1 not seen before), 0 violations
  drc/seed28: pass, 46 windows (1 not seen before), 0 violations
  drc/seed38: pass, 46 windows (0 not seen before), 0 violations
  drc/seed45: pass, 46 windows (2 not seen before), 0 violations
  drc/seed44: pass, 46 windows (1 not seen before), 0 violations
  drc/seed40: pass, 46 windows (1 not seen before), 0 violations
  drc/seed56: pass, 46 windows (1 not seen before), 0 violations
  drc/seed48: pass, 46 windows (1 not seen before), 0 violations
  drc/seed47: pass, 46 windows (0 not seen before), 0 violations
  drc/seed70: pass, 46 windows (2 not seen before), 0 violations
  drc/seed57: pass, 46 windows (1 not seen before), 0 violations
  drc/seed75: pass, 46 windows (1 not seen before), 0 violations
  drc/seed112: pass, 46 windows (1 not seen before), 0 violations
  drc/seed99: pass, 46 windows (1 not seen before), 0 violations
  drc/seed84: pass, 46 windows (0 not seen before), 0 violations
  drc/seed107: pass, 46 windows (2 not seen before), 0 violations
  drc/seed86: pass, 46 windows (1 not seen before), 0 violations
  drc/seed132: pass, 46 windows (1 not seen before), 0 violations
  drc/seed137: pass, 46 windows (0 not seen before), 0 violations
  drc/seed125: pass, 46 windows (0 not seen before), 0 violations
  215 of the die's 228 windows checked (94.3%)
  windows with cells or wires: 228, drawn 215
    not drawn: 1,3 2,4 4,11 7,1 9,4 10,8 12,2 13,1 13,3 16,2 16,11 18,0 18,11
  windows with spare_* cells: 55, drawn 54
    not drawn: 7,1

Every one of the 48 draws was clean (0 violations; the stock blocks'
markers in 13 rules are not judged by the command). The same seeds drew
215 windows where they drew 216 on release 1.5, since the draw follows the
layout. The 13 windows not drawn are 1,3, 2,4, 4,11, 7,1, 9,4, 10,8, 12,2,
13,1, 13,3, 16,2, 16,11, 18,0 and 18,11 (column, row from the die's lower
left corner). Nine of them were also missed on release 1.5. One holds spare
cells, 7,1 (x 67.6 to 77.3, y 9.7 to 19.4 um, over ``u_hist0`` with the
edge of one island, as before). They stay unchecked, and
``drc_windows.py`` fails on them as it must. No further seed was previewed.

What failed or went unchecked
-----------------------------

- Seed 2's survivor in the Booth multiple is a listed miss, not a row of
  ``signoff/pending``, because the sign-off command's own draw passes.
- The ends within 20 ps of the clock after the tree were not cleared
  (run 18).
- Leakage is above release 1.5's and the trial's, and no power recovery
  was found that changes a cell on the routed layout.
- The memories' timing, power and IR drop rest on typical-only views and
  fixed figures, and are estimates.
- The spare islands follow release 1.5's rules but number 53, not 52.
- ``clk_ring``'s insertion rose from 363 to 387 ps at SS once the trim saw
  sign-off's parasitics. No limit bounds it, and its port registers stay
  2.9 ps from their mean.
- The record run's checkout lay where the sign-off command finds no lock,
  so its lock check was not applicable. The release runs checked the lock
  at both levels.
