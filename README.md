# figeac-bf

figeac-bf is the generalized-eigenvector beamformer of a far-field voice-pickup array, built in IHP SG13G2 at
87.5 MHz. It takes the 512-point STFT of eight microphones and a per-bin speech-presence mask, tracks the speech and noise
covariances of every bin, finds the principal generalized eigenvector with blind analytic normalization, and emits one
complex beam value per bin. The block is a top level (`figeac_bf`, an L-shaped die of 6,650 x 3,720 um) with four
placed instances of one hardened bin slice (`bf_slice`, 2,150 x 1,820 um), 14 SRAMs in all.

![figeac_bf placed (run P5): slices and SRAMs blue, top logic orange, notch and keep-outs grey](runs/figeac_bf_p5_place.png)

**The design is not signed off.** RTL, model and benches are complete and pass; both levels are placed on their
designed floorplans, the top is globally routed, and a trial of the slice is routed to GDS with the stock clock tree.
The designed clock trees, the routed top, the GDS of the top and a whole sign-off run are open (see "Open items").

## Targets against measured results

Slow corner 1.08 V 125 C with 5% OCV unless stated. Commits are of this repository; runs are in `runs/index.rst`.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| throughput per slice | 3,600 cycles a bin | 2,890 (`FIGURE bin_cycles`, slice and top benches) | `make ci`, 742e495 | closed |
| slice setup at placement | -0.57 ns (trial netlist) | +0.091 ns, TNS 0 | P5, 742e495 | closed |
| top setup at placement | -0.57 ns (trial netlist) | -0.084 ns, TNS -0.24 ns (slice as its placed abstract) | P5, 742e495 | closed for placement |
| core clock 87.5 MHz, routed slice | 0 ns slack | sign-off: setup -0.117 ns (1 endpoint), hold -0.055 ns (10 endpoints, fast) | R1, c706bc5 | open |
| APB 25 MHz, scan shift 20 MHz | constrained | in the SDC of each level; not timed past placement | | open |
| setup / hold uncertainty | 0.34 / 0.05 ns | in the SDC; checked by `signoff --early` (sdc) | 742e495 | closed as constraints |
| port budgets STFT 4.6, mask 6.3, beam 5.1, APB 20 ns | as locked | in the SDC against mean arrival; `signoff --early` sdc passes on both levels | 742e495 | closed as constraints |
| utilization per slice | 52% | 48.7% at placement, 51.7% after tree, repair and global route | P3, R1, c706bc5 | closed at global route |
| plain channels between slices | at most 40 um | 39.6 um (south row), 39.7 um (rows) | P5, 742e495 | closed |
| insertion delay | 2.7 ns in a slice, 5.1 ns flat | not measured: no top tree yet | | open |
| skew | 0.5 ns in a slice, 0.7 ns flat | not measured | | open |
| hold buffers | under 10% of cell area per level | not measured (719 hold buffers in the slice at R1) | R1 | open |
| static IR drop | 1.5% top, 1.5% slice | slice 0.04% on VDD, fed over its own pins (sign-off ir check); top not routed | R1, c706bc5 | open at the top |
| top global route | no overflow | 0 overflow on every layer; row channel above `u_slice2`: 24 nets on Metal3, 19 on Metal5 of 94 tracks each | P5, 742e495 | closed |
| slice detailed route | no violation | 0 violations after the router's iterations | R1, c706bc5 | closed for this trial |
| cells | 18,000 a slice, 12,000 top (plan) | slice 37,634 logic cells, top 15,285 cells | P2, design plan "Size" | over the plan, inside the sign-off size bar |

## Open items

The sign-off command has run in part on both levels (`--only lock,design,bench,coverage,mutants` and `--early`) and as a
whole run on the routed trial slice R1 (`runs/r1_slice_routed.rst`): DRC, LVS, equivalence, gate simulation, IR drop
and the layout checks pass there; slack (setup -0.117 ns on one endpoint, hold -0.055 ns on ten), electrical (slew,
SRAM output load, one clock fanout) and the run record are open. Every open item stands in `signoff/pending` with its
figure, together with the top's checks and the project's own checks that wait for the routed top. The slice clock tree is built by the stock tree builder; the SRAM clock offset and
the balancing of the four slice clock pins at the top are not written yet.

## Test command

```
make ci NUM_CORES=8
```

It runs the model's tests, `signoff run --only lock,design,bench,mutants` on both levels, the four-state reset
simulation, the slice flow through placement with the CI and floorplan checks (each also shown failing on a bad input),
and `signoff run --early` on the placed slice and the synthesized top.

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
| runs/ | run table, run records, layout pictures |

## Tools needed

The `signoff` command (the project's sign-off of every level), Yosys with read_slang, Verilator, Icarus Verilog,
OpenROAD and OpenSTA, OpenROAD-flow-scripts at `$FLOW_HOME`, KLayout with its Python module (`$PYTHON_EXE`), the IHP
SG13G2 kit at `$PDK_ROOT`, Python 3 with NumPy, and pytest (installed by `.ci/run`).
