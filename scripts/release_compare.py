"""Before-and-after table of two sign-off runs of the final layout, as reStructuredText.

Each run is NAME:SIGNOFF:BUILD, with SIGNOFF sign-off's output folder and BUILD the flow's
build folder (its logs give the router's passes and the clock report)."""
import csv
import glob
import json
import re
import sys

MODES = ("func_hi", "func_lo", "scan_shift")
SLOW, FAST = "ss_100C_1v60", "ff_n40C_1v95"
CLOCKS = ("clk_core", "rxclk_i", "rxclk_t", "pclk")


def endpoint_slacks(signoff, mode, corner, check):
    slacks = []
    with open(f"{signoff}/timing/{mode}/{corner}/sta.tsv") as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if row and row[0] == "slack" and row[1] == check:
                slacks.append(float(row[4]))
    if not slacks:
        sys.exit(f"no {check} slacks in {signoff}/timing/{mode}/{corner}/sta.tsv")
    return slacks


def router_passes(log):
    runs = []
    for line in open(log):
        if "DRT-0194" in line:
            runs.append([0, None])
        elif "DRT-0199" in line and runs:
            runs[-1][0] += 1
            runs[-1][1] = int(re.search(r"= (\d+)", line).group(1))
    if not runs:
        sys.exit(f"no detailed route in {log}")
    return runs


def clock_report(log):
    figures = {}
    for line in open(log):
        match = re.match(r"^(?:PASS|FAIL)?\s+(\S+)\s+(farthest register|register skew)\s+(\S+) ns", line)
        if match:
            figures[(match.group(1), match.group(2))] = float(match.group(3))
    if "clock report: all passed" not in open(log).read():
        figures["verdict"] = "failed"
    return figures


def read_run(spec):
    name, signoff, build = spec.split(":")
    report = json.load(open(f"{signoff}/report.json"))
    figures = report["figures"]
    run = {"name": name, "verdict": report["verdict"]}
    for mode in MODES:
        setup = endpoint_slacks(signoff, mode, SLOW, "max")
        hold = endpoint_slacks(signoff, mode, FAST, "min")
        run[f"setup {mode}"] = f"{min(setup):+.3f} / {sum(s for s in setup if s < 0):.3f}"
        run[f"hold {mode}"] = f"{min(hold):+.3f}"
    clocks = clock_report(f"{build}/flow/logs/clock_report.log")
    for clock in CLOCKS:
        farthest = clocks.get((clock, "farthest register"))
        skew = clocks.get((clock, "register skew"))
        if farthest is None or skew is None:
            sys.exit(f"{clock} missing from {build}/flow/logs/clock_report.log")
        run[f"clock {clock}"] = f"{farthest:.3f} / {skew:.3f}"
    route = router_passes(f"{build}/flow/logs/5_2_route.log")
    describe = lambda runs: ", ".join("stopped before a pass" if left is None else f"{passes} ({left})" for passes, left in runs)
    run["route"] = describe(route)
    # each ECO round's route step, its starts in order (a start after DRT-1231 stops before a pass)
    start = lambda log: int(re.search(r"_route_(\d+)\.log$", log).group(1))
    rounds = []
    for number, folder in enumerate(("flow/logs", "flow/eco_round2/logs", "flow/eco_round3/logs"), 1):
        logs = sorted(glob.glob(f"{build}/{folder}/5_3_eco_route_*.log"), key=start)
        if logs:
            rounds.append(f"round {number}: " + describe([passes for log in logs for passes in router_passes(log)]))
    run["eco route"] = "; ".join(rounds) if rounds else "none"
    run["wire"] = f"{figures['wire_length_um'] / 1e6:.3f} m, {int(figures['vias']):,} vias"
    run["violations"] = f"{int(figures['router_violations'])} router, {int(figures['drc_violations'])} DRC, LVS {report['checks']['lvs']['status']}"
    run["power"] = f"{figures['power_mw']:.1f} mW, IR {figures['ir_drop_pct']:.2f}%"
    run["checks"] = f"{sum(1 for check in report['checks'].values() if check['status'] == 'pass')} passed"
    return run


ROWS = [
    ("setup func_hi", "setup WNS / TNS, ``func_hi`` ss (ns)"),
    ("setup func_lo", "setup WNS / TNS, ``func_lo`` ss (ns)"),
    ("setup scan_shift", "setup WNS / TNS, ``scan_shift`` ss (ns)"),
    ("hold func_hi", "hold WNS, ``func_hi`` ff (ns)"),
    ("hold func_lo", "hold WNS, ``func_lo`` ff (ns)"),
    ("hold scan_shift", "hold WNS, ``scan_shift`` ff (ns)"),
] + [(f"clock {clock}", f"``{clock}`` farthest register / skew, ss (ns)") for clock in CLOCKS] + [
    ("route", "detailed route: passes (violations left), each run of the route stage"),
    ("eco route", "detailed route of each ECO round's route step, start by start: passes (violations left)"),
    ("wire", "wire length and vias"),
    ("violations", "router, DRC and LVS"),
    ("power", "power (``workload``) and IR drop"),
    ("checks", "sign-off checks"),
    ("verdict", "sign-off verdict"),
]

runs = [read_run(spec) for spec in sys.argv[1:]]
lines = [".. list-table::", "   :header-rows: 1", "", "   * - figure"]
lines += [f"     - ``{run['name']}``" for run in runs]
for key, label in ROWS:
    lines.append(f"   * - {label}")
    lines += [f"     - {run[key]}" for run in runs]
print("\n".join(lines))
