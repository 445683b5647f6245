// Field positions, opcodes and sizes shared by the slice and its banks.
package llc_pkg;

  // SIZES
  localparam int BANKS = 8;
  localparam int SETS = 64;
  localparam int WAYS = 8;
  localparam int LINE_BITS = 512;
  localparam int WORDS = 8;
  localparam int TAG_BITS = 25;
  localparam int TAG_ENTRY_BITS = 29;      // tag, valid, dirty, secure, pending
  localparam int TAG_CHECK_BITS = 7;
  localparam int WORD_CHECK_BITS = 8;
  localparam int COUNTER_BITS = 8;
  localparam int EPOCH_BITS = 4;
  localparam int ID_BITS = 16;

  // REQUEST OPCODES
  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_FILL = 3'd2;
  localparam logic [2:0] OP_CFG_WRITE = 3'd3;
  localparam logic [2:0] OP_CFG_READ = 3'd4;

  // REQUEST HEADER FIELDS
  localparam int HDR_OPCODE_LSB = 0;
  localparam int HDR_DOMAIN = 3;
  localparam int HDR_ADDR_LSB = 4;         // line address [39:6]
  localparam int HDR_ADDR_MSB = 37;
  localparam int HDR_BANK_LSB = 4;
  localparam int HDR_BANK_MSB = 6;
  localparam int HDR_SET_LSB = 7;
  localparam int HDR_SET_MSB = 12;
  localparam int HDR_TAG_LSB = 13;
  localparam int HDR_TAG_MSB = 37;
  localparam int HDR_ID_LSB = 38;
  localparam int HDR_ID_MSB = 53;
  localparam int HDR_WAY_LSB = 54;
  localparam int HDR_WAY_MSB = 56;
  localparam int HDR_RESERVED = 57;
  localparam int HDR_EPOCH_LSB = 58;
  localparam int HDR_EPOCH_MSB = 61;
  localparam int HDR_POISON = 62;

  // CONFIGURATION REGISTERS
  localparam logic [3:0] CFG_SELECT_GUIDE = 4'd0;
  localparam logic [3:0] CFG_SELECT_INJECT = 4'd1;
  localparam logic [7:0] GUIDE_0_RESET = 8'h0F;
  localparam logic [7:0] GUIDE_1_RESET = 8'hF0;

  // ERROR INJECTION FIELDS
  localparam int INJECT_DATA_SINGLE = 0;
  localparam int INJECT_DATA_DOUBLE = 1;
  localparam int INJECT_TAG_SINGLE = 2;
  localparam int INJECT_TAG_DOUBLE = 3;
  localparam int INJECT_BANK_LSB = 4;
  localparam int INJECT_BANK_MSB = 6;
  localparam int INJECT_WORD_LSB = 7;
  localparam int INJECT_WORD_MSB = 9;
  localparam int INJECT_BITS = 10;

  // RESPONSE KINDS AND FIELDS
  localparam logic [1:0] RSP_DATA = 2'd0;
  localparam logic [1:0] RSP_ACK = 2'd1;
  localparam logic [1:0] RSP_CFG_DATA = 2'd2;
  localparam int RSP_KIND_LSB = 0;
  localparam int RSP_ID_LSB = 2;
  localparam int RSP_ID_MSB = 17;
  localparam int RSP_CORRECTED = 18;
  localparam int RSP_UNCORRECTABLE = 19;

  // MEMORY-SIDE OPCODES
  localparam logic [2:0] MEM_READ = 3'd0;
  localparam logic [2:0] MEM_WRITEBACK = 3'd1;
  localparam logic [2:0] MEM_WRITE_PARTIAL = 3'd2;

  // Check bits that decode as a double error, XORed onto a good code word
  localparam logic [WORD_CHECK_BITS-1:0] WORD_CHECK_POISON = 8'h03;

  // SEC-DED CODES
  // Hsiao parity-check columns of the data bits, the column of data bit i in
  // slice i. Every column has odd weight and the check bits have unit
  // columns. Each row covers 26 word bits, or 12 to 13 tag bits.
  localparam logic [64*WORD_CHECK_BITS-1:0] WORD_CODE_COLUMNS = {
    8'h8F, 8'hC7, 8'hE3, 8'hF1, 8'hF8, 8'h7C, 8'h3E, 8'h1F,
    8'hE0, 8'hD0, 8'hB0, 8'h70, 8'hC8, 8'hA8, 8'h68, 8'h98,
    8'h58, 8'h38, 8'hC4, 8'hA4, 8'h64, 8'h94, 8'h54, 8'h34,
    8'h8C, 8'h4C, 8'h2C, 8'h1C, 8'hC2, 8'hA2, 8'h62, 8'h92,
    8'h52, 8'h32, 8'h8A, 8'h4A, 8'h2A, 8'h1A, 8'h86, 8'h46,
    8'h26, 8'h16, 8'h0E, 8'hC1, 8'hA1, 8'h61, 8'h91, 8'h51,
    8'h31, 8'h89, 8'h49, 8'h29, 8'h19, 8'h85, 8'h45, 8'h25,
    8'h15, 8'h0D, 8'h83, 8'h43, 8'h23, 8'h13, 8'h0B, 8'h07
  };
  localparam logic [TAG_ENTRY_BITS*TAG_CHECK_BITS-1:0] TAG_CODE_COLUMNS = {
    7'h4A, 7'h29, 7'h15, 7'h52, 7'h2A, 7'h25, 7'h4C, 7'h13,
    7'h68, 7'h16, 7'h51, 7'h2C, 7'h23, 7'h58, 7'h46, 7'h31,
    7'h0D, 7'h62, 7'h1A, 7'h45, 7'h34, 7'h0B, 7'h70, 7'h0E,
    7'h61, 7'h1C, 7'h43, 7'h38, 7'h07
  };

endpackage
