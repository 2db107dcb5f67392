p7: closure runs on the frozen RTL
==================================

These runs started from the layout of p6 (flow of 3bb23f2) and took one
class of violation at a time. Runs named R were made in the project's build
folder with eight threads, the thread count of CI and of the whole sign-off.
Runs named x were side experiments with four or six threads on copies of
the flow; their figures show a trend but are not the figures of any landed
layout, since the placer's result changes with the thread count.

scan_en tree
------------

The tree that the repairs built under case analysis left 517 SE pins over
70 ps in p6. flow/scan_enable.tcl now removes every buffer and inverter
pair under the port and builds a planned tree: a root at the east-edge pin,
a spine of buffers along each band from the east end, and leaf buffers that
each drive one run of SE pins in x order. Every cell and net of it is
dont_touch, so the power recovery and the ECO leave it alone. A first
sizing (40 SE pins behind BUFx8, spine pitch 30 um) gave 87 to 102 ps at
the SE pins at SS (run xc, 20,138 pins over in sign-off's count), because an
SE pin is 1.05 fF and a leaf carried 50 fF. The tree now has 24 pins behind
BUFx12f and a spine buffer each 20 um (795 leaves, 55 spine buffers).

Clock tree
----------

The stock builder's tree for clk is 11 to 13 buffers deep, and its skew
grows from about 40 ps after building to 68.5 ps at SS late on the routed
layout of p6. A probe of the per-sink arrivals (run xc) showed two parts: a
spread of about 36 ps within each 72 um stretch of a band already after
building, and a drift of about 15 ps between the west and east halves that
only routing brings.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - xa, xc
     - clock gates cloned by the builder
     - 784 gates (621 copies); skew 79.7 ps and 23 pins over 45 ps at SS
       (xc), worse than p6
   * - xb
     - aim 20 ps, with clones
     - skew 50.6 ps, but setup -28.1 ps at port_frame_ready and a latency of
       354 to 378 ps
   * - xd, xe
     - clock wire values of M6 and M5 for the builder
     - tree unchanged to the last figure: the builder takes its own wire
       model
   * - xf
     - planned trunk (root, tier crossing, binary tree of 31 buffers to 16
       taps); builder on the tap and gate nets only
     - 588 ps of skew after building: the builder balances no net against
       another with -clk_nets, and 163 clock gates would have to be balanced
       by hand
   * - xf
     - the same trunk, builder on the whole clock
     - the trunk is kept and built over: latency 417 to 453 ps (north and
       south split alone: 353 to 387 ps), skew 36.9 to 42.7 ps estimated
   * - xh, R5
     - aim 25 ps
     - skew 49.8 (xh) and 51.0 ps (R5) at SS late on the routed layout,
       within 60
   * - xg, xh
     - trunk nets reaching over 60 um on 0.16 um wires (the next width the
       layers allow)
     - nets of 90 to 160 um still gave 45 to 60 ps at their far pins
   * - xj, R4
     - repair_clock_nets at 70 um after the tree
     - its repeaters are small LVT buffers (BUFx3, BUFx4f) with 36 to 41 ps
       of slew, and R4's stitch stage then read -517 ps; left out
   * - R5
     - clock gates ICGx1 swapped to ICGx4 before the tree (same 0.46 fF
       clock input)
     - the power recovery sizes some back to ICGx1 later, which still
       drive 52 ps at SS

What remains are the nets that cross the macro tier or run far along a
band, where the builder has no rows for a buffer (CTS-0945: up to 102 um
apart). A planned crossing needs rows or a buffer site in the tier, which
the floorplan does not have.

Port path and register port fence
---------------------------------

The 0.5 ps miss of p6 comes from port_frame_ready, which enables every bit
of the 269-bit output beat register. With the frame pins spread over the
whole data buffer, the register spanned 180 um and its enable tree took 240
to 263 ps of the 310 ps budget; at an aim of 25 ps for the clock tree, which
removes the skew that helped this path, it missed by 34.5 to 46.0 ps (runs
xi, xj). The frame pins now lie within 64 um of the data buffer's middle
with port_frame_ready at the centre, and the path met with the tighter tree
(R5). The ECO keeps 10 ps of setup in hand, since sign-off read about 2 ps
below the flow in p6.

A wider fence for the register port (density 0.22 instead of 0.3, 30.8 um
wide) moved the worst global-route congestion from 140% at the fence's
south-east corner to 145 to 151% in the north band beside it and left 3
router faults (R1, xg), so the fence stays at 0.3. The fence is now drawn on
whole rows only, but sign-off's legality check still stops in
check_placement (index 488 of 200, run xi).

Hold at FF after the ECO
------------------------

With the spine of the scan_en tree at 10 um (R6), the ECO's two-corner hold
pass reported no misses, but the final report at FF alone read -4.7 ps on
the output host_rd_addr[34] and -0.3 to -0.7 ps on five port_frame outputs.
Port budgets count from the mean clock arrival, and a session with both
corners loaded takes a reference pin between them. A hold margin of 5 ps in
that pass (R7) did not reach the path and cost 9.8 ps of setup. The ECO now
ends with a hold pass in a session of FF alone (flow/eco_hold_ff.tcl,
margin 1 ps), which gave +1.5 ps at FF and left setup at +10.4 ps (R8).

The R5 layout was also timed by sign-off in slack, electrical and exceptions
alone. With the shift exception removed, shift hold failed on exactly the
register port's crossing into clk (36 endpoints: held_wdata into
access_wdata, held_word into access_word, held_write into access_write, and
request into the first synchronizer stage), by up to 210 ps. Those flops
take SI while scan_en is high, so the exception now names exactly those D
pins, and shift hold passed with it on the same layout. Data slew was over
at SS only, at 78 pins of the scan_en spine (worst 80.0 ps), which set the
spine pitch of 10 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at SS (flow, ps)
     - hold WNS at FF (flow, ps)
     - router faults
     - own skew at SS late
     - own clock slew at SS
   * - p6
     - +1.6
     - +6.9
     - 0
     - 68.5 ps
     - 15 over, 55.0 ps
   * - R1 (fence 0.22)
     - -79.8
     - +6.9
     - 3
     - not run
     - not run
   * - R2 (frame pins, aim 35)
     - -77.3
     - +8.0
     - 0
     - not run
     - not run
   * - R5 (frame pins, aim 25)
     - +10.5
     - +5.8
     - 0
     - 51.0 ps
     - 17 over, 61.6 ps
   * - R6 (spine 10 um)
     - +10.4
     - -4.7
     - 0
     - not run
     - not run
   * - R7 (hold margin 5 ps, two corners)
     - +0.6
     - -4.7
     - 0
     - not run
     - not run
   * - R8 (final hold pass at FF alone)
     - +10.4
     - +1.5
     - 0
     - p8
     - p8

R8 is the layout of 6aee612, signed off in run p8.

Correction (run p11)
--------------------

The rule of runs xg and xh was created with ``-width {M6:0.16 M7:0.16}``,
which the command does not take (ODB-1009 in the log), so it kept the
layers' own width of 0.032 um: these runs never had 0.16 um wires. A rule
that does give 0.16 um is in ``runs/p11_legality_clock.rst`` (run C4).
