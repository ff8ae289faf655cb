#!/usr/bin/env python3
# =============================================================================
# run_exceptions.py : formal proofs of the timing exceptions inside a clock
# =============================================================================
#
# Each folder holds check.sv, a wrapper with the assertions that make a
# false or multicycle path of the constraints safe, and exception.toml with
# the RTL files and the broken copies, each a set of text changes that
# breaks the condition. The copies of the
# RTL leave out its own concurrent checks. Each proof runs
# with SymbiYosys in prove mode: on the RTL, where it must pass, and on each
# broken copy, where it must fail, so that a wrapper that asserts nothing is
# found out. Any other ending (an error, a time-out, an unknown
# status) fails. Prints EXCEPTIONS PASS or EXCEPTIONS FAIL.

import argparse
import os
import re
import shutil
import subprocess
import sys
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.join(ROOT, "tests", "exceptions")
RTL_CHECK = re.compile(r"^[ \t]*\w+[ \t]*:[ \t]*assert property[ \t]*\(.*?\);[ \t]*\n", re.S | re.M)


def write_run(name, spec, variant, build):
    folder = os.path.join(build, name, variant)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(os.path.join(folder, "src"))
    sources = []
    changes = next((bad["changes"] for bad in spec["bad"] if bad["name"] == variant), [])
    for change in changes:
        if change["file"] not in spec["files"]:
            raise RuntimeError(f"{change['file']} is not among the proof's files")
    for path in spec["files"]:
        text = open(os.path.join(ROOT, path)).read()
        for change in changes:
            if change["file"] != path:
                continue
            if text.count(change["old"]) != 1:
                raise RuntimeError(f"{path}: the text to break is found {text.count(change['old'])} times, not once")
            text = text.replace(change["old"], change["new"])
        # The RTL's own concurrent checks are left out of the copies: the
        # proof asks only what check.sv asserts, and some of them use
        # features that the formal front end does not take.
        text, count = RTL_CHECK.subn("", text)
        target = os.path.join(folder, "src", os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(text)
        sources.append(os.path.basename(path))
    shutil.copy(os.path.join(HERE, name, "check.sv"), os.path.join(folder, "src", "check.sv"))
    sources.append("check.sv")
    lines = [
        "[options]", "mode prove", f"depth {spec.get('depth', 8)}", "",
        "[engines]", "smtbmc yices", "",
        "[script]",
        f"read_slang --top {spec['top']} {' '.join(sources)}",
        f"prep -top {spec['top']}",
        "async2sync", "",
        "[files]",
    ] + [f"src/{source}" for source in sources]
    sby = os.path.join(folder, "proof.sby")
    with open(sby, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return folder, sby


def run_sby(folder, sby, limit):
    try:
        result = subprocess.run(["sby", "-f", sby], cwd=folder, capture_output=True, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", ""
    log = result.stdout + result.stderr
    with open(os.path.join(folder, "sby.log"), "w") as handle:
        handle.write(log)
    match = re.search(r"DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)", log)
    return (match.group(1) if match else "NO VERDICT"), log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "exceptions"))
    parser.add_argument("--limit", type=int, default=600)
    args = parser.parse_args()
    names = sorted(entry for entry in os.listdir(HERE)
                   if os.path.isfile(os.path.join(HERE, entry, "exception.toml")))
    if not names:
        print("no proof found")
        print("EXCEPTIONS FAIL")
        return 1
    failed = 0
    for name in names:
        with open(os.path.join(HERE, name, "exception.toml"), "rb") as handle:
            spec = tomllib.load(handle)
        runs = [("rtl", "PASS")] + [(bad["name"], "FAIL") for bad in spec.get("bad", [])]
        if len(runs) < 2:
            print(f"MISS {name}: no broken copy is listed")
            failed += 1
        for variant, expected in runs:
            try:
                folder, sby = write_run(name, spec, variant, os.path.abspath(args.build))
                status, _ = run_sby(folder, sby, args.limit)
            except Exception as error:  # a proof that cannot be built fails
                status = f"ERROR ({error})"
            good = status == expected
            failed += not good
            print(f"{'ok  ' if good else 'MISS'} {name} {variant}: {status}, expected {expected}")
    print("EXCEPTIONS PASS" if failed == 0 else "EXCEPTIONS FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
