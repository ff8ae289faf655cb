#!/usr/bin/env python3
# ============================================================================
# make_platform.py : run-time ASAP7 copy without withdrawn SRAMs
# ============================================================================

import argparse
import hashlib
import os
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from withdrawn import is_withdrawn, withdrawn_in, SHAPE_NAME  # noqa: E402

STAMP = ".inputs.sha256"
RECORD = "WITHDRAWN.txt"


def source_digest(source, scripts):
    digest = hashlib.sha256()
    for script in scripts:
        digest.update(script.read_bytes())
    for path in sorted(p for p in source.rglob("*") if p.is_file()):
        digest.update(str(path.relative_to(source)).encode())
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    return digest.hexdigest()


def view_of_withdrawn(path):
    stem = path.name.split(".")[0]
    return is_withdrawn(stem)


# Memory generator lists hold one {"name": ...} entry per shape, which may run
# over several lines, so entries are cut from the opening brace to its close.
def drop_cfg_entries(text):
    removed = []
    entry = re.compile(r'\{\s*"name"\s*:\s*"([^"]+)"[^{}]*\}\s*,?[ \t]*\n?')

    def cut(match):
        if is_withdrawn(match.group(1)):
            removed.append(match.group(1))
            return ""
        return match.group(0)

    text = entry.sub(cut, text)
    text = re.sub(r",(\s*\])", r"\1", text)
    return text, removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms", "asap7"))
    parser.add_argument("--dest", required=True)
    args = parser.parse_args()

    source = Path(args.source).resolve()
    dest = Path(args.dest).absolute()
    here = Path(__file__).resolve().parent
    scripts = [here / "make_platform.py", here / "withdrawn.py"]

    # skip when the inputs are unchanged
    digest = source_digest(source, scripts)
    stamp = dest / STAMP
    if stamp.is_file() and stamp.read_text().strip() == digest:
        print(f"platform copy {dest} is up to date ({digest[:12]})")
        return 0

    staging = dest.with_name(dest.name + ".staging")
    shutil.rmtree(staging, ignore_errors=True)
    dropped_files = []

    def ignore(folder, names):
        skip = [n for n in names if view_of_withdrawn(Path(folder) / n)]
        dropped_files.extend(str((Path(folder) / n).relative_to(source)) for n in skip)
        return skip

    shutil.copytree(source, staging, ignore=ignore, symlinks=False)

    # references in text files
    edits = []
    for path in sorted(p for p in staging.rglob("*") if p.is_file()):
        if path.suffix in (".gz", ".gds", ".oas"):
            continue
        try:
            text = path.read_text()
        except UnicodeDecodeError:
            continue
        if not withdrawn_in(text):
            continue
        if path.suffix == ".cfg":
            text, removed = drop_cfg_entries(text)
            path.write_text(text)
            edits.append((str(path.relative_to(staging)), removed))

    # nothing withdrawn may be left
    left = []
    for path in sorted(p for p in staging.rglob("*") if p.is_file()):
        if view_of_withdrawn(path):
            left.append((str(path), "file"))
            continue
        data = path.read_bytes()
        if path.suffix == ".gz":
            import gzip
            data = gzip.decompress(data)
        names = withdrawn_in(data.decode("latin-1"))
        if names:
            left.append((str(path), " ".join(names)))
    if left:
        for path, what in left:
            print(f"error: {path} still names {what}", file=sys.stderr)
        shutil.rmtree(staging, ignore_errors=True)
        return 1

    lines = [f"source {source}", f"inputs {digest}", ""]
    lines += [f"removed {name}" for name in sorted(dropped_files)]
    for name, removed in edits:
        lines.append(f"edited  {name}: dropped {' '.join(removed)}")
    kept = sorted({m.group(1) for p in (staging / "lef").glob("*.lef")
                   for m in SHAPE_NAME.finditer(p.name)})
    lines.append("")
    lines += [f"kept    {name}" for name in kept]
    (staging / RECORD).write_text("\n".join(lines) + "\n")
    (staging / STAMP).write_text(digest + "\n")

    shutil.rmtree(dest, ignore_errors=True)
    dest.parent.mkdir(parents=True, exist_ok=True)
    staging.rename(dest)
    print("\n".join(lines))
    print(f"platform copy written to {dest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
