Run 04: pipelining pass and second placement
============================================

Input: commit 9319ff6 (RTL after the pipelining pass, flow with open macro gaps, flattened small modules and
placement without timing weights). 4 threads.

The pass moved every consumer of JOB acceptance one cycle behind the decision, registered the STATUS pulses and
the LINE and CTU writes, split the boundary unit and every DCT lane into two or three stages, fed the upsamplers
from flip-flops, split the matrix products into four stages and fed the cost unit's compare from registers.
The bench (twelve runs, random at seeds 2 to 6) passes except small_masks, and the latency grew by 13 cycles:

.. code-block:: text

   FIGURE candidate_latency 114      (run 02: 101, limit 120)
   FIGURE cu8x8_cycles 256           (limit 256)
   BENCH FAIL: jobs of 2 candidates every 33 cycles, the rate allows 32

With four slots, jobs of one or two candidates are limited by the slots, and the longer latency costs the
two-candidate jobs one cycle a job against the bound that the testbench derives from the measured latency. The
miss is listed in signoff/pending and the test stays as it is.

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 04
   * - cells after synthesis
     - 145,849
     - 159,584
   * - scan flip-flops
     - 14,142
     - 16,957
   * - die (um)
     - 173.5 x 277.6
     - 178.0 x 284.9
   * - utilization at the floorplan
     - 54.02%
     - 54.00%
   * - WNS at placement (ps)
     - -1108.5
     - -361.8
   * - TNS at placement (ps)
     - -5,270,535
     - -164,354
   * - hold WNS (ps)
     - +17.2
     - +17.6
   * - failing endpoints
     - about 13,000
     - about 1,300

Stage times: floorplan 0:31, scan 6:24, pdn 3:24, place 4:53.

What remains, by the endpoint's unit:

.. code-block:: text

   u_upsample_forward -361.8  u_forward -282.5  u_intake -265.8  u_upsample_recon -243.2  u_weights1 -158.5
   u_cost -143.2  u_store -103.9  u_control -100.8  u_ctu -88.1  u_stream -82.1  u_inverse -57.0  u_matrix -43.7

The upsampler's single stage (transpose select, row select and two rounded means) takes about 1.0 ns placed. The
forward transform selects the original group from the 2,560-bit slot bus and subtracts in one stage. The intake's
scheduler runs the mask mux and priority encoder into the mask update. The control port's core side decodes the
address and drives the register file, the weight SRAM address and the store read in one cycle. The stream input
and output paths (-82 ps and -34 ps) are wire across the 178 um die, which repair after the clock tree is expected
to buffer.

The slew report has 16,971 SE pins on the still unbuffered scan enable, which the stitching stage buffers.

The placement picture in doc/images/placement.png is this run's.
