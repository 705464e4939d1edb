// APB3 slave on apb_clk and the APB half of the request/acknowledge crossing.
module cp_apb_slave (
  input  logic        clk,
  input  logic        rst,

  // APB3
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // CROSSING
  output logic        req,
  output logic [11:0] held_addr,
  output logic        held_write,
  output logic [31:0] held_wdata,
  input  logic        ack,
  input  logic [31:0] resp_rdata,
  input  logic        resp_error
);

  logic ack_sync;
  logic waiting;    // setup seen while ack was still high
  logic idle;
  logic setup;
  logic access;
  logic launch;
  logic finish;
  logic orphan;

  cp_sync u_ack_sync (
    .clk      (clk),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  // HANDSHAKE
  assign setup  = apb_sel && !apb_enable;
  assign access = apb_sel && apb_enable;
  assign idle   = !req && !waiting && !apb_ready;

  // A new request goes up only once ack is low, which also holds after a reset of this side.
  assign launch = !ack_sync && ((idle && setup) || waiting);
  assign finish = req && ack_sync;

  // An access phase whose setup this side never saw began before its reset, so it is ended with an error.
  assign orphan = idle && access;

  always_ff @(posedge clk) begin
    if (rst) begin
      req        <= 1'b0;
      waiting    <= 1'b0;
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata  <= '0;
    end else begin
      req        <= launch || (req && !ack_sync);
      waiting    <= ack_sync && ((idle && setup) || waiting);
      apb_ready  <= finish || orphan;
      if (finish) begin
        apb_slverr <= resp_error;
        apb_rdata  <= resp_rdata;
      end else begin
        apb_slverr <= orphan;
      end
    end
  end

  // HELD TRANSFER
  // Not reset: the core may still be reading them when a reset of this side begins.
  always_ff @(posedge clk) begin
    if (launch && !rst) begin
      held_addr  <= apb_addr;
      held_write <= apb_write;
      held_wdata <= apb_wdata;
    end
  end

endmodule
