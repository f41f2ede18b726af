// road profile by forward differences
module rbd_profile (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // row start and map coefficients
  input  logic              row_start,
  input  logic              row_start_map_first,
  input  logic [1:0]        row_start_tag,
  input  logic [31:0]       map_a0,
  input  logic [31:0]       map_a1,
  input  logic [31:0]       map_a2,

  // road disparity of the row, s13.4
  output logic              road_valid,
  output logic [17:0]       road_disparity,
  output logic [1:0]        road_tag
);

  // D(y) in units of 2^-32 px and its first difference E(y)
  logic signed [55:0] level_q;
  logic signed [55:0] step_q;
  logic signed [17:0] next_road_q;
  logic signed [17:0] road_q;
  logic               advance_q;
  logic               round_q;
  logic               valid_q;
  logic [1:0]         tag_q;

  // round half up and saturate to s13.4
  function automatic logic signed [17:0] round_road(input logic signed [55:0] level);
    logic signed [28:0] rounded;
    rounded = 29'((level + 56'sd134217728) >>> 28);
    if (rounded > 29'sd131071) begin
      return 18'sd131071;
    end else if (rounded < -29'sd131072) begin
      return -18'sd131072;
    end else begin
      return 18'(rounded);
    end
  endfunction

  logic signed [55:0] first_level;
  logic signed [55:0] first_step;
  logic signed [55:0] twice_a2;
  assign first_level = 56'(signed'(map_a0)) <<< 16;
  assign first_step = (56'(signed'(map_a1)) <<< 8) + 56'(signed'(map_a2));
  assign twice_a2 = 56'(signed'(map_a2)) <<< 1;

  // sequence of one row: load, advance D and E, round the next row
  always_ff @(posedge clk) begin
    if (reset) begin
      advance_q <= 1'b0;
      round_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      advance_q <= row_start;
      round_q <= advance_q;
      valid_q <= row_start;
    end
  end

  logic road_clk;
  logic level_clk;
  logic next_clk;

  rbd_clock_gate u_road_gate (
    .clk         (clk),
    .enable      (row_start | reset),
    .test_enable (scan_en),
    .gated_clk   (road_clk)
  );

  rbd_clock_gate u_level_gate (
    .clk         (clk),
    .enable      ((row_start & row_start_map_first) | advance_q | reset),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  rbd_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (round_q | reset),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  // load the row's road disparity
  always_ff @(posedge road_clk) begin
    tag_q <= row_start_tag;
    road_q <= row_start_map_first ? round_road(first_level) : next_road_q;
  end

  // start a map or step to the next row
  always_ff @(posedge level_clk) begin
    if (row_start) begin
      level_q <= first_level;
      step_q <= first_step;
    end else begin
      level_q <= level_q + step_q;
      step_q <= step_q + twice_a2;
    end
  end

  // round the next row ahead of its first beat
  always_ff @(posedge next_clk) begin
    next_road_q <= round_road(level_q);
  end

  assign road_valid = valid_q;
  assign road_disparity = road_q;
  assign road_tag = tag_q;

endmodule
