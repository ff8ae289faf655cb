# ============================================================================
# harness.py : design loading and simulator runs for the checks
# ============================================================================

import shlex
import subprocess
import time
import tomllib
from pathlib import Path

from netlist import Design, NetlistError, read_cell_pins, read_modules


LEVELS = Path(__file__).resolve().parent / "levels.toml"


def level_settings(level, section, path=LEVELS):
    with open(path, "rb") as handle:
        levels = tomllib.load(handle)
    if level not in levels or section not in levels[level]:
        raise NetlistError(f"no [{level}.{section}] in {path}")
    return levels[level][section]


def model_files(list_path):
    lines = Path(list_path).read_text().split()
    if not lines:
        raise NetlistError(f"model list {list_path} is empty")
    for line in lines:
        if not Path(line).is_file():
            raise NetlistError(f"model file {line} is missing")
    return lines


def load_design(netlists, top, models):
    for path in netlists:
        if not Path(path).is_file():
            raise NetlistError(f"netlist {path} is missing")
    modules = read_modules(netlists)
    cell_pins = read_cell_pins(models)
    clash = sorted(set(modules) & set(cell_pins))
    if clash:
        raise NetlistError(f"modules in both the netlists and the models: {', '.join(clash[:5])}")
    return modules, Design(modules, top, cell_pins)


def port_width(module, name):
    span = module.ranges.get(name)
    if span is None:
        return None
    msb, lsb = span
    if lsb != 0 or msb < lsb:
        raise NetlistError(f"port {name}[{msb}:{lsb}] of {module.name} is not numbered down to 0")
    return msb + 1


def port_literal(width, value):
    if value in ("x", "X"):
        return "'x" if width else "1'bx"
    if width is None:
        return f"1'b{int(value)}"
    return f"{width}'d{int(value)}"


def simulate(command, files, top, out_dir, timeout):
    """Runs the simulator command on a file list; returns (exit code, log text, seconds)."""
    file_list = Path(out_dir).resolve() / "files.f"
    file_list.write_text("\n".join(str(Path(f).resolve()) for f in files) + "\n")
    words = [word.replace("{files}", str(file_list)).replace("{top}", top) for word in shlex.split(command)]
    log_path = Path(out_dir) / "sim.log"
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    cwd=out_dir, timeout=timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    except OSError as error:
        log_path.write_text(f"cannot start the simulator: {error}\n")
        code = -1
    return code, log_path.read_text(errors="replace"), time.time() - start
