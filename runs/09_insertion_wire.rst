Run 9: a lift made of wire (insertion attempt 3)
================================================

Run 8 left 132 ps between the SS and FF arrivals of ``clk_smp``, nearly all
of it cell delay, against the 100 ps that the window of 250 to 350 ps
allows. The kit has one RC rule set, so wire delay is the same at every
corner. This attempt moves as much of the insertion as it can into wire.

The root of each clock gets a BUFx24 beside the port, and then waypoints:
BUFx24 cells at the corners of the die's far edge, first on the port's side
and then alternating, so that each cell drives a wire across most of the
die (150 to 220 um on M4 and M5). Waypoints go in while more than half a
cell delay is left to make up, and the last one is moved back along its
line from the port until the aim is met. The nets above the registers are
kept to M4 and M5 and lose the tree's double-spacing rule, so they carry
the most delay for their length. Each step below was judged after routing,
on the ECO stage's extracted parasitics, from ``make cts`` on run 8's
placement (about 5 minutes a step on 8 threads).

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - change
     - ``clk_smp`` SS / FF (ps)
     - what it showed
   * - a
     - two BUFx24 per lift (one at the port, one at the far corner)
     - 297 to 315 / 216 to 238
     - the routed lift came out 44 ps under its estimate
   * - b
     - lift wires without the double-spacing rule, tree skew bound 20 ps
     - 297 to 307 / 210 to 226
     - still 43 ps short, so the spacing rule was not the cause
   * - c
     - lift timed with 0.12 fF/um on M4 and M5, waypoint tour
     - 338 to 349 / 242 to 258
     - the estimate now held, but FF spread 16 ps against 11 at SS
   * - d
     - clock gates in SLVT, skew bound 10 ps, aim at the middle of the
       latest SS and earliest FF arrival
     - 317 to 332 / 236 to 246
     - the spread fell, and the lift came out 9 to 23 ps under the aim
   * - e
     - aim 17 ps over the target
     - 328 to 343 / 245 to 255
     - kept

Step a: the lift wires extract at 0.107 to 0.114 fF/um, against the
platform's 0.172 (M5) and 0.189 (M4) that the estimate used, so each long
wire's delay was read about 1.5 times too high. Taking off the spacing rule
raised them only to about 0.12 fF/um. From step c on, the lift is timed
with M4 and M5 at 0.12 fF/um.

Step c: per sink, at FF the 5,321 registers behind clock gates arrived at
243 to 255 ps and the 715 others at 255 to 263 ps, while at SS both groups
spread over the same 338 to 352 ps. The gates were RVT ICGx1 from
synthesis, whose delay moves more between corners than the SLVT tree's, so
a tree balanced at one corner splits at the other. They are now swapped to
the SLVT ICGx1 before the tree is built.

Step d: the router took parts of some lift wires up to M6 and M7, whose
resistance is about 40% lower, so the routed lift was 9 to 23 ps under its
estimate, 17 ps on ``clk_smp``. Step e aims that much higher.

Result
------

::

  corner clock      sinks     min    mean     max   skew
  ss     clk_smp     6036   328.3   336.7   342.8   14.5
  ss     clk_fab      153   325.2   330.6   334.8    9.6
  tt     clk_smp     6036   274.0   279.8   284.9   10.9
  tt     clk_fab      153   276.8   280.1   283.9    7.1
  ff     clk_smp     6036   245.2   250.3   254.9    9.7
  ff     clk_fab      153   252.5   254.7   258.8    6.3

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - run 8
     - run 9
   * - ``clk_smp`` sinks at SS / FF (ps)
     - 430 to 474 / 225 to 248
     - 354 to 370 / 225 to 242
     - 328 to 343 / 245 to 255
   * - ``clk_fab`` sinks at SS / FF (ps)
     - 401 to 430 / 215 to 229
     - 368 to 376 / 241 to 249
     - 325 to 335 / 253 to 259
   * - latest SS minus earliest FF, ``clk_smp`` (ps)
     - 249
     - 145
     - 98
   * - setup at SS, flow's report (ps)
     - +19.5 (sign-off)
     - +18.3
     - +2.1
   * - hold at SS / TT / FF, flow's report (ps)
     - +31.6 / +18.8 / +11.7
     - +31.1 / +18.6 / +11.6
     - +31.0 / +18.7 / +10.7
   * - hold buffers
     - 7.4%
     - 6.3%
     - 6.9%
   * - utilization after the ECO stage
     - 57.0%
     - 53.5%
     - 53.8%

``clk_fab`` now lies inside the window at every corner and every sink.
``clk_smp`` spans 98 ps from its latest SS sink to its earliest FF sink,
inside the 100 ps that the window allows, but it sits 5 ps low: with two
waypoints at the corners its lift reaches 305 ps on the estimate, 12 ps
short of the aim, and a third waypoint would add a whole cell delay (about
28 ps) and with it about 13 ps more spread between SS and FF. What limits
the window on ``clk_smp`` is therefore the cell delay left in its
seven-level tree and in the lift's three cells, and the 9 to 23 ps by which
the router's layer choice moves the lift from its estimate.

Global routing ended with no overflow and detailed routing with no
violation. Sign-off was not run on these steps; the final layout's figures
are in the run record that follows.
