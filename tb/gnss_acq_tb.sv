// ------------------------------------------------------------------
// gnss_acq_tb.sv
// Top-level self-checking testbench of gnss_acq
// ------------------------------------------------------------------
`timescale 1ns/1ps

module gnss_acq_tb;

  // ------------------------------------------------------------------
  // Run control
  // ------------------------------------------------------------------
  localparam real HCLK_PERIOD = 20.0;
  localparam real HCLK_PHASE  = 3.317;
  localparam int  MAX_ERRORS  = 20;

  real   clk_period = 7.142;
  string test_name  = "workload";
  int    seed       = 1;
  int    errors     = 0;
  real   budget_us  = 0.0;
  bit    verbose    = 1'b0;
  int    lanes      = 8;
  int    half_lanes = 4;

  // Loop bounds are variables so that Verilator keeps the loops rolled;
  // unrolled bus and check code grows past what the compiler takes.
  int    channel_count = 8;
  int    word_count    = 4;
  int    tap_count     = 8;
  int    fit_sum_count = 9;
  int    loop_two      = 2;
  int    loop_three    = 3;
  int    prn_count     = 32;

  // ------------------------------------------------------------------
  // Ports of the design
  // ------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [3:0]  fe_data = '0;
  logic        fe_valid = 1'b0;
  logic [11:0] temp_code = 12'd2048;
  logic [19:0] trim_word;
  logic        hsel = 1'b0;
  logic [13:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [2:0]  hburst = 3'd0;
  logic [3:0]  hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;

  gnss_acq dut (
    .clk       (clk),
    .hclk      (hclk),
    .rst_n     (rst_n),
    .hresetn   (hresetn),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .fe_data   (fe_data),
    .fe_valid  (fe_valid),
    .temp_code (temp_code),
    .trim_word (trim_word),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .irq       (irq)
  );

  // ------------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------------
  task automatic fail(input string message);
    if (errors >= MAX_ERRORS) begin
      return;
    end
    errors++;
    $display("ERROR at %0.3f us: %s", $realtime / 1000.0, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors, run stopped", errors);
      $finish;
    end
  endtask

  task automatic check32(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) begin
      fail($sformatf("%s: got %08h, expected %08h", what, got, expected));
    end
  endtask

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------
  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      $display("clk period %0.3f ns", clk_period);
    end
    forever begin
      #(clk_period / 2.0) clk = ~clk;
    end
  end

  initial begin
    #(HCLK_PHASE);
    forever begin
      #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end
  end

  `include "ahb_master.svh"
  `include "case_data.svh"
  `include "frontend.svh"
  `include "firmware.svh"
  `include "tests.svh"
  `include "sense.svh"

  // ------------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------------
  initial begin
    #1;
    while (budget_us <= 0.0) begin
      @(budget_us);
    end
    #(budget_us * 1000.0);
    $display("BENCH FAIL watchdog: %s exceeded %0.1f us of simulated time", test_name, budget_us);
    $finish;
  end

  // ------------------------------------------------------------------
  // Main sequence
  // ------------------------------------------------------------------
  // Each run is its own process, so that the compiled bench holds one
  // routine a run rather than one routine for all of them.
  int selected = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    $display("test %s seed %0d", test_name, seed);
    case (test_name)
      "workload":       selected = 1;
      "fit":            selected = 2;
      "registers":      selected = 3;
      "reset_compute":  selected = 4;
      "directed":       selected = 5;
      "sense":          selected = 6;
      "negated":        selected = 7;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  initial begin
    while (selected != 1) begin
      @(selected);
    end
    run_workload();
    finish_run();
  end

  initial begin
    while (selected != 2) begin
      @(selected);
    end
    run_fit();
    finish_run();
  end

  initial begin
    while (selected != 3) begin
      @(selected);
    end
    run_registers();
    finish_run();
  end

  initial begin
    while (selected != 4) begin
      @(selected);
    end
    run_reset_compute();
    finish_run();
  end

  initial begin
    while (selected != 5) begin
      @(selected);
    end
    run_directed();
    finish_run();
  end

  initial begin
    while (selected != 6) begin
      @(selected);
    end
    run_sense();
    finish_run();
  end

  initial begin
    while (selected != 7) begin
      @(selected);
    end
    run_negated();
    finish_run();
  end

  task automatic finish_run();
    repeat (4) @(posedge hclk);
    if (unknown_reads > 1) begin
      fail($sformatf("%0d reads in all returned unknown data", unknown_reads));
    end
    $display("bus: %0d transfers, %0d ERROR responses, longest wait %0d hclk cycles, busy %0d of %0d cycles",
             mon_transfers, mon_error_replies, mon_longest_wait, bus_busy_cycles, hclk_cycles);
    if (errors == 0 && protocol_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, %0d bus protocol errors", errors, protocol_errors);
    end
    $finish;
  endtask

endmodule
