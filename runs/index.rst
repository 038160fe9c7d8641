Runs
====

Every run below was made with ``make`` from the commit named, on 4 or 8 threads. Slack is from
``scripts/placed_slack.tcl`` on the placed database: wires estimated from placement, ideal clocks, both corners, 5%
derates and the specification's uncertainties. Hold at placement is before any hold repair. Area is the placement
report's design area (cells and SRAMs) and its utilization of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2), utilization
     - Record
   * - P1
     - ``bf_slice``
     - 856fb20
     - placement
     - -3.467
     - -218.32
     - -0.598
     -
     -
     - 1,946,131, 62% (1,950 x 1,650 um)
     - ``p1_p3_slice_placement.rst``
   * - P2
     - ``bf_slice``
     - 651557b
     - placement
     - -1.568
     - -47.69
     - -0.606
     -
     -
     - 1,872,558, 59% (1,950 x 1,650 um)
     - ``p1_p3_slice_placement.rst``
   * - P3
     - ``bf_slice``
     - c706bc5
     - placement
     - -0.196
     - -0.27
     - -0.601
     -
     -
     - 1,872,708, 49% (2,150 x 1,820 um)
     - ``p1_p3_slice_placement.rst``
