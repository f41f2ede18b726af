// Decision store
module rbd_decision
  import rbd_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 scan_mode,

  // decision words of each beat
  input  logic                 decision_valid,
  input  logic [3:0]           decision_slot,
  input  logic [5:0]           decision_beat,
  input  logic [3*LANES-1:0]   decision_word,

  // row minimum pulse
  input  logic                 rowmin_valid,
  input  logic [3:0]           rowmin_slot,

  // traceback read port
  input  logic                 read_enable,
  input  logic [3:0]           read_slot,
  input  logic [29:0]          candidate_beats,
  input  logic [4:0]           read_choose,
  input  logic [LANES-1:0]     read_lane,
  input  logic                 walk_active,
  output logic [2:0]           read_macro_decision,
  output logic                 read_bypass_hit,
  output logic [2:0]           read_bypass_decision
);

  localparam int DELAY = 20;
  localparam int MACROS = 4;
  localparam int DEPTH = 4;
  localparam int WORD = 3 * LANES;

  // ------------------------------------------------------------------
  // delay line
  // ------------------------------------------------------------------

  logic [DELAY-1:0] line_valid;
  logic [DELAY-1:0] line_visible;
  logic [3:0]       line_slot [DELAY];
  logic [5:0]       line_beat [DELAY];
  logic [WORD-1:0]  line_word [DELAY];
  logic [DELAY-1:0] line_load;
  logic [DELAY-1:0] line_clock;

  assign line_load[0] = decision_valid;

  for (genvar i = 1; i < DELAY; i++) begin : g_line_load
    assign line_load[i] = line_valid[i-1];
  end

  // Advance the valid bits every cycle. A row minimum makes every word
  // already in the line visible to the traceback, and a word that enters
  // in the same cycle belongs to the next row, so it stays hidden.
  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= '0;
      line_visible <= '0;
    end else begin
      line_valid <= {line_valid[DELAY-2:0], decision_valid};
      line_visible <= {line_visible[DELAY-2:0] | {(DELAY-1){rowmin_valid}}, 1'b0};
    end
  end

  // Move each word only when a valid word enters the stage
  for (genvar i = 0; i < DELAY; i++) begin : g_line
    rbd_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (line_load[i] | reset),
      .test_enable (scan_en),
      .gated_clk   (line_clock[i])
    );

    logic [3:0]      stage_slot;
    logic [5:0]      stage_beat;
    logic [WORD-1:0] stage_word;

    if (i == 0) begin : g_head
      always_ff @(posedge line_clock[i]) begin
        stage_slot <= decision_slot;
        stage_beat <= decision_beat;
        stage_word <= decision_word;
      end
    end else begin : g_body
      always_ff @(posedge line_clock[i]) begin
        stage_slot <= line_slot[i-1];
        stage_beat <= line_beat[i-1];
        stage_word <= line_word[i-1];
      end
    end

    assign line_slot[i] = stage_slot;
    assign line_beat[i] = stage_beat;
    assign line_word[i] = stage_word;
  end

  // Decode the word that leaves the line
  logic             leave_valid;
  logic [1:0]       leave_macro;
  logic [7:0]       leave_address;
  logic [WORD-1:0]  leave_word;

  assign leave_valid = line_valid[DELAY-1];
  assign leave_macro = line_beat[DELAY-1][1:0];
  assign leave_address = {line_slot[DELAY-1], line_beat[DELAY-1][5:2]};
  assign leave_word = line_word[DELAY-1];

  // ------------------------------------------------------------------
  // read select and address
  // ------------------------------------------------------------------

  logic [5:0] candidate_beat   [5];
  logic [3:0] candidate_macro  [5];
  logic [4:0] candidate_high;
  logic [5:0] beat_low;
  logic [5:0] beat_high;
  logic [3:0] read_select;

  // Decode each candidate ahead of the late choice. The five candidate
  // columns span at most two beats, those of candidates 0 and 4.
  for (genvar e = 0; e < 5; e++) begin : g_candidate
    assign candidate_beat[e] = candidate_beats[6*e +: 6];
    assign candidate_high[e] = candidate_beat[e] != candidate_beat[0];
    for (genvar m = 0; m < 4; m++) begin : g_macro
      assign candidate_macro[e][m] = read_enable & (candidate_beat[e][1:0] == 2'(m));
    end
  end

  assign beat_low = candidate_beat[0];
  assign beat_high = candidate_beat[4];

  // Select the macro of the chosen candidate
  always_comb begin
    read_select = '0;
    for (int e = 0; e < 5; e++) begin
      read_select = read_select | (candidate_macro[e] & {4{read_choose[e]}});
    end
  end

  // ------------------------------------------------------------------
  // store queues and macros
  // ------------------------------------------------------------------

  logic [DEPTH-1:0] queue_valid   [MACROS];
  logic [1:0]       queue_head    [MACROS];
  logic [1:0]       queue_tail    [MACROS];
  logic [7:0]       queue_address [MACROS][DEPTH];
  logic [WORD-1:0]  queue_word    [MACROS][DEPTH];

  logic [MACROS-1:0] leave_hit;
  logic [MACROS-1:0] queue_empty;
  logic [MACROS-1:0] queue_push;
  logic [MACROS-1:0] queue_pop;
  logic [MACROS-1:0] store_request;
  logic [7:0]        store_address [MACROS];
  logic [WORD-1:0]   store_word    [MACROS];

  logic [MACROS-1:0] macro_ce;
  logic [MACROS-1:0] macro_we;
  logic [7:0]        macro_address [MACROS];
  logic [63:0]       macro_wdata   [MACROS];
  logic [63:0]       macro_rdata   [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic [DEPTH-1:0] entry_clock;

    // Route the leaving word, queued words first
    assign leave_hit[m] = leave_valid & (leave_macro == 2'(m));
    assign queue_empty[m] = ~|queue_valid[m];
    assign store_request[m] = ~queue_empty[m] | leave_hit[m];
    assign store_address[m] = queue_empty[m] ? leave_address : queue_address[m][queue_head[m]];
    assign store_word[m] = queue_empty[m] ? leave_word : queue_word[m][queue_head[m]];

    // Give traceback reads priority over stores
    assign queue_pop[m] = ~queue_empty[m] & ~read_select[m];
    assign queue_push[m] = leave_hit[m] & (~queue_empty[m] | read_select[m]);

    // Drive the macro pins. The candidates bound for one macro share one
    // beat, so the read address is known before the late choice.
    logic [7:0] read_address;

    assign read_address = {read_slot, (beat_low[1:0] == 2'(m)) ? beat_low[5:2] : beat_high[5:2]};

    assign macro_ce[m] = read_select[m] | store_request[m];
    assign macro_we[m] = ~read_select[m];
    assign macro_address[m] = read_select[m] ? read_address : store_address[m];
    assign macro_wdata[m] = {{(64-WORD){1'b0}}, store_word[m]};

    rbd_sram_256x64 u_sram (
      .clk       (clk),
      .scan_mode (scan_mode),
      .ce        (macro_ce[m]),
      .we        (macro_we[m]),
      .addr      (macro_address[m]),
      .wdata     (macro_wdata[m]),
      .rdata     (macro_rdata[m])
    );

    // Update the queue pointers
    always_ff @(posedge clk) begin
      if (reset) begin
        queue_valid[m] <= '0;
        queue_head[m] <= '0;
        queue_tail[m] <= '0;
      end else begin
        for (int i = 0; i < DEPTH; i++) begin
          if (queue_pop[m] && queue_head[m] == 2'(i)) begin
            queue_valid[m][i] <= 1'b0;
          end
          if (queue_push[m] && queue_tail[m] == 2'(i)) begin
            queue_valid[m][i] <= 1'b1;
          end
        end
        if (queue_pop[m]) begin
          queue_head[m] <= queue_head[m] + 2'd1;
        end
        if (queue_push[m]) begin
          queue_tail[m] <= queue_tail[m] + 2'd1;
        end
      end
    end

    // Load the tail entry with every word bound for this macro. The
    // enable leaves out the late traceback select, and the entry counts
    // only when the push advances the tail.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      rbd_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      ((leave_hit[m] & (queue_tail[m] == 2'(i))) | reset),
        .test_enable (scan_en),
        .gated_clk   (entry_clock[i])
      );

      logic [7:0]      entry_address;
      logic [WORD-1:0] entry_word;

      always_ff @(posedge entry_clock[i]) begin
        entry_address <= leave_address;
        entry_word <= leave_word;
      end

      assign queue_address[m][i] = entry_address;
      assign queue_word[m][i] = entry_word;
    end
  end

  // ------------------------------------------------------------------
  // traceback read
  // ------------------------------------------------------------------

  // Match both candidate beats against the pending words in the issue
  // cycle, so that the data cycle only selects a registered match.
  logic [DELAY-1:0]  line_low;
  logic [DELAY-1:0]  line_high;
  logic [DEPTH-1:0]  queue_low  [MACROS];
  logic [DEPTH-1:0]  queue_high [MACROS];

  for (genvar i = 0; i < DELAY; i++) begin : g_line_match
    logic slot_match;

    assign slot_match = line_valid[i] & line_visible[i] & (line_slot[i] == read_slot);
    assign line_low[i] = slot_match & (line_beat[i] == beat_low);
    assign line_high[i] = slot_match & (line_beat[i] == beat_high);
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_queue_match
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic slot_match;

      assign slot_match = queue_valid[m][i] & (queue_address[m][i][7:4] == read_slot);
      assign queue_low[m][i] = slot_match & ({queue_address[m][i][3:0], 2'(m)} == beat_low);
      assign queue_high[m][i] = slot_match & ({queue_address[m][i][3:0], 2'(m)} == beat_high);
    end
  end

  // Register the match of the chosen beat where the words will be in the
  // data cycle. A line word moves one stage, and the leaving word, which
  // the read keeps out of its macro, lands at the tail of its queue.
  logic              read_clock;
  logic              chose_high;
  logic [DELAY-1:0]  line_chosen;
  logic [DEPTH-1:0]  queue_chosen [MACROS];
  logic [3:0]        read_select_q;
  logic [DELAY-1:0]  line_match;
  logic [DEPTH-1:0]  queue_match  [MACROS];

  assign chose_high = read_enable & |(read_choose & candidate_high);
  assign line_chosen = (chose_high ? line_high : line_low) & {DELAY{read_enable}};

  for (genvar m = 0; m < MACROS; m++) begin : g_queue_chosen
    assign queue_chosen[m] = (chose_high ? queue_high[m] : queue_low[m]) & {DEPTH{read_enable}};
  end

  rbd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (walk_active | reset),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_select_q <= read_select;
    line_match <= {line_chosen[DELAY-2:0], 1'b0};
    for (int m = 0; m < MACROS; m++) begin
      for (int i = 0; i < DEPTH; i++) begin
        queue_match[m][i] <= queue_chosen[m][i] | (line_chosen[DELAY-1] & leave_hit[m] & (queue_tail[m] == 2'(i)));
      end
    end
  end

  // Select the macro word, then the lane
  logic [WORD-1:0]  macro_word;

  always_comb begin
    macro_word = '0;
    for (int m = 0; m < MACROS; m++) begin
      macro_word = macro_word | (macro_rdata[m][WORD-1:0] & {WORD{read_select_q[m]}});
    end
  end

  always_comb begin
    read_macro_decision = '0;
    for (int l = 0; l < LANES; l++) begin
      read_macro_decision = read_macro_decision | (macro_word[3*l +: 3] & {3{read_lane[l]}});
    end
  end

  // Select the pending word of the chosen beat. At most one visible word
  // can match, because two words of one address are 16 rows apart.
  logic [WORD-1:0]   bypass_word;

  always_comb begin
    bypass_word = '0;
    read_bypass_hit = |line_match;
    for (int i = 0; i < DELAY; i++) begin
      bypass_word = bypass_word | (line_word[i] & {WORD{line_match[i]}});
    end
    for (int m = 0; m < MACROS; m++) begin
      read_bypass_hit = read_bypass_hit | (|queue_match[m]);
      for (int i = 0; i < DEPTH; i++) begin
        bypass_word = bypass_word | (queue_word[m][i] & {WORD{queue_match[m][i]}});
      end
    end
  end

  always_comb begin
    read_bypass_decision = '0;
    for (int l = 0; l < LANES; l++) begin
      read_bypass_decision = read_bypass_decision | (bypass_word[3*l +: 3] & {3{read_lane[l]}});
    end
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

  logic [3:0]  received_slot;
  logic [3:0]  guard_slot;
  logic [4:0]  match_count;

  // Track the newest slot and the slot that the walk reads last
  always_ff @(posedge clk) begin
    if (decision_valid) begin
      received_slot <= decision_slot;
    end
    if (rowmin_valid) begin
      guard_slot <= rowmin_slot + 4'd1;
    end
  end

  always_comb begin
    match_count = '0;
    for (int i = 0; i < DELAY; i++) begin
      match_count = match_count + 5'(line_match[i]);
    end
    for (int m = 0; m < MACROS; m++) begin
      for (int i = 0; i < DEPTH; i++) begin
        match_count = match_count + 5'(queue_match[m][i]);
      end
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_check
    logic       queue_full;
    logic [3:0] store_slot;

    assign queue_full = &queue_valid[m];
    assign store_slot = store_address[m][7:4];

    // no store queue overflow
    assert property (@(posedge clk) disable iff (reset || !reset_done) !(queue_push[m] && !queue_pop[m] && queue_full));

    // no word of the next row is stored while a walk reads its slot
    assert property (@(posedge clk) disable iff (reset || !reset_done) !(walk_active && macro_ce[m] && macro_we[m] && store_slot == guard_slot));
  end

  // the next row's first word leaves the line only after the walk
  assert property (@(posedge clk) disable iff (reset || !reset_done) !(walk_active && leave_valid && !line_visible[DELAY-1]));

  // a row minimum follows its row's words and precedes the next row's
  assert property (@(posedge clk) disable iff (reset || !reset_done) !(rowmin_valid && received_slot != rowmin_slot));

  // no row minimum while reads are issued, so visibility holds per read
  assert property (@(posedge clk) disable iff (reset || !reset_done) !(rowmin_valid && read_enable));

  // at most one pending word matches a read
  assert property (@(posedge clk) disable iff (reset || !reset_done) !(walk_active && match_count > 5'd1));

endmodule
