fulmar-rzf specification
========================

fulmar-rzf is one slice of a downlink precoder for a 64T64R radio unit. For each
4-PRB subband it takes a 16-layer by 64-antenna channel estimate H and returns
the 64 x 16 regularized zero-forcing weights

    W = H^H (H H^H + λI)^-1

one column at a time, by conjugate gradients (CG) and without forming an
inverse. Six slices cover one 100 MHz carrier. The block is hardened on ASAP7
as one flat block at 983.04 MHz (eight times the 122.88 MHz sample rate) and
signed off at the SS corner (0.63 V, 100 C). The level, the top module and the
sign-off configuration are all named ``fulmar_rzf``.

What is seen at the ports and registers is specified in the interface
specification (doc/interface.rst). This document covers the function, the
number formats, the units, the schedule, the memories, the clocks and the
floorplan.

Algorithm
---------

For each layer k the block solves A x_k = e_k with A = H H^H + λI, starting from
x = 0, r = p = e_k and ρ = 1, in exactly four CG iterations. Column k of W is
then H^H x_k.

========  ==========================  ==========================================================
step      runs on                     operation
========  ==========================  ==========================================================
phase 1   lanes                       q = H^H p, narrowed to Q2.14
phase 2   lanes, adder tree, update   s = H q + λp, narrowed to Q9.10
update    update unit, reciprocal     d = Re(p^H s), α = ρ / d, x += αp, r -= αs,
                                      ρ' = r^H r, β = ρ' / ρ, p = r + βp, ρ = ρ'
mapping   lanes                       w_k = H^H x_k, narrowed to Q2.14
========  ==========================  ==========================================================

α is 0 when d is not above 0, and β is 0 when ρ is 0. The reciprocal is not
started in either case, so an all-zero channel, a zero layer or λ = 0 gives a
defined result. The last iteration's r, p and ρ updates are computed and
written like the others but never read.

Number formats
--------------

A format Qm.n is a two's-complement number with m integer bits (sign
included) and n fraction bits. Un.m is unsigned. A complex value is a pair of
equal formats, the real part in the lower half of its word.

=================  ========  =====  ====================================================
quantity           format    bits   note
=================  ========  =====  ====================================================
H (channel)        Q1.11     12     per part, from channel-in
p, r, x, q, w      Q2.14     16     per part
s                  Q9.10     19     per part; wider range, because A can exceed 2
λ                  U2.14     16     LAMBDA[15:0]
d = Re(p^H s)      Q16.24    40     exact
ρ = r^H r          U12.28    40     exact, at most 2^35 as an integer; 1.0 at the start
α, β               U4.14     18     quotients
accumulators       --        40     per part, at 2^-25 (lanes) or 2^-28 (update)
=================  ========  =====  ====================================================

Every sum is exact in 40 bits up to its narrowing, so the order of addition
never changes a result. Every narrowing rounds to nearest with ties away from
zero and then saturates to the target format.

Narrowing rule
~~~~~~~~~~~~~~

For an integer v and a shift n > 0::

    round(v, n) = (v + 2^(n-1)) >> n          if v >= 0
                = -((-v + 2^(n-1)) >> n)      if v <  0

where >> is a shift on a non-negative integer. The result is then clamped to
the target's range ([-2^15, 2^15 - 1] for Q2.14, [-2^18, 2^18 - 1] for Q9.10).
Each part of a complex value is narrowed alone.

Narrowing points
~~~~~~~~~~~~~~~~

All quantities below are integers at the stated scale.

====  ============================  ========================================================  ==========  =====  ========
id    result                        exact value before narrowing                              scale       shift  target
====  ============================  ========================================================  ==========  =====  ========
N1    q[a] (phase 1)                Σ_l conj(H[l][a]) p[l]                                    2^-25       11     Q2.14
N2    s[l] (phase 2)                8 Σ_a H[l][a] q[a] + λ p[l]                               2^-28       18     Q9.10
N3    x'[l]                         2^14 x[l] + α p[l]                                        2^-28       14     Q2.14
N4    r'[l]                         2^10 r[l] - α s[l]                                        2^-24       10     Q2.14
N5    p'[l]                         2^14 r'[l] + β p[l]                                       2^-28       14     Q2.14
N6    w_k[a] (mapping)              Σ_l conj(H[l][a]) x_k[l]                                  2^-25       11     Q2.14
====  ============================  ========================================================  ==========  =====  ========

In N2 the factor 8 aligns the lane sum (2^-25) with λp (2^-28). The exact
products are, per part, conj(H) v = (Hr vr + Hi vi) + j (Hr vi - Hi vr) and
H v = (Hr vr - Hi vi) + j (Hr vi + Hi vr).

d and ρ' are exact::

    d  = Σ_l (p_re[l] s_re[l] + p_im[l] s_im[l])        at 2^-24
    ρ' = Σ_l (r'_re[l]^2 + r'_im[l]^2)                  at 2^-28

Quotients
~~~~~~~~~

Both quotients use one rule. For a numerator N >= 0 and a denominator D > 0,
both integers, with e = floor(log2 D)::

    R = (floor(2^(e+18) / D) + 1) >> 1                   18 bits, 2^16 <= R <= 2^17
    quot(N, D, k) = min(2^18 - 1, (N R + 2^(e+k-1)) >> (e+k))

R is the reciprocal of D as an 18-bit mantissa normalized to (1/2, 1], with
the shift e. It is computed by the iterative reciprocal, one quotient bit a
cycle, and never by a table.

==========  =================================  ==================================
quotient    value                              rule
==========  =================================  ==================================
α           ρ / d at U4.14                     d > 0 ? quot(ρ, d, 7) : 0
β           ρ' / ρ at U4.14                    ρ > 0 ? quot(ρ', ρ, 3) : 0
==========  =================================  ==================================

k follows from the scales, with 1/D taken as R 2^-(e+17). ρ is at 2^-28, d at
2^-24 and α at 2^-14, so α = 2^10 ρ / d = ρ R 2^-(e+7). ρ' and ρ share a
scale, so β = 2^14 ρ' / ρ = ρ' R 2^-(e+3).

Iteration 0 starts from x = 0, r = p = e_k (16384 in the real part of element
k) and ρ = 2^28.

Operating range
~~~~~~~~~~~~~~~

The vectors are Q2.14, so x = A^-1 e_k must stay below 2 in every part. That
holds when the smallest eigenvalue of A is above about 0.5, for example for a
channel with 0.125 rms per part (rows of norm about 1.4) and λ of 0.05 or more.
A weak channel at a small λ saturates x (N3), and a strong, correlated one
saturates q (N1). The result is then still defined and bit-exact against the
reference model, but it is no longer the zero-forcing solution. The reference
model counts every saturation and compares its weights with a floating-point
solve of the same four CG iterations.

Clamps
~~~~~~

A narrowing point clamps when its rounded value lies outside the target's
range. A rounded value exactly on the range's end is not a clamp. The
SATURATION register records which points have clamped (interface
specification, section SATURATION). The reference model counts the clamps of
each point for every subband and reports them as the same bits, bit n-1 for
Nn, and the vectors carry these bits for each subband.

Every point can be clamped by a legal input (H in Q1.11 per part, λ in
U2.14), so no bound rules one out. The table gives, per part, the bound that
the formats allow before narrowing, and the kind of input that clamps each
point, with a subband of the vectors that does.

====  ===========  ==================================================================  ========================
id    bound        inputs that clamp it                                                 vector subband
====  ===========  ==================================================================  ========================
N1    64           layers whose rows are aligned at high amplitude, so that q sums     saturation 0 and 4,
                   them in phase; never in iteration 0                                 corner_c 0
N2    264          q near its limits in both parts on most antennas, against a         saturation 0, corner_c 0
                   full-scale row; in practice only after N1 has clamped
N3    34           a small eigenvalue of A, as for a weak channel at a small λ         saturation 2 (alone)
N4    4,098        a residual that grows over the first iterations, as for a few       saturation 3
                   layers with equal rows and λ well below their power
N5    34           β near or above 1, as for a zero channel at λ = 0                   corner_a 0
N6    64           a large x along the rows, as for layers that share one row at a     saturation 5, corner_c 1
                   small λ
====  ===========  ==================================================================  ========================

The bounds follow from the formats. Each part of H lies in [-1, 1), and p, r, x
and q lie in [-2, 2), so N1 and N6 sum 16 products of at most 4, and N2 sums
64 products of at most 4 plus λp below 8. α and β are below 16 and s lies in
[-256, 256), so N3 and N5 are below 2 + 16 x 2 and N4 below 2 + 16 x 256.

N1 cannot clamp in iteration 0, where p = e_k and q[a] = conj(H[k][a]) has
parts within [-1, 1]. N2 is the only point whose bound is close to its range
(256). Its real part from H q is at most 2^36 - 2^20 at 2^-28, below the
2^36 - 2^17 that rounds past the range, so it clamps only with the help of
λp. Its imaginary part reaches 2^36 when H = -1 - j and q = -2 - 2j on all
64 antennas, which rounds to 2^18 and clamps at λ = 0. Either way the lane
sum must average more than 3.87 of its largest 4 per antenna, so N2 clamps
only when q sits at or near its limits. In the vectors N2 never clamps
without N1.

Examples of each kind:

- N3: with every part of H at ±4 LSB and λ = 0.25, A is close to 0.25 I and
  x of iteration 0 is 4 e_k, twice the range of Q2.14. r and p stay small, so
  N3 is the only point that clamps.
- N4: with five layers of constant real rows at ±1 on every antenna and λ
  just below 4, CG's residual grows over the first iterations until parts
  of r leave Q2.14.
- N5: with H = 0 and λ = 0, d is 0 and α is 0, so r stays e_k, β is 1 and p
  doubles to 2.0 in iteration 0.
- N6: with five layers that share one row of ±0.5 and λ = 16 LSB, A is
  nearly singular, x reaches its limits (N3 and N4 clamp too) and H^H x
  passes 2 on some weights.

No point clamps for random channels of 0.125 rms per part with λ from 0.05,
which the vectors workload, stalls and lambda_pair cover. The vector
generator stops with an error if one of their subbands clamps.

Units
-----

==================  ================  ==================================================================
unit                module            function
==================  ================  ==================================================================
lane (x 4)          ``rzf_lane``      one complex MAC a cycle on its own 16 antennas, its channel SRAM,
                                      a 16-entry q store and a channel write buffer
adder tree          ``rzf_tree``      sums the four lanes' phase-2 partial sums, pipelined
update unit         ``rzf_update``    λp, d, the x, r and p updates, ρ, the three vector SRAMs and the
                                      broadcast register
reciprocal          ``rzf_recip``     R and the quotient for α and β
sequencer           ``rzf_seq``       slots, phases, lane control, update windows and subband start
channel-in          ``rzf_chin``      channel-in port, job count and channel SRAM write scheduling
weight-out          ``rzf_wout``      weight assembly, skid buffer, output port and the registered ready
registers           ``rzf_regs``      register port on cfg_clk and its crossing into core_clk, and the
                                      SATURATION flags (``rzf_saturation``)
==================  ================  ==================================================================

SRAMs, clock gates and synchronizers sit behind the wrappers
``rzf_sram_256x64``, ``rzf_sram_256x32``, ``rzf_clock_gate``, ``rzf_sync`` and
``rzf_reset_sync``. The lane count is the parameter ``LANES`` in ``rzf_pkg``,
and it is 4.

Lane count
~~~~~~~~~~

Only four lanes fit the memories and the cycle budget. Three lanes would need
22 antennas a lane, which is 176 words a half and 352 for two subbands in a
256-word SRAM, and 50,688 cycles a subband against the 50,000 allowed. Five
lanes would need 13 antennas a lane, an eighth SRAM, and 29,952 cycles against
30,000, which leaves no room for the pipeline fill and the final update.
``rzf_pkg`` checks at elaboration that 64 / LANES antennas fill at most 128
words a half.

Lane
~~~~

A lane multiplies a 12-bit channel element by a 16-bit vector element each
cycle in a pipelined complex multiplier and accumulates in 40 bits per part.
The accumulate, with its enable and clear, closes as a single-cycle loop.

Phase 1 runs antenna by antenna. For local antenna a (0 to 15) the 16
broadcast elements p[l] arrive one a cycle, and after 16 cycles q[a] is
narrowed (N1) into the q store. Phase 2 runs by layer pair. For m = 0 to 7
and each local antenna a, the lane reads q[a] from its store and takes
H[2m][a] and then H[2m+1][a] into two alternating accumulators. At the end of
each sweep of 16 antennas it hands both partial sums to the tree. Mapping
runs like phase 1 with x_k on the broadcast and sends each narrowed w_k[a]
(N6) to weight-out.

The last q written in phase 1 is first read 30 cycles into phase 2, which
covers the multiplier latency, so the phases run back to back.

Update unit and reciprocal
~~~~~~~~~~~~~~~~~~~~~~~~~~

The update unit takes the s pairs from the tree, adds λp (N2) and accumulates
d as they arrive. It keeps p and s of a layer in 16-entry buffers, two banks
each, selected by slot parity, so that one layer's update runs while the next
layer's s pairs arrive. It also holds ρ of every layer. When d of a layer is
complete it starts the reciprocal for α, then updates x and r (N3, N4) and
accumulates ρ', starts the reciprocal for β and updates p (N5). In iteration 0
it uses x = 0, r = p = e_k and ρ = 2^28 instead of reading the SRAMs, so the
vector SRAMs need no initialization.

Sequencer
~~~~~~~~~

The sequencer steps through the slots of a subband, drives every lane's
control, requests the broadcast reads and opens the update windows. It starts
a subband when channel-in reports one loaded, and reports idle when the last
mapping slot has been issued.

Freeze
~~~~~~

``rzf_wout`` registers the wout_ready pin (ready_q). Each frozen unit (every
lane, the tree, the update unit, the reciprocal and the sequencer) has its own
freeze register, which takes the inverse of ready_q at every edge, and clock
gates whose enable is the inverse of the freeze register, forced on during
reset. Every register and SRAM of the unit sits behind these gates. A low
ready at edge t is seen as ready_q low after t and as freeze after t + 1, and
the gated clocks skip edge t + 2 and every following edge until ready returns.
All frozen units stop and restart at the same edge.

Channel-in, weight-out and the core side of the registers are never frozen.
Every event that they send to a frozen unit is held as a level until the
frozen unit takes it at an edge at which it is clocked. Every event that a
frozen unit sends to them is a pulse qualified by the unit's clocked state
in the previous cycle, so that a held output register is never counted
twice.

Schedule
--------

A slot is one layer's phase 1 and phase 2, 512 cycles at four lanes. Slot
n = 16i + k serves layer k in iteration i. The 16 layers run round robin
within each iteration, so a layer's update has 15 slots before its next
phase 1 and the lanes never wait for it.

=====================  =========================  ===============================
interval               cycles from subband start  work
=====================  =========================  ===============================
slot n, phase 1        512n to 512n + 255         q = H^H p_k
slot n, phase 2        512n + 256 to 512n + 511   s = H q; update window
final update window    32,768 to 32,768 + U - 1   update of slot 63
mapping slot k         32,768 + U + 256k, 256     w_k = H^H x_k
=====================  =========================  ===============================

Cycle 0 of a subband is the cycle after its last channel beat (beat 511) is
taken. U, the final update window, is given in ``rzf_pkg``
(``FINAL_WINDOW``) and is at most 256.

Update windows
~~~~~~~~~~~~~~

The s pairs of slot n reach the update unit during its phase 2 and, for the
last pair, a few cycles into slot n + 1. The update unit uses the vector SRAMs
only during phase-2 windows and the final window. In the phase-2 window of slot
n + 1 it prefetches p of slot n + 1 and performs the update of slot n.

SRAM use in a slot
~~~~~~~~~~~~~~~~~~

=====================  ==========================  ===========================  ====================  ====================
interval               channel SRAMs               direction                    residual              solution
=====================  ==========================  ===========================  ====================  ====================
phase 1                lane read at even cycles;   broadcast read every cycle   --                    --
                       channel write otherwise     (not in iteration 0)
phase 2                as in phase 1               update: 16 prefetch reads    update: 16 reads,     update: 16 reads,
                                                   and 16 writes                16 writes             16 writes
final window           channel write               update                       update                update
mapping                as in phase 1               --                           --                    broadcast read every
                                                                                                      cycle
idle                   channel write               --                           --                    --
=====================  ==========================  ===========================  ====================  ====================

At most one requester uses an SRAM in a cycle. A lane reads one channel word
every other cycle, because a word holds two elements, and captures rd_out at
the next edge. A channel write takes a cycle in which the lane neither reads
nor is frozen.

Cycle budget
~~~~~~~~~~~~

A subband takes 64 compute slots of 512 cycles, the final window U and 16
mapping slots of 256 cycles::

    64 x 512 + 16 x 256 = 36,864 cycles, plus U and the pipeline fill

The requirement is 150,000 / LANES = 37,500 cycles from the last channel beat
to the last weight beat with wout_ready held high. That leaves 636 cycles for
U, the broadcast and lane fill at the start, and the lane, assembly and port
latency at the end. A bubble at each slot boundary would take 80 of them, so
the sequencer changes phase without one.

The next subband is loaded into the other half of the channel SRAMs while the
current one runs. Its last beat is held with chin_ready low until the lanes are
free, and the subband starts in the cycle after that beat is taken. Counting
from the beat itself, a subband loaded early would otherwise wait a whole
subband and finish about 73,000 cycles after its last beat. Holding one beat
costs no throughput, because the subband could not start earlier. Its last
word belongs to lane 3 and is first read 254 cycles into slot 0.

Memories
--------

==========================  ====================  =======  ============================================
SRAM                        macro                 words    contents
==========================  ====================  =======  ============================================
channel, one per lane       ``fakeram_256x64``    2 x 128  half h, word 8(a mod 16) + m: H[2m][a] in bits
                                                           23:0, H[2m+1][a] in bits 47:24, 63:48 zero
residual                    ``fakeram7_256x32``   256      r_k[l] at 16k + l
direction                   ``fakeram7_256x32``   256      p_k[l] at 16k + l
solution                    ``fakeram7_256x32``   256      x_k[l] at 16k + l
==========================  ====================  =======  ============================================

Lane L holds antennas 16L to 16L + 15. A channel element occupies 24 bits, the
real part in the lower 12. A vector element occupies 32 bits, the real part in
the lower 16.

The macros are single-port. Their model gives X on rd_out in a cycle with ce_in
low and replaces rd_out on a write. Each SRAM is clocked through its own clock
gate, enabled with the freeze of the unit that reads it, so that rd_out holds
through a freeze like any frozen register. SRAM outputs are registered before
any logic. The macros have typical timing views only, so their timing is an
estimate with a 10% derate.

Unit interfaces
---------------

Every unit has ``clk`` (core_clk), ``rst`` (the synchronous core reset, active
high) and ``scan_en``. Frozen units also take ``ready_q``.

Lane
~~~~

========================  ====  =====  =============================================================
signal                    dir   width  meaning
========================  ====  =====  =============================================================
ctl_op                    in    2      0 idle, 1 phase 1, 2 phase 2, 3 mapping
ctl_count                 in    8      element count within the phase, 0 to 255
ctl_half                  in    1      channel SRAM half
bcast                     in    32     broadcast element for the ctl presented two cycles earlier
part_valid                out   1      phase-2 sums of a sweep are valid (one lane cycle)
part_even, part_odd       out   80     sums for layers 2m and 2m+1, {imag, real}, 40 bits each
w_valid                   out   1      mapping weight valid, qualified (one core cycle each)
w_data                    out   32     narrowed w_k[a], {imag, real}
wr_valid                  in    1      channel write into the lane's write buffer
wr_addr, wr_data          in    8, 48  word address ({half, word}) and data
wr_done                   out   1      one write left the buffer, qualified
clamp_store               out   1      N1 clamped at the edge before, qualified (one core cycle)
clamp_weight              out   1      N6 clamped at the edge before, qualified (one core cycle)
========================  ====  =====  =============================================================

In phase 1 and mapping, count c means local antenna c / 16 and layer c mod 16.
In phase 2 it means pair m = c / 32, local antenna (c mod 32) / 2 and layer
2m + (c mod 2). A word is read at even counts. The lane's write buffer holds
``WRITE_DEPTH`` entries, and channel-in never has more than that outstanding.

Tree, reciprocal and update
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rzf_tree`` takes the four lanes' part outputs and gives s_valid, s_even and
s_odd (40 bits a part, exact) ``TREE_LATENCY`` cycles later.

``rzf_recip`` takes start, num (40 bits, N), den (40 bits, D > 0) and kind
(0 for α with k = 7, 1 for β with k = 3), and gives done and quot (18 bits)
exactly ``RECIP_LATENCY`` cycles after start. It is not started with D = 0.

``rzf_update`` takes the tree's s pairs, the sequencer's window and broadcast
requests and the bound λ, and drives the broadcast element to every lane.
It reports the clamps of N2 to N5 as clamp_s, clamp_x, clamp_r and clamp_p,
each high for one core cycle after the edge at which the unit's clock loads
a clamped value. The lanes report N1 and N6 the same way, from
``rzf_lane_clamp``, and ``rzf_update_clamp`` does it for the update unit.
Both sit on the ungated core clock, so a freeze never holds an event.

Channel-in, weight-out and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rzf_chin`` reports a loaded subband to the sequencer as a level
(sub_loaded, with its half) until the sequencer takes it (sub_taken, a
qualified pulse), and the sequencer reports idle when its lanes are free.
``rzf_chin`` binds λ with a pulse to ``rzf_regs`` when it takes beat 511, and
takes the job count from ``rzf_regs``. ``rzf_wout`` passes every lane's
weights through two pipeline stages, which the floorplan places in the centre
column for the west lanes, and counts completed subbands.

Clocks, resets and test
-----------------------

=======  ===========  ===========  ======================================================
mode     core_clk     cfg_clk      scan_en
=======  ===========  ===========  ======================================================
func     1017.2 ps    4069.0 ps    held at 0
shift    10,000 ps    10,000 ps    timed, 40% of the period outside against either clock
=======  ===========  ===========  ======================================================

The two clocks are asynchronous in both modes. The register crossing is a
four-phase request and acknowledge, each side through a two-stage
synchronizer, with the address, data and read data held stable while they are
sampled. Every crossing has a set_max_delay of one core period with
set_false_path -hold.

Each reset pin feeds a two-stage synchronizer in its own domain, and every
other register resets synchronously. Data registers that are always written
before they are read have no reset. Clock gates are ICG cells behind
``rzf_clock_gate``, with the enable forced on during reset so that synchronous
resets reach gated registers, and with SE tied to scan_en.

Full scan is inserted after synthesis by the flow's own script (SDFH cells,
whose QN output inverts the chain). Chains 0 to 6 are on core_clk and chain 7
on cfg_clk, each of about equal length, and none ends on a synchronizer's
first stage. The scan ports exist in the RTL, with scan_out tied low until the
chains are stitched.

Floorplan
---------

The outline is a 1.4:1 rectangle, wide east to west, sized for 54% starting
utilization, which is synthesized cell area with scan flops plus macro area,
over core area. The 15 x 15 um north-east corner of the die holds no cell,
wire, pin or strap.

=====================================  ==================================================================
region                                 contents
=====================================  ==================================================================
west edge                              channel SRAMs of lanes 0 (upper) and 1 (lower), pins facing east;
                                       channel-in port registers
east edge                              channel SRAMs of lanes 3 (upper, below the keep-out) and 2
                                       (lower), pins facing west; weight-out skid buffer and port
north-west, south-west, south-east,    lanes 0, 1, 2 and 3, each beside its SRAM's pins
north-east
centre column                          vector SRAMs side by side, broadcast register, adder tree, update
                                       unit, reciprocal and sequencer
north centre                           register port, cfg_clk domain and the clock entry points
=====================================  ==================================================================

The broadcast, the tree and the freeze run radially from the centre. Channel
writes to the east SRAMs and weights from the west lanes cross the die through
pipeline registers in the centre column. Pins cross the edge SRAM columns on
M5 and M6. Signals route on M1 to M7.

The grid has M1 and M2 followpins, M5 and M6 straps, and M7 straps that are the
block's VDD and VSS pins for the chip grid on M8. Nothing is drawn on M8 or M9.
M5 straps reach the SRAMs' M4 supply pins. The SRAM clock pins hang on the
register tree, not on a separate macro tree.

Budgets
-------

=============================================  ===============================================================
path                                           budget
=============================================  ===============================================================
core_clk period, setup and hold uncertainty    1017.2 ps, 30 ps, 8 ps, with 5% OCV derate
cfg_clk period, setup and hold uncertainty     4069.0 ps, 120 ps, 8 ps
channel-in ports                               410 ps outside; chin_data to registers, chin_valid through
                                               the transfer logic, chin_ready from a register
weight-out ports                               510 ps outside; wout_valid and wout_data from registers
wout_ready pin to the output register enables  the path's required time less 510 ps (440.9 ps at SS in
                                               signoff_d), 69 register endpoints, no exception
register port, both modes                      45% of the cfg_clk period outside
shift mode, every other port                   40% of 10 ns outside
drivers and loads                              BUFx2_ASAP7_75t_R at every input, 4 fF at every output,
                                               8 fF at weight-out
static IR drop                                 3% a rail at the typical corner, with 3 mW for each SRAM
Vt                                             LVT for flops and clock-tree leaf buffers, SLVT for the tree's
                                               root and trunk buffers and every clock gate, SLVT on at most
                                               25% of cells
=============================================  ===============================================================

Size
----

The planned size of about 50,000 placed cells was an estimate from the plan.
The first synthesis of the full-size RTL (commit 0d68bb9, hierarchical Yosys
count by ``make units``) gives the cells below, so this count is the planned
size. Nothing is padded or cut to reach another figure.

==============  =========  ==========  =======  ======
unit            instances  cells each  cells    flops
==============  =========  ==========  =======  ======
rzf_lane        4          10,507      42,030   6,472
rzf_update      1          37,402      37,402   5,100
rzf_tree        1          4,305       4,305    803
rzf_wout        1          2,996       2,996    754
rzf_recip       1          2,528       2,528    272
rzf_chin        1          2,050       2,050    558
rzf_regs        1          576         576      153
rzf_seq         1          243         243      70
wrappers        28         --          44       10
total                                  92,174   14,192
==============  =========  ==========  =======  ======

The flow's flat synthesis of commit 79495ea, with the update unit's
arithmetic in two stages and ABC's delay target at 650 ps, gives 116,164 cells
with 15,266 flops, and 119,387 cells after placement and repair (run
place_e).

The update unit is the largest single unit. Its p, s and r buffers and the ρ
store are flops (about 3,400), each with a load enable and a 16-way read
multiplexer, beside ten multipliers. The lanes hold 1,500 flops each, most of
them the q store and the three multiplier pipeline stages.

Outline
~~~~~~~

The outline follows the synthesized area at 54% utilization: cell area with
the scan flops' growth plus the 3,862 um2 of macros, over the core area, at
1.4:1. For the committed RTL the flow derives a die of about 230 x 165 um
(floorplan check of each run in the runs table). The east stack of two 42 um
SRAMs then fits below the keep-out with room to spare, so the fallback of
placing lanes 2 and 3 side by side is not needed.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ec0bf7e, which gives the update unit's
arithmetic in carry-save stages. After the freeze, an RTL change needs a
reason from a report, a review finding or a failing test, and its commit
message names that reason.

For the frozen RTL the hierarchical count (``make units``) is 94,608 cells
with 15,318 flops. The flow's flat synthesis gives 117,751 cells with 15,303
flops, of which about 8,300 are ABC buffers that are removed before
placement. The floorplan stage then derives this outline at 54% starting
utilization and 1.4:1.

=====================  ======================
item                   value
=====================  ======================
die                    231.984 x 165.780 um
die_area_um2           38,458.3
core                   227.664 x 161.460 um
core area              36,758.6 um2
starting utilization   53.8%
=====================  ======================

==============  =========  ==========  =======  ======
unit            instances  cells each  cells    flops
==============  =========  ==========  =======  ======
rzf_update      1          40,245      40,245   6,373
rzf_lane        4          10,046      40,185   6,008
rzf_tree        1          5,759       5,759    1,124
rzf_wout        1          3,001       3,001    754
rzf_recip       1          2,528       2,528    272
rzf_chin        1          2,025       2,025    554
rzf_regs        1          576         576      153
rzf_seq         1          245         245      70
wrappers        28         --          44       10
total                                  94,608   15,318
==============  =========  ==========  =======  ======
