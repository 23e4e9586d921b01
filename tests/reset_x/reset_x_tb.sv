// ------------------------------------------------------------------
// reset_x_tb.sv
// Outputs known after both resets, from an unknown start
// ------------------------------------------------------------------
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD   = 6.666;
  localparam real HCLK_PERIOD  = 20.0;
  localparam real HCLK_PHASE   = 3.317;
  localparam int  RESET_CYCLES = 8;
  localparam int  SETTLE       = 3;
  localparam int  AFTER_CYCLES = 300;
  localparam int  MAX_ERRORS   = 20;

  // Ports of the design
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n;
  logic        hresetn;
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
  logic        hready = 1'b1;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;

  // Every port of the design must have a signal here, so a new output
  // stops the compile until it is added to the checks below.
  gnss_acq dut (.*);

  // Clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Output checks
  bit checking = 1'b0;
  int samples  = 0;
  int errors   = 0;

  task automatic check_port(input string name, input logic [31:0] value, input int width);
    logic [31:0] mask;
    mask = (width == 32) ? '1 : ((32'd1 << width) - 1);
    if ($isunknown(value & mask)) begin
      errors++;
      if (errors <= MAX_ERRORS) begin
        $display("ERROR at %0.3f ns: %s = %h", $realtime, name, value & mask);
      end
    end
  endtask

  task automatic check_outputs();
    samples++;
    check_port("hreadyout", 32'(hreadyout), 1);
    check_port("hresp", 32'(hresp), 1);
    check_port("hrdata", hrdata, 32);
    check_port("irq", 32'(irq), 1);
    check_port("trim_word", 32'(trim_word), 20);
    check_port("scan_out", 32'(scan_out), 8);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      check_outputs();
    end
  end

  // Sequence
  // The resets go low before the first clock edge, because the design's
  // assertions hold only for a design that has been reset.
  initial begin
    #1 rst_n = 1'b0;
    hresetn = 1'b0;

    // Both resets assert asynchronously at every register. The wait
    // covers an output loaded from a two-flop synchronizer.
    repeat (SETTLE) @(posedge hclk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE) @(posedge hclk);
    #1 rst_n = 1'b1;
    hresetn = 1'b1;

    repeat (AFTER_CYCLES) @(posedge hclk);
    #1 check_outputs();
    checking = 1'b0;

    if (errors == 0 && samples > 0) begin
      $display("%0d samples of every output, none unknown", samples);
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL %0d unknown samples of %0d", errors, samples);
      $error("unknown outputs after reset");
    end
    $finish;
  end

endmodule
