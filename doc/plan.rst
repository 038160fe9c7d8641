Design plan
===========

figeac-bf is the generalized-eigenvector (GEV) beamformer of a far-field voice-pickup array. For every bin of a 512-point
STFT of eight microphones it tracks the speech and noise spatial covariances, weighted by a speech-presence mask, finds
the principal generalized eigenvector of the pair, scales it by blind analytic normalization (BAN) and applies it to the
bin's microphone vector. The block runs at 87.5 MHz in IHP SG13G2. The ports, registers and the rules at every shared
resource are in the interface specification. This page fixes the arithmetic, the structure, the cycle budget and the
physical plan.

Structure
---------

The top level ``figeac_bf`` buffers two frames of bin vectors and masks, deals the bins of each complete frame round-robin
to four instances of the bin slice ``bf_slice`` (``u_slice0`` to ``u_slice3``), and forms the beam from the weights that
come back. Slice s owns the bins k with k mod 4 = s, stored locally as bin j = k div 4 (64 bins per slice).

.. list-table:: Top units
   :header-rows: 1

   * - Unit
     - Function
   * - ``stft_in``
     - valid/ready input register with a skid stage, beat and bin count, framing check, frame-buffer writes
   * - ``mask_in``
     - the same for masks, mask-buffer writes on the decisions of ``pairing``
   * - ``pairing``
     - both inputs framed again at the ports, frames held by number, pairing, holds, drops and discards in the order
       of acceptance at the ports
   * - ``frame_buf``
     - wrapper of the 2048x64 SRAM with the fixed-priority arbiter (STFT write, beam read, dispatch read)
   * - ``mask_buf``
     - wrapper of the 256x16 SRAM, byte lane per frame parity
   * - ``dispatch``
     - frame bookkeeping (slots, completion), four frame configuration registers, bin packets to the slices
       against credits
   * - ``collect``
     - four link receivers, each with one weight buffer (256 bits, exponent, flags)
   * - ``beam``
     - reads bin k from the frame buffer in bin order, y = w^H x with one complex multiplier in 8 cycles, exponent and
       output shift, rounding and saturation, output FIFO
   * - ``apb_regs``
     - APB4 registers in the ``pclk`` domain
   * - ``cdc``
     - configuration to ``clk``, status and frame count to ``pclk``, four-phase handshakes through two-flop synchronizers
   * - ``rst_ctrl``
     - reset synchronizers for both domains, bypassed by ``test_mode``, and one register stage per slice reset

.. list-table:: Slice units
   :header-rows: 1

   * - Unit
     - Function
   * - ``link_rx``, ``link_tx``
     - 8-bit links to and from the top, registered at both ends, credit flow control
   * - ``cov_update``
     - reads both covariances of the bin, applies the mask-weighted update with a new block exponent, writes them back
   * - ``mac_lane``
     - complex multiply-accumulate: 16-bit operands, two-stage multiplier, alignment shift, one-cycle 40-bit
       accumulate with saturation
   * - ``recip_sqrt``
     - integer square root and normalized reciprocal, one result bit per cycle
   * - ``scratch``
     - flop register file of complex 16-bit words (L, Y and C, vectors) with their group exponents
   * - ``sequencer``
     - the schedule of one bin: loop counters, operand addresses, group normalization and hazard interlocks
   * - ``sram_ports``
     - wrappers of ``u_cov_speech``, ``u_cov_noise`` (2048x64 each) and ``u_weights`` (256x64), read data registered at once

``MAC_LANES`` is 1. Section "Size" records the cell counts behind that choice.

Slice arithmetic
----------------

Everything below is integer arithmetic, and the reference model (``model/``) follows it step by step. The RTL matches the
model bit for bit. The order of operations is part of the definition wherever saturation or rounding could make it matter.

Notation
~~~~~~~~

* rsh(x, s): for s > 0, floor((x + 2^(s-1)) / 2^s) (round half up); for s = 0, x; for s < 0, x * 2^(-s).
* asr(x, s): floor(x / 2^s) for s >= 0 (arithmetic shift right). A shift of 64 or more gives 0 or -1.
* sat_n(x): x clamped to [-2^(n-1), 2^(n-1) - 1].
* bitlen(x): for x >= 0, the number of bits of x (0 for x = 0).
* mag(x): x for x >= 0, -x - 1 for x < 0.
* isqrt(p): floor(sqrt(p)) for p >= 0.
* recip(x): for x > 0, with n = bitlen(x) - 1, returns (dm, n) with dm = floor((2^(n+15) - 1) / x), so that
  1/x is close to dm * 2^-(n+15) and 2^14 <= dm <= 2^15 - 1. It is never called with 0.
* Complex values are pairs (re, im). Shifts, rounding, saturation and mag act on each part. conj negates im.
  A product of complex integers is exact.
* A group is a set of complex mantissas that share one exponent e: the value of mantissa m is m * 2^e.
* Group normalization gn(X, F) of complex integers X with exponent F: M = the largest mag over all parts of all
  members, r = bitlen(M) - 15, each member becomes sat16(rsh(x, r)) and the exponent becomes F + r.
* Alignment: a term t with exponent e is added into an accumulator of exponent F as asr(t, F - e). The accumulator
  saturates to 40 bits (sat40 on each part) after every addition or subtraction.
* The unit vector e0 has mantissa 16,384 + 0j at microphone 0, zero elsewhere, exponent 0.
* Exponents are unbounded integers in this definition. Only their differences enter the arithmetic (alignment shifts,
  and the maxima that choose an accumulator's exponent), so an implementation may rebase them. The power iterations
  in particular may restart the vector's exponent at 0 in every iteration, because the back substitution uses ev only
  relative to the eu_k that it produces. Over the model's stress runs the absolute exponents stayed within -300 to
  +900 and alignment shifts reached 84.
* sat40 applies after every addition or subtraction into an accumulator, in the Cholesky sums too. Sums called exact
  (warm start, BAN, squared norm) stay below 2^36 and are not saturated.
* An all-zero group normalizes with r = -15. The diagonal entries of Y and C keep the imaginary parts that the
  arithmetic gives them. Row 0 of C has no off-diagonal group and takes no part in any maximum.

Covariance update
~~~~~~~~~~~~~~~~~

Each bin holds two Hermitian 8x8 matrices (speech and noise), each as eight real diagonal values D_i (0 <= D_i < 2^31),
28 complex upper entries R_ij (i < j, 32-bit parts) and one block exponent E. The value of an entry is its mantissa times
2^E. E is a signed 8-bit number stored in bit 31 of the eight diagonal words (bit k of E in bit 31 of D_k).

For the bin's vector x (x_i = 16-bit I + jQ) the outer products are P_ij = x_i * conj(x_j), with P_ii = re^2 + im^2.
The speech matrix uses weight m = mask and shift a = a_s, the noise matrix m = 255 - mask and a = a_n. For each matrix:

1. Dmax = max D_i, Pmax = max P_ii.
2. The new exponent E' is the largest of -32, bitlen(Dmax) + E - 30 (if Dmax > 0) and bitlen(Pmax) - 30 (if Pmax > 0).
3. For every diagonal value and every part of every upper entry, with R the stored mantissa:
   r = rsh(R, E' - E), p = rsh(P, E'), t = rsh((p - r) * m, 8 + a), R' = r + t.
4. E' is stored with the new diagonal values.

The choice of E' keeps every r and p below 2^30 in magnitude, so R' never leaves the 32-bit range and needs no
saturation. The block exponent falls as a bin grows quiet, so a weak bin keeps fraction bits and still updates: a
noise-only bin of amplitude 5 with m = 255 and a = 6 reaches 25 * 2^0 within the expected time constant instead of
staying at zero.

Normalization
~~~~~~~~~~~~~

The updated noise matrix gives A and the speech matrix gives S, both Hermitian with 16-bit parts. With Dmax the largest
new diagonal value: if Dmax = 0 every entry is 0, otherwise h = bitlen(Dmax) - 14 and each entry becomes
sat16(rsh(R', h)). The largest diagonal value of A or S then lies in [2^13, 2^14]. The absolute scales of A and S do not
matter, because the eigenvector and the BAN gain are invariant to them. Below, A_ij and S_ij for i > j are the
conjugates of the stored upper entries, and diagonal entries have im = 0.

Cholesky factor
~~~~~~~~~~~~~~~

The loading is delta = 2^(28 - l) for the loading shift l (0 to 15). For j = 0 to 7:

1. acc = A_jj * 2^15 + delta, then for k = 0 to j-1: acc = acc - |L_jk|^2 (re^2 + im^2).
2. p = acc. If p <= 0, p = delta and the bin's flag ``PIVOT_CLAMP`` is set.
3. L_jj = isqrt(p) (real), and (dm_j, n_j) = recip(L_jj).
4. For i = j+1 to 7: acc = A_ij * 2^15, then for k = 0 to j-1: acc = acc - L_ik * conj(L_jk);
   q = sat18(rsh(acc, n_j)) and L_ij = sat16(rsh(q * dm_j, 15)).

Whitening
~~~~~~~~~

The whitened matrix C = L^-1 S L^-H is formed in two triangular passes, each row kept as a group with its own exponent.

Upper triangle of Y = L^-1 S, rows i = 0 to 7, with eY_i the exponent of row i:

1. F = max(-15, eY_k for k < i).
2. For j = i to 7: acc = asr(S_ij * 2^15, F + 15), then for k = 0 to i-1: acc = acc - asr(L_ik * Y_kj, F - eY_k).
3. (m, E) = gn(the accumulators of the row, F). Y_ij = sat16(rsh(m_j * dm_i, 15)) and eY_i = E - n_i.

Lower triangle of C = L^-1 Y^H, rows i = 0 to 7. The off-diagonal part of row i (j < i) is one group with exponent eC_i
and the diagonal entry C_ii is a group of its own with exponent eD_i. An entry C_kj above the diagonal (k < j) is read as
conj(C_jk). The exponent of the C entry in row k and column j is written e(k, j).

1. Off-diagonal part (rows i >= 1): F = max(eY_j - 15 for j < i, eC_k and eD_k for k < i). For j = 0 to i-1:
   acc = asr(conj(Y_ji) * 2^15, F - eY_j + 15), then for k = 0 to i-1: acc = acc - asr(L_ik * C_kj, F - e(k, j)).
   (m, E) = gn(the accumulators, F), C_ij = sat16(rsh(m_j * dm_i, 15)) and eC_i = E - n_i.
2. Diagonal: F = max(eY_i - 15, eC_i) (eY_0 - 15 for row 0). acc = asr(conj(Y_ii) * 2^15, F - eY_i + 15), then for
   k = 0 to i-1: acc = acc - asr(L_ik * conj(C_ik), F - eC_i). (m, E) = gn(acc, F), C_ii = sat16(rsh(m * dm_i, 15)) and
   eD_i = E - n_i.

Warm start and power iterations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bin's last weights w (8 mantissas with exponent 0, from ``u_weights``) give v_i = sum over k = i to 7 of
conj(L_ki) * w_k (exact), then (v, ev) = gn(v, 0). If every sum is 0, v = e0 and the flag ``ZERO_VECTOR`` is set.

Each of the N iterations (N = 1 to 16 from the bin header) forms x_i = sum over j = 0 to 7 of C_ij * v_j. With
Fc = the largest of all eC_i and eD_i, each term enters as asr(C_ij * v_j, Fc - e(i, j)) in order of j, the accumulator
having exponent Fc + ev. Then (v, ev) = gn(x, Fc + ev). If every x_i is 0, v = e0 and ``ZERO_VECTOR`` is set.

Mapping back and normalization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

u = L^-H v by back substitution, i = 7 down to 0, each u_i a group of its own with exponent eu_i:
F = max(ev - 15, eu_k for k > i); acc = asr(v_i * 2^15, F - ev + 15), then for k = i+1 to 7:
acc = acc - asr(conj(L_ki) * u_k, F - eu_k); (m, E) = gn(acc, F), u_i = sat16(rsh(m * dm_i, 15)), eu_i = E - n_i.

With G = max eu_i, each u_i is aligned as rsh(u_i, G - eu_i). The squared norm n2 is the exact sum of re^2 + im^2 of the
aligned values. If n2 = 0, w = e0 and ``ZERO_VECTOR`` is set. Otherwise r = isqrt(n2), (dm, n) = recip(r) and
w_i = sat16(rsh(aligned u_i * dm, n + 1)), a unit-norm vector with 1.0 at 2^14.

Blind analytic normalization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The BAN gain is g = sqrt(w^H A A w / 8) / (w^H A w). With u_i = sum over j of A_ij * w_j (exact, j in order) and
(u, eu) = gn(u, 0): a = sum of Re(conj(w_i) * u_i) and b = sum of |u_i|^2, both exact. The exponent eu cancels, so
g = sqrt(2b) / (4a).

* If a <= 0 or b = 0, the gain is 1: the weights are wm_i = w_i with exponent we = 1, and ``GAIN_UNIT`` is set.
* Otherwise sb = isqrt(2b), (dm, n) = recip(a), gr = sb * dm, beta = bitlen(gr), gm = sat16(rsh(gr, beta - 15)) and
  ge = beta - 32 - n, so that g is close to gm * 2^ge. The weights are wm_i = sat16(rsh(w_i * gm, 15)) with exponent
  we = ge + 30.

The weight value is wm_i * 2^(we - 15). The gain computed from the integer mantissas w_i is 2^14 times too small for the
unit-norm vector that they represent, which the offset of 30 (rather than 16) corrects. Since |w_i| <= 2^14 and gm < 2^15,
no mantissa can saturate. With 1 <= sb < 2^18, 2^14 <= dm < 2^15 and 0 <= n <= 32, we lies between -19 and 31, so the
8-bit exponent never saturates either. The gain, however large, is carried by the exponent.

``u_weights`` receives w (not wm), which is never zero, as the next frame's warm start.

Cycle budget of one bin
-----------------------

Figures are for one MAC lane, with the inner products of independent entries issued back to back and a pipeline
latency of about 8 cycles at the end of each dependent group.

.. list-table::
   :header-rows: 1

   * - Step
     - Products
     - Cycles
   * - covariance update (64 accesses on each memory, pipelined)
     - 36 outer products
     - 90
   * - Cholesky: 8 pivots with square root and reciprocal, 28 entries
     - 84
     - 520
   * - Y, 8 row groups
     - 92
     - 180
   * - C, 15 groups
     - 168
     - 330
   * - warm start
     - 36
     - 50
   * - 16 power iterations
     - 16 x 64
     - 1,220
   * - mapping back and normalization
     - 36
     - 170
   * - BAN
     - 80
     - 180
   * - weights written, packet loaded, sequencing
     -
     - 40
   * - total
     -
     - about 2,780 of 3,600

The iteration count is programmable from 1 to 16 and the budget holds at 16.

Clocking
--------

``clk`` enters on the south edge. The top tree drives the top flops, both top SRAMs and the four slice clock pins, and
is balanced so that slice flops and top flops see the same arrival. The plan is 2.0 ns of insertion inside a slice
(limit 2.7 ns), 2.3 ns from the port to the slice clock pins and 4.3 ns flat (limit 5.1 ns). Skew limits are 0.5 ns
inside a slice and 0.7 ns flat over the top and all slices, so the four slice pins must be reached within about 0.15 ns of
each other, although ``u_slice3`` lies about 3 mm further from the port than ``u_slice1``.

The 2048x64 SRAMs have a read access of 9.0 to 9.15 ns at the slow corner. Their clock pins get about 1.5 ns less
insertion delay than the flops that register their read data, which leaves about 2.5 ns of slack on the read path.
Their address and write inputs, with over 5 ns of slack, pay for it. The same applies to ``frame_buf``.

Clock gates (``clock_gate``, a wrapper of ``sg13g2_slgcp_1`` with its test enable on ``scan_en``) gate every register
group that has an enable. ``pclk`` reaches only ``apb_regs`` and the ``pclk`` side of ``cdc``.

Scan
----

Full scan. Chains never cross a partition boundary or a clock domain and never end on a synchronizer's first stage. Each
slice has 4 chains. The top has 4 chains in ``clk`` and 1 in ``pclk``, and carries each slice chain through one top flop on
the way in and one on the way out, placed at the mouth of the channel, so that every register on a top port path is
clocked by the top tree near the mean arrival. The top therefore has 21 chains (``scan_in[20:0]``): bits 0 to 3 are the
top ``clk`` chains, bit 4 the ``pclk`` chain and bit 5 + 4s + c chain c of slice s. ``test_mode`` bypasses the reset
synchronizers and holds the slice reset stage transparent.

Floorplan
---------

The slice is a rectangle of 2,150 x 1,820 um, sized for 52% utilization after scan replacement, clock tree and repair
(section "Size"). ``u_cov_speech`` and ``u_cov_noise`` sit side by side along the south edge in MX with their pins facing north,
``u_weights`` in the north-east corner in R0 with its pins facing south, and the logic fills the band between them. The
link, clock, reset and scan pins are on the north edge, west of ``u_weights``.

The top is an L in a die of 6,650 x 3,720 um, with the notch for the microphone ADC bank at x > 0.6 W and
y > 0.55 H, covered by placement, routing and supply blockages on every layer. The south row holds a 100 um corridor at
the west edge, then ``u_slice1``, ``u_slice2`` and ``u_slice3`` in R0 with 40 um channels. The north row holds the top
logic at the west edge, with ``frame_buf`` in the north-west corner, and ``u_slice0`` in MX east of it. A 40 um channel
between the rows carries the links, the clock trunk and repeaters, and a strip of about 190 um above ``u_slice3`` holds
its link and clock buffers.

Power
-----

Slice: Metal1 rails, Metal5 horizontal and TopMetal1 vertical stripes, Metal5 stripes across the SRAMs' Metal4 supply
pins, supply pins on TopMetal1. Top: TopMetal2 horizontal straps over the whole L joined to the slices' TopMetal1 pins
by vias, and its own grid for the top logic reaching into every channel, the corridor and the strip. The 3% static drop
is shared 1.5% to the top grid and 1.5% inside a slice.

Size
----

Cell counts come from the flow's synthesis (IHP slow corner, SRAMs as macros, the slices as a timing view at the top).
Buffers that ABC inserts are removed at the floorplan and are counted apart.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Buffers
     - Logic cells
     - Registers
     - Clock gates
     - Plan
   * - ``bf_slice`` (commit 651557b)
     - 46,965
     - 9,328
     - 37,634
     - 6,626
     - 158
     - 18,000
   * - ``figeac_bf`` top logic (commit 0ab6ed2)
     - 15,285
     -
     -
     - 2,957
     -
     - 12,000

The first estimates were 18,000 cells a slice and 12,000 at the top, about 84,000 for the block. Measured, the slice
is 2.6 times its estimate (46,965 against 18,000), the top logic 1.27 times (15,285 against 12,000), and the block
about 203,000 cells (4 x 46,965 + 15,285), 2.4 times 84,000. The planned size of each level is now the measured one:

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Planned size (measured)
     - Ratio
   * - ``bf_slice``
     - 18,000
     - 47,000
     - 2.6
   * - ``figeac_bf`` top logic
     - 12,000
     - 15,300
     - 1.27
   * - block (four slices and the top)
     - 84,000
     - 203,000
     - 2.4

The arithmetic that the specification fixes costs more than the estimate assumed: the block exponent of each
covariance matrix, the per-row group exponents with their alignment shifters, the group normalization, and a
covariance updater with multipliers of its own. The lanes do not set this size. ``MAC_LANES`` counts the
multiply-accumulate lanes of the engine, and one lane is its smallest setting: a slice without a lane has no datapath
for the power iteration, and the engine is built for one lane (it stops elaboration for any other value). One lane
meets the cycle budget (``bin_cycles`` 2,890 at 16 iterations against 3,600), and a second would only add cells. Both
levels stay within the size that sign-off allows, 1.5 times the ceilings of the sign-off limits (36,000 cells a slice
and 24,000 at the top, twice the first estimates). On the frozen RTL (run C6) sign-off's size check counts 37,529
cells in the synthesized slice, buffers and ties aside (46,859 with them), against at most 54,000, and 14,488 (15,363)
at the top against at most 36,000.

The slice outline follows from the placed area. At commit 651557b the slice placed 796,000 um2 of standard cells and
1,076,000 um2 of SRAM. Allowing 15% for the clock tree and repair, 52% utilization needs a core of about 3.83 mm2,
which gives a die of 2,150 x 1,820 um with the SRAM pair along the south edge. The top die follows as 6,650 x 3,720 um
(flow notes).

Power on the workload
---------------------

Release 1.1 reads 103.86 mW for the block on its workload (sign-off, typical corner, func, 87.5 MHz; ``test=workload``),
of which 94.2 mW are the four slices at 23.55 mW each. The target of the next release is at most 75% of that on
the same workload, about 78 mW, with every other target kept. ``make power-tally POWER_TALLY_RUN=RUN`` tallies sign-off's
power files of both levels by class, unit and clock gate (``scripts/power_tally.py``); release 1.1's tables are in
``runs/power_c7.rst``. What they show:

* The slice's clock tree takes 8.6 mW, 8.0 mW of it in the part above the clock gates, 423 cells that drive the 1,102
  registers behind no gate, the 158 gates and the SRAM clock pins. Almost every tree cell is ``sg13g2_buf_16``.
* The 158 gates are mostly shut: behind them stand 5,529 of the slice's 6,631 registers, and the gates' enables are
  high for at most 9% of the workload (the MAC lane's accumulator gate 55%). Their branches take little.
* The registers' clock pins take about 4.4 mW a slice (an estimate from quiet registers), almost all of it at the 1,102
  registers behind no gate: 596 in the MAC lane, 198 in the sequencer, 188 in operand fetch. The MAC lane's stages hold
  valid data 65% of the workload (``s2_mac`` 55.4%, ``s2_scale`` 9.6%), operand fetch's stage 4 only 4.9%
  (``meta3_valid``), yet their registers load every cycle.
* Registers behind a shut gate still take power at their data pins. The scratch's 2,432 registers, whose gates open for
  0.03% to 1% of the workload, took 2.46 mW a slice because their data inputs followed the MAC lane's result bus at
  24.5 M toggles/s, with another 0.37 mW in the buffers that spread that bus to them. The group bank's 384 registers
  followed the accumulator the same way (0.31 mW). Most of "registers, the rest" (3.65 mW) is this.
* At the top, the tree takes 7.5 mW of the top's own 9.7 mW, from about 1,430 ``sg13g2_buf_16``: the tree builder puts a
  buffer every 100 um (``CTS_BUF_DISTANCE``) over a 6.6 x 3.7 mm die, and the slice chains are built of the same cell.

Levers, each with its estimate and what was built of it (run records ``runs/c8_c9_power.rst``):

.. list-table::
   :header-rows: 1

   * - Lever
     - Estimate (block)
     - Basis
     - Built
   * - operand isolation: each scratch bank's and the group bank's data inputs held at zero unless that bank is
       written
     - -12 mW
     - 2.46 + 0.37 + 0.31 mW a slice (tallies of C7)
     - 63d1d5b; run C8 measured the scratch registers at 0.17 mW (2.46 in C7)
   * - slice tree of ``sg13g2_buf_8`` in place of ``sg13g2_buf_16`` (``CTS_BUF_LIST``)
     - -14.4 mW
     - trial on C6's placed slice, tree stage, the flow's power report on sign-off's activity
       (``scripts/tree_power_probe.tcl``): tree 9.40 to 5.80 mW
     - 774168c; the tree 6.00 mW in run C8 (8.57 in C7), 5.04 mW in C9, whose insertion needed the next row
   * - a buffer every 150 um in the slice's tree, and gates in groups on the deepest gated branches
     - insertion, not power
     - tree stage on the placed slice of 4de6c01: worst register clock 3.213 to 2.949 ns, tree 6.55 to 6.34 mW
     - 4de6c01, 2e6b9ee; run C9's flat clock report: 2.529 to 2.544 ns in the four instances (limit 2.7)
   * - top tree of ``sg13g2_buf_8``, a buffer every 200 um, slice chains of ``sg13g2_buf_8``
     - -3.1 mW
     - trial on C6's placed top, tree stage: 7.77 to 4.68 mW; the slices' pins and the top's registers within 0.07 ns
     - 774168c, taken back after run C9, whose flat clock report read 5.333 ns of insertion and
       1.012 ns of skew (limits 5.1 and 0.7)
   * - MAC lane stages gated on the previous stage's valid bit, operand fetch's stage 4 on ``meta3_valid``
     - about -3.5 mW
     - clock pins of about 480 stage registers idle 35% of the workload and of 130 stage 4 registers idle 95%,
       about 3 uW each at the full clock rate
     - 4de6c01; run C9: register clock pins 4.37 to 3.23 mW a slice (estimate), operand fetch 0.64 to 0.31 mW
   * - sequencer registers gated in the phases where they hold
     - about -2 mW
     - 198 registers behind no gate, 0.57 mW a slice
     - not built
   * - leaf clustering and wire in the slice's tree
     - to be measured
     -
     - not built

Clock insertion limits the slice's tree. The tree builder builds each clock gate's subtree apart and then delays every
branch until its mean arrival meets the slowest branch's, so the slice's insertion is set by its deepest gated branch,
not by the tree's cell. Run C8, with the slice tree of ``sg13g2_buf_8`` a buffer every 100 um, routed the slice with
its latest register clock at 2.980 ns on sign-off's slow extraction against 2.595 ns in C7, about 2.81 ns in the flat
clock report by C7's offset (limit 2.7), so it was stopped after the slice's sign-off (``SIGNOFF PASS``, 17.857 mW
against 23.546). Part of the rise came from the new placement alone: the stock tree on C8's placed slice had its worst
register at 3.110 ns at the tree stage against 2.879 ns on C7's. The deepest branches were ``link_tx``'s 280-register
packet shift register (3.04 ns at the tree stage) and ``cov_datapath``'s 400-register pipeline (2.89 ns); each now has
a gate for every 56 packet registers and for every pipeline stage, all on the same enable.

Run C9 signed off the slice at 15.676 mW, 33% under release 1.1's 23.546 mW, with its insertion back under the limit.
Its top failed sign-off on three faults of the flow's own scripts (an SRAM tap taken from a ``pclk`` branch, a clock
net left at a fanout of 10 by the clock ECO, a net sized on wire-load models in the ECO), fixed in 0d4caa6, and on
the top's tree of ``sg13g2_buf_8``, whose flat insertion and skew exceeded their limits; the top keeps the stock tree.
With four slices at C9's figure and the top's own 9.7 mW of release 1.1, the block would take about 72.4 mW, 70% of
release 1.1's. A trial that rebuilt C9's top with the fixed scripts and the stock tree (run C9b) read 72.382 mW in
sign-off's power check and passed the flat clock report; the release needs the figure from one whole run.

Run C10, the third whole run, built C9's slice again (the same figures) and the top with the stock tree and the mends
of its pairing unit: both levels signed off, the block at 73.124 mW on the workload (``runs/power_c10.rst``), 70.4% of release 1.1's,
with every other target met (README, "Targets against measured results").

RTL freeze
----------

The RTL is frozen at commit 0216df7, the last commit that changed ``rtl/``. The first full pass to GDS at both levels
(runs R3 and T1 in ``runs/``) called for one RTL change, made in that commit: the top's gate-level simulation failed on
assertions of ``link_tx``, ``link_rx`` and ``cov_update`` that fired from the ones and random initial states before
the first reset reached the slices (T1, sign-off gatesim: "link_tx.sv:100: Assertion failed" and "cov_update.sv:353:
Assertion failed"). Those assertions now hold from the first assertion of ``rst_n`` on, by a flag that exists in
simulation only, so the change adds no logic: the slice rebuilt on it (run R4) has the same synthesized netlist, routed
database and final netlist as R3, byte for byte. The same runs called for one bench change (the top bench judged the
outputs before its first reset) and none other in ``rtl/``; every other miss lay in the clock tree, the repair or the
constraints. A later change to ``rtl/`` needs the report line that calls for it. After release 1.1, the power work of the next release
changed ``rtl/`` in 63d1d5b and 4de6c01, each naming the power table line that called for it (section "Power on the
workload"). Neither changes the slice's function: the locked benches pass on both as they stand. The top's RTL then
changed for two faults found by cases at its ports (design review, rows C7 and C8): pairing decided in the order of
acceptance at the ports and the crossings' holding registers kept through a reset of their sending side (bb700bb),
with the pairing unit's decisions taken from registered port beats (1f68f2a and 820c204) after run C10's top placement
read -0.57 ns from ``mask_valid`` at the corridor mouth into the decision logic. The locked benches pass as they stand,
with one more run of the top bench (``test=framing,case=accept_order``).

The outlines stand as follows, from the areas measured on the routed slice (runs R3 and R4, after tree, repair,
routing and the timing ECO) and on the routed top (run T2), as sign-off counts them:

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Measured area
   * - ``bf_slice``
     - die 2,150 x 1,820 um; core 2,134.56 x 1,803.06 um (3,848,740 um2)
     - 931,410 um2 of standard cells (54,027 placed cells as sign-off counts them) and 1,076,448 um2
       of SRAM: 52.17% of the core (sign-off's placement figure)
   * - ``figeac_bf``
     - bounding box 6,650 x 3,720 um; notch x > 3,990 um and y > 2,046 um (2,660 x 1,674 um), leaving an L of
       20,285,160 um2
     - 434,558 um2 of standard cells (22,776 cells, taps and antenna diodes included, fill left out) and
       16,171,761 um2 of macros (the four slices and the two top SRAMs): 81.9% of the L's die area

The slice is sized for 52% utilization and lands at 52.17%, so its outline stays 2,150 x 1,820 um, and the top's
follows from it (flow notes, section "Floorplan").
