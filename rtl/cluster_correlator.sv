// Cluster correlator of one layer
//
// We place each tone of the symbol stream in its PTRS cluster, multiply it by
// the conjugated pilots and sum the three correlations per cluster in
// one-register saturating accumulators, which the cycle after the cluster's
// end adds into the symbol totals. Tm(k) is added on tone k + 1, when that tone
// shows that k was not the cluster's last, so a short symbol needs no
// correction. The totals, the counts and the pilot lag sum are offered to the
// tracker with the symbol's tag once the symbol's last beat has passed. The
// ingress lets no symbol end while our totals are pending, so the tag is
// taken straight from the end beat.
module cluster_correlator
  import ussela_pnt_pkg::*;
#(
  parameter int LAYER = 0
) (
  input  logic          clock,
  input  logic          reset,
  input  logic          scan_enable,

  input  logic          stream_valid,
  input  logic          stream_has_tone,
  input  logic          stream_first,
  input  logic          stream_end,
  input  logic [10:0]   stream_index,
  input  logic [31:0]   stream_tone0,
  input  logic [31:0]   stream_tone1,
  input  symbol_tag_t   stream_tag,

  input  layer_config_t layer_config,

  output logic          totals_valid,
  input  logic          totals_ready,
  output totals_t       totals,
  output symbol_tag_t   totals_tag,
  output logic          totals_pending
);

  localparam int SUM_WIDTH = 26;

  // ---------------------------------------------------------------------------
  // Stream register
  // ---------------------------------------------------------------------------

  logic        input_valid;
  logic        input_has_tone;
  logic        input_first;
  logic        input_end;
  logic [10:0] input_index;
  logic        input_slot_first;
  logic [3:0]  input_symbol;
  logic [31:0] input_tone;
  logic        input_clock;

  always_ff @(posedge clock) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_has_tone <= 1'b0;
      input_first <= 1'b0;
      input_end <= 1'b0;
    end else begin
      input_valid <= stream_valid;
      input_has_tone <= stream_valid && stream_has_tone;
      input_first <= stream_valid && stream_first;
      input_end <= stream_valid && stream_end;
    end
  end

  clock_gate u_input_gate (
    .clk(clock),
    .enable(stream_valid || reset),
    .test_enable(scan_enable),
    .gated_clk(input_clock)
  );

  always_ff @(posedge input_clock) begin
    if (reset) begin
      input_index <= '0;
      input_slot_first <= 1'b0;
      input_symbol <= '0;
    end else begin
      input_index <= stream_index;
      input_slot_first <= stream_tag.slot_first;
      input_symbol <= stream_tag.symbol;
    end
  end

  always_ff @(posedge input_clock) begin
    input_tone <= (LAYER == 0) ? stream_tone0 : stream_tone1;
  end

  // ---------------------------------------------------------------------------
  // Stage copy of the layer settings
  // ---------------------------------------------------------------------------

  // The active bank changes in the cycle after slot_start, which is the cycle
  // in which the slot's first tone sits in the stream register, so we load
  // from there. Reset loads the active bank's reset values.
  logic        config_load;
  logic        config_clock;
  logic [11:0] config_first_start;
  logic [11:0] config_first_start_before;
  logic [11:0] config_spacing;
  logic [11:0] config_spacing_before;
  logic        config_spacing_one;
  logic [7:0]  config_count;
  logic [2:0]  config_length_rest;
  logic [30:0] config_seed;
  logic [7:0]  count_limited;
  logic [3:0]  length_limited;
  logic        unused_amplitude;

  assign config_load = input_has_tone && input_first && input_slot_first;
  assign count_limited = (layer_config.count > 8'd128) ? 8'd128 : layer_config.count;
  assign length_limited = (layer_config.length < 4'd2) ? 4'd2 : ((layer_config.length > 4'd8) ? 4'd8 : layer_config.length);
  assign unused_amplitude = ^layer_config.amplitude;

  clock_gate u_config_gate (
    .clk(clock),
    .enable(config_load || reset),
    .test_enable(scan_enable),
    .gated_clk(config_clock)
  );

  always_ff @(posedge config_clock) begin
    config_first_start <= {1'b0, layer_config.first_start};
    config_first_start_before <= {1'b0, layer_config.first_start} - 12'd1;
    config_spacing <= {1'b0, layer_config.spacing};
    config_spacing_before <= {1'b0, layer_config.spacing} - 12'd1;
    config_spacing_one <= layer_config.spacing == 11'd1;
    config_count <= count_limited;
    config_length_rest <= 3'(length_limited - 4'd1);
    config_seed <= layer_config.seed;
  end

  // ---------------------------------------------------------------------------
  // Cluster placement
  // ---------------------------------------------------------------------------

  logic        tone_valid;
  logic        tone_has_tone;
  logic        tone_first;
  logic        tone_end;
  logic        tone_band_edge;
  logic [10:0] tone_index;
  logic [3:0]  tone_symbol;
  logic [31:0] tone_value;
  logic        tone_clock;

  always_ff @(posedge clock) begin
    if (reset) begin
      tone_valid <= 1'b0;
      tone_has_tone <= 1'b0;
      tone_first <= 1'b0;
      tone_end <= 1'b0;
    end else begin
      tone_valid <= input_valid;
      tone_has_tone <= input_has_tone;
      tone_first <= input_first;
      tone_end <= input_end;
    end
  end

  clock_gate u_tone_gate (
    .clk(clock),
    .enable(input_valid || reset),
    .test_enable(scan_enable),
    .gated_clk(tone_clock)
  );

  always_ff @(posedge tone_clock) begin
    if (reset) begin
      tone_band_edge <= 1'b0;
      tone_index <= '0;
      tone_symbol <= '0;
    end else begin
      tone_band_edge <= input_index == 11'(LAST_INDEX);
      tone_index <= input_index;
      tone_symbol <= input_symbol;
    end
  end

  always_ff @(posedge tone_clock) begin
    tone_value <= input_tone;
  end

  // next_start_before is next_start - 1, so the start of tone k + 1 is seen on tone k
  logic [11:0] next_start;
  logic [11:0] next_start_before;
  logic [7:0]  starts_left;
  logic [2:0]  cluster_left;
  logic [11:0] current_next_start;
  logic [11:0] current_next_start_before;
  logic [7:0]  current_starts_left;
  logic [2:0]  current_cluster_left;
  logic [11:0] index_wide;
  logic        cluster_start;
  logic        cluster_continues;
  logic        in_cluster;
  logic        following_start;
  logic        length_reached;
  logic        cluster_last;
  logic        place_clock;

  assign current_next_start = tone_first ? config_first_start : next_start;
  assign current_next_start_before = tone_first ? config_first_start_before : next_start_before;
  assign current_starts_left = tone_first ? config_count : starts_left;
  assign current_cluster_left = tone_first ? 3'd0 : cluster_left;
  assign index_wide = {1'b0, tone_index};

  assign cluster_start = tone_has_tone && (index_wide == current_next_start) && (current_starts_left != 8'd0);
  assign cluster_continues = tone_has_tone && !cluster_start && (current_cluster_left != 3'd0);
  assign in_cluster = cluster_start || cluster_continues;
  assign following_start = cluster_start ? (config_spacing_one && (current_starts_left != 8'd1)) : ((index_wide == current_next_start_before) && (current_starts_left != 8'd0));
  assign length_reached = cluster_continues && (current_cluster_left == 3'd1);
  assign cluster_last = in_cluster && (length_reached || tone_band_edge || following_start);

  clock_gate u_place_gate (
    .clk(clock),
    .enable(tone_has_tone || reset),
    .test_enable(scan_enable),
    .gated_clk(place_clock)
  );

  always_ff @(posedge place_clock) begin
    if (reset) begin
      next_start <= '0;
      next_start_before <= '0;
      starts_left <= '0;
      cluster_left <= '0;
    end else begin
      next_start <= cluster_start ? (index_wide + config_spacing) : current_next_start;
      next_start_before <= cluster_start ? (index_wide + config_spacing_before) : current_next_start_before;
      starts_left <= current_starts_left - 8'(cluster_start);
      cluster_left <= cluster_start ? config_length_rest : (cluster_continues ? (current_cluster_left - 3'd1) : 3'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Pilots and terms
  // ---------------------------------------------------------------------------

  logic               placed_valid;
  logic               placed_has_tone;
  logic               placed_end;
  logic               placed_in_cluster;
  logic               placed_cluster_first;
  logic               placed_cluster_last;
  logic signed [15:0] tone_i;
  logic signed [15:0] tone_q;
  logic signed [16:0] placed_sum;
  logic signed [16:0] placed_difference;
  logic               sum_clock;

  always_ff @(posedge clock) begin
    if (reset) begin
      placed_valid <= 1'b0;
      placed_has_tone <= 1'b0;
      placed_end <= 1'b0;
      placed_in_cluster <= 1'b0;
      placed_cluster_first <= 1'b0;
      placed_cluster_last <= 1'b0;
    end else begin
      placed_valid <= tone_valid;
      placed_has_tone <= tone_has_tone;
      placed_end <= tone_end;
      placed_in_cluster <= in_cluster;
      placed_cluster_first <= cluster_start;
      placed_cluster_last <= cluster_last;
    end
  end

  // I + Q and I - Q of the tone, from which every term is formed
  assign tone_i = tone_value[31:16];
  assign tone_q = tone_value[15:0];

  clock_gate u_sum_gate (
    .clk(clock),
    .enable(tone_has_tone || reset),
    .test_enable(scan_enable),
    .gated_clk(sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    placed_sum <= 17'(tone_i) + 17'(tone_q);
    placed_difference <= 17'(tone_i) - 17'(tone_q);
  end

  // generator loaded as tone 0 leaves placement, stepped as each in-cluster tone leaves
  logic pilot_load;
  logic pilot_step;
  logic pilot_i;
  logic pilot_q;

  assign pilot_load = tone_has_tone && tone_first;
  assign pilot_step = placed_in_cluster;

  pilot_sequence u_pilot (
    .clock(clock),
    .reset(reset),
    .load(pilot_load),
    .seed(config_seed),
    .symbol(tone_symbol),
    .step(pilot_step),
    .pilot_i(pilot_i),
    .pilot_q(pilot_q)
  );

  // previous in-cluster tone and its pilot
  logic               previous_pilot_i;
  logic               previous_pilot_q;
  logic signed [16:0] previous_sum;
  logic signed [16:0] previous_difference;
  logic               previous_clock;

  clock_gate u_previous_gate (
    .clk(clock),
    .enable(pilot_step || reset),
    .test_enable(scan_enable),
    .gated_clk(previous_clock)
  );

  always_ff @(posedge previous_clock) begin
    if (reset) begin
      previous_pilot_i <= 1'b0;
      previous_pilot_q <= 1'b0;
    end else begin
      previous_pilot_i <= pilot_i;
      previous_pilot_q <= pilot_q;
    end
  end

  always_ff @(posedge previous_clock) begin
    previous_sum <= placed_sum;
    previous_difference <= placed_difference;
  end

  // T0 = r(k) conj(p(k)), Tp = r(k) conj(p(k-1)), Tm(k-1) = r(k-1) conj(p(k))
  logic               placed_continued;
  logic signed [17:0] center_i;
  logic signed [17:0] center_q;
  logic signed [17:0] plus_i;
  logic signed [17:0] plus_q;
  logic signed [17:0] minus_i;
  logic signed [17:0] minus_q;

  assign placed_continued = placed_in_cluster && !placed_cluster_first;

  pilot_product u_center (
    .tone_sum(placed_sum),
    .tone_difference(placed_difference),
    .pilot_i(pilot_i),
    .pilot_q(pilot_q),
    .product_i(center_i),
    .product_q(center_q)
  );

  pilot_product u_plus (
    .tone_sum(placed_sum),
    .tone_difference(placed_difference),
    .pilot_i(previous_pilot_i),
    .pilot_q(previous_pilot_q),
    .product_i(plus_i),
    .product_q(plus_q)
  );

  pilot_product u_minus (
    .tone_sum(previous_sum),
    .tone_difference(previous_difference),
    .pilot_i(pilot_i),
    .pilot_q(pilot_q),
    .product_i(minus_i),
    .product_q(minus_q)
  );

  // lag product p(k) conj(p(k-1)), each component -2, 0 or 2
  logic              lag_i_positive;
  logic              lag_i_negative;
  logic              lag_q_positive;
  logic              lag_q_negative;
  logic signed [2:0] lag_i;
  logic signed [2:0] lag_q;

  assign lag_i_positive = (pilot_i == previous_pilot_i) && (pilot_q == previous_pilot_q);
  assign lag_i_negative = (pilot_i != previous_pilot_i) && (pilot_q != previous_pilot_q);
  assign lag_q_positive = (pilot_q == previous_pilot_i) && (pilot_i != previous_pilot_q);
  assign lag_q_negative = (pilot_q != previous_pilot_i) && (pilot_i == previous_pilot_q);
  assign lag_i = lag_i_positive ? 3'sd2 : (lag_i_negative ? -3'sd2 : 3'sd0);
  assign lag_q = lag_q_positive ? 3'sd2 : (lag_q_negative ? -3'sd2 : 3'sd0);

  // ---------------------------------------------------------------------------
  // Term register
  // ---------------------------------------------------------------------------

  logic               term_valid;
  logic               term_has_tone;
  logic               term_end;
  logic               term_in_cluster;
  logic               term_cluster_first;
  logic               term_cluster_last;
  logic               term_continued;
  logic signed [17:0] term_a0_i;
  logic signed [17:0] term_a0_q;
  logic signed [17:0] term_ap_i;
  logic signed [17:0] term_ap_q;
  logic signed [17:0] term_am_i;
  logic signed [17:0] term_am_q;
  logic signed [2:0]  term_lag_i;
  logic signed [2:0]  term_lag_q;
  logic               term_clock;

  always_ff @(posedge clock) begin
    if (reset) begin
      term_valid <= 1'b0;
      term_has_tone <= 1'b0;
      term_end <= 1'b0;
      term_in_cluster <= 1'b0;
      term_cluster_first <= 1'b0;
      term_cluster_last <= 1'b0;
      term_continued <= 1'b0;
    end else begin
      term_valid <= placed_valid;
      term_has_tone <= placed_has_tone;
      term_end <= placed_end;
      term_in_cluster <= placed_in_cluster;
      term_cluster_first <= placed_cluster_first;
      term_cluster_last <= placed_cluster_last;
      term_continued <= placed_continued;
    end
  end

  clock_gate u_term_gate (
    .clk(clock),
    .enable(placed_in_cluster || reset),
    .test_enable(scan_enable),
    .gated_clk(term_clock)
  );

  always_ff @(posedge term_clock) begin
    if (reset) begin
      term_lag_i <= '0;
      term_lag_q <= '0;
    end else begin
      term_lag_i <= lag_i;
      term_lag_q <= lag_q;
    end
  end

  always_ff @(posedge term_clock) begin
    term_a0_i <= center_i;
    term_a0_q <= center_q;
    term_ap_i <= placed_continued ? plus_i : 18'sd0;
    term_ap_q <= placed_continued ? plus_q : 18'sd0;
    term_am_i <= placed_continued ? minus_i : 18'sd0;
    term_am_q <= placed_continued ? minus_q : 18'sd0;
  end

  // ---------------------------------------------------------------------------
  // Cluster accumulators
  // ---------------------------------------------------------------------------

  // Each one is a single-cycle loop through a prefix adder and saturation, with
  // no timing exception.
  logic                        cluster_clock;
  logic signed [SUM_WIDTH-1:0] cluster_sum_a0_i;
  logic signed [SUM_WIDTH-1:0] cluster_sum_a0_q;
  logic signed [SUM_WIDTH-1:0] cluster_sum_ap_i;
  logic signed [SUM_WIDTH-1:0] cluster_sum_ap_q;
  logic signed [SUM_WIDTH-1:0] cluster_sum_am_i;
  logic signed [SUM_WIDTH-1:0] cluster_sum_am_q;
  logic signed [SUM_WIDTH-1:0] cluster_next_a0_i;
  logic signed [SUM_WIDTH-1:0] cluster_next_a0_q;
  logic signed [SUM_WIDTH-1:0] cluster_next_ap_i;
  logic signed [SUM_WIDTH-1:0] cluster_next_ap_q;
  logic signed [SUM_WIDTH-1:0] cluster_next_am_i;
  logic signed [SUM_WIDTH-1:0] cluster_next_am_q;

  saturating_adder #(.WIDTH(SUM_WIDTH)) u_cluster_a0_i (.addend_a(cluster_sum_a0_i), .addend_b(SUM_WIDTH'(term_a0_i)), .sum(cluster_next_a0_i));
  saturating_adder #(.WIDTH(SUM_WIDTH)) u_cluster_a0_q (.addend_a(cluster_sum_a0_q), .addend_b(SUM_WIDTH'(term_a0_q)), .sum(cluster_next_a0_q));
  saturating_adder #(.WIDTH(SUM_WIDTH)) u_cluster_ap_i (.addend_a(cluster_sum_ap_i), .addend_b(SUM_WIDTH'(term_ap_i)), .sum(cluster_next_ap_i));
  saturating_adder #(.WIDTH(SUM_WIDTH)) u_cluster_ap_q (.addend_a(cluster_sum_ap_q), .addend_b(SUM_WIDTH'(term_ap_q)), .sum(cluster_next_ap_q));
  saturating_adder #(.WIDTH(SUM_WIDTH)) u_cluster_am_i (.addend_a(cluster_sum_am_i), .addend_b(SUM_WIDTH'(term_am_i)), .sum(cluster_next_am_i));
  saturating_adder #(.WIDTH(SUM_WIDTH)) u_cluster_am_q (.addend_a(cluster_sum_am_q), .addend_b(SUM_WIDTH'(term_am_q)), .sum(cluster_next_am_q));

  clock_gate u_cluster_gate (
    .clk(clock),
    .enable(term_in_cluster || reset),
    .test_enable(scan_enable),
    .gated_clk(cluster_clock)
  );

  always_ff @(posedge cluster_clock) begin
    cluster_sum_a0_i <= term_cluster_first ? SUM_WIDTH'(term_a0_i) : cluster_next_a0_i;
    cluster_sum_a0_q <= term_cluster_first ? SUM_WIDTH'(term_a0_q) : cluster_next_a0_q;
    cluster_sum_ap_i <= term_cluster_first ? SUM_WIDTH'(term_ap_i) : cluster_next_ap_i;
    cluster_sum_ap_q <= term_cluster_first ? SUM_WIDTH'(term_ap_q) : cluster_next_ap_q;
    cluster_sum_am_i <= term_cluster_first ? SUM_WIDTH'(term_am_i) : cluster_next_am_i;
    cluster_sum_am_q <= term_cluster_first ? SUM_WIDTH'(term_am_q) : cluster_next_am_q;
  end

  // A cluster ends on its flagged last tone, or at the close beat of a short
  // symbol while it is still open.
  logic cluster_open;
  logic cluster_done;
  logic symbol_done;

  always_ff @(posedge clock) begin
    if (reset) begin
      cluster_open <= 1'b0;
      cluster_done <= 1'b0;
      symbol_done <= 1'b0;
    end else begin
      if (term_valid) begin
        cluster_open <= term_in_cluster && !term_cluster_last;
      end
      cluster_done <= (term_in_cluster && term_cluster_last) || (term_valid && !term_has_tone && cluster_open);
      symbol_done <= term_end;
    end
  end

  // counts and lag sum of the symbol, cleared as the finished symbol is captured
  logic               count_clock;
  logic [10:0]        symbol_count_n0;
  logic [9:0]         symbol_count_n1;
  logic signed [11:0] symbol_lag_i;
  logic signed [11:0] symbol_lag_q;

  clock_gate u_count_gate (
    .clk(clock),
    .enable(term_in_cluster || symbol_done || reset),
    .test_enable(scan_enable),
    .gated_clk(count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (reset) begin
      symbol_count_n0 <= '0;
      symbol_count_n1 <= '0;
      symbol_lag_i <= '0;
      symbol_lag_q <= '0;
    end else begin
      symbol_count_n0 <= (symbol_done ? 11'd0 : symbol_count_n0) + 11'(term_in_cluster);
      symbol_count_n1 <= (symbol_done ? 10'd0 : symbol_count_n1) + 10'(term_continued);
      symbol_lag_i <= (symbol_done ? 12'sd0 : symbol_lag_i) + (term_continued ? 12'(term_lag_i) : 12'sd0);
      symbol_lag_q <= (symbol_done ? 12'sd0 : symbol_lag_q) + (term_continued ? 12'(term_lag_q) : 12'sd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol totals
  // ---------------------------------------------------------------------------

  logic                        total_clock;
  logic signed [SUM_WIDTH-1:0] symbol_total_a0_i;
  logic signed [SUM_WIDTH-1:0] symbol_total_a0_q;
  logic signed [SUM_WIDTH-1:0] symbol_total_ap_i;
  logic signed [SUM_WIDTH-1:0] symbol_total_ap_q;
  logic signed [SUM_WIDTH-1:0] symbol_total_am_i;
  logic signed [SUM_WIDTH-1:0] symbol_total_am_q;
  logic signed [SUM_WIDTH-1:0] total_sum_a0_i;
  logic signed [SUM_WIDTH-1:0] total_sum_a0_q;
  logic signed [SUM_WIDTH-1:0] total_sum_ap_i;
  logic signed [SUM_WIDTH-1:0] total_sum_ap_q;
  logic signed [SUM_WIDTH-1:0] total_sum_am_i;
  logic signed [SUM_WIDTH-1:0] total_sum_am_q;
  logic signed [SUM_WIDTH-1:0] total_next_a0_i;
  logic signed [SUM_WIDTH-1:0] total_next_a0_q;
  logic signed [SUM_WIDTH-1:0] total_next_ap_i;
  logic signed [SUM_WIDTH-1:0] total_next_ap_q;
  logic signed [SUM_WIDTH-1:0] total_next_am_i;
  logic signed [SUM_WIDTH-1:0] total_next_am_q;

  saturating_adder #(.WIDTH(SUM_WIDTH)) u_total_a0_i (.addend_a(symbol_total_a0_i), .addend_b(cluster_sum_a0_i), .sum(total_sum_a0_i));
  saturating_adder #(.WIDTH(SUM_WIDTH)) u_total_a0_q (.addend_a(symbol_total_a0_q), .addend_b(cluster_sum_a0_q), .sum(total_sum_a0_q));
  saturating_adder #(.WIDTH(SUM_WIDTH)) u_total_ap_i (.addend_a(symbol_total_ap_i), .addend_b(cluster_sum_ap_i), .sum(total_sum_ap_i));
  saturating_adder #(.WIDTH(SUM_WIDTH)) u_total_ap_q (.addend_a(symbol_total_ap_q), .addend_b(cluster_sum_ap_q), .sum(total_sum_ap_q));
  saturating_adder #(.WIDTH(SUM_WIDTH)) u_total_am_i (.addend_a(symbol_total_am_i), .addend_b(cluster_sum_am_i), .sum(total_sum_am_i));
  saturating_adder #(.WIDTH(SUM_WIDTH)) u_total_am_q (.addend_a(symbol_total_am_q), .addend_b(cluster_sum_am_q), .sum(total_sum_am_q));

  assign total_next_a0_i = cluster_done ? total_sum_a0_i : symbol_total_a0_i;
  assign total_next_a0_q = cluster_done ? total_sum_a0_q : symbol_total_a0_q;
  assign total_next_ap_i = cluster_done ? total_sum_ap_i : symbol_total_ap_i;
  assign total_next_ap_q = cluster_done ? total_sum_ap_q : symbol_total_ap_q;
  assign total_next_am_i = cluster_done ? total_sum_am_i : symbol_total_am_i;
  assign total_next_am_q = cluster_done ? total_sum_am_q : symbol_total_am_q;

  clock_gate u_total_gate (
    .clk(clock),
    .enable(cluster_done || symbol_done || reset),
    .test_enable(scan_enable),
    .gated_clk(total_clock)
  );

  // totals restart from zero once the finished symbol is captured
  always_ff @(posedge total_clock) begin
    if (reset || symbol_done) begin
      symbol_total_a0_i <= '0;
      symbol_total_a0_q <= '0;
      symbol_total_ap_i <= '0;
      symbol_total_ap_q <= '0;
      symbol_total_am_i <= '0;
      symbol_total_am_q <= '0;
    end else begin
      symbol_total_a0_i <= total_sum_a0_i;
      symbol_total_a0_q <= total_sum_a0_q;
      symbol_total_ap_i <= total_sum_ap_i;
      symbol_total_ap_q <= total_sum_ap_q;
      symbol_total_am_i <= total_sum_am_i;
      symbol_total_am_q <= total_sum_am_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Totals to the tracker
  // ---------------------------------------------------------------------------

  logic totals_clock;
  logic tag_clock;

  always_ff @(posedge clock) begin
    if (reset) begin
      totals_valid <= 1'b0;
    end else if (symbol_done) begin
      totals_valid <= 1'b1;
    end else if (totals_ready) begin
      totals_valid <= 1'b0;
    end
  end

  clock_gate u_totals_gate (
    .clk(clock),
    .enable(symbol_done || reset),
    .test_enable(scan_enable),
    .gated_clk(totals_clock)
  );

  always_ff @(posedge totals_clock) begin
    totals.a0_i <= total_next_a0_i;
    totals.a0_q <= total_next_a0_q;
    totals.ap_i <= total_next_ap_i;
    totals.ap_q <= total_next_ap_q;
    totals.am_i <= total_next_am_i;
    totals.am_q <= total_next_am_q;
    totals.c_i <= symbol_lag_i;
    totals.c_q <= symbol_lag_q;
    totals.n0 <= symbol_count_n0;
    totals.n1 <= symbol_count_n1;
  end

  clock_gate u_tag_gate (
    .clk(clock),
    .enable((stream_valid && stream_end) || reset),
    .test_enable(scan_enable),
    .gated_clk(tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    if (reset) begin
      totals_tag <= '0;
    end else begin
      totals_tag <= stream_tag;
    end
  end

  // a symbol has ended and its totals are not yet taken
  assign totals_pending = input_end || tone_end || placed_end || term_end || symbol_done || totals_valid;

  // one symbol end at a time
  assert property (@(posedge clock) disable iff (reset) !(stream_valid && stream_end && totals_pending));

  // the tracker has taken the previous totals
  assert property (@(posedge clock) disable iff (reset) !(symbol_done && totals_valid && !totals_ready));

endmodule
