SATURATION ECO: routing trial
=============================

Cause of eco_b's shorts
-----------------------

eco_b's stage routed its changed nets, stopped on DRT-1231 at 40% of the
first pass, took the wire off the net that the error named and called
detailed_route a second time in the same OpenROAD session. The router keeps
its own copy of the design between calls. The second call does not read the
database again (the log has no second ``DRT-0150 Reading design``) and
starts from the first call's routes and markers. The wires that the first
call had made for the changed nets never reached the database, so the
second call routes those nets once more and keeps the old copies as shapes
that belong to no net it routes. No pass can take them up, and the markers
that they raise against untouched wires stay to the last pass. This matches
eco_b's record: its second route began with the 234 violations that the
first had reached by 30% and ended its 64 passes with the same 234.

eco_b's logs are gone, so the sequence was repeated on a box of release
1.1's final database: 40 x 25 um around ``u_regs.u_saturation``, with 52
changed nets of the SATURATION logic whose wires were taken off, 3,137 nets
free to move and the nets that cross the box's edge held. A first call ran
two passes, the wires of ten changed nets were taken off in the same
session, and a second call ran to pass 12. The control read the database that
the first call wrote, in a new session, with the same ten wires off::

    first call     [INFO DRT-0199]   Number of violations = 857.
    second call        Completing 10% with 857 violations.
    second call    Short  M2  (109.2020, 152.1540) - (109.3540, 152.1720)
                   srcs: net:_010793_ net:saturation_eco_net_585

=====================================  ======================  ======================
markers on nets the router may move    second call, same       new session
                                       session
=====================================  ======================  ======================
pass 1                                 37                      19
pass 2                                 41                      23
pass 3                                 20                      2
pass 4                                 18                      0
pass 12                                18                      0
=====================================  ======================  ======================

Both calls wrote the same wires, net for net. A picture of the window from
(108.5, 151.7) to (110.1, 154.3) um, drawn from the written DEF, shows no
wire under the second call's shorts: the shapes in conflict exist only in
the router's memory. The control's markers fall to none from the fourth
pass on, once the router may take up untouched nets (the first passes of
an incremental route leave every net that has a wire in place).

Method
------

The changed nets lose their wires and are routed in a router session that
reads the database afresh, with every other net keeping its wire and its
guides, so that the router may take it up and route it again where it
meets a marker:

#. The ECO stage (``flow/saturation_eco.tcl``) places the new cells,
   connects them, repairs hold on the new paths, takes the wires off the
   changed nets (every new net and every net whose pins changed) and writes
   ``11_saturation_place.odb``. Global routing gives the changed nets new
   guides; every other net keeps release 1.1's.
#. ``flow/saturation_route.tcl`` reads that database in a new OpenROAD
   session and runs detailed_route on the whole die, 25 passes at most, with
   the base flow's 12 threads. Its first three passes route only the nets
   without wires; from the fourth on, any net near a marker may be taken up.
   The stage fails unless the router ends with no violation.
#. A stop on DRT-1231 (a pin without access point) names a pin of a net
   that kept its wire. make adds the pin to ``route/take_up.txt`` and runs a
   new session, which first takes the wire off that pin's net, four
   sessions at most.
#. ``flow/saturation_final.tcl`` checks that every changed net has a wire,
   counts the nets whose wiring differs from release 1.1's by comparing the
   DEF of both databases (``flow/saturation_rerouted.py``), extracts, and
   reports timing at SS, TT and FF.

A full-die route needs about 39 GB, so nothing else that needs much memory
runs beside it.

Trial
-----

Run sat_b is the stage on release 1.1's final database (as make rebuilds it)
with the SATURATION logic: 311 cells of the logic (18 flops), 41 hold
buffers at the stage's hold margin of 8 ps, 404 taps and 6 moved loads,
which leave 785 nets to route again. Its first session stopped in the third
pass on ``u_tree.half_odd_real[77]$_DFFE_PP_/SE``, a pin of ``net15053``, an
untouched scan-enable net of 11 pins; the second, with that net's wire off,
routed clean:

======  ===============  ==============  ================================
pass    first session    second session  time (second session)
======  ===============  ==============  ================================
0       2,099            2,096           12 min 29 s
1       317              316             11 min 41 s
2       DRT-1231 at 70%  279             1 min 13 s
3       --               9               1 min 8 s
4       --               0               5 s
======  ===============  ==============  ================================

=====================================  ==================================
figure                                 sat_b
=====================================  ==================================
stage time, peak memory                2,103 s, 39.3 GB (first session);
                                       1,922 s, 39.0 GB (second)
router violations at the end           0
nets routed again                      940 of 118,479: the 785 changed
                                       nets and 155 untouched nets
setup, SS (flow's extraction)          +6.6 ps
hold, worst of SS, TT, FF              -4.3 ps at FF, on
                                       ``g_lane[0].u_lane.u_clamp.clamp_weight$_SDFF_PP0_/SI``
hold outside the new paths             +9.3 ps at FF (reg_wdata[14])
=====================================  ==================================

Against eco_b, which also routed on the whole die, the difference is the
fresh session: eco_b's second call started from the first call's copy of
the design. On extracted wires the hold slack of the 55 endpoints of the new
paths came out up to 21.2 ps (mean 2.3 ps) below the ECO stage's estimate
on global routes at FF; the four worst were scan inputs and D inputs of the
lanes' new flops. The cause of the gap was not traced (the clock leaves
that gained the new flops are among the nets routed again, and their new
wires are only estimated before routing). Run sat_c therefore repairs the new paths at a margin of 25 ps
(SAT_HOLD_MARGIN) instead of the base flow's 8 ps.

Why the scan-enable pin had no access point in the third pass was not
traced; the pass counts of pin access (3,072 pins, 453 patterns) equal
those of the base flow's route.

Run sat_c is the stage at commit b8f206c on the same database: hold margin
25 ps on the new paths, which took 91 hold buffers (402 cells added, 835
changed nets), and ``net15053``'s wire taken off before the first session
(flow/saturation_take_up.txt). A first route of sat_c stopped again on the
same pin in the third pass (2,156 s); the second routed clean but ended
without writing its database, because the route script had been edited
while its session ran (OpenROAD reads a script as it runs it; an edit of
saturation_eco.tcl during a run had also stopped an earlier placement with
a Tcl error). The run counted here is make's run of the stages at commit
b8f206c, beside the first stages of another make run:

======  ==========  ===============================
pass    markers     time
======  ==========  ===============================
0       2,054       14 min 34 s
1       325         14 min 47 s
2       290         1 min 19 s
3       11          1 min 6 s
4       0           12 s
======  ==========  ===============================

=====================================  ==================================
figure                                 sat_c
=====================================  ==================================
stage times                            placement 250 s, route 2,336 s
                                       (one session, 39.3 GB), final
                                       336 s, GDS 24 s
router violations at the end           0
nets routed again                      983 of 118,529: the 835 changed
                                       nets and 148 untouched nets
setup, SS (flow's extraction)          +6.4 ps
hold, SS, TT, FF                       +32.6, +18.4, +8.4 ps
hold on the new paths, FF              +15.2 ps at the worst of 55
                                       endpoints
=====================================  ==================================

Run sat_d is make at commit 894908f, whose stage stitches each new flop into
a short chain link (runs/release_1_2.rst, sign-off of sat_c): 407 cells
added (311 logic, 96 hold buffers), 840 changed nets. Its first session
stopped in the third pass on ``u_tree.in_even[71]$_DFFE_PP_/SI`` (net
``_007786_``, untouched) after 1,904 s; the second, with that net's wire off
as well, routed clean in 2,257 s at 39.5 GB:

======  ==========  ===============================
pass    markers     time (second session)
======  ==========  ===============================
0       1,969       14 min 20 s
1       332         14 min 15 s
2       291         1 min 23 s
3       9           1 min 7 s
4       0           --
======  ==========  ===============================

Its final stage counted 984 nets routed again (840 changed, 144 untouched)
and read setup +6.3 ps at SS and hold +32.6, +18.4 and +8.4 ps at SS, TT
and FF (new paths +14.4 ps at FF at the worst), with no pin over the slew or
capacitance limits. The pin of its first stop was then added to
flow/saturation_take_up.txt, so that make at the next commit gives its
first session the input of sat_d's second (both wires off); that has not
been run.

First method: boxes (run sat_a)
-------------------------------

The changed nets lose their wires and are routed in a router session that
reads the database afresh, with every other net near them free to be taken
up and routed again. A full-die detailed_route on this design needs 35 to
44 GB, which the machine cannot give beside other work, so the stage routes
in boxes:

#. The changed nets are every new net and every net whose pins changed.
   They are grouped into boxes of about 100 um a side, each box holding its
   nets whole with 4 um to spare; a box starts on a multiple of seven
   gcells, where the router's first clips start on the whole die.
#. For each box, the database is written as DEF and cut to the box: the
   cells wholly inside it, the supply nets, every net with all its pins and
   wires inside as an ordinary net with its guides (the router may take it
   up), and every net that crosses the edge, and every clock net that did
   not change, with its wires exactly but no guides, so that the router
   cannot move it.
#. ``flow/saturation_route.tcl`` routes the box in a new OpenROAD session,
   eleven passes at most (``-droute_end_iter 10``). Every net whose wire
   changed is written back into the database with the wire encoder.
   Markers among held wires alone come from the cut (a V1 via of a held net
   whose cell lies outside the box breaks the minimum area on M1) and are
   left. A marker on a net that the router could move takes the wires off
   every net it names, held ones too; a stop on DRT-1231 takes the wire off
   the net it names. The box then grows to hold those nets whole and is
   routed again in a new session, four times at most, and the stage stops
   if markers remain.
#. The next box is cut from the updated database.
#. ``drt::check_drc`` over each box on the whole database counts the
   markers on the nets routed again. Release 1.1's own routing has markers
   of this checker too (16 in the box above, all on nets that the ECO does
   not touch), so only markers on routed nets count.

That stage is ``flow/saturation_eco.tcl`` with ``flow/saturation_procs.tcl`` of commit 02a736f.

Trial of the boxes
~~~~~~~~~~~~~~~~~~

The trial is the stage itself on release 1.1's final database with the
SATURATION logic: 311 cells of the logic (18 flops), 41 hold buffers, 404
taps and 6 moved loads, which leave 785 nets to route again in 8 boxes. It
ran with 4 threads for the stage and 8 for each box. Box 0 holds 163 of the
changed nets::

    saturation: box 0, (12.0 79.8) to (120.3 164.7) um, 163 changed nets
    crop: 72214 cells, 28841 nets free to route and 3747 held nets in the box
    saturation: box 0 marker Short M2 {(100.7780, 126.4680) - (100.9300, 126.4860)} {net:saturation_eco_hold_net_3017527 net:net10749}
    saturation: box 0, wire taken off net10749
    saturation: box 0 grows to (12.0 79.8) to (127.1 164.7) um

Its first route left four shorts between hold-buffer nets and held nets
(``net10749`` and two clock leaves of ``u_update``). In the second, with
those nets taken up, the markers on nets the router could move fell to none
by the fourth pass; the rest lie among held wires at the box's edge:

=======  ==========  ====================  ==========
pass     markers     on nets it can move   time
=======  ==========  ====================  ==========
0        2,131       --                    5 min
1        1,728       65                    5 min
2        1,728       60                    1 min
3        1,660       7                     1 min
4        1,642       0                     1 min
10       1,606       0                     1 min
=======  ==========  ====================  ==========

Against eco_b, which routed its changed nets on the whole die:

==================================  ========================  ========================
figure                              eco_b, whole die          SATURATION, box 0
==================================  ========================  ========================
nets changed                        60                        163 (785 in 8 boxes)
router sessions                     2, the second on the      2, each new
                                    first's state
markers on routed nets at the end   234                       0
passes                              64                        11 and 11
nets routed again                   60                        209
untouched nets whose wires changed  not recorded              37
time                                4,350 s                   2,258 s
peak memory                         44.3 GB                   12.6 GB
==================================  ========================  ========================

Box 1 (75.8 to 163.0 um by 0 to 150.5 um, 283 changed nets) took two
routes of 20 and 32 minutes at 16.4 GB; after its second, 8 markers, all
one short against the held net ``ctl_count[4]``, called for a third. A
route of a box of this size takes 17 to 32 minutes, most of it in the first
two passes, so the 8 boxes take about three to four hours. The whole stage
has not yet run to its end, and the check of the spliced wires with
``drt::check_drc``, the extraction and the slack at the end have not run on
the SATURATION logic.

What failed or went unchecked
-----------------------------

* The eco_b sequence on the whole die (40 buffers on nets of ``g_lane[0]``,
  wires off those nets alone) was stopped at 20% of its first pass, at
  33 GB with 4 GB left on the machine.
* Limiting the router to a window by giving the database a smaller gcell
  grid failed. The guides of the nets outside the window fell onto its
  edge, and once those were dropped the first pass still grew to 32 GB and
  was stopped by the kernel.
* A cut that turned the crossing nets into special nets drew their wires
  with small differences, and 252 of the 266 first-pass markers lay between
  those wires and untouched nets. The crossing nets now keep their own
  wires, without guides.
* Keeping the cells that cross a box's edge gave DRT-1231 on their pins
  outside the die; dropping the V1 vias of held nets on cells outside the
  box gave ``DRT-0206 checkConnectivity error``. Both were undone, so the
  edge markers of the cut stay in every box's report.
* The first full run stopped on DRT-1231 on ``u_update.alpha[0]/SI``, a
  net that the ECO does not touch, in a box that did not start on the
  router's clip grid. Why the pin had no access point there was not traced.
* The second stopped after eleven passes on two shorts between hold-buffer
  nets and ``net10749``, a net held at the box's edge, which the router
  could not move; holding the unchanged clock nets then added two more
  against clock leaves of ``u_update``. Such nets are now taken up.
* Most of a box's time goes to its first two passes, which visit every
  clip of the box however few nets lack wires. A second route of a box
  costs as much as the first, although it keeps the first one's wires.
* The check of the written wires on the whole database by
  ``drt::check_drc``, the antenna check, the extraction and the slack after
  routing run only after the last box, and have not run.
* Boxes cut closer to the changed nets were not tried.
* eco_b's own database is gone, so whether its wires held real shorts
  under the reported ones was not checked.
* Not checked: a full-die detailed_route of the method, the sign-off DRC
  and LVS decks on the result, and the antenna rules, which the kit's LEFs
  do not carry.
