// rbd four-map deadline test
`timescale 1ns/1ps
module rbd_deadline_tb;

  localparam int MAPS = 4;
  localparam int ROWS = 768;
  localparam int BEATS = 64;

  logic        core_clk;
  logic        fabric_clk;
  logic        core_rst_n;
  logic        fabric_rst_n;
  logic [63:0] core_cycle;

  logic [15:0]  scan_out;
  logic [255:0] disp_tdata;
  logic         disp_tvalid;
  logic         disp_tready;
  logic         disp_tlast;
  logic         disp_tuser;
  logic [1:0]   disp_tid;
  logic [63:0]  bnd_tdata;
  logic         bnd_tvalid;
  logic         bnd_tlast;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         ahb_irq;

  rbd dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .disp_tdata    (disp_tdata),
    .disp_tvalid   (disp_tvalid),
    .disp_tready   (disp_tready),
    .disp_tlast    (disp_tlast),
    .disp_tuser    (disp_tuser),
    .disp_tid      (disp_tid),
    .bnd_tdata     (bnd_tdata),
    .bnd_tvalid    (bnd_tvalid),
    .bnd_tready    (1'b1),
    .bnd_tlast     (bnd_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq)
  );

  rbd_tb_ahb u_ahb (
    .clk       (fabric_clk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // clocks
  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #0.3;
    forever #1.0 fabric_clk = ~fabric_clk;
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // disparity of one column: road plane, raised curb and a little noise
  function automatic logic [15:0] disparity(input int map, input int row, input int column);
    int road;
    int curb;
    int noise;
    road = 128 + 4 * row + 16 * map;
    curb = 200 + 150 * map + row / 4;
    noise = ((column * 7919 + row * 104729 + map * 31) >> 3) & 15;
    return 16'(road + (column < curb ? 160 : 0) + noise - 8);
  endfunction

  // source: every beat of the four maps, always valid
  int map;
  int row;
  int beat;
  logic [63:0] first_cycle;
  logic started;
  logic source_done;

  task automatic present();
    for (int lane = 0; lane < 16; lane++)
      disp_tdata[16 * lane +: 16] = disparity(map, row, 16 * beat + lane);
    disp_tlast = beat == BEATS - 1;
    disp_tuser = row == 0 && beat == 0;
    disp_tid = 2'(map);
  endtask

  initial begin
    map = 0;
    row = 0;
    beat = 0;
    started = 1'b0;
    source_done = 1'b0;
    disp_tvalid = 1'b0;
    disp_tdata = '0;
    disp_tlast = 1'b0;
    disp_tuser = 1'b0;
    disp_tid = 2'd0;
  end

  // sink: count rows, check their order, note the last beat
  int rows_seen;
  int lasts_seen;
  int errors;
  logic [63:0] last_cycle;

  initial begin
    rows_seen = 0;
    lasts_seen = 0;
    errors = 0;
  end

  // sample on the falling edge, away from the design's gated clocks
  always @(negedge core_clk) begin
    if (bnd_tvalid) begin
      if (int'(bnd_tdata[35:26]) != rows_seen % ROWS || int'(bnd_tdata[37:36]) != rows_seen / ROWS) begin
        if (errors < 10)
          $display("ERROR: boundary beat %0d is row %0d of pair %0d", rows_seen, bnd_tdata[35:26], bnd_tdata[37:36]);
        errors++;
      end
      if (bnd_tlast != (rows_seen % ROWS == ROWS - 1)) begin
        if (errors < 10)
          $display("ERROR: boundary beat %0d has tlast %0d", rows_seen, bnd_tlast);
        errors++;
      end
      if ((rows_seen + 1) % ROWS == 0)
        $display("deadline: map %0d out at cycle %0d", rows_seen / ROWS, core_cycle - first_cycle);
      rows_seen++;
      lasts_seen += int'(bnd_tlast);
      last_cycle = core_cycle + 1;
    end
  end

  // configuration, then the stream
  // cycle budget of the four maps, lowered by +deadline=N to see the test fail
  int deadline;

  initial begin
    logic [31:0] status;
    logic taken;
    if (!$value$plusargs("deadline=%d", deadline))
      deadline = 300000;
    core_cycle = '0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #40;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    #20;
    u_ahb.add(1'b1, 1'b1, 12'h020, {5'd0, 11'd768, 5'd0, 11'd1024});
    u_ahb.add(1'b1, 1'b1, 12'h024, 32'd40);
    u_ahb.add(1'b1, 1'b1, 12'h028, 32'h33333333);
    u_ahb.add(1'b1, 1'b1, 12'h02c, 32'h33333333);
    u_ahb.add(1'b1, 1'b1, 12'h034, 32'h10);
    u_ahb.add(1'b1, 1'b1, 12'h038, 32'd16 << 20);
    u_ahb.add(1'b1, 1'b1, 12'h03c, 32'd1 << 24);
    u_ahb.add(1'b1, 1'b1, 12'h040, 32'd512 << 4);
    u_ahb.add(1'b1, 1'b1, 12'h044, 32'd1084587701);
    u_ahb.add(1'b1, 1'b1, 12'h048, 32'd64 << 20);
    for (int pair = 0; pair < 4; pair++) begin
      u_ahb.add(1'b1, 1'b1, 12'h080 + 12'(16 * pair), 32'(8 + pair) << 16);
      u_ahb.add(1'b1, 1'b1, 12'h084 + 12'(16 * pair), 32'd1 << 22);
      u_ahb.add(1'b1, 1'b1, 12'h088 + 12'(16 * pair), 32'd0);
    end
    u_ahb.add(1'b1, 1'b1, 12'h004, 32'h1);
    u_ahb.run();
    repeat (40) @(posedge fabric_clk);
    u_ahb.read(12'h008, status);
    if (status[0] || !status[2]) begin
      $display("ERROR: configuration not taken, STATUS 0x%08h", status);
      errors++;
    end
    $display("deadline: %0d maps of %0d rows and %0d columns", MAPS, ROWS, 16 * BEATS);

    // Stream every beat with the source always valid. The ready is sampled on the falling edge and the beat
    // changes 0.1 ns after the rising edge, away from the design's gated clocks.
    @(posedge core_clk);
    #0.1;
    present();
    disp_tvalid = 1'b1;
    while (!source_done) begin
      @(negedge core_clk);
      taken = disp_tvalid && disp_tready;
      @(posedge core_clk);
      #0.1;
      if (taken) begin
        if (!started) begin
          first_cycle = core_cycle;
          started = 1'b1;
        end
        beat++;
        if (beat == BEATS) begin
          beat = 0;
          row++;
          if (row == ROWS) begin
            row = 0;
            map++;
            $display("deadline: map %0d in at cycle %0d", map - 1, core_cycle - first_cycle);
          end
        end
        if (map == MAPS) begin
          disp_tvalid = 1'b0;
          source_done = 1'b1;
        end else begin
          present();
        end
      end
    end

    // wait for the last boundary row
    while (rows_seen < MAPS * ROWS && core_cycle - first_cycle < 2 * deadline)
      @(posedge core_clk);
    repeat (100) @(posedge core_clk);
    $display("FIGURE deadline_cycles %0d", last_cycle - first_cycle);
    if (rows_seen != MAPS * ROWS || lasts_seen != MAPS) begin
      $display("ERROR: %0d boundary rows and %0d tlast beats, expected %0d and %0d", rows_seen, lasts_seen, MAPS * ROWS, MAPS);
      errors++;
    end
    if (last_cycle - first_cycle > deadline) begin
      $display("ERROR: %0d cycles from the first beat to the last boundary beat, over %0d", last_cycle - first_cycle, deadline);
      errors++;
    end
    if (errors != 0)
      $display("DEADLINE FAIL with %0d errors", errors);
    else
      $display("DEADLINE PASS");
    $finish;
  end

  // watchdog
  initial begin
    #1000000;
    $display("ERROR: watchdog expired with %0d maps in and %0d boundary rows out", map, rows_seen);
    $display("DEADLINE FAIL watchdog");
    $finish;
  end

endmodule
