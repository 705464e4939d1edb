// Shared widths, word layouts and field helpers of the credit pacer.
package cp_pkg;

  // SIZES
  localparam int SENDERS  = 1024;
  localparam int SENDER_W = 10;
  localparam int BANKS    = 4;
  localparam int WORD_W   = 8;    // word address inside one bank
  localparam int SLOTS    = 256;
  localparam int SLOT_W   = 8;

  // ARRIVAL WORD
  localparam int DEMAND_W    = 12;
  localparam int DEMAND_MAX  = 4095;
  localparam int WEIGHT_W    = 4;
  localparam int BYTES_W     = 22;
  localparam int PENDING_W   = 32;

  typedef struct packed {
    logic [3:0]  weight;      // [31:28]
    logic [7:0]  remainder;   // [27:20]
    logic [7:0]  received;    // [19:12]
    logic [11:0] demand;      // [11:0]
  } arrival_word_t;

  // GRANT WORD
  localparam int INTERVAL_W = 20;   // 14.6 slots
  localparam int PER_SLOT_W = 12;   // 6.6 quanta
  localparam int DEBT_W     = 21;   // 15.6
  localparam int FRACTION_W = 6;
  localparam logic [10:0] PARKED_LINK = {1'b0, 10'h3FF};   // {link_valid, link} of a parked sender

  typedef struct packed {
    logic        link_valid;  // [63]
    logic [9:0]  link;        // [62:53]
    logic [20:0] debt;        // [52:32]
    logic [11:0] per_slot;    // [31:20]
    logic [19:0] interval;    // [19:0]
  } grant_word_t;

  // WHEEL SLOT ENTRY, two per wheel word
  typedef struct packed {
    logic [10:0] count;       // [31:21]
    logic        listed;      // [20]
    logic [9:0]  tail;        // [19:10]
    logic [9:0]  head;        // [9:0]
  } slot_entry_t;

  // RATE AND SHARE
  localparam int CAPACITY_W = 18;
  localparam int EPOCH_W    = 18;
  localparam int LEVEL_W    = 26;   // 12.14 quanta per unit weight
  localparam int DEPTH_W    = 20;
  localparam int INCAST_W   = 11;
  localparam int RECIP_W    = 21;   // floor(2^20 / x) needs 21 bits at x = 1

  // WINDOW TARGETS
  localparam logic [2:0] WIN_ARRIVAL        = 3'd0;
  localparam logic [2:0] WIN_ARRIVAL_WEIGHT = 3'd1;
  localparam logic [2:0] WIN_GRANT          = 3'd2;
  localparam logic [2:0] WIN_GRANT_INTERVAL = 3'd3;
  localparam logic [2:0] WIN_WHEEL          = 3'd4;

  // Demand in quanta, rounded up so that a partial quantum still asks for credit.
  function automatic logic [DEMAND_W-1:0] demand_quanta(input logic [PENDING_W-1:0] pending);
    logic [PENDING_W-8:0] quanta;
    quanta = {1'b0, pending[PENDING_W-1:8]} + {{(PENDING_W-8){1'b0}}, |pending[7:0]};
    if (quanta > DEMAND_MAX)
      return DEMAND_W'(DEMAND_MAX);
    return quanta[DEMAND_W-1:0];
  endfunction

  // Weight 0 is read as 1 everywhere.
  function automatic logic [WEIGHT_W-1:0] effective_weight(input logic [WEIGHT_W-1:0] weight);
    return (weight == '0) ? WEIGHT_W'(1) : weight;
  endfunction

endpackage
