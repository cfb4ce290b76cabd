#!/usr/bin/env python3
"""Latency and clock switching figures from the testbench, against the specification."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

RUNS = ("switch", "throughput")
PROBE = "scripts/bench_figures.sv"
PROBE_TOP = "bench_figures_probe"

LATENCY = 8                 # S0 to the east pins, core cycles, both modes
CROSSING = 4                # rx write to S0: three synchronizer stages and the read register
SWITCHES_EACH_WAY = 50
SHORTEST_PHASE_NS = 6.4     # half of the clk_hi period
PAIRS_PER_MODE = 500        # fewer compared pairs would make the latency figure weak


def verdict(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL':<5} {name:<24} {detail}", flush=True)
    return 0 if ok else 1


def sram_copy(source, folder):
    """The kit's SRAM model with its access messages off (VERBOSE 0), as a run-time copy."""
    text = open(source).read()
    text, count = re.subn(r"(parameter\s+VERBOSE\s*=\s*)1", r"\g<1>0", text)
    if count != 1:
        raise ValueError(f"{source} has no VERBOSE parameter to turn off")
    copy = os.path.join(folder, os.path.basename(source))
    with open(copy, "w") as output:
        output.write(text)
    return copy


def build(args, design):
    """Verilator build of the bench inside the probe; redone when an input's content changes."""
    bench = design["bench"]
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    cells = os.path.join(pdk, "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    srams = os.path.join(pdk, "sky130A/libs.ref/sky130_sram_macros/verilog")
    macros = [os.path.join(srams, f"{name}.v") for name in design.get("macros") or []]
    sources = design["files"] + bench["files"] + [PROBE]
    missing = [path for path in sources + macros + [os.path.join(cells, "primitives.v")] if not os.path.isfile(path)]
    if missing:
        raise RuntimeError("missing " + " ".join(missing))

    os.makedirs(args.build, exist_ok=True)
    models = [sram_copy(path, args.build) for path in macros]
    # kit cells in the RTL (a clock gate and an OR) take the kit's functional models
    models += [os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v")]
    includes = [f"-I{folder}" for folder in (design.get("inc") or []) + (bench.get("inc") or [])]
    defines = [f"-D{name}" for name in (design.get("defines") or []) + (bench.get("defines") or [])]
    folder = os.path.join(args.build, "obj")
    command = ["verilator", "--binary", "--timing", f"-j", str(args.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", bench.get("timescale") or "1ns/1ps", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--top-module", PROBE_TOP, "--Mdir", folder] + includes + defines + sources + models

    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources + models:
        digest.update(open(path, "rb").read())
    stamp = os.path.join(args.build, "build.sha256")
    binary = os.path.join(folder, f"V{PROBE_TOP}")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        return binary, 0.0

    started = time.time()
    if os.path.exists(stamp):
        os.remove(stamp)
    with open(os.path.join(args.build, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0 or not os.path.isfile(binary):
        errors = [line.strip() for line in open(os.path.join(args.build, "build.log")) if "%Error" in line]
        raise RuntimeError("verilator failed: " + " | ".join(errors[:3]))
    with open(stamp, "w") as output:
        output.write(digest.hexdigest())
    return binary, time.time() - started


def run(binary, name, period, folder, timeout):
    log = os.path.join(folder, f"{name}.log")
    started = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run([binary, f"+test={name}", f"+period_ns={period}"], stdout=output,
                                    stderr=subprocess.STDOUT, timeout=timeout, cwd=os.getcwd())
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    return name, log, status, time.time() - started


def parse(path):
    """Figures, probe counts, the bench's verdict and its loss reports from one run's log."""
    found = {"figures": {}, "probe": {}, "lost_pairs": 0, "lost_reports": 0, "errors": None, "passed": False,
             "switch_note": None, "finished": False, "unmarked": 0}
    for line in open(path, errors="replace"):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "FIGURE" and len(fields) == 3:
            found["figures"][fields[1]] = float(fields[2])
        elif fields[0] == "PROBE" and len(fields) == 6 and fields[2] == "cycles":
            found["probe"][(fields[1], "cycles", "")] = int(fields[3])
            found["probe"][(fields[1], "pairs", "")] = int(fields[5])
        elif fields[0] == "PROBE" and len(fields) == 6 and fields[2] == "delay":
            found["probe"][(fields[1], "delay", fields[3])] = int(fields[5])
        elif fields[0] == "PROBE" and len(fields) == 4:
            found["probe"][(fields[1], fields[2], "")] = int(fields[3])
        elif line.startswith("BENCH PASS"):
            found["passed"] = True
        elif line.startswith("BENCH FAIL:"):
            found["errors"] = int(fields[2])
        elif "$finish" in line:
            found["finished"] = True
        loss = re.search(r"direction \d lost (\d+) pairs .*with no flush allowed", line)
        if loss:
            found["lost_pairs"] += int(loss.group(1))
            found["lost_reports"] += 1
        if "marked pair matches no pair sent" in line or "a flush never produced its marked pair" in line:
            found["unmarked"] += 1
        note = re.search(r"(\d+) switches, marks (\d+)/(\d+)", line)
        if note:
            found["switch_note"] = tuple(int(value) for value in note.groups())
    return found


def latency(results, mode):
    """Delays at which S0 and the pins never disagree in a mode, with the pairs compared."""
    pairs = sum(found["probe"].get((mode, "pairs", ""), 0) for found in results.values())
    delays = []
    seen = False
    for delay in range(16):
        counts = [found["probe"].get((mode, "delay", str(delay))) for found in results.values()]
        counts = [count for count in counts if count is not None]
        seen = seen or bool(counts)
        if counts and sum(counts) == 0:
            delays.append(delay)
    return delays, pairs, seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/checks/bench_figures")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for the build")
    parser.add_argument("--run-timeout", type=float, default=300.0, help="seconds for each run")
    parser.add_argument("--log", action="append", default=[], metavar="RUN=FILE",
                        help="judge this log instead of running the bench; only the runs given are judged")
    args = parser.parse_args()
    started = time.time()

    # runs: given logs, or a build and fresh runs
    logs = {}
    for item in args.log:
        name, _, path = item.partition("=")
        if name not in RUNS or not os.path.isfile(path):
            return verdict(False, "bench_figures", f"cannot run: no log {path} for a run among {RUNS}")
        logs[name] = path
    if not logs:
        if not shutil.which("verilator"):
            return verdict(False, "bench_figures", "cannot run: verilator not found")
        version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
        print(f"note: {version or 'verilator of unknown version'}", flush=True)
        try:
            design = json.load(open("design.json"))
            period = design["clocks"][0]["period_ns"]
            binary, seconds = build(args, design)
        except (OSError, KeyError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
            return verdict(False, "bench_figures", f"cannot run: {error}")
        print(f"bench build: {'up to date' if seconds == 0 else f'{seconds:.0f} s'}", flush=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            jobs = [pool.submit(run, binary, name, period, args.build, args.run_timeout) for name in RUNS]
            for job in jobs:
                name, path, status, seconds = job.result()
                print(f"bench run {name}: {seconds:.1f} s, exit {status}, log {path}", flush=True)
                if status != 0:
                    return verdict(False, "bench_figures", f"cannot run: run {name} ended with {status}")
                logs[name] = path

    results = {name: parse(path) for name, path in logs.items()}
    failures = 0
    for name, found in results.items():
        if not found["finished"] or "cycles" not in found["figures"]:
            failures += verdict(False, f"bench_{name}", "the run did not finish and print its figures")
        else:
            bench = "BENCH PASS" if found["passed"] else f"BENCH FAIL with {found['errors']} errors"
            print(f"note: run {name} ends {bench}; the bench's own checks are judged by signoff", flush=True)

    # S0 to the east pins, measured by the probe in each mode
    for mode in ("func_hi", "func_lo"):
        if mode == "func_lo" and "switch" not in results:
            continue
        delays, pairs, seen = latency(results, mode)
        detail = (f"{'/'.join(str(delay) for delay in delays) or 'none'} core cycles over {pairs} pairs, "
                  f"limit {LATENCY} with at least {PAIRS_PER_MODE} pairs")
        if not seen:
            detail = "no probe counts in the logs"
        failures += verdict(seen and delays == [LATENCY] and pairs >= PAIRS_PER_MODE, f"latency_s0_{mode}", detail)

    # rx write to the east pins as the bench measures it, with three cycles of crossing
    for name, found in results.items():
        low = found["figures"].get("latency_min_cycles")
        high = found["figures"].get("latency_max_cycles")
        ok = low is not None and int(low) == LATENCY + CROSSING
        detail = (f"{low:.0f} to {high:.0f} core cycles, shortest limit {LATENCY + CROSSING} "
                  f"({LATENCY} plus {CROSSING} for the FIFO crossing)" if low is not None else "no figure")
        failures += verdict(ok, f"latency_rx_{name}", detail)

    if "switch" in results:
        found = results["switch"]
        to_lo = found["probe"].get(("func_lo", "switches_to", ""))
        to_hi = found["probe"].get(("func_hi", "switches_to", ""))
        ok = to_lo is not None and to_hi is not None and min(to_lo, to_hi) >= SWITCHES_EACH_WAY
        failures += verdict(ok, "switches", f"{to_lo} to func_lo and {to_hi} to func_hi, "
                            f"limit {SWITCHES_EACH_WAY} each way")

        high = found["figures"].get("core_min_high_ns")
        low = found["figures"].get("core_min_low_ns")
        ok = high is not None and low is not None and min(high, low) >= SHORTEST_PHASE_NS - 0.001
        failures += verdict(ok, "core_shortest_phase", f"high {high} ns, low {low} ns, limit {SHORTEST_PHASE_NS} ns")

        lost = 2 * found["lost_pairs"]
        truncated = found["errors"] is not None and found["errors"] > 40 and lost
        marks = found["switch_note"]
        detail = f"{'at least ' if truncated else ''}{lost} dwords in {found['lost_reports']} reports, limit 0"
        if marks:
            detail += f", over {marks[1]} and {marks[2]} flush marks"
        if found["unmarked"]:
            detail += f", {found['unmarked']} flushes without their mark"
        failures += verdict(lost == 0 and not found["unmarked"] and marks is not None, "dwords_lost_after_flush",
                            detail)

    judged = ", ".join(sorted(results))
    print(f"bench figures: runs {judged}, {time.time() - started:.0f} s, "
          f"{'all passed' if failures == 0 else f'{failures} failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
