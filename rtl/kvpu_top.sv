module kvpu_top
  import kvpu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_lite_n,

  // operation link
  input  logic         op_valid,
  output logic         op_ready,
  input  logic [127:0] op_data,

  // AXI4 system port
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [3:0]   axi_awid,
  input  logic [31:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awlock,
  input  logic [3:0]   axi_awcache,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [3:0]   axi_arid,
  input  logic [31:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arlock,
  input  logic [3:0]   axi_arcache,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [3:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,

  // AXI4-Lite control port
  input  logic         lite_awvalid,
  output logic         lite_awready,
  input  logic [11:0]  lite_awaddr,
  input  logic         lite_wvalid,
  output logic         lite_wready,
  input  logic [31:0]  lite_wdata,
  input  logic [3:0]   lite_wstrb,
  output logic         lite_bvalid,
  input  logic         lite_bready,
  output logic [1:0]   lite_bresp,
  input  logic         lite_arvalid,
  output logic         lite_arready,
  input  logic [11:0]  lite_araddr,
  output logic         lite_rvalid,
  input  logic         lite_rready,
  output logic [31:0]  lite_rdata,
  output logic [1:0]   lite_rresp,
  output logic         lite_irq,
  output logic         lite_phase,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // clocks and reset synchronizers
  logic clk_lite;
  logic core_sync_n;
  logic lite_sync_n;

  kvpu_reset_sync u_reset_core (
    .clk(clk),
    .rst_n(rst_n),
    .rst_sync_n(core_sync_n)
  );

  kvpu_reset_sync u_reset_lite (
    .clk(clk_lite),
    .rst_n(rst_lite_n),
    .rst_sync_n(lite_sync_n)
  );

  kvpu_clock_div u_clock_div (
    .clk(clk),
    .core_reset_n(core_sync_n),
    .lite_reset_n(lite_sync_n),
    .test_mode(test_mode),
    .clk_lite(clk_lite),
    .lite_phase(lite_phase)
  );

  // core reset tree, three stages to every register; the clusters take the
  // first stage and add their own two
  localparam int UNIT_DISPATCH = 0;
  localparam int UNIT_XBAR = 1;
  localparam int UNIT_AXI = 2;
  localparam int UNIT_REGS = 3;

  logic [4:0] core_stage1_n;
  logic [3:0] core_stage2_n;
  logic [3:0] core_stage3_n;

  always_ff @(posedge clk) begin
    core_stage1_n <= {5{core_sync_n}};
    core_stage2_n <= {4{core_stage1_n[4]}};
    core_stage3_n <= core_stage2_n;
  end

  // Lite reset tree
  logic lite_stage1_n;
  logic lite_stage2_n;
  logic lite_stage3_n;

  always_ff @(posedge clk_lite) begin
    lite_stage1_n <= lite_sync_n;
    lite_stage2_n <= lite_stage1_n;
    lite_stage3_n <= lite_stage2_n;
  end

  // clusters
  logic [3:0]   cluster_op_valid;
  logic [3:0]   cluster_op_ready;
  logic [127:0] cluster_op_data [4];
  logic [3:0]   cluster_req_valid;
  logic [3:0]   cluster_req_ready;
  logic [3:0]   cluster_req_write;
  logic [10:0]  cluster_req_addr [4];
  logic [127:0] cluster_req_data [4];
  logic [3:0]   cluster_rsp_valid;
  logic [3:0]   cluster_rsp_ready;
  logic [127:0] cluster_rsp_data [4];
  logic [3:0]   cluster_busy;
  logic [3:0]   cluster_error_flag;
  logic [7:0]   chain [5];

  assign chain[0] = scan_in;
  assign scan_out = chain[4];

  kvpu_cluster u_cluster0 (
    .clk(clk),
    .rst_n(core_stage1_n[0]),
    .op_valid(cluster_op_valid[0]),
    .op_ready(cluster_op_ready[0]),
    .op_data(cluster_op_data[0]),
    .smem_req_valid(cluster_req_valid[0]),
    .smem_req_ready(cluster_req_ready[0]),
    .smem_req_write(cluster_req_write[0]),
    .smem_req_addr(cluster_req_addr[0]),
    .smem_req_data(cluster_req_data[0]),
    .smem_rsp_valid(cluster_rsp_valid[0]),
    .smem_rsp_ready(cluster_rsp_ready[0]),
    .smem_rsp_data(cluster_rsp_data[0]),
    .status_busy(cluster_busy[0]),
    .status_error(cluster_error_flag[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(chain[0]),
    .scan_out(chain[1])
  );

  kvpu_cluster u_cluster1 (
    .clk(clk),
    .rst_n(core_stage1_n[1]),
    .op_valid(cluster_op_valid[1]),
    .op_ready(cluster_op_ready[1]),
    .op_data(cluster_op_data[1]),
    .smem_req_valid(cluster_req_valid[1]),
    .smem_req_ready(cluster_req_ready[1]),
    .smem_req_write(cluster_req_write[1]),
    .smem_req_addr(cluster_req_addr[1]),
    .smem_req_data(cluster_req_data[1]),
    .smem_rsp_valid(cluster_rsp_valid[1]),
    .smem_rsp_ready(cluster_rsp_ready[1]),
    .smem_rsp_data(cluster_rsp_data[1]),
    .status_busy(cluster_busy[1]),
    .status_error(cluster_error_flag[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(chain[1]),
    .scan_out(chain[2])
  );

  kvpu_cluster u_cluster2 (
    .clk(clk),
    .rst_n(core_stage1_n[2]),
    .op_valid(cluster_op_valid[2]),
    .op_ready(cluster_op_ready[2]),
    .op_data(cluster_op_data[2]),
    .smem_req_valid(cluster_req_valid[2]),
    .smem_req_ready(cluster_req_ready[2]),
    .smem_req_write(cluster_req_write[2]),
    .smem_req_addr(cluster_req_addr[2]),
    .smem_req_data(cluster_req_data[2]),
    .smem_rsp_valid(cluster_rsp_valid[2]),
    .smem_rsp_ready(cluster_rsp_ready[2]),
    .smem_rsp_data(cluster_rsp_data[2]),
    .status_busy(cluster_busy[2]),
    .status_error(cluster_error_flag[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(chain[2]),
    .scan_out(chain[3])
  );

  kvpu_cluster u_cluster3 (
    .clk(clk),
    .rst_n(core_stage1_n[3]),
    .op_valid(cluster_op_valid[3]),
    .op_ready(cluster_op_ready[3]),
    .op_data(cluster_op_data[3]),
    .smem_req_valid(cluster_req_valid[3]),
    .smem_req_ready(cluster_req_ready[3]),
    .smem_req_write(cluster_req_write[3]),
    .smem_req_addr(cluster_req_addr[3]),
    .smem_req_data(cluster_req_data[3]),
    .smem_rsp_valid(cluster_rsp_valid[3]),
    .smem_rsp_ready(cluster_rsp_ready[3]),
    .smem_rsp_data(cluster_rsp_data[3]),
    .status_busy(cluster_busy[3]),
    .status_error(cluster_error_flag[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(chain[3]),
    .scan_out(chain[4])
  );

  // dispatcher
  logic [3:0] cluster_enable;
  logic [3:0] cluster_status;
  logic [3:0] cluster_error;
  logic       op_waiting;
  logic       op_taken;

  kvpu_dispatch u_dispatch (
    .clk(clk),
    .rst_n(core_stage3_n[UNIT_DISPATCH]),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .cluster_enable(cluster_enable),
    .cluster_status(cluster_status),
    .cluster_error(cluster_error),
    .op_waiting(op_waiting),
    .op_taken(op_taken),
    .cluster_op_valid(cluster_op_valid),
    .cluster_op_ready(cluster_op_ready),
    .cluster_op_data(cluster_op_data),
    .cluster_busy(cluster_busy),
    .cluster_error_flag(cluster_error_flag)
  );

  // shared memory
  logic         smem_req_valid;
  logic         smem_req_write;
  logic         smem_req_lock;
  logic         smem_req_unlock;
  logic         smem_req_tag;
  logic [10:0]  smem_req_addr;
  logic [127:0] smem_req_data;
  logic         smem_req_credit;
  logic         smem_rsp_valid;
  logic         smem_rsp_tag;
  logic [127:0] smem_rsp_data;
  logic [2:0]   cluster_grants;

  kvpu_shared_xbar u_xbar (
    .clk(clk),
    .rst_n(core_stage3_n[UNIT_XBAR]),
    .cluster_req_valid(cluster_req_valid),
    .cluster_req_ready(cluster_req_ready),
    .cluster_req_write(cluster_req_write),
    .cluster_req_addr(cluster_req_addr),
    .cluster_req_data(cluster_req_data),
    .cluster_rsp_valid(cluster_rsp_valid),
    .cluster_rsp_ready(cluster_rsp_ready),
    .cluster_rsp_data(cluster_rsp_data),
    .axi_req_valid(smem_req_valid),
    .axi_req_write(smem_req_write),
    .axi_req_lock(smem_req_lock),
    .axi_req_unlock(smem_req_unlock),
    .axi_req_tag(smem_req_tag),
    .axi_req_addr(smem_req_addr),
    .axi_req_data(smem_req_data),
    .axi_req_credit(smem_req_credit),
    .axi_rsp_valid(smem_rsp_valid),
    .axi_rsp_tag(smem_rsp_tag),
    .axi_rsp_data(smem_rsp_data),
    .cluster_grants(cluster_grants)
  );

  // AXI4 port
  logic burst_active;
  logic read_beat_sent;
  logic write_beat_taken;
  logic decerr_sent;

  kvpu_axi_port u_axi_port (
    .clk(clk),
    .rst_n(core_stage3_n[UNIT_AXI]),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .smem_req_valid(smem_req_valid),
    .smem_req_write(smem_req_write),
    .smem_req_lock(smem_req_lock),
    .smem_req_unlock(smem_req_unlock),
    .smem_req_tag(smem_req_tag),
    .smem_req_addr(smem_req_addr),
    .smem_req_data(smem_req_data),
    .smem_req_credit(smem_req_credit),
    .smem_rsp_valid(smem_rsp_valid),
    .smem_rsp_tag(smem_rsp_tag),
    .smem_rsp_data(smem_rsp_data),
    .burst_active(burst_active),
    .read_beat_sent(read_beat_sent),
    .write_beat_taken(write_beat_taken),
    .decerr_sent(decerr_sent)
  );

  // control registers
  kvpu_lite_regs u_lite_regs (
    .clk(clk),
    .rst_n(core_stage3_n[UNIT_REGS]),
    .clk_lite(clk_lite),
    .rst_lite_n(lite_stage3_n),
    .lite_phase(lite_phase),
    .lite_awvalid(lite_awvalid),
    .lite_awready(lite_awready),
    .lite_awaddr(lite_awaddr),
    .lite_wvalid(lite_wvalid),
    .lite_wready(lite_wready),
    .lite_wdata(lite_wdata),
    .lite_wstrb(lite_wstrb),
    .lite_bvalid(lite_bvalid),
    .lite_bready(lite_bready),
    .lite_bresp(lite_bresp),
    .lite_arvalid(lite_arvalid),
    .lite_arready(lite_arready),
    .lite_araddr(lite_araddr),
    .lite_rvalid(lite_rvalid),
    .lite_rready(lite_rready),
    .lite_rdata(lite_rdata),
    .lite_rresp(lite_rresp),
    .lite_irq(lite_irq),
    .cluster_enable(cluster_enable),
    .cluster_status(cluster_status),
    .cluster_error(cluster_error),
    .op_waiting(op_waiting),
    .burst_active(burst_active),
    .op_taken(op_taken),
    .read_beat_sent(read_beat_sent),
    .write_beat_taken(write_beat_taken),
    .decerr_sent(decerr_sent),
    .cluster_grants(cluster_grants)
  );

endmodule
