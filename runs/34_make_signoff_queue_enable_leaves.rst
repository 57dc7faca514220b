Run 34: the sized prediction queue, split scan enable leaves and whole clock leaves
==================================================================================

Input: ``make signoff`` in a clone of main, on a machine with 15 cores, 47 GB and a 40 GB swap file. Synthesis
and the floorplan were copied from a clone of 77a03a6 with the same inputs. Scan insertion to scan stitching ran
on 47beab2, global route and later stages on b285190. Commits between them change only the clock tree stage
(aimed SRAM lead tried and taken back, see below) and the leaf splits of global route, so b285190 rebuilds the
same databases.

The run went through every stage, the ECO and the views. Sign-off gave SIGNOFF OPEN: 27 checks pass, and
electrical is open on its pending row alone (two slew pins at SS). Setup and hold are met in both modes, the rtl
check passes, and so do the project's checks but the clock check, which fails on insertion (369.2 ps at SS) and
skew (122.3 ps).

Before the run
--------------

* RTL: the inverse transform's prediction queue keeps its derived 5 entries at W = 4 instead of 8 (77a03a6,
  design review J5). Sign-off's design and bench checks passed 14 of 14 and 16 of 16, ``make bench-widths`` passed
  at W = 8 and W = 2, and ``bench_width.sh 4`` on a copy with 4 entries failed ``steady_rate`` and ``workload`` on
  the queue's overwrite assertion.
* Synthesis gave 161,886 cells and 25,793.5 um2 (run 33: 164,600 and 26,122.7 um2), with 18,298 flip-flops
  (18,778). Utilization at the floorplan fell from 55.11% to 54.39%.
* Scan stitching splits every scan enable leaf of more than 48 flip-flops by halves of its spread (47beab2):
  266 leaves and 532 buffers, and -91.8 ps of setup at SS with ideal clocks after stitching (run 33: -87.8 ps).
  With a limit of 32 it put in 878 buffers on 279 leaves.
* The stream forward register's box starts 12 um east of the middle of the north band (86f0903). Placement put
  the 113 flip-flops between 101.7 and 121.7 um in x and ended at -3.2 ps of setup at SS.
* ``.ci/run`` on 47beab2 in a fresh clone with an empty HOME passed all 8 steps, the floorplan check included
  (54.39% utilization, every port buffer within 5 um of its pin).

The clock tree
--------------

The first clock tree stage of this run aimed the SRAM clock pins 15 ps ahead of their launching registers at FF
instead of 30 ps, to bring the earliest sink (u_cand's SRAM at 211.9 ps at SS on run 33) closer to the registers.
u_cand's pin then came out 6 ps after its target on the stage's estimate, and hold repair on its write data,
which carries 20 ps of extra hold uncertainty at the SRAM pins, had put in 6,400 buffers and still stood at
-12.7 ps at ``u_cand/u_macro/wd_in[81]`` when the stage was stopped. The 30 ps lead went back in (b285190) and the
stage ran again.

.. code-block:: text

   clock pads round 1: 18212 registers, 302.8 to 392.6 ps at SS, 497 leaves to pad
   clock pads: registers at 343.4 to 392.7 ps at SS
   [INFO RSZ-0032] Inserted 4241 hold buffers.
   cts slow: WNS -10.7 ps, TNS -35.8 ps, hold WNS 23.4 ps
   cts fast: WNS 91.4 ps, TNS 0.0 ps, hold WNS 5.9 ps
   port registers on core_clk at SS: 263, insertion 345.7 to 365.6 ps, spread 19.9 ps

The tree came out 13 ps later than run 33's at its latest register on the stage's estimate (392.7 against
379.2 ps), with 497 leaves to pad in the first round (89) and 4,241 hold buffers (2,156). On the stage's database
the latest registers hang on the free-running register tree (``core_clk_regs``), below a repair buffer on the
port net, five delay buffers that the builder put in to balance that tree against the gated trees (about 125 ps),
and a second level and leaf of 50 and 103 ps. Run 33's path had four delay buffers and no port buffer. The
builder's balancing was not changed in this run.

Global route
------------

.. code-block:: text

   global slow: WNS -52.5 ps, TNS -735.4 ps, hold WNS 10.9 ps
   clock leaves 1: 26 leaves over 45 ps, 22 split, 4 left whole below 50 ps with a full parent
   clock leaves 1: 4 copies below their leaf driver, parent net at 12 loads
   clock leaves 2: 9 leaves over 45 ps, 3 split, 6 left whole below 50 ps with a full parent
   clock leaves 2: 1 copies below their leaf driver, parent net at 12 loads
   global_repaired slow: WNS -10.9 ps, TNS -23.6 ps, hold WNS 31.0 ps
   global_repaired fast: WNS 88.3 ps, TNS 0.0 ps, hold WNS 10.1 ps

No clock pin stayed over 50 ps at SS after the splits (run 33 listed 36). Five copies still went one level below
their leaf driver (run 33: 12), on leaves over 50 ps.

Routing, ECO and views
----------------------

.. code-block:: text

   route: 0 violations after detailed route
   final slow: WNS -39.4 ps, TNS -385.0 ps, hold WNS 27.2 ps
   final fast: WNS 104.6 ps, TNS 0.0 ps, hold WNS 7.9 ps
   eco: first round: 10.0 ps setup at SS, 0 swaps reverted for hold
   eco: first slew round 1: 3 drivers, 3 swapped
   eco: first slew round 2: 2 drivers, 0 swapped
   eco: 1 round(s), 93 LVT cells to swap for their SLVT or RVT twins
   eco_apply: 2 pins over the slew limit after the swaps

After routing the worst setup paths ran from ``u_inverse/stage_first_sample[2]`` to ``u_inverse/recon_original``
(-39.4 ps, run 33: -56.3 ps), and the ECO's swaps took setup to +10.0 ps. The ECO's slew rounds left two pins in
u_forward over the limit, ``u_forward/_19737_/B`` at 0.330 ns and ``_19763_/B`` at 0.321 ns. The first hangs on a
net of about 150 um with one load, from an AO33x2 at y = 274.9 um to an AO21x1 at y = 125.6 um, which no swap can
drive. No scan enable pin is over the limit. Stage times: synthesis 6:35, placement 4:09, clock tree 23:44 (the
second try), global route 38:53, detailed route 1:15:34 (peak 48.9 GB, with the continuous integration run of
4a610cf beside it for its first half hour), final 4:46, ECO 5:00.

On run 33's routed database, a copy of the ECO stage that passed a slew swap on to the driver of the violating
driver's input swapped the scan enable tree's upstream BUFx24 and left the worst pin at 0.32628 ns, as before.
The slew there is set by the wire, so that change was taken back (bf64db8) and the stitching split went in.

Sign-off
--------

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst u_forward/_19737_/B 0.3296 ns (at most 0.32), u_forward/_19763_/B 0.321 ns
           fail slew/shift/SS: 2 pins over; worst u_forward/_19737_/B 0.3296 ns (at most 0.32), u_forward/_19763_/B 0.321 ns
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs, drc, ir, power, macros, grid, crossings, placement, structure, design, coverage, equiv, size,
         parasitics, corners, exceptions, constrained, sdc, goals, lock
   SIGNOFF OPEN mip_lane (not signed off): 27 passed; open: electrical

Setup is +10.0 ps at SS and hold +7.9 ps at FF in both modes. Clock slew is 43.1 ps at worst. Power 41.27 mW,
static IR drop 1.58%, 161,880 cells after synthesis, 18,298 registers, utilization 57.97% after routing. The
mutant check caught 28 of 30 and 17 of 20. Its survivors are 18, 26, 95, 98 and 99, which ``make bench-idle`` (18,
26, 98, 99) and ``make check-equal`` (95) answer outside sign-off, whose bench does not take binds. Mutant 18 was
proved equivalent on run 33 and its proof did not finish here.

Project checks
--------------

.. code-block:: text

   reset_x: X or Z samples: str_out_valid 0, dec_valid 0, cfg_ack 0, scan_out 0
   reset_x: PASS
   scan_shift: 9 chains, 18298 flops, 2342 shift cycles at 10 ns
   scan_shift: PASS
   twin_pins: 113 of 113 stream pins with an east twin on the same layer and track   (database and LEF)
   vt_share: 178813 standard cells (682514 fill left out), 2388 SLVT = 1.34% (limit 25%), 0 RVT
   vt_share: utilization 57.97% = (cells 23327.5 + taps 148.4 + macros 5789.6 um2) / core 50483.4 um2
   clock_tree: insertion max 369.2 ps at u_forward/original_groups[110]$_DFFE_PP_/CLK, mean 330.6 ps (limit 350 ps)
   clock_tree: skew 122.3 ps, earliest 246.8 ps at u_cand/u_macro/clk (limit 80 ps)
   clock_tree: TT insertion max 301.5 ps, mean 266.7 ps, skew 94.3 ps
   clock_tree: FF insertion max 273.9 ps, mean 234.3 ps, skew 90.5 ps
   model_vs_flat: 750 port checks a corner, worst difference 0.6 ps, PASS
   pair_timing: largest model - flat difference +7.2 ps at u_a/str_out_data[8] (limit 10 ps)
   pair_timing: flat worst setup slack with 5% OCV 414.3 ps, PASS

The clock check lines are those of ``make checks``, which reads the TT SPEF at every corner. A run of the same
script with the SS SPEF gave the same 369.2 ps and 122.3 ps at SS.

.. list-table:: Clock check at SS, before and after
   :header-rows: 1

   * - figure
     - run 33
     - run 34
   * - largest insertion
     - 354.4 ps
     - 369.2 ps
   * - mean insertion
     - 295.4 ps
     - 330.6 ps
   * - earliest sink (u_cand SRAM)
     - 211.9 ps
     - 246.8 ps
   * - skew
     - 142.5 ps
     - 122.3 ps
   * - sinks over 350 ps
     - 2
     - 360

Run 33's latest sinks hung on leaf copies below their drivers, and this run has fewer such copies, but the whole
tree moved later: the mean rose by 35 ps, and 360 sinks now stand over 350 ps, on the free-running register tree
(``clkbuf_leaf_0/1/2/41_core_clk_regs``, up to 360.1 ps), the CTU store's gated tree (up to 355.3 ps) and three
registers of ``u_forward/original_groups`` below a pad buffer of the clock tree stage (369.2 ps). The SRAM pins
moved later with the tree, so skew fell. The cause of the later tree is the builder's root (a buffer on the port
net and a fifth delay buffer), which this run did not change.

Continuous integration
----------------------

``.ci/run`` on 47beab2 passed all 8 steps, and on 4a610cf, which adds the ``bench-idle`` step, all 9, each in a
fresh clone with an empty HOME.

Not done: no change to the clock tree builder's root and balancing, so insertion and skew still miss, and no buffer
for the 150 um net behind the slew miss.
