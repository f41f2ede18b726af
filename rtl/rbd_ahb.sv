// AHB-Lite register file
module rbd_ahb
  import rbd_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // AHB-Lite slave
  input  logic                ahb_hsel,
  input  logic [11:0]         ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]          ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic                ahb_hreadyout,
  output logic [31:0]         ahb_hrdata,
  output logic                ahb_hresp,
  output logic                ahb_irq,

  // configuration crossing
  output logic                config_load,
  output logic [CFG_BITS-1:0] config_set,
  input  logic                config_pending,
  input  logic                config_taken,
  input  logic                core_in_reset,
  input  logic                core_holds_config,

  // results from the core
  input  logic                result_arrived,
  input  logic [RES_BITS-1:0] result_data
);

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h003;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] ADDRESS_MAP_COUNT = 10'h005;
  localparam logic [31:0] ID_VALUE = 32'h52424431;

  // writable set: MAP_SIZE to FIT_P0, then A0, A1, A2 of each pair
  localparam int SETTINGS = 23;

  function automatic logic [9:0] setting_address(input int index);
    if (index < 11)
      return 10'(8 + index);
    return 10'(32 + 4 * ((index - 11) / 3) + (index - 11) % 3);
  endfunction

  function automatic logic [31:0] setting_mask(input int index);
    case (index)
      0:       return 32'h07FF_07FF;
      1:       return 32'h0000_00FF;
      4:       return 32'h0000_000F;
      5:       return 32'h0000_FFFF;
      8:       return 32'h0000_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] setting_reset(input int index);
    case (index)
      5:       return 32'h0000_0010;
      6:       return 32'h0040_0000;
      7:       return 32'h1000_0000;
      8:       return 32'h0000_2000;
      9:       return 32'h4000_0000;
      10:      return 32'h0400_0000;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [9:0] bank_address(input int pair, input int word);
    return 10'(64 + 8 * pair + word);
  endfunction

  // ------------------------------------------------------------------
  // address and data phases
  // ------------------------------------------------------------------
  logic       transfer;
  logic       write_active;
  logic       read_wait;
  logic [9:0] address;
  logic [3:0] strobe;
  logic [3:0] strobe_next;

  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;

  // decode byte lanes
  always_comb begin
    case (ahb_hsize)
      3'd0:    strobe_next = 4'b0001 << ahb_haddr[1:0];
      3'd1:    strobe_next = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      default: strobe_next = 4'b1111;
    endcase
  end

  // capture the address phase
  always_ff @(posedge clk) begin
    if (transfer) begin
      address <= ahb_haddr[11:2];
      strobe <= strobe_next;
    end
  end

  // Insert one wait state on reads. Hold ahb_hreadyout low in reset, against
  // the AMBA recommendation, so that no transfer completes while the register
  // file is in reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_active <= 1'b0;
      read_wait <= 1'b0;
      ahb_hreadyout <= 1'b0;
    end else begin
      write_active <= transfer & ahb_hwrite;
      read_wait <= transfer & ~ahb_hwrite;
      ahb_hreadyout <= ~(transfer & ~ahb_hwrite);
    end
  end

  assign ahb_hresp = 1'b0;

  // merge the written byte lanes
  logic [31:0] lane_mask;
  logic        write_low_byte;

  assign lane_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  assign write_low_byte = write_active & strobe[0];

  // ------------------------------------------------------------------
  // writable set
  // ------------------------------------------------------------------
  logic [31:0] setting [SETTINGS];

  for (genvar i = 0; i < SETTINGS; i++) begin : g_setting
    logic        setting_write;
    logic        setting_clk;
    logic [31:0] value;

    assign setting_write = write_active & (address == setting_address(i));

    rbd_clock_gate u_gate (
      .clk         (clk),
      .enable      (setting_write | reset),
      .test_enable (scan_en),
      .gated_clk   (setting_clk)
    );

    always_ff @(posedge setting_clk) begin
      if (reset)
        value <= setting_reset(i);
      else
        value <= ((ahb_hwdata & lane_mask) | (value & ~lane_mask)) & setting_mask(i);
    end

    assign setting[i] = value;
  end

  // pack the set for the crossing
  assign config_set[CFG_WIDTH +: 11] = setting[0][10:0];
  assign config_set[CFG_ROWS +: 11] = setting[0][26:16];
  assign config_set[CFG_PENALTY +: 8] = setting[1][7:0];
  assign config_set[CFG_SHIFT +: 32] = setting[2];
  assign config_set[CFG_SHIFT + 32 +: 32] = setting[3];
  assign config_set[CFG_POLARITY +: 4] = setting[4][3:0];
  assign config_set[CFG_DMIN +: 16] = setting[5][15:0];
  assign config_set[CFG_K1 +: 32] = setting[6];
  assign config_set[CFG_K2 +: 32] = setting[7];
  assign config_set[CFG_CX +: 16] = setting[8][15:0];
  assign config_set[CFG_LAMBDA +: 32] = setting[9];
  assign config_set[CFG_P0 +: 32] = setting[10];

  for (genvar n = 0; n < 4; n++) begin : g_pair_set
    assign config_set[CFG_A0 + 32 * n +: 32] = setting[11 + 3 * n];
    assign config_set[CFG_A1 + 32 * n +: 32] = setting[12 + 3 * n];
    assign config_set[CFG_A2 + 32 * n +: 32] = setting[13 + 3 * n];
  end

  // ------------------------------------------------------------------
  // commit
  // ------------------------------------------------------------------
  logic [10:0] width;
  logic [10:0] rows;
  logic        size_valid;
  logic        commit_write;
  logic        commit_free;

  assign width = setting[0][10:0];
  assign rows = setting[0][26:16];
  assign size_valid = (width[3:0] == 4'd0) & (width >= 11'd16) & (width <= 11'd1024)
                    & (rows >= 11'd16) & (rows <= 11'd1024);
  assign commit_write = write_low_byte & (address == ADDRESS_CTRL) & ahb_hwdata[0];

  // The holding set frees up in the cycle in which the core's copy is
  // acknowledged, so a commit in that cycle is accepted.
  assign commit_free = ~config_pending | config_taken;
  assign config_load = commit_write & size_valid & commit_free;

  // ------------------------------------------------------------------
  // result banks
  // ------------------------------------------------------------------
  logic [1:0]   arrived_pair;
  logic [3:0]   bank_arrive;
  logic [3:0]   info_read;
  logic [3:0]   bank_new;
  logic [3:0]   bank_overrun;
  logic [3:0]   bank_errors [4];
  logic [10:0]  bank_rows [4];
  logic [127:0] snapshot [4];
  logic         result_lost;
  logic         overrun_event;

  assign arrived_pair = result_data[RES_PAIR +: 2];
  assign result_lost = result_data[RES_LOST];

  for (genvar n = 0; n < 4; n++) begin : g_bank
    logic         bank_clk;
    logic         snapshot_clk;
    logic [3:0]   errors;
    logic [10:0]  rows_fitted;
    logic [127:0] fit;
    logic [127:0] fit_copy;

    assign bank_arrive[n] = result_arrived & (arrived_pair == 2'(n));
    assign info_read[n] = read_wait & (address == bank_address(n, 0));

    // store an arriving result
    rbd_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_arrive[n] | reset),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (reset) begin
        errors <= '0;
        rows_fitted <= '0;
        fit <= '0;
      end else begin
        errors <= result_data[RES_ERRORS +: 4];
        rows_fitted <= result_data[RES_ROWS +: 11];
        fit <= result_data[RES_Y0 + 31:RES_K1];
      end
    end

    assign bank_errors[n] = errors;
    assign bank_rows[n] = rows_fitted;

    // copy the bank on an INFO read
    rbd_clock_gate u_snapshot_gate (
      .clk         (clk),
      .enable      (info_read[n] | reset),
      .test_enable (scan_en),
      .gated_clk   (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
      if (reset)
        fit_copy <= '0;
      else
        fit_copy <= fit;
    end

    assign snapshot[n] = fit_copy;

    // An INFO read in the arrival cycle takes the old result, so that
    // result counts as read and sets no overrun.
    always_ff @(posedge clk) begin
      if (reset) begin
        bank_new[n] <= 1'b0;
        bank_overrun[n] <= 1'b0;
      end else if (bank_arrive[n]) begin
        bank_new[n] <= 1'b1;
        bank_overrun[n] <= (bank_new[n] & ~info_read[n]) | result_lost;
      end else if (info_read[n]) begin
        bank_new[n] <= 1'b0;
        bank_overrun[n] <= 1'b0;
      end
    end
  end

  assign overrun_event = |(bank_arrive & ((bank_new & ~info_read) | {4{result_lost}}));

  // count arrived results
  logic [31:0] map_count;
  logic        count_clk;

  rbd_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (result_arrived | reset),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset)
      map_count <= '0;
    else
      map_count <= map_count + 32'd1;
  end

  // ------------------------------------------------------------------
  // interrupt
  // ------------------------------------------------------------------
  logic [5:0] irq_event;
  logic [5:0] irq_clear;
  logic [5:0] irq_status;
  logic [5:0] irq_enable;
  logic       enable_write;
  logic       enable_clk;

  assign irq_event[0] = result_arrived;
  assign irq_event[1] = commit_write & ~commit_free;
  assign irq_event[2] = commit_write & ~size_valid;
  assign irq_event[3] = result_arrived & (result_data[RES_ERRORS +: 4] != 4'd0);
  assign irq_event[4] = overrun_event;
  assign irq_event[5] = config_taken;

  assign irq_clear = (write_low_byte & (address == ADDRESS_IRQ_STATUS)) ? ahb_hwdata[5:0] : 6'd0;

  // let a new event win over its clear
  always_ff @(posedge clk) begin
    if (reset)
      irq_status <= '0;
    else
      irq_status <= (irq_status & ~irq_clear) | irq_event;
  end

  assign enable_write = write_low_byte & (address == ADDRESS_IRQ_ENABLE);

  rbd_clock_gate u_enable_gate (
    .clk         (clk),
    .enable      (enable_write | reset),
    .test_enable (scan_en),
    .gated_clk   (enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (reset)
      irq_enable <= '0;
    else
      irq_enable <= ahb_hwdata[5:0];
  end

  always_ff @(posedge clk) begin
    if (reset)
      ahb_irq <= 1'b0;
    else
      ahb_irq <= |(irq_status & irq_enable);
  end

  // ------------------------------------------------------------------
  // read data
  // ------------------------------------------------------------------
  logic [31:0] read_value;
  logic        read_clk;

  // select the addressed register
  always_comb begin
    read_value = '0;
    case (address)
      ADDRESS_ID:         read_value = ID_VALUE;
      ADDRESS_STATUS:     read_value = {29'd0, core_holds_config, core_in_reset, config_pending};
      ADDRESS_IRQ_STATUS: read_value = {26'd0, irq_status};
      ADDRESS_IRQ_ENABLE: read_value = {26'd0, irq_enable};
      ADDRESS_MAP_COUNT:  read_value = map_count;
      default:            read_value = '0;
    endcase
    for (int i = 0; i < SETTINGS; i++) begin
      if (address == setting_address(i))
        read_value = setting[i];
    end
    for (int n = 0; n < 4; n++) begin
      if (address == bank_address(n, 0))
        read_value = {5'd0, bank_rows[n], 10'd0, bank_errors[n], bank_overrun[n], bank_new[n]};
      if (address == bank_address(n, 1))
        read_value = snapshot[n][127:96];
      if (address == bank_address(n, 2))
        read_value = snapshot[n][95:64];
      if (address == bank_address(n, 3))
        read_value = snapshot[n][63:32];
      if (address == bank_address(n, 4))
        read_value = snapshot[n][31:0];
    end
  end

  // register the read data at the end of the wait state
  rbd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_wait | reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset)
      ahb_hrdata <= '0;
    else
      ahb_hrdata <= read_value;
  end

endmodule
