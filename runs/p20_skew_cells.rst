Run p20: skew delay cells in the ECO, release 1.4
=================================================

Run p19 (5578bf1) ended SIGNOFF OPEN on the legality tool fault alone, but
missed the own clock skew check: 80.6 ps at SS against 60 ps over the sinks of
``clk``. The tree stage balances the taps of the planned top by their latest
sinks, and nothing below a tap. On p19's layout it left the clocks of two
walker descriptor SRAMs at 374.8 ps and about 500 registers of the slot
table, the frame pick and the burst check near 394 ps, against the latest
sink at 455.5 ps under two levels of gates in the frame builder. The delay
cells of p19's runs Y7 and Y8 took the skew within the limit, but a slew
repair after them left a register block path at -21.8 ps. This record gives
the ECO that closes the skew with setup kept, and the release run p20. The
RTL and the synthesized netlist are those of p18 and p19 (67,549 cells,
19,093 flops), and every stage up to the routed layout is p19's.

The ECO of 0739fc7
------------------

* After the clock sizing rounds, each leaf driver of ``clk`` (a buffer or
  gate that drives register, latch or SRAM clock pins) whose earliest sink
  lies more than 55 ps before the latest sink takes BUFx2 delay cells at
  its clock input. It takes as many as close the gap, at about 20 ps a cell,
  while its own latest sink stays 2 ps before the latest and the paths that
  its sinks launch keep 10 ps of setup slack over the delay. A second round
  measures again. The nets between the cells are trunk nets, so they are
  routed on M6 and M7 like the others.
* After each round of the slew repair on sign-off's extraction, setup is
  measured again and repaired when it reads under 5 ps. In Y7 and Y8 three
  such rounds buffered the net from ``_095118_`` to
  ``u_regs.count_byte[3]`` into a chain of BUFx2, and the reset path from
  ``regs_rst_n`` lost 150 ps (+127.3 ps in p19, -21.8 ps in Y8).

Z1 is ``make eco`` and ``make final`` with the flow of 0739fc7 on a copy of
p19's build folder, so it starts from p19's routed layout.

.. list-table::
   :header-rows: 1

   * - figure
     - Z1 (flow of 0739fc7 on p19's routed layout)
   * - skew rounds
     - round 1: sinks 374.8 to 455.5 ps, 43 cells at 41 drivers, 20.7 ps a
       cell; round 2: sinks 398.0 to 455.5 ps, 4 cells at 4 drivers
   * - delay cells
     - 47 at 45 leaf drivers, two each before the leaf buffers of the two
       descriptor SRAMs, none held back by slack or by the latest sink
   * - setup after each slew repair round
     - 6.1 ps (flow), so the new setup repair did not run
   * - slew repair on sign-off's extraction
     - 19 pins over 66.5 ps in the first round, 1 in the next three
   * - clock trunks below M6
     - none routed again
   * - final, flow's report
     - setup +6.1 ps at SS, hold +2.6 ps at FF
   * - sign-off slack and electrical (``--only``)
     - pass, setup +11.2 ps, hold +1.9 ps
   * - own checks
     - skew 55.0 ps at SS, 41.3 at TT, 38.0 at FF; clock slew 44.7 ps, 0
       over, on the layout tool's extraction (on sign-off's extraction, which
       the checks of 6f013fc read, 45.6 ps and 2 pins over: see
       ``runs/p21_clock_slew.rst``); no clock wire below M6; SLVT 19.78%;
       placement legal

Release run p20
---------------

``make signoff`` from a clean clone of f01e42b (the flow of 0739fc7, with the
pending row of the skew taken out), build folder new, eight flow threads.
Its final DEF is byte for byte Z1's.

.. code-block:: text

   OPEN  placement    3 of 4 items passed, 795 s
   PASS  slack        36 of 36 items passed, 2086 s
   PASS  electrical   13 of 13 items passed, 2080 s
   PASS  rtl          7 of 7 items passed, 4299 s
           note: not a full proof: 146 of 61725 compare points rest on 20000 random cycles (u_cpl_realign.cpl_base[0], u_cpl_realign.cpl_base[1], u_cpl_realign.cpl_base[2] and 143 more)
   PASS  drc          3 of 3 items passed, 5454 s
   PASS  mutants      2 of 2 items passed, 5563 s
   SIGNOFF OPEN hempstead_wde (not signed off): 27 passed; open: placement; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock_skew func SS clk: 19051 sinks, skew 55.0 ps, within 60 ps
   own checks: 0 failed, 0 open
   make signoff: sign-off exit status 0, own checks exit status 0
   real	130m40.217s

The legality item stops in the tool fault of earlier runs (index 477 of 200);
the own placement_legal check passed (2,210 region members, 0 outside their
region).

.. list-table::
   :header-rows: 1

   * - figure
     - p20 (f01e42b)
     - p19 (5578bf1)
   * - setup at SS, TT, FF (func)
     - +11.2, +115.7, +151.5 ps
     - +12.2, +116.5, +152.0 ps
   * - hold at SS, TT, FF
     - +14.4, +6.6, +1.9 ps
     - +20.5, +10.2, +2.5 ps
   * - ``clk`` skew at SS, TT, FF (own)
     - 55.0, 41.3, 38.0 ps
     - 80.6, 54.9, 43.1 ps
   * - sign-off clock skew, port skew
     - 49.7, 26.6 ps
     - 55.7, 32.8 ps
   * - ``clk`` latency at SS, TT, FF (sign-off)
     - 401.5, 308.5, 264.4 ps
     - 401.0, 308.1, 264.1 ps
   * - clock slew, worst at SS (own, the layout tool's extraction)
     - 44.7 ps, none over 45 ps; on sign-off's extraction 45.6 ps, 2 pins
       over (``runs/p21_clock_slew.rst``)
     - the same on the layout tool's extraction
   * - placed cells, cell area, final utilization
     - 125,014, 18,913.4 um2, 73.1%
     - 124,958, 18,909.6 um2, 73.1%
   * - power, of which clock
     - 161.8 mW, 18.0 mW
     - 161.8 mW, 17.9 mW
   * - IR drop on VDD, VSS
     - 1.17%, 1.05%
     - 1.17% on VDD
   * - SLVT share
     - 19.78%
     - 19.80%
   * - DRC, LVS, router violations
     - 0 (94,855 stock markers), pass, 0
     - 0 (94,897), pass, 0

The bench passed 16 of 16, the mutants 100% and 85%, coverage 99.8% and
99.2%, and the gate-level runs 24 of 24. The scan trace found 24 chains of
785 to 796 flops with all 19,093 registers chained, and the shift
simulation passed. Hold at FF kept 1.9 ps, 0.6 ps less than p19, since the
delay cells make 47 leaf groups' captures later.

A clean clone of f01e42b passed all 11 CI steps (``.ci/run``, empty HOME) in
44 minutes, run beside the sign-off part of p20, with a final DEF byte for
byte p20's.

``make handoff`` in the same clone built every view in 67 s at four threads:
the LEF check passed
(572.4 by 143.1 um, 988 signal pins and 2 power pins on M9), the netlists hold
125,048 cells without taps and fillers and 532,785 with them, the SPEF 130,256
nets, and the pin order check passed, since the netlist and its first
placement are p19's.

Release 1.4 is f01e42b with this layout.

Not done
--------

* The clock power, total power, cell area and ``clk`` latency stay over
  release 1.2's aims (signoff/pending). p20 has 0.1 mW more clock power and
  3.8 um2 more cell area than p19.
* The delay cells follow the tree stage's imbalance inside a tap. The tree
  stage itself still balances only the taps.
* The setup repair after the slew repair did not run in Z1 or p20, since
  setup read 6.1 ps; it is not seen to mend a case.
