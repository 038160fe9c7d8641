# worst setup and hold slack of a placed level over its corners, wires estimated from placement;
# run through the flow's 'run' target so that the corners and views are loaded
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts [format "SLACK setup %.3f hold %.3f" [sta::worst_slack -max] [sta::worst_slack -min]]
report_tns -digits 2
report_checks -path_delay max -group_path_count 3 -format end
