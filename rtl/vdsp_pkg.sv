// Shared encodings of the Kieserite-VDSP instruction set and operation bus.
`ifndef VDSP_REGISTER_COUNT
`define VDSP_REGISTER_COUNT 4
`endif

package vdsp_pkg;

  // SIZING
  localparam int REGISTER_COUNT = `VDSP_REGISTER_COUNT;  // register-file entries per slice, 4 to 16; 4 comes nearest the size estimate

  // ARITHMETIC OPERATIONS
  localparam logic [3:0] AR_NOP  = 4'd0;
  localparam logic [3:0] AR_MUL  = 4'd1;
  localparam logic [3:0] AR_MAC  = 4'd2;
  localparam logic [3:0] AR_MSU  = 4'd3;
  localparam logic [3:0] AR_RND  = 4'd4;
  localparam logic [3:0] AR_ADD  = 4'd5;
  localparam logic [3:0] AR_SUB  = 4'd6;
  localparam logic [3:0] AR_AND  = 4'd7;
  localparam logic [3:0] AR_OR   = 4'd8;
  localparam logic [3:0] AR_XOR  = 4'd9;
  localparam logic [3:0] AR_SHL  = 4'd10;
  localparam logic [3:0] AR_SHR  = 4'd11;
  localparam logic [3:0] AR_MIN  = 4'd12;
  localparam logic [3:0] AR_MAX  = 4'd13;
  localparam logic [3:0] AR_PASS = 4'd14;
  localparam logic [3:0] AR_NEG  = 4'd15;

  // MOVE OPERATIONS
  localparam logic [2:0] MV_NONE  = 3'd0;
  localparam logic [2:0] MV_BCAST = 3'd1;
  localparam logic [2:0] MV_GROUP = 3'd2;
  localparam logic [2:0] MV_RING  = 3'd3;
  localparam logic [2:0] MV_ENTRY = 3'd4;
  localparam logic [2:0] MV_SENDP = 3'd5;
  localparam logic [2:0] MV_SEND1 = 3'd6;

  // BROADCAST SOURCES
  localparam logic [1:0] BSRC_SLICE     = 2'd0;
  localparam logic [1:0] BSRC_IMMEDIATE = 2'd1;
  localparam logic [1:0] BSRC_SAMPLE    = 2'd2;
  localparam logic [1:0] BSRC_ZERO      = 2'd3;

  // CONTROL FIELD
  localparam logic [2:0] CTL_NEXT  = 3'd0;
  localparam logic [2:0] CTL_LOOP1 = 3'd1;
  localparam logic [2:0] CTL_LOOP2 = 3'd2;
  localparam logic [2:0] CTL_LOOP3 = 3'd3;
  localparam logic [2:0] CTL_JUMP  = 3'd4;
  localparam logic [2:0] CTL_HALT  = 3'd5;

  // LOAD AND STORE FIELDS
  localparam logic [1:0] LD_NONE   = 2'd0;
  localparam logic [1:0] LD_AG0    = 2'd1;
  localparam logic [1:0] LD_IMM    = 2'd2;
  localparam logic [1:0] LD_SAMPLE = 2'd3;
  localparam logic [1:0] ST_NONE   = 2'd0;
  localparam logic [1:0] ST_AG1    = 2'd1;
  localparam logic [1:0] ST_IMM    = 2'd2;

  // CONFIGURATION COMMANDS
  localparam logic [2:0] CMD_MEM  = 3'd1;
  localparam logic [2:0] CMD_PROG = 3'd2;
  localparam logic [2:0] CMD_REG  = 3'd3;
  localparam logic [2:0] CMD_CTRL = 3'd4;

  localparam logic [2:0] CTRL_START        = 3'd0;
  localparam logic [2:0] CTRL_HALT         = 3'd1;
  localparam logic [2:0] CTRL_STATUS       = 3'd2;
  localparam logic [2:0] CTRL_WINDOW_RESET = 3'd3;

  // STATUS KINDS
  localparam logic [2:0] STATUS_PROGRAM   = 3'd1;
  localparam logic [2:0] STATUS_REQUESTED = 3'd2;
  localparam logic [2:0] STATUS_REFUSED   = 3'd3;

  // INSTRUCTION FIELDS
  localparam int INSTRUCTION_BITS = 80;

  localparam int I_CTL     = 77;  // 79:77
  localparam int I_TARGET  = 72;  // 76:72
  localparam int I_REL     = 71;
  localparam int I_STAT    = 70;
  localparam int I_LD_OP   = 68;  // 69:68
  localparam int I_LD_DST  = 64;  // 67:64
  localparam int I_ST_OP   = 62;  // 63:62
  localparam int I_AR_OP   = 54;  // 57:54
  localparam int I_AR_DST  = 50;  // 53:50
  localparam int I_AR_A    = 46;  // 49:46
  localparam int I_AR_B    = 42;  // 45:42
  localparam int I_AR_BC   = 41;
  localparam int I_MV_OP   = 38;  // 40:38
  localparam int I_MV_SRC  = 34;  // 37:34
  localparam int I_MV_DST  = 30;  // 33:30
  localparam int I_MV_SEL  = 26;  // 29:26
  localparam int I_MV_IDX  = 25;
  localparam int I_MV_WR   = 24;
  localparam int I_BSRC    = 22;  // 23:22
  localparam int I_IMM     = 0;   // 15:0

  // OPERATION BUS FIELDS
  localparam int OPERATION_BITS = 39;

  localparam int O_LD_EN  = 0;
  localparam int O_LD_DST = 1;   // 4:1
  localparam int O_MV_OP  = 5;   // 7:5
  localparam int O_MV_SRC = 8;   // 11:8
  localparam int O_MV_DST = 12;  // 15:12
  localparam int O_MV_SEL = 16;  // 19:16
  localparam int O_MV_WR  = 20;
  localparam int O_ST_EN  = 21;
  localparam int O_AR_OP  = 22;  // 25:22
  localparam int O_AR_DST = 26;  // 29:26
  localparam int O_AR_A   = 30;  // 33:30
  localparam int O_AR_B   = 34;  // 37:34
  localparam int O_AR_BC  = 38;

endpackage
