#!/usr/bin/env python3
# ============================================================================
# scan_sim.py
# Scan chain trace and shift flush of a netlist
# ============================================================================

import random
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT          = Path(__file__).resolve().parent.parent
BENCH         = ROOT / "tb" / "scan_shift_tb.sv"

CHAINS        = 16
MARKER        = [0, 0, 1, 1]
EXTRA_BITS    = 60
MAX_CYCLES    = 16384
BUILD_LIMIT_S = 900
RUN_LIMIT_S   = 3600

# Cells that carry scan data between flops: input, output, inversion
PASS_CELLS = [
    (re.compile(r"^(BUF|HB)"), "A", "Y", 0),
    (re.compile(r"^(INV|CKINV)"), "A", "Y", 1),
    (re.compile(r"^(DLL|DHL)"), "D", "Q", 0),
    (re.compile(r"^assign$"), "A", "Y", 0),
]
CLOCK_CELLS = [
    (re.compile(r"^(BUF|HB|INV|CKINV)"), "A"),
    (re.compile(r"^ICG"), "CLK"),
    (re.compile(r"^assign$"), "A"),
]
OUTPUT_PINS   = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
SCAN_FLOP     = re.compile(r"^SDF")

report_lines = []


def say(line=""):
    print(line, flush=True)
    report_lines.append(line)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    text = Path(path).read_text()
    if not re.search(r"^\s*module\s", text, re.M):
        sys.exit(f"scan_sim: no module in {path}")

    ports = {"input": set(), "output": set()}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = net_name(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[direction].add(f"{name}[{bit}]")
            else:
                ports[direction].add(name)

    cells = {}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
    for master, name, body in instance.findall(text):
        if master in keywords:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            net = net.strip()
            if net and not net.startswith("{"):
                pins[pin] = net_name(net)
        cells[net_name(name)] = (master, pins)

    for left, right in re.findall(r"^\s*assign\s+(\S+(?: \S+)?)\s*=\s*([^;]+);", text, re.M):
        cells[f"assign {net_name(left)}"] = ("assign", {"A": net_name(right), "Y": net_name(left)})

    loads = defaultdict(list)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return ports, cells, loads, drivers


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

def scan_sinks(net, cells, loads, scan_outputs):
    sinks = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in scan_outputs:
            sinks.append((net, inversions))
        for name, pin in loads[net]:
            master, pins = cells[name]
            if pin == "SI":
                sinks.append((name, inversions))
                continue
            for pattern, input_pin, output_pin, inversion in PASS_CELLS:
                if pattern.match(master) and pin == input_pin and output_pin in pins:
                    stack.append((pins[output_pin], inversions + inversion))
    return sinks


def clock_port(net, cells, drivers, input_ports, known):
    path = []
    while net not in known:
        path.append(net)
        if net in input_ports:
            known[net] = net
            break
        driver = drivers.get(net)
        source = None
        if driver:
            master, pins = cells[driver[0]]
            for pattern, input_pin in CLOCK_CELLS:
                if pattern.match(master):
                    source = pins.get(input_pin)
        if source is None or len(path) > 64:
            known[net] = "none"
            break
        net = source
    for step in path:
        known[step] = known[net]
    return known[net]


def trace_chains(netlist):
    ports, cells, loads, drivers = read_netlist(netlist)
    scan_outputs = {port for port in ports["output"] if port.startswith("scan_out[")}
    scan_inputs = sorted((port for port in ports["input"] if port.startswith("scan_in[")),
                         key=lambda port: int(port[8:-1]))
    known_clocks = {}
    on_chain = set()
    chains = []
    faults = []

    for index, scan_input in enumerate(scan_inputs):
        chain = {"index": index, "flops": [], "inversions": 0, "clocks": set(), "fault": ""}
        net = scan_input
        while True:
            sinks = scan_sinks(net, cells, loads, scan_outputs)
            if len(sinks) != 1:
                where = chain["flops"][-1] if chain["flops"] else scan_input
                chain["fault"] = f"{'broken' if not sinks else 'forks'} after {where}"
                break
            sink, inversions = sinks[0]
            chain["inversions"] += inversions
            if sink in scan_outputs:
                if sink != f"scan_out[{index}]":
                    chain["fault"] = f"ends on {sink}"
                break
            if sink in on_chain:
                chain["fault"] = f"reaches {sink} a second time"
                break
            on_chain.add(sink)
            chain["flops"].append(sink)
            master, pins = cells[sink]
            chain["clocks"].add(clock_port(pins.get("CLK", ""), cells, drivers, ports["input"], known_clocks))
            if "QN" in pins:
                chain["inversions"] += 1
                net = pins["QN"]
            elif "Q" in pins:
                net = pins["Q"]
            else:
                chain["fault"] = f"{sink} has no output connected"
                break
        chains.append(chain)
        if chain["fault"]:
            faults.append(f"chain {index} {chain['fault']}")

    scan_flops = [name for name, (master, pins) in cells.items() if SCAN_FLOP.match(master)]
    orphans = sorted(set(scan_flops) - on_chain)
    if len(chains) != CHAINS:
        faults.append(f"{len(chains)} chains, {CHAINS} expected")
    for name in orphans[:10]:
        faults.append(f"scan flop {name} is on no chain")
    if len(orphans) > 10:
        faults.append(f"{len(orphans) - 10} more scan flops are on no chain")
    return chains, len(scan_flops), faults


# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

def write_pattern(path, chains):
    longest = max(len(chain["flops"]) for chain in chains)
    length = longest + len(MARKER) + EXTRA_BITS
    cycles = length + longest + 1
    bits = []
    for chain in chains:
        draw = random.Random(chain["index"])
        bits.append(MARKER + [draw.randint(0, 1) for _ in range(length - len(MARKER))])
    with open(path, "w") as file:
        for cycle in range(cycles):
            word = [bits[chain][cycle] if cycle < length else 0 for chain in range(len(chains))]
            file.write("".join(str(bit) for bit in reversed(word)) + "\n")
    return bits, length, cycles


def run(command, log, limit):
    start = time.time()
    try:
        with open(log, "w") as file:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=limit)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = f"time-out after {limit} s"
    return status, time.time() - start


def simulate(work, models, chains):
    bits, length, cycles = write_pattern(work / "pattern.txt", chains)
    if cycles > MAX_CYCLES:
        return None, f"{cycles} cycles exceed the bench's {MAX_CYCLES}"

    build = ["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb",
             str(BENCH), *map(str, models)]
    status, seconds = run(build, work / "build.log", BUILD_LIMIT_S)
    say(f"Build {seconds:.0f} s, status {status}")
    if status != 0:
        return None, f"iverilog failed, see {work / 'build.log'}"

    simulation = ["vvp", "-n", str(work / "scan_shift.vvp"),
                  f"+pattern={work / 'pattern.txt'}", f"+cycles={cycles}"]
    status, seconds = run(simulation, work / "sim.log", RUN_LIMIT_S)
    say(f"Shift {cycles} cycles {seconds:.0f} s, status {status}")
    if status != 0:
        return None, f"vvp failed, see {work / 'sim.log'}"

    outputs = {}
    for line in (work / "sim.log").read_text().splitlines():
        match = re.match(r"^scan_out (\d+) ([01xzXZ]+)$", line)
        if match:
            outputs[int(match.group(1))] = match.group(2)[::-1]
    if len(outputs) != cycles - 1:
        return None, f"{len(outputs)} of {cycles - 1} cycles in the simulation log"

    # The bit driven before edge n leaves a chain of length L after edge n + L
    for chain in chains:
        polarity = chain["inversions"] % 2
        errors = 0
        first = None
        for cycle in range(length):
            value = outputs[cycle + len(chain["flops"])][chain["index"]]
            if value not in "01" or int(value) != bits[chain["index"]][cycle] ^ polarity:
                errors += 1
                first = cycle if first is None else first
        chain["checked"] = length
        chain["errors"] = errors
        chain["first_error"] = first
    return length, ""


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) < 5:
        sys.exit("usage: scan_sim.py NETLIST WORK_DIR REPORT MODEL...")
    netlist, work, report = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    models = [netlist] + [Path(model) for model in sys.argv[4:]]
    missing = [str(path) for path in models + [BENCH] if not path.is_file()]
    if missing:
        sys.exit(f"scan_sim: missing {', '.join(missing)}")
    work.mkdir(parents=True, exist_ok=True)
    report.parent.mkdir(parents=True, exist_ok=True)

    say(f"Netlist {netlist}")
    start = time.time()
    chains, scan_flops, faults = trace_chains(netlist)
    say(f"Trace {time.time() - start:.0f} s, {scan_flops} scan flops, {len(chains)} chains")

    problem = ""
    if faults:
        problem = "trace failed, shift not simulated"
    else:
        checked, problem = simulate(work, models, chains)

    say()
    say(f"{'Chain':>5}  {'Clock':<12}{'Length':>7}{'Inversions':>11}{'Checked':>9}{'Errors':>8}  First error")
    for chain in chains:
        clock = "/".join(sorted(chain["clocks"])) or "-"
        first = chain.get("first_error")
        say(f"{chain['index']:>5}  {clock:<12}{len(chain['flops']):>7}{chain['inversions']:>11}"
            f"{chain.get('checked', 0):>9}{chain.get('errors', 0):>8}  {'-' if first is None else f'bit {first}'}")
    say()

    failures = list(faults)
    if problem:
        failures.append(problem)
    failures += [f"chain {chain['index']}: {chain['errors']} bits lost, flipped or unknown"
                 for chain in chains if chain.get("errors")]
    for failure in failures:
        say(f"FAIL  {failure}")
    say(f"SCAN SIM {'FAIL' if failures else 'PASS'}")
    report.write_text("\n".join(report_lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
