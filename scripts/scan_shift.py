#!/usr/bin/env python3
"""Scan shift simulation through every chain of a gate-level netlist, in Icarus Verilog."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from reset_check import read_ports  # noqa: E402

CLOCK_PORTS = ("clk_hi", "clk_lo", "rxclk_i", "rxclk_t", "pclk")
RESET_PORTS = ("rst_n", "presetn", "rxrst_i_n", "rxrst_t_n")
PERIOD = 100.0
EXTRA_CYCLES = 200

# address widths of the SRAM macros, which become stubs with their outputs at 0
SRAM_ADDRESS_BITS = {"sky130_sram_2kbyte_1rw1r_32x512_8": 9, "sky130_sram_1kbyte_1rw1r_32x256_8": 8}


def verdict(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL':<5} {name:<24} {detail}", flush=True)
    return 0 if ok else 1


def plain(name):
    """An instance name without Verilog escapes, as OpenROAD and the netlist both give it."""
    return name.strip().lstrip("\\").replace("\\", "")


def read_chains(path):
    chains = []
    problems = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        header = re.fullmatch(r"chain\s+(\d+)\s+(\S+)\s+(\d+)", text)
        if header:
            chains.append({"index": int(header.group(1)), "clock": header.group(2),
                           "length": int(header.group(3)), "flops": []})
        elif chains:
            chains[-1]["flops"].append(plain(text))
        else:
            problems.append(f"line {number} comes before any chain header")
    indices = [chain["index"] for chain in chains]
    if len(set(indices)) != len(indices):
        problems.append("a chain number appears twice")
    return chains, problems


def read_instances(path, top):
    """Cell and pin connections of every instance in the top module, and its net names."""
    text = open(path, encoding="utf-8", errors="replace").read()
    start = re.search(r"^\s*module\s+\\?" + re.escape(top) + r"\s*\(", text, re.M)
    if not start:
        raise ValueError(f"module {top} not found in {path}")
    body = text[start.end():text.find("endmodule", start.end())]
    instances = {}
    statement = re.compile(r"^\s*(\\?[\w$]+)\s+(\\\S+\s|[\w$]+)\s*\(([^;]*)\)\s*;", re.M)
    for match in statement.finditer(body):
        cell = match.group(1)
        if cell in ("input", "output", "inout", "wire", "assign", "reg", "module"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
        instances[plain(match.group(2))] = (cell, pins, match.group(2).strip())
    nets = {plain(name) for name in re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+\s|[\w$]+)\s*;", body, re.M)}
    return instances, nets


def renamed_copy(path, names, folder):
    """A copy of the netlist in which the given instances carry the suffix _cell."""
    text = open(path, encoding="utf-8", errors="replace").read()
    for name in names:
        escaped = re.escape(name)
        text, count = re.subn(r"^(\s*\\?[\w$]+\s+\\?)" + escaped + r"(\s*\()", r"\g<1>" + name + r"_cell\g<2>",
                              text, count=1, flags=re.M)
        if count != 1:
            raise ValueError(f"instance {name} not found for renaming")
    copy = os.path.join(folder, "renamed_" + os.path.basename(path))
    with open(copy, "w") as output:
        output.write(text)
    return copy


def sram_stubs(cells):
    lines = []
    for cell in sorted(cells):
        bits = SRAM_ADDRESS_BITS[cell]
        lines.append(f"module {cell} (clk0, csb0, web0, wmask0, addr0, din0, dout0, clk1, csb1, addr1, dout1);\n"
                     f"  input clk0, csb0, web0, clk1, csb1;\n  input [3:0] wmask0;\n"
                     f"  input [{bits - 1}:0] addr0, addr1;\n  input [31:0] din0;\n  output [31:0] dout0, dout1;\n"
                     f"  assign dout0 = 32'b0;\n  assign dout1 = 32'b0;\nendmodule\n")
    return "\n".join(lines)


def testbench(top, ports, chains, instances, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "", "  reg shift_clock = 0;"]
    connections = []
    for name, (direction, width, bitwise) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 or bitwise else ""
        if direction != "input":
            lines.append(f"  wire {vector}{name};")
        elif name in CLOCK_PORTS:
            lines.append(f"  wire {name} = shift_clock;")
        elif name == "scan_in":
            lines.append(f"  reg {vector}{name} = 0;")
        elif name in RESET_PORTS or name in ("scan_en", "scan_mode"):
            lines.append(f"  reg {vector}{name} = {width}'b{'1' * width};")
        else:
            lines.append(f"  reg {vector}{name} = 0;")
        if bitwise:
            connections += [f"    .\\{name}[{index}] ({name}[{index}])" for index in range(width)]
        else:
            connections.append(f"    .{name} ({name})")
    lines += ["", f"  {top} dut (", ",\n".join(connections), "  );", ""]

    # one shift clock on every clock pin
    lines += [f"  always #{PERIOD / 2} shift_clock = ~shift_clock;", ""]

    # reference chains: bit k is flop k, updated on the edge that flop takes
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        falling = "".join("1" if instances[flop][3] else "0" for flop in reversed(chain["flops"]))
        shifted = f"scan_in[{index}]" if length == 1 else f"{{model_{index}[{length - 2}:0], scan_in[{index}]}}"
        filled = "1'b1" if length == 1 else f"{{filled_{index}[{length - 2}:0], 1'b1}}"
        lines += [
            f"  reg [{length - 1}:0] model_{index};",
            f"  reg [{length - 1}:0] filled_{index} = 0;",
            f"  integer bad_{index} = -1;",
            f"  localparam [{length - 1}:0] FALLING_{index} = {length}'b{falling};",
            f"  always @(posedge shift_clock) begin",
            f"    model_{index} = ({shifted} & ~FALLING_{index}) | (model_{index} & FALLING_{index});",
            f"    filled_{index} = ({filled} & ~FALLING_{index}) | (filled_{index} & FALLING_{index});",
            f"  end",
            f"  always @(negedge shift_clock) begin",
            f"    model_{index} = ({shifted} & FALLING_{index}) | (model_{index} & ~FALLING_{index});",
            f"    filled_{index} = ({filled} & FALLING_{index}) | (filled_{index} & ~FALLING_{index});",
            f"  end",
            ""]

    # every listed flop against its reference bit, first mismatch of each chain only
    lines += ["  task check_flops(input integer cycle);", "  begin"]
    for chain in chains:
        index = chain["index"]
        for position, flop in enumerate(chain["flops"]):
            reference = f"dut.{instances[flop][2]} .Q" if instances[flop][2].startswith("\\") \
                else f"dut.{instances[flop][2]}.Q"
            lines.append(f"    if (bad_{index} < 0 && filled_{index}[{position}] && {reference} !== model_{index}[{position}]) begin")
            lines.append(f"      bad_{index} = {position};")
            lines.append(f"      $display(\"MISMATCH {index} {position} %0d %b %b\", cycle, {reference}, model_{index}[{position}]);")
            lines.append("    end")
    lines += ["  end", "  endtask", ""]

    width = ports["scan_in"][1]
    lines += [
        "  integer cycle;",
        "  integer seed = 1;",
        "  initial begin",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(posedge shift_clock);",
        f"      #{PERIOD / 4};",
        f"      scan_in = $random(seed);",
        f"      #{PERIOD * 5 / 8};",
        f"      $display(\"SHIFT %0d %b %b\", cycle, scan_in, scan_out[{width - 1}:0]);",
        "      check_flops(cycle);",
        "    end",
        "    $display(\"DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=os.environ.get("CHECK_NETLIST", "build/flow/3_scan.v"))
    parser.add_argument("--chains", default=os.environ.get("CHAINS", "build/flow/scan_chains.txt"))
    parser.add_argument("--top", default="haarbank_lpc")
    parser.add_argument("--build", default="build/checks/scan_shift")
    parser.add_argument("--rename-clashes", action="store_true",
                        help="rename instances that share a net's name in a run-time copy, for diagnosis only")
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds for compile and run each")
    args = parser.parse_args()
    started = time.time()

    # tools, kit models, inputs
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    cell_models = [os.path.join(pdk, "sky130A/libs.ref/sky130_fd_sc_hd/verilog", name)
                   for name in ("primitives.v", "sky130_fd_sc_hd.v")]
    missing = [tool for tool in ("iverilog", "vvp") if not shutil.which(tool)]
    missing += [path for path in cell_models + [args.netlist, args.chains] if not os.path.isfile(path)]
    if missing:
        return verdict(False, "scan_shift", "cannot run, missing " + " ".join(missing))

    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()[:1]
    print(f"note: {' '.join(version) or 'iverilog of unknown version'}", flush=True)
    chains, problems = read_chains(args.chains)
    if not chains:
        problems.append(f"no chain in {args.chains}")
    try:
        ports = read_ports(args.netlist, args.top)
        instances, nets = read_instances(args.netlist, args.top)
    except (OSError, ValueError) as error:
        return verdict(False, "scan_shift", f"cannot run: {error}")
    if any("VPWR" in pins for _, pins, _ in instances.values()):
        problems.append("the netlist has power pins; write it without them")
    for name in ("scan_in", "scan_out", "scan_en", "scan_mode"):
        if name not in ports:
            problems.append(f"the top has no port {name}")
    clashes = sorted(name for name in instances if name in nets)
    if clashes and not args.rename_clashes:
        problems.append(f"{len(clashes)} instances share their name with a net (first {clashes[0]}), "
                        "which is not legal Verilog")
    if problems:
        return verdict(False, "scan_shift", "cannot run: " + "; ".join(problems))

    # chain flops: present, scan cells, each in one chain, falling-edge flops first
    failures = 0
    seen = {}
    flops = {}
    for chain in chains:
        index = chain["index"]
        faults = []
        if len(chain["flops"]) != chain["length"]:
            faults.append(f"the header gives {chain['length']} flops, {len(chain['flops'])} are listed")
        if index >= min(ports["scan_in"][1], ports["scan_out"][1]):
            faults.append(f"no scan_in[{index}] or scan_out[{index}]")
        rising_seen = False
        for position, flop in enumerate(chain["flops"]):
            if flop not in instances:
                faults.append(f"flop {position} ({flop}) is not in the netlist")
                continue
            cell, pins, escaped = instances[flop]
            if "SCD" not in pins or "SCE" not in pins:
                faults.append(f"flop {position} ({flop}) is a {cell}, not a scan flop")
                continue
            falling = "CLK_N" in pins
            if falling and rising_seen:
                faults.append(f"falling-edge flop {position} ({flop}) follows a rising-edge one")
            rising_seen = rising_seen or not falling
            if flop in seen:
                faults.append(f"flop {flop} is also in chain {seen[flop]}")
            seen[flop] = index
            flops[flop] = (cell, pins, escaped, falling)
        chain["faults"] = faults
    # Spare flops (spare_*) whose clock is still on a tie cell hold nothing and join no
    # chain. Once an ECO clocks one, it is held to a chain like any other flop.
    tie_nets = {net for cell, pins, _ in instances.values() if cell == "sky130_fd_sc_hd__conb_1"
                for net in pins.values()}
    idle_spares = {name for name, (cell, pins, _) in instances.items()
                   if name.startswith("spare_") and name not in seen and "SCD" in pins
                   and pins.get("CLK") in tie_nets | {"1'b0"}}
    unchained = sorted(name for name, (cell, pins, _) in instances.items()
                       if "SCD" in pins and "SCE" in pins and name not in seen and name not in idle_spares)
    detail = (f"{len(seen)} flops in {len(chains)} chains, {len(unchained)} scan flops in no chain, limit 0; "
              f"{len(idle_spares)} spare flops with a tied clock left out")
    if unchained:
        detail += f" (first {unchained[0]})"
    failures += verdict(not unchained, "scan_chained", detail)
    if any(chain["faults"] for chain in chains):
        for chain in chains:
            if chain["faults"]:
                failures += verdict(False, f"scan_chain_{chain['index']}", "; ".join(chain["faults"][:3]))
        return 1

    # testbench, SRAM stubs
    os.makedirs(args.build, exist_ok=True)
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    bench_path = os.path.join(args.build, "scan_shift_tb.v")
    with open(bench_path, "w") as bench:
        bench.write(testbench(args.top, ports, chains, flops, cycles))
    macros = {cell for cell, _, _ in instances.values() if cell in SRAM_ADDRESS_BITS}
    stub_path = os.path.join(args.build, "sram_stubs.v")
    with open(stub_path, "w") as stubs:
        stubs.write(sram_stubs(macros))
    if macros:
        print(f"note: {len(macros)} SRAM macro types are empty stubs with their ports and outputs at 0; "
              f"they take no part in shift", flush=True)

    netlist = args.netlist
    if clashes:
        if any(name in seen for name in clashes):
            return verdict(False, "scan_shift", "cannot run: a chain flop shares its name with a net")
        try:
            netlist = renamed_copy(args.netlist, clashes, args.build)
        except (OSError, ValueError) as error:
            return verdict(False, "scan_shift", f"cannot run: {error}")
        print(f"note: {len(clashes)} instances that share a net's name are renamed in {netlist}", flush=True)

    # Flops switch 1 ns after their clock edge (the kit's UNIT_DELAY) while the clock
    # buffers and gates have no delay, so every flop samples its neighbour's old value.
    image = os.path.abspath(os.path.join(args.build, "scan_shift.vvp"))
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb", "-o", image,
               bench_path, stub_path, netlist] + cell_models
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return verdict(False, "scan_shift", f"cannot run: iverilog took over {args.timeout:.0f} s")
    with open(os.path.join(args.build, "compile.log"), "w") as log:
        log.write(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        errors = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "error" in line.lower()]
        return verdict(False, "scan_shift", "cannot run, iverilog failed: " + " | ".join(errors[:3]))
    compiled_at = time.time()
    try:
        run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=args.timeout,
                             cwd=args.build)
    except subprocess.TimeoutExpired:
        return verdict(False, "scan_shift", f"cannot run: simulation took over {args.timeout:.0f} s")
    output = run.stdout + run.stderr
    with open(os.path.join(args.build, "run.log"), "w") as log:
        log.write(output)
    if run.returncode != 0 or "DONE" not in output:
        return verdict(False, "scan_shift", f"cannot run: simulation did not finish (exit {run.returncode})")
    print(f"simulation: {cycles} shift cycles, compile {compiled_at - started:.0f} s, "
          f"run {time.time() - compiled_at:.0f} s", flush=True)

    # scan_in and scan_out of each cycle, printed MSB first
    driven = []
    observed = []
    mismatches = {}
    for line in output.splitlines():
        fields = line.split()
        if fields and fields[0] == "SHIFT":
            driven.append(fields[2][::-1])
            observed.append(fields[3][::-1])
        elif fields and fields[0] == "MISMATCH":
            mismatches[int(fields[1])] = (int(fields[2]), int(fields[3]), fields[4], fields[5])
    if len(driven) != cycles:
        return verdict(False, "scan_shift", f"cannot run: {len(driven)} of {cycles} cycles reported")

    # Inputs change after the rising edge and outputs are strobed before the next one, so a
    # chain that begins with falling-edge flops takes its first bit half a cycle early and
    # shows it one cycle sooner.
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        early = flops[chain["flops"][0]][3]
        expected = length - 1 if early else length
        first_wrong = None
        for cycle in range(expected, cycles):
            if observed[cycle][index] != driven[cycle - expected][index]:
                first_wrong = cycle
                break
        delay = None
        for candidate in range(0, cycles - EXTRA_CYCLES // 2):
            if all(observed[cycle][index] == driven[cycle - candidate][index] for cycle in range(candidate, cycles)):
                delay = candidate
                break
        ok = first_wrong is None and index not in mismatches
        detail = (f"{chain['clock']}, length {length}, scan_out delay {delay if delay is not None else 'none'} cycles, "
                  f"expected {expected}{' (falling-edge flops first)' if early else ''}")
        if first_wrong is not None:
            detail += (f"; first mismatch at scan_out in cycle {first_wrong}, "
                       f"{observed[first_wrong][index]} for {driven[first_wrong - expected][index]}")
        if index in mismatches:
            position, cycle, got, want = mismatches[index]
            detail += f"; flop {position} ({chain['flops'][position]}) holds {got} for {want} in cycle {cycle}"
        elif first_wrong is None:
            detail += f"; all {length} flops hold their bits in every cycle"
        failures += verdict(ok, f"scan_chain_{index}", detail)

    print(f"scan shift: {len(chains)} chains, {time.time() - started:.0f} s, "
          f"{'all passed' if failures == 0 else f'{failures} failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
