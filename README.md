# Melkite-MIP search lane

`mip_lane` is the matrix-weighted intra prediction (MIP) search lane of a 4K VVC encoder. For each 10-bit luma
CU of 4x4 to 8x8 it predicts every requested MIP candidate, codes the residual with the standard's DCT-II,
quantizer, dequantizer and inverse transform, reconstructs it bit-exactly, and reports the candidate with the
lowest SSE + lambda x rate cost. It is one hard macro on ASAP7 at 1.06 GHz with six SRAMs, and eight copies abut
in a row, passing the job stream from west to east.

<img src="doc/images/routed.png" width="220" alt="Routed lane">

The picture is the routed lane of run 15 (frozen RTL, before the ECO), with the SRAMs on the side edges. It is
written by the final stage. scripts/layout_picture.tcl draws the placement coloured by unit
(doc/images/placement.png, run 14).

## Status

The design is **not signed off**. The frozen RTL (2856d71) has been routed, streamed to GDS and run through the
sign-off command in both modes, in a full run on the routed database (run 15). That run had reported 21 of its
checks when this commit landed. Crossings, macros, routing, power, ir, clocks, sdc, constrained, exceptions,
levels, goals, faults and record had not reported, so the run has no verdict and runs/signoff.csv was not written. Every check that had failed stands in signoff/pending with its figure. The routed database still has 4,055 router violations,
because detailed routing was bounded to three iterations to fit the 49 GB and two hours that one pass of the
router takes on this design. The ECO stage repaired timing on that database, but its routing was paused for the
sign-off run and had not finished when this commit landed, so the sign-off run, the views and the project's
checks are of the routed database before the ECO (`-D stage=final`, `VIEW_STAGE=final`).

After the sign-off run, the second review's cases were taken in (doc/design_review.rst, S1 to S6, K1 to K8, run
16). Four were already handled by the design, and each now has a bench test. Two were fixed in the control port:
idle-only accesses are refused at once while jobs are held, and an access acknowledged before a core reset is
never repeated. This RTL change after the freeze has passed the bench, coverage, mutants, the four-state reset
check and the flow through placement and stitching with the frozen outline, but it has **not** been through
layout. The routed database and every layout figure below are of the frozen RTL.

What is closed:

* the specification, interface, algorithm and unit documents, and the design review with its changes review,
  second review and control-port review;
* the bit-exact reference model and its vectors;
* the RTL, which passes all twelve bench runs (eighteen tests) and the four-state reset check, and meets the rate
  (256 cycles for an 8x8 CU) and the latency (116 of 120 cycles), with sign-off's coverage and mutant bars;
* constraints for both modes, and the control port's crossings listed for sign-off;
* the flow from synthesis to a routed GDS, the ECO stage as a script, and the views (Liberty at SS, TT and FF,
  each in its own session, LEF, netlist, SPEF and SDC).

What is open:

* The sign-off misses of run 15, each in signoff/pending: 193 LVS shorts and 45 DRC markers left by the bounded
  detailed routing, setup at SS (-37.9 ps inside, -18.8 ps at str_out_data[63]), 101 pins over the slew limit,
  and the rtl check, which pairs the registers of unpacked arrays wrongly because synthesis renames them. The
  ECO's routing, its GDS and a sign-off run on it are not done.
* The Liberty models' output hold arcs, up to 25.7 ps more optimistic than flat timing (scripts/checks/
  model_vs_flat.py, run 15).
* The RTL after the freeze (run 16) has not been through the clock tree or routing.
* Clock insertion and skew. The plan's trunk and balanced gate tree are not built, and the routed tree has 369.8 ps of insertion and 129.0 ps of skew at SS against 350 and 80 ps (run 15). The SRAM clocks are the earliest sinks by design.
* Size. The lane synthesizes to 158,993 cells (147,093 without buffers and ties) against a planned 52,000.
  Sign-off's size check passes under the limits file's 104,000 planned cells, which signoff/pending lists as a
  misstatement of the 52,000 estimate.
* Review findings C4 and C5, and K6 to K8 of the control-port review.
* Six mutants survive (run 16). None of them is visible at the ports in the specification's terms.

Layout figures come from run 15: the frozen RTL, the flow of commit 0b342de and the sign-off configuration of commit bd04296. The RTL after the freeze is run 16.

| target | specification | measured | run |
| --- | --- | --- | --- |
| 8x8 CU of 16 candidates | at most 256 cycles | 256 cycles | bench `workload` |
| candidate latency | at most 120 cycles | 116 cycles | bench `latency` |
| bench runs | all pass | 12 of 12 on the frozen RTL (run 15), 12 of 12 holding 18 tests on the RTL after the freeze (run 16) | sign-off bench check |
| mutants | 26 of 30 and 14 of 20 caught | 26 of 30 and 17 of 20 on the frozen RTL, 27 of 30 and 17 of 20 after the change, six survivors listed | runs 15 and 16 |
| RTL coverage | 90% lines and branches | 99.6% lines, 99.6% branches | runs 15 and 16 |
| bench on the synthesized and final netlists | all runs pass | 24 of 24 (both netlists, three random starts and all ones) | sign-off gatesim, run 15 |
| four-state reset simulation | no unknown control output | none unknown after the change; Icarus 13 cannot compile the frozen RTL | scripts/checks/reset_x.sh, run 16 |
| cells | about 52,000 planned (the limits say 104,000) | 158,993 after synthesis, 147,093 without buffers and ties | runs/10, signoff/pending |
| core clock at SS, placed | 943 ps | WNS -5.0 ps, TNS -70.5 ps | runs 10 and 15 |
| setup and hold after the tree | met | setup -45.6 ps at SS, hold -7.7 ps at FF | run 15 |
| setup and hold at global route | met | setup -24.9 ps at SS, hold +2.0 ps at FF, after repair | run 15 |
| global route overflow | none | 0 | run 15 |
| setup and hold, routed and extracted | met | setup -37.9 ps (TNS -1,025 ps) at SS, hold -8.8 ps at FF, flow's own report before the ECO | run 15 |
| router violations | none | 4,055 after three bounded iterations | run 15 |
| LVS | clean | 193 shorts | sign-off lvs, run 15 |
| DRC | no class beyond a stock block's | 45 markers in 7 such rules (M4, M5, V3, V4) in 105 sampled windows | sign-off drc, run 15 |
| starting utilization | 54% | 54.00% | runs/10 |
| utilization after routing | | 56.65% (cells, taps and macros over the core) | scripts/checks/vt_share.tcl, run 15 |
| outline | 1:1.6 | die 179.388 x 287.010 um (51,486 um2, 1:1.60), kept fixed from the freeze | runs/10 |
| stream twin pins | every west pin on its east twin's track and layer | 113 of 113 | run 15 |
| scan shift through every chain | passes | 9 chains, 18,726 flip-flops, 2,396 shift cycles | run 15 (views netlist) |
| clock insertion, skew | at most 350 ps, 80 ps | 369.8 ps, 129.0 ps at SS (308.0 and 111.3 ps at TT, 277.6 and 103.6 ps at FF) | run 15 |
| core_clk port registers | within sign-off's window | 337.4 to 395.2 ps at SS after the tree | run 15 |
| SLVT share | at most 25% | 0.79% | run 15 |
| static IR drop | 2% per rail | not reported when this commit landed | sign-off ir, run 15 |
| Liberty models against flat timing | within 10 ps | input paths and output setup within 1 ps; output hold up to 25.7 ps apart at SS (19.8 TT, 16.2 FF), the model optimistic | scripts/checks/model_vs_flat.py, run 15 |
| two abutted instances, models against flat | within 10 ps | 113 crossing bits, largest difference +6.9 ps; flat slack 383.6 ps, 327.6 ps with 5% OCV | scripts/checks/pair_timing.py, run 15 |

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
command and those checks. build/ should be a link to a cache folder outside the checkout.

A check can be run on another stage by naming its inputs (`CHECK_DB`, `CHECK_NETLIST`, `CHECK_SPEF`, `CHAIN_PLAN`),
for example the clock check on the clock tree stage with parasitics estimated from placement:

    make check-clock CHECK_DB=build/cts/mip_lane.odb CHECK_SPEF=
