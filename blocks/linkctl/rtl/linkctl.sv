// Link controller

module linkctl #(
  parameter int LANES = 4,
  parameter int FRAME_BEATS = 4,
  parameter int SEQ_BITS = 8,
  parameter bit QUEUE_SRAM = 1'b1,
  parameter int QUEUE_LOG2 = 8,
  parameter int CROSSING_LOG2 = 4,
  parameter int EVENT_LOG2 = 2,
  parameter int HOLD_CYCLES = 16,
  parameter int QUIET_CYCLES = 256,
  parameter int RESTART_CYCLES = 64,
  parameter int RETRY_CYCLES = 1024,
  parameter int ACK_DELAY_CYCLES = 16
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 tx_clk,
  input  logic                 tx_rst_n,
  input  logic                 rx_clk,
  input  logic                 rx_rst_n,
  input  logic                 loopback,

  input  logic                 tx_valid,
  output logic                 tx_ready,
  input  logic [32*LANES-1:0]  tx_data,
  output logic                 rx_valid,
  input  logic                 rx_ready,
  output logic [32*LANES-1:0]  rx_data,
  output logic                 link_up,

  output logic [32*LANES-1:0]  lane_tx_data,
  output logic [LANES-1:0]     lane_tx_control,
  input  logic [32*LANES-1:0]  lane_rx_data,
  input  logic [LANES-1:0]     lane_rx_control
);

  localparam int WIDTH = 32 * LANES;
  localparam int BEAT_LOG2 = $clog2(FRAME_BEATS);
  localparam int WINDOW_LOG2 = 8 - BEAT_LOG2;
  localparam int EVENT_WIDTH = 3 + SEQ_BITS;

  // Resets and mode
  logic core_reset_n, core_link_reset_n, domain_enable, link_live, move_enable, take_back, link_active;
  logic tx_reset_n, rx_reset_n, rx_link_clk;

  linkctl_reset_control #(.HOLD_CYCLES(HOLD_CYCLES)) u_reset_control (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .tx_rst_n(tx_rst_n), .rx_rst_n(rx_rst_n),
    .loopback(loopback), .link_active(link_active),
    .core_reset_n(core_reset_n), .core_link_reset_n(core_link_reset_n), .domain_enable(domain_enable),
    .link_live(link_live), .move_enable(move_enable), .take_back(take_back), .link_up(link_up)
  );

  linkctl_clock_mux u_clock_mux (.clock0(rx_clk), .clock1(tx_clk), .select(loopback), .clock(rx_link_clk));

  linkctl_reset_sync u_tx_reset (.clk(tx_clk), .async_reset_n(tx_rst_n & domain_enable), .reset_n(tx_reset_n));
  linkctl_reset_sync u_rx_reset (.clk(rx_link_clk), .async_reset_n(rx_rst_n & domain_enable), .reset_n(rx_reset_n));

  // Transmit queue
  logic tx_write, tx_message_end;
  logic [BEAT_LOG2-1:0] tx_beat;
  logic queue_ready;

  assign tx_ready = link_up && queue_ready;
  assign tx_write = tx_valid && link_live && queue_ready;
  assign tx_message_end = tx_beat == BEAT_LOG2'(FRAME_BEATS - 1);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      tx_beat <= '0;
    end else if (tx_write) begin
      tx_beat <= tx_beat + 1'b1;
    end
  end

  logic queued_valid, move_tx, move_tx_end;
  logic [WIDTH-1:0] queued_data;
  logic [CROSSING_LOG2:0] tx_crossing_free;
  logic [BEAT_LOG2-1:0] move_tx_beat;

  // A reset pin takes back the moves into the crossing, never the port's writes
  linkctl_queue #(
    .WIDTH(WIDTH), .DEPTH_LOG2(QUEUE_LOG2), .USE_SRAM(QUEUE_SRAM), .TAKE_BACK_WRITES(1'b0), .TAKE_BACK_READS(1'b1)
  ) u_tx_queue (
    .clk(core_clk), .reset_n(core_reset_n), .take_back(take_back),
    .write_valid(tx_write), .write_ready(queue_ready), .write_data(tx_data),
    .write_commit(tx_message_end), .write_rewind(1'b0),
    .read_valid(queued_valid), .read_ready(move_tx), .read_data(queued_data),
    .read_commit(move_tx_end), .read_rewind(!move_enable)
  );

  // Move whole messages into the transmit crossing
  assign move_tx = move_enable && queued_valid && tx_crossing_free != '0;
  assign move_tx_end = move_tx_beat == BEAT_LOG2'(FRAME_BEATS - 1);

  always_ff @(posedge core_clk or negedge core_link_reset_n) begin
    if (!core_link_reset_n) begin
      move_tx_beat <= '0;
    end else if (move_tx) begin
      move_tx_beat <= move_tx_beat + 1'b1;
    end
  end

  logic [CROSSING_LOG2:0] tx_frame_count;
  logic [WIDTH-1:0] tx_frame_data;
  logic tx_frame_pop;

  linkctl_async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(CROSSING_LOG2)) u_tx_crossing (
    .write_clk(core_clk), .write_reset_n(core_link_reset_n),
    .write_valid(move_tx), .write_data(queued_data), .write_commit(move_tx && move_tx_end),
    .write_rewind(1'b0), .write_free(tx_crossing_free),
    .read_clk(tx_clk), .read_reset_n(tx_reset_n),
    .read_pop(tx_frame_pop), .read_data(tx_frame_data), .read_count(tx_frame_count)
  );

  // Transmit side
  logic [EVENT_LOG2:0] event_count, event_free;
  logic [EVENT_WIDTH-1:0] event_read_data, event_write_data;
  logic event_pop, event_write, quiet;

  linkctl_transmit #(
    .LANES(LANES), .FRAME_BEATS(FRAME_BEATS), .SEQ_BITS(SEQ_BITS), .WINDOW_LOG2(WINDOW_LOG2),
    .FIFO_LOG2(CROSSING_LOG2), .EVENT_LOG2(EVENT_LOG2), .QUIET_CYCLES(QUIET_CYCLES), .RESTART_CYCLES(RESTART_CYCLES),
    .RETRY_CYCLES(RETRY_CYCLES), .ACK_DELAY_CYCLES(ACK_DELAY_CYCLES)
  ) u_transmit (
    .clk(tx_clk), .reset_n(tx_reset_n),
    .frame_count(tx_frame_count), .frame_data(tx_frame_data), .frame_pop(tx_frame_pop),
    .event_count(event_count), .event_data(event_read_data), .event_pop(event_pop),
    .quiet(quiet), .active(link_active),
    .lane_data(lane_tx_data), .lane_control(lane_tx_control)
  );

  // Receive side, fed back from the transmit lanes in loopback mode
  logic [WIDTH-1:0] receive_data;
  logic [LANES-1:0] receive_control;
  assign receive_data = loopback ? lane_tx_data : lane_rx_data;
  assign receive_control = loopback ? lane_tx_control : lane_rx_control;

  logic [CROSSING_LOG2:0] rx_crossing_free;
  logic rx_frame_write, rx_frame_commit, rx_frame_rewind;
  logic [WIDTH-1:0] rx_frame_data;

  linkctl_receive #(
    .LANES(LANES), .FRAME_BEATS(FRAME_BEATS), .SEQ_BITS(SEQ_BITS), .WINDOW_LOG2(WINDOW_LOG2),
    .FIFO_LOG2(CROSSING_LOG2), .EVENT_LOG2(EVENT_LOG2)
  ) u_receive (
    .clk(rx_link_clk), .reset_n(rx_reset_n),
    .lane_data(receive_data), .lane_control(receive_control), .quiet(quiet),
    .frame_free(rx_crossing_free), .frame_write(rx_frame_write), .frame_data(rx_frame_data),
    .frame_commit(rx_frame_commit), .frame_rewind(rx_frame_rewind),
    .event_free(event_free), .event_write(event_write), .event_data(event_write_data)
  );

  linkctl_async_fifo #(.WIDTH(EVENT_WIDTH), .DEPTH_LOG2(EVENT_LOG2)) u_event_crossing (
    .write_clk(rx_link_clk), .write_reset_n(rx_reset_n),
    .write_valid(event_write), .write_data(event_write_data), .write_commit(1'b1),
    .write_rewind(1'b0), .write_free(event_free),
    .read_clk(tx_clk), .read_reset_n(tx_reset_n),
    .read_pop(event_pop), .read_data(event_read_data), .read_count(event_count)
  );

  logic [CROSSING_LOG2:0] rx_frame_count;
  logic [WIDTH-1:0] received_data;
  logic move_rx, move_rx_end, rx_queue_ready;
  logic [BEAT_LOG2-1:0] move_rx_beat;

  linkctl_async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(CROSSING_LOG2)) u_rx_crossing (
    .write_clk(rx_link_clk), .write_reset_n(rx_reset_n),
    .write_valid(rx_frame_write), .write_data(rx_frame_data), .write_commit(rx_frame_commit),
    .write_rewind(rx_frame_rewind), .write_free(rx_crossing_free),
    .read_clk(core_clk), .read_reset_n(core_link_reset_n),
    .read_pop(move_rx), .read_data(received_data), .read_count(rx_frame_count)
  );

  // Move received messages into the receive queue
  assign move_rx = move_enable && rx_frame_count != '0 && rx_queue_ready;
  assign move_rx_end = move_rx_beat == BEAT_LOG2'(FRAME_BEATS - 1);

  always_ff @(posedge core_clk or negedge core_link_reset_n) begin
    if (!core_link_reset_n) begin
      move_rx_beat <= '0;
    end else if (move_rx) begin
      move_rx_beat <= move_rx_beat + 1'b1;
    end
  end

  logic received_valid;

  // A reset pin takes back the moves from the crossing, never the port's reads
  linkctl_queue #(
    .WIDTH(WIDTH), .DEPTH_LOG2(QUEUE_LOG2), .USE_SRAM(QUEUE_SRAM), .TAKE_BACK_WRITES(1'b1), .TAKE_BACK_READS(1'b0)
  ) u_rx_queue (
    .clk(core_clk), .reset_n(core_reset_n), .take_back(take_back),
    .write_valid(move_rx), .write_ready(rx_queue_ready), .write_data(received_data),
    .write_commit(move_rx_end), .write_rewind(!move_enable),
    .read_valid(received_valid), .read_ready(rx_ready && link_live), .read_data(rx_data),
    .read_commit(1'b1), .read_rewind(1'b0)
  );

  assign rx_valid = received_valid && link_up;

endmodule
