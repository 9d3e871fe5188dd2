// Lane packer checks

// Bind into every lane_packer in a bench build of its own (make check-packer),
// since the signed-off bench does not reach inside the design.
//
// The open-position mask matters only where the rotated group has a one and
// the mask is 0: there it keeps the bit out of the flushed word and, with a
// carry, keeps it in the residual. rotated[i] can be 1 only while high_hot has
// its one at a byte h with ((i - 8h) mod 64) < 27. For bit 39 those are bytes
// 2 to 4. In every state after reset, high_hot and the open masks are the
// decoded fill pointer and pending flag, and pending holds only with fill 0.
// A byte of 2 to 4 is then a fill of 16 to 39 without pending, where
// open_mask[39] is 1. So open_mask[39] never hides a bit, and holding it at 1
// changes nothing. The checks below test each step in every cycle, and the
// line printed at the end gives the bits that the mask did hide (only bits 0
// to 19 can be: bits of a carry wrap to at most bit 18, and a group taken
// while a partial word waits reaches at most bit 19).
//
// Bit 19 can be hidden only while a partial word waits, when the mask keeps
// the whole group register out of the flushed word, valid or not. The register
// then holds the next segment's slot 0 or the last group held over, slot 7,
// at most 18 bits each, so no run can hide bit 19. The check below tests that
// limit, which lane_packer_mask.sby assumes for its bit 19 proof.

module lane_packer_checks (
  input logic        clk,
  input logic        reset,
  input logic        group_valid,
  input logic [19:0] group_bits,
  input logic        flush_enable,
  input logic [5:0]  fill,
  input logic        pending,
  input logic [7:0]  low_hot,
  input logic [7:0]  high_hot,
  input logic [7:0]  low_open,
  input logic [7:0]  high_open,
  input logic [63:0] rotated,
  input logic [63:0] open_mask
);

  logic        reset_seen = 1'b0;
  logic [63:0] hidden;
  logic [63:0] hidden_seen = 64'd0;
  int unsigned checked = 0;
  int unsigned pending_groups = 0;

  assign hidden = rotated & ~open_mask;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // The packer's inputs and registers change at the rising edge, so the
  // falling edge sees the values of the next rising edge
  always @(negedge clk) begin
    if (reset_seen) begin
      checked <= checked + 1;
      if (low_hot != 8'b0000_0001 << fill[2:0] || high_hot != 8'b0000_0001 << fill[5:3]) begin
        $error("%m: hot pointer %02h %02h for fill %0d", high_hot, low_hot, fill);
      end
      if (low_open != (pending ? 8'h00 : 8'hFF << fill[2:0])
          || high_open != (pending ? 8'h00 : 8'hFE << fill[5:3])) begin
        $error("%m: open pointer %02h %02h for fill %0d, pending %0d", high_open, low_open, fill, pending);
      end
      if (pending && fill != 6'd0) begin
        $error("%m: pending with fill %0d", fill);
      end
      if (hidden[39]) begin
        $error("%m: open_mask[39] hides a rotated bit at fill %0d, pending %0d", fill, pending);
      end
      if (pending && group_bits[19:18] != 2'b00) begin
        $error("%m: group register holds bits above 17 (%05h) while a partial word waits", group_bits);
      end
      if (group_valid || flush_enable) begin
        hidden_seen <= hidden_seen | hidden;
      end
      if (pending && group_valid) begin
        pending_groups <= pending_groups + 1;
      end
    end
  end

  final begin
    $display("%m: %0d cycles checked, %0d groups while a partial word waited, mask hid bits %016h",
             checked, pending_groups, hidden_seen);
  end

endmodule

bind lane_packer lane_packer_checks u_checks (
  .clk          (clk),
  .reset        (reset),
  .group_valid  (group_valid),
  .group_bits   (group_bits),
  .flush_enable (flush_enable),
  .fill         (fill),
  .pending      (pending),
  .low_hot      (low_hot),
  .high_hot     (high_hot),
  .low_open     (low_open),
  .high_open    (high_open),
  .rotated      (rotated),
  .open_mask    (open_mask)
);
