Integration
===========

hempstead_wde is one hard block with a 4:1 outline, long edges north and
south. The host interface connects on the north edge, the port mux and
receive path on the south edge, the register requester on the west edge and
the scan controller on the east edge. Every port is registered inside the
block. The neighbours must keep the rules below, on which the block
relies.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock pin
     - mode
     - frequency
     - source
   * - ``clk``
     - func
     - 1.45 GHz (0.689 ns)
     - the main clock of the adapter, the same clock that runs the boundary
       registers of the host interface and the port mux
   * - ``reg_clk``
     - func
     - 250 MHz (4 ns)
     - the clock of the register requester, asynchronous to ``clk``
   * - ``clk``, ``reg_clk``
     - shift
     - 200 MHz (5 ns) on both pins
     - the tester, with ``scan_en`` high

``clk`` enters at the middle of the north edge and ``reg_clk`` on the west
edge. Both must run during their resets. ``scan_en`` must be low in
functional operation.

Both clocks are propagated inside the block. Sign-off measured a ``clk``
latency of 401.5 ps at SS, 308.5 ps at TT and 264.4 ps at FF in run p20
(layout of f01e42b, release 1.4), with a port skew of 26.6 ps, and a
``reg_clk`` latency of 129.5, 97.7 and 82.9 ps. Release 1.3 had 398.4 ps,
release 1.2 395.9 ps, release 1.1 421.6 ps and release 1.0 369.5 ps for
``clk`` at SS. The top balances its own registers at the neighbours' boundary
against the mean arrival that the hand-off SDC of the same layout gives. The
figures follow the closure work on the clock tree and are to be taken again
from each new hand-off build.

Inside release 1.4, two leaf buffer inputs on
``clknet_0_clock_north_tap1_net`` read 45.55 and 45.27 ps at SS on
sign-off's extraction, over the clock slew limit of 45 ps (README, Known
issues). The flow of the head mends them in its ECO (run p22: worst clock
pin 44.0 ps at SS); that layout is not released.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the register port. Both
are active low, may be asserted and released asynchronously, alone or
together and in either order, and are synchronized inside the block.

.. list-table::
   :header-rows: 1

   * - reset
     - held low for at least
     - then
   * - ``rst_n``
     - 32 ``clk`` cycles with ``clk`` running
     - init sweep of 256 cycles, and a drain of 8,192 cycles, both starting
       when the reset ends
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles with ``reg_clk`` running
     - the register port is idle and may take an access in its first cycle

After ``rst_n`` firmware brings the block up in this order:

#. Wait for STATUS bit 0 (init sweep done). Until then ``host_ctx_ready`` and
   ``port_xrdy_ready`` are low.
#. Write S_ID for each port that is used.
#. For each port, after its link reset has completed and no older R_RDY is
   still to be delivered, write BB_CREDIT with the login BB_credit. A port
   sends no frame and ignores ``port_credit_return`` until then.
#. Open exchanges by writing context records.

In shift mode the tester holds both resets inactive.

Host interface
--------------

The host interface must keep these rules on the north edge.

* Each read is answered by exactly one completion of
  ceil((addr mod 32 + len) / 32) beats with the read's tag, the last one with
  ``host_cpl_last`` high. A completion with ``host_cpl_error`` still has that
  length.
* Data lanes follow the host address. The first beat's lanes below
  ``addr[4:0]`` and the last beat's lanes beyond the read's end carry nothing.
* Beats of two completions are not interleaved. Completions may return in any
  order.
* A beat, once valid, is held with its payload until it is accepted.
  ``host_cpl_ready`` may be low in any cycle and for many cycles.
* SGL memory must be readable without error for up to 16 entries (256 bytes)
  beyond the last entry that an exchange needs, within the same 512-byte
  block of host memory. A read of it that returns ``host_cpl_error`` aborts
  the burst.
* A tag is not reused by the block before its completion has ended, and the
  host must not send a second completion on it.

Across ``rst_n`` the host interface must also keep these rules.

* A read request counts as issued only at its handshake. ``host_rd_valid``
  falls with the reset, and a request that was valid but not yet accepted is
  withdrawn and gets no completion. ``host_rd_ready`` may take any value
  during the reset.
* ``host_cpl_ready`` is low during the reset. A completion cut by the reset
  continues after it, before any other completion.
* All completions of reads issued before ``rst_n`` must have ended within
  the drain of 8,192 ``clk`` cycles after the reset ends. The block accepts and
  discards them during the drain and issues no read. A completion that
  arrives later can carry an old read's data into a new burst on a reused
  tag. A host interface that is reset with ``rst_n`` may drop them instead.

Port mux and receive path
-------------------------

The port mux and the receive path must keep these rules on the south edge.

* ``port_frame_valid`` may fall inside a frame, and ``port_frame_ready`` may be
  low in any cycle. ``port_frame_port`` is constant within a frame.
* A frame that ends without an eof beat is dropped and never sent on the link
  as a complete frame. This happens only when ``rst_n`` cuts a frame, and the
  next beat from the block then has ``port_frame_sof`` high.
* ``port_credit_return[p]`` is high for one cycle for each R_RDY received on
  port ``p``. R_RDYs are not combined into one pulse.
* Firmware rewrites BB_CREDIT of a port only after a completed link reset of
  that port, with no older R_RDY still to be delivered on
  ``port_credit_return``. A write replaces the count, so an R_RDY for a frame
  sent before it would add to the new count, and frames that were not
  acknowledged before it could overrun the receiver.
* When a port's link fails, firmware sets the port's abort bit (CONTROL bits
  3:0) and clears it after the link is up again and BB_CREDIT has been
  rewritten. Without the bit, a port at zero credit can come to hold every
  slot and so stop the other ports (interface chapter, Port abort).
* Each FCP_XFER_RDY is delivered once on the transfer-ready port, held until
  ``port_xrdy_ready`` is high. ``port_xrdy_ready`` is low during ``rst_n``, the
  init sweep and while the queue is full (interface chapter, Transfer-ready).

Register port
-------------

The register requester runs on ``reg_clk`` and keeps a four-phase handshake.
It drives ``reg_addr``, ``reg_write`` and ``reg_wdata``, then raises
``reg_req`` and holds all four until ``reg_ack`` is high. It then drops
``reg_req``, and starts the next access only after ``reg_ack`` is low.
``reg_rdata`` is valid while ``reg_ack`` is high. ``reg_irq`` is a level.

An access pending during ``rst_n`` alone is done and acknowledged after the
reset ends, so an acknowledge time-out in the requester must allow for the
length of that reset. After ``reg_rst_n`` alone the access in flight may or
may not have taken effect and is not acknowledged. The requester, which is
normally reset by ``reg_rst_n`` too, must then be idle with ``reg_req`` low,
and must not assume either outcome of the lost access.

Timing at the boundary
----------------------

Input delays are the time that the neighbour takes from the clock edge to the
block's pin, and output delays the time that it needs from the pin to its own
clock edge. Both count from the mean arrival of the clock at the block's
registers, midway between the early and late latency of every rising-edge
register (SRAMs and clock gates are left out). The constraints place that
reference on the register clock pin nearest the mean, and the hand-off SDC
names that pin in every ``set_input_delay`` and ``set_output_delay``
(``-reference_pin``). The budgets assume that a BUFx2_ASAP7_75t_L drives each
input and that each output drives 5 fF.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
     - input and output delay, max
     - min
     - left inside the block
   * - north
     - ``host_*``
     - ``clk``
     - 280 ps
     - 0
     - 689 - 280 = 409 ps
   * - south
     - ``port_*``
     - ``clk``
     - 310 ps
     - 0
     - 689 - 310 = 379 ps
   * - west
     - ``reg_*``
     - ``reg_clk``
     - 2 ns
     - 0
     - 4 - 2 = 2 ns
   * - every edge, shift mode
     - every timed port
     - ``clk`` or ``reg_clk`` at 5 ns
     - 1.5 ns
     - 0
     - 3.5 ns

Clock uncertainty is 20 ps at set-up and 8 ps at hold. ``rst_n`` and
``reg_rst_n`` are asynchronous, and only their paths to the synchronizers are
timed, bounded by one ``clk`` period.

Scan
----

The tester shifts both clocks at 200 MHz with ``scan_en`` high and both
resets held inactive. Every flop of the block is a scan flop, and each chain
runs from ``scan_in[k]`` to ``scan_out[k]`` on the east edge. The trace of the
final netlist of release 1.4 (run p20) gives these chains.

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - clocks
   * - 0
     - 796
     - the ``reg_clk`` flops, a lock-up latch (``DLLx1``, transparent while
       ``reg_clk`` is low), then ``clk`` flops
   * - 1 to 22
     - 796
     - ``clk``
   * - 23
     - 785
     - ``clk``

That is 19,093 flops, and the limit is 800 a chain. Every scan flop gives
its QN to the next scan input, so a chain inverts once for each flop and each
inverter on its way. Chains 0 to 22 have an even count and shift their data
upright. Chain 23 has an odd count: its ``scan_out[23]`` gives the complement
of the bit shifted into ``scan_in[23]``, and the tester's patterns for it must
be inverted to match. Because
chain 0 is headed by the ``reg_clk`` flops, ``scan_in[0]`` is timed on
``reg_clk`` and the other scan inputs on ``clk``. In functional mode the scan
ports keep 207 ps, the tester's share of the main period, and in shift mode
the 1.5 ns of the table above.

``scan_en`` drives the SE pin of every scan flop and the test enable of every
clock gate through a planned buffer tree inside the block: a root at the east
pin, a spine of buffers every 10 um along each band and 827 leaf buffers of
up to 24 SE pins each, those of the register port fence inside it. Both
modes hold it by case analysis, so its delay through the tree is timed in
neither mode. In sign-off of run p20 every SE pin was within the 70 ps
limit at SS, TT and FF. The spine is a chain along each
band, so the tester must leave several nanoseconds between a change of
``scan_en`` and the next clock edge, which the 5 ns shift period gives; the
delay has not been measured on this tree.

Power
-----

The power pins are the VDD and VSS straps on M9, 0.24 um wide and 138.8 um
long across the whole height of the block. The straps alternate between the
two nets 5.4 um apart, so each net repeats every 10.8 um (52 VDD and 53 VSS
straps). Via ladders join every strap to the M1 and M2 rails of the rows and,
over the SRAM tier, to the SRAMs' M4 supply pins. The chip grid connects to
the straps from above, through V9 from the Pad layer, or along the same
tracks on M9.

Static IR drop is limited to 3% per rail (21 mV of the nominal 0.7 V) at the
typical corner, and the block is signed off to that limit measured from its
M9 pins with every strap fed. That 3% is the block's share. The drop of the
chip grid from the bumps to the block's pins adds to it, so the top must hold
its own grid to what the chip's budget per rail leaves after the block's 3%.
The block reached 1.17% (8.16 mV) on VDD and 1.05% (7.32 mV) on VSS in run
p20, so 1.83 points of its share are unused, and the top may count on them only if the block's limit is lowered
to match.

The drop and the power of the block use 4 mW per 256x128 SRAM and 2.5 mW per
256x64 SRAM at the main clock as the whole SRAM power, 21 x 4 + 13 x 2.5 =
116.5 mW. The SRAM Liberty views that every run reads carry no power of their
own. Sign-off of run p20 reported 161.8 mW for the block, of which 117.1 mW is
the SRAMs' stated power and 18.0 mW the clock network (release 1.3: 164.5
and 18.6 mW, release 1.2: 164.5 and 17.6 mW, release 1.1: 180.3 and 34.5
mW).

Layers and keep-outs
--------------------

.. list-table::
   :header-rows: 1

   * - layer
     - use inside the block
     - open to the top over the block
   * - M1 to M7
     - cells, signal routing, clock tree (trunks on M6 and M7)
     - nothing: the abstract obstructs each layer over the whole outline
   * - M8
     - straps 0.8 um wide at 10.8 um pitch over the SRAM tier (y 32.4 to
       114.3 um), and the 0.19 um landing pads of the via ladders under every
       M9 strap over the whole height
     - the gaps between those shapes, which the abstract gives exactly (they
       cover 4.9% of the outline); the ladder pads stand in columns 5.4 um
       apart, so a horizontal wire can cross the block only where every
       column has a gap
   * - M9
     - the power straps, which are the power pins, and nothing else
     - the tracks between the straps
   * - Pad
     - none
     - all, for the connection of the chip grid through V9

Signal pins stand on the die edge, on M5 along the north and south edges and
on M4 along the west and east edges. They are 0.024 um wide, at least
0.096 um apart, and none lies within 2.16 um of a corner. The rows start
2.16 um inside the die edge, and no cell of the block stands in that margin,
so the top reaches every pin from outside the outline.

Pin order
---------

The order of every signal pin along its edge, with its layer, position and bus
bit, is in ``doc/pin_order.csv``. The file is generated from the final DEF by
``scripts/handoff/pin_order.py`` (``make pin-order``) and is the order that both
neighbours build to. ``make check-pin-order`` compares the final layout with
the file and fails on any difference, so a layout whose pins moved cannot be
handed off until the file is written again and the neighbours are told.
Positions are in um from the lower left corner of the die, and the order runs
west to east on the north and south edges and north to south on the west and
east edges. The groups below are those of the file of release 1.4. The file of
3bb23f2 held unchanged through releases 1.0, 1.1 and 1.2. In release 1.3 the
pins followed a first placement of the mended netlist, so 901 of the 988
lines changed. In release 1.4 they follow a first placement of the netlist
with the SGL read-ahead mended (that of runs p18 to p20), and 851 of the 988
lines differ from release 1.3's file (at 72107a0). Every group keeps its edge,
but most pins moved within it, so a neighbour built to release 1.3 must be
built again to this file.

.. list-table::
   :header-rows: 1

   * - edge
     - positions
     - span (um)
     - group
     - next to
   * - north
     - 1 to 140
     - x 72.0 to 129.3
     - context record: ``host_ctx_valid``, ``host_ctx_ready``,
       ``host_ctx_xid[9:0]``, ``host_ctx_record[127:0]``
     - context store
   * - north
     - 141 to 224
     - x 157.3 to 249.6
     - read request: ``host_rd_valid``, ``host_rd_ready``,
       ``host_rd_addr[63:0]``, ``host_rd_len[9:0]``, ``host_rd_tag[7:0]``
     - queue, tag and descriptor columns
   * - north
     - 225 to 494
     - x 286.2 to 443.6
     - completion: ``host_cpl_valid``, ``host_cpl_ready``,
       ``host_cpl_tag[7:0]``, ``host_cpl_data[255:0]``, ``host_cpl_last``,
       ``host_cpl_error``, after ``clk`` (position 225, x 286.2) and
       ``rst_n`` (226, x 287.1) at the middle of the edge
     - data buffer
   * - south
     - 1 to 92
     - x 80.3 to 129.3
     - transfer-ready: ``port_xrdy_valid``, ``port_xrdy_ready``,
       ``port_xrdy_xid[9:0]``, ``port_xrdy_rx_id[15:0]``,
       ``port_xrdy_offset[31:0]``, ``port_xrdy_length[31:0]``
     - context store and queue
   * - south
     - 93 to 96
     - x 129.4 to 129.7
     - credit: ``port_credit_return[3:0]``
     - checker and picker
   * - south
     - 97 to 363
     - x 379.2 to 441.9
     - frame stream: ``port_frame_valid``, ``port_frame_ready``,
       ``port_frame_data[255:0]``, ``port_frame_sof``, ``port_frame_eof``,
       ``port_frame_bytes[4:0]``, ``port_frame_port[1:0]``
     - data buffer
   * - west
     - 1 to 82
     - y 140.9 to 2.2
     - register port: ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_ack``,
       ``reg_write``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``,
       ``reg_rdata[31:0]``, ``reg_irq``; 72 of them lie within 14 um of the
       south end, and the ten bits that no register reads
       (``reg_addr[1:0]``, ``reg_wdata[31:24]``) at the north end
     - register port logic
   * - east
     - 1 to 49
     - y 140.9 to 2.2
     - ``scan_out[23:0]`` at the north end, ``scan_en`` at y 64.0,
       ``scan_in[23:0]`` at the south end
     -

The block has 988 signal pins: 494 on the north edge, 363 on the south edge,
82 on the west edge and 49 on the east edge.

Hand-off views
--------------

``make handoff`` builds every view from the final layout into the hand-off
folder of the build (``handoff/`` beside ``final/``). None of them is kept in
the repository. Each timing view is written in a layout session of its own
with one corner loaded, so that no corner's delays reach another's view. For
the layout of release 1.4 (run p20) the build took 67 s with 4 threads once
the layout existed.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - contents
   * - routed database, DEF
     - ``hempstead_wde.odb``, ``hempstead_wde.def``
     - copies of the final layout, for ECOs and analysis
   * - GDS
     - ``hempstead_wde.gds``
     - the flow's merged GDS with the standard cell layouts; the kit has no
       layout of its SRAMs, which stay as their LEF abstracts
   * - LEF
     - ``hempstead_wde.lef``
     - the abstract: outline 572.40 x 143.10 um, 988 signal pins on their
       edges and layers, VDD and VSS on M9, and the obstructions of the
       layer table above
   * - Liberty
     - ``hempstead_wde_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the timing model of the block in functional mode at each corner, from
       the extracted layout, written without the neighbours' driving cell
   * - netlist
     - ``hempstead_wde.v``, ``hempstead_wde_physical.v``
     - the routed netlist without taps and fillers (125,048 cells for the
       layout of release 1.4, the 34 SRAMs included) and with them (532,785)
   * - SPEF
     - ``hempstead_wde.spef``
     - the parasitics of the routed layout (130,256 nets for the layout of
       release 1.4)
   * - SDC
     - ``hempstead_wde.func.sdc``, ``hempstead_wde.shift.sdc``
     - the block's own constraints of each mode as the block was closed,
       with propagated clocks and the port budgets against their reference
       pins, written at SS
   * - aged set-up
     - ``aged/``
     - ``aged.tcl`` and ``sram_views.tcl`` as every run read them, the SRAM
       Liberty copies built from the installed kit, and a generated
       ``README.txt`` on applying them at the top
   * - clock wires
     - ``clock_wires.rpt``
     - wire length by clock and layer, leaf and non-leaf, the share of
       non-leaf wire below M6 that is pin access, and every non-leaf shape
       below M6 outside pin access (report of the own clock-wire check)
   * - pin order
     - ``pin_order.csv``
     - the pin order of the final layout, which ``make handoff`` holds
       equal to ``doc/pin_order.csv``

The kit's extraction rules hold one RC model, and sign-off's extraction on
ASAP7 has one set too. There is therefore one SPEF, at nominal RC, and it
serves all three corners. A maximum RC at SS and a minimum RC at FF do not
exist for this kit, so between the corners only the cell views and the
derates of the aged set-up differ.

The Liberty models hold the corner's cell views and the limits of the aged
set-up (70 ps on data pins), but the model writer leaves every derate out of
its arcs. A top that times with the models must source ``aged.tcl`` as the
block's own runs do. Its cell derates then fall on the models' delay arcs,
but not on their setup and hold arcs, so flat timing with the netlist and the
SPEF stays the reference at the top. Each model has 565 setup and 563 hold
arcs on its inputs, 410 clock-to-output arcs, each written as an early and a
late group, and the clock tree, period and pulse width groups of both clocks
(1,956 timing groups). The reset inputs have a setup arc and no hold arc, and
``scan_en`` and the ten register port bits that no register reads have
neither.

The SDC is written at SS with the slow corner's aged set-up, so its derate
lines are those of SS. For another corner the top sources ``aged.tcl`` with
that corner's role. Its reference pins are the block's register clock pins
and take the path of the block's instance at the top.

Estimates
---------

The SRAMs have a typical-only timing view, so these figures are estimates:

* the SRAM clock-to-output time (218 ps), set-up and hold (50 ps), and the
  slack of every path that starts or ends at an SRAM, at every corner, with
  the derates of the aged set-up on top
* the clock skew and latency at the SRAM clock pins
* the SRAM power (4 mW and 2.5 mW a macro), and with it the IR drop and the
  block's power

No port path passes through an SRAM, because every port is registered. The
Liberty models are checked for that when they are written, and their own
comment says whether any such path was found.
