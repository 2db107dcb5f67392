p6: recorded sign-off of the repaired scan_en tree
==================================================

This is the layout of the flow at 3bb23f2 (RTL of bb5f48a), built with eight
threads, and the first whole ``signoff run --record`` (50 minutes at
``-j 6``). It wrote the first row set of runs/signoff.csv. The own checks
were run afterwards on the same layout with ``make checks``.

Verdict
-------

SIGNOFF FAIL, 24 checks passed. Four checks were open on pending rows and
one failed: the row for the missing record had nothing left to cover, and
it has been removed.

::

    OPEN  electrical   fail slew/func/SS: 517 pins over; worst u_walker.g_slot[12].bound[2]$_DFF_P_/SE 0.3046 ns (at most 0.07)
    OPEN  slack        fail setup/func/SS: -0.000513 ns (at least 0), port_frame_ready to u_frame_build.out_beat[207]$_DFFE_PP_/D; 7 of 41592 endpoints miss, by 0.002249 ns in all
    OPEN  exceptions   fail paths: 1 of 10 exceptions match no path in any mode: set_false_path at constraints/shift.sdc:17
    OPEN  placement    error legal: check_placement gave no verdict
    FAIL  record       fail pending/*: nothing fails under the pending row hempstead_wde:record: remove the row

Cause and next step
-------------------

The scan_en tree was repaired again after the power recovery, which brought
the count of pins over 70 ps from 1,594 (p5) to 517, while the worst pin
rose to 305 ps. That repaired tree was not traced further, since the next
flow replaces it with a planned tree (flow/scan_enable.tcl) that is
dont_touch for every later step.

Setup at SS missed by 0.5 ps on seven out_beat enables behind
port_frame_ready, where the flow's extraction read +1.6 ps, so sign-off
reads about 2 ps below the flow. The ECO keeps 10 ps now.

The shift exception matches nothing because the SE pins are held at 1 in
shift mode, which disables the D-pin checks of every scan flop, so no
functional path into a D pin is timed there in the first place.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - p5 (6d1478f)
     - p6 (3bb23f2)
   * - setup WNS func SS, TT, FF (ps)
     - -0.27, +113, +156
     - -0.51, +111.4, +115.9
   * - setup TNS func SS (ps)
     - -0.27
     - -2.2 (7 endpoints)
   * - setup WNS shift SS, TT, FF (ns)
     - +2.411, +2.432, +2.442
     - +2.414, +2.434, +2.443
   * - hold WNS SS, TT, FF, both modes (ps)
     - +20.6, +13.5, +5.0
     - +19.2, +13.9, +6.5
   * - data slew over 70 ps, SS, TT, FF
     - 1,594, 1,258, 891
     - 517, 319, 193 (worst 304.6 ps)
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - IR drop
     - 1.48% (10.4 mV)
     - 1.41% (9.9 mV)
   * - power
     - 157.3 mW
     - 157.3 mW (117.6 mW SRAM)
   * - sign-off clock skew, port skew, latency
     - 60.6, 21.6, 328 ps
     - 57.2, 20.6, 328 ps
   * - placed cells, utilization after routing
     - 130,513, 72.9%
     - 130,828, 72.9%
   * - own clock slew, SS (pins over 45 ps, worst)
     - 17, 57.2 ps
     - 15, 55.0 ps (FF: 6, 50.4 ps)
   * - own clock skew, SS late and FF (clk)
     - 71.2, 50.5 ps
     - 68.5, 48.9 ps
   * - own non-leaf clock shapes below M6
     - 9
     - 18
   * - SLVT share
     - 23.72%
     - 23.68%

The four-state reset runs on RTL and netlist, the scan chain trace and shift
simulation (24 chains of 768 to 788), the floorplan check and the own
placement legality check passed.
