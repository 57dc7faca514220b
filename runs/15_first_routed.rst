Run 15: first routed database of the frozen RTL
===============================================

Input: the RTL of 2856d71 (the freeze), with the flow of this run's commits: stitching that ends each chain on
the flip-flop nearest its scan output, and detailed routing bounded to three iterations on 12 threads. Synthesis,
floorplan, scan, power grid and placement repeat run 10 exactly (placed WNS -5.0 ps, TNS -70.5 ps at SS).

Stitching, clock tree and global route
--------------------------------------

.. code-block:: text

   stitch: WNS -58.7 ps, TNS -559.4 ps
   pre_repair slow: WNS -148.4 ps, TNS -17480.2 ps, hold WNS -71.3 ps
   pre_repair fast: WNS 80.3 ps, TNS 0.0 ps, hold WNS -57.3 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 99 hold buffers.
   cts slow: WNS -45.6 ps, TNS -206.1 ps, hold WNS 23.6 ps
   cts fast: WNS 92.3 ps, TNS 0.0 ps, hold WNS -7.7 ps
   port registers on core_clk at SS: 153, insertion 337.4 to 395.2 ps, spread 57.8 ps
   Total          5995559       1894519           31.60%             0 /  0 /  0
   global_repaired slow: WNS -24.9 ps, TNS -218.8 ps, hold WNS 27.0 ps
   global_repaired fast: WNS 87.5 ps, TNS 0.0 ps, hold WNS 2.0 ps

With the new chain ends, hold repair after the tree kept 99 buffers where run 14 inserted 5,823, and left the
synchronizers' scan inputs 7.7 ps short at FF, which the repair at global route closed. The worst setup paths at
global route are stream outputs (str_out_data[55], -24.9 ps) from port registers whose clock arrives up to 395 ps
late against a 613 ps output budget.

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 44015.      iteration 0
   [INFO DRT-0199]   Number of violations = 6009.       iteration 1
   [INFO DRT-0199]   Number of violations = 4055.       iteration 2
   Elapsed (wall clock) time (h:mm:ss or m:ss): 2:00:25
   Maximum resident set size (kbytes): 48868884

The router took 49 GB on 12 threads, with a swap file beside the machine's 47 GB, and two hours, of which pin
access and the guides took the first 35 minutes. It stopped after iteration 2 as the stage now says, with 4,055
violations:

.. list-table::
   :header-rows: 1

   * - kind
     - count
     - where
   * - end-of-line keep-out and spacing
     - 2,263
     - 1,678 on M2
   * - metal spacing
     - 920
     - 703 on M3, nearly all against VDD or VSS
   * - short
     - 374
     - 165 on M2, 162 on M3
   * - recheck (left unresolved)
     - 388
     - M2 and M3
   * - cut spacing and cut short
     - 110
     - V1 and V2

846 of them touch a supply net, on M3 at the pitch of the M5 stripes (5.4 um): the grid's via stacks from the M2
rails to M5 land on M3 and M4 at every crossing, and signal wires squeezed beside them break spacing. The rest sit
in dense logic, 139 of the 160 tiles of 18 um have at least one, and the worst four (at x = 54 to 90 um, y = 216
to 234 um, at the top left corner and at x = 108 to 126 um, y = 126 to 170 um) hold a fifth of them. The router's
violation count fell by a third from iteration 1 to 2, so more iterations would reduce it further. The next pass
should also thin the grid's M2-to-M5 via stacks.

The fill after routing stopped the first time with DPL-0050 (no fillers for the SLVT implant). The stage now
places SLVT fillers too, and its tail ran again from the database written after detailed routing.

ECO
---

The ECO stage read the final database with its SPEF (setup -37.9 ps at SS, hold -8.8 ps at FF), inserted 27
buffers on 25 slew misses and 10 hold buffers, could not repair all setup misses (RSZ-0062), and destroyed the
wires of 227 nets for routing. Its detailed routing grew to 45 GB and needed swap, and at 20% of its one iteration
after 14 minutes it was paused (SIGSTOP) to give the machine to the sign-off run. It had not finished when this
record was written, so the sign-off run, the views and the project's checks below are of the final database,
before the ECO.

Sign-off on the routed database
-------------------------------

``signoff run signoff/mip_lane.toml -D stage=final --record``, on the final database and its GDS, started at
16:38 and had reported these checks after 90 minutes, when this record was written. Crossings, macros, routing,
power, ir, clocks, sdc, constrained, exceptions, levels, goals, faults and record had not reported, so the run
has no verdict and wrote no runs/signoff.csv. The crossings check had passed on the stitched database (7 of 7).



.. code-block:: text

   PASS  lock, design, size, bench, structure, coverage, equiv, placement, gatesim (24 of 24), mutants, grid,
         parasitics, corners
   N/A   antenna      the kit has no antenna rules
   FAIL  lvs          fail shorts: 193 shorts
   FAIL  rtl          fail registers: 1162 of 18975 registers' next states differ from the RTL
                      fail macros: 1 of 766 macro inputs differ from the RTL: u_cand.u_macro/addr_in[2]
   FAIL  drc          45 markers in 7 rules that stock blocks don't break, in 105 of 522 windows
   FAIL  electrical   slew/func/SS: 101 pins over; worst u_forward/_20735_/A 0.387 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.037931 ns; 88 of 38070 endpoints miss
                      output_setup/func/SS: -0.018807 ns at str_out_data[63]; 7 of 196 endpoints miss

Hold passes at every corner in both modes. The LVS shorts and the DRC markers are the router's leftovers. The rtl
check pairs the registers of unpacked arrays wrongly, because synthesis names them differently from the RTL
(the netlist has ``u_transpose.entry[0][0]`` to ``entry[0][511]``); equiv against the synthesized netlist passes,
and so does gatesim on both netlists, so this is a naming fault of the flow and not a functional difference, as
far as those checks reach. The fix for the next pass is to keep the arrays' names through synthesis.

The project's checks on the same database
-----------------------------------------

The views were written from the final database, one session a corner (``VIEW_STAGE=final``), and ``make checks``
ran with ``CHECK_DB=build/final/mip_lane.odb``:

.. code-block:: text

   reset_x: Icarus cannot compile the RTL (constructs above)            FAIL (frozen RTL, fixed in run 16)
   scan_shift: 9 chains, 18726 flops, 2396 shift cycles at 10 ns         PASS
   twin_pins: 113 of 113 stream pins with an east twin on the same layer and track   PASS
   vt_share: 1365 SLVT = 0.79% (limit 25%), utilization 56.65%          PASS
   clock_tree: SS insertion max 369.8 ps, skew 129.0 ps                  FAIL at SS, TT and FF
   model_vs_flat: SS output hold: worst difference +25.7 ps at str_out_data[35]   FAIL at SS, TT and FF
   pair_timing: largest model - flat difference +6.9 ps at u_a/str_out_data[36] (limit 10 ps)   PASS

Before the final views existed, the model and pair scripts were run once on views written from the clock-tree
database with parasitics estimated from placement, to prove their plumbing. That run gave the same pattern: inputs
and output setup agree, output hold is up to 32 ps optimistic in the model, and the pair agrees within 2.7 ps.

Not done in this run: the ECO's routing, its GDS and views, and a sign-off run on the ECO's database.
