// Stream harness for the trace and latency checks

module stream_harness #(
  parameter int LANES = 12,
  parameter bit PROBE_LATENCY = 1'b0
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_WORDS = 32768;
  localparam int MAX_SEGMENTS = 64;
  localparam int SEGMENT_WORDS = 512;
  localparam int TAIL_CYCLES = 64;
  localparam int FLOOR_BYTES = 32;
  localparam int CEILING_BYTES = 2560;
  localparam logic [11:0] BUDGET_OFFSET = 12'h008;
  localparam logic [11:0] STATUS_OFFSET = 12'h00C;
  localparam logic [15:0] LFSR_SEED = 16'hACE1;

  // Clocks and resets
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  int unsigned cycle = 0;
  int unsigned cycle_limit = 400000;

  // Ports
  logic [127:0] in_data = 128'h0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [63:0]  out_data;
  logic         out_valid;
  logic         out_last;
  logic         out_ready = 1'b0;
  logic [11:0]  axi_awaddr = 12'h0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [31:0]  axi_wdata = 32'h0;
  logic [3:0]   axi_wstrb = 4'h0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready = 1'b1;
  logic [11:0]  axi_araddr = 12'h0;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready = 1'b1;
  logic [7:0]   scan_out;

  spiht_enc #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .aclk        (aclk),
    .rst_n       (rst_n),
    .aresetn     (aresetn),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_last    (out_last),
    .out_ready   (out_ready),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .scan_en     (1'b0),
    .scan_in     (8'h0),
    .scan_out    (scan_out)
  );

  // Case data and progress
  string        case_stem = "";
  bit           trace = 1'b0;
  int           ready_percent = 100;
  logic [131:0] input_words [MAX_WORDS];
  logic [15:0]  budgets [MAX_SEGMENTS];
  int           input_count = 0;
  int           segment_count = 0;
  int           input_index = 0;
  bit           source_enable = 1'b0;
  int           words_out = 0;
  int           segments_out = 0;
  int           in_ready_low = 0;
  int           ready_threshold = 256;
  logic [15:0]  lfsr = LFSR_SEED;
  int           errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("HARNESS FAIL cycle %0d: %s", cycle, message);
  endtask

  // Generate both clocks, aclk rising with every other clk edge
  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      aclk = ~aclk;
      #0.5;
      clk = 1'b0;
    end
  end

  // Sample the ports at each edge, drive a quarter period later
  always @(posedge clk) begin
    if (trace) begin
      $display("T %0d %b %b %b %h %b %b %b %h %b %b %h %h %h", cycle, in_ready, out_valid, out_last, out_data,
               axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp,
               axi_rdata, scan_out);
    end

    if (in_valid && in_ready) begin
      input_index++;
    end
    if (in_valid && !in_ready) begin
      in_ready_low++;
    end
    if (out_valid && out_ready) begin
      words_out++;
      if (out_last) begin
        segments_out++;
      end
    end

    cycle++;
    if (cycle >= cycle_limit) begin
      $display("HARNESS FAIL watchdog: %0d cycles, input word %0d of %0d, %0d of %0d segments out",
               cycle, input_index, input_count, segments_out, segment_count);
      $finish;
    end

    #0.25;

    // Advance the out_ready LFSR every cycle, so both builds see one pattern
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    out_ready = int'(lfsr[7:0]) < ready_threshold;

    if (source_enable && input_index < input_count) begin
      in_valid = 1'b1;
      in_data = input_words[input_index][127:0];
    end else begin
      in_valid = 1'b0;
      in_data = 128'h0;
    end
  end

  // AXI4-Lite master
  task automatic axi_write(input logic [11:0] address, input logic [31:0] value, output logic [1:0] response);
    bit address_done;
    bit data_done;

    @(posedge aclk);
    #0.25;
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = value;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      @(posedge aclk);
      address_done = address_done || axi_awready;
      data_done = data_done || axi_wready;
      #0.25;
      axi_awvalid = !address_done;
      axi_wvalid = !data_done;
    end
    do begin
      @(posedge aclk);
    end while (!axi_bvalid);
    response = axi_bresp;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response);
    @(posedge aclk);
    #0.25;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do begin
      @(posedge aclk);
    end while (!axi_arready);
    #0.25;
    axi_arvalid = 1'b0;
    do begin
      @(posedge aclk);
    end while (!axi_rvalid);
    value = axi_rdata;
    response = axi_rresp;
  endtask

  // Count the entries that $readmemh replaced
  task automatic load_case();
    for (int index = 0; index < MAX_WORDS; index++) begin
      input_words[index] = {4'h8, 128'h0};
    end
    $readmemh({case_stem, ".in.hex"}, input_words);
    while (input_count < MAX_WORDS && input_words[input_count][131:128] == 4'h0) begin
      input_count++;
    end

    for (int index = 0; index < MAX_SEGMENTS; index++) begin
      budgets[index] = 16'h8000;
    end
    $readmemh({case_stem, ".budget.hex"}, budgets);

    segment_count = input_count / SEGMENT_WORDS;
    if (input_count == 0 || input_count % SEGMENT_WORDS != 0 || budgets[0][15:12] != 4'h0) begin
      fail($sformatf("case %s: %0d input words, first budget %h", case_stem, input_count, budgets[0]));
    end
    $display("case %s: %0d words, %0d segments, out_ready %0d%%", case_stem, input_count, segment_count, ready_percent);
  endtask

  function automatic logic [31:0] clamp(input logic [15:0] value);
    if (value[11:0] < 12'(FLOOR_BYTES)) begin
      return 32'(FLOOR_BYTES);
    end
    if (value[11:0] > 12'(CEILING_BYTES)) begin
      return 32'(CEILING_BYTES);
    end
    return {20'h0, value[11:0]};
  endfunction

  // Main sequence
  initial begin
    logic [31:0] value;
    logic [1:0]  response;

    if (!$value$plusargs("case=%s", case_stem)) begin
      fail("no +case=<stem> given");
      $finish;
    end
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("cycles=%d", cycle_limit));
    trace = $test$plusargs("trace");
    ready_threshold = (ready_percent * 256 + 50) / 100;
    load_case();
    if (trace) begin
      $display("T cycle in_ready out_valid out_last out_data axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rresp axi_rdata scan_out");
    end

    // Hold each reset for 8 cycles of its own clock
    fork
      begin
        repeat (8) begin
          @(posedge clk);
        end
        #0.25;
        rst_n = 1'b1;
      end
      begin
        repeat (8) begin
          @(posedge aclk);
        end
        #0.25;
        aresetn = 1'b1;
      end
    join

    // Set the first segment's budget and read it back
    axi_write(BUDGET_OFFSET, {16'h0, budgets[0]}, response);
    axi_read(BUDGET_OFFSET, value, response);
    if (value !== clamp(budgets[0]) || response !== 2'b00) begin
      fail($sformatf("BUDGET reads 0x%08h, response %b", value, response));
    end

    @(posedge clk);
    #0.25;
    source_enable = 1'b1;
    $display("input starts at cycle %0d", cycle);

    while (!(input_index == input_count && segments_out == segment_count)) begin
      @(posedge clk);
    end
    repeat (TAIL_CYCLES) begin
      @(posedge clk);
    end

    // Segments received and sent
    axi_read(STATUS_OFFSET, value, response);
    if (value !== {16'(segment_count), 16'(segment_count)} || response !== 2'b00) begin
      fail($sformatf("STATUS reads 0x%08h, response %b", value, response));
    end

    $display("HARNESS DONE cycles %0d words_in %0d words_out %0d segments_out %0d in_ready_low %0d errors %0d",
             cycle, input_index, words_out, segments_out, in_ready_low, errors);
    $finish;
  end

  // Coefficient-to-packer latency. A slot is read out of the word buffer in a
  // cycle with the sequencer's advance high, and its group enters a lane's
  // packer in a cycle with the packer's group_valid input high.
  if (PROBE_LATENCY) begin : gen_probe
    logic [LANES-1:0] group_valid;
    logic [LANES-1:0] group_last;

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_tap
      assign group_valid[lane] = dut.gen_lane[lane].u_plane_lane.gen_restructured.packer.group_valid;
      assign group_last[lane] = dut.gen_lane[lane].u_plane_lane.gen_restructured.packer.group_last;
    end

    int unsigned issue_cycle [$];
    int          issue_segment [$];
    int          issue_unit [$];
    int          issue_slot [$];
    bit          issue_last [$];
    int unsigned edge_count = 0;
    int          segment = -1;
    int          stall_cycles = 0;
    int          held_cycles = 0;
    int          full_cycles = 0;
    int          taken [LANES];
    int          shortest [LANES];
    int          longest [LANES];
    int          longest_index [LANES];
    int          slot_longest [8];

    initial begin
      for (int lane = 0; lane < LANES; lane++) begin
        taken[lane] = 0;
        shortest[lane] = 1 << 30;
        longest[lane] = 0;
        longest_index[lane] = 0;
      end
      for (int slot = 0; slot < 8; slot++) begin
        slot_longest[slot] = 0;
      end
    end

    // Tag each slot as it is read for issue, then match each lane's groups
    // to the slots in order. One block and its own edge count keep the two
    // ends free of races with the stimulus.
    always @(posedge clk) begin
      edge_count++;
      if (dut.stall) begin
        stall_cycles++;
      end
      if (|dut.lane_full && !dut.core_reset) begin
        full_cycles++;
      end
      if (dut.stall && !dut.core_reset && (!dut.u_tree_sequencer.at_start || dut.u_tree_sequencer.start_ok)) begin
        held_cycles++;
      end

      if (dut.u_tree_sequencer.advance && !dut.core_reset) begin
        if (dut.u_tree_sequencer.at_start) begin
          segment++;
        end
        issue_cycle.push_back(edge_count);
        issue_segment.push_back(segment);
        issue_unit.push_back(int'(dut.u_tree_sequencer.unit));
        issue_slot.push_back(int'(dut.u_tree_sequencer.slot));
        issue_last.push_back(dut.u_tree_sequencer.last_unit && dut.u_tree_sequencer.last_slot);
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (group_valid[lane]) begin
          int index;
          int count;

          index = taken[lane];
          taken[lane]++;
          if (index >= issue_cycle.size()) begin
            fail($sformatf("lane %0d: group %0d enters the packer with no slot issued for it", lane, index));
          end else begin
            count = int'(edge_count - issue_cycle[index]) + 1;
            if (group_last[lane] != issue_last[index]) begin
              fail($sformatf("lane %0d: group %0d has last %b, its slot was issued with last %b", lane, index,
                             group_last[lane], issue_last[index]));
            end
            if (count < shortest[lane]) begin
              shortest[lane] = count;
            end
            if (count > longest[lane]) begin
              longest[lane] = count;
              longest_index[lane] = index;
            end
            if (count > slot_longest[issue_slot[index]]) begin
              slot_longest[issue_slot[index]] = count;
            end
          end
        end
      end
    end

    // Report at the end of the run
    final begin
      $display("LATENCY slots %0d stall_cycles %0d held_cycles %0d full_cycles %0d", issue_cycle.size(), stall_cycles,
               held_cycles, full_cycles);
      for (int lane = 0; lane < LANES; lane++) begin
        int index;

        index = longest_index[lane];
        if (taken[lane] != issue_cycle.size()) begin
          fail($sformatf("lane %0d: %0d groups entered the packer for %0d slots", lane, taken[lane], issue_cycle.size()));
        end
        if (taken[lane] > 0) begin
          $display("LATENCY lane %0d groups %0d min %0d max %0d at segment %0d unit %0d slot %0d",
                   lane, taken[lane], shortest[lane], longest[lane],
                   issue_segment[index], issue_unit[index], issue_slot[index]);
        end
      end
      for (int slot = 0; slot < 8; slot++) begin
        $display("LATENCY slot %0d max %0d", slot, slot_longest[slot]);
      end
    end
  end

endmodule
