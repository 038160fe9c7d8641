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

``signoff run signoff/bf_slice.toml -j 8`` was started on this database. When this record was written it had
reported these checks; the kit's extra DRC rules, slack, structure and the project checks were still running, and their
result is not claimed here.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants, sdc, constrained, exceptions
     - pass
   * - placement, macros, grid, antenna, routing, parasitics, corners, clocks
     - pass
   * - equiv, rtl, crossings, gatesim, power, lvs
     - pass
   * - ir
     - pass, 0.04% worst drop on VDD fed over the slice's own pins (limit 1.5%)
   * - electrical
     - fail: 7 pins over the slew limit in func at the slow corner, worst 2.924 ns against 2.507 ns on
       ``u_cov_update.u_datapath`` registers

The ``func`` timing reports of that run show setup and hold met at both corners, with a worst hold slack of 0.43 ns at
the fast corner. The slew misses sit on long nets of the covariance datapath that the post-tree repair left alone.
