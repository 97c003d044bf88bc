// Shared types and sizes

package mtr_pkg;

  localparam int PORTS = 4;
  localparam int BANKS = 8;
  localparam int INDEX_BITS = 10;
  localparam int ADDR_BITS = 7;
  localparam int LENGTH_BITS = 14;
  localparam int SEQ_BITS = 5;
  localparam int TAG_BITS = 5;
  localparam int WORD_BITS = 64;
  localparam int PROFILES = 16;
  localparam int PROFILE_BITS = 25;
  localparam int TICK_BITS = 16;
  localparam int HEADER_BITS = 512;
  localparam int FLIT_BITS = 85;

  // Meter word fields
  localparam int WORD_PROFILE_LSB = 60;
  localparam int WORD_PREVIOUS_LSB = 40;
  localparam int WORD_STAMP_LSB = 24;
  localparam int WORD_COUNT_LSB = 0;

  // Ring flit kinds and status codes
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_WRITE_RESPONSE = 2'd3;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_CORE_RESET = 2'd2;
  localparam logic [1:0] STATUS_BAD = 2'd3;

  // One group: the requests of a beat to one meter, by port
  typedef struct packed {
    logic [ADDR_BITS-1:0] addr;
    logic [PORTS-1:0] request_valid;
    logic [PORTS-1:0][LENGTH_BITS-1:0] length;
    logic [PORTS-1:0][TAG_BITS-1:0] tag;
    logic tick_lsb;
  } group_t;

  // One profile as the ring writes it
  typedef struct packed {
    logic mode;
    logic [7:0] first_mantissa;
    logic [3:0] first_exponent;
    logic [7:0] second_mantissa;
    logic [3:0] second_exponent;
  } profile_t;

  // Window clock of one profile at the present and the previous tick
  typedef struct packed {
    logic [TICK_BITS-1:0] number;
    logic [2:0] eighths;
    logic [TICK_BITS-1:0] previous_number;
    logic [2:0] previous_eighths;
  } window_clock_t;

endpackage
