Runs
====

Each row is one run of the flow on a committed RTL. Slack is at the slow
corner with the aged set-up (setup) and at the fast corner (hold), in ps.
Clocks are ideal until the clock tree stage exists. From p4 on, slack is the
flow's own report of the final layout, extracted, one corner a session;
sign-off's figures are in the run records. Overflow is the global router's
share of the die over 115% of its tracks, and DRC the detailed router's
count.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - SLOTS
     - stage reached
     - cells
     - flops
     - WNS
     - TNS (ns)
     - hold WNS
     - overflow
     - DRC
     - die (um)
   * - p1
     - 62fa0f9
     - 32
     - placement
     - 129,427
     - 24,427
     - -333.7
     - -247.5
     - -21.9
     - not run
     - not run
     - 591.84 x 147.96
   * - p2
     - 4cd9af9
     - 16
     - placement
     - 101,202
     - 18,839
     - -95.1
     - -16.24
     - -18.3
     - not run
     - not run
     - 574.56 x 143.64
   * - p3
     - 49430c6
     - 16
     - placement
     - 99,303
     - 18,928
     - -83.5
     - -4.38
     - -19.9
     - not run
     - not run
     - 572.40 x 143.10
   * - p4
     - 84e197d
     - 16
     - GDS (scan chains lost at global route)
     - 128,246
     - 18,909
     - +2.1
     - 0
     - +4.3
     - 5% of the die over 115%
     - 0
     - 572.40 x 143.10
   * - p5
     - 6d1478f
     - 16
     - GDS, whole sign-off
     - 130,513
     - 18,892
     - -0.27 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 6% of the die over 115%
     - 0
     - 572.40 x 143.10
   * - p6
     - 3bb23f2
     - 16
     - GDS, whole sign-off, recorded
     - 130,828
     - 18,892
     - -0.51 (sign-off)
     - -0.002
     - +6.5 (sign-off)
     - 6%, up to 140%
     - 0
     - 572.40 x 143.10
   * - p8
     - 6aee612
     - 16
     - GDS, whole sign-off, recorded
     - 127,635
     - 18,892
     - +4.85 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 5%, up to 139%
     - 0
     - 572.40 x 143.10
   * - p9 (S9)
     - 4bdc358
     - 16
     - GDS, sign-off of slack and slew
     - 127,772
     - 18,892
     - +6.4 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 6%, up to 133%
     - 0
     - 572.40 x 143.10
   * - p10
     - 4b5d141
     - 16
     - GDS, whole sign-off, recorded (release 1.0)
     - 127,772
     - 18,892
     - +6.41 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 6%, up to 133%
     - 0
     - 572.40 x 143.10
   * - p14
     - fc00a4f
     - 16
     - GDS, whole sign-off, recorded (not released)
     - 129,394
     - 18,892
     - +1.38 (sign-off)
     - 0
     - +5.68 (sign-off)
     - 5%, up to 143%
     - 0
     - 572.40 x 143.10
   * - p15
     - 7701f98
     - 16
     - GDS, whole sign-off, recorded, release 1.1
     - 129,575
     - 18,892
     - +2.90 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 5%, up to 142%
     - 0
     - 572.40 x 143.10
   * - p16
     - 19d9597
     - 16
     - GDS, whole sign-off, recorded, release 1.2
     - 123,835
     - 18,892
     - +14.9 (sign-off)
     - 0
     - +5.4 (sign-off)
     - no congestion warning
     - 0
     - 572.40 x 143.10
   * - p17
     - 72107a0
     - 16
     - GDS, whole sign-off, recorded, release 1.3
     - 123,791
     - 18,915
     - +4.2 (sign-off)
     - 0
     - +3.8 (sign-off)
     - no congestion warning
     - 0
     - 572.40 x 143.10
   * - X1
     - 2d310a2
     - 16
     - GDS
     - 66,760 (synthesized)
     - 19,066
     - -12.9 (sign-off's slack check)
     - -0.10 (flow)
     - 0.0 (flow)
     - 5% of the die over, up to 139%
     - 0
     - 572.40 x 143.10
   * - X2
     - cba5246
     - 16
     - GDS, sign-off stopped
     - 66,582 (synthesized)
     - 19,079
     - -4.3 (flow)
     - -0.01 (flow)
     - 0.0 (flow)
     - not recorded
     - 0
     - 572.40 x 143.10
   * - p18
     - c060a22
     - 16
     - GDS, whole sign-off, recorded
     - 125,984
     - 19,093
     - -9.6 (sign-off)
     - -0.01 (sign-off)
     - +1.4 (sign-off)
     - not recorded
     - 0
     - 572.40 x 143.10
   * - Y1
     - uncommitted
     - 16
     - global route, stopped
     - 67,549 (synthesized)
     - 19,093
     - -21.4 (flow)
     - -0.44 (flow)
     - -0.3 (flow)
     - 6% of the die over, up to 142%
     - not run
     - 572.40 x 143.10
   * - Y2
     - uncommitted
     - 16
     - global route, stopped
     - 67,549 (synthesized)
     - 19,093
     - -8.6 (flow)
     - -0.05 (flow)
     - -0.3 (flow)
     - 5% of the die over, up to 140%
     - not run
     - 572.40 x 143.10
   * - Y3
     - uncommitted
     - 16
     - GDS, sign-off slack and electrical
     - 67,549 (synthesized)
     - 19,093
     - +12.2 (sign-off)
     - 0.0 (sign-off)
     - +2.8 (sign-off)
     - 5% of the die over, up to 136%
     - 0 (router)
     - 572.40 x 143.10
   * - Y4
     - uncommitted
     - 16
     - GDS
     - 67,549 (synthesized)
     - 19,093
     - -2.6 (flow)
     - -0.01 (flow)
     - +3.4 (flow)
     - as Y3
     - 0 (router)
     - 572.40 x 143.10
   * - Y5
     - uncommitted
     - 16
     - ECO, stopped
     - 67,549 (synthesized)
     - 19,093
     - as Y3
     - as Y3
     - as Y3
     - as Y3
     - not run
     - 572.40 x 143.10
   * - Y6
     - c3908e9
     - 16
     - GDS
     - 67,549 (synthesized)
     - 19,093
     - +11.1 (flow)
     - 0.0 (flow)
     - +3.2 (flow)
     - as Y3
     - 0 (router)
     - 572.40 x 143.10
   * - Y7
     - uncommitted
     - 16
     - GDS
     - 67,549 (synthesized)
     - 19,093
     - -21.8 (flow)
     - -0.02 (flow)
     - +2.9 (flow)
     - as Y3
     - 0 (router)
     - 572.40 x 143.10
   * - Y8
     - uncommitted
     - 16
     - GDS
     - 67,549 (synthesized)
     - 19,093
     - -21.8 (flow)
     - -0.02 (flow)
     - +2.9 (flow)
     - as Y3
     - 0 (router)
     - 572.40 x 143.10
   * - p19
     - 5578bf1
     - 16
     - GDS, whole sign-off, recorded
     - 124,958
     - 19,093
     - +12.2 (sign-off)
     - 0.0 (sign-off)
     - +2.5 (sign-off)
     - 5% of the die over, up to 136%
     - 0
     - 572.40 x 143.10
   * - Z1
     - 0739fc7
     - 16
     - GDS, ECO from p19's routed layout
     - 125,014
     - 19,093
     - +6.1 (flow)
     - 0.0 (flow)
     - +2.6 (flow)
     - as p19
     - 0 (router)
     - 572.40 x 143.10
   * - p20
     - f01e42b
     - 16
     - GDS, whole sign-off, recorded, release 1.4
     - 125,014
     - 19,093
     - +11.2 (sign-off)
     - 0.0 (sign-off)
     - +1.9 (sign-off)
     - as p19
     - 0
     - 572.40 x 143.10
   * - Z2
     - 6f013fc
     - 16
     - final layout (no GDS), ECO from p20's routed layout
     - 125,007
     - 19,093
     - +6.9 (flow)
     - 0.0 (flow)
     - +2.6 (flow)
     - as p19
     - 0 (router)
     - 572.40 x 143.10
   * - p21
     - 6f013fc
     - 16
     - GDS, whole sign-off, recorded (fails electrical and rtl)
     - 125,007
     - 19,093
     - +11.0 (sign-off)
     - 0.0 (sign-off)
     - +1.9 (sign-off)
     - as p19
     - 0
     - 572.40 x 143.10
   * - Z4
     - 924e65e
     - 16
     - final layout (no GDS), ECO from p21's routed layout
     - 125,007
     - 19,093
     - +11.0 (sign-off, ``--only``)
     - 0.0 (sign-off, ``--only``)
     - +1.9 (sign-off, ``--only``)
     - as p19
     - 0 (router)
     - 572.40 x 143.10
   * - p22
     - adb0e24
     - 16
     - GDS, whole sign-off, recorded (fails rtl)
     - 125,007
     - 19,093
     - +11.0 (sign-off)
     - 0.0 (sign-off)
     - +1.9 (sign-off)
     - as p19
     - 0
     - 572.40 x 143.10

Run p12 (``runs/p12_signoff.rst``) is ``make signoff`` on a clean clone of
8e181ac, whose flow rebuilt p10's layout byte for byte; its figures are
p10's.

The runs of p11 (``runs/p11_legality_clock.rst``) were side runs on the flow
of 4b5d141, each with one change for the legality check or the clock slew;
none was landed, and the layout of record is still that of p10.

The runs of p13 (``runs/p13_clock_structure.rst``) designed the clock
structure of the head on p10's placement, and p14 (``runs/p14_release.rst``)
is ``make signoff`` on a clean clone of fc00a4f, which builds it. The runs
U1 to U6 of p15 (``runs/p15_slew_slvt.rst``) closed its data slew and SLVT
share and kept its clock trunks on M6 and M7, and p15's release run of
7701f98 is release 1.1. The runs V1 to V17 of p16 (``runs/p16_power.rst``)
rebuilt the clock subtrees on p15's placement for power and area, and
p16's release run of 19d9597 is release 1.2. Runs W1 and W2 of p17
(``runs/p17_port_defects.rst``) laid out the RTL with five defects at the
ports mended, W2 with the ECO's swap of overloaded clock gates, and p17's
release run of 72107a0 is release 1.3. The record
``runs/frame_loop_32.rst`` splits the slot loop of the workload at 32 slots
on that RTL into its parts and compares a cycle model of it; it runs no
layout. Synthesis at 32 slots on the RTL of 72107a0 gives 89,606 cells and
26,478 flops. X1, X2 and p18 (``runs/p18_frame_interval.rst``) laid out the RTL with
the SGL read-ahead mended and the 32-slot slot loop changed, X1 and X2 each
followed by an RTL commit for the walker path that missed setup, and p18 is
``make signoff`` on a clean clone of c060a22, which fails sign-off on setup
and slew. The record ``runs/frame_loop_32_changes.rst`` gives the 32-slot
changes and their figures; it runs no layout. Y1 to Y8 and p19
(``runs/p19_read_registers.rst``) laid out the same netlist with the data
buffer's read registers drawn to their macros after global placement and
with clock sizing in the ECO. Y1 to Y5 and Y7 and Y8 ran on uncommitted
copies of the flow scripts, whose changes the record gives, and p19 is
``make signoff`` on a clean clone of 5578bf1, whose flow is Y6's. Z1 and p20
(``runs/p20_skew_cells.rst``) add delay cells at the early leaf drivers in the
ECO: Z1 ran the ECO of 0739fc7 on p19's routed layout, and p20, ``make
signoff`` on a clean clone of f01e42b, is release 1.4. Z2, p21, Z4 and p22
(``runs/p21_clock_slew.rst``) size the tree buffers against the clock slew
limit on sign-off's extraction: Z2 ran the ECO of 6f013fc on p20's routed
layout, p21 is ``make signoff`` on a clean clone of 6f013fc, Z4 ran the
ECO of 924e65e on p21's routed layout, and p22, ``make signoff`` on a clean
clone of adb0e24, built Z4's layout byte for byte.

Trial synthesis at other SLOTS values
-------------------------------------

Made with ``make trial-slots SLOTS_TRIAL=N`` on the RTL of commit a641ad7
plus the host half's working copy at 00:10, medium synthesis effort.

.. list-table::
   :header-rows: 1

   * - SLOTS
     - cells
     - flops
     - cell area (um2)
     - SLVT
   * - 32
     - 87,948
     - 24,427
     - 13,563
     - 8.5%
   * - 24
     - 79,491
     - 22,027
     - 12,322
     - 10.9%
   * - 20
     - 74,516
     - 20,460
     - 11,479
     - 9.5%
   * - 16
     - 67,818
     - 18,839
     - 10,460
     - 8.1%

Each slot costs about 400 flops (walker record about 220, frame record and
counters about 150, slot table and picker the rest) and 1,650 cells. Only
SLOTS = 16 keeps the flops within the 19,200 that 24 chains of 800 hold, so
SLOTS is set to 16. It is the value in range nearest 75,000 cells that meets
the flop limit. The throughput bound at 16 slots is 1,996.8 / 16 + 3.6 =
128.4 cycles a frame.

RTL freeze
----------

The RTL is frozen at bb5f48a: 66,155 synthesized cells, 18,892 flops, die
572.40 x 143.10 um (81,910 um2). A later RTL change needs a reason from a
report, a review or a failing test, given in its commit and run record.
