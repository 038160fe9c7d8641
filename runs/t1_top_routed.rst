Routed top, run T1
==================

T1 took ``figeac_bf`` from synthesis on the views of the final slice (run R3) to GDS with the designed clock
(``make figeac_bf-route``, 8 threads), then through the timing ECO on sign-off's extraction (``make figeac_bf-eco``, 10
threads), at commit 4bacdc1. Three trials came before the run that stands, each stopped or replaced once its fault
was read, and each fault is mended in the flow:

.. list-table::
   :header-rows: 1

   * - Trial
     - Fault read
     - Mended by
   * - stock tree to the retiming registers
     - the tree builder reached the 32 retiming registers at the channel mouths through 30 levels and a repaired
       1.4 ns wire; hold -1.78 ns on ``slice_scan_out_q[11]`` at global route
     - chains of their own in groups of 8 (``GROUP_CLOCK_REGISTERS``)
   * - wire-dominated root
     - the tree builder's long repeated wire from the port to the tree's root kept its delay at the fast corner while
       the slice chains sped up: hold repair at global route stalled at -0.207 ns on slice-to-top links and overflowed
       the row channel (GRT-0232)
     - the repeaters replaced by a chain of ``sg13g2_buf_16`` every 500 um (``rebuild_root_trunk``)
   * - first ECO with the skew trim
     - 2,088 trim buffers moved the top registers away from the slices: hold -0.33 ns on slice-to-beam paths, 346
       clock pins over the 150 ps slew limit, antenna faults on the new clock nets
     - no skew trim at the top (``ECO_SKEW_TARGET`` = 100)

Clock
-----

From the tree step's log (slow corner, wires from placement):

.. code-block:: text

   clock_balance: 2 repeaters between the port and 2 tree cells replaced by 8 buffers over 3674 um
   clock_balance: u_slice0/clk by 5 buffers over 2045 um
   clock_balance: u_slice1/clk by 8 buffers over 3745 um
   clock_balance: u_slice2/clk by 5 buffers over 2121 um
   clock_balance: u_slice3/clk by 9 buffers over 4311 um
   clock_balance: gclk_2 drives 8 registers by 5 buffers over 2272 um
   early clock: u_frame_buf.u_sram.u_sram A_CLK at 2.903 ns, its read registers' mean 4.420 ns, offset 1.517 ns
   block clock: u_slice0/clk at 2.093 ns, its registers at about 4.259 ns, top registers' mean 4.332 ns
   block clock: u_slice1/clk at 2.077 ns, its registers at about 4.243 ns, top registers' mean 4.332 ns
   block clock: u_slice2/clk at 2.144 ns, its registers at about 4.309 ns, top registers' mean 4.332 ns
   block clock: u_slice3/clk at 2.171 ns, its registers at about 4.337 ns, top registers' mean 4.332 ns

The four slice pins are reached within 0.094 ns of each other although ``u_slice3`` lies 2.3 mm further along the
channel than ``u_slice0``; the slice registers then sit 0.0 to 0.09 ns ahead of the top registers' mean.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Run time
   * - clock tree, chains, balance, early tap, post-tree repair
     - as above; 660 hold buffers at placement estimates
     - 7 min
   * - antenna diodes and global route with repair
     - 136 diodes at the slice edges; no overflow (11.0% of the resources), 2,990,520 um; setup +0.153 ns against a
       margin of 0.15 ns, hold +0.060 ns
     - 6 min
   * - detailed route and the router's antenna rounds
     - 0 violations
     - 10 min
   * - timing ECO
     - 4 hold buffers, port buffers on ``presetn``, ``pwdata[0]``, ``[6]``, ``[7]``, ``scan_in[2]``, ``[3]``; 58 nets
       routed again; two antenna rounds, none left by the flow's check
     - 7 min

Area after the ECO: 22,599 standard cells (taps and antenna diodes included, fill left out) of 431,686 um2, and
16,171,761 um2 of macros (four slices and the two top SRAMs), in a core bounding box of 24,341,765 um2.

The picture ``figeac_bf_t1_routed.png`` shows the final GDS (``make pictures``): the L with the notch empty, the three
south-row slices and ``u_slice0`` in MX north of the row channel, ``frame_buf`` in the north-west corner.

Whole sign-off run
------------------

``signoff run signoff/figeac_bf.toml -j 12 --record`` on the final database (variant ``eco``), after the slice's
passing run, took 68 minutes (DRC 61 of them) and wrote the top's rows of ``runs/signoff.csv``. Its lines, notes
shortened:

.. code-block:: text

   PASS  lock, size, design, structure, crossings, equiv, parasitics
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
   PASS  slack        39 of 39 items passed
   PASS  antenna, placement, bench
   FAIL  constrained  18 of 19 items passed
           fail port_hold: 2 ports are timed against a clock for setup, with hold cut
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/slow_1p08V_125C/clk: 0.88681 ns (at most 0.5), slice_scan_out_q[3]$_DFF_P_/CLK at 4.408
           fail slew/func/typ_1p20V_25C: 163.74 ps (at most 150), u_dispatch.g_config[1].value[15]$_DFF_P_/CLK; 1 of 2958 pins over
   PASS  exceptions, sdc, corners, coverage, grid
   FAIL  gatesim      0 of 16 items passed
           fail synth/test=workload,seed=1: fails from ones: %Error: link_tx.sv:100: Assertion failed in figeac_bf_tb.dut.u_u_slice...
           fail final/test=workload,seed=1: fails from seed1, ones: %Error: cov_update.sv:353: Assertion failed in figeac_bf_tb.dut.u_u_slice0...
   PASS  power, macros, ir, rtl, lvs, mutants, routing, drc, levels, goals
   SIGNOFF FAIL figeac_bf (not signed off): 26 passed; failed: gatesim, clocks, electrical, constrained; not applicable: frozen, rebuilt, faults, record

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - setup / hold slack (the slices by their views)
     - +0.991 ns / +0.037 ns
   * - clock latency (mean of the top's registers, slow) and skew among them
     - 3.521 ns, 1.184 ns
   * - registers on port paths from the mean
     - 0.887 ns (at most 0.5 ns)
   * - static IR drop
     - 0.067%, fed over the TopMetal2 pins
   * - power on the workload, each slice with its own run
     - 103.7 mW
   * - DRC, router violations
     - 0, 0
   * - coverage (lines, branches)
     - 98.2%, 96.7%
   * - mutants (all, control)
     - 93.3%, 75.0%
   * - cells over both levels
     - 164,604

``constrained`` failed on the shift-mode constraints of ``rst_n`` and ``presetn``, which had a port budget and a hold
cut. The SDC now treats both as asynchronous in shift as in func (a bound of one clk period, no budget, no hold); with
it, ``signoff run --only constrained,slack,exceptions,sdc`` on the same database passes all four (setup +0.991 ns,
hold +0.037 ns), so the pending list has no row for ``constrained``. The flow runs ``func`` and reads no shift
constraint, so the change leaves the layout as it is; the top's stage stamps were written again for it.

Project's own checks
--------------------

Run on the final netlists of both levels and on sign-off's extraction of each (``build/signoff/LEVEL/parasitics``):

.. code-block:: text

   func  slow setup top_to_slice     3.878 ns
   func  slow hold  slice_to_top     0.230 ns
   func  slow setup inside_slices    0.297 ns
   func  slow setup top              0.766 ns
   func  fast hold  inside_slices    0.031 ns
   func  fast hold  top              0.009 ns
   FAIL func slow: 0 unannotated and 81 partially annotated drivers with loads     (alike in every mode and corner)
   RESULT func  slow clk insertion from the port, worst              4.644  limit 5.1
   FAIL   func  slow clk skew, flat over 29388 registers             1.225  limit 0.7
   RESULT func  slow u_slice3 insertion from its clock pin, worst    2.479  limit 2.7
   RESULT func  slow u_slice0 skew over 6631 registers               0.446  limit 0.5
   RESULT func  slow u_slice0/u_sram_ports.u_cov_noise.u_sram/A_CLK offset   -1.624
   RESULT func  slow u_frame_buf.u_sram.u_sram/A_CLK offset         -1.366
   RESULT func  slow top hold buffers, 11970 of 430672 um2           0.028  limit 0.10
   RESULT shift fast clk skew, flat over 29388 registers             0.433  limit 0.7
   scan_shift: 10775 checks, 0 failures, 1917 cycles, 477 s
   scan_shift: PASS figeac_bf, 21 chains
   fourstate: figeac_bf, 400 cycles, 2165 samples, 0 failures, 35 s
   tm2_spacing: figeac_bf: 74 TopMetal2 polygons, 74 wider than 5.0 um
   tm2_spacing: PASS figeac_bf

With sign-off's extraction the top tree's own registers arrive at 3.42 to 4.09 ns (median 3.72 ns), 0.6 ns earlier
than the tree step estimated, while the retiming registers behind their delay cells arrive at 4.59 to 4.64 ns and the
slice registers between: the flat skew of 1.225 ns is the top's. ``scripts/report_figures.py`` on both whole runs
passes: IR drop 0.063% in the slice and 0.067% at the top (each at most 1.5%), slice utilization 52.17%. Each of the project's checks was also run on its bad
input in ``tests/cases`` in the same session and failed there as it must (four-state, scan shift, TopMetal2 spacing,
report figures, flat timing, clock report).
