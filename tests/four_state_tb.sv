// rbd four-state reset test
`timescale 1ns/1ps
module rbd_four_state_tb;

  localparam int CORE_RESET_CYCLES = 9;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int ROWS = 16;
  localparam int COLUMNS = 16;
  localparam int TIMEOUT_CYCLES = 20000;

  logic         core_clk;
  logic         fabric_clk;
  logic         core_rst_n;
  logic         fabric_rst_n;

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
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         ahb_irq;

  // The block is the only slave, so the bus ready is its own.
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
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq)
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

  int core_cycle;

  initial core_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // unknown outputs, reported up to a limit
  int errors;
  int unknown_samples;
  int samples;
  bit checking;

  initial begin
    errors = 0;
    unknown_samples = 0;
    samples = 0;
    checking = 1'b0;
  end

  task automatic unknown(input string name, input logic [63:0] value);
    if (unknown_samples < 20)
      $display("ERROR: %s is unknown (%h) at %0.1f ns, core cycle %0d", name, value, $realtime, core_cycle);
    unknown_samples++;
  endtask

  // Sample the core outputs on the falling edge, half a cycle after the registers behind them.
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(disp_tready))
        unknown("disp_tready", 64'(disp_tready));
      if ($isunknown(bnd_tvalid))
        unknown("bnd_tvalid", 64'(bnd_tvalid));
      if ($isunknown(bnd_tlast))
        unknown("bnd_tlast", 64'(bnd_tlast));
      if ($isunknown(scan_out))
        unknown("scan_out", 64'(scan_out));
      if (bnd_tvalid === 1'b1 && $isunknown(bnd_tdata))
        unknown("bnd_tdata", bnd_tdata);
    end
  end

  always @(negedge fabric_clk) begin
    if (checking) begin
      if ($isunknown(ahb_hreadyout))
        unknown("ahb_hreadyout", 64'(ahb_hreadyout));
      if ($isunknown(ahb_hresp))
        unknown("ahb_hresp", 64'(ahb_hresp));
      if ($isunknown(ahb_irq))
        unknown("ahb_irq", 64'(ahb_irq));
    end
  end

  // boundary beats taken by the sink, which is always ready
  int beats_seen;
  int lasts_seen;
  int irq_cycles;

  initial begin
    beats_seen = 0;
    lasts_seen = 0;
    irq_cycles = 0;
  end

  always @(negedge core_clk) begin
    if (bnd_tvalid === 1'b1) begin
      beats_seen++;
      if (bnd_tlast === 1'b1)
        lasts_seen++;
    end
  end

  always @(negedge fabric_clk)
    if (ahb_irq === 1'b1)
      irq_cycles++;

  // AHB-Lite master, one transfer at a time. Inputs change 0.1 ns after the rising edge and the
  // ready is sampled on the falling edge, away from the gated clocks inside the design.
  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  endtask

  task automatic ahb_wait(output logic [31:0] data);
    logic ready;
    int waits;
    waits = 0;
    do begin
      @(negedge fabric_clk);
      ready = ahb_hreadyout;
      data = ahb_hrdata;
      @(posedge fabric_clk);
      #0.1;
      waits++;
      if (waits > 100) begin
        $display("ERROR: ahb_hreadyout not high for 100 cycles (%b)", ready);
        errors++;
        ready = 1'b1;
      end
    end while (ready !== 1'b1);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_wait(ignored);
    ahb_idle();
    ahb_hwdata = data;
    ahb_wait(ignored);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    logic [31:0] ignored;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_wait(ignored);
    ahb_idle();
    ahb_wait(data);
    if ($isunknown(data)) begin
      $display("ERROR: read of 0x%03h returned %h", address, data);
      errors++;
    end
  endtask

  // disparity of one column: road plane with a raised curb west of column 6
  function automatic logic [15:0] disparity(input int row, input int column);
    return 16'(256 + 4 * row + (column < 6 ? 160 : 0));
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #0.1;
  endtask

  initial begin
    logic [31:0] value;
    int row;
    int waited;
    logic taken;

    // start every input known and both resets asserted
    ahb_idle();
    disp_tdata = '0;
    disp_tvalid = 1'b0;
    disp_tlast = 1'b0;
    disp_tuser = 1'b0;
    disp_tid = 2'd0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    $display("four_state: core reset for %0d core cycles, fabric reset for %0d fabric cycles, from X",
             CORE_RESET_CYCLES, FABRIC_RESET_CYCLES);

    // release each reset after its minimum length
    fork
      begin
        #(2.0 * FABRIC_RESET_CYCLES);
        fabric_rst_n = 1'b1;
      end
      begin
        #(1.0 * CORE_RESET_CYCLES);
        core_rst_n = 1'b1;
      end
    join
    checking = 1'b1;
    $display("four_state: both resets released at %0.1f ns, checking the control outputs", $realtime);

    // idle after reset
    core_cycles(100);
    $display("four_state: %0d idle cycles after reset, %0d unknown samples", samples, unknown_samples);

    // commit a configuration of one 16 x 16 map
    @(posedge fabric_clk);
    #0.1;
    ahb_write(12'h010, 32'h0000_0001);
    ahb_write(12'h020, {5'd0, 11'(ROWS), 5'd0, 11'(COLUMNS)});
    ahb_write(12'h024, 32'd40);
    ahb_write(12'h028, 32'h3333_3333);
    ahb_write(12'h02c, 32'h3333_3333);
    ahb_write(12'h030, 32'h0);
    ahb_write(12'h034, 32'h10);
    ahb_write(12'h038, 32'd16 << 20);
    ahb_write(12'h03c, 32'd1 << 24);
    ahb_write(12'h040, 32'd8 << 4);
    ahb_write(12'h044, 32'd1084587701);
    ahb_write(12'h048, 32'd64 << 20);
    for (int pair = 0; pair < 4; pair++) begin
      ahb_write(12'h080 + 12'(16 * pair), 32'd16 << 16);
      ahb_write(12'h084 + 12'(16 * pair), 32'd1 << 22);
      ahb_write(12'h088 + 12'(16 * pair), 32'd0);
    end
    ahb_write(12'h004, 32'h1);
    $display("four_state: configuration committed at %0.1f ns", $realtime);

    // wait until the core holds it
    waited = 0;
    do begin
      ahb_read(12'h008, value);
      waited++;
    end while ((value[0] !== 1'b0 || value[2] !== 1'b1) && waited < 50);
    $display("four_state: STATUS 0x%08h after %0d reads", value, waited);
    if (value[2] !== 1'b1 || value[0] !== 1'b0) begin
      $display("ERROR: configuration not taken by the core");
      errors++;
    end

    // stream one map, one beat a row
    @(posedge core_clk);
    #0.1;
    row = 0;
    while (row < ROWS) begin
      for (int lane = 0; lane < 16; lane++)
        disp_tdata[16 * lane +: 16] = disparity(row, lane);
      disp_tlast = 1'b1;
      disp_tuser = row == 0;
      disp_tvalid = 1'b1;
      @(negedge core_clk);
      taken = disp_tready === 1'b1;
      @(posedge core_clk);
      #0.1;
      if (taken)
        row++;
      if (core_cycle > TIMEOUT_CYCLES)
        break;
    end
    disp_tvalid = 1'b0;
    disp_tuser = 1'b0;
    $display("four_state: %0d rows sent by core cycle %0d", row, core_cycle);

    // wait for every boundary row and the result interrupt
    while ((beats_seen < ROWS || irq_cycles == 0) && core_cycle < TIMEOUT_CYCLES)
      core_cycles(1);
    $display("four_state: %0d boundary beats (%0d with tlast), %0d fabric cycles with the result interrupt, by core cycle %0d",
             beats_seen, lasts_seen, irq_cycles, core_cycle);
    if (beats_seen != ROWS || lasts_seen != 1) begin
      $display("ERROR: expected %0d boundary beats with one tlast", ROWS);
      errors++;
    end
    if (irq_cycles == 0) begin
      $display("ERROR: no result interrupt");
      errors++;
    end

    // read and clear the result
    @(posedge fabric_clk);
    #0.1;
    ahb_read(12'h00c, value);
    $display("four_state: IRQ_STATUS 0x%08h", value);
    if (value[0] !== 1'b1) begin
      $display("ERROR: RESULT not set in IRQ_STATUS");
      errors++;
    end
    ahb_read(12'h100, value);
    $display("four_state: pair 0 INFO 0x%08h", value);
    ahb_write(12'h00c, 32'h0000_003f);

    // idle after the traffic
    core_cycles(200);
    checking = 1'b0;
    $display("four_state: %0d core-cycle samples checked, %0d unknown", samples, unknown_samples);
    if (unknown_samples != 0 || errors != 0)
      $display("FOUR_STATE FAIL with %0d unknown samples and %0d other errors", unknown_samples, errors);
    else
      $display("FOUR_STATE PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(2.0 * TIMEOUT_CYCLES);
    $display("ERROR: watchdog expired at core cycle %0d", core_cycle);
    $display("FOUR_STATE FAIL watchdog");
    $finish;
  end

endmodule
