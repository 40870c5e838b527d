#!/usr/bin/env python3
"""Write the frozen check's exceptions of an ECO configuration.

The cells that the ECO removes are the ones that its sweep reports, and the
flops that it adds join the clock tree. The list replaces the except line of
the [frozen] table, so that it always names exactly what the ECO changes.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config", help="the ECO's sign-off configuration")
    parser.add_argument("--swept", required=True, help="cells removed by the ECO, one a line")
    parser.add_argument("--added", nargs="*", default=[], help="names or patterns of added cells on the clock tree")
    parser.add_argument("--check", action="store_true", help="fail if the configuration differs instead of writing it")
    args = parser.parse_args()

    with open(args.swept) as swept:
        removed = sorted(line.strip().replace("\\", "") for line in swept if line.strip())
    if not removed:
        sys.exit("no removed cells in %s" % args.swept)
    names = args.added + removed
    lines = ["except = ["]
    for start in range(0, len(names), 6):
        lines.append("  " + ", ".join('"%s"' % name for name in names[start:start + 6]) + ",")
    lines.append("]")
    block = "\n".join(lines)

    with open(args.config) as config:
        text = config.read()
    pattern = re.compile(r"^except = \[\n(?:  [^\n]*\n)*\]$|^except = \[[^\n]*\]$", re.M)
    if len(pattern.findall(text)) != 1:
        sys.exit("%s: expected one except list" % args.config)
    updated = pattern.sub(lambda _: block, text)
    if args.check:
        if updated != text:
            sys.exit("%s: the except list differs from the ECO's %d removed cells" % (args.config, len(removed)))
        print("%s: except list matches %d removed cells" % (args.config, len(removed)))
        return
    with open(args.config, "w") as config:
        config.write(updated)
    print("%s: %d removed cells and %d added names listed" % (args.config, len(removed), len(args.added)))


if __name__ == "__main__":
    main()
