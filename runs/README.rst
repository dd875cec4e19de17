Runs
====

Each row is one run of the flow on the full-size design, at the slow corner
(SS, 0.63 V, 100 C) in functional mode, with the 5% derate, 30 ps of setup
uncertainty, ideal clocks and placement parasitics estimated from the wire RC
of the layers that carry the nets. No run has reached clock tree synthesis or
routing yet, so hold, routing overflow and the DRC count are not measured
(shown as --). The record of each run that decided something is in the .rst
file named in the last column.

=========  =======  ======  =========  ===========  ====  ========  ===  ================  =============
run        RTL      stage   WNS (ps)   TNS (ps)     hold  overflow  DRC  area              record
=========  =======  ======  =========  ===========  ====  ========  ===  ================  =============
place_b    0d68bb9  place   -312.4     -108,914     --    --        --   230.7 x 164.7 um  place_b.rst
place_c    0d68bb9  place   -175.3     -64,729      --    --        --   227.7 x 162.5 um  place_c.rst
place_d    (a)      place   -5.0       -5.0         --    --        --   230.7 x 164.7 um  place_e.rst
place_e    79495ea  place   -0.4       -0.5         --    --        --   230.7 x 164.7 um  place_e.rst
=========  =======  ======  =========  ===========  ====  ========  ===  ================  =============

(a) an intermediate version of the update unit's pipelining with the tree of
commit 0d68bb9; it was not committed. place_b also has a study that repaired
its global placement with SLVT allowed (WNS -173.7 ps, TNS -62,604 ps, 3.5%
SLVT), recorded in place_b.rst.

place.png is the layout picture of place_e.
