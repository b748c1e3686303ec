Run 8: outline at 54% and an SLVT clock tree (insertion attempt 2)
===================================================================

Run 7 built the trees from RVT BUFx12 cells and lifted each root with BUFx4
stages until the mean arrival reached 300 ps at TT. Its sinks came out at
430 to 474 ps at SS and 225 to 248 ps at FF on ``clk_smp``, so the window of
250 to 350 ps was missed by 124 ps at SS and 25 ps at FF. The cause is the
cell delay, which makes up nearly all of the insertion and moves by a factor
of 1.45 from TT to SS and 0.75 to FF for RVT.

Two things changed for this run, both in ``flow/settings.tcl`` and
``flow/cts.tcl``:

- The core was derived again from run 7's final area (10,800 um2 of cells,
  taps and macros) at 54%: 179.28 x 112.05 um, a die of 21,366 um2.
- The tree and its lift stages are SLVT (BUFx12f and BUFx16f in the tree,
  BUFx24 at the root, BUFx4 in the lift). In the kit's tables an SLVT
  buffer's delay moves by a factor of about 1.6 between SS and FF, against
  1.8 to 1.9 for RVT. The lift now stops when the mean of the SS and FF
  arrivals reaches 300 ps, so that the two ends of the window are missed by
  about the same amount, instead of aiming at TT.

The layout was rebuilt from the floorplan and routed through the ECO stage
(``make reports``, about 6 minutes on 8 threads).

::

  corner clock      sinks     min    mean     max   skew
  ss     clk_smp     6036   354.1   362.5   369.5   15.3
  ss     clk_fab      153   368.3   373.9   376.4    8.1
  tt     clk_smp     6036   271.8   277.2   285.7   13.8
  tt     clk_fab      153   287.7   290.8   293.1    5.4
  ff     clk_smp     6036   225.0   230.7   241.5   16.5
  ff     clk_fab      153   241.4   245.6   249.3    7.9

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - run 8
   * - ``clk_smp`` sinks at SS / FF (ps)
     - 430 to 474 / 225 to 248
     - 354 to 370 / 225 to 242
   * - ``clk_fab`` sinks at SS / FF (ps)
     - 401 to 430 / 215 to 229
     - 368 to 376 / 241 to 249
   * - SS minus FF at the mean, ``clk_smp`` (ps)
     - 215
     - 132
   * - skew, worst corner (ps)
     - 45
     - 17
   * - setup at SS, flow's report (ps)
     - +19.5 (sign-off)
     - +18.3
   * - hold at SS / TT / FF, flow's report (ps)
     - +31.6 / +18.8 / +11.7 (sign-off)
     - +31.1 / +18.6 / +11.6
   * - hold buffers
     - 7.4%
     - 6.3%
   * - utilization after the ECO stage
     - 57.0%
     - 53.5%

The miss at SS fell from 124 to 26 ps, and the FF end stayed about 10 to
25 ps short. The tree's skew fell too, and with the FF arrival no later than
before, hold on the sample inputs needs fewer buffers. What is left is the
spread between SS and FF, 132 ps at the mean against the 100 ps that the
window allows, and nearly all of it is still cell delay. Global routing
ended with no overflow and detailed routing with no violation. Sign-off was
not run on this layout; the figures are from the flow's reports on the ECO
stage's extracted parasitics.
