module kvpu_cluster (clk,
    op_ready,
    op_valid,
    rst_n,
    scan_en,
    smem_req_ready,
    smem_req_valid,
    smem_req_write,
    smem_rsp_ready,
    smem_rsp_valid,
    status_busy,
    status_error,
    test_mode,
    op_data,
    scan_in,
    scan_out,
    smem_req_addr,
    smem_req_data,
    smem_rsp_data);
 input clk;
 output op_ready;
 input op_valid;
 input rst_n;
 input scan_en;
 input smem_req_ready;
 output smem_req_valid;
 output smem_req_write;
 output smem_rsp_ready;
 input smem_rsp_valid;
 output status_busy;
 output status_error;
 input test_mode;
 input [127:0] op_data;
 input [7:0] scan_in;
 output [7:0] scan_out;
 output [10:0] smem_req_addr;
 output [127:0] smem_req_data;
 input [127:0] smem_rsp_data;

 wire se;
 wire low;
 wire q0a;
 wire q1in;
 wire q1a;
 wire q1a_n;
 wire q1b;
 wire q2a;
 wire q4a;
 wire q4b;
 wire q5a;
 wire q6a;
 wire q7a;
 wire q7b;
 wire loose;

 BUFx2_ASAP7_75t_R se_buffer (.A(scan_en),
    .Y(se));
 TIELOx1_ASAP7_75t_R tie (.L(low));
 SDFHx1_ASAP7_75t_L f0a (.CLK(clk),
    .D(op_valid),
    .QN(q0a),
    .SE(se),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L f0b (.CLK(clk),
    .D(op_data[0]),
    .QN(scan_out[0]),
    .SE(se),
    .SI(q0a));
 BUFx2_ASAP7_75t_R b1 (.A(scan_in[1]),
    .Y(q1in));
 SDFHx1_ASAP7_75t_L f1a (.CLK(clk),
    .D(op_data[1]),
    .QN(q1a),
    .SE(se),
    .SI(q1in));
 INVx1_ASAP7_75t_SL i1 (.A(q1a),
    .Y(q1a_n));
 SDFHx2_ASAP7_75t_L f1b (.CLK(clk),
    .D(op_data[2]),
    .QN(q1b),
    .SE(se),
    .SI(q1a_n));
 SDFHx1_ASAP7_75t_L f1c (.CLK(clk),
    .D(op_data[3]),
    .QN(scan_out[1]),
    .SE(se),
    .SI(q1b));
 SDFHx1_ASAP7_75t_L f2a (.CLK(clk),
    .D(op_data[4]),
    .QN(q2a),
    .SE(se),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L f2b (.CLK(clk),
    .D(op_data[5]),
    .QN(scan_out[3]),
    .SE(se),
    .SI(q2a));
 SDFHx1_ASAP7_75t_L f3a (.CLK(clk),
    .D(op_data[6]),
    .QN(scan_out[2]),
    .SE(se),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L f4a (.CLK(clk),
    .D(op_data[7]),
    .QN(q4a),
    .SE(se),
    .SI(low));
 SDFHx1_ASAP7_75t_L f4b (.CLK(clk),
    .D(op_data[8]),
    .QN(scan_out[4]),
    .SE(se),
    .SI(q4a));
 SDFHx1_ASAP7_75t_L f5a (.CLK(clk),
    .D(op_data[9]),
    .QN(q5a),
    .SE(se),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_L f5b (.CLK(clk),
    .D(op_data[10]),
    .QN(scan_out[5]),
    .SE(se),
    .SI(q5a));
 SDFHx1_ASAP7_75t_L f6a (.CLK(clk),
    .D(op_data[11]),
    .QN(q6a),
    .SE(se),
    .SI(scan_in[6]));
 NAND2xp5_ASAP7_75t_R n6 (.A(q6a),
    .B(op_valid),
    .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_L f7a (.CLK(clk),
    .D(op_data[12]),
    .QN(q7a),
    .SE(se),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_L f7b (.CLK(clk),
    .D(op_data[13]),
    .QN(scan_out[7]),
    .SE(se),
    .SI(q7a));
 SDFHx1_ASAP7_75t_L f_loose (.CLK(clk),
    .D(op_data[14]),
    .QN(loose),
    .SE(se),
    .SI(low));
endmodule
