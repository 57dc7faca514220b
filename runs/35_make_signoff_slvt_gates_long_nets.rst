Run 35: SLVT clock gates, trimmed balancing buffers and buffered long nets
=========================================================================

Input: ``make signoff`` from synthesis on in a clone of 379a394, on a machine with 15 cores, 47 GB and a 40 GB
swap file, with ``.ci/run`` of the same commit in a second clone for its first 40 minutes. The RTL is that of
run 34 (77a03a6), and synthesis to scan stitching gave run 34's figures.

The run went through every stage, the ECO and the views. Insertion is within 350 ps at every corner on the
project's clock check of the final database, and skew is over 80 ps and over run 24's 111.3 ps (124.0 ps at SS).
After the ECO no pin is over the slew limit and setup is +10.1 ps at SS on the ECO's timing, with hold at -0.9 ps
at FF on one path. Sign-off and the project's checks on the hand-off database are not in this record yet.

Before the run
--------------

379a394 changes the clock tree stage and the repairs after it, and nothing before the clock tree:

* The 31 unit clock gates are swapped for their SLVT twins (ICGx2_ASAP7_75t_SL) before the tree is built. Every
  gated register sees its clock through one gate, and the builder delays the free-running branches to match the
  gated ones.
* After the tree, a balancing delay buffer (``delaybuf_*``) nearest the latest register is taken out of its path,
  up to eight times, until the latest register's path holds none.
* ``repair_design`` gets ``-max_wire_length 100`` after the tree and at both repairs of global route, and global
  route stops (flow/long_nets.tcl) on any signal net with a load over 120 um from its driver pin.

The changes were tried from run 34's stitched database on the clock tree stage's SS estimate after the pads: the
latest register went from 392.7 ps to 376.1 ps with SLVT gates, and to 372.8 ps with two delay buffers trimmed.
The builder's ``-delay_buffer_derate 0.5`` and a tree without ``-balance_levels`` each left it at 392.7 ps. On run
34's global route database the long net check found 160 nets with a load over 120 um, run 34's AO33x2 net behind
the slew miss among them, and so it fails there; ``repair_design -max_wire_length 100`` put in 482 buffers on 470
nets and left none. A global route with the clock on M5 and M6 only, instead of M4 to M6, put the latest sink 5 ps
earlier but u_cand's SRAM 23 ps earlier, so the skew grew, and it was not taken.

The clock tree
--------------

.. code-block:: text

   clock gates in SLVT: 31
   delay buffer trim 0: latest u_ctu_memory/capture_slot[1]$_DFFE_PP_/CLK at 376.0 ps at SS, removing delaybuf_5_core_clk
   delay buffer trim 1: latest u_matrix/prediction_block[95]$_DFFE_PP_/CLK at 371.6 ps at SS, removing delaybuf_6_core_clk
   delay buffer trim 2: latest u_cost/difference_tag[15]$_DFF_P_/CLK at 373.5 ps at SS, no delay buffer on its path
   clock pads round 1: 18212 registers, 282.0 to 373.5 ps at SS, 350 leaves to pad
   clock pads: registers at 320.8 to 372.8 ps at SS
   [INFO RSZ-0038] Inserted 710 buffers in 576 nets.
   [INFO RSZ-0032] Inserted 3337 hold buffers.
   cts slow: WNS -0.2 ps, TNS -0.2 ps, hold WNS 20.9 ps
   cts fast: WNS 95.0 ps, TNS 0.0 ps, hold WNS -2.2 ps
   port registers on core_clk at SS: 187, insertion 328.5 to 352.8 ps, spread 24.3 ps

The latest register came out 20 ps earlier than on run 34 on the stage's estimate (372.8 against 392.7 ps), and
the core_clk port registers 13 ps earlier at their latest (352.8 against 365.6 ps). The long wire repair put in
710 buffers on 576 nets, and hold repair 3,337 buffers (run 34: 4,241). The second trim raised the latest
register from 371.6 to 373.5 ps, since another branch then led, and the loop stopped there.

Global route
------------

.. code-block:: text

   global slow: WNS -47.2 ps, TNS -809.0 ps, hold WNS 7.0 ps
   clock leaves 1: 26 leaves over 45 ps, 23 split, 3 left whole below 50 ps with a full parent
   clock leaves 2: 7 leaves over 45 ps, 3 split, 4 left whole below 50 ps with a full parent
   shift hops: 4355 of 18289 cross clock leaves
   [INFO RSZ-0032] Inserted 1774 hold buffers.
   global_repaired slow: WNS -34.6 ps, TNS -126.5 ps, hold WNS 30.8 ps
   global_repaired fast: WNS 87.8 ps, TNS 0.0 ps, hold WNS 10.0 ps
   long nets: 0 signal nets with a load over 120 um from the driver
   SLVT 1889 of 173094 cells (1.1%)

The two repairs put in 87 buffers on 63 nets and 445 on 219 for slew and wire length, and no net was left with a
load over 120 um. The worst setup path after repair (-34.6 ps, run 34: -10.9 ps) is the clock gating check at
``u_gate_control.u_icg/ENA`` from ``u_core_reset.u_sync.data_out``, through a chain of about 13 wire length
buffers across the block, with the gate's clock earlier than before since its branch lost its delay buffers.
The stage took 1:00:17.

Routing, ECO and views
----------------------

.. code-block:: text

   route: 0 violations after detailed route
   final slow: WNS -38.0 ps, TNS -308.9 ps, hold WNS 19.1 ps
   final fast: WNS 118.4 ps, TNS 0.0 ps, hold WNS -0.9 ps
   eco: first round: 10.105694099728385 ps setup at SS, 0 swaps reverted for hold
   eco: first slew round 1: 0 drivers, 0 swapped
   eco: 1 round(s), 213 LVT cells to swap for their SLVT or RVT twins, listed in build/eco/swaps.tsv
   decided slow: WNS 10.1 ps, TNS 0.0 ps, hold WNS 19.1 ps
   decided fast: WNS 103.7 ps, TNS 0.0 ps, hold WNS -0.9 ps

Detailed routing ended with 0 violations after 7 iterations (46,077 after the first). The ECO's 213 swaps, all to
SLVT twins, took setup at SS from -38.0 ps to +10.1 ps, and after the swaps no pin is over the slew limit
(build/eco/reports/slew_after.txt is empty), against two on run 34. Hold at FF stays at -0.9 ps, from
``u_control.store_operation`` to ``u_control.store_read_valid`` with the launch clock at 212.1 ps and the capture
clock at 263.2 ps at FF. The ECO has no enabled hold fix (its RVT swaps are off), so that path stays as routed.
Stage times: synthesis 11:51, placement 6:05, clock tree 36:09 and global route 1:00:17 (both beside the
continuous integration run at first), detailed route 2:22:21 (peak 48.9 GB, with up to 10 GB in swap), final 8:26,
ECO 11:28.

The project's clock check (``make check-clock CHECK_DB=build/final/mip_lane.odb CHECK_SPEF=build/final/mip_lane.spef``)
on the final database, whose clock nets the ECO's swaps do not touch, failed on skew at every corner:

.. code-block:: text

   clock_tree: SS core_clk, 18218 sinks (6 SRAM), parasitics SPEF mip_lane.spef
   clock_tree: insertion max 345.4 ps at u_cost/magnitude[7]$_DFF_P_/CLK, mean 306.4 ps (limit 350 ps)
   clock_tree: skew 124.0 ps, earliest 221.4 ps at u_ctu/u_macro/clk (limit 80 ps)
   clock_tree: TT core_clk, 18218 sinks (6 SRAM), parasitics SPEF mip_lane.spef
   clock_tree: insertion max 284.5 ps at u_cost/magnitude[7]$_DFF_P_/CLK, mean 248.4 ps (limit 350 ps)
   clock_tree: skew 100.3 ps, earliest 184.2 ps at u_ctu/u_macro/clk (limit 80 ps)
   clock_tree: FF core_clk, 18218 sinks (6 SRAM), parasitics SPEF mip_lane.spef
   clock_tree: insertion max 258.5 ps at u_ctu_memory/part_row[99]$_DFFE_PP_/CLK, mean 219.3 ps (limit 350 ps)
   clock_tree: skew 92.9 ps, earliest 165.6 ps at u_ctu/u_macro/clk (limit 80 ps)

Insertion is within 350 ps at every corner (run 34: 369.2 ps at SS). Skew is 124.0 ps at SS, more than run 34's
122.3 ps and run 24's 111.3 ps: the latest register came 23.8 ps earlier, and the earliest sink, now the CTU
store's SRAM clock pin, 25.4 ps earlier than run 34's u_cand pin (221.4 against 246.8 ps). The SRAM pins lead
their registers on purpose (the hold lead of design review D1), and the stage's lead is set against the
registers that launch into them, so it moved with the tree.

Sign-off
--------

Not in this record yet.

Project checks
--------------

Not in this record yet, but for the clock check on the final database above.

Continuous integration
----------------------

``.ci/run`` on 379a394 passed all 9 steps in a fresh clone with an empty HOME, beside this run's first stages.
