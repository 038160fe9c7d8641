Run C10
=======

Run C10 is the third whole run of the power work of release 1.2 and the first with the mends of the top's pairing
order and of the crossings' behaviour under a reset of one side. It was made in a fresh clone with ``build`` a link to an empty cache folder, at 8 threads
for every ORFS step, in two ``make`` calls on the same build folder:

.. list-table::
   :header-rows: 1

   * - Commit
     - Call and what it built
   * - 63a4245
     - ``make -k -j1 bf_slice-views NUM_CORES=8`` (06:12 to 07:52): the slice from its RTL to its final GDS, its
       extraction and its timing views and abstract
   * - 820c204
     - ``make -k -j2 signoff NUM_CORES=8 SIGNOFF_CORES=8 SLICE_SIGNOFF_CORES=5 SIGNOFF_ARGS=--record`` (from 08:21):
       no slice stage rebuilt, since none of their inputs differ between the two commits (the stage hashes matched);
       the top from its RTL to its final GDS, ``signoff run`` on each level and the project's own checks

The clone was moved on from 63a4245 only after the first call had ended. Two earlier second calls were stopped in the
top's clock tree stage, with the slice's sign-off beside them: at 6123211 (07:52 to 08:06) and at 1f68f2a (08:07 to
08:20); the cause and the fix follow.

Top placement and the pairing unit
----------------------------------

The pairing unit (bb700bb) decided on a mask bin 0 in the cycle of its acceptance. On the top's placement of 6123211
the mask port drove that logic over about 2 mm from the corridor mouth to the top's logic (budget 6.3 ns of the
11.428 ns period outside the block). OpenSTA on ``3_place.odb`` with placement parasitics:

.. code-block:: text

   Startpoint: mask_valid (input port clocked by clk)
   Endpoint: u_pairing.mask_count[7]$_DFFE_PN0P_
     6.300    6.300 ^ input external delay
     1.139    7.928 v _20831_/Y (sg13g2_nand2_2)
     ... 20 x sg13g2_buf_1 (rebuffer) ...
                  -0.572   slack (VIOLATED)
   u_cdc.status_pending[3]  -0.36   (through frame_discarded)

1f68f2a formed the decisions for each of the four frame numbers from the registers and let the port select among
them; the flow's placement repair still ended at -0.321 ns (``u_pairing.masked[1]``: the port drove 0.41 pF to its
input buffer, and the decision's last gate 0.24 pF back to the flops, 1.1 ns each). 820c204 registers the accepted
beats of both ports and takes every decision a cycle later on both, which keeps the order of acceptance. Its
placement repair ended at +0.034 ns with no endpoint failing, and the global route's at +0.035 ns (margin 0.15 ns).

Verdicts
--------

.. code-block:: text

   bf_slice, --record (make signoff):
     figures: bench_bin_cycles=2890 synth_cells=47380 die_area_um2=3.913e+06 core_area_um2=3.8487e+06
              cell_area_um2=8.8669e+05 wire_length_um=2.3739e+06 power_mw=15.676 period_ns=11.428
              setup_slack_ns=0.18401 hold_slack_ns=0.030156 timed_endpoints=27940 exceptions=1 excepted_endpoints=0
     SIGNOFF PASS bf_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   bf_slice, --release (clone of fc04fc9, --out build/signoff/bf_slice.release):
     PASS  record       15 of 15 items passed, 0 s
     SIGNOFF PASS bf_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figeac_bf, --record (make signoff, 820c204), stopped after the routing check:
     ERROR routing      5 of 6 items passed, 3456 s
           error rules: openroad had not finished after 30 minutes (patience = 3 triples every time-out)
   figeac_bf, --record (signoff run by hand in the same clone at 9ef6b92, patience 6, 10:52 to 12:51):
     PASS  routing      6 of 6 items passed, 4472 s
     PASS  mutants      2 of 2 items passed, 5374 s
     PASS  drc          3 of 3 items passed, 7094 s
     figures: bench_bin_cycles=2890 bench_cycles=1.8859e+05 synth_cells=15849 die_area_um2=2.4738e+07 ...
              power_mw=73.124 period_ns=11.428 setup_slack_ns=0.72386 hold_slack_ns=0.050534 ...
     SIGNOFF PASS figeac_bf: 30 passed; not applicable: frozen, rebuilt, faults, record
   figeac_bf, --release (clone of aed7efd, -j 8, --out build/signoff/figeac_bf.release, 3763 s):
     PASS  record       17 of 17 items passed, 0 s
     figures: the same as the second --record run's
     SIGNOFF PASS figeac_bf: 31 passed; not applicable: frozen, rebuilt, faults

The slice's figures are those of run C9 to the last digit: the slice's RTL, flow and scripts are C9's, and the tap
script's change after C9 takes the same buffers on this placement (``c8_c9_power.rst``).

The routing check of the first top run
--------------------------------------

The router's own check, run by sign-off on its reconstruction of the routed top with a grid of 37 um tiles, marked five
spots, each a same-net Metal Spacing of about 0.13 um where a short wire joins two vias (for example ``net5184`` on
Metal2 at 1742.78, 2239.59 um). Sign-off then checks again with a second grid (46.3 um), which did not end within 30
minutes while the slice's release run and the top's DRC shared the machine, so the check ended in an error and the
run's verdict could not be a pass. Run by hand on the same reconstruction and limited to 30 um boxes around the five
spots, the 37 um grid marks all five and the 46.3 um grid none; ``drt::check_drc`` on the flow's final database marks
none. The configuration now gives the top's tools six times their time-out (9ef6b92), and the second whole run of the
top's sign-off on the same databases passed the routing check (6 of 6) and every other.

Own checks
----------

Run in C10's clone on its final netlists and sign-off's extraction (the first top run's, the same layout): every one
passed and every bad-input run failed as it must.

.. code-block:: text

   check_floorplan (both levels): every PASS line, no FAIL; channels 39.8 um (limit 40.0)
   fourstate_sim: PASS bf_slice / PASS figeac_bf (RTL and final netlists)     fourstate_bad: fails, as it must
   cdc_resets: PASS                                                           cdc_resets_bad: fails (status, config), as it must
   scan_shift: PASS bf_slice, 4 chains / PASS figeac_bf, 21 chains           scan_shift_bad: fails, as it must
   flat_timing: PASS (func and shift, slow and fast)                          flat_timing_bad: fails, as it must
     func  slow setup inside_slices    0.184 ns  u_slice3/u_engine.u_sequencer.phase[3] -> ...phase[14]
     func  slow setup top              0.724 ns  u_beam.stage1_w[3] -> u_beam.high_ri[23]
     func  fast hold  inside_slices    0.030 ns  ...u_noise_exponent.diagonal_sum[3] -> ...meta3_speech
     func  fast hold  top              0.042 ns  stft_valid -> u_pairing.stft_body
   clock_report: PASS                                                         clock_report_bad: fails, as it must
     func  slow clk insertion from the port, worst    4.511  limit 5.1
     func  slow clk skew, flat over 29465 registers   0.601  limit 0.7
     func  slow u_slice0..3 insertion from its clock pin, worst  2.510 to 2.530  limit 2.7
     func  slow u_slice0..3 skew over 6631 registers  0.442  limit 0.5
     func  slow top hold buffers 0.031, each slice 0.030  limit 0.10
   tm2_spacing: PASS figeac_bf (74 TopMetal2 polygons)                        tm2_spacing_bad: fails, as it must
   power_sources: the committed feed points are the routed top's              power_sources_bad: fails, as it must
   report_figures: PASS (ir_drop_pct 0.034 slice, 0.213 top; utilisation_pct 51.007)

Pictures of C10's final GDS at both levels (``make pictures PICTURE_RUN=c10`` in C10's clone):
``runs/bf_slice_c10_routed.png`` and ``runs/figeac_bf_c10_routed.png``; the top's is the layout that both of its whole
sign-off runs read.

Power
-----

Sign-off's power check on the workload (typical corner, func, 87.5 MHz, ``test=workload``), tallied by
``make power-tally POWER_TALLY_RUN=c10`` (``power_c10.rst``; release 1.1's ``power_c7.rst``):

.. list-table::
   :header-rows: 1

   * - Level
     - C7, release 1.1 (mW)
     - C10 (mW)
   * - ``bf_slice``
     - 23.546
     - 15.676
   * - ``figeac_bf``'s own cells
     - about 9.7
     - 10.42
   * - block
     - 103.86
     - 73.124 (70.4%)

The slice's classes are C9's (``c8_c9_power.rst``). The top's own cells rose by about 0.7 mW with the pairing unit
and its port registers, against the 25.7 mW that the target left below release 1.1's figure.

Release runs and hand-off views
-------------------------------

On C10's build folder, without rebuilding a stage:

* ``signoff run signoff/figeac_bf.toml --release -j 8 --out build/signoff/figeac_bf.release`` from a clone of aed7efd,
  which holds C10's figures of both levels in ``runs/signoff.csv``: ``SIGNOFF PASS figeac_bf: 31 passed`` in 63 min,
  with the bench's runs at 131 s in all, the kit's extra DRC rules left out (a release of over 10,000 cells) and
  the same figures as the second ``--record`` run. With the slice's release run above, both levels pass the release
  bars on C10.
* ``make -k -j1 handoff integration-tables NUM_CORES=4`` in C10's clone at b6514a5 (the stage hashes matched, so no
  stage ran again): 21 files in ``build/handoff`` with their manifest, and the generated tables of the chip integration
  notes written into the clone. They are not committed: release 1.2 is not made (no tag), so ``doc/generated`` and the
  chip integration notes stay release 1.1's (run C7).
