#!/usr/bin/env python3
"""Split the slot loop of the sustained workload into its parts, from the trace of tests/cases/frame_loop_trace.sv.

Usage: frame_loop_trace.py LOG

LOG is the simulator output of the workload run with the trace module as a second top (make loop-trace). A slot's
loop runs from the header beat of one of its 2,048-byte frames to the header beat of its next one. The data reads of
a slot are given to its frames in pick order by their bytes, and the read whose completion ends last closes the
frame. Each loop is then the sum of:

  issue    from the previous header beat to the handshake of that read
  latency  the host model's read latency
  host     from the read being due to its first beat accepted (queueing at the host's completion port)
  beats    from its first to its last beat
  landing  from its last beat to the slot becoming eligible
  pick     from eligible to the pick
  stream   from the pick to the header beat (the frame stream's queue and the send pipeline)

Loops whose second frame is the first of a new burst in the slot are shown apart. Only loops with both header beats
inside the workload's measurement window are counted. The script stops with an error on a line that it cannot read,
on a frame whose reads do not add up to its bytes, and when the window or a figure is missing.
"""
import collections
import re
import statistics
import sys

PARTS = ["issue", "latency", "host", "beats", "landing", "pick", "stream"]


def fail(message):
    print("loop-trace: " + message, file=sys.stderr)
    sys.exit(1)


def read_log(path):
    events = []
    window = None
    interval = None
    counts = {"RD": 5, "CS": 2, "CE": 2, "WR": 3, "FS": 2, "EL": 2, "PK": 2, "SOF": 2, "EOF": 1, "LAT": 1}
    with open(path) as log:
        for number, line in enumerate(log, 1):
            if line.startswith("TRACE "):
                words = line.split()
                kind = words[1]
                if kind not in counts or len(words) != 2 + counts[kind]:
                    fail("%s line %d: cannot read %r" % (path, number, line.strip()))
                try:
                    values = [int(w, 16) if kind == "EL" and i == 1 else int(w) for i, w in enumerate(words[2:])]
                except ValueError:
                    fail("%s line %d: cannot read %r" % (path, number, line.strip()))
                events.append((kind, values))
                continue
            match = re.match(r"workload: window frames \d+ to \d+, cycles (\d+) to (\d+)", line)
            if match:
                window = (int(match.group(1)), int(match.group(2)))
            match = re.match(r"FIGURE frame_interval_cycles ([0-9.]+)", line)
            if match:
                interval = float(match.group(1))
    if window is None or interval is None:
        fail("%s: the workload's window or frame interval is missing" % path)
    return events, window, interval


def main():
    if len(sys.argv) != 2:
        fail("usage: frame_loop_trace.py LOG")
    events, (t0, t1), interval = read_log(sys.argv[1])
    latency = None
    reads = {}                                  # tag -> the read now outstanding on it
    all_reads = []
    slot_reads = collections.defaultdict(list)  # slot -> data reads in issue order
    sgl_reads = 0
    data_reads = 0
    picks, sofs, eofs = [], [], []
    eligible_rise = collections.defaultdict(list)
    starts = collections.defaultdict(list)
    eligible_now = 0
    for kind, v in events:
        if kind == "LAT":
            latency = v[0]
        elif kind == "RD":
            cycle, tag, slot, sgl, length = v
            if slot < 0:
                fail("read on tag %d at cycle %d has no tag record" % (tag, cycle))
            read = {"rd": cycle, "slot": slot, "sgl": sgl, "bytes": length}
            reads[tag] = read
            all_reads.append(read)
            if t0 <= cycle + (latency or 0) < t1:
                if sgl:
                    sgl_reads += 1
                else:
                    data_reads += 1
            if not sgl:
                slot_reads[slot].append(read)
        elif kind == "CS":
            if v[1] not in reads:
                fail("completion on tag %d at cycle %d without a read" % (v[1], v[0]))
            reads[v[1]]["cs"] = v[0]
        elif kind == "CE":
            if v[1] not in reads or "cs" not in reads[v[1]]:
                fail("completion end on tag %d at cycle %d without its first beat" % (v[1], v[0]))
            reads[v[1]]["ce"] = v[0]
        elif kind == "EL":
            rise = v[1] & ~eligible_now
            eligible_now = v[1]
            slot = 0
            while rise:
                if rise & 1:
                    eligible_rise[slot].append(v[0])
                rise >>= 1
                slot += 1
        elif kind == "PK":
            picks.append(v)
        elif kind == "FS":
            starts[v[1]].append(v[0])
        elif kind == "SOF":
            sofs.append(v)
        elif kind == "EOF":
            eofs.append(v[0])
    if latency is None:
        fail("the host latency line is missing")
    frames = []
    for k in range(min(len(picks), len(sofs), len(eofs))):
        if eofs[k] <= sofs[k][0]:
            fail("frame %d: end of frame at %d is not after its header at %d" % (k, eofs[k], sofs[k][0]))
        frames.append({"pk": picks[k][0], "slot": picks[k][1], "sof": sofs[k][0], "xid": sofs[k][1],
                       "bytes": 32 * (eofs[k] - sofs[k][0]), "eof": eofs[k]})

    # reads to frames, per slot in order
    by_slot = collections.defaultdict(list)
    for f in frames:
        by_slot[f["slot"]].append(f)
    for slot, slot_frames in by_slot.items():
        queue = slot_reads[slot]
        i = 0
        for f in slot_frames:
            f["reads"] = []
            total = 0
            while i < len(queue) and total < f["bytes"]:
                f["reads"].append(queue[i])
                total += queue[i]["bytes"]
                i += 1
            if total != f["bytes"] and f["sof"] < t1:
                fail("slot %d frame at %d: reads add up to %d bytes, not %d" % (slot, f["sof"], total, f["bytes"]))

    # the slot's eligible rise before each pick, and whether the frame is the first of a new burst
    for slot, slot_frames in by_slot.items():
        rises = eligible_rise[slot]
        previous = -1
        for f in slot_frames:
            before = [c for c in rises if previous < c <= f["pk"]]
            if not before:
                fail("slot %d: no eligible rise before the pick at %d" % (slot, f["pk"]))
            f["el"] = before[-1]
            f["new_burst"] = any(previous < c <= f["pk"] for c in starts[slot])
            previous = f["pk"]

    loops = {False: collections.defaultdict(list), True: collections.defaultdict(list)}
    for slot, slot_frames in by_slot.items():
        for a, b in zip(slot_frames, slot_frames[1:]):
            if not (t0 <= a["sof"] and b["sof"] <= t1 and a["bytes"] == 2048 and b["bytes"] == 2048):
                continue
            last = max(b["reads"], key=lambda r: r["ce"])
            parts = {
                "issue": last["rd"] - a["sof"],
                "latency": latency,
                "host": last["cs"] - last["rd"] - latency,
                "beats": last["ce"] - last["cs"],
                "landing": b["el"] - last["ce"],
                "pick": b["pk"] - b["el"],
                "stream": b["sof"] - b["pk"],
            }
            if sum(parts.values()) != b["sof"] - a["sof"]:
                fail("slot %d loop at %d: parts do not add up" % (slot, b["sof"]))
            group = loops[b["new_burst"]]
            group["loop"].append(b["sof"] - a["sof"])
            group["reads"].append(len(b["reads"]))
            for name, value in parts.items():
                group[name].append(value)

    in_window = [f for f in frames if t0 <= f["sof"] < t1]
    idle = sum(max(0, frames[k]["sof"] - frames[k - 1]["eof"] - 1) for k in range(1, len(frames))
               if t0 <= frames[k]["sof"] < t1)
    all_waits = [r["cs"] - r["rd"] - latency for r in all_reads if "cs" in r and t0 <= r["cs"] < t1]
    if not all_waits:
        fail("no completion started inside the window")
    print("loop-trace: frame interval %.2f cycles, %d frames in the window of %d cycles" % (interval, len(in_window), t1 - t0))
    print("loop-trace: frame stream idle %.2f cycles a frame" % (idle / max(1, len(in_window))))
    print("loop-trace: host reads due in the window: %d data reads, %d SGL reads; mean host wait of all reads %.1f cycles"
          % (data_reads, sgl_reads, statistics.mean(all_waits)))
    for new_burst in (False, True):
        group = loops[new_burst]
        if not group["loop"]:
            fail("no %s loops in the window" % ("burst-change" if new_burst else "same-burst"))
        label = "new burst " if new_burst else "same burst"
        print("loop-trace: %s %4d loops, mean %.1f cycles (%.1f reads a frame): %s"
              % (label, len(group["loop"]), statistics.mean(group["loop"]), statistics.mean(group["reads"]),
                 ", ".join("%s %.1f" % (name, statistics.mean(group[name])) for name in PARTS)))
    every = loops[False]["loop"] + loops[True]["loop"]
    share = len(loops[True]["loop"]) / len(every)
    print("loop-trace: all %d loops, mean %.1f cycles, %.1f cycles a frame at 32 loops; %.1f%% of loops change burst"
          % (len(every), statistics.mean(every), statistics.mean(every) / 32, 100 * share))


if __name__ == "__main__":
    main()
