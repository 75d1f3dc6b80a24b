// Gray-pointer asynchronous FIFO

// Writes stay invisible to the reader until committed. The published pointer then steps
// one word per write clock towards the commit point, so that only one bit of its Gray
// code changes at a time.
module linkctl_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic                  write_clk,
  input  logic                  write_reset_n,
  input  logic                  write_valid,
  input  logic [WIDTH-1:0]      write_data,
  input  logic                  write_commit,
  input  logic                  write_rewind,
  output logic [DEPTH_LOG2:0]   write_free,

  input  logic                  read_clk,
  input  logic                  read_reset_n,
  input  logic                  read_pop,
  output logic [WIDTH-1:0]      read_data,
  output logic [DEPTH_LOG2:0]   read_count
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] to_binary(input logic [DEPTH_LOG2:0] gray);
    logic [DEPTH_LOG2:0] binary;
    binary[DEPTH_LOG2] = gray[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  // Write side
  logic [DEPTH_LOG2:0] write_pointer, commit_pointer, published_pointer;
  logic [DEPTH_LOG2:0] write_gray, read_gray_sync, read_pointer_seen;
  logic [DEPTH_LOG2:0] next_commit;
  logic [DEPTH_LOG2:0] read_pointer, read_gray, write_gray_sync;

  assign read_pointer_seen = to_binary(read_gray_sync);
  assign write_free = DEPTH[DEPTH_LOG2:0] - (write_pointer - read_pointer_seen);
  assign next_commit = write_commit ? write_pointer + (DEPTH_LOG2 + 1)'(write_valid) : commit_pointer;

  always_ff @(posedge write_clk) begin
    if (write_valid) begin
      storage[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
    end
  end

  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      commit_pointer <= '0;
      published_pointer <= '0;
      write_gray <= '0;
    end else begin
      if (write_rewind) begin
        write_pointer <= commit_pointer;
      end else if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (!write_rewind) begin
        commit_pointer <= next_commit;
      end
      if (published_pointer != commit_pointer) begin
        published_pointer <= published_pointer + 1'b1;
        write_gray <= to_gray(published_pointer + 1'b1);
      end
    end
  end

  linkctl_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_read_gray_sync (
    .clk(write_clk), .reset_n(write_reset_n), .async_in(read_gray), .sync_out(read_gray_sync)
  );

  // Read side

  assign read_count = to_binary(write_gray_sync) - read_pointer;
  assign read_data = storage[read_pointer[DEPTH_LOG2-1:0]];

  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_pop) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray <= to_gray(read_pointer + 1'b1);
    end
  end

  linkctl_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_write_gray_sync (
    .clk(read_clk), .reset_n(read_reset_n), .async_in(write_gray), .sync_out(write_gray_sync)
  );

endmodule
