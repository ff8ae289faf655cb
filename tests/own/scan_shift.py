#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chains traced and shifted in simulation
# ============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from harness import level_settings, load_design, model_files, port_literal, port_width, simulate  # noqa: E402
from netlist import NetlistError  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
LATCH = re.compile(r"^(DHL|DLL)")
FALLING = re.compile(r"^(DFFL|SDFL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
MARGIN = 16


# ----------------------------------------------------------------------------
# Chain lists
# ----------------------------------------------------------------------------
def read_chain_list(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s*$", line)
        if header:
            chains.append({"index": int(header.group(1)), "scan_in": header.group(2),
                           "scan_out": header.group(3), "length": int(header.group(4)), "members": []})
        elif line.startswith((" ", "\t")) and chains and len(line.split()) == 1:
            chains[-1]["members"].append(line.strip().replace("\\", ""))
        else:
            raise NetlistError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not chains:
        raise NetlistError(f"{path}: no chain")
    for chain in chains:
        if chain["length"] != len(chain["members"]):
            raise NetlistError(f"{path}: chain {chain['index']} gives {chain['length']} flops "
                               f"and lists {len(chain['members'])}")
    return chains


# ----------------------------------------------------------------------------
# Netlist trace
# ----------------------------------------------------------------------------
class Tracer:
    def __init__(self, design):
        self.design = design
        self.driven = design.drivers()
        self.pins = design.cell_pins
        self.index_of = {path: index for index, (path, _, _) in enumerate(design.cells)}
        self.clocks = {}

    def single_input(self, master):
        inputs = [pin for pin, direction in self.pins[master].items() if direction == "input"]
        return inputs[0] if len(inputs) == 1 else None

    def driver(self, net):
        if net in self.design.constant_of:
            return None, f"tied to {self.design.constant_of[net]}"
        drivers = self.driven.get(net, [])
        if not drivers:
            return None, "undriven"
        if len(drivers) > 1:
            return None, f"{len(drivers)} drivers"
        return drivers[0], None

    def chain(self, out_bit, in_bit):
        """Walks back from a scan output to its scan input.

        Returns the flops in shift order, the inversions, the break if any,
        and the latches passed, each as (position, path) with the latch just
        ahead of flops[position].
        """
        net = self.design.port_nets[out_bit]
        flops = []
        latches = []
        inversions = 0
        seen = set()
        where = out_bit

        def result(broken):
            return (flops[::-1], inversions, broken,
                    [(len(flops) - after, path) for after, path in reversed(latches)])

        while True:
            if net in seen:
                return result(f"loop at {where}")
            seen.add(net)
            found, problem = self.driver(net)
            if problem:
                return result(f"net at {where} is {problem}")
            kind, item, pin = found
            if kind == "port":
                if item == in_bit:
                    return result(None)
                return result(f"reaches input {item} at {where}")
            path, master, pins = self.design.cells[item]
            if SEQUENTIAL.match(master) and "SI" in self.pins[master] and pin in ("Q", "QN"):
                flops.append(path)
                inversions += pin == "QN"
                where = f"{path}/SI"
                if "SI" not in pins:
                    return result(f"{where} is open")
                net = pins["SI"]
                continue
            if LATCH.match(master) and pin == "Q":
                latches.append((len(flops), path))
                where = f"{path}/D"
                if "D" not in pins:
                    return result(f"{where} is open")
                net = pins["D"]
                continue
            through = self.single_input(master)
            if through and (BUFFER.match(master) or INVERTER.match(master)):
                inversions += bool(INVERTER.match(master))
                where = f"{path}/{through}"
                if through not in pins:
                    return result(f"{where} is open")
                net = pins[through]
                continue
            return result(f"{where} is driven by {path}/{pin} ({master})")

    def clock(self, path):
        """Clock port behind a cell's CLK pin, through clock gates, buffers and
        inverters: (port, inversions, problem)."""
        if path in self.clocks:
            return self.clocks[path]
        _, master, pins = self.design.cells[self.index_of[path]]
        net = pins.get("CLK")
        where = f"{path}/CLK"
        answer = (None, 0, f"clock of {path} not traced within 64 cells")
        inversions = 0
        for _ in range(64):
            if net is None:
                answer = (None, 0, f"{where} is open")
                break
            found, problem = self.driver(net)
            if problem:
                answer = (None, 0, f"clock at {where} is {problem}")
                break
            kind, item, pin = found
            if kind == "port":
                answer = (item, inversions, None)
                break
            driver_path, driver_master, driver_pins = self.design.cells[item]
            if CLOCK_GATE.match(driver_master):
                through = "CLK"
            elif BUFFER.match(driver_master) or INVERTER.match(driver_master):
                through = self.single_input(driver_master)
                inversions += bool(INVERTER.match(driver_master))
            else:
                answer = (None, 0, f"clock at {where} is driven by {driver_path} ({driver_master})")
                break
            where = f"{driver_path}/{through}"
            net = driver_pins.get(through)
        self.clocks[path] = answer
        return answer

    def reaches_port(self, net, port_bit, memo):
        """Whether a net comes from port_bit through buffers and inverter pairs."""
        if net in memo:
            return memo[net]
        start = net
        inversions = 0
        answer = False
        for _ in range(64):
            found, problem = self.driver(net)
            if problem:
                break
            kind, item, pin = found
            if kind == "port":
                answer = item == port_bit and inversions % 2 == 0
                break
            path, master, pins = self.design.cells[item]
            through = self.single_input(master)
            if not through or through not in pins or not (BUFFER.match(master) or INVERTER.match(master)):
                break
            inversions += bool(INVERTER.match(master))
            net = pins[through]
        memo[start] = answer
        return answer


def bit_name(module, port, index):
    return f"{port}[{index}]" if port in module.ranges else port


# ----------------------------------------------------------------------------
# Clock domains and synchronizers along a chain
# ----------------------------------------------------------------------------
def domain_faults(tracer, chain, flops, latches, broken):
    """A change of clock domain between two flops needs one lock-up latch,
    clocked by the launching flop's clock and shut in the half period after
    its active edge. Returns the faults and the number of changes."""
    faults = []
    changes = 0
    ahead_of = {}
    for position, path in latches:
        ahead_of.setdefault(position, []).append(path)
        if position == len(flops) or (position == 0 and not broken):
            faults.append(f"chain {chain}: lock-up latch {path} at an end of the chain")
    for position in range(1, len(flops)):
        launch, capture = flops[position - 1], flops[position]
        found = ahead_of.get(position, [])
        launch_port, launch_inversions, problem = tracer.clock(launch)
        capture_port, _, capture_problem = tracer.clock(capture)
        if problem or capture_problem:
            faults.append(f"chain {chain}: {problem or capture_problem}")
            continue
        if launch_port == capture_port:
            if found:
                faults.append(f"chain {chain}: lock-up latch {found[0]} between two {launch_port} flops")
            continue
        changes += 1
        if len(found) != 1:
            faults.append(f"chain {chain}: {launch} ({launch_port}) to {capture} ({capture_port}) "
                          f"with {len(found) or 'no'} lock-up latch{'es' if len(found) > 1 else ''}")
            continue
        latch = found[0]
        latch_port, latch_inversions, problem = tracer.clock(latch)
        launch_master = tracer.design.cells[tracer.index_of[launch]][1]
        latch_master = tracer.design.cells[tracer.index_of[latch]][1]
        launch_falls = bool(FALLING.match(launch_master)) ^ bool(launch_inversions % 2)
        open_while_high = latch_master.startswith("DHL") ^ bool(latch_inversions % 2)
        if problem:
            faults.append(f"chain {chain}: {problem}")
        elif latch_port != launch_port:
            faults.append(f"chain {chain}: lock-up latch {latch} clocked by {latch_port}, "
                          f"not by the launching {launch_port}")
        elif open_while_high != launch_falls:
            faults.append(f"chain {chain}: lock-up latch {latch} is transparent in the half period "
                          f"after {launch}'s active edge")
    return faults, changes


def first_stage_faults(chain, flops, latches, first_stages, level_of, broken):
    """A synchronizer's first stage must hand on to another flop of its own
    level, never to a lock-up latch, a partition or the scan output."""
    faults = []
    latch_ahead = {position for position, _ in latches}
    for position, path in enumerate(flops):
        if not any(fnmatch.fnmatchcase(path, glob) for glob in first_stages):
            continue
        if position + 1 == len(flops):
            if not broken:
                faults.append(f"chain {chain}: synchronizer first stage {path} ends the chain")
        elif position + 1 in latch_ahead:
            faults.append(f"chain {chain}: synchronizer first stage {path} ends a run at a lock-up latch")
        elif level_of(flops[position + 1]) != level_of(path):
            faults.append(f"chain {chain}: synchronizer first stage {path} ends a run at "
                          f"{flops[position + 1]}")
    return faults


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def write_bench(path, module, args, settings, lengths, inverting, hold):
    chains = len(lengths)
    longest = max([length for length in lengths if length > 0] or [1])
    segment = longest + MARGIN
    cycles = 4 * segment + longest
    lags = settings.get("lag_ns", {})
    for name, lag in lags.items():
        if name not in settings["clocks"] or not 0 < lag < settings["period_ns"] / 2:
            raise NetlistError(f"lag of {name} must be a shift clock's and under half the period")
    lagged = "".join(f"""
  reg               lagged_{name} = 1'b0;
  always @(shift_clock) lagged_{name} <= #({lag}) shift_clock;
""" for name, lag in lags.items())
    connections = []
    for name in module.port_order:
        direction = module.directions[name]
        width = port_width(module, name)
        if name == args.scan_in:
            connections.append(f".{name}(scan_in_drive)" if width else f".{name}(scan_in_drive[0])")
        elif name == args.scan_out:
            connections.append(f".{name}(scan_out_seen)" if width else f".{name}(scan_out_seen[0])")
        elif name in lags:
            connections.append(f".{name}(lagged_{name})")
        elif name in settings["clocks"]:
            connections.append(f".{name}(shift_clock)")
        elif direction == "input":
            connections.append(f".{name}({port_literal(width, hold.get(name, '0'))})")
        else:
            connections.append(f".{name}()")
    text = f"""// generated by tests/own/scan_shift.py for {module.name}
module scan_shift_tb;

  localparam int CHAINS  = {chains};
  localparam int SEGMENT = {segment};
  localparam int CYCLES  = {cycles};
  localparam int LENGTH [CHAINS] = '{{{", ".join(str(length) for length in lengths)}}};
  localparam bit INVERT [CHAINS] = '{{{", ".join(str(int(flag)) for flag in inverting)}}};

  reg               shift_clock = 1'b0;
  reg  [CHAINS-1:0] scan_in_drive;
  wire [CHAINS-1:0] scan_out_seen;
{lagged}
  {module.name} dut (
    {(","+chr(10)+"    ").join(connections)}
  );

  // Four segments, each longer than the longest chain: pairs of ones and
  // zeros, a walking one, a walking zero and alternating bits. Every chain
  // gets its own phase and offset, so two chains that are swapped or shorted
  // do not agree.
  function automatic bit pattern(int chain, int cycle);
    int part;
    int position;
    part = cycle / SEGMENT;
    position = cycle % SEGMENT;
    case (part)
      0:       return ((position + chain) >> 1) & 1;
      1:       return position == 3 + chain;
      2:       return position != 5 + 2 * chain;
      default: return (position + chain) & 1;
    endcase
  endfunction

  int compared   [CHAINS];
  int mismatches [CHAINS];
  int first_bad  [CHAINS];
  int measured   [CHAINS];
  int zeros      [CHAINS];
  logic first_seen [CHAINS];

  initial begin
    int failed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in_drive[chain] = pattern(chain, 0);
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_bad[chain] = -1;
      measured[chain] = -1;
      zeros[chain] = 0;
    end

    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      #({settings["period_ns"] / 2}) shift_clock = 1'b1;
      #({settings["period_ns"] / 2}) shift_clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen;
        seen = scan_out_seen[chain] ^ INVERT[chain];

        // walking one, found as a one after three zeros
        if (cycle > SEGMENT + 3 + chain && measured[chain] < 0) begin
          if (seen === 1'b1 && zeros[chain] >= 3)
            measured[chain] = cycle - (SEGMENT + 3 + chain);
          zeros[chain] = seen === 1'b0 ? zeros[chain] + 1 : 0;
        end

        if (LENGTH[chain] > 0 && cycle >= LENGTH[chain] && cycle - LENGTH[chain] < 4 * SEGMENT) begin
          compared[chain]++;
          if (seen !== pattern(chain, cycle - LENGTH[chain])) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = cycle;
              first_seen[chain] = scan_out_seen[chain];
            end
          end
        end
        scan_in_drive[chain] = pattern(chain, cycle);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] <= 0 || mismatches[chain] != 0 || compared[chain] == 0)
        failed++;
      if (mismatches[chain] != 0)
        $display("SHIFT chain %0d length %0d %s measured %0d compared %0d mismatches %0d first at cycle %0d (scan_out %b)",
                 chain, LENGTH[chain], INVERT[chain] ? "inverting" : "non-inverting", measured[chain],
                 compared[chain], mismatches[chain], first_bad[chain], first_seen[chain]);
      else
        $display("SHIFT chain %0d length %0d %s measured %0d compared %0d mismatches 0",
                 chain, LENGTH[chain], INVERT[chain] ? "inverting" : "non-inverting", measured[chain],
                 compared[chain]);
    end
    if (failed != 0) begin
      $display("SHIFT FAIL %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SHIFT PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
"""
    Path(path).write_text(text)
    return cycles


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def check(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = []
    report = []

    settings = level_settings(args.top, "shift")
    models = model_files(args.models)
    modules, design = load_design(args.netlist, args.top, models)
    module = modules[args.top]
    for port in (args.scan_in, args.scan_out, args.scan_enable, args.test_mode, *settings["clocks"]):
        if module.directions.get(port) is None:
            raise NetlistError(f"{args.top} has no port {port}")
    chain_count = port_width(module, args.scan_in) or 1
    if (port_width(module, args.scan_out) or 1) != chain_count:
        raise NetlistError(f"{args.scan_in} and {args.scan_out} differ in width")
    hold = {name: str(value) for name, value in settings["hold"].items()}
    hold.setdefault(args.scan_enable, "1")
    hold.setdefault(args.test_mode, "1")

    # trace every chain
    tracer = Tracer(design)
    traced = []
    for chain in range(chain_count):
        in_bit = bit_name(module, args.scan_in, chain)
        out_bit = bit_name(module, args.scan_out, chain)
        flops, inversions, broken, latches = tracer.chain(out_bit, in_bit)
        traced.append((flops, inversions, broken, latches))
        if broken:
            failures.append(f"chain {chain} broken: {broken}, {len(flops)} flops traced back from {out_bit}")
            report.append(f"chain {chain} {in_bit} -> {out_bit}: broken, {broken}")
        else:
            report.append(f"chain {chain} {in_bit} -> {out_bit}: {len(flops)} flops, "
                          f"{inversions} inversions, {len(latches)} lock-up latches")

    # clock domains and synchronizer first stages
    partitions = tuple(instance + "/" for paths in design.instances_of.values() for instance in paths)

    def level_of(path):
        return next((prefix for prefix in partitions if path.startswith(prefix)), "")

    first_stages = settings.get("first_stages", [])
    for chain, (flops, _, broken, latches) in enumerate(traced):
        faults, changes = domain_faults(tracer, chain, flops, latches, broken)
        faults += first_stage_faults(chain, flops, latches, first_stages, level_of, broken)
        failures.extend(faults)
        report.append(f"chain {chain}: {changes} changes of clock domain, {len(latches)} lock-up latches, "
                      f"{len(faults)} faults of domain or synchronizer")

    # every flop on exactly one chain
    sequential = [(path, master) for path, master, _ in design.cells if SEQUENTIAL.match(master)]
    on_chain = {}
    lockups = {}
    for chain, (flops, _, _, latches) in enumerate(traced):
        for path in flops:
            if path in on_chain:
                failures.append(f"{path} is on chains {on_chain[path]} and {chain}")
            on_chain[path] = chain
        for _, path in latches:
            if path in lockups:
                failures.append(f"{path} is on chains {lockups[path]} and {chain}")
            lockups[path] = chain
    exempt = [path for path, master in sequential
              if path not in on_chain and any(fnmatch.fnmatch(master, glob) for glob in settings["exempt"])]
    missing = [f"{path} ({master})" for path, master in sequential
               if path not in on_chain and path not in lockups and path not in set(exempt)]
    report.append(f"flops: {len(sequential)} in the netlist, {len(on_chain)} on chains, "
                  f"{len(lockups)} lock-up latches on chains, "
                  f"{len(exempt)} exempt ({', '.join(settings['exempt']) or 'none'}), {len(missing)} on no chain")
    if missing:
        failures.append(f"{len(missing)} flops on no chain, first {', '.join(missing[:5])}")
    if not sequential:
        failures.append("the netlist holds no flop")

    # scan enable of every scan flop
    enable_bit = bit_name(module, args.scan_enable, 0)
    memo = {}
    loose = [path for path, master, pins in design.cells
             if SEQUENTIAL.match(master) and "SE" in pins
             and not tracer.reaches_port(pins["SE"], enable_bit, memo)]
    scan_flops = sum(1 for _, master, pins in design.cells if SEQUENTIAL.match(master) and "SE" in pins)
    report.append(f"scan enable: {scan_flops - len(loose)} of {scan_flops} scan flops on {args.scan_enable}")
    if loose:
        failures.append(f"{len(loose)} scan flops with SE not on {args.scan_enable}, first {', '.join(loose[:5])}")

    # chain lists of this level and of its partitions
    lengths = [-1] * chain_count
    top_chains = read_chain_list(args.chains) if args.chains else None
    sub_lists = {}
    for item in args.sub_chains:
        name, _, path = item.partition("=")
        sub_lists[name] = read_chain_list(path)
    if top_chains is None and not sub_lists:
        report.append("no chain list given: lengths are taken from the netlist")
    for chain, (flops, inversions, broken, _) in enumerate(traced):
        own = [path for path in flops if not level_of(path)]
        partitioned = len(own) != len(flops)
        entry = None
        if top_chains is not None:
            listed = [item for item in top_chains if item["scan_in"] == bit_name(module, args.scan_in, chain)]
            if len(listed) != 1:
                failures.append(f"chain {chain}: {len(listed)} entries in {args.chains}")
            else:
                entry = listed[0]
                if entry["scan_out"] != bit_name(module, args.scan_out, chain):
                    failures.append(f"chain {chain}: listed to {entry['scan_out']}")
                if not broken and own != entry["members"]:
                    differ = next((i for i, pair in enumerate(zip(own, entry["members"])) if pair[0] != pair[1]),
                                  min(len(own), len(entry["members"])))
                    failures.append(f"chain {chain}: netlist order differs from the list at flop {differ} "
                                    f"({len(own)} traced, {entry['length']} listed)")

        # The list gives the length of a flat chain, broken or not. A chain
        # through partitions is measured on the netlist once its runs match.
        if entry is not None and not partitioned and not (broken and sub_lists):
            lengths[chain] = entry["length"]
        elif not broken:
            lengths[chain] = len(flops)
    if top_chains is not None and len(top_chains) != chain_count:
        failures.append(f"{args.chains} lists {len(top_chains)} chains, the netlist has {chain_count}")

    for name, listed in sub_lists.items():
        instances = design.instances_of.get(name, [])
        if not instances:
            failures.append(f"no instance of {name} for its chain list")
        for instance in instances:
            prefix = instance + "/"
            runs = []
            for flops, _, broken, _ in traced:
                current = None
                for path in flops:
                    if path.startswith(prefix):
                        if current is None:
                            current = []
                            runs.append(current)
                        current.append(path[len(prefix):])
                    else:
                        current = None
            # A run may hold several listed chains joined end to end.
            unmatched = list(listed)
            for run in runs:
                position = 0
                while position < len(run):
                    match = next((entry for entry in unmatched
                                  if run[position:position + entry["length"]] == entry["members"]), None)
                    if match is None:
                        failures.append(f"{instance}: flops {position} to {len(run) - 1} of a run of {len(run)} "
                                        f"match no listed chain of {name}")
                        break
                    unmatched.remove(match)
                    position += match["length"]
            for entry in unmatched:
                failures.append(f"{instance}: listed chain {entry['index']} of {name} not found whole")
            report.append(f"{instance}: {len(runs)} runs, {len(listed) - len(unmatched)} of {len(listed)} "
                          f"listed chains of {name} found whole")

    # Every SDFH link inverts once, so a chain of n flops inverts when n is odd.
    inverting = [length > 0 and length % 2 == 1 for length in lengths]
    for chain, (flops, inversions, broken, _) in enumerate(traced):
        if not broken and lengths[chain] > 0 and inversions % 2 != lengths[chain] % 2:
            failures.append(f"chain {chain}: {inversions} inversions on {lengths[chain]} flops")
        if lengths[chain] <= 0:
            failures.append(f"chain {chain}: no length to shift against")

    # shift in simulation
    bench = out / "scan_shift_tb.sv"
    cycles = write_bench(bench, module, args, settings, lengths, inverting, hold)
    code, log, seconds = simulate(args.simulator, models + args.netlist + [str(bench)], "scan_shift_tb",
                                  out, args.timeout)
    shift_lines = [line for line in log.splitlines() if line.startswith("SHIFT ")]
    report.extend(shift_lines)
    lags = ", ".join(f"{name} {lag} ns behind" for name, lag in settings.get("lag_ns", {}).items())
    report.append(f"simulation: {cycles} shift cycles in {seconds:.0f} s, exit {code}"
                  + (f", {lags} the other clocks" if lags else ""))
    verdict = shift_lines[-1] if shift_lines else ""
    if code is None:
        failures.append(f"simulation timed out after {args.timeout} s")
    elif not verdict.startswith("SHIFT PASS") or code != 0:
        bad = [line for line in shift_lines
               if re.match(r"SHIFT chain .*(length -1|compared 0 |mismatches [1-9])", line)]
        detail = "; ".join(bad[:4]) if bad else f"no verdict, see {out / 'sim.log'}"
        failures.append(f"simulation exit {code}: {detail}")
    return report, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True, help="module, and level in levels.toml")
    parser.add_argument("--models", required=True, help="file list of the cell and macro models")
    parser.add_argument("--chains", help="chain list of the top level")
    parser.add_argument("--sub-chains", action="append", default=[], help="MODULE=FILE for a partition")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        report, failures = check(args)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"SCAN FAIL {args.top}: {error}")
        return 1
    Path(args.out, "report.txt").write_text("\n".join(report + failures) + "\n")
    for line in report:
        print(line)
    for line in failures:
        print(f"FAIL {line}")
    if failures:
        print(f"SCAN FAIL {args.top}: {len(failures)} faults, see {Path(args.out, 'report.txt')}")
        return 1
    print(f"SCAN PASS {args.top}: every chain shifts its pattern, every flop is on a chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
