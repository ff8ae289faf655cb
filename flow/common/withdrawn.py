# ============================================================================
# withdrawn.py : SRAM shapes removed by the memory release
# ============================================================================

import re

# Every single-port shape of 256 words or more goes, and the 64x256 as well.
MIN_WORDS = 256
EXTRA = {"fakeram7_64x256"}

SHAPE_NAME = re.compile(r"\b(fake(?:ram|regfile)\d*_(\d+)x(\d+))\b")


def is_withdrawn(name):
    match = SHAPE_NAME.fullmatch(name)
    if not match:
        return False
    return int(match.group(2)) >= MIN_WORDS or name in EXTRA


def withdrawn_in(text):
    return sorted({m.group(1) for m in SHAPE_NAME.finditer(text) if is_withdrawn(m.group(1))})
