// rbd ground coordinates
module rbd_ground
  import rbd_math_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // road disparity of each admitted row
  input  logic        road_valid,
  input  logic [17:0] road_disparity,
  input  logic [1:0]  road_tag,

  // boundary rows from the traceback
  input  logic        emit_valid,
  input  logic [9:0]  emit_row,
  input  logic [9:0]  emit_column,
  input  logic [15:0] emit_cost,
  input  logic [1:0]  emit_tag,
  input  logic        emit_flush,
  input  logic        emit_last,
  output logic [1:0]  emit_context_tag,
  input  logic [1:0]  emit_context_pair,
  input  logic [3:0]  emit_context_errors,
  input  logic [15:0] emit_context_dmin,

  // boundary rows to the output stream
  output logic        boundary_valid,
  output logic [9:0]  boundary_row,
  output logic [9:0]  boundary_column,
  output logic [15:0] boundary_cost,
  output logic [1:0]  boundary_pair,
  output logic        boundary_horizon,
  output logic        boundary_flush,
  output logic [3:0]  boundary_errors,
  output logic        boundary_last,

  // fit queue and conversion constants
  output logic        fit_item_taken,
  output logic [1:0]  convert_context_tag,
  input  logic [31:0] convert_context_k1,
  input  logic [31:0] convert_context_k2,
  input  logic [15:0] convert_context_cx,

  // converted rows to the fit
  output logic        item_valid,
  output logic [31:0] item_phi1,
  output logic [31:0] item_phi2,
  output logic [31:0] item_phi3,
  output logic [31:0] item_w11,
  output logic [31:0] item_w12,
  output logic [31:0] item_w13,
  output logic [31:0] item_w22,
  output logic [31:0] item_w23,
  output logic [31:0] item_w33,
  output logic [31:0] item_y,
  output logic        item_horizon,
  output logic        item_last,
  output logic [1:0]  item_tag,
  input  logic        item_release
);

  localparam int RING = 40;

  // product shifts
  localparam logic [2:0] SHIFT_14 = 3'd0;
  localparam logic [2:0] SHIFT_22 = 3'd1;
  localparam logic [2:0] SHIFT_24 = 3'd2;
  localparam logic [2:0] SHIFT_25 = 3'd3;
  localparam logic [2:0] SHIFT_30 = 3'd4;

  // one third in Q30
  localparam logic [31:0] THIRD = 32'd357913941;

  // saturate a 34-bit sum to 32 bits
  function automatic logic [31:0] saturate(input logic signed [33:0] value);
    if (value[33:31] != {3{value[33]}}) begin
      return value[33] ? 32'h80000000 : 32'h7fffffff;
    end
    return value[31:0];
  endfunction

  // rounding bit of each product shift
  function automatic logic [63:0] rounding(input logic [2:0] shift);
    case (shift)
      SHIFT_14: return 64'd1 << 13;
      SHIFT_22: return 64'd1 << 21;
      SHIFT_24: return 64'd1 << 23;
      SHIFT_25: return 64'd1 << 24;
      default: return 64'd1 << 29;
    endcase
  endfunction

  // final add, shift and saturation
  function automatic logic [31:0] product_finish(input logic [127:0] rows, input logic [2:0] shift);
    logic [63:0] total;
    logic signed [63:0] high;
    logic [31:0] value;
    total = rows[127:64] + rows[63:0];
    case (shift)
      SHIFT_14: begin
        high = $signed(total) >>> 45;
        value = total[45:14];
      end
      SHIFT_22: begin
        high = $signed(total) >>> 53;
        value = total[53:22];
      end
      SHIFT_24: begin
        high = $signed(total) >>> 55;
        value = total[55:24];
      end
      SHIFT_25: begin
        high = $signed(total) >>> 56;
        value = total[56:25];
      end
      default: begin
        high = $signed(total) >>> 61;
        value = total[61:30];
      end
    endcase
    return product_clamp(total[63], high, value);
  endfunction

  // position of the leading one of a positive road disparity
  function automatic logic [4:0] leading_one(input logic [17:0] value);
    logic [4:0] position;
    position = '0;
    for (int i = 0; i < 17; i++) begin
      if (value[i]) begin
        position = 5'(i);
      end
    end
    return position;
  endfunction

  function automatic logic [5:0] ring_next(input logic [5:0] pointer);
    return (pointer == 6'(RING - 1)) ? 6'd0 : pointer + 6'd1;
  endfunction

  // ------------------------------------------------------------------
  // row ring
  // ------------------------------------------------------------------
  logic [5:0] admit_pointer;
  logic [5:0] emit_pointer;
  logic [5:0] convert_pointer;
  logic [5:0] pending;

  logic [17:0] ring_disparity [RING];
  logic [1:0] ring_tag [RING];
  logic [9:0] ring_column [RING];
  logic ring_last [RING];
  logic ring_horizon [RING];

  logic emitted_valid;
  logic [5:0] emitted_pointer;
  logic [9:0] boundary_column_next;
  logic boundary_last_next;
  logic boundary_horizon_next;
  logic pop;

  // gate each entry on its own writes
  for (genvar i = 0; i < RING; i++) begin : g_ring
    logic road_clk;
    logic emit_clk;

    rbd_clock_gate u_road_gate (
      .clk         (clk),
      .enable      (reset || (road_valid && (admit_pointer == 6'(i)))),
      .test_enable (scan_en),
      .gated_clk   (road_clk)
    );

    rbd_clock_gate u_emit_gate (
      .clk         (clk),
      .enable      (reset || (emitted_valid && (emitted_pointer == 6'(i)))),
      .test_enable (scan_en),
      .gated_clk   (emit_clk)
    );

    logic [17:0] disparity;
    logic [1:0] tag;
    logic [9:0] column;
    logic last;
    logic horizon;

    always_ff @(posedge road_clk) begin
      disparity <= road_disparity;
      tag <= road_tag;
    end

    always_ff @(posedge emit_clk) begin
      column <= boundary_column_next;
      last <= boundary_last_next;
      horizon <= boundary_horizon_next;
    end

    assign ring_disparity[i] = disparity;
    assign ring_tag[i] = tag;
    assign ring_column[i] = column;
    assign ring_last[i] = last;
    assign ring_horizon[i] = horizon;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      admit_pointer <= '0;
      emit_pointer <= '0;
      convert_pointer <= '0;
      pending <= '0;
    end else begin
      if (road_valid) begin
        admit_pointer <= ring_next(admit_pointer);
      end
      if (emit_valid) begin
        emit_pointer <= ring_next(emit_pointer);
      end
      if (pop) begin
        convert_pointer <= ring_next(convert_pointer);
      end
      if (emitted_valid && !pop) begin
        pending <= pending + 6'd1;
      end else if (pop && !emitted_valid) begin
        pending <= pending - 6'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // emission: context and d_road, then horizon and the boundary beat
  // ------------------------------------------------------------------
  logic emit_stage_clk;
  logic boundary_clk;
  logic [9:0] emitted_row;
  logic [9:0] emitted_column;
  logic [15:0] emitted_cost;
  logic emitted_flush;
  logic emitted_last;
  logic [1:0] emitted_pair;
  logic [3:0] emitted_errors;
  logic [15:0] emitted_dmin;
  logic [17:0] emitted_disparity;

  assign emit_context_tag = emit_tag;

  rbd_clock_gate u_emit_stage_gate (
    .clk         (clk),
    .enable      (reset || emit_valid),
    .test_enable (scan_en),
    .gated_clk   (emit_stage_clk)
  );

  rbd_clock_gate u_boundary_gate (
    .clk         (clk),
    .enable      (reset || emitted_valid),
    .test_enable (scan_en),
    .gated_clk   (boundary_clk)
  );

  always_ff @(posedge emit_stage_clk) begin
    emitted_pointer <= emit_pointer;
    emitted_row <= emit_row;
    emitted_column <= emit_column;
    emitted_cost <= emit_cost;
    emitted_flush <= emit_flush;
    emitted_last <= emit_last;
    emitted_pair <= emit_context_pair;
    emitted_errors <= emit_context_errors;
    emitted_dmin <= emit_context_dmin;
    emitted_disparity <= ring_disparity[emit_pointer];
  end

  // horizon: d_road <= 0 or below FIT_DMIN
  assign boundary_column_next = emitted_column;
  assign boundary_last_next = emitted_last;
  assign boundary_horizon_next = ($signed(emitted_disparity) <= 18'sd0)
                                 || ($signed(emitted_disparity) < $signed({2'b00, emitted_dmin}));

  always_ff @(posedge boundary_clk) begin
    if (reset) begin
      boundary_horizon <= 1'b0;
      boundary_flush <= 1'b0;
      boundary_last <= 1'b0;
    end else begin
      boundary_horizon <= boundary_horizon_next;
      boundary_flush <= emitted_flush;
      boundary_last <= emitted_last;
    end
    boundary_row <= emitted_row;
    boundary_column <= emitted_column;
    boundary_cost <= emitted_cost;
    boundary_pair <= emitted_pair;
    boundary_errors <= emitted_errors;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      emitted_valid <= 1'b0;
      boundary_valid <= 1'b0;
    end else begin
      emitted_valid <= emit_valid;
      boundary_valid <= emitted_valid;
    end
  end

  // ------------------------------------------------------------------
  // conversion frames
  // ------------------------------------------------------------------
  logic frame_active;
  logic [4:0] frame_step;
  logic frame_end;

  // row B takes its reciprocal while row A forms its products
  logic a_valid;
  logic [1:0] a_tag;
  logic [9:0] a_column;
  logic a_last;
  logic a_horizon;
  logic b_valid;
  logic [17:0] b_disparity;
  logic [1:0] b_tag;
  logic [9:0] b_column;
  logic b_last;
  logic b_horizon;

  assign pop = frame_active && (frame_step == 5'd0) && (pending != 6'd0);
  assign fit_item_taken = pop;
  assign frame_end = frame_active && (frame_step == 5'd19) && (!a_valid || !item_valid || item_release);
  assign convert_context_tag = a_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_active <= 1'b0;
      frame_step <= '0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      item_valid <= 1'b0;
    end else begin
      if (!frame_active) begin
        frame_active <= (pending != 6'd0);
        frame_step <= '0;
      end else if (frame_step == 5'd0) begin
        b_valid <= pop;
        frame_step <= 5'd1;
      end else if (frame_step != 5'd19) begin
        frame_step <= frame_step + 5'd1;
      end else if (frame_end) begin
        a_valid <= b_valid;
        frame_active <= b_valid || (pending != 6'd0);
        frame_step <= '0;
      end

      if (frame_end && a_valid) begin
        item_valid <= 1'b1;
      end else if (item_release) begin
        item_valid <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // conversion datapath
  // ------------------------------------------------------------------
  logic convert_clk;
  logic item_clk;

  rbd_clock_gate u_convert_gate (
    .clk         (clk),
    .enable      (reset || frame_active),
    .test_enable (scan_en),
    .gated_clk   (convert_clk)
  );

  rbd_clock_gate u_item_gate (
    .clk         (clk),
    .enable      (reset || frame_end),
    .test_enable (scan_en),
    .gated_clk   (item_clk)
  );

  logic [31:0] k1;
  logic [31:0] k2;
  logic [15:0] cx;
  logic [4:0] exponent;
  logic [16:0] column_offset;
  logic [31:0] road_inverse;
  logic [31:0] mantissa;
  logic [31:0] estimate;
  logic [31:0] x;
  logic [31:0] k1_third;
  logic [31:0] lateral;
  logic [31:0] phi2;
  logic [31:0] phi3;
  logic [31:0] y;
  logic [31:0] w13;
  logic [31:0] w22;
  logic [31:0] w23;
  logic [31:0] w33;

  // multiplier
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [2:0] operand_shift;
  logic forward;
  logic forward_invert;
  logic [127:0] stage_rows;
  logic [2:0] stage_shift;
  logic [31:0] product;
  logic [31:0] multiplier_b;

  logic [31:0] next_a;
  logic [31:0] next_b;
  logic [2:0] next_shift;
  logic next_forward;
  logic next_invert;
  logic [31:0] mantissa_value;
  logic [31:0] seed_value;

  assign mantissa_value = {1'b0, 31'({14'd0, b_disparity[16:0]} << (5'd30 - exponent))};
  assign seed_value = {2'b00, SEED[mantissa_value[29:24] * 12 +: 12], 18'd0};

  // operands for the step that follows
  always_comb begin
    next_a = '0;
    next_b = '0;
    next_shift = SHIFT_30;
    next_forward = 1'b0;
    next_invert = 1'b0;
    case (frame_step)
      5'd1: begin
        next_a = k1;
        next_b = road_inverse;
        next_shift = SHIFT_22;
      end
      5'd2: begin
        next_a = mantissa_value;
        next_b = seed_value;
      end
      5'd3: begin
        next_a = k1;
        next_b = THIRD;
      end
      5'd4: begin
        next_a = estimate;
        next_forward = 1'b1;
        next_invert = 1'b1;
      end
      5'd5: begin
        next_a = 32'($signed(column_offset));
        next_b = road_inverse;
        next_shift = SHIFT_14;
      end
      5'd6: begin
        next_a = mantissa;
        next_forward = 1'b1;
      end
      5'd7: begin
        next_a = x;
        next_b = x;
        next_shift = SHIFT_25;
      end
      5'd8: begin
        next_a = estimate;
        next_forward = 1'b1;
        next_invert = 1'b1;
      end
      5'd9: begin
        next_a = k1_third;
        next_b = road_inverse;
        next_shift = SHIFT_22;
      end
      5'd10: begin
        next_a = k2;
        next_b = lateral;
        next_shift = SHIFT_22;
      end
      5'd11: begin
        next_a = phi2;
        next_shift = SHIFT_24;
        next_forward = 1'b1;
      end
      5'd12: begin
        next_a = phi2;
        next_b = phi2;
        next_shift = SHIFT_24;
      end
      5'd13: begin
        next_a = x;
        next_shift = SHIFT_24;
        next_forward = 1'b1;
      end
      5'd14: begin
        next_a = phi2;
        next_b = product;
        next_shift = SHIFT_24;
      end
      5'd15: begin
        next_a = phi3;
        next_b = phi3;
        next_shift = SHIFT_24;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge convert_clk) begin
    operand_a <= next_a;
    operand_b <= next_b;
    operand_shift <= next_shift;
    forward <= next_forward;
    forward_invert <= next_invert;
  end

  // two-stage multiplier, which may take its own result as second operand
  assign multiplier_b = !forward ? operand_b
                        : forward_invert ? {1'b0, ~product[30:0]}
                        : product;

  // Bits 0, 1, 3, 5 and 7 of the carry row are always 0, so they are not registered.
  logic [127:0] rows_next;
  logic [127:8] rows_upper;
  logic [2:0]   rows_even;

  assign rows_next = product_rows(operand_a, multiplier_b, rounding(operand_shift));
  assign stage_rows = {rows_upper, 1'b0, rows_even[2], 1'b0, rows_even[1], 1'b0, rows_even[0], 2'b00};

  always_ff @(posedge convert_clk) begin
    rows_upper <= rows_next[127:8];
    rows_even <= {rows_next[6], rows_next[4], rows_next[2]};
    stage_shift <= operand_shift;
    product <= product_finish(stage_rows, stage_shift);
  end

  // row fields and working values by step
  always_ff @(posedge convert_clk) begin
    case (frame_step)
      5'd0: begin
        if (pop) begin
          b_disparity <= ring_disparity[convert_pointer];
          b_tag <= ring_tag[convert_pointer];
          b_column <= ring_column[convert_pointer];
          b_last <= ring_last[convert_pointer];
          b_horizon <= ring_horizon[convert_pointer];
        end
        k1 <= convert_context_k1;
        k2 <= convert_context_k2;
        cx <= convert_context_cx;
      end
      5'd1: begin
        exponent <= leading_one(b_disparity);
        column_offset <= {3'b000, a_column, 4'd0} - {1'b0, cx};
      end
      5'd2: begin
        mantissa <= mantissa_value;
        estimate <= seed_value;
      end
      5'd4: begin
        x <= product;
      end
      5'd6: begin
        k1_third <= product;
      end
      5'd7: begin
        estimate <= product;
      end
      5'd8: begin
        lateral <= product;
      end
      5'd10: begin
        phi2 <= product;
      end
      5'd11: begin
        road_inverse <= $signed(product) >>> exponent;
      end
      5'd13: begin
        y <= product;
      end
      5'd14: begin
        phi3 <= product;
      end
      5'd15: begin
        w22 <= product;
      end
      5'd16: begin
        w13 <= product;
      end
      5'd17: begin
        w23 <= product;
      end
      5'd18: begin
        w33 <= product;
      end
      5'd19: begin
        if (frame_end) begin
          a_tag <= b_tag;
          a_column <= b_column;
          a_last <= b_last;
          a_horizon <= b_horizon;
        end
      end
      default: begin
      end
    endcase
  end

  // converted row held until the fit releases it
  always_ff @(posedge item_clk) begin
    if (reset) begin
      item_horizon <= 1'b0;
      item_last <= 1'b0;
      item_tag <= '0;
    end else if (a_valid) begin
      item_horizon <= a_horizon;
      item_last <= a_last;
      item_tag <= a_tag;
    end
    if (a_valid) begin
      item_phi1 <= x;
      item_phi2 <= phi2;
      item_phi3 <= phi3;
      item_w11 <= saturate(34'($signed(phi2)) * 2);
      item_w12 <= saturate(34'($signed(phi3)) * 3);
      item_w13 <= w13;
      item_w22 <= w22;
      item_w23 <= w23;
      item_w33 <= w33;
      item_y <= y;
    end
  end

endmodule
