Runs
====

Each row is one pass of the layout flow of ``tsa`` from the placed database
to the GDS. Timing is setup at SS in func mode and hold at each corner over
both modes. Rows 2, 4 to 7, 10 to 16, 19 and 21 take slack from the sign-off
command, and rows 1, 3, 8, 9, 17 and 18 from the flow's own reports on the
ECO stage's extracted parasitics. Rows 17 to 21 are timed at ``clk_smp``
750 ps, rows 19 to 21 at 833 ps as well (level ``tsa``).
Insertion is the mean clock arrival at the flops at TT, and skew is the
spread of those arrivals at the worst corner, both from
``scripts/clock_report.py``. Overflow is that of global routing, and DRC
counts the router's markers and, where a sign-off ran, the deck's.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold SS / TT / FF (ps)
     - overflow
     - DRC
     - cell area (um2), utilization
     - hold buffers
     - SLVT
     - insertion clk_smp / clk_fab (ps)
     - skew (ps)
   * - 1
     - 358d254, stages uncommitted
     - ECO and timing reports
     - +3.5
     - 0
     - -44.7 / -32.2 / -26.3
     - 0
     - 0
     - 5,605, 56.5%
     - 6.3%
     - 21.0%
     - 296 / 297
     - 34
   * - 2
     - 804ed98
     - full sign-off, FAIL
     - +6.5
     - 0
     - -51.3 / -36.3 / -29.5
     - 0
     - 0 / 0
     - 5,643, 56.7%
     - 6.6%
     - 19.1%
     - 291 / 275
     - 42
   * - 3
     - 57849a1
     - sign-off stopped
     - -35.3
     - -171.2
     - -11.4 / -7.9 / -7.4
     - 0
     - 0
     - 56.8%
     -
     - 20.7%
     - 293 / 276
     - 43
   * - 4
     - 7af5f3a
     - full sign-off, FAIL
     - -20.5
     - -68.6
     - -15.6 / -14.2 / -13.4
     - 0
     - 0 / 0
     - 5,672, 56.8%
     - 7.0% at most
     - 21.3%
     - 279 / 278
     - 30
   * - 5
     - 992b123
     - full sign-off, OPEN
     - -55.8
     - -304.2
     - -15.2 / -15.0 / -14.8
     - 0
     - 0 / 0
     - 5,677, 56.8%
     - 7.0%
     - 21.4%
     - 300 / 300
     - 29
   * - 6
     - fe4b151
     - full sign-off, OPEN
     - -55.8
     - -304.2
     - -15.2 / -15.0 / -14.8
     - 0
     - 0 / 0
     - 5,677, 56.8%
     - 7.0%
     - 21.4%
     - 300 / 300
     - 29
   * - 7
     - see 07_scan_heads.rst
     - slack, electrical and clocks checks, PASS
     - +19.5
     - 0
     - +31.6 / +18.8 / +11.7
     - 1 track on 1 edge
     - 0 / not run
     - 5,707, 57.0%
     - 7.4%
     - 15.4%
     - 312 / 296
     - 45
   * - 8
     - 530f495
     - ECO and timing reports
     - +18.3
     - 0
     - +31.1 / +18.6 / +11.6
     - 0
     - 0
     - 5,645, 53.5%
     - 6.3%
     - 12.9%
     - 277 / 291
     - 17
   * - 9
     - c6c9aa1
     - ECO and timing reports
     - +2.1
     - 0
     - +31.0 / +18.7 / +10.7
     - 0
     - 0
     - 5,706, 53.8%
     - 6.9%
     -
     - 280 / 280
     - 15
   * - 10
     - c1ea415
     - full sign-off, PASS
     - +5.6
     - 0
     - +31.6 / +18.9 / +10.9
     - 0
     - 0 / 0
     - 5,757, 54.0%
     - 7.1%
     - 15.8%
     - 271 / 284
     - 13
   * - 11
     - 1635505
     - full sign-off, PASS
     - +18.8
     - 0
     - +31.6 / +18.5 / +12.0
     - 0
     - 0 / 0
     - 5,662, 53.5%
     - 6.9%
     - 19.0%
     - 286 / 287
     - 15
   * - 12
     - ca85a5d
     - ECO and full sign-off, PASS
     - +18.2
     - 0
     - +31.6 / +18.5 / +12.0
     - n/a
     - 0 / 0
     - 5,664, 53.6%
     - 6.9%
     - 19.0%
     - 286 / 287
     - 15
   * - 13a
     - 3e60b87
     - full sign-off, PASS; pins moved, dropped
     - +21.9
     - 0
     - +31.5 / +18.5 / +3.1
     - 0
     - 0 / 0
     - 5,728, 53.9%
     - 4.9%
     - 15.4%
     - 284 / 286
     - 16
   * - 13
     - b8fdbb5
     - full sign-off, PASS
     - +25.3
     - 0
     - +26.8 / +18.5 / +9.7
     - 0
     - 0 / 0
     - 5,726, 53.9%
     - 5.1%
     - 15.9%
     - 285 / 289
     - 14
   * - 14
     - 0f57057
     - metal-only ECO and full sign-off, OPEN (fault of the command)
     - +25.3
     - 0
     - +26.9 / +18.5 / +9.7
     - n/a
     - 0 / 0
     - 5,726, 53.9%
     - 5.1%
     - 15.9%
     - 285 / 290
     - 14
   * - 15
     - 67c0c07
     - full sign-off, PASS
     - +21.8
     - 0
     - +30.4 / +18.7 / +9.7
     - 0
     - 0 / 0
     - 5,710, 53.8%
     - 4.9%
     - 16.7%
     - 286 / 287
     - 12
   * - 16
     - 995b5a7
     - full sign-off, PASS
     - +21.8
     - 0
     - +30.4 / +18.7 / +9.7
     - 0
     - 0 / 0
     - 5,710, 53.8%
     - 4.9%
     - 16.7%
     - 286 / 287
     - 12
   * - 17
     - 981cfc2, at 750 / 1500 ps
     - final DEF and flow reports, trial
     - +12.7
     - 0
     - +31.9 / +19.4 / +6.5
     - 0
     - 0
     - 5,900, 54.7%
     - 4.5%
     - 21.2%
     - 285 / 289
     - 13
   * - 18 A
     - 6c79c2b, release 1.5's RTL at revision 6
     - full sign-off at both levels, FAIL on the record alone
     - +13.0
     - 0
     - +31.1 / +18.5 / +5.5
     - 0
     - 0 / 0
     - 5,924, 54.9%
     - 5.1%
     - 20.3%
     - 286 / 288
     - 13
   * - 18 D
     - 7ccc295, with the flow's old extraction
     - full sign-off at tsa1333, FAIL on the record alone
     - +7.3
     - 0
     - +30.9 / +18.7 / +7.0
     - 0
     - 0 / 0
     - 6,153, 56.0%
     - 4.8%
     - 18.4%
     - 286 / 287
     - 18
   * - 19
     - 837a527, release 2.0
     - full sign-off at both levels, PASS
     - +17.0 (tsa1333), +100.0 (tsa)
     - 0
     - +29.4 / +18.3 / +8.0
     - 0
     - 0 / 0
     - 6,153, 56.0%
     - 4.8%
     - 18.4%
     - 285 / 288
     - 17
   * - 20 A
     - 05dc423
     - full sign-off at tsa1333, FAIL (electrical: 21 scan enable pins over
       the slew limit)
     - +18.2
     - 0
     - +30.6 / +18.2 (flow) / +7.5
     - not kept
     - 0 / 0
     - 6,137, 55.9%
     - 4.7%
     - 9.5%
     - 286 / 288
     - 11
   * - 20
     - 7def175, release 2.1
     - full sign-off at both levels, PASS
     - +18.4 (tsa1333), +101.4 (tsa)
     - 0
     - +29.5 / +17.4 / +7.6
     - 2
     - 0 / 0
     - 6,137, 55.9%
     - 4.7%
     - 9.5%
     - 288 / 288
     - 11
   * - 21
     - ecc9f6d, release 2.2
     - full sign-off at both levels, PASS
     - +16.0 (tsa1333), +61.5 (tsa)
     - 0
     - +30.7 / +18.2 / +7.9
     - 2
     - 0 / 0
     - 6,127, 55.9%
     - 4.9%
     - 9.9%
     - 287 / 289
     - 12

Run 6 repeated ``make signoff`` at the head after the report fix. It rebuilt
the same layout as run 5, and the record check passed on run 5's figures.
Every negative slack from run 2 on is the same class: the SI pins of the
first flops of the chains that start in ``clk_ring``, reached from
``scan_in`` (see ``signoff/pending``). Hold-buffer area is given as a share
of the standard-cell area, against a limit of 8%, and SLVT as a share of the
standard cells, against 35%. Runs 3 to 5 also counted a hold-buffer list
left from run 2, which read 0.1 point high in run 5. Run 5's share is from a
rebuild of the same commit in a fresh clone, and run 4's is not corrected.
Run 7's overflow was read from a line that the global router prints before
its last rounds. From run 8 on the column gives the total of the router's
final congestion report. Runs 8 and 9 were placed in the outline of
179.28 x 112.05 um and run 10 is the final RTL in that outline, built from a
clean checkout. Run 9's SLVT share was not read on the final netlist.
Run 11 was built from a clean checkout with DRC draws running beside it,
and a first clean build of ``d30716d`` gave the same final DEF. Run 12 is
release 1.2, a functional ECO on run 11's routed database. Its clean build
rebuilt run 11's final DEF to the bit before the ECO, and it reports the
ECO's layout. It has no overflow figure, since the ECO routes incrementally
on the routed layout.
Run 14 is release 1.4, a change in metal alone on run 13's routed
database, rebuilt to the bit from a clean checkout first. Its slack and
hold are the sign-off command's on the ECO's layout, and it has no overflow
figure, since only 112 nets were routed, in a session of their own.
Run 15 is release 1.5, release 1.4's change in the RTL laid out again,
built from a clean checkout beside the DRC draws. Its final DEF equals the
working build's, built at 6 and at 8 threads. Run 16 is release 1.5 again,
built from a clean checkout with the bench for any ``clk_smp`` period, to
run 15's final DEF. Run 17 is a trial of release 1.5's RTL with
``clk_smp`` at 750 ps and ``clk_fab`` at 1500 ps and is not signed off.
Its record gives the router's last overflow line (1 track), and the final
congestion report, which this table gives, reads 0.

Records
-------

- ``00_placement.rst``: the placement runs that set TAPS and the outline.
- ``01_clock_tree.rst``: how the trees reach 300 ps at TT, and where the
  memory clock pins hang.
- ``02_first_signoff.rst``: the first full sign-off and its four failures.
- ``03_port_buffers.rst``: runs 3 and 4, port buffers and the renamed port
  nets.
- ``07_scan_heads.rst``: the chains that start in ``clk_smp`` and clear the
  last slack class.
- ``05_signoff.rst``: the sign-off of run 5, the project's own checks and
  what was left then. ``05_clock_nets.png`` shows its clock nets over the
  macros.
- ``08_insertion_slvt.rst``: the outline at 54% of the final layout and the
  SLVT tree, the second insertion attempt.
- ``09_insertion_wire.rst``: the lift made of wire, the third insertion
  attempt, with the steps that found its causes.
- ``10_final.rst``: the final RTL from a clean checkout, the full sign-off
  and the hand-off of release 1.0. ``10_layout.png`` and
  ``10_clock_nets.png`` are its pictures.
- ``11_release.rst``: the fourth insertion attempt, which put ``clk_smp``
  inside the window (stage tables, the trim stage, the input padding), the
  full sign-off of release 1.1 and its DRC draws. ``11_layout.png`` and
  ``11_clock_nets.png`` are its pictures.
- ``12_eco.rst``: release 1.2, the functional ECO on release 1.1's routed
  database (changed registers, cones, sweep, clock wires, the testbench's
  failing run on release 1.1's RTL, sign-off and DRC draws).
  ``12_layout.png`` rings the new cells.
- ``13_spares.rst``: release 1.3, laid out again with spare-cell islands
  (the islands and their dry run, the spare registers on the clock trees,
  the pins held to release 1.1's, hold padding only where an end misses,
  the power split, sign-off and DRC draws). ``13_layout.png`` rings the
  islands.
- ``14_metal_eco.rst``: release 1.4, the change made in metal alone on
  release 1.3's routed database (the change against the database's nets,
  each gate's spare cell, the revision's moved connections, the held
  routing, hold and insertion before and after, the spares left, the
  endpoints that release 1.3 added, sign-off, DRC draws and the command's
  miscount of added cells). ``14_layout.png`` rings the spare cells in use.

- ``15_release.rst``: release 1.5, release 1.4's change in the RTL and a
  new layout (the bench's ID from the design configuration, bit 11's cases
  from the specification and the bound order check, the mutant survivors
  of eight draws, the islands round the dry run's cones, the port hold of
  the flow against sign-off's, sign-off and the DRC draws).
  ``15_layout.png`` rings the islands.
- ``16_bench.rst``: release 1.5 signed off again with the bench for any
  ``clk_smp`` period (the causes of its failures at 0.750 and 0.700 ns, the
  bench at four periods, the survivors that reach the ports, the
  interface's four new outcomes and their checks, the mutant draws at
  0.833 and 0.750 ns, sign-off). Its layout is run 15's.
- ``17_trial.rst``: the trial of release 1.5's RTL at 750 and 1500 ps
  (the periods as a setting, the failing endpoints by class and unit after
  placement and the clock tree, the worst paths of each class and what
  would close each). ``17_trial_layout.png`` is its final layout.

- ``18_closure.rst``: the 1.333 GHz grade closed at its cause (the
  register rule at placement, the Booth digits and the CORDIC split judged
  on the class tables of five builds, the latency kept at 42, the RTL
  freeze, the extraction gap traced to the layout tool's extractor and the
  hold path it hid). Rows 18 A and 18 D are two of its builds.
- ``19_release.rst``: release 2.0, one layout signed off at both levels
  (sign-off, before and after against runs 15 and 17, port registers, hold
  by class, the flow against sign-off, views, spares, mutant draws, DRC
  draws). ``19_layout.png`` is its picture.

- ``20_release.rst``: release 2.1, the faster grade's leakage recovered
  on the routed layout (where the leakage was and why the power recovery
  changed nothing, the recovery stage and the builds that failed on the
  way, registers and the tree, the scan enable's slew, sign-off, before
  and after against run 19, mutant and DRC draws). Row 20 A is its first
  clean build. ``20_layout.png`` is its picture.

- ``21_release.rst``: release 2.2, two RTL faults mended and the block
  laid out again (the handshake clear and the trace output's stages, the
  bench checks that fail on release 2.1's RTL, sign-off, before and after
  against run 20, mutant and DRC draws). ``21_layout.png`` is its picture.

``signoff.csv`` holds the main figures of run 21 at both levels, ``tsa1333``
and ``tsa``, for the sign-off's record check.
