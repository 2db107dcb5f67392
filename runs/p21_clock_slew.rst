Runs p21 and p22: clock slew on sign-off's extraction
======================================================

On release 1.4's layout (run p20, f01e42b) two clock pins read over the
SDC's limit on clock paths, 45 ps at SS, on sign-off's extraction:

.. code-block:: text

   hempstead_wde:electrical:slew/func/SS: 2 pins over; worst clkbuf_leaf_5_clock_north_tap1_net/A 0.04555 ns (at most 0.045), clkbuf_leaf_6_clock_north_tap1_net/A 0.04527 ns (at most 0.045)
   hempstead_wde:electrical:slew/shift/SS: the same two pins

Sign-off 1.6d passed its electrical check on that layout (13 of 13), and the
own clock slew check read 44.7 ps, 0 over. Both pins are inputs of leaf
buffers on ``clknet_0_clock_north_tap1_net``, which a BUFx16f drove to
twelve leaf buffers and one clock gate within 25 um of it. This record gives
the causes, the mends, and the runs on them.

Causes
------

* The own check extracted with the layout tool. On p20's final DEF,
  OpenROAD's extractor (``flow/eco_spef.tcl``, as sign-off extracts) gives
  45.554 and 45.269 ps in OpenROAD's timer and 45.60 and 45.32 ps in the
  layout tool's. The layout tool's own extraction, given the same LEF, DEF
  and cut resistances, reads 44.66 ps at the first pin.
* The ECO sized up only leaf buffers (those that drive registers, SRAMs and
  gates) whose net read over 43.5 ps, on the flow's extraction. The net above
  was one level higher, so its driver stayed a BUFx16f.
* The ECO's last slew repair reads sign-off's extraction but leaves clock
  nets alone.

Mends (6f013fc, 924e65e)
------------------------

* The own clock slew and skew checks read a SPEF that OpenROAD writes from
  the checked layout's DEF with ``flow/eco_spef.tcl``. A routed layout
  without that SPEF is a failure to run. On p20's final layout the slew
  check now fails: ``clock_slew func SS: 25592 pins, worst 45.6 ps at
  clkbuf_leaf_5_clock_north_tap1_net/A, 2 over 45 ps`` (exit 1). The skew
  check reads 55.1 ps there (55.0 ps on the layout tool's extraction).
* The ECO sizes up every tree buffer whose routed net reads over 43.5 ps,
  not only leaf buffers. On p20's routed layout that adds one buffer to the
  21 of p20: ``clkbuf_0_clock_north_tap1_net`` becomes BUFx24.
* Each round of the last slew repair also checks every pin of a clock net on
  sign-off's extraction against 44 ps (1 ps in hand), and sizes up the tree
  buffer that drives a net over it. A net whose driver is already the
  largest tree buffer is reported.
* 924e65e: a data net that the last round left over the repair's aim
  (66.5 ps) has its buffer or inverter driver sized up two steps and is
  routed again (below).

Z2: the ECO of 6f013fc on p20's routed layout
---------------------------------------------

The eco and final stages were run by hand, with the scripts of 6f013fc, in a
build folder holding p20's routed layout (rebuilt in this session at eight
threads, whose final DEF was byte for byte p20's).

* The clock sizing took 22 buffers, p20's 21 and the BUFx24 above; gates,
  skew rounds and the 47 delay cells are p20's.
* Setup after the slew repair read 6.9 ps (flow), against 6.1 ps in p20.
* Every slew repair round reported ``clknet_0_clock_north_tap1_net`` with a
  pin over 44 ps and its driver at the largest size. On the final layout the
  worst clock pin reads 44.07 ps (OpenROAD's timer) and 44.02 ps (the layout
  tool's) at ``clkbuf_leaf_5_clock_north_tap1_net/A``, on sign-off's
  extraction. The sizing of a tree buffer in this repair did not run.
* The own checks at SS, func: clock slew 44.0 ps, 0 over 45 ps; ``clk`` skew
  55.1 ps.

Run p21
-------

``make signoff`` from a clean clone of 6f013fc, build folder new, eight flow
threads, 207 min in all. Its final DEF is byte for byte Z2's. The flow took 56 minutes. The
sign-off part ran beside the CI run of 79b640e, the ECO run Z4 and Z4's
``--only`` run, so the machine was loaded over its 15 cores for part of the
time. It ended ``SIGNOFF FAIL hempstead_wde (not signed off): 24 passed;
failed: equiv, rtl, electrical; open: placement``:

.. code-block:: text

   OPEN  placement    3 of 4 items passed, 169 s
   FAIL  electrical   11 of 13 items passed, 2957 s
           fail slew/func/SS: 1 pins over; worst _082451_/A 0.07794 ns (at most 0.07)
           fail slew/shift/SS: 1 pins over; worst _082451_/A 0.07794 ns (at most 0.07)
   PASS  slack        36 of 36 items passed, 2967 s
   ERROR equiv        5 of 6 items passed, 6689 s
           error registers: 146 of 19487 registers' next states are undecided: u_cpl_realign.cpl_base[0], u_cpl_realign.cpl_base[1], u_cpl_realign.cpl_base[2], u_cpl_realign.cpl_base[3], u_cpl_realign.cpl_base[4] and 141 more
   FAIL  rtl          4 of 6 items passed, 6735 s
           error registers: 6 of 19097 registers' next states are undecided, with differences elsewhere: u_walker.last_pick[0], u_walker.last_pick[2], u_walker.pick_slot[0], u_walker.update_beyond, u_walker.walkback_index[0] and 1 more
           fail macros: 8 of 3894 macro inputs differ from the RTL: u_burst_check.g_ctx[3].u_state.u_macro/clk, u_burst_check.g_ctx[3].u_record.u_macro/clk, u_burst_check.g_ctx[2].u_state.u_macro/clk, u_burst_check.g_ctx[2].u_record.u_macro/clk, u_burst_check.g_ctx[1].u_state.u_macro/clk and 3 more
           note: 5 registers of the final netlist have no partner: scan_lockup_latch, u_check_gate.u_cell_north_1, u_check_gate.u_cell_north_2_1, u_check_gate.u_cell_north_3, u_check_gate.u_cell_south_1_1
           note: every difference comes through those registers: ...

Lock, size, structure, design, crossings, LVS, grid, bench (16 of 16),
parasitics, slack, corners, coverage, power, macros, IR, exceptions,
constrained, clocks, sdc, routing, gatesim (24 of 24), drc and mutants
passed. Power read 161.85 mW and cell area 18,913 um2. The own checks, run
by ``make signoff`` after the verdict, ended ``own checks: 0 failed, 0 open``:
clock slew 44.0 ps at SS, 40.1 at TT and 40.7 at FF (0 over, both modes, on
sign-off's extraction), ``clk`` skew 55.1 ps at SS, and clock wires, SLVT
share, reset, scan, floorplan and placement_legal passed. ``make signoff``
exited with sign-off's status 1.

Slack from sign-off's timing reports: setup +11.0, +115.2 and +152.0 ps at
SS, TT and FF (func), hold +14.4, +6.6 and +1.9 ps.

**The equiv failure is not explained; the rtl failure recurs only inside
a whole run (p22, below).** In p20 the same 146
registers of ``u_cpl_realign.cpl_base`` were a note of the rtl check (146
compare points resting on 20,000 random cycles), and equiv and rtl passed;
here equiv leaves them undecided. The eight SRAM clock inputs are those
of the burst check's macros, whose clock comes through the copies of
``u_check_gate``; one of them, ``u_cell_north_2_1``, is a load of the net
whose driver the ECO sized up. The ECO changes no logic there (a BUFx16f
becomes a BUFx24), and the equivalence step of the CI run of 79b640e, whose
final netlist is p21's, proved the final netlist equal to the RTL with the
530 gate copies joined to their gates (``final: EQUIVALENT in 40 s``). p20's
rtl check passed 7 of 7 on the same RTL. Neither check was run again on
p21's layout. Run p22 (below), on Z4's layout with nothing else on the
machine, passed the equiv check and failed the rtl check in the same way;
the rtl check alone passed on that layout.

The electrical failure: ``_082451_/A`` is the load of ``net478728``, 11 um
from its driver ``load_slew568024`` (BUFx3), but routed over 88 um of wire
(56.6 um of it on M5). The slew repair had found one pin over its aim in
rounds 2 to 4 and left it: four more rounds on the final layout left the same
pin at 77.94 ps. In p20 the same loop also ended with one pin over the aim,
but under 70 ps.


Z4: the ECO of 924e65e on p21's routed layout
---------------------------------------------

The eco and final stages of 924e65e, run by hand in a build folder holding
p21's routed layout. Nothing before the ECO changed after 6f013fc, so a
clean build of 924e65e runs p21's stages up to the route. Run p22, a
clean build of adb0e24 (the flow of 924e65e), gave Z4's final DEF byte for
byte (below).

* The clock sizing, skew rounds and hold rounds are Z2's.
* The slew repair on sign-off's extraction: round 1, 15 pins over; round 2,
  2 pins over, and ``net478728``, left over by round 1, had its driver
  ``load_slew568024`` sized up to BUFx8 and was routed again; round 3, 0
  pins over 66.5 ps. Setup after the repair rounds read 6.9 ps (flow).
* The clock trunk check routed ``_022662__north_0_3`` again, as in Z2.
* Own checks in func mode: clock slew 44.0 ps at SS (0 over), 40.1 ps at TT,
  40.7 ps at FF; ``clk`` skew 55.1, 39.4 and 35.7 ps.

``signoff run --only slack,electrical`` on Z4's layout, in a clone of
924e65e whose build folder held Z4:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 884 s
   PASS  slack        36 of 36 items passed, 886 s
   figures: period_ns=0.689 setup_slack_ns=0.010979 hold_slack_ns=0.001866
   SIGNOFF PARTIAL hempstead_wde (not signed off): 2 passed; not run: lock, design, ...

.. list-table::
   :header-rows: 1

   * - figure
     - Z4 (924e65e, ``--only slack,electrical``)
     - p20 (f01e42b, release 1.4)
   * - setup at SS, TT, FF (func)
     - +11.0, +115.2, +151.9 ps
     - +11.2, +115.7, +151.5 ps
   * - hold at SS, TT, FF
     - +14.4, +6.6, +1.9 ps
     - +14.4, +6.6, +1.9 ps
   * - worst clock pin at SS, sign-off's SPEF of the run
     - 44.07 ps (``clkbuf_leaf_5_clock_north_tap1_net/A``, OpenROAD's
       timer on sign-off's ``SS.spef``)
     - 45.55 ps
   * - placed cells (no fillers, taps or SRAMs)
     - 125,007
     - 125,014

Run p22
-------

``make signoff`` from a clean clone of adb0e24 (the flow of 924e65e), build
folder new, eight flow threads, sign-off at ``-j 4``, 187 min in all, with
nothing else on the machine until the verdict. Its final DEF is byte for byte
Z4's (md5 24376b32). It ended ``SIGNOFF FAIL hempstead_wde (not signed off):
26 passed; failed: rtl; open: placement``:

.. code-block:: text

   OPEN  placement    3 of 4 items passed, 149 s
   PASS  electrical   13 of 13 items passed, 2542 s
   PASS  slack        36 of 36 items passed, 2550 s
   PASS  gatesim      24 of 24 items passed, 5534 s
   PASS  equiv        6 of 6 items passed, 5558 s
   FAIL  rtl          4 of 6 items passed, 6100 s
           error registers: 6 of 19097 registers' next states are undecided, with differences elsewhere: u_walker.last_pick[0], u_walker.last_pick[2], u_walker.pick_slot[0], u_walker.update_beyond, u_walker.walkback_index[0] and 1 more
           fail macros: 8 of 3894 macro inputs differ from the RTL: u_burst_check.g_ctx[3].u_state.u_macro/clk, u_burst_check.g_ctx[3].u_record.u_macro/clk, u_burst_check.g_ctx[2].u_state.u_macro/clk, u_burst_check.g_ctx[2].u_record.u_macro/clk, u_burst_check.g_ctx[1].u_state.u_macro/clk and 3 more
           note: 5 registers of the final netlist have no partner: scan_lockup_latch, u_check_gate.u_cell_north_1, u_check_gate.u_cell_north_2_1, u_check_gate.u_cell_north_3, u_check_gate.u_cell_south_1_1
   PASS  drc          3 of 3 items passed, 7666 s
   PASS  mutants      2 of 2 items passed, 7798 s

The electrical check passed in both modes at SS, TT and FF: the worst data
pin is ``_082244_/A`` at 66.1 ps at SS, and no clock pin is over 45 ps. The
own clock slew check, on OpenROAD's extraction of the final DEF, gives
``clock_slew func SS: 25592 pins, worst 44.0 ps at
clkbuf_leaf_5_clock_north_tap1_net/A, 0 over 45 ps`` (the same in shift;
40.1 ps at TT and 40.7 ps at FF). On Z4, whose DEF is this one, the same pin
read 44.07 ps in OpenROAD's timer on sign-off's ``SS.spef``.

The equiv check, which failed in p21, passed. The rtl check failed as in
p21, on the same eight SRAM clock inputs and the same five registers without
a partner. ``signoff run --only rtl -j 4`` on p22's layout, alone on the
machine after the whole run, passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1008 s
           note: not a full proof: 146 of 61725 compare points rest on 20000 random cycles (u_cpl_realign.cpl_base[0], u_cpl_realign.cpl_base[1], u_cpl_realign.cpl_base[2] and 143 more)

The same final netlist thus passes the check alone and fails it inside the
whole run, as release 1.1's layout did in ``runs/p16_power.rst`` (The rtl
check in a whole run). Inside the whole run the check's folder shows three
readings of the RTL (``read_slang-written`` at 01:33, ``read_verilog-written``
to 02:21, ``read_slang-optimised`` at 03:03) and the verdict at 03:12; alone it
read the RTL twice and passed. The final netlist differs from p20's, whose
whole run passed the check, in 17 hold and slew buffers that only p20 has,
10 that only p22 has, and 24 cells of another size or threshold voltage, the
BUFx24 above among them (p20's layout rebuilt at eight threads, 125,048
against 125,041 cells in the netlists); the copies of ``u_check_gate``, their
enable buffers and the eight SRAM clocks are connected as in p20. No setting was changed
to make the check pass, and no second whole run was made.

Other checks: lock, size, design, structure, grid, crossings, LVS, bench
(16 of 16), parasitics, corners, coverage (99.8% and 99.2%), macros, power,
IR, routing, exceptions, constrained, clocks, sdc, goals passed; the
legality item stays open on the tool fault. Power read 161.85 mW (18.0 mW
clock, 117.1 mW SRAM), cell area 18,913.2 um2, IR drop 1.17% on VDD and
1.05% on VSS, ``clk`` latency 401.7 ps at SS and port skew 26.8 ps. Setup
+11.0, +115.2 and +151.9 ps at SS, TT and FF (func), hold +14.4, +6.6 and
+1.9 ps. The own checks ended ``own checks: 0 failed, 0 open``: ``clk``
skew 55.1, 39.4 and 35.7 ps, ``reg_clk`` 3.8 ps, no clock wire below M6,
SLVT 19.79% of 125,007 cells, and reset, scan, floorplan and placement_legal
passed. ``runs/signoff.csv``, which ``--record`` writes, holds p22's figures,
and ``runs/routed.png`` is p22's final layout (``make picture-routed``).

Not done
--------

* p22 is not released: its whole run failed the rtl check. Release 1.4
  (f01e42b) keeps the two clock pins over 45 ps (README, Known issues).
* ``clknet_0_clock_north_tap1_net`` keeps 0.9 ps of the clock slew limit,
  less than the 1 ps that the ECO aims at: its driver is the largest tree
  buffer, and the net was not split.
* The ECO's sizing of a tree buffer in the last slew repair has not run on
  any layout, so it is not seen to mend a case.
