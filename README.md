# figeac-bf

figeac-bf is the generalized-eigenvector beamformer of a far-field voice-pickup array, built in IHP SG13G2 at 87.5 MHz.
It takes the 512-point STFT of eight microphones and a per-bin speech-presence mask, tracks the speech and noise
covariances of every bin, finds the principal generalized eigenvector with blind analytic normalization, and emits one
complex beam value per bin. The block is a top level (`figeac_bf`, an L-shaped die of 6,650 x 3,720 um) with four placed
instances of one hardened bin slice (`bf_slice`, 2,150 x 1,820 um), 14 SRAMs in all.

![figeac_bf routed (run C6), from its GDS](runs/figeac_bf_c6_routed.png)

## Targets against measured results

Every figure below is from run C6: `make signoff` from a fresh clone of commit e3e4c39 with `build/` linked to an
empty cache folder, which built both levels from the RTL to their final GDS, ran `signoff run` on each level and then
the project's own checks (record `runs/c3_c6_clean_runs.rst`). Slow corner 1.08 V 125 C with 5% OCV unless stated.
Sign-off figures are from the whole `signoff run` of the level; the other figures are from the own checks that the
same `make signoff` ran on C6's final netlists and sign-off's extraction.

| target | limit | measured | source | state |
|---|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | `signoff run signoff/bf_slice.toml` | closed |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | `signoff run signoff/figeac_bf.toml` | closed |
| outline | 3,913,000 um2 slice, 24,738,000 um2 top | 3,913,000 and 24,738,000 um2 (goals pass) | both sign-off runs (goals) | closed |
| throughput per slice | 3,600 cycles a bin | 2,890 (`FIGURE bin_cycles`, slice and top benches) | both sign-off runs (bench, goals) | closed |
| core clock 87.5 MHz, slice | 0 ns slack | setup +0.577 ns (slow), hold +0.068 ns (fast) | slice sign-off (slack) | closed |
| core clock 87.5 MHz, top (slices by their views) | 0 ns slack | 39 slack items pass: setup +0.816 ns, hold +0.063 ns (fast) | top sign-off (slack) | closed |
| flat timing over both levels | 0 ns slack | every group positive in func and shift at slow and fast; worst setup +0.577 ns (inside the slices, slow), worst hold +0.063 ns (top, fast); every driver with a load annotated | `make flat-timing` | closed |
| APB 25 MHz, scan shift 20 MHz | constrained, met | both modes timed at both levels; slack passes | both sign-off runs | closed |
| slice insertion | 2.7 ns | 2.423 to 2.437 ns worst in each instance, flat | `make clock-report` | closed |
| slice skew | 0.5 ns | 0.421 ns (slice sign-off), 0.442 ns in each instance flat | slice sign-off (clocks); `make clock-report` | closed |
| flat insertion | 5.1 ns | 4.387 ns (slow), 1.921 ns (fast) | `make clock-report` | closed |
| flat skew | 0.7 ns | 0.610 ns (slow), 0.269 ns (fast) | `make clock-report` | closed |
| top port skew | 0.5 ns (`clk`), 1.2 ns (`pclk`) | 0.140 ns, 0.336 ns | top sign-off (clocks) | closed |
| clock-pin slew | 150 ps (typical) | 114.4 ps at the top, 85.7 ps in the slice | both sign-off runs (clocks) | closed |
| SRAM early clock | about 1.5 ns | covariance SRAMs 1.60 and 1.52 ns, `frame_buf` 1.62 ns ahead of their read registers (flat) | `make clock-report` | closed |
| clock tree fanout | 8 | no fanout item fails at either level | both sign-off runs (electrical) | closed |
| hold buffers | under 10% of cell area per level | 3.5% at the top, 2.8% in each slice instance | `make clock-report` | closed |
| utilization per slice | 52% | 52.17% | slice sign-off (placement), `make report-figures` | closed |
| plain channels between slices | at most 40 um | 39.8 um between every pair | `make check-floorplan` | closed |
| static IR drop | 1.5% top, 1.5% slice | slice 0.063%, top 0.054% (fed over its TopMetal2 pins) | both sign-off runs (ir), `make report-figures` | closed |
| TopMetal2 spacing TM2.bR | no violation | 74 TopMetal2 polygons, none too close | `make tm2-spacing` | closed |
| scan | 4 chains a slice, 4 clk + 1 pclk at the top, slice chains retimed | 21 chains shifted through on the final netlists | `make scan-shift` | closed |
| reset | no control output unknown after reset | four-state simulation passes on the RTL and the final netlists of both levels | `make fourstate` | closed |
| coverage | 90% lines and branches | 98.0% lines, 97.2% branches (slice); 98.3%, 96.8% (top) | both sign-off runs (coverage); in CI | closed |
| mutants | 85% of all, 70% of control | slice 29 of 30, 17 of 20; top 30 of 30, 15 of 20 | both sign-off runs (mutants) | closed |
| gate-level simulation | pass | 24 of 24 runs (slice), 16 of 16 (top) | both sign-off runs (gatesim) | closed |
| routing, DRC, LVS, antenna, equivalence | pass | 0 router violations; DRC, LVS, antenna and equivalence pass at both levels | both sign-off runs | closed |
| power | on the workload | 23.5 mW a slice, 103.9 mW the block (typical, estimate) | both sign-off runs (power) | closed |
| cells | 18,000 a slice, 12,000 top (plan) | slice 46,859 synthesized cells; top 22,925 placed cells | both sign-off runs | over the plan, inside the sign-off size bar |

Clock tree per slice instance and flat, from `make clock-report` in C6 (func, flat over both levels on sign-off's
extraction; insertion and skew of an instance count from its own clock pin; hold buffers as a share of cell area):

| instance | insertion slow / fast (ns) | skew slow / fast (ns) | hold buffers |
|---|---|---|---|
| `u_slice0` | 2.423 / 1.078 | 0.442 / 0.189 | 2.8% |
| `u_slice1` | 2.435 / 1.084 | 0.442 / 0.189 | 2.8% |
| `u_slice2` | 2.430 / 1.081 | 0.442 / 0.189 | 2.8% |
| `u_slice3` | 2.437 / 1.085 | 0.442 / 0.189 | 2.8% |
| flat, `clk` from the port | 4.387 / 1.921 | 0.610 / 0.269 | 3.5% (top cells) |

## Release 1.0

Release 1.0 is the design of commit 993a699 with the databases of run C2 (the figures above are from the later run C6;
see the next section). `signoff run --release` was run at both levels on those databases: the slice from a clone of
4e19cad, whose slice RTL, flow, bench and constraints are those of 993a699 (`SIGNOFF PASS bf_slice: 30 passed`), and the
top from a clone of 0f4f810, which adds C2's figures in `runs/signoff.csv` to 993a699 (`SIGNOFF PASS figeac_bf: 31
passed`). The records are `runs/c1_c2_clean_run.rst` and `runs/release_1_0.rst`. The views for chip integration come
from `make handoff`, and the chip integration notes (`doc/integration.rst`) give their use, with tables then generated
from C2's databases (now C6's, see below). The commit is tagged `v1.0`.

Signed off: both levels, every check of `signoff run` in func and shift at slow, typical and fast, and the project's
own checks listed above.

Open at this release:
- Antenna headroom. The flow's repair margin (10%) does not reach the cumulative ratios that bind on the kit's metal
  layers, because OpenROAD applies it to partial ratios only. Sign-off's antenna check passes at both levels, but a
  probe found 14 gate pins in the slice and 44 at the top between 90% and 99.8% of the cumulative limit. (Mended
  after this release in 6340d10, see below.)
- Flat timing has little left at the top: +0.016 ns setup on `u_beam.stage1_x[27]` to `u_beam.high_ri[23]` (sign-off,
  timing the same path against the slices' views, reads +0.419 ns) and +0.007 ns hold from `beam_ready` at the fast
  corner. (Traced after this release: flat timing read the kit's newer Liberty revision, whose input capacitance
  ranges make it slower; on the flow's and sign-off's Liberty the same run reads +0.419 ns.)
- C2 is not a run from an empty build folder. The whole rebuild from an empty folder ended in C1's top slew failure,
  which 993a699 fixed. (Run C6 after this release is such a run, see below.)
- The top bench takes 53 s over its runs, over the 40 s guidance; no run repeats work that could go without a check.
- Mutant survivors that no test reaches (slice 28, 102, 107, 110; top 92, 93, 98, 102, 105) stand with reasons in
  `runs/m1_mutants.rst`, reasoned and not proved.
- `mask_in` and `stft_in` repeat about 68 lines of framing logic.
- No locked limit was found to misstate the requirements. `signoff/pending` is empty.

## After release 1.0: run C6

Since 993a699 the flow has changed in four commits (record `runs/c3_c6_clean_runs.rst`): the antenna repair's 10%
margin now reaches the cumulative ratios (6340d10); the slice's timing views read sign-off's extraction of the final
slice, one corner a session, flat timing reads the cell Liberty that the flow and sign-off read, and both abstracts
share one antenna annotation (e9d17ff); the top's clock ECO replaces drivers far from their loads (cea7b7f) and holds
every unchanged cell in place while its new cells are legalized (e3e4c39). The RTL, bench and constraints are those of
release 1.0.

- Run C3, `make signoff` from a fresh clone of e9d17ff with an empty build folder: both levels built to GDS, slice
  SIGNOFF PASS (29 passed; `--release` 30 passed), top FAIL clocks: two APB register clock pins at 202.69 ps against
  150 ps (typical), after the ECO had moved their clock buffer one row and routed its 800 um net again.
- Run C4, the top's ECO run again on C3's build with e3e4c39: clocks 16 of 16, slack 39 of 39 (`--only` groups).
- Run C6, `make signoff` from a fresh clone of e3e4c39 with an empty build folder: both levels built to GDS in
  1 h 43 min, `SIGNOFF PASS bf_slice: 29 passed` and `SIGNOFF PASS figeac_bf: 30 passed` with the outline goals, and
  every own check passed. The targets table above is C6's. `runs/signoff.csv` holds C6's figures (`--record`).
- Antenna headroom: no net above 90% of the cumulative ratio at either level in C3 or C6 (C2: 14 in the slice, 41 at
  the top), by OpenROAD's count on the final databases.

Signed off: C6, both levels, every check of `signoff run` in func and shift at slow, typical and fast, and the project's
own checks. `make handoff` and `make integration-tables` were run in C6's clone after it: 21 hand-off files, and the
chip integration notes' tables regenerated from C6's databases. Not rerun on C6: `signoff run --release` (C3's slice,
the same as C6's, passed it; the top's release run was not made).

Open:
- The ECO's antenna loop runs its three rounds whenever the first inserts a diode (`repair_antennas` returns the
  session's count); the top's ECO in C3 inserted 16, 1 and 1.
- The top bench takes 53 s over its runs, over the 40 s guidance; mutant survivors that no test reaches stand with
  reasons in `runs/m1_mutants.rst`, reasoned and not proved; `mask_in` and `stft_in` repeat about 68 lines of framing
  logic.
- No locked limit was found to misstate the requirements. `signoff/pending` is empty.

## Test command

```
make ci NUM_CORES=8
```

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels (coverage is in CI),
the four-state reset simulation, the slice flow through placement with the CI and floorplan checks (each also shown
failing on a bad input), and `signoff run --early` on the placed slice and the synthesized top. The top is synthesized
in CI on the timing views of the placed slice (`SLICE_VIEW_SOURCE=placed`).

`make signoff` builds both levels to their final GDS (slice, slice ECO, slice views, top, top ECO), runs `signoff run`
on each level (with `make -j2` the slice's beside the top's flow), then the floorplan checks and the project's own
checks (`scripts/scripts.mk`, target `own-checks`): flat timing across both levels and the clock report (on the netlists
that sign-off exports from the final databases, which keep the antenna diodes), scan shift and four-state simulations on
the final netlists, TopMetal2 spacing, and the IR split and slice utilization from both sign-off reports. Each own check
is also run on a bad input from `tests/cases/` and must fail there. C6 ran it as `make -k -j2 signoff NUM_CORES=8
SIGNOFF_CORES=8 SLICE_SIGNOFF_CORES=5 SIGNOFF_ARGS=--record`. `make handoff` then writes the views for chip integration
to `build/handoff` (chip integration notes, section "Hand-off files").

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification (plan, interface), design review, flow notes, chip integration notes and their generated tables |
| rtl/ | SystemVerilog: common wrappers, slice, top |
| tb/ | testbenches |
| model/ | bit-exact Python reference model and case generators |
| tests/ | model tests, generated cases, bad inputs of the project's own checks |
| flow/ | constraints and the physical flow per level |
| scripts/ | the project's own checks beside sign-off, run pictures, the hand-off views (`scripts/handoff`) |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table, run records, layout pictures, `signoff.csv` (written by `signoff run --record`) |

## Tools needed

The `signoff` command (the project's sign-off of every level), Yosys with read_slang, Verilator, Icarus Verilog,
OpenROAD and OpenSTA, OpenROAD-flow-scripts at `$FLOW_HOME`, KLayout with its Python module (`$PYTHON_EXE`), the IHP
SG13G2 kit at `$PDK_ROOT`, Python 3 with NumPy, and pytest (installed by `.ci/run`).
