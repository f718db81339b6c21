"""Swaps the scan inputs of two neighbouring flops of a chain in a netlist, in place, so that they shift out of order."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains", help="the flow's record of the chains")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, default=10, help="the first of the two flops, counted from 1 at scan_in")
    args = parser.parse_args()

    order = {}
    chain = None
    for line in open(args.chains):
        words = line.split()
        if words and words[0] == "chain":
            chain = int(words[1])
            order[chain] = []
        elif words:
            order[chain].append(words[0])
    names = order[args.chain][args.position - 1:args.position + 1]

    text = open(args.netlist).read()
    spans = []
    for name in names:
        cell = re.search(r"\s\\?" + re.escape(name) + r"\s+\((.*?)\);", text, re.S)
        pin = cell and re.search(r"\.SI\(([^()]*)\)", cell.group(1))
        if not pin:
            print(f"no scan input of {name} in {args.netlist}")
            return 1
        spans.append((cell.start(1) + pin.start(1), cell.start(1) + pin.end(1)))
    (first_start, first_end), (second_start, second_end) = sorted(spans)
    first, second = text[first_start:first_end], text[second_start:second_end]
    text = text[:first_start] + second + text[first_end:second_start] + first + text[second_end:]
    open(args.netlist, "w").write(text)
    print(f"scan inputs of {names[0]} and {names[1]} swapped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
