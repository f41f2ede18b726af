// four-row residual strip
module rbd_strip (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          scan_mode,

  // beat position
  input  logic          beat_valid,
  input  logic          beat_tail,
  input  logic [5:0]    beat_index,
  input  logic [9:0]    beat_row,

  // residuals of the beat, one cycle after the beat bus
  input  logic [255:0]  residual,

  // words of rows y-1 to y-3, one cycle after the access, and their use
  output logic [1023:0] strip_data,
  output logic [3:0]    strip_keep
);

  logic [3:0] select_q;
  logic [3:0] write_q;
  logic [3:0] keep_q;
  logic [5:0] address_q;
  logic       address_clk;

  // row y is written to macro y mod 4, the others hold rows y-1 to y-3
  always_ff @(posedge clk) begin
    if (reset) begin
      select_q <= '0;
      write_q <= '0;
      keep_q <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        logic [1:0] distance;
        logic       own;
        logic       present;
        distance = 2'(beat_row[1:0] - 2'(m));
        own = distance == 2'd0;
        present = (beat_row[9:2] != 8'd0) || (beat_row[1:0] >= distance);
        select_q[m] <= beat_valid & ~beat_tail & (own | present);
        write_q[m] <= beat_valid & ~beat_tail & own;
        keep_q[m] <= beat_valid & ~beat_tail & ~own & present;
      end
    end
  end

  rbd_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (beat_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_q <= beat_index;
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    rbd_sram_64x256 u_sram (
      .clk       (clk),
      .scan_mode (scan_mode),
      .ce        (select_q[m]),
      .we        (write_q[m]),
      .addr      (address_q),
      .wdata     (residual),
      .rdata     (strip_data[256*m +: 256])
    );
  end

  assign strip_keep = keep_q;

endmodule
