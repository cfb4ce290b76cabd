// Formal bench of lpc_trigger alone: the sequencer against a reference walk on the arm's copies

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

// Two stages as in the top, with last, rearm and the APB reset free. The reference keeps
// its own copy of every stage as each arm takes it, at the edge at which control_update
// and control_arm are both high, and walks the lanes through those copies by stage
// number. The command takes effect one edge later, as the trigger's own command register
// does. Every input may change at every step, between clock edges too.
module trigger_hold (
  input logic                            clk,
  input logic                            rst_n,
  input logic [4*lpc_pkg::LANE_BITS-1:0] s5_lanes,
  input logic [2*lpc_pkg::LANE_BITS-1:0] cfg_value,
  input logic [2*lpc_pkg::LANE_BITS-1:0] cfg_mask,
  input logic                            control_update,
  input logic                            control_arm,
  input logic                            control_rearm,
  input logic [2:0]                      control_last,
  input logic                            apb_reset
);

  localparam int LANE_BITS = lpc_pkg::LANE_BITS;
  localparam int STAGES    = 2;

  logic [3:0] s7_fire;
  logic       armed;
  logic       fired;
  logic [2:0] fire_count;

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
    .control_last   (control_last),
    .apb_reset      (apb_reset),
    .s7_fire        (s7_fire),
    .armed          (armed),
    .fired          (fired),
    .fire_count     (fire_count)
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

  // stage copies as the last arm took them, and their compares
  logic [LANE_BITS-1:0] copy_value [STAGES];
  logic [LANE_BITS-1:0] copy_mask  [STAGES];
  logic [3:0]           copy_match [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < STAGES; k++) begin
        copy_value[k] <= '0;
        copy_mask[k]  <= '0;
        copy_match[k] <= '0;
      end
    end else begin
      for (int k = 0; k < STAGES; k++) begin
        if (control_update && control_arm) begin
          copy_value[k] <= cfg_value[k*LANE_BITS +: LANE_BITS];
          copy_mask[k]  <= cfg_mask[k*LANE_BITS +: LANE_BITS];
        end
        for (int lane = 0; lane < 4; lane++) begin
          copy_match[k][lane] <= ((s5_lanes[lane*LANE_BITS +: LANE_BITS] ^ copy_value[k]) & copy_mask[k]) == '0;
        end
      end
    end
  end

  // reference walk
  logic       pending;
  logic       pending_arm;
  logic       pending_rearm;
  logic [2:0] pending_last;
  logic       walking;
  logic [2:0] position;
  logic [2:0] last;
  logic       rearm;
  logic [3:0] reference_fire;
  logic       reference_fired;

  logic       next_walking;
  logic [2:0] next_position;
  logic [3:0] lane_fire;
  logic [3:0] position_match;

  always_comb begin
    next_walking  = walking;
    next_position = position;
    for (int lane = 0; lane < 4; lane++) begin
      position_match = '0;
      for (int k = 0; k < STAGES; k++) begin
        if (next_position == 3'(k)) begin
          position_match = copy_match[k];
        end
      end

      lane_fire[lane] = 1'b0;
      if (next_walking && position_match[lane]) begin
        if (next_position == last) begin
          lane_fire[lane] = 1'b1;
          next_position   = '0;
          next_walking    = rearm;
        end else begin
          next_position = next_position + 3'd1;
        end
      end
    end
  end

  // The APB reset drops a command in its pulse's cycle and in the cycle after it, which
  // the interface allows for a command still crossing. It keeps the fire status.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending         <= 1'b0;
      pending_arm     <= 1'b0;
      pending_rearm   <= 1'b0;
      pending_last    <= '0;
      walking         <= 1'b0;
      position        <= '0;
      last            <= '0;
      rearm           <= 1'b0;
      reference_fire  <= '0;
      reference_fired <= 1'b0;
    end else begin
      pending       <= control_update && !apb_reset;
      pending_arm   <= control_arm;
      pending_rearm <= control_rearm;
      pending_last  <= control_last;

      reference_fire <= lane_fire;

      if (apb_reset) begin
        walking  <= 1'b0;
        position <= '0;
      end else if (pending) begin
        walking  <= pending_arm;
        position <= '0;
        last     <= pending_last;
        rearm    <= pending_rearm;
      end else begin
        walking  <= next_walking;
        position <= next_position;
      end

      if (pending && pending_arm && !apb_reset) begin
        reference_fired <= 1'b0;
      end else if (|lane_fire) begin
        reference_fired <= 1'b1;
      end
    end
  end

  // one cycle back
  logic       last_update;
  logic       last_arm;
  logic       last_rearm;
  logic [2:0] last_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_update <= 1'b0;
      last_arm    <= 1'b0;
      last_rearm  <= 1'b0;
      last_last   <= '0;
    end else begin
      last_update <= control_update;
      last_arm    <= control_arm;
      last_rearm  <= control_rearm;
      last_last   <= control_last;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      // The APB side copies the command's fields at arrival, in the cycle before the
      // pulse, and the next arrival needs a whole crossing loop, so they hold in the
      // cycle after the pulse.
      if (last_update) begin
        assume (control_arm == last_arm);
        assume (control_rearm == last_rearm);
        assume (control_last == last_last);
      end

      // TRIG_CTRL.last is at most TRIGGER_STAGES - 1
      if (control_update) begin
        assume (control_last < 3'(STAGES));
      end

      lane_0 : assert (s7_fire[0] == reference_fire[0]);
      lane_1 : assert (s7_fire[1] == reference_fire[1]);
      lane_2 : assert (s7_fire[2] == reference_fire[2]);
      lane_3 : assert (s7_fire[3] == reference_fire[3]);
      armed_walk  : assert (armed == walking);
      fired_state : assert (fired == reference_fired);
      fire_total  : assert (fire_count == 3'(reference_fire[0]) + 3'(reference_fire[1]) + 3'(reference_fire[2]) + 3'(reference_fire[3]));
    end
  end

endmodule
