#!/usr/bin/env python3
# ============================================================================
# check_withdrawn.py : no netlist, DEF or GDS holds a withdrawn SRAM
# ============================================================================

import gzip
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from withdrawn import is_withdrawn  # noqa: E402

NETLIST = {".v", ".sv", ".vg"}
LAYOUT = {".gds", ".gds2", ".oas"}
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)


def open_text(path):
    data = path.read_bytes()
    if path.suffix == ".gz":
        data = gzip.decompress(data)
    return data.decode("utf-8")


def kind_of(path):
    suffixes = [s for s in path.suffixes if s != ".gz"]
    suffix = suffixes[-1] if suffixes else ""
    if suffix in NETLIST:
        return "netlist"
    if suffix == ".def":
        return "def"
    if suffix in LAYOUT:
        return "layout"
    raise ValueError(f"unknown kind of file (suffix {suffix or 'none'})")


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open_text(path), flags=re.S)
    modules = set(re.findall(r"\bmodule\s+([A-Za-z_][A-Za-z0-9_$]*)", text))
    names = set(IDENTIFIER.findall(text))
    if not modules:
        raise ValueError("no module found")
    return f"{len(modules)} modules, {len(names)} identifiers", names


def read_def(path):
    text = open_text(path)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not re.search(r"^DESIGN\s+\S+", text, re.M):
        raise ValueError("no DESIGN statement")
    masters = set()
    count = 0
    if section:
        for match in COMPONENT.finditer(section.group(2)):
            masters.add(match.group(2))
            count += 1
    # macros may also stand in the DEF as blockages or pins of their own name
    names = masters | set(IDENTIFIER.findall(text))
    return f"{count} components of {len(masters)} masters", names


def read_layout(path):
    try:
        import klayout.db as kdb
        layout = kdb.Layout()
        layout.read(str(path))
        names = {layout.cell(i).name for i in range(layout.cells())}
    except ImportError:
        import gdstk
        library = gdstk.read_gds(str(path)) if path.suffix != ".oas" else gdstk.read_oas(str(path))
        names = {cell.name for cell in library.cells}
    if not names:
        raise ValueError("no cell found")
    return f"{len(names)} cells", names


READERS = {"netlist": read_netlist, "def": read_def, "layout": read_layout}


def main(paths):
    if not paths:
        print("usage: check_withdrawn.py FILE...", file=sys.stderr)
        return 2
    failed = 0
    for name in paths:
        path = Path(name)
        try:
            kind = kind_of(path)
            summary, names = READERS[kind](path)
        except Exception as error:  # any file that cannot be read fails the check
            print(f"FAIL  {path}: cannot read: {error}")
            failed += 1
            continue
        found = sorted(n for n in names if is_withdrawn(n))
        if found:
            print(f"FAIL  {path} ({kind}, {summary}): withdrawn {' '.join(found)}")
            failed += 1
        else:
            print(f"ok    {path} ({kind}, {summary})")
    print(f"{len(paths) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
