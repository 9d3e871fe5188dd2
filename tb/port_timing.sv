// Port timing against a recorded reference

module port_timing (
  input  logic        clk,
  input  logic        rst_n,
  input  int unsigned cycle,
  input  logic        in_ready,
  input  logic        out_valid
);

  localparam int MAX_CHANGES = 65536;
  localparam int REPORTED_ERRORS = 10;

  int errors = 0;
  bit recording = 1'b0;
  bit comparing = 1'b0;
  string reference_path = "";

  // Bits 33 and 32 hold in_ready and out_valid from the cycle in bits 31 to 0.
  // Bit 34 marks the cycle in which the run ends, bit 35 an unused entry.
  logic [35:0] changes [MAX_CHANGES];
  int          change_count = 0;
  int          next_change = 0;
  logic [1:0]  expected_state = 2'b00;
  logic [1:0]  last_state = 2'b00;
  bit          mismatch = 1'b0;
  int unsigned mismatch_cycles = 0;
  logic [1:0]  reset_history = 2'b00;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORTED_ERRORS) begin
      $display("BENCH FAIL cycle %0d: timing: %s", cycle, message);
    end
  endtask

  function automatic string state_text(input logic [1:0] state);
    return $sformatf("in_ready %b out_valid %b", state[1], state[0]);
  endfunction

  // Print every change, for tb/bench_runs.py
  task automatic record();
    recording = 1'b1;
    $display("TIMING %09h", {2'b00, last_state, cycle});
  endtask

  task automatic load(input string path);
    reference_path = path;
    for (int index = 0; index < MAX_CHANGES; index++) begin
      changes[index] = {4'b1000, 32'h0};
    end
    $readmemh(path, changes);
    change_count = 0;
    while (change_count < MAX_CHANGES && !changes[change_count][35]) begin
      change_count++;
    end

    // Check the order and the end mark before trusting the file
    if (change_count < 2 || !changes[change_count - 1][34]) begin
      fail($sformatf("%s holds no reference ending in an end mark (%0d entries); record it with make tb-timing",
                     path, change_count));
      return;
    end
    for (int index = 1; index < change_count; index++) begin
      if (changes[index][31:0] <= changes[index - 1][31:0] || (changes[index - 1][34])) begin
        fail($sformatf("%s: entry %0d is out of order", path, index));
        return;
      end
    end
    comparing = 1'b1;
    $display("timing: %s, %0d changes up to cycle %0d", path, change_count - 1, changes[change_count - 1][31:0]);
  endtask

  // Sample at the edge, with the ports read as 0 while the clk domain is in reset
  always @(posedge clk) begin
    logic [1:0] state;

    state = reset_history[1] ? {in_ready === 1'b1, out_valid === 1'b1} : 2'b00;
    reset_history = {reset_history[0], rst_n};

    if (recording && state != last_state) begin
      $display("TIMING %09h", {2'b00, state, cycle});
    end
    last_state = state;

    if (comparing) begin
      // Take the reference changes due in this cycle
      while (next_change < change_count && !changes[next_change][34] && changes[next_change][31:0] <= cycle) begin
        expected_state = changes[next_change][33:32];
        next_change++;
      end
      if (next_change < change_count && changes[next_change][34] && changes[next_change][31:0] < cycle) begin
        fail($sformatf("the run goes on past the reference's end at cycle %0d", changes[next_change][31:0]));
        comparing = 1'b0;
      end

      // Report the first cycle of each stretch that differs
      if (state != expected_state) begin
        mismatch_cycles++;
        if (!mismatch) begin
          fail($sformatf("%s, reference %s", state_text(state), state_text(expected_state)));
        end
      end
      mismatch = state != expected_state;
    end
  end

  // Call once the last edge of the run is sampled
  task automatic finish();
    if (recording) begin
      $display("TIMING %09h", {2'b01, 2'b00, cycle});
      return;
    end
    if (reference_path == "") begin
      fail("no timing reference loaded");
      return;
    end
    if (!comparing) begin
      return;
    end
    if (next_change != change_count - 1) begin
      fail($sformatf("the run ends at cycle %0d with %0d reference changes still ahead",
                     cycle, change_count - 1 - next_change));
    end else if (changes[next_change][31:0] != cycle) begin
      fail($sformatf("the run ends at cycle %0d, the reference at cycle %0d", cycle, changes[next_change][31:0]));
    end
    if (mismatch_cycles != 0) begin
      $display("timing: %0d cycles differ from %s", mismatch_cycles, reference_path);
    end else begin
      $display("timing: in_ready and out_valid match %s in every cycle", reference_path);
    end
  endtask

endmodule
