Verification
============

The block is verified at its ports by one self-checking testbench,
``hempstead_wde_tb``, written from the interface chapter alone. A reference
model (package ``wde_ref_pkg``) predicts every frame, header field, host read
rule, log entry, counter and credit count from the stimulus that the
testbench applies and from what the block shows at its outputs. The
testbench never looks inside the design. It runs in Verilator with
``--binary --timing``, as sign-off does, and each run is one set of plusargs
from the bench entry of ``design.json``. A run ends with ``BENCH PASS`` only
when every check passed and nothing predicted is left pending, and otherwise
with ``BENCH FAIL`` and the first mismatch.

Testbench
---------

``clk`` takes its period from ``+period_ns`` (0.689 ns in sign-off), split
into whole picoseconds. ``reg_clk`` runs at 4.0 ns with a start phase of 0 to
4 ns derived from ``+seed``, so the two clocks meet at a different phase in
every seed. All stimulus comes from a seeded generator in the testbench, and
no test input is kept as data.

.. list-table::
   :header-rows: 1

   * - part
     - function
   * - host model
     - Answers each read with one completion of exactly
       ceil((addr mod 32 + len) / 32) beats, with data lanes by host address
       and random bytes in the lanes outside the read. A completion is due a
       set latency after its request, and one of those due is picked at
       random, so completions return out of order. The long-burst runs
       instead return them in the order of the reads, unless
       ``+random_order=1`` is given. Runs may add gaps in
       ``host_cpl_valid`` between beats and stalls of ``host_rd_ready``.
       Directed cases set the latency, an error beat or a read stall for a
       chosen read. A run can also hold ``host_rd_ready`` low, answer with
       an error beat every SGL read that reaches past what may be read of
       the list, and send a one-beat completion on a chosen tag, at once or
       a set number of cycles after the last beat of a chosen read.
   * - host memory
     - SGL entries as written by the test, and data that is a hash of the
       byte address, so that any shifted, swapped or stale byte shows
   * - port model
     - stalls of ``port_frame_ready`` and one ``port_credit_return`` pulse
       per R_RDY, either a set delay after each frame or on demand
   * - context and transfer-ready sources
     - queues that hold valid and payload until the handshake
   * - register driver
     - Four-phase handshake in ``reg_clk``. The address, write flag and data
       are driven one cycle before ``reg_req`` rises. Every register port
       input, ``reg_rst_n`` included, changes on the falling edge of
       ``reg_clk``. A change made by the driver just after a rising edge was
       taken at that same edge by the register flops of the RTL and the
       synthesized netlist, and one edge later by those of the routed
       netlist, which put the routed netlist's runs out of step with the
       RTL's from the first access on.
   * - reference model and scoreboard
     - see below
   * - watchdog
     - a cycle limit per run (``+cycle_limit``, default 400,000) and a time
       limit on every wait

Each data area and SGL of an exchange lies in its own window of the host
address space, so every read can be traced to its exchange and its offset.

Reference model
---------------

The model holds the 1,024 exchange records and states, the port abort bits,
the S_ID registers, the credit counters and the expected log. It updates
them at the handshakes that it sees:

* A context record is checked for an active exchange (code 8). Otherwise the
  model reads the SGL from host memory up to the data length, opens the
  exchange and, when allowed, creates the first burst.
* A transfer-ready is checked by the seven rules in their order. A pass
  creates a burst with its RX_ID, expected offset and walk position.
* A host read is checked against the burst of its exchange (rules below).
* A completion beat marks the SGL entries it delivers, frees its tag on the
  last beat, and aborts the burst on the first error beat (code 9).
* A frame header is checked field by field, every payload byte is compared
  with host memory through the SGL, and the last frame closes the burst.
* A CONTROL write aborts the bursts of the ports whose bit rises (code 11).

Where the order is free, the scoreboard accepts every order and checks the
rules that the chapter does state:

* Frames of one burst leave in offset order with SEQ_CNT 0, 1, 2 and so on.
  Frames of different bursts may interleave in any order at frame level.
* SEQ_ID is constant within a burst and differs from that of every other
  burst whose frames are outstanding.
* Log entries of the transfer-ready checks, of the record intake and of the
  completions each keep their own order, port aborts come in any order, and
  after an overflow the logged entries are the oldest of each stream.

A stimulus that would make the outcome depend on timing that the chapter
leaves open (a transfer-ready or record within 16 cycles of the burst end
of its exchange, a record or transfer-ready while an aborted burst still
drains, a completion on a tag that is outstanding sent as a stray, a
port abort while a burst of the port may still be queued) is refused by the
model as a testbench fault, so every prediction is exact.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - frame format
     - header beat with ``port_frame_bytes`` 24 and bytes 24 to 31 zero, 1 to
       64 data beats, ``port_frame_bytes`` 0 on full beats and the count on
       the last, eof exactly on the last beat, port constant within a frame
   * - header
     - R_CTL, D_ID, CS_CTL, S_ID, TYPE, F_CTL (0x090008 on the last frame of
       a burst), SEQ_ID, DF_CTL, SEQ_CNT, OX_ID, RX_ID (0xFFFF for a first
       burst), PARAMETER
   * - payload
     - every byte of every frame against host memory through the SGL
   * - credit
     - no frame on a port whose counter was not loaded since reset, none
       while the model's count is zero, so the count never goes below zero
   * - host reads
     - length 1 to 512 within one 512-byte block, tag not outstanding, SGL
       reads on whole entries (at most 16) from the pointer, a burst's first
       read is an SGL read at its walk position, SGL reads at most 16 entries
       past the last entry the burst needs, and none past the 16th entry
       after the exchange's last needed entry or outside that entry's
       512-byte block, data reads in offset order and
       contiguous, within a segment, a frame and the burst, at most 2,048
       bytes outstanding, and only from SGL entries delivered to that burst
   * - read cut points
     - each data read ends at the first of segment end, host 512-byte
       boundary, frame boundary and burst end (counted, reported once a run)
   * - aborted bursts
     - no frame at or after the frame of the failed read, none offered later
       than 32 cycles after the abort (a header held by ``port_frame_ready``
       counts from the cycle in which it was first offered), no read later
       than 64 cycles after it
   * - handshakes
     - ``host_rd_*`` and ``port_frame_*`` hold valid and payload until the
       beat moves
   * - resets
     - From the 8th cycle after ``rst_n`` falls until it rises,
       ``host_cpl_ready``, ``port_frame_valid`` and ``host_rd_valid`` are low.
       ``host_ctx_ready`` and ``port_xrdy_ready`` are low through the reset
       and 256 cycles after it, and ``host_rd_valid`` for 8,192 cycles after
       it. ``reg_ack`` and ``reg_irq`` are low from the 4th ``reg_clk``
       cycle of ``reg_rst_n``, and ``reg_ack`` never rises without an access
       in flight.
   * - end of run
     - log drained and matched, FRAMES, READS, SGL_READS, CPL_ERRORS and
       every loaded BB_CREDIT equal to the model, STATUS with no slot in use

Every run starts with hand-worked cases of the model itself (the SGL walk of
case 1 below, the 24 header bytes of a last frame, the read sequence of case
1, a read across a 512-byte block that must be rejected, a list 352 bytes
into a block that may be read to entry 9 and no further, the check order on
an active and a closed exchange).

Runs
----

``+test`` may name several tests separated by commas, and each then starts
from its own reset of both clocks. Sign-off takes at most twelve runs, so
the bench entry runs sgl_block and late_sgl after sgl, end_row after
violations, stray_cpl after errors, and long_frames and latency after
short_frames.

.. list-table::
   :header-rows: 1

   * - test
     - what the test does and checks
   * - ``+test=workload``
     - 2 x SLOTS exchanges on four ports with bursts back to back on every
       slot. SLOTS first bursts of 4 to 16 KB spread the burst ends over the
       window, and then three 16 KB bursts on each exchange follow from
       transfer-readies sent 17 to 32 cycles after each burst end, segments of 2 to 16 KB at 32-byte
       multiples, host latency 2,000 cycles, completions out of order, no
       stalls. Every byte is checked. Prints ``slots``,
       ``frame_interval_cycles`` and ``loop_overhead_cycles``.
   * - ``+test=unaligned``
     - the same traffic over segments of 1 to 1,500 bytes at any byte
       address, a sixth of them shorter than 32 bytes, exchange lengths that
       end in partial frames. Prints ``unaligned_frame_interval_cycles``. A
       hang fails by the watchdog.
   * - ``+test=latency``
     - eight transfer-readies, one at a time with nothing else in flight and
       ``host_rd_ready`` high, on exchanges in all four context banks, at
       walk position 0 and after a burst. Prints ``xrdy_to_read_cycles``.
   * - ``+test=short_frames``
     - 32 first bursts of 1 to 32 bytes on four ports with credit, held by
       ``port_frame_ready`` until every frame's data is present, then
       released. Prints ``short_frame_interval_cycles``.
   * - ``+test=violations``
     - codes 1 to 8 with LOG_HEAD and LOG_OFFSET, each pair of rules in the
       check order (1 before 6, 2 before 6, 6 before 3, 3 before 4, 4 before
       5, 7 before 6 and 3), boundary values of the maximum burst and data
       length, closing at the data length, ``reg_irq``, overflow with 20
       violations, the LOG_COUNT write that clears it, a pop of an empty log,
       and pops swept across runs of new violations
   * - ``+test=errors``
     - Completion errors on a middle beat of frame 2, on the last beat of
       frame 0 and on an SGL read, beside an undisturbed burst, with code 9,
       slot release and CPL_ERRORS. The exchanges are then closed (code 1)
       and reopened by new records. A zero-length transfer-ready and a first
       burst of data length 0 hold no slot. Completions for tags that are not
       outstanding give code 10, and 16 more of them, one at a time after a
       code 6, put a code 10 entry alone at every position of the log. Then
       every slot but one is held by a burst
       of port 3 without credit, and the last slot takes a burst of two
       frames (2,048 and 32 bytes) while a transfer-ready of the same port
       waits for it. The single-beat read that completes the first frame
       lands d cycles before the single-beat read of the second frame, which
       carries ``host_cpl_error``, for d from -8 to 16, once with
       ``port_frame_ready`` high and once with it held low from before the
       first read lands until 600 cycles after the error (then d continues
       to 32 in steps of 2). The
       next burst must not read data before the slot is released, and its
       frames and the first frame, when sent, are checked byte for byte.
       The run fails unless the first frame is sent in some cases and not
       in others, and held across the error in some. Last, a one-frame
       burst whose first line is shared by two reads gets the error on the
       second read, d = -2 to 8 cycles after the first read lands, while the
       next burst waits with each of its frames 16 bytes short for 900
       cycles. Then every slot is held by an 8 KB burst of port 3 without
       credit and with one read held, and an error on that read frees the
       slots one at a time. The lists of these bursts are made of whole
       512-byte blocks, so that none of them retries a read in the walker
       while its window is full. In each round the freed slot takes bursts of
       three 32-byte entries whose list starts 32 bytes before the end of a
       512-byte block, so that the third data read waits for a second SGL
       read. The first data read is held and fails a chosen number of cycles
       after the second SGL read is released, while a burst of port 2 waits
       for the slot. The first case of a round, with the error long after the
       third read, measures the delay from that release to the third read's
       request. Each later case aims the error with one of the delays
       measured so far at a landing not yet seen, first 0 to 3 cycles after
       the third read's request until each has occurred, then 1 to 5 cycles
       before it, with two tries for each delay. The descent stops at a
       landing where every try cancelled the third read. The aborted burst must
       send no frame and log code 9, the waiting burst must issue no data
       read before the last completion of every read of the aborted burst,
       and its frames are checked byte for byte. A round fails unless the
       error lands 0, 1, 2 and 3 cycles after the third read's request.
       After each round a new burst of port 3 holds the slot again (check
       ``second_abort_in_slot_around_read_issue``).
   * - ``+test=credits``
     - Returns before the first BB_CREDIT write are ignored. Port 0 stays at
       zero credit and port 2 stops after three frames while ports 1 and 3
       finish. One return releases one frame. A BB_CREDIT write meets a
       return in every cycle. The run also covers the counter width and ends
       with exact counters, with 20% frame stalls throughout. Then twelve
       first bursts of one or two frames go to port 2 with BB_CREDIT loaded
       to 2, 3 or 4 and no returns, every other one beside a burst of port 1,
       and after each the frame count of the port, FRAMES and BB_CREDIT[2]
       must be exact.
   * - ``+test=abort``
     - Every slot is held by an 8 KB first burst of port 0, which has no
       credit. Transfer-readies of ports 1 to 3 and 270 more queue, and
       ``port_xrdy_ready`` must fall after 256 to 260. Records with first
       bursts wait. The abort bit of port 0 aborts every slot (code 11, with
       a log overflow), and ports 1 to 3 go on. While the bit is set,
       transfer-readies give code 7 and no first burst starts. Aborted
       exchanges stay closed after it is cleared. The SGL read of one burst
       of port 0 is held when the bit is set and lands 700 cycles later,
       while the bursts of the other ports (16 transfer-readies and two
       records) walk in every other slot. Then, in four rounds, every slot is
       held by a 1 KB burst of port 3 without credit, and a second burst of
       port 1 or 2 waits behind each after its SGL read, the port following
       bit 0, 1, 2 or 3 of the order in which the bursts pass. The abort bit
       of port 1 must abort its bursts alone, and once port 3 has credit the
       bursts of ports 2 and 3 are sent whole.
   * - ``+test=sgl``
     - A 174-entry SGL with zero-length entries is read over eight bursts.
       Cases 1 and 2 below. The line at burst offset 3,008 of case 1 is in
       three parts that land first, last, middle. A record for an active
       exchange (code 8) leaves the burst on its old list, and a reused xid
       reads its new list. Last, twelve one-frame bursts of 64 bytes whose
       first line holds three reads (12, 9 and 43 bytes) land those reads in
       each of the six orders, 1 or 2 cycles apart as offered. Then SLOTS
       exchanges of three 32-byte entries, their list 32 bytes before the
       end of a 512-byte block, take three rounds of single-beat bursts. In
       each round the SGL completions are held until every SGL read is out
       and then returned together, so that the last reads of many bursts are
       issued a few cycles apart, and each next burst must start its SGL read
       at the walk position that its exchange's previous burst left.
   * - ``+test=registers``
     - Reset value of every register and of unmapped addresses, every
       writable field, address bits 1:0, and writes to read-only and
       unmapped addresses. ``reg_rst_n`` of minimum length starts in each
       ``reg_clk`` cycle of a write and of a LOG_POP, and each is followed by
       an access in the first cycle after it.
   * - ``+test=reset``
     - ``rst_n`` of minimum length in the middle of a frame with reads
       outstanding, completions arriving during and after it and in the
       drain, R_RDYs arriving before BB_CREDIT is written, and an access
       pending through it. Then an access in the first ``reg_clk`` cycle
       after a quiet ``rst_n``, ``rst_n`` starting in each ``clk`` cycle of a
       register write, both resets of minimum length together, and traffic
       afterwards.
   * - ``+test=reset_random``
     - Run with ``+verilator+rand+reset+2``. Both resets of minimum length
       from the random power-up state, then ``rst_n`` alone at a random point
       of traffic, ``reg_rst_n`` alone against a write during traffic, and
       both together at a random offset within an access.
   * - ``+test=sgl_block``
     - A list of five entries (688, 2, 5,813, 13 and 3,484 bytes) from 352
       bytes into a 512-byte block, so that entries 0 to 9 share that
       block, sent by bursts of 5,024 and 4,976 bytes, and 24 lists of 1 to
       24 entries from any entry of a block, each in one to three bursts.
       Then two lists of 8,192 entries, of which entries 4 to 8,179 have
       length 0, one from the start of a block and one 352 bytes into it,
       each in two bursts, the second from entry 8,182. An SGL read that
       reaches past what may be read is answered with ``host_cpl_error``.
   * - ``+test=late_sgl``
     - Every slot but one is held by a burst of port 3 without credit. In
       each case an exchange of 3,000 bytes in entries of 32 to 64 bytes
       takes a burst whose second SGL read is held, and a 2,048-byte burst
       of another exchange then waits for the slot. With the list 48 bytes
       before the end of a block the burst is 64 bytes and the held read
       starts the next block. With the list at a block start the burst
       covers nine entries and the held read, made as the walker's entries
       run low, stays in the block. The held read lands 1,000, 300 or
       40 cycles after the first burst ends, with an error on its first beat
       or with good data, or with an error while the first burst's last
       data read is held as well. The second burst must be sent whole with nothing
       logged for it, the error is counted in CPL_ERRORS, and code 9 is
       logged for the first exchange only when its burst had not ended. A
       case in which the engine reads no SGL entry past those that the
       burst needs holds no read, and the run prints it as such.
   * - ``+test=end_row``
     - In four rounds, SLOTS one-beat bursts on four ports wait with every
       port at zero credit, and then every port gets the credit of the
       round's frames at once, so the bursts end about two cycles apart. For
       12 of the exchanges the next transfer-ready, at the expected offset,
       is accepted 17 to 17 + 2 x SLOTS cycles after the last beat of the
       exchange's own burst. For the others a new record with a first burst
       is due in that window. Each must pass and be sent, with nothing
       logged. Prints the range of the delays.
   * - ``+test=long_frames``
     - SLOTS first bursts of one 2,048-byte frame on four ports with
       credit, held by ``port_frame_ready`` until every frame's data is
       present, then released. The run fails when two frames start further
       apart than 1,996.8 / SLOTS + 3.6 cycles, the frame interval bound
       (66 cycles at 32 slots). Prints ``long_frame_interval_cycles``.
   * - ``+test=long_bursts``
     - The sustained input of the frame interval bound. 2 x SLOTS exchanges
       over segments of 4 to 64 KB at 32-byte multiples ask for 64 KB bursts
       17 cycles after each burst end (after first bursts of 4 to 64 KB that
       spread the ends), so every slot is busy, with host latency 2,000
       cycles, completions in read order (random with ``+random_order=1``),
       BB_CREDIT 0xFFFF and each frame's credit back 20 to 40 cycles after
       it. Prints ``long_burst_frame_interval_cycles`` and fails over
       1,996.8 / SLOTS + 3.6 or when fewer than SLOTS bursts are live in the
       window.
   * - ``+test=block_segments``
     - The long-burst input with every segment exactly 512 bytes long at a
       512-byte aligned address, so the walker needs an SGL entry for every
       512 bytes and a new SGL block every 32 entries. Prints
       ``block_segment_frame_interval_cycles`` and fails over the same
       value, 1,996.8 / SLOTS + 3.6, which times the read of the next SGL
       block.
   * - ``+test=stray_cpl``
     - 24 one-frame bursts of three data reads land their reads with a
       chosen one last, and a one-beat completion on that read's tag follows
       1 to 6 cycles after its last beat. The run fails unless 1, 2 and 3
       cycles occur. Then 12 first bursts present their SGL read with
       ``host_rd_ready`` low, a one-beat completion of random data arrives
       on its tag, and ``host_rd_ready`` rises 0 to 9 cycles later. Each
       stray completion must give code 10 with its tag, and every burst is
       sent whole.

Every run takes ``+seed=N``, with 1 as the default.

The second-abort case of the errors run was written for a mutant of the
frame builder's settle logic that the sign-off draw left alive, in which
the start of a burst in slot 7 no longer clears the slot's settled flag
(``start_hit`` of slot 7 held at 0 in that logic). A copy of the RTL with
this change fails the errors run at seed 1 in round 7 alone, which is
therefore the round of slot 7. There the error beat reaches the ports 5
cycles before the third read's request, and the waiting burst issues its
first data read 39 cycles before the last completion of the aborted burst.
The copy also fails in round 7 at every seed from 2 to 20, and the RTL
passes the errors run at seeds 1 to 20. In a sign-off run of the mutant
check with this testbench, the errors run catches the drawn mutant, and the
check gives 30 of 30 in the whole draw and 16 of 20 in the control draw.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - measurement
   * - ``slots``
     - workload
     - ``wde_pkg::SLOTS`` as the testbench compiles it
   * - ``frame_interval_cycles``
     - workload
     - cycles between the header handshakes of frames SLOTS and 25 x SLOTS
       (counted from 0 over all ports), divided by 24 x SLOTS. The window
       ends before the first exchange runs out of bursts, so it measures the
       sustained rate.
   * - ``loop_overhead_cycles``
     - workload
     - mean over every two consecutive 2,048-byte frames of one burst whose
       header handshakes both lie in that window, of the cycles between the
       two headers, minus the host latency of 2,000 cycles. It is the part
       of a slot's loop that the design and the queueing of completions on
       the host port add. At SLOTS = 16 the frame interval bound allows
       16 x 128.4 - 2,000 = 54.4 cycles.
   * - ``unaligned_frame_interval_cycles``
     - unaligned
     - as ``frame_interval_cycles``
   * - ``long_burst_frame_interval_cycles``
     - long_bursts
     - as ``frame_interval_cycles``
   * - ``block_segment_frame_interval_cycles``
     - block_segments
     - as ``frame_interval_cycles``
   * - ``xrdy_to_read_cycles``
     - latency
     - largest, over eight samples, of the cycles from a transfer-ready's
       handshake to the handshake of its burst's first host read
   * - ``short_frame_interval_cycles``
     - short_frames
     - cycles between the first and the last of the 32 header handshakes,
       divided by 31
   * - ``long_frame_interval_cycles``
     - long_frames
     - cycles between the first and the last of the SLOTS header
       handshakes, divided by SLOTS - 1

The host latency is counted from the read request's handshake to the cycle
in which the completion's first beat is first offered. The testbench does
not judge the figures against their bounds, which the goals in the
sign-off limits do. The exceptions are the workload, long_bursts and
block_segments runs, which fail when their frame interval is over
1,996.8 / SLOTS + 3.6, and the long_frames run, because the frame interval
bound also limits the gap between two ready frames. Of these inputs only
long_bursts lies wholly inside the bound's definition (interface chapter,
Performance): the workload's segments start at 2 KB and block_segments' are
512 bytes long, and those two runs hold their inputs to the same value. A
build at a SLOTS value that misses the bound (plan, Throughput) therefore
fails at least one of these runs, and a build at 32 slots fails
block_segments, since its SGL entries then need 66 cycles a frame at the
completion port.

Review findings and cases
-------------------------

.. list-table::
   :header-rows: 1

   * - finding or case
     - covered by
   * - R1, burst turnover
     - workload: every slot turns to another burst inside the window
   * - R2, loop overhead
     - workload, ``loop_overhead_cycles``. The run at SLOTS = 12 needs a
       build with that package value and is not part of this bench. Built
       so, the workload gives a frame interval of 170.10 cycles at seed 1,
       170.20 at seed 2 and 169.06 at seed 3, against the bound of 170.0,
       with a loop overhead of 33.1 cycles at seed 1.
   * - R3, walk position
     - sgl: the first SGL read of each burst must start at the entry that
       holds the burst's offset. SGL reads are printed per burst and
       SGL_READS is compared.
   * - R4, unaligned buffers
     - unaligned
   * - R6, register crossing under reset
     - registers and reset sweeps
   * - R7, reset in traffic
     - reset
   * - R8, merge of shared lines
     - sgl (case 1, with the three parts landing last part first) and
       unaligned
   * - R9, record for an active exchange, xid reuse
     - sgl
   * - R13, latency and pick
     - latency and short_frames figures
   * - R5, R10, R11, R12, R14, R15
     - not simulation findings (synthesis, sign-off and layout)
   * - case 1, a line in three parts and segments under 32 bytes
     - sgl
   * - case 2, a walker record taken between two parts of a line
     - sgl: the other slots are held by first bursts of a port without
       credit, R1 lands, reads stall until then, burst b's first read
       follows R2's request, and R2 lands 1,500 cycles later. The run checks
       that this order happened.
   * - case 3, usable after a completion error, empty bursts hold no slot
     - errors
   * - case 4, every slot held by an aborted port
     - abort
   * - case 5, R_RDYs before BB_CREDIT is rewritten
     - reset
   * - M1, three reads in one line
     - sgl: the line at offset 3,008 of case 1 lands first, last, middle
       part, and the 64-byte bursts land their three parts in every order.
       The run checks the order of landing.
   * - M2, merge flag in the walker record
     - sgl, case 2
   * - M3, zero-length burst
     - errors: a zero-length transfer-ready (code 6) and a first burst of
       data length 0 leave STATUS at no slot in use and issue no read
   * - M4, burst end only at the last frame
     - errors: after an error on an SGL read the exchange takes a new record
       without code 8. abort: an exchange aborted before sending a frame
       takes a new record with a first burst.
   * - M5, failed link without port abort
     - abort (case 4), which shows the remedy: every slot held by a port
       without credit is freed by the abort bit
   * - M6, aborted burst released with a merge queued
     - errors: the error on the second read of a shared line, -2 to 8 cycles
       after the first read, with the next burst waiting for the slot. A
       stray merge count would send one of its frames early, which the
       payload check catches. Whether the merge is still queued at the
       error is not visible at the ports.
   * - M7, aborted burst released with its SGL read out
     - abort: the held SGL read lands after bursts started in every other
       slot. A descriptor write into another burst's record would show as a
       read outside that burst's list.
   * - P1, state word read-modify-writes that overlap
     - workload and sgl: the next transfer-ready of an exchange arrives 17
       to 32 cycles after its burst's last frame, and must pass. The sgl run
       also checks the walk position of every burst. end_row does the same
       with SLOTS burst ends about two cycles apart. The 16 cycles that the
       interface chapter leaves free are not tested.
   * - P2, bytes counted on arrival
     - sgl: the parts of one line land in consecutive completions, 1 or 2
       cycles apart as offered, and the frame is checked byte for byte.
       unaligned covers shared lines in random order.
   * - P3, two merges of one line at once
     - sgl, the same 64-byte bursts, whose first two parts land back to back
       in every order
   * - P4, frame picked twice
     - credits: one-frame and two-frame bursts of port 2 at BB_CREDIT 2 to
       4, each frame picked as it becomes eligible, with exact frame counts
       and BB_CREDIT[2] after each
   * - P5, frame of an aborted burst picked from stale eligibility
     - errors: the error sweep with ``port_frame_ready`` high
   * - P6, aborted burst released during its frame
     - errors: the error sweep with ``port_frame_ready`` held low and the
       next burst waiting

Readings of the interface chapter
---------------------------------

The testbench applies these readings where the chapter leaves a detail open:

* A reset is synchronized, so "falls at once" is checked from the 8th
  ``clk`` cycle after ``rst_n`` falls, and ``reg_ack`` and ``reg_irq`` from
  the 3rd ``reg_clk`` cycle of ``reg_rst_n``. "A few ``reg_clk`` cycles" for
  ``reg_irq`` is taken as 8.
* A read that an aborted burst issues after its error beat is one that it
  had requested before (interface chapter, Completions), so it is allowed
  within the 64 cycles that the check of aborted bursts gives, and the next
  burst in the slot issues no data read before that read's completion ends.
* A record for a port whose abort bit is set is stored and opens the
  exchange at offset 0, without a first burst.
* An access whose acknowledge arrives after a ``clk`` reset must have taken
  effect after that reset. One acknowledged up to 24 ``clk`` cycles after the
  reset began may have taken effect before it.
* Register bits outside the named fields are not checked, although the
  interface chapter gives them as zero.
* The abort run accepts the fall of ``port_xrdy_ready`` after 256 to 260
  transfer-readies, around the count that the interface chapter gives.
* What may be read of a list after an exchange's last needed entry is taken
  from the integration notes: up to 16 entries, within the 512-byte block
  of that entry. A burst may therefore read entries that only a later burst
  of its exchange needs.
* The chapter gives the 16 cycles after a burst end for transfer-readies
  alone. A record in those cycles is refused by the model in the same way,
  because the exchange may still read as active then.
* The sustained frame interval cannot be shorter than the time that the
  stream takes for one ready frame, so long_frames holds two ready frames
  to the frame interval bound of the build's SLOTS value. At 32 slots that
  is 66 cycles, a full frame of 65 beats at one beat a cycle. At 16 slots
  the bound is 128.4 cycles, and the design sends a full frame in 86.

Not covered
-----------

* A context record meeting a queued transfer-ready of the same exchange.
* The exact cycle in which a BB_CREDIT write meets a return or a pick: the
  write lands at an unknown cycle of its access, so the run checks only that
  the counter lies between the written value plus the returns after the
  acknowledge and the written value plus the returns after the request.
  Frames of a port during its BB_CREDIT write are not checked for credit.
* A pop and a violation in exactly one cycle: the crossing hides the cycle,
  so the pops are swept across runs of violations and the log is checked
  exactly.
* Rule 2 before rule 7: the abort bit aborts the active burst, so the pair
  cannot be set up at the ports.
* Completion errors on two reads of one burst, an error on a completion whose
  tag is not outstanding, a stray completion of more than one beat, and
  credit counters beyond 16 bits.
* A late SGL completion needs an engine that reads entries past those that
  the burst needs. An engine that never does so has no SGL read out when
  its burst ends, and late_sgl then checks only that the next burst in the
  slot is sent.
* Whether a burst takes the slot as soon as the previous burst has issued
  its last data read is not timed. late_sgl checks only that it is sent.
* No run lands an SGL completion error in the cycles before a burst's last
  beat in which the interface chapter leaves the outcome free.
* The bound of STATUS bits 13:8 after a burst end. It follows from the
  order in which the context engine takes its operations, and no run
  measures it.
* A completion in the cycle of its read's handshake, which the host model
  cannot send. The design counts its tag as outstanding.
* A tag issued again while the beats of its previous completion still wait
  in the realigner. By the realigner's pipeline the old record is taken 3
  cycles after the last beat and a new record cannot be written before
  about 8, and no run aims at that window.
* The frame interval at SLOTS = 12 in this bench, and scan, which the own
  scan shift simulation covers on the netlist. A build at SLOTS = 12 misses
  the bound by 0.10 cycles at seed 1 and 0.20 at seed 2 (R2 above).
* Three mutants of the sign-off draw survive, and they change no output
  under legal inputs: a reset of ``merge_read_valid`` that the minimum reset
  length clears anyway, an SGL request that never meets an abort request of
  the same slot, and a slot compare whose slot number is 12 only with its
  valid bit set. A fourth, which slows the walker (frame interval 128.85
  cycles, loop overhead 36.5), survived until the workload run judged the
  frame interval.
* Walker retries of a waiting read. A slot whose window is full and whose
  next read is 32 bytes or less passes the walker's rough room test at
  once, fails the exact test and waits again, so it takes the walker for a
  7-cycle op again and again until room is returned. In the errors run,
  before the holding bursts' lists were made of 512-byte blocks, such
  slots put the third read of the second-abort case 26 to 47 cycles after
  the SGL release, against 17 or 22 without them, and the delay changed
  from case to case. No run measures how far such retries slow other
  slots, and ``xrdy_to_read_cycles`` is taken without them.
* The parts of the design that exist only where a region holds one frame
  (26 to 32 slots) or from 24 slots up are outside sign-off's bench, mutants
  and coverage, which run the build's 16 slots. ``make bench-slots
  SLOTS_TRIAL=32`` runs the throughput runs and early_error,
  early_port_abort, write_guard, early_order, abort_queue and stray_queued
  there. The abort, errors and
  late_sgl runs fail at 32 slots on their own set-up checks, because their
  stimulus is timed for 16 slots, and the oldest-first pick has no run of its
  own, since the interface chapter leaves the order of frames of different
  bursts free.
* Out-of-order completions from 26 to 32 slots. There the walker spaces its
  reads by their completion beats, and the host model's completions, due a
  fixed latency after their reads, then seldom meet. At 32 slots only 12 to
  17 of about 6,200 completions of the workload and 15 to 46 of about 11,500
  of long bursts in random order return out of order (seeds 1 to 4), and at 29
  to 31 slots some seeds return none, so that those runs fail their check that
  a completion returned out of order. No run at these sizes varies the host
  latency. At 16 slots, where the walker does not space its reads, the
  workload returns 372 of 3,123 completions out of order at seed 1.
* The walker's rule that reads of a stopped or killed burst leave its read
  queue without spacing is covered by abort_queue only for bursts with one
  read in the queue at the error. No run leaves a read of a stopped burst in
  the queue past the walker's release of its record (design review, case
  E10), and no run covers a port abort or a kill against the queue.
* The RTL from an all-ones start state stops at the frame builder's
  assertions in the first ``clk`` cycle, because those assertions are
  enabled by the synchronized reset, which is high in that state until the
  reset reaches it. Sign-off does not run the RTL from all ones, and the
  netlists carry no assertions. With assertions off
  (``+verilator+noassert``) the errors run passes from that state.

Running locally
---------------

The bench builds as sign-off builds it, from the project root::

    verilator --binary --timing -Wno-fatal -j 4 --top-module hempstead_wde_tb \
      -Mdir build/tb/obj -o sim rtl/wde_pkg.sv <other rtl files> \
      tb/models/*.sv tb/wde_ref_pkg.sv tb/hempstead_wde_tb.sv
    build/tb/obj/sim +test=workload +seed=1 +period_ns=0.689

The kit clock gate cell needs a simulation model outside sign-off.

``make bench-slots SLOTS_TRIAL=32`` runs long_frames, the workload,
long_bursts in read and in random order and block_segments in the simulator
with a copy of the package at that SLOTS value in ``build/bench``, outside
sign-off. It fails on a failing run, and unless each frame interval is at
most 1,996.8 / SLOTS + 3.6 and the workload's ``loop_overhead_cycles`` at
most SLOTS times that bound less the 2,000-cycle latency. At 32 slots the
second limit is 112 cycles, the 80 cycles of sending and of the last
completion's further beats in the plan's slot loop plus 32 for a + b. At 32
slots it therefore fails on block_segments (Figures).

Where a slot's region holds exactly one frame (SLOTS from 26 to 32), ``make
bench-slots`` also runs ``early_error``, ``early_port_abort``, ``write_guard``
``early_order``, ``abort_queue`` and ``stray_queued``, and elsewhere it skips
them with a line that says so. In
``early_error``, ``early_port_abort`` and ``early_order`` all slots but one
are held by bursts of port 3 without credit, so each new burst (b) takes the
slot of the burst before it (a). In the first two, b reads data while a's last
frame is held by ``port_frame_ready``. A completion error on such a read or on
b's second SGL read, or the abort bit of either port, must then abort exactly
the bursts that the interface chapter names and leave the other whole.
``write_guard`` holds the stream for 300 to 1,200 cycles at a time under a
host latency of 30 to 70 cycles and must see a completion held at the host
port for 32 cycles of such a hold. Each run fails when its set-up did not
occur, and each was seen to fail on a copy of the RTL without the rule that it
covers. All four pass at 32 slots.

``abort_queue`` starts three 8 KB first bursts of port 0 and one of port 1
together 48 times, so that the walker's read queue stays full, and fails the
first data read of the burst of port 1 on its last beat after 0 to 23 cycles,
or after 120 to 304 cycles where that burst is 2 KB. Its reads issued from the
error beat on must follow it by at most 16 cycles where it is 8 KB and still
has reads to request, and by at most 80 where it is 2 KB (interface chapter,
Completions). At seed 1 the latest came 10 and 44 cycles after the error
beat, and each 8 KB burst had one read issued after it. On a copy of the RTL
with ``rush`` forced to 0 the first case failed at 48 cycles. The set-up
check, that at least 12 of the 24 bursts of 8 KB issue a read after the error
beat, was seen to fail on a copy of the testbench with a latency of 1,500
cycles for those reads.

``stray_queued`` holds ``host_rd_ready`` low once a 2 KB burst's first data
read waits at the port, sends one-beat completions on the six lowest tags
that are neither outstanding nor on ``host_rd_tag``, and then releases the
port. Each must be logged with code 10 and the burst sent whole. It passes at
16 and 32 slots, and it failed at 32 slots before the tag table left out the
tags of queued reads (design review, case E9).

``early_order`` holds the protocol model's cases P8 and P11. In eight cases
the last data read of burst a is held by the host until 500 cycles after the
first SGL entries of burst b are back, and then completes with
``host_cpl_error`` (on its first or its last beat) or with good data. In seven
of them a's last frame is shorter than 2,048 bytes, so b has free lines to
read into. Burst a must be aborted with code 9 or sent whole, burst b must be
sent whole with nothing logged for it, and b's first data read must follow the
last beat of a's held read, because a's last frame cannot be picked before it.
In six more cases b is 1,024, 2,048 or 2,080 bytes, no more than the
2,080-byte reserve of the plan (Slots), and a's last header is held at the
stream for 600 cycles after b's entries are back. The first data read of b
must then follow a's last beat, and b must end within 5,000 cycles of it.

At seed 1 of ``make bench-slots SLOTS_TRIAL=32``, b's first data read came 23
to 29 cycles after the held read's last beat (before a's last frame left in
the four cases with good data), and in the reserve cases 20 cycles after a's
last beat, with b ending 405 to 742 cycles after it. With the walker's early
reads allowed before ``frame_last_picked``, the first case failed as it is
and on a copy of the testbench that gives it good data (b read at cycle
10,295, the held read ended at 10,840, and b never ended). With the reserve set to 0 bytes, the first reserve
case failed (b of 2,048 bytes read at 38,992 before a ended at 39,655, and
never ended). The set-up checks were seen to fail on copies of the testbench
whose held read had a latency of 50 cycles or whose stream was not held.

``make loop-trace SLOTS_TRIAL=32`` runs the same workload with
``tests/cases/frame_loop_trace.sv`` as a second top, which prints the reads,
completions, window releases, frame record starts, eligible slots, picks and
frame starts and ends, and ``model/frame_loop_trace.py`` splits each slot's
loop into its parts. ``make loop-model`` runs a cycle model of the loop. Both
are analyses outside sign-off and CI; they stop with an error on a log that
they cannot read, and the trace script was seen to stop on an unreadable
line, a missing window and a frame whose reads do not add up.

Own checks
----------

The sign-off command leaves some targets of the specification unmeasured.
The project's own scripts cover them, each run from make. Every script
exits non-zero on a miss and when it cannot run, for example on a missing
file, an unparsed line or an empty result, and the target then fails. A
check reads the layout or netlist and never writes it back.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - reads
     - rule
   * - ``check-clock-slew``
     - ``scripts/checks/clock_slew.tcl``
     - the database of ``CHECK_STAGE`` (``final`` by default), at SS, TT and
       FF in modes func and shift, with the wires of a routed layout as
       OpenROAD's extractor gives them, which is how sign-off extracts
       (``flow/eco_spef.tcl``)
     - slew at most 45 ps, the SDC's limit on clock paths, at every pin of
       the clock network
   * - ``check-clock-skew``
     - ``scripts/checks/clock_skew.tcl``
     - as above
     - skew at most 60 ps over the sinks of ``clk``, and of ``reg_clk``
   * - ``check-clock-wires``
     - ``scripts/checks/clock_wires.tcl``
     - the DEF of ``CHECK_STAGE``
     - no non-leaf clock wire below M6 outside pin access
   * - ``check-slvt``
     - ``scripts/checks/slvt_share.tcl``
     - the database of ``CHECK_STAGE``
     - SLVT cells at most 28% of the counted cells
   * - ``check-reset-x``
     - ``tests/cases/reset_x_tb.sv``
     - the RTL
     - no unknown control output once both resets have taken effect
   * - ``check-reset-x-netlist``
     - ``tests/cases/reset_x_tb.sv``
     - ``RESET_X_NETLIST`` (the stitched netlist by default)
     - as above, with the kit's cell models
   * - ``check-scan``
     - ``scripts/checks/scan_chains.py``, ``tests/cases/scan_shift_tb.sv``
     - ``SCAN_NETLIST`` (the stitched netlist by default)
     - 24 chains of at most 800 flops that shift a random pattern unchanged
   * - ``check-pin-order``
     - ``scripts/handoff/pin_order.py``
     - the final DEF and ``doc/pin_order.csv``
     - every pin on its edge, in its place and layer, as the committed table
   * - ``check-floorplan``
     - ``scripts/check_floorplan.tcl``
     - the placed DEF and the floorplan's DEF
     - outline, starting utilization, macro columns, orientation and order,
       channels alike and clear of cells, pins on their edges and layers
   * - ``check-placement-legal``
     - ``scripts/checks/placement_legal.tcl``
     - the DEF of ``CHECK_STAGE``
     - region members inside their boxes, and OpenROAD's
       ``check_placement`` clean with the region in place (stands in for
       sign-off's legality check, see below)
   * - ``test-gate-copies``
     - ``tools/compare_copy.py``, ``tests/cases/rewire_gate_copy.py``
     - the clock tree stage's netlist, with the first gate copy's enable
       moved to ``scan_en``
     - the equivalence proof's join of the gate copies refuses that copy

The clock network is traced from the ports ``clk`` and ``reg_clk``
through buffers, inverters, other combinational cells and clock gates
(from CLK to GCLK). A register, latch or SRAM pin that is the cell's clock
pin is a sink. The slew check reads the late slew at every pin on the
network's nets, which covers the inputs and outputs of the buffers and
gates and every sink. The skew check takes the arrival of the rising edge
at every sink, once under the late and once under the early analysis, and
judges the larger of the two spreads. Both read the constraints of the mode
with ``::clock_tree_built`` set, so the clocks are propagated. A layout
with wires is extracted with the kit's rules, and one without is estimated
from placement, which the report states.

Sign-off's legality check stops in OpenROAD's ``check_placement`` on this
layout (``vector::_M_range_check``, in ``checkRegionOverlap``). That
function takes a region member's row as its height above the core divided
by its own height, and looks the index up among the rows that exist. The
macro tier leaves 316 of the core's 514 row positions without a row, so
the index of any member of the register port's region in the north band
runs past the list of 198 row positions. The own check reads the layout,
adds in memory a row one site wide at the core's west edge at each empty
row position, and runs ``check_placement`` with the region in place, which
then judges placement, rows, site alignment, overlaps, padding and region
membership over every instance. An instance that touches one of the added
rows fails the check, since it lies where the layout has no row. On the
release layout of p10 it passes with 2,086 region members and 316 rows
added.

The equivalence proof joins each copy of a clock gate to its gate before
the checker reads the netlist, once each copy's clock, enable and test
enable are shown to carry its gate's by structure (Tools, Equivalence,
gives the rule). On the clock tree netlist of run p14 the
join took 449 copies. With the first copy's enable moved to ``scan_en`` by
``tests/cases/rewire_gate_copy.py`` it stops and names that copy, its
enable's source and its gate's. ``make test-gate-copies`` repeats that in
CI and passes only when the join is refused.

The pin-order check was run on a copy of the final DEF of the layout of
3bb23f2 in which ``tests/cases/swap_pins.py`` had exchanged the places of
``host_cpl_data[0]`` and ``host_cpl_data[1]``. Against a table written from
the unchanged DEF it exited 1 and listed the two rows that differ, north
positions 395 and 405 (x 356.988 and 360.732 um), each with the table's pin
and the layout's. On the unchanged DEF it passes with 988 pins (494 north,
363 south, 82 west, 49 east), and on an unreadable DEF it exits 2.
``make test-pin-order`` repeats the exchange on the current layout in CI and
passes only when the check exits 1 and names both pins.

A leaf net drives at least one sink, and every other net of the clock
network is non-leaf. Pin access is the part of a non-leaf net below M6 of
which every point lies within 1.0 um of the net's own pin shapes (the
via stacks and short jogs that reach a cell pin or the clock port). The
report ``build/checks/clock_wires.rpt`` is a hand-off item. It gives the
wire length by layer for leaf wire, non-leaf wire and non-leaf pin access,
lists every non-leaf shape below M6 outside pin access, and gives each
clock net's length by layer.

The SLVT share counts every standard cell with a function, clock, hold and
tie cells included. Macros and the physical cells (taps, fillers, decaps
and antenna diodes) are left out, because they have no threshold choice.

The reset check starts the RTL from the simulator's unknown state with
``rst_n`` low for 32 ``clk`` cycles and ``reg_rst_n`` low for 8
``reg_clk`` cycles from time 0. Payload inputs are held unknown and every
valid input low. From the 4th cycle of each reset's clock to 600 ``clk``
cycles after the register reads that follow the resets, it samples
``host_ctx_ready``, ``host_rd_valid``, ``host_cpl_ready``,
``port_xrdy_ready`` and ``port_frame_valid`` at every falling ``clk``
edge, and ``reg_ack`` and ``reg_irq`` at every falling ``reg_clk`` edge.
The frame flags are checked while ``port_frame_valid`` is high, and
``reg_rdata`` while ``reg_ack`` is high. It reads ID, CONTROL, STATUS,
BB_CREDIT[0] and LOG_COUNT. The clock gate cell is simulated by its own
model in ``tests/cases/clock_gate_cell.sv``. The RTL resolves an unknown
condition to one branch, so the same testbench also runs on a netlist,
whose cell models keep the unknown.

The scan check traces each chain backwards from ``scan_out[k]`` through
buffers, inverters, scan flops (QN to SI) and lock-up latches (Q to D) to
``scan_in[k]``. A chain fails when it ends anywhere else, loops, holds more
than 800 flops, ends on the first stage of a synchronizer (an instance
named ``*_sync.stage[0]``), or changes clock between two flops without a
lock-up latch. Every register of the netlist must be on a chain. The
simulation then holds ``scan_en`` high and both resets inactive, toggles
both clocks together at 200 MHz, and shifts a random pattern 64 bits
longer than the longest chain into every chain. Each ``scan_out`` bit is
compared with the ``scan_in`` bit of the traced length before it, inverted
when the chain holds an odd number of inverting cells. The kit's cell
models are used in place through generated modules for the LVT and SLVT
names, which give register and latch outputs a delay of 1 ps, so that a
flop behind a clock gate or a deeper branch of the tree never takes its
neighbour's new value in the same time step. ``tests/cases/scan_small.v``
is a hand-made netlist of three chains that exercises the tracer, with a
lock-up latch, a clock gate, buffers and inverters in the chains.

Each check was seen to fail once on a bad input:

* Clock slew and skew failed on the placed database, which has no clock
  tree yet (slew over 27 ns, skew over 27 ns).
* The clock wire check failed on a trial clock tree and route of the
  placed database, made in the checks' build folder, whose trunk nets
  step down to M4 and M5 away from any pin, and it refused the placed DEF,
  which has no wires.
* The SLVT share failed at 100% on a copy of the placed DEF in which every
  LVT cell was renamed to its SLVT twin.
* The reset check failed when told to sample from the 3rd cycle of each
  reset (``RESET_X_ARGS=+effect_cycles=3``), before the reset has reached
  the ports.
* The scan trace failed on ``tests/cases/scan_small_broken.v``, in which
  one SI is tied low, and the shift simulation of that netlist failed
  against the table traced from the intact ``scan_small.v``. The same
  was seen on a copy of the stitched netlist with one SI tied low.
* The placement check failed (exit 1) on two copies of the final DEF of
  the release layout that ``tests/cases/move_cell.py`` made: with the
  register port's flop ``u_regs.access_done`` moved to x 300.024 um in the
  south band, the own box test and ``check_placement``'s region, overlap
  and padding tests named it; with the walker flop ``u_walker.address[0]``
  moved into the tier at the core's west edge (2.160, 59.940 um), the
  check named it as lying where the layout has no row, and
  ``check_placement`` failed its row test. On a DEF that does not exist it
  exits 2.
* The floorplan check failed (exit 1) on a copy of the same DEF with the
  first context record SRAM moved 0.108 um east (channels 6.534 to 6.642
  um, not alike).
