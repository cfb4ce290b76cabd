// Wraps the testbench and measures the core cycles from S0 to the east pins in each mode.
// Per direction and core cycle, the S0 register's valid, mark, K flags and code-violation
// ORs are compared with the east pins' lane code, cap_flush, K flags and cv bits at every
// delay from 0 to DEPTH-1 cycles. The delay that never mismatches is the latency.
module bench_figures_probe;

  haarbank_lpc_tb bench ();

  localparam int DEPTH = 16;
  localparam int LANE = 44;
  localparam realtime HI_PERIOD = 12.8;
  localparam realtime LO_PERIOD = 25.6;

  typedef logic [11:0] sign_t;

  sign_t   s0_ring[2][DEPTH];
  int      mode_run = 0;
  int      last_mode = 2;
  int      steady_mode = 2;
  longint  switches[2] = '{0, 0};
  realtime last_edge = 0.0;
  longint  compared[2] = '{0, 0};
  longint  present[2] = '{0, 0};
  longint  mismatches[2][DEPTH];

  initial
    foreach (mismatches[m, delay])
      mismatches[m][delay] = 0;

  function automatic sign_t s0_sign(logic valid, logic mark, logic [7:0] k, logic [7:0] cv);
    return valid ? {1'b1, mark, k, |cv[7:4], |cv[3:0]} : '0;
  endfunction

  function automatic sign_t pin_sign(logic [2*LANE-1:0] lanes, logic mark);
    logic [LANE-1:0] lane0;
    logic [LANE-1:0] lane1;
    lane0 = lanes[LANE-1:0];
    lane1 = lanes[2*LANE-1:LANE];
    return {lane0[41:36] != 6'd0, mark, lane1[35:32], lane0[35:32], lane1[42], lane0[42]};
  endfunction

  // Sampled at the core edge before the edge's own updates, so S0 and the pins both show
  // what the previous edge loaded.
  always @(posedge bench.clk_core_o) begin
    realtime period;
    int      mode;
    sign_t   pins[2];
    period = $realtime - last_edge;
    last_edge = $realtime;
    if (period > HI_PERIOD - 0.05 && period < HI_PERIOD + 0.05)
      mode = 0;
    else if (period > LO_PERIOD - 0.05 && period < LO_PERIOD + 0.05)
      mode = 1;
    else
      mode = 2;
    mode_run = (mode == last_mode && bench.rst_n === 1'b1) ? mode_run + 1 : 0;
    last_mode = mode;

    // a switch ends when three periods in a row show the other mode
    if (mode < 2 && mode_run == 3) begin
      if (steady_mode < 2 && mode != steady_mode)
        switches[mode]++;
      steady_mode = mode;
    end

    for (int d = 0; d < 2; d++)
      for (int delay = DEPTH - 1; delay > 0; delay--)
        s0_ring[d][delay] = s0_ring[d][delay - 1];
    s0_ring[0][0] = s0_sign(bench.dut.s0_i_valid, bench.dut.s0_i_mark, bench.dut.s0_i_k, bench.dut.s0_i_cv);
    s0_ring[1][0] = s0_sign(bench.dut.s0_t_valid, bench.dut.s0_t_mark, bench.dut.s0_t_k, bench.dut.s0_t_cv);
    pins[0] = pin_sign(bench.cap_stream[2*LANE-1:0], bench.cap_flush[0]);
    pins[1] = pin_sign(bench.cap_stream[4*LANE-1:2*LANE], bench.cap_flush[1]);

    // only cycles whose last DEPTH periods all belong to one mode
    if (mode < 2 && mode_run >= DEPTH) begin
      compared[mode]++;
      for (int d = 0; d < 2; d++) begin
        if (pins[d][11])
          present[mode]++;
        for (int delay = 0; delay < DEPTH; delay++)
          if (pins[d] !== s0_ring[d][delay])
            mismatches[mode][delay]++;
      end
    end
  end

  final begin
    for (int m = 0; m < 2; m++) begin
      $display("PROBE %s cycles %0d pairs %0d", m ? "func_lo" : "func_hi", compared[m], present[m]);
      $display("PROBE %s switches_to %0d", m ? "func_lo" : "func_hi", switches[m]);
      for (int delay = 0; delay < DEPTH; delay++)
        $display("PROBE %s delay %0d mismatches %0d", m ? "func_lo" : "func_hi", delay, mismatches[m][delay]);
    end
  end

endmodule
