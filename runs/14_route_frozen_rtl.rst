Run 14: clock tree, global and detailed route of the frozen RTL
================================================================

Input: the placement of run 10 (RTL of 2856d71), stitched, then the clock-tree stage of commit 08661b8 and the
routing stage of commit 692d772. Stitching and the tree on 8 threads, routing on 12.

Clock tree
----------

Each SRAM now has its own clock buffer (runs/12). The stage picked feeds 87 to 205 um away, whose arrival put the
SRAMs about 30 ps ahead of their launching registers at FF:

.. code-block:: text

   u_cand/u_macro/clk from delaynet_18_core_clk through u_cand_clock_buffer, driver arrival 123.7 ps at FF for a target of 175.2 ps, 169.4 um away
   u_line0/u_macro/clk from delaynet_3_core_clk through u_line0_clock_buffer, driver arrival 135.9 ps at FF for a target of 171.6 ps, 86.6 um away
   pre_repair slow: WNS -148.4 ps, TNS -18366.6 ps, hold WNS -71.3 ps
   pre_repair fast: WNS 62.8 ps, TNS 0.0 ps, hold WNS -57.3 ps
   [INFO RSZ-0032] Inserted 5823 hold buffers.
   cts slow: WNS -27.0 ps, TNS -130.8 ps, hold WNS 24.7 ps
   cts fast: WNS 84.7 ps, TNS 0.0 ps, hold WNS 5.0 ps
   port registers on core_clk at SS: 151, insertion 337.4 to 401.1 ps, spread 63.7 ps

Hold repair needed 5,823 buffers against 9,033 in run 11, and its worst miss before repair fell from -133.5 to
-57.3 ps at FF. Most of the remaining hold buffers sit on shift paths between the chains' neighbours, which are
repaired with scan_en free.

Global route
------------

The first try stopped in the repair at global route, because repair tried to move a port buffer that the
floorplan had fixed at its pin:

.. code-block:: text

   [ERROR ODB-0359] Attempt to change the origin of FIRM instance output280

The routing and ECO stages now release the port buffers for repair and fix them again after legalization. The
second try:

.. code-block:: text

   Total          5995564       1896129           31.63%             0 /  0 /  0
   global slow: WNS -57.2 ps, TNS -1601.4 ps, hold WNS 7.5 ps
   global fast: WNS 89.2 ps, TNS 0.0 ps, hold WNS -15.4 ps
   global_repaired slow: WNS -20.1 ps, TNS -169.3 ps, hold WNS 29.7 ps
   global_repaired fast: WNS 86.7 ps, TNS 0.0 ps, hold WNS 2.3 ps
   SLVT 1381 of 167613 cells (0.8%)

Without the SRAM hold chains of run 12, global routing needed 21 extra iterations instead of about 60 and ended
with no overflow, and setup at global route was -57.2 ps instead of -216.7 ps. The worst path after repair is the
output scan_out[5] in mode func, whose chain ends far from its pin.

Detailed route
--------------

Detailed routing on 12 threads was killed by the kernel's OOM killer in its first iteration, 25 minutes in, with
17,775 violations left at 70% of the design:

.. code-block:: text

   Completing 70% with 17775 violations.
   elapsed time = 00:23:41, memory = 42808.42 (MB).
   Out of memory: Killed process 11645 (openroad.bin) total-vm:51633096kB, anon-rss:49001512kB

The machine has 47 GB. Routing is now two stages: global routing with its repair and gate on 12 threads, and
detailed routing on 8. The database that the killed run had written after its repair at global route came from
exactly the commands of the new global-route stage, so it stands as that stage's output, and detailed routing
restarted from it.

On 8 threads the memory grew just as fast, to 39 GB at half of the first iteration, so the size of the design
and not the thread count sets it. A 40 GB swap file was added to the machine (outside the repository) before the
run could reach the limit again. Detailed routing of this design needs more memory than the 47 GB that the
machine has.

Sign-off checks on the frozen RTL and its netlist
--------------------------------------------------

These ran beside the routing, from the same build:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 150 s
   PASS  mutants      2 of 2 items passed, 802 s
   PASS  size         2 of 2 items passed, 68 s      1.4709e+05 cells (at most 1.56e+05), buffers and ties aside
   PASS  exceptions, constrained, sdc, placement     early run on the stitched database
   gatesim: synth/test=workload ... synth/test=vectors pass from seed1, seed2, seed3, ones (12 runs, 352 s)
   gatesim: final/build error files.odb: there is no file build/eco/mip_lane.odb

Coverage is 99.6% of lines and 99.6% of branches, and the mutant check catches 26 of 30 and 17 of 20 (86.7% and
85%). The gate-level half of gatesim waits for the routed netlist.

The restarted run finished its first iteration after 61 minutes with 43,715 violations and 48 GB of memory, and
began to use the swap file in the second:

.. code-block:: text

   Completing 100% with 31589 violations.
   [INFO DRT-0199]   Number of violations = 43715.
   [INFO DRT-0195] Start 1st optimization iteration.

Detailed routing had not finished when this record was written, so the run has no DRC count, GDS, ECO, views
or sign-off run yet.
