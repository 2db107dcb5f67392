Protocol models
===============

The ordering rules of the burst protocol and of the slot pipeline are checked
in two explicit-state models written in Murphi and run by rumur. The burst
protocol model (``model/burst_protocol.m``) holds the messages that cross the
block's edges and the records that they change, one atomic step per message.
The slot pipeline model (``model/slot_pipeline.m``) holds the same records as
registers and SRAM contents and steps them one ``clk`` cycle at a time, with
the SRAM latencies of the specification (section Memories) and only the stalls
and bypasses that the specification states or that this document adds.

Both models run at the smallest size at which requests collide: two slots, two
tags, one port and two exchanges. Each model also carries constant switches
that restore an earlier rule which the specification has since replaced.
With a switch set, the model must stop on a named error, and the error trace
becomes a testbench case (section Counterexamples).

Abstractions
------------

The two models share one picture of the data. A frame is one buffer line of
three byte groups. A host read covers one part of one line, and the segment
layout of an exchange says how many reads share a line: one (a whole line),
two (a segment end inside the line) or three (a segment shorter than a line).
Every byte group in the buffer holds the identity of the read that wrote it
(exchange, frame and part), or is undefined when it holds bytes of no read.
Idle records are undefined in Murphi, so that they add no states.

Burst protocol model
--------------------

Firmware, the target, the host and the link are the environment. Each message
below is one rule. A message that the receiving state does not expect stops the
run with an error, for example a completion for a descriptor read that finds
the walker record held by another burst, or a credit return that would raise
the count above the login BB_credit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - message
     - effect in the model
   * - context record
     - opens an exchange with a data length of 0 to 2 frames, a first burst
       of 0 or 1 frame and a segment layout. A record for an active exchange
       is discarded. A first burst takes a free walker record in the same step
       and sets active.
   * - transfer-ready
     - any exchange, offset 0 or 1, length 0 to 2, into a one-entry queue.
       The checker discards it (not open, active, wrong offset, zero length,
       past the data length, port abort set) or gives it a free walker record
       and sets active.
   * - host read request
     - descriptor read first, then one data read per part, each on a free tag.
       Data reads wait for the frame record and for the window (the region is
       one frame). The last read issue writes the walk position back and
       releases the walker record.
   * - completion
     - any outstanding tag, in any order, good or with host_cpl_error. A line
       of one read is written whole. A part of a shared line goes to the merge
       queue, and the completion stalls while the queue is full. The tag is
       freed in the same step.
   * - merge
     - the head of the merge queue is merged into its line and counted.
   * - frame
     - a slot whose next frame has every byte group counted, while credit is
       above zero. The pick decrements credit, the frame leaves, the window
       moves and the last frame ends the burst.
   * - credit return
     - one R_RDY from the link for a frame sent.
   * - link failure, port abort, link restored, abort cleared
     - the link fails once and frames on it are lost. Firmware may then set
       the port abort bit, which aborts every burst. It reloads BB_credit when
       the link is back and then clears the bit.
   * - aborted burst released
     - when its tags are back, no merge part of it is queued and no
       descriptor read of it is outstanding. Clears active.

Slot pipeline model
-------------------

One rule firing is one ``clk`` cycle. The next state of every unit is computed
from the registers of the current cycle, and the environment offers at most
one transfer-ready and one completion per cycle, a credit return pulse and
port_frame_ready. Where two walkers or two slots compete, the model tries both
choices. The exchanges are open from the start with data lengths of 2 and 1
frames, and the target sends each transfer-ready only after it has received
every frame it asked for before, plus one out-of-turn transfer-ready at a
wrong offset. One completion in the run may carry host_cpl_error.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - behaviour per cycle
   * - transfer-ready input
     - one register. port_xrdy_ready is low while it is full.
   * - checker
     - starts when a walker record is free and the context port is idle. Cycle
       t loads the address, t+1 reads the state word, t+2 checks it and, on
       acceptance, grants the walker record (passing the walk position) and
       sets active and the expected offset, which are written at t+3.
   * - write-back and active clear
     - the same read-modify-write of the state word, requested at the burst's
       last read issue and at its end.
   * - walkers and read arbiter
     - one host read a cycle over all walkers, on the first free tag. A burst
       takes its frame record in the cycle after its descriptors land, if the
       record is free. Data reads stop at one frame of bytes in flight.
   * - realigner
     - a completion is registered with its tag lookup and processed in the
       next cycle: the tag is freed, a whole line goes to a one-entry write
       buffer and a shared-line part to the one-entry merge queue. It stalls
       while that entry is full.
   * - data buffer bank
     - one access a cycle, granted the cycle before. Frame reads go first,
       then line writes, merge writes and merge reads. A write counts its
       bytes in the cycle it is done.
   * - merge unit
     - read, data register, merged write. The next merge is read only after
       the write.
   * - picker
     - registers the eligible slots, then picks one and decrements credit in
       the next cycle, re-checking the frame's picked and aborted flags.
   * - frame builder
     - header beat, line read, data beat with eof, one picked frame queued
       behind the current one. port_frame_ready may drop on either beat.

The constant ``ONE_FRAME_REGION`` selects the region size. In run
sp_two_frame_region the region of a slot holds the whole burst (two frames of
one line), which is the case of fewer than 24 slots, so a second frame can be
complete before the first.

One-frame region
~~~~~~~~~~~~~~~~

The main run has a region of exactly one frame, the case of 32 slots
(``REGION_LINES`` equal to ``FRAME_LINES``). A frame there is up to two lines,
each written whole by one read, and the region is a ring of two lines.
Exchange 0 sends two frames of two lines and exchange 1 one frame of one or
two lines. A burst that follows another in its slot can read ahead of its
frame start into the lines that the last frame before it gives back. The
units differ from the table above as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - behaviour per cycle
   * - walkers
     - the line pointer and free-line count of a slot run on across bursts. A
       burst takes the current line as its first line when it is loaded. Once
       the registered frame_last_picked of its frame record is set, it issues
       data reads before its frame start while more than three lines remain
       (``EARLY_RESERVE``, 2,080 bytes scaled to a frame of two lines).
   * - frame start
     - when the frame record is free. A burst that read early starts at its
       first line, keeps the bytes that have landed and starts aborted if an
       early read failed. Any other burst starts the ring again at line 0
       with every line free, and its counter is cleared a cycle later.
   * - realigner
     - an error on a data read goes to the slot, as in the RTL. While the
       slot's walker has early reads out and does not start its frame in
       that cycle, the error stops that burst and does not reach the frame
       record, which holds the burst before it.
   * - frame builder
     - when it takes a frame it gives back the frame's first line and sets
       the slot's write guard. Each frame read gives back the frame's next
       line, and the last beat clears the guard. A line is read only after
       the beat before it has left, so port_frame_ready low holds the reads.
   * - data buffer bank
     - a line write waits while its slot's write guard is set, and the
       completions behind it wait in the one-entry write buffer.
   * - byte counter
     - one per slot, as at 32 slots, cleared in the cycle after each pick.
   * - burst end
     - the frame record is given back two cycles after the last beat without
       waiting for reads out, which then belong to the next burst. The
       active clear is requested at the last beat.

These sizes scale the RTL's frame of 64 lines, whose first 32 lines go back
when its first read issues and each further 16 lines 32 reads ahead.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - parameter
     - burst protocol
     - slot pipeline
   * - slots, tags, ports, exchanges
     - 2, 2, 1, 2
     - 2, 2, 1, 2
   * - frames per exchange, byte groups per line
     - 0 to 2, 3
     - 2 and 1, 3
   * - lines per frame in a one-frame region
     - none
     - exchange 0: 2 and 2, exchange 1: 1 or 2
   * - region of a slot
     - 1 frame
     - 1 frame of 2 lines (main run), 2 frames of 1 line
       (sp_two_frame_region)
   * - reads sharing the first frame's line
     - 1, 2 or 3
     - exchange 0: 1 or 3, exchange 1: 1 or 2 (two-frame region), 1
       (one-frame region)
   * - login BB_credit
     - 1
     - 2
   * - transfer-ready queue, merge queue, line write buffer
     - 1, 1, none
     - 1, 1, 1
   * - context records, transfer-readies
     - 2, 2
     - none, as the target asks plus one out of turn
   * - read errors, link failures
     - any completion, 1
     - 1, none
   * - deadlock detection
     - stuck
     - stuttering

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - property
     - how it is checked
   * - ownership
     - a tag is given only while free and the host never sees a tag twice
       before completing it. Every busy tag's burst holds the walker record
       (descriptor read) or frame record (data read) of its slot. Descriptor
       completions, line writes and merges land only in records and lines of
       their own burst. One burst per exchange is in the slot table. In a
       one-frame region a read claims only a line that the frame builder has
       given back, the free-line count equals the lines given back, a line is
       written only by the read that claimed it and never while it holds data
       that its frame has not read, the walker record is never given back
       before its frame start, the ring starts again only with no read out,
       and a read error stops or aborts only its own burst.
   * - data
     - a frame is read only when every byte group holds the datum of its own
       read. Every line write checks that it does not overwrite a byte group
       that already holds its right datum. No bytes land on a counter in the
       cycle that clears it.
   * - order
     - the target checks that frames of an exchange arrive in offset order
       (with a gap only after an abort) and that SEQ_CNT counts up from 0
       within the burst. The walk position that a burst starts from is at or
       before its offset (burst protocol) and is the last one written back
       (slot pipeline), and it has been written before the last frame leaves.
   * - exchange state
     - an exchange is active exactly while a slot holds its burst (burst
       protocol), no exchange is active once the pipeline is quiet, and a
       transfer-ready that the target sends after the last frame of the
       previous burst is never discarded (slot pipeline).
   * - credit
     - credit, frames on the link and picked frames never exceed BB_credit.
   * - deadlock
     - Murphi's deadlock detection, and an invariant that pending work implies
       a rule (or a unit) that can move it or an environment event that it
       waits for.

Every environment event is bounded, so apart from idle rules and stuttering
cycles the state graph of each model has no cycle. Every path therefore ends in
a state that is either quiet or flagged by the deadlock detection, which means
that from every state the slots can drain. A quiet state toggles a ghost bit in
the slot pipeline model so that stuttering detection flags only stuck work.
rumur's liveness property was tried on an earlier, larger version of the burst
protocol model and its proof phase did not finish within the time limit, so it
is not used.

Cover points in both models must be hit or the run fails. They include a line
of three reads completed, a completion stalled on a full merge queue, both
slots and both tags busy, a frame waiting for credit, the next burst fetching
descriptors while the frame record still sends, a read error with another read
of the burst outstanding, a zero-length transfer-ready at the expected offset,
a second frame complete before the first is sent and a transfer-ready checked
in the cycles right after the previous burst's last frame. In a one-frame
region they also include a data read before the frame start, an early read
landed before the frame start, an early read error that starts the frame
record aborted, a frame start that continues the ring at line 1, a line given
back before its frame has read it and a completion held behind a guarded
write. A cover point of one region size holds trivially in a run of the
other.

Decisions
---------

The models follow the decisions of the specification on shared lines, merges,
byte counts, burst end, port abort, credits and tags. Running them required
these further decisions, which the specification must carry:

#. A first burst takes a walker record in the same step that opens the
   exchange, and sets active there. host_ctx_ready stays low until a walker
   record is free. While the port abort bit is set, a record opens its exchange
   with expected offset 0 and starts no first burst.
#. The checker reads the context only when a walker record is free, so an
   accepted burst never waits for a slot with a state word already read. The
   walk position goes to the walker with the grant.
#. Every write of the state word (checker, walk position write-back, active
   clear, and the intake's record write) is a read-modify-write, one at a time.
   Pending write-backs go first, then active clears, then the checker. The
   frame builder is therefore a writer of the context store, which the table
   in section Memories of the specification does not list.
#. An aborted burst holds its walker record while its descriptor read is
   outstanding. It releases its frame record only when it has no read out, no
   line write or merge part queued or in progress, and no frame picked.
#. The picker's second stage re-checks the frame's picked and aborted flags
   before it picks. A frame picked before the abort is sent whole, with eof.
#. The realigner writes completions of an aborted burst as usual. A completion
   with host_cpl_error writes nothing.
#. With the abort bit set, queued transfer-readies of the port are discarded
   as they reach the head of the queue. Firmware clears the bit only after it
   has reloaded BB_credit.
#. The slot for a new burst may be any slot with a free walker record,
   including one whose frame record still sends. The models try every choice.

The models confirm these decisions of the specification: every part of a
shared line is merged, merges are done one at a time, bytes count only when
written, no completion waits for another one (the merge queue drains without
completions), active is cleared at every burst end, zero-length transfer-readies
are discarded, the walk position is written back before the last frame leaves,
and a transfer-ready that the target sends after the last frame sees active
cleared with no minimum gap, given decision 3.

Results
-------

All figures come from one ``make model`` run (runs named as in
``model/model.mk``) with rumur v2025.02.02-1 (Debian package rumur), on a
15-core AMD EPYC host, with the three main runs made first one after another
and then the old-rule runs four at a time (``make -j4 model``). The main runs
use 4 threads. The old-rule runs use 1 thread so that each trace is a shortest
one. The old-rule runs of the two-frame region also set ``ONE_FRAME_REGION``
to false, and they give the same state counts as before the one-frame region
was added.

.. list-table::
   :header-rows: 1

   * - run
     - switch
     - result
     - states
     - time
   * - burst_protocol
     - none
     - no error
     - 7,742,375
     - 99 s
   * - slot_pipeline
     - none (one-frame region)
     - no error
     - 4,370,905
     - 249 s
   * - sp_two_frame_region
     - ONE_FRAME_REGION = false
     - no error
     - 3,112,205
     - 173 s
   * - bp_boundary_flag
     - OLD_BOUNDARY_FLAG
     - bytes lost (M1)
     - 140,756
     - 7 s
   * - bp_flag_in_walker
     - OLD_FLAG_IN_WALKER
     - bytes lost (M2)
     - 135,619
     - 7 s
   * - bp_zero_length
     - OLD_ZERO_LENGTH
     - work stuck (M3)
     - 4,095
     - 0 s
   * - bp_end_at_last_frame
     - OLD_END_AT_LAST_FRAME
     - exchange left active (M4)
     - 4,153
     - 0 s
   * - bp_no_port_abort
     - OLD_NO_PORT_ABORT
     - work stuck (M5)
     - 283,412
     - 13 s
   * - bp_release_before_merges
     - RELEASE_BEFORE_MERGES
     - merge into another burst's line (M6)
     - 954,959
     - 44 s
   * - bp_release_before_descriptors
     - RELEASE_BEFORE_DESCRIPTORS
     - tag outlives its record (M7)
     - 11,163
     - 1 s
   * - sp_boundary_flag
     - OLD_BOUNDARY_FLAG
     - bytes lost (M1)
     - 180,332
     - 27 s
   * - sp_flag_in_walker
     - OLD_FLAG_IN_WALKER
     - bytes lost (M2)
     - 126,661
     - 17 s
   * - sp_context_rmw
     - OLD_CONTEXT_RMW
     - transfer-ready discarded (P1)
     - 917,629
     - 176 s
   * - sp_count_at_arrival
     - COUNT_AT_ARRIVAL
     - frame read early (P2)
     - 307,954
     - 46 s
   * - sp_merge_units
     - MERGE_UNITS = 2, MERGE_DEPTH = 2
     - bytes lost (P3)
     - 200,662
     - 27 s
   * - sp_pick_without_mask
     - PICK_WITHOUT_MASK, READ_ERRORS = 0
     - frame picked twice (P4)
     - 66,097
     - 9 s
   * - sp_pick_after_abort
     - PICK_WITHOUT_MASK, BB_CREDIT = 1
     - released region read (P5)
     - 248,131
     - 36 s
   * - sp_release_during_frame
     - RELEASE_DURING_FRAME
     - released region read (P6)
     - 248,173
     - 36 s
   * - sp_unguarded_writes
     - WRITES_UNGUARDED
     - line written before it was read (P7)
     - 915,009
     - 165 s
   * - sp_early_before_last_pick
     - EARLY_BEFORE_LAST_PICK
     - error reaches the next burst (P8)
     - 152,849
     - 22 s
   * - sp_clear_at_early_start
     - CLEAR_AT_EARLY_START
     - bytes landed on a clearing counter (P9)
     - 861,727
     - 154 s
   * - sp_error_to_frame_record
     - ERROR_TO_FRAME_RECORD
     - error aborts the burst before (P10)
     - 469,914
     - 84 s
   * - sp_early_without_reserve
     - EARLY_RESERVE = 0
     - walker record freed before frame start (P11)
     - 381,512
     - 65 s

The main runs took 14 min, verifier compilation included, and the old-rule
runs a further 13 min. One further run, not part of ``make model``, checked
the slot pipeline model of the two-frame region with all nine pairs of layouts
(one, two or three reads on the first line of each exchange). It is too long
for the five-minute limit, so ``make model`` runs two of the pairs. Its figures
are given in section Runs outside make model. The main run of the one-frame
region, at 249 s, is close to that limit.

Counterexamples
---------------

Each scenario below is the error trace of the named run, written as the order
of messages, and is a testbench case. Cycle numbers in the slot pipeline
scenarios are relative and use the model's stage timing. The RTL adds
register stages, so a testbench case must hit the same order rather than the
same cycles.

M1, three reads in one line with a flag per boundary
  Runs bp_boundary_flag and sp_boundary_flag. A burst's first line is cut by
  segment ends into parts A, B and C. The walker issues A and B on the two
  tags. A completes and, finding no flag on boundary A|B, is written as a whole
  line and sets that flag. C is issued on A's tag and completes before B. Its
  boundary B|C has no flag, so C is also written as a whole line and A's bytes
  are lost. B merges, the count reaches the frame length and the frame leaves
  with A's bytes missing. The specification's rule (every part of a shared line
  is merged, with no written flag) removes it. The testbench case is in the
  sgl run, where one line of case 1 and a set of 64-byte bursts land their
  three parts first, last, middle.

M2, merge flag in the walker record
  Runs bp_flag_in_walker and sp_flag_in_walker. A burst of exchange 1 has one
  frame whose line is shared by two reads A and B. Both are issued, so the last
  read issue releases the walker record. A completes, is written whole and sets
  the line's flag in the walker record. A burst of exchange 0 (a first burst in
  bp_flag_in_walker, a transfer-ready in sp_flag_in_walker) takes that walker
  record, which clears its flags. B completes, finds no flag, is written whole
  and A's bytes are lost. Merging every part removes it. The testbench case
  is case 2 of the sgl run.

M3, zero-length burst
  Run bp_zero_length. A context record with data length 0 and first burst 1
  starts a burst of length 0 (a transfer-ready of length 0 at the expected
  offset does the same). It takes a walker record, reads its descriptors and
  takes the frame record, then has no read to issue and no frame to send. The
  slot stays held and the exchange active. Discarding zero-length
  transfer-readies and not starting such first bursts removes it. The
  testbench case, in the errors run, sends both and checks that a slot stays
  free and the event is logged.

M4, burst end only at the last frame
  Run bp_end_at_last_frame. A first burst of one frame starts. The link fails,
  firmware sets the port abort bit and the burst is released without sending a
  frame. Active is cleared only by the last frame, so the exchange stays
  active, and every later transfer-ready and context record for it is
  discarded. A host_cpl_error on the burst's descriptor read takes the same
  path. Clearing active at every burst end removes it. The errors run covers
  the error completion on an SGL read and the abort run the port abort, each
  followed by a new record for the exchange.

M5, failed link with no port abort
  Run bp_no_port_abort. The link fails. A transfer-ready asks for two frames.
  The first frame leaves on the dead link and takes the only credit. The second
  frame is complete and waits for a credit that never returns, so its slot is
  held for good and nothing in the engine can move the work. The run stops
  there. Each further burst on that port would hold another slot the same way
  until no slot is free for any port. The port abort bit removes it, because firmware can drop the
  port's bursts. The abort run holds every slot with bursts of a port without
  credit and frees them with the abort bit.

M6, aborted burst released with a merge queued
  Run bp_release_before_merges. Burst A of exchange 1 has one frame shared by
  reads A1 and A2, both issued, so its walker record is free. A first burst B of
  exchange 0 takes the record and issues its descriptor read. A1 completes and
  its part waits in the merge queue. B's descriptors land. A2 completes with
  host_cpl_error, so A is aborted with no tag out and releases its frame record.
  B takes the frame record, and A1's queued merge then writes into B's line.
  Decision 4 removes it. The testbench case is in the errors run, with the
  error on A2 swept from 2 cycles before to 8 cycles after A1 lands.

M7, aborted burst released with its descriptor read out
  Run bp_release_before_descriptors. A first burst issues its descriptor read.
  The link fails and firmware sets the port abort bit, and the burst releases
  its walker record while the descriptor read is still out. The next burst to
  take that record would have its descriptors overwritten by the late
  completion (the model stops one step earlier, at the tag whose record is
  gone). Decision 4 removes it. The testbench case is in the abort run, where
  the descriptor read lands 700 cycles after the abort bit is set.

P1, state word read-modify-writes that overlap
  Run sp_context_rmw, each requester doing its own read-modify-write of the
  state word. Exchange 0 has a one-frame burst. Its last frame leaves with eof
  in cycle E and the active clear reads the state word in E+1. The target's
  next transfer-ready enters the input register in E+1, and the checker reads
  the state word in E+2, before the clear's write in E+3. It sees active and
  discards a transfer-ready that the target sent correctly. The same overlap
  would let a walk position write-back and an active clear undo each other's
  field, which the run does not reach because it stops at the discard.
  Decision 3 removes both. The workload and sgl runs send each next
  transfer-ready 17 to 32 cycles after the burst end, just outside the 16
  cycles that the interface chapter leaves free, and the sgl run checks the
  walk position of every burst.

P2, bytes counted on arrival
  Run sp_count_at_arrival, a merge part counted when it enters the queue.
  Exchange 1's line is shared by reads A and B. A completes and is queued and
  counted. B completes one cycle later and is counted, which makes the frame
  eligible while B's part still waits behind A's merge. The frame is picked
  and its line read before B's merge write. Counting bytes when the write is
  done removes it. The sgl run lands the parts of one line in consecutive
  completions.

P3, two merges of one line at once
  Run sp_merge_units, with two merge units and no interlock. Exchange 0's line
  is shared by three reads. A and B complete in consecutive cycles. The first
  unit reads the line for A, and the second reads it for B one cycle later,
  before A's write. A is written, then B is written from the stale copy and A's
  bytes are lost. Doing merges one at a time removes it. The same sgl case
  covers it with three parts in every order.

P4, frame picked twice
  Run sp_pick_without_mask, BB_credit 2 and a picker whose second stage uses
  only the registered eligibility. A frame becomes eligible in cycle t and is
  picked in t+1. In t+2 the register still shows it eligible and credit is
  left, so it is picked again. Re-checking the picked flag (decision 5)
  removes it. At BB_credit 1 the credit decrement hides this case, so the
  testbench case, in the credits run, loads BB_credit of 2 to 4 and checks
  the frame count and the credit counter after each burst.

P5, frame of an aborted burst picked from stale eligibility
  Run sp_pick_after_abort. A two-frame burst has its first frame complete and
  its second frame's read out. That read completes with host_cpl_error in the
  cycle in which the first frame's eligibility is registered. In the next
  cycle the picker picks the first frame from the register, while the aborted
  burst, with no read out and no frame picked yet, releases its frame record.
  The frame builder then reads a region that no burst owns. Decision 5 removes
  it. The testbench case is in the errors run, which sweeps the error from 8
  cycles before to 16 cycles after the first frame's last read.

P6, aborted burst released during its frame
  Run sp_release_during_frame, the release not waiting for a picked frame. As
  in P5, but the first frame is picked in the cycle in which the error
  completion is processed. The burst is aborted with its frame picked,
  releases its frame record in the next cycle, and the frame builder reads the
  released region. With port_frame_ready low the frame can be held for any
  number of cycles, during which the next burst may take the region. Decision
  4 removes it. The errors run repeats the P5 sweep with ``port_frame_ready``
  held low for 600 cycles after the error while the next burst waits.

The next five scenarios are of a one-frame region. In each, the burst before
is exchange 1's one frame and the next burst is exchange 0's, in the same
slot, unless the scenario says otherwise. P7 is the case of the write_guard run
and P10 a case of the early_error run, and every early read in those runs and
in the 32-slot workload lands before or after its frame start as in P9, each
in ``make bench-slots`` at 32 slots. P8 and P11 are the cases of the early_order
run there.

P7, writes not held while a frame reads
  Run sp_unguarded_writes. Exchange 0's burst of two frames has landed both
  lines of its first frame. The frame builder takes the first frame and
  gives back line 0 while port_frame_ready is low, so the header beat and the
  frame's first line read wait. The walker reads the second frame's first
  line into line 0, the host completes it at once and the line write
  overwrites data that the first frame has not read. The write guard removes
  it. In the RTL the same order arises for any line of a frame past the first
  32, which go back before they are read.

P8, early reads before the last pick
  Run sp_early_before_last_pick, early reads as soon as the frame record is
  busy. Exchange 1's frame of one line holds line 0 with its read out. The
  next burst reads line 1 early. Exchange 1's read completes with
  host_cpl_error, and because errors go to the slot and the slot's walker has
  early reads out, the error stops the next burst and never reaches the
  frame record that it belongs to. A run outside ``make model`` with
  READ_ERRORS = 0 as well stopped on a line write landing in the cycle in
  which the pick clears the slot's counter (170,025 states, 30 s).
  Waiting for frame_last_picked removes both, since by then every read of the
  burst before has landed and its counter has been cleared.

P9, counter clear at the start of a burst that read early
  Run sp_clear_at_early_start. Exchange 1's frame of one line is picked, the
  next burst reads line 1 early, and the frame record is given back. The
  early read's line write lands in the cycle after the frame start, in which
  the start clears the slot's counter, so its bytes would be lost and the
  frame would never be complete. Keeping the counter at the start of such a
  burst removes it.

P10, early read error passed to the frame record
  Run sp_error_to_frame_record. Exchange 1's frame is picked and the next
  burst reads line 1 early. That read completes with host_cpl_error, which
  goes to the slot's frame record and aborts exchange 1's burst, while the
  next burst would start its frame unaborted and wait for a line that never
  lands. Keeping the error from the frame record and stopping the burst that
  read early removes it.

P11, early reads without the reserve
  Run sp_early_without_reserve, early reads while any line of the burst
  remains. The next burst is exchange 0's burst of one frame of two lines.
  After exchange 1's frame is picked, its two lines come back and the next
  burst reads both of them before its frame start. Its last read gives the
  walker record back, so no unit is left to start its frame record. The
  reserve of more than a frame's worth of lines removes it.

Left out
--------

The burst protocol model leaves out the maximum burst check (every burst fits),
the context record fields other than data length, first burst and layout,
reopening an exchange more than once, the violation log (discards are rules of
their own), the register port, the resets and their completion drain, link
recovery after a second failure, and completions for tags that are not
outstanding. Such a completion is discarded without a change of state, which
is safe only because the drain after rst_n keeps old completions off reused
tags.

In a one-frame region the slot pipeline model also leaves out lines shared by
two reads (every line is written whole, so no merges), reads of more than one
line and their cuts, the walker engine's steps and its SGL read sizes (one
descriptor read a burst), the bytes in flight limit (the free lines bound the
reads more tightly), the builder's read credits (a line is read only after the
beat before it) and the pick order. The picker may choose any eligible slot,
so the oldest-first pick is one of the choices checked and its fairness is not
checked. A port abort, which stops a burst with early reads out in the RTL as
an early read error does, is not in the model, so only the error path of that
rule is checked. The end of a burst takes two cycles here against more in the
RTL, and the active clear is requested at the last beat rather than with the
end.

The slot pipeline model leaves out context records and first bursts (the
exchanges start open), the port abort bit and link failure, multi-beat
completions (so freeing a tag at the first or the last beat cannot be told
apart), the 256-entry transfer-ready queue (one input register), back-pressure
on host_rd_ready, byte rotation, descriptor
contents and segment search, and a target that sends its next transfer-ready
before it has received the previous burst. Every line of the region lies in
one bank, which is the worst case for bank conflicts. Frame eligibility, the
pick and the frame builder read one line per frame.

Neither model has more than one port, so M5 shows every slot held by the failed
port but cannot show the other ports waiting. The remedy for M5 relies on
firmware noticing the failed link and setting the abort bit. Until it does,
the port's bursts can fill every slot, because the specification sets no limit on
the slots that one port may hold.

Runs outside make model
-----------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
     - states
     - time
   * - sp_all_layouts
     - slot pipeline with every pair of layouts (1 to 3 reads on the first
       line of each exchange), 4 threads
     - no error
     - 19,835,531
     - 923 s

Running the models
------------------

``make model`` (``model/model.mk``) builds and runs both models into
``build/model/``. Each old-rule run, and the main run sp_two_frame_region, is
made by copying the model with its constants rewritten, and the target fails if a constant is not found, if a main
run reports an error or a missed cover point or runs longer than five minutes,
or if an old-rule run does not stop on its expected error. Each run leaves its
log and a one-line summary (``.pass`` or ``.fail``) next to the verifier.
