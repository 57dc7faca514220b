Run 25: SRAM clock pins inside the register window
==================================================

Input: a fresh clone of commit a0a4da8 with an empty build folder, advanced to bb5e29a before its clock tree stage
and to 739e5d6 before its global route stage, each change touching only the stage that had not yet started. It
tried design review findings G1 and G2 at the clock tree stage and was judged at global route, where it stopped. It
was not routed.

Change
------

Run 24 hung each SRAM clock pin 30 ps ahead of its launching registers at FF, which came out 39.5 to 62.4 ps ahead
at SS and put the first SRAM pin 52 ps below the register window. The skew check counts the SRAM pins, so that
lead alone took most of the 80 ps. In this run the clock tree stage set each SRAM pin at SS instead, 25 ps ahead of
the earliest register on a timing path into its inputs (found by timing fan-in, not by logic depth), and never
below the earliest register of the lane plus 8 ps. Every SRAM's launching registers sit within 16 ps of the window
start, so every target came out at the window start plus 8 ps.

.. code-block:: text

   clock pads: registers at 329.3 to 377.9 ps at SS
   u_cand/u_macro: launching registers from 333.8 ps at SS, register window from 329.3 ps, target 337.3 ps
   u_line1/u_macro: launching registers from 345.6 ps at SS, register window from 329.3 ps, target 337.3 ps
   SRAM clock: u_cand/u_macro/clk from clknet_2_1_0_core_clk_regs, 333.7 ps at SS for a target of 337.3 ps
   SRAM clock: u_ctu/u_macro/clk from clknet_2_1_0_core_clk_regs, 353.1 ps at SS for a target of 337.3 ps
   SRAM clock: u_line0/u_macro/clk from clknet_2_2_0_core_clk_regs, 343.4 ps at SS for a target of 337.3 ps
   SRAM clock: u_line1/u_macro/clk from clknet_2_3_0_core_clk_regs, 356.8 ps at SS for a target of 337.3 ps
   SRAM clock: u_weights0/u_macro/clk from clknet_2_3_0_core_clk_regs, 339.7 ps at SS for a target of 337.3 ps
   SRAM clock: u_weights1/u_macro/clk from delaynet_5_core_clk, 340.2 ps at SS for a target of 337.3 ps

On placement parasitics every SRAM pin landed inside the register window, so the skew estimate equalled the 48.6 ps
window. The driver picks converged poorly. The first version added up each round's error and swung u_line1 from
356.8 to 280.5 ps, and the second, which keeps the closest of all measured picks, still left u_ctu 15.8 ps and
u_line1 19.5 ps late. Both SRAMs then sit 11 to 19 ps after their launching registers at SS.

Result
------

The SRAM inputs need their hold from the data path once the lead is gone. The clock tree stage's hold repair put
4,847 buffers in (4,303 on run 24), and cells grew by 3,170 over run 24 at the end of the stage. 1,755 hold buffers
stand in the 25 x 40 um strip in front of u_cand's pin edge (x 120 to 145 um, y 20 to 60 um), against 72 there on
run 24. Global route passed its first pass with a new hot spot at that edge, and its incremental pass after
repair stopped:

.. code-block:: text

   global slow: WNS -46.3 ps, TNS -2781.4 ps, hold WNS 30.7 ps        (run 24: -37.7 ps)
   [INFO RSZ-0038] Inserted 709 buffers in 396 nets.
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 16%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

.. image:: images/run25_congestion.png
   :width: 600

The picture shows global route congestion around u_cand, run 24 on the left and this run on the right.

.. list-table::
   :header-rows: 1

   * - figure
     - run 24
     - run 25
   * - SRAM pins against the register window at SS, placement estimate
     - up to 52 ps below it
     - inside it
   * - hold buffers at the clock tree stage
     - 4,303
     - 4,847
   * - hold buffers in front of u_cand's pin edge
     - 72
     - 1,755
   * - global route
     - passed
     - stopped on congestion after repair (GRT-0232)

Diagnosis
---------

A fakeram input needs about 50 ps of hold at FF, and the lead of run 24 gave most of it. With the SRAM clocked
with its launching registers, each of u_cand's inputs took about twenty buffers, which the pin edge can't hold.
The skew limit and the SRAM hold can only be met together when the registers that launch into an SRAM are late in
the window and the SRAM pin is early in it, which is what design review G1 asks for (pad the launchers to the latest
register). That moves the hold repair to the launchers' own inputs (G3), and it has not been tried as a routed
run. The flow went back to run 24's lead in 2c6bef5, and run 26 was built with it.

Not checked: the routed clock figures of this schedule, and whether a lower layer adjustment for the incremental
pass would have routed it.
