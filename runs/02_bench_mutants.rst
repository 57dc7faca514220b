Run 02: testbench, slot reuse fault and mutants
===============================================

The twelve bench runs first passed eleven of twelve. Run ``random`` at seed 1 failed at cycle 21593:

.. code-block:: text

   tag 197 (4x4, mask 42814000) presented in cycle 21593 with mode 15, cost 1,951,581
   expected mode 23, cost 110,739; c = 15 is not in the mask

Job 164, whose mask held c = 15, had been aborted with candidates in flight, and its slot was freed, taken by
another job that was also aborted, and then taken by job 197. With a one-bit generation the third owner had the
first owner's bit, so job 164's last candidate updated job 197's best and ended it. The generation became an
8-bit job number (doc/design_review.rst, R15). Afterwards all twelve runs passed, and ``random`` passed at seeds
1 to 11.

Sign-off's bench check (``signoff run signoff/mip_lane.toml --only lock,design,bench``, commit 1f23a6b)
then gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 21 s
   PASS  bench        16 of 16 items passed, 68 s
   figures: bench_cu8x8_cycles=256 bench_candidate_latency=101 bench_cycles_per_candidate_k1=22
            bench_cycles_per_candidate_k2=16 bench_cycles_per_candidate_k4=16 bench_largest_cost=4.9664e+06

The mutant check (``--only mutants``, 489 s at 4 cores) passed both bars:

.. code-block:: text

   93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Three mutants survived. None of them changes what the bench can observe at W = 4, so no test was added:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no run catches it
   * - 24
     - ``u_weights1.chip_enable`` stuck at 1
     - The matrix unit takes read data only in the cycle after it reads, so extra reads are invisible. Only power
       changes.
   * - 25
     - clock of ``u_cand.u_macro`` inverted
     - Address and write data come from flip-flops and read data are taken a whole cycle later, so in a zero-delay
       simulation the falling edge gives the same words. It is a timing fault, which static timing sees.
   * - 99
     - ``position + W == 4`` stuck at 1 in the inverse transform's short-column logic
     - At W = 4 the position of a column of four is always 0, so the condition is always true. It matters only at
       W = 2, which the lane is not built with.

These are listed as survivors, not as proved equivalent, because sign-off's proof did not settle them.
