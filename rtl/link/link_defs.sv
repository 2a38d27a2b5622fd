// Link framing constants, frame descriptors and the Ethernet CRC
package link_defs;

  localparam logic [15:0] ETHERTYPE    = 16'h88B5;
  localparam int          STREAM_MAX   = 1484;      // stream bytes in one frame
  localparam int          PAD_TO       = 30;        // stream bytes below which a frame is padded
  localparam logic [31:0] CRC_RESIDUE  = 32'hDEBB20E3;

  // link header flags
  localparam int FLAG_RESTART    = 0;
  localparam int FLAG_ECHO_VALID = 1;

  // one frame for the transmitter
  typedef struct packed {
    logic        restart;
    logic [3:0]  epoch;
    logic [31:0] offset;
    logic [10:0] length;
  } tx_desc_t;

  // receive state shown in every frame we send, with the epoch it belongs to
  typedef struct packed {
    logic [3:0]  epoch;
    logic        echo_valid;
    logic [7:0]  echo;
    logic [31:0] ack;
    logic [31:0] window;
  } tx_snap_t;

  // IEEE 802.3 CRC-32, reflected, one byte
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++) c = (c >> 1) ^ ((c[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return c;
  endfunction

  // a later than b in 32-bit serial arithmetic, one carry chain
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic later(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] d;
    d = b - a;
    return d[31];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
