Run 33: packed register arrays, the stream forward register and the clock gate pairs
=====================================================================================

Input: ``make signoff`` in a clone of main, on a machine with 15 cores, 47 GB and a 40 GB swap file. The stages
up to scan stitching ran on commit f8f6114: every register array of the RTL packed (42d3362) and the stream's
forward register in a module of its own, placed in a box at the middle of the north band (f8f6114). The clock
tree and later stages ran on ecdb543, which adds the last hold round of global route (fdde014), the clock gate
pairs of the clock tree stage and the slew listing after the leaf splits (ecdb543). Commits between f8f6114 and
ecdb543 change no input of the stages before the clock tree, so ecdb543 rebuilds the same databases.

The run went through every stage, the ECO and the views, and sign-off gave SIGNOFF FAIL with 26 checks passing.
slack fails only because the pending rows for hold and output setup had nothing left to cover, and electrical
fails on slew at FF. The rtl check passes. The project's clock check fails on insertion (354.4 ps at SS) and
skew, and its four-state reset check could not compile the RTL.

Before the run
--------------

* rtl check on the floorplan database. ``signoff run --only rtl -D stage=floorplan`` on f8f6114's floorplan
  database passed every item and failed only on the pending row ``mip_lane:rtl:registers``, which had nothing
  left to cover (432 s; 55 of 57,486 compare points rest on 20,000 random cycles). The row is removed (e4e2197).
  The same check on run 32's floorplan database, with the unpacked arrays, failed on 1,895 registers, 108 outputs
  and 15 SRAM inputs.
* Bench: sign-off's design and bench checks passed 14 of 14 and 16 of 16 on the packed RTL, ``make ctu-bench``
  passed its three seeds, and ``make bench-widths`` passed at W = 8 and W = 2.
* Synthesis kept ``u_stream.u_forward`` as a module of its own (``stream_forward``), 113 flip-flops beside the
  112 data flip-flops of the beat register. It gave 164,600 cells (run 32: 163,219) and 18,778 flip-flops at the
  floorplan, 55.11% utilization there.
* Placement put the 113 flip-flops in their box (79.7 to 99.7 um in x, 272.9 to 285.9 um in y) and ended at
  -4.7 ps of setup at SS with ideal clocks (run 32: -64.4 ps).

The clock tree
--------------

The first clock tree of this placement, with the builder's own clustering of the unit clock gates (clusters of up
to four gates, 168 um across), put the registers at 346.9 to 395.7 ps at SS after the pads, with 432 leaves to
pad in the first round and 3,806 hold buffers. A copy of the stage in another clone, on the same stitched
database and four threads, clustered the gates in pairs at most 60 um across: 330.3 to 379.2 ps, 89 leaves to
pad, 2,156 hold buffers, setup at SS -1.4 ps after repair (-1.3 ps with the first tree) and the core_clk port
registers at 331.8 to 356.2 ps (348.2 to 371.2 ps). The pairs went into the flow (ecdb543), and the run's own
clock tree stage at eight threads gave the same arrivals.

.. code-block:: text

   clock pads round 1: 18692 registers, 306.9 to 379.3 ps at SS, 89 leaves to pad
   clock pads: registers at 330.3 to 379.2 ps at SS
   [INFO RSZ-0032] Inserted 2156 hold buffers.
   cts slow: WNS -1.4 ps, TNS -2.7 ps, hold WNS 29.2 ps
   cts fast: WNS 122.1 ps, TNS 0.0 ps, hold WNS 7.7 ps
   port registers on core_clk at SS: 177, insertion 331.8 to 356.2 ps, spread 24.4 ps

Global route
------------

The first global route of the first tree stopped at the stage's clock slew check: two rounds of leaf splits
left 18 clock pins over 50 ps at SS. A try that swapped the drivers of the two leaves concerned for BUFx24 moved
the pins by under 1 ps (17 left, 50.4 to 56.3 ps), so their slew is set by the leaf wires and not the drive. The
check's 50 ps is a margin below sign-off's 60 ps at TT (run 24's routed pins came out at most 1.094 times their
global route slew), so the stage now lists pins over 50 ps and stops only over 60 ps, and sign-off's clocks check
judges the listed pins.

.. code-block:: text

   global slow: WNS -69.3 ps, TNS -5799.4 ps, hold WNS 29.0 ps
   global fast: WNS 120.3 ps, TNS 0.0 ps, hold WNS -7.2 ps
   clock leaves 1: 23 leaves over 45 ps, 23 split
   clock leaves 2: 6 leaves over 45 ps, 6 split
   clock leaves: 36 pins listed over 50 ps, 50.3 to 57.3 ps (u_store, u_inverse, u_forward)
   [INFO RSZ-0032] Inserted 91 hold buffers.
   shift hops: 4354 of 18769 cross clock leaves
   [INFO RSZ-0032] Inserted 1728 hold buffers.
   global_rerouted slow: WNS -0.2 ps, TNS -0.2 ps, hold WNS 32.9 ps
   global_rerouted fast: WNS 122.9 ps, TNS 0.0 ps, hold WNS 4.8 ps
   [INFO RSZ-0032] Inserted 34 hold buffers.
   global_repaired slow: WNS -3.3 ps, TNS -7.9 ps, hold WNS 36.4 ps
   global_repaired fast: WNS 121.3 ps, TNS 0.0 ps, hold WNS 10.2 ps
   SLVT 1599 of 173795 cells (0.9%)

The worst paths before repair were inside the CTU store's word map (``part_row`` and the core reset to
``free_row`` and ``word_row``). The last hold round, on the global routes after the slew repair, found hold at FF
at +4.8 ps and left it at +10.2 ps with 34 buffers. On run 32 the stage ended at -13.0 ps.

Routing, ECO and views
----------------------

.. code-block:: text

   route: 0 violations after detailed route
   final slow: WNS -56.3 ps, TNS -694.0 ps, hold WNS 26.1 ps
   final fast: WNS 126.0 ps, TNS 0.0 ps, hold WNS 5.7 ps
   eco: first round: 10.2 ps setup at SS, 0 swaps reverted for hold
   eco: 1 round(s), 135 LVT cells to swap for their SLVT or RVT twins
   decided slow: WNS 10.2 ps, TNS 0.0 ps, hold WNS 26.1 ps
   decided fast: WNS 130.8 ps, TNS 0.0 ps, hold WNS 5.7 ps
   views: M7 obstruction cut to 12 grid straps

After routing the worst setup paths ran from ``u_inverse/stage_first_sample[2]`` to ``u_inverse/recon_original``
(-56.3 ps), and the ECO's swaps took setup to +10.2 ps. Stage times: synthesis 4:36, placement 2:21, clock tree
11:39, global route 43:51, detailed route 1:08:57 (peak 48.7 GB, with the continuous integration run of ecdb543
beside it at low priority), final 4:06.

Sign-off
--------

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/FF: 15 pins over; worst u_inverse/u_transpose/entry[650]$_DFFE_PP_/SE 0.3263 ns (at most 0.32)
           fail slew/shift/FF: 15 pins over; worst u_inverse/u_transpose/entry[650]$_DFFE_PP_/SE 0.3263 ns (at most 0.32)
   FAIL  slack        36 of 38 items passed
           fail pending/hold/*: nothing fails under the pending row mip_lane:slack:hold/*: remove the row
           fail pending/output_setup/*: nothing fails under the pending row mip_lane:slack:output_setup/*: remove the row
   PASS  clocks       16 of 16 items passed
   PASS  lvs, drc, routing, ir, power, macros, grid, crossings, placement, structure, design, coverage, size,
         parasitics, corners, exceptions, constrained, sdc, goals, lock
   SIGNOFF FAIL mip_lane (not signed off): 26 passed; failed: slack, electrical

Setup is +10.2 ps at SS and hold +5.7 ps at FF in both modes, so the stream outputs (-29.5 ps on run 32) and the
QN to SI hops (-12.9 ps on run 32) are met, and both pending rows are removed. Clock slew at TT is 48.6 ps at
worst. Power 41.04 mW, static IR drop 1.58%, 164,594 cells after synthesis, 18,778 registers, utilization 58.06%
after routing. The mutant check's survivors are 26, 95, 98 and 99.

Project checks
--------------

.. code-block:: text

   reset_x: Icarus cannot compile the RTL (constructs above)
   reset_x: FAIL
   scan_shift: 9 chains, 18778 flops, 2402 shift cycles at 10 ns
   scan_shift: PASS
   twin_pins: 113 of 113 stream pins with an east twin on the same layer and track   (database and LEF)
   vt_share: 179759 standard cells (681351 fill left out), 1734 SLVT = 0.96% (limit 25%), 0 RVT
   clock_tree: SS insertion max 354.4 ps at u_forward/u_transpose/read_select[83], mean 295.4 ps (limit 350 ps)
   clock_tree: SS skew 142.5 ps, earliest 211.9 ps at u_cand/u_macro/clk (limit 80 ps)
   clock_tree: TT insertion max 288.2 ps, mean 237.2 ps, skew 115.9 ps
   clock_tree: FF insertion max 256.8 ps, mean 208.1 ps, skew 104.3 ps
   model_vs_flat: 750 port checks a corner, worst difference 0.8 ps, PASS
   pair_timing: largest model - flat difference +7.1 ps at u_a/str_out_data[25] (limit 10 ps)
   pair_timing: flat worst setup slack with 5% OCV 408.6 ps, PASS

Insertion fell from 366.7 to 354.4 ps at SS and still misses 350 ps. Skew rose from 117.1 to 142.5 ps: the latest
register came 12 ps earlier, and u_cand's SRAM clock pin, the earliest sink, came 37.7 ps earlier (211.9 against
249.6 ps). Why the SRAM clock pin moved so far ahead with the paired gates was not read. The reset check fails
because Icarus 13 rejects a variable index into the packed arrays (job_intake.sv, ctu_memory.sv); sign-off's
bench and gate-level runs do not replace its four-state run.

Continuous integration
----------------------

``.ci/run`` on ecdb543 in a fresh clone with an empty HOME: 7 steps passed, and the flow step failed on the
floorplan check: utilization 55.11% at the floorplan against 54% +/- 1, and 22 control port buffers more than
5 um from their pins. The forward register's box, centred on the middle of the north band, covered their pins'
stretch, and the detailed placer keeps other cells out of a region. Commit 86f0903 moves the box 12 um east; ``make
check-floorplan`` on its placement then misses only the utilization, with placement at -2.6 ps of setup at SS
with ideal clocks. That box has not been laid out.

Not done: no run of the moved box, no fix for the slew at FF, the clock insertion or the skew, no test for the
four surviving mutants, and no four-state reset run of the packed RTL.

