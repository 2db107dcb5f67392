p13: clock structure after release 1.0
======================================

These runs designed the clock structure that the plan describes (Clocks)
on the placement of release 1.0 (run p10): each run took p10's stages up
to placement and ran the rest with one change, in a folder of its own, at
four to eight threads, two or three side by side. Figures of runs at other
than eight threads show a trend and are not those of a layout that the
flow at eight threads gives. Slew and skew are the own checks in mode func
(shift gave the same figures in every run); slack is the flow's final
report (SS setup and FF hold, aged set-up, extracted). GRT is the slew
report of the global route stage, on the layers' own values.

Correlation at global route (run C0)
------------------------------------

The global route stage was run again on p10's stitched layout with the new
slew report. It read 66 clock pins over 45 ps (worst 62.9 ps) where the
extracted final layout has 17 (worst 64.0 ps). Over the 409 pins that
read more than 35 ps in either, the extracted value lies 4.5 ps below the
global route's on average, with a deviation of 2.5 ps, from 11.9 ps below
to 9.9 ps above. The pin 9.9 ps above, ``clkbuf_4_3__f__022425_/A``, ends
a band trunk that jogs at the via ladders. The aim at global route is
therefore 35 ps.

Trunk jogs
----------

The routed wires of p10 show why a trunk along a band jogs. Each ladder
puts an M6 pad of 168 x 54 nm on every rail of its net, and 54 nm counts
as wide in the M6 spacing table, which keeps wires 72 nm away. Of every
135 M6 tracks (32 rows) 20 are clean along a whole band: 64 in the south
band and 60 in the north. A trunk on another track is blocked at every
column of one net, so it swaps between two tracks at every column, 5.4 um
apart. Five long trunks had one jog per 5.8 to 5.9 um of M6 and 37% of
their M6 on clean tracks. Where a clean track lay in the global route's
row and was free, the router used it (43 and 70 um straight), but 7 of
about 47 rows a band hold none, and signals take about 65% of the clean
tracks. One trunk zigzagged beside a free clean track. No run here
reserves clean tracks, so the branches of the planned top are sized for
the jogs.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - GRT over 45 ps
     - SS over (worst)
     - TT / FF over
     - skew SS
     - setup WNS
   * - p10
     - release 1.0
     - 66 (62.9)
     - 17 (64.0)
     - not run / 6
     - 50.1
     - +6.4
   * - T1
     - gate copies per tap, the builder's own tree
     - 9 (58.0)
     - not routed
     -
     -
     - -31.7 at GRT
   * - T2
     - planned top, builder on the taps' nets, balancing per gate
     - stopped
     -
     -
     -
     -
   * - T3
     - top of INVx13
     - stopped
     -
     -
     -
     -
   * - T4
     - each tap a clock of its own while the builder runs
     - 37 (60.2)
     - 19 (52.8)
     - not run / 0
     - not run
     - +2.3
   * - T5
     - a BUFx16f after every gate
     - 74 (57.6)
     - 44 (48.4)
     - 0 / 0
     - 41.4
     - -53.6
   * - T6
     - no gate buffers, builder copies no cell
     - 37 (61.5)
     - 19 (58.3)
     - 0 / 0
     - 32.7
     - -9.9
   * - T7
     - a driver for every branch, gate parts of 35.5 um
     - 2 (51.1)
     - 3 (50.2)
     - 2 / 2
     - 42.1
     - -31.1
   * - T8
     - gate parts of 17.75 um
     - 17 (51.3)
     - 19 (49.3)
     - 2 / 2
     - 33.7
     - +1.1
   * - T9
     - root and south tree on the rows next to the tier
     - 4 (54.2)
     - 5 (46.7)
     - 0 / 2
     - 40.7
     - -21.9
   * - T10
     - branches of at most 50 um
     - 3 (55.0)
     - 3 (46.7)
     - 0 / 0
     - 42.6
     - -44.4
   * - T11
     - no tap cell, ICGx8DC for gates of more than one load
     - 11 (50.4)
     - 12 (48.7)
     - 0 / 0
     - 40.7
     - -55.4
   * - T14
     - T11 with the layout tool's high repair effort
     - 11 (50.1)
     - 12 (49.2)
     - 0 / 0
     - 38.3
     - +3.7
   * - T17
     - one trunk along the north band, a tap and a crossing at each stretch
     - 37 (61.4)
     - 39 (60.7)
     - 6 / 5
     - not run
     - -54.9
   * - T19
     - T17, gate parts of 4 loads or more, fanout 6 in the builder, high
       effort, enable logic kept
     - 0 (42.7)
     - 0 (40.2)
     - 0 / 0
     - 42.3
     - -52.6
   * - T20
     - T19 with only the enables' driving cells held
     - 0 (42.9)
     - 0 (39.9)
     - 0 / 0
     - 43.3
     - -2.0

T1 copied each clock gate once for each tap (8 a band) that held its
loads and left the rest of the tree to the builder. The gated subtrees
became short, and 409 pins over 35 ps at global route fell to 77, but the
builder's own top still crossed the tier on nets of 100 um and more
(``clkbuf_2_2_0_clk/A`` at 58.0 ps).

T2 built the planned top of BUFx24 to the taps, gave the builder the taps'
nets and the gates' nets, and balanced each gate's registers by delay
cells. With the nets given to it, the builder balances nothing below a
gate: the groups lay at 291 to 758 ps, nested gates (the frame builder's
gates below ``u_build_gate``) latest, and the first round added 5,904
delay cells. T3 tried inverters for the top, which are faster a stage, but
INVx13 gave 61 to 74 ps at the ends of the 71 um branches.

T4 made each tap a clock of its own while the builder ran, so that the
builder balanced the gates inside each tap, and balanced only the 16 taps.
Latency lay at 345 to 437 ps before balancing and within 26 ps after it,
with 27 delay cells. The remaining misses were the first buffers below the
largest gates, which drive six or seven cells spread over 35 to 60 um. A
buffer after every gate (T5) moved the miss to the buffer, which the
builder copied, and with copies barred the buffer drove the same cells
(58 pins over at SS, worst 60.4 ps, setup -47.9 ps). T6 dropped the
buffers.

T7 gave every branch of the top its own driver, since one cell driving
both halves of a level gave 42 to 45 ps at their ends and a cell alone
34 ps, and cut the gate copies to parts of 35.5 um. The crossing of the
tier from the root, 113 um to the middle of the south band, then read
50.2 ps. T9 put the root and the start of the south tree on the rows next
to the tier (86 um), and gave ``reg_clk`` the same crossing, which cleared
it. The 71 um branches ended at 43.5 to 46.5 ps routed, so T10 cut the
branches to 50 um, and T11 took the tap cell out and sized multi-load gates
up. The last misses at SS were the first level below one copy of
``u_build_gate``, which had 11 loads for its 250 registers.

T14 ran T11 with the layout tool's repairs at high effort, with a price
of 20% of area for 1% of period and the ends within reach closed: setup
went from -55.4 ps to +3.7 ps at the same tree, and the stages took about
twice as long. T15 and T16 (not routed) cut gate parts of more than 128
loads in two and held the builder to a fanout of 6 while it ran; the
fanout limit took the gate copy of ``u_build_gate`` from 14 buffers and
61.5 ps to at most 6 and 49.3 ps at global route. The remaining misses sat
below gate copies whose part had taken in small groups from up to 70 um
away, so small groups now join only a group in the next part, and a part
of 4 loads or more keeps its own copy.

Setup moved from +1.1 to -55.4 ps between runs with the same tree
structure. The worst paths are inside the walker (``engine_sel`` to
``to_end``, 26 levels), and a launch and a capture in different taps
share only the top: in T9 such a path had 440 ps of clock on one side and
432 ps on the other, about 210 ps of it apart. In T10 the worst path ran
from a south tap to the north tap of the same stretch, which shared only
the root, and the late launch against the early capture cost about 90 ps
under the derates. T17 therefore runs one trunk along the north band and
gives each stretch a tap in each band from its last branch, with the
crossing to the south tap there.

T18 (T17 with the changes above and high effort) ended with the gate-copy
join refused: the repairs had rebuilt the enable of one copy of
``u_build_gate`` as an AND3 where its gate's was a NAND3. T19 kept every
enable's logic as written (``-keep_logic``): the join passed, the clock
tree netlist was proved in 10 s, and every clock pin met 45 ps at SS, TT
and FF (worst 40.2 ps at SS, 30,589 pins), with skew 42.3 ps at SS. Setup
ended at -52.6 ps, on the register file (``u_regs.count_byte``) and on
``port_frame_ready`` into the frame builder, since the kept logic costs
the repairs about 40 ps at global route (-55.5 ps against -12.3 ps in T14).
T20 holds only the cells that drive the gates' enables and lets the repairs
rebuild the rest. The join passed (449 copies, proved in 10 s), every clock
pin met 45 ps at SS, TT and FF in both modes (worst 39.9 ps at SS), skew
was 43.3 ps at SS, 31.3 ps at TT and 29.0 ps at FF (``reg_clk`` 29.0 ps at
SS), and the flow's final report read -2.0 ps of setup at one endpoint
(``host_cpl_valid`` to ``u_cpl_realign.lasts_waiting[1]``, an input path
that ends in a hold buffer of the global route stage, whose hold at FF has
29.6 ps). An ECO setup margin of 20 ps in place of 10 left -1.9 ps. T20 at
seven threads and the release run p14 at eight wrote the same final DEF.
Its configuration is the flow of the head (fc00a4f).

Gate copies and the equivalence proof
-------------------------------------

The equivalence tool gave no answer for a netlist with gate copies. The
clock tree netlist of T1 against the reference ended INCONCLUSIVE in each
job tried: as configured (300 s), with a wall budget of 1,500 s (stopped at
900 s), with gates read as enables, with copies allowed and registers
paired, with one settle tick, in mode settled, with both resets held two
cycles (modes replace and reset), and with only moved registers searched.
Release 1.0's clock tree netlist, without copies, was proved in 10 s. The
tree builder's own copies (run T12, 851 gates with ``-clone_clock_gates``)
were not proved either.

The proof's copy of a netlist now joins every gate copy to its gate: a
script first follows each copy's CLK, ENA and SE back through buffers and
pairs of inverters and requires the gate's own sources, then removes the
copy and ties its GCLK to the gate's. With that, T1's clock tree netlist
was proved EQUIVALENT. The script refused a copy of that netlist whose
first gate copy takes its enable from ``scan_en`` (the test
``test-gate-copies``). Sign-off's own equivalence check proved T9's final
netlist, with its copies, unaided (6 of 6 items).

A run without gate copies (T13) built taps whose latency spread from 264
to 628 ps before balancing and took 94 delay cells to balance, and was
stopped.
