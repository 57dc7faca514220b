# Melkite-MIP search lane

`mip_lane` is the matrix-weighted intra prediction (MIP) search lane of a 4K VVC encoder. For each 10-bit luma
CU of 4x4 to 8x8 it predicts every requested MIP candidate, codes the residual with the standard's DCT-II,
quantizer, dequantizer and inverse transform, reconstructs it bit-exactly, and reports the candidate with the
lowest SSE + lambda x rate cost. It is one hard macro on ASAP7 at 1.06 GHz with six SRAMs. Eight copies abut in a
row and pass the job stream from west to east.

<img src="doc/images/routed.png" width="220" alt="Routed lane">

The picture is the routed lane of run 35 after its ECO, with the SRAMs on the side edges, as the ECO stage draws
it (build/eco/reports/eco_layout.png). scripts/layout_picture.tcl draws the placement coloured by unit
(doc/images/placement.png, run 14).

## Status

The design is **not signed off**. Run 35 laid out the RTL of 77a03a6 with the flow of commit 379a394 (`make
signoff` in a clone, runs/35), and the later commits change documents and records only. Sign-off gave
SIGNOFF FAIL, with 26 checks passing and slack and electrical failing. Slack fails on one hold endpoint at FF,
and electrical fails only on the pending row for slew that run 34 needed: every pin of run 35 is within the slew limit, so signoff/pending no longer has that
row and lists the hold miss instead. Every figure below is run 35's unless another run is named. On 379a394
`.ci/run` passed all 9 of its steps in a fresh clone with an empty HOME.

W = 4 is the laid-out width. Only the testbench builds W = 8 and W = 2, and `make synth-width` synthesizes W = 8,
which has nine SRAMs and reached only +4.0 ps at SS before placement (doc/design_review.rst, J1 and J2).

Setup is met at every corner in both modes (+10.1 ps at SS), slew is within 0.32 ns on every pin, the rtl check
passes, and so do sign-off's clocks check (clock slew 45.0 ps at worst), the project's model, pair, scan, twin pin
and four-state reset checks and the floorplan check (54.39% utilization at the floorplan). Clock insertion is
within 350 ps at every corner (345.4 ps at SS). These items stay open, each listed in signoff/pending or below:

* hold at FF in both modes, -0.9 ps at 1 of 37,226 endpoints (u_control.store_operation to
  u_control.store_read_valid), which the flow's repair left after routing and the ECO, with no enabled hold fix,
  does not reach (slack). Hold is met at TT and SS.
* clock skew 124.0 ps at SS, 100.3 ps at TT and 93.0 ps at FF against 80 ps in the project's clock check, more than
  run 24's 111.3 ps. The registers span 62.3 ps at SS, and the SRAM clock pins lead them by the flow's hold lead
  (design review D1), with the CTU store's SRAM pin earliest at 221.4 ps (runs/35).
* sign-off's mutant check passes (28 of 30, 17 of 20) with five survivors: 18 (the matrix clock gate held open),
  26 (u_weights1 chip enable stuck at 1), 95 (`position + W == 4` stuck at 1 in the inverse transform's short
  column path), 98 and 99 (terms of the row DCT's and the control port's clock enables). `make bench-idle` fails
  on RTL copies with the changes of 18, 26, 98 and 99 and passes on the RTL, and `make check-equal` proves 95
  equivalent at W = 4. Sign-off's bench can't take the binds that `idle_power` needs, so its check still lists them.

The cell count stays about three times the requirements' estimate, and the design review's clock schedule
findings (G1 to G11) are open.

| target | specification | run 35 |
| --- | --- | --- |
| 8x8 CU of 16 candidates | at most 256 cycles | 256 cycles |
| candidate latency | at most 120 cycles | 116 cycles |
| W = 8: 8x8 job spacing, candidate spacing, latency | 128, 8, at most 80 cycles | 128, 8, 79 cycles (78 at y = 0), `make bench-widths` on 1ac5231 |
| W = 2: candidate latency | at most 200 cycles | 172 cycles, `make bench-widths` on 1ac5231 |
| CTU writes under late aborts | none dropped | none dropped, `abort_rule` at W = 2, 4, 8 and `make ctu-bench` on 1ac5231 |
| bench | every run passes | 16 of 16 in sign-off's bench check, 24 of 24 on the synthesized and final netlists |
| mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 (sign-off), survivors answered by `make bench-idle` and `make check-equal` |
| RTL coverage | 90% of lines and of branches | 99.61% and 99.63% |
| four-state reset simulation | no unknown control output | none unknown in 51 samples, on the RTL flattened by Yosys |
| cells | about 52,000 (the requirements' estimate) | 161,880 after synthesis, about three times the estimate |
| outline | 1:1.6, die at most 51,487 um2 | 179.388 x 287.010 um, 51,486 um2 |
| utilization | 54% at the floorplan | 54.39% at the floorplan, 57.95% after routing |
| setup at SS | met | +10.1 ps |
| hold | met | -0.9 ps at FF (missed, 1 of 37,226 endpoints), +12.5 ps at TT, +19.1 ps at SS |
| slew | at most 0.32 ns | met, worst 0.2959 ns at SS |
| clock slew at TT | at most 60 ps | 45.0 ps at worst |
| clock insertion | at most 350 ps | 345.4 ps at SS, 284.5 ps at TT, 258.6 ps at FF (project check) |
| clock skew | at most 80 ps | 124.0 ps at SS, 100.3 ps at TT, 93.0 ps at FF (project check, missed) |
| global route overflow | none | none |
| router violations | none | none |
| routing check | clean | clean |
| LVS | clean | clean |
| DRC | no class beyond a stock block's | none |
| rtl check | the final netlist matches the RTL | passes |
| equivalence | passes | passes |
| static IR drop | at most 2% per rail | 1.58% on the worse rail |
| power | | 40.94 mW, with the SRAMs at their stated figures (an estimate) |
| SLVT share | at most 25% | 1.17%, no RVT |
| stream twin pins | every west pin on its east twin's layer and track | 113 of 113 |
| scan shift | passes through every chain | 9 chains, 18,298 flip-flops |
| Liberty models against flat timing | within 10 ps | worst 0.6 ps in 750 port checks a corner |
| two abutted instances, models against flat | within 10 ps | +7.8 ps at u_a/str_out_data[38], flat slack 388.5 ps with 5% OCV |

runs/README.rst gives the figures of earlier runs. Two trial changes of the clock tree stage stay in runs/ as
patches, outside the build and CI, since no run kept them: runs/24_clock_trial.patch applies to the flow of
2e3d56e and runs/27_clock_pads.patch to that of 82f5c6b. The ECO that the hand-off database went through is the
flow's own ECO stage (flow/eco.tcl, flow/eco_apply.tcl) and runs in every full run.

## Hand-off views

`make views` writes the views of the ECO's database into build/views, each Liberty corner in an openroad session
of its own. `make eco` writes the GDS (build/eco/mip_lane.gds), in which the SRAMs are empty cells because the
kit has no layout for them. doc/integration.rst says which view to use for what.

| file | contents |
| --- | --- |
| mip_lane.lef | abstract, with the supply pins on M8 and M9 and M7 obstructed only at the grid's straps (flow of a4bf4ce on) |
| mip_lane.v | netlist without fill and taps |
| mip_lane.sdc | the block's constraints in mode `func`, as the flow read them |
| mip_lane_SS.lib, _TT.lib, _FF.lib | timing models with late clock-to-output arcs, for setup |
| mip_lane_SS_early.lib, _TT_early.lib, _FF_early.lib | the same models with early clock-to-output arcs, for hold |
| mip_lane_SS.spef, _TT.spef, _FF.spef | extracted parasitics (the kit has one set of rules) |

A Liberty arc holds one delay table, so the SoC reads each corner as a pair, for example `read_liberty -max
mip_lane_SS.lib` and `read_liberty -min mip_lane_SS_early.lib`.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-check, sign-off's lock, design and bench checks, the testbench at the other residual
widths and the CTU store's unit testbench, the idle power run (`make bench-idle`), the coverage and mutant checks, the flow through placement and scan stitching with its constraint,
placement, supply and floorplan checks, and sign-off's early check on the stitched database. It then prints a
count of passed and failed steps. The steps run side by side, with the early check after the flow, and took 17
minutes on 15 cores beside another flow run, 15 of them for the flow and its checks and 2 for the early check.

`make ctu-bench` runs the CTU store's unit testbench (tb/ctu_memory_tb.sv) with Verilator on three seeds,
against a reference store copied at each read's JOB beat.

`make bench-idle` runs the testbench's `idle_power` run at W = 4 with checks bound into the clock gate cell and
the SRAM macros: no unit clock gate may open and no SRAM chip enable may be high in idle windows. `make
check-equal` proves with Yosys that mutant 95's change leaves the inverse transform equivalent at W = 4.

`make bench-widths` builds the testbench with Verilator at W = 8 and W = 2 (build/bench-w8, build/bench-w2), runs
the rate, latency and abort rule tests and the candidate store read-back (`store_readback`) there, and fails unless
every run ends in BENCH PASS. It takes about 2 minutes on 3 cores.

`make synth-width WIDTH=8` synthesizes the lane at another residual width into build/synth_w8 and prints its
cell count and its setup at SS, unplaced and with ideal clocks, as synthesized and after repair (about 10 minutes at W = 8).
No other width is laid out, since the floorplan holds only the six SRAMs of W = 4.

`make synth`, `floorplan`, `scan`, `pdn`, `place`, `stitch`, `cts`, `groute`, `route`, `final`, `eco` and `views`
build the stages into build/, each redone when the content of its inputs changes. build/ should be a link to a
cache folder outside the checkout. `make checks` runs the project's own checks on the hand-off database
(build/eco/mip_lane.odb), the views' netlist and the views' SPEF, and builds nothing first. A check can be run on
another stage by naming its inputs (`CHECK_DB`, `CHECK_NETLIST`, `CHECK_SPEF`, `CHAIN_PLAN`), for example the
clock check on the clock tree stage with parasitics estimated from placement:

    make check-clock CHECK_DB=build/cts/mip_lane.odb CHECK_SPEF=

`make signoff` builds everything to the ECO's GDS and the views, runs the sign-off command and then the project's
checks, and fails while any of them fails. On run 32 it took 4 h 19 min on 15 cores. Note that `make -n signoff`
starts the sign-off command, because the recipe line also calls make for the checks.

Detailed routing needs about 48 GB of memory (48.9 GB at its peak on runs 34 and 35), so on a 47 GB machine add a swap
file first, as runs 22, 24 and 32 did with 40 GB (as root: `fallocate -l 40G /swapfile`, `chmod 600 /swapfile`, `mkswap
/swapfile`, `swapon /swapfile`). Without it the route stage stops at once with a plain message, since
scripts/check_memory.sh wants 50 GB of memory and swap together. The router's memory grows with the routed design
and not with its threads (runs/14, runs/24).

The ECO runs in two openroad sessions. flow/eco.tcl chooses LVT cells to swap for their SLVT twins, for setup at
SS and then for the drivers of nets over the slew limit, with a hold guard, and lists them in
build/eco/swaps.tsv. flow/eco_apply.tcl makes the swaps on a fresh copy of the routed database, and
scripts/checks/def_swap_only.py fails the stage unless the new DEF differs from the routed DEF by those swaps
alone. Swaps to RVT twins for hold are written but switched off (`rvt_hold_swaps` in flow/eco.tcl), because RVT
is outside the agreed Vt set.

## Tools

Sign-off is the machine's `signoff` command, configured in signoff/mip_lane.toml. It is required, and only its
verdict SIGNOFF PASS signs the design off. The project does not wrap or repeat its checks. The flow also needs
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout,
Python 3.11 and the ASAP7 kit of ORFS in `$FLOW_HOME/platforms/asap7`.

## Repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog of the lane, one module per file, with `mip_lane.sv` as the top |
| sim/ | behavioural models of the two SRAM macros that the kit ships without one |
| tb/ | the self-checking testbench and its reference package, built at W = 4 by sign-off and at W = 8 and 2 by `make bench-widths` |
| model/ | the bit-exact reference model in Python and the vector generator |
| tests/cases/ | vectors that the model writes for the testbench |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | ORFS synthesis settings and the Tcl stages after it |
| scripts/ | the floorplan check, the project's own checks, the testbench build at other widths, reports and the layout picture |
| signoff/ | the sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, algorithm, units, integration, design review |
| runs/ | the run table and a record of each run that decided something |
