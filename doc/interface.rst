Interface specification
=======================

figeac-bf takes the 512-point STFT of eight microphones (bins 0 to 255 of each hop) and one speech-presence mask per bin,
and returns one complex beam value per bin. This page gives everything that is seen at the ports and in the registers of
the top level ``figeac_bf`` and of the bin slice ``bf_slice``. The arithmetic behind the beam values is in the design
plan, section "Slice arithmetic", and the Python reference model in ``model/`` computes it bit for bit.

Conventions
-----------

A complex sample is a pair of signed 16-bit integers, in-phase (I) in the low half and quadrature (Q) in the high half of
its 32-bit field. All handshakes are valid/ready: a beat is transferred on a rising ``clk`` edge where both valid and
ready are 1. Valid must not depend on ready. Once a source has asserted valid, it may not withdraw the beat or change its
data until it is taken. Ready may be asserted or deasserted at any time.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 87.5 MHz (11.428 ns). 50 ns in scan shift.
   * - ``rst_n``
     - Core reset, active low, asynchronous assertion. Released to the core through a two-flop synchronizer.
   * - ``pclk``
     - APB clock, 25 MHz (40 ns), asynchronous to ``clk``. 50 ns in scan shift.
   * - ``presetn``
     - APB reset, active low, asynchronous assertion, released through a two-flop synchronizer in the ``pclk`` domain.
   * - ``test_mode``
     - 1 in test. Bypasses both reset synchronizers, so that the tester drives the resets directly, and holds the
       slice reset stage transparent. Must be 0 in functional operation.
   * - ``scan_en``
     - Scan shift enable, 1 during shift. Must be 0 in functional operation.

Each reset acts on its own domain only. The minimum assertion is 4 cycles of ``clk`` for ``rst_n`` and 4 cycles of
``pclk`` for ``presetn``. After ``rst_n`` is released, ``stft_ready``, ``mask_ready`` and ``beam_valid`` stay 0 until the
core is ready for traffic (see "Start of operation"). After ``presetn`` is released, ``pready`` is 0 at the first three
rising edges of ``pclk`` (four where the release falls close to an edge) and 1 from then on.

.. list-table:: Effect of each reset alone
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
   * - ``rst_n``
     - Input framing state, both buffers (all slots empty), dispatch and collect state, beam output FIFO, the
       four frame configuration registers, the slices (covariances, weights and status, re-initialized as below),
       the ``clk`` side of both crossings.
     - All APB registers, including the sticky status bits; ``FRAMES`` restarts from 0 with the first copy loaded
       after ``rst_n``, because its count is in the ``clk`` domain.
   * - ``presetn``
     - All APB registers (to the reset values in the register table), the ``pclk`` side of both crossings.
     - Everything in the ``clk`` domain. The core keeps running with the configuration it last received, and
       receives the reset values by the next configuration copy.

A reset of both domains together does both.

Start of operation
------------------

After ``rst_n`` is released, ``stft_ready`` and ``mask_ready`` stay 0 until both of these have happened:

* one complete configuration copy from the ``pclk`` domain has landed in the ``clk`` domain, so that the first frame
  is processed with the values that the APB registers read back, and
* every slice has finished its initialization (zero covariances with block exponent 0, and the unit weight vector on
  microphone 0 in all 64 of its bins) and returned its first credit.

Each slice needs 2,048 cycles of ``clk`` for its initialization. The bench may assume traffic can start within 2,200
cycles of ``clk`` after the release of ``rst_n`` while ``presetn`` is high and ``pclk`` runs.

STFT input
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``stft_data``
     - in
     - 64
     - One beat: microphone 2b in bits [31:0] and microphone 2b+1 in bits [63:32], each I in the low and Q in the high 16 bits
   * - ``stft_valid``
     - in
     - 1
     - Beat valid
   * - ``stft_ready``
     - out
     - 1
     - Beat accepted
   * - ``stft_first``
     - in
     - 1
     - 1 on beat 0 of bin 0 of a frame, 0 on every other beat
   * - ``stft_frame``
     - in
     - 2
     - Frame number modulo 4, constant over a frame

A bin vector is four beats, b = 0 to 3. A frame is 256 bin vectors (1,024 beats) in bin order. The input counts beats
and bins itself. A beat with ``stft_first`` = 1 starts a new frame at bin 0. A framing error is either of:

* ``stft_first`` = 1 on a beat that is not beat 0 of bin 0 by the count (a new frame starts early), or
* a beat with ``stft_first`` = 0 where the count expects bin 0 beat 0 (a frame longer than 256 bins).

On a framing error the frame being received is broken. It is dropped whole: none of its bins is dispatched and no beam
output is produced for it. Status bit ``STFT_FRAMING`` is set. The slots it occupied are freed before the beat that broke
it is written anywhere. If the error was an early ``stft_first``, that beat starts the next frame normally. In the second
case the frame before it was complete and is kept, and the input drops beats until the next beat with ``stft_first`` = 1.
A broken frame still counts as the newest STFT frame for the pairing rule below. After ``rst_n`` the input also drops
beats until the first ``stft_first``. Dropped beats are accepted (``stft_ready`` is 1 for them) as long as the input is
not held back by the rules below. Beats dropped after ``rst_n`` or after a longer frame set no status bit. Framing is
checked on the beats of a discarded frame too.

Mask input
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``mask_data``
     - in
     - 8
     - Speech presence of one bin, 0 (noise) to 255 (speech)
   * - ``mask_valid``
     - in
     - 1
     - Beat valid
   * - ``mask_ready``
     - out
     - 1
     - Beat accepted
   * - ``mask_first``
     - in
     - 1
     - 1 on the mask of bin 0
   * - ``mask_frame``
     - in
     - 2
     - Frame number modulo 4, constant over a frame

A mask frame is 256 beats, one per bin, in bin order. ``mask_ready`` is 0 in the cycle after each accepted beat with
``mask_first`` = 1, while the block decides on the frame. Framing errors are detected as for STFT frames, on dropped mask
frames too. A broken mask frame sets ``MASK_FRAMING``. Beats dropped after ``rst_n`` or after a longer mask frame set no
status bit. Masks may arrive up to one hop after the STFT frame of the same number and may arrive before it.

Pairing of frames
-----------------

A mask frame is paired with the STFT frame of the same number. The decision is taken when the mask frame's bin 0 is
accepted, against the newest STFT frame whose bin 0 has been accepted (N) and the set of STFT frames held in the
buffer. Let d = (``mask_frame`` - N) mod 4.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A held STFT frame has the mask frame's number and no masks yet
     - The mask frame is accepted and paired with it
   * - No STFT frame accepted since ``rst_n``, or d = 1
     - The mask frame is held: its bin 0 waits in the input register, and ``mask_ready`` is 0 from the next cycle
       until that bin 0 has left the register. When an STFT frame with that number has had its bin 0 accepted, the
       first case applies, and the bin 0 leaves once that STFT frame's bin 0 has left its own input register and the
       mask slot is free. While the mask frame is held, the decision is taken again whenever N changes, so an STFT
       frame of another number that makes d = 2 or 3 drops it (``MASK_DROPPED``)
   * - Any other case (d = 2, d = 3, or d = 0 with that STFT frame already paired or gone)
     - The mask frame is dropped whole (its beats are accepted and discarded), ``MASK_DROPPED`` is set

The remaining beats of a dropped mask frame, of a mask frame whose STFT frame broke, and of a discarded STFT frame are
accepted and thrown away without raising ``MASK_DROPPED``.

Every decision that involves both inputs (pairing, hold, drop and the three discard rules below) follows the order in
which the beats were accepted at the ports, whatever time a beat then waits in the block's input register for its slot:

* an STFT frame counts as N, and as held, from the acceptance of its bin 0, also while that beat waits for its slot;
* a framing error counts from the acceptance of the beat that makes it, so a broken frame holds nothing from then on;
* a mask frame's decision is taken as at the acceptance of its bin 0, and for a held mask frame again after each STFT
  bin 0 that is accepted;
* an STFT beat and a mask beat accepted at the same ``clk`` edge are taken in the order mask first, STFT second.

A mask frame's bin 0 accepted at the same edge as the STFT beat that starts or breaks the frame of its number therefore
has one outcome, with no window of cycles in which either may occur: it is decided before that frame starts (held if
no STFT frame was accepted before or d = 1 against the previous N, otherwise dropped with ``MASK_DROPPED``), or paired
before that frame breaks (its beats are then accepted and thrown away). Accepted one edge later, it is decided against
the state after that beat.

The mask stream may run at most one frame ahead of the STFT stream. A mask frame two ahead (d = 2) cannot be told from
one two behind and is dropped as older. If that happens after two consecutive lost mask frames, the frames that follow
pair wrongly and the inputs stop until ``rst_n``.

The source numbers frames consecutively modulo 4. A number may skip ahead when frames are lost upstream, but must not
equal the number of a frame that the block still holds. The block does not check this, and the outcome is then free.

A held STFT frame is discarded, its slots freed and ``STFT_DISCARDED`` set, when any of these happens:

* the mask frame paired with it is broken by a framing error,
* a mask frame is accepted and paired with a newer STFT frame while this one has not received all its masks, or
* a mask frame is held (d = 1) while this one has received no masks. The mask stream has then passed this frame's
  number, so its masks cannot come any more. Without this rule two STFT frames whose mask frames were both lost would
  fill both slots, the held mask frame would wait for an STFT frame that has no slot, and the block would stop.

A discarded STFT frame whose bin 0 still waits in the input register for its slot takes no slot: its beats are accepted
and thrown away as they reach the head of the register.

An STFT frame is complete when all 256 vectors and all 256 masks have been accepted without a framing error. Only complete
frames are dispatched, in the order in which they complete. Bin 0 of a frame is therefore never sent to a slice before the
whole frame is known to be good, so a broken frame leaves no trace in the slices' covariances.

Buffers and slot reuse
----------------------

The frame buffer holds two frames of vectors, the slot chosen by bit 0 of the frame number, at address {frame[0],
bin[7:0], beat[1:0]}. The mask buffer holds two frames of masks at address bin, the byte lane chosen by frame[0]. A
bin's vector slot (or mask slot) may be written again only after the beam unit has read that bin of the frame that held
it, or after that frame was dropped or discarded. A beat whose slot still holds an unread bin waits in the input
register until the beam unit has read that bin. ``stft_ready`` (or ``mask_ready``) falls once the input register and its
skid stage are full, so up to two beats are accepted beyond the point where the input is held. Back-pressure on
``beam_ready`` therefore reaches both inputs once both slots are full.

The frame buffer's single port is shared by STFT writes, beam reads and dispatch reads. Fixed priority, highest first:
STFT write, beam read, dispatch read. The order only changes timing, never data.

Configuration per frame
-----------------------

When bin 0 of an STFT frame leaves the input register (it waits there while its slot is held), the configuration (both
smoothing shifts, iteration count, loading shift, output shift) in the ``clk`` domain is copied into one of four frame
configuration registers, selected by the frame number. The dispatcher sends that frame's values in every bin header and
the beam unit takes that frame's output shift, so every bin of a frame is processed and scaled with one configuration,
whatever is written over APB meanwhile.

Dispatch and collection
-----------------------

Bin k of a complete frame is sent to slice k mod 4 as its local bin j = k div 4, in bin order, each time that slice has a
credit. The beam unit takes bins in order 0 to 255. The weights of bin k come back from slice k mod 4. Because each
slice computes its bins in the order received, the weight vector that the beam unit needs next is always the next one
from its slice, and the flow cannot deadlock.

Beam output
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``beam_data``
     - out
     - 32
     - I in [15:0], Q in [31:16]
   * - ``beam_valid``
     - out
     - 1
     - Beat valid
   * - ``beam_ready``
     - in
     - 1
     - Beat taken
   * - ``beam_first``
     - out
     - 1
     - 1 on bin 0 of a frame

Each complete frame gives 256 beats, bins 0 to 255 in order. For bin k with input vector x (x_i, i = 0 to 7) and weights
w_i = wm_i * 2^(we - 15) from the slice (mantissas wm_i, exponent we), the beam unit computes the exact sum
acc = sum over i of conj(wm_i) * x_i, and outputs I and Q each as sat16(acc * 2^(we - 15 - s)) with rounding half up where
the factor is a right shift. s is the frame's output shift (0 to 15). sat16 clamps to [-32768, 32767]. A left shift
(we - 15 - s > 0) is exact before the clamp.

APB registers
-------------

APB4 slave in the ``pclk`` domain, 12-bit byte address, 32-bit data. ``pprot`` is ignored. ``pready`` is 1 in the access
phase, except just after ``presetn`` (see "Clocks and resets"). An access to an address not in the table completes with
``pslverr`` = 1, reads 0 and changes nothing. Byte strobes apply to every write, so a 1 written to a ``STATUS`` bit
clears it only where the strobe of its byte is 1. Writes to RO registers are ignored without error.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x46420001
     - Block identifier
   * - 0x004
     - ``CONFIG``
     - RW
     - 0x0000AF64
     - [3:0] speech smoothing shift a_s, [7:4] noise smoothing shift a_n, [11:8] iterations minus one (1 to 16
       iterations), [15:12] loading shift, [19:16] output shift s, [31:20] read 0
   * - 0x008
     - ``STATUS``
     - RW1C
     - 0
     - Sticky bits, cleared by writing 1: [0] ``STFT_FRAMING``, [1] ``MASK_FRAMING``, [2] ``MASK_DROPPED``,
       [3] ``STFT_DISCARDED``, [8] ``PIVOT_CLAMP``, [9] ``ZERO_VECTOR``, [10] ``GAIN_UNIT``. Other bits read 0.
   * - 0x00C
     - ``FRAMES``
     - RO
     - 0
     - [15:0] count of frames whose 256 beam outputs have all been taken, modulo 2^16. [31:16] read 0.

``CONFIG`` reset value: a_s = 4, a_n = 6, 16 iterations, loading shift 10, output shift 0.

Status bits [3:0] are raised by the top. Bits [10:8] are the OR of the flags in the weight headers from all slices.
``STFT_FRAMING`` and ``MASK_FRAMING`` are raised when the beat that makes the error reaches the head of its input
register, which can be a frame time after the port accepted it while a beat ahead of it waits for its slot.
``MASK_DROPPED`` and ``STFT_DISCARDED`` are raised at most two cycles of ``clk`` after the port accepted the beat that
causes them. Each event reaches ``STATUS`` within 16 ``pclk`` cycles of being raised. An event that arrives in the same
cycle as a write of 1 to its bit leaves the bit set. ``FRAMES`` is copied from the ``clk`` domain the same way and lags
it by the same amount.

Crossings between clocks
------------------------

The ``pclk`` side copies ``CONFIG`` to the ``clk`` domain continuously, one four-phase request/acknowledge handshake
after another, each through two-flop synchronizers. The holding register is loaded when the request rises and is stable
while the request is 1. Only the request and acknowledge flops are reset. The ``clk`` side takes the value when it sees
the request rise. The copy repeats every 6 ``pclk`` cycles and lands within 3 ``clk`` cycles of its request, so a
``CONFIG`` write reaches the ``clk`` domain within 7 ``pclk`` cycles of the end of its access. Status events and the
frame count cross the other way in the same manner: events are collected in the ``clk`` domain between handshakes and
OR-ed into ``STATUS`` on arrival.

A reset of the side that sends sets that side's view of the acknowledge to 1 (its synchronizer leaves reset showing
the acknowledge high), so the holding register keeps its value through the reset and is loaded again only after the
acknowledge has been seen low through the synchronizer, at the third edge of the sending clock after the release at the
earliest. The receiving side takes a cut transfer at most two of its own edges after the request falls (80 ns for
``STATUS`` and ``FRAMES``, 23 ns for ``CONFIG``). With the minimum reset of 4 cycles and the release synchronizer, the
first load after ``rst_n`` comes at least 91 ns after the assertion (and after ``presetn`` at least 320 ns), so a sample
taken in a transfer that a reset cuts reads the values from before the reset, never a mix.

A reset of one domain alone in the middle of a handshake leaves the other side waiting for at most one more handshake. The
next copy after the reset carries the current values. APB accesses during ``rst_n`` complete normally. ``CONFIG`` writes
made during ``rst_n`` are carried by the first copy after it.

APB access during a core reset
------------------------------

All registers are in the ``pclk`` domain, so reads and writes during ``rst_n`` behave as at any other time.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and reset. ``rst_n`` is driven by one register stage in the top, asynchronous assertion
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Scan chains 0 to 3
   * - ``bin_valid``, ``bin_first``, ``bin_data``
     - in
     - 1, 1, 8
     - Bin link from the top
   * - ``bin_credit``
     - out
     - 1
     - One-cycle pulse: the slice can take one more bin packet
   * - ``wgt_valid``, ``wgt_first``, ``wgt_data``
     - out
     - 1, 1, 8
     - Weight link to the top
   * - ``wgt_credit``
     - in
     - 1
     - One-cycle pulse: the top can take one more weight packet

Links between the top and a slice
---------------------------------

Each link is a stream of bytes with a valid bit and a first-beat marker, registered at both ends. A packet is sent only
against a credit and is sent in consecutive cycles, one byte a cycle. A receiver returns one credit pulse for each packet
buffer that it frees. After ``rst_n`` a slice returns its first ``bin_credit`` when its initialization is done. The top
returns one ``wgt_credit`` to each slice when it leaves reset, and one after each weight packet that the beam unit has
consumed. A slice holds one bin packet in its receiver while it computes the previous bin, and returns the credit for it
when it starts to compute it.

.. list-table:: Bin packet, top to slice (36 beats)
   :header-rows: 1

   * - Beat
     - Content
   * - 0 (``bin_first`` = 1)
     - [5:0] local bin j, [7:6] frame number
   * - 1
     - mask m
   * - 2
     - [3:0] a_s, [7:4] a_n
   * - 3
     - [3:0] iterations minus one, [7:4] loading shift
   * - 4 + 4i to 7 + 4i (i = 0 to 7)
     - microphone i: I[7:0], I[15:8], Q[7:0], Q[15:8]

.. list-table:: Weight packet, slice to top (35 beats)
   :header-rows: 1

   * - Beat
     - Content
   * - 0 (``wgt_first`` = 1)
     - [5:0] local bin j, [7:6] frame number
   * - 1
     - weight exponent we, signed
   * - 2
     - flags: [0] ``PIVOT_CLAMP``, [1] ``ZERO_VECTOR``, [2] ``GAIN_UNIT``, [7:3] 0
   * - 3 + 4i to 6 + 4i (i = 0 to 7)
     - weight mantissa wm_i: I[7:0], I[15:8], Q[7:0], Q[15:8]

A slice computes its bins in the order received. The weight packet of a bin is sent once the bin is computed and a
weight credit is held. The slice does not start the next bin before the weight packet of the previous one has been
loaded into its transmitter.

Slice state after ``rst_n``
---------------------------

Both covariance memories hold zero in every word of every bin (block exponent 0) and ``u_weights`` holds, for every bin,
the unit vector on microphone 0 (mantissa 16,384 + 0j on microphone 0, zero elsewhere).

Throughput
----------

With the inputs always ahead and 16 iterations, each slice retires one bin in at most 3,600 cycles of ``clk``. The
figure ``bin_cycles`` is the number of ``clk`` cycles between the first beats of two consecutive weight packets of one
slice, in steady state, averaged over the bins of the workload run after the first four of each slice.
