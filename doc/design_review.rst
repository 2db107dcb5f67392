Design review
=============

The plan was reviewed before design work started, and reviewed again after
it had been changed by the first review's fixes. Each review worked concrete
cases through the plan and reported only faults that it could show. R1 to
R15 are the findings of the first review and S1 to S6 those of the second.
K1 to K5 are cases against the clock structure of release 1.0, worked
before the clock structure of release 1.1 was designed, P1 to P5 cases
against the power and area recovery of release 1.2, and E1 to E8 cases
against the plan's changes for 32 slots (reads of a new burst before its
frame start, the 32-line lead release with its write guard, the oldest-first
pick), reviewed from the requirements and the plan alone. E9 to E15 are cases
against the walker's read queue of commit 96e2eb4 (26 to 32 slots), worked
through its RTL and the plan and interface chapter, with the runs named.
Each row gives the failing case, its severity, how the design stands and the
test or run that covers it. Tests are named by their purpose, and the
verification chapter gives the testbench file of each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - Each burst waits a whole host round trip for its SGL entries while its
       slot's region stands idle. At 32 slots the frame interval reaches 66.6
       cycles with 130 KB bursts and 67.6 with 64 KB bursts.
     - high
     - Fixed. A slot has a walker record and a frame record. The walker
       record is freed when the burst's last data read issues, so the next
       burst's SGL read overlaps the previous burst's last frames.
     - sustained workload with back-to-back bursts on every slot (frame
       interval)
   * - R2
     - The slot loop was miscounted. With a 2 KB region and frames sent only
       when complete, 65 + a + 2,000 + 15 + b must fit in 2,112 cycles, so
       a + b is at most 32, not 110. At 12 slots with a 2 KB region even
       a = b = 0 gives 173 cycles, above 170.
     - high
     - Fixed. a + b is budgeted at 30 cycles and measured. The region is
       2,048 / SLOTS lines rounded down to a multiple of 16, so with fewer
       slots sending overlaps the next reads.
     - sustained workload (prints a + b), and the same workload at
       SLOTS = 12
   * - R3
     - The walk position is not written back, so every burst searches the
       SGL from entry 0. A 16 MB exchange takes 8,257 SGL round trips instead
       of 129.
     - high
     - Fixed. The walker writes the walk position into the context state
       after the burst's last data read issues, before its last frame.
     - long SGL with several bursts per exchange, counting SGL reads
   * - R4
     - With host buffers not aligned to 32 bytes, reads cut at buffer
       512-byte boundaries span 17 beats (68 cycles a frame), and reads cut
       at host 512-byte boundaries can straddle a frame and deadlock a 2 KB
       region.
     - medium
     - Fixed. Reads are cut at segment ends, host 512-byte boundaries and
       frame boundaries. The bound figure is measured on aligned segments,
       and the unaligned run reports its own figure.
     - unaligned workload, with no hang and its figure reported
   * - R5
     - The ``clk`` flops exceed the 18,400 of 23 chains of 800. Slot records,
       registered SRAM inputs and outputs, present bits per line and a merge
       table come to between 19,000 and 38,000.
     - medium
     - Fixed. All 24 chains carry ``clk`` flops and the ``reg_clk`` flops head
       one chain behind a lock-up latch, 19,200 flops in all. Presence is a
       byte count per frame. Trial synthesis counts flops and sets SLOTS to
       fit.
     - flop count of trial synthesis in runs/, scan shift simulation of
       every chain
   * - R6
     - A toggle crossing of the register port fails on a reset of either
       side. A ``clk`` reset at odd parity acknowledges a write that is never
       done, and a ``reg_clk`` reset replays the access in flight, so a
       LOG_POP loses an entry.
     - high
     - Fixed. Request and acknowledge cross as levels of a four-phase
       handshake, so either reset returns both to idle. The held address and
       data have no reset and change only while the request is low.
     - reset of each domain alone in every cycle of a register access
   * - R7
     - After a ``clk`` reset alone, completions of reads issued before it land
       on reused tags and write another exchange's data into a new burst, or
       hang a slot. A frame can be cut after its sof, and R_RDYs for old
       frames add to the reloaded credit.
     - high
     - Fixed. For 8,192 cycles after ``rst_n`` completions are accepted and
       discarded and no read is issued. A cut frame ends without eof and the
       port mux drops it. Credit reads zero until BB_CREDIT is written. The
       integration notes bind the neighbours to these rules.
     - ``rst_n`` in mid-traffic with completions arriving during and after
       it
   * - R8
     - A merge table in flops for lines shared by two reads deadlocks when
       full, because the completion that would free an entry waits behind
       the stalled one. A table large enough (about 128 entries) exceeds the
       flop budget.
     - high
     - Fixed. Shared lines are merged by read-modify-write in the data
       buffer from a short queue that uses idle bank cycles, so no completion
       waits for another.
     - unaligned segments with the second part of each shared line returned
       first
   * - R9
     - A context record for an exchange whose burst is still active, or one
       that reopens an exchange index, can leave old descriptors or an old
       burst live, so another I/O's data leaves as valid frames.
     - medium
     - Fixed. Descriptors belong to one burst and are not reused. A record
       for an active exchange is discarded and logged (code 8), and a new
       record resets the walk position.
     - context record during an active burst, and reuse of an exchange
       index with a new SGL
   * - R10
     - The cell ceiling in the limits admits about 225,000 synthesized cells,
       three times the plan and twice what the sign-off machine fits.
     - medium
     - No change. The ceiling is twice the estimate because synthesis
       settings alone move the count by half. SLOTS steers the count to
       75,000 at trial synthesis, and the count is tracked against the
       110,000 cells that the machine fits.
     - cell count of trial synthesis in runs/
   * - R11
     - A throughput goal of 66 cycles holds only at 32 slots and fails a
       design at an accepted SLOTS (about 88 cycles expected at 24).
     - medium
     - Fixed. The limit is 1,996.8 / SLOTS + 3.6 cycles a frame, 66 at 32
       slots and 170 at 12, and the workload prints SLOTS.
     - sustained workload (figures ``slots`` and ``frame_interval_cycles``)
   * - R12
     - The SRAM powers in the limits were added on top of the internal power
       in the SRAM Liberty views (about 4 mW each), so IR drop was computed
       at 2.2 times the required SRAM power.
     - high
     - Fixed. Sign-off reads copies of the SRAM Liberty views built at build
       time with their power groups removed and their timing unchanged.
     - power and IR-drop checks of the sign-off run, and the copy script's
       check that the timing text is unchanged
   * - R13
     - The 16-cycle transfer-ready latency and the two-cycle pick had no
       limit, so a 30-cycle path would pass.
     - medium
     - Fixed. Limits of 16 cycles on ``xrdy_to_read_cycles`` and 2 cycles on
       ``short_frame_interval_cycles`` are locked.
     - uncontended latency run and short-frame run
   * - R14
     - An early SRAM clock branch of 50 ps is too little for hold at the fast
       corner (about 65 ps needed) and too much for the 60 ps skew (110 to
       170 ps between an SRAM and its registers).
     - medium
     - Fixed. SRAM clock pins count in the 60 ps skew and may lead by what
       it leaves, about 30 ps. Hold at the SRAM inputs is met by the wire
       from the band registers and by delay cells, two per input.
     - skew script over all clock sinks, hold at the fast corner in the
       sign-off run, delay cell count in runs/
   * - R15
     - The tier of 28 columns with 6 um channels fits only while the cell
       area stays above about 8,600 um2 (7.8 um to spare at 10,000 um2).
     - low
     - No change. The die is set from the cell area measured at trial
       synthesis, and the floorplan script derives the channel width from
       it.
     - floorplan check in CI, congestion map of the trial placement
   * - S1
     - With a merge flag per boundary, a line written by three reads loses
       bytes. Segment 1 ends at frame offset 1,000 and segment 2 starts 8
       bytes below a host 512-byte boundary, so the line of offsets 992 to
       1,023 gets parts P (992 to 999), Q (1,000 to 1,007) and R (1,008 to
       1,023). R lands before Q, finds no flag at its boundary and overwrites
       P's bytes. Segments shorter than 32 bytes do the same.
     - high
     - Removed by the shared-line rule. Every part of a shared line is
       merged by read-modify-write, one merge per line at a time, and no
       flag is kept.
     - merge test with three parts to one line in every arrival order, merge
       test with segments shorter than 32 bytes, burst protocol model
   * - S2
     - Merge flags kept in the walker record are cleared when the next burst
       takes the record before the first burst's reads have all returned.
       The second part of a line is then written whole over the first.
     - high
     - Removed by the shared-line rule. Nothing about a line is kept in the
       walker record.
     - merge test in which the next burst takes the walker record while
       reads to shared lines are outstanding, burst protocol model
   * - S3
     - A burst that ends without a last frame leaves its exchange active or
       its slot held. This happens on a completion error, on a transfer-ready
       of length 0 and on a first burst with data length 0.
     - high
     - Fixed. Active is cleared at every burst end, aborts included. A
       transfer-ready of length 0 is discarded and logged (code 6). No first
       burst starts when the data length or the first-burst size is zero.
     - burst end tests with a completion error, a transfer-ready of length 0
       and a context record of data length 0, each followed by further use of
       the exchange and the slot, and the burst protocol model
   * - S4
     - One port whose link fails while its credit is zero holds every slot
       with frames that cannot leave, and the other three ports stop.
     - high
     - Fixed. Each port has an abort bit (CONTROL bits 3:0). It aborts the
       port's bursts in slots (code 11), discards its transfer-readies
       (code 7) and starts no first burst for it.
     - port abort test with one port at zero credit and every slot holding
       its bursts, the other ports then sending, and the burst protocol
       model
   * - S5
     - Restoring the login credit after a ``clk`` reset while frames are
       unacknowledged overruns the receiver, and R_RDYs for old frames add to
       the new count.
     - high
     - Fixed. Credit returns are ignored until BB_CREDIT is written after
       ``rst_n``. The integration notes require firmware to write it only
       after a completed link reset of the port, with no older R_RDY still
       to be delivered.
     - ``rst_n`` with frames unacknowledged and credit returns during and
       after it, before and after the BB_CREDIT write. The firmware rule is
       outside the block and no test covers it.
   * - S6
     - The slot-loop budget was derived for 32 slots, where the region is one
       frame, and SLOTS from 17 to 31 miss it. The region is then 64 to 112
       lines, less than two frames, so the next frame's 2 KB of reads does
       not fit beside the frame being sent. Its last 128 - R lines wait until
       the frame being sent releases them, which keeps b and part of the
       sending in the loop: 129 - R + a + 2,000 + 15 + b must fit in
       1,996.8 + 3.6 x SLOTS cycles. At 26 slots (R = 64) a + b may be at
       most 10.4 cycles and at 22 slots (R = 80) 12.0, against the 30
       budgeted.
     - medium
     - No change. SLOTS is 16, where the region of 128 lines holds the frame
       being sent and the next frame's 2 KB in flight. The loop then has the
       budget derived below. A design at 17 to 31 slots needs a + b within
       the figure for its SLOTS, or a region of whole frames.
     - sustained workload at SLOTS = 16, seed 1 (``loop_overhead_cycles``).
       The same workload built at SLOTS = 24 gives a frame interval of 89.67
       cycles at seed 1, over the bound of 86.8.
   * - K1
     - The placement estimate prices clock wire at 51.4 ohm/um, about four
       times M6 (11.9 ohm/um), so a tree judged there is built to the wrong
       slew and delay. Judged at global route with the layers' own values,
       release 1.0 read 66 clock pins over 45 ps where the extracted layout
       has 17.
     - medium
     - Fixed. The global route stage reports the slew at every clock pin on
       the layers' values, and an aim of 35 ps there keeps 10 ps for what
       routing adds. On release 1.0, 409 pins over 35 ps read on average
       4.5 ps less once extracted (deviation 2.5 ps), and at most 9.9 ps more,
       on a band trunk that jogs at the via ladders.
     - run C0 of p13 (correlation); ``grt/clock_slew.rpt`` of every run
   * - K2
     - A trunk along a band jogs up to M7 at every via ladder column, which
       adds half again to its resistance (1.63 kohm over 92 um).
     - high
     - The cause is the ladders' M6 pads, 54 nm tall, which count as wide in
       the spacing table and keep wires 72 nm away: 20 of every 135 M6
       tracks are clean along a band, the global route's rows of 9 tracks
       hold none in 7 of about 47, and signals take about 65% of the clean
       tracks. The planned top's branches are kept short enough to meet the
       limit with the jogs (a 71 um branch read 43.5 to 46.5 ps routed, a
       47 um one stays under 41 ps). Reserving clean tracks for the trunks
       before signal routing was not done.
     - runs T7, T9 and T10 of p13; the track survey in p13
   * - K3
     - The tier holds no row, so a net that crosses it runs 86 um or more
       without a buffer.
     - medium
     - No buffer sites. Each crossing is one M7 wire from a BUFx24 on the row
       next to the tier to the row next to it on the other side (86 um):
       one at the centre of each of the eight stretches for ``clk``, each to
       one tap, and one at the west end for ``reg_clk``. Such a crossing read
       40.7 ps at global route, against 50.2 ps routed for one of 113 um from
       the middle of a band (run T7). The placement legality check's tool row
       is unchanged, since the tier still holds no row.
     - runs T7 and T9 of p13, and the release run
   * - K4
     - A planned top over separate subtrees is not balanced by the tree
       builder: release 1.0's attempt (run xf of p7) gave 588 ps of skew.
     - high
     - Fixed. Each tap's subtree is built as a clock of its own, with the
       builder balancing the gates inside it, and a balancing step adds
       delay cells in front of the early taps until their latest sinks lie
       within 15 ps, measured again after each round. Balancing single
       gates instead, with the tap's nets given to the builder, spread
       291 to 758 ps and needed 5,904 delay cells in one round (run T2).
     - ``clock_balance`` lines of the tree stage's log; clock skew check
   * - K5
     - A clock gate whose registers lie in both bands is placed at their
       centre, in the tier, and its subtree crosses the tier and runs along
       the bands on nets of 90 to 190 um.
     - high
     - Fixed. A flow script copies each gate once for every part of a band,
       35.5 um wide, that holds at least 4 of its loads, and cuts a part of
       more than 128 loads in two. The equivalence tool gave no answer on a
       netlist with copies in any job setting tried, so the proof's copy of
       the netlist joins each gate copy to its gate once a script shows that
       the copy's clock, enable and test enable carry the gate's by
       structure. That script refuses a copy whose enable is rewired.
     - equivalence of the clock tree and final netlists; ``test-gate-copies``
   * - P1
     - BUFx2 to BUFx6f in the builder's one buffer list would drive branch
       nets too, where routed branches of 60 to 95 um behind BUFx4 and
       BUFx6f read up to 62 ps at SS; small leaf drivers save nothing per
       sink, and clusters sized to 45 ps repeat 1.1's 45.1 ps at global
       route.
     - high
     - The builder's list stays at BUFx8 and larger. The fanout limit of 6
       is gone, each leaf is a BUFx8 of at most 20 sinks, chosen before the
       builder runs, and the branch slew aim is 25 ps. Clusters of 30 (V2)
       and leaves picked by the builder (V4) read 50 to 65 ps at global
       route. The subtrees hold 2,364 buffers against 5,140.
     - runs V1 to V12 of p16 (clock slew at every pin at global route,
       buffers by kind); own clock slew check at SS, TT and FF of the
       release run
   * - P2
     - A gate size or threshold chosen per cell after the build moves one
       branch inside a tap (an LVT BUFx8 is 6.6 ps slower at SS, ICGx4
       11.4 ps slower than ICGx8DC at 10 fF), which the tap balancing does
       not see, so skew and hold at FF break.
     - high
     - Every gate and copy is ICGx5 before the builder runs, the builder may
       pick no other gate size, and gates keep their size after it. All
       subtree buffers stay SLVT: LVT buffers chosen before the build (V10)
       were sized up again by the builder and left 70 pins over 45 ps. No
       cell is swapped after the build but for a gate whose clock pins read
       over 42 ps on the routed wires, which the ECO swaps for ICGx8DC ahead
       of its hold repair (three in release 1.3).
     - own clock skew check at SS, TT and FF and sign-off hold at FF of the
       release run
   * - P3
     - Routing only what meets the targets at global route rejects 1.1
       itself, which read -13.5 ps and 45.1 ps there, and no power figure
       exists before sign-off.
     - high
     - Each target has its own aim at global route, from 1.1's pair of
       figures. The layout tool's clock power (``make power-report``) is
       0.739 of sign-off's on both 1.0 and 1.1, so 14 mW is 18.9 mW at the
       tool. No candidate met every aim; V11 met setup, cells and slew as
       1.1 did, and was released with its misses stated.
     - correlation table in p16
   * - P4
     - Most hold cells may be structural at the 3,860 SRAM inputs, and
       making the SRAM clock pins lead costs setup into the macros and skew
       headroom.
     - medium
     - Hold cells were sorted by the end of their chains first (plan,
       Power). Only 1,420 of release 1.1's 7,870 end at SRAM inputs, and
       most end at flop data inputs, half of them from input ports, whose
       hold need follows the insertion delay. No SRAM clock pin was made to
       lead, and the hold repair, its margin and the barred hold cells are
       unchanged. The new tree alone took the hold cells at global route
       from 7,571 to 5,334.
     - hold cells by end of chain, release 1.1 and the release run
   * - P5
     - The targets did not add up: 15 mW of clock with 1.1's other
       28.1 mW is 160.8 mW, and 18,371.5 um2 is run p8's area, not release
       1.0's.
     - medium
     - The clock budget is 14 mW, the total 160 mW and the area
       18,515.9 um2 (p10). The plan's power breakdown gives each lever's
       share.
     - breakdown table in the plan (Power)
   * - E1
     - A burst's port is aborted after its last frame was picked and the
       frame is dropped. The frame's last 32 lines never go back and the
       write guard never ends, so the next burst's first completion stops
       the completion port for every slot.
     - high
     - No fault: a picked frame is always sent whole, also after an abort,
       so its lines go back and its last beat ends the guard. The plan now
       says so.
     - early_port_abort (make bench-slots at 32 slots), cases with the
       earlier burst's port aborted while its last frame is held
   * - E2
     - A burst with reads out before its frame start is aborted and frees
       its walker record after its last data read. A third burst takes the
       record, continues the ring behind the aborted burst's lines and can
       never complete its first frame.
     - high
     - No fault: such a burst is stopped, not killed, and keeps its walker
       record until its frame start, after which it ends aborted once its
       reads are back. The plan now says so.
     - early_error and early_port_abort (make bench-slots at 32 slots)
   * - E3
     - From 24 slots up the oldest-first pick, if it aged a slot from the
       moment its port gained credit, would always give a returned credit to
       the lowest slot and starve a higher slot of the same port.
     - medium
     - No fault: the age is taken from the cycle in which the slot's next
       frame became complete, before the credit check, so a frame that
       waits for credit keeps its age. The plan now says so.
     - none at the ports, since the interface chapter leaves the order of
       frames of different bursts free (verification chapter, Not covered)
   * - E4
     - The interface chapter still says that a new burst's data reads wait
       for the previous burst's end, that frames are picked round-robin,
       and gives 70.33 cycles a frame at 32 slots.
     - medium
     - Fixed in the interface chapter (Transfer-ready, Frames, the ordering
       table and Performance).
     - document
   * - E5
     - Every build that carries the new parts (24 slots and up) holds more
       than the 19,200 flops of the scan chains, and 32 slots still miss
       66.0 cycles a frame in the workload.
     - medium
     - Stands. Trial synthesis at 32 slots gives 29,462 flops, and the
       block is built at 16 slots, where the parts do not exist. The
       workload at 32 slots gives 66.52 to 66.93 cycles a frame
       (signoff/pending, target:frame_interval_32_slots).
     - make trial-slots SLOTS_TRIAL=32; make bench-slots SLOTS_TRIAL=32
   * - E6
     - The plan said that with a host latency of 2,000 cycles no write is
       ever held. With ``port_frame_ready`` low for more than about 1,970
       cycles during a frame, writes are held and completions stop for
       every slot until the frame ends.
     - low
     - Fixed in the plan's wording. There is no deadlock, because frame
       reads need nothing of the write path.
     - write_guard (make bench-slots at 32 slots)
   * - E7
     - The slot loop derivation (a + b <= 32) was not redone for the lead
       release, so it no longer says what limits the figure.
     - low
     - Fixed in the plan: the loop holds about 34 of the 65 beats of
       sending, and the frame stream and the completion port bind first.
     - document
   * - E8
     - Three sentences of the plan contradicted the change: the frame
       record taken before the first data read, burst byte ``b`` in region
       line ``(b / 32) mod R``, and the round-robin pick in the units table.
     - low
     - Fixed in the plan and the units chapter.
     - document
   * - E9
     - The tag record is written when a read enters the queue, and the tag
       table counts a tag as outstanding unless it is free, reserved or on
       ``host_rd_tag``. A stray completion on the tag of a read still in the
       queue is therefore taken as that read's completion. It is not logged
       (code 10), it lands as the read's data, and it returns the tag while
       the read still waits, so the tag can be issued again before the read
       reaches the host. Under ``host_rd_ready`` back-pressure four reads
       can wait so.
     - medium
     - Fixed in the RTL. The walker passes the tags of its queued reads to
       the tag table, which counts them as not outstanding. Before the fix
       the burst never sent its frame at 32 slots and two of six strays
       were logged.
     - stray_queued (make bench-slots at 32 slots), which failed before the
       fix and passes at 16 and 32 slots
   * - E10
     - The queue lets reads through without spacing only while the slot's
       stop or kill flag is set. The walker clears both at its release of
       the stopped record, at least four cycles after the stop, and never
       sets stop for a burst that had already requested its last read, since
       its record is then idle. Reads further back keep their spacing, so the
       plan's claim that an abort is followed by reads no later than without
       the queue does not hold. A stopped burst's flag also releases other
       bursts' reads ahead of it without spacing.
     - low
     - Stands in the RTL, which would need an abort mark per queue entry.
       The interface chapter (Completions) now bounds these reads at 80
       cycles, and at 16 cycles for reads that pass before the release. The
       2 KB bursts of abort_queue issue reads up to 44 cycles after the
       error beat, and the bursts with reads left to request up to 10 (48
       with ``rush`` forced to 0). In that run each of them had one read
       queued at the error, so no run shows a read left behind by the
       release.
     - abort_queue (make bench-slots at 32 slots)
   * - E11
     - A completion, a reset or the drain could meet a read that waits in
       the queue.
     - medium
     - No fault apart from E9. A true completion cannot come before its
       read's handshake. ``rst_n`` clears the queue's pointers and count,
       and the tags with them, so nothing queued ever reaches the host, and
       the walker issues nothing into the queue while ``draining`` is high.
     - none at 32 slots, since reset and reset_random run only at 16
   * - E12
     - A burst killed with a read in the queue could leave that read
       behind for the next burst of its record.
     - low
     - No fault. A kill comes only before the burst's first data read, and
       its abort waits for the SGL completion, which cannot come before the
       SGL read has left the queue.
     - none of its own
   * - E13
     - The queue adds a cycle, and the spacing of a read that left just
       before can hold a new burst's SGL read for up to 15 more cycles,
       against the 16 cycles allowed from transfer-ready to read.
     - low
     - No fault. The spacing applies only after a read that is still in
       flight, which the figure excludes. The latency run gives 12 cycles at
       32 slots and 11 at 16.
     - latency (run by hand at 32 slots, seed 1)
   * - E14
     - With ``host_rd_ready`` low and the queue full, an issue could
       overwrite an entry, and the request could change before its
       handshake.
     - low
     - No fault. The walker issues only while the count is below four, and
       the request register loads only while ``host_rd_valid`` is low.
     - stray_queued holds three reads in the queue under back-pressure and
       checks that the request stays stable. No run fills the queue under
       back-pressure.
   * - E15
     - The beat count that spaces an SGL read could be wrong for a
       16-byte aligned list, and the new entries could escape the clock gate
       and scan rules.
     - low
     - No fault. The count takes ``address[4]`` as the first lane offset and
       16 bytes an entry, which gives the interface chapter's completion
       length (one entry in the upper half is one beat, 16 entries there
       nine). Each entry has its own gate with ``scan_en`` as test enable,
       and pointers, count and spacing are reset. The 384 flops add to E5.
       No four-state or scan run covers 32 slots.
     - none at 32 slots

Slot loop at 16 slots
---------------------

At 16 slots the bound is 1,996.8 / 16 + 3.6 = 128.4 cycles a frame, so with
every slot busy each slot must send a 2,048-byte frame every
16 x 128.4 = 2,054.4 cycles. The region is 2,048 / 16 = 128 lines, already a
multiple of 16, which is two frames. It holds the frame being sent and the
2 KB of reads of the next frame, so the 65 beats of sending and the delay b
leave the loop. A frame's lines are needed again only by the frame after the
next, which leaves b about 2,000 cycles of slack. The 2,048 bytes that a
slot may have in flight set the loop instead. Each read of the frame after
the next goes out when the bytes of a read of the next frame have come back,
so the loop is a + 2,000 + 15, where a runs from the return of those bytes
to the next read request.

a + 2,000 + 15 <= 2,054.4, so a <= 39.4.

The workload run reports the loop as ``loop_overhead_cycles``, the mean
cycles between the headers of two consecutive full frames of one burst less
the host latency of 2,000 cycles. That is a + 15 together with the queueing
of completions on the host port, so its budget is 54.4 cycles. At seed 1 the
run gives 33.6 cycles and a frame interval of 127.83 cycles. The same loop
at 12 slots, whose region of 160 lines holds more than two frames, has
12 x 170.0 = 2,040 cycles, so a <= 25.0.
