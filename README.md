# Melkite-MIP search lane

`mip_lane` is the matrix-weighted intra prediction (MIP) search lane of a 4K VVC encoder. For each 10-bit luma
CU of 4x4 to 8x8 it predicts every requested MIP candidate, codes the residual with the standard's DCT-II,
quantizer, dequantizer and inverse transform, reconstructs it bit-exactly, and reports the candidate with the
lowest SSE + lambda x rate cost. It is one hard macro on ASAP7 at 1.06 GHz with six SRAMs. Eight copies abut in a
row and pass the job stream from west to east.

<img src="doc/images/routed.png" width="220" alt="Routed lane">

The picture is the routed lane of run 33 after its ECO, with the SRAMs on the side edges, as the ECO stage draws
it (build/eco/reports/eco_layout.png). scripts/layout_picture.tcl draws the placement coloured by unit
(doc/images/placement.png, run 14).

## Status

The design is **not signed off**. Run 33 laid out the RTL and flow of commit ecdb543 (`make signoff` in a clone).
Of the later commits, 86f0903 moves the stream forward register's placement box and has not been laid out, and
the rest change documents and records only. Sign-off gave SIGNOFF FAIL: 26 checks pass, and slack and electrical fail. Every figure below is run 33's unless another run is
named (runs/33). On ecdb543 `.ci/run` passed 7 of its 8 steps in a fresh clone with an empty HOME, and failed the flow step
on the floorplan check (see below).

W = 4 is the laid-out width. Only the testbench builds W = 8 and W = 2, and `make synth-width` synthesizes W = 8,
which has nine SRAMs and reached only +4.0 ps at SS before placement (doc/design_review.rst, J1 and J2).

Setup and hold are met at every corner in both modes (+10.2 ps at SS, +5.7 ps of hold at FF), the rtl check
passes, and so do sign-off's clocks check (clock slew at TT 48.6 ps at worst), the model check and the pair check.
slack fails only because the pending rows for hold and output setup had nothing left to cover, so both rows are
removed. The project's four-state reset check simulates the RTL after Yosys has flattened it into plain Verilog,
which Icarus 13 compiles, and finds no unknown control output after reset on ecdb543 or 77a03a6. These items stay
open, each listed in signoff/pending or below:

* slew at FF in both modes, 15 pins over 0.32 ns, worst 0.3263 ns at scan enable pins of the inverse transform's
  transpose buffer (electrical).
* clock insertion 354.4 ps at SS against 350 ps in the project's clock check (288.2 ps at TT, 256.8 ps at FF),
  and skew 142.5 ps at SS, 115.9 ps at TT and 104.3 ps at FF against 80 ps, with u_cand's SRAM clock pin the
  earliest sink.
* the floorplan check fails on utilization: 55.11% at the floorplan against the requirements' 54% +/- 1, with the
  outline fixed at its area limit. On ecdb543 it also failed on 22 control port buffers that the placer pushed
  more than 5 um from their pins, out of the stream forward register's box. Commit 86f0903 moves the box 12 um
  east, and the check on its placement then misses only the utilization. That placement has not been laid out:
  the hand-off database is run 33's, at ecdb543.
* sign-off's mutant check passes (29 of 30, 17 of 20), and four mutants survive: 26 (u_weights1 chip enable stuck
  at 1), 95 (`position + W == 4` stuck at 1 in the inverse transform's short column path), 98 and 99 (terms of the
  transpose and control clock enables). On 820708a, `make bench-idle` fails on RTL copies with the changes of 26,
  98 and 99 (and of 18, the matrix clock gate held open) and passes on the RTL, and `make check-equal` proves 95
  equivalent at W = 4. Sign-off's own check (`--only mutants --out build/signoff/mutants` on 820708a) can't take the bench's
  binds, so it still lists 18, 26, 95, 98 and 99 as survivors, with 28 of 30 and 17 of 20 caught.

The cell count stays about three times the requirements' estimate, and the design review's clock schedule
findings (G1 to G11) are open.

| target | specification | run 33 |
| --- | --- | --- |
| 8x8 CU of 16 candidates | at most 256 cycles | 256 cycles |
| candidate latency | at most 120 cycles | 116 cycles |
| W = 8: 8x8 job spacing, candidate spacing, latency | 128, 8, at most 80 cycles | 128, 8, 79 cycles (78 at y = 0), `make bench-widths` on 1ac5231 |
| W = 2: candidate latency | at most 200 cycles | 172 cycles, `make bench-widths` on 1ac5231 |
| CTU writes under late aborts | none dropped | none dropped, `abort_rule` at W = 2, 4, 8 and `make ctu-bench` on 1ac5231 |
| bench | every run passes | 16 of 16 in sign-off's bench check, 24 of 24 on the synthesized and final netlists |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20 (`.ci/run` on ecdb543, and sign-off) |
| RTL coverage | 90% of lines and of branches | 99.61% and 99.63% |
| four-state reset simulation | no unknown control output | none unknown in 51 samples, on the RTL flattened by Yosys |
| cells | about 52,000 (the requirements' estimate) | 164,594 after synthesis, about three times the estimate |
| outline | 1:1.6, die at most 51,487 um2 | 179.388 x 287.010 um, 51,486 um2 |
| utilization | 54% at the floorplan | 55.11% at the floorplan (missed), 58.06% after routing |
| setup at SS | met | +10.2 ps |
| hold | met | +5.7 ps at FF, +19.0 ps at TT, +26.1 ps at SS |
| slew | at most 0.32 ns | 15 pins over at FF, worst 0.3263 ns |
| clock slew at TT | at most 60 ps | 48.6 ps at worst |
| clock insertion | at most 350 ps | 354.4 ps at SS, 288.2 ps at TT, 256.8 ps at FF (project check) |
| clock skew | at most 80 ps | 142.5 ps at SS, 115.9 ps at TT, 104.3 ps at FF (project check) |
| global route overflow | none | none |
| router violations | none | none |
| routing check | clean | clean |
| LVS | clean | clean |
| DRC | no class beyond a stock block's | none |
| rtl check | the final netlist matches the RTL | passes |
| equivalence | passes | passes |
| static IR drop | at most 2% per rail | 1.58% on the worse rail |
| power | | 41.04 mW, with the SRAMs at their stated figures (an estimate) |
| SLVT share | at most 25% | 0.96%, no RVT |
| stream twin pins | every west pin on its east twin's layer and track | 113 of 113 |
| scan shift | passes through every chain | 9 chains, 18,778 flip-flops |
| Liberty models against flat timing | within 10 ps | worst 0.8 ps in 750 port checks a corner |
| two abutted instances, models against flat | within 10 ps | +7.1 ps at u_a/str_out_data[25], flat slack 408.6 ps with 5% OCV |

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
widths and the CTU store's unit testbench, the coverage and mutant checks, the flow through placement and scan stitching with its constraint,
placement, supply and floorplan checks, and sign-off's early check on the stitched database. It then prints a
count of passed and failed steps. The steps run side by side, with the early check after the flow, and took 17
minutes on 15 cores beside another flow run, 15 of them for the flow and its checks and 2 for the early check.

`make ctu-bench` runs the CTU store's unit testbench (tb/ctu_memory_tb.sv) with Verilator on three seeds,
against a reference store copied at each read's JOB beat.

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

Detailed routing needs about 48 GB of memory (48.7 GB at its peak on run 33), so on a 47 GB machine add a swap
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
