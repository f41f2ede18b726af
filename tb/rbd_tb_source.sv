// disparity stream source
module rbd_tb_source (
  input  logic         clk,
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
  end

  task automatic load(input string path);
    $readmemh(path, beats);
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

  always @(posedge clk) begin
    #0.1;
    if (taken) begin
      accept_cycle[presented] = cycle - 1;
      accepted++;
      last_accepted = presented;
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
