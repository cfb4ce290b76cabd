// Small stitched netlist for the scan shift check: two chains of sky130 scan flops, one
// falling-edge flop first in chain 0, a clock buffer tree, a clock gate, an SRAM macro,
// a tap and a filler. Written in the layout of OpenROAD's write_verilog.
module scan_sample (clk_hi,
    pclk,
    rst_n,
    scan_en,
    scan_mode,
    scan_in,
    scan_out,
    data_in,
    data_out);
 input clk_hi;
 input pclk;
 input rst_n;
 input scan_en;
 input scan_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input [1:0] data_in;
 output data_out;

 wire clk_root;
 wire clk_leaf;
 wire clk_gated;
 wire pclk_root;
 wire rst_buffered;
 wire tie_high;
 wire tie_low;
 wire hi_sampled;
 wire \state[0] ;
 wire \state[1] ;
 wire \data[0] ;
 wire data_last;
 wire ready;
 wire \apb_data[3] ;
 wire \apb_data[4] ;
 wire next_state0;
 wire next_state1;
 wire next_data;
 wire next_ready;
 wire [31:0] sram_dout;

 sky130_fd_sc_hd__clkbuf_4 clkbuf_0_clk_hi (.A(clk_hi),
    .X(clk_root));
 sky130_fd_sc_hd__clkbuf_1 clkbuf_1_0__f_clk_hi (.A(clk_root),
    .X(clk_leaf));
 sky130_fd_sc_hd__sdlclkp_1 \u_core.u_gate.u_cell  (.CLK(clk_leaf),
    .GATE(data_in[0]),
    .SCE(scan_en),
    .GCLK(clk_gated));
 sky130_fd_sc_hd__clkbuf_4 clkbuf_0_pclk (.A(pclk),
    .X(pclk_root));
 sky130_fd_sc_hd__buf_2 input1 (.A(rst_n),
    .X(rst_buffered));
 sky130_fd_sc_hd__conb_1 tie_cell (.HI(tie_high),
    .LO(tie_low));

 sky130_fd_sc_hd__sdfrtn_1 \u_mux.hi_sampled$_DFF_NN0_  (.CLK_N(clk_root),
    .D(\state[1] ),
    .RESET_B(rst_buffered),
    .SCD(scan_in[0]),
    .SCE(scan_en),
    .Q(hi_sampled));
 sky130_fd_sc_hd__sdfrtp_1 \u_core.state[0]$_DFF_PN0_  (.CLK(clk_gated),
    .D(next_state0),
    .RESET_B(rst_buffered),
    .SCD(\data[0] ),
    .SCE(scan_en),
    .Q(\state[0] ));
 sky130_fd_sc_hd__sdfrtp_1 \u_core.state[1]$_DFF_PN0_  (.CLK(clk_gated),
    .D(next_state1),
    .RESET_B(rst_buffered),
    .SCD(\state[0] ),
    .SCE(scan_en),
    .Q(\state[1] ));
 sky130_fd_sc_hd__sdfxtp_1 \u_core.data[0]$_DFF_P_  (.CLK(clk_leaf),
    .D(next_data),
    .SCD(hi_sampled),
    .SCE(scan_en),
    .Q(\data[0] ));
 sky130_fd_sc_hd__sdfxtp_1 _0412_ (.CLK(clk_leaf),
    .D(\data[0] ),
    .SCD(\state[1] ),
    .SCE(scan_en),
    .Q(data_last));

 sky130_fd_sc_hd__sdfrtp_1 \u_apb.ready$_DFF_PN0_  (.CLK(pclk_root),
    .D(next_ready),
    .RESET_B(rst_buffered),
    .SCD(scan_in[1]),
    .SCE(scan_en),
    .Q(ready));
 sky130_fd_sc_hd__sdfxtp_1 \u_apb.data[3]$_DFF_P_  (.CLK(pclk_root),
    .D(sram_dout[3]),
    .SCD(ready),
    .SCE(scan_en),
    .Q(\apb_data[3] ));
 sky130_fd_sc_hd__sdfxtp_1 \u_apb.data[4]$_DFF_P_  (.CLK(pclk_root),
    .D(sram_dout[4]),
    .SCD(\apb_data[3] ),
    .SCE(scan_en),
    .Q(\apb_data[4] ));

 sky130_fd_sc_hd__nand2_1 _0501_ (.A(\state[1] ),
    .B(data_in[1]),
    .Y(next_state0));
 sky130_fd_sc_hd__xor2_1 _0502_ (.A(\state[0] ),
    .B(hi_sampled),
    .X(next_state1));
 sky130_fd_sc_hd__nor2_1 _0503_ (.A(\state[0] ),
    .B(data_last),
    .Y(next_data));
 sky130_fd_sc_hd__inv_1 _0504_ (.A(\apb_data[4] ),
    .Y(next_ready));
 sky130_fd_sc_hd__buf_2 output1 (.A(data_last),
    .X(scan_out[0]));
 sky130_fd_sc_hd__buf_2 output2 (.A(\apb_data[4] ),
    .X(scan_out[1]));
 sky130_fd_sc_hd__and2_1 _0505_ (.A(ready),
    .B(\data[0] ),
    .X(data_out));

 sky130_sram_1kbyte_1rw1r_32x256_8 \u_ring.u_sram  (.clk0(clk_leaf),
    .csb0(tie_high),
    .web0(tie_high),
    .wmask0({tie_high,
    tie_high,
    tie_high,
    tie_high}),
    .addr0({tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low}),
    .din0({tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low}),
    .dout0(sram_dout),
    .clk1(tie_low),
    .csb1(tie_high),
    .addr1({tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low}));

 sky130_fd_sc_hd__tapvpwrvgnd_1 TAP_0 ();
 sky130_fd_sc_hd__fill_1 FILLER_0_12 ();
endmodule
