"""Every measured figure of the Haarbank-LPC integration notes, read from one build folder."""
import argparse
import csv
import difflib
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile

TOP = "haarbank_lpc"
MODES = ("func_hi", "func_lo", "scan_shift")
MODEL_MODES = ("func_hi", "func_lo")
SLOW, FAST = "ss_100C_1v60", "ff_n40C_1v95"
CORNERS = (SLOW, FAST)
LOAD_PF = 0.010
REACH_UM = 150.0
SHORT = {SLOW: "ss", FAST: "ff"}


class Missing(Exception):
    pass


failures = []


def figure(label, read):
    """Print one figure, or a failure if it cannot be read."""
    try:
        value = read()
    except (Missing, OSError, KeyError, ValueError, IndexError, TypeError, ZeroDivisionError) as error:
        print(f"FAIL  {label}: {type(error).__name__ if not str(error) else error}")
        failures.append(label)
        return None
    for number, line in enumerate(value if isinstance(value, list) else [value]):
        print(f"      {label}: {line}" if number == 0 else f"        {line}")
    return value


def section(title):
    print(f"\n== {title}")


def text_of(path):
    if not os.path.isfile(path):
        raise Missing(f"no file {path}")
    with open(path) as handle:
        return handle.read()


def match(pattern, text, where):
    found = re.search(pattern, text, re.M)
    if not found:
        raise Missing(f"no line matching '{pattern}' in {where}")
    return found


def ns(value):
    return f"{value:+.3f}"


class Build:
    def __init__(self, folder):
        self.folder = folder
        self.flow = f"{folder}/flow"
        self.handoff = f"{folder}/flow/handoff"
        self.logs = f"{folder}/flow/logs"
        self.signoff = f"{folder}/signoff/{TOP}"
        self.cache = {}

    def once(self, key, read):
        if key not in self.cache:
            self.cache[key] = read()
        return self.cache[key]

    # sign-off's report and per-endpoint timing tables
    def report(self):
        return self.once("report", lambda: json.loads(text_of(f"{self.signoff}/report.json")))

    def check_items(self, check):
        items = self.report()["checks"][check]["items"]
        if not items:
            raise Missing(f"sign-off check {check} has no items")
        return {item["name"]: item for item in items}

    def timing(self, mode, corner):
        return self.once(("timing", mode, corner), lambda: read_timing(f"{self.signoff}/timing/{mode}/{corner}/sta.tsv"))

    # hand-off views
    def sdc(self, mode, corner):
        return self.once(("sdc", mode, corner), lambda: read_sdc(f"{self.handoff}/{TOP}_{mode}_{corner}.sdc"))

    def sdc_check(self, mode, corner):
        return self.once(("sdc_check", mode, corner), lambda: read_sdc_check(f"{self.logs}/7_sdc_check_{mode}_{corner}.txt"))

    def model(self, mode, corner):
        return self.once(("model", mode, corner), lambda: read_model(f"{self.handoff}/{TOP}_{mode}_{corner}.lib"))

    def pins(self):
        return self.once("pins", lambda: read_pin_map(f"{self.handoff}/{TOP}_pins.txt"))

    def lef(self):
        return self.once("lef", lambda: read_lef(f"{self.handoff}/{TOP}.lef"))

    def chains(self):
        return self.once("chains", lambda: read_chains(f"{self.handoff}/{TOP}_scan_chains.txt"))

    def database(self):
        return self.once("database", lambda: query_database(f"{self.flow}/6_final.odb"))


# readers

def read_timing(path):
    ports, slacks, case = {}, [], []
    with open(path) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if not row:
                continue
            if row[0] == "port":
                ports[row[1]] = {"direction": row[2], "buffer": row[6] if len(row) > 6 else ""}
            elif row[0] == "slack":
                slacks.append({"side": row[1], "kind": row[2], "slack": float(row[4]), "end": row[5], "start": row[6]})
            elif row[0] == "sdc" and row[1] == "set_case_analysis":
                case.append(row[3])
    if not ports or not slacks:
        raise Missing(f"no port or slack rows in {path}")
    return {"ports": ports, "slacks": slacks, "case": case}


def read_sdc(path):
    text = text_of(path).replace("\\\n", " ")
    sdc = {"clocks": {}, "uncertainty": {}, "delays": {}, "arrival": {}, "case": []}
    for line in text.splitlines():
        found = re.match(r"# mean arrival of (\S+) at its registers: (\S+) ns", line)
        if found:
            sdc["arrival"][found.group(1)] = float(found.group(2))
        found = re.match(r"# arrival of the forwarded clock at clk_core_o: (\S+) ns", line)
        if found:
            sdc["forwarded"] = float(found.group(1))
        words = line.split()
        if not words:
            continue
        if words[0] == "create_clock":
            sdc["clocks"][words[words.index("-name") + 1]] = float(words[words.index("-period") + 1])
        elif words[0] == "create_generated_clock":
            sdc["clocks"].setdefault(words[words.index("-name") + 1], None)
        elif words[0] == "set_clock_uncertainty":
            sdc["uncertainty"][(words[-1], words[1].lstrip("-"))] = float(words[2])
        elif words[0] == "set_case_analysis":
            sdc["case"].append(re.search(r"\{(\S+)\}", line).group(1))
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"get_clocks \{(\S+)\}", line).group(1)
            port = re.search(r"get_ports \{(\S+)\}\]\s*$", line).group(1)
            sides = [side for side in ("max", "min") if f"-{side}" in words] or ["max", "min"]
            edges = [edge for edge in ("rise", "fall") if f"-{edge}" in words] or ["rise", "fall"]
            for side in sides:
                for edge in edges:
                    sdc["delays"].setdefault(port, {})[(side, edge)] = (float(words[1]), clock)
    if "forwarded" not in sdc or not sdc["arrival"] or not sdc["delays"]:
        raise Missing(f"{path} lacks its header arrivals or port delays")
    return sdc


def read_sdc_check(path):
    lines = text_of(path).splitlines()
    head = match(r"^(\S+): read alone with no message, (\d+) clocks$", lines[0], path)
    groups = {}
    for line in lines[2:]:
        if len(line.split()) != 4:
            raise Missing(f"unparsed line in {path}: '{line}'")
        name, direction, setup, hold = line.split()
        groups[(name, direction)] = tuple(None if value == "none" else float(value) for value in (setup, hold))
    return {"clocks": int(head.group(2)), "groups": groups}


# Liberty, enough of it for a timing model: groups, simple and complex attributes
LIBERTY_TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def parse_liberty(text):
    tokens = []
    position = 0
    text = text.replace("\\\n", " ")
    while True:
        found = LIBERTY_TOKEN.match(text, position)
        if not found or found.end() == position:
            break
        position = found.end()
        if not found.group(1):
            tokens.append(found.group(2) or found.group(3) or found.group(4))
    if text[position:].strip():
        raise ValueError(f"Liberty text not parsed after character {position}")
    index = 0

    def group():
        nonlocal index
        node = {"attrs": {}, "groups": []}
        while index < len(tokens):
            name = tokens[index]
            index += 1
            if name == "}":
                return node
            if tokens[index] == ":":
                index += 1
                value = []
                while tokens[index] not in (";", "}"):
                    value.append(tokens[index])
                    index += 1
                if tokens[index] == ";":
                    index += 1
                node["attrs"][name] = " ".join(value).strip('"')
            elif tokens[index] == "(":
                index += 1
                arguments = []
                while tokens[index] != ")":
                    if tokens[index] != ",":
                        arguments.append(tokens[index].strip('"'))
                    index += 1
                index += 1
                if index < len(tokens) and tokens[index] == "{":
                    index += 1
                    child = group()
                    child["name"], child["args"] = name, arguments
                    node["groups"].append(child)
                else:
                    if index < len(tokens) and tokens[index] == ";":
                        index += 1
                    node["attrs"][name] = arguments
            else:
                raise ValueError(f"unexpected '{tokens[index]}' after '{name}'")
        return node

    return group()


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def table_value(table, load):
    values = numbers(table["attrs"]["values"])
    if "index_1" not in table["attrs"]:
        return values[0]
    index = numbers(table["attrs"]["index_1"])
    for k in range(len(index) - 1):
        if load <= index[k + 1] or k == len(index) - 2:
            return values[k] + (load - index[k]) / (index[k + 1] - index[k]) * (values[k + 1] - values[k])


def table_points(table):
    return list(zip(numbers(table["attrs"]["index_1"]), numbers(table["attrs"]["values"])))


def read_model(path):
    library = parse_liberty(text_of(path))
    cells = [child for child in library["groups"][0]["groups"] if child["name"] == "cell"]
    if len(cells) != 1:
        raise Missing(f"{path} holds {len(cells)} cells, not one")

    def pins(node):
        for child in node["groups"]:
            if child["name"] == "pin":
                yield child
            yield from pins(child)

    model = {}
    for pin in pins(cells[0]):
        arcs = []
        for timing in pin["groups"]:
            if timing["name"] != "timing" or "related_pin" not in timing["attrs"]:
                continue
            tables = {table["name"]: table for table in timing["groups"]}
            arcs.append({"type": timing["attrs"]["timing_type"], "clock": timing["attrs"]["related_pin"], "tables": tables})
        model[pin["args"][0]] = {"direction": pin["attrs"].get("direction"), "arcs": arcs}
    if not model:
        raise Missing(f"no pins in {path}")
    return model


def read_pin_map(path):
    lines = text_of(path).splitlines()
    if lines[0].split() != ["port", "edge", "layer", "bits", "pins", "from_um", "to_um"]:
        raise Missing(f"unexpected header in {path}")
    rows = {}
    for line in lines[1:]:
        if len(line.split()) != 7:
            raise Missing(f"unparsed line in {path}: '{line}'")
        port, edge, layer, bits, count, start, end = line.split()
        rows[(port, edge)] = {"layer": layer, "bits": int(bits), "pins": int(count), "from": float(start), "to": float(end)}
    return rows


def read_lef(path):
    text = text_of(path)
    size = match(r"^\s*SIZE (\S+) BY (\S+) ;", text, path)
    pins = {}
    for found in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        body = found.group(2)
        rects = []
        for port in re.finditer(r"LAYER (\S+) ;\s*((?:RECT [^;]+;\s*)+)", body):
            for rect in re.findall(r"RECT\s+([^;]+);", port.group(2)):
                rects.append((port.group(1), *map(float, rect.split())))
        antenna = dict((name, float(value)) for name, value in re.findall(r"(ANTENNA\w+) (\S+) ;", body))
        pins[found.group(1)] = {"rects": rects, "antenna": antenna}
    obstruction = match(r"^  OBS\n([\s\S]*?)^  END$", text, path).group(1)
    blocked = re.findall(r"LAYER (\S+) ;\s*RECT\s+([^;]+);", obstruction)
    geometry = [line for line in text.splitlines() if "ANTENNA" not in line]
    return {"size": (float(size.group(1)), float(size.group(2))), "pins": pins, "blocked": blocked, "geometry": geometry}


def read_chains(path):
    chains = []
    for line in text_of(path).splitlines():
        found = re.match(r"^chain (\d+) (\S+) (\d+)$", line)
        if found:
            chains.append({"number": int(found.group(1)), "clock": found.group(2), "length": int(found.group(3)), "flops": []})
        elif line.strip() and chains:
            chains[-1]["flops"].append(line.strip())
        elif line.strip():
            raise Missing(f"flop before the first chain line in {path}")
    if not chains:
        raise Missing(f"no chains in {path}")
    return chains


def query_database(odb):
    if not os.path.isfile(odb):
        raise Missing(f"no file {odb}")
    here = os.path.dirname(os.path.abspath(__file__))
    with tempfile.TemporaryDirectory(prefix="integration_figures_") as scratch:
        output = f"{scratch}/figures.txt"
        try:
            run = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "2", "-log", f"{scratch}/query.log",
                                  f"{here}/integration_figures.tcl"],
                                 env={**os.environ, "CHECK_ODB": odb, "OUTPUT": output},
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=900)
        except subprocess.TimeoutExpired:
            raise Missing(f"database query on {odb} ran past 900 s")
        if run.returncode != 0 or not os.path.isfile(output):
            raise Missing(f"database query on {odb} exited with {run.returncode}: {run.stdout.strip()[-300:]}")
        lines = text_of(output).splitlines()
    database = {"pins": [], "macros": [], "spares": [], "logic": []}
    for line in lines:
        words = line.split()
        if words[0] in ("die", "core"):
            database[words[0]] = tuple(map(float, words[1:5]))
        elif words[0] == "pin":
            database["pins"].append((words[1], words[2], words[3], *map(float, words[4:8])))
        elif words[0] == "macro":
            database["macros"].append({"name": words[1], "master": words[2], "orient": words[3], "box": tuple(map(float, words[4:8]))})
        elif words[0] == "spare":
            head, loads, inputs = line.split(" | ")
            fields = head.split()
            database["spares"].append({"name": fields[1], "master": fields[2], "dont_touch": fields[3] == "1",
                                       "status": fields[4], "box": tuple(map(float, fields[5:9])),
                                       "loads": loads.split(), "inputs": inputs.split()})
        elif words[0] == "logic":
            x0, y0, x1, y1 = map(float, words[1:5])
            database["logic"].append(((x0 + x1) / 2, (y0 + y1) / 2, words[5], words[6].replace("sky130_fd_sc_hd__", "")))
    if "die" not in database or not database["pins"]:
        raise Missing(f"database query on {odb} gave no outline or pins")
    return database


# port groups as the hand-off SDC check names them
def port_group(name):
    found = re.match(r"^(rx_i|rx_t|apb|cap|scan)_", name)
    return found.group(1) if found else re.sub(r"\[.*", "", name)


RESETS = ("rst_n", "presetn", "rxrst_i_n", "rxrst_t_n")
ROWS = [("rx_i", "input", "rx_i in"), ("rx_t", "input", "rx_t in"), ("apb", "input", "apb in"),
        ("apb", "output", "apb out"), ("cap", "output", "cap out"), ("scan", "input", "scan in"),
        ("scan", "output", "scan_out out"), ("resets", "input", "resets in")]


def row_of(group):
    return "resets" if group in RESETS else group


# sign-off's worst port slack per group, with the path, from its per-endpoint table
def signoff_ports(build, mode, corner):
    def read():
        timing = build.timing(mode, corner)
        ports = timing["ports"]
        worst = {}
        for path in timing["slacks"]:
            if path["start"] in ports and ports[path["start"]]["direction"] == "input":
                key, port = (row_of(port_group(path["start"])), "input"), path["start"]
            elif path["end"] in ports:
                key, port = (row_of(port_group(path["end"])), "output"), path["end"]
            else:
                continue
            side = 0 if path["side"] == "max" else 1
            entry = worst.setdefault(key, [None, None])
            if entry[side] is None or path["slack"] < entry[side]["slack"]:
                entry[side] = {**path, "port": port}
        return worst
    return build.once(("signoff_ports", mode, corner), read)


def sdc_ports(build, mode, corner):
    def read():
        worst = {}
        for (group, direction), values in build.sdc_check(mode, corner)["groups"].items():
            entry = worst.setdefault((row_of(group), direction), [None, None])
            for side, value in enumerate(values):
                if value is not None and (entry[side] is None or value < entry[side]):
                    entry[side] = value
        return worst
    return build.once(("sdc_ports", mode, corner), read)


# clk_hi pin to the mux output: the shift clock takes the clk_hi pin's path to clk_core_o
def mux_delay(build, corner):
    return build.sdc("scan_shift", corner)["forwarded"] - build.sdc("func_hi", corner)["forwarded"]


def model_ports(build, mode, corner):
    """Worst setup and hold per group from the timing model's tables, with the hand-off SDC's
    port delays and 10 fF on each output. A port whose SDC clock is clk_core is referred to
    the model's clk_hi by the clk_hi pin to mux output delay; with another pair of clocks the
    group is not compared in that mode."""
    def read():
        model = build.model(mode, corner)
        sdc = build.sdc(mode, corner)
        offset_hi = mux_delay(build, corner)
        worst, unmatched = {}, {}
        for name, pin in model.items():
            group = row_of(port_group(name))
            if group in ("resets", "clk_core_o") or (group == "scan" and pin["direction"] == "output"):
                continue
            delays = sdc["delays"].get(name)
            if not delays:
                continue
            for arc in pin["arcs"]:
                if arc["type"] in ("min_clock_tree_path", "max_clock_tree_path"):
                    continue
                for side in ("max", "min"):
                    if (side, "rise") not in delays:
                        continue
                    value, clock = delays[(side, "rise")]
                    if clock == arc["clock"]:
                        offset = 0.0
                    elif clock == "clk_core" and arc["clock"] == "clk_hi":
                        offset = offset_hi
                    else:
                        unmatched.setdefault((group, pin["direction"]), set()).add(name)
                        continue
                    period = sdc["clocks"][arc["clock"]]
                    margin = sdc["uncertainty"][(clock, "setup" if side == "max" else "hold")]
                    tables = arc["tables"]
                    if pin["direction"] == "input" and side == "max" and arc["type"].startswith("setup"):
                        edge = period if arc["type"] == "setup_rising" else period / 2
                        need = max(table_value(tables["rise_constraint"], 0), table_value(tables["fall_constraint"], 0))
                        slack = edge - margin - (offset + value) - need
                    elif pin["direction"] == "input" and side == "min" and arc["type"].startswith("hold"):
                        edge = 0.0 if arc["type"] == "hold_rising" else -period / 2
                        need = max(table_value(tables["rise_constraint"], 0), table_value(tables["fall_constraint"], 0))
                        slack = (offset + value) - edge - need - margin
                    elif pin["direction"] == "output" and arc["type"] == "rising_edge":
                        delays_at_load = (table_value(tables["cell_rise"], LOAD_PF), table_value(tables["cell_fall"], LOAD_PF))
                        if side == "max":
                            slack = period + offset - margin - value - max(delays_at_load)
                        else:
                            slack = min(delays_at_load) - offset + value - margin
                    else:
                        continue
                    entry = worst.setdefault((group, pin["direction"]), [None, None])
                    index = 0 if side == "max" else 1
                    if entry[index] is None or slack < entry[index][0]:
                        entry[index] = (slack, name)
        for key in unmatched:
            worst.pop(key, None)
        return worst, unmatched
    return build.once(("model_ports", mode, corner), read)


def model_port_slack(build, mode, corner, port, side):
    """One input port's model slack, for the port that sign-off finds worst."""
    model = build.model(mode, corner)
    sdc = build.sdc(mode, corner)
    value, clock = sdc["delays"][port][(side, "rise")]
    for arc in model[port]["arcs"]:
        if arc["clock"] != clock:
            continue
        tables = arc["tables"]
        need = max(table_value(tables["rise_constraint"], 0), table_value(tables["fall_constraint"], 0))
        margin = sdc["uncertainty"][(clock, "setup" if side == "max" else "hold")]
        if side == "max" and arc["type"] == "setup_rising":
            return sdc["clocks"][clock] - margin - value - need
        if side == "min" and arc["type"] == "hold_rising":
            return value - need - margin
    raise Missing(f"no rising-edge arc of {port} to {clock} in the {mode} model at {corner}")


# sections, in the order of the notes

def final_database(build):
    section("Final database")

    def digests():
        path = f"{build.flow}/6_final.odb"
        sha256, md5 = hashlib.sha256(), hashlib.md5()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha256.update(block)
                md5.update(block)
        signed = build.report()["inputs"].get("build/flow/6_final.odb")
        if signed != sha256.hexdigest():
            raise Missing(f"sign-off's report names final database sha256 {signed}, the build holds {sha256.hexdigest()}")
        return f"md5 {md5.hexdigest()[:12]}, sha256 {sha256.hexdigest()[:16]}, the file that sign-off read"
    figure("6_final.odb", digests)


def outline_and_pins(build):
    section("Outline and pins")

    def outline():
        width, height = build.lef()["size"]
        x0, y0, x1, y1 = build.database()["die"]
        if (x0, y0, x1 - width, y1 - height) != (0, 0, 0, 0):
            raise Missing(f"database die {x0} {y0} {x1} {y1} against the abstract's {width} x {height}")
        return f"{width:,.1f} x {height:,.1f} um ({width * height / 1e6:.3f} mm2), origin at the lower left (abstract and database agree)"
    figure("die", outline)

    def core():
        x0, y0, x1, y1 = build.database()["core"]
        width, height = build.lef()["size"]
        return f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}) um, inset {x0:.2f} / {y0:.2f} / {width - x1:.2f} / {height - y1:.2f} um (west / south / east / north)"
    figure("core", core)

    log = f"{build.logs}/2_floorplan.log"
    edge_names = {"LEFT": "west", "RIGHT": "east", "TOP": "north", "BOTTOM": "south"}
    groups = [("west rx_i", "west", lambda port: port.startswith("rx_i_")),
              ("west rx_t", "west", lambda port: port.startswith("rx_t_")),
              ("east", "east", lambda port: True),
              ("north", "north", lambda port: True),
              ("south", "south", lambda port: True)]

    def windows():
        found = {}
        for names, start, end, edge in re.findall(r"Restrict pins \[ (.*?) \] to region (\S+)u-(\S+)u at the (\S+) edge", text_of(log)):
            first = names.split()[0]
            for label, side, member in groups:
                if edge_names[edge] == side and member(first):
                    found[label] = (float(start), float(end))
        return found

    for label, side, member in groups:
        def edge_pins(label=label, side=side, member=member):
            rows = [(port, row) for (port, edge), row in build.pins().items()
                    if edge == side and member(port) and row["layer"] != "met5"]
            if not rows:
                raise Missing(f"no {label} pins in the pin map")
            window = windows().get(label)
            if window is None:
                raise Missing(f"no pin window for {label} in {log}")
            layers = ",".join(sorted({row["layer"] for _, row in rows}))
            count = sum(row["pins"] for _, row in rows)
            start, end = min(row["from"] for _, row in rows), max(row["to"] for _, row in rows)
            axis = "x" if side in ("north", "south") else "y"
            return (f"{count} pins on {layers}, window {axis} {window[0]:,.2f} to {window[1]:,.2f}, "
                    f"placed {axis} {start:,.1f} to {end:,.1f} um ({', '.join(sorted(port for port, _ in rows))})")
        figure(f"pins {label}", edge_pins)

    # each bus's span in the pin map against the abstract's and the database's pin shapes
    def spans(shapes, source):
        width, height = build.lef()["size"]
        found = {}
        for port, layer, x0, y0, x1, y1 in shapes:
            bus = re.sub(r"\[\d+\]$", "", port)
            if x0 <= 0.001:
                edge, along = "west", (y0 + y1) / 2
            elif x1 >= width - 0.001:
                edge, along = "east", (y0 + y1) / 2
            elif y0 <= 0.001:
                edge, along = "south", (x0 + x1) / 2
            elif y1 >= height - 0.001:
                edge, along = "north", (x0 + x1) / 2
            else:
                raise Missing(f"{source} pin {port} is on no edge")
            entry = found.setdefault((bus, edge), {"layers": set(), "count": 0, "from": along, "to": along})
            entry["layers"].add(layer)
            entry["count"] += 1
            entry["from"], entry["to"] = min(entry["from"], along), max(entry["to"], along)
        differing = []
        for key, row in build.pins().items():
            entry = found.get(key)
            if (entry is None or entry["layers"] != {row["layer"]} or entry["count"] != row["pins"]
                    or abs(entry["from"] - row["from"]) > 0.001 or abs(entry["to"] - row["to"]) > 0.001):
                differing.append(f"{key[0]} {key[1]}")
        differing += [f"{key[0]} {key[1]} (not in the map)" for key in found if key not in build.pins()]
        if differing:
            raise Missing(f"{source} and pin map differ on {len(differing)} buses: {', '.join(differing[:6])}")
        return f"{sum(entry['count'] for entry in found.values())} pin shapes in {len(found)} bus rows, every span and count as in the pin map"

    figure("abstract against the pin map", lambda: spans(
        [(port, *rect) for port, pin in build.lef()["pins"].items() for rect in pin["rects"]], "abstract"))
    figure("final database against the pin map", lambda: spans(
        [(port, layer, *box) for port, kind, layer, *box in build.database()["pins"]], "database"))

    def obstruction():
        width, height = build.lef()["size"]
        layers = [layer for layer, rect in build.lef()["blocked"] if list(map(float, rect.split())) == [0, 0, width, height]]
        if len(layers) != len(build.lef()["blocked"]):
            raise Missing("an obstruction of the abstract does not cover the outline")
        return f"{', '.join(layers)} blocked over the whole outline"
    figure("abstract obstructions", obstruction)

    def unbuffered():
        ports = build.timing("func_hi", SLOW)["ports"]
        bare = sorted(port for port, row in ports.items() if not row["buffer"].startswith("buffer "))
        return f"{len(ports) - len(bare)} of {len(ports)} ports with a buffer or driver behind the pin; without: {', '.join(bare) or 'none'}"
    figure("port buffers (sign-off, func_hi ss)", unbuffered)


def supply(build):
    section("Supply")
    for net in ("VPWR", "VGND"):
        def straps(net=net):
            rows = {edge: row for (port, edge), row in build.pins().items() if port == net}
            if set(rows) != {"west", "east"}:
                raise Missing(f"{net} pins on {sorted(rows)} in the pin map, not west and east")
            west, east = rows["west"], rows["east"]
            if (west["pins"], west["from"], west["to"]) != (east["pins"], east["from"], east["to"]):
                raise Missing(f"{net} west and east pins differ: {west} {east}")
            rects = [rect for rect in build.lef()["pins"][net]["rects"]]
            sizes = sorted({(round(x1 - x0, 3), round(y1 - y0, 3)) for _, x0, y0, x1, y1 in rects})
            centres = sorted({round((y0 + y1) / 2, 3) for _, x0, y0, x1, y1 in rects})
            pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            layers = sorted({rect[0] for rect in rects})
            return (f"{west['pins']} straps on {','.join(layers)}, a pin at both ends ({len(rects)} pins), centres y {west['from']:,.2f} "
                    f"to {west['to']:,.2f} um, pitch {'/'.join(f'{p:g}' for p in pitches)} um, pin depth x width "
                    f"{', '.join(f'{d:g} x {w:g}' for d, w in sizes)} um")
        figure(f"supply {net}", straps)

    def sources():
        pins = sum(row["pins"] for (port, edge), row in build.pins().items() if port in ("VPWR", "VGND"))
        notes = " ".join(build.report()["checks"]["ir"]["notes"])
        points = [int(count) for count in re.findall(r"at the (\d+) points", notes)]
        if not points:
            raise Missing("sign-off's IR check names no source points")
        if sum(points) != pins:
            raise Missing(f"sign-off's IR check feeds {sum(points)} points, the block has {pins} supply pins")
        return f"{pins} supply pins, sign-off's drop fed at {' + '.join(map(str, points))} points"
    figure("drop sources", sources)

    section("Power and drop assumed by sign-off")

    def power():
        figures = build.report()["figures"]
        total = build.check_items("power")["total"]["text"]
        return f"{figures['power_mw']:.1f} mW, of which {figures['macro_power_mw']:.1f} mW in the macros ({total})"
    figure("power", power)
    for net in ("VPWR", "VGND"):
        def drop(net=net):
            text = build.check_items("ir")[f"drop/{net}"]["text"]
            found = match(r"^(\S+) % \(at most (\S+)\), (\S+) mV", text, f"sign-off's drop/{net}")
            return f"{float(found.group(1)):.2f}% ({found.group(3)} mV), limit {found.group(2)}%"
        figure(f"static drop {net}", drop)


def clocks(build):
    section("Clocks")
    for mode in MODES:
        def periods(mode=mode):
            listed = build.sdc(mode, SLOW)["clocks"]
            return ", ".join(f"{name} {period:g} ns ({1000 / period:.4f}".rstrip("0").rstrip(".") + " MHz)"
                             for name, period in listed.items() if period)
        figure(f"periods {mode}", periods)

    def latency(corner):
        functional = build.sdc("func_hi", corner)
        through = mux_delay(build, corner)
        core = functional["arrival"]["clk_core"]
        forwarded = functional["forwarded"]
        low = build.sdc("func_lo", corner)
        if (low["arrival"]["clk_core"], low["forwarded"]) != (core, forwarded):
            raise Missing(f"func_lo header at {corner} differs from func_hi from the mux output on")
        return (f"clk_hi pin to clk_core_o {build.sdc('scan_shift', corner)['forwarded']:.2f}, clk_hi pin to mux output {through:.2f}, "
                f"mux output to clk_core_o {forwarded:.2f}, mux output to core register mean {core:.2f}, "
                f"clk_core_o after that mean {forwarded - core:.2f} ns (func_lo the same from the mux output on)")
    for corner in CORNERS:
        figure(f"latency {SHORT[corner]}", lambda corner=corner: latency(corner))

    # the gates' enables: timed by sign-off, or held by case analysis
    for mode in MODEL_MODES:
        for corner in CORNERS:
            def enables(mode=mode, corner=corner):
                timing = build.timing(mode, corner)
                parts = []
                for gate in ("u_gate_hi", "u_gate_lo"):
                    pin = f"u_clock_mux.{gate}.u_cell/GATE"
                    sides = {}
                    for path in timing["slacks"]:
                        if path["end"] == pin:
                            sides[path["side"]] = min(sides.get(path["side"], path["slack"]), path["slack"])
                    if set(sides) == {"max", "min"}:
                        parts.append(f"{gate} GATE setup {ns(sides['max'])} / hold {ns(sides['min'])} ns")
                    elif f"pins:{pin}" in timing["case"] and not sides:
                        parts.append(f"{gate} GATE constant (case analysis)")
                    else:
                        raise Missing(f"{pin} neither timed both ways nor held by case analysis")
                return ", ".join(parts)
            figure(f"mux enables {mode} {SHORT[corner]}", enables)


def switching(build):
    section("Switching the core clock")

    def phases():
        figures = build.report()["figures"]
        return f"shortest high {figures['bench_core_min_high_ns']:g} ns, shortest low {figures['bench_core_min_low_ns']:g} ns (sign-off's bench figures)"
    figure("core clock phases", phases)


def scan(build):
    section("Scan test")

    def chains():
        rows = []
        for chain in build.chains():
            if len(chain["flops"]) != chain["length"]:
                raise Missing(f"chain {chain['number']} lists {len(chain['flops'])} flops, its header {chain['length']}")
            rows.append(f"chain {chain['number']} {chain['clock']} {chain['length']}")
        return rows
    figure("chains", chains)

    def load():
        lengths = [chain["length"] for chain in build.chains()]
        period = build.sdc("scan_shift", SLOW)["clocks"]["shift_clk"]
        return (f"{len(lengths)} chains, {sum(lengths):,} flops, longest {max(lengths):,}, a full load "
                f"{max(lengths) * period / 1000:.2f} us at {1000 / period:g} MHz")
    figure("load", load)

    def last_flops():
        falling = []
        for chain in build.chains():
            found = re.search(r"\$_(?:S?DFFE?|DFFSRE?|ALDFFE?)_([PN])", chain["flops"][-1])
            if not found:
                raise Missing(f"clock edge of {chain['flops'][-1]} not read from its name")
            if found.group(1) == "N":
                falling.append(chain["number"])
        return f"every chain ends on a rising-edge flop" if not falling else f"chains ending on a falling edge: {falling}"
    figure("chain ends", last_flops)


def port_budgets(build):
    section("Port budgets")
    columns = [("func_hi", SLOW, 0), ("func_hi", FAST, 1), ("func_lo", SLOW, 0), ("func_lo", FAST, 1)]
    for group, direction, label in ROWS[:5]:
        def worst(group=group, direction=direction):
            values = []
            for mode, corner, side in columns:
                value = sdc_ports(build, mode, corner).get((group, direction), [None, None])[side]
                if value is None:
                    raise Missing(f"no {'setup' if side == 0 else 'hold'} slack for {group} {direction} in the {mode} {corner} SDC check")
                values.append(ns(value))
            return " / ".join(values) + " ns (func_hi setup ss, hold ff, func_lo setup ss, hold ff)"
        figure(f"SDC alone {label}", worst)

    # hand-off SDC and model less sign-off, per group, over modes and checks
    def differences(view, corner):
        rows, uncompared = {}, {}
        modes = MODES if view == "SDC" else MODEL_MODES
        for mode in modes:
            signoff = signoff_ports(build, mode, corner)
            if view == "SDC":
                hand, skipped = sdc_ports(build, mode, corner), {}
            else:
                worst, skipped = model_ports(build, mode, corner)
                hand = {key: [entry[0] if entry else None for entry in values] for key, values in worst.items()}
                names = {key: [entry[1] if entry else None for entry in values] for key, values in worst.items()}
            for group, direction, label in ROWS:
                if view == "model" and label in ("resets in", "scan_out out"):
                    continue
                if (group, direction) in skipped:
                    uncompared.setdefault(label, []).append((mode, len(skipped[(group, direction)])))
                    continue
                for side in (0, 1):
                    theirs = signoff.get((group, direction), [None, None])[side]
                    ours = hand.get((group, direction), [None, None])[side]
                    if ours is None and theirs is None:
                        continue
                    if ours is None or theirs is None:
                        raise Missing(f"{label} {'setup' if side == 0 else 'hold'} in {mode} at {corner}: "
                                      f"{view} {ours}, sign-off {None if theirs is None else theirs['slack']}")
                    detail = f"{mode} {'setup' if side == 0 else 'hold'}: sign-off {ns(theirs['slack'])} ({theirs['port']})"
                    if view == "model":
                        detail = f"{mode} {'setup' if side == 0 else 'hold'}: model {ns(ours)} ({names[(group, direction)][side]}), sign-off {ns(theirs['slack'])} ({theirs['port']})"
                    rows.setdefault(label, []).append((ours - theirs["slack"], mode, side, detail))
        if view == "model":
            return rows, uncompared
        return rows

    for view in ("SDC", "model"):
        for corner in CORNERS:
            def table(view=view, corner=corner):
                rows, uncompared = differences(view, corner) if view == "model" else (differences(view, corner), {})
                lines = []
                for group, direction, label in ROWS:
                    entries = rows.get(label)
                    if not entries:
                        if view == "model" and label in ("resets in", "scan_out out"):
                            continue
                        raise Missing(f"no {label} figures")
                    modes = sorted({entry[1] for entry in entries})
                    values = sorted(entries, key=lambda entry: entry[0])
                    span = ns(values[0][0]) if ns(values[0][0]) == ns(values[-1][0]) else f"{ns(values[0][0])} to {ns(values[-1][0])}"
                    sides = sorted({"setup" if entry[2] == 0 else "hold" for entry in entries})
                    left = "".join(f"; not compared in {mode}, where the model times {count} of its ports from another clock "
                                   f"than the SDC's and no view gives the delay between the two" for mode, count in uncompared.get(label, []))
                    lines.append(f"{label}: {span} ({', '.join(modes)}; {', '.join(sides)}{left})")
                    if view == "model":
                        lines.append(f"  lowest {values[0][3]}; highest {values[-1][3]}")
                return lines
            figure(f"{view} less sign-off, {SHORT[corner]}", table)

    for corner in CORNERS:
        def extremes(corner=corner):
            rows = differences("SDC", corner)
            inputs = [(entry, label) for label, entries in rows.items() if label.endswith(" in") and label != "resets in" for entry in entries]
            outputs = [(entry, label) for label, entries in rows.items() if label.endswith(" out") for entry in entries]
            where = lambda item: f"{item[1]}, {item[0][1]} {'setup' if item[0][2] == 0 else 'hold'}"
            lines = []
            for name, items in (("inputs", inputs), ("outputs", outputs)):
                low, high = min(items, key=lambda item: item[0][0]), max(items, key=lambda item: item[0][0])
                lines.append(f"{name} {ns(low[0][0])} ({where(low)}) to {ns(high[0][0])} ({where(high)}) ns")
            return lines
        figure(f"SDC less sign-off extremes, {SHORT[corner]}", extremes)

    def largest():
        best = None
        for corner in CORNERS:
            for mode in MODEL_MODES:
                worst, skipped = model_ports(build, mode, corner)
                signoff = signoff_ports(build, mode, corner)
                for key, values in worst.items():
                    for side in (0, 1):
                        if values[side] is None or signoff.get(key, [None, None])[side] is None:
                            continue
                        difference = values[side][0] - signoff[key][side]["slack"]
                        if best is None or abs(difference) > abs(best[0]):
                            best = (difference, mode, corner, key, side, values[side], signoff[key][side])
        difference, mode, corner, key, side, ours, theirs = best
        check = "setup" if side == 0 else "hold"
        lines = [f"{ns(difference)} ns on {key[0]} {key[1]}s, {check} in {mode} at {SHORT[corner]}: model worst {ns(ours[0])} "
                 f"({ours[1]}), sign-off {ns(theirs['slack'])} ({theirs['port']} to {theirs['end']})"]
        if key[1] == "input":
            own = model_port_slack(build, mode, corner, theirs["port"], "max" if side == 0 else "min")
            lines.append(f"model for {theirs['port']} itself {ns(own)} ns, {own - theirs['slack']:.3f} ns above sign-off")
        return lines
    figure("largest model difference", largest)

    def arrivals():
        figures = build.report()["figures"]
        worst = 0.0
        compared = 0
        for mode in MODEL_MODES:
            for corner in CORNERS:
                for clock, value in build.sdc(mode, corner)["arrival"].items():
                    theirs = figures[f"clock_arrival_{clock}_{mode}_{corner}_ns"]
                    worst = max(worst, abs(value - theirs))
                    compared += 1
        for corner in CORNERS:
            value = build.sdc("scan_shift", corner)["arrival"]["shift_clk"]
            worst = max(worst, abs(value - figures[f"clock_arrival_shift_clk_scan_shift_{corner}_ns"]))
            compared += 1
        return f"{compared} header arrivals against sign-off's clock arrival figures, largest difference {worst * 1000:.2f} ps"
    figure("mean arrivals", arrivals)

    def port_skew():
        items = build.check_items("clocks")
        worst = {}
        for name, item in items.items():
            found = re.match(r"^port_skew/(\w+)/(\S+)/(\S+)$", name)
            if not found:
                continue
            value = float(match(r"^(\S+) ns", item["text"], name).group(1))
            kind = "scan_shift" if found.group(1) == "scan_shift" else "functional"
            if kind not in worst or value > worst[kind][0]:
                worst[kind] = (value, found.group(3), found.group(2))
        if set(worst) != {"functional", "scan_shift"}:
            raise Missing("sign-off's port skew items are missing a mode")
        return ", ".join(f"{kind} {value:.3f} ns ({clock} at {SHORT.get(corner, corner)})" for kind, (value, clock, corner) in sorted(worst.items()))
    figure("port register skew (sign-off)", port_skew)

    def closest():
        lines = []
        for mode in MODES:
            for side, corner, check in ((0, SLOW, "setup"), (1, FAST, "hold")):
                entries = [values[side] for values in signoff_ports(build, mode, corner).values() if values[side]]
                path = min(entries, key=lambda entry: entry["slack"])
                lines.append(f"{mode} {check} {SHORT[corner]}: {ns(path['slack'])} ns, {path['port']} ({path['start']} to {path['end']})")
        return lines
    figure("closest port paths (sign-off)", closest)


def memories(build):
    section("Memories")

    def macros():
        listed = build.database()["macros"]
        if not listed:
            raise Missing("no macros in the final database")
        return [f"{macro['name']} {macro['master']} {macro['orient']} lower left {macro['box'][0]:,.1f}, {macro['box'][1]:,.1f} um"
                for macro in sorted(listed, key=lambda macro: (-macro["box"][1], macro["box"][0]))]
    figure("macros", macros)

    def macro_pins():
        notes = " ".join(build.report()["checks"]["electrical"]["notes"])
        return match(r"(\d+) listed macro pins are held to the SDC's limits", notes, "sign-off's electrical notes").group(0)
    figure("macro pin limits", macro_pins)


def handoff(build):
    section("Hand-off views")
    figure("core clock mean arrival", lambda: ", ".join(
        f"{build.sdc('func_hi', corner)['arrival']['clk_core']:.2f} ns at {SHORT[corner]}" for corner in CORNERS))
    figure("clk_hi pin to mux output", lambda: ", ".join(f"{mux_delay(build, corner):.2f} ns at {SHORT[corner]}" for corner in CORNERS))

    def forwarded_arc():
        arcs = [arc for arc in build.model("func_hi", SLOW)["clk_core_o"]["arcs"] if arc["type"] == "rising_edge" and arc["clock"] == "clk_hi"]
        if len(arcs) != 1:
            raise Missing(f"{len(arcs)} rising-edge arcs from clk_hi to clk_core_o in the func_hi ss model")
        table = arcs[0]["tables"]["cell_rise"]
        points = table_points(table)
        below = max((point for point in points if point[0] <= LOAD_PF), key=lambda point: point[0])
        above = min((point for point in points if point[0] > LOAD_PF), key=lambda point: point[0])
        return (f"{table_value(table, LOAD_PF):.3f} ns at {LOAD_PF * 1000:g} fF (table {below[1]:.2f} ns at {below[0] * 1000:.2f} fF, "
                f"{above[1]:.2f} ns at {above[0] * 1000:.1f} fF); the scan_shift SDC header gives {build.sdc('scan_shift', SLOW)['forwarded']:.2f} ns with a buf_4 driver")
    figure("model arc clk_hi to clk_core_o, func_hi ss", forwarded_arc)

    def checks():
        lines = []
        for mode in MODES:
            for corner in CORNERS:
                lines.append(f"{mode} {SHORT[corner]} SDC: {build.sdc_check(mode, corner)['clocks']} clocks, no message")
        for mode in MODEL_MODES:
            for corner in CORNERS:
                path = f"{build.logs}/7_lib_check_{mode}_{corner}.txt"
                found = match(r"read alone with no message, (\d+) pins", text_of(path), path)
                lines.append(f"{mode} {SHORT[corner]} model: {found.group(1)} pins, no message")
        return lines
    figure("views read alone", checks)

    def warning():
        lines = []
        for source, log in (("hand-off SDC checks", lambda mode, corner: f"{build.logs}/7_sdc_check_{mode}_{corner}.log"),
                            ("sign-off's timing", lambda mode, corner: f"{build.signoff}/timing/{mode}/{corner}/sta.log")):
            found = [f"{mode} {SHORT[corner]}" for mode in MODEL_MODES for corner in CORNERS
                     if re.search(r"(Warning 1062|WARNING STA-1062)\b", text_of(log(mode, corner)))]
            lines.append(f"{source}: OpenSTA warning 1062 (clk_core without a path from its master) in {', '.join(found) or 'none'}")
        return lines
    figure("generated clock warning", warning)


def spares(build):
    section("Spare cells")

    def groups():
        spares = build.database()["spares"]
        if not spares:
            return None
        found = {}
        for spare in spares:
            parsed = re.match(r"^spare_([a-z0-9]+)_([a-z0-9]+)_(\d+)$", spare["name"])
            if not parsed:
                raise Missing(f"spare {spare['name']} off the naming pattern")
            found.setdefault(parsed.group(1), []).append({**spare, "kind": parsed.group(2)})
        return found

    def count():
        found = groups()
        if found is None:
            return "no spare cells in the final database"
        spares = [spare for members in found.values() for spare in members]
        ties = [spare for spare in spares if spare["kind"] == "tie"]
        kept = sum(1 for spare in spares if spare["dont_touch"])
        return (f"{len(spares) - len(ties)} spare cells and {len(ties)} tie cells in {len(found)} groups, "
                f"{kept} of {len(spares)} with dont_touch")
    figure("count", count)
    if not build.database()["spares"]:
        return

    def kinds():
        totals = {}
        for members in groups().values():
            for spare in members:
                if spare["kind"] != "tie":
                    name = spare["master"].replace("sky130_fd_sc_hd__", "")
                    totals[name] = totals.get(name, 0) + 1
        return ", ".join(f"{count} {name}" for name, count in sorted(totals.items()))
    figure("kinds", kinds)

    def contents(members):
        totals = {}
        for spare in members:
            name = spare["master"].replace("sky130_fd_sc_hd__", "")
            totals[name] = totals.get(name, 0) + 1
        return ", ".join(f"{count} {name}" for name, count in sorted(totals.items()))

    def centre(members):
        xs = [(spare["box"][0] + spare["box"][2]) / 2 for spare in members]
        ys = [(spare["box"][1] + spare["box"][3]) / 2 for spare in members]
        return sum(xs) / len(xs), sum(ys) / len(ys)

    def layout():
        found = groups()
        lines = []
        bands = sorted(name for name in found if name.startswith("band"))
        band_contents = {contents(found[name]) for name in bands}
        lines.append(f"{len(bands)} band groups ({bands[0]} to {bands[-1]}), each {' or '.join(sorted(band_contents))}")
        for name in sorted(name for name in found if not name.startswith("band")):
            x, y = centre(found[name])
            lines.append(f"{name} at {x:,.0f}, {y:,.0f} um, {len(found[name])} cells: {contents(found[name])}")
        return lines
    figure("groups", layout)

    def connections():
        found = groups()
        used, flop_ties, other = [], 0, []
        for name, members in found.items():
            ties = {spare["name"] for spare in members if spare["kind"] == "tie"}
            for spare in members:
                if spare["kind"] == "tie":
                    flops = [load for load in spare["loads"] if "_sdfrtp_" in load]
                    if len(flops) == 1 and spare["loads"] == flops:
                        flop_ties += 1
                    if any(not load.startswith(f"spare_{name}_") for load in spare["loads"]):
                        other.append(spare["name"])
                    continue
                if spare["loads"] or any(driver not in ties and driver != "open" for driver in spare["inputs"]):
                    used.append(spare["name"])
        lines = [f"{len(used)} spares used (an output loaded or an input off its group's tie){': ' + ', '.join(used[:8]) if used else ''}",
                 f"{flop_ties} ties each hold one spare flop alone; ties driving cells outside their group: {len(other)}"]
        return lines
    figure("connections", connections)

    def placed_reach():
        path = f"{build.logs}/check_spares.log"
        return match(r"^(?:PASS|FAIL)  reach\s+(.*)$", text_of(path), path).group(1).strip()
    figure("reach (placed database, make spares)", placed_reach)

    # the spare check's reach, here on the final database with every cell added after placement
    def reach():
        centres = [centre(members) for members in groups().values()]
        logic = build.database()["logic"]
        distances = sorted(((min(abs(x - cx) + abs(y - cy) for cx, cy in centres), name, master, x, y)
                            for x, y, name, master in logic), reverse=True)
        beyond = [entry for entry in distances if entry[0] > REACH_UM]
        lines = [f"{len(logic):,} logic cells, the farthest {distances[0][1]} ({distances[0][2]} at {distances[0][3]:,.0f}, "
                 f"{distances[0][4]:,.0f} um) {distances[0][0]:.1f} um (Manhattan) from a group centre; {len(beyond)} beyond {REACH_UM:g} um"]
        lines += [f"{name} {master} at {x:,.0f}, {y:,.0f} um: {distance:.1f} um" for distance, name, master, x, y in beyond]
        return lines
    figure("reach (final database)", reach)


def signoff_state(build):
    section("Sign-off state")

    def verdict():
        report = build.report()
        states = {}
        for name, check in report["checks"].items():
            states.setdefault(check["status"], []).append(name)
        return (f"SIGNOFF {report['verdict']}: {len(states.get('pass', []))} passed, "
                + "; ".join(f"{status} {', '.join(names)}" for status, names in sorted(states.items()) if status != "pass"))
    figure("verdict", verdict)

    for mode in MODES:
        checks = (("setup", SLOW), ("hold", FAST)) + ((("removal", FAST),) if mode in MODEL_MODES else ())
        for check, corner in checks:
            def worst(mode=mode, check=check, corner=corner):
                text = build.check_items("slack")[f"{check}/{mode}/{corner}"]["text"]
                found = match(r"^(\S+) ns \(at least \S+\), (\S+) to (\S+)$", text, f"sign-off's {check}/{mode}/{corner}")
                return f"{ns(float(found.group(1)))} ns, {found.group(2)} to {found.group(3)}"
            figure(f"{check} {mode} {SHORT[corner]}", worst)

    for kind, unit in (("slew", "ns"), ("capacitance", "fF")):
        def electrical(kind=kind, unit=unit):
            over, worst = 0, None
            for name, item in build.check_items("electrical").items():
                found = re.match(rf"^{kind}/(\w+)/(\S+)$", name)
                if not found:
                    continue
                parsed = match(rf"^(\d+) pins over; worst (\S+) (\S+) {unit} \(at most (\S+)\)", item["text"], name)
                over += int(parsed.group(1))
                value = float(parsed.group(3))
                if worst is None or value > worst[0]:
                    worst = (value, parsed.group(2), parsed.group(4), found.group(1), found.group(2))
            value, pin, limit, mode, corner = worst
            return f"{over} pins over in every mode and corner, worst {pin} {value:g} {unit} ({mode}, {SHORT.get(corner, corner)}) against {limit} {unit}"
        figure(kind, electrical)

    def clock_report():
        log = f"{build.logs}/clock_report.log"
        text = text_of(log)
        if os.path.getmtime(log) < os.path.getmtime(f"{build.flow}/6_final.odb"):
            raise Missing(f"{log} is older than the final database")
        spef = match(r"^parasitics from (\S+)$", text, log).group(1)
        lines = []
        for clock, item, value in re.findall(r"^(?:PASS|FAIL)?\s+(\S+)\s+(farthest register|register skew|farthest SRAM|through the mux)\s+(\S+) ns", text, re.M):
            lines.append(f"{clock} {item} {value} ns")
        lines += re.findall(r"^((?:PASS|FAIL)  trunk .*)$", text, re.M)
        lines.append(match(r"^(clock report: .*)$", text, log).group(1) + f" (parasitics {spef})")
        if "clock report: all passed" not in text:
            raise Missing(f"{log}: {lines[-1]}")
        return lines
    figure("clock report (final database)", clock_report)

    def own_logs():
        lines = []
        for name, verdict in (("check_floorplan.log", r"^floorplan check: .*$"), ("check_spares.log", r"^spare check: .*$")):
            path = f"{build.logs}/{name}"
            if not os.path.isfile(path):
                lines.append(f"{name}: not in this build")
                continue
            lines.append(f"{name}: {match(verdict, text_of(path), path).group(0)} (placed database)")
        return lines
    figure("own checks in the build's logs", own_logs)


# files that the chip team takes, against another build
def compare(build, other):
    section(f"Against {other.folder}")

    def pin_map():
        ours, theirs = build.pins(), other.pins()
        differing = sorted({key for key in set(ours) | set(theirs) if ours.get(key) != theirs.get(key)})
        return "the same" if not differing else f"{len(differing)} rows differ: {differing[:8]}"
    figure("pin map", pin_map)

    def abstract():
        ours, theirs = build.lef(), other.lef()
        geometry = "the same outline, pin shapes and obstructions" if ours["geometry"] == theirs["geometry"] else "geometry differs"
        differing = sorted(pin for pin in set(ours["pins"]) | set(theirs["pins"])
                           if ours["pins"].get(pin, {}).get("antenna") != theirs["pins"].get(pin, {}).get("antenna"))
        return f"{geometry}; antenna areas differ on {len(differing)} pins{': ' + ', '.join(differing) if differing else ''}"
    figure("abstract", abstract)

    def macros():
        key = lambda database: sorted((macro["name"], macro["master"], macro["orient"], macro["box"]) for macro in database["macros"])
        return "the same masters, orientations and places" if key(build.database()) == key(other.database()) else "placement differs"
    figure("macros", macros)

    def chains():
        lines = []
        ours = {chain["number"]: chain for chain in build.chains()}
        theirs = {chain["number"]: chain for chain in other.chains()}
        if set(ours) != set(theirs):
            return f"chains {sorted(ours)} against {sorted(theirs)}"
        moved_total = 0
        for number in sorted(ours):
            a, b = ours[number], theirs[number]
            same_set = set(a["flops"]) == set(b["flops"])
            kept = sum(block.size for block in difflib.SequenceMatcher(None, b["flops"], a["flops"], autojunk=False).get_matching_blocks())
            moved = len(a["flops"]) - kept
            moved_total += moved
            lines.append(f"chain {number}: {a['clock']} {a['length']} against {b['clock']} {b['length']}, "
                         f"{'the same flops' if same_set else 'other flops'}, {moved} at another place in the order")
        return [f"{moved_total} flops at another place in their chain's order"] + lines
    figure("scan chains", chains)

    def constraints():
        lines = []
        mask = lambda path: [re.sub(r"-?\d+\.\d+", "N", line) for line in text_of(path).splitlines()]
        for mode in MODES:
            ours = mask(f"{build.handoff}/{TOP}_{mode}_{SLOW}.sdc")
            theirs = mask(f"{other.handoff}/{TOP}_{mode}_{SLOW}.sdc")
            removed = [line for line in theirs if line not in ours]
            added = [line for line in ours if line not in theirs]
            lines.append(f"{mode}: " + ("the same commands, numbers aside" if not removed and not added else
                                        "; ".join([f"only in {other.folder}: {line}" for line in removed] +
                                                  [f"only here: {line}" for line in added])))
        return lines
    figure("hand-off SDCs (ss)", constraints)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="folder holding flow/ and signoff/")
    parser.add_argument("--against", help="another build folder whose hand-off files are compared with this one's")
    arguments = parser.parse_args()
    build = Build(arguments.build.rstrip("/"))
    print(f"integration figures of {build.folder}")
    for part in (final_database, outline_and_pins, supply, clocks, switching, scan, port_budgets, memories, handoff, spares, signoff_state):
        try:
            part(build)
        except (Missing, OSError, KeyError, ValueError) as error:
            print(f"FAIL  {part.__name__}: {error}")
            failures.append(part.__name__)
    if arguments.against:
        compare(build, Build(arguments.against.rstrip("/")))
    print()
    if failures:
        print(f"integration figures: {len(failures)} not read: {', '.join(failures)}")
        sys.exit(1)
    print("integration figures: every figure read")


main()
