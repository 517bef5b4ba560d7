// Shared sizes, descriptor layout and stream field positions of the receiver.
package psrx_pkg;

  // CARRIER AND ALLOCATION
  localparam int CARRIER_PRBS = 50;
  localparam int CARRIER_RES = 600;
  localparam int SYMBOLS_PER_SUBFRAME = 14;
  localparam int DATA_SYMBOLS = 9;
  localparam int DMRS_SYMBOLS = 4;

  // CODE BLOCKS
  localparam int MAX_CODE_BLOCKS = 3;
  localparam int MAX_K = 6144;
  localparam int MAX_M = MAX_K / 4;
  localparam int LLR_WIDTH = 6;
  localparam int SOFT_WIDTH = 8;
  localparam int EXTRINSIC_WIDTH = 9;
  localparam int ITERATIONS = 8;

  // SISO WINDOW LENGTH
  // Every value from 12 to 24 is a complete decoder. The first synthesis gave
  // 127,477 cells at 16, far above the planned 50,000, so the smallest is used.
  localparam int SISO_WINDOW = 12;

  // DESCRIPTOR
  // Eight 32-bit words, written through the configuration port and queued.
  typedef struct packed {
    logic [7:0] tag;
    logic [5:0] first_prb;
    logic [5:0] prb_count;
    logic qam16;
    logic [1:0] rv;
    logic [1:0] rv_first;
    logic combine;
    logic decode;
    logic [30:0] c_init;
    logic [12:0] k;
    logic [1:0] code_blocks;
    logic [14:0] e;
    logic [14:0] tbs;
    logic [1:0] gamma;
    logic [9:0] zc_length;
    logic [3:0] cyclic_shift;
    logic occ;
    logic [9:0] q0;
    logic [9:0] q1;
    logic [9:0] q2;
    logic [9:0] q3;
  } descriptor_t;

  function automatic descriptor_t unpack_descriptor(input logic [255:0] words);
    descriptor_t d;
    d.tag = words[7:0];
    d.first_prb = words[13:8];
    d.prb_count = words[19:14];
    d.qam16 = words[20];
    d.rv = words[22:21];
    d.rv_first = words[24:23];
    d.combine = words[25];
    d.decode = words[26];
    d.c_init = words[32+:31];
    d.k = words[64+:13];
    d.code_blocks = words[77+:2];
    d.e = words[79+:15];
    d.tbs = words[96+:15];
    d.gamma = words[111+:2];
    d.zc_length = words[128+:10];
    d.cyclic_shift = words[138+:4];
    d.occ = words[142];
    d.q0 = words[160+:10];
    d.q1 = words[170+:10];
    d.q2 = words[180+:10];
    d.q3 = words[192+:10];
    return d;
  endfunction

  // SOFT-BIT STREAM USER FIELD
  localparam int SB_TUSER_WIDTH = 16;
  localparam int SB_TAG_LSB = 0;
  localparam int SB_CB_LSB = 8;
  localparam int SB_TX_BIT = 10;
  localparam int SB_SYMBOL_LSB = 11;

  // DECODED-BLOCK STREAM USER FIELD
  localparam int DB_TUSER_WIDTH = 16;
  localparam int DB_TAG_LSB = 0;
  localparam int DB_CB_LSB = 8;
  localparam int DB_CB_CRC_BIT = 10;
  localparam int DB_TB_CRC_BIT = 11;
  localparam int DB_LAST_CB_BIT = 12;
  localparam int DB_ERROR_BIT = 13;

endpackage
