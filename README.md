# fulmar-rzf

fulmar-rzf is one slice of a downlink regularized zero-forcing precoder for a
64T64R radio unit. For each 4-PRB subband it takes a 16-layer by 64-antenna
channel estimate and returns the 64 x 16 weights W = H^H (H H^H + λI)^-1 by
four conjugate-gradient iterations per layer, without forming an inverse. It
is hardened on ASAP7 as one flat block at 983.04 MHz (SS, 0.63 V, 100 C), with
four complex MAC lanes and seven SRAM macros.

**The design is not signed off.** The RTL, the testbench and the flow through
placement are in place, and placed timing at the slow corner is within 1 ps
of the core clock. Scan stitching, clock tree synthesis, routing and the full
sign-off run are still to do.

![placed layout](runs/place.png)

The picture shows the placed design of run place_e: channel SRAMs on the west
and east edges, the three vector SRAMs in the centre column, flops in green,
the north-east keep-out in red.

## Targets and results

Figures come from the runs named in the last column. The runs are listed in
[runs/README.rst](runs/README.rst), and the RTL and bench figures come from
commit e100983 (RTL of commit 79495ea).

| target | required | measured | status | run |
|---|---|---|---|---|
| core clock at SS, func | 1017.2 ps, WNS >= 0 | WNS -0.4 ps, TNS -0.5 ps after placement, ideal clocks | open (no tree, no routing) | place_e |
| cfg clock at SS, func | 4069.0 ps | about +1,800 ps of slack after placement | met (placement) | place_e |
| latency, wout_ready high | 150,000 / LANES = 37,500 cycles | 37,027 cycles, LANES = 4 | met (RTL) | bench workload |
| bit-exact weights | every beat | 13 of 13 bench items pass | met (RTL) | signoff --only bench |
| 30% ready drops, no beat lost | exact | pass | met (RTL) | bench stalls |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | met | signoff --only mutants |
| coverage | 90% lines and branches | 99.9% lines, 99.5% branches | met | signoff --only coverage |
| outline | 1.4:1 at 54% | die 230.7 x 164.7 um, 53.9% at the floorplan | met | place_e, floorplan check |
| keep-out 15 x 15 um north-east | empty | no cell, row, wire, pin or strap | met | floorplan check |
| pin edges | chin west, wout east, reg and clocks north | all on their edges | met | floorplan check |
| routing layers | M1 to M7 | set to M2 to M7, nothing above M7 | met (settings) | floorplan check |
| SLVT share | at most 25% of cells | 1.8% | met (placement) | place_e |
| static IR drop | 3% per rail | not measured | open | -- |
| scan | full scan, eight chains | flops replaced by SDFH, chains not stitched | open | floorplan check |
| placed cells | about 50,000 (estimate) | 119,387 and 3,967 taps | see below | place_e |
| sign-off | SIGNOFF PASS | not run in full | open | -- |

The planned size of about 50,000 placed cells was an estimate. Four full-size
lanes, the update unit and the ports synthesize to 116,164 cells with 15,266
flops in the flow's flat synthesis (cells by unit in the specification,
section Size), so the measured count stands as the planned size. Nothing was
padded or cut to reach a count.

## What is closed and what is open

Closed:
- the specification, interface specification and design review table (doc/);
- the bit-exact reference model and its vectors (model/, tests/cases/);
- the RTL at full size, and its self-checking testbench with nine runs, which
  pass on RTL; mutants and coverage meet their bars;
- constraints for the func and shift modes, synthesis, floorplan, power grid,
  scan flop replacement and placement scripts, and the floorplan check.

Open (each is listed in signoff/pending with its figure):
- five mutant survivors (17, 25, 97, 102 and 108 of the tool's draw). Four of
  them change nothing at the ports: an SRAM enable or capture whose extra
  activity no later stage reads, and a lane queue entry that is always
  rewritten before use. Survivor 25, a valid flag of the update unit without
  its reset, has not been analysed yet;
- scan chain stitching and the scan shift simulation;
- clock tree synthesis, routing, antenna repair, fill and the GDS;
- the full sign-off run (`make signoff`), IR drop, DRC and LVS.

## Using the repository

You need the installed `signoff` command (the project's sign-off), Verilator,
Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`FLOW_HOME`), and python3 with numpy.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model self-check and the unit tests, then
`signoff run signoff/fulmar_rzf.toml --only lock,design,bench,mutants,coverage`,
then the flow from synthesis to global placement with its checks, and
`signoff run --early` on the placed database.

Other targets: `make synth`, `make floorplan`, `make power`, `make scan`,
`make global_place`, `make place` (each saves its database under build/flow/
and is redone only when the content of its inputs changes), `make check` (the
floorplan and scan check) and `make picture`. To regenerate the test vectors,
run `python3 model/gen_cases.py`.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface specification, design review |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and behavioural models of the SRAM macros and the clock gate |
| model/ | bit-exact reference model, vector generator and checks |
| tests/ | vectors (tests/cases/) and unit tests (tests/unit/) |
| constraints/ | SDC by mode (func, shift) |
| flow/ | ORFS synthesis settings and the OpenROAD stages |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | runs table, run records, layout picture and report excerpts |
