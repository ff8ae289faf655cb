#!/usr/bin/env python3
# ============================================================================
# stamp.py : content digest of a stage's inputs
# ============================================================================

# The stamp file is rewritten only when the digest changes, so make reruns a
# stage when the content of its inputs changes, never for a new date alone.

import hashlib
import sys
from pathlib import Path


def main(args):
    if len(args) < 1:
        print("usage: stamp.py STAMP [--text WORDS] FILE...", file=sys.stderr)
        return 2
    stamp = Path(args[0])
    digest = hashlib.sha256()
    lines = []
    rest = args[1:]
    if rest[:1] == ["--text"]:
        digest.update(rest[1].encode())
        lines.append(f"text {hashlib.sha256(rest[1].encode()).hexdigest()[:16]}")
        rest = rest[2:]
    for name in rest:
        path = Path(name)
        if not path.is_file():
            print(f"stamp.py: missing input {name}", file=sys.stderr)
            return 1
        content = hashlib.sha256(path.read_bytes()).hexdigest()
        digest.update(name.encode() + content.encode())
        lines.append(f"{content[:16]} {name}")
    text = f"{digest.hexdigest()}\n" + "\n".join(lines) + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp.py: inputs of {stamp.name} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
