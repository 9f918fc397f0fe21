module kvpu_lane
  import kvpu_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  // decoded operation leaving I
  input  logic        take,
  input  logic [3:0]  decode_ra,
  input  logic [3:0]  decode_rb,
  input  logic [3:0]  decode_rc,
  input  logic [3:0]  decode_rd,
  input  logic        decode_alu,
  input  logic        decode_mac,
  input  logic        decode_accrd,
  input  logic        decode_load,
  input  logic        decode_writes,
  input  logic [3:0]  decode_func,
  input  logic [2:0]  decode_type_a,
  input  logic        decode_signed_b,
  input  logic [2:0]  decode_type_out,
  input  logic        decode_saturate,
  input  logic [8:0]  decode_literal,
  input  logic [1:0]  decode_a_select,
  input  logic        decode_b_select,
  input  logic [2:0]  head_match_e2,
  input  logic [2:0]  head_match_e3,
  input  logic [2:0]  held_match_e2,
  input  logic [2:0]  held_match_e3,

  // R
  input  logic [31:0] r_scalar,
  input  logic [15:0] r_stride,
  input  logic        in_range,

  // pipeline state from the issue unit
  input  logic        stall,
  input  logic        enable_apply,
  input  logic        e3_valid,
  input  logic        w_valid,

  // memory stages
  output logic [10:0] e1_offset,
  output logic        e1_active,
  output logic [31:0] e2_store_data,
  input  logic [31:0] return_data
);

  localparam logic [1:0] SELECT_OFFSET = 2'd1;
  localparam logic [1:0] SELECT_SCALAR = 2'd2;

  logic clk_r;
  logic clk_e1;
  logic clk_e2;
  logic clk_e3;
  logic clk_accumulator;
  logic accumulate;

  // stage clock gates
  kvpu_clock_gate u_gate_r (
    .clk(clk),
    .enable(take | reset),
    .test_mode(test_mode),
    .clk_gated(clk_r)
  );

  kvpu_clock_gate u_gate_e1 (
    .clk(clk),
    .enable(~stall | reset),
    .test_mode(test_mode),
    .clk_gated(clk_e1)
  );

  kvpu_clock_gate u_gate_e2 (
    .clk(clk),
    .enable(~stall | reset),
    .test_mode(test_mode),
    .clk_gated(clk_e2)
  );

  kvpu_clock_gate u_gate_e3 (
    .clk(clk),
    .enable(~stall | reset),
    .test_mode(test_mode),
    .clk_gated(clk_e3)
  );

  kvpu_clock_gate u_gate_accumulator (
    .clk(clk),
    .enable(accumulate | reset),
    .test_mode(test_mode),
    .clk_gated(clk_accumulator)
  );

  // broadcast copy for R
  logic [3:0] r_ra;
  logic [3:0] r_rb;
  logic [3:0] r_rc;
  logic [3:0] r_rd;
  logic       r_alu;
  logic       r_mac;
  logic       r_accrd;
  logic       r_load;
  logic       r_writes;
  logic [3:0] r_func;
  logic [2:0] r_type_a;
  logic       r_signed_b;
  logic [2:0] r_type_out;
  logic       r_saturate;
  logic [8:0] r_literal;
  logic [1:0] r_a_select;
  logic       r_b_select;
  logic       r_took;
  logic [2:0] r_head_e3;
  logic [2:0] r_head_w;
  logic [2:0] r_held_e3;
  logic [2:0] r_held_w;
  logic [2:0] r_bypass_e3;
  logic [2:0] r_bypass_w;

  always_ff @(posedge clk_r) begin
    r_ra <= decode_ra;
    r_rb <= decode_rb;
    r_rc <= decode_rc;
    r_rd <= decode_rd;
    r_alu <= decode_alu;
    r_mac <= decode_mac;
    r_accrd <= decode_accrd;
    r_load <= decode_load;
    r_writes <= decode_writes;
    r_func <= decode_func;
    r_type_a <= decode_type_a;
    r_signed_b <= decode_signed_b;
    r_type_out <= decode_type_out;
    r_saturate <= decode_saturate;
    r_literal <= decode_literal;
    r_a_select <= decode_a_select;
    r_b_select <= decode_b_select;
  end

  // bypass candidates follow E3 and W every cycle
  always_ff @(posedge clk) begin
    r_took <= take;
    r_head_e3 <= head_match_e2;
    r_head_w <= head_match_e3;
    r_held_e3 <= held_match_e2;
    r_held_w <= held_match_e3;
  end

  assign r_bypass_e3 = (r_took ? r_head_e3 : r_held_e3) & {3{e3_valid}};
  assign r_bypass_w = r_took ? r_head_w : r_held_w;

  // register read and bypass in R
  logic [31:0] read_a;
  logic [31:0] read_b;
  logic [31:0] read_c;
  logic [31:0] alu_result;
  logic [31:0] w_result;
  logic [31:0] w_data;
  logic        w_write;
  logic [3:0]  w_rd;
  logic        w_load;
  logic        w_writes;
  logic        w_active;
  logic        e3_active;
  logic [31:0] lane_offset;
  logic [10:0] strided_address;
  logic [2:0][31:0] read_value;
  logic [2:0][31:0] bypassed;
  logic [31:0] r_operand_a;
  logic [31:0] r_operand_b;
  logic        enable;
  logic        r_active;
  logic [4:0]  r_amount;
  logic        r_mac_narrow;
  logic        r_mac_sad;
  logic        r_mac_accset;

  kvpu_regfile u_regfile (
    .clk(clk),
    .reset(reset),
    .test_mode(test_mode),
    .read_address_a(r_ra),
    .read_address_b(r_rb),
    .read_address_c(r_rc),
    .read_data_a(read_a),
    .read_data_b(read_b),
    .read_data_c(read_c),
    .write_enable(w_write),
    .write_address(w_rd),
    .write_data(w_data)
  );

  assign read_value[0] = read_a;
  assign read_value[1] = read_b;
  assign read_value[2] = read_c;

  always_comb begin
    for (int source = 0; source < 3; source++) begin
      if (r_bypass_e3[source] & e3_active) begin
        bypassed[source] = alu_result;
      end else if (r_bypass_w[source] & w_active & ~w_load) begin
        bypassed[source] = w_result;
      end else if (r_bypass_w[source] & w_active & w_load) begin
        bypassed[source] = return_data;
      end else begin
        bypassed[source] = read_value[source];
      end
    end
  end

  assign lane_offset = 32'(INDEX) * {{16{r_stride[15]}}, r_stride};
  assign strided_address = r_scalar[10:0] + lane_offset[10:0];

  always_comb begin
    case (r_a_select)
      SELECT_OFFSET: r_operand_a = 32'(strided_address);
      SELECT_SCALAR: r_operand_a = r_scalar;
      default: r_operand_a = bypassed[0];
    endcase
    r_operand_b = r_b_select ? lane_offset : bypassed[1];
  end

  assign r_active = enable & in_range;

  assign r_mac_narrow = (r_type_a[1:0] == SIZE_8);
  assign r_mac_sad = (r_func == MAC_SAD);
  assign r_mac_accset = (r_func == MAC_ACCSET);

  always_comb begin
    r_amount = 5'd0;
    if (r_alu) begin
      case (r_func)
        ALU_ADD, ALU_SUB, ALU_ROT, ALU_INSERT: r_amount = r_literal[4:0];
        ALU_SHR, ALU_EXTRACT: r_amount = 5'd0 - r_literal[4:0];
        default: r_amount = 5'd0;
      endcase
    end
  end

  // R to E1 registers
  logic [31:0] e1_a;
  logic [31:0] e1_b;
  logic [31:0] e1_c;
  logic [31:0] e1_alu_b;
  logic [8:0]  e1_alu_literal;
  logic [3:0]  e1_rd;
  logic        e1_alu;
  logic        e1_mac;
  logic        e1_accrd;
  logic        e1_load;
  logic        e1_writes;
  logic [3:0]  e1_func;
  logic        e1_signed_a;
  logic        e1_signed_b;
  logic [2:0]  e1_type_out;
  logic        e1_saturate;
  logic [8:0]  e1_literal;
  logic [1:0][4:0] e1_amount;
  logic [31:0] e1_mac_a;
  logic [31:0] e1_mac_b;
  logic [7:0]  e1_mac_narrow;
  logic [1:0]  e1_mac_sad;
  logic [1:0]  e1_mac_accset;

  always_ff @(posedge clk_e1) begin
    e1_a <= r_operand_a;
    e1_b <= r_operand_b;
    e1_c <= bypassed[2];
    // the ALU and the MAC read their operands and controls from copies of their own, to keep
    // each register's fanout low
    e1_alu_b <= r_operand_b;
    e1_alu_literal <= r_literal;
    e1_rd <= r_rd;
    e1_alu <= r_alu;
    e1_mac <= r_mac;
    e1_accrd <= r_accrd;
    e1_load <= r_load;
    e1_writes <= r_writes;
    e1_func <= r_func;
    e1_signed_a <= r_type_a[2];
    e1_signed_b <= r_signed_b;
    e1_type_out <= r_type_out;
    e1_saturate <= r_saturate;
    e1_literal <= r_literal;
    e1_amount <= {2{r_amount}};
    e1_mac_a <= r_operand_a;
    e1_mac_b <= r_operand_b;
    e1_mac_narrow <= {8{r_mac_narrow}};
    e1_mac_sad <= {2{r_mac_sad}};
    e1_mac_accset <= {2{r_mac_accset}};
    e1_active <= r_active;
  end

  assign e1_offset = e1_a[10:0];

  // enable stack in E1
  kvpu_enable_stack u_enable_stack (
    .clk(clk),
    .reset(reset),
    .apply(enable_apply),
    .func(e1_func),
    .condition(e1_literal[2:0]),
    .operand_a(e1_a),
    .operand_b(e1_b),
    .enable(enable)
  );

  // alu and mac, E1 to E3
  logic [31:0] mac_readout;

  kvpu_alu u_alu (
    .clk_e2(clk_e2),
    .clk_e3(clk_e3),
    .operand_a(e1_a),
    .operand_b(e1_alu_b),
    .operand_c(e1_c),
    .pass(~e1_alu),
    .amount(e1_amount),
    .func(e1_func),
    .type_out(e1_type_out),
    .saturate(e1_saturate),
    .literal(e1_alu_literal),
    .e2_operand_b(e2_store_data),
    .result(alu_result)
  );

  kvpu_mac u_mac (
    .clk_e2(clk_e2),
    .clk_e3(clk_e3),
    .clk_accumulator(clk_accumulator),
    .operand_a(e1_mac_a),
    .operand_b(e1_mac_b),
    .func(e1_func),
    .narrow(e1_mac_narrow),
    .sad(e1_mac_sad),
    .accset(e1_mac_accset),
    .signed_a(e1_signed_a),
    .signed_b(e1_signed_b),
    .type_out(e1_type_out),
    .literal(e1_literal[5:0]),
    .readout(mac_readout)
  );

  // E1 to E2 and E2 to E3 registers
  logic [3:0] e2_rd;
  logic       e2_mac;
  logic       e2_accrd;
  logic       e2_load;
  logic       e2_writes;
  logic       e2_active;
  logic [3:0] e3_rd;
  logic       e3_mac;
  logic       e3_accrd;
  logic       e3_load;
  logic       e3_writes;

  always_ff @(posedge clk_e2) begin
    e2_rd <= e1_rd;
    e2_mac <= e1_mac;
    e2_accrd <= e1_accrd;
    e2_load <= e1_load;
    e2_writes <= e1_writes;
    e2_active <= e1_active;
  end

  always_ff @(posedge clk_e3) begin
    e3_rd <= e2_rd;
    e3_mac <= e2_mac;
    e3_accrd <= e2_accrd;
    e3_load <= e2_load;
    e3_writes <= e2_writes;
    e3_active <= e2_active;
  end

  assign accumulate = e3_valid & e3_mac & e3_active;

  // E3 to W registers
  always_ff @(posedge clk) begin
    w_result <= e3_accrd ? mac_readout : alu_result;
    w_rd <= e3_rd;
    w_load <= e3_load;
    w_writes <= e3_writes;
    w_active <= e3_active;
  end

  // write back
  assign w_data = w_load ? return_data : w_result;
  assign w_write = w_valid & w_writes & w_active;

endmodule
