Frame interval at 32 slots: where the loop goes
===============================================

The frame interval bound at 32 slots is 66.0 cycles a frame. The sustained
workload built at 32 slots gives 70.33 at seed 1 on the RTL of release 1.3
(72107a0, unchanged since). This record splits the loop of that run into its
parts, compares a cycle model of the loop with the run, and gives what the
model needs to reach the bound. No RTL, layout or sign-off was run for it.

Commands, each from a checkout of the commit that adds them:

.. code-block:: text

   make loop-trace SLOTS_TRIAL=32                        # the workload with the loop trace, seed 1
   make loop-trace SLOTS_TRIAL=32 LOOP_ARGS=+burst_kb=64 # the same with bursts of 64 KB
   make loop-model                                       # model/frame_loop.py, seeds 1 to 3
   make trial-slots SLOTS_TRIAL=32                       # synthesis at 32 slots

``make loop-trace`` runs the workload with ``tests/cases/frame_loop_trace.sv``
as a second top. The trace prints each read handshake with its slot, each
completion's first and last beat, window releases, frame record starts, the
frame builder's eligible slots, picks and frame starts and ends.
``model/frame_loop_trace.py`` gives each slot's data reads to its frames in
pick order by their bytes and splits each loop between two 2,048-byte frames
of a slot at the read whose completion ends last. The script stops on a line
that it cannot read, on a frame whose reads do not add up to its bytes and
when the window or figure is missing. Each of the three was seen once on an
edited log.

The loop in the RTL
-------------------

Seed 1, 32 slots, means over the loops inside the workload's window, in
cycles:

.. list-table::
   :header-rows: 1

   * - part
     - same burst (623 loops)
     - new burst (78 loops)
   * - issue: previous frame start to the handshake of the last read
     - 64.2
     - 128.8
   * - host latency
     - 2,000.0
     - 2,000.0
   * - host: read due to its first beat
     - 83.4
     - 89.0
   * - beats of that completion
     - 10.3
     - 11.1
   * - landing: last beat to eligible
     - 9.4
     - 8.8
   * - pick: eligible to pick
     - 7.7
     - 5.8
   * - stream: pick to frame start
     - 66.0
     - 59.4
   * - loop
     - 2,241.1
     - 2,303.0

.. code-block:: text

   loop-trace: frame interval 70.33 cycles, 768 frames in the window of 54015 cycles
   loop-trace: frame stream idle 6.02 cycles a frame
   loop-trace: host reads due in the window: 3926 data reads, 96 SGL reads; mean host wait of all reads 37.2 cycles
   loop-trace: all 701 loops, mean 2248.0 cycles, 70.3 cycles a frame at 32 loops; 11.1% of loops change burst

The plan's Throughput section counts 65 beats of sending, ``a``, the 2,000
cycles of latency, 15 further beats of the last completion and ``b``, and
allows 32 cycles for ``a + b``. Three things that it leaves out take most of
the loop:

* **Burst changes.** The workload's bursts are 16 KB, eight frames, so one
  loop in nine changes burst. The next burst's data reads start only when
  the frame record is free, after the last frame of the burst before it has
  been sent, and then ask for the whole region at once. Its last read is
  issued 128.8 cycles after the previous frame start instead of 64.2.
* **The host's queue.** The four or five reads of a frame, and the bunched
  reads of new bursts, meet at the completion port, which carries 92% of
  its beats. The testbench host takes a random read among those due, so the
  last read of a frame waits 83.4 cycles on average.
* **Queueing at the frame stream.** Frames wait 66.0 cycles from pick to
  start, while the stream is idle 6.02 cycles a frame, because frames become
  ready in bunches behind the host's queue.

The cycle model
---------------

``model/frame_loop.py`` follows the loop as the trace shows it: four groups
of 16 lines a frame, released at SOF + 10 + 16 g, one read a group or two
with probability 0.3 (5.2 reads a frame in the trace), one walker engine at
8 cycles a read, landing 9 cycles, pick and send pipeline 13 cycles when
the stream waits, bursts of 8 frames whose next burst asks for all four
groups 20 cycles after the last frame's end, and the host of the testbench.
It leaves out SGL reads and credit, and picks the oldest eligible frame
where the RTL picks round-robin.

.. list-table::
   :header-rows: 1

   * - case (seeds 1 to 3)
     - cycles a frame
     - RTL
   * - the design, random host
     - 69.71 to 70.00
     - 70.33
   * - the design, host in order
     - 67.69 to 68.02
     -
   * - bursts of 32 frames (64 KB)
     - 68.18 to 68.69
     - 68.30
   * - one endless burst a slot
     - 66.25 to 66.29
     -
   * - new burst reads as lines return
     - 66.26 to 66.29
     -
   * - the same, host in order
     - 65.95
     -
   * - the same, pacing at one beat a cycle
     - 68.45 to 68.58
     -
   * - the same, engine 6, landing 6, pick 10
     - 65.81 to 65.86
     -
   * - the same, request 1, engine 4, landing 4, pick 8
     - 65.42 to 65.46
     -
   * - no design delay, random host
     - 68.99 to 69.34
     -
   * - no design delay, host in order
     - 66.83 to 67.15
     -

The model reads 0.3 to 0.6 cycles below the RTL at 16 KB bursts and within
its spread at 64 KB bursts. The 64 KB run ends with the workload's own
"engine not idle" error, because its longer bursts outlast the wait at the
end; its figures are printed before that.

Reading
-------

* Removing the wait of a new burst for the frame record is worth about 3.5
  cycles a frame, as much as one endless burst a slot, but leaves 66.26 to 66.29.
* In the model, pacing the reads at the completion port's rate, with the
  walker held while it waits, costs more than the host's queue saves.
* The bound is reached in the model only when, in addition, the walker
  issues a read every 4 to 6 cycles instead of 8 and landing and the
  pick-to-start path shrink by 3 to 5 cycles each. With the model's offset
  from the RTL, the RTL would need the fastest of these cases.
* These are four changes of the architecture, not of sizes:

  - a new burst that takes the frame record at its previous burst's last
    pick, with the walker's free-line count and line pointer kept across
    bursts, which changes the slot protocol that the protocol model
    (``model/slot_pipeline.m``) checks;
  - a walker engine whose steps overlap between slots;
  - a shorter path from a completion's last beat to eligible;
  - a shorter path from pick to frame start.

* Synthesis at 32 slots on this RTL gives 89,606 cells and 26,478 flops,
  against the 19,200 flops that 24 scan chains of 800 hold, which is why the
  block is built at 16 slots. Each of the changes adds flops per slot.

The 32-slot figure is therefore left open, outside the scope of a mend.
