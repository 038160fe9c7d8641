Runs
====

Every run below was made with ``make`` from the commit named, on 4 to 8 threads (R3, T1, R4 and T2: see their records
for the stage stamps that were written again, and for T2's route stage, resumed by hand after a repeated global
route; C1 to C7 wrote every stamp by ``make``). Slack at placement is from
``scripts/placed_slack.tcl`` on the placed database: wires estimated from placement, ideal clocks, both corners, 5%
derates and the specification's uncertainties. Hold at placement is before any hold repair. Area is the placement
report's design area (cells and SRAMs) and its utilization of the core. Top figures rest on the abstract and timing
views of the placed slice, so they are estimates, and they time the top's own registers only.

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
   * - P4
     - ``figeac_bf``
     - c706bc5
     - global route
     - -8.000
     - -101.21
     - -0.588
     - 0
     -
     - 16,510,563, 68% (6,650 x 3,720 um)
     - ``p4_p5_top_placement.rst``
   * - P5
     - ``bf_slice``
     - 742e495
     - placement with setup repair
     - +0.091
     - 0.00
     - -0.601
     -
     -
     - 1,872,708, 49%
     - ``p4_p5_top_placement.rst``
   * - P5
     - ``figeac_bf``
     - 742e495
     - global route
     - -0.084
     - -0.24
     - -0.478
     - 0
     -
     - 16,512,447, 68%
     - ``p4_p5_top_placement.rst``
   * - R1
     - ``bf_slice``
     - c706bc5
     - GDS (stock clock tree)
     - +0.56 (extracted)
     - 0.00
     - +0.47 (fast)
     - 0
     - 0 (router)
     - 1,989,692, 51.7% after global route
     - ``r1_slice_routed.rst``
   * - R3
     - ``bf_slice``
     - ba1a0f3
     - GDS, designed tree, timing ECO; whole sign-off
     - +0.585 (sign-off)
     - 0.00
     - +0.066 (sign-off, fast)
     - 0
     - 0 (sign-off)
     - 2,007,858, 52.17%
     - ``r3_slice_routed.rst``
   * - T1
     - ``figeac_bf``
     - 4bacdc1
     - GDS, designed tree, timing ECO; whole sign-off
     - +0.991 (sign-off, views)
     - 0.00
     - +0.037 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 16,603,447 (cells and macros)
     - ``t1_top_routed.rst``
   * - R4
     - ``bf_slice``
     - 0a055d1
     - R3 rebuilt on the RTL of 0216df7: the same databases; whole sign-off
     - +0.585 (sign-off)
     - 0.00
     - +0.066 (sign-off, fast)
     - 0
     - 0 (sign-off)
     - 2,007,858, 52.17%
     - ``r4_t2_second_pass.rst``
   * - T2
     - ``figeac_bf``
     - 1f14980
     - GDS, clock balanced on sign-off's extraction in the ECO; whole sign-off
     - +0.453 (sign-off, views)
     - 0.00
     - +0.053 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 16,606,319 (cells and macros)
     - ``r4_t2_second_pass.rst``
   * - C1
     - both
     - 4f32e06
     - ``make signoff`` from an empty build folder: slice sign-off PASS (the same databases as R4); top sign-off
       failed the electrical check (two pins of a tie net at 2.898 ns slew, limit 2.507) and was stopped there;
       stage times in the record
     - slice +0.585 (sign-off)
     - 0.00
     - slice +0.066 (sign-off, fast)
     - 0
     - 0 (router)
     - slice 2,007,858, 52.17%
     - ``c1_c2_clean_run.rst``
   * - C2
     - both
     - 993a699
     - ``make signoff`` from a fresh clone on C1's build folder (top from placement on, both sign-off runs, own
       checks): SIGNOFF PASS at both levels with the outline goals, every own check passes; 7,675 s of wall time
     - slice +0.585, top +0.419 (sign-off, views); flat +0.016
     - 0.00
     - slice +0.066, top +0.049 (sign-off, fast); flat +0.007
     - 0 (global route of both levels)
     - 0 (router and sign-off)
     - slice 2,007,858, 52.17%; top 16,607,151 (cells and macros)
     - ``c1_c2_clean_run.rst``, ``c2_flat_timing.rst``
   * - C3
     - both
     - e9d17ff
     - ``make signoff`` from a fresh clone with an empty build folder: both levels to GDS (1 h 44 min); slice SIGNOFF
       PASS; top FAIL clocks (two clock pins at 202.69 ps, limit 150), its run then killed for memory
     - slice +0.577 (sign-off); top: slack 39 of 39 pass, figure not written
     - 0.00
     - slice +0.068 (sign-off, fast)
     - 0 (global route of both levels)
     - 0 (router); slice DRC passes, top's not finished
     - slice 2,007,984, 52.17% (cells and macros)
     - ``c3_c6_clean_runs.rst``
   * - C4
     - ``figeac_bf``
     - e3e4c39
     - C3's build, the top's ECO run again; ``signoff run --only clocks`` and ``--only slack,electrical,antenna``
     - top +0.816 (sign-off); flat +0.577 (inside the slices), top +0.816
     - 0.00
     - top +0.063 (sign-off); flat +0.063
     - (C3's)
     - (not run)
     - (C3's slice)
     - ``c3_c6_clean_runs.rst``
   * - C6
     - both
     - e3e4c39
     - ``make signoff`` from a fresh clone with an empty build folder: both levels to GDS (1 h 43 min), SIGNOFF PASS at
       both levels with the outline goals, every own check passes
     - slice +0.577, top +0.816 (sign-off, views); flat +0.577
     - 0.00
     - slice +0.068, top +0.063 (sign-off, fast); flat +0.063
     - 0 (global route of both levels)
     - 0 (router and sign-off)
     - slice 2,007,984, 52.17%; top 16,608,623 (cells and macros)
     - ``c3_c6_clean_runs.rst``, ``c6_flat_timing.rst``
   * - C7
     - both
     - 754d99f
     - ``make signoff`` from a fresh clone with an empty build folder: both levels to GDS (1 h 50 min), SIGNOFF PASS at
       both levels with the outline goals, every own check passes; ``signoff run --release`` passes at both levels on
       its databases (release 1.1)
     - slice +0.577, top +0.809 (sign-off, views); flat +0.577
     - 0.00
     - slice +0.068, top +0.063 (sign-off, fast); flat +0.063
     - 0 (global route of both levels)
     - 0 (router and sign-off)
     - slice 2,007,984, 52.17%; top 16,608,617 (cells and macros)
     - ``c7_release_1_1.rst``
   * - C8
     - ``bf_slice``
     - 774168c
     - ``make signoff`` from a fresh clone with an empty build folder, stopped in the top's route stage: slice to GDS,
       SIGNOFF PASS (29 passed), 17.857 mW against 23.546 mW in C7; its latest register clock 2.980 ns on sign-off's
       slow extraction (C7 2.595 ns), about 2.81 ns flat against the limit of 2.7 ns
     - +0.426 (sign-off)
     - 0.00
     - +0.033 (sign-off, fast)
     - 0 (global route)
     - 0 (router and sign-off)
     - 1,964,767 (cells and SRAMs)
     - ``c8_c9_power.rst``
   * - C9
     - both
     - 2e6b9ee
     - ``make signoff`` from a fresh clone with an empty build folder: both levels to GDS (1 h 34 min); slice SIGNOFF
       PASS (29 passed), 15.676 mW; top SIGNOFF FAIL (crossings, equiv, rtl, gatesim, electrical, power, ir, levels)
       on three faults of the flow's scripts and a race of the sign-off runs; flat clock report: slice insertion
       2.529 to 2.544 ns, flat insertion 5.333 ns and skew 1.012 ns over their limits
     - slice +0.184, top +0.705 (sign-off, views)
     - 0.00
     - slice +0.030, top +0.013 (sign-off, fast)
     - 0 (global route of both levels)
     - 0 (router and sign-off)
     - slice 1,963,137 (cells and SRAMs)
     - ``c8_c9_power.rst``
   * - C9a
     - ``figeac_bf``
     - 0d4caa6
     - trial from C9's placed top with C9's slice, by the flow's steps in variants of their own: top to GDS with the
       ECO, whole top sign-off: 29 checks pass, ``record`` fails on release 1.1's figures; block 69.294 mW
     - +0.821 (sign-off, views)
     -
     - +0.061 (sign-off, fast)
     - 0 (global route)
     - 0 (router and sign-off)
     - top 396,180 (cells)
     - ``c8_c9_power.rst``
   * - C9b
     - ``figeac_bf``
     - 6eece44
     - trial as C9a with the top's stock tree: flat clock report passes (insertion 4.520 ns, flat skew 0.628 ns);
       sign-off's power check alone: block 72.382 mW; no other sign-off check run
     -
     -
     -
     -
     -
     -
     - ``c8_c9_power.rst``
   * - C10
     - both
     - 63a4245 (slice), 820c204 (top), 9ef6b92 (top's second sign-off)
     - slice built from a fresh clone with an empty build folder, the top and both sign-offs in the same build folder
       at 820c204 (no slice stage rebuilt): slice SIGNOFF PASS (29 passed; ``--release`` 30 passed), 15.676 mW; top's
       first sign-off ended its routing check in a time-out, its second (9ef6b92, patience 6) SIGNOFF PASS (30
       passed), block 73.124 mW; own checks pass (flat insertion 4.511 ns, flat skew 0.601 ns, slices 2.510 to
       2.530 ns); top's ``--release`` from aed7efd SIGNOFF PASS (31 passed); ``make handoff`` 21 files
     - slice +0.184, top +0.724 (sign-off)
     - 0.00
     - slice +0.030, top +0.051 (sign-off, fast)
     - 0 (global route of both levels)
     - 0 (router and sign-off)
     - slice 1,963,140 (cells and SRAMs)
     - ``c10_release_1_2.rst``
   * - C11
     - both
     - 6fcfb3f and 185726e (slice), 185726e and 4305e9c (top)
     - ``make signoff`` from a fresh clone with an empty build folder, in three calls: slice SIGNOFF PASS (28 passed)
       after its ECO split the skew buffers whose loads stood apart (the first ECO failed clock-pin slew at 164.54 ps);
       top SIGNOFF PASS (29 passed) after the ECO's antenna step (the first top ECO failed antenna); strict antenna
       check 0 markers at both levels; own checks pass except the flat clock report (flat skew ``clk`` 0.724 ns and
       ``pclk`` 0.704 ns against 0.7 ns); block 73.402 mW
     - slice +0.189, top +0.921 (sign-off); flat +0.189
     - 0.00
     - slice +0.040, top +0.056 (sign-off, fast); flat +0.002
     - 0 (global route of both levels)
     - 0 (router and sign-off)
     - slice 51.15% utilization; top 447,065 um2 of cells
     - ``c11_antennas.rst``
   * - C12
     - ``figeac_bf``
     - 29b6965
     - C11's clone and build folder, the top's ECO stage again (merged parasitics, ``pclk``'s gated branches balanced),
       its sign-off and the own checks on the top: SIGNOFF PASS (29 passed); flat skew ``clk`` 0.565 ns, ``pclk``
       0.362 ns; strict antenna check and own checks pass; block 73.429 mW
     - top +0.916 (sign-off); flat +0.189 (inside the slices)
     - 0.00
     - top +0.061 (sign-off, fast); flat +0.021
     - (C11's)
     - 0 (router and sign-off)
     - top 447,210 um2 of cells, 23,738 placed cells
     - ``c12_eco_parasitics.rst``
