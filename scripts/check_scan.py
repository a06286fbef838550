#!/usr/bin/env python3
import argparse
import os
import re
import sys

import check_netlist

SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^D[HL]L")
PATTERN_HEAD = "00110101"


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain" and len(fields) == 3 and not line.startswith(" "):
                if int(fields[1]) != len(chains):
                    raise ValueError(f"{path}: chain {fields[1]} out of order")
                chains.append({"declared": int(fields[2]), "names": []})
            else:
                chains[-1]["names"].append(check_netlist.plain(line))
    for index, chain in enumerate(chains):
        if chain["declared"] != len(chain["names"]):
            raise ValueError(f"{path}: chain {index} declares {chain['declared']} entries "
                             f"and lists {len(chain['names'])}")
    return chains


def chain_lengths(top, netlists, report, block_reports):
    cells = check_netlist.instances(netlists[top])
    blocks = {}
    for module, path in block_reports.items():
        if module not in netlists:
            raise ValueError(f"no netlist holds module {module}")
        blocks[module] = chain_lengths(module, netlists, path, {})
        if len(blocks[module]) != len(read_chains(report)):
            raise ValueError(f"{module} has {len(blocks[module])} chains and {top} has {len(read_chains(report))}")

    chains = read_chains(report)
    lengths = []
    listed = 0
    for index, chain in enumerate(chains):
        length = 0
        for name in chain["names"]:
            master = cells.get(name)
            if master is None:
                raise ValueError(f"chain {index}: {name} is not an instance of {top}")
            if SCAN_FLOP.match(master):
                length += 1
                listed += 1
            elif LATCH.match(master):
                continue
            elif master in blocks:
                length += blocks[master][index]
            else:
                raise ValueError(f"chain {index}: {name} is a {master}, which has no chain")
        lengths.append(length)

    flops = sum(1 for master in cells.values() if SCAN_FLOP.match(master))
    if flops != listed:
        raise ValueError(f"{top} holds {flops} scan flops and its chains list {listed}")
    return lengths


# flops and lockup latches of each chain, those inside the blocks included
def chain_makeup(top, netlists, report, block_reports):
    cells = check_netlist.instances(netlists[top])
    blocks = {module: chain_makeup(module, netlists, path, {}) for module, path in block_reports.items()}
    makeup = []
    for index, chain in enumerate(read_chains(report)):
        entry = {"flops": 0, "latches": 0, "blocks": {}}
        for name in chain["names"]:
            master = cells.get(name, "")
            if SCAN_FLOP.match(master):
                entry["flops"] += 1
            elif LATCH.match(master):
                entry["latches"] += 1
            elif master in blocks:
                inner = blocks[master][index]
                entry["flops"] += inner["flops"]
                entry["latches"] += inner["latches"]
                instances, flops = entry["blocks"].get(master, (0, 0))
                entry["blocks"][master] = (instances + 1, flops + inner["flops"])
        makeup.append(entry)
    return makeup


def length_report(top, makeup, period_ns):
    lines = []
    for index, entry in enumerate(makeup):
        parts = [f"{flops} in {instances} {module}" for module, (instances, flops) in entry["blocks"].items()]
        own = entry["flops"] - sum(flops for _, flops in entry["blocks"].values())
        split = f" ({', '.join(parts + [f'{own} in {top}'])})" if parts else ""
        latches = entry["latches"]
        lines.append(f"scan length chain {index}: {entry['flops']} flops{split}, "
                     f"{latches} latch{'' if latches == 1 else 'es'}")
    longest = max(range(len(makeup)), key=lambda index: makeup[index]["flops"])
    cycles = makeup[longest]["flops"]
    lines.append(f"scan length: {len(makeup)} chains of {min(entry['flops'] for entry in makeup)} to {cycles} flops; "
                 f"the longest, chain {longest}, shifts in {cycles * period_ns / 1000:.2f} us at "
                 f"{1000 / period_ns:g} MHz ({cycles} cycles)")
    return lines


def write_bench(path, top, top_ports, lengths, clocks, holds, period_ns, margin):
    chains = len(lengths)
    cycles = max(lengths) + margin
    connections = []
    for direction, name, _ in top_ports:
        if name in clocks:
            connections.append(f".{name} (shift_clk)")
        elif name == "scan_in":
            connections.append(f".{name} (scan_in)")
        elif name == "scan_out":
            connections.append(f".{name} (scan_out)")
        elif name in holds:
            connections.append(f".{name} ('{holds[name]})")
        elif direction == "input":
            connections.append(f".{name} ('0)")
        else:
            connections.append(f".{name} ()")
    pins = ",\n    ".join(connections)
    length_list = ", ".join(str(length) for length in lengths)
    head = ", ".join(f"1'b{bit}" for bit in PATTERN_HEAD)

    bench = f"""`timescale 1ns/1ps
module scan_tb;

  localparam int CHAINS = {chains};
  localparam int LENGTH [CHAINS] = '{{{length_list}}};
  localparam int CYCLES = {cycles};
  localparam int HEAD = {len(PATTERN_HEAD)};
  localparam logic HEAD_BITS [HEAD] = '{{{head}}};

  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic pattern [CHAINS][CYCLES];
  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int first_wrong [CHAINS];

  {top} dut (
    {pins}
  );

  always #({period_ns / 2}) shift_clk = ~shift_clk;

  // a fixed head with both polarities, then a 16-bit LFSR seeded by the chain; after edge n
  // the last flop of a chain of L holds bit n-L, inverted when L is odd
  initial begin
    int failed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hace1 ^ 16'(chain * 16'h1f35);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < HEAD) begin
          pattern[chain][cycle] = HEAD_BITS[(cycle + chain) % HEAD];
        end else begin
          pattern[chain][cycle] = lfsr[0];
          lfsr = {{lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]}};
        end
      end
      compared[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      first_wrong[chain] = -1;
      scan_in[chain] = pattern[chain][0];
    end

    for (int edge_count = 1; edge_count <= CYCLES; edge_count++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= LENGTH[chain]) begin
          logic expected;
          expected = pattern[chain][edge_count - LENGTH[chain]] ^ LENGTH[chain][0];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            if (first_wrong[chain] < 0) first_wrong[chain] = edge_count;
          end else if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) first_wrong[chain] = edge_count;
          end
        end
        if (edge_count < CYCLES)
          scan_in[chain] = pattern[chain][edge_count];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d wrong, %0d unknown%s",
               chain, LENGTH[chain], LENGTH[chain][0] ? "inverting" : "not inverting",
               compared[chain], wrong[chain], unknown[chain],
               first_wrong[chain] < 0 ? "" : $sformatf(", first at edge %0d", first_wrong[chain]));
      if (wrong[chain] != 0 || unknown[chain] != 0 || compared[chain] == 0)
        failed++;
    end
    if (failed != 0) begin
      $display("scan shift: %0d of %0d chains FAIL", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("scan shift: %0d of %0d chains pass", CHAINS, CHAINS);
    end
    $finish;
  end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(bench)
    return cycles


def main():
    parser = argparse.ArgumentParser(description="Writes the scan shift testbench of a final netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--chains", required=True, help="the stitch report of the top")
    parser.add_argument("--block-chains", nargs="*", default=[], metavar="MODULE=REPORT",
                        help="stitch reports of blocks that the top's chains pass through")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--clock", nargs="+", default=["clk"], help="ports driven by the shift clock")
    parser.add_argument("--hold", nargs="*", default=[], metavar="PORT=0|1")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlists = check_netlist.read(arguments.netlist)
    if arguments.top not in netlists:
        print(f"FAIL: no netlist holds module {arguments.top}")
        return 1
    holds = dict(entry.split("=", 1) for entry in arguments.hold)
    if set(holds.values()) - {"0", "1"}:
        print(f"FAIL: a held port takes 0 or 1: {arguments.hold}")
        return 1
    block_reports = dict(entry.split("=", 1) for entry in arguments.block_chains)
    top_ports = check_netlist.ports(netlists[arguments.top])
    widths = {name: width for _, name, width in top_ports}
    for name in list(holds) + arguments.clock:
        if name not in widths:
            print(f"FAIL: {arguments.top} has no port {name}")
            return 1

    os.makedirs(arguments.out, exist_ok=True)
    try:
        lengths = chain_lengths(arguments.top, netlists, arguments.chains, block_reports)
        if widths.get("scan_in") != len(lengths) or widths.get("scan_out") != len(lengths):
            raise ValueError(f"{len(lengths)} chains, but scan_in has {widths.get('scan_in')} bits "
                             f"and scan_out {widths.get('scan_out')}")
    except ValueError as error:
        print(f"FAIL: {error}")
        return 1

    bench = os.path.join(arguments.out, "scan_tb.sv")
    cycles = write_bench(bench, arguments.top, top_ports, lengths, set(arguments.clock), holds,
                         arguments.period_ns, arguments.margin)
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        for path in arguments.models + arguments.netlist + [bench]:
            handle.write(os.path.abspath(path) + "\n")
    print(f"{arguments.top}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{cycles} shift cycles")

    # a lockup latch adds no shift cycle
    lines = length_report(arguments.top, chain_makeup(arguments.top, netlists, arguments.chains, block_reports),
                          arguments.period_ns)
    with open(os.path.join(arguments.out, "lengths.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
