fulmar-rzf integration guide
============================

fulmar_rzf is delivered as a hard macro: one flat block on ASAP7 with seven
SRAM macros inside, clocked at 983.04 MHz and signed off at SS (0.63 V,
100 C). Six copies cover one 100 MHz carrier. Each copy has its own ports,
clocks, resets and scan chains, and the copies share nothing inside the block.
This guide gives what you need to place, supply, clock, constrain and test a
copy at the chip level. The ports and their protocols are specified in the
interface specification.

Every figure below names the run that produced it, so that you can refresh it
from a later run. Run signoff_d is the sign-off of release 1.1, the design
to integrate. Run signoff_b is that of release 1.0, which was routed in run
route_c and repaired by the ECO of run eco_c. Release 1.1 keeps 1.0's
floorplan stage, so the outline, pins and supply straps named from
signoff_b are those of 1.1 too; the clock, timing, scan and power figures
are signoff_d's. The runs are listed in the runs table.

Outline
-------

The block is a rectangle with its origin at the south-west corner. It uses
M1 to M7 and draws nothing on M8 or M9.

==============  ===============================================  =========
item            value                                            run
==============  ===============================================  =========
die             231.984 x 165.780 um (38,458.3 um2)              signoff_b
core            227.664 x 161.460 um, 2.16 um inside the die     signoff_b
keep-out        x 216.984 to 231.984 um, y 150.780 to 165.780    signoff_b
                um (15 x 15 um, north-east corner)
placed cells    117,662 and seven SRAM macros                    signoff_d
layers          M2 to M7 for signals, M1, M2 and M5 to M7 for    signoff_b
                supply
==============  ===============================================  =========

The keep-out holds no cell, wire, pin or strap of the block, and it is
left for a macro of yours. In the block's own database a placement blockage
and a routing obstruction on every routing layer keep the block's placer and
router out of the corner. The abstract leaves it open. It has no pin and no
OBS shape in the keep-out on any layer (M1 to M9, Pad and the implant
layers), so nothing in it stops your router from reaching a macro there. No
route into the corner has been run at the chip level.

Placing a macro in the keep-out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's technology LEF defines no OVERLAP layer, so the abstract cannot
describe an L-shaped block. A placer takes the block's outline from its SIZE,
the full 231.984 x 165.780 um rectangle, and counts the keep-out as part of
the block. Run abstract_keepout shows this in OpenROAD. It placed the
abstract at R0 in a small chip, with a 15 x 15 um stand-in macro and one
buffer:

===========================================  =========================================================
step                                         result (run abstract_keepout)
===========================================  =========================================================
place_macro, stand-in in the keep-out        error MPL-0041, overlap with u_block, left unplaced
place_macro -exact -allow_overlap, the same  placed
check_placement, stand-in in the keep-out    passes
check_placement, stand-in inside the block   passes, so it does not compare one macro with another
check_placement, buffer in the keep-out      fails, DPL-0005 "u_buffer overlaps u_block"
detailed_placement of that buffer            moved out to the block's north edge
===========================================  =========================================================

Place your macro in the keep-out with the overlap allowed, for example with
``place_macro -exact -allow_overlap`` in OpenROAD, at the block's origin plus
(216.984, 150.780) um. Waive the overlap of that one pair in any macro
overlap check that you run. check_placement does not look at the pair, so
check from the coordinates that the macro lies inside the keep-out. Standard
cells of yours cannot use the corner, because the detailed placer sees it as
part of the block.

Orientation
~~~~~~~~~~~

R0 is the only supported orientation. It is the only one that was built,
timed and checked, and the abstract declares no SYMMETRY, which in LEF allows
R0 alone. Note that OpenROAD's place_macro does not enforce this, and placed
the block at MY without a message in run abstract_keepout. The timing inside
the block and the extracted parasitics do not depend on orientation, but a
mirrored block would move its pins and its keep-out to other edges:

===========  ==============  ==============  ====================  ===========  ==========
orientation  channel-in      weight-out      register port,        scan         keep-out
                                             clocks, resets
===========  ==============  ==============  ====================  ===========  ==========
R0           west            east            north                 south        north-east
MY           east            west            north                 south        north-west
MX           west            east            south                 north        south-east
R180         east            west            south                 north        south-west
===========  ==============  ==============  ====================  ===========  ==========

No mirrored orientation has been through DRC, LVS or timing at the chip
level, and whether mirrored pins land on the chip's tracks was not checked.

Signal pins
-----------

Each group of pins is centred on its span of the edge, in bit order from
bit 0 upwards (west and east edges) or eastwards (north and south edges). A
pin is a rectangle at the die edge, 0.4 um deep. The positions are pin
centres, 0.2 um inside the die edge, in the routed DEF of signoff_b.

=====  =====  =====  =========  =========================================  ==========================  =========
edge   layer  pins   pitch      order                                      span (pin centres)          run
=====  =====  =====  =========  =========================================  ==========================  =========
west   M6     50     0.768 um   chin_valid, chin_ready, chin_data[47:0]    y 64.080 to 101.712 um      signoff_b
east   M6     66     0.768 um   wout_valid, wout_ready, wout_data[63:0]    y 49.936 to 99.856 um       signoff_b
north  M5     87     0.960 um   reg_addr[15:0], reg_wdata[31:0], reg_we,   x 66.732 to 149.292 um      signoff_b
                                reg_req, cfg_rst_n, cfg_clk, core_clk,
                                core_rst_n, reg_ack, reg_rdata[31:0]
south  M5     17     0.960 um   scan_en, scan_in[7:0], scan_out[7:0]       x 108.300 to 123.660 um     signoff_b
=====  =====  =====  =========  =========================================  ==========================  =========

The M6 pins are 0.032 um wide and the M5 pins 0.024 um wide. The clock pins
sit at x 115.692 um (cfg_clk) and 116.652 um (core_clk) on the north edge.
Reach the west and east pins on M6 and the north and south pins on M5 from
outside the block.

Supply pins
-----------

The block's VDD and VSS pins are its M7 straps. They run north to south over
the full core height, and your M8 grid must cross them east to west with
V7 cuts where an M8 strap meets an M7 pin of its own net. The block draws
nothing on M8, so your M8 straps can run anywhere over the block.

=================  ==================================================  =========
item               value                                               run
=================  ==================================================  =========
layer, direction   M7, north to south                                  signoff_b
pins               21 VDD and 21 VSS straps                            signoff_b
width              0.544 um, 0.544 um apart within a pair              signoff_b
pitch              10.8 um per pair                                    signoff_b
VSS centres        x = 4.160 + 10.8 n um, n = 0 to 20                  signoff_b
VDD centres        x = 5.248 + 10.8 n um, n = 0 to 20                  signoff_b
extent             y 2.151 to 163.629 um, except the pair at n = 20,   signoff_b
                   which stops at 150.708 um below the keep-out
=================  ==================================================  =========

Below M7 the block has M5 and M6 straps at a 5.4 um pitch, M1 and M2
followpins on every row, and M5 straps at 2.16 um across each SRAM's M4
supply rails. In MY the straps fall at VDD 10.736 + 10.8 n um and VSS
11.824 + 10.8 n um. This is arithmetic on the R0 pins and was not checked
with a tool.

Clocks
------

Both clocks enter on the north edge. Each drives a root buffer just inside
its pin (BUFx24 for core_clk, BUFx12 for cfg_clk), and the trees are built
from there. core_clk also reaches the 15 clock gates and the seven SRAM clock
pins. The clocks are asynchronous to each other.

=========  =========  ======  ========  =========  ========  =========  ======================
clock      period     corner  min (ps)  mean (ps)  max (ps)  skew (ps)  run
=========  =========  ======  ========  =========  ========  =========  ======================
core_clk   1017.2 ps  SS      240.0     338.0      374.2     134.1      signoff_d, clock report
core_clk   1017.2 ps  TT      185.5     264.9      297.7     112.2      signoff_d, clock report
core_clk   1017.2 ps  FF      156.7     225.9      257.6     100.9      signoff_d, clock report
cfg_clk    4069.0 ps  SS      85.0      88.2       91.3      6.3        signoff_d, clock report
cfg_clk    4069.0 ps  TT      65.6      68.3       70.7      5.1        signoff_d, clock report
cfg_clk    4069.0 ps  FF      54.9      57.3       59.5      4.6        signoff_d, clock report
=========  =========  ======  ========  =========  ========  =========  ======================

The latency is the late arrival of the rising edge at the register and SRAM
clock pins, from the clock pin, on signoff_d's extracted wires, with the
mode's derates, and the skew is the latest less the earliest. The earliest
core_clk pins are SRAM clock pins (240.0 to 271.3 ps at SS), which the flow
clocks ahead of their registers on purpose. As one figure per corner, the
sign-off reports these mean arrivals at the registers, and a core_clk skew
of 59.9 ps among them:

=========  =========  =========  =========  =========
clock      SS (ps)    TT (ps)    FF (ps)    run
=========  =========  =========  =========  =========
core_clk   315.4      247.7      211.5      signoff_d
cfg_clk    81.9       63.5       53.5       signoff_d
=========  =========  =========  =========  =========

The port budgets below count from the mean clock arrival at the block's
registers. Balance the chip's clock so that your neighbours' registers see
the edge at the block's mean insertion delay. Any difference comes out of
the neighbour's budget. The block's port registers lie within 33.0 ps of
that mean at SS, 29.6 ps at TT and 28.5 ps at FF (signoff_d).

Resets
------

core_rst_n and cfg_rst_n are active low and asynchronous at their pins.
Each enters a two-stage synchronizer of plain flops in its own domain, so
the reset acts only while its clock runs. The path from each reset pin to its
synchronizer is bounded to one core period (1017.2 ps) inside the block, and
hold is not checked on it.

==========  ====================  ===========================================
reset       minimum length        note
==========  ====================  ===========================================
core_rst_n  8 core_clk cycles     core_clk must run during the reset
cfg_rst_n   4 cfg_clk cycles      cfg_clk must run during the reset
==========  ====================  ===========================================

Assert both resets at power-up, and release core_rst_n no earlier than the
end of cfg_rst_n's minimum length, because the core side of the register
crossing is cleared by the cfg reset, two or three core_clk edges after it
acts. Until a cfg reset acts, reg_ack can still complete the request in
flight, so raise no new request before the fourth cfg_clk edge after the pin
falls. The interface specification describes
what each reset does alone.

Port budgets
------------

Every output comes from a register. chin_data and reg_we, reg_addr and
reg_wdata go to registers through their load enables. chin_valid passes the
transfer logic (chin_valid and chin_ready) to chin_ready, the input word's
full flag, the first-beat and load flags and the λ binding; reg_req passes
the start logic to the register state machine and the hold registers' load
enables; wout_ready is described in the next section. These paths are timed
within the budgets below. The budgets are the time outside the block,
which your neighbour must meet. They count from the block's mean register
clock arrival, as above. The constraints drive every input from a
BUFx2_ASAP7_75t_R and load every output with 4 fF, or 8 fF on wout_valid and
wout_data.

=============================================  ========  ================  ==============  ===
ports                                          clock     func, max         shift, max      min
=============================================  ========  ================  ==============  ===
chin_valid, chin_data, chin_ready              core_clk  410 ps            4,000 ps        0
wout_ready, wout_valid, wout_data              core_clk  510 ps            4,000 ps        0
reg_req, reg_we, reg_addr, reg_wdata,          cfg_clk   1,831.1 ps (45%)  4,500 ps (45%)  0
reg_ack, reg_rdata
scan_in[6:0], scan_out[6:0]                    core_clk  406.9 ps (40%)    4,000 ps (40%)  0
scan_in[7], scan_out[7]                        cfg_clk   1,627.6 ps (40%)  4,000 ps (40%)  0
scan_en                                        core_clk  held at 0         4,000 ps (40%)  0
                                               cfg_clk
=============================================  ========  ================  ==============  ===

The same figure applies to the inputs and the outputs of a group. For an input
it is the latest arrival at the pin after the clock edge, and for an output
the time that the neighbour needs from the pin to its own register, setup
included. A minimum of 0 means that an input must not change before the
clock edge, and that an output needs no hold time beyond it. The reset pins
have no budget, because they are asynchronous.

wout_ready
~~~~~~~~~~

wout_ready drives the load enables of the weight-out output registers and
the skid buffer's read side directly, 69 register endpoints behind one port
buffer, and it is registered once for the freeze of the computation. Its path is single-cycle
on core_clk, with no exception.

The core_clk cycle is split between you and the block. The constraints give
you 510 ps, counted from the block's mean clock arrival, for the sink's
clock-to-output and the wire to the east edge. The rest belongs to the block,
from the pin to the output-register enables. Because the weight-out registers
are clocked ahead of the mean (about 20 ps in signoff_d) and their setup
time is about 17 to 24 ps, the block's own share is the required time of
its path less your 510 ps.

=========================  ==================================  ==========================
figure                     value                               run
=========================  ==================================  ==========================
outside the block, budget  510 ps (set_input_delay)            --
inside the block, SS       340.5 ps against a budget of        signoff_d, exception check
                           440.9 ps, slack 100.5 ps
=========================  ==================================  ==========================

The measured figure comes from the exception check (flow/exceptions.tcl) on
signoff_d's final database and extracted wires (release 1.0, signoff_b:
411.4 ps against 417.9 ps).

Scan
----

Every flop is a scan flop on one of eight chains. Chains 0 to 6 run on
core_clk and chain 7 on cfg_clk. In shift mode, scan_en is 1 and both clocks
run at 100 MHz. scan_en also opens every clock gate, because the gates' SE
pins are tied to it. In functional mode, hold scan_en at 0.

======  ========  =====  ===================================
chain   clock     flops  scan_out against the bit shifted in
======  ========  =====  ===================================
0       core_clk  2,174  same
1       core_clk  2,174  same
2       core_clk  2,174  same
3       core_clk  2,174  same
4       core_clk  2,174  same
5       core_clk  2,174  same
6       core_clk  2,174  same
7       cfg_clk   75     inverted
======  ========  =====  ===================================

The lengths come from the scan chain file of signoff_d
(build/flow/scan_chains.json), which also lists every flop in shift order.
The scan flops have only a QN output, so a chain inverts once at every flop,
and a chain of odd length returns the inverse of its input.

scan_en fans out to the SE pin of every scan flop and clock gate (15,308 in
release 1.1, 15,326 in release 1.2). The shift mode times it like the other
shift inputs, 40% of the 10 ns period outside against core_clk and against
cfg_clk, which leaves 6 ns inside for setup, and a minimum of 0 for hold; the
shift SDC of the views carries both. Give it 6 ns to settle after each change
before the next active edge of either clock, and change it no earlier than
that edge. Sign-off times it at SS, TT and FF on both databases; the report
of every SE pin (``make scan-enable-report``, runs rel_a and rel_b) reads:

=======================================  ==========================  ============================
figure, release 1.1 / release 1.2        SS                          FF
=======================================  ==========================  ============================
latest SE pin, inside the block          1,998.4 / 1,998.5 ps        1,148.4 / 1,148.5 ps
setup slack, worst                       +3,871.3 / +3,871.0 ps      +4,752.0 / +4,751.6 ps
                                         (core_clk SE pins)          (chain 7's SE pins, cfg_clk)
hold slack, worst (core_clk)             +70.0 / +70.4 ps            +28.9 / +29.4 ps
hold slack, worst (cfg_clk, chain 7)     +1,148.5 / +1,158.8 ps      +676.2 / +683.0 ps
=======================================  ==========================  ============================

The setup figures are those of paths launched on one clock and captured on
the other, which the crossings' bound of one core period (10 ns in shift)
times; paths on one clock have more slack (+3,914.2 / +3,912.1 ps at SS).

Power and IR drop
-----------------

=================================================  ================================  =========
figure                                             value                             run
=================================================  ================================  =========
power at TT, workload run (152,648 ns)             85.95 mW                          signoff_d
clock network                                      11.44 mW                          signoff_d
registers                                          20.21 mW                          signoff_d
logic                                              13.78 mW                          signoff_d
SRAMs                                              40.51 mW                          signoff_d
leakage (included above)                           1.06 mW                           signoff_d
static IR drop at TT, VDD                          0.71% (4.97 mV of 0.7 V)          signoff_d
static IR drop at TT, VSS                          0.62% (4.31 mV of 0.7 V)          signoff_d
=================================================  ================================  =========

The block's share of the IR drop is 3% of each rail, from its M7 pins to the
cells at TT, and it uses 0.71% (VDD) and 0.62% (VSS) of it in signoff_d. Plan your grid so that its own drop
down to the M7 pins, added to the block's 3%, stays within the chip's budget.
The drop was computed with the supply fed at the 21 M7 pin shapes of each
net.

What rests on the SRAM models
-----------------------------

The seven SRAMs are the kit's fakeram macros, which have typical timing
views only and an abstract layout. Several results therefore rest on models
and must be redone with the real macros:

- Timing uses the one typical view at SS, TT and FF, with a derate of 10%
  early and late on the macros in place of corner views. The block's Liberty
  models carry the SRAM arcs of that typical view at every corner.
- The fakeram views need about 50 ps of hold at their inputs, and the flow
  puts delay buffers at those pins to meet it. A real macro with another hold
  time moves that margin.
- The SRAM power and the IR drop rest on the macros' abstract models, so both
  are estimates. The IR drop takes 3 mW for each SRAM, as the block's budget
  does.
- The GDS has no SRAM layout. DRC and LVS ran against the abstracts, so merge
  the real layouts and run DRC and LVS again at the chip level.

Views
-----

``make views`` writes the views for integration under build/views/ from the
final database.

===============================  ===================================================
file                             contents
===============================  ===================================================
fulmar_rzf.lef                   abstract with pins and obstructions, the keep-out
                                 left open
fulmar_rzf_SS.lib, _TT, _FF      timing models in func mode, one per corner
fulmar_rzf.v                     final netlist
fulmar_rzf_SS.spef, _TT, _FF     extracted parasitics, one per corner
fulmar_rzf_func.sdc, _shift.sdc  constraints of each mode, flat, with the port
                                 budgets resolved against the layout
fulmar_rzf.gds                   layout, without the SRAM layouts
===============================  ===================================================

The kit has one set of extraction rules, so the three SPEF files are the same.
The timing models cover func mode only. For shift mode, time the netlist with
the SPEF and the shift constraints.

Release 1.2: the SATURATION register
------------------------------------

Release 1.2 adds one read-only register, SATURATION at 0x000C, and changes
nothing else that a chip or its software sees. It is made as a functional
ECO on release 1.1's routed database, and is signed off in the release run
rel_b (see the README for its state).

For software:

- SATURATION bit n-1 is set when narrowing point Nn has clamped either part
  of any element since the last write to SUBBANDS or the last core reset;
  bits 31:6 read 0 and writes are ignored (interface specification, section
  SATURATION, with the events that meet).
- Read it after a read of STATUS that counts your subbands as completed.
  For a subband whose first channel beat was taken after the last SUBBANDS
  write, that read sees every clamp of it. A subband still in flight at a
  SUBBANDS write sets bits for its clamps from the write's edge on; those
  before it may or may not. completed also counts subbands of the earlier
  job that leave after the write, so wait for a STATUS read with remaining 0
  and busy 0, which counts every subband of the job.
- A set bit means that some result is no longer the zero-forcing solution
  (specification, section Operating range). Which inputs can clamp each
  point is given in the specification, section Narrowing points.
- Before release 1.2, 0x000C read 0. Software that must run on both can
  treat 0 as "no clamp seen" on either.

For the chip: the outline, the pins and their order, the supply pins, the
keep-out and every cell of release 1.1 stay where they were; the ECO's LEF
has release 1.1's outline and its 222 pins with their shapes
(``make saturation-lef``, run rel_b). The ECO adds 407 cells, routes 984
nets again and keeps the scan chains on their ports, with the lengths of
chains 0 to 6 now 2,178, 2,174, 2,174, 2,176, 2,177, 2,178 and 2,179 flops.
Its timing models, netlist, SPEF and SDC change with it: take the views of
build/saturation/views/ (``make saturation-views``) for a chip with release
1.2. The clock, timing and power figures above are release 1.1's. In
run rel_b's sign-off the ECO's database has setup +6.3 ps at SS, hold
+19.3, +16.0 and +8.4 ps at SS, TT and FF, and 86.00 mW at TT
(runs/release_1_2.rst).
