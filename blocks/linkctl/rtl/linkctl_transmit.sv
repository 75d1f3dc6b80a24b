// Link controller transmit side

module linkctl_transmit
  import linkctl_pkg::*;
#(
  parameter int LANES = 4,
  parameter int FRAME_BEATS = 4,
  parameter int SEQ_BITS = 8,
  parameter int WINDOW_LOG2 = 6,
  parameter int FIFO_LOG2 = 3,
  parameter int EVENT_LOG2 = 2,
  parameter int QUIET_CYCLES = 256,
  parameter int RESTART_CYCLES = 64,
  parameter int RETRY_CYCLES = 1024,
  parameter int ACK_DELAY_CYCLES = 16
) (
  input  logic                      clk,
  input  logic                      reset_n,

  // Frames from the core, read side of the crossing FIFO
  input  logic [FIFO_LOG2:0]        frame_count,
  input  logic [32*LANES-1:0]       frame_data,
  output logic                      frame_pop,

  // Events from the receive checker
  input  logic [EVENT_LOG2:0]       event_count,
  input  logic [2+SEQ_BITS:0]       event_data,
  output logic                      event_pop,

  output logic                      quiet,
  output logic                      active,

  output logic [32*LANES-1:0]       lane_data,
  output logic [LANES-1:0]          lane_control
);

  localparam int WIDTH = 32 * LANES;
  localparam int BEAT_LOG2 = $clog2(FRAME_BEATS);
  localparam int WINDOW = 1 << WINDOW_LOG2;
  localparam int TIMER_BITS = $clog2(QUIET_CYCLES + RESTART_CYCLES + RETRY_CYCLES + 1);

  typedef enum logic [1:0] {QUIET_MODE, RESTART_MODE, ACTIVE_MODE} mode_t;
  typedef enum logic [1:0] {FRAME_NONE, FRAME_NEW, FRAME_REPLAY, FRAME_CONTROL} frame_t;

  mode_t mode;
  logic  heard;
  logic [SEQ_BITS-1:0] unacked, next_new, next_send;
  logic [TIMER_BITS-1:0] timer;
  logic  init_due, up_due, nak_due, ack_due;
  logic [SEQ_BITS-1:0] nak_value, ack_value;
  logic [$clog2(ACK_DELAY_CYCLES+1)-1:0] ack_timer;

  frame_t frame;
  logic [BEAT_LOG2-1:0] beat;
  logic  at_crc;
  logic [SEQ_BITS-1:0] frame_seq;
  logic [31:0] crc [LANES];

  // Register the mode flags before they cross
  // Both go to synchronizers in other clock domains, so they must come straight from flip-flops. A decode of the
  // two-bit mode could glitch while mode changes.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      quiet <= 1'b1;
      active <= 1'b0;
    end else begin
      quiet <= mode == QUIET_MODE;
      active <= mode == ACTIVE_MODE;
    end
  end

  // Decode the next event
  logic [2:0] event_kind;
  logic [SEQ_BITS-1:0] event_seq;
  assign event_kind = event_data[2+SEQ_BITS:SEQ_BITS];
  assign event_seq = event_data[SEQ_BITS-1:0];
  assign event_pop = event_count != '0;

  // Choose the next frame at a frame boundary
  logic [SEQ_BITS-1:0] in_flight, resend;
  logic start_control, start_replay, start_new;
  logic [3:0] control_type;
  logic [SEQ_BITS-1:0] control_seq;

  assign in_flight = next_new - unacked;
  assign resend = next_send - unacked;

  always_comb begin
    control_type = TYPE_IDLE;
    control_seq = '0;
    if (mode == RESTART_MODE && init_due) begin
      control_type = heard ? TYPE_INIT_ACK : TYPE_INIT;
    end else if (mode == ACTIVE_MODE && up_due) begin
      control_type = TYPE_UP;
    end else if (mode == ACTIVE_MODE && nak_due) begin
      control_type = TYPE_NAK;
      control_seq = nak_value;
    end else if (mode == ACTIVE_MODE && ack_due && ack_timer == ACK_DELAY_CYCLES[$bits(ack_timer)-1:0]) begin
      control_type = TYPE_ACK;
      control_seq = ack_value;
    end
  end

  assign start_control = frame == FRAME_NONE && control_type != TYPE_IDLE;
  assign start_replay = frame == FRAME_NONE && !start_control && mode == ACTIVE_MODE &&
                        resend != in_flight;
  assign start_new = frame == FRAME_NONE && !start_control && mode == ACTIVE_MODE &&
                     resend == in_flight && in_flight < WINDOW[SEQ_BITS-1:0] &&
                     frame_count >= FRAME_BEATS[FIFO_LOG2:0];

  // Replay buffer
  logic [SEQ_BITS-1:0] slot_seq;
  logic [BEAT_LOG2-1:0] ram_beat;
  logic ram_write, ram_read;
  logic [WIDTH-1:0] ram_out;
  logic [7:0] ram_address;

  assign slot_seq = start_replay ? next_send : frame_seq;
  assign ram_beat = start_replay ? '0 : beat + BEAT_LOG2'(frame == FRAME_REPLAY);
  assign ram_write = frame == FRAME_NEW && !at_crc;
  assign ram_read = start_replay || (frame == FRAME_REPLAY && !at_crc && beat != BEAT_LOG2'(FRAME_BEATS - 1));
  assign ram_address = 8'({slot_seq[WINDOW_LOG2-1:0], ram_beat});
  assign frame_pop = ram_write;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_replay
    fakeram7_256x32 u_ram (
      .clk(clk),
      .ce_in(ram_write || ram_read),
      .we_in(ram_write),
      .addr_in(ram_address),
      .wd_in(frame_data[32*lane +: 32]),
      .rd_out(ram_out[32*lane +: 32])
    );
  end

  // Lane words and CRC
  logic [WIDTH-1:0] payload;
  logic [31:0] header;
  assign payload = frame == FRAME_NEW ? frame_data : ram_out;
  assign header = header_word(start_control ? control_type : TYPE_DATA,
                              8'(start_control ? control_seq : start_new ? next_new : next_send));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lane_data <= '0;
      lane_control <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        crc[lane] <= CRC_INITIAL;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (frame == FRAME_NONE) begin
          lane_control[lane] <= 1'b1;
          if (mode == QUIET_MODE) begin
            lane_data[32*lane +: 32] <= STOP_WORD;
          end else if (start_control || start_replay || start_new) begin
            lane_data[32*lane +: 32] <= header;
          end else begin
            lane_data[32*lane +: 32] <= IDLE_WORD;
          end
          crc[lane] <= crc_word(CRC_INITIAL, header);
        end else if (at_crc) begin
          lane_control[lane] <= 1'b0;
          lane_data[32*lane +: 32] <= ~crc[lane];
        end else begin
          lane_control[lane] <= 1'b0;
          lane_data[32*lane +: 32] <= payload[32*lane +: 32];
          crc[lane] <= crc_word(crc[lane], payload[32*lane +: 32]);
        end
      end
    end
  end

  // Frame sequencing
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame <= FRAME_NONE;
      beat <= '0;
      at_crc <= 1'b0;
      frame_seq <= '0;
    end else if (frame == FRAME_NONE) begin
      beat <= '0;
      frame_seq <= start_new ? next_new : next_send;
      if (start_control) begin
        frame <= FRAME_CONTROL;
        at_crc <= 1'b1;
      end else if (start_replay) begin
        frame <= FRAME_REPLAY;
      end else if (start_new) begin
        frame <= FRAME_NEW;
      end
    end else if (at_crc) begin
      frame <= FRAME_NONE;
      at_crc <= 1'b0;
    end else begin
      beat <= beat + 1'b1;
      if (beat == BEAT_LOG2'(FRAME_BEATS - 1)) begin
        at_crc <= 1'b1;
      end
    end
  end

  // Window, timers and restart handshake
  logic [SEQ_BITS-1:0] distance;
  logic acknowledge_ok;
  assign distance = event_seq - unacked;
  assign acknowledge_ok = distance <= in_flight;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      mode <= QUIET_MODE;
      heard <= 1'b0;
      unacked <= '0;
      next_new <= '0;
      next_send <= '0;
      timer <= '0;
      init_due <= 1'b0;
      up_due <= 1'b0;
      nak_due <= 1'b0;
      ack_due <= 1'b0;
      nak_value <= '0;
      ack_value <= '0;
      ack_timer <= '0;
    end else begin
      // Account for a frame that starts now
      if (start_new) begin
        next_new <= next_new + 1'b1;
        next_send <= next_send + 1'b1;
      end else if (start_replay) begin
        next_send <= next_send + 1'b1;
      end
      if (start_control) begin
        case (control_type)
          TYPE_INIT, TYPE_INIT_ACK: init_due <= 1'b0;
          TYPE_UP: up_due <= 1'b0;
          TYPE_NAK: nak_due <= 1'b0;
          default: ack_due <= 1'b0;
        endcase
      end
      if (ack_due && ack_timer != ACK_DELAY_CYCLES[$bits(ack_timer)-1:0]) begin
        ack_timer <= ack_timer + 1'b1;
      end

      // Time the quiet period, the restart frames and the replays
      timer <= timer + 1'b1;
      case (mode)
        QUIET_MODE: begin
          if (timer == TIMER_BITS'(QUIET_CYCLES - 1)) begin
            mode <= RESTART_MODE;
            heard <= 1'b0;
            init_due <= 1'b1;
            timer <= '0;
          end
        end
        RESTART_MODE: begin
          if (timer == TIMER_BITS'(RESTART_CYCLES - 1)) begin
            init_due <= 1'b1;
            timer <= '0;
          end
        end
        default: begin
          if (in_flight == '0) begin
            timer <= '0;
          end else if (timer == TIMER_BITS'(RETRY_CYCLES - 1)) begin
            next_send <= unacked;
            timer <= '0;
          end
        end
      endcase

      // Apply one event from the receive checker
      if (event_pop && mode != QUIET_MODE) begin
        case (event_kind)
          EVENT_ACK, EVENT_NAK: begin
            if (mode == ACTIVE_MODE && acknowledge_ok) begin
              unacked <= event_seq;
              if (event_kind == EVENT_NAK || (next_send + SEQ_BITS'(start_replay) - unacked) < distance) begin
                next_send <= event_seq;
              end
              if (distance != '0 || event_kind == EVENT_NAK) begin
                timer <= '0;
              end
            end
          end
          EVENT_STOP, EVENT_INIT: begin
            mode <= RESTART_MODE;
            heard <= event_kind == EVENT_INIT;
            unacked <= '0;
            next_new <= '0;
            next_send <= '0;
            init_due <= 1'b1;
            up_due <= 1'b0;
            nak_due <= 1'b0;
            ack_due <= 1'b0;
            timer <= '0;
          end
          EVENT_INIT_ACK: begin
            if (mode == RESTART_MODE) begin
              mode <= ACTIVE_MODE;
              timer <= '0;
            end
            up_due <= 1'b1;
          end
          EVENT_UP: begin
            if (mode == RESTART_MODE && heard) begin
              mode <= ACTIVE_MODE;
              timer <= '0;
            end
          end
          EVENT_SEND_ACK: begin
            if (mode == ACTIVE_MODE) begin
              ack_value <= event_seq;
              ack_due <= 1'b1;
              if (!ack_due || (start_control && control_type == TYPE_ACK)) begin
                ack_timer <= '0;
              end
            end
          end
          default: begin
            if (mode == ACTIVE_MODE) begin
              nak_due <= 1'b1;
              nak_value <= event_seq;
              ack_due <= 1'b0;
            end
          end
        endcase
      end
    end
  end

endmodule
