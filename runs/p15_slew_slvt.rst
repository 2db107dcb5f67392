p15: data slew and SLVT share on the clock structure of p14, release 1.1
========================================================================

Run p14 closed the clock slew but failed two figures that release 1.0 met:
6 data pins over 70 ps at SS, all in the register port's fence, and an SLVT
share of 29.07%. These runs found the causes on p14's databases and tried
the fixes in folders of their own, each from p14's stages up to the one it
changes, at four to seven threads.

Causes
------

The failing nets are short nets with long routes. ``_054860_`` runs from an
AO32x2 at (32.5, 15.3) um to ``u_regs.port_s_id[52]`` at (14.0, 14.7) um,
19 um apart, over 87.6 um of wire, and ``_045408_`` takes 80.7 um for 7 um.
Both cross the east edge of the fence. Only the register port's registers
are fenced, because synthesis names their enable muxes, read mux and decode
by number, so 2,690 nets cross the fence's 54 um of edge (640 from AO32
muxes outside to registers inside, 590 from registers out), and the cells on
both sides of the edge stand at 80 to 94% of their rows. Global routing
asked 143% of the tracks near (22.8, 17.1) um, and the detailed router
detours. Each ECO slew round buffers the nets that it finds and routes them
again, and in p14 the second and last round still found 9 and left new
detours behind.

The SLVT share comes from the setup repair on global routes. It swapped
16,745 cells to other thresholds in one pass and took the share from 21.5%
after stitching to 29.0%. The clock tree's 5,191 SLVT buffers make up 4.0%.
The power recovery that follows stitching gave nothing back here: with
setup missed at the start it changed no cell, at either margin tried.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - SLVT at GRT
     - GRT setup WNS / TNS
     - result
   * - p14
     - release run of fc00a4f
     - 28.97%
     - -13.1 ps / -106 ps
     - 6 pins over 70 ps, SLVT 29.07%
   * - U1
     - power recovery after the repairs on global routes (margins 20 and
       -20 ps)
     - 28.97%
     - -23.7 ps before and after, on the incremental estimate
     - no cell changed
   * - U2
     - setup repair on global routes with thresholds kept (two ways)
     - 21.74%
     - -36.0 ps / -2,633 ps
     - not routed: setup too far off
   * - U3
     - setup repair on global routes without threshold swaps, then a
       second pass with them
     - 25.89%
     - -13.5 ps / -74 ps
     - routed as U4
   * - U4
     - U3, and ECO slew rounds until one finds no pin over the aim
       (at most four)
     - 25.89%
     - as U3
     - sign-off's electrical and slack checks pass; SLVT 26.01%
   * - U5
     - U4, with every cell whose loads are all fenced cells joined to the
       fence, and the register port's subtree in the fence
     - 24.14% (final)
     - -163.3 ps / -16,931 ps
     - setup -125.7 ps at SS after the ECO; not adopted

In U3 the first pass left 128 ends missing, and the second pass swapped 33
cells and sized 80. In U4 the ECO's slew rounds found 17, 5 and then 0 pins
over the aim of 66.5 ps on sign-off's extraction. Sign-off's electrical
check on U4's final layout passed with no pin over 70 ps, and its slack
check gave setup +2.9 ps and hold +6.6 ps. The own checks on it gave 0 of
30,589 clock pins over 45 ps (worst 40.1 ps at SS, 31.4 ps at TT, 30.9 ps
at FF), ``clk`` skew 45.5, 31.4 and 26.4 ps, and an SLVT share of 26.01%.
The global route stage's clock slew report read one pin over 45 ps
(45.1 ps, p14: worst 42.9 ps), above the aim of 35 ps that p13 set there,
and the routed layout still met 45 ps. The flow's own final report read -3.3 ps at the endpoint that p14 listed
(``host_cpl_valid`` to ``u_cpl_realign.lasts_waiting[1]``).

U5 joined 3,612 cells to the fence, which grew from 22.57 to 44.77 um, and
38 buffers of the register port's tree. The fence's cells then spread over
all of it at about 40% (in p14 they stood at 70 to 94% in its east two
thirds), 688 nets crossed its edge instead of 2,786, and global routing
reported no area over the limit. ``reg_clk`` skew fell to 3.7 ps at SS. The
new placement, however, put the enable logic of the data buffer's clock
gates in the north band at x = 249 um: the worst path runs east to 522 um,
through the tier and back west to a gate copy at 373 um in the south band,
and setup at the clock tree stage was -198 ps (p14: -121 ps). With the
gate copies' enables that far apart the ECO could not close it, and the
ECO's slew rounds left one pin over the aim after four rounds. The fence
change is not adopted. A later run that adopts it would need the gate
copies' enable paths placed first.

U4's changes are in a91c32a: the two passes of setup repair in the global
route stage, and the ECO's slew rounds. A clean clone of a91c32a gave U4's
final DEF byte for byte, at eight threads (the release run p15a) and at four
(CI), as U4 had at six.

Clock trunk below M6 (U6)
-------------------------

The hand-off's clock-wire report of U4's layout found 9 shapes of
``clock_register_north_tap_net`` below M6 outside pin access: 0.2 um of M4
and M5 between two via stacks at (24.8, 115.6) um, about 3 um from the
nearest pin. The detailed router had already left them in the route stage
and said so (``DRT-9860``: the net misses the layers that it was given).
Routing the net again under its rule gave the same way. Routed again
without the rule, first among the nets, it kept to M6 and M7, and the
clock-wire check found no shape. U6 adds this as the last step of the ECO
(``flow/eco_clock.tcl``, 7701f98) for every clock trunk that has wire below
M6 farther than 1 um from its pins. On U4's layout it routed that one net
again; the flow's final report, the clock slew and skew, and the SLVT share
stayed as they were.

Release run
-----------

This is ``make signoff`` from a clean clone of 7701f98 with an empty build
folder: the flow at eight threads (36 minutes, 15:33 to 16:09 UTC), then the
whole ``signoff run --record`` at ``-j 4`` (92 minutes, 16:14 to 17:46 UTC)
and the own checks. Its final DEF is byte for byte that of U6 (six threads)
and of the CI run of 7701f98 (four threads). A first release run of a91c32a
was stopped in its sign-off when the hand-off's clock-wire report found the
shapes that U6 removes; its final DEF equals U4's.

::

    OPEN  placement    3 of 4 items passed
            error legal: check_placement gave no verdict
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF OPEN hempstead_wde (not signed off): 27 passed; open: placement;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them rtl, equiv, gatesim (24 of 24),
mutants (100%, and 80% of the control mutants), bench, coverage, crossings,
power and routing. The legality check stops in ``check_placement`` at index
419 of 200, as in p14 (the tool row in ``signoff/pending``).

The own checks (``make checks``, called by ``make signoff``) ended with 0
failed and 0 open:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock slew, SS, TT and FF, func and shift
     - 0 of 30,589 pins over 45 ps; worst 40.1 ps at SS, 31.4 ps at TT,
       30.9 ps at FF (the same in both modes)
   * - clock skew
     - ``clk`` 45.5 ps at SS, 31.4 ps at TT, 26.4 ps at FF; ``reg_clk``
       30.5, 18.5 and 12.2 ps
   * - clock wires
     - 0 non-leaf shapes below M6 outside pin access (5,833 clock nets,
       3,739 of them leaves)
   * - SLVT share
     - 26.01% of 129,575 cells (33,706 SLVT)
   * - reset runs on RTL and netlist, scan chains and shift, floorplan,
       placement legality
     - pass (24 chains of 768 to 788 flops; 2,203 region members)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (p10)
     - p14
     - release 1.1 (p15)
   * - clock pins over 45 ps (own check)
     - 17 at SS, 6 at FF
     - 0
     - 0
   * - worst clock slew at SS / TT / FF
     - 64.0 / not run / 59.1 ps
     - 39.9 / 32.8 / 32.1 ps
     - 40.1 / 31.4 / 30.9 ps
   * - data pins over 70 ps at SS / TT / FF
     - 0 / 0 / 0
     - 6 / 4 / 1
     - 0 / 0 / 0 (worst 66.5 ps at SS)
   * - SLVT share
     - 22.56%
     - 29.07%
     - 26.01%
   * - setup WNS func at SS / TT / FF, sign-off
     - +6.41 / +128.2 / +161.4 ps
     - +1.38 / +111.0 / +145.3 ps
     - +2.90 / +113.7 / +140.2 ps
   * - setup WNS shift at SS / TT / FF
     - +2.38 ns at SS
     - about +2.43 ns
     - +2.431 / +2.445 / +2.452 ns
   * - hold WNS at SS / TT / FF, both modes
     - +21.9 / +13.1 / +6.9 ps
     - +20.0 / +11.7 / +5.68 ps
     - +19.9 / +13.6 / +6.6 ps
   * - ``clk`` latency at SS / TT / FF, sign-off
     - 369.5 ps at SS
     - 422.3 ps at SS
     - 421.6 / 324.5 / 279.1 ps
   * - ``reg_clk`` latency at SS / TT / FF, sign-off
     - not recorded
     - not recorded
     - 147.4 / 111.3 / 94.6 ps
   * - clock skew and port skew, sign-off
     - 50.2 / 15.9 ps
     - 38.3 / 14.4 ps
     - 37.9 / 14.4 ps
   * - IR drop, VDD
     - 1.48% (10.4 mV)
     - 1.64% (11.4 mV)
     - 1.74% (12.2 mV); VSS 1.51%
   * - power (SRAM, clock)
     - 158.6 mW (117.7)
     - 180.2 mW (117.7, 34.5)
     - 180.3 mW (117.7, 34.5)
   * - placed cells, utilization after routing
     - 127,772, 72.6%
     - 129,394, 73.7%
     - 129,575, 73.8%
   * - global route, over 115%
     - 6%, up to 133%
     - 5%, up to 143%
     - 5%, up to 142%
   * - DRC, LVS
     - 0, pass
     - 0, pass
     - 0 (101,843 markers in rules that stock blocks break), pass

The flow's own final report reads -3.3 ps at SS at the endpoint that p14
listed, where sign-off's slack check passes +2.90 ps; it stays in
``signoff/pending`` as ``route_check:setup``. The congestion at the
register port's fence is unchanged (U5 removed it but broke setup): the
ECO's slew rounds now repair what its detours cost. The ``clk`` latency is
not below release 1.0's.

``runs/signoff.csv``, which ``--record`` writes, now holds p15's figures.
``make handoff`` on the same build wrote every view (LEF check PASS, pin
order PASS against ``doc/pin_order.csv``, 0 non-leaf clock shapes below M6),
and the integration notes give its figures.

CI
--

A clean clone of 7701f98 passed all 11 steps of ``make ci`` in 39 minutes
at four threads (15:38 to 16:16 UTC), beside the flow of this run. Its
final DEF equals this run's. A clean clone of a91c32a had passed all 11 in
37 minutes.
