# usage: python3 scripts/check_route.py SUMMARY TIMING_SS.rpt TIMING_FF.rpt PENDING
# Fails on a router violation, an unrouted net or negative slack in the flow's own reports, unless a row of the
# pending list covers it, and when a report cannot be read.

import fnmatch
import sys


def read_pairs(path, keys):
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] in keys:
                values[words[0]] = float(words[1])
    missing = [key for key in keys if key not in values]
    if missing:
        sys.exit(f"check_route: {path} has no {', '.join(missing)}")
    return values


def pending_rows(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and not line.startswith("#"):
                rows.append((words[0], words[1].strip() if len(words) > 1 else ""))
    return rows


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: check_route.py SUMMARY TIMING_SS.rpt TIMING_FF.rpt PENDING")
    summary_path, setup_path, hold_path, pending_path = sys.argv[1:]
    summary = read_pairs(summary_path, ["router_violations", "wiring_faults", "unrouted_nets"])
    setup = read_pairs(setup_path, ["wns_ps", "tns_ps"])
    hold = read_pairs(hold_path, ["wns_ps", "tns_ps"])
    rows = pending_rows(pending_path)

    # Each miss with the row that would list it: routing misses under sign-off's items, and slack misses of the
    # flow's own reports under keys of their own, since sign-off times on an extraction of its own.
    misses = []
    if summary["router_violations"] > 0:
        misses.append(("hempstead_wde:routing:rules", f"{summary['router_violations']:.0f} router violations"))
    if summary["wiring_faults"] > 0 or summary["unrouted_nets"] > 0:
        misses.append(("hempstead_wde:routing:opens",
                       f"{summary['wiring_faults']:.0f} wiring faults, {summary['unrouted_nets']:.0f} unrouted nets"))
    if setup["wns_ps"] < 0:
        misses.append(("route_check:setup", f"setup WNS {setup['wns_ps']:.1f} ps at SS"))
    if hold["wns_ps"] < 0:
        misses.append(("route_check:hold", f"hold WNS {hold['wns_ps']:.1f} ps at FF"))

    failed = 0
    for key, figure in misses:
        cover = [row for row, _ in rows if fnmatch.fnmatchcase(key, row) or key.startswith(row + ":")]
        if cover:
            print(f"pending {figure} ({cover[0]})")
        else:
            print(f"FAIL {figure}: no pending row covers {key}")
            failed += 1
    if not misses:
        print("pass no router violation, no unrouted net, no negative slack")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
