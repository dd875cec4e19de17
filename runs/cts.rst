cts_a and cts_b: scan stitch and clock trees on the frozen RTL
=============================================================

Inputs: commit ec0bf7e RTL (frozen), placed database of run place_f (WNS
+4.6 ps, TNS 0 at SS with ideal clocks, 113,330 cells), 8 threads. The flow
times from the stitch on with constraints/flow.sdc, which leaves scan_en free.

Stitch
------

The first stitch timed scan_en like any input, at 40% of the core period.
Its 15,318 loads then got a daisy chain of 50 slew buffers from
repair_design, and the worst path ran from scan_en into an SE pin::

    stitch: WNS -1271.7 ps, TNS -7752340.1 ps at the slow corner

scan_en is held at 0 in the func mode and switches only between shift and
capture, so flow.sdc now bounds it by the shift period (set_max_delay 6,000
ps). No other path was among the violators. After that::

    stitch: chain 0 has 2175 flops ... chain 7 has 75 flops
    stitch: WNS -5.9 ps, TNS -44.2 ps at the slow corner, hold WNS -14.0 ps at the fast corner

Clock trees
-----------

TritonCTS puts the 15 clock gates on their own tree and the 1,871 ungated
core_clk flops on another, and builds one tree below each gate. The first
build (sink clusters of 24 within 40 um) balanced the groups to within
about 50 ps of each other at SS, but the insertion delay is long and the
ungated group spreads widely:

=============================  =====  ==========  ==========  ==========
register group (core_clk)      sinks  min (ps)    mean (ps)   max (ps)
=============================  =====  ==========  ==========  ==========
ungated                        1,871  523.1       558.2       622.6
u_update (gated)               6,372  543.9       554.1       572.2
lanes 0 to 3 (gated, each)     1,381  504.5       about 545   562.6
u_tree (gated)                 1,123  540.8       549.6       558.7
u_recip, u_seq (gated)         337    564.9       about 575   588.2
SRAM clock pins (7)            1      562.6       --          586.9
=============================  =====  ==========  ==========  ==========

(slow corner, placement parasitics; at the fast corner the same groups lie
between 298 and 402 ps.)

With a hold margin of 20 ps, 11,519 endpoints missed hold at the fast
corner, most of them scan inputs whose neighbour in the chain sits on
another gated branch, and repair_timing inserted about one buffer a second,
so the run was stopped. Without margin there were 1,853 misses: 1,319 scan
inputs, 172 D pins and 362 SRAM inputs (the fakeram views need about 50 ps
of hold).

Fixes in the run that landed: sink clusters of 20 within 20 um, a hold
margin of 8 ps (the sign-off timing reads the same flat design), and a
scripted step that gives each scan input that misses hold its own BUFx2
delay buffers before repair_timing::

    cts: before repair WNS -110.4 ps, TNS -1886.7 ps at slow, hold WNS -89.0 ps at fast
    cts: 1827 scan inputs got 4554 delay buffers
    [INFO RSZ-0040] Inserted 107 buffers.
    [INFO RSZ-0032] Inserted 2962 hold buffers.
    cts: WNS -0.6 ps, TNS -1.6 ps at slow, hold WNS 6.1 ps, TNS 0.0 ps at fast
    Design area 20729 um^2 56% utilization.

cts_b: clock gates sized before the tree
----------------------------------------

A probe of cts_a's global-route database at SS found the ICGx1 clock gates
too weak for their nets::

    sram clk g_lane[0].u_lane.u_sram.u_macro/clk slew_max 236.180603
    icg gclk g_lane[0].u_lane.u_lane_gate.u_icg/GCLK slew_max 383.415314 fanout 1
    icg gclk u_update.u_gate_direction.u_icg/GCLK slew_max 313.876282 fanout 1

The SRAM clock pins allow 227 ps and the cells 320 ps. Sizing the gates to
ICGx5 on the routed-to-be database gave WNS +69.9 ps but hold -86.1 ps at FF,
because the gated branches then ran ahead of the ungated one. The gates are
therefore sized in the clock tree stage, before the tree is built, so that
the tree builder balances against their real delay (run cts_b)::

    cts: 15 clock gates sized to ICGx5
    cts: before repair WNS -53.9 ps, TNS -1514.2 ps at slow, hold WNS -72.1 ps at fast
    cts: 1675 scan inputs got 3823 delay buffers
    [INFO RSZ-0032] Inserted 2911 hold buffers.
    cts: WNS -0.5 ps, TNS -1.3 ps at slow, hold WNS 7.7 ps, TNS 0.0 ps at fast

Clock report (make clock-report on 8_cts.odb, placement parasitics, func
mode, ps):

=======  ===========  =====  =====  =====  ======
run      corner       min    mean   max    global
=======  ===========  =====  =====  =====  ======
cts_a    SS           550.2  614.3  661.9  111.8
cts_b    SS           402.7  491.9  536.8  134.1
cts_a    FF           324.0  368.2  425.5  101.5
cts_b    FF           250.2  306.9  333.3  83.1
=======  ===========  =====  =====  =====  ======

What this does not show
-----------------------

These are placement parasitics. The insertion delay of about 490 ps at SS
is still long for this size. The earliest and latest registers at FF are
both in the channel-in unit (u_chin.done_stage1[1] and u_chin.wr_data[60]);
the cause of that spread has not been traced.
Skew at the port registers and clock-pin slew are judged by the sign-off run
and the project's clock report, not here.
