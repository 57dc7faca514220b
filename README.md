# Melkite-MIP search lane

`mip_lane` is the matrix-weighted intra prediction (MIP) search lane of a 4K VVC encoder. For each 10-bit luma
CU of 4x4 to 8x8 it predicts every requested MIP candidate, codes the residual with the standard's DCT-II,
quantizer, dequantizer and inverse transform, reconstructs it bit-exactly, and reports the candidate with the
lowest SSE + lambda x rate cost. It is one hard macro on ASAP7 at 1.06 GHz with six SRAMs, and eight copies abut
in a row, passing the job stream from west to east.

<img src="doc/images/placement.png" width="220" alt="Placed lane, coloured by unit">

The picture is the placement of the frozen RTL after the clock tree and global routing (runs/14), coloured by
unit, with the SRAMs on the side edges. It is written by scripts/layout_picture.tcl.

## Status

The design is **not signed off**, and the lane is **not yet routed**: detailed routing of the frozen RTL was
started and had not finished when this commit landed. Its first iteration left 43,715 violations and took 48 GB
(runs/14). The RTL is **frozen** at commit 2856d71 (runs/README.rst gives the outline and the
rules from freeze on).

What is closed:

* the specification, interface, algorithm and unit documents, and the design review with its changes review;
  finding C2 (CTU queue overflow under an abort storm) is fixed and tested;
* the bit-exact reference model and its vectors;
* the RTL, which passes all twelve testbench runs and the four-state reset check, and meets the rate (256 cycles
  for an 8x8 CU) and the latency (116 of 120 cycles), with sign-off's coverage and mutant bars;
* constraints for both modes, which sign-off's early check passes on the placed database;
* the flow through synthesis, floorplan, scan, power grid, placement, stitching, the clock tree and global
  routing. Placed setup at SS is -5.0 ps (run 10), within the goal of about 5% of the period, and global routing
  ends with no overflow and -20.1 ps of setup at SS after repair (run 14);
* the project's scan shift, twin-pin and SLVT checks, which pass on the stitched and clock-tree databases and were
  each seen to fail on a bad input (run 13).

What is open:

* Detailed routing, the GDS, the ECO, the views and the full sign-off run. Detailed routing ran out of the
  machine's 47 GB and was killed (runs/14). Its memory grows with the design, not the thread count, so it was
  restarted on 8 threads with a swap file on the machine. The 43,715 violations of its first iteration point to
  a routability problem that the DRC report of the next pass must locate. The Liberty model and pair checks have
  not run, since they need the views.
* Clock insertion and skew. The SLVT tree reaches the core_clk port registers at 337 to 401 ps at SS, inside
  sign-off's window around their mean, but all sinks span 175 to 409 ps against the specification's 350 ps of
  insertion and 80 ps of skew (runs 11, 13 and 14). The plan's trunk and balanced gate tree are not built.
* Size. The lane synthesizes to 158,993 cells (147,093 without buffers and ties) against a planned 52,000.
  Sign-off's size check passes under the limits file's 104,000 planned cells, which signoff/pending lists as a
  misstatement of the 52,000 estimate.
* Review findings C4 (store buffers without margin) and C5 (store reads against a refilling slot), and the SoC
  rule for late aborts that C2's fix leaves (doc/interface.rst).
* Seven mutants survive (runs/09). None of them is visible at the ports in the specification's terms.
* The output scan_out[5] in mode func is the worst setup path after repair (-18.7 ps at global route), because
  core chain 5 ends far from its pin. Stitching now ends every chain on the flip-flop nearest its scan output
  (commit after run 14), which is not in run 14's database.

Figures come from commit dd0b3d1 (run 10) for placement and from the routing stages of commit 692d772 (run 14)
unless a row names another run.

| target | specification | measured | run |
| --- | --- | --- | --- |
| 8x8 CU of 16 candidates | at most 256 cycles | 256 cycles | bench `workload` |
| candidate latency | at most 120 cycles | 116 cycles | bench `latency` |
| bench runs | all pass | 12 of 12 | sign-off bench check |
| mutants | 26 of 30 and 14 of 20 caught | 26 of 30 and 17 of 20, seven survivors listed | runs/09, runs/README.rst |
| RTL coverage | 90% lines and branches | 99.6% lines, 99.6% branches | runs/README.rst (freeze) |
| bench on the synthesized netlist | all runs pass | 12 of 12 from three random starts and all ones | sign-off gatesim check, files.synth of run 14 |
| four-state reset simulation | no unknown control output | none unknown (str_out_valid, dec_valid, cfg_ack, scan_out) | scripts/checks/reset_x.sh |
| cells | about 52,000 planned (the limits say 104,000) | 158,993 after synthesis, 147,093 without buffers and ties | runs/10, signoff/pending |
| core clock at SS, placed | 943 ps | WNS -5.0 ps, TNS -70.5 ps | runs/10 |
| setup and hold after the tree | met | setup -27.0 ps at SS, hold +5.0 ps at FF | runs/14 |
| setup and hold at global route | met | setup -20.1 ps at SS, hold +2.3 ps at FF, after repair | runs/14 |
| global route overflow | none | 0 | runs/14 |
| starting utilization | 54% | 54.00% | runs/10 |
| outline | 1:1.6 | die 179.388 x 287.010 um (51,486 um2, 1:1.60) | runs/10 |
| stream twin pins | every west pin on its east twin's track and layer | 113 of 113 | runs/13 |
| scan shift through every chain | passes | 9 chains, 18,704 flip-flops | runs/13 |
| clock insertion, skew | at most 350 ps, 80 ps | 402.7 ps, 96.7 ps at SS (run 11's tree) | runs/13 |
| core_clk port registers | within sign-off's window | 337.4 to 401.1 ps at SS | runs/14 |
| SLVT share | at most 25% | 0.8% after repair at global route | runs/14 |
| static IR drop | 2% per rail | not measured | |
| Liberty models against flat timing | within 10 ps | not built | |
| two abutted instances, models against flat | match | not built | |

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
