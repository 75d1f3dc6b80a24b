// Single-clock queue in SRAM or flip-flops

// The storage has one port, shared between writes and fetches into a two-word output
// buffer, and answers one clock after a fetch. Writes become visible to the reader only
// when committed, and pops free space only when committed, so that a group of words
// (a frame) can be taken back on either side with a rewind. While take_back is high the
// queue moves nothing, and each side that TAKE_BACK_WRITES or TAKE_BACK_READS names returns
// to its state before the last edge at which take_back was low. The other side keeps its moves.
module linkctl_queue #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 8,
  parameter bit USE_SRAM = 1'b1,
  parameter bit TAKE_BACK_WRITES = 1'b1,
  parameter bit TAKE_BACK_READS = 1'b1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             take_back,

  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  input  logic             write_commit,
  input  logic             write_rewind,

  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_commit,
  input  logic             read_rewind
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [DEPTH_LOG2:0] write_pointer, write_committed, pop_pointer, pop_committed;
  logic write_fire, pop_fire;

  // Keep the pointers from before the last edge, to take that edge's moves back
  logic [DEPTH_LOG2:0] write_pointer_before, write_committed_before, pop_committed_before;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer_before <= '0;
      write_committed_before <= '0;
      pop_committed_before <= '0;
    end else if (!take_back) begin
      write_pointer_before <= write_pointer;
      write_committed_before <= write_committed;
      pop_committed_before <= pop_committed;
    end
  end

  if (USE_SRAM) begin : g_sram

    logic [DEPTH_LOG2:0] fetch_pointer;
    logic [1:0]          buffered;
    logic                fetch_pending, prefer_fetch;
    logic [WIDTH-1:0]    buffer [2];
    logic                buffer_head;
    logic [WIDTH-1:0]    storage_read;

    // Arbitrate the storage port
    logic want_fetch, fetch_fire;

    assign want_fetch = !take_back && !read_rewind && fetch_pointer != write_committed &&
                        (buffered + 2'(fetch_pending) - 2'(pop_fire)) < 2'd2;
    assign write_ready = !take_back && !write_rewind && (write_pointer - pop_committed) != DEPTH[DEPTH_LOG2:0] &&
                         !(want_fetch && prefer_fetch);
    assign write_fire = write_valid && write_ready;
    assign fetch_fire = want_fetch && !write_fire;

    assign read_valid = buffered != 2'd0 && !take_back && !read_rewind;
    assign read_data = buffer[buffer_head];
    assign pop_fire = read_valid && read_ready;

    // Storage
    logic [DEPTH_LOG2-1:0] address;
    assign address = fetch_fire ? fetch_pointer[DEPTH_LOG2-1:0] : write_pointer[DEPTH_LOG2-1:0];

    localparam int BANKS = WIDTH / 32;
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      fakeram7_256x32 u_ram (
        .clk(clk),
        .ce_in(write_fire || fetch_fire),
        .we_in(write_fire),
        .addr_in(address),
        .wd_in(write_data[32*bank +: 32]),
        .rd_out(storage_read[32*bank +: 32])
      );
    end

    always_ff @(posedge clk) begin
      if (fetch_pending && !take_back && !read_rewind) begin
        buffer[buffer_head ^ buffered[0]] <= storage_read;
      end
    end

    // Pointers
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        write_pointer <= '0;
        write_committed <= '0;
        fetch_pointer <= '0;
        pop_pointer <= '0;
        pop_committed <= '0;
        buffered <= '0;
        buffer_head <= 1'b0;
        fetch_pending <= 1'b0;
        prefer_fetch <= 1'b0;
      end else if (take_back) begin
        if (TAKE_BACK_WRITES) begin
          write_pointer <= write_pointer_before;
          write_committed <= write_committed_before;
        end
        // The fetch in flight is dropped either way, so the output buffer is filled again
        if (TAKE_BACK_READS) begin
          pop_committed <= pop_committed_before;
          pop_pointer <= pop_committed_before;
          fetch_pointer <= pop_committed_before;
        end else begin
          fetch_pointer <= pop_pointer;
        end
        buffered <= '0;
        fetch_pending <= 1'b0;
      end else begin
        if (fetch_fire) begin
          prefer_fetch <= 1'b0;
        end else if (write_fire && want_fetch) begin
          prefer_fetch <= 1'b1;
        end

        if (write_rewind) begin
          write_pointer <= write_committed;
        end else begin
          if (write_fire) begin
            write_pointer <= write_pointer + 1'b1;
          end
          if (write_fire && write_commit) begin
            write_committed <= write_pointer + 1'b1;
          end
        end

        if (read_rewind) begin
          fetch_pointer <= pop_committed;
          pop_pointer <= pop_committed;
          buffered <= '0;
          fetch_pending <= 1'b0;
        end else begin
          fetch_pending <= fetch_fire;
          if (fetch_fire) begin
            fetch_pointer <= fetch_pointer + 1'b1;
          end
          if (pop_fire) begin
            pop_pointer <= pop_pointer + 1'b1;
            buffer_head <= !buffer_head;
            if (read_commit) begin
              pop_committed <= pop_pointer + 1'b1;
            end
          end
          buffered <= buffered + (fetch_pending ? 2'd1 : 2'd0) - (pop_fire ? 2'd1 : 2'd0);
        end
      end
    end
  end else begin : g_flops

    // Read the flops directly: no fetch, no output buffer
    logic [WIDTH-1:0] storage [DEPTH];

    assign write_ready = !take_back && !write_rewind && (write_pointer - pop_committed) != DEPTH[DEPTH_LOG2:0];
    assign write_fire = write_valid && write_ready;
    assign read_valid = !take_back && !read_rewind && pop_pointer != write_committed;
    assign read_data = storage[pop_pointer[DEPTH_LOG2-1:0]];
    assign pop_fire = read_valid && read_ready;

    always_ff @(posedge clk) begin
      if (write_fire) begin
        storage[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        write_pointer <= '0;
        write_committed <= '0;
        pop_pointer <= '0;
        pop_committed <= '0;
      end else if (take_back) begin
        if (TAKE_BACK_WRITES) begin
          write_pointer <= write_pointer_before;
          write_committed <= write_committed_before;
        end
        if (TAKE_BACK_READS) begin
          pop_pointer <= pop_committed_before;
          pop_committed <= pop_committed_before;
        end
      end else begin
        if (write_rewind) begin
          write_pointer <= write_committed;
        end else if (write_fire) begin
          write_pointer <= write_pointer + 1'b1;
          if (write_commit) begin
            write_committed <= write_pointer + 1'b1;
          end
        end
        if (read_rewind) begin
          pop_pointer <= pop_committed;
        end else if (pop_fire) begin
          pop_pointer <= pop_pointer + 1'b1;
          if (read_commit) begin
            pop_committed <= pop_pointer + 1'b1;
          end
        end
      end
    end

  end

endmodule
