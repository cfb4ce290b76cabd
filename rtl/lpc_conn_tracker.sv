// Connection tracker: follows the SAS connection (or the SATA frame handshake)
// over the lanes i0, i1, t0, t1 of a cycle in that order and tags every lane that
// breaks a rule. The four-step update at S4 works on small offsets from the
// registered counts, with the flags and candidate values of every offset taken
// from the registers beside the chain. Frame records and the connection table
// live in single-port SRAMs behind request queues fed from the S4 events, so they
// never hold the stream.
module lpc_conn_tracker
  import lpc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          sata,

  input  logic          s3_i_valid,
  input  logic          s3_i_mark,
  input  logic [63:0]   s3_i_dword,
  input  logic [7:0]    s3_i_k,
  input  logic [11:0]   s3_i_code,
  input  logic [1:0]    s3_i_cv,
  input  logic [1:0]    s3_i_first,
  input  logic [15:0]   s3_i_ftype,
  input  logic [1:0]    s3_i_open,
  input  logic [8:0]    s3_i_index,
  input  logic [11:0]   s3_i_tag,

  input  logic          s3_t_valid,
  input  logic          s3_t_mark,
  input  logic [63:0]   s3_t_dword,
  input  logic [7:0]    s3_t_k,
  input  logic [11:0]   s3_t_code,
  input  logic [1:0]    s3_t_cv,
  input  logic [1:0]    s3_t_first,
  input  logic [15:0]   s3_t_ftype,
  input  logic [1:0]    s3_t_open,
  input  logic [8:0]    s3_t_index,
  input  logic [11:0]   s3_t_tag,

  output logic [175:0]  s5_lanes,
  output logic [1:0]    s5_mark,
  output logic [3:0]    ev_lane_valid,
  output logic [255:0]  ev_lane_record,
  output logic          ev_memory_valid,
  output logic [63:0]   ev_memory_record,
  output logic          inc_connections,
  output logic          inc_rejects,
  output logic          inc_breaks,
  output logic          inc_displaced,
  output logic          core_ready
);

  // verdict bit n is event type n+1
  localparam int V_UNEXPECTED = 0;
  localparam int V_CREDIT     = 1;
  localparam int V_UNPAIRED   = 2;
  localparam int V_OVERFLOW   = 3;
  localparam int V_INTERLOCK  = 4;
  localparam int V_SEQUENCE   = 5;
  localparam int V_HANDSHAKE  = 6;

  // an offset of -2 to +2 from a registered count, one-hot, with bit 2 at 0;
  // a cleared count works on a base of 0
  typedef struct packed {
    logic       cleared;
    logic [4:0] step;
  } offset_t;

  localparam offset_t OFFSET_NONE = '{cleared: 1'b0, step: 5'b00100};
  localparam offset_t OFFSET_CLEARED = '{cleared: 1'b1, step: 5'b00100};

  // -------------------------------------------------------------------------
  // S3 lanes

  logic [31:0] lane_dword [4];
  logic [3:0]  lane_k [4];
  logic [5:0]  lane_code [4];
  logic        lane_cv [4];
  logic        lane_first [4];
  logic [7:0]  lane_ftype [4];
  logic        lane_open [4];
  logic [1:0]  mark;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_dword[lane] = s3_i_dword[32*lane +: 32];
      lane_k[lane] = s3_i_k[4*lane +: 4];
      lane_code[lane] = s3_i_code[6*lane +: 6];
      lane_cv[lane] = s3_i_cv[lane];
      lane_first[lane] = s3_i_first[lane];
      lane_ftype[lane] = s3_i_ftype[8*lane +: 8];
      lane_open[lane] = s3_i_open[lane];
      lane_dword[lane + 2] = s3_t_dword[32*lane +: 32];
      lane_k[lane + 2] = s3_t_k[4*lane +: 4];
      lane_code[lane + 2] = s3_t_code[6*lane +: 6];
      lane_cv[lane + 2] = s3_t_cv[lane];
      lane_first[lane + 2] = s3_t_first[lane];
      lane_ftype[lane + 2] = s3_t_ftype[8*lane +: 8];
      lane_open[lane + 2] = s3_t_open[lane];
    end
  end

  assign mark = {s3_t_valid && s3_t_mark, s3_i_valid && s3_i_mark};

  // lane classes
  logic [3:0] is_open;
  logic [3:0] is_accept;
  logic [3:0] is_reject;
  logic [3:0] is_rrdy;
  logic [3:0] is_sof;
  logic [3:0] is_soaf;
  logic [3:0] is_first;
  logic [3:0] is_eof;
  logic [3:0] is_ack;
  logic [3:0] is_nak;
  logic [3:0] is_done;
  logic [3:0] is_close;
  logic [3:0] is_break;
  logic [3:0] is_hard_reset;
  logic [3:0] is_blocked;
  logic [3:0] is_crc;
  logic [3:0] is_x_rdy;
  logic [3:0] is_r_rdy;
  logic [3:0] is_r_done;
  logic [3:0] is_sync;
  logic [3:0] interlocked;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      is_open[lane] = lane_open[lane];
      is_accept[lane] = lane_code[lane] == CODE_OPEN_ACCEPT;
      is_reject[lane] = lane_code[lane] == CODE_OPEN_REJECT;
      is_rrdy[lane] = lane_code[lane] == CODE_RRDY;
      is_sof[lane] = lane_code[lane] == CODE_SOF || lane_code[lane] == CODE_SOF_CUT;
      is_soaf[lane] = lane_code[lane] == CODE_SOAF || lane_code[lane] == CODE_SOAF_CUT;
      is_first[lane] = lane_first[lane] && lane_code[lane] == CODE_DATA_FRAME;
      is_eof[lane] = lane_code[lane] == CODE_EOF_GOOD || lane_code[lane] == CODE_EOF_BAD;
      is_ack[lane] = lane_code[lane] == CODE_ACK || lane_code[lane] == CODE_NAK;
      is_nak[lane] = lane_code[lane] == CODE_NAK;
      is_done[lane] = lane_code[lane] == CODE_DONE;
      is_close[lane] = lane_code[lane] == CODE_CLOSE;
      is_break[lane] = lane_code[lane] == CODE_BREAK;
      is_hard_reset[lane] = lane_code[lane] == CODE_HARD_RESET;
      is_blocked[lane] = lane_code[lane] == CODE_CREDIT_BLOCKED;
      is_crc[lane] = lane_code[lane] == CODE_EOF_BAD || lane_code[lane] == CODE_EOAF_BAD
                     || lane_code[lane] == CODE_SOF_CUT || lane_code[lane] == CODE_SOAF_CUT;
      is_x_rdy[lane] = lane_code[lane] == CODE_X_RDY;
      is_r_rdy[lane] = lane_code[lane] == CODE_R_RDY;
      is_r_done[lane] = lane_code[lane] == CODE_R_OK || lane_code[lane] == CODE_R_ERR;
      is_sync[lane] = lane_code[lane] == CODE_SYNC;
      interlocked[lane] = lane_ftype[lane] != 8'h01;
    end
  end

  // -------------------------------------------------------------------------
  // S4 state

  logic [2:0]  link;
  logic [1:0]  done;
  logic [1:0]  close;
  logic [1:0]  interlock;
  logic [7:0]  credit [2];
  logic [8:0]  outstanding [2];
  logic [7:0]  frame_count [2];
  logic [3:0]  handshake [2];
  logic [5:0]  previous_code [2];
  logic [1:0]  address_frame;

  // SATA repeats of R_OK and R_ERR
  logic [3:0] code_counted;
  logic [3:0] repeated;

  // We compare each lane with the previous code outside the lane chain to keep S4 short.
  // That is exact because only a direction's own lanes change its previous code, and
  // UNSYNC keeps it.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      code_counted[lane] = lane_code[lane] != CODE_NONE && lane_code[lane] != CODE_ALIGN
                           && lane_code[lane] != CODE_CONT;
    end
    for (int side = 0; side < 2; side++) begin
      repeated[2*side] = lane_code[2*side] == previous_code[side];
      repeated[2*side+1] = lane_code[2*side+1]
                           == (code_counted[2*side] ? lane_code[2*side] : previous_code[side]);
    end
  end

  // flags and candidates of every offset, from the registers
  logic [4:0] credit_zero [2];
  logic [4:0] credit_full [2];
  logic [7:0] credit_candidate [2][5];
  logic [4:0] outstanding_zero [2];
  logic [4:0] outstanding_full [2];
  logic [8:0] outstanding_candidate [2][5];

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      credit_zero[side] = {2'b00, credit[side] == 8'd0, credit[side] == 8'd1, credit[side] == 8'd2};
      credit_full[side] = {credit[side] == 8'd253, credit[side] == 8'd254, credit[side] == 8'd255, 2'b00};
      outstanding_zero[side] = {2'b00, outstanding[side] == 9'd0, outstanding[side] == 9'd1,
                                outstanding[side] == 9'd2};
      outstanding_full[side] = {outstanding[side] == 9'd254, outstanding[side] == 9'd255,
                                outstanding[side] == 9'd256, 2'b00};
      for (int step = 0; step < 5; step++) begin
        credit_candidate[side][step] = credit[side] + 8'(step) - 8'd2;
        outstanding_candidate[side][step] = outstanding[side] + 9'(step) - 9'd2;
      end
    end
  end

  function automatic logic at_zero(input offset_t offset, input logic [4:0] zero);
    if (offset.cleared) begin
      return offset.step[2];
    end
    return |(offset.step & zero);
  endfunction

  function automatic logic at_full(input offset_t offset, input logic [4:0] full);
    if (offset.cleared) begin
      return 1'b0;
    end
    return |(offset.step & full);
  endfunction

  function automatic offset_t stepped_up(input offset_t offset);
    stepped_up = offset;
    stepped_up.step = {offset.step[3:0], 1'b0};
  endfunction

  function automatic offset_t stepped_down(input offset_t offset);
    stepped_down = offset;
    stepped_down.step = {1'b0, offset.step[4:1]};
  endfunction

  function automatic logic [7:0] credit_value(input offset_t offset, input logic [7:0] candidate [5]);
    credit_value = 8'd0;
    for (int step = 0; step < 5; step++) begin
      if (offset.step[step]) begin
        credit_value = offset.cleared ? 8'(step) - 8'd2 : candidate[step];
      end
    end
  endfunction

  function automatic logic [8:0] outstanding_value(input offset_t offset, input logic [8:0] candidate [5]);
    outstanding_value = 9'd0;
    for (int step = 0; step < 5; step++) begin
      if (offset.step[step]) begin
        outstanding_value = offset.cleared ? 9'(step) - 9'd2 : candidate[step];
      end
    end
  endfunction

  function automatic logic opener(input logic [2:0] state, input int side);
    return state == LINK_OPENING_BOTH || state == (side == 0 ? LINK_OPENING_I : LINK_OPENING_T);
  endfunction

  function automatic logic opening(input logic [2:0] state);
    return state == LINK_OPENING_I || state == LINK_OPENING_T || state == LINK_OPENING_BOTH;
  endfunction

  // -------------------------------------------------------------------------
  // the four-step update

  logic [2:0]  link_next;
  logic [1:0]  done_next;
  logic [1:0]  close_next;
  logic [1:0]  interlock_next;
  logic [7:0]  credit_next [2];
  logic [8:0]  outstanding_next [2];
  logic [7:0]  frame_count_next [2];
  logic [3:0]  handshake_next [2];
  logic [5:0]  previous_code_next [2];
  logic [1:0]  address_frame_next;

  logic [6:0]  verdict [4];
  logic [3:0]  flush;
  logic [19:0] detail [4];
  logic [3:0]  ring_clear;
  logic [3:0]  ring_push [2];
  logic [3:0]  ring_retire [2];
  logic [63:0] ring_record [2];
  logic [3:0]  table_end;
  logic [3:0]  table_open;
  logic [3:0]  table_accept;
  logic [3:0]  table_frame;
  logic [8:0]  open_index;
  logic [11:0] open_tag;
  logic        connected_now;
  logic        rejected_now;
  logic        broken_now;

  // running state of the chain
  typedef struct packed {
    logic [2:0]        state;
    logic [1:0]        done;
    logic [1:0]        close;
    logic [1:0]        lock;
    offset_t [1:0]     credit;
    offset_t [1:0]     outstanding;
    logic [1:0][1:0]   frames;
    logic [1:0]        frames_cleared;
    logic [1:0][3:0]   handshake;
    logic [1:0][5:0]   previous;
  } run_t;

  // Entering UNSYNC clears counts, flags and handshakes. The previous codes stay,
  // because clearing them would turn a repeat across a flush into a verdict.
  function automatic run_t restarted(input run_t run);
    restarted = run;
    restarted.state = LINK_UNSYNC;
    restarted.done = 2'b00;
    restarted.close = 2'b00;
    restarted.lock = 2'b00;
    restarted.credit = {OFFSET_CLEARED, OFFSET_CLEARED};
    restarted.outstanding = {OFFSET_CLEARED, OFFSET_CLEARED};
    restarted.frames = '0;
    restarted.frames_cleared = 2'b11;
    restarted.handshake = {HANDSHAKE_IDLE, HANDSHAKE_IDLE};
  endfunction

  function automatic run_t connected(input run_t run);
    connected = restarted(run);
    connected.state = LINK_CONNECTED;
    connected.handshake = run.handshake;
  endfunction

  always_comb begin
    run_t        run;
    logic [1:0]  address_run;
    logic        resync;
    logic        open_taken;
    int          side;
    int          other;
    int          detail_side;
    logic [7:0]  credit_before;
    logic [8:0]  outstanding_before;

    run.state = link;
    run.done = done;
    run.close = close;
    run.lock = interlock;
    run.credit = {OFFSET_NONE, OFFSET_NONE};
    run.outstanding = {OFFSET_NONE, OFFSET_NONE};
    run.frames = '0;
    run.frames_cleared = 2'b00;
    run.handshake = {handshake[1], handshake[0]};
    run.previous = {previous_code[1], previous_code[0]};
    address_run = address_frame;
    open_taken = 1'b0;
    open_index = s3_i_index;
    open_tag = s3_i_tag;
    connected_now = 1'b0;
    rejected_now = 1'b0;
    broken_now = 1'b0;
    ring_clear = 4'd0;
    ring_push[0] = 4'd0;
    ring_push[1] = 4'd0;
    ring_retire[0] = 4'd0;
    ring_retire[1] = 4'd0;
    ring_record[0] = 64'd0;
    ring_record[1] = 64'd0;
    table_end = 4'd0;
    table_open = 4'd0;
    table_accept = 4'd0;
    table_frame = 4'd0;
    flush = 4'd0;

    for (int lane = 0; lane < 4; lane++) begin
      side = lane / 2;
      other = 1 - side;
      verdict[lane] = 7'd0;
      resync = 1'b0;

      // a marked pair restarts the tracker before its first lane
      if (lane % 2 == 0 && mark[side]) begin
        flush[lane] = 1'b1;
        address_run[side] = 1'b0;
        if (opening(run.state) || run.state == LINK_CONNECTED) begin
          table_end[lane] = 1'b1;
        end
        ring_clear[lane] = 1'b1;
        run = restarted(run);
      end

      // record detail, as before the lane
      detail_side = side;
      if (!sata && is_ack[lane] && run.state == LINK_CONNECTED) begin
        detail_side = other;
      end
      credit_before = credit_value(run.credit[detail_side], credit_candidate[detail_side]);
      outstanding_before = outstanding_value(run.outstanding[detail_side], outstanding_candidate[detail_side]);
      if (sata) begin
        detail[lane] = {12'd0, run.handshake[0], run.handshake[1]};
      end else begin
        detail[lane] = {run.state, outstanding_before, credit_before};
      end

      if (!sata) begin
        // SAS connection rules
        if (is_open[lane]) begin
          if (run.state == LINK_UNSYNC || run.state == LINK_IDLE) begin
            table_open[lane] = 1'b1;
            if (!open_taken) begin
              open_index = side == 0 ? s3_i_index : s3_t_index;
              open_tag = side == 0 ? s3_i_tag : s3_t_tag;
            end
            open_taken = 1'b1;
            if (run.state == LINK_UNSYNC) begin
              run.state = LINK_OPENING_BOTH;
            end else begin
              run.state = side == 0 ? LINK_OPENING_I : LINK_OPENING_T;
            end
          end else if (opening(run.state)) begin
            if (opener(run.state, side) && !opener(run.state, other)) begin
              verdict[lane][V_SEQUENCE] = 1'b1;
            end else begin
              run.state = LINK_OPENING_BOTH;
            end
          end else begin
            verdict[lane][V_SEQUENCE] = 1'b1;
          end
        end

        if (is_accept[lane] || is_reject[lane]) begin
          if (opening(run.state) && opener(run.state, other)) begin
            if (is_accept[lane]) begin
              run = connected(run);
              table_accept[lane] = 1'b1;
              connected_now = 1'b1;
              ring_clear[lane] = 1'b1;
            end else begin
              run.state = LINK_IDLE;
              table_end[lane] = 1'b1;
              rejected_now = 1'b1;
            end
          end else if (run.state != LINK_UNSYNC) begin
            verdict[lane][V_UNEXPECTED] = 1'b1;
          end
        end

        if (run.state == LINK_IDLE || opening(run.state)) begin
          if (is_rrdy[lane] || is_sof[lane] || is_ack[lane] || is_done[lane] || is_close[lane]
              || is_blocked[lane]) begin
            verdict[lane][V_UNEXPECTED] = 1'b1;
          end
        end

        if (run.state == LINK_CONNECTED) begin
          if (is_rrdy[lane]) begin
            if (!at_full(run.credit[other], credit_full[other])) begin
              run.credit[other] = stepped_up(run.credit[other]);
            end
          end

          if (is_sof[lane]) begin
            verdict[lane][V_CREDIT] = at_zero(run.credit[side], credit_zero[side]);
            verdict[lane][V_INTERLOCK] = run.lock[side];
            verdict[lane][V_UNEXPECTED] = run.done[side];
            if (!at_zero(run.credit[side], credit_zero[side])) begin
              run.credit[side] = stepped_down(run.credit[side]);
            end
          end

          if (is_first[lane] && !address_run[side]) begin
            verdict[lane][V_INTERLOCK] = interlocked[lane]
                                         && !at_zero(run.outstanding[side], outstanding_zero[side]);
          end

          if (is_eof[lane]) begin
            if (at_full(run.outstanding[side], outstanding_full[side])) begin
              verdict[lane][V_OVERFLOW] = 1'b1;
            end else begin
              ring_push[side][lane] = 1'b1;
              ring_record[side][16*lane +: 16] = {lane_ftype[lane],
                                                  (run.frames_cleared[side] ? 8'd0 : frame_count[side])
                                                  + 8'(run.frames[side])};
              run.frames[side] = run.frames[side] + 2'd1;
              table_frame[lane] = 1'b1;
              run.outstanding[side] = stepped_up(run.outstanding[side]);
              if (interlocked[lane]) begin
                run.lock[side] = 1'b1;
              end
            end
          end

          if (is_ack[lane]) begin
            if (at_zero(run.outstanding[other], outstanding_zero[other])) begin
              verdict[lane][V_UNPAIRED] = 1'b1;
            end else begin
              ring_retire[other][lane] = 1'b1;
              run.outstanding[other] = stepped_down(run.outstanding[other]);
              if (at_zero(run.outstanding[other], outstanding_zero[other])) begin
                run.lock[other] = 1'b0;
              end
            end
          end

          if (is_done[lane]) begin
            run.done[side] = 1'b1;
          end

          if (is_close[lane]) begin
            verdict[lane][V_SEQUENCE] = !run.done[side];
            run.close[side] = 1'b1;
            if (run.close[other]) begin
              run.state = LINK_IDLE;
              table_end[lane] = 1'b1;
            end
          end
        end

        // BREAK and HARD_RESET leave the link unknown: dwords of the old
        // connection may still be on their way, so the tracker resyncs
        if (is_break[lane] || is_hard_reset[lane]) begin
          if (opening(run.state) || run.state == LINK_CONNECTED) begin
            table_end[lane] = 1'b1;
          end
          if (is_break[lane] && run.state != LINK_UNSYNC) begin
            broken_now = 1'b1;
          end
          ring_clear[lane] = 1'b1;
          resync = 1'b1;
        end
      end else begin
        // SATA frame handshake
        if (is_x_rdy[lane] && run.handshake[side] == HANDSHAKE_IDLE) begin
          run.handshake[side] = HANDSHAKE_READY;
        end
        if (is_r_rdy[lane] && run.handshake[other] == HANDSHAKE_READY) begin
          run.handshake[other] = HANDSHAKE_GRANTED;
        end
        if (is_sof[lane]) begin
          verdict[lane][V_HANDSHAKE] = run.handshake[side] != HANDSHAKE_GRANTED;
          run.handshake[side] = HANDSHAKE_FRAME;
        end
        if (is_eof[lane] && run.handshake[side] == HANDSHAKE_FRAME) begin
          run.handshake[side] = HANDSHAKE_WAIT;
        end
        if (is_r_done[lane]) begin
          if (run.handshake[other] == HANDSHAKE_WAIT) begin
            run.handshake[other] = HANDSHAKE_IDLE;
          end else begin
            verdict[lane][V_HANDSHAKE] = !repeated[lane];
          end
        end
        if (is_sync[lane]) begin
          run.handshake[side] = HANDSHAKE_IDLE;
        end
        if (code_counted[lane]) begin
          run.previous[side] = lane_code[lane];
        end
        if (run.state == LINK_UNSYNC) begin
          verdict[lane] = 7'd0;
          if (is_x_rdy[lane] || is_sync[lane]) begin
            run.state = LINK_IDLE;
          end
        end
      end

      if (resync) begin
        run = restarted(run);
      end

      // frame kind for the interlock rule
      if (is_sof[lane]) begin
        address_run[side] = 1'b0;
      end
      if (is_soaf[lane]) begin
        address_run[side] = 1'b1;
      end
    end

    link_next = run.state;
    done_next = run.done;
    close_next = run.close;
    interlock_next = run.lock;
    for (int index = 0; index < 2; index++) begin
      credit_next[index] = credit_value(run.credit[index], credit_candidate[index]);
      outstanding_next[index] = outstanding_value(run.outstanding[index], outstanding_candidate[index]);
      frame_count_next[index] = (run.frames_cleared[index] ? 8'd0 : frame_count[index]) + 8'(run.frames[index]);
      handshake_next[index] = run.handshake[index];
      previous_code_next[index] = run.previous[index];
    end
    address_frame_next = address_run;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link <= LINK_UNSYNC;
      done <= 2'b00;
      close <= 2'b00;
      interlock <= 2'b00;
      credit[0] <= 8'd0;
      credit[1] <= 8'd0;
      outstanding[0] <= 9'd0;
      outstanding[1] <= 9'd0;
      frame_count[0] <= 8'd0;
      frame_count[1] <= 8'd0;
      handshake[0] <= HANDSHAKE_IDLE;
      handshake[1] <= HANDSHAKE_IDLE;
      previous_code[0] <= CODE_NONE;
      previous_code[1] <= CODE_NONE;
      address_frame <= 2'b00;
    end else begin
      link <= link_next;
      done <= done_next;
      close <= close_next;
      interlock <= interlock_next;
      credit[0] <= credit_next[0];
      credit[1] <= credit_next[1];
      outstanding[0] <= outstanding_next[0];
      outstanding[1] <= outstanding_next[1];
      frame_count[0] <= frame_count_next[0];
      frame_count[1] <= frame_count_next[1];
      handshake[0] <= handshake_next[0];
      handshake[1] <= handshake_next[1];
      previous_code[0] <= previous_code_next[0];
      previous_code[1] <= previous_code_next[1];
      address_frame <= address_frame_next;
    end
  end

  // -------------------------------------------------------------------------
  // S4 lanes and events

  logic [42:0] s4_lane [4];
  logic [1:0]  s4_mark;
  logic [6:0]  s4_verdict [4];
  logic [3:0]  s4_crc;
  logic [3:0]  s4_flush;
  logic [19:0] s4_detail [4];
  logic [7:0]  s4_ftype [4];
  logic [3:0]  s4_ring_clear;
  logic [3:0]  s4_ring_push [2];
  logic [3:0]  s4_ring_retire [2];
  logic [3:0]  s4_nak;
  logic [63:0] s4_ring_record [2];
  logic [3:0]  s4_table_end;
  logic [3:0]  s4_table_open;
  logic [3:0]  s4_table_accept;
  logic [3:0]  s4_table_frame;
  logic [8:0]  s4_open_index;
  logic [11:0] s4_open_tag;
  logic        s4_connected;
  logic        s4_rejected;
  logic        s4_broken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        s4_lane[lane] <= 43'd0;
        s4_verdict[lane] <= 7'd0;
        s4_detail[lane] <= 20'd0;
        s4_ftype[lane] <= 8'd0;
      end
      s4_mark <= 2'b00;
      s4_crc <= 4'd0;
      s4_flush <= 4'd0;
      s4_ring_clear <= 4'd0;
      s4_ring_push[0] <= 4'd0;
      s4_ring_push[1] <= 4'd0;
      s4_ring_retire[0] <= 4'd0;
      s4_ring_retire[1] <= 4'd0;
      s4_nak <= 4'd0;
      s4_ring_record[0] <= 64'd0;
      s4_ring_record[1] <= 64'd0;
      s4_table_end <= 4'd0;
      s4_table_open <= 4'd0;
      s4_table_accept <= 4'd0;
      s4_table_frame <= 4'd0;
      s4_open_index <= 9'd0;
      s4_open_tag <= 12'd0;
      s4_connected <= 1'b0;
      s4_rejected <= 1'b0;
      s4_broken <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        s4_lane[lane] <= {lane_cv[lane], lane_code[lane], lane_k[lane], lane_dword[lane]};
        s4_verdict[lane] <= verdict[lane];
        s4_detail[lane] <= detail[lane];
        s4_ftype[lane] <= lane_ftype[lane];
      end
      s4_mark <= mark;
      s4_crc <= is_crc;
      s4_flush <= flush;
      s4_ring_clear <= ring_clear;
      s4_ring_push[0] <= ring_push[0];
      s4_ring_push[1] <= ring_push[1];
      s4_ring_retire[0] <= ring_retire[0];
      s4_ring_retire[1] <= ring_retire[1];
      s4_nak <= is_nak;
      s4_ring_record[0] <= ring_record[0];
      s4_ring_record[1] <= ring_record[1];
      s4_table_end <= table_end;
      s4_table_open <= table_open;
      s4_table_accept <= table_accept;
      s4_table_frame <= table_frame;
      s4_open_index <= open_index;
      s4_open_tag <= open_tag;
      s4_connected <= connected_now;
      s4_rejected <= rejected_now;
      s4_broken <= broken_now;
    end
  end

  // -------------------------------------------------------------------------
  // timestamp

  logic [31:0] timestamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timestamp <= 32'd0;
    end else begin
      timestamp <= timestamp + 32'd1;
    end
  end

  // -------------------------------------------------------------------------
  // frame rings and connection table

  logic        ring_wanted [2];
  logic        ring_granted [2];
  logic        ring_enable [2];
  logic        ring_write [2];
  logic [7:0]  ring_address [2];
  logic [31:0] ring_wdata [2];
  logic [31:0] ring_rdata [2];
  logic        nak_valid [2];
  logic [31:0] nak_record [2];

  lpc_frame_ring u_ring_i (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_clear     (s4_ring_clear),
    .lane_push      (s4_ring_push[0]),
    .lane_retire    (s4_ring_retire[0]),
    .lane_nak       (s4_nak),
    .lane_record    (s4_ring_record[0]),
    .timestamp      (timestamp[15:0]),
    .read_wanted    (ring_wanted[0]),
    .read_granted   (ring_granted[0]),
    .memory_enable  (ring_enable[0]),
    .memory_write   (ring_write[0]),
    .memory_address (ring_address[0]),
    .memory_wdata   (ring_wdata[0]),
    .memory_rdata   (ring_rdata[0]),
    .nak_valid      (nak_valid[0]),
    .nak_record     (nak_record[0])
  );

  lpc_frame_ring u_ring_t (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_clear     (s4_ring_clear),
    .lane_push      (s4_ring_push[1]),
    .lane_retire    (s4_ring_retire[1]),
    .lane_nak       (s4_nak),
    .lane_record    (s4_ring_record[1]),
    .timestamp      (timestamp[15:0]),
    .read_wanted    (ring_wanted[1]),
    .read_granted   (ring_granted[1]),
    .memory_enable  (ring_enable[1]),
    .memory_write   (ring_write[1]),
    .memory_address (ring_address[1]),
    .memory_wdata   (ring_wdata[1]),
    .memory_rdata   (ring_rdata[1]),
    .nak_valid      (nak_valid[1]),
    .nak_record     (nak_record[1])
  );

  lpc_sram_256x32 u_frames_i (
    .clk    (clk),
    .enable (ring_enable[0]),
    .write  (ring_write[0]),
    .addr   (ring_address[0]),
    .wdata  (ring_wdata[0]),
    .rdata  (ring_rdata[0])
  );

  lpc_sram_256x32 u_frames_t (
    .clk    (clk),
    .enable (ring_enable[1]),
    .write  (ring_write[1]),
    .addr   (ring_address[1]),
    .wdata  (ring_wdata[1]),
    .rdata  (ring_rdata[1])
  );

  logic        table_enable;
  logic        table_write;
  logic [8:0]  table_address;
  logic [63:0] table_wdata;
  logic [63:0] table_rdata;
  logic        table_read;
  logic        displaced_valid;
  logic [63:0] displaced_record;

  lpc_conn_table u_context (
    .clk              (clk),
    .rst_n            (rst_n),
    .lane_end         (s4_table_end),
    .lane_open        (s4_table_open),
    .lane_accept      (s4_table_accept),
    .lane_frame       (s4_table_frame),
    .open_index       (s4_open_index),
    .open_tag         (s4_open_tag),
    .memory_enable    (table_enable),
    .memory_write     (table_write),
    .memory_address   (table_address),
    .memory_wdata     (table_wdata),
    .memory_rdata     (table_rdata),
    .table_read       (table_read),
    .displaced_valid  (displaced_valid),
    .displaced_record (displaced_record),
    .ready            (core_ready)
  );

  lpc_sram_512x32 u_table_lo (
    .clk    (clk),
    .enable (table_enable),
    .write  (table_write),
    .addr   (table_address),
    .wdata  (table_wdata[31:0]),
    .rdata  (table_rdata[31:0])
  );

  lpc_sram_512x32 u_table_hi (
    .clk    (clk),
    .enable (table_enable),
    .write  (table_write),
    .addr   (table_address),
    .wdata  (table_wdata[63:32]),
    .rdata  (table_rdata[63:32])
  );

  // event slot: a table read holds it, and the rings take turns
  logic ring_turn;

  always_comb begin
    ring_granted[0] = !table_read && ring_wanted[0] && (!ring_wanted[1] || !ring_turn);
    ring_granted[1] = !table_read && ring_wanted[1] && (!ring_wanted[0] || ring_turn);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_turn <= 1'b0;
    end else if (ring_granted[0] || ring_granted[1]) begin
      ring_turn <= ring_granted[0];
    end
  end

  // -------------------------------------------------------------------------
  // S5

  logic [3:0]  event_type [4];
  logic [63:0] lane_record [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      event_type[lane] = 4'd0;
      for (int bit_index = 6; bit_index >= 0; bit_index--) begin
        if (s4_verdict[lane][bit_index]) begin
          event_type[lane] = 4'(bit_index + 1);
        end
      end
      if (event_type[lane] == 4'd0 && s4_crc[lane]) begin
        event_type[lane] = EVENT_CRC;
      end
      if (s4_flush[lane]) begin
        event_type[lane] = EVENT_FLUSH;
      end

      if (s4_flush[lane]) begin
        lane_record[lane] = {EVENT_FLUSH, 2'(lane), CODE_NONE, 19'd0, lane >= 2, timestamp};
      end else if (event_type[lane] == EVENT_CRC) begin
        lane_record[lane] = {EVENT_CRC, 2'(lane), s4_lane[lane][41:36], s4_ftype[lane], 12'd0, timestamp};
      end else begin
        lane_record[lane] = {event_type[lane], 2'(lane), s4_lane[lane][41:36], s4_detail[lane], timestamp};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_lanes <= 176'd0;
      s5_mark <= 2'b00;
      ev_lane_valid <= 4'd0;
      ev_lane_record <= 256'd0;
      ev_memory_valid <= 1'b0;
      ev_memory_record <= 64'd0;
      inc_connections <= 1'b0;
      inc_rejects <= 1'b0;
      inc_breaks <= 1'b0;
      inc_displaced <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        s5_lanes[44*lane +: 44] <= {|s4_verdict[lane], s4_lane[lane]};
        ev_lane_valid[lane] <= event_type[lane] != 4'd0;
        ev_lane_record[64*lane +: 64] <= lane_record[lane];
      end
      s5_mark <= s4_mark;

      // NAK records carry the lane 0 of the NAKing direction
      ev_memory_valid <= nak_valid[0] || nak_valid[1] || displaced_valid;
      if (displaced_valid) begin
        ev_memory_record <= displaced_record;
      end else if (nak_valid[0]) begin
        ev_memory_record <= {EVENT_NAK, 2'd2, CODE_NAK, nak_record[0][31:12], timestamp};
      end else begin
        ev_memory_record <= {EVENT_NAK, 2'd0, CODE_NAK, nak_record[1][31:12], timestamp};
      end

      inc_connections <= s4_connected;
      inc_rejects <= s4_rejected;
      inc_breaks <= s4_broken;
      inc_displaced <= displaced_valid;
    end
  end

  // invariants, from the first cycle after reset
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  one_memory_event: assert property (@(posedge clk)
    !checking || !(nak_valid[0] && nak_valid[1]) && !(displaced_valid && (nak_valid[0] || nak_valid[1])));
  no_lanes_before_ready: assert property (@(posedge clk)
    !checking || core_ready || !s3_i_valid && !s3_t_valid);

endmodule
