run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
trial-1,ce47479,global placement,-565.3,-185301.7,-6.8,not routed,not routed,8442,capture enable of each SRAM wrapper fanned out to every data bit through hold buffers
trial-2,9675c73,global placement,-266.1,-69685.4,-6.8,not routed,not routed,8421,capture registers clock-gated and x1p/xp cells kept out of repair; worst paths now run from s_axis_tvalid and s_axis_tuser into the framing counters
trial-3,5d383ac,global placement,-385.8,-94613.8,not read,not routed,not routed,8421,TREADY register now pinned beside its pin; worst path s_axis_tvalid to the shadow-copy enable (shadow_weight); floorplan check passes
