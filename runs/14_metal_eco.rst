Run 14: release 1.4, a metal-only change on the spare islands
==============================================================

Release 1.4 makes two small changes of function in metal alone, on release
1.3's routed database. A SETTLE_TIMEOUT of 0 now turns the timeout off, and
STATUS bit 11 flags a check that a marker restarted while it was open. ID
reads 0x54534104. Release 1.3's RTL, tests and layout scripts are
unchanged, and ``make`` first rebuilds its final DEF bit for bit (SHA-256
``a9a0cee5...``, checked against ``eco/base.sha256``). The change's RTL,
testbench and model stand as patches in ``eco/``, applied to a copy under
``build/eco/source``. It is the first use of the spare-cell islands.

.. image:: 14_layout.png
   :width: 640
   :alt: Routed layout of release 1.4, the islands ringed in yellow and the spare cells in use in cyan

The change
----------

In the RTL the change is one new register and two terms. ``hop_tracker``
sets ``age_reaches`` only when its frame's copy of the timeout is not 0, and
gives ``config_sync`` a strobe for a marker that restarts a check which had
neither settled nor timed out. ``config_sync`` keeps that as
``restarted_sticky`` (reset in logic, since a spare register has no reset
pin), clears it with COMMAND clear, reads it as STATUS bit 11, and sets the
revision to 4. :doc:`../doc/interface` (section *Registers*) gives the
behaviour beside release 1.3's.

The proof sweep of release 1.3's synthesised netlist against the patched
copy's (``tools/changed_registers.sh``) finds four registers whose next
state differs, ``u_hop_tracker.age_reaches`` and ``u_config_sync.answer_data``
bits 0 to 2, one new register (``u_config_sync.restarted_sticky``) and one
point that rests on it (``answer_data[11]``). Nothing is left undecided.

Mapping
-------

Copying the changed cones from the patched synthesis, as release 1.2 did,
would bring the whole comparator of the timeout and most of the read mux
(the dry run's 149 gates a change). We write the change instead against
nets that the database already carries, in ``eco/change.sv``: the new
``age_reaches`` is the old next state ANDed with a nonzero timeout outside
step 5, and the new ``answer_data[11]`` is the old next state ORed with a
register read of STATUS while the flag is set. ``eco/change.json`` binds
each input to a register output or to a register's present next-state net.
Where a register's output reaches its loads through buffers or inverters,
``eco/spare_map.py bind`` takes the copy wired below M5 that lies nearest
the register (``step[6]`` through ``rebuffer440``, ``frame_marker`` through
``_38140_``), so that no net with wires from V4 up has to be routed again.

Synthesised with the islands' cells alone (``tools/synth_change.tcl``),
the change is 47 gates: 26 NAND2, 12 NOR2, 7 INV, 1 OAI22 and the flag's
DFFHQNx1. ``eco/spare_map.py map`` places them by their neighbours and
then gives each the free spare cell of its type nearest that place, in
order of fewest choices, with ten passes that move a gate to a nearer free
cell. The flag takes ``spare_17_dff_0``, already a sink of the clk_smp
tree. Before it writes the edits, the map step holds the change to the
proof sweep: the registers that differ, the new one and the point resting
on it must be exactly those that the change and the revision cover (a
binding without the revision fails there). The 47 gates use nine islands.
The distance is from the spare cell's centre to its farthest load, in um
(Manhattan):

.. list-table::
   :header-rows: 1

   * - gate
     - cell
     - spare cell
     - island
     - to loads (um)
   * - ``_053_``
     - NAND2x1
     - ``spare_11_nand2_0``
     - 11
     - 1.0
   * - ``_073_``
     - NAND2x1
     - ``spare_11_nand2_2``
     - 11
     - 19.5
   * - ``_054_``
     - NOR2x1
     - ``spare_11_nor2_1``
     - 11
     - 0.7
   * - ``_059_``
     - NAND2x1
     - ``spare_14_nand2_4``
     - 14
     - 0.7
   * - ``_060_``
     - NOR2x1
     - ``spare_14_nor2_2``
     - 14
     - 5.8
   * - ``_068_``
     - INVx1
     - ``spare_15_inv_0``
     - 15
     - 1.5
   * - ``_058_``
     - NAND2x1
     - ``spare_15_nand2_0``
     - 15
     - 1.0
   * - ``_090_``
     - NAND2x1
     - ``spare_15_nand2_1``
     - 15
     - 3.4
   * - ``_056_``
     - NAND2x1
     - ``spare_15_nand2_2``
     - 15
     - 0.7
   * - ``_089_``
     - NAND2x1
     - ``spare_15_nand2_3``
     - 15
     - 0.3
   * - ``_066_``
     - NAND2x1
     - ``spare_15_nand2_4``
     - 15
     - 0.3
   * - ``_057_``
     - NOR2x1
     - ``spare_15_nor2_0``
     - 15
     - 1.0
   * - ``_067_``
     - NOR2x1
     - ``spare_15_nor2_1``
     - 15
     - 0.8
   * - ``_061_``
     - INVx1
     - ``spare_16_inv_0``
     - 16
     - 1.2
   * - ``_091_``
     - INVx1
     - ``spare_16_inv_1``
     - 16
     - 2.7
   * - ``_062_``
     - NAND2x1
     - ``spare_16_nand2_3``
     - 16
     - 6.2
   * - ``_075_``
     - NAND2x1
     - ``spare_16_nand2_4``
     - 16
     - 1.4
   * - ``_065_``
     - NOR2x1
     - ``spare_16_nor2_1``
     - 16
     - 6.3
   * - ``restarted_sticky``
     - DFFHQNx1
     - ``spare_17_dff_0``
     - 17
     - 3.2
   * - ``_084_``
     - INVx1
     - ``spare_17_inv_1``
     - 17
     - 5.2
   * - ``_052_``
     - NAND2x1
     - ``spare_17_nand2_0``
     - 17
     - 6.9
   * - ``_047_``
     - NAND2x1
     - ``spare_17_nand2_1``
     - 17
     - 0.7
   * - ``_049_``
     - NAND2x1
     - ``spare_17_nand2_2``
     - 17
     - 0.7
   * - ``_050_``
     - NAND2x1
     - ``spare_17_nand2_3``
     - 17
     - 0.8
   * - ``_046_``
     - NAND2x1
     - ``spare_17_nand2_4``
     - 17
     - 0.4
   * - ``_048_``
     - NOR2x1
     - ``spare_17_nor2_0``
     - 17
     - 1.0
   * - ``_051_``
     - NOR2x1
     - ``spare_17_nor2_1``
     - 17
     - 1.0
   * - ``_074_``
     - OAI22x1
     - ``spare_17_oai22_1``
     - 17
     - 4.4
   * - ``_055_``
     - INVx1
     - ``spare_18_inv_0``
     - 18
     - 1.2
   * - ``_070_``
     - INVx1
     - ``spare_18_inv_1``
     - 18
     - 1.7
   * - ``_069_``
     - NAND2x1
     - ``spare_18_nand2_0``
     - 18
     - 2.0
   * - ``_083_``
     - NAND2x1
     - ``spare_18_nand2_1``
     - 18
     - 4.7
   * - ``_071_``
     - NAND2x1
     - ``spare_18_nand2_2``
     - 18
     - 0.7
   * - ``_082_``
     - NAND2x1
     - ``spare_18_nand2_3``
     - 18
     - 0.3
   * - ``_072_``
     - NAND2x1
     - ``spare_18_nand2_4``
     - 18
     - 8.0
   * - ``_076_``
     - NOR2x1
     - ``spare_18_nor2_0``
     - 18
     - 0.3
   * - ``_081_``
     - NOR2x1
     - ``spare_18_nor2_2``
     - 18
     - 0.7
   * - ``_086_``
     - INVx1
     - ``spare_21_inv_0``
     - 21
     - 1.2
   * - ``_085_``
     - NAND2x1
     - ``spare_21_nand2_3``
     - 21
     - 1.2
   * - ``_087_``
     - NAND2x1
     - ``spare_21_nand2_4``
     - 21
     - 0.3
   * - ``_088_``
     - NOR2x1
     - ``spare_21_nor2_1``
     - 21
     - 6.2
   * - ``_064_``
     - NAND2x1
     - ``spare_22_nand2_4``
     - 22
     - 6.3
   * - ``_063_``
     - NOR2x1
     - ``spare_22_nor2_1``
     - 22
     - 0.3
   * - ``_077_``
     - NAND2x1
     - ``spare_23_nand2_0``
     - 23
     - 1.0
   * - ``_078_``
     - NAND2x1
     - ``spare_23_nand2_2``
     - 23
     - 0.7
   * - ``_080_``
     - NAND2x1
     - ``spare_23_nand2_4``
     - 23
     - 12.5
   * - ``_079_``
     - NOR2x1
     - ``spare_23_nor2_1``
     - 23
     - 0.3

The revision's bits 0 to 2 each move the connection of one read gate to the
tie cell beside their own (0.16 um apart):

.. list-table::
   :header-rows: 1

   * - bit
     - from
     - to
     - pins moved
   * - 0
     - ``g_bit[0].g_high.u_tie`` (TIEHI), net ``_09906_``
     - ``spare_revision_0`` (TIELO)
     - ``_37363_/B2``, ``_37363_/B3``
   * - 1
     - ``g_bit[1].g_high.u_tie`` (TIEHI), net ``_09933_``
     - ``spare_revision_1`` (TIELO)
     - ``_37388_/B2``, ``_37388_/B3``
   * - 2
     - ``g_bit[2].g_low.u_tie`` (TIELO), net ``_09947_``
     - ``spare_revision_2`` (TIEHI)
     - ``_37400_/C2``

The three ties of release 1.3 keep their place and drive nothing. No other
gate lost its loads.

Rewiring and routing
--------------------

``eco/rewire.tcl`` reads release 1.3's final database and makes the edits by
query: 88 spare inputs off their islands' ties, 138 spare pins onto the
change's nets, 2 register inputs and 5 revision loads moved. No cell is
added, removed, moved or resized (the stage compares every cell's place,
orientation and master and stops otherwise), fill included. It then takes
the wires off the 112 nets whose pins changed.

The router's incremental mode also reroutes neighbours and clock trunks, so
``eco/route_held.tcl`` reads the patched DEF into a scratch session, turns
every other net into special wiring with its exact shapes and vias, and
routes the 112 nets alone, held to M2 to M4. The 28 clock nets stay ordinary
nets, because as special wiring they lose their non-default spacing in the
router. ``eco/splice_def.py`` puts the new wiring into the patched DEF and
checks that every other line is unchanged and that no wire or via from V4
up differs from release 1.3's::

  layer      input    output
  V3         50240     50375
  M4         34770     34839
  V4         26963     26963
  M5         16950     16950
  ...
  PASS  12_final.def: 112 listed nets routed up to M4, 40866 held nets, the special nets and every other line as in 9_rewired.def
  PASS  12_final.def: 44891 wiring elements above M4 and the special nets as in build/flow/12_final.def

The router reported no violation, and its check of the read-back database
none either. On the 112 nets, release 1.3 had 257 um of wire (62 of them
existed) and release 1.4 has 557 um:

.. list-table::
   :header-rows: 1

   * - layer
     - release 1.3 (um)
     - release 1.4 (um)
   * - M2
     - 116.2
     - 177.2
   * - M3
     - 128.1
     - 244.4
   * - M4
     - 12.6
     - 135.5
   * - vias V1 / V2 / V3
     - 593 / 347 / 38
     - 646 / 490 / 135

No layer from V4 up changed, and no clock net was rerouted.

Timing
------

``eco/timing.tcl`` times the routed change on its extracted parasitics in
both modes at SS, TT and FF, and stops if any end is under 0 ps of setup
or 5 ps of hold. None was, so no spare BUF or INV was used. Through the 47
gates the worst setup slack is +121.5 ps at SS (into ``age_reaches``) and
the worst hold slack +33.9 ps at FF (into the flag).

A database read from DEF is extracted differently from the flow's own after
routing (18,928 of 40,857 nets differ in total capacitance, clock nets
included), so the figures before the change come from release 1.3's final
DEF read back the same way (``make eco-before``). Against it, 1,005 nets
differ, 41 of them clock nets, by 0.23 fF at most (coupling to the new
wires). Hold by path class from the flow's reports, one corner a session:

.. list-table:: Worst hold slack by path class (ps), release 1.3 read back / release 1.4
   :header-rows: 1

   * - mode, corner
     - cross-domain
     - SRAM pins
     - scan
     - ports
     - other
   * - func, SS
     - 77.6 / 77.7
     - 98.7 / 98.7
     - 27.5 / 27.6
     - 64.6 / 64.6
     - 39.6 / 39.6
   * - func, TT
     - 45.0 / 45.0
     - 44.2 / 44.1
     - 18.6 / 18.6
     - 33.0 / 33.0
     - 24.3 / 24.3
   * - func, FF
     - 21.4 / 21.5
     - 11.4 / 11.4
     - 9.3 / 9.3
     - 7.6 / 7.6
     - 14.4 / 14.4
   * - shift, SS
     - 66.8 / 66.6
     - 98.7 / 98.7
     - 27.5 / 27.6
     - 62.8 / 62.9
     - 39.6 / 39.6
   * - shift, TT
     - 36.8 / 36.6
     - 44.2 / 44.1
     - 18.6 / 18.6
     - 24.7 / 24.7
     - 24.3 / 24.3
   * - shift, FF
     - 21.1 / 20.9
     - 6.2 / 6.1
     - 8.3 / 8.3
     - 3.2 / 3.2
     - 14.4 / 14.4

Every class keeps its hold within 0.2 ps. The ports' 3.2 ps in shift
mode at FF (``rst_fab_n`` and ``trc_tdata``, as on release 1.3 read back)
lies under the timing stage's 5 ps margin in these one-corner sessions but
not in the stage's own session of all six scenes (a difference not traced
further), and sign-off, one corner at a time on its own extraction, reads
+9.7 ps for the worst end of either mode. The change
touched none of those paths. Each func corner has one more
endpoint in the class "other", the flag's D pin, whose input was a tie
cell before.

Insertion and skew from the same reports:

.. list-table:: Clock arrival at the flops (ps), release 1.3 read back / release 1.4
   :header-rows: 1

   * - corner
     - clk_smp, earliest to latest
     - clk_smp skew
     - clk_fab, earliest to latest
     - clk_ring, earliest to latest
   * - SS
     - 334.0-346.4 / 334.0-346.5
     - 12.4 / 12.5
     - 335.3-338.6 / 335.4-338.6
     - 361.0-363.8 / 361.0-363.8
   * - TT
     - 280.9-293.9 / 280.9-294.0
     - 13.0 / 13.0
     - 288.4-292.3 / 288.4-292.4
     - 303.3-308.7 / 303.3-308.7
   * - FF
     - 253.6-267.3 / 253.6-267.3
     - 13.7 / 13.8
     - 263.9-269.2 / 264.0-269.2
     - 273.0-280.6 / 273.0-280.6

Every spare register stays a sink of its tree, the flag's among them, so
the sink counts (6,097, 154 and 341) do not change.

Spares left
-----------

The free cells of islands within 20 um of each late-change unit's
registers, of all their cells:

.. list-table::
   :header-rows: 1

   * - unit
     - islands
     - NAND2
     - NOR2
     - OAI22
     - AOI22
     - INV
     - BUF
     - XOR2
     - DFF
   * - ``u_config_sync``
     - 36
     - 154/180
     - 132/144
     - 143/144
     - 36/36
     - 65/72
     - 72/72
     - 36/36
     - 35/36
   * - ``u_hop_tracker``
     - 31
     - 129/155
     - 112/124
     - 123/124
     - 31/31
     - 55/62
     - 62/62
     - 31/31
     - 30/31
   * - ``u_channelizer.u_arbiter``
     - 19
     - 75/95
     - 67/76
     - 75/76
     - 19/19
     - 32/38
     - 38/38
     - 19/19
     - 18/19
   * - ``u_trace_formatter``
     - 27
     - 111/135
     - 97/108
     - 107/108
     - 27/27
     - 47/54
     - 54/54
     - 27/27
     - 26/27
   * - ``u_trace_output``
     - 14
     - 50/70
     - 47/56
     - 55/56
     - 14/14
     - 22/28
     - 28/28
     - 14/14
     - 13/14

On the free spares alone, ``scripts/spare_reach.py --free-only`` still fits
two changes of the dry run's size within 20 um of their loads (the own
checks require one). Three do not fit, short of INV and NAND2 cells first,
and did not on release 1.3 either.

Endpoints of release 1.3
------------------------

Release 1.3 raised the sign-off command's timed endpoints from 27,914 to
27,918 and its excepted ones from 1,148 to 1,152 with the constraints
unchanged. The timed figure counts each endpoint once in each mode, and the
excepted one counts, for each exception of func mode, the endpoints that it
covers. Both rose because of scan stitching, not the spares. Chain 6 ran on
clk_smp alone in release 1.1. In release 1.3 five ``u_config_ring`` flops
were placed about 1.5 um further left, past the point where chain 5 ends,
so chain 6 picked up a clk_ring stretch and two lockup latches:

.. list-table::
   :header-rows: 1

   * - endpoint
     - new because
     - clock (func)
     - exception
   * - ``scan_lockup_6_0/D``
     - a new lockup latch, timed in func and shift
     - clk_smp
     - none
   * - ``scan_lockup_6_1/D``
     - a new lockup latch, timed in func and shift
     - clk_ring
     - none
   * - ``u_config_ring.buffer[0][6]$_DFFE_PP_/SI``
     - now behind ``scan_lockup_6_0`` (clk_smp)
     - clk_ring
     - ``func.sdc`` lines 72 and 73 (clk_smp to clk_ring: max delay 833 ps,
       no hold)
   * - ``u_channelizer.u_commutator.line[130][9]$_DFF_P_/SI``
     - now behind ``scan_lockup_6_1`` (clk_ring)
     - clk_smp
     - ``func.sdc`` lines 70 and 71 (clk_ring to clk_smp)

The two latches add 2 timed endpoints in each mode, 4 in all. Each scan
input behind a crossing lockup is covered by a max-delay line and the
false-path line beside it, so the two add 4 excepted counts. The other
crossing scan inputs moved with the new chain order (8 in each direction
in release 1.3, 7 in release 1.1). The lockups are already in the
stitched netlist, which has no spare cell. Listing every endpoint with the
command's own definitions, in a timer session on each release's sign-off
DEF, SPEF and SDC, gave its counts exactly (func 13,965 and 13,967 timed,
shift 13,949 and 13,951).

By the same reasoning release 1.4 adds two timed endpoints (the flag's D
pin, in both modes) and no excepted one, since the flag's logic is all on
clk_smp.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of ``0f57057``
took 29 minutes on 8 threads: release 1.3 rebuilt (its final DEF
``a9a0cee5...``, checked), the change, both proofs of equivalence, the
sign-off command on each configuration and the own checks of the ECO's
layout. Its final DEF has the SHA-256 ``413c6a2c...``, the same as the
working build on which the DRC draws ran::

  == release 1.3 final DEF
  build/flow/12_final.def: OK
  SIGNOFF PASS tsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  frozen       12 of 12 items passed, 138 s
  PASS  equiv        6 of 6 items passed, 311 s
  PASS  rtl          7 of 7 items passed, 652 s
  OPEN  goals        8 of 9 items passed, 0 s
          fail cells_added: 3 (at most 0) [open: 3 (spare_revision_0 to spare_revision_2)    tool: ...]
  figures: ... power_mw=82.61 period_ns=0.833 setup_slack_ns=0.025261 hold_slack_ns=0.009736 timed_endpoints=27920 ...
  SIGNOFF OPEN tsa-eco2 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
  == check_floorplan.py
  spare islands 51, 1122 cells, 117.5 um2 or 2.05% of the standard-cell area, 8 revision ties, 18 of 18 tiles covered (24 in the core), 47 island cells in use
  PASS  floorplan, spare-cell and scan targets
  == spare_reach.py
  PASS  spare reach: 1 changes of the demand fit within 20 um of their loads
  == spare_reach.py, two changes on the free spares (reported)
  PASS  spare reach: 2 changes of the demand fit within 20 um of their loads
  == clock_wires.py
  PASS  clock wires: all 593 clock nets as in the start layout
  == cells_frozen.py
  92100 cells against 92100: 0 added, 0 removed, 0 moved, 0 resized
  == splice_def.py --check, masks from V4 up against release 1.3
  PASS  build/eco/flow/12_final.def: 44891 wiring elements above M4 and the special nets as in build/flow/12_final.def

The frozen check keeps ports, pins, pin order, outline, base layers and the
clock tree, and finds none of V4, M5, V5, M6, V6 and M7 changed. Every
other own check passed as well: hold by path class at SS, TT and FF in both
modes (no end under 0, hold buffers 5.1%), insertion and skew within the
window at every corner, SLVT 15.9%, utilization 53.9%, and the scan shift
through all eight chains. The two proofs of the final netlist (against the
patched synthesis, and that against the patched RTL) ended EQUIVALENT.

The stages and checks written for this release were each seen to fail on
a bad input: the map step on a binding without the revision, the timing
stage with a hold margin of 30 ps (3,479 ends listed),
``cells_frozen.py`` on a copy with one cell moved, ``check_floorplan.py``
on the ECO's layout without ``--allow-used`` (88 untied inputs, 47 outputs
in use), ``spare_reach.py --free-only`` with three changes, the netlist
proof on release 1.3's netlist, and the splice checks on a held net moved
by 1 nm and on a listed net given an M5 segment.

``make views`` then wrote the hand-off views from the ECO's layout. The
abstract LEF equals release 1.3's (size 183.6 x 116.37 um, the same 127
pins with the same shapes; only the order of the VDD and VSS blocks in the
file differs). The func SDC now takes
``u_hop_tracker.record_magnitude[9]$_DFFE_PP_/CLK`` as clk_smp's
reference pin, within 1.2 ps of the mean at every corner, where release
1.3's took ``spare_41_dff_0/CLK``. ``make sdc-check`` passed: on
sign-off's parasitics every worst slack of the hand-off SDCs lies within
2.4 ps of sign-off's.

Before and after
~~~~~~~~~~~~~~~~

From the two sign-off runs of the same build (``tsa`` on release 1.3,
``tsa-eco2`` on release 1.4) and the own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup, func, SS
     - +25.3 ps
     - +25.3 ps
   * - hold SS / TT / FF, both modes
     - +26.8 / +18.5 / +9.7 ps
     - +26.9 / +18.5 / +9.7 ps
   * - mean clock arrival clk_smp / clk_fab / clk_ring, SS (sign-off)
     - 325.0 / 320.4 / 365.3 ps
     - 325.0 / 320.4 / 365.3 ps
   * - timed / excepted endpoints
     - 27,918 / 1,152
     - 27,920 / 1,152
   * - wire length
     - 201,447 um
     - 201,747 um (M2 +61, M3 +116, M4 +123)
   * - power at TT on the workload (estimate)
     - 82.609 mW
     - 82.610 mW
   * - static IR drop (estimate)
     - 2.06%
     - 2.06%
   * - cells, area, utilization
     - 92,100, 5,725.6 um2, 53.9%
     - the same cells in the same places
   * - island cells in use
     - 0
     - 47 and 3 revision ties
   * - coverage, lines / branches
     - 98.8% / 97.8%
     - 98.8% / 97.9%
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20

The bench of release 1.4 fails on release 1.3's RTL in 6 of its 12 runs
(``make eco-bench-on-base`` on the release build). Each stops at its first
error: ``smp_reset``, ``all_reset`` and ``config`` on the ID, and
``handoff``, ``crossover`` and ``restart`` on bit 11::

  fail run/test=config: BENCH FAIL, after: 268.9 ns ERROR ring: register 0 reads 54534103, expected 54534104 at reset
  fail run/test=crossover: BENCH FAIL, after: 8793.9 ns ERROR: STATUS 00000301 in case frames 241 to 288: restarted while open 0, the live records give 1
  fail run/test=restart: BENCH FAIL, after: 9573.9 ns ERROR: STATUS 00000501 after markers in two consecutive frames: restarted while open 0, the live records give 1

DRC draws
---------

The drc check draws 46 of the die's 228 windows, and ``--seed`` draws
others. The change's windows are those that hold a rerouted wire or a cell
on one (``scripts/drc_windows.py --start ... --def ...``): 12 windows, from
7,5 to 13,5, between the configuration and tracker logic. A layer-by-layer
comparison of the two GDS files finds differences on M2 to M4 and V1 to V3
only, in 10 of them; the other two hold cells on a rerouted island tie net
(7,5) and the end of a rerouted net at an unchanged pin (9,7).

The default draw and seeds 1 to 21 were previewed (each run stopped once
its clips were written, which checks nothing and is not counted). Every
change window was drawn by 2 to 13 of the 22, and seeds 3 and 17 together
draw all 12. Both ran in full on the working build's GDS (same final DEF
as the release build), each in a run of its own with two cores::

  signoff run signoff/tsa-eco2.toml --only drc --seed N --out /var/cache/tsa-drc14/full-seedN -j 2

  $ python3 scripts/drc_windows.py /var/cache/tsa-drc14/full-seed3 /var/cache/tsa-drc14/full-seed17 \
      --start build/flow/12_final.def --def build/eco/flow/12_final.def
  /var/cache/tsa-drc14/full-seed3: pass, 46 windows (46 not seen before), 0 violations
  /var/cache/tsa-drc14/full-seed17: pass, 46 windows (29 not seen before), 0 violations
  75 of the die's 228 windows checked (32.9%)
  ECO windows (0 new cells, 112 new or rerouted nets): 12, drawn 12
    not drawn: none

The default draw ran in full too, on the working build and in the release
build's sign-off run, and was clean both times. With it 92 of the 228
windows were checked on release 1.4. Outside the 12 windows the layout is
release 1.3's, whose 14 draws checked 171 windows.

What failed or went unchecked
-----------------------------

- The sign-off command's frozen check gives ``cells_added`` 3 against the
  goal of 0. The three are the revision's spare ties of bits 0 to 2, which
  had no pin connected in release 1.3, so the netlist written from its
  database lists them with none and the comparison of netlists counts them
  as added once they are connected. ``base_layers`` finds the same cells in
  the same places, and a ``[frozen]`` except entry for them matches no
  change and fails. A probe made of release 1.3's final DEF with nothing
  changed but a net on the output pin of ``spare_revision_3`` alone gave
  ``cells_added`` 1, again with ``base_layers`` passing. The goal stays
  in ``signoff/pending`` as a fault of the command, and
  ``scripts/cells_frozen.py`` (``make eco-own-checks``) stands in: 92,100 cells against 92,100, none added, removed, moved or resized
  (it fails on a copy with one cell moved). Hence ``tsa-eco2`` ends in
  SIGNOFF OPEN, and ``signoff run signoff/tsa-eco2.toml --release`` on the
  release build (15 minutes) ended in ``SIGNOFF FAIL tsa-eco2: 29 passed;
  failed: goals``, the record among the passes (17 of 17 items), since a
  release run allows nothing open.
- The direct proof of the final netlist against the patched RTL ended
  undecided (exit 2) with the patched synthesis's hints, and with release
  1.3's. The own proof is in two steps instead: the patched synthesis
  against the patched RTL, and the final netlist against that synthesis,
  both EQUIVALENT. Release 1.3's final netlist against the same synthesis
  also ends undecided, which fails.
- The testbench's checks were written from the specification, but the RTL
  patch had been read before they were written, so they are not wholly
  independent of it. The clear-and-set case relies on a read and a write
  acting at the same point after their last flit, which the ports cannot
  show. The STATUS read after ``rst_smp_n`` alone is sent during the reset
  and carried out as soon as it ends, which a probe outside the bench put
  at the second ``clk_smp`` cycle after the reset ends, the earliest at
  which any command acts, not the first. None of the locked mutant draw
  fell in the new logic. Eight faulty copies of the new logic, run by
  hand, each failed the bench, and a ninth turned out to behave as the RTL
  does. A second
  mutant draw (seed 7) caught 25 of 30, below the bar, all survivors in
  release 1.3's logic, and was not looked into.
- No end missed its margin, so hold repair on spare BUF and INV cells was
  not needed and is untried. ``eco/timing.tcl`` stops on a miss and has no
  such repair.
- The reach of the free spares is measured for the dry run's loads (release
  1.2's change) only. Elsewhere in the late-change units the table above
  gives the free cells, with no figure for a change there.
- The flag's register is outside the scan chains, so scan patterns neither
  load nor observe STATUS bit 11 (see :doc:`../doc/integration`).
