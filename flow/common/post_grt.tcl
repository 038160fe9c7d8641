# global route's post hook of both levels: the antenna diodes at the edges of the hardened blocks and
# SRAMs (block_antennas.tcl), placed once the global route's timing repair is done and routed
# incrementally into its guides. A diode beside a load keeps the whole wire from the block's pin on
# the driver's net, so a hold buffer in front of that load can only add to the driver's slew, and
# the repair takes every such buffer back (it rejects a buffer that raises the driver's slew): with
# the diodes placed before the repair, the link register u_collect.g_slice[2].u_rx.beat_valid
# stayed at +0.061 ns against the 0.12 ns margin for 25 minutes of run T2's global route
global_route -start_incremental
source [file join [file dirname [info script]] block_antennas.tcl]
global_route -end_incremental
estimate_parasitics -global_routing
