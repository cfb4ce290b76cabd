// Closed-loop, change-triggered bus synchronizer. A change of the source word starts a
// loop: the source toggles its request, the destination takes the held word when it
// sees the toggle and returns it, and the source is idle again when the return arrives.
// The destination never samples a changing word, because the held word only loads
// while the loop is idle.
//
// Neither side's reset touches the other side's loop state while that side may be taking
// a word. The source's own reset leaves the loop alone: a loop in flight finishes on its
// held word, and the source's reset value then crosses in a loop of its own. src_clear is
// the destination's reset seen on the source clock, through a synchronizer that the
// source's reset does not clear. It clears the held word and the request while the
// destination is in reset and takes nothing, which also starts the loop from known
// values at power up. The return synchronizer takes no reset, so that no reset makes a
// loop in flight look idle. The destination's reset clears only the destination.
//
// HOLD_REGISTER = 0 is for wide words that the source already keeps stable while busy
// (a snapshot): there is no second copy, and only bit 0, the sequence bit, is sensed.
// Such a word must not change while the loop is busy, through the source's reset too.
module lpc_bus_sync #(
  parameter int WIDTH = 32,
  parameter bit HOLD_REGISTER = 1'b1
) (
  input  logic             src_clk,
  input  logic             src_clear,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  output logic             src_idle,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_update
);

  logic             request;
  logic             request_seen;
  logic             returned;
  logic             acknowledge;
  logic             idle;
  logic             changed;
  logic [WIDTH-1:0] held;

  // source side
  assign idle = (request == returned);

  generate
    if (HOLD_REGISTER) begin : g_hold
      logic [WIDTH-1:0] hold;

      assign changed = (src_data != hold);
      assign held = hold;

      always_ff @(posedge src_clk) begin
        if (src_clear) begin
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
        if (src_clear) begin
          sent_sequence <= 1'b0;
        end else if (idle && changed) begin
          sent_sequence <= src_data[0];
        end
      end
    end
  endgenerate

  always_ff @(posedge src_clk) begin
    if (src_clear) begin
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
  lpc_sync u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      dst_data    <= '0;
      dst_update  <= 1'b0;
    end else begin
      dst_update <= (request_seen != acknowledge);
      if (request_seen != acknowledge) begin
        acknowledge <= request_seen;
        dst_data    <= held;
      end
    end
  end

endmodule
