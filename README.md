# Melkite-MIP search lane

`mip_lane` is the matrix-weighted intra prediction (MIP) search lane of a 4K VVC encoder. For each 10-bit luma
CU of 4x4 to 8x8 it predicts every requested MIP candidate, codes the residual with the standard's DCT-II,
quantizer, dequantizer and inverse transform, reconstructs it bit-exactly, and reports the candidate with the
lowest SSE + lambda x rate cost. It is one hard macro on ASAP7 at 1.06 GHz with six SRAMs, and eight copies abut
in a row, passing the job stream from west to east.

<img src="doc/images/placement.png" width="220" alt="Placed lane, coloured by unit">

The picture is the placement of run 04 (runs/04_pipelining_pass.rst), coloured by unit, with the SRAMs on the
side edges.

## Status

The design is **not signed off**, and it is not yet routed. The RTL, the testbench, the reference model, the
constraints and the flow up to placement exist and run. The lane synthesizes to about three times the planned
cell count, and its placement still misses the 943 ps clock. Two pipelining passes have taken the placed WNS from
-1108.5 ps to -361.8 ps (run 04), and the second pass is being placed. Scripts for scan stitching, the clock tree,
routing, the final database and the hand-off views are written but have not yet produced a routed lane. Unless a
row names another run, the figures come from commit f3abd4b.

| target | specification | measured | run |
| --- | --- | --- | --- |
| 8x8 CU of 16 candidates | at most 256 cycles | 256 cycles | bench `workload` |
| candidate latency | at most 120 cycles | 115 cycles | bench `latency` |
| bench runs | all pass | 11 of 12; `small_masks` misses the two-candidate job rate by one cycle (33 against 32) | runs/04, signoff/pending |
| mutants | 85% and 70% caught | 93% (28 of 30) and 95% (19 of 20) at commit 1f23a6b | runs/02 |
| RTL coverage | 90% lines and branches | 99.5% lines, 99.5% branches at commit 1f23a6b | sign-off coverage check |
| four-state reset simulation | no unknown control output | none unknown (str_out_valid, dec_valid, cfg_ack, scan_out) | scripts/checks/reset_x.sh |
| cells | about 52,000 planned (the limits say 104,000) | 159,584 after synthesis | runs/04, signoff/pending |
| core clock at SS, placed | 943 ps | WNS -361.8 ps, TNS -164 ns | runs/04 |
| starting utilization | 54% | 54.00% | runs/04 |
| outline | 1:1.6 | die 178.0 x 284.9 um (1:1.60) | runs/04 |
| stream twin pins | every west pin on its east twin's track and layer | 113 of 113 on the floorplan | scripts/checks/twin_pins.tcl |
| constraints (sign-off early check) | clean | lock, placement, exceptions, constrained and sdc pass | runs/04 |
| clock insertion, skew | 350 ps, 80 ps | no clock tree yet | |
| SLVT share | at most 25% | 0% (no repair yet) | scripts/checks/vt_share.tcl |
| setup and hold in both modes, SS and FF | met | not measured after a clock tree | |
| static IR drop | 2% per rail | not measured | |
| Liberty models against flat timing | within 10 ps | not built yet | |
| two abutted instances, models against flat | match | not built yet | |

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

It runs the model's self-check, sign-off's lock, design and bench checks, the mutant check, the flow through
placement with its constraint, placement and supply checks and the floorplan check, and sign-off's early check on
the placed database, then prints a count of passed and failed steps.

Other targets: `make synth`, `floorplan`, `scan`, `pdn`, `place` build the stages into build/, each redone when the
content of its inputs changes. `make checks` runs the project's own checks on the final database. build/ should be
a link to a cache folder outside the checkout.
