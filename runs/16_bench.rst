Run 16: the bench at every clk_smp period
=========================================

The next speed grade runs ``clk_smp`` at 0.750 ns, and ``tb/`` must stay as
it is through that work. The sign-off command's bench, given a design
configuration at 0.750 ns, failed 4 of its 12 runs on release 1.5's RTL,
and 1 at 0.700 ns (finding I1). Every failure was the bench's. The design
was not changed, so release 1.5's RTL, netlist and final DEF stand as
signed off in run 15, and this run rebuilt them from a clean checkout to
the same final DEF and signed them off again with the new bench.

The failures and their causes
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 32 30 20

   * - run, period
     - message
     - cause
     - fix
   * - ``fab_reset``, ``ratio``, ``config`` at 0.750 ns
     - ``no clk_ring edge found for a command at position 5 of a frame``
       (``... for a clear around a restart`` in ``config``)
     - ``clk_ring`` was a fixed 5 ns. Three of its periods are exactly 20
       ``clk_smp`` cycles at 0.750 ns, so its edges kept one phase for the
       whole run and two positions of a frame were never reached.
     - a ``clk_ring`` period chosen for each ``clk_smp`` period (4.993 ns
       at 0.750 ns)
   * - ``restart`` at 0.750 ns
     - ``no handoff to channel 2 before the stop``
     - The ramp between two channels was set by a pattern assignment that
       the simulator evaluated with the level of channel 5 as 0. Channel 5
       was lost before the HANDOFF_RATIO write acted, and channel 2 was
       then acquired without a handoff. At 0.833 ns the write happened to
       act first.
     - both levels read into temporaries before the assignment
   * - ``ratio`` at 0.700 ns
     - ``HANDOFF_RATIO 11, channel 2 strongest: frame 1944 is
       180407ffe8000016, expected a hop between channels 2 and 4``
     - The hops were expected from a frame reckoned a fixed time after the
       write, which at 0.700 ns fell before the frame in which the write
       acted.
     - hops expected from the frame in which the command acts, plus six
   * - ``ratio``, ``config`` and ``restart`` at 0.800 and 0.750 ns, once
       the ring drifted
     - THRESHOLD acquire and lose leads of 3 frames against 4, the clear's
       1-to-0 step seen at more than one offset, a SETTLE_TIMEOUT write
       acting a frame late
     - Commands were timed from the ``clk_ring`` edge that takes the last
       flit. The ring node hands the command over two edges later, which
       is 12 ``clk_smp`` cycles and 4 ps only at 0.833 ns. At other periods
       the cycle in which a command acted moved by one with the ring's
       phase.
     - commands planned on the hand-over edge, none within 12 ps of a
       ``clk_smp`` edge, and the last flit checked where planned
       (``tb/README.rst``, *Commands timed to a cycle*)

Besides these, the bench had waits in ns and a watchdog of a fixed time.
Every wait, plan and limit now counts ``clk_smp`` cycles, frames or
``clk_ring`` cycles. Reset pulses last 132 ``clk_smp`` cycles or 22
``clk_ring`` cycles, and the watchdog stops a run after 120,000 ``clk_smp``
cycles (``+watchdog_cycles``), twice the longest run at any period.

The bench at four periods
-------------------------

``make bench-periods`` runs the sign-off command's design and bench checks
with a design configuration from ``scripts/period_design.py`` at each
period, ``clk_fab`` at twice ``clk_smp``:

.. list-table::
   :header-rows: 1

   * - ``clk_smp`` period
     - ``clk_ring`` period chosen
     - bench items
     - simulation of the twelve runs
     - longest run
   * - 0.833 ns
     - 5.020 ns
     - 17 of 17
     - 2.7 s
     - ``fab_reset``, 49 us
   * - 0.800 ns
     - 5.001 ns
     - 17 of 17
     - 1.7 s
     - ``fab_reset``, 47 us
   * - 0.750 ns
     - 4.993 ns
     - 17 of 17
     - 1.6 s
     - ``fab_reset``, 44 us
   * - 0.700 ns
     - 5.001 ns
     - 17 of 17
     - 1.9 s
     - ``fab_reset``, 42 us

Each ``clk_ring`` period is within 0.5% of 5 ns, against the command's 1%.
The twelve runs stay far inside the command's 40 s at every period. The
longest run, ``fab_reset`` at 0.700 ns, is about 60,600 ``clk_smp``
cycles, half the watchdog. Every run gives a record every 8 cycles and a
live record latency of 42 cycles at each period.

CI runs the 0.750 ns bench beside the command's own run at 0.833 ns.

Survivors, silent places and the order check
--------------------------------------------

Of the three mutant survivors that reach the ports in run 15:

- Seed 2, ``hop_tracker.sv`` line 314 (a carry of the ratio product lost).
  The ``ratio`` run now raises channel 4 slowly under a tracked channel 2
  with HANDOFF_RATIO 9, dumps the rise and holds every frame's live record
  to the plan's hold rule from that frame's channel words. At least four
  held frames must lie less than 256 below the ratio product, where one
  lost carry moves the first handoff. The seed 2 draw then caught every
  mutant of its 30.
- Seed 7, ``history_recorder.sv`` line 68 (records while idle). Only the
  dump entries older than the arm change. The interface now says that
  those entries are not defined (section *History record (type 1)*), and
  the bench's mutant table cites it.
- Seed 6, the clock gate of the arbiter's result registers. It changes the
  outcome only for a COMMAND trigger carried out within 57 ``clk_smp``
  cycles of a write of CONTROL or POST_TRIGGER. The interface now states
  the ring node's pacing (section *Configuration ring*): it takes a
  command's first flit only once the one before it has been carried out,
  so two register writes to one node act at least ten ``clk_ring`` cycles
  apart. Counted through ``config_ring`` and ``config_sync``, a trigger acts
  at least 10 ``clk_ring`` and 3 ``clk_smp`` cycles after the write, which
  is 62 cycles at 0.833 ns with ``clk_ring`` 1% fast, and the probes of
  run 15 found 67 at the nearest. No run can reach it at the interface's
  clocks, so it has no test, and ``tb/README.rst`` (section *Mutants*)
  gives the count.

The interface now gives four outcomes where it was silent (finding I3):
the channelizer restarts in the frame of its first record after a start,
markers while stopped or before that record begin no check, bit 11 is set
in the cycle of STATUS bits 6 and 7, and a SETTLE_TIMEOUT written under a
running check's age times the check out in the first frame that uses it.
The model follows the text (37 model tests pass, 4 of them new), and the
``restart`` run checks each outcome that the ports show.

Each of these checks was seen to fail on a copy of the RTL with a fault
that breaks its outcome, run through the sign-off command's bench at
0.833 ns with a design configuration naming the copy. The unmodified RTL
passed the same way (17 of 17):

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - outcome
     - fault in the copy
     - the error of its own check (``restart``)
   * - restart in the frame of the first record
     - ``hop_tracker`` ends a running check when the channelizer starts
     - ``STATUS 00000501 after a start, before the first record: expected
       running and settled``
   * - no check from a marker while stopped or before the first record
     - ``smp_capture`` takes markers while stopped, and the commutator
       keeps them until the first record
     - ``SETTLE_TIME reads 00000000 after the first record of a start,
       expected 00000003`` (``smp_reset`` fails too)
   * - bit 11 set in the cycle of bits 6 and 7
     - ``restarted_open`` registered, so bit 11 is set a cycle late
     - ``STATUS 00000541 read at offset 33 from a marker frame that
       restarts an open check and settles``
   * - a lowered SETTLE_TIMEOUT times out at once
     - the timeout compares the age for equality in place of at least
     - ``SETTLE_TIMEOUT 16 written in frame 4403: timeout in frame -1``

A first copy for the second row, in which only the commutator kept
markers from before the first record, failed ``restart`` as well
(``first record in frame 4261, expected one without a marker``). In the
last row the earlier SETTLE_TIMEOUT write check fails first, and about 30
errors follow from it, below the bench's print limit of 40.

``make order-check`` runs ``config`` once more on a copy of
``config_sync`` whose COMMAND clear leaves bit 11 as it is, and passes only
when the clear-alone assertion fires there::

  status order check: 2 cycles with a set and a clear together, 13 sets, 29 clears
  BENCH PASS
  ORDER CHECK PASS
  ERROR: tb/status_order_check.sv:46: STATUS bit 11 is 1 after a COMMAND clear
  ORDER CHECK PASS on the copy whose clear does nothing: the clear-alone assertion fired

Mutant draws
------------

Every draw was run again on the final bench, each in a run of its own
with three cores, beside the release build::

  signoff run signoff/tsa.toml --only design,mutants [--seed N] [-D design_file=...] --out DIR -j 3

The 0.750 ns draws take the design configuration of ``make bench-period-0.750``.
Mutants set aside or proved equivalent by the command are not counted.

.. list-table:: Mutants caught, all (bar 26 of 30) and control (bar 14 of 20)
   :header-rows: 1

   * - draw
     - run 15, final bench at 0.833 ns
     - run 16 at 0.833 ns
     - run 16 at 0.750 ns
   * - locked
     - 29, 19
     - 29, 19
     - 29, 19
   * - seed 1
     - 29, 16
     - 29, 16
     -
   * - seed 2
     - 29, 18
     - 30, 18
     -
   * - seed 3
     - 28, 18
     - 28, 18
     -
   * - seed 4
     - 26, 17
     - 26, 17
     - 26, 17
   * - seed 5
     - 27, 20
     - 27, 20
     -
   * - seed 6
     - 27, 16
     - 27, 16
     -
   * - seed 7
     - 28, 20
     - 28, 20
     -

Every draw meets both bars at 0.833 ns, and the locked draw and seed 4 at
0.750 ns as well. Seed 2 gained the ratio product's carry and nothing
else changed, so the period-free bench and the new outcome checks lost no
mutant. Seed 4 still stands on the bar of 26 of 30 at both periods, with
the same four survivors (``fft16`` product valid, the history buffer's write
clock inverted, a CORDIC stage's clock gate open, ``hop_tracker`` step 5), whose reasons are in ``tb/README.rst``. The seed 6
control survivor that names ``u_arbiter.u_result_gate`` and the seed 7
survivor at ``history_recorder.sv`` line 68 are the two above.

Sign-off
--------

``make THREADS=8 signoff SIGNOFF_ARGS=--record`` on a clean checkout of
``995b5a7`` rebuilt release 1.5 in 15 minutes, beside the mutant draws.
Synthesis gave the same 31,612 cells and the final DEF has run 15's
SHA-256 (``ff3fb38a...7e7d``), so the layout, its picture
(``15_layout.png``, rebuilt to the byte) and every timing figure are run
15's::

  PASS  slack        36 of 36 items passed, 117 s
  PASS  bench        17 of 17 items passed, 340 s
  PASS  coverage     3 of 3 items passed, 326 s
  PASS  gatesim      24 of 24 items passed, 469 s
  PASS  drc          3 of 3 items passed, 490 s
  PASS  mutants      2 of 2 items passed, 528 s
  PASS  ir           2 of 2 items passed, 583 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  hold buffers 278.3 um2 of 5709.5 um2 of standard cells, 4.9% against 8%
  8 of 8 chains pass, 2 s, log in build/scan_sim/scan_shift.log
  PASS  floorplan, spare-cell and scan targets
  PASS  spare reach: 2 changes of the demand fit within 20 um of their loads

``signoff run signoff/tsa.toml --release`` then passed on the same build,
with the record check comparing every figure::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Only one recorded figure moved. The workload's power estimate is 82.58 mW
against run 15's 82.59 mW, because the workload now runs with ``clk_ring``
at 5.020 ns and its ring traffic falls in other cycles. Setup slack at SS
is +21.8 ps and the worst hold +9.7 ps at FF, coverage is 99.7% of lines
and 98.9% of branches, and the locked draw catches 29 of 30 and 19 of 20,
all as in run 15.

What failed or was not checked
------------------------------

- The seed 6 survivor at the arbiter's result gate is not caught. Its
  reason is a count of edges through the RTL, checked against probes, and
  not a formal proof. The bench does not check the pacing that the
  interface now states, since the ports do not show when a command is
  carried out. A ``clk_smp`` slower than about 0.92 ns would bring a
  trigger within 57 cycles of a register write.
- Seed 4 stands on the bar of 26 of 30 at both periods. No survivor of it
  reaches the ports, so one more survivor in a later draw would miss.
- The bench was run at the four periods above only. At another period it
  chooses its ``clk_ring`` period by the same rule, and a period for which
  no ``clk_ring`` period within 0.5% of 5 ns meets that rule stops the run
  with an error rather than running locked.
- The four new outcome checks were seen to fail on their faulty copies at
  0.833 ns only. The copies were not run at the other periods.
- Nothing was laid out or signed off at 0.750 ns here. The trial of the
  faster clocks is run 17, and the sign-off command reads the constraints
  at 0.833 ns only.
- The DRC draws of run 15 were not repeated, since the GDS is the same
  layout.
