// Lane packer against a mutant copy
//
// lane_packer_mask.sby reads rtl/lane_packer.sv twice, names one copy
// lane_packer_mutant and holds one bit of its open_mask at 1. This module
// drives both with the same inputs and asserts that their outputs agree.

module lane_packer_miter (
  input logic        next_reset,
  input logic        next_scan_en,
  input logic        next_valid,
  input logic        next_last,
  input logic [19:0] next_bits,
  input logic [4:0]  next_length
);

  // A clock that toggles in every solver step
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

`ifdef LEGAL_GROUPS
  // Groups as a plane lane forms them: at most 20 bits, none above the length
  always @* begin
    if (next_valid) begin
      assume (next_length <= 5'd20);
      assume ((next_bits >> next_length) == 20'd0);
    end
  end
`endif

  // Inputs change at the falling edge, as from registers on the same clock
  logic        reset;
  logic        scan_en;
  logic        group_valid;
  logic        group_last;
  logic [19:0] group_bits;
  logic [4:0]  group_length;

  always @(negedge clk) begin
    reset <= next_reset;
    scan_en <= next_scan_en;
    group_valid <= next_valid;
    group_last <= next_last;
    group_bits <= next_bits;
    group_length <= next_length;
  end

`ifdef FIRST_GROUPS
  // After a segment's last group, a lane's group register holds either the
  // next segment's slot 0 or that last group, slot 7, at most 18 bits each
  always @* begin
    if (group_valid && group_last) begin
      assume (next_bits[19:18] == 2'b00);
    end
  end
`endif

  logic        valid_original;
  logic        valid_mutant;
  logic [63:0] data_original;
  logic [63:0] data_mutant;

  lane_packer original (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .group_valid  (group_valid),
    .group_last   (group_last),
    .group_bits   (group_bits),
    .group_length (group_length),
    .word_valid   (valid_original),
    .word_data    (data_original)
  );

  lane_packer_mutant mutant (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .group_valid  (group_valid),
    .group_last   (group_last),
    .group_bits   (group_bits),
    .group_length (group_length),
    .word_valid   (valid_mutant),
    .word_data    (data_mutant)
  );

`ifdef ZERO_START
  // Every register starts at 0: the outputs agree in every step
  always @* begin
    assert (valid_original == valid_mutant);
    assert (data_original == data_mutant);
  end
`else
  // Registers start anywhere: the flush flag agrees from the first reset edge
  // on, and the word from the first word flushed after it. Before that the
  // word register holds what each copy held at the start.
  logic reset_done = 1'b0;
  logic loaded = 1'b0;
  logic data_known;

  assign data_known = loaded | (reset_done & valid_original);

  always @(posedge clk) begin
    if (reset) begin
      reset_done <= 1'b1;
    end
    loaded <= data_known;
  end

  always @* begin
    if (reset_done) begin
      assert (valid_original == valid_mutant);
    end
    if (data_known) begin
      assert (data_original == data_mutant);
    end
  end
`endif

endmodule
