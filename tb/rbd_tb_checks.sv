// interface rules under reset and wait states
module rbd_tb_checks #(
  parameter int RESET_ASSERT = 2,
  parameter int RESET_START = 3,
  parameter int RESET_END = 5,
  parameter int CROSSING_CYCLES = 6,
  parameter int COMMIT_RECENT = 64,
  parameter int MAX_WAITS = 1
) (
  input logic        core_clk,
  input logic        fabric_clk,
  input logic        core_rst_n,
  input logic        fabric_rst_n,
  input logic        scan_mode,
  input logic        disp_tready,
  input logic        disp_tvalid,
  input logic        bnd_tvalid,
  input logic        ahb_hreadyout,
  input logic        ahb_irq,
  input int          commits
);

  int errors;
  int low_run;

  // edges since each reset pin fell and rose
  int  core_fall_edges;
  int  core_rise_edges;
  bit  core_reset_seen;
  int  fabric_fall_edges;
  int  fabric_rise_edges;
  bit  fabric_reset_seen;

  // what may happen after a core reset
  int  commits_at_fall;
  int  commit_age;
  int  last_commits;
  bit  config_may_cross;
  bit  map_started;

  initial begin
    errors = 0;
    low_run = 0;
    core_fall_edges = 0;
    core_rise_edges = 0;
    core_reset_seen = 1'b0;
    fabric_fall_edges = 0;
    fabric_rise_edges = 0;
    fabric_reset_seen = 1'b0;
    commits_at_fall = 0;
    commit_age = 1 << 20;
    last_commits = 0;
    config_may_cross = 1'b1;
    map_started = 1'b1;
  end

  task automatic report(input string message);
    if (errors < 10)
      $display("ERROR: %s", message);
    errors++;
  endtask

  // restart the edge counts when a reset pin falls
  always @(negedge core_rst_n) begin
    core_fall_edges = 0;
    core_rise_edges = 0;
  end

  always @(negedge fabric_rst_n) begin
    fabric_fall_edges = 0;
    fabric_rise_edges = 0;
  end

  // count core edges around a core reset
  always @(posedge core_clk) begin
    if (commits != last_commits)
      commit_age = 0;
    else if (commit_age < (1 << 20))
      commit_age++;
    last_commits = commits;
    if (!core_rst_n) begin
      if (core_fall_edges == 0) begin

        // A commit made shortly before the reset may still be pending, and one made later crosses after it.
        commits_at_fall = commits;
        config_may_cross = commit_age < COMMIT_RECENT;
      end
      core_reset_seen = 1'b1;
      core_fall_edges++;
      core_rise_edges = 0;
      map_started = 1'b0;
    end else if (core_reset_seen && core_rise_edges < (1 << 20)) begin
      core_rise_edges++;
    end
    if (commits != commits_at_fall)
      config_may_cross = 1'b1;
  end

  // count fabric edges around a fabric reset
  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_reset_seen = 1'b1;
      fabric_fall_edges++;
      fabric_rise_edges = 0;
    end else if (fabric_reset_seen && fabric_rise_edges < (1 << 20)) begin
      fabric_rise_edges++;
    end
  end

  // The bench moves a reset pin well away from the clock edges, so the synchronizer asserts the reset at the
  // second edge after the pin falls and releases it at the fourth after it rises. disp_tready and bnd_tvalid are
  // low from the second edge, and the registers take the reset from the third edge to the fifth. The input then
  // stays closed until a commit has crossed, at least CROSSING_CYCLES later, and no boundary beat comes out before
  // a new map has entered.
  always @(negedge core_clk) begin
    if (core_reset_seen && !scan_mode) begin
      bit in_reset;
      bit closed;
      in_reset = core_fall_edges >= RESET_ASSERT && (!core_rst_n || core_rise_edges < RESET_END);
      closed = in_reset || (core_rst_n && core_fall_edges >= RESET_START
                            && (!config_may_cross || core_rise_edges < RESET_END + CROSSING_CYCLES));
      if (closed && disp_tready && disp_tvalid)
        report($sformatf("beat taken %0d edges after core_rst_n fell, %0d after it rose, with no configuration (commit %0s)",
                         core_fall_edges, core_rise_edges, config_may_cross ? "made" : "not made"));
      else if (closed && disp_tready)
        report($sformatf("disp_tready high %0d edges after core_rst_n fell, %0d after it rose, with no configuration (commit %0s)",
                         core_fall_edges, core_rise_edges, config_may_cross ? "made" : "not made"));
      if (core_fall_edges >= RESET_ASSERT && (in_reset || !map_started) && bnd_tvalid)
        report($sformatf("bnd_tvalid high %0d edges after core_rst_n fell, %0d after it rose, before a new map entered",
                         core_fall_edges, core_rise_edges));
      if (core_rst_n && disp_tvalid && disp_tready)
        map_started = 1'b1;
    end
  end

  // The fabric reset holds ahb_hreadyout and ahb_irq low from its first reset edge until the fifth edge after the
  // pin rises. Outside it, and once a reset has acted, a read has exactly one wait state.
  always @(negedge fabric_clk) begin
    bit in_reset;
    in_reset = !scan_mode && fabric_reset_seen && fabric_fall_edges >= RESET_START
               && (!fabric_rst_n || fabric_rise_edges < RESET_END);
    if (!fabric_reset_seen) begin
      low_run = 0;
    end else if (in_reset) begin
      if (ahb_hreadyout !== 1'b0)
        report($sformatf("ahb_hreadyout high %0d edges after fabric_rst_n fell, %0d after it rose", fabric_fall_edges,
                         fabric_rise_edges));
      if (ahb_irq !== 1'b0)
        report($sformatf("ahb_irq high %0d edges after fabric_rst_n fell, %0d after it rose", fabric_fall_edges,
                         fabric_rise_edges));
      low_run = 0;
    end else if (scan_mode || !fabric_rst_n || (fabric_reset_seen && fabric_rise_edges < RESET_END)) begin
      low_run = 0;
    end else begin
      low_run = ahb_hreadyout ? 0 : low_run + 1;
      if (low_run > MAX_WAITS)
        report($sformatf("ahb_hreadyout low for %0d cycles, more than %0d wait states", low_run, MAX_WAITS));
    end
  end

endmodule
