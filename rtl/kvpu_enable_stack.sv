module kvpu_enable_stack
  import kvpu_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // enable operation leaving E1
  input  logic        apply,
  input  logic [3:0]  func,
  input  logic [2:0]  condition,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,

  output logic        enable
);

  logic [ENABLE_DEPTH-1:0] stack;
  logic                    compare;
  logic                    equal;
  logic                    less_signed;
  logic                    less_unsigned;

  assign equal = (operand_a == operand_b);
  assign less_signed = ($signed(operand_a) < $signed(operand_b));
  assign less_unsigned = (operand_a < operand_b);

  always_comb begin
    case (condition)
      COND_EQ: compare = equal;
      COND_NE: compare = ~equal;
      COND_LT: compare = less_signed;
      COND_GE: compare = ~less_signed;
      COND_LTU: compare = less_unsigned;
      COND_GEU: compare = ~less_unsigned;
      COND_TRUE: compare = 1'b1;
      default: compare = 1'b0;
    endcase
  end

  // overflow and underflow are caught in the issue unit, which holds apply low
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b1;
    end else if (apply) begin
      case (func)
        ENABLE_PUSH: enable <= enable & compare;
        ENABLE_ELSE: enable <= stack[0] & ~enable;
        ENABLE_POP: enable <= stack[0];
        default: enable <= 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (apply) begin
      case (func)
        ENABLE_PUSH: stack <= {stack[ENABLE_DEPTH-2:0], enable};
        ENABLE_POP: stack <= {1'b0, stack[ENABLE_DEPTH-1:1]};
        default: stack <= stack;
      endcase
    end
  end

endmodule
