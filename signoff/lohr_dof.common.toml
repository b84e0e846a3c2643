# Lohr-DOF sign-off settings that the block and its ECOs share
patience = 4

# ctrl_clk is core_clk divided by two at the chip clock controller, edge-aligned
related_clocks = [["core_clk", "ctrl_clk"]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# scan flops, chains and the scan enable of the clock gates come after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan; scan_en only reaches the clock gates' SE pins in the RTL"

# resets, in step with their clocks at 10% of the period
[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.0889]

[[timing.port]]
name = "ctrl_rst_n"
input_ns = [0.0, 0.1778]

# shift mode keeps the functional port budgets
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

# scan from the tester in shift mode, 2.0 ns each way
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# static chip pins in func mode, half the core period each way
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# The lockup latch where the ctrl flops hand over to the core flops on one chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch between the ctrl-clock and core-clock parts of one scan chain, transparent while its clock is low"

# fixed by the bus and stream formats
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every register access answers OKAY"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[30]", "m_axis_tdata[31]"]
reason = "output TDATA bits 31:30 are zero by the stream format"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[52]", "s_axis_tdata[53]", "s_axis_tdata[54]", "s_axis_tdata[55]", "s_axis_tdata[56]", "s_axis_tdata[57]", "s_axis_tdata[58]", "s_axis_tdata[59]", "s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]"]
reason = "input TDATA bits 63:52 are ignored by the stream format"
