Run 18: the 1.333 GHz grade closed at its cause
===============================================

The trial of run 17 built release 1.5's RTL at ``clk_smp`` 750 ps and
``clk_fab`` 1500 ps. After the tree 89 ends failed, in two classes only:
45 from the commutator's delay line through the multiplier into the MAC's
product registers (-45.3 ps) and 24 inside a CORDIC iteration (-25.0 ps),
with a few from the MAC into the DFT. Repair closed them by moving 22,706
cells to another Vt. This run takes the classes at their cause, in the
order of the plan: the registers at the ends of the paths first, then
pipeline registers in the RTL. Each idea was judged on the class tables
after detailed placement and after the tree (``make class-paths``), on
builds of its own at 8 threads from synthesis on. The last build is
release 2.0 (run 19, ``runs/19_release.rst``).

Registers at the ends of the paths
----------------------------------

Synthesis gives each register its Vt and drive, and the layout never let
repair size a register (``SDF*`` is barred). We keep that bar after the
tree, because a register's clock pin is a load of the tree and the tree
stage balances the registers' arrivals into the insertion window and, on
the port registers, into sign-off's window of 5% of the period (37.5 ps on
``clk_smp`` at 750 ps). A later swap would move those arrivals with no
stage left to balance them again. So the rule now acts once, at detailed
placement, before the tree is built (``flow/dplace.tcl``): every register
that launches or captures a path with less than 40 ps of setup slack there
takes SLVT, and a launching one with four loads or more also takes the
next drive. The trial's CORDIC register with four loads at 90.6 ps clock
to output is of that kind. Placement was left alone, since the wires of
the failing paths carried 2 to 11 ps.

On release 1.5's RTL (revision 6 alone) the rule moved 453 registers to
SLVT, 39 of them to the next drive, and took detailed placement from
-5.1 ps to +10.7 ps. After the tree 10 ends failed at -11.3 ps, against the
trial's 89 at -45.3 ps and release 1.5's 48 at 833 ps (build A below).

Pipeline registers
------------------

After the tree 149 ends still lay within 20 ps of the clock: 77 into the
MAC (38 from the delay line), 44 into the DFT and 28 inside the CORDIC.
The plan gives each of the two classes a register:

- MAC. The latency stays if the tap select moves into the commutator's
  registers. The select of the MAC's multipliers is radix-4 Booth: six
  digits of each 12-bit tap pick 0, 1 or 2 times the coefficient. The
  commutator now encodes the digits from the line stage ahead of each tap
  and registers them beside the tap on the same edge, so they always
  match the tap, and the MAC sums the six selected multiples (288 more
  registers at TAPS 9).
- CORDIC. The trial's worst stage held iterations 4 and 5. They now take a
  stage each, and the other six stages keep two, since 14 iterations in 8
  stages always leave six stages of two. Every result is one cycle later,
  so the arbiter loads the frame tags a cycle later too.

Frames start on a ``clk_smp`` edge that meets a ``clk_fab`` edge and
records leave on ``clk_fab`` edges, so the added stage moves the live
record latency by 0 or 2 cycles. The record was written on the edge at 36,
itself a ``clk_fab`` edge, and is now written on the edge at 37, between
two ``clk_fab`` edges. The ``clk_fab`` edge at 38 reads it either way, so
the latency stays at 42 cycles, which the bench measures at 0.833, 0.800,
0.750 and 0.700 ns. The history hold-back still falls on the edge at 36,
now through the tracker's early strobe (``record_next``) where the write
strobe did it before. A copy with the write strobe alone, or with no
hold-back, fails the bench. ``doc/plan.rst`` gives the derivation. The
CORDIC's results are bit-identical to release 1.5's, one cycle later,
over 359,676 random and edge-case inputs in a separate comparison. Both
changes keep the module ports of ``tsa``.

Builds compared
---------------

Each build starts from synthesis, so every path is mapped again. Slack is
setup at SS in func mode from ``make class-paths``, with ideal clocks at
placement and propagated from the tree on. The final figures of A and D
are on the layout tool's own extraction, those of E on the new one (see
below).

.. list-table::
   :header-rows: 1

   * - build
     - synthesis: cells, SLVT
     - placement before / after the rule (ps), registers moved
     - after the tree: worst / TNS (ps), failing
     - within 20 ps after the tree
     - final: worst (ps), SLVT, hold buffers (um2)
   * - run 17 trial, release 1.5's RTL
     - 33,584, 20.4%
     - -28.8 (no rule)
     - -45.3 / -525.9, 89
     -
     - +12.7, 21.2%, 264.8
   * - A, release 1.5's RTL
     - 33,430, 20.9%
     - -5.1 / +10.7, 453
     - -11.3 / -40.6, 10
     - 149
     - +13.0, 20.3%, 303.4
   * - B, A and the Booth digits
     - 34,119, 14.8%
     - -15.3 / -3.6, 517
     - -27.7 / -442.7, 53
     - 263
     - not built
   * - C, A and the CORDIC split
     - 32,476, 17.2%
     - -22.0 / +4.9, 502
     - -16.3 / -111.5, 17
     - 222
     - +10.1, 19.0%, 286.9
   * - D, both (release 2.0's RTL)
     - 34,281, 14.5%
     - -33.1 / -2.1, 476
     - -16.4 / -52.0, 10
     - 164
     - +7.3, 18.4%, 297.6
   * - E, D with the new extraction
     - the same as D
     - the same as D
     - the same as D
     - the same as D
     - +17.0, 18.4%, 297.6

.. list-table:: The two classes after the tree (worst in ps, ends failing, ends within 20 ps)
   :header-rows: 1

   * - build
     - delay line into the MAC
     - inside the CORDIC
     - MAC into the DFT
   * - run 17 trial
     - -45.3, 45
     - -25.0, 24
     - -13.3, 6
   * - A
     - -2.1, 1, 38
     - +11.7, 0, 28
     - +7.2, 0, 17
   * - B
     - +2.3, 0, 49
     - -3.9, 7, 93
     - -27.7, 27, 50
   * - C
     - -13.7, 5, 96
     - +2.9, 0, 47
     - +7.0, 0, 17
   * - D
     - +1.5, 0, 37
     - -16.4, 6, 68
     - -5.0, 3, 21

Synthesis maps the whole design again for each RTL, and paths that no
change touched moved by up to 35 ps between builds. The MAC into the DFT
went from +7.2 ps in A to -27.7 ps in B though neither unit's sums
changed, so one build's class table judges a change only within those
limits. What holds across the builds:

- The register rule did most of the work: 89 failing ends became 10, at
  a cost of about 450 SLVT registers.
- The Booth digits leave the delay line's class with no failing end in B
  and D, and failing in A and C (-2.1 and -13.7 ps).
- The CORDIC split clears the two stages it made. In D no end of
  iterations 4 or 5 lies within 20 ps, and the near ends are in the
  two-iteration stages, ``g_stage[5]`` (iterations 6 and 7) the worst at
  -16.4 ps with 10 to 13 ps of wire.
- Synthesis needs fewer SLVT cells for the same clock: 14.5% with both
  changes against 20.9% without. After repair the share is 18.4% against
  20.3%, while leakage stays (668 against 669 uW at SS), since the 356 new
  registers leak too.

Both changes keep the latency and the ports, and D meets the plan's aim
with 10 failing ends after the tree, so release 2.0 takes both. Ends
within 20 ps of the clock after the tree remain in every class (164 in D):
at this period a path of two CORDIC iterations or a 14 x 12 multiply with
its adder tree fills the cycle, and only more stages would clear them. We
stop here, because each further stage costs latency or hundreds of
registers and repair closes what is left. **The RTL of release 2.0 is
frozen at commit** ``7ccc295``.

Repair's power recovery (``repair_timing -recover_power``) was tried on D's
ECO database at setup margins of 10 and 2 ps, with and without
``-match_cell_footprint``, and changed no cell.

Extraction
----------

Finding I5 asked why the flow's extraction gave the clock lift nets about
20% more capacitance than sign-off's. The layout tool's extractor and
OpenROAD's, which sign-off runs, read the same DEF with the same rules
file and still differ: the layout tool reads 9.7% more capacitance on
signal nets, 13.4% on other clock nets and 20 to 25% on the lift nets
(29.59 against 24.67 fF on ``clk_fab``'s wire into its root), all of it to
ground, with resistance within 1%. Neither input nor setting explains it.
OpenROAD on the flow's own ``11_eco.def`` gives sign-off's SPEF net for
net, and the layout tool on sign-off's DEF still gives 29.79 fF. Coupling
threshold (0 to 5 fF), context depth (2 to 10), the exact and pairs modes,
LEF resistance and the obstructions leave the lift at 29.0 to 29.6 fF. On
10 um test wires the two agree on a lone wire (0.672 against 0.670 fF) and
on two nets side by side, but a net folded into two legs 96 nm apart reads
1.081 against 0.811 fF. The router lengthens the lift nets in such turns,
61 um of them on ``clk_fab``'s wire, and about 63% of its extra
capacitance comes from them, 28% from the supply grid.

On build A the flow's SS setup was below sign-off's on each of the 100
worst func-mode ends at 750 ps, by 2.0 to 8.6 ps (mean 4.5 ps). The
flow's timer on sign-off's SPEF reads sign-off's slack within -0.09 to
+0.03 ps on all 100, so the whole gap is parasitics. The lift is shared
by launch and capture and nets out, and the gap is in the data paths'
cell delays (mean -3.2 ps) and clock to output, from about 10% more load.
Setup was thus pessimistic, as run 15 had said. Hold was not: on build D
sign-off read +1.1 ps on the shift-mode path from ``u_reset_smp``'s
synchronizer into ``u_config_ring.u_smp_reset_sync.stage1`` at FF, where
the flow read +30.8 ps. In shift mode one scan clock drives both trees,
and the flow read the ``clk_smp`` lift 10 ps slow and the ``clk_ring``
lift 19 ps fast, which both favour hold on that path. With sign-off's SPEF
the flow's timer reads +1.15 ps.

The flow now extracts the routed layout with OpenROAD and sign-off's
rules and cut resistances (``flow/extract.tcl``, called wherever the
trim, ECO, report, view and hand-off stages extract). The trim and ECO
stages then see sign-off's parasitics, and build E is D with that change
alone. Sign-off then reads +8.0 ps of hold and +17.0 ps of setup on E,
and the flow's hold at FF (+8.05 ps) equals sign-off's (+8.04 ps).
``make setup-compare`` sets the flow's SS setup beside sign-off's, end by
end (see run 19).

What was not done
-----------------

- No build was repeated with another seed or thread count, so the spread
  that synthesis gives one RTL is not measured, only that between RTLs.
- The ends within 20 ps of the clock after the tree were not cleared, and
  no further stage was added (see above).
- Build B was not taken past the tree, and build C was built from a copy
  of the RTL with revision 5, which changes only the ID's tie cells.
- The CORDIC comparison over 359,676 inputs was a bench of its own outside
  the project, and is not kept. The project's bench covers the CORDIC at
  four periods. Since release 2.1, ``make cordic-check`` (in CI) compares
  the CORDIC with the reference model's ``cordic()`` over 358,122 inputs
  and sees a copy with one iteration's shift changed fail, so the
  comparison against release 1.5 itself is not repeated but the split
  CORDIC's results are checked against the model.
- Shift mode and the TT and FF corners were compared with sign-off only
  for hold, on the worst ends each check reports.
