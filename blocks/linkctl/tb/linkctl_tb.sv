// Link controller smoke testbench

module linkctl_tb;

`ifdef LINKCTL_CI
  localparam int LANES = 1;
  localparam int FRAME_BEATS = 2;
`else
  localparam int LANES = 4;
  localparam int FRAME_BEATS = 4;
`endif
  localparam int WIDTH = 32 * LANES;
  localparam int WIRE_DELAY = 3;

  // Plusargs
  string test;
  real core_ns, tx_ns, rx_ns;
  real view_ns;
  int messages_wanted;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "loopback";
    if (!$value$plusargs("period_ns=%f", core_ns)) core_ns = 1.0;
    if (!$value$plusargs("tx_ns=%f", tx_ns)) tx_ns = 1.0;
    if (!$value$plusargs("rx_ns=%f", rx_ns)) rx_ns = tx_ns;
    view_ns = 0.0;
    if (test.substr(0, 9) == "reset_view" && !$value$plusargs("view_ns=%f", view_ns)) view_ns = 0.3;
    if (!$value$plusargs("messages=%d", messages_wanted)) begin
      messages_wanted = test == "errors" ? 320 : test == "flow_control" ? 600 :
                        test.substr(0, 10) == "reset_ports" ? 400 : test.substr(0, 11) == "partial_move" ? 1000 :
                        test.substr(0, 9) == "reset_view" ? 500 : 200;
    end
  end

  // Clocks: the receive clock has the transmit clock's rate, as a recovered clock would
  logic core_clk = 1'b0, tx_clk = 1'b0, rx_clk = 1'b0;
  initial begin
    #0.1;
    forever #(core_ns / 2.0) core_clk = ~core_clk;
  end
  initial begin
    #0.2;
    forever #(tx_ns / 2.0) tx_clk = ~tx_clk;
  end
  initial begin
    #(0.2 + 0.4 * tx_ns);
    forever #(rx_ns / 2.0) rx_clk = ~rx_clk;
  end

  // Design
  logic core_rst_n = 1'b0, tx_rst_n = 1'b0, rx_rst_n = 1'b0, loopback = 1'b0;
  logic tx_valid = 1'b0, rx_ready = 1'b0;
  logic [WIDTH-1:0] tx_data = '0;
  logic tx_ready, rx_valid, link_up;
  logic [WIDTH-1:0] rx_data, lane_tx_data;
  logic [WIDTH-1:0] lane_rx_data = '0;
  logic [LANES-1:0] lane_tx_control;
  logic [LANES-1:0] lane_rx_control = '0;

`ifdef LINKCTL_CI
  linkctl_ci dut (
`else
  linkctl dut (
`endif
    .core_clk, .core_rst_n, .tx_clk, .tx_rst_n, .rx_clk, .rx_rst_n, .loopback,
    .tx_valid, .tx_ready, .tx_data, .rx_valid, .rx_ready, .rx_data, .link_up,
    .lane_tx_data, .lane_tx_control, .lane_rx_data, .lane_rx_control
  );

  // Probes of the transmit queue's read side, for the partial-move runs only: the move enable and the word at the
  // head of the queue. signoff's bench must not reach inside the design, so its builds leave them out.
`ifdef LINKCTL_PROBES
`ifdef LINKCTL_CI
  `define LINKCTL_CORE dut.u_linkctl
`else
  `define LINKCTL_CORE dut
`endif
  wire probe_move = `LINKCTL_CORE.move_tx;
  wire [31:0] probe_head = `LINKCTL_CORE.queued_data[31:0];
`endif

  // Core side's view of the ports
  // With view_ns above zero the core side acts on tx_ready, rx_valid and rx_data as they were view_ns before each
  // core edge, as logic behind an output delay of that size would. Every other run sees them at the edge.
  logic seen_tx_ready = 1'b0, seen_rx_valid = 1'b0;
  logic [WIDTH-1:0] seen_rx_data = '0;

  always @(posedge core_clk) begin
    if (view_ns > 0.0) begin
      #(core_ns - view_ns);
      seen_tx_ready = tx_ready;
      seen_rx_valid = rx_valid;
      seen_rx_data = rx_data;
    end
  end

  // Failure reporting
  int errors = 0;
  task automatic fail(input string message);
    $display("[%0t] ERROR: %s", $time, message);
    errors++;
  endtask

  // Message words: every lane word names its message, beat and lane
  function automatic logic [WIDTH-1:0] message_word(input int id, input int beat);
    logic [WIDTH-1:0] word;
    for (int lane = 0; lane < LANES; lane++) begin
      word[32*lane +: 32] = {16'(id), 4'(beat), 4'(lane), 8'(id * 7 + beat * 3 + lane)};
    end
    return word;
  endfunction

  // Transmit traffic
  int next_id = 0;          // message being written
  int next_beat = 0;
  int accepted = 0;         // messages fully accepted
  int loss_limit = 0;       // messages below this id may be lost by a restart
  string loss_reason = "without a restart";
  string required [int];    // messages that must be delivered whatever restarts, with the reason
  int write_limit = 1 << 30;
  bit traffic_on = 1'b0;
  bit stalls = 1'b1;
  bit rx_hold = 1'b0;       // keep rx_ready low

  always @(posedge core_clk) begin
    logic ready;
    ready = view_ns > 0.0 ? seen_tx_ready : tx_ready;
    if (tx_valid && ready) begin
      if (next_beat == FRAME_BEATS - 1) begin
        next_beat = 0;
        next_id++;
        accepted = next_id;
      end else begin
        next_beat++;
      end
    end
    if (traffic_on && next_id < messages_wanted && next_id < write_limit && (!stalls || $urandom_range(7) != 0)) begin
      tx_valid <= 1'b1;
      tx_data <= message_word(next_id, next_beat);
    end else if (!(tx_valid && !ready)) begin
      tx_valid <= 1'b0;
    end
    rx_ready <= !rx_hold && (!stalls || $urandom_range(5) != 0);
  end

  // Receive checks
  int received_id = -1;     // last complete message
  int beat_seen = 0;
  int message_id = 0;

  always @(posedge core_clk) begin
    logic valid;
    logic [WIDTH-1:0] data;
    valid = view_ns > 0.0 ? seen_rx_valid : rx_valid;
    data = view_ns > 0.0 ? seen_rx_data : rx_data;
    if (valid && rx_ready) begin
      logic [31:0] lane0;
      lane0 = data[31:0];
      if (beat_seen == 0) begin
        message_id = int'(lane0[31:16]);
        if (message_id <= received_id) begin
          fail($sformatf("message %0d delivered after message %0d", message_id, received_id));
        end
        if (message_id >= accepted + 1) begin
          fail($sformatf("message %0d delivered but never accepted", message_id));
        end
        for (int skipped = received_id + 1; skipped < message_id; skipped++) begin
          if (required.exists(skipped)) begin
            fail($sformatf("message %0d lost: %s", skipped, required[skipped]));
            required.delete(skipped);
            break;
          end
          if (skipped >= loss_limit) begin
            fail($sformatf("message %0d lost %s", skipped, loss_reason));
            break;
          end
        end
      end
      if (data !== message_word(message_id, beat_seen)) begin
        fail($sformatf("message %0d beat %0d: got %h (message %0d beat %0d)", message_id, beat_seen, data,
                       lane0[31:16], lane0[15:12]));
      end
      if (beat_seen == FRAME_BEATS - 1) begin
        beat_seen = 0;
        received_id = message_id;
        if (required.exists(received_id)) begin
          $display("[%0t] %s: message %0d delivered (%s)", $time, test, received_id, required[received_id]);
          required.delete(received_id);
        end
        if (received_id % 50 == 0) begin
          $display("[%0t] %s: delivered message %0d", $time, test, received_id);
        end
      end else begin
        beat_seen++;
      end
    end
  end

  // Port rules: nothing is offered or taken while the link is down
  always @(posedge core_clk) begin
    if (!link_up && tx_ready) fail("tx_ready high while the link is down");
    if (!link_up && rx_valid) fail("rx_valid high while the link is down");
    if (!core_rst_n && link_up) fail("link_up high during the core reset");
  end

  // Time of the last edge of each clock
  realtime core_edge_time = 0.0, tx_edge_time = 0.0;
  always @(posedge core_clk) core_edge_time = $realtime;
  always @(posedge tx_clk) tx_edge_time = $realtime;

  // Check that no frame starts on the transmit lanes while a reset pin is low
  // The lanes are sampled 10 ps after each transmit edge, because a reset that follows at the next core edge would
  // clear them again before the falling edge.
  bit lane_watch = 1'b0;
  realtime lane_watch_from;
  string lane_watch_pin;
  string frame_names [7] = '{"idle", "DATA", "ACK", "NAK", "INIT", "INIT_ACK", "UP"};

  always @(posedge tx_clk) begin
    #0.01;
    if (lane_watch && tx_edge_time > lane_watch_from && lane_tx_control[0] &&
        lane_tx_data[31:28] >= 4'h1 && lane_tx_data[31:28] <= 4'h6) begin
      fail($sformatf("%s frame %0d started on lane_tx_data %.3f ns after %s fell", frame_names[lane_tx_data[31:28]],
                     lane_tx_data[7:0], tx_edge_time - lane_watch_from, lane_watch_pin));
      lane_watch = 1'b0;
    end
  end

  // Lane wire for functional mode, with error injection
  // The last three kinds damage one lane of a header: the last lane's word (bit 1 of its sequence number), the last
  // lane's control flag or the first lane's control flag.
  typedef enum {INJECT_NONE, INJECT_PAYLOAD, INJECT_HEADER, INJECT_DROP, INJECT_ACK, INJECT_FLAG,
                INJECT_LANE_WORD, INJECT_LANE_FLAG, INJECT_FIRST_FLAG} inject_t;
  logic [WIDTH-1:0] wire_data [WIRE_DELAY];
  logic [LANES-1:0] wire_control [WIRE_DELAY];
  int data_headers = 0;     // DATA frames seen on the transmit lanes, replays included
  int ack_headers = 0;
  int nak_headers = 0;
  int injected = 0;
  int frame_beat = -1;      // beat within the frame on the wire, -1 between frames
  int frame_length = 0;
  inject_t frame_inject = INJECT_NONE;
  inject_t plan [int];      // DATA or ACK header count to the error put on that frame
  int damaged [int];        // sequence numbers of damaged DATA frames not yet sent again
  int stop_beats = 0;
  bit ack_blackout = 1'b0;  // damage every ACK and NAK
  bit damage_nak = 1'b0;    // damage the next NAK
  bit restarting = 1'b0;    // a restart frame was sent and no DATA frame since
  int tx_cycle = 0;
  int inject_cycle = 0;     // transmit cycle and sequence number of the last damaged frame
  int inject_seq = 0;
  int nak_cycles [$];       // transmit cycle and sequence number of every NAK sent
  int nak_numbers [$];

  always @(posedge tx_clk) begin
    logic [WIDTH-1:0] word;
    logic [LANES-1:0] control;
    tx_cycle++;
    word = lane_tx_data;
    control = lane_tx_control;

    // Follow the frames on the lane
    if (control[0] && word[31:28] >= 4'h1 && word[31:28] <= 4'h6) begin
      frame_beat = 0;
      frame_length = word[31:28] == 4'h1 ? FRAME_BEATS + 2 : 2;
      frame_inject = INJECT_NONE;
      if (word[31:28] == 4'h4 || word[31:28] == 4'h5) restarting = 1'b1;
      if (word[31:28] == 4'h1) begin
        data_headers++;
        restarting = 1'b0;
        if (damaged.exists(int'(word[7:0]))) begin
          damaged.delete(int'(word[7:0]));
        end
        if (plan.exists(data_headers)) begin
          frame_inject = plan[data_headers];
          damaged[int'(word[7:0])] = data_headers;
        end
      end else if (word[31:28] == 4'h2) begin
        ack_headers++;
        if (plan.exists(-ack_headers)) frame_inject = plan[-ack_headers];
      end else if (word[31:28] == 4'h3) begin
        nak_headers++;
        nak_cycles.push_back(tx_cycle);
        nak_numbers.push_back(int'(word[7:0]));
        // Check that a restart leaves nothing held: the receiver has had no DATA frame to answer with a NAK
        if (restarting) fail($sformatf("NAK %0d sent after a restart, before any DATA frame", word[7:0]));
      end
      if (ack_blackout && (word[31:28] == 4'h2 || word[31:28] == 4'h3)) frame_inject = INJECT_ACK;
      if (damage_nak && word[31:28] == 4'h3) begin
        frame_inject = INJECT_ACK;
        damage_nak = 1'b0;
      end
      if (frame_inject != INJECT_NONE) begin
        injected++;
        inject_cycle = tx_cycle;
        inject_seq = int'(word[7:0]);
        $display("[%0t] %s: injecting %s into frame %0d", $time, test, frame_inject.name(),
                 word[7:0]);
      end
    end else if (frame_beat >= 0) begin
      frame_beat++;
    end

    // Damage the frame as planned
    if (frame_beat >= 0) begin
      case (frame_inject)
        INJECT_PAYLOAD: if (frame_beat == 2) word[3] = !word[3];
        INJECT_HEADER:  if (frame_beat == 0) word[1] = !word[1];
        INJECT_DROP:    begin word = '0; control = '1; end
        INJECT_ACK:     if (frame_beat == 1) word[0] = !word[0];
        INJECT_FLAG:    if (frame_beat == 2) control[LANES-1] = 1'b1;
        INJECT_LANE_WORD:  if (frame_beat == 0) word[32*(LANES-1) + 1] = !word[32*(LANES-1) + 1];
        INJECT_LANE_FLAG:  if (frame_beat == 0) control[LANES-1] = 1'b0;
        INJECT_FIRST_FLAG: if (frame_beat == 0) control[0] = 1'b0;
        default: ;
      endcase
      if (frame_beat == frame_length - 1) frame_beat = -1;
    end

    // Overwrite the lanes with a STOP run, as a peer that restarts would send
    if (stop_beats > 0) begin
      word = {LANES{32'hf05a_5a0f}};
      control = '1;
      stop_beats--;
    end

    wire_data[0] <= word;
    wire_control[0] <= control;
    for (int stage = 1; stage < WIRE_DELAY; stage++) begin
      wire_data[stage] <= wire_data[stage-1];
      wire_control[stage] <= wire_control[stage-1];
    end
  end

  always @(posedge rx_clk) begin
    lane_rx_data <= wire_data[WIRE_DELAY-1];
    lane_rx_control <= wire_control[WIRE_DELAY-1];
  end

  // Sequencing helpers
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_link_up(input string what);
    int cycles = 0;
    while (!link_up) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 20000) begin
        fail($sformatf("link not up %0d core cycles after %s", cycles, what));
        finish();
      end
    end
    $display("[%0t] %s: link up after %s (%0d core cycles)", $time, test, what, cycles);
  endtask

  task automatic wait_messages(input int count);
    int cycles = 0;
    while (received_id < count - 1) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 100000) begin
        fail($sformatf("only %0d of %0d messages delivered", received_id + 1, count));
        finish();
      end
    end
  endtask

  // Mark the start of a restart: messages started so far may be lost
  task automatic note_restart(input string what);
    loss_limit = next_id + 1;
    $display("[%0t] %s: %s in mid-traffic, messages up to %0d may be lost", $time, test, what,
             loss_limit - 1);
  endtask

  // Check the first cycle after a reset ends: an offered word must not be taken
  task automatic check_first_cycle(input string what);
    @(posedge core_clk);
    if (link_up || tx_ready || rx_valid) begin
      fail($sformatf("port open in the first cycle after %s", what));
    end
  endtask

  task automatic reset_domain(input string domain, input int cycles);
    @(negedge core_clk);
    note_restart({domain, " reset"});
    case (domain)
      "core": begin
        core_rst_n = 1'b0;
        wait_core(cycles);
        // The queues are emptied: give up the message being written and the one being read
        if (next_beat != 0) begin
          next_id++;
          next_beat = 0;
        end
        accepted = next_id;
        loss_limit = next_id;
        beat_seen = 0;
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      "tx": begin
        tx_rst_n = 1'b0;
        repeat (cycles) @(posedge tx_clk);
        @(negedge tx_clk);
        tx_rst_n = 1'b1;
      end
      default: begin
        rx_rst_n = 1'b0;
        repeat (cycles) @(posedge rx_clk);
        @(negedge rx_clk);
        rx_rst_n = 1'b1;
      end
    endcase
    check_first_cycle({domain, " reset"});
  endtask

  task automatic finish();
    foreach (required[id]) fail($sformatf("message %0d never delivered: %s", id, required[id]));
    if (errors == 0 && received_id + 1 == accepted) begin
      $display("[%0t] %s: %0d messages delivered, %0d DATA frames sent, %0d ACK, %0d NAK, %0d frames damaged",
               $time, test, received_id + 1, data_headers, ack_headers, nak_headers, injected);
      $display("BENCH PASS");
    end else begin
      $display("[%0t] %s: %0d errors, %0d of %0d messages delivered", $time, test, errors,
               received_id + 1, accepted);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #500_000;
    fail("watchdog expired");
    finish();
  end

  // Hold the receive port until the receive crossing is full, and check that the held frame draws no NAK
  // Resumes already asked for may still go out in the first 1,000 cycles, and each later retry meets a full crossing.
  task automatic hold_receive(input string what, input int cycles);
    int naks_before, sent_before;
    @(negedge core_clk);
    rx_hold = 1'b1;
    sent_before = data_headers;
    $display("[%0t] %s: receive port held for %0d core cycles (%s)", $time, test, cycles, what);
    wait_core(1000);
    naks_before = nak_headers;
    wait_core(cycles - 1000);
    if (nak_headers != naks_before) begin
      fail($sformatf("%0d NAK frames sent while the receive crossing was full", nak_headers - naks_before));
    end
    if (data_headers - sent_before < 2) begin
      fail($sformatf("only %0d DATA frames sent while the receive port was held", data_headers - sent_before));
    end
    $display("[%0t] %s: %0d DATA frames sent while held, delivered up to message %0d", $time, test,
             data_headers - sent_before, received_id);
  endtask

  // Release the receive port and wait for the NAK that asks again for the held frame
  task automatic release_receive(input int limit);
    int naks_before, cycles;
    naks_before = nak_headers;
    @(negedge core_clk);
    rx_hold = 1'b0;
    cycles = 0;
    while (nak_headers == naks_before && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (nak_headers == naks_before) begin
      fail($sformatf("no NAK within %0d core cycles of releasing the receive port", limit));
    end else begin
      $display("[%0t] %s: NAK for the held frame %0d core cycles after the release", $time, test, cycles);
    end
  endtask

  // Check that the ports are closed
  task automatic check_closed(input string what);
    if (link_up || tx_ready || rx_valid) begin
      fail($sformatf("%s: link_up %b, tx_ready %b, rx_valid %b", what, link_up, tx_ready, rx_valid));
    end
  endtask

  // Drop tx_rst_n or rx_rst_n alone now, between two core edges, and check the ports at every core edge until it is
  // released on a falling edge of its own clock. The ports must hold up to the first core edge and close after it.
  task automatic pin_reset(input string pin, input string what, input bit check_ports = 1'b1);
    string name;
    int closed_errors;
    logic [2:0] ports_before;
    name = {pin, "_rst_n"};
    ports_before = {link_up, tx_ready, rx_valid};
    $display("[%0t] %s: %s falls %.3f ns before a core edge (%s), link_up %b, tx_ready %b, rx_valid %b", $time,
             test, name, core_edge_time + core_ns - $realtime, what, link_up, tx_ready, rx_valid);
    if (pin == "tx") tx_rst_n = 1'b0;
    else rx_rst_n = 1'b0;
    lane_watch_from = $realtime;
    lane_watch_pin = name;
    lane_watch = 1'b1;

    // Check just before the first edge, then before every edge while the pin is low
    closed_errors = errors;
    #(core_edge_time + core_ns - $realtime - 0.002);
    if (check_ports && {link_up, tx_ready, rx_valid} !== ports_before) begin
      fail($sformatf("first core edge after %s fell: link_up %b, tx_ready %b, rx_valid %b, before the pin %b, %b, %b",
                     name, link_up, tx_ready, rx_valid, ports_before[2], ports_before[1], ports_before[0]));
    end
    for (int cycle = 1; cycle < 12; cycle++) begin
      #(core_ns);
      if (check_ports && errors == closed_errors) begin
        check_closed($sformatf("core edge %0d after %s fell", cycle + 1, name));
      end
    end

    if (pin == "tx") begin
      @(negedge tx_clk);
      tx_rst_n = 1'b1;
    end else begin
      @(negedge rx_clk);
      rx_rst_n = 1'b1;
    end
    lane_watch = 1'b0;
    check_first_cycle({pin, " reset"});
    wait_link_up({pin, " reset"});
  endtask

  // Wait for a core cycle with both ports open, or after 500 cycles with the given one open, and stop before_edge ns
  // ahead of its closing edge. The reduced configuration's one-message queues seldom open both at once.
  task automatic wait_ports_open(input real before_edge, input bit receive_port, output string open);
    int cycles = 0;
    forever begin
      @(posedge core_clk);
      #(core_ns - before_edge);
      if (link_up && tx_valid && rx_ready &&
          (tx_ready && rx_valid || cycles >= 500 && (receive_port ? rx_valid : tx_ready))) break;
      cycles++;
      if (cycles > 2500) begin
        fail($sformatf("no core cycle with the %s port open in 2500 cycles", receive_port ? "receive" : "transmit"));
        finish();
      end
    end
    open = tx_ready && rx_valid ? "both ports open" : tx_ready ? "transmit port open" : "receive port open";
  endtask

  // Wait for the CRC beat of a DATA frame on the transmit lanes whose next transmit edge, which may start the next
  // frame, comes before the next core edge, and stop 0.1 transmit cycles ahead of that transmit edge
  task automatic wait_frame_boundary();
    int beats_left = -1;
    int cycles = 0;
    realtime transmit_edge, fall, core_edge;
    forever begin
      @(negedge tx_clk);
      if (lane_tx_control[0] && lane_tx_data[31:28] == 4'h1) beats_left = FRAME_BEATS + 1;
      else if (beats_left > 0) beats_left--;
      if (beats_left == 0 && link_up && tx_valid && rx_ready) begin
        transmit_edge = tx_edge_time + tx_ns;
        fall = transmit_edge - 0.1 * tx_ns;
        core_edge = core_edge_time + core_ns;
        while (core_edge < fall + 0.01) core_edge += core_ns;
        if (core_edge > transmit_edge + 0.01 && fall > core_edge - core_ns + 0.01) begin
          #(fall - $realtime);
          return;
        end
      end
      cycles++;
      if (cycles > 4000) begin
        fail("no DATA frame end followed by a transmit edge before a core edge in 4000 transmit cycles");
        finish();
      end
    end
  endtask

  // Drop a reset pin while a message is partly moved into the transmit crossing, with the given number of its words
  // moved and another to move at the next core edge. That message and every later one must be delivered after the
  // restart, because they were still in the transmit queue.
  task automatic partial_move_reset(input string pin, input int moved, input real before_edge);
`ifdef LINKCTL_PROBES
    int cycles = 0;
    int id;
    forever begin
      @(posedge core_clk);
      #(core_ns - before_edge);
      if (link_up && probe_move && int'(probe_head[15:12]) == moved) break;
      cycles++;
      if (cycles > 5000) begin
        fail($sformatf("no message with %0d words moved in 5000 core cycles", moved));
        finish();
      end
    end
    id = int'(probe_head[31:16]);
    required[id] = $sformatf("%0d of its %0d words were in the transmit crossing when %s_rst_n fell", moved,
                             FRAME_BEATS, pin);
    loss_limit = id;
    loss_reason = "although it was in the transmit queue at the last restart";
    $display("[%0t] %s: message %0d partly moved (%0d of %0d words), messages from %0d on must be delivered", $time,
             test, id, moved, FRAME_BEATS, id);
    pin_reset(pin, $sformatf("message %0d partly moved", id));
    wait_messages(id + 6);
`else
    fail("the partial-move runs need the bench built with LINKCTL_PROBES defined");
    finish();
`endif
  endtask

  // Send one DATA frame, then damage one lane of the next frame's header (a second DATA frame, or the first frame's
  // ACK) with nothing after it. The receiver must answer with exactly one NAK of its expected number, long before the
  // retry timer would send the frame again. Either damaged frame carries that expected number itself.
  localparam int NAK_LIMIT = 100;
  localparam int NAK_WINDOW = 300;

  task automatic damage_header(input inject_t kind, input bit on_ack, input string what);
    int injected_before, naks_before, cycles, nak_count;

    // Let the link go quiet, every message delivered and acknowledged
    write_limit = next_id + (next_beat != 0 ? 1 : 0);
    wait_messages(write_limit);
    wait_core(300);

    injected_before = injected;
    naks_before = nak_numbers.size();
    if (on_ack) begin
      plan[-(ack_headers + 1)] = kind;
      write_limit = next_id + 1;
    end else begin
      plan[data_headers + 2] = kind;
      write_limit = next_id + 2;
    end
    if (on_ack) $display("[%0t] %s: %s, message %0d", $time, test, what, next_id);
    else $display("[%0t] %s: %s, messages %0d and %0d", $time, test, what, next_id, next_id + 1);

    // Wait for the damaged header on the wire
    cycles = 0;
    while (injected == injected_before) begin
      @(negedge tx_clk);
      cycles++;
      if (cycles > 2000) begin
        fail($sformatf("%s: no frame damaged in 2000 transmit cycles", what));
        finish();
      end
    end

    // Count the NAKs that follow
    while (tx_cycle < inject_cycle + NAK_WINDOW) @(negedge tx_clk);
    nak_count = 0;
    for (int index = naks_before; index < nak_numbers.size(); index++) begin
      if (nak_cycles[index] <= inject_cycle + NAK_WINDOW) nak_count++;
    end
    if (nak_count == 0) begin
      fail($sformatf("%s: no NAK within %0d transmit cycles of the damaged header (expected number %0d)", what,
                     NAK_WINDOW, inject_seq));
    end else if (nak_count > 1) begin
      fail($sformatf("%s: %0d NAKs within %0d transmit cycles of the damaged header", what, nak_count, NAK_WINDOW));
    end else if (nak_numbers[naks_before] != inject_seq) begin
      fail($sformatf("%s: NAK %0d, expected number %0d", what, nak_numbers[naks_before], inject_seq));
    end else if (nak_cycles[naks_before] - inject_cycle > NAK_LIMIT) begin
      fail($sformatf("%s: NAK %0d transmit cycles after the damaged header, limit %0d", what,
                     nak_cycles[naks_before] - inject_cycle, NAK_LIMIT));
    end else begin
      $display("[%0t] %s: NAK %0d %0d transmit cycles after the damaged header", $time, test,
               nak_numbers[naks_before], nak_cycles[naks_before] - inject_cycle);
    end
    wait_messages(write_limit);
  endtask

  // Tests
  int sent_before;
  int damaged_before;
  string pins [2] = '{"tx", "rx"};
  string open;
  real fall_points [5] = '{0.5, 0.1, 0.25, 0.75, 0.9};   // fractions of a core cycle before the edge
  real view_points [5] = '{0.5, 0.1, 0.9, 0.25, 0.75};   // fractions of the view before the edge

  initial begin
    #1;
    $display("[%0t] %s: start, core %.3f ns, transmit %.3f ns, receive %.3f ns", $time, test,
             core_ns, tx_ns, rx_ns);
    loopback = test == "loopback" || test == "resets_loopback" || test == "reset_ports_loopback" ||
               test == "partial_move_loopback" || test == "reset_view_loopback";
    wait_core(5);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    check_first_cycle("power-on reset");
    wait_link_up("power-on reset");
    traffic_on = 1'b1;

    case (test)
      "loopback": begin
        wait_messages(messages_wanted);
      end

      "errors": begin
        // Damage frames around the sequence number wrap as well
        plan[3] = INJECT_PAYLOAD;
        plan[9] = INJECT_DROP;
        plan[-4] = INJECT_ACK;
        plan[30] = INJECT_HEADER;
        plan[255] = INJECT_DROP;
        plan[257] = INJECT_PAYLOAD;
        plan[300] = INJECT_PAYLOAD;
        plan[40] = INJECT_FLAG;
        wait_messages(messages_wanted - 30);
        note_restart("peer STOP");
        stop_beats = 40;
        wait_core(20);
        wait_link_up("peer STOP");

        // Lose every ACK and NAK for a while: only the retry timer can recover, and the receiver sees
        // duplicates. A damaged ACK alone is not enough, because the NAK that it draws acknowledges as much.
        wait_messages(messages_wanted - 10);
        sent_before = data_headers;
        ack_blackout = 1'b1;
        $display("[%0t] %s: damaging every ACK and NAK", $time, test);
        wait_core(3000);
        ack_blackout = 1'b0;
        if (data_headers - sent_before <= 10) begin
          fail($sformatf("no retry while ACKs were lost: %0d DATA frames", data_headers - sent_before));
        end
        wait_messages(messages_wanted);
        if (data_headers <= messages_wanted) begin
          fail($sformatf("no replay seen: %0d DATA frames for %0d messages", data_headers,
                         messages_wanted));
        end
        if (nak_headers == 0) fail("no NAK seen");
        foreach (damaged[number]) begin
          fail($sformatf("damaged DATA frame %0d (sequence number %0d) never sent again",
                         damaged[number], number));
        end
      end

      "resets_loopback", "resets_functional": begin
        wait_messages(20);
        reset_domain("tx", 12);
        wait_link_up("tx reset");
        wait_messages(received_id + 21);
        reset_domain("rx", 12);
        wait_link_up("rx reset");
        wait_messages(received_id + 21);
        reset_domain("core", 12);
        wait_link_up("core reset");
        wait_messages(received_id + 21);

        // Reset again while the link restarts
        reset_domain("tx", 12);
        wait_core(60);
        if (link_up) fail("link up too early");
        reset_domain("rx", 5);
        wait_link_up("reset during restart");
        wait_messages(received_id + 21);

        // Change the mode with the receive domain held in reset
        note_restart("mode change");
        @(negedge rx_clk);
        rx_rst_n = 1'b0;
        repeat (4) @(negedge rx_clk);
        loopback = !loopback;
        repeat (4) @(negedge rx_clk);
        rx_rst_n = 1'b1;
        check_first_cycle("mode change");
        wait_link_up("mode change");
        wait_messages(messages_wanted);
      end

      "flow_control": begin
        // A frame that finds the receive crossing full is held back, and a NAK asks for it once there is room
        wait_messages(20);
        hold_receive("resume by NAK", 4000);
        release_receive(200);
        wait_messages(received_id + 21);

        // Damage the NAK that asks for the held frame: only the retry timer can send it again
        hold_receive("resume NAK damaged", 4000);
        damaged_before = injected;
        damage_nak = 1'b1;
        release_receive(200);
        wait_messages(received_id + 21);
        if (injected == damaged_before) fail("the NAK for the held frame was not damaged");

        // Restart while a frame is held: the STOP clears the hold and the link comes back up
        hold_receive("peer STOP while held", 4000);
        note_restart("peer STOP while held");
        stop_beats = 40;
        wait_core(20);
        @(negedge core_clk);
        rx_hold = 1'b0;
        wait_link_up("peer STOP while held");
        wait_messages(messages_wanted);
      end

      "reset_ports_loopback", "reset_ports_functional": begin
        // Drop each pin at several points of the core cycle
        stalls = 1'b0;
        foreach (pins[index]) begin
          foreach (fall_points[point]) begin
            wait_messages(received_id + 11);
            wait_ports_open(fall_points[point] * core_ns, point % 2 == 1, open);
            note_restart({pins[index], " reset"});
            pin_reset(pins[index], open);
          end
        end

        // Drop the receive pin just before a transmit edge that would start a frame
        repeat (3) begin
          wait_messages(received_id + 11);
          wait_frame_boundary();
          note_restart("rx reset");
          pin_reset("rx", "a DATA frame ends on the transmit lanes");
        end
        wait_messages(messages_wanted);
      end

      "reset_view_loopback", "reset_view_functional": begin
        // Drop each pin after the core side has looked at the ports and before the edge at which it counts
        // The port timing is left to the reset_ports runs, so an error here is a word counted by one side only.
        stalls = 1'b0;
        if (view_ns <= 0.0 || view_ns >= core_ns) begin
          fail($sformatf("view of %.3f ns is not inside a core cycle of %.3f ns", view_ns, core_ns));
          finish();
        end
        foreach (pins[index]) begin
          foreach (view_points[point]) begin
            wait_messages(received_id + 11);
            wait_ports_open(view_ns, point % 2 == 1, open);
            #((1.0 - view_points[point]) * view_ns);
            note_restart({pins[index], " reset"});
            pin_reset(pins[index], $sformatf("%s when seen %.3f ns before it", open, view_ns), 1'b0);
          end
        end
        wait_messages(messages_wanted);
      end

      "partial_move_loopback", "partial_move_functional": begin
        stalls = 1'b0;
        foreach (pins[index]) begin
          wait_messages(received_id + 11);
          partial_move_reset(pins[index], FRAME_BEATS - 1, 0.5 * core_ns);
          wait_messages(received_id + 11);
          partial_move_reset(pins[index], FRAME_BEATS - 1, 0.15 * core_ns);
          for (int moved = FRAME_BEATS - 2; moved > 0; moved--) begin
            wait_messages(received_id + 11);
            partial_move_reset(pins[index], moved, 0.5 * core_ns);
          end
        end
        wait_messages(messages_wanted);
      end

      "header_nak": begin
`ifdef LINKCTL_CI
        fail("header_nak needs lanes that can disagree, and this configuration has one");
`else
        stalls = 1'b0;
        damage_header(INJECT_LANE_WORD, 1'b0, "DATA header, last lane's word differs");
        damage_header(INJECT_LANE_FLAG, 1'b0, "DATA header, last lane's control flag cleared");
        damage_header(INJECT_FIRST_FLAG, 1'b0, "DATA header, first lane's control flag cleared");
        damage_header(INJECT_LANE_WORD, 1'b1, "ACK header, last lane's word differs");
        damage_header(INJECT_LANE_FLAG, 1'b1, "ACK header, last lane's control flag cleared");
        damage_header(INJECT_FIRST_FLAG, 1'b1, "ACK header, first lane's control flag cleared");
        write_limit = 1 << 30;
        wait_messages(messages_wanted);
        foreach (damaged[number]) begin
          fail($sformatf("damaged DATA frame %0d (sequence number %0d) never sent again", damaged[number], number));
        end
`endif
      end

      default: begin
        fail({"unknown test ", test});
      end
    endcase

    // Drain
    traffic_on = 1'b0;
    wait_messages(accepted);
    finish();
  end

endmodule
