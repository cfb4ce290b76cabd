// Formal bench of lpc_trigger alone: an arm's stage copies stay in use until the next arm

// The kit's clock gate as a latch that is open while CLK is low, and an AND
module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable;

endmodule

// Two stages as in the top, with last at 0, so that a fire follows stage 0's match alone.
// We keep our own copy of stage 0 as each arm takes it, at the edge at which
// control_update and control_arm are both high, and match the lanes with it. Every
// input may change at every step, between clock edges too.
module trigger_hold (
  input logic                            clk,
  input logic                            rst_n,
  input logic [4*lpc_pkg::LANE_BITS-1:0] s5_lanes,
  input logic [2*lpc_pkg::LANE_BITS-1:0] cfg_value,
  input logic [2*lpc_pkg::LANE_BITS-1:0] cfg_mask,
  input logic                            control_update,
  input logic                            control_arm,
  input logic                            control_rearm
);

  localparam int LANE_BITS = lpc_pkg::LANE_BITS;

  logic [3:0] s7_fire;
  logic       armed;
  logic       fired_unused;
  logic [2:0] fire_count_unused;

  lpc_trigger dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .s5_lanes       (s5_lanes),
    .cfg_value      (cfg_value),
    .cfg_mask       (cfg_mask),
    .control_update (control_update),
    .control_arm    (control_arm),
    .control_rearm  (control_rearm),
    .control_last   (3'd0),
    .apb_reset      (1'b0),
    .s7_fire        (s7_fire),
    .armed          (armed),
    .fired          (fired_unused),
    .fire_count     (fire_count_unused)
  );

  // clock and reset
  logic [1:0] steps = 2'd0;

  always @($global_clock) begin
    if (steps != 2'd3) begin
      steps <= steps + 2'd1;
    end
    if (steps != 2'd0) begin
      assume (clk == !$past(clk));
    end
    assume (rst_n == (steps == 2'd3));
  end

  // stage 0 as the last arm took it
  logic [LANE_BITS-1:0] arm_value;
  logic [LANE_BITS-1:0] arm_mask;
  logic [3:0]           arm_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_value <= '0;
      arm_mask  <= '0;
      arm_match <= '0;
    end else begin
      if (control_update && control_arm) begin
        arm_value <= cfg_value[LANE_BITS-1:0];
        arm_mask  <= cfg_mask[LANE_BITS-1:0];
      end
      for (int lane = 0; lane < 4; lane++) begin
        arm_match[lane] <= ((s5_lanes[lane*LANE_BITS +: LANE_BITS] ^ arm_value) & arm_mask) == '0;
      end
    end
  end

  // one cycle back
  logic       last_update;
  logic       last_arm;
  logic       last_armed;
  logic [3:0] last_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_update <= 1'b0;
      last_arm    <= 1'b0;
      last_armed  <= 1'b0;
      last_match  <= '0;
    end else begin
      last_update <= control_update;
      last_arm    <= control_arm;
      last_armed  <= armed;
      last_match  <= arm_match;
    end
  end

  // The APB side copies the command's fields in the cycle before the pulse, and the next
  // command needs a whole crossing loop, so control_arm holds in the cycle after it.
  always @(posedge clk) begin
    if (rst_n) begin
      if (last_update) begin
        assume (control_arm == last_arm);
      end

      lane_0 : assert (s7_fire[0] == (last_armed && last_match[0]));
      lane_1 : assert (!s7_fire[1] || last_match[1]);
      lane_2 : assert (!s7_fire[2] || last_match[2]);
      lane_3 : assert (!s7_fire[3] || last_match[3]);
    end
  end

endmodule
