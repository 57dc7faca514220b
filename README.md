# Melkite-MIP search lane

`mip_lane` is the matrix-weighted intra prediction (MIP) search lane of a 4K VVC encoder. For each 10-bit luma
CU of 4x4 to 8x8 it predicts every requested MIP candidate, codes the residual with the standard's DCT-II,
quantizer, dequantizer and inverse transform, reconstructs it bit-exactly, and reports the candidate with the
lowest SSE + lambda x rate cost. It is one hard macro on ASAP7 at 1.06 GHz with six SRAMs, and eight copies abut
in a row, passing the job stream from west to east.

<img src="doc/images/routed.png" width="220" alt="Routed lane">

The picture is the routed lane of run 22, with the SRAMs on the side edges. The final stage draws it (build/final/reports/final_layout.png).
scripts/layout_picture.tcl draws the placement coloured by unit (doc/images/placement.png, run 14).

## Status

The design is **not signed off**. The hand-off is the flow at the head of main, last run as run 22: `make
signoff` in a clean clone of commit fa1abb3 (RTL b407851, the flow of commit 7368247) built every stage from an
empty folder to the ECO's GDS and the views in 1 h 56 min, then ran the sign-off command in full, in both modes at
SS, TT and FF, in 1 h 20 min: SIGNOFF FAIL, on two new misses and three pending rows that run 21 had already
shown to be stale, all of which signoff/pending now lists or drops. The project's checks then ran on the same
database, and all passed but the clock check, on skew (runs/22). The whole target took 3 h 38 min. Every stage gave run 21's figures to the digit (runs/21, runs/22).

The flow copies every unit clock gate over 700 registers by placement, pads early clock leaves, splits slow clock
leaves at global route, routes to the router's iteration 4 and swaps LVT cells for their SLVT twins in the ECO
without changing a wire. It leaves 4 router violations (4,074 on run 19), an LVS of 1 short (189), no DRC marker
in the sampled windows (35), setup met at SS in sign-off, no pin over the slew limit at any corner, and a clock
insertion within 350 ps at every corner (348.1 ps at SS) with the skew still over (131.3 ps at SS). Sign-off
misses hold at FF by 2.5 ps on 6 scan shift endpoints and clock slew at TT on 8 pins (68.2 ps). Its other misses
are rows of signoff/pending, whose drc, setup and slew rows of runs 19 and 20 came out on run 21's and run 22's
evidence (the clone's list still had them, so the command failed drc, electrical and slack on them).

What is closed:

* the specification, interface, algorithm and unit documents, and the design review with its changes review,
  second review, control-port review, Vt change review and clock structure change review;
* the bit-exact reference model and its vectors;
* the RTL, which passes all twelve bench runs (eighteen tests) and the four-state reset check, and meets the rate
  (256 cycles for an 8x8 CU) and the latency (116 of 120 cycles), with sign-off's coverage and mutant bars;
* constraints for both modes, and the control port's crossings listed for sign-off;
* the flow from synthesis to a routed GDS, the ECO stage as a script that keeps every wire, and the views (late and
  early Liberty at SS, TT and FF, each corner in its own session, LEF, netlist, SPEF and SDC), all by `make`;
* setup at SS in sign-off, output ports included, after the ECO (run 19);
* a full sign-off run by `make signoff` ending SIGNOFF OPEN, every failure listed (run 19), and the project's
  checks on the same database as listed below;
* on run 21's flow: clock insertion within 350 ps at SS, TT and FF, DRC with no marker in the sampled windows,
  equivalence with the copied clock gates, and the project's checks other than the clock check;
* `make signoff` in one go from a clean checkout, to the views, the command and the checks (run 22).

What is open, each in signoff/pending or runs/ with its figure:

* the router's leftovers: 4 router violations, which sign-off's routing check reads as 3 end-of-line keep-out
  violations on M2 at one place and 1 M2 short, the one LVS short (u_quantizer/lane[3].u_tree/_0955_ to _1139_);
* hold at FF, -2.5 ps on 6 scan shift endpoints in the forward transform, in both modes (runs/22); the ECO swaps
  for setup only;
* clock slew at TT, 8 of 18,729 clock pins over 60 ps, worst 68.2 ps at a forward transpose buffer register
  (runs/22);
* the rtl check, which pairs the registers of unpacked arrays wrongly because synthesis names each half of an
  array as one vector (runs/17 gives the fix, which changes the RTL);
* the clock skew of the project's check, 131.3 ps at SS, 110.9 ps at TT and 103.7 ps at FF against 80 ps on run
  21, where the insertion is met (348.1 ps at SS). The registers span 84.8 ps at SS, and the SRAM clock pins lead
  by 45 to 61 ps at SS (design review D1). The latest registers hang on clock leaf copies that the global route
  stage kept below their leaf driver (runs/21);
* size: the lane synthesizes to 158,993 cells (147,093 without buffers and ties) against a planned 52,000, and
  signoff/pending lists the limits file's 104,000 as a misstatement of that estimate;
* review findings C4 and C5 of the first review, K6 to K8 of the control-port review, V3 and V5 of the Vt change
  review, C1 to C7 of the clock structure change review, D1, D3, D10 and D11 of the clock gate copy review,
  and six surviving mutants (run 16);
* the flow's ECO reads port budgets up to 7 ps apart from sign-off's, because it times SS and FF in one session
  (runs/18);
* CI takes about an hour (65 minutes on four cores of a new machine with an empty HOME, run 19) against the
  20-minute aim.

Figures come from run 15 (frozen RTL, flow of commit 0b342de, full sign-off from a checkout of e5dcaa2), run 17
(RTL b407851, flow of commit 7555a71), run 18 (run 17's routed database, ECO of commit 5cf100d, sign-off and checks
from commits 5cf100d and 3bf70c7), run 19 (flow of commit 3232c6d, full sign-off and checks by `make signoff` at
commit 43fb6ff), run 21 (flow of commit 7368247, sign-off cut off, checks at commit 7368247) and run 22 (the same
flow, every stage, the full sign-off and the checks by one `make signoff` in a clean clone of fa1abb3), as the
last column says.

| target | specification | measured | run |
| --- | --- | --- | --- |
| 8x8 CU of 16 candidates | at most 256 cycles | 256 cycles | bench `workload` |
| candidate latency | at most 120 cycles | 116 cycles | bench `latency` |
| bench runs | all pass | 12 of 12 on the frozen RTL (run 15), 12 of 12 holding 18 tests on the current RTL (run 16) | sign-off bench check |
| mutants | 26 of 30 and 14 of 20 caught | 26 of 30 and 17 of 20 on the frozen RTL, 27 of 30 and 17 of 20 after the change, six survivors listed | runs 15 and 16 |
| RTL coverage | 90% lines and branches | 99.6% lines, 99.6% branches | runs 15 and 16 |
| bench on the synthesized and final netlists | all runs pass | 24 of 24 (both netlists, three random starts and all ones) | sign-off gatesim, runs 15, 18 and 19 |
| four-state reset simulation | no unknown control output | none unknown on the current RTL; Icarus 13 cannot compile the frozen RTL | scripts/checks/reset_x.sh, run 17 |
| cells | about 52,000 planned (the limits say 104,000) | 158,993 after synthesis, 147,093 without buffers and ties | runs/10, signoff/pending |
| core clock at SS, placed | 943 ps | WNS -5.0 ps, TNS -70.5 ps | runs 10 and 15 |
| global route overflow | none | 0 | runs 15 and 17 |
| setup and hold at global route, after repair | met | setup -38.8 ps at SS, hold -1.8 ps at FF (run 17); -27.8 ps at SS, -10.2 ps at FF on a scan shift path (run 19); -0.4 ps at SS, +6.0 ps at FF (run 21) | runs 17, 19 and 21 |
| setup and hold, routed and extracted, before the ECO | met | setup -59.3 ps (TNS -753 ps) at SS, hold -6.0 ps at FF (run 17); -26.7 ps (TNS -323.0 ps) at SS, hold -7.5 ps at FF from scan_in[0] with scan_en free (run 21) | runs 17 and 21, flow's report |
| setup and hold after the ECO | met | setup +3.0 ps at SS, hold -6.0 ps at FF (210 SLVT swaps, no wire changed, run 18); setup -6.1 ps at str_out_data[9] by the flow (155 swaps, run 19), met in sign-off; setup +10.1 ps at SS, hold -7.5 ps at FF as before the ECO (131 swaps, run 21) | runs 18, 19 and 21, flow's report |
| router violations | none | 4,055 (run 15), 4,179 (run 17), 4,074 (run 19) after three bounded iterations; 4 after five (run 21) | runs 15, 17, 19 and 21 |
| routing check | clean | 3,678 violations in 29 rules and 328 shorts (run 18), 3,632 in 20 rules and 323 shorts (run 19), 3 end-of-line keep-out on M2 and 1 short (run 22) | sign-off routing, runs 18, 19 and 22 |
| LVS | clean | 204 shorts and no open (runs 17 and 18), 189 shorts and no open (run 19), 1 short and no open (runs 21 and 22) | sign-off lvs, runs 17, 18, 19, 21 and 22 |
| DRC | no class beyond a stock block's | 36 markers in 4 such rules (runs 17 and 18), 35 in the same 4 (run 19), M4 and V4, in 105 sampled windows; none (runs 21 and 22) | sign-off drc, runs 17, 18, 19, 21 and 22 |
| setup at SS, sign-off | met | +3.0 ps inside, -1.0 ps at str_out_data[34] (1 of 196 outputs) on run 18; met, outputs included, on run 19; +10.1 ps on run 22 | sign-off slack, runs 18, 19 and 22 |
| hold, sign-off | met | -6.0 ps at FF in both modes (7 line SRAM inputs), +10.8 ps at TT, +20.4 ps at SS (run 18); -6.1 ps at FF (16 scan shift inputs, run 19); -2.5 ps at FF in both modes (6 scan shift inputs, run 22) | sign-off slack, runs 18, 19 and 22 |
| slew, sign-off | at most 0.32 ns | 8 pins over at SS (worst 0.354 ns), none at TT or FF (run 18); 14 at SS (worst 0.406 ns) and 9 at FF (run 19); none at any corner (run 22) | sign-off electrical, runs 18, 19 and 22 |
| clock slew, sign-off | at most 60 ps at TT | 60 of 18,729 clock pins over (worst 93.8 ps) on run 18, 58 (worst 99.8 ps) on run 19, 8 (worst 68.2 ps) on run 22 | sign-off clocks, runs 18, 19 and 22 |
| static IR drop | 2% per rail | 1.59% on VDD, 1.56% on VSS (static, ideal supplies on the M9 pins) on run 19; 1.58% and 1.56% on run 22 | sign-off ir, runs 18, 19 and 22 |
| power | | 39.7 mW, of which 29.9 mW is the SRAMs' stated figures (an estimate), on run 19; 40.17 mW on run 22 | sign-off power, runs 18, 19 and 22 |
| starting utilization | 54% | 54.00% | runs/10 |
| utilization after routing | | 56.51% (cells, taps and macros over the core) on run 19, 56.77% on run 22 | scripts/checks/vt_share.tcl, runs 19 and 22 |
| outline | 1:1.6 | die 179.388 x 287.010 um (51,486 um2, 1:1.60), kept fixed from the freeze | runs/10 |
| stream twin pins | every west pin on its east twin's track and layer | 113 of 113 | runs 18, 19 and 22 |
| scan shift through every chain | passes | 9 chains, 18,729 flip-flops, 2,396 shift cycles | runs 18, 19 and 22 (views netlist) |
| clock insertion, skew | at most 350 ps, 80 ps | 389.3 ps, 144.4 ps at SS (325.8 and 122.7 ps at TT, 293.4 and 115.6 ps at FF) on run 18; 377.5 ps, 117.3 ps at SS (309.2 and 98.8 ps at TT, 275.0 and 89.8 ps at FF) on run 19; 348.1 ps, 131.3 ps at SS (286.1 and 110.9 ps at TT, 257.5 and 103.7 ps at FF) on runs 21 and 22 | scripts/checks/clock_tree.tcl, runs 18, 19 and 22 |
| SLVT share | at most 25% | 0.90% (1,538 of 171,705 cells, fill left out), no RVT (run 19); 0.88% (1,517 of 172,240 cells, no RVT, runs 21 and 22) | scripts/checks/vt_share.tcl, runs 19 and 22 |
| Liberty models against flat timing | within 10 ps | 750 port checks at each of SS, TT and FF, none apart by more than 10 ps, with the early models for hold | scripts/checks/model_vs_flat.py, runs 18 and 19 (worst 0.8 ps), run 22 (worst 0.7 ps) |
| two abutted instances, models against flat | within 10 ps | 113 crossing bits, largest difference +6.0 ps; flat slack 398.2 ps, 342.7 ps with 5% OCV (run 18); +6.2 ps and 340.5 ps with OCV (run 19); +6.0 ps and 394.2 ps with OCV (runs 21 and 22) | scripts/checks/pair_timing.py, runs 18, 19 and 22 |

The open items, with their reasons, are in signoff/pending and runs/.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog of the lane, one module per file; `mip_lane.sv` is the top |
| sim/ | behavioural models of the two SRAM macros that the kit ships without one |
| tb/ | the self-checking testbench and its reference package |
| model/ | the bit-exact reference model in Python and the vector generator |
| tests/cases/ | vectors that the model writes for the testbench |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | ORFS synthesis settings and the Tcl stages after it |
| scripts/ | the floorplan check, the project's own checks and the layout picture |
| signoff/ | the sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, algorithm, units, design review |
| runs/ | the run table and a record of each run that decided something |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus
Verilog 13, KLayout, Python 3.11 and the ASAP7 platform of ORFS. Sign-off is the machine's `signoff` command,
configured in signoff/mip_lane.toml; only its verdict SIGNOFF PASS signs the design off. The project does not
wrap or repeat its checks.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-check, sign-off's lock, design and bench checks, the coverage check (from the RTL
freeze on), the mutant check, the flow through placement and scan stitching with its constraint, placement and
supply checks and the floorplan check, and sign-off's early check on the stitched database, then prints a count
of passed and failed steps. It takes about an hour on four cores, most of it in synthesis, scan insertion and the
mutant check (about 13 minutes).

Other targets: `make synth`, `floorplan`, `scan`, `pdn`, `place`, `stitch`, `cts`, `groute`, `route`, `final`,
`eco` and `views` build the stages into build/, each redone when the content of its inputs changes. `make checks` runs the
project's own checks on the hand-off database (build/eco/mip_lane.odb), the views' netlist and the views' SPEF,
and builds nothing first. `make signoff` builds everything to the ECO's GDS and the views, then runs the sign-off
command and those checks, and fails while any of them fails. build/ should be a link to a cache folder outside
the checkout. Run 22 ran it in one go from a clean clone with an empty build folder: 1 h 56 min to the views, 1 h
20 min for the command and 22 minutes for the checks on 15 cores and 47 GB with a 40 GB swap file (runs/22). Note that
`make -n signoff` starts the sign-off command, because the recipe line also calls make for the checks.

The ECO runs in two openroad sessions. flow/eco.tcl chooses LVT cells to swap for their SLVT twins (setup at SS,
then the drivers of nets over the slew limit, with a hold guard) and lists them in build/eco/swaps.tsv.
flow/eco_apply.tcl makes the swaps on a fresh copy of the routed database, and scripts/checks/def_swap_only.py
fails the stage unless the new DEF differs from the routed DEF by those swaps alone. Swaps to RVT twins for hold
are written but switched off (`rvt_hold_swaps` in flow/eco.tcl), because RVT is outside the agreed Vt set.

A check can be run on another stage by naming its inputs (`CHECK_DB`, `CHECK_NETLIST`, `CHECK_SPEF`, `CHAIN_PLAN`),
for example the clock check on the clock tree stage with parasitics estimated from placement:

    make check-clock CHECK_DB=build/cts/mip_lane.odb CHECK_SPEF=

## Hand-off views

`make views` writes the views of the ECO's database into build/views, each Liberty corner in an openroad session of
its own:

| file | contents |
| --- | --- |
| mip_lane.lef | abstract, with the supply pins on M8 and M9 |
| mip_lane.v | netlist without fill and taps |
| mip_lane.sdc | the block's constraints as the flow read them |
| mip_lane_SS.lib, _TT.lib, _FF.lib | timing models with late clock-to-output arcs, for setup |
| mip_lane_SS_early.lib, _TT_early.lib, _FF_early.lib | the same models with early clock-to-output arcs, for hold |
| mip_lane_SS.spef, _TT.spef, _FF.spef | extracted parasitics (the kit has one set of rules) |

A Liberty arc holds one delay table, so the SoC reads each corner's pair as `read_liberty -max mip_lane_SS.lib`
and `read_liberty -min mip_lane_SS_early.lib`. With the late model alone, output hold was up to 26 ps optimistic
(runs/17).
