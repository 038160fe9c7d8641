Clean runs C1 and C2
====================

Run C1 is ``make signoff`` from a fresh clone of commit 4f32e06 with ``build`` a link to an empty cache folder, at
8 threads for every ORFS step (``make -k -j2 signoff NUM_CORES=8 SIGNOFF_CORES=8 SLICE_SIGNOFF_CORES=5
SIGNOFF_ARGS=--record``). It built both levels from the RTL, passed the slice's sign-off and failed the top's on slew.
The cause was fixed in commit 993a699, and run C2 is the same command from a fresh clone of 993a699 on C1's build
folder. Make reran only what the fix changed (the top from placement on) and both sign-off runs, then the project's
own checks. C2 is therefore not a run from an empty folder. Its slice stages are C1's, whose inputs are the same
content at 993a699, and the slice's sign-off was run again in C2.

Commits
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 1eb6b53
     - outline goals in the locked limits, antenna repair margin, slice pin antenna data, the diodes at the slice edges
       after the top's global-route repair, route and ECO stages in resumable steps
   * - 4f32e06
     - ORFS and the own checks one step at a time under ``make -j2``, the slice's sign-off beside the top's flow
   * - 993a699
     - the retiming registers' tie cells move with them (the fix after C1)

C1
--

The slice came out byte for byte as run R4 (``5_1_grt.odb``, ``6_final.odb`` of both variants, the views), since
no slice net stood where the new antenna margin acts (see "Antennas" below). Its sign-off ended:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  goals        2 of 2 items passed
   N/A   lock         (no locked limits beside the clone, so nothing was compared)
   figures: ... setup_slack_ns=0.58465 hold_slack_ns=0.065914 ...
   SIGNOFF PASS bf_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock was compared in the working checkout instead, where the locked limits lie beside it (``signoff run --only
lock`` at both levels, 2 of 2 items each, and ``signoff lock``: LOCK PASS). A link beside the clean clone gave the
later runs their lock.

The top's sign-off failed one check:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst ANTENNA_48/A 2.898 ns (at most 2.507),
              slice_scan_out_q[6]$_DFF_P_/RESET_B 2.898 ns (at most 2.507)

The same two pins failed at the typical corner (2.591 ns) and in shift. The net is the tie-high of a retiming
register's reset pin. Global placement puts each of the 32 retiming registers' tie cells near the register, and the
top's global-placement hook then moves the registers to the channel mouths without them. The tie nets ran 1.8 to 4.6 mm (``slice_scan_in[11]``: 4,636 um from its tie cell), and T2
already read 2.394 ns on ``slice_scan_out_q[7]``. In C1 the router's antenna repair put a diode on such a net, which
took its slew over the limit. The hook now moves each register's tie cells with it (993a699): ``retiming: 32
registers moved to the channel mouths, 32 tie cells with them``. C1's top sign-off was stopped after this finding.

C2
--

C2 reran the top's placement, tree, routing and ECO and both sign-off runs. Both pass, with the outline goals:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  goals        2 of 2 items passed          die_area_um2 3.913e+06 (at most 3.913e+06)
   SIGNOFF PASS bf_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  antenna      1 of 1 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed, 3305 s
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed          die_area_um2 2.4738e+07 (at most 2.4738e+07)
   figures: ... power_mw=103.99 ... setup_slack_ns=0.41861 hold_slack_ns=0.048742 ...
   SIGNOFF PASS figeac_bf: 30 passed; not applicable: frozen, rebuilt, faults, record

The top differs from T2 in three inputs: the slice abstract carries antenna data, the diodes at the slice edges go in
after the global route's hold repair (which now keeps 296 buffers), and the retiming registers' tie cells move with
them. Placement from the global-placement hook on, the tree and the routing therefore differ, and so do the figures
below and in the clock report (flat insertion 4.481 to 4.398 ns, flat skew 0.603 to 0.616 ns, top hold buffers 2.9%
to 3.2%, flat timing setup +0.108 to +0.016 ns and hold +0.031 to +0.007 ns). No cause beyond these three was
traced for any single figure.

Both runs wrote ``runs/signoff.csv`` (``--record``). The slice's figures are R4's. The top's moved against T2 as
below. The worst top hold is now an output hold (``scan_out[17]`` from its retiming register at the fast corner).

.. list-table::
   :header-rows: 1

   * - Top figure
     - T2
     - C2
   * - setup slack, slow (ns)
     - +0.453
     - +0.419
   * - hold slack, worst over modes and corners (ns)
     - +0.053
     - +0.049 (``scan_out[17]``, output hold, fast)
   * - worst slew of a signal pin, slow (ns, limit 2.507)
     - 2.394 (a tie net)
     - below the limit at every pin (19 of 19 items)
   * - clock-pin slew, typical (ps, limit 150)
     - 134.5
     - 116.3
   * - port skew ``clk``, slow (ns, limit 0.5)
     - 0.285
     - 0.138
   * - cell area (um2)
     - 434,558
     - 435,391
   * - wire length (um)
     - 2,539,290
     - 2,442,732
   * - power on the workload (mW)
     - 103.9
     - 104.0

The own checks that ``make signoff`` ran after both sign-off runs, on C2's final netlists and sign-off's extraction,
all pass, and each failed on its bad input as it must:

.. code-block:: text

   check_floorplan: every item PASS at both levels (channels 39.8 um, limit 40.0; 21 chains traced)
   fourstate_sim: PASS bf_slice, PASS figeac_bf (RTL and final netlists)
   scan_shift: PASS bf_slice, 4 chains; PASS figeac_bf, 21 chains
   func  slow setup top              0.016 ns  u_beam.stage1_x[27]$_DFF_P_/Q -> u_beam.high_ri[23]$_DFF_P_/D
   func  fast hold  top              0.007 ns  beam_ready -> u_beam.beam_valid$_DFFE_PN0P_/D
   func  fast hold  inside_slices    0.031 ns  u_slice3/u_cov_update.u_datapath.tag_5[5]$_DFF_PN0_/Q -> ...
   flat_timing: PASS
   func  slow clk insertion from the port, worst              4.398  limit 5.1
   func  slow clk skew, flat over 29388 registers             0.616  limit 0.7
   func  slow u_slice3 insertion from its clock pin, worst    2.478  limit 2.7
   func  slow u_slice0 skew over 6631 registers               0.446  limit 0.5
   func  slow top hold buffers, 13750 of 435916 um2           0.032  limit 0.10
   clock_report: PASS
   tm2_spacing: PASS figeac_bf
   RESULT figeac_bf ir_drop_pct 0.048 (at most 1.5)
   RESULT bf_slice utilisation_pct 52.169 (at least 51.0, at most 53.0)
   report_figures: PASS
   end Fri Dec 25 22:02:40 UTC 2026 rc 0 wall 7675 s

Flat timing has less margin than in T2 (setup +0.108 and hold +0.031 ns there). The worst setup path is a top path
that sign-off, on the same extraction, reads at +0.419 ns. In flat timing its launch clock arrives at 4.104 ns and its
capture clock at 3.685 ns, with 0.290 ns given back as reconvergence pessimism (excerpts in ``c2_flat_timing.rst``).
The difference between the two timers on this path was not traced further. The hold path is an input port against
the top's budget. Both pass.

Findings of the closure
-----------------------

Stage stamps. Every stamp of C1 and C2 was written by ``make``. The route and ECO stages now run in steps with stamps
of their own (clock tree, global route, detailed route, final; extraction, edit, final), so a stopped run resumes at
the first step that did not finish. The inputs that each stage hashes are listed in the physical flow notes, section
"Make targets".

Hold repair at the top's global route. In T2 the repair spent 25 of its 30 minutes with
``u_collect.g_slice[2].u_rx.beat_valid`` at +0.061 ns against the 0.12 ns margin and kept one buffer. The register's
D net held the slice pin ``wgt_valid``, the register and an antenna diode beside it, 885 um from the pin. A hold buffer
between pin and register leaves the diode, and so the whole wire, on the pin's net, so the pin's slew rose (1.131 to
1.139 ns on T2's database, placement estimate) and the repair took the buffer back every time. With the diode off the
net the same buffer lowered it to 0.582 ns. The diodes at the slice edges now go in after the repair.

.. list-table::
   :header-rows: 1

   * - Global route of the top
     - T2
     - C1
     - C2
   * - stage time
     - 1,830 s
     - 1,626 s
     - 686 s
   * - hold repair
     - worst +0.061 ns against the 0.12 ns margin, 1 buffer kept
     - +0.120 ns (margin met), 286 buffers
     - +0.120 ns (margin met), 296 buffers
   * - diodes at the slice edges
     - 136, before the repair
     - 146, after it
     - 138, after it

This OpenROAD legalizes the whole design after every hold buffer, so the stage time follows the number of buffers
and the legalizer's work. In C1 the repair took about as long as T2's and kept its buffers. In C2 the whole stage
took 686 s. The ECO on sign-off's extraction then had no hold endpoint to repair in either run.

Antennas
~~~~~~~~

Sign-off's antenna check at the top, before and after the slice abstract carried antenna data:

.. code-block:: text

   T2:  PASS  antenna      1 of 1 items passed
              note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of bf_slice
   C2:  PASS  antenna      1 of 1 items passed          (0 nets break an antenna rule; no note)

The repair margin did not give the headroom it was meant to. OpenROAD applies ``-ratio_margin`` to the partial
ratios, and on the kit's metal layers only the cumulative ratio has a limit. ``repair_antennas -ratio_margin 10`` on
C1's final slice reported ``Found 0 antenna violations``. The gates near the limit were counted by a probe
(``check_antennas -verbose`` on sign-off's exported database, ratios divided by their limits; the kit's deck was not
run):

.. list-table::
   :header-rows: 1

   * - Level, run
     - Gate pins above 90% of a limit
     - Worst
   * - ``bf_slice``, R4 and C2 (the same layout)
     - 14
     - 99.8% (``_74397_/A``, Metal3, 199.56 of 200)
   * - ``figeac_bf``, T2
     - 54
     - 99.8% (``fanout3812/A``, Metal2, 199.69 of 200)
   * - ``figeac_bf``, C2
     - 44
     - 99.4% (``u_dispatch.g_config[0].value[13]`` clock pin, Metal2, 198.74 of 200)

No gate is over the limit at either level, and sign-off's antenna check passes, but the 10% headroom is not there.
Diodes of the project's own beside every gate above 90% of the cumulative limit, placed in the ECO, would give it;
they are not in this release.

Mutants and bench. See ``m1_mutants.rst``: top survivors 25 and 30 now have bench checks that kill them (survivor 1
was caught already), top mutants 30 of 30, slice 29 of 30. The bench was not shortened: no run repeats work that can
go without losing a check, and the new reset checks add about 105,000 cycles (1.78 M to 1.88 M cycles, 44 to 49 s).
These bench changes (f8f503d) are in C2's commit, so C2's top sign-off ran them: bench 12 of 12 (53 s in all),
mutants 30 of 30 and 15 of 20 in control logic, gatesim 16 of 16. C1 had run the earlier bench.

Stage times
-----------

Wall time of each step, from the stamps that ``make`` wrote (C1 from its start at 17:54:18, C2 from 19:54:45).

.. list-table::
   :header-rows: 1

   * - Step
     - C1 (s)
     - C2 (s)
   * - slice synthesis, floorplan, placement
     - 51, 13, 145
     - C1's
   * - slice tree, global route, detailed route, final
     - 67, 184, 974, 264
     - C1's
   * - slice extraction, ECO, final
     - 57, 425, 252
     - C1's
   * - slice views (three corners)
     - 58
     - C1's
   * - top synthesis, floorplan, placement
     - 40, 16, 293
     - C1's synthesis and floorplan, placement 285
   * - top tree, global route, detailed route, final
     - 397, 1,626, 552, 363
     - 488, 690, 469, 394
   * - top extraction, ECO, final
     - 31, 348, about 300
     - 33, 258, 368
   * - slice sign-off (beside the top's flow, 5 cores)
     - about 2,650
     - about 2,700
   * - top sign-off (8 cores)
     - stopped after the electrical check
     - 3,305 (drc, the last check)
   * - own checks
     - not reached
     - about 1,380 (floorplan check, then the own checks, ending at 22:02:40)

The slice's sign-off ran beside the top's flow (``make -j2``), so the two share the machine's cores.
