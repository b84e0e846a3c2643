# Generic netlist up to the register names, in which the ECO compares fan-in cones before technology mapping
yosys -import

source flow/synth_generic.tcl
write_verilog -noattr -noexpr $::env(GENERIC_NETLIST)
