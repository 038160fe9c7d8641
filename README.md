# figeac-bf

figeac-bf is the generalized-eigenvector beamformer of a far-field voice-pickup array, built in IHP SG13G2 at 87.5 MHz.
It takes the 512-point STFT of eight microphones and a per-bin speech-presence mask, tracks the speech and noise
covariances of every bin, finds the principal generalized eigenvector with blind analytic normalization, and emits one
complex beam value per bin. The block is a top level (`figeac_bf`, an L-shaped die of 6,650 x 3,720 um) with four placed
instances of one hardened bin slice (`bf_slice`, 2,150 x 1,820 um), 14 SRAMs in all.

<img src="runs/figeac_bf_c7_routed.png" width="640" alt="figeac_bf routed (run C7), from its GDS">

## Targets against measured results

Every figure below is from run C7, the run of release 1.1: `make signoff` from a fresh clone of commit 754d99f with
`build/` linked to an empty cache folder, which built both levels from the RTL to their final GDS, ran `signoff run`
on each level and then the project's own checks (record `runs/c7_release_1_1.rst`). Slow corner 1.08 V 125 C with 5% OCV unless stated.
Sign-off figures are from the whole `signoff run` of the level; the other figures are from the own checks that the
same `make signoff` ran on C7's final netlists and sign-off's extraction.

| target | limit | measured | source | state |
|---|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | `signoff run signoff/bf_slice.toml` | closed |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | `signoff run signoff/figeac_bf.toml` | closed |
| outline | 3,913,000 um2 slice, 24,738,000 um2 top | 3,913,000 and 24,738,000 um2 (goals pass) | both sign-off runs (goals) | closed |
| throughput per slice | 3,600 cycles a bin | 2,890 (`FIGURE bin_cycles`, slice and top benches) | both sign-off runs (bench, goals) | closed |
| core clock 87.5 MHz, slice | 0 ns slack | setup +0.577 ns (slow), hold +0.068 ns (fast) | slice sign-off (slack) | closed |
| core clock 87.5 MHz, top (slices by their views) | 0 ns slack | 39 slack items pass: setup +0.809 ns, hold +0.063 ns (fast) | top sign-off (slack) | closed |
| flat timing over both levels | 0 ns slack | every group positive in func and shift at slow and fast; worst setup +0.577 ns (inside the slices, slow), worst hold +0.063 ns (top, fast); every driver with a load annotated | `make flat-timing` | closed |
| APB 25 MHz, scan shift 20 MHz | constrained, met | both modes timed at both levels; slack passes | both sign-off runs | closed |
| slice insertion | 2.7 ns | 2.423 to 2.437 ns worst in each instance, flat | `make clock-report` | closed |
| slice skew | 0.5 ns | 0.421 ns (slice sign-off), 0.442 ns in each instance flat | slice sign-off (clocks); `make clock-report` | closed |
| flat insertion | 5.1 ns | 4.315 ns (slow), 1.916 ns (fast) | `make clock-report` | closed |
| flat skew | 0.7 ns | 0.532 ns (slow), 0.261 ns (fast) | `make clock-report` | closed |
| top port skew | 0.5 ns (`clk`), 1.2 ns (`pclk`) | 0.151 ns, 0.336 ns | top sign-off (clocks) | closed |
| clock-pin slew | 150 ps (typical) | 114.4 ps at the top, 85.7 ps in the slice | both sign-off runs (clocks) | closed |
| SRAM early clock | about 1.5 ns | covariance SRAMs 1.60 and 1.52 ns, `frame_buf` 1.62 ns ahead of their read registers (flat) | `make clock-report` | closed |
| clock tree fanout | 8 | no fanout item fails at either level | both sign-off runs (electrical) | closed |
| hold buffers | under 10% of cell area per level | 3.5% at the top, 2.8% in each slice instance | `make clock-report` | closed |
| utilization per slice | 52% | 52.17% | slice sign-off (placement), `make report-figures` | closed |
| plain channels between slices | at most 40 um | 39.8 um between every pair | `make check-floorplan` | closed |
| static IR drop | 1.5% top, 1.5% slice | top 0.306%, fed at the 57 strap ends a net that the chip can reach; slice 0.063%, over its own pins | both sign-off runs (ir), `make report-figures` | closed |
| TopMetal2 spacing TM2.bR | no violation | 74 TopMetal2 polygons, none too close | `make tm2-spacing` | closed |
| scan | 4 chains a slice, 4 clk + 1 pclk at the top, slice chains retimed | 21 chains shifted through on the final netlists | `make scan-shift` | closed |
| reset | no control output unknown after reset | four-state simulation passes on the RTL and the final netlists of both levels | `make fourstate` | closed |
| coverage | 90% lines and branches | 98.0% lines, 97.2% branches (slice); 98.3%, 96.8% (top) | both sign-off runs (coverage); in CI | closed |
| mutants | 85% of all, 70% of control | slice 29 of 30, 17 of 20; top 30 of 30, 15 of 20 | both sign-off runs (mutants) | closed |
| gate-level simulation | pass | 24 of 24 runs (slice), 16 of 16 (top) | both sign-off runs (gatesim) | closed |
| routing, DRC, LVS, antenna, equivalence | pass | 0 router violations; DRC, LVS, antenna and equivalence pass at both levels | both sign-off runs | closed |
| power | on the workload | 23.55 mW a slice, 103.86 mW the block (typical, estimate) | both sign-off runs (power) | closed |
| cells | plan: 47,000 a slice, 15,300 top, as measured (first estimates 18,000 and 12,000; block 203,000 against 84,000) | slice 46,859 synthesized cells; top 15,363 synthesized, 22,924 placed | both sign-off runs (size) | within the sign-off size bar; 2.6 times the first slice estimate (plan, "Size") |

Clock tree per slice instance and flat, from `make clock-report` in C7 (func, flat over both levels on sign-off's
extraction; insertion and skew of an instance count from its own clock pin; hold buffers as a share of cell area):

| instance | insertion slow / fast (ns) | skew slow / fast (ns) | hold buffers |
|---|---|---|---|
| `u_slice0` | 2.423 / 1.078 | 0.442 / 0.189 | 2.8% |
| `u_slice1` | 2.435 / 1.084 | 0.442 / 0.189 | 2.8% |
| `u_slice2` | 2.430 / 1.081 | 0.442 / 0.189 | 2.8% |
| `u_slice3` | 2.437 / 1.085 | 0.442 / 0.189 | 2.8% |
| flat, `clk` from the port | 4.315 / 1.916 | 0.532 / 0.261 | 3.5% (top cells) |

## Release 1.1

Release 1.1 is the design of commit 754d99f, whose flow built the databases of run C7: `make -k -j2 signoff NUM_CORES=8
SIGNOFF_CORES=8 SLICE_SIGNOFF_CORES=5 SIGNOFF_ARGS=--record` from a fresh clone with `build/` linked to an empty cache
folder, both levels from the RTL to their final GDS in 1 h 50 min, then `SIGNOFF PASS bf_slice: 29 passed` and
`SIGNOFF PASS figeac_bf: 30 passed` and every own check (3 h 22 min in all). On the same databases, without rebuilding a stage:
`signoff run --release` passed at both levels (`SIGNOFF PASS bf_slice: 30 passed`, `SIGNOFF PASS figeac_bf: 31 passed`), and
`make handoff` and `make integration-tables` wrote the views for chip integration and the tables of the chip
integration notes (`doc/integration.rst`). The records of the release are the commit tagged `v1.1` (record
`runs/c7_release_1_1.rst`, pictures `runs/*_c7_routed.png`).

Signed off: both levels, every check of `signoff run` in func and shift at slow, typical and fast, the release bars,
and the project's own checks in the table above. Since release 1.0 the ECO holds every unchanged cell in place at
both levels, and the top's IR figure counts the drop along its TopMetal2 straps from the feed points that the chip
can reach.

Open:
- The slice's IR figure is taken over its own TopMetal1 pins. Fed only where the top's straps cross them, a probe on
  C6's databases read 0.064% against 0.063% (chip integration notes, "IR drop"); the probe is no check and was not
  run on C7.
- `signoff run --release` leaves out the kit's extra DRC rules for designs of over 10,000 cells; C7's whole sign-off
  runs ran them at both levels and passed.
- The top bench takes 53 s over its runs, over the 40 s guidance. Mutant survivors that no test reaches stand with
  reasons in `runs/m1_mutants.rst`, reasoned and not proved. `mask_in` and `stft_in` repeat about 68 lines of framing
  logic.
- Power on the workload is 103.86 mW. The next release aims at 75% of it (section "Release 1.2, in progress").
- Release 1.2 work: in C9's slice sign-off one more control mutant survives than in release 1.1 (16 of 20 caught, the
  bar 14): `init_w_enable` held at 1 during the weights SRAM's initialization, which repeats the same initial writes
  (reasoned, not proved). C9's top had +0.013 ns of hold slack at the fast corner (C9a +0.061); the top bench took 56 s.
- No locked limit was found to misstate the requirements. `signoff/pending` is empty: at the head of `main` no check
  is known to fail, and none has been run there as a whole.

## Release 1.2, in progress

Release 1.2 is to bring the block's power on the same workload to at most 75% of release 1.1's 103.86 mW, about
78 mW, with every other target kept. The commits after the tag `v1.1` change the RTL and the flow for it, and the
design at the head of `main` has not yet passed a whole `make signoff` from an empty build folder: release 1.1 stays
the signed-off design. The tallies of release 1.1 (`runs/power_c7.rst`, `make power-tally`), the levers and what was
built of them are in the design plan, section "Power on the workload"; the runs are recorded in
`runs/c8_c9_power.rst`, with pictures of C9's final layouts in `runs/*_c9_routed.png`.

| run | commit | slice power | slice | top | block power |
|---|---|---|---|---|---|
| C7, release 1.1 | 754d99f | 23.546 mW | SIGNOFF PASS | SIGNOFF PASS | 103.86 mW |
| C8, whole run stopped after the slice | 774168c | 17.857 mW | SIGNOFF PASS; latest register clock 2.980 ns on its own extraction (C7 2.595), about 2.81 ns flat (limit 2.7) | not run | none |
| C9, whole run | 2e6b9ee | 15.676 mW | SIGNOFF PASS; flat insertion 2.529 to 2.544 ns | SIGNOFF FAIL on three faults of the flow's scripts; flat insertion 5.333 ns (limit 5.1), flat skew 1.012 ns (limit 0.7) | none |
| C9a, trial on C9's placed top, scripts of 0d4caa6 | 0d4caa6 | C9's | C9's | 29 checks pass, `record` fails on release 1.1's figures; flat clock report not run | 69.294 mW |
| C9b, trial on C9's placed top, flow of 6eece44 | 6eece44 | C9's | C9's | flat clock report passes (insertion 4.520 ns, skew 0.628 ns); only the power check run | 72.382 mW (69.7%) |

Attempt one (C8) built operand isolation on the scratch banks and the group bank and trees of `sg13g2_buf_8` at both
levels: the slice fell to 17.857 mW, but its clock insertion rose past the limit. Attempt two (C9) added clock gates on
the MAC lane's stages and operand fetch's stage 4, split the two deepest gated branches and spaced the slice's tree
buffers 150 um apart: the slice signed off at 15.676 mW (33% under release 1.1) with its insertion under the limit.
Its top failed on three faults of the flow's own scripts (fixed in 0d4caa6) and on its tree of `sg13g2_buf_8` (taken
back in 6eece44). Trials on C9's placed top with the fixed scripts passed the top's sign-off (C9a, with the
`sg13g2_buf_8` tree) and the flat clock report and power check (C9b, with the stock tree, 72.382 mW, 69.7% of release
1.1's). The next step is one whole `make signoff` from an empty build folder at the head of `main`, then the release
runs; until then the figures of C9a and C9b are trials, not a signed-off design.

Earlier releases and the runs between them: `runs/releases.rst`. Every run: `runs/index.rst`.

## Test command

```
make ci NUM_CORES=8
```

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the four-state reset
simulation, the check of resets of one clock domain in every phase of a crossing's transfer (`make cdc-resets`), the slice flow through placement with the CI and floorplan checks (each also shown failing on a bad input),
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
