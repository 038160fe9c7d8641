Routed slice, run R1
====================

R1 carried the placed slice of P3 (commit c706bc5) through the stock clock tree, global and detailed routing, the final
report and the GDS (``make bf_slice-route`` does the same from a clean build). It was run to see whether the floorplan,
the grid and the outline hold up at full size before the clock design is written.

.. code-block:: text

   [INFO CTS-0036]  inserted 103 delay buffers
   [INFO RSZ-0046] Found 587 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 719 hold buffers.
   Total          1996927        324653           16.26%             0 /  0 /  0
       Completing 100% with 0 violations.
   finish report_worst_slack
   worst slack max 0.56

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Run time (6 threads)
   * - clock tree
     - stock builder, clusters of 8, 103 delay buffers
     - 2 min
   * - global route
     - no overflow, 16% of the resources; utilization 51.7% (913,244 um2 of cells, 1,076,448 um2 of SRAM)
     - 5 min
   * - detailed route
     - 0 violations after the router's iterations
     - 30 min
   * - final report
     - worst setup slack +0.56 ns and worst hold slack +0.47 ns with the flow's extracted parasitics; longest clock
       arrival at a register 2.26 ns
     - 5 min

The utilization after the tree, repair and global route lands at 51.7%, which confirms the outline derived in the
design plan. The clock tree is the stock one: the SRAMs are not clocked early and the insertion and skew have not been
measured by the project's own clock report, so the clock targets stay open. The whole sign-off run of this database is
recorded separately once it has finished. The picture of the routed slice is ``bf_slice_r1_routed.png``.

Whole sign-off run
------------------

``signoff run signoff/bf_slice.toml -j 8`` ran on this database in 47 minutes (DRC with the kit's extra rules took
most of it). The run read an earlier pending list whose rows named every layout check, so those checks reported
"nothing fails under the pending row" and the list was narrowed after it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants, sdc, constrained, exceptions, goals
     - pass
   * - placement, macros, grid, antenna, routing, parasitics, corners, clocks, drc (main and extra rules), lvs
     - pass
   * - equiv, rtl, crossings, gatesim, power (23.7 mW on the workload)
     - pass
   * - ir
     - pass, 0.04% worst drop fed over the slice's own pins (limit 1.5%)
   * - structure
     - ``test_mode`` is an unread input of the slice; now allowed with its reason (structure passes on rerun)
   * - slack
     - setup -0.117 ns on 1 of 13,651 endpoints (func, slow); hold -0.055 ns on 10 endpoints into ``u_weights``
       ``A_DIN`` (fast)
   * - electrical
     - slew 6 pins over (worst 2.924 ns against 2.507 ns, ``u_cov_update.u_datapath``); SRAM ``A_DOUT`` loads up to
       96.45 fF against 64 fF; one clock buffer with fanout 16 against 8
   * - record
     - no ``runs/signoff.csv`` yet

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.1168 ns (at least 0), u_engine.u_sequencer.op_yc_address[2]$_DFF_P_/Q to
        u_engine.u_mac_lane.s2_b_word[15]$_DFF_P_/D; 1 of 13651 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.054569 ns (at least 0), u_engine.u_scratch.g_v[3].value[28]$_DFF_P_/Q to
        u_sram_ports.u_weights.u_sram/A_DIN[60]; 10 of 13651 endpoints miss

The remaining misses belong to the clock and repair work that the plan asks for and the stock flow does not do: early
SRAM clocks, a fanout limit of 8 on every tree net, and load and slew repair on the SRAM outputs and the covariance
datapath after the tree.
