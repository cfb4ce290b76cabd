// Reset crossings: each reset alone, in traffic, moves registers only at their own clock's edge
`timescale 1ns/1ps

package reset_crossing_pkg;

  // domains: clock edge and own reset of the registers in them, and for registers that
  // take no reset the clock edge alone
  localparam int DOMAINS = 11;
  localparam int CORE = 0;
  localparam int APB = 1;
  localparam int RX_I = 2;
  localparam int RX_T = 3;
  localparam int MUX_HI = 4;
  localparam int MUX_LO = 5;
  localparam int APB_FALL = 6;
  localparam int CORE_FREE = 7;
  localparam int APB_FREE = 8;
  localparam int RX_I_FREE = 9;
  localparam int RX_T_FREE = 10;
  localparam string CLOCK_NAMES[DOMAINS] = '{"clk_core", "pclk", "rxclk_i", "rxclk_t", "falling clk_hi",
                                             "falling clk_lo", "falling pclk", "clk_core", "pclk", "rxclk_i",
                                             "rxclk_t"};

  // reset pins, each asserted alone
  localparam int RESETS = 4;
  localparam string RESET_NAMES[RESETS] = '{"rst_n", "presetn", "rxrst_i_n", "rxrst_t_n"};
  localparam int NO_RESET = RESETS;

  // every monitored register is zero-extended to this width (the snapshot word is 577 bits)
  localparam int WIDEST = 1024;

  // causes of a change: at the fall of a pin, while a pin is asserted, or with every pin high
  localparam int CAUSES = 2 * RESETS + 1;

  // A sampled word that changes off its sampling clock's edge less than this before an edge
  // at which it is loaded fails: a flop's setup time plus the spread of a reset net over
  // the word's flops, and well under half the fastest period (6.4 ns), so a clear at the
  // falling edge before the load is not counted.
  localparam realtime SETUP_WINDOW = 1.0;

  bit      watching = 0;
  event    report;
  realtime last_edge[DOMAINS];
  realtime edge_before[DOMAINS];
  bit      reset_low[DOMAINS] = '{1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0};
  realtime reset_fell[DOMAINS];
  realtime reset_rose[DOMAINS];
  int      asserted = NO_RESET;
  realtime pin_fell[RESETS] = '{-1.0, -1.0, -1.0, -1.0};

  int     registers = 0;
  int     words = 0;
  longint checked = 0;
  longint excused = 0;
  int     faults = 0;
  int     unexercised = 0;
  int     sampled_words = 0;
  longint sampled_loads = 0;
  longint near_falls = 0;
  longint off_edge_changes = 0;

  function automatic bit own_reset_low_at(int domain, realtime when);
    return reset_fell[domain] <= when && (reset_low[domain] || reset_rose[domain] >= when);
  endfunction

  function automatic int cause_at(realtime when);
    for (int r = 0; r < RESETS; r++)
      if (pin_fell[r] == when)
        return r;
    return asserted == NO_RESET ? 2 * RESETS : RESETS + asserted;
  endfunction

  function automatic string released_text(int domain);
    return domain >= APB_FALL ? "(it takes no reset)" : "with its own reset released";
  endfunction

  function automatic string cause_text(int cause);
    if (cause < RESETS)
      return $sformatf("at the fall of %s", RESET_NAMES[cause]);
    if (cause < 2 * RESETS)
      return $sformatf("while %s was asserted", RESET_NAMES[cause - RESETS]);
    return "with every reset pin high";
  endfunction

endpackage

// A register of one domain: every change while its own reset is released falls on its clock's edge.
module reset_crossing_watch
  import reset_crossing_pkg::*;
#(
  parameter string NAME = "",
  parameter int    OWN_DOMAIN = 0
) (
  input logic [WIDEST-1:0] value
);

  longint  at_edge = 0;
  int      off_edge[CAUSES];
  realtime first[CAUSES];

  initial
    foreach (off_edge[cause])
      off_edge[cause] = 0;

  // The reset's own bookkeeping may run after this process in the same time step, so a change
  // away from the edge is judged 1 ps later.
  task automatic judge(realtime when);
    int cause;
    cause = cause_at(when);
    #0.001;
    if (own_reset_low_at(OWN_DOMAIN, when)) begin
      excused++;
      return;
    end
    if (off_edge[cause] == 0)
      first[cause] = when;
    off_edge[cause]++;
  endtask

  // The simulator can wake this process on an operand of the connection that left its value
  // alone, so only a new value counts.
  logic [WIDEST-1:0] last_value = '0;

  always @(value) begin
    realtime when;
    when = $realtime;
    if (watching && value != last_value) begin
      if (when == last_edge[OWN_DOMAIN]) begin
        if (!reset_low[OWN_DOMAIN])
          at_edge++;
      end else
        fork
          judge(when);
        join_none
    end
    last_value = value;
  end

  always @(report) begin
    registers++;
    checked += at_edge;
    for (int cause = 0; cause < CAUSES; cause++)
      if (off_edge[cause] > 0) begin
        faults++;
        $display("FAIL  %s  %0d changes off the %s edge %s, %s (first at %0.3f ns)",
                 NAME, off_edge[cause], CLOCK_NAMES[OWN_DOMAIN], released_text(OWN_DOMAIN), cause_text(cause),
                 first[cause]);
      end
    if (at_edge == 0) begin
      unexercised++;
      $display("FAIL  %s  never changed at a %s edge, so it was not checked", NAME, CLOCK_NAMES[OWN_DOMAIN]);
    end
  end

endmodule

// The word that a bus synchronizer's destination takes: it changes only while the loop is
// idle, or while the destination is in its own reset.
module reset_crossing_word
  import reset_crossing_pkg::*;
#(
  parameter string NAME = "",
  parameter int    OWN_DOMAIN = 0
) (
  input logic [WIDEST-1:0] held,
  input logic              in_flight
);

  longint  loads = 0;
  int      changed[CAUSES];
  realtime first[CAUSES];
  realtime flight_start = -1.0;
  realtime flight_end = -1.0;

  initial
    foreach (changed[cause])
      changed[cause] = 0;

  logic              flight_last = 0;
  logic [WIDEST-1:0] last_held = '0;

  always @(in_flight)
    if (in_flight != flight_last) begin
      flight_last = in_flight;
      if (in_flight)
        flight_start = $realtime;
      else
        flight_end = $realtime;
    end

  task automatic judge(realtime when);
    int cause;
    bit busy;
    cause = cause_at(when);
    #0.001;
    busy = flight_start < when && (flight_end < flight_start || flight_end >= when);
    if (!busy) begin
      loads++;
      return;
    end
    if (own_reset_low_at(OWN_DOMAIN, when)) begin
      excused++;
      return;
    end
    if (changed[cause] == 0)
      first[cause] = when;
    changed[cause]++;
  endtask

  always @(held) begin
    if (watching && held != last_held)
      fork
        judge($realtime);
      join_none
    last_held = held;
  end

  always @(report) begin
    words++;
    checked += loads;
    for (int cause = 0; cause < CAUSES; cause++)
      if (changed[cause] > 0) begin
        faults++;
        $display("FAIL  %s  %0d changes while its loop was in flight, with the %s side out of reset, %s (first at %0.3f ns)",
                 NAME, changed[cause], CLOCK_NAMES[OWN_DOMAIN], cause_text(cause), first[cause]);
      end
    if (loads == 0) begin
      unexercised++;
      $display("FAIL  %s  never loaded while its loop was idle, so it was not checked", NAME);
    end
  end

endmodule

// A word that a register of another domain's logic samples at its own clock edge: no load
// may follow a change of the word made off that edge by less than the setup window.
// PLACED words must also have seen a fall of PIN within the window before an edge at which
// the register would have loaded the word that the reset clears.
module reset_crossing_sample
  import reset_crossing_pkg::*;
#(
  parameter string NAME = "",
  parameter string SAMPLER = "",
  parameter int    OWN_DOMAIN = 0,
  parameter int    PIN = NO_RESET,
  parameter bit    PLACED = 1'b0
) (
  input logic              clock,
  input logic [WIDEST-1:0] word,
  input logic [WIDEST-1:0] sampler,
  input logic              taking,
  input logic              pin
);

  longint  loads = 0;
  longint  off_edge = 0;
  int      near_edge[CAUSES];
  realtime first[CAUSES];
  int      falls = 0;
  realtime change_time = -1.0;
  int      change_cause = 0;
  realtime fall_time = -1.0;

  // a reset clearing the word now would change what the register loads at its next edge
  wire exposed = taking && word != '0;

  initial
    foreach (near_edge[cause])
      near_edge[cause] = 0;

  // changes of the word off the edge, judged 1 ps later like the registers
  task automatic judge_change(realtime when);
    int cause;
    cause = cause_at(when);
    #0.001;
    if (when == last_edge[OWN_DOMAIN])
      return;
    off_edge++;
    change_time = when;
    change_cause = cause;
  endtask

  // loads, judged after any change of the word in the same time step
  task automatic judge_load(realtime when);
    #0.002;
    if (when != last_edge[OWN_DOMAIN])
      return;
    loads++;
    if (change_time > when - SETUP_WINDOW && change_time <= when) begin
      if (near_edge[change_cause] == 0)
        first[change_cause] = when;
      near_edge[change_cause]++;
    end
  endtask

  logic [WIDEST-1:0] last_word = '0;
  logic [WIDEST-1:0] last_sampler = '0;

  always @(word) begin
    if (watching && word != last_word)
      fork
        judge_change($realtime);
      join_none
    last_word = word;
  end

  always @(sampler) begin
    if (watching && sampler != last_sampler)
      fork
        judge_load($realtime);
      join_none
    last_sampler = sampler;
  end

  // falls of the pin within the window before an edge, while the register would have taken
  // the cleared word
  always @(negedge pin)
    fall_time = watching && exposed ? $realtime : -1.0;

  always @(posedge clock)
    if (fall_time >= 0.0 && $realtime > fall_time) begin
      if ($realtime - fall_time < SETUP_WINDOW)
        falls++;
      fall_time = -1.0;
    end

  always @(report) begin
    sampled_words++;
    sampled_loads += loads;
    near_falls += falls;
    off_edge_changes += off_edge;
    for (int cause = 0; cause < CAUSES; cause++)
      if (near_edge[cause] > 0) begin
        faults++;
        $display("FAIL  %s  %0d loads of %s at a %s edge less than %0.1f ns after the word changed off that edge, %s (first at %0.3f ns)",
                 NAME, near_edge[cause], SAMPLER, CLOCK_NAMES[OWN_DOMAIN], SETUP_WINDOW, cause_text(cause),
                 first[cause]);
      end
    if (loads == 0) begin
      unexercised++;
      $display("FAIL  %s  never loaded by %s at a %s edge, so the setup rule was not checked", NAME, SAMPLER,
               CLOCK_NAMES[OWN_DOMAIN]);
    end
    if (PLACED && falls == 0) begin
      unexercised++;
      $display("FAIL  %s  %s never fell less than %0.1f ns before a %s edge at which %s would have taken the cleared word, so the setup rule was not exercised",
               NAME, RESET_NAMES[PIN], SETUP_WINDOW, CLOCK_NAMES[OWN_DOMAIN], SAMPLER);
    end
    $display("note: %s  %0d loads by %s at %s edges, %0d changes off those edges; %s fell %0d times less than %0.1f ns before such a load",
             NAME, loads, SAMPLER, CLOCK_NAMES[OWN_DOMAIN], off_edge, RESET_NAMES[PIN], falls, SETUP_WINDOW);
  end

endmodule

module reset_crossing_tb;

  import lpc_tb_pkg::*;
  import reset_crossing_pkg::*;

  // clocks and reset pins
  logic clk_hi = 0;
  logic clk_lo = 0;
  logic rxclk_i = 0;
  logic rxclk_t = 0;
  logic pclk = 0;

  logic rst_n = 1;
  logic presetn = 1;
  logic rxrst_i_n = 1;
  logic rxrst_t_n = 1;

  logic [63:0] rx_data[2];
  logic [7:0]  rx_k[2];
  logic [7:0]  rx_cv[2];
  logic        rx_valid[2] = '{0, 0};

  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;

  wire [4*LANE_BITS-1:0] cap_stream;
  wire [3:0]             cap_trigger;
  wire [1:0]             cap_flush;
  wire                   clk_core_o;
  wire [SCAN_CHAINS-1:0] scan_out;

  haarbank_lpc dut (
    .clk_hi      (clk_hi),
    .clk_lo      (clk_lo),
    .rxclk_i     (rxclk_i),
    .rxclk_t     (rxclk_t),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .rxrst_i_n   (rxrst_i_n),
    .rxrst_t_n   (rxrst_t_n),
    .rx_i_data   (rx_data[0]),
    .rx_i_k      (rx_k[0]),
    .rx_i_cv     (rx_cv[0]),
    .rx_i_valid  (rx_valid[0]),
    .rx_t_data   (rx_data[1]),
    .rx_t_k      (rx_k[1]),
    .rx_t_cv     (rx_cv[1]),
    .rx_t_valid  (rx_valid[1]),
    .cap_stream  (cap_stream),
    .cap_trigger (cap_trigger),
    .cap_flush   (cap_flush),
    .clk_core_o  (clk_core_o),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // monitored domains: clock edge and own reset
  `define DOMAIN(INDEX, EDGE, RESET) \
    always @(EDGE) begin \
      edge_before[INDEX] = last_edge[INDEX]; \
      last_edge[INDEX] = $realtime; \
    end \
    always @(RESET) begin \
      if (reset_low[INDEX] != !(RESET)) begin \
        reset_low[INDEX] = !(RESET); \
        if (!(RESET)) reset_fell[INDEX] = $realtime; \
        else reset_rose[INDEX] = $realtime; \
      end \
    end

  `DOMAIN(CORE,   posedge dut.clk_core,   dut.rst_core_n)
  `DOMAIN(APB,    posedge pclk,           dut.u_apb.apb_rst_n)
  `DOMAIN(RX_I,   posedge rxclk_i,        dut.u_fifo_i.write_rst_n)
  `DOMAIN(RX_T,   posedge rxclk_t,        dut.u_fifo_t.write_rst_n)
  `DOMAIN(MUX_HI, negedge clk_hi,         dut.u_clock_mux.rst_hi_n)
  `DOMAIN(MUX_LO, negedge clk_lo,         dut.u_clock_mux.rst_lo_n)

  `define FREE(INDEX, EDGE) \
    always @(EDGE) begin \
      edge_before[INDEX] = last_edge[INDEX]; \
      last_edge[INDEX] = $realtime; \
    end

  `FREE(APB_FALL,  negedge pclk)
  `FREE(CORE_FREE, posedge dut.clk_core)
  `FREE(APB_FREE,  posedge pclk)
  `FREE(RX_I_FREE, posedge rxclk_i)
  `FREE(RX_T_FREE, posedge rxclk_t)

  // monitored registers
  `define WATCH(LABEL, DOMAIN, PATH) \
    reset_crossing_watch #(.NAME(`"PATH`"), .OWN_DOMAIN(DOMAIN)) watch_``LABEL (.value(PATH));

  `define SYNC(LABEL, DOMAIN, PATH) \
    `WATCH(LABEL``_stage1, DOMAIN, PATH.stage1) \
    `WATCH(LABEL``_stage2, DOMAIN, PATH.stage2)

  `define SOURCE(LABEL, DOMAIN, FREE_DOMAIN, PATH) \
    `WATCH(LABEL``_request, FREE_DOMAIN, PATH.request) \
    `WATCH(LABEL``_cleared, DOMAIN, PATH.cleared) \
    `SYNC(LABEL``_return, FREE_DOMAIN, PATH.u_return_sync) \
    `SYNC(LABEL``_armed, FREE_DOMAIN, PATH.u_armed_sync)

  `define DESTINATION(LABEL, DOMAIN, PATH) \
    `WATCH(LABEL``_armed, DOMAIN, PATH.armed) \
    `WATCH(LABEL``_acknowledge, DOMAIN, PATH.acknowledge) \
    `WATCH(LABEL``_data, DOMAIN, PATH.dst_data) \
    `WATCH(LABEL``_update, DOMAIN, PATH.dst_update) \
    `SYNC(LABEL``_request, DOMAIN, PATH.u_request_sync) \
    `SYNC(LABEL``_cleared, DOMAIN, PATH.u_cleared_sync)

  // The destination takes the held word at an edge at which it is armed and the request
  // that it sees differs from its acknowledge. A loop is in flight while the destination is
  // armed or arms at its next edge, and a request at either synchronizer stage or at the
  // source differs from the acknowledge: a source clear can take the request back while
  // the synchronizer still carries it.
  `define CROSSING(LABEL, DESTINATION_DOMAIN, PATH) \
    reset_crossing_word #(.NAME(`"PATH.held`"), .OWN_DOMAIN(DESTINATION_DOMAIN)) \
      word_``LABEL (.held(PATH.held), \
                    .in_flight((PATH.armed || (PATH.cleared_seen && !PATH.request_seen)) \
                               && (PATH.request != PATH.acknowledge \
                                   || PATH.u_request_sync.stage1 != PATH.acknowledge \
                                   || PATH.request_seen != PATH.acknowledge)));

  // a held word's source register, sampled by the held word at the source's edges
  `define HELD_SAMPLE(LABEL, SOURCE_DOMAIN, CLOCK, PATH, RESET_INDEX, RESET_PIN, PLACE) \
    reset_crossing_sample #(.NAME(`"PATH.src_data`"), .SAMPLER(`"PATH.held`"), .OWN_DOMAIN(SOURCE_DOMAIN), \
                            .PIN(RESET_INDEX), .PLACED(PLACE)) \
      sample_``LABEL (.clock(CLOCK), .word(PATH.src_data), .sampler(PATH.held), \
                      .taking(PATH.idle && !PATH.clear), .pin(RESET_PIN));

  `define FIFO(LABEL, WRITE_DOMAIN, WRITE_FREE, PATH) \
    `WATCH(LABEL``_s0_valid, CORE, PATH.s0_valid) \
    `WATCH(LABEL``_s0_mark, CORE, PATH.s0_mark) \
    `WATCH(LABEL``_s0_cv, CORE, PATH.s0_cv) \
    `WATCH(LABEL``_s0_k, CORE, PATH.s0_k) \
    `WATCH(LABEL``_s0_data, CORE, PATH.s0_data) \
    `WATCH(LABEL``_read_pointer, CORE, PATH.read_pointer) \
    `WATCH(LABEL``_read_gray, CORE, PATH.read_gray) \
    `WATCH(LABEL``_flush_toggle, CORE, PATH.flush_toggle) \
    `SYNC(LABEL``_write_pointer_sync, CORE, PATH.u_write_pointer_sync) \
    `WATCH(LABEL``_write_gray_seen, CORE, PATH.write_gray_seen) \
    `SYNC(LABEL``_rx_reset_seen, CORE, PATH.u_rx_reset_seen) \
    `WATCH(LABEL``_rx_ready, CORE, PATH.rx_ready) \
    `DESTINATION(LABEL``_drop, CORE, PATH.u_drop_sync) \
    `CROSSING(LABEL``_drop, CORE, PATH.u_drop_sync) \
    `WATCH(LABEL``_port_valid, WRITE_FREE, PATH.port_valid) \
    `WATCH(LABEL``_port_pair, WRITE_FREE, PATH.port_pair) \
    `WATCH(LABEL``_write_valid, WRITE_FREE, PATH.write_valid) \
    `WATCH(LABEL``_write_pair, WRITE_FREE, PATH.write_pair) \
    `WATCH(LABEL``_write_pointer, WRITE_DOMAIN, PATH.write_pointer) \
    `WATCH(LABEL``_write_gray, WRITE_DOMAIN, PATH.write_gray) \
    `WATCH(LABEL``_mark_pending, WRITE_DOMAIN, PATH.mark_pending) \
    `WATCH(LABEL``_ready_last, WRITE_DOMAIN, PATH.ready_last) \
    `WATCH(LABEL``_flush_last, WRITE_DOMAIN, PATH.flush_last) \
    `WATCH(LABEL``_drops, WRITE_FREE, PATH.drops) \
    `WATCH(LABEL``_entries, WRITE_FREE, PATH.entries) \
    `SYNC(LABEL``_ready_sync, WRITE_DOMAIN, PATH.u_ready_sync) \
    `SYNC(LABEL``_loop_ready_sync, WRITE_FREE, PATH.u_loop_ready_sync) \
    `SYNC(LABEL``_flush_sync, WRITE_DOMAIN, PATH.u_flush_sync) \
    `SYNC(LABEL``_read_pointer_sync, WRITE_DOMAIN, PATH.u_read_pointer_sync) \
    `WATCH(LABEL``_dropped, WRITE_FREE, PATH.dropped) \
    `SYNC(LABEL``_count_sync, WRITE_FREE, PATH.u_count_sync) \
    `SOURCE(LABEL``_drop, WRITE_DOMAIN, WRITE_FREE, PATH.u_drop_sync) \
    `WATCH(LABEL``_drop_hold, WRITE_FREE, PATH.u_drop_sync.held)

  // S1 of each direction takes S0 at every core edge
  `define S0_SAMPLE(LABEL, READ_SIDE, DECODE, RESET_INDEX, RESET_PIN) \
    reset_crossing_sample #(.NAME(`"READ_SIDE.S0`"), .SAMPLER(`"DECODE.S1`"), .OWN_DOMAIN(CORE), \
                            .PIN(RESET_INDEX), .PLACED(1'b1)) \
      sample_``LABEL (.clock(dut.clk_core), \
                      .word({READ_SIDE.s0_valid, READ_SIDE.s0_mark, READ_SIDE.s0_cv, READ_SIDE.s0_k, \
                             READ_SIDE.s0_data}), \
                      .sampler({DECODE.s1_valid, DECODE.s1_mark, DECODE.s1_cv, DECODE.s1_k, DECODE.s1_data}), \
                      .taking(dut.rst_core_n), .pin(RESET_PIN));

  `define COMMAND(LABEL, PATH) \
    `WATCH(LABEL``_seen, CORE, PATH.seen) \
    `WATCH(LABEL``_arrival, CORE, PATH.arrival) \
    `WATCH(LABEL``_update, CORE, PATH.update)

  `define TO_CORE(LABEL, PATH) \
    `SOURCE(LABEL, APB, APB_FREE, PATH) \
    `WATCH(LABEL``_hold, APB_FREE, PATH.held) \
    `DESTINATION(LABEL, CORE, PATH) \
    `CROSSING(LABEL, CORE, PATH) \
    `HELD_SAMPLE(LABEL, APB, pclk, PATH, 1, presetn, 1'b1)

  `define TO_APB(LABEL, PATH) \
    `SOURCE(LABEL, CORE, CORE_FREE, PATH) \
    `DESTINATION(LABEL, APB, PATH) \
    `CROSSING(LABEL, APB, PATH)

  // FIFOs, both sides
  `FIFO(fifo_i, RX_I, RX_I_FREE, dut.u_fifo_i)
  `FIFO(fifo_t, RX_T, RX_T_FREE, dut.u_fifo_t)

  // words that a reset clears and a register of another unit samples
  `HELD_SAMPLE(drop_i, RX_I, rxclk_i, dut.u_fifo_i.u_drop_sync, 2, rxrst_i_n, 1'b1)
  `HELD_SAMPLE(drop_t, RX_T, rxclk_t, dut.u_fifo_t.u_drop_sync, 3, rxrst_t_n, 1'b1)
  `S0_SAMPLE(s0_i, dut.u_fifo_i, dut.u_link_i.u_decode, 2, rxrst_i_n)
  `S0_SAMPLE(s0_t, dut.u_fifo_t, dut.u_link_t.u_decode, 3, rxrst_t_n)

  // the other side's reset and readiness, as each side's logic takes them
  `WATCH(apb_reset,       CORE_FREE, dut.u_apb.apb_reset)
  `WATCH(core_in_reset,   APB_FREE,  dut.u_apb.core_in_reset)
  `WATCH(core_seen_ready, APB_FREE,  dut.u_apb.core_seen_ready)
  `WATCH(apb_reset_stage1, APB_FALL, dut.u_apb.u_apb_reset_sync.stage1)
  `WATCH(apb_reset_stage2, APB_FALL, dut.u_apb.u_apb_reset_sync.stage2)
  `WATCH(apb_rst_n,        APB_FALL, dut.u_apb.apb_rst_n)

  // configuration and commands, pclk to the core
  `TO_CORE(sata,   dut.u_apb.u_sata_sync)
  `TO_CORE(stage0, dut.u_apb.g_stage[0].u_stage_sync)
  `TO_CORE(stage1, dut.u_apb.g_stage[1].u_stage_sync)
  `TO_CORE(mode,   dut.u_apb.u_mode_sync)
  `TO_CORE(snap,   dut.u_apb.u_snap_sync)
  `TO_CORE(pop,    dut.u_apb.u_pop_sync)
  `TO_CORE(trig,   dut.u_apb.u_trig_sync)
  `COMMAND(mode_pulse, dut.u_apb.u_mode_pulse)
  `COMMAND(snap_pulse, dut.u_apb.u_snap_pulse)
  `COMMAND(pop_pulse,  dut.u_apb.u_pop_pulse)
  `COMMAND(trig_pulse, dut.u_apb.u_trig_pulse)
  `WATCH(mode_target,     CORE, dut.u_apb.mode_target)
  `WATCH(control_arm,     CORE, dut.u_apb.control_arm)
  `WATCH(control_rearm,   CORE, dut.u_apb.control_rearm)
  `WATCH(control_last,    CORE, dut.u_apb.control_last)
  `WATCH(arm_unreported,  CORE, dut.u_apb.arm_unreported)
  `WATCH(outstanding,     CORE, dut.u_apb.outstanding)
  `WATCH(answer_sequence, CORE_FREE, dut.u_apb.answer_sequence)

  // answers, the core to pclk
  `TO_APB(status,   dut.u_apb.u_status_sync)
  `TO_APB(snapshot, dut.u_apb.u_snapshot_sync)
  `TO_APB(popped,   dut.u_apb.u_popped_sync)
  `WATCH(status_hold,       CORE_FREE, dut.u_apb.u_status_sync.held)
  `HELD_SAMPLE(status, CORE, dut.clk_core, dut.u_apb.u_status_sync, 0, rst_n, 1'b0)
  `WATCH(snapshot_sequence, CORE_FREE, dut.u_apb.u_snapshot_sync.g_sense.sent_sequence)
  `WATCH(popped_sequence,   CORE_FREE, dut.u_apb.u_popped_sync.g_sense.sent_sequence)

  // trigger sequencer and switch sequencer
  `WATCH(trigger_stage,      CORE, dut.u_trigger.stage)
  `WATCH(trigger_last_stage, CORE, dut.u_trigger.last_stage)
  `WATCH(trigger_rearm,      CORE, dut.u_trigger.rearm)
  `WATCH(trigger_fired,      CORE, dut.u_trigger.fired)
  `WATCH(trigger_s7_fire,    CORE, dut.u_trigger.s7_fire)
  `WATCH(switch_select_lo,   CORE, dut.u_switch.select_lo)
  `WATCH(switch_mode_lo,     CORE, dut.u_switch.mode_lo)
  `WATCH(switch_flush,       CORE, dut.u_switch.flush)
  `WATCH(switch_mode_done,   CORE, dut.u_switch.mode_done)
  `WATCH(switch_pending,     CORE, dut.u_switch.command_pending)
  `WATCH(switch_target,      CORE, dut.u_switch.command_target)
  `WATCH(switch_switching,   CORE, dut.u_switch.switching)
  `SYNC(switch_enable_sync,  CORE, dut.u_switch.u_enable_sync)

  // APB registers
  `WATCH(apb_pready,      APB, dut.u_apb.apb_pready)
  `WATCH(apb_pslverr,     APB, dut.u_apb.apb_pslverr)
  `WATCH(apb_prdata,      APB, dut.u_apb.apb_prdata)
  `WATCH(apb_irq,         APB, dut.u_apb.apb_irq)
  `WATCH(ctrl_sata,       APB, dut.u_apb.ctrl_sata)
  `WATCH(irq_enable,      APB, dut.u_apb.irq_enable)
  `WATCH(irq_trigger,     APB, dut.u_apb.irq_trigger)
  `WATCH(mode_written,    APB, dut.u_apb.mode_written)
  `WATCH(mode_sequence,   APB, dut.u_apb.mode_sequence)
  `WATCH(snap_sequence,   APB, dut.u_apb.snap_sequence)
  `WATCH(pop_sequence,    APB, dut.u_apb.pop_sequence)
  `WATCH(trig_arm,        APB, dut.u_apb.trig_arm)
  `WATCH(trig_rearm,      APB, dut.u_apb.trig_rearm)
  `WATCH(trig_last,       APB, dut.u_apb.trig_last)
  `WATCH(trig_sequence,   APB, dut.u_apb.trig_sequence)
  `WATCH(trig_sent,       APB, dut.u_apb.trig_sent)
  `WATCH(trigger_pending, APB, dut.u_apb.trigger_pending)
  `WATCH(fire_clear_seen, APB, dut.u_apb.fire_clear_seen)
  `WATCH(stage0_value,    APB, dut.u_apb.trig_value[0])
  `WATCH(stage0_mask,     APB, dut.u_apb.trig_mask[0])
  `WATCH(stage1_value,    APB, dut.u_apb.trig_value[1])
  `WATCH(stage1_mask,     APB, dut.u_apb.trig_mask[1])

  // clock mux enables
  `WATCH(mux_hi_sampled, MUX_HI, dut.u_clock_mux.hi_sampled)
  `WATCH(mux_hi_enabled, MUX_HI, dut.u_clock_mux.hi_enabled)
  `WATCH(mux_lo_sampled, MUX_LO, dut.u_clock_mux.lo_sampled)
  `WATCH(mux_lo_enabled, MUX_LO, dut.u_clock_mux.lo_enabled)

  // run settings
  int      rounds = 30;
  int      seed = 1;
  realtime limit_ns = 3000000;
  int      asserted_count[RESETS] = '{0, 0, 0, 0};
  int      in_flight_starts[RESETS] = '{0, 0, 0, 0};
  int      near_edge_starts[RESETS] = '{0, 0, 0, 0};
  int      near_core_starts[RESETS] = '{0, 0, 0, 0};
  int      phase_hits[RESETS][DOMAINS][4];
  longint  apb_accesses = 0;
  longint  apb_errors = 0;
  int      apb_stuck = 0;
  int      switches = 0;
  longint  pairs_offered[2] = '{0, 0};

  function automatic realtime random_ns(int low_ps, int high_ps);
    return $urandom_range(high_ps, low_ps) / 1000.0;
  endfunction

  // rx traffic: random data with some primitives and code violations
  localparam logic [31:0] PRIMITIVES[8] = '{PRIM_NOTIFY, PRIM_ERROR, PRIM_ALIGN0, PRIM_RRDY, PRIM_ACK,
                                            PRIM_OPEN_ACCEPT, PRIM_CLOSE_NORMAL, PRIM_SAS_SOF};

  logic [63:0] next_data[2];
  logic [7:0]  next_k[2];
  logic [7:0]  next_cv[2];
  logic        next_valid[2];

  function automatic void next_pair(int d);
    next_valid[d] = $urandom_range(99) < 95;
    for (int half = 0; half < 2; half++) begin
      if ($urandom_range(99) < 10) begin
        next_data[d][32*half +: 32] = PRIMITIVES[$urandom_range(7)];
        next_k[d][4*half +: 4] = 4'b0001;
      end else begin
        next_data[d][32*half +: 32] = $urandom();
        next_k[d][4*half +: 4] = 4'b0000;
      end
      next_cv[d][4*half +: 4] = $urandom_range(9) == 0 ? 4'($urandom_range(15, 1)) : 4'b0000;
    end
    pairs_offered[d] += next_valid[d];
  endfunction

  always @(posedge rxclk_i) begin
    next_pair(0);
    rx_valid[0] <= next_valid[0];
    rx_data[0] <= next_data[0];
    rx_k[0] <= next_k[0];
    rx_cv[0] <= next_cv[0];
  end

  always @(posedge rxclk_t) begin
    next_pair(1);
    rx_valid[1] <= next_valid[1];
    rx_data[1] <= next_data[1];
    rx_k[1] <= next_k[1];
    rx_cv[1] <= next_cv[1];
  end

  // APB master, reset with presetn like the host's own bus logic
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data);
    int waits;
    @(posedge pclk);
    #1;
    if (!presetn)
      return;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1;
    waits = 0;
    while (presetn && apb_pready !== 1'b1 && waits < 5000) begin
      @(negedge pclk or negedge presetn);
      waits++;
    end
    if (presetn && apb_pready === 1'b1) begin
      apb_accesses++;
      apb_errors += apb_pslverr;
      @(posedge pclk);
      #1;
    end else if (presetn)
      apb_stuck++;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  function automatic logic [11:0] random_read_address();
    case ($urandom_range(5))
      0: return REG_ID;
      1: return REG_STATUS;
      2: return 12'(REG_COUNTER + 4 * $urandom_range(COUNTERS - 1));
      3: return 12'(REG_TRIG_BASE + 4 * $urandom_range(7));
      4: return 12'h3FC;
      default: return 12'(4 * $urandom_range(8));
    endcase
  endfunction

  function automatic logic [31:0] random_stage_word(int part);
    logic [43:0] value;
    logic [43:0] mask;
    value = {2'b00, ($urandom_range(1) ? CODE_NOTIFY : CODE_ERROR), 4'b0000, 32'($urandom())};
    mask = $urandom_range(2) == 0 ? 44'h0 : 44'h3F << LANE_CODE_LSB;
    case (part)
      0: return value[31:0];
      1: return {20'h0, value[43:32]};
      2: return mask[31:0];
      default: return {20'h0, mask[43:32]};
    endcase
  endfunction

  initial begin : apb_master
    int word;
    wait (watching);
    forever begin
      wait (presetn);
      word = $urandom_range(7);
      randcase
        25: apb_access(0, random_read_address(), 0);
        15: apb_access(1, REG_CTRL, 32'($urandom_range(7)));
        20: apb_access(1, 12'(REG_TRIG_BASE + 4 * word), random_stage_word(word % 4));
        12: apb_access(1, REG_TRIG_CTRL, {25'h0, 3'($urandom_range(7)), 2'b00, 1'($urandom_range(1)),
                                          1'($urandom_range(4) != 0)});
        8:  apb_access(1, REG_SNAP, 32'h1);
        8:  apb_access(1, REG_POP, 32'h1);
        9:  apb_access(1, REG_STATUS, 32'h40);
        1: begin
          apb_access(1, REG_MODE, 32'($urandom_range(1)));
          switches++;
        end
      endcase
      repeat ($urandom_range(2)) @(posedge pclk);
    end
  end

  // one reset alone: asserted at a random time, released at another
  task automatic set_pin(int r, logic level);
    case (r)
      0: rst_n = level;
      1: presetn = level;
      2: rxrst_i_n = level;
      default: rxrst_t_n = level;
    endcase
  endtask

  function automatic int own_domain(int r);
    return r == 0 ? CORE : (r == 1 ? APB : (r == 2 ? RX_I : RX_T));
  endfunction

  function automatic void note_phases(int r);
    realtime period;
    realtime phase;
    for (int d = CORE; d <= RX_T; d++) begin
      if (d == own_domain(r))
        continue;
      period = last_edge[d] - edge_before[d];
      phase = period > 0 ? ($realtime - last_edge[d]) / period : 0.0;
      phase_hits[r][d][phase >= 1.0 ? 3 : int'($floor(4.0 * phase))]++;
    end
  endfunction

  // a loop whose source side the reset clears is in flight
  function automatic bit loop_in_flight(int r);
    case (r)
      0: return dut.u_apb.u_status_sync.request != dut.u_apb.u_status_sync.acknowledge
             || dut.u_apb.u_snapshot_sync.request != dut.u_apb.u_snapshot_sync.acknowledge
             || dut.u_apb.u_popped_sync.request != dut.u_apb.u_popped_sync.acknowledge;
      1: return dut.u_apb.u_sata_sync.request != dut.u_apb.u_sata_sync.acknowledge
             || dut.u_apb.g_stage[0].u_stage_sync.request != dut.u_apb.g_stage[0].u_stage_sync.acknowledge
             || dut.u_apb.g_stage[1].u_stage_sync.request != dut.u_apb.g_stage[1].u_stage_sync.acknowledge
             || dut.u_apb.u_mode_sync.request != dut.u_apb.u_mode_sync.acknowledge
             || dut.u_apb.u_snap_sync.request != dut.u_apb.u_snap_sync.acknowledge
             || dut.u_apb.u_pop_sync.request != dut.u_apb.u_pop_sync.acknowledge
             || dut.u_apb.u_trig_sync.request != dut.u_apb.u_trig_sync.acknowledge;
      2: return dut.u_fifo_i.u_drop_sync.request != dut.u_fifo_i.u_drop_sync.acknowledge;
      default: return dut.u_fifo_t.u_drop_sync.request != dut.u_fifo_t.u_drop_sync.acknowledge;
    endcase
  endfunction

  // words that a reset pin clears and another register samples: the APB side's configuration
  // and command words for presetn, and for an rx reset its drop count at rx edges (0) and its
  // S0 at core edges (1)
  localparam int APB_WORDS = 7;

  function automatic int sampled_count(int r);
    return r == 1 ? APB_WORDS : 2;
  endfunction

  function automatic int sampling_domain(int r, int target);
    if (r == 1)
      return APB;
    if (target == 1)
      return CORE;
    return r == 2 ? RX_I : RX_T;
  endfunction

  function automatic bit exposed(int r, int target);
    if (r == 1)
      case (target)
        0: return sample_sata.exposed;
        1: return sample_stage0.exposed;
        2: return sample_stage1.exposed;
        3: return sample_mode.exposed;
        4: return sample_snap.exposed;
        5: return sample_pop.exposed;
        default: return sample_trig.exposed;
      endcase
    if (r == 2)
      return target == 0 ? sample_drop_i.exposed : sample_s0_i.exposed;
    return target == 0 ? sample_drop_t.exposed : sample_s0_t.exposed;
  endfunction

  function automatic int falls_so_far(int r, int target);
    if (r == 1)
      case (target)
        0: return sample_sata.falls;
        1: return sample_stage0.falls;
        2: return sample_stage1.falls;
        3: return sample_mode.falls;
        4: return sample_snap.falls;
        5: return sample_pop.falls;
        default: return sample_trig.falls;
      endcase
    if (r == 2)
      return target == 0 ? sample_drop_i.falls : sample_s0_i.falls;
    return target == 0 ? sample_drop_t.falls : sample_s0_t.falls;
  endfunction

  function automatic realtime period_of(int domain);
    if (domain == APB)
      return 20.0;
    if (domain != CORE)
      return 13.33;
    return last_edge[CORE] > edge_before[CORE] ? last_edge[CORE] - edge_before[CORE] : 12.8;
  endfunction

  // The pin falls 1 to 500 ps before an edge at which the sampling register would take the
  // word that the reset clears, so that the setup rule sees such falls and not only by
  // chance. The word with the fewest such falls is waited for first, for up to 3000 of its
  // edges, and then any word of this reset in turn.
  task automatic place_near_edge(int r);
    int      target;
    int      domain;
    realtime period;
    realtime next;
    target = 0;
    for (int t = 1; t < sampled_count(r); t++)
      if (falls_so_far(r, t) < falls_so_far(r, target))
        target = t;
    for (int step = 0; step < 6000; step++) begin
      if (step >= 3000)
        target = (target + 1) % sampled_count(r);
      domain = sampling_domain(r, target);
      period = period_of(domain);
      next = last_edge[domain] + period;
      while (next - $realtime < 1.0)
        next += period;
      #(next - $realtime - random_ns(1, 500));
      if (exposed(r, target)) begin
        if (domain == CORE)
          near_core_starts[r]++;
        else
          near_edge_starts[r]++;
        return;
      end
    end
  endtask

  // Every third pulse of presetn and of each rx reset is placed before a sampling edge. Of
  // the others, about half wait, for up to 20 us, until a loop of the reset's own side is in
  // flight, so that the held-word rule sees resets land inside loops and not only by chance.
  task automatic pulse(int r);
    #(random_ns(300000, 2000000));
    if (r != 0 && asserted_count[r] % 3 == 1)
      place_near_edge(r);
    else if ($urandom_range(1)) begin
      for (int step = 0; step < 2000 && !loop_in_flight(r); step++)
        #10.0;
      if (loop_in_flight(r)) begin
        in_flight_starts[r]++;
        #(random_ns(0, 40000));
      end
    end
    asserted = r;
    pin_fell[r] = $realtime;
    note_phases(r);
    asserted_count[r]++;
    set_pin(r, 0);
    #(random_ns(100000, 400000));
    set_pin(r, 1);
    if (r == 0) begin
      wait (dut.core_ready);
      #(random_ns(200000, 1000000));
    end
    asserted = NO_RESET;
  endtask

  // verdict
  task automatic finish_run(string reason);
    -> report;
    #1;
    for (int r = 0; r < RESETS; r++) begin
      string line;
      line = "";
      for (int d = CORE; d <= RX_T; d++) begin
        int quarters;
        if (d == own_domain(r))
          continue;
        quarters = 0;
        for (int q = 0; q < 4; q++)
          quarters += phase_hits[r][d][q] > 0;
        if (quarters < 4) begin
          faults++;
          $display("FAIL  %s  asserted in only %0d quarters of the %s cycle", RESET_NAMES[r], quarters,
                   CLOCK_NAMES[d]);
        end
        line = {line, $sformatf(" %s %0d/4", CLOCK_NAMES[d], quarters)};
      end
      $display("note: %s asserted alone %0d times, %0d of them at most 40 ns after a loop of its side was seen in flight; quarters of the other cycles hit:%s",
               RESET_NAMES[r], asserted_count[r], in_flight_starts[r], line);
      if (r == 1)
        $display("note: presetn fell 1 to 500 ps before a pclk edge at which a held word would take a word it clears %0d times",
                 near_edge_starts[r]);
      else if (r > 1)
        $display("note: %s fell 1 to 500 ps before a %s edge at which the drop count's held word would take it %0d times, and before a clk_core edge with S0 nonzero %0d times",
                 RESET_NAMES[r], CLOCK_NAMES[own_domain(r)], near_edge_starts[r], near_core_starts[r]);
    end
    $display("note: %0d APB accesses (%0d with pslverr, %0d left without apb_pready), %0d MODE writes, %0d and %0d pairs offered",
             apb_accesses, apb_errors, apb_stuck, switches, pairs_offered[0], pairs_offered[1]);
    if (reason != "")
      $display("FAIL  reset_crossing  %s", reason);
    else if (faults == 0 && unexercised == 0 && checked > 0)
      $display("PASS  reset_crossing  %0d registers and %0d crossing words, %0d changes checked, %0d made while their own reset was asserted; %0d sampled words, %0d loads checked against a %0.1f ns setup window, %0d reset falls inside it, %0d changes off the sampling edge",
               registers, words, checked, excused, sampled_words, sampled_loads, SETUP_WINDOW, near_falls,
               off_edge_changes);
    else
      $display("FAIL  reset_crossing  %0d faults, %0d of %0d registers, crossing words and sampled words never checked, %0d changes and %0d loads checked",
               faults, unexercised, registers + words + sampled_words, checked, sampled_loads);
    if (reason == "" && faults == 0 && unexercised == 0 && checked > 0)
      $finish;
    else
      $fatal(1, "reset crossing check failed");
  endtask

  initial begin
    int order[$];
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("rounds=%d", rounds))
      ;
    void'($urandom(seed));
    foreach (phase_hits[r, d, q])
      phase_hits[r][d][q] = 0;

    // every reset falls before the first clock edge
    #0.001;
    rst_n = 0;
    presetn = 0;
    rxrst_i_n = 0;
    rxrst_t_n = 0;

    // clocks from random phases, every edge on a whole picosecond
    fork
      begin
        #(random_ns(0, 12800));
        forever begin
          clk_hi = 1;
          #6.4;
          clk_hi = 0;
          #6.4;
        end
      end
      begin
        #(random_ns(0, 25600));
        forever begin
          clk_lo = 1;
          #12.8;
          clk_lo = 0;
          #12.8;
        end
      end
      begin
        #(random_ns(0, 13330));
        forever begin
          rxclk_i = 1;
          #6.665;
          rxclk_i = 0;
          #6.665;
        end
      end
      begin
        #(random_ns(0, 13330));
        forever begin
          rxclk_t = 1;
          #6.665;
          rxclk_t = 0;
          #6.665;
        end
      end
      begin
        #(random_ns(0, 20000));
        forever begin
          pclk = 1;
          #10.0;
          pclk = 0;
          #10.0;
        end
      end
      begin
        #(limit_ns);
        finish_run($sformatf("time-out at %0.0f ns", $realtime));
      end
    join_none

    #(random_ns(200000, 240000));
    rst_n = 1;
    #(random_ns(1000, 30000));
    rxrst_i_n = 1;
    #(random_ns(1000, 30000));
    rxrst_t_n = 1;
    #(random_ns(1000, 30000));
    presetn = 1;
    wait (dut.core_ready);
    #200;
    watching = 1;

    for (int round = 0; round < rounds; round++) begin
      order = '{0, 1, 2, 3};
      order.shuffle();
      foreach (order[n])
        pulse(order[n]);
    end
    #2000;
    finish_run("");
  end

endmodule
