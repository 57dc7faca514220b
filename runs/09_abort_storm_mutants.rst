Run 09: abort storm and mutant survivors
========================================

Input: RTL of commit a59fa16, bench of commit a78b225. 4 threads.

Abort storm
-----------

Run ``abort`` now ends with the stream of design review C2. Each of 32 rounds sends a JOB beat (8x8, y not 0), an
abort of it in the next cycle with a credit returned, and three CTU beats, one beat a cycle. The CTU writes cover
every word of both sides and then words 0 to 15 again, so the last rounds rewrite the words that a 16-candidate
job after the storm reads (top and left words 12 and 13). STATUS is read through the control port after the
storm and after that job, and neighbour_overflow must stay 0. The job's result is checked against the model.

The run fails on the current RTL. The CTU queue's own assertion stops it at the first reference read that finds
the queue full:

.. code-block:: text

   fail run/test=abort: %Error: ctu_memory.sv:276: Assertion failed in mip_lane_tb.dut.u_ctu_memory: 'assert' failed.

With assertions compiled out, the bench's own checks report the overflow and a job that never runs, because the
reference read of the job after the storm is never answered:

.. code-block:: text

   ERROR cycle 110324: STATUS.neighbour_overflow set by 32 aborted jobs with three CTU writes each
   ERROR cycle 111328: the job after the abort storm gave no result within 1000 cycles
   ERROR cycle 111372: STATUS.neighbour_overflow set after the abort storm

At 4 rounds the same case passes, with each aborted result 3 cycles after its abort and the job after the storm
reported correctly. The eleven other runs pass, and all twelve take about 3 s together.

With the CTU queue's voided reads (commit 2856d71, merged with the case), sign-off's bench check passes all
sixteen items, the run ``abort`` with the storm included:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   figures: bench_cu8x8_cycles=256 bench_candidate_latency=116

Mutants
-------

The mutant check needs every run to pass with no mutant on, so it was run on a copy of commit a78b225 with the
storm case left out. The draw is the same as on commit a59fa16, and so are the verdicts:

.. list-table::
   :header-rows: 1

   * - draw
     - bar
     - a59fa16
     - a78b225, storm left out
   * - all
     - 26 of 30
     - 26 of 30 (86.7%), 1 set aside
     - 26 of 30 (86.7%), 1 set aside
   * - control
     - 14 of 20
     - 17 of 20 (85%), 3 proved equivalent
     - 17 of 20 (85%), 3 proved equivalent

Seven mutants survive. None of them changes anything that the specification fixes at the ports, so no port check
can catch them:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why the ports do not show it
   * - 17
     - ``u_gate_matrix.open`` stuck at 1
     - The matrix gate stays open, so only power changes.
   * - 24
     - ``u_weights1.chip_enable`` stuck at 1
     - Extra weight reads whose data nothing takes. Power only.
   * - 25
     - clock of ``u_cand.u_macro`` inverted
     - Inputs come from flip-flops and read data are taken a cycle later, so a zero-delay simulation gives the
       same words. A timing fault only.
   * - 30
     - ``issue_aborted`` stuck at 0 in the intake's fire
     - See below.
   * - 97
     - ``position + W == 4`` stuck at 1 in the inverse transform
     - At W = 4 the position of a column of four is always 0, so the term is always true. It matters only at
       W = 2.
   * - 101
     - ``line_valid | term_active`` inverted in the inverse row DCT's busy
     - Busy only feeds the inverse transform's clock-gate enable, whose other terms cover the loads. Power only.
   * - 103
     - ``pending`` inverted in the control port's clock-gate enable
     - Power only, for the same reason.

Mutant 30 lets the scheduler issue a candidate in the cycle in which the abort of its job reaches it. The
candidate is discarded, but it takes an issue slot, so the next job starts 16 cycles after it. A sweep on a
scratch copy, with one one-candidate 8x8 job aborted k cycles after its JOB beat and a second one sent 9 cycles
later, gave the second job's latency as follows:

.. list-table::
   :header-rows: 1

   * - k
     - 1 to 11
     - 12
     - 13 and later
   * - RTL
     - 115 or 116
     - 115
     - 122 or 123
   * - mutant 30
     - 115 or 116
     - 123
     - 122 or 123

At the ports the mutant behaves exactly like a lane in which the abort reaches the scheduler one cycle later.
doc/interface.rst allows that, since it fixes neither the cycle in which a candidate starts nor how soon an abort
stops the next one, so no bound from the specification separates the two. Only doc/units.rst says that
``end_valid`` stops the issue in its own cycle, and that signal is inside the lane. A check that the job behind a
job aborted before its samples are complete meets the 120-cycle limit was tried and not kept, because it caught
neither this mutant nor the intake's ``end_valid`` tied low. The mutant can be caught at the ports only after
doc/interface.rst gives the abort's effect on the next job's start in cycles.
