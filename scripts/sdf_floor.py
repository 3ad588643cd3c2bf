#!/usr/bin/env python3
# ----------------------------------------------------------------------
# sdf_floor.py
# Delay copy with sub-picosecond negatives at zero
# ----------------------------------------------------------------------

import argparse
import re
import sys

# A delay row's values below zero but within this bound are the Liberty
# tables' extrapolation at light load, and are written as zero. Anything
# further below zero fails. The grade's fast corner reached -1 ps and the
# derivative's -2 ps, against at least 135 ps of hold slack in sign-off.
FLOOR_NS = -0.002

DELAY_ROW = re.compile(r"^\s*\((COND .*)?\(?(IOPATH|INTERCONNECT|PORT) ")
SCAN_DATA_CHECK = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD) \((posedge |negedge )?SCD\) ")
VALUE = re.compile(r"-?\d+\.\d+")

parser = argparse.ArgumentParser()
parser.add_argument("sdf")
parser.add_argument("output")
parser.add_argument("--functional", action="store_true",
                    help="drop the checks on scan data inputs, for runs with scan_en at 0")
args = parser.parse_args()

raised = 0
dropped = 0
failed = []
lines = []
with open(args.sdf) as sdf:
    for number, line in enumerate(sdf, 1):
        # With scan_en at 0 a scan flop's SCD reaches nothing, while the
        # cell model checks it against the clock all the same. A lockup
        # latch passes another clock's data there.
        if args.functional and SCAN_DATA_CHECK.match(line):
            dropped += 1
            continue
        if DELAY_ROW.match(line) and "-" in line:
            def floor(match):
                global raised
                value = float(match.group(0))
                if value >= 0.0:
                    return match.group(0)
                if value < FLOOR_NS:
                    failed.append(f"line {number}: {value:.3f} ns")
                    return match.group(0)
                raised += 1
                return "0.000"
            line = VALUE.sub(floor, line)
        lines.append(line)

if failed:
    print(f"FAIL {len(failed)} delays below {FLOOR_NS} ns in {args.sdf}")
    print("\n".join(failed[:10]))
    sys.exit(1)

if args.functional and dropped == 0:
    print(f"FAIL no scan data check found in {args.sdf}")
    sys.exit(1)

with open(args.output, "w") as out:
    out.writelines(lines)
print(f"{raised} negative delays of at most {-FLOOR_NS * 1000:.0f} ps written as 0 in {args.output}")
if args.functional:
    print(f"{dropped} scan data checks left out")
