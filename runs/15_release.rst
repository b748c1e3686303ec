Run 15: release 1.5, release 1.4's change in the RTL and a new layout
=====================================================================

Release 1.5 is a base-layer revision. It takes release 1.4's change into
the RTL (SETTLE_TIMEOUT 0 turns the timeout off, STATUS bit 11 flags a
check that a marker restarted while open), keeps the flag in an ordinary
register that reset and scan reach as the others, and reads ID 0x54534105.
The block is laid out again with release 1.3's flow, outline and pins held
to release 1.1's, with every spare island free. The testbench no longer
depends on the release: the expected ID comes from the design
configuration. Release 1.4's patches and its sign-off configuration have
left make, and release 1.4 builds from its commit ``0f57057``.

.. image:: 15_layout.png
   :width: 640
   :alt: Routed layout of release 1.5, registers coloured by unit, memories named and the spare-cell islands ringed in yellow

The RTL change
--------------

``eco/rtl.patch`` of release 1.4 applied to ``rtl/`` as it stood, with the
revision set to 5 in ``config_sync``. ``hop_tracker`` sets ``age_reaches``
only when its frame's copy of the timeout is not 0, and hands
``config_sync`` a one-cycle strobe (``restarted_open``) for a marker that
restarts a check which had neither settled nor timed out.
``config_sync.restarted_sticky`` holds STATUS bit 11, set wins over a
COMMAND clear in the same cycle, and it resets in logic like every other
register of the block (all of them reset synchronously behind
``reset_sync``). Synthesis maps it to a plain flop, the scan stage swaps it
for SDFHx1 as any other, and stitching puts it on a chain. The model took
``eco/model.patch`` as it was (33 model tests pass).

Synthesis gave 31,612 cells and 6,542 registers (release 1.3: 6,541), with
the clock met by its estimate with 1 ps to spare. The final netlist is
proved equal to the RTL (``make equivalence-final``, scan_en held at 0).

The testbench
-------------

Release 1.4's checks came in from ``eco/tb.patch``, and the expected ID
from the design configuration: ``tsa_tb`` compares all 32 bits of ID with
the define ``TSA_ID``, which ``design.json`` gives in the bench's
``defines`` (``32'h54534105``). A later release, in the RTL or in metal
alone, changes that entry and nothing in ``tb/``. Nothing else in the bench
depends on the release or the layout. The clock periods come from
``+period_ns``, and the scan shift bench takes each chain's length and
polarity as plusargs from the layout's chain report.

STATUS bit 11's cases were then written again from ``doc/interface.rst``
alone, without reading the RTL (finding H4), and replace release 1.4's.
Each expected value comes from the specification's text and its table of
events that meet:

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``restart``
     - set by markers in consecutive frames, sticky over a COMMAND write of
       every bit but the clear and over a marker that restarts a settled
       check, and cleared by COMMAND bit 2; not set when the first check
       settled in its own frame; a marker in the frame where the check would
       settle sets it and one frame later does not, and the same for a
       timeout; with SETTLE_TIMEOUT 0 markers 40 frames apart set it with
       both flags clear in every record between; not set by the first marker
       after a start, by a marker in the first recorded frame, nor by one in
       the frame in which the channelizer restarts; cleared by ``rst_smp_n``
       and not set by the first marker after it
   * - ``smp_reset``
     - set before ``rst_smp_n``, then a STATUS read sent during the reset
       acts in the first cycles after it and reads 0, as does the next one
   * - ``config``
     - COMMAND clears placed at offsets from a marker frame, narrowed by
       halving: the ports show one step, offset 20 leaves 1 and 21 leaves 0
   * - every model case
     - the monitor follows the flag from the records by the specification's
       rules and holds every STATUS read to it, or leaves it unchecked where
       the records cannot tell (lost records, a marker in a frame without a
       record)

The order of a set and a COMMAND clear in one ``clk_smp`` cycle cannot be
seen at the ports. ``tb/status_order_check.sv`` states it as assertions
bound into ``config_sync`` (a set and a clear together leave 1, a set
alone 1, a clear alone 0, neither leaves the flag as it was, reset gives
0), and counts the cycles in which a set and a clear met. The sign-off
command's design check refuses a bind in the bench
(``bench/inside: ... bind config_sync``), so the checker is not in the
sign-off bench. ``make order-check`` (in CI) runs the ``config`` run with
it in the four-state simulator and passes only on the run's own pass with
at least one meeting::

  37234.7 ns status order: a set and a COMMAND clear in one clk_smp cycle
  37514.6 ns status order: a set and a COMMAND clear in one clk_smp cycle
  status order check: 2 cycles with a set and a clear together, 15 sets, 33 clears
  BENCH PASS
  ORDER CHECK PASS

On a copy of ``config_sync`` with the clear given priority it failed::

  ERROR: tb/status_order_check.sv:34: STATUS bit 11 is 0 after a set and a clear in one cycle, the set must win
  BENCH FAIL
  ORDER CHECK FAIL (exit 1, log in build/order_bad/order_check/config.log)

Forced faults showed the meeting, set-alone, hold and reset assertions
firing. The clear-alone assertion was never seen to fire, since forcing the
register to 1 had no effect in the simulator. On a flat netlist the bind
finds no ``config_sync`` and does nothing, and the run says that the order
was not checked.

On release 1.3's RTL with its own ID (``make bench-on-release-1-3``), 5 of
the 12 runs fail, each at its first error on bit 11, and the ID checks
pass::

  fail run/test=smp_reset: ... ERROR: STATUS 00000001 before rst_smp_n: bit 11 is 0, expected 1
  fail run/test=config: ... ERROR: no clear left bit 11 at 1 from offset -1572, or at 0 from offset 128
  fail run/test=handoff: ... ERROR: STATUS 00000301 in case frames 535 to 929: bit 11 is 0, the live records give 1
  fail run/test=crossover: ... ERROR: STATUS 00000301 in case frames 241 to 288: bit 11 is 0, the live records give 1
  fail run/test=restart: ... ERROR: STATUS 00000201 after markers in consecutive frames, before rst_smp_n: bit 11 is 0, expected 1
  the bench fails on release 1.3's RTL, as it must

Writing the cases from the specification found four places where it is
silent, listed under *What failed or went unchecked*. The four-state check
reads STATUS bit 11 as 0 after every reset::

  XCHECK PASS: control outputs known in 2052 samples, STATUS bit 11 clear in 3 reads

The twelve runs take 2.3 s of simulation together in the release build
(1.9 s before this release's checks), against the command's 40 s.

Mutant draws
------------

Finding H1 was that a second draw of seed 7 caught 25 of 30, under the
bar, so the locked draw's 29 of 30 overstated the bench. Every draw was run
on release 1.5's RTL before and after this release's checks (the sign-off
command's mutants check, ``--seed N`` for seeds 1 to 7, each in a folder of
its own). The draws do not change with the bench, since the RTL does not.

Before, seeds 4, 5 and 7 missed the bar of 26 of 30 and seed 1 stood on
the bar of 14 of 20. Every survivor of the eight draws got a new check in
an existing run, a written reason why it changes nothing at the ports, or,
for three, a note that no run reaches them yet:

.. list-table:: Survivors of the eight draws while this release's checks were written
   :header-rows: 1
   :widths: 8 16 6 30 40

   * - seed
     - module
     - line
     - change
     - caught by, or why no run at the ports reaches it
   * - locked
     - ``history_recorder``
     - 266
     - ``u_hist1`` address follows the dump address
     - reason: the memory's enable is low on those cycles
   * - locked
     - ``config_sync``
     - 172
     - coefficient write flag condition inverted
     - reason: the flag is used only with its request, when the held command already holds the command's own opcode
   * - locked
     - ``config_ring``
     - 169
     - ``waiting_response`` inverted in ``forward_blocked``
     - config: a forwarded packet that arrives after the response is ready must go after it (the bench before caught it by the random timing of ``config`` alone, and an intermediate version lost it)
   * - 1
     - ``hop_tracker``
     - 347
     - lower bound of the hold window removed
     - ratio: tone sweep with the monitor's hold-window rule
   * - 1
     - ``ram_64x256``
     - 14
     - coefficient RAM enable stuck at 1
     - reason: the extra reads are never taken
   * - 1
     - ``hop_tracker``
     - 274
     - ``frame_ratio[6]`` stuck at 1
     - ratio: hops at HANDOFF_RATIO 11 and 9
   * - 1, 2
     - ``hop_tracker``
     - 560
     - ``next_age`` step 6 inverted
     - reason: it differs only in marker frames, which do not use it
   * - 1
     - ``synchronizer`` (the ring reset's synchronizer in config_sync)
     - 11
     - ``stage1`` stuck at 0
     - all_reset: odd command count before the resets, THRESHOLD must read its reset value
   * - 1
     - ``config_ring``
     - 357
     - ``response_older`` stuck at 1
     - config: a response behind a forwarded packet that was already waiting
   * - 1
     - ``history_recorder``
     - 266
     - ``u_hist2`` address follows the dump address
     - reason: as for ``u_hist1``
   * - 1, 5
     - ``trace_output``
     - 68
     - fabric reset no longer clears ``read_valid``
     - reason: it clears a cycle later, and a reset lasts at least 100 ns
   * - 1
     - ``hop_tracker``
     - 585
     - ``record_handoff`` step 6 inverted
     - reason: its source changes only in step 3
   * - 2
     - ``hop_tracker``
     - 314
     - one carry of the ratio product lost
     - not caught: needs magnitudes within 16 of the ratio boundary
   * - 2
     - ``hop_tracker``
     - 199
     - ``beats2`` stuck at 0 (second-best difference)
     - ratio: hops, frequency of channel 4
   * - 2
     - ``history_recorder``
     - 160
     - ``!tracker_write`` stuck at 1
     - reason: a tracker write never meets a frame start (always 6 cycles after it)
   * - 3
     - ``fft16``
     - 157
     - bit 6 of a stored running sum of an even bin inverted
     - reason: the flips cancel, and only bit 6 of the result could change (200,000 random trials per bin)
   * - 3
     - ``history_recorder``
     - 140
     - ``state == DUMPING`` term broken
     - stall: STATUS read while a dump waits on ``trc_tready``
   * - 3
     - ``hop_tracker``
     - 190
     - ``beats1`` stuck at 0 (second-best phase)
     - ratio: hops, phase of channel 2
   * - 3
     - ``hop_tracker``
     - 448
     - ``frequency[17]`` output inverted
     - reason: it toggles every cycle and is right again in step 6
   * - 3
     - ``coef_store``
     - 61
     - ``read_taken`` resets to 1
     - reason: the gate is open in reset, so it reloads the same word
   * - 3
     - ``config_sync``
     - 210
     - reads and stitch commands answered at start
     - reason: the ring side samples the answer at least 12 cycles later, and the data is ready within 9
   * - 4
     - ``history_recorder``
     - 104
     - ``post_trigger[1]`` stuck at 1 for COMMAND triggers
     - fab_reset: POST_TRIGGER 40 must end the dump exactly 40 frames later
   * - 4
     - ``fft16``
     - 55
     - ``product_valid`` stuck at 1
     - reason: extra sums only in invalid cycles, and a frame ends only at position 7
   * - 4
     - ``regfile_128x64``
     - 14
     - history buffer write clock inverted
     - reason: reads follow the write pointer, which moves on the rising edge
   * - 4
     - ``clock_gate`` (CORDIC stage 6)
     - 13
     - gate always open
     - reason: data moves only with its valid bit
   * - 4
     - ``hop_tracker``
     - 520
     - ``frame_age`` step 5 inverted
     - reason: its source holds until it is used
   * - 4
     - ``config_ring``
     - 278
     - opcode bit 7 ignored in the REG_READ decode
     - config: the 32 opcodes one bit from a known one
   * - 4
     - ``history_recorder``
     - 162
     - ``records_now`` stuck at 1
     - reason: as for seed 2, line 160
   * - 4, 6
     - ``hop_tracker``
     - 585
     - ``record_marker`` step 6 stuck at 1
     - reason: its source holds until it is used
   * - 4
     - ``hop_tracker``
     - 449
     - ``phase_base`` step 4 stuck at 1
     - reason: its source holds until it is used
   * - 4
     - ``trace_formatter``
     - 54
     - ``live_soon`` without ``record_valid``
     - monitor: no history record in the ``clk_fab`` cycle before a live one
   * - 4
     - ``config_sync``
     - 406
     - ``change_age`` adder bit 1 inverted
     - ratio: timed THRESHOLD writes at four frame positions
   * - 4
     - ``config_sync``
     - 376
     - ``frame_number[4]`` stuck at 0 in the adder
     - ratio: hops and timed writes
   * - 5
     - ``history_recorder``
     - 185
     - channel word rewritten without a reading
     - reason: it rewrites the same word to the same address
   * - 5
     - ``clock_gate`` (DFT products)
     - 13
     - gate always open
     - reason: extra loads only in invalid cycles
   * - 5
     - ``config_ring``
     - 361
     - ``head_forwards`` stuck at 0
     - config: a response behind a forwarded packet
   * - 5
     - ``trace_formatter``
     - 52
     - write pointer bit 4 stuck at 1 in the full test
     - stall: a 118-frame stall, timed on the pointer, must lose nothing
   * - 5
     - ``hop_tracker``
     - 177
     - ``prior_best2`` forced to 0
     - ratio: the hop target must be the second strongest (channel 4, not 7)
   * - 5
     - ``config_sync``
     - 438
     - history settings choice stuck at 1
     - fab_reset: one CONTROL write switches the bank and enables the marker trigger, and the trigger frame must be the switch frame
   * - 5
     - ``history_recorder``
     - 159
     - ``words_owed`` reset inverted
     - fab_reset: timed COMMAND triggers on a rotating tone, with the monitor's check of words against live records
   * - 6
     - ``arbiter``
     - 88
     - ``result_difference[0]`` stuck at 0
     - reason: every CORDIC phase is odd, so every difference is even
   * - 6
     - ``hop_tracker``
     - 199
     - ``in_channel[1]`` stuck at 1 in the best2 branch
     - ratio: hop target
   * - 6
     - ``polyphase_mac``
     - 25
     - ``product_valid`` stuck at 1
     - reason: as for the DFT's
   * - 6
     - ``config_sync``
     - 143
     - ``write_value`` not frozen while captured
     - reason: the ring side holds the command until the answer returns
   * - 6
     - ``cordic``
     - 129
     - stage 4 gate always open
     - reason: data moves only with its valid bit
   * - 6
     - ``clock_gate`` (arbiter result gate)
     - 13
     - result registers load every cycle
     - not caught: only the history's settings see the difference, in cycles without a result
   * - 6
     - ``config_ring``
     - 210
     - ``packet_index[4]`` inverted while holding at 63
     - reason: only forwarded packets of unknown length reach 63, and they no longer use the index
   * - 7
     - ``hop_tracker``
     - 346
     - ``frame_threshold[2]`` inverted in the hold test
     - ratio: THRESHOLD at M - 1, M and M + 1 for two exactly measured magnitudes
   * - 7
     - ``config_ring``
     - 197
     - ring reset lost for ``packet``
     - ring_reset: flits without a first bit after each reset must be dropped
   * - 7
     - ``history_recorder``
     - 68
     - records while idle
     - not caught: only changes dump entries that the interface leaves undefined
   * - 7
     - ``ram_64x28``
     - 12
     - stitch RAM clock inverted
     - reason: reads are used a cycle later, and no access falls in those slots
   * - 7
     - ``config_sync``
     - 376
     - frame number never increments
     - ratio: hops and timed writes
   * - 7
     - ``config_sync``
     - 398
     - ``change_age[1]`` stuck at 1
     - ratio: timed THRESHOLD writes
   * - 7
     - ``config_ring``
     - 363
     - ``response_older`` stuck at 1 in RESPOND
     - config: a response behind a forwarded packet

The new checks are tasks called from existing runs and two rules of the
trace monitor, listed in ``tb/README.rst`` (section *Mutants*) with the
reasons. Each was seen to fail on a hand-made copy of its mutant, in the
draws, or both, and two checks that no mutant exercised failed on other
hand-made faults (STATUS bit 3 tied to 0, and a trigger ignored while
stopped). Where a reason rests on timing, it was confirmed with probes on a
copy of the RTL over all twelve runs, for example that a tracker word is
written six cycles after the last frame start every time. None of the
reasons is a proof.

Each draw run again on the final bench (this release's bit 11 cases and the
new checks together), on the working copy of the release commit, each in a
run of its own with three cores::

  signoff run signoff/tsa.toml --only mutants [--seed N] --out DIR -j 3

.. list-table:: Mutants caught, all (bar 26 of 30) and control (bar 14 of 20)
   :header-rows: 1

   * - draw
     - before this release's checks
     - final bench
   * - locked
     - 29, 19
     - 29, 19
   * - seed 1
     - 27, 14
     - 29, 16
   * - seed 2
     - 29, 17
     - 29, 18
   * - seed 3
     - 26, 18
     - 28, 18
   * - seed 4
     - 24 (miss), 14
     - 26, 17
   * - seed 5
     - 25 (miss), 17
     - 27, 20
   * - seed 6
     - 26, 16
     - 27, 16
   * - seed 7
     - 25 (miss), 18
     - 28, 20

Every draw now meets both bars. Seed 4 stands on the bar of 26 of 30, so a
single further survivor there would miss it. The figures of the final bench
equal those of the survivors' checks alone, so the rewritten bit 11 cases
lost nothing. The release build's own run, the locked draw, gave 29 of 30
and 19 of 20. Coverage rose to 99.7% of lines and 98.9% of branches (98.8%
and 97.9% before).

Layout
------

The flow is release 1.3's, with four changes, each for a cause seen on
this release's first layouts:

- The islands round the dry run's cones are the 26 lattice points nearest
  its 20 registers, where release 1.3 took every lattice point within
  12 um of them. On the first layout of release 1.5 those registers lay
  closer together, 12 um gave 24 islands in place of 25, and two INV
  gates of the dry run's second change found no spare within 20 um
  (``INVx1 2 of 38`` in ``scripts/spare_reach.py``). A reach of 13 um gave
  26 islands on that netlist but 22 once placement moved the registers
  again, so the count is now fixed instead of the reach.
- The routed sessions read the parasitics before the constraints (finding
  H3, below), and the trim stage hands its parasitics to the ECO stage.
- Cell delays are read from the Liberty tables as they stand, as the
  sign-off timer reads them (H3).
- The floorplan check holds the final layout to the final utilization of
  54% and the placed layout to 51%. It had judged both against 51 +- 3%,
  and release 1.3's final 53.9% passed by 0.1 point while release 1.5's
  54.0% on the first layout failed.

The spares stage reports::

  island: 22 cells, 4.428 um wide, two rows
  registers of the late-change units: 1916, of the dry run's cones: 20
  spare islands: 52 (26 round the dry run's cones, 16 round the late-change units, 10 in tiles)
  spare registers on clk_smp: 51
  spare registers on clk_fab: 1
  revision ties placed with their counterparts: 8

Every island is free, and each spare register is a sink of its tree (51 on
``clk_smp`` and one on ``clk_fab``; release 1.3 had one on ``clk_ring``
too). The islands take 119.8 um2, 2.10% of the standard-cell area. On the
final layout the dry run's two changes fit, with INV again the tightest
kind (``make signoff``, ``scripts/spare_reach.py``)::

  cell                   function     demand  spares  in reach  matched  largest_um  mean_um
  AOI22x1_ASAP7_75t_L    aoi22         2 x 1      52        19        2         3.4      3.3
  BUFx2_ASAP7_75t_L      buf          2 x 12     104        39       24        11.9      7.3
  INVx1_ASAP7_75t_L      inv          2 x 19     104        54       38        18.8     10.1
  NAND2x1_ASAP7_75t_L    nand2        2 x 47     260       135       94        17.1      8.3
  NOR2x1_ASAP7_75t_L     nor2         2 x 33     208       104       66        18.2     10.0
  OAI22x1_ASAP7_75t_L    oai22        2 x 37     208       108       74        11.7      5.8
  islands used: 25 of 52 (island: cells taken)
  PASS  spare reach: 2 changes of the demand fit within 20 um of their loads

Release 1.3 had 50 INV cells in reach and matched every gate within
19.9 um. On the first layout of this release the same check failed::

  INVx1_ASAP7_75t_L      inv          2 x 19     100        50       36        19.2     10.3
  FAIL  spare reach: gates left without a spare cell of their type within 20 um of all their loads: INVx1_ASAP7_75t_L 2 of 38

Hold padding goes only where an end misses its margin, as in release 1.3.
The chains were stitched anew. Chain 2 no longer reaches ``clk_fab`` and
chain 6 no longer reaches ``clk_ring``, so the chains hold 22 lockup
latches in place of 26, and chains 2 and 6 now shift inverted. That, and
the flag's register, move the sign-off command's counts from release
1.3's 27,918 timed and 1,152 excepted endpoints to 27,914 and 1,148. The
counts were not traced end by end. Four lockups fewer and one scan flop
more agree with the timed count as release 1.4's record counted such ends
(two a latch or register input, one in each mode), and chain 6 no longer
crosses between ``clk_smp`` and ``clk_ring``, whose scan inputs at the
crossings carry the func SDC's two exceptions each.

Port hold in the flow and in sign-off
-------------------------------------

Finding H3 was that the flow's one-corner sessions read +3.2 ps of FF
hold in shift mode on port paths where sign-off read +9.7 ps. The two
figures were of different ends. Sign-off's +9.7 ps was a register end
(``u_hop_tracker.distance[3]`` into the scan input of ``distance[2]``),
where the flow read 9.9 ps. On the port end itself,
``trc_tready`` into ``u_trace_output.trc_tdata[35]/D`` on release 1.3's
layout, sign-off read +13.99 ps and the flow's FF session +3.97 ps (3.16
in the logged reports of run 14), so the gap was about 10 ps. We traced it
term by term on release 1.3's layout, one change at a time (ps)::

  session on release 1.3's layout                                slack
  flow/report.tcl at FF, as committed                             3.97
  parasitics read before the constraints                          6.80
  sign-off's FF parasitics in place of the flow's                11.39
  cell delays as tabled (no correction for joint inputs)         14.16
  sign-off                                                       13.99

Three causes add up:

- Constraints. The port budgets count from the mean clock arrival at the
  registers, and the SDC picks the register nearest that mean as the
  budgets' reference pin when it is read. The flow read it before any
  parasitics, so the pick was made on cell delays alone
  (``u_config_sync.answer_data[62]``, 3.06 ps early on extracted wires).
  Sign-off reads the parasitics, then the constraints, then the
  parasitics again (its pick, ``u_channelizer.u_commutator.warm[3]``,
  stands at its sink mean of 248.2 ps). Everything else in the two
  constraint sets is the same: hold uncertainty 10 ps, ``scan_en`` held
  at 1, the BUFx4 driver on 40 inputs and 10 fF on 85 outputs, min input
  delay 0 and the derates. The all-scene sessions made the same
  cell-delay pick across three corners, which happened to land nearer the
  mean, and that, not mixed latencies, is why they read 6.2 ps.
- Extraction. The flow's own extraction gives the clock lift nets more
  capacitance than sign-off's (27.3 against 21.6 fF on
  ``clknet_lift_clk_fab_port2254``, resistance within 2%), so the
  ``clk_fab`` capture arrives 15.0 ps later and the ``clk_smp`` reference
  9.75 ps later: -4.6 ps on this end. Two extraction settings left it
  unchanged, and the cause was not found.
- Delay calculation. The layout timer takes a few ps off a gate whose
  inputs switch together (2.75 ps on ``_39058_``, an AO32, B2 to Y), where
  the Liberty table and sign-off give 19.4 ps. Up to 17 ps on some shift
  ends moved with this setting.

With sign-off's parasitics and both changes, the flow's figures on release
1.3 equal sign-off's within -0.57 to +0.71 ps over 13,866 shift ends and
-1.24 to +0.76 ps in func mode. The first and third causes are now fixed
in the flow (``flow/settings.tcl``: ``load_scenes`` takes the SPEF and
reads it before and after the constraints, and ``delays_as_tabled`` in
every session that times). The extraction difference stays, and leaves
the flow on the pessimistic side.

The same ends on run 15, FF, shift mode, in each kind of session (ps;
reference is the register the port budgets count from)::

  session                              reference register                                trc_tready to      rst_fab_n to       scan_in[6] to
                                                                                         trc_tdata[42]/D    u_reset_fab        line[134][2]/SI
  FF alone, constraints first          u_polyphase_mac.newer_product[2][0]                  9.82              10.95              7.72
  FF alone, parasitics first (report)  u_hop_tracker.frame_dwell[4]                        11.31              12.44              9.20
  SS TT FF, constraints first          u_hop_tracker.frame_best1_difference[12]            10.18              11.31              8.08
  SS TT FF, parasitics first (ECO)     u_discriminator.history[3][8]                       10.80              11.93              8.69
  sign-off                             u_commutator.previous_threshold[8]                  12.17              12.77             11.68

The flow's report sessions now read these ends 0.3 to 2.5 ps below
sign-off, the rest being the extraction difference. The all-scene session
reads 0.5 ps less than the one-corner session, where several corners
loaded at once give a generated clock mixed latencies. ``scan_in[6]``
into ``line[134][2]/SI`` is the worst port end of sign-off at FF in both
modes (+11.68 ps shift, +10.58 func). Sign-off's worst hold overall is
+9.7 ps at FF (see below). Each row is a timing session of its own on the
final checkpoint and ``11_eco.spef``, from a probe script outside the
project.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` on a clean checkout of
``67c0c07`` took 21 minutes beside the DRC draws and ended in
``SIGNOFF PASS`` with every own check passing::

  PASS  slack        36 of 36 items passed, 179 s
  PASS  lvs          7 of 7 items passed, 197 s
  PASS  bench        17 of 17 items passed, 516 s
  PASS  coverage     3 of 3 items passed, 718 s
  PASS  gatesim      24 of 24 items passed, 776 s
  PASS  drc          3 of 3 items passed, 843 s
  PASS  mutants      2 of 2 items passed, 871 s
  PASS  ir           2 of 2 items passed, 894 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: ... setup_slack_ns=0.021838 hold_slack_ns=0.009699 timed_endpoints=27914 exceptions=12 excepted_endpoints=1148 ...
  SIGNOFF PASS tsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  ...
  hold buffers 278.3 um2 of 5709.5 um2 of standard cells, 4.9% against 8%
  cells 38382: RVT 23626, LVT 8360, SLVT 6396; SLVT share 16.7% against 35%
  core 179.280 x 112.050 um, outline 1.60:1 against 1.6:1; cells, taps and macros 10804 um2, utilization 53.8% against 54%
  PASS  chain 0: 818 flops, 2 lockups, non-inverting
  ...
  PASS  floorplan, spare-cell and scan targets
  PASS  spare reach: 2 changes of the demand fit within 20 um of their loads

The final DEF (SHA-256 ``ff3fb38a482fef76...``) is the same in the
release build and in the working build, where the DRC draws ran, and the
same at 6 and 8 threads. The final netlist is proved equal to the RTL
(``make equivalence-final``, EQUIVALENT with scan_en held at 0). The
worst setup is +21.8 ps at SS and the worst hold +9.7 ps at FF in both
modes, from ``u_config_sync.answer_data[36]`` into the scan input of
``u_channelizer.u_coef_store.word[164]``. ``make views`` wrote every view
in 27 s, and ``make sdc-check`` passed::

  func   FF     hold               7.4   -2.3       9.7    0.0       9.7  scan_in[6] -> u_channelizer.u_commutator.line[134][2]$_DFF_P_/SI
  shift  FF     hold              11.1    1.4       9.7    0.0       9.7  u_config_sync.settle_target[0]$_DFFE_PP_/QN -> u_config_sync.settle_window[3]$_DFFE_PP_/SI
  PASS  SDC check: every session read without warning, and on sign-off's parasitics every figure lies within 5 ps of sign-off's

The abstract LEF has release 1.3's size (183.6 x 116.37 um) and its 127
pins, each the same to the character. The files differ only in the order
of the VDD and VSS blocks.

``signoff run signoff/tsa.toml --release`` on the release build, with the
renewed record::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Before and after
----------------

From run 14's records and this release build's (``make signoff``; the
flow's reports for hold-buffer area, SLVT, insertion and skew):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4, run 14
     - release 1.5, run 15
   * - setup, func, SS (sign-off)
     - +25.3 ps
     - +21.8 ps
   * - hold SS / TT / FF, both modes (sign-off)
     - +26.9 / +18.5 / +9.7 ps
     - +30.4 / +18.7 / +9.7 ps
   * - insertion clk_smp SS / TT / FF, earliest to latest sink
     - 334-347 / 281-294 / 254-267 ps
     - 337-347 / 282-293 / 253-265 ps
   * - insertion clk_fab SS / TT / FF
     - 335-339 / 288-292 / 264-269 ps
     - 330-339 / 284-289 / 262-264 ps
   * - mean clock arrival clk_smp / clk_fab / clk_ring, SS (sign-off)
     - 325.0 / 320.4 / 365.3 ps
     - 331.3 / 327.1 / 366.9 ps
   * - skew, worst domain and corner
     - 14 ps (FF, clk_smp)
     - 11.5 ps (FF, clk_smp)
   * - hold-buffer area, every corner
     - 293.4 um2, 5.1%
     - 278.3 um2, 4.9%
   * - SLVT share
     - 15.9%
     - 16.7%
   * - standard-cell area, utilization
     - 5,725.6 um2, 53.9%
     - 5,709.5 um2, 53.8%
   * - placed cells of the function, spare cells
     - 37,685, 1,130
     - 37,230, 1,152
   * - island cells in use
     - 47 and 3 revision ties
     - none
   * - registers, scan flops in chains
     - 6,541 and the flag on a spare register
     - 6,542, all in the chains
   * - timed / excepted endpoints
     - 27,920 / 1,152
     - 27,914 / 1,148
   * - power at TT on the workload (estimate)
     - 82.61 mW: sequential 6.08, combinational 4.30, clock 4.55,
       memories 67.68; internal 38.95, switching 5.04, leakage 1.13
     - 82.59 mW: sequential 6.09, combinational 4.33, clock 4.49,
       memories 67.68; internal 38.92, switching 5.04, leakage 1.13
   * - static IR drop (estimate)
     - 2.06%
     - 2.06% (14.4 mV)
   * - wire length
     - 201,747 um
     - 200,753 um
   * - live record latency, cycles per record (bench)
     - 42, 8
     - 42, 8
   * - coverage, lines / branches
     - 98.8% / 97.9%
     - 99.7% / 98.9%
   * - mutants, locked draw, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20

DRC draws
---------

The drc check draws 46 of the die's 228 windows (19 columns by 12 rows of
9.66 x 9.70 um), and ``--seed`` draws others. Every window holds cells or
wires (the supply straps cross them all; ``scripts/drc_windows.py --def
... --occupied`` lists them from the final DEF). Seeds 1 to 148 were
previewed, each run stopped once its 46 window clips were written, which
checks nothing and is not counted. The seeds that added the most windows
not yet drawn were then drawn in full, each in a run of its own with two
cores, on the working build's GDS (same final DEF as the release build)::

  signoff run signoff/tsa.toml --only drc --seed N --out /var/cache/drc15/full/seedN -j 2

The first run below is the release build's sign-off run, the default
draw::

  /var/cache/tsa-rel15/signoff/tsa: pass, 46 windows (46 not seen before), 0 violations
  /var/cache/drc15/full/seed10: pass, 46 windows (28 not seen before), 0 violations
  /var/cache/drc15/full/seed29: pass, 46 windows (27 not seen before), 0 violations
  /var/cache/drc15/full/seed37: pass, 46 windows (14 not seen before), 0 violations
  /var/cache/drc15/full/seed26: pass, 46 windows (13 not seen before), 0 violations
  /var/cache/drc15/full/seed50: pass, 46 windows (6 not seen before), 0 violations
  /var/cache/drc15/full/seed74: pass, 46 windows (7 not seen before), 0 violations
  /var/cache/drc15/full/seed24: pass, 46 windows (5 not seen before), 0 violations
  /var/cache/drc15/full/seed6: pass, 46 windows (6 not seen before), 0 violations
  /var/cache/drc15/full/seed46: pass, 46 windows (5 not seen before), 0 violations
  /var/cache/drc15/full/seed35: pass, 46 windows (4 not seen before), 0 violations
  /var/cache/drc15/full/seed49: pass, 46 windows (4 not seen before), 0 violations
  /var/cache/drc15/full/seed63: pass, 46 windows (4 not seen before), 0 violations
  /var/cache/drc15/full/seed21: pass, 46 windows (3 not seen before), 0 violations
  /var/cache/drc15/full/seed39: pass, 46 windows (3 not seen before), 0 violations
  /var/cache/drc15/full/seed13: pass, 46 windows (3 not seen before), 0 violations
  /var/cache/drc15/full/seed2: pass, 46 windows (2 not seen before), 0 violations
  /var/cache/drc15/full/seed14: pass, 46 windows (2 not seen before), 0 violations
  /var/cache/drc15/full/seed3: pass, 46 windows (2 not seen before), 0 violations
  /var/cache/drc15/full/seed27: pass, 46 windows (2 not seen before), 0 violations
  /var/cache/drc15/full/seed34: pass, 46 windows (2 not seen before), 0 violations
  /var/cache/drc15/full/seed60: pass, 46 windows (2 not seen before), 0 violations
  /var/cache/drc15/full/seed11: pass, 46 windows (1 not seen before), 0 violations
  /var/cache/drc15/full/seed5: pass, 46 windows (1 not seen before), 0 violations
  /var/cache/drc15/full/seed7: pass, 46 windows (1 not seen before), 0 violations
  /var/cache/drc15/full/seed18: pass, 46 windows (1 not seen before), 0 violations
  /var/cache/drc15/full/seed19: pass, 46 windows (1 not seen before), 0 violations
  /var/cache/drc15/full/seed23: pass, 46 windows (1 not seen before), 0 violations
  /var/cache/drc15/full/seed32: pass, 46 windows (1 not seen before), 0 violations
  /var/cache/drc15/full/seed28: pass, 46 windows (1 not seen before), 0 violations
  /var/cache/drc15/full/seed38: pass, 46 windows (1 not seen before), 0 violations
  /var/cache/drc15/full/seed45: pass, 46 windows (1 not seen before), 0 violations
  /var/cache/drc15/full/seed44: pass, 46 windows (1 not seen before), 0 violations
  /var/cache/drc15/full/seed40: pass, 46 windows (1 not seen before), 0 violations
  /var/cache/drc15/full/seed56: pass, 46 windows (1 not seen before), 0 violations
  /var/cache/drc15/full/seed48: pass, 46 windows (1 not seen before), 0 violations
  /var/cache/drc15/full/seed47: pass, 46 windows (1 not seen before), 0 violations
  /var/cache/drc15/full/seed70: pass, 46 windows (1 not seen before), 0 violations
  /var/cache/drc15/full/seed57: pass, 46 windows (1 not seen before), 0 violations
  /var/cache/drc15/full/seed75: pass, 46 windows (1 not seen before), 0 violations
  /var/cache/drc15/full/seed112: pass, 46 windows (1 not seen before), 0 violations
  /var/cache/drc15/full/seed99: pass, 46 windows (1 not seen before), 0 violations
  /var/cache/drc15/full/seed84: pass, 46 windows (1 not seen before), 0 violations
  /var/cache/drc15/full/seed107: pass, 46 windows (1 not seen before), 0 violations
  /var/cache/drc15/full/seed86: pass, 46 windows (1 not seen before), 0 violations
  /var/cache/drc15/full/seed132: pass, 46 windows (1 not seen before), 0 violations
  /var/cache/drc15/full/seed137: pass, 46 windows (1 not seen before), 0 violations
  /var/cache/drc15/full/seed125: pass, 46 windows (1 not seen before), 0 violations
  216 of the die's 228 windows checked (94.7%)
  windows with cells or wires: 228, drawn 216
    not drawn: 1,3 2,4 2,10 4,11 7,1 10,8 12,3 13,1 16,8 16,11 18,0 18,11
  windows with spare_* cells: 56, drawn 54
    not drawn: 7,1 10,8

Every one of the 48 draws was clean (0 violations; the stock blocks'
markers in 13 rules are not judged by the command). 216 of the 228
windows were checked, against 171 for release 1.3. The last 26 draws
added one window each. The 12 windows not drawn were drawn by none of the
148 previewed seeds either: 1,3, 2,4, 2,10, 4,11, 7,1, 10,8, 12,3, 13,1,
16,8, 16,11, 18,0 and 18,11 (column, row from the die's lower left
corner). Two of them hold spare cells: 7,1 (x 67.6 to 77.3, y 9.7 to
19.4 um, over ``u_hist0`` with the edge of one island, as in release 1.3)
and 10,8 (x 96.6 to 106.3, y 77.6 to 87.3 um). They stay unchecked, and
``drc_windows.py`` fails on them as it must.

What failed or went unchecked
-----------------------------

- Three mutant survivors reach the ports but no run reaches them yet:
  seed 2 ``hop_tracker.sv`` line 314 (a carry of the ratio product, which
  needs magnitudes within 16 of the ratio boundary), seed 6's clock gate of
  the arbiter's result registers (only the history's settings see it, in
  cycles without a result) and seed 7 ``history_recorder.sv`` line 68
  (records while idle, which changes only dump entries that the interface
  leaves undefined). Every draw meets its bars without them.
- The reasons given for the other survivors rest on reading the RTL and on
  probes over the twelve runs, not on a proof. The mutant check's own
  analysis cuts the memories out and stops after about a minute, so it
  left them open.
- Writing bit 11's cases from the specification found four places where
  ``doc/interface.rst`` is silent: which frame is "the frame in which the
  channelizer restarts" (the bench checks a single marker in each of the
  two candidates, both of which must leave the flag clear); whether a
  marker in the frames before the first record, or while the channelizer
  is stopped, starts a check (release 1.5 reads 0x501 after a marker in the
  restart frame and one after it; the bench prints this and does not check
  it); when in the marker frame the set lands; and what lowering
  SETTLE_TIMEOUT below the age of a running check does (the model times the
  check out, and the bench leaves bit 11 to the records there). The
  specification was not changed in this release.
- The bound checker of the set-and-clear order runs in ``make order-check``
  only, since the sign-off command's bench refuses a bind. Its clear-alone
  assertion was never seen to fire, and it cannot see whether
  ``restarted_open`` rises in the right frames, which the port-level cases
  cover.
- The flow's extraction gives the clock lift nets about 20% more
  capacitance than sign-off's (finding H3). The cause was not found, and
  the flow's port-hold figures stay 0.3 to 2.5 ps under sign-off's on run
  15. SS and TT were not compared with sign-off end by end.
- ``eco/timing.tcl`` and ``eco/repair.tcl``, kept for the next change on
  this base, still read the constraints before the parasitics; the next
  change that uses them must pass its SPEF to ``load_scenes`` as the flow's
  stages now do. ``flow/handoff_sdc.tcl`` chooses its reference pins on
  extracted wires by its own procedure and was left as it was.
- Release 1.4's files that only that change used (``eco/rtl.patch``,
  ``tb.patch``, ``model.patch``, ``change.sv``, ``change.json`` and
  ``base.sha256``, with ``signoff/tsa-eco2.toml``) left the project; they
  stand at ``0f57057``. The kept scripts take a change description of
  that form (the change's module, its inputs by register name, the
  revision's old and new value), and nothing in them names release 1.4's
  nets. What is specific is the base: ``eco/spare_map.py`` calls it
  release 1.3 in one message, and the next change on release 1.5's layout
  needs a new description, patches and sign-off configuration, with the
  base's final DEF hash as release 1.4 had ``eco/base.sha256``. The scripts
  were not run on release 1.5's layout.
- A retry of release 1.4's open item with this machine's sign-off command
  (1.6d), ``--only frozen,goals`` on release 1.4's layout, still counted
  ``cells_added`` 3. That row left with its configuration; release 1.4
  stays not signed off.
- H5 (no scripted hold repair on spare cells for a metal change) stays
  open until the next metal change that misses hold.
