import argparse
import pathlib
import re
import shutil


def strip_scan_outputs(text):
    """Turn the scan_out port of the top into an inner wire."""
    text = re.sub(r"(module\s+\w+\s*\()([^;]*?)\);", lambda m: m.group(1) + re.sub(r",?\s*scan_out\b", "", m.group(2)) + ");", text, count=1, flags=re.S)
    return re.sub(r"^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--findings", required=True)
    parser.add_argument("--reset", action="append", default=[], help="NAME=LEVEL, held while the reset lasts")
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    inputs = work / "in"
    netlist = strip_scan_outputs(pathlib.Path(args.netlist).read_text())
    if re.search(r"^\s*output\b[^;]*\bscan_out\b", netlist, flags=re.M):
        raise SystemExit("eqcheck_job: scan_out is still an output of the netlist copy")
    (inputs / "netlist.v").write_text(netlist)
    stages = inputs / "stages"
    shutil.copytree(pathlib.Path(args.stages).resolve(), stages)

    libs = ", ".join(f"'{pathlib.Path(lib).resolve()}'" for lib in args.lib)
    resets = ", ".join(f"{name}: {level}" for name, level in (item.split("=") for item in args.reset))

    # The RTL leaves x where a read can pass the end of an array of 54 slots; such a value may be
    # anything in the netlist, as in simulation, so an x of the reference is taken as don't care.
    kinds = {line.split()[0] for line in pathlib.Path(args.findings).read_text().splitlines() if line.strip()}
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"
    job = f"""input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libs}]
mode: replace
golden_x: {golden_x}
coarse_cells: true
clock: ['core_clk', 'ring_clk']
control_rule: off
constants: {{scan_en: 0}}
reset: {{{resets}}}
reset_cycles: {args.reset_cycles}
hints: ['in/stages']
budget_wall_s: {args.wall}
threads: {args.threads}
report_json: report.json
"""
    (work / "job.yaml").write_text(job)


if __name__ == "__main__":
    main()
