Run 10: upsampler enable, tie cells and setup repair at placement
==================================================================

Input: commit dd0b3d1 (RTL with the upsampler change a59fa16 and the CTU queue fix 2856d71), 4 threads to
placement. Synthesis 10:43, floorplan 0:33, scan 6:51, pdn 3:08, place 6:04.

Cause
-----

Run 07's worst placed path started at the forward transform's entry_valid and reached every stage-one register
enable of the forward upsampler through three levels of buffers. The upsampler now loads stage one on every edge
of its gated clock and holds its output by loading stage two only on select_valid (commit a59fa16), so the
request valid drives the clock gate and one register. The bench and the reference model agree before and after.

With that change alone the placement of a59fa16 still missed by 194.2 ps. The paths of run 07 and of that
placement had few logic levels but weak drivers on wide nets, which the electrical repair leaves alone because no
slew or capacitance limit is broken:

.. code-block:: text

   u_inverse/stage_first_sample[5]/QN (SDFHx1)   17.8 fF  slew 177 ps
   u_inverse/_27526_/Y (INVx1)                    23.3 fF  slew 299 ps   fanout 7
   u_intake/read_valid/QN (SDFHx1)                20.9 fF  slew 210 ps   into the CTU queue's entry enables
   u_forward/entry_valid/QN (SDFHx1)              19.6 fF  slew 250 ps   before the upsampler change

Placement now runs setup repair against ideal clocks after the electrical repair (sizing and buffering of the
failing endpoints, about 3 minutes), and repair_tie_fanout before it. The tie repair gives each load of a
constant its own tie cell: synthesis keeps the carry-save trees as modules, so their constant inputs arrive
through ports, and run 08 showed 6,257 slew violations on such nets. The first try of the setup repair stopped
at the legalizer (DPL-0033), because four port buffers fixed at their pins were resized onto tap cells. The
port buffers are now freed for the legalizer and fixed again after it.

Result
------

.. code-block:: text

   [INFO RSZ-0042] Inserted 5987 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0094] Found 382 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 62 buffers.
   [INFO RSZ-0051] Resized 79 instances: 79 up, 0 up match, 0 down, 0 VT
   place: WNS -5.0 ps, TNS -70.5 ps, hold WNS 17.2 ps
   Design area 27741 um^2 55% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - a59fa16, no setup repair
     - run 10
   * - cells after synthesis
     - 158,322
     - 158,516
     - 158,993
   * - WNS at placement, SS (ps)
     - -309.2
     - -194.2
     - -5.0
   * - TNS at placement, SS (ps)
     - -74,448
     - -35,473
     - -70.5
   * - hold WNS (ps)
     - +17.5
     - +17.4
     - +17.2
   * - die (um)
     - 179.1 x 286.5
     - 179.1 x 286.5
     - 179.4 x 287.0

The placed WNS is within the goal of about 5% of the period (-47 ps). The worst paths are now in the cost unit
(u_cost/product to rate_queue, -5.0 ps). The middle column is a scratch placement of a59fa16, not a flow run of
its own, and its setup repair on the same database gave -8.4 ps in 191 s. The figures are with ideal clocks and
placement parasitics. The cell count still misses the plan's 52,000 (runs/01).
