"""Worst setup and hold path of each mode from sign-off's timing reports, as instance names."""
import re
import sys

signoff, out = sys.argv[1], sys.argv[2]
CHECKS = {"setup": "ss_100C_1v60", "hold": "ff_n40C_1v95"}
MODES = ("func_hi", "func_lo", "scan_shift")


def paths(report):
    text = open(report).read()
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not start or not slack:
            continue
        arrival = block.split("data arrival time")[0]
        # a port's path starts after its clock's latency lines, at the external delay
        if "input external delay" in arrival:
            arrival = arrival.split("input external delay")[1]
        points = [port and f"port:{port}" or inst
                  for inst, port in re.findall(r"\s[\^v] (?:(\S+)/\S+ \(|(\S+) \((?:in|out)\))", arrival)]
        if start.group(1) in points:
            points = points[points.index(start.group(1)):]
        names = []
        for name in points:
            if not names or names[-1] != name:
                names.append(name)
        yield float(slack.group(1)), names


lines = []
for mode in MODES:
    for check, corner in CHECKS.items():
        report = f"{signoff}/timing/{mode}/{corner}/{check}.rpt"
        found = sorted(paths(report), key=lambda item: item[0])
        if not found:
            sys.exit(f"no path with a slack in {report}")
        slack, names = found[0]
        lines.append(f"{mode} {check} {slack:+.3f} {' '.join(names)}")
        print(f"{mode} {check} at {corner}: {slack:+.3f} ns, {len(names)} cells from {names[0]} to {names[-1]}")
with open(out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
