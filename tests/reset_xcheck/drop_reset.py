"""Copy of one RTL file in which one flip-flop keeps no reset value."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_reset.py SOURCE FLOP OUTPUT")
    source, flop, output = sys.argv[1:]
    with open(source) as handle:
        lines = handle.readlines()

    # The reset branch assigns a literal, the running logic an expression
    literal = re.compile(r"^\s*" + re.escape(flop) + r"\s*<=\s*(\d*'[bdh][0-9a-fA-F_]+|'[01]|\d+)\s*;")
    matches = [number for number, line in enumerate(lines) if literal.match(line)]
    if len(matches) != 1:
        sys.exit(f"{source}: {len(matches)} literal assignments to {flop}, one expected")

    removed = lines.pop(matches[0])
    with open(output, "w") as handle:
        handle.writelines(lines)
    print(f"{output}: removed line {matches[0] + 1} of {source}: {removed.strip()}")


if __name__ == "__main__":
    main()
