Clean runs C3 to C6
===================

Each run is ``make -k -j2 signoff NUM_CORES=8 SIGNOFF_CORES=8 SLICE_SIGNOFF_CORES=5`` from a fresh clone, with
``build`` a link to an empty cache folder, at 8 threads for every ORFS step, as for C1 and C2 (``c1_c2_clean_run.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it is
     - Outcome
   * - C3
     - e9d17ff
     - the whole ``make signoff`` from an empty folder
     - both levels built to GDS; slice SIGNOFF PASS; top FAIL clocks (two clock pins at 202.69 ps, limit 150)
   * - C4
     - cea7b7f, then e3e4c39
     - C3's clone and build, the top's ECO run again by ``make figeac_bf-eco`` for each fix, and sign-off's
       ``--only`` groups on the result (no whole sign-off run)
     - cea7b7f: the same two pins at 202.69 ps; e3e4c39: clocks 16 of 16, slack 39 of 39, electrical, antenna
   * - C5
     - cea7b7f
     - the whole ``make signoff`` from an empty folder
     - stopped in the slice's detailed route, once C4 showed that cea7b7f did not mend the slew; no results
   * - C6
     - e3e4c39
     - the whole ``make signoff`` from an empty folder
     - both levels to GDS in 1 h 43 min; SIGNOFF PASS at both levels with the outline goals; every own check passes

Commits
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 6340d10
     - the antenna repair's 10% margin reaches the cumulative ratios (``antenna_margin.tcl``); the ECO repairs to the
       margin after its route
   * - e9d17ff
     - the slice's timing views on sign-off's extraction, one corner a session; flat timing on the cell Liberty that
       the flow and sign-off read; one antenna annotation for both abstracts (``lef_antennas.tcl``)
   * - cea7b7f
     - the top's clock ECO finds slew-bound nets by their clock pins and replaces a driver that lies beyond 150 um of
       all its loads (after C3; its diagnosis was wrong, see below)
   * - e3e4c39
     - the top's clock ECO holds every unchanged cell in place while its new cells are legalized (after C4)
   * - 8068fc6
     - after C6: ``clock_report.tcl`` writes each session's SDC into the run's work folder

C3
--

The flow built both levels to their final GDS in 1 h 44 min (stage times below). The first ``make`` was given
``SIGNOFF_ARGS="--record --release"``, which sign-off refuses (``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``), so both sign-off targets stopped at once and ``make -k`` went on with the
top's flow. The same ``make`` with ``SIGNOFF_ARGS=--record`` then ran both sign-off runs side by side; it rebuilt no
stage. Beside it, ``signoff run --release`` was run on the slice on its own (``--out build/signoff/bf_slice.release``).

.. code-block:: text

   bf_slice, --record:   SIGNOFF PASS bf_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                         figures: ... power_mw=23.546 ... setup_slack_ns=0.57699 hold_slack_ns=0.067844 ...
   bf_slice, --release:  SIGNOFF PASS bf_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figeac_bf, --record:  FAIL  clocks       14 of 16 items passed, 268 s
         fail slew/func/typ_1p20V_25C: 202.69 ps (at most 150), u_apb_regs.pready$_DFF_PN0_/CLK; 2 of 2958 pins over
         fail slew/shift/typ_1p20V_25C: 202.69 ps (at most 150), u_apb_regs.pready$_DFF_PN0_/CLK; 2 of 2958 pins over
                         make: *** [Makefile:26: signoff-figeac_bf] Killed

The top's run was then killed by the kernel's out-of-memory killer (7.9 GB of Python, beside the slice's run and its
DRC, a slice ``--release`` run and scratch timing sessions), before its DRC ended, so it has no verdict line. The
slack (39 of 39), electrical, antenna and power checks of the top had passed by then.

Cause of the slew. The two registers ``u_apb_regs.pready`` and ``pslverr`` hang on ``net5249``, driven by a repair
buffer (``wire5256``, ``sg13g2_buf_16``) 800 um away. On the base variant's extraction, which the ECO reads, their
clock pins had 91 ps at the typical corner and 126 ps at the slow one, under the ECO's 160 ps bound, so the ECO left
the net alone. The ECO's clock step then gave the net that feeds ``wire5256`` copies of its driver, one of them for
the group that held ``wire5256``'s input alone, so the copy stood on ``wire5256``; legalization pushed ``wire5256``
one row (3.78 um) aside, and the ECO routed its 800 um net again, now at 203 ps (wire capacitance 0.135 to 0.147 pF).

The first fix (cea7b7f) assumed that the net was typed as a signal and so unseen by the ECO; it is typed ``CLOCK``.
C4 reran the top's ECO with cea7b7f: 41 copies, 9 far drivers replaced, and the same two pins at 202.69 ps
(``signoff run --only clocks``). The second fix (e3e4c39) holds every cell that stands as it stood when the ECO began
(``FIRM``) around each legalization of the clock step, so that only added and resized cells move. C4 with e3e4c39:

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   figures: period_ns=11.428 setup_slack_ns=0.81622 hold_slack_ns=0.062851

Flat timing on C4's top (``scripts/flat_timing.tcl`` with sign-off's exports of those ``--only`` runs): every group
positive; worst setup +0.577 ns (inside the slices, slow), top +0.816 ns; worst hold +0.063 ns (top, fast), +0.068 ns
inside the slices (fast).

C6
--

C6 built both levels to their final GDS in 1 h 43 min from an empty folder, at e3e4c39, ran both sign-off runs
(``SIGNOFF_ARGS=--record``; the slice's beside the top's flow, the top's after it) and then every own check, with no
failure and no stamp written by hand. Its slice sign-off gave the same verdict and figures as C3's.

.. code-block:: text

   PASS  goals        2 of 2 items passed          (bench_bin_cycles 2890, die_area_um2 3.913e+06)
   figures: ... power_mw=23.546 ... setup_slack_ns=0.57699 hold_slack_ns=0.067844 ...
   SIGNOFF PASS bf_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  clocks       16 of 16 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 3316 s
   PASS  lvs          12 of 12 items passed
   figures: ... power_mw=103.87 ... setup_slack_ns=0.81622 hold_slack_ns=0.062851 ...
   SIGNOFF PASS figeac_bf: 30 passed; not applicable: frozen, rebuilt, faults, record

   check_floorplan bf_slice: all passed
   check_floorplan figeac_bf: all passed            (channels 39.8 um, limit 40.0)
   fourstate_sim: PASS bf_slice, PASS figeac_bf     (RTL and final netlists)
   scan_shift: PASS bf_slice, 4 chains
   scan_shift: PASS figeac_bf, 21 chains
   func  slow setup inside_slices    0.577 ns
   func  slow setup top              0.816 ns  (u_dispatch.done_valid[1] to u_dispatch.done_sent[0])
   func  fast hold  top              0.063 ns  (u_dispatch.g_config[3].value[6] to u_stft_in.state[0], SCD)
   func  fast hold  inside_slices    0.068 ns
   flat_timing: PASS
   func  slow clk insertion from the port, worst              4.387  limit 5.1
   func  slow clk skew, flat over 29388 registers             0.610  limit 0.7
   func  slow u_slice3 insertion from its clock pin, worst    2.437  limit 2.7
   func  slow u_slice0 skew over 6631 registers               0.442  limit 0.5
   func  slow top hold buffers, 15497 of 437380 um2           0.035  limit 0.10
   clock_report: PASS
   tm2_spacing: figeac_bf: 74 TopMetal2 polygons, 74 wider than 5.0 um
   tm2_spacing: PASS figeac_bf
   RESULT figeac_bf ir_drop_pct 0.054 (at most 1.5)
   RESULT bf_slice utilisation_pct 52.173 (at least 51.0, at most 53.0)
   report_figures: PASS

Each own check also failed on its bad input, as it must. Figures against C2 (the slice changed by the antenna
repair's margin alone):

.. list-table::
   :header-rows: 1

   * - Figure
     - C2
     - C6
   * - slice setup / hold slack (ns)
     - +0.585 / +0.066
     - +0.577 / +0.068
   * - top setup / hold slack (ns)
     - +0.419 / +0.049
     - +0.816 / +0.063
   * - flat timing worst setup / hold (ns)
     - +0.016 / +0.007 (kit's ``libs.ref`` Liberty)
     - +0.577 / +0.063 (platform's Liberty)
   * - top port skew ``clk`` / ``pclk`` (ns)
     - 0.138 / 0.426
     - 0.140 / 0.336
   * - top clock-pin slew, typical (ps)
     - 116.3
     - 114.4
   * - flat insertion / skew, slow (ns)
     - 4.398 / 0.616
     - 4.387 / 0.610
   * - top hold buffers (share of cell area)
     - 3.2%
     - 3.5%
   * - top placed cells, cell area (um2)
     - 22,778, 435,391
     - 22,925, 436,862
   * - power on the workload (mW)
     - 104.0
     - 103.9

The top's worst setup path moved from C2's ``u_beam`` path to a ``u_dispatch`` path. No single cause was traced for
the top's figures beyond the changed slice views, the antenna diodes and the clock ECO's copies (41 copies, 9 far
drivers replaced).

After C6, in its clone: ``make handoff`` wrote the 21 hand-off files; ``make integration-tables`` first failed
(``cannot write file build/scripts/clock_report/func_fast.sdc``: ``clock_report.tcl`` wrote its SDC to a fixed folder
that only ``make clock-report`` makes, and the tables were run before it), was mended in 8068fc6 (the SDC goes to the
run's work folder; the figures do not move) and then regenerated the chip integration notes' tables from C6.
``make pictures PICTURE_RUN=c6`` drew ``bf_slice_c6_routed.png`` and ``figeac_bf_c6_routed.png``, and a flat timing
run with ``FLAT_PATHS=1`` on the same inputs (the same RESULT lines as the own check's) gave ``c6_flat_timing.rst``.

Antennas: headroom before and after
-----------------------------------

The flow's repair margin now reaches the cumulative ratios (physical flow notes, section "Antennas"): for the length of
each ``repair_antennas`` the wrapper lowers every routing layer's cumulative area ratio in the database to 90% and
sets the kit's figure back before anything is checked or written. Nets above 90% of the cumulative ratio, counted by a
probe (``check_antennas`` on the final database of the flow with the ratio lowered to 90% in the session, then set
back; the kit's deck was not run, and the count is OpenROAD's, not sign-off's):

.. list-table::
   :header-rows: 1

   * - Level
     - C2
     - C3 and C6
     - Diodes the repairs inserted in C3 (C2)
   * - ``bf_slice``
     - 14 nets
     - 0 nets
     - global route 106 (90), detailed route 12 (6), ECO 0 (0)
   * - ``figeac_bf``
     - 41 nets
     - 0 nets
     - global route 64 and 139 at the slice edges, detailed route 78 in five rounds, ECO 18 in three rounds
       (C2 not counted)

No net breaks the rule itself at either level in any of these runs, and sign-off's antenna check passes at both
levels in C3 and C6.
The ECO's loop was meant to end when a round inserts no diode, but ``repair_antennas`` returns the session's count so
far, so the top's ECO ran all three rounds (16, then 1, then 1 diode); the slice's first round inserted none.

Slice views on sign-off's extraction
------------------------------------

Up to C2 the slice's timing views were written on the flow's own final extraction, which is nominal RC at every
corner, while sign-off times slow with maximum RC and fast with minimum RC (capacitance 1.12 and 0.88 times the
nominal). Written on C2's slice both ways, the fast view's hold checks at the slice inputs came out up to 36 ps lower
and its clock-to-output times up to 31 ps higher on the nominal extraction, which hides that much hold at the top; the
slow view's mean register arrival was 32 ps early (2.166 against 2.198 ns); the typical views were identical. The views
now read sign-off's extraction of the final slice, one corner a session (C3: mean register arrival 2.197 ns slow,
0.998 ns fast, 1.424 ns typical).

Flat timing and sign-off
------------------------

C2's flat timing read +0.016 ns of setup on ``u_beam.stage1_x[27]`` to ``u_beam.high_ri[23]`` where sign-off read
+0.419 ns on the same path and extraction. Traced on C2's databases: each cell on the path was 3 to 6% slower in flat
timing, with the loads' pin capacitance higher (0.0183 against 0.0168 pF on ``_14453_/Y``'s net, wire capacitance
equal). Flat timing read the kit's ``libs.ref`` Liberty (revision 0.1.4), which gives each input a capacitance range,
and the timer takes its upper end for setup; the flow and sign-off read the platform's copy (revision 0.1.3), whose
ranges are single points, with delay tables equal. With the platform's Liberty the flat run on C2 reads +0.419 ns,
equal to sign-off. Flat timing now reads the platform's Liberty (e9d17ff).

Stage times
-----------

Wall time of each step, from the stamps that ``make`` wrote (C3 from its start at 23:39:59, C6 from 02:18:34).

.. list-table::
   :header-rows: 1

   * - Step
     - C3 (s)
     - C6 (s)
   * - ``bf_slice-synth``
     - 38
     - 48
   * - ``bf_slice-floorplan``
     - 12
     - 14
   * - ``bf_slice-place``
     - 144
     - 145
   * - ``bf_slice-route-cts``
     - 63
     - 66
   * - ``bf_slice-route-grt``
     - 184
     - 189
   * - ``bf_slice-route-drt``
     - 944
     - 928
   * - ``bf_slice-route``
     - 299
     - 272
   * - ``bf_slice-eco-extract``
     - 64
     - 58
   * - ``bf_slice-eco-edit``
     - 478
     - 449
   * - ``bf_slice-eco``
     - 263
     - 290
   * - ``bf_slice-views``
     - 121
     - 131
   * - ``figeac_bf-synth``
     - 43
     - 51
   * - ``figeac_bf-floorplan``
     - 18
     - 21
   * - ``figeac_bf-place``
     - 201
     - 212
   * - ``figeac_bf-route-cts``
     - 448
     - 437
   * - ``figeac_bf-route-grt``
     - 1,091
     - 1,001
   * - ``figeac_bf-route-drt``
     - 567
     - 534
   * - ``figeac_bf-route``
     - 403
     - 435
   * - ``figeac_bf-eco-extract``
     - 36
     - 40
   * - ``figeac_bf-eco-edit``
     - 451
     - 427
   * - ``figeac_bf-eco``
     - 383
     - 433
   * - both levels to GDS
     - 6,251
     - 6,181
