# fulmar-rzf

fulmar-rzf is one slice of a downlink regularized zero-forcing precoder for a
64T64R radio unit. For each 4-PRB subband it takes a 16-layer by 64-antenna
channel estimate and returns the 64 x 16 weights W = H^H (H H^H + λI)^-1 by
four conjugate-gradient iterations per layer, without forming an inverse. It
is hardened on ASAP7 as one flat block at 983.04 MHz (SS, 0.63 V, 100 C), with
four complex MAC lanes and seven SRAM macros.

**Release 1.1 is signed off.** One `make signoff RECORD=1` from an empty
build folder on commit 95ccb7a (run signoff_d) ended `SIGNOFF PASS
fulmar_rzf: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults, record` after 2,289 s of sign-off, and the project's own
checks after it all passed (see below). It meets every goal of release 1.1
but power. The lock check was not applicable in that run because its
checkout stood outside the project's folder; `signoff lock` on this checkout
passes.

**Release 1.2 is signed off.** One `make signoff RECORD=1` from an empty
build folder on commit 6daaec3 (run rel_b) built release 1.1's database and
the ECO's on it, signed off both and ran every own script on both in
11,758 s. It ended `SIGNOFF PASS fulmar_rzf_eco: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record` and `SIGNOFF PASS fulmar_rzf: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`,
and every own script passed on both databases; release 1.2 meets every goal
(runs/release_1_2.rst). The commits after 6daaec3 change documents and run
records only, and let scan-enable-report load its corner through
flow/tech.tcl, which gave the same figures on the same databases.
Release 1.2 adds one read-only register, SATURATION at 0x000C, which tells
software which narrowing points have clamped (interface specification,
section SATURATION): bit n-1 for point Nn, sticky until a SUBBANDS write or a
core reset, complete for a subband once a STATUS read counts it; 0x000C read
0 before release 1.2 (integration guide, section Release 1.2). It is made as
a functional ECO on release 1.1's routed database: rtl/, tb/ and the base
flow stay as released, the RTL, bench, model and vector change is
eco/saturation.patch, and the ECO's stages and sign-off configuration
(signoff/fulmar_rzf_eco.toml) are in place. From commit ad893eb the shift
mode times scan_en, 40% of the 10 ns period outside against both clocks, in
place of holding it, so that sign-off checks setup and hold at every SE pin
(integration guide, section Scan).

## Releases

| release | commit | flow and RTL | sign-off | status |
|---|---|---|---|---|
| 1.0 | 446db15 | flow of b6e69ef, RTL ec0bf7e | signoff_b; release run release_1.0: `SIGNOFF PASS fulmar_rzf: 29 passed` (3,062 s, runs/signoff.rst) | released, signed off |
| 1.1 | 95ccb7a | flow of 95ccb7a, RTL ec0bf7e | signoff_d: `SIGNOFF PASS fulmar_rzf: 27 passed` (2,289 s, runs/release_1_1.rst); first run signoff_c failed on one port register's skew | released, signed off; power goal missed |
| 1.2 | 6daaec3 | release 1.1's database, ECO of eco/saturation.patch | rel_b: `SIGNOFF PASS fulmar_rzf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record` and `SIGNOFF PASS fulmar_rzf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` (11,758 s for the whole make signoff, runs/release_1_2.rst); rel_a (ad893eb) failed on the reset crossing's shift mode, sat_c on two slew pins | released, signed off |

To rebuild a release, check out its commit (tagged release-1.0 and
release-1.1 where the tags are present) and run `make signoff RECORD=1` with
an empty build folder. Release 1.1 is also rebuilt by the base flow of the
current commit: the hold-repair change that followed the release (commit
1e61a7f, runs cts_h and grt_g, through global routing only) was taken out of
the base flow again in commit ab535e0, so every stage digest of run
signoff_d matches, make finds that build up to date, and the base
configuration signs it off again without --record (run base_1_2, `SIGNOFF
PASS fulmar_rzf: 29 passed`, record 18 of 18 against signoff_d's figures,
runs/release_1_2.rst).
Run signoff_d started on commit 68da7cf and moved to 95ccb7a before its
clock-tree stage; the two differ in flow/cts.tcl alone, so every stage ran
the files of 95ccb7a.

Release 1.1 keeps the RTL, the outline, the pins, the SRAM places and the
bench of 1.0 and changes the implementation from the clock trees on: scan
chains ordered along the built trees, each register clock gate placed at its
sinks before the tree is built, SRAM gates and late groups moved up the tree,
one pass of leaf trimming toward the mean, an SLVT trunk with LVT leaf
buffers, hold repaired with widened clock derates, and wout_ready's short
paths behind their own buffer (runs/release_1_1.rst). Its goals, each
measured in one `make signoff RECORD=1` from an empty build folder:

| goal | 1.0 (signoff_b) | 1.1 first run (signoff_c) | 1.1 (signoff_d) | status |
|---|---|---|---|---|
| SIGNOFF PASS and every own script | pass | FAIL: port-register skew at SS 56.0 ps; own scripts passed | SIGNOFF PASS; every own script passed | met |
| delay and hold buffers at most 4,000 | 18,931 | 1,518 | 821 | met |
| core_clk mean arrival at SS at most 330 ps | 400.3 ps | 343.7 ps | 315.4 ps (TT 247.7, FF 211.5) | met |
| core_clk skew at most 70 ps | 91.6 ps | 94.4 ps | 59.9 ps | met |
| port registers within 50.9 ps of the mean at SS, TT and FF | 23.5 ps (SS) | 56.0 ps (SS) | 33.0, 29.6, 28.5 ps | met |
| power at TT at most 84.0 mW | 86.63 mW | 87.21 mW | 85.95 mW (clock 11.44, combinational 13.78) | missed, three attempts |
| setup slack at SS at least +6.4 ps | +6.4 ps | +8.0 ps | +8.3 ps | met |
| hold slack at every corner at least +8.1 ps | +8.12 ps (FF) | +8.15 ps (FF) | +19.5 / +16.1 / +8.34 ps at SS / TT / FF | met |
| wout_ready slack to the skid buffer over +6.4 ps | +6.5 ps | +20.9 ps | +100.5 ps (340.5 ps against 440.9 ps) | met |

Power stays 1.9 mW over its goal. Of signoff_d's 85.95 mW at TT, the SRAMs
take 40.51 mW and the registers 20.21 mW, which the implementation cannot
change with the RTL fixed; the goal needs the clock network and the
combinational logic together at 23.3 mW, against 25.2 mW. The three
attempts: signoff_c (hold buffers cut from 18,931 to 1,518, SLVT clock
network: 87.21 mW), signoff_d (LVT leaf buffers under the SLVT trunk, gates at
their sinks: 85.95 mW), and three clock-tree-stage trials (tree_m, BUFx12 in
place of 92 BUFx24 trunk and delay buffers: -0.65 mW on the clock network at
default activity; power recovery by repair_timing: -0.4% of the
combinational power at default activity), not routed (runs/release_1_1.rst,
section Power trials).

Release 1.2's goals, each measured in one `make signoff RECORD=1` from an
empty build folder (run rel_b, commit 6daaec3), which builds both databases
and signs off both configurations (runs/release_1_2.rst). The shift mode
times scan_en from commit ad893eb, so its setup slack is now that of
scan_en's paths.

| goal | 1.1 (signoff_d) | 1.2 (rel_b) | status |
|---|---|---|---|
| SIGNOFF PASS of the ECO's configuration (frozen check included) and of the base configuration, whose record check passes against signoff_d; every own script on the ECO's database | SIGNOFF PASS (signoff_d) | ECO: SIGNOFF PASS, 29 passed; base: SIGNOFF PASS, 28 passed; every own script passed on both databases. The base's record was renewed by --record, not compared: against signoff_d's rows every figure is equal but three that timing scan_en moves (exceptions 10 to 9, timed endpoints +15,308, excepted endpoints +30,616) | met, the record comparison aside |
| setup slack at SS at least +5.0 ps, both modes | +8.3 ps (func) | +6.3 ps (func), +3,871.0 ps (shift) | met |
| hold slack at SS, TT and FF at least +6.0 ps, both modes | +19.5, +16.1, +8.34 ps | +19.3, +16.0, +8.4 ps, both modes | met |
| power at TT on the workload at most 86.45 mW | 85.95 mW | 86.00 mW | met |
| cells added at most 720 (twice the plan's estimate of 360, under 1,000); none of release 1.1's moved or removed | -- | 407 added (311 logic, 96 hold buffers), 0 removed, resized or moved | met |
| nets routed again at most 5,000 | -- | 984 | met |
| the whole `make signoff` within five hours | 12,473 s (release 1.1 alone) | 11,758 s (release 1.1's flow 6,037 s, the ECO's placement and routing 1,621 s, both sign-offs and own checks beside each other 4,100 s) | met |

<img src="runs/final_1_1.png" width="800" alt="routed layout">

The picture shows the final database of run signoff_d (release 1.1), without
its fill: channel SRAMs on the west and east edges, the three
vector SRAMs in the centre column, flops in green, buffers in yellow, the M7
supply pins as blue lines and the north-east keep-out in red.
runs/final.png is the same view of release 1.0 (route_c with the ECO of run
eco_c), runs/final_1_2.png that of release 1.2's ECO database (run sat_d)
with the 407 cells that the ECO added in magenta (`make picture-saturation`),
and runs/place_units.png shows the placement coloured by unit.

## Targets and results

Figures come from the runs named in the last column, listed in
[runs/README.rst](runs/README.rst). The table is that of release 1.1: its
flow and sign-off figures come from run signoff_d, one `make signoff
RECORD=1` from an empty build folder on the flow of commit 95ccb7a (RTL
frozen at ec0bf7e), and the own checks from the same run. Release 1.0's
table is in runs/signoff.rst. Release 1.2's figures (run rel_b) are in its
goals table above; they differ from these where the ECO reaches (setup
+6.3 ps at SS, power 86.00 mW, 118,069 placed cells, chains of up to 2,179
flops) and in the shift mode, which times scan_en from commit ad893eb.

| target | required | measured | status | run |
|---|---|---|---|---|
| core clock at SS, func | 1017.2 ps, setup slack >= 0 | +8.3 ps (u_update.upd_state[4] to u_update.o_p[19]); +212.5 ps at TT, +273.9 ps at FF | met | signoff_d |
| hold, SS, TT and FF, both modes | >= 0 | +19.5 ps at SS, +16.1 ps at TT, +8.3 ps at FF | met | signoff_d |
| cfg clock | 4069.0 ps | met | met | signoff_d |
| port-register skew | ASAP7 bar of the sign-off (50.9 ps) | 33.0 ps at SS, 29.6 ps at TT, 28.5 ps at FF (core_clk) | met | signoff_d |
| clock-pin slew at TT | 60 ps | 33.6 ps, 0 of 15,293 pins over | met | signoff_d |
| slew, capacitance | Liberty (320 ps, 23.04 fF) | 0 pins over; worst 314.3 ps at SS and 18.7 fF at FF | met | signoff_d |
| latency, wout_ready high | 150,000 / LANES = 37,500 cycles | 37,024 cycles, LANES = 4 | met | signoff_d bench |
| bit-exact weights | every beat | 13 of 13 on RTL, 18 of 18 on the synthesized and final netlists | met | signoff_d bench, gatesim |
| mutants | 85% of all, 70% of control | 29 of 30 (one proved equivalent), 17 of 20 | met | signoff_d |
| coverage | 90% lines and branches | 99.9% lines, 99.5% branches | met | signoff_d |
| equivalence (synthesis and RTL), crossings, structure | pass | pass | met | signoff_d |
| routing on M1 to M7 | no violation, open or short | 0, 0, 0; nothing above M7 | met | signoff_d |
| DRC, LVS | clean | clean (the DRC deck ran on 82 of the die's 408 windows) | met | signoff_d |
| static IR drop | 3% per rail | VDD 0.71%, VSS 0.62% | met (estimate, abstract SRAMs) | signoff_d |
| power | reported; release 1.1 goal 84.0 mW | 85.95 mW at TT on the workload run (clock 11.44, registers 20.21, combinational 13.78, SRAMs 40.51) | goal missed | signoff_d |
| outline (locked goal) | die_area_um2 at most 38,460 | 38,458.3 (231.984 x 165.780 um), 53.8% at the floorplan | met | signoff_d |
| keep-out, pin edges, macro orientation | as specified | pass | met | make check-final, signoff_d |
| SLVT share | at most 25% of cells | 0.9% (1,053 of 117,662) | met | make check-final, signoff_d |
| scan | eight chains, 0 to 6 on core_clk, 7 on cfg_clk | 2,174 flops on each of chains 0 to 6, 75 on chain 7, ordered along the clock trees | met (shift simulation of the final netlist passes on every chain) | make check-final, make scan-shift, signoff_d |
| control outputs after reset | never X | no X in the four-state simulation of the final netlist | met | make four-state, signoff_d |
| no exception on broadcast, freeze and enable nets | single-cycle on core_clk | every path timed single-cycle with no exception in both modes: broadcast 128 endpoints, freeze 3, clock-gate enables 15, output-register enables 69 | met | make check-exceptions, signoff_d |
| wout_ready inside the block | within the required time of its path | 340.5 ps against 440.9 ps to u_wout.wout_data[4] (slack 100.5 ps at SS), one load on the port net | met | make check-exceptions, signoff_d |
| clock latency and skew | reported; release 1.1 goals 330 ps and 70 ps | mean core_clk arrival 315.4 ps at SS, 247.7 ps at TT, 211.5 ps at FF; skew 59.9 ps | met | signoff_d |
| delay and hold buffers | release 1.1 goal at most 4,000 | 821 (42 pin delays, 757 hold buffers, 22 tree delay buffers) | met | make buffer-report, signoff_d |
| placed cells | about 50,000 (estimate) | 117,662 cells, 55.2% of the core | see below | signoff_d |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | met | signoff_d |

The planned size of about 50,000 placed cells was an estimate. Four full-size
lanes, the update unit and the ports synthesize to about 117,700 cells with
15,293 flops in the flow's flat synthesis of the frozen RTL (cells by unit in
the specification, section Size), so the measured count stands as the
planned size. Nothing was padded or cut to reach a count.

## RTL freeze

The RTL is frozen at commit ec0bf7e. Any later RTL change needs a reason from
a report, a review finding or a failing test, named in its commit. At 54%
starting utilization and 1.4:1 the frozen RTL gives a die of 231.984 x
165.780 um (die_area_um2 38,458.3, the locked goal being at most 38,460) and
a core of 227.664 x 161.460 um.

## What is closed and what is open

Closed:
- the specification, interface specification and design review table (doc/);
- the bit-exact reference model and its vectors (model/, tests/cases/);
- the RTL at full size, frozen at ec0bf7e, and its self-checking testbench
  with nine runs, which pass on RTL and on the synthesized and final
  netlists; every mutant that can reach the ports is caught, survivor 16
  now by the case corner_d (runs/mutants.rst);
- constraints for the func and shift modes; the flow from synthesis through
  scan stitching, clock trees, routing, the timing ECO, the GDS and the
  hand-off views; `make signoff` from an empty build folder;
- the sign-off: SIGNOFF PASS for release 1.0 in run signoff_b
  (runs/signoff.rst, runs/closure.rst), for release 1.1 in run signoff_d
  (runs/release_1_1.rst) and for release 1.2 and its base in run rel_b
  (runs/release_1_2.rst), every check passed or not applicable;
- release 1.1: scan chains ordered along the clock trees, the clock gates
  placed at their sinks, delay and hold buffers from 18,931 to 821, the mean
  arrival at SS from 400.3 to 315.4 ps and the skew from 91.6 to 59.9 ps,
  wout_ready's slack from +6.5 to +100.5 ps (runs/release_1_1.rst);
- the project's own checks on the final netlist and database: check-final,
  clock-report (SS, TT and FF, by clock gate, with the clock network's
  power), buffer-report, check-exceptions, scan-enable-report, check-views
  (which fails on any shape in the abstract's keep-out and on a shift SDC
  that holds scan_en), cells, scan-shift and four-state, each with a
  bad-input target;
- scan_en under sign-off: the shift mode times it against both clocks,
  40% of 10 ns outside, and the shift SDC of the views carries that; at
  every SE pin it settles within 2.0 ns at SS with at least +3,871 ps of
  setup slack and +28.9 ps of hold slack at FF (runs/release_1_2.rst);
- the abstract leaves the keep-out free on every layer, and a placement run
  records what a chip's placer reports there (runs/abstract_keepout.rst);
- the integration guide (doc/integration.rst) and the implementation notes
  (doc/implementation.rst).
- release 1.2's function: SATURATION in the interface specification and, for
  each narrowing point, its bound and the inputs that clamp it (all six can
  be clamped); eco/saturation.patch with the RTL, the bench (SATURATION read
  after every job of every run, and the run saturation), the model's report
  of clamped points and the vectors; on the patched copy the ECO
  configuration's design, bench, coverage and mutants pass (bench 14 of 14,
  99.9% of lines and 99.5% of branches, mutants 29 of 30 and 17 of 20);
- release 1.2's ECO logic, found and mapped by query on release 1.1's
  database (311 cells), the make stages from the patch to the sign-off of
  both configurations, and CI running both function sign-offs;
- release 1.2's database before routing (run sat_placed): the ECO's
  configuration passes equiv, rtl, structure, crossings, frozen (352 cells
  added, none moved, removed or resized), gatesim and placement on it, and
  the shift test passes on all eight chains with the 18 new flops
  (runs/release_1_2.rst);
- the cause of eco_b's shorts: a second detailed_route call in the same
  session keeps the first call's routes in the router's memory as shapes of
  no net (runs/saturation_route_trial.rst);
- release 1.2's routing: the ECO routes its changed nets on the whole die in
  a router session of its own, untouched nets free to be taken up near a
  marker; run sat_c (make at commit b8f206c) routed 835 changed nets to no
  violation in five passes and 2,336 s (39.3 GB), 148 untouched nets with
  them, and its flow's extraction reads setup +6.4 ps at SS and hold +8.4 ps
  at FF (runs/saturation_route_trial.rst);
- release 1.2's release run rel_b (commit 6daaec3): one `make signoff
  RECORD=1` from an empty build folder built release 1.1's database and the
  ECO's on it (407 cells added, none removed, resized or moved, 984 nets
  routed again, routing in one session), signed off both configurations
  (SIGNOFF PASS each, the ECO's with its frozen check and goals) and ran
  every own script on both databases, with the LEF comparison, in 11,758 s
  (runs/release_1_2.rst, runs/rel_b_signoff_excerpt.txt).

Open, none of which the sign-off judges:
- the router's DRT-1231 stops in release 1.2's ECO routing: two pins of
  untouched scan nets had no access point in earlier runs, and the stage
  takes their wires off before routing (flow/saturation_take_up.txt), so
  rel_a and rel_b routed in one session; why those pins lose their access
  points was not traced; the timing ECO of release 1.1 still only swaps
  cells;
- scan_en in the flow: constraints/flow.sdc times it against core_clk only,
  so no layout stage repairs hold from scan_en into chain 7's SE pins;
  sign-off times them (+683.0 ps at FF in rel_a), and the scan shift
  simulation is zero-delay with scan_en held at 1, so it does not cover a
  change of scan_en;
- the bench of release 1.2 cannot isolate the imaginary-part flags of N3, N4
  and N5, never lands a rounded value exactly on a range's end, and checks
  the four-cycle promise only loosely (runs/release_1_2.rst);
- the DRC deck ran on a random 82 of the die's 408 windows;
- release 1.1's power goal: 85.95 mW at TT against 84.0 mW, after three
  attempts (see the goals above); the SRAMs and registers take 60.7 mW that
  the implementation cannot change with the RTL fixed;
- wout_ready's hold delay sits on the port net in release 1.1: three BUFx2
  ahead of the port buffer in signoff_d (six in signoff_c), because hold
  repair placed the short path's delay (to u_wout.wout_valid) ahead of the
  port buffer; trial ready_a showed the delay serves that short path alone.
  Commit 1e61a7f kept repair off the port net and the port buffer's output
  (runs cts_h and grt_g: no delay on either, setup and hold as in signoff_d
  at global routing). It was taken out of the base flow again so that the
  base rebuilds release 1.1 for the ECO, and waits for the next full release
  (runs/release_1_1.rst);
- only the R0 orientation was built and checked, and the abstract declares
  no SYMMETRY; a chip that places its own macro in the keep-out must allow
  that overlap (doc/integration.rst, runs/abstract_keepout.rst);
- mutant survivors 19, 97, 102 and 109 are argued out of reach of the ports,
  not proved (runs/mutants.rst);
- CI time: `make ci` runs the function sign-off of both configurations, one
  after the other, beside the flow; a clean run of this commit beside a
  routing job took 1,455 s against an aim of 1,200 s, set by the flow to
  global placement (1,403 s there; the last landing's CI took 1,261 s);
- repeated code that was left as it is: the chain record that
  flow/scan_order.tcl and flow/stitch.tcl both write (the two stages'
  inputs, so a change reruns the flow from the scan stitch).

## Using the repository

You need the installed `signoff` command (the project's sign-off), Verilator,
Icarus Verilog, Yosys with read_slang, OpenROAD, KLayout and
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), and python3 with
numpy.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model self-check and the unit tests, then
`signoff run signoff/fulmar_rzf.toml --only lock,design,bench,mutants,coverage`
beside the flow from synthesis to global placement with its checks and
`signoff run --early` on the placed database. After release 1.1's function
sign-off, the same branch applies eco/saturation.patch to a copy of the
sources (`make saturation-source`) and runs the same checks of release
1.2's configuration, signoff/fulmar_rzf_eco.toml.

The full sign-off runs outside CI. With release 1.2's ECO it took 11,758 s
in run rel_b (release 1.1 alone took 12,473 s in run signoff_d, whose
stages each ran slower than rel_b's):

    make signoff            # RECORD=1 also renews runs/signoff.csv

It builds every stage of release 1.1 from the RTL to the GDS and the
hand-off views (`make views`: GDS, LEF abstract, Liberty at SS, TT and FF,
netlist, SPEF per corner and flat SDC per mode in build/views/), with the
full synthesis of the patched RTL beside it. The ECO's placement and
whole-die routing on release 1.1's final database follow alone, since the
router needs about 40 GB (`make saturation-eco`). Then release 1.1's views,
`signoff run signoff/fulmar_rzf.toml` (both modes at SS, TT and FF, the block
timed flat) and own checks run beside the rest of release 1.2 (`make
saturation`: the ECO's final database and GDS in build/saturation/), its
views, `signoff run signoff/fulmar_rzf_eco.toml` and the same own checks on
the ECO's database (`make saturation-own-checks`). A last step compares the
ECO's LEF pins and outline with release 1.1's (`make saturation-lef`). The
own checks:

| target | what it checks |
|---|---|
| `make check-final` | cell count, starting utilization, SLVT share, keep-out, pin sides, macro orientation, routing layers and scan chains |
| `make clock-report` | latency and skew of each clock at each mode and corner (SS, TT and FF), by clock gate, the port registers against the mean, and the clock network's power at TT, one corner a session |
| `make buffer-report` | the delay and hold buffers of the final netlist by origin, with their power at TT from the sign-off's power table (BUFFER_MAX bounds the count) |
| `make check-exceptions` | every path of the direction broadcast and of the freeze and enable nets is timed single-cycle on core_clk, with no exception, in both modes; wout_ready's delay inside the block within the required time of its own path |
| `make scan-enable-report` | setup, hold and settling time from scan_en to every SE pin of the scan flops and clock gates in the shift mode, at SS, TT and FF, one corner a session |
| `make check-views` | the views load, with clock-to-output ordered FF < TT < SS, the shift SDC times scan_en against both clocks, and the abstract has no shape in the keep-out |
| `make abstract-placement` | a small chip with the abstract and a 15 x 15 um stand-in in the keep-out, and what OpenROAD's placers report (outside make signoff) |
| `make cells` | the cell models of the netlist simulations, every clock gate at every level of CLK, ENA and SE |
| `make scan-shift` | a pattern through all eight chains of the final netlist |
| `make four-state` | Icarus from power-up: no control output unknown after reset |

Each fails when it cannot run, and each has a `-bad-input` target that
shows it failing on a broken input.

The stages, each saved under build/flow/ and redone only when the content of
its inputs changes: `make synth`, `floorplan`, `power`, `scan`,
`global_place`, `place`, `stitch`, `cts`, `global_route`, `route`, `eco`
(swaps of cells for their SLVT twins on extracted wires, no wire changed),
`final` (database, netlist, DEF, SPEF and GDS). Detailed routing runs on 12
threads and peaks at about 41 GB of the machine's 47, so nothing else heavy
may run beside it. `make picture`, `make picture-final` and
`make picture-units` draw the layout. To regenerate the test vectors, run
`python3 model/gen_cases.py`.

The integrator's guide is doc/integration.rst, the implementation notes
doc/implementation.rst.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface specification, design review, integration guide, implementation notes |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and behavioural models of the SRAM macros and the clock gate |
| model/ | bit-exact reference model, vector generator and checks |
| tests/ | vectors (cases/), unit tests (unit/), scan shift test (scan/), four-state test and cell self-test (xsim/) |
| constraints/ | SDC by mode (func, shift) and the flow's own view (flow.sdc) |
| flow/ | ORFS synthesis settings and the OpenROAD stages, views and checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | runs table, run records, layout pictures, report excerpts and runs/signoff.csv |
