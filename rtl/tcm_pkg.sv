// Shared widths and codes
package tcm_pkg;

  // Sizes
  localparam int SLOTS = 2;
  localparam int RANKS = 8;
  localparam int BANK_GROUPS = 4;
  localparam int BANKS_PER_GROUP = 4;
  localparam int NUM_RULES = 27;
  localparam int RULE_BITS = 5;
  localparam int CA_WIDTH = 28;
  localparam int FULL_STAMP_WIDTH = 32;
  localparam int INTERVAL_WIDTH = 16;
  localparam int MEASURE_WIDTH = 14;
  localparam int RECORD_WIDTH = 64;

  // Command word fields
  localparam int CA_PAR = 27;
  localparam int CA_CS_HI = 26;
  localparam int CA_CS_LO = 25;
  localparam int CA_CID_HI = 24;
  localparam int CA_CID_LO = 22;
  localparam int CA_ACT_N = 21;
  localparam int CA_RAS_N = 20;
  localparam int CA_CAS_N = 19;
  localparam int CA_WE_N = 18;
  localparam int CA_BG_HI = 17;
  localparam int CA_BG_LO = 16;
  localparam int CA_BA_HI = 15;
  localparam int CA_BA_LO = 14;
  localparam int CA_A10 = 10;

  // Command codes
  typedef enum logic [3:0] {
    CMD_ACT  = 4'd0,
    CMD_RD   = 4'd1,
    CMD_RDA  = 4'd2,
    CMD_WR   = 4'd3,
    CMD_WRA  = 4'd4,
    CMD_PRE  = 4'd5,
    CMD_PREA = 4'd6,
    CMD_REF  = 4'd7,
    CMD_MRS  = 4'd8,
    CMD_ZQCS = 4'd9,
    CMD_ZQCL = 4'd10,
    CMD_NOP  = 4'd15
  } command_t;

  // Rule ids
  localparam int RULE_TRCD = 0;
  localparam int RULE_TRP = 1;
  localparam int RULE_TRAS = 2;
  localparam int RULE_TRC = 3;
  localparam int RULE_TRTP = 4;
  localparam int RULE_TWR = 5;
  localparam int RULE_RDA_ACT = 6;
  localparam int RULE_WRA_ACT = 7;
  localparam int RULE_TRRD_S = 8;
  localparam int RULE_TRRD_L = 9;
  localparam int RULE_TFAW = 10;
  localparam int RULE_TCCD_S = 11;
  localparam int RULE_TCCD_L = 12;
  localparam int RULE_TWTR_S = 13;
  localparam int RULE_TWTR_L = 14;
  localparam int RULE_RD_WR = 15;
  localparam int RULE_TRFC = 16;
  localparam int RULE_PRE_REF = 17;
  localparam int RULE_RDA_REF = 18;
  localparam int RULE_WRA_REF = 19;
  localparam int RULE_ACT_REF = 20;
  localparam int RULE_TZQCS = 21;
  localparam int RULE_TZQOPER = 22;
  localparam int RULE_TMRD = 23;
  localparam int RULE_TMOD = 24;
  localparam int RULE_REFRESH = 25;
  localparam int RULE_SAME_BANK = 26;

  // Rule table reset values in CK, DDR4-3200
  localparam logic [NUM_RULES*INTERVAL_WIDTH-1:0] RULE_RESET = {
    16'd1,     // 26 same bank, same pair (enable)
    16'd12500, // 25 tREFI
    16'd24,    // 24 tMOD
    16'd8,     // 23 tMRD
    16'd512,   // 22 tZQoper
    16'd128,   // 21 tZQCS
    16'd74,    // 20 ACT to REF
    16'd66,    // 19 WRA to REF
    16'd34,    // 18 RDA to REF
    16'd22,    // 17 PRE to REF
    16'd560,   // 16 tRFC
    16'd12,    // 15 RD to WR
    16'd32,    // 14 tWTR_L
    16'd24,    // 13 tWTR_S
    16'd8,     // 12 tCCD_L
    16'd4,     // 11 tCCD_S
    16'd40,    // 10 tFAW
    16'd11,    // 9 tRRD_L
    16'd4,     // 8 tRRD_S
    16'd66,    // 7 WRA to ACT
    16'd34,    // 6 RDA to ACT
    16'd44,    // 5 write recovery
    16'd12,    // 4 tRTP
    16'd74,    // 3 tRC
    16'd52,    // 2 tRAS
    16'd22,    // 1 tRP
    16'd22     // 0 tRCD
  };

  // Register map
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONFIG = 10'h001;
  localparam logic [9:0] ADDR_LOST = 10'h002;
  localparam logic [9:0] ADDR_INTERVAL_BASE = 10'h100;
  localparam logic [9:0] ADDR_COUNT_BASE = 10'h200;
  localparam logic [31:0] BLOCK_ID = 32'h5443_4D31;

  // Record fields
  localparam int REC_STAMP_LO = 32;
  localparam int REC_RULE_LO = 27;
  localparam int REC_SLOT = 26;
  localparam int REC_RANK_LO = 23;
  localparam int REC_BG_LO = 21;
  localparam int REC_BANK_LO = 19;
  localparam int REC_CMD_LO = 15;
  localparam int REC_LOST = 14;

endpackage
