// Wheel register file access with forwarding of the writes that a read cannot see yet.
module cp_wheel_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        init_active,
  input  logic [6:0]  init_word,
  input  logic        read,
  input  logic [6:0]  read_word,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [6:0]  write_word,
  input  logic [1:0]  write_half,
  input  logic [63:0] write_data,
  input  logic        win_valid,
  input  logic        win_write,
  input  logic [6:0]  win_word,
  input  logic [63:0] win_wdata,
  output logic        win_taken,
  output logic        win_done,
  output logic [63:0] win_rdata
);

  // WINDOW ACCESS
  // A window access reads in a cycle the scheduler leaves free and writes two cycles later, the slot that the
  // scheduler would have used for the write of that read.
  logic win_busy;
  logic win_read_q;
  logic win_write_q;

  assign win_taken = win_valid && !win_busy && !read && !init_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      win_busy    <= 1'b0;
      win_read_q  <= 1'b0;
      win_write_q <= 1'b0;
      win_done    <= 1'b0;
    end else begin
      if (win_taken)
        win_busy <= 1'b1;
      else if (win_done)
        win_busy <= 1'b0;
      win_read_q  <= win_taken;
      win_write_q <= win_read_q;
      win_done    <= win_write_q;
    end
  end

  // WRITE PORT
  // Writes are requested one cycle ahead of their edge and registered here, so the forwarding selects of the
  // read data come from flops.
  logic        request_write;
  logic [6:0]  request_word;
  logic [1:0]  request_half;
  logic [63:0] request_data;
  logic        queued_write;
  logic [6:0]  queued_word;
  logic [1:0]  queued_half;
  logic [63:0] queued_data;

  assign request_write = write || (win_read_q && win_write);

  always_comb begin
    request_word = write_word;
    request_half = write_half;
    request_data = write_data;
    if (!write) begin
      request_word = win_word;
      request_half = 2'b11;
      request_data = win_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      queued_write <= 1'b0;
    else
      queued_write <= request_write;
  end

  always_ff @(posedge clk) begin
    queued_word <= request_word;
    queued_half <= request_half;
    queued_data <= request_data;
  end

  logic        port_write;
  logic [6:0]  port_word;
  logic [1:0]  port_half;
  logic [63:0] port_data;
  logic [63:0] port_mask;

  always_comb begin
    port_write = queued_write;
    port_word  = queued_word;
    port_half  = queued_half;
    port_data  = queued_data;
    if (init_active) begin
      port_write = 1'b1;
      port_word  = init_word;
      port_half  = 2'b11;
      port_data  = '0;
    end
  end

  assign port_mask = {{32{port_half[1]}}, {32{port_half[0]}}};

  // READ PORT
  logic        ram_read;
  logic [6:0]  ram_read_word;
  logic [63:0] ram_read_data;

  assign ram_read      = read || win_taken;
  assign ram_read_word = read ? read_word : win_word;

  cp_ram_wheel u_ram (
    .clk           (clk),
    .read_enable   (ram_read),
    .read_address  (ram_read_word),
    .read_data     (ram_read_data),
    .write_enable  (port_write),
    .write_address (port_word),
    .write_data    (port_data),
    .write_mask    (port_mask)
  );

  // FORWARDING
  // The read of edge r misses the write of the same edge and the write of the edge after it. Both word
  // compares are made in the read cycle. Sweep writes are left out of the second one, because no read is issued
  // before the sweep has ended.
  logic        last_hit;
  logic [1:0]  last_half;
  logic [63:0] last_data;
  logic        current_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_hit    <= 1'b0;
      current_hit <= 1'b0;
    end else begin
      last_hit    <= port_write && port_word == ram_read_word;
      current_hit <= request_write && request_word == ram_read_word;
    end
  end

  always_ff @(posedge clk) begin
    last_half <= port_half;
    last_data <= port_data;
  end

  always_comb begin
    read_data = ram_read_data;
    if (last_hit) begin
      if (last_half[0])
        read_data[31:0] = last_data[31:0];
      if (last_half[1])
        read_data[63:32] = last_data[63:32];
    end
    if (current_hit) begin
      if (queued_half[0])
        read_data[31:0] = queued_data[31:0];
      if (queued_half[1])
        read_data[63:32] = queued_data[63:32];
    end
  end

  always_ff @(posedge clk) begin
    if (win_read_q)
      win_rdata <= read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(win_read_q && win_write && write));
    end
  end

endmodule
