// Pick FIFO and its expansion into single grants on the grant port.
module cp_grant_gen (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        push,
  input  logic [9:0]  push_sender,
  input  logic [5:0]  push_count,
  input  logic [15:0] push_epoch,
  output logic [2:0]  used,
  output logic [2:0]  used_next,
  output logic        holding,
  output logic        grant_valid,
  input  logic        grant_ready,
  output logic [63:0] grant_data,
  output logic [31:0] grant_count
);

  // PICK FIFO
  logic [3:0][9:0]  fifo_sender;
  logic [3:0][5:0]  fifo_count;
  logic [3:0][15:0] fifo_epoch;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [5:0]       sent;           // grants already sent of the oldest entry
  logic             load;
  logic             last;
  logic [5:0]       follow;

  assign load   = !grant_valid && (used != 3'd0);
  assign follow = fifo_count[read_pointer] - sent - 6'd1;
  assign last   = (follow == 6'd0);

  assign used_next = used + 3'(push) - 3'(load && last);

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_sender[write_pointer] <= push_sender;
      fifo_count[write_pointer]  <= push_count;
      fifo_epoch[write_pointer]  <= push_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      used          <= '0;
      sent          <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (load && last)
        read_pointer <= read_pointer + 2'd1;
      used <= used_next;
      if (load)
        sent <= last ? 6'd0 : sent + 6'd1;
    end
  end

  // OUTPUT HANDSHAKE
  // Only the valid flop sees grant_ready. The counter takes the transfer a cycle later, so the grant loaded in the
  // cycle after a transfer numbers itself from the incremented value.
  logic        taken;
  logic [31:0] next_count;
  logic [31:0] sequence_number;

  assign next_count      = grant_count + 32'd1;
  assign sequence_number = taken ? next_count : grant_count;

  // grant_valid resets from the synchronizer itself, ahead of the FIFO, so that the port is low by the third
  // edge of a reset. The FIFO is still empty when the flop leaves reset.
  always_ff @(posedge clk) begin
    if (port_rst)
      grant_valid <= 1'b0;
    else if (grant_valid && grant_ready)
      grant_valid <= 1'b0;
    else if (load)
      grant_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      taken       <= 1'b0;
      grant_count <= '0;
    end else begin
      taken <= grant_valid && grant_ready;
      if (taken)
        grant_count <= next_count;
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      grant_data <= {fifo_epoch[read_pointer], sequence_number, follow, fifo_sender[read_pointer]};
  end

  assign holding = grant_valid || (used != 3'd0) || taken;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && used == 3'd4));
      assert (!(push && push_count == 6'd0));
    end
  end

endmodule
