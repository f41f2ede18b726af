// rbd multiplier arithmetic
package rbd_math_pkg;

  typedef logic [767:0] seed_table_t;

  // seed table: 2^19 / (129 + 2i), rounded half up
  function automatic seed_table_t seed_table();
    seed_table_t table_value;
    for (int i = 0; i < 64; i++) begin
      table_value[i * 12 +: 12] = 12'(((1 << 20) + 129 + 2 * i) / (2 * (129 + 2 * i)));
    end
    return table_value;
  endfunction

  localparam seed_table_t SEED = seed_table();

  // minus the sign weight 2^(32+2i) of every Booth row
  localparam logic [63:0] SIGN_CORRECTION = 64'haaaa_aaab_0000_0000;

  // Booth partial products and carry-save tree down to two rows
  function automatic logic [127:0] product_rows(input logic [31:0] a, input logic [31:0] b,
                                                input logic [63:0] rounding);
    logic [63:0] rows [18];
    logic [63:0] level1 [12];
    logic [63:0] level2 [8];
    logic [63:0] level3 [6];
    logic [63:0] level4 [4];
    logic [63:0] level5 [3];
    logic [63:0] negative_bits;
    logic [2:0] digit;
    logic [32:0] magnitude;
    logic negative;

    // select multiples of a
    negative_bits = '0;
    for (int i = 0; i < 16; i++) begin
      digit = {b[2 * i + 1], b[2 * i], (i == 0) ? 1'b0 : b[2 * i - 1]};
      negative = digit[2] & ~(digit[1] & digit[0]);
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {a[31], a};
        3'b011, 3'b100: magnitude = {a, 1'b0};
        default: magnitude = '0;
      endcase
      magnitude = magnitude ^ {33{negative}};
      rows[i] = 64'({~magnitude[32], magnitude[31:0]}) << (2 * i);
      negative_bits[2 * i] = negative;
    end
    rows[16] = negative_bits;

    // rounding constant, with the sign extension of every row folded in
    rows[17] = SIGN_CORRECTION | rounding;

    // reduce 18 rows to 2
    for (int i = 0; i < 6; i++) begin
      level1[2 * i] = rows[3 * i] ^ rows[3 * i + 1] ^ rows[3 * i + 2];
      level1[2 * i + 1] = ((rows[3 * i] & rows[3 * i + 1]) | (rows[3 * i] & rows[3 * i + 2])
                           | (rows[3 * i + 1] & rows[3 * i + 2])) << 1;
    end
    for (int i = 0; i < 4; i++) begin
      level2[2 * i] = level1[3 * i] ^ level1[3 * i + 1] ^ level1[3 * i + 2];
      level2[2 * i + 1] = ((level1[3 * i] & level1[3 * i + 1]) | (level1[3 * i] & level1[3 * i + 2])
                           | (level1[3 * i + 1] & level1[3 * i + 2])) << 1;
    end
    for (int i = 0; i < 2; i++) begin
      level3[2 * i] = level2[3 * i] ^ level2[3 * i + 1] ^ level2[3 * i + 2];
      level3[2 * i + 1] = ((level2[3 * i] & level2[3 * i + 1]) | (level2[3 * i] & level2[3 * i + 2])
                           | (level2[3 * i + 1] & level2[3 * i + 2])) << 1;
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int i = 0; i < 2; i++) begin
      level4[2 * i] = level3[3 * i] ^ level3[3 * i + 1] ^ level3[3 * i + 2];
      level4[2 * i + 1] = ((level3[3 * i] & level3[3 * i + 1]) | (level3[3 * i] & level3[3 * i + 2])
                           | (level3[3 * i + 1] & level3[3 * i + 2])) << 1;
    end
    level5[0] = level4[0] ^ level4[1] ^ level4[2];
    level5[1] = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
    level5[2] = level4[3];
    return {level5[0] ^ level5[1] ^ level5[2],
            ((level5[0] & level5[1]) | (level5[0] & level5[2]) | (level5[1] & level5[2])) << 1};
  endfunction

  // saturate when the bits above the window are not all sign
  function automatic logic [31:0] product_clamp(input logic negative, input logic signed [63:0] high,
                                                input logic [31:0] value);
    if (high != 0 && high != -1) begin
      return negative ? 32'h80000000 : 32'h7fffffff;
    end
    return value;
  endfunction

endpackage
