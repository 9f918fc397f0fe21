module kvpu_local_bank (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  row,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [1:0] macro_enable;
  logic       macro_select;
  logic [31:0] read_low;
  logic [31:0] read_high;

  assign macro_enable[0] = enable & ~row[8];
  assign macro_enable[1] = enable & row[8];

  always_ff @(posedge clk) begin
    if (enable) begin
      macro_select <= row[8];
    end
  end

  fakeram7_256x32 u_macro_low (
    .clk(clk),
    .ce_in(macro_enable[0]),
    .we_in(write),
    .addr_in(row[7:0]),
    .wd_in(write_data),
    .rd_out(read_low)
  );

  fakeram7_256x32 u_macro_high (
    .clk(clk),
    .ce_in(macro_enable[1]),
    .we_in(write),
    .addr_in(row[7:0]),
    .wd_in(write_data),
    .rd_out(read_high)
  );

  assign read_data = macro_select ? read_high : read_low;

endmodule
