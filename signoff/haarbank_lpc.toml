include = ["signoff/haarbank_lpc.limits.toml", "signoff/coverage.toml", "signoff/power.toml", "signoff/crossings.toml"]
design = "design.json"

# a flat block of 75,000 cells: every tool gets four times its usual time
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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

# Wrong trigger interrupt rules, each of which the trigger run must catch
[[fault]]
patch = "tests/cases/irq_from_status.patch"
fails = "bench:run/test=trigger"

[[fault]]
patch = "tests/cases/irq_pending_level.patch"
fails = "bench:run/test=trigger"

[[fault]]
patch = "tests/cases/irq_clear_wins.patch"
fails = "bench:run/test=trigger"

[[fault]]
patch = "tests/cases/irq_pending_kept_presetn.patch"
fails = "bench:run/test=trigger"

[[fault]]
patch = "tests/cases/irq_arm_unmarked.patch"
fails = "bench:run/test=trigger"

[[fault]]
patch = "tests/cases/irq_ungated.patch"
fails = "bench:run/test=trigger"

# A drop count that misses the first drop after an rx reset, which the resets run must catch
[[fault]]
patch = "tests/cases/drop_count_late.patch"
fails = "bench:run/test=resets"

# The event slot's arbitration and the scanner's patch for the queue head's write,
# which the frames run (both rings reading in the same cycles, queued retirements at
# slots on both sides of 128) and the table run (a table read while i's ring reads)
# must catch
[[fault]]
patch = "tests/cases/ring_grant_either.patch"
fails = "bench:run/test=frames"

[[fault]]
patch = "tests/cases/ring_scan_slot_low7.patch"
fails = "bench:run/test=frames"

[[fault]]
patch = "tests/cases/ring_grant_in_table_read.patch"
fails = "bench:run/test=table"
