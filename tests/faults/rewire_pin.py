#!/usr/bin/env python3
# ----------------------------------------------------------------------
# rewire_pin.py
# One pin of a netlist instance opened or tied high
# ----------------------------------------------------------------------

import argparse
import re
import sys

TIE_CELL = "sg13g2_tiehi"
TIE_NET  = "fault_tie_high"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("instance", help="start of the instance name, without the leading backslash")
    parser.add_argument("pin")
    parser.add_argument("--to", choices=["open", "high"], required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    statement = re.compile(r"^\s*(sg13g2_\w+)\s+\\?" + re.escape(args.instance) + r"\S*\s*\(.*?\);", re.M | re.S)
    found = list(statement.finditer(text))
    if len(found) != 1:
        sys.exit(f"{len(found)} instances start with {args.instance}")
    match = found[0]

    net = TIE_NET if args.to == "high" else ""
    pin = re.compile(r"\.%s\((\\\S+\s|[^()\s]+)?\s*\)" % re.escape(args.pin))
    cell, count = pin.subn(f".{args.pin}({net})", match.group(0))
    if count != 1:
        sys.exit(f"{match.group(1)} {args.instance} has no pin {args.pin}")
    text = text[:match.start()] + cell + text[match.end():]

    # The tie cell and its net join the top, the only module
    if args.to == "high":
        wires = re.search(r"^\s*wire\s", text, re.M).start()
        text = text[:wires] + f" wire {TIE_NET};\n" + text[wires:]
        end = text.rindex("endmodule")
        text = text[:end] + f" {TIE_CELL} fault_tie (.L_HI({TIE_NET}));\n" + text[end:]

    open(args.netlist, "w").write(text)
    print(f"{match.group(1)} {args.instance}: {args.pin} {'open' if args.to == 'open' else 'tied high'}")


if __name__ == "__main__":
    main()
