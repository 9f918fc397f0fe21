module kvpu_issue
  import kvpu_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_mode,

  // operation port
  input  logic                   op_valid,
  input  logic [127:0]           op_data,
  output logic                   op_ready,

  // decoded operation leaving I, to every lane
  output logic                   take,
  output logic [3:0]             decode_ra,
  output logic [3:0]             decode_rb,
  output logic [3:0]             decode_rc,
  output logic [3:0]             decode_rd,
  output logic                   decode_alu,
  output logic                   decode_mac,
  output logic                   decode_accrd,
  output logic                   decode_load,
  output logic                   decode_writes,
  output logic [3:0]             decode_func,
  output logic [2:0]             decode_type_a,
  output logic                   decode_signed_b,
  output logic [2:0]             decode_type_out,
  output logic                   decode_saturate,
  output logic [8:0]             decode_literal,
  output logic [1:0]             decode_a_select,
  output logic                   decode_b_select,
  output logic [2:0]             head_match_e2,
  output logic [2:0]             head_match_e3,
  output logic [2:0]             held_match_e2,
  output logic [2:0]             held_match_e3,

  // R
  output logic [31:0]            r_scalar,
  output logic [15:0]            r_stride,
  output logic [LANES-1:0]       in_range,

  // pipeline state
  input  logic                   stall,
  output logic                   enable_apply,
  output logic                   e3_valid,
  output logic                   w_valid,

  // memory stages
  output logic                   e1_memory,
  output logic [LANES-1:0]       e1_strided,
  output logic [LANES-1:0]       e1_indexed_lane,
  output logic [10:0]            e1_scalar,
  output logic                   e2_memory,
  output logic                   e2_store,
  output logic                   e2_move,
  output logic [8:0]             e2_move_row,
  output logic [8:0]             e2_move_last,

  // block mover
  input  logic                   mover_busy,
  output logic                   move_start,
  output logic                   move_to_local,
  output logic [10:0]            move_shared,

  output logic                   idle,
  output logic                   error
);

  localparam int ENTRY_BITS = 72;
  localparam logic [1:0] SELECT_REGISTER = 2'd0;
  localparam logic [1:0] SELECT_OFFSET = 2'd1;
  localparam logic [1:0] SELECT_SCALAR = 2'd2;

  // port registers
  logic        in_valid;
  logic [90:0] in_data;
  logic        ready_previous;
  logic        unused_op_bits;

  assign unused_op_bits = ^{op_data[127:95], op_data[3:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= op_valid;
    end
    in_data <= op_data[94:4];
  end

  // field views of the port register
  logic [3:0]  in_class;
  logic [3:0]  in_func;
  logic [31:0] in_scalar;
  logic [15:0] in_stride;
  logic        in_keep;
  logic        in_overlay;

  assign in_class = in_data[OP_CLASS_LSB-4 +: 4];
  assign in_func = in_data[OP_FUNC_LSB-4 +: 4];
  assign in_scalar = in_data[OP_SCALAR_LSB-4 +: 32];
  assign in_stride = in_data[OP_STRIDE_LSB-4 +: 16];

  always_comb begin
    case (in_class)
      CLASS_ALU: in_keep = (in_func <= ALU_MOVS);
      CLASS_MAC: in_keep = (in_func <= MAC_ACCSET);
      CLASS_ACCRD: in_keep = 1'b1;
      CLASS_LOAD, CLASS_STORE: in_keep = (in_func <= MEM_INDEXED_LANE);
      CLASS_MOVE: in_keep = (in_func <= MOVE_FROM_SHARED);
      CLASS_ENABLE: in_keep = (in_func <= ENABLE_CLEAR);
      CLASS_LOOP: in_keep = (in_func <= LOOP_NEXT);
      default: in_keep = 1'b0;
    endcase
  end

  // the stride rides in the literal, rc and type A fields, which these classes leave unused
  assign in_overlay = ((in_class == CLASS_ALU) & (in_func == ALU_MOVS)) | (in_class == CLASS_LOAD) | (in_class == CLASS_STORE);

  logic [ENTRY_BITS-1:0] in_entry;

  always_comb begin
    in_entry = {
      in_class[2:0],
      in_func,
      in_data[OP_RD_LSB-4 +: 4],
      in_data[OP_RA_LSB-4 +: 4],
      in_data[OP_RB_LSB-4 +: 4],
      in_data[OP_RC_LSB-4 +: 4],
      in_data[OP_TYPE_A_LSB-4 +: 3],
      in_data[OP_TYPE_B_LSB-4+2],
      in_data[OP_TYPE_OUT_LSB-4 +: 3],
      in_data[OP_SAT_BIT-4],
      in_data[OP_LITERAL_LSB-4 +: 9],
      in_scalar
    };
    if (in_overlay) begin
      in_entry[32 +: 9] = in_stride[15:7];
      in_entry[49 +: 4] = in_stride[6:3];
      in_entry[46 +: 3] = in_stride[2:0];
    end
  end

  // queue
  logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] entries;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic       push;
  logic       pop;
  logic       queue_valid;

  assign push = in_valid & in_keep;
  assign queue_valid = (count != 4'd0);

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= in_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      op_ready <= 1'b0;
      ready_previous <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(push) - 4'(pop);
      // room for everything the dispatcher may still send against ready already given
      op_ready <= (5'(count) + 5'(in_valid) + 5'(op_ready) + 5'(ready_previous)) < 5'(QUEUE_DEPTH);
      ready_previous <= op_ready;
    end
  end

  // an unknown reset before the first clock edges counts as asserted
  queue_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(push && !pop && count == 4'(QUEUE_DEPTH)));

  // decode of the queue head in I
  logic [ENTRY_BITS-1:0] head;
  logic [2:0]  head_class;
  logic [3:0]  head_func;
  logic [3:0]  head_rd;
  logic [3:0]  head_ra;
  logic [3:0]  head_rb;
  logic [3:0]  head_rc;
  logic [2:0]  head_type_a;
  logic        head_signed_b;
  logic [2:0]  head_type_out;
  logic        head_saturate;
  logic [8:0]  head_literal;
  logic [31:0] head_scalar;
  logic [15:0] head_stride;
  logic        head_movs;
  logic        decode_store;
  logic        decode_enable;
  logic        head_move;
  logic        head_loop;
  logic        head_indexed;
  logic        head_uses_a;
  logic        head_uses_b;
  logic        head_uses_c;

  assign head = entries[read_pointer];
  assign head_class = head[69 +: 3];
  assign head_func = head[65 +: 4];
  assign head_rd = head[61 +: 4];
  assign head_ra = head[57 +: 4];
  assign head_rb = head[53 +: 4];
  assign head_rc = head[49 +: 4];
  assign head_type_a = head[46 +: 3];
  assign head_signed_b = head[45];
  assign head_type_out = head[42 +: 3];
  assign head_saturate = head[41];
  assign head_literal = head[32 +: 9];
  assign head_scalar = head[0 +: 32];
  assign head_stride = {head[32 +: 9], head[49 +: 4], head[46 +: 3]};

  assign decode_alu = (head_class == CLASS_ALU[2:0]);
  assign decode_mac = (head_class == CLASS_MAC[2:0]);
  assign decode_accrd = (head_class == CLASS_ACCRD[2:0]);
  assign decode_load = (head_class == CLASS_LOAD[2:0]);
  assign decode_store = (head_class == CLASS_STORE[2:0]);
  assign decode_enable = (head_class == CLASS_ENABLE[2:0]);
  assign head_move = (head_class == CLASS_MOVE[2:0]);
  assign head_loop = (head_class == CLASS_LOOP[2:0]);
  assign head_movs = decode_alu & (head_func == ALU_MOVS);
  assign head_indexed = (head_func != MEM_STRIDED);

  assign decode_writes = decode_alu | decode_load | decode_accrd;
  assign head_uses_a = (decode_alu & ~head_movs) | decode_mac | (decode_enable & (head_func == ENABLE_PUSH)) | ((decode_load | decode_store) & head_indexed);
  assign head_uses_b = (decode_alu & ~head_movs) | decode_mac | (decode_enable & (head_func == ENABLE_PUSH)) | decode_store;
  assign head_uses_c = decode_alu & ~head_movs;

  assign decode_ra = head_ra;
  assign decode_rb = head_rb;
  assign decode_rc = head_rc;
  assign decode_rd = head_rd;
  assign decode_func = head_func;
  assign decode_type_a = head_type_a;
  assign decode_signed_b = head_signed_b;
  assign decode_type_out = head_type_out;
  assign decode_saturate = head_saturate;
  assign decode_literal = head_literal;

  always_comb begin
    decode_a_select = SELECT_REGISTER;
    if (head_movs) begin
      decode_a_select = SELECT_SCALAR;
    end else if ((decode_load | decode_store) & ~head_indexed) begin
      decode_a_select = SELECT_OFFSET;
    end
  end
  assign decode_b_select = head_movs;

  // single R copy for the interlock
  logic        r_valid;
  logic [3:0]  r_ra;
  logic [3:0]  r_rb;
  logic [3:0]  r_rc;
  logic        r_uses_a;
  logic        r_uses_b;
  logic        r_uses_c;
  logic [3:0]  r_rd;
  logic        r_writes;
  logic        r_alu;
  logic        r_load;
  logic        r_store;
  logic        r_accrd;
  logic        r_move;
  logic        r_enable;
  logic        r_loop;
  logic [3:0]  r_func;
  logic [8:0]  r_literal;

  logic        e1_valid;
  logic [3:0]  e1_rd;
  logic        e1_writes;
  logic        e1_alu;
  logic        e1_load;
  logic        e1_store;
  logic        e1_accrd;
  logic        e1_move;
  logic        e1_enable;
  logic        e1_loop;
  logic [3:0]  e1_func;
  logic [8:0]  e1_literal;
  logic [31:0] e1_full_scalar;

  logic        e2_valid;
  logic [3:0]  e2_rd;
  logic        e2_writes;
  logic        e2_alu;
  logic        e2_load;
  logic        e2_accrd;
  logic        e2_move_class;
  logic        e2_store_class;
  logic        e2_direction;

  logic [3:0]  e3_rd;
  logic        e3_writes;
  logic        e3_late;

  logic        hold;
  logic        advance;

  function automatic logic reads(input logic [3:0] rd, input logic [3:0] ra, input logic [3:0] rb, input logic [3:0] rc, input logic uses_a, input logic uses_b, input logic uses_c);
    return (uses_a & (ra == rd)) | (uses_b & (rb == rd)) | (uses_c & (rc == rd));
  endfunction

  // interlock in R
  assign hold = r_valid & (
    (e1_valid & e1_writes & reads(e1_rd, r_ra, r_rb, r_rc, r_uses_a, r_uses_b, r_uses_c)) |
    (e2_valid & e2_writes & reads(e2_rd, r_ra, r_rb, r_rc, r_uses_a, r_uses_b, r_uses_c)) |
    (e3_valid & e3_late & reads(e3_rd, r_ra, r_rb, r_rc, r_uses_a, r_uses_b, r_uses_c)) |
    (e1_valid & (e1_enable | e1_loop)));

  assign advance = ~stall & ~hold;
  assign take = advance & queue_valid;
  assign pop = take;

  logic clk_r;
  logic clk_e1;
  logic clk_e2;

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

  always_ff @(posedge clk_r) begin
    r_ra <= head_ra;
    r_rb <= head_rb;
    r_rc <= head_rc;
    r_uses_a <= head_uses_a;
    r_uses_b <= head_uses_b;
    r_uses_c <= head_uses_c;
    r_rd <= head_rd;
    r_writes <= decode_writes;
    r_alu <= decode_alu;
    r_load <= decode_load;
    r_store <= decode_store;
    r_accrd <= decode_accrd;
    r_move <= head_move;
    r_enable <= decode_enable;
    r_loop <= head_loop;
    r_func <= head_func;
    r_literal <= head_literal;
    r_scalar <= head_scalar;
    r_stride <= head_stride;
  end

  always_ff @(posedge clk_e1) begin
    e1_rd <= r_rd;
    e1_writes <= r_writes;
    e1_alu <= r_alu;
    e1_load <= r_load;
    e1_store <= r_store;
    e1_accrd <= r_accrd;
    e1_move <= r_move;
    e1_enable <= r_enable;
    e1_loop <= r_loop;
    e1_func <= r_func;
    e1_literal <= r_literal;
    e1_full_scalar <= r_scalar;
  end

  // address mode copies, one for each lane's address mux
  always_ff @(posedge clk_e1) begin
    e1_strided <= {LANES{r_func == MEM_STRIDED}};
    e1_indexed_lane <= {LANES{r_func == MEM_INDEXED_LANE}};
  end

  always_ff @(posedge clk_e2) begin
    e2_rd <= e1_rd;
    e2_writes <= e1_writes;
    e2_alu <= e1_alu;
    e2_load <= e1_load;
    e2_accrd <= e1_accrd;
    e2_move_class <= e1_move;
    e2_store_class <= e1_store;
    e2_direction <= e1_func[0];
    e2_move_row <= e1_full_scalar[10:2];
    e2_move_last <= e1_literal;
    move_shared <= e1_full_scalar[26:16];
  end

  always_ff @(posedge clk) begin
    e3_rd <= e2_rd;
    e3_writes <= e2_writes;
    e3_late <= e2_load | e2_accrd;
  end

  // stage valids
  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid <= 1'b0;
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      if (advance) begin
        r_valid <= queue_valid;
      end
      if (~stall) begin
        e1_valid <= r_valid & ~hold;
        e2_valid <= e1_valid;
      end
      e3_valid <= ~stall & e2_valid;
      w_valid <= e3_valid;
    end
  end

  // bypass candidates for next cycle's R, new and held, which each lane picks between
  logic       e2_forwards;
  logic       e3_forwards;

  assign e2_forwards = e2_valid & e2_alu;
  assign e3_forwards = e3_valid & e3_writes;

  assign head_match_e2 = {3{e2_forwards}} & {head_rc == e2_rd, head_rb == e2_rd, head_ra == e2_rd};
  assign head_match_e3 = {3{e3_forwards}} & {head_rc == e3_rd, head_rb == e3_rd, head_ra == e3_rd};
  assign held_match_e2 = {3{e2_forwards}} & {r_rc == e2_rd, r_rb == e2_rd, r_ra == e2_rd};
  assign held_match_e3 = {3{e3_forwards}} & {r_rc == e3_rd, r_rb == e3_rd, r_ra == e3_rd};

  // enable stack depth and loop count in E1
  logic [3:0]  depth;
  logic [31:0] remaining;
  logic [31:0] remaining_next;
  logic        e1_commit;
  logic        e1_done;

  // enable and loop operations act in their first E1 cycle, so the stall stays off these registers
  assign e1_commit = e1_valid & ~e1_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      e1_done <= 1'b0;
    end else begin
      e1_done <= stall & (e1_done | (e1_valid & (e1_enable | e1_loop)));
    end
  end

  always_comb begin
    enable_apply = 1'b0;
    if (e1_commit & e1_enable) begin
      case (e1_func)
        ENABLE_PUSH: enable_apply = (depth != 4'(ENABLE_DEPTH));
        ENABLE_ELSE, ENABLE_POP: enable_apply = (depth != 4'd0);
        default: enable_apply = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      depth <= '0;
      error <= 1'b0;
    end else if (e1_commit & e1_enable) begin
      case (e1_func)
        ENABLE_PUSH: begin
          if (depth == 4'(ENABLE_DEPTH)) begin
            error <= 1'b1;
          end else begin
            depth <= depth + 4'd1;
          end
        end
        ENABLE_ELSE: begin
          if (depth == 4'd0) begin
            error <= 1'b1;
          end
        end
        ENABLE_POP: begin
          if (depth == 4'd0) begin
            error <= 1'b1;
          end else begin
            depth <= depth - 4'd1;
          end
        end
        default: begin
          depth <= '0;
          error <= 1'b0;
        end
      endcase
    end
  end

  always_comb begin
    if (e1_func == LOOP_SETLEN) begin
      remaining_next = e1_full_scalar;
    end else if (remaining > 32'(LANES)) begin
      remaining_next = remaining - 32'(LANES);
    end else begin
      remaining_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= '1;
      in_range <= '1;
    end else if (e1_commit & e1_loop) begin
      remaining <= remaining_next;
      for (int lane = 0; lane < LANES; lane++) begin
        in_range[lane] <= (remaining_next > 32'(lane));
      end
    end
  end

  // memory and move stages
  assign e1_memory = e1_valid & (e1_load | e1_store);
  assign e1_scalar = e1_full_scalar[10:0];
  assign e2_memory = e2_valid & (e2_load | e2_store_class);
  assign e2_store = e2_store_class;
  assign e2_move = e2_valid & e2_move_class;
  assign move_start = e2_move & ~mover_busy;
  assign move_to_local = e2_direction;

  assign idle = ~in_valid & ~queue_valid & ~r_valid & ~e1_valid & ~e2_valid & ~e3_valid & ~w_valid;

endmodule
