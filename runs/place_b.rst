place_b: first placement of the full-size RTL
=============================================

Inputs: RTL of commit 0d68bb9 (with the weight-out busy fix of the next
commit), flow as first written: ORFS synthesis with the ABC speed script and
a delay target of the full period (1017.2 ps), no adder map, LVT only; own
floorplan, grid, scan replacement, global placement and repair, 8 threads.

Result
------

======================  ==========================
figure                  value
======================  ==========================
synthesized cells       92,174 (14,192 flops)
placed cells            120,208 and 3,892 taps
die                     230.7 x 164.7 um (1.40:1)
utilization             53.7% at the floorplan
WNS, TNS at SS (func)   -312.4 ps, -108,914 ps
SLVT                    0%
======================  ==========================

The tool's lines::

    place: WNS -337.7 ps, TNS -117346.8 ps at the slow corner after repair_design
    [WARNING RSZ-0062] Unable to repair all setup violations.
    place: WNS -312.4 ps, TNS -108914.2 ps at the slow corner
    place: 120208 cells and 3892 taps, SLVT 0 (0.0%)

Worst endpoints::

    u_update.mp_im[31]$_DFF_P_/D  959.08 1271.52 -312.44 (VIOLATED)
    u_update.mp_re[32]$_DFF_P_/D  959.08 1269.14 -310.06 (VIOLATED)
    u_update.mp_im[33]$_DFF_P_/D  959.07 1264.74 -305.67 (VIOLATED)

Diagnosis
---------

Violating endpoints grouped by register (first placement of the same RTL,
worst slack in ps):

=====================================  =========  ======
registers                              endpoints  worst
=====================================  =========  ======
u_update.mp_*, ms_* (multiply)         70         -372
u_update.s_*, d, lp_*, pd_*, sq_*      130        -296
u_update.n_r, rho_acc                  48         -239
u_tree                                 137        -292
u_recip                                69         -275
lanes (accumulators)                   442        -274
=====================================  =========  ======

Two causes show in the paths. The update unit multiplies 19 x 16 and 19 x
19 bits in one cycle and narrows in the same stage, which no mapping can fit
in a period. In the lanes, the tree and the reciprocal the stages were 500 to
680 ps in a synthesis of the unit alone, but in the flat synthesis ABC was
given the whole period as its delay target. ABC sees no wire, derate, setup or
clock-to-output delay, so it recovers area on every path up to about 1000 ps
of gates. A lane's 40-bit accumulate came out as a 27-level carry chain::

    g_lane[1].u_lane.m3_real[1]$_DFF_P_/QN   74.2
    ... OA211x2 / OR3x1 carry chain ...     1009.3
    g_lane[1].u_lane.acc_odd_real[36]/D     1232.5   slack -273.5

Fixes
-----

- The update unit's multipliers and narrowings are split into two stages
  each (runs place_d and place_e), which the update windows absorb; the
  subband latency goes from 37,014 to 37,027 cycles.
- The ABC delay target is set to 650 ps, the period less the clock-to-output,
  setup, uncertainty, derate and about 150 ps of wire (runs place_c and
  place_e).
- Repair may use SLVT cells, up to the 25% limit. A repair of the same
  global placement with SLVT allowed (place_b_slvt) reached WNS -173.7 ps,
  TNS -62,604 ps with 3.5% SLVT cells.
