p16: power and area of the clock subtrees, release 1.2
=====================================================

Release 1.1 drew 180.3 mW at sign-off, 34.5 mW of it in the clock network,
against 158.6 and 11.9 mW in release 1.0. The breakdown of sign-off's power
per instance (plan, Power) puts 31.8 mW of that clock power in the subtrees
below the planned taps: the fanout limit of 6, which bound every net while
the tree builder ran, gave 4,041 leaf buffers of 4.8 sinks each, all SLVT
and BUFx8 or larger, where release 1.0 had 1,305 leaf buffers of 14.5
sinks. The 612 gates and copies drew 1.2 mW, 510 of them ICGx8DC, whose
clock pin is 5.7 fF at SS against 2.1 fF for ICGx1 to ICGx5.

Runs V1 to V12 tried the tree from release 1.1's placement (the stages up to
placement copied from p15), each in a folder of its own, at four or six
threads. They were judged at global route, and only V11 went on to routing
and sign-off, as the release run (below).

The rtl check in a whole run
----------------------------

Run q1 was a whole sign-off (``-j 4``) of release 1.1's layout, built by
p15 from 7701f98, with every tool's time-out taken three times
(``patience = 3``), while the runs below shared the machine. It ended
SIGNOFF FAIL on the rtl check alone (27 passed, placement open as before),
exactly as the clean run of 7701f98 had:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 4495 s
         error registers: 3 of 18895 registers' next states are undecided, with differences elsewhere: u_walker.update_block, u_walker.update_read, u_walker.walkback_index[3]
         fail macros: 4 of 3894 macro inputs differ from the RTL: u_burst_check.g_ctx[3].u_record.u_macro/clk, ...
         note: 4 registers of the final netlist have no partner: scan_lockup_latch, u_check_gate.u_cell_north_2_2, u_check_gate.u_cell_north_3, u_check_gate.u_cell_south_1

The check's folder shows its steps. It read the RTL the first way by
22:16, 12 minutes after the start, and its proof on that reading was done at
22:44. It then spent 30 minutes on the 146 points that the proof left
undecided, and at 23:14, 70 minutes after the start, it read the RTL a
second way, whose result failed. Alone, the same check on the same netlist
passed in 377 s, of which the random cycles took 2 minutes. The time-out
setting did not move the switch: the clean run without it had switched
after about 72 minutes too, and p15, which passed, finished its random
cycles after 79 minutes.

The undecided points come from the gate copies. The check alone on the
layouts of each stage of 7701f98:

.. list-table::
   :header-rows: 1

   * - layout
     - registers proved
     - points on random cycles
     - time alone
   * - floorplan (synthesized netlist)
     - 18,893 of 18,893
     - 0
     - 252 s
   * - placement
     - 18,893 of 18,893
     - 0
     - 256 s
   * - placement with the gate copies only (``clock_gates.tcl``, no repair)
     - 18,903 of 19,049
     - 146
     - 378 s
   * - tree stage, stitching, global route, final
     - 18,903 of 19,049
     - 146
     - 388 to 406 s

The 146 registers (``u_cpl_realign.cpl_base``, ``cpl_limit``,
``u_frame_build.cur_base``, ``fd_base``, ``fd_line``, ``fp_base``,
``fp_line``, ``g_record[*].g_line.line`` and four others) are the same in
every layout with copies, the clock tree's layouts of V1 to V12 included.
Release 1.0, without copies, had none, and its whole runs passed the check
but one, made beside CI, whose first reading alone outlasted about 72
minutes. A whole run therefore passes the check only if the first reading,
with its random cycles, ends before the switch, which depends on the load
beside it, and the project has found no setting that moves the switch. The
check is not worked round; the release run below shows what it gives on
release 1.2's layout.

Judging at global route
-----------------------

Each target has an aim at global route, set from release 1.1's pair of
figures (p15 at global route and at sign-off) and release 1.0's where it
helps. The layout tool's power report (``make power-report``, TT, the
tool's default activity at the inputs) put the clock network at 46.7 mW on
1.1's global route layout and 16.1 mW on 1.0's, against sign-off's 34.5 and
11.9 mW: both are 0.739 of the tool's figure, and the same layout read
46.7 mW at global route and after the ECO.

.. list-table::
   :header-rows: 1

   * - target
     - release 1.1 at global route
     - release 1.1 signed off
     - aim at global route
   * - setup, SS
     - -13.5 ps
     - +2.90 ps
     - -13.5 ps or better
   * - clock slew, worst pin
     - 45.1 ps (154 pins over 35 ps)
     - 40.1 ps (own check)
     - 45 ps; the 35 ps aim of the plan is not met by 1.1 itself
   * - clock power
     - 46.7 mW (tool)
     - 34.5 mW
     - 18.9 mW (tool) for 14 mW
   * - cells, area
     - 128,961 cells, 19,469.9 um2
     - 129,575 cells, 19,517.7 um2
     - 127,158 cells, 18,468 um2

Runs
----

Latency is the range of the taps' latest sinks at SS after the tree
stage's balancing (placement estimate), 455.7 to 476.8 ps in p15. Power is
the layout tool's clock network at global route unless marked (tree stage).

.. list-table::
   :header-rows: 1

   * - run
     - change against p15
     - setup at GRT (ps)
     - clock slew at GRT (worst, pins over 45)
     - clock power (tool, mW)
     - latency (ps)
     - cells, area (um2), SLVT at GRT
   * - V1
     - no fanout limit, leaf clusters of 20, gates ICGx5 before the builder
     - +6.1
     - 60.1, 90
     - 25.5
     - 447.0 to 470.5
     - 127,051, 19,390.5, 23.8%
   * - V2
     - V1 with clusters of 30
     - -5.6
     - 64.8, 82
     - 25.8
     - 464.6 to 484.7
     - 122,755, 18,766.1, 24.3%
   * - V3
     - V1, the builder barred from other gate sizes, fanout limit 12
     - -8.1
     - 54.0, 99
     - 25.8
     - 465.5 to 487.2
     - 125,558, 18,616.8, 25.0%
   * - V4
     - V3 without a fanout limit, branch slew aim 25 ps
     - -12.0
     - 50.4, 44
     - 25.0
     - 453.5 to 473.4
     - 124,628, 18,805.1, 28.7%
   * - V5
     - V3 with fanout limit 8
     - -12.8
     - 50.4, 85
     - 32.4
     - 461.2 to 485.6
     - 126,267, 18,936.6, 30.0%
   * - V6
     - V4, the builder may pick ICGx5 or ICGx8DC, leaf buffers BUFx8
     - -6.2
     - 49.7, 15
     - 28.0
     - 453.4 to 475.5
     - 122,840, 18,742.2, 23.5%
   * - V7
     - V6 with a skew limit of 35 ps
     - -2.9
     - 47.6, 1
     - 27.2
     - 453.4 to 475.1
     - 123,336, 18,583.1, 26.9%
   * - V8
     - V6 with trunk repeaters every 75 um
     - -2.4
     - 46.0, 5
     - 27.6
     - 414.7 to 436.7
     - 123,598, 18,611.3, 24.0%
   * - V9
     - V4, trunk 75 um, one gate copy per 71 um part with 10 loads or more
     - -29.2
     - 48.6, 34
     - 22.5
     - 468.1 to 482.9
     - 130,372, 19,196.7, 26.2%
   * - V10
     - V4, trunk 75 um, LVT subtree buffers
     - -3.2
     - 49.9, 70
     - 22.2
     - 426.7 to 447.8
     - 126,482, 19,163.8, 22.9%
   * - V11
     - V4, trunk 75 um, leaf buffers BUFx8
     - +1.2
     - 46.3, 5
     - 22.2
     - 421.7 to 446.9
     - 123,632, 18,819.4, 23.5%
   * - V12
     - V11 with a skew limit of 35 ps
     - -5.5
     - 47.1, 12
     - 22.7
     - 420.7 to 444.3
     - 125,181, 18,694.3, 19.4%

Without the fanout limit the builder left clusters of 13 sinks on BUFx12f
leaves and let the gates' nets carry several leaf buffers. In V1 the
builder itself resized the ICGx5 gates to the DC sizes (447 ICGx8DC), and a
BUFx12f leaf that drove nine of the walker slots' gates read 60 ps. V3 on
bars the other gate sizes while the builder runs. Then the slowest pins are
the leaf buffers' inputs on the nets of ICGx5 gates that drive four or five
BUFx12f, which BUFx8 leaves (smaller inputs) bring to 46.3 ps in V11.
ICGx8DC gates (V6 to V8) give the same slews but 5 mW more at the tool.
Copies over 71 um parts (V9) fragment less but lengthen the gates' nets,
and setup fell to -29.2 ps. LVT subtree buffers (V10) saved 2.6 mW when
swapped in place, but the builder sized them up again, to the same 22.2 mW,
with 70 pins over 45 ps. Trunk repeaters every 75 um instead of 50 take two
BUFx24 stages out of the planned top and about 40 ps out of every tap's
latency, with no trunk pin among the slowest.

Area
----

V11 leaves 18,819.4 um2 at global route, against an aim of 18,468 um2. Its
clock cells take 716.3 um2 (1.1: 1,752.1), but the setup repairs rebuilt
more logic than in 1.1 (23,939 cells and 2,594.6 um2, against 16,777 and
1,828.4 um2), most of it while the scan chains were stitched. Four runs on
V11's tree tried the repairs' own area settings, which the layout tool's
hook sets for every stage from the tree on:

.. list-table::
   :header-rows: 1

   * - run
     - change against V11
     - setup at GRT (ps)
     - clock slew at GRT
     - cells, area (um2), SLVT at GRT
   * - V13
     - power recovery at global route with 15 ps of setup margin
     - +1.2
     - 46.3, 5
     - unchanged: the recovery resized no cell
   * - V14
     - repairs spend slack beyond the target on area and power
     - -69.8
     - 48.3, 6
     - 123,697, 18,702.0, 17.8%
   * - V15
     - V14, and 1% of the period worth 8% of area instead of 20%
     - -15.9
     - 44.9, 0
     - 125,207, 18,474.5, 23.5%
   * - V16
     - 1% of the period worth 8% of area instead of 20%
     - -3.0
     - 45.8, 5
     - 128,919, 18,831.9, 26.1%

Only V15 comes near the area aim, and it misses the setup aim by 2.4 ps.
V16 trades sizing for 6,370 more repair buffers and saves no area. None
was adopted.

V17 was run on 19d9597's flow after the release run had started, with the
branch slew aim at 30 ps instead of 25 ps, to see whether fewer branch
levels shorten the latency. They do not (424.2 to 448.2 ps after balancing,
against V11's 421.7 to 446.9 ps), but the layout met the setup, area and
cell aims at global route: setup -12.3 ps and 18,429.2 um2 of cells
(122,380 cells, SLVT 25.5%). Its clock power read 21.6 mW at the tool,
still over the aim, and its worst clock pin 47.3 ps (one pin over 45 ps,
as in release 1.1 at that stage). It was not
routed or signed off in this job, because a release run on it could not
end within the session; it is the next candidate for the area target.

V11 meets the setup and cell aims and reads 46.3 ps at its worst clock pin
(five pins over 45 ps, where 1.1 read 45.1 ps and one pin). It misses the
clock power aim (22.2 against 18.9 mW at the tool, about 16.4 mW at
sign-off by the ratio) and the area aim (18,819.4 against 18,468 um2), and
its latency is about 30 ps below p15's, which is not enough for 369.5 ps.
It was routed and signed off as the release run.

Release run
-----------

The release run was ``make signoff`` on a clean clone of 19d9597 (THREADS=8,
sign-off at ``-j 4``), with nothing else on the machine while the sign-off
ran. The flow took 19 minutes from synthesis to the GDS on the idle
machine, where the side runs, sharing it, had taken 20 to 34 minutes from
the tree stage to global route alone. The whole sign-off took 107
minutes, and ended SIGNOFF OPEN with 27 checks passed and only the legality
tool row open. The rtl check passed on its first reading, 146 points on
random cycles as before, in 4,362 s from the start. Every own check passed
(0 failed, 0 open). The commit message of 19d9597 gives 2,445 subtree
buffers; the count is 2,364.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 4362 s
   PASS  electrical   13 of 13 items passed, 3683 s
   PASS  power        4 of 4 items passed, 3792 s
   SIGNOFF OPEN hempstead_wde (not signed off): 27 passed; open: placement; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock_slew func SS: 25041 pins, worst 44.1 ps at clkbuf_leaf_1__022495_/Y, 0 over 45 ps
   clock_skew func SS clk: 18850 sinks, skew 45.4 ps, within 60 ps
   own checks: 0 failed, 0 open

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (p10)
     - release 1.1 (p15)
     - release 1.2 (p16)
     - target of 1.2
   * - clock network power (sign-off)
     - 11.9 mW
     - 34.5 mW
     - 17.6 mW
     - at most 14 mW, missed
   * - total power (sign-off)
     - 158.6 mW
     - 180.3 mW
     - 164.5 mW
     - at most 160 mW, missed
   * - cell area
     - 18,515.9 um2
     - 19,517.7 um2
     - 18,833.3 um2
     - at most 18,515.9 um2, missed
   * - placed cells
     - 127,772
     - 129,575
     - 123,835
     - at most 127,772, met
   * - ``clk`` latency at SS, TT, FF (sign-off)
     - 369.5 ps at SS
     - 421.6, 324.5, 279.1 ps
     - 395.9, 304.2, 260.9 ps
     - below 369.5 ps at SS, missed
   * - ``reg_clk`` latency at SS, TT, FF
     -
     - 147.4, 111.3, 94.6 ps
     - 139.5, 105.0, 88.9 ps
     -
   * - clock skew (own check, SS, TT, FF), ``clk``
     - 50.1 ps at SS
     - 45.5, 31.4, 26.4 ps
     - 45.4, 35.0, 35.1 ps
     - 60 ps, kept
   * - clock skew, ``reg_clk``
     - 4.9 ps
     - 30.5, 18.5, 12.2 ps
     - 17.1, 11.0, 7.5 ps
     - 60 ps, kept
   * - sign-off clock skew, port skew at SS
     -
     - 37.9, 14.4 ps
     - 43.4, 21.6 ps
     - within the limits (port skew 34.5 ps)
   * - clock slew, worst at SS, TT, FF (own check, every clock pin)
     - 64.0 ps at SS, 17 over
     - 40.1, 31.4, 30.9 ps, 0 over
     - 44.1, 38.0, 37.4 ps, 0 of 25,041 over
     - 45 ps, kept
   * - setup WNS, func, SS, TT, FF
     - +6.41 ps at SS
     - +2.90, +113.7, +140.2 ps
     - +14.9, +115.6, +124.6 ps
     - met, kept
   * - setup WNS, shift, SS, TT, FF
     - +2.383 ns at SS
     - +2.431, +2.445, +2.452 ns
     - +2.413, +2.436, +2.445 ns
     - met, kept
   * - hold WNS, both modes, SS, TT, FF
     - +6.9 ps at FF
     - +19.9, +13.6, +6.6 ps
     - +13.0, +9.8, +5.4 ps
     - met, kept
   * - data slew, worst at SS
     - 68.6 ps
     - 66.5 ps
     - 67.75 ps, 0 over 70 ps
     - kept
   * - SLVT share (own check)
     - 22.56%
     - 26.01%
     - 23.52% (29,125 cells)
     - at most 28%, kept
   * - IR drop, VDD and VSS
     - 1.48%
     - 1.74%, 1.51%
     - 1.27% (8.9 mV), 1.29% (9.0 mV)
     - 3%, kept
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0
     - 0 (97,086 markers in stock-broken rules), pass, 0
     - kept
   * - non-leaf clock wire below M6
     - none
     - none
     - none (3,059 clock nets)
     - kept
   * - utilization
     - 72.6%
     - 73.8%
     - 73.0%
     -

The clock network's 17.6 mW is 2,364 subtree buffers (15.5 mW), the planned
top and delay cells (1.4 mW) and 612 ICGx5 gates and copies (0.7 mW). The
layout tool's 22.2 mW at global route put it at 16.4 mW by 1.1's ratio; the
routed tree read 0.795 of the tool's figure rather than 0.739. The leaf
buffers drive 9.4 sinks on average, not 20, because 16,497 of the 18,927
clock pins sit behind the 612 gates and copies, 383 of which clock 20
registers or fewer, and every gate's net needs leaves of its own. Merging
copies (V9) was the lever against that, and it cost setup. The rest of the
power moved little (flops 14.2 mW, repair buffers 11.2 mW, logic 3.0 mW,
hold cells 0.7 mW), so the total misses 160 mW by 4.5 mW, of which 3.6 mW
is the clock's miss.

Area fell by 684 um2 in all: the clock cells by 1,033 um2 (718.9 against
1,752.1 um2) and the hold cells by 182 um2, but the rebuilt logic grew by
766 um2 and the repair buffers by 149 um2, so 18,833.3 um2 is 317 um2 over
the target. The
latency fell by 25.7 ps at SS with two fewer trunk stages, short of the
52 ps needed; the subtrees below the taps keep about 110 to 160 ps, and a
gated branch is longer than an ungated one by the gate.

The global router gave no congestion warning on the release layout, where
p15's first global route had reported 5% of the die over 115% of its
tracks, up to 142%. No congestion map was made for it.

Hold cells by where their chains end, 1.1 and 1.2: SRAM inputs 1,420 and
1,094, scan inputs 1,527 and 711, flop data inputs 3,936 and 2,839, output
ports 381 and 291, other ends 606 and 410. The drop comes from the tree
alone: no hold setting changed.

``make handoff`` on the release build: check_lef PASS (988 signal pins and
2 power pins on M9), pin order PASS, 123,869 cells without taps and fillers
and 533,198 with them, SPEF of 128,816 nets, 1,956 timing groups per
corner, and a mean clock arrival at SS of 390.5 ps on ``clk`` and 138.6 ps
on ``reg_clk`` in the written constraints.

Not done
--------

* The hold repair's margin, corner and cell list, the barred hold delay
  cells and the SRAM clock pins' lead were not tried (issue item 2); the
  hold cells fell with the tree alone.
* The repair buffers were not classified by net, and the placement stage's
  buffering was not changed (item 3). Only the repairs' area settings were
  tried (V13 to V16).
* No leaf driver was resized after the build: leaves are BUFx8 by the
  builder's own choice of cell.
* The 35 ps clock slew aim at global route was not met by any candidate,
  nor by release 1.1.
