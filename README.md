# fulmar-rzf

fulmar-rzf is one slice of a downlink regularized zero-forcing precoder for a
64T64R radio unit. For each 4-PRB subband it takes a 16-layer by 64-antenna
channel estimate and returns the 64 x 16 weights W = H^H (H H^H + λI)^-1 by
four conjugate-gradient iterations per layer, without forming an inverse. It
is hardened on ASAP7 as one flat block at 983.04 MHz (SS, 0.63 V, 100 C), with
four complex MAC lanes and seven SRAM macros.

**The design is not signed off.** The RTL is frozen, and the flow runs from synthesis through scan stitching, clock trees and global routing with timing within 1.2 ps of the core clock and hold met at the fast corner (run grt_b). Detailed routing, the GDS and the full sign-off run are the current work.

![placed layout](runs/place.png)

The picture shows the placed design of run place_e: channel SRAMs on the west
and east edges, the three vector SRAMs in the centre column, flops in green,
the north-east keep-out in red.

## Targets and results

Figures come from the runs named in the last column, which are listed in
[runs/README.rst](runs/README.rst). The RTL and bench figures come from commit 1e43da5 (RTL frozen at ec0bf7e).

| target | required | measured | status | run |
|---|---|---|---|---|
| core clock at SS, func | 1017.2 ps, WNS >= 0 | WNS -1.2 ps, TNS -3.3 ps after global routing, propagated clocks | open (not routed, not signed off) | grt_b |
| hold at FF | >= 0 | +7.8 ps after global routing | met (flow figure) | grt_b |
| cfg clock at SS, func | 4069.0 ps | met with about 1,800 ps of slack | met (flow figure) | place_e |
| latency, wout_ready high | 150,000 / LANES = 37,500 cycles | 37,024 cycles, LANES = 4 | met (RTL) | signoff --only bench |
| bit-exact weights | every beat | 13 of 13 bench items pass on RTL; gatesim passes on the synthesized and the clock-tree netlists | met (RTL, netlists) | signoff --only bench, gatesim |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | met | signoff --only mutants |
| coverage | 90% lines and branches | 99.9% lines, 99.5% branches | met | signoff --only coverage |
| outline | 1.4:1 at 54% | die 231.984 x 165.780 um, 53.8% at the floorplan | met | place_f, floorplan check |
| keep-out 15 x 15 um north-east | empty | no cell, row, wire, pin or strap | met | floorplan check |
| pin edges | chin west, wout east, reg and clocks north | all on their edges | met | floorplan check |
| routing layers | M1 to M7 | M2 to M7 for signals, M4 to M7 for clocks; nothing above M7 | met (settings) | floorplan check |
| SLVT share | at most 25% of cells | 0.1% | met | check on 8_cts.odb |
| scan | eight chains, 0 to 6 on core_clk, 7 on cfg_clk | 2,175 or 2,176 flops on chains 0 to 6, 75 on chain 7; shift simulation passes on the stitched netlist | met (stitched netlist) | make scan-shift on 7_stitch.v |
| control outputs after reset | never X | no X in the four-state simulation | met (stitched netlist) | make four-state on 7_stitch.v |
| static IR drop | 3% per rail | not measured | open | -- |
| placed cells | about 50,000 (estimate) | 123,591 and 3,995 taps after the clock tree | see below | cts_b |
| sign-off | SIGNOFF PASS | not run in full | open | -- |

The planned size of about 50,000 placed cells was an estimate. Four full-size
lanes, the update unit and the ports synthesize to 117,751 cells with 15,303
flops in the flow's flat synthesis of the frozen RTL (cells by unit in the
specification, section Size), so the measured count stands as the planned
size. Nothing was padded or cut to reach a count.

## RTL freeze

The RTL is frozen at commit ec0bf7e. Any later RTL change needs a reason from
a report, a review finding or a failing test, named in its commit. At 54%
starting utilization and 1.4:1 the frozen RTL gives a die of 231.984 x
165.780 um (die_area_um2 38,458.3) and a core of 227.664 x 161.460 um.

## What is closed and what is open

Closed:
- the specification, interface specification and design review table (doc/);
- the bit-exact reference model and its vectors (model/, tests/cases/);
- the RTL at full size, frozen at ec0bf7e, and its self-checking testbench
  with nine runs, which pass on RTL and on the synthesized and clock-tree
  netlists; mutants and coverage meet their bars;
- constraints for the func and shift modes; synthesis, floorplan, power grid,
  scan replacement and stitching, placement, clock tree and global routing
  scripts, and the floorplan and scan check;
- the project's own checks: scan shift and four-state simulations, the clock
  report and the final layout check, each with a bad-input target.

Open (each is listed in signoff/pending with its figure):
- detailed routing, the GDS and the full sign-off run (`make signoff`), with
  IR drop, DRC and LVS;
- mutant survivor 16 (a bit of the residual difference that a bound and a
  search show out of reach, without a proof); survivors 19, 97, 102 and 109
  cannot reach the ports (runs/mutants.rst);
- the clock tree's insertion delay of about 490 ps at SS and a global skew of
  134 ps (runs/cts.rst).

## Using the repository

You need the installed `signoff` command (the project's sign-off), Verilator,
Icarus Verilog, Yosys with read_slang, OpenROAD, KLayout and
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), and python3 with
numpy.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model self-check and the unit tests, then
`signoff run signoff/fulmar_rzf.toml --only lock,design,bench,mutants,coverage`,
then the flow from synthesis to global placement with its checks, and
`signoff run --early` on the placed database.

The full sign-off, which takes hours and runs outside CI:

    make signoff            # RECORD=1 also renews runs/signoff.csv

It builds every stage from the RTL to the GDS, runs
`signoff run signoff/fulmar_rzf.toml` in full (both modes, slow and fast
corners, the block timed flat), and then the project's own checks:
`make check-final` (cell count, starting utilization, SLVT share, keep-out,
pin sides, macro orientation, routing layers and scan chains),
`make clock-report` (latency and skew of each clock at each mode and corner,
one corner a session), `make scan-shift` (a pattern through all eight chains
of the final netlist at 100 MHz) and `make four-state` (Icarus, no control
output unknown after reset). Each of these fails when it cannot run, and each
has a `-bad-input` target that shows it failing on a broken input.

The stages, each saved under build/flow/ and redone only when the content of
its inputs changes: `make synth`, `floorplan`, `power`, `scan`,
`global_place`, `place`, `stitch`, `cts`, `global_route`, `route`, `final`
(database, netlist, DEF, SPEF and GDS). `make picture` and
`make picture-final` draw the layout. To regenerate the test vectors, run
`python3 model/gen_cases.py`.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface specification, design review |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and behavioural models of the SRAM macros and the clock gate |
| model/ | bit-exact reference model, vector generator and checks |
| tests/ | vectors (cases/), unit tests (unit/), scan shift test (scan/), four-state test (xsim/) |
| constraints/ | SDC by mode (func, shift) and the flow's own view (flow.sdc) |
| flow/ | ORFS synthesis settings and the OpenROAD stages |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | runs table, run records, layout pictures, report excerpts and runs/signoff.csv |
