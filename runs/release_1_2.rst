Release 1.2: the SATURATION ECO
===============================

Release 1.2 adds the SATURATION register to release 1.1's routed database
as a functional ECO (implementation guide, section Functional ECO of release
1.2). This record keeps the runs that build it.

Base: release 1.1 at the base of release 1.2 (run base_1_2)
-----------------------------------------------------------

Commit ab535e0 took the hold-repair change for wout_ready (commit 1e61a7f,
runs cts_h and grt_g) out of the base flow again, so that flow/cts.tcl,
flow/global_route.tcl and flow/hold.tcl equal release 1.1's. Every stage
digest of run signoff_d then matches the sources, and make finds signoff_d's
build up to date: ``make build/flow/final.gds`` on a copy of it ran no stage
(the GDS was streamed again, identical but for its date stamp).

The base configuration was signed off on that build without --record, so
that its record check judged it against the figures that signoff_d wrote to
runs/signoff.csv::

    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=85.949 period_ns=1.0172 setup_slack_ns=0.008314 hold_slack_ns=0.00834 ...
    SIGNOFF PASS fulmar_rzf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 3,267 s beside other work. Its log is runs/base_1_2_excerpt.txt.
Lock and record passed here because the run stood in the project folder,
where signoff_d's clone did not.
