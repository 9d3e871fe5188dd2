// Stream concatenator

module stream_concat #(
  parameter int LANES = 12,
  parameter int HEADER_WORDS = 4,
  parameter int LOW_PLANE = 3
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                record_take,
  input  logic [3:0]          record_top,
  output logic                record_free,

  input  logic                seg_done,
  input  logic [LANES*14-1:0] seg_bits,
  input  logic [LANES*8-1:0]  seg_start,

  input  logic [11:0]         budget_bytes,

  input  logic [LANES-1:0]    taken_next,
  output logic [LANES-1:0]    read_en,
  output logic [LANES*8-1:0]  read_addr,
  input  logic [LANES*64-1:0] read_data,
  output logic [LANES-1:0]    free_segment,

  output logic [63:0]         out_data,
  output logic                out_valid,
  output logic                out_last,
  input  logic                out_ready,

  output logic [15:0]         segments_sent
);

  localparam int GROUPS = (LANES + 3) / 4;
  localparam int PAIRS = (LANES + 1) / 2;
  localparam int QUADS = (PAIRS + 1) / 2;
  localparam int QUEUE_DEPTH = 6;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_SIZE,
    SEND_RUN
  } send_state_t;

  // Segment records
  logic                take_pointer;
  logic                done_pointer;
  logic                send_pointer;
  logic                return_pointer;
  logic [1:0]          record_busy;
  logic [1:0]          record_busy_next;
  logic [1:0]          record_ready;
  logic [1:0]          take_load;
  logic [1:0]          done_load;
  logic [1:0]          total_load;
  logic [1:0]          emit_load;
  logic [1:0][3:0]     record_plane;
  logic [1:0][3:0]     record_truncation;
  logic [1:0][LANES*14-1:0] record_bits;
  logic [1:0][LANES*8-1:0] record_start;
  logic [1:0][11:0]    record_total;
  logic [1:0][8:0]     record_emit;

  // Word count pipeline
  logic [2:0]          count_valid;
  logic                count_pointer;
  logic [LANES*14-1:0] count_bits;
  logic [8:0]          lane_words [2*PAIRS];
  logic [9:0]          pair_words [PAIRS];
  logic [9:0]          pair_padded [2*QUADS];
  logic [10:0]         quad_words [QUADS];
  logic [11:0]         total_words;

  // Send control
  send_state_t         send_state;
  logic                running;
  logic                start_send;
  logic [8:0]          budget_words;
  logic [11:0]         send_total;
  logic [8:0]          emit_words;
  logic [8:0]          words_left;
  logic                final_item;
  logic [HEADER_WORDS-1:0] header_pending;
  logic [2:0]          credit;
  logic                credit_available;
  logic                header_issue;
  logic                read_try;
  logic [LANES-1:0]    read_go;
  logic                read_issue;
  logic                item_issue;
  logic                segment_end;

  // Lane scan
  logic [LANES*14-1:0] side_bits;
  logic [LANES*8-1:0]  side_starts;
  logic [LANES-1:0]    lanes_coded;
  logic [LANES-1:0]    lanes_remaining;
  logic [LANES-1:0]    lanes_freed;
  logic [LANES-1:0]    first_remaining;
  logic [13:0]         pick_bits;
  logic [7:0]          pick_start;
  logic                next_valid;
  logic [LANES-1:0]    next_lane;
  logic [13:0]         next_bits;
  logic [7:0]          next_start;
  logic [7:0]          next_words;
  logic                next_single;
  logic                next_refill;
  logic                current_valid;
  logic [LANES-1:0]    current_lane;
  logic [7:0]          current_address;
  logic [7:0]          current_left;
  logic                current_last;
  logic                current_done;
  logic                advance;
  logic [7:0]          read_address;

  // Read pipeline
  logic                tag1_valid;
  logic                tag1_last;
  logic                tag1_record;
  logic [HEADER_WORDS-1:0] tag1_header;
  logic                tag2_valid;
  logic                tag2_last;
  logic                tag2_record;
  logic [HEADER_WORDS-1:0] tag2_header;
  logic [LANES-1:0]    tag2_lane;
  logic                tag3_valid;
  logic                tag3_last;
  logic [GROUPS-1:0]   tag3_group;
  logic [2*HEADER_WORDS-1:0] tag3_header;
  logic [63:0]         group_word [GROUPS];
  logic [63:0]         header_word [2*HEADER_WORDS];
  logic [LANES*14-1:0] header_bits;
  logic [63:0]         merge_word;
  logic                queue_in_valid;
  logic                queue_in_last;
  logic [63:0]         queue_in_data;

  // Output queue
  logic [QUEUE_DEPTH-1:0][63:0] queue_data;
  logic [QUEUE_DEPTH-1:0] queue_last;
  logic [2:0]          queue_write_pointer;
  logic [2:0]          queue_read_pointer;
  logic [2:0]          queue_count;
  logic                push;
  logic                pop;
  logic [QUEUE_DEPTH-1:0] entry_load;
  logic [63:0]         head_data;
  logic                head_last;

  // Output register and skid
  logic                out_valid_flop;
  logic                skid_valid;
  logic [63:0]         skid_data;
  logic                skid_last;
  logic                transfer;
  logic                output_load;
  logic                skid_load;
  logic                output_clk;
  logic                skid_clk;
  logic                sent_pulse;

  // Take records in order and return them when the last word leaves
  always_comb begin
    record_busy_next = record_busy;
    if (sent_pulse) begin
      record_busy_next[return_pointer] = 1'b0;
    end
    if (record_take) begin
      record_busy_next[take_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      take_pointer <= 1'b0;
      done_pointer <= 1'b0;
      return_pointer <= 1'b0;
      record_busy <= 2'b00;
      record_free <= 1'b1;
    end else begin
      take_pointer <= take_pointer ^ record_take;
      done_pointer <= done_pointer ^ seg_done;
      return_pointer <= return_pointer ^ sent_pulse;
      record_busy <= record_busy_next;
      record_free <= ~&record_busy_next;
    end
  end

  // Record storage
  assign take_load = {2{record_take}} & {take_pointer, ~take_pointer};
  assign done_load = {2{seg_done}} & {done_pointer, ~done_pointer};
  assign total_load = {2{count_valid[2]}} & {count_pointer, ~count_pointer};
  assign emit_load = {2{send_state == SEND_SIZE}} & {send_pointer, ~send_pointer};

  for (genvar record = 0; record < 2; record++) begin : gen_record
    logic take_clk;
    logic done_clk;
    logic total_clk;
    logic emit_clk;
    logic [3:0] plane;
    (* keep *) logic [3:0] truncation;
    logic [LANES*14-1:0] bits;
    logic [LANES*8-1:0] start;
    logic [11:0] total;
    logic [8:0] emit;

    clock_gate u_take_gate (
      .clk         (clk),
      .enable      (take_load[record]),
      .test_enable (scan_en),
      .gated_clk   (take_clk)
    );

    clock_gate u_done_gate (
      .clk         (clk),
      .enable      (done_load[record]),
      .test_enable (scan_en),
      .gated_clk   (done_clk)
    );

    clock_gate u_total_gate (
      .clk         (clk),
      .enable      (total_load[record]),
      .test_enable (scan_en),
      .gated_clk   (total_clk)
    );

    clock_gate u_emit_gate (
      .clk         (clk),
      .enable      (emit_load[record]),
      .test_enable (scan_en),
      .gated_clk   (emit_clk)
    );

    always_ff @(posedge take_clk) begin
      plane <= record_top;
    end

    // The truncation field is loaded with 0, so synthesis folds its flops
    // and the header reads a constant. The ECO revision loads the live plane
    // here, which adds these flops and the header gates that read them.
    always_ff @(posedge done_clk) begin
      truncation <= 4'd0;
      bits <= seg_bits;
      start <= seg_start;
    end

    always_ff @(posedge total_clk) begin
      total <= total_words;
    end

    always_ff @(posedge emit_clk) begin
      emit <= emit_words;
    end

    assign record_plane[record] = plane;
    assign record_truncation[record] = truncation;
    assign record_bits[record] = bits;
    assign record_start[record] = start;
    assign record_total[record] = total;
    assign record_emit[record] = emit;
  end

  // Count the words of a finished record in three stages
  always_ff @(posedge clk) begin
    if (reset) begin
      count_valid <= 3'b000;
      count_pointer <= 1'b0;
    end else begin
      count_valid <= {count_valid[1:0], seg_done};
      if (seg_done) begin
        count_pointer <= done_pointer;
      end
    end
  end

  assign count_bits = record_bits[count_pointer];

  always_comb begin
    for (int lane = 0; lane < 2 * PAIRS; lane++) begin
      lane_words[lane] = 9'd0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_words[lane] = {1'b0, count_bits[14*lane+6 +: 8]}
                         + {8'd0, |count_bits[14*lane +: 6]};
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_words[pair] <= {1'b0, lane_words[2*pair]} + {1'b0, lane_words[2*pair+1]};
    end
  end

  always_comb begin
    for (int pair = 0; pair < 2 * QUADS; pair++) begin
      pair_padded[pair] = 10'd0;
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_padded[pair] = pair_words[pair];
    end
  end

  always_ff @(posedge clk) begin
    for (int quad = 0; quad < QUADS; quad++) begin
      quad_words[quad] <= {1'b0, pair_padded[2*quad]} + {1'b0, pair_padded[2*quad+1]};
    end
  end

  always_comb begin
    total_words = 12'(HEADER_WORDS);
    for (int quad = 0; quad < QUADS; quad++) begin
      total_words = total_words + {1'b0, quad_words[quad]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_ready <= 2'b00;
    end else begin
      if (count_valid[2]) begin
        record_ready[count_pointer] <= 1'b1;
      end
      if (start_send) begin
        record_ready[send_pointer] <= 1'b0;
      end
    end
  end

  // Start the next header once the previous segment's last read is issued
  assign running = send_state == SEND_RUN;
  assign start_send = (send_state == SEND_IDLE) & record_ready[send_pointer];

  always_ff @(posedge clk) begin
    if (start_send) begin
      budget_words <= budget_bytes[11:3];
      send_total <= record_total[send_pointer];
    end
  end

  // Emit the budget or the whole segment, whichever is shorter
  assign emit_words = (send_total > {3'b000, budget_words}) ? budget_words : send_total[8:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      send_state <= SEND_IDLE;
      send_pointer <= 1'b0;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          if (start_send) begin
            send_state <= SEND_SIZE;
          end
        end
        SEND_SIZE: begin
          send_state <= SEND_RUN;
        end
        default: begin
          if (segment_end) begin
            send_state <= SEND_IDLE;
            send_pointer <= ~send_pointer;
          end
        end
      endcase
    end
  end

  // Issue one item a cycle while the queue has a free place for it
  assign credit_available = credit != 3'd0;
  assign header_issue = running & (|header_pending) & credit_available;
  assign read_try = running & ~(|header_pending) & current_valid & credit_available;
  assign read_go = {LANES{read_try}} & current_lane & ~taken_next;
  assign read_issue = |read_go;
  assign item_issue = header_issue | read_issue;
  assign segment_end = item_issue & final_item;

  always_ff @(posedge clk) begin
    if (reset) begin
      words_left <= 9'd0;
      final_item <= 1'b0;
      header_pending <= '0;
    end else if (send_state == SEND_SIZE) begin
      words_left <= emit_words;
      final_item <= emit_words == 9'd1;
      header_pending <= HEADER_WORDS'(1);
    end else begin
      if (item_issue) begin
        words_left <= words_left - 9'd1;
        final_item <= words_left == 9'd2;
      end
      if (header_issue) begin
        header_pending <= header_pending << 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 3'(QUEUE_DEPTH);
    end else begin
      credit <= credit - {2'b00, item_issue} + {2'b00, pop};
    end
  end

  // Pick the next coded lane, lane 0 first
  assign first_remaining = lanes_remaining & (~lanes_remaining + LANES'(1));

  // Select from both records in one AND-OR to keep send_pointer's fanout small
  always_comb begin
    lanes_coded = '0;
    pick_bits = 14'd0;
    pick_start = 8'd0;
    side_bits = '0;
    side_starts = '0;
    for (int side = 0; side < 2; side++) begin
      side_bits = record_bits[side];
      side_starts = record_start[side];
      for (int lane = 0; lane < LANES; lane++) begin
        lanes_coded[lane] = lanes_coded[lane] | ((send_pointer == 1'(side)) & (|side_bits[14*lane +: 14]));
        pick_bits = pick_bits | ({14{first_remaining[lane] & (send_pointer == 1'(side))}} & side_bits[14*lane +: 14]);
        pick_start = pick_start | ({8{first_remaining[lane] & (send_pointer == 1'(side))}} & side_starts[8*lane +: 8]);
      end
    end
  end

  assign next_words = next_bits[13:6] + {7'd0, |next_bits[5:0]};
  assign next_single = (next_bits[13:7] == 7'd0) & (~next_bits[6] | (next_bits[5:0] == 6'd0));

  assign current_done = read_issue & current_last;
  assign advance = running & next_valid & (~current_valid | current_done);
  assign next_refill = running & (~next_valid | advance) & (|lanes_remaining);

  always_ff @(posedge clk) begin
    if (reset) begin
      lanes_remaining <= '0;
      next_valid <= 1'b0;
      next_lane <= '0;
      current_valid <= 1'b0;
      current_lane <= '0;
      current_left <= 8'd0;
      current_last <= 1'b0;
    end else if (send_state == SEND_SIZE) begin
      lanes_remaining <= lanes_coded;
      next_valid <= 1'b0;
      current_valid <= 1'b0;
    end else begin
      if (next_refill) begin
        lanes_remaining <= lanes_remaining & ~first_remaining;
        next_lane <= first_remaining;
        next_valid <= 1'b1;
      end else if (advance) begin
        next_valid <= 1'b0;
      end
      if (advance) begin
        current_valid <= 1'b1;
        current_lane <= next_lane;
        current_left <= next_words;
        current_last <= next_single;
      end else if (current_done) begin
        current_valid <= 1'b0;
      end else if (read_issue) begin
        current_left <= current_left - 8'd1;
        current_last <= current_left == 8'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_refill) begin
      next_bits <= pick_bits;
      next_start <= pick_start;
    end
    if (advance) begin
      current_address <= next_start;
    end else if (read_issue) begin
      current_address <= current_address + 8'd1;
    end
  end

  // Free each lane after its last read, and every other lane at the end
  always_ff @(posedge clk) begin
    if (reset) begin
      lanes_freed <= '0;
      free_segment <= '0;
    end else if (send_state == SEND_SIZE) begin
      lanes_freed <= '0;
      free_segment <= '0;
    end else if (segment_end) begin
      lanes_freed <= '1;
      free_segment <= ~lanes_freed;
    end else if (current_done) begin
      lanes_freed <= lanes_freed | current_lane;
      free_segment <= current_lane;
    end else begin
      free_segment <= '0;
    end
  end

  // Drive the buffer read ports
  always_ff @(posedge clk) begin
    if (reset) begin
      read_en <= '0;
    end else begin
      read_en <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= current_address;
  end

  assign read_addr = {LANES{read_address}};

  // Carry item tags beside the read data
  always_ff @(posedge clk) begin
    if (reset) begin
      tag1_valid <= 1'b0;
      tag1_last <= 1'b0;
      tag1_header <= '0;
      tag2_valid <= 1'b0;
      tag2_last <= 1'b0;
      tag2_header <= '0;
      tag2_lane <= '0;
      tag3_valid <= 1'b0;
      tag3_last <= 1'b0;
      tag3_group <= '0;
      tag3_header <= '0;
    end else begin
      tag1_valid <= item_issue;
      tag1_last <= segment_end;
      tag1_header <= header_pending & {HEADER_WORDS{header_issue}};
      tag2_valid <= tag1_valid;
      tag2_last <= tag1_last;
      tag2_header <= tag1_header;
      tag2_lane <= read_en;
      tag3_valid <= tag2_valid;
      tag3_last <= tag2_last;
      tag3_group <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (tag2_lane[lane]) begin
          tag3_group[lane/4] <= 1'b1;
        end
      end
      tag3_header <= {tag2_header & {HEADER_WORDS{tag2_record}},
                      tag2_header & {HEADER_WORDS{~tag2_record}}};
    end
  end

  always_ff @(posedge clk) begin
    tag1_record <= send_pointer;
    tag2_record <= tag1_record;
  end

  // Merge each column of four buffers into its own register
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_word[group] <= 64'd0;
      for (int member = 0; member < 4; member++) begin
        if (4 * group + member < LANES) begin
          if (tag2_lane[4*group+member]) begin
            group_word[group] <= read_data[64*(4*group+member) +: 64];
          end
        end
      end
    end
  end

  // Form the header words of both records
  always_comb begin
    header_bits = '0;
    for (int side = 0; side < 2; side++) begin
      header_bits = record_bits[side];
      header_word[HEADER_WORDS*side] = 64'd0;
      header_word[HEADER_WORDS*side][3:0] = record_plane[side];
      header_word[HEADER_WORDS*side][7:4] = record_truncation[side];
      header_word[HEADER_WORDS*side][11:8] = 4'(LOW_PLANE);
      header_word[HEADER_WORDS*side][31:16] = {4'd0, record_emit[side], 3'd0};
      for (int word = 1; word < HEADER_WORDS; word++) begin
        header_word[HEADER_WORDS*side+word] = 64'd0;
        for (int slot = 0; slot < 4; slot++) begin
          if (4 * (word - 1) + slot < LANES) begin
            header_word[HEADER_WORDS*side+word][16*slot +: 14] =
              header_bits[14*(4*(word-1)+slot) +: 14];
          end
        end
      end
    end
  end

  // Merge the columns and the header
  always_comb begin
    merge_word = 64'd0;
    for (int group = 0; group < GROUPS; group++) begin
      merge_word = merge_word | ({64{tag3_group[group]}} & group_word[group]);
    end
    for (int word = 0; word < 2 * HEADER_WORDS; word++) begin
      merge_word = merge_word | ({64{tag3_header[word]}} & header_word[word]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_in_valid <= 1'b0;
      queue_in_last <= 1'b0;
    end else begin
      queue_in_valid <= tag3_valid;
      queue_in_last <= tag3_last;
    end
  end

  always_ff @(posedge clk) begin
    queue_in_data <= merge_word;
  end

  // Output queue
  assign push = queue_in_valid;
  assign pop = (queue_count != 3'd0) & ~(out_valid_flop & skid_valid);

  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      entry_load[slot] = push & (queue_write_pointer == 3'(slot));
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : gen_queue
    logic entry_clk;
    logic [63:0] data;
    logic last;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= queue_in_data;
      last <= queue_in_last;
    end

    assign queue_data[entry] = data;
    assign queue_last[entry] = last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_pointer <= 3'd0;
      queue_read_pointer <= 3'd0;
      queue_count <= 3'd0;
    end else begin
      if (push) begin
        queue_write_pointer <= (queue_write_pointer == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_write_pointer + 3'd1;
      end
      if (pop) begin
        queue_read_pointer <= (queue_read_pointer == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_read_pointer + 3'd1;
      end
      queue_count <= queue_count + {2'b00, push} - {2'b00, pop};
    end
  end

  assign head_data = queue_data[queue_read_pointer];
  assign head_last = queue_last[queue_read_pointer];

  // Pop the queue on registered state only, so that out_ready reaches just the
  // output register's clock gate and four control flops. The skid register
  // takes the word already on its way when out_ready falls.
  assign out_valid = out_valid_flop & ~reset;
  assign transfer = out_valid & out_ready;
  assign output_load = (~out_valid_flop | transfer) & (skid_valid | pop);
  assign skid_load = pop & out_valid_flop;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= skid_valid ? skid_data : head_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= head_data;
    skid_last <= head_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_flop <= 1'b0;
      out_last <= 1'b0;
      skid_valid <= 1'b0;
      sent_pulse <= 1'b0;
    end else begin
      out_valid_flop <= (out_valid_flop & ~transfer) | skid_valid | pop;
      if (output_load) begin
        out_last <= skid_valid ? skid_last : head_last;
      end
      skid_valid <= out_valid_flop & ~transfer & (skid_valid | pop);
      sent_pulse <= transfer & out_last;
    end
  end

  // Count segments whose last word has left
  always_ff @(posedge clk) begin
    if (reset) begin
      segments_sent <= 16'd0;
    end else if (sent_pulse) begin
      segments_sent <= segments_sent + 16'd1;
    end
  end

endmodule
