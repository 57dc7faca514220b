Run 07: third timing pass, placement and stitching
==================================================

Input: commit 76cf711, the flow with the stitching stage. 4 threads to placement, 8 for stitching.

The pass gave each output element of the transpose buffers its own one-hot read ring, narrowed the inverse DCT's
adder stage to the bits that the rounding shift drops, registered the matrix unit's block in the forward
transform before any upsampler request, gave the cost unit its own "held and not ended" flags from the intake,
registered the boundary request, and replaced the lambda product's 4-bit multiplies with picked multiples.
Candidate latency 116 (limit 120), all twelve bench runs and random seeds 2 to 5 pass, the four-state reset check
passes. Sign-off's mutant check passed at 86.7% (26 of 30, the bar is 26) and 85% (17 of 20). A seventh survivor
appeared: the intake's issue_aborted stuck at 0, which lets a candidate issue in the cycle its job is aborted.
That candidate is discarded at the cost unit, so only the spacing of the following job could change, which the
bench does not measure exactly. No test was added for it in this run.

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - run 07
   * - cells after synthesis
     - 161,544
     - 158,322
   * - scan flip-flops
     - 18,253
     - 18,704
   * - die (um)
     - 180.0 x 288.1
     - 179.1 x 286.5
   * - WNS at placement (ps)
     - -234.7
     - -309.2
   * - TNS at placement (ps)
     - -93,621
     - -74,448
   * - hold WNS (ps)
     - +17.3
     - +17.5

Stage times: synthesis 12:20, floorplan 0:41, scan 7:01, pdn 3:14, place 4:37, stitch 3:09. Stitching built
8 chains of about 2,330 core_clk flip-flops and chain 8 of 84 cfg_clk flip-flops, and buffered the scan enable
(342 buffers in 23 nets).

Total negative slack fell by a fifth and most units now miss by less than 130 ps, but the worst path got worse:

.. code-block:: text

   u_upsample_forward -309.2  u_inverse -129.5  u_ctu_memory -96.4  u_intake -65.8  u_forward -62.9
   u_quantizer -30.2  u_stream -19.3  u_store -17.2  str_out_data[39] -6.7

The worst path starts at the forward transform's new entry_valid register, which now starts every upsampler
request. It fans out through three levels of buffers to the upsampler's request valid, which also holds the
upsampler's first stage between requests, so one net reaches several hundred flip-flop enables (1.2 ns arrival).
The fix is to let the first stage load every cycle on its gated clock, or to give the request valid a register
copy per group of loads. It is not done in this session. The placement goal (about -47 ps) stays missed.

Sign-off's early check on the stitched database first failed its sdc item in mode func, because the stitched
scan ports had input and output delays that no port entry of the configuration covered:

.. code-block:: text

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns

The configuration now gives the scan ports in mode func the stream's budget (they reach only SI pins and the
chains' last QN while scan_en is 0). The early check then passed lock, placement, exceptions, constrained and
sdc (21 of 21 items), and the flow's own constraint, placement and supply checks and the floorplan check passed
on the same database.
