Placement runs: size and placed timing
======================================

These runs took the full RTL through synthesis, the floorplan, scan
replacement, global placement, stitching and detailed placement, and timed
setup at SS with ideal clocks, scan flops, clock gates, 5% derates and 25 ps
of uncertainty. The target for this stage was -42 ps or better on
``clk_smp``, with the other clocks and every path between clocks met.

The first placement of the whole RTL (TAPS 8, flow commit 41e7f40) missed by
-31.3 ps (TNS -764 ps), inside the CORDIC stages and from the coefficient
word register into the multipliers:

::

  u_cordic.g_stage[5].state_q[50]   u_cordic.g_stage[6].state_q[62]        -31.3
  u_coef_store.word[214]            u_polyphase_mac.older_product[7][19]   -25.5

The channelizer then cut its registers to the widths that the arithmetic
needs (05991a3), which shortened the CORDIC's adders and the MAC's product
registers, and the stitching was changed to order flops by band and position
(dc463d4). The next placement missed by -5.0 ps, between the MAC's branch
registers and the DFT's products.

Synthesis gave about 30,500 cells at TAPS 8, against the plan's estimate of
50,000. TAPS is the only size setting and 6 to 9 are accepted, so TAPS went
to 9, the nearest (b0a2a60). The core derived at TAPS 8 holds TAPS 9 at
54.0%, so the outline was kept.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - cells after synthesis (registers)
     - utilization placed
     - WNS (ps)
     - worst path
   * - P1
     - TAPS 8, first full RTL
     - 30,547 (6,312)
     - 53.0%
     - -31.3
     - CORDIC stage 5 to 6
   * - P2
     - TAPS 8, narrower registers
     - 30,476 (6,285)
     - 52.9%
     - -5.0
     - MAC branch to DFT product
   * - P3
     - TAPS 9
     - 31,115 (6,529)
     - 54.0%
     - -8.6
     - MAC branch to DFT product

Run P3 is what the later layout runs start from. In the CI run of commit
9468740 its stitched netlist was proved equal to the RTL with ``scan_en``
held low, and the early sign-off run passed its lock, placement (taps), sdc,
constrained and exceptions checks in both modes.
