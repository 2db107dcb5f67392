p14: release run of fc00a4f (clock structure of p13)
=====================================================

This is ``make signoff`` from a clean clone of fc00a4f with an empty build
folder: the flow at eight threads (41 minutes with the layout tool's high
repair effort), then the whole ``signoff run --record`` at ``-j 4`` (97
minutes), with a CI run of 1ff98d6 at four threads beside it. Its final DEF is byte for byte that of run T20 of
p13 (seven threads) and of that CI run (four threads). Sign-off ended
without SIGNOFF PASS, so the own checks were run on a copy of the same
layout, and release 1.1 was not made.

Verdict
-------

::

    OPEN  placement    3 of 4 items passed
            error legal: check_placement gave no verdict
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 6 pins over; worst u_regs.port_s_id[52]$_DFFE_PP_/D 0.1212 ns (at most 0.07)
            fail slew/func/TT: 4 pins over; worst u_regs.port_s_id[52]$_DFFE_PP_/D 0.08722 ns (at most 0.07)
            fail slew/func/FF: 1 pins over; worst u_regs.port_s_id[52]$_DFFE_PP_/D 0.07028 ns (at most 0.07)
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF FAIL hempstead_wde (not signed off): 26 passed; failed: electrical; open: placement;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them rtl, equiv (the final netlist with its
449 gate copies, unaided), gatesim (24 of 24), mutants, bench, coverage,
crossings, ir, power and routing.

Data slew fails: 6 pins over 70 ps at SS, 4 at TT and 1 at FF, worst
121.2 ps at ``u_regs.port_s_id[52]$_DFFE_PP_/D`` (113.3 ps at the output of
``_102449_``). They lie in the register port's fence at the west end, where
global routing asked up to 143% of the tracks near (22.8, 17.1) um, and the
ECO's last slew repair reported two drivers it could not bring under the
limit (``RSZ-9430``). Release 1.0 had no pin over. The legality check
stops in ``check_placement`` as before, now at index 419 of 200.

Own checks
----------

Run with ``make checks`` on a copy of the build (same final database):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock slew, SS, TT and FF, func and shift
     - pass: 0 of 30,589 pins over 45 ps; worst 39.9 ps at SS, 32.8 ps at
       TT, 32.1 ps at FF
   * - clock skew
     - pass: ``clk`` 43.3 ps at SS, 31.3 ps at TT, 29.0 ps at FF;
       ``reg_clk`` 29.0, 17.6 and 11.4 ps
   * - clock wires
     - pass: 0 non-leaf shapes below M6 outside pin access (5,833 clock
       nets, 3,739 of them leaves)
   * - SLVT share
     - fail: 29.07% of 129,394 cells (37,615 SLVT), over 28%; release 1.0
       had 22.56%
   * - reset runs on RTL and netlist, scan chains, floorplan, placement
       legality
     - pass (24 chains of 768 to 788 flops; 2,215 region members)

The repairs at high effort (T14 of p13) spend SLVT cells on setup, which
took the share over the limit; the runs of p13 did not measure it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (p10)
     - p14
   * - clock pins over 45 ps (own check)
     - 17 at SS, 6 at FF
     - 0 at SS, TT and FF
   * - worst clock slew at SS
     - 64.0 ps
     - 39.9 ps
   * - clk skew at SS / FF
     - 50.1 / 38.7 ps
     - 43.3 / 29.0 ps
   * - setup WNS at SS, sign-off
     - +6.41 ps
     - +1.38 ps
   * - hold WNS, sign-off
     - +6.9 ps
     - +5.68 ps
   * - data pins over 70 ps at SS
     - 0
     - 6
   * - SLVT share
     - 22.56%
     - 29.07%
   * - placed cells
     - 127,772
     - 129,394
   * - clock buffers (tree builder, planned top, delay cells)
     - 1,853
     - 5,219
   * - gate copies
     - 0
     - 449
   * - global route, over 115%
     - 6%, up to 133%
     - 5%, up to 143%
   * - flow time at eight threads
     - about 12 minutes
     - 47 minutes
   * - setup WNS at TT / FF, sign-off
     - +128.2 / +161.4 ps
     - +111.0 / +145.3 ps
   * - hold WNS at SS / TT, sign-off
     - +21.9 / +13.1 ps
     - +20.0 / +11.7 ps
   * - clock latency, sign-off
     - 369.5 ps
     - 422.3 ps
   * - clock skew and port skew, sign-off
     - 50.2 / 15.9 ps
     - 38.3 / 14.4 ps
   * - IR drop
     - 1.48% (10.4 mV)
     - 1.64% (11.4 mV)
   * - power (SRAM, clock)
     - 158.6 mW (117.7)
     - 180.2 mW (117.7, clock 34.5)
   * - utilization after routing
     - 72.6%
     - 73.7%
   * - DRC, LVS
     - 0, pass
     - 0, pass

The clock costs 21.6 mW more than in release 1.0, mostly in the 5,140
buffers of the subtrees that the fanout limit of 6 gives.

``runs/signoff.csv``, which ``--record`` writes, now holds p14's figures;
p10's are in its record.

CI
--

A clean clone of 1ff98d6 (the head's flow and checks, with only the route
check's keys and documents after fc00a4f) passed all 11 steps in 53 minutes
at four threads, beside this sign-off: function checks, flow, route check
(the flow's -2.0 ps listed as ``route_check:setup``), floorplan, early
sign-off, equivalence of the synthesized, clock tree and final netlists
(449 gate copies joined), the gate-copy test, pin order and its test, and
placement legality and its test.

Not done
--------

Release 1.1 was not made: with data slew failing in sign-off and the SLVT
share over its limit, ``make handoff``, the integration notes' latency and
``signoff run --release`` wait for a layout that meets them. The next runs
are a slew repair with room in the register port's fence and repairs that
keep the SLVT share, on this clock structure.
