# Melkite-MIP search lane

`mip_lane` is the matrix-weighted intra prediction (MIP) search lane of a 4K VVC encoder. For each 10-bit luma
CU of 4x4 to 8x8 it predicts every requested MIP candidate, codes the residual with the standard's DCT-II,
quantizer, dequantizer and inverse transform, reconstructs it bit-exactly, and reports the candidate with the
lowest SSE + lambda x rate cost. It is one hard macro on ASAP7 at 1.06 GHz with six SRAMs. Eight copies abut in a
row and pass the job stream from west to east.

<img src="doc/images/routed.png" width="220" alt="Routed lane">

The picture is the routed lane of run 24 after its ECO, with the SRAMs on the side edges, as the ECO stage draws
it (build/eco/reports/eco_layout.png). scripts/layout_picture.tcl draws the placement coloured by unit
(doc/images/placement.png, run 14).

## Status

The design is **not signed off**, and the RTL at the head of main has not been laid out. Since the last full
run (run 24, RTL f33865a, SIGNOFF FAIL) the RTL has changed in three ways:

* The CTU store keeps its 64 words in any free row of its SRAM through a word map, so a CTU write never waits
  for a reference read and no stream makes the lane drop one (`STATUS.neighbour_overflow` now reads 0). The
  operation queue that it replaces overflowed when several late-aborted jobs shared the same free cycles.
* `RESIDUAL_WIDTH` reaches every unit, and every size that follows from the issue rate (candidate store buffers,
  queues, the STORE window) is derived from it. Before, the intake issued every 16 cycles at every width.
* At W = 8 the matrix unit has four lanes and two more weight memories, the candidate store a second macro, and
  four line registers are left out, so the candidate latency is 79 cycles against 80 (88 before).

W = 4, the laid-out width, keeps its cycle behaviour: 256 cycles per 8x8 job of 16 candidates and a latency of 116
in sign-off's bench check, with 16 of 16 runs passing. Run 31 ran `make signoff` on the word map's RTL (before the
width changes) and stopped in the global route stage at the stage's own clock leaf slew check, with 18 clock pins
over 50 ps at SS after the leaf splits (runs/31). The map put 425 flip-flops in the north-west corner beside the
stream inputs, and the clock tree stage's setup WNS at SS went from -11.7 ps (run 30) to -57.0 ps. Run 30, on the
RTL of run 24, passed global route with the fix of b47efb0 and was stopped at detailed routing (runs/30).

Every figure in the table below is run 24's, on the old RTL, unless another run is named.

These items stay open, each with its row in signoff/pending:

* the layout of the current RTL, which stops in global route on clock leaf slew (runs/31, row mip_lane:routing)
* clock skew in the project's check, 111.3 ps at SS against 80 ps, with the insertion met (the registers span
  59.1 ps at SS and the SRAM clock pins lead them by up to 52 ps). Padding the early registers at global route
  (runs/27) reached 67.6 ps on the global route estimate (83.1 ps with the clock gate enable launchers left
  alone), at the cost of 2,509 more hold buffers at the clock tree stage, and was not routed.
* clock slew at TT, 3 of 18,730 clock pins over 60 ps, the worst at 66.1 ps
* hold at FF, -9.6 ps from scan_in[5] to the first flip-flop of chain 5 (2 endpoints, -2.5 ps at TT), which the
  flow did not see because it read the SDC's port budgets before its parasitics
* the pair check, +33.0 ps on run 24's views. Its cause was the check's own stitching, and the fixed check
  (55bf88b) reads +8.0 ps and passes on the same views (runs/24), but no full run has run it yet.

Run 24 also missed output setup at SS by 2.4 ps at str_out_data[35] (6 of 196 outputs), for the same reason. The
ECO of commit 8efded9 reads the SDC after the SPEF, and run again on run 24's routed database it met setup with
+7.1 ps in sign-off's slack check (runs/24), so that item has no pending row.

Beyond the pending rows, the cell count stays about three times the requirements' estimate (162,871 after
synthesis of run 31's RTL against about 52,000), and the design review's clock schedule findings (G1 to G11) are open.

The LEF of run 24's views still obstructs M7 whole. The flow at the head of main cuts that obstruction to the
grid's 12 straps and leaves 96.44% of M7 free (runs/24), but no full run has written it yet.

| target | specification | run 24 |
| --- | --- | --- |
| 8x8 CU of 16 candidates | at most 256 cycles | 256 cycles |
| candidate latency | at most 120 cycles | 116 cycles |
| W = 8: 8x8 job spacing, candidate spacing, latency | 128, 8, at most 80 cycles | 128, 8, 79 cycles (78 at y = 0), `make bench-widths` on 1ac5231 |
| W = 2: candidate latency | at most 200 cycles | 172 cycles, `make bench-widths` on 1ac5231 |
| CTU writes under late aborts | none dropped | none dropped, `abort_rule` at W = 2, 4, 8 and `make ctu-bench` on 1ac5231 |
| bench | every run passes | 16 of 16 in sign-off's bench check, 24 of 24 on the synthesized and final netlists |
| mutants caught | 26 of 30 and 14 of 20 | pass (28 of 30 and 17 of 20 with the bench of run 23) |
| RTL coverage | 90% of lines and of branches | pass (99.61% and 99.63% with the bench of run 23) |
| four-state reset simulation | no unknown control output | none unknown |
| cells | about 52,000 (the requirements' estimate) | about 158,000 after synthesis, about three times the estimate |
| outline | 1:1.6, die at most 51,487 um2 | 179.388 x 287.010 um, 51,486 um2 |
| utilization | 54% at the floorplan | 57.06% after routing |
| setup at SS | met | -2.4 ps at 6 outputs in sign-off, inside met |
| hold | met | -9.6 ps at FF on 2 scan input paths |
| slew | at most 0.32 ns | no pin over at any corner |
| clock slew at TT | at most 60 ps | 3 of 18,730 clock pins over, worst 66.1 ps |
| clock insertion | at most 350 ps | 339.7 ps at SS, 280.6 ps at TT, 252.7 ps at FF |
| clock skew | at most 80 ps | 111.3 ps at SS, 96.1 ps at TT, 90.1 ps at FF |
| global route overflow | none | none |
| router violations | none | none, in 7 iterations |
| routing check | clean | clean, no open net, no wire above M6 |
| LVS | clean | clean |
| DRC | no class beyond a stock block's | none |
| rtl check | the final netlist matches the RTL | passes, 55 of 57,693 points on random cycles |
| equivalence | passes | passes |
| static IR drop | at most 2% per rail | 1.59% on VDD, 1.56% on VSS |
| power | | 40.49 mW, with the SRAMs at their stated figures (an estimate) |
| SLVT share | at most 25% | 0.78%, no RVT |
| stream twin pins | every west pin on its east twin's layer and track | 113 of 113 |
| scan shift | passes through every chain | 9 chains, 18,730 flip-flops |
| Liberty models against flat timing | within 10 ps | worst 0.6 ps in 750 port checks a corner |
| two abutted instances, models against flat | within 10 ps | +33.0 ps at u_a/str_out_valid, flat slack 352.8 ps with 5% OCV |

runs/README.rst gives the figures of earlier runs.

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
checks, and fails while any of them fails. On run 24 it took 3 h 50 min on 15 cores. Note that `make -n signoff`
starts the sign-off command, because the recipe line also calls make for the checks.

Detailed routing needs about 48 GB of memory (48.8 GB at its peak on run 24), so on a 47 GB machine add a swap
file first, as runs 22 and 24 did with 40 GB (as root: `fallocate -l 40G /swapfile`, `chmod 600 /swapfile`, `mkswap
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
