Units and their interfaces
==========================

The lane is one module per unit under the top ``mip_lane``. This document fixes the signals between the units,
so that each can be built and tested on its own. The external behaviour is in doc/interface.rst and the arithmetic
in doc/algorithm.rst.

Conventions
-----------

Every unit of the core domain has these inputs:

* ``clk``, the ungated ``core_clk``. Valid, acknowledge, credit and other control flip-flops use it and have a
  synchronous reset.
* ``gated_clk``, the output of the unit's own clock gate. Datapath flip-flops use it and have no reset.
* ``rst``, the synchronized core reset, active high, synchronous.

Every unit has an output ``clock_enable``. The top feeds it to the unit's ``clock_gate``, which also opens while
``rst`` is high and while ``scan_en`` is high. ``clock_enable`` must be high in every cycle at whose end a
datapath flip-flop of the unit has to load, and it is normally the OR of the unit's input valid and its pipeline
valids. No flip-flop has an asynchronous reset.

Units that depend on the residual-path width have the parameter ``RESIDUAL_WIDTH`` (W), default 4, which the top
passes down, and the sizes that follow from W are derived under Sizes that follow W. A group is W consecutive
samples or coefficients, and its element k sits at bits
``[B*k + B-1 : B*k]`` of the bus for elements of B bits. Samples are 10-bit unsigned. Coefficients, levels and
dequantized values are 16-bit two's complement.

The candidate descriptor ``candidate_t`` (rtl/mip_pkg.sv) travels with every candidate. It holds the job slot, the
job's generation (an 8-bit number counted over accepted jobs), the candidate number c, the CU size, the QpY and
``last``, which marks the job's last candidate. A stream of groups carries ``*_valid``, ``*_candidate``, ``*_first``
and ``*_last`` (first and last group of the candidate) with its data. Candidates never overtake each other anywhere
in the pipeline.

Flat buses for the four job slots put slot s at ``[s*N + N-1 : s*N]`` for a field of N bits.

Instances
---------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock gate
   * - ``u_stream``
     - ``stream_port``
     - ``u_gate_stream``
   * - ``u_intake``
     - ``job_intake``
     - ``u_gate_intake``
   * - ``u_line_memory``
     - ``line_memory``
     - ``u_gate_line``
   * - ``u_ctu_memory``
     - ``ctu_memory``
     - ``u_gate_ctu``
   * - ``u_boundary``
     - ``boundary_unit``
     - ``u_gate_boundary``
   * - ``u_matrix``
     - ``matrix_unit``
     - ``u_gate_matrix``
   * - ``u_upsample_forward``, ``u_upsample_recon``
     - ``upsampler``
     - ``u_gate_upsample_forward``, ``u_gate_upsample_recon``
   * - ``u_forward``
     - ``forward_transform``
     - ``u_gate_forward``
   * - ``u_quantizer``
     - ``quantizer``
     - ``u_gate_quantizer``
   * - ``u_inverse``
     - ``inverse_transform``
     - ``u_gate_inverse``
   * - ``u_cost``
     - ``cost_unit``
     - ``u_gate_cost``
   * - ``u_store``
     - ``candidate_store``
     - ``u_gate_store``
   * - ``u_control``
     - ``control_port``
     - ``u_gate_control`` (core side only, the ``cfg_clk`` side is not gated)
   * - ``u_weights0``, ``u_weights1``, and at W = 8 ``weight_banks.u_weights2``, ``weight_banks.u_weights3``
     - ``sram_weights`` (fakeram7_128x64 inside, instance ``u_macro``)
     - 
   * - ``u_line0``, ``u_line1``
     - ``sram_line`` (fakeram_256x128)
     - 
   * - ``u_ctu``
     - ``sram_ctu`` (fakeram_256x64)
     - 
   * - ``u_cand``
     - ``sram_cand`` (fakeram7_64x256 as ``u_macro``, and at W = 8 a second as ``banks.bank[1].u_macro``)
     - 
   * - ``u_core_reset``, ``u_cfg_reset``, ``u_cfg_reset_core``
     - ``reset_sync``
     - 

The SRAM wrappers have the ports ``clk``, ``chip_enable``, ``write_enable``, ``address``, ``write_data`` and
``read_data``. Read data appear in the cycle after the address, and a write replaces the whole word. They use the
ungated ``core_clk``, so ``chip_enable`` is the SRAM's only power control: it is high only in cycles that read or
write, and low while the lane is idle. The testbench's ``idle_power`` run checks this, and that no unit clock gate
opens, in idle windows. ``clock_gate`` has ``clk``, ``enable``, ``hold_open``, ``test_enable`` and ``gated_clk``, and
holds the kit cell ICGx2_ASAP7_75t_L as ``u_icg``. ``sync_cell`` is a two-flop synchronizer (``clk``, ``data_in``,
``data_out``). ``reset_sync`` puts an active-low reset input through a ``sync_cell`` and gives an active-high
synchronous reset.

Stream port
-----------

.. list-table:: ``stream_port``
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``str_in_valid``, ``str_in_data[111:0]``
     - in
     - the ports
   * - ``str_out_valid``, ``str_out_data[111:0]``
     - out
     - the forward register, low valid in reset
   * - ``beat_job``, ``beat_orig``, ``beat_line``, ``beat_ctu``
     - out
     - the kind of the beat in the forward register, valid for one cycle
   * - ``beat_data[111:0]``
     - out
     - the beat in the forward register

Job intake
----------

The intake holds the four job slots, matches ORIG beats, requests the boundary references, and schedules the
candidates. A new job takes the lowest free slot and the next generation number, which the intake counts over
accepted jobs. The number must not repeat while a candidate of an earlier job of the slot is in flight. A one-bit
generation fails that when aborts free and refill a slot twice within a candidate's flight, so the number has
8 bits, more than the jobs that can be accepted in the about 100 cycles of a flight. A job issues all its
candidates before the next job starts. The next job is chosen in the cycle after the previous job's last start s,
or after its abort takes effect, as the one accepted first among the jobs whose samples and references are then
complete. A job whose last ORIG beat is on ``str_in_*`` in cycle s - 1 or later is not complete then. If no job
is complete, the first to complete is chosen. One candidate is issued every 64 / W cycles at most.

.. list-table:: ``job_intake``
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``beat_job``, ``beat_orig``, ``beat_data[111:0]``
     - in
     - from the stream port
   * - ``ctrl_enable``, ``ctrl_lane[2:0]``
     - in
     - CTRL
   * - ``read_valid``, ``read_slot[1:0]``, ``read_size[1:0]``, ``read_x[11:0]``, ``read_y[6:0]``
     - out
     - reference read for a job accepted in this cycle, to both neighbour memories
   * - ``line_result_valid``, ``line_result_slot[1:0]``, ``line_result_top[79:0]``
     - in
     - line store samples for ``refT`` (used when y = 0), two cycles after ``read_valid``
   * - ``ctu_result_valid``, ``ctu_result_slot[1:0]``, ``ctu_result_top[79:0]``, ``ctu_result_left[79:0]``
     - in
     - CTU store samples, at least three cycles after ``read_valid``
   * - ``boundary_request_valid``, ``boundary_request_slot[1:0]``, ``boundary_request_size[1:0]``,
       ``boundary_request_top_available``, ``boundary_request_left_available``, ``boundary_request_top[79:0]``,
       ``boundary_request_left[79:0]``
     - out
     - raw references of a job to the boundary unit
   * - ``boundary_valid``, ``boundary_slot[1:0]``, ``boundary_ref_top[79:0]``, ``boundary_ref_left[79:0]``,
       ``boundary_reduced_top[39:0]``, ``boundary_reduced_left[39:0]``
     - in
     - substituted and reduced references, stored in the slot
   * - ``issue_valid``, ``issue_candidate``, ``issue_reduced_top[39:0]``, ``issue_reduced_left[39:0]``
     - out
     - next candidate to the matrix unit
   * - ``slot_held[3:0]``, ``slot_tag[31:0]``, ``slot_generation[31:0]``
     - out
     - slot table, for the cost unit
   * - ``slot_original[2559:0]``, ``slot_ref_top[319:0]``, ``slot_ref_left[319:0]``
     - out
     - the slots' originals (raster order, sample n at ``[10n+9:10n]`` of the slot's 640 bits) and references
   * - ``jobs_held``
     - out
     - any slot held, for the control port's idle-only accesses and ``STATUS.busy``
   * - ``free_valid``, ``free_slot[1:0]``
     - in
     - the slot's result was presented, the slot is free from the next cycle
   * - ``end_valid``, ``end_slot[1:0]``
     - in
     - the slot's job was aborted and issues no further candidate
   * - ``slot_released[3:0]``
     - out
     - one-cycle pulse per slot, the cycle after an abort or a free of the slot, to the CTU memory
   * - ``status_slots_full``, ``status_tag_in_use``, ``status_empty_mask``, ``status_orig_unmatched``,
       ``status_orig_repeated``
     - out
     - one-cycle STATUS set pulses

Neighbour memories
------------------

``line_memory`` serves the two line banks. A LINE beat writes group g to bank ``g mod 2`` at address
``floor(g / 2)``. A reference read takes one cycle and reads both banks, so that any four-aligned run of up to
eight columns is found in one read. Since the stream brings at most one beat a cycle, reads and writes never
meet, and the result follows ``read_valid`` by exactly two cycles. Its SRAM ports are ``bank0_*`` and ``bank1_*``
with the wrapper's names.

A reference answer carries only its slot number, so a slot reused after an abort could receive the earlier
job's answer. The intake therefore counts the reference reads outstanding for each slot and keeps an answer only
when it is the slot's last outstanding one. Answers come back in request order, which makes this exact.

``ctu_memory`` serves ``u_ctu``. The store has 64 words of four samples (side s, word k is word ``32 s + k``).
We keep each word in whichever of the SRAM's first 128 rows is free and hold a map of 64 row numbers. The stream
port registers a beat, so ``beat_ctu`` comes one cycle after a CTU beat is on ``str_in_*``, and the CTU write
register and ``read_valid`` (the intake's accepted JOB beat) two cycles after their beats, never in the same cycle.
From its write register a CTU write always goes to the SRAM, into a free row, in the cycle in which the map points
the word at that row. Writes therefore never wait and are never dropped.

A reference read copies from the map the rows of the words it needs in its ``read_valid`` cycle. The write of the
CTU beat just before the JOB beat has updated the map by then, and the write of the beat just after it updates the
map a cycle later, so the read sees exactly the writes before its JOB beat. It reads its rows later, one cycle for
each word (top words only when y is not 0), in cycles without a write, oldest read first. A row stays pinned until
its read access is issued, and a pinned row is never given to a write, so a later write to the same word goes to
another row and the read still finds the old samples. With no write in the way, the first word is read in the cycle
after ``read_valid``, and the result (``ctu_result_*``) follows ``read_valid`` by three cycles and one more for each
word.

A free row always exists. The map holds 64 rows, and each of the four slots has at most one read with at most four
pinned rows, so at most 80 of the 128 rows are in use. The next free row is found a cycle ahead with a search over
the rows that are neither mapped nor pinned, leaving out the row that the current cycle's write takes. It stays
free until used, because only a write maps a row and a new read pins only mapped rows.

A read costs SRAM cycles only in cycles without a write, so a read of a job that is aborted before its turn costs
nothing, however the stream is spaced. The intake pulses ``slot_released`` for a slot in the cycle after the
slot's job is aborted or its slot is freed. The pulse drops a read of that slot that was accepted before the
pulse's cycle and has not yet had its last word captured. A read accepted in the pulse's own cycle belongs to the
slot's next job and is kept. The memory pulses ``read_dropped`` for the slot one cycle later and gives no result
for the dropped read. The intake counts a dropped read as answered (see the line memory above), so each read is
either answered or dropped, exactly once. Each read of a slot also flips the slot's epoch bit, which its word
accesses carry, so a word still in flight from a dropped read never completes the slot's next read.

For example, JOB beats for jobs A to D are on ``str_in_*`` in cycles 0 to 3, cycles 4 to 6 carry no beat, and
CTU beats follow in every cycle from 7. The reads have ``read_valid`` in cycles 2 to 5 and get the SRAM in cycles 3
to 8, six of the sixteen words they need, and then wait while the writes take every cycle from cycle 9. When A to D are aborted, their
reads are dropped and their pinned rows are free again.

The map resets word w to row w and marks rows 0 to 63 as mapped, but only while both resets are asserted
together, as at power-up. Each reset alone leaves the map, so the store keeps its contents over a core reset or a
configuration reset. The configuration reset reaches the core domain through its own synchronizer, and both
synchronizers assert at once and release on ``core_clk`` edges, so resets that are both low at power-up overlap in
the core domain even when the clock starts late. The write register and the SRAM enable have no reset, so a CTU
beat that the stream port took before a core reset still reaches the SRAM with its map update.

Boundary unit
-------------

``boundary_unit`` substitutes unavailable references and reduces both sides. Its outputs follow a request after
a fixed latency.

.. list-table:: ``boundary_unit``
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``request_valid``, ``request_slot``, ``request_size``, ``request_top_available``,
       ``request_left_available``, ``request_top[79:0]``, ``request_left[79:0]``
     - in
     - raw references of a job, from the intake
   * - ``boundary_valid``, ``boundary_slot``
     - out
     - the answer to a request
   * - ``ref_top[79:0]``, ``ref_left[79:0]``
     - out
     - substituted references
   * - ``reduced_top[39:0]``, ``reduced_left[39:0]``
     - out
     - reduced boundary, of which 4x4 uses two samples a side

Matrix unit
-----------

.. list-table:: ``matrix_unit``
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``issue_valid``, ``issue_candidate``, ``issue_reduced_top[39:0]``, ``issue_reduced_left[39:0]``
     - in
     - one candidate, at most every 64 / W cycles
   * - ``weight_read``, ``weight_address[6:0]``
     - out
     - read of all weight memories at the same address (matrix lane q computes output j = 2 * step + q, or
       4 * step + q at W = 8)
   * - ``weight_read_data0[63:0]``, ``weight_read_data1[63:0]``
     - in
     - read data of matrix lanes 0 and 1, one cycle later
   * - ``weight_read_data2[63:0]``, ``weight_read_data3[63:0]``
     - in
     - read data of the second banks at W = 8, unused otherwise
   * - ``prediction_valid``, ``prediction_candidate``, ``prediction_block[159:0]``
     - out
     - the 16 clipped predMip samples, output j at ``[10j+9:10j]``, before transposition, 15 cycles after the
       issue (10 at W = 8)

The unit has two lanes, each an 8-tap dot product, and takes 8 steps for a candidate. At W = 8 that would be a
whole block of the residual path, so it has four lanes there and takes 4 steps, and reads its first word in the
cycle it accepts the issue. Four lanes need four weight words a cycle, so at W = 8 each matrix lane's words are
split by address bit 0 over two memories. ``u_weights0`` and ``u_weights1`` hold the even words and ``u_weights2``
and ``u_weights3`` the odd ones, all read at ``weight_address[6:1]``. An 8x8 step reads words 2 * step and
2 * step + 1 of both lanes, and a 4x4 step reads word ``step`` of both lanes from the bank of its parity. The
control port's WEIGHT addresses are the same at every width.

The top gives the control port the weight memories in any cycle in which it accesses them. That happens only while
no job is held, so a matrix read that loses the memories belongs to an ended job and its result is discarded.

Upsampler
---------

``upsampler`` is a pure function with two register stages, the row selection and then the means.

.. list-table:: ``upsampler``
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``request_valid``, ``request_candidate``
     - in
     - a request, with the candidate's size and transposition
   * - ``request_block[159:0]``, ``request_ref_top[79:0]``, ``request_ref_left[79:0]``
     - in
     - the reduced block and the references
   * - ``request_first_sample[5:0]``
     - in
     - raster index of the group's first sample
   * - ``prediction[W*10-1:0]``
     - out
     - samples ``first_sample`` to ``first_sample + W - 1``, from the second edge after the request until the
       second edge after the next request
   * - ``clock_enable``
     - out
     - ``request_valid`` or the selection stage's valid

The selection stage loads on every edge of the gated clock, so ``request_valid`` reaches only the clock gate and
one register. The means stage loads only when the selection stage holds a request, which keeps the output between
requests.

Residual path
-------------

The residual path hands three streams on, one group a cycle.

.. list-table:: Residual path streams
   :header-rows: 1

   * - from
     - signals
     - order
   * - ``forward_transform``
     - ``coefficient_valid``, ``coefficient_candidate``, ``coefficient_first``, ``coefficient_last``,
       ``coefficient_data[W*16-1:0]``
     - column order, n = x * h + y
   * - ``quantizer``
     - ``level_valid``, ``level_candidate``, ``level_first``, ``level_last``, ``level_data[W*16-1:0]``,
       ``level_rate_sum[11:0]``
     - column order
   * - ``inverse_transform``
     - ``recon_valid``, ``recon_candidate``, ``recon_first``, ``recon_last``, ``recon_data[W*10-1:0]``,
       ``recon_original[W*10-1:0]``
     - raster order

``forward_transform`` takes the matrix unit's ``prediction_*`` outputs and the slot buses. It drives
``u_upsample_forward`` through ``upsample_*`` outputs named as the upsampler's ``request_*`` inputs, and reads its
``upsample_prediction``. It forms the residual in raster order, runs the row DCT, transposes and runs the column
DCT. It takes a new candidate every 64 / W cycles.

Every CU size runs on the 8x8 timetable, one line every 8 / W cycles, so a 4x4, 4x8 or 8x4 candidate leaves idle
cycles inside its streams. This keeps the in-place transposes safe when a small CU follows an 8x8 one with no gap,
because each write lands where the previous block's read has just freed a cell.

``quantizer`` turns the coefficients into levels. ``level_rate_sum`` is the sum of the group's RATE entries,
read from ``rate_table[127:0]`` (RATE[i] at ``[8i+7:8i]``).

``inverse_transform`` takes the level stream, dequantizes, runs the column inverse DCT, transposes, runs the row
inverse DCT and reconstructs. It keeps the matrix unit's ``prediction_*`` blocks in a queue in candidate order and
drives ``u_upsample_recon`` as the forward transform drives its own.

At W < 8 a row or column is assembled over several cycles, and a few registers hold it for its line time. W = 8
handles a whole line a cycle, and leaves out four registers that only add latency there: the forward row register
(the residual goes to the row DCT in the cycle it is formed), the coefficient output register (groups leave from
the column DCT's result register), the inverse row register (rows go from the transpose buffer to the row DCT) and
the residual register (reconstruction adds the row DCT's result in the cycle it appears). The first of two rows or
columns of four that share a group at W = 8 waits in a four-sample register for the second. The inverse column
register stays at W = 8, because the two columns of a CU four tall reach the inverse transform together, one line
time after a tall column would, and every size has to keep the same timetable.

Cost unit
---------

.. list-table:: ``cost_unit``
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``level_valid``, ``level_candidate``, ``level_first``, ``level_last``, ``level_rate_sum[11:0]``
     - in
     - rate of each group, from the quantizer
   * - ``recon_valid``, ``recon_candidate``, ``recon_first``, ``recon_last``, ``recon_data``, ``recon_original``
     - in
     - from the inverse transform
   * - ``lambda[15:0]``
     - in
     - LAMBDA
   * - ``slot_held[3:0]``, ``slot_tag[31:0]``, ``slot_generation[31:0]``
     - in
     - from the intake
   * - ``dec_abort``, ``dec_abort_tag[7:0]``, ``dec_credit``
     - in
     - the ports, registered here
   * - ``dec_valid``, ``dec_tag[7:0]``, ``dec_mode[4:0]``, ``dec_cost[26:0]``
     - out
     - the ports, driven from flip-flops
   * - ``decide_valid``, ``decide_slot[1:0]``, ``decide_best``
     - out
     - one pulse per judged candidate in candidate order, ``decide_best`` when it became its job's best
       (0 for a candidate of an ended or freed job)
   * - ``present_valid``, ``present_slot[1:0]``, ``present_tag[7:0]``, ``present_candidate[4:0]``,
       ``present_aborted``
     - out
     - a result is loaded into the ``dec_*`` registers in this cycle, the slot is freed
   * - ``end_valid``, ``end_slot[1:0]``
     - out
     - an abort ended the slot's job in this cycle
   * - ``status_credit_overflow``
     - out
     - STATUS set pulse

A candidate counts only while its slot is held, its generation matches the slot's and its job has not ended. The
compare-and-update of the best takes one cycle.

Candidate store
---------------

``candidate_store`` owns ``u_cand`` and its buffers, eight at W = 4. A buffer is taken when a candidate's first
level group arrives, filled with 16 levels and 24 reconstructed samples a write, and given back at the candidate's
decision unless the candidate became its job's best. A slot's best buffer is given back when the slot's next job
has its first best, or when a later candidate of the same job beats it. An assertion fires if a candidate finds no
buffer free. The store also keeps the SLOT_RESULT registers, which ``present_*`` loads and the release of the slot's
buffer clears. Control reads (``store_read_valid``, ``store_read_address``, answered by ``store_read_done`` and
``store_read_data[31:0]``) take the SRAM in a cycle when no write needs it. ``slot_result[127:0]`` gives the four
registers.

Control port
------------

``control_port`` holds the ``cfg_clk`` side (the port flip-flops and the handshake, reset by ``cfg_rst``) and the
core side (register file and accesses, reset by ``rst`` and by ``cfg_reset_core``). Its core-side outputs are
``ctrl_enable``, ``ctrl_lane[2:0]``, ``lambda[15:0]`` and ``rate_table[127:0]``. It takes ``jobs_held``,
``status_set[6:0]`` (the STATUS bits' set pulses in bit order) and ``slot_result[127:0]``. For weights it drives
``weight_access``, ``weight_write``, ``weight_lane``, ``weight_address[6:0]`` and ``weight_write_data[63:0]`` and
reads ``weight_read_data0`` and ``weight_read_data1`` a cycle later, which at W = 8 the top takes from the bank
of the word's bit 0. For the store it drives ``store_read_valid`` and ``store_read_address`` and waits for
``store_read_done``. Its parameter ``STORE_ADDRESS_BITS`` sets the STORE window.

The cfg_clk side captures the port in ``request_captured``, ``write_captured``, ``address_captured`` and
``data_captured`` and forwards one request at a time as ``link_request``. The core samples the captured access when
the synchronized request rises, decodes it in the next cycle and then performs it. It raises ``core_ack`` when the
access is finished and holds it, with ``read_data``, until it sees the request low. The cfg_clk side loads
``cfg_rdata`` and raises ``cfg_ack`` when the acknowledge arrives.

.. list-table:: Control port crossings
   :header-rows: 1

   * - signal
     - from
     - to
     - synchronizer
   * - ``link_request``
     - cfg_clk
     - core_clk
     - ``u_request_sync`` (``request_seen``)
   * - ``core_ack``
     - core_clk
     - cfg_clk
     - ``u_ack_sync`` (``link_ack``)
   * - ``request_stale``
     - core_clk
     - cfg_clk
     - ``u_stale_sync`` (``link_stale``)
   * - ``write_captured``, ``address_captured``, ``data_captured``
     - cfg_clk
     - core_clk
     - none, held while ``link_request`` is high and sampled in the cycle in which ``request_seen`` rises
   * - ``read_data``
     - core_clk
     - cfg_clk
     - none, has no reset and changes only when an access finishes, so it is held from the rise of ``core_ack``
       until the next access, and loaded into ``cfg_rdata`` when ``link_ack`` reads high

An idle-only access (WEIGHT, and LAMBDA and RATE writes) is decided in the first cycle in which it is ready, with
``pending`` high and no weight or store read in flight. If ``jobs_held`` is high in that cycle the access finishes
at once with no register write and no memory access, and the refusal pulse sets STATUS bit 7 in the next cycle.
Note that the refused WEIGHT read returns 0 only because ``register_value`` has no term for WEIGHT addresses.
STATUS bit 8 is ``jobs_held`` itself and has no flip-flop.

After a core or configuration reset the core takes no request until it has seen ``request_seen`` low. The flag
``request_stale`` is loaded with ``request_seen`` in every reset cycle and cleared after the reset when
``request_seen`` reads low. A request that is still high at the end of a reset may have been performed, or
cancelled, and its captured access may have changed since, so it must not be sampled. The cfg_clk side lowers
``link_request`` while ``link_stale`` reads high and raises it again only while ``cfg_ack`` is low, which gives
exactly one new request for an access that has not been acknowledged. The races we considered are these:

* A core reset while ``core_ack`` is on its way to cfg_clk. The reset clears ``core_ack`` and sets
  ``request_stale`` in the same cycle. If ``link_ack`` arrives while the request is still forwarded, ``cfg_ack``
  rises and the access is not repeated. If the pulse is too short to be sampled, or arrives after the request was
  withdrawn, ``cfg_ack`` stays low and the access is performed once more after the reset. The request is raised
  again only when both ``link_ack`` and ``link_stale`` read low, and the stale flag clears several cycles after
  ``core_ack``, so the old pulse can't answer the new request.
* A request that reaches the core just after a short reset. If ``request_seen`` is still low in the last reset
  cycle, ``request_stale`` stays low and the core takes the request normally. An unconditional stale flag would
  let the cfg_clk side see it after the core had already taken the request, so the access could be performed twice.
* A configuration reset. ``cfg_reset_core`` cancels the core's access and clears ``core_ack``, and
  ``request_stale`` holds off a request that the synchronizer still shows. The cfg_clk side is reset within three
  cfg_clk edges of ``cfg_rst_n`` falling, sooner than it could withdraw and raise the request again on
  ``link_stale``, so a cancelled access is not forwarded again.
* Back-to-back requests. A new request is forwarded only while ``cfg_ack``, ``link_ack`` and ``link_stale`` read
  low. The core clears ``core_ack`` and ``request_stale`` in the cycle after it sees the old request low, which is
  within four core_clk cycles of ``link_request`` falling. The next request can't be forwarded sooner than four
  cfg_clk cycles after that fall, because ``cfg_ack`` has to rise and fall and ``cfg_req`` has to fall and rise.
  This margin rests on the clock ratio rather than on the handshake.

Sizes that follow W
-------------------

The intake issues a candidate every block of 64 / W cycles, and each DCT core and line assembly takes a line of
8 / W cycles. Everything that holds candidates in flight is sized from W through the timetable below, which the
functions in rtl/mip_pkg.sv give. The table shows an 8x8 candidate issued in cycle 0 and was measured on the
testbench at each width.

.. list-table:: Timetable of one 8x8 candidate (cycles after its issue)
   :header-rows: 1

   * - event
     - W = 2
     - W = 4
     - W = 8
   * - block from the matrix unit (``prediction_valid``)
     - 15
     - 15
     - 10
   * - first level group
     - 69
     - 49
     - 32
   * - first row read from the inverse transpose buffer
     - 112
     - 74
     - 48
   * - last reconstructed group
     - 153
     - 97
     - 60
   * - decision (``decide_valid``)
     - 158
     - 102
     - 65
   * - result on ``dec_*``
     - 159
     - 103
     - 66

With two matrix lanes and every line register, an 8x8 job's result would follow its JOB beat by 60 + 224 / W
cycles (172, 116 and 88), against the limit of 40 + 320 / W (200, 120 and 80). The fixed part of 60 cycles is
larger than the limit's 40, so the margin shrinks as W grows and is gone at W = 8. There the four matrix lanes
take the block out 5 cycles sooner and the four registers left out save 4 more, which gives 79 cycles (78 at
y = 0).

The sizes then follow:

* Intake. The spacing counter counts down from one block less one cycle, so it has 5, 4 and 3 bits at W = 2, 4
  and 8.
* Matrix unit. Two lanes take 8 steps, well inside a block at W = 2 and 4 but a whole block at W = 8, where the
  unit has four lanes and four weight memories.
* Candidate store buffers. A candidate holds its buffer from its first level group to its decision, for two
  blocks, two lines and 15 cycles, and 2 cycles more below W = 8 (89, 53 and 33 cycles). A buffer given back at a
  decision is free a cycle later, so the hold divided by a block, rounded down, plus one candidates can hold a
  buffer at once (3, 4 and 5). Each of the four slots keeps one more, which gives 7, 8 and 9 buffers, numbered
  with 3, 3 and 4 bits.
* Candidate order queue. It holds the buffer of every candidate between allocation and decision, and has one
  entry for each buffer number (8, 8 and 16), so its pointers wrap with the numbers.
* u_cand. Eight words a buffer make a 6-bit address at W = 2 and 4 and a 7-bit one at W = 8, where a second
  fakeram7_64x256 holds buffer 8.
* STORE window and SLOT_RESULT. A STORE address is the buffer, the word and the 32-bit part, 9 bits at W = 2 and 4
  and 10 at W = 8, so the window ends at 0x9FF or 0xBFF. SLOT_RESULT shows the buffer from bit 24 up.
* Prediction queue. A block waits from ``prediction_valid`` until the next candidate's reconstruction starts,
  which follows its own by two blocks, four lines and 19 cycles, and 4 more below W = 8 (103, 63 and 39). That
  span divided by a block, rounded down, plus two entries cover it (5, 5 and 6), and the queue has that many. Its
  pointers wrap at the entry count. An assertion in the unit fails when a block is written over the head in use;
  with one entry fewer at W = 4 it fails in ``steady_rate`` and ``workload``.
* Rate queue. A rate cost waits from its product until its candidate's first SSE group, at most a block, two
  lines and 12 cycles, and 2 more below W = 8 (54, 34 and 22). That span divided by a block, rounded down, plus
  one entries cover it (2, 3 and 3), rounded up to 2, 4 and 4.
* Generation. A candidate is in flight for at most 158 cycles (at W = 2, from issue to decision), and at most one
  job is accepted a cycle, so 8 bits never repeat inside a flight.
