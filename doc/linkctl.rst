Link controller
===============

The link controller (top module ``linkctl``) is the first test block of abutfix. It moves fixed-size messages from a
core-side transmit port over a multi-lane serial link to a peer, and from the peer to a core-side receive port. Every
frame carries a sequence number and a CRC-32 on each lane. The receiver acknowledges frames that arrive intact and in
order, and asks for a replay with a negative acknowledgement when one is damaged or missing. The transmitter keeps
every frame that is not yet acknowledged in a replay buffer and sends it again after a negative acknowledgement or
when its retry timer runs out.

A message is ``FRAME_BEATS`` words of ``DATA_BITS`` bits (four words of 128 bits in the full configuration) and
travels as one frame. Messages pass through these units:

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Unit
     - Clock
     - Function
   * - transmit queue
     - core
     - 256 words in four ``fakeram7_256x32`` macros. Takes words from ``tx_data``.
   * - transmit crossing
     - core to tx
     - Gray-pointer asynchronous FIFO of 16 words in flip-flops. Takes whole messages from the queue.
   * - framer and replay buffer
     - tx
     - Numbers the frames, adds the CRC, keeps up to 64 unacknowledged frames in four ``fakeram7_256x32`` macros,
       runs the retry and acknowledge timers and the restart handshake.
   * - receive checker
     - receive
     - Checks framing, CRC and sequence number, and asks the transmit side for acknowledgements.
   * - event crossing
     - receive to tx
     - Gray-pointer FIFO of 4 events: acknowledgements received, requests to acknowledge, restart frames.
   * - receive crossing
     - receive to core
     - Gray-pointer FIFO of 16 words. A frame is taken only if the FIFO has room for all of it, written as it
       arrives and committed only when its CRC is good.
   * - receive queue
     - core
     - 256 words in four ``fakeram7_256x32`` macros. Hands words out on ``rx_data``.
   * - reset and mode controller
     - core
     - Holds the link in reset after any domain reset or mode change.

The full configuration therefore holds 12 SRAM macros. The reduced configuration ``linkctl_ci`` is the same RTL with
one lane, two-word messages, 2-word flip-flop queues, 2-word crossings and a 2-event crossing, and has one SRAM macro
(the replay buffer).

Ports
-----

``LANES`` is the lane count and ``DATA_BITS`` is ``32 * LANES``: four lanes in the full configuration and one in the
reduced one, with the same port names. Resets are active low and asynchronous to every clock. Each is taken into its
own domain by a reset synchronizer, so it asserts at once and releases on the clock of that domain.

.. list-table::
   :header-rows: 1
   :widths: 20 12 8 12 48

   * - Port
     - Width
     - Dir
     - Domain
     - Meaning
   * - ``core_clk``
     - 1
     - in
     -
     - Core clock.
   * - ``core_rst_n``
     - 1
     - in
     - async
     - Core domain reset.
   * - ``tx_clk``
     - 1
     - in
     -
     - Transmit clock, one word of every lane per cycle.
   * - ``tx_rst_n``
     - 1
     - in
     - async
     - Transmit domain reset.
   * - ``rx_clk``
     - 1
     - in
     -
     - Receive clock, recovered from the incoming lanes. Unused in loopback mode.
   * - ``rx_rst_n``
     - 1
     - in
     - async
     - Receive domain reset.
   * - ``loopback``
     - 1
     - in
     - static
     - Selects loopback mode when high. Change it only while ``rx_rst_n`` is asserted (see `Modes`_).
   * - ``tx_valid``
     - 1
     - in
     - core
     - A message word is offered on ``tx_data``.
   * - ``tx_ready``
     - 1
     - out
     - core
     - The link takes the word in this cycle if ``tx_valid`` is high.
   * - ``tx_data``
     - ``DATA_BITS``
     - in
     - core
     - Message word to send.
   * - ``rx_valid``
     - 1
     - out
     - core
     - A received message word is on ``rx_data``.
   * - ``rx_ready``
     - 1
     - in
     - core
     - The core takes the word in this cycle if ``rx_valid`` is high.
   * - ``rx_data``
     - ``DATA_BITS``
     - out
     - core
     - Received message word.
   * - ``link_up``
     - 1
     - out
     - core
     - The link restart has finished and the link carries messages.
   * - ``lane_tx_data``
     - ``DATA_BITS``
     - out
     - tx
     - Transmit lanes, 32 bits of each lane per cycle. Lane ``i`` is bits ``32*i+31`` to ``32*i``.
   * - ``lane_tx_control``
     - ``LANES``
     - out
     - tx
     - High where the lane's word in this cycle is a control word (idle, STOP or frame header).
   * - ``lane_rx_data``
     - ``DATA_BITS``
     - in
     - rx
     - Receive lanes, in the same layout as ``lane_tx_data``.
   * - ``lane_rx_control``
     - ``LANES``
     - in
     - rx
     - Control word flags of the receive lanes.

Both core ports use a valid and ready handshake. ``tx_valid`` may fall before its word is taken. Once ``rx_valid`` is
high, it and ``rx_data`` hold until the word is taken or ``link_up`` falls. Every ``FRAME_BEATS``-th word accepted
on ``tx_data`` ends a message, counted from the last core reset. The receive port hands out whole messages in the
same way. Both ports are held closed (``tx_ready`` and ``rx_valid`` low) while ``link_up`` is low.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Clock
     - Clocks
   * - ``core_clk``
     - The transmit and receive queues, the core ports, the core sides of both data crossings, the reset and mode
       controller.
   * - ``tx_clk``
     - The framer, the replay buffer, the timers and the restart handshake, and the read sides of the transmit and
       event crossings.
   * - receive clock
     - The receive checker and the write sides of the receive and event crossings. It is the output of the clock mux
       ``u_clock_mux``: ``rx_clk`` in functional mode and ``tx_clk`` in loopback mode.

The three clocks are unrelated. These signals cross between domains:

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Signal
     - From, to
     - Scheme
   * - transmit crossing pointers
     - core, tx
     - Gray pointers, two-stage synchronizers. The words are read under the synchronized pointer.
   * - receive crossing pointers
     - receive, core
     - The same.
   * - event crossing pointers
     - receive, tx
     - The same.
   * - ``quiet`` (restart phase)
     - tx, receive
     - A flip-flop of its own in the transmit side, then a two-stage synchronizer. Reset to quiet.
   * - ``active`` (link up)
     - tx, core
     - A flip-flop of its own in the transmit side, then a two-stage synchronizer that gives ``link_up``.
   * - ``tx_rst_n``, ``rx_rst_n``
     - pins, core
     - Reset synchronizers (asserted at once, released after two core cycles). A register samples their outputs at
       each core edge, and the core side, its ports included, acts on that register alone.
   * - link enable and the pins' reset synchronizers
     - core, tx and receive
     - Gate each domain's reset synchronizer, together with that domain's reset pin, so a tx or rx reset pin asserts
       the transmit and receive domains' resets at once.
   * - ``loopback``
     - pin, all
     - Static. It drives the clock mux and the receive lane mux directly, and a two-stage synchronizer in the core
       domain that detects a change.

A crossing pointer's published value moves one step per write clock, so only one bit of its Gray code changes at a
time, even when a whole frame is committed at once. ``quiet`` and ``active`` are decoded from the two-bit transmit mode
and registered before they leave the transmit domain, so neither can glitch while the mode changes. Each follows the
mode one transmit cycle later.

The core queues are single-port SRAMs that serve one write or one read per core cycle, and the link carries
``FRAME_BEATS`` words in ``FRAME_BEATS + 2`` transmit cycles. The link therefore runs at its full rate only when
``core_clk`` is at least 4/3 of ``tx_clk``. In the full configuration, with ``core_clk`` above that, the queues no
longer limit the rate in either direction, and the link reaches its full rate in both, every transmit cycle carrying
a frame's beat. At equal clocks the queues limit the rate, and the 16-word crossings absorb
the bursts of a replay: in the smoke test's error run at equal clocks, 16-word crossings sent 432 DATA frames for
320 messages and 8-word ones sent 771.

Modes
-----

In functional mode (``loopback`` low) the receive side is clocked by ``rx_clk`` and reads ``lane_rx_data`` and
``lane_rx_control``. In loopback mode (``loopback`` high) the clock mux clocks the receive side from ``tx_clk``, and
the transmit lanes are fed back to the receiver inside the block. The transmit lanes are still driven at the ports.

The clock mux is a plain gate-level mux whose select is the ``loopback`` pin, so its output can glitch while the pin
changes. You must therefore change ``loopback`` only while ``rx_rst_n`` is asserted. The controller also sees the
change and restarts the link (see `Link restart`_).

Frame format
------------

In every transmit cycle each lane carries a 32-bit word and a control flag. While the transmit side is in reset, each
lane carries a zero word with its flag low. A control word has its flag high and is the same on every lane. A frame
starts with a header control word, continues with payload words and ends with a CRC word, both with the flag low.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Control word
     - Value
   * - idle
     - ``0x00000000``
   * - STOP
     - ``0xF05A5A0F``, sent on every beat of a quiet period (see `Link restart`_)
   * - header
     - bits 31 to 28 the frame type, bits 27 to 8 zero, bits 7 to 0 the sequence number (``SEQ_BITS`` wide, 8 in
       both configurations)

The receiver takes any other control word that is the same on every lane as idle. It is ignored between frames and
cuts short a frame in progress.

.. list-table::
   :header-rows: 1
   :widths: 14 10 18 58

   * - Frame
     - Type
     - Beats
     - Meaning of the sequence number field
   * - DATA
     - 1
     - header, ``FRAME_BEATS`` payload, CRC
     - the frame's own number
   * - ACK
     - 2
     - header, CRC
     - every frame before this number arrived
   * - NAK
     - 3
     - header, CRC
     - every frame before this number arrived; send again from it
   * - INIT
     - 4
     - header, CRC
     - zero
   * - INIT_ACK
     - 5
     - header, CRC
     - zero
   * - UP
     - 6
     - header, CRC
     - zero

Each lane has its own CRC-32 with the polynomial ``0x04C11DB7``, processed most significant bit first, starting from
``0xFFFFFFFF``, over that lane's header and payload words. The CRC word carries the inverted remainder. There is no
bit reflection.

The receiver discards a frame whose lanes disagree on a control word, whose payload or CRC beat has a control flag
set on any lane, that is cut short by a control word, or whose CRC fails on any lane.

Replay and acknowledge rules
----------------------------

The transmitter keeps three sequence numbers: the oldest unacknowledged frame, the next new frame and the next frame
to send. Up to 64 frames may be unacknowledged, because the replay buffer holds 256 words and a frame takes four. This
is well inside the 256 numbers, since go-back-N needs a window smaller than the number space. A new frame is started
only when a whole message waits in the transmit crossing.

At each frame boundary the transmitter picks, in this order: a restart frame (INIT or INIT_ACK, while restarting), UP,
NAK, ACK, a frame sent again from the replay buffer, a new frame, or an idle word. UP, NAK, ACK and DATA frames are
started only while the end is up.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Received
     - Action of the transmitter
   * - ACK(n)
     - Frames before n are acknowledged, if n lies between the oldest unacknowledged and the next new frame.
       Otherwise it is ignored. If the next frame to send lies before n, sending continues from n, also when a NAK
       has just moved it back. An ACK in the cycle in which the retry timer runs out is the exception: the retry
       starts sending again from the oldest frame unacknowledged before the ACK, and the receiver drops the frames
       before n as duplicates.
   * - NAK(n)
     - As ACK(n), and sending starts again from n.

The receiver keeps the number it expects next.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Frame received
     - Action of the receiver
   * - intact DATA with the expected number
     - The payload is committed to the receive crossing, the expected number advances, and an ACK with the new
       number is requested.
   * - intact DATA 1 to a window behind (64 frames, 128 in ``linkctl_ci``)
     - A duplicate. It is dropped and an ACK is requested.
   * - DATA with the expected number, with less than ``FRAME_BEATS`` words free in the receive crossing
     - It is held back: not written, not acknowledged and not answered. The receiver marks it held.
   * - other intact DATA, or any damaged frame
     - It is dropped and a NAK with the expected number is requested, once until the next in-order frame, and never
       while a frame is held.

A damaged frame draws a NAK whatever its type says, because the type field of a damaged header cannot be trusted. A
NAK carries only the receiver's expected number, so a needless one costs a replay and nothing else.

Receive flow control
--------------------

The receive crossing fills when the core stops taking words on ``rx_data`` and the receive queue is full. The receiver
then holds back the frame it expects rather than dropping it. It checks for room at the frame's header, and the room
it sees can only grow until it writes again, so a frame that was taken always fits.

While a frame is held, the frames after it arrive out of order and are dropped without a NAK, and so is a damaged
frame. Duplicates are still acknowledged. The held frame and every later one stay unacknowledged in the transmitter's
replay buffer, so the transmitter fills its window and then sends the window again each time its retry timer runs out.
Once the crossing has room for a whole frame, the receiver requests a NAK with the expected number, which makes the
transmitter send again from the held frame. This request waits for a free place in the event crossing instead of
being dropped. If the NAK is lost on the link, the retry timer sends the held frame again.

A restart clears the hold: the receiver forgets it on STOP, INIT and INIT_ACK, as it forgets its expected number.

Timers
------

All timers count transmit clock cycles except the hold time, which counts core cycles.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Parameter
     - Default
     - Use
   * - ``ACK_DELAY_CYCLES``
     - 16
     - An ACK goes out this long after the first request, with the latest number, so acknowledgements are coalesced.
   * - ``RETRY_CYCLES``
     - 1024
     - With frames outstanding and no acknowledgement progress for this long, sending starts again from the oldest
       unacknowledged frame. The count starts again at each retry, at each ACK that acknowledges a frame and at each
       NAK that is not ignored. It must exceed the time to send a full window (384 cycles) plus the round trip.
   * - ``RESTART_CYCLES``
     - 64
     - Interval between restart frames while restarting.
   * - ``QUIET_CYCLES``
     - 256
     - Length of the quiet period. It must exceed the link's round trip, including the peer's acknowledge delay.
   * - ``HOLD_CYCLES``
     - 16
     - The link logic stays in reset this long after the last domain reset is released or the mode changes.

Resets
------

A reset of any one domain stops the whole link at this end. The controller in the core domain sees each reset through
a reset synchronizer and holds the link logic of all three domains in reset while any reset is asserted, and for
``HOLD_CYCLES`` core cycles after the last one is released. The link then restarts. The core clock must be running for
this to happen.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Empties both core queues, resets the link logic of all three domains and restarts the link. A message that was
       partly written or partly read at the core ports is lost.
   * - ``tx_rst_n``
     - Resets the link logic of all three domains and restarts the link. Both core queues keep their contents.
   * - ``rx_rst_n``
     - The same as ``tx_rst_n``.

No port accepts a transfer while the logic behind it is in reset. ``tx_ready``, ``rx_valid`` and ``link_up`` go low
after the first core edge that finds a tx or rx reset pin asserted, and stay low while any domain is in reset and until
the link restart has finished. A core reset closes them at once. A tx or rx reset leaves both core queues running with
their contents, so a transfer at that first edge counts.

The transmit and receive domains enter reset the moment a tx or rx pin is asserted, without waiting for a core edge.
The core side, its ports included, acts only on a register that samples the pins at each core edge: the pins are
asynchronous to ``core_clk``, so an assertion close to an edge could otherwise leave a pointer half updated, and
core-side logic that looks at the ports up to an output delay before its edge would see them change between edges.
Port transfers therefore count exactly when valid and ready are high at a core edge. At the edge after the first one
that finds a pin asserted, the transmit queue takes back the words it moved into the transmit crossing at that first
edge, the receive queue those it took from the receive crossing, and the core side's link logic (the move counters and
the core sides of the two data crossings) enters reset and drops what the crossings took at that edge. A word moved
between a queue and a crossing after the pin is asserted therefore counts as not moved, and a message partly moved
into the transmit crossing is put back in the queue.

Link restart
------------

A restart brings both ends' sequence numbers back into step. A local one is triggered by any domain reset or a change
of ``loopback``. It runs in three phases at the end that restarts:

1. Quiet. For ``QUIET_CYCLES`` the transmitter sends STOP on every beat and acts on nothing it receives, and the
   receiver accepts no restart frame. Frames that were on the link before the trigger, and answers to them, drain
   away meanwhile.
2. Restart. The transmitter sends INIT every ``RESTART_CYCLES`` until it hears the peer (an INIT or INIT_ACK arrives),
   and INIT_ACK after that. An INIT that arrives is answered at once.
3. Up. The end goes up when an INIT_ACK arrives (and answers it with UP), or when UP arrives after the peer was heard.
   An end that is up answers a late INIT_ACK with UP.

A peer that receives STOP forgets its window and its expected number at once and enters phase 2, so both ends start
again from sequence number 0. A receiver sets its expected number to 0 and starts taking DATA again whenever an INIT
or INIT_ACK arrives. In loopback mode the end hears its own frames, so it goes through the same phases on its own.

A restart keeps the order of messages and never delivers one twice, but it may lose some:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Frames
     - After a restart
   * - in the transmit queue
     - kept and sent with new numbers, unless the core domain was reset
   * - partly moved from the transmit queue into the crossing
     - put back in the queue
   * - whole in the transmit crossing
     - lost at the end that restarts, kept at the peer
   * - sent and not yet acknowledged
     - discarded at both ends. They may or may not have been delivered.
   * - in the receive crossing
     - lost at the end that restarts, although they may have been acknowledged. Kept at the peer.
   * - in the receive queue
     - kept, unless the core domain was reset

Parameters and size
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - Parameter
     - ``linkctl``
     - ``linkctl_ci``
     - Meaning
   * - ``LANES``
     - 4
     - 1
     - lanes, 32 bits each. Also the width of every queue in SRAM macros.
   * - ``FRAME_BEATS``
     - 4
     - 2
     - words in a message
   * - ``SEQ_BITS``
     - 8
     - 8
     - sequence number width
   * - ``QUEUE_SRAM``
     - 1
     - 0
     - core queues in SRAM macros (256 words) or in flip-flops
   * - ``QUEUE_LOG2``
     - 8
     - 1
     - core queue depth, log2 of words
   * - ``CROSSING_LOG2``
     - 4
     - 1
     - data crossing depth, log2 of words
   * - ``EVENT_LOG2``
     - 2
     - 1
     - event crossing depth, log2 of events

Every queue and crossing of the reduced configuration holds exactly one message, the least that lets a whole frame
through, because a queue hands out only committed messages. A frame then waits for the one before it to drain, and
after an error many frames are sent again (the error run of the smoke test sends 2,597 DATA frames for 320 messages).
With two-word messages the replay buffer's 256 words hold 128 frames, so the window is 128 of the 256 sequence
numbers. That is enough for CI, which needs the layout and not the rate.

Cell counts after synthesis, with the stock ORFS synthesis of the ASAP7 platform (``make -f $FLOW_HOME/Makefile
DESIGN_CONFIG=... synth``, with ``SYNTH_HDL_FRONTEND = slang`` and the SRAM's LEF and Liberty added), are given below
(the ``cells`` line of ``synth_stat.txt``, SRAM macros included). The second column adds the flow's synthesis
settings: ``SYNTH_ARGS = -noabc``, an empty ``ADDER_MAP_FILE``, ``ASAP7_USE_VT = LVT RVT SLVT``, ``CORNER = WC`` and
``ABC_CLOCK_PERIOD_IN_PS = 700``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Configuration
     - Stock settings
     - Flow settings
     - Target
   * - ``linkctl``
     - 29,972
     - 33,015
     - about 45,000
   * - ``linkctl_ci``
     - 4,341
     - 4,227
     - about 3,000

The reduced configuration's figures come from its current RTL, with ``ABC_CLOCK_PERIOD_IN_PS = 900`` as
``config.mk`` now sets it. The flow settings' figure is that of the CI flow run recorded in *Reduced link controller
repair* (``runs/linkctl-ci-repair``).

Neither configuration meets its target, and the RTL is neither padded nor cut to reach it. A synthesis of the reduced
configuration that keeps its hierarchy gives 1,483 cells to the framer (its SRAM included) and 1,074 to the receive
checker, 2,557 of 4,273. Both are sized by one lane's CRC-32 and by the 8-bit sequence numbers, which two-word
messages need for a window of 128 frames. Shorter timers took off 73 cells in a trial, so they keep the full
configuration's values.

Replay model
------------

``blocks/linkctl/model/replay.m`` is a Murphi model of the replay, acknowledge and restart rules at the level of
frames. You run it with ``make model`` (rumur, then its C compiled with ``-O2 -mcx16``). ``make model-faults`` runs
four weakened copies and fails unless the model catches each.

The model has two ends. End 0 sends DATA and end 1 only answers, and both run the full restart handshake. Each
direction is a FIFO link of two frames, plus one place for STOP. Any frame but STOP can be lost, and any frame can be
damaged, which turns it into a frame that fails its CRC. Sequence numbers are 2 bits wide, the window is 3 frames,
and end 0 sends 5 messages, so the numbers wrap. Up to two local restart triggers can strike either end at any time.
Timers are free to fire at any time. The receive crossing of end 1 holds one frame, and its core takes that frame at
any time. A DATA frame with the expected number that finds the crossing full is held, and once there is room end 1
sends a NAK with its expected number, which the link may lose like any other frame.

It checks:

* every message is delivered in order and at most once;
* a message is missing only if a restart discarded it while it was unacknowledged;
* an acknowledgement covers only delivered messages;
* no frame is committed to a full receive crossing;
* no message arrives that its state does not expect (an acknowledgement outside the window, INIT at an end that is
  up, UP from a peer that was never heard);
* no state is stuck, and from every state a state can be reached in which every message is delivered or discarded,
  both ends are up and the links are empty.

It leaves out data in the reverse direction, which uses the same rules. The acknowledge delay is modelled as an
immediate answer, because losing all answers but the last gives the same frames as coalescing them. The crossings
inside an end are taken as instant, because their delays only drop or postpone events the way a lossy link does. The
receive crossing is modelled by its room alone, so the frames that a restart loses from it are not checked, and the
RTL's wait for a free event place before the NAK of a held frame is modelled as a NAK that may be lost. The
quiet period is modelled by its purpose: the quiet end waits until no frame sent before its trigger, or in answer to
one, is left on either link. STOP is never lost, since a quiet period sends it on 256 beats. Frame contents, the CRC
and the core queues are not modelled.

The model as committed explored 11,312,770 states in 186 s on two threads (``make model MODEL_THREADS=2``) with no
error, liveness included. Before the receive crossing was added, it explored 4,308,618 states in 87 s on four threads,
and a larger copy with 6 messages and links of three frames explored about 78 million states in 354 s with no assertion
failure and no stuck state, but its liveness proof was still running after ten minutes and was stopped, so liveness is
unproved at that size. A copy with a receive crossing of two frames (``ROOM: 2``) explored 15,230,632 states in 337 s on
two threads with no error, liveness included. It is not part of ``make model``, which must stay under five minutes, and
the copy with 6 messages was not run again with the receive crossing. Because the retry timer may fire at any time, the
liveness proof does not show that the NAK of a held frame saves the wait for that timer. The ``flow_control`` run of the
bench checks that.

What it found, and what was decided:

* The first version restarted with a quiet period but without STOP. An end went up on an UP that answered a handshake
  frame of its own earlier restart, while its peer had never reset, and then received an acknowledgement outside its
  window. A local restart now begins with STOP, which makes the peer reset at once. The model fault ``no_stop`` keeps
  this case (it now stops at an INIT that reaches an end that is up).
* Without a restart, a reset that only clears one end's state gives an acknowledgement outside the window at once,
  and the link never recovers. The model fault ``no_restart`` keeps this case.
* A window as large as the number space (4 of 4) delivers a message twice. The model fault ``wide_window`` keeps this
  case. The RTL's window is 64 of 256 in the full configuration and 128 of 256 in the reduced one, both smaller than
  the number space.
* INIT at an end that is up, and UP from a peer that was never heard, cannot happen under the model's rules. The RTL
  still treats such an INIT as a peer restart and ignores such an UP.
* The hold rules of receive flow control gave no counterexample in their first version, so no bench run was written
  from one. The model fault ``no_hold`` commits a frame to a full crossing and fails the crossing's assertion.

Smoke testbench
---------------

``blocks/linkctl/tb/linkctl_tb.sv`` drives the full configuration, or the reduced one, with one lane and two-word
messages, when ``LINKCTL_CI`` is defined.
It writes numbered messages with random stalls on both ports and checks every received word, the order, and that a
message is missing only if it was written before a restart began. It checks on every core cycle that no port is open
while ``link_up`` is low, and checks the first core cycle after each reset ends. On the transmit lanes it checks that no
NAK follows a restart before the first DATA frame, which would show a hold that the restart left set. In functional mode
a wire model joins the transmit lanes to the receive lanes through three register stages, with ``rx_clk`` at the rate of
``tx_clk`` and 40% of a cycle later, and damages frames as planned. ``blocks/linkctl/tb/fakeram7_256x32.sv`` models the
SRAM macro with a write that replaces the word.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``loopback``
     - 200 messages end to end in loopback mode, none lost.
   * - ``errors``
     - 320 messages in functional mode, so the sequence numbers wrap, with a damaged payload, a dropped DATA frame,
       a damaged header, a damaged ACK, a control flag inside a payload and damaged frames at and after the wrap.
       Each damaged DATA frame must be sent again. A STOP run on the wire then makes the end restart as if its peer
       had. Last, every ACK and NAK is damaged for 3,000 core cycles, so that only the retry timer can recover and
       the receiver sees duplicates.
   * - ``resets_loopback``
     - In mid-traffic: a reset of the transmit, then the receive, then the core domain alone, a transmit reset and a
       receive reset during the restart that follows, and a change to functional mode.
   * - ``resets_functional``
     - The same in functional mode, ending with a change to loopback mode.
   * - ``flow_control``
     - 600 messages in functional mode. Three times ``rx_ready`` is held low for 4,000 core cycles, so the receive
       crossing fills and a frame is held. No NAK may go out in the last 3,000 cycles of a hold, and one must go out
       within 200 core cycles of the release. The second time that NAK is damaged, so the retry timer must recover.
       The third time a STOP run arrives while the frame is held, and the link must come back up.
   * - ``reset_ports_loopback``
     - In loopback mode without stalls, ``tx_rst_n`` and then ``rx_rst_n`` fall alone five times each in mid-traffic,
       0.5, 0.1, 0.25, 0.75 and 0.9 of a core cycle before a core edge, in a cycle with both ports open (in the
       reduced configuration, with one of them open). 2 ps before the next core edge ``tx_ready``, ``rx_valid`` and
       ``link_up`` must still show what they showed before the pin fell, and 2 ps before each of the 11 edges after
       it they must be low. No frame may start on ``lane_tx_data`` while the pin is low. Three
       more falls of ``rx_rst_n`` come 0.1 transmit cycles before the transmit edge that follows a DATA frame's CRC
       beat, with no core edge in between.
   * - ``reset_ports_functional``
     - The same in functional mode.
   * - ``partial_move_loopback``
     - Core 1.0 ns and transmit 0.9 ns, without stalls. For each of ``tx_rst_n`` and ``rx_rst_n``, the pin falls while
       all but the last word of a message are in the transmit crossing and the next core edge would move the last,
       half a core cycle and then 0.15 cycles before that edge, and in the full configuration also with two words and
       with one word moved. That message and every later one must be delivered after the restart.
   * - ``partial_move_functional``
     - The same in functional mode.
   * - ``reset_view_loopback``
     - Core 1.0 ns and transmit 0.9 ns, without stalls, 500 messages. The core side takes ``tx_ready``, ``rx_valid``
       and ``rx_data`` as they were 0.3 ns (``+view_ns``) before each core edge, as logic behind the output delay
       would, and counts its transfers from them. ``tx_rst_n`` and then ``rx_rst_n`` fall five times each, 0.5, 0.1,
       0.9, 0.25 and 0.75 of that view before an edge at which the core side saw both ports open (in the reduced
       configuration, one of them after 500 cycles). Every message must arrive whole, in order and once, apart from
       the losses a restart allows.
   * - ``reset_view_functional``
     - The same in functional mode.
   * - ``header_nak``
     - Full configuration only, in functional mode. Six times the link goes quiet, one DATA frame is sent intact, and
       the header of the next frame (a second DATA frame, or the first one's ACK) is damaged on one lane with nothing
       after it: the last lane's word differs, or the last or the first lane's control flag is cleared. Exactly one
       NAK, with the receiver's expected number, must go out within 100 transmit cycles, and no other within 300.

The first release's receive checker, which dropped such a frame, fails ``flow_control`` in both configurations: it
sends no NAK after the release, and in the full configuration a NAK during the second hold.

Each model counterexample has its run: the restart of an end while its peer still answers an older handshake in
``errors`` (STOP in mid-traffic) and in the resets during a restart, the single-domain resets in both reset runs, and
the sequence number wrap with damaged frames in ``errors``.

Over the ten runs of the full configuration in signoff's bench list, signoff's coverage check reached 99.3% of the
RTL's lines (416 of 419) and 97.0% of its branches (193 of 199), on the RTL and bench of ``bfca8ce``. The step to up on an UP frame is never taken, because an end that hears its own
frames always gets INIT_ACK first, and neither is an acknowledgement outside the window, which only a faulty peer would
send.

The partial-move runs must know which message is partly moved when the pin falls, and the ports do not show it. They
read two signals inside the design, the transmit queue's move enable (``move_tx``) and the word at its head
(``queued_data``), which the bench compiles only when ``LINKCTL_PROBES`` is defined. signoff's bench must not reach
inside the design and also runs on netlists, so its builds leave the probes out and its list leaves the partial-move
runs out. Built without the probes, the partial-move runs fail. The one-lane configuration has no lanes that can
disagree, so ``header_nak`` fails at once there.

``make linkctl-smoke`` builds both configurations with Verilator, with the probes, and runs every run on each except
``header_nak``, which it runs in the full configuration only, printing progress. The partial-move and reset-view runs
use core 1.0 ns and transmit 0.9 ns, the others core 0.7 ns and transmit 1.0 ns. It fails unless every run ends with
``BENCH PASS``. ``make linkctl-smoke-faults`` plants seven faults in scratch copies of the RTL (a receiver that accepts
any sequence number, a controller that ignores the receive reset, a transmit port that is open while the link is
down, core ports that close at the pin, transmit and receive domains that enter reset only at the next core edge,
no take-back, and a damaged header that goes unseen) and fails unless some run of the full configuration catches
each.
