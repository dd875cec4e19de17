place_c: ABC delay target and SLVT repair
=========================================

Inputs: the RTL of place_b, with the two flow fixes of place_b's record: the
ABC delay target at 650 ps (ABC_CLOCK_PERIOD_IN_PS) and repair allowed to use
SLVT cells (REPAIR_VT = LVT SLVT). 6 threads.

Result
------

=================================  ================  ================
figure                             place_b           place_c
=================================  ================  ================
placed cells                       120,208           120,163
die                                230.7 x 164.7 um  227.7 x 162.5 um
WNS at SS (func), after repair     -312.4 ps         -175.3 ps
TNS at SS (func)                   -108,914 ps       -64,729 ps
SLVT share                         0%                2.4%
=================================  ================  ================

The tool's lines::

    place: WNS -356.3 ps, TNS -117053.8 ps at the slow corner after repair_design
    place: WNS -175.3 ps, TNS -64728.6 ps at the slow corner
    place: 120163 cells and 3892 taps, SLVT 2902 (2.4%)

A repair of place_b's own global placement with SLVT allowed and the old ABC
target gave WNS -173.7 ps, TNS -62,604 ps and 3.5% SLVT. So the gain comes
from SLVT repair, and the tighter ABC target alone recovered little.

Worst endpoints::

    u_update.lp_im[30]$_DFF_P_/D              959.06 1134.33 -175.27 (VIOLATED)
    u_update.s_im[10]$_SDFF_PN1_/D            955.41 1129.49 -174.08 (VIOLATED)
    u_tree.half_even_real[39]$_DFFE_PP_/D     951.61 1125.19 -173.58 (VIOLATED)
    u_update.n_r[27]$_SDFF_PN1_/D             964.48 1137.56 -173.08 (VIOLATED)

Diagnosis
---------

The update unit still has its single-cycle multipliers (fixed in the RTL of
place_d). The tree's first stage is a 40-bit ripple carry of full adders::

    u_tree.in_even[1]/QN                     70.1
    _190307_ MAJx2 ... 23 x MAJx2          1066.6
    u_tree.half_even_real[39]/D            1125.2   slack -173.6

The stage was written as a running sum from zero over two lanes. Whether
that form or ABC's own mapping produced the chain was not separated here; in
place_d the tree's second stage, a plain two-operand add, also came out as a
chain of MAJx2 cells but met timing after repair.

Fix
---

The tree adds each pair of lanes with one two-operand adder per part (run
place_e).
