Run 31: the CTU store's word map to global route
================================================

Input: ``make signoff`` in a clean clone of commit 2fe99ea, the first RTL with the CTU store's word map
(6d33e8f to 148415a), flow as in run 30. The global route stage was then run again with a third round of clock leaf
splits (26f8569, taken back in the next commit because it did not help). The run stopped both times in the global route stage, at the stage's own check of clock pin
slew after the leaf splits. There is no routed database, no views and no verdict.

.. code-block:: text

   clock leaves 1: 25 leaves over 45 ps, 25 split
   clock leaves 2: 11 leaves over 45 ps, 10 split
   clock leaves 2: not split: u_ctu_memory/clock_leaf_1_4_net12502
   clock leaves 3: 7 leaves over 45 ps, 6 split
   clock leaves 3: not split: u_ctu_memory/clock_leaf_1_4_net12502
   Error: groute.tcl, 77 clock leaves: 18 clock pins over 50 ps at SS after the splits, first u_ctu_memory/ctu_write$_DFF_P_/CLK

A copy of the stage with diagnostic prints (two rounds, on the same clock tree database) listed the pins left
over 50 ps: u_ctu_memory/ctu_write on a copy of round 1 that drives that one flip-flop (50.9 ps, so it cannot be
split), ten u_intake generation and job number flip-flops on a copy of round 1 (58.8 to 59.4 ps), two u_matrix
flip-flops on a copy of round 2 (52.2 and 53.0 ps) and six u_upsample_forward flip-flops on tree leaves
(53.0 to 68.0 ps). The third round split six more leaves and left 18 pins over, so further splits of the same kind
do not bring these leaves down. Many copies hang one level below their leaf driver because their parent net is at
the cap of 12 loads (10, 5 and 4 copies in the three rounds, against 2 and 0 in run 30's two rounds), so the slow
pins look limited by the parents' drive and not by the leaf wires, except on the upsampler (below).

The map moved logic. A query of the clock tree database shows u_ctu_memory's gated leaves spread over two places:
15 leaves with 425 flip-flops at x 9 to 44 um, y 250 to 285 um, in the north-west corner beside the stream input
pins (the word map's registers, which take the CTU beat's word and samples), and others at y 52 to 250 um near
the SRAM on the west edge. Run 26 had found that corner the narrowest of the floorplan.

.. list-table::
   :header-rows: 1

   * - figure
     - run 30 (22d3d6a, queue)
     - run 31 (2fe99ea, word map)
   * - cells after synthesis
     - 158,270
     - 162,871 (u_ctu_memory 9,235 against 4,571)
   * - utilization at the floorplan
     - 54.0%
     - 54.84%
   * - clock tree stage, SS setup WNS / TNS
     - -11.7 ps / -275.7 ps
     - -57.0 ps / -511.8 ps
   * - core_clk port registers at SS
     - 325.3 to 368.1 ps
     - 343.6 to 383.4 ps
   * - global route, before repair, SS WNS / TNS
     - -36.9 ps / -2,431.5 ps
     - -59.5 ps / -1,890.1 ps
   * - global route overflow
     - 0
     - 0
   * - leaves over 45 ps, rounds 1 / 2 / 3
     - 21 / 4
     - 25 / 11 / 7
   * - pins over 50 ps at SS after the splits
     - 0
     - 19 after two rounds, 18 after three

The worst setup paths at the clock tree stage and before repair at global route are the stream's output paths,
for example u_stream.beat_data[7] to str_out_data[7] at -59.5 ps: the register's clock arrives at 380.8 ps
against the port budgets' reference at 353.9 ps, and the path crosses the die through three wire buffers.

A second diagnostic copy reported the drivers of the slow pins after two rounds. The ten u_intake pins and the
u_ctu_memory pin hang on round-1 copies (BUFx16f) whose input is the original leaf net, which then drives 19 and
21 loads, above the 12-load cap. The six u_upsample_forward pins hang directly on two tree leaves of the
upsampler's gated clock (clknet_4_8 and clknet_4_11, BUFx24), whose input slew is 53.5 ps from a root buffer with
16 loads and whose output slew is 21 ps, so the 53 to 68 ps at the pins comes from the leaf wires, with the
upsampler's flip-flops spread far apart. The copies' own pins read a slew of 0 in that report, which was not
explained.

One trial followed, on run 31's stitched database in a scratch clone: the clock tree stage with a sink cluster
diameter of 40 um instead of 60, then the global route stage with two rounds. It reached the same check with 12
and 5 leaves over 45 ps in the two rounds and 5 pins over 50 ps, all five on the upsampler's leaf clknet_4_8
(65.2 to 67.4 ps, among them above_row[0][37], run 24's worst clock pin at TT). It cost setup at the clock tree
stage (SS WNS -64.2 ps, TNS -615.7 ps) and spread the core_clk port registers over 58.7 ps (337.8 to 396.5 ps,
estimated), so it was not taken. The upsampler leaf is the one cause left that the splits do not reach.

.. list-table::
   :header-rows: 1

   * - figure
     - diameter 60 (run 31)
     - diameter 40 (trial)
   * - leaves over 45 ps, rounds 1 / 2
     - 25 / 11
     - 12 / 5
   * - pins over 50 ps at SS after the splits
     - 19
     - 5, all on clknet_4_8 of the upsampler
   * - clock tree stage, SS WNS / TNS
     - -57.0 ps / -511.8 ps
     - -64.2 ps / -615.7 ps
   * - core_clk port registers at SS
     - 343.6 to 383.4 ps
     - 337.8 to 396.5 ps

Not done: detailed routing, the ECO, the views, sign-off and the project's checks. Next: find why the splits leave the upsampler's leaf clknet_4_8 over 65 ps and give that leaf
a driver near its sinks, let a copy take a parent of its own (a level above the leaf, as the 12-load cap now
forbids), or keep the word map's registers out of the north-west corner, then run the whole flow
again with the RTL that also carries the residual width changes.
