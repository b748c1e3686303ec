Run 1: clock trees and the first routed layout
==============================================

The first pass took the placed layout of the TAPS 9 RTL, before the reset
change of 0fdf55b, through the tree, repair, routing and the ECO round, with
the new stages still uncommitted. It decided how the trees reach the
insertion target and where the memory clock pins hang.

Clock trees
-----------

A plain BUFx12 tree with clock wires estimated on M5 came out well short of
the 300 ps target at TT. We had also hung each memory clock pin on the
nearest ungated leaf net, and ``u_coef`` found its nearest leaf 56 um away,
so its pin arrived last of all and set the spread of ``clk_smp``::

  [INFO CTS-0901]  Latency 275.7 - 313.3 ps, skew 37.6 ps, largest slew at a register 37.1 ps, wire 9913 um
  u_channelizer.u_coef_store.u_coef.u_mem/clk on clknet_leaf_9_clk_smp, 55.9 um away
  clk_smp (TT)  174.3 network latency u_hop_tracker.frequency[10]$_DFFE_PP_/CLK
                266.6 network latency u_channelizer.u_coef_store.u_coef.u_mem/clk

Two changes followed. Each memory clock pin now gets a BUFx12 of its own,
placed at the pin and driven from the parent net of the nearest ungated
leaf, so the memory sits at the depth of the registers with no long wire on
a shared leaf. BUFx4 stages are then added at each clock port until the mean
arrival at TT is within half a stage of 300 ps. The stages are common to all
sinks of a clock, so skew is unchanged and CRPR takes the added delay back
on paths inside one domain.

.. list-table:: Mean arrival at the flops on estimated wires (run 2)
   :header-rows: 1

   * - clock
     - tree alone, TT (ps)
     - root stages
     - lifted, TT (ps)
     - lifted, SS (ps)
   * - ``clk_smp``
     - 195
     - 5
     - 305
     - 439
   * - ``clk_fab``
     - 163
     - 6
     - 295
     - 416
   * - ``clk_ring``
     - 142
     - 7
     - 295
     - 424

The table comes from run 2's placement, where the tree alone was measured
once more with the target set to zero, so both columns share one placement.

Cell delay at SS is about 1.45 times that at TT and FF about 0.73 times, so
a tree at 300 ps at TT lies near 420 ps at SS and 215 ps at FF. Both fall
outside 250 to 350 ps, and that is listed as a miss rather than chased.

Repair and routing
------------------

Hold repair at SS, TT and FF in both modes added 3,309 buffers after the
tree, 847 more at global route and 260 in the ECO round, 351 um2 in all,
which is 6.3% of the standard-cell area. Global routing ended with no
overflow and detailed routing with no violation.

Seven endpoints were left missing hold in shift mode, all of them SI pins
of the first flop of a chain that starts in ``clk_ring``::

  shift_ss          0.0          0.0      -44.7       -206.7        7
  [INFO RSZ-9488] 5 endpoints that miss hold take setup slack, which setup repair has to win back.
  [WARNING RSZ-9487] That is taken back: setup repair did not win the slack back.

The same ``scan_in`` to SI paths are timed in functional mode under the
``clk_smp`` to ``clk_ring`` crossing bound of 833 ps, with the scan input
budget counted from the mean ``clk_smp`` arrival. That leaves 25 to 30 ps
for the wire from the pin, while shift mode asks for 45 to 52 ps of delay on
the same wire. Buffering cannot serve both, so these stay open until the
chains start in ``clk_smp`` or the functional scan budget changes.
