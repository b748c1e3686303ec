Run 17: release 1.5 at clk_smp 750 ps and clk_fab 1500 ps (trial)
=================================================================

A faster speed grade would run ``clk_smp`` at 750 ps and ``clk_fab`` at
1500 ps, with ``clk_ring`` at 5000 ps as before. We built release 1.5's RTL
at those periods with no change to the RTL, the uncertainties, the 5% OCV
derates, the port budgets in ps, the outline, the pins or the macro places.
The layout reached its final DEF and the flow's timing reports. On the ECO
stage's extracted parasitics it meets setup at SS by +12.7 ps (run 15, the
same reports at 833 ps: +16.7 ps) and hold at every corner, with both trees
inside the insertion window. It costs 3.3% of standard-cell area, 21% more
leakage at SS and an SLVT share of 21.2%. This is a trial and is not signed
off. Nothing of it is in ``make test``, ``make signoff`` or CI.

.. image:: 17_trial_layout.png
   :width: 640
   :alt: Final layout of the trial at 750 ps, registers coloured by unit, memories named and the spare-cell islands ringed in yellow

The periods as a setting
------------------------

``constraints/func.sdc`` takes the two periods in ps from
``CLK_SMP_PERIOD_PS`` and ``CLK_FAB_PERIOD_PS`` and falls back to 833 and
1666 ps when they are unset or empty. Sign-off reads the file without them.
The bounds that hold a path to one period follow the period of their own
domain, as the file's comments state. ``rst_smp_n`` and both ``clk_ring``
crossings follow ``clk_smp``, ``rst_fab_n`` follows ``clk_fab`` and
``rst_ring_n`` stays at 5000 ps.

.. list-table::
   :header-rows: 1

   * - bound
     - release 1.5 (ps)
     - run 17 (ps)
   * - ``clk_smp`` period, ``rst_smp_n``, ``clk_ring`` to and from ``clk_smp``
     - 833
     - 750
   * - ``clk_fab`` period, ``rst_fab_n``
     - 1666
     - 1500
   * - ``clk_ring`` period, ``rst_ring_n``
     - 5000
     - 5000

The Makefile exports the two variables only when one is set, and hashes
the setting into every content stamp, so a build folder never reuses a
stage built for another period. Without a setting a stamp is the same hash
of its inputs as before. ``test``, ``signoff``, ``own-checks``, ``early``,
``views``, ``sdc-check`` and the other sign-off and CI targets stop at once
when a period is set. The hand-off SDC of ``make views`` writes the periods
in effect as numbers, so it reads no environment.

``make trial`` builds the trial in ``build/trial`` at 750 and 1500 ps on six
threads, through the final DEF and the timing reports at SS, TT and FF, and
then runs ``make trial-paths``. That target times the checkpoints of
detailed placement, the tree, repair, global routing and the ECO stage in
``flow/trial_paths.tcl`` and sums them up with ``scripts/trial_paths.py``.
``TRIAL_SMP_PERIOD_PS``, ``TRIAL_FAB_PERIOD_PS`` and ``TRIAL_DIR`` choose
another trial. The whole run took 5 minutes.

The first build stopped at the tree stage on ``clk_ring``. Its third
waypoint overshot the 300 ps aim, and the halving that moves it back ended
at 303.5 ps, outside the 2 ps tolerance::

  clk_ring waypoint 3 moved back to 0.8237 of its line, middle arrival 292.0 ps
  clk_ring waypoint 3 moved back to 0.8240 of its line, middle arrival 303.5 ps

The middle jumps by 11.5 ps at 0.824 of the line, about 147 um from the
die's west edge. That is the west edge of ``u_hist3``, where legalization
puts the waypoint on one side of the macro or the other, so no place on the
line lands within the tolerance. ``flow/cts.tcl`` now puts the waypoint back at the last place
under the aim and lets the wire into the root make up the rest (161 um for
a middle of 299.0 ps here). Release 1.5 never halves, since its waypoints
land within the tolerance, and its layout is unchanged.

Release 1.5 rebuilt to the bit
------------------------------

With no setting, ``make THREADS=6 finish`` rebuilt release 1.5 in
``build/flow``, first from an empty folder and then once more with the
final constraints and scripts, every stage from synthesis on, in under
3 minutes each time. Both builds gave these files.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, rebuilt here and release 1.5's build
   * - ``synth/tsa.v``
     - ``6cccb945d7c557e51b3525b2901c742c31f0ddd27c19f18ddf9208a5fbc8c437``
   * - ``12_final.def``
     - ``ff3fb38a482fef7617e0428879e68a43b629c3995227dce94d51ac71c5f97e7d``
   * - ``12_final.v``
     - ``6ea815f21ddcfd78abd55a507c6447ba4bc7fb4f79b950bc060de0a1082eca87``

Every stage's DEF from the floorplan to the ECO stage, ``11_eco.spef`` and
the timing reports at SS, TT and FF equal release 1.5's too. The GDS
differs only in its time stamps, and ``strmcmp`` finds the two layouts
identical. The hand-off SDC of func mode differs from release 1.5's only in
the period lines, with the same reference pins. Sign-off's timing checks on
this build, with the new constraints file, gave release 1.5's figures::

  signoff run signoff/tsa.toml --only timing --out build/signoff/timing17 -j 4
  PASS  slack        36 of 36 items passed
  PASS  sdc          22 of 22 items passed
  PASS  exceptions   3 of 3 items passed
  figures: period_ns=0.833 setup_slack_ns=0.021838 hold_slack_ns=0.009699 timed_endpoints=27914 exceptions=12 excepted_endpoints=1148 max_delays_ns=7.499

Timing at each stage
--------------------

Each figure is setup at SS in func mode from ``make trial-paths``. After
detailed placement the clocks are ideal, as that stage times them. From
the tree on they are propagated and every scene is loaded, as repair
loads them, and the ECO row is on extracted parasitics. Run 15 is release
1.5's layout timed by the same script.

.. list-table::
   :header-rows: 1

   * - stage
     - run 15 worst / TNS (ps), failing ends
     - run 17 worst / TNS (ps), failing ends
   * - synthesis estimate
     - +1, 31,620 cells, SLVT 13.2%
     - +2, 33,584 cells, SLVT 20.4%
   * - detailed placement (repair of slew and load only)
     - -26.8 / -26.8, 1
     - -28.8 / -109.2, 13
   * - clock tree
     - -32.6 / -276.5, 48
     - -45.3 / -525.9, 89
   * - repair
     - +17.1 / 0, 0
     - +18.5 / 0, 0
   * - global routing
     - +14.6 / 0, 0
     - +11.9 / 0, 0
   * - ECO stage, extracted
     - +16.7 / 0, 0
     - +12.7 / 0, 0

Setup repair started from 157 failing ends at -44.5 ps after the port
buffers went in. Its first pass of sizing alone brought the worst to
-0.4 ps, and it ended at +13.6 ps on the estimate with 28,076 cells resized
(22,706 of them to another Vt), 324 buffers added and 425 taken out, and 90
cones rebuilt. Release 1.5's repair resized 19,494 cells from 81 failing
ends at -32.4 ps. The 89 ends that failed after the tree gained 36 to
50 ps on average by the ECO stage. At the tree 64% of the cells on their
paths were SLVT inside units and 74% between units, and after repair 76%
and 79%.

Failing ends by class and unit
------------------------------

A path's class is the first of these that applies: a port at either end, a
scan input, a crossing between clocks, a memory pin at either end, a clock
gate's enable, then register to register between two units or inside one.
A unit is a top-level instance, and ``u_channelizer`` is split into its own
instances, as the floorplan document counts units. Only two classes ever
fail, and only in the channelizer.

.. list-table::
   :header-rows: 1

   * - class, run 17
     - after detailed placement
     - after the clock tree
     - median depth (cells)
   * - inside a unit
     - 7 ends, -52.1 ps (``u_cordic``)
     - 35 ends, -193.3 ps (24 ``u_cordic``, 10 ``u_polyphase_mac``, 1 ``u_fft16``)
     - 20
   * - between units
     - 6 ends, -57.3 ps
     - 54 ends, -332.3 ps
     - 19
   * - memory pins, ports, scan inputs, clock-gate enables
     - none
     - none
     -
   * - ``clk_smp`` to ``clk_fab`` and back, ``clk_ring`` crossings
     - none
     - none
     -

.. list-table::
   :header-rows: 1

   * - unit or pair after the clock tree, run 17
     - ends
     - TNS (ps)
     - worst (ps)
   * - ``u_commutator`` to ``u_polyphase_mac``
     - 45
     - -282.4
     - -45.3
   * - ``u_polyphase_mac`` to ``u_fft16``
     - 6
     - -31.7
     - -13.3
   * - ``u_coef_store`` to ``u_polyphase_mac``
     - 3
     - -18.2
     - -12.0
   * - inside ``u_cordic``
     - 24
     - -151.5
     - -25.0
   * - inside ``u_polyphase_mac``
     - 10
     - -41.5
     - -13.4
   * - by capturing unit: ``u_polyphase_mac``, ``u_cordic``, ``u_fft16``
     - 58, 24, 7
     - -342.1, -151.5, -32.0
     - -45.3, -25.0, -13.3

At 833 ps run 15 failed in the same places after its tree, 32 ends from
``u_commutator`` into ``u_polyphase_mac`` and 16 inside ``u_polyphase_mac``
and ``u_cordic``. Every other class keeps a margin at 750 ps. On the final
layout the worst path of each kind is:

.. list-table::
   :header-rows: 1

   * - kind, ECO stage
     - run 15 (ps)
     - run 17 (ps)
     - worst path in run 17
   * - register to register
     - +16.7
     - +12.7
     - ``u_commutator.line[48][4]`` to ``u_polyphase_mac.newer_product[3][22]``
   * - input ports
     - +147.9
     - +61.4
     - ``smp_data[6]`` to ``u_smp_capture.sample[6]``
   * - output ports
     - +234.0
     - +165.7
     - ``u_fft16.real_sum[1][7]`` to ``scan_out[7]``
   * - into a memory
     - +109.2
     - +93.5
     - ``u_history_recorder.state[1]`` to ``u_hist0`` ``addr_in[5]``
   * - out of a memory
     - +32.3
     - +51.3
     - ``u_stitch`` to ``u_hop_tracker.rounded_offset[15]``
   * - clock-gate enables
     - +199.6
     - +166.5
     - ``u_config_sync.state[1]`` to ``u_answer_gate``
   * - ``clk_smp`` to ``clk_fab``
     - +158.3
     - +100.1
     - ``u_trace_formatter.history_write_pointer[4]`` to ``u_trace_hist`` ``ren_in``
   * - ``clk_fab`` to ``clk_smp``
     - +127.8
     - +127.3
     - ``u_trace_output.live_read_pointer[3]`` to ``u_trace_formatter.live_write_pointer[1]``
   * - ``clk_ring`` to ``clk_smp``, back
     - +441.3, +476.8
     - +327.0, +431.5
     - ``u_config_ring.staging[210]`` to ``u_coef`` ``wd_in[210]``

Within 20 ps of the clock on the final layout there are 21 ends, 10
between ``u_commutator`` and ``u_polyphase_mac`` (+12.7 ps at worst), 8
from ``u_polyphase_mac`` into ``u_fft16`` (+14.5 ps) and 3 inside
``u_cordic`` (+17.5 ps). Run 15 had 4 there.

The worst paths
---------------

The worst path after the tree runs from a commutator line register through
the tap select and the multiplier's adder tree into a product register::

  u_commutator.line[40][1] (SDFHx1 LVT) -> u_polyphase_mac.older_product[2][23] (SDFHx1 RVT)
  depth 20: INVx2_SL OA331x1_L OA21x2_SL INVx1_SL AO21x1_SL AO21x2_SL INVx2_SL AO222x2_R FAx1_L MAJx2_R
            INVx1_R FAx1_SL OR2x2_SL MAJx2_L AOI21x1_SL NOR2x1_SL AND3x1_SL AO21x2_SL INVx1_SL AO22x1_SL
  clock to output 68.9 ps, data 622 ps in cells and 7 ps in wires, setup 47.8 ps, slack -45.3 ps

The worst inside a unit is one CORDIC iteration::

  u_cordic.g_stage[2].state_q[40] (SDFHx1 LVT) -> u_cordic.g_stage[3].state_q[38] (SDFHx1 RVT)
  depth 20: OR2x2_SL FAx1_SL MAJx2_SL AO332x2_SL MAJx2_SL AOI21x1_SL AO21x2_SL AO21x1_SL AO32x1_L
            XNOR2x2_L OR2x2_L OA21x2_L XOR2x2_L AO32x1_SL OA331x1_SL AO21x1_SL AO32x1_SL OA21x2_SL
            AO21x1_SL XNOR2x2_SL
  clock to output 90.6 ps into 5.6 fF, data 605 ps in cells and 5 ps in wires, slack -25.0 ps

Between ``u_polyphase_mac`` and ``u_fft16`` the worst path (depth 23) adds a
branch sum and the DFT's constant product by 11585 in a chain of five full
adders. The 89 failing paths after the tree carry 557 to 639 ps of data
delay in 14 to 24 cells, and their wires add 2 to 11 ps of it.

What would close each class
---------------------------

Flops are barred from repair in this flow (``SDF*`` is in the layout's
list of cells kept out), so every register keeps the Vt and drive that
synthesis gave it. ``flow/trial_paths.tcl`` swaps the two registers of each
class's worst path to SLVT for a moment and times them again. For a
pipeline register we reckon that one halfway along a 600 ps path leaves
about 300 ps on each side, and that its own clock to output and setup take
about 100 ps, so it gains about 200 ps.

.. list-table::
   :header-rows: 1

   * - worst path, run 17
     - setup before / after (ps)
     - worst hold on those registers before / after (ps)
   * - between units, after the tree
     - -45.3 / -18.4
     - +14.0 / +9.4
   * - inside ``u_cordic``, after the tree
     - -25.0 / +7.3
     - +24.4 / +18.6
   * - between units, ECO stage
     - +12.7 / +27.5
     - +21.1 / +17.3
   * - inside ``u_cordic``, ECO stage
     - +17.5 / +38.0
     - +31.1 / +24.6

.. list-table::
   :header-rows: 1

   * - class
     - what would close it or widen the margin
     - expected gain
   * - ``u_commutator`` to ``u_polyphase_mac``
     - Let repair choose the Vt of the scan flops (SLVT at both ends). A
       pipeline register after the tap select would cost one ``clk_smp``
       cycle of live-record latency (42 to 43 cycles, against the target
       of 96). The wires carry 7 ps, so placement has little to give.
     - 15 to 27 ps by Vt, about 200 ps by the register
   * - inside ``u_cordic``
     - SLVT and a larger drive on the launching flop, whose clock to output
       is 90.6 ps into four loads. A register in the middle of an iteration
       adds one cycle for each iteration split.
     - 20 to 32 ps by Vt, about 200 ps for each split
   * - ``u_polyphase_mac`` to ``u_fft16``
     - An SLVT capture flop, or a register between the branch sum and the
       constant product at one cycle of latency.
     - 15 ps by Vt (worst path at repair), about 200 ps by the register
   * - out of a memory
     - Nothing at 750 ps. The read of ``u_stitch`` carries the memories'
       10% derate, and 11 of its 13 cells are SLVT already. A faster grade
       would register the read data in the tracker.
     - one cycle of the tracker's latency for most of the path
   * - input ports
     - Nothing at 750 ps. The 300 ps budget of ``smp_data`` is absolute,
       and 16 RVT buffers (647 ps at SS) pad the input for hold at FF. The
       setup margin therefore falls ps for ps with the period. Padding of
       SLVT cells, whose delay grows less from FF to SS, would need less
       delay at SS for the same hold at FF.
     - about 70 ps
   * - output ports, clock-gate enables, ``clk_smp`` and ``clk_fab``
       crossings, ``clk_ring`` crossings
     - Nothing. Each keeps 100 ps or more.
     - none needed

Repair and hold
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - run 17
   * - SLVT share after repair / final
     - 16.8% / 16.7%
     - 22.6% / 21.2%
   * - hold buffers after repair / final (um2)
     - 251.8 / 278.2
     - 253.4 / 264.8 (4.5%)
   * - standard-cell area, utilization
     - 5,709.5 um2, 53.8%
     - 5,899.7 um2, 54.7%
   * - hold SS / TT / FF, func (flow's report)
     - +30.9 / +18.9 / +8.0
     - +31.9 / +19.4 / +6.5
   * - hold FF, shift
     - +9.2
     - +7.8
   * - cell leakage SS / TT (uW)
     - 527.8 / 77.4
     - 640.1 / 95.4
   * - wire length (um), overflow of global routing
     - 200,681, 11 tracks
     - 204,470, 1 track
   * - router DRC markers
     - 0
     - 0

Run 17's worst hold at FF is a port end, ``smp_data`` into
``u_smp_capture``, at +6.5 ps. The trees stay in the window at every
corner (``scripts/clock_report.py``)::

  corner clock      sinks     min    mean     max   skew
  ss     clk_smp     6100   333.7   339.1   347.2   13.5
  ss     clk_fab      154   331.6   337.0   339.6    8.0
  ff     clk_smp     6100   252.5   257.0   263.8   11.3
  ff     clk_fab      154   261.8   264.5   269.5    7.7

The final netlist is proved equal to the RTL with ``scan_en`` held at 0
(``tools/equivalence.sh``, EQUIVALENT). The floorplan check passes on the
final layout (54.7%, 52 islands, eight chains of 817 or 818 flops) and the
dry run's two changes still fit within 20 um of their loads.

What failed or went unchecked
-----------------------------

- The first build stopped at the tree stage on the ``clk_ring`` lift, as
  described above, and ``flow/cts.tcl`` was changed for it.
- Sign-off did not time the trial, since it reads the constraints without
  a setting. The figures are the flow's own. On run 15 the flow read
  setup 5 ps and FF hold 1.7 ps below sign-off, and that gap was not
  measured at 750 ps.
- DRC, LVS, IR drop, power on the workload, the scan shift simulation, the
  GDS and the hand-off views were not run on the trial.
- The SLVT swaps were made in a timing session only, on the worst path of
  each class. Hold was read on those two registers' own paths and not
  repaired, and area and leakage were not counted for them.
- The gains of a pipeline register are estimated from the depth and delay
  of the paths read here. No RTL was changed and no such register was
  timed.
- The classification of the global-routing checkpoint routes it again in
  its own session, because the checkpoint keeps no routes. Its figures can
  differ a little from the stage's.

Commands
--------

::

  make THREADS=6 finish
  sha256sum build/flow/synth/tsa.v build/flow/12_final.def build/flow/12_final.v
  make THREADS=6 reports gds views-sdc-func
  signoff run signoff/tsa.toml --only timing --out build/signoff/timing17 -j 4
  make trial
  make THREADS=6 FLOW_DIR=build/trial CLK_SMP_PERIOD_PS=750 CLK_FAB_PERIOD_PS=1500 build/trial/layout.png
  THREADS=6 tools/equivalence.sh build/trial/equivalence_final build/trial/12_final.v build/trial/synth/stages RTL...
  python3 scripts/hold_report.py --reports build/trial/reports
  python3 scripts/clock_report.py --reports build/trial/reports
  python3 scripts/check_floorplan.py --def build/trial/12_final.def --settings flow/settings.tcl --final
  python3 scripts/spare_reach.py --demand eco/spare_demand.json --def build/trial/12_final.def

Run 15's tables come from the same target on a folder that links
``build/flow``'s checkpoints, with both trial periods empty::

  make THREADS=6 TRIAL_DIR=build/base15 TRIAL_SMP_PERIOD_PS= TRIAL_FAB_PERIOD_PS= trial-paths
