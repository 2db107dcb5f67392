p11: legality check and clock slew after release 1.0
=====================================================

These runs started from the flow of release 1.0 (4b5d141, run p10) and took
on the two items that p10 left open: sign-off's legality check, which stops
in OpenROAD's ``check_placement``, and the own clock slew check (17 pins
over 45 ps at SS). Each run changed one file of the flow in a folder of its
own. Runs L1 to L3 ran the flow from the floorplan on, at eight threads. C1
to C3 took p10's stages up to placement and ran the rest, C1 at eight
threads and C2 and C3 at seven side by side; C4 took them up to the stitch
stage and ran the rest at three threads beside CI. Figures of C2 to C4 show
a trend and are not those of a layout that eight threads would give. Slack
is the flow's final report (SS setup, FF hold, aged set-up, extracted);
clock slew and skew are the own checks in mode func at SS. No run of p11
changed the landed layout, which is still that of p10: with the corrected
rule call below, the flow at eight threads wrote a final DEF byte for byte
equal to p10's, as did CI's clean clone of 4bf8fd7.

Sign-off's legality check
-------------------------

Sign-off's legality script reads its own database of the layout and calls
``check_placement -verbose``, which ended in p10 with
``vector::_M_range_check: __n (which is 450) >= this->size() (which is
200)``. The same script run under a debugger on sign-off's database of p10
stops in ``dpl::Opendp::checkRegionOverlap``, called from
``dpl::Opendp::checkPlacement``. For a cell with a region that function
takes the cell's row as its height above the core divided by its own
height, and looks the index up among the rows that exist. The core has 514
row positions, and the macro tier leaves 316 of them without a row: the
layout has 200 rows on 198 positions. Every member of the register port's
region in the north band (row positions 418 to 513) runs past that list.

With one row one site wide added at each of the 316 empty positions, at the
core's west edge, in the database in memory, ``check_placement`` passes
sign-off's database of p10 with the region in place (no failure in any of
its tests). That is the smallest case of the fault, and the own check
``placement_legal`` now does the same: it adds the rows in memory, refuses
any instance that touches them, holds every region member to its boxes, and
lets ``check_placement`` judge the rest, region membership included. On
p10's final DEF it passes with 2,086 region members; it failed on copies
with a member moved out of the region and with a cell moved into the tier
(doc/verification.rst, Own checks).

Three runs tried rows in the layout itself, at the tier's west end between
the core's edge and the back of the first macro column (6.93 um), so that
every row position holds a row:

.. list-table::
   :header-rows: 1

   * - run
     - rows at the tier's west end
     - result
   * - L1
     - 316 rows of 5.832 um, open to any cell
     - 3,031 cells went there; setup -27.7 ps at SS after the ECO (walker,
       ``engine_sel`` to ``to_end``), TNS -1.64 ns; hold +7.0 ps
   * - L2
     - the same rows as a third box of the register port's region
     - register file cells spread up the column; setup -73.7 ps
       (``u_burst_check.log_valid`` to ``u_regs.log_offset``), TNS
       -0.32 ns; global routing -105.8 ps
   * - L3
     - rows two tap cells wide (0.216 um), holding only their end caps
     - the power grid stage removed all 316 rows with their 632 cells
       (PDN-0253: no strap of full width reaches them), and the layout was
       that of p10

Rows that keep both supplies need an M9 strap of each net over them; the
straps stand at 4.86 um (one net) and 10.26 um (the other), and the first
macro column begins at 9.09 um. Moving the power grid's straps for the sake
of a checker's fault, and leaving the rows empty under a blockage, would
change the routing of the whole block for no gain in the design, so the
legality check stays a tool row in signoff/pending with the cause and the
smallest case, and the own check stands in.

Clock slew
----------

In p10 the pins over 45 ps are inputs of tree buffers and clock gates at
the far ends of nets of 92 to 191 um: seven of the ten nets run along one
band (for example ``clknet_3_2_0__022425_``, 92 um in the south band behind
BUFx12f, 64.0 ps), and three cross the macro tier.

.. list-table::
   :header-rows: 1

   * - run
     - change in the clock tree stage
     - clock slew at SS
     - skew at SS
     - setup at SS
   * - p10
     - none (buffers at most 40 um apart, slew aim 30 ps)
     - 17 over, worst 64.0 ps
     - 50.1 ps
     - +10.6 ps (flow)
   * - C1
     - ``repair_clock_nets`` at 50 um after the tree, with only the tree's
       own buffers allowed (BUFx8 to BUFx24, SLVT)
     - 9 over, worst 53.1 ps; 90 repeaters on 72 nets
     - 113.2 ps
     - -56.5 ps
   * - C2
     - the builder's slew aim at 18 ps
     - 44 over, worst 59.9 ps; 3,031 tree buffers (1,837 in p10), latency
       382 to 405 ps (351 to 372)
     - 55.4 ps
     - -32.4 ps
   * - C3
     - the builder's buffers at most 20 um apart
     - 9 over, worst 56.1 ps; 2,342 tree buffers, latency 366 to 398 ps
     - 63.4 ps (over 60)
     - +10.7 ps
   * - C4
     - the rule ``clock_wide`` with 0.16 um on M6 and M7 (see below)
     - 125 over, worst 60.5 ps; 191 router violations left after the ECO
     - not run
     - -18.6 ps

The wide rule
-------------

Every clock net above the leaves that reaches over 60 um, and every signal
net across the tier that the ECO's last slew pass finds over 66.5 ps, gets
the rule ``clock_wide``. In p10 all 146 nets with a rule (115 of
``clock_wide``, 31 of the builder's) have only 0.032 um wire on M6 and M7:
the rule was created with ``-width {M6:0.16 M7:0.16}``, which the command
does not take (five ODB-1009 warnings in the global routing log), so it
kept every layer's own width. The records of p7 and p9 and the plan spoke
of 0.16 um wires; they now carry a correction. In p10 the 92 um net
``clknet_3_2_0__022425_`` reads 1.63 kohm in 41 resistors of 17 to 50 ohm,
one for each stretch of wire between two columns of the power grid's via
ladders with its jog through M7.

C4 gave the rule 0.16 um on M6 and M7 in the form that the command takes.
Detailed routing then ended with 567 violations, 218 of them RectOnly and
110 RightWayOnGridOnly on M6, where the wide wires jog past the via
ladders, and 191 were still there after the ECO; 125 clock pins were over
45 ps. The kit's rules for M6 leave a wide wire no way to step between
tracks. The flow now creates the rule without a width, which is the rule
that every earlier run had, says so beside it, and keeps it, since the
router ends the ruled nets at their pins with tapers and the release
layout was routed with it.

Clock tree runs
---------------

Repeaters added after the tree come on some branches only, and the builder
does not balance them: C1 halved the pins over but doubled the skew. A
tighter aim or a shorter distance inside the builder (C2, C3) makes a
deeper tree with a later latency, which the aged derate multiplies, and
moves the long nets to other branches rather than removing them; C3's
worst pin is now on the main tree (``clkbuf_11_26__f_clk/A``). None closes
the item without opening skew or setup, so the tree stage is unchanged and
the clock slew row stays in signoff/pending with p10's figures. With the
four attempts of p7 and p9, eight attempts are now recorded (the wide wires
of p7 were the layers' own width, and C4 is the first with 0.16 um). What would remove
the cause is a tree planned from the floorplan with buffer sites inside the
tier for its crossings and band trunks held to buffers at a fixed pitch, and
both need floorplan changes that restart placement and timing closure.
