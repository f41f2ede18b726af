// Boundary stream output
module rbd_bnd_out (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // boundary rows
  input  logic        boundary_valid,
  input  logic [9:0]  boundary_row,
  input  logic [9:0]  boundary_column,
  input  logic [15:0] boundary_cost,
  input  logic [1:0]  boundary_pair,
  input  logic        boundary_horizon,
  input  logic        boundary_flush,
  input  logic [3:0]  boundary_errors,
  input  logic        boundary_last,

  // boundary stream
  output logic [63:0] bnd_tdata,
  output logic        bnd_tvalid,
  input  logic        bnd_tready,
  output logic        bnd_tlast,

  // credit to the input
  output logic        boundary_accepted
);

  localparam int ENTRIES = 32;
  localparam int WIDTH = 45;

  // ------------------------------------------------------------------
  // FIFO
  // ------------------------------------------------------------------

  logic [WIDTH-1:0]    entry_data [ENTRIES];
  logic [ENTRIES-1:0]  entry_clock;
  logic [WIDTH-1:0]    beat;
  logic [4:0]          write_pointer;
  logic [4:0]          read_pointer;
  logic [5:0]          count;
  logic                fifo_empty;
  logic                take;
  logic                load;

  // Pack the beat, tlast on top
  assign beat = {boundary_last, boundary_errors, boundary_flush, boundary_horizon, boundary_pair, boundary_row, boundary_column, boundary_cost};

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    rbd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((boundary_valid & (write_pointer == 5'(i))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clock[i]) begin
      stored <= beat;
    end

    assign entry_data[i] = stored;
  end

  assign fifo_empty = count == 6'd0;
  assign load = ~fifo_empty & (~bnd_tvalid | bnd_tready);

  // Move the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (boundary_valid) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (load) begin
        read_pointer <= read_pointer + 5'd1;
      end
      count <= count + 6'(boundary_valid) - 6'(load);
    end
  end

  // ------------------------------------------------------------------
  // output register
  // ------------------------------------------------------------------

  logic             output_valid;
  logic             output_clock;
  logic [WIDTH-1:0] output_data;

  rbd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    output_data <= entry_data[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      boundary_accepted <= 1'b0;
    end else begin
      output_valid <= load | (output_valid & ~bnd_tready);
      boundary_accepted <= take;
    end
  end

  // Hold tvalid low from the first cycle of reset, not the first edge
  assign bnd_tvalid = output_valid & ~reset;
  assign take = bnd_tvalid & bnd_tready;

  assign bnd_tdata = {20'd0, output_data[WIDTH-2:0]};
  assign bnd_tlast = output_data[WIDTH-1];

  // ------------------------------------------------------------------
  // assertions
  // ------------------------------------------------------------------

  // Judge only after the first reset, because the state is random until then.
  bit reset_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_done <= 1'b1;
    end
  end

  // no output FIFO overflow
  assert property (@(posedge clk) disable iff (reset || !reset_done) !(boundary_valid && count == 6'(ENTRIES) && !load));

endmodule
