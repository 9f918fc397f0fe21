module kvpu_alu
  import kvpu_pkg::*;
(
  input  logic        clk_e2,
  input  logic        clk_e3,

  // E1 operands and controls
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [31:0] operand_c,
  input  logic        pass,
  input  logic [1:0][4:0] amount,
  input  logic [3:0]  func,
  input  logic [2:0]  type_out,
  input  logic        saturate,
  input  logic [8:0]  literal,

  // B as it leaves E1, the store data in E2
  output logic [31:0] e2_operand_b,

  // E3
  output logic [31:0] result
);

  // rotate and mask B in E1
  logic [4:0]  position;
  logic [4:0]  field_width;
  logic [5:0]  field_end;
  logic [5:0]  sign_index;
  logic [31:0] low_position;
  logic [31:0] low_width;
  logic [31:0] low_end;
  logic [31:0] high_position;
  logic [31:0] high_reversed;
  logic [31:0] keep;
  logic [31:0] fill;
  logic [31:0] rotated;
  logic [31:0] field;
  logic        field_sign;
  logic [31:0] e1_b;
  logic [31:0] e1_c;
  logic [3:0]  e1_func;
  logic        e1_subtract;

  assign position = literal[4:0];
  assign field_width = {1'b0, literal[8:5]} + 5'd1;
  assign field_end = {1'b0, position} + {1'b0, field_width};
  assign e1_func = pass ? ALU_LOGIC : func;

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      low_position[bit_index] = (5'(bit_index) < position);
      low_width[bit_index] = (5'(bit_index) < field_width);
      low_end[bit_index] = (6'(bit_index) < field_end);
    end
  end

  assign high_position = ~low_position;
  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      high_reversed[bit_index] = high_position[31-bit_index];
    end
  end

  // the rotate amount comes decoded from R, one copy for each half of the word
  always_comb begin
    logic [31:0] stage;
    logic [31:0] turned;
    stage = operand_b;
    for (int level = 0; level < 5; level++) begin
      turned = (stage << (1 << level)) | (stage >> (32 - (1 << level)));
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (amount[bit_index / 16][level]) begin
          stage[bit_index] = turned[bit_index];
        end
      end
    end
    rotated = stage;
  end

  always_comb begin
    case (e1_func)
      ALU_ADD, ALU_SUB: keep = high_position;
      ALU_SHR: keep = high_reversed;
      ALU_EXTRACT: keep = low_width & high_reversed;
      ALU_INSERT: keep = high_position & low_end;
      default: keep = '1;
    endcase
  end

  assign field = rotated & keep;
  assign sign_index = {1'b0, position} + {2'b0, literal[8:5]};
  assign field_sign = ~sign_index[5] & operand_b[sign_index[4:0]];

  always_comb begin
    fill = '0;
    if (type_out[2]) begin
      if (e1_func == ALU_SHR && operand_b[31]) begin
        fill = ~high_reversed;
      end
      if (e1_func == ALU_EXTRACT && field_sign) begin
        fill = ~low_width;
      end
    end
  end

  assign e1_b = field | fill;
  assign e1_subtract = (e1_func == ALU_SUB) | (e1_func == ALU_MIN) | (e1_func == ALU_MAX) | (e1_func == ALU_ABSDIFF);
  assign e1_c = (e1_func == ALU_INSERT) ? keep : operand_c;

  // carry-save form of the element sums in E1
  logic [31:0] e1_y;
  logic [31:0] e1_z;
  logic [31:0] e1_sum;
  logic [31:0] e1_majority;
  logic [31:0] e1_carry;
  logic [1:0]  e1_size;
  logic        e1_signed;
  logic        e1_add_c;
  logic [2:0]  e1_propagate;
  logic [3:0]  e1_element_top;
  logic [3:0][3:0] e1_extension;

  assign e1_y = e1_subtract ? ~e1_b : e1_b;
  assign e1_add_c = (e1_func == ALU_ADD3);
  assign e1_z = e1_add_c ? e1_c : '0;
  assign e1_sum = operand_a ^ e1_y ^ e1_z;
  assign e1_majority = (operand_a & e1_y) | (operand_a & e1_z) | (e1_y & e1_z);
  assign e1_size = (func == ALU_MOVS) ? SIZE_32 : type_out[1:0];
  assign e1_signed = type_out[2];

  // gaps that pass the carry on, by element size
  always_comb begin
    case (e1_size)
      SIZE_16: e1_propagate = 3'b101;
      SIZE_8: e1_propagate = 3'b000;
      default: e1_propagate = 3'b111;
    endcase
    e1_element_top = {1'b1, ~e1_propagate};
  end

  // carry into each element from the subtract
  always_comb begin
    e1_carry = {e1_majority[30:0], e1_subtract};
    for (int slot = 0; slot < 3; slot++) begin
      if (!e1_propagate[slot]) begin
        e1_carry[8*slot+8] = e1_subtract;
      end
    end
  end

  // top carry and sign extensions of an element ending in each byte
  for (genvar slot = 0; slot < 4; slot++) begin : g_extension
    localparam int TOP = 8*slot + 7;

    assign e1_extension[slot] = {
      e1_majority[TOP],
      e1_signed & operand_a[TOP],
      e1_subtract ^ (e1_signed & (e1_y[TOP] ^ e1_subtract)),
      e1_add_c & e1_signed & e1_c[TOP]
    };
  end

  // E1 to E2 registers
  logic [31:0] e2_a;
  logic [31:0] e2_b;
  logic [31:0] e2_c;
  logic [31:0] e2_sum;
  logic [31:0] e2_carry;
  logic [2:0]  e2_propagate;
  logic [3:0]  e2_element_top;
  logic [3:0][3:0] e2_extension;
  logic [1:0]  e2_size;
  logic        e2_signed;
  logic        e2_saturate;
  logic        e2_min;
  logic        e2_max;
  logic        e2_absdiff;
  logic        e2_select_b;
  logic        e2_select_insert;
  logic        e2_select_logic;
  logic [7:0]  e2_table;

  always_ff @(posedge clk_e2) begin
    e2_a <= operand_a;
    e2_b <= e1_y;
    e2_c <= e1_c;
    e2_sum <= e1_sum;
    e2_carry <= e1_carry;
    e2_propagate <= e1_propagate;
    e2_element_top <= e1_element_top;
    e2_extension <= e1_extension;
    e2_size <= e1_size;
    e2_signed <= e1_signed;
    e2_saturate <= saturate & (func != ALU_MOVS);
    e2_min <= (func == ALU_MIN);
    e2_max <= (func == ALU_MAX);
    e2_absdiff <= (func == ALU_ABSDIFF);
    e2_select_b <= (e1_func == ALU_SHR) | (e1_func == ALU_ROT) | (e1_func == ALU_EXTRACT);
    e2_select_insert <= (e1_func == ALU_INSERT);
    e2_select_logic <= (e1_func == ALU_LOGIC);
    e2_table <= literal[7:0];
  end

  // stores never subtract, so their data leaves E2 as it came
  assign e2_operand_b = e2_b;

  // one carry-propagate add in E2, with a gap bit above each of bytes 0 to 2 that passes the
  // carry on inside an element and keeps it as the carry out where an element ends
  logic [35:0] total;
  logic [35:0] difference;
  logic [31:0] low;
  logic [31:0] less_one;
  logic [3:0]  carry_out;

  function automatic logic [34:0] spread(input logic [31:0] word, input logic [2:0] gap);
    return {word[31:24], gap[2], word[23:16], gap[1], word[15:8], gap[0], word[7:0]};
  endfunction

  assign total = {1'b0, spread(e2_sum, e2_propagate)} + {1'b0, spread(e2_carry, 3'b000)};
  assign difference = {1'b0, spread(e2_a, e2_propagate)} + {1'b0, spread(e2_b, 3'b000)};
  assign low = {total[34:27], total[25:18], total[16:9], total[7:0]};
  assign less_one = {difference[34:27], difference[25:18], difference[16:9], difference[7:0]};
  assign carry_out = {total[35], total[26], total[17], total[8]};

  // saturation by element
  logic [3:0] slot_negative;
  logic [3:0] slot_over;

  // the bits above an element are its carry out plus the top carry less the three sign
  // extensions, decoded for either carry while the add runs
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [2:0] above;
    logic [2:0] above_carry;
    logic negative;
    logic zero;
    logic minus_one;
    logic msb;

    assign above = 3'(e2_extension[slot][3]) - 3'(e2_extension[slot][2]) - 3'(e2_extension[slot][1]) - 3'(e2_extension[slot][0]);
    assign above_carry = above + 3'd1;
    assign negative = carry_out[slot] ? above_carry[2] : above[2];
    assign zero = carry_out[slot] ? (above_carry == 3'd0) : (above == 3'd0);
    assign minus_one = carry_out[slot] ? (above_carry == 3'b111) : (above == 3'b111);
    assign msb = low[8*slot+7];
    assign slot_negative[slot] = negative;
    assign slot_over[slot] = e2_signed ? ~((zero & ~msb) | (minus_one & msb)) : ~zero;
  end

  // each byte takes the result of its element
  logic [31:0] arithmetic;

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_byte
    logic       negative;
    logic       over;
    logic [7:0] a;
    logic [7:0] b;
    logic [7:0] saturated;
    logic [7:0] value;

    always_comb begin
      case (e2_size)
        SIZE_16: begin
          negative = slot_negative[byte_index | 1];
          over = slot_over[byte_index | 1];
        end
        SIZE_8: begin
          negative = slot_negative[byte_index];
          over = slot_over[byte_index];
        end
        default: begin
          negative = slot_negative[3];
          over = slot_over[3];
        end
      endcase
    end

    assign a = e2_a[8*byte_index +: 8];
    assign b = e2_b[8*byte_index +: 8];
    assign saturated = {(e2_signed & e2_element_top[byte_index]) ? negative : ~negative, {7{~negative}}};

    always_comb begin
      if (e2_min) begin
        value = negative ? a : ~b;
      end else if (e2_max) begin
        value = negative ? ~b : a;
      end else if (e2_absdiff) begin
        value = negative ? ~less_one[8*byte_index +: 8] : low[8*byte_index +: 8];
      end else if (e2_saturate & over) begin
        value = saturated;
      end else begin
        value = low[8*byte_index +: 8];
      end
    end

    assign arithmetic[8*byte_index +: 8] = value;
  end

  // result select
  logic [31:0] logic_result;
  logic [31:0] e2_result;

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      logic_result[bit_index] = e2_table[{e2_a[bit_index], e2_b[bit_index], e2_c[bit_index]}];
    end
  end

  always_comb begin
    if (e2_select_b) begin
      e2_result = e2_b;
    end else if (e2_select_insert) begin
      e2_result = (e2_a & ~e2_c) | e2_b;
    end else if (e2_select_logic) begin
      e2_result = logic_result;
    end else begin
      e2_result = arithmetic;
    end
  end

  // E2 to E3 register
  always_ff @(posedge clk_e3) begin
    result <= e2_result;
  end

endmodule
