// Shared types and sizes of Ussela-PNT
package ussela_pnt_pkg;

  localparam int TONES = 1584;
  localparam int LAST_INDEX = 1583;
  localparam int WORDS = 198;
  localparam int BUFFERS = 3;
  localparam int LAYERS = 2;

  // Symbol tag
  typedef struct packed {
    logic [1:0]  buffer;
    logic        slot_first;
    logic        burst_end;
    logic        restart;
    logic [3:0]  symbol;
    logic [15:0] slot;
    logic [10:0] last_index;
  } symbol_tag_t;

  // Per-layer settings
  typedef struct packed {
    logic [10:0] first_start;
    logic [10:0] spacing;
    logic [7:0]  count;
    logic [3:0]  length;
    logic [30:0] seed;
    logic [15:0] amplitude;
  } layer_config_t;

  // Per-TRP noise settings, index 0 CPE, 1 tap p, 2 tap m
  typedef struct packed {
    logic [2:0][23:0] process_noise;
    logic [2:0][23:0] observation_noise;
  } trp_config_t;

  // Per-symbol correlator totals of one layer
  typedef struct packed {
    logic signed [25:0] a0_i;
    logic signed [25:0] a0_q;
    logic signed [25:0] ap_i;
    logic signed [25:0] ap_q;
    logic signed [25:0] am_i;
    logic signed [25:0] am_q;
    logic signed [11:0] c_i;
    logic signed [11:0] c_q;
    logic [10:0]        n0;
    logic [9:0]         n1;
  } totals_t;

  // Tracked taps of one TRP, Q16.8
  typedef struct packed {
    logic signed [23:0] x0_i;
    logic signed [23:0] x0_q;
    logic signed [23:0] xp_i;
    logic signed [23:0] xp_q;
    logic signed [23:0] xm_i;
    logic signed [23:0] xm_q;
  } tracked_taps_t;

  // Equalizer taps of one layer
  typedef struct packed {
    logic signed [11:0] c0_i;
    logic signed [11:0] c0_q;
    logic signed [7:0]  cp_i;
    logic signed [7:0]  cp_q;
    logic signed [7:0]  cm_i;
    logic signed [7:0]  cm_q;
  } layer_taps_t;

  // Result formats of the arithmetic engine
  typedef enum logic [3:0] {
    FORMAT_RAW,
    FORMAT_SIGNED_24,
    FORMAT_UNSIGNED_24,
    FORMAT_GAIN,
    FORMAT_UNSIGNED_32,
    FORMAT_SIGNED_32,
    FORMAT_SIGNED_18,
    FORMAT_SIGNED_12,
    FORMAT_SIGNED_8
  } result_format_t;

  // One operation of the arithmetic engine. A multiply forms
  // (left - right) value + addend and narrows it by shift into format; a
  // reciprocal takes left + right. The destination is the client's own code.
  typedef struct packed {
    logic               multiply;
    logic signed [37:0] left;
    logic signed [25:0] right;
    logic signed [23:0] value;
    logic signed [40:0] addend;
    logic               accumulate;
    logic [1:0]         last_pass;
    logic [5:0]         shift;
    result_format_t     format;
    logic [5:0]         destination;
  } engine_operation_t;

endpackage
