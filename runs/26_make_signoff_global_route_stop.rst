Run 26: make signoff stopped at global route
============================================

Input: a fresh clone of commit 82f5c6b with an empty build folder, on a new machine of the same kind (15 cores,
47 GB and a 40 GB swap file made by hand). ``make signoff`` ran once, from 04:35, with the Makefile's thread
counts. Against run 24 (flow of 2e3d56e) it carried four flow changes that no routed run had taken yet.

* 384fdc1. The clock tree and global route stages read the SDC after their parasitics estimate, so that the port
  budgets take the same reference pin (the register nearest the mean clock arrival) as the ECO and the sign-off.
* 2c6bef5. The clock tree stage hangs the SRAM clock pins as on run 24 (30 ps ahead of their launching registers
  at FF), after run 25's trial of the other schedule.
* 739e5d6. Global route splits a clock leaf that also feeds a clock tree pad buffer, and stops if a clock pin
  stays over 50 ps at SS after the splits.
* 8efded9. The ECO reads the SDC again after its parasitics.

Result
------

The run stopped in the global route stage, in the incremental pass that follows the repair, 2 h 13 min into the
stage. No database of that point was kept, since the stage did not catch the error. Commit c84b162 now keeps one
(build/groute/repair_failed.odb) with its pictures.

.. code-block:: text

   cts: Inserted 4285 hold buffers.
   cts slow: WNS -11.7 ps, TNS -275.7 ps, hold WNS 21.7 ps
   cts fast: WNS 71.0 ps, TNS 0.0 ps, hold WNS -4.8 ps
   global slow: WNS -36.9 ps, TNS -2607.2 ps, hold WNS 26.4 ps
   global fast: WNS 71.0 ps, TNS 0.0 ps, hold WNS -10.2 ps
   clock leaves 1: 21 leaves over 45 ps, 21 split
   clock leaves 2: 4 leaves over 45 ps, 4 split
   [INFO RSZ-0032] Inserted 219 hold buffers.
   shift hops: 4464 of 18721 cross clock leaves
   [INFO RSZ-0032] Inserted 1747 hold buffers.
   [INFO RSZ-0038] Inserted 706 buffers in 396 nets.
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 16%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Stage times, with runs 27 and 28 on 4 threads beside the clock tree and global route stages: synthesis 9:49,
floorplan 0:28, scan 6:08, power grid 2:58, placement 4:41, stitching 2:31, clock tree 21:20, global route 2:13:12
until the error. The incremental pass alone ran from 06:24 to 07:34 on one core.

Where it stopped
----------------

The congestion report of the failed pass (build/groute/reports/congestion.rpt) lists 44 global route cells, each
one track over its capacity, all of them horizontal and all in the north-west corner of the core, between x = 0 and
7.4 um and y = 277.6 and 287.0 um. That is the top of the west edge, where the stream input pins and their port
buffers sit. One of the 44 entries:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:_0610_ net:_0612_ ... net:str_in_data[11] net:str_in_data[12] net:clknet_3_3__leaf_stream_clk ...
       comment: capacity:40 usage:41 overflow:1
       bbox = (6.2700, 286.1400) - (6.8400, 287.0100) on Layer -

The 526 nets that the report names were looked up in the database that the stage wrote before its repair
(build/groute/global.odb). 229 of them are driven by hold buffers of the clock tree stage, 86 by port buffers and
75 by ports, and 64 did not exist yet, so they come from the global route stage's own repair. Three are stream
clock nets. The corner is therefore filled mainly by hold buffers on the input paths that the clock tree stage
put in, and the global route repair adds the last track.

The clock tree stage's own report before its repair shows why the input paths carry so many buffers. The port
budgets take as reference the register nearest the mean clock arrival, here 207.5 ps at FF, and the stream input
registers hang 34 ps later on the stream clock gate:

.. code-block:: text

   Startpoint: str_in_data[106] (input port clocked by core_clk)
   Endpoint: u_stream.beat_data[106]$_DFF_P_
                207.5  207.5   clock network delay (propagated)
     0.8    6.4   14.0  222.0 v input66/Y (BUFx4_ASAP7_75t_L)
                      222.1   data arrival time
                241.7  241.7   clock network delay (propagated)
                  8.0  249.7   clock uncertainty
                  5.9  255.6   library hold time
                      -33.6   slack (VIOLATED)

With the stage's 15 ps hold margin each stream input bit needs about 50 ps at FF, five or six BUFx2 cells. On the
clock tree database 566 hold buffers, 113 port buffers and 120 registers stand in the 12 x 15 um corner (x under
12 um, y over 272 um).

The same clock tree stage with 384fdc1 taken back, run 29c on the same stitched database, put
4,303 hold buffers in, the count of run 24, and 577 of them in the same corner. So the corner was as full after
run 24's clock tree stage, and run 24's global route passed it. What tipped it here comes from the global route
stage, whose repair added the 64 new nets named above. Two changes touch that stage. 384fdc1 reads the SDC there
before the repair, so the repair now sees the port budgets against the mean arrival, and 739e5d6 adds leaf
copies, some of them on the stream clock in this corner. Run 25 stopped with the same error at the same pass,
with both changes in. Its record names the hot spot at u_cand's pin edge from the congestion picture, and its
overflow cells were not read, so they may have included this corner.

Next
----

Runs 29a, 29b and 29c take the global route stage from run 26's clock tree database, or in 29c from its stitched
database, each with one change taken back (runs/29): 739e5d6 alone, 384fdc1 at global route alone, and 384fdc1 at
both stages. 29b and 29c passed, so the read of the SDC before the global route repair is what stopped this run,
and the flow takes it back (runs/29). Even so, the corner holds about 570 hold buffers on the stream inputs before global
route starts, because the stream input registers are among the latest sinks and the port budgets are counted from
the mean arrival. Hanging those registers at or before the mean arrival would take most of them out and leave room
for the repairs that follow. A lower layer adjustment at the corner, as the tool suggests, would leave less room
for the detailed router than the 25% that reached zero violations on run 24.

This run gave no routed database, no views and no sign-off verdict. Run 24 stays the last full run, and its
figures stand in the README and in signoff/pending.
