// AXI4-Lite master and protocol monitor

// Delays follow +period_ns, so Verilator cannot prove them non-zero
/* verilator lint_off ZERODLY */

module axi_lite_master (
  input  logic        aclk,
  input  logic        aresetn,
  input  int unsigned cycle,

  output logic [11:0] axi_awaddr,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  output logic [11:0] axi_araddr,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rvalid,
  output logic        axi_rready
);

  localparam int TIMEOUT_CYCLES = 2000;
  localparam int REPORTED_ERRORS = 10;

  real quarter = 0.25;
  int errors = 0;

  // Results of the last transfer
  logic [1:0]  write_response = 2'b00;
  logic [31:0] read_data = 32'h0;
  logic [1:0]  read_response = 2'b00;
  int unsigned address_cycle = 0;
  int unsigned data_cycle = 0;
  int unsigned read_address_cycle = 0;
  bit          address_taken = 1'b0;
  bit          data_taken = 1'b0;
  bit          read_address_taken = 1'b0;
  bit          write_answered = 1'b0;
  bit          read_answered = 1'b0;
  bit          aborted = 1'b0;
  bit          busy = 1'b0;

  // Monitor state
  logic [3:0]  reset_history = 4'b0000;
  int unsigned samples = 0;
  bit          released = 1'b0;
  bit          write_address_seen = 1'b0;
  bit          write_data_seen = 1'b0;
  bit          write_pending = 1'b0;
  bit          read_pending = 1'b0;
  bit          response_held = 1'b0;
  bit          data_held = 1'b0;
  logic [2:0]  ready_seen = 3'b000;
  logic [1:0]  held_bresp = 2'b00;
  logic [31:0] held_rdata = 32'h0;
  logic [1:0]  held_rresp = 2'b00;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    quarter = period_ns / 4.0;
    axi_awaddr = 12'h0;
    axi_awvalid = 1'b0;
    axi_wdata = 32'h0;
    axi_wstrb = 4'h0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = 12'h0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORTED_ERRORS) begin
      $display("BENCH FAIL cycle %0d: axi: %s", cycle, message);
    end
  endtask

  // General transfer: an optional write and an optional read, each channel
  // offered after its own delay in aclk cycles. A ready rises only after its
  // response has been held for response_delay cycles. A transfer stops once
  // the synchronized bus reset gates the ports after the slave has taken one
  // of its requests, because the slave drops it. A request not yet taken is
  // offered until the ports open.
  task automatic transfer(
    input bit          do_write,
    input logic [11:0] write_address,
    input logic [31:0] write_value,
    input logic [3:0]  write_strobe,
    input int          address_delay,
    input int          data_delay,
    input bit          do_read,
    input logic [11:0] read_address,
    input int          read_delay,
    input int          response_delay
  );
    int step;
    int write_wait;
    int read_wait;
    bit gated_next;

    while (busy) begin
      @(posedge aclk);
    end
    busy = 1'b1;
    address_taken = !do_write;
    data_taken = !do_write;
    read_address_taken = !do_read;
    write_answered = !do_write;
    read_answered = !do_read;
    aborted = 1'b0;
    write_wait = 0;
    read_wait = 0;
    step = 0;

    @(posedge aclk);
    #(quarter * 1ns);
    axi_awaddr = write_address;
    axi_wdata = write_value;
    axi_wstrb = write_strobe;
    axi_araddr = read_address;

    forever begin
      // Drive this cycle
      axi_awvalid = !address_taken && step >= address_delay;
      axi_wvalid = !data_taken && step >= data_delay;
      axi_arvalid = !read_address_taken && step >= read_delay;
      axi_bready = address_taken && data_taken && !write_answered && write_wait >= response_delay;
      axi_rready = read_address_taken && !read_answered && read_wait >= response_delay;
      if (address_taken && data_taken && read_address_taken && write_answered && read_answered) begin
        break;
      end
      gated_next = !reset_history[1];

      // Sample at the edge
      @(posedge aclk);
      step++;
      if (gated_next) begin
        if ((do_write && (address_taken || data_taken)) || (do_read && read_address_taken)) begin
          aborted = 1'b1;
        end
      end else begin
        if (axi_awvalid && axi_awready === 1'b1) begin
          address_taken = 1'b1;
          address_cycle = cycle;
        end
        if (axi_wvalid && axi_wready === 1'b1) begin
          data_taken = 1'b1;
          data_cycle = cycle;
        end
        if (axi_arvalid && axi_arready === 1'b1) begin
          read_address_taken = 1'b1;
          read_address_cycle = cycle;
        end
        if (axi_bvalid === 1'b1 && !write_answered) begin
          if (axi_bready) begin
            write_answered = 1'b1;
            write_response = axi_bresp;
          end else begin
            write_wait++;
          end
        end
        if (axi_rvalid === 1'b1 && !read_answered) begin
          if (axi_rready) begin
            read_answered = 1'b1;
            read_data = axi_rdata;
            read_response = axi_rresp;
          end else begin
            read_wait++;
          end
        end
      end
      #(quarter * 1ns);

      if (aborted) begin
        break;
      end
      if (step > TIMEOUT_CYCLES) begin
        fail($sformatf("transfer (write %0b at 0x%03h, read %0b at 0x%03h) not finished after %0d aclk cycles",
                       do_write, write_address, do_read, read_address, TIMEOUT_CYCLES));
        aborted = 1'b1;
        break;
      end
    end

    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    busy = 1'b0;
  endtask

  task automatic write_register(
    input logic [11:0] address,
    input logic [31:0] value,
    input logic [3:0]  strobe,
    input logic [1:0]  expected_response
  );
    transfer(1'b1, address, value, strobe, 0, 0, 1'b0, 12'h0, 0, 0);
    if (aborted) begin
      fail($sformatf("write of 0x%08h at 0x%03h dropped by the bus reset", value, address));
    end else if (write_response !== expected_response) begin
      fail($sformatf("write of 0x%08h at 0x%03h answered %b, expected %b", value, address, write_response, expected_response));
    end
  endtask

  task automatic read_register(
    input logic [11:0] address,
    input logic [31:0] expected_value,
    input logic [1:0]  expected_response
  );
    transfer(1'b0, 12'h0, 32'h0, 4'h0, 0, 0, 1'b1, address, 0, 0);
    if (aborted) begin
      fail($sformatf("read at 0x%03h dropped by the bus reset", address));
    end else if (read_data !== expected_value || read_response !== expected_response) begin
      fail($sformatf("read at 0x%03h returned 0x%08h %b, expected 0x%08h %b",
                     address, read_data, read_response, expected_value, expected_response));
    end
  endtask

  // Monitor, sampling at each aclk edge
  always @(posedge aclk) begin
    bit gated;
    bit released_first;
    bit released_second;

    // The synchronized reset follows the pin at the second edge. The ready
    // outputs rise in the cycle that starts at that edge or in the next one.
    gated = !reset_history[1];
    released_first = reset_history[1] && !reset_history[2];
    released_second = reset_history[1] && reset_history[2] && !reset_history[3];
    samples++;
    if (aresetn === 1'b1) begin
      released = 1'b1;
    end

    if (samples > 4) begin
      if (gated && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0) begin
        fail($sformatf("ready or valid output not 0 in bus reset (awready %b wready %b arready %b bvalid %b rvalid %b)",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      end
      if (released_first) begin
        ready_seen = {axi_awready === 1'b1, axi_wready === 1'b1, axi_arready === 1'b1};
      end
      if (released_second && (ready_seen | {axi_awready === 1'b1, axi_wready === 1'b1, axi_arready === 1'b1}) != 3'b111) begin
        fail($sformatf("ready outputs not high within the first two cycles after the bus reset (awready %b wready %b arready %b)",
                       axi_awready, axi_wready, axi_arready));
      end
      if (released && (^{axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}) === 1'bx) begin
        fail("unknown ready or valid output");
      end
    end

    if (gated) begin
      write_address_seen = 1'b0;
      write_data_seen = 1'b0;
      write_pending = 1'b0;
      read_pending = 1'b0;
      response_held = 1'b0;
      data_held = 1'b0;
    end else begin
      // Responses hold until taken
      if (response_held && (axi_bvalid !== 1'b1 || axi_bresp !== held_bresp)) begin
        fail("write response changed before bready");
      end
      if (data_held && (axi_rvalid !== 1'b1 || axi_rdata !== held_rdata || axi_rresp !== held_rresp)) begin
        fail("read response changed before rready");
      end

      // Responses only to requests, and one request at a time
      if (axi_bvalid === 1'b1 && !write_pending) begin
        fail("write response without a write");
      end
      if (axi_rvalid === 1'b1 && !read_pending) begin
        fail("read response without a read");
      end
      if (write_pending && (axi_awready !== 1'b0 || axi_wready !== 1'b0)) begin
        fail("awready or wready high while a write response is pending");
      end
      if (read_pending && axi_arready !== 1'b0) begin
        fail("arready high while a read response is pending");
      end
      if (axi_bvalid === 1'b1 && axi_bresp !== 2'b00 && axi_bresp !== 2'b10) begin
        fail($sformatf("write response %b is neither OKAY nor SLVERR", axi_bresp));
      end
      if (axi_rvalid === 1'b1 && axi_rresp !== 2'b00 && axi_rresp !== 2'b10) begin
        fail($sformatf("read response %b is neither OKAY nor SLVERR", axi_rresp));
      end

      // Track handshakes
      if (axi_bvalid === 1'b1 && axi_bready) begin
        write_pending = 1'b0;
      end
      if (axi_rvalid === 1'b1 && axi_rready) begin
        read_pending = 1'b0;
      end
      if (axi_awvalid && axi_awready === 1'b1) begin
        write_address_seen = 1'b1;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        write_data_seen = 1'b1;
      end
      if (write_address_seen && write_data_seen) begin
        write_pending = 1'b1;
        write_address_seen = 1'b0;
        write_data_seen = 1'b0;
      end
      if (axi_arvalid && axi_arready === 1'b1) begin
        read_pending = 1'b1;
      end
      response_held = axi_bvalid === 1'b1 && !axi_bready;
      data_held = axi_rvalid === 1'b1 && !axi_rready;
      held_bresp = axi_bresp;
      held_rdata = axi_rdata;
      held_rresp = axi_rresp;
    end

    reset_history = {reset_history[2:0], aresetn};
  end

endmodule
