Run 03: first placement of the full lane
========================================

Input: RTL of commit 1f23a6b, flow of commit 2c7e0cd with timing-driven global placement switched off (see
below). Synthesis 145,849 cells at W = 4. 4 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - wall time
   * - floorplan
     - die 173.502 x 277.560 um, core 171.342 x 275.400 um, 54.02% with 14,142 scan flip-flops, taps and macros
     - 0:38
   * - scan
     - 14,142 flip-flops swapped, 8 chains of 1,757 or 1,758 on core_clk and 84 on cfg_clk, planned
     - 4:17
   * - pdn
     - grid built, check_power_grid clean
     - 3:13
   * - place
     - WNS -1108.5 ps, TNS -5,270,535 ps, hold WNS +17.2 ps at SS in mode func (ideal clocks)
     - 4:23

The first attempt ran timing-driven global placement. At 148,000 instances each timing-driven iteration rebuffered
the whole netlist, 13,000 pins in about four minutes, so one iteration would have taken about 45 minutes of the two:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 276, overflow: 0.635, keep resizer changes at: 1, HPWL: 675319376
       13000 |     +0.5% |     893 |     2455 |    117908

That run was stopped, and placement now runs without timing weights. Setup repair comes after the clock tree.

The misses are in the RTL, not in placement. Worst slack by the endpoint's unit:

.. code-block:: text

   u_inverse -1108.5  u_upsample_recon -1008.3  u_forward -866.4  u_ctu_memory -514.6  u_upsample_forward -514.1
   u_control -497.1   u_intake -368.4  u_boundary -308.4  u_line1 -250.1  u_matrix -230.2  u_cost -131.5

The worst path runs in one cycle through a DCT core's selection mux, a carry-save tree of up to 17 rows, a 26-bit
adder and the rounding into the transpose buffer (2.0 ns). The upsampler requests are formed combinationally from
the transforms' state. From the stream register, the JOB acceptance decision fans out over long wires to the CTU
queue, the line SRAM address pins, STATUS and two clock-gate enables in the same cycle.

Two flow faults showed too. The soft blockages meant for the narrow channels between macros covered the whole
100 um gaps between the weight SRAMs and the CTU and candidate SRAMs, about 4,000 um2 of core that the placer
could not use, so only gaps up to 20 um are blocked now. A tie-low cell drove 1,741 inputs of the quantizer's
carry-save trees, because every small module kept its hierarchy (SYNTH_MINIMUM_KEEP_SIZE = 0) and constants could
not propagate into it. Modules under a cost of 2,000 are now flattened into their parents.

The 22,269 slew violations at placement are 14,156 SE pins on the unbuffered scan_en net and the tie-low net
above. The scan enable gets its buffer tree in the stitching stage.

Fix that followed: a pipelining pass over the units with the long paths, and a new synthesis and placement with
the two flow fixes.
