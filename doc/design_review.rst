Design review
=============

The plan was reviewed against the statement of work by working concrete cases through it: ordinary traffic, limits and
errors, the timing and area budgets, and the plan as a whole. Each row gives the failing case as found, the fix that the
plan now carries and the test or run in this repository that covers it. Rows R1 to R11 come from the first review of the
plan, rows C1 to C6 from a second one, rows C7 and C8 from a reading of the top's RTL against the interface specification, rows S1 to S4 from a reading of what release 1.0 and run C6 delivered, rows P1 to P3 from the power tallies of release 1.1. Bench runs are named as ``bench:run`` (``slice`` is the bench of ``bf_slice``,
``top`` that of ``figeac_bf``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After reset a silent bin keeps a zero speech covariance. The power iteration returns zero, zero weights are
       stored and the warm start keeps the bin silent for ever. Digital silence does the same through a zero BAN
       denominator.
     - high
     - A zero warm start or iterate is replaced by the unit vector on microphone 0, ``u_weights`` never receives a
       zero vector, and the BAN gain is 1 where its denominator is zero (flags ``ZERO_VECTOR`` and ``GAIN_UNIT``).
       The algorithm never takes the reciprocal of zero.
     - ``slice:silent_start``, ``slice:all_zero``
   * - R2
     - Masks paired with frames only by counting first markers mispair for ever after a core reset in mid-frame, and a
       mask stream that restarts mid-frame stalls the block.
     - high
     - Frame numbers modulo 4 on both inputs, pairing by number, input dropped until the next bin 0 after a reset or
       framing error, broken frames dropped whole, sticky status bits.
     - ``top:lags``, ``top:resets``, ``top:framing``
   * - R3
     - A reset of one domain alone split the configuration between the core and the APB readback.
     - medium
     - Continuous configuration copy, holding register without reset, traffic held after ``rst_n`` until a full copy
       has landed.
     - ``top:resets``
   * - R4
     - Full-scale input gives an off-diagonal value of 2^31 and the covariance wraps negative.
     - low
     - The per-bin block exponent keeps every stored value and every update term below 2^30 in magnitude, so no
       value can leave the 32-bit range.
     - ``slice:full_scale``
   * - R5
     - BAN raises weights well above 1, which a unit-range 16-bit weight would saturate.
     - medium
     - Weights leave the slice as mantissas with one exponent per bin, applied in ``beam``. The mantissas cannot
       saturate by construction (plan, "Blind analytic normalization").
     - ``slice:diffuse_point``, model test against floating-point GEV with BAN
   * - R6
     - With masks one hop late, one output shift sampled per frame scales part of frame n with frame n+1's value, and
       the headers were three bits short.
     - medium
     - Configuration registers per frame (now four, see C3), headers of four beats.
     - ``top:config_per_frame``
   * - R7
     - The row channel had to carry 16-bit links, reset and scan of three slices in 40 um.
     - high
     - 8-bit links, slice scan brought up the channels between the south-row slices.
     - top global and detailed route of runs T1 and T2 (``runs/t1_top_routed.rst``, ``runs/r4_t2_second_pass.rst``)
   * - R8
     - 146 pins on 62 um of the south edge.
     - medium
     - 100 um corridor, mask and APB at its mouth, reset and top test pins on the west edge, slice scan pins at the
       channel mouths.
     - top floorplan pin report (to be run)
   * - R9
     - The slice was sized without scan, tree and repair growth.
     - medium
     - Slice outline derived from the measured placed area with growth for the tree and repair (now 2,150 x 1,820 um), fixed at RTL freeze.
     - slice utilization after routing and ECO, 52.2% (runs R3 and R4, ``runs/r3_slice_routed.rst``; plan, "RTL freeze")
   * - R10
     - Slice scan pins wired straight to top ports put a slice clock pin on a top port path.
     - high
     - One top retiming flop at each end of every slice chain.
     - ``signoff run`` of ``figeac_bf``, mode ``shift``, and the scan shift simulation on the final netlists (runs T1 and T2)
   * - R11
     - Channel, corridor and strip rows had no path to the TopMetal2 straps.
     - medium
     - The top's standard-cell grid reaches into every channel, the corridor and the strip.
     - top flow through placement, ``check_power_grid``; sign-off's grid and IR checks of ``figeac_bf`` (runs T1 and T2)
   * - C1
     - Both buffers full under beam back-pressure, frame 2's masks arrive before its STFT frame. Dropping them as
       unmatched leaves frame 2 without masks and the block hangs.
     - high
     - A mask frame's bin 0 waits in the input register, with ``mask_ready`` at 0 behind it, while no STFT frame has
       been accepted since reset or the mask frame is one ahead of the newest STFT frame. Only older or unmatched
       numbers are dropped.
     - ``top:pairing``
   * - C2
     - A broken or missing mask frame left its STFT frame in the buffer for ever and stopped the block.
     - high
     - The STFT frame whose mask frame is broken, or whose masks were skipped by a newer mask frame, is discarded and its
       slots freed (``STFT_DISCARDED``).
     - ``top:framing``, ``top:pairing``
   * - C3
     - Bin 0 of frame n+2 overwrote the parity configuration register that frame n was still using.
     - medium
     - Four configuration registers indexed by the frame number.
     - ``top:config_per_frame``
   * - C4
     - The first frame after ``rst_n`` sampled its configuration before the first copy from APB had landed.
     - medium
     - ``stft_ready`` and ``mask_ready`` stay low after ``rst_n`` until a complete copy has landed.
     - ``top:resets``
   * - C5
     - Bins were dispatched before their frame was known to be good, so a broken frame could not be dropped whole.
     - medium
     - Only complete frames are dispatched.
     - ``top:framing``
   * - C6
     - With a fixed covariance scale, a weak bin's update rounds to zero and the bin never leaves zero.
     - medium
     - Each matrix carries a block exponent in the spare sign bits of its diagonal words, chosen at every update to keep
       fraction bits.
     - ``slice:weak_bin``
   * - C7
     - Pairing was decided against STFT state that changed only when a beat reached the head of the STFT input
       register. A bin 0 waiting there for its slot, or a first beat that breaks a frame, was not yet counted, so a
       mask frame that came meanwhile was dropped or held wrongly, its frame was never output, or a discard was raised
       where none was due.
     - high
     - A pairing unit frames both inputs again at the ports and takes every decision that involves both of them
       (pair, hold, drop, the three discard rules) in the order of acceptance. The input heads only carry it out.
     - ``top:framing,case=accept_order``
   * - C8
     - A reset of the sending side alone in the middle of a transfer reloaded the crossing's holding register while
       the receiving side could still take it, so ``STATUS``, ``FRAMES`` or ``CONFIG`` could take mixed bits.
     - medium
     - Each acknowledge crosses active low, so a reset of the sending side shows it high and the holding register keeps
       its value until the acknowledge is seen low after the release.
     - ``top:reset`` (assertion ``status_hold_still``), ``make cdc-resets``
   * - S1
     - The top's IR figure held every TopMetal2 strap at the supply over its whole length, while the chip attaches
       only at the strap ends; the drop along straps of up to 6.6 mm, fed at one end in the north-west part, was
       counted by no check.
     - medium
     - Sign-off's IR check of the top is fed at each strap end that the chip can reach (57 points a net), from
       ``signoff/figeac_bf.sources.toml``, which ``scripts/power_sources.tcl`` generates from the routed top. The
       slice's figure stays on its own TopMetal1 pins; the chip integration notes state what it leaves out.
     - ``make power-sources`` and ``power-sources-bad``; top sign-off ``ir`` (run C7; on C6's databases the worst
       drop went from 0.054% to 0.306%)
   * - S2
     - The ECO's legalizations could move unchanged cells and route their nets again (held only in the top's clock
       step); its antenna loop read ``repair_antennas``' running count as the round's; the unchanged-cell test
       existed twice.
     - medium
     - Every legalization of the ECO at both levels holds unchanged cells, by one test that also picks the nets to
       route again; each antenna round counts its own diodes in the database.
     - ECO logs of run C7 (cells held, cells moved, diodes a round; ``runs/c7_release_1_1.rst``)
   * - S3
     - The README carried two releases, their runs and two lists of open items.
     - low
     - The README names one release; earlier releases and runs are in the release notes.
     - ``runs/releases.rst``
   * - S4
     - The plan called the slice "about twice" its estimate; it is 2.6 times (46,965 against 18,000), and the block
       about 203,000 cells against 84,000.
     - low
     - The plan states the measured ratios and the planned size of each level as measured, and why one MAC lane is
       the smallest setting.
     - plan, section "Size"
   * - P1
     - The scratch's 2,432 registers sit behind gates that open for at most 1% of the workload, yet took 2.46 mW a
       slice: their data inputs followed the MAC lane's result bus at 24.5 M toggles/s. The group bank did the same
       with the accumulator.
     - medium
     - Each bank's data input is held at zero unless that bank is written (operand isolation); a register still
       captures only on its own gate's enable.
     - ``slice`` bench and mutants; power tally of run C8 (scratch registers 0.17 mW)
   * - P2
     - The slice's clock tree of ``sg13g2_buf_16`` took 40% of its power; with ``sg13g2_buf_8`` the insertion grew
       past the limit, because the tree builder delays every gated branch to the slowest one's mean arrival and the
       slowest was one gate driving 280 scattered registers.
     - high
     - Tree of ``sg13g2_buf_8`` a buffer every 150 um; ``link_tx``'s packet register and ``cov_datapath``'s pipeline
       gated in groups on the same enable.
     - own clock report (``make clock-report``); power tally of run C9
   * - P3
     - The MAC lane's stage registers and operand fetch's stage 4 loaded every cycle, though their stages hold valid
       data 65% and 4.9% of the workload.
     - low
     - Each stage loads through a clock gate on the previous stage's valid bit; every consumer of those registers
       is qualified by the same valid bits.
     - ``slice`` bench and mutants; power tally of run C9
