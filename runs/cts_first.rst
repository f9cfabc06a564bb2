First clock trees
=================

The clock-tree stage was first tried on a copy of the placed database of the
RTL before the link and local-output fixes (``DESIGN_CLOCKS`` = 12), with the
stock tree builder, ``SKIP_CTS_REPAIR_TIMING = 1`` and ``flow/cts.tcl``
sourcing the SDC again and repairing in both corners. Three attempts decided
the settings that the committed flow uses.

Hold margin
-----------

The first attempt used a hold margin of 15 ps and stopped in repair::

   [INFO RSZ-0046] Found 13290 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 12676 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Nearly every scan input was short. With ``scan_en`` left free in the flow,
each chain hop from a flop's output to the next flop's SI pin has one wire and
no logic, about 15 ps at FF, and neighbours in a chain often sit under
different clock gates, whose subtrees differ by tens of ps. A margin of 15 ps
made every hop a violation. The worst figure, -407 ps, came from the second
cause below.

Fix: a hold margin of 5 ps, and the hold cells ``HB1xp67`` to ``HB4xp67``
freed for repair (the platform's ``*xp*`` pattern bars them).

Port delays counted from zero
-----------------------------

The second attempt left -572 ps of hold at the configuration inputs, with
long chains of hold buffers on ``cfg_wvalid`` and its neighbours::

   Startpoint: cfg_araddr[1] (input port clocked by clk_cfg)
      0.0    0.0   clock network delay (propagated)
      0.0    0.0 ^ input external delay
   ...
   -572.4   slack (VIOLATED)

The input delay carried no clock latency. Two causes were found, each shown in
a session of its own on the tree database:

* ``func.sdc`` holds ``test_mode`` low before it takes the port budgets, and
  OpenSTA passes no clock edge through a clock gate whose enable is held at 1.
  Every register sits behind a capture gate, so the reference pin that
  ``at_mean_arrival`` returned carried no clock. With both pins free the same
  SDC gave ``u_sync_cfg.stage1_reg$_DFF_P_/CLK`` and a latency of 329.8 ps at
  FF on the input.
* OpenSTA keeps an input delay with a reference pin beside the one of the
  placement SDC without it, and hold takes the smaller.

Fix: ``func.sdc`` leaves both pins free when the flow sets
``::etu_test_pins_free``, and ``flow/cts.tcl`` removes every port delay before
it sources the SDC again. Sign-off reads ``func.sdc`` as it stands.

clk_cfg tree
------------

The tree builder balances each clock on its own. The 68 registers of
``clk_cfg`` had a mean arrival of 231.9 ps at SS against 595.8 ps for the
13,000 of ``clk_core``, whose trees carry the balancing buffers of about 250
clock gates. In shift the ``clk_cfg`` tree carries ``scan_clk3`` beside the
phase-3 tree, so the two must agree within 20 ps. ``flow/cts.tcl`` now
delays the tree after its mux by a chain of ``BUFx4`` until the means agree.

Results
-------

.. list-table::
   :header-rows: 1

   * - attempt
     - setup WNS after repair
     - hold WNS after repair
     - hold buffers
     - clk_core minus clk_cfg at SS
   * - margin 15 ps
     - -46.6 ps
     - -390.1 ps (stopped by RSZ-0060)
     - 12,676
     - 364 ps
   * - margin 5 ps, HB cells, clk_cfg balanced
     - -47.9 ps
     - -572.4 ps at the cfg inputs
     - 35 more, after long chains at the inputs
     - -13.4 ps after 16 buffers
   * - and port delays from a clocked register
     - -27.7 ps
     - +1.7 ps
     - 4,250
     - -13.4 ps after 16 buffers

The setup misses left after repair all start at ``local_out_ready``, whose
budget is 500 ps against the registers' mean arrival, and end at clock-gate
enables: a gate's clock pin arrives about 200 ps before the registers behind
it and the gate needs 50 ps of setup. The third attempt's hold buffers took
6.11% of the standard-cell area (``make hold-buffers``), under the 8% bar.
These were placement-parasitics figures on the trial database and were not
carried to routing.
