Melkite-MIP lane specification
==============================

The lane ``mip_lane`` scores matrix-weighted intra prediction (MIP) candidates for 10-bit luma coding units (CUs)
of 4x4, 4x8, 8x4 and 8x8. For each job it predicts every requested candidate, codes the residual with a 4- or
8-point DCT-II and a scalar quantizer, reconstructs it exactly as a VVC decoder would, and reports the candidate
with the lowest rate-distortion cost. It is one hard macro on ASAP7 at 1.06 GHz. The SoC places eight identical
instances abutted in a row, so the macro forwards the stream from its west edge to its east edge.

The ports, stream beats, registers and reset behaviour are in doc/interface.rst, the arithmetic in
doc/algorithm.rst and the signals between the units in doc/units.rst. doc/integration.rst gives what the SoC
needs to place, connect and time the macro.

Build parameter and size
------------------------

The residual-path width ``RESIDUAL_WIDTH`` (W) is the number of samples or coefficients that the residual path
handles each cycle. W must divide the 16 samples of the smallest CU, so it can be 2, 4 or 8. The lane is built
with W = 4, the planned width. An 8x8 CU of 16 candidates takes 1,024 / W cycles, so W = 2 would need 512 cycles
against the goal of 256, and W = 4 is the smallest width that meets both the rate and the 120-cycle latency goal.
All figures below are for W = 4.

W barely moves the size in this structure. The first synthesis gave 196,272, 207,424 and 232,596 cells at W = 2, 4
and 8 (runs/01), since the DCT cores were fully parallel whatever W was. W = 8 now also has two more matrix lanes,
two more weight memories and a second candidate store macro (doc/units.rst, Sizes that follow W), which have not
been synthesized. The requirements estimated about 52,000 cells, and the lane synthesizes to 157,984 cells (run 22),
about three times the estimate. The plan now takes the measured size as the lane's size, and the README keeps the
miss against the estimate. Without buffers and ties, sign-off's size check counted 147,093 cells on the frozen RTL
(run 14).

.. list-table:: Cells and flip-flops by unit after synthesis
   :header-rows: 1

   * - unit
     - instance
     - cells
     - flip-flops
   * - inverse transform
     - ``u_inverse``
     - 50,557
     - 5,324
   * - forward transform
     - ``u_forward``
     - 37,985
     - 3,577
   * - job intake
     - ``u_intake``
     - 19,761
     - 4,108
   * - quantizer
     - ``u_quantizer``
     - 12,748
     - 701
   * - matrix
     - ``u_matrix``
     - 11,691
     - 1,093
   * - cost
     - ``u_cost``
     - 6,411
     - 692
   * - CTU memory
     - ``u_ctu_memory``
     - 4,571
     - 1,068
   * - candidate store
     - ``u_store``
     - 4,129
     - 775
   * - upsamplers
     - ``u_upsample_forward``, ``u_upsample_recon``
     - 4,430
     - 288
   * - stream port, line memory, boundary, control port, reset synchronizers and the 14 clock gates
     - flattened into the top
     - 5,701
     - 1,103
   * - total
     -
     - 157,984
     - 18,729

scripts/reports/unit_cells.py counted these on a synthesis at commit 8473707, whose RTL (b407851) and synthesis
settings are run 22's. Its total is run 22's 157,984 cells, and its flip-flops are the 18,729 of run 22's scan
chains. The packed arrays of commit f33865a have not been counted. Synthesis flattens the small units into the top,
where only their flip-flops keep the unit's name. Of the 1,103, the boundary unit has 410, the control port 392, the
line memory 178, the stream port 117 and the reset synchronizers 6. Their other 4,584 cells are counted together.
The two transforms are the largest units, because each of their four DCT cores holds four carry-save trees.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - mode ``func``
     - mode ``shift``
   * - core
     - ``core_clk``
     - 943 ps (1.06 GHz)
     - 10 ns
   * - configuration
     - ``cfg_clk``
     - 4 ns (250 MHz), asynchronous to core
     - 10 ns, asynchronous to core

In shift mode the tester drives both clocks at 100 MHz with ``scan_en`` high. The nine scan chains never mix the
domains, so no lockup latch is needed. Timing uses 28 ps of setup and 8 ps of hold uncertainty and 5% OCV derates
on cells and nets. The SRAM views exist only at the typical corner, so the SRAM cells get 10% derates, and every
figure that rests on them is an estimate.

Each domain has its own active-low reset input, which passes a two-flop synchronizer inside its domain and then
resets flip-flops synchronously. The kit's scan flip-flops have no asynchronous reset, so no functional
flip-flop uses one. Datapath flip-flops have no reset. Every valid, acknowledge and credit flip-flop has one and
sits on the ungated clock. A synchronous reset needs clock edges, so every unit's clock gate is held open while its
domain's reset is asserted. The edge from which transfers are taken after a reset is given in doc/interface.rst.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - work at W = 4
   * - stream port
     - ``stream_port``
     - forward register and beat decode
   * - job intake
     - ``job_intake``
     - four job slots with their originals and references, ORIG matching, candidate scheduling
   * - neighbour memories
     - ``line_memory``, ``ctu_memory``
     - LINE and CTU writes, reference reads, the CTU store's word map
   * - boundary
     - ``boundary_unit``
     - reference substitution and the reduced boundary
   * - matrix
     - ``matrix_unit``
     - two 8-tap dot-product lanes, offset, shift and clip, two reduced samples a cycle
   * - upsampler
     - ``upsampler`` (two instances)
     - transposition, horizontal then vertical interpolation, W samples a cycle
   * - forward transform
     - ``forward_transform``
     - residual, row DCT, transpose, column DCT
   * - quantizer
     - ``quantizer``
     - four multipliers, offset 171/512, levels and rate lookup
   * - inverse transform
     - ``inverse_transform``
     - dequantization, column and row inverse DCT with the standard's clipping, reconstruction
   * - cost
     - ``cost_unit``
     - SSE, rate sum, lambda product, best compare-and-update, results, credits and aborts
   * - candidate store
     - ``candidate_store``
     - levels and reconstruction of candidates in flight and of each slot's best
   * - control
     - ``control_port``
     - ``cfg_clk`` handshake, crossing, register file, weight loads

SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_*``, ``clock_gate`` and ``sync_cell``. One
clock gate serves each unit in the RTL, with its test enable tied to ``scan_en``. The layout copies the gates of
the largest units (see Clock tree).

Pipeline and rates
------------------

An 8x8 candidate moves through the residual path at W samples a cycle, so a new one starts every 64 / W = 16
cycles and the 16 candidates of an 8x8 CU take 1,024 / W = 256 cycles. Smaller CUs use the same issue slot and
leave idle cycles behind them. Each 2-D transform needs a whole block before its second pass, so each transpose
buffer alternates its write and read direction between blocks. The inverse transform takes the forward column
order unchanged, so only the two transposes and the final row drain add a whole block of latency. The prediction
travels as the 4x4 reduced block (160 bits) and is interpolated again at reconstruction by a second upsampler,
which costs an upsampler but saves a 64-sample delay line for every candidate in flight.

The latency limit is 40 + 320 / W = 120 cycles for a one-candidate 8x8 job (doc/interface.rst defines how it
is counted). The plan splits it as follows.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - stream register, intake and the last of eight ORIG beats
     - 10
   * - reference read and boundary, overlapped with the ORIG beats
     - 0
   * - matrix (8 cycles of products and the pipeline)
     - 12
   * - forward rows and first transpose
     - 16
   * - column DCT, quantization and dequantization
     - 8
   * - inverse columns and second transpose
     - 16
   * - inverse rows (the final drain)
     - 16
   * - reconstruction, SSE and cost
     - 10
   * - total, leaving 30 cycles for pipeline registers
     - 88

The bench's ``candidate_latency`` measured 114 cycles after the pipelining pass for 943 ps (runs/04) and 116
cycles after the third timing pass (runs/07). The matrix took 15 cycles instead of 12, and the residual path took
81 cycles from the reduced block to the last reconstructed group instead of the 56 that the table allows, because
each DCT lane and the upsampler needed extra register stages at 943 ps.

Three whole blocks of 64 / W cycles and the line time of four DCT cores scale with W, and the rest does not, so
below W = 8 the latency is 60 + 224 / W cycles: 172 at W = 2 against a limit of 200, and 116 at W = 4. At W = 8
that would be 88 against 80, because the matrix unit's 8 steps are as long as a block there. The matrix unit
therefore has four lanes at W = 8, and four registers that only hold a line at W < 8 are left out
(doc/units.rst), which gives 79 cycles, and 78 for y = 0.

The next job's first candidate follows the previous job's last one with no gap while the slots hold enough work.
With S slots, k candidates a job, B = 64 / W cycles an issue and T cycles from a job's last issue to its result, a
job's slot is freed T cycles after its last issue, and the job that then takes the slot needs about 22 cycles to
arrive and be ready. T depends on the CU size, 94, 102, 95 and 103 cycles for 4x4, 4x8, 8x4 and 8x8 at W = 4.
The other S - 1 slots keep the path busy for Bk(S - 1) cycles, plus the B of the last issue,
so the lane runs without gaps while Bk(S - 1) + B >= T + 22. With S = 4, every job of three or more candidates runs
at the full rate at W = 4, of two or more at W = 2 (T up to 159) and of four or more at W = 8
(T up to 66).

Cost width
----------

The largest SSE of an 8x8 CU is 64 * 1023^2 = 66,977,856. The largest rate is 64 * 255 = 16,320, and
(65535 * 16,320) >> 8 = 4,177,856. The sum, 71,155,712, is below 2^27 = 134,217,728, so ``dec_cost`` has 27 bits
and its all-ones value marks an aborted job.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - ``u_weights0``, ``u_weights1``
     - fakeram7_128x64
     - 2,048 MIP weights, eight 7-bit weights a word, one memory for each matrix lane. At W = 8 two more memories
       hold each lane's odd words
   * - ``u_line0``, ``u_line1``
     - fakeram_256x128
     - the line above the CTU row for a 3,840-wide picture, one 8-sample group (80 bits) a word, bank = bit 0 of
       the group index, 240 words each
   * - ``u_ctu``
     - fakeram_256x64
     - the CTU's row above and column left, four samples (40 bits) a word, 64 words kept in any of the first
       128 rows through ``ctu_memory``'s word map, so that a write never waits for a read
   * - ``u_cand``
     - fakeram7_64x256
     - levels and reconstruction, eight buffers of eight words. At W = 8 a second macro holds the ninth buffer

The standard's weight tables are loaded through the control port and are not part of the design. The kit has no
model for fakeram7_128x64 and fakeram7_64x256, so sim/ holds our own.

Timing budgets
--------------

Stream. Lane k's east half and lane k+1's west half form one register-to-register path of 943 - 28 = 915 ps.
Each lane assumes that its neighbour's half takes 330 ps, so each half must itself fit 330 ps. The constraints
therefore set 613 ps (943 - 330) of input and output delay on the stream ports, which the specification's limits
allow. Each half keeps about 300 ps for about 58 um of wire, a flip-flop, the port buffer and the derates.

Decision interface. After 615 ps of external delay and 28 ps of uncertainty, 300 ps remain for clock-to-output
(81 ps for SDFHx1 at SS with derate), the port buffer and the wire to the south edge, or for the wire and setup on
the way in. Every decision output is driven by a buffer at its pin, fed by its flip-flop within a few microns, and
every decision input drives one buffer at its pin and then a flip-flop. The clock tree must place these flip-flops
within sign-off's port-register window of the mean arrival.

Control and scan. 1.8 ns of a 4 ns or 10 ns period leaves more than 2 ns inside the macro. Every control input is
captured and every control output driven by ``cfg_clk`` flip-flops, so these budgets are all on ``cfg_clk``.

Clock tree
----------

The core clock enters at the middle of the north edge. The RTL has one ``clock_gate`` for each unit, with its test
enable on ``scan_en`` and held open while its domain is in reset. After placement the flow copies every gate that
drives more than 700 registers, each copy on the same CLK, ENA and SE nets and placed at the centre of its share of
the registers, so the netlist has 32 gates where the RTL has 14 (intake 6, inverse transform 8, forward transform
5, CTU memory 2, matrix unit 2). The tool's tree builder then runs from the north pin, leaves more than 45 ps
early are padded with a clock buffer, and each SRAM clock pin gets a buffer of its own on a free-running tree net,
about 30 ps at FF ahead of the earliest register that launches the SRAM's inputs. The insertion delay at SS must
stay at or under 350 ps, with at most 80 ps of skew, the SRAM clock pins counted. Both are measured by
scripts/checks/clock_tree.tcl on the extracted database.

.. list-table::
   :header-rows: 1

   * - part
     - plan estimate at SS (ps)
     - measured at SS (ps)
   * - port buffer
     - 25
     - 58 at the first clock buffer
   * - trunk to the centre, about 95 um
     - 60
     - 107 to 113, trunk not built
   * - distribution to the unit gates
     - 60
     - gate clock pins at 176 to 251 with the builder
   * - clock gate
     - 40
     - about 35
   * - subtree to the flip-flops
     - 120
     - about 140, three levels under 700 registers
   * - total
     - 305
     - 339.7 at the latest register, routed and extracted (280.6 at the earliest register)

The measured column comes from placement parasitics on run 21's clock tree stage and the trunk trial in runs/21,
except the total, which scripts/checks/clock_tree.tcl read on run 24's ECO database (280.6 ps at TT, 252.7 ps at
FF). The skew there is 111.3 ps at SS, over the limit. The registers span 59.1 ps, and the SRAM clock pins lead
the earliest register that launches their inputs by 39.5 to 62.4 ps at SS. Run 22 read 348.1 ps of insertion and
131.3 ps of skew at SS.

A planned trunk of three SLVT BUFx24 reached the centre at 112.7 ps, and unbuffered wires of up to 100 um from
the centre cost 50 to 100 ps more, so the builder reaches the gates no later than the trunk does and is kept.
With one gate a unit, the job intake's 4,009 registers sat four buffer levels below their gate and the builder
delayed every other branch to match, which gave 377.5 ps of insertion and 117.3 ps of skew on the routed lane of
run 19. The port registers on the west, east and south edges hang on leaves within sign-off's port-register window
of the mean arrival. The configuration clock serves only the north band.

Floorplan
---------

The outline is 1:1.6, width to height, at 54% starting utilization. Utilization is counted at the floorplan as
standard cells with scan flip-flops swapped in, taps and macros, over the core, before any repair buffer. The
macros total 5,790 um2. With the plan's 5,700 um2 of cells and 420 um2 more for scan flip-flops the core would
have come to about 118 x 190 um. The measured size set the outline instead. It was sized at the RTL freeze and
is fixed from then on, so that every later netlist keeps the abutment and the pin positions. The die is 179.388 x
287.010 um (51,486 um2) and the core 177.228 x 284.850 um, which cells with scan flip-flops, taps and macros fill
to 54.00% at the floorplan (runs/10). The side columns below therefore leave a gap of about 100 um between the
weight SRAMs and the lowest macros, which is ordinary core area.

Data flows from north to south. The top band, about 14 um tall, holds the stream pins on both side edges (the 113
pins alternate between M4 and M6, two tracks apart on each layer, and take about 7 um), the stream register at
mid-width, the control port under its pins, and the job intake. Below it the two line banks stand flush with the
west and east edges, pins facing inward, with the boundary unit between them. The weight SRAMs sit under the line
banks on either edge with the matrix unit between them. The forward transform and quantizer fill the middle of the
core, with the inverse transform under them. The candidate store stands on the east edge in the lowest third, next
to reconstruction, and the CTU memory on the west edge. The cost unit and the result, abort and credit flip-flops
sit on the south edge, each within a few microns of the buffer at its decision pin.

.. list-table:: Side columns (heights in um)
   :header-rows: 1

   * - column
     - contents
     - sum
   * - west
     - top band 14, halo 4, u_line0 84, halo 4, u_weights0 21.6, halo 4, u_ctu 42, halo 4
     - 177.6
   * - east
     - top band 14, halo 4, u_line1 84, halo 4, u_weights1 21.6, halo 4, u_cand 46.8, halo 4
     - 182.4

Both fit the planned core height of 190 um. The channels between macros get soft blockages.

Signals use M1 to M6. M7 stays free for SoC routes, except for the via landings of the power stacks, which stand in
a few columns. The LEF written today still obstructs M7 over the whole macro (see doc/integration.rst). The grid has
M1 and M2 rails, M5 and M6 straps, and M8 straps that run edge to edge so that they join across abutted instances,
with M9 straps above. The M8 and M9 straps are the block's supply pins. The static IR drop is at most 2% per rail,
with 2 mW for each SRAM. The SoC's grid above the row has its own share of the drop, since the drops of the two
levels add.

Verification
------------

A bit-exact reference model (model/mip_model.py) follows doc/algorithm.rst and generates the test vectors in
tests/cases/. The self-checking testbench (tb/) is written from doc/interface.rst and doc/algorithm.rst and has
twelve runs, among them the sustained workload that measures the rate and gives the activity for power, and the
latency run. Built with ``RESIDUAL_WIDTH`` defined (``make bench-widths``), it also runs at W = 8 and W = 2,
checks the rate, candidate spacing and latency that those widths give, and reads the candidate store back under
full-rate traffic. The machine's ``signoff`` command, configured in signoff/, is the sign-off. The project's own
scripts cover the scan shift through every chain, a four-state reset simulation, the stream twin pins, flat timing
across abutted instances, the Liberty models against flat extracted timing, clock insertion and skew, SLVT share
and utilization.
