// ----------------------------------------------------------------
// stitched.v
// Small stitched netlist with three scan chains
// ----------------------------------------------------------------

module scan_block (clk,
    scan_en,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input data_in;
 output data_out;
 input scan_in;
 output scan_out;

 wire tie_low;
 wire gated_clock;
 wire scan_en_late;
 wire data_in_n;
 wire q0;
 wire q1;
 wire q1_buf;
 wire q2;

 // Gate closed in function, opened by test_mode only
 TIELOx1_ASAP7_75t_R u_tie (.L(tie_low));
 ICGx1_ASAP7_75t_R u_gate (.CLK(clk),
    .ENA(tie_low),
    .SE(test_mode),
    .GCLK(gated_clock));
 BUFx2_ASAP7_75t_R u_enable_buf (.A(scan_en),
    .Y(scan_en_late));
 INVx1_ASAP7_75t_R u_data_inv (.A(data_in),
    .Y(data_in_n));
 SDFHx1_ASAP7_75t_R \r[0]$_DFF_P_  (.CLK(gated_clock),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in),
    .QN(q0));
 SDFHx1_ASAP7_75t_L \r[1]$_DFF_P_  (.CLK(gated_clock),
    .D(data_in_n),
    .SE(scan_en),
    .SI(q0),
    .QN(q1));
 BUFx2_ASAP7_75t_R u_scan_buf (.A(q1),
    .Y(q1_buf));
 SDFHx1_ASAP7_75t_SL \r[2]$_DFF_P_  (.CLK(gated_clock),
    .D(q0),
    .SE(scan_en_late),
    .SI(q1_buf),
    .QN(q2));
 INVx1_ASAP7_75t_R u_out_inv (.A(q2),
    .Y(data_out));
 assign scan_out = q2;
endmodule

module scan_demo (clk,
    rst_n,
    scan_en,
    test_mode,
    data_in,
    data_out,
    flag,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [1:0] data_in;
 output [1:0] data_out;
 output flag;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire link;
 wire scan_en_buf;
 wire in1_n;
 wire t0;
 wire t1;
 wire u0;
 wire u1;
 wire u2;
 wire u3;

 // Chain 0 through two blocks
 scan_block u_block_a (.clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .data_in(data_in[0]),
    .data_out(data_out[0]),
    .scan_in(scan_in[0]),
    .scan_out(link));
 scan_block u_block_b (.clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .data_in(data_in[1]),
    .data_out(data_out[1]),
    .scan_in(link),
    .scan_out(scan_out[0]));

 // Chain 1 behind an inverter, its last flop also drives a port
 BUFx2_ASAP7_75t_R u_enable_buf (.A(scan_en),
    .Y(scan_en_buf));
 INVx1_ASAP7_75t_R u_in_inv (.A(scan_in[1]),
    .Y(in1_n));
 SDFHx2_ASAP7_75t_R \t[0]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(scan_en_buf),
    .SI(in1_n),
    .QN(t0));
 SDFHx1_ASAP7_75t_R \t[1]$_DFF_P_  (.CLK(clk),
    .D(t0),
    .SE(scan_en_buf),
    .SI(t0),
    .QN(t1));
 BUFx2_ASAP7_75t_R u_flag_buf (.A(t1),
    .Y(flag));
 BUFx2_ASAP7_75t_R u_out_buf (.A(t1),
    .Y(scan_out[1]));

 // Chain 2 of four flops
 SDFHx1_ASAP7_75t_R \v[0]$_DFF_P_  (.CLK(clk),
    .D(data_in[0]),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(u0));
 SDFHx1_ASAP7_75t_R \v[1]$_DFF_P_  (.CLK(clk),
    .D(data_in[1]),
    .SE(scan_en),
    .SI(u0),
    .QN(u1));
 SDFHx1_ASAP7_75t_L \v[2]$_DFF_P_  (.CLK(clk),
    .D(u0),
    .SE(scan_en),
    .SI(u1),
    .QN(u2));
 SDFHx1_ASAP7_75t_R \v[3]$_DFF_P_  (.CLK(clk),
    .D(u1),
    .SE(scan_en),
    .SI(u2),
    .QN(u3));
 assign scan_out[2] = u3;
endmodule
