package pea_pkg;

  // pe operations
  localparam logic [3:0] OP_NOP    = 4'd0;
  localparam logic [3:0] OP_ABSACC = 4'd1;
  localparam logic [3:0] OP_GRADX  = 4'd2;
  localparam logic [3:0] OP_GRADY  = 4'd3;
  localparam logic [3:0] OP_MULACC = 4'd4;
  localparam logic [3:0] OP_CLRACC = 4'd5;
  localparam logic [3:0] OP_SCALE  = 4'd6;
  localparam logic [3:0] OP_SCORE  = 4'd7;
  localparam logic [3:0] OP_PADD   = 4'd8;
  localparam logic [3:0] OP_PSUB   = 4'd9;
  localparam logic [3:0] OP_PMIN   = 4'd10;
  localparam logic [3:0] OP_PMAX   = 4'd11;
  localparam logic [3:0] OP_NPUT   = 4'd12;
  localparam logic [3:0] OP_NGET   = 4'd13;
  localparam logic [3:0] OP_BEST   = 4'd14;

  // issued only by the collect sequence; the step number travels in addr
  localparam logic [3:0] OP_COLL   = 4'd15;

  // bank field
  localparam logic [1:0] BANK_NONE    = 2'd0;
  localparam logic [1:0] BANK_READ    = 2'd1;
  localparam logic [1:0] BANK_WRITE_S = 2'd2;
  localparam logic [1:0] BANK_WRITE_W = 2'd3;

  // sequencer operations
  localparam logic [3:0] SEQ_SNOP    = 4'd0;
  localparam logic [3:0] SEQ_LOOP    = 4'd1;
  localparam logic [3:0] SEQ_SETAR   = 4'd2;
  localparam logic [3:0] SEQ_SETSTEP = 4'd3;
  localparam logic [3:0] SEQ_JUMP    = 4'd4;
  localparam logic [3:0] SEQ_HALT    = 4'd5;
  localparam logic [3:0] SEQ_SIGNAL  = 4'd6;
  localparam logic [3:0] SEQ_COLLECT = 4'd7;
  localparam logic [3:0] SEQ_CAND    = 4'd8;

  // issued instruction with its modifiers resolved by the sequencer
  //   absacc: mod[1:0] start (0 acc, 1 opr, 2 zero), mod[2] last, mod[3] track
  //   mulacc: mod[2:0] product (0 to 5), mod[3] subtract
  //   scale:  mod[1:0] register (0 to 2)
  //   nget:   mod[1:0] direction
  typedef struct packed {
    logic [3:0] op;
    logic [4:0] a;
    logic [4:0] b;
    logic [1:0] bank;
    logic [7:0] addr;
    logic [3:0] word;
    logic [4:0] mod;
    logic [7:0] cand;
  } issue_t;

endpackage
