Run 21: unit clock gates copied by placement, the planned trunk measured again
==============================================================================

Input: the RTL of b407851, the stitched database of run 19 (the stages up to ``stitch`` are unchanged and were
copied with their input digests), and the flow of commit 7368247: the clock tree stage copies large unit clock
gates (d386598), the global route stage caps clock leaf copies and repairs slew with 30% margin (d386598), and
detailed routing stops after iteration 4 (7368247). The stages from the clock tree on ran by ``make cts`` and
``make eco views`` in a build folder of their own.

Cause
-----

Design review C3 (doc/design_review.rst) traced the insertion miss to the largest unit subtrees: the job intake's
4,009 registers and the inverse transform's 5,142 sit behind one clock gate each, four buffer levels deep, and the
tree builder delays every other branch, the free-running registers too, to match them.

Structures tried on the stitched placement
------------------------------------------

Scratch sessions on run 19's stitched database, SS, placement parasitics, the tree builder with the stage's
settings and no repair (the session scripts were not committed; the figures are from their logs). "registers" is
the clock arrival at every core_clk register; "free-running" is the registers that no unit gate drives.

.. list-table::
   :header-rows: 1

   * - structure
     - gate copies
     - registers (ps)
     - free-running (ps)
     - comment
   * - builder alone, one gate a unit (run 19's stage)
     - 0
     - 333.0 to 407.4
     - up to 392.1
     - run 19's figures
   * - gates over 1,100 registers copied
     - 10
     - 303.7 to 386.6
     - 323.8 to 363.8
     -
   * - gates over 700 registers copied
     - 18
     - 309.7 to 367.2
     - 327.2 to 367.2
     - kept: the latest register is now a free-running one
   * - gates over 500 registers copied
     - 30
     - 302.5 to 374.0
     - 326.0 to 366.0
     - more gate pins load the levels above
   * - 700, free-running registers under two buffers of their own
     - 18
     - 286.9 to 368.4
     - 324.5 to 368.4
     - the builder still delays them (seven levels)
   * - 500, free-running registers under four buffers
     - 30
     - 300.6 to 401.0
     - 319.0 to 394.7
     -
   * - the plan's trunk (three BUFx24 to the centre), five BUFx24 from the centre to the 32 gates and two
       free-running buffers, the builder on each gated net
     - 18
     - 300.5 to 410.1
     - 338.2 to 382.1
     - centre at 112.7 ps, gate clock pins 176.1 to 235.2 ps
   * - the same with two trunk buffers and seven distribution buffers
     - 18
     - 295.5 to 398.1
     - 323.3 to 371.1
     - centre at 106.9 ps, gate clock pins 183.0 to 226.0 ps

The planned trunk reaches the gates no earlier than the builder does (the builder's first gate at 183.5 ps with
700), because an unbuffered wire from the centre to a distribution buffer up to 100 um away costs 50 to 100 ps
on M5's estimate, and the trunk itself takes 107 to 113 ps for 143 um. With the gates copied, the builder alone
gives the lowest latest register, so the stage keeps it and adds the copies. This is the second structure that
the insertion check has been run against with the builder (C3), the first with the trunk being run 19's.

Every gate copy takes the CLK, ENA and SE nets of its original, so the enable now fans out to up to eight gates
across the unit. Before repair the worst setup path ends at a forward transform gate's enable, -433 ps on the
placement estimate against -323 ps with one gate (the gate's clock comes 155 ps before its launching register's).

Clock tree stage
----------------

The stage copied 18 gates (intake 6 gates of 668 or 669 registers, inverse transform 8 of 642 or 643, forward
transform 5 of 683, CTU memory 2, matrix unit 2), built the tree and padded 171 leaves in three rounds:

.. code-block:: text

   clock gates: 18 copies
   clock pads round 1: 18643 registers, 310.7 to 367.2 ps at SS, 130 leaves to pad
   clock pads round 3: 18643 registers, 319.6 to 367.2 ps at SS, 8 leaves to pad
   cts slow: WNS -8.9 ps, TNS -27.5 ps, hold WNS 25.1 ps
   cts fast: WNS 71.2 ps, TNS 0.0 ps, hold WNS 4.6 ps
   port registers on core_clk at SS: 146, insertion 325.1 to 349.5 ps, spread 24.4 ps

.. list-table::
   :header-rows: 1

   * - clock tree stage (placement parasitics)
     - run 19 (one gate a unit)
     - run 21 (copies)
   * - registers at SS after padding (ps)
     - 347.4 to 407.4
     - 319.1 to 367.2
   * - setup WNS / TNS at SS after repair (ps)
     - -26.7 / -247.5
     - -8.9 / -27.5
   * - hold WNS at FF after repair (ps)
     - 6.9
     - 4.6
   * - hold buffers
     - 4,879
     - 4,654
   * - clock check at SS: insertion / skew (ps)
     - not run on this stage
     - 341.1 / 103.2, earliest the CTU SRAM clock pin at 237.8
   * - clock check at FF: insertion / skew (ps)
     - not run on this stage
     - 242.6 / 76.2

The stage took 19 minutes. The registers now meet the insertion limit on the check's estimate, and the skew is
set by the SRAM clock pins, which the stage puts about 30 ps at FF ahead of the earliest register that launches
their inputs. At SS that lead becomes 60 to 80 ps over the register window (design review D1).

Global route stage
------------------

.. code-block:: text

   global slow: WNS -52.7 ps, TNS -805.6 ps, hold WNS 22.3 ps
   global fast: WNS 101.2 ps, TNS 0.0 ps, hold WNS -4.7 ps
   clock leaves 1: 28 leaves over 45 ps, 27 split
   clock leaves 1: 4 copies below their leaf driver, parent net at 12 loads
   clock leaves 2: 11 leaves over 45 ps, 8 split
   clock leaves 2: 4 copies below their leaf driver, parent net at 12 loads
   [INFO RSZ-0032] Inserted 114 hold buffers.
   global_repaired slow: WNS -0.4 ps, TNS -0.4 ps, hold WNS 22.3 ps
   global_repaired fast: WNS 88.4 ps, TNS 0.0 ps, hold WNS 6.0 ps
   SLVT 1386 of 166262 cells (0.8%)

No layer overflowed (M3 at 55.8% of its resources, M2 at 40.9%). Against run 20's global route (-43.7 ps, TNS
-231.1 ps at SS after repair) setup is 43 ps better, with 48 fewer hold buffers. The stage took 32 minutes.

The cap on parent nets has a cost. Eight leaf copies stayed one level below their leaf driver, and their far
sinks became the latest registers: on the global route database the clock check reads 362.4 ps of insertion and
121.0 ps of skew at SS on placement parasitics (262.1 ps and 93.0 ps at FF). The latest register,
u_forward/u_row_dct/term_active, hangs on such a copy under clkbuf_2_2_0_core_clk_regs, the parent net of run
20's setup miss, which has 12 loads:

.. code-block:: text

   clkbuf_2_2_0_core_clk_regs BUFx16f_ASAP7_75t_SL fo=13 arr=290.8
   clkbuf_leaf_6_core_clk_regs BUFx16f_ASAP7_75t_SL fo=30 arr=342.7
   u_forward/u_row_dct/clock_leaf_1_1212848 BUFx16f_ASAP7_75t_SL fo=3 arr=387.1

A parent at its cap should itself be split, one level up, so that the leaf copy keeps its level. That is the next
change to flow/clock_leaves.tcl.

Detailed routing
----------------

The router now runs to its iteration 4. Iterations 3 and 4 cleared nearly everything that runs 19 and 20 left:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 43492.    (iteration 0, 36:39)
   [INFO DRT-0199]   Number of violations = 5989.     (iteration 1, 43:29)
   [INFO DRT-0199]   Number of violations = 4009.     (iteration 2, 25:33)
   [INFO DRT-0199]   Number of violations = 130.      (iteration 3, 11:04)
   [INFO DRT-0199]   Number of violations = 4.        (iteration 4, 1:18)
   route: 4 violations after detailed route

.. list-table::
   :header-rows: 1

   * - route stage
     - run 19
     - run 20
     - run 21
   * - iterations
     - 0 to 2
     - 0 to 2
     - 0 to 4
   * - router violations left
     - 4,074
     - 4,060
     - 4
   * - stage time
     - 2:18:16
     - 1:56:24
     - 2:14:03
   * - peak memory
     - about 48 GB
     - 48.8 GB
     - 49.0 GB

Iterations 3 and 4 took 12 minutes together, so bounding the router at iteration 2 saved little and left the
routing, LVS and DRC misses of every earlier routed run.

Final database and ECO
----------------------

.. code-block:: text

   final slow: WNS -26.7 ps, TNS -323.0 ps, hold WNS 16.4 ps
   final fast: WNS 73.1 ps, TNS 0.0 ps, hold WNS -7.5 ps
   Design area 28660 um^2 57% utilization.
   eco: first round: 10.084266795267501 ps setup at SS, 0 swaps reverted for hold
   eco_apply: 131 cells swapped, 172976 routed nets kept
   after slow: WNS 10.1 ps, TNS 0.0 ps, hold WNS 16.4 ps
   after fast: WNS 79.0 ps, TNS 0.0 ps, hold WNS -7.5 ps
   eco_apply: 0 pins over the slew limit after the swaps

.. list-table::
   :header-rows: 1

   * - flow's report (SS and FF in one session)
     - run 19
     - run 20
     - run 21
   * - setup WNS at SS, routed (ps)
     - -26.3
     - -28.4
     - -26.7
   * - setup WNS at SS after the ECO (ps)
     - -6.1
     - -2.2
     - +10.1
   * - hold WNS at FF after the ECO (ps)
     - -6.0
     - +1.4
     - -7.5
   * - slew misses after the ECO
     - 
     - 17
     - 0
   * - SLVT swaps
     - 155
     - 100
     - 131

The flow's worst hold paths at FF run from scan_in ports to the first flip-flop of a chain, in its func session
with scan_en left free (-7.5 ps from scan_in[0] to u_core_reset.u_sync.meta, whose clock comes 58 ps after the
ports' mean arrival at FF). In func mode sign-off holds scan_en low, and shift mode has its own port budgets. The
final, ECO and ECO apply steps took 6:50, 4:56 and 5:16.

.. image:: images/run21_eco.png
   :width: 259

The picture is the ECO's routed database.

Full sign-off, cut off
----------------------

``signoff run signoff/mip_lane.toml --record --out build/signoff/mip_lane -j 8`` started on the ECO's database,
GDS and views at 07:29:49 in the run's own checkout of commit 7368247. The machine was shut down during the run,
with the routing, slack, clocks, electrical, power and ir checks still running, and the build folder, the report
and runs/signoff.csv went with it. These results were read off the command's console before that:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - against run 19
   * - size, structure, bench, design, coverage, placement, grid, crossings, mutants
     - PASS
     - the same
   * - gatesim
     - PASS, 24 of 24 on the synthesized and the final netlists
     - the same
   * - equiv
     - PASS, with the 18 gate copies in the netlist
     - PASS
   * - lvs
     - OPEN, 1 short (u_quantizer/lane[3].u_tree/_0955_ to _1139_), no open
     - 189 shorts
   * - drc
     - FAIL: no marker in the sampled windows, so the pending row for the four M4 and V4 rules matched nothing
     - 35 markers in 4 rules
   * - rtl
     - OPEN, the same 1,162 registers and u_cand.u_macro/addr_in[2] as before (the array naming of runs/17)
     - the same
   * - lock
     - N/A: the checkout could not reach the locked limits file from where the command looks for it; ``signoff
       run --only lock`` with its own ``--out``, run once the file was reachable, passed
     - PASS
   * - routing, slack, clocks, electrical, power, ir
     - not finished (the routing check alone took 8,048 s on run 19)
     - OPEN, OPEN, OPEN, OPEN, PASS, PASS

With 4 router violations left instead of 4,074, LVS went from 189 shorts to 1 and the sampled DRC windows from 35
markers to none. The drc verdict is a FAIL of the pending list, not of the layout: the list still named run 19's
markers.

The project's checks
--------------------

``make checks`` ran on the ECO's database and views on 3 cores (``NUM_CORES=3``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - reset_x, scan_shift (9 chains, 617 s), twin_pins, vt_share, model_vs_flat, pair_timing
     - PASS; SLVT 1,517 of 166,262 cells (0.9%); the pair's flat slack with 5% OCV 394.2 ps
   * - clock_tree
     - FAIL: insertion 348.1 ps at SS, 286.1 ps at TT, 257.5 ps at FF (within 350 ps at every corner, for the
       first time); skew 131.3, 110.9 and 103.7 ps against 80 ps

The skew comes from two parts, read with a session like the check's on the same database: the registers span
263.3 to 348.1 ps at SS (84.8 ps) and 180.6 to 257.5 ps at FF (76.9 ps), and the SRAM clock pins lead the
earliest register that launches their inputs by 45.4 to 61.0 ps at SS and 30.0 to 37.7 ps at FF. The earliest
sink is u_ctu/u_macro/clk at 216.8 ps at SS. The register window alone is over the limit at SS, and the SRAM
lead that the flow sets at FF for hold at the SRAM inputs grows by half at SS. Both are in design review D1 and
D2 (doc/design_review.rst).
