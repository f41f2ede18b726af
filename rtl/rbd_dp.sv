// boundary DP per lane
module rbd_dp
  import rbd_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         scan_mode,

  // beat bus
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_tail,
  input  logic [5:0]   beat_index,
  input  logic [9:0]   beat_row,
  input  logic [1:0]   beat_tag,
  input  logic         beat_map_first_row,
  input  logic         beat_map_last_row,
  input  logic [7:0]   beat_penalty,

  // step costs of the previous beat
  input  logic [255:0] score,

  // decisions of each beat
  output logic         decision_valid,
  output logic [3:0]   decision_slot,
  output logic [5:0]   decision_beat,
  output logic [47:0]  decision_word,

  // row minimum
  output logic         rowmin_valid,
  output logic [15:0]  rowmin_cost,
  output logic [9:0]   rowmin_column,
  output logic [2:0]   rowmin_decision,
  output logic [9:0]   rowmin_row,
  output logic         rowmin_last,
  output logic [1:0]   rowmin_tag
);

  // row control sits in a middle lane, close to both path-cost macros
  localparam int CONTROL_LANE = 8;

  // index of the lowest of four values, ties to the lowest index
  function automatic logic [1:0] lowest_of_four(
    input logic [15:0] value_0,
    input logic [15:0] value_1,
    input logic [15:0] value_2,
    input logic [15:0] value_3
  );
    logic le_01;
    logic le_02;
    logic le_03;
    logic le_12;
    logic le_13;
    logic le_23;
    le_01 = value_0 <= value_1;
    le_02 = value_0 <= value_2;
    le_03 = value_0 <= value_3;
    le_12 = value_1 <= value_2;
    le_13 = value_1 <= value_3;
    le_23 = value_2 <= value_3;
    if (le_01 && le_02 && le_03) begin
      return 2'd0;
    end else if (!le_01 && le_12 && le_13) begin
      return 2'd1;
    end else if (!le_02 && !le_12 && le_23) begin
      return 2'd2;
    end else begin
      return 2'd3;
    end
  endfunction

  // ------------------------------------------------------------------
  // signals between lanes
  // ------------------------------------------------------------------
  logic         control_valid;
  logic         control_first;
  logic         control_tail;
  logic [7:0]   control_penalty;
  logic         control_first_row;
  logic         control_parity;
  logic         control_row_end;
  logic [1:0]   path_select;
  logic [1:0]   path_write;
  logic [5:0]   path_address [2];

  logic [15:0]  cost_current [LANES];
  logic [15:0]  cost_previous [LANES];
  logic [15:0]  cost_previous_2 [LANES];
  logic [15:0]  cost [LANES];
  logic [2:0]   decision [LANES];
  logic [255:0] cost_word;
  logic [255:0] path_data [2];

  logic [15:0]  group_cost [4];
  logic [1:0]   group_lane [4];
  logic [2:0]   group_decision [4];
  logic [15:0]  row_minimum;
  logic         group_enable;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    // ----------------------------------------------------------------
    // event flags and row settings
    // ----------------------------------------------------------------
    logic [8:7]  valid_q;
    logic [8:7]  first_q;
    logic [8:7]  tail_q;
    logic [11:9] output_q;
    logic [7:0]  penalty_q;
    logic        first_row_q;
    logic        parity_q;
    logic        setting_clk;
    logic [12:9] stage_clk;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q <= '0;
        output_q <= '0;
      end else begin
        valid_q <= {valid_q[7], control_valid};
        output_q <= {output_q[10:9], valid_q[8] & ~first_q[8]};
      end
    end

    always_ff @(posedge clk) begin
      first_q <= {first_q[7], control_first};
      tail_q <= {tail_q[7], control_tail};
    end

    rbd_clock_gate u_setting_gate (
      .clk         (clk),
      .enable      ((control_valid & control_first) | reset),
      .test_enable (scan_en),
      .gated_clk   (setting_clk)
    );

    // A row's first event arrives here at least six cycles after the
    // previous row's tail event, so these copies hold until that tail has
    // left the normalization stage.
    always_ff @(posedge setting_clk) begin
      penalty_q <= control_penalty;
      first_row_q <= control_first_row;
      parity_q <= control_parity;
    end

    rbd_clock_gate u_stage_gate_9 (
      .clk         (clk),
      .enable      (valid_q[8] | reset),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[9])
    );

    rbd_clock_gate u_stage_gate_10 (
      .clk         (clk),
      .enable      (output_q[9] | reset),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[10])
    );

    rbd_clock_gate u_stage_gate_11 (
      .clk         (clk),
      .enable      (output_q[10] | reset),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[11])
    );

    rbd_clock_gate u_stage_gate_12 (
      .clk         (clk),
      .enable      (output_q[11] | reset),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[12])
    );

    // ----------------------------------------------------------------
    // costs of the previous row, read one beat ahead
    // ----------------------------------------------------------------
    logic [15:0] cost_current_q;
    logic [15:0] cost_previous_q;

    // Columns outside the row read as all ones, which never wins against
    // d = 0. The first row of a map reads zeros.
    always_ff @(posedge stage_clk[9]) begin
      if (tail_q[8]) begin
        cost_current_q <= 16'hFFFF;
      end else if (first_row_q) begin
        cost_current_q <= 16'd0;
      end else begin
        cost_current_q <= parity_q ? path_data[0][16*k +: 16] : path_data[1][16*k +: 16];
      end
      cost_previous_q <= first_q[8] ? 16'hFFFF : cost_current_q;
    end

    assign cost_current[k] = cost_current_q;
    assign cost_previous[k] = cost_previous_q;

    if (k >= LANES - 2) begin : g_previous_2
      logic [15:0] cost_previous_2_q;

      always_ff @(posedge stage_clk[9]) begin
        cost_previous_2_q <= cost_previous_q;
      end

      assign cost_previous_2[k] = cost_previous_2_q;
    end else begin : g_no_previous_2
      assign cost_previous_2[k] = '0;
    end

    // ----------------------------------------------------------------
    // candidates, pairs in tie order (0, -1) and (+1, -2)
    // ----------------------------------------------------------------
    localparam bit LEFT_1_HERE = k >= 1;
    localparam int LEFT_1 = LEFT_1_HERE ? k - 1 : LANES - 1;
    localparam bit LEFT_2_HERE = k >= 2;
    localparam int LEFT_2 = LEFT_2_HERE ? k - 2 : LANES - 2 + k;
    localparam bit RIGHT_1_HERE = k <= LANES - 2;
    localparam int RIGHT_1 = RIGHT_1_HERE ? k + 1 : 0;
    localparam bit RIGHT_2_HERE = k <= LANES - 3;
    localparam int RIGHT_2 = RIGHT_2_HERE ? k + 2 : k - (LANES - 2);

    logic [15:0] centre;
    logic [15:0] left_1;
    logic [15:0] left_2;
    logic [15:0] right_1;
    logic [15:0] right_2;
    logic [16:0] left_1_total;
    logic [16:0] left_2_total;
    logic [16:0] right_1_total;
    logic [16:0] right_2_total;
    logic [8:0]  double_penalty;

    assign centre = cost_previous[k];
    assign left_1 = LEFT_1_HERE ? cost_previous[LEFT_1] : cost_previous_2[LEFT_1];
    assign left_2 = LEFT_2_HERE ? cost_previous[LEFT_2] : cost_previous_2[LEFT_2];
    assign right_1 = RIGHT_1_HERE ? cost_previous[RIGHT_1] : cost_current[RIGHT_1];
    assign right_2 = RIGHT_2_HERE ? cost_previous[RIGHT_2] : cost_current[RIGHT_2];
    assign double_penalty = {penalty_q, 1'b0};
    assign left_1_total = 17'(left_1) + 17'(penalty_q);
    assign right_1_total = 17'(right_1) + 17'(penalty_q);
    assign left_2_total = 17'(left_2) + 17'(double_penalty);
    assign right_2_total = 17'(right_2) + 17'(double_penalty);

    logic [16:0] near_q;
    logic        near_left_q;
    logic [16:0] side_q;
    logic        side_left_q;
    logic [16:0] far_right_q;
    logic [15:0] score_10_q;

    always_ff @(posedge stage_clk[10]) begin
      if (left_1_total < 17'(centre)) begin
        near_q <= left_1_total;
        near_left_q <= 1'b1;
      end else begin
        near_q <= 17'(centre);
        near_left_q <= 1'b0;
      end
      if (left_2_total < right_1_total) begin
        side_q <= left_2_total;
        side_left_q <= 1'b1;
      end else begin
        side_q <= right_1_total;
        side_left_q <= 1'b0;
      end
      far_right_q <= right_2_total;
      score_10_q <= score[16*k +: 16];
    end

    // ----------------------------------------------------------------
    // best candidate, earlier group wins ties
    // ----------------------------------------------------------------
    logic [16:0] best_q;
    logic [2:0]  decision_11_q;
    logic [15:0] score_11_q;

    always_ff @(posedge stage_clk[11]) begin
      if (near_q <= side_q && near_q <= far_right_q) begin
        best_q <= near_q;
        decision_11_q <= near_left_q ? 3'd1 : 3'd2;
      end else if (side_q <= far_right_q) begin
        best_q <= side_q;
        decision_11_q <= side_left_q ? 3'd0 : 3'd3;
      end else begin
        best_q <= far_right_q;
        decision_11_q <= 3'd4;
      end
      score_11_q <= score_10_q;
    end

    // ----------------------------------------------------------------
    // normalized cost
    // ----------------------------------------------------------------
    logic        minimum_clk;
    logic [15:0] minimum_q;
    logic [15:0] subtrahend;
    logic [17:0] total;
    logic [15:0] cost_q;
    logic [2:0]  decision_q;

    rbd_clock_gate u_minimum_gate (
      .clk         (clk),
      .enable      (control_row_end | reset),
      .test_enable (scan_en),
      .gated_clk   (minimum_clk)
    );

    // copy m(y) into the lane at each row's end
    always_ff @(posedge minimum_clk) begin
      minimum_q <= row_minimum;
    end

    assign subtrahend = first_row_q ? 16'd0 : minimum_q;
    assign total = 18'(score_11_q) + 18'(best_q) - 18'(subtrahend);

    always_ff @(posedge stage_clk[12]) begin
      cost_q <= total[17:16] != 2'd0 ? 16'hFFFF : total[15:0];
      decision_q <= decision_11_q;
    end

    assign cost[k] = cost_q;
    assign decision[k] = decision_q;
    assign cost_word[16*k +: 16] = cost_q;
    assign decision_word[3*k +: 3] = decision_q;

    // ----------------------------------------------------------------
    // minimum of four lanes, placed in the group's second lane
    // ----------------------------------------------------------------
    if (k % 4 == 1) begin : g_group
      localparam int BASE = k - 1;
      logic [1:0]  lowest;
      logic [15:0] group_cost_q;
      logic [1:0]  group_lane_q;
      logic [2:0]  group_decision_q;
      logic        group_clk;

      rbd_clock_gate u_group_gate (
        .clk         (clk),
        .enable      (group_enable | reset),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      assign lowest = lowest_of_four(cost[BASE], cost[BASE + 1], cost[BASE + 2], cost[BASE + 3]);

      always_ff @(posedge group_clk) begin
        group_cost_q <= cost[BASE + 32'(lowest)];
        group_lane_q <= lowest;
        group_decision_q <= decision[BASE + 32'(lowest)];
      end

      assign group_cost[k / 4] = group_cost_q;
      assign group_lane[k / 4] = group_lane_q;
      assign group_decision[k / 4] = group_decision_q;
    end

    // ----------------------------------------------------------------
    // row control, path-cost macros and row minimum
    // ----------------------------------------------------------------
    if (k == CONTROL_LANE) begin : g_control
      logic [6:0] event_valid_q;
      logic [6:0] event_first_q;
      logic [6:0] event_tail_q;
      logic [5:0] event_index_q [6:0];

      // carry the beat position to the read stage, two cycles before the
      // scorer's cost
      always_ff @(posedge clk) begin
        if (reset) begin
          event_valid_q <= '0;
        end else begin
          event_valid_q <= {event_valid_q[5:0], beat_valid};
        end
      end

      always_ff @(posedge clk) begin
        event_first_q <= {event_first_q[5:0], beat_first};
        event_tail_q <= {event_tail_q[5:0], beat_tail};
        event_index_q[0] <= beat_index;
        for (int s = 1; s <= 6; s++) begin
          event_index_q[s] <= event_index_q[s - 1];
        end
      end

      assign control_valid = event_valid_q[6];
      assign control_first = event_first_q[6];
      assign control_tail = event_tail_q[6];

      // row settings, each copy taken at the row's first event
      logic       row_clk_2;
      logic       row_clk_7;
      logic       row_clk_12;
      logic [7:0] penalty_2_q;
      logic       first_row_2_q;
      logic [9:0] row_2_q;
      logic [1:0] tag_2_q;
      logic       last_row_2_q;
      logic [9:0] row_7_q;
      logic [1:0] tag_7_q;
      logic       last_row_7_q;
      logic [9:0] row_12_q;
      logic [1:0] tag_12_q;
      logic       last_row_12_q;
      logic [5:0] beat_9_q;
      logic       last_9_q;
      logic [5:0] beat_10_q;
      logic       last_10_q;
      logic [5:0] beat_11_q;
      logic       last_11_q;
      logic [5:0] beat_12_q;
      logic       last_12_q;

      rbd_clock_gate u_row_gate_2 (
        .clk         (clk),
        .enable      ((beat_valid & beat_first) | reset),
        .test_enable (scan_en),
        .gated_clk   (row_clk_2)
      );

      rbd_clock_gate u_row_gate_7 (
        .clk         (clk),
        .enable      ((event_valid_q[6] & event_first_q[6]) | reset),
        .test_enable (scan_en),
        .gated_clk   (row_clk_7)
      );

      rbd_clock_gate u_row_gate_12 (
        .clk         (clk),
        .enable      ((output_q[11] & (beat_11_q == 6'd0)) | reset),
        .test_enable (scan_en),
        .gated_clk   (row_clk_12)
      );

      always_ff @(posedge row_clk_2) begin
        penalty_2_q <= beat_penalty;
        first_row_2_q <= beat_map_first_row;
        row_2_q <= beat_row;
        tag_2_q <= beat_tag;
        last_row_2_q <= beat_map_last_row;
      end

      always_ff @(posedge row_clk_7) begin
        row_7_q <= row_2_q;
        tag_7_q <= tag_2_q;
        last_row_7_q <= last_row_2_q;
      end

      always_ff @(posedge row_clk_12) begin
        row_12_q <= row_7_q;
        tag_12_q <= tag_7_q;
        last_row_12_q <= last_row_7_q;
      end

      assign control_penalty = penalty_2_q;
      assign control_first_row = first_row_2_q;
      assign control_parity = row_2_q[0];

      // number the output events of a row, which arrive in beat order
      always_ff @(posedge stage_clk[9]) begin
        beat_9_q <= first_q[8] ? 6'd63 : beat_9_q + 6'd1;
        last_9_q <= tail_q[8];
      end

      always_ff @(posedge stage_clk[10]) begin
        beat_10_q <= beat_9_q;
        last_10_q <= last_9_q;
      end

      always_ff @(posedge stage_clk[11]) begin
        beat_11_q <= beat_10_q;
        last_11_q <= last_10_q;
      end

      always_ff @(posedge stage_clk[12]) begin
        beat_12_q <= beat_11_q;
        last_12_q <= last_11_q;
      end

      // path-cost access, read one beat ahead and written at the cost register
      logic [1:0] path_select_q;
      logic [1:0] path_write_q;
      logic [5:0] path_address_q [2];

      always_ff @(posedge clk) begin
        if (reset) begin
          path_select_q <= '0;
          path_write_q <= '0;
        end else begin
          for (int m = 0; m < 2; m++) begin
            logic read;
            logic write;
            read = event_valid_q[6] & ~event_tail_q[6] & ~first_row_2_q & (row_2_q[0] != m[0]);
            write = output_q[11] & (parity_q == m[0]);
            path_select_q[m] <= read | write;
            path_write_q[m] <= write;
          end
        end
      end

      always_ff @(posedge clk) begin
        for (int m = 0; m < 2; m++) begin
          path_address_q[m] <= (parity_q == m[0]) && output_q[11] ? beat_11_q : event_index_q[6];
        end
      end

      assign path_select = path_select_q;
      assign path_write = path_write_q;
      assign path_address = path_address_q;

      // decision word of the beat
      logic output_12_q;

      always_ff @(posedge clk) begin
        if (reset) begin
          output_12_q <= 1'b0;
        end else begin
          output_12_q <= output_q[11];
        end
      end

      assign decision_valid = output_12_q;
      assign decision_slot = row_12_q[3:0];
      assign decision_beat = beat_12_q;
      assign group_enable = output_12_q;

      // minimum of the beat from the four group minima
      logic [1:0]  lowest_group;
      logic [15:0] beat_cost_q;
      logic [3:0]  beat_lane_q;
      logic [2:0]  beat_decision_q;
      logic [5:0]  beat_13_q;
      logic [5:0]  beat_14_q;
      logic        last_13_q;
      logic        last_14_q;
      logic        output_13_q;
      logic        output_14_q;
      logic        tree_clk_13;
      logic        tree_clk_14;
      logic        tree_clk_15;

      always_ff @(posedge clk) begin
        if (reset) begin
          output_13_q <= 1'b0;
          output_14_q <= 1'b0;
        end else begin
          output_13_q <= output_12_q;
          output_14_q <= output_13_q;
        end
      end

      rbd_clock_gate u_tree_gate_13 (
        .clk         (clk),
        .enable      (output_12_q | reset),
        .test_enable (scan_en),
        .gated_clk   (tree_clk_13)
      );

      rbd_clock_gate u_tree_gate_14 (
        .clk         (clk),
        .enable      (output_13_q | reset),
        .test_enable (scan_en),
        .gated_clk   (tree_clk_14)
      );

      rbd_clock_gate u_tree_gate_15 (
        .clk         (clk),
        .enable      (output_14_q | reset),
        .test_enable (scan_en),
        .gated_clk   (tree_clk_15)
      );

      always_ff @(posedge tree_clk_13) begin
        beat_13_q <= beat_12_q;
        last_13_q <= last_12_q;
      end

      assign lowest_group = lowest_of_four(group_cost[0], group_cost[1], group_cost[2], group_cost[3]);

      always_ff @(posedge tree_clk_14) begin
        beat_cost_q <= group_cost[lowest_group];
        beat_lane_q <= {lowest_group, group_lane[lowest_group]};
        beat_decision_q <= group_decision[lowest_group];
        beat_14_q <= beat_13_q;
        last_14_q <= last_13_q;
      end

      // running minimum, an earlier beat wins ties
      logic [15:0] running_cost_q;
      logic [9:0]  running_column_q;
      logic [2:0]  running_decision_q;
      logic        row_end_q;

      always_ff @(posedge tree_clk_15) begin
        if (beat_14_q == 6'd0 || beat_cost_q < running_cost_q) begin
          running_cost_q <= beat_cost_q;
          running_column_q <= {beat_14_q, beat_lane_q};
          running_decision_q <= beat_decision_q;
        end
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          row_end_q <= 1'b0;
        end else begin
          row_end_q <= output_14_q & last_14_q;
        end
      end

      assign control_row_end = row_end_q;
      assign row_minimum = running_cost_q;

      assign rowmin_valid = row_end_q;
      assign rowmin_cost = running_cost_q;
      assign rowmin_column = running_column_q;
      assign rowmin_decision = running_decision_q;
      assign rowmin_row = row_12_q;
      assign rowmin_tag = tag_12_q;
      assign rowmin_last = last_row_12_q;
    end
  end

  // ------------------------------------------------------------------
  // path-cost macros, row y in macro y mod 2
  // ------------------------------------------------------------------
  for (genvar m = 0; m < 2; m++) begin : g_path
    rbd_sram_64x256 u_sram (
      .clk       (clk),
      .scan_mode (scan_mode),
      .ce        (path_select[m]),
      .we        (path_write[m]),
      .addr      (path_address[m]),
      .wdata     (cost_word),
      .rdata     (path_data[m])
    );
  end

endmodule
