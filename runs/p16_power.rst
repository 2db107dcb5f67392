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

V11 meets the setup and cell aims and reads 46.3 ps at its worst clock pin
(five pins over 45 ps, where 1.1 read 45.1 ps and one pin). It misses the
clock power aim (22.2 against 18.9 mW at the tool, about 16.4 mW at
sign-off by the ratio) and the area aim (18,819.4 against 18,468 um2), and
its latency is about 30 ps below p15's, which is not enough for 369.5 ps.
It was routed and signed off as the release run.
