// disparity stream source
module rbd_tb_source (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  cycle,
  output logic [255:0] disp_tdata,
  output logic         disp_tvalid,
  input  logic         disp_tready,
  output logic         disp_tlast,
  output logic         disp_tuser,
  output logic [1:0]   disp_tid
);

  localparam int DEPTH = 8192;

  // beats as {pair, tuser, tlast, data}
  logic [259:0] beats [DEPTH];
  logic [63:0]  accept_cycle [DEPTH];

  // row of each beat, as the map's configuration cuts it
  int           row_beats [DEPTH];
  bit           row_first [DEPTH];
  bit           row_last [DEPTH];

  // previous row of the pacing check
  bit           last_seen;
  logic [63:0]  last_cycle;
  bit           first_seen;
  logic [63:0]  first_cycle;
  int           first_beats;
  int           errors;

  int next;
  int limit;
  int stall_percent;
  int presented;
  int accepted;
  int last_accepted;

  initial begin
    taken = 1'b0;
    disp_tdata = '0;
    disp_tvalid = 1'b0;
    disp_tlast = 1'b0;
    disp_tuser = 1'b0;
    disp_tid = 2'd0;
    next = 0;
    limit = 0;
    stall_percent = 0;
    presented = -1;
    accepted = 0;
    last_accepted = -1;
    last_seen = 1'b0;
    first_seen = 1'b0;
    errors = 0;
  end

  task automatic load(input string path);
    $readmemh(path, beats);
  endtask

  // cut a map's beats into rows of row_width beats
  task automatic set_rows(input int first, input int beats, input int row_width);
    for (int i = 0; i < beats; i++) begin
      row_beats[first + i] = row_width;
      row_first[first + i] = i % row_width == 0;
      row_last[first + i] = i % row_width == row_width - 1;
    end
  endtask

  // restart at a beat, with nothing presented
  task automatic restart(input int index);
    next = index;
    limit = index;
    presented = -1;
    last_accepted = index - 1;
    disp_tvalid = 1'b0;
  endtask

  // Sample the ready on the falling edge and change the beat 0.1 ns after the rising edge, so that no gated clock
  // inside the design races the bench.
  logic taken;
  always @(negedge clk)
    taken = disp_tvalid && disp_tready;

  // Check the row pacing at each row's first beat. The gap from the last beat of the row before counts B of the new
  // row, and the distance from the first beat of the row before counts B of that row.
  task automatic check_pacing(input int index, input logic [63:0] at);
    int gap;
    int spacing;
    if (row_first[index]) begin
      gap = 23 - row_beats[index] > 7 ? 23 - row_beats[index] : 7;
      spacing = first_beats + 6 > 22 ? first_beats + 6 : 22;
      if (last_seen && at - last_cycle < 64'(gap)) begin
        if (errors < 20)
          $display("ERROR: beat %0d, first of a %0d-beat row, taken %0d cycles after the last beat of the row before, at least %0d due (cycle %0d)",
                   index, row_beats[index], at - last_cycle, gap, at);
        errors++;
      end
      if (first_seen && at - first_cycle < 64'(spacing)) begin
        if (errors < 20)
          $display("ERROR: beat %0d, first of a row, taken %0d cycles after the first beat of the %0d-beat row before, at least %0d due (cycle %0d)",
                   index, at - first_cycle, first_beats, spacing, at);
        errors++;
      end
      first_seen = 1'b1;
      first_cycle = at;
      first_beats = row_beats[index];
    end
    last_seen = row_last[index];
    last_cycle = at;
  endtask

  always @(posedge clk) begin
    #0.1;
    if (taken) begin
      accept_cycle[presented] = cycle - 1;
      accepted++;
      last_accepted = presented;
      check_pacing(presented, cycle - 1);
    end

    // A core reset discards the row in progress, so the next row is paced afresh.
    if (!rst_n) begin
      last_seen = 1'b0;
      first_seen = 1'b0;
    end

    // present the next beat; a presented beat is held until it is taken
    if (!disp_tvalid || taken) begin
      if (next < limit && $urandom_range(99) >= stall_percent) begin
        disp_tdata = beats[next][255:0];
        disp_tlast = beats[next][256];
        disp_tuser = beats[next][257];
        disp_tid = beats[next][259:258];
        disp_tvalid = 1'b1;
        presented = next;
        next++;
      end else begin
        disp_tvalid = 1'b0;
        disp_tdata = {16{16'hdead}};
        disp_tlast = 1'b0;
        disp_tuser = 1'b0;
      end
    end
  end

endmodule
