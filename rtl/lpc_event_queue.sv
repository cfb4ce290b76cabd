// Event queue. The records of a cycle (lanes 0 to 3 in order, then the memory slot) go
// into an eight-record staging queue, and every cycle its oldest record is written to
// the 512-record circular queue held in u_ram_lo and u_ram_hi. A record that finds the
// staging queue full, or the SRAM queue full when its write comes up, is dropped and
// counted. A pop waits for a cycle without a write, reads the head and answers when the
// read data is back, or answers at once with pop_valid low when the queue is empty.
module lpc_event_queue
  import lpc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   ev_lane_valid,
  input  logic [255:0] ev_lane_record,
  input  logic         ev_memory_valid,
  input  logic [63:0]  ev_memory_record,
  input  logic         pop_update,
  output logic         pop_valid,
  output logic [63:0]  pop_record,
  output logic         pop_done,
  output logic         nonempty,
  output logic [2:0]   drop_increment
);

  localparam int SLOTS   = 5;
  localparam int STAGING = 8;
  localparam int DEPTH   = 512;

  // input slots in entry order
  logic [SLOTS-1:0] slot_valid;
  logic [63:0]      slot_record [SLOTS];

  assign slot_valid = {ev_memory_valid, ev_lane_valid};

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_record[s] = ev_lane_record[64*s +: 64];
    end
    slot_record[4] = ev_memory_record;
  end

  // staging queue state
  logic [63:0] staging [STAGING];
  logic [2:0]  staging_head;
  logic [3:0]  staging_count;
  logic [2:0]  staging_tail;
  logic        drain;
  logic [3:0]  staging_free;

  // The head leaves every cycle (written or dropped), so its entry is free for a
  // record arriving in the same cycle.
  assign drain        = (staging_count != 4'd0);
  assign staging_tail = staging_head + staging_count[2:0];
  assign staging_free = 4'(STAGING) - staging_count + 4'(drain);

  // insert at the tail, in slot order
  logic [2:0]       slot_rank [SLOTS];
  logic [SLOTS-1:0] slot_accept;
  logic [2:0]       accepted;
  logic [2:0]       rejected;

  always_comb begin
    accepted = '0;
    rejected = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_rank[s]   = accepted + rejected;
      slot_accept[s] = slot_valid[s] && (4'(slot_rank[s]) < staging_free);
      accepted       = accepted + 3'(slot_accept[s]);
      rejected       = rejected + 3'(slot_valid[s] && !slot_accept[s]);
    end
  end

  logic [STAGING-1:0] entry_write;
  logic [63:0]        entry_data [STAGING];

  always_comb begin
    for (int e = 0; e < STAGING; e++) begin
      logic [2:0] offset;

      offset         = 3'(e) - staging_tail;
      entry_write[e] = 1'b0;
      entry_data[e]  = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_accept[s] && slot_rank[s] == offset) begin
          entry_write[e] = 1'b1;
        end
        entry_data[e] |= {64{slot_accept[s] && slot_rank[s] == offset}} & slot_record[s];
      end
    end
  end

  // Entries are not reset: only entries between head and tail are ever read.
  for (genvar e = 0; e < STAGING; e++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry;

    lpc_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_write[e]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= entry_data[e];
    end

    assign staging[e] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_head  <= '0;
      staging_count <= '0;
    end else begin
      staging_head  <= staging_head + 3'(drain);
      staging_count <= staging_count - 4'(drain) + 4'(accepted);
    end
  end

  // SRAM queue
  logic [8:0] queue_head;
  logic [8:0] queue_tail;
  logic [9:0] queue_count;
  logic       queue_full;
  logic       queue_write;
  logic       drain_drop;
  logic       pop_waiting;
  logic       serve;
  logic       serve_read;
  logic       serve_empty;

  assign queue_full  = (queue_count == 10'(DEPTH));
  assign queue_write = drain && !queue_full;
  assign drain_drop  = drain && queue_full;
  assign serve       = pop_waiting && !queue_write;
  assign serve_read  = serve && (queue_count != 10'd0);
  assign serve_empty = serve && (queue_count == 10'd0);
  assign nonempty    = (queue_count != 10'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head     <= '0;
      queue_tail     <= '0;
      queue_count    <= '0;
      pop_waiting    <= 1'b0;
      drop_increment <= '0;
    end else begin
      queue_tail     <= queue_tail + 9'(queue_write);
      queue_head     <= queue_head + 9'(serve_read);
      queue_count    <= queue_count + 10'(queue_write) - 10'(serve_read);
      drop_increment <= rejected + 3'(drain_drop);

      if (serve) begin
        pop_waiting <= 1'b0;
      end
      if (pop_update) begin
        pop_waiting <= 1'b1;
      end
    end
  end

  // SRAM request register, placed next to the macros
  logic        ram_enable;
  logic        ram_write;
  logic [8:0]  ram_address;
  logic [63:0] ram_wdata;
  logic [31:0] ram_rdata_lo;
  logic [31:0] ram_rdata_hi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
    end else begin
      ram_enable <= queue_write || serve_read;
      ram_write  <= queue_write;
    end
  end

  // address and data count only with ram_enable
  always_ff @(posedge clk) begin
    ram_address <= queue_write ? queue_tail : queue_head;
    ram_wdata   <= staging[staging_head];
  end

  lpc_sram_512x32 u_ram_lo (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_address),
    .wdata  (ram_wdata[31:0]),
    .rdata  (ram_rdata_lo)
  );

  lpc_sram_512x32 u_ram_hi (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_address),
    .wdata  (ram_wdata[63:32]),
    .rdata  (ram_rdata_hi)
  );

  // pop answer: read data is in the wrapper register two cycles after the request
  logic read_wait;
  logic read_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait  <= 1'b0;
      read_ready <= 1'b0;
      pop_done   <= 1'b0;
    end else begin
      read_wait  <= ram_enable && !ram_write;
      read_ready <= read_wait;
      pop_done   <= read_ready || serve_empty;
    end
  end

  // The answer takes no reset: the APB side can be taking it when rst_n falls, and it
  // loads only for a pop, so it is never read before the first one.
  always_ff @(posedge clk) begin
    if (read_ready) begin
      pop_valid  <= 1'b1;
      pop_record <= {ram_rdata_hi, ram_rdata_lo};
    end else if (serve_empty) begin
      pop_valid <= 1'b0;
    end
  end

  // checks, from the first cycle out of reset
  staging_bounded : assert property (@(posedge clk) !rst_n || staging_count <= 4'(STAGING));
  queue_bounded   : assert property (@(posedge clk) !rst_n || queue_count <= 10'(DEPTH));

endmodule
