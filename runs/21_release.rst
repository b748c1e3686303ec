Run 21: release 2.2, two RTL faults mended and the block laid out again
=======================================================================

Release 2.2 is release 2.1's RTL with two faults mended (``8d6e7b9``) and
revision 8 in the ID's tie cells, laid out once with release 2.1's flow
against the faster grade's constraints and signed off as ``tsa1333``
(``clk_smp`` 0.750 ns, ``clk_fab`` 1.500 ns) and as ``tsa`` (0.833 and
1.666 ns) from the same netlist, DEF, GDS and parasitics. ID reads
0x54534108 in both. The release build is a clean checkout of ``ecc9f6d``.
Outline, pins, macro places and port budgets are release 2.1's.

.. image:: 21_layout.png
   :width: 640
   :alt: Routed layout of release 2.2, registers coloured by unit, memories named and the spare-cell islands ringed in yellow

What changed
------------

- RTL: the clear of the ring handshake is decided on the ring side alone,
  and the trace output gives each buffer its own read and skid registers
  with the live stages first. Revision 8.
- Bench: the trace monitor fails a history record offered while a live
  record waits, in every run. ``stall`` ends with two dumps under a random
  ``trc_tready`` and ``all_reset`` with 984 reset pairs. ``make
  bench-on-release-2-1`` runs both on release 2.1's RTL, where they must
  fail.
- Sign-off configuration: the crossing list names the ring side's clear
  (``u_config_ring.handshake_clear``) in place of the ring reset, which no
  longer crosses to ``clk_smp``.
- Layout: none. The flow, its settings and the floorplan are release
  2.1's.

Two resets close together
-------------------------

After an odd number of commands since a common reset, ``rst_ring_n`` and
``rst_smp_n`` meeting within about 10 ns made the sample side carry out the
last command again, with the last read answer as its data. A stitching
entry then read back 00000000, a coefficient word the bytes of the last
read answer, and THRESHOLD 0 where 0x00400 was due. Nothing flagged it.

``config_ring`` cleared its request toggle when its own reset met its
synchronized copy of the sample reset, and ``config_sync`` cleared its
answer toggle when its own reset met its copy of the ring reset. The two
copies lag by about two ``clk_ring`` cycles and two ``clk_smp`` cycles, so
near the end of one reset only one side saw the overlap. With the toggles
at 1 and one of them cleared, the sample side found them unequal once its
reset ended and carried out what the staging register held. After an even
number of commands both toggles stood at 0 and the clear changed nothing.

Now only the ring side decides. It registers the decision and sends it to
the sample side through a synchronizer of its own
(``u_config_sync.u_clear_sync``). The sample side clears its answer toggle
while it sees the decision and neither captures nor starts a command then.
The request toggle falls one ``clk_ring`` edge after the decision goes out,
and the decision stays out one edge after that, so the sample side sees it
on both sides of the toggle's fall, with a ``clk_ring`` period (5 ns,
about six ``clk_smp`` cycles) of margin against the two synchronizers
resolving a cycle apart. A reset of one side alone changes neither toggle,
as before. The plan (*Clocks, resets and crossings*) and the interface
(*Resets*) say so.

Live records behind history records
-----------------------------------

During a dump with ``trc_tready`` low part of the time, up to two history
records that had been read into the shared read register and skid while no
live record waited went out ahead of a live record written after them. In
the bench's dump with ``trc_tready`` high a third of the time, about 1,480
history records per run were offered while a live record waited.

The live-first rule was applied only where a record was read from a
buffer. ``trace_output`` now gives each buffer its own read register and
skid, and the output register takes the live stages first and a history
record only while no live record waits in the live buffer or its stages.
The history reads keep their hold-back on the ``clk_fab`` edge at 36 and
while a live record waits. With ``trc_tready`` high the live latency stays
42 ``clk_smp`` cycles and a dump still gets two records a frame. The second
skid adds 64 registers and a clock gate.

Tests
-----

``make bench-on-release-2-1`` on the release checkout ran today's
``stall`` and ``all_reset`` on release 2.1's RTL with its ID, each in a run
of its own at both grades::

  tsa1333 stall: fails on release 2.1's RTL, as it must
  tsa1333 all_reset: fails on release 2.1's RTL, as it must
  tsa stall: fails on release 2.1's RTL, as it must
  tsa all_reset: fails on release 2.1's RTL, as it must

with lines such as::

  ERROR trace: frame 1233: a history record was offered for edge 10081, while the live record due at 10077 waited until 10099
  ERROR: stitching entry 5 reads 00000000 after rst_smp_n falls 0.0 ns before rst_ring_n rises, an odd number of commands since a common reset, expected 0d9f913b

Run to the end as a run of its own (``9459f7b``, before the pairs moved
into ``all_reset``), release 2.1's RTL failed the pairs at both grades in
every order and for every target after an odd number of commands and in
none after an even number (out of 41 steps each: 11 to 12 with ``rst_ring_n``
first, overlapping or not, 28 to 29 with ``rst_smp_n`` first and
overlapping, 2 with ``rst_smp_n`` first and a gap). On release 2.2's RTL
all 984 trials pass at 0.700, 0.750, 0.800 and 0.833 ns, and ``stall``
passes there too, with 4,012 and 850 live records that waited during its
two dumps at 0.750 ns.

The order rule is checked at the ports, from the transfer edge that the
constant latency gives each live record. The buffer's write, about five
``clk_smp`` cycles earlier, does not show there, so a history record first
offered between that write and the edge before the due edge is not caught.
``stall`` now runs 80,892 ``clk_smp`` cycles at 0.700 ns, within the
watchdog of 120,000, and ``all_reset`` 1,216,241 against its own limit of
2,400,000. The sign-off design check allows at most 12 runs, so the new
checks close two existing runs instead of standing as runs of their own.

Layout
------

Synthesis gave 33,948 cells (release 2.1: 34,639). The flow's stages
ran as in run 20: repair before the tree ended at +12.8 ps with two hold
buffers, global routing left 2 tracks over the derated capacity on two
edges (as in run 20), the router ended with 0 violations, and the recovery
swapped 7,885 cells (1,561 SLVT and 4,998 LVT to RVT, 1,326 SLVT to LVT).
Cell leakage at SS went from 666.0 to 501.4 uW in the recovery (run 20:
621.8 to 483.3). The new netlist came out of placement with more SLVT
registers (795 against 584 in run 20), all of the 521 left after the
recovery in the channelizer, which the change did not touch (CORDIC 168,
MAC 167, commutator 102, FFT 50, coefficient store 26, tracker 7, arbiter
1). The layout took 10 minutes on 8 threads.

Sign-off
--------

``make THREADS=8 signoff SIGNOFF_ARGS=--record`` on a clean checkout of
``ecc9f6d`` took 28 minutes. It built the layout to its GDS (final DEF
SHA-256 ``44fee7c599dbfad7...``, the same as a build of the working tree
before it), proved the final netlist equal to the RTL, checked both
grades' periods and ended in ``SIGNOFF PASS`` at both levels, with every
own check passing::

  PASS  tsa1333: design_tsa1333.json, constraints/func_tsa1333.sdc and the limits give clk_smp 0.75 ns, clk_fab 1.5 ns, clk_ring 5 ns
  PASS  tsa: design.json, constraints/func_tsa.sdc and the limits give clk_smp 0.833 ns, clk_fab 1.666 ns, clk_ring 5 ns
  PASS  crossings    5 of 5 items passed, 64 s
  PASS  bench        17 of 17 items passed, 404 s
  PASS  mutants      2 of 2 items passed, 506 s
  figures: ... power_mw=92.202 period_ns=0.75 setup_slack_ns=0.015959 hold_slack_ns=0.007876 timed_endpoints=29710 ...
  SIGNOFF PASS tsa1333: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... power_mw=83.527 period_ns=0.833 setup_slack_ns=0.061491 hold_slack_ns=0.007876 timed_endpoints=29710 ...
  SIGNOFF PASS tsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    hold buffers 303.1 um2 of 6127.2 um2 of standard cells, 4.9% against 8%
  cells 41240: RVT 30029, LVT 7115, SLVT 4096; SLVT share 9.9% against 35%
  cell leakage at SS 501.4 uW against 560 uW; SLVT 4096 of 41240 cells, 9.9% against 16.7%
  core 179.280 x 112.050 um, outline 1.60:1 against 1.6:1; cells, taps and macros 11222 um2, utilization 55.9% against 54%
  8 of 8 chains pass
  PASS  floorplan, spare-cell and scan targets
  PASS  spare reach: 2 changes of the demand fit within 20 um of their loads

The worst setup at SS is +16.0 ps in ``tsa1333``, from
``u_commutator.newer_digits[82]`` into
``u_polyphase_mac.newer_product[4][19]``, with no end within 10 ps and 11
within 20 ps (run 20: 8). In ``tsa`` it is +61.5 ps, from the lockup latch
``scan_lockup_3_2`` (``clk_smp`` falling) into the scan input of
``u_trace_output.trc_tdata[36]`` (``clk_fab``), a shift path that
functional mode still times through the flop's scan pin, half a
``clk_smp`` period long. That register now follows a lockup in its chain,
since the second skid changed the order of the ``clk_fab`` flops. The
worst hold is +7.9 ps at FF, from ``u_hop_tracker.record_phase[4]`` into a
write data pin of ``u_hist0``, in both modes and at both levels.

Release runs, views and the SDC check
-------------------------------------

With this record committed (``f033ee6``), the build machine was replaced
and the release build was made again from a clean checkout of
``f033ee6``, which adds only the record to ``ecc9f6d``. ``make THREADS=8
signoff`` gave the same final DEF (SHA-256 ``44fee7c599dbfad7...``), the
same figures at both levels and ``SIGNOFF PASS`` at both (29 checks each,
the record among them), with every own check passing. On that build, with
each run in a folder of its own and one after the other::

  signoff run signoff/tsa1333.toml --release --out build/release_tsa1333
  signoff run signoff/tsa.toml --release --out build/release_tsa

both passed beside the lock::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tsa1333: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` and ``make sdc-check`` passed for both grades on the first
release build and again on the rebuild. The timing models carry the
block's leakage at each corner (``cell_leakage_power`` of 1,532.6, 1,104.1 and 1,077.2 uW at SS, TT and
FF, of which the memories' 1,031.2 uW is an estimate), and the abstract LEF
has release 2.1's size (183.6 x 116.37 um) and its 127 pins. The SDC check
of ``tsa1333``::

  func   SS     setup             16.0    0.0      16.0    0.0      16.0  u_channelizer.u_commutator.newer_digits[82]$_DFF_P_/QN -> ...
  func   FF     hold               7.9    0.0       7.9    0.0       7.9  u_hop_tracker.record_phase[4]$_DFFE_PP_/QN -> u_history_recorder.u_hist0.u_mem/wd_in[31]
  shift  SS     output_hold      166.3   20.7     144.6   -1.0     145.6  u_trace_output.trc_tdata[47]$_DFFE_PP_/QN -> trc_tdata[47]
  12 sessions in 68 s
  PASS  SDC check: every session read without warning, and on sign-off's parasitics every figure lies within 5 ps of sign-off's

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 20, release 2.1
     - run 21, release 2.2
   * - setup at SS, ``tsa1333`` / ``tsa``
     - +18.4 / +101.4 ps
     - +16.0 / +61.5 ps
   * - ends within 10 / 20 ps, ``tsa1333``
     - 0 / 8
     - 0 / 11
   * - hold at SS / TT / FF
     - +29.5 / +17.4 / +7.6 ps
     - +30.7 / +18.2 / +7.9 ps
   * - hold buffers
     - 287.3 um2, 4.7%
     - 303.1 um2, 4.9%
   * - insertion ``clk_smp`` at SS / TT / FF
     - 334-345 / 285-292 / 258-266 ps
     - 334-346 / 282-292 / 255-265 ps
   * - skew, worst
     - 11 ps
     - 11.7 ps
   * - port registers from the mean, ``clk_smp`` / ``clk_fab``
     - 3.6 / 3.3 ps
     - 4.9 / 4.4 ps
   * - synthesis cells
     - 34,639
     - 33,948
   * - placed cells (spares apart)
     - 40,406 (1,188)
     - 40,052 (1,188)
   * - cell area, utilization
     - 6,137.0 um2, 55.9%
     - 6,127.2 um2, 55.9%
   * - SLVT
     - 3,937, 9.5%
     - 4,096, 9.9%
   * - cell leakage at SS / TT / FF
     - 483.3 / 69.7 / 43.9 uW
     - 501.4 / 72.9 / 46.0 uW
   * - workload power, ``tsa1333`` / ``tsa``
     - 92.265 / 83.595 mW
     - 92.202 / 83.527 mW
   * - static IR drop, ``tsa1333`` / ``tsa``
     - 2.29% / 2.06%
     - 2.29% / 2.06%
   * - wire length
     - 207,478 um
     - 205,812 um
   * - global routing overflow, router DRC
     - 2 tracks, 0
     - 2 tracks, 0
   * - mutants, locked draw: all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20

Release 2.1's column is run 20's record. Leakage stays within release
2.1's bound of 560 uW and SLVT within 16.7%.

Mutant draws
------------

Each level's sign-off runs the locked draw: 29 of 30 and 19 of 20 at
both. Further seeds were drawn at ``tsa1333`` only, each in a run of its
own on the working build of the same tree::

  signoff run signoff/tsa1333.toml --only design,mutants --seed N --out DIR -j 3

The changed RTL changes which mutants each seed draws, so the counts are
not run 20's:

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
     - 17 of 20
   * - seed 2
     - 29 of 30
     - 18 of 20
   * - seed 3
     - 29 of 30
     - 17 of 20
   * - seed 4
     - 25 of 30
     - 16 of 20
   * - seed 5
     - 28 of 30
     - 20 of 20
   * - seed 6
     - 28 of 30
     - 15 of 20
   * - seed 7
     - 27 of 30
     - 20 of 20

Seed 4 misses the bar of 85% with 25 of 30 (83.3%), so its run ends in
``FAIL  mutants``, and it is a listed miss. Four of its five survivors
are changes that ``tb/README.rst`` (section *Mutants*) already gives as
invisible at the ports: the DFT product valid stuck at 1
(``rtl/fft16.sv``, line 55), the trace history memory's write clock
inverted, the clock gate of CORDIC stage 6 always open, and the frame age
loading in other steps (``rtl/hop_tracker.sv``, line 520). The fifth is a
miss of the bench: bit 8 of the tracker's frame copy of SETTLE_WINDOW
stuck at 0 (``rtl/hop_tracker.sv``, line 274). The cases and settling
checks use windows of 0x40, 0x60 and 0x200, none with that bit set. The
bench changes in this release only for its two faults, so no test was
added, and the miss is listed in ``tb/README.rst``. Seed 2's survivor, a
coefficient bit lost in the MAC's doubled Booth multiple
(``rtl/polyphase_mac.sv``, line 57), is drawn again and stays a listed
miss, as in run 20.

Seed 6 (control) and seed 7 (all) draw ``handshake_clear`` falling together
with the request toggle (``rtl/config_ring.sv``, line 306), a change of the
new clear itself. In a zero-delay run the two synchronizers of the
handshake resolve on the same edge, so the sign-off bench cannot see the
edge of margin that the clear keeps. ``make handshake-jitter`` runs
``all_reset`` with the handshake's four synchronizers taken from a model
whose first stage resolves a change late in half of the draws, on the RTL
and on a copy with this change::

  PASS  rtl: design PASS, bench PASS (0 errors), 7010 late resolutions in the handshake synchronizers
  PASS  short_clear: design PASS, bench FAIL (9 errors), 7010 late resolutions in the handshake synchronizers

The copy fails 9 of the 984 trials, all after an odd number of commands,
with ``rst_smp_n`` first and ``rst_ring_n`` falling within 5 ns of its
rise. The stitching entry read back 00000000, the coefficient word an
older word and THRESHOLD 0. With no late resolution the copy passes and
the check fails. The model went in after the release build (``13b0329``)
and changes no file of the build, so the release stands as built. With
every synchronizer of the design taken from the model, ``all_reset``
fails only on the ring master's rule that ``ring_in_ready`` is low two
``clk_ring`` edges after ``rst_ring_n`` falls: a late first stage of
``u_reset_ring.u_sync`` puts the node into reset an edge later. The
interface gives no latency for that, and it was left as it is.

DRC draws
---------

The drc check draws 46 of the die's 228 windows (19 columns by 12 rows of
9.66 x 9.70 um), and ``--seed`` draws others. Run 20's 47 seeds were
drawn again over this layout's GDS, each in a run of its own with two
cores, on the rebuild of the release (a clean checkout of ``cc14065``,
which changes only documents, records and bench checks outside the build
after ``ecc9f6d``): ``make THREADS=8 signoff`` gave the same final DEF
(SHA-256 ``44fee7c599dbfad7...``) and ``SIGNOFF PASS`` at both levels
(29 checks each). Each draw ran as::

  signoff run signoff/tsa1333.toml --only drc --seed N -D flow_dir=FOLDER --out drc/seedN -j 2

``scripts/drc_windows.py`` read them with the rebuild's own draw (``--def``
on the final DEF, with ``--occupied`` and with ``--marked spare_``)::

  release build, default draw: pass, 46 windows (46 not seen before), 0 violations
  drc/seed10: pass, 46 windows (31 not seen before), 0 violations
  drc/seed29: pass, 46 windows (25 not seen before), 0 violations
  drc/seed37: pass, 46 windows (13 not seen before), 0 violations
  drc/seed26: pass, 46 windows (14 not seen before), 0 violations
  drc/seed50: pass, 46 windows (6 not seen before), 0 violations
  drc/seed74: pass, 46 windows (7 not seen before), 0 violations
  drc/seed24: pass, 46 windows (6 not seen before), 0 violations
  drc/seed6: pass, 46 windows (6 not seen before), 0 violations
  drc/seed46: pass, 46 windows (5 not seen before), 0 violations
  drc/seed35: pass, 46 windows (4 not seen before), 0 violations
  drc/seed49: pass, 46 windows (3 not seen before), 0 violations
  drc/seed63: pass, 46 windows (5 not seen before), 0 violations
  drc/seed21: pass, 46 windows (1 not seen before), 0 violations
  drc/seed39: pass, 46 windows (3 not seen before), 0 violations
  drc/seed13: pass, 46 windows (2 not seen before), 0 violations
  drc/seed2: pass, 46 windows (1 not seen before), 0 violations
  drc/seed14: pass, 46 windows (2 not seen before), 0 violations
  drc/seed3: pass, 46 windows (3 not seen before), 0 violations
  drc/seed27: pass, 46 windows (2 not seen before), 0 violations
  drc/seed34: pass, 46 windows (4 not seen before), 0 violations
  drc/seed60: pass, 46 windows (2 not seen before), 0 violations
  drc/seed11: pass, 46 windows (2 not seen before), 0 violations
  drc/seed5: pass, 46 windows (0 not seen before), 0 violations
  drc/seed7: pass, 46 windows (1 not seen before), 0 violations
  drc/seed18: pass, 46 windows (0 not seen before), 0 violations
  drc/seed19: pass, 46 windows (1 not seen before), 0 violations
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
  drc/seed107: pass, 46 windows (1 not seen before), 0 violations
  drc/seed86: pass, 46 windows (1 not seen before), 0 violations
  drc/seed132: pass, 46 windows (1 not seen before), 0 violations
  drc/seed137: pass, 46 windows (1 not seen before), 0 violations
  drc/seed125: pass, 46 windows (1 not seen before), 0 violations
  215 of the die's 228 windows checked (94.3%)
  windows with cells or wires: 228, drawn 215
    not drawn: 1,3 2,4 4,11 7,1 10,8 12,2 12,3 13,1 13,3 16,8 16,11 18,0 18,11
  windows with spare_* cells: 59, drawn 58
    not drawn: 7,1

Every draw was clean (0 violations). Together the 48 draws checked 215
of the 228 windows (run 20: 214 with the same seeds, since the command's
draw follows the layout). Every window holds cells or wires; the 13 that
no draw reached are named above, one of them with spare cells. The script
exits 1, as it should while occupied windows are left undrawn.

What was not checked
--------------------

- DRC was drawn over 215 of the die's 228 windows (see *DRC draws*); the
  13 others, all holding cells or wires, are unchecked.
- The order rule cannot see a history record offered between a live
  record's write and the ``clk_fab`` edge before its due edge (see
  *Tests*).
- The reset pairs read back only the target of the last write, and wait a
  fixed 20 ``clk_ring`` cycles for that write, since a flit taken on
  ``ring_in`` does not show that the command before it was carried out.
- The bench's frame numbering does not follow the interface's rule for a
  ``rst_fab_n`` released after ``rst_smp_n``, and no run releases them in
  that order.
- The memories' timing, power, IR drop and leakage share rest on
  typical-only views and fixed figures and are estimates.
- Seed 4's mutant draw fails (25 of 30 against 85%), and its survivor in
  the tracker's SETTLE_WINDOW bit 8 has no test.
- With a late first stage in the ring reset's synchronizer,
  ``ring_in_ready`` stays high an edge longer after ``rst_ring_n`` falls
  than the ring master allows. Neither the bench's rule nor the interface
  was changed.
