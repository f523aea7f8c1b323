#!/usr/bin/env python3
# Scan chain with one flop bypassed

import re
import sys


def read_chain(path, wanted):
    flops = []
    with open(path) as chains:
        for line in chains:
            fields = line.split()
            if len(fields) == 5 and fields[0] == str(wanted) and fields[2] == "flop":
                flops.append(fields[3].replace("\\[", "[").replace("\\]", "]"))
    return flops


def scan_data(text, name):
    instance = re.search(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s+\(", text, re.M)
    if not instance:
        sys.exit(f"break_chain: no instance {name} in the netlist")
    start = instance.end()
    end = text.index(");", start)
    match = re.search(r"\.SCD\((\\\S+ |[^()\s]+)\s*\)", text[start:end])
    if not match:
        sys.exit(f"break_chain: {name} has no SCD pin")
    return start + match.start(1), start + match.end(1), match.group(1)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: break_chain.py NETLIST CHAINS OUT")
    netlist_path, chains_path, out_path = sys.argv[1:]
    chain = 1

    flops = read_chain(chains_path, chain)
    if len(flops) < 3:
        sys.exit(f"break_chain: chain {chain} has {len(flops)} flops")
    middle = len(flops) // 2

    with open(netlist_path) as netlist:
        text = netlist.read()

    # feed the middle flop from the scan input of the flop before it
    _, _, bypass = scan_data(text, flops[middle - 1])
    start, end, original = scan_data(text, flops[middle])
    text = text[:start] + bypass + text[end:]

    with open(out_path, "w") as out:
        out.write(text)
    print(f"break_chain: chain {chain} flop {middle} ({flops[middle]}) now takes SCD from "
          f"{bypass.strip()} in place of {original.strip()}, so the chain is one flop short")


if __name__ == "__main__":
    main()
