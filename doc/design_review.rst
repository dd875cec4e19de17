Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each fault below has a failing case, and
the specification carries its fix. The last column names the test or run that
covers it. R1 to R9 come from the first review of the plan, S1 and S2 from
the second, and V1 to V5 from the review of the plan for release 1.1 (scan
order after the clock trees, shorter clock trees, hold delay off the
wout_ready net, abstract keep-out). E1 to E5 come from the review of the plan
for release 1.2, the SATURATION register made as a functional ECO on
release 1.1's routed database.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the source always valid, subband 1 loads while subband 0 runs and
       finishes about 72,900 cycles after its own last beat, against 37,500.
     - serious
     - Beat 511 of a queued subband is held with chin_ready low until the lanes
       are free, and the subband starts in the next cycle. The latency counts
       from the subband's own beat 511.
     - bench run workload (three subbands back to back, FIGURE subband_cycles)
   * - R2
     - In mapping the solution SRAM is read every cycle. At a frozen edge the
       address holds but the macro reads again, so a weight is lost; dropping
       ce_in gives X instead.
     - serious
     - Every SRAM is clocked through its own clock gate with the freeze of its
       reader. Channel writes wait for a cycle in which the lane neither reads
       nor is frozen. The reciprocal is a frozen unit.
     - bench run stalls (ready low 1, 2 and 3 cycles at each offset of a
       mapping antenna, then 30% drops); read-capture assertions in the lane
       and the update unit
   * - R3
     - Five lanes need 13 antennas a lane, an eighth SRAM and 29,952 cycles
       against 30,000. Three lanes need 352 words in a 256-word SRAM.
     - serious
     - LANES is 4, checked at elaboration. The planned size follows trial
       synthesis, without padding.
     - workload FIGURE lanes; floorplan check (seven macros)
   * - R4
     - With the output stage advanced by a registered ready, the pin pattern
       1, 0, 1, 1 gives the sink B0, B2, B2.
     - serious
     - The wout_ready pin drives the output register's load enable and the skid
       buffer's read side. The registered copy drives only the freeze.
     - bench run stalls, with a sink that counts a beat only at an edge with
       valid and ready high
   * - R5
     - H = 0 with λ = 1.0 gives 0/0 in iteration 1, and a zero row with λ = 0
       gives 1/0. ρ spans far more than an 18-bit fixed quotient.
     - serious
     - α = 0 when d is not above 0 and β = 0 when ρ is 0, without starting the
       reciprocal, which returns a normalized mantissa and a shift.
     - bench runs corner_a and corner_b; model self-check
   * - R6
     - A sink that raises wout_ready only after wout_valid keeps the block
       frozen from reset, and valid never rises.
     - serious
     - The interface specification states that wout_ready must not wait for
       wout_valid, and that every low cycle stops the computation.
     - bench run freeze (ready low for 3,000 cycles of a compute phase with
       no beat pending)
   * - R7
     - The m = 7 sweep ends at phase-2 cycle 255, so reading p[14] and p[15]
       for the last s pair would take the direction SRAM from the broadcast in
       the next phase 1.
     - serious
     - The update unit prefetches p of a slot during its phase-2 window into a
       buffer, banked by slot parity with the s buffer.
     - SRAM requester assertions in the update unit; bench run workload
   * - R8
     - In shift mode cfg_clk is 10 ns and the plan gave every port 40%, below
       the register port's 45%.
     - serious
     - The limits give reg_* 45% in both modes.
     - signoff run --early on the placed database (CI), sdc items for reg_*
       in mode shift
   * - R9
     - A core of about 152 x 109 um leaves about 94 um under the keep-out for
       two 42 um SRAMs, so the platform's 10 um halo does not fit.
     - minor
     - The core follows the synthesized area, halos on the stacked sides are
       about 2 um, and lanes 2 and 3 go side by side in the south-east if the
       stack does not fit.
     - floorplan check on the first synthesized netlist
   * - S1
     - With H[k][a] = 0.25 on one row and λ = 0, s[k] = 4 saturates in Q2.14,
       so α = 0.5 and every weight doubles, and a model with the same format
       agrees bit for bit.
     - serious
     - s has its own format, Q9.10, so that p^H s stays exact in 40 bits. The
       model compares its weights with a floating-point solve.
     - bench run corner_b (single row); model check against the
       floating-point solve
   * - S2
     - A job start or a loaded subband signalled by a one-cycle pulse while the
       sequencer is frozen is lost, and the block hangs.
     - serious
     - Every event to a frozen unit is a level held until that unit takes it
       at a clocked edge.
     - bench runs freeze (job started with ready low) and start_stalls (a
       low ready at each offset from -6 to +4 cycles around beat 511)
   * - V1
     - The gated trees shrink to a mean near 330 ps at SS and the seven delay
       buffers (166 ps at SS) on the ungated trunk go. The port registers then
       arrive about 90 ps before the mean, against the sign-off's 50.9 ps bar.
     - serious
     - The gated and ungated trees are shortened together by changes that
       apply to both (SLVT trunk, clock gates placed at their sinks before
       the tree is built), and the tree builder balances the ungated trunk
       against the gated groups as before; its chain on the ungated trunk
       fell from five buffers to three by itself. No delay chain is removed
       by hand. Leaf trimming moves late leaves of any group toward the mean.
     - sign-off clocks check at SS, TT and FF; make clock-report (port
       registers against the mean at SS, TT and FF). Run signoff_d: 33.0,
       29.6 and 28.5 ps at SS, TT and FF, 0 of 138 port registers over
   * - V2
     - The clock goals mixed two measures. 395 to 493 ps and 97 ps are the
       clock report's late-derated sink arrivals (mean 428.6 ps), while the
       sign-off reads 400.3 ps and 91.6 ps, so a tree at 325 ps by one reading
       is about 348 ps by the other. The clock report had no typical corner.
     - moderate
     - The goals are the sign-off's mean arrival and skew at SS. The clock
       report gains the typical corner.
     - make signoff RECORD=1 of release 1.1 against signoff_b; make
       clock-report at SS, TT and FF. Run signoff_d: 315.4 ps and 59.9 ps as
       the sign-off reads them, 338.0 ps mean in the clock report at SS
   * - V3
     - write_abstract_lef gives the block the die's full rectangle and the
       kit's technology LEF has no OVERLAP layer, so a monitor in the corner
       overlaps the block instance in any placement check. Removing the
       obstructions from the database lets the block's own router into the
       corner.
     - moderate
     - The obstructions stay in the database and are left out of the written
       abstract only. A placement run with a 15 x 15 um stand-in records what
       the placer reports, and the integration guide says what the chip must
       do.
     - make check-views and check-views-bad-input; make abstract-placement
       (run abstract_keepout)
   * - V4
     - The global route's RC scale and 20 ps hold margin were fitted to
       route_b's clock wiring. A tree with fewer levels changes the layer mix,
       and a hold miss on extracted wires has no repair, since the ECO only
       swaps cells.
     - serious
     - The correlation is rerun on the first routed 1.1 database, and the
       scale and margins are refitted before the run that counts.
     - make correlation on the first routed 1.1 database (runs/correlation.rst)
   * - V5
     - wout_ready was judged against the nominal 470 ps, but the sign-off path
       leaves 417.8 ps inside the block at SS, because the skid buffer's
       registers are clocked 36 ps ahead of the reference arrival and their
       setup time is 24 ps. A check at 470 ps passes a path that misses setup
       by about 20 ps. The plan also counted ten hold buffers where the path
       shows seven.
     - serious
     - The check takes the budget from the required time of the path itself,
       and the plan's figures were corrected.
     - make check-exceptions and check-exceptions-bad-input (case
       ready_input_delay)
   * - E1
     - A clamp flag registered with the narrowing register's load condition
       keeps its value until that point loads again. A job whose last weight
       clamps N6 leaves the lane's flag at 1, so SATURATION sets again two or
       three edges after a SUBBANDS write for a job that clamps nothing. The
       flag also has no reset, so a core reset fails the same way.
     - serious
     - Each clamp reaches the register block as a one-cycle event, formed
       from the load condition and the unit's clock being on at that edge,
       and every new register has a synchronous reset.
     - bench on the patched RTL (a job that clamps nothing after one that
       clamped, a core reset with flags set); gatesim of the ECO's netlist
       from random start states
   * - E2
     - Routing only the new nets and the nets that gain a pin is the rule of
       run eco_b, which left 234 shorts and spacing errors against untouched
       wires after 64 passes. The taps put about 400 changed nets into the
       densest logic.
     - serious
     - The cause of eco_b's shorts is found first (a second detailed_route
       in one session starts from the first one's copy of the design), and
       the routing method is proven by a trial route on release 1.1's
       database before the ECO relies on it: each route reads the database
       in a new session, with untouched nets free to move near a marker.
       The frozen table does not freeze wires.
     - trial route (runs/saturation_route_trial.rst: eco_b's sequence
       repeated on a box, runs sat_a to sat_c); routing check of the ECO's
       sign-off
   * - E3
     - A subband that clamps N1 early in its computation finishes after a
       SUBBANDS write and is counted under the new job. The write has cleared
       bit 0, so a read after STATUS shows it completed misses its clamp, and
       the bench had no expected value for the case.
     - moderate
     - The promise covers subbands whose first beat is taken after the last
       SUBBANDS write. For a subband in flight at the write the order is
       free, and the bench accepts any value from the new job's own clamps
       up to those plus the in-flight subband's.
     - bench on the patched RTL (SUBBANDS write while a clamping subband is
       in flight)
   * - E4
     - The first flag register placed beside the narrowing register would sit
       on the lane's gated clock in the patch, while the ECO hangs every new
       flop on the ungated tree. With ready low the gated clock skips an edge
       at which the ECO's flop still loads, so the netlist and the RTL differ
       and equivalence fails.
     - serious
     - The patch gives each new register exactly the clock and enable that
       the ECO builds: the ungated clock, and an enable formed from the load
       condition and the unit's clock being on.
     - equiv and rtl checks of the ECO's sign-off; bench freeze runs on the
       patched RTL
   * - E5
     - A read of 0x000C loads core_rdata from its default arm, 0. After the
       ECO core_rdata[5:0] loads SATURATION, so no released register can be
       said to keep its function. Moving the entry into reg_rdata on cfg_clk
       would add a crossing that the configuration does not list.
     - moderate
     - core_rdata[5:0] is named as the one released register whose function
       changes, and the read path stays through it, under the listed
       qualified crossing.
     - crossings check of the ECO's sign-off; bench reads of 0x000C
