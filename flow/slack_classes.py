#!/usr/bin/env python3
import argparse
import fnmatch
import sys

# PATH CLASSES

# The first class whose test holds names the path. Loop registers are those of flow/settings.tcl.
LOOP = ["u_quad_port.*", "u_halt_unit.*", "u_scoreboard.front_*", "u_scoreboard.head_q*",
        "u_scoreboard.head_ptr_q*", "u_scoreboard.total_q*"]
SRAMS = ["u_prim_queue.g_ram*", "u_save_restore.g_ram*", "u_save_restore.u_stage*", "*u_ram/*", "*u_ram"]
CLASSES = [
    ("ring", "ring domain"),
    ("crossing", "crossings between the clocks"),
    ("loop", "decision loop"),
    ("sram", "queue and staging SRAM reads and writes"),
    ("dispatch", "dispatch lane"),
    ("hub", "hub ports"),
    ("port", "other port paths"),
    ("scoreboard", "retire-tag broadcast into the scoreboard"),
    ("other", "other internal paths"),
]


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, p) for p in patterns)


def ring_side(name):
    return name.startswith("u_ring_node.") or name.startswith("ring_")


def classify(end, start):
    end_cell, start_cell = instance(end), instance(start)
    if ring_side(end_cell) and ring_side(start_cell):
        return "ring"
    if ring_side(end_cell) or start_cell.startswith("u_ring_node.") or ".u_req_sync." in end_cell:
        return "crossing"
    if matches(end_cell, LOOP) and matches(start_cell, LOOP):
        return "loop"
    if matches(end_cell, SRAMS) or matches(start_cell, SRAMS) or "fake" in end or "fake" in start:
        return "sram"
    if end_cell.startswith("u_dispatch_port.") or end.startswith("disp_") or start.startswith("disp_"):
        return "dispatch"
    if end.startswith("hub_") or start.startswith("hub_"):
        return "hub"
    if "/" not in end or "/" not in start:
        return "port"
    if end_cell.startswith("u_scoreboard.") or start_cell.startswith("u_retire_port."):
        return "scoreboard"
    return "other"


# READING

def read(path, delay):
    checks = ("setup", "output setup") if delay == "max" else ("hold", "output hold")
    rows = []
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != delay or fields[2] not in checks:
                continue
            if len(fields) < 7:
                sys.exit("slack_classes: a short slack row in %s: %s" % (path, line.strip()))
            rows.append((float(fields[4]) * 1000.0, fields[5], fields[6]))
    if not rows:
        sys.exit("slack_classes: no %s rows in %s" % (checks[0], path))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv", help="timing/MODE/CORNER/sta.tsv of a sign-off run")
    parser.add_argument("--hold", action="store_true", help="hold endpoints in place of setup")
    parser.add_argument("--worst", type=int, default=3, help="worst paths to print for each class")
    args = parser.parse_args()

    rows = read(args.tsv, "min" if args.hold else "max")
    summary = {key: [] for key, _ in CLASSES}
    for slack, end, start in rows:
        summary[classify(end, start)].append((slack, end, start))

    print("%-42s %9s %9s %7s %9s" % ("class", "endpoints", "worst ps", "failing", "TNS ps"))
    for key, title in CLASSES:
        paths = sorted(summary[key])
        if not paths:
            print("%-42s %9d %9s %7s %9s" % (title, 0, "--", "--", "--"))
            continue
        failing = [p for p in paths if p[0] < 0]
        print("%-42s %9d %9.1f %7d %9.1f" % (title, len(paths), paths[0][0], len(failing),
                                            sum(p[0] for p in failing)))
    print()
    for key, title in CLASSES:
        for slack, end, start in sorted(summary[key])[:args.worst]:
            print("%-10s %8.1f  %s -> %s" % (key, slack, start, end))


if __name__ == "__main__":
    main()
