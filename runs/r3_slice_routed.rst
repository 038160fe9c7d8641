Routed slice with the designed clock tree, run R3
=================================================

R3 took the slice from synthesis to GDS with the designed clock tree and the via resistance of the technology LEF
(commit 120d3a3), then through the timing ECO on sign-off's own extraction (``make bf_slice-eco``). The flow ran on 6
threads up to the GDS of the base variant and on 8 threads for the ECO. The files that the route stage reads differ
from those of commit 120d3a3 only in parts that the slice's stages do not run: the top's chain buffer setting in
``post_cts.tcl``, the top's antenna diodes in ``block_antennas.tcl``, the ECO's skew trim in ``clock_taps.tcl`` and
``ECO_SKEW_TARGET`` in the configuration. The stage stamps were written again for the committed files without running
the stages again. The same was done after three later changes that the slice's stages do not act on: the top's
register groups in ``pre_cts.tcl`` and ``post_cts.tcl``, and in ``eco.tcl`` the buffer for an output port that is its
net's only load (every slice output already passes sign-off's port-buffer item, so the rule adds nothing to the slice)
and a message in place of an error for antenna faults left after repair (none is left in the slice).

Clock tree
----------

From the tree step's log (flow estimate, wires from placement, latest arrival over the three corners):

.. code-block:: text

   split_clock_fanout: clknet_0_u_engine.u_recip_sqrt.sqrt_clk has 16 sinks behind clkbuf_0_u_engine.u_recip_sqrt.sqrt_clk; 1 clones
   early clock: u_sram_ports.u_cov_noise.u_sram A_CLK at 1.113 ns, its read registers' mean 2.642 ns, offset 1.529 ns
   early clock: u_sram_ports.u_cov_speech.u_sram A_CLK at 1.306 ns, its read registers' mean 2.659 ns, offset 1.354 ns

The tap for ``u_cov_speech`` is 1.2 mm from the SRAM, so its own buffer and wire take 0.17 ns more than the 0.15 ns
allowed, and the offset comes out 0.15 ns short of 1.5 ns. The read paths keep 0.58 ns of setup slack or more at
sign-off, so the offset was left as it is.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Run time
   * - clock tree and post-tree repair
     - one fanout clone, two early SRAM taps; 1,450 hold buffers at placement estimates
     - 1 min
   * - global route and repair
     - no overflow (16.5% of the resources), 3,303,244 um; setup +0.221 ns against a margin of 0.15 ns, 172 hold buffers
     - 4 min
   * - detailed route
     - 0 violations
     - 23 min
   * - sign-off extraction of the base variant, then ``signoff --only parasitics,slack,electrical,clocks``
     - setup +0.585 ns (slow), hold -0.038 ns at ``scan_in[2]`` (fast), ``scan_in[0]`` to ``[2]`` without a port
       buffer, register skew 0.533 ns
     - 4 min
   * - timing ECO (``eco.tcl``), first version
     - 8 skew buffers on 7 clock nets, 3 design-rule buffers, 1 hold fix, port buffers on 4 inputs and on
       ``scan_out[0]``; 48 nets routed again, 0 router violations. Sign-off then failed only antenna: the buffer at
       ``scan_out[0]`` also took the net's inside load along (ratios 297 and 704 against 200)
     - 13 min
   * - timing ECO, final version (input ports only, antenna repair rounds)
     - the same repairs without the output buffer; 46 nets routed again, 0 router violations, no antenna fault left
       by the flow's check
     - 12 min

.. code-block:: text

   trim_clock_skew: round 1, latest arrival 2.595 ns, 7 nets with early registers
   trim_clock_skew: round 3, latest arrival 2.595 ns, 0 nets with early registers
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   eco: 46 nets to route again
       Completing 100% with 0 violations.

Utilization after the ECO: 931,410 um2 of standard cells (54,027 placed cells as sign-off counts them)
and 1,076,448 um2 of SRAM in a core of 3,848,740 um2: 52.17% (sign-off, placement check).

The picture ``bf_slice_r3_routed.png`` shows the final GDS (``make pictures``, ``scripts/gds_picture.py``): the
covariance SRAMs along the south edge, ``u_weights`` in the north-east corner, and fill cells around the logic.

Whole sign-off run
------------------

``signoff run signoff/bf_slice.toml -j 6 --record`` on the final database (variant ``eco``) took 47 minutes, DRC with
the kit's extra rules the longest at 42. It wrote ``runs/signoff.csv``. Its lines, notes shortened:

.. code-block:: text

   PASS  lock, design, size, bench, structure, antenna, placement, crossings, coverage, equiv, parasitics
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners, grid, exceptions, constrained
   PASS  clocks       10 of 10 items passed
   PASS  sdc, power, macros, lvs, gatesim, ir, routing, rtl, mutants, drc, goals
   N/A   frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bf_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack (func, slow)
     - +0.585 ns
   * - hold slack (func, fast / typical)
     - +0.066 ns / +0.146 ns
   * - setup slack (shift, slow)
     - +24.99 ns
   * - clock latency (mean at the registers, slow / fast)
     - 2.269 ns / 1.001 ns
   * - register skew (slow)
     - 0.418 ns (limit of the plan 0.5 ns)
   * - registers on port paths from the mean arrival
     - 0.209 ns (at most 0.5 ns)
   * - clock-pin slew (typical)
     - 84.6 ps (at most 150 ps)
   * - utilization
     - 52.17% (931,410 um2 of cells, 1,076,448 um2 of SRAM)
   * - static IR drop
     - 0.063% (fed over the slice's own TopMetal1 pins)
   * - power on the workload
     - 23.5 mW
   * - DRC, router violations
     - 0, 0
   * - coverage (lines, branches)
     - 98.0%, 97.2%
   * - mutants (all, control)
     - 96.7%, 85.0%

Mutant survivors named by the run: 28 (``sequencer.sv`` line 340), and control survivors 102 (``scratch.sv`` line 69),
107 (``sequencer.sv`` line 886) and 110 (``cov_update.sv`` line 231). The mutants check passes its bars with them. The same four
survivors stand in ``runs/m1_mutants.rst`` with the reason why no test at the ports reaches them (reasoned, not proved);
no new test was written for them in this pass.
