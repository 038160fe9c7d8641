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
