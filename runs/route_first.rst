First routed layout
===================

Run ``route-c188119`` took the RTL of commit 983d1b1 (the link and
local-output fixes) through the whole committed flow of commit c188119 with
``make gds`` on 8 threads: synthesis, floorplan, scan insertion, placement,
clock trees with ``flow/cts.tcl``, global route with repair, detailed route,
fill and GDS. The whole sign-off command then ran on the result
(``signoff run signoff/etu.toml``, out folder ``build/signoff/etu``), and so
did every check of the project's own.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (h:mm:ss)
     - peak memory
     - result
   * - global placement
     - 0:02:24
     - 1.4 GB
     - 13,502 scan flops on 16 chains of 842 and 843
   * - clock trees and repair
     - 0:08:14
     - 2.1 GB
     - clk_cfg delayed by 16 buffers to 8.8 ps under clk_core; setup -54.8 ps,
       hold +2.6 ps (placement parasitics)
   * - global route and repair
     - 0:12:46
     - 2.4 GB
     - overflow 0 (M2 43.4%, M3 36.8%, M4 37.3%, M6 36.8%); setup -48.5 ps,
       TNS -1,097.7 ps over 77 endpoints, hold +3.7 ps
   * - detailed route
     - 1:52:51
     - 26.8 GB
     - 17,965, 3,412, 2,298, 90 and 0 violations after iterations 0 to 4
   * - fill, final report, GDS
     - 0:03:48
     - 2.6 GB
     - ``6_final.odb``, ``6_final.gds``, ``6_final.v``, ``6_final.spef``

Detailed routing took most of the run and 27 GB. The first iteration alone
took about 35 minutes.

Setup at the ports
------------------

Every setup miss from the clock tree on starts at ``local_out_ready``, whose
budget is 500 ps against the registers' mean clock arrival::

   Startpoint: local_out_ready (input port clocked by clk_core)
   Endpoint: u_local_out.gen_lane[1].u_queue.u_gate_1.u_cell
             (rising clock gating-check end-point clocked by clk_core)
     0.5 1419.6 ^ u_local_out.gen_lane[1].u_queue.u_gate_1.u_cell/CLK (ICGx1_ASAP7_75t_L)
   -51.1 1338.5   library setup time
   -54.8   slack (VIOLATED)

A clock gate's clock pin arrives about 200 ps before the registers behind it
and the gate needs 50 ps of setup, so an enable that waits for a late input
cannot be met. Commit 3856d49 takes ``local_out_ready`` off every clock-gate
enable (20 gates in the old RTL). The same flow through the clock trees on
that RTL (run ``cts-3856d49``, ``build/flow_fix``) gave -8.4 ps of setup
after repair, TNS -19.0 ps, against -54.8 ps and -550.7 ps. That RTL has not
been routed yet.

Scan shift simulation
---------------------

``make scan-sim`` first failed on the final netlist::

   scan_shift: chain 1 length 843 failed 406 of 843 bits
   scan_shift: chain 2 length 843 failed 433 of 843 bits

The check simulates without delays. The clk_cfg tree now has 16 more
buffers than the phase-3 tree of clk_core, and in a zero-delay simulation
each buffer is one more event step, so a flop on the shorter tree changed its
output before its neighbour on the longer one had sampled it. Static timing
of the same hop holds (shift mode, sign-off). The flop models of the check now
give their outputs 20 ps of delay, and all 16 chains pass
(13,486 bits unloaded). The self-test's broken chain still fails.

Results
-------

The sign-off figures and verdicts are in the README. Not judged by this run:
the capture-mode timing at sign-off's own parasitics (the project's check
read the flow's SPEF), and the RTL of commit 3856d49 in layout.
