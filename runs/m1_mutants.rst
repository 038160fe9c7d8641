Mutants, run M1
===============

After the engine rework the slice's benches caught 24 of 30 drawn mutants, under the bar of 26. The survivors sat in
magnitude-dependent logic: a constant of ``bit_length`` in the covariance exponent, the 33rd bit of a full-scale outer
product, a bit of the Y phase's running maximum and two bits of the MAC lane's leading-bit detection. The cases then in
the bench never drove a bin from a few LSBs to full scale. The slice case ``dynamic_range`` (96 packets, levels drawn
per microphone from zero to full scale, masks, shifts 0 to 3, loading 8 to 15, 1 to 16 iterations) and wider levels in
the top case ``config_per_frame`` were added, with no change to the RTL or the draw.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - ``bf_slice`` before
     - 24 of 30
     - 17 of 20
   * - ``bf_slice`` after
     - 29 of 30
     - 17 of 20
   * - ``figeac_bf`` (CI, after)
     - pass
     - pass

Remaining survivors, and why no test at the ports reaches them (reasoned, not proved):

* slice 28: ``gen_b_row`` reaches an address only when ``gen_b_triangle`` is 1, which never holds in ``P_NORM``, the
  only phase that the mutated compare adds.
* slice 102 and top 98: an extra write puts an L entry into a YC word during Cholesky; the Y pass overwrites that word
  before anything reads it.
* slice 107: extra starts in ``P_IDLE`` restart the covariance update at step 0 each cycle, which issues reads only.
* slice 110: extra exponent loads before step 6 are overwritten at steps 6 to 8 before their first use.
* top 92: the Y maximum is held at -15 through the last Cholesky group instead of set once; it is read only in ``P_Y``.
* top 93: ``P_STORE`` only occurs together with ``S_SCALE``.
* top 102: extra weight-memory reads re-read the address held from the last request, with no write in between.
* top 105: ``done_high`` differs only after frame n+2 starts, when both of its readers for frame n have already read it.
* top 25, 1 and 30 are reachable in principle (``presetn`` in a two-cycle window of a handshake; rounding boundaries of
  the 16-bit normalization in weak bins with shift 0) and have no test yet. They are listed as open.
