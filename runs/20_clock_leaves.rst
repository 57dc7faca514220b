Run 20: clock leaves split at global route, slew repaired after hold repair
===========================================================================

Input: the RTL of b407851, the placement and clock tree of run 19 (the stages up to ``cts`` are unchanged and
were copied with their input digests), and the global route stage of commit 570493b. The stages from global route
on ran by ``make eco views`` in a build folder of their own, beside the full sign-off run of run 19 (runs/19).

Cause
-----

On run 19 sign-off's clocks check found 58 clock pins over the 60 ps slew limit at TT, all on five leaves, and
the 16 hold misses at FF were SI inputs whose capture flip-flop is a far sink on one of those leaves. The leaves
meet their slew on the placement estimate that the clock tree stage uses, and miss it once routed. The clock
starts on M4, but every sink of a leaf is reached through a via stack from M1, and global route runs most of a
leaf's length on M2 and M3:

.. list-table::
   :header-rows: 1

   * - leaf (run 19)
     - sinks
     - farthest sink from the driver (um)
     - placement estimate at TT (ps)
     - global route estimate at TT (ps)
     - routed, sign-off at TT (ps)
   * - clknet_leaf_7_core_clk_regs
     - 30
     - 32.9
     - 33.6
     - 107.8
     - 99.9
   * - clknet_leaf_6_quantizer_clk
     - 30
     - 62.6
     - 78.9
     - 95.8
     - 85.1
   * - clknet_leaf_14_ctu_clk
     - 30
     - 80.1
     - 75.7
     - 87.8
     - 76.5
   * - clknet_4_8__leaf_u_gate_upsample_forward.gated_clk
     - 6
     - 73.3
     - 62.6
     - 75.6
     - 68.1

So the global route estimate sees the misses, and the placement estimate doesn't. The end of run 19's global
route stage also showed the hold miss that reached sign-off: -10.2 ps at FF at read_select[96], with its capture
clock 60 ps after its launch clock.

Fix
---

The global route stage now splits every leaf with a register over 45 ps at the slow corner. The sinks are divided
in two by placement, and the far group gets a copy of the leaf's driver, fed from the driver's own input net and
placed at the group's centre, so no level is added (flow/clock_leaves.tcl). Two rounds run before timing repair.
On run 19's global routed database, in a scratch session:

.. code-block:: text

   before: 102 clock pins over 60 ps, worst 109.8 ps, arrivals 305.7 to 441.0 ps      (SS)
   clock leaves 1: 27 leaves over 45 ps, 27 split
   clock leaves 2: 13 leaves over 45 ps, 13 split
   round 2: 0 clock pins over 60 ps, worst 48.0 ps, arrivals 305.7 to 441.0 ps

At TT the same two rounds took the pins over 60 ps from 69 (worst 107.8 ps) to none (45.4 ps). The latest
register stayed where it was.

The stage also repairs slew once more after hold repair, with 20% margin. In run 19, 22 pins were over the limit
at the end of the stage, some of them on scan-chain QN nets that the hold buffers had loaded, and 14 at SS after
routing (worst 0.406 ns).

First start
-----------

The first version made the copy with odb and ran two rounds inside one incremental global route each. The stage
stopped in the timing repair that follows:

.. code-block:: text

   clock leaves 1: 26 leaves over 45 ps, 26 split
   clock leaves 2: 11 leaves over 45 ps, 11 split
   [ERROR EST-0104] inconsistent parasitics state

The parasitics estimator tracks every edit once it has estimated, and a full estimate does not clear what it has
tracked, so the edits made outside a repair command were still pending when repair_design began. The copy now
comes from insert_buffer, whose own bookkeeping ends that tracking, and its input is then moved to the driver's
input net. insert_buffer in turn crashed in a session where the legalizer had not yet run:

.. code-block:: text

   Signal 8 received
    2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
    4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*) in /usr/local/bin/openroad.bin

so the stage now legalizes once after reading the clock tree's database. With both changes, a scratch session on
run 19's global route ran the two rounds and repair_design without an error, with the figures above.

Global route
------------

.. list-table::
   :header-rows: 1

   * - end of the global route stage
     - run 19
     - run 20
   * - leaves split
     - none
     - 37 (27 and 10)
   * - setup WNS / TNS at SS before repair (ps)
     - -55.2 / -1,388.5
     - -56.5 / -1,709.3
   * - hold endpoints repaired, buffers
     - 95, 64
     - 247, 162
   * - slew repair after hold repair
     - none
     - 251 violations at 20% margin, 383 buffers in 199 nets
   * - setup WNS / TNS at SS after repair (ps)
     - -27.8 / -184.8
     - -43.7 / -231.1
   * - hold WNS at FF after repair (ps)
     - -10.2
     - +9.2
   * - pins over the slew limit
     - 22
     - 0
   * - SLVT cells
     -
     - 1,408 of 166,457 (0.8%)

Hold at the end of the stage is now met with the repair's margin in hand. Setup lost 16 ps. The worst path is
str_in_valid to the stream unit's clock gate (u_gate_stream.u_icg/ENA, -43.7 ps), which run 19 met by 14.4 ps on
its global route. The copies load the level above each split leaf, and the stream registers' clock at SS moved
from 377.9 to 407.4 ps. Hold repair then put a buffer on the str_in_valid input (hold13158, 29.6 ps) and three
more towards u_stream.beat_job, and the first of them lies on the clock gate's enable path. A hold buffer placed
after the branch to the clock gate would serve the same endpoint without that cost.

The parent of the stream registers' leaf, clkbuf_2_2_0_core_clk_regs (BUFx16f), took five copies, which raised
its load from 55.9 to 86.6 fF and its output slew from 51.8 to 76.3 ps at SS, and the leaf buffer below it then
took 75.6 ps instead of 52.7 ps. A scratch session on run 19's global route tried driving each parent that takes
two or more copies one size up. It did not help: with it 795 registers moved more than 10 ps later (698
without), the mean shift stayed near 1.3 ps, and the earliest and latest registers did not move either way. The
upsizing was not kept. Two remedies are left for the next run: feed a copy from the leaf net itself where it
would load a parent that is already heavy, or cap the copies on one parent.

Detailed routing continued
--------------------------

Run 19's router stopped after three iterations with 4,074 violations. To see whether more iterations could be
added as a stage of their own, detailed_route ran again on run 19's routed database (before fill), on six
threads. It did not resume from the wires: iteration 0 began as on an empty database,

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:04:37, memory = 19822.66 (MB).

and was stopped after 27 minutes, since it was a full route that would have needed the whole machine alongside the
sign-off run. More iterations therefore mean a longer route stage.

Routing, final and ECO
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 19
     - run 20
   * - router violations after three iterations
     - 4,074
     - 4,060
   * - detailed route time (12 threads)
     - 2:18:16
     - 1:56:24, sharing the machine with run 19's sign-off for its first hour
   * - final, setup WNS / TNS at SS (ps)
     - -26.3 / -282.1
     - -28.4 / -636.9
   * - final, hold WNS at FF (ps)
     - -6.0
     - +1.4
   * - final, pins over the slew limit
     - 129
     - 17, scan enable pins in the forward transform at SS (worst 0.336 ns)
   * - ECO swaps to SLVT
     - 155
     - 100
   * - after the ECO, flow's figures: setup WNS at SS, hold WNS at FF (ps)
     - -6.1, -6.0
     - -2.2, +1.4

.. image:: images/run20_final.png
   :width: 300

The picture is the routed lane of run 20, drawn by its final stage. The router's count is unchanged, so the split
leaves and the 383 slew buffers cost nothing there. Hold at FF is
met on the routed database by the flow's extraction, for the first time in these runs. The slew misses left are
on the scan enable nets, which the last repair at global route buffered, and which routing made slower again.

Sign-off's slack, clocks and electrical checks
----------------------------------------------

``signoff run signoff/mip_lane.toml --only slack,clocks,electrical`` ran on run 20's ECO database, with its own
--out and the pending list of commit 570493b:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 2378 s
           fail slew/func/FF: 17 pins over; worst u_forward/u_column_dct/result_data[57]$_DFFE_PP_/SE 0.3353 ns (at most 0.32)
   FAIL  slack        35 of 37 items passed, 2380 s
           fail setup/func/SS: -0.013596 ns (at least 0), str_in_valid to u_gate_stream.u_icg/ENA; 2 of 38076 endpoints miss, by 0.01442 ns in all
           fail pending/hold/*/FF: nothing fails under the pending row mip_lane:slack:hold/*/FF: remove the row

The clocks check followed:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 3759 s
           fail pending/slew/*: nothing fails under the pending row mip_lane:clocks:slew/*: remove the row
   figures: period_ns=0.943 setup_slack_ns=-0.013596 hold_slack_ns=0.002082

No clock pin is over the 60 ps slew limit at TT, and port skew passes at every corner. Hold is met at FF in both
modes (+2.1 ps), and no pin is over the slew limit at SS. The setup miss is the clock gate enable
path seen at global route, with the hold buffer hold13158 and the input buffer already swapped to SLVT by the ECO.
The slew misses left are the scan enable pins at FF, which routing made slower after the last repair.

The project's checks ran on run 20's ECO database by ``make -k checks``: reset_x, scan_shift (606 s), twin_pins,
vt_share (0.87% SLVT, utilization 56.69%), model_vs_flat and pair_timing (largest difference +7.0 ps, flat slack
340.0 ps with OCV) pass, and clock_tree fails:

.. code-block:: text

   clock_tree: insertion max 366.6 ps at u_control.read_data[23]$_DFFE_PP_/CLK, mean 318.4 ps (limit 350 ps)
   clock_tree: skew 116.6 ps, earliest 250.0 ps at u_ctu/u_macro/clk (limit 80 ps)

.. list-table::
   :header-rows: 1

   * - sign-off and clock figures, after the ECO
     - run 19 (hand-off)
     - run 20
   * - setup at SS
     - met
     - -13.6 ps, 2 endpoints (str_in_valid to the stream clock gate)
   * - hold at FF, both modes
     - -6.1 ps, 16 scan shift inputs
     - met, +2.1 ps
   * - slew, SS / FF
     - 14 / 9 pins
     - 0 / 17 pins (scan enable, worst 0.335 ns)
   * - clock slew at TT
     - 58 pins, worst 99.9 ps
     - none over 60 ps
   * - clock insertion and skew at SS (project check)
     - 377.5 / 117.3 ps
     - 366.6 / 116.6 ps

signoff/pending now follows run 20's flow: the hold and clock slew rows are gone, a setup row lists the clock gate
path, and the slew and clock rows carry run 20's figures. The hand-off stays run 19, whose full sign-off run used the
list of commit 43fb6ff; with the list of run 20 its hold misses would have no row.

Not run
-------

* Sign-off's routing, drc, lvs, rtl, gatesim and the other checks on run 20: the routing check alone takes over two
  hours, and it did not fit before this record. The router's count matches run 19's.
* The two remedies for the loaded parents and the hold buffer placement on str_in_valid.
