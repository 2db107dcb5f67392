#!/usr/bin/env python3
"""A cycle model of the slot loop at one frame a region, for the frame interval at 32 slots (make loop-model).

Each slot owns one frame's worth of buffer lines, in four groups of 16 lines. The model follows what the trace of
the RTL (make loop-trace) shows of the sustained workload:

* The frame stream sends a frame in 65 cycles (a header and 64 data beats). The oldest eligible frame goes first.
  A frame that waits for the stream starts when it is free; one that finds the stream idle starts PICK cycles after
  it became eligible (the pick and the send pipeline).
* During a frame's send, its four groups of lines go back to the walker at SOF + LEAD + 16 g, since the frame
  builder reads the buffer ahead of the stream.
* Each release asks the walker for one read, or with probability SPLIT for two (a segment ends inside the group),
  REQUEST cycles later. One walker engine serves the requests in turn, ENGINE cycles a read, and the read's
  handshake ends the op.
* A burst lasts BURST frames (the first of each slot a random part of that). The next burst in the slot starts its
  reads only when the frame record is free, NEW_BURST cycles after the last frame's end, and asks for all four
  groups at once. With overlap, it asks for each group as it is released, as a burst that goes on.
* The host returns each read LATENCY cycles after its handshake, whole, one beat a cycle on the completion port,
  and picks at random among the reads that are due (or the oldest first, in order).
* With pacing, the walker issues reads at no more than one beat a cycle on average, with an allowance of PACE beats.
* A frame is eligible LANDING cycles after the last beat of its last completion.

SGL reads, credit and the unaligned parts of the workload are left out. The interval is measured over frames 1,000
to 6,000 of the model.
"""
import argparse
import heapq
import random
import sys


def simulate(slots=32, latency=2000, lead=10, request=2, engine=8, landing=9, pick=13, split=0.3, burst=8,
             new_burst=20, overlap=False, order="random", pace=None, seed=1, frames=6000, warm=1000):
    rng = random.Random(seed)
    events = []
    counter = [0]

    def push(time, kind, data):
        counter[0] += 1
        heapq.heappush(events, (time, counter[0], kind, data))

    requests = []      # (ready, n, slot, beats), served in order
    at_host = []       # (due, n, slot, beats)
    eligible = []      # (time, n, slot)
    landed = [0] * slots
    left = [0] * slots
    engine_free = 0
    port_free = 0
    stream_free = 0
    pace_clock = 0
    sofs = []

    def release(time, slot):
        beats = 16
        pieces = [beats]
        if split and rng.random() < split:
            first = rng.randint(1, beats - 1)
            pieces = [first, beats - first]
        for part in pieces:
            counter[0] += 1
            requests.append((time + request, counter[0], slot, part))

    for slot in range(slots):
        left[slot] = rng.randint(1, burst)
        for group in range(4):
            push(slot * 66 + 16 * group, "release", slot)

    while len(sofs) < frames:
        next_event = events[0][0] if events else float("inf")
        next_engine = max(engine_free, min(r[0] for r in requests)) if requests else float("inf")
        next_port = max(port_free, min(h[0] for h in at_host)) if at_host else float("inf")
        next_stream = max(stream_free, min(e[0] for e in eligible)) if eligible else float("inf")
        now = min(next_event, next_engine, next_port, next_stream)
        if now == float("inf"):
            raise RuntimeError("the model stopped with nothing to do")
        if now == next_event:
            time, _, kind, data = heapq.heappop(events)
            if kind == "release":
                release(time, data)
            else:
                slot, beats = data
                landed[slot] += beats
                if landed[slot] >= 64:
                    landed[slot] -= 64
                    counter[0] += 1
                    eligible.append((time + landing, counter[0], slot))
        elif now == next_engine:
            ready = min(r for r in requests if r[0] <= now)
            requests.remove(ready)
            issue = now + engine
            if pace is not None:
                issue = max(issue, pace_clock - pace)
                pace_clock = max(pace_clock, issue) + ready[3]
            engine_free = issue
            counter[0] += 1
            at_host.append((issue + latency, counter[0], ready[2], ready[3]))
        elif now == next_port:
            due = [h for h in at_host if h[0] <= now]
            chosen = rng.choice(due) if order == "random" else min(due)
            at_host.remove(chosen)
            port_free = now + chosen[3]
            push(port_free, "landed", (chosen[2], chosen[3]))
        else:
            chosen = min(e for e in eligible if e[0] <= now)
            eligible.remove(chosen)
            slot = chosen[2]
            sof = now if stream_free > chosen[0] + pick else max(now, chosen[0] + pick)
            sofs.append(sof)
            stream_free = sof + 65
            left[slot] -= 1
            if left[slot] > 0 or overlap:
                if left[slot] == 0:
                    left[slot] = burst
                for group in range(4):
                    push(sof + lead + 16 * group, "release", slot)
            else:
                left[slot] = burst
                for group in range(4):
                    push(sof + 65 + new_burst, "release", slot)
    window = sofs[warm:]
    return (window[-1] - window[0]) / (len(window) - 1)


CASES = [
    ("the design, random host", {}),
    ("the design, host in order", {"order": "inorder"}),
    ("bursts of 32 frames (64 KB)", {"burst": 32}),
    ("one endless burst a slot", {"burst": 10 ** 9}),
    ("new burst reads as lines return", {"overlap": True}),
    ("the same, host in order", {"overlap": True, "order": "inorder"}),
    ("the same, pacing at one beat a cycle", {"overlap": True, "pace": 0}),
    ("the same, engine 6, landing 6, pick 10", {"overlap": True, "engine": 6, "landing": 6, "pick": 10}),
    ("the same, request 1, engine 4, landing 4, pick 8",
     {"overlap": True, "request": 1, "engine": 4, "landing": 4, "pick": 8}),
    ("no design delay, random host", {"request": 0, "engine": 1, "landing": 0, "pick": 0}),
    ("no design delay, host in order", {"request": 0, "engine": 1, "landing": 0, "pick": 0, "order": "inorder"}),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seeds", type=int, default=3)
    args = parser.parse_args()
    bound = 1996.8 / 32 + 3.6
    print("loop-model: 32 slots, bound %.2f cycles a frame, seeds 1 to %d" % (bound, args.seeds))
    for name, settings in CASES:
        results = [simulate(seed=seed, **settings) for seed in range(1, args.seeds + 1)]
        print("loop-model: %-50s %6.2f to %6.2f cycles a frame" % (name, min(results), max(results)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
