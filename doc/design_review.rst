Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. The table keeps each fault that was shown
with a failing case, the fix that went into the plan and the specification,
and the test or run that covers it. Runs named ``+test=...`` are runs of the
top-level testbench (``tb/tsa_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Live records had one fixed ``clk_fab`` slot per frame. Ready low over
       three slots, or one slot taken by a history record, left a backlog
       that never drained (latency 99 cycles with ready high).
     - serious
     - The live buffer is read in any ``clk_fab`` cycle in which it holds a
       record. History goes only while it is empty and never in the cycle
       before a live record is due.
     - ``+test=stall``: ready low for several frames, also during a dump,
       then latency back to its constant with nothing lost or reordered.
   * - R2
     - The frame counter started on whichever ``clk_smp`` edge the reset
       released, so the latency differed by one cycle between resets.
     - serious
     - Frame 0 starts on a ``clk_smp`` edge that coincides with a ``clk_fab``
       rising edge, found from a ``clk_fab`` toggle register.
     - ``+test=smp_reset``: releases on both edge parities give the same
       latency.
   * - R3
     - Baseband phases of channels 3 and 4 differ by C + 2\ :sup:`15` n, so a
       constant stitching entry was half a turn wrong in odd frames.
     - serious
     - Continuous phase is built from the bandpass phase, so the entry holds
       only the static filter term.
     - ``+test=handoff`` and the model's handoff case, with handoffs in even
       and odd frames.
   * - R4
     - A tone at 112.5 MHz reads +2\ :sup:`14` in channel 1 and
       -2\ :sup:`14` in channel 2. The strict test kept neither, and with
       noise the tracker hopped every frame.
     - serious
     - Half-open passband test, a hold range of 3/8 turn for the tracked
       channel, and handoff only when the tracked channel fails.
     - ``+test=crossover``: the crossover tone, a few LSB either side, and
       two equal tones.
   * - R5
     - ``ring_in`` had no ready, so a flit sent just after the node's reset,
       or during a ring-only reset, was lost.
     - serious
     - ``ring_in_ready`` and ``ring_out_ready`` added. ``ring_in_ready`` is
       low while the node is in reset.
     - ``+test=ring_reset``: reset in mid-traffic and a flit in the first
       cycle after the reset.
   * - R6
     - A synchronous reset could not pass a closed clock gate, so a stalled
       AXI output kept ``trc_tvalid`` high through ``rst_fab_n``.
     - serious
     - The clock-gate wrapper's enable includes the domain's synchronized
       reset.
     - ``+test=fab_reset`` during a stall, and the four-state check
       (``scripts/xcheck.sh``).
   * - R7
     - The insertion window of 250 to 350 ps had been judged at TT only,
       although the requirements ask for it at every corner.
     - serious
     - The window is read at SS, TT and FF as given, with TT at about 300 ps
       as the design point. A corner that stays outside is a listed miss.
     - The insertion and skew report on every routed run.
   * - R8
     - With taps at 7 + 16t and 15 + 16t, a frame's record ended on its
       position-0 sample and markers were tagged one record early.
     - minor
     - Taps at 16t and 8 + 16t, so frame m holds samples 8m to 8m + 7.
       Latency is measured from the oldest sample.
     - The model's marker fields in every case, and the bench's latency
       figure.
   * - R9
     - Every signal pin of the 64 x 256 macro is on one side edge in M4, so
       no allowed orientation points them north at a MAC above it.
     - minor
     - ``u_coef`` at the west edge, mirrored so that its pins face east,
       with the MAC east of it.
     - ``scripts/check_floorplan.py`` in CI (orientation and pin edge).
   * - R10
     - The reset inputs had no planned bound, although every asynchronous
       input needs one.
     - minor
     - Each reset input gets ``set_max_delay -ignore_clock_latency`` with the
       hold check cut, and a written reason.
     - The early sign-off run in CI (constrained and exceptions checks).
   * - R11
     - After one ring-to-sample transfer the request toggle and the sample
       side's copy are both 1. A reset of one side alone cleared its toggle,
       so the other side saw a change and made a transfer nobody sent, or
       repeated the last one. The trace buffers had the same fault.
     - serious
     - The handshake registers on both sides are cleared only while both
       domains are in reset. The trace buffers are emptied from both sides
       while either sample or fabric domain is in reset, and a record already
       offered at the AXI output is kept through a sample-only reset.
     - ``+test=smp_reset`` and ``+test=ring_reset`` after an odd number of
       transfers, and ``+test=fab_reset``.
   * - R12
     - After a hop from 150 to 247.5 MHz, tracked channel 2 reads -0.35 turn,
       inside 3/8, and strong leakage clears the threshold, so the tracker
       stayed on channel 2 and reported 97.5 MHz.
     - serious
     - The tracked channel also fails when a passing channel's magnitude
       exceeds its own by HANDOFF_RATIO (reset value 4).
     - ``+test=ratio`` and the model's ratio case, which also shows the
       fault with the ratio set to 0.
   * - R13
     - A ring node reset after a packet's address byte took the next data
       byte as a hop count, because nothing marked a packet start.
     - serious
     - A first-flit bit was added to both ring ports (``ring_in_first``,
       ``ring_out_first``). After reset, flits are discarded until a first
       flit, and a first flit in mid-packet abandons the partial packet.
     - ``+test=ring_reset`` with a reset in mid-packet, and
       ``+test=config`` with cut packets.
   * - R14
     - Reset was asserted asynchronously into logic that resets through its
       D inputs, so a pointer could take the reset in some bits only, and a
       clock-gate latch could pass a short pulse.
     - serious
     - Assertion passes the two-stage synchronizer as well as release, and
       only its output reaches registers and clock-gate enables. A reset
       must last at least 100 ns with the clocks running.
     - ``+test=smp_reset`` with assertion at an arbitrary phase, and the
       four-state check.

R11 to R14 came from a second reading of the plan. The fix for R13 adds two
ports on the north edge, which then carries 24 signal pins on a side of about
190 um, so the pin plan is unchanged in kind.

Checked and found sound
-----------------------

The taps reproduce the polyphase decomposition of *A Hardware Efficient
Multirate Digital Channelized Receiver Architecture*, section IV, for F = 2,
including the one-sample-delayed lower half. A coefficient word needs 168 to
252 of its 256 bits at TAPS 6 to 9. The DFT's input pairs are its first-stage
pairs. The CORDIC and discriminator take one vector a cycle. History holds
128 frames. The macros cover 5,015 um\ :sup:`2`.

Stitching entry of 28 bits
--------------------------

The change that makes the whole 28-bit stitching entry a phase offset in
2\ :sup:`-28` turn, summed in a 28-bit offset and rounded half up into the
record phase, was reviewed against the requirements, the plan and the
interface description before the tracker RTL follows it. The model tests pass
(24 of 24). Bench runs on the unchanged RTL with the new cases fail in
``workload``, ``handoff``, ``crossover`` and ``ratio`` from their first
handoff, and pass in ``config`` and ``rounding``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R15
     - The loops of the ``handoff`` case add 0x100 each, so bits 7:0 of the
       offset only take 0xBE, 0x81 and 0x00 there, and the fraction bits are
       seen at one tie (0x800) only, from below. Every one of the 874 records
       stays the same with entry bits 0 to 3 stuck at 1, offset register
       bit 6 stuck at 0, bits 0, 1, 2 or 6 stuck at 1, or ties rounded away
       from zero on a signed offset.
     - minor
     - Give the loop step low bits that vary the offset's low byte, and make
       the offset stop once on 0x7FF as well as 0x800, and once on the
       negative tie 0xFFFF800 (0 half up, 0xFFFF away from zero). Extend
       ``test_handoff_loops`` with these faults.
     - closed by ``test_handoff_faults``. The case has 930 frames and stops on
       0x7FF, 0x800 and 0xFFFF800, and each of the 112 stuck bits, the three
       wrong roundings, the narrow offsets and the rounded entries changes a
       live record. ``+test=handoff`` runs it on the RTL.
   * - R16
     - A STITCH_WRITE against a handoff uses "the entry as it was at the start
       of the frame". The handoff of frame *m* reads the table about 30 cycles
       after frame *m* starts, ring accesses take their own slot of the
       tracker's count, and the write is posted across an asynchronous
       crossing, so the testbench cannot tell which frame is meant. Nothing
       says that the 28 bits change in one access.
     - minor
     - State the outcome at the ports: frames that start after a later
       STITCH_READ's response use the new entry, frames that start before
       the write's first flit use the old one, and frames between may use
       either (the order is free). State that the entry is written whole.
     - closed by the interface description, section *Meeting requests*.
       ``+test=handoff`` rewrites entry (2, 5) while its loops hand off
       through it and checks every record's phase under these rules.
   * - R17
     - The reason given, that fine entries no longer walk over repeated
       handoffs, does not hold as stated. A closed tour through neighbour
       pairs crosses each pair as often in both directions, so an
       antisymmetric table cancels exactly at 16 bits too. A table whose
       entry (*b*, *a*) is not exactly minus (*a*, *b*) walks by their sum
       on every round trip, at any width. The three-handoff loop of the
       example can only pass through hops, where no phase relation exists.
       The real gain is on an open run of handoffs (a sweep from channel 1
       to 7 gathers up to 3 LSB at 16 bits, and under 2\ :sup:`-12` LSB
       now).
     - minor
     - Restate the reason in the plan (section *Tracking*) as the open-run
       gain, and require entry (*b*, *a*) to be written as the negative of
       (*a*, *b*) modulo 2\ :sup:`28`.
     - closed by the plan, section *Tracking*, and
       ``test_neighbour_entries_antisymmetric`` for the neighbour pairs of
       every case
   * - R18
     - Nothing says what a restart of the channelizer does to the tracked
       channel and the offset. The RTL decides the first frame after a
       restart with T = 0 and the model starts every stream with T = 0, but a
       tracker that kept T and the offset through a stop would carry all 28
       bits into the new records and flag a handoff.
     - minor
     - State in the plan (section *Tracking*) that a restart and
       ``rst_smp_n`` both leave T = 0, so the first tracked frame is an
       acquisition that clears the offset.
     - closed by the plan, section *Tracking*, which states what the model
       and the RTL both do. ``+test=restart`` stops and starts the
       channelizer, and applies ``rst_smp_n``, while channel 2 is held with
       a non-zero offset, and checks that the next records are a fresh
       acquisition.
   * - R19
     - Data bits 31:28 of STITCH_WRITE and address bits 7:6 of the
       coefficient and stitching commands had no stated meaning. The RTL
       ignores both, and the bench already writes random bits 31:28.
     - minor
     - Corrected in the interface description: STITCH_WRITE ignores bits
       31:28, and the memory commands use address bits 5:0.
     - ``+test=config`` for the data bits. The address bits are open.
   * - R20
     - The live record's phase field spoke of "the stitching offset rounded
       to 16 bits", a term defined nowhere and with no tie rule, and the
       tracker word refers to it.
     - minor
     - Corrected in the interface description to the tracker's 28-bit phase
       offset rounded half up, with a pointer to the plan.
     - ``test_handoff_loops`` and ``+test=handoff`` (the tie in the last 15
       records)
   * - R21
     - The stitching table holds unknown data from power-up until written,
       which the interface says of the history but not of this table. A
       handoff that reads an unwritten entry gives an unknown phase in every
       record until the next acquisition.
     - minor
     - State it in the interface description, together with the rule that
       the table is written before the channelizer runs.
     - closed by the interface description, section *Packets*. The bench
       writes all 64 entries before every case starts.
   * - R22
     - The cases now expect the 28-bit offset, so four bench runs fail on the
       present RTL (first errors at case frames 7, 88, 249 and 58 of
       ``workload``, ``handoff``, ``crossover`` and ``ratio``), while
       ``signoff/pending`` lists none of them.
     - minor
     - List the four runs as pending until the tracker follows, or land the
       tracker change with the cases.
     - the tracker RTL landed together with the cases, and all 11 bench runs
       pass. With entry bit 0, 11 or 27 ignored, or the half-LSB bias left
       out, the RTL fails ``handoff`` (and with bit 27 or 11 also
       ``workload``, ``crossover`` or ``ratio``)

The rest of the change holds. The sign of an entry (*from* minus *to*) keeps
the phase continuous, and both examples of the interface description are
right (-0.25 turn is 0xC000000, 1/16 LSB is 0x100). Bits 27:12 of the offset
plus 0x800 give the same phase whether the offset is read as signed or not,
and the bias of half up averages 2\ :sup:`-29` turn over uniform remainders.
STITCH_READ returns bits 31:28 as zero in the RTL. The live record and the
history tracker word carry the same phase in the model. The ``handoff`` case
catches an acquisition that clears only bits 27:12, an accumulator of 27
bits, ties rounded to even and each dropped entry bit. The latency of 42
cycles can stand, because the tracker's step 6 only copies the phase into the
record register, so step 5 can take the 28-bit sum after the table read and
step 6 the rounding add. Its slack at SS rests on the typical-only macro model
and is an estimate until the next routed run.

Review of the first full pass
-----------------------------

The repository at commit ``2ccb399`` (run 7) was read against the
requirements once the flow reached the GDS. The findings and what covers
each are below. The stitching findings R15 to R22 above followed from C1.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - ``u_stitch`` is the 64 x 28 table, but bits 27:16 of an entry were
       stored and used nowhere, so 12 bit columns served no function and
       no test saw them.
     - serious
     - The whole entry is the phase offset in 2\ :sup:`-28` turn, summed at
       28 bits and rounded half up into the record phase (section Stitching
       entry of 28 bits above).
     - ``test_handoff_faults`` (128 faulty models, each changes a live
       record) and ``+test=handoff``, which fails on an RTL that ignores
       entry bit 0, 11 or 27 or drops the rounding bias
   * - C2
     - The outline was derived from the placed area, and the trees, repair
       and hold buffers took the final layout to 57.0% against 54%.
     - serious
     - The core is derived from run 7's final area (``doc/floorplan.rst``,
       section Core size), inside the die-area goal of 20,800 to
       21,800 um2.
     - run 10: 54.0% of the final layout, die 21,366 um2 (sign-off goals
       and ``scripts/utilization.py``)
   * - C3
     - The insertion missed the window at SS and FF after one attempt, an
       RVT tree aimed at TT.
     - serious
     - Two more attempts, an SLVT tree aimed at the middle of SS and FF
       (run 8) and a lift made of wire with SLVT clock gates (run 9), then
       the best listed with its figure and limit.
     - ``scripts/clock_report.py`` at three corners in runs 8 to 10:
       ``clk_fab`` inside the window, ``clk_smp`` 14 ps short at FF, listed
       in ``signoff/pending``
   * - C4
     - The full sign-off was not run again on run 7's layout.
     - serious
     - ``make signoff`` from a clean checkout.
     - run 10: ``SIGNOFF PASS``, every check in both modes at SS, TT and FF
   * - C5
     - Run 7 reported one track of global-route overflow.
     - minor
     - The run table takes the total of the router's final congestion
       report.
     - runs 8 to 10: no overflow, no router violation
   * - C6
     - The two surviving mutants were named nowhere.
     - minor
     - Both are named in ``tb/README.rst`` with the reason that no port can
       see them, and the closest cases were added to ``+test=config`` and
       ``+test=rounding``.
     - the mutants check of run 10 (29 of 30 and 19 of 20 caught), and the
       hand-made copies of both mutants that pass every run
   * - C7
     - The own pending rows used keys with colons, the floorplan document
       described the chain order of run 6, the README called the corrected
       cell count open and showed only the clock nets, and hold read the
       same in both modes without the endpoint named.
     - minor
     - Plain keys, the floorplan document's scan section, the README's
       size note and layout picture, and the endpoints in the run record.
     - ``runs/10_final.rst``, section Sign-off, names the endpoint and class
       of the worst hold of each mode and corner
   * - C8
     - Both SDCs source the sign-off command's helper, so the hand-off
       constraints did not read outside this machine.
     - serious for the hand-off
     - ``make views`` writes hand-off SDCs with the port budgets tied to a
       register clock pin.
     - ``make sdc-check`` on run 10: read without warning in OpenSTA, every
       worst slack within 1.9 ps of sign-off's on its parasitics

Review of release 1.0
---------------------

Release 1.0 (run 10, commit ``c1ea415``) was rebuilt from a clean checkout
and read against the requirements. Its findings and what covers each:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - ``clk_smp`` spanned 99.4 ps from its latest SS sink to its earliest
       FF sink, against the 100 ps that the window leaves, and the lift set
       the middle only to within 10 to 22 ps of its estimate, so the FF end
       missed the window by 14 ps.
     - blocks sign-off
     - A stage table of the two bounding paths showed 45.5 ps of the span
       in the cells up to the root, about 11 ps for each lift cell. The lift
       now has one waypoint and a wire into the root made up in turns, and a
       trim stage sets that wire's length on the routed layout.
     - run 11: span 94.3 ps, sinks at 333.2 to 347.9 ps at SS and 253.6 to
       267.7 ps at FF (``scripts/clock_report.py``), the trim's steps in
       ``trim.rpt``, and ``make clock-stages``
   * - D2
     - The sample inputs held by 73 to 79 ps at FF against a 5 ps margin,
       and their paths set the block's worst setup slack (+5.6 ps at SS).
     - moderate
     - The repair and global-route stages had estimated the lift wires with
       the platform's layer figures and saw ``clk_smp`` 54 ps later at FF
       than routed. The stages from the tree on now estimate by the
       extraction rules, and the ECO round cuts each input's hold chain
       back on the routed wires.
     - run 11: the inputs hold by 16 to 21 ps at FF and meet setup by 118 to
       132 ps at SS (``flow/input_padding.tcl``)
   * - D3
     - ``clk_ring`` was lifted to 300 ps with no stated reason, though no
       window applies to it.
     - minor
     - The reason was measured and written in ``doc/floorplan.rst``: in
       shift mode the ring's paths into ``clk_smp`` registers and the
       coefficient memory are timed for hold.
     - run 10's routed layout with the ring's lift taken off: 308 endpoints
       missed hold at FF in shift mode, by up to 108.6 ps
   * - D4
     - The netlist handed to the chip is the final one, but only the
       stitched netlist was proven equal to the RTL, and sign-off's rtl
       check rests 585 compare points on random cycles.
     - moderate
     - ``make signoff`` also proves the final netlist (``equivalence-final``),
       and an undecided point fails it.
     - run 11's proof, EQUIVALENT. The same proof on a copy of run 10's
       final netlist with one AND2 changed to OR2 ended NOT-EQUIVALENT.
   * - D5
     - The DRC deck ran on 46 of the die's 228 windows, the command's
       default draw.
     - moderate
     - Further seeds of the drc check were drawn on the release layout,
       each in a run of its own. The draws favour windows that hold cells,
       so the seeds were chosen by the new windows they draw.
     - run 11: 13 draws, all clean, over 168 of the 228 windows (73.7%).
       The 90% aimed at was not reached, since 32 further seeds would
       together have drawn only 187.

Review of release 1.1
---------------------

Release 1.1 (run 11, commit ``1635505``) was read against the requirements
before release 1.2's ECO was planned on its routed database. Its findings
and what covers each in release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The latest SS ``clk_smp`` sink has 2.1 ps to spare against 350 ps.
       A router that moves a clock trunk while it routes an ECO's nets can
       use that up.
     - moderate
     - The ECO reroutes only the nets whose pins changed, and release
       1.1's trim stage runs again on the patched database. It sets a
       clock's middle again if it moved by more than 1 ps.
     - run 12: no clock net's wires changed (start and final DEF compared),
       the trim measured middles of 300.5 and 299.4 ps and took no step,
       and the insertion at SS, TT and FF before and after is in
       ``runs/12_eco.rst``
   * - E2
     - The ECO round's hold repair pads an input chain about 35 ps over its
       margin, which run 11 cuts back after routing.
     - minor
     - The ECO's repair pads only ends that miss the margin, so no chain
       of the sample inputs is touched and none needs a cut-back.
     - run 12: no end missed its margin and no cell was added by repair;
       the sample inputs hold by 16.4 to 20.8 ps at FF and meet setup by
       117.4 to 132.0 ps at SS (run 11: 16.2 to 20.6, 117.6 to 132.2)
   * - E3
     - DRC draws covered 168 of 228 windows, and the command favours
       windows that hold cells, so an ECO's windows may go unchecked.
     - moderate
     - ``scripts/drc_windows.py --start --def`` lists the windows that hold
       a new, gone or changed cell or a wire of a new or rerouted net, and
       seeds were drawn until each was covered.
     - run 12: the DRC draws and the windows they left are listed in
       ``runs/12_eco.rst``

Review of release 1.2
---------------------

Release 1.2 (run 12, commit ``ca85a5d``) was read against the requirements
before release 1.3 was laid out. Its findings and what covers each in
release 1.3:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The block has no spare cells, so release 1.2's change needed 53
       new cells in free sites and changed the base layers. A fix after the
       base layers are released could not be made in metal alone.
     - major
     - Release 1.3 is laid out again with 51 islands of spare cells, sized
       by a dry run of release 1.2's change and placed by query after scan
       stitching (:doc:`floorplan`, section *Spare cells*). The revision
       byte of ID comes from tie cells with a tie of the other value
       beside each.
     - the dry run (``eco/spare_demand.json``, 149 gates a change) and
       ``scripts/spare_reach.py``, which fits two such changes within
       20 um of their loads on the placed and the final layout; the
       floorplan check, which fails with one island taken out
       (``make check-floorplan-drop`` in CI)
   * - F2
     - The flow's ECO round pads ends that already meet hold on every call
       (78 buffers on release 1.2's patched database with no end failing),
       so part of release 1.1's 6.9% of hold buffers is padding that no end
       needs.
     - moderate
     - Every hold repair of the flow pads only the ends under its margin.
       The sample inputs' cut-back still follows the last repair.
     - run 13: hold buffers 293.4 um2 (5.1%) against release 1.1's
       390.9 um2, hold by path class before and after in
       ``runs/13_spares.rst``; hold met at every corner in both modes
   * - F3
     - Power is reported as one total, 82.06 mW at the command's typical
       corner.
     - minor
     - The run record and :doc:`integration` give the command's split and
       the flow's leakage at SS and FF, cells and memories apart.
     - run 13: split and leakage in ``runs/13_spares.rst``, marked as
       estimates where they rest on the memories' typical views
   * - F4
     - ``eco/repair.tcl`` uses an option of the layout tool's own outside
       ``tools/``.
     - minor
     - Every command and option of the flow and ECO scripts was checked
       against OpenROAD's help. The hold option, the tree's skew bound and
       design repair on case-analysed nets, the three found, now stand
       behind neutral procedures in ``tools/layout_hooks.tcl``.
     - a search of ``flow/`` and ``eco/``: no command or option that
       OpenROAD lacks stands outside ``tools/``
   * - F5
     - The worst setup path moved in release 1.2 without a cause traced.
     - none
     - None needed.
     - run 13's worst setup path (``u_cordic.g_stage[1].state_q`` to
       ``u_cordic.g_stage[2].state_q``, +25.3 ps at SS) is named in
       ``runs/13_spares.rst``

Review of release 1.3
---------------------

Release 1.3 (run 13, build commit ``b8fdbb5``) was read against the
requirements before release 1.4 was made. Its findings and what covers each
in release 1.4:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The spare cells have never been used. No change had been made in
       metal alone, ``eco/`` held only scripts that add cells, and the reach
       was measured only for release 1.2's loads.
     - serious
     - Release 1.4 is made in metal alone on release 1.3's routed database.
       Its change is mapped onto the islands' cells, rewired by query, and
       only the 112 nets whose pins changed are routed again on M2 to M4,
       with every other wire held.
     - run 14: ``tsa-eco2`` with ``[frozen]`` ``base_layers`` and the
       layers V4 to M7 unchanged, ``scripts/cells_frozen.py``, and the
       table of every gate's spare cell, island and distance in
       ``runs/14_metal_eco.rst``
   * - G2
     - SETTLE_TIMEOUT has no value that turns the timeout off. With 0 every
       check that does not settle in its marker frame times out at once.
     - minor
     - 0 turns the timeout off (:doc:`interface`, section *Registers*).
     - the ``restart`` run of the patched bench: 2,000 frames with
       SETTLE_TIMEOUT 0 and no timeout, and writes of 0 timed to a frame
       boundary; the patched bench fails on release 1.3's RTL (6 of 12
       runs)
   * - G3
     - A marker that restarts an open check leaves no trace.
     - minor
     - STATUS bit 11, sticky, cleared by COMMAND clear and by ``rst_smp_n``,
       with the outcome stated for each case where events meet.
     - the ``restart``, ``config`` and ``smp_reset`` runs of the patched
       bench, one check for each case of the table in :doc:`interface`,
       and the four-state check of the patched copy (bit 11 known after
       every reset)
   * - G4
     - The func hand-off SDC takes a spare register (``spare_41_dff_0/CLK``)
       for clk_smp's reference pin.
     - minor
     - ``flow/handoff_sdc.tcl`` leaves spare cells out of that choice.
     - ``make views`` on release 1.4's layout, whose func SDC names a
       functional register (``runs/14_metal_eco.rst``)
   * - G5
     - Timed endpoints rose from 27,914 to 27,918 and excepted ones from
       1,148 to 1,152 with the constraints unchanged, and the run record
       did not say why.
     - minor
     - The ends are named in the next record.
     - ``runs/14_metal_eco.rst``, section *Endpoints of release 1.3*: two
       new scan lockup latches, each timed in both modes, and two scan
       inputs behind them that became crossings

Review of release 1.4
---------------------

Release 1.4 (run 14, build commit ``0f57057``) was read against the
requirements before release 1.5 was made. Its findings and what covers each
in release 1.5:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - A second mutant draw (seed 7) caught 25 of 30, under the bar of 26,
       and its survivors were not looked into, so the locked draw's 29 of
       30 overstated the bench.
     - serious
     - Every survivor of the locked draw and of seeds 1 to 7 gets a better
       test or a written reason why no run at the ports reaches it.
     - ``runs/15_release.rst``, section *Mutant draws*: the table of
       survivors by seed, and each draw run again on the final bench
   * - H2
     - STATUS bit 11 lives on a spare register outside the scan chains, so
       manufacturing test neither loads nor observes it.
     - minor
     - Release 1.5 takes the change into the RTL, where the flag is an
       ordinary register of ``config_sync``, reset and scanned like the
       others.
     - run 15's netlist, where ``u_config_sync.restarted_sticky`` is a
       scan flop with its scan input and enable on a chain, the scan shift
       through every chain, and the four-state check (bit 11 known after
       every reset)
   * - H3
     - The flow's one-corner sessions read +3.2 ps of FF shift hold on port
       paths where sign-off read +9.7 ps for its worst end, without a known
       cause.
     - minor
     - The routed sessions read the parasitics before the constraints, so
       the port budgets' reference register is chosen on extracted wires as
       sign-off chooses it, and cell delays are read from the tables as
       sign-off reads them.
     - ``runs/15_release.rst``, section *Port hold in the flow and in
       sign-off*: the same ends in every session and in sign-off, in one
       table
   * - H4
     - Release 1.4's bench cases were written after the RTL patch had been
       read, and the order of a clear and a set of bit 11 in one cycle
       cannot be seen at the ports.
     - minor
     - Bit 11's cases are written again from :doc:`interface` without
       reading the RTL, and an assertion bound into ``config_sync`` checks
       the order.
     - the bench's bit 11 cases, the bound assertion (seen to fire on a
       copy with the order swapped), and ``make bench-on-release-1-3``,
       where the cases fail
   * - H5
     - ``eco/timing.tcl`` stops on a hold miss, and no repair on spare BUF
       and INV cells exists, so a metal change that misses hold has no
       scripted fix.
     - minor
     - None now. The next metal change that misses hold writes the repair
       and shows it on that miss.
     - open; release 1.5 is a base-layer revision and makes no metal change

Review of release 1.5
---------------------

Release 1.5 (run 15, build commit ``67c0c07``) was read against the
requirements before the next speed grade was planned. Its findings and what
covers each:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The sign-off command's bench, given a design configuration with
       ``clk_smp`` at 0.750 ns, failed 4 of its 12 runs, and 1 at 0.700 ns.
       ``clk_ring`` was a fixed 5 ns, which locks to 20 ``clk_smp`` cycles in
       three periods at 0.750 ns, the bench timed commands from the last
       flit's ``clk_ring`` edge, which is a fixed number of ``clk_smp``
       cycles from the hand-over only at 0.833 ns, a ramp read one level as
       0, and two checks waited a fixed time after a write.
     - serious
     - The bench chooses a ``clk_ring`` period within 0.5% of 5 ns for each
       ``clk_smp`` period, plans commands on the ring node's hand-over edge
       and counts every wait in cycles or frames. No fault of the design was
       found.
     - ``make bench-periods`` at 0.833, 0.800, 0.750 and 0.700 ns, the
       0.750 ns bench in CI, and the mutant check of the locked draw and
       seed 4 at 0.750 ns (``runs/16_bench.rst``)
   * - I2
     - Three mutant survivors reach the ports with no run that catches them
       (seed 2 ratio product carry, seed 6 arbiter result gate, seed 7
       history records while idle).
     - minor
     - A check for each, or the place in :doc:`interface` that leaves the
       outcome free.
     - seed 2: the ``ratio`` run's check near the HANDOFF_RATIO product,
       seen to fail on the mutant; seed 7: :doc:`interface` leaves history
       entries older than the arm undefined; seed 6: not caught, since
       :doc:`interface` now carries two register writes to one node out
       at least ten ``clk_ring`` cycles apart, which keeps a trigger out of
       the 57 cycles where the gate matters (``runs/16_bench.rst``)
   * - I3
     - :doc:`interface` was silent on the restart frame, on markers before
       the first record or while stopped, on when the bit 11 set lands in
       the marker frame, and on lowering SETTLE_TIMEOUT under a running
       check's age.
     - minor
     - The four outcomes are written down, the model follows them and the
       bench checks each that the ports show.
     - the ``restart`` run and the model's tests
   * - I4
     - The order check's clear-alone assertion was never seen to fire.
     - minor
     - ``make order-check`` also runs a copy of ``config_sync`` whose clear
       does nothing and fails unless the assertion fires there.
     - ``make order-check`` in CI
   * - I5
     - The next speed grade (``clk_smp`` at 1.333 GHz, ``clk_fab`` at 667
       MHz) has no plan, and nothing shows which paths of release 1.5 would
       miss at 0.750 ns.
     - serious
     - A trial of release 1.5's RTL at the new periods through placement
       and the clock tree, with the failing paths by unit and class and what
       would close each.
     - ``runs/17_trial.rst``; open until the speed grade is built


Review of the speed-grade plan
------------------------------

The plan for the 1.333 GHz grade and the bench of run 16 (project at
``8b789dd``) were read against the requirements and both levels' limits
before release 2.0 was built. Its findings and what covers each:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - An added ``clk_smp`` stage was expected to move the live record
       latency from 42 to 43 cycles. Frames start on an edge shared with
       ``clk_fab`` and records leave on ``clk_fab`` edges, so the latency
       keeps its parity, and a figure of 43 in the specification would put
       the instrument's fixed offset one sample off.
     - serious
     - The plan says 0 or 2 by the parity of the live write edge, the
       figure comes from the bench, and the history hold-back is derived
       again from the new write edge.
     - The CORDIC's added stage moves the write from the edge at 36 to 37,
       still read at 38: 42 cycles, measured by the bench at 0.833, 0.800,
       0.750 and 0.700 ns and in both levels' sign-off runs; the hold-back
       stays on the edge at 36 and a copy without it fails the bench
       (:doc:`plan`, section *Pipeline and latency*; ``runs/18_closure.rst``)
   * - J2
     - Sign-off's window for port registers is 5% of the period, 37.5 ps
       on ``clk_smp`` at 0.750 ns against 41.7 ps at 0.833 ns, so one tree
       could pass tsa and fail tsa1333.
     - minor
     - The faster grade's window binds the one tree.
     - The tsa1333 sign-off's clock check at every corner, and
       ``scripts/port_offsets.py`` giving each grade's worst port register
       offset (``runs/19_release.rst``)
   * - J3
     - "Only the period lines differ" would leave the crossing and reset
       bounds at 833 ps in the faster grade.
     - minor
     - Each grade's func SDC is written from one source with its periods,
       and the bounds follow them.
     - ``make grade-check`` (in CI), the sdc and exceptions checks at both
       levels, and the table of bounds in ``doc/floorplan.rst``
   * - J4
     - The sign-off command allows 1.5 times the planned cells, so both
       levels pass up to 150,000 synthesized cells.
     - minor
     - The limits are not changed. The placed count is reported in every
       run.
     - the runs' records
   * - J5
     - ``config_sync``'s copy of the history settings would give a COMMAND
       trigger the old POST_TRIGGER if the trigger came soon after the
       write. Only the ring node's pacing prevents it, and nothing checked
       it.
     - minor
     - :doc:`interface` states the dependency, and an assertion bound into
       ``config_sync`` checks every COMMAND trigger the armed history
       takes.
     - ``make setting-check`` in CI, seen to fire on a copy of the ring
       node without its pacing (``tb/README.rst``, section *History setting
       at a trigger*)
   * - I5
     - The flow's extraction gave the clock lift nets about 20% more
       capacitance than sign-off's, and the flow's SS figures steer the
       faster grade's closure.
     - minor
     - The cause is the layout tool's extractor itself, not a setting. The
       flow now extracts with OpenROAD and sign-off's rules, and compares
       its SS setup with sign-off's end by end.
     - ``runs/18_closure.rst`` (cause, the 100 worst ends on build A, and a
       hold path that the old extraction put 30 ps over sign-off's),
       ``make setup-compare`` on release 2.0 (``runs/19_release.rst``)

Review of release 2.0
---------------------

Release 2.0 (run 19, build commit ``837a527``, project at ``e148338``) was
read against the requirements and both levels' limits. Its findings and
what covers each:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The faster grade cost 27% of cell leakage at SS (668.0 uW against
       release 1.5's 527.8 uW), with SLVT at 18.4%, and repair's power
       recovery changed no cell for a cause that was not traced.
     - serious
     - The cause was traced: the recovery gives slack away over the whole
       design in one pass and takes the pass back when it misses the
       margin anywhere, which at 17 ps of setup it always did. A stage of
       the flow now swaps Vt cell by cell on the routed layout where each
       path keeps 20 ps (:doc:`floorplan`, section *Threshold voltages*).
     - Release 2.1 (``runs/20_release.rst``): the leakage and SLVT bounds
       checked by ``scripts/leakage_target.py`` in ``make signoff``, which
       ``make leakage-target-check`` (in CI) sees fail on figures over
       either bound
   * - K2
     - The flow barred registers from every Vt change after placement,
       although a swap moves a leaf's load by under 0.03 fF, and 476
       registers made SLVT by the placement rule leaked about 77 uW.
     - minor
     - Registers go through the recovery like logic. The stage measures the
       clock arrival at every register before and after its swaps, and the
       placement rule is kept at 40 ps from the slack that the tree and
       the route moved in run 19.
     - ``recover_arrivals.tsv`` of each build (largest shift 0.11 ps), the
       clock check's offsets, skew and insertion at every corner, and the
       register slack from placement to the final layout
       (``flow/register_slack.tcl``), all in ``runs/20_release.rst``
   * - K3
     - Seed 2's survivor (a coefficient bit lost in the MAC's doubled Booth
       multiple) reaches the ports and no run catches it, and seed 4 stands
       on the bar.
     - minor
     - The bench is locked through release 2.1, so it stays a listed miss
       until the bench is unlocked.
     - the mutant draws of seeds 1 to 7 at both levels in
       ``runs/20_release.rst``
   * - K4
     - Run 18's figure of 359,676 CORDIC inputs equal to release 1.5's came
       from a bench that was not kept.
     - minor
     - A unit bench compares the CORDIC with the reference model's
       ``cordic()`` over 358,122 random, edge and sign-change inputs.
     - ``make cordic-check`` in CI, which also requires a copy with
       iteration 12's shift changed to fail (62,695 mismatches)
   * - K5
     - ``clk_smp``'s insertion had 3 ps of room at each end of the window,
       and any change to a tree cell or a leaf's load moves both ends.
     - minor
     - The tree's buffers and the clock gates keep their Vt and drive in
       the recovery.
     - the insertion at every corner before and after the recovery in
       ``runs/20_release.rst``
