run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
trial-1,ce47479,global placement,-565.3,-185301.7,-6.8,not routed,not routed,8442,capture enable of each SRAM wrapper fanned out to every data bit through hold buffers
trial-2,9675c73,global placement,-266.1,-69685.4,-6.8,not routed,not routed,8421,capture registers clock-gated and x1p/xp cells kept out of repair; worst paths now run from s_axis_tvalid and s_axis_tuser into the framing counters
trial-3,5d383ac,global placement,-385.8,-94613.8,not read,not routed,not routed,8421,TREADY register now pinned beside its pin; worst path s_axis_tvalid to the shadow-copy enable (shadow_weight); floorplan check passes
trial-4,working tree,global placement,-321.9,-129875.9,-6.8,not routed,not routed,8264,framing behind the edge registers; TREADY candidates folded into the pin logic by synthesis and the slot decode behind the west pins
trial-5,working tree,global placement,-140.5,-8352.5,-6.8,not routed,not routed,8227,register cloning and repair_timing in placement; worst paths from beat_valid into the TREADY candidates and the slot decoders
trial-6,6c8fc0b,global placement,-91.5,-694.0,-6.8,not routed,not routed,8315,beat and slot registered once more (latency 2746); worst paths in the alpha multiply and the fill operand select
trial-7,working tree,global placement,-83.2,-5594.0,-6.8,not routed,not routed,8448,Booth multipliers and scan stitch; Booth slower on most multiply paths so dropped
trial-8,44d595b,global placement,-22.5,-125.6,-6.8,not routed,not routed,8491,registered datapath gate enable and per-bank delay write data; meets the -44 ps placement goal
full-1,042f42a,detailed route (4 iterations) and whole sign-off,-1371.2,-20540,-75.6,0 at global route,962,8651,routed WNS on scan_in to SI paths; placed -18.4 ps; router and DRC markers from the double-width clock trunk rule
trial-9,working tree,global route,-6.6,-13.6,4.8,0,not routed,not read,full-1 netlist with pin buffers scan budgets scan reorder by leaf and fanout-safe repair; 2335 + 505 hold buffers; detailed route stopped in iteration 0 to free memory
full-2,108f782,detailed route and whole sign-off,-1.7,-1.7,-54.1,0 at global route,0 (sign-off drc pass),9022 at synthesis,new synthesis keeps every RTL flop; 6 router iterations to 0; ECO repair off; sign-off misses hold at the ctrl chain head and slew on the tie-low net
trial-10,working tree,clock tree,-80.8,-345.0,2.3,not routed,not routed,8852 at synthesis,Han-Carlson adders and don't-care values only in opt_dff and wreduce (53.46%) with automatic tree clusters; alpha multiply 80.8 ps short after the tree
trial-11,28df5c5,global route,-3.5,-11.1,6.8,0,not routed,not read,fitted clock estimate and branch balance; 1715 + 1948 hold buffers; ctrl 8 ps from core at SS after the tree
full-3a,0d388da,global route (stopped),-76.0,-76.0,-30.2,not read,not routed,not read,fill saturation in the RTL; TREADY cone placed 77 um from its register; beat_valid hold left by repair
full-3,acdfb4c,detailed route and whole sign-off,-0.9,-0.9,-8.4,0 at global route,0 (sign-off drc pass),9020 at synthesis,fitted clock estimate; TREADY cone by its register; tie cell per load; fill saturation; 7 router iterations to 0; ECO repair off; port skew 25.3 ps; 178 slew pins at SS
full-3-eco-route,c271011,timing ECO route and whole sign-off,-6.8,-6.8,0.1,0 at global route,0 (sign-off drc pass),9020 at synthesis,ECO on the routed full-3 with the SPEF read ahead of the constraints; 440 changed cells; every signal wire routed again (5 iterations to 0); 3 slew pins at SS; a second pass stopped with DRT-1231 and was left out
full-3-eco,38e2b33,Vt swaps and whole sign-off,0.2,0.0,0.1,0 at global route,0 (sign-off drc pass),9020 at synthesis,4 Vt swaps on the routed ECO (2 slew drivers and one hold buffer on s_axis_tuser); signoff run SIGNOFF PASS; own utilization window still missed
full-3-eco-clean,678ee66,whole make signoff from a clean clone and release run,0.2,0.0,0.1,0 at global route,0 (sign-off drc pass),9020 at synthesis,every stage rebuilt at 8 threads into an empty build folder; same figures as full-3-eco and byte-identical LEF and timing models; signoff run and --release SIGNOFF PASS; own utilization window still missed
full-4,175c051,whole make signoff from a clean clone,-14.7 at global route; 7.8 routed,-47.3 at global route,-6.2 routed at FF,0 at global route,0,8462 at synthesis,RTL with only informative register bits (11043 flops); starting utilization 52.57%; 2244 hold buffers; ECO route 0 violations; FF hold -8.1 ps on two delay write-data registers after the ECO
full-4-vt,fbbcb91,Vt swaps for hold and whole sign-off,6.7,0.0,1.4,0 at global route,0 (sign-off drc pass),8462 at synthesis,4 Vt swaps to slower flavours mend FF hold; signoff fails rtl (94 u_fill.up registers through an unpaired clone) and rebuilt (views of release 1.1 kept); own clock-tree check 60.0 ps over 44.4
full-5,3b6117d,whole make signoff from clean clones (bb0a3f2 to the Vt-swap step; 90be3e8 and 3b6117d from it),-15.7 at global route; 12.2 routed,-51.9 at global route,3.6,0 at global route,0 (sign-off drc pass),8462 at synthesis,late-subtree step in the tree stage (own clock-tree check 31.8 ps from the mean); fill_pair[0] not cloned (rtl proves 11518 of 11518); 2 Vt swaps of scan flops clear the last slew pins; signoff fails only rebuilt before the views are committed
eco-frame-count-incremental,773c468,incremental detailed route of the 405 changed nets,not timed,not timed,not timed,not read,1033 after pass 2,10538 placed,stopped in pass 3 with DRT-1231 on delay_rd_data[154]_reg/SI (untouched) after 2099 and 1033 violations; the router computes access points only for the pins of the nets it routes
eco-frame-count,40eee11,functional ECO of full-5 (FRAMES) to sign-off,5.7,0.0,2.8,not read,0 (sign-off drc pass),10538 placed,cones from generic netlists (16 changed + 16 new registers); 177 gates 16 flops 16 repair buffers added and 81 removed with no start cell moved; incremental route stopped on DRT-1231 so every wire routed from the guides (28235 nets changed routes); signoff PASS on both configurations
eco-frame-count-pin-access,39e2703,pin_access on the patched database (probe),not timed,not timed,not timed,not read,not routed,10538 placed,873 signal pins had no stored access points (all on the patch's new cells) and 0 after 358 s at 4 threads; delay_rd_data[154]_reg/SI had one before; no detailed route run after it
eco-frame-count-held-1,working tree,held-wire route of the 405 changed nets with every round from scratch,not timed,not timed,not timed,not read,33 after round 1 (20 passes),10538 placed,stopped in round 2's first pass (790) since every round repeated round 1; about 40 min for round 1
eco-frame-count-held-2,working tree,held-wire route with rounds from the last wires,not timed,not timed,not timed,not read,6 after round 3,10538 placed,names with escaped brackets read as Tcl lists left two named nets held; 43 um of wire on M8 and M9 since the DEF carries no routing layers
eco-frame-count-held-3,39e2703,held-wire route with brackets and layers mended to sign-off,not read,not read,not read,not read,0 router violations (2 rounds; 427 nets),10538 placed,sign-off lvs: 17 shorts where held wires of release 1.2 run over cells and fill that the patch placed; sign-off stopped after lvs
eco-frame-count-held-4,working tree,held-wire route with wires over new cells released to sign-off,10.6,0.0,3.3,not read,145 at sign-off routing (89 drc),10538 placed,544 nets routed in 2 rounds (130 released over new cells); nets_rerouted 606; lvs passes; corner-spacing and end-of-line rules against held wires unchecked by the router; pyramid path back to +13.1 ps
eco-frame-count-held-5,3b4b990,held-wire route with drt::check_drc after each round,not timed,not timed,not timed,not read,157 then 144 then 124 by the checker after rounds 1 to 3,10538 placed,each round's new wires broke the same rules against other held wires; stopped after round 3; the route of every wire stays the default
clean-eco-1,4ec99e2,make final views in a clean clone into an empty build folder,not timed,not timed,not timed,not read,not routed,not read,synthesis to global route done; the base detailed route was ended by the kernel for memory in its third pass when a second detailed route started beside it; resumed later from the global route for a later session
supply-place,61b11d6,placement against the flow of 3006e68,-19.8,-562.6,not read,not routed,not routed,8462 at synthesis,global_connect after global placement and placement: 10060 supply pins without a net with the flow of 3006e68 and 0 with this one; every instance and signal net placed the same; floorplan check fails on the old database and on one VDD pin taken off its net
clean-eco-2,61b11d6,whole make signoff of both levels from a clean clone into an empty build folder,12.2 (ECO 5.7),0.0,3.6 (ECO 2.8),0 at global route,0 (sign-off drc pass at both levels),8462 at synthesis,release 1.2 and the release 1.3 ECO rebuilt with byte-identical LEF and timing models and unchanged recorded figures; SIGNOFF PASS at both levels; base own checks floorplan check and shift simulation pass; three ECO own checks failed on exported base paths (mended in e581560 and passed on the same build)
bad-inputs-1,8a7dd64,placement in a clean clone then make bad-inputs,-19.8,-562.6,not read,not routed,not routed,8462 at synthesis,lengthened-output fixture written again for the output stage of release 1.2; make bad-inputs exits 0 and every own check and the supply item of the floorplan check fail on their bad inputs (compositing depth 22 cycles against 17)
clean-eco-3,8a7dd64,whole make signoff of both levels in the clone of run clean-eco-2 on its build folder,12.2 (ECO 5.7),0.0,3.6 (ECO 2.8),0 at global route,0 (sign-off drc pass at both levels),8462 at synthesis,content stamps unchanged so only the ECO synthesis and generic netlist ran again; SIGNOFF PASS at both levels; floorplan check own checks (7 of 7) and shift simulation pass at both levels; make signoff exit 0; LEF timing models and recorded figures unchanged
