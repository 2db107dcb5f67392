Run p18: the SGL read-ahead mend and the 32-slot slot loop laid out
===================================================================

The RTL of release 1.3 (72107a0) read the next 512-byte block of an SGL only
when a burst had run out of held entries, which at 16 slots over 512-byte
segments took the frame interval to 128.41 to 129.69 cycles a frame against
128.4, and it missed 66.0 cycles a frame at 32 slots. The RTL of commit
c060a22 mends the first and changes the slot loop at 32 slots (run record
"Frame interval at 32 slots: the architecture changes"). At 16 slots, where
the block is built, only the SGL read-ahead changes the logic: each walker
record counts the burst's bytes past its held entries in 512-byte units, so
the next block is read as soon as it is known to be needed. This record
gives the layouts of that RTL and the release run p18.

Layouts
-------

The outline is now taken as frozen with the RTL (572.40 x 143.10 um), since
the first layout of the mended RTL solved a die of 574.56 x 143.64 um from
the larger netlist, over the die goal of 81,911 um2 (f393b62). Every run is
``make flow`` at eight threads.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - synthesized cells, flops
     - setup at SS
     - worst paths
   * - X1
     - 2d310a2
     - 66,760, 19,066
     - -12.9 ps (sign-off's slack check, 37 endpoints)
     - a new burst's span into the 16 slots' SGL counts, through two adders
       in the load cycle
   * - X2
     - cba5246, span registered
     - 66,582, 19,079
     - -4.3 ps (the flow's final report, 6 endpoints)
     - the walker's load step, slot select through the bound and position
       multiplexers and their subtraction into the saturated bytes left
   * - p18
     - c060a22, bytes left saturated after their register
     - 67,549, 19,093
     - -9.6 ps (sign-off, 4 endpoints); the flow's report -5.3 ps
     - SRAM read data of bank 0 (hi) and bank 1 (lo) into their data
       registers

In X1 and X2 the routed repair could not take back the misses, so both were
mended in the RTL. In p18 the data registers ``hi_data[101]``, ``[121]``,
``[123]`` of bank 0 and ``lo_data[107]`` of bank 1 were placed about 260 um
east of their macro (``hi_data[101]`` at (534.9, 117.5) um, its macro at
(272.9, 30.2) um), behind 15 repeaters, and their clock arrives 72 ps before
the macro's.

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 1077 s
           fail setup/func/SS: -0.009646 ns (at least 0), u_data_buffer.g_bank[0].u_ram_hi.u_macro/rd_out[101] to u_data_buffer.g_bank[0].hi_data[101]$_DFF_P_/D; 4 of 42546 endpoints miss, by 0.01436 ns in all
   FAIL  electrical   11 of 13 items passed, 1074 s
           fail slew/func/SS: 3 pins over; worst u_regs_gate.u_cell_south_0_0/CLK 0.07128 ns (at most 0.07), u_regs_gate.u_cell_south_0_2/CLK 0.07128 ns (at most 0.07)

The three gate copies of the register block's clock gate took ICGx8DC in the
ECO, which swaps a gate whose clock pins read over 42 ps once routed, and the
slew at their own clock inputs then reached 71.3 ps.

Release run p18
---------------

``make signoff`` from a clean clone of c060a22 (build folder new, eight flow
threads).

.. code-block:: text

   SIGNOFF FAIL hempstead_wde (not signed off): 25 passed; failed: slack, electrical; open: placement; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 2 failed, 0 open
   make signoff: sign-off exit status 1, own checks exit status 2
   real	104m9.554s

.. list-table::
   :header-rows: 1

   * - figure
     - p18 (c060a22)
     - p17 (72107a0)
   * - setup at SS, TT, FF (func)
     - -9.6, +119.0, +158.7 ps
     - +4.2, +108.2, +143.9 ps
   * - hold at SS, TT, FF
     - +13.7, +8.4, +1.4 ps
     - +20.5, +11.3, +3.8 ps
   * - synthesized cells, flops, placed cells
     - 67,549, 19,093, 125,984
     - 65,655, 18,915, 123,791
   * - cell area, final utilization
     - 18,937.9 um2, 73.1%
     - 18,615.1 um2, 72.7%
   * - ``clk`` skew at SS (own), latency (sign-off)
     - 47.4 ps, 406.1 ps
     - 58.6 ps, 398.4 ps
   * - clock slew, worst at SS (own)
     - 70.0 ps, 6 pins over 45 ps
     - 44.9 ps, none over
   * - power, of which clock
     - 164.6 mW, 19.4 mW
     - 164.5 mW, 18.6 mW
   * - IR drop
     - 1.29%
     - 1.47%
   * - SLVT share
     - 24.49%
     - 23.70%
   * - coverage, lines and branches; mutants, control mutants
     - 99.8%, 99.2%; 100%, 85%
     - 99.8%, 99.3%; 100%, 80%
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0

The rtl check passed on its first reading (2,484 s). The bench's 16 items
passed, block_segments among them (127.15 cycles a frame at seed 1). The
placement legality item is open, as in p17, on the tool fault that
signoff/pending gives, and the own placement_legal check passed (2,226
region members). The own checks of reset, scan shift, SLVT share, skew and
floorplan passed; clock slew failed on the three gate copies above and
clock wires on 9 shapes, 0.17 um in all, of one tap net just outside its pin
access.

Not done
--------

* The two misses of p18 were not mended. Moving the four data registers next
  to their macro, with the repeaters on their inputs taken out, would turn
  the long wire into a register-to-register path, and keeping the gate
  copies of the register block's gate at their size, or sizing up their
  driver, would take the three clock inputs back under 70 ps. Both need a
  new layout and sign-off run, which did not fit into this work.
* The 32-slot build is not laid out; its figures are the testbench's.
