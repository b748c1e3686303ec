Runs 3 and 4: port buffers
==========================

Run 2 failed the electrical check on four ports that met logic with no
buffer between. Setup repair had taken out the buffers that synthesis put
there while it rebuilt the logic behind them. Run 3 (57849a1) gave every
port that reaches logic a BUFx4 at the pin before repair, and kept every
port repeater with ``set_dont_touch``.

A port left on a renamed net
----------------------------

Run 3 moved each port to a new net and left the logic on the old one,
which kept the port's name. The written netlist joins a net to the port of
the same name, so every buffered output became a loop, and sign-off's
equivalence, RTL and power checks failed::

  FAIL  equiv        fail loops: only in the final netlist: the loop through ring_in_ready,
                     the loop through ring_out_valid, the loop through trc_tlast ... and 300 more
  ERROR power        the workload test=workload fails on the final netlist: BENCH FAIL,
                     after: ERROR: watchdog after 80.0 us

We stopped that sign-off run once these showed. In run 4 (7af5f3a) the
port keeps its net and the logic moves to the new one. The finish stage now
stops when a port sits on a net of another name, and it failed as it should
on run 3's database::

  port trc_tvalid is on net port_net_trc_tvalid
  Error: finish.tcl, 16 104 ports are on nets of other names

Result
------

Run 4 added 104 port buffers and passed the electrical check. The
``scan_in`` chain heads now miss on both sides, since the port buffer
alone takes about 45 ps of the 47 ps that the functional budget leaves.

.. list-table:: Scan chain heads in sign-off (ps)
   :header-rows: 1

   * - run
     - setup, func SS
     - hold, shift SS
     - hold, shift TT
     - hold, shift FF
     - port_buffers
   * - 2
     - +6.5
     - -51.3
     - -36.3
     - -29.5
     - 4 bare ports
   * - 4
     - -20.5
     - -15.6
     - -14.2
     - -13.4
     - pass

The RTL change of e31cc16, which landed before run 4, also cleared the
``config`` gate-level failure, so sign-off asked for its two pending rows to
be removed. That was the only reason for run 4's FAIL verdict.
