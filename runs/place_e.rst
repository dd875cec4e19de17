place_e: pipelined update unit, placed timing within target
===========================================================

Inputs: commit 79495ea RTL (update unit's arithmetic in two stages, tree with
two-operand adders), ABC delay target 650 ps, SLVT repair, 5 threads.
place_d is the same flow on an earlier version of the update unit's
pipelining, with the tree of place_b and the ABC target at the full period,
8 threads.

Result
------

=================================  ==========  ==========  ==========
figure                             place_c     place_d     place_e
=================================  ==========  ==========  ==========
flops                              14,030      15,105      15,266
placed cells (without taps)        120,163     119,810     119,387
utilization at the floorplan       53.8%       53.8%       53.9%
WNS at SS (func), global place     --          -214.5 ps   -184.6 ps
WNS at SS (func), after repair     -175.3 ps   -5.0 ps     -0.4 ps
TNS at SS (func), after repair     -64,729 ps  -5.0 ps     -0.5 ps
SLVT share                         2.4%        1.6%        1.8%
=================================  ==========  ==========  ==========

The tool's lines (place_e)::

    floorplan: die 230.688 x 164.700 um, core 226.368 x 160.380 um, utilization 53.9%
    global_place: WNS -184.6 ps, TNS -31018.2 ps at the slow corner
    place: WNS -186.2 ps, TNS -34131.6 ps at the slow corner after repair_design
    place: WNS -0.4 ps, TNS -0.5 ps at the slow corner
    place: 119387 cells and 3967 taps, SLVT 2152 (1.8%)
    Design area 20054 um^2 55% utilization.

Worst endpoints (place_e)::

    g_lane[1].u_lane.m2_imag_b[26]$_DFF_P_/D       962.97  963.32  -0.35 (VIOLATED)
    g_lane[2].u_lane.acc_even_real[39]$_DFFE_PP_/D 958.80  958.95  -0.15 (VIOLATED)
    u_update.pd_lo_re[26]$_DFF_P_/D                963.66  963.69  -0.04 (VIOLATED)
    u_update.pd_lo_re[25]$_DFF_P_/D                964.44  964.21   0.23 (MET)

The cfg_clk paths keep about 1,800 ps of slack. The floorplan and scan check
passes all 40 items on place_e's database.

What this does not show
-----------------------

These are placement figures with ideal clocks and estimated wires. The clock
tree, hold repair at the fast corner, routing and extraction are still to
come, and sign-off's own timing has not been run. The many endpoints within a
few ps of zero leave no margin for the tree's skew, so the first clock tree
run should expect to repair setup again.
