Run 2: first full sign-off
==========================

Run 2 rebuilt every stage from synthesis at commit 804ed98, on the RTL of
6faa4e5 (TAPS 9 and the reset change of the ring outputs), and ran the full
sign-off of both modes at SS, TT and FF. It took 7.5 minutes to the GDS and
17.5 minutes for the sign-off.

Verdict
-------

Twenty-five checks passed, among them routing, DRC, LVS, clocks, sdc,
constrained, exceptions, power and IR drop (2.2%). Four failed::

  FAIL  electrical   fail port_buffers: 4 ports meet logic with no buffer or pad between:
                     ring_in_valid, ring_out_ready, ring_out_valid, scan_in[2]
  FAIL  slack        fail hold/shift/SS: -0.051273 ns (at least 0), scan_in[2] to
                     u_config_ring.staging[23]$_DFFE_PP_/SI; 7 of 13833 endpoints miss
  FAIL  gatesim      fail synth/test=config: fails from seed3 ... ERROR ring: response
                     older than the next forwarded packet
  ERROR record       runs/signoff.csv has no row for tsa

Sign-off's hold figures matched the flow's own reports within 1 ps (-51.3
against -52.0 ps at SS), so the flow's timing can be trusted for the next
rounds.

Causes
------

The four bare ports had buffers from synthesis that setup repair took out
as it rebuilt the logic behind them. The repair stage now puts a BUFx4 at
every port that reaches logic and keeps every port repeater with
``set_dont_touch``.

The seven hold misses are the ``scan_in`` chain heads described in run 1.
The ``config`` gate-level failure shows on the synthesized netlist as well,
from the same random start, so it lies before layout and is left to the RTL
and bench.

The record check wants a row in ``runs/signoff.csv``, which the next full
run writes with ``make signoff SIGNOFF_ARGS=--record``.
