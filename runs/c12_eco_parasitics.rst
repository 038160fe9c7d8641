Run C12
=======

Run C12 is run C11 with the top's ECO made again at 29b6965, after run C11's flat clock report failed on flat skew
(``clk`` 0.724 ns, ``pclk`` 0.704 ns, limit 0.7 ns; record ``c11_antennas.rst``). It was made in C11's clone and build
folder, at 8 threads for every ORFS step:

.. list-table::
   :header-rows: 1

   * - Commit
     - Call and what it built
   * - 29b6965
     - ``make -k figeac_bf-eco NUM_CORES=8`` (16:06 to 16:27): only the top's ECO stage (its extraction of the routed
       base variant, the edit and its routing, the antenna step, the final report and GDS), since only that stage's
       hash changed; no slice stage and no earlier top stage was rebuilt
   * - 29b6965
     - ``make power-sources``, ``signoff run signoff/figeac_bf.toml -j 10 --record`` (16:27 to 17:36), then the
       project's own checks on the top, one target at a time

The slice is C11's (``SIGNOFF PASS bf_slice: 28 passed``, record ``c11_antennas.rst``); its databases, views and
sign-off report are the ones the top was built and judged on. The clone has no copy of the locked limits beside it, so
``lock`` is not applicable in its sign-off run; ``signoff lock`` in the working checkout passes.

Cause of C11's flat skew
------------------------

OpenSTA's ``read_spef`` drops every parasitic read or estimated before it. The top's ECO estimated from placement and
then read sign-off's extraction of the routed top, so the nets that the ECO had added were timed without wire. At the
head of ``u_slice1``'s clock chain a new ``sg13g2_dlygate4sd1_1`` drove 136 um of new wire, read as unloaded: 0.036 ns
of slew at its load in the ECO, 0.194 ns in sign-off's extraction of the result. The ECO balanced the slice clock pins
to 1.962 to 2.015 ns and sign-off read 1.981 to 2.275 ns. Read with the merged SPEF of 29b6965 (extraction for each net
with the same pins, placement estimate for each new or rewired net), C11's final top gives 1.974 to 2.222 ns.

``pclk``: on C11's routed top before its ECO, the 16 registers behind the clock gate of ``u_apb_regs.frames`` arrived
at 2.46 ns and the 38 registers without a gate at 2.86 to 3.17 ns (spread 0.710 ns). The ECO's gated-branch balance
ran for ``clk`` alone.

29b6965 merges the two readings (``flow/common/spef_merge.py``, ``flow/common/eco_parasitics.tcl``, from the top's
clock step on) and balances ``pclk``'s gated branches as ``clk``'s (``flow/figeac_bf/clock_eco.tcl``).

The ECO
-------

From its log (``6_0_eco.log``): ``pclk``'s 8 gated branches took 5 delay cells (branch means 2.811 to 3.039 ns, target
2.871 ns); the slice clock step took five rounds, ending with the pins at 2.182 to 2.226 ns and the top's registers'
mean at 4.410 ns (4.225 to 4.786 ns). The SPEF was merged 11 times, taking from the estimate 12 to 65 new nets and 6
to 27 nets with changed pins, and leaving out up to 8 nets that the ECO had removed.
Antenna repair added 14 diodes in three rounds; the antenna step found no net over a ratio.

Verdict
-------

.. code-block:: text

   figeac_bf (--record):
     figures: bench_bin_cycles=2890 bench_cycles=1.8859e+05 synth_cells=15849 die_area_um2=2.4738e+07
              core_area_um2=2.4342e+07 cell_area_um2=4.4721e+05 wire_length_um=2.4636e+06 power_mw=73.429
              period_ns=11.428 setup_slack_ns=0.91624 hold_slack_ns=0.061303 timed_endpoints=13583 exceptions=7
              excepted_endpoints=1124 max_delays_ns=11.428
     PASS  antenna      1 of 1 items passed, 174 s
     PASS  clocks       16 of 16 items passed, 315 s
     PASS  drc          3 of 3 items passed, 4120 s
     SIGNOFF PASS figeac_bf: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Other sign-off figures: clock-pin slew 97.17 ps (limit 150 ps, typical); port skew 0.132 ns (``clk``, limit 0.5) and
0.285 ns (``pclk``, limit 1.2) at the slow corner; IR drop 0.214%; mutants 30 of 30 and 15 of 20; coverage 98.0% lines
and 96.4% branches; gate-level simulation 18 of 18. The block draws 73.429 mW on the workload, 70.7% of release 1.1's
103.86 mW (``power_c12.rst``). ``runs/signoff.csv`` holds the top's figures from this run and the slice's from C11.

Own checks
----------

On C12's final top netlist, GDS and sign-off's extraction, with C11's slice:

.. code-block:: text

   func  slow clk insertion from the port, worst              4.831  limit 5.1
   func  slow clk skew, flat over 29465 registers             0.565  limit 0.7
   func  slow pclk insertion from the port, worst             3.192  limit 5.1
   func  slow pclk skew, flat over 94 registers               0.362  limit 0.7
   func  slow u_slice0..3 clock pin arrival                   2.251 to 2.282
   func  slow u_slice0..3 insertion from its clock pin, worst 2.494 to 2.513  limit 2.7
   func  slow u_slice0..3 skew over 6631 registers            0.438  limit 0.5
   func  fast clk skew, flat over 29465 registers             0.359  limit 0.7
   func  fast pclk skew, flat over 94 registers               0.188  limit 0.7
   hold buffers: 3.4% of the top's cell area, 3.0% of each slice instance's (limit 10%)
   clock_report: PASS
   clock_report_bad: the check fails on the bad input, as it must

``flat-timing`` passed: worst setup +0.189 ns (inside the slices, slow), top +0.916 ns; worst hold +0.021 ns (top,
fast, ``stft_valid`` to ``u_pairing.stft_body``), +0.040 ns inside the slices.

Also passed on C12's top: ``fourstate-netlist`` (both levels' final netlists), ``scan-shift`` (4 chains in the slice,
21 at the top), ``tm2-spacing`` (74 TopMetal2 polygons), ``report-figures`` (IR drop 0.061% and 0.214%, slice
utilization 51.145%) and the strict antenna check:

.. code-block:: text

   antenna_strict: figeac_bf: 31 rules judged, 0 markers
   antenna_strict: PASS figeac_bf

The own checks that read no layout of the top (``cdc-resets``, ``status-strobes``, the bad-input runs of the strict
antenna check) and the slice's strict antenna check ran on C11 (record ``c11_antennas.rst``) and in CI; they were not
run again on C12.

Picture: ``figeac_bf_c12_routed.png`` (``make pictures PICTURE_RUN=c12``; the slice's is C11's,
``bf_slice_c11_routed.png``).
