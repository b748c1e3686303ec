Run 20: release 2.1, the faster grade's leakage recovered on the routed layout
==============================================================================

Release 2.1 is release 2.0's RTL (frozen at ``7ccc295``) with revision 7 in
the ID's tie cells, laid out once against the faster grade's constraints
and signed off as ``tsa1333`` (``clk_smp`` 0.750 ns, ``clk_fab`` 1.500 ns)
and as ``tsa`` (0.833 and 1.666 ns) from the same netlist, DEF, GDS and
parasitics. ID reads 0x54534107 in both. The flow gained a last stage
that moves cells to a higher Vt in their own footprint where their paths
keep 20 ps of setup, so cell leakage at SS fell from release 2.0's
668.0 uW to 483.3 uW and SLVT from 18.4% to 9.5%, with setup at
``tsa1333`` at +18.4 ps. The release build is a clean checkout of
``7def175``. Outline, pins, macro places and port budgets are release
2.0's.

.. image:: 20_layout.png
   :width: 640
   :alt: Routed layout of release 2.1, registers coloured by unit, memories named and the spare-cell islands ringed in yellow

What changed
------------

- RTL: revision 7 in the ID's tie cells, nothing else.
- Layout: the leakage recovery after the ECO round (``flow/recover.tcl``),
  and every slew repair with ``scan_en``'s case analysis lifted.
- Checks: ``scripts/leakage_target.py`` holds SS cell leakage to 560 uW
  and SLVT to 16.7% in ``make signoff``, and ``make test`` sees it fail
  on figures over either bound. ``make cordic-check`` (in CI) compares
  the CORDIC with the reference model.

Where the leakage was
---------------------

Release 2.0's layout was rebuilt from ``837a527`` (the same SLVT count,
7,624 of 41,388 cells, and the same worst setup, 16.99 ps, as run 19), and
this release's ``flow/leakage_report.tcl`` (``make leakage-report
LEAKAGE_CHECKPOINT=11_eco``) broke its cell leakage down from the timer's
per-instance power report, which sums to the power groups' figure within
0.001%. The total is 668.7 uW. Run 19's 668.0 uW is the same figure with
each power group rounded to three digits, which the flow's report now
gives to six. At SS (uW):

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - RVT
     - LVT
     - SLVT
     - total
   * - registers
     - 6,947
     - 22.9
     - 9.6
     - 97.1 (572 cells)
     - 129.5
   * - clock gates
     - 30
     - 0
     - 0
     - 4.7
     - 4.7
   * - tree buffers
     - 599
     - 0
     - 0
     - 181.2
     - 181.2
   * - hold buffers
     - 3,706
     - 4.3
     - 0
     - 0
     - 4.3
   * - other logic
     - 28,673
     - 11.9
     - 67.2
     - 259.7 (6,422 cells)
     - 338.8
   * - spares, port buffers, ties
     - 1,433
     - 0.2
     - 9.9
     - 0.0
     - 10.2
   * - total
     - 41,388
     - 39.3
     - 86.7
     - 542.7
     - 668.7

TT and FF came to 99.4 and 62.5 uW, with SLVT 88% of each. By unit, the
MAC held 200.9 uW, the clock trees 181.2, the CORDIC 114.5 and the FFT
86.1, and nothing else more than 24. By the setup slack of each cell's
worst path after the route, 38 cells (4.7 uW) had 10 to 20 ps, 2,025
(104.6 uW) 20 to 40 ps, 37,598 (544.4 uW) more than 40 ps, and none less
than 10 ps. So 6,354 SLVT cells with more than 40 ps of slack carried
435 uW, two thirds of the total.

Why the power recovery changed nothing
--------------------------------------

On that database, loaded as the flow loads it (func and shift at SS, TT
and FF), ``repair_timing -recover_power 100`` changed no cell at setup
margins of 10 and 2 ps, with and without footprint matching, with the
dont-use list lifted, with the placement unlocked and with func_ss alone.
None of these was the cause. The Liberty has no ``cell_footprint``, so
every Vt twin matched, and the twins share one LEF geometry. The command
does not judge cells one by one: it gives slack away over the whole design
in one pass and takes the pass back when the result misses the margin
anywhere (``RSZ-9930``). With the clock's uncertainty eased by 5 ps it
resized 5,182 cells, reached 5.6 ps with 37 ends failing, and took it all
back. It kept changes only with about 95 ps more slack at the worst end.
Even a pass that changed nothing removed the detailed wires of two or
three nets (``GRT-1347``). ``tools/logs/recover_power.log`` holds the
lines. The flow therefore does the swap itself, cell by cell.

The recovery stage
------------------

``flow/recover.tcl`` runs after the ECO round on the routed layout and
saves ``11_recover``, which fill, the reports and the views read. Its rule
and the derivation of its 20 ps margin are in ``doc/floorplan.rst``,
section *Threshold voltages*. Four builds led to it:

- The first version checked only the swapped cell's own pins. It stopped
  with its own error: the worst setup fell from 17.21 to 15.97 ps
  (``u_cordic.g_stage[5].state_q[17]`` into ``g_stage[6].state_q[63]``),
  although no cell of that path had been swapped. The output slew of a
  full adder on the path (``_45793_/CON``) rose from 48.4 to 56.1 ps,
  because the slew on another of its inputs had grown with swaps further
  back, and the timer carries the worst input's slew to the output. 19 ends lay within 20 ps
  against 11 before.
- With the gates that a cell drives held to their slack inside the margin,
  the stage passed: 7,292 swaps, cell leakage at SS from 621.7 to
  483.8 uW, SLVT from 15.8% to 9.5%, and no end lost slack inside the
  margin. Copies of that stage without the check on driven gates stopped
  on their final check, as they must (7 ends lost slack inside the margin,
  and 6 with a round that took back the swapped cells on each such path
  and beside it, which found only 2 to take back; that round was dropped).
- Sign-off of the first clean build failed one check, electrical: 21
  scan-enable pins at up to 343 ps against the 320 ps slew limit at SS,
  behind an INVx1 (``rebuffer296``) that drove 11 of them. That inverter
  is RVT and was not swapped, so the layout had it before the recovery.
  The layout timer gives a net held constant by case analysis no slew
  (0 ps at that driver, against 341 ps at sign-off), so no repair had
  seen it. Every ``repair_design`` now runs with ``scan_en``'s case
  lifted, and the recovery stage stops if any pin is over a slew or
  capacitance limit with the case lifted. That count read 21 on the first
  build, as sign-off counted, and 0 on the release build.
- The release build, from ``7def175``: 7,310 swaps, cell leakage at SS
  from 621.8 to 483.3 uW, SLVT from 15.8% to 9.5%, setup at SS from
  +17.3 to +18.3 ps in the flow, and no pin over a limit.

Each build was judged first on leakage at SS and the SLVT share, then on
the class tables after the tree and on the final setup (``make
class-paths``). The recovery works after the route, so the tables up to
the route are the layout's own. On the release build::

  table                       worst_ps       TNS_ps  failing   listed  SLVT_%  hold_um2
  6_dplace                        10.2          0.0        0        0    14.5       0.0
  7_cts                           -9.5        -48.9       10       10    15.9       0.0
  8_repair                        12.0          0.0        0        0    15.9     256.9
  9_groute                        12.0          0.0        0        0    15.8     284.9
  11_eco                          17.3          0.0        0        0    15.8     287.2
  11_recover                      18.3          0.0        0        0     9.5     287.2
  11_eco_within_20                17.3          0.0        0       13    15.8     287.2
  11_recover_within_20            18.3          0.0        0       10     9.5     287.2

After the tree 10 ends of the MAC fail by up to 9.5 ps, as in release 2.0
(10), and repair closes them. The recovery gained 1.0 ps on the worst end
and left 10 ends within 20 ps against 13.

Registers and the tree
----------------------

Registers go through the recovery like logic. In the release build 215
registers moved (137 SLVT to LVT, 43 SLVT to RVT, 35 LVT to RVT) and saved
27.5 uW at SS, and 404 stay SLVT, each on a path with too little slack for
the next Vt up. The stage reads the clock arrival at every one of the
6,977 register clock pins before and after its swaps
(``recover_arrivals.tsv``):

.. list-table::
   :header-rows: 1

   * - corner
     - largest shift (ps)
     - mean shift (ps)
   * - SS
     - -0.110
     - -0.005
   * - TT
     - -0.094
     - -0.005
   * - FF
     - -0.089
     - -0.004

A higher Vt loads the leaf less, so arrivals only come earlier, and the
largest shift is 0.3% of the port-register window of 37.5 ps. The tree's
595 buffers and 30 clock gates keep their Vt and drive, and the clock
check below gives insertion, skew and the port-register offsets again at
every corner.

The placement rule was derived again from run 19. Between detailed
placement, timed with ideal clocks, and the final layout, the setup slack
through each register's data input and output moved by -41 to +148 ps
over the 2,912 registers that had less than 150 ps at placement, -26 ps at
the first percentile and +5 ps at the median (``flow/register_slack.tcl``
on both checkpoints). Those with 30 to 50 ps at placement lost up to 27 ps.
The 572 registers that were SLVT at placement ended with 17.0 ps at least
and 46.7 ps at the median. A register with 40 ps at placement can thus
lose most of it to the tree and the route, so the bound stays at 40 ps,
and the registers that end with margin go back to a higher Vt in the
recovery instead.

Synthesis' own Vt choice was left as it is, since the layout met both
targets without it.

Leakage
-------

``make leakage-report`` on both checkpoints of the release build
(``LEAKAGE_CHECKPOINT=11_eco`` before the recovery, the default after)
and on release 2.0's rebuilt layout. Cell leakage in uW, with the cells of
each Vt:

.. list-table::
   :header-rows: 1

   * - corner, Vt
     - run 19
     - run 20, before the recovery
     - run 20
   * - SS, RVT
     - 39.3 (23,312)
     - 39.8 (24,028)
     - 46.0 (30,080)
   * - SS, LVT
     - 86.7 (10,452)
     - 89.0 (11,005)
     - 65.3 (7,577)
   * - SS, SLVT
     - 542.7 (7,624)
     - 493.0 (6,561)
     - 372.0 (3,937)
   * - SS, total
     - 668.7
     - 621.8
     - 483.3
   * - TT, total (SLVT)
     - 99.4 (87.5)
     - 91.5 (79.3)
     - 69.7 (59.5)
   * - FF, total (SLVT)
     - 62.5 (55.6)
     - 57.5 (50.3)
     - 43.9 (37.7)

By kind at SS (uW, with the SLVT cells):

.. list-table::
   :header-rows: 1

   * - kind
     - run 19
     - run 20, before the recovery
     - run 20
   * - registers
     - 129.5 (572)
     - 132.4 (584)
     - 104.9 (404)
   * - clock gates
     - 4.7 (30)
     - 4.7 (30)
     - 4.7 (30)
   * - tree buffers
     - 181.2 (599)
     - 179.4 (595)
     - 179.4 (595)
   * - hold buffers
     - 4.3 (0)
     - 4.3 (0)
     - 4.3 (0)
   * - other logic
     - 338.8 (6,422)
     - 290.7 (5,350)
     - 179.7 (2,906)
   * - spares, port buffers, ties
     - 10.2 (1)
     - 10.4 (2)
     - 10.4 (2)

The recovery swapped 7,310 cells (4,686 LVT to RVT, 1,366 SLVT to RVT,
1,258 SLVT to LVT), 7,095 of them logic and 215 registers, and saved
111.0 and 27.5 uW at SS. The tree buffers are now the largest share, 37%
of the cells' leakage at SS, and stay as they are (see below). Of the
2,906 SLVT logic cells left, 2,797 lie on paths with 20 to 30 ps of
slack, where the next Vt up (about 7 ps on an inverter at SS) would take
the path under the margin.

The layout itself is new, since synthesis of the revision-7 RTL gave
another netlist (34,639 cells against release 2.0's 34,281): before any
recovery it had 1,063 fewer SLVT cells and 46.9 uW less leakage at SS than
run 19.

Sign-off
--------

``make THREADS=8 signoff SIGNOFF_ARGS=--record`` on a clean checkout of
``7def175``, beside the lock, took 35 minutes beside the mutant and DRC
draws. It built the layout to its GDS (final DEF SHA-256
``94a37cbaaea90c64...``), proved the final netlist equal to the RTL,
checked both grades' periods and ended in ``SIGNOFF PASS`` at both
levels, with every own check passing::

  PASS  tsa1333: design_tsa1333.json, constraints/func_tsa1333.sdc and the limits give clk_smp 0.75 ns, clk_fab 1.5 ns, clk_ring 5 ns
  PASS  tsa: design.json, constraints/func_tsa.sdc and the limits give clk_smp 0.833 ns, clk_fab 1.666 ns, clk_ring 5 ns
  PASS  lock         3 of 3 items passed, 0 s
  PASS  electrical   13 of 13 items passed, 154 s
  PASS  slack        36 of 36 items passed, 163 s
  PASS  clocks       16 of 16 items passed, 436 s
  figures: ... power_mw=92.265 period_ns=0.75 setup_slack_ns=0.018373 hold_slack_ns=0.007607 timed_endpoints=29444 ...
  SIGNOFF PASS tsa1333: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... power_mw=83.595 period_ns=0.833 setup_slack_ns=0.10137 hold_slack_ns=0.007607 timed_endpoints=29444 ...
  SIGNOFF PASS tsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  == hold_report.py, tsa1333
    hold buffers 287.3 um2 of 6137.0 um2 of standard cells, 4.7% against 8%
  ...
  cells 41594: RVT 30080, LVT 7577, SLVT 3937; SLVT share 9.5% against 35%
  == leakage_target.py
  cell leakage at SS 483.3 uW against 560 uW; SLVT 3937 of 41594 cells, 9.5% against 16.7%
  core 179.280 x 112.050 um, outline 1.60:1 against 1.6:1; cells, taps and macros 11232 um2, utilization 55.9% against 54%
  8 of 8 chains pass
  PASS  floorplan, spare-cell and scan targets
  PASS  spare reach: 2 changes of the demand fit within 20 um of their loads

The worst setup at SS is +18.4 ps in ``tsa1333``, from
``u_polyphase_mac.newer_branch[1]`` into
``u_fft16.difference_by_15137[22]``, and +101.4 ps in ``tsa``. The worst
hold is +7.6 ps at FF, from ``scan_in[1]`` into a scan input of
``u_history_recorder.dump_data[29]``, in both modes and at both levels.

Release runs, views and the SDC check
-------------------------------------

The sign-off record (``runs/signoff.csv``) was committed as ``981a92d``,
and that commit, checked out beside the lock on the same build, passed the
release runs of both levels, lock and record included::

  signoff run signoff/tsa1333.toml --release --out build/release_tsa1333
  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tsa1333: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff run signoff/tsa.toml --release --out build/release_tsa
  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` and ``make sdc-check`` on the same build passed for both
grades. Each timing model now carries the block's leakage at its corner,
cells and memories (``cell_leakage_power`` of 1,514.5, 1,100.9 and
1,075.1 uW at SS, TT and FF, of which the memories' 1,031.2 uW is an
estimate). The abstract LEF has release 2.0's size (183.6 x 116.37 um) and
its 127 pins with the same shapes, compared with one written from the
rebuild of ``837a527``. The SDC check of ``tsa1333``::

  func   SS     setup             18.4   -0.0      18.4   -0.0      18.4  u_channelizer.u_polyphase_mac.newer_branch[1]$_DFF_P_/QN -> ...
  func   FF     hold               7.7    0.1       7.7    0.1       7.6  scan_in[1] -> u_history_recorder.dump_data[29]$_DFF_P_/SI
  shift  SS     hold              36.3    6.8      29.5    0.0      29.5  u_hop_tracker.source[0]$_DFFE_PP_/QN -> ...
  12 sessions in 102 s
  PASS  SDC check: every session read without warning, and on sign-off's parasitics every figure lies within 5 ps of sign-off's

As in release 2.0, the shift-mode figures of the plain timer read
optimistic where the clock gates' test-pin condition leaves registers
untimed, and equal sign-off's on sign-off's parasitics once it is dropped.

Before and after
----------------

Run 19 is release 2.0. The column before the recovery is the release
build's ECO stage, timed by the flow (``make reports-eco``), which reads
the same extraction as sign-off. Slack, power and IR drop are the sign-off
command's, and hold buffers, SLVT, leakage and insertion the flow's
reports.

.. list-table::
   :header-rows: 1

   * - figure
     - run 19, tsa1333
     - run 19, tsa
     - run 20 before the recovery, tsa1333 (flow)
     - run 20, tsa1333
     - run 20, tsa
   * - setup, func, SS: worst / TNS (ps)
     - +17.0 / 0
     - +100.0 / 0
     - +17.3 / 0
     - +18.4 / 0
     - +101.4 / 0
   * - func ends within 5 / 10 / 20 ps at SS
     - 0 / 0 / 1
     - 0 / 0 / 0
     - 0 / 0 / 13
     - 0 / 0 / 8
     - 0 / 0 / 0
   * - hold, func, SS / TT / FF (ps)
     - +29.4 / +18.3 / +8.0
     - the same
     - +30.2 / +18.0 / +6.7
     - +29.5 / +17.4 / +7.6
     - the same
   * - hold, shift, SS / TT / FF (ps)
     - +29.4 / +18.3 / +9.6
     - the same
     - +30.2 / +18.0 / +7.6
     - +29.5 / +17.4 / +7.6
     - the same
   * - cell leakage, SS / TT / FF (uW)
     - 668.7 / 99.4 / 62.5
     - the same
     - 621.8 / 91.5 / 57.5
     - 483.3 / 69.7 / 43.9
     - the same
   * - SLVT cells
     - 18.4% (7,624)
     - the same
     - 15.8% (6,561)
     - 9.5% (3,937)
     - the same
   * - workload power at TT (mW): registers / logic / clock trees /
       memories, total
     - 6.90 / 5.25 / 5.08 / 75.38, 92.60
     - 6.55 / 4.84 / 4.85 / 67.66, 83.90
     - not run
     - 6.87 / 4.98 / 5.03 / 75.38, 92.27
     - 6.53 / 4.60 / 4.80 / 67.66, 83.59
   * - the same by kind: internal / switching / leakage (mW)
     - 43.74 / 5.71 / 1.15
     - 39.91 / 5.34 / 1.15
     - not run
     - 43.48 / 5.67 / 1.12
     - 39.68 / 5.30 / 1.12
   * - hold buffers at FF, um2 (share): SRAM pins / scan / ports /
       cross-domain / other
     - 297.6 (4.8%): 52.0 / 88.0 / 35.0 / 3.0 / 119.7
     - the same
     - 287.3 (4.7%): 64.9 / 86.8 / 33.4 / 2.2 / 100.0
     - the same as before the recovery
     - the same
   * - insertion clk_smp, SS / TT / FF, earliest to latest sink (ps)
     - 330-347 / 279-292 / 253-263
     - the same
     - 334.1-345.4 / 284.5-292.2 / 258.1-265.7
     - the same, to 0.1 ps
     - the same
   * - insertion clk_fab, SS / TT / FF (ps)
     - 334-337 / 287-292 / 263-270
     - the same
     - 332.7-336.7 / 286.6-289.8 / 263.1-267.4
     - the same, to 0.1 ps
     - the same
   * - largest skew (ps)
     - 17 (SS, clk_smp)
     - the same
     - 11.3 (SS, clk_smp)
     - 11.3
     - the same
   * - static IR drop (VDD)
     - 2.30%
     - 2.06%
     - not run
     - 2.29%
     - 2.06%
   * - utilization, placed cells of the function, spare cells
     - 56.0%, 40,222, 1,166
     - the same
     - 55.9%, 40,406, 1,188
     - the same
     - the same
   * - spare islands
     - 53
     - the same
     - 54
     - 54
     - the same
   * - final netlist against the RTL, scan shift
     - equivalent, 8 of 8 chains
     - the same
     - not run
     - equivalent, 8 of 8 chains
     - the same
   * - four-state reset check (``make xcheck``, in CI)
     - pass
     - the same
     - not run
     - pass
     - the same
   * - mutants, locked draw: all / control
     - 29 of 30 / 19 of 20
     - the same
     - not run
     - 29 of 30 / 19 of 20
     - the same
   * - coverage, lines / branches
     - 99.7% / 98.9%
     - the same
     - not run
     - 99.7% / 98.9%
     - the same
   * - DRC windows drawn, all clean
     - 215 of 228 (48 draws)
     - the same
     - not run
     - 214 of 228 (48 draws)
     - the same

The ends near the clock come from sign-off's timing at SS
(``scripts/near_ends.py`` on each run's ``timing/func/SS/sta.tsv``), and
before the recovery from the flow's class tables, which count 10 after it.
The new netlist and layout brought the ends within 20 ps from 1 to 13 in
the flow's count, and the recovery took three of them away, since a
higher Vt loads its driver less. Release 2.0's own ends were counted on a rebuild of ``837a527``
(``signoff run signoff/tsa1333.toml --only slack``), whose worst setup and
SLVT count equal run 19's.

Port registers and hold by class
--------------------------------

The clock check holds the registers on port paths within 5% of the period
of their clock's mean arrival. ``scripts/port_offsets.py`` reads the worst
of each corner and clock from both levels' reports. The tree is the same
at both levels and only the windows differ:

.. list-table::
   :header-rows: 1

   * - corner
     - clk_smp offset, window tsa1333 / tsa (ps)
     - clk_fab offset, window tsa1333 / tsa (ps)
     - clk_ring offset, window (ps)
   * - SS
     - 1.9 (run 19: 4.0), 37.5 / 41.6
     - 3.3 (2.6), 75.0 / 83.3
     - 2.2 (2.9), 250
   * - TT
     - 2.7 (2.6), 37.5 / 41.6
     - 2.5 (2.0), 75.0 / 83.3
     - 2.8 (3.5), 250
   * - FF
     - 3.6 (3.3), 37.5 / 41.6
     - 2.1 (1.6), 75.0 / 83.3
     - 4.7 (4.9), 250

The FF func hold report of the release build, the same at both grades::

  func at FF
    class          buffers  area um2  worst hold ps  failing  endpoints
    cross-domain        24       2.2           18.6        0         21
    SRAM pins          779      64.9            9.8        0        498
    scan              1171      86.8            7.2        0       6909
    ports              378      33.4            7.9        0        169
    other             1099     100.0           13.5        0       6856
    hold buffers 287.3 um2 of 6137.0 um2 of standard cells, 4.7% against 8%

The recovery added no hold buffer. At FF, where hold binds, the worst func
hold rose from 6.7 to 7.2 ps in the flow, and every class there kept or
raised its worst figure (before: cross-domain 18.6, SRAM pins 8.1, scan
6.7, ports 7.9, other 13.5 ps). At SS and TT the worst hold fell by
0.6 ps, from 30.2 to 29.6 and from 18.0 to 17.4 ps, on the scan path from
``u_commutator.older_digits[91]`` into ``u_polyphase_mac.newer_product[6][22]``.
Neither register was swapped. The other loads of the launching register's
output took a higher Vt and with it less input capacitance (the net fell
from 4.98 to 4.84 fF), so its clock-to-output at SS fell from 77.70 to
77.00 ps and the data arrived 0.7 ps earlier. A higher Vt thus costs hold
on the paths that share a driver with the swapped cell. The stage holds
hold to its floor of 5 ps, which this path keeps by far.

Mutant draws
------------

Each level's sign-off runs the locked draw: 29 of 30 and 19 of 20 at
both. Seeds 1 to 7 were drawn at both levels, each in a run of its own::

  signoff run signoff/LEVEL.toml --only design,mutants --seed N --out DIR -j 3

Every seed gave the same counts and the same survivors at both levels, and
the same counts as in run 19, since only the revision ties changed in the
RTL:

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

Every draw meets both bars (26 of 30 and 14 of 20), and seed 4 stands on
the bar. Seed 2's survivor, a coefficient bit stuck at 0 in the MAC's
doubled Booth multiple (``rtl/polyphase_mac.sv``, line 57), still reaches
the ports uncaught and stays a listed miss, since the bench is locked
through this release.

DRC draws
---------

The drc check draws 46 of the die's 228 windows (19 columns by 12 rows of
9.66 x 9.70 um), and ``--seed`` draws others. Run 19's 47 seeds were
drawn again over release 2.1's GDS, each in a run of its own with two
cores, on a copy of the release build's final files::

  signoff run signoff/tsa1333.toml --only drc --seed N -D flow_dir=FOLDER --out drc/seedN -j 2

The first build's draws stopped after 11 seeds when its machine was shut
down. The release build was then made again on another machine from a
clean checkout of ``9bbf05b``, which changes only documents, records and
the views script after ``7def175``:
``make THREADS=8 signoff SIGNOFF_ARGS=--record`` gave the same final DEF
(SHA-256 ``94a37cbaaea90c64...``), the same figures at both levels and
``SIGNOFF PASS`` at both, and left ``runs/signoff.csv`` unchanged;
``signoff run signoff/tsa1333.toml --release`` and ``signoff run
signoff/tsa.toml --release`` passed again on it (29 checks each). All 47
seeds ran on that rebuild, and ``scripts/drc_windows.py`` read them with
the rebuild's own draw (``--def`` on the final DEF, with ``--occupied``,
and with ``--marked spare_``)::

  release build, default draw: pass, 46 windows (46 not seen before), 0 violations
  drc/seed10: pass, 46 windows (30 not seen before), 0 violations
  drc/seed29: pass, 46 windows (24 not seen before), 0 violations
  drc/seed37: pass, 46 windows (16 not seen before), 0 violations
  drc/seed26: pass, 46 windows (14 not seen before), 0 violations
  drc/seed50: pass, 46 windows (8 not seen before), 0 violations
  drc/seed74: pass, 46 windows (6 not seen before), 0 violations
  drc/seed24: pass, 46 windows (7 not seen before), 0 violations
  drc/seed6: pass, 46 windows (5 not seen before), 0 violations
  drc/seed46: pass, 46 windows (5 not seen before), 0 violations
  drc/seed35: pass, 46 windows (4 not seen before), 0 violations
  drc/seed49: pass, 46 windows (2 not seen before), 0 violations
  drc/seed63: pass, 46 windows (4 not seen before), 0 violations
  drc/seed21: pass, 46 windows (2 not seen before), 0 violations
  drc/seed39: pass, 46 windows (2 not seen before), 0 violations
  drc/seed13: pass, 46 windows (2 not seen before), 0 violations
  drc/seed2: pass, 46 windows (2 not seen before), 0 violations
  drc/seed14: pass, 46 windows (2 not seen before), 0 violations
  drc/seed3: pass, 46 windows (3 not seen before), 0 violations
  drc/seed27: pass, 46 windows (2 not seen before), 0 violations
  drc/seed34: pass, 46 windows (2 not seen before), 0 violations
  drc/seed60: pass, 46 windows (2 not seen before), 0 violations
  drc/seed11: pass, 46 windows (1 not seen before), 0 violations
  drc/seed5: pass, 46 windows (1 not seen before), 0 violations
  drc/seed7: pass, 46 windows (2 not seen before), 0 violations
  drc/seed18: pass, 46 windows (0 not seen before), 0 violations
  drc/seed19: pass, 46 windows (1 not seen before), 0 violations
  drc/seed23: pass, 46 windows (1 not seen before), 0 violations
  drc/seed32: pass, 46 windows (1 not seen before), 0 violations
  drc/seed28: pass, 46 windows (1 not seen before), 0 violations
  drc/seed38: pass, 46 windows (1 not seen before), 0 violations
  drc/seed45: pass, 46 windows (2 not seen before), 0 violations
  drc/seed44: pass, 46 windows (1 not seen before), 0 violations
  drc/seed40: pass, 46 windows (1 not seen before), 0 violations
  drc/seed56: pass, 46 windows (1 not seen before), 0 violations
  drc/seed48: pass, 46 windows (0 not seen before), 0 violations
  drc/seed47: pass, 46 windows (0 not seen before), 0 violations
  drc/seed70: pass, 46 windows (2 not seen before), 0 violations
  drc/seed57: pass, 46 windows (1 not seen before), 0 violations
  drc/seed75: pass, 46 windows (1 not seen before), 0 violations
  drc/seed112: pass, 46 windows (1 not seen before), 0 violations
  drc/seed99: pass, 46 windows (1 not seen before), 0 violations
  drc/seed84: pass, 46 windows (0 not seen before), 0 violations
  drc/seed107: pass, 46 windows (1 not seen before), 0 violations
  drc/seed86: pass, 46 windows (1 not seen before), 0 violations
  drc/seed132: pass, 46 windows (1 not seen before), 0 violations
  drc/seed137: pass, 46 windows (1 not seen before), 0 violations
  drc/seed125: pass, 46 windows (0 not seen before), 0 violations
  214 of the die's 228 windows checked (93.9%)
  windows with cells or wires: 228, drawn 214
    not drawn: 1,3 2,4 7,1 10,8 12,0 12,2 12,3 13,1 13,3 16,2 16,11 18,0 18,10 18,11
  windows with spare_* cells: 58, drawn 56
    not drawn: 7,1 10,8

Every draw was clean (0 violations), and the 11 seeds that had run on the
first build gave the same counts of windows as they did there. Together the 48 draws checked
214 of the 228 windows (run 19: 215 with the same seeds, since the
command's draw follows the layout). Every window holds cells or wires;
the 14 that no draw reached are named above, two of them with spare
cells.

What failed or went unchecked
-----------------------------

- The first version of the recovery stage and the first clean build
  failed, as told above: the one on its own final check, the other on
  sign-off's electrical check.
- The spare islands follow release 2.0's rules but number 54, one more in
  the tile tier, since the revision-7 netlist placed its registers
  elsewhere. Two changes still fit within 20 um.
- Global routing left 2 tracks over the derated capacity on two M7 edges,
  where run 19 had none. The edges still have free tracks, and detailed
  routing ended with no violation.
- The ends within 20 ps of the clock rose from 1 in run 19 to 8, with the
  new layout rather than the recovery (13 before it in the flow, 10 after).
- The recovery is judged at ``tsa1333`` only. The slower grade has at
  least 83 ps more on every path, so it was not timed inside the stage.
- Seed 2's survivor in the MAC's Booth multiple is a listed miss, not a
  row of ``signoff/pending``, because the sign-off command's own draw
  passes.
- The memories' timing, power and IR drop rest on typical-only views and
  fixed figures, and are estimates. So is their share of the leakage
  written into the timing models.
- DRC was drawn over 214 of the die's 228 windows; the 14 that the 48
  draws did not reach (two with spare cells) were not checked, as run 19
  left 13.
- Release 2.0's figures in the tables come from run 19's record and from a
  rebuild of ``837a527`` that gave the same worst setup and SLVT count;
  its sign-off was not repeated.
