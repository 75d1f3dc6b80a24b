// Link controller receive checker

module linkctl_receive
  import linkctl_pkg::*;
#(
  parameter int LANES = 4,
  parameter int FRAME_BEATS = 4,
  parameter int SEQ_BITS = 8,
  parameter int WINDOW_LOG2 = 6,
  parameter int FIFO_LOG2 = 3,
  parameter int EVENT_LOG2 = 2
) (
  input  logic                 clk,
  input  logic                 reset_n,

  input  logic [32*LANES-1:0]  lane_data,
  input  logic [LANES-1:0]     lane_control,
  input  logic                 quiet,

  // Frames to the core, write side of the crossing FIFO
  input  logic [FIFO_LOG2:0]   frame_free,
  output logic                 frame_write,
  output logic [32*LANES-1:0]  frame_data,
  output logic                 frame_commit,
  output logic                 frame_rewind,

  // Events to the transmit side
  input  logic [EVENT_LOG2:0]  event_free,
  output logic                 event_write,
  output logic [2+SEQ_BITS:0]  event_data
);

  localparam int WIDTH = 32 * LANES;
  localparam int BEAT_LOG2 = $clog2(FRAME_BEATS);

  // Register the lanes
  logic [WIDTH-1:0] data_q;
  logic [LANES-1:0] control_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      data_q <= '0;
      control_q <= '0;
    end else begin
      data_q <= lane_data;
      control_q <= lane_control;
    end
  end

  // Classify the beat
  logic [31:0] word;
  logic [3:0] word_type;
  logic control_beat, lanes_agree, is_stop, is_header, damaged_control;

  assign word = data_q[31:0];
  assign word_type = word[31:28];
  assign control_beat = control_q[0];

  always_comb begin
    lanes_agree = control_q == {LANES{control_q[0]}};
    for (int lane = 1; lane < LANES; lane++) begin
      if (control_beat && data_q[32*lane +: 32] != word) begin
        lanes_agree = 1'b0;
      end
    end
  end

  assign is_stop = control_beat && lanes_agree && word == STOP_WORD;
  assign damaged_control = control_q != '0 && !lanes_agree;
  assign is_header = control_beat && lanes_agree && word[27:8] == '0 &&
                     (word_type == TYPE_DATA || word_type == TYPE_ACK || word_type == TYPE_NAK ||
                      word_type == TYPE_INIT || word_type == TYPE_INIT_ACK || word_type == TYPE_UP);

  // Frame state
  logic in_frame, at_crc, accepting, intact;
  logic [BEAT_LOG2-1:0] beat;
  logic [3:0] frame_type;
  logic [SEQ_BITS-1:0] frame_seq;
  logic [31:0] crc [LANES];
  logic synced, nak_sent, held, stop_pending, last_stop;
  logic [SEQ_BITS-1:0] expected;

  logic quiet_sync;
  linkctl_sync #(.RESET_VALUE(1'b1)) u_quiet_sync (
    .clk(clk), .reset_n(reset_n), .async_in(quiet), .sync_out(quiet_sync)
  );

  // Check the CRC beat
  logic crc_match, frame_end, frame_good, frame_abort;
  always_comb begin
    crc_match = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (data_q[32*lane +: 32] != ~crc[lane]) begin
        crc_match = 1'b0;
      end
    end
  end

  assign frame_end = in_frame && at_crc && !control_q[0];
  assign frame_good = frame_end && crc_match && intact && control_q == '0;
  assign frame_abort = in_frame && (control_beat || (at_crc && !frame_good));

  // Treat a control beat whose lanes disagree outside a frame as a damaged frame
  // It is the damaged header of a frame that would otherwise go unseen and draw no NAK.
  logic damaged_start;
  assign damaged_start = !in_frame && damaged_control;

  // Take the expected frame only if the FIFO has room for all of it, and hold it back otherwise
  // The room seen here can only grow until the receiver writes again, so a frame taken never overflows.
  logic [SEQ_BITS-1:0] behind;
  logic room, in_order, accept_start, refuse_start;
  assign behind = expected - frame_seq;
  assign room = frame_free >= (FIFO_LOG2 + 1)'(FRAME_BEATS);
  assign in_order = is_header && word_type == TYPE_DATA && synced && word[SEQ_BITS-1:0] == expected;
  assign accept_start = in_order && room;
  assign refuse_start = in_order && !room;

  // Store the payload
  assign frame_write = accepting && in_frame && !at_crc && !control_beat;
  assign frame_data = data_q;
  assign frame_commit = frame_good && accepting;
  assign frame_rewind = frame_abort && accepting;

  // Decide the event of a finished frame
  logic frame_event;
  logic [2:0] frame_event_kind;
  logic [SEQ_BITS-1:0] frame_event_seq;

  always_comb begin
    frame_event = 1'b0;
    frame_event_kind = EVENT_SEND_NAK;
    frame_event_seq = expected;
    if (frame_good) begin
      case (frame_type)
        TYPE_DATA: begin
          if (synced && accepting) begin
            frame_event = 1'b1;
            frame_event_kind = EVENT_SEND_ACK;
            frame_event_seq = expected + 1'b1;
          end else if (synced && frame_seq != expected && behind <= (1 << WINDOW_LOG2)) begin
            frame_event = 1'b1;
            frame_event_kind = EVENT_SEND_ACK;
          end else if (synced && frame_seq != expected && !nak_sent && !held) begin
            frame_event = 1'b1;
          end
        end
        TYPE_ACK: begin
          frame_event = 1'b1;
          frame_event_kind = EVENT_ACK;
          frame_event_seq = frame_seq;
        end
        TYPE_NAK: begin
          frame_event = 1'b1;
          frame_event_kind = EVENT_NAK;
          frame_event_seq = frame_seq;
        end
        TYPE_INIT: begin
          frame_event = !quiet_sync;
          frame_event_kind = EVENT_INIT;
        end
        TYPE_INIT_ACK: begin
          frame_event = !quiet_sync;
          frame_event_kind = EVENT_INIT_ACK;
        end
        default: begin
          frame_event = 1'b1;
          frame_event_kind = EVENT_UP;
        end
      endcase
    end else if ((frame_abort || damaged_start) && synced && !nak_sent && !held) begin
      frame_event = 1'b1;
    end
  end

  // Ask again for a held frame once the FIFO has room, with a NAK of the expected number
  logic resume, resume_write;
  assign resume = held && room && !stop_pending;
  assign resume_write = event_write && !frame_event && !stop_pending;

  // Queue events, dropping them when the FIFO is full as a lossy link would
  // A resume waits for a free place instead, because nothing else would ask for the held frame before the retry
  // timer runs out.
  assign event_write = event_free != '0 && (frame_event || stop_pending || resume);
  assign event_data = frame_event ? {frame_event_kind, frame_event_seq} :
                      stop_pending ? {EVENT_STOP, SEQ_BITS'(0)} : {EVENT_SEND_NAK, expected};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_frame <= 1'b0;
      at_crc <= 1'b0;
      accepting <= 1'b0;
      intact <= 1'b0;
      beat <= '0;
      frame_type <= TYPE_IDLE;
      frame_seq <= '0;
      synced <= 1'b0;
      nak_sent <= 1'b0;
      held <= 1'b0;
      stop_pending <= 1'b0;
      last_stop <= 1'b0;
      expected <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        crc[lane] <= CRC_INITIAL;
      end
    end else begin
      // Track the frame
      if (is_header) begin
        in_frame <= 1'b1;
        at_crc <= word_type != TYPE_DATA;
        accepting <= accept_start;
        intact <= 1'b1;
        beat <= '0;
        frame_type <= word_type;
        frame_seq <= word[SEQ_BITS-1:0];
      end else if (control_beat || frame_end) begin
        in_frame <= 1'b0;
        at_crc <= 1'b0;
        accepting <= 1'b0;
      end else if (in_frame) begin
        if (control_q != '0) begin
          intact <= 1'b0;
        end
        beat <= beat + 1'b1;
        if (beat == BEAT_LOG2'(FRAME_BEATS - 1)) begin
          at_crc <= 1'b1;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        crc[lane] <= crc_word(is_header ? CRC_INITIAL : crc[lane], data_q[32*lane +: 32]);
      end

      // Sequence state
      if (frame_good && frame_type == TYPE_DATA && synced && accepting) begin
        expected <= expected + 1'b1;
        nak_sent <= 1'b0;
      end else if ((frame_event && frame_event_kind == EVENT_SEND_NAK) || resume_write) begin
        nak_sent <= 1'b1;
      end
      if (accept_start || resume_write) begin
        held <= 1'b0;
      end else if (refuse_start) begin
        held <= 1'b1;
      end
      if (frame_good && (frame_type == TYPE_INIT || frame_type == TYPE_INIT_ACK) && !quiet_sync) begin
        synced <= 1'b1;
        expected <= '0;
        nak_sent <= 1'b0;
        held <= 1'b0;
      end
      if (is_stop) begin
        synced <= 1'b0;
        held <= 1'b0;
      end

      // Report a STOP once for each run of STOP words
      last_stop <= is_stop;
      if (is_stop && !last_stop) begin
        stop_pending <= 1'b1;
      end else if (event_write && !frame_event) begin
        stop_pending <= 1'b0;
      end
    end
  end

endmodule
