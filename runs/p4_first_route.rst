p4: first routed layouts
========================

These runs took the pipelined RTL of 26f9b6c through the clock tree, scan
stitching, global and detailed routing, the ECO stage and the GDS. They were
run stage by stage with eight threads in one build folder while the scripts
changed, so each row below names the change that made it. The last row is
the full flow of 84e197d.

Placement alone, with ideal clocks, gave WNS -1.7 ps and TNS -2.5 ps at SS
and 18,909 flops (``make flow`` of 26f9b6c, then placement only).

Hold cells on the scan chains
-----------------------------

The chains were first stitched by location after placement and before the
tree. Hold repair after the tree then added 19,007 hold cells, 8,106 of them
in front of an SI pin. Neighbouring flops sat on different leaves of the
tree, so a link shared little of its clock path, and the late derate of 1.113
on the capture side against 0.95 on the launch side gave each link tens of
picoseconds to pad.

The chains are now stitched after the tree, leaf by leaf: the flops of one
leaf stay together, leaves follow a serpentine by their centres. The shift
hold repair then found 7 ends and added 13 cells, and hold repair in both
modes added about 5,700 cells, nearly all at SRAM inputs and in the
functional logic.

Congestion in the south band
----------------------------

The first detailed route left 3,235 violations, all under banks 4 and 5 of the
data buffer (x 420 to 480 um, y 10 to 30 um), where the router reported more
nets than tracks. Cells filled 79% of that window: the frame builder's
output path, the bank registers of the data buffer and 2,467 slew buffers on
the bank registers' long wires.

The placement script passed ``-skip_io`` to ``global_placement``. The tool
treats that as placing the ports as well, and turns timing and routability
off for it, although the ports were already placed. Without it:

.. list-table::
   :header-rows: 1

   * - global route
     - with -skip_io
     - without
   * - die area over 115% of its tracks
     - 8%
     - 5%
   * - tracks over 115%
     - 45,239
     - 8,318
   * - worst place
     - 153%, (450.3, 10.3) um
     - 141%, (25.1, 124.3) um
   * - WNS at SS after global route repair (ps)
     - -82.7
     - +0.1

Macro edges in the stacked pairs
--------------------------------

A run that routed to 8 violations left them all at y = 72.24 um, where a low
256x64 macro's clock pin at the top of its pin edge meets the macro stacked
above it. The same six pins had clock slews of 76 to 82 ps, because their
leaf buffers stood 42 um away in the band. The low macros are now flipped
upside down (R180 and MX), which puts the clock pin next to the south band.
Flipped, the pins fell half an M4 pitch off the tracks (834 pins without
access, DRT-0073). Moved down by half a pitch, the gap of 24 nm between the
two macros broke M4 spacing (33 violations). They now stand 0.12 um apart
(half a pitch and two pitches), and the route is clean.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 84e197d
   * - cells in the final layout (no taps or fillers)
     - 128,246
   * - SLVT share
     - 26.29%
   * - router violations, wiring faults, unrouted nets
     - 0, 0, 0
   * - setup WNS at SS (extracted, ECO at SS alone)
     - +2.1 ps
   * - hold WNS at FF
     - +4.3 ps
   * - clock skew (own check, late arrivals with derates)
     - 57.8 ps at FF, within 60 ps
   * - clock slew (own check)
     - 15 pins over 45 ps at SS, worst 61.4 ps at a tree buffer input
   * - non-leaf clock wire below M6 outside pin access
     - 480 shapes, 390 um against 41,620 um on M6 and M7

The ECO first ran in a session with both corners. Its setup slack read
+2.6 ps, but a report with SS alone, as sign-off times it, gave -18.8 ps on
three output ports (``port_frame_data``). The port budgets count from the
mean clock arrival, which mixes the corners when both are loaded. The ECO
now repairs setup with SS alone.

Not yet run on these layouts: the whole sign-off, the scan shift simulation
on the final netlist and the equivalence of the routed netlist.
