package cp_tb_share_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int unsigned SENDERS      = 1024;
  localparam int unsigned LEVEL_ONES   = 32'h3FF_FFFF; // 12.14, no limit
  localparam int unsigned FRACTION     = 14;           // level and allocations in 2^-14 quantum
  localparam int unsigned QUANTUM      = 1 << FRACTION;
  localparam int unsigned PER_SLOT_MAX = 32'hFFF;      // 63.98 in 6.6
  localparam int unsigned INTERVAL_MAX = 32'hFFFFF;    // 2^14 - 2^-6 in 14.6

  typedef int unsigned sender_array_t [SENDERS];

  typedef struct {
    int unsigned level;
    int unsigned passes;
    sender_array_t allocation;     // 2^-14 quantum per epoch
    sender_array_t interval;
    sender_array_t per_slot;
    bit          updated [SENDERS];
  } share_result_t;

  function automatic int unsigned recip(int unsigned x);
    return (32'd1 << 20) / x;
  endfunction

  function automatic int unsigned effective_weight(int unsigned weight);
    return (weight == 0) ? 1 : weight;
  endfunction

  function automatic int unsigned effective_epoch(int unsigned epoch);
    epoch = epoch & 32'h3FFFF;
    return (epoch < 256) ? 256 : epoch;
  endfunction

  function automatic int unsigned slots_per_epoch(int unsigned epoch, bit slot64);
    return effective_epoch(epoch) >> (slot64 ? 6 : 5);
  endfunction

  // Share a sender of this weight may take at this level, in 2^-14 quantum.
  function automatic longint unsigned level_share(int unsigned level, int unsigned weight);
    return longint'(level) * longint'(effective_weight(weight));
  endfunction

  function automatic int unsigned bit_length(longint unsigned value);
    int unsigned length;
    length = 0;
    while (value != 0) begin
      length++;
      value >>= 1;
    end
    return length;
  endfunction

  // Interval of an allocation below Es quanta. The divisor is cut to 12 bits before the reciprocal.
  function automatic int unsigned interval_of(longint unsigned allocation, int unsigned slots);
    int unsigned     shift;
    longint unsigned scaled;
    shift = (bit_length(allocation) > 12) ? bit_length(allocation) - 12 : 0;
    scaled = (longint'(slots) * recip(int'(allocation >> shift))) >> shift;
    return (scaled > INTERVAL_MAX) ? INTERVAL_MAX : int'(scaled);
  endfunction

  function automatic int unsigned per_slot_of(longint unsigned allocation, int unsigned slots);
    longint unsigned scaled;
    scaled = ((allocation >> 8) * recip(slots)) >> 20;
    if (scaled < 64)
      scaled = 64;
    return (scaled > PER_SLOT_MAX) ? PER_SLOT_MAX : int'(scaled);
  endfunction

  function automatic share_result_t recompute(input sender_array_t demand,
                                              input sender_array_t weight,
                                              input int unsigned capacity,
                                              input int unsigned epoch,
                                              input bit slot64);
    share_result_t result;
    int unsigned level, satisfied, satisfied_before;
    longint unsigned demand_sum, weight_sum, excess, scaled;
    longint unsigned left, share;
    int unsigned slots;

    // WATER-FILLING PASSES
    level = 0;
    satisfied_before = 0;
    result.passes = 0;
    for (int pass = 1; pass <= 4; pass++) begin
      demand_sum = 0;
      weight_sum = 0;
      satisfied  = 0;
      for (int s = 0; s < SENDERS; s++) begin
        if (demand[s] != 0) begin
          if ((longint'(demand[s]) << FRACTION) <= level_share(level, weight[s])) begin
            demand_sum += demand[s];
            satisfied++;
          end else begin
            weight_sum += effective_weight(weight[s]);
          end
        end
      end
      result.passes = pass;
      if (weight_sum == 0) begin
        level = LEVEL_ONES;
        break;
      end
      excess = (capacity > demand_sum) ? capacity - demand_sum : 0;
      scaled = (excess * recip(int'(weight_sum))) >> 6;
      level  = (scaled > LEVEL_ONES) ? LEVEL_ONES : int'(scaled);
      if (pass >= 2 && satisfied <= satisfied_before)
        break;
      satisfied_before = satisfied;
    end
    result.level = level;

    // FINAL SWEEP
    left  = longint'(capacity) << FRACTION;
    slots = slots_per_epoch(epoch, slot64);
    for (int s = 0; s < SENDERS; s++) begin
      result.allocation[s] = 0;
      result.interval[s]   = 0;
      result.per_slot[s]   = 0;
      result.updated[s]    = 0;
      if (demand[s] != 0) begin
        share = level_share(level, weight[s]);
        share = ((longint'(demand[s]) << FRACTION) < share) ? longint'(demand[s]) << FRACTION : share;
        share = (left < share) ? left : share;
        left -= share;
        result.allocation[s] = int'(share);
        result.updated[s]    = 1;
        if (share >= (longint'(slots) << FRACTION))
          result.per_slot[s] = per_slot_of(share, slots);
        else if (share != 0)
          result.interval[s] = interval_of(share, slots);
      end
    end
    return result;
  endfunction

endpackage
