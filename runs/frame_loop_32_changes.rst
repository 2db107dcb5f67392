Frame interval at 32 slots: the architecture changes
====================================================

Release 1.3 (72107a0) gave 70.33 cycles a frame at 32 slots in the sustained
workload, against the bound of 66.0. The run record "Frame interval at 32
slots: where the loop goes" split that loop into its parts. This record gives
the changes made to the slot loop at 32 slots, one commit each, and what each
gave. None of them is elaborated at 16 slots, where the block is built, and
the 16-slot bench figures are the same before and after each of them.

Each figure is the testbench's frame interval at SLOTS = 32, seeds 1 to 4, from
the testbench of this record's commit run against the RTL of each commit (the
package copied with SLOTS = 32, as ``make bench-slots`` does). "read order"
and "random order" are the long_bursts run with completions in read order and
with ``+random_order=1``.

.. list-table::
   :header-rows: 1

   * - RTL
     - workload
     - long bursts, read order
     - long bursts, random order
     - 512-byte segments
   * - 72107a0 (release 1.3)
     - 69.51 to 70.33
     - 67.11 to 67.42
     - 67.85 to 68.32
     - 69.87 to 70.93
   * - d3469fc, SGL read of the next block as soon as it is needed
     - 69.51 to 70.33
     - 67.11 to 67.42
     - 67.85 to 68.32
     - 67.18 to 67.53
   * - 3c69cc9, a new burst reads before its frame start
     - 67.70 to 67.94
     - 66.39 to 66.52
     - 66.85 to 67.48
     - 66.87 to 67.21
   * - cc02900, the walker reads the next descriptor ahead
     - 67.57 to 67.81
     - 66.33 to 66.43
     - 66.90 to 67.09
     - 66.80 to 67.18
   * - 6e2fed1, SGL reads of four entries at a burst's start
     - 67.14 to 67.59
     - 66.39 to 66.41
     - 66.91 to 67.01
     - 66.62 to 66.80
   * - 48eb0bf, lines back 32 lines ahead, oldest frame first
     - 66.52 to 66.93
     - 65.71 to 65.81
     - 65.99 to 66.59
     - 66.19 to 66.37

At 16 slots, 48eb0bf gives 127.27 to 128.20 in the workload, 126.07 to 126.50
and 126.20 to 126.71 on long bursts in read and random order, and 126.47 to
127.15 over 512-byte segments, against 128.4. 72107a0 gave 128.41 to 129.69
over 512-byte segments.

The loop at 48eb0bf
-------------------

``make loop-trace SLOTS_TRIAL=32`` on 48eb0bf, seed 1 (66.55 cycles a frame),
against the same trace of 72107a0:

.. list-table::
   :header-rows: 1

   * - part, mean cycles
     - 72107a0, same burst
     - 72107a0, new burst
     - 48eb0bf, same burst
     - 48eb0bf, new burst
   * - frame start to the last read's handshake
     - 64.2
     - 128.8
     - 36.9
     - 38.5
   * - host: read due to first beat
     - 83.4
     - 89.0
     - 33.7
     - 30.2
   * - beats of that completion
     - 10.3
     - 11.1
     - 11.2
     - 11.1
   * - landing to eligible
     - 9.4
     - 8.8
     - 9.3
     - 9.3
   * - eligible to pick
     - 7.7
     - 5.8
     - 2.5
     - 2.5
   * - pick to frame start
     - 66.0
     - 59.4
     - 36.5
     - 35.0
   * - loop
     - 2,241.1
     - 2,303.0
     - 2,130.1
     - 2,126.7

.. code-block:: text

   loop-trace: frame stream idle 2.23 cycles a frame
   loop-trace: host reads due in the window: 3918 data reads, 96 SGL reads; mean host wait of all reads 15.3 cycles
   loop-trace: all 701 loops, mean 2129.7 cycles, 66.6 cycles a frame at 32 loops; 11.1% of loops change burst

Of the 2.23 idle cycles a frame, 1.8 fall where no frame was ready at the end
of the frame before, 0.27 where the next frame had been picked but had not yet
reached the stream, and 0.16 where a frame was eligible but not yet picked.

What was tried and left out
---------------------------

* Giving a frame's lines back at its pick, all at once or 16 lines every 16
  cycles from the pick, with the same write guard. The workload went to 70.63
  and 69.98 cycles a frame (seeds 1 to 3) and the host wait of a frame's last
  read to 181 and 132 cycles, while long bursts in read order went to 66.41 and
  66.06. The reads no longer follow the frame stream and reach the host in
  bunches, which a host that returns due completions at random answers late.
  The lead of 32 lines ahead of the frame's reads keeps that pacing. Leads of
  16, 24 and 48 lines gave 67.10, 66.90 and (like 32) 66.69 in the workload
  with the oldest-first pick.
* One cycle less of buffer read latency (``BUFFER_READ_LATENCY`` 5, a copy
  outside the repository) gave 66.63 to 66.97 in the workload, no better.
* A host latency of 1,968 cycles instead of 2,000 (a copy of the testbench
  with the latency as a plusarg, not committed), that is 32 cycles less of
  loop, gave 66.05 to 66.26 in the workload at seeds 1 to 3. Shortening the
  remaining stages of the loop by the few cycles each still holds would
  therefore not bring the random-order figures to 66.0.

Not met
-------

* The workload (66.52 to 66.93) and long bursts with completions in random
  order (65.99 to 66.59, met at seed 1 only) miss 66.0 at 32 slots. With
  random order the slots' frames complete in bunches, so the stream idles
  with no frame ready while at other times frames queue for it. The frame
  stream and the completion port each carry about 97% of what they can.
* Over 512-byte segments a frame needs four SGL entries, two beats at the
  completion port on top of its 64 data beats, so the port alone needs 66
  cycles a frame and the bound cannot be met on that input at 32 slots.
* The changes exist only at 32 slots (and the SGL, engine and pick changes
  from 24 slots up). Sign-off's bench, mutants and coverage run at 16 slots
  and do not reach them. ``make bench-slots SLOTS_TRIAL=32`` runs the
  throughput runs at 32 slots, and the functional runs abort, errors and
  late_sgl fail there on their own set-up checks, before and after these
  changes alike, because their stimulus is timed for 16 slots.
