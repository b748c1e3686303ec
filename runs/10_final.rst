Run 10: final RTL, full sign-off from a clean checkout, release 1.0
===================================================================

Run 10 is commit ``c1ea415``: the final RTL, with the 28-bit stitching
offset, in the outline of run 8 and with the clock trees of run 9. It was
built from a fresh clone with an empty build folder::

    make signoff SIGNOFF_ARGS=--record     22 min 26 s on 8 threads
    make views                             39 s
    make sdc-check                         2 min 4 s

Of the 22 minutes, the flow from synthesis to the GDS took about 6.5 and
the sign-off command 15.4. ``--record`` wrote ``runs/signoff.csv``.

Sign-off
--------

::

  PASS  slack        36 of 36 items passed, 248 s
  PASS  clocks       16 of 16 items passed, 595 s
  PASS  drc          3 of 3 items passed, 715 s
        note: the deck ran on 46 of the die's 228 windows; --seed draws others
        note: 22104 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed, 359 s
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  ir           2 of 2 items passed, 869 s
  PASS  mutants      2 of 2 items passed, 746 s
  PASS  rtl          7 of 7 items passed, 922 s
        note: not a full proof: 585 of 20599 compare points rest on 20000 random cycles (u_channelizer.u_cordic.g_stage[2].state_q[35], ...)
  SIGNOFF PASS tsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of the command passed in both modes at SS, TT and FF. The
not-applicable ones have nothing to judge here: no frozen ECO, no antenna
rules in the kit, no rebuilt view, no hardened partition, no listed fault,
and a record that was written rather than compared.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - SS
     - TT
     - FF
   * - setup, func (ps)
     - +5.6
     - +198.9
     - +237.0
   * - hold, func and shift (ps)
     - +31.6
     - +18.9
     - +10.9
   * - setup, shift (ps)
     - +4,610.9
     - +4,702.6
     - +4,752.0

Power at the bench's workload is 82.1 mW, of which the memories' fixed
figures make 67.7 mW, and the static IR drop is 2.06% (14.4 mV) with the
supplies fed at the 17 M7 straps of each net. Both rest on the memories'
typical-only views and are estimates. The worst setup path at SS runs from
``smp_data[11]`` into its capture register. The worst hold in both modes at
every corner is a scan path into an SI pin, because the SI input keeps its
hold check with ``scan_en`` low, and the shift clock reaches the registers
through the same trees. Below the scan class, the two modes differ, which
shows that both were timed:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - worst endpoint
     - class
     - slack (ps)
   * - SS, func and shift
     - ``u_channelizer.u_commutator.line[112][2]/SI``
     - scan
     - 32.4
   * - SS, func
     - ``scan_out[0]``
     - port
     - 112.7
   * - SS, shift
     - ``u_reset_smp.u_sync.stage1/D``
     - port
     - 110.4
   * - TT, func and shift
     - ``u_channelizer.u_cordic.g_stage[6].state_q[28]/SI``
     - scan
     - 18.9
   * - FF, func and shift
     - ``u_hop_tracker.best1_difference[10]/SI``
     - scan
     - 11.3
   * - FF, func and shift
     - ``u_hop_tracker.in_magnitude[0]/D``
     - other
     - 15.9
   * - FF, func
     - ``trc_tdata[3]``
     - port
     - 34.8
   * - FF, shift
     - ``u_reset_smp.u_sync.stage1/D``
     - port
     - 35.6

The project's own checks
------------------------

::

  func at FF
    class          buffers  area um2  worst hold ps  failing  endpoints
    cross-domain        47       3.9           32.1        0         19
    SRAM pins         1216      99.6           16.3        0        498
    scan              1290      98.0           11.3        0       6527
    ports              667      56.8           34.8        0         99
    other             1930     151.0           15.9        0       6545
    hold buffers 409.3 um2 of 5756.8 um2 of standard cells, 7.1% against 8%

  corner clock      sinks     min    mean     max   skew
  ss     clk_smp     6048   322.0   328.8   335.2   13.2
  ss     clk_fab      153   331.0   335.4   337.6    6.7
  tt     clk_smp     6048   265.3   271.2   276.8   11.5
  tt     clk_fab      153   280.9   283.8   285.5    4.6
  ff     clk_smp     6048   235.9   241.5   246.7   10.9
  ff     clk_fab      153   255.6   257.5   259.9    4.3
  MISS  insertion/clk_smp/ff  sinks at 236 to 247 ps (listed)

  cells 39401: RVT 25062, LVT 8099, SLVT 6240; SLVT share 15.8% against 35%
  core 179.280 x 112.050 um, outline 1.60:1; cells, taps and macros 10852 um2, utilization 54.0%
  8 of 8 chains pass (scan shift simulation; chains 1, 4 and 6 invert)

The hold-buffer share is the same at every corner, since one set of
buffers serves all three, and it is 7.1% against 8%. The one miss is the FF
end of the ``clk_smp`` insertion, 14 ps under the window after the three
attempts of runs 7 to 9, and it stays listed in ``signoff/pending``. The
lift's estimate read 307.5 ps for the middle of the latest SS and earliest
FF arrival and the routed layout 285.6 ps, a larger error than in run 9
(10.6 ps), which confirms that the router's choice of layers, not the tree,
sets how well the middle can be placed.

Hand-off
--------

``make views`` wrote every view, and ``make sdc-check`` read both hand-off
SDCs back in OpenSTA without warning. On sign-off's own parasitics every
worst setup and hold slack lies within 1.9 ps of sign-off's:

::

  mode   corner check         hand-off   diff   same RC   diff  sign-off
  func   SS     setup              2.5   -3.1       5.6   -0.0       5.6
  func   SS     hold              32.4    0.8      31.6    0.0      31.6
  func   FF     hold              11.3    0.4      10.9    0.0      10.9
  shift  SS     hold              35.4    3.8      31.6    0.0      31.6
  shift  FF     hold              13.1    2.2      10.9    0.0      10.9
  PASS  SDC check: every session read without warning, and on sign-off's parasitics every figure lies within 5 ps of sign-off's

The hand-off column uses the views' own extraction, which reads setup at SS
3.1 ps lower. In shift mode it reads output hold up to 28 ps higher, because
OpenSTA passes no clock edge through the kit's clock gates with their test
pin held, so the registers behind them are not timed (see
``doc/integration.rst``).

``10_layout.png`` shows the routed block with its registers coloured by
unit, and ``10_clock_nets.png`` the clock nets over the macros, with the
lift wires along the top edge. Global routing ended with no overflow and
detailed routing with no violation.

The release bars were run afterwards on the same build, with the record
check against the renewed ``signoff.csv`` (16 min 41 s)::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

After the release run the bench gained the checks of review findings R16
and R18 (a stitching write that meets handoffs, in ``+test=handoff``, and a
new run, ``+test=restart``). The RTL and the layout did not change, and the
bench and its gate-level runs were timed again on run 10's layout::

  PASS  design       14 of 14 items passed, 40 s
  PASS  bench        17 of 17 items passed, 110 s
  PASS  gatesim      24 of 24 items passed, 258 s

What was not run: the DRC deck ran on the 46 windows that the command draws
by default, not on the whole die, and no other seed was drawn. The coverage
and mutant checks with the twelve runs were run outside this layout, on the
same RTL, and passed (29 of 30 and 19 of 20 mutants caught).
