Run 29: which change stopped global route
=========================================

Input: run 26's clock tree database (commit 82f5c6b), or for 29c its stitched database, with commit c84b162's
database on a failed incremental pass. Each run took one change of run 26 back and ran the global route stage
alone on 4 threads (the clock tree stage too for 29c), side by side, to find what stopped run 26 (runs/26). None
was routed.

.. list-table::
   :header-rows: 1

   * - run
     - change taken back
     - hold buffers, first and second round
     - incremental pass after repair
   * - 26
     - none
     - 219 and 1,747
     - stopped, GRT-0232, 44 cells one track over in the north-west corner
   * - 29a
     - 739e5d6 (leaf splits of leaves that feed a pad buffer, 50 ps stop)
     - 217 and 1,748
     - stopped, GRT-0232, the same 44 cells as run 26
   * - 29b
     - 384fdc1 at global route (the SDC read after the estimate and before the repair)
     - 157 and 1,711
     - passed
   * - 29c
     - 384fdc1 at both stages
     - 157 and 1,711
     - passed

29a stopped like run 26, and its congestion report lists the same 44 cells, so the leaf splits of 739e5d6 play no
part. It kept its database and pictures (commit c84b162). The picture below is the top-left corner of its
congestion map after the failed pass, with the port side on the left.

.. image:: images/run29a_corner_congestion.png
   :width: 300

Run 24 put 154 and 1,713 buffers in at these two rounds and passed. In 29b the SDC is read as on run 24 before
the repair, and the first round falls from 219 to 157 buffers. The stage passed in 1 h 6 min:

.. code-block:: text

   global_repaired slow: WNS -16.4 ps, TNS -150.6 ps, hold WNS 19.1 ps
   global_repaired fast: WNS 78.8 ps, TNS 0.0 ps, hold WNS -4.5 ps
   SLVT 1298 of 167975 cells (0.8%)

29c passed too, in 59 min after a clock tree stage of 23 min, with run 24's figures at this point to the tenth
of a picosecond:

.. code-block:: text

   global_repaired slow: WNS -14.6 ps, TNS -152.3 ps, hold WNS 15.1 ps
   global_repaired fast: WNS 81.0 ps, TNS 0.0 ps, hold WNS -4.6 ps
   SLVT 1314 of 167996 cells (0.8%)

The clock tree stage of 29c, with 384fdc1 taken back there too, put 4,303 hold buffers in, run 24's count to the
buffer, and 577 of them in the north-west corner against 566 for run 26's stage. The corner was therefore as full
on run 24. What tipped it on run 26 was the global route repair seeing the port budgets against the register
nearest the mean arrival. Its 62 more hold buffers in the first round, and the nets that they made (64 of the
overflowing cells' nets did not exist before the repair), took the last track in that corner.

Fix
---

The global route stage reads the SDC as on run 24 before its repair and again after it, for its report, which is
what 29b ran. The clock tree stage keeps reading the SDC after its estimate, so that its hold repair, with 15 ps
of margin, still sees the port paths against sign-off's reference. That is where the flow first saw scan_in[5],
the hold miss of run 24. On 29b's global route database, timed on placement parasitics with sign-off's SDC,
every input port has at least 11 ps of hold slack at FF. That is an estimate and not a sign-off figure. The flow
of the commit that carries this fix has not been routed.

The corner stays the narrowest place of the floorplan. About 570 hold buffers stand on the stream inputs there
before global route starts, because the stream input registers are among the latest sinks and the port budgets
are counted from the mean arrival (runs/26). Hanging those registers at or before the mean arrival would give the
corner back its room.
