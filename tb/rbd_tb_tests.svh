// rbd testbench runs

  // ------------------------------------------------------------------
  // shared steps of the runs
  // ------------------------------------------------------------------

  // wait until a row of a map has entered
  task automatic wait_row(input int map, input int row);
    int beat;
    beat = map_first_beat[map] + row * (map_beats[map] / map_rows[map]);
    while (u_source.last_accepted < beat)
      wait_core(1);
  endtask

  // interrupt status against the bits that must and must not be set
  task automatic check_irq_status(input logic [5:0] set, input logic [5:0] clear, input string what);
    logic [31:0] status;
    read(IRQ_STATUS, status);
    if ((status[5:0] & set) != set || (status[5:0] & clear) != '0)
      fail($sformatf("%s: IRQ_STATUS 0x%02h, bits 0x%02h must be set and 0x%02h clear", what, status[5:0], set, clear));
  endtask

  // clear every interrupt source, and let ahb_irq follow
  task automatic clear_irq_status();
    write(IRQ_STATUS, 32'h3f);
    wait_fabric(1);
  endtask

  // core reset alone, with the streams' hold rule relaxed while it is asserted
  task automatic core_reset_pulse(input int cycles);
    u_sink.hold_check = 0;
    core_rst_n = 1'b0;
    #(cycles * core_period);
    core_rst_n = 1'b1;
    wait_core(2);
    u_sink.hold_check = 1;
  endtask

  task automatic fabric_reset_pulse(input int cycles);
    fabric_rst_n = 1'b0;
    #(cycles * fabric_period);
    fabric_release();
  endtask

  // value of a writable register in a map's set
  function automatic logic [31:0] register_value(input int map, input logic [11:0] addr);
    for (int i = 0; i < REGISTERS; i++)
      if (register_words[map * REGISTERS + i][43:32] == addr)
        return register_words[map * REGISTERS + i][31:0];
    return 'x;
  endfunction

  // expect nothing more of a map that a core reset cut off
  task automatic abort_map(input int map);
    map_aborted[map] = 1'b1;
    u_sink.expect_from(map_first_bnd[map + 1], map_first_bnd[maps - 1] + map_bnd[maps - 1] - map_first_bnd[map + 1]);
    u_source.restart(map_first_beat[map + 1]);
    if (result_next == map)
      result_next++;
  endtask

  // ------------------------------------------------------------------
  // maps in order: smoke, minima_late, maps_pairs
  // ------------------------------------------------------------------
  task automatic test_maps();
    start_test();
    run_maps(0, maps - 1);
    finish_maps(maps - 1);
    check_irq_status(6'b100001, 6'b011110, "after the last map");
    end_test(maps);
  endtask

  // ------------------------------------------------------------------
  // a four-beat map straight after a 1,024-column map
  // ------------------------------------------------------------------
  task automatic test_width_change();
    logic [63:0] gap;
    start_test();
    run_maps(0, maps - 1);

    // Map 1's setting must have crossed while map 0 runs, so that map 1's first beat is offered in the cycle after
    // map 0's last beat.
    if (u_source.last_accepted >= map_first_beat[1] - 1)
      fail("map 1's setting crossed after map 0 had ended");
    finish_maps(maps - 1);
    gap = u_source.accept_cycle[map_first_beat[1]] - u_source.accept_cycle[map_first_beat[1] - 1];
    $display("width_change: map 1's first beat taken %0d cycles after map 0's last beat", gap);
    end_test(maps);
  endtask

  // ------------------------------------------------------------------
  // sustained 1,024-column rows
  // ------------------------------------------------------------------
  task automatic test_workload();
    real period;
    start_test();
    run_maps(0, maps - 1);
    finish_maps(maps - 1);
    period = row_period(0, 4, map_rows[0] - 1);
    $display("workload: %0d rows of %0d columns, %0.2f cycles a row", map_rows[0], map_width[0], period);
    $display("FIGURE row_cycles %0.2f", period);
    end_test(maps);
  endtask

  // ------------------------------------------------------------------
  // 16, 256 and 1,024 columns
  // ------------------------------------------------------------------
  task automatic test_widths();
    real period;
    start_test();
    run_maps(0, maps - 1);
    finish_maps(maps - 1);
    for (int map = 0; map < maps; map++) begin
      period = row_period(map, 4, map_rows[map] - 1);
      $display("widths: %0d columns, %0.2f cycles a row", map_width[map], period);
      $display("FIGURE row_cycles_%0d %0.2f", map_width[map], period);
      if (period > (map_width[map] / 16 + 6 > 22 ? map_width[map] / 16 + 6 : 22))
        fail($sformatf("%0d-column rows take %0.2f cycles", map_width[map], period));
    end
    end_test(maps);
  endtask

  // ------------------------------------------------------------------
  // random stalls on both streams
  // ------------------------------------------------------------------
  task automatic test_stalls();
    start_test();
    u_source.stall_percent = 30;
    u_sink.ready_percent = 50;
    fork
      begin

        // Stop the sink after 25 beats and hold it while map 0 ends. The credit then lets in every remaining row,
        // and the flush at the map's end fills the output FIFO to 30 beats, so that its write pointer wraps past
        // beats that still wait.
        while (u_sink.next < 25)
          wait_core(1);
        u_sink.ready_percent = 0;
        wait_core(1500);

        // Then take a beat now and then, so that the full output FIFO wraps through every entry.
        u_sink.ready_percent = 5;
        wait_row(1, 20);
        u_sink.ready_percent = 80;
        wait_row(1, 23);
        u_source.stall_percent = 70;
        u_sink.ready_percent = 20;
        wait_row(1, 32);
        u_source.stall_percent = 10;
        u_sink.ready_percent = 95;
      end
    join_none
    run_maps(0, maps - 1);
    finish_maps(maps - 1);
    end_test(maps);
  endtask

  // ------------------------------------------------------------------
  // tlast early and late, tuser in mid-map and missing
  // ------------------------------------------------------------------
  task automatic test_framing();
    start_test();
    run_maps(0, maps - 1);
    finish_maps(maps - 1);
    check_irq_status(6'b001001, 6'b010110, "after the framing errors");
    clear_irq_status();
    check_irq_status(6'b000000, 6'b111111, "after clearing");
    end_test(maps);
  endtask

  // ------------------------------------------------------------------
  // commits in mid-map, while pending and while the core is in reset
  // ------------------------------------------------------------------
  task automatic test_commit_reset();
    logic [31:0] status;
    start_test();

    // map 0, then map 1's setting committed twice in mid-map
    commit_map(0);
    clear_irq_status();
    u_source.limit = map_first_beat[0] + map_beats[0];
    wait_row(0, 5);
    write_registers(1);
    u_ahb.add(1'b1, 1'b1, CTRL, 32'h1);
    u_ahb.add(1'b1, 1'b1, CTRL, 32'h1);
    u_ahb.add(1'b1, 1'b1, PENALTY, 32'hee);
    u_ahb.run();
    u_ahb.check_waits(3);
    check_irq_status(6'b000010, 6'b000100, "second commit while pending");
    wait_commit("mid-map commit");
    check_irq_status(6'b100010, 6'b000100, "mid-map commit taken");
    clear_irq_status();
    u_source.limit = map_first_beat[1] + map_beats[1];
    finish_maps(1);

    // commit while the core is in reset
    u_sink.hold_check = 0;
    core_rst_n = 1'b0;
    wait_core(CORE_RESET_CYCLES);
    wait_fabric(4);
    read(STATUS, status);
    if (!status[1])
      fail("STATUS does not report the core in reset");
    write_registers(2);
    write(CTRL, 32'h1);
    u_source.limit = map_first_beat[2] + map_beats[2];
    wait_fabric(4);
    core_rst_n = 1'b1;
    wait_core(2);
    u_sink.hold_check = 1;
    wait_fabric(80);
    read(STATUS, status);
    if (status[0])
      fail("commit made in core reset still pending 80 cycles after the reset");
    if (!status[2])
      fail("commit made in core reset did not cross after the reset");
    check_irq_status(6'b100000, 6'b000100, "commit taken after core reset");
    while (!map_started(2))
      wait_core(4);
    run_maps(3, 3);
    finish_maps(3);
    end_test(maps);
  endtask

  // ------------------------------------------------------------------
  // register access, wait states, interrupts and result banks
  // ------------------------------------------------------------------

  // a distinct value for each register of the sweep
  function automatic logic [31:0] sweep_value(input int index);
    return 32'h9e37_79b9 * 32'(index + 1) ^ 32'h5a5a_0000;
  endfunction

  // bits that a writable register keeps
  function automatic logic [31:0] field_mask(input logic [11:0] addr);
    case (addr)
      12'h020: return 32'h07ff_07ff;
      12'h024: return 32'h0000_00ff;
      12'h030: return 32'h0000_000f;
      12'h034, 12'h040: return 32'h0000_ffff;
      default: return 32'hffff_ffff;
    endcase
  endfunction
  task automatic test_ahb_irq();
    logic [31:0] data;
    bit pulse_seen;
    int taken_edge;
    int last_kept;
    start_test();

    // identity, control and read-only registers
    expect_read(ID, ID_VALUE, '1, "ID");
    expect_read(CTRL, 32'h0, '1, "CTRL reads 0");
    write(ID, 32'h0);
    expect_read(ID, ID_VALUE, '1, "ID after a write");
    write(MAP_COUNT, 32'h55);
    expect_read(MAP_COUNT, 32'h0, '1, "MAP_COUNT after a write");
    expect_read(STATUS, 32'h0, 32'h7, "STATUS with no commit");

    // writable set read back, byte and halfword lanes
    write(FIT_K1, 32'h11223344);
    expect_read(FIT_K1, 32'h11223344, '1, "FIT_K1");
    u_ahb.add(1'b1, 1'b1, FIT_K1 + 12'd1, 32'h0000aa00, 3'd0);
    u_ahb.add(1'b1, 1'b1, FIT_K1 + 12'd2, 32'hbeef0000, 3'd1);
    u_ahb.add(1'b1, 1'b0, FIT_K1, '0);
    u_ahb.run();
    if (u_ahb.list_read[2] !== 32'hbeefaa44)
      fail($sformatf("byte and halfword writes give 0x%08h, expected 0xbeefaa44", u_ahb.list_read[2]));
    u_ahb.add(1'b1, 1'b1, FIT_K1, 32'h9999_5566, 3'd1);
    u_ahb.add(1'b1, 1'b1, FIT_K1 + 12'd3, 32'h7700_0000, 3'd0);
    u_ahb.add(1'b1, 1'b0, FIT_K1, '0);
    u_ahb.run();
    if (u_ahb.list_read[2] !== 32'h77ef5566)
      fail($sformatf("low halfword and top byte writes give 0x%08h, expected 0x77ef5566", u_ahb.list_read[2]));

    // every writable register, then writes to the same word with a high address bit set
    for (int i = 0; i < REGISTERS; i++)
      u_ahb.add(1'b1, 1'b1, register_words[i][43:32], sweep_value(i));
    u_ahb.run();
    for (int bit_index = 8; bit_index < 12; bit_index++) begin
      for (int i = 0; i < REGISTERS; i++)
        u_ahb.add(1'b1, 1'b1, register_words[i][43:32] | 12'(1 << bit_index), ~sweep_value(i));
      u_ahb.run();
    end
    for (int i = 0; i < REGISTERS; i++)
      u_ahb.add(1'b1, 1'b0, register_words[i][43:32], '0);
    u_ahb.run();
    for (int i = 0; i < REGISTERS; i++)
      if (u_ahb.list_read[i] !== (sweep_value(i) & field_mask(register_words[i][43:32])))
        fail($sformatf("register 0x%03h reads 0x%08h after the sweep, expected 0x%08h", register_words[i][43:32],
                       u_ahb.list_read[i], sweep_value(i) & field_mask(register_words[i][43:32])));
    write(PENALTY, 32'hffffffff);
    expect_read(PENALTY, 32'h000000ff, 32'h000000ff, "PENALTY");
    write(MAP_SIZE, 32'h0400_0400);
    expect_read(MAP_SIZE, 32'h0400_0400, 32'h07ff_07ff, "MAP_SIZE");

    // addresses outside the map
    write(12'h0c0, 32'hffffffff);
    expect_read(12'h0c0, 32'h0, '1, "unmapped 0x0c0");
    write(12'hffc, 32'hffffffff);
    expect_read(12'hffc, 32'h0, '1, "unmapped 0xffc");

    // pipelined transfers around another slave's wait states
    u_ahb.add(1'b1, 1'b1, PENALTY, 32'h5a);
    u_ahb.add(1'b1, 1'b0, PENALTY, '0);
    u_ahb.add(1'b0, 1'b0, 12'h000, '0);
    u_ahb.add(1'b1, 1'b0, ID, '0);
    u_ahb.add(1'b1, 1'b1, PENALTY, 32'h33);
    u_ahb.add(1'b0, 1'b1, 12'h004, 32'hffffffff);
    u_ahb.add(1'b1, 1'b0, PENALTY, '0);
    u_ahb.add(1'b1, 1'b0, PENALTY, '0, 3'd2, 2);
    u_ahb.run();
    u_ahb.check_waits(8);
    if (u_ahb.list_read[1][7:0] !== 8'h5a || u_ahb.list_read[3] !== ID_VALUE || u_ahb.list_read[6][7:0] !== 8'h33
        || u_ahb.list_read[7][7:0] !== 8'h33)
      fail($sformatf("pipelined reads gave 0x%08h 0x%08h 0x%08h 0x%08h", u_ahb.list_read[1], u_ahb.list_read[3],
                     u_ahb.list_read[6], u_ahb.list_read[7]));

    // invalid size refused, interrupt follows status and enable
    write(IRQ_ENABLE, 32'h0);
    clear_irq_status();
    write(MAP_SIZE, 32'h0010_0014);
    write(CTRL, 32'h1);
    wait_fabric(4);
    check_irq_status(6'b000100, 6'b100001, "width 20 committed");
    if (ahb_irq !== 1'b0)
      fail("ahb_irq high with no enable");
    write(IRQ_ENABLE, 32'h04);
    wait_fabric(2);
    if (ahb_irq !== 1'b1)
      fail("ahb_irq low with CONFIG_INVALID enabled");
    write(IRQ_STATUS, 32'h04);
    wait_fabric(2);
    if (ahb_irq !== 1'b0)
      fail("ahb_irq high after CONFIG_INVALID was cleared");
    expect_read(STATUS, 32'h0, 32'h5, "STATUS after a refused commit");

    // clear against a new event: sweep a clear across the COMMIT_TAKEN event
    write_registers(0);
    write(IRQ_ENABLE, 32'h20);
    taken_edge = -1;
    last_kept = -1;
    for (int offset = 0; offset < 24; offset++) begin
      clear_irq_status();
      wait_fabric(2);
      u_ahb.add(1'b1, 1'b1, CTRL, 32'h1);
      u_ahb.add(1'b1, 1'b1, IRQ_STATUS, 32'h20, 3'd2, offset);
      pulse_seen = 1'b0;
      fork
        u_ahb.run();
        repeat (offset + 8) begin
          @(negedge fabric_clk);
          if (ahb_irq === 1'b1)
            pulse_seen = 1'b1;
        end
      join
      wait_commit("swept commit");
      read(IRQ_STATUS, data);
      if (data[IRQ_TAKEN])
        last_kept = offset;
      else if (taken_edge < 0) begin
        taken_edge = offset;
        if (!pulse_seen && last_kept == offset - 1)
          fail($sformatf("a clear %0d cycles after COMMIT won against the COMMIT_TAKEN event", offset));
      end
    end
    if (taken_edge < 0 || last_kept < 0)
      fail($sformatf("the clear sweep did not cross the COMMIT_TAKEN event (kept up to %0d, cleared from %0d)", last_kept, taken_edge));
    clear_irq_status();

    // map 0 result, read through the snapshot
    write(IRQ_ENABLE, 32'h01);
    u_source.limit = map_first_beat[0] + map_beats[0];
    while (ahb_irq !== 1'b1)
      wait_fabric(8);
    expect_read(MAP_COUNT, 32'd1, '1, "MAP_COUNT after map 0");
    check_result(0, 1'b0);
    results_seen = 1;
    result_next = 1;
    expect_read(12'h100 + 12'(32 * map_pair[0]), 32'h0, 32'h3, "INFO read twice");
    write(IRQ_STATUS, 32'h01);
    wait_fabric(2);
    if (ahb_irq !== 1'b0)
      fail("ahb_irq high after RESULT was cleared");

    // map 1 result arrives: words come from the snapshot until INFO is read
    u_source.limit = map_first_beat[1] + map_beats[1];
    while (ahb_irq !== 1'b1)
      wait_fabric(8);
    expect_read(12'h104 + 12'(32 * map_pair[1]), result_words[1], '1, "Y0 from the old snapshot");
    check_result(1, 1'b0);
    results_seen = 2;
    result_next = 2;

    // maps 2 and 3 without an INFO read: overrun
    clear_irq_status();
    u_source.limit = map_first_beat[3] + map_beats[3];
    for (int polls = 0; polls < 2000; polls++) begin
      read(MAP_COUNT, data);
      if (data >= 4)
        break;
      wait_fabric(16);
    end
    expect_read(MAP_COUNT, 32'd4, '1, "MAP_COUNT after map 3");
    check_irq_status(6'b010001, 6'b001110, "overrun");
    check_result(3, 1'b1);
    map_aborted[2] = 1'b1;
    results_seen = 4;
    result_next = 4;
    expect_read(12'h100 + 12'(32 * map_pair[3]), 32'h0, 32'h3, "INFO after the overrun was read");
    end_test(3);
  endtask

  // ------------------------------------------------------------------
  // resets alone and together, in mid-traffic and across the crossings
  // ------------------------------------------------------------------

  // Take one transfer a number of edges after fabric_rst_n falls, with the pin held low for the reset's minimum
  // length. Give its read data and the edge, counted from the rise, at which its data phase ended.
  task automatic cut_transfer(input logic write, input logic [11:0] addr, input logic [31:0] data, input int taken,
                              output logic [31:0] read_data, output longint end_edge);
    longint fall_edge;
    longint rise_edge;

    // start the transfer and the reset pulse together
    wait_fabric(1);
    u_ahb.add(1'b1, write, addr, data);
    fall_edge = u_ahb.edges;
    fabric_rst_n = 1'b0;
    fork
      run_at(fall_edge + taken + 1);
      begin
        #(FABRIC_RESET_CYCLES * fabric_period);
        rise_edge = u_ahb.edges;
        fabric_release();
      end
    join

    // count the end of the data phase from the rise
    read_data = u_ahb.list_read[0];
    end_edge = u_ahb.list_edge[0] + longint'(u_ahb.list_waits[0]) - rise_edge;
  endtask

  task automatic test_resets();
    logic [31:0] status;
    logic [31:0] data;
    int accepted;
    int swept_results;
    longint irq_rise;
    longint end_edge;
    start_test();

    // map 0 whole, then core reset alone in the middle of map 1
    run_maps(0, 0);
    finish_maps(0);
    u_source.limit = map_first_beat[1] + map_beats[1];
    wait_row(1, 6);
    $display("resets: core reset in map 1");
    u_sink.hold_check = 0;
    core_rst_n = 1'b0;
    #(CORE_RESET_CYCLES * core_period);
    abort_map(1);
    accepted = u_source.accepted;
    core_rst_n = 1'b1;

    // Offer map 2's first beat from the first cycle after the core reset ends, which is the fifth edge after the
    // pin rises, and read the register file at once.
    wait_core(3);
    u_source.limit = map_first_beat[2] + map_beats[2];
    u_sink.hold_check = 1;
    u_ahb.add(1'b1, 1'b0, STATUS, '0);
    u_ahb.add(1'b1, 1'b0, PENALTY, '0);
    u_ahb.run();
    u_ahb.check_waits(2);
    if (u_ahb.list_read[0][0] !== 1'b0 || u_ahb.list_read[0][2] !== 1'b0)
      fail($sformatf("STATUS 0x%08h right after core reset, expected no commit pending and no configuration held",
                     u_ahb.list_read[0]));
    if (u_ahb.list_read[1] !== register_value(0, PENALTY))
      fail($sformatf("PENALTY 0x%08h after core reset, expected the register file to keep 0x%08h", u_ahb.list_read[1],
                     register_value(0, PENALTY)));
    wait_core(40);
    if (u_source.accepted != accepted)
      fail("beats accepted after core reset before any commit");
    read(STATUS, status);
    if (status[2])
      fail("STATUS reports a configuration held after core reset");
    run_maps(2, 2);
    finish_maps(2);
    check_irq_status(6'b000001, 6'b011110, "after the core reset");

    // fabric reset alone in the middle of map 3
    u_source.limit = map_first_beat[3] + map_beats[3];
    wait_row(3, 6);
    $display("resets: fabric reset in map 3");
    fabric_reset_pulse(FABRIC_RESET_CYCLES);

    // access in the first cycle after the fabric reset ends
    u_ahb.add(1'b1, 1'b0, ID, '0);
    u_ahb.add(1'b1, 1'b1, IRQ_ENABLE, 32'h3f);
    u_ahb.add(1'b1, 1'b0, IRQ_ENABLE, '0);
    u_ahb.run();
    u_ahb.check_waits(3);
    if (u_ahb.list_read[0] !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after fabric reset gave 0x%08h", u_ahb.list_read[0]));
    if (u_ahb.list_read[2] !== 32'h3f)
      fail($sformatf("IRQ_ENABLE written in the first cycle after fabric reset reads 0x%08h", u_ahb.list_read[2]));
    finish_maps(3);
    check_irq_status(6'b000001, 6'b111110, "after the fabric reset");
    read(STATUS, status);
    if (!status[2])
      fail("core lost its configuration in a fabric reset");

    // Cut a read of ID in its wait state at the third edge after the fall, then a read of ID and a write of FIT_K1
    // taken at that edge. ahb_hreadyout is high again from the fifth edge after the rise, so each data phase ends
    // at the sixth.
    $display("resets: transfers cut by a fabric reset");
    for (int taken = 2; taken <= 3; taken++) begin
      cut_transfer(1'b0, ID, '0, taken, data, end_edge);
      $display("resets: read of ID taken %0d edges after the fall ends %0d edges after the rise with 0x%08h", taken,
               end_edge, data);
      if (end_edge != 6)
        fail($sformatf("read taken %0d edges after fabric_rst_n fell ended %0d edges after the rise, expected 6", taken,
                       end_edge));
      if (data !== 32'h0)
        fail($sformatf("read of ID taken %0d edges after fabric_rst_n fell returned 0x%08h, expected 0", taken, data));
    end
    cut_transfer(1'b1, FIT_K1, 32'h1122_3344, 3, data, end_edge);
    $display("resets: write of FIT_K1 taken 3 edges after the fall ends %0d edges after the rise", end_edge);
    if (end_edge != 6)
      fail($sformatf("write taken 3 edges after fabric_rst_n fell ended %0d edges after the rise, expected 6",
                     end_edge));

    // check that the cut write left the reset value
    expect_read(FIT_K1, 32'h0040_0000, '1, "FIT_K1 after a write cut by a fabric reset");

    // fabric reset held over the end of map 4: its result is kept
    u_source.limit = map_first_beat[4] + map_beats[4];
    wait_row(4, 8);
    $display("resets: fabric reset over the end of map 4");
    fabric_rst_n = 1'b0;
    while (u_sink.next < map_first_bnd[4] + map_bnd[4])
      wait_core(16);
    wait_core(800);
    fabric_release();
    write(IRQ_ENABLE, 32'h3f);
    finish_maps(4);
    expect_read(MAP_COUNT, 32'd1, '1, "MAP_COUNT after the held fabric reset");

    // both resets together in the middle of map 5
    u_source.limit = map_first_beat[5] + map_beats[5];
    wait_row(5, 4);
    $display("resets: both resets in map 5");
    u_sink.hold_check = 0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fork
      #(CORE_RESET_CYCLES * core_period);
      #(FABRIC_RESET_CYCLES * fabric_period);
    join
    abort_map(5);
    core_rst_n = 1'b1;

    // offer map 6's first beat and read the registers in the first cycle after both resets end
    fork
      begin
        wait_core(3);
        u_source.limit = map_first_beat[6] + map_beats[6];
      end
      fabric_release();
    join
    u_ahb.add(1'b1, 1'b0, ID, '0);
    u_ahb.add(1'b1, 1'b0, STATUS, '0);
    u_ahb.add(1'b1, 1'b1, IRQ_ENABLE, 32'h3f);
    u_ahb.run();
    u_ahb.check_waits(3);
    u_sink.hold_check = 1;
    if (u_ahb.list_read[0] !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after both resets gave 0x%08h", u_ahb.list_read[0]));
    if (u_ahb.list_read[1][0] !== 1'b0 || u_ahb.list_read[1][2] !== 1'b0)
      fail($sformatf("STATUS 0x%08h after both resets, expected no commit pending and no configuration held",
                     u_ahb.list_read[1]));
    accepted = u_source.accepted;
    wait_core(40);
    if (u_source.accepted != accepted)
      fail("beats accepted after both resets before any commit");
    run_maps(6, 6);
    finish_maps(6);

    // core and fabric reset in each cycle of the commit handshake
    for (int which = 0; which < 2; which++) begin
      for (int offset = 0; offset < 32; offset += 1 + which) begin
        if (which == 1 || offset == 0)
          write_registers(7);
        clear_irq_status();
        write(CTRL, 32'h1);
        wait_core(offset);
        if (which == 0) begin
          core_reset_pulse(CORE_RESET_CYCLES);
        end else begin
          fabric_reset_pulse(FABRIC_RESET_CYCLES);
        end
        wait_fabric(40);
        read(STATUS, status);
        read(IRQ_STATUS, data);
        if (status[0])
          fail($sformatf("commit pending after a reset %0d cycles into its handshake (0 core, 1 fabric: %0d)", offset, which));
        if (which == 0 && !data[IRQ_TAKEN])
          fail($sformatf("no COMMIT_TAKEN after a core reset %0d cycles into a commit", offset));
        if (which == 1 && data[5:0] != '0)
          fail($sformatf("IRQ_STATUS 0x%02h after a fabric reset %0d cycles into a commit", data[5:0], offset));
      end
    end
    results_seen = 0;
    write(IRQ_ENABLE, 32'h01);
    commit_map(7);
    u_source.limit = map_first_beat[7] + map_beats[7];
    while (u_sink.next < map_first_bnd[7] + map_bnd[7])
      wait_core(1);
    irq_rise = core_cycle;
    while (ahb_irq !== 1'b1 && core_cycle - irq_rise < 4000)
      wait_core(1);
    irq_rise = core_cycle - u_sink.last_cycle;
    $display("resets: result interrupt %0d cycles after the last boundary beat", irq_rise);
    finish_maps(7);

    // core and fabric reset in each cycle of the result crossing
    swept_results = 0;
    for (int which = 0; which < 2; which++) begin
      for (int offset = -16; offset <= 10; offset += 1 + which) begin
        logic [31:0] count_before;
        logic [31:0] count_after;
        longint fall_edge;
        bit seen_before;
        clear_irq_status();
        read(MAP_COUNT, count_before);
        u_source.restart(map_first_beat[7]);
        u_source.limit = map_first_beat[7] + map_beats[7];
        u_sink.expect_from(map_first_bnd[7], map_bnd[7]);
        while (u_sink.next < map_first_bnd[7] + map_bnd[7])
          wait_core(1);
        while (core_cycle < u_sink.last_cycle + 64'(irq_rise + offset))
          wait_core(1);
        seen_before = ahb_irq === 1'b1;
        if (which == 0) begin
          core_reset_pulse(CORE_RESET_CYCLES);
        end else begin

          // watch the interrupt up to the last edge before the reset takes effect, the third after the pin falls
          fall_edge = u_ahb.edges;
          fabric_rst_n = 1'b0;
          fork
            #(FABRIC_RESET_CYCLES * fabric_period);
            while (u_ahb.edges < fall_edge + 2) begin
              @(negedge fabric_clk);
              seen_before |= ahb_irq === 1'b1;
            end
          join
          fabric_release();
          count_before = 0;
          write(IRQ_ENABLE, 32'h01);
        end
        wait_fabric(40);
        read(MAP_COUNT, count_after);
        if (count_after > count_before + 1 || (which == 1 && seen_before && count_after != count_before))
          fail($sformatf("result delivered twice around a reset %0d cycles from its interrupt (0 core, 1 fabric: %0d)", offset, which));
        if (which == 1 && !seen_before && count_after == count_before) begin
          wait_fabric(1000);
          read(MAP_COUNT, count_after);
          if (count_after == count_before)
            fail($sformatf("result lost after a fabric reset %0d cycles from its interrupt", offset));
          else
            fail($sformatf("result more than 40 cycles late after a fabric reset %0d cycles from its interrupt", offset));
        end
        if (count_after == count_before + 1) begin
          check_result(7, 1'b0);
          swept_results++;
        end
        results_seen = count_after;
        if (which == 0)
          commit_map(7);
      end
    end


    // core reset with map 8's boundary beats queued behind a stalled sink
    $display("resets: core reset with boundary beats queued");
    read(MAP_COUNT, data);
    results_seen = data;
    commit_map(8);
    u_sink.ready_percent = 0;
    u_source.restart(map_first_beat[8]);
    u_source.limit = map_first_beat[8] + map_beats[8];
    u_sink.expect_from(map_first_bnd[8], map_bnd[8]);
    wait_row(8, map_rows[8] - 1);
    for (int polls = 0; polls < 400 && bnd_tvalid !== 1'b1; polls++)
      wait_core(1);
    wait_core(30);
    if (bnd_tvalid !== 1'b1)
      fail("no boundary beat waiting before the core reset");
    core_reset_pulse(CORE_RESET_CYCLES);
    map_aborted[8] = 1'b1;
    u_sink.expect_from(map_first_bnd[8], 0);
    u_sink.ready_percent = 100;
    wait_core(100);

    // the next map after that reset, with nothing of map 8 before it
    commit_map(7);
    u_source.restart(map_first_beat[7]);
    u_source.limit = map_first_beat[7] + map_beats[7];
    u_sink.expect_from(map_first_bnd[7], map_bnd[7]);
    wait_row(7, map_rows[7] - 1);
    wait_count(data);
    check_result(7, 1'b0);
    results_seen++;

    // Core reset inside a 1,024-column row, with a beat offered in every cycle, then the same map whole
    $display("resets: core reset inside a 1,024-column row");
    read(MAP_COUNT, data);
    results_seen = data;
    commit_map(9);
    feed_map(9);
    u_sink.expect_from(map_first_bnd[9], 0);
    wait_row(9, 3);
    wait_core(20);
    accepted = u_source.accepted;
    core_reset_pulse(CORE_RESET_CYCLES);
    $display("resets: %0d beats taken from the fall of core_rst_n to the end of the reset",
             u_source.accepted - accepted);

    // The pin falls 0.2 ns after an edge, so only the two edges before core_reset rises may take a beat.
    if (u_source.accepted - accepted > 2)
      fail($sformatf("%0d beats taken after core_rst_n fell inside a row, at most 2 due",
                     u_source.accepted - accepted));
    feed_map(9);
    wait_core(100);
    commit_map(9);
    wait_row(9, map_rows[9] - 1);
    wait_count(data);
    check_result(9, 1'b0);
    results_seen++;

    // In scan mode the synchronizer is bypassed, so the fabric reset follows its pin from the next edge.
    $display("resets: fabric reset in scan mode");
    scan_mode = 1'b1;
    wait_fabric(2);
    fabric_rst_n = 1'b0;
    @(posedge fabric_clk);
    @(negedge fabric_clk);
    if (ahb_hreadyout !== 1'b0 || ahb_irq !== 1'b0)
      fail("ahb_hreadyout or ahb_irq high at the first edge of a fabric reset in scan mode");
    #0.2;
    fabric_rst_n = 1'b1;
    @(posedge fabric_clk);
    @(negedge fabric_clk);
    if (ahb_hreadyout !== 1'b1)
      fail("ahb_hreadyout low at the first edge after a fabric reset in scan mode");
    scan_mode = 1'b0;
    results_seen = 0;
    wait_fabric(8);
    end_test(maps - 2 + swept_results);
  endtask

  // ------------------------------------------------------------------
  // requests that meet on one register or crossing
  // ------------------------------------------------------------------

  // offer one map of the case again, with nothing else in flight
  task automatic feed_map(input int map);
    u_source.restart(map_first_beat[map]);
    u_source.limit = map_first_beat[map] + map_beats[map];
    u_sink.expect_from(map_first_bnd[map], map_bnd[map]);
  endtask

  // wait for a map's last boundary beat, and give the fabric edge of that moment
  task automatic wait_map_out(input int map, output longint at_edge);
    int polls;
    polls = 0;
    while (u_sink.next < map_first_bnd[map] + map_bnd[map] && polls < 20000) begin
      wait_core(1);
      polls++;
    end
    if (polls >= 20000)
      fail($sformatf("map %0d: %0d of %0d boundary beats", map, u_sink.next - map_first_bnd[map], map_bnd[map]));
    at_edge = u_ahb.edges;
  endtask

  // wait for an enabled interrupt source, and give the edge that set it (ahb_irq follows one edge later)
  task automatic wait_irq(output longint at_edge);
    int polls;
    polls = 0;
    while (ahb_irq !== 1'b1 && polls < 4000) begin
      @(negedge fabric_clk);
      polls++;
    end
    if (ahb_irq === 1'b1) begin
      at_edge = u_ahb.edges - 1;
    end else begin
      at_edge = -1;
      fail("interrupt did not rise");
    end
  endtask

  // wait until MAP_COUNT has passed a value
  task automatic wait_count(input logic [31:0] count);
    logic [31:0] data;
    for (int polls = 0; polls < 500; polls++) begin
      read(MAP_COUNT, data);
      if (data > count)
        return;
      wait_fabric(8);
    end
    fail($sformatf("MAP_COUNT stays at %0d", count));
  endtask

  // Run the queued transfers so that the first one ends its first data-phase cycle at an edge. That is the edge
  // at which a read samples its register and a write takes effect.
  task automatic run_at(input longint at_edge);
    while (u_ahb.edges < at_edge - 3) begin
      @(posedge fabric_clk);
      #0.2;
    end
    u_ahb.run();
  endtask

  // INFO of a result bank against a map's result
  function automatic bit info_matches(input logic [31:0] info, input int map, input logic [1:0] flags);
    return info[1:0] == flags && info[5:2] == result_words[map * RESULT_WORDS][5:2]
           && info[26:16] == result_words[map * RESULT_WORDS][26:16];
  endfunction

  task automatic expect_snapshot(input logic [11:0] bank, input int map, input string what);
    logic [31:0] data;
    for (int i = 1; i <= 4; i++) begin
      read(bank + 12'(4 * i), data);
      if (data !== result_words[map * RESULT_WORDS + i])
        fail($sformatf("%s: word %0d of the snapshot is 0x%08h, expected map %0d's 0x%08h", what, i, data, map,
                       result_words[map * RESULT_WORDS + i]));
    end
  endtask

  task automatic expect_info(input logic [11:0] bank, input int map, input logic [1:0] flags, input string what);
    logic [31:0] info;
    read(bank, info);
    if (!info_matches(info, map, flags))
      fail($sformatf("%s: INFO 0x%08h, expected map %0d's with new and overrun 0b%02b", what, info, map,
                     {flags[1], flags[0]}));
  endtask

  task automatic test_requests();
    logic [31:0] data;
    logic [31:0] count;
    logic [11:0] bank;
    longint out_edge;
    longint arrival;
    longint sample;
    longint delay;
    longint taken;
    int commit_delay;
    int hits;
    int snapshot_map;
    int expected;
    bit accepted;
    start_test();
    commit_map(0);
    bank = 12'h100 + 12'(32 * map_pair[0]);
    if (map_pair[1] != map_pair[0] || map_pair[5] != 0 || map_pair[4] != 2 || map_pair[6] != 2)
      fail("the requests case does not have the camera pairs that the run needs");

    // time from the last boundary beat to the result's arrival
    write(IRQ_ENABLE, 32'h01);
    clear_irq_status();
    feed_map(0);
    wait_map_out(0, out_edge);
    wait_irq(arrival);
    delay = arrival - out_edge;
    $display("requests: a result arrives %0d fabric cycles after its map's last boundary beat", delay);
    expect_info(bank, 0, 2'b01, "first result");
    expect_snapshot(bank, 0, "first result");

    // An INFO read in the arrival cycle takes the old, unread result, and the new one stays unread without overrun.
    hits = 0;
    for (int k = -2; k <= 2; k++) begin
      read(MAP_COUNT, count);
      feed_map(0);
      wait_map_out(0, out_edge);
      wait_count(count);
      clear_irq_status();
      feed_map(1);
      wait_map_out(1, out_edge);
      u_ahb.add(1'b1, 1'b0, bank, '0);
      fork
        run_at(out_edge + delay + k);
        wait_irq(arrival);
      join
      sample = u_ahb.list_edge[0];
      data = u_ahb.list_read[0];
      $display("requests: INFO read at edge %0d, result arrives at edge %0d", sample, arrival);
      if (sample <= arrival) begin
        hits += sample == arrival ? 1 : 0;
        if (!info_matches(data, 0, 2'b01))
          fail($sformatf("INFO read %0d cycles before the arrival gave 0x%08h, expected the old result, unread",
                         arrival - sample, data));
        check_irq_status(6'b001001, 6'b010000, "INFO read before or at the arrival");
        expect_snapshot(bank, 0, "INFO read before or at the arrival");
        expect_info(bank, 1, 2'b01, "after an INFO read before or at the arrival");
      end else begin
        if (!info_matches(data, 1, 2'b11))
          fail($sformatf("INFO read %0d cycles after the arrival gave 0x%08h, expected the new result with overrun",
                         sample - arrival, data));
        check_irq_status(6'b011001, 6'b000000, "INFO read after the arrival");
        expect_info(bank, 1, 2'b00, "after an INFO read after the arrival");
      end
      expect_snapshot(bank, 1, "second INFO read");
    end
    if (hits == 0)
      fail("no INFO read met the arrival of a result");

    // a Y0 read in the arrival cycle returns the snapshot
    hits = 0;
    snapshot_map = 1;
    for (int k = -1; k <= 1; k++) begin
      int map;
      map = 1 - snapshot_map;
      clear_irq_status();
      feed_map(map);
      wait_map_out(map, out_edge);
      u_ahb.add(1'b1, 1'b0, bank + 12'h004, '0);
      fork
        run_at(out_edge + delay + k);
        wait_irq(arrival);
      join
      sample = u_ahb.list_edge[0];
      hits += sample == arrival ? 1 : 0;
      $display("requests: Y0 read at edge %0d, result arrives at edge %0d", sample, arrival);
      if (u_ahb.list_read[0] !== result_words[snapshot_map * RESULT_WORDS + 1])
        fail($sformatf("Y0 read %0d cycles from the arrival gave 0x%08h, expected the snapshot's 0x%08h", sample - arrival,
                       u_ahb.list_read[0], result_words[snapshot_map * RESULT_WORDS + 1]));
      expect_info(bank, map, 2'b01, "after a Y0 read at the arrival");
      expect_snapshot(bank, map, "after a Y0 read at the arrival");
      snapshot_map = map;
    end
    if (hits == 0)
      fail("no Y0 read met the arrival of a result");

    // A COMMIT at the edge at which the pending commit is taken is accepted, and the next map uses its set.
    $display("requests: COMMIT against the end of a pending commit");
    bank = 12'h100 + 12'(32 * map_pair[2]);
    write_registers(2);
    write(IRQ_ENABLE, 32'h20);
    clear_irq_status();
    u_ahb.add(1'b1, 1'b1, CTRL, 32'h1);
    fork
      u_ahb.run();
      wait_irq(taken);
    join
    commit_delay = int'(taken - u_ahb.list_edge[0]);
    $display("requests: COMMIT_TAKEN %0d fabric cycles after the COMMIT", commit_delay);
    wait_commit("first commit");
    hits = 0;
    for (int k = -2; k <= 1; k++) begin
      write(PENALTY, register_value(2, PENALTY));
      clear_irq_status();
      u_ahb.add(1'b1, 1'b1, CTRL, 32'h1);
      u_ahb.add(1'b1, 1'b1, PENALTY, register_value(3, PENALTY));
      u_ahb.add(1'b1, 1'b1, CTRL, 32'h1, 3'd2, commit_delay - 2 + k > 0 ? commit_delay - 2 + k : 0);
      fork
        u_ahb.run();
        wait_irq(taken);
      join
      u_ahb.check_waits(3);
      sample = u_ahb.list_edge[2];
      $display("requests: second COMMIT at edge %0d, first taken at edge %0d", sample, taken);
      wait_commit("second commit");
      read(IRQ_STATUS, data);
      accepted = sample >= taken;
      hits += sample == taken ? 1 : 0;
      if (data[IRQ_REFUSED] == accepted)
        fail($sformatf("COMMIT %0d cycles from the end of a pending commit: COMMIT_REFUSED is %0d", sample - taken,
                       data[IRQ_REFUSED]));
      expected = accepted ? 3 : 2;
      read(MAP_COUNT, count);
      feed_map(expected);
      wait_map_out(expected, out_edge);
      wait_count(count);
      check_result(expected, 1'b0);
    end
    if (hits == 0)
      fail("no COMMIT met the end of a pending commit");

    // results that replace each other while the fabric is in reset
    $display("requests: three results while the fabric is in reset");
    write_registers(4);
    write(CTRL, 32'h1);
    wait_commit("commit before the fabric reset");
    fabric_rst_n = 1'b0;
    u_source.restart(map_first_beat[4]);
    u_source.limit = map_first_beat[6] + map_beats[6];
    u_sink.expect_from(map_first_bnd[4], map_bnd[4] + map_bnd[5] + map_bnd[6]);
    wait_map_out(6, out_edge);
    wait_core(1500);
    fabric_release();
    write(IRQ_ENABLE, 32'h01);
    wait_irq(arrival);

    // camera pair 0 crosses first, and pair 2's result comes at least one handshake later
    expect_read(12'h100 + 12'(32 * 2), 32'h0, '1, "pair 2's INFO when the first result after the fabric reset arrives");
    wait_fabric(200);
    expect_read(MAP_COUNT, 32'd2, '1, "MAP_COUNT after results kept in a fabric reset");
    check_irq_status(6'b010001, 6'b100110, "results kept in a fabric reset");
    check_result(5, 1'b0);
    check_result(6, 1'b1);

    // A RESULT clear at the arrival edge loses to the event. OVERRUN, set by the same arrival, shows the edge.
    $display("requests: RESULT cleared against a new result");
    bank = 12'h100 + 12'(32 * map_pair[0]);
    read(MAP_COUNT, count);
    feed_map(0);
    wait_map_out(0, out_edge);
    wait_count(count);
    write(IRQ_ENABLE, 32'h10);
    hits = 0;
    for (int k = -2; k <= 2; k++) begin
      clear_irq_status();
      feed_map(1 - (k & 1));
      wait_map_out(1 - (k & 1), out_edge);
      u_ahb.add(1'b1, 1'b1, IRQ_STATUS, 32'h01);
      fork
        run_at(out_edge + delay + k);
        wait_irq(arrival);
      join
      sample = u_ahb.list_edge[0];
      hits += sample == arrival ? 1 : 0;
      $display("requests: RESULT cleared at edge %0d, result arrives at edge %0d", sample, arrival);
      read(IRQ_STATUS, data);
      if (data[IRQ_RESULT] != (sample <= arrival) || !data[IRQ_OVERRUN])
        fail($sformatf("IRQ_STATUS 0x%02h after RESULT was cleared %0d cycles from a new result", data[5:0],
                       sample - arrival));
    end
    if (hits == 0)
      fail("no RESULT clear met the arrival of a result");

    // A fabric reset that takes effect two edges before a result's bank write cuts its transfer. The result stays
    // in the core, and a newer one of the same camera pair replaces it with the lost mark.
    $display("requests: fabric reset across a result's transfer, then a newer result");
    feed_map(0);
    wait_map_out(0, out_edge);
    while (u_ahb.edges < out_edge + delay - 5) begin
      @(posedge fabric_clk);
      #0.2;
    end
    fabric_rst_n = 1'b0;
    feed_map(1);
    wait_map_out(1, out_edge);
    wait_core(1500);
    fabric_release();
    write(IRQ_ENABLE, 32'h01);
    wait_irq(arrival);
    wait_fabric(200);
    expect_read(MAP_COUNT, 32'd1, '1, "MAP_COUNT after a result replaced the one whose transfer a reset cut");
    check_irq_status(6'b011001, 6'b100110, "result replaced the one whose transfer a reset cut");
    check_result(1, 1'b1);

    read(MAP_COUNT, count);
    results_seen = count;
    result_next = maps;
    end_test(results_checked);
  endtask
