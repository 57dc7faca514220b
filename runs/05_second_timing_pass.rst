Run 05: second timing pass and third placement
==============================================

Input: commit f3abd4b (RTL after the second timing pass), the same flow as run 04. 4 threads.

The pass split the upsampler into a selection stage and a mean stage, registered the slot's original word and
group before the subtraction in the forward transform, precomputed the intake scheduler's next candidate a cycle
ahead and built the intake clock-gate enable from flip-flops, decoded the control port's accesses into registers
before they drive the register file, the weight SRAM address and the store read, kept a local copy of lambda in
the cost unit, and registered the CTU SRAM inputs. The four-state reset check needed two select arrays in the DCT
cores read through flat vectors, because Icarus 13 takes a variable index only in the last dimension.

.. list-table::
   :header-rows: 1

   * - figure
     - run 04
     - run 05
   * - cells after synthesis
     - 159,584
     - 161,544
   * - scan flip-flops
     - 16,957
     - 18,253
   * - die (um)
     - 178.0 x 284.9
     - 180.0 x 288.1
   * - WNS at placement (ps)
     - -361.8
     - -234.7
   * - TNS at placement (ps)
     - -164,354
     - -93,621
   * - hold WNS (ps)
     - +17.6
     - +17.3
   * - candidate latency (cycles)
     - 114
     - 115

Stage times: synthesis 11:53, floorplan 0:40, scan 7:56, pdn 3:47, place 5:11.

What remains, by the endpoint's unit:

.. code-block:: text

   u_forward -234.7  u_inverse -233.5  u_matrix -201.0  u_upsample_forward -188.2  u_intake -132.3
   u_gate_upsample_forward -120.3  u_boundary -116.0  u_cost -38.8  str_out_data[*] up to -22.8

The worst paths now start at counters and phase rings with large fanout (the forward column DCT's read counter,
the inverse row DCT's held sums into the pair result), at the intake's held flags into the matrix unit's accept
and the intake's fire, at the matrix unit's prediction_valid into the forward upsampler's first stage (about
1,200 loads), and at the CTU result into the boundary substitution. The placement goal of WNS within 5% of the
period (-47 ps) is not met.

The testbench's small_masks run failed after the first pass with two-candidate jobs every 33 cycles against a
bound of 32. The bound came from the specification's rate for slot-limited jobs, (T + 22) / 4, which left out the
16 cycles between a job's own two issues, during which the job also holds its slot. With the corrected rate,
(T + 22 + 16(k - 1)) / 4, the bound is 36 and the run passes (commit 1d1c1d8). The RTL did not change for this.

Sign-off's mutant check on commit 1d1c1d8 passed both bars, 90% (27 of 30) and 85% (17 of 20, 5 others proved
equivalent), with six survivors. Three are the ones of run 02 (a weight SRAM's chip enable stuck at 1, the
candidate SRAM's clock inverted, and the short-column condition that is always true at W = 4). The other three
change only clock-gate enables: the matrix gate held open, the inverse row DCT's busy term inverted inside an OR
of enables, and the control port's pending term inverted inside its enable. They survive all twelve runs. The likely
reason is that other terms of the same clock-gate enable cover the cycles in which the mutated term matters, so
only power changes, but that was not proved, and no test was added for them in this run. They stay listed as
survivors.
