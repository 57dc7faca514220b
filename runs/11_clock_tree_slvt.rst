Run 11: SLVT clock tree and repair on the RTL of run 07
========================================================

Input: RTL of commit 45dcf3f (as run 07), flow/place.tcl of commit 8c05b32 (tie-cell repair, no setup repair),
flow/cts.tcl of commit 30ea5d1 (SLVT buffers). Placement on 4 threads, stitching, the tree and repair on 8
threads, the stage in 14:33. This database is the one routed in run 12. To rebuild it, check out 45dcf3f and take
flow/place.tcl from 8c05b32 and flow/cts.tcl, flow/route.tcl and the Makefile from 9ae11fc.

Cause
-----

The stock tree of run 08 (BUFx12 LVT, clusters of the default size) put the core_clk port registers 436.6 to
570.7 ps behind the pin. Sign-off holds the registers on port paths to 5% of the period around their mean, so a
spread of 134 ps fails its clocks check, and the late tree also ate the output budgets. A scratch tree on the
stitched placement showed where the time went, at SS:

.. code-block:: text

   core_clk (in)                 35.4   port wire to the first buffer
   BUFx12f, BUFx24, BUFx24, leaf  142.3   distribution to the unit clock gates
   ICGx2 (u_gate_intake)          26.8
   four levels to 30 flip-flops  203.0   intake subtree, 4,009 sinks
   total                         407.5

With BUFx12 LVT throughout, the same tree gave 341 to 520 ps over all sinks (median 441 ps). SLVT buffers
(BUFx12f and BUFx16f with a BUFx24 root) and clusters of up to 30 sinks within 60 um gave 288 to 408 ps (median
360 ps), with the port registers at 355 to 408 ps. The clock-tree stage now builds that tree.

Result
------

.. code-block:: text

   pre_repair slow: WNS -371.3 ps, TNS -48776.2 ps, hold WNS -71.7 ps
   pre_repair fast: WNS 46.5 ps, TNS 0.0 ps, hold WNS -96.7 ps
   [INFO RSZ-0032] Inserted 9033 hold buffers.
   cts slow: WNS -29.5 ps, TNS -238.0 ps, hold WNS 31.2 ps
   cts fast: WNS 71.9 ps, TNS 0.0 ps, hold WNS 5.5 ps
   SLVT 1258 of 171424 cells (0.7%)
   port registers on cfg_clk at SS: 78, insertion 61.4 to 63.3 ps, spread 1.9 ps
   port registers on core_clk at SS: 143, insertion 353.5 to 392.9 ps, spread 39.4 ps

.. list-table::
   :header-rows: 1

   * - figure
     - run 08 (stock tree)
     - run 11 (SLVT tree)
   * - core_clk port registers at SS (ps)
     - 436.6 to 570.7
     - 353.5 to 392.9
   * - setup WNS at SS after repair (ps)
     - -45.6
     - -29.5
   * - setup TNS at SS after repair (ps)
     - -1,532
     - -238
   * - hold WNS, SS and FF (ps)
     - +8.1
     - +31.2 and +5.5
   * - hold buffers
     - 9,719
     - 9,033
   * - slew, capacitance and fanout violations
     - 6,257
     - 0

The worst setup path is the output scan_out[5] in mode func, from the last flip-flop of core chain 5, which ends
far from its pin. The tie-cell repair at placement removed every slew violation of run 08.

Still open: the latency of all sinks is 195.5 to 428.7 ps at SS (report_clock_latency, with placement
parasitics), against the specification's 350 ps of insertion and 80 ps of skew. The latest sink is the clock pin
of u_weights1's SRAM, hung on a register leaf 58 um from its driver. The plan's trunk and balanced gate tree are
still not built.
