mutants: surviving mutants of the sign-off mutation check
=========================================================

The mutation check (``signoff run signoff/fulmar_rzf.toml --only mutants``) leaves
five survivors on the current RTL. Each was applied by hand to a copy of
``rtl/`` in a scratch folder and run against the unchanged bench. None of them changes
anything at the ports for the stimulus that the bench applies, and for four of
them the RTL shows that no legal stimulus can. For survivor 16 no stimulus was
found, and a bound and a wide search show why it is out of reach, but this is
not a complete proof. No testbench or vector file was changed, so the bench
runs and their time are as before.

========  =========================================================================================  =======================================
survivor  change                                                                                     verdict
========  =========================================================================================  =======================================
16        bit 32 of the N4 difference for ``ra_up_re`` stuck at 0 (``rzf_update.sv:860``)            not reached; bound and search, no proof
19        hold input of ``res_cap[2]`` inverted (``rzf_update.sv:1044``)                             cannot reach the ports
97        lane 3 weight queue never shifts (``rzf_wout.sv:112``)                                     cannot reach the ports
102       ``sol_bc`` stuck at 1 (``rzf_update.sv:949``)                                              cannot reach the ports
109       ``dir_ce`` next value stuck at 1 (block at ``rzf_update.sv:952``, expression on line 960)  cannot reach the ports
========  =========================================================================================  =======================================

How the survivors were probed
-----------------------------

Each mutant is a copy of ``rtl/`` with one edit (``m16``, ``m19``, ``m97``, ``m102``,
``m109``). ``m19b`` inverts the data input of ``res_cap[2]`` instead of the hold
input, as a control. The copies were built with the bench's own Verilator
options by ``build_probe.sh``, with ``--no-assert`` for the mutants so that the
design's own assertions do not stand in for the bench. ``chk`` is the
unmutated RTL with two added probe assertions in ``rzf_wout`` (the four lanes
give ``w_valid`` together, and no lane queue holds more than one weight).
``porttrace.sv`` is bound into the bench and logs every change of ``chin_ready``,
``wout_valid`` and ``wout_data`` with its core cycle, and every ``reg_ack`` with its
``reg_rdata``. ``trace_runs.sh`` runs the nine bench runs of ``design.json`` with the
trace on.
Only the bench binary is kept in each ``obj`` folder, and ``build_probe.sh DIR``
(with ``EXTRA=--no-assert`` and ``PROBE=$PWD/porttrace.sv`` as needed) rebuilds
one.

Results (the probe scripts, builds and traces were scratch work and are not
kept in the repository):

- The bench passes all nine runs on ``m19``, ``m97``, ``m102`` and ``m109``, and the
  two runs tried on ``m16`` (workload and corner_b). ``m19b`` fails all nine, so
  the mutation of survivor 19 is the hold input.
- The port traces of ``m19``, ``m97``, ``m102`` and ``m109`` match ``chk`` exactly in
  all nine runs (core-side changes to the cycle, register replies in order
  and value). The register reply cycles were compared without the cycle
  count, because a cfg edge and a core edge can fall in the same time step.
- The probe assertions of ``chk`` held in all nine runs. Lowering the queue
  limit to 0 (``chkbad``) makes the assertion fire in the first mapping slot,
  so the probe does fire when its condition fails.
- The design's own capture assertions (``rzf_update.sv:1095`` to ``1105``) held
  in every run of the unmutated RTL, in ``bench0`` and in the probe builds.

Survivor 19: `res_cap[2]` hold input inverted
---------------------------------------------

With the hold input inverted, ``res_cap[2]`` toggles at every edge at which
``res_rd2`` is low and is loaded normally otherwise. ``res_cap`` has one reader,
``r_in`` (``rzf_update.sv:784``), which ``o_r`` takes at every edge (line 801). The
value of ``o_r`` is used only when ``mul_v`` came from ``a_v[2]`` with ``upd_read``
set (lines 777, 801 to 841, 880, 911 and 920). The assertion at line 1103
requires ``res_rd3 == (a_v[2] && upd_read)``, and ``res_rd3`` is ``res_rd2`` one
edge later (line 1031). So whenever ``o_r`` takes a value that is used,
``res_cap`` was loaded at the previous edge and has not yet been through its
hold path. Every other value of ``res_cap`` is either replaced by ``unit_element``
(``upd_read`` low) or feeds pipeline registers whose valid bits are low. Capture
and use are on the same gated clock, so a freeze cannot put a hold edge
between them.

Survivor 97: lane 3 queue never shifts
--------------------------------------

The shift ``hold_data[l][0] <= hold_data[l][1]`` matters only when a lane's
queue holds two weights at a pop. Every lane has the same ``ctl_*``, ``ready_q``
and ``rst`` inputs (``fulmar_rzf.sv:166`` to ``184``), so the four lanes give
``w_valid`` in the same cycle, and each lane gives one weight every 16 lane
counts (one antenna a weight in mapping). When the four lanes push at an
edge, pair 0 is emitted at the next edge and pair 1 one edge later
(``rzf_wout.sv:86`` to ``107``), and ``emit`` does not depend on ``wout_ready``. A
queue therefore holds at most one weight, and the next push, at least 16
cycles later, writes entry 0 (line 115). A shift with one entry only moves
the unused entry 1 into an entry that has just been emitted. The ``chk`` probe
confirms both facts in all nine runs. A core reset clears the lanes, the
pipeline stages and the queues at the same edge, so it keeps them in step.

Survivor 102: `sol_bc` stuck at 1
---------------------------------

``sol_bc`` feeds only ``sol_ce`` (line 962) and an assertion. With it stuck at 1
the solution SRAM is enabled in every cycle after reset. ``we_in`` and the
address mux (lines 963 and 978 to 983) are unchanged, and a read never
changes the memory, so every write and every read that the unmutated RTL
makes happens in the same cycle, at the same address and with the same
result. The only difference is extra reads at ``bc_addr``, which reload
``sol_cap`` at edges at which it is not used. Its two readers, ``x_in`` (line
783) and the broadcast register (line 1073), use ``sol_cap`` exactly one edge
after a requested read was captured (assertion at line 1099). The capture at
that edge comes from the requested read in both designs, because the extra
reads fall only in cycles in which neither ``sol_rd`` nor ``sol_wr`` is set.

Survivor 109: `dir_ce` stuck at 1
---------------------------------

The same argument holds for the direction SRAM. ``dir_we`` and ``dir_addr``
(lines 961 and 970 to 976) are unchanged, and the readers of ``dir_cap``, the
prefetch into ``pbuf`` (line 446) and the broadcast register (line 1070), use it
one edge after a requested read (assertion at line 1095). In iteration 0 the
prefetch writes ``unit_element`` and does not read ``dir_cap``.

Survivor 16: bit 32 of the N4 difference stuck at 0
---------------------------------------------------

The 39-bit difference at line 860 is ``2^10 r + 512 - α s``. Its magnitude is
below 2^37 (``ms_re`` is the 38-bit product of an 18-bit α and a 19-bit s), so
it never wraps. ``ra_up_re`` is used only when ``ra_down_re`` is not negative
(line 880), and then the difference is not negative either. Clearing bit 32
then changes the result only when ``ra_up_re`` is in [2^22, 2^22 + 2^15), that
is when r' = r - α s before saturation lies in [256, 258) in Q2.14 units.
Every other value saturates to 0x7fff in both designs or is equal in both.
Iteration 3's r' is never read (Algorithm section of the specification), so
the window must be hit in iteration 0, 1 or 2. The bench's cases reach at
most 2.11 there (corner_c).

Reaching the window needs α s ≤ -254, because |r| < 2. A bound limits this.
With q the narrowed H^H p, d ≥ ‖q‖² + λ‖p‖², |s_l| ≤ sqrt(‖h_l‖² + λ) sqrt(d)
and α ≤ min(16, ρ/d), so α |s_l| ≤ 4 sqrt(‖h_l‖² + λ) sqrt(ρ) ≤ 46 sqrt(ρ).
The window therefore needs ρ ≥ 31.5, a residual with about four layers at
±2 ± 2j, together with a direction whose q lies along one full-scale row and
whose d is close to ρ/16.

- Iteration 0 starts from r = e_k, so α s_l = A_lk / (‖h_k‖² + λ), with α
  clamped at 16 when that denominator is below 1/16. Either way
  |α s_l| ≤ 4 ‖h_l‖ ≤ 45.
- In iteration 1 the clamps of p_k and β leave a large component of q along
  row k, and with q unsaturated this gives α |s_l| below about 90.
- Iteration 2 was searched. A float model of the block's CG with every
  saturation and clamp (it agrees with the bit-exact model to within rounding)
  was maximized from random starts with 3 to 16 layers, with λ free, and by
  adding layers one at a time to the best design. The best three-layer design
  reaches 177 (177.2 bit-exact) and sits exactly on the bound with ρ = 16,
  two partner layers saturated in both parts. Adding up to 13 more layers
  raised it to 203 in float (ρ about 20). Searches in the bit-exact model
  over random, low-rank, twin-row and orthogonal-basis channels reached at
  most 109.
- A design with four saturated partner layers was worked through by hand.
  The condition that their q cancels and the α ≤ 16 clamp of iteration 1
  require incompatible sizes of one free parameter (about 1e-4 against at
  least 1e-2), so that family cannot reach ρ = 32 with the alignment.

No stimulus reached the window, and the largest value found is 203 of the
254 needed. This is strong evidence that survivor 16 cannot reach the ports,
but it is not a proof over all channels and λ, so survivor 16 stays on the
pending list.

Runs
----

==========================================  =========================================================================  ==============================================================
run                                         folder                                                                     result
==========================================  =========================================================================  ==============================================================
lock, design, bench on the unchanged bench  ``bench0``                                                                 pass, 9 runs, bench 65 s, FIGURE lanes 4, subband_cycles 37024
mutation check                              ``run1``                                                                   pass, the same five survivors (16, 19, 97, 102, 109)
probe builds, nine runs each                ``m16`` (2 runs), ``m19``, ``m19b``, ``m97``, ``m102``, ``m109``, ``chk``  as above
==========================================  =========================================================================  ==============================================================

``run1`` took 710 s, longer than usual, because two search processes of this
study ran beside it for part of the time.
