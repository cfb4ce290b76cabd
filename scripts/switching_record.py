#!/usr/bin/env python3
"""Clock switching record (runs/switching.rst) from sign-off's outputs of one layout."""

import argparse
import json
import math
import pathlib
import re
import sys
import textwrap

SWITCHES_EACH_WAY = 50
SHORTEST_PHASE_NS = 6.4
MODES = ("func_hi", "func_lo")
SIDES = ("hi", "lo")


def fail(message):
    sys.exit(f"switching_record: {message}")


def read_switch_log(path):
    """The switch run's own figures, its verdict and every loss or switch it reported."""
    found = {"path": path, "switches": None, "marks": None, "dropped": None, "high": None, "low": None,
             "verdict": None, "errors": 0, "lost_pairs": 0, "unmarked": 0, "bad_switches": 0, "notes": []}
    for line in path.read_text(errors="replace").splitlines():
        summary = re.search(r"(\d+) switches, marks (\d+)/(\d+), lost (\d+)/(\d+)", line)
        if summary:
            values = [int(value) for value in summary.groups()]
            found["switches"] = values[0]
            found["marks"] = tuple(values[1:3])
            found["dropped"] = tuple(values[3:5])
            found["notes"].append(line.strip())
        figure = re.match(r"FIGURE core_min_(high|low)_ns (\S+)", line)
        if figure:
            found[figure.group(1)] = float(figure.group(2))
            found["notes"].append(line.strip())
        loss = re.search(r"direction \d lost (\d+) pairs .*with no flush allowed", line)
        if loss:
            found["lost_pairs"] += int(loss.group(1))
        if "marked pair matches no pair sent" in line or "a flush never produced its marked pair" in line:
            found["unmarked"] += 1
        if re.search(r"MODE reads .* after a switch|core clock period .* expected", line):
            found["bad_switches"] += 1
        if line.startswith("BENCH PASS"):
            found["verdict"] = "pass"
        failed = re.match(r"BENCH FAIL: (\d+) errors", line)
        if failed:
            found["verdict"] = "fail"
            found["errors"] = int(failed.group(1))
    if found["switches"] is None or found["high"] is None or found["verdict"] is None:
        fail(f"{path} is not a finished switch run")
    return found


def start_of(path):
    """The start of a run: the gate-level check names it in the log's name, the bench in its command."""
    start = re.search(r"switch\.(seed(\d+)|ones)\.log$", path.name)
    if start:
        return "all ones" if start.group(1) == "ones" else f"seed {start.group(2)}"
    command = path.with_name(path.name + ".cmd")
    seeds = re.findall(r"\+verilator\+seed\+(\d+)", command.read_text()) if command.is_file() else []
    return f"seed {seeds[-1]}" if seeds else "default seed"


def worst_slacks(table, corner_sdc):
    """Setup and hold slack at each side's enable register and gate, from sign-off's timing table."""
    rows = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 7:
            continue
        check, value, endpoint = fields[2], float(fields[4]), fields[5]
        for side in SIDES:
            for point, pattern in (("enable", rf"^u_clock_mux\.{side}_enabled\S*/D$"),
                                   ("gate", rf"^u_clock_mux\.u_gate_{side}\.u_cell/GATE$")):
                if re.match(pattern, endpoint) and check in ("setup", "hold"):
                    key = (side, point, check)
                    rows[key] = min(rows.get(key, math.inf), value)
    constants = set()
    sdc = corner_sdc.read_text() if corner_sdc.is_file() else ""
    for side in SIDES:
        if re.search(rf"set_case_analysis [01] \[get_pins \{{u_clock_mux\.u_gate_{side}\.u_cell/GATE\}}\]", sdc):
            constants.add(side)
    return rows, constants


def slack_text(rows, constants, side, point, check):
    value = rows.get((side, point, check))
    if value is not None:
        return f"{value:+.3f}"
    if point == "gate" and side in constants:
        return "constant"
    return "no path"


def signoff_item(folder, check, name):
    """Sign-off's verdict on one item of a check, from that run's report, or None."""
    report = pathlib.Path(folder) / "report.json"
    if not report.is_file():
        return None
    items = json.loads(report.read_text())["checks"].get(check, {}).get("items", [])
    for item in items:
        if item["name"] == name:
            return item["status"], item["text"].split("; see ")[0]
    return None


def database_of(folder):
    """The final database that a sign-off run read, as path and short hash, or None."""
    report = pathlib.Path(folder) / "report.json"
    if not report.is_file():
        return None
    for path, digest in json.loads(report.read_text()).get("inputs", {}).items():
        if path.endswith(".odb"):
            return f"``{path}`` (sha256 {digest[:12]})"
    return None


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="sign-off output folder whose bench check ran the RTL")
    parser.add_argument("--rtl-run", required=True, help="that run's name in runs/")
    parser.add_argument("--netlist", required=True, help="sign-off output folder whose gatesim check ran the final netlist")
    parser.add_argument("--netlist-run", required=True)
    parser.add_argument("--timing", required=True, help="sign-off output folder with the timing reports")
    parser.add_argument("--timing-run", required=True)
    parser.add_argument("--corners", nargs=2, default=["ss_100C_1v60", "ff_n40C_1v95"], metavar=("SLOW", "FAST"))
    parser.add_argument("--out", default="runs/switching.rst")
    args = parser.parse_args()

    # switch runs: the RTL from the bench check, the final netlist from every start of gatesim
    rtl_log = pathlib.Path(args.rtl) / "bench" / "run.test=switch.log"
    if not rtl_log.is_file():
        fail(f"no RTL switch run at {rtl_log}")
    netlist_logs = sorted((pathlib.Path(args.netlist) / "gatesim" / "final").glob("run.test=switch.*.log"))
    if not netlist_logs:
        fail(f"no final-netlist switch runs under {args.netlist}/gatesim/final")
    runs = [("RTL", args.rtl_run, start_of(rtl_log), read_switch_log(rtl_log))]
    runs += [("final netlist", args.netlist_run, start_of(path), read_switch_log(path)) for path in netlist_logs]

    # enable slack in each functional mode at both corners
    timing = {}
    for mode in MODES:
        for corner in args.corners:
            folder = pathlib.Path(args.timing) / "timing" / mode / corner
            if not (folder / "sta.tsv").is_file():
                fail(f"no timing table at {folder}/sta.tsv")
            timing[(mode, corner)] = worst_slacks(folder / "sta.tsv", folder / "effective.sdc")

    misses = []
    result_rows = []
    for netlist, run, start, found in runs:
        # the run alternates, starting with func_lo
        to_lo = math.ceil(found["switches"] / 2)
        to_hi = found["switches"] // 2
        lost = 2 * found["lost_pairs"]
        label = f"{netlist}, {start}"
        if min(to_lo, to_hi) < SWITCHES_EACH_WAY:
            misses.append(f"{label}: {to_lo} switches to func_lo and {to_hi} to func_hi")
        if min(found["high"], found["low"]) < SHORTEST_PHASE_NS - 0.001:
            misses.append(f"{label}: shortest phase {min(found['high'], found['low']):.3f} ns")
        if lost or found["unmarked"]:
            misses.append(f"{label}: {lost} dwords lost after a mark, {found['unmarked']} flushes without their mark")
        if found["bad_switches"]:
            misses.append(f"{label}: {found['bad_switches']} switches read back a wrong mode or period")
        if found["verdict"] != "pass":
            misses.append(f"{label}: the bench failed with {found['errors']} errors")
        verdict = "pass" if found["verdict"] == "pass" else f"fail ({found['errors']} errors)"
        result_rows.append([f"{netlist} (``{run}``, {start})", f"{to_lo} / {to_hi}", f"{found['high']:.3f}",
                            f"{found['low']:.3f}", "{} / {}".format(*found["marks"]),
                            "{} / {}".format(*found["dropped"]), str(lost), verdict])

    timing_rows = []
    for (mode, corner), (rows, constants) in timing.items():
        cells = [f"``{mode}``", corner]
        for side in SIDES:
            cells.append(" / ".join(slack_text(rows, constants, side, "enable", check) for check in ("setup", "hold")))
            cells.append(" / ".join(slack_text(rows, constants, side, "gate", check) for check in ("setup", "hold")))
        timing_rows.append(cells)
        negative = [f"{side} {point} {check}" for (side, point, check), value in rows.items() if value < 0]
        if negative:
            misses.append(f"{mode} at {corner}: negative slack at {', '.join(negative)}")
        unreported = [side for side in SIDES if (side, "enable", "setup") not in rows or (side, "enable", "hold") not in rows]
        if unreported:
            misses.append(f"{mode} at {corner}: no slack reported for the {' and '.join(unreported)} enable")
        untimed = [side for side in SIDES if side not in constants
                   and ((side, "gate", "setup") not in rows or (side, "gate", "hold") not in rows)]
        if untimed:
            misses.append(f"{mode} at {corner}: no slack reported at the {' and '.join(untimed)} gate's GATE pin")

    # sign-off's own verdicts on the switch runs used here, and on the final netlist's
    # runs of the main run when they come from another one
    verdicts = []
    for folder, run, check, name in ((args.rtl, args.rtl_run, "bench", "run/test=switch"),
                                     (args.netlist, args.netlist_run, "gatesim", "final/test=switch")):
        found = signoff_item(folder, check, name)
        if found is None:
            misses.append(f"{run}: no verdict of sign-off's {check} check on {name}")
        else:
            verdicts.append(f"``{run}`` {check} ``{name}``: {found[0]} ({found[1]})")
            if found[0] != "pass":
                misses.append(f"{run}: sign-off's {check} check on {name}: {found[0]}")
    if args.netlist != args.rtl:
        found = signoff_item(args.rtl, "gatesim", "final/test=switch")
        if found and found[0] != "pass":
            verdicts.append(f"``{args.rtl_run}`` gatesim ``final/test=switch``: {found[0]} ({found[1]}), "
                            f"so the final netlist's runs are those of ``{args.netlist_run}``")

    # the gate-level runs and the timing tables must come from one layout
    netlist_database = database_of(args.netlist)
    timing_database = database_of(args.timing)
    if netlist_database is None or netlist_database != timing_database:
        misses.append(f"the gate-level runs read {netlist_database or 'an unknown database'}, "
                      f"the timing tables {timing_database or 'an unknown database'}")

    rtl = runs[0][3]
    text = [
        f".. generated by scripts/switching_record.py (make switching-record); edit the script, not this file",
        "",
        "Clock switching",
        "=" * len("Clock switching"),
        "",
        "The core clock is switched by the testbench's ``switch`` run: 100 switch commands over APB, "
        "alternately to ``func_lo`` and back to ``func_hi``, each after a random wait of 100 to 700 ns "
        "and with the two rx clocks moved to the new rate at random offsets up to 400 ns before the "
        "command, while both directions carry traffic. The testbench reads MODE back after every switch "
        "and checks the new core period, measures every high and low phase of ``clk_core_o`` after "
        "``rst_n``, and scores every pair that leaves the east pins against the pairs sent. Pairs may be "
        "dropped while the core clock is paused, before the flush mark (``cap_flush``) of their direction, "
        "and none may be lost from the mark on. The limits are 50 switches each way, no phase under "
        f"{SHORTEST_PHASE_NS} ns and no dword lost after the mark.",
        "",
        f"The RTL run is the bench check of ``{args.rtl_run}``. The final netlist was run by the gate-level "
        f"check of ``{args.netlist_run}`` from three random starts and from all ones, on the final database "
        f"{netlist_database or 'that its report does not name'}. Marks count one per direction after reset "
        "and one per switch, so 100 switches give 101.",
        "",
    ]
    text += table(["netlist (run, start)", "switches to func_lo / func_hi", "shortest high (ns)",
                   "shortest low (ns)", "marks i / t", "pairs dropped before a mark, i / t",
                   "dwords lost after a mark", "bench"], result_rows)
    text += ["", "Sign-off's verdicts on these runs:", ""]
    text += [f"- {line}" for line in verdicts]
    text += ["", "The RTL run's own lines:", "", ".. code-block:: text", ""]
    text += [f"   {line}" for line in rtl["notes"]]
    text += [
        "",
        "Enable timing",
        "-------------",
        "",
        "Each side of the mux has an enable register (``hi_enabled``, ``lo_enabled``) on the falling edge "
        "of its own clock, fed by the first synchronizer stage and driving the GATE pin of its clock gate. "
        f"The table gives the worst setup and hold slack in ns, from the timing tables of ``{args.timing_run}``, "
        "at the enable register's D pin and at the gate's GATE pin. The functional SDCs leave both gates' "
        "enables free, so each enable is timed to its gate's latch against its own clock in both modes: "
        "launched on the falling edge, it must settle in the half period before the latch closes. A GATE "
        "pin that an SDC holds by case analysis would read \"constant\".",
        "",
    ]
    text += table(["mode", "corner", "``hi_enabled`` D, setup / hold", "``u_gate_hi`` GATE",
                   "``lo_enabled`` D, setup / hold", "``u_gate_lo`` GATE"], timing_rows)
    text += [
        "",
        "What these runs do not show",
        "---------------------------",
        "",
        "Both the RTL and the gate-level runs have no delay: every cell switches at the clock edge that "
        "causes it. They show the sequence of the switch and the phases that it leaves at the OR's output, "
        "but not a glitch or a shortened pulse that the gates' and the OR's own delays could make where "
        "one clock stops and the other starts, nor the time the gate's latch needs after its enable changes. "
        "Synchronizer flops resolve at once, so metastability and its added cycle never occur. With no "
        "delay, the phases measured at ``clk_core_o`` are those at the mux and at every register, and the "
        "clock tree's own narrowing of a high or low phase is not seen. Static timing covers the enables' "
        "settling before each latch closes (the table above), but not the pulses at the OR's output.",
        "",
        "Misses",
        "------",
        "",
    ]
    if misses:
        text += [f"- {miss}" for miss in misses]
    else:
        text += ["None: every run met the limits above, and every enable register has positive slack."]
    text.append("")

    # long paragraphs are wrapped; tables, lists and code keep their lines
    lines = []
    for line in text:
        if line.startswith((" ", ".", "=", "*")) or len(line) <= 90:
            lines.append(line)
        elif line.startswith("- "):
            lines.extend(textwrap.wrap(line, 90, subsequent_indent="  ", break_on_hyphens=False))
        else:
            lines.extend(textwrap.wrap(line, 90, break_on_hyphens=False))
    pathlib.Path(args.out).write_text("\n".join(lines))
    print(f"{args.out}: {len(runs)} switch runs, {len(timing)} mode and corner tables, {len(misses)} misses")
    for miss in misses:
        print(f"MISS  {miss}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
