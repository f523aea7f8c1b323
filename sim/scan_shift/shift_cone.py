#!/usr/bin/env python3
# Shift cone of a flat netlist

import re
import sys

# pins whose cones decide what a shift does
SHIFT_PINS = {"SCD", "SCE", "CLK", "RESET_B", "SET_B", "GATE", "GATE_N"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", re.M | re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)


def read_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as model:
            text = re.sub(r"//[^\n]*", "", model.read())
        for name, body in MODULE.findall(text):
            pins = {}
            for kind, names in PORT.findall(body):
                names = re.sub(r"\[[^\]]*\]", "", names)
                for pin in re.split(r"[\s,]+", names.strip()):
                    if pin and pin not in ("reg", "wire"):
                        pins[pin] = kind
            directions[name] = pins
    return directions


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: shift_cone.py NETLIST OUT MODEL.v...")
    netlist_path, out_path = sys.argv[1:3]
    directions = read_directions(sys.argv[3:])

    with open(netlist_path) as netlist:
        text = netlist.read()
    top_start = text.index("module ")
    body_start = text.index(");", top_start) + 2
    declarations_end = min(match.start() for match in INSTANCE.finditer(text, body_start))
    end = text.rindex("endmodule")

    # read every instance and its pins
    instances = []
    driver = {}
    for match in INSTANCE.finditer(text, declarations_end, end):
        cell, name, pins = match.groups()
        if cell not in directions:
            sys.exit(f"shift_cone: no model for cell {cell}")
        connections = {pin: (net or "").strip() for pin, net in CONNECTION.findall(pins)}
        instances.append((cell, name, connections, match.group(0)))
        for pin, net in connections.items():
            if net and directions[cell].get(pin) in ("output", "inout"):
                driver.setdefault(net, []).append(len(instances) - 1)

    # keep every assign and walk through it as a wire
    assigns = list(ASSIGN.finditer(text, declarations_end, end))
    alias = {match.group(1).strip(): match.group(2).strip() for match in assigns}

    def drivers(net):
        found = list(driver.get(net, []))
        seen = {net}
        while net in alias and alias[net] not in seen:
            net = alias[net]
            seen.add(net)
            found.extend(driver.get(net, []))
        return found

    # start from the pads and the shift pins
    keep = set()
    pending = []
    for index, (cell, name, connections, _) in enumerate(instances):
        if cell.startswith(("sg13g2_IOPad", "bondpad")) or SHIFT_PINS & connections.keys():
            keep.add(index)
            pending.append(index)

    # Walk back through the drivers of every input but a flop's D, which the
    # scan enable shuts out. A lockup latch's D is on the chain, so it is kept.
    while pending:
        cell, name, connections, _ = instances[pending.pop()]
        flop = "CLK" in connections and "D" in connections
        for pin, net in connections.items():
            if not net or directions[cell].get(pin) != "input":
                continue
            if flop and pin == "D":
                continue
            for index in drivers(net):
                if index not in keep:
                    keep.add(index)
                    pending.append(index)

    with open(out_path, "w") as out:
        out.write(text[:declarations_end])
        for match in assigns:
            out.write(match.group(0).strip() + "\n")
        for index in sorted(keep):
            out.write(instances[index][3])
            out.write("\n")
        out.write(text[end:])
    print(f"shift_cone: kept {len(keep)} of {len(instances)} instances and {len(assigns)} assigns")


if __name__ == "__main__":
    main()
