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
   * - 96e2eb4, reads spaced by their completion beats
     - 65.73 to 65.81
     - 65.76 to 65.84
     - 65.81 to 65.88
     - 66.24 to 66.45

At 16 slots, 48eb0bf and 96e2eb4 give 127.27 to 128.20 in the workload,
126.07 to 126.50 and 126.20 to 126.71 on long bursts in read and random order,
and 126.47 to 127.15 over 512-byte segments, against 128.4, the same figure at
each seed. 72107a0 gave 128.41 to 129.69 over 512-byte segments.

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

The release at the pick, traced
-------------------------------

The trial below that gave a frame's lines back at its pick was made again on
732803f, whose slot loop is that of 48eb0bf and which gives the same figures
and trace (all 64 lines in the cycle after the pick, the write guard from the
pick to the frame's last beat), and traced with the workload at seed 1. A
second top beside the trace counted, in each cycle of the window, the state of
the completion port, the reads due at the host and the write guard's hold on
the buffer's write queue. It is not in the repository.

.. list-table::
   :header-rows: 1

   * - seed 1, 32 slots
     - 732803f
     - release at the pick
   * - frame interval
     - 66.55
     - 71.07
   * - completion port busy, idle with no read due, held by ``host_cpl_ready``
     - 95.9%, 3.9%, 0.2%
     - 89.4%, 10.4%, 0.2%
   * - reads due at the host, mean
     - 1.1
     - 6.0
   * - writes held by the write guard
     - none
     - none
   * - data reads in the window, reads a frame
     - 3,918, 5.2
     - 3,930, 5.2
   * - cycles without a free tag
     - none
     - none
   * - picks closer than 33 cycles to the one before
     - 4.6%
     - 22.6%
   * - frame start to the last read's handshake
     - 36.9
     - -44.9
   * - host: read due to first beat
     - 33.7
     - 184.3
   * - pick to frame start
     - 36.5
     - 87.6

The write guard held nothing and the completion port was not stalled more.
Reads did not become smaller or more numerous, and tags never ran out. The
picks ran ahead of the stream, since the picked-frame register, the frame
waiting to issue and the header queue hold up to two frames before the one
on the stream, and where the stream had room a frame was picked when it became
complete. Its reads then went out at once, with those of the frames picked just
before it. The host saw six due reads on average and answered a frame's last
read after 184 cycles, while 10.4% of the port's cycles went unused between
the bunches. The later frames completed late in turn and bunched further.

The loop at 96e2eb4
-------------------

Issued reads wait in a queue of four in the walker and leave it no faster
than one cycle for each completion beat of the read before them (plan,
Throughput). With the host's fixed latency, the completions then fall due one
after another and the host's random choice among due completions has nothing
to choose from. ``make loop-trace SLOTS_TRIAL=32`` on 96e2eb4, seed 1 (65.74
cycles a frame):

.. list-table::
   :header-rows: 1

   * - part, mean cycles
     - 48eb0bf, same burst
     - 96e2eb4, same burst
     - 96e2eb4, new burst
   * - frame start to the last read's handshake
     - 36.9
     - 67.6
     - 67.1
   * - host: read due to first beat
     - 33.7
     - 1.2
     - 1.2
   * - beats of that completion
     - 11.2
     - 7.2
     - 8.5
   * - landing to eligible
     - 9.3
     - 8.6
     - 8.5
   * - eligible to pick
     - 2.5
     - 2.5
     - 2.5
   * - pick to frame start
     - 36.5
     - 16.1
     - 16.1
   * - loop
     - 2,130.1
     - 2,103.2
     - 2,103.8

.. code-block:: text

   loop-trace: frame stream idle 1.43 cycles a frame
   loop-trace: host reads due in the window: 3918 data reads, 96 SGL reads; mean host wait of all reads 1.1 cycles
   loop-trace: all 701 loops, mean 2103.3 cycles, 65.7 cycles a frame at 32 loops; 11.1% of loops change burst

The wait moves from the host to the queue, where the reads keep the walker's
order, so a frame's reads come back together and the frames complete in about
the order in which the stream sends them. The stream then waits 16.1 cycles
from pick to frame start instead of 36.5. The queue held no read in 15% of the
window's cycles, one in 55%, two in 27%, three in 2.6% and four in 0.5%,
counting the request register. The workload on 732803f with a copy of the
testbench whose host returns the oldest due completion first (not committed)
gave 65.69 to 65.76 (seeds 1 to 4), about what the queue reaches with the
random host.

At 32 slots the queue costs 384 flops, four clock gates and 857 cells in trial
synthesis (103,191 cells and 29,882 flops against 102,334 and 29,498 for
732803f). The transfer-ready to read
latency goes from 11 to 12 cycles at 32 slots. Reads of an aborted burst
leave the queue without spacing. Over the 77 reads of aborted bursts in the
abort, errors, late_sgl, early_error, early_port_abort, early_order,
write_guard, violations and reset runs at 32 slots (seeds 1 to 4, counted by
a print in a copy of the testbench's model), the latest was issued 20 cycles
after the abort with that rule and 27 without it, against the 64 that the
testbench allows.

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
* Spacing the reads in the walker's issue step, without a queue. The walker
  then waits in that step for up to 16 cycles a read and can do nothing else,
  and the workload went to 71.68 to 71.88 (seeds 1 to 4). Letting 16 or 48
  beats through ahead of the spacing gave 66.55 to 66.83 and 66.70 to 66.76
  (seeds 1 and 2).
* The queue with the lines given back at the pick, as above. The workload gave
  66.87 to 67.25 and long bursts in random order 66.98 to 67.90 (seeds 1 to 4).
* A queue of two reads. The workload gave 65.76 to 65.98 (seeds 1 to 4), too
  close to the bound.
* With the queue, leads of 48 and 64 lines gave the same figures as 32 at
  every seed, since the completion port and not the release now sets when a
  frame's last read leaves.
* The queue from 24 slots up. At 24 slots the workload went from 88.93 to
  89.44 (seed 1, bound 86.8), so the queue is built only where a region holds
  one frame. At 28 slots it gives 75.07 against 75.20 without it.
* One cycle less of buffer read latency (``BUFFER_READ_LATENCY`` 5, a copy
  outside the repository) gave 66.63 to 66.97 in the workload, no better.
* A host latency of 1,968 cycles instead of 2,000 (a copy of the testbench
  with the latency as a plusarg, not committed), that is 32 cycles less of
  loop, gave 66.05 to 66.26 in the workload at seeds 1 to 3. Shortening the
  remaining stages of the loop by the few cycles each still holds would
  therefore not bring the random-order figures to 66.0.

Not met
-------

* The figures rest on the testbench host's fixed latency. A copy of the
  testbench (not committed) gave the workload's host a latency spread evenly
  around 2,000 cycles, with the same mean. At 32 slots, seeds 1 and 2:

  .. list-table::
     :header-rows: 1

     * - latency
       - 732803f
       - 96e2eb4
     * - 2,000
       - 66.55, 66.60
       - 65.74, 65.81
     * - 1,996 to 2,004
       - 67.11, 67.05
       - 66.33, 66.25
     * - 1,984 to 2,016
       - 67.39, 67.18
       - 67.08, 67.08
     * - 1,968 to 2,032
       - 68.18, 67.45
       - 67.77, 67.71

  A spread of a few cycles lets due completions meet again, and a frame's
  last read completes late as before. The queue gives less than 732803f in
  five of these six runs (67.71 against 67.45 in the widest spread at seed 2),
  but misses the bound from a spread of 8 cycles on.
* With the reads spaced, the host model's completions seldom meet, so the
  runs at 32 slots return only 12 to 17 completions of about 6,200 out of
  order in the workload and 15 to 46 of about 11,500 on long bursts in random
  order (seeds 1 to 4). At 29 to 31 slots some seeds return none, and those
  workload and long-burst runs fail their check that a completion returned out
  of order, while their frame intervals meet the bound at 31 slots.
* Over 512-byte segments a frame needs four SGL entries, two beats at the
  completion port on top of its 64 data beats, so the port alone needs 66
  cycles a frame and the bound cannot be met on that input at 32 slots. With
  the queue it gives 66.24 to 66.45, against 66.19 to 66.37 before.
* The read queue's runs came after 96e2eb4. abort_queue fails on a copy of
  the RTL without the rule that lets reads of a stopped burst through at
  once, and stray_queued failed until 2d6d224 made the tag table leave out
  the tags of queued reads (design review, cases E9 and E10). 2d6d224 gives
  the same frame intervals as 96e2eb4 at every seed.
* The changes exist only at 32 slots (and the SGL, engine and pick changes
  from 24 slots up). Sign-off's bench, mutants and coverage run at 16 slots
  and do not reach them. ``make bench-slots SLOTS_TRIAL=32`` runs the
  throughput runs at 32 slots, and the functional runs abort, errors and
  late_sgl fail there on their own set-up checks, before and after these
  changes alike, because their stimulus is timed for 16 slots.
