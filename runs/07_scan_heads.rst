Run 7: scan chains start and end in clk_smp
===========================================

Runs 2 to 6 left one class of failing paths: ``scan_in`` into the SI pin of
the first flop of seven chains that started in ``clk_ring``. In func mode
those paths fell under the 833 ps ``clk_smp`` to ``clk_ring`` bound with the
300 ps scan budget counted from the mean ``clk_smp`` arrival, which left the
port buffer and the wire about 30 ps at SS, and shift-mode hold repair could
not pad them without breaking that setup.

The stitching now orders each chain as a third of its ``clk_smp`` flops,
then its ``clk_ring`` flops, the next third of ``clk_smp``, its ``clk_fab``
flops and the last third, so every chain starts and ends in ``clk_smp`` and
``scan_in`` is an ordinary ``clk_smp`` input with 533 ps for its path. Chains
now pass up to four lockup latches. The layout was rebuilt from the stitching
stage (5 minutes) and timed by sign-off's slack, electrical and clocks
checks, with ``--record`` for their figures.

::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 6
     - run 7
   * - setup, func, SS (ps)
     - -55.8 (7 endpoints)
     - +19.5
   * - hold, func, SS / TT / FF (ps)
     - +31 / +19 / +11
     - +31.6 / +18.8 / +11.7
   * - hold, shift, SS / TT / FF (ps)
     - -15.2 / -15.0 / -14.8
     - +31.6 / +18.8 / +11.7
   * - hold buffers (own report)
     - 7.0%
     - 7.4%
   * - utilization, final layout
     - 56.8%
     - 57.0%

The project's own checks on the same layout::

  scan              1897     154.6           11.9        0     (hold report, FF)
  hold buffers 420.0 um2 of 5707.2 um2 of standard cells, 7.4% against 8%
  ss     clk_smp     6036   429.6   448.8   474.2   44.6
  tt     clk_smp     6036   299.4   311.8   329.7   30.2
  ff     clk_smp     6036   225.2   233.9   247.9   22.7
  cells 39173: RVT 25248, LVT 7898, SLVT 6027; SLVT share 15.4% against 35%
  utilization 57.0% against 54%
  8 of 8 chains pass (scan shift simulation)

Global routing ended with an overflow of one track on one gcell edge (runs 1
to 6 had none), and detailed routing with no violation.

Not run on this layout: the rest of the full sign-off (DRC, LVS, routing,
power, IR drop, gate simulation, equivalence, crossings and the record of
their figures). Run 6's layout passed all of them, and the change touches
only the scan order and the repair that follows, so the next full
``make signoff`` is expected to confirm them. The final utilization now lies
just past 54 +- 3 and is listed, together with the insertion at SS
and FF.
