// Core-side register block, indirect window, initialization sweep and the core half of the crossing.
module cp_regs
  import cp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // INITIALIZATION SWEEP
  output logic        init_active,
  output logic [7:0]  init_word,
  output logic        init_done,

  // CONFIGURATION
  output logic        sched_run,
  output logic        share_enable,
  output logic        slot64,
  output logic [17:0] epoch_len,
  output logic [17:0] cap_base,
  output logic [19:0] depth_target,
  output logic [7:0]  depth_gain,
  output logic [10:0] incast_free,
  output logic [7:0]  incast_gain,
  output logic [3:0]  default_weight,
  output logic [19:0] default_interval,

  // STATUS
  input  logic        recompute_busy,
  input  logic        pick_busy,
  input  logic [10:0] incast,
  input  logic [17:0] capacity,
  input  logic [25:0] level,
  input  logic [15:0] recompute_cycles,
  input  logic [2:0]  passes,
  input  logic [15:0] skipped,
  input  logic        skip_event,
  input  logic [15:0] epoch_count,
  input  logic [17:0] budget,
  input  logic [31:0] grant_count,
  input  logic [31:0] desc_count,
  input  logic [7:0]  slot,
  input  logic [9:0]  head,
  input  logic        head_valid,
  input  logic [10:0] in_wheel_count,

  // WINDOW
  output logic        arrival_win_start,
  output logic        grant_win_start,
  output logic        win_write,
  output logic        win_weight_only,
  output logic [2:0]  win_target,
  output logic [9:0]  win_sender,
  output logic [63:0] win_wdata,
  input  logic        arrival_win_done,
  input  logic [31:0] arrival_win_rdata,
  input  logic        grant_win_done,
  input  logic [63:0] grant_win_rdata,

  // CROSSING
  input  logic        req,
  input  logic [11:0] held_addr,
  input  logic        held_write,
  input  logic [31:0] held_wdata,
  output logic        ack,
  output logic [31:0] resp_rdata,
  output logic        resp_error
);

  localparam logic [27:0] BLOCK_ID = 28'h4350_003;   // block code and base version
  localparam logic [3:0]  REVISION = 4'h0;           // metal revision, from tie cells

  logic [3:0] revision;

  // METAL REVISION
  cp_revision #(
    .VALUE (REVISION)
  ) u_revision (
    .revision (revision)
  );

  // WORD INDICES
  localparam logic [5:0] REG_ID               = 6'h00;
  localparam logic [5:0] REG_CTRL             = 6'h01;
  localparam logic [5:0] REG_EPOCH            = 6'h02;
  localparam logic [5:0] REG_CAP_BASE         = 6'h03;
  localparam logic [5:0] REG_DEPTH_TARGET     = 6'h04;
  localparam logic [5:0] REG_DEPTH_GAIN       = 6'h05;
  localparam logic [5:0] REG_INCAST_FREE      = 6'h06;
  localparam logic [5:0] REG_INCAST_GAIN      = 6'h07;
  localparam logic [5:0] REG_DEFAULT_WEIGHT   = 6'h08;
  localparam logic [5:0] REG_DEFAULT_INTERVAL = 6'h09;
  localparam logic [5:0] REG_STATUS           = 6'h10;
  localparam logic [5:0] REG_INCAST           = 6'h11;
  localparam logic [5:0] REG_CAPACITY         = 6'h12;
  localparam logic [5:0] REG_LEVEL            = 6'h13;
  localparam logic [5:0] REG_RECOMPUTE        = 6'h14;
  localparam logic [5:0] REG_SKIPPED          = 6'h15;
  localparam logic [5:0] REG_EPOCH_COUNT      = 6'h16;
  localparam logic [5:0] REG_BUDGET           = 6'h17;
  localparam logic [5:0] REG_GRANTS           = 6'h18;
  localparam logic [5:0] REG_DESCRIPTORS      = 6'h19;
  localparam logic [5:0] REG_SLOT             = 6'h1A;
  localparam logic [5:0] REG_HEAD             = 6'h1B;
  localparam logic [5:0] REG_IN_WHEEL         = 6'h1C;
  localparam logic [5:0] REG_WIN_ADDR         = 6'h20;
  localparam logic [5:0] REG_WIN_CMD          = 6'h21;
  localparam logic [5:0] REG_WIN_DATA0        = 6'h22;
  localparam logic [5:0] REG_WIN_DATA1        = 6'h23;

  // WINDOW COMMANDS
  localparam logic [1:0] CMD_READ  = 2'd1;
  localparam logic [1:0] CMD_WRITE = 2'd2;

  logic [2:0]  ctrl;
  logic [17:0] epoch;
  logic [31:0] win_data0;
  logic [31:0] win_data1;
  logic        skip_seen;

  logic        req_sync;
  logic        req_low_seen;   // req seen low since the reset ended
  logic        request;
  logic        accept;
  logic        refuse;
  logic        outstanding;
  logic        busy;
  logic        finish;
  logic        answer;
  logic        withdrawn;      // req fell while the access ran

  logic        taken;          // command captured, decoded next cycle
  logic [11:0] command_addr;
  logic        command_write;
  logic [31:0] command_wdata;

  logic [5:0]  index;
  logic        listed;
  logic        read_only;
  logic        window_command;
  logic        command_ok;
  logic        bad_access;
  logic        register_write;
  logic [31:0] read_value;

  logic        window_launch;
  logic        window_pending;   // accepted, waiting for the sweep to end
  logic        window_active;    // started, waiting for done
  logic        window_arrival;
  logic        window_done;

  // INITIALIZATION SWEEP
  // init_active is a flop so that the reset stays off the macro pins. The sweep therefore starts one cycle
  // after the reset ends.
  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b0;
      init_word   <= '0;
      init_done   <= 1'b0;
    end else begin
      init_active <= !init_done && !(init_active && init_word == 8'hFF);
      if (init_active) begin
        init_word <= init_word + 8'd1;
        init_done <= init_word == 8'hFF;
      end
    end
  end

  // CONFIGURATION OUTPUTS
  assign sched_run        = ctrl[0] && init_done;
  assign share_enable     = ctrl[1] && init_done;
  assign slot64           = ctrl[2];
  assign epoch_len        = (epoch[17:8] == '0) ? 18'd256 : epoch;

  // REQUEST SYNCHRONIZER
  cp_sync u_req_sync (
    .clk      (clk),
    .async_in (req),
    .sync_out (req_sync)
  );

  always_ff @(posedge clk) begin
    if (rst)
      req_low_seen <= 1'b0;
    else if (!req_sync)
      req_low_seen <= 1'b1;
  end

  // A request that was already up when the reset ended may have been served before it, so it is refused.
  assign busy        = taken || window_pending || window_active;
  assign request     = req_sync && !ack && !busy && !rst;
  assign accept      = request && req_low_seen;
  assign refuse      = request && !req_low_seen;
  assign outstanding = ack && req_sync;

  // COMMAND CAPTURE
  // The held transfer is stable while req is up, and it is taken only on the synchronized req.
  always_ff @(posedge clk) begin
    if (accept) begin
      command_addr  <= held_addr;
      command_write <= held_write;
      command_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      taken <= 1'b0;
    else
      taken <= accept;
  end

  // ADDRESS DECODE
  assign index = command_addr[7:2];

  always_comb begin
    listed     = 1'b1;
    read_only  = 1'b0;
    read_value = '0;
    case (index)
      REG_ID: begin
        read_only  = 1'b1;
        read_value = {BLOCK_ID, revision};
      end
      REG_CTRL:             read_value[2:0]  = ctrl;
      REG_EPOCH:            read_value[17:0] = epoch;
      REG_CAP_BASE:         read_value[17:0] = cap_base;
      REG_DEPTH_TARGET:     read_value[19:0] = depth_target;
      REG_DEPTH_GAIN:       read_value[7:0]  = depth_gain;
      REG_INCAST_FREE:      read_value[10:0] = incast_free;
      REG_INCAST_GAIN:      read_value[7:0]  = incast_gain;
      REG_DEFAULT_WEIGHT:   read_value[3:0]  = default_weight;
      REG_DEFAULT_INTERVAL: read_value[19:0] = default_interval;
      REG_STATUS: begin
        read_value[3]   = skip_seen;
        read_value[2:0] = {pick_busy, recompute_busy, init_done};
      end
      REG_INCAST: begin
        read_only  = 1'b1;
        read_value[10:0] = incast;
      end
      REG_CAPACITY: begin
        read_only  = 1'b1;
        read_value[17:0] = capacity;
      end
      REG_LEVEL: begin
        read_only  = 1'b1;
        read_value[25:0] = level;
      end
      REG_RECOMPUTE: begin
        read_only  = 1'b1;
        read_value[18:0] = {passes, recompute_cycles};
      end
      REG_SKIPPED: begin
        read_only  = 1'b1;
        read_value[15:0] = skipped;
      end
      REG_EPOCH_COUNT: begin
        read_only  = 1'b1;
        read_value[15:0] = epoch_count;
      end
      REG_BUDGET: begin
        read_only  = 1'b1;
        read_value[17:0] = budget;
      end
      REG_GRANTS: begin
        read_only  = 1'b1;
        read_value = grant_count;
      end
      REG_DESCRIPTORS: begin
        read_only  = 1'b1;
        read_value = desc_count;
      end
      REG_SLOT: begin
        read_only  = 1'b1;
        read_value[7:0] = slot;
      end
      REG_HEAD: begin
        read_only  = 1'b1;
        read_value[16] = head_valid;
        read_value[9:0] = head;
      end
      REG_IN_WHEEL: begin
        read_only  = 1'b1;
        read_value[10:0] = in_wheel_count;
      end
      REG_WIN_ADDR: begin
        read_value[18:16] = win_target;
        read_value[9:0]   = win_sender;
      end
      REG_WIN_CMD:          read_value = '0;
      REG_WIN_DATA0:        read_value = win_data0;
      REG_WIN_DATA1:        read_value = win_data1;
      default:              listed = 1'b0;
    endcase
  end

  assign window_command = index == REG_WIN_CMD;
  assign command_ok     = (command_wdata[1:0] == CMD_READ || command_wdata[1:0] == CMD_WRITE)
                       && win_target <= WIN_WHEEL;

  assign bad_access = !listed
                   || command_addr[11:8] != '0
                   || command_addr[1:0] != '0
                   || (command_write && read_only)
                   || (command_write && window_command && !command_ok);

  assign register_write = taken && command_write && !bad_access;
  assign window_launch  = register_write && window_command;

  // REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl             <= 3'h3;
      epoch            <= 18'd8192;
      cap_base         <= 18'd4096;
      depth_target     <= 20'hFFFFF;
      depth_gain       <= '0;
      incast_free      <= 11'd1024;
      incast_gain      <= '0;
      default_weight   <= 4'd1;
      default_interval <= 20'h40;
      win_sender       <= '0;
      win_target       <= '0;
    end else if (register_write) begin
      case (index)
        REG_CTRL:             ctrl             <= command_wdata[2:0];
        REG_EPOCH:            epoch            <= command_wdata[17:0];
        REG_CAP_BASE:         cap_base         <= command_wdata[17:0];
        REG_DEPTH_TARGET:     depth_target     <= command_wdata[19:0];
        REG_DEPTH_GAIN:       depth_gain       <= command_wdata[7:0];
        REG_INCAST_FREE:      incast_free      <= command_wdata[10:0];
        REG_INCAST_GAIN:      incast_gain      <= command_wdata[7:0];
        REG_DEFAULT_WEIGHT:   default_weight   <= command_wdata[3:0];
        REG_DEFAULT_INTERVAL: default_interval <= command_wdata[19:0];
        REG_WIN_ADDR: begin
          win_target <= command_wdata[18:16];
          win_sender <= command_wdata[9:0];
        end
        default: ;
      endcase
    end
  end

  // SKIP SEEN
  // A skip wins over a clear in the same cycle, to avoid losing the skip.
  always_ff @(posedge clk) begin
    if (rst)
      skip_seen <= 1'b0;
    else if (skip_event)
      skip_seen <= 1'b1;
    else if (register_write && index == REG_STATUS && command_wdata[3])
      skip_seen <= 1'b0;
  end

  // WINDOW
  assign window_arrival  = win_target[2:1] == 2'b00;
  assign win_weight_only = win_target == WIN_ARRIVAL_WEIGHT;
  assign win_wdata       = {win_data1, win_data0};

  // Accesses wait for the sweep, which owns every bank until init_done.
  assign arrival_win_start = window_pending && init_done && window_arrival;
  assign grant_win_start   = window_pending && init_done && !window_arrival;

  assign window_done = window_active && (window_arrival ? arrival_win_done : grant_win_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      window_pending <= 1'b0;
      window_active  <= 1'b0;
    end else begin
      window_pending <= window_launch || (window_pending && !init_done);
      window_active  <= (window_pending && init_done) || (window_active && !window_done);
    end
  end

  always_ff @(posedge clk) begin
    if (window_launch)
      win_write <= command_wdata[1:0] == CMD_WRITE;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      win_data0 <= '0;
      win_data1 <= '0;
    end else if (window_done && !win_write) begin
      win_data0 <= window_arrival ? arrival_win_rdata : grant_win_rdata[31:0];
      win_data1 <= window_arrival ? 32'h0 : grant_win_rdata[63:32];
    end else if (register_write && index == REG_WIN_DATA0) begin
      win_data0 <= command_wdata;
    end else if (register_write && index == REG_WIN_DATA1) begin
      win_data1 <= command_wdata;
    end
  end

  // RESPONSE
  // An access whose req fell while it ran is still completed, but not answered: only a reset of the
  // APB side drops req early, and a new req may already be up when the access ends.
  assign finish = (taken && !window_launch) || window_done;
  assign answer = finish && req_sync && !withdrawn && !rst;

  always_ff @(posedge clk) begin
    if (rst)
      withdrawn <= 1'b0;
    else
      withdrawn <= busy && !finish && (withdrawn || !req_sync);
  end

  // A response that the APB side has not yet taken survives a core reset and clears when req falls.
  always_ff @(posedge clk) begin
    if (!outstanding) begin
      ack        <= refuse || answer;
      resp_error <= refuse || (answer && taken && bad_access);
      resp_rdata <= (answer && taken && !command_write && !bad_access) ? read_value : 32'h0;
    end
  end

endmodule
