// Closed-loop, change-triggered bus synchronizer. A change of the source word starts a
// loop: the source toggles its request, the destination takes the held word when it
// sees the toggle and returns it, and the source is idle again when the return arrives.
// The destination never samples a changing word, because the held word only loads
// while the loop is idle.
//
// Neither side's reset touches the other side's loop state while that side may be taking
// a word. The source's own reset leaves the loop alone: a loop in flight finishes on its
// held word, and the source's reset value then crosses in a loop of its own. The
// destination's reset leaves it unarmed, and an unarmed destination takes nothing. The
// source sees that through a synchronizer that no reset clears, clears its held word and
// request, and says so on cleared. The destination arms once it sees cleared with the
// request low, so a request from before its reset is never taken, even when the source
// clock was stopped throughout that reset. src_clear clears the source in the same way
// while the source knows the destination to be in reset.
//
// HOLD_REGISTER = 0 is for wide words that the source already keeps stable while busy
// (a snapshot): there is no second copy, and only bit 0, the sequence bit, is sensed.
// Such a word must not change while the loop is busy, through the source's reset too.
module lpc_bus_sync #(
  parameter int WIDTH = 32,
  parameter bit HOLD_REGISTER = 1'b1
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_clear,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  output logic             src_idle,
  output logic             src_clearing,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_update
);

  logic             request;
  logic             request_seen;
  logic             armed;
  logic             armed_seen;
  logic             clear;
  logic             cleared;
  logic             cleared_seen;
  logic             returned;
  logic             acknowledge;
  logic             idle;
  logic             changed;
  logic [WIDTH-1:0] held;

  // source side
  lpc_sync u_armed_sync (
    .clk   (src_clk),
    .rst_n (1'b1),
    .d     (armed),
    .q     (armed_seen)
  );

  assign clear        = src_clear || !armed_seen;
  assign src_clearing = clear;
  assign idle         = (request == returned);

  // Only the source's reset may drop cleared at once: the destination then waits for
  // a clear made after it, which is what a source that held stale state needs.
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      cleared <= 1'b0;
    end else begin
      cleared <= clear;
    end
  end

  generate
    if (HOLD_REGISTER) begin : g_hold
      logic [WIDTH-1:0] hold;

      assign changed = (src_data != hold);
      assign held = hold;

      always_ff @(posedge src_clk) begin
        if (clear) begin
          hold <= '0;
        end else if (idle && changed) begin
          hold <= src_data;
        end
      end
    end else begin : g_sense
      logic sent_sequence;

      assign changed = (src_data[0] != sent_sequence);
      assign held = src_data;

      always_ff @(posedge src_clk) begin
        if (clear) begin
          sent_sequence <= 1'b0;
        end else if (idle && changed) begin
          sent_sequence <= src_data[0];
        end
      end
    end
  endgenerate

  always_ff @(posedge src_clk) begin
    if (clear) begin
      request <= 1'b0;
    end else if (idle && changed) begin
      request <= ~request;
    end
  end

  assign src_busy = !idle || changed;
  assign src_idle = idle;

  lpc_sync u_return_sync (
    .clk   (src_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (returned)
  );

  // destination side
  //
  // The request synchronizer resets to 1, so that a low request seen after the reset was
  // sampled after it.
  lpc_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  lpc_sync u_cleared_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (cleared),
    .q     (cleared_seen)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      armed       <= 1'b0;
      acknowledge <= 1'b0;
      dst_data    <= '0;
      dst_update  <= 1'b0;
    end else begin
      if (cleared_seen && !request_seen) begin
        armed <= 1'b1;
      end

      dst_update <= armed && (request_seen != acknowledge);
      if (armed && request_seen != acknowledge) begin
        acknowledge <= request_seen;
        dst_data    <= held;
      end
    end
  end

endmodule
