// Shared types and sizes of the record re-encryption engine
package tlsr_pkg;

  // sizes
  localparam int LINKS      = 3;
  localparam int ENGINES    = 5;
  localparam int FLOW_W     = 10;          // flow number, up to 1,024 flows
  localparam int RING_BYTES = 16384;       // per-flow ingress ring and per-link egress ring
  localparam int RING_W     = 14;          // byte offset in a ring
  localparam int REC_MAX    = 4096;        // largest record content
  localparam int LEN_W      = 13;          // record content length, 0 to 4,096
  localparam int EPOCH_W    = 4;           // link epoch, bumped at every entry to restart
  localparam int STAMP_W    = 24;          // core_clk cycles, wraps every 107 ms
  localparam int DW_ADDR_W  = 21;          // SRAM double-word address (8 bytes)
  localparam int BOUND_MAX  = 8;           // boundaries a flow may have outstanding
  localparam int BOUND_CHARGE = 2048;      // ring room charged for each boundary
  localparam int SLOT_RD_CREDITS = 12;     // read requests a slot may have in the shell's queue
  localparam int SLOT_EG_CREDITS = 12;     // ring writes a slot may have in the shell's queue

  // SRAM map, in double words
  localparam logic [DW_ADDR_W-1:0] KEY_AREA_DW = 21'h1E_0000;   // byte 0xF0_0000
  localparam int KEY_ENTRY_DW = 8;                              // 64 bytes per flow

  // cipher suites
  typedef enum logic [1:0] {
    SUITE_AES128_GCM = 2'd0,
    SUITE_AES256_GCM = 2'd1,
    SUITE_CHACHA20   = 2'd2
  } suite_e;

  // engine classes, as read from ENGINE_CLASS
  typedef enum logic [1:0] {
    CLASS_AES_GCM = 2'd0,
    CLASS_CHACHA  = 2'd1
  } engine_class_e;

  // Engine job. Byte 0 of every multi-byte field sits in its most significant
  // byte, as the bytes appear in the standards. AES-128 keys use key[255:128].
  typedef struct packed {
    logic                 prep;        // key preparation: H = E_K(0^128), no record
    suite_e               suite;
    logic [255:0]         key;
    logic [95:0]          iv;
    logic [127:0]         hkey;        // GHASH key H, AES-GCM only
    logic [63:0]          seq;
    logic [7:0]           ctype;       // inner content type
    logic [LEN_W-1:0]     length;      // content bytes, 1 to 4,096
    logic [FLOW_W-1:0]    flow;
    logic [1:0]           link;
    logic [EPOCH_W-1:0]   epoch;       // link epoch, or key install tag for prep jobs
    logic [RING_W-1:0]    src;         // first content byte in the flow's ingress ring
    logic [RING_W-1:0]    dst;         // chunk header in the link's egress ring
  } job_t;

  // Engine result, one per job when its last byte is written
  typedef struct packed {
    logic                 prep;
    logic [FLOW_W-1:0]    flow;
    logic [1:0]           link;
    logic [EPOCH_W-1:0]   epoch;
    logic [RING_W-1:0]    dst;
    logic [LEN_W+5:0]     bytes;       // chunk bytes written: length + 26
    logic [LEN_W-1:0]     length;      // content bytes released from the ingress ring
    logic [127:0]         hkey;        // prep result
  } result_t;

  // Egress ring write, double-word wide with byte enables. Lane i holds the
  // byte at ring offset 8*addr + i.
  typedef struct packed {
    logic [1:0]           link;
    logic [EPOCH_W-1:0]   epoch;
    logic [RING_W-4:0]    addr;
    logic [63:0]          data;
    logic [7:0]           be;
  } ering_wr_t;

  // SRAM request from the core side. Lane i of data and be is byte 8*addr + i.
  // Lanes 0 to 3 live in SRAM 0 (left), lanes 4 to 7 in SRAM 1 (right).
  typedef struct packed {
    logic                 write;
    logic [DW_ADDR_W-1:0] addr;
    logic [63:0]          data;
    logic [7:0]           be;
  } sram_req_t;

  // ingress message types
  typedef enum logic [7:0] {
    MSG_NOP        = 8'h00,
    MSG_SPAN       = 8'h01,
    MSG_WINDOW     = 8'h02,
    MSG_LIMIT      = 8'h03,
    MSG_KEY_SWITCH = 8'h04,
    MSG_RESUME     = 8'h05
  } msg_type_e;

  // Control event from a link's message parser to the flow context. A SPAN
  // produces SPAN_BEGIN, answered with the ring offset to write, and
  // SPAN_END once its last byte has been accepted by the SRAM port.
  typedef enum logic [2:0] {
    EV_SPAN_BEGIN = 3'd0,
    EV_SPAN_END   = 3'd1,
    EV_WINDOW     = 3'd2,
    EV_LIMIT      = 3'd3,
    EV_KEY_SWITCH = 3'd4,
    EV_RESUME     = 3'd5
  } event_e;

  typedef struct packed {
    event_e               kind;
    logic [FLOW_W-1:0]    flow;
    logic [7:0]           ctype;       // SPAN_BEGIN, or generation in bit 0 for KEY_SWITCH
    logic [15:0]          length;      // SPAN_BEGIN and SPAN_END, or LIMIT value
    logic [31:0]          value;       // WINDOW edge, RESUME window position, span stamp
    logic [63:0]          seq;         // RESUME next sequence number
    logic [EPOCH_W-1:0]   epoch;       // link epoch in which the message was read
  } event_t;

  typedef struct packed {
    logic                 ok;          // false: the flow is halted, drop the span bytes
    logic [RING_W-1:0]    offset;      // ring offset of the span's first byte
  } span_grant_t;

  // Key install from the register port
  typedef struct packed {
    logic [FLOW_W-1:0]    flow;
    logic [1:0]           link;
    suite_e               suite;
    logic                 gen;
    logic [255:0]         key;
    logic [95:0]          iv;
  } install_t;

  typedef enum logic [3:0] {
    INST_ACTIVE            = 4'd0,
    INST_PENDING           = 4'd1,
    INST_SUITE_UNSUPPORTED = 4'd2,
    INST_PENDING_BUSY      = 4'd3,
    INST_BAD_FLOW          = 4'd4
  } install_code_e;

  // TLS record header of a sealed record with this content length
  function automatic logic [39:0] record_header(input logic [LEN_W-1:0] length);
    logic [15:0] wire_len;
    wire_len = 16'(length) + 16'd17;
    return {8'h17, 8'h03, 8'h03, wire_len};
  endfunction

endpackage
