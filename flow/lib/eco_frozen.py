"""Writes an ECO configuration's [frozen] table from the ECO stage's lists."""

import argparse
import re


def toml_list(names):
    return "[\n" + "".join(f'  "{name}",\n' for name in names) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the released layout's DEF")
    parser.add_argument("--removed", required=True, help="cells that the ECO stage removed")
    parser.add_argument("--added", required=True, help="cells that the ECO stage added")
    parser.add_argument("--generator", required=True, help="the make target that writes the file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    removed = sorted(line.strip() for line in open(args.removed) if line.strip())
    registers = sorted(line.strip() for line in open(args.added) if "$_" in line)
    with open(args.out, "w") as out:
        out.write(f"# Written by make {args.generator} from the ECO stage's lists of removed cells and\n")
        out.write("# added registers. The build compares it with the committed copy.\n")
        out.write("[frozen]\n")
        out.write(f'start = "{args.start}"\n')
        out.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
        out.write('reason = "The ECO replaces the fan-in cones of the registers that the change alters. '
                  'The released cells that only the old cones used are removed, and the new registers are '
                  'scan flops on existing leaf nets of the clock tree. Every other released cell keeps its '
                  'place, and the tree keeps its cells."\n')
        out.write(f"# {len(removed)} cells of the old cones, which nothing else read, and\n")
        out.write(f"# {len(registers)} new registers, which are new sinks of the clock tree.\n")
        out.write(f"except = {toml_list(removed + registers)}\n")


if __name__ == "__main__":
    main()
