module kvpu_top (clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire se;
 wire low;
 wire top_q0;
 wire link0_0;
 wire link1_0;
 wire link2_0;
 wire link3_0;
 wire top_q1;
 wire link0_1;
 wire link1_1;
 wire link2_1;
 wire link3_1;
 wire top_q2;
 wire link0_2;
 wire link1_2;
 wire link2_2;
 wire link3_2;
 wire top_q3;
 wire link0_3;
 wire link1_3;
 wire link2_3;
 wire link3_3;
 wire top_q4;
 wire link0_4;
 wire link1_4;
 wire link2_4;
 wire link3_4;
 wire top_q5;
 wire link0_5;
 wire link1_5;
 wire link2_5;
 wire link3_5;
 wire top_q6;
 wire link0_6;
 wire link1_6;
 wire link2_6;
 wire link3_6;
 wire top_q7;
 wire link0_7;
 wire link1_7;
 wire link2_7;
 wire link3_7;
 wire late_q5;

 BUFx2_ASAP7_75t_R se_buffer (.A(scan_en),
    .Y(se));
 TIELOx1_ASAP7_75t_R tie (.L(low));
 SDFHx1_ASAP7_75t_L t0 (.CLK(clk),
    .D(low),
    .QN(top_q0),
    .SE(se),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L t1 (.CLK(clk),
    .D(low),
    .QN(top_q1),
    .SE(se),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L t2 (.CLK(clk),
    .D(low),
    .QN(top_q2),
    .SE(se),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L t3 (.CLK(clk),
    .D(low),
    .QN(top_q3),
    .SE(se),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L t4 (.CLK(clk),
    .D(low),
    .QN(top_q4),
    .SE(se),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_L t5 (.CLK(clk),
    .D(low),
    .QN(top_q5),
    .SE(se),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_L t6 (.CLK(clk),
    .D(low),
    .QN(top_q6),
    .SE(se),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_L t7 (.CLK(clk),
    .D(low),
    .QN(top_q7),
    .SE(se),
    .SI(scan_in[7]));
 BUFx2_ASAP7_75t_R out0 (.A(link3_0),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R out1 (.A(link3_1),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R out2 (.A(link3_2),
    .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R out3 (.A(link3_3),
    .Y(scan_out[3]));
 BUFx2_ASAP7_75t_R out4 (.A(link3_4),
    .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_L t5_late (.CLK(clk),
    .D(low),
    .QN(late_q5),
    .SE(se),
    .SI(link3_5));
 BUFx2_ASAP7_75t_R out5 (.A(late_q5),
    .Y(scan_out[5]));
 BUFx2_ASAP7_75t_R out6 (.A(link3_6),
    .Y(scan_out[6]));
 BUFx2_ASAP7_75t_R out7 (.A(link3_7),
    .Y(scan_out[7]));
 kvpu_cluster u_cluster0 (.clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({top_q7, top_q6, top_q5, top_q4, top_q3, top_q2, top_q1, top_q0}),
    .scan_out({link0_7, link0_6, link0_5, link0_4, link0_3, link0_2, link0_1, link0_0}));
 kvpu_cluster u_cluster1 (.clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({link0_7, link0_6, link0_5, link0_3, link0_4, link0_2, link1_1, link0_0}),
    .scan_out({link1_7, link1_6, link1_5, link1_4, link1_3, link1_2, link2_1, link1_0}));
 kvpu_cluster u_cluster2 (.clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({link1_7, link1_6, link1_5, link1_4, link1_3, link1_2, link0_1, link1_0}),
    .scan_out({link2_7, link2_6, link2_5, link2_4, link2_3, link2_2, link1_1, link2_0}));
 kvpu_cluster u_cluster3 (.clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({link2_7, link2_6, link2_5, link2_4, link2_3, link2_2, link2_1, link2_0}),
    .scan_out({link3_7, link3_6, link3_5, link3_4, link3_3, link3_2, link3_1, link3_0}));
endmodule
