.. ----------------------------------------------------------------------------
.. design_review.rst
.. Findings of the design review and their cover
.. ----------------------------------------------------------------------------

====================================
Caerleon-ROC Design Review
====================================

1. Review
=========

The plan was reviewed against the requirements, twice, by reviewers who
had no part in it. They worked concrete cases through it step by step,
recomputed its budgets and reported only faults that they could show with
a failing case. The plan and the specification were then fixed. Findings
R1 to R9 come from the first review and C1 to C5 from the second. D1 to
D7 come from a third review, of the change that puts every slot flop on
the slot reset, held with the specification and the plan alone. G1 to G9
come from a fourth review, of the register clock gating of release 1.1,
held with the specification, the plan and the requirements alone. E1 to
E4 come from a fifth review, of the plan of the saturation-flag ECO of
release 1.3 (Caerleon-ROC Implementation Plan, section 15), held with the
requirements and the plan alone. S1 to S5 come from a sixth review, of
the plan of release 1.4 (sections 7.4 and 16), which looked for failures
between the flow with spare cells, the mode changes, the ties and the
budgets. M1 to M3 come from a seventh review, of the plan of release 1.5,
the metal-only ECO on release 1.4's top, which its commit 2a9a12d keeps.
B1 to B5 come from an eighth review, of the plan of release 1.6 (section
17), which looked for failures in ordinary operation, at limits and mode
changes, and against the budgets. A ninth review read the requirements,
the plan, the 160 MHz scoping record t01, the testbench, the drain RTL and
a trial of the testbench with clk_core at 6.25 ns, before the testbench is
locked for a 160 MHz speed grade of revision 3 (section 18). Its findings
carry the names G1 to G6 of that review and are listed in a table of
their own, apart from the fourth review's G1 to G9.

The first review also recomputed and found sound the restart count, the
read-modify-write spacing, the bank sizes, the coefficient ring and its
32-cycle fetch, the CIC widths, the port windows, the die size, the edge
pin counts, the uncertainties and the IR drop split.

2. Findings
===========

Each finding is listed in the following table with its failing case, its
severity, the fix and the test or run that covers it. A covered status
names the run that covers the finding, as listed in the Caerleon-ROC Run
Log, and an open status names what is still to run.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 26 8 23 18 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - R1
     - Four slots on 32-sample intervals. Reading a bank in the free cycles
       of one port and granting the stream a whole record at a time needs
       about 190% of the interval, so the banks fill after about six
       intervals and the sustained run drops 70 to 80 of them.
     - High
     - The drain reads on either port in every cycle that the map pass
       leaves free. The arbiter grants by burst, res_tid carries the slot
       and slot_drain has a 16-word FIFO.
     - test=workload, test=backpressure (res_tready low in 25% of cycles,
       with a check that no slot ever holds three waiting banks),
       test=allclose
     - Covered (b02)
   * - R2
     - A slot started at an epoch boundary that is not an interval
       boundary (interval 48 with the default epoch, or epoch length 100
       with interval 32) adds into a bank that holds an old interval, or
       unknown data after power-up.
     - Medium
     - Each slot counts its own intervals from its start. The first sample
       after a start and after each interval end writes without reading.
     - test=xstart, run in the four-state simulator too
     - Covered (b02)
   * - R3
     - The plan evaluated carrier phase cubics, but the requirement names
       Doppler polynomials. A cubic Doppler gives a quartic phase, so the
       phase error grows through the epoch and jumps at each boundary.
     - Medium
     - slot_model evaluates delay and Doppler cubics, and the carrier NCOs
       integrate Doppler to phase, continuous across epochs.
     - test=cubic, and the model tests (tests/model) for full-epoch
       polynomial precision and carrier continuity
     - Covered (test=cubic in b02, model tests)
   * - R4
     - Toggle crossings were reset in halves. After an odd transfer count
       rst_adc_n alone makes the core see a phantom sample, rst_core_n
       alone makes it take the old sample again, and the register bridge
       replays its last write.
     - High
     - Each half of a crossing reacts to a reset of either domain. The
       form of this fix was replaced by that of C1.
     - test=resets, test=reset_all
     - Covered (b02)
   * - R5
     - The front end turns off in the middle of a record. With no samples
       the drain had no free cycles, so the record never ended, the
       arbiter stayed locked and no slot could stop or restart.
     - Medium
     - The drain reads in every cycle without a map pass. A stop closes
       the accumulating interval (at a sample boundary, see C3).
     - test=frontoff
     - Covered (b02)
   * - R6
     - Slot 1 overruns, then is stopped and reset. Its overrun count and
       high-water mark clear, so the workload figures report 0.
     - Medium
     - Sticky per-slot counts in roc_regs, cleared only by core reset or a
       register write.
     - test=overrun
     - Covered (b02)
   * - R7
     - The coefficient SRAMs fill both ends of the spine, and with fixed
       slot ports and one orientation one slot of each row faces an SRAM,
       where about 545 signals meet about 573 tracks. The top grid did not
       reach the SRAMs' Metal4 supply pins.
     - High
     - Slot ports at the slot's inner 600 um, slots placed R0, MY, MX and
       R180, and Metal5 straps over u_coef0 and u_coef1.
     - check_floorplan.tcl (no slot pin within a coefficient SRAM's
       x-span, halo included, and the grid reaches the SRAM supply pins
       through Metal5), and the top's global route with no Metal3 or
       Metal5 overflow
     - Covered (r04, r05, s01). The top routes with no raw global-route
       overflow on any layer and no router, DRC or antenna violation. The
       global router does not split overflow by layer, so the Metal3 and
       Metal5 figure rests on the absence of raw overflow on every layer
   * - R8
     - In shift mode test_clk passes every root. The top's clk_core
       registers sit at 4.5 ns to 5.1 ns, and the pclk and clk_adc
       registers near 1 ns, so the test_clk skew is 3 ns to 4 ns against
       0.5 ns.
     - Medium
     - The test_clk branches to the pclk, clk_adc and clk_sys muxes carry
       delay that matches the clk_core tree, and the whole test_clk tree
       is held to 0.5 ns.
     - Shift-mode timing at both corners, the project's skew script on
       test_clk, and the sign-off command's clocks check in shift mode
     - Covered (s01, s02): shift-mode timing and the clocks check pass
       at both corners, and the flat skew of the whole test_clk tree is
       0.299 ns at slow (flat timing check, s02)
   * - R9
     - The map read budget used 0.1 ns of setup, but a scan flop needs
       about 0.3 ns and separate clock branches cost about 0.2 ns of
       derate, which leaves 0.6 ns, not 1.0 ns. Macro input hold is up to
       1.05 ns at slow, so one delay cell per input falls short.
     - Medium
     - Budget restated at 0.6 ns, and delay cells sized for 1.05 ns at
       slow and 0.40 ns at fast.
     - Slot sign-off at both corners, with the read-data capture slack and
       the macro input hold
     - Covered (s01, s02): setup +0.986 ns at slow on the read-data
       capture, hold +0.091 ns at fast on a map macro input (s02)
   * - C1
     - A reset of one domain alone. Reset skew clears the two flops of a
       toggle detector at slightly different times, so the other domain
       can see a false sample or register write.
     - High
     - A half sees a two-flop synchronized copy of the other domain's
       reset, ahead of the three-flop toggle path, and no other flop of the
       half is cleared by that reset. Held data have no reset (Caerleon-ROC
       Functional Specification, section 8.2).
     - test=resets. A zero-delay simulation cannot show the reset-skew
       race itself, so the structure is also held by the sign-off
       command's crossing check
     - Covered (test=resets in b02, crossing check of s01)
   * - C2
     - 64-bit forward differences with one binary point over a full
       one-second epoch. The rounding of the third difference grows to
       N^3/12 = 7.2e17 LSB, 3.9% of the range, which is 40 chips of delay
       and 80 kHz of Doppler.
     - High
     - A separate binary point for each difference, with 85-bit
       accumulators (Caerleon-ROC Functional Specification, section 4.1).
     - Model tests (tests/model), full-epoch precision
     - Covered
   * - C3
     - A stop request closed the interval at once, so the drain sent map
       words that were never written or that held different sample
       counts.
     - Medium
     - A stop takes effect at a sample boundary, every accepted sample
       finishes, and an interval with no sample sends no record.
     - test=stopmid
     - Covered (b02)
   * - C4
     - A valid and ready drain handshake between a slot and the arbiter
       cannot work when both sides register every port, because ready
       reaches the slot cycles late.
     - High
     - drn_valid is a push and drn_ready a permission, with room for every
       word in flight (Caerleon-ROC Ports and Registers, section 5.2).
     - test=backpressure
     - Covered (b02)
   * - C5
     - The macro clocks, 0.3 ns to 0.5 ns early, use up nearly all of the
       0.6 ns clk_core skew and all of the 0.5 ns test_clk skew in shift
       mode.
     - Medium
     - The macro clock lead is capped at 0.1 ns, and the map read keeps
       its 0.6 ns without it. Macro input hold is met with delay cells,
       and the remaining skew is shared between the slot and top trees.
     - Clock tree run of the slot and the top, with the skew per domain
       in both modes
     - Covered (r05, s01, s02): macro clock lead 0.091 ns at slow and
       0.037 ns at fast, slot skew 0.169 ns, flat clk_core skew over every
       sink 0.283 ns at slow and test_clk 0.299 ns in shift mode (s02)
   * - D1
     - rst_core_n is asynchronous. A rise inside the recovery window of
       edge 1 may be taken at edge 2, so the release and the first sample
       sent can each move by one edge, and the exact latency of
       section 8.1 does not hold in a device.
     - Medium
     - Section 8.1 states the latency for a rise that meets the recovery
       time and names the one-edge caveat at both synchronizers. The
       testbench keeps the rise clear of clock edges.
     - test=resets, release timing phase
     - Covered (b03)
   * - D2
     - After a core reset the core half's toggle flops read the old
       toggle level while its previous copy reads zero, which would look
       like a new sample.
     - Medium
     - Section 2.3 states that the previous copy follows the
       synchronized toggle for four edges after the release before any
       compare, as the design does.
     - test=reset_all, test=resets
     - Covered (b03)
   * - D3
     - A slot restarted in mid-epoch holds zero polynomials until the
       next epoch start.
     - None
     - No fault. A run begins at the next epoch-start sample (ctl_start,
       Caerleon-ROC Ports and Registers, section 2), and all 16 words of
       an entry reach the model by cycle 41 of that sample.
     - test=workload (two restarts of each slot in mid-epoch)
     - Covered (b03)
   * - D4
     - An overrun flag still pending when a slot stops is cleared by the
       slot reset and reaches no record.
     - Low
     - Section 6.2 states that a stop drops the pending flag. The
       OVERRUNS count keeps the event.
     - test=overrun
     - Covered (b03) for the count; the dropped flag has no own test
   * - D5
     - In shift the top's flops carry scan data, so a raw slot reset could
       clear the synchronizer's flops in a chain.
     - None
     - No fault. The raw slot reset is slot_release joined with
       test_mode at the top, so it is held inactive in test mode.
     - Scan shift check through all 30 chains
     - Covered (s02)
   * - D6
     - test_mode holds every reset inactive in capture too, so a reset
       tree stuck inactive cannot be seen by scan patterns.
     - Low
     - Kept as specified (Caerleon-ROC Ports and Registers, section 6).
       The tree is covered functionally and by the reset-tree check,
       which finds every slot flop behind the synchronizer.
     - test=resets, reset-tree check
     - Covered (s02); no scan pattern covers the tree
   * - D7
     - A register cleared to zero that the function needs at another
       start value (a code generator state) would lock up, and the
       synchronizer's own flops cannot take the output they form.
     - Low
     - Section 8.1 states that every datapath register is loaded before
       its first use in a run, and that the synchronizer's two flops take
       the raw reset.
     - test=workload, test=resets (records bit-exact after each restart)
     - Covered (b03)
   * - G1
     - A gate whose group loads one word at a time (a coefficient word,
       one mixer slice) would clock the other words too, and with their
       hold multiplexers removed they would take whatever is on their
       inputs.
     - High
     - Every flop behind a gate loads whenever the gate opens: groups are
       parallel loads, shift chains or rings, and the coefficient ring,
       held lags, record information and drain FIFO have one gate per
       word (plan section 12.1).
     - test=workload, test=cubic, test=vectors (records bit-exact);
       equivalence of each level's netlist with the RTL
     - Covered (s04): every bench run bit-exact at both levels; equivalence of
       each level holds
   * - G2
     - Removing the hold multiplexers moves both levels out of their
       starting utilization (slot about 48% against 52%).
     - High
     - Both outlines are derived again from the gated netlists at 52% and
       54% (plan section 7.1).
     - Floorplan check, start utilization
     - Covered (s04): slot 52.0%, top 54.3%
   * - G3
     - The gate adds a clock level in every slot, so slot registers move
       about 0.2 ns later and the flat clk_core and test_clk skew can
       exceed the plan's allocation.
     - Medium
     - The top's tree is built against the slot's new insertion at each
       corner, and the skew table of plan section 11 carries the gate
       level.
     - Clock-tree check, flat timing check
     - Covered (s04): flat clk_core skew 0.364 ns slow, slot ports at
       0.994 ns, macro lead 0.070 ns
   * - G4
     - Enables that come from ports, and the register writes that follow
       the top's worst path, have the gate's clock lead less time than the
       plan claimed.
     - Medium
     - Plan section 12.3 gives the port enables the port budget less the
       clock lead and names the write path to watch.
     - Sign-off timing, gating checks at slow and fast
     - Covered (s04): setup +0.954 ns slot, +0.712 ns top, +0.509 ns flat
   * - G5
     - A CFG register gated by its address decode alone would take a write
       while its slot runs, which the interface ignores.
     - Medium
     - The enable is the accepted write, locked while the slot runs.
     - test=regs
     - Covered (s04)
   * - G6
     - The sample broadcast's word, if loaded from the clk_adc held
       sample, would be a second crossing destination on a gated clock.
     - Low
     - It loads from the crossing's capture register under that
       register's registered valid (plan section 12.1).
     - Crossing check
     - Covered (s04): crossings pass at both levels
   * - G7
     - Enable hold was stated for the fast corner only, and the scan_en
       path to the gates is untimed.
     - Low
     - Setup and hold of each gate are timed at slow and fast. scan_en is
       constant in both modes, like the scan flops' enable pins.
     - Sign-off timing
     - Covered (s04)
   * - G8
     - A stuck-high mutant on an enable whose extra loads nothing reads
       cannot be caught by any bench.
     - Low
     - No fault of the design. The sign-off replaces such a mutant when
       its proof shows that no output changes. Enable mutants of the held
       direct-lag entries do change outputs and are caught.
     - test=overrun (held-entry enable inverted) and test=allclose
       (held-entry select stuck high), run b04, and check-direct-close
     - Covered (b04): both enable mutants of the held entries are caught,
       and the proof shows that no close follows a direct-lag step
   * - G9
     - The plan's table gave no duty figures, the specification miscounted
       its list, and the 16-flop rule was argued by area.
     - Low
     - Duty figures from runs p01 and p02 are in the tables, the list is
       counted again and the rule rests on power alone.
     - None needed
     - Fixed
   * - E1
     - A single capture point for both flags after the map's last write.
       The direct-lag steps of the next interval's first sample run before
       that write and clear the direct flag first, so a record whose only
       clamp is in a direct lag reads bit 31 as 0.
     - High
     - The direct flag is copied into the held entry with the lags, a bit
       for each of the three entries. The map flag is kept for each bank
       and read with the header, after the interval's last write. Bit 31 is
       their OR.
     - test=allclose (slot 0 clamps in a direct lag only, and its next
       record reads 0) and test=stopmid (a clamp only in the map's last
       word of the last sample reads 1), on the RTL and both ECO
       netlists, runs b05 and s07
     - Covered (b05, s07)
   * - E2
     - A stop soon after an interval end takes the previous or a discarded
       interval's flag, and a stop while the last counted sample's write is
       in flight misses a clamp that lands in the closed bank.
     - Medium
     - The steps and writes of an interval's first sample clear its unit's
       flag, and a stop closes only after both units have finished the
       last sample that it counts.
     - The slot bench sweeps a stop over every cycle from the start of an
       interval's last pass to the next interval's second pass, with a
       clamp only in the last word (seed 1), and over the clamping pass
       (seed 2). check-discard-sweep (check-discard-sweep-eco in release
       1.3) sweeps every cycle again with
       that interval discarded by an overrun. test=stopmid stops at nine
       points of that span, run b05
     - Covered (b05)
   * - E3
     - Copying the new registers' fan-in cones from a fresh synthesis
       rebuilds each lane's adder and comparison, hundreds of cells with
       new loads on the full-cycle read-modify-write path.
     - Medium
     - The ECO taps the saturation selects of the frozen netlist, found by
       query, with one gate for each of the six lanes, and the final
       netlist is proven equal to the patched RTL. The cells-added goal
       follows from that count.
     - ECO run e01: 41 cells joined, one load added on each of twelve
       select nets, none on the read-data and addend nets, and the slow
       setup slack before and after
     - Covered (e01)
   * - E4
     - Every free site of the slot holds a filler, so new cells with every
       start cell locked have no legal site.
     - Medium
     - The fillers are removed, the new cells legalized with every start
       cell locked, and the rows filled again. The frozen placement
       comparison counts only cells with signal pins, so the fillers need
       no entry under except, and an entry that matches nothing fails.
     - ECO run e01 legalization log and the frozen check of roc_slot_eco
     - Covered (e01)
   * - S1
     - Spare flops with the clock pin tied low are registers that no clock
       reaches. The flow's constraint check at placement stops on
       unclocked register pins, the sign-off's timing setup fails in every
       mode, and the power-group script fails on registers that no clock
       port reaches.
     - High
     - Spare flops are sinks of an ungated leaf of clk_core, with the
       reset pin tied active and D, scan data and scan enable tied. They
       are on no chain, and the scan and power-group checks name them.
     - CI flow through global placement with the spares in (check-floorplan:
       spare clocks on the ungated net), check-floorplan-routed (every
       spare flop on an ungated leaf), the sign-off's timing in func and
       shift at both levels, and the power-group script on the final
       layouts, runs r10 and s08
     - Covered (r10, s08)
   * - S2
     - Release 1.2's planted fault that drops the direct step removes a
       line of the slot top that the saturation patch re-aligns, so it no
       longer applies, and a fault that cannot be planted fails the faults
       check at both levels. The four saturation faults name the ECO's
       build copies.
     - High
     - Every fault patch is written again against the folded RTL, and the
       four saturation faults name the sources' own paths and are planted
       at both levels.
     - The sign-off's faults check at both levels, every fault applied and
       caught (12 at the slot, 17 at the top), runs r10 and s08
     - Covered (r10, s08)
   * - S3
     - The locked ECO limits files need equal copies in the project and a
       configuration of their name. Once the ECO configurations leave
       main, the lock check fails on every landing.
     - Medium
     - The ECO limits files leave the lock in the same change that locks
       the folded RTL and testbench.
     - signoff lock in the function checks that CI runs, on the landing
       that removes the ECO configurations, and in run s08
     - Covered (s08)
   * - S4
     - A group as first listed adds up to 16 cells with 37 inputs, so one
       tie-high and one tie-low would carry at least 19 loads against the
       limit of 8, and the electrical check fails. Repair merged ties with
       few loads into one until they were set do-not-touch.
     - Medium
     - 16 cells and at least five ties a group, at most 8 loads a tie, and
       the ties and tie nets do-not-touch.
     - The sign-off's electrical check at both levels, and the spare
       step's report (spares.rpt) listing every tie and its loads (6 to 8),
       held by the floorplan check, runs r10 and s08
     - Covered (r10, s08)
   * - S5
     - At the top the rows under each coefficient SRAM's keep-out form a
       strip about 824 um long. With groups only along the spine and
       stubs, its middle lies about 400 um from any group, against the 150
       um radius.
     - Low
     - Groups also go in those strips, three in each, about one every 300
       um.
     - The spare step's report of the largest distance from a row site to
       a group (139.2 um in the slot, 140.3 um at the top), held by the
       floorplan check, which fails on a slot with one group removed,
       run r10
     - Covered (r10)
   * - M1
     - The revision XOR placed at the APB-side response register, or
       qualified by a reset net, differs from the patched RTL: the
       core-side read-data register loads 2'b01 where the RTL loads 2'b10,
       an APB-side decode of the address at a later edge inverts another
       register's bits 1:0, and a core-side reset net releases about 14 ns
       before the pclk half, so an ID read in the first pclk cycle after
       reset returns the error answer with bits 1:0 inverted.
     - High
     - XOR at the D pins of bits 1:0 of the core-side read-data register
       (gated response clock, no load multiplexer), with the ID select
       built from the read multiplexer's own terms, found by function; no
       reset term; the APB side and the bridge unchanged.
     - The stage's function check of the new D pins; the sign-off's
       equivalence and RTL checks of the ECO netlist against the patched
       RTL; the bench's ID read, write to 0x000 and read back, reads of
       0x004 and of an unlisted address, and ID reads from the first cycle
       after every reset ends, on the RTL and on the synthesized and final
       netlists; planted faults at the APB side, with a wider select and
       with ID bit 0 left at 1; runs b07, e02 and s09
     - Covered (b07, e02, s09)
   * - M2
     - The [frozen] start and the mask XOR both come from make's rebuild of
       the base. A tool or setting change that moves one cell changes the
       front-end layers against the released ones while [frozen] and the
       XOR still pass, and the metal masks no longer fit the base.
     - High
     - A committed record of release 1.4's final layouts (each level's
       instances with master, place and orientation, fill included, and
       each front-end GDS layer), written by scripts/base_record.py; the
       ECO stage starts only once the rebuilt base equals it.
     - check-base before every ECO stage, and check-base-bad, which fails
       on the top with one inverter moved by one site, runs e02 and s09
     - Covered (e02, s09)
   * - M3
     - CI must run the sign-off's early check on every level, on a placed
       database or the synthesized netlist; the ECO top has neither before
       the whole base flow and the ECO, which do not fit CI's 20 minutes.
     - Medium
     - CI runs the ECO configuration's function checks beside both base
       levels', proves the synthesized patched top equal to the patched
       RTL, and runs the early check on that netlist; the whole ECO runs in
       make signoff.
     - The CI steps eco function checks, eco top proof and eco top early,
       in the CI dry run of run s09 (ten steps in 669 s) and in CI on the
       first landing with the ECO configuration
     - Covered (s09); the landing's CI log follows it
   * - B1
     - Release 1.5's planted fault that leaves ID bit 0 at 1 is the correct
       design at revision 3, whose ID 0x524F4303 has bit 0 at 1. The fault
       changes nothing or fails to apply, the bench passes on it, and the
       faults check fails. No fault shows that the revision byte has left
       its earlier values.
     - High
     - Two faults on the folded RTL replace it, which leave the revision at
       0x02 (bit 0 at 0) and at 0x01 (bit 1 at 0). Every fault of release
       1.5 is written again against the folded RTL.
     - The sign-off's faults check of caerleon_roc, both revision faults
       applied, each caught by the bench run that its entry names, run b08
     - Covered (b08)
   * - B2
     - With the RTL and the testbench unlocked together, a landing that
       changes an RTL line and weakens the bench check that would catch it
       passes CI, and the slot's RTL, which must rebuild byte for byte, is
       free to change. Locking only the bench after the release leaves
       revision 3's RTL free on main.
     - Medium
     - The slot's RTL, the wrappers, the slot bench and the scoreboard
       package stay locked through release 1.6. The folded bench's
       difference from release 1.4's bench with release 1.5's patch applied
       is shown in a run record. At release the whole RTL and testbench are
       locked as revision 3.
     - signoff lock in CI on every landing, the bench difference in run
       b08, and the slot's final DEF equal to release 1.4's in run s11
     - Covered (b08, s11)
   * - B3
     - The top's 0.2 ns share and the 0.35 ns test_clk figure named no set
       of sinks. A macro clock lead of 0.3 to 0.5 ns, which the map read
       budget would allow, alone exceeds 0.35 ns.
     - Medium
     - The figures count the sinks that the clock-tree and flat timing
       checks count, SRAM clock pins included, with the macro lead held to
       0.1 ns (Caerleon-ROC Sizes and Margins, section 10.6). The own
       clock-tree check holds them at slow and fast.
     - The own clock-tree check and the flat timing check on every trial
       build, with both figures in run r11's table. Every build of the
       release flow meets them (t3, x14, the release build of run s11,
       and x15 and x16 on two other placements); the builds before the
       flow's clock changes and one variant that was not taken (x13, a
       tighter skew aim) miss, as r11 lists
     - Covered (r11, s11)
   * - B4
     - The GDS XOR by layer stays on main with a single top GDS to compare,
       so make either runs a check that cannot run, which fails, or keeps a
       script that it never runs.
     - Low
     - The XOR, the base-record generator and the record leave main with
       the ECO. The next metal-only ECO takes them from commit 2a9a12d.
     - Release run s11 of make signoff on a clean checkout, with no target
       naming the removed scripts
     - Covered (s11)
   * - B5
     - A 160 MHz scoping of setup paths alone misses that the one-cycle
       slot reset release loses about 0.87 ns of its recovery window, and
       that the shared enables of the slot root gates and of the store's
       gates must reach both ends of the spine.
     - Low
     - The scoping also reports recovery and removal on every reset and
       the clock-gating checks at 6.25 ns, each beside its figure at
       7.142 ns.
     - Scoping record t01
     - Covered (t01)

The findings of the ninth review are listed in the following table in the
same form. G1 to G3 are faults of the testbench, and G4 to G6 lesser
findings that the plan fixes as well.

.. list-table:: Findings of the ninth review
   :header-rows: 1
   :widths: 5 26 8 23 18 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - G1
     - The rst_adc_n and rst_core_n sweeps stop at core-cycle offset 67,
       which is the whole sample period only at 7.142 ns. At 6.25 ns a
       sample period holds 78.1 cycles, so offsets 68 to 77, the last
       69 ns before a sample forms, are never reset. The core sweep also
       skipped offsets, and its parity counted samples rather than the
       transfer toggle.
     - High
     - Both sweeps cover ceil(SAMPLE_NS / period) offsets (69 at
       7.142 ns, 79 at 6.25 ns) at both toggle levels, record each offset
       that a reset reached, and fail on one not reached.
     - test=resets at both periods with the offsets reached printed; the
       planted fault fault_cic_count_keeps_nine, which only a reset in the
       last clk_adc cycle of a sample period catches (offsets 62 to 68 at
       7.142 ns, 71 to 78 at 6.25 ns)
     - Covered (b10, s12)
   * - G2
     - The larger of a map-side and a stream-side figure does not bound a
       record's drain. At 6.25 ns test=backpressure,seed=3 failed the old
       limit of 10.5 sample periods with drains of 11.2 to 12.5, and the
       workload met it with 0.1 left. The sizes counted two map reads a
       cycle where the RTL issues one.
     - High
     - One cycle model of the drain, the arbiter and the run's own
       res_tready, built from the specification's drain and arbitration
       statements, gives each full record's limit with one cycle of
       tolerance.
     - test=workload and test=backpressure,seed=3 at both periods, with
       the model's agreement printed; seven planted slow drains, port B
       unused among them, each caught at both periods
     - Covered (b10)
   * - G3
     - The workload is timed by the sample clock, so at 6.25 ns it took
       99,522 core cycles of the 100,000 allowed, and no check held the
       limit.
     - Medium
     - The run fails at 100,000 core cycles or more, and its settling tail
       is shorter, so that it ends near 96,000 at 6.25 ns. Every stop,
       restart and check stays.
     - test=workload at both periods with its core cycles and records per
       slot; the planted bench_workload_past_limit, which the run fails at
       both periods
     - Covered (b10)
   * - G4
     - The overrun case's refill word and other stimulus points were tuned
       at 140 MHz, so at 6.25 ns a case could be missed and its planted
       fault pass.
     - Low
     - Each point that counts core cycles against the sample period is
       derived from the period, or shown to reach its case at both periods
       by a bench check and its planted fault.
     - The faults check of both configurations at both periods
     - Covered (b10)
   * - G5
     - The outline is kept, so synthesis at 6.25 ns may add only about
       0.6% of cell area in the slot and 0.4% at the top within the
       floorplan check's tolerance.
     - Low
     - Synthesis recovers area on paths with slack, and a miss is listed
       with its figure, never met by a new outline.
     - The floorplan check on every trial build of the speed grade, which
       is that release's own work
     - Open: the speed grade's floorplan checks have not run. Main's top,
       synthesized at high effort, starts at 53.9%, 0.6 points below the
       window's upper edge (run s17)
   * - G6
     - The sizes counted the drain at two map reads a cycle, on both
       ports, where the RTL reads one in each cycle that the pass leaves
       free.
     - Low
     - The specification states the RTL's drain rate, one read a free
       cycle and P - 61 a sample period of P cycles (Caerleon-ROC
       Functional Specification, section 6.3), and the sizes and the
       drain model start from it.
     - The specification's drain section, Caerleon-ROC Sizes and Margins,
       section 3, and the testbench's drain model in run b10
     - Covered (b10)
