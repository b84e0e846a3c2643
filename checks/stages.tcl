# Pipeline stages of the datapath units, for the stage-usage check
#
# Each line names a stage, the patterns of its register instances, and for an exempt stage the reason.
# Synthesis names a register after the net that its output drives, and an output register can therefore
# carry the name of a wire in the parent (the last weighting stage is u_sequencer.weight_pixel, and the
# P_0 copy lands in delay_req_wdata). Valid bits are control and are left out of every stage.

# stream input
exempt stream.edge {u_stream_in.beat_data*} "edge registers, placed at the pins with no logic ahead of them"
exempt stream.copy {pixel_color* pixel_coverage* pixel_depth* u_stream_in.pixel_*} "copy of the edge registers ahead of the fan-out"

# input weighting
arithmetic weight.s1 {u_weight.s1_*}
arithmetic weight.s2 {u_weight.s2_*}
arithmetic weight.s3 {u_weight.s3_*}
arithmetic weight.s4 {u_weight.out_pixel* u_sequencer.weight_pixel*}
exempt sequencer.p0 {u_sequencer.p0_pixel* p0_pixel* delay_req_wdata*} "delay line that brings P_0 and its level to the pyramid with their slot"

# level selection
arithmetic level.s1 {u_level_select.s1_*}
arithmetic level.s2 {u_level_select.s2_*}
arithmetic level.s3 {u_level_select.s3_*}
exempt level.s4 {u_level_select.out_* u_level_select.aligned_* pixel_level* pixel_frac*} "only aligns the level and fraction with the weighting unit"

# level 1 downsampler
exempt down_l0.taps {u_pyramid.u_down_l0.pixel_1* u_pyramid.u_down_l0.pixel_2*} "delay line of the horizontal filter taps"
arithmetic down_l0.horizontal {u_pyramid.u_down_l0.sum_* u_pyramid.u_down_l0.horizontal_word*}
exempt down_l0.stored {u_pyramid.stored_sum*} "filter-row read word held for the vertical step"
arithmetic down_l0.vertical {u_pyramid.u_down_l0.write_word* u_pyramid.l0_write_word* u_pyramid.u_down_l0.p1_word* u_pyramid.p1_word* c1_req_wdata*}

# level 2 and 3 downsampler
exempt down_coarse.taps {u_pyramid.u_down_coarse.left_*} "left tap held between two horizontal steps"
arithmetic down_coarse.horizontal {u_pyramid.u_down_coarse.sum_*}
arithmetic down_coarse.vertical {u_pyramid.u_down_coarse.write_word* u_pyramid.coarse_write_word* u_pyramid.u_down_coarse.p2_word* u_pyramid.p2_word* u_pyramid.u_down_coarse.p3_word* u_pyramid.p3_word*}

# push-pull fill
exempt fill.windows {u_pyramid.u_fill.f2_* u_pyramid.u_fill.f3_* u_pyramid.u_fill.p1_read* u_pyramid.u_fill.p2_read*} "coarse words held in column windows for the up-sampling"
arithmetic fill.s1 {u_pyramid.u_fill.up* u_pyramid.u_fill.weight* u_pyramid.u_fill.own_1*}
arithmetic fill.s2 {u_pyramid.u_fill.product_* u_pyramid.u_fill.own_2*}
arithmetic fill.s3 {u_pyramid.u_fill.scaled* u_pyramid.u_fill.own_3*}
arithmetic fill.s4 {u_pyramid.u_fill.result*}
exempt fill.output {u_pyramid.fill_word* c3_req_wdata*} "copy of the fill result toward the coarse memories"

# memories
exempt sram.inputs {u_delay_bank*.macro_* u_filter_rows.macro_* u_coarse*.macro_*} "macro input registers, so that no logic shares a cycle with the access"
exempt sram.capture {u_delay_bank*.rd_data* u_filter_rows.rd_data* u_coarse*.rd_data* delay_rd_data* fr_rd_data* c1_rd_data* c2_rd_data* c3_rd_data*} "read capture registers next to the macros"
exempt delay.window {u_delay.win_* u_composite.in_pixel* u_composite.in_level* u_composite.in_frac*} "window registers, pixel picked from its delay word"
exempt taps.window {u_pyramid.u_taps*.first_* u_pyramid.u_taps*.second_* u_pyramid.u_taps*.taps* taps1* taps2* taps3*} "window registers of the coarse levels"

# compositing
exempt composite.s1 {u_composite.s1_*} "pixel, level, fraction and the vertical phase weights wait beside the horizontal bilinear pass"
arithmetic sample1.s1 {u_composite.u_sample1.*s1_*}
arithmetic sample2.s1 {u_composite.u_sample2.*s1_*}
arithmetic sample3.s1 {u_composite.u_sample3.*s1_*}
arithmetic composite.s2 {u_composite.s2_* u_composite.u_sample*.out_sample*}
arithmetic composite.s3 {u_composite.s3_* u_composite.g_fill_product*.s3_*}
arithmetic composite.s4 {u_composite.s4_*}
arithmetic composite.s5 {u_composite.s5_*}
arithmetic composite.s6 {u_composite.s6_* u_composite.alpha*}
arithmetic composite.s7 {u_composite.s7_*}
arithmetic composite.s8 {u_composite.s8_*}
arithmetic composite.s9 {u_composite.s9_*}
arithmetic composite.s10 {u_composite.s10_*}
arithmetic composite.s11 {u_composite.s11_*}
arithmetic composite.s12 {u_composite.s12_*}
arithmetic stream_out.data {m_axis_tdata* u_stream_out.m_axis_tdata*}
