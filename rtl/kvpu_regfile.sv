module kvpu_regfile (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  input  logic [3:0]  read_address_a,
  input  logic [3:0]  read_address_b,
  input  logic [3:0]  read_address_c,
  output logic [31:0] read_data_a,
  output logic [31:0] read_data_b,
  output logic [31:0] read_data_c,

  input  logic        write_enable,
  input  logic [3:0]  write_address,
  input  logic [31:0] write_data
);

  logic [15:0][31:0] registers;

  // one clock gate per register stands in for the write enable
  for (genvar index = 0; index < 16; index++) begin : g_register
    logic        clk_register;
    logic [31:0] value;

    kvpu_clock_gate u_gate (
      .clk(clk),
      .enable((write_enable & (write_address == 4'(index))) | reset),
      .test_mode(test_mode),
      .clk_gated(clk_register)
    );

    always_ff @(posedge clk_register) begin
      value <= write_data;
    end

    assign registers[index] = value;
  end

  assign read_data_a = registers[read_address_a];
  assign read_data_b = registers[read_address_b];
  assign read_data_c = registers[read_address_c];

endmodule
