route_b: detailed routing of the frozen design
==============================================

Inputs: global-route database of run grt_b (WNS -1.2 ps, TNS -3.3 ps at SS,
hold +7.8 ps at FF, no overflow; layer usage M2 43%, M3 33%, M4 16%, M5 to
M7 under 4%). Fill and decap cells of both Vt flavours are placed before
routing, so that the router sees them. Detailed routing on M2 to M7 with 12
threads.

The first attempt stopped in filler placement, because the fill list had
only LVT cells::

    [ERROR DPL-0050] No fillers found for SLVTN.

The fill list now holds the SLVT fillers and decaps as well. The next
stopped at the router's arguments (DRT-0509, the layer range now comes from
set_routing_layers alone). The run that landed::

    [INFO DPL-0001] Placed 159028 filler instances.
    [INFO DRT-0199]   Number of violations = 26931.
    [INFO DRT-0199]   Number of violations = 2437.
    [INFO DRT-0199]   Number of violations = 1089.
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 11:16:59, elapsed time = 01:05:44, memory = 34750.95 (MB), peak = 38819.83 (MB)
    [INFO ANT-0002] Found 0 net violations.
    Design area 20721 um^2 56% utilization.
    stage route: 4726.53 s elapsed, 39751504 kB peak

Wire length 553,509 um with 1,192,979 vias: M2 184,340 um, M3 238,888 um,
M4 105,527 um, M5 13,475 um, M6 11,126 um, M7 588 um, nothing on M1, M8 or
M9 (after the first optimization pass; the later passes changed the total by
0.1%).

What this does not show
-----------------------

The router's own count is not the sign-off's DRC. ASAP7's LEFs carry no
antenna rules, so check_antennas cannot flag anything. The router's peak of
39 GB is most of this machine's 47 GB, so nothing else heavy can run beside
it.
