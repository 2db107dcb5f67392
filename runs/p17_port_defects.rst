p17: five RTL defects at the ports, release 1.3
===============================================

Five defects of the frozen RTL (bb5f48a) were seen at the ports with input
that the interface chapter and the integration notes allow. Each is mended
at its cause, and each has a test in the testbench that fails on bb5f48a
and passes on the mended RTL. The mended RTL was laid out once, with one
new ECO step for the clock slew, and signed off in release run p17.

Defects and mends
-----------------

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend
   * - SGL reads past the block of the last needed entry
     - the walker asked for a further SGL read whenever it held 8 or fewer
       descriptors, and the read ran to the block's end, so the next one
       began a new block; near entry 8,191 the index wrapped to entry 0
     - a read that ends its 512-byte block or reaches entry 8,191 marks the
       walker record, and the next block is read only once a data read has
       reached the last held entry and that entry ends before the burst
   * - late SGL error charged to the next burst in the slot
     - the walker record is freed at the burst's last data read with its
       SGL read still out, and the next burst inherited the read's error
     - such a read is marked as inherited; its error goes to the burst that
       issued it (code 9 if it has not ended, else only CPL_ERRORS), and its
       entries are never used by the next burst
   * - burst ends queued behind checks (code 2 and 8 after 16 cycles)
     - the context engine took an end four cycles after its grant, so the
       next end was not yet held when the engine was free, and queued
       transfer-readies and records went first
     - the take is a register set in the cycle after the grant, with the
       end's flags copied into the operation, so ends run back to back
       ahead of records and transfer-readies
   * - 32-slot frame rate
     - six buffer read credits against an 8-cycle credit loop gave three
       beats in four; at 32 slots the walker also woke blocked reads one
       line early, and the data buffer's write queue filled at 97% port load
     - from 24 slots up the frame builder's queue has 7 lines and the write
       queue 8 entries, and from 26 slots up a blocked read wakes when it
       fits; at 16 slots the synthesized netlist is unchanged by these
   * - stray completions taken as real ones
     - a tag went back to the free list two stages after its last beat was
       accepted, and a tag counted as outstanding from the walker's take,
       before its read's handshake
     - the tag returns two cycles after the last beat is accepted and only
       if its first beat found it outstanding, and a read still presented on
       ``host_rd_*`` is not outstanding
   * - reset crossing reasons
     - the sign-off configuration named three-stage synchronizers
     - the reasons name the two-stage synchronizers of the RTL and the
       per-unit register after the ``clk`` one

At 32 slots the workload gives 70.33 cycles a frame at seed 1 (84.58 on
bb5f48a) against 66.0, with a loop overhead of 241.1 cycles (704.4). At 66
cycles a frame the completion port and the frame stream would each carry
about 97% of their beats, and the waits at the two already take about 150
cycles of each slot's loop at 70.33. A model of the loop with no design
delay at all gave 66.6 to 66.9 cycles with the testbench host's random
completion order, and 65.25 in order, so the bound is not met at 32 slots
and is listed as a miss. The flops at 32 slots (24,766 on bb5f48a) are over
the 19,200 that the scan chains hold in any case.

Tests
-----

The sign-off takes at most twelve bench runs, so the new tests ride in
existing runs (``+test=sgl,sgl_block,late_sgl`` and so on), each from a
reset of its own. Each test was run on bb5f48a's RTL with the new testbench:

.. list-table::
   :header-rows: 1

   * - defect
     - test
     - first failing line on bb5f48a
   * - SGL prefetch
     - sgl_block
     - ``SGL read of exchange 21 at entry 3 reaches entry 16, past entry 2,
       the end of what may be read after its last needed entry 0``
   * - late SGL error
     - late_sgl
     - ``late SGL, list 48 bytes before a block end, error after the burst's
       end, 1000 cycles: exchange 301's burst in the same slot was not sent``
   * - burst ends in a row
     - end_row
     - ``end row, round 0: record for exchange 412, accepted 32 cycles after
       the last beat of its burst, did not send its first burst``
   * - 32-slot frame rate
     - ``make bench-slots SLOTS_TRIAL=32`` (long_frames and workload)
     - ``frame interval 84.58 against 66.00, loop overhead 704.4 against
       112.0``; still failing on the mended RTL at 70.33 and 241.1
   * - stray completions
     - stray_cpl
     - ``exchange 200 frame 0 beat 0 (offset 0x0): 11 payload bytes wrong``

long_frames holds two ready frames to the frame interval bound of the
build's SLOTS value. At 16 slots a full frame takes 86 cycles against 128.4
and the run passes on both RTLs, so at 16 slots it guards the stream rate
only.

The sign-off build of the bench had grown to one C++ function of 252,000
lines, which took over 33 minutes to compile at ``-O1``. Each test now waits
in an initial block of its own, so that the largest function is 42,000 lines
and the build takes 69 s on 4 cores.

The function checks of the sign-off on 72107a0 (``--only
lock,design,bench,mutants,coverage``, run fn3) passed bench (16 of 16) and
coverage and kept four control mutants alive. One of them slows the walker
to 128.85 cycles a frame, over the bound, so the workload run now fails
over the bound (c6a4a4d). On c6a4a4d (run fn4) three control mutants
survive, each explained in the verification chapter.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 262 s
   PASS  mutants      2 of 2 items passed, 715 s
         note: survivor 104 (control): rtl/wde_data_buffer.sv:265: u_data_buffer.rst_n stuck at 1 ...
         note: survivor 105 (control): rtl/wde_walker.sv:662: '!sel_want[4]' stuck at 1, in the logic of u_walker.do_sgl
         note: survivor 110 (control): rtl/wde_walker.sv:383: u_frame_build.frame_abort_valid stuck at 1 ...

Figures of the bench, seed 1, the same in both simulators:

.. list-table::
   :header-rows: 1

   * - figure
     - bb5f48a
     - mended
   * - ``frame_interval_cycles`` (bound 128.4)
     - 128.20
     - 128.20
   * - ``loop_overhead_cycles``
     - 35.3
     - 35.3
   * - ``unaligned_frame_interval_cycles``
     - 143.86
     - 146.95
   * - ``xrdy_to_read_cycles`` (bound 16)
     - 11
     - 11
   * - ``short_frame_interval_cycles`` (bound 2)
     - 2.00
     - 2.00
   * - ``long_frame_interval_cycles``
     - 85.47
     - 85.47
   * - frame interval at 32 slots (bound 66.0)
     - 84.58
     - 70.33
   * - frame interval at 24 slots (bound 86.8)
     - 92.43
     - 89.67

The unaligned figure is slower because a burst whose held entries end a
block now reads the next block only when a data read reaches the last held
entry.

Synthesis gives 65,655 cells and 18,915 flops (66,155 and 18,892 on
bb5f48a). The walker's marks take 18 flops (SLOTS + 2), the realigner one,
and the context engine four.

Layout
------

W1 was the flow of the mended RTL as release 1.2 built it, at 8 threads. It
closed timing in the flow's own report (+12.0 ps setup at SS, +6.8 ps hold
at FF) and at sign-off (``--only slack,electrical``: +3.87 ps and +6.47 ps),
but the own clock slew check read 49.4 ps at SS with 20 pins over 45 ps:

.. code-block:: text

   clock_slew func SS: 25468 pins, worst 49.4 ps at clkbuf_leaf_9__022484__south_0_0/A, 20 over 45 ps

Every pin over the limit was an input of one of the leaf buffers under three
copies of the register file's gate (``u_regs_gate.u_cell_south_0_0`` to
``_0_2``), each an ICGx5 driving 8 to 10 BUFx8 across the fenced register
port area. The tree stage's estimates read them at 35.0 to 41.5 ps, below
gates that routed better, so no rule there picks them out. The ECO therefore
reads the clock pins on the routed wires first and swaps a gate whose pins
read over 42 ps for ICGx8DC, with only the swapped gates moved in
legalization and their nets routed again, before the setup and hold repairs
(W2). Three gates were swapped:

.. code-block:: text

   eco: 3 clock gates over 42.0 ps at a clock pin take ICGx8DC (u_regs_gate.u_cell_south_0_0, u_regs_gate.u_cell_south_0_1, u_regs_gate.u_cell_south_0_2)
   clock_slew func SS: 25468 pins, worst 44.9 ps at clkbuf_leaf_19_clock_north_tap6_net/Y, 0 over 45 ps

.. list-table::
   :header-rows: 1

   * - figure
     - W1
     - W2
   * - clock pins over 45 ps at SS, worst
     - 20, 49.4 ps
     - 0, 44.9 ps
   * - clock skew at SS, TT, FF (own check)
     - 58.6 ps at SS
     - 58.6, 45.2, 39.7 ps
   * - flow's final setup at SS, hold at FF
     - +12.0, +6.8 ps
     - +3.6, +4.1 ps
   * - sign-off setup, hold
     - +3.87, +6.47 ps
     - +4.15, +3.80 ps

The flow's setup fell because its reference register for the port budgets
moved to one 15 ps later, which is where sign-off's already lay. Sign-off's
worst path is the same in both, from ``port_frame_ready`` to
``u_frame_build.out_beat[250]``, whose flop is clocked 96 ps before the
mean arrival. The final netlist of W2 is equivalent to the RTL (13 s, the
swapped gates joined as copies).

Release run
-----------

Run p17 was ``make signoff`` on a clean clone of 72107a0 at 8 threads. Its
final DEF was byte for byte that of W2. The flow took 31 minutes and the
whole sign-off at ``-j 4`` 70 minutes, then the own checks ran. The rtl check
passed on its first reading, in 3,296 s.

.. code-block:: text

   OPEN  placement    3 of 4 items passed, 183 s
         error legal: check_placement gave no verdict ...
   PASS  rtl          7 of 7 items passed, 3296 s
   PASS  drc          3 of 3 items passed, 4046 s
   PASS  mutants      2 of 2 items passed, 4151 s
   SIGNOFF OPEN hempstead_wde (not signed off): 27 passed; open: placement; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 0 failed, 0 open

The legality check stopped in the tool fault of every earlier release run,
this time at index 474 of 200. The own check ``placement_legal`` passed
(2,209 region members, 0 outside their region).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (p16)
     - release 1.3 (p17)
   * - setup WNS at SS, TT, FF (func)
     - +14.9, +115.6, +124.6 ps
     - +4.2, +108.2, +143.9 ps
   * - hold WNS at SS, TT, FF
     - +13.0, +9.8, +5.4 ps
     - +20.5, +11.3, +3.8 ps
   * - data slew, worst at SS
     - 67.75 ps
     - 66.5 ps
   * - clock slew, worst at SS (own check)
     - 44.1 ps, 0 over
     - 44.9 ps, 0 over
   * - ``clk`` skew at SS, TT, FF (own check)
     - 45.4, 35.0, 35.1 ps
     - 58.6, 45.2, 39.7 ps
   * - sign-off clock skew, port skew
     - 43.4, 21.6 ps
     - 48.9, 25.0 ps
   * - ``clk`` latency at SS, TT, FF
     - 395.9, 304.2, 260.9 ps
     - 398.4, 306.1, 262.5 ps
   * - power, clock power
     - 164.5, 17.6 mW
     - 164.5, 18.6 mW
   * - cell area, placed cells
     - 18,833.3 um2, 123,835
     - 18,615.1 um2, 123,791
   * - SLVT share
     - 23.52%
     - 23.70%
   * - IR drop on VDD, VSS
     - 1.27%, 1.29%
     - 1.47%, 1.15%
   * - DRC, LVS
     - 0 (97,086 stock markers), pass
     - 0 (94,598 stock markers), pass
   * - utilization
     - 73.0%
     - 72.7%

The global router gave no congestion warning; in the repair at global route
one incremental pass left an overflow of 382 on 15 nets, which it routed
again with their neighbours, and detailed routing ended with 0
violations.

Cells by kind (``scripts/power_kinds.py`` on sign-off's power per instance):
18,915 flops, 26,707 cells of netlist logic, 24,004 of rebuilt logic,
42,828 repair buffers, 6,270 hold cells, 163 gates and 471 copies (468
ICGx5, 3 ICGx8DC), 2,546 clock tree buffers, 44 of the planned top and 35
delay cells. The 2,127 leaf buffers drive 9.1 sinks on average.

Setup at SS kept 4.2 ps of its 14.9, on the port paths from
``port_frame_ready`` named above. The clock slew check passes by 0.1 ps at
one leaf output, and the skew check by 1.4 ps at SS. The four targets of
release 1.2 that were missed are still missed, with the figures in the
table, and stay in ``signoff/pending``; the area came 218 um2 closer.

``make handoff`` built every view. Its pin order check failed at first,
because 901 of the 988 lines of ``doc/pin_order.csv`` no longer matched:
place_pins orders each group by a first placement of the netlist, and the
mended netlist placed differently. The file was written again from p17's
layout (``make pin-order``), and the integration notes say that the pins
moved. Then:

.. code-block:: text

   check_lef: PASS, SIZE 572.4 BY 143.1, 990 pins as in the DEF (988 signal, 2 power on M9), ...
   netlists: 540470 cells with taps and fillers, 123825 without
   spef: 128786 nets in the layout, written to build/flow/handoff/hempstead_wde.spef
   pin_order: PASS, 988 signal pins (494 north, 363 south, 82 west, 49 east) in the order of doc/pin_order.csv

Not done or unchecked: ``signoff run --release`` (the verdict is not PASS);
the pins were not held to release 1.2's order, which needs the pins stage to
read the table and a new layout; the 32-slot bound; the weaknesses listed in
the verification chapter (Not covered).
