# Lohr-DOF sign-off configuration, flat block
include = "signoff/lohr_dof.limits.toml"
design = "design.json"
patience = 4

# ctrl_clk is core_clk divided by two at the chip clock controller, edge-aligned
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/lohr_dof/1_synth.v"
odb = "build/lohr_dof/6_final.odb"
gds = "build/lohr_dof/6_final.gds"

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
