#!/usr/bin/env python3
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "scripts"))
import check_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Copies a netlist with a chain of buffers ahead of one instance's clock pin.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--pin", default="clk")
    parser.add_argument("--buffers", type=int, default=12)
    parser.add_argument("--cell", default="BUFx2_ASAP7_75t_L")
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.netlist).read_text()
    clock = check_netlist.connection(text, arguments.instance, arguments.pin).strip()
    nets = [f"delayed_{arguments.pin}_{index}" for index in range(arguments.buffers)]
    lines = [f"  wire {net};" for net in nets]
    for index, net in enumerate(nets):
        source = nets[index - 1] if index else clock
        lines.append(f"  {arguments.cell} delay_{arguments.pin}_{index} (.A({source}), .Y({net}));")

    text = check_netlist.reconnect(text, arguments.instance, arguments.pin, nets[-1])
    start, _ = check_netlist.instance_span(text, arguments.instance)
    pathlib.Path(arguments.copy).write_text(text[:start] + "\n".join(lines) + "\n" + text[start:])
    print(f"{arguments.instance}/{arguments.pin}: {arguments.buffers} {arguments.cell} after {clock}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
