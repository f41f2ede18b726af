// rbd clothoid fit
module rbd_fit
  import rbd_pkg::*;
  import rbd_math_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // converted rows from the ground conversion
  input  logic                item_valid,
  input  logic [31:0]         item_phi1,
  input  logic [31:0]         item_phi2,
  input  logic [31:0]         item_phi3,
  input  logic [31:0]         item_w11,
  input  logic [31:0]         item_w12,
  input  logic [31:0]         item_w13,
  input  logic [31:0]         item_w22,
  input  logic [31:0]         item_w23,
  input  logic [31:0]         item_w33,
  input  logic [31:0]         item_y,
  input  logic                item_horizon,
  input  logic                item_last,
  input  logic [1:0]          item_tag,
  output logic                item_release,

  // map context
  output logic [1:0]          fit_context_tag,
  input  logic [1:0]          fit_context_pair,
  input  logic [3:0]          fit_context_errors,
  input  logic [31:0]         fit_context_lambda,
  input  logic [31:0]         fit_context_p0,

  // map results
  output logic                result_valid,
  output logic [RES_BITS-1:0] result,
  output logic                context_release,
  output logic [1:0]          context_release_tag
);

  // product shifts
  localparam logic [1:0] SHIFT_20 = 2'd0;
  localparam logic [1:0] SHIFT_24 = 2'd1;
  localparam logic [1:0] SHIFT_30 = 2'd2;

  // covariance element indices, upper triangle
  localparam int P00 = 0;
  localparam int P01 = 1;
  localparam int P02 = 2;
  localparam int P03 = 3;
  localparam int P11 = 4;
  localparam int P12 = 5;
  localparam int P13 = 6;
  localparam int P22 = 7;
  localparam int P23 = 8;
  localparam int P33 = 9;

  // s starts at 1.0 in Q20
  localparam logic signed [39:0] S_ONE = 40'sd1048576;

  // saturate a wide sum to 32 bits
  function automatic logic [31:0] saturate(input logic signed [39:0] value);
    if (value[39:31] != {9{value[39]}}) begin
      return value[39] ? 32'h80000000 : 32'h7fffffff;
    end
    return value[31:0];
  endfunction

  // two-operand sums in 33 bits, saturated
  function automatic logic [31:0] add_saturate(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] total;
    total = {a[31], a} + {b[31], b};
    if (total[32] != total[31]) begin
      return total[32] ? 32'h80000000 : 32'h7fffffff;
    end
    return total[31:0];
  endfunction

  function automatic logic [31:0] subtract_saturate(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] total;
    total = {a[31], a} - {b[31], b};
    if (total[32] != total[31]) begin
      return total[32] ? 32'h80000000 : 32'h7fffffff;
    end
    return total[31:0];
  endfunction

  // add three rows without carry propagation
  function automatic logic [79:0] carry_save(input logic [39:0] x, input logic [39:0] y, input logic [39:0] z);
    return {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

  // reduce six rows to two
  function automatic logic [79:0] carry_save_six(input logic [39:0] r0, input logic [39:0] r1,
                                                 input logic [39:0] r2, input logic [39:0] r3,
                                                 input logic [39:0] r4, input logic [39:0] r5);
    logic [79:0] first;
    logic [79:0] second;
    logic [79:0] third;
    first = carry_save(r0, r1, r2);
    second = carry_save(r3, r4, r5);
    third = carry_save(first[79:40], first[39:0], second[79:40]);
    return carry_save(third[79:40], third[39:0], second[39:0]);
  endfunction

  function automatic logic signed [39:0] wide(input logic [31:0] value);
    return 40'($signed(value));
  endfunction

  // rounding bit of each product shift
  function automatic logic [63:0] rounding(input logic [1:0] shift);
    case (shift)
      SHIFT_20: return 64'd1 << 19;
      SHIFT_24: return 64'd1 << 23;
      default: return 64'd1 << 29;
    endcase
  endfunction

  // final add, shift and saturation
  function automatic logic [31:0] product_finish(input logic [127:0] rows, input logic [1:0] shift);
    logic [63:0] total;
    logic signed [63:0] high;
    logic [31:0] value;
    total = rows[127:64] + rows[63:0];
    case (shift)
      SHIFT_20: begin
        high = $signed(total) >>> 51;
        value = total[51:20];
      end
      SHIFT_24: begin
        high = $signed(total) >>> 55;
        value = total[55:24];
      end
      default: begin
        high = $signed(total) >>> 61;
        value = total[61:30];
      end
    endcase
    return product_clamp(total[63], high, value);
  endfunction

  // ------------------------------------------------------------------
  // sequencer
  // ------------------------------------------------------------------
  typedef enum logic [1:0] {
    IDLE,
    INIT,
    UPDATE,
    FINISH
  } state_t;

  state_t state;
  logic [4:0] cycle;
  logic map_open;
  logic [1:0] current_tag;
  logic current_last;

  logic ready;
  logic dispatch_init;
  logic dispatch_skip;
  logic dispatch_update;
  logic last_update;

  // dispatch a row at the end of an update or when idle
  assign last_update = (state == UPDATE) && (cycle == 5'd21);
  assign ready = (state == IDLE) || (last_update && !current_last);
  assign dispatch_init = ready && item_valid && !map_open;
  assign dispatch_skip = ready && item_valid && map_open && item_horizon;
  assign dispatch_update = ready && item_valid && map_open && !item_horizon;

  assign item_release = dispatch_skip || ((state == UPDATE) && (cycle == 5'd5));
  assign fit_context_tag = map_open ? current_tag : item_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      cycle <= '0;
      map_open <= 1'b0;
      current_tag <= '0;
      current_last <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (dispatch_init) begin
            state <= INIT;
            map_open <= 1'b1;
            current_tag <= item_tag;
          end else if (dispatch_skip && item_last) begin
            state <= FINISH;
          end else if (dispatch_update) begin
            state <= UPDATE;
            cycle <= '0;
            current_last <= item_last;
          end
        end
        INIT: begin
          state <= IDLE;
        end
        UPDATE: begin
          if (!last_update) begin
            cycle <= cycle + 5'd1;
          end else if (current_last) begin
            state <= FINISH;
          end else if (dispatch_update) begin
            cycle <= '0;
            current_last <= item_last;
          end else if (dispatch_skip && item_last) begin
            state <= FINISH;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
          map_open <= 1'b0;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // clock gates
  // ------------------------------------------------------------------
  logic math_clk;
  logic state_clk;
  logic result_clk;
  logic math_enable;
  logic state_enable;
  logic result_enable;

  assign math_enable = reset || dispatch_update || (state == UPDATE);
  assign state_enable = reset || (state == INIT) || (state == UPDATE);
  assign result_enable = reset || (state == FINISH);

  rbd_clock_gate u_math_gate (
    .clk         (clk),
    .enable      (math_enable),
    .test_enable (scan_en),
    .gated_clk   (math_clk)
  );

  rbd_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  rbd_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // ------------------------------------------------------------------
  // datapath registers
  // ------------------------------------------------------------------
  logic [31:0] covariance [10];
  logic [31:0] theta [4];
  logic [31:0] inverse_lambda;
  logic [10:0] rows_fitted;

  logic [31:0] gain [4];
  logic [31:0] scaled_gain [4];
  logic [31:0] outer [10];
  logic [31:0] partial_g2;
  logic [31:0] partial_g3 [2];
  logic [31:0] error;
  logic [31:0] inverse_s;
  logic signed [39:0] s_sum;
  logic [39:0] s_save_sum;
  logic [39:0] s_save_carry;
  logic signed [39:0] prediction;
  logic [31:0] partial_error;
  logic signed [39:0] s_clamped;
  logic [3:0] s_exponent;
  logic [31:0] mantissa;
  logic [31:0] estimate;

  // multiplier operands, stages and results
  logic [31:0] operand_a [4];
  logic [31:0] operand_b [4];
  logic [1:0] operand_shift [4];
  logic forward;
  logic forward_invert;
  logic [127:0] stage_rows [4];
  logic [1:0] stage_shift [4];
  logic [1:0] own_shift;
  logic [1:0] shared_shift;
  logic [1:0] own_stage_shift;
  logic [1:0] shared_stage_shift;
  logic [31:0] product [4];

  logic [31:0] next_a [4];
  logic [31:0] next_b [4];
  logic [1:0] next_shift [4];
  logic next_forward;
  logic next_invert;
  logic load_operands;
  logic [4:0] load_step;

  // mantissa, seed and r are needed as operands in the cycle they are formed
  logic [31:0] mantissa_value;
  logic [31:0] seed_value;
  logic [31:0] inverse_s_value;

  assign mantissa_value = {1'b0, 31'((50'(s_clamped) << 10) >> s_exponent)};
  assign seed_value = {2'b00, SEED[mantissa_value[29:24] * 12 +: 12], 18'd0};
  assign inverse_s_value = $signed(product[0]) >>> s_exponent;

  // ------------------------------------------------------------------
  // operand schedule
  // ------------------------------------------------------------------
  assign load_operands = dispatch_update || ((state == UPDATE) && (cycle < 5'd19));
  assign load_step = dispatch_update ? 5'd0 : cycle + 5'd1;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      next_a[k] = '0;
      next_b[k] = '0;
      next_shift[k] = SHIFT_24;
    end
    next_forward = 1'b0;
    next_invert = 1'b0;

    case (load_step)
      // quadratic form
      5'd0: begin
        next_a = '{covariance[P01], covariance[P02], covariance[P03], covariance[P11]};
        next_b = '{item_phi1, item_phi2, item_phi3, item_w11};
      end
      5'd1: begin
        next_a = '{covariance[P12], covariance[P13], covariance[P23], covariance[P22]};
        next_b = '{item_w12, item_w13, item_w23, item_w22};
      end

      // last quadratic term and prediction
      5'd2: begin
        next_a = '{covariance[P33], theta[1], theta[2], theta[3]};
        next_b = '{item_w33, item_phi1, item_phi2, item_phi3};
      end

      // gain numerator
      5'd3: begin
        next_a = '{covariance[P11], covariance[P12], covariance[P13], covariance[P12]};
        next_b = '{item_phi1, item_phi2, item_phi3, item_phi1};
      end
      5'd4: begin
        next_a = '{covariance[P22], covariance[P23], covariance[P13], covariance[P23]};
        next_b = '{item_phi2, item_phi3, item_phi1, item_phi2};
      end

      // scaled covariance
      5'd5: begin
        next_a = '{covariance[P33], inverse_lambda, inverse_lambda, inverse_lambda};
        next_b = '{item_phi3, covariance[P00], covariance[P01], covariance[P02]};
        next_shift = '{SHIFT_24, SHIFT_30, SHIFT_30, SHIFT_30};
      end
      5'd6: begin
        next_a = '{inverse_lambda, inverse_lambda, inverse_lambda, inverse_lambda};
        next_b = '{covariance[P03], covariance[P11], covariance[P12], covariance[P13]};
        next_shift = '{SHIFT_30, SHIFT_30, SHIFT_30, SHIFT_30};
      end
      5'd7: begin
        next_a = '{mantissa_value, inverse_lambda, inverse_lambda, inverse_lambda};
        next_b = '{seed_value, covariance[P22], covariance[P23], covariance[P33]};
        next_shift = '{SHIFT_30, SHIFT_30, SHIFT_30, SHIFT_30};
      end

      // scaled gain and first Newton-Raphson step
      5'd8: begin
        next_a = '{32'd0, inverse_lambda, inverse_lambda, inverse_lambda};
        next_b = '{32'd0, gain[0], gain[1], gain[2]};
        next_shift = '{SHIFT_30, SHIFT_30, SHIFT_30, SHIFT_30};
      end
      5'd9: begin
        next_a = '{estimate, inverse_lambda, 32'd0, 32'd0};
        next_b = '{32'd0, gain[3], 32'd0, 32'd0};
        next_shift = '{SHIFT_30, SHIFT_30, SHIFT_30, SHIFT_30};
        next_forward = 1'b1;
        next_invert = 1'b1;
      end

      // outer product and second Newton-Raphson step
      5'd11: begin
        next_a = '{mantissa, product[1], product[1], product[1]};
        next_b = '{32'd0, gain[0], gain[1], gain[2]};
        next_shift = '{SHIFT_30, SHIFT_20, SHIFT_20, SHIFT_20};
        next_forward = 1'b1;
      end
      5'd12: begin
        next_a = '{scaled_gain[0], scaled_gain[1], scaled_gain[1], scaled_gain[1]};
        next_b = '{gain[3], gain[1], gain[2], gain[3]};
        next_shift = '{SHIFT_20, SHIFT_20, SHIFT_20, SHIFT_20};
      end
      5'd13: begin
        next_a = '{estimate, scaled_gain[2], scaled_gain[2], scaled_gain[3]};
        next_b = '{32'd0, gain[2], gain[3], gain[3]};
        next_shift = '{SHIFT_30, SHIFT_20, SHIFT_20, SHIFT_20};
        next_forward = 1'b1;
        next_invert = 1'b1;
      end

      // products with r
      5'd16: begin
        next_a = '{error, outer[P00], outer[P01], outer[P02]};
        next_b = '{inverse_s_value, inverse_s_value, inverse_s_value, inverse_s_value};
        next_shift = '{SHIFT_30, SHIFT_30, SHIFT_30, SHIFT_30};
      end
      5'd17: begin
        next_a = '{outer[P03], outer[P11], outer[P12], outer[P13]};
        next_b = '{inverse_s, inverse_s, inverse_s, inverse_s};
        next_shift = '{SHIFT_30, SHIFT_30, SHIFT_30, SHIFT_30};
      end
      5'd18: begin
        next_a = '{gain[0], outer[P22], outer[P23], outer[P33]};
        next_b = '{32'd0, inverse_s, inverse_s, inverse_s};
        next_shift = '{SHIFT_20, SHIFT_30, SHIFT_30, SHIFT_30};
        next_forward = 1'b1;
      end
      5'd19: begin
        next_a = '{gain[1], gain[2], gain[3], 32'd0};
        next_b = '{product[0], product[0], product[0], 32'd0};
        next_shift = '{SHIFT_20, SHIFT_20, SHIFT_20, SHIFT_20};
      end
      default: begin
      end
    endcase
  end

  // ------------------------------------------------------------------
  // four two-stage multipliers
  // ------------------------------------------------------------------
  always_ff @(posedge math_clk) begin
    if (load_operands) begin
      for (int k = 0; k < 4; k++) begin
        operand_a[k] <= next_a[k];
        operand_b[k] <= next_b[k];
      end
      own_shift <= next_shift[0];
      shared_shift <= next_shift[1];
      forward <= next_forward;
      forward_invert <= next_invert;
    end
  end

  // M1 to M3 always round alike, so they share one shift register per stage
  assign operand_shift = '{own_shift, shared_shift, shared_shift, shared_shift};
  assign stage_shift = '{own_stage_shift, shared_stage_shift, shared_stage_shift, shared_stage_shift};

  always_ff @(posedge math_clk) begin
    own_stage_shift <= own_shift;
    shared_stage_shift <= shared_shift;
  end

  // M0 may take its own result as the second operand
  logic [31:0] multiplier_b [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      multiplier_b[k] = operand_b[k];
    end
    if (forward) begin
      multiplier_b[0] = forward_invert ? {1'b0, ~product[0][30:0]} : product[0];
    end
  end

  // Bits 0, 1, 3, 5 and 7 of the carry row are always 0, so they are not registered.
  for (genvar k = 0; k < 4; k++) begin : g_multiplier
    logic [127:0] rows_next;
    logic [127:8] rows_upper;
    logic [2:0]   rows_even;

    assign rows_next = product_rows(operand_a[k], multiplier_b[k], rounding(operand_shift[k]));
    assign stage_rows[k] = {rows_upper, 1'b0, rows_even[2], 1'b0, rows_even[1], 1'b0, rows_even[0], 2'b00};

    always_ff @(posedge math_clk) begin
      rows_upper <= rows_next[127:8];
      rows_even <= {rows_next[6], rows_next[4], rows_next[2]};
      product[k] <= product_finish(stage_rows[k], stage_shift[k]);
    end
  end

  // ------------------------------------------------------------------
  // sums and the reciprocal of s
  // ------------------------------------------------------------------
  always_ff @(posedge math_clk) begin
    if (state == UPDATE) begin
      case (cycle)
        5'd0: begin
          s_save_sum <= S_ONE + wide(covariance[P00]);
          s_save_carry <= '0;
          prediction <= wide(item_y) - wide(theta[0]);
        end
        5'd2: begin
          {s_save_sum, s_save_carry} <= carry_save_six(s_save_sum, s_save_carry, wide(product[0]) <<< 1,
                                                       wide(product[1]) <<< 1, wide(product[2]) <<< 1,
                                                       wide(product[3]));
          gain[0] <= saturate(wide(covariance[P00]) + wide(product[0]) + wide(product[1])
                              + wide(product[2]));
        end
        5'd3: begin
          {s_save_sum, s_save_carry} <= carry_save_six(s_save_sum, s_save_carry, wide(product[0]) <<< 1,
                                                       wide(product[1]) <<< 1, wide(product[2]) <<< 1,
                                                       wide(product[3]));
        end
        5'd4: begin
          s_sum <= $signed(s_save_sum) + $signed(s_save_carry) + wide(product[0]);
          prediction <= prediction - wide(product[1]) - wide(product[2]);
          partial_error <= product[3];
        end
        5'd5: begin
          error <= saturate(prediction - wide(partial_error));
          gain[1] <= saturate(wide(covariance[P01]) + wide(product[0]) + wide(product[1])
                              + wide(product[2]));
          partial_g2 <= product[3];
          s_clamped <= (s_sum < S_ONE) ? S_ONE : s_sum;
          s_exponent <= leading_one((s_sum < S_ONE) ? S_ONE : s_sum);
        end
        5'd6: begin
          gain[2] <= saturate(wide(covariance[P02]) + wide(partial_g2) + wide(product[0])
                              + wide(product[1]));
          partial_g3[0] <= product[2];
          partial_g3[1] <= product[3];
          mantissa <= mantissa_value;
          estimate <= seed_value;
        end
        5'd7: begin
          gain[3] <= saturate(wide(covariance[P03]) + wide(partial_g3[0]) + wide(partial_g3[1])
                              + wide(product[0]));
        end
        5'd10: begin
          scaled_gain[0] <= product[1];
          scaled_gain[1] <= product[2];
          scaled_gain[2] <= product[3];
        end
        5'd11: begin
          estimate <= product[0];
          scaled_gain[3] <= product[1];
        end
        5'd13: begin
          outer[P00] <= product[1];
          outer[P01] <= product[2];
          outer[P02] <= product[3];
        end
        5'd14: begin
          outer[P03] <= product[0];
          outer[P11] <= product[1];
          outer[P12] <= product[2];
          outer[P13] <= product[3];
        end
        5'd15: begin
          outer[P22] <= product[1];
          outer[P23] <= product[2];
          outer[P33] <= product[3];
          inverse_s <= inverse_s_value;
        end
        default: begin
        end
      endcase
    end
  end

  // exponent of s above 2^20, s below 2^36
  function automatic logic [3:0] leading_one(input logic signed [39:0] value);
    logic [3:0] position;
    position = '0;
    for (int i = 0; i < 16; i++) begin
      if (value[20 + i]) begin
        position = 4'(i);
      end
    end
    return position;
  endfunction

  // ------------------------------------------------------------------
  // covariance, parameters and count
  // ------------------------------------------------------------------
  always_ff @(posedge state_clk) begin
    if (state == INIT) begin
      for (int i = 0; i < 10; i++) begin
        covariance[i] <= (i == P00 || i == P11 || i == P22 || i == P33) ? fit_context_p0 : 32'd0;
      end
      for (int i = 0; i < 4; i++) begin
        theta[i] <= '0;
      end
      inverse_lambda <= fit_context_lambda;
      rows_fitted <= '0;
    end else if (state == UPDATE) begin
      case (cycle)
        5'd7: begin
          covariance[P00] <= product[1];
          covariance[P01] <= product[2];
          covariance[P02] <= product[3];
        end
        5'd8: begin
          covariance[P03] <= product[0];
          covariance[P11] <= product[1];
          covariance[P12] <= product[2];
          covariance[P13] <= product[3];
        end
        5'd9: begin
          covariance[P22] <= product[1];
          covariance[P23] <= product[2];
          covariance[P33] <= product[3];
        end
        5'd18: begin
          covariance[P00] <= subtract_saturate(covariance[P00], product[1]);
          covariance[P01] <= subtract_saturate(covariance[P01], product[2]);
          covariance[P02] <= subtract_saturate(covariance[P02], product[3]);
        end
        5'd19: begin
          covariance[P03] <= subtract_saturate(covariance[P03], product[0]);
          covariance[P11] <= subtract_saturate(covariance[P11], product[1]);
          covariance[P12] <= subtract_saturate(covariance[P12], product[2]);
          covariance[P13] <= subtract_saturate(covariance[P13], product[3]);
        end
        5'd20: begin
          theta[0] <= add_saturate(theta[0], product[0]);
          covariance[P22] <= subtract_saturate(covariance[P22], product[1]);
          covariance[P23] <= subtract_saturate(covariance[P23], product[2]);
          covariance[P33] <= subtract_saturate(covariance[P33], product[3]);
        end
        5'd21: begin
          theta[1] <= add_saturate(theta[1], product[0]);
          theta[2] <= add_saturate(theta[2], product[1]);
          theta[3] <= add_saturate(theta[3], product[2]);
          rows_fitted <= rows_fitted + 11'd1;
        end
        default: begin
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // map result
  // ------------------------------------------------------------------
  always_ff @(posedge result_clk) begin
    if (reset) begin
      result <= '0;
    end else begin
      result[RES_K1 +: 32] <= theta[3];
      result[RES_K0 +: 32] <= theta[2];
      result[RES_PSI +: 32] <= theta[1];
      result[RES_Y0 +: 32] <= theta[0];
      result[RES_ROWS +: 11] <= rows_fitted;
      result[RES_ERRORS +: 4] <= fit_context_errors;
      result[RES_PAIR +: 2] <= fit_context_pair;
      result[RES_LOST] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      context_release <= 1'b0;
      context_release_tag <= '0;
    end else begin
      result_valid <= (state == FINISH);
      context_release <= (state == FINISH);
      if (state == FINISH) begin
        context_release_tag <= current_tag;
      end
    end
  end

endmodule
