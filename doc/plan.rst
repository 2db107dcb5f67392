Plan
====

hempstead_wde is the FCP initiator write-data engine of a four-port 64GFC
host bus adapter. It is one level, implemented flat on ASAP7 at 1.45 GHz, with
about 75,000 standard cells and 34 SRAM macros. The host interface lies along
the north edge, the port mux and receive path along the south edge, the
register port on the west edge and the scan ports on the east edge. What is
seen at the ports and registers is specified in the interface chapter, and
the handshakes between the two halves of the RTL in the units chapter.

Until trial synthesis and the first placement have run, the counts, areas and
power figures in this chapter are estimates. Measured figures are recorded in
runs/ with the run that made them.

Data flow
---------

A burst enters in one of two ways. A context record written by firmware with
a first-burst size above zero creates a burst at relative offset 0 at once.
Later bursts come from an FCP_XFER_RDY on the south edge, which is
queued and then checked against the exchange's context. A burst that passes
takes a free slot.

The slot's walker reads the burst's SGL entries from the walk position held
in the context, finds the segment that holds the burst's offset and issues
host reads. Completions return out of order. Each is matched to its tag,
rotated from host lanes into buffer lanes and written as whole 256-bit lines
into the slot's region of the data buffer. Lines that several reads share are
merged as described under Shared lines.

Each slot counts the bytes that have landed for each frame. When a frame is
complete and its port holds credit, the picker selects the slot, takes one
credit and the frame builder sends a header beat followed by the data beats.
The frame builder returns the sent lines to the walker's window and, after
the burst's last frame, frees the slot and ends the burst in the context.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - place
     - function
     - storage
   * - wde_reg_if
     - west
     - register port handshake in ``reg_clk``, request and acknowledge crossings
     - few flops
   * - wde_regs
     - west
     - CONTROL, S_ID and BB_CREDIT per port, violation log, counters
     - flops
   * - wde_ctx_intake
     - north band
     - accepts context records and starts first bursts
     - none
   * - wde_xrdy_queue
     - south band
     - input register and 256-entry queue of transfer-readies, bypass when
       empty
     - one 256x128
   * - wde_burst_check
     - south band
     - context read-modify-write engine, transfer-ready checks, burst end,
       violation reports, init sweep
     - context store, four 256x128 and four 256x64
   * - wde_slot_table
     - both bands
     - SLOTS walker records and frame records, free list, per-slot clock
       gates
     - flops
   * - wde_walker
     - north band
     - SGL fetch, segment search, read cutting, 2 KB in flight per slot, walk
       position write-back
     - descriptor store, eight 256x64
   * - wde_tag_table
     - north band
     - 256 read tags, free list, tag records
     - one 256x64
   * - wde_cpl_realign
     - north band
     - tag lookup, byte rotation, whole-line and descriptor writes, merge
       queue
     - a few queued lines
   * - wde_data_buffer
     - tier, centre and east
     - eight banks, write queue, frame reads first, pipelined read mux
     - sixteen 256x128
   * - wde_frame_pick
     - south band
     - eligibility, pick (round-robin, from 24 slots up oldest first) and
       credit decrement in two cycles
     - four credit counters
   * - wde_frame_build
     - south band
     - header beat, data beats, SEQ_CNT, window release, slot release, burst
       end
     - flops

The host half is the walker, tag table, realigner and data buffer. The
control half is the rest. The halves meet only at the handshakes of the
units chapter.

Slots
-----

A slot has two records. The walker record holds the walk state of one burst,
and the slot's 32 descriptors in the descriptor store belong to it. The frame
record holds the header fields of one burst, its frame byte counters and its
send position. A burst takes the walker record first and then the frame
record, before its first data read except where a region holds one frame
(below). The walker record is freed in the cycle after the burst's last data
read is issued, so the next burst can fetch its SGL entries while the frame
record still sends the previous burst's last frames. A picked frame is always
sent whole, also when its burst is aborted after the pick.
The new burst's data reads start when the frame record is free, except where
a region holds one frame (below). An SGL read that the previous burst still has
outstanding belongs to that burst, so the new burst's first SGL read waits
until it has returned, and an error on it aborts the previous burst if that
burst is still in the frame record.

Where a region holds one frame (R = 64, from 26 to 32 slots), the walker record keeps
its line pointer and free-line count from one burst to the next, in a field of
their own beside the header. Once the frame record has picked the last frame of
its burst (``frame_last_picked``), the new burst issues data reads into the
lines that this frame gives back, before its own frame start. It starts on the
line after the previous burst's last line and passes that line to the frame
record with its frame start (``frame_start_line``), and the frame record keeps
the bytes that landed before it. Such a burst makes a read before its frame
start only while more than 2,080 bytes of it are left, so its last read, after
which its walker record is freed, always follows the frame start. A port abort or a completion error does not kill a burst that
has reads out before its frame start. Its reads stop, it takes the frame record
as usual, starts it aborted (``frame_start_error``, or ``frame_start_killed``
after a port abort) and ends when its reads are
back, and it keeps its walker record until then. A burst that ended well does
not wait at its end for reads out, because those are the next burst's. A burst
without reads before its frame start starts a new ring at line 0, since an
aborted burst may leave lines that were never given back.

Walker records are placed in the north band and frame records in the south
band, so that no slot field has to cross the macro tier in each cycle. Descriptors are
written for one burst and are not reused by another.

Slot ``s`` owns buffer lines ``s x R`` to ``s x R + R - 1``. R
(``REGION_LINES``) is 2,048 / SLOTS rounded down to a multiple of 16 lines.
Sixteen lines are 512 bytes, the largest read, and a multiple of 16 also makes
each region start in bank 0. Burst byte ``b`` lies in region line
``(L + b / 32) mod R`` at lane ``b mod 32``, so each frame starts on a line.
The start line ``L`` is 0, except that a burst that reads before its frame
start continues the ring after the burst before it (below).

The frame byte counters of a slot are indexed by frame number modulo
``FRAME_COUNTERS``. A window of R lines touches at most (R + 126) / 64 frames
of 64 lines, which the package rounds up to 2 or 4. A byte count of 12 bits
per frame replaces a present bit per line, which at 32 slots is 2 x 12 = 24
flops per slot instead of 64.

.. list-table:: Region per slot count
   :header-rows: 1

   * - SLOTS
     - 2,048 / SLOTS
     - region lines (R)
     - region bytes
     - lines used
     - FRAME_COUNTERS
   * - 12
     - 170.7
     - 160
     - 5,120
     - 1,920
     - 4
   * - 16
     - 128
     - 128
     - 4,096
     - 2,048
     - 4
   * - 24
     - 85.3
     - 80
     - 2,560
     - 1,920
     - 4
   * - 32
     - 64
     - 64
     - 2,048
     - 2,048
     - 2

Where a region holds exactly one frame (26 to 32 slots), a new burst reads ahead of
its frame start into the lines that the last frame of the burst before it gives
back, and the slot pipeline model (chapter Protocol models) checks this cycle
by cycle at two slots and two tags, with a frame of two lines whose lines go
back one line ahead of its reads. It checks that a line is written only by the
read that claimed it from the lines given back and never before the frame that
held it has read it, that every frame reads the lines of its own burst, frame
and SEQ_CNT order, and that no state is stuck. It leaves out shared lines, the
port abort, reads of more than one line, the walker engine's steps and the pick
order, so the oldest-first pick is checked only as one of the picker's choices.
``make model`` ran it (slot_pipeline, 4 threads) in 249 s over 4,370,905
states without error, and five runs that each restore an unsafe rule stop on
their errors.

Memories
--------

.. list-table::
   :header-rows: 1

   * - store
     - macros
     - organisation
     - written by
     - read by
   * - data buffer, 64 KB
     - 16 x 256x128
     - 2,048 lines of 256 bits in 8 banks, bank = line[2:0], a bank is a
       pair of macros side by side
     - realigner (lines and merges)
     - frame builder, realigner (merge reads)
   * - context store, 1,024 exchanges
     - 4 x 256x128, 4 x 256x64
     - 4 banks by xid[9:8], each a 128-bit record and a 64-bit state word
     - intake, checker, walker (walk position), frame builder (burst end),
       all through the checker's one read-modify-write engine
     - checker, which passes the walk position to the walker
   * - descriptor store, 32 per slot
     - 8 x 256x64
     - 1,024 x 128 bits, 4 banks by index[1:0], row = {slot, index[4:2]}
     - realigner (SGL completions)
     - walker
   * - transfer-ready queue
     - 1 x 256x128
     - 256-entry FIFO
     - south input register
     - checker
   * - read tags
     - 1 x 256x64
     - one record per tag
     - walker
     - realigner

Every SRAM input comes from a register and every output goes to a register,
so an access takes two cycles from the address register to the data register.
A frame read takes ``BUFFER_READ_LATENCY`` (6) cycles from the line address
to the line, through the pipelined read mux along the south band. Frame reads
have priority in each bank and completion writes wait in a short queue, so a
bank conflict can lower ``host_cpl_ready`` but never stalls the frame stream.

The SRAMs have no write mask, so lines that several reads share are merged
(see Shared lines). The context store is not reset, so the checker
clears the state words of all 1,024 exchanges after ``rst_n``, four banks at
once, in 1,024 / 4 = 256 cycles (``SWEEP_CYCLES``). The data buffer,
descriptor store, queue and tag records need no clearing, because flops say
which entries are live.

SRAM timing
~~~~~~~~~~~

The SRAM views of the kit are typical only, so the figures below are
estimates. The views give a clock-to-output time of 218 ps and 50 ps of
set-up and hold on each input. Sign-off derates the SRAMs by 10% for the
missing corners and the aged set-up adds 1.06, so the read takes
218 ps x 1.10 x 1.06 = 218 ps x 1.166 = 254 ps. Of the 689 ps period, 20 ps
go to set-up uncertainty, which leaves 415 ps and, after the capture flop's
set-up time, about 390 ps for the wire and mux from the SRAM pin to its data
register.

The SRAMs need their 50 ps of hold at all corners on all inputs. There are
21 x 138 + 13 x 74 = 3,860 inputs (enable, write, 8 address bits and the data
bits of each macro). The SRAM clock pins count in the 60 ps skew like any
other sink, and they may lead the band registers by what the spread among the
flops leaves of that budget, about 30 ps. The lead helps hold at the SRAM
inputs and gives the read path the same 30 ps, while the paths into the SRAMs
lose it. The rest of the hold margin comes from the 30 to 80 um of wire
between the band registers and the macro pins and from delay cells placed in
the bands, budgeted at two per input, which is 7,720 cells of the cell budget.

Shared lines
------------

A buffer line is shared when its bytes come from more than one read. This
happens at a segment end, where a read cut falls inside a line, and in
segments shorter than 32 bytes, which can put three or more reads into one
line. The tag record says whether the first and the last line of its read are
shared.

The realigner writes a line that no other read shares straight into the
buffer. Every part of a
shared line, the first to arrive included, goes through the merge queue,
which reads the line, merges in the part's bytes and writes the line back.
Merges of one line are done one at a time in arrival order, and a merge's
read is ordered after all earlier writes of that line. No record keeps a
flag that says which parts have landed. The merge queue uses idle bank cycles,
so a completion never waits for another one. A full merge queue lowers
``host_cpl_ready``. A merge reports its landed bytes when its write reaches the
SRAM, and a frame becomes eligible only when its byte count is complete. An
aborted burst frees its frame record only after its queued merges have been
written, because a later merge would write into the next burst's lines.

Merging all parts costs a read cycle per part of a shared line. When
segments and burst offsets are multiples of 32 bytes no line is shared, so the
bound throughput figure does not depend on merges.

A frame gives its lines back to the walker as it reads them, 16 at a time and
the rest at its end, and frame reads go ahead of every buffer write, so a line
is read before a completion for its new data can reach it. Where a region holds
one frame the release runs 32 lines ahead of the reads: the first 32 lines go
back when the frame's first read issues and each further 16 lines after 16 more
reads. The data buffer then holds every write to the slot from the frame's
first read until its last beat has left (``write_guard``), which lowers
``host_cpl_ready`` for every slot while it holds. Since a picked frame is always
sent, the guard always ends. With a host read latency of 2,000 cycles a write
is held only when the stream stops for about 2,000 cycles during a frame. The
release stays tied to the frame's reads, so the walker's reads keep the pace of
the frame stream.

The rule replaces two forms of written flag that lose bytes.

* A flag per boundary fails when three reads share a line. Segment 1 ends at
  frame offset 1,000 and segment 2 starts 8 bytes below a host 512-byte
  boundary, so the line of offsets 992 to 1,023 gets part P (992 to 999),
  part Q (1,000 to 1,007) and part R (1,008 to 1,023). If R lands after P
  but before Q, it finds no flag at the Q to R boundary, writes the whole line
  and overwrites P's bytes. Segments shorter than 32 bytes do the same.
* A flag per frame in the walker record is cleared when the next burst takes
  the record before the first burst's reads have all returned. The second
  part of a line is then written whole and destroys the first part's bytes.

With all parts merged, the order of arrival does not matter and nothing
survives from one read to the next, so neither case can arise.

Latencies
---------

A transfer-ready accepted on the south edge must leave as a host read request
on the north edge within 16 cycles when nothing else is in flight, because
that time lengthens the read loop that sizes the buffer. A burst's first host
read is its SGL read. The stages add up to about 12 cycles (estimate). Where
a region holds one frame the read queue (Throughput) adds a cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - input register
     - 1
   * - queue bypass
     - 1
   * - context read (address register, SRAM, data register)
     - 3
   * - offset, length and burst size checks
     - 1
   * - slot allocation
     - 1
   * - walker's first request (SGL address)
     - 1
   * - tag allocation
     - 1
   * - read arbiter
     - 1
   * - output register
     - 1
   * - handshake with ``host_rd_ready`` high
     - 1
   * - total
     - 12

The picker takes two cycles. In the first it registers the eligible slots,
those whose next frame is complete, whose burst is not aborted and whose port
holds credit above zero. In the second it chooses one round-robin and
decrements that port's credit, so the next pick sees the new count. From 24
slots up it chooses the oldest eligible frame instead, from a matrix that
orders the slots by the cycle in which their next frame became complete, before
the credit check (slots whose frames became complete in one cycle by index).
A frame that waits for its port's credit therefore keeps its age. It picks
the next frame while the current one is being sent. The shortest frame is a
header beat and one data beat, so a pick every two cycles keeps the stream
full. A three-cycle pick would leave the stream a third idle on such frames.

The testbench measures both figures (``xrdy_to_read_cycles`` from an
uncontended run, ``short_frame_interval_cycles`` from the short-frame run)
against the limits of 16 and 2 cycles.

Throughput
----------

The throughput follows from Little's law. The bytes held in the read loop
equal the throughput times the loop time.

At 32 slots each region is 2,048 bytes, one frame, and frames are sent only
when complete. With the 2,000-cycle host read latency, one 2,048-byte frame
every 66 cycles means that 32 x 2,048 bytes must go round the loop in
32 x 66 = 2,112 cycles. A slot's loop is 65 beats of sending (one header and
64 data beats), the delay ``a`` from a line's release to the next read
request, 2,000 cycles of latency, 15 further beats of the last completion and
the delay ``b`` from its last beat to the pick.

65 + a + 2,000 + 15 + b <= 2,112, so a + b <= 32.

a + b is budgeted at 30 cycles, which gives (2,080 + 30) / 32 = 65.9 cycles
a frame. The workload run reports the loop less the host latency
(``loop_overhead_cycles``), which holds a + b, the 80 cycles of sending and of
the last completion's beats, and the time that completions and frames queue.
At 66 cycles a frame the completion port and the frame stream each carry about
97% of the beats they can, so that queueing alone takes far more than the 2
cycles a frame that the budget leaves. At seed 1 a build of 96e2eb4 at 32
slots has a loop overhead of 103.2 cycles.

The derivation holds a slot that keeps its burst and reads as fast as its
lines come back. At 32 slots six measures bring the loop close to it. Each is
built only where a region holds one frame or from 24 slots up, so the 16-slot
build does not carry them.

* A new burst reads before its frame start (Slots), so a burst change no
  longer waits for the sending of the last frame before it, which cost about 65
  cycles at one loop in nine of the workload.
* A frame gives its lines back 32 lines ahead of its reads (Shared lines), so
  a slot's last read of the next frame goes out about 32 cycles earlier. The
  release stays tied to the frame's reads, because reads that go out in bunches
  wait longer at the host. The loop then holds only about 34 of the 65 beats
  of sending, so a + b with the queueing may take about 63 cycles, and the
  frame stream (65 of every 66 cycles) and the completion port bind before
  the budget of a + b does.
* The walker reads the picked slot's descriptor during the op before, which
  saves the segment and wait steps of a read, and takes a slot back in the
  cycle that its room is enough.
* A burst's first SGL read takes four entries, and a later one waits until the
  burst is seen to need a further entry, counted in 32-byte units. This cuts the
  SGL beats at the completion port from about one a frame to a third.
* The picker takes the oldest eligible frame (Latencies).
* Where a region holds one frame, issued reads wait in a queue of four and
  leave it no faster than the completion port can return them. A read is
  offered no sooner than one cycle for each completion beat of the read before
  it. With a fixed host latency the completions then fall due one after
  another, so a host that returns any due completion first still returns them
  in the order of the reads. Without the queue, the four or five reads of a
  frame met other frames' reads at the host, and the frame's last read waited
  about 34 cycles there and often completed after reads issued later. A read
  of a burst that has been stopped or killed leaves the queue without waiting
  until the walker releases the burst's record, a few cycles after the stop,
  and reads still queued after that keep their spacing (design review, case
  E10). The
  queue adds a cycle to the transfer-ready to read latency.

The design as built, at 16 slots, meets the bound. Builds at 12 slots and at
17 to 30 slots miss it, and builds at 31 and 32 slots meet it with the host
latency fixed at 2,000 cycles. The figures at 32 slots, from the testbench at
commit 96e2eb4, seeds 1 to 4, in cycles a frame against the bound of 66.0:

.. list-table::
   :header-rows: 1

   * - run
     - figures
     - within 66.0
   * - long bursts, completions in read order
     - 65.76 to 65.84
     - yes
   * - long bursts, completions in random order
     - 65.81 to 65.88
     - yes
   * - sustained workload (16 KB bursts over segments of 2 to 16 KB, random
       order)
     - 65.73 to 65.81
     - yes
   * - 512-byte segments (block_segments), read order
     - 66.24 to 66.45
     - no, an input outside the bound's definition (interface chapter,
       Performance)

The figures hold for the testbench's host, whose latency is fixed. With the
queue, a host whose latency varies by a few cycles still returns completions
out of order, and the frame interval rises again: spread evenly over 8 cycles
or more around 2,000, the workload misses 66.0. The run record "Frame interval
at 32 slots: the architecture changes" gives the loop's parts, the runs behind
these figures and those of a varying latency.

With fewer slots the region grows and the loop loses the sending time. At 12
slots a 2 KB region would give at best (65 + 2,000 + 15) / 12 = 173 cycles.
The region of 160 lines holds the frame being sent as well as the 2 KB of
reads in flight, so sending overlaps the next reads and a slot's loop is the
host latency with its read's beats and pipeline, about 2,040 cycles. That is
2,040 / 12 = 170 cycles a frame.

The limit is the line through these two points in 1 / SLOTS, with 0.01 cycles
for rounding:

frame interval <= 1,996.8 / SLOTS + 3.6

.. list-table::
   :header-rows: 1

   * - SLOTS
     - bound (cycles a frame)
   * - 12
     - 170.0
   * - 16
     - 128.4
   * - 24
     - 86.8
   * - 32
     - 66.0

The walker cuts reads at segment ends, at host 512-byte boundaries (which
also keeps each read inside a 4 KB page) and at frame boundaries, so a full
read returns 16 beats. The bound holds over the segments that its definition
names (interface chapter, Performance). The workload prints ``slots`` and
``frame_interval_cycles``. A second run with unaligned segments reports its
own figure, which is not bound.

Flops and cells
---------------

All flops are scan flops on 24 chains of at most 800 flops, so the
block holds at most 24 x 800 = 19,200 flops. The planned cell count is 75,000,
of which the SRAM hold delay cells take about 7,720 and SLVT cells may be at
most 28% (21,000). The flop count binds as hard as the cell count. The slot
records scale with SLOTS while the SRAM registers, tags and queues do not, so
SLOTS is the parameter that sizes the block. Slot records hold only what the
walker and frame builder use.

Trial synthesis counts flops against 19,200 and cells against 75,000 and sets
SLOTS (planned 32, accepted 12 to 32) to meet both. The result and the chosen
SLOTS are recorded in runs/. The limits allow a ceiling of twice the planned
cell count, and the sign-off machine fits about 110,000 synthesized cells in
one level. The parts built only from 24 slots up or where a region holds one
frame add flops that no build under the flop limit carries: at 32 slots trial
synthesis of commit 2d310a2 gives 102,579 cells and 29,462 flops, so the block
is built at 16 slots.

The layout adds about as many cells again as synthesis gives. The table
counts the placed cells of release 1.0 (run p12, equal to p10), release
1.1 (run p15) and release 1.2 (run p16) by kind, as
``scripts/cell_kinds.py`` sorts them by name, master and the stage whose
layout first holds them.

.. list-table::
   :header-rows: 1

   * - kind
     - 1.0
     - 1.1
     - 1.2
     - added by (1.1)
   * - logic of the netlist
     - 58,385
     - 51,067
     - 46,685
     - synthesis; sized by every repair, and some cells replaced by rebuilt
       logic
   * - logic rebuilt by the setup repairs
     - 7,397
     - 16,777
     - 23,939
     - placement 959, tree 5,114, stitch 7,585, global route 3,119
   * - clock gates and copies
     - 163
     - 163 + 449
     - 163 + 449
     - synthesis; copies by the tree stage's script
   * - clock buffers
     - 1,853
     - 5,140 + 51 + 28
     - 2,364 + 45 + 36
     - the tree builder; the planned top; the delay cells that balance it
   * - hold cells
     - 8,334
     - 7,870
     - 5,345
     - hold repair: tree 412, stitch 6,556, global route 603, ECO 299
   * - repair buffers
     - 49,843
     - 46,247
     - 42,983
     - slew, capacitance and setup repairs: placement 25,220 (most inside
       timing-driven placement), tree 7,370, stitch 9,514, global route
       3,828, route and ECO 315
   * - scan_en tree and lock-up latch
     - 906
     - 926
     - 926
     - stitch
   * - port buffers and tie copies
     - 891
     - 857
     - 900
     - placement
   * - placed cells
     - 127,772
     - 129,575
     - 123,835
     -
   * - taps and end caps
     - 2,627
     - 2,627
     - 2,627
     - floorplan

Of release 1.1's 33,706 SLVT cells (26.01%), 5,191 are clock buffers and
the tree's top. The setup repair on global routes first sizes and buffers
and only then swaps thresholds for the ends that are left, because in one
pass it swapped 16,745 cells and took the share to 29% (run p15).

Release 1.0 has 8,907 more INVx1 than synthesis gives: 11,161 repair
inverters (7,404 of them from timing-driven placement, which buffers with
inverter pairs) and 820 in rebuilt logic, less 3,074 of the netlist's own
that the repairs sized up or removed.

Floorplan
---------

Area
~~~~

.. list-table::
   :header-rows: 1

   * - macro
     - size
     - area
     - count
     - total
   * - 256x128
     - 16.72 x 84 um
     - 1,404.5 um2
     - 21
     - 29,494 um2
   * - 256x64
     - 16.72 x 42 um
     - 702.2 um2
     - 13
     - 9,129 um2
   * - all macros
     -
     -
     - 34
     - 38,623 um2

The core area is (38,623 um2 + cell area) / 0.62, the starting utilization.
With about 10,000 um2 of cells (estimate) that is 48,623 / 0.62 = 78,400 um2.
At the 4:1 outline the core is 560 x 140 um, long edges north and south.
The die is set from the cell area measured at trial synthesis, which becomes a
goal on die area at RTL freeze.

Macro tier
~~~~~~~~~~

The 34 macros stand in one tier across the middle of the core, 84 um tall,
between a north band and a south band of (140 - 84) / 2 = 28 um each. The
256x64 macros are stacked in pairs, one pair to a column, and the tag memory
stands alone in a column. That makes 21 + 6 + 1 = 28 columns.

Columns are paired face to face, MY on the west and R0 on the east, so that
the two macros share one pin channel, and pairs stand back to back. A macro's
clock pin lies at the top of its pin edge, so the lower macro of each stacked
pair is also flipped upside down (R180 on the west, MX on the east). Its
clock pin then faces the south band, where the leaf of the clock tree stands,
rather than the middle of the tier, 42 um from any row. The 28
columns take 28 x 16.72 = 468.2 um of the 560 um, which leaves 91.8 um for 14
channels. At 6 um a channel there is 7.8 um to spare. The width grows only
with the square root of the area, so below about 8,600 um2 of cells (core
76,200 um2, width 552 um) six-micron channels no longer fit. The floorplan
script therefore derives the channel width from the measured cell area.

Macro obstructions stop at M4, so signals cross the tier on M5 to M7. No SRAM
I/O register is placed in a channel, and the band registers stand 30 to 80 um
of wire from the macro pins.

The tier holds no rows, so no cell stands in it. Each clock crosses it on
M7 without a buffer: ``clk`` once at the centre of each of eight stretches
and ``reg_clk`` once at the west end (Clocks).

.. list-table:: Tier from west to east
   :header-rows: 1

   * - group
     - columns
     - width at 6 um channels
     - north band above
     - south band below
   * - context store
     - 6 (4 x 256x128, 2 stacked pairs of 256x64)
     - 118.3 um
     - register port (west end), context intake
     - register port (west end), checker
   * - queue and tags
     - 2 (256x128, 256x64)
     - 39.4 um
     - tag table
     - queue input
   * - descriptor store
     - 4 (stacked pairs of 256x64, one bank each)
     - 78.9 um
     - walker
     - picker
   * - data buffer
     - 16 (each facing pair one bank)
     - 315.5 um
     - realigner
     - frame builder, read mux

Pins stand over or under the unit that uses them. On the north edge the
context record pins lie over the context store, the read request pins over
the queue, tag and descriptor columns, and the completion pins over the data
buffer. On the south edge the transfer-ready pins lie under the control
columns and the frame pins under the data buffer. ``clk`` and ``rst_n`` enter
at the middle of the north edge, the register port on the west edge and the
scan ports on the east edge. The pin order is given in the integration
notes.

The realigner's output register sits over the middle of the data buffer, so
the write broadcast to the eight banks runs at most 315.5 / 2, about 160 um,
each way. The frame read mux runs along the south band as a pipelined tree
toward the frame pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - frequency
     - period
   * - clk
     - func
     - 1.45 GHz
     - 0.689 ns
   * - reg_clk
     - func
     - 250 MHz, asynchronous to clk
     - 4 ns
   * - clk and reg_clk
     - shift (``scan_en`` high)
     - 200 MHz
     - 5 ns

Uncertainty is 20 ps at set-up and 8 ps at hold, and hold is also met at the
fast corner. The crossings between the two clocks go through ``wde_sync`` as
levels of a four-phase handshake, and their paths are bounded by one clk
period.

Every clock net above the leaves stays on M6 and M7 outside pin access, and
leaf nets from the last buffers to the sinks use the signal layers below.
The clock-wire-by-layer report must show no non-leaf clock wire below M6
outside pin access. Skew among all sinks, SRAM clock pins included, is at
most 60 ps, and the SRAM pins may lead by about 30 ps within it. Every pin
of both clock networks sees at most 45 ps of slew at SS, TT and FF in both
modes.

Clock tree
~~~~~~~~~~

The tree of ``clk`` has a planned top, built by script, and subtrees below
it made by the tree builder.

The top is a binary tree of equal branches along the north band. The core
is cut into eight stretches, 568.08 / 8 = 71.01 um wide, and each stretch
has a tap in each band at its centre, 16 taps in all. A root BUFx24 stands
under the ``clk`` pin in the middle of the north band. From it the tree
starts at the middle of the core and halves its span at each level, 142, 71
and 35.5 um, so that every stretch's centre is the same number of stages
and microns from the root. Every branch has a BUFx24 of its own where it
starts. At each stretch's centre one BUFx24 is the north band's tap, and a
second, on the north band's row next to the tier, crosses the tier on M7
to the south band's tap on the row next to the tier on the other side
(86 um). A path between the bands at one stretch therefore shares the clock
up to the last branch. With a tree for each band from one root, such paths
shared only the root, and their launch and capture differed by about 90 ps
under the derates (record p13).

The longest branch without a repeater follows from the layers and the cell.
A BUFx24 at SS gives 9.9 ps plus 0.55 ps/fF of transition and has 2.35 fF
of input. M6 has 11.9 ohm and 0.176 fF a micron. A branch of length L to two
BUFx24 inputs then ends at about::

   9.9 + 0.55 (0.176 L + 4.7) + 2.2 x 0.0119 L (0.088 L + 4.7)  ps

the driver's transition plus the wire's, which gives 39.8 ps at 71 um and
28 ps at 47 um. At global route a 71 um branch read 34 to 40 ps, but routed
along a band it read 43.5 to 46.5 ps, since the trunk jogs up to M7 at the
via ladders (design review K2). Release 1.1 therefore cut branches by
repeaters into segments of at most 50 um (seven stages from the pin to a
north tap). Release 1.2 cuts them at most every 75 um, 71.5 um on the
first and second levels and 35.5 um on the third, which takes two BUFx24
stages and about 40 ps out of every tap's latency. The crossings are the
only longer wires. On M7 (12.5 ohm and 0.147 fF a micron) without jogs,
86 um read 40.7 ps at global route from a driver that also fed its own
band, and a crossing of 113 um, from the middle of a band, read 50.2 ps
routed. No buffer sites are needed in the tier.

Each clock gate is copied, by a flow script, once for every part of a band
35.5 um wide that holds at least 4 of its loads, and a part with more than
128 loads is cut in two. Smaller groups join a large one in the next part of
the same band, or keep a copy of their own. Every copy stands at the centre
of its loads and takes the gate's own clock, enable and test enable, so no
gated subtree crosses the tier or runs along a band. Every gate and copy is
an ICGx5 before the tree is built, whose clock pin is 2.1 fF at SS against
5.7 fF for the DC sizes, and keeps that size through the tree stage: the
builder may pick no other gate, because a size changed after the build moves
one branch against the rest of its tap. The only exception is made on the
routed wires. A gate whose clock pins read over 42 ps there takes ICGx8DC in
the ECO, ahead of its setup and hold repairs, and the clock checks judge the
result. In release 1.3 that was three copies of the register file's gate,
each driving 8 to 10 leaf buffers.

Each tap's subtree is built by the tree builder as if the tap were a clock
of its own, and the builder balances the gated branches inside it. The
subtrees differ in size and depth, so a balancing step then measures each
tap's latency, as the late arrival of its latest register or SRAM clock pin
at SS, and puts BUFx2 delay cells (about 20 ps each) in front of the early
taps. The measure is repeated, four rounds at most, until the taps lie
within 15 ps. The builder is asked for 25 ps of skew inside a tap, copies
no cell of the tree, and builds from BUFx8 to BUFx24. Each leaf is a BUFx8
that drives at most 20 sinks, near 30 ps at SS with its wire, and the
branches aim at 25 ps, which keeps the nets from the gates to their leaf
buffers near 45 ps at global route. No fanout limit binds the branches.
Release 1.1 built under a limit of 6 on every net, which gave 4,041 leaf
buffers of 4.8 sinks and 31.8 mW in the subtrees (Power).

``reg_clk`` clocks the register port's 77 flops at the west end of both
bands. Its root stands beside its pin, and one BUFx24 on the south band's
row next to the tier crosses the tier to a tap in each band. All four cells
stand in the register port's fence, and the two taps are balanced in the
same way.

Every clock buffer is SLVT. The global route stage reports the slew at
every clock pin with the layers' values, where the aim is 35 ps: on release
1.0's layout, the routed and extracted slews of 409 pins read 4.5 ps below
that estimate on average and at most 9.9 ps above it (design review K1).

Each slot's records and each large unit each have a clock gate
(``wde_clock_gate``), whose test enable is ``scan_en``. ``reg_clk`` clocks only
the few flops of the register port at the west end.

Power
-----

Signals use M1 to M7. M8 and M9 carry the power mesh, joined to the M1 rails
and to the SRAMs' M4 power pins by via ladders. The block's power pins are
the M9 straps.

Each ladder puts an M6 pad 54 nm tall on every rail of its net, which the
M6 spacing table counts as wide, so wires keep 72 nm from it. Along a band,
20 of every 135 M6 tracks (32 rows) pass no pad: 64 tracks in the south
band and 60 in the north. The clock's trunks jog past the pads elsewhere,
and their branches are sized for that (Clocks). The grid is not changed
for the clock, so the drop is that of release 1.0.

Static IR drop must stay within 3% per rail at the typical corner, 21 mV of
the nominal 0.7 V. It is computed with 4 mW per 256x128 and 2.5 mW per
256x64 at the main clock, 21 x 4 + 13 x 2.5 = 116.5 mW for the 34 macros
(estimate, from the typical view). These figures are the whole SRAM power, so
sign-off reads copies of the SRAM Liberty views, built from the installed kit
at build time, with their power groups removed and their timing unchanged.
Cell power comes from the activity of the sustained workload run.

Power by cell kind
~~~~~~~~~~~~~~~~~~

The table sums sign-off's power per instance of release 1.0 (run p12, whose
layout is p10's) and release 1.1 (run p15) by the kinds of the cell table
(Flops and cells), as ``scripts/power_kinds.py`` sorts them. Power is at TT
with the activity of the sustained workload. The SRAMs' stated 116.5 mW is
added by sign-off on top of these figures, so the totals are 158.6 and
180.3 mW.

.. list-table::
   :header-rows: 1

   * - kind
     - cells 1.0
     - mW 1.0
     - cells 1.1
     - mW 1.1
   * - clock tree buffers
     - 1,853
     - 11.8
     - 5,140
     - 31.8
   * - planned top and delay cells
     - 0
     - 0
     - 79
     - 1.5
   * - clock gates and copies
     - 163
     - 0.2
     - 612
     - 1.2
   * - **clock network** (sign-off's clock power)
     - 2,016
     - 11.9
     - 5,831
     - 34.5
   * - flops
     - 18,892
     - 13.8
     - 18,892
     - 13.8
   * - repair buffers
     - 49,843
     - 11.4
     - 46,247
     - 10.7
   * - logic of the netlist and rebuilt logic
     - 46,890
     - 2.4
     - 48,952
     - 2.6
   * - hold cells
     - 8,334
     - 1.3
     - 7,870
     - 0.9
   * - ports, ties, scan_en tree and lock-up latch
     - 1,797
     - 0.1
     - 1,783
     - 0.1
   * - switching of the SRAM outputs' nets
     - 34
     - 1.2
     - 34
     - 1.2
   * - **all but the SRAMs' stated power**
     -
     - 42.1
     -
     - 63.8

Nearly all of the 22.6 mW that release 1.1 added is in the subtrees below
the planned taps. Under the fanout limit of 6 the tree builder made 4,041
leaf buffers with 4.8 sinks each (21.7 mW), where release 1.0 had 1,305
with 14.5 sinks (8.0 mW). All 5,191 tree and top buffers are SLVT, and they
draw 33.2 of the 34.5 mW. Flops draw the same 13.8 mW in both releases, so
the clock pins of the registers are not a lever.

The release 1.2 budget of 160 mW leaves 43.5 mW beside the stated SRAM
power. With the rest at release 1.1's 29.3 mW, the clock network may take at
most 14.2 mW, which the 14 mW target meets. The levers, and what each can
give at most:

* leaf clusters of about 20 sinks instead of 6, which takes the leaf count
  back to release 1.0's and saves about 13 mW.
* one gate size with the small clock pin (ICGx5, 2.1 fF at SS, against
  5.7 fF for the DC sizes, 510 of them ICGx8DC), about 0.7 mW.
* fewer branch and balancing buffers, with the rest of the 34.5 - 14 mW.
* hold cells and repair buffers draw 11.6 mW together, and they are the
  lever for cell count and area rather than power.

Hold cells are sorted by the pin where their chain of buffers ends. The
SRAM inputs take fewer than planned, because most SRAM input pins need no
hold cell at all. Most chains end at flop data inputs, and about half of
those start at an input port, whose hold window grows with the clock's
insertion delay.

.. list-table::
   :header-rows: 1

   * - end of the chain
     - hold cells 1.0
     - endpoints 1.0
     - hold cells 1.1
     - endpoints 1.1
   * - SRAM input
     - 1,615
     - 1,330
     - 1,420
     - 1,003
   * - flop scan input (scan hop)
     - 1,353
     - 907
     - 1,527
     - 1,267
   * - flop data input (functional path)
     - 4,362
     - 1,814
     - 3,936
     - 1,114
   * - output port
     - 67
     - 64
     - 381
     - 131
   * - logic input, or ends of several kinds
     - 937
     -
     - 606
     -
   * - **all**
     - 8,334
     -
     - 7,870
     -

In release 1.1, 1,923 of the 3,936 cells at flop data inputs start at an
input port.

Release 1.2 (run p16) draws 164.5 mW, of which 17.6 mW is the clock network:
15.5 mW in 2,364 subtree buffers, 1.4 mW in the planned top and delay cells
and 0.7 mW in 612 ICGx5 gates and copies. Its leaf buffers drive 9.4 sinks
on average rather than 20, because 16,497 of the 18,927 clock pins sit
behind the gates and copies, 383 of which clock 20 registers or fewer, and
each gate's net needs leaves of its own. The rest draws 30.4 mW (flops
14.2, repair buffers 11.2, logic 3.0, hold cells 0.7 and the SRAM outputs'
nets 1.2 mW). Its 5,345 hold cells end at SRAM inputs (1,094), scan inputs
(711), flop data inputs (2,839), output ports (291) and other pins (410).

Aged set-up
-----------

The block is qualified for ten years always on, so all timing runs read an
aged set-up built by script from the installed kit at build time. It only
tightens the kit.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - late cell derate at set-up, slow corner
     - 1.05 (OCV) x 1.06 (ageing) = 1.113
   * - late cell derate, other corners
     - 1.05
   * - early cell and net derate
     - 0.95
   * - late net derate
     - 1.05
   * - SRAM derate (typical view only)
     - 0.90 early, 1.10 late, and 1.10 x 1.06 = 1.166 late at the slow corner
   * - maximum transition, data nets
     - 70 ps
   * - maximum transition, clock nets
     - 45 ps
   * - clock trunks
     - M6 and M7

Under the derate and the slew cap every long repeater chain along the tier is
a set-up path. The completion and frame buses therefore meet their port
registers over and under the data buffer, and the write broadcast starts at
the middle of the data buffer, so that no single-cycle path runs the length
of the block.

Test
----

Flops are scan flops with synchronous resets taken from
``wde_reset_sync``, which samples the raw reset as data. There are 24 chains of
at most 800 flops, with ``scan_in`` and ``scan_out`` on the east edge. The
``reg_clk`` flops head chain 0, followed by a lock-up latch (``DLLx1``,
transparent while ``reg_clk`` is low), because the two clocks shift from
separate pins with skew between them. ``scan_in[0]`` is timed on ``reg_clk``
in functional mode for that reason. The chains are stitched after the clock
tree: the clk flops are cut into 24 strips from west to east, and within a
strip the flops of one leaf of the tree stay together, leaf after leaf along
a serpentine. Neighbours on a chain then share nearly all of their clock
path, and the shift mode needs only a few hold cells. No chain ends on the
first stage of a synchronizer, because after capture that stage may be
metastable and would drive ``scan_out`` directly. ``scan_en`` reaches 19,055 SE pins of
1.05 fF through a planned tree built after stitching: a root at the east
pin, a spine of BUFx16f along each band every 10 um from the east end, and
795 BUFx12f leaves, each driving up to 24 SE pins in x order (about 30 fF). The SE
pins inside the register port fence have leaves of their own, which belong
to the fence's group with the spine buffers over it, so that they are
placed inside it. The tree is dont_touch, so no later repair or power
recovery resizes it. In run p9 (S9) every SE pin met the 70 ps limit at
SS, TT and FF in sign-off. In shift mode both resets are
held inactive. A scan shift simulation checks each chain.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - after it ends
   * - ``rst_n``
     - 32 ``clk`` cycles with ``clk`` running
     - init sweep of 256 cycles, drain of 8,192 cycles (``DRAIN_CYCLES``)
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles with ``reg_clk`` running
     - register port idle

Each reset is synchronized in the domain that it resets, by ``wde_reset_sync`` and
reaches its flops as a synchronous reset. Either reset may come alone or with
the other, at any time. The minimum lengths cover the synchronizer, the
longest pipeline that the reset must clear and the handshake crossing between
the clocks. The drain of 8,192 cycles is 4.1 times the planned host read
latency of 2,000 cycles. What each reset does at the ports and registers is
specified in the interface chapter (Resets).
