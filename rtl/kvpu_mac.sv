module kvpu_mac
  import kvpu_pkg::*;
(
  input  logic        clk_e2,
  input  logic        clk_e3,
  input  logic        clk_accumulator,

  // E1 operands and controls
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [3:0]  func,
  input  logic [7:0]  narrow,
  input  logic [1:0]  sad,
  input  logic [1:0]  accset,
  input  logic        signed_a,
  input  logic        signed_b,
  input  logic [2:0]  type_out,
  input  logic [5:0]  literal,

  // E3
  output logic [31:0] readout
);

  localparam int WIDTH = 36;
  localparam int ROWS = 18;
  localparam int LEVELS = tree_levels(ROWS);

  function automatic logic [WIDTH-2:0] majority3(input logic [WIDTH-2:0] first, input logic [WIDTH-2:0] second, input logic [WIDTH-2:0] third);
    return (first & second) | (first & third) | (second & third);
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels(input int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  // partial products and carry-save compression in E1
  logic       kill_field;
  logic [WIDTH-1:0] kill_mask;

  assign kill_field = narrow[0];
  assign kill_mask = WIDTH'(kill_field) << 18;

  logic [1:0][WIDTH-1:0] e1_sum;
  logic [1:0][WIDTH-1:0] e1_carry;

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [15:0] a16;
    logic [15:0] b16;
    logic [16:0] wide_x;
    logic [16:0] wide_y;
    logic [8:0]  low_x;
    logic [8:0]  low_y;
    logic [8:0]  high_x;
    logic [8:0]  high_y;
    logic        wide_order;
    logic        low_order;
    logic        high_order;
    logic [ROWS-1:0][WIDTH-1:0] wide_rows;
    logic [ROWS-1:0][WIDTH-1:0] narrow_rows;
    logic [4:0][WIDTH-1:0] sad_rows;
    logic [ROWS-1:0][WIDTH-1:0] selected;

    assign a16 = operand_a[16*half +: 16];
    assign b16 = operand_b[16*half +: 16];
    assign wide_x = {signed_a & a16[15], a16};
    assign wide_y = {signed_b & b16[15], b16};
    assign low_x = {signed_a & a16[7], a16[7:0]};
    assign low_y = {signed_b & b16[7], b16[7:0]};
    assign high_x = {signed_a & a16[15], a16[15:8]};
    assign high_y = {signed_b & b16[15], b16[15:8]};

    // baugh-wooley rows, one 17x17 product
    always_comb begin
      wide_rows = '0;
      for (int j = 0; j < 16; j++) begin
        for (int i = 0; i < 16; i++) begin
          wide_rows[j][i+j] = wide_x[i] & wide_y[j];
        end
        wide_rows[j][16+j] = ~(wide_x[16] & wide_y[j]);
      end
      for (int i = 0; i < 16; i++) begin
        wide_rows[16][i+16] = ~(wide_x[i] & wide_y[16]);
      end
      wide_rows[16][32] = wide_x[16] & wide_y[16];
      wide_rows[17][17] = 1'b1;
      wide_rows[17][33] = 1'b1;
    end

    // two 9x9 products, low byte at bit 0 and high byte at bit 18
    always_comb begin
      narrow_rows = '0;
      for (int j = 0; j < 8; j++) begin
        for (int i = 0; i < 8; i++) begin
          narrow_rows[j][i+j] = low_x[i] & low_y[j];
          narrow_rows[j][18+i+j] = high_x[i] & high_y[j];
        end
        narrow_rows[j][8+j] = ~(low_x[8] & low_y[j]);
        narrow_rows[j][26+j] = ~(high_x[8] & high_y[j]);
      end
      for (int i = 0; i < 8; i++) begin
        narrow_rows[8][i+8] = ~(low_x[i] & low_y[8]);
        narrow_rows[8][26+i] = ~(high_x[i] & high_y[8]);
      end
      narrow_rows[8][16] = low_x[8] & low_y[8];
      narrow_rows[8][34] = high_x[8] & high_y[8];
      narrow_rows[17][9] = 1'b1;
      narrow_rows[17][17] = 1'b1;
      narrow_rows[17][27] = 1'b1;
      narrow_rows[17][35] = 1'b1;
    end

    // absolute differences as larger plus complement of smaller, so no subtract sits ahead of the tree
    assign wide_order = ($signed(wide_x) >= $signed(wide_y));
    assign low_order = ($signed(low_x) >= $signed(low_y));
    assign high_order = ($signed(high_x) >= $signed(high_y));

    always_comb begin
      sad_rows = '0;
      if (narrow[4*half]) begin
        sad_rows[0] = WIDTH'($signed(low_order ? low_x : low_y));
        sad_rows[1] = ~WIDTH'($signed(low_order ? low_y : low_x));
        sad_rows[2] = WIDTH'($signed(high_order ? high_x : high_y));
        sad_rows[3] = ~WIDTH'($signed(high_order ? high_y : high_x));
        sad_rows[4][1] = 1'b1;
      end else begin
        sad_rows[0] = WIDTH'($signed(wide_order ? wide_x : wide_y));
        sad_rows[1] = ~WIDTH'($signed(wide_order ? wide_y : wide_x));
        sad_rows[4][0] = 1'b1;
      end
    end

    // a short tree of its own keeps the compares off the product tree
    logic [2:0][WIDTH-1:0] sad_sum;
    logic [2:0][WIDTH-1:0] sad_carry;

    always_comb begin
      sad_sum[0] = sad_rows[0] ^ sad_rows[1] ^ sad_rows[2];
      sad_carry[0] = {majority3(sad_rows[0][WIDTH-2:0], sad_rows[1][WIDTH-2:0], sad_rows[2][WIDTH-2:0]), 1'b0};
      sad_sum[1] = sad_sum[0] ^ sad_carry[0] ^ sad_rows[3];
      sad_carry[1] = {majority3(sad_sum[0][WIDTH-2:0], sad_carry[0][WIDTH-2:0], sad_rows[3][WIDTH-2:0]), 1'b0};
      sad_sum[2] = sad_sum[1] ^ sad_carry[1] ^ sad_rows[4];
      sad_carry[2] = {majority3(sad_sum[1][WIDTH-2:0], sad_carry[1][WIDTH-2:0], sad_rows[4][WIDTH-2:0]), 1'b0};
    end

    for (genvar row = 0; row < ROWS; row++) begin : g_select
      assign selected[row] = narrow[4*half + row % 4] ? narrow_rows[row] : wide_rows[row];
    end

    // 3:2 compression, dropping carries out of bit 17 for narrow products so the two fields stay apart
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int COUNT = rows_at(level);
      localparam int GROUPS = COUNT / 3;
      logic [COUNT-1:0][WIDTH-1:0] current;
      logic [COUNT-GROUPS-1:0][WIDTH-1:0] next;
      if (level == 0) begin : g_first
        assign current = selected;
      end else begin : g_later
        assign current = g_level[level-1].next;
      end
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-2:0] majority;
        assign first = current[3*group];
        assign second = current[3*group+1];
        assign third = current[3*group+2];
        assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);
        assign next[2*group] = first ^ second ^ third;
        assign next[2*group+1] = {majority, 1'b0} & ~kill_mask;
      end
      for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
        assign next[2*GROUPS+row-3*GROUPS] = current[row];
      end
    end

    always_comb begin
      if (accset[half]) begin
        e1_sum[half] = {4'b0, (half == 0) ? operand_a : operand_b};
        e1_carry[half] = '0;
      end else if (sad[half]) begin
        e1_sum[half] = sad_sum[2];
        e1_carry[half] = sad_carry[2];
      end else begin
        e1_sum[half] = g_level[LEVELS-1].next[0];
        e1_carry[half] = g_level[LEVELS-1].next[1];
      end
    end
  end

  // accset range check, ahead of the shift in E2
  logic [1:0] e1_set_fits;

  for (genvar field = 0; field < 2; field++) begin : g_set_fits
    logic [31:0] value;
    logic [46:0] shifted;
    assign value = (field == 0) ? operand_a : operand_b;
    assign shifted = {{15{value[31]}}, value} << literal[3:0];
    assign e1_set_fits[field] = (shifted[46:39] == {8{shifted[39]}});
  end

  // E1 to E2 registers
  logic [1:0][WIDTH-1:0] e2_sum;
  logic [1:0] e2_set_fits;
  logic [1:0][WIDTH-1:0] e2_carry;
  logic [3:0] e2_func;
  logic [3:0] e2_narrow;
  logic [5:0][3:0] e2_shift;
  logic [2:0] e2_type_out;
  logic [5:0] e2_literal;

  always_ff @(posedge clk_e2) begin
    e2_sum <= e1_sum;
    e2_carry <= e1_carry;
    e2_func <= func;
    e2_narrow <= {4{narrow[0]}};
    e2_shift <= {6{literal[3:0]}};
    e2_set_fits <= e1_set_fits;
    e2_type_out <= type_out;
    e2_literal <= literal;
  end

  // product reduction in E2
  logic [1:0][35:0] total;
  logic [1:0][39:0] wide_product;
  logic [3:0][23:0] narrow_product;
  logic [39:0] wide_sum;
  logic [23:0] narrow_sum;
  logic [39:0] sum_all;
  logic [1:0][39:0] set_wide;
  logic [3:0][23:0] set_narrow;
  logic [95:0] e2_addend;
  logic        e2_set;
  logic        e2_field0_only;
  logic        e2_sad;

  assign e2_sad = (e2_func == MAC_SAD);

  for (genvar half = 0; half < 2; half++) begin : g_reduce
    logic [18:0] low;
    logic [17:0] high;
    logic        carry_in;
    assign low = {1'b0, e2_sum[half][17:0]} + {1'b0, e2_carry[half][17:0]};
    assign carry_in = low[18] & ~(e2_narrow[0] & ~e2_sad);
    assign high = e2_sum[half][35:18] + e2_carry[half][35:18] + 18'(carry_in);
    assign total[half] = {high, low[17:0]};
    assign wide_product[half] = {{6{total[half][33]}}, total[half][33:0]};
    assign narrow_product[2*half] = {{6{total[half][17]}}, total[half][17:0]};
    assign narrow_product[2*half+1] = {{6{total[half][35]}}, total[half][35:18]};
  end

  assign wide_sum = wide_product[0] + wide_product[1];
  assign narrow_sum = narrow_product[0] + narrow_product[1] + narrow_product[2] + narrow_product[3];
  assign sum_all = (e2_narrow[0] & ~e2_sad) ? {16'b0, narrow_sum} : wide_sum;

  // accset operands come through the sum registers unchanged
  for (genvar field = 0; field < 2; field++) begin : g_set_wide
    logic [46:0] shifted;
    assign shifted = {{15{e2_sum[field][31]}}, e2_sum[field][31:0]} << e2_shift[field];
    always_comb begin
      if (e2_set_fits[field]) begin
        set_wide[field] = shifted[39:0];
      end else if (e2_sum[field][31]) begin
        set_wide[field] = {1'b1, 39'b0};
      end else begin
        set_wide[field] = {1'b0, {39{1'b1}}};
      end
    end
  end

  for (genvar field = 0; field < 4; field++) begin : g_set_narrow
    assign set_narrow[field] = {{16{e2_sum[0][8*field+7]}}, e2_sum[0][8*field +: 8]} << e2_shift[2 + field];
  end

  logic [95:0] narrow_addend;
  logic [95:0] wide_addend;

  always_comb begin
    e2_set = (e2_func == MAC_MUL) | (e2_func == MAC_ACCSET);
    e2_field0_only = (e2_func == MAC_DOT) | e2_sad;
    case (e2_func)
      MAC_ACCSET: begin
        narrow_addend = set_narrow;
        wide_addend = {16'b0, set_wide[1], set_wide[0]};
      end
      MAC_DOT, MAC_SAD: begin
        narrow_addend = {72'b0, sum_all[23:0]};
        wide_addend = {56'b0, sum_all};
      end
      default: begin
        narrow_addend = narrow_product;
        wide_addend = {16'b0, wide_product[1], wide_product[0]};
      end
    endcase
  end

  // one copy of the mode for each third of the addend
  for (genvar part = 0; part < 3; part++) begin : g_addend
    assign e2_addend[32*part +: 32] = e2_narrow[1 + part] ? narrow_addend[32*part +: 32] : wide_addend[32*part +: 32];
  end

  // E2 to E3 registers
  logic [95:0] e3_addend;
  logic        e3_set;
  logic        e3_field0_only;
  logic        e3_narrow;
  logic [2:0]  e3_type_out;
  logic [5:0]  e3_literal;

  always_ff @(posedge clk_e3) begin
    e3_addend <= e2_addend;
    e3_set <= e2_set;
    e3_field0_only <= e2_field0_only;
    e3_narrow <= e2_narrow[0];
    e3_type_out <= e2_type_out;
    e3_literal <= e2_literal;
  end

  // one-cycle saturating accumulate in E3
  logic [95:0] accumulator;
  logic [95:0] accumulator_next;
  logic [1:0][39:0] wide_next;
  logic [3:0][23:0] narrow_next;

  // one adder serves both views, with a spacer bit at each field edge that passes or stops the carry
  localparam int EDGES = 5;
  localparam int SPREAD = 96 + EDGES;

  function automatic int spread_index(input int bit_index);
    int index;
    index = bit_index;
    if (bit_index >= 24) index++;
    if (bit_index >= 40) index++;
    if (bit_index >= 48) index++;
    if (bit_index >= 72) index++;
    if (bit_index >= 80) index++;
    return index;
  endfunction

  logic [SPREAD-1:0] spread_accumulator;
  logic [SPREAD-1:0] spread_addend;
  logic [SPREAD-1:0] spread_sum;
  logic [95:0]       sum;

  always_comb begin
    spread_accumulator = '0;
    spread_addend = '0;
    for (int bit_index = 0; bit_index < 96; bit_index++) begin
      spread_accumulator[spread_index(bit_index)] = accumulator[bit_index];
      spread_addend[spread_index(bit_index)] = e3_addend[bit_index];
    end
    spread_accumulator[24] = ~e3_narrow;
    spread_accumulator[40 + 1] = e3_narrow;
    spread_accumulator[48 + 2] = ~e3_narrow;
    spread_accumulator[72 + 3] = ~e3_narrow;
    spread_accumulator[80 + 4] = e3_narrow;
  end

  assign spread_sum = spread_accumulator + spread_addend;

  always_comb begin
    for (int bit_index = 0; bit_index < 96; bit_index++) begin
      sum[bit_index] = spread_sum[spread_index(bit_index)];
    end
  end

  for (genvar field = 0; field < 2; field++) begin : g_accumulate_wide
    localparam int TOP = 40 * field + 39;
    logic overflow;
    logic [39:0] saturated;
    assign overflow = (accumulator[TOP] == e3_addend[TOP]) & (sum[TOP] != accumulator[TOP]);
    assign saturated = overflow ? {accumulator[TOP], {39{~accumulator[TOP]}}} : sum[40*field +: 40];
    always_comb begin
      if (field > 0 && e3_field0_only) begin
        wide_next[field] = accumulator[40*field +: 40];
      end else if (e3_set) begin
        wide_next[field] = e3_addend[40*field +: 40];
      end else begin
        wide_next[field] = saturated;
      end
    end
  end

  for (genvar field = 0; field < 4; field++) begin : g_accumulate_narrow
    localparam int TOP = 24 * field + 23;
    logic overflow;
    logic [23:0] saturated;
    assign overflow = (accumulator[TOP] == e3_addend[TOP]) & (sum[TOP] != accumulator[TOP]);
    assign saturated = overflow ? {accumulator[TOP], {23{~accumulator[TOP]}}} : sum[24*field +: 24];
    always_comb begin
      if (field > 0 && e3_field0_only) begin
        narrow_next[field] = accumulator[24*field +: 24];
      end else if (e3_set) begin
        narrow_next[field] = e3_addend[24*field +: 24];
      end else begin
        narrow_next[field] = saturated;
      end
    end
  end

  assign accumulator_next = e3_narrow ? narrow_next : {16'b0, wide_next[1], wide_next[0]};

  always_ff @(posedge clk_accumulator) begin
    accumulator <= accumulator_next;
  end

  // accumulator read-out in E3
  logic        out_signed;
  logic [1:0]  out_size;
  logic [4:0]  out_shift;
  logic [39:0] channel0;
  logic [39:0] channel0_shifted;
  logic [39:0] channel1_shifted;
  logic [3:0][7:0] narrow_out;

  assign out_signed = e3_type_out[2];
  assign out_size = e3_type_out[1:0];
  assign out_shift = e3_literal[4:0];
  assign channel0 = (out_size != SIZE_16 && out_size != SIZE_8 && e3_literal[5]) ? accumulator[79:40] : accumulator[39:0];
  assign channel0_shifted = $signed(channel0) >>> out_shift;
  assign channel1_shifted = $signed(accumulator[79:40]) >>> out_shift;

  for (genvar field = 0; field < 4; field++) begin : g_readout_narrow
    logic [23:0] shifted;
    assign shifted = $signed(accumulator[24*field +: 24]) >>> out_shift;
    assign narrow_out[field] = clamp_24_8(shifted, out_signed);
  end

  always_comb begin
    case (out_size)
      SIZE_16: readout = {clamp_40_16(channel1_shifted, out_signed), clamp_40_16(channel0_shifted, out_signed)};
      SIZE_8: readout = narrow_out;
      default: readout = clamp_40_32(channel0_shifted, out_signed);
    endcase
  end

  function automatic logic [31:0] clamp_40_32(input logic [39:0] value, input logic is_signed);
    if (is_signed) begin
      if (value[39:31] == {9{value[39]}}) begin
        return value[31:0];
      end
      return value[39] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
    if (value[39]) begin
      return '0;
    end
    if (value[38:32] != '0) begin
      return '1;
    end
    return value[31:0];
  endfunction

  function automatic logic [15:0] clamp_40_16(input logic [39:0] value, input logic is_signed);
    if (is_signed) begin
      if (value[39:15] == {25{value[39]}}) begin
        return value[15:0];
      end
      return value[39] ? 16'h8000 : 16'h7FFF;
    end
    if (value[39]) begin
      return '0;
    end
    if (value[38:16] != '0) begin
      return '1;
    end
    return value[15:0];
  endfunction

  function automatic logic [7:0] clamp_24_8(input logic [23:0] value, input logic is_signed);
    if (is_signed) begin
      if (value[23:7] == {17{value[23]}}) begin
        return value[7:0];
      end
      return value[23] ? 8'h80 : 8'h7F;
    end
    if (value[23]) begin
      return '0;
    end
    if (value[22:8] != '0) begin
      return '1;
    end
    return value[7:0];
  endfunction

endmodule
