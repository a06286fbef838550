#!/usr/bin/env python3
import argparse
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)


# names as the netlist or a Tcl report writes them, without escapes
def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


def modules(text):
    found = {}
    starts = list(MODULE.finditer(text))
    for number, match in enumerate(starts):
        end = text.find("endmodule", match.end())
        if end < 0:
            raise ValueError(f"module {match.group(1)} has no endmodule")
        found[match.group(1)] = text[match.start():end + len("endmodule")]
        if number + 1 < len(starts) and starts[number + 1].start() < end:
            raise ValueError(f"module {match.group(1)} holds another module")
    return found


def ports(module_text):
    result = []
    for match in DECLARATION.finditer(module_text):
        direction, msb, lsb, names = match.groups()
        width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
        for name in names.split(","):
            result.append((direction, plain(name), width))
    return result


def instances(module_text):
    result = {}
    for match in INSTANCE.finditer(module_text):
        master, name = match.groups()
        if master in KEYWORDS:
            continue
        result[plain(name)] = master
    return result


def read(paths):
    found = {}
    for path in paths:
        with open(path) as handle:
            found.update(modules(handle.read()))
    return found


def remove_output(text, port):
    header = re.compile(r"(module\s+[\w$]+\s*\()([^;]*?)(\)\s*;)", re.S)
    match = header.search(text)
    names = [entry.strip() for entry in match.group(2).split(",")]
    if port not in names:
        raise ValueError(f"the top has no port {port}")
    names.remove(port)
    text = text[:match.start(2)] + "\n    " + ",\n    ".join(names) + text[match.end(2):]

    text, count = re.subn(r"^\s*output\s+(?:wire\s+)?(?:\[\d+:\d+\]\s*)?" + re.escape(port) + r"\s*;\n",
                          "", text, count=1, flags=re.M)
    if count != 1:
        raise ValueError(f"no declaration of output {port}")
    text = re.sub(r"^\s*assign\s+" + re.escape(port) + r"(\[\d+\])?\s*=[^;]*;\n", "", text, flags=re.M)
    # a cell pin that drove the port keeps a net of its own
    text = re.sub(r"\b" + re.escape(port) + r"\[(\d+)\]", lambda bit: f"{port}_{bit.group(1)}_removed", text)
    removed = sorted(set(re.findall(re.escape(port) + r"_\d+_removed", text)))
    if re.search(r"[(,{\s]" + re.escape(port) + r"[),}\s]", text):
        raise ValueError(f"{port} is still connected as a whole bus")
    if removed:
        end = header.search(text).end()
        text = text[:end] + "\n" + "".join(f" wire {name};\n" for name in removed) + text[end:]
    return text


def pin_connection(block_text, pin):
    match = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(", block_text)
    if not match:
        return None
    depth = 1
    position = match.end()
    while depth:
        character = block_text[position]
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        position += 1
    return match.end(), position - 1, block_text[match.end():position - 1].strip()


def instance_span(text, name):
    match = re.search(r"^\s*[\w$]+\s+\\?" + re.escape(name) + r"\s+\(|^\s*[\w$]+\s+" + re.escape(name) + r"\(",
                      text, re.M)
    if not match:
        raise ValueError(f"no instance {name}")
    end = text.find(");", match.end())
    return match.start(), end + 2


def reconnect(text, name, pin, connection):
    start, end = instance_span(text, name)
    block = text[start:end]
    found = pin_connection(block, pin)
    if found is None:
        raise ValueError(f"instance {name} has no pin {pin}")
    first, last, _ = found
    return text[:start] + block[:first] + connection + block[last:] + text[end:]


def connection(text, name, pin):
    start, end = instance_span(text, name)
    found = pin_connection(text[start:end], pin)
    if found is None:
        raise ValueError(f"instance {name} has no pin {pin}")
    return found[2]


def pins(block_text):
    head = re.match(r"\s*[\w$]+\s+(\\\S+|[\w$]+)\s*\(", block_text)
    body = block_text[head.end():]
    found = {}
    for match in re.finditer(r"\.\s*(\w+)\s*\(", body):
        found[match.group(1)] = pin_connection(body, match.group(1))[2]
    return found


# A copy NAME<suffix>N of a cell, as the layout makes to share out its loads, goes back into
# NAME: it must have NAME's cell and NAME's nets on every pin but the output, whose net then
# joins NAME's. Both drive the same function, so the merged netlist has the function of the
# copied one.
def fold_copies(text, suffix, output):
    copy_name = re.compile(r"^(.*)" + re.escape(suffix) + r"\d+$")
    copies = []
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), plain(match.group(2))
        found = copy_name.match(name)
        if master not in KEYWORDS and found:
            copies.append((name, found.group(1)))
    originals = set()
    for name, original in copies:
        start, end = instance_span(text, name)
        copy_master = text[start:end].split()[0]
        copy_pins = pins(text[start:end])
        first, last = instance_span(text, original)
        original_master = text[first:last].split()[0]
        original_pins = pins(text[first:last])
        if copy_master != original_master:
            raise ValueError(f"copy {name} is a {copy_master}, {original} a {original_master}")
        if output not in copy_pins or output not in original_pins:
            raise ValueError(f"copy {name} or {original} has no pin {output}")
        for pin in sorted(set(copy_pins) | set(original_pins)):
            if pin != output and copy_pins.get(pin) != original_pins.get(pin):
                raise ValueError(f"copy {name} differs from {original} on pin {pin}: "
                                 f"{copy_pins.get(pin)} against {original_pins.get(pin)}")
        net, kept = copy_pins[output], original_pins[output]
        text = text[:start] + text[end + 1 if text[end:end + 1] == "\n" else end:]
        text, count = re.subn(r"^\s*wire\s+" + re.escape(net) + r"\s*;\n", "", text, count=1, flags=re.M)
        if count != 1:
            raise ValueError(f"no wire declaration of {net}, the output of copy {name}")
        text = re.sub(r"(?<![\w$\\])" + re.escape(net) + r"(?![\w$])", lambda match: kept, text)
        originals.add(original)
    print(f"{len(copies)} copies of {len(originals)} cells folded back")
    return text


def main():
    parser = argparse.ArgumentParser(description="Writes the copy of a netlist that equivalence compares.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--remove-output", action="append", default=[], metavar="PORT",
                        help="an output that the layout added or rewired")
    parser.add_argument("--fold-copies", metavar="SUFFIX",
                        help="cells named NAME<SUFFIX>N, copies of NAME, go back into NAME")
    parser.add_argument("--fold-output", default="GCLK", metavar="PIN",
                        help="the output pin of the copies whose net joins the original's")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    if arguments.fold_copies:
        text = fold_copies(text, arguments.fold_copies, arguments.fold_output)

    for port in arguments.remove_output:
        text = remove_output(text, port)

    with open(arguments.copy, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
