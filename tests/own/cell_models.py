#!/usr/bin/env python3
# ============================================================================
# cell_models.py : standard-cell simulation models from the Liberty files
# ============================================================================

import argparse
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import read_cell_pins  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="model file to write")
    parser.add_argument("--list", required=True, help="file list of every model, for the simulator")
    parser.add_argument("--extra", action="append", default=[], help="a hand-written model file")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.parent.mkdir(parents=True, exist_ok=True)
    for lib in args.libs:
        if not Path(lib).is_file():
            print(f"MODELS FAIL: no Liberty file {lib}")
            return 1

    # Cells without a function (the clock gates' state tables) are skipped
    # here and come from the hand-written models.
    reads = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in args.libs)
    log = out.with_suffix(".log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p",
                                 f"{reads}; write_verilog -noattr {out}"],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not out.is_file():
        print(f"MODELS FAIL: model generation exited {result.returncode}, see {log}")
        return 1

    generated = read_cell_pins([out])
    names = dict.fromkeys(generated, out)
    for extra in args.extra:
        for name in read_cell_pins([extra]):
            if name in names:
                print(f"MODELS FAIL: {name} is in both {names[name]} and {extra}")
                return 1
            names[name] = extra

    files = [str(out)] + [str(Path(extra).resolve()) for extra in args.extra]
    Path(args.list).write_text("\n".join(files) + "\n")
    print(f"models: {len(generated)} cells from {len(args.libs)} Liberty files, "
          f"{len(names) - len(generated)} hand-written, list in {args.list}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
