p9: closure runs after p8
=========================

These runs started from the flow of p8 (6aee612) and took on the misses
that p8 left: data slew in sign-off, clock skew and clock slew in the own
checks. Every run is a whole flow at eight threads in the project's build
folder. Runs S1 to S9 were made in that order; S6x was a copy of S5 with
one change, in a second folder at eight threads. S4 and S8 were stopped
before the ECO once a change to them was decided, and S7 was S6 with the
looped net routed again under its rule. Sign-off figures come from
``signoff run --only electrical,slack`` on the run's layout.

Clock gates
-----------

The clock tree stage swaps every ICGx1 to ICGx4 before the tree is built,
but its own repairs after the tree then sized 29 gates back to ICGx1, x2 or
x3. Three stayed at ICGx1, and one of them
(``u_data_buffer.g_bank[2].u_read_gate``) gave 59.8 ps at its output and
the latest sink of p8 (440.5 ps, skew 61.2 ps at SS late). The stage now
swaps every gate below ICGx4 back after its repairs and sets all clock gates
dont_touch. Restoring only the three ICGx1 gates (S2 to S5) gave a skew of
46.1 to 61.6 ps; restoring all 29 (S1, S6x, S9) gave 45.4, 51.0 and
50.1 ps.

Stitch stage
------------

Chain 0 ends in the register port fence at the west end, and its new wire
to ``scan_out[0]`` on the east edge starts about 500 ps short. In S1 and S2
the stage's setup repair, made after the hold passes, was undone whole
(RSZ-9930, "it cost hold slack"), the stage ended at -523 ps and the final
layout missed setup by 22.5 and 39.3 ps. A setup repair now comes before
the hold passes as well; the stage has ended between -27 and -46 ps since,
and global routing within 15 ps (S9: -39.0 and +0.4 ps).

Data slew
---------

Sign-off extracts with OpenROAD, which keeps a straight wire as one
resistor and puts its coupling at one end. On a net of 97 um across the
macro tier (p8, ``rebuffer31459/A``) that read 75.1 ps, where the router's
own extraction read 50.2 ps with the same resistance (1,397 against
1,388 ohm) and nearly the same capacitance (24.6 against 22.6 fF). Tighter
limits on the router's extraction did not find such pins:

.. list-table::
   :header-rows: 1

   * - run
     - last slew pass
     - sign-off pins over 70 ps at SS
   * - p8
     - none after the hold passes
     - 7 (worst 87.8 ps)
   * - S3
     - 63 ps, wide wires for 1,416 crossings from global routing
     - 9, four of them clock buffer inputs (worst 84.9 ps)
   * - S5
     - 58 ps, crossings over 42 ps routed again wide
     - 9 (worst 76.0 ps)
   * - S6x
     - as S5
     - 6 (worst 79.1 ps)
   * - S9
     - two rounds on OpenROAD's extraction, 66.5 ps
     - 0 at SS, TT and FF

The wide crossings of S3 share M6 and M7 with the clock trunks, and the
worst clock pin went from 59.9 ps (S1) to 66.1 ps (S3); they were taken
out again. The ECO now writes a SPEF with OpenROAD's extractor after the hold
passes (``flow/eco_spef.tcl``), reads it, gives crossings of the tier that
miss 66.5 ps the wide rule and repairs the rest by sizing and buffers
(``flow/eco_spef_slew.tcl``), twice. On the layout of S5 this view read the
same slews as sign-off (76.04 against 76.02 ps at the worst pin). In S9 the
first round found 4 pins over 66.5 ps and the second one, a register
output in the fence that it could not mend, which sign-off read under
70 ps.

The register port fence's scan_en leaves now join the fence's group, so
that the legalizer keeps them beside their SE pins. Leaves of 20 SE pins
instead of 24 (S6) moved the placement enough that ``port_frame_ready``
missed setup by 4.1 ps, and were left out.

Routing faults
--------------

In S6 the router closed a loop on M1 where a wide clock trunk enters the
clock gate ``u_data_buffer.g_bank[5].u_read_gate`` (``clknet_leaf_13_clk``),
and routed again with its rule it did so again. The route and ECO stages now
route a looped net again without its wide rule; that net then routed
clean. S9 had no loop.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - p8
     - S9
   * - setup WNS at SS, flow / sign-off (ps)
     - +10.4 / +4.85
     - +10.6 / +6.4
   * - hold WNS at FF, flow / sign-off (ps)
     - +1.5 / +8.3
     - +7.0 / +6.9
   * - data pins over 70 ps in sign-off (SS, TT, FF)
     - 7, 1, 0
     - 0, 0, 0
   * - own skew for clk at SS late / FF (ps)
     - 61.2 / 42.2
     - 50.1 / 38.7
   * - own clock slew: pins over 45 ps at SS / FF
     - 20 / 7
     - 17 / 6
   * - worst clock slew at SS (ps)
     - 60.2
     - 64.0

Open
----

The clock slew misses are the data buffer's gated subtrees, whose nets of
80 to 160 um cross the tier or run along a band. Along a band their wide M6
wires jog up to M7 at every column of the power grid's via ladders, every
5.4 um (``clknet_3_2_0__022425_``: 39 resistors and 1,551 ohm for 84 um), so
the wide rule gains little there. Global routing in S9 still had 6% of the
die over 115% of its tracks, worst 133% near (415.0, 26.2) um under the
data buffer. Neither was changed in these runs.

Correction (run p11)
--------------------

The rule called wide here, ``clock_wide``, kept the layers' own width of
0.032 um: it was created with ``-width {M6:0.16 M7:0.16}``, which the
command does not take (ODB-1009 in the log). The crossings of S3 and S5
and the clock trunks were therefore routed on M6 and M7 at the normal
width, and the 39 resistors of ``clknet_3_2_0__022425_`` are its stretches
of 0.032 um wire between the via ladders, each with its jog and vias. The slew closure of S9
comes from the repairs on OpenROAD's extraction and the M6 to M7 layer
range, not from width. Run C4 of ``runs/p11_legality_clock.rst`` gave the
rule 0.16 um.
