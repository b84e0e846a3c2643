# Lohr-DOF scan shift mode, both clocks at 200 MHz from the tester

set core_period 5000
set ctrl_period 5000
source [file join [file dirname [info script]] common.tcl]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

# scan
set_input_delay {*}$core_outside -max 2000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# functional ports, kept at their functional budgets
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$core_outside -max 578 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 578 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -max 400 [get_ports m_axis_*]
set_output_delay {*}$core_outside -min 0 [get_ports m_axis_*]
set_input_delay {*}$ctrl_outside -max 800 [get_ports s_axil_* -filter "direction == input"]
set_input_delay {*}$ctrl_outside -min 0 [get_ports s_axil_* -filter "direction == input"]
set_output_delay {*}$ctrl_outside -max 800 [get_ports s_axil_* -filter "direction == output"]
set_output_delay {*}$ctrl_outside -min 0 [get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 88.9 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$ctrl_outside -max 177.8 [get_ports ctrl_rst_n]
set_input_delay {*}$ctrl_outside -min 0 [get_ports ctrl_rst_n]
