Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who were given only the
requirements and the plan. Each finding below names the failing case, the fix that went into the specification,
and the test or run that covers it. The last column says where the coverage stands today.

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
     - run exists, see runs/
   * - R2
     - high
     - With two slots, one-candidate 8x8 jobs run at one candidate per 45 to 60 cycles, not one per 16.
     - Four slots. No gap while 16k(S - 1) + 16 >= T + 22, and the rate of smaller jobs is specified.
     - Bench runs ``workload`` (16-candidate CUs) and ``small_masks`` (1, 2 and 4 candidates).
     - run exists, see runs/
   * - R3
     - high
     - Lane k's east half and lane k+1's west half form one 915 ps path. With 330 ps port delays each half may take
       585 ps, so an abutted pair fails by about 165 ps while each lane passes alone.
     - The stream ports are constrained with 613 ps (943 - 330) of input and output delay.
     - SDC review by sign-off's timing check, then the two-instance flat timing and the model-against-flat
       comparison.
     - SDC in place; pair timing not yet run
   * - R4
     - medium
     - A 4x4 tie between non-transposed mode 5 and transposed mode 2 went to mode 5, against the rule that a tie
       goes to the lower mode.
     - c = 2 * mode + transposed, so a tie goes to the lower mode and then to the non-transposed form.
     - tests/cases/tie (weights chosen so both costs are equal), applied by bench run ``vectors``.
     - run exists, see runs/
   * - R5
     - high
     - JOB C is dropped with the slots full and its ORIG beats land in job B. A job whose originals never arrive
       holds its slot and blocks weight writes.
     - ORIG beats carry tag and beat index and are matched to a held job. Unmatched or repeated beats are dropped
       and flagged. A job starts only with all its originals, an abort ends one that waits, and clearing enable
       stops new jobs only.
     - Bench run ``orig_errors``.
     - run exists, see runs/
   * - R6
     - high
     - An idle lane holds credits with the cost unit's gate closed. A core reset passes, but the gated flops see no
       edge, so the credit count survives the reset.
     - Clock gates are held open in reset. Valid, acknowledge, credit and port flip-flops sit on the ungated clock.
     - Bench run ``core_reset`` (reset of an idle lane that holds credits), the four-state reset simulation and
       gate-level runs from random starts.
     - bench run exists; four-state simulation not yet run
   * - R7
     - high
     - A LAMBDA write waits for a job. cfg_rst_n is pulsed and the master starts a STATUS read in the first cycle
       after. The core later performs the stale write and raises its acknowledge, which answers the read.
     - The configuration reset is synchronized into the core, cancels an access not yet performed and clears the
       core's acknowledge. The cfg_clk side forwards a new request only when the core's handshake reads idle.
     - Bench run ``cfg_reset``.
     - run exists, see runs/
   * - R8
     - medium
     - After core_rst_n rises, a credit or LINE beat in the third cycle is taken by some lanes and not by others,
       and a refused credit is lost.
     - doc/interface.rst gives the edge table: edges 1 and 2 ignored, 3 undefined, 4 and later taken.
     - Bench run ``core_reset``: a credit and a LINE beat in each of the first five cycles after release.
     - run exists, see runs/
   * - R9
     - high
     - A north-to-south trunk takes about 110 ps at SS, so the stream and decision registers see the clock about
       110 ps apart, beyond 80 ps of skew and sign-off's port-register window.
     - A trunk to the core's centre, equal delay to every unit gate, one target latency for every subtree, and the
       insertion-delay sum shown in the specification.
     - Clock tree run with arrivals at every gate and port register at SS, TT and FF, sign-off's clock checks and
       the project's insertion and skew script.
     - open: the plan's trunk is not built. The stock builder with SLVT buffers puts the core_clk port registers
       within 64 ps of each other at SS, inside sign-off's window around their mean, but all sinks span 175 to
       409 ps against 350 ps of insertion and 80 ps of skew (runs/11, runs/13, runs/14)
   * - R10
     - high
     - cfg_rdata is held in core flip-flops but budgeted on cfg_clk, so every core edge near a cfg_clk edge fails
       setup, and clock groups would remove the bound.
     - Every control input is captured and every control output driven by cfg_clk flip-flops. The core samples held
       cfg_clk registers under a qualified crossing.
     - Sign-off timing and crossings in mode func on every control port, and the model-against-flat comparison.
     - not yet run
   * - R11
     - medium
     - The east column stacks 84 + 21.6 + 46.8 = 152.4 um under a 25 um top band in a 185 um core, leaving 7.6 um
       for all halos.
     - A top band of about 14 um, halos of at least 4 um, and the column sums in the specification.
     - The floorplan script with its halos, check_placement, and the CI floorplan check.
     - see runs/
   * - R12
     - medium
     - The outline was to be fixed before W and without scan flip-flops, which moves utilization from 54% to 56%.
     - W is settled first. Utilization is counted at the floorplan with scan flip-flops, taps and macros, before
       repair buffers.
     - The floorplan script's utilization count and sign-off's utilisation_pct.
     - see runs/
   * - R13
     - medium
     - Nothing stood between the decision flip-flops and their pins, sign-off wants a buffer at each switching
       port, and SDFHx1 has only QN.
     - A buffer at every port pin, fed by its flip-flop within a few microns, counted in the 300 ps.
     - Sign-off's electrical check and the decision paths at SS.
     - see runs/
   * - R14
     - low
     - The largest cost was given as 71,155,776. The right value is 71,155,712.
     - Corrected, and 27 bits still suffice.
     - Bench run ``extremes`` (samples 0 against 1023, full rate table and lambda) and tests/cases/extremes.
     - run exists, see runs/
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
     - passing; change reviewed as below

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
     - covered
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
     - fixed
   * - C3
     - high
     - A 4x4 candidate that follows an 8x8 candidate with no gap writes the in-place transpose rows where the 8x8
       block's columns have not yet been read.
     - Every size runs on the 8x8 timetable, one line every 8 / W cycles, so each write of a small CU lands where
       the previous block's read has just freed a cell. doc/units.rst now states the timetable.
     - The residual-path unit testbench (all sizes mixed back to back at the full rate, against the model) and
       bench runs ``random`` and ``vectors`` (mixed sizes).
     - covered
   * - C4
     - medium
     - With sustained 16-candidate 8x8 jobs, four slots can hold a best or a kept buffer and four candidates can be
       between their first level group and their decision, which is exactly eight, with no rule for a ninth.
     - At W = 4 a buffer was held from the first level group to the decision for about 48 cycles, so at most
       three candidates were in flight. After the pipelining pass for 943 ps it is about 54 cycles and four can
       be in flight, so all eight buffers can be in use, with no margin. An assertion in the store fires if
       none is free. doc/units.rst states the bound.
     - Bench run ``workload`` with the store's assertion, which has not fired.
     - open, no margin
   * - C5
     - medium
     - The SoC reads a presented result's 56 store words over about 1,500 cycles while the slot's next job gets
       its first best and releases the buffer, so later reads return another candidate's data. SLOT_RESULT has no
       generation field to detect it.
     - Proposed: put the job's generation in SLOT_RESULT and have the SoC check it after the reads, or a hold bit
       that keeps the slot from refilling. Not done. doc/interface.rst states the hazard and the SoC's rule of
       reading SLOT_RESULT again after the data.
     - None yet.
     - open

No finding eased a requirement.
