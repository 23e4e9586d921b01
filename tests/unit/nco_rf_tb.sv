// ------------------------------------------------------------------
// nco_rf_tb.sv
// Self-checking testbench for the NCO register file
// ------------------------------------------------------------------
`timescale 1ns/1ps

module nco_rf_tb;

  localparam int      ENTRIES        = 32;
  localparam int      READ_PORTS     = 4;
  localparam int      WRITE_PORTS    = 2;
  localparam int      RANDOM_CYCLES  = 20000;
  localparam realtime PERIOD         = 6.666ns;
  localparam int      WATCHDOG_STEPS = (RANDOM_CYCLES + 2000) / 100;

  logic        clk = 1'b0;
  logic        running = 1'b1;
  logic        rst_n;
  logic        scan_en;
  logic [4:0]  raddr [READ_PORTS];
  logic [31:0] rdata [READ_PORTS];
  logic        wen   [WRITE_PORTS];
  logic [4:0]  waddr [WRITE_PORTS];
  logic [31:0] wdata [WRITE_PORTS];

  // reference model and the writes it took at the last two rising edges
  logic [31:0] model [ENTRIES];
  logic        last_wen    [WRITE_PORTS];
  logic [4:0]  last_waddr  [WRITE_PORTS];
  logic        older_wen   [WRITE_PORTS];
  logic [4:0]  older_waddr [WRITE_PORTS];

  int unsigned seed;
  int          errors;
  int          reads_checked;
  int          bypass_port0;
  int          bypass_port1;
  int          bypass_collision;
  int          array_after_write;
  int          write_collisions;

  // The clock stops at the end, so the run ends without $finish and its
  // last line is the verdict in every simulator.
  initial begin
    while (running) begin
      #(PERIOD / 2);
      clk = ~clk;
    end
  end

  // ------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------
  nco_rf u_dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .raddr0  (raddr[0]),
    .raddr1  (raddr[1]),
    .raddr2  (raddr[2]),
    .raddr3  (raddr[3]),
    .rdata0  (rdata[0]),
    .rdata1  (rdata[1]),
    .rdata2  (rdata[2]),
    .rdata3  (rdata[3]),
    .wen0    (wen[0]),
    .waddr0  (waddr[0]),
    .wdata0  (wdata[0]),
    .wen1    (wen[1]),
    .waddr1  (waddr[1]),
    .wdata1  (wdata[1])
  );

  // ------------------------------------------------------------------
  // Reference model
  // ------------------------------------------------------------------
  // A write driven in one cycle is visible to every read from the next
  // cycle on. Port 1 is applied first so that port 0 wins.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < ENTRIES; index++) begin
        model[index] = '0;
      end
      for (int port = 0; port < WRITE_PORTS; port++) begin
        last_wen[port]    = 1'b0;
        last_waddr[port]  = '0;
        older_wen[port]   = 1'b0;
        older_waddr[port] = '0;
      end
    end else begin
      for (int port = WRITE_PORTS - 1; port >= 0; port--) begin
        if (wen[port]) begin
          model[waddr[port]] = wdata[port];
        end
        older_wen[port]   = last_wen[port];
        older_waddr[port] = last_waddr[port];
        last_wen[port]    = wen[port];
        last_waddr[port]  = waddr[port];
      end
      if (wen[0] && wen[1] && waddr[0] == waddr[1]) begin
        write_collisions++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Read check
  // ------------------------------------------------------------------
  function automatic void check_reads(string phase);
    logic hit0;
    logic hit1;
    logic older_hit;
    for (int port = 0; port < READ_PORTS; port++) begin
      reads_checked++;
      hit0      = last_wen[0] && last_waddr[0] == raddr[port];
      hit1      = last_wen[1] && last_waddr[1] == raddr[port];
      older_hit = (older_wen[0] && older_waddr[0] == raddr[port]) ||
                  (older_wen[1] && older_waddr[1] == raddr[port]);
      if (hit0 && hit1) begin
        bypass_collision++;
      end else if (hit0) begin
        bypass_port0++;
      end else if (hit1) begin
        bypass_port1++;
      end else if (older_hit) begin
        array_after_write++;
      end
      if (rdata[port] !== model[raddr[port]]) begin
        errors++;
        $error("%s: read port %0d entry %0d got %h, expected %h at %0t",
               phase, port, raddr[port], rdata[port], model[raddr[port]], $time);
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Stimulus helpers
  // ------------------------------------------------------------------
  // Inputs change at the falling edge, and the reads are checked at the
  // next one. A read address set with a write therefore stands for the
  // client's read in the cycle after that write, which the bypass serves.
  task automatic next_cycle(string phase);
    @(posedge clk);
    @(negedge clk);
    check_reads(phase);
  endtask

  task automatic idle_writes();
    for (int port = 0; port < WRITE_PORTS; port++) begin
      wen[port]   = 1'b0;
      waddr[port] = 5'($urandom);
      wdata[port] = $urandom;
    end
  endtask

  task automatic write(int port, int index, logic [31:0] value);
    wen[port]   = 1'b1;
    waddr[port] = 5'(index);
    wdata[port] = value;
  endtask

  task automatic read_all(int index);
    for (int port = 0; port < READ_PORTS; port++) begin
      raddr[port] = 5'(index);
    end
  endtask

  task automatic read_sweep(string phase);
    idle_writes();
    for (int base = 0; base < ENTRIES; base += READ_PORTS) begin
      for (int port = 0; port < READ_PORTS; port++) begin
        raddr[port] = 5'(base + port);
      end
      next_cycle(phase);
    end
  endtask

  function automatic logic [4:0] pick_address();
    // a few hot entries make collisions and bypass hits frequent
    if ($urandom_range(3) == 0) begin
      return 5'($urandom_range(3));
    end
    return 5'($urandom);
  endfunction

  // ------------------------------------------------------------------
  // Directed cases
  // ------------------------------------------------------------------
  task automatic directed_collision();
    idle_writes();
    write(0, 9, 32'hA5A5_0000);
    write(1, 9, 32'h5A5A_1111);
    read_all(9);
    next_cycle("collision bypass read");
    idle_writes();
    next_cycle("collision array read");
    if (u_dut.entry[9] !== 32'hA5A5_0000) begin
      errors++;
      $error("collision: entry 9 holds %h, port 0 data expected", u_dut.entry[9]);
    end
  endtask

  task automatic directed_bypass(int port);
    logic [31:0] value;
    value = $urandom;
    idle_writes();
    write(port, 17 + port, value);
    read_all(17 + port);
    next_cycle("bypass read");
    idle_writes();
    next_cycle("array read");
    next_cycle("array read later");
  endtask

  task automatic directed_back_to_back();
    // the bypass must override the older array value of the same entry
    idle_writes();
    write(1, 4, 32'h1111_1111);
    read_all(4);
    next_cycle("back-to-back first bypass");
    write(1, 4, 32'h2222_2222);
    write(0, 5, 32'h3333_3333);
    next_cycle("back-to-back second bypass");
    idle_writes();
    raddr[0] = 5'd4;
    raddr[1] = 5'd5;
    raddr[2] = 5'd4;
    raddr[3] = 5'd5;
    next_cycle("back-to-back array read");
  endtask

  task automatic fill_entries();
    idle_writes();
    for (int index = 0; index < ENTRIES; index += WRITE_PORTS) begin
      write(0, index, {16'(index), 16'hC0DE});
      write(1, index + 1, {16'(index + 1), 16'hC0DE});
      next_cycle("fill");
    end
    read_sweep("fill readback");
  endtask

  // ------------------------------------------------------------------
  // Random traffic
  // ------------------------------------------------------------------
  task automatic random_traffic(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int port = 0; port < WRITE_PORTS; port++) begin
        wen[port]   = $urandom_range(4) < 3;
        waddr[port] = pick_address();
        wdata[port] = $urandom;
      end
      for (int port = 0; port < READ_PORTS; port++) begin
        if ($urandom_range(1) == 0) begin
          raddr[port] = last_waddr[$urandom_range(1)];
        end else begin
          raddr[port] = pick_address();
        end
      end
      next_cycle("random");
    end
  endtask

  task automatic reset_mid_run();
    // asynchronous assert between clock edges, release as the reset
    // synchronizer does it, after two rising edges
    @(posedge clk);
    #(PERIOD / 4);
    rst_n = 1'b0;
    #(PERIOD / 8);
    for (int port = 0; port < READ_PORTS; port++) begin
      if (rdata[port] !== '0) begin
        errors++;
        $error("reset: read port %0d gives %h during reset", port, rdata[port]);
      end
    end
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    read_sweep("after reset");
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  // Watchdog, polled every 100 cycles so that it ends with the clock
  initial begin
    for (int step = 0; step < WATCHDOG_STEPS && running; step++) begin
      #(PERIOD * 100);
    end
    if (running) begin
      $fatal(1, "BENCH FAIL: watchdog expired at %0t", $time);
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("nco_rf_tb: seed %0d", seed);

    // reset starts high so that its assertion is an edge in every simulator
    rst_n   = 1'b1;
    scan_en = 1'b0;
    idle_writes();
    read_all(0);
    #(PERIOD / 4);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    read_sweep("reset values");
    fill_entries();
    directed_collision();
    directed_bypass(0);
    directed_bypass(1);
    directed_back_to_back();
    random_traffic(RANDOM_CYCLES);
    reset_mid_run();
    random_traffic(200);

    $display("reads checked %0d, bypass port 0 %0d, bypass port 1 %0d, bypass collision %0d",
             reads_checked, bypass_port0, bypass_port1, bypass_collision);
    $display("write collisions %0d, array reads right after a write %0d",
             write_collisions, array_after_write);
    if (bypass_port0 == 0 || bypass_port1 == 0 || bypass_collision == 0 ||
        write_collisions == 0 || array_after_write == 0) begin
      errors++;
      $error("coverage: a read or write case was never reached");
    end
    if (errors != 0) begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
    running = 1'b0;
    $display("BENCH PASS");
  end

endmodule
