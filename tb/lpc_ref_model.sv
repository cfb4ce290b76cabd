// Reference model of the tagged stream, the event records and the counters
package lpc_ref_model;

  import lpc_tb_pkg::*;

  typedef struct {
    logic [31:0] dword;
    logic [3:0]  k;
    logic [5:0]  code;
    logic        cv;
    bit          first_data;
    bit          address_frame;
    logic [7:0]  ended_type;
    bit          open;
    logic [63:0] destination;
    logic [63:0] source;
  } decoded_t;

  // Expected event record. Timestamps are kept as the core cycle in which the
  // lane left the stream; the offset to the block's own count is learned from
  // the first lane record popped after rst_n. A NAK record is stamped when its
  // frame record is read, so only cycle and latest bound it.
  typedef struct {
    logic [63:0] value;
    longint      cycle;
    bit          timed;
    longint      latest;
    longint      eof_cycle;
    bit          loose;
    int          source;
  } event_t;

  localparam int SOURCE_LANE      = 0;
  localparam int SOURCE_NAK_I     = 1;
  localparam int SOURCE_NAK_T     = 2;
  localparam int SOURCE_DISPLACED = 3;

  // A frame record can be lost when its EOF comes less than RECORD_SPACING cycles after
  // the direction's EOF before it, or up to RECORD_RECOVERY cycles after such an EOF.
  // The NAK event of such a frame is checked for its type, lane and code only.
  localparam int RECORD_SPACING  = 3;
  localparam int RECORD_RECOVERY = 12;

  // Bound on the read of a retired frame record. We allow 8 cycles from the
  // ACK or NAK lane to the read, and 2 cycles for every retirement of the same
  // ring still queued ahead of it (one ring read each, with the event slot
  // shared with the other ring), or 4 for a frame whose EOFs came close, since
  // the ring's writes then take every other cycle of its port.
  localparam int RING_READ_LATENCY = 8;
  localparam int RING_READ_SPACING = 2;

  typedef struct {
    logic [7:0] frame_type;
    logic [7:0] number;
    longint     eof_cycle;
    bit         loose;
  } frame_record_t;

  function automatic logic [43:0] lane_bits(decoded_t lane, bit violation);
    return {violation, lane.cv, lane.code, lane.k, lane.dword};
  endfunction

  function automatic string code_name(logic [5:0] code);
    case (code)
      CODE_NONE:           return "NONE";
      CODE_DATA_IDLE:      return "DATA_IDLE";
      CODE_DATA_FRAME:     return "DATA_FRAME";
      CODE_PRIM_UNKNOWN:   return "PRIM_UNKNOWN";
      CODE_BAD_K:          return "BAD_K";
      CODE_ALIGN:          return "ALIGN";
      CODE_OPEN_ACCEPT:    return "OPEN_ACCEPT";
      CODE_OPEN_REJECT:    return "OPEN_REJECT";
      CODE_CLOSE:          return "CLOSE";
      CODE_BREAK:          return "BREAK";
      CODE_RRDY:           return "RRDY";
      CODE_ACK:            return "ACK";
      CODE_NAK:            return "NAK";
      CODE_DONE:           return "DONE";
      CODE_X_RDY:          return "X_RDY";
      CODE_R_RDY:          return "R_RDY";
      CODE_R_OK:           return "R_OK";
      CODE_R_ERR:          return "R_ERR";
      CODE_SYNC:           return "SYNC";
      CODE_CONT:           return "CONT";
      CODE_SOF:            return "SOF";
      CODE_SOF_CUT:        return "SOF_CUT";
      CODE_EOF_GOOD:       return "EOF_GOOD";
      CODE_EOF_BAD:        return "EOF_BAD";
      CODE_SOAF:           return "SOAF";
      CODE_SOAF_CUT:       return "SOAF_CUT";
      CODE_EOAF_GOOD:      return "EOAF_GOOD";
      CODE_EOAF_BAD:       return "EOAF_BAD";
      default:             return $sformatf("0x%02h", code);
    endcase
  endfunction

  // primitive tables
  function automatic logic [5:0] sas_code(logic [31:0] value);
    case (value)
      PRIM_ALIGN0, PRIM_ALIGN1, PRIM_ALIGN2, PRIM_ALIGN3: return CODE_ALIGN;
      PRIM_NOTIFY:         return CODE_NOTIFY;
      PRIM_OPEN_ACCEPT:    return CODE_OPEN_ACCEPT;
      PRIM_OPEN_REJECT:    return CODE_OPEN_REJECT;
      PRIM_CLOSE_NORMAL, PRIM_CLOSE_CLEAR: return CODE_CLOSE;
      PRIM_BREAK:          return CODE_BREAK;
      PRIM_RRDY:           return CODE_RRDY;
      PRIM_ACK:            return CODE_ACK;
      PRIM_NAK:            return CODE_NAK;
      PRIM_DONE:           return CODE_DONE;
      PRIM_CREDIT_BLOCKED: return CODE_CREDIT_BLOCKED;
      PRIM_AIP:            return CODE_AIP;
      PRIM_HARD_RESET:     return CODE_HARD_RESET;
      PRIM_BROADCAST:      return CODE_BROADCAST;
      PRIM_ERROR:          return CODE_ERROR;
      PRIM_SAS_SOF:        return CODE_SOF;
      PRIM_SAS_EOF:        return CODE_EOF_GOOD;
      PRIM_SOAF:           return CODE_SOAF;
      PRIM_EOAF:           return CODE_EOAF_GOOD;
      default:             return CODE_PRIM_UNKNOWN;
    endcase
  endfunction

  function automatic logic [5:0] sata_code(logic [31:0] value);
    case (value)
      PRIM_ALIGN0:    return CODE_ALIGN;
      PRIM_X_RDY:     return CODE_X_RDY;
      PRIM_R_RDY:     return CODE_R_RDY;
      PRIM_R_IP:      return CODE_R_IP;
      PRIM_R_OK:      return CODE_R_OK;
      PRIM_R_ERR:     return CODE_R_ERR;
      PRIM_WTRM:      return CODE_WTRM;
      PRIM_SYNC:      return CODE_SYNC;
      PRIM_HOLD:      return CODE_HOLD;
      PRIM_HOLDA:     return CODE_HOLDA;
      PRIM_CONT:      return CODE_CONT;
      PRIM_DMAT:      return CODE_DMAT;
      PRIM_PMREQ_P:   return CODE_PMREQ_P;
      PRIM_PMREQ_S:   return CODE_PMREQ_S;
      PRIM_PMACK:     return CODE_PMACK;
      PRIM_PMNAK:     return CODE_PMNAK;
      PRIM_SATA_SOF:  return CODE_SOF;
      PRIM_SATA_EOF:  return CODE_EOF_GOOD;
      default:        return CODE_PRIM_UNKNOWN;
    endcase
  endfunction

  // Frame position, descrambler, CRC and CONT state of one direction
  class link_decoder;
    bit          in_frame;
    bit          address_frame;
    bit          has_data;
    int          data_count;
    logic [15:0] scrambler;
    logic [31:0] crc;
    logic [7:0]  frame_type;
    logic [31:0] address_words[5];
    bit          cont_active;
    bit          have_primitive;
    logic [5:0]  last_primitive;

    function new();
      clear();
    endfunction

    function void clear();
      in_frame = 0;
      address_frame = 0;
      has_data = 0;
      data_count = 0;
      scrambler = SCRAMBLER_SEED;
      crc = 0;
      frame_type = 0;
      foreach (address_words[n])
        address_words[n] = 0;
      cont_active = 0;
      have_primitive = 0;
      last_primitive = CODE_NONE;
    endfunction

    function link_decoder copy();
      link_decoder other;
      other = new();
      other.in_frame = in_frame;
      other.address_frame = address_frame;
      other.has_data = has_data;
      other.data_count = data_count;
      other.scrambler = scrambler;
      other.crc = crc;
      other.frame_type = frame_type;
      other.address_words = address_words;
      other.cont_active = cont_active;
      other.have_primitive = have_primitive;
      other.last_primitive = last_primitive;
      return other;
    endfunction

    function void open_frame(bit address, bit sata);
      in_frame = 1;
      address_frame = address;
      has_data = 0;
      data_count = 0;
      scrambler = SCRAMBLER_SEED;
      crc = sata ? CRC_SEED_SATA : CRC_SEED_SAS;
      frame_type = 0;
      foreach (address_words[n])
        address_words[n] = 0;
    endfunction

    function decoded_t decode(logic [31:0] data, logic [3:0] k, logic [3:0] cv, bit sata);
      decoded_t out;
      logic [31:0] clear_word;
      bit good;
      out.dword = data;
      out.k = k;
      out.cv = |cv;
      out.code = CODE_NONE;
      out.first_data = 0;
      out.address_frame = in_frame && address_frame;
      out.ended_type = 0;
      out.open = 0;
      out.destination = {address_words[2], address_words[1]};
      out.source = {address_words[4], address_words[3]};

      if (k == 4'b0001 && (data[7:0] == 8'hBC || data[7:0] == 8'h7C)) begin
        out.code = sata ? sata_code(data) : sas_code(data);

        // frame position
        if (out.code == CODE_SOF || out.code == CODE_SOAF) begin
          if (in_frame) begin
            out.code = (out.code == CODE_SOF) ? CODE_SOF_CUT : CODE_SOAF_CUT;
            out.ended_type = frame_type;
          end
          open_frame(out.code == CODE_SOAF || out.code == CODE_SOAF_CUT, sata);
        end else if (out.code == CODE_EOF_GOOD || out.code == CODE_EOAF_GOOD) begin
          good = in_frame && has_data && crc == crc_residue(sata);
          if (!good)
            out.code = (out.code == CODE_EOF_GOOD) ? CODE_EOF_BAD : CODE_EOAF_BAD;
          if (in_frame) begin
            out.ended_type = frame_type;
            out.open = out.code == CODE_EOAF_GOOD && address_frame && address_words[0][3:0] == 4'h1;
          end
          in_frame = 0;
          address_frame = 0;
        end

        // CONT fill
        if (sata) begin
          if (out.code == CODE_CONT)
            cont_active = have_primitive;
          else if (out.code != CODE_ALIGN) begin
            cont_active = 0;
            last_primitive = out.code;
            have_primitive = 1;
          end
        end
      end else if (k == 4'b0000) begin
        if (sata && cont_active)
          out.code = last_primitive;
        else if (in_frame) begin
          clear_word = data ^ scrambler_next(scrambler);
          crc = crc_step(crc, clear_word);
          out.dword = clear_word;
          out.code = CODE_DATA_FRAME;
          if (!has_data) begin
            frame_type = clear_word[7:0];
            out.first_data = !address_frame;
          end
          if (data_count < 5)
            address_words[data_count] = clear_word;
          has_data = 1;
          data_count++;
        end else
          out.code = CODE_DATA_IDLE;
      end else
        out.code = CODE_BAD_K;
      return out;
    endfunction
  endclass

  // Link state, credits, outstanding frames, table and records
  class conn_tracker;
    int            state;
    bit            done[2];
    bit            closed[2];
    int            credit[2];
    int            outstanding[2];
    bit            interlock[2];
    bit            frame_interlocked[2];
    int            handshake[2];
    logic [5:0]    last_sata_code[2];
    frame_record_t frames[2][$];
    int            frame_number[2];
    longint        read_bound[2];
    longint        last_eof_cycle[2];
    longint        close_eof_cycle[2];
    int            close_eofs;
    int            loose_naks;

    bit            table_valid[512];
    logic [11:0]   table_tag[512];
    logic [18:0]   table_connections[512];
    logic [31:0]   table_frames[512];
    bit            holding;
    int            held_index;
    logic [11:0]   held_tag;
    logic [18:0]   held_connections;
    logic [31:0]   held_frames;
    bit            opened_before;
    longint        recorded_open_cycle;
    longint        counted_cycle[3];

    event_t        async_events[$];
    int            connections;
    int            rejects;
    int            breaks;
    int            displacements;
    int            unrecorded_opens;
    int            open_gaps[8];
    int            crossings;
    int            repeated_counts;

    function new();
      unrecorded_opens = 0;
      open_gaps = '{default: 0};
      crossings = 0;
      repeated_counts = 0;
      close_eofs = 0;
      loose_naks = 0;
      reset();
    endfunction

    function void reset();
      foreach (table_valid[n]) begin
        table_valid[n] = 0;
        table_tag[n] = 0;
        table_connections[n] = 0;
        table_frames[n] = 0;
      end
      holding = 0;
      held_index = 0;
      held_tag = 0;
      held_connections = 0;
      held_frames = 0;
      opened_before = 0;
      recorded_open_cycle = 0;
      foreach (counted_cycle[n])
        counted_cycle[n] = -1;
      read_bound = '{0, 0};
      last_eof_cycle = '{-100, -100};
      close_eof_cycle = '{-100, -100};
      state = LINK_UNSYNC;
      clear_link();
      last_sata_code = '{CODE_NONE, CODE_NONE};
      async_events.delete();
      connections = 0;
      rejects = 0;
      breaks = 0;
      displacements = 0;
    endfunction

    function void clear_link();
      for (int d = 0; d < 2; d++) begin
        done[d] = 0;
        closed[d] = 0;
        credit[d] = 0;
        outstanding[d] = 0;
        interlock[d] = 0;
        frame_interlocked[d] = 0;
        handshake[d] = HANDSHAKE_IDLE;
        frames[d].delete();
        frame_number[d] = 0;
      end
    endfunction

    function void clear_counts();
      for (int d = 0; d < 2; d++) begin
        credit[d] = 0;
        outstanding[d] = 0;
        interlock[d] = 0;
        done[d] = 0;
        closed[d] = 0;
        frames[d].delete();
        frame_number[d] = 0;
      end
    endfunction

    function void write_back();
      if (holding) begin
        table_valid[held_index] = 1;
        table_tag[held_index] = held_tag;
        table_connections[held_index] = held_connections;
        table_frames[held_index] = held_frames;
      end
      holding = 0;
    endfunction

    function void enter_unsync();
      write_back();
      state = LINK_UNSYNC;
      clear_link();
    endfunction

    // connections, rejects and breaks count once a cycle at most
    function bit count_once(int which, longint cycle);
      if (counted_cycle[which] == cycle) begin
        repeated_counts++;
        return 0;
      end
      counted_cycle[which] = cycle;
      return 1;
    endfunction

    function void table_read(decoded_t lane, longint cycle);
      logic [8:0]  index;
      logic [11:0] tag;
      event_t      record;
      index = pair_index(lane.destination, lane.source);
      tag = pair_tag(lane.destination, lane.source);
      holding = 1;
      held_index = index;
      held_tag = tag;
      if (table_valid[index] && table_tag[index] == tag) begin
        held_connections = table_connections[index];
        held_frames = table_frames[index];
      end else begin
        if (table_valid[index]) begin
          record.value = {EVENT_DISPLACED, index, table_tag[index], table_connections[index][6:0],
                          table_frames[index]};
          record.cycle = cycle;
          record.timed = 0;
          record.latest = 0;
          record.eof_cycle = 0;
          record.loose = 0;
          record.source = SOURCE_DISPLACED;
          async_events.push_back(record);
          displacements++;
        end
        held_connections = 0;
        held_frames = 0;
      end
    endfunction

    // An OPEN less than 5 cycles after the last recorded one leaves the table alone.
    function void open_entry(decoded_t lane, longint cycle);
      if (opened_before && cycle - recorded_open_cycle < 8)
        open_gaps[cycle - recorded_open_cycle]++;
      if (opened_before && cycle - recorded_open_cycle < 5) begin
        unrecorded_opens++;
        return;
      end
      opened_before = 1;
      recorded_open_cycle = cycle;
      table_read(lane, cycle);
    endfunction

    function int opening_by(int d);
      return d ? LINK_OPENING_T : LINK_OPENING_I;
    endfunction

    function bit answerable(int d);
      return state == opening_by(1 - d) || state == LINK_OPENING_BOTH;
    endfunction

    function logic [19:0] detail(int d);
      return {3'(state), 9'(outstanding[d]), 8'(credit[d])};
    endfunction

    // One lane, in lane order. Returns the verdict types found as a bit mask
    // and the detail of each in details.
    function logic [7:0] sas_lane(int d, decoded_t lane, longint cycle, output logic [19:0] details[8]);
      logic [7:0]    verdicts;
      int            other;
      logic [5:0]    code;
      frame_record_t record;
      event_t        nak;
      other = 1 - d;
      code = lane.code;
      verdicts = 0;
      foreach (details[n])
        details[n] = 0;
      for (int n = 1; n <= 6; n++)
        details[n] = (n == EVENT_UNPAIRED) ? detail(other) : detail(d);

      // EOF spacing, in any state
      if (code == CODE_EOF_GOOD || code == CODE_EOF_BAD) begin
        if (cycle - last_eof_cycle[d] < RECORD_SPACING) begin
          close_eof_cycle[d] = cycle;
          close_eofs++;
        end
        last_eof_cycle[d] = cycle;
      end

      // a frame with no data dword counts as interlocked
      if (code == CODE_SOF || code == CODE_SOF_CUT)
        frame_interlocked[d] = 1;
      else if (code == CODE_SOAF || code == CODE_SOAF_CUT)
        frame_interlocked[d] = 0;

      // An OPEN in UNSYNC opens by both, since a crossing OPEN from the other
      // end may have been lost, and that end may lose and accept.
      if (state == LINK_UNSYNC) begin
        if (lane.open) begin
          state = LINK_OPENING_BOTH;
          open_entry(lane, cycle);
        end else if (code == CODE_BREAK || code == CODE_HARD_RESET)
          enter_unsync();
        return 0;
      end

      if (lane.open) begin
        if (state == LINK_IDLE) begin
          state = opening_by(d);
          open_entry(lane, cycle);
        end else if (state == opening_by(other)) begin
          state = LINK_OPENING_BOTH;
          crossings++;
        end else if (state != LINK_OPENING_BOTH)
          verdicts[EVENT_SEQUENCE] = 1;
      end

      case (code)
        CODE_OPEN_ACCEPT: begin
          if (answerable(d)) begin
            state = LINK_CONNECTED;
            clear_counts();
            if (count_once(0, cycle))
              connections++;
            held_connections = held_connections + 1;
          end else
            verdicts[EVENT_UNEXPECTED] = 1;
        end
        CODE_OPEN_REJECT: begin
          if (answerable(d)) begin
            state = LINK_IDLE;
            if (count_once(1, cycle))
              rejects++;
            write_back();
          end else
            verdicts[EVENT_UNEXPECTED] = 1;
        end
        CODE_BREAK: begin
          if (count_once(2, cycle))
            breaks++;
          enter_unsync();
        end
        CODE_HARD_RESET:
          enter_unsync();
        CODE_RRDY, CODE_SOF, CODE_SOF_CUT, CODE_ACK, CODE_NAK, CODE_DONE, CODE_CLOSE,
        CODE_CREDIT_BLOCKED: begin
          if (state != LINK_CONNECTED)
            verdicts[EVENT_UNEXPECTED] = 1;
          else begin
            case (code)
              CODE_RRDY:
                if (credit[other] < 255)
                  credit[other]++;
              CODE_SOF, CODE_SOF_CUT: begin
                if (credit[d] == 0)
                  verdicts[EVENT_CREDIT] = 1;
                else
                  credit[d]--;
                if (interlock[d])
                  verdicts[EVENT_INTERLOCK] = 1;
                if (done[d])
                  verdicts[EVENT_UNEXPECTED] = 1;
              end
              CODE_ACK, CODE_NAK: begin
                if (outstanding[other] == 0)
                  verdicts[EVENT_UNPAIRED] = 1;
                else begin
                  outstanding[other]--;
                  record = frames[other].pop_front();
                  read_bound[other] = read_bound[other] + (record.loose ? 2 : 1) * RING_READ_SPACING;
                  if (read_bound[other] < cycle + RING_READ_LATENCY)
                    read_bound[other] = cycle + RING_READ_LATENCY;
                  if (code == CODE_NAK) begin
                    nak.value = {EVENT_NAK, 2'(2 * d), CODE_NAK, record.frame_type, record.number,
                                 4'h0, 32'h0};
                    nak.cycle = cycle;
                    nak.timed = 0;
                    nak.latest = read_bound[other];
                    nak.eof_cycle = record.eof_cycle;
                    nak.loose = record.loose;
                    nak.source = other ? SOURCE_NAK_T : SOURCE_NAK_I;
                    if (record.loose)
                      loose_naks++;
                    async_events.push_back(nak);
                  end
                  if (outstanding[other] == 0)
                    interlock[other] = 0;
                end
              end
              CODE_DONE:
                done[d] = 1;
              CODE_CLOSE: begin
                if (!done[d])
                  verdicts[EVENT_SEQUENCE] = 1;
                closed[d] = 1;
                if (closed[0] && closed[1]) begin
                  state = LINK_IDLE;
                  write_back();
                end
              end
              default: ;
            endcase
          end
        end
        CODE_DATA_FRAME: begin
          if (lane.first_data && state == LINK_CONNECTED) begin
            frame_interlocked[d] = lane.dword[7:0] != FRAME_DATA;
            if (frame_interlocked[d] && outstanding[d] != 0)
              verdicts[EVENT_INTERLOCK] = 1;
          end
        end
        CODE_EOF_GOOD, CODE_EOF_BAD: begin
          if (state == LINK_CONNECTED) begin
            if (outstanding[d] < 256) begin
              outstanding[d]++;
              record.frame_type = lane.ended_type;
              record.number = 8'(frame_number[d]);
              record.eof_cycle = cycle;
              record.loose = cycle - close_eof_cycle[d] <= RECORD_RECOVERY;
              frames[d].push_back(record);
              frame_number[d]++;
              if (frame_interlocked[d])
                interlock[d] = 1;
              held_frames = held_frames + 1;
            end else
              verdicts[EVENT_OVERFLOW] = 1;
          end
        end
        default: ;
      endcase
      return verdicts;
    endfunction

    // SATA handshake. An R_OK or R_ERR with the same code as the direction's
    // previous lane (ALIGN and CONT skipped) is a repeat and gets no verdict.
    // UNSYNC keeps the previous code, because clearing it would turn a repeat
    // across a flush into a verdict.
    function logic [7:0] sata_lane(int d, decoded_t lane, output logic [19:0] details[8]);
      logic [7:0] verdicts;
      int         other;
      logic [5:0] code;
      bit         repeated;
      other = 1 - d;
      code = lane.code;
      verdicts = 0;
      foreach (details[n])
        details[n] = 0;
      details[EVENT_HANDSHAKE] = {12'b0, 4'(handshake[0]), 4'(handshake[1])};

      if (code == CODE_ALIGN || code == CODE_CONT)
        return 0;
      repeated = code == last_sata_code[d];
      last_sata_code[d] = code;

      if (state == LINK_UNSYNC && (code == CODE_X_RDY || code == CODE_SYNC))
        state = LINK_IDLE;

      case (code)
        CODE_X_RDY:
          if (handshake[d] == HANDSHAKE_IDLE)
            handshake[d] = HANDSHAKE_READY;
        CODE_R_RDY:
          if (handshake[other] == HANDSHAKE_READY)
            handshake[other] = HANDSHAKE_GRANTED;
        CODE_SOF, CODE_SOF_CUT: begin
          if (handshake[d] != HANDSHAKE_GRANTED)
            verdicts[EVENT_HANDSHAKE] = 1;
          handshake[d] = HANDSHAKE_FRAME;
        end
        CODE_EOF_GOOD, CODE_EOF_BAD:
          if (handshake[d] == HANDSHAKE_FRAME)
            handshake[d] = HANDSHAKE_WAIT;
        CODE_R_OK, CODE_R_ERR:
          if (handshake[other] == HANDSHAKE_WAIT)
            handshake[other] = HANDSHAKE_IDLE;
          else if (!repeated)
            verdicts[EVENT_HANDSHAKE] = 1;
        CODE_SYNC:
          handshake[d] = HANDSHAKE_IDLE;
        default: ;
      endcase
      if (state == LINK_UNSYNC)
        verdicts = 0;
      return verdicts;
    endfunction
  endclass

  // Trigger sequencer
  class trigger_model;
    logic [43:0] value[MAX_STAGES];
    logic [43:0] mask[MAX_STAGES];
    int          last;
    bit          rearm;
    bit          armed;
    bit          fired;
    int          stage;
    int          fires;
    int          most_advances;

    function new();
      foreach (value[n]) begin
        value[n] = 0;
        mask[n] = 0;
      end
      last = 0;
      rearm = 0;
      reset();
      most_advances = 0;
    endfunction

    function void reset();
      armed = 0;
      fired = 0;
      stage = 0;
      fires = 0;
    endfunction

    function void arm();
      armed = 1;
      fired = 0;
      stage = 0;
    endfunction

    function trigger_model copy();
      trigger_model other;
      other = new();
      other.value = value;
      other.mask = mask;
      other.last = last;
      other.rearm = rearm;
      other.armed = armed;
      other.fired = fired;
      other.stage = stage;
      other.fires = fires;
      other.most_advances = most_advances;
      return other;
    endfunction

    function logic [3:0] step(logic [43:0] lanes[4]);
      logic [3:0] hits;
      int         advances;
      hits = 0;
      advances = 0;
      for (int n = 0; n < 4; n++) begin
        if (armed && ((lanes[n] ^ value[stage]) & mask[stage]) == 0) begin
          advances++;
          if (stage == last) begin
            hits[n] = 1;
            fires++;
            fired = 1;
            stage = 0;
            if (!rearm)
              armed = 0;
          end else
            stage++;
        end
      end
      if (advances > most_advances)
        most_advances = advances;
      return hits;
    endfunction
  endclass

  // Whole block as seen at the east pins, one core cycle at a time
  class lpc_model;
    link_decoder  decoder[2];
    conn_tracker  tracker;
    trigger_model trigger;
    bit           sata;
    logic [31:0]  counter[COUNTERS];
    event_t       lane_events[$];
    event_t       async_events[4][$];
    int           records_made;
    int           verdict_count[16];
    int           lane_verdicts[4];

    function new();
      decoder[0] = new();
      decoder[1] = new();
      tracker = new();
      trigger = new();
      sata = 0;
      foreach (verdict_count[n])
        verdict_count[n] = 0;
      foreach (lane_verdicts[n])
        lane_verdicts[n] = 0;
      reset_core();
    endfunction

    // rst_n: everything in the core domain
    function void reset_core();
      decoder[0].clear();
      decoder[1].clear();
      tracker.reset();
      trigger.reset();
      foreach (counter[n])
        if (n != 10 && n != 11)
          counter[n] = 0;
      lane_events.delete();
      foreach (async_events[n])
        async_events[n].delete();
      records_made = 0;
    endfunction

    function decoded_t decode(int d, logic [31:0] data, logic [3:0] k, logic [3:0] cv);
      return decoder[d].decode(data, k, cv, sata);
    endfunction

    function void add_event(int type_code, int lane_index, logic [5:0] code, logic [19:0] detail_bits,
                            longint cycle);
      event_t record;
      record.value = {4'(type_code), 2'(lane_index), code, detail_bits, 32'h0};
      record.cycle = cycle;
      record.timed = 1;
      record.latest = cycle;
      record.eof_cycle = 0;
      record.loose = 0;
      record.source = SOURCE_LANE;
      lane_events.push_back(record);
      records_made++;
    endfunction

    // One core cycle. present and marked per direction; lanes carry the
    // decoded dwords. Returns the four lanes with their violation flags and
    // the trigger bits.
    function void step(longint cycle, bit present[2], bit marked[2], decoded_t lanes[4],
                       output logic [43:0] result[4], output logic [3:0] hits);
      logic [7:0]  verdicts;
      logic [19:0] details[8];
      int          d;
      int          type_code;
      for (int n = 0; n < 4; n++) begin
        d = n / 2;
        result[n] = 0;
        if (!present[d])
          continue;
        if (marked[d] && n % 2 == 0)
          tracker.enter_unsync();
        if (sata)
          verdicts = tracker.sata_lane(d, lanes[n], details);
        else
          verdicts = tracker.sas_lane(d, lanes[n], cycle, details);
        result[n] = lane_bits(lanes[n], verdicts != 0);

        // records
        type_code = 0;
        for (int t = 7; t >= 1; t--)
          if (verdicts[t])
            type_code = t;
        if (type_code != 0) begin
          verdict_count[type_code]++;
          lane_verdicts[n]++;
        end
        if (marked[d] && n % 2 == 0)
          add_event(EVENT_FLUSH, n, CODE_NONE, 20'(d), cycle);
        else if (type_code != 0)
          add_event(type_code, n, lanes[n].code, details[type_code], cycle);
        else if (lanes[n].code inside {CODE_EOF_BAD, CODE_EOAF_BAD, CODE_SOF_CUT, CODE_SOAF_CUT})
          add_event(EVENT_CRC, n, lanes[n].code, {lanes[n].ended_type, 12'h0}, cycle);

        // counters
        counter[0 + d]++;
        if (lanes[n].code inside {CODE_EOF_GOOD, CODE_EOF_BAD})
          counter[2 + d]++;
        if (lanes[n].code inside {CODE_EOF_BAD, CODE_EOAF_BAD, CODE_SOF_CUT, CODE_SOAF_CUT})
          counter[4 + d]++;
        if (lanes[n].cv)
          counter[6 + d]++;
        if (verdicts != 0)
          counter[8 + d]++;
      end
      counter[12] = tracker.connections;
      counter[13] = tracker.rejects;
      counter[14] = tracker.breaks;
      counter[15] = tracker.displacements;
      while (tracker.async_events.size() > 0) begin
        event_t record;
        record = tracker.async_events.pop_front();
        async_events[record.source].push_back(record);
        records_made++;
      end
      hits = trigger.step(result);
      counter[17] = trigger.fires;
    endfunction
  endclass

  // Trigger interrupt on the APB side, one pclk cycle at a time. The first fire after
  // each arm crosses as a new fire and sets the pending bit within FIRE_CROSSING pclk
  // cycles. Until then the bit may or may not be set, and a clear in that time may or may
  // not meet it, so the model accepts either value and learns from the pin or the next
  // STATUS read. The trigger term of the pin also needs the core seen ready, which the
  // model takes from rst_n and from the outcome of accesses.
  // most pclk cycles from a fire on the east pins to the pending bit
  localparam int FIRE_CROSSING = 40;

  typedef enum {PENDING_CLEAR, PENDING_SET, PENDING_DUE, PENDING_UNKNOWN} pending_t;
  typedef enum {READY_NO, READY_YES, READY_UNKNOWN} ready_t;

  class trigger_irq_model;
    bit       enabled;
    bit       queue_enabled;
    pending_t pending;
    ready_t   ready;
    int       crossing;
    bit       watched;
    bit       armed_since_fire;

    function new();
      ready = READY_YES;
      reset_apb();
    endfunction

    // presetn: it also disarms the trigger, so the next new fire needs a new arm
    function void reset_apb();
      enabled = 0;
      queue_enabled = 0;
      pending = PENDING_CLEAR;
      crossing = 0;
      watched = 0;
      armed_since_fire = 0;
    endfunction

    // rst_n: the pending bit stays, a fire still crossing may be lost with the core,
    // and the trigger term is off until the core is seen ready again
    function void reset_core();
      if (pending == PENDING_DUE)
        pending = PENDING_UNKNOWN;
      crossing = 0;
      watched = 0;
      armed_since_fire = 0;
      ready = READY_NO;
    endfunction

    function void core_released();
      if (ready == READY_NO)
        ready = READY_UNKNOWN;
    endfunction

    // an access other than to ID ended, with or without pslverr
    function void access_ended(bit error);
      ready = error ? READY_NO : READY_YES;
    endfunction

    // an arm written over APB: the next fire is new
    function void arm();
      armed_since_fire = 1;
    endfunction

    function bit shown();
      return enabled && !queue_enabled && ready == READY_YES;
    endfunction

    // The core's fire status rose. A fire still due from before, with the pin watched all
    // along, was lost.
    function string fire();
      string problem;
      problem = "";
      if (pending == PENDING_DUE && watched)
        problem = "a fire raised no trigger interrupt before the next fire";
      if (armed_since_fire && pending != PENDING_SET) begin
        pending = PENDING_DUE;
        crossing = FIRE_CROSSING;
        watched = shown();
      end
      armed_since_fire = 0;
      return problem;
    endfunction

    // apb_irq after a pclk edge, against the registers as they were before that edge
    function string check_pin(logic pin);
      if (pin !== 1'b0 && pin !== 1'b1)
        return "apb_irq is unknown";
      if (pin && !queue_enabled) begin
        if (!enabled)
          return "apb_irq is high with irq_en and irq_trigger clear";
        if (ready == READY_NO)
          return "apb_irq is high for a trigger fire while the core is not ready";
        if (pending == PENDING_CLEAR)
          return "apb_irq is high with no trigger fire pending";
        pending = PENDING_SET;
        ready = READY_YES;
      end
      if (!pin && enabled && pending == PENDING_SET) begin
        if (ready == READY_YES)
          return "apb_irq is low with irq_trigger set, a trigger fire pending and the core ready";
        ready = READY_NO;
      end
      if (!pin && shown() && pending == PENDING_UNKNOWN && crossing == 0)
        pending = PENDING_CLEAR;
      return "";
    endfunction

    // A write of 1 to STATUS bit 6 ended at this edge. A fire that the pin has not shown
    // yet was not seen before the write, so it must still set the bit.
    function void clear();
      case (pending)
        PENDING_DUE:     pending = shown() ? PENDING_DUE : PENDING_UNKNOWN;
        PENDING_UNKNOWN: pending = crossing > 0 ? PENDING_UNKNOWN : PENDING_CLEAR;
        default:         pending = PENDING_CLEAR;
      endcase
    endfunction

    // a STATUS read ended at this edge without pslverr
    function string status_read(logic [31:0] data);
      if (data[6] !== 1'b1 && pending == PENDING_SET)
        return "STATUS bit 6 is clear with a trigger fire pending";
      if (data[6] !== 1'b0 && pending == PENDING_CLEAR)
        return "STATUS bit 6 is set with no trigger fire pending";
      if (data[6] === 1'b1)
        pending = PENDING_SET;
      else if (pending == PENDING_UNKNOWN && crossing == 0)
        pending = PENDING_CLEAR;
      return "";
    endfunction

    // end of a pclk cycle
    function string tick();
      if (!shown())
        watched = 0;
      if (crossing > 0) begin
        crossing--;
        if (crossing == 0 && pending == PENDING_DUE) begin
          pending = PENDING_SET;
          if (watched)
            return $sformatf("no trigger interrupt within %0d pclk cycles of a fire", FIRE_CROSSING);
        end
      end
      return "";
    endfunction
  endclass

endpackage
