#!/usr/bin/env python3
import argparse
import json
import re
import sys

# Findings of the reference that make its x values don't-cares
X_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def quote(name):
    return "'" + name + "'"


def yaml_list(items):
    return "[" + ", ".join(quote(item) for item in items) + "]"


def strip_ports(text, ports):
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("the netlist has no port " + " ".join(missing))
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # The removed outputs stay as nets, still driven by their buffers
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", text, count=1, flags=re.M)
        if count != 1:
            sys.exit("no output declaration of " + port)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--netlist-copy", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--job", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    if not clocks:
        sys.exit("design.json lists no clock")

    with open(args.netlist) as source:
        text = source.read()
    with open(args.netlist_copy, "w") as copy:
        copy.write(strip_ports(text, args.remove_port))

    kinds = set()
    with open(args.findings) as findings:
        for line in findings:
            if line.strip():
                kinds.add(line.split()[0])
    if "stop" in kinds:
        sys.exit("the reference was not written")

    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=") for item in args.constant))
    boxes = args.reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - {yaml_list([args.reference, boxes])}",
        f"  - {yaml_list([args.netlist_copy, boxes])}",
        f"verilog_design1_top: {top}",
        f"verilog_design2_top: {top}",
        f"liberty_files: {yaml_list(args.lib)}",
        "mode: replace",
        f"golden_x: {'dont_care' if kinds & X_KINDS else 'free'}",
        "coarse_cells: true",
        f"clock: {yaml_list(clocks)}",
        # Several clocks: the pulse and crossing guards cannot hold
        "control_rule: off",
        f"constants: {{{constants}}}",
        f"hints: [{quote(args.hints)}]",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(args.job, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
