Run 18: the swap ECO without lost wires, an RVT hold trial and full sign-off
============================================================================

Input: run 17's final database (RTL b407851). Nothing before the ECO was run again. The flow is that of commit
5cf100d for the hand-off database, and of commit 998062b for the RVT trial.

The ECO in two sessions
-----------------------

Run 17 showed that every way of swapping a master inside the resizer's session loses wires: closing the router's
incremental mode destroys the wires of every net on a swapped cell, and ``repair_timing`` does the same while the
mode is open. We now split the stage. ``flow/eco.tcl`` chooses the swaps as before (setup at SS with a 10 ps
margin, then the drivers of nets over the slew limit, with the hold guard) and writes them to
``build/eco/swaps.tsv``, and its database is thrown away. ``flow/eco_apply.tcl`` reads the final database in a fresh
session, with no router, resizer or timing attached, changes the listed masters with ``dbInst::swapMaster`` and
writes the database, DEF and netlists. ``scripts/checks/def_swap_only.py`` then compares the ECO's DEF with the
final DEF line by line. Only component lines of listed cells may differ, and only in their master, so a lost or
changed wire, a moved cell or an unlisted swap fails the stage. The check was seen to fail on four hand-written bad
cases (tests/cases/def_swap) and, on its first real run, on a name that the database keeps escaped
(``u_control.address_captured\[6\]$_DFF_P_``), which it now accepts.

.. code-block:: text

   eco: first round: 3.04 ps setup at SS, 1 swaps reverted for hold
   eco: first slew round 1: 32 drivers, 32 swapped
   eco: first slew round 2: 6 drivers, 0 swapped
   eco: 1 round(s), 210 LVT cells to swap for their SLVT twins, listed in build/eco/swaps.tsv
   eco_apply: 210 cells swapped, 172839 routed nets kept
   after slow: WNS 3.0 ps, TNS 0.0 ps, hold WNS 20.4 ps
   after fast: WNS 90.3 ps, TNS 0.0 ps, hold WNS -6.0 ps
   eco_apply: 8 pins over the slew limit after the swaps
   def_swap_only: PASS 4599173 lines compared, 210 cells differ, each by its listed LVT to SLVT swap, nothing else

The two sessions took 11 and 9 minutes. The "after" figures are timed on the final stage's extraction, which holds
for the unchanged wires. Run 17's +11.3 ps of setup was measured with 392 nets unrouted and was optimistic. The
stage was run a second time from commit b36de28 in a separate build folder, and gave the same swap list and a DEF
identical to the byte.

.. list-table::
   :header-rows: 1

   * -
     - final database
     - after the ECO
   * - setup at SS (flow's extraction)
     - -59.3 ps, TNS -753.4 ps
     - +3.0 ps
   * - hold at FF
     - -6.0 ps, 7 endpoints
     - -6.0 ps, 7 endpoints
   * - pins over the 0.32 ns slew limit at SS
     - 109
     - 8
   * - SLVT cells
     - 1,387
     - 1,597 (0.93%)

The eight slew misses are on six nets in the control unit, each driven by the QN of an SDFHx1 that is already
SLVT and feeding the next register's scan input beside its logic (``u_control.data_captured[21]`` to
``u_control.address_captured[1]/SI`` and ``_8479_/A``, 0.353 ns). The kit has no faster scan register of the same
footprint, so they need a buffer or a larger register, which a metal-free ECO can't give.

Hold at FF and the RVT trial
----------------------------

The seven hold misses at FF are all at inputs of the line SRAMs, each a line memory register and one gate:

.. code-block:: text

   -0.005959 u_line0/u_macro/addr_in[5]   from u_line_memory.write_group[6]
   -0.003350 u_line0/u_macro/wd_in[79]    from u_line_memory.write_samples[79]
   -0.003013 u_line0/u_macro/addr_in[0]   from u_line_memory.write_group[1]
   ... 4 more, down to -0.000302

The SRAM model asks 50 ps of hold, and the SRAM clock pin is reached at 236 ps against 219 ps at the launching
register (u_line0, FF), so the tree is the cause. The SLVT swaps only make cells faster. As a trial, the ECO got a
hold round that swaps, on each path under 2 ps of hold slack at FF, the LVT cell with the most setup slack at SS
(over 30 ps) for its RVT twin, times the design again and repeats:

.. code-block:: text

   eco: hold round 1: 12 paths under 2.0 ps at FF, 11 cells to RVT
   eco: hold round 2: 7 paths under 2.0 ps at FF, 6 cells to RVT
   eco: hold round 3: 2 paths under 2.0 ps at FF, 1 cells to RVT
   eco: hold: 18 RVT swaps, 0 undone for setup; 0.44 ps hold at FF, 3.04 ps setup at SS
   after fast: WNS 90.3 ps, TNS 0.0 ps, hold WNS 0.4 ps
   def_swap_only: PASS 4599173 lines compared, 228 cells differ, each by its listed swap to an SLVT or RVT twin

The RVT LEF, Liberty and GDS had to be read by the ECO's second session, the views, the checks and the GDS stream.
The change was reviewed from the requirements and the plan, and the review found a third flavor outside the
agreed Vt set (doc/design_review.rst, V1 to V7). RVT swaps are therefore off in the flow (``rvt_hold_swaps`` in
flow/eco.tcl), the hand-off database is the one with SLVT swaps only, and hold at FF stays on the pending list. The
fix that the review recommends is in the clock tree, before routing.

Sign-off
--------

Three full runs of ``signoff run signoff/mip_lane.toml --record`` were started on run 18's databases, on 8 or 7
jobs side by side.

The first took the hand-off database (ECO of 5cf100d) with the pending list of that commit, whose rows had been
set from sign-off's timing of run 17's final database and the flow's figures after the ECO:

.. code-block:: text

   SIGNOFF FAIL mip_lane (not signed off): 21 passed; failed: slack; open: rtl, routing, drc, lvs, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   Elapsed (wall clock) time (h:mm:ss or m:ss): 3:16:40

The listed failures were the router's leftovers (routing check 3,678 violations in 29 rules and 328 shorts, lvs 204
shorts and no open, drc 36 markers in 4 rules), the rtl check's register pairing, clock slew at TT (60 of 18,729
pins over 60 ps, worst 93.8 ps), slew at SS (8 pins, worst 0.354 ns) and hold at FF (-6.0 ps). IR drop was 1.59%
on VDD and 1.56% on VSS, and power 39.7 mW, most of it in the SRAMs' stated figures. Every failure but one was on
a listed row. Output setup at SS failed by 1.0 ps with no row:

.. code-block:: text

   fail output_setup/func/SS: -0.00103 ns (at least 0), u_stream.beat_data[34]$_DFF_P_/QN to str_out_data[34];
        1 of 196 endpoints miss

The flow had read +6.3 ps on this path. Port budgets count from a reference register whose clock arrives nearest
the mean, which ``at_mean_arrival`` picks again in every session. With SS and FF in one session, as in the ECO,
it takes the register nearest the mean at both corners (u_matrix/data_small, 350.0 ps at SS). Sign-off times one
corner a session and takes u_intake/original[3][466] at SS (342.7 ps), so the budget is 7.3 ps tighter there. The
port register itself is clocked at 371 ps through the stream unit's gate, 28 ps after that reference, and every
cell on the path is already SLVT. The row was added (commit 3bf70c7). Inside the lane sign-off agreed with the
flow to the tenth of a picosecond (setup at SS +3.0 ps, hold at FF -5.96 ps).

The second run took the RVT trial database (flow of 998062b) with the hold row removed. It was stopped after about
75 minutes, to free the machine for the third, once it had shown what the Vt change review asked: sign-off's timing
reports of the trial, written before its slack check reported, gave hold at FF in func +0.44 ps and the same
output setup miss, gatesim passed 24 of 24 with the RVT cells, lvs found the same 204 shorts and no open, and
the deck's sampled windows held the same 36 markers. The shift mode had not been timed when it stopped.

Its verdict lines, put together:

.. code-block:: text

   PASS  lock, size, design, structure, bench, coverage, equiv, crossings, placement, gatesim, mutants, power
   OPEN  lvs, rtl, drc (same items as the hand-off)

The third run took the hand-off database again with the output setup row (commit 3bf70c7):

.. code-block:: text

   SIGNOFF OPEN mip_lane (not signed off): 21 passed; open: rtl, routing, drc, lvs, slack, clocks, electrical; not
   applicable: frozen, antenna, rebuilt, levels, faults, record
   Elapsed (wall clock) time (h:mm:ss or m:ss): 3:07:29

Every check that failed did so on a row of the pending list, so this is the lane's first OPEN verdict. Its items
and figures are those of the first run, with output setup at SS now listed. Its pending list named every clocks item
(``mip_lane:clocks:*``), since port skew had not been measured when the runs started. Only clock slew at TT failed,
so the committed row is now ``mip_lane:clocks:slew/*``, and the other rows carry run 18's figures.

The project's checks
--------------------

The views were written from the hand-off database by the flow of 5cf100d, one session a corner, and the checks
ran on that database with ``make -k checks``:

.. code-block:: text

   reset_x: X or Z samples: str_out_valid 0, dec_valid 0, cfg_ack 0, scan_out 0
   reset_x: PASS
   scan_shift: simulation took 824 s
   scan_shift: 9 chains, 18729 flops, 2396 shift cycles at 10 ns
   scan_shift: PASS
   twin_pins: 113 of 113 stream pins with an east twin on the same layer and track
   twin_pins: PASS
   vt_share: 172103 standard cells (707217 fill left out), 1597 SLVT = 0.93% (limit 25%)
   vt_share: utilization 56.52% = (cells 22593.3 + taps 148.4 + macros 5789.6 um2) / core 50483.4 um2
   vt_share: PASS
   clock_tree: insertion max 389.3 ps at u_ctu_memory/ctu_result_top[69]$_DFFE_PP_/CLK, mean 318.4 ps (limit 350 ps)
   clock_tree: skew 144.4 ps, earliest 244.9 ps at u_weights1/u_macro/clk (limit 80 ps)
   clock_tree: FAIL                      (SS; TT 325.8 and 122.7 ps, FF 293.4 and 115.6 ps, both FAIL)
   model_vs_flat: SS: 750 port checks, 0 differ by more than 10 ps
   model_vs_flat: TT: 750 port checks, 0 differ by more than 10 ps
   model_vs_flat: FF: 750 port checks, 0 differ by more than 10 ps
   model_vs_flat: PASS
   pair_timing: largest model - flat difference +6.0 ps at u_a/str_out_data[52] (limit 10 ps)
   pair_timing: flat worst setup slack with 5% OCV 342.7 ps through u_a/str_out_data[63]
   pair_timing: PASS

The checks' scripts then learned the RVT models (commit f7bdf49). With them, vt_share reads 0 RVT cells on the
hand-off and 18 on the trial, and passes both. scan_shift ran out of its 900 s budget while three sign-off runs
shared the machine (the first run had needed 824 s), and so failed. Run again once the first sign-off run
had ended, it passed (simulation 715 s, 9 chains, 18,729 flip-flops).

The views were written again by the flow of f7bdf49, to check that reading the RVT Liberty changes nothing
without RVT cells. The Liberty models, late and early, came out identical at SS, TT and FF, and the SPEF and SDC
differ only in their date lines. The ECO's GDS, streamed again with the RVT layouts in the stream's library list,
is identical to the first by KLayout's layout compare.

Not run or not done
-------------------

* ``make signoff`` from a clean checkout was not run. The stages before the ECO are run 17's, and each stage's
  inputs hash matched the committed files when the ECO ran.
* The clock tree is still the stock builder's, not the plan's trunk, and the clock checks fail as in run 17.
* The hold misses at the line SRAMs need the SRAM clock moved against its launching registers, which means the
  tree and routing again.
* The ECO times setup with SS and FF in one session, so its port budgets count from another reference register
  than sign-off's at SS, up to 7 ps apart (str_out_data[34]). Choosing setup swaps in a session with SS alone
  would match sign-off. It was not done in this run.
* scan_shift's simulation took 715 to 824 s of its 900 s budget, so a loaded machine fails it.
* The second run's shift mode, and DRC around the 18 RVT cells of the trial, were not checked.
