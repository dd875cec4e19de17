Runs
====

Each row is one run of the flow on the full-size design. WNS and TNS are
setup at the slow corner (SS, 0.63 V, 100 C) in functional mode with the 5%
derate and 30 ps of setup uncertainty; hold is the worst hold slack at the
fast corner (FF). Up to placement the clocks are ideal and the parasitics
are estimated from placement; from the clock tree on the clocks are
propagated, and from global routing on the parasitics come from the global
routes. These are the flow's own figures, with the flow's constraints
(constraints/flow.sdc); the sign-off figures are in the rows named signoff.
-- means not measured at that stage. The record of each run that decided
something is in the .rst file named in the last column.

===========  =======  =======  =========  ===========  ======  ========  ===  ================  =============
run          RTL      stage    WNS (ps)   TNS (ps)     hold    overflow  DRC  area              record
===========  =======  =======  =========  ===========  ======  ========  ===  ================  =============
place_b      0d68bb9  place    -312.4     -108,914     --      --        --   230.7 x 164.7 um  place_b.rst
place_c      0d68bb9  place    -175.3     -64,729      --      --        --   227.7 x 162.5 um  place_c.rst
place_d      (a)      place    -5.0       -5.0         --      --        --   230.7 x 164.7 um  place_e.rst
place_e      79495ea  place    -0.4       -0.5         --      --        --   230.7 x 164.7 um  place_e.rst
place_f      ec0bf7e  place    +4.6       0            --      --        --   232.0 x 165.8 um  --
cts_a        ec0bf7e  cts      -0.6       -1.6         +6.1    --        --   232.0 x 165.8 um  cts.rst
grt_a        ec0bf7e  groute   -1.4       -3.8         +8.0    0         --   232.0 x 165.8 um  cts.rst
cts_b        ec0bf7e  cts      -0.5       -1.3         +7.7    --        --   232.0 x 165.8 um  cts.rst
grt_b        ec0bf7e  groute   -1.2       -3.3         +7.8    0         --   232.0 x 165.8 um  --
route_b      ec0bf7e  route    -11.6      -32.8        -15.1   0         0    232.0 x 165.8 um  route.rst
signoff_a    ec0bf7e  signoff  -11.6      -32.8 (b)    -22.1   --        0    232.0 x 165.8 um  signoff.rst
eco_a        ec0bf7e  eco      +5.3 (c)   0            +8.0    --        --   232.0 x 165.8 um  eco.rst
place_g      ec0bf7e  place    +3.1       0            --      --        --   232.0 x 165.8 um  closure.rst
cts_c        ec0bf7e  cts      -0.1       -0.1         +17.7   --        --   232.0 x 165.8 um  closure.rst
grt_c        ec0bf7e  groute   +24.8 (d)  0            +15.7   0         --   232.0 x 165.8 um  closure.rst
route_c      ec0bf7e  route    -11.7      -19.3        +8.1    0         0    232.0 x 165.8 um  closure.rst
eco_b        ec0bf7e  eco      +8.5 (c)   0            +8.1    --        234  232.0 x 165.8 um  eco.rst
eco_c        ec0bf7e  eco      +16.9      0            +8.1    --        0    232.0 x 165.8 um  eco.rst
signoff_b    ec0bf7e  signoff  +6.4       0            +8.1    --        0    232.0 x 165.8 um  signoff.rst
release_1.0  ec0bf7e  signoff  +6.4       0            +8.1    --        0    232.0 x 165.8 um  signoff.rst
cts_d        ec0bf7e  cts      -0.5       -0.5         +8.1    --        --   232.0 x 165.8 um  release_1_1.rst
grt_d        ec0bf7e  groute   +33.5 (d)  0            +8.0    0         --   232.0 x 165.8 um  release_1_1.rst
route_d      ec0bf7e  route    +8.0       0            +6.9    0         0    232.0 x 165.8 um  release_1_1.rst
eco_d        ec0bf7e  eco      +8.0       0            +6.9    --        0    232.0 x 165.8 um  release_1_1.rst
signoff_c    ec0bf7e  signoff  +8.0       0            +8.2    --        0    232.0 x 165.8 um  release_1_1.rst
cts_e        ec0bf7e  cts      -0.5       -0.5         +8.1    --        --   232.0 x 165.8 um  release_1_1.rst
grt_e        ec0bf7e  groute   +41.4 (d)  0            +10.7   0         --   232.0 x 165.8 um  release_1_1.rst
cts_f        ec0bf7e  cts      -0.5       -0.5         +9.6    --        --   232.0 x 165.8 um  release_1_1.rst
place_h      ec0bf7e  place    +3.1       0            --      --        --   232.0 x 165.8 um  release_1_1.rst
cts_g        ec0bf7e  cts      -0.5       -0.9         +8.9    --        --   232.0 x 165.8 um  release_1_1.rst
grt_f        ec0bf7e  groute   +41.6 (d)  0            +10.1   0         --   232.0 x 165.8 um  release_1_1.rst
route_e      ec0bf7e  route    +8.3       0            +8.3    0         0    232.0 x 165.8 um  release_1_1.rst
eco_e        ec0bf7e  eco      +8.3       0            +8.3    --        0    232.0 x 165.8 um  release_1_1.rst
signoff_d    ec0bf7e  signoff  +8.3       0            +8.3    --        0    232.0 x 165.8 um  release_1_1.rst
release_1.1  ec0bf7e  signoff  +8.3       0            +8.3    --        0    232.0 x 165.8 um  release_1_1.rst
cts_h        ec0bf7e  cts      -0.5       -0.9         +8.9    --        --   232.0 x 165.8 um  release_1_1.rst
grt_g        ec0bf7e  groute   +41.6 (d)  0            +10.1   0         --   232.0 x 165.8 um  release_1_1.rst
base_1_2     ec0bf7e  signoff  +8.3       0            +8.3    --        0    232.0 x 165.8 um  release_1_2.rst
sat_placed   (e)      eco      +91.9 (d)  0            -35.3   --        --   232.0 x 165.8 um  release_1_2.rst
sat_a        (e)      eco      --         --           --      --        --   232.0 x 165.8 um  saturation_route_trial.rst
sat_b        (e)      eco      +6.6       0            -4.3    --        0    232.0 x 165.8 um  saturation_route_trial.rst
sat_c        (e)      eco      +6.4       0            +8.4    --        0    232.0 x 165.8 um  saturation_route_trial.rst
sat_c_so     (e)      signoff  +6.4       0            +8.4    --        0    232.0 x 165.8 um  release_1_2.rst
sat_d        (e)      eco      +6.3       0            +8.4    --        0    232.0 x 165.8 um  saturation_route_trial.rst
sat_d_so     (e)      signoff  +6.3       0            +8.4    --        0    232.0 x 165.8 um  release_1_2.rst
rel_a        (e)      signoff  +6.3       0            +8.4    --        0    232.0 x 165.8 um  release_1_2.rst
rel_b        (e)      signoff  +6.3       0            +8.4    --        0    232.0 x 165.8 um  release_1_2.rst
===========  =======  =======  =========  ===========  ======  ========  ===  ================  =============

(a) an intermediate version of the update unit's pipelining with the tree of
commit 0d68bb9; it was not committed. place_b also has a study that repaired
its global placement with SLVT allowed (WNS -173.7 ps, TNS -62,604 ps, 3.5%
SLVT), recorded in place_b.rst.

(b) the sign-off counts 6 setup endpoints, 32.8 ps in all; its hold figure
is the worst over SS, TT and FF (-22.1 ps at SS). The route_b figures are the
flow's own extraction of the routed database.

(c) after repair on extracted wires, before rerouting; the detailed routing
of eco_a did not converge and was stopped.

(d) on the global-route estimate with the M2 to M7 RC scaled by 0.75 (C)
and 0.82 (R) (runs/correlation.rst). From cts_c on, the hold figure is the
worst of SS, TT and FF, which the flow now times together; it is at FF in
every row. eco_b's detailed routing ended with 234 violations and the stage
failed; eco_c swaps cells only and changes no wire. place_g to eco_c are the
stages of run signoff_b, one make signoff from an empty build folder.

cts_d to signoff_c are the first run of the release 1.1 flow, from release
1.0's stitched database; its sign-off failed on one port register's skew
(runs/release_1_1.rst). The clock-tree trials tree_a to tree_j, read before
repair, are in the same record, and the correlation of route_d in
correlation.rst. cts_e and grt_e are the flow of commit d5adfe9 through
global routing, not yet routed. cts_f is the clock-tree stage of commit
68da7cf on the same stitched database. place_h, cts_g, grt_f and the rows
after them are the stages of run signoff_d, one make signoff RECORD=1 from an
empty build folder on the flow of commit 95ccb7a; route_e's figures are the
flow's own extraction, read at the start of the ECO, which changed nothing.
signoff_d is release 1.1 (release_1.1), and runs/signoff_d_excerpt.txt holds
excerpts of its log and sign-off report. cts_h and grt_g are the flow after
the release (hold delay kept off wout_ready's shared nets) on signoff_d's
stitched database, through global routing only. base_1_2 is the sign-off of
the base configuration at the base of release 1.2 (commit ab535e0, which took
that change out of the base flow again), without --record, on the database
that make at that commit finds up to date; runs/base_1_2_excerpt.txt holds its
log. sat_placed is release 1.2's ECO stage on that database, stopped
before routing, and sat_a the same stage through its routing, stopped in
its second of eight boxes; (e) is release 1.1's RTL with eco/saturation.patch,
and their figures are the stage's own on global-route parasitics. sat_b is
the ECO's placement, whole-die routing and final stage as in commit b8f206c but
with the earlier hold margin of 8 ps, with the flow's own extraction; its DRC column is
the router's count. sat_c is the same at commit b8f206c (hold margin 25 ps),
as make ran it, and sat_c_so its sign-off without --record (SIGNOFF FAIL on
two slew pins and the missing record row). sat_d is make at commit 894908f,
which stitches the new flops into short chain links, and sat_d_so its
sign-off with --record (SIGNOFF PASS fulmar_rzf_eco, 29 passed), which
wrote the ECO configuration's rows of runs/signoff.csv. rel_a and rel_b
are release 1.2's release runs, each one make signoff RECORD=1 from an
empty build folder, at commits ad893eb (SIGNOFF FAIL on the reset crossing
in the shift mode, both configurations) and 6daaec3; their rows give the
ECO configuration's sign-off figures, and rel_b's --record renewed
runs/signoff.csv for both configurations.

place.png is the layout picture of place_e, place_units.png that of place_g
coloured by unit, final.png that of eco_c (release 1.0) and final_1_1.png
that of signoff_d's final database (release 1.1), fill left out.
