# clock and reset domain crossings, each with the scheme that carries it

# FIFO pointers and levels
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_*.write_gray"]
to = ["u_fifo_*.u_write_pointer_sync.stage1"]
stages = 3
gated_by = ["u_fifo_*.u_rx_reset_seen.stage2"]
reason = "the Gray write pointer crosses to the read side through three stages, one more than the rx reset's own synchronizer there, which clears them at core edges (Haarbank-LPC plan, section Crossings)"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_*.read_gray"]
to = ["u_fifo_*.u_read_pointer_sync.stage1"]
reason = "the Gray read pointer crosses to the write side through a two-stage synchronizer (Haarbank-LPC plan, section Crossings)"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_*.flush_toggle"]
to = ["u_fifo_*.u_flush_sync.stage1"]
reason = "the flush request is a level that the read side flips once for each flush, and the write side takes it through a two-stage synchronizer (Haarbank-LPC plan, section Crossings)"

[[crossing]]
scheme = "synchroniser"
from = ["u_tracker.u_context.ready"]
to = ["u_fifo_*.u_ready_sync.stage1", "u_fifo_*.u_loop_ready_sync.stage1", "u_apb.u_core_state_sync.stage1"]
reason = "core ready is a level, taken into each FIFO write side (for its writes, and for its drop count's loop) and into the APB side by two-stage synchronizers (Haarbank-LPC plan, section Crossings)"

# bus synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.*_sync.request", "u_apb.*_sync.acknowledge", "u_fifo_*.u_drop_sync.request", "u_fifo_*.u_drop_sync.acknowledge"]
to = ["u_apb.*_sync.u_request_sync.stage1", "u_apb.*_sync.u_return_sync.stage1", "u_fifo_*.u_drop_sync.u_request_sync.stage1", "u_fifo_*.u_drop_sync.u_return_sync.stage1"]
reason = "the request and acknowledge toggles of the closed-loop, change-triggered bus synchronizers, each through a two-stage synchronizer (Haarbank-LPC plan, section Crossings)"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.*_sync.armed", "u_apb.*_sync.cleared", "u_fifo_*.u_drop_sync.armed", "u_fifo_*.u_drop_sync.cleared"]
to = ["u_apb.*_sync.u_armed_sync.stage1", "u_apb.*_sync.u_cleared_sync.stage1", "u_fifo_*.u_drop_sync.u_armed_sync.stage1", "u_fifo_*.u_drop_sync.u_cleared_sync.stage1"]
reason = "each bus synchronizer's destination arms only after its source has cleared since the destination's reset. The armed and cleared levels cross through two-stage synchronizers (Haarbank-LPC plan, section Resets)"

[[crossing]]
scheme = "qualified"
from = ["u_apb.*_sync.g_hold.hold", "u_fifo_*.u_drop_sync.g_hold.hold"]
to = ["u_apb.*_sync.dst_data", "u_fifo_*.u_drop_sync.dst_data"]
reason = "the source side holds the word in a register of its own, loaded only while the loop is idle, and the destination loads it when the synchronized request toggles (Haarbank-LPC plan, section Crossings)"

[[crossing]]
scheme = "qualified"
from = ["u_stats.snapshot", "u_evq.pop_record", "u_evq.pop_valid", "u_apb.answer_sequence"]
to = ["u_apb.u_snapshot_sync.dst_data", "u_apb.u_popped_sync.dst_data"]
reason = "the counter snapshot and the popped record cross with no copy of their own. Their registers load only on a SNAP or POP, and the next command of that register waits until the answer has crossed back, so the APB side loads a still word when the synchronized request toggles (Haarbank-LPC interface, sections Crossings seen at the ports and Registers)"

# rx data
[[crossing]]
scheme = "qualified"
from = ["u_fifo_*.entries"]
to = ["u_fifo_*.s0_data", "u_fifo_*.s0_k", "u_fifo_*.s0_cv", "u_fifo_*.s0_mark"]
reason = "FIFO storage is written on the rx clock and read into S0 only below the synchronized Gray write pointer (Haarbank-LPC plan, section Crossings)"

# clock mux
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.lo_enabled", "u_clock_mux.hi_enabled", "u_switch.select_lo"]
to = ["u_clock_mux.hi_sampled", "u_clock_mux.lo_sampled", "u_switch.u_enable_sync.stage1"]
gated_by = ["u_switch.select_lo"]
reason = "each side of the mux samples 'this side selected and the other side's enable low' on a two-stage synchronizer of its own falling edge, and the enables go back into the core through another. The select is settled before the other side's enable falls, so the AND changes once for each switch. Both sides are listed: with the case analysis off the gates' enable pins, the functional modes time the clk_hi side's enable into the clk_lo side as well (Haarbank-LPC plan, section Clock mux)"

# resets
[[crossing]]
scheme = "reset"
modes = ["func_hi", "func_lo"]
from = ["rst_n", "rxrst_i_n", "rxrst_t_n"]
to = ["u_core_reset.stage*", "u_clock_mux.u_reset_*.stage*", "u_fifo_*.u_write_reset.stage*"]
reason = "the core and rx resets are asserted asynchronously at their pins and released through a synchronizer in each domain that they reset (Haarbank-LPC plan, section Resets)"

[[crossing]]
scheme = "synchroniser"
modes = ["func_hi", "func_lo"]
from = ["presetn", "rxrst_i_n", "rxrst_t_n"]
to = ["u_apb.u_apb_reset_sync.*stage1", "u_fifo_*.u_count_sync.stage1"]
reason = "presetn is taken as data on falling pclk edges, so the APB side enters and leaves reset at its own edges, and each rx reset pin clears its drop count through a two-stage synchronizer on the rx clock (Haarbank-LPC plan, section Resets)"

[[crossing]]
scheme = "reset"
modes = ["func_hi", "func_lo"]
from = ["rxrst_i_n", "rxrst_t_n"]
to = ["u_fifo_*.u_ready_sync.*"]
reason = "the core ready synchronizer of each write side is cleared from the pin, so that a pair offered in the first rx cycle after the reset ends sees the core's state (Haarbank-LPC interface, section Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2", "u_apb.u_apb_reset_sync.*stage2", "u_fifo_*.u_write_reset.stage2"]
to = ["u_apb.u_core_state_sync.stage1", "u_apb.u_apb_reset_seen.stage1", "u_fifo_*.u_rx_reset_seen.stage1"]
reason = "the core, APB and rx resets are each taken as data in the other domain, through a synchronizer that the other reset does not clear, which clears that side of every bus synchronizer at its own edges (Haarbank-LPC plan, section Resets)"

# scan outputs
[[crossing]]
scheme = "other"
modes = ["func_hi", "func_lo"]
from = ["*"]
to = ["scan_out"]
reason = "no structural scheme applies. The last flop of each chain drives its scan_out, which the tester reads only in scan_shift, and the functional modes set a false path to these ports. The flop that ends a chain follows the stitching by location, so every register is named (Haarbank-LPC interface, section Ports)"
