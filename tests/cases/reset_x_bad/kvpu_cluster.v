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

 wire ready_n;
 wire valid_n;
 wire valid_next;
 wire request_open;
 wire low;

 DFFHQNx1_ASAP7_75t_L ready_reg (.CLK(clk),
    .D(rst_n),
    .QN(ready_n));
 INVx1_ASAP7_75t_R ready_out (.A(ready_n),
    .Y(op_ready));
 BUFx2_ASAP7_75t_R response_ready_out (.A(op_ready),
    .Y(smem_rsp_ready));
 DFFHQNx1_ASAP7_75t_L valid_reg (.CLK(clk),
    .D(valid_next),
    .QN(valid_n));
 INVx1_ASAP7_75t_R valid_out (.A(valid_n),
    .Y(smem_req_valid));
 INVx1_ASAP7_75t_R request_wait (.A(smem_req_ready),
    .Y(request_open));
 AND2x2_ASAP7_75t_R valid_hold (.A(smem_req_valid),
    .B(request_open),
    .Y(valid_next));
 TIELOx1_ASAP7_75t_R tie (.L(low));
 BUFx2_ASAP7_75t_R busy_out (.A(low),
    .Y(status_busy));
 BUFx2_ASAP7_75t_R error_out (.A(low),
    .Y(status_error));
endmodule
