Runs C8 and C9: power on the workload
=====================================

Both runs are ``make -k -j2 signoff NUM_CORES=8 SIGNOFF_CORES=8 SLICE_SIGNOFF_CORES=5 SIGNOFF_ARGS=--record`` from a
fresh clone with build/ linked to an empty cache folder, the way release 1.1's run C7 was made. Power figures are
sign-off's (typical corner, func, 87.5 MHz, activity of the bench's ``test=workload`` run), tallied by
``scripts/power_tally.py``.

Run C8 (commit 774168c)
-----------------------

C8 carried the first levers of the power plan: operand isolation on the scratch banks and the MAC lane's group bank
(63d1d5b), clock trees of ``sg13g2_buf_8`` at both levels with a buffer every 200 um at the top and slice chains of
``sg13g2_buf_8`` (774168c). The slice reached GDS and its sign-off passed::

   figures: ... cell_area_um2=8.8832e+05 ... power_mw=17.857 period_ns=11.428 setup_slack_ns=0.42606 hold_slack_ns=0.032635 ...
   SIGNOFF PASS bf_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The slice's ECO read its latest register clock 0.38 ns later than C7's::

   C7  trim_clock_skew: round 1, latest arrival 2.595 ns, 6 nets with early registers
   C8  trim_clock_skew: round 1, latest arrival 2.979 ns, 139 nets with early registers

On sign-off's slow extraction of the final slice, the latest register clock was 2.980 ns against 2.595 ns in C7. C7's
flat clock report read 2.43 ns from 2.595, so C8's slice would read about 2.81 ns against the limit of 2.7 ns. The run
was stopped in the top's route stage once the slice's sign-off had ended, and run C9 was started with the fix below. C8
has no top sign-off, no own checks and no block figure.

The slice's power by class, C7 against C8 (tallies of both sign-off runs):

.. list-table::
   :header-rows: 1

   * - Class
     - C7 (mW)
     - C8 (mW)
   * - clock tree
     - 8.565
     - 6.003
   * - logic
     - 5.044
     - 4.365
   * - register clock pins (estimate)
     - 4.376
     - 4.371
   * - registers, the rest
     - 3.646
     - 1.203
   * - SRAMs
     - 1.592
     - 1.592
   * - clock gates
     - 0.217
     - 0.215
   * - fill and decap
     - 0.107
     - 0.109
   * - total
     - 23.546
     - 17.857

The scratch's 2,432 registers fell from 2.456 to 0.166 mW, as the isolation was meant to do. The tree fell by 2.56 mW
and counts 145 skew-trim buffers of the ECO (7 in C7).

Cause of the insertion. The tree builder builds each clock gate's subtree apart and then inserts delay buffers until
every branch's mean arrival meets the slowest one's. Tree-stage probes on the placed slices (slow corner, wires from
placement) found the slowest branch without a delay buffer in both runs: ``link_tx``'s 280-register packet shift
register behind one gate, 2.740 ns in C7 and 3.039 ns in C8, with ``cov_datapath``'s 400-register pipeline next
(2.889 ns in C8). The new placement alone added about 0.23 ns: the stock tree on C8's placed slice had its worst
register at 3.110 ns against 2.879 ns on C7's; ``sg13g2_buf_8`` added 0.16 ns more (3.272 ns).

Fix, judged at the tree stage on the placed slice of 4de6c01 (``do-4_1_cts`` in variants of their own, C7's
activity for the tree's power):

.. list-table::
   :header-rows: 1

   * - Tree
     - Worst register clock (ns)
     - Clock group of the flow's power report (mW)
   * - ``sg13g2_buf_8``, 100 um (C8's setting), gates in groups
     - 3.213
     - 6.55
   * - the same with ``-no_insertion_delay``
     - 3.265
     - 5.55
   * - the same with ``-balance_levels``
     - 3.213
     - 6.55
   * - ``sg13g2_buf_8``, 150 um, gates in groups (C9)
     - 2.949
     - 6.34

``-delay_buffer_derate 0`` changed nothing on C8's placed slice; ``-no_insertion_delay`` left branches 1.2 ns apart.
On C8's placed slice, a trunk of ``sg13g2_buf_16`` with leaves of ``sg13g2_buf_8`` gave 3.102 ns for 8.79 mW.

Run C9 (commit 2e6b9ee)
-----------------------

C9 added clock gates on the MAC lane's stages and operand fetch's stage 4, gates in groups on ``link_tx``'s packet
register and ``cov_datapath``'s pipeline (4de6c01), a buffer every 150 um in the slice's tree and early SRAM taps of
``sg13g2_buf_16`` (2e6b9ee). Both levels reached GDS in 1 h 35 min (start 17:38, top ECO done 19:13). The slice
signed off::

   figures: ... synth_cells=47380 ... cell_area_um2=8.8669e+05 ... power_mw=15.676 period_ns=11.428 setup_slack_ns=0.18401 hold_slack_ns=0.030156 ...
   SIGNOFF PASS bf_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its latest register clock on sign-off's slow extraction was 2.672 ns (C7 2.595, C8 2.980), about 2.51 ns flat by C7's
offset, and its ECO read 2.664 ns (C7 2.595). The top's sign-off failed::

   FAIL  crossings    5 of 6 items passed
           fail unlisted/func: 142 crossings with no [[crossing]] entry: u_frame_buf.access_address[10] (clk) to u_frame_buf.u_sram.u_sram.A_ADDR[10] (pclk), ...
   FAIL  electrical   9 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout6026/X 356.7 fF (at most 300)
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_1_0_1_u_cdc.status_hold_clk/X 10 (at most 8)
   ERROR power        0 of 1 items passed
           error run: the workload test=workload,seed=1 fails on the final netlist: BENCH FAIL at cycle 6150: ...
   FAIL  equiv        5 of 6 items passed
           fail macros: 1 of 462 macro inputs differ from the synthesised netlist: u_frame_buf.u_sram.u_sram/A_CLK
   FAIL  gatesim      9 of 16 items passed

Slack, clocks (16 of 16, port skew and clock-pin slew included), DRC, placement and the goals passed. The top has no
block power figure.
Pictures of C9's final GDS at both levels (``make pictures PICTURE_RUN=c9`` in C9's clone): ``runs/bf_slice_c9_routed.png``
and ``runs/figeac_bf_c9_routed.png``; the top's is the layout that failed its sign-off.

Causes, each in the project's own scripts:

* ``frame_buf``'s SRAM was tapped from ``clkbuf_2_2__f_u_cdc.config_hold_clk``, a buffer behind a ``pclk`` clock gate:
  ``tap_early_clocks`` took any tree buffer of the right arrival, on any clock net, though its comment named the
  macro's own clock. With the top's new tree that buffer was the nearest in the window, so the SRAM ran on ``pclk``,
  which the crossings, equivalence, gate-level and workload runs all caught. Fix: candidates are the buffers of the
  macro's own tree from its root net through buffers and delay cells, ahead of any gate (``ungated_tree_nets``).
* The top's clock ECO copied drivers for slew onto their drivers' input nets: 92 copies (41 in C7), and one net took
  10 loads. Fix: after the copies, clock nets over a fanout of 8 are split as in the tree step (``split_clock_fanout``),
  and every clock net whose loads changed loses its wire.
* The ECO's ``repair_design`` split a net for fanout with a ``sg13g2_buf_1`` that then drove 356.7 fF: the new net had
  no extraction, and with no estimate loaded it took wire-load models (``EST-0027`` in the ECO's log). Fix: the
  placement estimate is loaded beneath sign-off's extraction before ``repair_design``.

The flat clock report on C9's databases (``make clock-report`` in C9's clone after its sign-off runs) read the slice
instances at 2.529 to 2.544 ns of insertion and 0.442 ns of skew (limits 2.7 and 0.5), but the block at 5.333 ns of
insertion from the port and 1.012 ns of flat skew (limits 5.1 and 0.7): with slice chains of ``sg13g2_buf_8`` the slice
pins arrived 0.37 ns later than in C7 and the top's registers spread over 0.61 ns (0.42 ns in C7). The top's tree went
back to the stock ``sg13g2_buf_16`` a buffer every 100 um (6eece44). The top's sign-off also failed ``levels``: the top's
flow ended before the slice's sign-off had written its report, so ``make signoff`` now runs the top's sign-off after
the slice's (0f6a84d).

Trials on C9's databases
------------------------

Two trials rebuilt C9's top from its placed database with the fixed scripts, by the flow's own steps in variants of
their own (clock tree to GDS, sign-off's extraction, the ECO, final report and GDS), with C9's slice (views, GDS and
sign-off run). They are trials, not whole runs: no stamp, no record, and the slice was not rebuilt with the fixed
scripts. Its tree stage, run again on C9's placed slice with them, tapped both covariance SRAMs from the same buffers
as in C9 (``clkbuf_1_0_0_clk`` and ``clkbuf_0_clk``, offsets 1.479 and 1.328 ns).

* C9a, the scripts of 0d4caa6 with C9's top tree of ``sg13g2_buf_8``: ``frame_buf``'s SRAM tapped from
  ``clkbuf_1_1_0_clk`` (offset 1.493 ns); the clock ECO split 2 clock nets that its copies had crowded; the ECO's
  ``repair_design`` logged no ``EST-0027``. The top's whole sign-off run passed 29 checks and failed ``record`` alone,
  whose figures are release 1.1's (``power_mw=69.294, recorded as 103.86``). The block took 69.294 mW, 66.7% of
  release 1.1's: four slices at 15.68 mW and 6.59 mW in the top's own cells.
* C9b, the flow of 6eece44 (stock top tree): the flat clock report passed, with 4.520 ns of insertion from the port,
  0.628 ns of flat skew, the slice instances at 2.511 to 2.531 ns and 0.442 ns, hold buffers 2.9% of the top's cell
  area and 3.0% of each slice's. Sign-off's power check alone (``--only power``) read 72.382 mW for the block, 69.7% of
  release 1.1's: the slices 62.72 mW, the top's own cells 9.66 mW (its tree 7.50 mW). No other sign-off check was run
  on C9b.

What is not yet done: a whole ``make signoff`` from an empty build folder at the head of ``main`` (the slice rebuilt
with the fixed scripts, the top with its stock tree), its release runs, hand-off and tables. C8's top and the
figures of C9b apart from its clock report and power were not measured.
