# figeac-bf

figeac-bf is the generalized-eigenvector beamformer of a far-field voice-pickup array, built in IHP SG13G2 at
87.5 MHz. It takes the 512-point STFT of eight microphones and a per-bin speech-presence mask, tracks the speech and noise
covariances of every bin, finds the principal generalized eigenvector with blind analytic normalization, and emits one
complex beam value per bin. The block is a top level (`figeac_bf`) with four placed instances of one hardened bin slice
(`bf_slice`), 14 SRAMs in all.

The design is not signed off. See "Status" below.

## Targets against measured results

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| core clock | 87.5 MHz | not yet measured | | open |

## Status

Work in progress: specification, reference model, RTL and benches are being built.

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification (plan, interface), design review, flow notes |
| rtl/ | SystemVerilog: common wrappers, slice, top |
| tb/ | testbenches and their pending list |
| model/ | bit-exact Python reference model and case generators |
| tests/cases/ | generated test vectors |
| flow/ | constraints and the physical flow per level |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table, run records, layout pictures |

## Test command

```
make ci
```

## Tools needed

The `signoff` command (sign-off of every level), Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD and
OpenSTA, OpenROAD-flow-scripts at `$FLOW_HOME`, KLayout, the IHP SG13G2 kit at `$PDK_ROOT`, Python 3 with NumPy and
pytest.
