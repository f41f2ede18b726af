// rbd top-level testbench
`timescale 1ns/1ps
module rbd_tb;

  // reset lengths of the specification, in cycles of each domain's clock
  localparam int CORE_RESET_CYCLES = 9;
  localparam int FABRIC_RESET_CYCLES = 4;

  // case tables
  localparam int MAPS_MAX = 64;
  localparam int REGISTERS = 23;
  localparam int RESULT_WORDS = 5;

  // registers
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] MAP_COUNT = 12'h014;
  localparam logic [11:0] MAP_SIZE = 12'h020;
  localparam logic [11:0] PENALTY = 12'h024;
  localparam logic [11:0] FIT_K1 = 12'h038;
  localparam logic [31:0] ID_VALUE = 32'h52424431;

  // interrupt status bits
  localparam int IRQ_RESULT = 0;
  localparam int IRQ_REFUSED = 1;
  localparam int IRQ_INVALID = 2;
  localparam int IRQ_FRAMING = 3;
  localparam int IRQ_OVERRUN = 4;
  localparam int IRQ_TAKEN = 5;

  // run settings
  string test;
  int    seed;
  real   core_period;
  real   fabric_period;
  real   fabric_phase;
  int    errors;
  int    watchdog_us;

  // clocks and resets
  logic        core_clk;
  logic        fabric_clk;
  logic        core_rst_n;
  logic        fabric_rst_n;
  logic        scan_mode;
  logic [63:0] core_cycle;
  logic [63:0] fabric_cycle;

  // design ports
  logic [15:0]  scan_out;
  logic [255:0] disp_tdata;
  logic         disp_tvalid;
  logic         disp_tready;
  logic         disp_tlast;
  logic         disp_tuser;
  logic [1:0]   disp_tid;
  logic [63:0]  bnd_tdata;
  logic         bnd_tvalid;
  logic         bnd_tready;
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
    .scan_mode     (scan_mode),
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
    .bnd_tready    (bnd_tready),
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

  rbd_tb_source u_source (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .cycle       (core_cycle),
    .disp_tdata  (disp_tdata),
    .disp_tvalid (disp_tvalid),
    .disp_tready (disp_tready),
    .disp_tlast  (disp_tlast),
    .disp_tuser  (disp_tuser),
    .disp_tid    (disp_tid)
  );

  rbd_tb_sink u_sink (
    .clk        (core_clk),
    .cycle      (core_cycle),
    .bnd_tdata  (bnd_tdata),
    .bnd_tvalid (bnd_tvalid),
    .bnd_tready (bnd_tready),
    .bnd_tlast  (bnd_tlast)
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

  rbd_tb_checks u_checks (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .scan_mode     (scan_mode),
    .disp_tready   (disp_tready),
    .disp_tvalid   (disp_tvalid),
    .bnd_tvalid    (bnd_tvalid),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_irq       (ahb_irq),
    .commits       (u_ahb.commits)
  );

  // ------------------------------------------------------------------
  // clocks
  // ------------------------------------------------------------------
  // Start with the reset pins high, so that their fall in reset_all is an edge that clears the synchronizers.
  initial begin
    core_clk = 1'b0;
    fabric_clk = 1'b0;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    scan_mode = 1'b0;
    core_cycle = '0;
    fabric_cycle = '0;
    errors = 0;
    if (!$value$plusargs("test=%s", test))
      test = "smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    fabric_period = 2.0 * core_period;
    // Keep the fabric edges a quarter core period off the core edges, so that no bench step lands on an edge.
    fabric_phase = 0.25 * core_period;
    void'($urandom(seed));
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(fabric_phase);
        forever begin
          #(fabric_period / 2.0);
          fabric_clk = ~fabric_clk;
        end
      end
    join_none
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge fabric_clk)
    fabric_cycle <= fabric_cycle + 1;

  // ------------------------------------------------------------------
  // case tables
  // ------------------------------------------------------------------
  logic [47:0] register_words [MAPS_MAX * REGISTERS];
  logic [63:0] count_words [MAPS_MAX];
  logic [31:0] result_words [MAPS_MAX * RESULT_WORDS];

  int maps;
  int map_first_beat [MAPS_MAX];
  int map_beats [MAPS_MAX];
  int map_first_bnd [MAPS_MAX];
  int map_bnd [MAPS_MAX];
  int map_pair [MAPS_MAX];
  int map_width [MAPS_MAX];
  int map_rows [MAPS_MAX];
  bit map_aborted [MAPS_MAX];

  // result bookkeeping
  int results_seen;
  int result_next;
  int results_checked;

  task automatic load_case();
    string folder;
    int beat;
    int boundary;
    folder = {"tests/cases/", test, "/"};
    foreach (count_words[i])
      count_words[i] = '1;
    $readmemh({folder, "counts.hex"}, count_words);
    $readmemh({folder, "registers.hex"}, register_words);
    $readmemh({folder, "results.hex"}, result_words);
    u_source.load({folder, "disp.hex"});
    u_sink.load({folder, "bnd.hex"}, {folder, "bnd_mask.hex"});

    // derive the map table
    maps = 0;
    beat = 0;
    boundary = 0;
    while (maps < MAPS_MAX && count_words[maps] != '1) begin
      map_first_beat[maps] = beat;
      map_beats[maps] = int'(count_words[maps][63:32]);
      map_first_bnd[maps] = boundary;
      map_bnd[maps] = int'(count_words[maps][31:0]);
      map_pair[maps] = int'(u_source.beats[beat][259:258]);
      map_width[maps] = int'(register_words[maps * REGISTERS][10:0]);
      map_rows[maps] = int'(register_words[maps * REGISTERS][26:16]);
      map_aborted[maps] = 1'b0;
      if (register_words[maps * REGISTERS][43:32] != MAP_SIZE)
        fail("registers.hex does not begin each map with MAP_SIZE");
      u_source.set_rows(beat, map_beats[maps], map_width[maps] / 16);
      beat += map_beats[maps];
      boundary += map_bnd[maps];
      maps++;
    end
    if (maps == 0)
      fail({"no maps in ", folder, "counts.hex"});
    $display("case %s: %0d maps, %0d beats, %0d boundary beats", test, maps, beat, boundary);
    u_sink.expect_from(0, boundary);
  endtask

  // ------------------------------------------------------------------
  // basic steps
  // ------------------------------------------------------------------
  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR: %s (core cycle %0d)", message, core_cycle);
  endtask

  // Resets and settings change 0.2 ns after an edge, away from every clock edge of the design.
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #0.2;
  endtask

  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(posedge fabric_clk);
    #0.2;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    u_ahb.read(addr, data);
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    u_ahb.write(addr, data);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    read(addr, data);
    if (((data ^ expected) & mask) != '0)
      fail($sformatf("%s: read 0x%08h at 0x%03h, expected 0x%08h (mask 0x%08h)", what, data, addr, expected, mask));
  endtask

  // Release the fabric reset and wait until it ends, so that the next transfer's address phase follows the fifth
  // edge after the pin rises.
  task automatic fabric_release();
    fabric_rst_n = 1'b1;
    results_seen = 0;
    repeat (4) @(posedge fabric_clk);
    #0.2;
  endtask

  // apply both resets together
  task automatic reset_all();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    u_sink.hold_check = 0;
    fork
      #(CORE_RESET_CYCLES * core_period);
      #(FABRIC_RESET_CYCLES * fabric_period);
    join
    core_rst_n = 1'b1;
    fabric_release();
    u_sink.hold_check = 1;
    u_sink.started = 1;
  endtask

  // write the writable set of a map
  task automatic write_registers(input int map);
    for (int i = 0; i < REGISTERS; i++)
      u_ahb.add(1'b1, 1'b1, register_words[map * REGISTERS + i][43:32], register_words[map * REGISTERS + i][31:0]);
    u_ahb.run();
    u_ahb.check_waits(REGISTERS);
  endtask

  function automatic bit registers_differ(input int map);
    for (int i = 0; i < REGISTERS; i++)
      if (register_words[map * REGISTERS + i] != register_words[(map - 1) * REGISTERS + i])
        return 1'b1;
    return 1'b0;
  endfunction

  // wait until no commit is pending
  task automatic wait_commit(input string what);
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      read(STATUS, status);
      if (!status[0])
        return;
      wait_fabric(2);
    end
    fail({what, ": commit still pending after 200 polls"});
  endtask

  task automatic commit_map(input int map);
    write_registers(map);
    write(CTRL, 32'h1);
    wait_commit($sformatf("map %0d", map));
  endtask

  // check one map's result in its pair's bank
  task automatic check_result(input int map, input bit overrun);
    logic [31:0] info;
    logic [31:0] data;
    logic [11:0] bank;
    string names [4] = '{"Y0", "PSI", "K0", "K1"};
    bank = 12'h100 + 12'(32 * map_pair[map]);
    read(bank, info);
    if (!info[0])
      fail($sformatf("map %0d: INFO new bit clear (0x%08h)", map, info));
    if (info[1] != overrun)
      fail($sformatf("map %0d: INFO overrun bit %0d, expected %0d", map, info[1], overrun));
    if (info[5:2] != result_words[map * RESULT_WORDS][5:2])
      fail($sformatf("map %0d: INFO framing bits 0x%0h, expected 0x%0h", map, info[5:2], result_words[map * RESULT_WORDS][5:2]));
    if (info[26:16] != result_words[map * RESULT_WORDS][26:16])
      fail($sformatf("map %0d: INFO rows fitted %0d, expected %0d", map, info[26:16], result_words[map * RESULT_WORDS][26:16]));
    for (int i = 0; i < 4; i++) begin
      read(bank + 12'(4 * (i + 1)), data);
      if (data !== result_words[map * RESULT_WORDS + i + 1])
        fail($sformatf("map %0d: %s is 0x%08h, expected 0x%08h", map, names[i], data, result_words[map * RESULT_WORDS + i + 1]));
    end
    results_checked++;
  endtask

  // check the results that have arrived since the last call
  task automatic service();
    logic [31:0] count;
    read(MAP_COUNT, count);
    if (count < results_seen)
      fail($sformatf("MAP_COUNT fell from %0d to %0d", results_seen, count));
    while (results_seen < count) begin
      while (result_next < maps && map_aborted[result_next])
        result_next++;
      if (result_next >= maps) begin
        fail($sformatf("MAP_COUNT is %0d, more results than maps", count));
        results_seen = count;
      end else begin
        check_result(result_next, 1'b0);
        result_next++;
        results_seen++;
      end
    end
  endtask

  function automatic bit map_started(input int map);
    return u_source.last_accepted >= map_first_beat[map];
  endfunction

  // feed maps, committing each new setting once the map before has started
  task automatic run_maps(input int first, input int last);
    for (int map = first; map <= last; map++) begin
      if (map == first || registers_differ(map)) begin
        if (map > first)
          while (!map_started(map - 1)) begin
            service();
            wait_fabric(4);
          end
        commit_map(map);
      end
      u_source.limit = map_first_beat[map] + map_beats[map];
    end
  endtask

  // wait for every beat and result up to a map
  task automatic finish_maps(input int last);
    int boundary_end;
    int polls;
    boundary_end = map_first_bnd[last] + map_bnd[last];
    polls = 0;
    while (u_sink.next < boundary_end || result_next <= last) begin
      service();
      wait_fabric(16);
      polls++;
      if (polls > 4000) begin
        fail($sformatf("maps up to %0d not finished: %0d of %0d boundary beats, next result of map %0d",
                       last, u_sink.next, boundary_end, result_next));
        break;
      end
    end
  endtask

  // mean core cycles between first beats of rows
  function automatic real row_period(input int map, input int first_row, input int last_row);
    logic [63:0] first;
    logic [63:0] last;
    first = u_source.accept_cycle[map_first_beat[map] + first_row * map_beats[map] / map_rows[map]];
    last = u_source.accept_cycle[map_first_beat[map] + last_row * map_beats[map] / map_rows[map]];
    return real'(last - first) / real'(last_row - first_row);
  endfunction

  task automatic start_test();
    u_source.restart(0);
    result_next = 0;
    results_seen = 0;
    results_checked = 0;
    load_case();
    reset_all();
    write(IRQ_ENABLE, 32'h3f);
  endtask

  // final checks and verdict
  task automatic end_test(input int results_expected);
    logic [31:0] count;
    wait_core(300);
    service();
    read(MAP_COUNT, count);
    if (results_checked != results_expected)
      fail($sformatf("%0d map results checked, expected %0d", results_checked, results_expected));
    if (u_sink.next != u_sink.limit)
      fail($sformatf("%0d of %0d boundary beats received", u_sink.next, u_sink.limit));
    errors += u_source.errors + u_sink.errors + u_ahb.errors + u_checks.errors;
    $display("%s: %0d boundary beats, %0d results, %0d AHB transfers, %0d core cycles",
             test, u_sink.received, results_checked, u_ahb.transfers, core_cycle);
    if (errors != 0)
      $display("BENCH FAIL %s with %0d errors", test, errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  `include "rbd_tb_tests.svh"

  // ------------------------------------------------------------------
  // test selection and watchdog
  // ------------------------------------------------------------------
  initial begin
    #1;
    $display("test %s, seed %0d, core period %0.3f ns, fabric period %0.3f ns", test, seed, core_period, fabric_period);
    case (test)
      "smoke", "minima_late", "maps_pairs": test_maps();
      "width_change": test_width_change();
      "workload": test_workload();
      "widths": test_widths();
      "stalls": test_stalls();
      "framing": test_framing();
      "commit_reset": test_commit_reset();
      "ahb_irq": test_ahb_irq();
      "resets": test_resets();
      "requests": test_requests();
      default: begin
        $display("BENCH FAIL unknown test %s", test);
        $finish;
      end
    endcase
  end

  initial begin
    #0.5;
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = test == "resets" ? 120 : test == "requests" ? 60 : 30;
    #(watchdog_us * 1000.0);
    $display("ERROR: watchdog expired after %0d us in test %s: %0d beats in, %0d boundary beats out, %0d results checked",
             watchdog_us, test, u_source.accepted, u_sink.received, results_checked);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
