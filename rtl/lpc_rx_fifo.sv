// Dual-clock FIFO of one direction, eight pairs deep. The write side runs on the rx clock,
// takes pairs only while it sees the core ready, and drops and counts the rest. It marks
// the first pair it writes after its reset, after the core becomes ready and after a
// flush. The read side moves one pair a cycle into the S0 register under the
// synchronized Gray write pointer.
module lpc_rx_fifo (
  input  logic        rxclk,
  input  logic        rxrst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [63:0] rx_data,
  input  logic [7:0]  rx_k,
  input  logic [7:0]  rx_cv,
  input  logic        rx_valid,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic        flush,
  output logic        s0_valid,
  output logic [63:0] s0_data,
  output logic [7:0]  s0_k,
  output logic [7:0]  s0_cv,
  output logic        s0_mark,
  output logic [31:0] drop_count,
  output logic        rx_ready
);

  localparam int DEPTH = 8;
  localparam int PAIR_BITS = 80;
  localparam int ENTRY_BITS = PAIR_BITS + 1;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int index = 2; index >= 0; index--) begin
      binary[index] = binary[index+1] ^ gray[index];
    end
    return binary;
  endfunction

  logic                  write_rst_n;
  logic                  port_valid;
  logic [PAIR_BITS-1:0]  port_pair;
  logic                  write_valid;
  logic [PAIR_BITS-1:0]  write_pair;
  logic                  ready_seen;
  logic                  loop_ready;
  logic                  ready_last;
  logic                  flush_seen;
  logic                  flush_last;
  logic [3:0]            read_gray_seen;
  logic [3:0]            write_pointer;
  logic [3:0]            write_pointer_next;
  logic [3:0]            write_gray;
  logic                  full;
  logic                  accept;
  logic                  drop;
  logic                  mark_pending;
  logic                  mark_now;
  logic [31:0]           drops;

  logic                  rx_released;
  logic                  read_rst_n;
  logic [3:0]            write_gray_seen;
  logic [3:0]            write_pointer_seen;
  logic [3:0]            read_pointer;
  logic [3:0]            read_pointer_next;
  logic [3:0]            read_gray;
  logic                  empty;
  logic                  read;
  logic                  flush_toggle;
  wire  [DEPTH*ENTRY_BITS-1:0] entries;

  // write side reset
  lpc_reset_sync u_write_reset (
    .clk       (rxclk),
    .rst_in_n  (rxrst_n),
    .scan_mode (scan_mode),
    .rst_out_n (write_rst_n)
  );

  // The two input registers take no reset, so that a pair offered on the first rx edge
  // after rxrst_n rises reaches the write logic on the edge its synchronized reset
  // releases. Both are loaded every cycle, so they hold pin values before that edge.
  always_ff @(posedge rxclk) begin
    port_valid  <= rx_valid;
    port_pair   <= {rx_cv, rx_k, rx_data};
    write_valid <= port_valid;
    write_pair  <= port_pair;
  end

  // The core_ready synchronizer is reset from the pin and not from write_rst_n, so that
  // the write logic sees the core's state on its first edge out of reset, and so that no
  // pair is stored while the pin is low.
  lpc_sync u_ready_sync (
    .clk   (rxclk),
    .rst_n (rxrst_n),
    .d     (core_ready),
    .q     (ready_seen)
  );

  // The drop count's loop takes the core's state through a synchronizer of its own that
  // no reset clears, so that it is cleared only while the core is not ready and never by
  // this side's reset.
  lpc_sync u_loop_ready_sync (
    .clk   (rxclk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (loop_ready)
  );

  lpc_sync u_flush_sync (
    .clk   (rxclk),
    .rst_n (write_rst_n),
    .d     (flush_toggle),
    .q     (flush_seen)
  );

  lpc_sync #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk   (rxclk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  // write control
  assign full = (write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]});
  assign accept = write_valid && ready_seen && !full;
  assign drop = write_valid && !accept;
  assign mark_now = mark_pending || (ready_seen && !ready_last) || (flush_seen != flush_last);
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge rxclk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
      mark_pending  <= 1'b1;
      ready_last    <= 1'b0;
      flush_last    <= 1'b0;
    end else begin
      ready_last   <= ready_seen;
      flush_last   <= flush_seen;
      mark_pending <= mark_now && !accept;

      if (!ready_seen) begin
        write_pointer <= '0;
        write_gray    <= '0;
      end else if (accept) begin
        write_pointer <= write_pointer_next;
        write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
      end
    end
  end

  // drop count
  //
  // The drop loop's held word samples the count, so the count changes only at rx edges:
  // a drop is counted one edge later, from a single-bit register, and the count clears
  // from a synchronizer of the pin that no reset clears. It releases with write_rst_n or
  // an edge later, when the count is still 0.
  logic dropped;
  logic count_released;

  lpc_sync u_count_sync (
    .clk   (rxclk),
    .rst_n (1'b1),
    .d     (rxrst_n),
    .q     (count_released)
  );

  always_ff @(posedge rxclk) begin
    dropped <= drop && write_rst_n;
    drops   <= (count_released ? drops : 32'd0) + 32'(dropped);
  end

  // storage, one gated clock per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] stored;
    logic                  entry_write;

    assign entry_write = accept && (write_pointer[2:0] == entry);

    lpc_clock_gate u_gate (
      .clk     (rxclk),
      .enable  (entry_write),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= {mark_now, write_pair};
    end

    assign entries[ENTRY_BITS*entry +: ENTRY_BITS] = stored;
  end

  // drop count to the core: its loop is cleared while the core is not ready, and the
  // count that this side's reset clears crosses in a loop of its own
  lpc_bus_sync #(
    .WIDTH (32)
  ) u_drop_sync (
    .src_clk      (rxclk),
    .src_rst_n    (write_rst_n),
    .src_clear    (!loop_ready),
    .src_data     (drops),
    // verilator lint_off PINCONNECTEMPTY
    .src_busy     (),
    .src_clearing (),
    // verilator lint_on PINCONNECTEMPTY
    .dst_clk      (clk),
    .dst_rst_n    (rst_n),
    .dst_data     (drop_count),
    // verilator lint_off PINCONNECTEMPTY
    .dst_update   ()
    // verilator lint_on PINCONNECTEMPTY
  );

  // The read side takes the write side's reset as data, so that the pin never clears S0
  // or the read pointers between core edges. The write pointer's synchronizer is one stage longer
  // than this one: the pointer that the pin clears then reaches the read logic no
  // earlier than the reset itself, even when the reset's first stage resolves late, and
  // the read side never reads at a cleared pointer.
  lpc_sync u_rx_reset_seen (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_rst_n),
    .q     (rx_released)
  );

  assign rx_ready = rx_released;

  // In scan_mode every reset acts straight from its pin, and an rx reset pulse shorter
  // than a core cycle must still empty the read side, so there the pin also clears it.
  assign read_rst_n = rst_n && (rxrst_n || !scan_mode);

  if (1) begin : u_write_pointer_sync
    logic [3:0] stage1;
    logic [3:0] stage2;

    always_ff @(posedge clk or negedge read_rst_n) begin
      if (!read_rst_n) begin
        stage1          <= '0;
        stage2          <= '0;
        write_gray_seen <= '0;
      end else if (!rx_released) begin
        stage1          <= '0;
        stage2          <= '0;
        write_gray_seen <= '0;
      end else begin
        stage1          <= write_gray;
        stage2          <= stage1;
        write_gray_seen <= stage2;
      end
    end
  end

  // read control
  assign write_pointer_seen = gray_to_binary(write_gray_seen);
  assign empty = (read_gray == write_gray_seen);
  assign read = core_ready && !flush && !empty;
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      flush_toggle <= 1'b0;
    end else if (!rx_released) begin
      read_pointer <= '0;
      read_gray    <= '0;
      flush_toggle <= 1'b0;
    end else begin
      if (flush) begin
        flush_toggle <= !flush_toggle;
      end

      if (!core_ready) begin
        read_pointer <= '0;
        read_gray    <= '0;
      end else if (flush) begin
        read_pointer <= write_pointer_seen;
        read_gray    <= write_gray_seen;
      end else if (read) begin
        read_pointer <= read_pointer_next;
        read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

  // S0 register
  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      s0_valid <= 1'b0;
      s0_mark  <= 1'b0;
      s0_cv    <= '0;
      s0_k     <= '0;
      s0_data  <= '0;
    end else if (!rx_released) begin
      s0_valid <= 1'b0;
      s0_mark  <= 1'b0;
      s0_cv    <= '0;
      s0_k     <= '0;
      s0_data  <= '0;
    end else begin
      s0_valid <= read;
      if (read) begin
        {s0_mark, s0_cv, s0_k, s0_data} <= entries[ENTRY_BITS*read_pointer[2:0] +: ENTRY_BITS];
      end else begin
        s0_mark <= 1'b0;
      end
    end
  end

  read_within_depth : assert property (@(posedge clk)
    !rst_n || !rx_released || !core_ready || ((write_pointer_seen - read_pointer) <= 4'(DEPTH)));

  mark_with_pair : assert property (@(posedge clk)
    !rst_n || !s0_mark || s0_valid);

endmodule
