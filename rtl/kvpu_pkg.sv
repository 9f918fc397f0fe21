package kvpu_pkg;

  // sizing
  localparam int LANES = 5;
  localparam int LANE_BITS = (LANES > 4) ? 3 : 2;
  localparam int CLUSTERS = 4;
  localparam int QUEUE_DEPTH = 8;
  localparam int ENABLE_DEPTH = 8;

  // local memory
  localparam int LOCAL_BANKS = 4;
  localparam int LOCAL_WORD_BITS = 11;
  localparam int LOCAL_ROW_BITS = 9;

  // shared memory
  localparam int SHARED_BANKS = 8;
  localparam int SHARED_WORD_BITS = 11;
  localparam int SHARED_ROW_BITS = 8;
  localparam int SHARED_REQUEST_SLOTS = 2;
  localparam int SHARED_RESPONSE_SLOTS = 4;

  // operation fields
  localparam int OP_MASK_LSB = 0;
  localparam int OP_CLASS_LSB = 4;
  localparam int OP_FUNC_LSB = 8;
  localparam int OP_RD_LSB = 12;
  localparam int OP_RA_LSB = 16;
  localparam int OP_RB_LSB = 20;
  localparam int OP_RC_LSB = 24;
  localparam int OP_TYPE_A_LSB = 28;
  localparam int OP_TYPE_B_LSB = 31;
  localparam int OP_TYPE_OUT_LSB = 34;
  localparam int OP_SAT_BIT = 37;
  localparam int OP_LITERAL_LSB = 38;
  localparam int OP_SCALAR_LSB = 47;
  localparam int OP_STRIDE_LSB = 79;
  localparam int OP_USED_BITS = 95;

  // operation classes
  localparam logic [3:0] CLASS_ALU = 4'd0;
  localparam logic [3:0] CLASS_MAC = 4'd1;
  localparam logic [3:0] CLASS_ACCRD = 4'd2;
  localparam logic [3:0] CLASS_LOAD = 4'd3;
  localparam logic [3:0] CLASS_STORE = 4'd4;
  localparam logic [3:0] CLASS_MOVE = 4'd5;
  localparam logic [3:0] CLASS_ENABLE = 4'd6;
  localparam logic [3:0] CLASS_LOOP = 4'd7;

  // alu functions
  localparam logic [3:0] ALU_ADD = 4'd0;
  localparam logic [3:0] ALU_SUB = 4'd1;
  localparam logic [3:0] ALU_ADD3 = 4'd2;
  localparam logic [3:0] ALU_SHR = 4'd3;
  localparam logic [3:0] ALU_ROT = 4'd4;
  localparam logic [3:0] ALU_EXTRACT = 4'd5;
  localparam logic [3:0] ALU_INSERT = 4'd6;
  localparam logic [3:0] ALU_LOGIC = 4'd7;
  localparam logic [3:0] ALU_MIN = 4'd8;
  localparam logic [3:0] ALU_MAX = 4'd9;
  localparam logic [3:0] ALU_ABSDIFF = 4'd10;
  localparam logic [3:0] ALU_MOVS = 4'd11;

  // mac functions
  localparam logic [3:0] MAC_MUL = 4'd0;
  localparam logic [3:0] MAC_MAC = 4'd1;
  localparam logic [3:0] MAC_DOT = 4'd2;
  localparam logic [3:0] MAC_SAD = 4'd3;
  localparam logic [3:0] MAC_ACCSET = 4'd4;

  // memory address modes
  localparam logic [3:0] MEM_STRIDED = 4'd0;
  localparam logic [3:0] MEM_INDEXED = 4'd1;
  localparam logic [3:0] MEM_INDEXED_LANE = 4'd2;

  // block move directions
  localparam logic [3:0] MOVE_TO_SHARED = 4'd0;
  localparam logic [3:0] MOVE_FROM_SHARED = 4'd1;

  // enable stack functions
  localparam logic [3:0] ENABLE_PUSH = 4'd0;
  localparam logic [3:0] ENABLE_ELSE = 4'd1;
  localparam logic [3:0] ENABLE_POP = 4'd2;
  localparam logic [3:0] ENABLE_CLEAR = 4'd3;

  // compare conditions
  localparam logic [2:0] COND_EQ = 3'd0;
  localparam logic [2:0] COND_NE = 3'd1;
  localparam logic [2:0] COND_LT = 3'd2;
  localparam logic [2:0] COND_GE = 3'd3;
  localparam logic [2:0] COND_LTU = 3'd4;
  localparam logic [2:0] COND_GEU = 3'd5;
  localparam logic [2:0] COND_TRUE = 3'd6;
  localparam logic [2:0] COND_FALSE = 3'd7;

  // loop functions
  localparam logic [3:0] LOOP_SETLEN = 4'd0;
  localparam logic [3:0] LOOP_NEXT = 4'd1;

  // data type sizes
  localparam logic [1:0] SIZE_32 = 2'd0;
  localparam logic [1:0] SIZE_16 = 2'd1;
  localparam logic [1:0] SIZE_8 = 2'd2;

  // control register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h014;
  localparam logic [11:0] REG_COUNT_CLEAR = 12'h018;
  localparam logic [11:0] REG_COUNT_OPS = 12'h020;
  localparam logic [11:0] REG_COUNT_BUSY = 12'h024;
  localparam logic [11:0] REG_COUNT_AXI_READ = 12'h028;
  localparam logic [11:0] REG_COUNT_AXI_WRITE = 12'h02C;
  localparam logic [11:0] REG_COUNT_SMEM = 12'h030;

  localparam logic [31:0] KVPU_ID = 32'h4B56_0000 | (32'(LANES) << 8) | 32'(CLUSTERS);

endpackage
