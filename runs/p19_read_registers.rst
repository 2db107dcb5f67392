Run p19: read registers at their macros, and clock sizing in the ECO
=====================================================================

Run p18 (c060a22) failed sign-off on two points. Setup at SS missed by 9.6 ps
on four SRAM read paths of the data buffer, whose data registers the
timing-driven placement had pulled about 260 um toward their loads, behind
15 repeaters. The clock inputs of three gate copies of the register block's
clock gate reached 71.3 ps, after the ECO had given the copies ICGx8DC, which
loaded their shared leaf net further. The own checks also found 9 clock wire
shapes below M6 on one tap net. This record gives the layouts that mend them
and the release run p19. The RTL at 16 slots is that of p18: the synthesized
netlist of 5578bf1 is byte for byte that of c060a22 (67,549 cells, 19,093
flops), because the RTL changes after c060a22 are built only from 26 slots up.

Layouts
-------

Every run is ``make flow`` at eight threads from p18's floorplan, pins and
power grid, with the placement or the ECO changed. Setup is the flow's own
figure at SS unless sign-off is named.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup at global route, final
     - result
   * - Y1
     - every register that takes an SRAM output directly is drawn to within
       20 um of its macro after global placement (1,168 registers)
     - -21.4 ps, stopped
     - the tag table's read registers feed the 24-level realignment logic
       and moved away from it (-45.9 ps on ``record_data[22]`` to the
       landing entries)
   * - Y2
     - the data buffer's read registers only, with the repeaters of the
       global placement before them taken out (993 registers, 565 repeaters)
     - -8.6 ps, stopped
     - registers behind inverter pairs were not reached: ``lo_data[104]`` of
       bank 0 stayed at 524 um, its macro at 250 um
   * - Y3
     - chains with inverters are spread from the macro pin to the register
       (1,144 registers, 151 chains spread)
     - +0.6 ps, +1.5 ps
     - sign-off's slack and electrical checks pass (setup +12.2 ps at SS,
       hold +2.8 ps at FF); two leaf buffers read 45.0 ps in the own clock
       slew check, over 45 ps by a fraction
   * - Y4
     - the ECO sizes up every clock buffer whose net reads over 43.5 ps (22)
     - final -2.6 ps
     - clock slew 43.5 ps; the own skew check reads 80.6 ps; a tap buffer was
       among those sized
   * - Y5
     - leaf buffers only
     - stopped in the ECO
     - none was sized, because the test read the loads' slew and not the
       buffer's own output pin, where the 45.0 ps fell
   * - Y6
     - leaf buffers only, their output pins included (21 sized)
     - final +11.1 ps
     - clock slew 44.7 ps, no clock wire below M6, skew 80.6 ps
   * - Y7
     - delay cells at the clock inputs of leaf drivers whose sinks lie over
       56 ps before the latest (40 cells at 38 drivers)
     - final -21.8 ps
     - skew 55.4 ps, but ``regs_rst_n`` to ``u_regs.count_byte[3]`` now runs
       through 11 BUFx2 of the slew repair on sign-off's extraction
   * - Y8
     - Y7, where the delay leaves 10 ps on the paths that the sinks launch
     - final -21.8 ps
     - the same 40 cells and the same path

Y6 is the flow of c3908e9. In Y3 the data buffer's read paths went from
+10.8 ps at global route in p18 (placement estimate, propagated clocks) to
+128.3 ps. The ECO of Y6 also gives three gate copies of the register
block's gate ICGx8DC, as in p18, but their leaf net's driver now reads under
the input aim of 35 ps, so none of the three gate inputs exceeds 45 ps.

The skew of Y6 comes from the tree stage: it left the clocks of two walker
descriptor SRAMs at 374.8 ps and about 500 registers of the slot table and
the frame pick near 394 ps, against the latest, 455.5 ps, under two levels
of gates in the frame builder. In p18 the same tree stage gave 47.4 ps. The
delay cells of Y7 and Y8 bring it within 60 ps, but the slew repair that
follows them made a setup miss that none of the ECO's later steps repairs,
so they were left out, and the skew is an open item.

Release run p19
---------------

``make signoff`` from a clean clone of 5578bf1 (build folder new, eight flow
threads).

.. code-block:: text

   OPEN  placement    3 of 4 items passed, 76 s
   PASS  electrical   13 of 13 items passed, 2323 s
   PASS  slack        36 of 36 items passed, 2327 s
   PASS  rtl          7 of 7 items passed, 3844 s
           note: not a full proof: 146 of 61725 compare points rest on 20000 random cycles (u_cpl_realign.cpl_base[0], u_cpl_realign.cpl_base[1], u_cpl_realign.cpl_base[2] and 143 more)
   PASS  mutants      2 of 2 items passed, 5736 s
   SIGNOFF OPEN hempstead_wde (not signed off): 27 passed; open: placement; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 0 failed, 1 open
   make signoff: sign-off exit status 0, own checks exit status 0
   real	130m52.889s

.. list-table::
   :header-rows: 1

   * - figure
     - p19 (5578bf1)
     - p18 (c060a22)
   * - setup at SS, TT, FF (func)
     - +12.2, +116.5, +152.0 ps
     - -9.6, +119.0, +158.7 ps
   * - hold at SS, TT, FF
     - +20.5, +10.2, +2.5 ps
     - +13.7, +8.4, +1.4 ps
   * - placed cells, cell area, final utilization
     - 124,958, 18,909.6 um2, 73.1%
     - 125,984, 18,937.9 um2, 73.1%
   * - ``clk`` skew at SS (own), latency (sign-off)
     - 80.6 ps, 401.0 ps
     - 47.4 ps, 406.1 ps
   * - clock slew, worst at SS (own)
     - 44.7 ps, none over 45 ps
     - 70.0 ps, 6 pins over 45 ps
   * - non-leaf clock wire below M6 outside pin access
     - none
     - 9 shapes, 0.17 um
   * - power, of which clock
     - 161.8 mW, 17.9 mW
     - 164.6 mW, 19.4 mW
   * - IR drop
     - 1.17%
     - 1.29%
   * - SLVT share
     - 19.80%
     - 24.49%
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0

The own skew check is open on its pending row, and the legality item on the
tool fault of earlier runs, for which the own placement_legal check passed
(2,209 region members). The bench passed 16 of 16, the mutants 100% and
85%, coverage 99.8% and 99.2%, and the gate-level runs 24 of 24. The rtl
check passed, with 146 of 61,725 compare points resting on random cycles
(its note above). A clean clone of d150905, whose flow is that of 5578bf1,
passed all 11 CI steps in 41 minutes beside this run, with a final DEF byte
for byte that of p19.

Not done
--------

* The skew of 80.6 ps is not mended. The delay cells of Y7 need a setup
  repair after the slew repair on sign-off's extraction, or the tree stage
  needs to balance the sinks within a tap as well as the taps.
* The tag table's and walker's read registers stay where placement puts
  them. Their read paths had over 100 ps of slack in Y6.
