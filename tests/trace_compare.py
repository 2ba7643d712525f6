#!/usr/bin/env python3
"""Port traces of the ECO revision against the base revision's, run by run.

Both harnesses run every bench run of design.json with the reference commit's
testbench. The base run must reproduce its recorded trace. The first cycle in
which the ECO run differs is explained when the interlock rule predicts it: an
accepted preempt in cycle p with a partial interlocked primitive at the walk
front and the held latch clear, so that rast_halt stays low in p+3 and the
group of p+1 passes by the rule. Any other difference, or a predicted one
that does not appear, fails.
"""

import argparse
import gzip
import json
import os
import subprocess
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from port_trace import TraceError, digest, read_cycles, top_ports  # noqa: E402


# Ports that the halt decides in cycle p+3.
HALT_PORTS = {"rast_halt", "rast_prim_valid", "rast_prim_data", "rast_prim_tag", "rast_prim_resume",
              "rast_resume_data", "disp_quad_data", "rast_credit"}


def number(value):
    return int(value, 2) if value and set(value) <= {"0", "1"} else 0


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def lanes_of(quads):
    """Valid lanes from lane 0 on: (last, interlock, x, y, coverage, raw)."""
    lanes = []
    for i in range(4):
        lane = field(quads, 50 * i, 50)
        if not lane & 1:
            break
        lanes.append((field(lane, 1, 1), field(lane, 2, 1), field(lane, 11, 12), field(lane, 23, 12),
                      field(lane, 35, 4), lane))
    return lanes


def tile(x, y):
    return (y >> 2, x >> 2)


def predict(base, ports, end):
    """Preempts up to cycle end whose halt the interlock rule changes.

    Returns (p, front tile) pairs: the walk front after the groups up to p holds
    a partial interlocked primitive and the held latch is clear.
    """
    at = {name: i for i, name in enumerate(ports)}
    front = None            # (partial, interlock, tile) of the last passed lane
    restored = False        # latch set by a restore, cleared by a passed group
    preempt = None
    command = None
    halt_before = "1"
    beats = []
    found = []
    for k in range(min(end + 1, len(base))):
        v = base[k]
        halt = v[at["rast_halt"]]
        if v[at["core_rst_n"]] != "1":
            front, restored, preempt, command, beats = None, False, None, None, []
            halt_before = "1"
            continue

        # entry into RUN or RESUME
        if halt_before == "1" and halt == "0":
            front, restored = None, False
            if command == 2 and beats:
                header = number(beats[0])
                q = field(header, 24, 8)
                if field(header, 40, 1) and len(beats) > 1 + 4 * q:
                    entry = number(beats[1 + 4 * q])
                    front = (1, field(entry, 9, 1), tile(field(entry, 10, 12), field(entry, 22, 12)))
                restored = True
        halt_before = halt

        # a group passes in RUN, RESUME and up to cycle p
        lanes = lanes_of(number(v[at["rast_quad_data"]]))
        if lanes and halt == "0" and not (preempt is not None and preempt < k <= preempt + 2):
            last, interlock, x, y = lanes[-1][:4]
            front = (not last, interlock, tile(x, y))
            restored = False

        if v[at["hub_rx_tvalid"]] == "1" and v[at["hub_rx_tready"]] == "1":
            beats.append(v[at["hub_rx_tdata"]])

        if v[at["fe_cmd_valid"]] == "1" and v[at["fe_cmd_ready"]] == "1":
            command = number(v[at["fe_cmd"]])
            if command == 2:
                beats = []
            if command == 1 and halt == "0":
                preempt = k
                if front and front[0] and front[1] and not restored:
                    found.append((k, front[2]))
    return found


def expected_lanes(base, at, p, front_tile):
    """disp_quad_data and rast_credit of the ECO revision in p+3."""
    v = base[p + 1]
    lanes = lanes_of(number(v[at["rast_quad_data"]]))
    passing = 0
    if lanes and tile(lanes[0][2], lanes[0][3]) == front_tile:
        for i, lane in enumerate(lanes):
            passing = i + 1
            if lane[0]:
                break
    disp = 0
    reached = False
    for i in range(passing):
        if lanes[i][4]:
            disp |= lanes[i][5] << (50 * i)
            reached = True
    credit = number(v[at["disp_credit"]]) + (1 if lanes and not reached else 0)
    return disp, credit


def classify(name, base, eco, ports, recorded):
    at = {port: i for i, port in enumerate(ports)}
    row = {"run": name, "cycles": len(base), "eco_cycles": len(eco)}

    digests = [digest(values) for values in base]
    if digests != recorded:
        bad = next((k for k, (a, b) in enumerate(zip(digests, recorded)) if a != b), min(len(digests), len(recorded)))
        row.update(result="base differs from its recorded trace at cycle %d" % bad, explained=False)
        return row

    first = next((k for k, (a, b) in enumerate(zip(base, eco)) if a != b), None)
    if first is None and len(base) != len(eco):
        first = min(len(base), len(eco))
    predicted = predict(base, ports, len(base) if first is None else first)

    if first is None:
        if predicted:
            row.update(result="identical, but the rule changes the halt of the preempt in cycle %d" % predicted[0][0],
                       explained=False)
        else:
            row.update(result="identical", explained=True)
        return row

    if first >= min(len(base), len(eco)):
        row.update(result="ends early at cycle %d" % first, ports="", explained=False)
        return row
    differing = [port for port in ports if base[first][at[port]] != eco[first][at[port]]]
    row.update(first=first, ports=" ".join(differing))
    if not predicted or first != predicted[0][0] + 3:
        where = "no preempt with a partial interlocked primitive" if not predicted else \
            "the rule first acts in cycle %d" % (predicted[0][0] + 3)
        row.update(result="unexplained (%s)" % where, explained=False)
        return row

    p, front_tile = predicted[0]
    disp, credit = expected_lanes(base, at, p, front_tile)
    problems = []
    if base[first][at["rast_halt"]] != "1" or eco[first][at["rast_halt"]] != "0":
        problems.append("rast_halt does not stay low")
    if set(differing) - HALT_PORTS:
        problems.append("other ports differ")
    if number(eco[first][at["disp_quad_data"]]) != disp:
        problems.append("the lanes of p+1 do not follow the rule")
    if number(eco[first][at["rast_credit"]]) != credit:
        problems.append("rast_credit does not follow the lanes")
    if problems:
        row.update(result="unexplained (%s)" % ", ".join(problems), explained=False)
    else:
        row.update(result="explained", preempt=p, explained=True)
    return row


def run_sim(sim, plusargs, vcd, log, period):
    # The simulator stops at the testbench's first $error unless told to go on.
    command = [sim, "+verilator+error+limit+1000"] + plusargs.split() + ["+period_ns=%s" % period, "+vcd=%s" % vcd]
    with open(log, "w") as out:
        subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, check=False)
    with open(log) as text:
        lines = [line.strip() for line in text if not line.startswith("- ")]
    return bool(lines) and lines[-1] == "BENCH PASS"


def compare_run(job):
    args, plusargs, period, ports = job
    name = plusargs.replace("+", "").replace(" ", "_").replace("=", "-")
    out = os.path.join(args.out, name)
    os.makedirs(out, exist_ok=True)
    passed = {}
    cycles = {}
    for side, sim in (("base", args.base_sim), ("eco", args.eco_sim)):
        vcd = os.path.join(out, side + ".vcd")
        passed[side] = run_sim(sim, plusargs, vcd, os.path.join(out, side + ".log"), period)
        cycles[side] = read_cycles(vcd, args.scope, ports, args.clock)
        os.remove(vcd)
    with gzip.open(os.path.join(args.traces, name + ".trace.gz"), "rt") as trace:
        recorded = [line.strip() for line in trace if not line.startswith("#")]
    row = classify(name, cycles["base"], cycles["eco"], ports, recorded)
    if not passed["base"]:
        row.update(result="the base run did not pass", explained=False)
    return row


def write_report(path, rows, args):
    table = [("run", "cycles", "preempt", "first difference", "ports", "result")]
    for r in rows:
        table.append((r["run"], str(r["cycles"]), str(r.get("preempt", "")), str(r.get("first", "")),
                      r.get("ports", ""), r["result"]))
    widths = [max(len(line[i]) for line in table) for i in range(len(table[0]))]
    rule = "  ".join("=" * w for w in widths)
    lines = ["ECO port traces", "===============", ""]
    lines += wrap("This report is generated by tests/trace_compare.py, by make eco-traces under the build folder "
                  "and by make eco-traces-doc into doc/.")
    lines.append("")
    lines += wrap("The bench runs of design.json were run with the testbench of the reference commit %s on the "
                  "RTL of %s and on the same RTL with eco/rtl.patch of %s. Each base run reproduced its "
                  "recorded trace in tests/cases/traces before it was compared. A cycle is a rising edge of "
                  "core_clk, counted from 0 as in port_trace.py, and a run is compared up to the first cycle in "
                  "which any port differs." % (args.reference[:7], args.rtl_commit, args.patch_commit))
    lines.append("")
    lines += wrap("A difference is explained when it starts in cycle p+3 of a preempt (cycle p) whose walk front "
                  "holds a partial interlocked primitive with the held latch clear, with rast_halt still low in "
                  "the ECO run and the lanes and credit of the group of p+1 as the rule passes them. The "
                  "testbench of the reference commit predicts the base halt and fails an ECO run there, so each "
                  "ECO run was let go on for 20 ns past its first failure and compared up to its first "
                  "difference only.")
    lines.append("")
    lines.append(rule)
    for i, line in enumerate(table):
        lines.append("  ".join(cell.ljust(widths[k]) for k, cell in enumerate(line)).rstrip())
        if i == 0:
            lines.append(rule)
    lines.append(rule)
    lines.append("")
    identical = sum(1 for r in rows if r["result"] == "identical")
    explained = sum(1 for r in rows if r["explained"] and r["result"] != "identical")
    failed = len(rows) - identical - explained
    lines += wrap("%d runs identical, %d differing as the interlock rule explains, %d not explained. Generated "
                  "by tests/trace_compare.py (make eco-traces)." % (identical, explained, failed))
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def wrap(text, width=78):
    lines = []
    line = ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = word if not line else line + " " + word
    if line:
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-sim", required=True)
    parser.add_argument("--eco-sim", required=True)
    parser.add_argument("--rtl-commit", default="the work tree")
    parser.add_argument("--patch-commit", default="the work tree")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--traces", default="tests/cases/traces")
    parser.add_argument("--rtl", default="rtl/rpc_top.sv")
    parser.add_argument("--scope", default="tb.dut")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    with open(os.path.join(args.traces, "REFERENCE")) as ref:
        args.reference = ref.read().split()[1]
    design = json.load(open(args.design))
    period = design["clocks"][0]["period_ns"]
    ports = top_ports(args.rtl)
    jobs = [(args, plusargs, period, ports) for plusargs in design["bench"]["plusargs"]]
    try:
        with Pool(args.jobs) as pool:
            rows = pool.map(compare_run, jobs)
    except TraceError as error:
        print("ECO TRACES FAIL: %s" % error)
        return 1

    for r in rows:
        where = "" if "first" not in r else " at cycle %d (%s)" % (r["first"], r["ports"])
        if "preempt" in r:
            where += ", preempt in cycle %d" % r["preempt"]
        print("%s: %s%s" % (r["run"], r["result"], where))
    if args.report:
        write_report(args.report, rows, args)
    bad = [r["run"] for r in rows if not r["explained"]]
    if bad:
        print("ECO TRACES FAIL: %s" % " ".join(bad))
        return 1
    print("ECO TRACES PASS: %d runs" % len(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
