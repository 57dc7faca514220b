Runs
====

Each run that decided something has a record beside this table. Figures are at SS in mode func unless a column
says otherwise. Slack before the clock tree is with ideal clocks.

RTL freeze
----------

The RTL is frozen at commit 2856d71, the last change to rtl/ (the CTU queue fix of review finding C2), on the
evidence of run 10's placement and run 14's clock tree and global route. On that RTL sign-off's coverage check
gives 99.6% of lines and 99.6% of branches, and its mutant check 26 of 30 and 17 of 20 (runs/09 lists the seven
survivors). From here on the coverage check runs in CI, and a change to rtl/ needs a reason from a report, a
review finding or a failing test.

One change followed the freeze. The second review's cases S3 and S4 became the bench tests ``refusal`` and
``reset_handshake``, which failed on the frozen RTL, and the control-port change of b407851 made them pass
(runs/16). b407851 is the RTL of runs 17 and 18 and of the hand-off database, and the freeze now stands at that
commit, on the same terms.

The RTL changed again after run 30, each change on tests that failed on the frozen RTL. The CTU store's word map
(6d33e8f to 148415a) answers ``abort_rule``, in which late-aborted jobs that share their free cycles overfilled the
old operation queue, and the residual width changes (bc80ca9 to cd58955) answer ``steady_rate``,
``latency_limit`` and ``width_mix`` of ``make bench-widths``. Run 31 is the first run of the word map. The width
changes leave W = 4's cycle behaviour as it was. Run 32 laid out both, at 9c1297e
(runs/32). Run 33 laid out the packed register arrays and the stream forward register at ecdb543 (runs/33).
The prediction queue's derived size (77a03a6) came next, and run 34 laid it out at b285190 (runs/34). Run 35
laid out the same RTL with the clock tree and long net changes of 379a394 and is the run of the hand-off database
(runs/35).

The outline at freeze is 179.388 x 287.010 um (51,486 um2, 1:1.60), sized so that cells with scan flip-flops
counted, taps and macros fill 54.00% of the core (177.228 x 284.850 um) at the floorplan.

runs/signoff.csv is written by ``signoff run --record``. The one committed is of run 35's full run by ``make
signoff``, whose sign-off ran with ``--record`` (runs/35). Run 19's full run, by ``make signoff``, was started
without ``--record``, which the Makefile now passes.

Run table
---------

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - 01 first synthesis, W = 2, 4, 8
     - 06f1131
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 31,658 / 33,060 / 36,201 (macros included)
   * - 02 bench and mutants
     - 1f23a6b
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
   * - 03 first placement
     - 1f23a6b
     - placement
     - -1108.5
     - -5,270,535
     - +17.2
     - 
     - 
     - 25,656 (cells), 54.02% at floorplan
   * - 04 pipelining pass, second placement
     - 9319ff6
     - placement
     - -361.8
     - -164,354
     - +17.6
     - 
     - 
     - 27,079 (cells), 54.00% at floorplan
   * - 05 second timing pass, third placement
     - f3abd4b
     - placement
     - -234.7
     - -93,621
     - +17.3
     - 
     - 
     - 27,698 (cells), 53.99% at floorplan
   * - 06 clock tree and global route (RTL and placement of run 03)
     - 1f23a6b
     - global route
     - -1243.5 (SS), -764.4 (FF)
     - -2,916,875
     - +2.8 (SS), -26.3 (FF)
     - 0
     - not run
     - 
   * - 07 third timing pass, placement and stitching
     - 76cf711
     - stitching
     - -309.2
     - -74,448
     - +17.5
     - 
     - 
     - 27,374 (cells), 54.00% at floorplan
   * - 08 clock tree and repair (placement of run 05)
     - f3abd4b
     - clock tree
     - -45.6
     - -1,532
     - +8.1
     - 
     - 
     - 175,138 cells after repair
   * - 09 abort storm and mutants
     - a59fa16
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
   * - 10 upsampler enable, tie cells, setup repair at placement
     - dd0b3d1
     - placement
     - -5.0
     - -70.5
     - +17.2
     - 
     - 
     - 27,741 (cells), 54.00% at floorplan
   * - 11 SLVT clock tree and repair (RTL of run 07)
     - 45dcf3f
     - clock tree
     - -29.5 (SS), +71.9 (FF)
     - -238
     - +31.2 (SS), +5.5 (FF)
     - 
     - 
     - 171,424 cells after repair
   * - 12 global route of run 11, stopped at the setup gate
     - 45dcf3f
     - global route
     - -216.7 (SS), +83.5 (FF)
     - -2,987
     - +23.4 (SS), -17.8 (FF)
     - 0
     - not run
     - 
   * - 13 the project's checks on runs 11 and its stitched database
     - 45dcf3f
     - checks
     - 
     - 
     - 
     - 
     - 
     - 
   * - 14 frozen RTL: clock tree, global route, detailed route
     - 2856d71
     - global route (detailed route killed at 49 GB, restarted)
     - -20.1 (SS), +86.7 (FF)
     - -169
     - +29.7 (SS), +2.3 (FF)
     - 0
     - 
     - 167,613 cells
   * - 15 first routed database, three router iterations
     - 2856d71
     - detailed route, final, full sign-off on the final database (SIGNOFF FAIL, runs/17)
     - -37.9 (SS), +83.8 (FF)
     - -1,025
     - +24.8 (SS), -8.8 (FF)
     - 0
     - 4,055 (router)
     - 28,600 cells, 57%
   * - 16 the second review's cases, control-port change
     - b407851 (after freeze)
     - RTL and bench
     - 
     - 
     - 
     - 
     - 
     - 
   * - 17 the changed RTL routed, swap ECO
     - b407851 (after freeze)
     - detailed route, final, GDS, views and sign-off (without the routing check) of the final database; the
       ECO's database lost the wires of 392 nets
     - -59.3 (SS), +84.5 (FF), final database
     - -753
     - +31.8 (SS), -6.0 (FF)
     - 0
     - 4,179 (router)
     - 28,531 um2 cells, 57%
   * - 18 swap ECO without lost wires, RVT hold trial, full sign-off
     - b407851 (after freeze)
     - ECO, GDS, views, checks and two full sign-off runs of the ECO's database (run 17's routing): SIGNOFF
       FAIL on an unlisted output setup miss, then SIGNOFF OPEN with it listed
     - +3.0 (SS), -1.0 at str_out_data[34] (SS, sign-off)
     - -1.0 (sign-off)
     - +20.4 (SS), -6.0 (FF)
     - 0
     - 4,179 (router), 36 DRC markers
     - 28,531 um2 cells, 56.52%
   * - 19 clean rebuild, clock pads, trunk trial
     - b407851 (after freeze)
     - ECO, GDS, views, project checks, and the full sign-off by make signoff: SIGNOFF OPEN, every failure
       listed; the hand-off database
     - -26.3 routed, met after the ECO (sign-off)
     - -282.1 routed
     - +22.5 (SS), -6.1 (FF, sign-off)
     - 0
     - 4,074 (router), 35 DRC markers
     - 28,526 um2 cells, 56.51%
   * - 20 clock leaves split at global route, slew repaired after hold repair
     - b407851 (after freeze)
     - global route to the ECO, views, project checks, sign-off's slack, clocks and electrical checks on run 19's
       clock tree (no full run)
     - -28.4 routed, -13.6 after the ECO (sign-off, 2 endpoints)
     - -636.9 routed
     - +30.2 (SS), +1.4 (FF, flow), +2.1 (FF, sign-off)
     - 0
     - 4,060 (router)
     - 28,622 um2 cells, 56.69%
   * - 21 unit clock gates copied by placement, routing to iteration 4
     - b407851 (after freeze)
     - ECO, GDS, views and the project's checks; the full sign-off run was cut off by the machine's shutdown
       after lvs, drc, rtl and the function checks
     - -26.7 routed, +10.1 after the ECO (flow)
     - -323.0 routed
     - +16.4 (SS), -7.5 (FF, flow, scan_in with scan_en free)
     - 0
     - 4 (router), 1 LVS short, no DRC marker
     - 28,660 um2 cells, 57%
   * - 22 make signoff from a clean clone in one go, parent split trial
     - b407851 (after freeze)
     - every stage, views, the full sign-off and the project's checks by one make signoff (run 21's flow, the
       same figures)
     - -26.7 routed, met after the ECO (sign-off)
     - -323.0 routed
     - +16.4 (SS), -2.5 (FF, sign-off, 6 scan shift endpoints)
     - 0
     - 4 (router), 1 LVS short, no DRC marker
     - 28,660 um2 cells, 57%
   * - 23 bench tests for requests that meet, mutants of the packed RTL
     - f33865a (after freeze)
     - RTL: six meeting tests, mutants 28 of 30 and 17 of 20
     - 
     - 
     - 
     - 
     - 
     - 
   * - 24 packed arrays, routing to zero violations, margin for shift hops
     - f33865a (after freeze)
     - every stage, views, the full sign-off and the project's checks by one make signoff
     - -30.3 routed, -2.4 at 6 outputs after the ECO (sign-off), +10.8 after the ECO (flow)
     - -236.0 routed
     - +14.5 (SS), -9.6 (FF, sign-off, scan_in[5])
     - 0
     - 0 (router), no LVS short, no DRC marker
     - utilization 57.06%
   * - 25 SRAM clock pins inside the register window
     - f33865a (after freeze)
     - global route, stopped on congestion after repair
     - -46.3 at global route
     - -2,781.4 at global route
     - +30.7 (SS) at global route
     - stopped (GRT-0232)
     -
     -
   * - 26 make signoff from a clean clone of 82f5c6b
     - f33865a (after freeze)
     - global route, stopped on congestion after repair in the north-west corner
     - -36.9 at global route, before repair
     - -2,607.2 at global route, before repair
     - +26.4 (SS), -10.2 (FF) at global route, before repair
     - stopped (GRT-0232), 44 cells one track over
     -
     -
   * - 27 and 28 clock pads at global route
     - f33865a (after freeze)
     - global route, judged on the clock schedule (skew 83.1 ps for run 27 and 67.6 ps for run 28 on the global
       route estimate), not routed
     - -44.4 at global route, before the pads
     - -4,343.0 at global route, before the pads
     - +28.6 (SS), -1.7 (FF) at global route, before the pads
     -
     -
     -
   * - 29 global route with one change of run 26 taken back (29a, 29b, 29c)
     - f33865a (after freeze)
     - global route; 29b and 29c passed the incremental pass after repair, not routed
     - -16.4 (29b) and -14.6 (29c) at global route, after repair
     - -150.6 (29b) and -152.3 (29c) at global route, after repair
     - -4.5 (29b) and -4.6 (29c) at FF at global route, after repair
     - 0 at the first pass, and the pass after repair passed (29b, 29c)
     -
     -
   * - 30 make signoff from a clean clone of 22d3d6a
     - f33865a (after freeze)
     - global route passed, stopped by hand at the start of detailed routing
     - -16.4 at global route, after repair
     - -150.6 at global route, after repair
     - -4.5 (FF) at global route, after repair
     - 0, and the pass after repair passed
     -
     -
   * - 31 make signoff from a clean clone of 2fe99ea (CTU word map)
     - 148415a
     - global route, stopped at the stage's clock leaf slew check (18 pins over 50 ps at SS)
     - -59.5 at global route, before repair
     - -1,890.1 at global route, before repair
     - -3.3 (FF) at global route, before repair
     - 0
     -
     -
   * - 32 make signoff from a clean clone of 9c1297e (word map and residual width changes)
     - 1ac5231
     - sign-off, SIGNOFF FAIL on rtl, slack, clocks and routing (the last two only on pending rows left empty)
     - -29.5 (outputs), sign-off
     - -127.3 (outputs), sign-off
     - -12.9 (FF), sign-off
     - 0
     - none
     - 23,549 cells
   * - 33 make signoff from a clean clone of ecdb543 (packed arrays, stream forward register)
     - 42d3362
     - sign-off, SIGNOFF FAIL on slack (pending rows left empty only) and electrical (slew at FF)
     - +10.2, sign-off
     - 0
     - +5.7 (FF), sign-off
     - 0
     - none
     - 23,373.5 cells
   * - 34 make signoff of b285190 (prediction queue, scan enable leaves, whole clock leaves)
     - 77a03a6
     - sign-off, SIGNOFF OPEN on electrical (2 slew pins at SS, pending row)
     - +10.0, sign-off
     - 0
     - +7.9 (FF), sign-off
     - 0
     - none
     - 23,327.5 cells
   * - 35 make signoff of 379a394 (SLVT clock gates, trimmed delay buffers, long nets buffered)
     - 77a03a6
     - sign-off, SIGNOFF FAIL on slack (hold at FF, 1 endpoint) and electrical (the slew pending row left empty only)
     - +10.1, sign-off
     - 0
     - -0.9 (FF), sign-off
     - 0
     - none
     - 23,315.7 cells

Routed runs side by side
------------------------

The routed runs of the RTL of b407851 and run 24, the first on the packed arrays of f33865a, gave these figures.
Run 18 signed off run 17's routing after its ECO, and run 21's stages and checks gave run 22's figures to the digit
(runs/22), so run 21 has no column of its own. Sign-off figures are the command's, the clock, Vt, model and pair
figures the project's checks. An empty cell in run 24's column is a figure that its record does not give.

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 18
     - run 19
     - run 22
     - run 24
   * - setup at SS and hold at FF after repair at global route (ps)
     - -38.8, -1.8
     -
     - -27.8, -10.2 (a scan shift path)
     - -0.4, +6.0
     - -14.6, -4.6
   * - setup at SS and hold at FF routed, before the ECO (ps, flow's report)
     - -59.3 (TNS -753), -6.0
     - as run 17
     - -26.3 (TNS -282.1), -6.0
     - -26.7 (TNS -323.0), -7.5 from scan_in[0] with scan_en free
     - -30.3 (TNS -236.0), -2.9
   * - ECO (flow's report)
     - lost the wires of 392 nets
     - 210 SLVT swaps, setup +3.0 ps at SS, hold -6.0 ps at FF
     - 155 swaps, setup -6.1 ps at str_out_data[9]
     - 131 swaps, setup +10.1 ps at SS, hold -7.5 ps at FF
     - 46 swaps, setup +10.8 ps at SS
   * - setup at SS, sign-off
     -
     - +3.0 ps inside, -1.0 ps at str_out_data[34] (1 of 196 outputs)
     - met, outputs included
     - +10.1 ps, outputs included
     - -2.4 ps at str_out_data[35] (6 of 196 outputs)
   * - hold, sign-off
     -
     - -6.0 ps at FF in both modes (7 line SRAM inputs), +10.8 ps at TT, +20.4 ps at SS
     - -6.1 ps at FF (16 scan shift inputs)
     - -2.5 ps at FF in both modes (6 scan shift endpoints)
     - -9.6 ps at FF and -2.5 ps at TT in both modes, from scan_in[5]
   * - pins over the 0.32 ns slew limit, sign-off
     -
     - 8 at SS (worst 0.354 ns), none at TT or FF
     - 14 at SS (worst 0.406 ns), 9 at FF
     - none
     -
   * - clock pins over 60 ps at TT, of 18,729 (18,730 on run 24)
     -
     - 60 (worst 93.8 ps)
     - 58 (worst 99.8 ps)
     - 8 (worst 68.2 ps)
     - 3 (worst 66.1 ps)
   * - routing check
     - not run
     - 3,678 violations in 29 rules, 328 shorts
     - 3,632 in 20 rules, 323 shorts
     - 3 end-of-line keep-out on M2, 1 short
     - passed, 0 router violations after 7 iterations
   * - LVS
     - 204 shorts, no open
     - 204 shorts, no open
     - 189 shorts, no open
     - 1 short, no open
     - passed, no short
   * - DRC markers in the sampled windows (105 up to run 22)
     - 36 in 4 rules (M4 and V4)
     - 36 in the same 4
     - 35 in the same 4
     - none
     - none
   * - static IR drop, VDD and VSS
     -
     - 1.59%, 1.56%
     - 1.59%, 1.56%
     - 1.58%, 1.56%
     - check passed
   * - power (SRAMs at their stated figures)
     -
     - 39.7 mW
     - 39.7 mW (29.9 mW of it the SRAMs)
     - 40.17 mW
     -
   * - utilization after routing
     -
     - 56.52%
     - 56.51%
     - 56.77%
     - 57.06%
   * - clock insertion and skew at SS (ps)
     -
     - 389.3, 144.4
     - 377.5, 117.3
     - 348.1, 131.3
     - 339.7, 111.3
   * - the same at TT (ps)
     -
     - 325.8, 122.7
     - 309.2, 98.8
     - 286.1, 110.9
     - 280.6, 96.1
   * - the same at FF (ps)
     -
     - 293.4, 115.6
     - 275.0, 89.8
     - 257.5, 103.7
     - 252.7, 90.1
   * - SLVT share
     -
     -
     - 0.90% (1,538 of 171,705 cells)
     - 0.88% (1,517 of 172,240 cells)
     - 0.78% (1,356 of 173,969 cells)
   * - Liberty models against flat timing, worst of 750 port checks a corner
     -
     - 0.8 ps
     - 0.8 ps
     - 0.7 ps
     - 0.6 ps
   * - two abutted instances: largest model minus flat, flat slack, flat slack with 5% OCV
     -
     - +6.0 ps, 398.2 ps, 342.7 ps
     - +6.2 ps, 340.5 ps with OCV
     - +6.0 ps, 442.2 ps, 394.2 ps
     - +33.0 ps, 400.5 ps, 352.8 ps

On the RTL of b407851 the bench passes all twelve runs with eighteen tests, and the mutant check catches 27 of 30
and 17 of 20 with six survivors listed (run 16). On the packed arrays of f33865a the bench has six more tests for
requests that meet, still in twelve runs, and passes 16 of 16 items. The mutant check there catches 28 of 30 and
17 of 20, and the five survivors (17, 24, 96, 99 and 101) are listed as power-only or equivalent at W = 4 (run 23).
Gatesim passes 24 of 24 on the synthesized and final netlists of runs 18, 19 and 22. The four-state reset check
runs on these two RTLs and not on the frozen one, which Icarus 13 cannot compile (runs/17), and it passes on
f33865a in run 24.

CI runs its steps side by side since commit d89ced7 and took 16 min 42 s with an empty HOME on 15 cores shared
with a flow run, against 65 minutes on four cores for the steps one after another (run 19).
