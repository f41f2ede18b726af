// Boundary traceback
module rbd_traceback (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // row minimum of each row
  input  logic        rowmin_valid,
  input  logic [15:0] rowmin_cost,
  input  logic [9:0]  rowmin_column,
  input  logic [2:0]  rowmin_decision,
  input  logic [9:0]  rowmin_row,
  input  logic        rowmin_last,
  input  logic [1:0]  rowmin_tag,

  // decision store read port
  output logic        read_enable,
  output logic [3:0]  read_slot,
  output logic [29:0] candidate_beats,
  output logic [4:0]  read_choose,
  output logic [15:0] read_lane,
  output logic        walk_active,
  input  logic [2:0]  read_macro_decision,
  input  logic        read_bypass_hit,
  input  logic [2:0]  read_bypass_decision,

  // emitted boundary rows
  output logic        emit_valid,
  output logic [9:0]  emit_row,
  output logic [9:0]  emit_column,
  output logic [15:0] emit_cost,
  output logic [1:0]  emit_tag,
  output logic        emit_flush,
  output logic        emit_last
);

  localparam int STEPS = 16;

  // ------------------------------------------------------------------
  // walk context
  // ------------------------------------------------------------------

  logic        start;
  logic        context_clock;
  logic [9:0]  walk_row;
  logic [15:0] walk_cost;
  logic [1:0]  walk_tag;
  logic        walk_last;
  logic        walk_normal;
  logic [2:0]  first_decision;
  logic [9:0]  minimum_column;

  // Walk on rows that emit, row 16 onwards and a map's last row
  assign start = rowmin_valid & ((rowmin_row >= 10'd16) | rowmin_last);

  rbd_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (start | reset),
    .test_enable (scan_en),
    .gated_clk   (context_clock)
  );

  always_ff @(posedge context_clock) begin
    walk_row <= rowmin_row;
    walk_cost <= rowmin_cost;
    walk_tag <= rowmin_tag;
    walk_last <= rowmin_last;
    walk_normal <= rowmin_row >= 10'd16;
    first_decision <= rowmin_decision;
    minimum_column <= rowmin_column;
  end

  // ------------------------------------------------------------------
  // walk control
  // ------------------------------------------------------------------

  logic [3:0]  step;
  logic        walk_end;
  logic        emitting;
  logic [4:0]  emit_index;
  logic        emit_end;

  assign walk_end = walk_active & (step == 4'(STEPS - 1));
  assign read_enable = walk_active & ~walk_end;
  assign emit_end = emit_index == (walk_last ? 5'd16 : 5'd0);

  // Count the steps, then the emitted rows
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active <= 1'b0;
      step <= '0;
      emitting <= 1'b0;
      emit_index <= '0;
    end else begin
      if (start) begin
        walk_active <= 1'b1;
        step <= '0;
      end else if (walk_end) begin
        walk_active <= 1'b0;
      end else if (walk_active) begin
        step <= step + 4'd1;
      end

      if (walk_end) begin
        emitting <= 1'b1;
        emit_index <= walk_normal ? 5'd0 : 5'd1;
      end else if (emitting && emit_end) begin
        emitting <= 1'b0;
      end else if (emitting) begin
        emit_index <= emit_index + 5'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // step path
  // ------------------------------------------------------------------

  logic [9:0]  column;
  logic        use_early;
  logic [2:0]  early_decision;
  logic [2:0]  decision;
  logic [9:0]  candidate [5];
  logic [9:0]  next_column;

  // Form the five next columns from the registered column
  for (genvar e = 0; e < 5; e++) begin : g_candidate
    assign candidate[e] = column + 10'(e) - 10'd2;
    assign candidate_beats[6*e +: 6] = candidate[e][9:4];
  end

  // The first step uses the decision carried with the row minimum
  assign use_early = (step == 4'd0) | read_bypass_hit;
  assign early_decision = (step == 4'd0) ? first_decision : read_bypass_decision;
  assign decision = use_early ? early_decision : read_macro_decision;

  for (genvar e = 0; e < 5; e++) begin : g_choose
    assign read_choose[e] = decision == 3'(e);
  end

  // Select the next column
  always_comb begin
    next_column = '0;
    for (int e = 0; e < 5; e++) begin
      next_column = next_column | (candidate[e] & {10{read_choose[e]}});
    end
  end

  // Decode the lane of each candidate for the data cycle
  logic [15:0] candidate_lane [5];
  logic [15:0] next_lane;

  for (genvar e = 0; e < 5; e++) begin : g_lane
    for (genvar l = 0; l < 16; l++) begin : g_bit
      assign candidate_lane[e][l] = candidate[e][3:0] == 4'(l);
    end
  end

  always_comb begin
    next_lane = '0;
    for (int e = 0; e < 5; e++) begin
      next_lane = next_lane | (candidate_lane[e] & {16{read_choose[e]}});
    end
  end

  // ------------------------------------------------------------------
  // walk registers and column history
  // ------------------------------------------------------------------

  logic       walk_clock;
  logic [9:0] history [STEPS];

  rbd_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (start | walk_active | reset),
    .test_enable (scan_en),
    .gated_clk   (walk_clock)
  );

  // Shift each step's column into the history. After the walk entry j
  // holds the column of row y-16+j.
  always_ff @(posedge walk_clock) begin
    if (start) begin
      column <= rowmin_column;
      read_slot <= rowmin_row[3:0] - 4'd1;
    end else begin
      column <= next_column;
      read_slot <= read_slot - 4'd1;
    end
    read_lane <= next_lane;
    if (walk_active) begin
      history[0] <= next_column;
      for (int j = 1; j < STEPS; j++) begin
        history[j] <= history[j-1];
      end
    end
  end

  // ------------------------------------------------------------------
  // emission
  // ------------------------------------------------------------------

  logic        emit_clock;

  rbd_clock_gate u_emit_gate (
    .clk         (clk),
    .enable      (emitting | reset),
    .test_enable (scan_en),
    .gated_clk   (emit_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      emit_valid <= 1'b0;
    end else begin
      emit_valid <= emitting;
    end
  end

  // Emit row y-16, then the flush rows y-15 to y
  always_ff @(posedge emit_clock) begin
    emit_row <= walk_row - 10'd16 + 10'(emit_index);
    emit_column <= emit_index[4] ? minimum_column : history[emit_index[3:0]];
    emit_cost <= walk_cost;
    emit_tag <= walk_tag;
    emit_flush <= emit_index != 5'd0;
    emit_last <= emit_index == 5'd16;
  end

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

  // every traceback ends within its row period
  assert property (@(posedge clk) disable iff (reset || !reset_done) !(start && (walk_active || emitting)));

  // read decisions are in range
  assert property (@(posedge clk) disable iff (reset || !reset_done) !(walk_active && decision > 3'd4));

endmodule
