module cp_pick_checks (
  input logic              clk,
  input logic              rst,
  input logic [3:0]        pick_start,
  input logic [9:0]        head,
  input logic              head_valid,
  input logic [1023:0]     active,
  input logic [17:0]       budget,
  input logic              slot64,
  input logic              gen_push,
  input logic [9:0]        gen_sender,
  input logic [5:0]        gen_count,
  input logic [3:0]        bank_enable,
  input logic [3:0]        bank_write,
  input logic [3:0][7:0]   bank_address,
  input logic [3:0][63:0]  bank_write_data,
  input logic [3:0][63:0]  bank_read_data,
  input logic              wheel_write,
  input logic [6:0]        wheel_address,
  input logic [63:0]       wheel_data,
  input logic [63:0]       wheel_mask
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LAST_CYCLE = 5;   // both writes land at the edge that ends cycle 5

  typedef struct {
    int          sender;
    longint      start;
    logic [63:0] source;
    bit          idle;             // active bit low in cycle 1 or 2
    bit          budget_empty;
    int          budget;
    int          slot_half;        // S/2 in cycle 2
    int          pushed;           // grants pushed to the generator, -1 while none
    logic [10:0] link_written;     // {link_valid, link} of the grant word write
    int          grant_cycle;      // 0 while not seen
    int          wheel_cycle;
    int          push_cycle;
  } pick_t;

  pick_t  picks [$];
  longint edges = 0;

  longint picks_checked = 0;
  longint picks_idle = 0;
  longint grant_writes = 0;
  longint wheel_writes = 0;
  longint head_pushes = 0;
  longint latency_failures = 0;
  longint debts_checked = 0;
  longint debt_failures = 0;
  longint counts_checked = 0;
  longint count_failures = 0;
  longint parks = 0;
  longint park_failures = 0;

  localparam logic [10:0] PARKED = {1'b0, 10'h3FF};

  // DEBT ARITHMETIC
  // Cycle 2 of the pick, in the order of the specification. The inactive case writes nothing. An empty budget
  // holds only a pick that would grant, so a wait that is not due counts down whatever the budget.
  function automatic logic [20:0] debt_after(logic [63:0] word, bit budget_empty);
    longint interval, per_slot, debt, sum, advance;
    interval = word[19:0];
    per_slot = word[31:20];
    debt     = word[52:32];

    if (interval == 0 && per_slot < 64)
      return 21'(debt);
    if (budget_empty && (per_slot >= 64 || debt < 64))
      return 21'(debt);
    if (per_slot >= 64)
      return 21'((debt + per_slot) % 64);

    if (debt < 64) begin
      sum = debt + interval;
      advance = sum / 64;
      if (advance < 1)
        advance = 1;
      if (advance > 255)
        advance = 255;
      return (sum > advance * 64) ? 21'(sum - advance * 64) : 21'd0;
    end

    advance = debt / 64;
    if (advance > 255)
      advance = 255;
    return 21'(debt - advance * 64);
  endfunction

  function automatic bit no_allocation(logic [63:0] word);
    return word[19:0] == 0 && word[31:20] < 64;
  endfunction

  // Grants of the pick, in the order of the specification. Burst mode takes only the fraction of the debt.
  function automatic int grants_of(logic [63:0] word, int budget, int slot_half);
    longint interval, per_slot, debt, total, grants;
    interval = word[19:0];
    per_slot = word[31:20];
    debt     = word[52:32];
    if (no_allocation(word) || budget == 0)
      return 0;
    if (per_slot >= 64) begin
      total = debt % 64 + per_slot;
      grants = total / 64;
      if (grants > slot_half)
        grants = slot_half;
      if (grants > budget)
        grants = budget;
      return int'(grants);
    end
    return (debt < 64) ? 1 : 0;
  endfunction

  function automatic bit wheel_lists(int sender);
    for (int half = 0; half < 2; half++)
      if (wheel_mask[half*32 +: 32] == '1 && wheel_data[half*32 + 20] && wheel_data[half*32 +: 10] == 10'(sender))
        return 1;
    return 0;
  endfunction

  function automatic void report(string label, string message);
    credit_pacer_tb.fail($sformatf("%s: %s", label, message));
  endfunction

  // PICK TRACKING
  always @(posedge clk) begin
    edges++;
    if (rst) begin
      picks.delete();
    end else begin
      for (int i = 0; i < picks.size(); i++) begin
        int          sender, bank, step;
        bit          grant_hit;
        logic [20:0] expected;
        string       written, placed;
        sender = picks[i].sender;
        bank = sender % 4;
        step = int'(edges - picks[i].start);
        grant_hit = bank_enable[bank] && bank_write[bank] && bank_address[bank] == 8'(sender / 4);

        // A write that lands at the end of cycle 1 is forwarded into the arithmetic of cycle 2.
        if (step == 1) begin
          picks[i].source = grant_hit ? bank_write_data[bank] : bank_read_data[bank];
          picks[i].idle = !active[sender];
        end else begin
          if (step == 2) begin
            picks[i].idle |= !active[sender];
            picks[i].budget_empty = (budget == 0);
            picks[i].budget = int'(budget);
            picks[i].slot_half = slot64 ? 32 : 16;
          end

          if (gen_push && gen_sender == 10'(sender) && picks[i].pushed < 0 && step >= 2)
            picks[i].pushed = int'(gen_count);

          if (grant_hit && picks[i].grant_cycle == 0) begin : pick_debt
            picks[i].grant_cycle = step;
            picks[i].link_written = bank_write_data[bank][63:53];
            expected = debt_after(picks[i].source, picks[i].budget_empty);
            debts_checked++;
            if (bank_write_data[bank][52:32] != expected) begin
              debt_failures++;
              report("pick_debt", $sformatf("sender %0d written with debt 0x%06h, word read 0x%016h gives 0x%06h",
                                            sender, bank_write_data[bank][52:32], picks[i].source, expected));
            end
          end

          if (head_valid && head == 10'(sender) && picks[i].push_cycle == 0)
            picks[i].push_cycle = step;
        end

        if (wheel_write && wheel_lists(sender) && picks[i].wheel_cycle == 0)
          picks[i].wheel_cycle = step;

        if (step == LAST_CYCLE + 1 && !picks[i].idle) begin : pick_grants
          int expected_grants;
          expected_grants = grants_of(picks[i].source, picks[i].budget, picks[i].slot_half);
          counts_checked++;
          if ((picks[i].pushed < 0 ? 0 : picks[i].pushed) != expected_grants) begin
            count_failures++;
            report("pick_grants", $sformatf("sender %0d issued %0d grants, word read 0x%016h and budget %0d give %0d",
                                            sender, picks[i].pushed < 0 ? 0 : picks[i].pushed, picks[i].source,
                                            picks[i].budget, expected_grants));
          end
        end

        // A pick of an active sender with no allocation writes the parked mark and leaves the wheel alone.
        if (step == LAST_CYCLE + 1 && !picks[i].idle && no_allocation(picks[i].source)) begin : pick_park
          parks++;
          if (picks[i].grant_cycle == 0 || picks[i].link_written != PARKED || picks[i].wheel_cycle != 0 ||
              picks[i].push_cycle != 0) begin
            park_failures++;
            written = (picks[i].grant_cycle == 0) ? "grant word not written"
                      : $sformatf("written with valid and link 0x%03h", picks[i].link_written);
            placed = (picks[i].wheel_cycle != 0 || picks[i].push_cycle != 0) ? "reinserted" : "not reinserted";
            report("pick_park", $sformatf("sender %0d with no allocation: %s, %s", sender, written, placed));
          end
        end else if (step == LAST_CYCLE + 1 && picks[i].grant_cycle != 0 && !picks[i].link_written[10] &&
                     picks[i].link_written[9:0] != 0) begin
          park_failures++;
          report("pick_park", $sformatf("sender %0d written with link 0x%03h and link_valid 0 by a pick with an allocation",
                                        sender, picks[i].link_written[9:0]));
        end

        if (step == LAST_CYCLE + 1) begin : pick_latency
          picks_checked++;
          if (picks[i].grant_cycle != 0)
            grant_writes++;
          if (picks[i].wheel_cycle != 0)
            wheel_writes++;
          else if (picks[i].push_cycle != 0)
            head_pushes++;
          if (picks[i].idle && picks[i].grant_cycle == 0 && picks[i].wheel_cycle == 0 && picks[i].push_cycle == 0) begin
            picks_idle++;
          end else if (!picks[i].idle && no_allocation(picks[i].source)) begin
            if (picks[i].grant_cycle == 0 || picks[i].grant_cycle > LAST_CYCLE) begin
              latency_failures++;
              report("pick_latency", $sformatf("parked sender %0d not written by cycle 5 of its pick", sender));
            end
          end else if (picks[i].grant_cycle == 0 || picks[i].grant_cycle > LAST_CYCLE) begin
            latency_failures++;
            report("pick_latency", $sformatf("grant word of sender %0d %s", sender, picks[i].grant_cycle == 0
                   ? "not written by cycle 6 of its pick" : "written in cycle 6 of its pick, after cycle 5"));
          end else if (picks[i].wheel_cycle == 0 && picks[i].push_cycle == 0) begin
            latency_failures++;
            report("pick_latency", $sformatf("sender %0d neither written to the wheel nor pushed by cycle 6 of its pick",
                                             sender));
          end else if (picks[i].wheel_cycle > LAST_CYCLE || (picks[i].wheel_cycle == 0 && picks[i].push_cycle > LAST_CYCLE)) begin
            latency_failures++;
            report("pick_latency", $sformatf("sender %0d reinserted in cycle 6 of its pick, after cycle 5", sender));
          end
        end
      end

      while (picks.size() > 0 && edges - picks[0].start > LAST_CYCLE)
        void'(picks.pop_front());

      if (pick_start != 0)
        picks.push_back('{sender: int'(head), start: edges, source: '0, idle: 0, budget_empty: 0, budget: 0,
                           slot_half: 16, pushed: -1, link_written: '0, grant_cycle: 0, wheel_cycle: 0,
                           push_cycle: 0});
    end
  end

  final begin
    $display("CHECK pick_latency: %0d picks, %0d grant word writes, %0d wheel writes, %0d head pushes, %0d idle, %0d failures",
             picks_checked, grant_writes, wheel_writes, head_pushes, picks_idle, latency_failures);
    $display("CHECK pick_debt: %0d debts checked, %0d failures", debts_checked, debt_failures);
    $display("CHECK pick_grants: %0d picks checked, %0d failures", counts_checked, count_failures);
    $display("CHECK pick_park: %0d parks, %0d failures", parks, park_failures);
  end

endmodule

bind cp_grant_path cp_pick_checks u_pick_checks (
  .clk             (clk),
  .rst             (rst),
  .pick_start      (u_sched.pick_start),
  .head            (head),
  .head_valid      (head_valid),
  .active          (active),
  .budget          (budget),
  .slot64          (slot64),
  .gen_push        (gen_push),
  .gen_sender      (gen_sender),
  .gen_count       (gen_count),
  .bank_enable     ({u_grant_bank[3].u_ctrl.u_ram.enable, u_grant_bank[2].u_ctrl.u_ram.enable,
                     u_grant_bank[1].u_ctrl.u_ram.enable, u_grant_bank[0].u_ctrl.u_ram.enable}),
  .bank_write      ({u_grant_bank[3].u_ctrl.u_ram.write, u_grant_bank[2].u_ctrl.u_ram.write,
                     u_grant_bank[1].u_ctrl.u_ram.write, u_grant_bank[0].u_ctrl.u_ram.write}),
  .bank_address    ({u_grant_bank[3].u_ctrl.u_ram.address, u_grant_bank[2].u_ctrl.u_ram.address,
                     u_grant_bank[1].u_ctrl.u_ram.address, u_grant_bank[0].u_ctrl.u_ram.address}),
  .bank_write_data ({u_grant_bank[3].u_ctrl.u_ram.write_data, u_grant_bank[2].u_ctrl.u_ram.write_data,
                     u_grant_bank[1].u_ctrl.u_ram.write_data, u_grant_bank[0].u_ctrl.u_ram.write_data}),
  .bank_read_data  ({u_grant_bank[3].u_ctrl.u_ram.read_data, u_grant_bank[2].u_ctrl.u_ram.read_data,
                     u_grant_bank[1].u_ctrl.u_ram.read_data, u_grant_bank[0].u_ctrl.u_ram.read_data}),
  .wheel_write     (u_wheel.u_ram.write_enable),
  .wheel_address   (u_wheel.u_ram.write_address),
  .wheel_data      (u_wheel.u_ram.write_data),
  .wheel_mask      (u_wheel.u_ram.write_mask)
);
