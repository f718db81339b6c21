"""Scales the resistance and capacitance of the nets of a SPEF file whose names match a pattern, in place."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("pattern", help="regular expression, matched against the whole net name")
    parser.add_argument("--res", type=float, default=1.0)
    parser.add_argument("--cap", type=float, default=1.0)
    args = parser.parse_args()

    lines = open(args.spef).read().split("\n")
    names = {}
    for line in lines:
        if line.startswith("*D_NET"):
            break
        if match := re.match(r"(\*\d+) (\S+)$", line):
            names[match.group(1)] = match.group(2).replace("\\", "")
    pattern = re.compile(args.pattern)
    section = None
    chosen = False
    scaled = 0
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            words = line.split()
            chosen = bool(pattern.fullmatch(names.get(words[1], words[1])))
            scaled += chosen
            if chosen:
                words[2] = f"{float(words[2]) * args.cap:g}"
                lines[index] = " ".join(words)
            section = None
        elif line.startswith("*END"):
            chosen = False
        elif line.startswith(("*CAP", "*RES", "*CONN")):
            section = line
        elif chosen and section in ("*CAP", "*RES") and line.strip():
            words = line.split()
            factor = args.cap if section == "*CAP" else args.res
            words[-1] = f"{float(words[-1]) * factor:g}"
            lines[index] = " ".join(words)
    if not scaled:
        print(f"no net of {args.spef} matches {args.pattern}")
        return 1
    open(args.spef, "w").write("\n".join(lines))
    print(f"{scaled} nets scaled in {args.spef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
