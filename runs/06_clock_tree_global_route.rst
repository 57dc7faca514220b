Run 06: stitching, clock tree and global route on the run 03 placement
======================================================================

The stitching, clock-tree and routing stages were written and first run on the placement of run 03 (RTL of commit
1f23a6b, WNS -1108.5 ps at placement), because that was the placement that existed when the stages were ready.
8 threads. The run shows the stages working on the full lane, and it decided that detailed routing waits for the
RTL: no figure here is a closing figure.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS SS / FF (ps)
     - TNS SS (ps)
     - hold WNS SS / FF (ps)
     - overflow
     - time, memory
   * - stitch
     - -1149.4 / 
     - -2,781,751
     - 
     - 
     - 2:35, 1.4 GB
   * - cts (with setup and hold repair)
     - -533.1 / -41.6
     - -2,073,917
     - +16.1 / -32.9
     - 
     - 1:22:47, 3.1 GB
   * - route (global only)
     - -1243.5 / -764.4
     - -2,916,875
     - +2.8 / -26.3
     - 0
     - 21:22, 4.7 GB

Tool lines:

.. code-block:: text

   stitch: 8 chains of 1757 or 1758 flops, chain 8 of 84; RSZ-0038 Inserted 244 buffers in 11 nets (scan_en tree)
   cts: Total number of Buffers Inserted: 1375
   cts: pre_repair slow: WNS -1201.7 ps
   cts: RSZ-0062 Unable to repair all setup violations
   cts: RSZ-0064 Unable to repair all hold checks within margin; RSZ-0032 Inserted 143 hold buffers
   route: GRT-0018 Total wirelength: 1346875 um
   route: setup WNS -1243.5 ps at global route, detailed routing not started

Global routing used M2 38%, M3 54%, M4 23%, M5 29% and M6 10%, with no overflow. The congestion picture showed a
hot area in the upper middle of the core, where the intake's slot storage sits. SLVT cells were 2.4% after repair.

The clock tree was the stock builder's (BUFx12 LVT, 60 um buffer spacing), not the plan's trunk and balanced gate
tree, which is not built yet. core_clk arrivals ran from 201 to 515 ps, a skew of 314 ps. The 515 ps sink is
u_line1's clock pin, 80 um from its leaf buffer. The port registers on core_clk arrived between 390 and 469 ps at
SS, and the cfg_clk port registers between 71 and 75 ps. Both specification limits, 350 ps of insertion and 80 ps
of skew, are missed.

Setup repair after the tree spent about 70 minutes on the worst 5% of the failing endpoints. The routing stage
therefore stops before repair when WNS is worse than 10% of the period, and before detailed routing when it is
still worse than 5% after repair. With WNS at -1243.5 ps the run stopped at global route. Detailed routing, fill,
the final database, GDS, the ECO round, the views and the sign-off run did not run on the lane.

Faults found on the way:

* Single tie-low cells drove 1,243 to 1,742 inputs in the quantizer and in the inverse DCTs' carry-save trees,
  because small modules kept their hierarchy. Repair skips constant nets, which left 8,162 slew violations. The
  synthesis of run 04 and later flattens modules under a cost of 2,000, which removes them.
* FF hold stayed at -32.9 ps after the tree and -26.3 ps at global route, so hold needs a margin in the repair.
* The synchronizer column of the chain plan is 0 everywhere, so stitching finds the synchronizers' first stages by
  name (``u_*sync*/meta``).
* A port-register line printed inside cts.tcl mixed both clocks and falling edges. It was fixed afterwards, and the
  clock figures above come from the fixed code run on the tree's database.
