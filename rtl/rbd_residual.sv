// disparity residual per lane
module rbd_residual
  import rbd_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // beat and road disparity
  input  logic         beat_valid,
  input  logic         beat_tail,
  input  logic [255:0] beat_data,
  input  logic [17:0]  road_disparity,

  // residuals of the beat, s12.4
  output logic [255:0] residual
);

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [15:0]        disparity;
    logic signed [19:0] difference;
    logic signed [15:0] value;
    logic [15:0]        residual_q;
    logic               gated_clk;

    assign disparity = beat_data[16*k +: 16];
    assign difference = signed'({4'd0, disparity}) - 20'(signed'(road_disparity));

    // saturate, and give 0 for an invalid pixel and the tail event
    always_comb begin
      if (beat_tail || disparity == 16'hFFFF) begin
        value = '0;
      end else if (difference > 20'sd32767) begin
        value = 16'sh7FFF;
      end else if (difference < -20'sd32768) begin
        value = -16'sh8000;
      end else begin
        value = 16'(difference);
      end
    end

    rbd_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid | reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      residual_q <= value;
    end

    assign residual[16*k +: 16] = residual_q;
  end

endmodule
