#!/usr/bin/env python3
# Kit cell models without timing

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: make_cells.py KIT_CELLS.v OWN_CELLS.v OUT.v")
    kit_path, own_path, out_path = sys.argv[1:]

    # collect the cells that have models of their own
    with open(own_path) as own:
        replaced = set(re.findall(r"^module\s+(\w+)", own.read(), re.M))

    with open(kit_path) as kit:
        text = kit.read()

    # drop the timing blocks, which only hold zero delays and checks
    text, blocks = re.subn(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)

    # drop the replaced cells
    kept = []
    dropped = 0
    for chunk in re.split(r"(?=^module\s)", text, flags=re.M):
        match = re.match(r"module\s+(\w+)", chunk)
        if match and match.group(1) in replaced:
            dropped += 1
            tail = chunk.split("endmodule", 1)[1]
            kept.append(tail)
        else:
            kept.append(chunk)

    # Timing checks drive the delayed_ copies of the pins, so a kept cell
    # that reads them would lose its inputs without its timing block.
    for chunk in kept:
        match = re.match(r"module\s+(\w+)", chunk)
        if match and "delayed_" in chunk.split("endmodule", 1)[0]:
            sys.exit(f"make_cells: {match.group(1)} reads delayed pins and needs a model of its own")

    with open(out_path, "w") as out:
        out.write("".join(kept))
    print(f"make_cells: {blocks} timing blocks removed, {dropped} of {len(replaced)} own cells replaced")
    if dropped != len(replaced):
        sys.exit("make_cells: some own cells are not in the kit")


if __name__ == "__main__":
    main()
