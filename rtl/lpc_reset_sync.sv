// Reset synchronizer: release after two clock edges, assertion at once or, with
// SYNCHRONOUS (falling edge only), also after two edges
module lpc_reset_sync #(
  parameter bit FALLING_EDGE = 1'b0,
  parameter bit SYNCHRONOUS  = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // SYNCHRONOUS takes the pin as data, so that the reset also falls at a clock edge and
  // nothing that it clears changes between two edges
  generate
    if (SYNCHRONOUS && FALLING_EDGE) begin : g_falling_synchronous
      // The kit has no falling-edge flop without a reset, and synthesis would otherwise
      // clock a rising-edge one through an inverter that the scan and tree stages don't
      // follow. The reset pins are tied off.
      sky130_fd_sc_hd__dfrtn_1 u_stage1 (
        .CLK_N   (clk),
        .D       (rst_in_n),
        .RESET_B (1'b1),
        .Q       (stage1)
      );

      sky130_fd_sc_hd__dfrtn_1 u_stage2 (
        .CLK_N   (clk),
        .D       (stage1),
        .RESET_B (1'b1),
        .Q       (stage2)
      );
    end else if (FALLING_EDGE) begin : g_falling
      always_ff @(negedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
          stage1 <= 1'b0;
          stage2 <= 1'b0;
        end else begin
          stage1 <= 1'b1;
          stage2 <= stage1;
        end
      end
    end else begin : g_rising
      always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
          stage1 <= 1'b0;
          stage2 <= 1'b0;
        end else begin
          stage1 <= 1'b1;
          stage2 <= stage1;
        end
      end
    end
  endgenerate

  // scan takes the reset straight from the pin so that the tester controls it
  assign rst_out_n = scan_mode ? rst_in_n : stage2;

endmodule
