module kvpu_cluster
  import kvpu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          op_valid,
  output logic          op_ready,
  input  logic [127:0]  op_data,

  output logic          smem_req_valid,
  input  logic          smem_req_ready,
  output logic          smem_req_write,
  output logic [10:0]   smem_req_addr,
  output logic [127:0]  smem_req_data,
  input  logic          smem_rsp_valid,
  output logic          smem_rsp_ready,
  input  logic [127:0]  smem_rsp_data,

  output logic          status_busy,
  output logic          status_error,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // scan is stitched in the layout
  logic unused_scan;
  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out = '0;

  // reset port register and replicated copies
  logic             reset_port_n;
  logic             reset_issue;
  logic             reset_xbar;
  logic             reset_mover;
  logic             reset_status;
  logic [LANES-1:0] reset_lane;

  always_ff @(posedge clk) begin
    reset_port_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    reset_issue <= ~reset_port_n;
    reset_xbar <= ~reset_port_n;
    reset_mover <= ~reset_port_n;
    reset_status <= ~reset_port_n;
    reset_lane <= {LANES{~reset_port_n}};
  end

  // issue
  logic             take;
  logic [3:0]       decode_ra;
  logic [3:0]       decode_rb;
  logic [3:0]       decode_rc;
  logic [3:0]       decode_rd;
  logic             decode_alu;
  logic             decode_mac;
  logic             decode_accrd;
  logic             decode_load;
  logic             decode_writes;
  logic [3:0]       decode_func;
  logic [2:0]       decode_type_a;
  logic             decode_signed_b;
  logic [2:0]       decode_type_out;
  logic             decode_saturate;
  logic [8:0]       decode_literal;
  logic [1:0]       decode_a_select;
  logic             decode_b_select;
  logic [2:0]       head_match_e2;
  logic [2:0]       head_match_e3;
  logic [2:0]       held_match_e2;
  logic [2:0]       held_match_e3;
  logic [31:0]      r_scalar;
  logic [15:0]      r_stride;
  logic [LANES-1:0] in_range;
  logic             stall;
  logic             enable_apply;
  logic             e3_valid;
  logic             w_valid;
  logic             e1_memory;
  logic [LANES-1:0] e1_strided;
  logic [LANES-1:0] e1_indexed_lane;
  logic [10:0]      e1_scalar;
  logic             e2_memory;
  logic             e2_store;
  logic             e2_move;
  logic [8:0]       e2_move_row;
  logic [8:0]       e2_move_last;
  logic             mover_busy;
  logic             move_start;
  logic             move_to_local;
  logic [10:0]      move_shared;
  logic             idle;
  logic             error;

  kvpu_issue u_issue (
    .clk(clk),
    .reset(reset_issue),
    .test_mode(test_mode),
    .op_valid(op_valid),
    .op_data(op_data),
    .op_ready(op_ready),
    .take(take),
    .decode_ra(decode_ra),
    .decode_rb(decode_rb),
    .decode_rc(decode_rc),
    .decode_rd(decode_rd),
    .decode_alu(decode_alu),
    .decode_mac(decode_mac),
    .decode_accrd(decode_accrd),
    .decode_load(decode_load),
    .decode_writes(decode_writes),
    .decode_func(decode_func),
    .decode_type_a(decode_type_a),
    .decode_signed_b(decode_signed_b),
    .decode_type_out(decode_type_out),
    .decode_saturate(decode_saturate),
    .decode_literal(decode_literal),
    .decode_a_select(decode_a_select),
    .decode_b_select(decode_b_select),
    .head_match_e2(head_match_e2),
    .head_match_e3(head_match_e3),
    .held_match_e2(held_match_e2),
    .held_match_e3(held_match_e3),
    .r_scalar(r_scalar),
    .r_stride(r_stride),
    .in_range(in_range),
    .stall(stall),
    .enable_apply(enable_apply),
    .e3_valid(e3_valid),
    .w_valid(w_valid),
    .e1_memory(e1_memory),
    .e1_strided(e1_strided),
    .e1_indexed_lane(e1_indexed_lane),
    .e1_scalar(e1_scalar),
    .e2_memory(e2_memory),
    .e2_store(e2_store),
    .e2_move(e2_move),
    .e2_move_row(e2_move_row),
    .e2_move_last(e2_move_last),
    .mover_busy(mover_busy),
    .move_start(move_start),
    .move_to_local(move_to_local),
    .move_shared(move_shared),
    .idle(idle),
    .error(error)
  );

  // lanes
  logic [LANES-1:0][10:0] lane_offset;
  logic [LANES-1:0]       lane_active;
  logic [LANES-1:0][31:0] store_data;
  logic [LANES-1:0][31:0] return_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    kvpu_lane #(
      .INDEX(lane)
    ) u_lane (
      .clk(clk),
      .reset(reset_lane[lane]),
      .test_mode(test_mode),
      .take(take),
      .decode_ra(decode_ra),
      .decode_rb(decode_rb),
      .decode_rc(decode_rc),
      .decode_rd(decode_rd),
      .decode_alu(decode_alu),
      .decode_mac(decode_mac),
      .decode_accrd(decode_accrd),
      .decode_load(decode_load),
      .decode_writes(decode_writes),
      .decode_func(decode_func),
      .decode_type_a(decode_type_a),
      .decode_signed_b(decode_signed_b),
      .decode_type_out(decode_type_out),
      .decode_saturate(decode_saturate),
      .decode_literal(decode_literal),
      .decode_a_select(decode_a_select),
      .decode_b_select(decode_b_select),
      .head_match_e2(head_match_e2),
      .head_match_e3(head_match_e3),
      .held_match_e2(held_match_e2),
      .held_match_e3(held_match_e3),
      .r_scalar(r_scalar),
      .r_stride(r_stride),
      .in_range(in_range[lane]),
      .stall(stall),
      .enable_apply(enable_apply),
      .e3_valid(e3_valid),
      .w_valid(w_valid),
      .e1_offset(lane_offset[lane]),
      .e1_active(lane_active[lane]),
      .e2_store_data(store_data[lane]),
      .return_data(return_data[lane])
    );
  end

  // lane-to-bank crossbar and local banks
  logic                          mover_want;
  logic                          mover_write;
  logic [8:0]                    mover_row;
  logic [127:0]                  mover_write_data;
  logic                          mover_take;
  logic [8:0]                    mover_base_row;
  logic [8:0]                    mover_last;
  logic [LOCAL_BANKS-1:0]        bank_enable;
  logic [LOCAL_BANKS-1:0]        bank_write;
  logic [LOCAL_BANKS-1:0][8:0]   bank_row;
  logic [LOCAL_BANKS-1:0][31:0]  bank_write_data;
  logic [LOCAL_BANKS-1:0][31:0]  bank_read_data;

  kvpu_bank_xbar u_bank_xbar (
    .clk(clk),
    .reset(reset_xbar),
    .test_mode(test_mode),
    .e1_memory(e1_memory),
    .e1_strided(e1_strided),
    .e1_indexed_lane(e1_indexed_lane),
    .e1_scalar(e1_scalar),
    .lane_offset(lane_offset),
    .lane_active(lane_active),
    .e2_move(e2_move),
    .e2_move_row(e2_move_row),
    .e2_move_last(e2_move_last),
    .mover_busy(mover_busy),
    .mover_base_row(mover_base_row),
    .mover_last(mover_last),
    .e2_memory(e2_memory),
    .e2_store(e2_store),
    .store_data(store_data),
    .stall(stall),
    .mover_want(mover_want),
    .mover_write(mover_write),
    .mover_row(mover_row),
    .mover_write_data(mover_write_data),
    .mover_take(mover_take),
    .return_data(return_data),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_row(bank_row),
    .bank_write_data(bank_write_data),
    .bank_read_data(bank_read_data)
  );

  for (genvar bank = 0; bank < LOCAL_BANKS; bank++) begin : g_bank
    kvpu_local_bank u_local_bank (
      .clk(clk),
      .enable(bank_enable[bank]),
      .write(bank_write[bank]),
      .row(bank_row[bank]),
      .write_data(bank_write_data[bank]),
      .read_data(bank_read_data[bank])
    );
  end

  // block mover
  kvpu_block_mover u_block_mover (
    .clk(clk),
    .reset(reset_mover),
    .start(move_start),
    .to_local(move_to_local),
    .start_row(e2_move_row),
    .start_last(e2_move_last),
    .start_shared(move_shared),
    .busy(mover_busy),
    .base_row(mover_base_row),
    .last(mover_last),
    .bank_want(mover_want),
    .bank_write(mover_write),
    .bank_row(mover_row),
    .bank_write_data(mover_write_data),
    .bank_take(mover_take),
    .bank_read_data(bank_read_data),
    .smem_req_valid(smem_req_valid),
    .smem_req_ready(smem_req_ready),
    .smem_req_write(smem_req_write),
    .smem_req_addr(smem_req_addr),
    .smem_req_data(smem_req_data),
    .smem_rsp_valid(smem_rsp_valid),
    .smem_rsp_ready(smem_rsp_ready),
    .smem_rsp_data(smem_rsp_data)
  );

  // status
  always_ff @(posedge clk) begin
    if (reset_status) begin
      status_busy <= 1'b0;
      status_error <= 1'b0;
    end else begin
      status_busy <= ~idle | mover_busy;
      status_error <= error;
    end
  end

endmodule
