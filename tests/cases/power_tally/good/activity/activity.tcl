set "::so::activity(clk)" {1.75e+08 0.5}
set "::so::activity(u_unit.u_gate.u_cell.GATE)" {1000 0.125}
set "::so::activity(u_unit.r0$_DFF_P_.CLK)" {1.75e+08 0.5}
set "::so::activity(u_unit.r0$_DFF_P_.Q)" {0 0}
set "::so::activity(u_unit.r1$_DFF_P_.CLK)" {2.1875e+07 0.0625}
set "::so::activity(u_unit.r1$_DFF_P_.Q)" {1000 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
}
