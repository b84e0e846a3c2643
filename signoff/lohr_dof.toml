# Lohr-DOF sign-off configuration, flat block
include = ["signoff/lohr_dof.limits.toml", "signoff/lohr_dof.power.toml", "signoff/lohr_dof.common.toml"]
design = "design.json"
# The database can be pointed at an earlier stage with -D odb=..., for checks that need only its netlist.
[vars]
odb = "build/lohr_dof/6_final.odb"

[files]
synth = "build/lohr_dof/1_synth.v"
odb = "$odb"
gds = "build/lohr_dof/6_final.gds"

# views committed for the chip, held equal to the ones that make views builds
[[rebuilt]]
committed = "views/lohr_dof.lef"
built = "build/lohr_dof/views/lohr_dof.lef"

[[rebuilt]]
committed = "views/lohr_dof_ss.lib"
built = "build/lohr_dof/views/lohr_dof_ss.lib"

[[rebuilt]]
committed = "views/lohr_dof_ff.lib"
built = "build/lohr_dof/views/lohr_dof_ff.lib"
