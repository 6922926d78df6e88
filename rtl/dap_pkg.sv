// =============================================================================
// dap_pkg.sv
// Constants shared by the partitioner's units
// =============================================================================

package dap_pkg;

  // Every field of the formats is listed, also those that only the
  // testbench reads.
  /* verilator lint_off UNUSEDPARAM */

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int TRACKER_ENTRIES     = 80;
  localparam int REQ_ENTRIES         = TRACKER_ENTRIES + 5;
  localparam int BI_ENTRIES          = 16;
  localparam int BI_TID_BASE         = 112;
  localparam int TID_WIDTH           = 7;
  localparam int WBEVC_RESERVE       = 2;
  localparam int ALLOC_QUEUE_DEPTH   = 16;
  localparam int RELEASE_QUEUE_DEPTH = 16;
  localparam int WALK_BI_LIMIT       = 12;
  localparam int HOLD_DEPTH          = 8;
  localparam int SKID_DEPTH          = 2;
  localparam int SNOOP_QUEUE_DEPTH   = 4;
  localparam int WRITE_QUEUE_DEPTH   = 4;
  localparam int CREDIT_WIDTH        = 7;
  localparam int DOMAINS             = 16;
  localparam int SF_SETS             = 256;
  localparam int SF_WAYS             = 4;
  localparam int COUNTER_WIDTH       = 32;

  // ---------------------------------------------------------------------------
  // Request header fields
  // ---------------------------------------------------------------------------

  localparam int HDR_WIDTH        = 128;
  localparam int HDR_RID_MSB      = 127;
  localparam int HDR_RID_LSB      = 112;
  localparam int HDR_BUS_MSB      = 127;
  localparam int HDR_BUS_LSB      = 120;
  localparam int HDR_DEVICE_MSB   = 119;
  localparam int HDR_DEVICE_LSB   = 115;
  localparam int HDR_FUNCTION_MSB = 114;
  localparam int HDR_FUNCTION_LSB = 112;
  localparam int HDR_OPCODE_MSB   = 111;
  localparam int HDR_OPCODE_LSB   = 108;
  localparam int HDR_TAG_MSB      = 107;
  localparam int HDR_TAG_LSB      = 96;
  localparam int HDR_ATTR_MSB     = 95;
  localparam int HDR_ATTR_LSB     = 46;
  localparam int HDR_ADDR_MSB     = 45;
  localparam int HDR_ADDR_LSB     = 0;
  localparam int HDR_LINE_MSB     = 45;
  localparam int HDR_LINE_LSB     = 6;
  localparam int HDR_SET_MSB      = 13;
  localparam int HDR_SET_LSB      = 6;
  localparam int HDR_SF_TAG_MSB   = 45;
  localparam int HDR_SF_TAG_LSB   = 14;
  localparam int HDR_MASK_ROW_MSB = 45;
  localparam int HDR_MASK_ROW_LSB = 38;
  localparam int HDR_LANE_MSB     = 37;
  localparam int HDR_LANE_LSB     = 35;

  localparam int LINE_WIDTH       = 40;
  localparam int SET_WIDTH        = 8;
  localparam int SF_TAG_WIDTH     = 32;
  localparam int DOMAIN_WIDTH     = 4;
  localparam int BUS_WIDTH        = 8;
  localparam int DEVICE_WIDTH     = 5;
  localparam int RID_WIDTH        = 16;
  localparam int RP_TAG_WIDTH     = 12;
  localparam int MASK_WIDTH       = 16;

  // ---------------------------------------------------------------------------
  // Opcodes
  // ---------------------------------------------------------------------------

  localparam logic [3:0] OP_RD   = 4'd0;
  localparam logic [3:0] OP_WR   = 4'd1;
  localparam logic [3:0] OP_RDS  = 4'd2;
  localparam logic [3:0] OP_RDO  = 4'd3;
  localparam logic [3:0] OP_EVC  = 4'd4;
  localparam logic [3:0] OP_WB   = 4'd5;
  localparam logic [3:0] OP_LAST = 4'd5;
  localparam logic [3:0] OP_BINV = 4'd8;

  // ---------------------------------------------------------------------------
  // Reject word
  // ---------------------------------------------------------------------------

  localparam int REJ_REASON_MSB = 31;
  localparam int REJ_REASON_LSB = 28;
  localparam int REJ_RID_MSB    = 27;
  localparam int REJ_RID_LSB    = 12;
  localparam int REJ_TAG_MSB    = 11;
  localparam int REJ_TAG_LSB    = 0;

  localparam logic [3:0] REJ_DISABLED   = 4'd1;
  localparam logic [3:0] REJ_BAD_OPCODE = 4'd2;
  localparam logic [3:0] REJ_NO_READ    = 4'd3;
  localparam logic [3:0] REJ_NO_WRITE   = 4'd4;
  localparam logic [3:0] REJ_RETRY      = 4'd5;

  // ---------------------------------------------------------------------------
  // Completion word
  // ---------------------------------------------------------------------------

  localparam int CPL_TID_MSB = 15;
  localparam int CPL_TID_LSB = 9;
  localparam int CPL_ERROR   = 0;

  // ---------------------------------------------------------------------------
  // Snoop request and response
  // ---------------------------------------------------------------------------

  localparam int SNP_ID_MSB      = 63;
  localparam int SNP_ID_LSB      = 52;
  localparam int SNP_TYPE_MSB    = 51;
  localparam int SNP_TYPE_LSB    = 50;
  localparam int SNP_LINE_MSB    = 39;
  localparam int SNP_LINE_LSB    = 0;
  localparam int SNOOP_ID_WIDTH  = 12;

  localparam logic [1:0] SNP_QUERY      = 2'd0;
  localparam logic [1:0] SNP_SHARE      = 2'd1;
  localparam logic [1:0] SNP_INVALIDATE = 2'd2;

  localparam int RSP_ID_MSB      = 31;
  localparam int RSP_ID_LSB      = 20;
  localparam int RSP_RESULT_MSB  = 19;
  localparam int RSP_RESULT_LSB  = 18;
  localparam int RSP_DOMAIN_MSB  = 17;
  localparam int RSP_DOMAIN_LSB  = 14;
  localparam int RSP_CONFLICT    = 13;
  localparam int RSP_COUNT_MSB   = 12;
  localparam int RSP_COUNT_LSB   = 10;

  localparam logic [1:0] SNR_MISS          = 2'd0;
  localparam logic [1:0] SNR_HIT_S         = 2'd1;
  localparam logic [1:0] SNR_HIT_E         = 2'd2;
  localparam logic [1:0] SNR_UNCORRECTABLE = 2'd3;

  // ---------------------------------------------------------------------------
  // Snoop-filter word
  // ---------------------------------------------------------------------------

  localparam int SF_DATA_WIDTH   = 57;
  localparam int SF_WORD_WIDTH   = 64;
  localparam int SFW_TAG_MSB     = 31;
  localparam int SFW_TAG_LSB     = 0;
  localparam int SFW_DOMAIN_MSB  = 35;
  localparam int SFW_DOMAIN_LSB  = 32;
  localparam int SFW_STATE_MSB   = 37;
  localparam int SFW_STATE_LSB   = 36;
  localparam int SFW_COUNT_MSB   = 40;
  localparam int SFW_COUNT_LSB   = 38;
  localparam int SFW_CHECK_MSB   = 62;
  localparam int SFW_CHECK_LSB   = 57;
  localparam int SFW_PARITY      = 63;

  localparam logic [1:0] SF_STATE_I = 2'd0;
  localparam logic [1:0] SF_STATE_S = 2'd1;
  localparam logic [1:0] SF_STATE_E = 2'd2;

  localparam logic [2:0] SF_COUNT_STICKY = 3'd7;

  // ---------------------------------------------------------------------------
  // Ring frames
  // ---------------------------------------------------------------------------

  localparam int RING_WIDTH        = 32;
  localparam int RING_DATA_WORDS   = 4;
  localparam int RING_DATA_WIDTH   = 128;
  localparam int RF_NODE_MSB       = 31;
  localparam int RF_NODE_LSB       = 28;
  localparam int RF_ANSWER         = 27;
  localparam int RF_COMMAND_MSB    = 26;
  localparam int RF_COMMAND_LSB    = 24;
  localparam int RF_STATUS_MSB     = 23;
  localparam int RF_STATUS_LSB     = 20;
  localparam int RF_TABLE_MSB      = 19;
  localparam int RF_TABLE_LSB      = 16;
  localparam int RF_ADDRESS_MSB    = 15;
  localparam int RF_ADDRESS_LSB    = 8;
  localparam int RF_SEQUENCE_MSB   = 7;
  localparam int RF_SEQUENCE_LSB   = 0;

  localparam logic [3:0] RING_NODE_ID_DEFAULT = 4'd1;

  localparam logic [2:0] RCMD_NOP         = 3'd0;
  localparam logic [2:0] RCMD_REG_READ    = 3'd1;
  localparam logic [2:0] RCMD_REG_WRITE   = 3'd2;
  localparam logic [2:0] RCMD_TABLE_READ  = 3'd3;
  localparam logic [2:0] RCMD_TABLE_WRITE = 3'd4;

  localparam logic [3:0] RSTAT_OK         = 4'd0;
  localparam logic [3:0] RSTAT_BUSY       = 4'd1;
  localparam logic [3:0] RSTAT_ERROR      = 4'd2;
  localparam logic [3:0] RSTAT_CORE_RESET = 4'd3;

  // Table select; bit 2 picks a snoop-filter way
  localparam logic [3:0] TABLE_DEVTAB  = 4'd0;
  localparam logic [3:0] TABLE_RMASK   = 4'd1;
  localparam logic [3:0] TABLE_WMASK   = 4'd2;
  localparam logic [3:0] TABLE_SF_WAY0 = 4'd4;
  localparam logic [3:0] TABLE_SF_WAY1 = 4'd5;
  localparam logic [3:0] TABLE_SF_WAY2 = 4'd6;
  localparam logic [3:0] TABLE_SF_WAY3 = 4'd7;

  // ---------------------------------------------------------------------------
  // CSR map
  // ---------------------------------------------------------------------------

  localparam logic [7:0] CSR_ID                = 8'h00;
  localparam logic [7:0] CSR_CONTROL           = 8'h01;
  localparam logic [7:0] CSR_MOVE              = 8'h02;
  localparam logic [7:0] CSR_MOVE_STATUS       = 8'h03;
  localparam logic [7:0] CSR_ERROR_LOG         = 8'h04;
  localparam logic [7:0] CSR_INJECT_CTRL       = 8'h05;
  localparam logic [7:0] CSR_INJECT_MASK_LO    = 8'h06;
  localparam logic [7:0] CSR_INJECT_MASK_HI    = 8'h07;
  localparam logic [7:0] CSR_CNT_FORWARDED     = 8'h10;
  localparam logic [7:0] CSR_CNT_REJECTED      = 8'h11;
  localparam logic [7:0] CSR_CNT_RETRY         = 8'h12;
  localparam logic [7:0] CSR_CNT_SNOOPS        = 8'h13;
  localparam logic [7:0] CSR_CNT_BACKINV       = 8'h14;
  localparam logic [7:0] CSR_CNT_CORRECTED     = 8'h15;
  localparam logic [7:0] CSR_CNT_UNCORRECTABLE = 8'h16;
  localparam logic [7:0] CSR_CNT_DROPPED       = 8'h17;

  localparam logic [15:0] DAP_ID_CODE = 16'hDA01;

  // MOVE register
  localparam int MOVE_BUS_MSB    = 7;
  localparam int MOVE_BUS_LSB    = 0;
  localparam int MOVE_DEVICE_MSB = 12;
  localparam int MOVE_DEVICE_LSB = 8;
  localparam int MOVE_DOMAIN_MSB = 19;
  localparam int MOVE_DOMAIN_LSB = 16;

  // MOVE_STATUS register
  localparam logic [1:0] MOVE_IDLE    = 2'd0;
  localparam logic [1:0] MOVE_RUNNING = 2'd1;
  localparam logic [1:0] MOVE_DONE    = 2'd2;
  localparam logic [1:0] MOVE_ERROR   = 2'd3;

  // Answers to table requests from the core
  localparam logic [3:0] TABLE_RSP_OK   = 4'd0;
  localparam logic [3:0] TABLE_RSP_BUSY = 4'd1;

  /* verilator lint_on UNUSEDPARAM */

endpackage
