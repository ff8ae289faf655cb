#!/usr/bin/env python3
# ============================================================================
# overflow.py : global route log held to zero overflow
# ============================================================================

# The last congestion table of the log is read, since the router prints one
# for its first route and none for the incremental ones that follow repair.
# A log without a table fails, as does a table without its total line.
# --allow N lets up to N edges over pass, with a line that says so.

import re
import sys


def main(args):
    allowed = 0
    if len(args) == 3 and args[0] == "--allow" and args[1].isdigit():
        allowed = int(args[1])
        args = args[2:]
    if len(args) != 1:
        print("usage: overflow.py [--allow EDGES] GLOBAL_ROUTE_LOG", file=sys.stderr)
        return 2
    try:
        lines = open(args[0]).read().splitlines()
    except OSError as error:
        print(f"overflow.py: {error}", file=sys.stderr)
        return 1

    tables = [index for index, line in enumerate(lines) if "Final congestion report" in line]
    if not tables:
        print(f"overflow.py: no congestion table in {args[0]}", file=sys.stderr)
        return 1
    rows = {}
    for line in lines[tables[-1] + 1:]:
        match = re.match(r"^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", line)
        if match:
            rows[match.group(1)] = match.groups()[1:]
        if line.startswith("Total"):
            break
    if "Total" not in rows:
        print(f"overflow.py: the congestion table of {args[0]} has no total line", file=sys.stderr)
        return 1

    for layer, (resource, demand, usage, horizontal, vertical, total) in rows.items():
        print(f"{layer:6s} usage {float(usage):6.2f}%  overflow {total}")
    overflow = int(rows["Total"][-1])
    tightest = [line for line in lines if "Tightest area" in line]
    if tightest:
        print(tightest[-1].split("] ", 1)[-1])
    if overflow > allowed:
        print(f"overflow.py: global route ends with an overflow of {overflow}", file=sys.stderr)
        return 1
    if overflow:
        print(f"overflow.py: {overflow} edges over, within the allowance of {allowed}, left to the detailed router")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
