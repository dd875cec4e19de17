eco_a: timing ECO on the routed database (stopped)
==================================================

Inputs: route_b's routed database (build/flow/10_route.odb), flow/eco.tcl,
8 threads for repair and 12 for routing. The stage extracts the wires with
the platform's rules, gives every tie load its own tie cell, repairs slew,
setup and hold, takes the wires off the nets of every new, moved or resized
cell, routes those nets again globally and in detail, and fills again.

The repair did what it was meant to::

    eco: start: WNS -11.6 ps, TNS -32.8 ps at slow, hold WNS -15.1 ps, TNS -999.4 ps at fast
    [INFO RSZ-0042] Inserted 74 tie TIELOx1_ASAP7_75t_L instances.
    [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 620 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 854 hold buffers.
    eco: 1926 cells new, moved or resized, 3084 nets to route again

The repair's last row read setup WNS +5.3 ps and hold WNS +8.0 ps on the
extracted wires, before rerouting.

Detailed routing did not converge. Its first pass ran clean to 20% of the
die and then reported a million violations, with the router's memory at 42
GB of the machine's 47::

    Completing 20% with 0 violations.
    elapsed time = 00:02:56, memory = 36782.28 (MB).
    Completing 30% with 1184762 violations.
    Completing 60% with 1900084 violations.

The run was stopped there. A first attempt, beside the sign-off run, had
been stopped by the kernel's memory limit in the same step. The cause of the
violations has not been traced; a likely one is that the untouched nets keep
their wires but have no route guides after the database is read again, so
that the router takes their wires for off-guide routing.

The stage stays in flow/eco.tcl (make eco), off the path to the final views,
so that make rebuilds the database that run signoff_a judged.
