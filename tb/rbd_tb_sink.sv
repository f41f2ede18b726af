// boundary stream sink and scoreboard
module rbd_tb_sink (
  input  logic        clk,
  input  logic [63:0] cycle,
  input  logic [63:0] bnd_tdata,
  input  logic        bnd_tvalid,
  output logic        bnd_tready,
  input  logic        bnd_tlast
);

  localparam int DEPTH = 8192;

  // expected beats as {tlast, data}, with the bits to compare
  logic [67:0] expected [DEPTH];
  logic [67:0] mask [DEPTH];

  int          next;
  int          limit;
  int          ready_percent;
  int          hold_check;
  bit          started;
  int          errors;
  int          received;
  logic [63:0] last_cycle;
  logic [63:0] held_data;
  logic        held_last;
  logic        held;

  initial begin
    bnd_tready = 1'b0;
    next = 0;
    limit = 0;
    ready_percent = 100;
    hold_check = 1;
    started = 0;
    errors = 0;
    received = 0;
    last_cycle = '0;
    held = 1'b0;
  end

  task automatic load(input string beats_path, input string mask_path);
    $readmemh(beats_path, expected);
    $readmemh(mask_path, mask);
  endtask

  // expect the beats from index on, dropping what is still queued
  task automatic expect_from(input int index, input int count);
    next = index;
    limit = index + count;
  endtask

  // Sample the beat on the falling edge and change the ready 0.1 ns after the rising edge, so that no gated clock
  // inside the design races the bench. Take and judge nothing before the first reset has acted.
  always @(negedge clk) begin
    if (started) begin

      // hold a beat until it is taken
      if (hold_check != 0 && held && !(bnd_tvalid && bnd_tdata == held_data && bnd_tlast == held_last)) begin
        $display("ERROR: boundary beat changed or withdrew before it was taken (cycle %0d)", cycle);
        errors++;
      end
      held = bnd_tvalid && !bnd_tready;
      held_data = bnd_tdata;
      held_last = bnd_tlast;

      if (bnd_tvalid && bnd_tready) begin
        received++;
        last_cycle = cycle;
        if (next >= limit) begin
          if (errors < 20)
            $display("ERROR: unexpected boundary beat %016h (cycle %0d)", bnd_tdata, cycle);
          errors++;
        end else if ((({3'b0, bnd_tlast, bnd_tdata} ^ expected[next]) & mask[next] & 68'h1_ffff_ffff_ffff_ffff) != '0) begin
          if (errors < 20)
            $display("ERROR: boundary beat %0d is %0h %016h, expected %0h %016h (row %0d column %0d, expected row %0d column %0d)",
                     next, bnd_tlast, bnd_tdata, expected[next][64], expected[next][63:0],
                     bnd_tdata[35:26], bnd_tdata[25:16], expected[next][35:26], expected[next][25:16]);
          errors++;
        end
        next++;
      end
    end
  end

  always @(posedge clk) begin
    #0.1;
    bnd_tready = $urandom_range(99) < ready_percent && started;
  end

endmodule
