// ------------------------------------------------------------------
// scan_shift_tb.sv
// Scan shift of all eight chains at gate level
// ------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD     = 40.0;
  localparam int  MAX_ERRORS = 5;

  // Chain lengths and the element checks, generated from the chain report
  `include "scan_chains.svh"

  // Ports of the design
  logic        shift_clock = 1'b0;
  wire         clk = shift_clock;
  wire         hclk = shift_clock;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [3:0]  fe_data = '0;
  logic        fe_valid = 1'b0;
  logic [11:0] temp_code = '0;
  logic [19:0] trim_word;
  logic        hsel = 1'b0;
  logic [13:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = '0;
  logic [2:0]  hburst = '0;
  logic [3:0]  hprot = '0;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;

  gnss_acq dut (.*);

  // Patterns
  // Each chain takes its own stretch of one 16-bit maximal-length LFSR
  // sequence, in which every run of 16 bits is unique. A flop read over
  // WINDOW cycles shows such a run, so any flop out of its place fails.
  localparam int WINDOW  = 16;
  localparam int STRETCH = 8192;
  localparam int TOTAL   = 2 * MAX_FLOPS + WINDOW;

  int   seed = 1;
  bit   stream [CHAIN_COUNT][TOTAL];
  logic seen [CHAIN_COUNT][TOTAL];

  function automatic void make_streams();
    logic [15:0] state;
    state = 16'(seed);
    if (state == 0) begin
      state = 16'h1;
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int step = 0; step < STRETCH; step++) begin
        if (step < TOTAL) begin
          stream[chain][step] = state[0];
        end
        state = (state >> 1) ^ (state[0] ? 16'hb400 : 16'h0000);
      end
    end
  endfunction

  // Checks
  int   cycle;
  int   checked = 0;
  int   messages [CHAIN_COUNT];
  int   wrong_elements [CHAIN_COUNT];
  int   wrong_bits [CHAIN_COUNT];
  int   first_out [CHAIN_COUNT];
  bit   element_failed [ELEMENT_COUNT];
  int   failed_chains = 0;

  function automatic void report(input int chain, input string message);
    messages[chain]++;
    if (messages[chain] <= MAX_ERRORS) begin
      $display("ERROR chain %0d %s", chain, message);
    end
  endfunction

  // After cycle edges, flop k of a chain holds the bit driven at cycle-1-k.
  // A lockup latch is read with the clock low and shows the bit of the
  // flop before it.
  function automatic void check_element(input int chain, input int position, input int element,
                                        input int flop, input logic value, input string name);
    logic expected;
    expected = stream[chain][cycle - 1 - flop];
    checked++;
    if (value !== expected && !element_failed[element]) begin
      element_failed[element] = 1'b1;
      wrong_elements[chain]++;
      report(chain, $sformatf("position %0d (%s): holds %b after %0d cycles, expected %b",
                              position, name, value, cycle, expected));
    end
  endfunction

  // The first bit out that is not X gives the length, because every
  // flop starts at X and the resets are held inactive.
  function automatic void check_out(input int chain);
    int length;
    length = CHAIN_FLOPS[chain];
    first_out[chain] = -1;
    for (int out = 0; out < TOTAL && first_out[chain] < 0; out++) begin
      if (!$isunknown(seen[chain][out])) begin
        first_out[chain] = out;
      end
    end
    for (int out = length; out < TOTAL; out++) begin
      if (seen[chain][out] !== stream[chain][out - length]) begin
        wrong_bits[chain]++;
        report(chain, $sformatf("scan_out cycle %0d: %b, expected %b, the bit shifted in at cycle %0d",
                                out, seen[chain][out], stream[chain][out - length], out - length));
      end
    end
  endfunction

  // Shift
  // scan_in changes and scan_out is read a quarter period after the
  // falling edge, well away from the rising edge that shifts.
  initial begin
    if (TOTAL > STRETCH) begin
      $fatal(1, "SCAN SHIFT FAIL chains of %0d flops are too long for the patterns", MAX_FLOPS);
    end
    void'($value$plusargs("seed=%d", seed));
    make_streams();
    $display("shifting %0d cycles, %0d to load the longest chain", TOTAL, MAX_FLOPS);
    for (cycle = 0; cycle < TOTAL; cycle++) begin
      #(PERIOD / 4.0);
      if (cycle >= MAX_FLOPS && cycle < MAX_FLOPS + WINDOW) begin
        check_loaded();
      end
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = stream[chain][cycle];
      end
      #(PERIOD / 4.0) shift_clock = 1'b1;
      #(PERIOD / 2.0) shift_clock = 1'b0;
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      check_out(chain);
    end

    // Summary
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (first_out[chain] != CHAIN_FLOPS[chain] || wrong_elements[chain] != 0 || wrong_bits[chain] != 0) begin
        failed_chains++;
        $display("chain %0d: %0d flops listed, first known bit out after %0d cycles (-1 none),",
                 chain, CHAIN_FLOPS[chain], first_out[chain]);
        $display("chain %0d: %0d elements out of place, %0d scan_out bits wrong",
                 chain, wrong_elements[chain], wrong_bits[chain]);
      end
    end
    if (checked != WINDOW * ELEMENT_COUNT) begin
      $display("SCAN SHIFT FAIL %0d of %0d element reads done", checked, WINDOW * ELEMENT_COUNT);
      $error("chain elements left unchecked");
    end else if (failed_chains != 0) begin
      $display("SCAN SHIFT FAIL %0d of %0d chains", failed_chains, CHAIN_COUNT);
      $error("scan shift mismatches");
    end else begin
      $display("%0d chain elements read %0d times each, %0d scan_out bits checked", ELEMENT_COUNT,
               WINDOW, CHAIN_COUNT * TOTAL - CHAIN_FLOPS.sum());
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
