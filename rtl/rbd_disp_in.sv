// disparity input and map contexts
module rbd_disp_in
  import rbd_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // disparity stream
  input  logic [255:0]        disp_tdata,
  input  logic                disp_tvalid,
  output logic                disp_tready,
  input  logic                disp_tlast,
  input  logic                disp_tuser,
  input  logic [1:0]          disp_tid,

  // committed configuration
  input  logic [CFG_BITS-1:0] core_config,
  input  logic                core_config_valid,

  // credits and context release
  input  logic                boundary_accepted,
  input  logic                fit_item_taken,
  input  logic                context_release,
  input  logic [1:0]          context_release_tag,

  // context read ports
  input  logic [1:0]          emit_context_tag,
  output logic [1:0]          emit_context_pair,
  output logic [3:0]          emit_context_errors,
  output logic [15:0]         emit_context_dmin,
  input  logic [1:0]          convert_context_tag,
  output logic [31:0]         convert_context_k1,
  output logic [31:0]         convert_context_k2,
  output logic [15:0]         convert_context_cx,
  input  logic [1:0]          fit_context_tag,
  output logic [1:0]          fit_context_pair,
  output logic [3:0]          fit_context_errors,
  output logic [31:0]         fit_context_lambda,
  output logic [31:0]         fit_context_p0,

  // profile coefficients of the current map
  output logic [31:0]         map_a0,
  output logic [31:0]         map_a1,
  output logic [31:0]         map_a2,

  // row start at the input register
  output logic                row_start,
  output logic                row_start_map_first,
  output logic [1:0]          row_start_tag,

  // beat bus
  output logic                beat_valid,
  output logic                beat_first,
  output logic                beat_tail,
  output logic [5:0]          beat_index,
  output logic [9:0]          beat_row,
  output logic [1:0]          beat_tag,
  output logic                beat_map_first_row,
  output logic                beat_map_last_row,
  output logic [3:0]          beat_shift,
  output logic                beat_polarity,
  output logic [7:0]          beat_penalty,
  output logic [255:0]        beat_data
);

  // ------------------------------------------------------------------
  // framing state
  // ------------------------------------------------------------------
  logic       ready_q;
  logic       open_q;
  logic [5:0] beat_q;
  logic [9:0] row_q;
  logic [5:0] last_beat_q;
  logic [9:0] last_row_q;
  logic [1:0] tag_q;
  logic [1:0] next_tag_q;
  logic [4:0] since_first_q;
  logic [4:0] since_last_q;
  logic [5:0] output_pending_q;
  logic [5:0] fit_pending_q;

  // configuration fields
  logic [5:0] config_last_beat;
  logic [9:0] config_last_row;
  logic [6:0] config_beats;
  logic [10:0] config_rows;

  // The commit check keeps the width a multiple of 16, so its low bits are
  // not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] config_width;
  assign config_width = core_config[CFG_WIDTH +: 11];
  /* verilator lint_on UNUSEDSIGNAL */
  assign config_beats = config_width[10:4];
  assign config_rows = core_config[CFG_ROWS +: 11];
  assign config_last_beat = 6'(config_beats - 7'd1);
  assign config_last_row = 10'(config_rows - 11'd1);

  // handshake and position of the beat
  logic       handshake;
  logic       map_first;
  logic       last_beat;
  logic       last_row;
  logic [1:0] beat_tag_now;
  assign handshake = disp_tvalid & ready_q;
  assign map_first = ~open_q;
  assign last_beat = open_q ? (beat_q == last_beat_q) : (config_last_beat == 6'd0);
  assign last_row = open_q ? (row_q == last_row_q) : (config_last_row == 10'd0);
  assign beat_tag_now = open_q ? tag_q : next_tag_q;

  // framing errors of the beat
  logic [3:0] beat_errors;
  assign beat_errors[0] = disp_tlast & ~last_beat;
  assign beat_errors[1] = ~disp_tlast & last_beat;
  assign beat_errors[2] = disp_tuser & open_q;
  assign beat_errors[3] = ~disp_tuser & ~open_q;

  // advance the counters
  always_ff @(posedge clk) begin
    if (reset) begin
      open_q <= 1'b0;
      beat_q <= '0;
      row_q <= '0;
      tag_q <= '0;
      next_tag_q <= '0;
    end else if (handshake) begin
      if (last_beat) begin
        beat_q <= '0;
        row_q <= last_row ? '0 : row_q + 10'd1;
        open_q <= ~last_row;
      end else begin
        beat_q <= beat_q + 6'd1;
        open_q <= 1'b1;
      end
      if (map_first) begin
        tag_q <= next_tag_q;
        next_tag_q <= next_tag_q + 2'd1;
      end
    end
  end

  // capture the map size at the first beat
  always_ff @(posedge clk) begin
    if (handshake & map_first) begin
      last_beat_q <= config_last_beat;
      last_row_q <= config_last_row;
    end
  end

  // ------------------------------------------------------------------
  // row pacing and credits
  // ------------------------------------------------------------------
  logic row_first_handshake;
  logic row_last_handshake;
  assign row_first_handshake = handshake & (beat_q == 6'd0);
  assign row_last_handshake = handshake & last_beat;

  // count cycles since the row's first and last beats
  always_ff @(posedge clk) begin
    if (reset) begin
      since_first_q <= 5'd31;
      since_last_q <= 5'd31;
    end else begin
      if (row_first_handshake) begin
        since_first_q <= 5'd1;
      end else if (since_first_q != 5'd31) begin
        since_first_q <= since_first_q + 5'd1;
      end
      if (row_last_handshake) begin
        since_last_q <= 5'd1;
      end else if (since_last_q != 5'd31) begin
        since_last_q <= since_last_q + 5'd1;
      end
    end
  end

  // Hold the gap after a row's last beat to max(6, 22 - B) idle cycles, B
  // of the row to be taken, so that row ends stay 22 cycles apart for the
  // traceback even when the source stalls inside a row. A map's first row
  // takes B from the configuration that the map will take, a later row from
  // its map's.
  logic [4:0] config_gap;
  logic [4:0] row_gap_q;
  assign config_gap = (config_last_beat < 6'd16) ? 5'(6'd21 - config_last_beat) : 5'd6;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_gap_q <= 5'd6;
    end else if (handshake & map_first) begin
      row_gap_q <= config_gap;
    end
  end

  // count rows not yet returned by the output and the fit
  // Count for both outcomes of the row's first handshake, then select, so
  // that disp_tvalid reaches the counters through the select alone.
  logic [5:0] output_pending_up;
  logic [5:0] output_pending_kept;
  logic [5:0] fit_pending_up;
  logic [5:0] fit_pending_kept;
  assign output_pending_up = output_pending_q + 6'd1 - 6'(boundary_accepted);
  assign output_pending_kept = output_pending_q - 6'(boundary_accepted);
  assign fit_pending_up = fit_pending_q + 6'd1 - 6'(fit_item_taken);
  assign fit_pending_kept = fit_pending_q - 6'(fit_item_taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      output_pending_q <= '0;
      fit_pending_q <= '0;
    end else begin
      output_pending_q <= row_first_handshake ? output_pending_up : output_pending_kept;
      fit_pending_q <= row_first_handshake ? fit_pending_up : fit_pending_kept;
    end
  end

  // ------------------------------------------------------------------
  // context ring
  // ------------------------------------------------------------------
  logic [3:0]  context_busy_q;
  logic [1:0]  context_pair [4];
  logic [3:0]  context_errors [4];
  logic [15:0] context_dmin [4];
  logic [31:0] context_k1 [4];
  logic [31:0] context_k2 [4];
  logic [15:0] context_cx [4];
  logic [31:0] context_lambda [4];
  logic [31:0] context_p0 [4];

  // input register
  logic         input_valid_q;
  logic [255:0] input_data_q;
  logic [5:0]   input_index_q;
  logic [9:0]   input_row_q;
  logic [1:0]   input_tag_q;
  logic         input_last_q;
  logic         input_map_first_q;
  logic         input_last_row_q;
  logic [3:0]   input_errors_q;

  // allocate, release and mark contexts
  always_ff @(posedge clk) begin
    if (reset) begin
      context_busy_q <= '0;
    end else begin
      if (context_release) begin
        context_busy_q[context_release_tag] <= 1'b0;
      end
      if (handshake & map_first) begin
        context_busy_q[next_tag_q] <= 1'b1;
      end
    end
  end

  // The configuration waits in a staging copy on the map gate, which loads
  // it in every cycle that a map's first beat can be taken, without waiting
  // for disp_tvalid: its last load is the cycle of the handshake. The
  // allocated context copies it in the next cycle, selected by the input
  // register's first beat, so that disp_tvalid no longer selects the data of
  // the four contexts' 648 registers (on run T's routed block all 15 failing
  // setup endpoints were such registers). A context is read only once its
  // map's rows have passed the lane pipeline, many cycles later.
  logic [1:0]  staged_pair_q;
  logic [15:0] staged_dmin_q;
  logic [31:0] staged_k1_q;
  logic [31:0] staged_k2_q;
  logic [15:0] staged_cx_q;
  logic [31:0] staged_lambda_q;
  logic [31:0] staged_p0_q;
  logic        map_gated_clk;

  always_ff @(posedge map_gated_clk) begin
    staged_pair_q <= disp_tid;
    staged_dmin_q <= core_config[CFG_DMIN +: 16];
    staged_k1_q <= core_config[CFG_K1 +: 32];
    staged_k2_q <= core_config[CFG_K2 +: 32];
    staged_cx_q <= core_config[CFG_CX +: 16];
    staged_lambda_q <= core_config[CFG_LAMBDA +: 32];
    staged_p0_q <= core_config[CFG_P0 +: 32];
  end

  for (genvar n = 0; n < 4; n++) begin : g_context
    logic allocate;
    logic copy;
    logic mark;
    logic gated_clk;
    assign allocate = handshake & map_first & (next_tag_q == 2'(n));
    assign copy = input_valid_q & input_map_first_q & (input_tag_q == 2'(n));
    assign mark = input_valid_q & (input_tag_q == 2'(n)) & (input_errors_q != 4'd0);

    // The gate opens whenever this context could be allocated, without
    // waiting for disp_tvalid, so that allocate can clear the errors inside,
    // and in the cycle after the allocation for the copy: the gate is clocked
    // well ahead of its registers, and an enable through disp_tvalid missed
    // setup at the gate on run F's global route.
    rbd_clock_gate u_gate (
      .clk         (clk),
      .enable      ((ready_q & map_first & (next_tag_q == 2'(n))) | copy | mark | reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [1:0]  pair_q;
    logic [3:0]  errors_q;
    logic [15:0] dmin_q;
    logic [31:0] k1_q;
    logic [31:0] k2_q;
    logic [15:0] cx_q;
    logic [31:0] lambda_q;
    logic [31:0] p0_q;

    // take the configuration staged at the map's first beat
    always_ff @(posedge gated_clk) begin
      if (copy) begin
        pair_q <= staged_pair_q;
        dmin_q <= staged_dmin_q;
        k1_q <= staged_k1_q;
        k2_q <= staged_k2_q;
        cx_q <= staged_cx_q;
        lambda_q <= staged_lambda_q;
        p0_q <= staged_p0_q;
      end
    end

    // collect the map's framing errors
    always_ff @(posedge gated_clk) begin
      if (reset | allocate) begin
        errors_q <= '0;
      end else if (mark) begin
        errors_q <= errors_q | input_errors_q;
      end
    end

    assign context_pair[n] = pair_q;
    assign context_errors[n] = errors_q;
    assign context_dmin[n] = dmin_q;
    assign context_k1[n] = k1_q;
    assign context_k2[n] = k2_q;
    assign context_cx[n] = cx_q;
    assign context_lambda[n] = lambda_q;
    assign context_p0[n] = p0_q;
  end

  // serve the read ports by tag
  assign emit_context_pair = context_pair[emit_context_tag];
  assign emit_context_errors = context_errors[emit_context_tag];
  assign emit_context_dmin = context_dmin[emit_context_tag];
  assign convert_context_k1 = context_k1[convert_context_tag];
  assign convert_context_k2 = context_k2[convert_context_tag];
  assign convert_context_cx = context_cx[convert_context_tag];
  assign fit_context_pair = context_pair[fit_context_tag];
  assign fit_context_errors = context_errors[fit_context_tag];
  assign fit_context_lambda = context_lambda[fit_context_tag];
  assign fit_context_p0 = context_p0[fit_context_tag];

  // ------------------------------------------------------------------
  // current map settings
  // ------------------------------------------------------------------
  logic [383:0] coefficients_q;
  logic [3:0]   polarities_q;
  logic [1:0]   map_pair_q;
  logic [7:0]   penalty_q;
  logic [63:0]  shift_table_q;
  logic         polarity;

  // The gate opens whenever a map's first beat can be taken, without
  // waiting for disp_tvalid, and the handshake selects the data inside: an
  // enable through disp_tvalid missed setup at the gate after run I's tree.
  rbd_clock_gate u_map_gate (
    .clk         (clk),
    .enable      ((ready_q & map_first) | reset),
    .test_enable (scan_en),
    .gated_clk   (map_gated_clk)
  );

  // Keep the coefficients of all four pairs and select by the registered
  // pair, so that disp_tid drives two flip-flops and no wide multiplexer.
  always_ff @(posedge map_gated_clk) begin
    if (handshake | reset) begin
      coefficients_q <= core_config[CFG_A2 +: 384];
      polarities_q <= core_config[CFG_POLARITY +: 4];
      map_pair_q <= disp_tid;
      penalty_q <= core_config[CFG_PENALTY +: 8];
      shift_table_q <= core_config[CFG_SHIFT +: 64];
    end
  end

  assign map_a0 = coefficients_q[CFG_A0 - CFG_A2 + 32 * 32'(map_pair_q) +: 32];
  assign map_a1 = coefficients_q[CFG_A1 - CFG_A2 + 32 * 32'(map_pair_q) +: 32];
  assign map_a2 = coefficients_q[32 * 32'(map_pair_q) +: 32];
  assign polarity = polarities_q[map_pair_q];

  // ------------------------------------------------------------------
  // ready for the next beat
  // ------------------------------------------------------------------
  logic admit_row;
  logic admit_map;
  logic ready_if_handshake;
  logic ready_if_idle;

  // decide for both outcomes of the handshake, then select
  assign admit_row = (output_pending_q < 6'd32) & (fit_pending_q < 6'd40);
  assign admit_map = core_config_valid & admit_row;

  // a beat inside the row is always taken, the row's last beat starts the gap
  assign ready_if_handshake = ~last_beat;

  always_comb begin
    if (open_q && beat_q != 6'd0) begin
      ready_if_idle = 1'b1;
    end else if (open_q) begin
      ready_if_idle = admit_row & (since_first_q >= 5'd21) & (since_last_q >= row_gap_q);
    end else begin
      ready_if_idle = admit_map & ~context_busy_q[next_tag_q] & (since_first_q >= 5'd21) & (since_last_q >= config_gap);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= handshake ? ready_if_handshake : ready_if_idle;
    end
  end

  // Hold tready low from the first cycle of reset, not the first edge
  assign disp_tready = ready_q & ~reset;

  // ------------------------------------------------------------------
  // input register
  // ------------------------------------------------------------------
  logic input_gated_clk;

  rbd_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (ready_q | reset),
    .test_enable (scan_en),
    .gated_clk   (input_gated_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= handshake;
    end
  end

  // capture the beat and its position
  always_ff @(posedge input_gated_clk) begin
    input_data_q <= disp_tdata;
    input_index_q <= beat_q;
    input_row_q <= row_q;
    input_tag_q <= beat_tag_now;
    input_last_q <= last_beat;
    input_map_first_q <= map_first;
    input_last_row_q <= last_row;
    input_errors_q <= beat_errors;
  end

  assign row_start = input_valid_q & (input_index_q == 6'd0);
  assign row_start_map_first = input_map_first_q;
  assign row_start_tag = input_tag_q;

  // ------------------------------------------------------------------
  // beat register, with one tail event after each row
  // ------------------------------------------------------------------
  logic         beat_valid_q;
  logic         beat_tail_q;
  logic         beat_last_q;
  logic [5:0]   beat_index_q;
  logic [9:0]   beat_row_q;
  logic [1:0]   beat_tag_q;
  logic         beat_first_row_q;
  logic         beat_last_row_q;
  logic [3:0]   beat_shift_q;
  logic         beat_polarity_q;
  logic [7:0]   beat_penalty_q;
  logic [255:0] beat_data_q;
  logic         tail_due;
  logic         beat_gated_clk;

  assign tail_due = beat_valid_q & beat_last_q & ~beat_tail_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid_q <= 1'b0;
      beat_tail_q <= 1'b0;
    end else begin
      beat_valid_q <= input_valid_q | tail_due;
      beat_tail_q <= ~input_valid_q & tail_due;
    end
  end

  rbd_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (input_valid_q | reset),
    .test_enable (scan_en),
    .gated_clk   (beat_gated_clk)
  );

  // the tail event keeps the fields of the row's last beat
  always_ff @(posedge beat_gated_clk) begin
    beat_data_q <= input_data_q;
    beat_last_q <= input_last_q;
    beat_index_q <= input_index_q;
    beat_row_q <= input_row_q;
    beat_tag_q <= input_tag_q;
    beat_first_row_q <= input_row_q == 10'd0;
    beat_last_row_q <= input_last_row_q;
    beat_shift_q <= shift_table_q[4 * input_row_q[9:6] +: 4];
    beat_polarity_q <= polarity;
    beat_penalty_q <= penalty_q;
  end

  assign beat_valid = beat_valid_q;
  assign beat_first = beat_valid_q & ~beat_tail_q & (beat_index_q == 6'd0);
  assign beat_tail = beat_tail_q;
  assign beat_index = beat_index_q;
  assign beat_row = beat_row_q;
  assign beat_tag = beat_tag_q;
  assign beat_map_first_row = beat_first_row_q;
  assign beat_map_last_row = beat_last_row_q;
  assign beat_shift = beat_shift_q;
  assign beat_polarity = beat_polarity_q;
  assign beat_penalty = beat_penalty_q;
  assign beat_data = beat_data_q;

endmodule
