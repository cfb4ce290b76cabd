// Core side of a command crossing: one pulse per flip of the command's sequence bit
module lpc_command_pulse (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic word_sequence,
  input  logic word_update,
  output logic arrival,
  output logic update
);

  logic seen;

  // The APB reset, taken on the core clock, also cancels an arrival. Keep the pulse at
  // exactly two registers: the TRIG_CTRL wait in lpc_apb_regs counts on that depth.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen    <= 1'b0;
      arrival <= 1'b0;
    end else if (clear) begin
      seen    <= 1'b0;
      arrival <= 1'b0;
    end else begin
      arrival <= word_update && (word_sequence != seen);
      if (word_update) begin
        seen <= word_sequence;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update <= 1'b0;
    end else begin
      update <= arrival;
    end
  end

endmodule
