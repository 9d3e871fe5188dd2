// Tree sequencer against a mutant copy

module tree_sequencer_miter (
  input logic         next_reset,
  input logic         next_scan_en,
  input logic         next_stall,
  input logic         next_segment_ready,
  input logic         next_segment_pair,
  input logic [3:0]   next_segment_top,
  input logic         next_record_free,
  input logic [119:0] next_mx_read_data,
  input logic [511:0] stored_words
);

  // A clock that toggles in every solver step
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Inputs change at the falling edge, as from registers on the same clock
  logic         reset;
  logic         scan_en;
  logic         segment_ready;
  logic         segment_pair;
  logic [3:0]   segment_top;
  logic         record_free;
  logic [119:0] mx_read_data;

  always @(negedge clk) begin
    reset <= next_reset;
    scan_en <= next_scan_en;
    segment_ready <= next_segment_ready;
    segment_pair <= next_segment_pair;
    segment_top <= next_segment_top;
    record_free <= next_record_free;
    mx_read_data <= next_mx_read_data;
  end

  // Stall flop of the ECO top, input tied low and no reset
  logic stall;

`ifdef FREE_STALL
  always @(negedge clk) begin
    stall <= next_stall;
  end
`else
  always @(posedge clk) begin
    stall <= 1'b0;
  end
`endif

  // Hold the mutant's test enable low to see scan_en reach the words
  logic scan_en_mutant;

`ifdef ONE_SCAN
  assign scan_en_mutant = 1'b0;
`else
  assign scan_en_mutant = scan_en;
`endif

  logic [1:0]   busy_original;
  logic [1:0]   busy_mutant;
  logic         take_original;
  logic         take_mutant;
  logic [3:0]   record_top_original;
  logic [3:0]   record_top_mutant;
  logic [3:0]   bank_read_original;
  logic [3:0]   bank_read_mutant;
  logic [31:0]  bank_addr_original;
  logic [31:0]  bank_addr_mutant;
  logic         mx_read_original;
  logic         mx_read_mutant;
  logic         mx_pair_original;
  logic         mx_pair_mutant;
  logic [4:0]   mx_addr_original;
  logic [4:0]   mx_addr_mutant;
  logic         valid_original;
  logic         valid_mutant;
  logic [2:0]   slot_original;
  logic [2:0]   slot_mutant;
  logic         first_original;
  logic         first_mutant;
  logic         last_original;
  logic         last_mutant;
  logic [3:0]   top_original;
  logic [3:0]   top_mutant;
  logic [127:0] coef_original;
  logic [127:0] coef_mutant;
  logic [29:0]  lor_original;
  logic [29:0]  lor_mutant;

  // Coefficient banks, driven by the original's read enables
  // Bank read data changes only in the cycle after a read of its bank, as in fakeram_256x128.
  logic [511:0] bank_read_data;

  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_read_original[bank]) begin
        bank_read_data[128*bank +: 128] <= stored_words[128*bank +: 128];
      end
    end
  end

  tree_sequencer original (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .segment_ready  (segment_ready),
    .segment_pair   (segment_pair),
    .segment_top    (segment_top),
    .pair_busy      (busy_original),
    .stall          (stall),
    .record_free    (record_free),
    .record_take    (take_original),
    .record_top     (record_top_original),
    .bank_read      (bank_read_original),
    .bank_read_addr (bank_addr_original),
    .bank_read_data (bank_read_data),
    .mx_read        (mx_read_original),
    .mx_read_pair   (mx_pair_original),
    .mx_read_addr   (mx_addr_original),
    .mx_read_data   (mx_read_data),
    .issue_valid    (valid_original),
    .issue_slot     (slot_original),
    .issue_first    (first_original),
    .issue_last     (last_original),
    .issue_top      (top_original),
    .issue_coef     (coef_original),
    .issue_lor      (lor_original)
  );

  tree_sequencer_mutant mutant (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en_mutant),
    .segment_ready  (segment_ready),
    .segment_pair   (segment_pair),
    .segment_top    (segment_top),
    .pair_busy      (busy_mutant),
    .stall          (stall),
    .record_free    (record_free),
    .record_take    (take_mutant),
    .record_top     (record_top_mutant),
    .bank_read      (bank_read_mutant),
    .bank_read_addr (bank_addr_mutant),
    .bank_read_data (bank_read_data),
    .mx_read        (mx_read_mutant),
    .mx_read_pair   (mx_pair_mutant),
    .mx_read_addr   (mx_addr_mutant),
    .mx_read_data   (mx_read_data),
    .issue_valid    (valid_mutant),
    .issue_slot     (slot_mutant),
    .issue_first    (first_mutant),
    .issue_last     (last_mutant),
    .issue_top      (top_mutant),
    .issue_coef     (coef_mutant),
    .issue_lor      (lor_mutant)
  );

  // Original's read tags and step, connected by the proof script
  logic       return_valid_seen;
  logic       return_level1_seen;
  logic [2:0] return_index_seen;
  logic       maxima_valid_seen;
  logic [1:0] maxima_step_seen;
  logic       advance_seen;
  logic       odd_unit_seen;
  logic [7:0] slot_hot_seen;

  // Kept words and entries of both copies, connected by the proof script
  logic [4:0][127:0] even_original;
  logic [4:0][127:0] odd_original;
  logic [4:0][127:0] even_mutant;
  logic [4:0][127:0] odd_mutant;
  logic [5:0][63:0]  half_even_original;
  logic [5:0][63:0]  half_odd_original;
  logic [5:0][63:0]  half_even_mutant;
  logic [5:0][63:0]  half_odd_mutant;
  logic [2:0][119:0] maxima_original;
  logic [2:0][119:0] maxima_mutant;

  // Control registers of both copies, connected by the proof script
  logic [80:0]     control_original;
  logic [80:0]     control_mutant;
  logic [1:0][3:0] plane_original;
  logic [1:0][3:0] plane_mutant;
  logic            control_equal;

  assign control_equal = (control_original == control_mutant) && (plane_original == plane_mutant);

  // Compare from the first reset on
  // With FREE_START and without RESET_START the comparison starts at once,
  // from whatever state each copy holds.
  logic settled;

`ifdef RESET_START
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  assign settled = reset_seen;
`else
  assign settled = 1'b1;
`endif

  // Start with every word marked when the copies start apart
`ifdef FREE_START
  localparam logic START_MARK = 1'b1;
`else
  localparam logic START_MARK = 1'b0;
`endif

  // Mark the words that the mutant wrote alone
  // The mutant writes the word that return_index names whenever return_level1
  // is low, with or without a read. Both copies write it together after a
  // read and under scan_en, which clears the mark. Before the first reset the
  // copies write from their own tags, so every word stays marked.
  logic [4:0] word_marked = {5{START_MARK}};

  always @(posedge clk) begin
    for (int step = 0; step < 5; step++) begin
      if (!settled) begin
        word_marked[step] <= 1'b1;
      end else if (scan_en) begin
        word_marked[step] <= 1'b0;
      end else if (!return_level1_seen && return_index_seen == step) begin
        word_marked[step] <= !return_valid_seen;
      end
    end
  end

  // Mark the halves and maxima entries not written since the first reset
  // After a reset both copies write them together, because return_level1
  // implies return_valid.
  logic [5:0] half_marked = {6{START_MARK}};
  logic [2:0] maxima_marked = {3{START_MARK}};

  always @(posedge clk) begin
    for (int entry = 0; entry < 6; entry++) begin
      if (!settled) begin
        half_marked[entry] <= 1'b1;
      end else if (scan_en || (return_valid_seen && return_level1_seen && return_index_seen == entry + 2)) begin
        half_marked[entry] <= 1'b0;
      end
    end
    for (int orientation = 0; orientation < 3; orientation++) begin
      if (!settled) begin
        maxima_marked[orientation] <= 1'b1;
      end else if (scan_en || (maxima_valid_seen && maxima_step_seen == orientation)) begin
        maxima_marked[orientation] <= 1'b0;
      end
    end
  end

  // Words and entries used by the slot that issues next
  // Slot 0 takes its root coefficients from words 0 to 2 and slot 1 its
  // level-2 coefficients from words 3 and 4. An odd unit takes slots 2 to 7
  // from the halves. The L ORs of slots 0, 2 and 3 come from maxima entry 0,
  // of slots 1, 4 and 5 from entry 1, and of slots 1, 6 and 7 from entry 2.
  logic words_clean;

  assign words_clean = !(advance_seen && slot_hot_seen[0] && (word_marked[2:0] != 3'd0 || maxima_marked[0]))
    && !(advance_seen && slot_hot_seen[1] && (word_marked[4:3] != 2'd0 || maxima_marked[2:1] != 2'd0))
    && !(advance_seen && odd_unit_seen && (slot_hot_seen[7:2] & half_marked) != 6'd0)
    && !(advance_seen && slot_hot_seen[3:2] != 2'd0 && maxima_marked[0])
    && !(advance_seen && slot_hot_seen[5:4] != 2'd0 && maxima_marked[1])
    && !(advance_seen && slot_hot_seen[7:6] != 2'd0 && maxima_marked[2]);

  // Unmarked words and entries agree
  logic words_equal;

  always @* begin
    words_equal = 1'b1;
    for (int step = 0; step < 5; step++) begin
      if (!word_marked[step]) begin
        words_equal &= (even_original[step] == even_mutant[step]) && (odd_original[step] == odd_mutant[step]);
      end
    end
    for (int entry = 0; entry < 6; entry++) begin
      if (!half_marked[entry]) begin
        words_equal &= (half_even_original[entry] == half_even_mutant[entry]) && (half_odd_original[entry] == half_odd_mutant[entry]);
      end
    end
    for (int orientation = 0; orientation < 3; orientation++) begin
      if (!maxima_marked[orientation]) begin
        words_equal &= maxima_original[orientation] == maxima_mutant[orientation];
      end
    end
  end

  // Take the control lemma as proven by the control task
`ifdef CONTROL_LEMMA
  always @* begin
    if (settled) begin
      assume (control_equal);
    end
  end
`endif

`ifdef SCHEDULE
  always @* begin
    if (settled) begin
      assert (words_clean);
    end
  end
`elsif CONTROL
  always @* begin
    for (int position = 0; position < 81; position++) begin
      if (settled) begin
        assert (control_original[position] == control_mutant[position]);
      end
    end
    for (int position = 0; position < 8; position++) begin
      if (settled) begin
        assert (plane_original[position / 4][position % 4] == plane_mutant[position / 4][position % 4]);
      end
    end
  end
`elsif WORDS
  always @* begin
    for (int step = 0; step < 5; step++) begin
      if (settled && !word_marked[step]) begin
        assert (even_original[step] == even_mutant[step]);
        assert (odd_original[step] == odd_mutant[step]);
      end
    end
    for (int entry = 0; entry < 6; entry++) begin
      if (settled && !half_marked[entry]) begin
        assert (half_even_original[entry] == half_even_mutant[entry]);
        assert (half_odd_original[entry] == half_odd_mutant[entry]);
      end
    end
    for (int orientation = 0; orientation < 3; orientation++) begin
      if (settled && !maxima_marked[orientation]) begin
        assert (maxima_original[orientation] == maxima_mutant[orientation]);
      end
    end
  end
`else
  // Take both lemmas as proven by the schedule and words tasks
  always @* begin
    if (settled) begin
      assume (words_clean);
      assume (words_equal);
    end
  end

  // Compare issue_coef only where issue_valid qualifies it
  // The sequencer also loads issue_coef while it waits at a segment start with
  // its words partly loaded. plane_compare passes it on beside bc_valid, and
  // every plane_lane samples it only through a clock gate enabled by bc_valid
  // or scan_en.
  logic coef_checked;

`ifdef IDLE_DATA
  assign coef_checked = 1'b1;
`else
  assign coef_checked = valid_original;
`endif

  // Compare issue_lor only with issue_valid as well when the copies start apart
  // Neither copy resets issue_lor or the maxima, and plane_lane samples the L
  // ORs through the same gate as the coefficients.
  logic lor_checked;

`ifdef FREE_START
`ifdef IDLE_LOR
  assign lor_checked = 1'b1;
`else
  assign lor_checked = valid_original;
`endif
`else
  assign lor_checked = 1'b1;
`endif

  always @* begin
    if (settled) begin
      assert (busy_original == busy_mutant);
      assert (take_original == take_mutant);
      assert (record_top_original == record_top_mutant);
      assert (bank_read_original == bank_read_mutant);
      assert (bank_addr_original == bank_addr_mutant);
      assert (mx_read_original == mx_read_mutant);
      assert (mx_pair_original == mx_pair_mutant);
      assert (mx_addr_original == mx_addr_mutant);
      assert (valid_original == valid_mutant);
      assert (slot_original == slot_mutant);
      assert (first_original == first_mutant);
      assert (last_original == last_mutant);
      assert (top_original == top_mutant);
    end

    // Assert bit by bit, which proves faster than whole words
    for (int position = 0; position < 128; position++) begin
      if (settled && coef_checked) begin
        assert (coef_original[position] == coef_mutant[position]);
      end
    end
    for (int position = 0; position < 30; position++) begin
      if (settled && lor_checked) begin
        assert (lor_original[position] == lor_mutant[position]);
      end
    end
  end

  // Claim that slot 1 never issues, to see the lemmas leave issuing open
`ifdef NO_ISSUE
  always @* begin
    if (settled) begin
      assert (!(valid_original && slot_original == 3'd1));
    end
  end
`endif
`endif

endmodule
