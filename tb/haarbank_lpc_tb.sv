`timescale 1ns/1ps

module haarbank_lpc_tb;

  import lpc_tb_pkg::*;
  import lpc_ref_model::*;

  // clocks and resets
  logic    clk_hi = 0;
  logic    clk_lo = 0;
  logic    rxclk_i = 0;
  logic    rxclk_t = 0;
  logic    pclk = 0;
  realtime hi_half = 6.4;
  realtime lo_half = 12.8;
  realtime pclk_half = 10.0;
  realtime rx_half[2] = '{6.665, 6.665};
  realtime rx_start[2] = '{0.0, 0.0};

  logic rst_n = 1;
  logic presetn = 1;
  logic rxrst_i_n = 1;
  logic rxrst_t_n = 1;

  // west
  logic [63:0] rx_i_data = 0;
  logic [7:0]  rx_i_k = 0;
  logic [7:0]  rx_i_cv = 0;
  logic        rx_i_valid = 0;
  logic [63:0] rx_t_data = 0;
  logic [7:0]  rx_t_k = 0;
  logic [7:0]  rx_t_cv = 0;
  logic        rx_t_valid = 0;

  // east
  wire [4*LANE_BITS-1:0] cap_stream;
  wire [3:0]             cap_trigger;
  wire [1:0]             cap_flush;
  wire                   clk_core_o;

  // north
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;

  // south
  logic                   scan_en = 0;
  logic                   scan_mode = 0;
  logic [SCAN_CHAINS-1:0] scan_in = 0;
  wire  [SCAN_CHAINS-1:0] scan_out;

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
    .rx_i_data   (rx_i_data),
    .rx_i_k      (rx_i_k),
    .rx_i_cv     (rx_i_cv),
    .rx_i_valid  (rx_i_valid),
    .rx_t_data   (rx_t_data),
    .rx_t_k      (rx_t_k),
    .rx_t_cv     (rx_t_cv),
    .rx_t_valid  (rx_t_valid),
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
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run state
  string      test_name = "workload";
  int         errors = 0;
  bit         finishing = 0;
  lpc_model   model;
  trigger_irq_model trigger_irq = new();
  bit         arm_unplaced = 0;
  bit         arm_floating = 0;
  logic [43:0] floating_value[MAX_STAGES];
  logic [43:0] floating_mask[MAX_STAGES];
  int         floating_last = 0;
  bit         floating_rearm = 0;
  realtime    fire_time = 0;
  realtime    ack_time = 0;
  realtime    notify_time = 0;
  bit         ack_watch = 0;
  bit         notify_watch = 0;
  link_source source[2];
  int         stages = 0;
  bit         run_done = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // rx drivers

  rx_pair_t sent[2][$];
  rx_pair_t bus_pair[2];
  bit       bus_valid[2] = '{0, 0};
  longint   sent_number[2] = '{0, 0};
  longint   ignored[2] = '{0, 0};
  int       valid_permille[2] = '{1000, 1000};
  bit       force_valid[2] = '{0, 0};
  longint   first_after_reset[2] = '{0, 0};
  bit       watch_first[2] = '{0, 0};

  function automatic tx_dword_t next_word(int d);
    if (source[d].words.size() == 0)
      source[d].idle(2);
    return source[d].words.pop_front();
  endfunction

  function automatic void rx_edge(int d);
    bit        in_reset;
    tx_dword_t word0;
    tx_dword_t word1;
    in_reset = d ? !rxrst_t_n : !rxrst_i_n;

    // the pair on the bus is sampled at this edge
    if (bus_valid[d]) begin
      if (in_reset)
        ignored[d]++;
      else begin
        sent_number[d]++;
        bus_pair[d].sampled = $realtime;
        bus_pair[d].period = 2 * rx_half[d];
        bus_pair[d].number = sent_number[d];
        sent[d].push_back(bus_pair[d]);
        if (watch_first[d]) begin
          first_after_reset[d] = sent_number[d];
          watch_first[d] = 0;
        end
      end
    end

    // next pair
    if (force_valid[d] || $urandom_range(999) < valid_permille[d]) begin
      word0 = next_word(d);
      word1 = next_word(d);
      bus_pair[d].data = {word1.data, word0.data};
      bus_pair[d].k = {word1.k, word0.k};
      bus_pair[d].cv = {word1.cv, word0.cv};
      bus_valid[d] = 1;
    end else
      bus_valid[d] = 0;
  endfunction

  always @(posedge rxclk_i) begin
    rx_edge(0);
    rx_i_valid <= bus_valid[0];
    rx_i_data <= bus_pair[0].data;
    rx_i_k <= bus_pair[0].k;
    rx_i_cv <= bus_pair[0].cv;
  end

  always @(posedge rxclk_t) begin
    rx_edge(1);
    rx_t_valid <= bus_valid[1];
    rx_t_data <= bus_pair[1].data;
    rx_t_k <= bus_pair[1].k;
    rx_t_cv <= bus_pair[1].cv;
  end

  // core clock monitor

  longint  core_cycle = 0;
  realtime edge_ring[256];
  realtime last_rise = 0;
  realtime last_fall = 0;
  realtime min_high = 1.0e9;
  realtime min_low = 1.0e9;
  realtime core_period = 0;
  realtime rst_high_since = 0;
  bit      core_seen = 0;

  always @(posedge rst_n)
    rst_high_since = $realtime;

  always @(posedge clk_core_o) begin
    core_cycle++;
    edge_ring[core_cycle % 256] = $realtime;
    if (rst_n && core_seen && last_fall > rst_high_since && $realtime - last_fall < min_low)
      min_low = $realtime - last_fall;
    if (core_seen)
      core_period = $realtime - last_rise;
    last_rise = $realtime;
    core_seen = 1;
  end

  int reset_edges = 0;

  always @(negedge clk_core_o) begin
    if (rst_n && core_seen && last_rise > rst_high_since && $realtime - last_rise < min_high)
      min_high = $realtime - last_rise;
    last_fall = $realtime;
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (reset_edges > 1 && (cap_stream !== 0 || cap_trigger !== 0 || cap_flush !== 0))
      fail("east pins are not zero during rst_n");
    if (scoring)
      score();
  end

  // scoreboard of the east pins

  bit      scoring = 0;
  bit      mark_expected[2] = '{0, 0};
  bit      loss_allowed[2] = '{0, 0};
  realtime disruption_start[2] = '{0.0, 0.0};
  longint  delivered_number[2] = '{0, 0};
  longint  delivered[2] = '{0, 0};
  realtime delivered_at[2] = '{0.0, 0.0};
  longint  lost[2] = '{0, 0};
  longint  lost_since_rx_reset[2] = '{0, 0};
  int      flushes_since_rx_reset[2] = '{1, 1};
  longint  in_flight_at_rst[2] = '{0, 0};
  longint  sampled_before_rx_reset[2] = '{0, 0};
  int      marks[2] = '{0, 0};
  longint  last_mark_number[2] = '{0, 0};
  int      latency_min = 1000;
  int      latency_max = 0;
  int      latency_low = 11;
  int      latency_high = 14;
  int      lane_fires[4] = '{0, 0, 0, 0};

  // A pair sampled before its rx reset falls never enters the count that the reset
  // clears, whether it is delivered or lost in the FIFO and the core.
  always @(negedge rxrst_i_n)
    sampled_before_rx_reset[0] = sent_number[0];

  always @(negedge rxrst_t_n)
    sampled_before_rx_reset[1] = sent_number[1];

  function automatic void disrupt(int d);
    if (!loss_allowed[d])
      disruption_start[d] = $realtime;
    mark_expected[d] = 1;
    loss_allowed[d] = 1;
    flushes_since_rx_reset[d]++;
  endfunction

  function automatic bit pair_fits(link_decoder decoder, rx_pair_t pair, logic [43:0] lane0,
                                   logic [43:0] lane1, output decoded_t out0, output decoded_t out1);
    logic [43:0] bits0;
    logic [43:0] bits1;
    out0 = decoder.decode(pair.data[31:0], pair.k[3:0], pair.cv[3:0], model.sata);
    out1 = decoder.decode(pair.data[63:32], pair.k[7:4], pair.cv[7:4], model.sata);
    bits0 = lane_bits(out0, 0);
    bits1 = lane_bits(out1, 0);
    return bits0[42:0] === lane0[42:0] && bits1[42:0] === lane1[42:0];
  endfunction

  // The pair is written into the FIFO at the rx edge after the one that
  // sampled it at the pins, so latency counts from the first core edge after
  // that second rx edge.
  function automatic int latency_of(rx_pair_t pair);
    longint first;
    first = core_cycle;
    while (first > 1 && core_cycle - first < 250 && edge_ring[(first - 1) % 256] > pair.sampled + pair.period)
      first--;
    return int'(core_cycle - first);
  endfunction

  // arrival of each direction's pairs, and the latest cycle of each code per lane
  longint arrival_offset[2] = '{0, 0};
  longint code_cycle[4][64];

  // Find the delivered pair among those sent, following losses where the
  // specification allows them, and decode it into the model.
  function automatic void take_pair(int d, logic [43:0] lane0, logic [43:0] lane1, bit marked,
                                    output decoded_t out0, output decoded_t out1);
    link_decoder trial;
    decoded_t    scratch0;
    decoded_t    scratch1;
    rx_pair_t    pair;
    int          found;
    int          deadline;
    int          latency;
    found = -1;
    if (sent[d].size() == 0) begin
      fail($sformatf("direction %0d delivered a pair that was never sent", d));
      out0 = '{default: 0};
      out1 = '{default: 0};
      return;
    end
    deadline = sent[d].size();
    if (!marked && deadline > 400)
      deadline = 400;
    for (int j = 0; j < deadline; j++) begin
      if (marked)
        trial = new();
      else
        trial = model.decoder[d].copy();
      if (pair_fits(trial, sent[d][j], lane0, lane1, scratch0, scratch1)) begin
        found = j;
        break;
      end
    end
    if (found < 0) begin
      if (marked)
        fail($sformatf("direction %0d marked pair matches no pair sent", d));
      found = 0;
    end
    if (found > 0) begin
      if (!loss_allowed[d])
        fail($sformatf("direction %0d lost %0d pairs (from pair %0d) with no flush allowed", d, found,
                       sent[d][0].number));
      for (int j = 0; j < found; j++) begin
        pair = sent[d].pop_front();
        if (pair.sampled < disruption_start[d] - 50 * 2 * rx_half[d])
          fail($sformatf("direction %0d lost pair %0d sampled at %0.3f ns, before the disruption at %0.3f ns",
                         d, pair.number, pair.sampled, disruption_start[d]));
        lost[d]++;
        if (pair.number > sampled_before_rx_reset[d])
          lost_since_rx_reset[d]++;
      end
    end
    pair = sent[d].pop_front();
    arrival_offset[d] = core_cycle - pair.number;
    if (marked) begin
      model.decoder[d].clear();
      if (!mark_expected[d])
        fail($sformatf("cap_flush[%0d] without a flush", d));
      mark_expected[d] = 0;
      loss_allowed[d] = 0;
      marks[d]++;
      last_mark_number[d] = pair.number;
    end
    out0 = model.decode(d, pair.data[31:0], pair.k[3:0], pair.cv[3:0]);
    out1 = model.decode(d, pair.data[63:32], pair.k[7:4], pair.cv[7:4]);
    delivered_number[d] = pair.number;
    delivered[d]++;
    delivered_at[d] = $realtime;

    if (!loss_allowed[d]) begin
      latency = latency_of(pair);
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      if (latency < latency_low || latency > latency_high)
        fail($sformatf("direction %0d pair %0d took %0d core cycles from its FIFO write, expected %0d to %0d",
                       d, pair.number, latency, latency_low, latency_high));
    end
  endfunction

  function automatic string lane_text(logic [43:0] lane);
    return $sformatf("viol %0b cv %0b code %s k %b dword %08h", lane[43], lane[42],
                     code_name(lane[41:36]), lane[35:32], lane[31:0]);
  endfunction

  function automatic void score();
    logic [43:0] got[4];
    logic [43:0] want[4];
    logic [3:0]  hits;
    bit          present[2];
    bit          marked[2];
    decoded_t    lanes[4];
    string       lane_names[4];
    bit          fired_before;
    trigger_model walk_before;
    string       problem;
    lane_names = '{"i0", "i1", "t0", "t1"};
    for (int n = 0; n < 4; n++)
      got[n] = cap_stream[LANE_BITS * n +: LANE_BITS];
    for (int d = 0; d < 2; d++) begin
      present[d] = got[2 * d][41:36] != CODE_NONE;
      marked[d] = cap_flush[d] === 1'b1;
      lanes[2 * d] = '{default: 0};
      lanes[2 * d + 1] = '{default: 0};
      if ((got[2 * d + 1][41:36] != CODE_NONE) != present[d])
        fail($sformatf("direction %0d shows half a pair: %s | %s", d, lane_text(got[2 * d]),
                       lane_text(got[2 * d + 1])));
      if (!present[d]) begin
        if (got[2 * d] !== 0 || got[2 * d + 1] !== 0)
          fail($sformatf("direction %0d lanes without a dword are not zero", d));
        if (cap_flush[d] !== 1'b0)
          fail($sformatf("cap_flush[%0d] on an empty lane", d));
        continue;
      end
      take_pair(d, got[2 * d], got[2 * d + 1], marked[d], lanes[2 * d], lanes[2 * d + 1]);
    end
    fired_before = model.trigger.fired;
    if (arm_floating)
      walk_before = model.trigger.copy();
    model.step(core_cycle, present, marked, lanes, want, hits);

    // An arm written while armed lands in a cycle that the bench cannot see. The model
    // keeps the old walk until cap_trigger first differs from it, and then takes the
    // arm before that cycle.
    if (arm_floating && hits !== cap_trigger) begin
      arm_floating = 0;
      model.trigger = walk_before;
      model.trigger.value = floating_value;
      model.trigger.mask = floating_mask;
      model.trigger.last = floating_last;
      model.trigger.rearm = floating_rearm;
      model.trigger.arm();
      fired_before = 0;
      hits = model.trigger.step(want);
      model.counter[17] = model.trigger.fires;
    end

    // An arm written without waiting for STATUS takes effect in the model with its
    // first fire, since the bench cannot see the cycle in which the core takes it.
    if (arm_unplaced && cap_trigger !== 4'b0) begin
      arm_unplaced = 0;
      model.trigger.arm();
      fired_before = 0;
      hits = model.trigger.step(want);
      model.counter[17] = model.trigger.fires;
    end
    if (model.trigger.fired && !fired_before) begin
      fire_time = $realtime;
      problem = trigger_irq.fire();
      if (problem != "")
        fail(problem);
    end
    for (int n = 0; n < 4; n++) begin
      if (ack_watch && got[n][41:36] == CODE_ACK) begin
        ack_time = $realtime;
        ack_watch = 0;
      end
      if (notify_watch && got[n][41:36] == CODE_NOTIFY) begin
        notify_time = $realtime;
        notify_watch = 0;
      end
    end
    for (int n = 0; n < 4; n++) begin
      code_cycle[n][got[n][41:36]] = core_cycle;
      if (want[n] !== got[n])
        fail($sformatf("lane %s cycle %0d: got %s, expected %s", lane_names[n], core_cycle,
                       lane_text(got[n]), lane_text(want[n])));
      if (hits[n])
        lane_fires[n]++;
    end
    if (hits !== cap_trigger)
      fail($sformatf("cap_trigger cycle %0d: got %b, expected %b", core_cycle, cap_trigger, hits));
  endfunction

  // APB master

  realtime apb_free_at = -1.0;
  bit      first_after_reset_access = 0;
  int      apb_accesses = 0;
  int      apb_most_waits = 0;

  function automatic bit is_command(logic [11:0] address);
    return address inside {REG_MODE, REG_SNAP, REG_POP, REG_TRIG_CTRL};
  endfunction

  // One process drives the bus; callers queue a request and wait for its
  // ticket. This keeps the bus cycle out of line at every call site.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } apb_request_t;

  apb_request_t apb_requests[$];
  int           apb_issued = 0;
  int           apb_served = 0;
  logic [31:0]  apb_answer_data[int];
  bit           apb_answer_error[int];
  int           presetn_edges = 0;

  // reset pin, taken at falling pclk edges: the APB side is in reset from the second
  // falling edge after presetn falls
  always @(posedge pclk) begin
    presetn_edges = presetn ? 0 : presetn_edges + 1;
    if (presetn_edges > 2 && apb_pready !== 1'b0)
      fail("apb_pready is high during presetn");
  end

  // Interrupt pin and the APB side's interrupt registers against the model. At a falling
  // pclk edge apb_irq shows the registers as they were before the last rising edge, which
  // is what the model holds until it takes the accesses that ended at that edge.
  longint pclk_count = 0;
  longint clear_done_at = 0;
  longint irq_rose_at = 0;
  realtime irq_rose_time = 0;
  logic   irq_before = 0;
  int     rst_low_edges = 0;

  // registers whose access ends with pslverr exactly while the core is not ready
  function automatic bit core_register(logic [11:0] address);
    return address inside {REG_CTRL, REG_MODE, REG_STATUS, REG_SNAP, REG_POP, REG_EVENT_LO, REG_EVENT_HI,
                           REG_TRIG_CTRL};
  endfunction

  function automatic bit ended_at(logic [11:0] address, bit write);
    return apb_psel && apb_penable && apb_pready === 1'b1 && apb_pslverr === 1'b0
           && apb_pwrite == write && apb_paddr[11:2] == address[11:2];
  endfunction

  always @(negedge pclk) begin
    string problem;
    pclk_count++;
    if (apb_irq === 1'b1 && irq_before !== 1'b1) begin
      irq_rose_at = pclk_count;
      irq_rose_time = $realtime;
    end
    irq_before = apb_irq;
    // the APB side takes rst_n through a synchronizer, so the pin shows it from the
    // third or fourth pclk edge after it falls
    if (!rst_n) begin
      rst_low_edges++;
      trigger_irq.reset_core();
      if (rst_low_edges <= 4)
        trigger_irq.ready = READY_UNKNOWN;
    end else begin
      rst_low_edges = 0;
      trigger_irq.core_released();
    end
    if (!presetn) begin
      trigger_irq.reset_apb();
      if (presetn_edges > 2 && apb_irq !== 1'b0)
        fail("apb_irq is high during presetn");
    end else begin
      if (apb_psel && apb_penable && apb_pready === 1'b1 && core_register({apb_paddr[11:2], 2'b00})
          && (rst_n || rst_low_edges > 4))
        trigger_irq.access_ended(apb_pslverr === 1'b1);
      problem = trigger_irq.check_pin(apb_irq);
      if (problem != "")
        fail(problem);
      if (ended_at(REG_CTRL, 1)) begin
        trigger_irq.queue_enabled = apb_pwdata[1];
        trigger_irq.enabled = apb_pwdata[2];
      end
      if (ended_at(REG_STATUS, 1) && apb_pwdata[6]) begin
        trigger_irq.clear();
        clear_done_at = pclk_count;
      end
      if (ended_at(REG_TRIG_CTRL, 1) && apb_pwdata[0])
        trigger_irq.arm();
      if (ended_at(REG_STATUS, 0)) begin
        problem = trigger_irq.status_read(apb_prdata);
        if (problem != "")
          fail(problem);
      end
      problem = trigger_irq.tick();
      if (problem != "")
        fail(problem);
    end
  end

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    apb_request_t request;
    int           ticket;
    request.write = write;
    request.address = address;
    request.data = wdata;
    apb_requests.push_back(request);
    apb_issued++;
    ticket = apb_issued;
    wait (apb_served >= ticket);
    rdata = apb_answer_data[ticket];
    error = apb_answer_error[ticket];
    apb_answer_data.delete(ticket);
    apb_answer_error.delete(ticket);
  endtask

  initial begin : apb_server
    apb_request_t request;
    int           waits;
    forever begin
      wait (apb_issued > apb_served);
      request = apb_requests.pop_front();
      if ($realtime != apb_free_at) begin
        @(posedge pclk);
        #1;
      end
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = request.write;
      apb_paddr = request.address;
      apb_pwdata = request.data;
      @(posedge pclk);
      #1;
      apb_penable = 1;
      @(negedge pclk);
      waits = 0;
      while (apb_pready !== 1'b1) begin
        waits++;
        if (waits > 20000) begin
          fail($sformatf("APB access to %03h never completed", request.address));
          break;
        end
        @(negedge pclk);
      end
      apb_answer_data[apb_served + 1] = apb_prdata;
      apb_answer_error[apb_served + 1] = apb_pslverr;
      if (!(request.write && is_command(request.address)) && waits != 1 && !first_after_reset_access)
        fail($sformatf("APB %s of %03h took %0d wait states", request.write ? "write" : "read",
                       request.address, waits));
      if (waits < 1)
        fail($sformatf("APB access to %03h had no wait state", request.address));
      if (first_after_reset_access)
        note($sformatf("first access after the reset: %0d wait states", waits));
      first_after_reset_access = 0;
      if (waits > apb_most_waits)
        apb_most_waits = waits;
      @(posedge pclk);
      #1;
      apb_psel = 0;
      apb_penable = 0;
      apb_free_at = $realtime;
      apb_accesses++;
      apb_served++;
    end
  end

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(0, address, 0, data, error);
    if (error)
      fail($sformatf("read of %03h ended with pslverr", address));
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    bit          error;
    logic [31:0] ignored_data;
    apb_access(1, address, data, ignored_data, error);
    if (error)
      fail($sformatf("write of %03h ended with pslverr", address));
  endtask

  task automatic expect_error(bit write, logic [11:0] address);
    bit          error;
    logic [31:0] data;
    apb_access(write, address, 32'hFFFF_FFFF, data, error);
    if (!error)
      fail($sformatf("%s of %03h should end with pslverr", write ? "write" : "read", address));
    if (!write && data !== 0)
      fail($sformatf("failed read of %03h returned %08h, expected 0", address, data));
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
    #1;
    apb_free_at = $realtime;
  endtask

  task automatic wait_core(int count);
    repeat (count) @(posedge clk_core_o);
  endtask

  logic [11:0] poll_address;
  int          poll_bit;
  bit          poll_value;
  int          poll_issued = 0;
  int          poll_served = 0;

  task automatic poll(logic [11:0] address, int bit_index, bit value);
    int ticket;
    wait (poll_issued == poll_served);
    poll_address = address;
    poll_bit = bit_index;
    poll_value = value;
    poll_issued++;
    ticket = poll_issued;
    wait (poll_served >= ticket);
  endtask

  initial begin : poll_server
    logic [31:0] data;
    bit          done;
    forever begin
      wait (poll_issued > poll_served);
      done = 0;
      for (int n = 0; n < 2000 && !done; n++) begin
        reg_read(poll_address, data);
        done = data[poll_bit] == poll_value;
      end
      if (!done)
        fail($sformatf("register %03h bit %0d never became %0b", poll_address, poll_bit, poll_value));
      poll_served++;
    end
  end

  task automatic wait_ready();
    logic [31:0] data;
    bit          error;
    reg_read(REG_ID, data);
    if (data !== BLOCK_ID)
      fail($sformatf("ID reads %08h", data));
    for (int n = 0; n < 2000; n++) begin
      apb_access(0, REG_STATUS, 0, data, error);
      if (!error && data[0])
        return;
      if (error && data !== 0)
        fail("refused STATUS read returned data");
    end
    fail("core never became ready");
  endtask

  // event records

  bit     offset_known = 0;
  longint time_offset = 0;
  longint rst_release_cycle = 0;
  bit     records_may_drop = 0;
  int     popped = 0;

  function automatic bit record_matches(event_t expected, logic [63:0] value);
    longint eof_stamp;
    if (expected.source == SOURCE_DISPLACED)
      return value === expected.value;
    if (expected.source == SOURCE_LANE) begin
      if (!offset_known)
        return value[63:32] === expected.value[63:32];
      return value === {expected.value[63:32], 32'(expected.cycle + time_offset)};
    end
    if (expected.loose)
      return value[63:52] === expected.value[63:52];
    if (value[63:36] !== expected.value[63:36])
      return 0;
    if (!offset_known)
      return 1;
    eof_stamp = expected.eof_cycle + time_offset;
    return value[35:32] === eof_stamp[15:12];
  endfunction

  function automatic string record_text(logic [63:0] value);
    return $sformatf("type %0d lane %0d code %s detail %05h stamp %08h", value[63:60], value[59:58],
                     code_name(value[57:52]), value[51:32], value[31:0]);
  endfunction

  function automatic string expected_text(event_t record);
    logic [63:0] value;
    longint      eof_stamp;
    value = record.value;
    if (record.timed)
      value[31:0] = 32'(record.cycle + time_offset);
    if (record.source == SOURCE_NAK_I || record.source == SOURCE_NAK_T) begin
      eof_stamp = record.eof_cycle + time_offset;
      value[35:32] = eof_stamp[15:12];
      return {record_text(value), $sformatf(" (NAK cycle %0d, read by cycle %0d)", record.cycle, record.latest)};
    end
    return {record_text(value), $sformatf(" (cycle %0d)", record.cycle)};
  endfunction

  // Records come out in order, and a popped record is matched against the
  // head of its queue. When it differs, a later exact match marks the records
  // before it as missing, and otherwise a record of the head's type takes the
  // head's place.
  int nak_most_lag = 0;
  int stale_records = 0;
  // records popped of each source, and of each source before the latest DISPLACED
  // record; records come out in the order they were written
  int popped_of[4] = '{0, 0, 0, 0};
  int naks_before_displaced[4] = '{0, 0, 0, 0};

  function automatic void check_record(logic [63:0] value, longint asked_cycle);
    int     source_index;
    int     found;
    int     available;
    event_t expected;
    longint read_cycle;
    longint ordered_until;
    longint since_reset;
    if (value[63:60] == EVENT_DISPLACED)
      source_index = SOURCE_DISPLACED;
    else if (value[63:60] == EVENT_NAK)
      source_index = value[59] ? SOURCE_NAK_I : SOURCE_NAK_T;
    else
      source_index = SOURCE_LANE;
    available = source_index == SOURCE_LANE ? model.lane_events.size() : model.async_events[source_index].size();
    found = -1;
    for (int j = 0; j < available && j < 64; j++) begin
      expected = source_index == SOURCE_LANE ? model.lane_events[j] : model.async_events[source_index][j];
      if (record_matches(expected, value)) begin
        found = j;
        break;
      end
    end
    if (found < 0) begin
      if (available == 0) begin
        fail($sformatf("popped record %s that the model does not expect", record_text(value)));
        return;
      end
      expected = source_index == SOURCE_LANE ? model.lane_events[0] : model.async_events[source_index][0];
      if (expected.value[63:60] != value[63:60]) begin
        fail($sformatf("popped record %s that the model does not expect; next expected %s", record_text(value),
                       expected_text(expected)));
        return;
      end
      fail($sformatf("popped record %s, expected %s", record_text(value), expected_text(expected)));
      found = 0;
    end
    for (int j = 0; j <= found; j++) begin
      expected = source_index == SOURCE_LANE ? model.lane_events.pop_front()
                                             : model.async_events[source_index].pop_front();
      if (j < found && !records_may_drop)
        fail($sformatf("record %s is missing", expected_text(expected)));
    end
    if (expected.loose && value[51:36] !== expected.value[51:36])
      stale_records++;

    // a NAK record is stamped when its frame record is read
    ordered_until = expected.cycle;
    if (source_index != SOURCE_LANE && source_index != SOURCE_DISPLACED && offset_known) begin
      read_cycle = longint'(value[31:0]) - time_offset;
      if (read_cycle < expected.cycle || read_cycle > expected.latest)
        fail($sformatf("NAK record %s read in cycle %0d, outside cycles %0d to %0d", record_text(value),
                       read_cycle, expected.cycle, expected.latest));
      if (read_cycle - expected.cycle > nak_most_lag)
        nak_most_lag = int'(read_cycle - expected.cycle);
      if (read_cycle > ordered_until)
        ordered_until = read_cycle;
    end
    if (source_index != SOURCE_LANE && !records_may_drop && model.lane_events.size() > 0
        && model.lane_events[0].cycle <= ordered_until)
      fail($sformatf("record %s came out ahead of a lane record of cycle %0d", record_text(value),
                     model.lane_events[0].cycle));

    // the count starts at rst_n and is taken a few cycles before the pins
    if (expected.timed && !offset_known) begin
      time_offset = longint'(value[31:0]) - expected.cycle;
      offset_known = 1;
      since_reset = -rst_release_cycle - time_offset;
      note($sformatf("records are stamped %0d cycles behind the pins' count from rst_n", since_reset));
      if (since_reset < 0 || since_reset > 16)
        fail($sformatf("record stamp %08h is %0d cycles behind the count from rst_n", value[31:0],
                       since_reset));
    end
    if (source_index == SOURCE_DISPLACED)
      naks_before_displaced = popped_of;
    popped_of[source_index]++;
    popped++;
  endfunction

  function automatic void check_empty(longint asked_cycle);
    if (records_may_drop)
      return;
    if (model.lane_events.size() > 0 && model.lane_events[0].cycle < asked_cycle - 40)
      fail($sformatf("pop found the queue empty, but a type %0d record of cycle %0d is missing",
                     model.lane_events[0].value[63:60], model.lane_events[0].cycle));
    for (int n = 1; n < 4; n++)
      if (model.async_events[n].size() > 0 && model.async_events[n][0].cycle < asked_cycle - 800)
        fail($sformatf("pop found the queue empty, but a type %0d record of cycle %0d is missing",
                       model.async_events[n][0].value[63:60], model.async_events[n][0].cycle));
  endfunction

  int pop_issued = 0;
  int pop_served = 0;
  bit pop_got = 0;

  task automatic pop_event(output bit got);
    int ticket;
    wait (pop_issued == pop_served);
    pop_issued++;
    ticket = pop_issued;
    wait (pop_served >= ticket);
    got = pop_got;
  endtask

  initial begin : pop_server
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    longint      asked;
    forever begin
      wait (pop_issued > pop_served);
      asked = core_cycle;
      reg_write(REG_POP, 1);
      status = 0;
      for (int n = 0; n < 500; n++) begin
        reg_read(REG_POP, status);
        if (!status[0])
          break;
        if (n == 499)
          fail("pop stayed pending");
      end
      pop_got = status[1];
      if (pop_got) begin
        reg_read(REG_EVENT_LO, low);
        reg_read(REG_EVENT_HI, high);
        check_record({high, low}, asked);
      end else
        check_empty(asked);
      pop_served++;
    end
  end

  task automatic pop_all(int deadline = 600);
    bit got;
    for (int n = 0; n < deadline; n++) begin
      pop_event(got);
      if (!got)
        return;
    end
  endtask

  // counters

  int expected_drops = 0;

  task automatic snapshot(output logic [31:0] values[COUNTERS]);
    reg_write(REG_SNAP, 1);
    poll(REG_SNAP, 0, 0);
    for (int n = 0; n < COUNTERS; n++)
      reg_read(REG_COUNTER + 12'(4 * n), values[n]);
  endtask

  function automatic void check_drop_counter(int d, logic [31:0] value);
    longint high;
    longint low;
    high = lost_since_rx_reset[d] + sent[d].size();
    low = lost_since_rx_reset[d] - 10 * flushes_since_rx_reset[d] - in_flight_at_rst[d];
    if (longint'(value) > high || longint'(value) < low)
      fail($sformatf("counter %0d is %0d, expected between %0d and %0d (lost %0d, flushes %0d, in flight at rst_n %0d)",
                     10 + d, value, low, high, lost_since_rx_reset[d], flushes_since_rx_reset[d],
                     in_flight_at_rst[d]));
  endfunction

  // with the stream stopped and drained every counter is exact
  task automatic check_counters_quiet();
    logic [31:0] values[COUNTERS];
    snapshot(values);
    for (int n = 0; n < COUNTERS; n++) begin
      if (n == 10 || n == 11)
        check_drop_counter(n - 10, values[n]);
      else if (n == 16) begin
        if (values[n] !== 32'(expected_drops))
          fail($sformatf("counter 16 is %0d, expected %0d", values[n], expected_drops));
      end else if (values[n] !== model.counter[n])
        fail($sformatf("counter %0d is %0d, expected %0d", n, values[n], model.counter[n]));
    end
    note($sformatf("counters: dwords %0d/%0d frames %0d/%0d bad %0d/%0d cv %0d/%0d verdicts %0d/%0d drops %0d/%0d conn %0d rej %0d brk %0d disp %0d lost %0d fires %0d",
                   values[0], values[1], values[2], values[3], values[4], values[5], values[6], values[7],
                   values[8], values[9], values[10], values[11], values[12], values[13], values[14], values[15],
                   values[16], values[17]));
  endtask

  // with traffic running each counter lies between the model's count when
  // the command was written and its count once the answer is back
  task automatic check_counters_live();
    logic [31:0] earlier[COUNTERS];
    logic [31:0] values[COUNTERS];
    earlier = model.counter;
    snapshot(values);
    wait_core(12);
    for (int n = 0; n < COUNTERS; n++) begin
      if (n == 10 || n == 11 || n == 16)
        continue;
      if (values[n] < earlier[n] || values[n] > model.counter[n])
        fail($sformatf("live snapshot of counter %0d is %0d, outside %0d to %0d", n, values[n], earlier[n],
                       model.counter[n]));
    end
  endtask

  // traffic control

  // wait until everything pushed so far has left the east pins
  int settle_issued = 0;
  int settle_served = 0;

  task automatic settle();
    int ticket;
    settle_issued++;
    ticket = settle_issued;
    wait (settle_served >= ticket);
  endtask

  initial begin : settle_server
    longint  target[2];
    realtime deadline;
    forever begin
      wait (settle_issued > settle_served);
      deadline = $realtime + 60000;
      while ((source[0].words.size() > 0 || source[1].words.size() > 0) && $realtime < deadline)
        #10;
      for (int d = 0; d < 2; d++)
        target[d] = sent_number[d] + (bus_valid[d] ? 1 : 0);
      while ((delivered_number[0] < target[0] || delivered_number[1] < target[1]) && $realtime < deadline)
        #10;
      if ($realtime >= deadline)
        fail($sformatf("traffic did not drain: %0d/%0d words queued, pairs %0d/%0d delivered of %0d/%0d",
                       source[0].words.size(), source[1].words.size(), delivered_number[0],
                       delivered_number[1], target[0], target[1]));
      repeat (2) @(posedge clk_core_o);
      settle_served++;
    end
  end

  task automatic stop_traffic();
    settle();
    valid_permille = '{0, 0};
    settle();
    wait_core(4);
  endtask

  task automatic start_traffic(int permille = 1000);
    valid_permille = '{permille, permille};
  endtask

  task automatic wait_marks(int timeout_ns = 20000);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    while ((mark_expected[0] || mark_expected[1]) && $realtime < deadline)
      #10;
    if (mark_expected[0] || mark_expected[1])
      fail($sformatf("no marked pair after a flush (i %0b, t %0b)", mark_expected[0], mark_expected[1]));
  endtask

  function automatic void both_even();
    source[0].even();
    source[1].even();
  endfunction

  // With the rx clocks at the core's frequency and a pair every cycle, each direction
  // reaches the east pins a fixed number of cycles after its pins. We pad the stream
  // that would arrive first with idle pairs, so that the next dwords of both directions
  // meet the tracker in the same cycle, both in lane 0. Called between rx edges.
  task automatic line_up();
    longint arrival[2];
    @(posedge clk_core_o);
    #1;
    both_even();
    for (int d = 0; d < 2; d++)
      arrival[d] = sent_number[d] + (bus_valid[d] ? 1 : 0) + 1 + source[d].words.size() / 2 + arrival_offset[d];
    for (int d = 0; d < 2; d++)
      while (arrival[d] < arrival[1 - d]) begin
        source[d].idle(2);
        arrival[d]++;
      end
  endtask

  // the latest lane b of code_b came gap cycles after the latest lane a of code_a
  function automatic void expect_gap(int lane_a, logic [5:0] code_a, int lane_b, logic [5:0] code_b, int gap,
                                     string what);
    if (code_cycle[lane_b][code_b] - code_cycle[lane_a][code_a] != gap)
      fail($sformatf("%s: %s in lane %0d came in cycle %0d and %s in lane %0d in cycle %0d, not %0d later", what,
                     code_name(code_a), lane_a, code_cycle[lane_a][code_a], code_name(code_b), lane_b,
                     code_cycle[lane_b][code_b], gap));
  endfunction

  // trigger control

  logic [43:0] stage_value[MAX_STAGES];
  logic [43:0] stage_mask[MAX_STAGES];

  function automatic logic [43:0] code_field(logic [5:0] code);
    return 44'(code) << LANE_CODE_LSB;
  endfunction

  localparam logic [43:0] CODE_MASK = 44'h3F << 36;
  localparam logic [43:0] VIOL_MASK = 44'h1 << 43;

  task automatic set_stage(int k, logic [43:0] value, logic [43:0] mask);
    logic [11:0] base;
    base = REG_TRIG_BASE + 12'(16 * k);
    reg_write(base, value[31:0]);
    reg_write(base + 4, {20'h0, value[43:32]});
    reg_write(base + 8, mask[31:0]);
    reg_write(base + 12, {20'h0, mask[43:32]});
    stage_value[k] = value;
    stage_mask[k] = mask;
  endtask

  // The core arms some cycles after the write; the stream must not match
  // stage 0 meanwhile, so the model arms once STATUS shows it.
  task automatic arm(int last, bit rearm);
    reg_write(REG_TRIG_CTRL, {25'h0, 3'(last), 2'b00, rearm, 1'b1});
    poll(REG_STATUS, 1, 1);
    for (int k = 0; k < MAX_STAGES; k++) begin
      model.trigger.value[k] = stage_value[k];
      model.trigger.mask[k] = stage_mask[k];
    end
    model.trigger.last = last < stages ? last : stages - 1;
    model.trigger.rearm = rearm;
    model.trigger.arm();
  endtask

  task automatic arm_in_stream(int last, bit rearm);
    floating_value = stage_value;
    floating_mask = stage_mask;
    floating_last = last < stages ? last : stages - 1;
    floating_rearm = rearm;
    arm_floating = 1;
    reg_write(REG_TRIG_CTRL, {25'h0, 3'(last), 2'b00, rearm, 1'b1});
  endtask

  task automatic disarm();
    reg_write(REG_TRIG_CTRL, 32'h0);
    poll(REG_STATUS, 1, 0);
    model.trigger.armed = 0;
  endtask

  task automatic probe_stages();
    logic [31:0] data;
    bit          error;
    stages = 0;
    for (int k = 0; k < MAX_STAGES; k++) begin
      apb_access(0, REG_TRIG_BASE + 12'(16 * k), 0, data, error);
      if (error)
        break;
      stages++;
    end
    if (stages < 2)
      fail($sformatf("only %0d trigger stages answer", stages));
    for (int k = stages; k < MAX_STAGES; k++)
      expect_error(0, REG_TRIG_BASE + 12'(16 * k));
    note($sformatf("%0d trigger stages", stages));
  endtask

  // resets and clocks

  task automatic wait_rx_edge(int d);
    if (d)
      @(posedge rxclk_t);
    else
      @(posedge rxclk_i);
    #1;
  endtask

  // the pair chosen at the edge before the release is the first one sampled after it
  task automatic release_rx_reset(int d);
    force_valid[d] = 1;
    wait_rx_edge(d);
    if (d)
      rxrst_t_n = 1;
    else
      rxrst_i_n = 1;
    lost_since_rx_reset[d] = 0;
    flushes_since_rx_reset[d] = 0;
    in_flight_at_rst[d] = 0;
    watch_first[d] = 1;
    wait_rx_edge(d);
    force_valid[d] = 0;
  endtask

  // a pulse that starts and ends between two core edges
  task automatic short_rx_reset(int d);
    @(posedge clk_core_o);
    #2;
    disrupt(d);
    if (d)
      rxrst_t_n = 0;
    else
      rxrst_i_n = 0;
    #3;
    if (d)
      rxrst_t_n = 1;
    else
      rxrst_i_n = 1;
    lost_since_rx_reset[d] = 0;
    flushes_since_rx_reset[d] = 0;
    in_flight_at_rst[d] = 0;
  endtask

  task automatic reset_rx(int d, realtime length);
    disrupt(d);
    if (d)
      rxrst_t_n = 0;
    else
      rxrst_i_n = 0;
    #(length);
    release_rx_reset(d);
  endtask

  // rst_n flushes the core as well as the FIFOs, so every pair between the pins and the
  // east pins is lost, counted only if the write side dropped it first
  task automatic core_reset_begin();
    rst_n = 0;
    scoring = 0;
    for (int d = 0; d < 2; d++)
      in_flight_at_rst[d] += sent[d].size();
    disrupt(0);
    disrupt(1);
    model.reset_core();
    offset_known = 0;
    expected_drops = 0;
  endtask

  task automatic core_reset_end();
    if (cap_stream !== 0 || cap_trigger !== 0 || cap_flush !== 0)
      fail("east pins are not zero during rst_n");
    rst_n = 1;
    rst_release_cycle = core_cycle;
    scoring = 1;
  endtask

  // presetn ahead of rst_n, and each rx reset at a time of its own
  task automatic release_apb_first();
    fork
      begin
        #($urandom_range(100, 800));
        release_rx_reset(0);
      end
      begin
        #($urandom_range(100, 800));
        release_rx_reset(1);
      end
      begin
        #($urandom_range(100, 400));
        presetn = 1;
        #($urandom_range(0, 400));
        core_reset_end();
      end
    join
  endtask

  // The resets run powers up with the APB side released first, while the core clock
  // is still stopped.
  task automatic start_run();
    core_reset_begin();
    if (test_name == "resets")
      release_apb_first();
    else begin
      #(200 + $urandom_range(0, 40));
      core_reset_end();
      #($urandom_range(1, 30));
      release_rx_reset(0);
      #($urandom_range(1, 30));
      release_rx_reset(1);
      #($urandom_range(1, 30));
      presetn = 1;
    end
    wait_pclk(1);
    wait_ready();
    wait_marks();
  endtask

  task automatic set_rx_rate(int d, bit low);
    rx_half[d] = low ? 13.335 : 6.665;
  endtask

  task automatic check_core_period(bit low);
    realtime want;
    wait_core(3);
    want = low ? 2 * lo_half : 2 * hi_half;
    if (core_period < want - 0.01 || core_period > want + 0.01)
      fail($sformatf("core clock period %0.3f ns, expected %0.3f ns", core_period, want));
  endtask

  // switch the core clock after the link has changed rate
  task automatic switch_mode(bit low, bit check_period = 1);
    logic [31:0] data;
    realtime     lead[2];
    realtime     first;
    for (int d = 0; d < 2; d++)
      lead[d] = $urandom_range(0, 400);
    first = lead[0] > lead[1] ? lead[0] : lead[1];
    disrupt(0);
    disrupt(1);
    for (int step = 0; step <= 400; step += 10) begin
      for (int d = 0; d < 2; d++)
        if (first - lead[d] >= step && first - lead[d] < step + 10)
          set_rx_rate(d, low);
      #10;
    end
    reg_write(REG_MODE, {31'h0, low});
    for (int n = 0; n < 1000; n++) begin
      reg_read(REG_MODE, data);
      if (!data[9])
        break;
    end
    if (data[9] || data[8] != low || data[0] != low)
      fail($sformatf("MODE reads %03h after a switch to %0d", data[9:0], low));
    wait_marks();
    if (check_period)
      check_core_period(low);
  endtask

  // SAS dialogs

  task automatic send_open(int opener, logic [63:0] opener_address, logic [63:0] other_address,
                           bit bad_crc = 0);
    source[opener].idle($urandom_range(1, 4));
    source[opener].open_frame(other_address, opener_address, OPEN_SSP_BYTE0, bad_crc);
    both_even();
    settle();
  endtask

  task automatic send_prim(int d, logic [31:0] value, int count = 1, int lane = -1);
    if (lane >= 0)
      source[d].to_lane(lane);
    source[d].prim(value, count);
    both_even();
    settle();
  endtask

  // one pair with no others around it, while traffic is stopped
  task automatic lone_pair(int d, logic [31:0] first, logic [31:0] second);
    source[d].prim(first);
    source[d].prim(second);
    force_valid[d] = 1;
    while (source[d].words.size() > 0)
      wait_rx_edge(d);
    force_valid[d] = 0;
    settle();
  endtask

  task automatic connect(int opener, logic [63:0] opener_address, logic [63:0] other_address);
    send_open(opener, opener_address, other_address);
    send_prim(1 - opener, PRIM_OPEN_ACCEPT);
  endtask

  task automatic close_connection();
    source[0].prim(PRIM_DONE);
    source[1].prim(PRIM_DONE);
    both_even();
    settle();
    source[0].prim(PRIM_CLOSE_NORMAL);
    source[1].prim(PRIM_CLOSE_CLEAR);
    both_even();
    settle();
  endtask

  // reach IDLE through a connection that closes normally
  task automatic go_idle();
    connect(0, random_address(), random_address());
    close_connection();
  endtask

  // command, read data and response, with a NAK on one data frame when asked;
  // frames are 6 dwords or longer, which keeps the NAK records exact
  task automatic ssp_exchange(int initiator, int data_frames, bit with_nak);
    int target;
    int bad_frame;
    target = 1 - initiator;
    bad_frame = with_nak ? $urandom_range(0, data_frames - 1) : -1;
    source[target].prim(PRIM_RRDY, 2);
    source[initiator].prim(PRIM_RRDY, data_frames + 2);
    both_even();
    settle();
    source[initiator].ssp_frame(FRAME_COMMAND, 7);
    both_even();
    settle();
    send_prim(target, PRIM_ACK);
    for (int n = 0; n < data_frames; n++) begin
      source[target].ssp_frame(FRAME_DATA, $urandom_range(3, 12), n == bad_frame,
                               $urandom_range(0, 3) == 0 ? 1 : -1);
      source[target].idle($urandom_range(0, 3));
    end
    both_even();
    settle();
    for (int n = 0; n < data_frames; n++)
      source[initiator].prim(n == bad_frame ? PRIM_NAK : PRIM_ACK);
    both_even();
    settle();
    source[target].ssp_frame(FRAME_RESPONSE, 7);
    both_even();
    settle();
    send_prim(initiator, PRIM_ACK);
  endtask

  task automatic sas_connection(int opener, bit with_nak, int data_frames = 2);
    logic [63:0] here;
    logic [63:0] there;
    here = random_address();
    there = random_address();
    connect(opener, here, there);
    ssp_exchange(opener, data_frames, with_nak);
    close_connection();
  endtask

  // tests

  // rates are taken between delivery instants, so the window's edges add nothing
  realtime measure_start[2];
  longint  measure_pairs[2];

  task automatic measure_begin();
    measure_start = delivered_at;
    measure_pairs = delivered;
  endtask

  function automatic real measure_rate();
    real rate;
    real slowest;
    slowest = 1.0e9;
    for (int d = 0; d < 2; d++) begin
      rate = 2.0 * real'(delivered[d] - measure_pairs[d]) / (delivered_at[d] - measure_start[d]) * 1000.0;
      if (rate < slowest)
        slowest = rate;
    end
    return slowest;
  endfunction

  // sustained SAS traffic both ways, trigger firing, events popped, snapshots
  task automatic test_workload();
    bit          got;
    logic [31:0] data;
    int          connections;
    source[0].cv_permille = 3;
    source[1].cv_permille = 3;
    source[0].align_permille = 20;
    source[1].align_permille = 20;
    reg_write(REG_CTRL, 32'h2);
    set_stage(0, code_field(CODE_OPEN_ACCEPT), CODE_MASK);
    set_stage(1, code_field(CODE_EOF_GOOD), CODE_MASK);
    arm(1, 1);
    measure_begin();
    connections = 0;
    fork
      begin
        for (int n = 0; n < 8; n++) begin
          sas_connection($urandom_range(0, 3) == 0, n % 3 == 1, $urandom_range(1, 3));
          connections++;
        end
        run_done = 1;
      end
      begin
        int round;
        round = 0;
        while (!run_done) begin
          reg_read(REG_STATUS, data);
          if (data[3])
            pop_event(got);
          if (round % 12 == 5)
            check_counters_live();
          round++;
        end
      end
    join
    print_figure("link_mdwords_per_s", measure_rate());
    stop_traffic();
    pop_all();
    check_counters_quiet();
    if (model.trigger.fires == 0)
      fail("the trigger never fired");
    note($sformatf("%0d connections, %0d fires, %0d records popped", connections, model.trigger.fires, popped));
  endtask

  // both rx clocks at the core clock's frequency, a pair every cycle
  task automatic test_throughput();
    measure_begin();
    for (int n = 0; n < 6; n++)
      sas_connection(n % 2, n == 3, 3);
    print_figure("mdwords_per_s", measure_rate());
    if (lost[0] + lost[1] != 0 && marks[0] + marks[1] > 2)
      fail("dwords were lost");
    stop_traffic();
    pop_all();
    check_counters_quiet();
  endtask

  // 50 switches each way at random phase, with traffic running
  task automatic test_switch();
    int switches;
    switches = 0;
    fork
      begin
        for (int n = 0; n < 100; n++) begin
          #($urandom_range(100, 700));
          switch_mode(n % 2 == 0);
          switches++;
        end
        run_done = 1;
      end
      begin
        while (!run_done) begin
          source[0].idle($urandom_range(2, 20));
          if ($urandom_range(0, 2) == 0)
            source[0].ssp_frame(FRAME_DATA, $urandom_range(2, 16));
          source[1].idle($urandom_range(2, 20));
          source[1].prim(PRIM_RRDY);
          both_even();
          #($urandom_range(100, 400));
        end
      end
    join
    note($sformatf("%0d switches, marks %0d/%0d, lost %0d/%0d", switches, marks[0], marks[1], lost[0], lost[1]));
    if (marks[0] != 101 || marks[1] != 101)
      fail($sformatf("expected 101 marked pairs per direction, saw %0d and %0d", marks[0], marks[1]));
    stop_traffic();
    check_counters_quiet();
  endtask

  task automatic background_traffic();
    while (!run_done) begin
      sas_connection($urandom_range(0, 1), 0, $urandom_range(1, 2));
      source[0].idle($urandom_range(4, 40));
      source[1].idle($urandom_range(4, 40));
      both_even();
    end
  endtask

  // COUNTER_n, EVENT_LO, EVENT_HI and POP read 0 from the resets up to the next SNAP and POP
  task automatic check_answers_clear(string after);
    logic [31:0] data;
    int          nonzero;
    nonzero = 0;
    for (int n = 0; n < COUNTERS; n++) begin
      reg_read(REG_COUNTER + 12'(4 * n), data);
      if (data !== 0) begin
        nonzero++;
        if (nonzero == 1)
          fail($sformatf("COUNTER_%0d reads %08h after %s, expected 0", n, data, after));
      end
    end
    if (nonzero > 1)
      fail($sformatf("%0d of %0d counters read nonzero after %s", nonzero, COUNTERS, after));
    reg_read(REG_EVENT_LO, data);
    if (data !== 0)
      fail($sformatf("EVENT_LO reads %08h after %s, expected 0", data, after));
    reg_read(REG_EVENT_HI, data);
    if (data !== 0)
      fail($sformatf("EVENT_HI reads %08h after %s, expected 0", data, after));
    reg_read(REG_POP, data);
    if (data !== 0)
      fail($sformatf("POP reads %08h after %s, expected 0", data, after));
  endtask

  // CRC records, then one POP that returns a record and one SNAP with the traffic stopped
  task automatic pop_and_snap(string after);
    bit          got;
    logic [31:0] data;
    for (int n = 0; n < 4; n++) begin
      source[n % 2].ssp_frame(8'($urandom()), $urandom_range(1, 5), 1);
      source[n % 2].idle($urandom_range(0, 3));
    end
    both_even();
    settle();
    pop_event(got);
    reg_read(REG_POP, data);
    if (!got || data !== 32'h2)
      fail($sformatf("POP reads %08h after the first pop since %s, expected 2", data, after));
    stop_traffic();
    check_counters_quiet();
    reg_read(REG_COUNTER, data);
    if (data == 0)
      fail($sformatf("COUNTER_0 reads 0 after the first SNAP since %s", after));
  endtask

  // The core's snapshot and popped record take no reset, and neither do the sources of
  // their crossings. After one SNAP and one POP since the last reset each request is
  // high, so a destination that takes it again after the resets shows the old word.
  task automatic answers_after_resets();
    // power-up, presetn released first
    check_answers_clear("power-up");
    pop_and_snap("power-up");

    // presetn inside rst_n
    start_traffic();
    #($urandom_range(100, 400));
    core_reset_begin();
    #($urandom_range(100, 300));
    presetn = 0;
    #($urandom_range(100, 400));
    presetn = 1;
    #($urandom_range(0, 400));
    core_reset_end();
    wait_pclk(1);
    wait_ready();
    check_answers_clear("presetn inside rst_n");
    wait_marks();
    check_answers_clear("presetn inside rst_n and the flush marks");
    pop_and_snap("presetn inside rst_n");

    // All four resets with the clocks running, presetn released first, once with the
    // traffic starting as they fall and once with it running into them. The pairs in
    // flight when the resets fall are lost and never counted, since the rx resets clear
    // the drop counts.
    #($urandom_range(100, 400));
    core_reset_begin();
    presetn = 0;
    rxrst_i_n = 0;
    rxrst_t_n = 0;
    start_traffic();
    release_apb_first();
    wait_pclk(1);
    wait_ready();
    check_answers_clear("all four resets");
    wait_marks();
    check_answers_clear("all four resets and the flush marks");
    pop_and_snap("all four resets");

    // in traffic
    start_traffic();
    #($urandom_range(100, 600));
    core_reset_begin();
    presetn = 0;
    rxrst_i_n = 0;
    rxrst_t_n = 0;
    release_apb_first();
    wait_pclk(1);
    wait_ready();
    check_answers_clear("all four resets in traffic");
    wait_marks();
    check_answers_clear("all four resets in traffic and the flush marks");
    pop_and_snap("all four resets in traffic");
    start_traffic();
  endtask

  // each reset alone in mid-traffic
  task automatic test_resets();
    logic [31:0] data;
    bit          error;
    answers_after_resets();
    set_stage(0, code_field(CODE_BREAK), CODE_MASK);
    arm(0, 1);
    reg_write(REG_CTRL, 32'h2);
    fork
      background_traffic();
      begin
        // presetn in func_hi, then in func_lo
        for (int low = 0; low < 2; low++) begin
          if (low)
            switch_mode(1);
          #($urandom_range(200, 900));
          presetn = 0;
          wait_pclk(3);
          if (apb_pready !== 1'b0)
            fail("apb_pready is high during presetn");
          #($urandom_range(50, 150));
          @(posedge pclk);
          #1;
          presetn = 1;
          apb_free_at = $realtime;
          first_after_reset_access = 1;
          apb_access(1, REG_CTRL, 32'h2, data, error);
          if (error)
            fail("first write after presetn ended with pslverr");
          reg_read(REG_CTRL, data);
          if (data !== 32'h2)
            fail($sformatf("CTRL reads %08h after presetn and a write of 2", data));
          poll(REG_STATUS, 1, 0);
          model.trigger.armed = 0;
          reg_read(REG_MODE, data);
          if (data[8] != low)
            fail($sformatf("presetn changed the mode: MODE reads %03h", data[9:0]));
          check_core_period(low);
        end
        set_stage(0, code_field(CODE_BREAK), CODE_MASK);
        arm(0, 1);

        // rxrst of each direction alone, mid-connection
        for (int d = 1; d >= 0; d--) begin
          for (int n = 0; n < 4000 && model.tracker.state != LINK_CONNECTED; n++)
            #10;
          #($urandom_range(0, 300));
          reset_rx(d, $urandom_range(40, 200));
          wait_marks();
          if (last_mark_number[d] != first_after_reset[d])
            fail($sformatf("direction %0d marked pair %0d, but the first pair after rxrst was %0d", d,
                           last_mark_number[d], first_after_reset[d]));
        end

        // rst_n alone, in func_lo, then func_lo again
        reg_write(REG_CTRL, 32'h2);
        #($urandom_range(200, 900));
        core_reset_begin();
        #($urandom_range(60, 200));
        expect_error(0, REG_CTRL);
        @(posedge pclk);
        #1;
        core_reset_end();
        apb_free_at = $realtime;
        first_after_reset_access = 1;
        apb_access(0, REG_STATUS, 0, data, error);
        if (!error)
          fail("access in the first cycle after rst_n was served");
        wait_ready();
        wait_marks();
        check_core_period(0);
        reg_read(REG_MODE, data);
        if (data[8] != 0)
          fail($sformatf("MODE reads %03h after rst_n", data[9:0]));
        reg_read(REG_CTRL, data);
        if (data !== 32'h2)
          fail("CTRL lost its value in rst_n");
        switch_mode(1);
        #($urandom_range(200, 900));
        switch_mode(0);
        run_done = 1;
      end
    join
    stop_traffic();
    pop_all();
    check_counters_quiet();
  endtask

  // SATA handshake, CONT, seeds
  task automatic sata_transfer(int sender, bit bad_crc, int hold_after = -1);
    int receiver;
    receiver = 1 - sender;
    source[sender].held(PRIM_X_RDY, $urandom_range(1, 6));
    both_even();
    settle();
    source[receiver].held(PRIM_R_RDY, $urandom_range(1, 6));
    both_even();
    settle();
    source[sender].sata_frame($urandom_range(2, 12), bad_crc, hold_after);
    source[sender].held(PRIM_WTRM, $urandom_range(1, 6));
    source[receiver].held(PRIM_R_IP, $urandom_range(1, 6));
    both_even();
    settle();
    source[receiver].held(bad_crc ? PRIM_R_ERR : PRIM_R_OK, $urandom_range(1, 6));
    both_even();
    settle();
    source[sender].held(PRIM_SYNC, $urandom_range(1, 6));
    both_even();
    settle();
    source[receiver].held(PRIM_SYNC, $urandom_range(1, 6));
    both_even();
    settle();
  endtask

  // CTRL.sata, irq_en kept set
  task automatic sata_mode(bit on);
    reg_write(REG_CTRL, {30'h0, 1'b1, on});
    wait_core(200);
    model.sata = on;
    source[0].sata = on;
    source[1].sata = on;
  endtask

  task automatic test_sata();
    int handshakes;
    sata_mode(1);

    // UNSYNC: no verdict until X_RDY or SYNC
    send_prim(0, PRIM_R_OK, 1, 0);
    send_prim(1, PRIM_R_ERR, 1, 1);
    source[0].held(PRIM_SYNC, 4);
    source[1].held(PRIM_SYNC, 4);
    both_even();
    settle();

    // transfers both ways
    sata_transfer(0, 0);
    sata_transfer(1, 0, 1);
    sata_transfer(0, 1, 2);
    sata_transfer(1, 0);

    // ALIGN(1) to ALIGN(3) are unknown in SATA and can be held; ALIGN and BAD_K
    // inside fill neither end it nor are held
    source[0].prim(PRIM_ALIGN1, 2);
    source[0].prim(PRIM_CONT);
    source[0].push(random_word());
    source[0].prim(PRIM_ALIGN2);
    source[0].prim(PRIM_ALIGN3);
    source[1].held(PRIM_SYNC, 2);
    source[1].prim(PRIM_ALIGN0);
    source[1].push(random_word());
    source[1].push(random_word(), 4'b0100);
    source[1].push(random_word());
    source[1].prim(PRIM_CONT);
    source[1].push(random_word());
    both_even();
    settle();
    source[0].held(PRIM_SYNC, 3);
    source[1].held(PRIM_SYNC, 3);
    both_even();
    settle();

    // fill after EOF repeats EOF_GOOD
    source[0].held(PRIM_X_RDY, 2);
    both_even();
    settle();
    source[1].held(PRIM_R_RDY, 2);
    both_even();
    settle();
    source[0].sata_frame(4);
    source[0].prim(PRIM_CONT);
    source[0].push(random_word());
    source[0].push(random_word());
    source[0].held(PRIM_WTRM, 2);
    both_even();
    settle();
    source[1].held(PRIM_R_OK, 2);
    source[0].held(PRIM_SYNC, 2);
    both_even();
    settle();
    source[1].held(PRIM_SYNC, 2);
    both_even();
    settle();

    // handshake violations in each lane
    for (int lane = 0; lane < 4; lane++) begin
      source[lane / 2].to_lane(lane % 2);
      source[lane / 2].sata_frame(3);
      both_even();
      settle();
      source[1 - lane / 2].to_lane(lane % 2);
      source[1 - lane / 2].prim(PRIM_R_OK);
      source[1 - lane / 2].prim(PRIM_SYNC, 2);
      both_even();
      settle();
      source[lane / 2].prim(PRIM_SYNC, 2);
      both_even();
      settle();
      source[lane / 2].to_lane(lane % 2);
      source[lane / 2].prim(PRIM_R_OK);
      both_even();
      settle();
    end

    // CONT after a flush holds nothing
    reset_rx(0, 100);
    source[0].prim(PRIM_CONT);
    source[0].idle(6);
    source[0].prim(PRIM_ALIGN0);
    both_even();
    settle();
    wait_marks();
    source[0].held(PRIM_SYNC, 3);
    both_even();
    settle();
    sata_transfer(0, 0);

    // a SAS-seeded frame is a bad frame in SATA mode
    source[0].sata = 0;
    source[0].held(PRIM_X_RDY, 2);
    both_even();
    settle();
    source[1].held(PRIM_R_RDY, 2);
    both_even();
    settle();
    source[0].frame(PRIM_SATA_SOF, PRIM_SATA_EOF, '{32'h0000_0027, 32'h1234_5678});
    source[0].sata = 1;
    source[0].held(PRIM_WTRM, 2);
    both_even();
    settle();
    source[1].held(PRIM_R_ERR, 2);
    source[0].held(PRIM_SYNC, 2);
    both_even();
    settle();

    // A flush of t keeps the previous code of both directions, so an R_OK repeated
    // across it is no violation: first from i, with t's marked pair ending UNSYNC, then
    // from t, with i's SYNC ending it. The pair after t's marked one is ALIGN too.
    stop_traffic();
    for (int repeater = 0; repeater < 2; repeater++) begin
      lone_pair(repeater, PRIM_SYNC, PRIM_SYNC);
      if (repeater == 0)
        lone_pair(1, PRIM_SYNC, PRIM_SYNC);
      lone_pair(repeater, PRIM_R_OK, PRIM_R_OK);
      source[1].prim(PRIM_ALIGN0);
      source[1].prim(repeater == 0 ? PRIM_SYNC : PRIM_ALIGN0);
      source[1].prim(PRIM_ALIGN0, 2);
      reset_rx(1, 100);
      wait_marks();
      if (repeater == 1)
        lone_pair(0, PRIM_SYNC, PRIM_SYNC);
      lone_pair(repeater, PRIM_R_OK, PRIM_ALIGN0);
      if (model.tracker.state == LINK_UNSYNC)
        fail("the R_OK repeated across a flush was taken in UNSYNC");
    end

    // An R_OK of i after SATA, SAS and SATA again repeats i's last R_OK from before the
    // switches. In SAS, i's NOTIFY pair is marked, so it would replace the previous code
    // if SAS lanes or marks did. t's SYNC ends UNSYNC, and an R_ERR then is no repeat.
    lone_pair(0, PRIM_SYNC, PRIM_SYNC);
    lone_pair(0, PRIM_R_OK, PRIM_R_OK);
    sata_mode(0);
    source[0].prim(PRIM_NOTIFY, 2);
    reset_rx(0, 100);
    wait_marks();
    sata_mode(1);
    lone_pair(1, PRIM_SYNC, PRIM_SYNC);
    handshakes = model.verdict_count[EVENT_HANDSHAKE];
    lone_pair(0, PRIM_R_OK, PRIM_ALIGN0);
    if (model.tracker.state == LINK_UNSYNC || model.verdict_count[EVENT_HANDSHAKE] != handshakes)
      fail("the model takes the R_OK repeated across SATA, SAS and SATA in UNSYNC or with a verdict");
    lone_pair(0, PRIM_R_ERR, PRIM_ALIGN0);
    if (model.verdict_count[EVENT_HANDSHAKE] != handshakes + 1)
      fail("the model gives no verdict to an R_ERR after SATA, SAS and SATA");

    // back to SAS; the flush clears the link state
    stop_traffic();
    sata_mode(0);
    start_traffic();
    reset_rx(0, 60);
    reset_rx(1, 60);
    wait_marks();
    sas_connection(0, 1, 2);
    stop_traffic();
    pop_all();
    check_counters_quiet();
    if (model.verdict_count[EVENT_HANDSHAKE] < 8)
      fail($sformatf("only %0d handshake verdicts", model.verdict_count[EVENT_HANDSHAKE]));
  endtask

  // back to a known IDLE, so that one deviation does not carry into the next rows
  task automatic resync();
    reset_rx(1, 60);
    wait_marks();
    go_idle();
  endtask

  // every SAS rule row, with verdicts in each lane
  task automatic test_tracker();
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;
    a = random_address();
    b = random_address();
    c = random_address();

    // UNSYNC after reset gives no verdicts, and BREAK or HARD_RESET keep it
    send_prim(0, PRIM_ACK);
    send_prim(1, PRIM_CLOSE_NORMAL);
    send_prim(0, PRIM_OPEN_ACCEPT);
    send_prim(1, PRIM_BREAK);
    send_prim(0, PRIM_ACK);
    reset_rx(0, 60);
    wait_marks();
    send_prim(1, PRIM_RRDY);
    send_prim(0, PRIM_HARD_RESET);
    send_prim(1, PRIM_RRDY);

    // IDLE: UNEXPECTED in each lane
    resync();
    source[0].prim(PRIM_ACK);
    source[0].prim(PRIM_NAK);
    source[1].prim(PRIM_RRDY);
    source[1].prim(PRIM_DONE);
    both_even();
    settle();
    source[0].prim(PRIM_CLOSE_NORMAL);
    source[0].prim(PRIM_CREDIT_BLOCKED);
    source[1].prim(PRIM_OPEN_ACCEPT);
    source[1].prim(PRIM_OPEN_REJECT);
    both_even();
    settle();
    source[0].ssp_frame(FRAME_DATA, 2);
    both_even();
    settle();

    // address frames that are not OPENs change nothing
    source[1].identify_frame();
    both_even();
    settle();
    send_open(0, a, b, 1);
    send_prim(1, PRIM_OPEN_ACCEPT);

    // OPENING: UNEXPECTED, then reject
    send_open(0, a, b);
    send_prim(0, PRIM_OPEN_ACCEPT, 1, 1);
    send_prim(1, PRIM_RRDY, 1, 0);
    source[1].to_lane(1);
    source[1].ssp_frame(FRAME_DATA, 2);
    both_even();
    settle();
    send_prim(1, PRIM_OPEN_REJECT);
    send_prim(1, PRIM_OPEN_REJECT);

    // OPENING: a second OPEN from the opener is SEQUENCE
    resync();
    send_open(0, a, b);
    send_open(0, a, b);
    send_prim(1, PRIM_OPEN_REJECT);

    // crossing OPENs: OPENING by both, where either side may answer
    send_open(0, a, b);
    send_open(1, b, a);
    send_open(0, a, b);
    send_prim(1, PRIM_RRDY);
    send_prim(0, PRIM_OPEN_ACCEPT);
    send_prim(1, PRIM_OPEN_ACCEPT);
    close_connection();
    send_open(1, b, a);
    send_open(0, a, b);
    send_prim(1, PRIM_OPEN_ACCEPT);
    close_connection();
    send_open(1, b, a);
    send_open(0, a, b);
    send_prim(0, PRIM_OPEN_REJECT, 1, 1);
    send_open(0, a, b);
    send_open(1, b, a);
    send_prim(1, PRIM_OPEN_REJECT, 1, 0);
    send_prim(0, PRIM_OPEN_REJECT);

    // Two rejects in one cycle count once. i rejects t's OPEN inside its own
    // OPEN frame, and a run of rejects from t spans the cycle of its EOAF.
    send_open(1, b, a);
    source[0].to_lane(1);
    source[0].open_frame(b, a, OPEN_SSP_BYTE0, 0, 7, -1, 16'h0012, PRIM_OPEN_REJECT);
    source[1].idle(8);
    source[1].prim(PRIM_OPEN_REJECT, 6);
    both_even();
    settle();
    send_prim(1, PRIM_OPEN_REJECT);

    // connected by t
    resync();
    connect(1, c, a);
    send_open(1, c, a);
    send_prim(0, PRIM_OPEN_ACCEPT, 1, 0);

    // credit underflow in each lane
    for (int lane = 0; lane < 4; lane++) begin
      source[lane / 2].to_lane(lane % 2);
      source[lane / 2].ssp_frame(FRAME_DATA, 3);
      both_even();
      settle();
    end
    source[0].prim(PRIM_ACK, 2);
    source[1].prim(PRIM_ACK, 2);
    both_even();
    settle();

    // unpaired ACK and NAK in each lane
    source[0].prim(PRIM_ACK);
    source[0].prim(PRIM_NAK);
    both_even();
    settle();
    source[1].prim(PRIM_NAK);
    source[1].prim(PRIM_ACK);
    both_even();
    settle();

    // interlock breach at SOF, in each lane
    for (int lane = 0; lane < 4; lane++) begin
      int d;
      d = lane / 2;
      source[1 - d].prim(PRIM_RRDY, 3);
      both_even();
      settle();
      source[d].ssp_frame(FRAME_COMMAND, 4);
      source[d].to_lane(lane % 2);
      source[d].ssp_frame(FRAME_DATA, 4);
      both_even();
      settle();
      send_prim(1 - d, PRIM_ACK, 2);
    end

    // interlock breach at the first data dword only
    source[1].prim(PRIM_RRDY, 3);
    both_even();
    settle();
    source[0].ssp_frame(FRAME_DATA, 4);
    source[0].ssp_frame(FRAME_XFER_RDY, 4);
    both_even();
    settle();
    send_prim(1, PRIM_ACK, 1);
    send_prim(1, PRIM_NAK, 1);

    // a frame with no data dword is interlocked, and NAKed with frame type 0
    source[1].prim(PRIM_RRDY, 3);
    both_even();
    settle();
    source[0].prim(PRIM_SAS_SOF);
    source[0].prim(PRIM_SAS_EOF);
    source[0].idle(4);
    source[0].ssp_frame(FRAME_DATA, 4);
    both_even();
    settle();
    send_prim(1, PRIM_NAK);
    send_prim(1, PRIM_ACK);

    // the interlock rule leaves address frames alone
    source[0].ssp_frame(FRAME_COMMAND, 4);
    source[0].identify_frame();
    both_even();
    settle();
    send_prim(1, PRIM_ACK);

    // SOF after DONE, CLOSE without DONE
    source[1].prim(PRIM_RRDY, 2);
    both_even();
    settle();
    send_prim(0, PRIM_DONE);
    source[0].ssp_frame(FRAME_DATA, 2);
    both_even();
    settle();
    send_prim(1, PRIM_ACK);
    send_prim(1, PRIM_CLOSE_NORMAL, 1, 1);
    send_prim(0, PRIM_CLOSE_NORMAL);

    // HARD_RESET and BREAK end a connection in UNSYNC
    resync();
    connect(0, a, c);
    send_prim(1, PRIM_HARD_RESET);
    send_prim(0, PRIM_RRDY);
    resync();
    connect(0, b, c);
    send_prim(0, PRIM_BREAK);
    send_prim(1, PRIM_DONE);

    // an answer that crosses a BREAK is legal, and BREAK in UNSYNC is not counted
    send_open(0, a, b);
    send_prim(0, PRIM_BREAK);
    send_prim(1, PRIM_OPEN_ACCEPT);
    send_prim(1, PRIM_BREAK);
    send_prim(0, PRIM_OPEN_REJECT);
    go_idle();
    source[0].prim(PRIM_BREAK);
    source[1].prim(PRIM_BREAK);
    both_even();
    settle();
    send_open(1, c, a);
    send_prim(1, PRIM_HARD_RESET, 1, 1);
    send_prim(0, PRIM_OPEN_ACCEPT);

    // a flush in mid-connection leaves UNSYNC: no false verdicts after it
    resync();
    connect(0, a, b);
    source[1].prim(PRIM_RRDY, 3);
    both_even();
    settle();
    source[0].ssp_frame(FRAME_COMMAND, 5);
    both_even();
    settle();
    reset_rx(1, $urandom_range(40, 120));
    wait_marks();
    send_prim(1, PRIM_ACK);
    send_prim(1, PRIM_ACK);
    source[0].prim(PRIM_DONE);
    source[1].prim(PRIM_CLOSE_NORMAL);
    both_even();
    settle();
    source[0].ssp_frame(FRAME_DATA, 3);
    both_even();
    settle();
    send_prim(0, PRIM_OPEN_REJECT);
    send_prim(0, PRIM_RRDY);

    // An OPEN, a BREAK and the other direction's OPEN in one cycle. The second
    // OPEN is seen in UNSYNC and is not recorded; i answers it.
    for (int round = 0; round < 6; round++) begin
      go_idle();
      source[0].to_lane(1);
      source[0].open_frame(b, a);
      source[0].prim(PRIM_BREAK);
      source[1].idle(1 + round % 3);
      source[1].open_frame(a, b);
      both_even();
      settle();
      send_prim(0, PRIM_OPEN_ACCEPT);
      close_connection();
    end

    // a connection after it is checked again
    go_idle();
    sas_connection(0, 1, 2);
    stop_traffic();
    pop_all();
    check_counters_quiet();
    for (int t = EVENT_UNEXPECTED; t <= EVENT_SEQUENCE; t++)
      if (t != EVENT_OVERFLOW && model.verdict_count[t] == 0)
        fail($sformatf("the test produced no verdict of type %0d", t));
    for (int n = 0; n < 4; n++)
      if (model.lane_verdicts[n] < 3)
        fail($sformatf("only %0d verdicts in lane %0d", model.lane_verdicts[n], n));
  endtask

  // An OPEN seen in UNSYNC opens by both. After a flush t's OPEN may have
  // crossed a lost OPEN from i, so t's own accept is legal, and so is a
  // repeated OPEN from t. The RRDY shows that the state did leave UNSYNC.
  task automatic test_unsync_open();
    logic [63:0] a;
    logic [63:0] b;
    int          verdicts_before[16];
    int          connections_before;
    int          rejects_before;
    int          breaks_before;
    a = random_address();
    b = random_address();
    go_idle();
    verdicts_before = model.verdict_count;
    connections_before = model.tracker.connections;
    rejects_before = model.tracker.rejects;
    breaks_before = model.tracker.breaks;

    // t loses the crossing and accepts
    reset_rx(0, 60);
    wait_marks();
    send_open(1, b, a);
    send_prim(1, PRIM_OPEN_ACCEPT);
    send_prim(1, PRIM_RRDY);
    send_prim(0, PRIM_BREAK);

    // t repeats its OPEN, i rejects
    reset_rx(0, 60);
    wait_marks();
    send_open(1, b, a);
    send_open(1, b, a);
    send_prim(0, PRIM_RRDY);
    send_prim(0, PRIM_OPEN_REJECT);

    stop_traffic();
    pop_all();
    check_counters_quiet();

    // expected from the SAS rule table
    for (int t = 1; t < 16; t++) begin
      int want;
      want = verdicts_before[t] + (t == EVENT_UNEXPECTED ? 1 : 0);
      if (model.verdict_count[t] != want)
        fail($sformatf("%0d verdicts of type %0d, expected %0d", model.verdict_count[t], t, want));
    end
    if (model.tracker.connections != connections_before + 1 || model.tracker.rejects != rejects_before + 1
        || model.tracker.breaks != breaks_before + 1)
      fail($sformatf("connections %0d, rejects %0d, breaks %0d added, expected one each",
                     model.tracker.connections - connections_before, model.tracker.rejects - rejects_before,
                     model.tracker.breaks - breaks_before));
  endtask

  // One case of a retirement queued in i's ring. t's OPEN carries a BREAK before its
  // EOAF, i accepts and ends a frame right after, and t NAKs that frame in the same
  // cycle. The frame takes the slot of one abandoned at the BREAK, whose record was
  // written before, and the records of the frames abandoned after it (2 x behind EOFs)
  // still wait in the write queue, so the scanner must wait until the frame's own
  // record is written. The slot was never NAKed before, so a scanner that passed it
  // early would lose the NAK event. Pairs count from the lined-up start: the EOAF is in
  // pair 5, and the frame's EOF in i1 of pair 6 or in i0 of pair 7.
  task automatic queued_retirement(logic [63:0] a, logic [63:0] b, int behind, int push_lane, int nak_lane);
    int push_pair;
    push_pair = push_lane ? 6 : 7;
    source[0].prim(PRIM_SAS_EOF);
    both_even();
    settle();
    line_up();
    source[0].idle(12 - 2 * behind);
    source[0].prim(PRIM_SAS_EOF, 2 * behind);
    source[0].idle(1 - push_lane);
    source[0].prim(PRIM_OPEN_ACCEPT);
    source[0].prim(PRIM_SAS_EOF);
    source[1].idle(1);
    source[1].open_frame(a, b, OPEN_SSP_BYTE0, 0, 7, -1, 16'h0012, PRIM_BREAK);
    source[1].idle(2 * (push_pair - 6) + nak_lane - 2);
    source[1].prim(PRIM_NAK);
    both_even();
    settle();
    expect_gap(1 - push_lane, CODE_EOF_BAD, 3, CODE_EOAF_GOOD, 0, "queued retirement in i's ring");
    expect_gap(3, CODE_EOAF_GOOD, 1 - push_lane, CODE_OPEN_ACCEPT, 1, "queued retirement in i's ring");
    expect_gap(1 - push_lane, CODE_OPEN_ACCEPT, nak_lane, CODE_NAK, push_pair - 6, "queued retirement in i's ring");
  endtask

  // after a pop that found the queue empty: no NAK record of either ring is left
  function automatic void check_naks_out(string what);
    for (int n = SOURCE_NAK_I; n <= SOURCE_NAK_T; n++)
      if (model.async_events[n].size() > 0)
        fail($sformatf("%s: %0d NAK records of %s's ring did not come out, the first %s", what,
                       model.async_events[n].size(), n == SOURCE_NAK_I ? "i" : "t",
                       expected_text(model.async_events[n][0])));
  endfunction

  // 16 frames from i, each NAKed by t in a cycle from 3 to 7 cycles after the frame
  // starts, so the NAK meets the frame's EOF in the cycle before, with or after it
  task automatic nak_in_eof_cycle();
    send_prim(1, PRIM_RRDY, 16);
    for (int round = 0; round < 16; round++) begin
      source[0].ssp_frame(FRAME_DATA, 3);
      source[1].idle(3 + round % 5);
      source[1].prim(PRIM_NAK);
      both_even();
      settle();
      send_prim(1, PRIM_ACK, model.tracker.outstanding[0]);
    end
  endtask

  // Queued retirements, the record spacing limit, 256 and 257 outstanding frames,
  // saturating credit and ACK bursts. The rx clocks run at the core's frequency, so
  // the two streams can be lined up to the cycle.
  task automatic test_frames();
    logic [63:0] a;
    logic [63:0] b;
    a = random_address();
    b = random_address();
    go_idle();
    connect(0, a, b);

    // A NAK that retires a record still queued behind records of the connection
    // before, in i's ring, with the frame's EOF in either lane and the NAK in either
    // t lane of the same cycle.
    for (int behind = 1; behind <= 3; behind++)
      queued_retirement(a, b, behind, 1, 2);
    queued_retirement(a, b, 3, 1, 3);
    queued_retirement(a, b, 2, 0, 2);
    queued_retirement(a, b, 3, 0, 3);

    // The same in t's ring, where the NAK can only come a cycle after the frame. Seven
    // NAKed records keep the scanner reading, so the port alternates between reads and
    // writes (its turn starts from reset, since t's ring has seen no read yet), and the
    // frame's record still waits behind three others when the scanner reaches its slot.
    send_prim(0, PRIM_RRDY, 7);
    for (int n = 0; n < 7; n++)
      source[1].ssp_frame(FRAME_DATA, 3);
    both_even();
    settle();
    line_up();
    source[0].prim(PRIM_NAK, 7);
    source[0].open_frame(b, a, OPEN_SSP_BYTE0, 0, 7, -1, 16'h0012, PRIM_BREAK);
    source[0].prim(PRIM_NAK);
    source[1].idle(10);
    source[1].prim(PRIM_SAS_EOF, 6);
    source[1].prim(PRIM_OPEN_ACCEPT);
    source[1].prim(PRIM_SAS_EOF);
    both_even();
    settle();
    expect_gap(1, CODE_EOAF_GOOD, 3, CODE_EOF_BAD, 0, "queued retirement in t's ring");
    expect_gap(1, CODE_EOAF_GOOD, 2, CODE_OPEN_ACCEPT, 0, "queued retirement in t's ring");
    expect_gap(2, CODE_OPEN_ACCEPT, 0, CODE_NAK, 1, "queued retirement in t's ring");
    wait_core(40);
    pop_all();

    // EOFs exactly 3 cycles apart, every frame NAKed one or two cycles after its EOF,
    // so each record is written and read back within a few cycles: all exact.
    for (int lag = 1; lag <= 2; lag++) begin
      send_prim(1, PRIM_RRDY, 24);
      line_up();
      for (int n = 0; n < 24; n++)
        source[0].ssp_frame(FRAME_DATA, 3);
      source[1].idle(4 + 2 * lag);
      for (int n = 0; n < 24; n++) begin
        source[1].prim(PRIM_NAK);
        source[1].idle(5);
      end
      both_even();
      settle();
      wait_core(40);
      pop_all();
    end

    // EOFs 2 cycles apart, then two a cycle, each frame NAKed: records may be lost, and
    // the NAK events stay exact in number and order
    send_prim(1, PRIM_RRDY, 24);
    line_up();
    for (int n = 0; n < 24; n++)
      source[0].ssp_frame(FRAME_DATA, 1);
    source[0].prim(PRIM_SAS_EOF, 8);
    source[1].idle(6);
    for (int n = 0; n < 24; n++) begin
      source[1].prim(PRIM_NAK);
      source[1].idle(3);
    end
    source[1].prim(PRIM_NAK, 8);
    both_even();
    settle();
    wait_core(60);
    pop_all();
    send_prim(1, PRIM_RRDY, 200);
    for (int n = 0; n < 200; n++)
      source[0].ssp_frame(FRAME_DATA, 3);
    both_even();
    settle();
    send_prim(1, PRIM_RRDY, 57);
    for (int n = 0; n < 57; n++)
      source[0].ssp_frame(FRAME_DATA, 3);
    both_even();
    settle();

    // two retirements per cycle; NAKs near both ends and in the middle
    for (int n = 0; n < 257; n++)
      source[1].prim((n == 0 || n == 3 || n == 128 || n == 255) ? PRIM_NAK : PRIM_ACK);
    both_even();
    settle();
    wait_core(300);
    pop_all();

    // 256 RRDYs saturate at 255, so frame 256 finds no credit
    send_prim(1, PRIM_RRDY, 256);
    for (int n = 0; n < 257; n++)
      source[0].ssp_frame(FRAME_DATA, 3);
    both_even();
    settle();
    for (int n = 0; n < 256; n++)
      source[1].prim(n == 254 ? PRIM_NAK : PRIM_ACK);
    both_even();
    settle();

    // the other direction, bursts again
    send_prim(0, PRIM_RRDY, 40);
    for (int n = 0; n < 40; n++)
      source[1].ssp_frame(FRAME_DATA, $urandom_range(3, 5), n == 7);
    both_even();
    settle();
    for (int n = 0; n < 41; n++)
      source[0].prim(n == 7 ? PRIM_NAK : PRIM_ACK);
    both_even();
    settle();

    // NAKs a cycle or two behind their EOF, at shifting phases
    send_prim(0, PRIM_RRDY, 48);
    for (int round = 0; round < 6; round++) begin
      for (int n = 0; n < 8; n++)
        source[1].ssp_frame(FRAME_DATA, 3);
      source[0].idle(6 + round);
      for (int n = 0; n < 8; n++) begin
        source[0].prim(PRIM_NAK);
        source[0].idle(5);
      end
      both_even();
      settle();
      send_prim(0, PRIM_ACK, model.tracker.outstanding[1]);
    end

    // A NAK from t in the cycle of i's EOF retires a record that is still
    // queued for the memory, while the scanner waits on its slot. A NAK that lands
    // a cycle early is UNPAIRED. The second set of rounds comes 128 frames after the
    // first, so the slots of one set have bit 7 set, whatever slot the first starts at.
    nak_in_eof_cycle();
    send_prim(1, PRIM_RRDY, 112);
    for (int n = 0; n < 112; n++)
      source[0].ssp_frame(FRAME_DATA, 3);
    both_even();
    settle();
    send_prim(1, PRIM_ACK, model.tracker.outstanding[0]);
    nak_in_eof_cycle();
    wait_core(40);
    pop_all();
    check_naks_out("NAKs in the cycle of their frame's EOF");

    // Both directions NAK 24 frames two a cycle, lined up, so the two scanners
    // want the event slot in the same cycles and take turns at it: every NAK record
    // of both rings comes out, in order, each read within its bound.
    send_prim(0, PRIM_RRDY, 24);
    send_prim(1, PRIM_RRDY, 24);
    for (int n = 0; n < 24; n++) begin
      source[0].ssp_frame(FRAME_DATA, 3);
      source[1].ssp_frame(FRAME_DATA, 3);
    end
    both_even();
    settle();
    line_up();
    source[0].prim(PRIM_NAK, 24);
    source[1].prim(PRIM_NAK, 24);
    both_even();
    settle();
    wait_core(100);
    pop_all();
    check_naks_out("NAKs from both directions at once");

    // EOFs two a cycle outrun the record queue. Only ACKs retire them, since
    // a NAK record after such a run need not be exact.
    source[0].prim(PRIM_SAS_EOF, 12);
    both_even();
    settle();
    send_prim(1, PRIM_ACK, model.tracker.outstanding[0]);
    close_connection();
    wait_core(300);
    stop_traffic();
    pop_all();
    check_counters_quiet();
    if (model.verdict_count[EVENT_OVERFLOW] != 2 || model.verdict_count[EVENT_CREDIT] < 1
        || model.verdict_count[EVENT_UNPAIRED] < 2)
      fail("the frame test did not reach its verdicts");
  endtask

  // Upper bits of the first dword of a short OPEN frame that make it hash to
  // the given entry. The frame's CRC dword is one of its address dwords.
  function automatic logic [15:0] short_open_upper(logic [63:0] destination, int words, logic [8:0] index,
                                                   logic [11:0] avoid_tag);
    link_source  scratch;
    link_decoder decoder;
    decoded_t    lane;
    for (int upper = 0; upper < 65536; upper++) begin
      scratch = new();
      decoder = new();
      scratch.open_frame(destination, 0, OPEN_SSP_BYTE0, 0, words, -1, 16'(upper));
      foreach (scratch.words[n])
        lane = decoder.decode(scratch.words[n].data, scratch.words[n].k, 4'b0000, 0);
      if (lane.open && pair_index(lane.destination, lane.source) == index
          && pair_tag(lane.destination, lane.source) != avoid_tag)
        return 16'(upper);
    end
    fail("no short OPEN frame hashes to the entry");
    return 0;
  endfunction

  // connection table: collisions, displacement, bypass, reset
  task automatic test_table();
    logic [63:0] a[4];
    logic [63:0] b[4];
    logic [8:0]  index;
    logic [15:0] upper;
    int          gaps_before[8];
    a[0] = random_address();
    b[0] = random_address();
    index = pair_index(a[0], b[0]);
    for (int n = 1; n < 4; n++) begin
      do begin
        a[n] = random_address();
        b[n] = random_address();
      end while (pair_index(a[n], b[n]) != index || pair_tag(a[n], b[n]) == pair_tag(a[0], b[0])
                 || (n > 1 && pair_tag(a[n], b[n]) == pair_tag(a[1], b[1]))
                 || (n > 2 && pair_tag(a[n], b[n]) == pair_tag(a[2], b[2])));
    end
    note($sformatf("table entry %0d shared by tags %03h %03h %03h %03h", index, pair_tag(a[0], b[0]),
                   pair_tag(a[1], b[1]), pair_tag(a[2], b[2]), pair_tag(a[3], b[3])));

    // The rx clocks run at the core's frequency in this run. A few cycles without a
    // pair keep the decoders' idle cycles in the test, except where spacing counts.
    start_traffic(960);
    go_idle();

    // two connections of one pair, the second opened from the other side at once
    connect(0, a[0], b[0]);
    ssp_exchange(0, 1, 0);
    close_connection();
    connect(1, b[0], a[0]);
    ssp_exchange(1, 2, 0);
    close_connection();

    // displacement, reject, break while opening, hard reset
    connect(0, a[1], b[1]);
    ssp_exchange(0, 1, 1);
    close_connection();
    send_open(0, a[2], b[2]);
    send_prim(1, PRIM_OPEN_REJECT);
    send_open(1, b[0], a[0]);
    send_prim(0, PRIM_BREAK);
    connect(0, a[1], b[1]);
    send_prim(1, PRIM_HARD_RESET);

    // a flush ends a connection and writes it back
    connect(0, a[0], b[0]);
    ssp_exchange(0, 1, 0);
    reset_rx(0, 80);
    wait_marks();
    send_open(0, a[3], b[3]);
    send_prim(1, PRIM_OPEN_REJECT);

    // The OPEN right after a BREAK is followed but not recorded. It hashes to
    // the shared entry, so a table read would show as a DISPLACED record.
    upper = short_open_upper(0, 1, index, pair_tag(a[1], b[1]));
    source[0].idle(2);
    source[0].open_frame(b[1], a[1]);
    source[0].prim(PRIM_BREAK);
    source[0].open_frame(0, 0, OPEN_SSP_BYTE0, 0, 1, -1, upper);
    both_even();
    settle();
    send_prim(1, PRIM_OPEN_ACCEPT);
    ssp_exchange(0, 1, 0);
    close_connection();
    send_open(0, a[3], b[3]);
    send_prim(1, PRIM_OPEN_REJECT);
    if (model.tracker.unrecorded_opens == 0)
      fail("the OPEN after the BREAK came too late to be left out of the table");

    // The spacing limit at its boundary, with i's pairs arriving every cycle. An OPEN
    // 4 cycles after the recorded one is not recorded, and one 5 cycles after is. Both
    // hash to the shared entry with a tag that it does not hold, so a table read shows
    // as a DISPLACED record.
    gaps_before = model.tracker.open_gaps;
    start_traffic();
    upper = short_open_upper(0, 1, index, pair_tag(a[0], b[0]));
    source[0].to_lane(1);
    source[0].open_frame(b[0], a[0]);
    source[0].prim(PRIM_BREAK);
    source[0].idle(3);
    source[0].open_frame(0, 0, OPEN_SSP_BYTE0, 0, 1, -1, upper);
    both_even();
    settle();
    send_prim(1, PRIM_OPEN_ACCEPT);
    close_connection();
    source[0].to_lane(1);
    source[0].open_frame(b[0], a[0]);
    source[0].prim(PRIM_BREAK);
    source[0].open_frame(b[1], a[1]);
    both_even();
    settle();
    send_prim(1, PRIM_OPEN_ACCEPT);
    close_connection();
    if (model.tracker.open_gaps[4] - gaps_before[4] != 1 || model.tracker.open_gaps[5] - gaps_before[5] != 1)
      fail($sformatf("OPENs 4 and 5 cycles after a recorded one: %0d and %0d, expected one each",
                     model.tracker.open_gaps[4] - gaps_before[4], model.tracker.open_gaps[5] - gaps_before[5]));
    start_traffic(960);

    // a short OPEN hashes its missing dwords as zero, and an ALIGN inside is skipped
    upper = short_open_upper(b[2], 3, index, pair_tag(a[3], b[3]));
    source[0].idle(2);
    source[0].open_frame(b[2], 0, OPEN_SSP_BYTE0, 0, 3, -1, upper);
    both_even();
    settle();
    send_prim(1, PRIM_OPEN_ACCEPT);
    close_connection();
    source[0].idle(2);
    source[0].open_frame(b[0], a[0], OPEN_SSP_BYTE0, 0, 7, 1);
    both_even();
    settle();
    send_prim(1, PRIM_OPEN_ACCEPT);
    close_connection();

    // crossing OPENs write the entry back when a BREAK, a reject or a flush ends them
    send_open(0, a[2], b[2]);
    send_open(1, b[2], a[2]);
    send_prim(0, PRIM_BREAK);
    send_open(1, b[1], a[1]);
    send_open(0, a[1], b[1]);
    send_prim(0, PRIM_OPEN_REJECT);
    send_open(0, a[0], b[0]);
    send_open(1, b[0], a[0]);
    reset_rx(1, 60);
    wait_marks();

    // an OPEN 5 cycles after a BREAK or the second CLOSE sees what they wrote back
    connect(0, a[2], b[2]);
    ssp_exchange(0, 1, 0);
    source[0].prim(PRIM_BREAK);
    source[0].open_frame(b[2], a[2]);
    both_even();
    settle();
    send_prim(1, PRIM_OPEN_ACCEPT);
    ssp_exchange(0, 1, 0);
    source[0].prim(PRIM_DONE);
    source[1].prim(PRIM_DONE);
    both_even();
    settle();
    send_prim(1, PRIM_CLOSE_NORMAL);
    source[0].prim(PRIM_CLOSE_NORMAL);
    source[0].open_frame(b[2], a[2]);
    both_even();
    settle();
    send_prim(1, PRIM_OPEN_REJECT);
    send_open(0, a[3], b[3]);
    send_prim(1, PRIM_OPEN_REJECT);

    // An accept and a whole frame that arrive before the table read returns
    // still count for the entry, as the next DISPLACED record shows.
    for (int round = 0; round < 4; round++) begin
      source[0].idle(2);
      source[0].open_frame(b[0], a[0]);
      source[0].ssp_frame(FRAME_DATA, 1);
      source[1].idle(10 + round);
      source[1].prim(PRIM_OPEN_ACCEPT);
      source[1].prim(PRIM_RRDY);
      both_even();
      settle();
      send_prim(1, PRIM_ACK, model.tracker.outstanding[0]);
      close_connection();
      if (model.tracker.state != LINK_IDLE) begin
        send_prim(0, PRIM_BREAK);
        go_idle();
      end
      connect(0, a[1 + round % 3], b[1 + round % 3]);
      close_connection();
    end

    // connections that end in each lane, long after their read
    for (int lane = 0; lane < 4; lane++) begin
      connect(0, a[lane % 2], b[lane % 2]);
      ssp_exchange(0, 1, 0);
      send_prim(lane / 2, PRIM_BREAK, 1, lane % 2);
      go_idle();
    end
    connect(0, a[2], b[2]);
    close_connection();

    // Recorded short OPENs after a long address frame. The dwords they lack
    // hash as zero, not as the earlier frame's.
    for (int words = 1; words <= 2; words++) begin
      upper = short_open_upper(words == 1 ? 64'd0 : b[3], words, index, model.tracker.table_tag[index]);
      go_idle();
      source[0].identify_frame();
      source[0].idle(2);
      source[0].open_frame(words == 1 ? 64'd0 : b[3], 0, OPEN_SSP_BYTE0, 0, words, -1, upper);
      both_even();
      settle();
      send_prim(1, PRIM_OPEN_ACCEPT);
      close_connection();
    end

    // A table read holds the event slot. One side NAKs 200 frames of the other two a
    // cycle, the connection closes, and the next OPEN displaces the shared entry while
    // that ring's scanner is still reading NAK records: every NAK record and the
    // DISPLACED record come out, and the DISPLACED record comes out among the NAK
    // records, which shows that the table read came inside the scanner's reads. Once
    // for i's ring and once for t's.
    for (int ring = 0; ring < 2; ring++) begin
      int k;
      int naks_before;
      int source_index;
      source_index = ring ? SOURCE_NAK_T : SOURCE_NAK_I;
      pop_all();
      naks_before = popped_of[source_index];
      k = pair_tag(a[1], b[1]) != model.tracker.table_tag[index] ? 1 : 2;
      connect(0, a[k], b[k]);
      send_prim(1 - ring, PRIM_RRDY, 200);
      for (int n = 0; n < 200; n++)
        source[ring].ssp_frame(FRAME_DATA, 3);
      both_even();
      settle();
      send_prim(1 - ring, PRIM_NAK, 200);
      close_connection();
      send_open(0, a[3 - k], b[3 - k]);
      send_prim(1, PRIM_OPEN_REJECT);
      wait_core(200);
      pop_all();
      check_naks_out($sformatf("an OPEN's table read while %s's scanner reads NAK records", ring ? "t" : "i"));
      if (naks_before_displaced[source_index] <= naks_before
          || naks_before_displaced[source_index] >= naks_before + 200)
        fail($sformatf("the DISPLACED record came out after %0d of the 200 NAK records of %s's ring, not among them",
                       naks_before_displaced[source_index] - naks_before, ring ? "t" : "i"));
      else
        note($sformatf("the DISPLACED record came out after %0d of the 200 NAK records of %s's ring",
                       naks_before_displaced[source_index] - naks_before, ring ? "t" : "i"));
    end

    // other pairs land in their own entries and find them again
    for (int n = 0; n < 6; n++) begin
      logic [63:0] x;
      logic [63:0] y;
      x = random_address();
      y = random_address();
      connect(0, x, y);
      close_connection();
      connect(1, y, x);
      close_connection();
    end
    stop_traffic();
    pop_all();
    check_counters_quiet();
    if (model.tracker.displacements < 5)
      fail($sformatf("only %0d displacements", model.tracker.displacements));

    // after rst_n the table is empty: no false records
    start_traffic();
    core_reset_begin();
    #(100);
    core_reset_end();
    wait_ready();
    wait_marks();
    go_idle();
    connect(0, a[1], b[1]);
    close_connection();
    connect(0, a[3], b[3]);
    close_connection();
    stop_traffic();
    pop_all();
    check_counters_quiet();
  endtask

  // trigger: multi-stage advance, rearm, R1 lanes, arm after configuration
  task automatic test_trigger();
    int          last;
    logic [31:0] data;
    logic [63:0] a;
    logic [63:0] b;
    logic [31:0] harmless[4];
    int          earlier[4];
    int          above[2];
    harmless = '{PRIM_NOTIFY, PRIM_AIP, PRIM_BROADCAST, PRIM_ERROR};
    last = stages < 4 ? stages - 1 : 3;

    // several stages in one cycle, rearm
    for (int k = 0; k <= last; k++)
      set_stage(k, code_field(sas_code(harmless[k])), CODE_MASK);
    arm(last, 1);
    for (int n = 0; n < 24; n++) begin
      source[0].prim(harmless[0]);
      source[0].prim(harmless[1]);
      source[1].prim(harmless[2 % (last + 1)]);
      source[1].prim(harmless[3 % (last + 1)]);
      source[0].idle($urandom_range(0, 1) * 2);
    end
    both_even();
    settle();
    note($sformatf("trigger advanced up to %0d stages in one cycle", model.trigger.most_advances));
    if (model.trigger.most_advances < 2)
      fail("no cycle advanced more than one stage");

    // no rearm: fires once and disarms
    disarm();
    arm(1, 0);
    for (int n = 0; n < 6; n++)
      source[n % 2].prim(harmless[n % 2]);
    both_even();
    settle();
    wait_pclk(30);
    reg_read(REG_STATUS, data);
    if (data[1] || !data[2])
      fail($sformatf("STATUS reads %03h after a single fire", data[9:0]));

    // TRIG_CTRL.last above the top stage acts as the top stage and reads back as written
    for (int k = 0; k < stages; k++)
      set_stage(k, code_field(sas_code(harmless[k % 4])), CODE_MASK);
    above = '{stages, 7};
    foreach (above[n]) begin
      int written;
      int fires_before;
      written = above[n];
      fires_before = model.trigger.fires;
      disarm();
      arm(written, written == 7);
      reg_read(REG_TRIG_CTRL, data);
      if (data[6:4] != 3'(written))
        fail($sformatf("TRIG_CTRL.last reads %0d after writing %0d", data[6:4], written));
      for (int round = 0; round < 2; round++)
        for (int k = 0; k < stages; k++)
          source[0].prim(harmless[k % 4]);
      both_even();
      settle();
      if (model.trigger.fires - fires_before != (written == 7 ? 2 : 1))
        fail($sformatf("%0d fires with TRIG_CTRL.last at %0d", model.trigger.fires - fires_before, written));
    end
    disarm();

    // one stage, two fires in one cycle
    set_stage(0, code_field(CODE_NOTIFY), CODE_MASK);
    arm(0, 1);
    source[0].prim(PRIM_NOTIFY, 8);
    source[1].prim(PRIM_NOTIFY, 8);
    both_even();
    settle();
    disarm();

    // a repeated arm command starts again at stage 0
    set_stage(0, code_field(CODE_NOTIFY), CODE_MASK);
    set_stage(1, code_field(CODE_AIP), CODE_MASK);
    arm(1, 0);
    send_prim(0, PRIM_NOTIFY);
    reg_write(REG_TRIG_CTRL, {25'h0, 3'd1, 2'b00, 1'b0, 1'b1});
    wait_pclk(60);
    model.trigger.arm();
    send_prim(0, PRIM_AIP);
    send_prim(1, PRIM_NOTIFY);
    send_prim(1, PRIM_AIP);
    disarm();

    // An arm while armed that lands among ALIGN lanes. The old stage 0 has an empty mask,
    // so the lanes just before the arm match it whatever they hold, an empty lane too. The
    // first walk after the arm must use the new stage 0 (NOTIFY), and a fire of the old
    // walk just before it must not show as fired since the arm. The old stage 0 fires on
    // every lane from its own arm on, so that arm is placed by cap_trigger as well.
    for (int new_last = 1; new_last >= 0; new_last--) begin
      int fires_before;
      set_stage(0, 44'h0, 44'h0);
      set_stage(1, code_field(CODE_ERROR), CODE_MASK);
      arm_in_stream(0, 1);
      poll(REG_STATUS, 1, 1);
      wait_core(4);
      if (arm_floating) begin
        fail("an arm with an empty mask did not show on cap_trigger");
        arm_floating = 0;
      end
      source[0].prim(PRIM_ALIGN0, 800);
      source[1].prim(PRIM_ALIGN0, 800);
      #1000;
      set_stage(0, code_field(CODE_NOTIFY), CODE_MASK);
      arm_in_stream(new_last, 1);
      settle();
      if (arm_floating) begin
        fail("the arm while armed did not show on cap_trigger");
        arm_floating = 0;
      end
      fires_before = model.trigger.fires;
      send_prim(0, PRIM_ERROR);
      wait_pclk(30);
      reg_read(REG_STATUS, data);
      if (data[2])
        fail($sformatf("STATUS reads %03h with no fire since an arm while armed (last %0d)", data[9:0], new_last));
      if (new_last == 1) begin
        send_prim(0, PRIM_NOTIFY);
        send_prim(0, PRIM_ERROR);
        wait_pclk(30);
        reg_read(REG_STATUS, data);
        if (model.trigger.fires - fires_before != 1 || !data[2])
          fail($sformatf("NOTIFY then ERROR after an arm while armed: %0d fires, STATUS %03h",
                         model.trigger.fires - fires_before, data[9:0]));
      end
      disarm();
    end

    // R1: verdicts in each lane, flagged beside their dword
    a = random_address();
    b = random_address();
    set_stage(0, VIOL_MASK, VIOL_MASK);
    arm(0, 1);
    go_idle();
    connect(0, a, b);
    earlier = lane_fires;
    for (int lane = 0; lane < 4; lane++) begin
      source[lane / 2].to_lane(lane % 2);
      source[lane / 2].ssp_frame(FRAME_DATA, 2);
      both_even();
      settle();
    end
    for (int lane = 0; lane < 4; lane++) begin
      int d;
      d = lane / 2;
      source[1 - d].prim(PRIM_RRDY, 3);
      both_even();
      settle();
      source[d].ssp_frame(FRAME_COMMAND, 3);
      source[d].to_lane(lane % 2);
      source[d].ssp_frame(FRAME_DATA, 3);
      both_even();
      settle();
      send_prim(1 - d, PRIM_ACK, 3);
    end
    for (int n = 0; n < 4; n++)
      if (lane_fires[n] - earlier[n] < 2)
        fail($sformatf("lane %0d fired %0d times on verdicts", n, lane_fires[n] - earlier[n]));
    close_connection();
    disarm();

    // bad CRC in each lane
    set_stage(0, code_field(CODE_EOF_BAD), CODE_MASK);
    arm(0, 1);
    earlier = lane_fires;
    for (int lane = 0; lane < 4; lane++) begin
      source[lane / 2].ssp_frame(FRAME_DATA, (lane % 2) ? 3 : 2, 1);
      both_even();
      settle();
    end
    for (int n = 0; n < 4; n++)
      if (lane_fires[n] - earlier[n] < 1)
        fail($sformatf("lane %0d did not fire on a bad CRC", n));
    disarm();

    // arm written right after the configuration
    set_stage(0, code_field(CODE_NOTIFY), CODE_MASK);
    arm(0, 1);
    disarm();
    for (int round = 0; round < 4; round++) begin
      logic [31:0] pick;
      pick = harmless[$urandom_range(0, 3)];
      wait_pclk($urandom_range(0, 5));
      set_stage(0, code_field(sas_code(pick)), CODE_MASK);
      arm(0, round % 2);
      for (int n = 0; n < 4; n++)
        source[n % 2].prim(harmless[n]);
      both_even();
      settle();
      disarm();
    end
    stop_traffic();
    pop_all();
    check_counters_quiet();
  endtask

  // trigger interrupt, from release 1.3

  localparam logic [31:0] PENDING_BIT = 32'h40;

  // Wait up to limit pclk cycles for apb_irq to read value. The step past the edge lets
  // the pin monitor take that edge first.
  task automatic wait_irq(bit value, int limit, output int cycles);
    cycles = 0;
    while (apb_irq !== value && cycles < limit) begin
      @(negedge pclk);
      #1;
      cycles++;
    end
  endtask

  task automatic hold_irq(bit value, int count, string what);
    for (int n = 1; n <= count; n++) begin
      @(negedge pclk);
      if (apb_irq !== value) begin
        fail($sformatf("%s: apb_irq is %b %0d pclk cycles on, expected %b", what, apb_irq, n, value));
        break;
      end
    end
  endtask

  task automatic expect_irq(bit value, string what);
    if (apb_irq !== value)
      fail($sformatf("%s: apb_irq is %b, expected %b", what, apb_irq, value));
  endtask

  // stage 0 on NOTIFY, armed, and STATUS read back with the fire status clear
  task automatic arm_notify(bit rearm);
    logic [31:0] data;
    arm(0, rearm);
    reg_read(REG_STATUS, data);
    if (!data[1] || data[2])
      fail($sformatf("STATUS reads %03h after an arm", data[9:0]));
  endtask

  task automatic fire_notify();
    int cycles;
    send_prim(0, PRIM_NOTIFY);
    wait_irq(1, FIRE_CROSSING, cycles);
    expect_irq(1, "a fire with irq_trigger set");
  endtask

  // A fire that the APB side sees in the cycle in which a clearing write ends must stay
  // pending. The clear is timed from the last fire's delay, at a step of one cycle around
  // it. Outcome 0: fire seen before the write, 1: in its cycle, 2: after it.
  task automatic clear_race(int lead, inout int delay, output int outcome);
    longint pushed;
    int     cycles;
    arm_notify(0);
    @(negedge pclk);
    #1;
    pushed = pclk_count;
    source[0].prim(PRIM_NOTIFY);
    both_even();
    fork
      begin
        repeat (lead) @(negedge pclk);
        reg_write(REG_STATUS, PENDING_BIT);
      end
      wait_irq(1, lead + 3 * FIRE_CROSSING, cycles);
    join
    if (irq_rose_at <= pushed)
      fail("a fire next to a clearing write raised no interrupt");
    else
      delay = int'(irq_rose_at - pushed);
    outcome = irq_rose_at <= clear_done_at ? 0 : irq_rose_at == clear_done_at + 1 ? 1 : 2;
    settle();
    wait_pclk(4);
    if (outcome == 0)
      expect_irq(0, "after a clear that followed the fire");
    else begin
      expect_irq(1, "after a fire next to a clearing write");
      reg_write(REG_STATUS, PENDING_BIT);
    end
  endtask

  // Arm without waiting for STATUS to show it. The model takes the arm with the first
  // fire, which must come from stage 0 on NOTIFY.
  task automatic arm_unwatched();
    for (int k = 0; k < MAX_STAGES; k++) begin
      model.trigger.value[k] = stage_value[k];
      model.trigger.mask[k] = stage_mask[k];
    end
    model.trigger.last = 0;
    model.trigger.rearm = 0;
    if (model.trigger.armed)
      fail("an unwatched arm written while the model is armed");
    arm_unplaced = 1;
    reg_write(REG_TRIG_CTRL, 32'h1);
  endtask

  // The interrupt of a fire that follows its arm while the status loop carries another
  // change. ACK in IDLE queues a record, so the loop starts on the queue turning non-empty
  // with the old fire status in its word. The arm is timed to land 0 to 8 core cycles
  // after the ACK's record, and NOTIFY follows gap pairs after the ACK, so the fire comes
  // 1 to 8 cycles after the arm. A calibration fire first measures how long a pushed dword
  // takes to the pins and an arm to its first fire.
  task automatic arm_race(bit low);
    realtime cycle;
    realtime start;
    realtime queued;
    realtime push_lead;
    realtime arm_lead;
    realtime shift;
    realtime closest;
    realtime farthest;
    int      cycles;
    realtime slowest;
    cycle = low ? 2 * lo_half : 2 * hi_half;
    reg_write(REG_CTRL, 32'h4);
    set_stage(0, code_field(CODE_NOTIFY), CODE_MASK);
    go_idle();
    arm_notify(0);
    fire_notify();
    reg_write(REG_STATUS, PENDING_BIT);

    // calibration: NOTIFY in every pair from before the arm
    @(posedge clk_core_o);
    #1;
    start = $realtime;
    notify_watch = 1;
    source[0].prim(PRIM_NOTIFY, 60);
    both_even();
    #(8 * cycle);
    queued = $realtime;
    arm_unwatched();
    settle();
    wait_irq(1, FIRE_CROSSING, cycles);
    push_lead = notify_time - start;
    arm_lead = fire_time - queued;
    reg_write(REG_STATUS, PENDING_BIT);

    closest = 1.0e9;
    farthest = 0;
    slowest = 0;
    for (int trial = 0; trial < 20; trial++) begin
      int gap;
      int landing;
      gap = trial < 10 ? 1 : 4;
      landing = trial % 10;
      pop_all();
      poll(REG_STATUS, 3, 0);
      wait_pclk(8);

      // the arm's first possible fire lands landing cycles after the ACK on the pins
      @(posedge clk_core_o);
      #1;
      start = $realtime;
      shift = push_lead + landing * cycle - arm_lead;
      fork
        begin
          if (shift < 0)
            #(-shift);
          ack_watch = 1;
          source[0].prim(PRIM_ACK);
          source[0].idle(1 + 2 * gap);
          source[0].prim(PRIM_NOTIFY, 24);
          both_even();
        end
        begin
          if (shift > 0)
            #(shift);
          arm_unwatched();
        end
      join
      settle();
      if (arm_unplaced) begin
        fail("an arm written during a status change never fired");
        arm_unplaced = 0;
      end
      wait_irq(1, FIRE_CROSSING, cycles);
      expect_irq(1, "a fire soon after its arm, with the status loop busy");
      if (irq_rose_time - fire_time > slowest)
        slowest = irq_rose_time - fire_time;
      if (fire_time - ack_time < closest)
        closest = fire_time - ack_time;
      if (fire_time - ack_time > farthest)
        farthest = fire_time - ack_time;
      reg_write(REG_STATUS, PENDING_BIT);
    end
    pop_all();
    note($sformatf("arm races in %s: fires %0.0f to %0.0f core cycles after the ACK, interrupt up to %0.0f ns after the fire",
                   low ? "func_lo" : "func_hi", closest / cycle, farthest / cycle, slowest));
  endtask

  // rst_n alone with a fire pending: the interrupt is low until the core is seen ready,
  // the pending bit survives, and the clear is taken once accesses are served again
  task automatic core_reset_pending();
    logic [31:0] data;
    bit          error;
    int          refused;
    reg_write(REG_CTRL, 32'h4);
    arm_notify(0);
    fire_notify();
    core_reset_begin();
    wait_pclk(4);
    expect_irq(0, "rst_n with a trigger fire pending");
    apb_access(1, REG_STATUS, PENDING_BIT, data, error);
    if (!error)
      fail("a clearing write during rst_n was served");
    #($urandom_range(60, 200));
    @(posedge pclk);
    #1;
    core_reset_end();
    apb_free_at = $realtime;
    first_after_reset_access = 1;
    apb_access(0, REG_STATUS, 0, data, error);
    if (!error)
      fail("access in the first cycle after rst_n was served");
    refused = 1;
    do begin
      apb_access(0, REG_STATUS, 0, data, error);
      refused += error;
    end while (error && refused < 4000);
    if (error)
      fail("core never became ready after rst_n");
    expect_irq(1, "core ready again with a trigger fire pending");
    if (!data[6] || data[2] || data[1])
      fail($sformatf("STATUS reads %03h when the core is ready again after rst_n", data[9:0]));
    note($sformatf("%0d STATUS reads refused after rst_n with the trigger interrupt low", refused));
    wait_marks();
    reg_write(REG_STATUS, PENDING_BIT);
    expect_irq(0, "the clear after rst_n");
    arm_notify(0);
    fire_notify();
    reg_write(REG_STATUS, PENDING_BIT);
  endtask

  task automatic test_trigger_irq();
    logic [31:0] data;
    logic [31:0] patterns[4];
    bit          error;
    int          cycles;
    int          delay;
    int          outcome;
    int          outcomes[3];
    longint      pushed;

    // reset values, and the field written alone
    reg_read(REG_CTRL, data);
    if (data !== 0)
      fail($sformatf("CTRL resets to %08h", data));
    reg_read(REG_STATUS, data);
    if (data[6])
      fail("the trigger interrupt is pending after reset");
    patterns = '{32'h4, 32'hFFFF_FFFA, 32'h6, 32'h0};
    foreach (patterns[n]) begin
      reg_write(REG_CTRL, patterns[n]);
      reg_read(REG_CTRL, data);
      if (data !== (patterns[n] & 32'h6))
        fail($sformatf("CTRL reads %08h after writing %08h", data, patterns[n]));
    end

    // the bit is set without irq_trigger, and irq_trigger then raises it
    set_stage(0, code_field(CODE_NOTIFY), CODE_MASK);
    arm_notify(0);
    send_prim(0, PRIM_NOTIFY);
    wait_pclk(FIRE_CROSSING);
    expect_irq(0, "a fire with irq_trigger clear");
    reg_read(REG_STATUS, data);
    if (!data[2] || !data[6])
      fail($sformatf("STATUS reads %03h after a fire", data[9:0]));
    reg_write(REG_CTRL, 32'h4);
    expect_irq(1, "irq_trigger set on a pending fire");

    // A handler that clears and returns at once. The fire status stays set until the
    // next arm, and neither it nor a disarm may raise the interrupt again.
    reg_write(REG_STATUS, PENDING_BIT);
    expect_irq(0, "the cycle after the clearing write");
    hold_irq(0, 60, "after the handler cleared the interrupt");
    reg_read(REG_STATUS, data);
    if (!data[2] || data[6])
      fail($sformatf("STATUS reads %03h after the clear", data[9:0]));
    disarm();
    hold_irq(0, 40, "after a disarm");

    // a handler that clears, arms again and returns, while the old fire status crosses back
    arm_notify(0);
    fire_notify();
    reg_write(REG_STATUS, PENDING_BIT);
    fork
      arm(0, 0);
      hold_irq(0, 60, "after a clear and a new arm");
    join
    fire_notify();
    reg_write(REG_STATUS, PENDING_BIT);

    // with rearm only the first fire after the arm raises it, since the fire status stays set
    arm_notify(1);
    fire_notify();
    reg_write(REG_STATUS, PENDING_BIT);
    send_prim(0, PRIM_NOTIFY, 3);
    hold_irq(0, FIRE_CROSSING, "a second fire under rearm");
    disarm();

    // a disarm keeps a pending fire
    arm_notify(0);
    fire_notify();
    disarm();
    hold_irq(1, 20, "a disarm with a fire pending");
    reg_write(REG_STATUS, PENDING_BIT);

    // beside irq_en: each enable gates its own source only
    go_idle();
    pop_all();
    reg_write(REG_CTRL, 32'h2);
    arm_notify(0);
    send_prim(0, PRIM_NOTIFY);
    wait_pclk(FIRE_CROSSING);
    reg_read(REG_STATUS, data);
    if (data[3] || !data[6])
      fail($sformatf("STATUS reads %03h with a fire pending and no records", data[9:0]));
    expect_irq(0, "a pending fire with only irq_en set");
    reg_write(REG_CTRL, 32'h6);
    expect_irq(1, "a pending fire with both enables set");
    send_prim(0, PRIM_ACK, 3);
    poll(REG_STATUS, 3, 1);
    reg_write(REG_STATUS, PENDING_BIT);
    hold_irq(1, 20, "records queued with irq_en set, after the trigger clear");
    reg_write(REG_CTRL, 32'h4);
    expect_irq(0, "records queued with only irq_trigger set");
    pop_all();
    wait_pclk(FIRE_CROSSING);
    reg_read(REG_STATUS, data);
    if (data[3])
      fail("records left after the queue was emptied");

    // fire in the cycle of the clear
    arm_notify(0);
    @(negedge pclk);
    #1;
    pushed = pclk_count;
    fork
      send_prim(0, PRIM_NOTIFY);
      wait_irq(1, 3 * FIRE_CROSSING, cycles);
    join
    expect_irq(1, "the fire that times the clears");
    delay = int'(irq_rose_at - pushed);
    reg_write(REG_STATUS, PENDING_BIT);
    outcomes = '{0, 0, 0};
    for (int trial = 0; trial < 12; trial++) begin
      clear_race(delay - 4 + trial % 5 - 2, delay, outcome);
      outcomes[outcome]++;
    end
    note($sformatf("fires seen before the clearing write %0d, in its cycle %0d, after it %0d", outcomes[0],
                   outcomes[1], outcomes[2]));
    if (outcomes[1] == 0)
      fail("no fire was seen in the cycle of a clearing write");

    // presetn in mid-traffic with a fire pending, and an access in the first cycle after it
    arm_notify(0);
    fire_notify();
    run_done = 0;
    fork
      background_traffic();
      begin
        #($urandom_range(200, 900));
        presetn = 0;
        wait_pclk(3);
        #($urandom_range(50, 150));
        @(posedge pclk);
        #1;
        presetn = 1;
        apb_free_at = $realtime;
        first_after_reset_access = 1;
        apb_access(1, REG_CTRL, 32'h4, data, error);
        if (error)
          fail("first write after presetn ended with pslverr");
        reg_read(REG_CTRL, data);
        if (data !== 32'h4)
          fail($sformatf("CTRL reads %08h after presetn and a write of 4", data));
        reg_read(REG_STATUS, data);
        if (data[6])
          fail("the trigger interrupt is pending after presetn");

        // the core kept its fire status, which comes back across as an old fire
        poll(REG_STATUS, 2, 1);
        hold_irq(0, 60, "the fire status from before presetn");
        model.trigger.armed = 0;
        run_done = 1;
      end
    join

    // the interrupt works again after presetn
    set_stage(0, code_field(CODE_NOTIFY), CODE_MASK);
    arm_notify(0);
    fire_notify();
    reg_write(REG_STATUS, PENDING_BIT);

    core_reset_pending();
    arm_race(0);
    switch_mode(1);
    arm_race(1);
    switch_mode(0);
    reg_write(REG_CTRL, 32'h0);
    disarm();
    stop_traffic();
    pop_all();
    start_traffic();
  endtask

  // register map, errors, crossings, commands
  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] values[COUNTERS];
    logic [31:0] again[COUNTERS];
    bit          got;
    bit          error;

    // map and field widths
    reg_read(REG_ID + 3, data);
    if (data !== BLOCK_ID)
      fail($sformatf("ID at offset 3 reads %08h", data));
    reg_read(REG_CTRL, data);
    if (data !== 0)
      fail($sformatf("CTRL resets to %08h", data));
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_read(REG_CTRL, data);
    if (data !== 32'h6)
      fail($sformatf("CTRL reads %08h after writing FFFFFFFE", data));
    reg_write(REG_CTRL, 32'h0);
    for (int k = 0; k < stages; k++) begin
      logic [31:0] pattern[4];
      for (int r = 0; r < 4; r++) begin
        pattern[r] = random_word();
        reg_write(REG_TRIG_BASE + 12'(16 * k + 4 * r), pattern[r]);
      end
      for (int r = 0; r < 4; r++) begin
        reg_read(REG_TRIG_BASE + 12'(16 * k + 4 * r), data);
        if (data !== (r % 2 ? pattern[r] & 32'hFFF : pattern[r]))
          fail($sformatf("TRIG_%0d +%0d reads %08h after writing %08h", k, 4 * r, data, pattern[r]));
      end
      stage_value[k] = {pattern[1][11:0], pattern[0]};
      stage_mask[k] = {pattern[3][11:0], pattern[2]};
    end
    reg_write(REG_TRIG_CTRL, {25'h1FF_FFFF, 3'(stages - 1), 4'b1110});
    reg_read(REG_TRIG_CTRL, data);
    if (data !== {25'h0, 3'(stages - 1), 4'b0010})
      fail($sformatf("TRIG_CTRL reads %08h", data));
    reg_read(REG_MODE, data);
    if (data !== 0)
      fail($sformatf("MODE reads %08h", data));
    pop_all();
    wait_pclk(40);
    reg_read(REG_STATUS, data);
    if (data !== 32'h1)
      fail($sformatf("STATUS reads %08h", data));
    foreach (values[n])
      reg_read(REG_COUNTER + 12'(4 * n), values[n]);
    foreach (values[n])
      if (values[n] !== 0)
        fail($sformatf("COUNTER_%0d reads %08h before any snapshot", n, values[n]));
    for (logic [11:0] address = 12'h024; address < 12'h040; address += 4)
      expect_error(0, address);
    expect_error(1, 12'h030);
    expect_error(0, 12'h0FC);
    expect_error(0, 12'h148);
    expect_error(1, 12'h200);
    expect_error(0, 12'hFFC);

    // pop on empty, twice
    pop_event(got);
    if (got)
      fail("pop on an empty queue returned a record");
    pop_event(got);
    if (got)
      fail("second pop on an empty queue returned a record");

    // identical snapshots both complete
    stop_traffic();
    snapshot(values);
    snapshot(again);
    foreach (values[n])
      if (values[n] !== again[n] && n != 10 && n != 11)
        fail($sformatf("counter %0d moved between two quiet snapshots", n));
    start_traffic(900);

    // a command for the running mode only completes
    reg_write(REG_MODE, 32'h0);
    poll(REG_MODE, 9, 0);
    wait_core(40);

    // back-to-back configuration writes at random phase, in both modes
    for (int low = 0; low < 2; low++) begin
      if (low)
        switch_mode(1);
      for (int round = 0; round < 5; round++) begin
        logic [31:0] pick;
        logic [31:0] primitives[4];
        primitives = '{PRIM_NOTIFY, PRIM_AIP, PRIM_BROADCAST, PRIM_ERROR};
        wait_pclk($urandom_range(0, 7));
        #($urandom_range(0, 19));
        for (int w = 0; w < 6; w++) begin
          pick = primitives[$urandom_range(0, 3)];
          reg_write(REG_TRIG_BASE + 0, {pick[15:0], pick[31:16]});
          reg_write(REG_TRIG_BASE + 4, {20'h0, 2'b00, sas_code(pick), 4'h0});
          reg_write(REG_TRIG_BASE + 8, 32'h0);
          reg_write(REG_TRIG_BASE + 12, {20'h0, 2'b00, 6'h3F, 4'h0});
        end
        stage_value[0] = {2'b00, sas_code(pick), 4'h0, pick[15:0], pick[31:16]};
        stage_mask[0] = CODE_MASK;
        if (round % 2)
          reg_write(REG_CTRL, 32'h1);
        reg_write(REG_CTRL, 32'h0);
        wait_core(100);
        arm(0, 1);
        for (int n = 0; n < 8; n++)
          source[n % 2].prim(primitives[n % 4]);
        both_even();
        settle();
        disarm();
      end
    end
    switch_mode(0);

    // repeated pops with records waiting
    go_idle();
    source[0].prim(PRIM_ACK, 3);
    both_even();
    settle();
    pop_event(got);
    pop_event(got);
    if (!got)
      fail("second identical POP command returned nothing");

    // snapshot while counters move
    for (int n = 0; n < 3; n++) begin
      source[0].idle(200);
      source[1].idle(200);
      source[1].prim(PRIM_NAK, 4);
      check_counters_live();
      settle();
    end

    // irq follows irq_en and the queue
    reg_write(REG_CTRL, 32'h0);
    send_prim(1, PRIM_ACK, 2);
    wait_pclk(40);
    if (apb_irq !== 1'b0)
      fail("apb_irq high with irq_en clear");
    reg_write(REG_CTRL, 32'h2);
    wait_pclk(4);
    if (apb_irq !== 1'b1)
      fail("apb_irq low with records queued and irq_en set");
    pop_all();
    wait_pclk(60);
    if (apb_irq !== 1'b0)
      fail("apb_irq high with the queue empty");
    reg_read(REG_STATUS, data);
    if (data[3])
      fail("STATUS shows records after the queue was emptied");

    stop_traffic();
    expected_drops = 0;
    check_counters_quiet();
    apb_access(0, REG_EVENT_LO, 0, data, error);
    if (error)
      fail("EVENT_LO read ended with pslverr");

    // scan_mode without shift: the core runs on clk_hi and presetn acts directly
    scan_mode = 1;
    wait_pclk(4);
    reg_write(REG_CTRL, 32'h2);
    reg_read(REG_CTRL, data);
    if (data !== 32'h2)
      fail($sformatf("CTRL reads %08h in scan_mode", data));
    check_counters_quiet();
    presetn = 0;
    wait_pclk(3);
    presetn = 1;
    first_after_reset_access = 1;
    reg_read(REG_CTRL, data);
    if (data !== 0)
      fail($sformatf("CTRL reads %08h after presetn in scan_mode", data));
    reg_read(REG_ID, data);
    if (data !== BLOCK_ID)
      fail($sformatf("ID reads %08h in scan_mode", data));

    // The reset synchronizers are bypassed in scan_mode, so an rx reset pulse shorter
    // than a core cycle reaches both sides of a FIFO between two core edges. The read
    // side must come out of it empty, whatever write pointer it had seen. The first
    // pulse of each direction clears the write pointer, and the second comes after a
    // count of pairs that leaves it off zero.
    for (int d = 0; d < 2; d++) begin
      longint since;
      short_rx_reset(d);
      since = delivered[d];
      start_traffic();
      wait_marks();
      do begin
        start_traffic();
        wait_core($urandom_range(2, 9));
        stop_traffic();
      end while ((delivered[d] - since) % 16 == 0);
      short_rx_reset(d);
      start_traffic();
      wait_marks();
      stop_traffic();
    end
    scan_mode = 0;
    wait_pclk(4);

    // Counters 10 and 11 kept their counts through the pulses, since the core's
    // copy clears only when the core sees the reset. A full rx reset of each
    // direction clears them before the last check.
    reset_rx(0, 100);
    reset_rx(1, 100);
    start_traffic();
    wait_marks();
    stop_traffic();
    check_counters_quiet();
  endtask

  // event queue: order, staging overflow, queue overflow
  task automatic test_events();
    bit          got;
    logic [31:0] data;
    logic [31:0] values[COUNTERS];
    int          made;
    int          popped_before;
    go_idle();

    // CRC records carry the type of the frame they end, in any shape
    for (int n = 0; n < 16; n++) begin
      source[n % 2].to_lane($urandom_range(0, 1));
      source[n % 2].ssp_frame(8'($urandom()), $urandom_range(1, 5), 1, $urandom_range(0, 2) == 0 ? 0 : -1);
      source[n % 2].idle($urandom_range(0, 3));
      if (n % 4 == 3) begin
        both_even();
        settle();
        pop_all();
      end
    end

    // equal records in a row, each delivered
    for (int n = 0; n < 6; n++) begin
      source[0].prim(PRIM_ACK);
      source[0].idle(1);
    end
    both_even();
    settle();
    pop_all();

    // four records a cycle overflow the staging queue
    records_may_drop = 1;
    made = model.records_made;
    popped_before = popped;
    for (int n = 0; n < 140; n++) begin
      source[0].prim(n % 2 ? PRIM_ACK : PRIM_NAK, 2);
      source[1].prim(n % 3 ? PRIM_RRDY : PRIM_DONE, 2);
    end
    both_even();
    settle();
    wait_core(40);
    pop_all();
    snapshot(values);
    note($sformatf("staging burst: %0d records, %0d popped, %0d counted as dropped", model.records_made - made,
                   popped - popped_before, values[16]));
    if (values[16] == 0)
      fail("a burst of four records a cycle dropped nothing");
    if (values[16] != (model.records_made - made) - (popped - popped_before))
      fail($sformatf("%0d records made, %0d popped, but counter 16 is %0d", model.records_made - made,
                     popped - popped_before, values[16]));
    expected_drops = values[16];

    // one record a cycle fills the 512-record queue
    records_may_drop = 0;
    model.lane_events.delete();
    for (int n = 1; n < 4; n++)
      model.async_events[n].delete();
    made = model.records_made;
    for (int n = 0; n < 600; n++) begin
      source[0].prim(PRIM_SAS_EOF);
      source[0].idle(1);
    end
    both_even();
    settle();
    wait_core(40);
    snapshot(values);
    if (values[16] - expected_drops != (model.records_made - made) - 512)
      fail($sformatf("queue overflow dropped %0d of %0d records, expected %0d", values[16] - expected_drops,
                     model.records_made - made, model.records_made - made - 512));
    expected_drops = values[16];

    // With the queue full, verdicts on every lane are dropped and counted,
    // and the verdict counters pass 1024.
    made = model.records_made;
    for (int n = 0; n < 420; n++) begin
      source[0].prim(PRIM_ACK, 2);
      source[1].prim(PRIM_RRDY, 2);
    end
    both_even();
    settle();
    wait_core(40);
    snapshot(values);
    if (values[16] - expected_drops != model.records_made - made)
      fail($sformatf("a full queue dropped %0d of %0d records", values[16] - expected_drops,
                     model.records_made - made));
    expected_drops = values[16];
    reg_read(REG_STATUS, data);
    if (!data[3])
      fail("STATUS shows an empty queue when full");
    for (int n = 0; n < 16; n++)
      pop_event(got);
    stop_traffic();
    check_counters_quiet();
  endtask

  // Counters past bit 17: two unexpected primitives a cycle each way in IDLE for
  // 2^17 + 100 cycles carry counters 0, 1, 8, 9 and 16 into bit 18. The sources are
  // topped up before they run dry, because an idle dword would leave a lane without
  // a verdict.
  localparam int LONG_CHUNK = 4096;

  task automatic test_counters();
    logic [31:0] values[COUNTERS];
    int          made;
    int          chunks;
    longint      start_cycle;
    go_idle();
    pop_all();
    records_may_drop = 1;
    made = model.records_made;
    start_cycle = core_cycle;

    chunks = (1 << 18) / LONG_CHUNK;
    for (int chunk = 0; chunk <= chunks; chunk++) begin
      source[0].prim(PRIM_ACK, chunk < chunks ? LONG_CHUNK : 200);
      source[1].prim(PRIM_RRDY, chunk < chunks ? LONG_CHUNK : 200);
      while (source[1].words.size() > LONG_CHUNK / 4)
        wait_core(64);

      // every record of the phase is dropped once the queue is full
      model.lane_events.delete();
    end
    settle();
    wait_core(40);
    note($sformatf("long phase: %0d cycles, %0d records made", core_cycle - start_cycle,
                   model.records_made - made));

    // the queue took the first 512 records and dropped the rest
    snapshot(values);
    if (values[16] != model.records_made - made - 512)
      fail($sformatf("counter 16 is %0d after %0d records into an empty queue, expected %0d", values[16],
                     model.records_made - made, model.records_made - made - 512));
    expected_drops = values[16];
    if (values[9] < (1 << 18))
      fail($sformatf("counter 9 is %0d, below 2^18", values[9]));
    stop_traffic();
    check_counters_quiet();
  endtask

  // run

  function automatic void print_figure(string name, real value);
    $display("FIGURE %s %0.2f", name, value);
  endfunction

  task automatic finish_run();
    if (mark_expected[0] || mark_expected[1])
      fail("a flush never produced its marked pair");
    $display("FIGURE latency_min_cycles %0d", latency_min);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    $display("FIGURE core_min_high_ns %0.3f", min_high);
    $display("FIGURE core_min_low_ns %0.3f", min_low);
    $display("FIGURE cycles %0d", core_cycle);
    note($sformatf("crossing OPENs %0d, OPENs not recorded %0d, counts held to one a cycle %0d, NAK records read up to %0d cycles after the NAK",
                   model.tracker.crossings, model.tracker.unrecorded_opens, model.tracker.repeated_counts,
                   nak_most_lag));
    note($sformatf("EOFs under %0d cycles apart %0d, NAK records checked loosely %0d, of which another frame's %0d",
                   RECORD_SPACING, model.tracker.close_eofs, model.tracker.loose_naks, stale_records));
    if (min_high < 6.4 - 0.001 || min_low < 6.4 - 0.001)
      fail($sformatf("core clock phase under 6.4 ns: high %0.3f low %0.3f", min_high, min_low));
    note($sformatf("test %s: %0d pairs i, %0d pairs t, lost %0d/%0d, ignored in rxrst %0d/%0d, marks %0d/%0d, APB accesses %0d, most waits %0d",
                   test_name, delivered[0], delivered[1], lost[0], lost[1], ignored[0], ignored[1], marks[0],
                   marks[1], apb_accesses, apb_most_waits));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    real     period;
    int      seed;
    realtime limit_ns;
    realtime hi_start;
    realtime lo_start;
    realtime pclk_start;
    model = new();
    source[0] = new();
    source[1] = new();
    if ($value$plusargs("period_ns=%f", period))
      hi_half = period / 2.0;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // self-check of the link arithmetic against the specification's values
    begin
      logic [15:0] state;
      state = SCRAMBLER_SEED;
      if (scrambler_next(state) !== 32'hC2D2768D)
        fail("descrambler first mask differs from C2D2768D");
    end

    // Every reset falls before the first clock edge. From a random start the
    // flops would otherwise wait for a clock edge to see a reset held from time 0,
    // and a reset that starts low gives no falling edge at all.
    rst_n = 1;
    presetn = 1;
    rxrst_i_n = 1;
    rxrst_t_n = 1;
    #0.001;
    rst_n = 0;
    presetn = 0;
    rxrst_i_n = 0;
    rxrst_t_n = 0;

    // clock start phases; at equal frequencies the rx edges keep clear of the core edges
    hi_start = $urandom_range(0, 12000) / 1000.0;
    lo_start = $urandom_range(0, 25000) / 1000.0;
    pclk_start = $urandom_range(0, 20000) / 1000.0;
    for (int d = 0; d < 2; d++)
      rx_start[d] = $urandom_range(0, 13000) / 1000.0;
    if (test_name inside {"throughput", "frames", "table", "counters"})
      for (int d = 0; d < 2; d++) begin
        rx_half[d] = hi_half;
        rx_start[d] = hi_start + hi_half / 2 + $urandom_range(0, 6000) / 1000.0;
      end

    limit_ns = 400000;
    if (test_name == "switch")
      limit_ns = 600000;
    if (test_name == "counters")
      limit_ns = 2000000;
    fork
      begin
        #(hi_start);
        forever begin
          clk_hi = 1;
          #(hi_half);
          clk_hi = 0;
          #(hi_half);
        end
      end
      begin
        #(lo_start);
        forever begin
          clk_lo = 1;
          #(lo_half);
          clk_lo = 0;
          #(lo_half);
        end
      end
      begin
        #(rx_start[0]);
        forever begin
          rxclk_i = 1;
          #(rx_half[0]);
          rxclk_i = 0;
          #(rx_half[0]);
        end
      end
      begin
        #(rx_start[1]);
        forever begin
          rxclk_t = 1;
          #(rx_half[1]);
          rxclk_t = 0;
          #(rx_half[1]);
        end
      end
      begin
        #(pclk_start);
        forever begin
          pclk = 1;
          #(pclk_half);
          pclk = 0;
          #(pclk_half);
        end
      end
      begin
        #(limit_ns);
        fail("watchdog expired");
        finish_run();
      end
    join_none

    start_run();
    probe_stages();
    case (test_name)
      "workload":   test_workload();
      "throughput": test_throughput();
      "switch":     test_switch();
      "resets":     test_resets();
      "sata":       test_sata();
      "tracker":    test_tracker();
      "frames":     test_frames();
      "table":      test_table();
      "trigger": begin
        test_trigger_irq();
        test_trigger();
      end
      "apb":        test_apb();
      "events":     test_events();
      "unsync_open": test_unsync_open();
      "counters":   test_counters();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
