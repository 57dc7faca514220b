Run 35: SLVT clock gates, trimmed balancing buffers and buffered long nets
=========================================================================

Input: ``make signoff`` from synthesis on in a clone of 379a394, on a machine with 15 cores, 47 GB and a 40 GB
swap file, with ``.ci/run`` of the same commit in a second clone for its first 40 minutes. The RTL is that of
run 34 (77a03a6), and synthesis gave run 34's 161,880 cells.

The run went through every stage, the ECO and the views. Sign-off gave SIGNOFF FAIL: 26 checks pass, slack fails
on one hold endpoint at FF (-0.9 ps in both modes), and electrical fails only on the pending row for slew that run
34 needed, since no pin is over the slew limit. The rtl check passes, setup is +10.1 ps at SS with the outputs
included, and the project's checks pass but the clock check, which meets insertion at every corner (345.4 ps at
SS) and fails on skew (124.0 ps at SS).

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

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row mip_lane:electrical:slew/*: remove the row
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.000853 ns (at least 0), u_control.store_operation$_DFFE_PP_/QN to u_control.store_read_valid$_SDFFE_PP0P_/D; 1 of 37226 endpoints miss, by 0.000853 ns in all
           fail hold/shift/FF: -0.000853 ns (at least 0), u_control.store_operation$_DFFE_PP_/QN to u_control.store_read_valid$_SDFFE_PP0P_/D; 1 of 37226 endpoints miss, by 0.000853 ns in all
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lock, size, structure, design, coverage, equiv, crossings, placement, drc, lvs, power, grid, ir,
         parasitics, corners, exceptions, constrained, sdc, macros, goals
   SIGNOFF FAIL mip_lane (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off ran at ``-j 12`` (``make signoff SIGNOFF_JOBS=12``, restarted once the views were written; the
stages were not redone) and took 2 h 4 min. It read signoff/pending as run 34 left it. Every slew item passes,
the worst pin at 0.2959 ns at SS (``u_inverse/u_column_dct/_5881_/C``), so the slew row goes from
signoff/pending and the hold miss takes its place. Setup is +10.1 ps at SS (``u_ctu_memory/free_row[2]`` to
``free_row[0]``), hold +19.1 ps at SS and +12.5 ps at TT, and -0.9 ps at FF on the path that the flow's own report
gave. Clock slew is 45.0 ps at worst at TT, power 40.94 mW, static IR drop 1.58% and 1.55% on the two rails, 161,880
cells after synthesis, cell area 23,315.7 um2 after the ECO. The mutant check caught 28 of 30 and 17 of 20, with
survivors 18, 26, 95, 98 and 99, as on run 34.

Project checks
--------------

The project's checks ran on the hand-off database, the views' netlist and the views' SPEF, beside the sign-off
(``make checks``, which stopped after the clock check, and then ``make -k check-models check-pair``):

.. code-block:: text

   reset_x: X or Z samples: str_out_valid 0, dec_valid 0, cfg_ack 0, scan_out 0
   reset_x: PASS
   scan_shift: 9 chains, 18298 flops, 2342 shift cycles at 10 ns
   scan_shift: PASS
   twin_pins: 113 of 113 stream pins with an east twin on the same layer and track   (database and LEF)
   vt_share: 179058 standard cells (682937 fill left out), 2102 SLVT = 1.17% (limit 25%), 0 RVT
   vt_share: utilization 57.95% = (cells 23315.7 + taps 148.4 + macros 5789.6 um2) / core 50483.4 um2
   clock_tree: insertion max 345.4 ps at u_cost/magnitude[7]$_DFF_P_/CLK, mean 306.4 ps (limit 350 ps)
   clock_tree: skew 124.0 ps, earliest 221.4 ps at u_ctu/u_macro/clk (limit 80 ps)
   clock_tree: TT insertion max 284.5 ps, mean 248.4 ps, skew 100.3 ps, earliest 184.2 ps
   clock_tree: FF insertion max 258.6 ps, mean 219.3 ps, skew 93.0 ps, earliest 165.6 ps
   model_vs_flat: SS: 750 port checks, 0 differ by more than 10 ps (worst 0.6 ps at str_out_data[25], at every corner)
   model_vs_flat: PASS
   pair_timing: largest model - flat difference +7.8 ps at u_a/str_out_data[38] (limit 10 ps)
   pair_timing: flat worst setup slack with 5% OCV 388.5 ps through u_a/str_out_data[75]
   pair_timing: PASS

The TT and FF clock lines and the model line are shortened from the script's three-line output per corner. The
clock check reads the TT SPEF at every corner, and gives the figures of the final database's SPEF above but for
258.6 against 258.5 ps and 93.0 against 92.9 ps at FF. The LEF leaves 49,651.2 of 51,486.1 um2 (96.44%) of M7 free
(scripts/reports/lef_free_area.py).

.. list-table:: Clock check at SS, before and after
   :header-rows: 1

   * - figure
     - run 34
     - run 35
   * - largest insertion
     - 369.2 ps
     - 345.4 ps
   * - mean insertion
     - 330.6 ps
     - 306.4 ps
   * - earliest sink
     - 246.8 ps (u_cand SRAM)
     - 221.4 ps (u_ctu SRAM)
   * - skew
     - 122.3 ps
     - 124.0 ps

The SLVT gates and the trimmed delay buffers moved the whole tree about 24 ps earlier, and the SRAM clock pins
with it, since the clock tree stage sets their lead against the registers that launch into them. Skew therefore
stays where it was, and is not back to run 24's 111.3 ps. On the final SPEF at SS the registers alone span
62.3 ps (283.1 to 345.4 ps) and the SRAM pins stand at 221.4 to 261.5 ps.

Continuous integration
----------------------

``.ci/run`` on 379a394 passed all 9 steps in a fresh clone with an empty HOME, beside this run's first stages.

Not done: no change to the SRAM clock lead, so skew still misses, and no hold fix for the one path at FF, since the
ECO swaps only to faster cells and its RVT swaps are off.
