#!/usr/bin/env python3
# ============================================================================
# floorplan_bad.py : placed DEF with a turned macro and a stray pin
# ============================================================================

# Writes a copy of a placed bank DEF in which one row-bank-0 data macro is
# turned so that its pins face away from the channel, and the first signal pin
# is moved to the opposite edge. check_floorplan.py must reject it.

import re
import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

turned = re.subn(r"(-\s+\S*data_r0_q0\S*\s+\S+.*?\+\s+(?:FIXED|FIRM|PLACED|COVER)\s*\(\s*-?\d+\s+-?\d+\s*\)\s*)(FN|S)\b",
                 lambda m: m.group(1) + ("N" if m.group(2) == "FN" else "FS"), text, count=1, flags=re.S)
text = turned[0]

die_top = int(re.search(r"DIEAREA\s*\(\s*-?\d+\s+(-?\d+)\s*\)\s*\(\s*-?\d+\s+(-?\d+)", text).group(2))
moved = re.subn(r"(-\s+rsp_node\S*\s+\+\s+NET.*?\+\s+(?:PLACED|FIXED)\s*\(\s*-?\d+\s+)(-?\d+)(\s*\)\s*)(N|S)\b",
                lambda m: m.group(1) + ("0" if int(m.group(2)) > die_top // 2 else str(die_top)) + m.group(3)
                + ("N" if m.group(4) == "S" else "S"), text, count=1, flags=re.S)
text = moved[0]

if turned[1] != 1 or moved[1] != 1:
    sys.exit(f"floorplan_bad.py: turned {turned[1]} macros and moved {moved[1]} pins in {source}")
Path(target).write_text(text)
print(f"floorplan_bad.py: {target} has u_data_r0_q0 turned and one rsp_node pin on the far edge")
