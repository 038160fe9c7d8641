Slice placement, runs P1 to P3
==============================

The first placement of ``bf_slice`` at full size (P1, commit 856fb20) missed setup by 3.47 ns with ideal clocks, on a
1,950 x 1,650 um die at 62% utilization. The failing endpoints fell into a few groups, all in the engine:

.. code-block:: text

   -3.467   6 endpoints  u_engine.u_recip_sqrt.chain_go       -> u_engine.u_mac_lane.s2_amount
   -3.211  64 endpoints  u_engine.u_operand_fetch.meta3_half  -> u_engine.u_operand_fetch.g_entry
   -2.241   8 endpoints  u_engine.u_recip_sqrt.chain_go       -> u_engine.u_sequencer.new_exponent
   -1.057  11 endpoints  u_engine.u_sequencer.phase           -> u_engine.u_sequencer.f_c

The end of a group (which waits for the reciprocal unit) switched the operands of the one adder that also formed the
MAC lane's alignment shift, so a busy flag of the reciprocal unit reached the lane through a fanout tree, operand
multiplexers, a 12-bit three-operand adder and a clamp. The operand fetch aligned, rounded and saturated a 32-bit SRAM
word in the cycle that wrote its queue. Commit 651557b gave the group exponent an adder of its own and split the
fetch's normalization into two stages, and moved the covariance updater to one shared lane (about 5,800 cells less).

P2 then failed by 1.57 ns from the sequencer's issue logic (address generation and the hazard comparators) into the
running exponent maxima, which the last issue of the Y and Cholesky phases initialized, and into the weight memory
address through a store. Commit a3bfa72 applies both one cycle after the issue. Nothing reads them within that cycle,
and the slice bench matched the model on every run after each change.

P3 also moves to the 2,150 x 1,820 um outline derived in the design plan (section "Size"). Its worst setup slack is
-0.196 ns, inside the -0.57 ns allowed at placement, with 0.27 ns of total negative slack. Hold at placement reads
-0.60 ns with ideal clocks, before any hold repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Die (um)
     - WNS (ns)
     - TNS (ns)
     - Utilization
   * - P1
     - 856fb20
     - 1,950 x 1,650
     - -3.467
     - -218.32
     - 62%
   * - P2
     - 651557b
     - 1,950 x 1,650
     - -1.568
     - -47.69
     - 59%
   * - P3
     - c706bc5
     - 2,150 x 1,820
     - -0.196
     - -0.27
     - 49%

The layout picture of P3 is ``bf_slice_p3_place.png``. Not judged in these runs: the clock tree, routing and any
parasitics but placement estimates.
