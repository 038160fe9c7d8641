Release notes
=============

Each release is one commit whose flow built the databases, one run of ``make signoff`` and the release runs of
``signoff run --release`` on that run's databases. The README gives the current release; this page keeps the earlier
ones and the runs between them. Run records are in this folder (``index.rst`` lists every run).

Runs after release 1.1
----------------------

Release 1.2 was to bring the block's power on the same workload to at most 75% of release 1.1's 103.86 mW, about
78 mW, with every other target kept. The runs before C10 are recorded in ``c8_c9_power.rst``, with pictures of C9's
final layouts in ``*_c9_routed.png``; the levers and what was built of them are in the design plan, section "Power on
the workload".

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - slice power
     - slice
     - top
     - block power
   * - C7, release 1.1
     - 754d99f
     - 23.546 mW
     - SIGNOFF PASS
     - SIGNOFF PASS
     - 103.86 mW
   * - C8, whole run stopped after the slice
     - 774168c
     - 17.857 mW
     - SIGNOFF PASS; latest register clock 2.980 ns on its own extraction (C7 2.595), about 2.81 ns flat (limit 2.7)
     - not run
     - none
   * - C9, whole run
     - 2e6b9ee
     - 15.676 mW
     - SIGNOFF PASS; flat insertion 2.529 to 2.544 ns
     - SIGNOFF FAIL on three faults of the flow's scripts; flat insertion 5.333 ns (limit 5.1), flat skew 1.012 ns (limit 0.7)
     - none
   * - C9a, trial on C9's placed top, scripts of 0d4caa6
     - 0d4caa6
     - C9's
     - C9's
     - 29 checks pass, ``record`` fails on release 1.1's figures; flat clock report not run
     - 69.294 mW
   * - C9b, trial on C9's placed top, flow of 6eece44
     - 6eece44
     - C9's
     - C9's
     - flat clock report passes (insertion 4.520 ns, skew 0.628 ns); only the power check run
     - 72.382 mW (69.7%)


Attempt one (C8) built operand isolation on the scratch banks and the group bank and trees of ``sg13g2_buf_8`` at both
levels: the slice fell to 17.857 mW, but its clock insertion rose past the limit. Attempt two (C9) added clock gates on
the MAC lane's stages and operand fetch's stage 4, split the two deepest gated branches and spaced the slice's tree
buffers 150 um apart: the slice signed off at 15.676 mW (33% under release 1.1) with its insertion under the limit.
Its top failed on three faults of the flow's own scripts (fixed in 0d4caa6) and on its tree of ``sg13g2_buf_8`` (taken
back in 6eece44). Trials on C9's placed top with the fixed scripts passed the top's sign-off (C9a, with the
``sg13g2_buf_8`` tree) and the flat clock report and power check (C9b, with the stock tree, 72.382 mW, 69.7% of release
1.1's). C9a and C9b were trials, not whole runs; run C10 (``c10_release_1_2.rst``) is the whole run that followed.

Release 1.1
-----------

Release 1.1 is the design of commit 754d99f, whose flow built the databases of run C7: ``make -k -j2 signoff NUM_CORES=8
SIGNOFF_CORES=8 SLICE_SIGNOFF_CORES=5 SIGNOFF_ARGS=--record`` from a fresh clone with ``build/`` linked to an empty cache
folder, both levels from the RTL to their final GDS in 1 h 50 min, then ``SIGNOFF PASS bf_slice: 29 passed`` and
``SIGNOFF PASS figeac_bf: 30 passed`` and every own check (3 h 22 min in all). On the same databases, without rebuilding a stage:
``signoff run --release`` passed at both levels (``SIGNOFF PASS bf_slice: 30 passed``, ``SIGNOFF PASS figeac_bf: 31 passed``), and
``make handoff`` and ``make integration-tables`` wrote the views for chip integration and the tables of the chip
integration notes (``doc/integration.rst``). The records of the release are the commit tagged ``v1.1`` (record
``runs/c7_release_1_1.rst``, pictures ``runs/*_c7_routed.png``).

Signed off: both levels, every check of ``signoff run`` in func and shift at slow, typical and fast, the release bars,
and the project's own checks in the table above. Since release 1.0 the ECO holds every unchanged cell in place at
both levels, and the top's IR figure counts the drop along its TopMetal2 straps from the feed points that the chip
can reach.

Open:
- The slice's IR figure is taken over its own TopMetal1 pins. Fed only where the top's straps cross them, a probe on
  C6's databases read 0.064% against 0.063% (chip integration notes, "IR drop"); the probe is no check and was not
  run on C7.
- ``signoff run --release`` leaves out the kit's extra DRC rules for designs of over 10,000 cells; C7's whole sign-off
  runs ran them at both levels and passed.
- The top bench takes 53 s over its runs, over the 40 s guidance. Mutant survivors that no test reaches stand with
  reasons in ``runs/m1_mutants.rst``, reasoned and not proved. ``mask_in`` and ``stft_in`` repeat about 68 lines of framing
  logic.
- Power on the workload is 103.86 mW. The next release aims at 75% of it (section "Release 1.2, in progress").
- Release 1.2 work: in C9's slice sign-off one more control mutant survives than in release 1.1 (16 of 20 caught, the
  bar 14): ``init_w_enable`` held at 1 during the weights SRAM's initialization, which repeats the same initial writes
  (reasoned, not proved). C9's top had +0.013 ns of hold slack at the fast corner (C9a +0.061); the top bench took 56 s.
- No locked limit was found to misstate the requirements. ``signoff/pending`` is empty: at the head of ``main`` no check
  is known to fail, and none has been run there as a whole.

Changes since release 1.0, in the order they were made (records ``c3_c6_clean_runs.rst`` and ``c7_release_1_1.rst``):

* The antenna repair's 10% margin reaches the cumulative ratios (6340d10).
* The slice's timing views read sign-off's extraction of the final slice, one corner a session; flat timing reads the
  cell Liberty that the flow and sign-off read; both abstracts share one antenna annotation (e9d17ff).
* The top's clock ECO replaces drivers far from their loads (cea7b7f) and holds every unchanged cell in place while its
  new cells are legalized (e3e4c39).
* Every legalization of the ECO at both levels holds unchanged cells, by one test that also picks the nets to route
  again; the ECO's antenna loop counts each round's own diodes; the top's IR check is fed at the TopMetal2 strap ends
  that the chip can reach, from a generated list of feed points (754d99f).

The RTL, benches, test cases and constraints are those of release 1.0.

Runs after release 1.0
----------------------

* Run C3, ``make signoff`` from a fresh clone of e9d17ff with an empty build folder: both levels built to GDS, slice
  SIGNOFF PASS (29 passed; ``--release`` 30 passed), top FAIL clocks: two APB register clock pins at 202.69 ps against
  150 ps (typical), after the ECO had moved their clock buffer one row and routed its 800 um net again.
* Run C4, the top's ECO run again on C3's build with e3e4c39: clocks 16 of 16, slack 39 of 39 (``--only`` groups).
* Run C6, ``make signoff`` from a fresh clone of e3e4c39 with an empty build folder: both levels built to GDS in
  1 h 43 min, ``SIGNOFF PASS bf_slice: 29 passed`` and ``SIGNOFF PASS figeac_bf: 30 passed`` with the outline goals,
  and every own check passed. ``make handoff`` and ``make integration-tables`` were run in C6's clone after it.
  ``signoff run --release`` was not run on C6's top (C3's slice, the same as C6's, passed it).
* Antenna headroom: no net above 90% of the cumulative ratio at either level in C3 or C6 (C2: 14 in the slice, 41 at
  the top), by OpenROAD's count on the final databases.

Open after C6, and closed in release 1.1: the ECO's antenna loop ran its three rounds whenever the first inserted a
diode (``repair_antennas`` returns the session's count; C3's top: 16, 1 and 1); the hold of unchanged cells lived only
in the top's clock ECO; the unchanged-cell test was written twice; the clock ECO's legalization wrapper had a dead
variable; the top's IR figure held every strap at the supply over its whole length.

Release 1.0
-----------

Release 1.0 is the design of commit 993a699 with the databases of run C2 (record ``c1_c2_clean_run.rst``).
``signoff run --release`` was run at both levels on those databases: the slice from a clone of 4e19cad, whose slice
RTL, flow, bench and constraints are those of 993a699 (``SIGNOFF PASS bf_slice: 30 passed``), and the top from a clone
of 0f4f810, which adds C2's figures in ``runs/signoff.csv`` to 993a699 (``SIGNOFF PASS figeac_bf: 31 passed``). The
record of the release runs is ``release_1_0.rst``. The views for chip integration came from ``make handoff``. The
commit is tagged ``v1.0``.

Run C1 was ``make signoff`` from a fresh clone of 4f32e06 with an empty build folder: the slice passed (28 checks), the
top failed electrical (two pins at 2.898 ns of slew against 2.507 ns on a retiming register's tie-high net, since
global placement left the retiming registers' tie cells behind when the top's hook moved the registers). 993a699
moves the tie cells with their registers; run C2 was the same make on C1's build folder, which reran the top from
placement on.

Signed off at release 1.0: both levels, every check of ``signoff run`` in func and shift at slow, typical and fast, and
the project's own checks.

Open at release 1.0:

* Antenna headroom. The flow's repair margin (10%) did not reach the cumulative ratios that bind on the kit's metal
  layers, because OpenROAD applies it to partial ratios only. Sign-off's antenna check passed at both levels, but a
  probe found 14 gate pins in the slice and 44 at the top between 90% and 99.8% of the cumulative limit. Mended after
  the release in 6340d10.
* Flat timing had little left at the top: +0.016 ns setup on ``u_beam.stage1_x[27]`` to ``u_beam.high_ri[23]``
  (sign-off, timing the same path against the slices' views, read +0.419 ns) and +0.007 ns hold from ``beam_ready``
  at the fast corner. Traced after the release: flat timing read the kit's newer Liberty revision, whose input
  capacitance ranges make it slower; on the flow's and sign-off's Liberty the same run reads +0.419 ns.
* C2 was not a run from an empty build folder. Run C6 was the first such run that passed.
* The top bench takes 53 s over its runs, over the 40 s guidance; no run repeats work that could go without a check.
* Mutant survivors that no test reaches (slice 28, 102, 107, 110; top 92, 93, 98, 102, 105) stand with reasons in
  ``m1_mutants.rst``, reasoned and not proved.
* ``mask_in`` and ``stft_in`` repeat about 68 lines of framing logic.
* No locked limit was found to misstate the requirements. ``signoff/pending`` was empty.
