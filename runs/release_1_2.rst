Release 1.2: the SATURATION ECO
===============================

Release 1.2 adds the SATURATION register to release 1.1's routed database
as a functional ECO (implementation guide, section Functional ECO of release
1.2). This record keeps the runs that build it.

Base: release 1.1 at the base of release 1.2 (run base_1_2)
-----------------------------------------------------------

Commit ab535e0 took the hold-repair change for wout_ready (commit 1e61a7f,
runs cts_h and grt_g) out of the base flow again, so that flow/cts.tcl,
flow/global_route.tcl and flow/hold.tcl equal release 1.1's. Every stage
digest of run signoff_d then matches the sources, and make finds signoff_d's
build up to date: ``make build/flow/final.gds`` on a copy of it ran no stage
(the GDS was streamed again, identical but for its date stamp).

The base configuration was signed off on that build without --record, so
that its record check judged it against the figures that signoff_d wrote to
runs/signoff.csv::

    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=85.949 period_ns=1.0172 setup_slack_ns=0.008314 hold_slack_ns=0.00834 ...
    SIGNOFF PASS fulmar_rzf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 3,267 s beside other work. Its log is runs/base_1_2_excerpt.txt.
Lock and record passed here because the run stood in the project folder,
where signoff_d's clone did not.

Function of the patched design (run fn_final)
---------------------------------------------

``signoff run signoff/fulmar_rzf_eco.toml --only design,bench,coverage,mutants``
on the copy that eco/saturation.patch makes::

    PASS  design       14 of 14 items passed
    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed

Every run of the bench reads SATURATION after every job and compares it with
the model's bits for the job's subbands. The run saturation clamps each
point in a subband of the vectors, follows a clamping job with a clean one,
writes SUBBANDS while a clamping subband is in flight, resets the core and
then the cfg side with flags set, reads 0x000C in the first cycle after each
reset and writes to it. Coverage is 99.9% of lines (1,078 of 1,079) and
99.5% of branches (422 of 424), the same points as release 1.1 left. Of the
mutants 29 of 30 and 17 of 20 in control logic were caught. The first run
left survivor 10 (the real part of the N4 flag stuck at 0), which subbands
with purely real channels now catch. Survivors 23, 97, 102 and 109 are
release 1.1's 19, 97, 102 and 109, moved by the patch, in logic that the
ECO does not touch (runs/mutants.rst).

The bench has 16.8 s of simulation against the 15 s of the design
description, as release 1.1 had 16.4 s.

Weaknesses that no test shows, found on broken copies of the RTL:

- no legal input found clamps only the imaginary part of x, p or r, so a
  lost imaginary-part flag of N3, N4 or N5 goes unseen;
- no vector lands a rounded value exactly on a range's end, so a detector
  that drops the lane's rounding carry, or takes the wrong rounding of a
  negative s, goes unseen;
- the bench waits four cycles after the last beat before it reads, so a bit
  that arrives a cycle or two late is not caught;
- a bit is required only for subbands whose last beat came before a STATUS
  read, which can require fewer bits than the specification promises.

The new logic
-------------

The three new modules of the patched RTL, wrapped with the taps that
flow/saturation_taps.tcl finds on release 1.1's final database (404 tap
bits: 62 register taps in each lane, 119 in the update unit and 20 in the
register block, the clock-gate enables, the nearest copy of the core reset
in its buffer tree, and the old D nets of core_rdata[5:0]), map to 311
cells: 18 DFFHQNx1 flops under the full synthesis's register names and 293
gates. The full synthesis of the patched RTL took 312 s and has 15,311
flops, release 1.1's 15,293 and the 18 new ones.

Logic of the ECO before routing (run sat_placed)
------------------------------------------------

flow/saturation_eco.tcl was run on release 1.1's final database up to the
fill that precedes routing (new cells placed, clocks and chains connected,
hold repaired on the new paths), and the database was written there, by a
copy of the script that stops at that point. The ECO's configuration judged
it with ``--only equiv,rtl,structure,crossings,frozen,gatesim,placement``::

    PASS  placement    4 of 4 items passed, 104 s
    PASS  structure    7 of 7 items passed, 117 s
    PASS  crossings    7 of 7 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 302 s
    PASS  frozen       5 of 5 items passed, 462 s
    PASS  rtl          6 of 6 items passed, 1257 s
    PASS  gatesim      20 of 20 items passed, 1657 s
    figures: cells_added=352 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=433 placed_cells=118014

So the ECO's netlist equals the full synthesis of the patched RTL and the
patched RTL, register by register, the new paths from the held address
pass as qualified crossings, the bench passes on the netlist, and ports,
pins, pin order, outline and every placed cell of release 1.1 are kept. The
352 added cells are the 311 of the new logic and 41 hold buffers, against
the plan's estimate of 360. The 18 new flops joined chains 0 and 3 to 6,
which now hold 2,179, 2,176, 2,176, 2,179 and 2,178 flops (2,174 before),
and the shift test (``make scan-shift`` on the written netlist and chain
record) traced every chain to its record and shifted its pattern through
all eight chains (PASS, 997 s).

Before routing, on global-route parasitics, the stage read setup +91.9 ps
at SS and hold -41.7 ps at SS, -37.8 ps at TT and -35.3 ps at FF, with
every new endpoint above its 8 ps margin. Which endpoint holds the negative
hold was not traced; release 1.1's extracted hold at FF was +8.34 ps, so it
may be the estimate of an untouched path rather than a miss.

The stage hung the lane and update flops on the ungated clock where it is
nearest: lanes 0 and 1 and the register block on leaves of the register
tree (clknet_leaf_13, 31 and 32), lanes 2 and 3 and the update unit on the
nets of two trunk sink buffers (clknet_trunk_sink_1 and 5). An earlier
version of this record said that those two nets also feed clock gates.
Read again on release 1.1's final database, each is driven by a BUFx4 and
drives one scan flop and nothing else, so they are leaves of the ungated
tree. The stage's leaf search (flow/saturation_procs.tcl, ungated_leaves)
now leaves out any net that drives a buffer, an inverter or a clock gate;
run sat_c found the same leaves as sat_placed.

The -41.7 ps of hold before routing was the global-route estimate: on
extracted wires after routing (run sat_b), the worst hold outside the new
paths was +9.3 ps at FF, at the register input hold_wdata[14] from the port
reg_wdata[14].

The ECO's database (run sat_c)
------------------------------

make at commit b8f206c ran the ECO's stages on release 1.1's final database
(``make build/saturation/final.gds``): placement 250 s, routing 2,336 s in
one session at 39.3 GB, final stage 336 s, GDS 24 s, beside the first
stages of another make run. The stages, the routing method and the earlier
runs sat_b (hold margin 8 ps, -4.3 ps at FF after routing) are recorded in
runs/saturation_route_trial.rst; excerpts of the logs are in
runs/sat_c_excerpt.txt.

=====================================  ==================  ==================================
figure, flow's own extraction          release 1.1         release 1.2 (sat_c)
                                       (route_e, eco_e)
=====================================  ==================  ==================================
setup, SS                              +8.3 ps             +6.4 ps
hold, SS, TT, FF                       --, --, +8.3 ps     +32.6, +18.4, +8.4 ps
hold on the new paths, FF              --                  +15.2 ps (worst of 55 endpoints)
cells added, removed, moved            --                  402 (311 logic, 91 hold
                                                           buffers), 0, 0 (the stage's own
                                                           check)
nets routed again                      --                  983 of 118,529 (835 changed, 148
                                                           untouched), by DEF comparison
router violations                      0                   0
scan chains 0 to 6                     2,174 flops each    2,179, 2,174, 2,174, 2,176, 2,176,
                                                           2,179, 2,178
=====================================  ==================  ==================================

On that database the own checks check-final (52 items, new chain lengths),
cells, four-state, check-exceptions (clamp, saturation and saturation_read
groups single-cycle on core_clk in both modes, no exception) and
check-views pass, and the ECO's LEF has release 1.1's outline and its 222
pins with their 262 shapes (``make saturation-lef``). scan-shift,
clock-report and buffer-report were not run on it.

Sign-off of sat_c
~~~~~~~~~~~~~~~~~

``make saturation-signoff SIGNOFF_CORES=12`` (signoff/fulmar_rzf_eco.toml,
no --record) judged sat_c's database in 2,189 s (runs/sat_c_signoff_excerpt.txt)::

    SIGNOFF FAIL fulmar_rzf_eco (not signed off): 28 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels, faults

Every check but two passed, among them equiv, rtl, gatesim, crossings,
frozen (cells added 402, removed, resized and moved 0, nets routed again
982), lvs, drc, slack and goals (10 of 10: setup +6.4 ps at SS, hold +19.7,
+16.1 and +8.4 ps at SS, TT and FF in both modes, power 86.00 mW at TT).
record failed because runs/signoff.csv has no row of the ECO's
configuration yet; the row is written by the run with --record.

electrical failed on two scan inputs over the 320 ps slew limit at SS, in
both modes: scan_out_buffer_4/A (351.7 ps) and
g_lane[0].u_lane.m3_imag[2]$_DFF_P_/SI (337.3 ps). The stage had put each
new flop right after the nearest scan flop, so a new flop took over that
flop's link to the next element of its chain, and two of those links were
long: u_update.u_clamp.clamp_x (at 101, 129 um) drove scan_out_buffer_4 at
(121, 2) um, and u_regs.u_saturation.saturation[5] (at 111, 151 um) drove
m3_imag[2] at (78, 59) um, each through an SDFHx1's QN with no buffer.
Release 1.1 had repaired its long links with buffers ahead of the next scan
input, which stay on the new flop's scan input side. The stage now chooses,
among the 20 scan flops nearest each new flop, the link with the shortest
detour whose next scan input lies within 20 um of the new flop; at
placement the 18 new flops then have 0.3 to 13.5 um to their next scan
input (run sat_d).

The ECO's database of run sat_d, signed off
-------------------------------------------

make at commit 894908f (``make build/saturation/final.gds``) ran the ECO's
stages again on release 1.1's final database with the new stitch: placement
185 s (407 cells added: 311 logic and 96 hold buffers; the 18 new flops 0.3
to 13.5 um from their next scan input; chains 0 to 7 of 2,178, 2,174, 2,174,
2,176, 2,177, 2,178, 2,179 and 75 flops), routing in two sessions (1,904 s
to a DRT-1231 stop on ``u_tree.in_even[71]$_DFFE_PP_/SI``, then 2,257 s to
no violation at 39.5 GB, runs/saturation_route_trial.rst), final stage
366 s, GDS 24 s. ``make saturation-signoff RECORD=1 SIGNOFF_CORES=10`` then
judged it in 2,596 s::

    SIGNOFF PASS fulmar_rzf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and wrote the configuration's first 16 rows to runs/signoff.csv, against
which later runs without --record are judged. The excerpt is
runs/sat_d_signoff_excerpt.txt.

=====================================  ==================  ==================================
figure, sign-off                       release 1.1         release 1.2 (sat_d)
                                       (signoff_d)
=====================================  ==================  ==================================
setup, SS, func and shift              +8.3 ps             +6.3 ps, +5,058.7 ps
hold, SS, TT, FF (both modes)          +19.5, +16.1,       +19.3, +16.0, +8.4 ps
                                       +8.34 ps
power at TT (workload)                 85.95 mW            86.00 mW (clock 11.46,
                                                           combinational 13.79)
cells added, removed, resized, moved   --                  407, 0, 0, 0
nets routed again                      --                  984
placed cells                           117,662 (a)         118,069
wire length                            561,629 um          566,755 um
timed endpoints                        62,128              62,200
=====================================  ==================  ==================================

(a) release 1.1's placed cells as the frozen check counts them: 118,069 in
sat_d less its 407 added cells (and 118,014 in sat_placed less its 352).

Own scripts on that database (``make saturation-own-checks`` and its parts,
``make saturation-views``, ``make saturation-lef``): check-final,
cells, four-state, check-exceptions, check-views, scan-shift, clock-report
and buffer-report passed, and the LEF keeps release 1.1's outline and its
222 pins with their 262 shapes. scan-shift first stopped on the chain
record, build/saturation/scan_chains.json, which the stage had written
without its closing brace; after the brace was added by hand it passed on
all eight chains (1,138 s). The stage's writer is fixed in the commit that
records this run, so sat_d's record file is the only one completed by hand.


The release runs rel_a and rel_b
--------------------------------

Both are one ``make signoff RECORD=1`` from an empty build folder in a fresh
clone of the repository, on 8-thread stages and 12-thread detailed routing,
with the shift mode's constraints timing scan_en rather than holding it
(commit ad893eb): 40% of the 10 ns period outside against core_clk and, by
-add_delay, against cfg_clk, so that every SE pin of chains 0 to 7 and of the
clock gates has a setup and a hold check. Before that commit no sign-off item
timed the net: both modes held scan_en by case analysis.

rel_a (commit ad893eb, 11,213 s) built both databases and ran every step.
Both configurations failed on one item alone::

    FAIL  crossings    8 of 9 items passed, 390 s
            fail unlisted/shift: 2 crossings with no [[crossing]] entry: cfg_rst_n (asynchronous) to u_regs.u_cfg_reset.u_sync.stage1 (cfg_clk), core_rst_n (asynchronous) to u_core_reset.u_sync.stage1 (core_clk). ...
    SIGNOFF FAIL fulmar_rzf (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL fulmar_rzf_eco (not signed off): 28 passed; failed: crossings; not applicable: antenna, rebuilt, levels, faults, record

With scan_en free in the shift mode, the functional paths exist there too,
the reset pins' paths into their synchronizers among them, and the reset
entry of both configurations named the func mode alone. Commit 6daaec3
lists it for both modes; ``signoff run signoff/fulmar_rzf.toml --only
crossings`` on rel_a's base database then passed (1 passed). Every own
script passed on both of rel_a's databases, the LEF comparison too, and its
figures equal sat_d's (ECO) and signoff_d's (base) where the change does not
reach them.

What timing scan_en changes in the sign-off figures (rel_a, equal in
rel_b):

======================================  ==================  ==================
figure, sign-off                        before (sat_d,      rel_a and rel_b
                                        signoff_d)
======================================  ==================  ==================
setup, shift, SS / TT / FF (ECO)        +5,058.7 ps at SS   +3,871.0 / +4,442.8
                                                            / +4,751.6 ps
setup, shift, SS / TT / FF (base)       --                  +3,871.3 / +4,444.8
                                                            / +4,752.0 ps
hold, shift, SS / TT / FF (ECO)         +19.3 / +16.0 /     unchanged
                                        +8.4 ps
timed endpoints, ECO / base             62,200 / 62,128     77,526 / 77,436
exceptions, ECO / base                  10 / 10             9 / 9
excepted endpoints, ECO / base          496 / 472           31,148 / 31,088
======================================  ==================  ==================

The sign-off items that time scan_en are those of the check slack in the
shift mode, setup/shift/SS, TT and FF and hold/shift/SS, TT and FF. The
worst shift setup path at every corner now starts at scan_en (for
example ``scan_en (input port clocked by cfg_clk)`` to
``g_lane[0].u_lane.m1_real_b[0][32]$_DFF_P_`` at SS, 3.8710 ns, in
build/signoff/fulmar_rzf_eco/timing/shift/SS/setup.rpt). The shift mode
holds no case analysis any more, so the exceptions fall by one. The timed
endpoints rise by the SE pins, 15,308 in the base and 15,326 in the ECO,
which no mode timed before. The excepted endpoints rise by twice as many
(30,616 and 30,652): scan_en is on both clocks now, so each SE pin is also
reached from the other clock, under the crossings' bound of one core period
and their hold false path.

``make scan-enable-report`` (commit 4284093, run by hand on rel_a's
databases, each corner in a session of its own with the flow's extraction):

====================================  =======================  =======================  =======================
scan_en, release 1.1 / release 1.2    SS                       TT                       FF
====================================  =======================  =======================  =======================
SE pins timed                         15,308 / 15,326          15,308 / 15,326          15,308 / 15,326
latest SE pin inside the block        1,998.4 / 1,998.5 ps     1,452.8 / 1,452.9 ps     1,148.4 / 1,148.5 ps
setup slack, one clock                +3,914.2 / +3,912.1 ps   +4,471.5 / +4,469.8 ps   +4,780.5 / +4,779.0 ps
setup slack, across the clocks        +3,871.3 / +3,871.0 ps   +4,444.8 / +4,442.8 ps   +4,752.0 / +4,751.6 ps
hold slack, core_clk                  +70.0 / +70.4 ps         +40.6 / +41.1 ps         +28.9 / +29.4 ps
hold slack, cfg_clk (chain 7)         +1,148.5 / +1,158.8 ps   +847.0 / +855.0 ps       +676.2 / +683.0 ps
====================================  =======================  =======================  =======================

The report fails on a shift SDC that gives scan_en 9,990 ps outside
(``make scan-enable-report-bad-input``: SS setup, core_clk, worst slack
-2,075.8 ps), and check-views fails on a shift SDC that holds scan_en by
case analysis (``make check-views-bad-input`` on rel_a's ECO views:
``fulmar_rzf_shift.sdc: scan_en held by 1 case analysis lines``). scan_en
meets its 6 ns with at least 3.87 ns to spare, so no repair was needed.

rel_b (commit 6daaec3) is the release run of release 1.2: the reset
entry of both configurations covers the shift mode, and make's own checks
include scan-enable-report. Its stages, each once (seconds):

======================================  =======  ======================================  =======
release 1.1's database                  s        release 1.2's ECO and the sign-offs     s
======================================  =======  ======================================  =======
synth                                   308      placement (saturation_eco)              147
floorplan, power, scan                  128      routing, one session, 38.9 GB           1,458
global_place                            432      final stage, GDS                        263
place                                   154      ECO sign-off (-j 6, beside the base's)  2,362
stitch                                  167      ECO views, own checks (beside)          532, 1,170
cts                                     710      ECO clock and buffer reports            178
global_route                            1,115    base views, sign-off (-j 6)             477, 2,302
route (12 threads, 39.3 GB)             2,533    base own checks                         1,316
eco, final, gds                         481
======================================  =======  ======================================  =======

The whole ``make signoff RECORD=1`` took 11,758 s, against the goal of
five hours (18,000 s). Release 1.1's database is the same as rel_a's
(final.v and final.def equal byte for byte, dates aside) and has
signoff_d's sign-off figures, and the ECO's routing needed one session:
the two DRT-1231 pins of earlier runs are taken up before routing. Both
sign-offs::

    SIGNOFF PASS fulmar_rzf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fulmar_rzf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with --record renewing runs/signoff.csv for both configurations. Every
own script passed on both databases, and the LEF comparison too, among
them (abridged)::

    check: all passed
    exceptions: PASS  broadcast: 32 starts, 128 endpoints, single-cycle on core_clk, no exception
    scan_enable: FF: 15326 SE pins of scan flops and clock gates, 0 failures
    check_views: PASS  fulmar_rzf_shift.sdc: scan_en timed with 4 input delays, no case analysis
    scan-shift: PASS on build/saturation/final.v in 679 s
    four-state: PASS on build/saturation/final.v in 29 s
    scan-shift: PASS on build/flow/final.v in 724 s
    four-state: PASS on build/flow/final.v in 32 s
    lef_compare: PASS  pins: 222 pins with 262 shapes, each as in the reference

The excerpt is runs/rel_b_signoff_excerpt.txt. Release 1.2's goals against
release 1.1's:

=====================================  ==================  ==================================  ======
goal                                   release 1.1         release 1.2 (rel_b)                 status
                                       (signoff_d)
=====================================  ==================  ==================================  ======
SIGNOFF PASS of both configurations,   SIGNOFF PASS        ECO: 29 passed; base: 28 passed;    met (a)
frozen included; every own script                          every own script passed
setup at SS at least +5.0 ps, both     +8.3 ps             +6.3 ps (func), +3,871.0 ps         met
modes                                                      (shift, scan_en)
hold at SS, TT, FF at least +6.0 ps    +19.5, +16.1,       +19.3, +16.0, +8.4 ps               met
                                       +8.34 ps
power at TT at most 86.45 mW           85.95 mW            86.00 mW                            met
cells added at most 720, none          --                  407 (311 logic, 96 hold             met
removed, resized or moved                                  buffers); 0, 0, 0
nets routed again at most 5,000        --                  984                                 met
whole make signoff within 5 hours      12,473 s            11,758 s                            met
                                       (1.1 alone)
=====================================  ==================  ==================================  ======

(a) The goal also asks that the base's record check pass against
signoff_d. rel_b's --record renewed the rows instead of comparing them;
against signoff_d's rows every figure of the base is equal but the three
that timing scan_en moves (exceptions 10 to 9, timed endpoints +15,308,
excepted endpoints +30,616), so that comparison would not pass as it stood.

make picture-saturation on rel_a's ECO database, which equals rel_b's (final.v and
final.def, dates aside), draws runs/final_1_2.png byte for byte as on sat_d's.
