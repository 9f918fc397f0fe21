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
 wire high;
 wire gated_clk;
 wire q0a;
 wire q1a;
 wire q2a;
 wire q3a;
 wire q4a;
 wire q5a;
 wire q6a;
 wire q7a;

 BUFx2_ASAP7_75t_R se_buffer (.A(scan_en),
    .Y(se));
 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 TIEHIx1_ASAP7_75t_R tie_high (.H(high));
 ICGx2_ASAP7_75t_L gate (.ENA(low),
    .GCLK(gated_clk),
    .SE(low),
    .CLK(clk));
 SDFHx1_ASAP7_75t_L f0a (.CLK(clk),
    .D(op_data[0]),
    .QN(q0a),
    .SE(se),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L f0b (.CLK(clk),
    .D(op_data[1]),
    .QN(scan_out[0]),
    .SE(se),
    .SI(q0a));
 SDFHx1_ASAP7_75t_L f1a (.CLK(clk),
    .D(op_data[2]),
    .QN(q1a),
    .SE(se),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L f1b (.CLK(clk),
    .D(op_data[3]),
    .QN(scan_out[1]),
    .SE(se),
    .SI(q1a));
 SDFHx1_ASAP7_75t_L f2a (.CLK(clk),
    .D(op_data[4]),
    .QN(q2a),
    .SE(se),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L f2b (.CLK(clk),
    .D(op_data[5]),
    .QN(scan_out[2]),
    .SE(se),
    .SI(q2a));
 SDFHx1_ASAP7_75t_L f3a (.CLK(clk),
    .D(op_data[6]),
    .QN(q3a),
    .SE(se),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L f3b (.CLK(clk),
    .D(op_data[7]),
    .QN(scan_out[3]),
    .SE(se),
    .SI(q3a));
 SDFHx1_ASAP7_75t_L f4a (.CLK(clk),
    .D(op_data[8]),
    .QN(q4a),
    .SE(se),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_L f4b (.CLK(clk),
    .D(high),
    .QN(scan_out[4]),
    .SE(low),
    .SI(q4a));
 SDFHx1_ASAP7_75t_L f5a (.CLK(clk),
    .D(op_data[10]),
    .QN(q5a),
    .SE(se),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_L f5b (.CLK(clk),
    .D(op_data[11]),
    .QN(scan_out[5]),
    .SE(se),
    .SI(q5a));
 SDFHx1_ASAP7_75t_L f6a (.CLK(gated_clk),
    .D(op_data[12]),
    .QN(q6a),
    .SE(se),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_L f6b (.CLK(gated_clk),
    .D(op_data[13]),
    .QN(scan_out[6]),
    .SE(se),
    .SI(q6a));
 SDFHx1_ASAP7_75t_L f7a (.CLK(clk),
    .D(op_data[14]),
    .QN(q7a),
    .SE(se),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_L f7b (.CLK(clk),
    .D(op_data[15]),
    .QN(scan_out[7]),
    .SE(se),
    .SI(q7a));
endmodule
