// spiht_enc top-level testbench

// Delays follow +period_ns, so Verilator cannot prove them non-zero
/* verilator lint_off ZERODLY */

module spiht_enc_tb;

  localparam int MAX_WORDS = 32768;
  localparam int MAX_SEGMENTS = 64;
  localparam int SEGMENT_WORDS = 512;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int MAX_ERRORS = 20;
  localparam int REPORTED_ERRORS = 10;
  localparam int TAIL_CYCLES = 600;
  localparam int STALL_CYCLES = 3000;
  localparam int NEVER = 1000000;

  // The ECO streams of filling cases are coded with out_ready held low this
  // long, so that every segment is coded while the one before it waits in the output
  localparam int HOLD_CYCLES = 2000;

  // Cycles from the first input word to a reset in eco_consecutive's segment 1
  // after it stopped plane 3 (about 1,470) and before it ends (about 1,550)
  localparam int TRUNCATION_CYCLES = 1500;

  localparam logic [11:0] ID_OFFSET = 12'h000;
  localparam logic [11:0] PARAMS_OFFSET = 12'h004;
  localparam logic [11:0] BUDGET_OFFSET = 12'h008;
  localparam logic [11:0] STATUS_OFFSET = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h5350_4854;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam int LANES = 14;
  localparam int LOW_PLANE = 15 - LANES;
  localparam int HEADER_WORDS = 1 + (LANES + 3) / 4;
  localparam int CEILING_BYTES = 2560;
  localparam int FLOOR_BYTES = 8 * HEADER_WORDS;

  // Clocks and resets
  real period_ns = 1.0;
  real quarter = 0.25;
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  int unsigned cycle = 0;

  // Ports
  logic [127:0] in_data = 128'h0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [63:0]  out_data;
  logic         out_valid;
  logic         out_last;
  logic         out_ready;
  logic [11:0]  axi_awaddr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [11:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'h0;
  logic [7:0]   scan_out;

  // Test settings
  string revision = "base";
  string test_name = "";
  string case_names [$];
  bit    budget_schedule = 1'b0;
  bit    measure_rate = 1'b0;
  bit    source_gaps = 1'b0;
  bit    expect_input_stall = 1'b0;
  bit    core_reset_test = 1'b0;
  bit    bus_reset_test = 1'b0;
  bit    reset_in_truncation = 1'b0;
  bit    record_timing = 1'b0;
  int    ready_percent = 100;
  int    stall_cycles = 0;
  int    hold_cycles = 0;
  int    errors = 0;

  // Input words, budgets and source state
  logic [131:0] input_words [MAX_WORDS];
  logic [15:0]  budgets [MAX_SEGMENTS];
  int           input_count = 0;
  int           budget_count = 0;
  int           input_index = 0;
  bit           source_enable = 1'b0;
  bit           source_burst = 1'b1;
  int           taken_count = 0;
  int unsigned  first_take_cycle = 0;
  int unsigned  last_take_cycle = 0;
  int           in_ready_low_cycles = 0;
  bit           stall_fall_seen = 1'b0;
  int unsigned  stall_fall_cycle = 0;
  int           words_at_stall_fall = 0;
  bit           actions_done = 1'b0;
  int unsigned  release_cycle = 0;
  logic [3:0]   core_history = 4'b0000;
  bit           ready_seen = 1'b0;

  // Draws for the source gaps, free of $urandom so that every start and netlist sees one pattern
  logic [31:0]  gap_state = 32'h6A09_E667;

  spiht_enc dut (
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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  axi_lite_master u_axi (
    .aclk        (aclk),
    .aresetn     (aresetn),
    .cycle       (cycle),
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
    .axi_rready  (axi_rready)
  );

  stream_checker u_checker (
    .clk              (clk),
    .rst_n            (rst_n),
    .cycle            (cycle),
    .ready_percent    (ready_percent),
    .stall_cycles     (stall_cycles),
    .hold_cycles      (hold_cycles),
    .taken_count      (taken_count),
    .first_take_cycle (first_take_cycle),
    .out_data         (out_data),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .out_ready        (out_ready)
  );

  port_timing u_timing (
    .clk       (clk),
    .rst_n     (rst_n),
    .cycle     (cycle),
    .in_ready  (in_ready),
    .out_valid (out_valid)
  );

  // Generate both clocks from one process, aclk rising with every other clk edge
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    quarter = period_ns / 4.0;
    forever begin
      #(period_ns * 0.5ns);
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns * 0.5ns);
      clk = 1'b0;
    end
  end

  // Count cycles and stop a run that hangs or keeps failing
  always @(negedge clk) begin
    cycle++;
    if (cycle >= WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog: no end after %0d cycles (output word %0d of %0d, input word %0d of %0d)",
               WATCHDOG_CYCLES, u_checker.words_seen, u_checker.expected_count, input_index, input_count);
      $finish;
    end
    if (total_errors() >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", total_errors());
      $finish;
    end
  end

  function automatic int total_errors();
    return errors + u_axi.errors + u_checker.errors + u_timing.errors;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORTED_ERRORS) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    return result ^ (result << 5);
  endfunction

  function automatic int draw_percent();
    gap_state = xorshift(gap_state);
    return int'((32'(gap_state[31:16]) * 32'd100) >> 16);
  endfunction

  function automatic logic [31:0] clamp(input logic [31:0] value);
    if (value[11:0] < 12'(FLOOR_BYTES)) begin
      return 32'(FLOOR_BYTES);
    end
    if (value[11:0] > 12'(CEILING_BYTES)) begin
      return 32'(CEILING_BYTES);
    end
    return {20'h0, value[11:0]};
  endfunction

  // Input source: sample at the edge, drive a quarter period later
  always @(posedge clk) begin
    bit gated;
    bit released_first;
    bit released_second;

    // The synchronized reset follows rst_n at the second edge
    gated = !core_history[1];
    released_first = core_history[1] && !core_history[2];
    released_second = core_history[1] && core_history[2] && !core_history[3];

    if (cycle >= 4) begin
      if (gated && in_ready !== 1'b0) begin
        fail("in_ready not 0 in clk domain reset");
      end
      if (released_first) begin
        ready_seen = in_ready === 1'b1;
      end
      if (released_second && !ready_seen && in_ready !== 1'b1) begin
        fail("in_ready not high within the first two cycles after the clk domain reset");
      end
      if (!gated && $isunknown(in_ready)) begin
        fail("in_ready unknown");
      end
    end

    if (!gated && in_valid && in_ready === 1'b1) begin
      if (taken_count == 0) begin
        first_take_cycle = cycle;
      end
      last_take_cycle = cycle;
      taken_count++;
      input_index++;
    end
    if (!gated && in_valid && in_ready === 1'b0) begin
      in_ready_low_cycles++;
      if ((u_checker.stall_phase == 1 || hold_cycles > 0) && core_history[3:1] == 3'b111 && !stall_fall_seen) begin
        stall_fall_seen = 1'b1;
        stall_fall_cycle = cycle;
        words_at_stall_fall = taken_count;

        // With no plane coded, or with no stall on a full buffer, only the two
        // records and both bank pairs stop the input
        if ((case_names[0] == "zero" || revision == "eco") && taken_count < 4 * SEGMENT_WORDS) begin
          fail($sformatf("in_ready fell after %0d words, before both bank pairs were full", taken_count));
        end
      end
    end

    // Segments count from reset, so the stream starts over
    if (gated) begin
      input_index = 0;
      taken_count = 0;
    end
    core_history = {core_history[2:0], rst_n};

    #(quarter * 1ns);

    if (source_gaps) begin
      if (source_burst) begin
        source_burst = draw_percent() >= 12;
      end else begin
        source_burst = draw_percent() < 28;
      end
    end
    if (source_enable && input_index < input_count && source_burst) begin
      in_valid = 1'b1;
      in_data = input_words[input_index][127:0];
    end else begin
      in_valid = 1'b0;
      in_data = {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // Test selection
  task automatic configure();
    if (test_name == "workload") begin
      case_names = '{"workload"};
      budget_schedule = 1'b1;
      measure_rate = 1'b1;
    end else if (test_name == "random") begin
      case_names = '{"random"};
      budget_schedule = 1'b1;
    end else if (test_name == "zero_stall") begin
      case_names = '{"zero"};
      budget_schedule = 1'b1;
      stall_cycles = STALL_CYCLES;
    end else if (test_name == "dense_stall") begin
      case_names = '{"dense"};
      budget_schedule = 1'b1;
      stall_cycles = STALL_CYCLES;
    end else if (test_name == "gaps") begin
      case_names = '{"gaps"};
      budget_schedule = 1'b1;
      source_gaps = 1'b1;
      ready_percent = 70;
    end else if (test_name == "full") begin
      // Sweep the plane-14 fill over 32 slots, then fill every other lane in turn
      case_names = '{"full", "plane_fill"};
      budget_schedule = 1'b1;
      ready_percent = 20;
      expect_input_stall = 1'b1;
    end else if (test_name == "budget" || test_name == "dark" || test_name == "refine") begin
      case_names = '{test_name};
      budget_schedule = 1'b1;
    end else if (test_name == "reset_core") begin
      case_names = '{"random"};
      core_reset_test = 1'b1;
    end else if (test_name == "reset_bus") begin
      case_names = '{"random"};
      bus_reset_test = 1'b1;
    end else if (test_name != "axi") begin
      fail($sformatf("unknown test '%s'", test_name));
    end

    // Hold the output where the ECO revision fills buffers, and add the eco cases.
    // The model predicts a fill only with every segment coded while the one
    // before it waits whole in the output, so these runs give up their own
    // out_ready patterns in the ECO revision.
    if (revision == "eco") begin
      if (test_name == "dense_stall") begin
        case_names = '{"dense", "eco_rebuild", "eco_consecutive", "eco_waiting", "eco_late", "eco_budget",
                       "eco_freed", "eco_kept"};
        stall_cycles = 0;
        hold_cycles = HOLD_CYCLES;
        expect_input_stall = 1'b1;
      end else if (test_name == "full") begin
        case_names = '{"full", "plane_fill"};
        ready_percent = 100;
        hold_cycles = HOLD_CYCLES;
      end else if (test_name == "reset_core" || test_name == "reset_bus") begin
        case_names = '{"eco_consecutive", "random"};
        hold_cycles = HOLD_CYCLES;
        reset_in_truncation = 1'b1;
      end
    end
  endtask

  // Append one case's input words, budgets and expected stream
  task automatic load_case(input string name);
    string stem;
    int first_word;
    int first_budget;

    // Take the ECO stream of a base case from its own file
    stem = {"tests/cases/", name};
    if (revision == "eco" && name.substr(0, 3) != "eco_") begin
      u_checker.load_expected({stem, ".eco.out.hex"});
    end else begin
      u_checker.load_expected({stem, ".out.hex"});
    end

    if (input_count == 0) begin
      for (int index = 0; index < MAX_WORDS; index++) begin
        input_words[index] = {4'h8, 128'h0};
      end
      for (int index = 0; index < MAX_SEGMENTS; index++) begin
        budgets[index] = 16'h8000;
      end
    end

    first_word = input_count;
    $readmemh({stem, ".in.hex"}, input_words, first_word);
    while (input_count < MAX_WORDS && input_words[input_count][131:128] == 4'h0) begin
      input_count++;
    end

    first_budget = budget_count;
    $readmemh({stem, ".budget.hex"}, budgets, first_budget);
    while (budget_count < MAX_SEGMENTS && budgets[budget_count][15:12] == 4'h0) begin
      budget_count++;
    end

    if (input_count != SEGMENT_WORDS * u_checker.expected_segments || budget_count != u_checker.expected_segments) begin
      fail($sformatf("case %s: %0d input words and %0d budgets for %0d segments",
                     name, input_count - first_word, budget_count - first_budget,
                     u_checker.expected_segments));
    end
  endtask

  // Budget for segment k, written after the first word of segment k - 1
  // With the output held, segment k is complete by then and its header follows
  // within 8 words, so write the budget once segment k - 2 is sent instead, when
  // segment k has just taken its record and is about 500 cycles from its header.
  task automatic run_budget_schedule();
    for (int segment = 1; segment < budget_count; segment++) begin
      while (hold_cycles == 0 ? u_checker.segments_started < segment : u_checker.segments_done < segment - 1) begin
        @(posedge clk);
      end
      u_axi.write_register(BUDGET_OFFSET, {16'h0, budgets[segment]}, 4'hF, OKAY);
      u_axi.read_register(BUDGET_OFFSET, clamp({16'h0, budgets[segment]}), OKAY);
    end
  endtask

  // Wait until segment 1 of eco_consecutive is being cut
  task automatic wait_into_truncation();
    do begin
      @(posedge clk);
    end while (!(taken_count > 0 && cycle >= first_take_cycle + TRUNCATION_CYCLES));
    $display("%0d cycles after the first input word, in segment 1's truncation", cycle - first_take_cycle);
  endtask

  // Core reset in mid-traffic, with an AXI read while the core is held
  task automatic run_core_reset(input bit in_truncation);
    int trigger;
    int unsigned fall_cycle;
    bit offered;

    trigger = u_checker.segment_length[0] + u_checker.segment_length[1] / 2;
    if (in_truncation) begin
      wait_into_truncation();
    end else begin
      do begin
        @(posedge clk);
      end while (!(u_checker.words_seen >= trigger && out_valid === 1'b1 && in_valid === 1'b1));
    end
    #(quarter * 1ns);
    rst_n = 1'b0;
    fall_cycle = cycle;

    @(posedge clk);
    offered = out_valid === 1'b1 && in_valid === 1'b1;
    @(posedge clk);
    #(quarter * 1ns);
    $display("rst_n low at cycle %0d for 6 cycles, %0d output words before it, both links busy: %0b",
             fall_cycle, u_checker.words_seen, offered);
    fork
      begin
        repeat (4) begin
          @(posedge clk);
        end
        #(quarter * 1ns);
        rst_n = 1'b1;
        release_cycle = cycle;
      end
      u_axi.read_register(ID_OFFSET, ID_VALUE, OKAY);
    join
    if (u_axi.aborted || u_axi.read_address_cycle < fall_cycle + 3 || u_axi.read_address_cycle > fall_cycle + 8) begin
      fail($sformatf("ID read not taken while the core was in reset (address taken at cycle %0d)", u_axi.read_address_cycle));
    end
    $display("ID read taken at cycle %0d, in core reset", u_axi.read_address_cycle);

    // Counters restart with the clk domain
    u_axi.read_register(STATUS_OFFSET, 32'h0, OKAY);
  endtask

  // Bus reset with a write and a read in flight, while the stream runs
  task automatic run_bus_reset(input bit in_truncation);
    int trigger;

    trigger = u_checker.segment_length[0] + u_checker.segment_length[1] / 2;
    if (in_truncation) begin
      wait_into_truncation();
    end else begin
      while (u_checker.words_seen < trigger) begin
        @(posedge clk);
      end
    end
    fork
      u_axi.transfer(1'b1, BUDGET_OFFSET, 32'(CEILING_BYTES), 4'hF, 0, 0, 1'b1, ID_OFFSET, 0, NEVER);
      begin
        int waited;

        // Assert aresetn once the write and the read are taken and their responses held back
        waited = 0;
        do begin
          @(posedge aclk);
          waited++;
        end while (!(u_axi.address_taken && u_axi.data_taken && u_axi.read_address_taken) && waited < 100);
        #(quarter * 1ns);
        aresetn = 1'b0;
        $display("aresetn low at cycle %0d for 4 aclk cycles, output word %0d", cycle, u_checker.words_seen);
        repeat (4) begin
          @(posedge aclk);
        end
        #(quarter * 1ns);
        aresetn = 1'b1;
      end
    join
    if (!u_axi.address_taken || !u_axi.data_taken || !u_axi.read_address_taken) begin
      fail("write and read not both taken before the bus reset");
    end
    if (u_axi.write_answered || u_axi.read_answered || !u_axi.aborted) begin
      fail("a transfer dropped by the bus reset was answered");
    end

    // Read with arvalid high before the reset ends
    u_axi.read_register(BUDGET_OFFSET, 32'(CEILING_BYTES), OKAY);
    u_axi.read_register(ID_OFFSET, ID_VALUE, OKAY);
    $display("BUDGET and ID read back after the bus reset at cycle %0d", cycle);
  endtask

  task automatic run_stream_test();
    int segments;

    segments = u_checker.expected_segments;
    if (budget_schedule) begin
      u_axi.write_register(BUDGET_OFFSET, {16'h0, budgets[0]}, 4'hF, OKAY);
      u_axi.read_register(BUDGET_OFFSET, clamp({16'h0, budgets[0]}), OKAY);
    end

    // Check that each budget can be written before its segment's header. With
    // the output held, segment 1's cannot, and without a schedule BUDGET keeps
    // its reset value.
    if (budget_schedule && hold_cycles > 0 && budget_count > 1 && budgets[1] != budgets[0]) begin
      fail("segment 1's budget differs from segment 0's in a run with the output held");
    end
    for (int segment = 0; segment < budget_count && !budget_schedule; segment++) begin
      if (clamp({16'h0, budgets[segment]}) != 32'(CEILING_BYTES)) begin
        fail($sformatf("segment %0d needs a budget schedule for its budget of %0d bytes", segment, budgets[segment]));
      end
    end
    @(posedge clk);
    #(quarter * 1ns);
    source_enable = 1'b1;
    $display("input starts at cycle %0d", cycle);

    fork
      begin
        if (budget_schedule) begin
          run_budget_schedule();
        end
        if (core_reset_test && reset_in_truncation) begin
          run_core_reset(1'b1);
        end
        if (core_reset_test) begin
          run_core_reset(1'b0);
        end
        if (bus_reset_test && reset_in_truncation) begin
          run_bus_reset(1'b1);
        end
        if (bus_reset_test) begin
          run_bus_reset(1'b0);
        end
        actions_done = 1'b1;
      end
    join_none

    // Run until every word is in and out, then watch for extra words
    while (!(actions_done && input_index == input_count && u_checker.words_seen == u_checker.expected_count)) begin
      @(posedge clk);
    end
    repeat (TAIL_CYCLES) begin
      @(posedge clk);
    end
    if (u_checker.words_seen != u_checker.expected_count || u_checker.segments_done != segments) begin
      fail($sformatf("%0d words in %0d segments seen, expected %0d in %0d",
                     u_checker.words_seen, u_checker.segments_done, u_checker.expected_count, segments));
    end
    if (core_reset_test) begin
      $display("%0d output words matched before the core reset", u_checker.words_before_reset);
      $display("word 0 taken again at cycle %0d, %0d cycles after rst_n rose", first_take_cycle, first_take_cycle - release_cycle);
    end

    // Segments received and sent
    u_axi.read_register(STATUS_OFFSET, {16'(segments), 16'(segments)}, OKAY);

    if (measure_rate) begin
      real rate;
      rate = 8.0 * taken_count / (last_take_cycle - first_take_cycle + 1);
      $display("FIGURE coefficients_per_cycle %.3f", rate);
      if (rate < 8.0) begin
        fail($sformatf("%0d words taken in %0d cycles, below 8 coefficients per cycle",
                       taken_count, last_take_cycle - first_take_cycle + 1));
      end
    end

    if (stall_cycles > 0) begin
      if (!stall_fall_seen) begin
        fail("in_ready did not fall while out_ready was low");
      end else begin
        $display("FIGURE %s_in_ready_cycles %0d", test_name, stall_fall_cycle - 1 - u_checker.stall_start_cycle);
      end
    end
    if (stall_fall_seen) begin
      $display("in_ready fell at cycle %0d after %0d words", stall_fall_cycle - 1, words_at_stall_fall);
    end
    if (expect_input_stall) begin
      if (in_ready_low_cycles == 0) begin
        fail("in_ready never fell");
      end
      $display("in_ready low in %0d cycles with a word offered", in_ready_low_cycles);
    end
  endtask

  // Register test
  task automatic run_register_test();
    logic [31:0] value;
    logic [31:0] expected;
    int unsigned written;
    bit          together;
    logic [11:0] unmapped [10];
    logic [11:0] read_only [3];
    logic [31:0] read_only_value [3];
    int          clamp_values [13];

    // Reset values
    $display("registers: reset values");
    u_axi.read_register(ID_OFFSET, ID_VALUE, OKAY);
    u_axi.transfer(1'b0, 12'h0, 32'h0, 4'h0, 0, 0, 1'b1, PARAMS_OFFSET, 0, 0);
    value = u_axi.read_data;
    if (u_axi.read_response !== OKAY || value[3:0] !== 4'(LANES) || value[7:4] !== 4'(LOW_PLANE) ||
        value[11:8] !== 4'(HEADER_WORDS) || value[27:16] !== 12'(CEILING_BYTES)) begin
      fail($sformatf("PARAMS reads 0x%08h %b", value, u_axi.read_response));
    end
    u_axi.read_register(BUDGET_OFFSET, 32'(CEILING_BYTES), OKAY);
    u_axi.read_register(STATUS_OFFSET, 32'h0, OKAY);

    // Address bits 1 and 0 are ignored
    u_axi.read_register(12'h001, ID_VALUE, OKAY);
    u_axi.read_register(12'h002, ID_VALUE, OKAY);
    u_axi.read_register(12'h003, ID_VALUE, OKAY);
    u_axi.read_register(12'h00B, 32'(CEILING_BYTES), OKAY);
    u_axi.write_register(12'h00A, 32'd1000, 4'hF, OKAY);
    u_axi.read_register(BUDGET_OFFSET, 32'd1000, OKAY);

    // Clamp to the header size and the ceiling
    $display("registers: BUDGET clamp and strobes");
    clamp_values = '{0, 16, 31, 32, 39, 40, 41, 1000, 2559, 2560, 2561, 4000, 4095};
    foreach (clamp_values[index]) begin
      u_axi.write_register(BUDGET_OFFSET, 32'(clamp_values[index]), 4'hF, OKAY);
      u_axi.read_register(BUDGET_OFFSET, clamp(32'(clamp_values[index])), OKAY);
    end

    // Strobes merge, then the merged value is clamped
    u_axi.write_register(BUDGET_OFFSET, 32'd100, 4'hF, OKAY);
    u_axi.write_register(BUDGET_OFFSET, 32'h0000_0A12, 4'b0001, OKAY);
    u_axi.read_register(BUDGET_OFFSET, 32'(FLOOR_BYTES), OKAY);
    u_axi.write_register(BUDGET_OFFSET, 32'h0000_0355, 4'b0010, OKAY);
    u_axi.read_register(BUDGET_OFFSET, 32'h0000_0300 | 32'(FLOOR_BYTES), OKAY);
    u_axi.write_register(BUDGET_OFFSET, 32'h0000_0355, 4'b0001, OKAY);
    u_axi.read_register(BUDGET_OFFSET, 32'h0000_0355, OKAY);
    u_axi.write_register(BUDGET_OFFSET, 32'hFFFF_FFFF, 4'b0000, OKAY);
    u_axi.read_register(BUDGET_OFFSET, 32'h0000_0355, OKAY);
    u_axi.write_register(BUDGET_OFFSET, 32'hFFFF_FFFF, 4'b1100, OKAY);
    u_axi.read_register(BUDGET_OFFSET, 32'h0000_0355, OKAY);
    u_axi.write_register(BUDGET_OFFSET, 32'h0000_0F00, 4'b0010, OKAY);
    u_axi.read_register(BUDGET_OFFSET, 32'(CEILING_BYTES), OKAY);

    // Address and data in either order or together
    $display("registers: write channel order");
    u_axi.transfer(1'b1, BUDGET_OFFSET, 32'd700, 4'hF, 0, 3, 1'b0, 12'h0, 0, 0);
    if (u_axi.write_response !== OKAY || u_axi.data_cycle <= u_axi.address_cycle) begin
      fail("write with address first");
    end
    u_axi.read_register(BUDGET_OFFSET, 32'd700, OKAY);
    u_axi.transfer(1'b1, BUDGET_OFFSET, 32'd701, 4'hF, 3, 0, 1'b0, 12'h0, 0, 0);
    if (u_axi.write_response !== OKAY || u_axi.address_cycle <= u_axi.data_cycle) begin
      fail("write with data first");
    end
    u_axi.read_register(BUDGET_OFFSET, 32'd701, OKAY);
    u_axi.transfer(1'b1, BUDGET_OFFSET, 32'd702, 4'hF, 0, 0, 1'b0, 12'h0, 0, 0);
    if (u_axi.write_response !== OKAY || u_axi.address_cycle != u_axi.data_cycle) begin
      fail("write with address and data together");
    end
    u_axi.read_register(BUDGET_OFFSET, 32'd702, OKAY);

    // Read-only registers ignore writes
    $display("registers: read-only and unmapped offsets");
    read_only = '{ID_OFFSET, PARAMS_OFFSET, STATUS_OFFSET};
    foreach (read_only[index]) begin
      u_axi.transfer(1'b0, 12'h0, 32'h0, 4'h0, 0, 0, 1'b1, read_only[index], 0, 0);
      read_only_value[index] = u_axi.read_data;
      u_axi.write_register(read_only[index], ~read_only_value[index], 4'hF, OKAY);
      u_axi.read_register(read_only[index], read_only_value[index], OKAY);
    end
    u_axi.read_register(BUDGET_OFFSET, 32'd702, OKAY);

    // Unmapped offsets answer SLVERR and read 0
    unmapped = '{12'h010, 12'h013, 12'h014, 12'h020, 12'h040, 12'h100, 12'h400, 12'h800, 12'h808, 12'hFFC};
    foreach (unmapped[index]) begin
      u_axi.read_register(unmapped[index], 32'h0, SLVERR);
      u_axi.write_register(unmapped[index], 32'd64, 4'hF, SLVERR);
    end
    u_axi.read_register(BUDGET_OFFSET, 32'd702, OKAY);
    u_axi.read_register(ID_OFFSET, ID_VALUE, OKAY);

    // Read and write of BUDGET in one cycle: the read returns the old value.
    // The slave's ready outputs decide when each request is taken, so offer
    // both together from a few starting phases until they meet. Each ready
    // toggles while its channel is idle, so a read between attempts, with its
    // response held a cycle longer each time, moves the read channel's phase
    // against the write channel's.
    $display("registers: read and write in one cycle");
    value = 32'd702;
    together = 1'b0;
    for (int attempt = 0; attempt < 8 && !together; attempt++) begin
      if (attempt > 0) begin
        u_axi.transfer(1'b0, 12'h0, 32'h0, 4'h0, 0, 0, 1'b1, BUDGET_OFFSET, 0, attempt);
        if (u_axi.aborted || u_axi.read_data !== value) begin
          fail($sformatf("read of BUDGET between attempts returned 0x%08h, expected 0x%08h", u_axi.read_data, value));
        end
      end
      u_axi.transfer(1'b1, BUDGET_OFFSET, 32'd900 + 32'(attempt), 4'hF, attempt % 3, attempt % 3,
                     1'b1, BUDGET_OFFSET, attempt % 3, 0);
      written = u_axi.address_cycle > u_axi.data_cycle ? u_axi.address_cycle : u_axi.data_cycle;
      expected = u_axi.read_address_cycle > written ? 32'd900 + 32'(attempt) : value;
      together = u_axi.read_address_cycle == written;
      if (u_axi.write_response !== OKAY || u_axi.read_data !== expected || u_axi.read_response !== OKAY) begin
        fail($sformatf("read taken at cycle %0d with a write completing at cycle %0d returned 0x%08h, expected 0x%08h",
                       u_axi.read_address_cycle, written, u_axi.read_data, expected));
      end
      value = 32'd900 + 32'(attempt);
    end
    if (!together) begin
      fail("a read and a write of BUDGET were never taken in the same cycle");
    end
    u_axi.read_register(BUDGET_OFFSET, value, OKAY);

    // Back-pressure on B and R
    $display("registers: response back-pressure");
    u_axi.transfer(1'b1, BUDGET_OFFSET, 32'd1234, 4'hF, 0, 0, 1'b0, 12'h0, 0, 4);
    if (u_axi.write_response !== OKAY) begin
      fail("write with bready held low");
    end
    u_axi.transfer(1'b0, 12'h0, 32'h0, 4'h0, 0, 0, 1'b1, BUDGET_OFFSET, 0, 5);
    if (u_axi.read_data !== 32'd1234 || u_axi.read_response !== OKAY) begin
      fail($sformatf("read with rready held low returned 0x%08h", u_axi.read_data));
    end
    u_axi.transfer(1'b1, BUDGET_OFFSET, 32'd1500, 4'hF, 0, 0, 1'b1, ID_OFFSET, 0, 3);
    if (u_axi.write_response !== OKAY || u_axi.read_data !== ID_VALUE || u_axi.read_response !== OKAY) begin
      fail("write and read with both responses held");
    end
    u_axi.read_register(BUDGET_OFFSET, 32'd1500, OKAY);

    // Bus reset returns BUDGET to the ceiling
    $display("registers: bus reset");
    u_axi.write_register(BUDGET_OFFSET, 32'd500, 4'hF, OKAY);
    @(posedge aclk);
    #(quarter * 1ns);
    aresetn = 1'b0;
    repeat (4) begin
      @(posedge aclk);
    end
    #(quarter * 1ns);
    aresetn = 1'b1;
    u_axi.read_register(BUDGET_OFFSET, 32'(CEILING_BYTES), OKAY);
    u_axi.read_register(STATUS_OFFSET, 32'h0, OKAY);
  endtask

  // Hold each reset for 8 cycles of its own clock
  // These stay out of the main sequence, because Verilator's coverage build
  // splits its long start and loses the state of a fork placed after it.
  initial begin
    repeat (8) begin
      @(posedge clk);
    end
    #(quarter * 1ns);
    rst_n = 1'b1;
  end

  initial begin
    repeat (8) begin
      @(posedge aclk);
    end
    #(quarter * 1ns);
    aresetn = 1'b1;
  end

  // Main sequence
  initial begin
    string timing_name;

`ifdef ECO
    revision = "eco";
`endif
    void'($value$plusargs("revision=%s", revision));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    record_timing = $test$plusargs("record_timing");
    if (revision != "base" && revision != "eco") begin
      fail($sformatf("unknown revision '%s'", revision));
    end
    configure();
    $display("test %s, %s revision", test_name, revision);

    // Start every case after the first of a held run behind a blank segment,
    // which holds no buffer words, so that the case is coded as the model codes it alone
    foreach (case_names[index]) begin
      if (hold_cycles > 0 && index > 0) begin
        load_case("blank");
      end
      load_case(case_names[index]);
    end

    // Record or load the port timing, whose file the eco revision keeps apart
    timing_name = test_name;
    if (revision == "eco" && test_name.substr(0, 3) != "eco_") begin
      timing_name = {"eco_", test_name};
    end
    if (record_timing) begin
      u_timing.record();
    end else begin
      u_timing.load({"tests/cases/", timing_name, ".timing.hex"});
    end

    // Start once both resets have risen
    wait (rst_n === 1'b1 && aresetn === 1'b1);

    if (test_name == "axi") begin
      run_register_test();
    end else if (case_names.size() != 0) begin
      run_stream_test();
    end

    repeat (8) begin
      @(posedge clk);
    end
    #(quarter * 1ns);
    u_timing.finish();
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total_errors());
    end
    $finish;
  end

endmodule
