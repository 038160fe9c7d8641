Run C11
=======

Run C11 builds both levels with antenna diodes at the edges of the slices and of the SRAMs (``ANTENNA_BLOCK_MASTERS``,
``flow/common/block_antennas.tcl``) and is the first run judged by the strict antenna check (``make antenna-strict``:
the kit's antenna deck, changed so that a driver or diode protects a gate only from the metal that joins it, on the
final GDS with the SRAMs' and slices' insides). It was made in a fresh clone with ``build`` a link to an empty cache
folder, at 8 threads for every ORFS step, in three calls on the same build folder:

.. list-table::
   :header-rows: 1

   * - Commit
     - Call and what it built
   * - 6fcfb3f
     - ``make -k -j2 signoff NUM_CORES=8 SIGNOFF_CORES=8 SLICE_SIGNOFF_CORES=5 SIGNOFF_ARGS=--record`` (05:38 to
       07:29): the slice from its RTL to its final GDS (1,050 diodes at its global route) and its sign-off, which
       failed its clocks check (below); the top's synthesis to global route beside it, stopped there
   * - 185726e
     - the same call (07:30 to 09:30): the slice's ECO again (no earlier slice stage rebuilt: their hashes matched)
       and its sign-off, SIGNOFF PASS; the top from its synthesis to its ECO (596 diodes at the edges of the slices and
       SRAMs at its global route), whose sign-off failed its antenna check (below); stopped there
   * - 4305e9c
     - ``make -k figeac_bf-eco NUM_CORES=8`` (the top's new ECO step ``figeac_bf-eco-antenna``, its final report and
       GDS), then ``make power-sources`` and ``signoff run signoff/figeac_bf.toml -j 10 --record`` (09:43 to 10:55);
       then the project's own checks, one target at a time

The clone has no copy of the locked limits beside it, so ``lock`` is not applicable in its sign-off runs; ``signoff
lock`` in the working checkout passes (``LOCK PASS``).

Two failures and their fixes
----------------------------

Slice clock-pin slew (call 1). The ECO's skew trim gave the early registers of one clock net one ``sg13g2_buf_2``
placed at the first of them, however far apart they stood: ``skew_buf513915`` drove four registers over 336 um of
wire, and sign-off read

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 725 s
           fail slew/func/typ_1p20V_25C: 164.54 ps (at most 150), u_engine.u_sequencer.op_subtract$_SDFF_PN0_/CLK; 4 of 6631 pins over

185726e moves every load of a skew buffer that stands more than 150 um from it, or beyond its eighth load, to a skew
buffer of its own beside it (``split_skew_buffers`` in ``flow/common/eco.tcl``; ten registers moved in this slice).
The slice's sign-off then read 103.46 ps at worst.

Top antenna (call 2). Three rounds of ``repair_antennas`` in the top's ECO left one clock-net pin,
``u_dispatch.g_config[2].value[3]`` CLK on ``clknet_2_0_0_u_dispatch.g_config[2].config_clk``, at a Metal2 ratio of 343
(limit 200), with their five diodes placed about 390 um from it; sign-off's antenna check failed on it. 4305e9c adds
the step ``figeac_bf-eco-antenna`` (``flow/common/eco_antenna.tcl``), which puts a diode beside each pin that
``check_antennas`` still reports and routes that net again: one diode, no fault left.

Verdicts
--------

.. code-block:: text

   bf_slice (call 2, --record):
     figures: bench_bin_cycles=2890 synth_cells=47380 die_area_um2=3.913e+06 core_area_um2=3.8487e+06
              cell_area_um2=8.9201e+05 wire_length_um=2.3733e+06 power_mw=15.675 period_ns=11.428
              setup_slack_ns=0.18945 hold_slack_ns=0.039814 timed_endpoints=27940 exceptions=1 excepted_endpoints=0
     SIGNOFF PASS bf_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figeac_bf (call 3, --record):
     figures: bench_bin_cycles=2890 bench_cycles=1.8859e+05 synth_cells=15849 die_area_um2=2.4738e+07
              core_area_um2=2.4342e+07 cell_area_um2=4.4706e+05 wire_length_um=2.4632e+06 power_mw=73.402
              period_ns=11.428 setup_slack_ns=0.92051 hold_slack_ns=0.056288 timed_endpoints=13582 exceptions=7
              excepted_endpoints=1122 max_delays_ns=11.428
     PASS  antenna      1 of 1 items passed, 222 s
     PASS  drc          3 of 3 items passed, 4019 s
     SIGNOFF PASS figeac_bf: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Other sign-off figures: clock-pin slew 103.46 ps (slice) and 97.17 ps (top) against 150 ps at the typical corner; slice
skew 0.417 ns, slice port skew 0.264 ns, top port skew 0.398 ns (``pclk``); static IR drop 0.0615% (slice) and 0.214%
(top); slice utilization 51.15%; mutants 29 of 30 and 16 of 20 (slice), 30 of 30 and 15 of 20 (top); coverage 97.7%
lines and 96.9% branches (slice), 98.0% and 96.4% (top); gate-level simulation 24 of 24 (slice) and 18 of 18 (top).
The block draws 73.402 mW on the workload, 70.7% of release 1.1's 103.86 mW (``power_c11.rst``). ``runs/signoff.csv``
holds both levels' figures from these runs.

Strict antenna check
--------------------

``make antenna-strict`` on both final GDS files (the kit's deck with the three run-time edits, every one verified):

.. code-block:: text

   antenna_strict: bf_slice: 31 rules judged, 0 markers
   antenna_strict: PASS bf_slice
   antenna_strict: figeac_bf: 31 rules judged, 0 markers
   antenna_strict: PASS figeac_bf

Own checks
----------

Run on C11's final netlists, GDS and sign-off's extraction: ``fourstate`` (RTL and netlists of both levels),
``cdc-resets``, ``status-strobes``, ``antenna-strict-bad``, ``scan-shift`` (4 chains in the slice, 21 at the top),
``tm2-spacing`` (74 TopMetal2 polygons), ``power-sources-bad``, ``check-floorplan`` (39.8 um channels) and
``flat-timing`` passed, and each bad-input run failed as it must. ``flat-timing``: worst setup +0.189 ns (inside the
slices, slow), worst hold +0.002 ns (top, fast, ``scan_in[20]`` to ``slice_scan_in[15]``), +0.040 ns inside the slices.

``clock-report`` FAILED on flat skew at the slow corner, in both modes:

.. code-block:: text

   func  slow clk insertion from the port, worst              4.779  limit 5.1
   FAIL func  slow clk skew, flat over 29465 registers             0.724  limit 0.7
   func  slow clk skew within the top                         0.566
   func  slow pclk insertion from the port, worst             3.192  limit 5.1
   FAIL func  slow pclk skew, flat over 94 registers               0.704  limit 0.7
   func  slow u_slice0 clock pin arrival                      1.999
   func  slow u_slice1 clock pin arrival                      2.275
   func  slow u_slice2 clock pin arrival                      2.167
   func  slow u_slice3 clock pin arrival                      1.981
   func  slow u_slice0..3 insertion from its clock pin, worst 2.494 to 2.513  limit 2.7
   func  slow u_slice0..3 skew over 6631 registers            0.438  limit 0.5
   func  fast clk skew, flat over 29465 registers             0.399  limit 0.7
   func  fast pclk skew, flat over 94 registers               0.317  limit 0.7
   hold buffers: 3.3% of the top's cell area, 3.0% of each slice instance's (limit 10%)

``clock-report-bad`` failed on its bad input, as it must. ``report-figures`` passed (IR drop 0.061% and 0.214%, slice
utilization 51.145%).

Pictures: ``bf_slice_c11_routed.png``, ``figeac_bf_c11_routed.png`` (``make pictures PICTURE_RUN=c11``).
