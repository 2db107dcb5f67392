Units
=====

The engine is split into two halves that meet at a small set of
handshakes. The host half (north band and the data buffer) holds the walker,
the tag table, the completion realigner and the data buffer. The control half
(west and south bands) holds the register port, the context intake, the
transfer-ready queue, the burst checker with the context store, the slot
table, the frame picker and the frame builder. Every signal below is in the
``clk`` domain, synchronous to the rising edge, and a ``_valid`` without a
``_ready`` is a one-cycle pulse that the receiver must take.

Sizes come from ``wde_pkg``. A slot owns the buffer lines ``s x R`` to
``s x R + R - 1``, with ``R = REGION_LINES``. Burst byte ``b`` (counted from
the burst's offset) lies in region line ``(L + b / 32) mod R``, at lane
``b mod 32``, so every frame starts on a line. The start line ``L`` is 0
except for a burst that reads before its frame start (plan, Slots). The frame counters of a slot
are indexed by the frame number modulo ``FRAME_COUNTERS``.

Context store and burst creation
--------------------------------

The context store (``u_burst_check.g_ctx[K]``, four banks by xid[9:8], each
a 256x128 record and a 256x64 state word) has one read-modify-write engine in
``wde_burst_check``. It takes one operation at a time, so operations on one
exchange never overlap. The operations are: a context record from the
intake, a transfer-ready check, a walk position write-back from the walker, a
burst end from the frame builder, and a walker abort. Operations that create
a burst (a record with a first burst, a passing transfer-ready) wait until the
slot table shows a free walker record. After ``rst_n`` the engine sweeps the
state words of all 1,024 exchanges to zero, four banks at once.

State word layout: bits 23:0 expected offset, 36:24 walk index, 60:37 walk
offset, 61 open, 62 active, 63 spare.

Slot table to walker: burst start
---------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - burst_valid
     - 1
     - a burst takes the free walker record of slot burst_slot
   * - burst_slot
     - SLOT_W
     -
   * - burst_xid, burst_rx_id, burst_d_id, burst_port
     - 10, 16, 24, 2
     - header fields, RX_ID 0xFFFF for a first burst
   * - burst_offset, burst_length
     - 24, 24
     - relative offset and byte count, length above zero
   * - burst_sgl_ptr
     - 60
     - bits 63:4 of the SGL address
   * - burst_walk_index, burst_walk_offset
     - 13, 24
     - walk position from the context state
   * - burst_ends_exchange
     - 1
     - offset plus length equals the data length

The slot table keeps ``walker_busy[SLOTS]`` and ``frame_busy[SLOTS]``. It
sets a walker record busy at burst_valid and clears it at
``walker_release_valid``.

Walker to control half
----------------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - walker_release_valid, walker_release_slot
     - 1, SLOT_W
     - the slot's walker record is free again (last data read issued, or walker abort done)
   * - walkback_valid, walkback_ready
     - 1, 1
     - walk position write-back, held until ready
   * - walkback_xid, walkback_index, walkback_offset
     - 10, 13, 24
     - position after the burst's last data read
   * - frame_start_valid, frame_start_slot
     - 1, SLOT_W
     - the burst in the walker record takes the slot's frame record, which
       is free (frame_busy low); the header fields below come with it
   * - frame_start_xid, frame_start_rx_id, frame_start_d_id, frame_start_port
     - 10, 16, 24, 2
     -
   * - frame_start_offset, frame_start_length, frame_start_ends_exchange
     - 24, 24, 1
     -
   * - landed_valid, landed_slot, landed_frame, landed_bytes
     - 1, SLOT_W, FRAME_COUNTER_W, 6
     - bytes of one frame written into the buffer (whole-line write or merge
       write), given no earlier than the cycle in which the write reaches
       the SRAM
   * - data_error_valid, data_error_slot
     - 1, SLOT_W
     - a completion error on a data read of the slot's frame-record burst,
       or on an SGL read of a burst that has given frame_start_valid
   * - data_reads_pending
     - SLOTS
     - the slot's frame-record burst has data reads outstanding, or merges
       or writes of its data still queued in the data buffer
   * - walker_abort_valid, walker_abort_slot, walker_abort_xid
     - 1, SLOT_W, 10
     - a burst still in the walker record that has not given
       frame_start_valid was aborted (SGL read error, or walker_kill) and
       its reads have all returned
   * - unknown_tag_valid, unknown_tag
     - 1, 8
     - a completion for a tag that is not outstanding (outside the drain)
   * - read_issued, sgl_read_issued, cpl_error_seen
     - 1, 1, 1
     - counter pulses for the READS, SGL_READS and CPL_ERRORS registers

The walker waits for frame_busy low and issues frame_start_valid before the
burst's first data read, and it releases the walker record in the cycle after
the burst's last data read is issued, together with the write-back request.

Control half to walker and data buffer
--------------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - frame_busy
     - SLOTS
     - the slot's frame record holds a burst
   * - window_release_valid, window_release_slot, window_release_lines
     - 1, SLOT_W, 7
     - lines of the slot's region that the frame builder has sent and
       freed; every line of a frame is released once, by the end of the frame
   * - frame_abort_valid, frame_abort_slot
     - 1, SLOT_W
     - stop issuing data reads for the slot's frame-record burst
   * - walker_kill_valid, walker_kill_slot
     - 1, SLOT_W
     - abort the burst in the walker record (port abort); answered by
       walker_abort_valid, and ignored from the cycle of that burst's
       frame_start_valid on, after which the frame record aborts it
   * - buffer_read_valid, buffer_read_line
     - 1, LINE_W
     - read one line for the frame stream, accepted in every cycle
   * - buffer_read_data
     - 256
     - the line, BUFFER_READ_LATENCY cycles after buffer_read_valid

Frame reads have priority over every write in the data buffer, so
buffer_read_valid never waits. A line whose landed_valid has been given can be
read in any later cycle.

Ending a burst
--------------

After the last frame of a burst, or after an abort once data_reads_pending is
low, the frame builder clears frame_busy and asks the context engine for a
burst end (clear active, and clear open when the burst ends the exchange or
was aborted). An abort from a completion error or a port abort is logged
(codes 9 and 11) by the control half. A walker abort is turned into the same
context update and log entry.

Host half internals
-------------------

The walker serves one slot at a time from the slot records, chosen
round-robin among slots with work. Its first read for a burst is the SGL read
at the walk position. It then finds the segment that holds the next byte,
computes the read length (cut at segment end, host 512-byte boundary, frame
boundary, the 2,048-byte in-flight limit and the region window), takes a tag,
writes the tag record and issues the read. The descriptors of a slot lie in
``u_walker.g_desc[K]`` (four banks by index[1:0], each a pair of 256x64 for 128
bits, row = {slot, index[4:2]}), written by the realigner from SGL
completions and read by the walker.

A tag record holds the slot, the kind (SGL or data), and for data the region
line and lane of the first byte, the host lane, the length, the frame number
modulo FRAME_COUNTERS and whether the first and last lines are shared with
other reads; for SGL reads the first entry index. The realigner reads the
record at a completion's first beat, rotates each beat into buffer lanes,
writes whole lines directly and sends shared lines through the merge queue,
which reads the line, merges the new bytes and writes it back, one merge per
line at a time. A full merge queue lowers host_cpl_ready.
