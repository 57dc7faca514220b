Run 22: make signoff from a clean clone, in one go
==================================================

Input: a fresh clone of commit fa1abb3 (RTL b407851, the flow of commit 7368247, run 21's) with an empty build
folder, on a new machine of the same kind (15 cores, 47 GB and a 40 GB swap file). ``make signoff`` ran once,
from 14:12:48, and built every stage, the ECO and the views, then ran the sign-off command with ``--record`` and
then the project's checks. The clone's signoff/pending was that of fa1abb3, which still listed run 19's and run
20's misses.

Stage times
-----------

With the Makefile's thread counts: synthesis 4:25, floorplan 0:15, scan 1:37, power grid 1:28, placement 6:03,
stitching 1:09, clock tree 8:55, global route 15:12, detailed route 57:57, final 3:41, ECO 3:06 and 2:50, views
about 9 minutes. The views were written at 16:08:53, 1 h 56 min after the start, against about four and a half
hours for run 19 on the machine of runs 19 to 21 with two router iterations fewer.

The same result as run 21
-------------------------

Every stage gave run 21's figures to the digit, run 21 having taken its stages up to stitching from run 19:

.. code-block:: text

   clock pads round 1: 18643 registers, 310.7 to 367.2 ps at SS, 130 leaves to pad
   clock pads round 3: 18643 registers, 319.6 to 367.2 ps at SS, 8 leaves to pad
   [INFO RSZ-0032] Inserted 4654 hold buffers.
   cts slow: WNS -8.9 ps, TNS -27.5 ps, hold WNS 25.1 ps
   global_repaired slow: WNS -0.4 ps, TNS -0.4 ps, hold WNS 22.3 ps
   global_repaired fast: WNS 88.4 ps, TNS 0.0 ps, hold WNS 6.0 ps
   [INFO DRT-0199]   Number of violations = 4009.     (iteration 2)
   route: 4 violations after detailed route
   final slow: WNS -26.7 ps, TNS -323.0 ps, hold WNS 16.4 ps
   final fast: WNS 73.1 ps, TNS 0.0 ps, hold WNS -7.5 ps
   eco_apply: 131 cells swapped, 172976 routed nets kept
   after slow: WNS 10.1 ps, TNS 0.0 ps, hold WNS 16.4 ps
   eco_apply: 0 pins over the slew limit after the swaps

So the figures of runs/21 stand for the flow at commit 7368247 whatever machine of this kind runs it, and the
project's clock check on run 21's database (348.1 ps and 131.3 ps at SS) applies here as well.

Sign-off
--------

The command's lines, in the order it printed them (the sign-off folder is build/signoff/mip_lane of the clone):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 43 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 78 s
   PASS  bench        16 of 16 items passed, 96 s
   PASS  design       14 of 14 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  crossings    7 of 7 items passed, 206 s
   PASS  placement    4 of 4 items passed, 237 s
   PASS  coverage     3 of 3 items passed, 243 s
   PASS  grid         7 of 7 items passed, 310 s
   OPEN  lvs          6 of 7 items passed, 560 s
           fail shorts: 1 shorts: u_quantizer/lane[3].u_tree/_0955_ to u_quantizer/lane[3].u_tree/_1139_
   OPEN  rtl          4 of 6 items passed, 1353 s
   PASS  gatesim      24 of 24 items passed, 1378 s
   FAIL  drc          3 of 4 items passed, 1577 s
           fail pending/rule/*: nothing fails under the pending row mip_lane:drc:rule/*: remove the row
           note: the deck ran on 105 of the die's 522 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1672 s
   FAIL  electrical   13 of 14 items passed, 2189 s
           fail pending/slew/*: nothing fails under the pending row mip_lane:electrical:slew/*: remove the row
   PASS  parasitics   3 of 3 items passed, 2191 s
   FAIL  slack        34 of 37 items passed, 2193 s
           fail hold/func/FF: -0.002545 ns (at least 0), u_forward/original_groups[434]$_DFFE_PP_/QN to
             u_forward/original_groups[354]$_DFFE_PP_/SI; 6 of 38088 endpoints miss, by 0.004 ns in all
           fail hold/shift/FF: -0.002545 ns (at least 0), (the same path); 6 of 38088 endpoints miss
           fail pending/setup/func/SS: nothing fails under the pending row mip_lane:slack:setup/func/SS: remove the row
   PASS  corners      11 of 11 items passed, 2193 s
   PASS  power        4 of 4 items passed, 2328 s
   PASS  exceptions   3 of 3 items passed, 3131 s
   PASS  constrained  19 of 19 items passed, 3132 s
   FAIL  clocks       14 of 16 items passed, 3132 s
           fail slew/func/TT: 68.173 ps (at most 60), u_forward/u_transpose/read_select[80]$_SDFFE_PP1P_/CLK;
             8 of 18729 pins over
           fail slew/shift/TT: (the same pin); 8 of 18729 pins over
   PASS  sdc          21 of 21 items passed, 3132 s
   PASS  ir           2 of 2 items passed, 3566 s
   PASS  macros       19 of 19 items passed, 3566 s
   OPEN  routing      4 of 7 items passed, 4779 s
           fail rules/Lef58EolKeepOut/M2: 3 in build/signoff/mip_lane/routing/violations.txt:
             u_forward/u_transpose/_04592_ and u_forward/u_transpose/_05014_ at 68.094 221.850 um, ...
           fail rules/Short/M2: 1 ...: u_quantizer/lane[3].u_tree/_0955_ and u_quantizer/lane[3].u_tree/_1139_
             at 109.746 2.277 um
           fail shorts: 1 shorts: u_quantizer/lane[3].u_tree/_0955_ to u_quantizer/lane[3].u_tree/_1139_ on M2
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mip_lane (not signed off): 21 passed; failed: drc, slack, clocks, electrical; open: rtl, routing,
     lvs; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routing check took 4,779 s (8,048 s on run 19), and found 4 violations where run 19 had 3,632 and 323 shorts.
The command's figures went to runs/signoff.csv, which is now this run's: setup slack +10.1 ps, hold slack -2.5 ps,
157,984 cells after synthesis, 40.17 mW (the SRAMs' share is their stated figures, an estimate), 1,102,070 um of
wire. The verdict is FAIL and not OPEN because three of the clone's pending rows matched nothing (drc, electrical,
slack) and because of the two new misses below; with the list of commit b37af91 those rows are gone and the two
misses listed.

What the flow at commit 7368247 now meets in sign-off: setup at SS in both modes, outputs included; slew at every
corner (the row of runs 19 and 20 had nothing left to match); DRC in the sampled windows; equivalence, gatesim and
the power check with the 18 clock gate copies. Commit 9044808 had already taken the drc, setup and slew rows out
of signoff/pending on run 21's evidence, and these lines confirm it.

What it misses, new against run 21's partial run:

* hold at FF, -2.5 ps on 6 scan shift endpoints in the forward transform (QN to SI of neighbouring
  ``original_groups`` flip-flops), in both modes. The flow's own report at FF, which times func with scan_en left
  free, reads -7.5 ps at a scan_in port instead, so sign-off's worst path is one the flow sees as positive;
* clock slew at TT, 8 of 18,729 pins over 60 ps, the worst 68.2 ps at the forward transpose buffer's
  read_select[80]. The global route stage splits leaves over 45 ps at SS on the global route estimate, twice;
  routing made this leaf slower than the estimate.

Both went into signoff/pending with their figures.

Trial: clock parents split one level up (rejected)
--------------------------------------------------

Run 21 left eight clock leaf copies one level below their leaf driver, where a parent net was at its cap of 12
loads, and the latest register (u_forward/u_row_dct/term_active) hung on such a copy. A change to
flow/clock_leaves.tcl split such a parent instead: a copy of the parent's buffer at the centre of its far loads,
fed from the parent buffer's own input net, with the leaf copy joining whichever half its leaf driver was on. It
ran as the global route stage on this run's clock tree database, in a folder of its own, with the stage's 12
threads, beside this run's detailed routing:

.. code-block:: text

   clock leaves 1: 28 leaves over 45 ps, 27 split
   clock leaves 1: 4 parents split, 0 copies below their leaf driver, parent nets at 12 loads
   clock leaves 2: 9 leaves over 45 ps, 8 split
   clock leaves 2: 1 parents split, 0 copies below their leaf driver, parent nets at 12 loads
   [INFO RSZ-0032] Inserted 426 hold buffers.
   global_repaired slow: WNS 1.4 ps, TNS 0.0 ps, hold WNS 22.3 ps
   global_repaired fast: WNS 89.6 ps, TNS 0.0 ps, hold WNS 6.4 ps

.. list-table::
   :header-rows: 1

   * - global route database, clock check on placement parasitics
     - flow of 7368247 (this run)
     - parents split
   * - insertion at SS / TT / FF (ps)
     - 362.4 / 293.5 / 262.1
     - 370.6 / 304.9 / 273.0
   * - skew at SS / TT / FF (ps)
     - 121.0 / 99.4 / 93.0
     - 129.2 / 110.8 / 103.9
   * - latest register at SS
     - u_forward/u_row_dct/term_active
     - u_inverse/u_transpose/read_select[78]
   * - hold buffers at global route
     - 114
     - 426

The split moved term_active's clock earlier, but the check's latest register became one of the inverse transform's
transpose buffer, 8 to 11 ps later at every corner, and hold repair took 312 more buffers. A
query of the clock path to read_select[78] on both databases, with a session like the check's, gave arrivals about
150 ps below the check's at the same pins, so it was not used to explain the move; the cause was not traced
further. The change was not committed, and the flow keeps run 21's cap.

The project's checks
--------------------

``make signoff`` then ran ``make -k checks`` on the same database and views, and exited with an error at 17:50:56,
3 h 38 min after its start, peak memory 48.9 GB (detailed routing), as it must while a check fails:

.. code-block:: text

   reset_x: X or Z samples: str_out_valid 0, dec_valid 0, cfg_ack 0, scan_out 0
   reset_x: PASS
   scan_shift: 9 chains, 18729 flops, 2396 shift cycles at 10 ns
   scan_shift: PASS
   twin_pins: 113 of 113 stream pins with an east twin on the same layer and track
   twin_pins: PASS
   vt_share: 172240 standard cells (702831 fill left out), 1517 SLVT = 0.88% (limit 25%), 0 RVT
   vt_share: utilization 56.77% = (cells 22721.6 + taps 148.4 + macros 5789.6 um2) / core 50483.4 um2
   vt_share: PASS
   clock_tree: insertion max 348.1 ps at u_forward/u_row_dct/term_active$_SDFF_PP0_/CLK, mean 295.3 ps (limit 350 ps)
   clock_tree: skew 131.3 ps, earliest 216.8 ps at u_ctu/u_macro/clk (limit 80 ps)
   clock_tree: FAIL                                   (SS; TT 286.1 and 110.9 ps, FF 257.5 and 103.7 ps)
   model_vs_flat: SS: 750 port checks, 0 differ by more than 10 ps   (worst 0.6 ps; TT 0.6 ps, FF 0.7 ps)
   model_vs_flat: PASS
   pair_timing: flat worst setup slack 442.2 ps through u_a/str_out_data[42]
   pair_timing: largest model - flat difference +6.0 ps at u_a/str_out_data[103] (limit 10 ps)
   pair_timing: flat worst setup slack with 5% OCV 394.2 ps through u_a/str_out_data[42]
   pair_timing: PASS

The figures are run 21's, as the stages are.

.. image:: images/run22_eco.png
   :width: 259

The picture is the ECO's routed database of this run.

Sign-off's failing checks again, with the current list
------------------------------------------------------

``signoff run signoff/mip_lane.toml --only drc,electrical,slack,clocks --out build/signoff/recheck -j 4`` ran on
this run's build folder from a checkout of commit ecd01f6, whose signoff/pending drops the three stale rows and
lists the hold and clock slew misses:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1310 s
   PASS  electrical   13 of 13 items passed, 1368 s
   OPEN  slack        34 of 36 items passed, 1369 s
   OPEN  clocks       14 of 16 items passed, 2131 s
   SIGNOFF PARTIAL mip_lane (not signed off): 2 passed; open: slack, clocks; not run: lock, design, ...

Every check that failed in the full run is now PASS or OPEN on a listed row, so the full run on this flow ends
SIGNOFF OPEN with the current list, the other checks being as above. That is read from the two runs together;
no full run has been made with the current list.
