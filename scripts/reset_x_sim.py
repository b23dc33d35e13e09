#!/usr/bin/env python3
# ============================================================================
# reset_x_sim.py
# Four-state reset simulation of a netlist
# ============================================================================

import re
import subprocess
import sys
import time
from pathlib import Path

ROOT          = Path(__file__).resolve().parent.parent
BENCH         = ROOT / "tb" / "reset_x_tb.sv"

CONTROLS      = ["mesh_req_ready", "mesh_cxl_valid", "cmd0_valid", "cmd1_valid", "reg_ack"]
BUILD_LIMIT_S = 900
RUN_LIMIT_S   = 3600

report_lines = []


def say(line=""):
    print(line, flush=True)
    report_lines.append(line)


def run(command, log, limit):
    start = time.time()
    try:
        with open(log, "w") as file:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=limit)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = f"time-out after {limit} s"
    return status, time.time() - start


def simulate(work, models):
    build = ["iverilog", "-g2012", "-o", str(work / "reset_x.vvp"), "-s", "reset_x_tb",
             str(BENCH), *map(str, models)]
    status, seconds = run(build, work / "build.log", BUILD_LIMIT_S)
    say(f"Build {seconds:.0f} s, status {status}")
    if status != 0:
        return None, f"iverilog failed, see {work / 'build.log'}"

    status, seconds = run(["vvp", "-n", str(work / "reset_x.vvp")], work / "sim.log", RUN_LIMIT_S)
    say(f"Simulation {seconds:.0f} s, status {status}")
    if status != 0:
        return None, f"vvp failed, see {work / 'sim.log'}"

    log = (work / "sim.log").read_text()
    if not re.search(r"^done$", log, re.M):
        return None, f"simulation did not finish, see {work / 'sim.log'}"
    return log, ""


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: reset_x_sim.py NETLIST WORK_DIR REPORT MODEL...")
    netlist, work, report = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    models = [netlist] + [Path(model) for model in sys.argv[4:]]
    missing = [str(path) for path in models + [BENCH] if not path.is_file()]
    if missing:
        sys.exit(f"reset_x_sim: missing {', '.join(missing)}")
    work.mkdir(parents=True, exist_ok=True)
    report.parent.mkdir(parents=True, exist_ok=True)

    say(f"Netlist {netlist}")
    log, problem = simulate(work, models)
    failures = [problem] if problem else []

    if log:
        for line in re.findall(r"^(?:reset|window) .*$", log, re.M):
            say(line[0].upper() + line[1:])

        say("Last unknown is the last clk cycle, counted from the start, with the output X or Z")
        say()
        say(f"{'Control output':<18}{'Samples':>8}{'Unknown':>9}{'Last unknown':>14}{'End value':>11}")
        for name in CONTROLS:
            match = re.search(rf"^control {name} samples (\d+) unknown (\d+) last_unknown_cycle (-?\d+) value (\w)$", log, re.M)
            if not match:
                failures.append(f"{name} not reported")
                continue
            samples, unknown, last = map(int, match.groups()[:3])
            say(f"{name:<18}{samples:>8}{unknown:>9}{'never' if last < 0 else last:>14}{match.group(4):>11}")
            if samples == 0:
                failures.append(f"{name} never sampled")
            if unknown:
                failures.append(f"{name} unknown in {unknown} of {samples} samples")

        say()
        say(f"{'Data output':<18}{'Width':>8}{'Unknown':>9}")
        for name, width, unknown in re.findall(r"^data (\w+) width (\d+) unknown (\d+)$", log, re.M):
            say(f"{name:<18}{width:>8}{unknown:>9}")

    say()
    for failure in failures:
        say(f"FAIL  {failure}")
    say(f"RESET X SIM {'FAIL' if failures else 'PASS'}")
    report.write_text("\n".join(report_lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
