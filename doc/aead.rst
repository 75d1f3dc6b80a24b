AEAD engine
===========

The AEAD engine (top module ``aead``) is the second test block of abutfix, built on IHP SG13G2. It encrypts or
decrypts one message at a time with AES-128-GCM and produces or checks its 128-bit tag. You load a key, then send
each message as a header (initialization vector and lengths), its additional authenticated data (AAD) and its text,
all on valid/ready streams of 128-bit blocks. The engine returns the text on its own stream and the tag at the end.

AES runs as iterative rounds. ``UNROLL`` rounds (U) are unrolled into a round pipeline with a register after each
round, and a block goes round the pipeline 10/U times. With U = 1 the pipeline is one round stage that every block
passes ten times. The round keys are computed on the fly, one round ahead of the data. A stage register holds a block
after its round together with the key of its next round, and the stage's key step computes the key after that in the
same cycle as the round, so a round never waits for its key. GCM uses only the forward cipher, for the
keystream, for the hash key and for the tag mask, so the engine holds no inverse cipher and no stored round keys.
GHASH runs beside the pipeline on a digit-serial multiplier over GF(2^128) that takes ``DIGIT_BITS`` (d) bits of its
operand a cycle, so a block takes 128/d cycles. The engine holds no SRAM.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - round stage (U of them)
     - SubBytes (16 S-boxes), ShiftRows, MixColumns (left out in round 10) and AddRoundKey, with a 128-bit data
       register after it.
   * - key stage (U of them)
     - The next AES-128 round key from the key that the stage's round uses: RotWord, SubWord (4 S-boxes), the round
       constant and the chain of word XORs, into a 128-bit round key register. The key that it computes is used by
       the block's next round, in the next stage or the next pass.
   * - feed
     - A register that holds the next new block, already XORed with the cipher key (round key 0). It is loaded while
       the previous block is in flight, so the first stage sees only a two-way select between the feed and the block
       that comes round again. Round key 1 is held in its own register, which the first stage's key step fills in the
       first cycle after each key load.
   * - counter
     - The counter block: the 96-bit IV and a 32-bit block counter, incremented modulo 2^32 (inc32 of GCM).
   * - keystream buffer
     - U + 1 blocks of finished cipher output, in the order in which the blocks were started.
   * - GHASH
     - The hash key H, the operand register that shifts d bits a cycle, and the accumulator.
   * - text
     - XORs each text block with its keystream block, clears the bytes past the message length, and holds the result
       for ``text_out``. It also selects the GHASH input: AAD, ciphertext or the length block.
   * - tag
     - Forms the tag from the GHASH result and the tag mask, and compares it with the received tag on decryption.
   * - control
     - Header lengths, the AES jobs still to start, the message phase and the stream handshakes.

Parameters and configurations
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 56

   * - Parameter
     - ``aead``
     - ``aead_small``
     - Meaning
   * - ``UNROLL``
     - 1
     - 1
     - Round stages in the pipeline (U). It divides 10, so U is 1, 2, 5 or 10.
   * - ``DIGIT_BITS``
     - 16
     - 4
     - Digit of the GHASH multiplier (d), a power of two from 1 to 64.
   * - ``SBOX_FORM``
     - ``tower``
     - ``tower``
     - ``table`` writes the S-box as a 256-entry case table and lets synthesis build it. ``tower`` computes the
       inverse in GF((2^4)^2), with GF(2^4) over x^4 + x + 1, GF(2^8) over y^2 + y + 8 (nibble 8 is x^3), and one
       linear map into and one out of the tower field, the affine step folded into the second.

Both forms give the S-box of *Advanced Encryption Standard (AES)* (FIPS 197), section 5.1.1. Both were simulated on
all 256 inputs against the S-box computed from that definition, with no mismatch (run record *Engine cell
estimate*).

U and d are chosen together so that neither side of the engine waits for the other for most cycles. With U = 1 the
pipeline finishes a block every 10 cycles, and a digit of 16 bits hashes a block in 8, so the hash waits for 2 cycles
of every 10 and the pipeline never waits for it on text. The balanced pairs are U = 2 with d = 32 and U = 5 with
d = 64, both far above the size (see `Size`_). The reduced configuration ``aead_small`` takes d = 4 for size alone.
Its hash needs 32 cycles a block, so the pipeline idles 22 cycles of every 32 on text, which does not matter for a
block that exists to calibrate the flow.

Pipeline and throughput
-----------------------

Each stage register holds one block, the key of its next round and a slot tag (valid, rounds done and the kind of
job). A new block enters the first stage only where no block comes round again, so up to U blocks are in flight. A
block spends 10 cycles in the pipeline whatever U is: it enters from the feed register with the initial AddRoundKey
already done and round key 1 beside it, makes 10/U passes, and leaves the last stage after round 10 into the
keystream buffer. A block starts only when the blocks in flight and the blocks in the buffer number at most U, so a
finished block always finds room and the pipeline never stalls. The buffer therefore has U + 1 entries.

The pipeline runs three kinds of job:

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Job
     - Input block
     - Result goes to
   * - hash key
     - 128 zero bits
     - H in GHASH, once after each key load
   * - keystream
     - inc32 of the counter, starting from J0 + 1
     - the keystream buffer, one for each text block
   * - tag mask
     - J0 = IV followed by 31 zero bits and a one
     - the keystream buffer, after the message's last keystream job

The multiplier keeps H and computes ``(Y XOR X) * H`` by Horner's rule. Each cycle it multiplies the accumulator by
x^d, reduces it modulo x^128 + x^7 + x^2 + x + 1, and adds H times the next d coefficients of the operand, highest
degree first. In the bit order of GCM the first bit of a block is the coefficient of x^0, so the operand is consumed
from the last bit of the block. A new block is loaded in the cycle that ends the last one, so the multiplier hashes
back to back.

For a message of A AAD blocks and T text blocks, GHASH takes (A + T + 1) * 128/d cycles, the last block being the
lengths, and the pipeline takes about (T + 1) * 10/U. In ``aead`` the text goes at one block every 10 cycles and the
AAD at one block every 8. A text block is taken when its keystream block is in the buffer, GHASH can load a block and
the text output register is empty or being read in that cycle. At the first trial period of 8.25 ns (see `Clock`_)
that is 128 bits every 82.5 ns, 1.55 Gbit/s. The testbench's traffic run on ``aead`` takes 1,963 cycles for its 34
messages and 110 text blocks, key loads and the reset included (``make aead-sim``, see `Testbench`_).

Ports
-----

Every port but ``rst_n`` is synchronous to ``clk``. A block of the standard is carried with its first byte on the
top eight bits (bits 127 to 120 of a 128-bit field, bits 95 to 88 of the IV). Every stream transfers when valid and
ready are both high on a rising edge of ``clk``. An input valid may fall before its transfer. Once ``text_out_valid``
or ``tag_out_valid`` is high, it and its data (with ``tag_out_match``) hold until the transfer or a reset.

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 60

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk``
     - 1
     - in
     - Clock.
   * - ``rst_n``
     - 1
     - in
     - Reset, active low, asynchronous (see `Reset`_).
   * - ``key_valid``, ``key_ready``
     - 1, 1
     - in, out
     - Key stream. ``key_ready`` is high only when the engine is out of reset, no message is open and the pipeline
       and keystream buffer are empty.
   * - ``key_data``
     - 128
     - in
     - AES-128 cipher key.
   * - ``iv_valid``, ``iv_ready``
     - 1, 1
     - in, out
     - Header stream, one transfer opens a message. ``iv_ready`` is high only when a key is loaded, its hash key is
       computed and no message is open (phase ``IDLE``), and it is low in any cycle in which ``key_valid`` is high.
       A key and a header offered in the same cycle therefore load the key first, and the header is taken under
       the new key once its hash key is computed.
   * - ``iv_data``
     - 96
     - in
     - Initialization vector. Only 96-bit IVs are taken.
   * - ``iv_aad_bytes``
     - 32
     - in
     - Length of the AAD in bytes, 0 to 2^32 - 1.
   * - ``iv_text_bytes``
     - 32
     - in
     - Length of the text in bytes, 0 to 2^32 - 1.
   * - ``iv_decrypt``
     - 1
     - in
     - High to decrypt the message, low to encrypt it.
   * - ``aad_valid``, ``aad_ready``
     - 1, 1
     - in, out
     - AAD stream, ceil(``iv_aad_bytes`` / 16) blocks.
   * - ``aad_data``
     - 128
     - in
     - AAD block. Bytes past the length in the last block are ignored.
   * - ``text_in_valid``, ``text_in_ready``
     - 1, 1
     - in, out
     - Text stream in, ceil(``iv_text_bytes`` / 16) blocks, taken after the last AAD block.
   * - ``text_in_data``
     - 128
     - in
     - Plaintext when encrypting, ciphertext when decrypting. Bytes past the length are ignored.
   * - ``text_out_valid``, ``text_out_ready``
     - 1, 1
     - out, in
     - Text stream out, one block for each block taken in.
   * - ``text_out_data``
     - 128
     - out
     - Ciphertext when encrypting, plaintext when decrypting. Bytes past the length are zero.
   * - ``tag_in_valid``, ``tag_in_ready``
     - 1, 1
     - in, out
     - Received tag stream, one transfer on each decryption, taken after the last text block. ``tag_in_ready`` stays
       low when encrypting.
   * - ``tag_in_data``
     - 128
     - in
     - Received tag. Only 128-bit tags are checked.
   * - ``tag_out_valid``, ``tag_out_ready``
     - 1, 1
     - out, in
     - Result stream, one transfer that closes the message, after the last ``text_out`` transfer.
   * - ``tag_out_data``
     - 128
     - out
     - The tag when encrypting. Zero when decrypting, so that the engine never hands out the valid tag for a
       ciphertext that someone else made up.
   * - ``tag_out_match``
     - 1
     - out
     - When decrypting, high if the received tag equals the computed one. Low when encrypting.

The plaintext of a decryption leaves on ``text_out`` before the tag is checked, because the engine holds no message
buffer. You must keep it until ``tag_out_match`` arrives, and throw it away if the match is low.

A message runs in this order: one header, its AAD blocks, its text blocks, the received tag when decrypting, and the
result. Each ready is low outside its own phase, so a block sent early simply waits. A message with no AAD or no text
skips that phase, and one with neither gives the tag E(K, J0). A new key can be loaded between messages, and the next
header is taken once the pipeline has computed its hash key.

Registers
---------

The engine has no register interface. These are its state registers, each cleared by a reset (see `Reset`_).

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Register
     - Bits
     - Content
   * - ``key_q``
     - 128
     - Cipher key, round key 0 of every block.
   * - ``key_one_q``, ``key_one_valid_q``
     - 128, 1
     - Round key 1, computed in the first cycle after a key load.
   * - ``hash_key_q``, ``hash_started_q``
     - 128, 1
     - H = E(K, 0^128), and whether its job has started.
   * - ``counter_q``
     - 128
     - IV and block counter of the next keystream job.
   * - ``feed_state_q``, ``feed_valid_q``, ``feed_job_q``
     - 128, 1, 2
     - The next new block XOR the cipher key, and its job.
   * - ``state_q[u]``
     - 128 x U
     - Data of the block in stage u.
   * - ``round_key_q[u]``
     - 128 x U
     - Round key of that block's next round.
   * - ``slot_valid_q[u]``, ``slot_round_q[u]``, ``slot_job_q[u]``
     - 7 x U
     - Valid, rounds done (4 bits) and job kind (2 bits) of that block.
   * - ``returning_q``, ``finishing_q``
     - 1, 1
     - The block in the last stage goes round again, or leaves after round 10.
   * - ``keystream_q[i]``
     - 128 x (U + 1)
     - Keystream buffer, with its read and write pointers and its count.
   * - ``operand_q`` (GHASH)
     - 128
     - Y XOR X of the block being hashed, shifted by d bits a cycle.
   * - ``sum_q`` (GHASH)
     - 128
     - Accumulator, Y after the last digit of a block.
   * - ``count_q``, ``busy_q`` (GHASH)
     - log2(128/d), 1
     - Digits done in the block being hashed.
   * - ``text_out_q``, ``text_out_valid_q``
     - 128, 1
     - Block on ``text_out_data``.
   * - ``aad_total_q``, ``text_total_q``
     - 32, 32
     - Lengths from the header, for the length block.
   * - ``aad_left_q``, ``text_left_q``
     - 32, 32
     - Bytes not yet taken.
   * - ``jobs_left_q``
     - 29
     - Keystream jobs not yet started, then the tag mask.
   * - ``decrypt_q``
     - 1
     - Direction of the open message.
   * - ``phase_q``
     - 3
     - ``NO_KEY``, ``HASH_KEY``, ``IDLE``, ``AAD``, ``TEXT``, ``LENGTHS``, ``TAG_IN``, ``TAG_OUT``.
   * - ``tag_match_q``
     - 1
     - Result of the tag comparison.
   * - reset synchronizer
     - 2
     - Two stages on ``rst_n``.

For U = 1 and d = 16 the table adds up to 1,723 flip-flops: 263 in the stage, 260 in GHASH and 1,200 in the fixed
units, the keystream buffer and the select. Synthesis of ``aead`` gives 1,728, because it recodes ``phase_q`` into
seven flip-flops and keeps one more for a shared enable, and 1,730 for ``aead_small``, whose GHASH counter is two bits
longer (run record *Engine cell estimate*, section on the RTL).

Reset
-----

``rst_n`` is asserted asynchronously and takes effect at once. It is released through a two-stage reset
synchronizer, so the engine leaves reset on the second rising edge of ``clk`` after ``rst_n`` rises. Every register
of the engine takes this reset, also those of the datapath, because every flip-flop of the SG13G2 library has a
reset pin and one without a reset would need a tie cell.

A reset clears the key, the hash key, the pipeline, the keystream buffer, GHASH and every length and phase. A message
that was open is lost, its partly sent text included, and the key must be loaded again. While the engine is in
reset every ready and every valid of its ports is low, so no port accepts or offers a transfer. In the first cycle
after the reset ends ``key_ready`` is high and a key transfer in that cycle is taken. Every other ready stays low
until a key is loaded and its hash key computed.

The engine has one clock domain, so there is no reset of a part of it.

Clock
-----

One clock, ``clk``, clocks the whole engine, because the pipeline and GHASH share their registers with the stream
ports and nothing runs at a different rate. There is no crossing.

The period is the fastest at which the routed and extracted start meets setup at the slow corner (1.08 V, 125 C) and
hold at the fast corner (1.32 V, -40 C), each with a 5% derate, as signoff judges it. It is found by trial. The first
trial is set from the estimate's register-to-register delays at the slow corner, without wires (run record *Engine
cell estimate*):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Path
     - ``table``
     - ``tower``
   * - round stage, with the round key from a register
     - 2.95 ns
     - 5.00 ns
   * - key stage
     - 2.53 ns
     - 4.53 ns
   * - S-box alone
     - 1.83 ns
     - 3.59 ns
   * - GHASH, d = 16 / d = 4
     - 2.32 ns
     - 1.63 ns
   * - counter increment
     - 2.65 ns
     - 2.65 ns

In the engine the first stage takes either the block that comes round again or the feed register, through one
two-way select, and the round key comes from a register beside the block. The feed's counter select and its XOR with
the cipher key are done a cycle ahead, into the feed register. The units above had their inputs straight from
registers, so the first trial adds 0.6 to 0.75 ns for the select, its fanout to 256 multiplexers, and the fanout of
the stage registers to 20 S-boxes and the key XORs. The round stage is thus the critical path at 3.55 to 3.7 ns for
``table`` and 5.6 to 5.75 ns for ``tower``, the form of both configurations. The synthesized RTL needs 5.81 ns in
``aead`` and 5.87 ns in ``aead_small`` (see `Size`_), from the registered select through the first stage. With 40%
for wires, clock skew and uncertainty that is 8.1 and 8.2 ns, and the first trial is 8.25 ns for ``aead`` and
``aead_small``. Each trial runs the whole flow with ``AEAD_PERIOD`` set to its period, and the next moves by 0.25
ns: down after a start that meets both corners, up after one that fails either. The fastest period that meets both
is frozen with the start and recorded with its signoff figures. The clock uncertainty is 100 ps for setup and 50 ps
for hold.

The trials of ``aead`` gave the period of 8.0 ns, which the SDC, the design files and the signoff limits carry (run
record *AEAD engine start*). At 8.25 ns the first start missed setup at the slow corner by 163 ps on one input path
only, from ``iv_text_bytes`` through two chained adders to ``jobs_left_q``, which had 60% of the period. The count
was then taken in one adder, and 8.25 ns met setup with 347 ps to spare. 8.0 ns met it with 151 ps and hold at the
fast corner with 72 ps. A trial at 7.75 ns was not run: the round stage, which the 8.0 ns start's repair had already
worked on, would have to gain about 100 ps, so the trial would most likely miss. ``aead_small`` ran once, at 8.0 ns, from
an earlier RTL that still had the two adders, and missed setup by 305 ps on that path. It serves only the
calibration (run record *AEAD engine calibration on the small configuration*).

Modes
-----

The engine has one timing mode, ``func``. Encryption, decryption and key load are states of the same logic, chosen
per message by ``iv_decrypt`` and by the key stream, and no input is static. The constraints therefore have one SDC
with no case analysis.

Size
----

The size is derived from cells counted on the units of the engine, each synthesized alone by the stock ORFS synthesis
of the IHP SG13G2 platform with ``ABC_AREA = 1``, the slow library and ABC's period at 5 ns (run record *Engine cell
estimate*). A cell count is the ``cells`` line of ``synth_stat.txt``, ABC's buffers included, and each unit's input
registers are taken off where the engine shares them with a neighbouring unit.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Unit
     - ``table``
     - ``tower``
     - Note
   * - one S-box
     - 572
     - 259
     - 20 in each stage
   * - round stage with its register
     - 12,524
     - 6,201
     - 16 S-boxes
   * - key stage with its register
     - 2,840
     - 1,444
     - 4 S-boxes
   * - stage, S(form)
     - 15,364
     - 7,645
     - of which S-boxes 11,440 and 5,180

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Unit
     - Cells
     - Note
   * - GHASH, G(d), d = 4, 8, 16, 32, 64
     - 2,060, 3,219, 5,606, 10,366, 20,900
     - about 300 cells for each bit of the digit; 384 flip-flops
   * - feed
     - 1,210
     - select and initial AddRoundKey
   * - text
     - 1,877
     - XOR, byte mask, GHASH input select, output register
   * - tag
     - 575
     - XOR and 128-bit compare
   * - lengths
     - 688
     - four 32-bit registers and two counters
   * - counter
     - 388
     -
   * - cipher key register
     - 542
     -
   * - control
     - 450
     - not synthesized: phase, jobs, slot tags and handshakes, counted at 450 cells
   * - keystream buffer, B
     - 542
     - each of U + 1 entries

These give the cell count after synthesis:

N(U, d, form) = U * S(form) + G(d) + (U + 1) * B + 5,730

where 5,730 is the sum of feed, text, tag, lengths, counter, cipher key register and control.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Configuration
     - Cells
     - Cell area
     - Text rate
   * - U = 1, d = 16, ``table``
     - 27,784
     - 325,100 um²
     - 10 cycles a block
   * - ``aead`` (U = 1, d = 16, ``tower``)
     - 20,065
     - 256,400 um²
     - 10 cycles a block
   * - ``aead_small`` (U = 1, d = 4, ``tower``)
     - 16,519
     - 218,400 um²
     - 32 cycles a block
   * - U = 2, d = 32, ``tower``
     - 33,012
     - 406,500 um²
     - 5 cycles a block
   * - U = 2, d = 16, ``tower``
     - 28,252
     - 352,300 um²
     - 8 cycles a block, GHASH-bound

The requirement gives the engine about 25,000 cells after synthesis, without idle logic. The target is therefore
counted after synthesis, as the ``cells`` line of the flow's ``synth_stat.txt`` with ABC's buffers included. The
clock tree and the repairs add 15 to 20% on this kit, so the routed block will hold more, and its count is recorded
from the flow run.

The synthesis of the RTL must land within 10% of N for each configuration, or the difference is explained in this
section. The engine holds no logic that is there only for size.

Synthesis of the RTL
~~~~~~~~~~~~~~~~~~~~

The RTL was synthesized by the flow's own synthesis step (``make aead-start`` and ``make aead-small-start``, stopped
after ``synth``), and the table form at U = 1 and d = 16 by the same step on a wrapper that sets ``SBOX_FORM`` (run
record *Engine cell estimate*, section on the RTL). The period is the register-to-register delay at the slow corner
without wires, leaving out the synchronized reset, whose fanout to every flip-flop is buffered only later in the flow.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 10 12 12 12

   * - Configuration
     - N
     - Synthesized
     - Over N
     - Flip-flops
     - ABC buffers
     - Period needed
   * - ``aead`` (U = 1, d = 16, ``tower``)
     - 20,065
     - 22,035
     - 9.8%
     - 1,728
     - 1,852
     - 5.81 ns
   * - ``aead_small`` (U = 1, d = 4, ``tower``)
     - 16,519
     - 17,764
     - 7.5%
     - 1,730
     - 1,445
     - 5.87 ns
   * - U = 1, d = 16, ``table``
     - 27,784
     - 32,842
     - 18.2%
     - 1,728
     - 7,245
     - 4.15 ns

Both configurations land within 10% of N. The engine holds about 260 flip-flops more than the units assumed (the
feed register, round key 1 and the registered select), which accounts for most of the difference. The table form
lands 18.2% over, almost all of it in ABC's buffers: 7,245 in the engine against about 1,900 in the units. The
table S-boxes of the engine take their inputs through the first stage's select rather than straight from registers,
and the S-box decoders' fanout is buffered. This was read from the cell counts only and was not traced further.

``aead`` takes the tower form. Of the balanced configurations, U = 1 and d = 16 in the tower form is the nearest to
25,000 in the synthesis of the RTL, 11.9% below it, while the table form is 31.4% above it and U = 2 with d = 32 is
already 32% above it by the derivation. The tower form has the longer path, 5.81 ns against 4.15 ns. With the tree
and the repairs, ``aead`` should route at 25,300 to 26,400 cells.

``aead_small`` misses the size that the plan gave it, a few thousand cells, and that target stands. Any
configuration holds 20 S-boxes at U = 1, which is 5,180 cells in the smaller form, against 2,260 at the 113 gates of
the smallest published S-box circuit that the plan assumed. GHASH adds 2,060 cells at d = 4 and about 1,160 at d =
1, the keystream buffer 1,084, and the fixed units 5,730 with about 1,200 flip-flops among them, so U and d alone
cannot go below about 15,600 cells. A datapath-width parameter would reach the target: a round that takes one 32-bit
column a cycle, with four S-boxes shared with SubWord, about 1,180 flip-flops and their hold multiplexers, one
MixColumns column, GHASH at d = 1 and the control come to about 4,700 cells. That parameter is not built.

Die and utilization
-------------------

The core is sized from the synthesized netlist at ``CORE_UTILIZATION = 55`` for ``aead`` and 50 for ``aead_small``.
The clock tree and the repairs add 15 to 20% to the cell area on this kit, which brings ``aead`` to 63 to 66%, the
figure of about 65% that the specification asks for. The power ring needs 20 um between the core and the die edge.
The figures below are computed from the synthesized cell area. The flow's floorplan snaps them to its rows and sites.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Figure
     - ``aead``
     - ``aead_small``
   * - cell area after synthesis
     - 281,400 um²
     - 238,000 um²
   * - core (square)
     - 511,600 um², 715 um a side
     - 476,100 um², 690 um a side
   * - rows and sites
     - 189 rows of 1,490 sites
     - 182 rows of 1,437 sites
   * - die (``CORE_MARGIN = 20``)
     - 755 um a side
     - 730 um a side
   * - ports
     - 946
     - 946

The 946 ports go on Metal2 along the top and bottom edges and on Metal3 along the sides, where a 690 um edge has
more than 1,400 tracks, so they fit on any two edges.

Flow settings
-------------

The engine goes through the stock ORFS flow of the IHP SG13G2 platform with every repair step on, from
``blocks/aead/flow/config.mk`` (``aead``) and ``config_small.mk`` (``aead_small``, which includes the first). You run
it with ``make aead-start`` or ``make aead-small-start``. Each stage is run again only when its inputs changed, and
``AEAD_CORES`` (default 12) and ``AEAD_SMALL_CORES`` (default 6) set its threads. The settings that differ from the
platform are given by stage.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Stage
     - Settings
   * - corners
     - The platform's settings read only the typical library (``LIB_FILES`` is ``TYP_LIB_FILES``), so the stock repair
       steps would see neither corner that signoff judges. The engine sets ``CORNERS = slow fast`` and ``LIB_FILES``
       to the platform's ``SLOW_LIB_FILES`` (``sg13g2_stdcell_slow_1p08V_125C.lib``), so that synthesis and ABC map at
       the slow corner. The fast corner is ``sg13g2_stdcell_fast_1p32V_m40C.lib``.
   * - synthesis
     - ``SYNTH_HDL_FRONTEND = slang`` and ``ABC_AREA = 1``. ``ABC_CLOCK_PERIOD_IN_PS`` is set from ``AEAD_PERIOD``,
       because ORFS would otherwise take the period from the SDC's ``create_clock`` line, which here names a Tcl
       variable, and run ABC with ``-D 0``. The area script ignores the period, so the count is the same.
   * - floorplan
     - ``CORE_UTILIZATION = 55`` (50 for ``aead_small``, whose core would otherwise be too small for the power ring),
       ``CORE_ASPECT_RATIO = 1``, ``CORE_MARGIN = 20``. No macro. The platform's ``cut_rows`` cuts the rows and places
       no tap or end cell. ``MAKE_TRACKS`` is ``hooks/tracks.tcl``, which puts the tracks of Metal1 to Metal5 on the
       cells' grid, 0.48 um in x and 0.42 um in y, both from 0, so that every row sits at the same offset to them.
       TopMetal1 keeps 2.28 um from 1.46 um and TopMetal2 4.0 um from 2.0 um.
   * - place
     - ``PLACE_DENSITY = 0.65``, timing and routability driven.
   * - clock tree
     - ``CTS_CLUSTER_SIZE = 8``, because the library's fanout limit of 8 binds the clock tree too, and
       ``CTS_BUF_DISTANCE = 100``. ``SKIP_CTS_REPAIR_TIMING = 1``, and the hook ``hooks/post_cts.tcl`` reads the SDC
       again against the built tree, repairs setup and hold at both corners and legalizes, so that the port budgets
       follow the tree's latency. ``HOLD_SLACK_MARGIN = 0.03`` asks for 30 ps of hold slack over the SDC's 50 ps hold
       uncertainty. No setup margin is set beyond the SDC's 100 ps.
   * - global route
     - ``FASTROUTE_TCL`` is ``hooks/fastroute.tcl``: layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on
       Metal4 to Metal5, and signal routing on the platform's Metal2 to Metal5.
   * - route
     - ``SKIP_INCREMENTAL_REPAIR = 0``, and the stock antenna repair.
   * - finish
     - The platform's fill cells after detailed routing, its metal fill (``USE_FILL = 1``) and its OpenRCX rules.

The SDC (``aead.sdc``) takes its period from the environment variable ``AEAD_PERIOD``, 8.0 ns when it is not set. It
sets 100 ps of setup and 50 ps of hold uncertainty and derates every cell and net delay by 5% (early 0.95, late 1.05).
Inputs are driven by ``sg13g2_buf_4`` and every output drives 10 fF. Port budgets count from the mean clock arrival at
the registers: inputs take at most 40% and at least 2% of the period, and outputs at most 40% and at least 0.
``rst_n`` has no input delay. It is bounded by one period of maximum delay and has no hold check, because it is
released through the reset synchronizer.

Two ports depend on an input of the same cycle through a few gates: ``iv_ready`` on ``key_valid`` and
``text_in_ready`` on ``text_out_ready``. These paths must fit in the 20% of the period that the two budgets leave.

RTL
---

The RTL is in ``blocks/aead/rtl/``. ``blocks/aead/design.json`` and ``design_small.json`` list its files, clock,
reset, testbench and flow for signoff.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``aead_sbox.sv``
     - The S-box in the form that ``SBOX_FORM`` names.
   * - ``aead_round.sv``
     - One round (SubBytes, ShiftRows, MixColumns unless it is the last round, AddRoundKey) and the key step beside
       it, with 20 S-boxes and no register.
   * - ``aead_ghash.sv``
     - The digit-serial multiplier with its operand, accumulator and digit counter.
   * - ``aead_reset_sync.sv``
     - The two-stage reset synchronizer.
   * - ``aead.sv``
     - Top ``aead``: the feed, the round stages, the keystream buffer, the text and tag units and the control.
   * - ``aead_small.sv``
     - Top ``aead_small``, which sets U = 1, d = 4 and ``tower``.

The first stage's select between the returning block and the feed drives 256 multiplexers, so whether the block in
the last stage returns or finishes is decoded from the stage's input and registered beside it (``returning_q``,
``finishing_q``), one cycle ahead. The RTL does not check its parameters. U must divide 10 and d must be a power of
two from 1 to 64, and any other value gives a wrong engine without an error.

``make aead-lint`` runs Verilator's lint with every warning on both tops and on ``aead`` with the table form, and
passes with none.

Reference model and vectors
---------------------------

``blocks/aead/model/aead_model.py`` is the reference model of the engine, written from the standards: the cipher and
key expansion of *Advanced Encryption Standard (AES)* (FIPS 197), sections 5.1 and 5.2, and GHASH, GCTR and the
authenticated encryption and decryption of *Recommendation for Block Cipher Modes of Operation: Galois/Counter Mode
(GCM) and GMAC* (NIST SP 800-38D), sections 6 and 7. It computes the S-box from its definition (the inverse in
GF(2^8), then the affine transformation). It has two multipliers over GF(2^128): Algorithm 1 of SP 800-38D, and the
engine's digit-serial form of `Pipeline and throughput`_, which takes d bits of the operand a step. It also models
one message as the ports carry it: the blocks in, the blocks out with the bytes past the length cleared, and the
result (tag and match flag, or zero and the match flag when decrypting).

``blocks/aead/model/vectors.py`` holds the known-answer vectors, typed in from the standards, each with its source:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Source
     - Vectors
   * - *Advanced Encryption Standard (AES)*, section 5.1.1
     - S-box entries 00 and 53
   * - the same, Appendix A.1
     - words 4 to 7 and 40 to 43 of the expanded key 2b7e1516...
   * - the same, Appendices B and C.1
     - two AES-128 encryptions
   * - *The Galois/Counter Mode of Operation (GCM)* (McGrew and Viega), Appendix B, test cases 1 to 4
     - H, ciphertext and tag of each, E(K, Y0) and GHASH of test case 3, GHASH of test case 2, and the first
       product C1 * H of test cases 2 and 3

``make aead-model`` runs the self-test (``selftest.py``). It prints one line for each check and fails unless all
pass. Besides the vectors it decrypts each test case with its tag and with the tag's last bit flipped, which must
fail the match, compares the digit-serial product with Algorithm 1 on 50 random pairs for every digit from 1 to 64,
and runs the vector generator and checks its file. ``make aead-model-fault`` flips one bit of the expected tag of
test case 4 and fails unless the self-test then fails.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Result
   * - ``make aead-model``
     - 49 of 49 checks pass, in 0.5 s
   * - ``make aead-model-fault``
     - the self-test fails on the flipped tag (48 of 49), so the target passes

A first typing of test case 2's product C1 * H held the value with the length block already added (last byte 37
instead of b7). The self-test failed on it, and the source showed the typing to be wrong.

Testbench vectors
~~~~~~~~~~~~~~~~~

``make aead-vectors`` runs ``gen_vectors.py`` and writes ``build/aead_vectors/aead_vectors.txt`` (seed 2001), for the
engine's SystemVerilog testbench. Each line is one transfer on one port, in the order of the messages. Lines that
begin with ``#`` are comments. Every other line has five fields: the kind in decimal, a 32-digit hexadecimal data
field, two 8-digit hexadecimal fields and a one-digit flag.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Kind
     - Port
     - Fields
   * - 1
     - ``key``
     - data: the key
   * - 2
     - ``iv``
     - data: the IV in its low 96 bits; then ``iv_aad_bytes``, ``iv_text_bytes``; flag: ``iv_decrypt``
   * - 3
     - ``aad``
     - data: the block. Bytes past the length hold noise, which the engine must ignore.
   * - 4
     - ``text_in``
     - data: the block, with noise past the length
   * - 5
     - ``tag_in``
     - data: the received tag
   * - 6
     - ``text_out``
     - data: the expected block, zero past the length
   * - 7
     - ``tag_out``
     - data: the expected ``tag_out_data``; flag: the expected ``tag_out_match``

Kinds 1 to 5 are stimulus and kinds 6 and 7 are what the engine must send. The file holds 34 messages in 358
transfers under three keys. It starts with test cases 3 and 4 as the standard gives them, then test case 4 decrypted
with its tag and with a wrong one. Eleven pairs of messages follow, each encrypted and then decrypted, with AAD and
text lengths (in bytes) of 0 and 0, 0 and 1, 13 and 15, 16 and 16, 20 and 17, 1 and 31, 48 and 32, 0 and 33, 32 and
64, 7 and 100, and 100 and 255, then a decryption with one ciphertext bit flipped. The key then changes twice between
messages, to a random key for two pairs of messages and to the zero key for test cases 1 and 2, and back to the first
key for test case 4 again. The generator stops if the model does not give the standard's tag for test cases 1 to
4. The file is generated and not committed.

Testbench
---------

``blocks/aead/tb/aead_tb.sv`` is a self-checking testbench built with Verilator. It reads the vector file, offers each
stream's transfers in order on its port, and compares every ``text_out`` block and every result with the file. A key
is offered only once every earlier message is done, and a header only under the key that its message was made with.
Every run starts with a reset asserted between clock edges while every input valid is high, checks that no ready and
no output valid rises before the engine leaves reset, and offers the first key in the first cycle after the reset
ends, where it must be taken. In every cycle of every run ``iv_ready`` must be low while ``key_valid`` is high, and a
key must not be taken while a message is open. A run fails unless the file's two decryptions with a wrong tag gave a
low ``tag_out_match``, and it ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog stops a run after 40,000 cycles
without a transfer.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Test
     - Traffic
   * - ``traffic``
     - Every transfer offered at once, outputs always ready.
   * - ``stalls``
     - Inputs offered in 40% of the cycles, outputs ready in 50%, at random.
   * - ``reset``
     - 70% offers and readiness. After 40 to 79 text blocks, while a message is open, the reset is asserted again
       between clock edges for 2 to 5 cycles. The whole file then runs again from its first key, offered in the
       first cycle after the reset ends.
   * - ``same_cycle``
     - Each key change is offered together with the next header in the same cycle.
   * - ``early_key``
     - Each key is offered as soon as the earlier headers are taken, while their messages are still open.
   * - ``backpressure``
     - Outputs ready in 3% of the cycles, so the text output register is full when text is offered.

``make aead-sim`` builds the testbench for ``aead``, for ``aead_small`` and for ``aead`` with the table form, and runs
each test with a fixed seed, 21 runs in 28 s on this machine. It is part of ``make test``. The counts are the cycles
of a whole run, resets included.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Test (seed)
     - ``aead``
     - ``aead_small``
     - ``aead``, ``table``
   * - ``traffic`` (1)
     - 1,963
     - 6,456
     - 1,963
   * - ``stalls`` (2)
     - 2,021
     - 6,483
     - 2,021
   * - ``stalls`` (3)
     - 2,004
     - 6,501
     - 2,004
   * - ``reset`` (4)
     - 2,993
     - 9,741
     - 2,993
   * - ``same_cycle`` (5)
     - 1,968
     - 6,469
     - 1,968
   * - ``early_key`` (6)
     - 1,972
     - 6,462
     - 1,972
   * - ``backpressure`` (7)
     - 5,933
     - 8,818
     - 5,933

Every run passes. ``make aead-sim-fault`` changes the GHASH reduction constant from e1 to e3 in a copy of the RTL
and fails unless the testbench then fails. It does, on the first tag (``tag_out 871ea96c...``, expected
``4d5c2af3...``). The tests ``early_key`` and ``backpressure`` were added after signoff's mutants left two survivors,
a key taken in any phase and a text block taken while the output register is full. Each new test was run once
against the mutant it targets and failed.

The same testbench, with the parameters changed in a copy of it, also passed ``traffic``, ``reset`` and
``same_cycle`` at U = 2 with d = 32, U = 5 with d = 64 and U = 10 with d = 8. Those runs are not part of any target.
``signoff run signoff/aead_small.toml --only function`` and the same for ``aead.toml`` passed design, bench (all
seven runs), coverage and mutants. Gate simulation passed every run on the synthesized netlist from three random
starts and from all ones, and failed for want of the final netlist, because the flow has not run past synthesis.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - ``aead``
     - ``aead_small``
   * - lines covered
     - 218 of 218
     - 218 of 218
   * - branches covered
     - 143 of 144
     - 143 of 144
   * - mutants caught, all
     - 29 of 30
     - 30 of 30
   * - mutants caught, control
     - 18 of 20
     - 19 of 20

The branch not covered is a message with AAD and no text, because the vector file has no such message. The
survivors stick bit 9 of the block counter (``aead_small``), bit 28 of the text byte count and bit 27 of the AAD
byte count, which no message of the file reaches, and invert the job test that marks the hash key job as started
(``aead``). That last mutant starts a second hash key job after the first, which computes the same H and only holds
``key_ready`` low for ten more cycles, and no test times ``key_ready``.

No test reaches a counter past 2^9 blocks or lengths near 2^32, so the counter's upper bits and the length
registers' upper bits are not exercised. Icarus Verilog was not used.
