// Eight-entry asynchronous FIFO of channelizer beats, Gray-coded pointers
module jdm_async_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_enable,
  input  logic [50:0] write_data,
  output logic [3:0]  write_level,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_enable,
  output logic [50:0] read_data,
  output logic        read_empty
);

  logic [50:0] storage [8];

  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] write_gray;
  logic [3:0] write_gray_seen;
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] read_gray;
  logic [3:0] read_gray_seen;
  logic [3:0] read_pointer_seen;

  // write side
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      storage[write_pointer[2:0]] <= write_data;
    end
  end

  jdm_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk(write_clk),
    .clear_n(write_rst_n),
    .d(read_gray),
    .q(read_gray_seen)
  );

  // entries written and not yet seen read
  assign read_pointer_seen[3] = read_gray_seen[3];
  assign read_pointer_seen[2] = read_pointer_seen[3] ^ read_gray_seen[2];
  assign read_pointer_seen[1] = read_pointer_seen[2] ^ read_gray_seen[1];
  assign read_pointer_seen[0] = read_pointer_seen[1] ^ read_gray_seen[0];
  assign write_level = write_pointer - read_pointer_seen;

  // read side
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  jdm_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk(read_clk),
    .clear_n(read_rst_n),
    .d(write_gray),
    .q(write_gray_seen)
  );

  assign read_empty = read_gray == write_gray_seen;

  // The head register samples storage[read_pointer] at every edge, so the
  // parser reads a flop. A new entry is seen only after its pointer has
  // passed both synchronizer stages, and the head register has sampled the
  // entry at the second of those edges. The storage-to-head path must
  // therefore be held below one core period, not cut as a false path.
  always_ff @(posedge read_clk) begin
    if (read_enable) begin
      read_data <= storage[read_pointer_next[2:0]];
    end else begin
      read_data <= storage[read_pointer[2:0]];
    end
  end

endmodule
