fulmar-rzf interface
====================

You load a subband's channel estimate on channel-in, one word of two channel
elements a beat, and read its 1,024 weights on weight-out, two weights a beat.
You set λ, start a job of N subbands and read which narrowing points have
saturated through the register port. This document gives every port, beat
order, handshake and register, and the outcome wherever two events can meet.

Ports
-----

================  ====  =====  =====  ===========  ====================================================
port              dir   width  edge   clock        function
================  ====  =====  =====  ===========  ====================================================
core_clk          in    1      north  --           core clock, 983.04 MHz
cfg_clk           in    1      north  --           configuration clock, 245.76 MHz, asynchronous
core_rst_n        in    1      north  async        core reset, active low
cfg_rst_n         in    1      north  async        configuration reset, active low
chin_valid        in    1      west   core_clk     channel beat offered
chin_ready        out   1      west   core_clk     channel beat can be taken
chin_data         in    48     west   core_clk     channel word
wout_valid        out   1      east   core_clk     weight beat offered
wout_ready        in    1      east   core_clk     weight beat can be taken; also stops the lanes
wout_data         out   64     east   core_clk     weight pair
reg_req           in    1      north  cfg_clk      register request
reg_we            in    1      north  cfg_clk      1 write, 0 read
reg_addr          in    16     north  cfg_clk      byte address
reg_wdata         in    32     north  cfg_clk      write data
reg_ack           out   1      north  cfg_clk      request done, one cycle
reg_rdata         out   32     north  cfg_clk      read data, valid with reg_ack
scan_en           in    1      south  --           scan shift enable, 0 in functional mode
scan_in           in    8      south  core, cfg    scan chain inputs (chain 7 on cfg_clk)
scan_out          out   8      south  core, cfg    scan chain outputs
================  ====  =====  =====  ===========  ====================================================

Every output comes from a register. chin_data and wout_data are captured or
driven by registers at the port.

Channel-in
----------

A beat is transferred at a rising core_clk edge at which chin_valid and
chin_ready are both high. Once chin_valid is high, the source holds it and
chin_data until the beat is transferred. chin_ready can be low at any time and
does not wait for chin_valid.

A subband is 512 beats. Beat 8a + m, for antenna a = 0 to 63 and layer pair
m = 0 to 7, carries:

==========  ========================  ======================
bits        content                   format
==========  ========================  ======================
11:0        Re H[2m][a]               Q1.11
23:12       Im H[2m][a]               Q1.11
35:24       Re H[2m+1][a]             Q1.11
47:36       Im H[2m+1][a]             Q1.11
==========  ========================  ======================

Channel-in takes beats only within a job. It takes the first beat of a
subband only while STATUS.remaining is above 0, and only when one of the two
channel halves is free. It then takes the rest of that subband whatever later
register writes say. It takes beat 511 of a subband only when no earlier
subband is computing, and the subband starts computing in the cycle after
that beat. Expect about one beat every four cycles while a subband loads,
and chin_ready low for up to one subband time before beat 511.

Weight-out
----------

A beat is transferred at a rising core_clk edge at which wout_valid and
wout_ready are both high. Once wout_valid is high, the block holds it and
wout_data until the beat is transferred.

wout_ready also controls the computation. Every edge with wout_ready low
stops the lanes, the adder tree, the update unit, the reciprocal, the
sequencer and channel-in two edges later, whether a beat is waiting or not,
and they restart in step when ready returns. The register port and the
weight-out pipeline behind the lanes run on, so weights already computed
still reach the skid buffer and the port, and none is lost. The sink must therefore not wait for
wout_valid before it raises wout_ready, and every low cycle, even between
subbands, delays the computation by one cycle.

A subband gives 512 beats. For layer k = 0 to 15 and j = 0 to 15, beat
32k + 2j carries {W[16+j][k], W[j][k]} and beat 32k + 2j + 1 carries
{W[48+j][k], W[32+j][k]}:

==========  ========================  ======================
bits        content (even beat)       format
==========  ========================  ======================
15:0        Re W[j][k]                Q2.14
31:16       Im W[j][k]                Q2.14
47:32       Re W[16+j][k]             Q2.14
63:48       Im W[16+j][k]             Q2.14
==========  ========================  ======================

An odd beat has antennas 32 + j and 48 + j in the same places. Subbands leave
in the order in which they were loaded. With wout_ready held high, the last
beat of a subband is transferred at most 37,500 cycles after the edge at
which its beat 511 was taken.

Register port
-------------

A request is a cfg_clk cycle with reg_req high. The host holds reg_req,
reg_we, reg_addr and reg_wdata until the edge at which reg_ack is high, which
completes the request. reg_ack is high for exactly one cycle a request, and
reg_rdata is valid in that cycle (0 for a write). reg_req high in the cycle
after reg_ack starts a new request. Every request is carried out in the core
domain and then acknowledged, so an acknowledged write is already held there.
A request takes about eight cfg_clk cycles.

Register map
~~~~~~~~~~~~

===========  ==========  ======  ============  ============================================================
address      name        access  reset         fields
===========  ==========  ======  ============  ============================================================
0x0000       LAMBDA      RW      0             15:0 λ (U2.14); 31:16 read as 0
0x0004       SUBBANDS    RW      0             15:0 N; writing starts a job of N subbands; 31:16 read as 0
0x0008       STATUS      RO      0             15:0 remaining, 30:16 completed, 31 busy
0x000C       SATURATION  RO      0             5:0 clamp flags, bit n-1 for narrowing point Nn; 31:6 read as 0
===========  ==========  ======  ============  ============================================================

Every other address reads 0 and ignores writes, and is acknowledged like the
others. Writes to STATUS and SATURATION are ignored.

- remaining is the number of subbands of the job whose first beat has not
  been taken. Writing SUBBANDS sets it to N.
- completed counts subbands whose last weight beat has been transferred since
  the last write to SUBBANDS or the last core reset, modulo 2^15.
- busy is 1 while remaining is above 0, or while any subband lies between its
  first channel beat and its last weight beat.

λ is bound to a subband at the edge at which its beat 511 is taken, and that
subband uses it throughout.

SATURATION
~~~~~~~~~~

SATURATION tells you whether any result has been clipped since the last
write to SUBBANDS or the last core reset. Bit n-1 is set when narrowing point
Nn (N1 to N6 in the specification, section Narrowing points) clamps either
part of any element of any subband. A clamp is a rounded value outside the
target's range. A rounded value that lands exactly on the range's end is not
a clamp. The bits are sticky. A write to SUBBANDS clears them at the core
edge at which the write takes effect, and a core reset clears them. A cfg
reset leaves them as they are.

A bit is set within four core_clk cycles of its clamp, whatever wout_ready
does. Take a subband whose first channel beat is taken after the last write
to SUBBANDS. Once a read of STATUS counts it as completed, every read of
SATURATION requested after that read sees every clamp of that subband.
completed also counts subbands of the earlier job that leave after the
write; a STATUS read with remaining 0 and busy 0 counts every subband of the
job.

SATURATION exists from release 1.2. Before it, 0x000C was an unused address
and read 0, so software that probed it will now see the flags.

Events that meet
~~~~~~~~~~~~~~~~

A register write takes effect at one core_clk edge between its request and
its acknowledge. A read samples its register at one such edge. A subband is
in flight from its first channel beat to its last weight beat.

==============================================  ================================================================
events                                          outcome
==============================================  ================================================================
LAMBDA write and beat 511 at the same edge      the new λ is bound
LAMBDA write acknowledged before beat 511       the new λ is bound
LAMBDA write requested before beat 511 and      either value is bound; the order is free
acknowledged after it
SUBBANDS write and a first beat at one edge     the beat is taken under the old count and its subband is
                                                completed; remaining is then N
SUBBANDS write during a subband's load          the subband finishes loading and computing; remaining is N
SUBBANDS write and a last weight beat at one    completed is 0 after that edge
edge
SUBBANDS write of 0                             no further subband starts; one already loading completes
STATUS read and a change at one edge            the value before the edge is read
SUBBANDS write and a clamp at one edge          the clamp is kept, and its bit is set after that edge
SATURATION read and a bit setting at one edge   the value before the edge is read
subband in flight at a SUBBANDS write           its clamps from the write's edge on set their bits like any
                                                other; those before it may or may not
core reset with SATURATION bits set             SATURATION reads 0 once the reset has taken effect
==============================================  ================================================================

Resets
------

core_rst_n and cfg_rst_n are asynchronous at their pins and are each
synchronized in their own domain by two register stages, so a reset takes
effect two or three edges of its clock after the pin falls and ends two or
three edges after it rises. Registered outputs follow one edge later. Both
resets must be asserted at power-up, because the core side of the register
crossing is cleared by the cfg reset, which reaches it two or three core_clk
edges after it acts. At power-up, release core_rst_n no earlier than the end
of cfg_rst_n's minimum length.

=============  ======================  ==========================================================================
reset          minimum length          what it does alone
=============  ======================  ==========================================================================
core_rst_n     8 core_clk cycles       stops and clears the computation, the job, channel-in, weight-out and the
                                       skid buffer; sets LAMBDA, SUBBANDS, STATUS and SATURATION to 0;
                                       chin_ready and wout_valid are low from the third or fourth edge after
                                       the pin falls
cfg_rst_n      4 cfg_clk cycles        abandons a register request in flight; reg_ack is low from the third or
                                       fourth edge after the pin falls; the core domain's registers are unchanged
=============  ======================  ==========================================================================

No port accepts a transfer while the logic behind it is in reset:

- chin_ready and wout_valid stay low during a core reset, and chin_ready
  stays low after it until SUBBANDS is written with N above 0. SRAM contents
  are not cleared and are never read before they are written again.
- Until a cfg reset acts, reg_ack can still complete the request in flight,
  and at power-up it is undefined, so hold the request, and raise no new
  request before the fourth cfg_clk edge after the pin falls. A request
  raised from then on is not started during the reset, and is served once
  that reset ends, as long as the host still holds reg_req.
- A register request in flight when a core reset starts is acknowledged
  once. If the core domain had not yet carried it out, it waits and is
  carried out after the reset ends, so a write is applied after the reset
  clears the registers. If it had, a write is cleared by the reset. The host
  cannot tell which, so the order is free.
- A register write in flight when a cfg reset starts may or may not be
  applied in the core domain, and is applied, if at all, before the reset
  ends. The order is free. It is acknowledged only at an edge before the
  reset acts.

With both resets asserted together, both descriptions apply. The register
crossing returns to idle whichever side is reset, whatever the state of the
other side, and the first request after the resets is served normally.

Scan
----

In shift mode (scan_en high, both clocks at 100 MHz) the eight chains shift
from scan_in[i] to scan_out[i], chains 0 to 6 on core_clk and chain 7 on
cfg_clk. The chain length and the inversion through each SDFH cell are listed
with the flow's scan report. In functional mode scan_en must be 0. scan_en
changes no earlier than an active edge of either clock and at most 4 ns after
it, like the other scan inputs, and then settles at every SE pin within the
6 ns before the next edge.
