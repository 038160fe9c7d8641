# figeac-bf

figeac-bf is the generalized-eigenvector beamformer of a far-field voice-pickup array, built in IHP SG13G2 at
87.5 MHz. It takes the 512-point STFT of eight microphones and a per-bin speech-presence mask, tracks the speech and noise
covariances of every bin, finds the principal generalized eigenvector with blind analytic normalization, and emits one
complex beam value per bin. The block is a top level (`figeac_bf`, an L-shaped die of 6,650 x 3,720 um) with four
placed instances of one hardened bin slice (`bf_slice`, 2,150 x 1,820 um), 14 SRAMs in all.

![figeac_bf routed (run T2), from its GDS](runs/figeac_bf_t2_routed.png)

**Status.** Both levels are signed off. `signoff run signoff/bf_slice.toml` ends in `SIGNOFF PASS` on the slice of
run R4 (commit 0a055d1; the same databases as R3), and `signoff run signoff/figeac_bf.toml` ends in `SIGNOFF PASS`
(30 checks) on the top of run T2 (commit 1f14980), both written to `runs/signoff.csv`. The project's own checks pass
on the final netlists and sign-off's extraction: flat timing across both levels in func and shift at the slow and fast
corners, the clock report, scan shift, four-state reset, TopMetal2 spacing and the report figures. `signoff/pending`
is empty. The RTL is frozen at commit 0216df7 (design plan, section "RTL freeze").

## Targets against measured results

Slow corner 1.08 V 125 C with 5% OCV unless stated. Runs are in `runs/index.rst`; sign-off figures are from the whole
`signoff run` of the level named; figures of the project's own checks name the commit of the script that made them,
run on T2's final databases; the records are `runs/r4_t2_second_pass.rst` (R4, T2) and `runs/r3_slice_routed.rst`
(R3, whose databases R4 repeats byte for byte).

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| throughput per slice | 3,600 cycles a bin | 2,890 (`FIGURE bin_cycles`, slice and top benches) | R4 and T2 sign-off bench, 0a055d1 and 1f14980 | closed |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | R4, 0a055d1 | closed |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | T2, 1f14980 | closed |
| core clock 87.5 MHz, slice | 0 ns slack | setup +0.585 ns (slow), hold +0.066 ns (fast) | R4 sign-off, 0a055d1 | closed |
| core clock 87.5 MHz, top (slice by its views) | 0 ns slack | all 39 slack items pass: setup +0.453 ns, hold +0.053 ns | T2 sign-off, 1f14980 | closed |
| flat timing over both levels | 0 ns slack | every group positive in func and shift at slow and fast; worst setup +0.108 ns (top, slow), worst hold +0.031 ns (slices, fast); every driver with a load annotated | T2, `make flat-timing`, 54a3124 | closed |
| APB 25 MHz, scan shift 20 MHz | constrained, met | both modes timed at both levels; slack passes | R4, 0a055d1; T2, 1f14980 | closed |
| slice insertion | 2.7 ns | 2.46 to 2.48 ns worst in each instance, flat (slow) | T2, `make clock-report`, 54a3124 | closed |
| slice skew | 0.5 ns | 0.418 ns (slice sign-off), 0.446 ns in each instance flat (slow) | R4, 0a055d1; T2, `make clock-report`, 54a3124 | closed |
| flat insertion | 5.1 ns | 4.481 ns (slow) | T2, `make clock-report`, 54a3124 | closed |
| flat skew | 0.7 ns | 0.603 ns (slow), 0.298 ns (fast) | T2, `make clock-report`, 54a3124 | closed |
| top port skew | 0.5 ns | 0.285 ns (slow) | T2 sign-off (clocks), 1f14980 | closed |
| clock-pin slew | 150 ps (typical) | 134.5 ps at the top, 84.6 ps in the slice | T2 sign-off (clocks), 1f14980; R4 sign-off (clocks), 0a055d1 | closed |
| SRAM early clock | about 1.5 ns | covariance SRAMs 1.62 and 1.55 ns, `frame_buf` 1.62 ns ahead of their read registers (flat, slow) | T2, `make clock-report`, 54a3124 | closed |
| clock tree fanout | 8 | no fanout item fails at either level | R4 sign-off (electrical), 0a055d1; T2 sign-off (electrical), 1f14980 | closed |
| hold buffers | under 10% of cell area per level | 2.9% at the top, 2.8% in each slice instance | T2, `make clock-report`, 54a3124 | closed |
| utilization per slice | 52% | 52.17% | R4 sign-off (placement), 0a055d1 | closed |
| plain channels between slices | at most 40 um | 39.6 um (south row), 39.7 um (rows) | `make check-floorplan`, P5, 742e495 | closed |
| static IR drop | 1.5% top, 1.5% slice | slice 0.063%, top 0.063% (fed over its TopMetal2 pins) | R4 sign-off, 0a055d1; T2 sign-off and `make report-figures`, 1f14980 | closed |
| TopMetal2 spacing TM2.bR | no violation | 74 TopMetal2 polygons, none too close | T2, `make tm2-spacing`, 1f14980 | closed |
| scan | 4 chains a slice, 4 clk + 1 pclk at the top, slice chains retimed | 21 chains shifted through on the final netlists, 10,775 checks, 0 failures | T2, `make scan-shift`, 1f14980 | closed |
| reset | no control output unknown after reset | four-state simulation passes on the final netlists of both levels | T2, `make fourstate-netlist`, 1f14980 | closed |
| coverage | 90% lines and branches | 98.0% lines, 97.2% branches (slice); 98.2%, 96.7% (top) | R4 sign-off, 0a055d1; T2 sign-off, 1f14980; in CI | closed |
| gate-level simulation | pass | 24 of 24 runs (slice), 16 of 16 (top) | R4 sign-off (gatesim), 0a055d1; T2 sign-off (gatesim), 1f14980 | closed |
| top detailed route, DRC, LVS, equivalence, power | pass | 0 router violations, DRC and LVS pass; 103.9 mW on the workload | T2 sign-off, 1f14980 | closed |
| cells | 18,000 a slice, 12,000 top (plan) | slice 46,859 synthesized cells; top 22,776 placed cells | R4, 0a055d1; T2, 1f14980 | over the plan, inside the sign-off size bar |

## Open items

- Sign-off's antenna check leaves the slice inputs out at the top (the slice abstract has no `ANTENNAGATEAREA`); the
  flow puts a diode beside each of them. A run-time copy of the kit's antenna deck made stricter (a diode counts only
  where the gate's own net reaches it below the metal that joins the driver), run once on T2's merged GDS outside the
  project's checks, flags 7 gates (14 gate shapes) at cumulative ratios of 200.0 to 236.0 against 200: two inside the
  `frame_buf` SRAM at its input pins (236.0 and 228.3, above the 220 that is usually let stand), two inside it at
  204.1 and 204.8, one inside `u_slice1` (200.1) and two top buffers (200.0, 200.4). Not mended: diodes at
  `frame_buf`'s input pins, as at the slice edges, would be the remedy.
- Stage stamps written by hand: after R4's make, the slice ECO's and views' stamps for the `eco.tcl` it had run with;
  in T2, the route stage's stamp after its routing was resumed from the first of two global routes (records in
  `runs/`). Commits 5afd30b (comments) and 6e5f45d (shared helpers, same results on T2's database) changed two clock
  files that the top's route and ECO stages hash without changing what they do, so a local `make` would run those
  two stages again. A clean `make signoff` rebuilds every result from the committed
  files; that whole rebuild was not run.
- Global route of the top spends 25 of its 30 minutes in hold-repair iterations that gain nothing (stuck at +0.061 ns
  against a 0.12 ns margin on one slice-to-top link).
- Known weaknesses: the top bench takes 51 s in all (over the 40 s that keeps gatesim and mutants quick); four slice
  mutant survivors and three top ones stand with reasons in `runs/m1_mutants.rst` (reasoned, not proved); `mask_in`
  and `stft_in` repeat about 68 lines of framing logic.

## Test command

```
make ci NUM_CORES=8
```

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels (coverage is in CI),
the four-state reset simulation, the slice flow through placement with the CI and floorplan checks (each also shown
failing on a bad input), and `signoff run --early` on the placed slice and the synthesized top. The top is synthesized
in CI on the timing views of the placed slice (`SLICE_VIEW_SOURCE=placed`).

`make signoff` builds both levels to their final GDS (slice, slice ECO, slice views, top, top ECO), runs `signoff run`
on the slice and then on the top, then the floorplan checks and the project's own checks (`scripts/scripts.mk`, target
`own-checks`): flat timing across both levels and the clock report (on the netlists that sign-off exports from the
final databases, which keep the antenna diodes), scan shift and four-state simulations on the final
netlists, TopMetal2 spacing, and the IR split and slice utilization from both sign-off reports. Each own check is also
run on a bad input from `tests/cases/` and must fail there.

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification (plan, interface), design review, flow notes |
| rtl/ | SystemVerilog: common wrappers, slice, top |
| tb/ | testbenches |
| model/ | bit-exact Python reference model and case generators |
| tests/ | model tests, generated cases, bad inputs of the project's own checks |
| flow/ | constraints and the physical flow per level |
| scripts/ | the project's own checks beside sign-off, run pictures |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table, run records, layout pictures, `signoff.csv` (written by `signoff run --record`) |

## Tools needed

The `signoff` command (the project's sign-off of every level), Yosys with read_slang, Verilator, Icarus Verilog,
OpenROAD and OpenSTA, OpenROAD-flow-scripts at `$FLOW_HOME`, KLayout with its Python module (`$PYTHON_EXE`), the IHP
SG13G2 kit at `$PDK_ROOT`, Python 3 with NumPy, and pytest (installed by `.ci/run`).
