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
