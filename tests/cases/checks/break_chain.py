#!/usr/bin/env python3
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "scripts"))
import check_netlist  # noqa: E402
import check_scan  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Copies a netlist with one scan flop left out of its chain.")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="the stitch report")
    parser.add_argument("copy")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=500)
    arguments = parser.parse_args()

    names = check_scan.read_chains(arguments.chains)[arguments.chain]["names"]
    skipped, following = names[arguments.position], names[arguments.position + 1]
    text = pathlib.Path(arguments.netlist).read_text()
    before = check_netlist.connection(text, skipped, "SI")
    text = check_netlist.reconnect(text, following, "SI", before)
    pathlib.Path(arguments.copy).write_text(text)
    print(f"chain {arguments.chain}: {following} takes SI from {before}, ahead of {skipped}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
