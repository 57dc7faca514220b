Run 30: global route with the fix of b47efb0
============================================

Input: ``make signoff`` in a clean clone of commit 22d3d6a (RTL f33865a, flow with b47efb0, which takes back the
global route stage's read of the SDC before its repair). The aim was the full run that runs 26 and 29 asked for.
The run was stopped by hand at the start of detailed routing, after 1 h 20 min, because the RTL had changed in the
meantime (the CTU store of 6d33e8f) and run 31 needed the machine's memory for its own detailed routing. There is
no routed database, no views and no verdict.

The global route stage passed, with its incremental pass after repair, on the same figures as run 29b:

.. code-block:: text

   global slow: WNS -36.9 ps, TNS -2431.5 ps, hold WNS 31.9 ps
   global fast: WNS 83.3 ps, TNS 0.0 ps, hold WNS -10.2 ps
   [INFO RSZ-0032] Inserted 157 hold buffers.
   [INFO RSZ-0032] Inserted 1711 hold buffers.
   global_repaired slow: WNS -16.4 ps, TNS -150.6 ps, hold WNS 19.1 ps
   global_repaired fast: WNS 78.8 ps, TNS 0.0 ps, hold WNS -4.5 ps

.. list-table::
   :header-rows: 1

   * - figure
     - run 26 (82f5c6b)
     - run 30 (22d3d6a)
   * - clock tree stage, SS setup WNS / TNS
     - 
     - -11.7 ps / -275.7 ps
   * - hold buffers at global route, two rounds
     - 219 and 1,747
     - 157 and 1,711
   * - incremental pass after repair
     - stopped, GRT-0232, 44 cells one track over
     - passed, no overflow
   * - global route stage time (12 threads)
     - 
     - 41 min, 5.2 GB peak

Not checked: detailed routing, the ECO, the views, sign-off and the project's checks on this RTL. The fixes of
739e5d6 (clock slew), 8efded9 (output setup), the clock tree stage's part of 384fdc1 (scan_in[5] hold) and
55bf88b (pair check) have their first routed figures in run 31.
