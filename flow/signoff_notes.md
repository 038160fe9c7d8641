# Sign-off configuration for the flow's outputs

Proposed lines for signoff/bf_slice.toml and signoff/figeac_bf.toml. The flow writes every
level into build/flow (ORFS work home), so the paths below are fixed by flow/flow.mk.

## bf_slice

One SDC serves both modes. It reads the mode from SIGNOFF_MODE and applies the case analysis
on scan_en and test_mode only when a mode is named, so the flow itself leaves them free.

```toml
[[mode]]
name = "func"
sdc = ["flow/bf_slice/bf_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/bf_slice/bf_slice.sdc"]

[files]
synth = "build/flow/results/ihp-sg13g2/bf_slice/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/bf_slice/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/bf_slice/base/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan registers are swapped in after floorplan and stitched after global placement"
```

The slice's port budgets are not in its locked limits, so they go into its configuration:

```toml
[[timing.port]]
name = ["bin_valid", "bin_first", "bin_data*", "wgt_credit", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 6.5]

[[timing.port]]
name = ["bin_credit", "wgt_valid", "wgt_first", "wgt_data*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 6.5]

[[timing.port]]
name = ["rst_n", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20
```

With exactly these lines, the mode entries above and the present signoff/bf_slice.toml
otherwise, `signoff run --early` on the placed slice gave SIGNOFF PARTIAL with lock, sdc (20
items), constrained (19) and exceptions (3) passing. Without the port entries it fails sdc on
every port ("no [[timing.port]] gives input_ns").

ORFS of this installation writes the synthesized netlist as 1_2_yosys.v; there is no
1_synth.v.

The early check runs on the placed database:

    signoff run signoff/bf_slice.toml --early build/flow/results/ihp-sg13g2/bf_slice/base/3_place.odb

(`make bf_slice-early` does the same after `make bf_slice-place`.)

## figeac_bf

```toml
[[mode]]
name = "func"
sdc = ["flow/figeac_bf/figeac_bf.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/figeac_bf/figeac_bf.sdc"]

[files]
synth = "build/flow/results/ihp-sg13g2/figeac_bf/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/figeac_bf/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/figeac_bf/base/6_final.gds"

[[macro]]
name = "bf_slice"
lef = "build/flow/abstract/bf_slice.lef"
gds = "build/flow/results/ihp-sg13g2/bf_slice/base/6_final.gds"
lib = { slow = "build/flow/abstract/bf_slice_slow.lib", typical = "build/flow/abstract/bf_slice_typ.lib", fast = "build/flow/abstract/bf_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan registers are swapped in after floorplan and stitched after global placement"
```

The top's locked limits give the STFT, mask, beam and APB budgets and the drivers and loads;
the test ports and shift need entries of their own:

```toml
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
```

With these, the modes above, the bf_slice macro entry and design.json, `signoff run --early`
on the placed top gave SIGNOFF PARTIAL with lock, sdc (21 items), constrained (19) and
exceptions (3, 9 exceptions, longest set_max_delay 11.428 ns) passing.

The slice views in build/flow/abstract come from the placed slice today (make
bf_slice-abstract), one corner a session; they move to the routed slice once it exists.
Until then the top's timing rests on them and is an estimate.

Early check on the placed top:

    signoff run signoff/figeac_bf.toml --early build/flow/results/ihp-sg13g2/figeac_bf/base/3_place.odb

## Asynchronous inputs

The top SDC bounds rst_n and presetn with set_max_delay (one clk period, 11.428 ns) in func,
and every clk/pclk crossing the same way. `max_delay_ns` under [timing], if it is set, must be
at least 11.428. In shift both resets have a 20 ns budget against their clock.
