Interface
=========

hempstead_wde sends the data of FCP write exchanges. Firmware opens an
exchange by writing its context record on the north edge. For each burst that
the target asks for, the engine reads the exchange's scatter-gather list (SGL)
and data from host memory over the north edge, and sends the data as FCP_DATA
frames on the south edge to the port mux, only while the frame's port holds
buffer-to-buffer credit. Violations are logged and read over the register port
on the west edge.

This chapter specifies what is seen at the ports and registers. Where two
requests can meet on one exchange, tag, bank, slot or counter, it gives the
outcome or says that the order is free.

Clocks and conventions
----------------------

Every port except the register port is synchronous to ``clk`` (1.45 GHz).
The register port is synchronous to ``reg_clk`` (250 MHz), which is
asynchronous to ``clk``. Every input is registered at the boundary and every
output comes from a register.

A valid/ready stream moves one beat in each cycle in which valid and ready are
both high at the rising edge. Once valid is high it stays high, with the
payload unchanged, until the beat moves, except where a reset cuts it. Ready
may change in any cycle and does not depend on valid. Byte ``n`` of a 256-bit
beat is ``data[8n+7:8n]``.

Ports
-----

.. list-table:: North edge (host interface), ``clk``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - host_ctx_valid, host_ctx_ready
     - in, out
     - 1
     - context record handshake
   * - host_ctx_xid
     - in
     - 10
     - exchange index (OX_ID)
   * - host_ctx_record
     - in
     - 128
     - context record
   * - host_rd_valid, host_rd_ready
     - out, in
     - 1
     - host read request handshake
   * - host_rd_addr
     - out
     - 64
     - byte address in host memory
   * - host_rd_len
     - out
     - 10
     - bytes to read, 1 to 512
   * - host_rd_tag
     - out
     - 8
     - tag that the completion returns
   * - host_cpl_valid, host_cpl_ready
     - in, out
     - 1
     - completion beat handshake
   * - host_cpl_tag
     - in
     - 8
     - tag of the read that the beat answers
   * - host_cpl_data
     - in
     - 256
     - data, lanes by host address
   * - host_cpl_last
     - in
     - 1
     - last beat of the completion
   * - host_cpl_error
     - in
     - 1
     - the read failed

.. list-table:: South edge (port mux and receive path), ``clk``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - port_xrdy_valid, port_xrdy_ready
     - in, out
     - 1
     - FCP_XFER_RDY handshake
   * - port_xrdy_xid
     - in
     - 10
     - exchange (OX_ID of the FCP_XFER_RDY)
   * - port_xrdy_rx_id
     - in
     - 16
     - the target's RX_ID
   * - port_xrdy_offset
     - in
     - 32
     - DATA_RO, relative offset of the burst
   * - port_xrdy_length
     - in
     - 32
     - BURST_LEN in bytes
   * - port_frame_valid, port_frame_ready
     - out, in
     - 1
     - frame beat handshake
   * - port_frame_data
     - out
     - 256
     - header or payload bytes
   * - port_frame_sof
     - out
     - 1
     - first beat of a frame (the header)
   * - port_frame_eof
     - out
     - 1
     - last beat of a frame
   * - port_frame_bytes
     - out
     - 5
     - valid bytes in the beat from byte 0, with 0 meaning 32
   * - port_frame_port
     - out
     - 2
     - port that sends the frame, constant within a frame
   * - port_credit_return
     - in
     - 4
     - one bit per port, high for one cycle per R_RDY received

.. list-table:: West edge (register port), ``reg_clk``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - reg_clk, reg_rst_n
     - in
     - 1
     - register port clock and active-low reset
   * - reg_req, reg_ack
     - in, out
     - 1
     - four-phase handshake
   * - reg_write
     - in
     - 1
     - 1 for a write, 0 for a read
   * - reg_addr
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - reg_wdata
     - in
     - 32
     - write data
   * - reg_rdata
     - out
     - 32
     - read data, valid while reg_ack is high
   * - reg_irq
     - out
     - 1
     - high while the violation log is not empty

The remaining ports are ``clk`` and ``rst_n`` (north, middle) and the scan
ports ``scan_en``, ``scan_in[23:0]`` and ``scan_out[23:0]`` (east). In
functional operation ``scan_en`` is low and ``scan_out`` carries no meaning.

Context record
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:68
     - SGL pointer, bits 63:4 of the byte address of the first SGL entry
   * - 67:44
     - data length of the exchange in bytes
   * - 43:36
     - first-burst size in units of 512 bytes, 0 for none
   * - 35:28
     - maximum burst size in units of 512 bytes, 0 for no limit
   * - 27:4
     - D_ID
   * - 3:2
     - port
   * - 1:0
     - reserved, ignored

Each exchange has a state that is not visible directly but decides the
checks: open, active, the expected offset, and the walk position (the index of
the SGL entry that holds the expected offset, and the relative offset at which
that entry starts).

A record is accepted when ``host_ctx_ready`` is high. If the exchange is
active, the record is discarded and logged (code 8). Otherwise it replaces the
exchange's record and sets the state to open, not active, expected offset 0
and walk position 0. If the first-burst size and the data length are both not
zero, the engine then creates a first burst at relative offset 0 of
min(first-burst size x 512, data length) bytes with RX_ID 0xFFFF, and the
exchange becomes active with that length as its expected offset.

A record is checked when the engine takes it, which for a record with a
first burst is once a slot is free. ``host_ctx_ready`` is low during
``rst_n``, during the init sweep of 256 cycles after it, and while the engine
has a record or a first burst that it cannot yet place (a first burst waits
for a free slot). At other times it is high at least every second cycle.

Scatter-gather list
-------------------

The SGL is an array of 16-byte entries in host memory, read as little-endian
128-bit words. Bits 63:0 of an entry hold the segment's byte address, bits
87:64 its length in bytes, and bits 127:88 are ignored. Relative offset 0 of
the exchange is the first byte of entry 0, and each entry continues where the
previous one ends. An entry of length 0 is skipped. The entries must cover the
data length, within at most 8,192 entries. The engine may read up to 16 entries beyond the last one that
it needs, within the same 512-byte block of host memory, and ignores them, so
that memory must be readable.

Transfer-ready
--------------

A transfer-ready is accepted when ``port_xrdy_ready`` is high. It is queued (256
entries) and checked in order of arrival against the exchange's context. The
first rule that fails decides the code, and the transfer-ready is discarded
and logged:

.. list-table::
   :header-rows: 1

   * - order
     - rule
     - code
   * - 1
     - the exchange is open
     - 1
   * - 2
     - the exchange is not active
     - 2
   * - 3
     - the port's abort bit is clear
     - 7
   * - 4
     - the length is not zero
     - 6
   * - 5
     - the offset equals the expected offset
     - 3
   * - 6
     - the length is at most the maximum burst size (when that is not zero)
     - 4
   * - 7
     - offset plus length is at most the data length
     - 5

A transfer-ready that passes becomes a burst with its RX_ID. The exchange
becomes active and its expected offset becomes offset plus length. Bursts take
free slots in the order in which they pass. A slot is free for a new burst
once the previous burst in it has issued its last data read, and the new
burst's data reads wait until the previous burst has ended, except as the
ordering table gives for 26 to 32 slots. While no slot is
free, checking waits, and ``port_xrdy_ready`` falls once 258 transfer-readies
wait unchecked (256 in the queue and 2 in its input registers).
``port_xrdy_ready`` is low during ``rst_n`` and the init sweep.

Host reads
----------

Each burst first reads its SGL entries, starting at the walk position, and
then its data. Every read stays within one 512-byte block of host memory.

* An SGL read fetches whole entries, at most 16, and its address is the SGL
  pointer plus 16 times the entry index.
* A data read is cut at the end of a segment, at a 512-byte boundary of host
  memory, and at the boundary of a frame (every 2,048 bytes from the burst's
  offset), and nowhere else, so every data read ends at the first of these
  points after its start (or at the burst's end). A burst has at most 2,048
  bytes of data reads outstanding, and a read waits rather than being cut
  shorter to fit that limit or the free space of the slot's buffer region.

Tags are from 0 to 255. A tag is not issued again until the last beat of its
completion has been accepted. The order of reads is free, except that within
one burst data reads are issued in offset order.

Completions
-----------

A read is answered by exactly one completion: ceil((addr mod 32 + len) / 32)
beats with the read's tag, the last with ``host_cpl_last`` high. Byte lanes
follow the host address, so the first beat's lanes below ``addr[4:0]`` and
the last beat's lanes beyond the read's end carry nothing. Beats of two
completions never interleave, but completions return in any order. A
completion of any other length is an error of the host interface whose
outcome is not specified.

``host_cpl_error`` may be high on any beat. From the first such beat the rest
of the completion is discarded, and the burst is aborted (code 9), except for
an SGL read close to its burst's end (Ordering where requests meet). An aborted
burst picks no more frames and requests no new read. It still issues the reads
that it had already requested, including any held back by ``host_rd_ready``
or by the drain after ``rst_n``, waits for their completions, and only then
releases its slot. From 26 to 32 slots, with ``host_rd_ready`` high, those
reads are offered within 80 cycles of the error beat or of the abort bit.
At most five of them wait (the request register and the walker's read queue
of four), each at most 16 cycles after the one before. Where the burst still
had reads to request when its error completion ended, its queued reads are
offered within 16 cycles of that completion's last beat, unless the walker
has released the burst's record first (design review, case E10). Its
exchange becomes not active and not open at that release, not at the error
beat or at the abort bit. A frame
whose data had all landed before the error beat may already have been picked.
Whether such a frame is sent is not specified, but if it is, it is sent whole
with the data it holds, and its header is first offered at most 32 cycles
after the error beat unless other frames hold the stream. A frame that still
lacked data at the error beat is never sent.

A completion whose tag is not outstanding is discarded and logged (code 10),
except during the drain after ``rst_n``.

``host_cpl_ready`` may be low in any cycle. It is low during ``rst_n``.

Frames
------

A frame is one header beat followed by 1 to 64 data beats. The frame's port
is the exchange's port. Within a burst, frame ``k`` carries relative offsets
from offset + 2,048k up to the lesser of offset + 2,048(k+1) and offset plus
length. The data beats carry the payload from byte 0, 32 bytes a beat, and
``port_frame_bytes`` gives the count in the last one. Frames never interleave
on the stream, and ``port_frame_valid`` may drop inside a frame.

The header beat has ``port_frame_bytes`` = 24 and holds the FC frame header
in bytes 0 to 23, with each field most significant byte first. Bytes 24 to 31
are zero.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - value
   * - 0
     - R_CTL
     - 0x01 (solicited data)
   * - 1 to 3
     - D_ID
     - from the context record
   * - 4
     - CS_CTL
     - 0x00
   * - 5 to 7
     - S_ID
     - the port's S_ID register, read between the frame's pick and its header
       beat
   * - 8
     - TYPE
     - 0x08 (FCP)
   * - 9 to 11
     - F_CTL
     - 0x000008, or 0x090008 on a burst's last frame (End_Sequence and Sequence Initiative)
   * - 12
     - SEQ_ID
     - constant within a burst, different for any two bursts whose frames are outstanding together
   * - 13
     - DF_CTL
     - 0x00
   * - 14 to 15
     - SEQ_CNT
     - frame number within the burst, from 0
   * - 16 to 17
     - OX_ID
     - the exchange index
   * - 18 to 19
     - RX_ID
     - from the transfer-ready, 0xFFFF for a first burst
   * - 20 to 23
     - PARAMETER
     - relative offset of the frame's first payload byte

Frames of one burst leave in offset order. Frames of different bursts are
picked among those whose data is all present and whose port holds credit,
round-robin below 24 slots and oldest first from 24 slots up, so their order
is free. A frame is picked only while its port's
credit is above zero, and the pick takes one credit. A new frame can start
every two cycles when every frame has one data beat.

A burst ends after its last frame has been sent. Its exchange then becomes not
active, and also not open when the burst reached the data length. A
transfer-ready accepted within 16 cycles after the last beat of a burst's last
frame may still be checked against the active exchange.

Credits
-------

Each port has a 16-bit credit counter. It is zero after ``rst_n`` and ignores
``port_credit_return`` until firmware writes the port's BB_CREDIT register.
A write loads the counter. Each cycle with ``port_credit_return[p]`` high
adds one, and each frame picked for port ``p`` takes one. A return and a pick
in one cycle cancel. A BB_CREDIT write in the same cycle as a return or a pick
wins over both.

Port abort
----------

Firmware sets a port's abort bit when its link fails. While the bit is set,
every burst of that port in a slot is aborted as after a completion error
(code 11 for each), transfer-readies for exchanges of that port are discarded
(code 7), and first bursts for that port are not started. Clearing the bit
restores normal operation. Exchanges that were aborted stay not open until a
new record is written.

Registers
---------

The register port is a four-phase handshake. The requester drives
``reg_addr``, ``reg_write`` and ``reg_wdata`` and then raises ``reg_req``, and
holds all four until ``reg_ack`` is high. ``reg_ack`` rises when the access is
done, with ``reg_rdata`` valid for a read, and stays high until ``reg_req``
falls. The requester then drops ``reg_req``, the engine drops ``reg_ack``, and
the next access may start once ``reg_ack`` is low. Registers are 32 bits wide.
Unmapped addresses read zero, and writes to them are ignored. Bits outside
the named fields read zero and ignore writes, and LOG_POP reads zero. A write
takes effect in the ``clk`` domain at some cycle between the rise of
``reg_req`` and the rise of ``reg_ack``. A read returns the register's value
at some ``clk`` cycle between the same two rises.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0x57440001
     - block identity and revision
   * - 0x004
     - CONTROL
     - RW
     - 0
     - bits 3:0 abort bit of ports 3 to 0
   * - 0x008
     - STATUS
     - RO
     - 0
     - bit 0 init sweep done, bits 13:8 slots in use, bit 16 log not empty
       (see below)
   * - 0x010 + 4p
     - S_ID[p]
     - RW
     - 0
     - bits 23:0 S_ID of port p
   * - 0x020 + 4p
     - BB_CREDIT[p]
     - RW
     - 0
     - write bits 15:0 to load the credit counter of port p; read bits 15:0
       for the counter and bit 31 for "loaded since reset"
   * - 0x040
     - LOG_COUNT
     - RW
     - 0
     - bits 4:0 entries in the violation log (0 to 16), bit 31 overflow;
       a write clears the overflow bit
   * - 0x044
     - LOG_HEAD
     - RO
     - 0
     - oldest entry: bits 31:28 code, bits 9:0 exchange (or tag for code 10)
   * - 0x048
     - LOG_OFFSET
     - RO
     - 0
     - oldest entry: the transfer-ready's offset (codes 1 to 7), else 0
   * - 0x04C
     - LOG_POP
     - WO
     - 
     - a write removes the oldest entry, when there is one
   * - 0x050
     - FRAMES
     - RO
     - 0
     - frames sent, wrapping
   * - 0x054
     - READS
     - RO
     - 0
     - host reads issued (SGL and data), wrapping
   * - 0x058
     - SGL_READS
     - RO
     - 0
     - SGL reads issued, wrapping
   * - 0x05C
     - CPL_ERRORS
     - RO
     - 0
     - completions with host_cpl_error, wrapping

STATUS bits 13:8 count the slots whose walker record or frame record holds a
burst. An ended burst leaves the count at most 5 x SLOTS + 5 cycles after the
last beat of its last frame (85 cycles at 16 slots), and 5 cycles later for
each walk-position write-back, abort or burst end of a lower slot that the
engine takes before it.

The violation log holds 16 entries, kept in the order in which they are
logged. A violation that finds it full is dropped and sets the overflow bit.
A pop and a new violation in the same cycle both take effect, also when the
log is full. Codes 9 and 11 are logged when the aborted burst releases its
slot, so entries of different bursts need not follow the order of their
errors. An aborted burst logs one entry, code 9 if a completion error aborted
it and code 11 if its port's abort bit did. When both reach it before it
releases its slot, either code may be logged, and a second completion error
of the burst adds no entry. ``reg_irq`` is high while the log is not empty, a
few ``reg_clk`` cycles after the change.

.. list-table:: Violation codes
   :header-rows: 1

   * - code
     - event
   * - 1
     - transfer-ready for an exchange that is not open
   * - 2
     - transfer-ready for an active exchange
   * - 3
     - transfer-ready offset is not the expected offset
   * - 4
     - transfer-ready length is over the maximum burst size
   * - 5
     - transfer-ready reaches beyond the data length
   * - 6
     - transfer-ready of length 0
   * - 7
     - transfer-ready for a port whose abort bit is set
   * - 8
     - context record for an active exchange
   * - 9
     - completion error, the burst is aborted
   * - 10
     - completion for a tag that is not outstanding
   * - 11
     - burst aborted by its port's abort bit

Resets
------

Each reset is synchronized in its own domain. Its effect at the ports begins
at most 4 cycles of its clock after the reset input falls, and ends at most 4
cycles after it rises. ``rst_n`` must be held low for
at least 32 ``clk`` cycles with ``clk`` running, and ``reg_rst_n`` for at least
8 ``reg_clk`` cycles with ``reg_clk`` running. Either may be asserted at any
time, alone or together with the other.

A reset of ``clk`` alone clears every burst, slot, tag, queue entry and credit
counter, returns every register except those of the register port itself to
its reset value, and restarts the init sweep. While it lasts and during the
sweep, ``host_ctx_ready`` and ``port_xrdy_ready`` are low. ``host_cpl_ready`` is
low during the reset. ``port_frame_valid`` falls at once, and a frame cut by
the reset ends without an eof beat. After the reset, for a drain of 8,192
cycles, completions are accepted and discarded and ``host_rd_valid`` stays low.
Credit counters read zero until BB_CREDIT is written again. A register access
that is pending or starts during the reset is done, and acknowledged, after
the reset ends.

A reset of ``reg_clk`` alone returns the register port to idle, with
``reg_ack`` low. An access in flight may or may not take effect and gets no
acknowledge. Registers in the ``clk`` domain keep their values. ``reg_irq`` is
low during the reset and then follows the log again.

An access may start in the first ``reg_clk`` cycle after either reset ends.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - context record and a queued transfer-ready for the same exchange
     - the order is free: the transfer-ready is checked against the state
       before or after the record
   * - context record for an exchange whose burst is active
     - the record is discarded and logged (code 8)
   * - transfer-ready and the end of the same exchange's burst
     - within 16 cycles after the last frame's last beat the order is free,
       after that the exchange is no longer active
   * - context record and the end of the same exchange's burst
     - within 16 cycles after the last frame's last beat the order is free,
       after that the exchange is no longer active
   * - a completion error on an SGL read of a burst, and the end of that
       burst
     - with the error beat accepted 7 cycles or more before the burst's last
       frame's last beat, the burst is aborted (code 9). With the error beat
       accepted from 6 cycles before that beat to the cycle of that beat, the
       order is free: the burst is aborted, or it ends as usual and the error
       is only counted in CPL_ERRORS. Later, the error is only counted
   * - two completions with the same tag
     - cannot happen, since a tag is not reissued before its completion ends
   * - completion writes and frame reads on one buffer bank
     - frame reads go first and writes wait, which can lower ``host_cpl_ready``
       but never changes data
   * - from 26 to 32 slots, a completion for a slot whose frame is between
       its first buffer read and its last beat
     - the completion waits, with ``host_cpl_ready`` low, until the frame's
       last beat has left the stream
   * - several reads whose data shares one 32-byte buffer line
     - every part is merged into the line in arrival order and no byte is lost
   * - a burst arriving for a slot whose previous burst still sends frames
     - the new burst may fetch its SGL entries, and its data reads start when
       the previous burst has ended. From 26 to 32 slots they may start once
       the previous burst's last frame has been picked, and a completion error
       on one of them aborts the new burst alone
   * - frames of two ports, one at zero credit
     - the other port's frames go on while its bursts hold slots, at a rate
       that is not bound while the slots of the port at zero credit wait for
       buffer room. Without the abort bit a port at zero credit can come to
       hold every slot (Port abort).
   * - BB_CREDIT write with a return or pick in the same cycle
     - the written value is loaded, the return and the pick are not counted
   * - LOG_POP and a new violation in the same cycle
     - both take effect
   * - port abort bit and a transfer-ready check
     - the bit as it is when the check is made decides
   * - register access and ``rst_n``
     - the access is done after the reset ends
   * - register access and ``reg_rst_n``
     - the access may or may not take effect and is not acknowledged

Performance
-----------

The engine is specified so that, with a host read latency of 2,000 cycles, 32
slots send one 2,048-byte frame every 66 cycles and 12 slots one every 170,
over segments of at least 4 KB. Shorter segments cost the completion port
beats that carry no frame data, and cut a frame into more reads. An SGL entry
is 16 bytes, half a beat of the completion port, so over 512-byte segments a
2,048-byte frame takes 64 data beats and 2 beats of entries. At 32 slots the
completion port alone then needs 66 cycles a frame, which it meets only if it
is never idle. The testbench measures these figures. The figures of the design
at each SLOTS value are in the plan (Throughput).

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - bound
   * - frame interval
     - mean cycles between frame starts in a sustained workload: long bursts
       over segments of at least 4 KB whose address and length are multiples
       of 32 bytes, with every slot busy
     - 1,996.8 / SLOTS + 3.6
   * - transfer-ready to read
     - cycles from a transfer-ready's handshake to the handshake of its
       burst's first host read, with nothing else in flight and
       ``host_rd_ready`` high
     - 16
   * - short-frame interval
     - cycles between frame starts when every slot holds a ready frame of one
       header and one data beat and every port has credit
     - 2
