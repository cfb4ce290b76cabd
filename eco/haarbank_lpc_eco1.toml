# Release 1.3: the trigger interrupt as a metal-only ECO of release 1.2's layout, with the
# limits of haarbank_lpc. It runs from the root of the patched copy that eco/eco.mk makes,
# where design.json names the patched RTL and testbench.
include = ["signoff/haarbank_lpc.limits.toml", "signoff/coverage.toml", "signoff/power.toml", "signoff/crossings.toml"]
design = "design.json"

# a flat block of 75,000 cells: every tool gets four times its usual time
patience = 4

# synth is the reference synthesis of the patched RTL (make eco-irq-synth). PLACEHOLDER:
# odb and gds name the ECO's layout, which does not exist until release 1.2's final
# database does; until then only the function checks (design, bench, coverage, mutants)
# can run.
[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/eco_trigger_irq/6_final.odb"
gds = "build/flow/eco_trigger_irq/6_final.gds"

# PLACEHOLDER: start names release 1.2's final database, the ECO's base. A metal-only
# change keeps ports, pins, outline and every cell in place, and leaves met5 and the grid
# alone; the router may move other wires on met1 to met4.
[frozen]
start = "build/release_1_2/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["met5", "via4"]

# every cell of the change is a spare already in place
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func_hi"
sdc = ["constraints/func_hi.sdc"]

[[mode]]
name = "func_lo"
sdc = ["constraints/func_lo.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# the flow's copies of the SRAM LEFs carry an antenna gate area on every input pin
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the SRAM Liberty limits these pins to 40 ps, which no sky130hd cell meets into their load; they are held to the SDC's transition limit, with drivers kept beside the pins"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for their scan twins at the floorplan and stitched into chains by location"

# shift mode: the tester's budgets, which the specification leaves to the project
[[timing.port]]
name = "scan_in*"
modes = ["scan_shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["scan_shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "rx_*"
modes = ["scan_shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "apb_*"
modes = ["scan_shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "rst_n"
modes = ["scan_shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "presetn"
modes = ["scan_shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "rxrst_*"
modes = ["scan_shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "cap_*"
modes = ["scan_shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "apb_*"
modes = ["scan_shift"]
output_ns = [0.0, 10.0]

# functional modes: scan inputs reach only the chains' first flops, held by the tester
[[timing.port]]
name = "scan_in*"
modes = ["func_hi", "func_lo"]
input_ns = [0.0, 2.0]

# Counters past bit 17 need 131,072 cycles of two verdicts, ten times the longest bench
# run, so this run stays out of the twelve and serves coverage and mutants only
[[extra_bench]]
top = "haarbank_lpc_tb"
files = ["tb/lpc_tb_pkg.sv", "tb/lpc_ref_model.sv", "tb/haarbank_lpc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=counters"]

# registers are word-aligned, so the two low address bits select nothing
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "apb_paddr is a byte address whose bits 1:0 are ignored, since every register is a 32-bit word (Haarbank-LPC interface, section Ports)"

# Wrong interrupt rules, each of which the trigger run must catch
[[fault]]
patch = "tests/cases/eco_patch_irq_from_status.patch"
fails = "bench:run/test=trigger"

[[fault]]
patch = "tests/cases/eco_patch_pending_level.patch"
fails = "bench:run/test=trigger"

[[fault]]
patch = "tests/cases/eco_patch_clear_wins.patch"
fails = "bench:run/test=trigger"

[[fault]]
patch = "tests/cases/eco_patch_pending_kept_presetn.patch"
fails = "bench:run/test=trigger"

[[fault]]
patch = "tests/cases/eco_patch_arm_unmarked.patch"
fails = "bench:run/test=trigger"

[[fault]]
patch = "tests/cases/eco_patch_irq_ungated.patch"
fails = "bench:run/test=trigger"
