Interface of mip_lane
=====================

This document gives everything that is seen at the ports and registers of the lane, in enough detail to verify the
design from it. Sizes assume the build parameter ``RESIDUAL_WIDTH`` (W) of 4, the value the lane is built with.
Where a rule depends on W it is written with W.

Ports
-----

All ports are single-bit or packed vectors. Inputs on ``core_clk`` are sampled at its rising edge, and outputs on
``core_clk`` change only after its rising edge. A "cycle" is one ``core_clk`` period, and "the value in cycle k" is
the value sampled at the rising edge that ends cycle k.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 
     - north
     - core clock, 1.06 GHz
   * - ``cfg_clk``
     - in
     - 
     - north
     - configuration clock, 250 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - async
     - north
     - core domain reset, active low
   * - ``cfg_rst_n``
     - in
     - async
     - north
     - configuration domain reset, active low
   * - ``str_in_valid``, ``str_in_data[111:0]``
     - in
     - core
     - west
     - stream beat from the west neighbour
   * - ``str_out_valid``, ``str_out_data[111:0]``
     - out
     - core
     - east
     - the same beat one cycle later, to the east neighbour
   * - ``dec_valid``, ``dec_tag[7:0]``, ``dec_mode[4:0]``, ``dec_cost[26:0]``
     - out
     - core
     - south
     - one result per accepted job
   * - ``dec_abort``, ``dec_abort_tag[7:0]``
     - in
     - core
     - south
     - ends the held job with this tag
   * - ``dec_credit``
     - in
     - core
     - south
     - returns one result credit
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``
     - in
     - cfg
     - north
     - register access request
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - cfg
     - north
     - register access acknowledge and read data
   * - ``scan_en``, ``scan_in[8:0]``
     - in
     - 
     - north
     - scan shift enable and chain inputs, low in functional use
   * - ``scan_out[8:0]``
     - out
     - 
     - north
     - chain outputs

Stream
------

The stream is valid-only and can't be stalled. Every beat on ``str_in_*`` appears unchanged on ``str_out_*`` in the
next cycle, whether or not this lane uses it. When ``str_in_valid`` is low, ``str_out_valid`` is low in the next
cycle and ``str_out_data`` is undefined. The lane decodes the beat from its output register, so what the lane
takes in cycle k+1 is the beat that was on ``str_in_*`` in cycle k.

Every beat starts with a kind and a lane field. JOB and ORIG beats are for the lane whose ``CTRL.lane`` equals the
lane field. LINE and CTU beats are for every lane, and their lane field is ignored. Bits not listed are ignored.

.. list-table:: Common fields
   :header-rows: 1

   * - bits
     - field
     - values
   * - [111:110]
     - kind
     - 0 JOB, 1 ORIG, 2 LINE, 3 CTU
   * - [109:107]
     - lane
     - 0 to 7

.. list-table:: JOB beat
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [106:99]
     - tag
     - job tag, returned on ``dec_tag``
   * - [98:97]
     - size
     - 0 for 4x4, 1 for 4x8 (4 wide, 8 tall), 2 for 8x4, 3 for 8x8
   * - [96:85]
     - x
     - picture column of the CU's left edge, a multiple of 4 below 3840
   * - [84:78]
     - y
     - row of the CU's top edge inside the CTU, a multiple of 4 below 128
   * - [77:72]
     - qp
     - luma QP (QpY), 0 to 63
   * - [71]
     - top_available
     - the row above the CU may be used
   * - [70]
     - left_available
     - the column left of the CU may be used
   * - [31:0]
     - mask
     - bit c requests candidate c

.. list-table:: ORIG beat
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [106:99]
     - tag
     - tag of the job the samples belong to
   * - [98:96]
     - beat
     - beat index, 0 to N/8 - 1 for a CU of N samples
   * - [79:0]
     - samples
     - eight original samples, sample i in bits [10i+9:10i]

A CU lies inside its CTU and the picture, so x mod 128 + w <= 128, y + h <= 128 and x + w <= 3840 for a CU of
width w and height h. A JOB beat that breaks this is outside the specification and its result is undefined.

The samples of a CU of width w are numbered in raster order, n = y * w + x, and beat b carries samples 8b to 8b+7.
A 4x4 CU has 2 beats, 4x8 and 8x4 have 4, and 8x8 has 8.

.. list-table:: LINE beat
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [106:98]
     - group
     - 0 to 479, covering picture columns 8 * group to 8 * group + 7
   * - [79:0]
     - samples
     - sample i (column 8 * group + i) in bits [10i+9:10i]

.. list-table:: CTU beat
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [106]
     - side
     - 0 for the top row, 1 for the left column
   * - [105:101]
     - word
     - 0 to 31, covering positions 4 * word to 4 * word + 3
   * - [39:0]
     - samples
     - sample i (position 4 * word + i) in bits [10i+9:10i]

Neighbour samples
-----------------

The lane keeps two neighbour stores, which the SoC writes through the stream with final reconstructed samples.
The line store holds the bottom row of the CTU row above, for the whole 3840-wide picture (LINE beats). The CTU
store (CTU beats) is a rolling store for the CTU being coded. Position p of side 0 belongs to CTU column p and
holds the latest final reconstructed sample of that column, which is the bottom row of the last CU coded above the
current position. Position p of side 1 belongs to CTU row p and holds the latest final sample of that row, the
right column of the last CU coded to the left, which for a CU at the CTU's left edge is the previous CTU's right
column. The SoC updates both sides after each final CU and before the JOB beat of a CU that reads them.

The JOB beat's x is a picture column, and its y is a row inside the CTU, so y = 0 is the CTU's top row. For the
picture's first CTU row the SoC clears ``top_available`` at y = 0. For example, an 8x8 CU at x = 16, y = 16 reads
side 0 positions 16 to 23 (row 15) and side 1 positions 16 to 23 (column 15).

For a job of width w and height h, the reference samples are taken as follows:

* ``refT[i]`` for i = 0 to w - 1 is line store column x + i when y = 0, and CTU store side 0 position
  ``(x mod 128) + i`` otherwise.
* ``refL[j]`` for j = 0 to h - 1 is CTU store side 1 position y + j.

Unavailable references are substituted as the standard's reference sample substitution gives them when the
above-left sample is also unavailable: with neither side available every reference is 512, with only the top
available every ``refL[j]`` equals ``refT[0]``, and with only the left available every ``refT[i]`` equals
``refL[0]``.

The references of a job are read from the stores when its JOB beat is accepted. A job sees every LINE and CTU
write that is on the stream before its JOB beat and none that follows it, whatever the spacing. The lane takes
every CTU beat into the store, under any stream, and never drops one.

A CTU beat in cycle c takes the CTU store in cycle c + 2. The read of a job whose JOB beat is in cycle j takes it
from cycle j + 3 on, one cycle for each four-sample word that the CU's position covers, whatever its availability
flags (four for an 8x8 CU with y not 0), in cycles that no CTU beat takes. Reads take
the store in the order in which their jobs were accepted. So each CTU beat from cycle j on, until the job's read
has all its words, delays the read by one cycle, and the job starts later if its references were the last thing it
waited for. When a job is aborted before its read has all its words, the rest of the read is dropped and uses the
store no more.

The SoC keeps one rule for late aborts: a job that is aborted later than the cycle after its JOB beat must have,
between its JOB beat and its abort (cycles j + 1 to k - 1), at least three stream cycles that carry no JOB or CTU
beat. ORIG beats of any job count. The lane does not depend on the rule, because a CTU write never waits for a
read.

Jobs and candidates
-------------------

A JOB beat is accepted when its lane field equals ``CTRL.lane``, ``CTRL.enable`` is set, a job slot is free, no
held job has the same tag, and its mask requests at least one candidate of its size. Otherwise it is dropped and
sets the first that applies of the STATUS bits ``slots_full``, ``tag_in_use`` and ``empty_mask`` (see the register
table). A job is held from its acceptance until its result is presented. The lane holds four jobs at once. Clearing
``CTRL.enable`` stops new jobs only.

An ORIG beat is matched to a held job that has not ended by its lane field and tag. A beat whose tag matches no
such job, whose index is out of range for the job's size, or whose index has already arrived for that job is
dropped and sets ``STATUS.orig_unmatched`` or ``STATUS.orig_repeated``. A job starts its first candidate only
when all its ORIG beats have arrived.

For the beats on ``str_in_*``, a job whose result is presented in cycle p is held up to cycle p - 2. A JOB beat
in cycle p - 1 or later therefore finds the job's slot and tag free, and an ORIG beat of the job in that cycle
sets ``STATUS.orig_unmatched``. A job aborted in cycle k has ended for the ORIG beats of cycle k + 1 on.

Candidate c is ``2 * mode + transposed``, so c runs from 0 to 31 for a 4x4 CU (sizeId 0, 16 modes) and from 0 to
15 for the other sizes (sizeId 1, 8 modes). Mask bits above the size's last candidate are ignored. A job's
candidates run in increasing c over its set mask bits, and a job runs all its candidates before the next job
starts. The next job is chosen in the cycle after the previous job's last start s, or after its abort takes
effect, as the one accepted first among the jobs then complete. A job whose last ORIG beat is on ``str_in_*`` in
cycle s - 1 or later is not complete then. If no job is complete, the first to complete is chosen. The lane starts
one candidate every 64 / W cycles (16 at W = 4), whatever the CU size, and the next job's first candidate follows
the previous job's last one with no gap when the next job is ready. An abort in cycle k of the job that is
issuing, or of the job chosen to start next, lets the next job start no sooner than cycle k + 3.

The cost of a candidate is ``SSE + ((lambda * R) >> 8)``. SSE is the sum over the CU of the squared difference
between the original and the reconstructed samples. R is the sum over all coefficients of
``RATE[min(|level|, 15)]``. Prediction, transform, quantization, dequantization and reconstruction are given in
the specification. The job's result is the candidate with the lowest cost, and a tie keeps the lower c.

Results
-------

Every accepted job gives exactly one result: ``dec_valid`` high for one cycle with the job's tag on ``dec_tag``, the
best candidate on ``dec_mode`` and its cost on ``dec_cost``. An aborted job gives ``dec_mode`` 0 and ``dec_cost``
all ones (134,217,727), which no real cost reaches. At most one result is presented in a cycle. A job's result
becomes ready when its last candidate has been judged, or when the job is aborted, and an abort in cycle k makes
it ready in cycle k + 1. Ready results are presented in the order in which they became ready. An abort of a job
whose result is already ready leaves the result in its place. If a candidate's judgement and an abort make two
results ready in one cycle, the judged job goes first. A ready result that has a usable credit and no ready result
ahead of it is presented two cycles after it became ready, so with a credit at hand an abort in cycle k gives its
result in cycle k + 3. A ready result behind another, with a usable credit, is presented in the cycle after it.

A result is presented only while the lane holds a credit. The credit count starts at zero after a core reset. A
high ``dec_credit`` in cycle k adds one credit, which can be used for a result presented in cycle k + 3 or later,
and a result that waits only for that credit is presented in cycle k + 3. A presented result uses one credit. The
count is kept as if the credit of cycle k were added at the end of cycle k + 2, after a result presented in that
cycle has taken its own. The count saturates at 15, and a credit that finds it at 15 is lost and sets
``STATUS.credit_overflow``. For example, with 15 credits held and a result presented in cycle k + 2, the credit of
cycle k is kept, while with the next result in cycle k + 3 it is lost.

``dec_abort`` high in cycle k with ``dec_abort_tag`` T ends the job with tag T if its JOB beat was on ``str_in_*``
in cycle k - 1 or earlier and its result is not presented in cycle k + 2 or earlier. An abort that finds no such
job is ignored. An ended job starts no further candidate, so no candidate of a job aborted in cycle k starts in
cycle k + 1 or later. Candidates of it that are already in flight change nothing, but each keeps the issue slot
in which it started, so the next candidate of any job starts no sooner than 64 / W cycles after it. The job's result
is then presented as aborted when a credit allows, and its slot is freed then.

Job slot numbers and the buffer of the best candidate are internal, but the slot result registers show them for
reading the candidate store.

Latency and rate
----------------

The candidate latency is counted from the cycle in which a one-candidate 8x8 JOB beat is on ``str_in_*``, followed
in the next eight cycles by its eight ORIG beats, to the cycle in which its result is on ``dec_*``, with credits
held and no other work in the lane. The limit is 40 + 320 / W cycles, 120 at W = 4. With the JOB beat in cycle j,
the candidate starts in cycle j + 13, or in cycle j + 12 when y is 0 and the top row comes from the line store.
An abort in cycle j + 12 or earlier (j + 11 for y = 0) therefore stops the candidate, and the job then leaves
no work in the lane. Run 23's bench measures the latency as 116 cycles, and as 115 for y = 0.

In a sustained run of 8x8 jobs of 16 candidates each, a job's result follows the previous one every 1024 / W
cycles (256 at W = 4). With S = 4 slots, k candidates a job, B = 64 / W cycles an issue and a latency T from a
job's last issue to its result, the lane runs without gaps while Bk(S - 1) + B >= T + 22, so at W = 4 every job of
three or more candidates runs at the full rate. T depends on the CU size, 94, 102, 95 and 103 cycles
for 4x4, 4x8, 8x4 and 8x8 at W = 4. A job holds its slot for about 22 cycles from its JOB beat to its
first candidate, B(k - 1) cycles of its own issues and T cycles from its last issue to its result, so jobs too
short for that are limited by the four slots to one job every (T + 22 + B(k - 1)) / 4 cycles.

Control port
------------

The control port is a four-phase handshake on ``cfg_clk``. The master raises ``cfg_req`` with ``cfg_we``,
``cfg_addr`` and ``cfg_wdata`` stable, and holds them until ``cfg_ack`` rises. For a read, ``cfg_rdata`` is valid
from the cycle in which ``cfg_ack`` is high until ``cfg_req`` falls. The master then lowers ``cfg_req``, the lane
lowers ``cfg_ack``, and only then may the next request start. Once ``cfg_ack`` is high, the master may change
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` at once. ``cfg_ack`` stays high until an edge samples ``cfg_req`` low,
whatever the core domain does, and read data stays on ``cfg_rdata`` until the next access is acknowledged. Every control input is captured and every control output is
driven by ``cfg_clk`` flip-flops.

Outside resets, every access is acknowledged within 16 ``cfg_clk`` cycles, counted from the edge that samples
``cfg_req`` high to the edge at which ``cfg_ack`` rises, with ``core_clk`` at 0.943 ns and ``cfg_clk`` at 4 ns,
whatever the stream does. The bench measures 4 to 5 cycles, and up to 6 for STORE reads under full-rate traffic
(7 at W = 8). An access that meets a core reset is covered under Resets.

Addresses are in 32-bit words. Writes to unused addresses are acknowledged and ignored, and reads return 0.

.. list-table:: Address map
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x000 to 0x1FF
     - WEIGHT
     - idle-only read and write
     - bit 8 is the matrix lane, bits 7:1 the word, bit 0 the half; low half (bits 31:0) first, high half (bits 63:32, of which 55:32 are used) second; the write of the high half stores the word
   * - 0x200
     - CTRL
     - read, write
     - bit 0 enable, bits 6:4 lane; reset 0
   * - 0x201
     - STATUS
     - read, write 1 to clear
     - sticky error bits and the busy flag, see below; reset 0
   * - 0x202
     - LAMBDA
     - read, idle-only write
     - bits 15:0 lambda; reset 0
   * - 0x210 to 0x21F
     - RATE[0..15]
     - read, idle-only write
     - bits 7:0 rate of a level magnitude of 0 to 15 (15 stands for 15 and more); reset 0
   * - 0x220 to 0x223
     - SLOT_RESULT[0..3]
     - read
     - bit 31 valid, bit 30 aborted, bits 26:24 buffer (27:24 at W = 8), bits 20:16 candidate, bits 7:0 tag of the result last presented from this slot
   * - 0x800 to 0x9FF (0xBFF at W = 8)
     - STORE
     - read
     - candidate store: bits 8:6 buffer (9:6 at W = 8), bits 5:3 word, bits 2:0 the 32-bit part (part 0 is bits 31:0)

Bits outside a register's fields read 0 and ignore writes.

.. list-table:: STATUS bits
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - slots_full
     - a JOB beat for this lane is dropped because four jobs are held
   * - 1
     - tag_in_use
     - a JOB beat is dropped because a held job has its tag
   * - 2
     - empty_mask
     - a JOB beat is dropped because it requests no candidate of its size
   * - 3
     - orig_unmatched
     - an ORIG beat for this lane matches no held job that has not ended, or its index is out of range
   * - 4
     - orig_repeated
     - an ORIG beat repeats an index that has already arrived
   * - 5
     - credit_overflow
     - a credit is returned while the count is 15
   * - 6
     - neighbour_overflow
     - always 0, because the lane never drops a CTU write
   * - 7
     - refused
     - an idle-only access is refused because the lane holds a job
   * - 8
     - busy
     - reads 1 while the lane holds a job (see below), is not sticky, and ignores writes

Bits 0 to 7 are sticky and are cleared by writing 1. A bit that is set in the cycle of the clearing write stays
set. A JOB beat dropped while CTRL.enable is clear, or for another lane, sets no bit.

WEIGHT reads and writes and LAMBDA and RATE writes are idle-only, because the matrix unit owns the weight memories
and the cost unit reads lambda and the rates while jobs are held. The core decides in one cycle between the edge
that samples ``cfg_req`` high and the rise of ``cfg_ack``. ``STATUS.busy`` and the idle-only decision see a job
from cycle j + 2 to cycle p - 1, for its JOB beat in cycle j and its result in cycle p. The access is performed if
no job is held during that whole interval, and refused if a job is held during all of it. Otherwise either can
happen, and a job accepted
after a performed write uses the new value. A refused access is acknowledged without effect, a read returns 0 and
``STATUS.refused`` is set.

Software that changes lambda, the rates or the weights therefore writes CTRL with its lane unchanged and enable
0, keeps returning credits, sends the held jobs' remaining ORIG beats or aborts those jobs, polls STATUS until
``busy`` reads 0, and then writes. All other accesses are performed at once.

Weights
~~~~~~~

Each matrix lane has a weight memory of 128 words, and a word holds eight 7-bit weights, weight k in bits
[7k+6:7k]. Output sample j of a candidate (j = 0 to 15, see the specification) is computed by matrix lane
``j mod 2``, and its weights ``mWeight[i][j]`` for inputs i = 0 to 7 are found as follows:

* sizeId 1, mode m (0 to 7): word ``64 + 8m + floor(j / 2)``, weight k = i.
* sizeId 0, mode m (0 to 15): word ``4m + floor(j / 4)``, weight k = i + 4 * (floor(j / 2) mod 2), for i = 0 to 3.

One staging register serves both matrix lanes. A write of a low half loads it, and a write of a high half stores
the high half with the staging register's contents as the low half into the word that the high half's address
names. A core reset does not clear the staging register.

Candidate store
~~~~~~~~~~~~~~~

The store has 8 buffers (7 at W = 2 and 9 at W = 8) of 8 words of 256 bits. A candidate that is judged best for its
job keeps its buffer until a later candidate of the job beats it, and after the result is presented, until the first
candidate of the slot's next job has been judged. SLOT_RESULT[s] then names the buffer. Words 0 to 3 hold the
levels, 16 to a word, as 16-bit two's complement numbers, level n in word ``floor(n / 16)`` bits
[16(n mod 16)+15:16(n mod 16)]. Levels are numbered in column order, ``n = x * h + y`` for coefficient column x and
row y of a CU of height h. Words 4 to 6 hold the reconstructed samples, 24 to a word, sample n (raster order) in
word ``4 + floor(n / 24)`` bits [10(n mod 24)+9:10(n mod 24)]. Words and bits beyond the CU's size are undefined.

A buffer that SLOT_RESULT names is released when the slot's next job has its first best, which can happen while
the SoC is still reading it. The SoC must therefore read SLOT_RESULT[s] again after reading the data and discard
the data unless it still reads valid with the same buffer and tag, and it must not send the next JOB beat with
that tag before it has done so. At the full rate the slot's next job releases the buffer before a whole result
can be read, so a result is read whole only while its slot is not refilled.

Resets
------

Each domain has its own reset input, which is synchronized inside that domain. ``core_rst_n`` must stay low for
at least three ``core_clk`` cycles and ``cfg_rst_n`` for at least three ``cfg_clk`` cycles, with both clocks
running. Let edge 1 be the first rising edge of the domain's clock after its reset input rises.

.. list-table:: After ``core_rst_n`` rises
   :header-rows: 1

   * - edge
     - stream beats, credits, aborts, control accesses
   * - 1 and 2
     - ignored (a held control request waits, see below)
   * - 3
     - either ignored or taken, depending on when the synchronizer resolves, so the SoC must send nothing
   * - 4 and later
     - taken

While ``core_rst_n`` is low, and from the third ``core_clk`` edge after it falls, ``str_out_valid`` and
``dec_valid`` are low and the lane takes nothing from the stream. A core reset drops every held job and every
credit, drops the pending reads of the CTU store, and sets CTRL, STATUS, LAMBDA, RATE and SLOT_RESULT to 0, so
the lane is disabled afterwards. The weight, neighbour and candidate memories keep their contents, and every CTU
beat that the lane took before the reset reaches the store, so after a core reset the SoC writes again only the CTU
beats that it sent during the reset. While both reset inputs are low together for at least three ``core_clk``
cycles, as at power-up, the CTU store's word map is reset and its contents are lost, so the SoC then writes every
CTU word before a job reads it. A configuration reset alone keeps the CTU store.

A control request that the master still holds, and whose ``cfg_ack`` has not yet risen, is performed once after
the core reset ends. The exception is a request that the core performed just before ``core_rst_n`` fell, whose
acknowledge was already on its way. Its ``cfg_ack`` can rise while the reset is under way, up to five ``cfg_clk``
cycles (20 ns) after ``core_rst_n`` falls, and the reset then clears what it wrote. A request whose ``cfg_ack``
has risen is never performed again, whatever the master does with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` after
that. To get this, the core takes no request after a reset until it has seen the forwarded request low, and the
``cfg_clk`` side withdraws a forwarded request while the core shows it as stale. The read data of an access
acknowledged across a reset is the data that the core read before it. Because a core reset returns CTRL, LAMBDA
and RATE to 0, software writes them again after every core reset, and an access that straddles the reset is not
bound by the 16-cycle figure.

A configuration reset alone returns ``cfg_ack`` to low and the handshake to idle within three ``cfg_clk`` edges
after ``cfg_rst_n`` falls. The reset also reaches the core domain through its own synchronizer, where it cancels an
access that has not been performed and clears the core's acknowledge. An access that was already performed stays
done. After the reset the port takes a new request, raised in any cycle from edge 1 on, but forwards it to the core
only once the core's handshake reads idle, so a stale acknowledge can never answer it.

Requests that meet
------------------

Some requests reach the same register, slot, counter or memory word in one cycle, or so close together that the
ports can't show which came first. The table gives the outcome of each such meeting, or says that either order
may be taken, and names the bench tests that check it. Cycle k is the cycle of the abort or credit, p the cycle in
which the result concerned is on ``dec_*``, and j the cycle of the JOB beat.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - requests
     - outcome
     - bench tests
   * - idle-only access (WEIGHT, LAMBDA or RATE write) while a job is held
     - refused: acknowledged within the 16-cycle bound without effect, a read returns 0 and ``STATUS.refused`` is
       set
     - ``control``, ``refusal``
   * - idle-only access while the lane takes its first job or presents its last result
     - fixed outside the access window (see Control port), either inside it. LAMBDA and ``STATUS.refused`` agree
       on the outcome, and a job accepted after a performed write uses the new value
     - ``access_race``
   * - any other access while jobs are held
     - performed at once, within the 16-cycle bound
     - ``control``, ``refusal``, ``store_window``
   * - CTRL write against a JOB beat
     - a JOB beat before ``cfg_req`` rises sees the old CTRL, one from the rise of ``cfg_ack`` on the new one, and
       one in between either
     - ``access_race``
   * - STATUS write of 1 against the event that sets the bit
     - a bit set in the cycle of the clearing write stays set. A bit set by a beat more than two cycles before
       ``cfg_req`` rises is cleared, one set by a beat from the rise of ``cfg_ack`` on stays, and one in between
       either
     - ``access_race``
   * - abort against the presentation of the same job's result
     - ignored if p <= k + 2, otherwise the result is reported aborted
     - ``abort`` (aborts in every cycle of a job's life, with and without credits)
   * - abort against the judgement of the job's last candidate
     - reported aborted unless p <= k + 2
     - ``abort``
   * - abort against the start of a candidate of its job
     - no candidate of the job starts in cycle k + 1 or later, and one that started keeps its issue slot
     - ``abort_start``
   * - judgement of one job and abort of another, ready in one cycle
     - the judged job's result is presented first
     - ``credit_meetings``
   * - credit against a result, with 15 credits held
     - the credit of cycle k is kept when a result is presented in cycle k + 2, and lost with
       ``STATUS.credit_overflow`` when the next result comes later
     - ``credit_meetings``, ``credits``
   * - credit against a waiting result
     - the result is presented in cycle k + 3
     - ``credit_meetings``, ``credits``
   * - JOB beat against the result that frees a slot or a tag
     - a JOB beat in cycle p - 1 or later finds both free, one in cycle p - 2 or earlier finds them held
       (``slots_full`` or ``tag_in_use``)
     - ``slot_meetings``
   * - ORIG beat against the result of its job
     - matched in cycle p - 2 or earlier (a repeated index sets ``orig_repeated``), ``orig_unmatched`` from cycle
       p - 1 on
     - ``slot_meetings``
   * - ORIG beat against the abort of its job
     - matched in cycle k or earlier, ``orig_unmatched`` from cycle k + 1 on
     - ``slot_meetings``, ``orig_errors``
   * - LINE write against a reference read of the same group or bank
     - a job sees the writes on the stream before its JOB beat, the one in cycle j - 1 included, and none after
       it, the one in cycle j + 1 included
     - ``neighbour_meetings``, ``neighbours``, ``vectors``
   * - CTU write against a reference read of the same word, with or without other reads pending
     - as for LINE writes, for every pending read
     - ``neighbour_meetings``, ``vectors``
   * - CTU beats in every cycle against pending reads and late aborts
     - every write reaches the store, the reads wait for cycles without a write or are dropped by their aborts, and
       ``STATUS.neighbour_overflow`` stays 0
     - ``abort``, ``abort_rule`` (a job then reads the last CTU writes)
   * - STORE read against the candidate that overwrites the buffer
     - the read returns whatever the buffer holds, and the SoC discards it unless SLOT_RESULT still names the
       buffer afterwards (see Candidate store)
     - ``store_window``
   * - STORE read against a candidate's write in one cycle
     - the read waits for a free cycle and is acknowledged within the 16-cycle bound
     - ``store_window``, ``store_readback``
   * - core reset against the beats, credits and aborts after it
     - edges 1 and 2 ignored, edge 3 either, edge 4 on taken (see Resets). The reset drops held jobs, credits and
       pending CTU reads, and a CTU beat taken before it reaches the store
     - ``core_reset`` (LINE beats), ``reset_meetings`` (CTU beats with reads pending)
   * - core reset against a control request
     - a request held at the end of the reset, or raised at its end, is performed once after it
     - ``reset_handshake``, ``reset_meetings``
   * - configuration reset in mid traffic
     - the core's jobs, results, credits and registers go on unchanged, an access not yet performed is cancelled,
       and a request raised from edge 1 on is performed
     - ``cfg_reset``, ``reset_meetings``

Scan
----

With ``scan_en`` high the flip-flops form nine chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7 hold
``core_clk`` flip-flops and chain 8 holds ``cfg_clk`` flip-flops. The chain order is written by the layout flow.
Every unit clock gate is open while ``scan_en`` is high. ``scan_en`` must be low in functional use. In the RTL
``scan_out`` is tied low, and the chains are stitched after placement.
