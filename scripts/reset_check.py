#!/usr/bin/env python3
"""Four-state reset check of a gate-level netlist in Icarus Verilog."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

TOP = "haarbank_lpc"
LANE_BITS = 44
LANES = ("i0", "i1", "t0", "t1")

# periods and start offsets in ns, chosen to keep edges of different clocks apart
CLOCKS = (("clk_hi", 12.8, 0.7), ("clk_lo", 25.6, 3.1), ("rxclk_i", 13.33, 1.9),
          ("rxclk_t", 13.33, 5.3), ("pclk", 20.0, 2.2))
RESETS = ("rst_n", "presetn", "rxrst_i_n", "rxrst_t_n")
KNOWN_INPUTS = {"clk_hi", "clk_lo", "rxclk_i", "rxclk_t", "pclk", "rst_n", "presetn", "rxrst_i_n",
                "rxrst_t_n", "rx_i_data", "rx_i_k", "rx_i_cv", "rx_i_valid", "rx_t_data", "rx_t_k",
                "rx_t_cv", "rx_t_valid", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr",
                "apb_pwdata", "scan_en", "scan_mode", "scan_in"}

ID_VALUE = 0x4C504301


def verdict(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL':<5} {name:<24} {detail}", flush=True)
    return 0 if ok else 1


# ports of the top, whether the netlist writes them bit by bit or as vectors

def read_ports(path, top):
    """Returns {name: (direction, width, bitwise)} in declaration order."""
    text = open(path, encoding="utf-8", errors="replace").read()
    start = re.search(r"^\s*module\s+\\?" + re.escape(top) + r"\s*\(", text, re.M)
    if not start:
        raise ValueError(f"module {top} not found in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    body = body[body.find(";") + 1:]

    ports = {}
    declaration = re.compile(r"\b(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);")
    for match in declaration.finditer(body):
        direction = match.group(1)
        for item in match.group(5).split(","):
            name = item.strip()
            if not name:
                continue
            bit = re.fullmatch(r"\\(\w+)\[(\d+)\]", name)
            if bit:
                base = bit.group(1)
                index = int(bit.group(2))
                width = ports.get(base, (direction, 0, True))[1]
                ports[base] = (direction, max(width, index + 1), True)
            elif match.group(2):
                if int(match.group(4)) != 0:
                    raise ValueError(f"port {name} does not start at bit 0")
                ports[name.lstrip("\\")] = (direction, int(match.group(3)) + 1, False)
            else:
                ports[name.lstrip("\\")] = (direction, 1, False)
    if not ports:
        raise ValueError(f"no ports found for {top} in {path}")
    return ports


def port_connections(ports):
    lines = []
    for name, (direction, width, bitwise) in ports.items():
        if bitwise:
            lines += [f"    .\\{name}[{index}] ({name}[{index}])" for index in range(width)]
        else:
            lines.append(f"    .{name} ({name})")
    return ",\n".join(lines)


def port_declarations(ports, initial):
    lines = []
    for name, (direction, width, bitwise) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 or bitwise else ""
        if direction == "input":
            lines.append(f"  reg {vector}{name} = {initial.get(name, 0)};")
        else:
            lines.append(f"  wire {vector}{name};")
    return "\n".join(lines)


def kit_models(pdk_root):
    cells = os.path.join(pdk_root, "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    srams = os.path.join(pdk_root, "sky130A/libs.ref/sky130_sram_macros/verilog")
    return ([os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v")],
            [os.path.join(srams, "sky130_sram_2kbyte_1rw1r_32x512_8.v"),
             os.path.join(srams, "sky130_sram_1kbyte_1rw1r_32x256_8.v")])


def sram_copy(source, folder):
    """The kit's SRAM model with its memory declared before the first use.

    Icarus does not bind the forward reference to mem in the model's access messages, so the
    run-time copy moves that one declaration up and changes nothing else."""
    text = open(source).read()
    declaration = re.search(r"^\s*reg\s*\[DATA_WIDTH-1:0\]\s*mem\s*\[0:RAM_DEPTH-1\];\s*$", text, re.M)
    anchor = re.search(r"^\s*parameter\s+T_HOLD\b[^\n]*$", text, re.M)
    if not declaration or not anchor:
        raise ValueError(f"{source} is not laid out as expected")
    line = declaration.group(0).strip()
    text = text[:declaration.start()] + text[declaration.end():]
    text = text[:anchor.end()] + "\n  " + line + text[anchor.end():]
    copy = os.path.join(folder, os.path.basename(source))
    with open(copy, "w") as output:
        output.write(text)
    return copy


# monitored bits: (group, Verilog expression, name), LSB first within a group

def monitored_bits(ports):
    bits = []
    for index in range(ports["cap_trigger"][1]):
        bits.append(("core", f"cap_trigger[{index}]", f"cap_trigger[{index}]"))
    for index in range(ports["cap_flush"][1]):
        bits.append(("core", f"cap_flush[{index}]", f"cap_flush[{index}]"))
    for lane, lane_name in enumerate(LANES):
        for bit in range(36, 44):
            field = "code" if bit < 42 else ("cv" if bit == 42 else "violation")
            position = LANE_BITS * lane + bit
            bits.append(("core", f"cap_stream[{position}]", f"cap_stream[{position}] (lane {lane_name} {field})"))
    for lane, lane_name in enumerate(LANES):
        for bit in range(36):
            field = "dword" if bit < 32 else "K"
            position = LANE_BITS * lane + bit
            bits.append(("data", f"cap_stream[{position}]", f"cap_stream[{position}] (lane {lane_name} {field})"))
    bits.append(("clock", "clk_core_o", "clk_core_o"))
    for name in ("apb_pready", "apb_pslverr", "apb_irq"):
        bits.append(("apb", name, name))
    for index in range(ports["scan_out"][1]):
        bits.append(("scan", f"scan_out[{index}]", f"scan_out[{index}]"))
    return bits


# The core output registers reset asynchronously, so they must be known one clock period
# into their reset. The APB side takes presetn at falling pclk edges and resets at the
# second one, so its outputs must be known two pclk periods into presetn. The mux's gate latches settle only in the next low phase of
# their own clocks, which gives clk_core_o two clk_lo periods. scan_out is judged from the
# end of the table initialization.
GROUPS = {
    # group: (window opens, what it covers)
    "core": ("12.8 ns after rst_n falls", "cap_trigger, cap_flush, lane code, cv and violation bits"),
    "data": ("12.8 ns after rst_n falls", "lane dword and K bits, which read zero without a dword"),
    "clock": ("51.2 ns after rst_n falls", "clk_core_o"),
    "apb": ("40 ns after presetn falls", "apb_pready, apb_pslverr, apb_irq"),
    "scan": ("the cycle STATUS shows the core ready", "scan_out"),
}


TESTBENCH = r"""`timescale 1ns/1ps
module reset_check_tb;

{declarations}

  {top} dut (
{connections}
  );

  // clocks
{clocks}

  // monitored outputs
{groups}

  integer core_cycle = 0;
  integer pclk_cycle = 0;
  integer core_edges = 0;
  reg     core_released = 0;
  reg     apb_released = 0;
  reg     ready = 0;

  always @(posedge clk_core_o) begin
    if (core_released) begin
      core_cycle = core_cycle + 1;
      core_edges = core_edges + 1;
    end
  end

  always @(posedge pclk) begin
    if (apb_released)
      pclk_cycle = pclk_cycle + 1;
  end

  // sampled between events, once a nanosecond
  initial begin
    #0.53;
    forever begin
{checks}
      #1;
    end
  end

  // APB master
  integer apb_errors = 0;

  task apb_read(input [11:0] address, output [31:0] data, output error);
    integer waits;
    begin
      @(posedge pclk);
      #1;
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = 0;
      apb_paddr = address;
      @(posedge pclk);
      #1;
      apb_penable = 1;
      waits = 0;
      @(posedge pclk);
      while (apb_pready !== 1'b1 && waits < 200) begin
        waits = waits + 1;
        @(posedge pclk);
      end
      data = apb_prdata;
      error = apb_pslverr;
      if (apb_pready !== 1'b1 || ^apb_prdata === 1'bx || ^apb_pslverr === 1'bx) begin
        apb_errors = apb_errors + 1;
        $display("APBX %03h %h %b %b %0d %0.3f", address, apb_prdata, apb_pslverr, apb_pready, waits, $realtime);
      end else
        $display("APB %03h %h %b %0d %0.3f", address, apb_prdata, apb_pslverr, waits, $realtime);
      #1;
      apb_psel = 0;
      apb_penable = 0;
    end
  endtask

  // reset sequence
  reg [31:0] data;
  reg        error;
  integer    polls;

  initial begin
    #1;
    rst_n = 0;
    presetn = 0;
    rxrst_i_n = 0;
    rxrst_t_n = 0;
    fork
      #12.8 core_on = 1;
      #12.8 data_on = 1;
      #51.2 clock_on = 1;
      #40.0 apb_on = 1;
    join

    // every reset held for at least ten cycles of the slowest clock
    #{hold};
    rst_n = 1;
    core_released = 1;
    #17.6 rxrst_i_n = 1;
    #13.2 rxrst_t_n = 1;
    #16.6 presetn = 1;
    apb_released = 1;

    // an access in the first cycle after presetn, while the core initializes
    apb_read(12'h000, data, error);

    polls = 0;
    while (!ready && core_cycle < {ready_limit}) begin
      repeat (32) @(posedge pclk);
      apb_read(12'h00C, data, error);
      polls = polls + 1;
      if (!error && data[0] === 1'b1)
        ready = 1;
    end
    if (ready) begin
      $display("READY %0d %0.3f", core_cycle, $realtime);
      scan_on = 1;
      apb_read(12'h000, data, error);
      apb_read(12'h004, data, error);
      apb_read(12'h008, data, error);
      apb_read(12'h00C, data, error);
      apb_read(12'h100, data, error);
      apb_read(12'hFFC, data, error);
    end
    repeat ({tail}) @(posedge clk_core_o);
    $display("SUMMARY core_edges %0d pclk_cycles %0d apb_unknown %0d", core_edges, pclk_cycle, apb_errors);
{counts}
    $display("DONE %0.3f", $realtime);
    $finish;
  end

  initial begin
    #{watchdog};
    $display("TIMEOUT %0.3f", $realtime);
    $finish;
  end

endmodule
"""


def testbench(ports, bits, hold, ready_limit, tail, watchdog):
    clocks = []
    for name, period, phase in CLOCKS:
        clocks.append(f"  initial begin\n    #{phase};\n    forever begin\n"
                      f"      {name} = 1;\n      #{period / 2};\n      {name} = 0;\n      #{period / 2};\n"
                      f"    end\n  end")

    groups = []
    checks = []
    counts = []
    for group in GROUPS:
        members = [expression for owner, expression, _ in bits if owner == group]
        width = len(members)
        concatenation = ", ".join(reversed(members))
        groups.append(f"  wire [{width - 1}:0] {group}_bits = {{{concatenation}}};\n"
                      f"  reg {group}_on = 0;\n  integer {group}_unknown = 0;")
        checks.append(
            f"      if ({group}_on && ^{group}_bits === 1'bx) begin : {group}_check\n"
            f"        integer index;\n"
            f"        {group}_unknown = {group}_unknown + 1;\n"
            f"        if ({group}_unknown == 1)\n"
            f"          for (index = 0; index < {width}; index = index + 1)\n"
            f"            if ({group}_bits[index] !== 1'b0 && {group}_bits[index] !== 1'b1)\n"
            f"              $display(\"UNKNOWN {group} %0d %0.3f %0d %0d %b %b\", index, $realtime, core_cycle,"
            f" pclk_cycle, core_released, apb_released);\n"
            f"      end")
        counts.append(f"    $display(\"COUNT {group} %0d\", {group}_unknown);")

    initial = {"rst_n": "1", "presetn": "1", "rxrst_i_n": "1", "rxrst_t_n": "1"}
    return TESTBENCH.format(top=TOP, declarations=port_declarations(ports, initial),
                            connections=port_connections(ports), clocks="\n\n".join(clocks),
                            groups="\n\n".join(groups), checks="\n".join(checks), counts="\n".join(counts),
                            hold=hold, ready_limit=ready_limit, tail=tail, watchdog=watchdog)


def describe(event):
    """Where an unknown sample fell: in reset, or which cycle after release."""
    index, when, core_cycle, pclk_cycle, core_released, apb_released = event
    if core_released == "0":
        return f"at {when} ns, during rst_n"
    return f"at {when} ns, core cycle {core_cycle} after rst_n rises" + \
        (f", pclk cycle {pclk_cycle} after presetn rises" if apb_released == "1" else ", during presetn")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=os.environ.get("CHECK_NETLIST", "build/flow/1_synth.v"))
    parser.add_argument("--build", default="build/checks/reset_check")
    parser.add_argument("--timeout", type=float, default=1200.0, help="seconds for compile and run each")
    parser.add_argument("--ready-limit", type=int, default=1000,
                        help="core cycles after rst_n within which STATUS must show the core ready")
    args = parser.parse_args()
    started = time.time()

    # tools, kit models and the netlist
    missing = [tool for tool in ("iverilog", "vvp") if not shutil.which(tool)]
    cell_models, sram_models = kit_models(os.environ.get("PDK_ROOT", "/opt/pdk"))
    missing += [path for path in cell_models + sram_models + [args.netlist] if not os.path.isfile(path)]
    if missing:
        return verdict(False, "reset_check", "cannot run, missing " + " ".join(missing))
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()[:1]
    print(f"note: {' '.join(version) or 'iverilog of unknown version'}", flush=True)
    try:
        ports = read_ports(args.netlist, TOP)
    except (OSError, ValueError) as error:
        return verdict(False, "reset_check", f"cannot run: {error}")
    unclassified = [name for name, (direction, _, _) in ports.items()
                    if direction == "input" and name not in KNOWN_INPUTS]
    required = ("cap_stream", "cap_trigger", "cap_flush", "clk_core_o", "apb_prdata", "apb_pready",
                "apb_pslverr", "apb_irq", "scan_out")
    unclassified += [name for name, (direction, _, _) in ports.items()
                     if direction != "input" and name not in required]
    absent = [name for name in required if name not in ports]
    if unclassified or absent:
        return verdict(False, "reset_check", "cannot run, ports not as expected: "
                       f"unclassified {unclassified}, absent {absent}")

    # testbench
    os.makedirs(args.build, exist_ok=True)
    try:
        sram_models = [sram_copy(path, args.build) for path in sram_models]
    except (OSError, ValueError) as error:
        return verdict(False, "reset_check", f"cannot run: {error}")
    bits = monitored_bits(ports)
    bench_path = os.path.join(args.build, "reset_check_tb.v")
    with open(bench_path, "w") as bench:
        bench.write(testbench(ports, bits, hold=300.0 - 1.0 - 51.2, ready_limit=args.ready_limit, tail=200,
                              watchdog=200000))

    # The flops carry the kit's UNIT_DELAY of 1 ns and the clock network none, so every
    # flop samples before any flop output moves, gated or not.
    image = os.path.abspath(os.path.join(args.build, "reset_check.vvp"))
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "reset_check_tb", "-o", image,
               bench_path] + sram_models + [args.netlist] + cell_models
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return verdict(False, "reset_check", f"cannot run: iverilog took over {args.timeout:.0f} s")
    with open(os.path.join(args.build, "compile.log"), "w") as log:
        log.write(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        errors = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "error" in line.lower()]
        return verdict(False, "reset_check", "cannot run, iverilog failed: " + " | ".join(errors[:3]))

    try:
        run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=args.timeout,
                             cwd=args.build)
    except subprocess.TimeoutExpired:
        return verdict(False, "reset_check", f"cannot run: simulation took over {args.timeout:.0f} s")
    output = run.stdout + run.stderr
    # the kit's SRAM models print every access
    kept = [line for line in output.splitlines() if " Reading " not in line and " Writing " not in line]
    with open(os.path.join(args.build, "run.log"), "w") as log:
        log.write("\n".join(kept) + "\n")
    if run.returncode != 0 or not any(line.startswith("DONE") for line in kept):
        reason = next((line for line in kept if line.startswith("TIMEOUT")), f"exit {run.returncode}")
        return verdict(False, "reset_check", f"cannot run: simulation did not finish ({reason})")

    # results
    first = {}
    unknown = {}
    reads = []
    ready = None
    summary = {}
    for line in kept:
        fields = line.split()
        if fields[0] == "UNKNOWN" and fields[1] not in first:
            first[fields[1]] = fields[2:]
        elif fields[0] == "COUNT":
            unknown[fields[1]] = int(fields[2])
        elif fields[0] in ("APB", "APBX"):
            reads.append(fields)
        elif fields[0] == "READY":
            ready = int(fields[1])
        elif fields[0] == "SUMMARY":
            summary = dict(zip(fields[1::2], (int(value) for value in fields[2::2])))

    failures = 0
    names = {}
    for owner, _, name in bits:
        names.setdefault(owner, []).append(name)
    for group, (opens, covers) in GROUPS.items():
        if group not in unknown:
            failures += verdict(False, f"reset_{group}", "no count reported")
            continue
        width = len(names[group])
        bits = f"{width} bit{'s' if width > 1 else ''}"
        if unknown[group] == 0:
            detail = f"0 unknown samples of {bits}, limit 0, from {opens} ({covers})"
        else:
            event = first.get(group, ["0", "?", "?", "?", "?", "?"])
            name = names[group][int(event[0])]
            detail = (f"{unknown[group]} unknown samples of {bits}, limit 0, from {opens}; "
                      f"first {name} {describe(event)}")
        failures += verdict(unknown[group] == 0, f"reset_{group}", detail)

    unknown_reads = [fields for fields in reads if fields[0] == "APBX"]
    detail = f"{len(reads)} reads, {len(unknown_reads)} with unknown data, response or no pready, limit 0"
    if unknown_reads:
        detail += f"; first at address {unknown_reads[0][1]}, {unknown_reads[0][-1]} ns"
    failures += verdict(bool(reads) and not unknown_reads, "reset_apb_reads", detail)

    # the run must show a running core clock, a ready core and the ID value
    edges = summary.get("core_edges", 0)
    failures += verdict(edges >= 600, "reset_core_clock", f"{edges} core clock edges after rst_n rises, limit 600")
    failures += verdict(ready is not None, "reset_core_ready",
                        f"STATUS shows the core ready at core cycle {ready}" if ready is not None else
                        f"STATUS never showed the core ready within {args.ready_limit} core cycles")
    identity = [fields for fields in reads if fields[1].upper() == "000" and fields[0] == "APB"]
    if ready is not None:
        answered = identity[-1][2].upper() if identity else "none"
        failures += verdict(answered == f"{ID_VALUE:08X}", "reset_id_read",
                            f"ID reads {answered} after ready, expected {ID_VALUE:08X}")

    print(f"reset check: {os.path.basename(args.netlist)}, {time.time() - started:.0f} s, "
          f"{'all passed' if failures == 0 else f'{failures} failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
