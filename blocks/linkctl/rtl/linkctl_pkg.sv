// Link controller frame codes and CRC

package linkctl_pkg;

  localparam int LANE_BITS = 32;

  // Header type field, bits 31:28 of a control word
  localparam logic [3:0] TYPE_IDLE     = 4'h0;
  localparam logic [3:0] TYPE_DATA     = 4'h1;
  localparam logic [3:0] TYPE_ACK      = 4'h2;
  localparam logic [3:0] TYPE_NAK      = 4'h3;
  localparam logic [3:0] TYPE_INIT     = 4'h4;
  localparam logic [3:0] TYPE_INIT_ACK = 4'h5;
  localparam logic [3:0] TYPE_UP       = 4'h6;
  localparam logic [3:0] TYPE_STOP     = 4'hf;

  localparam logic [31:0] IDLE_WORD = 32'h0000_0000;
  localparam logic [31:0] STOP_WORD = 32'hf05a_5a0f;

  // Events from the receive checker to the transmit side
  localparam logic [2:0] EVENT_ACK      = 3'd0;
  localparam logic [2:0] EVENT_NAK      = 3'd1;
  localparam logic [2:0] EVENT_STOP     = 3'd2;
  localparam logic [2:0] EVENT_INIT     = 3'd3;
  localparam logic [2:0] EVENT_INIT_ACK = 3'd4;
  localparam logic [2:0] EVENT_UP       = 3'd5;
  localparam logic [2:0] EVENT_SEND_ACK = 3'd6;
  localparam logic [2:0] EVENT_SEND_NAK = 3'd7;

  localparam logic [31:0] CRC_POLYNOMIAL = 32'h04c1_1db7;
  localparam logic [31:0] CRC_INITIAL    = 32'hffff_ffff;

  // Advance a CRC-32 over one word, most significant bit first
  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 31; i >= 0; i--) begin
      next = {next[30:0], 1'b0} ^ ((next[31] ^ data[i]) ? CRC_POLYNOMIAL : 32'h0);
    end
    return next;
  endfunction

  function automatic logic [31:0] header_word(input logic [3:0] kind, input logic [7:0] number);
    return {kind, 20'h0, number};
  endfunction

endpackage
