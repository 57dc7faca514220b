Run 12: global route of run 11, stopped by the SRAM write paths
================================================================

Input: the clock-tree database of run 11 (RTL of 45dcf3f), flow/route.tcl of commit 9ae11fc, 12 threads, 38:30 wall
time, 4.8 GB. The stage stopped before detailed routing, as it must when setup at global route misses by more
than 10% of the period.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          5969704       1945390           32.59%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1408387 um
   global slow: WNS -216.7 ps, TNS -2986.7 ps, hold WNS 23.4 ps
   global fast: WNS 83.5 ps, TNS 0.0 ps, hold WNS -17.8 ps
   Error: route.tcl, 38 route: setup WNS -216.7 ps at global route, detailed routing not started

Global routing ended with no overflow, after about 60 extra iterations that took most of the stage's time. The
congestion map shows hot spots in the transform units and at the input pins of the candidate store's SRAM
(lower right).

.. image:: images/run12_congestion.png
   :width: 240

Cause
-----

The worst paths all end at write-data pins of u_cand's SRAM. Each one runs through a dozen hold buffers that the
clock-tree stage put on the pin:

.. code-block:: text

   u_store/_4257_/Y (AOI21x1)   1007.3
   u_cand/hold17694/Y ... u_cand/hold15639/Y, 12 BUFx2   1514.4
   u_cand/u_macro/wd_in[103]   1522.1   data arrival time
   u_cand/u_macro/clk   390.7   clock network delay (propagated)
   -216.7   slack (VIOLATED)

The SRAM clock pins were hung on the nearest leaf of the free-running register tree. That tree carries the
balancer's delay buffers, so at FF it reached u_cand's SRAM at 300 ps while the gated registers that write it saw
the clock at 209 ps. The hold requirement of the kit's SRAM view (50 ps) came on top of those 91 ps, and hold
repair answered with 9,033 buffers, most of them on SRAM inputs. With the wires of global routing between them
the chains cost up to 560 ps at SS, where the same paths had about 350 ps of slack without them.

Fix
---

The clock-tree stage now gives each SRAM a clock buffer of its own beside its clock pin, fed from the
free-running net whose arrival at FF lands the SRAM about 30 ps ahead of its earliest launching register (commit
08661b8). On the database of run 11, with the old hold buffers still in, that put the SRAM clock pins at
174 to 192 ps at FF, against targets of 170 to 185 ps. The read side gains from the earlier clock, since the kit's
view gives 218 ps from clock to read data at every corner. The run is repeated on the RTL of run 10 in run 14.
