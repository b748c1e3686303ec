Run 5: recorded sign-off
========================

Run 5 rebuilt every stage at commit 992b123, on the RTL of e31cc16, and ran
``make signoff SIGNOFF_ARGS=--record``. The flow took 7.5 minutes to the GDS
and the sign-off with the project's checks 22 minutes. Its only change from
run 4 is the clock target: estimated clock wires had read 10 to 25 ps slower
at TT than the extracted ones, so the root stages now aim 15 ps over 300 ps.

Verdict
-------

::

  OPEN  slack        32 of 36 items passed
        fail setup/func/SS: -0.055774 ns (at least 0), scan_in[2] to
             u_config_ring.staging[190]$_DFFE_PP_/SI; 7 of 13847 endpoints miss, by 0.3042 ns in all
        fail hold/shift/SS: -0.015248 ns ... 5 of 13831 endpoints miss
        fail hold/shift/TT: -0.015046 ns ... 7 of 13831 endpoints miss
        fail hold/shift/FF: -0.014839 ns ... 7 of 13831 endpoints miss
  SIGNOFF OPEN tsa (not signed off): 27 passed; open: slack

Every other check passed. Run 6 repeated ``make signoff`` at fe4b151 on the
same layout and gave OPEN with 28 checks passed, the record check among
them. Apart from the ``scan_in`` paths, the worst functional setup path at
SS has 8.3 ps to spare (from ``u_cordic.g_stage[2].state_q[16]``), and
functional hold has 31, 19 and 11 ps at SS, TT and FF. The router and the DRC
deck found nothing (the deck's 20,036 markers in rules that stock blocks
break are not judged). IR drop is 2.24% at 81.0 mW, the clock pin slew at TT
is 27.6 ps against 60, and the port registers lie within 9.2 ps of their
clock's mean.

.. list-table:: Effect of the clock target (sign-off figures)
   :header-rows: 1

   * - figure
     - run 4
     - run 5
   * - ``clk_smp`` mean arrival at TT (ps)
     - 282
     - 303
   * - ``clk_fab`` mean arrival at TT (ps)
     - 279
     - 301
   * - setup, func SS (ps)
     - -20.5
     - -55.8
   * - hold, shift SS / TT / FF (ps)
     - -15.6 / -14.2 / -13.4
     - -15.2 / -15.0 / -14.8
   * - hold-buffer area
     - 7.0% at most
     - 7.0%

The later tree costs the ``scan_in`` chain heads another 35 ps of setup.
Their functional budget counts from the mean ``clk_smp`` arrival, which
moved 31 ps later at SS, under a crossing bound that ignores clock latency. That class is listed as
it stands, since the fix lies in the chain order or in a functional scan
budget of its own.

The project's checks
--------------------

``scripts/hold_report.py`` prints a table for each corner and mode. The
figures below come from a rebuild of the same commit in a fresh clone,
which gave the same layout. In the run's own build folder a hold-buffer list
left from run 2 matched reused instance names and read 7.1%, and the report
stage now reads only the lists of its own build. At SS::

  shift at SS
    class          buffers  area um2  worst hold ps  failing
    cross-domain        12       1.0           75.6        0
    SRAM pins         1393     117.9          101.8        0
    scan              1812     147.0          -18.8        6
    other             1616     128.9           32.5        0
    hold buffers 394.8 um2 of 5677.4 um2 of standard cells, 7.0% against 8%

``scripts/clock_report.py``::

  corner clock      sinks     min    mean     max   skew
  ss     clk_smp     6036   413.0   432.9   442.4   29.4
  tt     clk_smp     6036   286.4   300.3   310.0   23.6
  tt     clk_fab      153   297.7   299.9   302.6    4.9
  ff     clk_smp     6036   214.0   225.1   234.5   20.5
  MISS  flow:clock_report:insertion/clk_smp/ss  sinks at 413 to 442 ps (listed)

``scripts/slvt_share.py`` and ``scripts/utilization.py``::

  cells 38801: RVT 24424, LVT 6089, SLVT 8288; SLVT share 21.4% against 35%
  core 174.096 x 108.810 um, outline 1.60:1 against 1.6:1; cells, taps and macros 10769 um2,
  utilization 56.8% against 54%

Each script was seen to fail on a bad input: hold buffers against 3,000 um2
of cells, a netlist with every cell turned SLVT, a DEF with the macros
alone, and a reports folder without FF::

  FAIL  flow:hold_report:area/tt  hold buffers are 12.4% of the standard cells
  FAIL  flow:slvt_share  100.0% of 38428 cells
  FAIL  flow:utilization  26.5%
  FAIL  clock report could not read .../ff/clock_latency.tsv: [Errno 2] No such file or directory

Left open
---------

- The ``scan_in`` chain heads in ``clk_ring``: setup in func mode and hold
  in shift mode, as above.
- Insertion at SS (413 to 442 ps) and FF (214 to 235 ps) lies outside 250 to
  350 ps, since the trees are built to 300 ps at TT.
- Hold buffers take 7.0% of the cell area against 8%, and the memory inputs
  take 30% of that. Hanging the memory clock pins one level higher in the
  register trees would arrive about one stage earlier and should shed most
  of those buffers, at some setup into the memories.
- Not checked: the memories have typical views only, so every path through
  them is an estimate; the DRC deck ran on 44 of the die's 216 windows; glitch
  power is left out.
