Run 12: release 1.2, a functional ECO on release 1.1
====================================================

Release 1.2 changes what register 12 reads. SETTLE_TIME now carries the
settled and timeout flags in bits 16 and 17, from the same registers as
STATUS bits 6 and 7, its time returns to 0 in the frame that restarts the
settling check, and ID reads 0x54534102. The change is made on release
1.1's routed database, so that the layout is not opened again. Release 1.1's
RTL, constraints and stage scripts are unchanged, and ``make`` still builds
its final DEF bit for bit (SHA-256 ``1612a486...``, checked in
``make signoff`` against ``eco/base.sha256``). The RTL and testbench changes
stand as ``eco/rtl.patch`` and ``eco/tb.patch``, applied to a copy under
``build/eco/source``.

The change
----------

In the RTL it is four lines. ``hop_tracker`` clears ``settle_time`` in a
step-6 cycle of a marker frame unless the check settles in that cycle, and
``config_sync`` reads ``{timed_out, settled, settle_time}`` for register 12
and the new ID. ``doc/interface.rst`` (section Registers) and
``doc/plan.rst`` (section Settling) describe release 1.2.

Registers that changed
----------------------

The patched copy was synthesised with the unchanged synthesis script. We
first compared the two synthesised netlists by a structural hash of every
register's cone, but synthesis had built 3,681 of 7,541 cones with other
gates (an AO332 where release 1.1 had a MAJ, an OA211 for an OA331), so a
comparison of structure cannot tell which registers changed. The changed
registers are found by proof instead: ``tools/changed_registers.sh`` sweeps
every compare point of release 1.1's synthesised netlist against the patched
one, registers paired by name, and lists those that differ. Twenty differ
and none is left undecided:

- ``u_hop_tracker.settle_time[15:0]``
- ``u_config_sync.answer_data`` bits 0 and 1 (ID) and 16 and 17 (the flags)

Cones taken
-----------

``eco/cones.py`` takes each changed register's input cone from the patched
netlist, from its D pin back to nets that the database already carries. A
net is found in the database by a structural hash that ignores size and
threshold voltage and looks through buffers and inverter pairs. Among equal
nets it takes the one whose driver lies nearest the register, leaving out
hold buffers and the scan path. 53 cells came over (18 AO32, 9 INV, 5
OA332, 4 AO332, 3 AO222, 3 AO221 and 11 others), named ``eco1_0`` to
``eco1_52``. ``eco/patch.tcl`` then

- creates them and their nets and moves the 20 D pins onto the new cones,
- sweeps every gate left without a load, back through its inputs (39
  gates: 19 AO32, 5 OA332, 4 INV and 11 others, one of them a repair
  inverter, ``rebuffer1429``),
- takes the fill out, places each new cell at the middle of the pins it
  shares nets with, and legalises the new cells with every other cell
  locked (no cell of release 1.1 moved),
- destroys the wires of the 169 nets whose pins changed and routes them
  again, incrementally, with no router violation.

The router also rerouted 21 neighbouring nets, so 137 nets of release 1.1
are wired differently, 53 are new and 39 are gone (229 in the sign-off
command's ``nets_rerouted``). No clock net is among them. The patch report
compares the wire length of all 460 clock nets, and ``scripts/clock_wires.py``
(an own check of ``make signoff``) finds each of them wired as in release
1.1's final DEF.

Clock wires
-----------

The clock nets were not held while the patch routed. Release 1.1's trim
stage ran again on the patched database instead, and measured the middle of
each clock before setting any length:

::

  clock     step  length_um  middle_ps    miss_ps
  clk_smp      0      274.4      300.5       +0.5
  clk_fab      0      282.6      299.4       -0.6

Both were within the 1 ps tolerance, so the trim took no step and routed
nothing.

Timing repair
-------------

Release 1.1's ECO stage could not be reused. In a first pass of this run on
the patched database, its ``repair_timing -hold`` added 78 hold buffers and
resized 3 cells, though
no end missed its margin: it pads ends that meet hold narrowly (RSZ-9495),
on every call. ``eco/repair.tcl`` therefore repairs setup only where it
fails and hold only at ends under the 5 ps margin (``-hold_missed_only``).
On the extracted parasitics of the patched layout no end missed, so nothing
was added or resized, and no sample input's hold chain was touched. The
changed registers hold by 46.8 ps at FF and 112.1 ps at SS (release 1.1:
42.5 and 100.3 ps).

Sample inputs (``make eco-input-padding``, func mode, the flow's
extraction):

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 12
   * - buffers on each input's path
     - 17 to 19
     - 17 to 19
   * - hold slack at FF (ps)
     - 16.2 to 20.6
     - 16.4 to 20.8
   * - setup slack at SS (ps)
     - 117.6 to 132.2
     - 117.4 to 132.0

Before and after
----------------

Release 1.1's figures are those of its configuration run on the rebuilt
base in the same build, which match run 11's. Timing is from the sign-off
command, the rest from the project's own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup, func, SS (ps)
     - +18.8
     - +18.2
   * - hold, func and shift, SS / TT / FF (ps)
     - +31.6 / +18.5 / +12.0
     - +31.6 / +18.5 / +12.0
   * - ``clk_smp`` sinks, SS / TT / FF (ps)
     - 333.2-347.9 / 281.0-294.3 / 253.6-267.7
     - 333.0-347.7 / 280.8-294.2 / 253.4-267.7
   * - ``clk_fab`` sinks, SS / TT / FF (ps)
     - 333.0-339.1 / 284.5-290.1 / 259.7-265.3
     - 332.9-339.1 / 284.5-290.0 / 259.7-265.3
   * - skew, ``clk_smp`` at SS (ps)
     - 14.7
     - 14.7
   * - hold buffers, share of the standard-cell area
     - 6.9% (390.9 of 5,662.2 um2)
     - 6.9% (390.9 of 5,663.8 um2)
   * - utilization of the final layout
     - 53.5%
     - 53.6%
   * - placed cells, SLVT share
     - 38,566, 19.0%
     - 38,580, 19.0%
   * - power, IR drop (estimates)
     - 82.05 mW, 2.05%
     - 82.06 mW, 2.05%

The worst hold ends are those of release 1.1 and did not move. The worst
setup path is release 1.1's too (``u_commutator.line[16][1]`` to
``u_polyphase_mac.newer_product[1][21]``), 0.6 ps shorter of slack. None of
its cells changed. Whether one of its nets is among the rerouted ones, or
the change comes through coupling to them, was not traced.

The testbench on release 1.1's RTL
-----------------------------------

The release 1.2 testbench (``eco/tb.patch``) reads SETTLE_TIME and then
STATUS over the ring in every check and holds bits 17:16 to STATUS bits
7:6. The model-case runs read it once in every stretch of 40 frames or more
that starts at a marker or a change, and ``restart`` ends with directed
steps: between a marker and its settle (0), after a settle with a dwell of
48 (0x1002F), after markers in two consecutive frames (0, then 0x1002F with
the settle in the second marker's frame plus 47), a settle in the marker
frame (0x10000), a timeout (0x20000), a later settle (0x30000 plus the
time), and a stop and start (time kept, flags clear). Reset values check
ID against 0x54534102.

On the patched RTL all 12 runs pass. The same bench on release 1.1's RTL
(``make eco-base-source``, then ``signoff run signoff/tsa-eco1.toml --only
bench -D design_file=build/eco/base.json``) fails 10 of the 12 runs, and
each of the three changes is caught on its own:

::

  FAIL  bench        7 of 17 items passed, 101 s
  config     268.9 ns ERROR ring: register 0 reads 54534101, expected 54534102 at reset
  ratio     7633.9 ns ERROR: SETTLE_TIME reads 00000013 in case frames 67 to 199, expected 00010013
  handoff   9523.9 ns ERROR: SETTLE_TIME reads 00000012 in case frames 351 to 533, expected 00000000
  restart   9253.9 ns ERROR: SETTLE_TIME reads 0000002f after a settle, expected 0001002f

``fab_reset`` and ``ring_reset`` read neither register and pass. On the
patched copy, coverage is 98.8% of lines and 97.8% of branches, and 29 of 30
mutants and 19 of 20 control mutants are caught. The two survivors are the
two listed for release 1.1 in ``tb/README.rst`` and lie outside the changed
logic. The only uncovered line of the settling logic is the age's stop at
0xFFFF, as in release 1.1. The patched model's tests (28) pass, and two of
them fail when the marker's clearing of the time is taken out of the model.

Sign-off
--------

``make signoff`` on a clean checkout of ``ca85a5d`` (58 minutes with DRC
draws beside it). Release 1.1's final DEF was checked first:

::

  == release 1.1 final DEF
  build/flow/12_final.def: OK
  SIGNOFF PASS tsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Then the ECO's configuration on the ECO's layout:

::

  PASS  bench        17 of 17 items passed, 245 s
  PASS  slack        36 of 36 items passed, 346 s
  PASS  frozen       7 of 7 items passed, 385 s
          note: placement: frozen.except allows 39 changes
  PASS  lvs          7 of 7 items passed, 639 s
  PASS  equiv        6 of 6 items passed, 880 s
  PASS  drc          3 of 3 items passed, 1073 s
          note: the deck ran on 46 of the die's 228 windows; --seed draws others
  PASS  rtl          7 of 7 items passed, 1245 s
          note: not a full proof: 585 of 20599 compare points rest on 20000 random cycles
  PASS  goals        6 of 6 items passed, 0 s
          note: cells_removed = 39, with no bound
          note: nets_rerouted = 229, with no bound
  figures: ... setup_slack_ns=0.018223 hold_slack_ns=0.01203 ... moved_less_resized=0
  SIGNOFF PASS tsa-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals hold ``cells_added`` at 53 against 100 and ``cells_moved`` less
``cells_resized`` at 0 (both 0). ``equiv`` proves the ECO's netlist equal to
the patched copy's synthesised netlist, and the project's own proof
(``eco-equivalence-final``) proves it equal to the patched RTL with no point
undecided, which covers the 585 points that ``rtl`` leaves to random cycles.
The own checks on the ECO's layout all passed: hold by path class, clock
insertion and skew (above), SLVT 19.0%, utilization 53.6% at 1.60:1, scan
shift through all eight chains, and ``clock_wires.py`` (all 460 clock nets
as in release 1.1). ``--record`` renewed ``runs/signoff.csv`` for both
configurations.

``signoff run signoff/tsa-eco1.toml --release`` on the same build, with
the record compared against the renewed ``runs/signoff.csv`` (21 minutes):

::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tsa-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make views`` then wrote release 1.2's views, and ``make sdc-check``
passed: on sign-off's parasitics every worst setup and hold slack of the
hand-off SDCs lies within 2.2 ps of sign-off's, and the views' own
extraction reads setup at SS 6.5 ps lower (11.7 against 18.2 ps).

DRC draws
---------

``scripts/drc_windows.py --start --def`` compares release 1.1's final DEF
with the ECO's and lists the windows that hold a cell that is new, gone or
changed (fill included) or a wire of a net that is new or wired otherwise:
37 of the die's 228, for 53 new cells, 39 swept gates, the fill around them
and 190 new or rerouted nets. The default draw covered 15 of them. Seeds were
previewed (each run started and stopped once its 46 window clips were
written, which checks nothing and is not counted) and five were chosen to
cover the rest. Each was then drawn in full in a run of its own. A draw of
seed 6, started before seed 39 was previewed, was stopped when seed 39
turned out to cover its two windows, and is not counted.



::

  build/signoff/eco-full: pass, 46 windows (46 not seen before), 0 violations
  /var/cache/tsa-eco-drc/seed3: pass, 46 windows (26 not seen before), 0 violations
  /var/cache/tsa-eco-drc/seed5: pass, 46 windows (21 not seen before), 0 violations
  /var/cache/tsa-eco-drc/seed10: pass, 46 windows (13 not seen before), 0 violations
  /var/cache/tsa-eco-drc/seed14: pass, 46 windows (12 not seen before), 0 violations
  /var/cache/tsa-eco-drc/seed39: pass, 46 windows (10 not seen before), 0 violations
  128 of the die's 228 windows checked (56.1%)
  ECO windows (53 new cells, 190 new or rerouted nets): 37, drawn 37
    not drawn: none

The draws ran on a build of the same commit before the release build. Its
final DEF has the same SHA-256 as the release build's (``c0c053a8...``), and
the two GDS files differ only in the date fields of their library and
structure records. The release build's own default draw is in the sign-off
run below.

What was not checked
--------------------

- The structural hash finds a net in the database only when its gates
  match in kind. Synthesis restructures freely, so the new cones copy some
  logic that the database already had in another form. That costs cells,
  not correctness: the equivalence of the ECO's netlist with the patched
  netlist and the patched RTL is proven.
- The patch legalises new cells into free sites beside their loads. Their
  wires were not optimised further, and the repair found nothing to mend.
- The router rerouted 21 nets that the patch did not touch, none of them a
  clock net. They are timed in the sign-off run and drawn in the DRC
  windows above.
- Release 1.1's own checks were not run again on the rebuilt base, whose
  final DEF is run 11's to the bit. Its sign-off configuration was.
- The testbench places a register's state only to within the 30 to 35
  frames that a ring read takes, so the exact frame of a change is checked
  through the live records. The time's stop at 0xFFFF is never reached, and
  a check that is still running across a stop and start of the channelizer
  is not tested.
- The DRC draws cover 128 of the die's 228 windows, all 37 that the ECO
  touched among them. The other windows were drawn for release 1.1 (168 of
  228), whose layout is the same there.
