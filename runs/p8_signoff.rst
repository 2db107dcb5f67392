p8: recorded sign-off of the closure flow
=========================================

This is the layout of the flow at 6aee612 (run R8 of p7, RTL of bb5f48a),
built with eight threads, and the whole ``signoff run --record`` on it (47
minutes at ``-j 6``, beside a CI run of the same commit). The own checks
were run afterwards with ``make checks``, since the sign-off failed.

Verdict
-------

SIGNOFF FAIL, 25 checks passed. Two checks failed and one was open on its
pending row::

    FAIL  electrical   fail slew/func/SS: 7 pins over; worst rebuffer8867/A 0.08782 ns (at most 0.07), load_slew75882/Y 0.08158 ns (at most 0.07)
                       fail slew/func/TT: 1 pins over; worst rebuffer31459/A 0.07134 ns (at most 0.07)
    FAIL  gatesim      fail final/test=errors,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL 18 mismatches, first at cycle 231706
                       test errors: bench: second abort, round 7, no error landed 0 cycles after the read
    OPEN  placement    error legal: check_placement gave no verdict
    PASS  slack        36 of 36 items passed
    PASS  exceptions   3 of 3 items passed

Setup, hold and the exceptions now pass in both modes at every corner, and
the scan_en tree is within its limit at all but four SE pins.

Causes
------

The seven pins over 70 ps at SS are three data pins that the ECO's hold
passes changed after the last repair of slew (``rebuffer8867/A`` 87.8 ps,
``load_slew75882/Y`` 81.6 ps, ``rebuffer31459/A`` 75.1 ps) and four SE
pins of the register file inside the register port fence (70.3 to 71.1 ps).
The scan_en tree's leaf buffers are no members of the fence's group, so the
legalizer keeps them outside it and those leaf nets are longer. A last pass
at SS after the hold passes (run R9 of p7) removed two of the seven by the
flow's count and left five in sign-off's; it is not in the flow yet.

The gate-level run of the errors test on the final netlist fails from every
start state. All 18 mismatches are the second-abort case's own check that
its sweep landed the error 0, 1, 2 and 3 cycles after the third read, in
rounds 7 to 11; there the read's issue moves with the time of the error, and
the landing jumps from -4 to +4 cycles. No frame, log or read-order check of
the case fails, and the RTL (bench) and the synthesized netlist pass the
same run. The case needs a stimulus that reaches those offsets from any
start state; until then it stays a listed miss.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - p6 (3bb23f2)
     - p8 (6aee612)
   * - setup WNS func SS, TT, FF (ps)
     - -0.51, +111.4, +115.9
     - +4.85, +136.2, +174.0
   * - setup TNS func SS (ps)
     - -2.2
     - 0
   * - setup WNS shift SS, TT, FF (ns)
     - +2.414, +2.434, +2.443
     - +2.382, +2.416, +2.431
   * - hold WNS SS, TT, FF, both modes (ps)
     - +19.2, +13.9, +6.5
     - +21.4, +15.0, +8.3
   * - data slew over 70 ps, SS, TT, FF
     - 517, 319, 193 (worst 304.6 ps)
     - 7, 1, 0 (worst 87.8 ps)
   * - capacitance over limit
     - 0
     - 0
   * - exceptions matching no path
     - 1
     - 0
   * - router violations, DRC
     - 0, 0
     - 0, 0 (96,151 stock markers not judged)
   * - IR drop
     - 1.41% (9.9 mV)
     - 1.20% (8.4 mV)
   * - power
     - 157.3 mW
     - 158.1 mW (117.6 mW SRAM, clock 11.9 mW)
   * - sign-off clock skew, port skew, latency
     - 57.2, 20.6, 328 ps
     - 57.7, 15.2, 368 ps
   * - placed cells, cell area, utilization after routing
     - 130,828, 18,803 um2, 72.9%
     - 127,635, 18,371 um2, 72.4%
   * - mutants, control mutants
     - 29 of 30, 16 of 20
     - 30 of 30, 16 of 20
   * - coverage, lines and branches
     - 99.8%, 99.3%
     - 99.8%, 99.3%

Own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - p6
     - p8
   * - clock slew, SS (pins over 45 ps, worst)
     - 15, 55.0 ps
     - 20, 60.2 ps (FF: 7, 58.3 ps), open
   * - clock skew, SS late and FF (clk)
     - 68.5, 48.9 ps
     - 61.2, 42.2 ps, fails by 1.2 ps at SS
   * - clock skew, reg_clk
     - 4.1 ps
     - 3.8 ps
   * - non-leaf clock shapes below M6
     - 18
     - 0, pass
   * - SLVT share
     - 23.68%
     - 24.65% of 127,635 cells, pass
   * - four-state reset, RTL and netlist; scan trace and shift; floorplan; placement legality
     - pass
     - pass

Global routing put 5% of the die over 115% of its tracks, up to 139% at the
register port fence's south-east corner.
