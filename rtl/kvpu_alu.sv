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
  input  logic [4:0]  amount,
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

  // the rotate amount comes decoded from R
  always_comb begin
    logic [31:0] stage;
    stage = operand_b;
    for (int level = 0; level < 5; level++) begin
      if (amount[level]) begin
        stage = (stage << (1 << level)) | (stage >> (32 - (1 << level)));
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

  // E1 to E2 registers
  logic [31:0] e2_a;
  logic [31:0] e2_b;
  logic [31:0] e2_c;
  logic [3:0]  e2_func;
  logic        e2_subtract;
  logic        e2_add_c;
  logic        e2_select_b;
  logic        e2_select_insert;
  logic        e2_select_logic;
  logic        e2_signed;
  logic [1:0]  e2_size;
  logic        e2_saturate;
  logic [7:0]  e2_table;

  always_ff @(posedge clk_e2) begin
    e2_a <= operand_a;
    e2_b <= e1_subtract ? ~e1_b : e1_b;
    e2_c <= e1_c;
    e2_func <= func;
    e2_subtract <= e1_subtract;
    e2_add_c <= (e1_func == ALU_ADD3);
    e2_select_b <= (e1_func == ALU_SHR) | (e1_func == ALU_ROT) | (e1_func == ALU_EXTRACT);
    e2_select_insert <= (e1_func == ALU_INSERT);
    e2_select_logic <= (e1_func == ALU_LOGIC);
    e2_signed <= type_out[2];
    e2_size <= (func == ALU_MOVS) ? SIZE_32 : type_out[1:0];
    e2_saturate <= saturate & (func != ALU_MOVS);
    e2_table <= literal[7:0];
  end

  // stores never subtract, so their data leaves E2 as it came
  assign e2_operand_b = e2_b;

  // element arithmetic at each size in E2, with B already inverted for a subtract
  logic [2:0][31:0] arithmetic;

  for (genvar size = 0; size < 3; size++) begin : g_size
    localparam int W = 32 >> size;
    for (genvar element = 0; element < (1 << size); element++) begin : g_element
      logic [W-1:0] a;
      logic [W-1:0] b;
      logic [W-1:0] c;
      logic [W+2:0] x;
      logic [W+2:0] y;
      logic [W+2:0] z;
      logic [W+2:0] sum;
      logic [W-1:0] sum_less_one;
      logic         negative;
      logic [W-1:0] saturated;
      logic [W-1:0] value;

      assign a = e2_a[W*element +: W];
      assign b = e2_b[W*element +: W];
      assign c = e2_c[W*element +: W];
      assign x = {{3{e2_signed & a[W-1]}}, a};
      assign y = {{3{e2_subtract ^ (e2_signed & (b[W-1] ^ e2_subtract))}}, b};
      assign z = e2_add_c ? {{3{e2_signed & c[W-1]}}, c} : '0;
      assign sum = x + y + z + (W+3)'(e2_subtract);
      assign sum_less_one = a + y[W-1:0];
      assign negative = sum[W+2];

      always_comb begin
        if (e2_signed) begin
          if (sum[W+2:W-1] == {4{negative}}) begin
            saturated = sum[W-1:0];
          end else begin
            saturated = {negative, {(W-1){~negative}}};
          end
        end else begin
          if (negative) begin
            saturated = '0;
          end else if (sum[W+1:W] != 2'b00) begin
            saturated = '1;
          end else begin
            saturated = sum[W-1:0];
          end
        end
      end

      always_comb begin
        case (e2_func)
          ALU_MIN: value = negative ? a : ~b;
          ALU_MAX: value = negative ? ~b : a;
          ALU_ABSDIFF: value = negative ? ~sum_less_one : sum[W-1:0];
          default: value = e2_saturate ? saturated : sum[W-1:0];
        endcase
      end

      assign arithmetic[size][W*element +: W] = value;
    end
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
      case (e2_size)
        SIZE_16: e2_result = arithmetic[1];
        SIZE_8: e2_result = arithmetic[2];
        default: e2_result = arithmetic[0];
      endcase
    end
  end

  // E2 to E3 register
  always_ff @(posedge clk_e3) begin
    result <= e2_result;
  end

endmodule
