p12: whole sign-off of 8e181ac
==============================

``make signoff`` from a clean clone of 8e181ac (the flow with the rule
``clock_wide`` created in the form that its command takes, run p11), with
an empty build folder. The flow at eight threads wrote a final DEF and a
final netlist byte for byte equal to those of release 1.0 (run p10), and
106 of sign-off's 107 figures equal p10's in both runs below; the other
is the RTL simulation's time (9.53 and 9.97 s against 9.26 s).

Run 1, beside CI
----------------

The first run shared the machine with CI's clean clone of e8a6f25 (flow at
eight threads and function checks at four) and took 113 minutes::

    OPEN  placement    3 of 4 items passed, 742 s
            error legal: check_placement gave no verdict
    FAIL  rtl          5 of 6 items passed, 5665 s
            fail registers: 101 of 18489 registers' next states differ from the RTL:
            u_frame_build.eligible[0], u_frame_build.eligible[10], ... and 96 more
            note: 427 registers of the RTL have no partner: u_cpl_realign.held_record[2][48], ...
            note: 405 registers of the final netlist have no partner: scan_lockup_latch, ...
    SIGNOFF FAIL hempstead_wde (not signed off): 26 passed; failed: rtl; open: placement

Every other check passed with p10's figures. The netlist and the RTL were
the same as in p10, whose rtl check paired and proved all 18,893 registers
in 2,787 s. In run 1 the check read the RTL a second time in a form of its
own (a folder ``read_slang-optimised`` that p10's run does not have), and
then paired 404 fewer registers. ``signoff run --only rtl`` on the same
clone with nothing else running then passed, 6 of 6 items, in 364 s,
reading the RTL once as in p10. The verdict of the rtl check thus changed
with the load on the machine and not with the design. No pending row is
written for it, since such a row would also hide a real difference; whole
sign-off runs are made with nothing beside them.

The legality check stopped as in p10 (``__n (which is 450) >=
this->size() (which is 200)``), and the own checks, run after the
sign-off, gave 0 failed and 1 open (clock slew: 17 pins over 45 ps at SS,
worst 64.0 ps; 6 at FF, 59.1 ps). Skew 50.1 ps at SS and 38.7 ps at FF,
reg_clk 4.9 ps, clock wires 0 shapes, SLVT 22.56%, reset runs, scan (24
chains of 768 to 788), floorplan and placement legality (2,086 region
members, 316 rows added in memory, ``check_placement`` clean) passed.

Run 2, alone
------------

A second ``make signoff`` on the same clone, with nothing else running,
took 102 minutes (the flow's stages were current, so the sign-off began at
once) and ended::

    OPEN  placement    3 of 4 items passed, 51 s
    PASS  rtl          6 of 6 items passed, 4216 s
    PASS  slack        36 of 36 items passed, 4331 s
    PASS  electrical   13 of 13 items passed, 4329 s
    PASS  drc          3 of 3 items passed, 5912 s
    PASS  mutants      2 of 2 items passed, 5996 s
    SIGNOFF OPEN hempstead_wde (not signed off): 27 passed; open: placement;
    not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 0 failed, 1 open

Its rtl check read the RTL once, as in p10. All 107 figures equal p10's
but the RTL simulation's time (9.97 s), and ``runs/signoff.csv`` was
rewritten unchanged. The own checks gave the figures of run 1.
