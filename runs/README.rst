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

The outline at freeze is 179.388 x 287.010 um (51,486 um2, 1:1.60), sized so that cells with scan flip-flops
counted, taps and macros fill 54.00% of the core (177.228 x 284.850 um) at the floorplan.

runs/signoff.csv is written by ``signoff run --record``. The one committed is of run 22's full run by ``make signoff`` (runs/22).
Run 19's full run, by ``make signoff``, was started without ``--record``, which the Makefile now passes.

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
