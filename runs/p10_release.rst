p10: release run of 4b5d141
===========================

This is ``make signoff`` from a clean clone of 4b5d141 with an empty build
folder: the flow at eight threads (about 12 minutes), the whole
``signoff run --record`` at ``-j 6`` (57 minutes, beside a CI run of the
same commit) and the own checks. The layout is byte for byte that of run S9
of p9 (same DEF). Release 1.0 is this commit. It is not signed off, so
``signoff run --release`` was not run.

Verdict
-------

SIGNOFF OPEN, 27 checks passed, the only open check on its pending row::

    OPEN  placement    3 of 4 items passed
                       error legal: check_placement gave no verdict
    SIGNOFF OPEN hempstead_wde (not signed off): 27 passed; open: placement;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The legality check stops in OpenROAD's ``check_placement`` with
``vector::_M_range_check`` (index 450 of 200 in this run's log) on the register port's
placement region, as in p5 to p8. The own check ``placement_legal`` stands
in and passes (2,086 region members inside their boxes, then
``check_placement`` clean with the group emptied). The record check wrote
its 20 figures to ``runs/signoff.csv`` and compares nothing on a first
record of this form.

Own checks, from the same run::

    check clock_slew: open (listed)
    clock_slew func SS: 22959 pins, worst 64.0 ps at clkbuf_4_3__f__022425_/A, 17 over 45 ps
    clock_slew func FF: 22959 pins, worst 59.1 ps at clkbuf_4_3__f__022425_/A, 6 over 45 ps
    clock_skew func SS clk: 18850 sinks, skew 50.1 ps, within 60 ps
    clock_skew func FF clk: 18850 sinks, skew 38.7 ps, within 60 ps
    clock_wires: 2018 clock nets (1246 leaf), 0 non-leaf shapes below M6 outside pin access
    slvt_share: 22.56% SLVT, within 28%
    scan_chains: 24 of 24 chains traced, lengths 768 to 788, 18892 of 18892 registers chained
    own checks: 0 failed, 1 open

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - p8 (6aee612)
     - p10 (4b5d141)
   * - setup WNS func SS, TT, FF (ps)
     - +4.85, +136.2, +174.0
     - +6.41, +128.2, +161.4
   * - setup TNS func, every corner
     - 0
     - 0
   * - setup WNS shift SS, TT, FF (ns)
     - +2.382, +2.416, +2.431
     - +2.383, +2.417, +2.432
   * - hold WNS SS, TT, FF, both modes (ps)
     - +21.4, +15.0, +8.3
     - +21.9, +13.1, +6.9
   * - data slew over 70 ps, SS, TT, FF
     - 7, 1, 0 (worst 87.8 ps)
     - 0, 0, 0 (worst 68.6 ps at SS)
   * - capacitance over limit
     - 0
     - 0
   * - gate-level runs of the final netlist
     - 23 of 24
     - 24 of 24
   * - router violations, DRC, LVS
     - 0, 0, pass
     - 0, 0 (98,724 stock markers not judged), pass
   * - IR drop, VDD and VSS
     - 1.20% (8.4 mV)
     - 1.48% (10.4 mV), 1.06% (7.4 mV)
   * - power at TT on the workload run
     - 158.1 mW
     - 158.6 mW (117.7 mW SRAM, clock 11.9 mW)
   * - sign-off clock skew, port skew, latency at SS
     - 57.7, 15.2, 368 ps
     - 50.2, 15.9, 369.5 ps
   * - placed cells, cell area, utilization after routing
     - 127,635, 18,371 um2, 72.4%
     - 127,772, 18,516 um2, 72.6%
   * - mutants, control mutants
     - 30 of 30, 16 of 20
     - 30 of 30, 16 of 20
   * - coverage, lines and branches
     - 99.8%, 99.3%
     - 99.8%, 99.3%
   * - frame interval at seed 1 (bound 128.4 cycles)
     - 127.83
     - 128.2
   * - own clock skew for clk, SS late and FF
     - 61.2, 42.2 ps
     - 50.1, 38.7 ps
   * - own clock slew, pins over 45 ps at SS and FF
     - 20 (60.2 ps), 7
     - 17 (64.0 ps), 6
   * - SLVT share
     - 24.65%
     - 22.56% of 127,772 cells

The frame interval moved from 127.83 to 128.2 cycles with the testbench's
change of the register driver, which now changes its inputs on the falling
edge of ``reg_clk``. The other seeds of the earlier spread (126.58 to
128.17) were not run again. The IR drop rose from 1.20% to 1.48%, with its
worst point at ``clkbuf_leaf_1_clk`` (436.5, 115.3 um) at the north band's
edge; its cause was not traced.

Clock wire by layer
-------------------

An excerpt of ``build/checks/clock_wires.rpt`` of this run (the hand-off
build writes the same report)::

    Clock nets: 2018 (1246 leaf, 772 non-leaf)
    layer     leaf_um  non_leaf_um non_leaf_access_um
    M2         3940.5          0.0             28.2
    M3         8855.2          0.0             36.4
    M4        10111.0          0.0             80.6
    M5         3411.1          0.0             76.6
    M6         5510.0      24792.0              0.0
    M7          816.0       8655.3              0.0
    clk      non-leaf wire below M6 219.5 um, of which pin access 219.5 um (100.0%)

Open
----

* Own clock slew: 17 pins over 45 ps at SS, the inputs of tree buffers at
  the far ends of the data buffer's gated subtrees (nets of 80 to 160 um
  across the tier or along a band). Sign-off's own clock slew figure (26.3
  ps at TT over register clock pins) passes.
* Sign-off's legality check: tool fault, above.
* Global-route congestion: 6% of the die over 115% of its tracks, worst
  133% near (415.0, 26.2) um. The router finished with no violation.
