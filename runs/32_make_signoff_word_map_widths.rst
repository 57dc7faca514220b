Run 32: the word map and the residual width changes, routed and signed off
==========================================================================

Input: ``make signoff`` in a clean clone of commit 9c1297e, started at 01:59 on a machine with 15 cores, 47 GB
and a 40 GB swap file. Its RTL is the head of main's: the CTU store's word map (6d33e8f to 148415a) and the
residual width changes (bc80ca9 to cd58955). The flow is run 31's. Commits after 9c1297e change the testbench,
the documents and the Makefile's ``synth-width`` target, and nothing under rtl/, flow/ or constraints/.

The run went through every stage, the ECO and the views, and sign-off gave SIGNOFF FAIL on four checks. Global
route passed the clock leaf check that stopped run 31 on the same word map. The width changes moved the
placement, and both rounds of leaf splits now found a parent net under the 12-load cap for every copy.

Stages
------

.. code-block:: text

   floorplan: die 179.388 x 287.010 um, core 177.228 x 284.850 um, utilization 54.86%
   clock gates: 18 copies
   [INFO RSZ-0032] Inserted 4747 hold buffers.
   cts slow: WNS -29.9 ps, TNS -286.8 ps, hold WNS 31.5 ps
   global slow: WNS -51.6 ps, TNS -1695.0 ps, hold WNS 5.3 ps
   clock leaves 1: 26 leaves over 45 ps, 26 split
   clock leaves 1: 0 copies below their leaf driver, parent net at 12 loads
   clock leaves 2: 2 leaves over 45 ps, 2 split
   shift hops: 4448 of 18664 cross clock leaves
   [INFO RSZ-0032] Inserted 1761 hold buffers.
   global_repaired slow: WNS -15.2 ps, TNS -71.2 ps, hold WNS 5.2 ps
   global_repaired fast: WNS 71.4 ps, TNS 0.0 ps, hold WNS -13.0 ps
   SLVT 1946 of 174288 cells (1.1%)
   [INFO DRT-0199]   Number of violations = 46277.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.       (iteration 7)
   route: 0 violations after detailed route
   final slow: WNS -41.4 ps, TNS -332.9 ps, hold WNS 4.7 ps
   final fast: WNS 54.5 ps, TNS 0.0 ps, hold WNS -12.9 ps
   eco: 1 round(s), 88 LVT cells to swap for their SLVT or RVT twins
   decided slow: WNS -29.9 ps, TNS -131.3 ps, hold WNS 4.7 ps

Stage times: synthesis 5:14, floorplan 0:17, scan 1:50, power grid 1:30, placement 14:08, stitching 1:17, clock
tree 11:33, global route 38:42, detailed route 64:08 (peak 48.9 GB), final 4:17, ECO 4:22 and 3:33. Synthesis
gave 163,219 cells by Yosys's count (run 31: 162,871), 163,213 by sign-off's. The core_clk port registers sit at 359.5 to 393.5 ps at SS on the clock
tree stage's estimate.

Sign-off
--------

The command's lines (sign-off folder build/signoff/mip_lane of the clone):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 48 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 82 s
   PASS  design       14 of 14 items passed, 119 s
   PASS  coverage     3 of 3 items passed, 139 s
   PASS  bench        16 of 16 items passed, 215 s
   PASS  equiv        6 of 6 items passed, 216 s
   FAIL  rtl          5 of 6 items passed, 1142 s
           fail registers: 1344 of 19002 registers' next states differ from the RTL: u_ctu_memory.access_epoch, u_ctu_memory.access_last, u_ctu_memory...
   PASS  placement    4 of 4 items passed, 1279 s
   PASS  grid         7 of 7 items passed, 1363 s
   PASS  gatesim      24 of 24 items passed, 1423 s
   PASS  mutants      2 of 2 items passed, 1488 s
   PASS  crossings    7 of 7 items passed, 1636 s
   PASS  electrical   13 of 13 items passed, 2024 s
   PASS  parasitics   3 of 3 items passed, 2027 s
   FAIL  slack        31 of 36 items passed, 2031 s
           fail output_setup/func/SS: -0.029522 ns (at least 0), u_stream.beat_data[25]$_DFF_P_/QN to str_out_data[25]; 10 of 196 endpoints miss, by 0...
           fail hold/func/TT: -0.005856 ns (at least 0), u_inverse/recon_original[25]$_DFFE_PP_/QN to u_inverse/recon_original[38]$_DFFE_PP_/SI; 2 of ...
           fail hold/func/FF: -0.012851 ns (at least 0), u_inverse/recon_original[25]$_DFFE_PP_/QN to u_inverse/recon_original[38]$_DFFE_PP_/SI; 7 of ...
           fail hold/shift/TT: -0.005856 ns (at least 0), u_inverse/recon_original[25]$_DFFE_PP_/QN to u_inverse/recon_original[38]$_DFFE_PP_/SI; 2 of...
           fail hold/shift/FF: -0.012851 ns (at least 0), u_inverse/recon_original[25]$_DFFE_PP_/QN to u_inverse/recon_original[38]$_DFFE_PP_/SI; 7 of...
   PASS  corners      11 of 11 items passed, 2031 s
   PASS  lvs          7 of 7 items passed, 2299 s
   PASS  drc          3 of 3 items passed, 2797 s
   PASS  exceptions   3 of 3 items passed, 2968 s
   PASS  constrained  19 of 19 items passed, 2968 s
   FAIL  clocks       16 of 17 items passed, 2968 s
           fail pending/slew/*: nothing fails under the pending row mip_lane:clocks:slew/*: remove the row
   PASS  sdc          21 of 21 items passed, 2968 s
   PASS  power        4 of 4 items passed, 3134 s
   PASS  ir           2 of 2 items passed, 3635 s
   PASS  macros       19 of 19 items passed, 4200 s
   FAIL  routing      6 of 7 items passed, 4447 s
           fail pending/*: nothing fails under the pending row mip_lane:routing: remove the row
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mip_lane (not signed off): 24 passed; failed: rtl, routing, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Four checks fail, two of them only because a pending row had nothing left to cover.

* slack, output setup at SS: -29.5 ps from ``u_stream.beat_data[25]`` to ``str_out_data[25]``, 10 of 196
  outputs, 127.3 ps in all. The stream's 112 beat registers stand at x 1.4 to 49.2 um beside the west input pins,
  and the output pins are on the east edge at the same height, so the output half crosses 178 um of the die. Its
  wire buffers were placed 60 to 100 um further south (``wire6793`` at y 221 um, ``rebuffer7422`` at 187 um,
  ``wire6791`` at 208 um), round the north-west corner where the word map's registers and the stream's hold
  buffers stand. The path takes 338 ps from the clock pin, where the budget leaves about 308 ps. Run 24 missed the
  same outputs by 2.4 ps.
* slack, hold at FF and TT in both modes: -12.9 ps at FF (7 endpoints, 38.4 ps in all) and -5.9 ps at TT (2
  endpoints), on QN to SI hops: ``u_inverse/recon_original[25]`` to ``[38]`` and hops inside ``u_control.read_data``
  (sign-off's report lists five of the seven endpoints). The first is the -13.0 ps at FF that global route already showed after its repair, with
  the two flip-flops on clock leaves 42.8 ps apart. The path has no cell between the flip-flops, so the ECO's Vt
  swaps cannot reach it. In both listed pairs that were looked up in the ECO database, the capture flip-flop
  hangs on a clock pad buffer that the clock tree stage adds to delay early registers
  (``u_inverse/clock_pad_1_4558717`` and ``clock_pad_1_268288``), while its chain neighbour, within 2 um of it,
  hangs on an unpadded leaf. Why global route's second hold round did not leave margin
  on these hops was not found.
* rtl: 1,344 of 19,002 registers' next states differ from the RTL, and 714 registers of the final netlist have
  no partner. They are register arrays that synthesis flattened under their first element's name, as in run 24
  before f33865a: ``u_intake.original`` (640 registers differ, and 640 are only in the netlist as
  ``original[0][...]``), ``u_forward.original_groups`` (640 unmatched, fed from it), the word map's ``older``,
  ``unread`` and the registers read through them, and the candidate tags of the inverse transform. The width and
  word map changes brought these arrays in unpacked. The equivalence check (6 of 6) and the gate-level bench on
  the synthesized and final netlists (24 of 24) pass, so the netlist matches the RTL where it was simulated and
  compared, but the rtl check does not pass until the arrays are packed.
* clocks and routing pass on their own terms, and fail because the pending rows mip_lane:clocks:slew/* and
  mip_lane:routing have nothing left to cover. Both rows are removed. Clock slew at TT is met, where run 24 had 3
  pins over 60 ps, and the routing check is clean.

The project's checks ran after it (``make -k checks``):

.. code-block:: text

   reset_x: PASS
   scan_shift: 18673 of 18673 flops on a chain
   twin_pins: 113 of 113 stream pins with an east twin on the same layer and track   (the database and the LEF)
   vt_share: 180303 standard cells (675006 fill left out), 2034 SLVT = 1.13% (limit 25%), 0 RVT
   vt_share: utilization 58.41% = (cells 23549.0 + taps 148.4 + macros 5789.6 um2) / core 50483.4 um2
   clock_tree: insertion max 366.7 ps at u_intake/original[1][707]$_DFFE_PP_/CLK, mean 339.6 ps (limit 350 ps)
   clock_tree: skew 117.1 ps, earliest 249.6 ps at u_ctu/u_macro/clk (limit 80 ps)
   clock_tree: FAIL   (SS; TT 96.3 ps and FF 87.5 ps of skew, insertion met there)
   model_vs_flat: PASS   (750 port checks a corner, worst difference 0.7 ps)
   pair_timing: largest model - flat difference +7.2 ps at u_a/str_out_data[6] (limit 10 ps)
   pair_timing: PASS

The pair check passes on a full run's views for the first time since its fix in 55bf88b, and the LEF's M7
obstruction is the grid's 12 straps, so that row of the pending list is gone. The clock check fails on skew as in
run 24, and now on insertion at SS as well (366.7 against 339.7 ps). Sign-off's own clock checks pass: slew at TT
is 39.8 ps at worst (run 24: 66.1 ps) and the core_clk port registers span 23.5 ps at SS against 47.2 ps allowed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 24 (f33865a)
     - run 32 (9c1297e)
   * - cells after synthesis, sign-off's count
     - 158,264
     - 163,213
   * - setup at SS after the ECO, flow's report
     - +10.8 ps
     - -29.9 ps (stream outputs)
   * - output setup at SS, sign-off
     - -2.4 ps, 6 of 196
     - -29.5 ps, 10 of 196
   * - hold at FF, sign-off
     - -9.6 ps from scan_in[5]
     - -12.9 ps at 7 endpoints, the five listed on QN to SI hops
   * - clock slew at TT, sign-off
     - 3 pins over 60 ps, worst 66.1 ps
     - none over, worst 39.8 ps
   * - clock insertion and skew at SS, project check
     - 339.7 ps, 111.3 ps
     - 366.7 ps, 117.1 ps
   * - rtl check
     - passes
     - fails, 1,344 registers (unpacked arrays)
   * - pair check
     - fails (+33.0 ps, old check)
     - passes (+7.2 ps)
   * - router iterations to zero violations
     - 7
     - 8
   * - static IR drop, VDD and VSS
     - 1.59%, 1.56%
     - 1.58%, 1.56%
   * - power (SRAMs at their stated figures)
     - 40.49 mW
     - 41.20 mW
   * - mutants caught
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

Not done: no ECO for hold or for the stream outputs, and no new run with the arrays packed. The stream fix needs
placement (the beat registers nearer the middle of the north edge, or the word map's registers out of the
north-west corner), so it waits for the next full run, as does packing the arrays, which changes the netlist.
