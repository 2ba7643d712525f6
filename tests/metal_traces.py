#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import subprocess
import sys
from multiprocessing import Pool

from port_trace import TraceError, digest, read_cycles, top_ports

ID = 0x00
COUNTERS = (0x04, 0x05, 0x06, 0x07)


def run_sim(sim, plusargs, vcd, log, period):
    command = [sim, "+verilator+error+limit+100000"] + plusargs.split() + ["+period_ns=%s" % period, "+vcd=%s" % vcd]
    with open(log, "w") as out:
        subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, check=False)
    with open(log) as text:
        lines = [line.strip() for line in text if not line.startswith("- ")]
    ended = any(line.startswith("core cycles ") for line in lines)
    return ended, bool(lines) and lines[-1] == "BENCH PASS"


def explain(start, metal, ports):
    """Why one cycle differs, or None: only ring_out_data may differ, in a response to a read of ID or of an
    error counter, with kind, hop and address equal, and ID reading 5250 against 5251. The port holds a
    word after ring_out_valid falls, so the word is judged whatever the valid."""
    differing = [ports[i] for i in range(len(ports)) if start[i] != metal[i]]
    if differing != ["ring_out_data"]:
        return None
    try:
        old = int(start[ports.index("ring_out_data")], 2)
        new = int(metal[ports.index("ring_out_data")], 2)
    except ValueError:
        return None
    if old >> 16 != new >> 16 or old >> 30 != 2:
        return None
    address = (old >> 16) & 0xFF
    if address == ID and (old & 0xFFFF, new & 0xFFFF) == (0x5250, 0x5251):
        return "ID"
    if address in COUNTERS:
        return "ERR_%s" % ("TAG", "WALK", "STREAM", "CMD")[address - 4]
    return None


def compare_run(job):
    args, plusargs, period, ports = job
    name = plusargs.replace("+", "").replace(" ", "_").replace("=", "-")
    out = os.path.join(args.out, name)
    os.makedirs(out, exist_ok=True)
    row = {"run": name}
    cycles = {}
    for side, sim in (("start", args.start_sim), ("metal", args.metal_sim)):
        vcd = os.path.join(out, side + ".vcd")
        ended, passed = run_sim(sim, plusargs, vcd, os.path.join(out, side + ".log"), period)
        if not ended:
            row.update(result="the %s run did not reach the end of its test" % side, explained=False)
            return row
        row[side + "_passed"] = passed
        cycles[side] = read_cycles(vcd, args.scope, ports, args.clock)
        os.remove(vcd)
    start, metal = cycles["start"], cycles["metal"]
    row["cycles"] = len(start)
    if args.traces:
        with gzip.open(os.path.join(args.traces, name + ".trace.gz"), "rt") as trace:
            recorded = [line.strip() for line in trace if not line.startswith("#")]
        if [digest(values) for values in start] != recorded or not row["start_passed"]:
            row.update(result="the start run left its recorded trace", explained=False)
            return row
    if len(start) != len(metal):
        row.update(result="%d cycles against %d" % (len(start), len(metal)), explained=False)
        return row
    # Responses are counted once, though the port holds each word for several core cycles.
    counts = {}
    last = None
    for cycle, (old, new) in enumerate(zip(start, metal)):
        if old == new:
            last = None
            continue
        reason = explain(old, new, ports)
        if reason is None:
            differing = ",".join(ports[i] for i in range(len(ports)) if old[i] != new[i])
            row.update(result="unexplained difference at cycle %d (%s)" % (cycle, differing), explained=False)
            return row
        word = new[ports.index("ring_out_data")]
        if word != last:
            counts[reason] = counts.get(reason, 0) + 1
        last = word
    row["counts"] = counts
    row.update(result="identical" if not counts else "differing as the rule explains", explained=True)
    return row


def main():
    parser = argparse.ArgumentParser(description="Port traces of a metal revision against its start, cycle by cycle.")
    parser.add_argument("--start-sim", required=True)
    parser.add_argument("--metal-sim", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--traces", help="recorded traces that the start's runs must reproduce")
    parser.add_argument("--rtl", default="rtl/rpc_top.sv")
    parser.add_argument("--scope", default="tb.dut")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    design = json.load(open(args.design))
    period = design["clocks"][0]["period_ns"]
    ports = top_ports(args.rtl)
    jobs = [(args, plusargs, period, ports) for plusargs in design["bench"]["plusargs"]]
    try:
        with Pool(args.jobs) as pool:
            rows = pool.map(compare_run, jobs)
    except TraceError as error:
        print("METAL TRACES FAIL: %s" % error)
        return 1
    for row in rows:
        counts = ", ".join("%s %d" % item for item in sorted(row.get("counts", {}).items()))
        print("%s: %s over %s cycles%s" % (row["run"], row["result"], row.get("cycles", "?"),
                                           " (%s)" % counts if counts else ""))
    failed = sum(1 for row in rows if not row["explained"])
    print("metal traces: %d runs, %d not explained" % (len(rows), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
