// Range of the cluster accumulators of one cluster correlator
//
// Every input of the unit is free after a reset in the first cycle. The
// wrapper counts the terms held by each cluster sum and asserts that a sum
// never holds more than eight of them, that each term and sum stays within
// its bound, and so that no cluster-level adder ever saturates.
module cluster_limit_check (
  input         clock,
  input         reset,
  input         scan_enable,
  input         stream_valid,
  input         stream_has_tone,
  input         stream_first,
  input         stream_end,
  input  [10:0] stream_index,
  input  [31:0] stream_tone0,
  input  [31:0] stream_tone1,
  input  [35:0] stream_tag,
  input  [80:0] layer_config,
  input         totals_ready
);

  localparam TERM_LIMIT = 65536;
  localparam TERMS = 8;

  wire                totals_valid;
  wire [200:0]        totals;
  wire [35:0]         totals_tag;
  wire                totals_pending;
  wire                term_in_cluster;
  wire                term_cluster_first;
  wire [6*18-1:0]     terms;
  wire [6*26-1:0]     sums;

  cluster_correlator_probe unit (
    .clock              (clock),
    .reset              (reset),
    .scan_enable        (scan_enable),
    .stream_valid       (stream_valid),
    .stream_has_tone    (stream_has_tone),
    .stream_first       (stream_first),
    .stream_end         (stream_end),
    .stream_index       (stream_index),
    .stream_tone0       (stream_tone0),
    .stream_tone1       (stream_tone1),
    .stream_tag         (stream_tag),
    .layer_config       (layer_config),
    .totals_valid       (totals_valid),
    .totals_ready       (totals_ready),
    .totals             (totals),
    .totals_tag         (totals_tag),
    .totals_pending     (totals_pending),
    .probe_in_cluster   (term_in_cluster),
    .probe_cluster_first(term_cluster_first),
    .probe_terms        (terms),
    .probe_sums         (sums)
  );

  // Reset at the first edge, functional mode
  reg started = 1'b0;

  always @(posedge clock)
    started <= 1'b1;

  always @* begin
    if (!started)
      assume (reset);
    assume (!scan_enable);
  end

  // Terms in the cluster sums, as the cluster clock loads them
  reg        loaded = 1'b0;
  reg  [4:0] held = 5'd0;

  always @(posedge clock) begin
    if (reset) begin
      loaded <= 1'b0;
      held <= 5'd0;
    end else if (term_in_cluster) begin
      loaded <= 1'b1;
      held <= term_cluster_first ? 5'd1 : ((held == 5'd31) ? 5'd31 : held + 5'd1);
    end
  end

  // Bounds, checked for all six sums
  genvar s;
  generate
    for (s = 0; s < 6; s = s + 1) begin : bound
      wire signed [17:0] term = terms[18*s +: 18];
      wire signed [25:0] sum = sums[26*s +: 26];
      wire signed [26:0] next = sum + term;
      wire               overflow = (sum[25] == term[17]) && (next[25] != sum[25]);
      wire signed [26:0] reach = TERM_LIMIT * $signed({22'd0, held});

      always @(posedge clock) begin
        if (started && !reset) begin
          assert (term >= -TERM_LIMIT && term <= TERM_LIMIT);
          if (loaded) begin
            assert (sum >= -reach && sum <= reach);
          end
          if (term_in_cluster && !term_cluster_first) begin
            assert (loaded && held < TERMS);
            assert (!overflow);
          end
        end
      end
    end
  endgenerate

endmodule
