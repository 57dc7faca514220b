Run 19: the lane rebuilt from a clean build, clock pads and the trunk trial
===========================================================================

Input: the RTL of b407851 with the flow of commit 3232c6d, from an empty build folder on a new machine. Synthesis,
floorplan, scan, power grid, placement and stitching ran by ``make`` from the committed files. They took 11:30,
0:30, 7:59, 3:47, 13:57 and 2:42, and the placement and stitched database repeat run 16's
figures exactly:

.. code-block:: text

   place: WNS -28.3 ps, TNS -136.3 ps, hold WNS 17.3 ps
   stitch: WNS -99.7 ps, TNS -848.4 ps

Clock tree structures
---------------------

Before the clock tree stage ran, four structures were built on the stitched database in a scratch session (the
builder alone, SS, placement parasitics, no repair) and the clock arrival at every core_clk register was
grouped by the unit clock gate above it. The trunk trial is the plan's: three SLVT BUFx24 on a line from the
north pin to the core's centre, and the builder run on the centre net and the 14 gated nets as separate roots.

.. list-table::
   :header-rows: 1

   * - structure
     - registers at SS (ps)
     - unit gate clock pins (ps)
     - comment
   * - builder alone (the stage's settings)
     - 333.0 to 407.4
     - 175.0 to 280.4
     - the builder delays the gates of small subtrees to match the large ones
   * - trunk to the centre, then the builder per root
     - 255.2 to 427.2
     - 211.1 to 238.1
     - centre reached at 112.7 ps; gates equal within 27 ps, but the gated subtrees are not balanced
   * - builder, clusters of 20 within 40 um, BUFx24 allowed
     - 326.8 to 434.3
     -
     - more levels
   * - builder, 150 um between buffers
     - 297.0 to 427.4
     -
     - longer unbuffered wires
   * - builder, unit gates as ICGx4 SLVT
     - 326.8 to 418.3
     -
     - 5 ps faster on most gates, the CTU memory's leaf later
   * - builder, then every clock buffer as BUFx24 (640), or those with under 20 loads (45)
     - 348.3 to 424.5, or 344.6 to 418.7
     -
     - the larger input pins load the levels above

With the trunk, the time to each unit gate is nearly equal (211 to 238 ps), as planned. The latency below the
gates then decides the insertion, and it is 169 ps for the intake unit's 4,009 registers (four buffer levels)
against the plan's 120 ps. The builder alone reaches the gates of the largest subtrees at 175 ps and the rest
later, and so gives both the lowest insertion and the lowest skew of the five. The stage keeps it.

Its registers span 74 ps at SS on the placement, but the project's check also counts the SRAM clock pins, which
the stage had put 30 ps ahead of the earliest register that drives them, so the routed database of run 18
showed 144.4 ps of skew. Two changes follow:

* Each leaf whose registers see the clock more than 60 ps before the latest register gets a copy of its driver in
  front of those registers, for up to three rounds (on the scratch tree: 95 buffers, 347.4 to 407.4 ps).
* The SRAM clock pins carry 12 ps more hold uncertainty while the clock tree and global route stages repair hold,
  and none after, because the SRAM inputs lost 16 ps of hold at FF between global route and the routed database of
  run 17.

A first version of the stage also clocked each SRAM no earlier than the earliest register at FF, to keep it
inside the skew window, instead of 30 ps ahead of the registers that drive it. Hold repair then met every SRAM
write input at once and was stopped after 7,466 buffers, with the candidate store's write data still at -48 ps:

.. code-block:: text

   u_cand/u_macro/clk from clknet_leaf_27_core_clk_regs through u_cand_clock_buffer, driver arrival 227.8 ps
   at FF for a target of 208.0 ps, 25.7 um away
        4770 |       0 |    7466 |            0 |    +1.9% | -48.020 | -12196.827 | u_cand/u_macro/wd_in[182]

The SRAM clocks went back to 30 ps ahead of their launching registers, so the SRAM pins stay the earliest sinks
and the skew check keeps counting them. The same attempt showed that, unbounded, the SRAM clock buffer could take
its input from a net near the root 166 um away. Its driver must now stand within 40 um of the pin (80 or 160 um
if there is none).

The insertion stays above 350 ps. Global route now also keeps back 45% of M2 and 35% of M3 (25% before), where
most of the router's leftovers of runs 15 and 17 were.

Clock tree stage
----------------

.. code-block:: text

   clock pads round 1: 18643 registers, 332.6 to 407.5 ps at SS, 91 leaves to pad
   clock pads round 2: 18643 registers, 339.7 to 407.4 ps at SS, 8 leaves to pad
   clock pads round 3: 18643 registers, 344.3 to 407.4 ps at SS, 3 leaves to pad
   clock pads: registers at 346.7 to 407.4 ps at SS
   pre_repair slow: WNS -322.5 ps, TNS -4097.3 ps, hold WNS -55.5 ps
   pre_repair fast: WNS 45.0 ps, TNS 0.0 ps, hold WNS -49.5 ps
   [INFO RSZ-0032] Inserted 4879 hold buffers.
   cts slow: WNS -26.7 ps, TNS -247.5 ps, hold WNS 30.5 ps
   cts fast: WNS 58.0 ps, TNS 0.0 ps, hold WNS 6.9 ps
   port registers on core_clk at SS: 146, insertion 350.0 to 392.1 ps, spread 42.1 ps

The project's clock check on this database, with parasitics estimated from placement:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion, largest (ps)
     - skew (ps)
     - earliest sink
   * - SS
     - 383.6
     - 112.8
     - u_ctu/u_macro/clk, 270.7 ps
   * - TT
     - 315.5
     - 99.2
     - u_ctu/u_macro/clk, 216.4 ps
   * - FF
     - 280.6
     - 92.2
     - u_ctu/u_macro/clk, 188.4 ps

Against run 17's clock tree stage (same stitched database, no pads), setup at SS went from -30.6 to -26.7 ps
(TNS -393.9 to -247.5 ps) and hold repair took 4,879 buffers instead of 5,377. The latest sink is still a CTU
memory register at the end of the free-running tree. Its clock path shows where the time goes: the builder puts
six BUFx24 delay buffers (140 ps) ahead of the free-running registers to match the gated subtrees, and the last
two levels, a BUFx16f with ten leaves (66 fF) and a leaf of 30 flip-flops, take 51 and 64 ps.

Global route
------------

With 45% of M2 and 35% of M3 kept back, global routing had not removed its overflow after 69 extra iterations
(35 minutes) and was stopped. With 25% on every layer, as before, it needed 4:

.. code-block:: text

   Total          5994724       1869382           31.18%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1356944 um
   global slow: WNS -55.2 ps, TNS -1388.5 ps, hold WNS 23.5 ps
   global fast: WNS 63.7 ps, TNS 0.0 ps, hold WNS -7.5 ps

That run was itself stopped by mistake during its repair, so the stage ran again from the clock tree database.

.. code-block:: text

   global_repaired slow: WNS -27.8 ps, TNS -184.8 ps, hold WNS 19.2 ps
   global_repaired fast: WNS 70.6 ps, TNS 0.0 ps, hold WNS -10.2 ps

Against run 17's global route, setup at SS after repair went from -38.8 to -27.8 ps (TNS -481.4 to -184.8 ps),
but hold at FF from -1.8 to -10.2 ps. The worst hold paths are scan shift paths in the forward transpose and the
forward upsampler, from a QN through one hold buffer to the next flip-flop's SI, where the capturing register's
clock arrives 60 ps after the launching one's at FF (read_select[16] at 220.7 ps, read_select[96] at 280.3 ps).
Hold repair found 95 endpoints and inserted 64 buffers, and these were left short after the incremental global
route that follows it. read_select[96] was also the worst clock slew pin of run 18. Not yet traced.

The congestion map of global route shows two hot spots, in the upper left of the core's middle and on the east
side above the candidate store, and the north-west corner above the line SRAM. Detailed routing's leftovers of
runs 15 and 17 lay in the same places. Padding the cells there at placement is the next step for routing.

.. image:: images/run19_congestion.png
   :width: 300

The picture is the global route stage's congestion map (build/groute/reports/global_congestion.png), reduced.

CI
--

``.ci/run`` ran from a separate checkout of commit 46d574a with an empty HOME, beside the stages above:

.. code-block:: text

   ci: model passed
   ci: lock-bench passed
   ci: coverage passed
   ci: mutants passed
   ci: ci-flow passed
   ci: early passed
   6 passed, 0 failed

It took 65 minutes on four cores, against the 20-minute aim.

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 43310.
   [INFO DRT-0199]   Number of violations = 6104.
   [INFO DRT-0199]   Number of violations = 4074.
   Elapsed (wall clock) time (h:mm:ss or m:ss): 2:18:16
   Maximum resident set size (kbytes): 48930256
   Design area 28526 um^2 57% utilization.

The router followed runs 15 and 17 again (4,055 and 4,179 left). Of the 4,074 leftovers, 1,811 are end-of-line
keep-out, 944 metal spacing, 411 end-of-line spacing, 360 shorts and 117 cut spacing. Neither the pads nor the
lower hold buffer count changed the router's result, which points at the congestion hot spots above.

Final database
--------------

.. code-block:: text

   final slow: WNS -26.3 ps, TNS -282.1 ps, hold WNS 22.5 ps
   final fast: WNS 72.7 ps, TNS 0.0 ps, hold WNS -6.0 ps
   SLVT 1383 of 165727 cells (0.8%)

.. list-table::
   :header-rows: 1

   * - figure, flow's extraction
     - run 17 (routed)
     - run 19 (routed)
   * - setup WNS at SS
     - -59.3 ps
     - -26.3 ps
   * - setup TNS at SS
     - -753.4 ps
     - -282.1 ps
   * - hold WNS at FF
     - -6.0 ps (seven line SRAM inputs)
     - -6.0 ps (scan shift paths, worst read_select[96])
   * - router violations
     - 4,179
     - 4,074

No SRAM input is among the ten worst hold paths at FF now. They are the scan shift paths seen at global route,
from a QN to the next flip-flop's SI, in the forward transpose (-6.0 ps) and the forward upsampler (-3.3 ps and
less).

The worst one's capture clock shows the cause, at FF on the final extraction:

.. code-block:: text

   30   19.5   14.6   27.6  208.4 ^ clkbuf_leaf_16_core_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
                15.5    1.7  210.1 ^ u_forward/u_transpose/read_select[16]$_SDFFE_PP1P_/CLK (launch)
   30   39.9   12.8   25.2  230.5 ^ clkbuf_leaf_7_core_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
               100.7   33.5  264.0 ^ u_forward/u_transpose/read_select[96]$_SDFFE_PP1P_/CLK (capture)
                              -6.0   slack (VIOLATED)

read_select[96] hangs on a leaf of 30 flip-flops with 39.9 fF, far from its buffer, so the last wire takes
33.5 ps and the slew at the pin is 100.7 ps even at FF. It is the same pin that had the worst clock slew at TT in
run 18. The builder's clusters may span 60 um; a sink that far from its leaf needs a buffer of its own.

ECO
---

.. code-block:: text

   before slow: WNS -26.3 ps, TNS -282.1 ps, hold WNS 22.5 ps
   before fast: WNS 72.7 ps, TNS 0.0 ps, hold WNS -6.0 ps
   eco: first round: -6.12399022830262 ps setup at SS, 0 swaps reverted for hold
   eco: first slew round 1: 30 drivers, 30 swapped
   eco: 1 round(s), 155 LVT cells to swap for their SLVT or RVT twins, listed in build/eco/swaps.tsv
   def_swap_only: PASS 4595856 lines compared, 155 cells differ, each by its listed swap to an SLVT or RVT twin, nothing else
   after slow: WNS -6.1 ps, TNS -8.0 ps, hold WNS 22.5 ps
   after fast: WNS 78.4 ps, TNS 0.0 ps, hold WNS -6.1 ps
   SLVT 1538 of 165727 cells (0.9%)

The swaps took setup at SS from -26.3 to -6.1 ps by the flow's extraction (run 18: -59.3 to +3.0 ps with 210
swaps). The three paths left are stream outputs (str_out_data[9] at -6.1 ps, [76] and [29] at -0.9 ps), whose
port registers sit behind the stream unit's gate, later than the SDC's reference register.

Project checks on the ECO database
----------------------------------

``make checks`` on build/eco/mip_lane.odb, the views' netlist and the views' TT SPEF:

.. code-block:: text

   reset_x: PASS
   scan_shift: simulation took 700 s
   scan_shift: 9 chains, 18729 flops, 2396 shift cycles at 10 ns
   scan_shift: PASS
   twin_pins: 113 of 113 stream pins with an east twin on the same layer and track
   twin_pins: PASS
   vt_share: 171705 standard cells (707375 fill left out), 1538 SLVT = 0.90% (limit 25%), 0 RVT
   vt_share: utilization 56.51% = (cells 22588.3 + taps 148.4 + macros 5789.6 um2) / core 50483.4 um2
   vt_share: PASS
   clock_tree: insertion max 377.5 ps at u_control.read_data[26]$_DFFE_PP_/CLK, mean 327.8 ps (limit 350 ps)
   clock_tree: skew 117.3 ps, earliest 260.2 ps at u_ctu/u_macro/clk (limit 80 ps)
   clock_tree: FAIL

.. list-table::
   :header-rows: 1

   * - clock check
     - run 18 (hand-off)
     - run 19
   * - insertion at SS, TT, FF (ps)
     - 389.3, 325.8, 293.4
     - 377.5, 309.2, 275.0
   * - skew at SS, TT, FF (ps)
     - 144.4, 122.7, 115.6
     - 117.3, 98.8, 89.8
   * - earliest sink
     - u_weights1/u_macro/clk, 244.9 ps at SS
     - u_ctu/u_macro/clk, 260.2 ps at SS

The model and pair checks, on the views of the ECO database:

.. code-block:: text

   model_vs_flat: SS: 750 port checks, 0 differ by more than 10 ps
   model_vs_flat: TT: 750 port checks, 0 differ by more than 10 ps
   model_vs_flat: FF: 750 port checks, 0 differ by more than 10 ps
   model_vs_flat: PASS
   pair_timing: largest model - flat difference +6.2 ps at u_a/str_out_data[101] (limit 10 ps)
   pair_timing: flat worst setup slack with 5% OCV 340.5 ps through u_a/str_out_data[28]
   pair_timing: PASS

The pads and the SRAM clock changes took 12 to 18 ps off the insertion and 25 to 27 ps off the skew at every
corner. Both still fail at SS, and the skew at TT and FF. The latest sink is now a control unit register.

Sign-off, slack and electrical only
-----------------------------------

``signoff run signoff/mip_lane.toml --only slack,clocks,electrical`` ran on the ECO database (own --out), and
with ``-D stage=final`` on the routed database before the ECO, with the pending list of run 18:

.. code-block:: text

   OPEN  electrical   9 of 13 items passed, 2758 s
           fail slew/func/SS: 14 pins over; worst _8616_/A 0.4057 ns (at most 0.32), _8123_/A 0.3677 ns (at most 0.32)
           fail slew/func/FF: 9 pins over; worst u_inverse/u_transpose/entry[0][64]$_DFFE_PP_/SE 0.327 ns (at most 0.32)
   FAIL  slack        34 of 37 items passed, 2761 s
           fail pending/output_setup/func/SS: nothing fails under the pending row mip_lane:slack:output_setup/func/SS: remove the row
           fail hold/func/FF: -0.006054 ns (at least 0), u_forward/u_transpose/read_select[16]$_SDFFE_PP1P_/QN to
           u_forward/u_transpose/read_select[96]$_SDFFE_PP1P_/SI; 16 of 38070 endpoints miss, by 0.03308 ns in all

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run 18 (hand-off)
     - run 19, routed
     - run 19, after the ECO
   * - setup at SS, inside
     - +3.0 ps
     - -26.3 ps (10 endpoints)
     - met
   * - output setup at SS
     - -1.0 ps (str_out_data[34])
     - -18.6 ps (15 of 196 outputs)
     - met
   * - hold at FF, both modes
     - -6.0 ps, 7 line SRAM inputs
     - -6.0 ps, 16 scan shift inputs
     - -6.1 ps, 16 scan shift inputs
   * - slew at SS
     - 8 pins, worst 0.354 ns
     - 119 pins, worst 0.46 ns
     - 14 pins, worst 0.406 ns
   * - slew at FF
     - none
     - 10 pins, scan enable
     - 9 pins, scan enable, worst 0.327 ns

The clocks check, on the routed database and on the ECO database:

.. code-block:: text

   OPEN  clocks       14 of 16 items passed, 4396 s
           fail slew/func/TT: 99.805 ps (at most 60), u_forward/u_transpose/read_select[96]$_SDFFE_PP1P_/CLK; 58 of 18729 pins over
   OPEN  clocks       14 of 16 items passed, 4241 s
           fail slew/func/TT: 99.904 ps (at most 60), u_forward/u_transpose/read_select[96]$_SDFFE_PP1P_/CLK; 58 of 18729 pins over
   SIGNOFF FAIL mip_lane (not signed off): 0 passed; failed: slack; open: clocks, electrical; not run: lock, ...

The partial run's verdict on the ECO database is FAIL only through the output setup row of run 18, under which
nothing failed, and the row has been removed since. Port skew passes in both runs.

Setup now passes in sign-off, output setup included, where the flow's two-corner session still read -6.1 ps at
str_out_data[9]. So the pending row for output setup no longer has a failure under it. Hold at FF fails by the
same amount as in run 18 but on other endpoints, the SI inputs of scan chain neighbours whose leaf differs (see
above). The slew misses at FF are new, on scan enable pins of the inverse transpose buffer, 2% over.

Stage times
-----------

On 15 cores, with the Makefile's thread counts: synthesis 11:30, floorplan 0:30, scan 7:59, power grid 3:47,
placement 13:57, stitching 2:42, clock tree 20:56, global route 29:46, detailed route 2:18:16, final 8:25, ECO
6:58 and 6:35, views 18 minutes. That is about four and a half hours to the views, not counting the runs that were
stopped.

Full sign-off by make signoff
-----------------------------

``make signoff`` ran in a fresh clone of commit 43fb6ff, whose flow files are those of run 19, with its build
folder linked to run 19's. make compared every stage's input digests, found all of them current and rebuilt
nothing, so the command and the project's checks ran on run 19's ECO database, GDS and views. Those stages had been
built from an empty folder by ``make`` earlier in this run (above). The target took 2:54:24 and exited with an
error, as it must while items are open:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 1411 s
           fail shorts: 189 shorts: _0611_ to net92 to str_in_data[17], net12043 to str_in_data[9], ...
   OPEN  rtl          4 of 6 items passed, 2056 s
   OPEN  drc          3 of 7 items passed, 2770 s
   OPEN  electrical   9 of 13 items passed, 4806 s
   OPEN  slack        34 of 36 items passed, 4817 s
   OPEN  clocks       14 of 16 items passed, 6378 s
   OPEN  routing      4 of 25 items passed, 8048 s
   SIGNOFF OPEN mip_lane (not signed off): 22 passed; open: rtl, routing, drc, lvs, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults
   make[1]: *** [scripts/checks/checks.mk:31: check-clock] Error 1
   make: *** [Makefile:183: signoff] Error 1

Every failure lies under a row of signoff/pending, so run 19 is now the hand-off database. The routing, LVS and
DRC rows carry its figures:

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run 18 (hand-off until now)
     - run 19
   * - routing check
     - 3,678 violations in 29 rules, 328 shorts
     - 3,632 in 20 rules, 323 shorts
   * - LVS
     - 204 shorts, no open
     - 189 shorts, no open
   * - DRC, rules that stock blocks don't break, 105 sampled windows
     - 36 markers in 4 rules
     - 35 markers in the same 4 rules
   * - setup at SS, outputs included
     - -1.0 ps at str_out_data[34]
     - met
   * - hold at FF, both modes
     - -6.0 ps, 7 line SRAM inputs
     - -6.1 ps, 16 scan shift inputs
   * - slew, SS / FF
     - 8 / 0 pins
     - 14 / 9 pins
   * - clock slew at TT
     - 60 pins, 93.8 ps
     - 58 pins, 99.9 ps
   * - static IR drop, VDD / VSS
     - 1.59% / 1.56%
     - 1.59% / 1.56%
   * - power at TT
     - 39.7 mW
     - 39.7 mW

The project's checks, run by the same target after the command, gave the figures listed above: reset_x,
scan_shift (703 s), twin_pins, vt_share, model_vs_flat and pair_timing pass, and clock_tree fails at every
corner. The target ran without ``--record``, so runs/signoff.csv is still run 18's; the Makefile now passes it.

Not run or not finished
-----------------------

* ``make signoff`` has not rebuilt the stages itself in one go from an empty folder. The build from an empty
  folder (about four and a half hours) and the command with the checks (about three) ran as two steps of this
  run, on the same flow.
* The full run's output folder (build/signoff/mip_lane) was emptied later by an accidental start of the same
  command through ``make -n signoff``, which runs the recipe because it calls make, and which was stopped after 30
  minutes. The lines above were copied from the run before, and its console log is kept outside the repository.
