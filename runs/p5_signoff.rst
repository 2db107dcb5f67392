p5: first whole sign-off
========================

This is the layout of the flow at 863e73f (RTL of bb5f48a, frozen there),
built with eight threads, and the whole ``signoff run`` on it. An earlier
whole run, on the layout of b83d737, was stopped after most checks because
constraint and testbench files changed under it; what it found is listed
below as well, since it decided the changes of 863e73f.

Changes since p4
----------------

The global route stage read the database from before stitching, so the
routed layouts of p4 had no scan chains and none of the stitch stage's hold
cells. It reads the stitched database now; the equivalence run on the routed
netlist showed it (18,909 SI pins open in the copy it compares).

The walker kept a slot asleep after its in-flight room came back, because
the room test was missing from the enable of the slot record's clock gate.
With that fixed and the room returned one cycle after a read's last beat,
the loop overhead fell from 66.6 to 33.6 cycles and the sustained frame
interval from 129.53 to 127.83 cycles at seed 1 (bound 128.4; seeds 1 to 8
give 126.58 to 128.17).

After that change the repairs took the SLVT share to 30.9%. Repair after
the tree and before global routing swapped 51,369 cells to another
threshold. A power recovery at the end of the stitch stage gives spare slack
above 20 ps back (27.5% to 16.6% there) and the final share is 23.7%.
Freezing the thresholds after the tree instead left WNS at -78 ps.

The stopped sign-off run failed three things that the flow did not see.
``scan_en`` is held by case analysis in the functional SDC, so no repair saw
the slew of its nets, and 1,475 SE pins were over 70 ps (250 ps at worst).
The stitch stage now frees it for ``repair_design``. 156 ports met logic
with no buffer, so placement now starts with ``buffer_ports``. In shift the
functional D-pin paths from ``reg_clk`` flops into ``clk`` flops missed hold
by up to 178 ps against the later ``clk`` tree. They are never captured while
``scan_en`` is high, so ``constraints/shift.sdc`` no longer times their
hold, with its reason beside it; the scan link between the clocks still
goes through the lock-up latch and stays timed.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - p4 (84e197d)
     - p5
   * - synthesized cells, flops
     - 66,195, 18,909
     - 66,155, 18,892
   * - cells after placement, final cells (own count)
     - 113,526, 128,246
     - 115,211, 130,513
   * - SLVT share
     - 26.29%
     - 23.72%
   * - global route, die over 115% of its tracks
     - 5%
     - 6%, worst 141% at the register port fence
   * - router violations, opens
     - 0, 0
     - 0, 0
   * - setup WNS at SS, flow's extraction
     - +2.1 ps
     - +0.4 ps
   * - hold WNS at FF, flow's extraction
     - +4.3 ps
     - +7.1 ps
   * - clock skew, own check, SS late
     - 57.8 ps (no scan chains)
     - 71.2 ps (over 60)
   * - clock slew, own check, SS
     - 15 pins over 45 ps
     - 17 pins over 45 ps, worst 57.2 ps
   * - non-leaf clock shapes below M6
     - 480
     - 9
   * - scan chains, shift simulation
     - lost
     - 24 chains of 768 to 788, pass

Sign-off
--------

The whole run on the layout of 6d1478f (the same flow as 863e73f) took 86
minutes with three jobs and ended::

    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.00027 ns (at least 0), port_frame_ready to u_frame_build.out_beat[268]$_DFFE_PP_/D
    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 1594 pins over; worst u_regs.log_id[4][5]$_DFFE_PP_/SE 0.2585 ns (at most 0.07)
    FAIL  exceptions   2 of 3 items passed
          fail paths: 1 of 10 exceptions match no path in any mode: set_false_path at constraints/shift.sdc:17
    OPEN  placement    3 of 4 items passed (tool: check_placement stops on the placement region)
    PASS  drc          3 of 3 items passed
    PASS  lvs, routing, grid, ir, power, clocks, crossings, equiv, rtl, gatesim, bench, coverage, mutants, goals
    ERROR record       runs/signoff.csv has no row for hempstead_wde
    SIGNOFF FAIL hempstead_wde (not signed off): 24 passed; failed: slack, electrical, exceptions, record; open: placement

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func
     - SS
     - -0.00027
     - 0.0206
   * - func
     - TT
     - 0.1131
     - 0.0135
   * - func
     - FF
     - 0.1558
     - 0.0050
   * - shift
     - SS
     - 2.4106
     - 0.0206
   * - shift
     - TT
     - 2.4319
     - 0.0135
   * - shift
     - FF
     - 2.4420
     - 0.0050

Other figures of the run: router violations 0; DRC 0 (96,961 markers in 16
rules that stock blocks break, not judged; 174 of 870 windows checked); the
kit has no antenna rules; static IR drop 1.48% (10.4 mV); power 157.3 mW, of
which 117.6 mW is the SRAMs' stated power; clock latency 328 ps, sign-off's
clock skew figure 60.6 ps and port skew 21.6 ps; die 81,910 um2, core
78,838 um2, utilization 72.9% after routing; 130,513 placed cells.

The slew misses lie on the ``scan_en`` tree. The power recovery at the end
of the stitch stage sized that tree down, because case analysis hides its
slew. The flow of 3bb23f2 repairs the tree again after the recovery: the
flow's own count of slew misses (extracted, ``scan_en`` freed) falls from
1,641 to 561. That layout has not been through sign-off.
