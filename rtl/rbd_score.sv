// step scorer per lane
module rbd_score
  import rbd_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  // beat bus
  input  logic          beat_valid,
  input  logic          beat_first,
  input  logic [3:0]    beat_shift,
  input  logic          beat_polarity,

  // residuals and strip words
  input  logic [255:0]  residual,
  input  logic [3:0]    strip_keep,
  input  logic [1023:0] strip_data,

  // step costs of the previous beat
  output logic [255:0]  score
);

  // column sums V, two-column and four-column sums of each beat
  logic signed [17:0] column_sum [LANES];
  logic signed [17:0] column_sum_previous [LANES];
  logic signed [18:0] pair_sum [LANES];
  logic signed [18:0] pair_sum_next [LANES];
  logic signed [19:0] quad_sum [LANES];
  logic signed [19:0] quad_sum_next [LANES];
  logic signed [19:0] quad_sum_previous [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    // ----------------------------------------------------------------
    // event flags and row settings
    // ----------------------------------------------------------------
    logic [10:2] valid_q;
    logic [8:2]  first_q;
    logic        output_event;
    logic [3:0]  shift_q;
    logic        polarity_q;
    logic [11:3] stage_clk;
    logic [11:3] stage_enable;
    logic        setting_clk;

    assign output_event = valid_q[8] & ~first_q[8];

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q <= '0;
      end else begin
        valid_q <= {valid_q[9], output_event, valid_q[7:2], beat_valid};
      end
    end

    always_ff @(posedge clk) begin
      first_q <= {first_q[7:2], beat_first};
    end

    rbd_clock_gate u_setting_gate (
      .clk         (clk),
      .enable      ((valid_q[5] & first_q[5]) | reset),
      .test_enable (scan_en),
      .gated_clk   (setting_clk)
    );

    // The beat bus keeps a row's settings for at least six cycles after the
    // row's first event, so they are taken from the bus at stage 5 and hold
    // past the shift stage of the row's tail event.
    always_ff @(posedge setting_clk) begin
      shift_q <= beat_shift;
      polarity_q <= beat_polarity;
    end

    // one clock gate per stage of the lane
    assign stage_enable = {valid_q[10:9], output_event, valid_q[7:2]};

    for (genvar s = 3; s <= 11; s++) begin : g_stage
      rbd_clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_enable[s] | reset),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[s])
      );
    end

    // ----------------------------------------------------------------
    // column sum V over rows y-3 to y
    // ----------------------------------------------------------------
    logic signed [15:0] residual_3_q;
    logic [3:0]         keep_3_q;
    logic signed [15:0] residual_4_q;
    logic signed [15:0] word_4_q [4];
    logic signed [17:0] part_a_q;
    logic signed [16:0] part_b_q;
    logic signed [17:0] column_sum_q;
    logic signed [17:0] column_sum_previous_q;

    // align the residual with the strip read
    always_ff @(posedge stage_clk[3]) begin
      residual_3_q <= residual[16*k +: 16];
      keep_3_q <= strip_keep;
    end

    // drop words of rows before the map
    always_ff @(posedge stage_clk[4]) begin
      residual_4_q <= residual_3_q;
      for (int m = 0; m < 4; m++) begin
        word_4_q[m] <= keep_3_q[m] ? strip_data[256*m + 16*k +: 16] : 16'd0;
      end
    end

    // add the four rows in two steps
    always_ff @(posedge stage_clk[5]) begin
      part_a_q <= 18'(residual_4_q) + 18'(word_4_q[0]) + 18'(word_4_q[1]);
      part_b_q <= 17'(word_4_q[2]) + 17'(word_4_q[3]);
    end

    // clear the previous beat at a row's start
    always_ff @(posedge stage_clk[6]) begin
      column_sum_q <= part_a_q + 18'(part_b_q);
      column_sum_previous_q <= first_q[5] ? 18'sd0 : column_sum_q;
    end

    assign column_sum[k] = column_sum_q;
    assign column_sum_previous[k] = column_sum_previous_q;

    // ----------------------------------------------------------------
    // two-column sums of the previous beat
    // ----------------------------------------------------------------
    logic signed [18:0] pair_sum_q;
    logic signed [17:0] pair_right;

    if (k < LANES - 1) begin : g_pair_this_beat
      assign pair_right = column_sum_previous[k + 1];
    end else begin : g_pair_next_beat
      assign pair_right = column_sum[0];
    end

    always_ff @(posedge stage_clk[7]) begin
      pair_sum_q <= 19'(column_sum_previous[k]) + 19'(pair_right);
    end

    assign pair_sum[k] = pair_sum_q;

    // first lanes of the current beat, for the right windows
    if (k < 6) begin : g_pair_next
      logic signed [18:0] pair_next_q;

      always_ff @(posedge stage_clk[7]) begin
        pair_next_q <= 19'(column_sum[k]) + 19'(column_sum[k + 1]);
      end

      assign pair_sum_next[k] = pair_next_q;
    end else begin : g_no_pair_next
      assign pair_sum_next[k] = '0;
    end

    // ----------------------------------------------------------------
    // four-column sums of the previous beat
    // ----------------------------------------------------------------
    logic signed [19:0] quad_sum_q;
    logic signed [18:0] pair_far;

    if (k < LANES - 2) begin : g_quad_this_beat
      assign pair_far = pair_sum[k + 2];
    end else begin : g_quad_next_beat
      assign pair_far = pair_sum_next[k + 2 - LANES];
    end

    always_ff @(posedge stage_clk[8]) begin
      quad_sum_q <= 20'(pair_sum[k]) + 20'(pair_far);
    end

    assign quad_sum[k] = quad_sum_q;

    // first lanes of the current beat, for the right windows
    if (k < 4) begin : g_next
      logic signed [19:0] quad_next_q;

      always_ff @(posedge stage_clk[8]) begin
        quad_next_q <= 20'(pair_sum_next[k]) + 20'(pair_sum_next[k + 2]);
      end

      assign quad_sum_next[k] = quad_next_q;
    end else begin : g_no_next
      assign quad_sum_next[k] = '0;
    end

    // last lanes of the beat before, for the left windows
    if (k >= 8) begin : g_previous
      logic signed [19:0] quad_previous_q;

      always_ff @(posedge stage_clk[8]) begin
        quad_previous_q <= quad_sum_q;
      end

      assign quad_sum_previous[k] = quad_previous_q;
    end else begin : g_no_previous
      assign quad_sum_previous[k] = '0;
    end

    // ----------------------------------------------------------------
    // window difference, shift and cost
    // ----------------------------------------------------------------
    localparam bit FAR_LEFT_HERE = k >= 8;
    localparam int FAR_LEFT = FAR_LEFT_HERE ? k - 8 : k + 8;
    localparam bit NEAR_LEFT_HERE = k >= 4;
    localparam int NEAR_LEFT = NEAR_LEFT_HERE ? k - 4 : k + 12;
    localparam bit FAR_RIGHT_HERE = k < 12;
    localparam int FAR_RIGHT = FAR_RIGHT_HERE ? k + 4 : k - 12;

    logic signed [19:0] far_left;
    logic signed [19:0] near_left;
    logic signed [19:0] far_right;
    logic signed [20:0] left_sum_q;
    logic signed [20:0] right_sum_q;
    logic signed [21:0] difference;
    logic signed [21:0] shifted_q;
    logic signed [22:0] offset;
    logic [15:0]        score_q;

    assign far_left = FAR_LEFT_HERE ? quad_sum[FAR_LEFT] : quad_sum_previous[FAR_LEFT];
    assign near_left = NEAR_LEFT_HERE ? quad_sum[NEAR_LEFT] : quad_sum_previous[NEAR_LEFT];
    assign far_right = FAR_RIGHT_HERE ? quad_sum[FAR_RIGHT] : quad_sum_next[FAR_RIGHT];

    // window sums L and R
    always_ff @(posedge stage_clk[9]) begin
      left_sum_q <= 21'(far_left) + 21'(near_left);
      right_sum_q <= 21'(quad_sum[k]) + 21'(far_right);
    end

    // take L - R, or R - L for a reversed camera pair, and shift
    assign difference = polarity_q ? 22'(right_sum_q) - 22'(left_sum_q) : 22'(left_sum_q) - 22'(right_sum_q);

    always_ff @(posedge stage_clk[10]) begin
      shifted_q <= difference >>> shift_q;
    end

    // saturate 2^15 minus the shifted difference to 16 bits
    assign offset = 23'sd32768 - 23'(shifted_q);

    always_ff @(posedge stage_clk[11]) begin
      if (offset < 23'sd0) begin
        score_q <= 16'd0;
      end else if (offset > 23'sd65535) begin
        score_q <= 16'hFFFF;
      end else begin
        score_q <= 16'(offset);
      end
    end

    assign score[16*k +: 16] = score_q;
  end

endmodule
