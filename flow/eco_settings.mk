# Lohr-DOF settings for functional ECOs on the final database

# New registers join free leaves of the core_clk tree, this many on each leaf at most, so that no leaf's
# delay moves much.
ECO_LEAF_SINKS = 4
# longest scan hop into or out of a new flop (um)
ECO_SCAN_HOP = 30
# New flops join the chains that pass near them, so the chains may differ by up to one flop for each.
SCAN_CHAIN_SPREAD = 16
# The incremental route of the FRAMES patch stopped with DRT-1231 on an untouched register's SI pin after 50
# minutes (runs/eco_frame_count.rst), so every signal wire is routed again from its guides (0). With 1 the
# route is incremental, and each stop on DRT-1231 adds the named pin's net to those routed afresh, for up to
# ECO_ROUTE_TRIES runs.
ECO_ROUTE_INCREMENTAL = 0
ECO_ROUTE_TRIES = 6

export ECO_LEAF_SINKS ECO_SCAN_HOP ECO_ROUTE_INCREMENTAL ECO_ROUTE_TRIES

# sign-off's [frozen] exceptions for the FRAMES register (release 1.3)
ECO_REGISTERS = frame_count*_reg
FROZEN_REASON = the patch removes the old cones of the changed read-data registers, and its new count registers join free core_clk leaves as new sinks
