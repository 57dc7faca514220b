Run 08: clock tree and repair on the run 05 placement
=====================================================

Input: the placement of run 05 (commit f3abd4b), stitched, then the clock-tree stage with setup and hold repair at SS
and FF, 4 threads, 41:50 wall time. It is the first clock tree on a placement within reach of the clock.

.. code-block:: text

   pre_repair slow: WNS -441.5 ps, TNS -119010.6 ps, hold WNS -130.0 ps
   pre_repair fast: WNS 44.5 ps, TNS 0.0 ps, hold WNS -118.7 ps
   [INFO RSZ-0040] Inserted 125 buffers.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 9719 hold buffers.
   SLVT 1337 of 175138 cells (0.8%)
   port registers on cfg_clk at SS: 79, insertion 68.7 to 72.9 ps, spread 4.1 ps
   port registers on core_clk at SS: 146, insertion 436.6 to 570.7 ps, spread 134.1 ps

.. list-table::
   :header-rows: 1

   * - figure
     - placement (run 05)
     - after the tree and repair
   * - setup WNS at SS (ps)
     - -234.7
     - -45.6
   * - setup TNS at SS (ps)
     - -93,621
     - -1,532
   * - worst hold slack (ps)
     - +17.3 (ideal clocks)
     - +8.1
   * - SLVT share
     - 0%
     - 0.8%

Setup after the tree is within 5% of the period (-45.6 ps against -47 ps), with placement parasitics. The worst
path is now the stream output str_out_data[73], wire from the stream register to the east edge, which a later
repair or a placement of the stream register nearer the edge can take.

Open after this run:

* The clock is late and uneven. core_clk reaches the port registers 436.6 to 570.7 ps after its pin, against the
  specification's 350 ps of insertion, and their spread of 134.1 ps is beyond the 80 ps of skew. The tree is the
  stock builder's, not the plan's trunk and balanced gate tree.
* Hold repair inserted 9,719 buffers, most of them on the SRAM input pins, whose hold requirement is large in the
  kit's views.
* 6,257 slew violations remain on nets driven by single tie cells inside the quantizer's carry-save trees, which
  kept their hierarchy. Repair skips constant nets. The fix is repair_tie_fanout after global placement, which the
  flow does not run yet.
* Routing, the final database and sign-off were not run on this tree.
