===============================================
Bad inputs of the own checks (run bad-inputs-1)
===============================================

Every own check, and the supply item of the floorplan check, must be seen to
fail on an input that ``make bad-inputs`` builds. The commands are listed in
the own checks' make file. In a clean clone of commit 5a092f8, after ``make
place``, the target stopped at the third of its five inputs::

    patch -s -d build/lohr_dof/checks/bad/lengthened -p1 < tests/cases/own_checks/lengthened_output.patch
    1 out of 1 hunk FAILED -- saving rejects to file dof_stream_out.sv.rej
    make: *** [checks/checks.mk:93: bad-inputs] Error 1

The lengthened-output fixture adds five registers ahead of ``m_axis_tdata``.
Its hunk was written against ``m_axis_tdata <= {2'b00, in_data};``. Since the
area-recovery change of release 1.2, the output stage registers
``m_axis_tdata[29:0]`` only and ties bits 31:30 by an assign, so the hunk had
not applied since then. make stops at the first failing line, so the unreset
RTL copy and the open-supply database were never made either. The failing
database of the supply run (run clean-eco-2) came from the open-supply script
run by hand, not from this target.

Fix
===

Commit 8a7dd64 writes the hunk again against the current output stage, with
the same five 30-bit stages. Nothing else changed.

Run
===

We cloned commit 8a7dd64 and ran ``make place`` at 8 threads into an empty
build folder (20 minutes, synthesis to placement), then ``make bad-inputs``,
which exited 0, and each command that the make file lists.

==================  ================================  ===================================================
Check               Input                             Last line
==================  ================================  ===================================================
stage usage         stage table, composite.s1         FAIL stage_usage: 1 stages below 489 ps, shortest
                    listed as arithmetic              composite.s1 at 423.6 ps
compositing depth   RTL with five more output         FAIL compositing_depth: 22 cycles at most
                    registers                         (u_coarse2), limit 20, 6 of 6 memories traced
SLVT share          netlist with every cell in SLVT   FAIL slvt_share: 100.00% SLVT (61386 of 61386
                                                      cells), limit 25%, slvt.v
register fanout     floorplan database, before        FAIL register_fanout: largest 752 sinks
                    cloning                           (u_pyramid.fill_shift_reg/QN), 116 nets over 24
utilization         placed database                   FAIL utilization: 54.10% (cells 10027 + macros
                                                      16790 over core 49565 um2), planned 53% +- 0.5
clock trees         placed database, before the tree  FAIL clock_trees: core_clk has no propagated tree:
                                                      net datapath_clk drives 7900 clock pins; ...
four-state          RTL with the composite valid      FAIL four_state: 18 unknown control outputs and 0
                    pipeline unreset                  unknown output beats in 5539 core cycles after reset
floorplan check     placed database, VDD of           MISS 1 supply pins without a supply net, first
                    port_buffer_core_rst_n open       port_buffer_core_rst_n/VDD
==================  ================================  ===================================================

The floorplan check ended with ``floorplan check FAILED: 1 misses``, and every
other item of it passed. On the real RTL of the same clone the three RTL checks
passed: compositing depth 17 cycles (16 from the delay banks, 17 from
``u_coarse2`` and ``u_coarse3``; 21 and 22 with the fixture), four-state with
no control output unknown, and stage usage with composite.s9 shortest at
615.5 ps.

=========================  ==========================  ===========================
``make bad-inputs``        commit 5a092f8              commit 8a7dd64
=========================  ==========================  ===========================
exit status                2                           0
inputs made                stage table, SLVT netlist    all five
checks with a bad input    5 of 8                      8 of 8
=========================  ==========================  ===========================

The register-fanout, utilization and clock-tree checks read stage databases,
so they had their bad inputs at commit 5a092f8 as well.

Not covered
===========

CI does not run ``make bad-inputs``, so a fixture that stops applying after a
change to the RTL is seen only when the target is next run by hand.
