# Lohr-DOF release 1.3: the FRAMES register as a functional ECO on the final database of release 1.2
# Run from the patched copy that make lays out in build/lohr_dof_frame_count/project, where design.json,
# the bench and the cases are the patched ones. make passes eco and base as absolute paths.
include = ["signoff/lohr_dof.limits.toml", "signoff/lohr_dof.power.toml", "signoff/lohr_dof.common.toml",
           "signoff/lohr_dof_frame_count.frozen.toml"]
name = "lohr_dof_frame_count"
design = "design.json"

[vars]
eco = "build/lohr_dof_frame_count"
base = "build/lohr_dof"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# views of the ECO's database, committed apart from release 1.2's
[[rebuilt]]
committed = "views/frame_count/lohr_dof.lef"
built = "$eco/views/lohr_dof.lef"

[[rebuilt]]
committed = "views/frame_count/lohr_dof_ss.lib"
built = "$eco/views/lohr_dof_ss.lib"

[[rebuilt]]
committed = "views/frame_count/lohr_dof_ff.lib"
built = "$eco/views/lohr_dof_ff.lib"
