# figeac-bf

figeac-bf is the generalized-eigenvector beamformer of a far-field voice-pickup array, built in IHP SG13G2 at 87.5 MHz.
It takes the 512-point STFT of eight microphones and a per-bin speech-presence mask, tracks the speech and noise
covariances of every bin, finds the principal generalized eigenvector with blind analytic normalization, and emits one
complex beam value per bin. The block is a top level (`figeac_bf`, an L-shaped die of 6,650 x 3,720 um) with four placed
instances of one hardened bin slice (`bf_slice`, 2,150 x 1,820 um), 14 SRAMs in all.

<img src="runs/figeac_bf_c12_routed.png" width="640" alt="figeac_bf routed (run C12), from its GDS">

## Targets against measured results

The slice's figures are from run C11 (record `runs/c11_antennas.rst`), made with `make` in a fresh clone with `build/`
linked to an empty cache folder: the slice from its RTL to its final GDS at 6fcfb3f, its ECO again and its sign-off at
185726e. The top's figures and the flat figures are from run C12 (record `runs/c12_eco_parasitics.rst`), in the same
clone and build folder: the top from its RTL to its routed base variant at 185726e (C11), then its ECO again, final GDS
and sign-off at 29b6965, and the project's own checks on C12's top with C11's slice. Slow corner 1.08 V 125 C with 5%
OCV unless stated. Sign-off figures are from the whole `signoff run` of the level; the other figures are from the own
checks on the final netlists, GDS and sign-off's extraction. The release runs (`--release`) and `make handoff` were last
made on run C10's databases.

| target | limit | measured | source | state |
|---|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (lock not applicable in the clone; `signoff lock` passes in the checkout) | `signoff run signoff/bf_slice.toml` | closed |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (C12; lock not applicable in the clone) | `signoff run signoff/figeac_bf.toml` | closed |
| outline | 3,913,000 um2 slice, 24,738,000 um2 top | 3,913,000 and 24,738,000 um2 (goals pass) | both sign-off runs (goals) | closed |
| throughput per slice | 3,600 cycles a bin | 2,890 (`FIGURE bin_cycles`, slice and top benches) | both sign-off runs (bench, goals) | closed |
| core clock 87.5 MHz, slice | 0 ns slack | setup +0.189 ns (slow), hold +0.040 ns (fast) | slice sign-off (slack) | closed |
| core clock 87.5 MHz, top (slices by their views) | 0 ns slack | setup +0.916 ns, hold +0.061 ns (fast) | top sign-off (slack) | closed |
| flat timing over both levels | 0 ns slack | every group positive in func and shift at slow and fast; worst setup +0.189 ns (inside the slices, slow), worst hold +0.021 ns (top, fast, `stft_valid` to `u_pairing.stft_body`), +0.040 ns inside the slices; every driver with a load annotated | `make flat-timing` | closed |
| APB 25 MHz, scan shift 20 MHz | constrained, met | both modes timed at both levels; slack passes | both sign-off runs | closed |
| slice insertion | 2.7 ns | 2.494 to 2.513 ns worst in each instance, flat | `make clock-report` | closed |
| slice skew | 0.5 ns | 0.417 ns (slice sign-off), 0.438 ns in each instance flat | slice sign-off (clocks); `make clock-report` | closed |
| flat insertion | 5.1 ns | 4.831 ns (slow), 2.182 ns (fast) | `make clock-report` | closed |
| flat skew | 0.7 ns | `clk` 0.565 ns and `pclk` 0.362 ns (slow); 0.359 and 0.188 ns (fast) | `make clock-report` | closed (C11 missed it: 0.724 and 0.704 ns) |
| top port skew | 0.5 ns (`clk`), 1.2 ns (`pclk`) | 0.132 ns (`clk`) and 0.285 ns (`pclk`) at the slow corner; slice port skew 0.264 ns | both sign-off runs (clocks) | closed |
| clock-pin slew | 150 ps (typical) | 97.2 ps at the top, 103.5 ps in the slice | both sign-off runs (clocks) | closed |
| SRAM early clock | about 1.5 ns | covariance SRAMs 1.53 and 1.57 ns, `frame_buf` 1.52 ns ahead of their read registers (flat) | `make clock-report` | closed |
| clock tree fanout | 8 | no fanout item fails at either level | both sign-off runs (electrical) | closed |
| hold buffers | under 10% of cell area per level | 3.4% at the top, 3.0% in each slice instance | `make clock-report` | closed |
| utilization per slice | 52% | 51.15% | slice sign-off (placement), `make report-figures` | closed |
| plain channels between slices | at most 40 um | 39.8 um between every pair | `make check-floorplan` | closed |
| static IR drop | 1.5% top, 1.5% slice | top 0.214%, fed at the 57 strap ends a net that the chip can reach; slice 0.0615%, over its own pins | both sign-off runs (ir), `make report-figures` | closed |
| TopMetal2 spacing TM2.bR | no violation | 74 TopMetal2 polygons, none too close | `make tm2-spacing` | closed |
| scan | 4 chains a slice, 4 clk + 1 pclk at the top, slice chains retimed | 21 chains shifted through on the final netlists | `make scan-shift` | closed |
| reset | no control output unknown after reset | four-state simulation passes on the RTL and the final netlists of both levels | `make fourstate` | closed |
| resets of one domain in a crossing's transfer | holding registers unchanged while the other side's synchronized request is 1 | rst_n and presetn at 65 offsets each after a request rises: no assertion fails; the locked bench's reset run passes with the assertion in `cdc` | `make cdc-resets`, top bench | closed |
| `STATUS` write-one-to-clear by byte strobe | a flag clears only under its own byte's strobe | `STFT_FRAMING` and the slice flags written under every other strobe stay set, then clear under their own | `make status-strobes` (in CI; fails on both exchanges of the two bytes' strobes in `apb_regs`) | closed |
| coverage | 90% lines and branches | 97.7% lines, 96.9% branches (slice); 98.0%, 96.4% (top) | both sign-off runs (coverage); in CI | closed |
| mutants | 85% of all, 70% of control | slice 29 of 30, 16 of 20; top 30 of 30, 15 of 20 | both sign-off runs (mutants) | closed |
| gate-level simulation | pass | 24 of 24 runs (slice), 18 of 18 (top) | both sign-off runs (gatesim) | closed |
| routing, DRC, LVS, antenna, equivalence | pass | 0 router violations; DRC, LVS, antenna and equivalence pass at both levels | both sign-off runs | closed |
| antenna on the GDS, with the SRAMs' and slices' insides | ratio at most the technology LEF's 200, a driver or diode counting only from the metal that joins it | 0 markers at both levels (31 rules) | `make antenna-strict`; its bad and good one-gate layouts in CI | closed |
| power | on the workload, at most 75% of release 1.1's 103.86 mW (about 78 mW) | 15.675 mW a slice, 73.429 mW the block, 70.7% of release 1.1's (typical, estimate; tallies `runs/power_c12.rst`) | both sign-off runs (power) | closed |
| cells | plan: 47,000 a slice, 15,300 top, as measured (first estimates 18,000 and 12,000; block 203,000 against 84,000) | slice 47,380 synthesized cells; top 15,849 synthesized, 23,738 placed | both sign-off runs (size) | within the sign-off size bar; 2.6 times the first slice estimate (plan, "Size") |

Clock tree per slice instance and flat, from `make clock-report` on C12's top with C11's slice (func, flat over both
levels on sign-off's extraction; insertion and skew of an instance count from its own clock pin; hold buffers as a share
of cell area):

| instance | clock pin (slow, ns) | insertion slow / fast (ns) | skew slow / fast (ns) | hold buffers |
|---|---|---|---|---|
| `u_slice0` | 2.251 | 2.494 / 1.060 | 0.438 / 0.187 | 3.0% |
| `u_slice1` | 2.282 | 2.504 / 1.066 | 0.438 / 0.187 | 3.0% |
| `u_slice2` | 2.259 | 2.499 / 1.063 | 0.438 / 0.187 | 3.0% |
| `u_slice3` | 2.251 | 2.513 / 1.069 | 0.438 / 0.187 | 3.0% |
| flat, `clk` from the port | | 4.831 / 2.182 | 0.565 / 0.359 | 3.4% (top cells) |

## State of main

Release 1.1 (tag `v1.1`, run C7, record `runs/c7_release_1_1.rst`) is the last release made. The head of `main`
carries the power work for release 1.2 (design plan, "Power on the workload"), the mends of the top's pairing order and
of the crossings' holding registers under a reset of one side (design review, rows C7 and C8; interface
specification, "Pairing of frames" and "Crossings between clocks"), and antenna diodes at the edges of the slices and
SRAMs at both levels with a strict antenna check of the final GDS (`make antenna-strict`). Run C11 built that design
and signed off the slice (`SIGNOFF PASS bf_slice: 28 passed`); its top missed the flat skew limit (`clk` 0.724 ns,
`pclk` 0.704 ns against 0.7 ns), since the top's ECO timed its own new nets without wire. Run C12 made the top's ECO
again with the merged parasitics and `pclk`'s gated branches balanced, and signed the top off (`SIGNOFF PASS
figeac_bf: 29 passed`); on C12's top with C11's slice the strict antenna check and every own check that reads the
top's layout pass (flat skew 0.565 ns), and the others passed on C11. The block draws 73.429 mW on the workload, 70.7% of release 1.1's 103.86 mW (target 75%).
`signoff run --release` and `make handoff` were last run on C10's databases (record `runs/c10_release_1_2.rst`), not on
C11's or C12's. Release 1.2 is not made: no tag is set, and `doc/generated` and the chip integration notes are release
1.1's. Earlier releases and the runs between them: `runs/releases.rst`; every run: `runs/index.rst`.

Open:
- The slice's ECO reads sign-off's extraction alone, so the skew buffers that its trim adds are timed without wire
  after each reading (whether the timing repair's own buffers are was not examined); only the top's ECO reads the
  merged parasitics. C11's slice passes
  its sign-off (clock-pin slew 103.5 ps, skew 0.417 ns); moving the merge into `eco.tcl` rebuilds the slice and the
  top, and was not done.
- The top's ECO still balances the slice clock pins on the placement estimate of its new nets: on C12 it ended at
  2.182 to 2.226 ns and sign-off read 2.251 to 2.282 ns.
- Flat timing's worst hold is +0.021 ns at the top (fast, `stft_valid` to `u_pairing.stft_body`) and +0.040 ns inside
  the slices; slice setup +0.189 ns (release 1.1: +0.577 ns).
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
  run on C7, C10, C11 or C12.
- `signoff run --release` leaves out the kit's extra DRC rules for designs of over 10,000 cells; the slice's release
  run on C10 left them out, and the whole sign-off runs of C10, C11 and C12 ran them and passed.
- No locked limit was found to misstate the requirements. `signoff/pending` is empty.

## Test command

```
make ci NUM_CORES=8
```

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the four-state reset
simulation, the check of resets of one clock domain in every phase of a crossing's transfer (`make cdc-resets`), the
check of `STATUS` byte strobes at the top's ports (`make status-strobes`, with both exchanges of the two bytes'
strobes in `apb_regs` as bad inputs), the strict antenna check on its bad and good one-gate layouts (`make
antenna-strict-bad`), the test of the top ECO's parasitics merge (`make spef-merge-test`, and `make spef-merge-bad`
on an estimate cut off inside a net), the slice flow through placement with the CI and floorplan checks (each also shown failing on a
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
