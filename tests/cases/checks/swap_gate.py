#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "scripts"))
import check_netlist  # noqa: E402

PARTNERS = {"AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2", "XOR2": "XNOR2", "XNOR2": "XOR2"}
FOLLOWED = re.compile(r"^(BUF|INV|HB)")
OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN")


def driver(text, net):
    """Instance whose output pin drives a net."""
    for pin in OUTPUT_PINS:
        match = re.search(r"\.\s*" + pin + r"\s*\(\s*" + re.escape(net) + r"\s*\)", text)
        if not match:
            continue
        start = text.rfind(";", 0, match.start()) + 1
        instance = re.match(r"\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\(", text[start:])
        return check_netlist.plain(instance.group(2)), instance.group(1)
    raise ValueError(f"nothing drives {net}")


def main():
    parser = argparse.ArgumentParser(description="Copies a netlist with one gate of a register's input cone swapped.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--register", required=True, help="instance name, or its start before '$'")
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.netlist).read_text()
    names = [name for name in check_netlist.instances(text)
             if name == arguments.register or name.startswith(arguments.register + "$")]
    if len(names) != 1:
        print(f"{arguments.register} matches {len(names)} instances")
        return 1

    net = check_netlist.connection(text, names[0], "D")
    while True:
        name, master = driver(text, net)
        if not FOLLOWED.match(master):
            break
        net = check_netlist.connection(text, name, "A")

    function = re.match(r"^([A-Z]+2)(x.*)$", master)
    if not function or function.group(1) not in PARTNERS:
        print(f"{name} is a {master}, which has no partner of the same pins")
        return 1
    swapped = PARTNERS[function.group(1)] + function.group(2)
    start, end = check_netlist.instance_span(text, name)
    block = text[start:end].replace(master, swapped, 1)
    pathlib.Path(arguments.copy).write_text(text[:start] + block + text[end:])
    print(f"{name}: {master} became {swapped}, in the cone of {names[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
