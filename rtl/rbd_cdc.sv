// configuration and result crossings
module rbd_cdc
  import rbd_pkg::*;
(
  input  logic                fabric_clk,
  input  logic                fabric_reset,
  input  logic                core_clk,
  input  logic                core_reset,
  input  logic                scan_en,

  // fabric side
  input  logic                config_load,
  input  logic [CFG_BITS-1:0] config_set,
  output logic                config_pending,
  output logic                config_taken,
  output logic                core_in_reset,
  output logic                core_holds_config,
  output logic                result_arrived,
  output logic [RES_BITS-1:0] result_data,

  // core side
  output logic [CFG_BITS-1:0] core_config,
  output logic                core_config_valid,
  input  logic                result_valid,
  input  logic [RES_BITS-1:0] result
);

  // ------------------------------------------------------------------
  // reset status of each side
  // ------------------------------------------------------------------
  logic fabric_active;
  logic core_active;
  logic fabric_active_seen;
  logic core_active_seen;

  always_ff @(posedge fabric_clk) begin
    if (fabric_reset)
      fabric_active <= 1'b0;
    else
      fabric_active <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      core_active <= 1'b0;
    else
      core_active <= 1'b1;
  end

  rbd_sync u_fabric_active_sync (
    .clk      (core_clk),
    .reset    (core_reset),
    .data_in  (fabric_active),
    .data_out (fabric_active_seen)
  );

  rbd_sync u_core_active_sync (
    .clk      (fabric_clk),
    .reset    (fabric_reset),
    .data_in  (core_active),
    .data_out (core_active_seen)
  );

  assign core_in_reset = ~core_active_seen;

  // ------------------------------------------------------------------
  // configuration, fabric side
  // ------------------------------------------------------------------
  logic                config_request;
  logic                config_acknowledge;
  logic                config_acknowledge_seen;
  logic                config_request_seen;
  logic [CFG_BITS-1:0] config_hold;
  logic                hold_clk;

  // Load the holding set on an accepted commit only. The enable leaves the
  // reset out, so that the set holds through a fabric reset.
  rbd_clock_gate u_hold_gate (
    .clk         (fabric_clk),
    .enable      (config_load & ~fabric_reset),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    config_hold <= config_set;
  end

  rbd_sync u_config_acknowledge_sync (
    .clk      (fabric_clk),
    .reset    (fabric_reset),
    .data_in  (config_acknowledge),
    .data_out (config_acknowledge_seen)
  );

  assign config_taken = config_request & config_acknowledge_seen & core_active_seen;

  // A core reset withdraws the request but keeps the commit pending, so
  // the holding set is sent again once the core is out of reset.
  always_ff @(posedge fabric_clk) begin
    if (fabric_reset) begin
      config_pending <= 1'b0;
      config_request <= 1'b0;
    end else begin
      if (config_load)
        config_pending <= 1'b1;
      else if (config_taken)
        config_pending <= 1'b0;

      if (~core_active_seen)
        config_request <= 1'b0;
      else if (config_request & config_acknowledge_seen)
        config_request <= 1'b0;
      else if (config_pending & ~config_acknowledge_seen)
        config_request <= 1'b1;
    end
  end

  rbd_sync u_config_valid_sync (
    .clk      (fabric_clk),
    .reset    (fabric_reset),
    .data_in  (core_config_valid),
    .data_out (core_holds_config)
  );

  // ------------------------------------------------------------------
  // configuration, core side
  // ------------------------------------------------------------------
  logic config_copy;
  logic config_clk;

  rbd_sync u_config_request_sync (
    .clk      (core_clk),
    .reset    (core_reset),
    .data_in  (config_request),
    .data_out (config_request_seen)
  );

  assign config_copy = config_request_seen & ~config_acknowledge & fabric_active_seen & ~core_reset;

  // Copy the holding set on a rising request only. The enable leaves the
  // reset out, so that the crossed set never samples a moving holding set.
  rbd_clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (config_copy),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    core_config <= config_hold;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      config_acknowledge <= 1'b0;
      core_config_valid <= 1'b0;
    end else begin
      if (config_copy)
        core_config_valid <= 1'b1;

      if (~fabric_active_seen)
        config_acknowledge <= 1'b0;
      else
        config_acknowledge <= config_request_seen;
    end
  end

  // ------------------------------------------------------------------
  // results, core side
  // ------------------------------------------------------------------
  logic [1:0]          result_pair;
  logic [3:0]          result_arrive;
  logic [3:0]          kept_valid;
  logic [3:0]          kept_lost;
  logic [RES_PAIR-1:0] kept_payload [4];
  logic                result_request;
  logic                result_held;
  logic                result_acknowledge;
  logic                result_acknowledge_seen;
  logic                send_ready;
  logic                send_start;
  logic                send_resume;
  logic                send_newer;
  logic [1:0]          send_pair;
  logic [1:0]          select_pair;
  logic [RES_BITS-1:0] send_data;
  logic                send_clk;

  assign result_pair = result[RES_PAIR +: 2];

  rbd_sync u_result_acknowledge_sync (
    .clk      (core_clk),
    .reset    (core_reset),
    .data_in  (result_acknowledge),
    .data_out (result_acknowledge_seen)
  );

  // pick the lowest camera pair with a kept result
  always_comb begin
    select_pair = 2'd0;
    for (int n = 3; n >= 0; n--) begin
      if (kept_valid[n])
        select_pair = 2'(n);
    end
  end

  assign send_ready = fabric_active_seen & ~result_acknowledge_seen;
  assign send_start = ~result_request & ~result_held & send_ready & (|kept_valid) & ~core_reset;
  assign send_resume = result_held & send_ready;
  assign send_newer = kept_valid[send_pair] | result_arrive[send_pair];

  // keep the newest result of each camera pair
  for (genvar n = 0; n < 4; n++) begin : g_kept
    logic                kept_take;
    logic                kept_drop;
    logic                kept_clk;
    logic [RES_PAIR-1:0] payload;

    assign result_arrive[n] = result_valid & (result_pair == 2'(n));
    assign kept_take = send_start & (select_pair == 2'(n));
    assign kept_drop = send_resume & send_newer & (send_pair == 2'(n));

    rbd_clock_gate u_kept_gate (
      .clk         (core_clk),
      .enable      (result_arrive[n] | core_reset),
      .test_enable (scan_en),
      .gated_clk   (kept_clk)
    );

    always_ff @(posedge kept_clk) begin
      payload <= result[RES_PAIR-1:0];
    end

    assign kept_payload[n] = payload;

    // mark a result that replaced an unsent one
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        kept_valid[n] <= 1'b0;
        kept_lost[n] <= 1'b0;
      end else begin
        kept_valid[n] <= result_arrive[n] | (kept_valid[n] & ~kept_take);
        if (result_arrive[n])
          kept_lost[n] <= result[RES_LOST] | (kept_valid[n] & ~kept_take) | kept_drop;
        else if (kept_drop)
          kept_lost[n] <= 1'b1;
      end
    end
  end

  // Load the send register at the start of a transfer only. The enable
  // leaves the reset out, because the fabric may still capture it while the
  // core's reset status crosses.
  rbd_clock_gate u_send_gate (
    .clk         (core_clk),
    .enable      (send_start),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_data <= {kept_lost[select_pair], select_pair, kept_payload[select_pair]};
    send_pair <= select_pair;
  end

  // A fabric reset withdraws the request and holds the result. A newer
  // result of the same pair that arrived meanwhile replaces it. The
  // acknowledge wins over the fabric's reset status, because it is sent
  // only once the result has reached the pins.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      result_request <= 1'b0;
      result_held <= 1'b0;
    end else if (result_request) begin
      if (result_acknowledge_seen) begin
        result_request <= 1'b0;
      end else if (~fabric_active_seen) begin
        result_request <= 1'b0;
        result_held <= 1'b1;
      end
    end else if (send_resume) begin
      result_held <= 1'b0;
      result_request <= ~send_newer;
    end else if (send_start) begin
      result_request <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // results, fabric side
  // ------------------------------------------------------------------
  logic result_request_seen;
  logic result_capture;
  logic result_written;
  logic capture_clk;

  rbd_sync u_result_request_sync (
    .clk      (fabric_clk),
    .reset    (fabric_reset),
    .data_in  (result_request),
    .data_out (result_request_seen)
  );

  assign result_capture = result_request_seen & ~result_acknowledge & ~result_arrived & ~result_written
                        & core_active_seen & ~fabric_reset;

  // Capture the crossed result on the handshake only. The enable leaves the
  // reset out, so that the capture register never samples a moving send
  // register.
  rbd_clock_gate u_capture_gate (
    .clk         (fabric_clk),
    .enable      (result_capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    result_data <= send_data;
  end

  // Acknowledge one edge after the bank write, at the edge at which ahb_irq
  // and a read can first show the result. A fabric reset that takes effect
  // at that edge or earlier clears a result that no pin has shown, so the
  // core must keep it and send it again.
  always_ff @(posedge fabric_clk) begin
    if (fabric_reset) begin
      result_arrived <= 1'b0;
      result_written <= 1'b0;
      result_acknowledge <= 1'b0;
    end else begin
      result_arrived <= result_capture;
      result_written <= result_arrived;
      if (result_written)
        result_acknowledge <= 1'b1;
      else if (~result_request_seen)
        result_acknowledge <= 1'b0;
    end
  end

endmodule
