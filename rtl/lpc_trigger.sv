// Trigger sequencer. Every stage compares its value and mask with the four S5 lanes
// and registers the matches at S6. At S7 we take the lanes i0, i1, t0 and t1 in turn
// against the current stage. One cycle can therefore advance several stages and, with
// rearm, fire more than once. The stage is held one-hot and reads all zero while disarmed.
// A command reaches the sequencer one cycle after the stage copies load, so the first
// walk after an arm sees only matches made with the new copies.
module lpc_trigger
  import lpc_pkg::*;
#(
  parameter int STAGES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [4*LANE_BITS-1:0]      s5_lanes,
  input  logic [STAGES*LANE_BITS-1:0] cfg_value,
  input  logic [STAGES*LANE_BITS-1:0] cfg_mask,
  input  logic                        control_update,
  input  logic                        control_arm,
  input  logic                        control_rearm,
  input  logic [2:0]                  control_last,
  input  logic                        apb_reset,
  output logic [3:0]                  s7_fire,
  output logic                        armed,
  output logic                        fired,
  output logic [2:0]                  fire_count
);

  logic [STAGES-1:0] stage;
  logic [STAGES-1:0] last_stage;
  logic [STAGES-1:0] last_decoded;
  logic              rearm;
  logic              command;
  logic              load;
  logic [3:0]        stage_match [STAGES];
  logic [STAGES-1:0] lane_match  [4];
  logic [STAGES-1:0] lane_hold   [4];
  logic [STAGES-1:0] lane_step   [4];
  logic [STAGES-1:0] lane_last   [4];
  logic [STAGES-1:0] lane_restart[4];
  logic [STAGES-1:0] walk        [5];
  logic [3:0]        lane_fire;

  assign armed = |stage;

  // An arm command reloads the copies even while armed, because every arm must start
  // with the configuration written before it. The APB side holds the arm until every
  // configuration crossing is idle, and the copies never see a changing word.
  // The copies hold in the cycle between the load and the command, because a stage
  // written after the arm can already be on cfg_value at the next edge.
  assign load = (!armed && !command) || (control_update && control_arm);

  // Delaying the command instead of muxing the new configuration into the compare
  // keeps S6 free of a select.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command <= 1'b0;
    end else begin
      command <= control_update && !apb_reset;
    end
  end

  // stages
  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    lpc_trigger_stage u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .load      (load),
      .cfg_value (cfg_value[k*LANE_BITS +: LANE_BITS]),
      .cfg_mask  (cfg_mask[k*LANE_BITS +: LANE_BITS]),
      .s5_lanes  (s5_lanes),
      .match     (stage_match[k])
    );

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign lane_match[lane][k] = stage_match[k][lane];
    end
  end

  // The walk through the lanes is the long path of S7. For each lane and stage we
  // precompute whether that stage holds, steps on or fires there. Each lane then costs
  // one AND-OR on the one-hot walk, and the rearm restart is one wide OR into stage 0.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_hold[lane]    = ~lane_match[lane];
      lane_step[lane]    = lane_match[lane] & ~last_stage;
      lane_last[lane]    = lane_match[lane] & last_stage;
      lane_restart[lane] = lane_last[lane] & {STAGES{rearm}};
    end
  end

  // walk
  always_comb begin
    walk[0] = stage;
    for (int lane = 0; lane < 4; lane++) begin
      lane_fire[lane] = |(walk[lane] & lane_last[lane]);
      walk[lane+1]    = (walk[lane] & lane_hold[lane]) | ((walk[lane] & lane_step[lane]) << 1);
      walk[lane+1][0] = walk[lane+1][0] | (|(walk[lane] & lane_restart[lane]));
    end
  end

  // last stage decode, clamped to the top stage
  always_comb begin
    for (int k = 0; k < STAGES; k++) begin
      last_decoded[k] = (control_last == 3'(k));
    end
    if (control_last > 3'(STAGES - 1)) begin
      last_decoded[STAGES-1] = 1'b1;
    end
  end

  // sequencer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage      <= '0;
      last_stage <= STAGES'(1);
      rearm      <= 1'b0;
      fired      <= 1'b0;
      s7_fire    <= '0;
    end else begin
      s7_fire <= lane_fire;

      if (apb_reset) begin
        stage      <= '0;
        last_stage <= STAGES'(1);
        rearm      <= 1'b0;
      end else if (command) begin
        stage      <= control_arm ? STAGES'(1) : '0;
        last_stage <= last_decoded;
        rearm      <= control_rearm;
      end else begin
        stage <= walk[4];
      end

      if (command && control_arm && !apb_reset) begin
        fired <= 1'b0;
      end else if (|lane_fire) begin
        fired <= 1'b1;
      end
    end
  end

  assign fire_count = 3'(s7_fire[0]) + 3'(s7_fire[1]) + 3'(s7_fire[2]) + 3'(s7_fire[3]);

  // verilator lint_off SYNCASYNCNET
  stage_one_hot : assert property (@(posedge clk) disable iff (!rst_n) (stage & (stage - STAGES'(1))) == '0);
  last_one_hot  : assert property (@(posedge clk) disable iff (!rst_n) (last_stage != '0) && ((last_stage & (last_stage - STAGES'(1))) == '0));
  // verilator lint_on SYNCASYNCNET

endmodule
