Design review
=============

The plan was reviewed before design work, from the requirements and the plan alone. Each finding below names the
failing case, the fix, and the test or run that covers it. The last column says where the finding stands, and a
figure in it names the run that made it. Where no test exists, the column gives the reason.

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 26 22 12

   * - ID
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - R1
     - high
     - Job A is aborted after its last candidate has issued. It reports at once, its slot is freed and job C
       takes it. A's last candidate then reaches the compare and presents a second result for A, or one for C.
       Separately, an abort at zero credits could not both report at once and wait for a credit.
     - Candidates carry slot and generation bit, and candidates of an ended job change nothing. An aborted job
       waits for a credit like any other. The abort window is stated in cycles, and an abort that meets the
       presentation of its job's result is ignored.
     - Bench run ``abort``: one trial for every cycle from JOB beat to result, at zero credits and with a result
       waiting, then slot reuse, one result per tag and the next job's cost.
     - Passes in sign-off's bench check on run 22. Run 23 added ``abort_start``, which checks an abort against the
       start of its job's candidate and catches mutant 31 (a candidate that starts in the abort's cycle). With it the
       mutant check catches 28 of 30 and 17 of 20 on f33865a, and 17, 24, 96, 99 and 101 stay listed as power-only or
       equivalent at W = 4.
   * - R2
     - high
     - With two slots, one-candidate 8x8 jobs run at one candidate per 45 to 60 cycles, not one per 16.
     - Four slots. No gap while 16k(S - 1) + 16 >= T + 22, and the rate of smaller jobs is specified.
     - Bench runs ``workload`` (16-candidate CUs) and ``small_masks`` (1, 2 and 4 candidates).
     - Both pass in sign-off's bench check on run 22, with 256 cycles for an 8x8 CU of 16 candidates.
   * - R3
     - high
     - Lane k's east half and lane k+1's west half form one 915 ps path. With 330 ps port delays each half may take
       585 ps, so an abutted pair fails by about 165 ps while each lane passes alone.
     - The stream ports are constrained with 613 ps (943 - 330) of input and output delay.
     - SDC review by sign-off's timing check, then the two-instance flat timing and the model-against-flat
       comparison.
     - Closed for setup. Sign-off's sdc check passes on run 22. On run 24 the pair check read 33.0 ps more slack
       from the models than from flat timing at u_a/str_out_valid. The flat session had left each lane's core_clk
       wire without parasitics, which put u_b's stream clock gate 45.5 ps early against 16.2 ps at u_a's launch.
       The check now stitches the shared inputs and the outer stream ports from both lanes' SPEF and fails on any
       net annotated only in part (55bf88b). On run 24's views it then passes with +8.0 ps, the models reading
       3.6 to 8.0 ps more slack at every crossing bit, because their setup arcs were measured with an ideal input
       edge. A single lane's models agree with flat timing within 0.6 ps at every port and corner on run 24.
       On run 32's views the pair check passes with +7.2 ps and the single-lane models agree within 0.7 ps (runs/32).
   * - R4
     - medium
     - A 4x4 tie between non-transposed mode 5 and transposed mode 2 went to mode 5, against the rule that a tie
       goes to the lower mode.
     - c = 2 * mode + transposed, so a tie goes to the lower mode and then to the non-transposed form.
     - tests/cases/tie (weights chosen so both costs are equal), applied by bench run ``vectors``.
     - Passes in sign-off's bench check on run 22.
   * - R5
     - high
     - JOB C is dropped with the slots full and its ORIG beats land in job B. A job whose originals never arrive
       holds its slot and blocks weight writes.
     - ORIG beats carry tag and beat index and are matched to a held job. Unmatched or repeated beats are dropped
       and flagged. A job starts only with all its originals, an abort ends one that waits, and clearing enable
       stops new jobs only.
     - Bench run ``orig_errors``.
     - Passes in sign-off's bench check on run 22.
   * - R6
     - high
     - An idle lane holds credits with the cost unit's gate closed. A core reset passes, but the gated flops see no
       edge, so the credit count survives the reset.
     - Clock gates are held open in reset. Valid, acknowledge, credit and port flip-flops sit on the ungated clock.
     - Bench run ``core_reset`` (reset of an idle lane that holds credits), the four-state reset simulation and
       gate-level runs from random starts.
     - Covered on run 22. ``core_reset`` passes in the bench check, the four-state reset check passes on the RTL, and
       gatesim passes 24 of 24 on both netlists from three random starts and from all ones.
   * - R7
     - high
     - A LAMBDA write waits for a job. cfg_rst_n is pulsed and the master starts a STATUS read in the first cycle
       after. The core later performs the stale write and raises its acknowledge, which answers the read.
     - The configuration reset is synchronized into the core, cancels an access not yet performed and clears the
       core's acknowledge. The cfg_clk side forwards a new request only when the core's handshake reads idle.
     - Bench run ``cfg_reset``.
     - Passes in sign-off's bench check on run 22.
   * - R8
     - medium
     - After core_rst_n rises, a credit or LINE beat in the third cycle is taken by some lanes and not by others,
       and a refused credit is lost.
     - doc/interface.rst gives the edge table: edges 1 and 2 ignored, 3 undefined, 4 and later taken.
     - Bench run ``core_reset``: a credit and a LINE beat in each of the first five cycles after release.
     - Passes in sign-off's bench check on run 22.
   * - R9
     - high
     - A north-to-south trunk takes about 110 ps at SS, so the stream and decision registers see the clock about
       110 ps apart, beyond 80 ps of skew and sign-off's port-register window.
     - A trunk to the core's centre, equal delay to every unit gate, one target latency for every subtree, and the
       insertion-delay sum shown in the specification.
     - Clock tree run with arrivals at every gate and port register at SS, TT and FF, sign-off's clock checks and
       the project's insertion and skew script.
     - Open on skew. The plan's trunk was built on the placement in runs 19 and 21 and not kept, and the flow copies
       the largest unit gates instead (runs/21). On run 24 the project's check reads 339.7 ps of insertion and 111.3
       ps of skew at SS, with the SRAM clock pins as the earliest sinks (run 22: 348.1 and 131.3 ps). Sign-off's
       port-register window passes on run 22. The skew is followed under C2 and D1 below. Run 32 reads 366.7 ps of
       insertion and 117.1 ps of skew at SS (runs/32), and run 33 354.4 ps and 142.5 ps (runs/33), and run 34 369.2 ps and 122.3 ps (runs/34), and run 35 345.4 ps and 124.0 ps (runs/35).
   * - R10
     - high
     - cfg_rdata is held in core flip-flops but budgeted on cfg_clk, so every core edge near a cfg_clk edge fails
       setup, and clock groups would remove the bound.
     - Every control input is captured and every control output driven by cfg_clk flip-flops. The core samples held
       cfg_clk registers under a qualified crossing.
     - Sign-off timing and crossings in mode func on every control port, and the model-against-flat comparison.
     - Covered on run 22. Sign-off's crossings and constrained checks pass, its slack check finds no miss at a control
       port, and the models agree with flat timing within 0.7 ps.
   * - R11
     - medium
     - The east column stacks 84 + 21.6 + 46.8 = 152.4 um under a 25 um top band in a 185 um core, leaving 7.6 um
       for all halos.
     - A top band of about 14 um, halos of at least 4 um, and the column sums in the specification.
     - The floorplan script with its halos, check_placement, and the CI floorplan check.
     - Passes. The floorplan check passed on the changed RTL (runs/16), and sign-off's placement and macros checks
       pass on run 22.
   * - R12
     - medium
     - The outline was to be fixed before W and without scan flip-flops, which moves utilization from 54% to 56%.
     - W is settled first. Utilization is counted at the floorplan with scan flip-flops, taps and macros, before
       repair buffers.
     - The floorplan script's utilization count and sign-off's utilisation_pct.
     - Followed. The floorplan count is 54.00% on the frozen RTL (runs/10) and 53.89% on the RTL of b407851 in the
       same outline (runs/16). After routing, vt_share reads 56.77% on run 22 and 57.06% on run 24.
   * - R13
     - medium
     - Nothing stood between the decision flip-flops and their pins, sign-off wants a buffer at each switching
       port, and SDFHx1 has only QN.
     - A buffer at every port pin, fed by its flip-flop within a few microns, counted in the 300 ps.
     - Sign-off's electrical check and the decision paths at SS.
     - Passes on run 22. Sign-off's electrical check, which wants a buffer at every switching port, passes, and setup
       at SS is met in both modes with the outputs included (+10.1 ps). On run 24 sign-off misses output setup at SS
       by 2.4 ps on 6 of 196 outputs, the worst at str_out_data[35]. The ECO of commit 8efded9, which reads the SDC after
       the SPEF, met it with +7.1 ps on the same routing (runs/24).
   * - R14
     - low
     - The largest cost was given as 71,155,776. The right value is 71,155,712.
     - Corrected, and 27 bits still suffice.
     - Bench run ``extremes`` (samples 0 against 1023, full rate table and lambda) and tests/cases/extremes.
     - Passes in sign-off's bench check on run 22.
   * - R15
     - high
     - Found by bench run ``random`` (seed 1) after the plan was fixed. Job 164 in slot s is aborted with
       candidates in flight, reports, and the slot is taken and freed again by another aborted job before job
       197 takes it. With a one-bit generation the third owner has the first owner's bit, so job 164's
       candidate c = 15 updates job 197's best, and job 197 reports mode 15, which its mask does not request,
       23 cycles after its JOB beat.
     - The generation is an 8-bit job number counted over accepted jobs. At most one job is accepted a cycle
       and a candidate is in flight for about 100 cycles, so the number cannot repeat within a flight.
     - Bench run ``random`` at seed 1, which failed before the fix, and seeds 2 to 11, all passing.
     - Seed 1 passes in sign-off's bench check on run 22. The change was reviewed as below.

Changes review
--------------

The changes made after the first review (the 8-bit generation of R15, the CTU operation queue with its discard
of stale answers, the eight-buffer candidate store, and the 8x8 timetable for every CU size in the residual path)
were reviewed in the same way, from the requirements and the specification documents alone.

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 26 22 12

   * - ID
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - C1
     - high
     - Job A in slot 0 is aborted while its CTU read waits behind other reads, its slot is freed and job B takes it.
       A's answer then arrives with slot number 0 and would be taken as B's references.
     - The intake counts each slot's outstanding reference reads and keeps an answer only when it is the slot's
       last outstanding one. The rule was in the RTL but not in doc/units.rst, which now states it.
     - Bench runs ``abort`` and ``random`` (slot reuse after aborts), and the intake unit testbench's directed
       case of an abort with a pending CTU read.
     - Covered by the bench. ``abort`` and ``random`` pass in sign-off's bench check on run 22, and the abort storm in
       ``abort`` reuses slots while reads of aborted jobs are still queued (runs/09). The intake unit testbench was
       never written.
   * - C2
     - medium
     - The stream repeats JOB (8x8, y not 0, aborted at once with a credit returned) and three CTU beats. Each
       read leaves three cycles of backlog, and after about nine jobs a CTU write finds the queue full and is
       dropped, so later jobs use a wrong neighbour sample. The claim that four slots never fill the queue is
       false.
     - The intake pulses a released slot to the CTU memory, which marks that slot's queued reads void. A void read
       leaves the head in one cycle without an SRAM access and still answers its slot, so the intake's count of
       outstanding reads stays exact. The bound of 12 entries did not hold: a job aborted after its read was
       performed keeps the read's backlog, and four held jobs alone can reach 13. doc/interface.rst now gives the SoC
       a rule for late aborts and derives a bound of 14 entries under it. STATUS.neighbour_overflow is kept.
     - Bench run ``abort``, last case: 32 jobs aborted at once with three CTU beats each, then a 16-candidate job
       that reads the CTU words written in the last rounds, with STATUS.neighbour_overflow read after the storm and
       after the job.
     - Superseded. The bound of 14 did not hold, because jobs aborted late may share the same three free cycles:
       four jobs in 75 cycles leave 84 cycles of queue work and nine entries behind a round. The queue was replaced
       by the word map of the CTU store review below.
   * - C3
     - high
     - A 4x4 candidate that follows an 8x8 candidate with no gap writes the in-place transpose rows where the 8x8
       block's columns have not yet been read.
     - Every size runs on the 8x8 timetable, one line every 8 / W cycles, so each write of a small CU lands where
       the previous block's read has just freed a cell. doc/units.rst now states the timetable.
     - The residual-path unit testbench (all sizes mixed back to back at the full rate, against the model) and
       bench runs ``random`` and ``vectors`` (mixed sizes).
     - Covered by the bench only. ``random`` and ``vectors`` pass in sign-off's bench check on run 22. The
       residual-path unit testbench was never written, so a small CU right behind an 8x8 at the full rate is exercised
       only where those runs happen to draw it.
   * - C4
     - medium
     - With sustained 16-candidate 8x8 jobs, four slots can hold a best or a kept buffer and four candidates can be
       between their first level group and their decision, which is exactly eight, with no rule for a ninth.
     - At W = 4 a buffer was held from the first level group to the decision for about 48 cycles, so at most
       three candidates were in flight. After the pipelining pass for 943 ps it is about 54 cycles and four can
       be in flight, so all eight buffers can be in use, with no margin. An assertion in the store fires if
       none is free. doc/units.rst states the bound.
     - Bench run ``workload`` with the store's assertion, which has not fired.
     - Tested, with no margin. The assertion is compiled into every bench run and has not fired, and the bench check
       passes on run 22. No test can add the margin, which would need a ninth buffer.
   * - C5
     - medium
     - The SoC reads a presented result's 56 store words over about 1,500 cycles while the slot's next job gets
       its first best and releases the buffer, so later reads return another candidate's data. SLOT_RESULT has no
       generation field to detect it.
     - Proposed: put the job's generation in SLOT_RESULT and have the SoC check it after the reads, or a hold bit
       that keeps the slot from refilling. Not done. doc/interface.rst states the hazard and the SoC's rule of
       reading SLOT_RESULT again after the data.
     - Bench run ``store_window`` (S6) checks the SoC's rule. Store data count only while SLOT_RESULT reads the same
       buffer and tag before and after them, and the run fails if SLOT_RESULT keeps naming a released buffer.
     - Rule tested. ``store_window`` passes in sign-off's bench check on run 22. The generation field and the hold bit
       were not built, so there is nothing of theirs to test, and a SoC that breaks the rule still reads mixed data.

No finding eased a requirement.

Second review of the plan
-------------------------

A second review read the plan and the requirements and gave six cases, with nothing run. Each case now has a
directed bench run, which was run on the RTL of the freeze (2856d71) and on the RTL with the control-port change.

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 26 22 12

   * - ID
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - S1
     - high
     - With a one-bit generation, job A is aborted with a candidate in flight, B takes the slot and is aborted, and
       C takes it with A's generation. A's candidate then updates C's best.
     - None needed. The generation is the 8-bit number of the job among accepted jobs (R15), so A, B and C differ,
       and it can't repeat within a candidate's flight of about 100 cycles.
     - Bench run ``abort_reuse``: three slots held, then A, B and C in the fourth, with A's abort swept over 16 to
       56 cycles and C's originals delayed by 0, 60 or 120 cycles (126 trials). It fails on a copy of the RTL that
       matches candidates on the slot alone.
     - already handled
   * - S2
     - high
     - The CTU store held "the top row and left column" of the CTU, so a CU at x = 16, y = 16 would read row 0 and
       column 0 instead of row 15 and column 15.
     - The interface already defined the store by position, and the lane reads position (x mod 128) + i and y + j.
       Its wording is now settled as a rolling store of the latest final row and column, kept by the SoC after
       each CU, with y counted inside the CTU and an example.
     - Bench run ``neighbours``: five 8x8 CUs, among them x = 16, y = 16 and x = 120, y = 64, with decoys in every
       other word. Each wrong reading (positions 0 to 7, the other store, x and y swapped) gives another result,
       and a copy of the RTL that reads words 0 to 3 fails.
     - already handled, wording fixed
   * - S3
     - high
     - A LAMBDA, RATE or WEIGHT write waited for an idle lane. Under continuous traffic it was never acknowledged,
       and the port could no longer clear CTRL.enable or read STATUS.
     - An idle-only access is decided at once. With a job held it is acknowledged without effect and sets the
       sticky STATUS.refused, and STATUS.busy shows held jobs. Software disables the lane and waits for busy to
       clear before writing.
     - Bench run ``refusal``: three jobs held throughout, four idle-only accesses each acknowledged in 4 to 5
       cfg_clk cycles, then the drain and a write that the next job uses. It fails on the frozen RTL (no
       acknowledge within 600 core cycles).
     - Fixed in b407851, the RTL of runs 17 to 22. ``refusal`` passes in sign-off's bench check and in gatesim on both
       netlists of run 22.
   * - S4
     - high
     - A core reset after the core had acknowledged a CTRL write, but before the request fell, made the core take
       the request again, so the lane was enabled after a reset that should disable it.
     - After a reset the core takes no request until it has seen the request low, and the cfg_clk side withdraws
       and raises it again only while cfg_ack is low, so an acknowledged access is never repeated.
     - Bench run ``reset_handshake``: a CTRL write whose master switches to LAMBDA at cfg_ack, with core resets of
       2, 4 and 8 cycles swept from 2 to 60 cycles after the request. It fails on the frozen RTL at 8 offsets,
       where CTRL read 0x51 after the reset.
     - Fixed in b407851, the RTL of runs 17 to 22. ``reset_handshake`` passes in sign-off's bench check and in gatesim
       on both netlists of run 22.
   * - S5
     - medium
     - A JOB with mask 0, or an 8x8 JOB with only bits 16 to 31 set, has no candidate and so no result, and its
       slot is never freed.
     - None needed. Such a beat is dropped with STATUS.empty_mask, and mask bits above the size's last candidate
       are ignored.
     - Bench run ``empty_masks``: four such beats each dropped with only empty_mask set, four good jobs all
       accepted afterwards, bit 15 with bits 16 to 31 running candidate 15, and a 4x4 with bits 16 to 31 running.
     - already handled
   * - S6
     - medium
     - The winning levels and reconstruction of a presented job can be overwritten while software reads them
       through the STORE window, and no register names the area.
     - None needed beyond C5. SLOT_RESULT names the buffer and tag, the buffer is kept until the slot's next job
       has its first best, and the SoC reads SLOT_RESULT again after the data.
     - Bench run ``store_window``: job A's buffer read in full four times while 42 jobs run in the other slots, then
       after the next job in A's slot, with SLOT_RESULT read around each pass.
     - already handled

Control port change review
--------------------------

The control-port change of S3 and S4 was reviewed from the requirements and the changed interface and unit
documents alone. Findings 1 to 4 and the first points of 5 and 8 are answered in the documents. The RTL already
behaved as they now say, which was read in the RTL and not tested separately.

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 26 22 12

   * - ID
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - K1
     - medium
     - A read acknowledged across a core reset could return reset or torn data if ``read_data`` were reset.
     - ``read_data`` has no reset and changes only when an access finishes. The interface says so.
     - Read in the RTL. No bench run reads across a reset.
     - documented
   * - K2
     - medium
     - The 16-cycle bound and the reset table ("control accesses ignored") contradicted the rule that a held
       request is performed after a core reset.
     - The bound holds outside resets. The table points to the rule, which now gives the 20 ns window in which an
       acknowledged write can be cleared by the reset, and software rewrites the registers after a core reset.
     - Bench run ``reset_handshake`` judges each pulse by the time of cfg_ack against that window.
     - documented, tested
   * - K3
     - medium
     - Whether an idle-only access is refused or performed was decided in a cycle that the SoC can't observe.
     - The interface now gives the outcome in port terms: performed if no job is held from the sampling of cfg_req
       to cfg_ack, refused if one is held throughout, either otherwise.
     - Bench run ``refusal`` covers the two settled outcomes. The "either" window is not tested.
     - documented
   * - K4
     - medium
     - Writing CTRL = 0 to stop new jobs changes the lane number, so held jobs' ORIG beats no longer match and
       busy never clears.
     - The drain procedure now writes CTRL with its lane unchanged, keeps returning credits and sends or aborts the
       held jobs' remaining ORIG beats.
     - Bench run ``refusal`` drains this way.
     - documented
   * - K5
     - medium
     - If cfg_ack could fall while cfg_req is high, a withdrawn request could be raised again with a changed
       address.
     - cfg_ack stays high until cfg_req is sampled low, and the request is raised again only while cfg_ack is low.
     - Read in the RTL. Bench run ``reset_handshake`` changes the address at cfg_ack.
     - documented
   * - K6
     - low
     - One sticky refused bit doesn't say which access was refused, a refused WEIGHT read looks like a zero word,
       and a refused low half leaves the staging register old for the following high half.
     - Proposed: return the refusal with the acknowledge, and make low-half WEIGHT writes not idle-only.
     - None for the proposal. Bench run ``refusal`` for the behaviour that doc/interface.rst gives.
     - Open as a proposal. Neither change is in the RTL, so no test exists for it. ``refusal`` checks what the
       interface now states (a refused read returns 0 and sets STATUS.refused, and a refused low half leaves the
       staging register as it was) and passes in the bench check on run 22.
   * - K7
     - low
     - A configuration reset pulse shorter than a clock period may reach one domain only, and a master that keeps
       cfg_req high through a configuration reset has its cancelled access performed.
     - A minimum low time of three cycles of the domain's own clock for each reset, with both clocks running.
       Proposed: a master that drops cfg_req during the reset.
     - None. Bench run ``cfg_reset`` pulses cfg_rst_n for 4 to 6 cfg_clk cycles, and keeps cfg_req high for the first
       three edges of one pulse, after an access that was acknowledged.
     - Minimum reset low times stated in doc/interface.rst and doc/integration.rst (Resets), so a shorter pulse is
       outside the specification. Open as a proposal for cfg_req, for which neither document gives a rule during a
       configuration reset. A request held through a whole reset is not simulated.
   * - K8
     - low
     - The stale flag between the domains is cleared on the clock ratio, not by a closed handshake, and the
       16-cycle bound is measured, not derived.
     - STATUS's set-over-clear and unused bits are now stated. A closed handshake for the stale flag is proposed.
     - Sign-off's crossings check, which lists the stale flag as a synchronized crossing. Bench run ``refusal`` fails
       any idle-only access acknowledged after more than 16 cfg_clk cycles.
     - Open as a proposal. On run 22 the crossings check passes, and ``refusal`` passes in the bench check with 4 to 5
       cycles measured (runs/16). Every bench run uses the specified clocks, 0.943 ns and 4 ns, at which the margin
       holds. Other ratios are not tested because the specification fixes both clocks, and the 16-cycle bound has
       still not been derived.

Vt change review
----------------

Run 18 tried a third threshold flavor in the ECO, RVT twins on the paths that miss hold at FF, because the
swaps to SLVT only make cells faster. The change was reviewed from the requirements and the plan alone. The
review judged it outside the agreed Vt set (LVT, and SLVT up to 25% of cells) and asked for the cause to be
repaired before routing. The flow therefore keeps RVT swaps off, and the hand-off database has LVT and SLVT only.

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 26 22 12

   * - ID
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - V1
     - blocking
     - Eighteen RVT cells in each of the eight instances bring a flavor that neither the requirements nor the plan
       name, and that the SoC's sign-off would have to carry.
     - RVT swaps are off in flow/eco.tcl (``rvt_hold_swaps``). They can be turned on once the customer accepts the
       flavor, with the plan's Vt line amended to allow RVT twins for hold after routing.
     - Run 18 with RVT off reproduced the hand-off's 210 SLVT swaps exactly.
     - followed, customer's decision open
   * - V2
     - blocking
     - The +0.4 ps of hold left by the RVT trial is the flow's figure for one mode, against an SRAM model that has
       a typical view only, so a small difference in extraction or derate turns it into a miss that corrupts the
       line memory's writes.
     - Quote sign-off's figures for both modes and mark them as estimates. Give the SRAM inputs a stated hold
       margin.
     - Sign-off's timing of the trial database gave +0.44 ps of hold at FF in func. The trial's run was stopped
       before it timed the shift mode.
     - Followed. On runs 19, 20 and 22 sign-off finds no hold miss at an SRAM input at FF in either mode, and run
       22's six misses are scan shift paths. The SRAM figures stay estimates, and repair sees 12 ps more hold
       uncertainty at the SRAM pins (V3, C7).
   * - V3
     - recommended
     - All seven misses are a register, one gate and the SRAM's 50 ps hold time. The SRAM clock reaches the pin
       after the launching registers' clock (at FF 236 ps against 219 ps for u_line0), so the tree, not the cells,
       is the cause.
     - Place the SRAM clock pins' arrival against their launching registers in the plan, and give the hold repair
       before routing a margin at the SRAM inputs.
     - Run 19: the SRAM clocks are set about 30 ps ahead of their launching registers at FF (10 to 44 ps as
       routed, see C7 below), repair gives the SRAM inputs 12 ps more hold uncertainty, and sign-off's full run
       finds no hold miss at an SRAM input in either mode.
     - followed
   * - V4
     - blocking for RVT
     - Every view and check that reads the cells needs the RVT models, and a timing run that lacks them could
       drop the paths as unconstrained instead of failing them.
     - The ECO's second session, the views and the checks read the RVT LEF and Liberty, and the GDS streams the
       RVT layouts. No check yet proves that every instance links to a Liberty cell.
     - Sign-off on the trial database: gatesim 24 of 24 on both netlists, lvs with no open, and the same rtl
       and equiv results as the hand-off. The project's scan check reads the RVT models too.
     - Not needed while RVT swaps are off. The hand-off has no RVT cell (vt_share reads 0 on runs 19 and 22), and
       sign-off's constrained check passes on run 22. A check that every instance links to a Liberty cell is still
       missing and must come before RVT swaps are turned on.
   * - V5
     - medium
     - A single RVT cell among LVT and SLVT neighbours may leave implant regions that break the deck's width or
       spacing rules, which a metal-free ECO can't repair.
     - Run sign-off's DRC on the trial's GDS.
     - Sign-off's DRC found the same 36 markers in 4 rules on the trial as on the hand-off, in the 105 windows
       that the deck sampled. Whether those windows hold any of the 18 RVT cells was not checked.
     - No test, because the hand-off has no RVT cell. RVT swaps have been off in flow/eco.tcl (``rvt_hold_swaps`` 0)
       since run 18, flow/vt_libs.tcl only reads the RVT models, and vt_share reads 0 RVT cells on runs 19 and 22. DRC
       around the trial's 18 RVT cells was never checked, and must be before the swaps are turned on (V1).
   * - V6
     - medium
     - A rule of 30 ps of setup slack for each cell doesn't protect a path on which several cells are swapped, and
       an RVT register slows every path that it launches.
     - The ECO times the design again after each round, never swaps a cell twice, and undoes the hold swaps whose
       cells miss setup at the end. The cells are found by query in each run.
     - The trial ended at +3.0 ps of setup at SS by the flow's extraction.
     - followed
   * - V7
     - low
     - The Vt share doesn't say which cells count, and a share script that knows two flavors would count or refuse
       RVT wrongly.
     - scripts/checks/vt_share.tcl counts SLVT and RVT separately over the standard cells without fill and fails on
       any other flavor. The README gives the counts.
     - vt_share on the hand-off database.
     - followed

Clock structure change review
-----------------------------

Run 19 kept the clock tree builder run from the north pin, with padded early leaves and one clock buffer for each
SRAM, in place of the planned trunk. The change was reviewed from the requirements and the plan alone, with the
figures of the trunk trial and of the routed run 19 given to the review. Nothing was run for the review itself.
The review found that the change eases no limit, but that keeping it as the final structure would leave the
insertion 27.5 ps and the skew 37.3 ps over the specification, and that one routed structure and four settings of
the same builder are not three different attempts at the target. The figures that the review asked for were then
measured on run 19's ECO database with its extraction (scripts/reports/clock_window.tcl, one corner a session):

.. list-table::
   :header-rows: 1

   * - corner
     - registers (ps)
     - register window (ps)
     - SRAM clock lead over the earliest launching register (ps)
     - mean port-register arrival (ps, sign-off)
   * - SS
     - 306.2 to 377.5
     - 71.3
     - 23.9 (u_line0) to 65.3 (u_cand)
     - 327.8
   * - TT
     - 247.1 to 309.2
     - 62.0
     - 14.0 (u_line0) to 50.4 (u_cand)
     - 265.4
   * - FF
     - 216.0 to 275.0
     - 59.0
     - 10.3 (u_line0) to 43.6 (u_cand)
     - 233.9

The SRAM lead was meant to be about 30 ps at FF, and it comes out between 10 and 44 ps there, because the clock
buffer's source is chosen on placement parasitics. The figures at the SRAM pins rest on typical-only SRAM views and
are estimates.

On run 21's ECO database, which run 22 rebuilt with the same figures, a session like the clock check's read the
registers at 263.3 to 348.1 ps at SS (84.8 ps) and 180.6 to 257.5 ps at FF (76.9 ps), with the SRAM pins 45.4 to
61.0 ps ahead of their earliest launching register at SS and 30.0 to 37.7 ps at FF (runs/21). TT and the mean
port-register arrival were not read on that database.

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 26 22 12

   * - ID
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - C1
     - blocking
     - Insertion is 377.5 ps at SS against 350 ps. Padding only delays early leaves, and about 140 ps of the
       free-running branch is the builder's delay buffers that wait for the gated subtrees, so neither can bring the
       latest register in. The eight abutted instances are balanced to the block's insertion, so the excess comes
       out of the port budgets.
     - The planned trunk with C3 and C4. The miss stays in signoff/pending meanwhile.
     - A routed run with the insertion and skew script at SS, TT and FF, and the mean port-register arrival.
     - Met on run 22 with the gate copies and without the trunk, and again on run 24. The project's check reads 339.7
       ps at SS, 280.6 ps at TT and 252.7 ps at FF on run 24 (348.1, 286.1 and 257.5 ps on run 22). The pair check
       found +6.0 ps on run 22, and on run 24 it fails on the models' +33.0 ps at u_a/str_out_valid with 400.5 ps of
       flat slack (R3). The routed mean port-register arrival was not read, but sign-off's port-register check passes
       on run 22. Open again on run 32, whose check reads 366.7 ps at SS (298.4 ps at TT, 265.8 ps at FF) after the
       word map and the width changes, listed under clock_tree in signoff/pending (runs/32). Run 33, with the unit
       clock gates clustered in pairs, reads 354.4, 288.2 and 256.8 ps, still over at SS (runs/33). Run 34 reads 369.2, 301.5 and 273.9 ps: its
       tree is 35 ps later on average, behind a port net buffer and a fifth balancing delay buffer (runs/34). Met
       again on run 35, with the unit clock gates in SLVT and two balancing delay buffers trimmed off the latest
       register's path: 345.4 ps at SS, 284.5 ps at TT and 258.6 ps at FF (runs/35).
   * - C2
     - blocking
     - Skew is 117.3 ps at SS against 80 ps. The register window alone is 71.3 ps at SS, and the SRAM pins, 24 to
       65 ps ahead of their launching registers, widen it further. The 60 ps padding threshold was set on placement
       parasitics and doesn't follow from a skew budget.
     - Budget skew at SS as the SRAM lead plus the register window, at most 80 ps, and derive the padding
       threshold from it. Keep the SRAM pins in the measure, since leaving them out would ease the limit.
     - The table above for every routed run, and the insertion and skew script.
     - Open. The check reads 111.3 ps at SS, 96.1 ps at TT and 90.1 ps at FF on run 24, listed in signoff/pending.
       The registers alone span 59.1 ps at SS and the SRAM pins lead by 39.5 to 62.4 ps, so the lead is now most of
       the miss (runs/24). Run 22 read 131.3 ps at SS with an 84.8 ps register window. The padding window is 45 ps,
       taken from this budget with a 35 ps lead at SS (flow/cts.tcl), but the lead is still set at FF (D1). Run 32
       reads 117.1 ps at SS, 96.3 ps at TT and 87.5 ps at FF (runs/32), and run 33 142.5, 115.9 and 104.3 ps, with
       u_cand's SRAM clock pin 37.7 ps earlier than on run 32 (runs/33). Run 34 reads 122.3, 94.3 and 90.5 ps
       (runs/34). A lead aimed 15 ps at FF instead of 30 ps put u_cand's write data at -12.7 ps of hold after
       6,400 hold buffers in the clock tree stage and was taken back (runs/34). Run 35 reads 124.0, 100.3 and
       93.0 ps, with the registers spanning 62.3 ps at SS (283.1 to 345.4 ps) and the SRAM clock pins at 221.4 to
       261.5 ps (runs/35).
   * - C3
     - high
     - With the trunk the unit gates were reached within 27 ps of each other (211 to 238 ps), as planned. The late
       registers come from one subtree, the job intake's 4,009 registers behind one gate, which need four levels
       and 169 ps against the planned 120 ps. Only the builder's structure was routed.
     - Split the intake clock into one gate for each job slot, or clone its gate by placement, and cap the
       registers under one gate at about 1,000. Feed the free-running registers from the centre as a branch of
       their own, balanced like a gated subtree, instead of the builder's delay buffers. Route the result.
     - A routed trunk run that reports each subtree's delay, the spread at the gate pins, and insertion and skew at
       the three corners.
     - Followed with gates copied by placement instead of a split in the RTL (runs/21). The intake runs on six gates
       of 668 or 669 registers, and the routed lane meets the insertion (C1). A free-running branch of its own was
       tried on the placement and not kept, because the builder still delayed it (368.4 against 367.2 ps). Subtree
       delays were read on placement parasitics only.
   * - C4
     - high
     - On the trunk trial the centre is reached at 112.7 ps and the last gate pin at 238.1 ps, so a 120 ps subtree
       below it ends at 358 ps before any routing effect. The specification's stage estimates (60 ps of trunk, 60 ps
       of distribution) are about half of what was measured.
     - Give the specification's clock table a measured column, and try fewer, larger trunk stages on wide M5 and
       M6 wire and a centre net that carries only the gate pins and the free-running branch.
     - Scratch and then routed runs that report each stage at SS.
     - Tried on the placement in run 21. Two trunk stages with seven distribution buffers reached the centre at 106.9
       ps and three with five at 112.7 ps, and the latest register came at 398.1 and 410.1 ps against 367.2 ps for the
       builder with gate copies. The trunk lost to the builder, so no trunk was routed and the routed stage figures
       were not taken. The measured column is in the specification.
   * - C5
     - blocking
     - At TT 58 clock pins are over 60 ps on five leaves whose sinks lie 33 to 80 um from their driver.
     - The cause is the leaf wiring on M2 and M3 with a via stack at every sink: the placement estimate of the worst
       leaf is 33.6 ps, the global-route estimate 107.8 ps and the routed figure 99.9 ps. The global route stage
       now splits every leaf with a register over 45 ps, with a second driver of the same master on the same
       input net at the centre of the far sinks (flow/clock_leaves.tcl), so no level is added.
     - On run 19's global route two rounds took the pins over 60 ps at TT from 69 (worst 107.8 ps) to none (worst
       45.4 ps), with the latest register unchanged. Routed in run 20, sign-off's clocks check finds no clock pin
       over 60 ps at TT. The copies load the level above, which moved some registers up to 30 ps (runs/20).
     - Met on run 32, where sign-off's clocks check finds no clock pin over 60 ps at TT (39.8 ps at worst), and the
       pending row is removed (runs/32). Run 24 had 3 of 18,730 pins over, the worst 66.1 ps at
       u_upsample_forward/above_row[0][37], run 22 had 8 (worst 68.2 ps), run 19 58 and run 20 none.
   * - C6
     - blocking
     - Hold is -6.1 ps at FF on 16 SI inputs whose capture flip-flop is a far sink on one of those leaves.
     - C5, ahead of the hold repair at global route, which then sees the capture clock that routing gives.
     - Run 20: sign-off's slack check meets hold at FF in both modes (+2.1 ps), but a hold buffer on the
       str_in_valid input costs 13.6 ps of setup on the stream clock gate's enable (runs/20).
     - Open. The QN to SI hops that missed by 2.5 ps at FF on run 22 pass on run 24, where global route gives hops
       across clock leaves 10 ps more hold margin and its second hold round put in 1,713 buffers (D10). Run 24 has a
       new miss instead, -9.6 ps at FF and -2.5 ps at TT in both modes from the scan input port scan_in[5] to chain
       5's first flip-flop. Run 20 met hold by 2.1 ps before the gate copies, and its setup miss at the stream clock
       gate was gone on run 22 (+10.1 ps). On run 32 sign-off misses hold at FF by 12.9 ps at 7 endpoints, and the
       five that its report lists are QN to SI hops (u_inverse/recon_original[25] to [38], with clock leaves
       42.8 ps apart, and hops in u_control.read_data). Run 33, with a last hold round on global route's repaired
       routes, meets hold at every corner (+5.7 ps at FF), and the pending row is removed (runs/33). Run 34 meets it by
       7.9 ps at FF (runs/34). Run 35 misses it by 0.9 ps at FF in both modes at one endpoint,
       u_control.store_operation to u_control.store_read_valid, listed in signoff/pending (runs/35).
   * - C7
     - high
     - The SRAM lead is held at no corner after routing (10 to 44 ps at FF above), and the SRAM figures come from
       typical-only views. The 20 ps of hold uncertainty on the SRAM pins during repair needs a written reason and
       must stay out of the hand-off constraints. Part of the 7,400 hold buffers of the first attempt may have gone
       to SRAM data bits that carry nothing (the line banks use 80 of 128 bits, the CTU memory 40 of 64).
     - The reason for the 20 ps stands in flow/sram_hold.tcl, the stage removes it after repair, and the
       constraints in constraints/ keep 8 ps. A lead target for each SRAM, checked after routing, and tying the
       unused SRAM data bits in the wrappers are open.
     - scripts/reports/clock_window.tcl on each routed run, and sign-off's hold at the SRAM inputs at FF, marked as
       estimates.
     - Partly followed. The clock tree and global route stages add the 20 ps for repair and remove it, and the
       constraints keep 8 ps. On run 21's database the SRAM pins lead by 30.0 to 37.7 ps at FF (runs/21), and run 22's
       sign-off finds no hold miss at an SRAM input. A lead target for each SRAM and its check after routing are open
       (D1). The unused data bits are driven with zeros in line_memory.sv and ctu_memory.sv, and the netlist was not
       searched for hold buffers on them.
   * - C8
     - recommended
     - Every clock cell is SLVT, which the plan allows only where repair needs it.
     - Allow SLVT clock cells in the plan, since LVT would add latency against C1, and report the share.
     - vt_share on run 19: 0.90% SLVT of the cells, against 25%.
     - Share measured, 0.88% SLVT on run 22 and 0.78% (1,356 of 173,969 cells) on run 24. The plan's wording is
       open.
   * - C9
     - recommended
     - Without the trunk the clock layers are not stated, and M7 must stay free over the row of instances.
     - The flow routes signals on M2 to M6 and the clock on M4 to M6.
     - The landing check's floorplan script fails on any routing layer limit above M6.
     - followed

Clock gate copy review
----------------------

Run 21 copies every unit clock gate that drives more than 700 registers, after placement and before the tree is
built, and keeps the tree builder from the north pin in place of the planned trunk (runs/21). The plan has one
clock gate for each unit, so the change was reviewed from the requirements and the plan alone, with the placement
figures of runs/21 and of the clock tree stage given to the review. Nothing was run for the review itself. The
review found that gating by unit is kept, since every copy shares its unit's enable and test enable, but that the
skew limit is still broken by the SRAM clock lead, and that no routed figure yet shows the insertion met.

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 26 22 12

   * - ID
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - D1
     - blocking
     - The project's clock check reads 103.2 ps of skew at SS on the clock tree stage's database, the earliest
       sink being the CTU SRAM clock pin at 237.8 ps. The SRAM lead is set at FF, 30 ps ahead of the earliest
       register that launches the SRAM's inputs, and nothing bounds it at SS.
     - Clock each SRAM no earlier than 80 ps, less a routing margin, before the latest sink at SS and FF, and
       repair what that leaves of the SRAM input hold on the data path. The specification states the lead at SS
       and FF, as an estimate since the SRAM views are typical-only.
     - The clock check on the routed database at SS, TT and FF, and sign-off hold at the SRAM inputs at FF.
     - Open. On run 24 the project's check reads 111.3 ps of skew at SS, with u_cand/u_macro/clk the earliest sink at
       228.3 ps, and the SRAM pins lead their earliest launching register by 39.5 to 62.4 ps at SS against a 59.1 ps
       register window (runs/24). Run 22 read 131.3 ps, and on run 21's database the lead was 30.0 to 37.7 ps at FF
       (runs/21). Run 22's sign-off finds no hold miss at an SRAM input at FF. The flow still sets the lead at FF
       alone, so the finding stays open, listed under clock_tree in signoff/pending. Run 32 reads 117.1 ps at SS
       with u_ctu/u_macro/clk the earliest sink at 249.6 ps (runs/32); run 33 reads 142.5 ps with u_cand/u_macro/clk
       at 211.9 ps (runs/33); run 34 reads 122.3 ps with u_cand/u_macro/clk at 246.8 ps (runs/34); run 35 reads
       124.0 ps with u_ctu/u_macro/clk at 221.4 ps (runs/35).
   * - D2
     - blocking
     - The stage's own estimate puts the latest register at 367.2 ps at SS and the clock check at 341.1 ps. Neither
       shows the 350 ps limit met once routed.
     - Name the clock check as the measure, and give the placement estimate, the check and the routed figure
       side by side.
     - The clock check on run 21's routed database.
     - met: the stage's estimate 367.2 ps, the check on the clock tree database 341.1 ps and on the global
       route database 362.4 ps, on the ECO's database 348.1, 286.1 and 257.5 ps at SS, TT and FF (runs/21), and
       339.7, 280.6 and 252.7 ps on run 24's ECO database (runs/24). Missed at SS on run 32: 366.7, 298.4 and
       265.8 ps (runs/32)
   * - D3
     - high
     - Each gate copy is clocked about 155 ps before the register that launches its enable, and the enable net
       now spans up to eight gates across a unit. Before repair the worst path ends at a forward transform gate
       copy's enable (-433 ps on the placement estimate, against -323 ps with one gate).
     - Register each unit's enable in the RTL one cycle earlier, with the reset hold-open term ahead of that flop,
       and give each copy its own branch of the enable net. State the enable budget in the specification.
     - Sign-off setup at SS on the routed database, with the gating checks of all 32 gates.
     - Met in sign-off without the fix. Run 22's slack check meets setup at SS in both modes (+10.1 ps after 131 SLVT
       swaps) with no gating miss. The RTL registers its enables as before, the specification gives no enable budget,
       and the flow's report reads -26.7 ps at SS on the routed database before the ECO (run 22).
   * - D4
     - high
     - If an SRAM wrapper took a gated clock in the RTL, feeding its pin from a free-running net would clock it in
       cycles where the RTL doesn't.
     - Decide the SRAM clock in the RTL, and tap each SRAM buffer from a net of its own clock.
     - Equivalence and the testbench on the routed netlist.
     - followed: every ``sram_*`` wrapper takes ``core_clk`` ungated in the RTL, and the clock tree stage only
       taps a net whose root is the SRAM's own clock net before the tree (flow/cts.tcl)
   * - D5
     - high
     - The RTL holds 14 clock gates and the netlist 32. Equivalence has not been run on a netlist with copies.
     - Run equivalence on the netlist with copies. If it fails, split the large units' gates in the RTL and stop
       copying.
     - Sign-off's equiv and rtl checks on run 21's netlist.
     - followed: equiv passes on run 21's netlist with the 18 copies; the rtl check differs only in the array
       naming of runs/17, as before (runs/21); on run 24, with the packed arrays of f33865a, the rtl check passes
       (runs/24); on run 32 it fails on 1,344 registers again, because the word map and the width changes declare
       new register arrays unpacked, while equiv still passes (runs/32); on run 33, with every register array packed
       (42d3362), it passes (runs/33), and on runs 34 and 35 it passes again (runs/34, runs/35)
   * - D6
     - high
     - Padding brings a leaf within 45 ps of the latest register only, so a port register can land anywhere in
       the register spread, and the change reports no port-register arrivals.
     - Give the port registers' arrivals in the run record, and balance them as a group if the window is missed.
     - Sign-off's port-register check (clocks) at SS and FF, the model check and the pair check.
     - followed: the clock tree stage gives 325.1 to 349.5 ps at SS for the 146 core_clk port registers, the
       model and pair checks pass on run 21, and sign-off's clocks check on run 22 fails only on clock slew at
       TT, its other 14 items passing (runs/21, runs/22); on run 24 the pair check fails on the models' +33.0 ps
       at u_a/str_out_valid (R3); on run 32 the model and pair checks pass, and the core_clk port registers
       span 23.5 ps at SS in sign-off's check (runs/32)
   * - D7
     - high
     - The plan and the specification describe a trunk and one gate for each unit, and the built tree has neither.
     - Rewrite the clock section: one ``clock_gate`` a unit in the RTL, copies by placement over 700 registers,
       the builder from the north pin, padding, the SRAM lead, and the measured sum.
     - The routed figures against the specification's table.
     - followed in doc/specification.rst
   * - D8
     - recommended
     - The trunk trial drove 32 gate pins through unbuffered wires of up to 100 um from five buffers, so it rules
       out this trunk, not a trunk with a buffered, balanced distribution.
     - Drop the trunk, record the trial as built, and if the routed insertion misses, try a trunk to the centre
       with a builder-made tree to the gate pins before any other change.
     - The routed clock check at SS.
     - followed: recorded in runs/21
   * - D9
     - recommended
     - A pad that copied a gate or an inverter would put a second gate or inversion on the clock path.
     - Pad only with clock buffers.
     - Equivalence and the netlist testbench, with the pad cells listed.
     - followed: the clock tree stage pads with a clock buffer whatever drives the leaf, and the global route
       stage copies only leaf drivers, which are the builder's buffers; the global route copy does not check
       the driver's cell, which is listed
   * - D10
     - recommended
     - Function, scan shift and reset hold-open are not yet checked on a netlist with copies, and chain
       neighbours now take their clocks from different copies.
     - No design change. Find the gates by cell, as the stage does.
     - The scan shift simulation, the four-state reset simulation, gatesim, and sign-off hold in shift mode at FF.
     - Open. On run 22 the scan shift simulation passes through all 9 chains and gatesim passes 24 of 24 on the final
       netlist with the copies. Run 22's six QN to SI hops between chain neighbours (-2.5 ps at FF) pass on run 24,
       whose global route gives hops across clock leaves 10 ps more hold margin (1,713 buffers), and the scan check
       shifts through all 9 chains of 18,730 flip-flops. Sign-off on run 24 misses hold at FF by 9.6 ps in both
       modes on a new path, from the scan input port scan_in[5] to u_inverse/stage_first_sample[2], chain 5's first
       flip-flop. The four-state reset check reads the RTL only, so the netlist's reset hold-open is exercised by
       gatesim's random starts alone. Listed in signoff/pending.
   * - D11
     - recommended
     - The copies add 18 gates clocked every cycle.
     - Nothing unless the drop check fails. Compare the clock power with the run before.
     - Sign-off's power and ir checks on run 21.
     - Drop check passes, clock power not compared. On run 22 the static drop is 1.58% on VDD and 1.56% on VSS,
       against 1.59% and 1.56% on run 19, and the total power is 40.17 mW against 39.7 mW. runs/signoff.csv keeps only
       the total and run 19's sign-off folder was emptied (runs/19), so the clock share can't be compared from the
       records, and this stays open.

Clock schedule change review
----------------------------

The change keeps the tree of run 22 and moves clock arrivals at two stages. At the clock tree stage the registers
that reach an SRAM input through at most three logic levels are padded to within 12 ps of the latest register at
SS, and each SRAM clock pin is then tapped 30 ps ahead of them at FF, so that the SRAM pins should land inside the
register window. At the global route stage, after the leaf splits and before repair, every leaf more than 40 ps
ahead of the latest register at SS gets a pad buffer, in up to two rounds. Skew at SS is then budgeted as a 40 ps
register window on the global route estimate, with the SRAM pins inside it, and up to 40 ps of drift to routed
parasitics. The change was reviewed against the requirements and the plan alone, with the figures of runs 21 and 22
above, before any routed run of it, and nothing was run for the review. The review found that the SRAM pins can't
land inside a 40 ps window while their lead is set at FF, that the pads move the hold repair from the SRAM inputs to
the inputs and scan hops of the padded registers, and that 1.9 ps of insertion margin at SS leaves no room for a pad
that overshoots.

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 26 22 12

   * - ID
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - G1
     - high
     - On run 21's database the SRAM pins lead their earliest launching register by 30.0 to 37.7 ps at FF and by 45.4
       to 61.0 ps at SS. With the launchers 12 ps under the latest register, a 30 ps lead at FF puts each SRAM pin 57
       to 73 ps under the latest register at SS, which is 17 to 33 ps below a 40 ps window. The global route check
       then reads at least 57 to 73 ps of skew, which leaves 7 to 23 ps of the 80 ps for drift instead of 40.
     - Budget the SRAM pins as a term of their own (launcher tolerance plus SRAM lead at SS, plus drift, at most 80
       ps). Pad the launchers to the latest register rather than 12 ps under it, tap each SRAM by its arrival at SS
       first and check the FF lead second, and repair on the data path the hold that a smaller lead leaves. At the
       measured ratio of 1.5 to 1.6, 25 ps at SS is about 16 ps at FF. The specification gives both leads as
       estimates, since the SRAM views are typical-only.
     - The global route clock check with each SRAM's lead at SS and FF and its place against the register window, the
       hold buffer count at the SRAM inputs after that stage's repair, then the routed clock check at SS, TT and FF.
     - open, no routed run yet. The global route trial of runs/24 padded the launchers before hanging the SRAM
       pins, and on global route parasitics the SRAM pins still ended 19 ps below the padded window (355.7 to 375.0
       ps against registers at 375.0 to 425.9 ps at SS). Run 25 set each SRAM pin at SS inside the window without
       padding the launchers. Its hold repair then put 1,755 buffers in front of u_cand's pin edge (72 on run 24),
       and global route stopped on congestion there (runs/25). The SRAM pins need the lead for hold, so they can
       only sit inside the window once the launchers are padded late in it. On the current flow, run 28 padded
       the launchers at the clock tree stage and every early register at global route, and read the SRAM pins
       17.8 ps under a 49.8 ps window, 67.6 ps of skew, on the global route estimate. It was not routed
       (runs/27).
   * - G2
     - high
     - The launchers are chosen by logic depth. Where an address register reaches u_line0 through the write buffer
       and the boundary read select in four gates, it is not padded and stays early (the earliest registers are at
       263.3 ps at SS on run 22), while the SRAM pin moves later to lead the padded launchers. The SRAM is then clocked after that
       register, and its input needs about 50 ps of hold from four gates at FF, which is the case that took over 7,000
       hold buffers when the SRAMs were clocked with the earliest register. Held weight data launched on cfg_clk has
       no lead to keep, because the clocks are asynchronous.
     - Take every core_clk register with a timing path to an SRAM input pin, whatever its depth, pad them as one
       group, and measure each SRAM's lead against the earliest of them. Paths from cfg_clk registers stay with the
       crossing's constraints and are left out of the lead.
     - A list at the clock tree stage of each SRAM's launching registers with their arrivals at SS and FF, the hold
       buffer count at the SRAM inputs at global route, and sign-off hold at the SRAM inputs at FF, marked as
       estimates.
     - open. Run 25's clock tree stage listed each SRAM's launching registers by timing fan-in, all within 16 ps
       of the window start at SS (333.3 to 345.6 ps against 329.3 ps). The run stopped at global route (runs/25),
       and the flow went back to run 24's selection by depth. Run 27 chose the launchers by depth again,
       within three levels, and its hold repair put 680 buffers on u_cand's SRAM inputs, which this finding
       foresaw (runs/27).
   * - G3
     - high
     - On run 22 the launchers sit near the earliest registers (u_ctu's pin is at 216.8 ps at SS, 45 to 61 ps ahead of
       them), so the padding moves them by about 60 to 75 ps at SS and 40 to 50 ps at FF. A path from a register left
       on the same leaf through one gate into a padded launcher (for example a reconstruction register into the write
       data register of u_cand) then needs that much more hold delay at FF. The hold buffers leave the SRAM inputs and
       land on the wider fan-in of the launchers.
     - Count the hold buffers by endpoint group at the global route repair against run 22, and keep the padding only
       if the launchers' inputs take far fewer than the SRAM inputs did. Otherwise pad the launchers only as far as
       the SRAM term of G1 needs, since the global route pads already lift them into the 40 ps window.
     - The global route stage's hold repair with buffer counts by endpoint group, and sign-off hold at FF in both
       modes.
     - open, no routed run yet. Run 27 padded the launchers within three levels of an SRAM input at the clock
       tree stage. Its hold repair took 6,794 buffers against 4,285 on run 26, with 1,078 on the D pins of
       u_store (12 on run 26) and 680 on u_cand's SRAM inputs (none on run 26), since the deeper launchers
       stayed early (runs/27).
   * - G4
     - high
     - Insertion is 348.1 ps at SS, 1.9 ps under the limit. The launchers are padded to 12 ps under the latest
       register on placement parasitics, and the leaf splits at global route load the level above, which moved some
       registers by up to 30 ps on run 20. A launcher on a split leaf can therefore end 18 ps above the old latest
       register. One pad is a whole clock buffer, so a round can also overshoot the 12 ps band, and the reference
       moves (the stage's estimate read 367.2 ps and the clock check 341.1 ps on one database). The SoC balances all
       eight instances to the lane's insertion, so any excess comes out of the stream and decision budgets.
     - Take the latest register from the clock check, time after each round and remove a pad that takes a register
       past it, and add to the budget an insertion line that keeps the latest register at SS on the global route
       estimate at or under 350 ps less the drift measured for it. The late registers come from leaves sized on
       placement parasitics, so split those at the clock tree stage with a slew target that matches the global route
       estimate.
     - The clock check on the clock tree and global route databases with the latest register before and after the
       pads, then the routed insertion at SS, TT and FF and the pair check.
     - open, no routed run yet
   * - G5
     - high
     - Every SRAM pin moves later with its launchers, about 60 to 75 ps at SS (u_ctu from 216.8 ps to about 275 to 290
       ps). Each read path (a weight read into the matrix lanes, a boundary read from u_line0, u_line1 or u_ctu) loses
       that much of the lead it now has over its capture register. Setup at SS is met by 10.1 ps only after the ECO's
       SLVT swaps, and the SRAM timing is typical-only with a 10% derate.
     - Time the read paths with the new SRAM arrivals before the change is adopted. Where a read path lacks the slack,
       register the SRAM output in the RTL, within the room that the 120-cycle latency target leaves over the 90-cycle
       sketch.
     - On run 22's routed database, the worst setup slack of the paths launched at each SRAM clock pin at SS with the
       pin's latency set to its new arrival, then sign-off setup at SS with those paths listed.
     - open, no routed run yet
   * - G6
     - high
     - A pad delays every path that the padded register launches. A launcher whose address also feeds the write
       buffer's compare against the boundary read ends in an unpadded register up to 75 ps later at SS. The global
       route pads reach every leaf more than 40 ps early, among them the registers that launch the unit gate enables.
       Each gate copy is clocked about 155 ps before its enable's launching register (D3), and the routed report read
       -26.7 ps on those paths before the ECO.
     - Keep the registers that launch a clock gate enable out of both pad steps, or register each enable a cycle
       earlier as D3 proposes. Report the gating checks of all 32 gates after the pads and before the setup repair at
       global route.
     - The global route timing report after the pads, with the 32 gating checks and the worst paths from padded
       registers, then sign-off setup at SS in both modes.
     - open, no routed run yet. Run 27 left the 114 registers that launch a gate enable unpadded, and they
       stayed the earliest registers, so the window at global route stayed at 83.1 ps on that estimate. Run 28
       padded them and reached a 49.8 ps window and 67.6 ps of skew on the same estimate, with the enable
       setup not yet judged (runs/27).
   * - G7
     - high
     - Chain neighbours already sit on different leaves, and run 22 misses hold at FF by 2.5 ps on six QN to SI hops
       in the forward transform. The launcher padding moves a flip-flop 40 to 50 ps at FF away from its unpadded chain
       neighbour, and each global route pad moves the early registers of a leaf together. A hop from an early
       neighbour into a padded flip-flop has no logic to absorb the difference, so each needs a hold buffer, and a hop
       whose margin routing takes away misses as on run 22.
     - Reorder each chain after the pads so that neighbours share a leaf where they can, keeping every chain in its
       own domain, and repair hold in shift mode at global route with a margin on the SI hops.
     - Sign-off hold in shift mode at FF, and the scan shift simulation through all nine chains on the routed netlist.
     - open, no routed run yet
   * - G8
     - medium
     - The global route pads come after the leaf splits. A pad that takes the early registers of a split leaf drives
       sinks spread over up to 33 to 80 um on M2 and M3, which is the case the splits were made for, and the repair of
       that stage doesn't split or resize clock nets. Run 22 already has 8 clock pins over 60 ps at TT.
     - Place each pad at the centre of its registers, and apply the split rule (45 ps on the global route estimate)
       again to the pad nets after each round.
     - Clock slew at TT on the global route database after the pads, then sign-off's clocks check on the routed run.
     - open, no routed run yet. Runs 27 and 28 placed each pad at the centre of its registers and split the
       pad nets by the 45 ps rule, after which 2 leaves over 45 ps were split (runs/27).
   * - G9
     - medium
     - The 40 ps of drift is not derived. The register window grew from 45 ps on placement parasitics to 84.8 ps
       routed, and no run records the window on the global route estimate, so that growth can't be split between
       global route and routing. One leaf met 45 ps of slew on the global route estimate and reached 68.2 ps routed.
       The SRAM pins drift as well (a lead set to 30 ps at FF came out 10 to 44 ps on run 19), but they are placed on
       placement parasitics and never again, and the budget counts drift on registers only.
     - Read every sink on the global route and routed databases of one run and derive the drift of the window and of
       each SRAM pin from them. Tap the SRAM pins again at global route after the pads and ahead of the hold repair.
       Judge the change on the routed check, with the global route check as the gate before routing.
     - A table of arrivals by sink group at SS on the clock tree, global route and routed databases of one run, then
       the routed clock check at SS, TT and FF.
     - open, no routed run yet. The global route trial of runs/24 read an 87 ps register window at SS on global
       route parasitics before its pads, where placement parasitics had shown 48.6 ps after the tree stage's pads.
       The trial was not routed, so the drift from global route to routed is not yet measured.
   * - G10
     - medium
     - The global route pads take any port register more than 40 ps early, and the launcher padding takes the stream
       register if LINE data reaches u_line0 or u_line1 from ``str_out_data`` within three gates. A pad on the west
       input registers and none on the east output registers shifts the path from lane k's east register to lane k+1's
       west register by the pad's delay, in setup or in hold, at each abutment of the row. It also moves the mean
       port-register arrival that sign-off's window is measured from.
     - Keep the port registers out of both pad steps, or pad the 146 core_clk port registers as one group, and give
       their arrivals at global route as D6 did after the tree stage.
     - Sign-off's port-register check at SS and FF, the model check within 10 ps, and the pair check with setup and
       hold across the abutting edge.
     - open, no routed run yet
   * - G11
     - low
     - The plan builds every subtree to one common target latency, and the change makes the SRAM launchers late on
       purpose and pads again at global route. The specification describes neither, and every pad is an SLVT clock
       cell, which the plan allows only where repair needs it (C8).
     - State in the specification the launcher rule, each SRAM's lead at SS and FF as estimates, the skew budget with
       its SRAM and drift terms, and the insertion line. Report the pad count, the SLVT share and the clock power.
     - vt_share, and sign-off's power and ir checks against run 22 (40.17 mW, 1.58% on VDD).
     - open, no routed run yet

CTU store change review
-----------------------

The CTU store's operation queue was replaced by a word map: the 64 words live in any free row among the SRAM's
first 128, a CTU write goes to a free row at once, a read copies its rows from the map at acceptance and reads them
in cycles without a write, and a row that a pending read needs is not reused. The change was reviewed from the
requirements and the plan alone, by working cases by hand. Nothing was simulated for the review, and its timing
and size figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 26 22 12

   * - ID
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - H1
     - high
     - CTU beats for words 5 and 6 in consecutive cycles. The search for the next free row in the cycle of word 5's
       write still sees row 64 free, so both words get row 64 and word 5 is lost.
     - The search leaves out the row that the current cycle's write takes. doc/units.rst states it.
     - The width and CTU tests of the bench (CTU beats in every cycle, then jobs that read the words).
     - fixed in the RTL before the first run of it
   * - H2
     - high
     - The plan did not say in which cycle a read copies the map. One cycle too early, a job misses the CTU write of
       the beat just before its JOB beat, and one too late it sees the beat after it.
     - doc/units.rst gives the cycles: the CTU write register and ``read_valid`` both come two cycles after their
       beats, so the copy sees exactly the writes before the JOB beat. The example gives six free cycles, not four.
     - ``neighbour_meetings`` (CTU writes in the cycles around a JOB beat)
     - passes in sign-off's bench check on the RTL of the change
   * - H3
     - high
     - With every map entry reset to row 0, or the free row register reset to a fixed row, two words share a row
       after the first writes.
     - The map resets word w to row w with rows 0 to 63 marked, and the free row register has no reset and is
       loaded from the search in every cycle.
     - ``reset_x`` and the reset runs of the bench
     - passes in sign-off's bench check on the RTL of the change
   * - H4
     - high
     - The map is reset only while both resets are low together. A power-up that releases the configuration reset
       before the core clock runs never resets it, and a random map loses data. The review preferred a reset of the
       map by the core reset alone.
     - Kept the joint reset, because the interface promises that a core reset keeps the neighbour memories, which
       the bench's reset runs check. The configuration reset already reaches the core domain through its own
       synchronizer. doc/integration.rst and doc/interface.rst now require both resets low together for at least
       three ``core_clk`` cycles with both clocks running, as at power-up.
     - ``reset_x`` (both resets low together), ``core_reset``, ``reset_meetings``
     - open as a rule for the SoC. No test powers up with the resets apart
   * - H5
     - high
     - A slot freed in cycle f and taken by a JOB beat in f + 1 gets its ``slot_released`` pulse in the cycle of the
       new job's ``read_valid``, and the plan's wording would drop the new read.
     - A pulse drops only reads accepted before its cycle. doc/units.rst says so.
     - ``abort_reuse``, ``slot_meetings``, ``abort``
     - passes in sign-off's bench check on the RTL of the change
   * - H6
     - medium
     - The word map over 256 rows would add an estimated 4,500 to 7,500 cells, and the plan's size figures predate
       the change.
     - At most 80 rows are in use, so the map uses 128 rows, which halves the decode, the flags and the search.
     - synthesis and the next full run
     - ``ctu_memory`` synthesizes to 9,235 cells and 1,066 um2 (4,571 and 638 with the queue), the lane to
       162,871 cells, and the floorplan reads 54.81% against the check's 54 +- 1%

Residual width change review
----------------------------

``RESIDUAL_WIDTH`` now reaches every unit, the sizes that follow the issue rate are derived from it, and W = 8 has
four matrix lanes with two more weight memories, a second candidate store macro and four line registers left out.
Before the change the intake issued every 16 cycles at every width, so W = 2 overran its residual path and W = 8
ran at the W = 4 rate, and W = 8 took 88 cycles against its latency limit of 80. The change was reviewed from the
requirements and the plan alone by working cases by hand. Nothing was simulated or synthesized for the review,
and its area figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 4 6 30 26 22 12

   * - ID
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - J1
     - medium
     - A W = 8 build has nine SRAM macros against the requirements' six, and would fill the frozen outline to about
       62% before the three new macros are placed. The floorplan places only the six macros of W = 4.
     - None at W = 4, which is the hand-off. A W = 8 build is a testbench build only until it gets a floorplan of
       its own, or is brought back to six macros with the weights loaded into registers ahead of time.
     - none
     - open. W = 8 and W = 2 are built only by ``make bench-widths``
   * - J2
     - medium
     - W = 8 meets its latency limit by one cycle (79 against 80) on RTL that was never synthesized. At W = 4 the
       timing passes added two cycles, and two more at W = 8 would miss the limit.
     - Synthesize and time the W = 8 build at 943 ps, and find at least two cycles of margin.
     - ``latency_limit`` in ``make bench-widths``, which fails above 40 + 320 / W, and ``make synth-width``,
       which synthesizes the lane at W = 8 and reads its setup at SS, unplaced and with ideal clocks
     - open. 79 and 78 cycles (y = 0) in ``make bench-widths`` on 1ac5231. ``make synth-width`` on 55538cb gives
       219,362 cells and 35,631 um2 at W = 8 against 163,219 and 26,003 um2 at W = 4 (run 32's synthesis). Setup
       at SS is -381.0 ps after repair_design and +4.0 ps after repair_timing at W = 8, against +65.1 ps for
       W = 4 by the same script. W = 4 then lost about 80 ps on the way to global route in run 32 (-15.2 ps after
       repair there), so W = 8 would not meet 943 ps without more pipeline stages, and it has one cycle of latency
       margin to give them
   * - J3
     - high
     - At W = 8 level words complete every second cycle and reconstruction words on both parities, so the two meet
       on the single-port candidate store in every block (for example cycle 39 + 8i).
     - The store's hold register keeps one word for a cycle when both are ready together, and an assertion fires if
       a third word arrives while one is held. The plan did not say so.
     - ``store_readback`` in ``make bench-widths``, which reads bests back bit-exactly from the STORE window
       under full-rate 8x8 traffic, and ``steady_rate`` with the assertion compiled in
     - open in part. On bbfbffd ``store_readback`` passes at W = 8 and compares 33 bests (12 of them whole),
       each with its word 4 written from the hold register (by the timetable, and seen with a probe in a throw-away
       build). In a copy of the RTL that does not put the held group back it fails with 117 errors, while
       ``steady_rate`` passes. It also passes at W = 2 and, in sign-off's bench check, at W = 4, where no words meet.
       The hold register also keeps level words at W = 8 when CU sizes mix (6 in ``width_mix``), and no test reads
       such a word back, so that branch is unchecked
   * - J4
     - low
     - The STORE window decodes 16 buffers at W = 8 where 9 exist, and 8 at W = 2 where 7 exist, so reads of the
       missing buffers return words that were never written, which the address map does not state.
     - Make such reads return 0, or state them in the address map.
     - none
     - open
   * - J5
     - low
     - The inverse transform's prediction queue keeps 8 entries at every width where 5 are needed at W = 2 and 4
       (about 480 flip-flops more than needed at W = 4), and the candidate order queue has 16 entries at W = 8
       where 5 are needed.
     - Size both queues to the derived counts. At W = 4 this changes the laid-out netlist, so it waits for the
       next full run.
     - ``make bench-widths`` at W = 8 and 2, sign-off's bench check at W = 4, and ``bench_width.sh 4`` on a copy
       with 4 prediction queue entries, where the unit's overwrite assertion fails in ``steady_rate`` and
       ``workload``
     - partly closed. The prediction queue has the derived 5, 5 and 6 entries (77a03a6). The candidate order
       queue keeps 16 entries at W = 8, which is not laid out
   * - J6
     - low
     - doc/units.rst gives 157 cycles in flight at W = 2 where its own timetable gives 158 to the decision, and
       blames the matrix unit's steps for the W = 8 latency, where the fixed part of 60 + 224 / W is the cause.
     - Correct both statements.
     - none
     - closed. doc/units.rst gives 158 cycles and derives the W = 8 latency from 60 + 224 / W
