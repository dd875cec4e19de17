# fulmar-rzf

fulmar-rzf is one slice of a downlink regularized zero-forcing precoder for a
64T64R radio unit. For each 4-PRB subband it takes a 16-layer by 64-antenna
channel estimate and returns the 64 x 16 weights W = H^H (H H^H + λI)^-1 by
four conjugate-gradient iterations per layer, without forming an inverse. It
is hardened on ASAP7 as one flat block at 983.04 MHz (SS, 0.63 V, 100 C), with
four complex MAC lanes and seven SRAM macros.

**The design is not signed off.** The full sign-off run on the routed
design (run signoff_a, `signoff run signoff/fulmar_rzf.toml`, 2,471 s) ended
SIGNOFF FAIL with three checks over their limits: setup slack -11.6 ps at
SS on 6 endpoints, hold slack -22.1 ps (worst of SS, TT and FF), clock-pin
slew of 67.1 ps at TT on 2 pins, and slew on one die-wide tie net. Routing,
DRC, LVS, IR drop, power, equivalence, crossings and the gate-level bench
pass. A timing ECO stage on the routed database met setup and hold before
rerouting, but its detailed routing did not converge (run eco_a); see
signoff/pending, runs/signoff.rst and runs/eco.rst.

![routed layout](runs/final.png)

The picture shows the routed design of run route_b without its fill:
channel SRAMs on the west and east edges, the three vector SRAMs in the
centre column, flops in green, buffers in yellow, the M7 supply pins as blue
lines and the north-east keep-out in red.

## Targets and results

Figures come from the runs named in the last column, which are listed in
[runs/README.rst](runs/README.rst). The RTL and bench figures come from commit 1e43da5 (RTL frozen at ec0bf7e); the sign-off figures from run signoff_a on the flow of commit 142b387.

| target | required | measured | status | run |
|---|---|---|---|---|
| core clock at SS, func | 1017.2 ps, setup slack >= 0 | -11.6 ps on 6 of 30,969 endpoints | open | signoff_a |
| hold, SS, TT and FF, both modes | >= 0 | -22.1 ps at SS, -16.6 ps at TT, -15.1 ps at FF | open | signoff_a |
| cfg clock | 4069.0 ps | met | met | signoff_a |
| port-register skew | ASAP7 bar of the sign-off | 41.4 ps | met | signoff_a |
| clock-pin slew at TT | 60 ps | 67.1 ps on 2 of 15,303 pins | open | signoff_a |
| slew, capacitance, fanout | Liberty and SDC | 19 pins over 320 ps at SS, one tie net | open | signoff_a |
| latency, wout_ready high | 150,000 / LANES = 37,500 cycles | 37,024 cycles, LANES = 4 | met | signoff_a bench |
| bit-exact weights | every beat | 13 of 13 on RTL, 18 of 18 on the synthesized and final netlists | met | signoff_a bench, gatesim |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | met | signoff_a |
| coverage | 90% lines and branches | 99.9% lines, 99.5% branches | met | signoff_a |
| equivalence, crossings, structure | pass | pass | met | signoff_a |
| routing on M1 to M7 | no violation, open or short | 0, 0, 0; nothing above M7 | met | signoff_a |
| DRC, LVS | clean | clean (DRC deck on 82 of 408 windows) | met | signoff_a |
| static IR drop | 3% per rail | VDD 0.77%, VSS 0.70% | met (estimate, abstract SRAMs) | signoff_a |
| power | reported | 86.07 mW at TT on the workload run | -- | signoff_a |
| outline | 1.4:1 at 54% | die 231.984 x 165.780 um, 53.8% at the floorplan | met | make check-final |
| keep-out, pin edges, macro orientation | as specified | pass | met | make check-final |
| SLVT share | at most 25% of cells | 0.1% | met | make check-final |
| scan | eight chains, 0 to 6 on core_clk, 7 on cfg_clk | 2,175 or 2,176 flops on chains 0 to 6, 75 on chain 7; shift simulation of the final netlist passes | met | make check-final, make scan-shift |
| control outputs after reset | never X | no X in the four-state simulation of the final netlist | met | make four-state |
| clock latency and skew | reported | core_clk 362 to 517 ps at SS (global skew 155 ps), 238 to 316 ps at FF | -- | make clock-report |
| placed cells | about 50,000 (estimate) | 123,440 cells, 163,023 taps and fill | see below | make check-final |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL | open | signoff_a |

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
  with nine runs, which pass on RTL and on the synthesized and final
  netlists; mutants and coverage meet their bars;
- constraints for the func and shift modes; the flow from synthesis through
  scan stitching, clock trees, routing and the GDS; `make signoff`;
- the project's own checks: scan shift and four-state simulations, the clock
  report and the final layout check, each with a bad-input target;
- every sign-off check but slack, clocks and electrical (run signoff_a).

Open (each is listed in signoff/pending with its figure):
- setup and hold slack, the TT clock-pin slew on 2 pins and the tie net's
  slew: the timing ECO stage (flow/eco.tcl, `make eco`) repairs them, but its
  detailed routing did not converge (run eco_a), so it stays off the path to
  the final views;
- mutant survivor 16 (a bit of the residual difference that a bound and a
  search show out of reach, without a proof); survivors 19, 97, 102 and 109
  cannot reach the ports (runs/mutants.rst);
- the DRC deck ran on a random 82 of 408 windows;
- weaknesses of the own checks: the cell-model self-test (tests/xsim/cells_tb.sv)
  covers the ICGx1 model but no generated clock gate, and the ICGx1 model in
  tb/models keeps its old state when CLK is unknown; the first scan shift run
  of the routed netlist failed on the generated ICGx5 model, which kept an
  unknown state while ENA was unknown and SE was 1, and passes since that
  model follows the cell's table for unknown inputs;
- CI time: `make ci` took about 39 minutes on a loaded machine, against an
  aim of 20.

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
