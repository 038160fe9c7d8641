# figeac-bf

figeac-bf is the generalized-eigenvector beamformer of a far-field voice-pickup array, built in IHP SG13G2 at 87.5 MHz.
It takes the 512-point STFT of eight microphones and a per-bin speech-presence mask, tracks the speech and noise
covariances of every bin, finds the principal generalized eigenvector with blind analytic normalization, and emits one
complex beam value per bin. The block is a top level (`figeac_bf`, an L-shaped die of 6,650 x 3,720 um) with four placed
instances of one hardened bin slice (`bf_slice`, 2,150 x 1,820 um), 14 SRAMs in all.

<img src="runs/figeac_bf_c10_routed.png" width="640" alt="figeac_bf routed (run C10), from its GDS">

## Targets against measured results

Every figure below is from run C10 (record `runs/c10_release_1_2.rst`): the slice built by `make` from a fresh clone of
63a4245 with `build/` linked to an empty cache folder, then, in the same build folder at 820c204 (no slice stage input
differs between the two commits, so none was rebuilt), the top from its RTL to its final GDS, `signoff run` on each
level and the project's own checks. The top's first whole `signoff run` ended its routing check in a time-out; its
sign-off figures are from a second whole run on the same databases at 9ef6b92, with the configuration's time-outs
doubled. Slow corner 1.08 V 125 C with 5% OCV unless stated. Sign-off figures are from the whole `signoff run` of the level; the other figures are
from the own checks on C10's final netlists and sign-off's extraction.

| target | limit | measured | source | state |
|---|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed; `--release` 30 passed | `signoff run signoff/bf_slice.toml` | closed |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed (second whole run; the first ended its routing check in a time-out); `--release` 31 passed | `signoff run signoff/figeac_bf.toml` | closed |
| outline | 3,913,000 um2 slice, 24,738,000 um2 top | 3,913,000 and 24,738,000 um2 (goals pass) | both sign-off runs (goals) | closed |
| throughput per slice | 3,600 cycles a bin | 2,890 (`FIGURE bin_cycles`, slice and top benches) | both sign-off runs (bench, goals) | closed |
| core clock 87.5 MHz, slice | 0 ns slack | setup +0.184 ns (slow), hold +0.030 ns (fast) | slice sign-off (slack) | closed, thinner than release 1.1's (+0.577, +0.068) |
| core clock 87.5 MHz, top (slices by their views) | 0 ns slack | 39 slack items pass: setup +0.724 ns, hold +0.051 ns (fast) | top sign-off (slack) | closed |
| flat timing over both levels | 0 ns slack | every group positive in func and shift at slow and fast; worst setup +0.184 ns (inside the slices, slow), worst hold +0.030 ns (inside the slices, fast), top's own +0.724 and +0.042 ns; every driver with a load annotated | `make flat-timing` | closed |
| APB 25 MHz, scan shift 20 MHz | constrained, met | both modes timed at both levels; slack passes | both sign-off runs | closed |
| slice insertion | 2.7 ns | 2.510 to 2.530 ns worst in each instance, flat | `make clock-report` | closed |
| slice skew | 0.5 ns | 0.421 ns (slice sign-off), 0.442 ns in each instance flat | slice sign-off (clocks); `make clock-report` | closed |
| flat insertion | 5.1 ns | 4.511 ns (slow), 2.035 ns (fast) | `make clock-report` | closed |
| flat skew | 0.7 ns | 0.601 ns (slow), 0.379 ns (fast) | `make clock-report` | closed |
| top port skew | 0.5 ns (`clk`), 1.2 ns (`pclk`) | 0.337 ns at worst over both clocks | top sign-off (clocks) | closed |
| clock-pin slew | 150 ps (typical) | 121.8 ps at the top, 144.5 ps in the slice | both sign-off runs (clocks) | closed, the slice within 6 ps of the limit |
| SRAM early clock | about 1.5 ns | covariance SRAMs 1.54 and 1.64 ns, `frame_buf` 1.51 ns ahead of their read registers (flat) | `make clock-report` | closed |
| clock tree fanout | 8 | no fanout item fails at either level | both sign-off runs (electrical) | closed |
| hold buffers | under 10% of cell area per level | 3.1% at the top, 3.0% in each slice instance | `make clock-report` | closed |
| utilization per slice | 52% | 51.01% | slice sign-off (placement), `make report-figures` | closed |
| plain channels between slices | at most 40 um | 39.8 um between every pair | `make check-floorplan` | closed |
| static IR drop | 1.5% top, 1.5% slice | top 0.213%, fed at the 57 strap ends a net that the chip can reach; slice 0.034%, over its own pins | both sign-off runs (ir), `make report-figures` | closed |
| TopMetal2 spacing TM2.bR | no violation | 74 TopMetal2 polygons, none too close | `make tm2-spacing` | closed |
| scan | 4 chains a slice, 4 clk + 1 pclk at the top, slice chains retimed | 21 chains shifted through on the final netlists | `make scan-shift` | closed |
| reset | no control output unknown after reset | four-state simulation passes on the RTL and the final netlists of both levels | `make fourstate` | closed |
| resets of one domain in a crossing's transfer | holding registers unchanged while the other side's synchronized request is 1 | rst_n and presetn at 65 offsets each after a request rises: no assertion fails; the locked bench's reset run passes with the assertion in `cdc` | `make cdc-resets`, top bench | closed |
| coverage | 90% lines and branches | 97.7% lines, 96.9% branches (slice); 98.0%, 96.4% (top) | both sign-off runs (coverage); in CI | closed |
| mutants | 85% of all, 70% of control | slice 29 of 30, 16 of 20; top 30 of 30, 15 of 20 | both sign-off runs (mutants) | closed |
| gate-level simulation | pass | 24 of 24 runs (slice), 18 of 18 (top) | both sign-off runs (gatesim) | closed |
| routing, DRC, LVS, antenna, equivalence | pass | 0 router violations; DRC, LVS, antenna and equivalence pass at both levels (the top's routing check in its second run) | both sign-off runs | closed |
| power | on the workload, at most 75% of release 1.1's 103.86 mW (about 78 mW) | 15.676 mW a slice, 73.124 mW the block, 70.4% of release 1.1's (typical, estimate; tallies `runs/power_c10.rst`) | both sign-off runs (power) | closed |
| cells | plan: 47,000 a slice, 15,300 top, as measured (first estimates 18,000 and 12,000; block 203,000 against 84,000) | slice 47,380 synthesized cells; top 15,849 synthesized, 23,096 placed | both sign-off runs (size) | within the sign-off size bar; 2.6 times the first slice estimate (plan, "Size") |

Clock tree per slice instance and flat, from `make clock-report` in C10 (func, flat over both levels on sign-off's
extraction; insertion and skew of an instance count from its own clock pin; hold buffers as a share of cell area):

| instance | insertion slow / fast (ns) | skew slow / fast (ns) | hold buffers |
|---|---|---|---|
| `u_slice0` | 2.510 / 1.066 | 0.442 / 0.191 | 3.0% |
| `u_slice1` | 2.521 / 1.071 | 0.442 / 0.191 | 3.0% |
| `u_slice2` | 2.513 / 1.068 | 0.442 / 0.191 | 3.0% |
| `u_slice3` | 2.530 / 1.076 | 0.442 / 0.191 | 3.0% |
| flat, `clk` from the port | 4.511 / 2.035 | 0.601 / 0.379 | 3.1% (top cells) |

## State of main

Release 1.1 (tag `v1.1`, run C7, record `runs/c7_release_1_1.rst`) is the last release made. The head of `main`
carries the power work for release 1.2 (design plan, "Power on the workload") and the mends of the top's pairing
order and of the crossings' holding registers under a reset of one side (design review, rows C7 and C8; interface
specification, "Pairing of frames" and "Crossings between clocks"). Run C10 built that design and signed it off at both levels (`SIGNOFF PASS
bf_slice: 29 passed`, `SIGNOFF PASS figeac_bf: 30 passed`), with every own check passing and the block at 73.124 mW on
the workload, 70.4% of release 1.1's 103.86 mW (target 75%). On C10's
databases `signoff run --release` passed at both levels (`SIGNOFF PASS bf_slice: 30 passed`, `SIGNOFF PASS
figeac_bf: 31 passed`, the top's from a clone of aed7efd) and `make handoff` wrote the 21 hand-off files. Release 1.2
is not made: no tag is set, and `doc/generated` and the chip integration notes are release 1.1's. Earlier releases and the runs between them: `runs/releases.rst`; every run: `runs/index.rst`.

Open:
- The top's first whole sign-off run in C10 ended its routing check in a time-out (the checker's second grid over the
  whole top, 30 minutes under load); its five first-grid markers, same-net Metal Spacing of about 0.13 um at short
  jogs, appear with the 37 um grid only (record `runs/c10_release_1_2.rst`). The second whole run, with twice the
  time-outs, passed the routing check and every other.
- Thinner margins than release 1.1: slice setup +0.184 ns and hold +0.030 ns (+0.577, +0.068), the slice's
  clock-pin slew 144.5 ps against 150 ps, flat skew 0.601 ns against 0.7 ns (0.532).
- A frame's configuration is copied when its STFT bin 0 leaves the input register, not when the port accepts it
  (interface specification, "Configuration per frame"), so a `CONFIG` copy that lands while a bin 0 waits for its slot
  gives that frame the newer configuration. No test covers that case.
- The top bench's case `accept_order`, first segment, can use a frame number again while a complete frame of that
  number is still in the frame buffer (its frames 2 and 4, in some of the reference model's port orders): an input
  that the interface specification ("Pairing of frames") forbids the source and whose outcome it leaves free. The
  bench checks the model's outcome there; every frame of the case carries one configuration.
- The top bench takes 70 to 131 s over its nine runs, over the 40 s guidance. Mutant survivors that no test reaches
  stand with reasons in `runs/m1_mutants.rst`, reasoned and not proved; the slice's control draw has the survivor of
  release 1.2's power work (`init_w_enable` held at 1, 16 of 20 caught, bar 14). `mask_in`, `stft_in` and `pairing`
  each count the framing of their inputs.
- The slice's IR figure is taken over its own TopMetal1 pins. Fed only where the top's straps cross them, a probe on
  C6's databases read 0.064% against 0.063% (chip integration notes, "IR drop"); the probe is no check and was not
  run on C7 or C10.
- `signoff run --release` leaves out the kit's extra DRC rules for designs of over 10,000 cells; the slice's release
  run on C10 left them out, and C10's whole sign-off runs ran them at both levels and passed.
- No locked limit was found to misstate the requirements. `signoff/pending` is empty.

## Test command

```
make ci NUM_CORES=8
```

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the four-state reset
simulation, the check of resets of one clock domain in every phase of a crossing's transfer (`make cdc-resets`), the
check of `STATUS` byte strobes at the top's ports (`make status-strobes`, with both exchanges of the two bytes'
strobes in `apb_regs` as bad inputs), the strict antenna check on its bad and good one-gate layouts (`make
antenna-strict-bad`), the slice flow through placement with the CI and floorplan checks (each also shown failing on a
bad input),
and `signoff run --early` on the placed slice and the synthesized top. `make signoff` builds both levels to their final
GDS, runs `signoff run` on each level and then the project's own checks (`scripts/scripts.mk`, target `own-checks`),
each also run on a bad input from `tests/cases/` where it must fail; `make handoff` writes the views for chip
integration to `build/handoff`.

## Documents

`doc/plan.rst` and `doc/interface.rst` (specification), `doc/design_review.rst`, `doc/flow.rst` (flow notes),
`doc/integration.rst` (chip integration notes), `runs/` (run table, records, pictures, release notes).

## Tools needed

The `signoff` command (the project's sign-off of every level), Yosys with read_slang, Verilator, Icarus Verilog,
OpenROAD and OpenSTA, OpenROAD-flow-scripts at `$FLOW_HOME`, KLayout with its Python module (`$PYTHON_EXE`), the IHP
SG13G2 kit at `$PDK_ROOT`, Python 3 with NumPy, and pytest (installed by `.ci/run`).
