include = ["signoff/figeac_bf.limits.toml", "signoff/figeac_bf.sources.toml"]
design = "design.json"
# every tool's time-out times six: in run C10 the routing check's second tiling of the whole top ran past 30 minutes
# (the default three times) beside the slice's release run, and a check that times out fails
patience = 6

# the routed database is the flow's ECO variant (flow.mk, stage NAME-eco); the ECO itself reads
# sign-off's extraction of the base variant, named by -D routed=base
[vars]
routed = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/figeac_bf/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/figeac_bf/$routed/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/figeac_bf/$routed/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/figeac_bf/figeac_bf.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/figeac_bf/figeac_bf.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "bf_slice"
lef = "build/flow/views/bf_slice.lef"
gds = "build/flow/results/ihp-sg13g2/bf_slice/eco/6_final.gds"
lib = { slow = "build/flow/views/bf_slice_slow.lib", typical = "build/flow/views/bf_slice_typ.lib", fast = "build/flow/views/bf_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan registers are swapped in after floorplan and stitched after global placement"

# top scan chains share the period with the slice chains that they retime
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# scan_en and test_mode are held at 0 by case analysis in func
[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# APB: no register holds a bit above 19 but ID, whose set bits there are 22, 25, 26 and 30, so these
# read bits are 0 whatever the address (interface specification, register map)
[[allow]]
what = "constant_output"
names = ["prdata[20]", "prdata[21]", "prdata[23]", "prdata[24]", "prdata[27]", "prdata[28]", "prdata[29]", "prdata[31]"]
reason = "read-data bits that no register drives: 0 in every register"

# APB inputs that the register map has no use for: no writable bit above 19, so neither byte lane 3
# nor write data 31 to 20; pprot is ignored (interface specification, APB)
[[allow]]
what = "unread_input"
names = ["pprot", "pstrb[3]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register bit takes them"

# resets: each port reaches only its own two-stage reset synchronizer (rst_ctrl); in shift mode the
# test bypass takes the synchronizers out and only the chains shift
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_ctrl.u_core_sync.q", "u_rst_ctrl.u_core_sync.stage1"]
modes = ["func"]
reason = "asynchronous assertion, release through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_ctrl.u_apb_sync.q", "u_rst_ctrl.u_apb_sync.stage1"]
modes = ["func"]
reason = "asynchronous assertion, release through the pclk reset synchronizer"

# cdc: four-phase request and acknowledge, each through a two-stage synchronizer (sync_2ff)
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_ack_n", "u_cdc.config_request", "u_cdc.status_ack_n", "u_cdc.status_request"]
reason = "handshake request and acknowledge of the configuration and status transfers"

# cdc data: held in its source domain while a request is up, and taken in the other domain only under
# a clock gate or select that follows from the synchronized request (config_capture, status_arrive)
[[crossing]]
scheme = "qualified"
from = ["u_cdc.config_hold", "u_cdc.status_hold", "u_cdc.frames_apb"]
reason = "held data, captured on the synchronized request of the same transfer; a reset of the sending side alone leaves it unchanged until the acknowledge is seen low"
