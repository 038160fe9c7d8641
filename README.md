# figeac-bf

figeac-bf is the generalized-eigenvector beamformer of a far-field voice-pickup array, built in IHP SG13G2 at
87.5 MHz. It takes the 512-point STFT of eight microphones and a per-bin speech-presence mask, tracks the speech and noise
covariances of every bin, finds the principal generalized eigenvector with blind analytic normalization, and emits one
complex beam value per bin. The block is a top level (`figeac_bf`, an L-shaped die of 6,650 x 3,720 um) with four
placed instances of one hardened bin slice (`bf_slice`, 2,150 x 1,820 um), 14 SRAMs in all.

![figeac_bf routed (run T1), from its GDS](runs/figeac_bf_t1_routed.png)

**Status.** The slice is signed off: `signoff run signoff/bf_slice.toml` ends in `SIGNOFF PASS` on the routed slice
of run R3 (commit ba1a0f3). The top is routed to GDS (run T1) and is not signed off: its whole `signoff run` fails
electrical (two output port buffers), clocks (port skew and one clock pin's slew) and gatesim (slice assertions that
fire before the first reset), and the flat clock skew over both levels is 1.225 ns at the slow corner against 0.7 ns.
That run also failed constrained on the shift-mode reset constraints, mended since and passing in a run of the
constraint and slack checks on the same database (`runs/t1_top_routed.rst`).
Every miss stands in `signoff/pending` with its figure. The RTL is frozen at commit 37b347b (design plan, section "RTL
freeze"); the slice assertion fix that gatesim calls for would be the first change after it.

## Targets against measured results

Slow corner 1.08 V 125 C with 5% OCV unless stated. Runs are in `runs/index.rst`; sign-off figures are from the whole
`signoff run` of the level named.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| throughput per slice | 3,600 cycles a bin | 2,890 (`FIGURE bin_cycles`, slice and top benches) | R3 sign-off bench, ba1a0f3 | closed |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | R3, ba1a0f3 | closed |
| core clock 87.5 MHz, slice | 0 ns slack | setup +0.585 ns (slow), hold +0.066 ns (fast), shift setup +24.99 ns | R3 sign-off, ba1a0f3 | closed |
| core clock 87.5 MHz, top (slice by its views) | 0 ns slack | all 39 slack items pass: setup +0.991 ns, hold +0.037 ns | T1 sign-off, 4bacdc1 | closed at the top |
| flat timing over both levels | 0 ns slack | every group positive in func and shift at slow and fast; worst hold +0.009 ns (fast); 81 drivers only partly annotated | T1, `make flat-timing`, 4bacdc1 | open (annotation) |
| APB 25 MHz, scan shift 20 MHz | constrained, met | both modes timed at both levels; slack passes | R3, ba1a0f3; T1, 4bacdc1 | closed |
| slice insertion | 2.7 ns | 2.46 to 2.48 ns worst in each instance, flat (slow) | T1, `make clock-report`, 4bacdc1 | closed |
| slice skew | 0.5 ns | 0.418 ns (slice sign-off), 0.446 ns in each instance flat (slow) | R3, ba1a0f3; T1, 4bacdc1 | closed |
| flat insertion | 5.1 ns | 4.644 ns (slow) | T1, `make clock-report`, 4bacdc1 | closed |
| flat skew | 0.7 ns | 1.225 ns (slow), 0.433 ns (fast) | T1, `make clock-report`, 4bacdc1 | open |
| SRAM early clock | about 1.5 ns | covariance SRAMs 1.62 and 1.55 ns, `frame_buf` 1.37 ns ahead of their read registers (flat, slow) | T1, `make clock-report`, 4bacdc1 | closed |
| clock tree fanout | 8 | no fanout item fails at either level | R3 sign-off, ba1a0f3; T1 sign-off (electrical), 4bacdc1 | closed |
| hold buffers | under 10% of cell area per level | 2.8% at the top and in each slice instance | T1, `make clock-report`, 4bacdc1 | closed |
| utilization per slice | 52% | 52.17% | R3 sign-off (placement), ba1a0f3 | closed |
| plain channels between slices | at most 40 um | 39.6 um (south row), 39.7 um (rows) | `make check-floorplan`, P5, 742e495 | closed |
| static IR drop | 1.5% top, 1.5% slice | slice 0.063%, top 0.067% (fed over its TopMetal2 pins) | R3 sign-off, ba1a0f3; T1 sign-off and `make report-figures`, 4bacdc1 | closed |
| TopMetal2 spacing TM2.bR | no violation | 74 TopMetal2 polygons, none too close | T1, `make tm2-spacing`, 4bacdc1 | closed |
| scan | 4 chains a slice, 4 clk + 1 pclk at the top, slice chains retimed | 21 chains shifted through on the final netlists, 10,775 checks, 0 failures | T1, `make scan-shift`, 4bacdc1 | closed |
| reset | no control output unknown after reset | four-state simulation passes on the final netlists of both levels | T1, `make fourstate-netlist`, 4bacdc1 | closed |
| coverage | 90% lines and branches | 98.0% lines, 97.2% branches (slice); 98.2%, 96.7% (top) | R3 sign-off, ba1a0f3; T1 sign-off, 4bacdc1; in CI | closed |
| top detailed route and DRC | no violation | 0 router violations; sign-off DRC passes (main and extra rules) | T1, 4bacdc1 | closed |
| top LVS, equivalence, IR, power | pass | pass; 103.7 mW on the workload | T1 sign-off, 4bacdc1 | closed |
| top gate-level simulation | pass | 16 of 16 runs fail on slice assertions before the first reset | T1 sign-off (gatesim), 4bacdc1 | open |
| cells | 18,000 a slice, 12,000 top (plan) | slice 46,859 synthesized cells; top 22,599 placed cells | R3, ba1a0f3; T1, 4bacdc1 | over the plan, inside the sign-off size bar |

## Open items

Every open item stands in `signoff/pending` with its figure; the run records are `runs/r3_slice_routed.rst` and
`runs/t1_top_routed.rst`.

- Flat clock skew, 1.225 ns at the slow corner against 0.7 ns, and the top's port skew (0.887 ns against 0.5 ns). The
  top tree, the slice chains and the retiming-register chains were balanced on placement estimates in the tree step;
  with sign-off's extraction the top tree's registers arrive 0.6 ns earlier than estimated (3.42 to 4.09 ns) while the
  retiming registers, behind delay cells, stay at 4.59 to 4.64 ns. The balance wants a pass on sign-off's extraction
  in the ECO (not written).
- Gate-level simulation of the top: the slice RTL's assertions are disabled only while the slice's own reset is low,
  and the slice reset comes from top registers that start at 1 in the ones and random initial states, so they fire
  before the first reset arrives. The fix is a reset-seen guard on those assertions; it changes `rtl/` and so waits
  for a rebuild of the slice, with its sign-off, after RTL freeze.
- `scan_out[0]` and `scan_out[1]` of the top have no port buffer (their nets also feed logic inside the top).
- One clock pin of the top over the 150 ps slew limit at the typical corner (163.7 ps).
- Flat timing: 81 drivers only partly annotated by sign-off's extraction, which the project's script fails; the
  slacks themselves are all positive.
- The slice's stage stamps and the top's were written again, without rerunning the stages, after changes that those
  stages do not act on (listed in each run record); a clean `make` rebuilds every result from the committed files.
- Known weaknesses: the top bench takes 58 s in all (over the 40 s that keeps gatesim and mutants quick); four slice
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
`own-checks`): flat timing across both levels, the clock report, scan shift and four-state simulations on the final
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
