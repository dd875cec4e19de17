cts_a: scan stitch and clock trees on the frozen RTL
====================================================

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

What this does not show
-----------------------

These are placement parasitics. The insertion delay of about 550 ps at SS
is long for this size, and the reset synchronizer's output flop
(u_core_reset.u_sync.q) is clocked about 100 ps after its group's mean.
Skew at the port registers and clock-pin slew are judged by the sign-off run
and the project's clock report, not here.
