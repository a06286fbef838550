#!/usr/bin/env python3
import argparse
import sys


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Writes the eqcheck job of a netlist against its reference.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="the reference, relative to the job's folder")
    parser.add_argument("--netlist", required=True, help="the netlist copy, relative to the job's folder")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[], metavar="PORT=VALUE")
    parser.add_argument("--hints", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget-s", type=int, default=3600)
    arguments = parser.parse_args()

    boxes = arguments.reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - ['{arguments.reference}', '{boxes}']",
        f"  - ['{arguments.netlist}', '{boxes}']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(arguments.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clock)}",
    ]
    # Several clocks need the control rule off; crossings are then left to the crossing check.
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")
    if arguments.constant:
        held = ", ".join(entry.replace("=", ": ") for entry in arguments.constant)
        lines.append(f"constants: {{{held}}}")
    if arguments.hints:
        lines.append(f"hints: {quoted(arguments.hints)}")
    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget_s}",
        "report_json: 'report.json'",
    ]
    sys.stdout.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
