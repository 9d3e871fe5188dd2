// Output link checker

// Delays follow +period_ns, so Verilator cannot prove them non-zero
/* verilator lint_off ZERODLY */

module stream_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  int unsigned cycle,
  input  int          ready_percent,
  input  int          stall_cycles,
  input  int          hold_cycles,
  input  int          taken_count,
  input  int unsigned first_take_cycle,

  input  logic [63:0] out_data,
  input  logic        out_valid,
  input  logic        out_last,
  output logic        out_ready
);

  localparam int MAX_WORDS = 32768;
  localparam int MAX_SEGMENTS = 64;
  localparam int REPORTED_ERRORS = 10;

  real quarter = 0.25;
  int errors = 0;

  // Expected stream: bit 64 is out_last, bits 67 to 65 mark unused entries
  logic [67:0] expected [MAX_WORDS];
  int expected_count = 0;
  int expected_segments = 0;
  int segment_length [MAX_SEGMENTS];

  // Progress since the last clk domain reset
  int words_seen = 0;
  int segments_started = 0;
  int segments_done = 0;
  int word_in_segment = 0;
  int words_before_reset = 0;

  // Output stall
  int stall_phase = 0;
  int stall_left = 0;
  int unsigned stall_start_cycle = 0;

  // Held output: low from reset until hold_cycles after the first input word,
  // and for hold_cycles after each out_last
  bit          hold_armed = 1'b0;
  int unsigned hold_end = 0;

  // Draws for out_ready, free of $urandom so that every start and netlist sees one pattern
  logic [31:0] ready_state = 32'h9E37_79B9;

  logic [1:0]  reset_history = 2'b00;
  bit          holding = 1'b0;
  logic [63:0] held_data = 64'h0;
  logic        held_last = 1'b0;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    quarter = period_ns / 4.0;
    out_ready = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORTED_ERRORS) begin
      $display("BENCH FAIL cycle %0d: output: %s", cycle, message);
    end
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    return result ^ (result << 5);
  endfunction

  // Append one case's stream to the expected words
  task automatic load_expected(input string path);
    int length;
    int first;

    if (expected_count == 0) begin
      for (int index = 0; index < MAX_WORDS; index++) begin
        expected[index] = {4'h8, 64'h0};
      end
    end
    first = expected_count;
    $readmemh(path, expected, first);

    while (expected_count < MAX_WORDS && expected[expected_count][67:65] == 3'b000) begin
      expected_count++;
    end

    // Split into segments at out_last
    expected_segments = 0;
    length = 0;
    for (int index = 0; index < expected_count; index++) begin
      length++;
      if (expected[index][64]) begin
        if (expected_segments < MAX_SEGMENTS) begin
          segment_length[expected_segments] = length;
        end
        expected_segments++;
        length = 0;
      end
    end
    if (expected_count == first || length != 0) begin
      fail($sformatf("%s holds %0d words and does not end with out_last", path, expected_count - first));
    end
    $display("case: %s, %0d words, %0d in %0d segments so far", path, expected_count - first, expected_count,
             expected_segments);
  endtask

  always @(posedge clk) begin
    bit gated;
    logic [64:0] word;

    gated = !reset_history[1];
    word = {out_last, out_data};

    if (cycle >= 4) begin
      if (gated && out_valid !== 1'b0) begin
        fail("out_valid not 0 in clk domain reset");
      end
      if (!gated && $isunknown(out_valid)) begin
        fail("out_valid unknown");
      end
    end

    // Word holds while stalled, unless the reset drops it
    if (holding && !gated && (out_valid !== 1'b1 || out_data !== held_data || out_last !== held_last)) begin
      fail($sformatf("word changed while out_ready was low: valid %b last %b data %h, held last %b data %h",
                     out_valid, out_last, out_data, held_last, held_data));
    end
    holding = !gated && out_valid === 1'b1 && out_ready === 1'b0;
    held_data = out_data;
    held_last = out_last;

    // Compare every word taken
    if (!gated && out_valid === 1'b1 && out_ready === 1'b1) begin
      if (words_seen >= expected_count) begin
        fail($sformatf("extra word %0d: last %b data %h", words_seen, out_last, out_data));
      end else if (word !== expected[words_seen][64:0]) begin
        fail($sformatf("word %0d (segment %0d, word %0d) is last %b data %h, expected last %b data %h",
                       words_seen, segments_done, word_in_segment, out_last, out_data,
                       expected[words_seen][64], expected[words_seen][63:0]));
      end
      if (word_in_segment == 0) begin
        segments_started++;
      end
      words_seen++;
      word_in_segment++;
      if (out_last === 1'b1) begin
        $display("segment %0d: %0d words, last at cycle %0d", segments_done, word_in_segment, cycle);
        segments_done++;
        word_in_segment = 0;
        hold_end = cycle + hold_cycles;
      end
    end

    // Start over after a clk domain reset
    if (gated) begin
      if (words_seen != 0) begin
        words_before_reset = words_seen;
      end
      words_seen = 0;
      segments_started = 0;
      segments_done = 0;
      word_in_segment = 0;
      hold_armed = 1'b0;
    end
    reset_history = {reset_history[0], rst_n};

    #(quarter * 1ns);

    // Hold out_ready low once after the first word, if asked
    if (stall_cycles > 0 && stall_phase == 0 && words_seen > 0) begin
      stall_phase = 1;
      stall_left = stall_cycles;
      stall_start_cycle = cycle;
      $display("out_ready low for %0d cycles from cycle %0d", stall_cycles, cycle);
    end
    if (stall_phase == 1) begin
      if (stall_left == 0) begin
        stall_phase = 2;
      end else begin
        stall_left--;
      end
    end

    // Start the first hold at the first input word
    if (hold_cycles > 0 && !hold_armed && taken_count > 0) begin
      hold_armed = 1'b1;
      hold_end = first_take_cycle + hold_cycles;
    end

    ready_state = xorshift(ready_state);
    if (stall_phase == 1) begin
      out_ready = 1'b0;
    end else if (hold_cycles > 0) begin
      out_ready = hold_armed && cycle >= hold_end;
    end else if (ready_percent >= 100) begin
      out_ready = 1'b1;
    end else begin
      out_ready = int'((32'(ready_state[31:16]) * 32'd100) >> 16) < ready_percent;
    end
  end

endmodule
