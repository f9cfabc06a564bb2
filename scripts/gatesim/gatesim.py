#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "../.."))
TARGETS = {"capture": "capture-sim", "bist": "bist-sim", "four-state": "four-state"}

# outputs that are not data, checked for X and Z by four-state
CONTROL_OUTPUTS = (
    [f"link{link}_{name}" for link in range(8) for name in ("in_credit", "out_valid", "out_token")]
    + ["link_in_reset", "local_in_ready", "local_out_valid", "local_out_kind", "local_out_lane_valid",
       "cfg_awready", "cfg_wready", "cfg_bvalid", "cfg_bresp", "cfg_arready", "cfg_rvalid", "cfg_rresp",
       "test_bist_done", "test_bist_fail"]
)
CLOCK_MUXES = ["u_clock_mux_core0", "u_clock_mux_core1", "u_clock_mux_core2", "u_clock_mux_core3", "u_clock_mux_cfg"]


class SimError(Exception):
    pass


def say(target, text):
    print(f"{target}: {text}", flush=True)


def read_netlist(path):
    text = open(path).read()
    body = re.search(r"^module etu\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise SimError(f"{path}: no module etu")
    body = body.group(1)
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        direction, high, low, name = match.groups()
        if direction == "inout":
            raise SimError(f"{path}: inout port {name} is not supported")
        width = int(high) - int(low) + 1 if high else 1
        if high and int(low) != 0:
            raise SimError(f"{path}: port {name} does not start at bit 0")
        ports.append((direction, name, width))
    if not ports:
        raise SimError(f"{path}: no ports in module etu")
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\))?", re.M)
    used = {}
    names = {}
    for match in instance.finditer(body):
        cell = match.group(1)
        if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        used[cell] = used.get(cell, True) and match.group(3) is not None
        names[match.group(2).lstrip("\\")] = cell
    return ports, used, names


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain" and len(fields) == 6:
                chains[int(fields[1])] = {"length": int(fields[2]), "first": int(fields[3]),
                                          "last": int(fields[4]), "flops": []}
            elif fields[0] == "flop" and len(fields) == 5 and int(fields[1]) in chains:
                chain = chains[int(fields[1])]
                if int(fields[2]) != len(chain["flops"]):
                    raise SimError(f"{path}:{number}: flop out of order")
                chain["flops"].append((int(fields[3]), re.sub(r"\\(.)", r"\1", fields[4])))
            else:
                raise SimError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not chains or sorted(chains) != list(range(len(chains))):
        raise SimError(f"{path}: chains must be numbered from 0 without gaps")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"] or not chain["flops"]:
            raise SimError(f"{path}: chain {index} lists {len(chain['flops'])} flops for length {chain['length']}")
        if (chain["flops"][0][0], chain["flops"][-1][0]) != (chain["first"], chain["last"]):
            raise SimError(f"{path}: chain {index} phases disagree with its flops")
    return [chains[index] for index in range(len(chains))]


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def cell_models(used, cache):
    standard = sorted(cell for cell in used if "_ASAP7_75t_" in cell)
    key = hashlib.sha1(("\n".join(standard) + cells.FLOW_HOME + open(cells.__file__).read()).encode()).hexdigest()[:12]
    path = os.path.join(cache, f"cells_{key}.v")
    if not os.path.isfile(path) or not os.path.isfile(path + ".json"):
        os.makedirs(cache, exist_ok=True)
        part = f"{path}.{os.getpid()}"
        try:
            states = cells.write_models(standard, part, {cell for cell in standard if used[cell]})
        except cells.CellError as error:
            raise SimError(str(error))
        with open(part + ".json", "w") as handle:
            json.dump(states, handle)
        os.replace(part + ".json", path + ".json")
        os.replace(part, path)
    return path, json.load(open(path + ".json"))


def memory_models(used, overrides):
    unused = sorted(set(overrides) - set(used))
    if unused:
        raise SimError(f"the netlist has no macro {', '.join(unused)}")
    sources = []
    for cell in sorted(cell for cell in used if "_ASAP7_75t_" not in cell):
        model = overrides.get(cell, os.path.join(ROOT, "tb/models", f"{cell}.v"))
        if not os.path.isfile(model):
            raise SimError(f"no model for {cell} ({model} does not exist)")
        sources.append(model)
    return sources


# Both capture runs start with the same random contents and read data in
# every macro, so that paths from the macros capture known values. The array
# and the output registers are found in the model's source.
def memory_fill(names, sources):
    random = lambda msb: "{" + ", ".join(["$random(seed)"] * ((int(msb) + 32) // 32)) + "}"
    lines = ["  task automatic fill_memories();", "    int seed = SEED + 1000;"]
    for source in sources[1:]:
        text = open(source).read()
        module = re.search(r"^\s*module\s+(\w+)", text, re.M)
        array = re.search(r"\breg\s*\[(\d+):0\]\s*(\w+)\s*\[0:(\d+)\]\s*;", text)
        outputs = re.findall(r"\boutput\s+reg\s*\[(\d+):0\]\s*(\w+)", text)
        if not module or not array:
            raise SimError(f"{source}: no memory array to fill")
        msb, memory, last = array.groups()
        for instance in sorted(name for name, cell in names.items() if cell == module.group(1)):
            lines.append(f"    for (int word = 0; word <= {last}; word++)")
            lines.append(f"      dut.{escaped(instance)}.{memory}[word] = {random(msb)};")
            for output_msb, output in outputs:
                lines.append(f"    dut.{escaped(instance)}.{output} = {random(output_msb)};")
    lines.append("  endtask")
    return "\n".join(lines) + "\n"


def port_declarations(ports):
    lines = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"  logic {vector}{name} = '0;")
        else:
            lines.append(f"  wire {vector}{name};")
    return "\n".join(lines) + "\n"


def compile_bench(target, work, top, bench, netlist, sources):
    image = os.path.join(work, f"{top}.vvp")
    command = ["iverilog", "-g2012", "-s", top, "-I", work, "-I", HERE, "-o", image, bench, netlist] + sources
    log = os.path.join(work, "compile.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        errors = [line for line in open(log) if "error" in line.lower()]
        raise SimError(f"iverilog failed, see {log}: " + " ".join(line.strip() for line in errors[:3]))
    return image


def run_image(image, arguments, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["vvp", "-n", image] + arguments, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        return None
    return result.returncode


def run_all(runs, timeout, threads):
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        futures = {name: pool.submit(run_image, image, arguments, log, timeout)
                   for name, (image, arguments, log) in runs.items()}
        return {name: future.result() for name, future in futures.items()}


def bench_lines(log, prefix):
    if not os.path.isfile(log):
        return []
    return [line.rstrip() for line in open(log) if line.startswith(prefix)]


def finished(log):
    return os.path.isfile(log) and any("$finish called" in line for line in open(log))


# capture
def capture(args, ports, used, names, sources, netlist, states):
    target = TARGETS["capture"]
    chains = read_chains(args.chains)
    if len(chains) != dict((name, width) for _, name, width in ports).get("scan_in"):
        raise SimError(f"the netlist's scan_in is not {len(chains)} bits wide")
    for chain in chains:
        for _, flop in chain["flops"]:
            if flop not in names:
                raise SimError(f"scan flop {flop} is not in the netlist")
            if not names[flop].startswith("SDFH") or states.get(names[flop]) != "IQN":
                raise SimError(f"scan flop {flop} is a {names[flop]}, not an SDFH cell")
    for mux in CLOCK_MUXES:
        if f"{mux}.u_cell" not in names:
            raise SimError(f"clock mux cell {mux}.u_cell is not in the netlist")

    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    packed = lambda bits, values: "{" + ", ".join(f"{bits}'d{value}" for value in reversed(values)) + "}"
    with open(os.path.join(args.work, "capture_chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write(f"localparam int LONGEST = {longest};\n")
        handle.write(f"localparam int SEED = {args.seed};\n")
        handle.write(f"localparam int PULSES = {args.pulses};\n")
        handle.write(f"localparam logic [{16 * count - 1}:0] LENGTHS = {packed(16, [c['length'] for c in chains])};\n")
        handle.write(f"localparam logic [{4 * count - 1}:0] FIRST_PHASES = {packed(4, [c['first'] for c in chains])};\n")
        handle.write(f"localparam logic [{4 * count - 1}:0] LAST_PHASES = {packed(4, [c['last'] for c in chains])};\n")
    with open(os.path.join(args.work, "capture_ports.svh"), "w") as handle:
        handle.write(port_declarations(ports))
    # the state of every scan flop, read by name, chain c position p at bit LONGEST * c + p
    with open(os.path.join(args.work, "capture_state.svh"), "w") as handle:
        handle.write(f"  function automatic logic [{count * longest - 1}:0] scan_state();\n")
        handle.write(f"    logic [{count * longest - 1}:0] state;\n")
        handle.write("    state = 'x;\n")
        for index, chain in enumerate(chains):
            for position, (_, flop) in enumerate(chain["flops"]):
                handle.write(f"    state[{index * longest + position}] = dut.{escaped(flop)}.QN;\n")
        handle.write("    return state;\n  endfunction\n")
        handle.write(f"  task automatic deposit_state(logic [{count * longest - 1}:0] state);\n")
        for index, chain in enumerate(chains):
            for position, (_, flop) in enumerate(chain["flops"]):
                handle.write(f"    dut.{escaped(flop)}.IQN = state[{index * longest + position}];\n")
        handle.write("  endtask\n")
        for mux in CLOCK_MUXES:
            handle.write(f"  wire {mux}_out = dut.{escaped(mux + '.u_cell')}.Y;\n")
        handle.write(memory_fill(names, sources))

    image = compile_bench(target, args.work, "capture_tb", os.path.join(HERE, "capture_tb.sv"), netlist, sources)
    runs = {}
    for mode in ("capture", "reference"):
        log = os.path.join(args.work, f"{mode}.log")
        runs[mode] = (image, [f"+mode={mode}", f"+unload={os.path.join(args.work, mode + '.unload')}"], log)
    results = run_all(runs, args.timeout, args.threads)

    failures = []
    stopped = []
    changed = {}
    for mode, result in results.items():
        log = runs[mode][2]
        lines = bench_lines(log, "capture: ")
        for line in lines[:30]:
            print(line.replace("capture: ", f"{target}: {mode} run, ", 1))
        if result is None:
            stopped.append(f"the {mode} run passed {args.timeout} s")
        elif result != 0 or not finished(log):
            stopped.append(f"the {mode} run stopped early, see {log}")
        elif not any(line.startswith("capture: end") for line in lines):
            stopped.append(f"the {mode} run has no end line, see {log}")
        failures += [f"{line[len('capture: error '):]} ({mode} run)" for line in lines if line.startswith("capture: error ")]
        changed[mode] = [int(line.split()[2]) for line in lines if line.startswith("capture: changed ")]
    if stopped:
        return stopped + failures, None
    if not changed["reference"] or changed["reference"][-1] == 0:
        failures.append("the reference capture changed no flop")

    # the captured state of both runs, flop by flop
    unloaded = {}
    for mode in ("capture", "reference"):
        path = runs[mode][1][1].split("=", 1)[1]
        rows = [line.split() for line in open(path)] if os.path.isfile(path) else []
        if len(rows) != count or any(len(row) != 2 or int(row[0]) != index or len(row[1]) != chains[index]["length"]
                                     for index, row in enumerate(rows)):
            return failures + [f"the {mode} run wrote no readable unload file {path}"], None
        unloaded[mode] = [row[1] for row in rows]
    differing = []
    unknown = 0
    total = 0
    for index, chain in enumerate(chains):
        for position, (_, flop) in enumerate(chain["flops"]):
            captured = unloaded["capture"][index][position]
            expected = unloaded["reference"][index][position]
            total += 1
            unknown += expected not in "01"
            if captured != expected:
                differing.append((index, position, flop, captured, expected))
    for index, position, flop, captured, expected in differing[:8]:
        say(target, f"chain {index} position {position} {flop}: unloaded {captured}, reference {expected}")
    if differing:
        failures.append(f"{len(differing)} of {total} captured bits differ from the reference")
    summary = (f"{total} flops unloaded after {args.pulses} capture pulses, "
               f"{changed['reference'][-1]} changed by the capture, {unknown} unknown, "
               f"{len(differing)} differ from the reference")
    return failures, summary


# bist
def bist(args, ports, used, names, sources, netlist, states):
    target = TARGETS["bist"]
    with open(os.path.join(args.work, "bist_ports.svh"), "w") as handle:
        handle.write(port_declarations(ports))
    image = compile_bench(target, args.work, "bist_tb", os.path.join(HERE, "bist_tb.sv"), netlist, sources)
    runs = {start: (image, [f"+start={start}"],
                    os.path.join(args.work, f"{start}.log")) for start in args.starts}
    results = run_all(runs, args.timeout, args.threads)
    failures = []
    summaries = []
    for start, result in results.items():
        log = runs[start][2]
        lines = bench_lines(log, "bist: ")
        for line in lines[:20]:
            print(line.replace("bist: ", f"{target}: ", 1))
        if result is None:
            failures.append(f"the {start} run passed {args.timeout} s")
            continue
        if result != 0 or not finished(log):
            failures.append(f"the {start} run stopped early, see {log}")
            continue
        failures += [f"{line[len('bist: error '):]} (start from {start})" for line in lines if line.startswith("bist: error ")]
        results_line = [line for line in lines if line.startswith("bist: result ")]
        if not results_line:
            failures.append(f"the {start} run has no result line, see {log}")
        else:
            summaries.append(results_line[-1][len("bist: result "):])
    return failures, "; ".join(summaries)


# four-state
def four_state(args, ports, used, names, sources, netlist, states):
    target = TARGETS["four-state"]
    widths = {name: width for direction, name, width in ports if direction == "output"}
    missing = [name for name in CONTROL_OUTPUTS if name not in widths]
    if missing:
        raise SimError(f"control outputs missing from the netlist: {', '.join(missing)}")
    with open(os.path.join(args.work, "four_state_ports.svh"), "w") as handle:
        handle.write(port_declarations(ports))
        handle.write(f"  localparam int CONTROLS = {len(CONTROL_OUTPUTS)};\n")
        handle.write("  function automatic string unknown_control();\n")
        handle.write("    string found = \"\";\n")
        for name in CONTROL_OUTPUTS:
            handle.write(f"    if ($isunknown({name})) found = {{found, \" {name}=\", $sformatf(\"%b\", {name})}};\n")
        handle.write("    return found;\n  endfunction\n")
        handle.write("  function automatic int unknown_controls();\n    int count = 0;\n")
        for name in CONTROL_OUTPUTS:
            handle.write(f"    count += $isunknown({name});\n")
        handle.write("    return count;\n  endfunction\n")
        data = [name for name in widths if name not in CONTROL_OUTPUTS]
        handle.write("  function automatic int unknown_data();\n    int bits = 0;\n")
        for name in data:
            for bit in range(widths[name]):
                index = f"[{bit}]" if widths[name] > 1 else ""
                handle.write(f"    bits += $isunknown({name}{index});\n")
        handle.write("    return bits;\n  endfunction\n")
        handle.write(f"  localparam int DATA_BITS = {sum(widths[name] for name in data)};\n")
    image = compile_bench(target, args.work, "four_state_tb", os.path.join(HERE, "four_state_tb.sv"), netlist, sources)
    log = os.path.join(args.work, "four_state.log")
    result = run_all({"run": (image, [], log)}, args.timeout, 1)["run"]
    lines = bench_lines(log, "four_state: ")
    for line in lines[:20]:
        print(line.replace("four_state: ", f"{target}: ", 1))
    if result is None:
        return [f"the run passed {args.timeout} s"], None
    if result != 0 or not finished(log):
        return [f"the run stopped early, see {log}"], None
    failures = [line[len("four_state: error "):] for line in lines if line.startswith("four_state: error ")]
    summary = [line[len("four_state: result "):] for line in lines if line.startswith("four_state: result ")]
    if not summary:
        failures.append(f"the run has no result line, see {log}")
    return failures, summary[-1] if summary else None


def main():
    parser = argparse.ArgumentParser(description="gate-level simulations of the etu netlist")
    parser.add_argument("check", choices=sorted(TARGETS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cache", default=os.path.join(ROOT, "build/gatesim/cells"))
    parser.add_argument("--model", action="append", default=[], metavar="MACRO=FILE")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pulses", type=int, default=3)
    parser.add_argument("--starts", default="axi,pin")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    args.starts = [start for start in args.starts.split(",") if start]
    target = TARGETS[args.check]

    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise SimError(f"{tool} is not installed")
        for path in [args.netlist] + ([args.chains] if args.check == "capture" else []):
            if not path or not os.path.isfile(path):
                raise SimError(f"{path or 'the chain file'} does not exist")
        if args.check == "capture" and not 1 <= args.pulses <= 7:
            raise SimError("--pulses must be 1 to 7")
        overrides = {}
        for item in args.model:
            macro, _, path = item.partition("=")
            overrides[macro] = path
        if os.path.isdir(args.work):
            shutil.rmtree(args.work)
        os.makedirs(args.work)
        netlist = os.path.abspath(args.netlist)
        digest = hashlib.sha1(open(netlist, "rb").read()).hexdigest()[:8]
        say(target, f"netlist {netlist} (SHA-1 {digest})")
        ports, used, names = read_netlist(netlist)
        models, states = cell_models(used, args.cache)
        sources = [models] + memory_models(used, overrides)
        for model in sources[1:]:
            say(target, f"memory model {model}")
        check = {"capture": capture, "bist": bist, "four-state": four_state}[args.check]
        failures, summary = check(args, ports, used, names, sources, netlist, states)
    except (SimError, OSError, ValueError) as error:
        failures, summary = [str(error)], None
    if failures:
        for failure in failures[1:6]:
            say(target, f"also {failure}")
        say(target, f"FAIL {failures[0]}")
        sys.exit(1)
    say(target, f"PASS {summary}")


if __name__ == "__main__":
    main()
