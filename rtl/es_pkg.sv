package es_pkg;

  // beat and packet
  localparam int BEAT_BYTES = 128;
  localparam int BEAT_BITS = 1024;
  localparam int MAX_PACKET_BYTES = 9728;
  localparam int MAX_PACKET_CELLS = 76;
  localparam int TRAILER_BYTES = 16;
  localparam logic [7:0] TRAILER_FORMAT = 8'h01;

  // buffer
  localparam int BANK_CELLS = 256;
  localparam int SLICES = 8;
  localparam int DESC_ENTRIES = 512;
  localparam int CELL_RESERVE = 2;
  localparam int DESC_RESERVE = 3;

  // configuration
  localparam int NUM_CLASSES = 4;
  localparam int NUM_PORTS = 16;
  localparam int NUM_COUNTERS = NUM_CLASSES * 3;

  typedef struct packed {
    logic [63:0] timestamp;
    logic [13:0] orig_len;
    logic [13:0] stored_len;
    logic [3:0]  port;
    logic [1:0]  traffic_class;
    logic        trimmed;
  } es_packet_info_t;

  typedef struct packed {
    es_packet_info_t info;
    logic            discard;
  } es_desc_t;

  typedef struct packed {
    logic [BEAT_BITS-1:0] data;
    logic                 sop;
    logic                 eop;
    logic [6:0]           empty;
    logic                 cut;
    es_packet_info_t      info;
  } es_egress_entry_t;

endpackage
