Run 11: clk_smp inside the insertion window, release 1.1
========================================================

Run 11 is commit ``1635505``, built from a clean checkout with an empty
build folder::

    make signoff SIGNOFF_ARGS=--record     41 min 22 s on 8 threads
    make views                             2 min 24 s
    make sdc-check                         5 min 57 s

Four DRC draws of other seeds ran beside these, so the times are longer
than on an idle machine. The flow took about 16 minutes to the GDS and the
final-netlist proof, and the sign-off command 24.7 minutes. A first clean
build, of ``d30716d``, had given the same final DEF (same SHA-256) and the
same sign-off figures. The commits between the two only added guards to the
flow scripts, and the DRC draws below ran on that first build's GDS.

It is the fourth attempt at the ``clk_smp`` insertion window, after runs 7
to 9, and the first that lands inside it at every corner. Unlike those runs
it first cut the span between the latest SS sink and the earliest FF sink,
and then set the middle on the routed layout.

Where the 99 ps came from
-------------------------

``make clock-stages`` times the paths from the ``clk_smp`` pin to its latest
SS sink and its earliest FF sink, one corner a session, and gives each
stage's cell delay and the wire delay into it as the mean of the early and
late figure (the way the clock report reads a sink). On run 10's routed
layout:

::

  latest SS sink: u_channelizer.u_commutator.line[81][6]$_DFF_P_/CLK
  stage                                        cell        SS cell  SS wire  FF cell  FF wire   SS-FF
  clk_smp                                      port            4.8      0.0      2.5      0.0     2.3
  clkbuf_lift_clk_smp_port2417                 BUFx24         23.3      0.3     14.5      0.4     8.8
  clkbuf_lift_clk_smp_12419                    BUFx24         36.9     39.0     23.9     39.6    12.5
  clkbuf_lift_clk_smp_02418                    BUFx24         33.3     23.5     21.9     23.9    11.0
  clkbuf_0_clk_smp                             BUFx24         29.0     10.4     19.2     10.3    10.0
  u_channelizer.u_commutator.u_line_gate.u_icg ICGx1          20.7      3.6     12.2      3.8     8.2
  clkbuf_0__07237_                             BUFx24         25.6      0.2     16.0      0.2     9.5
  clkbuf_2_1_0__07237_                         BUFx16f        20.6      2.4     13.0      2.6     7.4
  clkbuf_3_3__f__07237_                        BUFx12f        25.3      5.0     15.2      5.2     9.9
  clkbuf_leaf_45__07237_                       BUFx12f        22.7      3.8     13.3      4.3     8.9
  u_channelizer.u_commutator.line[81][6]$_DFF_ SDFHx1          0.0      5.0      0.0      4.8     0.1
  arrival                                                             335.2             246.7    88.5

  earliest FF sink: u_hop_tracker.frame_target[0]$_DFF_P_/CLK
  stage                                        cell        SS cell  SS wire  FF cell  FF wire   SS-FF
  clk_smp                                      port            4.8      0.0      2.5      0.0     2.3
  clkbuf_lift_clk_smp_port2417                 BUFx24         23.3      0.3     14.5      0.4     8.8
  clkbuf_lift_clk_smp_12419                    BUFx24         36.9     39.0     23.9     39.6    12.5
  clkbuf_lift_clk_smp_02418                    BUFx24         33.3     23.5     21.9     23.9    11.0
  clkbuf_0_clk_smp                             BUFx24         29.0     10.4     19.2     10.3    10.0
  clkbuf_leaf_1_clk_smp                        BUFx12f        24.8      4.6     14.3      4.9    10.3
  u_hop_tracker.u_frame_gate.u_icg             ICGx1          25.1      5.3     14.1      5.6    10.7
  clkbuf_0__07214_                             BUFx24         32.5      0.7     19.4      0.8    12.9
  clkbuf_leaf_3__07214_                        BUFx12f        23.7      5.2     14.3      5.7     8.9
  u_hop_tracker.frame_target[0]$_DFF_P_        SDFHx1          0.0      0.7      0.0      0.8    -0.1
  arrival                                                             323.1             235.9    87.2

  span 99.4 ps = shared stages 44.4 (cells 45.5, wires -1.0, up to clkbuf_0_clk_smp)
               + branches 54.9 (to the latest SS sink 134.7 at SS, to the earliest FF sink 79.8 at FF)

Every cell puts 0.6 to 0.7 of its FF delay into the span, and every wire
nothing. The three lift cells carry 32.3 ps of it, each about 11 ps, while
their wires (73 ps of delay) carry none. Below the root the two branches
differ by one level and the sink spread is 13.2 ps at SS and 10.9 ps at FF,
and both branches hang on the tree builder's own levels, which a larger sink
cluster (48 and 64 were timed at the tree stage) did not cut. The cut that
the table points to is therefore the lift: one waypoint fewer, with its
delay made up in wire. A waypoint can be removed only if the wire that
remains can be made longer than the die allows in a straight line, so the
wire into the root is routed with a least length, which the detailed
router makes up in turns.

Before changing the flow, this was tried on run 10's routed layout, one
trial at a time with only the changed net routed again:

.. list-table::
   :header-rows: 1

   * - lift of clk_smp, run 10's layout
     - wire into the root (um)
     - root input slew (ps)
     - middle (ps)
     - span (ps)
   * - as built, two waypoints
     - 116
     - 39
     - 285.6
     - 99.4
   * - one waypoint
     - 230
     - 170
     - 288.7
     - 92.7
   * - one waypoint
     - 260
     - 209
     - 302.4
     - 93.5
   * - no waypoint
     - 360
     - 405
     - 298.7
     - 85.1

Without a waypoint the root's input slew passes the 320 ps limit of the
library, so one waypoint stays. The slow edge at the root costs about 6 ps
of span there (15.9 ps against 10.0), which leaves a net gain of about 5 ps.

Why the estimate missed, and why the inputs were over-padded
-------------------------------------------------------------

The tree stage had timed its lift with a clock-wire capacitance of
0.12 fF/um, but the repair and global-route stages read the same wires with
the platform's figures of 0.17 to 0.19 fF/um. There ``clk_smp`` arrived
about 54 ps later at FF than on the routed layout, and the hold repair
padded the sample inputs, which are timed against the clock edge at the pin,
for that later clock. The repair itself met its 12 ps margin on what it
saw. On run 10's ``8_repair`` database the capture register of
``smp_data[11]`` held by 23.3 ps at FF
in the stage's own session, but by 77.4 ps with the clock wires as the tree
stage and the routed layout see them.

From the tree stage on, every stage now estimates wires by the extraction
rules, which the routed layout is extracted with. On run 10's layout that moved the middle of
``clk_smp`` from 80 ps over the routed figure to 16 ps over at placement,
and from 72 to 5 ps over at global routing. Both estimates count a wire's
added turns as load on its driver, which read their delay 2.3 times short
(65 ps routed against 29 ps estimated for 115 to 250 um on run 10's root
wire), and
the tree stage scales the estimate by that gain when it sets the length.

The middle on the routed layout
-------------------------------

A new stage between detailed routing and the ECO round (``flow/trim.tcl``)
reads the latest SS and earliest FF arrival of ``clk_smp`` and ``clk_fab``
on extracted parasitics, sets the least length of the wire into the root,
routes that net again and measures, by secant steps, until the middle is
within 1 ps of 300 ps. It fails after eight steps. ``clk_ring`` keeps the
length that the tree stage set, since no window applies to it, and its
middle came out at 314 ps. Its steps on run 11 (``trim.rpt``):

::

  clock     step  length_um  middle_ps    miss_ps
  clk_smp      0      247.6      287.9      -12.1
  clk_smp      1      274.4      300.8       +0.8
  clk_fab      0      257.0      288.5      -11.5
  clk_fab      1      282.6      299.4       -0.6

A first version trimmed ``clk_ring`` too. Its lift of three waypoints
already came out over 300 ps at the shortest wire, so the stage ran out of
steps there, and the trim was kept to the two clocks of the window.

Run 11's stage table, on the final layout:

::

  latest SS sink: u_trace_formatter.history_write_pointer[2]$_DFFE_PP_/CLK
  stage                                        cell        SS cell  SS wire  FF cell  FF wire   SS-FF
  clk_smp                                      port            4.7      0.0      2.5      0.0     2.3
  clkbuf_lift_clk_smp_port2417                 BUFx24         23.4      0.2     14.5      0.3     8.8
  clkbuf_lift_clk_smp_02418                    BUFx24         37.1     38.5     24.0     39.1    12.5
  clkbuf_0_clk_smp                             BUFx24         45.1     64.8     28.1     65.8    15.9
  clkbuf_leaf_2_clk_smp                        BUFx12f        28.5      9.3     16.9      9.8    11.1
  clkbuf_leaf_11_clk_smp                       BUFx12f        19.0      3.9     11.7      4.3     7.0
  clkbuf_3_2_0_clk_smp                         BUFx12f        17.3      0.7     10.3      0.8     6.9
  clkbuf_4_7__f_clk_smp                        BUFx12f        21.6      4.0     12.6      4.1     8.9
  clkbuf_leaf_43_clk_smp                       BUFx12f        21.2      5.8     12.8      5.9     8.4
  u_trace_formatter.history_write_pointer[2]$_ SDFHx1          0.0      2.6      0.0      2.7    -0.2
  arrival                                                             347.9             266.2    81.6

  earliest FF sink: u_channelizer.u_cordic.entry_imag[1]$_DFF_P_/CLK
  stage                                        cell        SS cell  SS wire  FF cell  FF wire   SS-FF
  clk_smp                                      port            4.7      0.0      2.5      0.0     2.3
  clkbuf_lift_clk_smp_port2417                 BUFx24         23.4      0.2     14.5      0.3     8.8
  clkbuf_lift_clk_smp_02418                    BUFx24         37.1     38.5     24.0     39.1    12.5
  clkbuf_0_clk_smp                             BUFx24         45.1     64.8     28.1     65.8    15.9
  clkbuf_1_0__f_clk_smp                        BUFx16f        28.1      7.8     17.0      8.3    10.6
  clkbuf_leaf_5_clk_smp                        BUFx16f        20.9      6.1     13.4      6.4     7.1
  u_channelizer.u_cordic.u_entry_gate.u_icg    ICGx1          32.7      0.2     18.8      0.2    13.9
  clkbuf_leaf_1__07225_                        BUFx12f        23.7      0.8     13.9      1.0     9.6
  u_channelizer.u_cordic.entry_imag[1]$_DFF_P_ SDFHx1          0.0      0.2      0.0      0.3    -0.0
  arrival                                                             334.3             253.6    80.8

  span 94.3 ps = shared stages 39.6 (cells 41.3, wires -1.7, up to clkbuf_0_clk_smp)
               + branches 54.7 (to the latest SS sink 134.1 at SS, to the earliest FF sink 79.3 at FF)

The span fell by 5.1 ps, to 94.3 ps, not to the 90 ps that would leave
5 ps at each end: the branches below the root still carry 54.7 ps, with a
sink spread of 14.7 ps at SS and 14.2 ps at FF, and the slow edge at the
root gives back about 6 ps of the 11.0 ps that the removed cell carried.
With the middle at 300.8 ps the window holds with 2.1 ps to spare at the
latest SS sink and 3.6 ps at the earliest FF sink.

Hold padding of the sample inputs
---------------------------------

After the ECO round's repair and routing, the hold chains of the 13
pin-timed inputs are cut back from the register end while every scene
keeps 7 ps (the ECO margin and 2 ps), and the changed nets are routed again.
The ECO's repair had again padded them about 35 ps over its 5 ps margin at
FF, because it sizes a chain by the estimated delay of its new buffers. Two buffers came
off each chain. On the flow's extraction, func mode, per input
(``make input-padding``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 11
   * - buffers on each input's path
     - 20 to 22
     - 17 to 19
   * - hold slack at FF (ps)
     - 73.1 to 79.0
     - 16.2 to 20.6
   * - hold slack at SS (ps)
     - 268.8 to 278.5
     - 182.4 to 193.1
   * - setup slack at SS (ps)
     - 2.0 to 7.8
     - 117.6 to 132.2

Sign-off
--------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 371 s
  PASS  clocks       16 of 16 items passed, 1170 s
  PASS  drc          3 of 3 items passed, 1204 s
        note: the deck ran on 46 of the die's 228 windows; --seed draws others
  PASS  lvs          7 of 7 items passed, 492 s
  PASS  ir           2 of 2 items passed, 1237 s
  PASS  rtl          7 of 7 items passed, 1482 s
        note: not a full proof: 593 of 20599 compare points rest on 20000 random cycles
  SIGNOFF PASS tsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of the command passed in both modes at SS, TT and FF. The
not-applicable ones have nothing to judge here: no frozen ECO, no antenna
rules in the kit, no rebuilt view, no hardened partition, no listed fault,
and a record that was written rather than compared.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 10
     - run 11
   * - setup, func, SS / TT / FF (ps)
     - +5.6 / +198.9 / +237.0
     - +18.8 / +185.2 / +224.0
   * - hold, func and shift, SS / TT / FF (ps)
     - +31.6 / +18.9 / +10.9
     - +31.6 / +18.5 / +12.0
   * - power, static IR drop (estimates)
     - 82.1 mW, 2.06%
     - 82.1 mW, 2.05%
   * - placed cells, utilization
     - 39,401, 54.0%
     - 38,566, 53.5%

The worst setup path at SS is now inside the channelizer (commutator into
the polyphase products), where run 10 had the ``smp_data`` inputs. The
project's own checks, run by ``make signoff`` on the same layout:

::

  hold buffers 390.9 um2 of 5662.2 um2 of standard cells, 6.9% against 8%
  corner clock      sinks     min    mean     max   skew
  ss     clk_smp     6048   333.2   338.4   347.9   14.7
  ss     clk_fab      153   333.0   336.4   339.1    6.2
  tt     clk_smp     6048   281.0   286.1   294.3   13.3
  tt     clk_fab      153   284.5   286.8   290.1    5.6
  ff     clk_smp     6048   253.6   259.4   267.7   14.2
  ff     clk_fab      153   259.7   261.6   265.3    5.7
  cells 38566: RVT 24594, LVT 6638, SLVT 7334; SLVT share 19.0% against 35%
  core 179.280 x 112.050 um, outline 1.60:1; utilization 53.5% against 54%
  8 of 8 chains pass (scan shift simulation; chains 1, 4 and 6 invert)

No miss is left, and ``signoff/pending`` is empty. The mean ``clk_fab``
arrival now lies -2.0, +0.7 and +2.2 ps from that of ``clk_smp`` at SS, TT
and FF (+6.6, +12.6 and +16.0 in run 10), since both middles are set on the
routed layout.

The release bars were run afterwards on the same build, with the record
check against the renewed ``signoff.csv`` (29 min 16 s beside the DRC
draws)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first build, of ``d30716d``, had passed the release bars too.

Hand-off
--------

``make views`` wrote every view, and ``make sdc-check`` read both hand-off
SDCs back in OpenSTA without warning. On sign-off's own parasitics every
worst setup and hold slack lies within 2.3 ps of sign-off's:

::

  mode   corner check         hand-off   diff   same RC   diff  sign-off
  func   SS     setup             12.3   -6.5      18.9    0.0      18.8
  func   SS     hold              32.2    0.6      31.6   -0.0      31.6
  func   FF     hold              12.2    0.2      12.0   -0.0      12.0
  shift  SS     hold              38.4    6.8      31.6   -0.0      31.6
  shift  FF     hold              12.7    0.6      12.0   -0.0      12.0
  PASS  SDC check: every session read without warning, and on sign-off's parasitics every figure lies within 5 ps of sign-off's

``11_layout.png`` shows the routed block with its registers coloured by
unit, and ``11_clock_nets.png`` the clock nets over the macros. Global
routing ended with no overflow and detailed routing, the trim's and the
ECO's included, with no violation.

The ``clk_ring`` lift
---------------------

The lift of ``clk_ring`` was measured once on run 10's routed layout: with
its four waypoints taken off, its mean arrival at FF fell from 256 to 96 ps,
and 308 endpoints missed hold in shift mode at FF, by up to 108.6 ps (the
ring's registers into the ``clk_smp`` configuration registers and the
coefficient memory's write data). Functional mode was unchanged, since its
paths between ``clk_ring`` and ``clk_smp`` have no hold check. The lift
stays, and ``doc/floorplan.rst`` gives the reason.

The final netlist proven
------------------------

``make signoff`` now also proves the final netlist, the one handed to the
chip, equal to the RTL (``equivalence-final``). It compares every output
with the registers left free, so the logic behind the points that the
sign-off command's rtl check leaves to random cycles (585 in run 10, 593 in
run 11) is proven too. On run 10's final netlist it took 36 s and ended
EQUIVALENT. On a copy with one AND2 changed to an OR2 it ended
NOT-EQUIVALENT (exit 1), so the target fails. In run 11 the proof of the
final netlist ended EQUIVALENT with no point undecided.

DRC draws
---------

The sign-off run's drc check draws 46 of the die's 228 windows of about
10 um (19 x 12 of 9.66 x 9.70 um). Further seeds of that check ran on the
release layout, each with its own ``--out`` and two cores, beside the other
runs::

    signoff run signoff/tsa.toml --only drc --seed N --out build/signoff/drc_seedN -j 2

``scripts/drc_windows.py`` places each run's window clips on the die's grid
and counts the distinct windows. The draws favour windows that hold cells:
seeds 1 to 4 added 23, 18, 14 and 13 new windows to the default draw. To
spend the runs where they add most, seeds 5 to 36 were started and stopped
as soon as their windows were drawn, before the deck ran, and the seeds
that added the most new windows were run in full. Those stopped runs
checked nothing and are not counted.

.. list-table::
   :header-rows: 1

   * - draw
     - new windows
     - windows so far
     - verdict
   * - default (``make signoff``)
     - 46
     - 46
     - pass, 0 violations
   * - seeds 1, 2, 3, 4
     - 23, 18, 14, 13
     - 114
     - pass, 0 violations each
   * - seeds 6, 11, 14, 26
     - 12, 9, 8, 6
     - 149
     - pass, 0 violations each
   * - seeds 19, 10, 35, 29
     - 5, 4, 6, 4
     - 168
     - pass, 0 violations each

Every draw was clean, with the GDS held to the database in each. 168 of the
228 windows (73.7%) were checked, short of the 90% aimed at. All 32 stopped
seeds together drew only 187 windows (82%), so no affordable number of
further seeds would have reached 90%. Each full draw took 28 to 55 minutes
on two cores. The windows that were never checked (``.`` below, the die
seen from above with the south edge at the bottom) lie mostly over the
memories, where only the supply straps and the memory pins are drawn, and in
the empty corners::

  .###.##########....
  .#.#############.#.
  .#########.#######.
  #.#######..#####.#.
  ################.#.
  ################.##
  ###################
  #..#####..#########
  #..####..##.#.#..#.
  ##.####.#..#####.#.
  ..####....#...##...
  ##.####..###....##.
