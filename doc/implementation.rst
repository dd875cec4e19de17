fulmar-rzf implementation
=========================

The block is built from the frozen RTL by the OpenROAD stages in flow/, which
save one database a stage from synthesis to the final views. The run records
carry the tool lines, and every figure here names its run.

Synthesis
---------

Synthesis is the ORFS Yosys flow, flat, with the slang frontend and ABC's
speed script. ABC gets a delay target of 650 ps, the period less
clock-to-output, setup, uncertainty, derate and about 150 ps of wire, because
it sees none of them (run place_b). Flops are LVT; the clock-tree stage
builds its root and trunk buffers and every clock gate as SLVT and its leaf
buffers as LVT. A flop whose input ABC found constant is replaced by that
constant, so that no flop holds a constant on one die-wide tie net
(flow/synth.tcl). The frozen RTL gives 117,751 cells with 15,303 flops (specification, section Size).

Floorplan
---------

The outline is derived from the synthesized area, not set by hand. Cell area,
the growth of every flop into its scan twin and the 3,862 um2 of macros, over
54% utilization at 1.4:1, give the core. A 2.16 um margin and rounding to two
rows and to the M5 track give the die of 231.984 x 165.780 um.

The channel SRAMs stand on the west (lanes 0 and 1) and east (lanes 2 and 3)
edges with their pins facing the core, lane 3's below the keep-out. The three
vector SRAMs stand side by side in the centre column with a 6 um channel for
the middle one's pins. Macro halos are 2 um. The 15 x 15 um north-east corner
gets a placement blockage and an obstruction on every routing layer, and the
rows are cut back from it. Taps are 25 um apart. Channel-in takes the west
edge and weight-out the east edge on M6. The register port, clocks and resets
take the north edge and scan the south edge on M5.

Power grid
----------

M1 and M2 carry followpins on every row. M5 (0.12 um at 5.4 um) and M6
(0.288 um at 5.4 um) carry straps, and the M7 straps (0.544 um at 10.8 um)
are the block's supply pins for the chip's M8. The M6 to M7 cuts are spaced
to the deck's V6 rule, because pdngen's default array is too dense. Each SRAM
gets M5 straps at 2.16 um across its M4 supply rails, tied to the core M6.

Scan and placement
------------------

Every plain flop is rebuilt as its SDFH twin under the same name, because
scan_replace crashes on this platform. Global placement is timing- and
routability-driven at a density of 0.62 with one site of padding each side,
after the synthesis buffers are removed and every port is buffered.

Placement repair gives every constant load its own tie cell, caps the fanout
at 40 and repairs slew and capacitance with a 10% margin, then repairs setup
with LVT and SLVT cells. The fanout cap is the flow's own, because a control
register with 96 loads behind one buffer cost the worst setup path 150 ps in
its first gate. The chains are then stitched by location into eight chains,
seven strips of core_clk flops and one chain of cfg_clk flops, each serpentine
so that it starts and ends near the scan pins. The flow times scan_en against
the shift clock only (6,000 ps), since the func mode holds it at 0 (run
cts_a). Sign-off times it in the shift mode, 40% of 10 ns outside against
both clocks, setup and hold at every SE pin, and ``make scan-enable-report``
gives its figures pin by pin.

.. image:: ../runs/place_units.png
   :width: 100%

The picture shows the placement of run place_g, which signoff_b was built on,
coloured by unit. Cells that synthesis left without a unit in their names
take the unit of the nearest register or macro that they feed. Lanes 1 and 2
sit beside their channel SRAMs. The update unit fills most of the west half
and the centre, lane 0 is split between the north-west strip and the centre,
and lane 3 lies mostly below its SRAM. The reciprocal sits beside the
keep-out, and the weight-out registers line the east edge. Global placement
has no region for any unit, so the floorplan's regions are targets that no
check enforces.

Clock trees
-----------

Each clock is driven from a root buffer just inside its north pin. The 15
clock gates are sized to ICGx5 before the trees are built, so that the tree
builder balances against their real delay. With ICGx1 an SRAM clock pin saw
236 ps of slew at SS against its limit of 227 ps (run cts_b). TritonCTS builds
the trees from BUFx4 to BUFx12 with sink clusters of 20 within 20 um, and the
SRAM clock pins hang on the register tree behind their own gates. After the
tree, every register or SRAM clock pin left on a trunk net gets a buffer of
its own (flow/cts.tcl).

Hold is repaired in two steps. Each scan input and SRAM input that misses
hold first gets a chain of BUFx2 delay buffers placed at the pin
(flow/hold.tcl). Neighbours in a chain often sit on different gated branches,
and repair_timing would place its buffers at the driver and take hours over
thousands of scan inputs. General repair then fixes setup, and hold at SS,
TT and FF, because sign-off times hold at all three.

Routing and ECO
---------------

Global routing uses M2 to M7, with the clock on M4 and above and 25% of each
layer's capacity held back. Its timing estimate uses the platform's M2 to M7
RC scaled by 0.75 (capacitance) and 0.82 (resistance), because route_b's
estimate carried 1.35 times the extracted capacitance on the clock wires and
read hold 21 to 28 ps better than extraction did (runs/correlation.rst).
Slew and capacitance are repaired on the global routes, then setup to a
42 ps margin (GRT_SETUP_MARGIN) and hold at all three corners to an 8 ps
margin (GRT_HOLD_MARGIN) with a 3% clock derate (HOLD_CLOCK_DERATE).

Fill and decap cells of both Vt flavours are placed before detailed routing,
so that the router sees them. Detailed routing runs on 12 threads, pinned so
that runs repeat exactly, and peaks at 41 GB, so nothing else heavy may run
beside it.

The timing ECO (flow/eco.tcl) works on the routed database and changes no
wire. It extracts with the router's wires kept aside, because the extractor
rewrites every wire in place, then swaps the LVT cells of every path under a
5 ps setup margin at SS, and the driver of every pin over the slew limit,
for their SLVT twins, which have the same outline and pins. Repairs that
add cells need rerouting, and a rerouting ECO (run eco_b) left 234 shorts
that the router never cleared (runs/eco.rst). The final views are written
from the ECO's database.

Functional ECO of release 1.2
-----------------------------

Release 1.2 adds the SATURATION register to release 1.1's routed database
without rebuilding it. The RTL, testbench, model and vector change is the
patch eco/saturation.patch, which make applies to a copy of the sources in
build/saturation/src. The released rtl/, tb/ and base flow are untouched, so
make still rebuilds release 1.1's database, and the ECO starts from that
database (build/flow/final.odb).

The new logic is taken from the patched RTL. Its three new modules
(rzf_lane_clamp, rzf_update_clamp and rzf_saturation) are synthesized on
their own inside a wrapper whose inputs are existing nets of release 1.1,
found by query (flow/saturation_taps.tcl):

- the QN nets of the registers that feed each narrowing (the rounded high
  bits and rounding carries in the lanes, both roundings of s, x, p and r in
  the update unit) and of the registers that form their loads;
- the enable of each unit's clock gate, which tells whether its clock runs at
  the next edge;
- the nearest copy of the core reset in its buffer tree;
- the register block's held request (hold_we, hold_addr), its crossing
  registers and the old D input of core_rdata[5:0].

flow/saturation_logic.py writes the wrapper with each inverted tap turned
back, and flow/saturation_logic.tcl maps it to the LVT cells at SS with the
base synthesis's ABC script and target. Each flop keeps the name that the
full synthesis of the patched RTL gives its register, so that the
equivalence check pairs them by name. The read data is changed by ORing the
new entry into the old D input of core_rdata[5:0], whose default arm gives 0
for a read of 0x000C.

The estimate, written before the first ECO run, is about 360 added cells:
311 from the synthesis of the new logic (18 flops, 293 gates) and up to 50
hold buffers on the new paths. The taps add about 400 loads to existing nets,
and the new nets and the nets that gain a pin, about 720 in all, are routed
again. The new flops are scan flops on the ungated core_clk tree and join the
nearest scan chain.

The ECO stages work on release 1.1's final database as make rebuilds it:

#. flow/saturation_eco.tcl takes the fill out, creates the new cells, moves
   each output's loads onto its new net and places every new cell near the
   pins it connects to, then legalizes with every cell of release 1.1
   locked, so that none moves. Each new flop is clocked from the nearest
   leaf of the ungated core_clk tree (a net that reaches flops' clock pins
   through buffers alone and drives no buffer or clock gate), takes its
   scan enable from the nearest scan flop's and joins a chain of its clock
   between a flop A and the element that followed it, A chosen among the
   20 nearest scan flops for the shortest detour, with the next scan input
   within 20 um where one is, since the new flop drives that wire
   unbuffered. Hold is repaired
   on the endpoints of the new paths alone (the new flops' D and SI, the
   scan inputs that now follow them and the read data registers whose D
   changed), with delay buffers at the pin to a margin of 25 ps on
   global-route estimates. The fill goes back, the wires of every changed
   net come off, and the stage writes 11_saturation_place.odb.
#. flow/saturation_route.tcl routes on the whole die in an OpenROAD session
   of its own, with every untouched net keeping its wire and its guides, so
   that the router may take it up where it meets a marker. A router stop on
   a pin without access point takes the wire off that pin's net and starts
   a new session (flow/saturation.mk).
#. flow/saturation_final.tcl checks that each changed net has a wire,
   counts the nets routed again against release 1.1's DEF
   (flow/saturation_rerouted.py), writes the final database, netlist and
   DEF, extracts and times the result. The GDS, views and LEF come from
   these files as for release 1.1.

A second detailed_route in one session starts from the first one's copy of
the design, which is why every route of the ECO reads the database afresh
(runs/saturation_route_trial.rst).

Closure
-------

Run signoff_a judged route_b. The fixes below are all in the flow that run
signoff_b judged SIGNOFF PASS. Delay at the pins was already in route_b's
flow, but in run cts_a it covered the scan inputs only.

===================  ==================================  ==============================================  =========
class                signoff_a                           fix in the flow                                 signoff_b
===================  ==================================  ==============================================  =========
setup, SS, func      -11.6 ps on 6 of 30,969 endpoints   setup margin 42 ps at global routing            +6.4 ps
                                                         (flow/backend.mk), fanout cap of 40, LVT to
                                                         SLVT swaps in the ECO (flow/eco.tcl)
hold, SS, TT and FF  -22.1, -16.6 and -15.1 ps (61, 116  delay at scan and SRAM inputs (flow/hold.tcl),  +21.9, +15.3,
                     and 202 endpoints)                  hold repair at SS, TT and FF to 20 ps on        +8.1 ps
                                                         scaled global-route RC (flow/backend.mk)
clock-pin slew, TT   67.1 ps on 2 of 15,303 pins (limit  trunk sinks buffered after the tree             33.5 ps
                     60 ps)                              (flow/cts.tcl)
slew, SS             19 pins over 320 ps, the worst 4.0  constant flops removed in synthesis             none over,
                     ns on the die-wide tie net          (flow/synth.tcl), a tie cell per constant load  worst
                                                         and a fanout cap of 40 at placement             314.2 ps
                                                         (flow/place.tcl)
===================  ==================================  ==============================================  =========

Figures
-------

================================  ========================================================  =========
figure                            value                                                     run
================================  ========================================================  =========
die, core                         231.984 x 165.780 um, 227.664 x 161.460 um                signoff_b
utilization                       53.8% at the floorplan, 58.8% placed                      signoff_b
placed cells                      135,718                                                   signoff_b
wire length, vias                 569,205 um, 1,256,214 (M2 to M7, nothing on M1)           signoff_b
router violations, opens, shorts  0, 0, 0                                                   signoff_b
DRC, LVS                          clean on 82 of 408 windows, pass                          signoff_b
setup, SS                         +6.4 ps                                                   signoff_b
hold, SS, TT, FF                  +21.9, +15.3, +8.1 ps                                     signoff_b
core_clk mean arrival             400.3 ps at SS, 305.4 ps at TT, 251.1 ps at FF            signoff_b
clock-pin slew, TT                33.5 ps                                                   signoff_b
port-register skew                23.5 ps                                                   signoff_b
scan chains                       2,174 flops (chains 0 to 6), 75 flops (chain 7)           signoff_b
static IR drop, TT                VDD 0.90%, VSS 0.90%                                      signoff_b
power, TT, workload               86.63 mW                                                  signoff_b
================================  ========================================================  =========

What was not checked
--------------------

- The DRC deck ran on 82 of the die's 408 windows, which the tool draws at
  random.
- Timing, power, IR drop, DRC and LVS rest on the SRAMs' typical view and
  abstract layout (integration guide, section What rests on the SRAM models).
- The kit's LEFs carry no antenna rules, so the antenna checks cannot flag
  anything.
- Only R0 was built and checked.
- The clock report covers SS and FF. The TT clock arrival is the sign-off's
  figure.
- The rerouting ECO did not converge (runs eco_a and eco_b), so the ECO
  stage can swap cells but cannot add any. A routed database that misses
  hold on extracted wires would have no repair.
- No check compares where a unit is placed with its region in the floorplan.
