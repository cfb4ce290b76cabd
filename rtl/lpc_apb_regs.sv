// APB3 registers and every crossing between pclk and the core clock. Writes land in
// pclk registers, and each configuration group and command word crosses to the core on
// its own closed-loop bus synchronizer. Status, the counter snapshot and the popped
// record come back the same way. Every command word carries a sequence bit that flips
// on each write, so the core acts once per command, and a command write holds
// apb_pready low until its crossing is free. From release 1.3 a trigger fire can also
// raise apb_irq, through a pending bit that follows the crossed fire status.
module lpc_apb_regs
  import lpc_pkg::*;
#(
  parameter int STAGES = 4
) (
  input  logic                        pclk,
  input  logic                        presetn,
  input  logic                        scan_mode,
  input  logic                        scan_en,
  input  logic                        apb_psel,
  input  logic                        apb_penable,
  input  logic                        apb_pwrite,
  input  logic [11:0]                 apb_paddr,
  input  logic [31:0]                 apb_pwdata,
  output logic [31:0]                 apb_prdata,
  output logic                        apb_pready,
  output logic                        apb_pslverr,
  output logic                        apb_irq,

  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic                        core_ready,

  output logic                        cfg_sata,
  output logic [STAGES*LANE_BITS-1:0] cfg_value,
  output logic [STAGES*LANE_BITS-1:0] cfg_mask,
  output logic                        control_update,
  output logic                        control_arm,
  output logic                        control_rearm,
  output logic [2:0]                  control_last,
  output logic                        mode_update,
  output logic                        mode_target,
  output logic                        snapshot_update,
  output logic                        pop_update,
  output logic                        apb_reset,

  input  logic                        mode_lo,
  input  logic                        mode_done,
  input  logic                        trigger_armed,
  input  logic                        trigger_fired,
  input  logic                        nonempty,
  input  logic [COUNTERS*32-1:0]      snapshot,
  input  logic                        snapshot_done,
  input  logic                        pop_valid,
  input  logic [63:0]                 pop_record,
  input  logic                        pop_done
);

  localparam logic [9:0] WORD_ID        = 10'd0;
  localparam logic [9:0] WORD_CTRL      = 10'd1;
  localparam logic [9:0] WORD_MODE      = 10'd2;
  localparam logic [9:0] WORD_STATUS    = 10'd3;
  localparam logic [9:0] WORD_SNAP      = 10'd4;
  localparam logic [9:0] WORD_POP       = 10'd5;
  localparam logic [9:0] WORD_EVENT_LO  = 10'd6;
  localparam logic [9:0] WORD_EVENT_HI  = 10'd7;
  localparam logic [9:0] WORD_TRIG_CTRL = 10'd8;
  localparam int         WORD_TRIG      = 16;
  localparam int         WORD_COUNTER   = 64;
  localparam int         STAGE_BITS     = 2 * LANE_BITS;

  // resets seen in each domain
  logic apb_rst_n;
  logic apb_released;
  logic core_running;
  logic core_in_reset;
  logic core_seen_ready;

  // The APB side releases on falling pclk edges, half a cycle ahead of a rising-edge
  // chain, so an access whose setup phase starts with the release of presetn is
  // answered after one wait state. Recovery at the APB registers is timed over half a
  // pclk period. The reset also falls on a falling edge, so that the registers which
  // the crossings' held words sample never clear between two rising edges.
  lpc_reset_sync #(
    .FALLING_EDGE (1'b1),
    .SYNCHRONOUS  (1'b1)
  ) u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  // Each side takes the other side's reset as data, through a synchronizer that takes
  // no reset at all, so that it acts at this side's clock edges only and shows the other
  // side's state through this side's own reset too. The core's state on pclk must be
  // right at once after presetn alone, because the first access after it is served, and
  // the bus synchronizers' sources take the other side's reset from these outputs.
  lpc_sync #(
    .WIDTH (2)
  ) u_core_state_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     ({rst_core_n, core_ready}),
    .q     ({core_running, core_seen_ready})
  );

  lpc_sync u_apb_reset_seen (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (apb_rst_n),
    .q     (apb_released)
  );

  assign core_in_reset = !core_running;
  assign apb_reset     = !apb_released;

  // register state on pclk
  logic                 ctrl_sata;
  logic                 irq_enable;
  logic                 irq_trigger;
  logic                 trigger_pending;
  logic                 fire_clear_seen;
  logic                 mode_written;
  logic                 mode_sequence;
  logic                 snap_sequence;
  logic                 pop_sequence;
  logic                 trig_arm;
  logic                 trig_rearm;
  logic [2:0]           trig_last;
  logic                 trig_sequence;
  logic                 trig_sent;
  logic [LANE_BITS-1:0] trig_value [STAGES];
  logic [LANE_BITS-1:0] trig_mask  [STAGES];

  // crossing state seen on pclk
  logic                 sata_busy;
  logic [STAGES-1:0]    stage_busy;
  logic                 trig_busy;
  logic                 mode_busy;
  logic                 snap_busy;
  logic                 pop_busy;
  logic                 sata_clearing_unused;
  logic                 trig_clearing_unused;
  logic                 mode_clearing_unused;
  logic                 snap_clearing_unused;
  logic                 pop_clearing_unused;
  logic [4:0]           status_seen;
  logic [COUNTERS*32:0] snapshot_seen;
  logic [65:0]          popped_seen;
  logic                 status_update;
  logic                 snapshot_update_unused;
  logic                 popped_update_unused;

  logic                   seen_mode_lo;
  logic                   seen_fired;
  logic                   seen_armed;
  logic                   seen_nonempty;
  logic                   seen_mode_answer;
  logic [COUNTERS*32-1:0] seen_counters;
  logic                   seen_snap_answer;
  logic [63:0]            seen_record;
  logic                   seen_record_valid;
  logic                   seen_pop_answer;

  assign {seen_mode_lo, seen_fired, seen_armed, seen_nonempty, seen_mode_answer} = status_seen;
  assign {seen_counters, seen_snap_answer} = snapshot_seen;
  assign {seen_record, seen_record_valid, seen_pop_answer} = popped_seen;

  logic mode_pending;
  logic snap_pending;
  logic pop_pending;

  // Every answer carries the core's copy of the sequence, so a command is pending
  // exactly while the two copies differ.
  assign mode_pending = mode_sequence ^ seen_mode_answer;
  assign snap_pending = snap_sequence ^ seen_snap_answer;
  assign pop_pending  = pop_sequence ^ seen_pop_answer;

  // access decode
  logic [9:0]  word;
  logic [1:0]  byte_offset_unused;
  logic        access;
  logic        mapped;
  logic        error;
  logic        hold_write;
  logic        finish;
  logic        write_now;
  logic        trig_issue;
  logic [31:0] read_data;

  assign word               = apb_paddr[11:2];
  assign byte_offset_unused = apb_paddr[1:0];
  assign access             = apb_psel && apb_penable && !apb_pready;

  always_comb begin
    mapped    = 1'b1;
    read_data = '0;

    unique case (word)
      WORD_ID:        read_data = BLOCK_ID;
      WORD_CTRL:      read_data = {29'b0, irq_trigger, irq_enable, ctrl_sata};
      WORD_MODE:      read_data = {22'b0, mode_pending, seen_mode_lo, 7'b0, mode_written};
      WORD_STATUS:    read_data = {23'b0, seen_mode_lo, 1'b0, trigger_pending, pop_pending,
                                   snap_pending, seen_nonempty, seen_fired, seen_armed, core_seen_ready};
      WORD_SNAP:      read_data = {31'b0, snap_pending};
      WORD_POP:       read_data = {30'b0, seen_record_valid, pop_pending};
      WORD_EVENT_LO:  read_data = seen_record[31:0];
      WORD_EVENT_HI:  read_data = seen_record[63:32];
      WORD_TRIG_CTRL: read_data = {25'b0, trig_last, 2'b0, trig_rearm, trig_arm};
      default: begin
        mapped = 1'b0;

        // trigger stages and counters, as an AND-OR so the read mux stays shallow
        for (int k = 0; k < STAGES; k++) begin
          if (word[9:2] == 8'((WORD_TRIG / 4) + k)) begin
            mapped = 1'b1;
          end
          read_data |= {32{word == 10'(WORD_TRIG + 4 * k)}} & trig_value[k][31:0];
          read_data |= {32{word == 10'(WORD_TRIG + 4 * k + 1)}} & {20'b0, trig_value[k][43:32]};
          read_data |= {32{word == 10'(WORD_TRIG + 4 * k + 2)}} & trig_mask[k][31:0];
          read_data |= {32{word == 10'(WORD_TRIG + 4 * k + 3)}} & {20'b0, trig_mask[k][43:32]};
        end

        for (int n = 0; n < COUNTERS; n++) begin
          if (word == 10'(WORD_COUNTER + n)) begin
            mapped = 1'b1;
          end
          read_data |= {32{word == 10'(WORD_COUNTER + n)}} & seen_counters[32*n +: 32];
        end
      end
    endcase
  end

  assign error = !mapped || (!core_seen_ready && word != WORD_ID);

  // A command write waits for the previous command and its answer. TRIG_CTRL waits
  // twice: first for every configuration loop to be idle, so the arm finds the stages
  // and link mode written before it, and then for its own loop, so a stage written
  // after the arm cannot reach the core first. The second wait still holds when the
  // core clock pauses right after the capture, because the arm reaches the trigger on
  // the third core edge after it and a later stage loop needs three edges to land.
  always_comb begin
    hold_write = 1'b0;
    if (access && apb_pwrite && !error) begin
      unique case (word)
        WORD_MODE:      hold_write = mode_pending || mode_busy;
        WORD_SNAP:      hold_write = snap_pending || snap_busy;
        WORD_POP:       hold_write = pop_pending || pop_busy;
        WORD_TRIG_CTRL: hold_write = !trig_sent || trig_busy;
        default:        hold_write = 1'b0;
      endcase
    end
  end

  assign trig_issue = access && apb_pwrite && !error && word == WORD_TRIG_CTRL && !trig_sent
                      && !trig_busy && !(|stage_busy) && !sata_busy;
  assign finish     = access && !hold_write;
  assign write_now  = finish && apb_pwrite && !error;

  // bus response
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
      apb_irq     <= 1'b0;
    end else begin
      apb_pready <= finish;

      // The trigger term waits for the core to be seen ready, because until then a
      // write that would clear the pending bit ends with pslverr.
      apb_irq    <= (irq_enable && seen_nonempty) || (irq_trigger && trigger_pending && core_seen_ready);
      if (finish) begin
        apb_pslverr <= error;
        apb_prdata  <= (apb_pwrite || error) ? 32'b0 : read_data;
      end
    end
  end

  // control registers
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ctrl_sata     <= 1'b0;
      irq_enable    <= 1'b0;
      irq_trigger   <= 1'b0;
      mode_written  <= 1'b0;
      mode_sequence <= 1'b0;
      snap_sequence <= 1'b0;
      pop_sequence  <= 1'b0;
      trig_arm      <= 1'b0;
      trig_rearm    <= 1'b0;
      trig_last     <= '0;
      trig_sequence <= 1'b0;
      trig_sent     <= 1'b0;
    end else begin
      if (write_now && word == WORD_CTRL) begin
        ctrl_sata   <= apb_pwdata[0];
        irq_enable  <= apb_pwdata[1];
        irq_trigger <= apb_pwdata[2];
      end

      if (write_now && word == WORD_MODE) begin
        mode_written  <= apb_pwdata[0];
        mode_sequence <= !mode_sequence;
      end

      if (write_now && word == WORD_SNAP) begin
        snap_sequence <= !snap_sequence;
      end

      if (write_now && word == WORD_POP) begin
        pop_sequence <= !pop_sequence;
      end

      if (trig_issue) begin
        trig_arm      <= apb_pwdata[0];
        trig_rearm    <= apb_pwdata[1];
        trig_last     <= apb_pwdata[6:4];
        trig_sequence <= !trig_sequence;
        trig_sent     <= 1'b1;
      end else if (finish) begin
        trig_sent <= 1'b0;
      end

      // Commands still crossing when the core drops out are lost with the core state,
      // so both sides restart their sequences from 0.
      if (!core_seen_ready) begin
        mode_sequence <= 1'b0;
        snap_sequence <= 1'b0;
        pop_sequence  <= 1'b0;
        trig_sequence <= 1'b0;
      end
    end
  end

  // trigger stage registers, one clock gate per word
  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    logic [3:0] part_write;
    logic [3:0] part_clk;

    for (genvar j = 0; j < 4; j++) begin : g_part
      assign part_write[j] = write_now && word == 10'(WORD_TRIG + 4 * k + j);

      lpc_clock_gate u_gate (
        .clk     (pclk),
        .enable  (part_write[j]),
        .scan_en (scan_en),
        .gclk    (part_clk[j])
      );
    end

    logic [31:0]           value_low;
    logic [LANE_BITS-33:0] value_high;
    logic [31:0]           mask_low;
    logic [LANE_BITS-33:0] mask_high;

    always_ff @(posedge part_clk[0] or negedge apb_rst_n) begin
      if (!apb_rst_n) begin
        value_low <= '0;
      end else begin
        value_low <= apb_pwdata;
      end
    end

    always_ff @(posedge part_clk[1] or negedge apb_rst_n) begin
      if (!apb_rst_n) begin
        value_high <= '0;
      end else begin
        value_high <= apb_pwdata[LANE_BITS-33:0];
      end
    end

    always_ff @(posedge part_clk[2] or negedge apb_rst_n) begin
      if (!apb_rst_n) begin
        mask_low <= '0;
      end else begin
        mask_low <= apb_pwdata;
      end
    end

    always_ff @(posedge part_clk[3] or negedge apb_rst_n) begin
      if (!apb_rst_n) begin
        mask_high <= '0;
      end else begin
        mask_high <= apb_pwdata[LANE_BITS-33:0];
      end
    end

    assign trig_value[k] = {value_high, value_low};
    assign trig_mask[k]  = {mask_high, mask_low};

    // stage configuration crossing
    logic [STAGE_BITS-1:0] stage_core;
    logic                  stage_update_unused;
    logic                  stage_clearing_unused;

    lpc_bus_sync #(
      .WIDTH (STAGE_BITS)
    ) u_stage_sync (
      .src_clk      (pclk),
      .src_rst_n    (apb_rst_n),
      .src_clear    (core_in_reset),
      .src_data     ({trig_mask[k], trig_value[k]}),
      .src_busy     (stage_busy[k]),
      .src_clearing (stage_clearing_unused),
      .dst_clk      (clk_core),
      .dst_rst_n    (rst_core_n),
      .dst_data     (stage_core),
      .dst_update   (stage_update_unused)
    );

    assign cfg_value[k*LANE_BITS +: LANE_BITS] = stage_core[LANE_BITS-1:0];
    assign cfg_mask[k*LANE_BITS +: LANE_BITS]  = stage_core[STAGE_BITS-1:LANE_BITS];
  end

  // link mode crossing
  logic sata_update_unused;

  lpc_bus_sync #(
    .WIDTH (1)
  ) u_sata_sync (
    .src_clk      (pclk),
    .src_rst_n    (apb_rst_n),
    .src_clear    (core_in_reset),
    .src_data     (ctrl_sata),
    .src_busy     (sata_busy),
    .src_clearing (sata_clearing_unused),
    .dst_clk      (clk_core),
    .dst_rst_n    (rst_core_n),
    .dst_data     (cfg_sata),
    .dst_update   (sata_update_unused)
  );

  // command crossings
  logic [1:0] mode_word;
  logic       mode_word_update;
  logic       mode_arrival;
  logic       snap_word;
  logic       snap_word_update;
  logic       snap_arrival_unused;
  logic       pop_word;
  logic       pop_word_update;
  logic       pop_arrival_unused;
  logic [5:0] trig_word;
  logic       trig_word_update;
  logic       trig_arrival;

  lpc_bus_sync #(
    .WIDTH (2)
  ) u_mode_sync (
    .src_clk      (pclk),
    .src_rst_n    (apb_rst_n),
    .src_clear    (core_in_reset),
    .src_data     ({mode_written, mode_sequence}),
    .src_busy     (mode_busy),
    .src_clearing (mode_clearing_unused),
    .dst_clk      (clk_core),
    .dst_rst_n    (rst_core_n),
    .dst_data     (mode_word),
    .dst_update   (mode_word_update)
  );

  lpc_command_pulse u_mode_pulse (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .clear           (apb_reset),
    .word_sequence   (mode_word[0]),
    .word_update     (mode_word_update),
    .arrival         (mode_arrival),
    .update          (mode_update)
  );

  lpc_bus_sync #(
    .WIDTH (1)
  ) u_snap_sync (
    .src_clk      (pclk),
    .src_rst_n    (apb_rst_n),
    .src_clear    (core_in_reset),
    .src_data     (snap_sequence),
    .src_busy     (snap_busy),
    .src_clearing (snap_clearing_unused),
    .dst_clk      (clk_core),
    .dst_rst_n    (rst_core_n),
    .dst_data     (snap_word),
    .dst_update   (snap_word_update)
  );

  lpc_command_pulse u_snap_pulse (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .clear           (apb_reset),
    .word_sequence   (snap_word),
    .word_update     (snap_word_update),
    .arrival         (snap_arrival_unused),
    .update          (snapshot_update)
  );

  lpc_bus_sync #(
    .WIDTH (1)
  ) u_pop_sync (
    .src_clk      (pclk),
    .src_rst_n    (apb_rst_n),
    .src_clear    (core_in_reset),
    .src_data     (pop_sequence),
    .src_busy     (pop_busy),
    .src_clearing (pop_clearing_unused),
    .dst_clk      (clk_core),
    .dst_rst_n    (rst_core_n),
    .dst_data     (pop_word),
    .dst_update   (pop_word_update)
  );

  lpc_command_pulse u_pop_pulse (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .clear           (apb_reset),
    .word_sequence   (pop_word),
    .word_update     (pop_word_update),
    .arrival         (pop_arrival_unused),
    .update          (pop_update)
  );

  lpc_bus_sync #(
    .WIDTH (6)
  ) u_trig_sync (
    .src_clk      (pclk),
    .src_rst_n    (apb_rst_n),
    .src_clear    (core_in_reset),
    .src_data     ({trig_last, trig_rearm, trig_arm, trig_sequence}),
    .src_busy     (trig_busy),
    .src_clearing (trig_clearing_unused),
    .dst_clk      (clk_core),
    .dst_rst_n    (rst_core_n),
    .dst_data     (trig_word),
    .dst_update   (trig_word_update)
  );

  lpc_command_pulse u_trig_pulse (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .clear           (apb_reset),
    .word_sequence   (trig_word[0]),
    .word_update     (trig_word_update),
    .arrival         (trig_arrival),
    .update          (control_update)
  );

  // Command fields are copied at arrival because an APB reset clears the crossing's
  // word, and the pulse that follows must still carry the fields it was sent with.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mode_target   <= 1'b0;
      control_arm   <= 1'b0;
      control_rearm <= 1'b0;
      control_last  <= '0;
    end else begin
      if (mode_arrival) begin
        mode_target <= mode_word[1];
      end
      if (trig_arrival) begin
        control_arm   <= trig_word[1];
        control_rearm <= trig_word[2];
        control_last  <= trig_word[5:3];
      end
    end
  end

  // core answers: mode, snapshot, pop
  logic [2:0] answer_update;
  logic [2:0] answer_done;
  logic [2:0] outstanding;
  logic [2:0] answer_sequence;

  assign answer_update = {pop_update, snapshot_update, mode_update};
  assign answer_done   = {pop_done, snapshot_done, mode_done};

  // An answer counts only for a command we delivered since the last APB reset, so a
  // command that was already in the core at that reset is not reported afterwards.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      outstanding <= '0;
    end else if (apb_reset) begin
      outstanding <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        if (answer_update[c]) begin
          outstanding[c] <= 1'b1;
        end else if (answer_done[c]) begin
          outstanding[c] <= 1'b0;
        end
      end
    end
  end

  // After rst_n the answer sequences restart from 0, as the APB side's command sequences
  // do. The snapshot's and the popped record's sequences cross with no copy of their own,
  // so each clears at a core edge at which its loop is idle, and never while the APB side
  // may be taking it. The status loop holds its own copy. presetn clears all three while
  // the APB side takes nothing, so each clears with its crossing's source, also when the
  // core clock first runs after the APB side's reset.
  logic [2:0] answer_idle;
  logic [2:0] answer_clearing;
  logic [2:0] sequence_restart;
  logic       snapshot_idle;
  logic       popped_idle;

  assign answer_idle = {popped_idle, snapshot_idle, 1'b1};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sequence_restart <= '1;
    end else begin
      sequence_restart <= sequence_restart & ~answer_idle;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 3; c++) begin
      if (apb_reset || answer_clearing[c] || (sequence_restart[c] && answer_idle[c])) begin
        answer_sequence[c] <= 1'b0;
      end else if (answer_done[c] && outstanding[c]) begin
        answer_sequence[c] <= !answer_sequence[c];
      end
    end
  end

  // answer crossings
  logic status_busy_unused;
  logic status_idle;
  logic snapshot_busy_unused;
  logic popped_busy_unused;

  // An arm clears the fire status, but while the status loop is busy that clear need
  // not reach the APB side before a later fire sets it again. So the status word shows
  // the fire status clear from each arm until the loop is next idle, when it takes that
  // word, and a fire after the arm always crosses as a new one.
  logic arm_unreported;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      arm_unreported <= 1'b0;
    end else if (apb_reset) begin
      arm_unreported <= 1'b0;
    end else if (control_update && control_arm) begin
      arm_unreported <= 1'b1;
    end else if (status_idle) begin
      arm_unreported <= 1'b0;
    end
  end

  lpc_bus_sync #(
    .WIDTH (5)
  ) u_status_sync (
    .src_clk      (clk_core),
    .src_rst_n    (rst_core_n),
    .src_clear    (apb_reset),
    .src_data     ({mode_lo, trigger_fired && !arm_unreported, trigger_armed, nonempty, answer_sequence[0]}),
    .src_busy     (status_busy_unused),
    .src_idle     (status_idle),
    .src_clearing (answer_clearing[0]),
    .dst_clk      (pclk),
    .dst_rst_n    (apb_rst_n),
    .dst_data     (status_seen),
    .dst_update   (status_update)
  );

  // trigger interrupt
  //
  // A fire is new when a status word shows the fire status set and the last word before
  // it since presetn showed it clear. The core keeps its fire status through an APB
  // reset, so fire_clear_seen starts at 0, and a fire status that comes back set after
  // presetn is not taken for a new fire. A fire seen in the cycle of the clearing write
  // wins, so that it is not lost.
  logic fire_new;
  logic pending_clear;

  assign fire_new      = status_update && seen_fired && fire_clear_seen;
  assign pending_clear = write_now && word == WORD_STATUS && apb_pwdata[6];

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      fire_clear_seen <= 1'b0;
      trigger_pending <= 1'b0;
    end else begin
      if (status_update) begin
        fire_clear_seen <= !seen_fired;
      end

      if (fire_new) begin
        trigger_pending <= 1'b1;
      end else if (pending_clear) begin
        trigger_pending <= 1'b0;
      end
    end
  end

  // The snapshot register holds still until the next SNAP, which cannot arrive before
  // this word has been taken, so the crossing needs no copy of its own.
  lpc_bus_sync #(
    .WIDTH         (COUNTERS * 32 + 1),
    .HOLD_REGISTER (1'b0)
  ) u_snapshot_sync (
    .src_clk      (clk_core),
    .src_rst_n    (rst_core_n),
    .src_clear    (apb_reset),
    .src_data     ({snapshot, answer_sequence[1]}),
    .src_busy     (snapshot_busy_unused),
    .src_idle     (snapshot_idle),
    .src_clearing (answer_clearing[1]),
    .dst_clk      (pclk),
    .dst_rst_n    (apb_rst_n),
    .dst_data     (snapshot_seen),
    .dst_update   (snapshot_update_unused)
  );

  lpc_bus_sync #(
    .WIDTH         (66),
    .HOLD_REGISTER (1'b0)
  ) u_popped_sync (
    .src_clk      (clk_core),
    .src_rst_n    (rst_core_n),
    .src_clear    (apb_reset),
    .src_data     ({pop_record, pop_valid, answer_sequence[2]}),
    .src_busy     (popped_busy_unused),
    .src_idle     (popped_idle),
    .src_clearing (answer_clearing[2]),
    .dst_clk      (pclk),
    .dst_rst_n    (apb_rst_n),
    .dst_data     (popped_seen),
    .dst_update   (popped_update_unused)
  );

  // checks
  arm_after_configuration : assert property (@(posedge pclk)
    !trig_issue || !(|stage_busy));

  // a host reset with presetn can end its access in the cycle in which apb_pready is high
  ready_ends_access : assert property (@(posedge pclk)
    !apb_rst_n || !apb_pready || $past(apb_psel && apb_penable && !apb_pready));

endmodule
