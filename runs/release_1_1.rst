Release 1.1: hold buffers, clock tree and wout_ready
====================================================

Release 1.0 (run signoff_b) spent about 18,900 delay and hold buffers, 14% of
its placed cells, on paths that the function does not need. The chains were
stitched by location before the trees were built, so most neighbours in a
chain sat on different leaf nets or behind different clock gates, and every
scan input got delay at the pin. The tree builder balanced each SRAM's clock
gate like a register, so each macro was clocked a gate delay after its
registers and its inputs needed about 50 ps of hold delay. The 1.1 changes
are all in the clock-tree and global-route stages. The RTL stays at ec0bf7e,
and synthesis, floorplan, placement and the scan stitch are those of 1.0.

Scan order
----------

The clock-tree stage orders the chains again once the trees are built
(flow/scan_order.tcl). It walks each clock's tree from the root buffer,
takes each leaf net's flops nearest first and the branches nearest first,
and cuts the core_clk order into seven chains of 2,174 flops. Chain 7 keeps
the 75 cfg_clk flops. No chain ends on a synchronizer's first stage. Links
by clock relation, counted on the tree of release 1.0:

=========================  =====================  ===================
link                       stitched by location   ordered by the tree
=========================  =====================  ===================
both flops on one leaf     8,236                  14,466
one clock gate             5,226                  805
different gates            1,822                  4
=========================  =====================  ===================

On one leaf net the shift paths still had 14 to 20 ps of hold slack at
placement, below the flat 20 ps margin of 1.0, so a flat margin would have
given about 7,100 of them a buffer. The flow now repairs hold with the clock
derates widened by 3% on each side (HOLD_CLOCK_DERATE) and a fixed margin of
5 ps, so that the margin grows with the clock path that launch and capture
do not share. The 1.0 correlation found the global route's estimate
optimistic by 8 to 12 ps after scaling, nearly all in the clock wires of
paths with 283 to 411 ps of unshared clock path. At 3% such a path gets 17
to 25 ps plus 5 ps, and two flops on one leaf net get about 5 ps.

SRAM clocks
-----------

After the trees are built, each SRAM gate's clock pin moves up the tree
past the delay buffers above it, one buffer at a time, until every input of
the macro has 30 ps of hold slack at SS, TT and FF, as long as its output
hold keeps 60 ps and its input setup 150 ps. Input setup had 212 to 850 ps
and output hold 164 to 207 ps to spare at SS.

wout_ready
----------

wout_ready's two short paths (the registered ready and the transfer flag)
now hang on a buffer of their own, wout_ready_short_paths, so that their
hold delay stays off the net that feeds the skid buffer's 69 enables.

In signoff_c this did not keep the delay off the shared net. The hold
repair still put six BUFx2 on the port net ahead of the port buffer and one
after it. This record first put that down to the enable paths missing hold
too once the clock derates are widened; trial ready_a (section Release run)
later found the worst hold endpoint behind the port to be the short path to
u_wout.wout_valid, which the stage had not moved behind the branch buffer,
so that reading was not borne out. The enables are still driven by a BUFx2
with 40 loads (95 ps). The slack grew all the same, because the skid
buffer's registers now sit 29 ps ahead of the reference register instead of
36 ps (make check-exceptions on the final database):

=========================  ==================  ==================
wout_ready, SS             1.0, signoff_b      1.1, signoff_c
=========================  ==================  ==================
delay inside the block     411.4 ps            404.1 ps
budget from the path       417.9 ps            425.0 ps
slack                      +6.5 ps             +20.9 ps
loads on the port net      1                   1
buffers before the logic   9                   10
register inputs            70                  70
=========================  ==================  ==================

Clock tree trials
-----------------

Each trial built the trees on the stitched database of 1.0 and was read
before any repair, with placement estimates, by the mean of the registers'
arrivals as the sign-off computes it. On signoff_b this reading was 429.3 ps
where the sign-off read 400.3 ps on extracted wires, and 85.1 ps of skew
where it read 91.6 ps.

======  =========================================================  ==========  ==========
trial   change                                                     SS mean     SS skew
======  =========================================================  ==========  ==========
tree_a  release 1.0 (LVT buffers, one gate a group)                429.3 ps    85.1 ps
tree_b  update gate copied five times, 1,272 sinks each            450.5 ps    89.7 ps
tree_c  tree_b with 30-sink leaf clusters of 30 um                 454.0 ps    73.6 ps
tree_d  SRAM gates hung on the tree after it was built             474.9 ps    92.9 ps
tree_e  tree_d with the update gate copied five times              473.3 ps    79.0 ps
tree_f  tree_d with every gate split to 700 sinks (21 gates)       434.7 ps    94.2 ps
tree_g  SLVT buffers, root buffers and clock gates                 369.0 ps    84.0 ps
tree_h  tree_g with the update gate copied five times              382.3 ps    85.2 ps
tree_i  tree_g, SRAM and late gates moved up past buffers          369.0 ps    84.0 ps
tree_j  tree_i with BUFx16f and BUFx24 in the buffer list          371.5 ps    102.3 ps
tree_k  tree_i (a), each register gate at its sinks' median        332.2 ps    81.5 ps
tree_k  the same, leaves over mean + 30 ps moved up (b)            333.0 ps    60.9 ps
tree_l  tree_k trimmed, leaf buffers swapped to LVT (c)            339.4 ps    63.7 ps
======  =========================================================  ==========  ==========

(a) tree_k to tree_l ran on signoff_c's stitched database (the same as
1.0's) with the clock-tree stage of commit d5adfe9, read after the SRAM and
late-gate moves. tree_i's reading of 369.0 ps is 368.9 ps there.

(b) one pass over the leaf nets: a leaf whose latest register is more than
30 ps after the mean moves its buffer's input up past clock buffers while
its earliest register stays within 33 ps before the mean; 5 leaves moved,
none was early enough for delay. The committed stage uses 25 and 30 ps.

(c) the clock network's power at TT with the tool's default activity went
from 12.5 to 11.5 mW (report_power, corner typ), for 6.4 ps more mean.

Copying the large gate cut the update group's depth from six levels to three
or four, but the tree builder then delayed the other gates and the copies'
own inputs to the slowest branch, and the mean rose. The SLVT clock network
took 60 ps off the mean at SS, 36 at TT and 19 at FF, and is what the flow
now builds. The remaining skew comes from two places. Ten of the weight-out
port registers hang behind a buffer that the tree builder added for wire
length (max_length16217), at 432 ps, and lane 3's group arrives at 348 ps.
tree_i moved the sequencer's gate up by one buffer (from 414.8 to 393.2 ps);
the mean did not move.

tree_k found where the mean comes from. Global placement had left each
register gate beside its enable logic, up to 116 um from the median of its registers
(lane 0's gate at the die's north-west corner, its registers around the
centre; the update gate 50 um east of its 6,362 registers). The gate's
output net then ran to its subtree's first buffer, and the tree builder
delayed every other branch to the slowest one: the free tree had a chain of
five BUFx24 at its root. With each gate placed at the median of its sinks
before the tree is built, the mean fell by 36.7 ps at SS, and hold at FF
needed about half the repair (total negative hold slack -19,811 against
-31,581 ps after the tree). A sweep of the leaves then took the skew from
81.5 to 60.9 ps: the late ones were the weight-out registers behind the
tree builder's wire-length buffer and some leaves of lane 0 and the free
tree. The SLVT trunk now drives LVT leaf buffers, which gave back 1.0 mW of
the clock network's power for 6.4 ps of mean.

Power trials
------------

The sign-off's split of signoff_c's 87.21 mW at TT leaves 60.7 mW to the
SRAMs (40.51) and the registers (20.20), which the implementation cannot
change with the RTL fixed. The 84.0 mW goal therefore needs 3.2 mW, 12%, out
of the clock network (12.67 mW) and the combinational logic (13.84 mW). Three
changes were measured on the clock-tree stage with the tool's default
activity (report_power at TT). These figures compare one tree with another
and are not the sign-off's, which uses the workload's activity; the
combinational figure at default activity is not comparable at all:

=====================================================  ===============  ==================
change                                                 clock network    other effect
=====================================================  ===============  ==================
tree_l: leaf buffers LVT under the SLVT trunk          12.5 -> 11.5 mW  mean +6.4 ps at SS
tree_m: 92 BUFx24 trunk and delay buffers as BUFx12    10.7 -> 10.0 mW  mean +0.3 ps, skew
                                                                        unchanged at SS
power recovery: repair_timing -recover_power 100       unchanged        combinational -0.4%
=====================================================  ===============  ==================

tree_m ran on the clock-tree database of run signoff_d (cts_g), which has the
LVT leaves; its clock-pin slew was not read. The power recovery ran on
cts_e's database and resized about 1,900 cells, nearly all by threshold
voltage, which at TT saves leakage only (1.08 mW in all in signoff_c). The
LVT leaves are in the flow of signoff_d; the BUFx12 trunk is not yet in any
flow. Together the three give about 1.7 mW, short of the 3.2 mW needed.

Run cts_f is the committed stage of 68da7cf (gates placed, leaves trimmed,
leaves still SLVT) on the same stitched database, to the end of the stage:
11 pin delays and 557 hold buffers (cts_e: 16 and 697), setup -0.5 ps at SS
and hold +9.6 ps at FF; core_clk mean 333.2 / 262.4 / 224.6 ps at SS, TT and
FF and skew 59.6 ps at SS on placement estimates.

First routed run: signoff_c
---------------------------

Run signoff_c took the flow of these changes from release 1.0's stitched
database (7_stitch.odb, whose inputs are unchanged) through the clock trees,
global and detailed routing, the ECO, the final stage, the views and one
``signoff run --record``. The ECO stage first stopped on its own check: the
wout_ready branch buffer and its net had one name, so the SPEF name map gave
both one index and the reader took the net's nodes for the buffer's pins
(STA-1652). The ECO now renames such a net before extraction, and make went
on from the ECO.

The sign-off ended::

    SIGNOFF FAIL fulmar_rzf (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail port_skew/func/SS/core_clk: 0.055974 ns (at most 0.05086), u_seq.ctl_count[4]$_DFF_P_/CLK at 0.3997, mean 0.3437; 1 of 138 port registers over

The project's own checks after it all passed: check-final, clock-report,
buffer-report, check-exceptions, check-views, cells, scan-shift (all eight
chains of the final netlist in the new order, 1,008 s) and four-state.
Stage times (s): cts 919, global_route 1,564, route 3,539 (39.9 GB at the
pinned thread count), eco 301, final 291, gds 24, views about 600, signoff
2,096.

The one failing item is a port register of the sequencer, whose gate the
tree builder left 13 buffer levels deep (group mean 428.0 ps against a clock
mean of 367.7 ps in the clock report at SS). Every other check passed.

=====================================  =====================  =====================
figure (sign-off unless noted)         1.0, signoff_b         1.1, signoff_c
=====================================  =====================  =====================
verdict                                SIGNOFF PASS           FAIL (port skew, SS)
setup slack, SS                        +6.4 ps                +8.0 ps
hold slack, worst of SS, TT and FF     +8.12 ps (FF)          +8.15 ps (FF)
core_clk mean arrival, SS / TT / FF    400.3 / 305.4 / 251.1  343.7 / 271.5 / 233.5
core_clk skew                          91.6 ps                94.4 ps
port-register skew, SS                 23.5 ps                56.0 ps
delay and hold buffers (buffer rep.)   18,931                 1,518
placed cells                           135,718                118,349
utilization                            58.8%                  55.3%
power at TT                            86.63 mW               87.21 mW
clock network power                    11.40 mW               12.67 mW
combinational power                    14.53 mW               13.84 mW
delay and hold buffers' power (a)      0.82 mW, 5.6%          0.09 mW, 0.6%
detailed route                         2,053 to 4,011 s       3,539 s, 39.9 GB
=====================================  =====================  =====================

(a) off the clock tree, and its share of the combinational power, from the
sign-off's power table (make buffer-report). The tree builder's delay
buffers are clock power: 58 BUFx24 LVT at 0.75 mW in 1.0, 33 BUFx24 SLVT at
0.59 mW in 1.1.

Buffers by origin in signoff_c: 476 pin delays and 832 hold buffers in the
clock-tree stage, 177 hold buffers in the global-route stage and 33 delay
buffers of the tree builder, against 15,097, 2,401, 1,375 and 58.

The mean arrival fell by 57 ps at SS, nearly all from the SLVT clock
network, but the skew did not fall. The latest registers are the sequencer's
group (426 to 430 ps at SS) and ten weight-out registers behind the tree
builder's max_length16217 buffer (437 ps); the earliest register group is
lane 0 at 337 ps. The SLVT network also raised clock power by 1.26 mW, more
than the 0.70 mW that the hold buffers gave back, so power rose.

What the next run changes
-------------------------

The flow after signoff_c moves each gate's clock pin up past any clock
buffer, not only private delay buffers (tree_i: the sequencer's group from
414.8 to 393.2 ps on placement estimates, and the direction and residual
SRAMs clocked 126 ps earlier at SS instead of 23 ps), names the wout_ready
branch net apart from its buffer, sizes the buffers that fan wout_ready out
to 16 or more enables to BUFx8, and raises the global route's fixed hold
margin from 5 to 8 ps (runs/correlation.rst). These were run through the
clock-tree stage only, not yet through routing and sign-off. A run of the
committed stage to its trimming step moved the sequencer's gate past two
buffers, 41.5 ps earlier at SS (group at 414.8 ps against a mean of
369.1 ps on placement estimates). A full run of the stage, in which the
group was still held 5 ps above the mean (one buffer, 21.3 ps), put
delay on 7 scan and SRAM inputs (18 buffers, against 476 in signoff_c),
inserted 696 hold buffers (832), sized three buffers on wout_ready's fanout
and ended with setup -0.5 ps at SS and hold +8.1 ps at FF on placement
estimates.

The stage of commit d5adfe9 then ran with global routing on signoff_c's
stitched database (runs cts_e and grt_e). The clock-tree stage put delay on
7 scan and SRAM inputs (16 buffers) and inserted 697 hold buffers; the
global-route stage inserted 281, with the fixed margin now 8 ps, and ended
at setup +41.4 ps at SS and hold +10.7 ps at FF on the scaled estimate,
against +33.5 ps and +8.0 ps for grt_d. That is 994 pin delays and hold
buffers, and the tree builder inserted 59 delay buffers before the gates'
pins were moved (the final count was not taken). Detailed routing and
sign-off of it were not run in this session.

Still open for 1.1: the mean arrival (343.7 ps against 330 ps), the skew
(94.4 ps against 70 ps) and the power (87.21 mW against 84.0 mW). The skew
needs the ten weight-out registers behind max_length16217 and lane 0's early
group brought toward the mean. The power needs the clock network back below
its LVT figure, for example with LVT leaf buffers under an SLVT trunk and
smaller delay buffers than the tree builder's BUFx24, since the hold buffers
now cost only 0.09 mW.

Release run: signoff_d
----------------------

Run signoff_d is one ``make signoff RECORD=1`` in a fresh clone with an
empty build folder. It started on commit 68da7cf and the clone was moved to
95ccb7a before the clock-tree stage began; the two commits differ in
flow/cts.tcl alone (LVT leaf buffers), so every stage ran the files of
95ccb7a. Synthesis, floorplan, placement and the scan stitch came out as in
signoff_c: the clock gates started from the same places and the flow's
figures at placement were the same (place_h). make took 12,473 s in all and
ended with exit 0. The sign-off ended::

    SIGNOFF PASS fulmar_rzf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable because the clone stood outside the
project's folder; ``signoff lock`` on the project's checkout passed. The
project's own checks after it all passed: check-final, clock-report,
buffer-report, check-exceptions, check-views, cells, scan-shift (all eight
chains of the final netlist, 1,052 s) and four-state. Excerpts are in
runs/signoff_d_excerpt.txt.

=====================================  =====================  =====================  =====================
figure (sign-off unless noted)         1.0, signoff_b         1.1 first, signoff_c   1.1, signoff_d
=====================================  =====================  =====================  =====================
verdict                                SIGNOFF PASS           FAIL (port skew, SS)   SIGNOFF PASS
setup slack, SS                        +6.4 ps                +8.0 ps                +8.3 ps
hold slack, SS / TT / FF               +21.9 / +15.3 / +8.12  +33.4 / +16.9 / +8.15  +19.5 / +16.1 / +8.34
core_clk mean arrival, SS / TT / FF    400.3 / 305.4 / 251.1  343.7 / 271.5 / 233.5  315.4 / 247.7 / 211.5
core_clk skew                          91.6 ps                94.4 ps                59.9 ps
port-register skew, SS / TT / FF       23.5 ps (SS)           56.0 ps (SS)           33.0 / 29.6 / 28.5 ps
clock-pin slew at TT                   33.5 ps                30.5 ps                33.6 ps
delay and hold buffers (buffer rep.)   18,931                 1,518                  821
placed cells                           135,718                118,349                117,662
utilization                            58.8%                  55.3%                  55.2%
power at TT                            86.63 mW               87.21 mW               85.95 mW
clock network power                    11.40 mW               12.67 mW               11.44 mW
combinational power                    14.53 mW               13.84 mW               13.78 mW
delay and hold buffers' power (a)      0.82 mW, 5.6%          0.09 mW, 0.6%          0.04 mW, 0.3%
wout_ready: delay, budget, slack       411.4, 417.9, +6.5     404.1, 425.0, +20.9    340.5, 440.9, +100.5
wire length                            569,205 um             --                     561,629 um
detailed route                         2,053 to 4,011 s       3,539 s, 39.9 GB       3,442 s, 39.4 GB
=====================================  =====================  =====================  =====================

(a) off the clock tree, and its share of the combinational power, from the
sign-off's power table (make buffer-report).

Buffers by origin in signoff_d: 42 pin delays and 593 hold buffers in the
clock-tree stage, 164 hold buffers in the global-route stage and 22 delay
buffers of the tree builder (BUFx24, 0.41 mW of clock power). In the
clock-tree stage 40 scan and SRAM inputs got delay at the pin, and hold
repair then found 291 endpoints below its margin on placement estimates
with the widened derates (signoff_c: 476 pin delays, 832 hold buffers).

Clock gate groups at SS from make clock-report (its own reading: late
arrival with the mode's derates, so its means sit above the sign-off's):

===================================  ======  =========================  =========================
group                                sinks   signoff_c min/mean/max     signoff_d min/mean/max
===================================  ======  =========================  =========================
ungated (every port register)        1,871   362.0 / 387.9 / 437.0      320.0 / 358.0 / 374.2
lane 0                               1,382   337.2 / 353.4 / 368.6      324.4 / 353.6 / 374.0
lane 1                               1,381   350.3 / 357.2 / 361.8      311.5 / 319.2 / 324.5
lane 2                               1,381   360.7 / 370.8 / 378.5      319.3 / 331.4 / 339.2
lane 3                               1,381   345.8 / 356.2 / 361.4      310.2 / 321.9 / 326.7
reciprocal                           271     358.3 / 363.0 / 365.6      326.7 / 332.0 / 334.6
sequencer                            66      426.3 / 428.0 / 429.6      361.9 / 363.7 / 365.2
tree                                 1,123   372.2 / 377.5 / 383.3      326.8 / 331.8 / 338.1
update                               6,362   356.9 / 366.8 / 383.8      326.7 / 338.8 / 356.9
===================================  ======  =========================  =========================

The SRAM clock pins arrive at 240.0 to 271.3 ps at SS in signoff_d. The
clock network is 11.44 mW, 13.3% of the power at TT (signoff_c: 12.67 mW,
14.5%).

wout_ready still passes three BUFx2 of hold delay on the port net ahead of
the port buffer (signoff_c: six); the short paths hang on their own buffer,
and the enable fanout is driven by BUFx8 cells. The slack grew mostly
because the delay inside the block fell by 63.6 ps, with the enable
fanout driven by BUFx8 cells instead of a BUFx2 on 40 loads (95 ps at SS in
signoff_c) and three hold buffers fewer, and because the budget grew by
15.9 ps, in part because the skid buffer's registers now arrive 19.7 ps
before the reference register (make check-exceptions: 318.8 ps against
338.5 ps), against 29 ps in signoff_c.

A trial on signoff_d's clock-tree database (ready_a, placement estimates)
took the three buffers off the port net and timed hold from wout_ready. The
worst endpoint is the short path to u_wout.wout_valid both ways: with the
buffers 37.0 ps at FF (22.6 ps with the derates widened for repair), without
them 10.6 ps (-3.8 ps widened). So the delay serves the short path, which
already has its own branch buffer, and repair put it ahead of the port
buffer because nothing kept it off the shared net. The next flow change is
to mark the port net and the port buffer's output dont_touch during hold
repair, so that the delay lands behind them.

That change (flow/hold.tcl, keep_ready_nets_clear, around both hold
repairs) ran after the release on signoff_d's stitched database through
global routing (runs cts_h and grt_g). The port net now drives the port
buffer alone and the port buffer's output drives the branch buffer, the
OA21 and the NOR2 of the short path to wout_valid, with no hold buffer on
either net; the short path's two hold buffers sit behind the NOR2. The
clock-tree stage inserted 598 hold buffers (signoff_d: 593), the global
route 164 (164), and the global route ended at setup +41.6 ps at SS and hold
+10.1 ps at FF, as grt_f; setup at TT rose from +205.2 to +242.3 ps after
the clock-tree stage, where the port path had been the worst. It has not
been routed or signed off, so release 1.1 keeps the three buffers.

The flow's own extraction at the end of the final stage read setup +8.3 ps
at SS and hold +8.3 ps at FF; the sign-off read +8.3 ps and +8.34 ps. The
RC scale of the global route (0.75 C, 0.82 R) and the 8 ps hold margin were
not changed for this run.

Stage times (s): synth 387, floorplan 21, power 113, scan 4, global_place
480, place 173, stitch 190, cts 870, global_route 1,480, route 3,442 (39.4 GB
at the pinned thread count), eco 313, final 327, gds 23, views 609, signoff
2,289, check-final 88, clock-report 244, buffer-report 10, check-exceptions
295, check-views 2, cells 7, scan-shift 1,052, four-state 45.

Goals of 1.1, measured in signoff_d: SIGNOFF PASS with every own script,
821 delay and hold buffers (at most 4,000), mean arrival 315.4 ps at SS (at
most 330), skew 59.9 ps (at most 70), port registers within the bar at SS,
TT and FF, setup +8.3 ps (at least +6.4), hold +8.34 ps at FF (at least
+8.1) and wout_ready +100.5 ps (over +6.4) are met. Power, 85.95 mW against
84.0 mW, is missed after three attempts (section Power trials): signoff_c's
SLVT network with 18,000 fewer buffers (87.21 mW), signoff_d's LVT leaves
under the SLVT trunk with the gates at their sinks (85.95 mW), and the
clock-tree-stage trials of smaller trunk and delay buffers and power
recovery (about 0.7 mW more between them, not routed). The SRAMs and
registers take 60.7 mW of the 85.95 mW, which the RTL and the workload set.
