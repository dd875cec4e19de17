Correlation of global-route estimate and extraction
===================================================

The measurement compares two views of run route_b. View (a) is the database
after global routing and its repair (9_global_route.odb) with the flow's own
estimate, ``estimate_parasitics -global_routing``. View (b) is the routed
database (final.odb) with final.spef, which was extracted with the platform's
rcx_patterns.rules and serves all corners. Between the two, route and final
added only filler cells, so every cell and path exists in both. Both views
are timed with flow/tech.tcl's Liberty set and constraints/flow.sdc, one
corner per OpenROAD session (SS, TT, FF; TT reads the TT Liberty files the
same way as the other two). The scripts are in flow/correlation, and
run.py runs the sessions in order::

    python3 flow/correlation/run.py spef_SS estimate_SS flow_SS spef_TT estimate_TT spef_FF estimate_FF
    CORR_RC_SCALE='0.85 0.90' python3 flow/correlation/run.py scaled_SS scaled_FF
    CORR_RC_SCALE='0.75 0.82' python3 flow/correlation/run.py scaled_SS scaled_FF
    python3 flow/correlation/nets.py
    python3 flow/correlation/paths.py [estimate | scaled_0.75_0.82]

Each session took 85 to 175 s with 4 threads and about 3 GB. The scratch
output is under /var/cache/corr.

The estimate needs no new routing. ``estimate_parasitics -global_routing``
works right after ``read_db`` of 9_global_route.odb (25 s, from the guides
stored in the database). With flow/tech.tcl's two corners loaded it gives
the flow's own closing line of global_route.log to the digit::

    flow_estimate: WNS -1.2 ps, TNS -3.3 ps at slow, hold WNS 7.8 ps, TNS 0.0 ps at fast

so pin_access and global_route were not run again. View (b) reproduces the
sign-off's worst slacks of signoff_a at SS (setup -11.6 ps, hold -22.1 ps),
its hold at TT and FF, and its endpoint counts at SS and TT.

Slack by corner
---------------

Slacks in ps, counts of endpoints below 0 and below 10 ps.

======  =====  ================  ==================  ==================
corner  check  (a) estimate      (b) extracted       signoff_a
======  =====  ================  ==================  ==================
SS      setup  -1.2 (8, 175)     -11.6 (6, 6)        -11.6 (6, 6)
SS      hold   +15.2 (0, 0)      -22.1 (61, 163)     -22.1 (61, 163)
TT      setup  +152.8 (0, 0)     +179.7 (0, 0)       +166.5 (0, 0)
TT      hold   +9.4 (0, 1)       -16.6 (116, 307)    -16.6 (116, 307)
FF      setup  +226.2 (0, 0)     +246.3 (0, 0)       +234.1 (0, 0)
FF      hold   +7.8 (0, 418)     -15.1 (202, 1024)   -15.1 (202, 971)
======  =====  ================  ==================  ==================

The TT and FF setup figures and the FF count below 10 ps differ from the
sign-off, which times the func mode with its own Liberty set. The cause was
not traced. The one-corner sessions of (a) agree with the two-corner session
above (SS setup -1.18 ps, SS hold +15.19 ps, FF hold +7.85 ps).

Where the slack goes
--------------------

For the 200 worst endpoints of (b) the worst path to the same endpoint was
expanded in both views, and the change in slack was split into data delay
and clock latency (launch, capture and reconvergence pessimism). Medians,
ps, signed as their effect on slack from (a) to (b):

=====  ======  ===========  ======  =====  ============================
check  corner  slack (b-a)  data    clock  latency change launch/capture
=====  ======  ===========  ======  =====  ============================
hold   SS      -27.8        -3.2    -24.6  -69.7 / -46.3
hold   TT      -23.8        -2.4    -21.5  -56.0 / -35.2
hold   FF      -21.2        -1.8    -19.6  -48.1 / -28.6
setup  SS      +27.5        +26.2   +0.6   -48.4 / -44.5
=====  ======  ===========  ======  =====  ============================

The hold loss is in the clock tree's wires. Extraction shortens every clock
latency, but the launch branches of the worst paths (lane trees behind the
lane clock gates, with long leaf wires) shorten by more than the capture
branches (the delay-buffer chain on the register tree, which is mostly cell
delay), so the skew turns against hold. The data paths lose only 2 to 3 ps.
The global-route estimate appears to take each guide segment's layer RC
for clock nets as well, so ``set_wire_rc -clock -layer M5`` does not enter
it (the estimated clock wire is 91 ohm/um on M2 against 19 ohm/um for M5).

Setup gains 27 ps at the median, because the estimate overstates the data
wires, but six endpoints (u_update.rho_acc[29], [34] to [37], [39]) lose
26 to 40 ps in their data paths and make the SS setup miss. The worst paths
to them take different gates and edges in the two views, and the cause was
not isolated.

Over every endpoint, the largest loss among the endpoints that fail in (b)
is the margin that would have covered them: 59.6 ps of hold at SS, 48.5 ps
at TT, 41.3 ps at FF, and 40.1 ps of setup at SS.

OCV derate on the worst hold paths
----------------------------------

The 20 worst SS hold paths (-22.1 to -11.6 ps, all into SI pins) share
only 33 to 65 ps of clock path: the core_clk input and its root buffer, or
down to clkbuf_0_core_clk_tree. Their unshared latencies are 283 to 343 ps
at launch and 350 to 411 ps at capture (derated). The 5% derate on these
unshared parts costs 32 to 37 ps per path. Reconvergence pessimism removes
only the common part (7 to 12 ps). Without the derate on the unshared clock
path every one of the 20 would pass by 13 to 24 ps. The data-path derate
adds 3 to 6 ps.

====================================  ======  ======  ======  =======  ======
flop (SI pin)                         slack   common  launch  capture  derate
====================================  ======  ======  ======  =======  ======
u_chin.credit[4]                      -22.10  33.1    330.7   394.4    36.2
u_update.sbuf[1][15]                  -21.88  65.4    299.8   401.8    34.9
u_chin.stage_addr[5]                  -20.70  33.1    315.6   396.7    35.5
u_update.sbuf[0][165]                 -19.73  65.4    307.5   401.3    35.3
g_lane[0].u_lane.buffer_data[1][30]   -18.52  33.1    341.0   407.4    37.3
g_lane[3].u_lane.acc_odd_real[0]      -11.57  65.4    283.4   369.6    32.5
====================================  ======  ======  ======  =======  ======

(ps; launch and capture are the unshared latencies, derate is the clock
derate's share of the slack. paths.py prints all 20.)

Wire R and C per net
--------------------

The estimate was written with ``estimate_parasitics -global_routing
-spef_file`` and compared with final.spef net by net (total capacitance
including coupling, and the sum of resistances). The sample holds 4,000
random signal nets and all 1,038 clock nets; the dominant layer is the one
with the most routed length in final.def. Ratios are estimate over
extraction (median, 10th to 90th percentile, and ratio of the sums).

==================  =====  =====  ===========  =====  =====  ===========  =====
nets                count  C med  C p10-p90    C sum  R med  R p10-p90    R sum
==================  =====  =====  ===========  =====  =====  ===========  =====
signal, all         4000   1.86   1.14-4.61    1.37   1.48   1.08-2.16    1.28
signal, M2          1683   1.88   1.16-4.38    1.44   1.42   1.06-2.33    1.30
signal, M3          2175   1.91   1.15-4.96    1.37   1.55   1.10-2.09    1.29
signal, M4          123    1.30   1.05-1.92    1.25   1.19   1.00-1.36    1.13
signal, over 20 um  183    1.15   1.03-1.37    1.17   1.09   1.02-1.19    1.09
clock, all          1038   1.34   1.16-1.69    1.35   1.22   1.13-1.33    1.22
clock, M2           568    1.31   1.16-1.51    1.30   1.23   1.16-1.32    1.23
clock, M3           273    1.29   1.14-1.60    1.28   1.24   1.16-1.35    1.24
clock, M4           120    1.53   1.23-2.31    1.47   1.16   1.08-1.64    1.16
clock, M5           72     1.64   1.39-2.07    1.57   1.15   1.09-1.30    1.14
==================  =====  =====  ===========  =====  =====  ===========  =====

The estimate is high everywhere. Short signal nets carry the largest ratios
(guide overhead on nets of a few um). Long signal nets are 15% high in C and
9% in R. Clock nets, which are routed with CTS_NDR_10, are 30 to 57% high
in C and 15 to 24% in R. In the routed design most leaf clock nets run on
M2 and M3.

Proposal
--------

One set_layer_rc scale cannot fit both signal and clock wires, and the
clock wires decide hold. Two scales were tried on view (a), applied to
setRC.tcl's values on M2 to M7 (corner.tcl reads them from CORR_RC_SCALE).
The margin needed is the largest loss (slack in (a) minus slack in (b))
among the endpoints with less than 60 ps of slack in (b). The last column
gives the hold endpoints of (a) below a margin of that size plus 5 ps.

==========  ======  ======  ======  =========  =========  ======  ===============
C, R scale  SS      SS      FF      hold       hold       setup   hold endpoints
            setup   hold    hold    needed SS  needed FF  needed  below margin
                                                          SS      SS / FF
==========  ======  ======  ======  =========  =========  ======  ===============
1.00, 1.00  -1.2    +15.2   +7.8    59.6       42.4       41.5    14,972 / 28,908
0.85, 0.90  +11.3   -1.9    -1.8    33.1       20.5       60.5    1,730 / 22,915
0.75, 0.82  +18.6   -16.3   -11.7   15.2       12.9       72.9    261 / 10,410
==========  ======  ======  ======  =========  =========  ======  ===============

(ps; the first three columns are worst slacks of (a).)

Unscaled, a hold margin of 65 ps would leave a total shortfall of about
1,000 ns of hold slack at FF to repair, because the QN to SI scan paths sit
at 50 to 60 ps. With the 0.75 and 0.82 scale and a 20 ps margin it is 48 ns,
so the scale is needed. The proposal for the next full run:

- In flow/tech.tcl after setRC.tcl, multiply the layer RC of M2 to M7 by
  0.75 (C) and 0.82 (R). This matches the clock wires' sums (1.35 and
  1.22). For example, M2 becomes 3.791e-02 resistance and 1.384e-01
  capacitance, M3 2.979e-02 and 1.155e-01, M4 1.665e-02 and 1.421e-01.
- Repair hold at global route with a margin of 20 ps at SS and FF (15.2 ps
  measured at SS, 12.9 ps at FF).
- Repair setup at global route with a margin of 78 ps at SS (72.9 ps
  measured).

The setup margin is set by ten u_update.rho_acc endpoints, which the
estimate already places 12 to 42 ps too high without any scale. Every other
endpoint below 60 ps gains slack from (a) to (b) when unscaled. With the
scale they lose up to 36.7 ps (g_lane[3].u_lane.acc_even_real[37]), so if
the rho_acc paths are fixed or explained, a setup margin of 42 ps would
cover the rest.

What was not checked
--------------------

The scaled RC was tried on the estimate only at SS and FF, and was not
tried through a repair. A lower C also relaxes repair_design's slew and
capacitance checks at global route. The per-net comparison uses the routed
layers of final.def, because the estimated SPEF carries no layer. The
cause of the data-path loss on the u_update.rho_acc endpoints was not
found. The 5% derate was only weighed, not varied.

Release 1.1, first routed database
----------------------------------

The same sessions ran on the first routed database of the 1.1 flow (run
signoff_c): its 9_global_route.odb with the M2 to M7 RC scaled by 0.75 (C)
and 0.82 (R), with and without the clock derates widened by 3% on each side
(CORR_HOLD_DERATE, as the flow repairs hold), against its final.odb with
final.spef. The build folder and scratch folder are given by CORR_BUILD and
CORR_SCRATCH::

    CORR_BUILD=<build>/flow CORR_SCRATCH=<scratch> python3 flow/correlation/run.py spef_SS spef_FF spef_TT
    CORR_RC_SCALE='0.75 0.82' python3 flow/correlation/run.py scaled_SS scaled_FF
    CORR_HOLD_DERATE=0.03 CORR_RC_SCALE='0.75 0.82' python3 flow/correlation/run.py scaled_SS scaled_FF
    python3 flow/correlation/paths.py scaled_0.75_0.82

Worst slacks in ps. The scaled estimate reproduces the global-route stage's
closing line to the digit.

======  ==================  ===============  ===============  ==========
corner  view                setup WNS        hold WNS         below 10
======  ==================  ===============  ===============  ==========
SS      scaled estimate     33.55            28.93            0
SS      same, derate +3%    12.48            8.62             --
SS      extracted           8.03             22.08            0
TT      extracted           178.15           15.60            --
FF      scaled estimate     246.76           8.02             7
FF      same, derate +3%    232.43           5.02             --
FF      extracted           251.48           6.91             27
======  ==================  ===============  ===============  ==========

On the 200 worst hold endpoints the step from the scaled estimate to
extraction cost 1.0 ps at the median, 4.9 ps at the 10th percentile and
8.9 ps at the worst at FF (11.2 ps at SS), almost all of it in the data
path at SS and two thirds in the clock at FF. The 1.0 tree had lost 8 to
12 ps at the worst endpoints after the same scaling, with 283 to 411 ps of
unshared clock path. The scale therefore stays at 0.75 and 0.82. Setup lost
25.5 ps on the worst endpoint and up to 58.4 ps on the 200 worst, within
the 42 ps margin on the endpoint that matters (+8.0 ps extracted).

The widened derate made the repair stop at 5.02 ps at FF on the worst
endpoint, which came out at 6.91 ps extracted, short of release 1.0's
8.1 ps. The fixed hold margin of the global-route stage is raised from 5 to
8 ps for the run that counts, which on these losses leaves about 10 ps at FF.
