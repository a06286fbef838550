#!/usr/bin/env python3
import argparse
import os
import re
import sys

import check_netlist

DIRECTION = re.compile(r"^(input|output|inout)\b")


# ports of an ANSI header, as (direction, name)
def header_ports(text, top):
    match = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not match:
        return None
    position = match.end()
    parameters = re.match(r"\s*#\s*\(", text[position:])
    if parameters:
        depth = 1
        position += parameters.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(text[position], 0)
            position += 1
    opening = text.index("(", position)
    closing = text.index(");", opening)
    header = re.sub(r"//[^\n]*", "", text[opening + 1:closing])

    found = []
    direction = None
    for item in header.split(","):
        item = " ".join(item.split())
        if not item:
            continue
        starts = DIRECTION.match(item)
        if starts:
            direction = starts.group(1)
        names = re.findall(r"[A-Za-z_][\w$]*", re.sub(r"\[[^\]]*\]", " ", item))
        if direction is None:
            return []
        found.append((direction, names[-1]))
    return found


def top_ports(paths, top):
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        if not re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M):
            continue
        found = header_ports(text, top)
        if found:
            return found, path
        module = check_netlist.modules(text)[top]
        return [(direction, name) for direction, name, _ in check_netlist.ports(module)], path
    raise ValueError(f"no file holds module {top}")


def fields(entries, what, count):
    result = []
    for entry in entries:
        values = entry.split(":")
        if len(values) != count:
            raise ValueError(f"{what} {entry}: expected {count} fields")
        result.append(values)
    return result


def write_bench(path, top, label, ports, clocks, resets, outputs, holds, reset_cycles, after_cycles):
    names = {name for _, name in ports}
    for name in list(clocks) + [reset[0] for reset in resets] + [output[0] for output in outputs] + list(holds):
        if name not in names:
            raise ValueError(f"{top} has no port {name}")

    slowest = max(clocks.values())
    reset_ns = reset_cycles * slowest
    end_ns = reset_ns + after_cycles * slowest

    connections = []
    for direction, name in ports:
        if name in clocks or name in {reset[0] for reset in resets} or name in {output[0] for output in outputs}:
            connections.append(f".{name} ({name})")
        elif name in holds:
            connections.append(f".{name} ('{holds[name]})")
        elif direction == "input":
            connections.append(f".{name} ('0)")
        else:
            connections.append(f".{name} ()")

    lines = ["`timescale 1ns/1ps", "module xreset_tb;", ""]
    for name in clocks:
        lines.append(f"  logic {name} = 1'b0;")
    for name, _, level in resets:
        lines.append(f"  logic {name} = 1'b{level};")
    for name, _ in outputs:
        lines.append(f"  wire {name};")
        lines.append(f"  int {name}_checked = 0;")
        lines.append(f"  int {name}_unknown = 0;")
        lines.append(f"  realtime {name}_first = 0.0;")
    lines += ["  logic checking = 1'b0;", "", f"  {top} dut (", "    " + ",\n    ".join(connections), "  );", ""]

    for name, period in clocks.items():
        lines.append(f"  always #({period / 2:.4f}) {name} = ~{name};")
    lines.append("")

    lines.append("  // every register starts unknown; each reset is released on a falling edge of its clock")
    lines.append("  initial begin")
    lines.append(f"    #({reset_ns:.4f});")
    lines.append("    fork")
    for name, clock, level in resets:
        lines.append(f"      begin @(negedge {clock}); {name} = 1'b{1 - int(level)}; end")
    lines.append("    join")
    lines.append("    checking = 1'b1;")
    lines.append(f"    #({end_ns - reset_ns:.4f});")
    lines.append("    checking = 1'b0;")
    lines.append("    report();")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")

    for name, clock in outputs:
        lines += [
            f"  always @(negedge {clock}) begin",
            "    if (checking) begin",
            f"      {name}_checked++;",
            f"      if ($isunknown({name})) begin",
            f"        if ({name}_unknown == 0) {name}_first = $realtime;",
            f"        {name}_unknown++;",
            "      end",
            "    end",
            "  end",
            "",
        ]

    lines.append("  task automatic report();")
    lines.append("    int failed = 0;")
    for name, clock in outputs:
        lines += [
            f"    if ({name}_unknown != 0 || {name}_checked == 0) begin",
            f"      $display(\"{name}: unknown in %0d of %0d cycles of {clock} after reset, first at %0.3f ns\",",
            f"               {name}_unknown, {name}_checked, {name}_first);",
            "      failed++;",
            "    end else begin",
            f"      $display(\"{name}: known in all %0d cycles of {clock} after reset\", {name}_checked);",
            "    end",
        ]
    lines += [
        "    if (failed != 0) begin",
        f"      $display(\"xreset {label}: %0d of {len(outputs)} outputs FAIL\", failed);",
        "      $error(\"xreset failed\");",
        "    end else begin",
        f"      $display(\"xreset {label}: {len(outputs)} of {len(outputs)} outputs pass\");",
        "    end",
        "  endtask",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Writes the testbench that resets a design from unknown.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", nargs="+", required=True, help="the design, then its models")
    parser.add_argument("--clock", nargs="+", required=True, metavar="PORT:PERIOD_NS")
    parser.add_argument("--reset", nargs="+", required=True, metavar="PORT:CLOCK:ASSERTED")
    parser.add_argument("--output", nargs="+", required=True, metavar="PORT:CLOCK")
    parser.add_argument("--hold", nargs="*", default=[], metavar="PORT=0|1")
    parser.add_argument("--reset-cycles", type=int, default=16, help="of the slowest clock")
    parser.add_argument("--after-cycles", type=int, default=32, help="of the slowest clock")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        clocks = {name: float(period) for name, period in fields(arguments.clock, "clock", 2)}
        resets = fields(arguments.reset, "reset", 3)
        outputs = fields(arguments.output, "output", 2)
        for name, clock, level in resets:
            if clock not in clocks or level not in ("0", "1"):
                raise ValueError(f"reset {name}: no clock {clock} or level {level}")
        for name, clock in outputs:
            if clock not in clocks:
                raise ValueError(f"output {name}: no clock {clock}")
        holds = dict(entry.split("=", 1) for entry in arguments.hold)
        if set(holds.values()) - {"0", "1"}:
            raise ValueError(f"a held port takes 0 or 1: {arguments.hold}")
        ports, source = top_ports(arguments.files, arguments.top)
        os.makedirs(arguments.out, exist_ok=True)
        bench = os.path.join(arguments.out, "xreset_tb.sv")
        label = f"{arguments.top} from {os.path.relpath(source)}"
        write_bench(bench, arguments.top, label, ports, clocks, resets, outputs, holds,
                    arguments.reset_cycles, arguments.after_cycles)
    except ValueError as error:
        print(f"FAIL: {error}")
        return 1

    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        for path in arguments.files + [bench]:
            handle.write(os.path.abspath(path) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
