Run 16: the second review's cases on the bench, and the control-port change
===========================================================================

Input: the frozen RTL of 2856d71 and the RTL after the control-port change (branch commits 7c3209c and b407851),
with the bench extended by six directed tests, one for each case of the second review (doc/design_review.rst,
S1 to S6). Every test was first run alone on both RTLs, and each was seen to fail on a broken copy of the RTL
that was never committed.

Tests on the frozen RTL
-----------------------

.. list-table::
   :header-rows: 1

   * - case
     - test
     - frozen RTL
     - broken copy that fails it
   * - S1
     - ``abort_reuse`` (126 trials)
     - pass
     - candidates matched on the slot alone: 95 errors, "tag 8 ... got mode 0 cost 367621, expected mode 6 cost
       2020282"
   * - S2
     - ``neighbours`` (five CUs with decoys)
     - pass
     - a CU at position 16 reads words 0 to 3: "got mode 14 cost 39967, expected mode 6 cost 39062"
   * - S3
     - ``refusal``
     - fail: "LAMBDA write with jobs held: no cfg_ack within 600 core cycles"
     - the frozen RTL itself
   * - S4
     - ``reset_handshake``
     - fail at 8 of the swept offsets, CTRL read 0x51 after the reset
     - the frozen RTL itself
   * - S5
     - ``empty_masks``
     - pass
     - the empty-mask test ignoring the size, and the mask not cut to 16 bits for 8x8
   * - S6
     - ``store_window``
     - pass
     - a kept buffer freed when its result is presented (111 errors), and SLOT_RESULT not cleared on release

The two failures are the cases that the control-port change addresses. With that change, ``refusal``
acknowledges each idle-only access in 4 to 5 cfg_clk cycles and ``reset_handshake`` passes at every offset. A
scratch test of the port alone, 600 trials of a core reset 0 to 14 cycles after the core's acknowledge with a
master that changes address and data at cfg_ack, failed 168 trials on the frozen RTL and none on the new one.

Bench runs
----------

Sign-off allows twelve bench runs, so a run now takes a list of tests (``+test=abort,abort_reuse``). Between two
tests the bench pulses both resets, resets its own model of the lane as a core reset does, and restarts its
clocks and counters, so each test starts as it does alone. Each test's log in its group matched its log alone
line for line, and a failure forced into each position of each group ended the run in BENCH FAIL.

The four-state reset check (scripts/checks/reset_x.sh) could not compile the frozen RTL: Icarus 13 stops on an
internal assertion at a cast inside a clocked loop of the CTU memory. The loop's slot decode now sits in its own
combinational block (b407851), with the same logic, and the check passes again.

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed      lines 99.6% (1792 of 1799), branches 99.6% (809 of 812)
   PASS  mutants      2 of 2 items passed      27 of 30 and 17 of 20
   reset_x: X or Z samples: str_out_valid 0, dec_valid 0, cfg_ack 0, scan_out 0
   reset_x: PASS

Mutants
-------

The first mutant run on the new bench left mutant 22 (the configuration domain never sees its reset) alive,
because the bench's master always lowered cfg_req as cfg_rst_n fell, so cfg_ack fell through the normal
handshake. The ``cfg_reset`` test now keeps cfg_req high through a configuration reset and requires cfg_ack low
three cfg_clk edges after the fall, which catches it. Mutant 25 is now caught by ``control,refusal,store_window``.
Six survivors remain from run 09's list: 17, 24, 30, 97, 101 and 103.

Flow through stitching
----------------------

The changed RTL went through synthesis, floorplan, scan, grid, placement and stitching. The floorplan had sized
the die from the cell area, so the new netlist moved it to 179.226 x 286.740 um. The outline is now held at the
freeze's 179.388 x 287.010 um, which gives 53.89% at the floorplan. Stitching had ended chain 8 on
``u_cfg_reset.u_sync.meta``, because the stage's match for a synchronizer's first stage knew only '/' between
levels, and the crossings check failed:

.. code-block:: text

   fail reset/cfg_rst_n: cfg_rst_n to u_cfg_reset.u_sync.meta: stage 1 of 2 (u_cfg_reset.u_sync.meta) must feed
   one flip-flop of its own clock and nothing else, and feeds scan_out[8], u_cfg_reset.u_sync.data_out

With '.' matched too, chain 8 ends on ``u_cfg_reset.u_sync.data_out`` and the check passes with the stale flag
listed as a third synchronized crossing.

.. code-block:: text

   place: WNS -28.3 ps, TNS -136.3 ps, hold WNS 17.3 ps
   stitch: WNS -99.7 ps, TNS -848.4 ps
   check_floorplan: all passed
   ci checks (func): passed
   ci checks (shift): passed
   PASS  crossings    7 of 7 items passed
   PASS  placement, exceptions, constrained, sdc      early run on the stitched database

What did not run
----------------

The new RTL has not been through the clock tree or routing. The routed database of run 15 is of the frozen RTL,
and its figures in the README are of that RTL.
