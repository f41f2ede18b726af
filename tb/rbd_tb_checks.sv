// interface rules under reset and wait states
module rbd_tb_checks #(
  parameter int RESET_LATENCY = 3,
  parameter int MAX_WAITS = 1
) (
  input logic core_clk,
  input logic fabric_clk,
  input logic core_rst_n,
  input logic disp_tready,
  input logic bnd_tvalid,
  input logic ahb_hreadyout
);

  int errors;
  int core_reset_edges;
  int low_run;

  initial begin
    errors = 0;
    core_reset_edges = 0;
    low_run = 0;
  end

  // count core edges since core reset was asserted
  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_reset_edges <= core_reset_edges + 1;
    else
      core_reset_edges <= 0;
  end

  // Check the stream ports from the third edge of a core reset on, since the synchronizer takes two edges and the
  // output registers one more.
  always @(negedge core_clk) begin
    if (!core_rst_n && core_reset_edges >= RESET_LATENCY) begin
      assert (!disp_tready) else begin
        $display("ERROR: disp_tready high %0d cycles into core reset", core_reset_edges);
        errors++;
      end
      assert (!bnd_tvalid) else begin
        $display("ERROR: bnd_tvalid high %0d cycles into core reset", core_reset_edges);
        errors++;
      end
    end
  end

  // wait states of the register slave
  always @(negedge fabric_clk) begin
    low_run = ahb_hreadyout ? 0 : low_run + 1;
    assert (low_run <= MAX_WAITS) else begin
      if (errors < 10)
        $display("ERROR: ahb_hreadyout low for more than %0d cycles", MAX_WAITS);
      errors++;
    end
  end

endmodule
