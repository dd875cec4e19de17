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

Function of the patched design (run fn_final)
---------------------------------------------

``signoff run signoff/fulmar_rzf_eco.toml --only design,bench,coverage,mutants``
on the copy that eco/saturation.patch makes::

    PASS  design       14 of 14 items passed
    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed

Every run of the bench reads SATURATION after every job and compares it with
the model's bits for the job's subbands. The run saturation clamps each
point in a subband of the vectors, follows a clamping job with a clean one,
writes SUBBANDS while a clamping subband is in flight, resets the core and
then the cfg side with flags set, reads 0x000C in the first cycle after each
reset and writes to it. Coverage is 99.9% of lines (1,078 of 1,079) and
99.5% of branches (422 of 424), the same points as release 1.1 left. Of the
mutants 29 of 30 and 17 of 20 in control logic were caught. The first run
left survivor 10 (the real part of the N4 flag stuck at 0), which subbands
with purely real channels now catch. Survivors 23, 97, 102 and 109 are
release 1.1's 19, 97, 102 and 109, moved by the patch, in logic that the
ECO does not touch (runs/mutants.rst).

The bench has 16.8 s of simulation against the 15 s of the design
description, as release 1.1 had 16.4 s.

Weaknesses that no test shows, found on broken copies of the RTL:

- no legal input found clamps only the imaginary part of x, p or r, so a
  lost imaginary-part flag of N3, N4 or N5 goes unseen;
- no vector lands a rounded value exactly on a range's end, so a detector
  that drops the lane's rounding carry, or takes the wrong rounding of a
  negative s, goes unseen;
- the bench waits four cycles after the last beat before it reads, so a bit
  that arrives a cycle or two late is not caught;
- a bit is required only for subbands whose last beat came before a STATUS
  read, which can require fewer bits than the specification promises.

The new logic
-------------

The three new modules of the patched RTL, wrapped with the taps that
flow/saturation_taps.tcl finds on release 1.1's final database (404 tap
bits: 62 register taps in each lane, 119 in the update unit and 20 in the
register block, the clock-gate enables, the nearest copy of the core reset
in its buffer tree, and the old D nets of core_rdata[5:0]), map to 311
cells: 18 DFFHQNx1 flops under the full synthesis's register names and 293
gates. The full synthesis of the patched RTL took 312 s and has 15,311
flops, release 1.1's 15,293 and the 18 new ones.
