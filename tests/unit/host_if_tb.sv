// ------------------------------------------------------------------
// host_if_tb.sv
// Unit testbench of the host interface
// ------------------------------------------------------------------
`timescale 1ns / 1ps

module host_if_tb #(
  parameter int NUM_LANES = 8
);

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------
  int unsigned hclk_ps = 20000;
  int unsigned clk_ps  = 7142;
  int unsigned seed    = 1;
  int          fabric_reset_cycles;

  logic hclk = 1'b0;
  logic clk  = 1'b0;

  initial begin
    void'($value$plusargs("HCLK_PS=%d", hclk_ps));
    void'($value$plusargs("CLK_PS=%d", clk_ps));
    void'($value$plusargs("SEED=%d", seed));
    // the fabric reset must last two clk cycles, which one hclk cycle does at the block's rates
    fabric_reset_cycles = 1;
    while (fabric_reset_cycles * hclk_ps < 2 * clk_ps + 1000) begin
      fabric_reset_cycles++;
    end
  end

  initial begin
    #0.31;
    forever begin
      #(real'(hclk_ps) / 2000.0) hclk = ~hclk;
    end
  end

  initial begin
    #1.77;
    forever begin
      #(real'(clk_ps) / 2000.0) clk = ~clk;
    end
  end

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------
  // Both resets start high and fall at once, so that the asynchronous
  // resets of the clock-gated flops see an edge.
  logic         hresetn = 1'b1;
  logic         rst_n_clk = 1'b1;

  initial begin
    #0.05;
    hresetn   = 1'b0;
    rst_n_clk = 1'b0;
  end
  logic         hsel = 1'b0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [2:0]   hburst = 3'd0;
  logic [3:0]   hprot = 4'd0;
  logic [13:0]  haddr = '0;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;

  logic         rf_req;
  logic         rf_write;
  logic [5:0]   rf_addr;
  logic [31:0]  rf_wdata;
  logic         rf_ack = 1'b0;
  logic         rf_error = 1'b0;
  logic [31:0]  rf_rdata = '0;

  logic         corr_req;
  logic         corr_ram;
  logic [7:0]   corr_addr;
  logic         corr_rvalid = 1'b0;
  logic [63:0]  corr_rdata = '0;

  logic         smp_tick = 1'b0;
  logic         smp_epoch = 1'b0;
  logic [11:0]  temp_value = '0;
  logic [19:0]  trim_word = '0;
  logic [31:0]  complete_ms = '0;
  logic         acq_busy = 1'b0;
  logic [3:0]   result_write = '0;
  logic [15:0]  acq_done_count = '0;
  logic [15:0]  perf_pass_cycles = '0;
  logic [7:0]   perf_dump_cycles = '0;
  logic         fit_hold_effective = 1'b0;
  logic         fit_clearing = 1'b0;
  logic [15:0]  fit_block = '0;
  logic [15:0]  fit_copy_block = '0;
  logic [15:0]  fit_missed = '0;

  logic         irq_track_done = 1'b0;
  logic         irq_acq_slot = 1'b0;
  logic         irq_acq_done = 1'b0;
  logic         irq_acq_overrun = 1'b0;
  logic         track_late = 1'b0;
  logic         irq_fit_copy = 1'b0;
  logic         irq_fit_overflow = 1'b0;

  logic         cfg_track;
  logic         cfg_fit;
  logic [1:0]   cfg_fe_sense;
  logic [7:0]   cfg_ch_enable;
  logic [7:0]   cfg_ch_fll;
  logic [7:0]   cfg_ch_locked;
  logic [4:0]   cfg_acq_prn;
  logic [31:0]  cfg_acq_base;
  logic [31:0]  cfg_acq_step;
  logic [31:0]  cfg_acq_code_rate;
  logic [10:0]  cfg_acq_offset;
  logic [15:0]  cfg_acq_count;
  logic [3:0]   cfg_result_read;
  logic [4:0]   cfg_fll_shift;
  logic [30:0]  cfg_fll_limit;
  logic [15:0]  cfg_trim_gain;
  logic         cfg_fit_hold;
  logic [3:0]   cfg_fit_block_shift;
  logic [31:0]  cfg_c0;
  logic [31:0]  cfg_c1;
  logic [31:0]  cfg_c2;
  logic [255:0] cfg_pred_rate;
  logic         acq_start;
  logic         acq_stop;
  logic         perf_clear;
  logic         fit_clear;
  logic         poly_commit;

  host_if #(
    .NUM_LANES (NUM_LANES)
  ) dut (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hburst             (hburst),
    .hprot              (hprot),
    .haddr              (haddr),
    .hwdata             (hwdata),
    .hready             (hreadyout),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .irq                (irq),
    .clk                (clk),
    .rst_n_clk          (rst_n_clk),
    .scan_en            (1'b0),
    .rf_req             (rf_req),
    .rf_write           (rf_write),
    .rf_addr            (rf_addr),
    .rf_wdata           (rf_wdata),
    .rf_ack             (rf_ack),
    .rf_error           (rf_error),
    .rf_rdata           (rf_rdata),
    .corr_req           (corr_req),
    .corr_ram           (corr_ram),
    .corr_addr          (corr_addr),
    .corr_rvalid        (corr_rvalid),
    .corr_rdata         (corr_rdata),
    .smp_tick           (smp_tick),
    .smp_epoch          (smp_epoch),
    .temp_value         (temp_value),
    .trim_word          (trim_word),
    .complete_ms        (complete_ms),
    .acq_busy           (acq_busy),
    .result_write       (result_write),
    .acq_done_count     (acq_done_count),
    .perf_pass_cycles   (perf_pass_cycles),
    .perf_dump_cycles   (perf_dump_cycles),
    .fit_hold_effective (fit_hold_effective),
    .fit_clearing       (fit_clearing),
    .fit_block          (fit_block),
    .fit_copy_block     (fit_copy_block),
    .fit_missed         (fit_missed),
    .irq_track_done     (irq_track_done),
    .irq_acq_slot       (irq_acq_slot),
    .irq_acq_done       (irq_acq_done),
    .irq_acq_overrun    (irq_acq_overrun),
    .track_late         (track_late),
    .irq_fit_copy       (irq_fit_copy),
    .irq_fit_overflow   (irq_fit_overflow),
    .cfg_track          (cfg_track),
    .cfg_fit            (cfg_fit),
    .cfg_fe_sense       (cfg_fe_sense),
    .cfg_ch_enable      (cfg_ch_enable),
    .cfg_ch_fll         (cfg_ch_fll),
    .cfg_ch_locked      (cfg_ch_locked),
    .cfg_acq_prn        (cfg_acq_prn),
    .cfg_acq_base       (cfg_acq_base),
    .cfg_acq_step       (cfg_acq_step),
    .cfg_acq_code_rate  (cfg_acq_code_rate),
    .cfg_acq_offset     (cfg_acq_offset),
    .cfg_acq_count      (cfg_acq_count),
    .cfg_result_read    (cfg_result_read),
    .cfg_fll_shift      (cfg_fll_shift),
    .cfg_fll_limit      (cfg_fll_limit),
    .cfg_trim_gain      (cfg_trim_gain),
    .cfg_fit_hold       (cfg_fit_hold),
    .cfg_fit_block_shift (cfg_fit_block_shift),
    .cfg_c0             (cfg_c0),
    .cfg_c1             (cfg_c1),
    .cfg_c2             (cfg_c2),
    .cfg_pred_rate      (cfg_pred_rate),
    .acq_start          (acq_start),
    .acq_stop           (acq_stop),
    .perf_clear         (perf_clear),
    .fit_clear          (fit_clear),
    .poly_commit        (poly_commit)
  );

  // ------------------------------------------------------------------
  // Checking
  // ------------------------------------------------------------------
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at %0t ns: %s", $time / 1000.0, message);
    end
  endtask

  bit sequence_done = 1'b0;

  // watchdog
  initial begin
    #20ms;
    $display("ERROR: watchdog expired");
    $finish;
  end

  // the verdict is the last line, after the simulator's own finish message
  final begin
    if (sequence_done && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
  end

  // ------------------------------------------------------------------
  // AHB-Lite master
  // ------------------------------------------------------------------
  typedef struct {
    logic        write;
    logic [13:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic        sel;
    int          id;
  } xfer_t;

  xfer_t       issue_queue [$];
  logic [31:0] result_rdata [int];
  logic        result_error [int];
  int          result_waits [int];
  bit          result_done [int];
  bit          result_abandoned [int];
  int          next_id = 0;

  xfer_t       address_xfer;
  bit          address_valid = 1'b0;
  xfer_t       data_xfer;
  bit          data_valid = 1'b0;
  int          data_waits = 0;
  logic        hresetn_next = 1'b0;

  task automatic drive_address();
    if (issue_queue.size() > 0) begin
      address_xfer  = issue_queue.pop_front();
      address_valid = 1'b1;
      hsel   <= address_xfer.sel;
      htrans <= address_xfer.trans;
      haddr  <= address_xfer.addr;
      hwrite <= address_xfer.write;
      hsize  <= address_xfer.size;
      hburst <= 3'($urandom);
      hprot  <= 4'($urandom);
    end else begin
      address_valid = 1'b0;
      hsel   <= 1'b0;
      htrans <= 2'b00;
      haddr  <= 14'($urandom);
      hwrite <= 1'($urandom);
      hsize  <= 3'($urandom);
    end
  endtask

  // hresetn is driven here so that a transfer can be placed in the first
  // cycle after the fabric reset
  always @(posedge hclk) begin
    hresetn <= hresetn_next;
    if (!hresetn_next) begin
      if (data_valid) begin
        result_abandoned[data_xfer.id] = 1'b1;
        result_done[data_xfer.id]      = 1'b1;
      end
      if (address_valid) begin
        result_abandoned[address_xfer.id] = 1'b1;
        result_done[address_xfer.id]      = 1'b1;
      end
      data_valid    = 1'b0;
      address_valid = 1'b0;
      hsel   <= 1'b0;
      htrans <= 2'b00;
    end else if (!hresetn || hreadyout) begin
      if (hresetn && data_valid) begin
        result_rdata[data_xfer.id] = hrdata;
        result_error[data_xfer.id] = hresp;
        result_waits[data_xfer.id] = data_waits;
        result_done[data_xfer.id]  = 1'b1;
      end
      data_xfer  = address_xfer;
      data_valid = address_valid;
      data_waits = 0;
      hwdata <= (data_valid && data_xfer.write) ? data_xfer.wdata : 32'($urandom);
      drive_address();
    end else begin
      data_waits++;
    end
  end

  task automatic issue(input logic write, input logic [13:0] addr, input logic [31:0] wdata,
                       output int id, input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10,
                       input logic sel = 1'b1);
    xfer_t x;
    x.write = write;
    x.addr  = addr;
    x.wdata = wdata;
    x.size  = size;
    x.trans = trans;
    x.sel   = sel;
    x.id    = next_id;
    next_id++;
    result_done[x.id]      = 1'b0;
    result_abandoned[x.id] = 1'b0;
    issue_queue.push_back(x);
    id = x.id;
  endtask

  task automatic await(input int id, output logic [31:0] rdata, output logic error);
    int guard;
    guard = 0;
    while (!result_done[id]) begin
      @(posedge hclk);
      guard++;
      if (guard > 4000) begin
        check(1'b0, $sformatf("transfer %0d never completed", id));
        result_done[id]      = 1'b1;
        result_abandoned[id] = 1'b1;
      end
    end
    if (result_abandoned[id]) begin
      rdata = 'x;
      error = 1'bx;
    end else begin
      rdata = result_rdata[id];
      error = result_error[id];
    end
  endtask

  task automatic read(input logic [13:0] addr, output logic [31:0] data, output logic error);
    int id;
    issue(1'b0, addr, '0, id);
    await(id, data, error);
  endtask

  task automatic write(input logic [13:0] addr, input logic [31:0] data, output logic error);
    int id;
    logic [31:0] unused;
    issue(1'b1, addr, data, id);
    await(id, unused, error);
  endtask

  task automatic read_expect(input logic [13:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic        error;
    read(addr, data, error);
    check(error === 1'b0, $sformatf("%s: read 0x%04h got ERROR", what, addr));
    check(data === expected, $sformatf("%s: read 0x%04h = 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  task automatic read_expect_error(input logic [13:0] addr, input string what);
    logic [31:0] data;
    logic        error;
    read(addr, data, error);
    check(error === 1'b1, $sformatf("%s: read 0x%04h expected ERROR", what, addr));
  endtask

  task automatic write_expect(input logic [13:0] addr, input logic [31:0] data, input logic expect_error,
                              input string what);
    logic error;
    write(addr, data, error);
    check(error === expect_error, $sformatf("%s: write 0x%04h = 0x%08h gave %s", what, addr, data,
                                            error ? "ERROR" : "OKAY"));
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(negedge hclk);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // ------------------------------------------------------------------
  // Bus protocol monitor
  // ------------------------------------------------------------------
  logic previous_hresp = 1'b0;
  logic previous_hreadyout = 1'b1;

  always @(posedge hclk) begin
    if (hresetn) begin
      if (hresp && hreadyout) begin
        check(previous_hresp && !previous_hreadyout, "ERROR second cycle without a first cycle");
      end
      if (previous_hresp && !previous_hreadyout) begin
        check(hresp && hreadyout, "ERROR first cycle not followed by the second");
      end
    end
    previous_hresp     <= hresp;
    previous_hreadyout <= hreadyout;
  end

  // outputs during the fabric reset
  always @(negedge hclk) begin
    if (!hresetn) begin
      check(hreadyout === 1'b1, "hreadyout not 1 in fabric reset");
      check(hresp === 1'b0, "hresp not OKAY in fabric reset");
      check(irq === 1'b0, "irq not 0 in fabric reset");
    end
  end

  // command held while the request is high
  logic [44:0] previous_command;
  logic        previous_request = 1'b0;

  always @(posedge hclk) begin
    if (previous_request && dut.request) begin
      check({dut.command_write, dut.command_addr, dut.command_wdata} === previous_command,
            "command changed while the request was high");
    end
    previous_request <= dut.request;
    previous_command <= {dut.command_write, dut.command_addr, dut.command_wdata};
  end

  // response held while the acknowledge is high
  logic [65:0] previous_response;
  logic        previous_acknowledge = 1'b0;

  always @(posedge clk) begin
    if (previous_acknowledge && dut.acknowledge) begin
      check({dut.response_error, dut.response_half, dut.response_data} === previous_response,
            "response changed while the acknowledge was high");
    end
    previous_acknowledge <= dut.acknowledge;
    previous_response    <= {dut.response_error, dut.response_half, dut.response_data};
  end

  // busy is high from the start of an access until one cycle after the
  // acknowledge has fallen, and from a compute reset until a request is taken
  logic previous_busy_ack = 1'b0;

  always @(posedge clk) begin
    if (rst_n_clk) begin
      if (dut.acknowledge || previous_busy_ack) begin
        check(dut.busy === 1'b1, "busy low with the acknowledge high or just fallen");
      end
      if (dut.u_host_regs.state != 3'd0) begin
        check(dut.busy === 1'b1, "busy low during an access");
      end
    end
    previous_busy_ack <= dut.acknowledge;
  end

  // compute resets seen on the bus side
  int compute_reset_seen_count = 0;
  logic previous_reset_seen = 1'b0;

  always @(posedge hclk) begin
    if (dut.u_host_bus.compute_reset_seen && !previous_reset_seen) begin
      compute_reset_seen_count++;
    end
    previous_reset_seen <= dut.u_host_bus.compute_reset_seen;
  end

  // ------------------------------------------------------------------
  // Register file stand-in (nco_update's rf port)
  // ------------------------------------------------------------------
  logic [31:0] rf_memory [40];
  logic [7:0]  running = '0;
  int          rf_latency = 3;
  int          rf_requests = 0;
  int          rf_writes = 0;
  bit          rf_busy = 1'b0;
  int          rf_timer = 0;
  logic        rf_held_write;
  logic [5:0]  rf_held_addr;
  logic [31:0] rf_held_wdata;
  time         rf_last_request_time = 0;
  time         rf_last_ack_time = 0;
  bit          rf_count_entry0 = 1'b0;
  int          rf_watch_entry = -1;
  bit          rf_watch_seen = 1'b0;
  time         rf_watch_time = 0;
  bit          rf_busy_at_reset = 1'b0;
  time         compute_reset_time = 0;

  always @(negedge rst_n_clk) begin
    compute_reset_time = $time;
  end

  always @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      if (rf_busy) begin
        rf_busy_at_reset = 1'b1;
      end
      rf_busy  = 1'b0;
      rf_ack   <= 1'b0;
      rf_error <= 1'b0;
    end else begin
      rf_ack   <= 1'b0;
      rf_error <= 1'b0;
      if (rf_count_entry0) begin
        rf_memory[0] = rf_memory[0] + 32'd1;
      end
      if (rf_busy) begin
        check(!rf_req, "rf_req while an access is open");
        check(rf_write === rf_held_write && rf_addr === rf_held_addr && rf_wdata === rf_held_wdata,
              "rf request fields changed before rf_ack");
        rf_timer--;
        if (rf_timer == 0) begin
          rf_busy = 1'b0;
          rf_ack  <= 1'b1;
          rf_last_ack_time = $time;
          if (rf_held_write) begin
            // phase and Gold-state entries of a running channel are refused
            if ((rf_held_addr >= 6'd32 && running[rf_held_addr[2:0]])
                || (rf_held_addr < 6'd32 && !rf_held_addr[0] && running[rf_held_addr[4:2]])) begin
              rf_error <= 1'b1;
            end else begin
              rf_memory[rf_held_addr] = rf_held_wdata;
              rf_writes++;
            end
            rf_rdata <= 32'($urandom);
          end else begin
            rf_rdata <= rf_memory[rf_held_addr];
          end
        end
      end else if (rf_req) begin
        check(rf_addr < 6'd40, "rf_addr out of range");
        rf_requests++;
        rf_last_request_time = $time;
        if (rf_write && int'(rf_addr) == rf_watch_entry) begin
          rf_watch_seen = 1'b1;
          rf_watch_time = $time;
        end
        rf_busy       = 1'b1;
        rf_timer      = rf_latency;
        rf_held_write = rf_write;
        rf_held_addr  = rf_addr;
        rf_held_wdata = rf_wdata;
      end
    end
  end

  // ------------------------------------------------------------------
  // Correlation SRAM stand-in (dump_path's host port)
  // ------------------------------------------------------------------
  logic [63:0] ram_memory [2][256];
  int          ram_latency = 4;
  int          ram_requests = 0;
  bit          ram_busy = 1'b0;
  int          ram_timer = 0;
  logic        ram_held_bank;
  logic [7:0]  ram_held_addr;

  always @(posedge clk or negedge rst_n_clk) begin
    if (!rst_n_clk) begin
      ram_busy    = 1'b0;
      corr_rvalid <= 1'b0;
    end else begin
      corr_rvalid <= 1'b0;
      if (ram_busy) begin
        check(!corr_req, "corr_req while a read is open");
        ram_timer--;
        if (ram_timer == 0) begin
          ram_busy = 1'b0;
          corr_rvalid <= 1'b1;
          corr_rdata  <= ram_memory[ram_held_bank][ram_held_addr];
        end
      end else if (corr_req) begin
        ram_requests++;
        ram_busy      = 1'b1;
        ram_timer     = ram_latency;
        ram_held_bank = corr_ram;
        ram_held_addr = corr_addr;
      end
    end
  end

  // ------------------------------------------------------------------
  // Pulse counters
  // ------------------------------------------------------------------
  int acq_start_count = 0;
  int acq_stop_count = 0;
  int perf_clear_count = 0;
  int fit_clear_count = 0;
  int poly_commit_count = 0;

  always @(posedge clk) begin
    if (acq_start === 1'b1) begin
      acq_start_count++;
    end
    if (acq_stop === 1'b1) begin
      acq_stop_count++;
    end
    if (perf_clear === 1'b1) begin
      perf_clear_count++;
    end
    if (fit_clear === 1'b1) begin
      fit_clear_count++;
    end
    if (poly_commit === 1'b1) begin
      poly_commit_count++;
    end
  end

  // ------------------------------------------------------------------
  // Compute-side stimulus
  // ------------------------------------------------------------------
  int          epoch_steps = 0;
  logic [11:0] epoch_temp = '0;
  bit          count_complete_ms = 1'b0;
  bit          run_epochs = 1'b0;

  always @(posedge clk) begin
    if (count_complete_ms) begin
      complete_ms <= complete_ms + 32'd1;
    end
  end

  task automatic pulse_epoch();
    @(posedge clk);
    smp_tick  <= 1'b1;
    smp_epoch <= 1'b1;
    @(posedge clk);
    smp_tick  <= 1'b0;
    smp_epoch <= 1'b0;
    if (rst_n_clk) begin
      epoch_steps++;
      epoch_temp = temp_value;
    end
  endtask

  // background epoch steps, one every four clk cycles
  initial begin
    forever begin
      @(posedge clk);
      if (run_epochs) begin
        pulse_epoch();
        clk_cycles(2);
      end
    end
  end

  task automatic pulse_event(input int index);
    if (index == 0) begin
      pulse_epoch();
    end else begin
      @(posedge clk);
      case (index)
        1: irq_track_done   <= 1'b1;
        2: irq_acq_slot     <= 1'b1;
        3: irq_acq_done     <= 1'b1;
        4: irq_acq_overrun  <= 1'b1;
        5: track_late       <= 1'b1;
        6: irq_fit_copy     <= 1'b1;
        default: irq_fit_overflow <= 1'b1;
      endcase
      @(posedge clk);
      irq_track_done   <= 1'b0;
      irq_acq_slot     <= 1'b0;
      irq_acq_done     <= 1'b0;
      irq_acq_overrun  <= 1'b0;
      track_late       <= 1'b0;
      irq_fit_copy     <= 1'b0;
      irq_fit_overflow <= 1'b0;
    end
  endtask

  task automatic set_status(input logic [31:0] pattern);
    @(posedge clk);
    temp_value         <= pattern[11:0];
    trim_word          <= pattern[19:0] ^ 20'h8_0000;
    complete_ms        <= pattern ^ 32'h5A5A_0000;
    acq_busy           <= pattern[0];
    result_write       <= pattern[7:4];
    acq_done_count     <= pattern[15:0] ^ 16'h0F0F;
    perf_pass_cycles   <= pattern[31:16];
    perf_dump_cycles   <= pattern[7:0] ^ 8'hC3;
    fit_hold_effective <= pattern[1];
    fit_clearing       <= pattern[2];
    fit_block          <= pattern[23:8];
    fit_copy_block     <= pattern[15:0] ^ 16'h1234;
    fit_missed         <= pattern[31:16] ^ 16'h4321;
    @(posedge clk);
  endtask

  // ------------------------------------------------------------------
  // Register table
  // ------------------------------------------------------------------
  typedef enum int {
    KIND_RW,
    KIND_RO,
    KIND_W1C,
    KIND_WO,
    KIND_PERF,
    KIND_FIT
  } kind_t;

  typedef struct {
    logic [13:0] addr;
    kind_t       kind;
    logic [31:0] reset;
    logic [31:0] mask;
  } csr_t;

  csr_t csrs [$];

  function automatic csr_t make_csr(input logic [13:0] addr, input kind_t kind, input logic [31:0] reset,
                                    input logic [31:0] mask);
    csr_t entry;
    entry.addr  = addr;
    entry.kind  = kind;
    entry.reset = reset;
    entry.mask  = mask;
    return entry;
  endfunction

  localparam logic [31:0] ID_VALUE = {16'h4741, 8'(NUM_LANES), 8'h03};

  initial begin
    csrs.push_back(make_csr(14'h000, KIND_RO,   ID_VALUE,     32'h0));
    csrs.push_back(make_csr(14'h004, KIND_RW,   32'h0,        32'h3));
    csrs.push_back(make_csr(14'h008, KIND_RO,   32'h0,        32'h0));
    csrs.push_back(make_csr(14'h00C, KIND_RW,   32'h0,        32'hFF));
    csrs.push_back(make_csr(14'h010, KIND_W1C,  32'h0,        32'hFF));
    csrs.push_back(make_csr(14'h014, KIND_RW,   32'h0,        32'hFF));
    csrs.push_back(make_csr(14'h018, KIND_RW,   32'h0,        32'hFF));
    csrs.push_back(make_csr(14'h01C, KIND_RW,   32'h0,        32'hFF));
    csrs.push_back(make_csr(14'h020, KIND_RO,   32'h0,        32'h0));
    csrs.push_back(make_csr(14'h024, KIND_RO,   32'h0,        32'h0));
    csrs.push_back(make_csr(14'h028, KIND_RO,   32'h0,        32'h0));
    csrs.push_back(make_csr(14'h02C, KIND_RO,   32'h0,        32'h0));
    csrs.push_back(make_csr(14'h030, KIND_PERF, 32'h0,        32'h0));
    csrs.push_back(make_csr(14'h034, KIND_RO,   32'h0,        32'h0));
    csrs.push_back(make_csr(14'h038, KIND_RW,   32'h1,        32'h3));
    csrs.push_back(make_csr(14'h040, KIND_RW,   32'h0,        32'h1F));
    csrs.push_back(make_csr(14'h044, KIND_RW,   32'h0,        32'hFFFF_FFFF));
    csrs.push_back(make_csr(14'h048, KIND_RW,   32'h0,        32'hFFFF_FFFF));
    csrs.push_back(make_csr(14'h04C, KIND_RW,   32'h8000_0000, 32'hFFFF_FFFF));
    csrs.push_back(make_csr(14'h050, KIND_RW,   32'h0,        32'h7FF));
    csrs.push_back(make_csr(14'h054, KIND_RW,   32'h0,        32'hFFFF));
    csrs.push_back(make_csr(14'h058, KIND_WO,   32'h0,        32'h0));
    csrs.push_back(make_csr(14'h05C, KIND_RO,   32'h0,        32'h0));
    csrs.push_back(make_csr(14'h060, KIND_RW,   32'h0,        32'hF));
    csrs.push_back(make_csr(14'h064, KIND_RO,   32'h0,        32'h0));
    csrs.push_back(make_csr(14'h080, KIND_RW,   32'd16,       32'h1F));
    csrs.push_back(make_csr(14'h084, KIND_RW,   32'h0010_0000, 32'h7FFF_FFFF));
    csrs.push_back(make_csr(14'h088, KIND_RW,   32'h0,        32'hFFFF));
    csrs.push_back(make_csr(14'h08C, KIND_FIT,  32'h0,        32'h2));
    csrs.push_back(make_csr(14'h090, KIND_RO,   32'h0,        32'h0));
    csrs.push_back(make_csr(14'h094, KIND_RO,   32'h0,        32'h0));
    csrs.push_back(make_csr(14'h098, KIND_RO,   32'h0,        32'h0));
    csrs.push_back(make_csr(14'h09C, KIND_RW,   32'd10,       32'hF));
    csrs.push_back(make_csr(14'h0A0, KIND_RW,   32'h0,        32'hFFFF_FFFF));
    csrs.push_back(make_csr(14'h0A4, KIND_RW,   32'h0,        32'hFFFF_FFFF));
    csrs.push_back(make_csr(14'h0A8, KIND_RW,   32'h0,        32'hFFFF_FFFF));
    csrs.push_back(make_csr(14'h0AC, KIND_WO,   32'h0,        32'h0));
    for (int channel = 0; channel < 8; channel++) begin
      csrs.push_back(make_csr(14'(14'h0C0 + 4 * channel), KIND_RW, 32'h0, 32'hFFFF_FFFF));
    end
  end

  function automatic bit is_csr(input logic [13:0] addr);
    foreach (csrs[index]) begin
      if (csrs[index].addr == addr) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // value of the configuration output behind an RW register, if it has one
  function automatic bit output_of(input logic [13:0] addr, output logic [31:0] value);
    value = '0;
    case (addr)
      14'h004: value = {30'd0, cfg_fit, cfg_track};
      14'h00C: value = {24'd0, dut.u_host_regs.irq_enable};
      14'h014: value = {24'd0, cfg_ch_enable};
      14'h018: value = {24'd0, cfg_ch_fll};
      14'h01C: value = {24'd0, cfg_ch_locked};
      14'h038: value = {30'd0, cfg_fe_sense};
      14'h040: value = {27'd0, cfg_acq_prn};
      14'h044: value = cfg_acq_base;
      14'h048: value = cfg_acq_step;
      14'h04C: value = cfg_acq_code_rate;
      14'h050: value = {21'd0, cfg_acq_offset};
      14'h054: value = {16'd0, cfg_acq_count};
      14'h060: value = {28'd0, cfg_result_read};
      14'h080: value = {27'd0, cfg_fll_shift};
      14'h084: value = {1'b0, cfg_fll_limit};
      14'h088: value = {16'd0, cfg_trim_gain};
      14'h09C: value = {28'd0, cfg_fit_block_shift};
      14'h0A0: value = cfg_c0;
      14'h0A4: value = cfg_c1;
      14'h0A8: value = cfg_c2;
      default: begin
        if (addr >= 14'h0C0 && addr <= 14'h0DC) begin
          value = cfg_pred_rate[32 * ((addr - 14'h0C0) >> 2) +: 32];
        end else begin
          return 1'b0;
        end
      end
    endcase
    return 1'b1;
  endfunction

  // expected value of an RO register from the stimulus
  function automatic logic [31:0] read_only_value(input logic [13:0] addr);
    case (addr)
      14'h000: return ID_VALUE;
      14'h008: return {29'd0, fit_clearing, fit_hold_effective, acq_busy};
      14'h020: return 32'(epoch_steps);
      14'h024: return complete_ms;
      14'h028: return {20'd0, epoch_temp};
      14'h02C: return {{12{trim_word[19]}}, trim_word};
      14'h034: return {24'd0, perf_dump_cycles};
      14'h05C: return {28'd0, result_write};
      14'h064: return {16'd0, acq_done_count};
      14'h090: return {16'd0, fit_copy_block};
      14'h094: return {16'd0, fit_missed};
      14'h098: return {16'd0, fit_block};
      default: return 'x;
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Address helpers
  // ------------------------------------------------------------------
  function automatic logic [13:0] rf_address(input int entry);
    return 14'(14'h100 + 4 * entry);
  endfunction

  function automatic logic [13:0] ram_address(input int bank, input int word, input int half);
    return 14'(14'h800 + 14'h800 * bank + 8 * word + 4 * half);
  endfunction

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  // Step of a reset sweep that covers a slow transfer at any clock ratio
  function automatic real sweep_step_ns(input int hclk_count, input int clk_count, input int steps);
    return (real'(hclk_count) * real'(hclk_ps) + real'(clk_count) * real'(clk_ps)) / 1000.0 / real'(steps);
  endfunction

  // The fabric reset is asserted and released at hclk edges; a transfer
  // queued before the release goes out in the first cycle after it.
  task automatic fabric_reset(input int cycles, input int after_id = -1, input logic [13:0] after_addr = '0,
                              input logic after_write = 1'b0, input logic [31:0] after_wdata = '0);
    int id;
    @(negedge hclk);
    hresetn_next = 1'b0;
    hclk_cycles(cycles);
    if (after_id >= 0) begin
      issue(after_write, after_addr, after_wdata, id);
    end
    hresetn_next = 1'b1;
    @(negedge hclk);
  endtask

  // The compute reset asserts asynchronously and releases on a clk edge
  task automatic compute_reset(input real offset_ns, input int cycles);
    #(offset_ns);
    rst_n_clk = 1'b0;
    epoch_steps = 0;
    epoch_temp  = '0;
    repeat (cycles) @(posedge clk);
    rst_n_clk <= 1'b1;
    @(posedge clk);
  endtask

  task automatic compute_reset_one_cycle();
    @(posedge clk);
    rst_n_clk <= 1'b0;
    epoch_steps = 0;
    epoch_temp  = '0;
    @(posedge clk);
    rst_n_clk <= 1'b1;
  endtask

  // Reads until one is OKAY, then checks that the next ones are OKAY too
  task automatic recover_after_compute_reset(input string what);
    logic [31:0] data;
    logic        error;
    int          errors_seen;
    errors_seen = 0;
    rf_memory[11] = 32'hC0DE_0011;
    forever begin
      read(rf_address(11), data, error);
      if (error === 1'b0) begin
        check(data === 32'hC0DE_0011, $sformatf("%s: recovery read returned 0x%08h", what, data));
        break;
      end
      errors_seen++;
      if (errors_seen > 6) begin
        check(1'b0, $sformatf("%s: no OKAY transfer after the compute reset", what));
        break;
      end
    end
    read_expect(rf_address(11), 32'hC0DE_0011, {what, ": second read after recovery"});
    read_expect(14'h000, ID_VALUE, {what, ": ID after recovery"});
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------
  task automatic test_reset_values();
    logic [31:0] value;
    foreach (csrs[index]) begin
      if (csrs[index].kind == KIND_RO) begin
        read_expect(csrs[index].addr, read_only_value(csrs[index].addr), "reset value");
      end else begin
        read_expect(csrs[index].addr, csrs[index].reset, "reset value");
      end
      if (output_of(csrs[index].addr, value)) begin
        check(value === csrs[index].reset, $sformatf("reset value of output behind 0x%03h", csrs[index].addr));
      end
    end
    check(!cfg_fit_hold, "cfg_fit_hold reset value");
  endtask

  task automatic test_unmapped();
    logic [13:0] addr;
    int          rf_before;
    int          ram_before;
    rf_before  = rf_requests;
    ram_before = ram_requests;
    for (int offset = 0; offset < 14'h100; offset += 4) begin
      if (!is_csr(14'(offset))) begin
        read_expect_error(14'(offset), "CSR hole");
        write_expect(14'(offset), 32'hFFFF_FFFF, 1'b1, "CSR hole");
      end
    end
    // outside the map
    for (int index = 0; index < 24; index++) begin
      case (index % 6)
        0: addr = 14'h1A0 + 14'(4 * ($urandom % 24));
        1: addr = 14'h200 + 14'(4 * ($urandom % 384));
        2: addr = 14'h1800 + 14'(4 * ($urandom % 2560));
        3: addr = 14'h3FFC;
        4: addr = 14'h1A0;
        default: addr = 14'h7FC;
      endcase
      read_expect_error(addr, "outside the map");
      write_expect(addr, 32'h1234_5678, 1'b1, "outside the map");
    end
    check(rf_requests == rf_before, "unmapped access reached the register file");
    check(ram_requests == ram_before, "unmapped access reached the SRAM port");
  endtask

  task automatic test_access_types();
    logic [31:0] value;
    logic [31:0] pattern;
    int          count;
    int          stops;

    // RW registers
    foreach (csrs[index]) begin
      if (csrs[index].kind == KIND_RW) begin
        for (int round = 0; round < 3; round++) begin
          case (round)
            0: pattern = 32'hFFFF_FFFF;
            1: pattern = 32'h0000_0000;
            default: pattern = $urandom;
          endcase
          // keep ACQ_OFFSET and FIT_BLOCK_SHIFT in range
          if (csrs[index].addr == 14'h050) begin
            pattern[10:0] = 11'(pattern[10:0] % 2046);
          end
          if (csrs[index].addr == 14'h09C) begin
            pattern[3:0] = 4'(pattern[3:0] % 11);
          end
          write_expect(csrs[index].addr, pattern, 1'b0, "RW");
          read_expect(csrs[index].addr, pattern & csrs[index].mask, "RW read back");
          if (output_of(csrs[index].addr, value)) begin
            check(value === (pattern & csrs[index].mask), $sformatf("output behind 0x%03h", csrs[index].addr));
          end
        end
      end
    end

    // RO registers: the status follows the inputs, writes get ERROR
    for (int round = 0; round < 3; round++) begin
      set_status(round == 0 ? 32'hFFFF_FFFF : $urandom);
      foreach (csrs[index]) begin
        if (csrs[index].kind == KIND_RO) begin
          read_expect(csrs[index].addr, read_only_value(csrs[index].addr), "RO");
          write_expect(csrs[index].addr, $urandom, 1'b1, "RO write");
          read_expect(csrs[index].addr, read_only_value(csrs[index].addr), "RO after write");
        end
      end
    end
    set_status(32'h0);

    // EPOCH_COUNT and TEMP follow the epoch steps only
    temp_value <= 12'hABC;
    pulse_epoch();
    pulse_epoch();
    @(posedge clk);
    smp_tick <= 1'b1;
    @(posedge clk);
    smp_tick <= 1'b0;
    temp_value <= 12'h123;
    read_expect(14'h020, 32'(epoch_steps), "EPOCH_COUNT");
    read_expect(14'h028, 32'hABC, "TEMP at the last epoch step");

    // TRIM sign extension
    @(posedge clk);
    trim_word <= 20'h8_0001;
    @(posedge clk);
    read_expect(14'h02C, 32'hFFF8_0001, "TRIM negative");
    trim_word <= 20'h7_FFFF;
    @(posedge clk);
    read_expect(14'h02C, 32'h0007_FFFF, "TRIM positive");

    // PERF_PASS: reads the unit's figure, a write clears it
    perf_pass_cycles <= 16'h0817;
    count = perf_clear_count;
    read_expect(14'h030, 32'h0817, "PERF_PASS");
    write_expect(14'h030, 32'h0, 1'b0, "PERF_PASS clear");
    write_expect(14'h030, 32'hFFFF_FFFF, 1'b0, "PERF_PASS clear");
    clk_cycles(2);
    check(perf_clear_count == count + 2, "perf_clear pulses");
    perf_pass_cycles <= 16'h0000;

    // ACQ_OFFSET range
    write_expect(14'h050, 32'd2045, 1'b0, "ACQ_OFFSET 2045");
    write_expect(14'h050, 32'd2046, 1'b1, "ACQ_OFFSET 2046");
    write_expect(14'h050, 32'd2047, 1'b1, "ACQ_OFFSET 2047");
    read_expect(14'h050, 32'd2045, "ACQ_OFFSET after refused writes");
    check(cfg_acq_offset == 11'd2045, "cfg_acq_offset kept");
    write_expect(14'h050, 32'hFFFF_F801, 1'b0, "ACQ_OFFSET upper bits ignored");
    read_expect(14'h050, 32'd1, "ACQ_OFFSET upper bits ignored");

    // FIT_BLOCK_SHIFT range
    write_expect(14'h09C, 32'd10, 1'b0, "FIT_BLOCK_SHIFT 10");
    write_expect(14'h09C, 32'd11, 1'b1, "FIT_BLOCK_SHIFT 11");
    write_expect(14'h09C, 32'd15, 1'b1, "FIT_BLOCK_SHIFT 15");
    read_expect(14'h09C, 32'd10, "FIT_BLOCK_SHIFT after refused writes");
    check(cfg_fit_block_shift == 4'd10, "cfg_fit_block_shift kept");
    write_expect(14'h09C, 32'hFFFF_FFF0, 1'b0, "FIT_BLOCK_SHIFT upper bits ignored");
    read_expect(14'h09C, 32'd0, "FIT_BLOCK_SHIFT 0");

    // ACQ_START
    read_expect(14'h058, 32'h0, "ACQ_START reads 0");
    @(posedge clk);
    acq_busy <= 1'b0;
    count = acq_start_count;
    write_expect(14'h058, 32'h1, 1'b0, "ACQ_START idle");
    clk_cycles(2);
    check(acq_start_count == count + 1, "acq_start pulse");
    write_expect(14'h058, 32'h0, 1'b0, "ACQ_START 0");
    clk_cycles(2);
    check(acq_start_count == count + 1, "no acq_start pulse on 0");
    @(posedge clk);
    acq_busy <= 1'b1;
    count = acq_start_count;
    stops = acq_stop_count;
    write_expect(14'h058, 32'h1, 1'b1, "ACQ_START while busy");
    write_expect(14'h058, 32'h3, 1'b1, "ACQ_START and STOP while busy");
    clk_cycles(2);
    check(acq_start_count == count && acq_stop_count == stops, "refused ACQ_START had an effect");
    write_expect(14'h058, 32'h2, 1'b0, "ACQ_STOP while busy");
    clk_cycles(2);
    check(acq_stop_count == stops + 1, "acq_stop pulse");
    @(posedge clk);
    acq_busy <= 1'b0;
    write_expect(14'h058, 32'h3, 1'b0, "ACQ_START and STOP idle");
    clk_cycles(2);
    check(acq_start_count == count + 1 && acq_stop_count == stops + 2, "ACQ_START and STOP pulses");

    // POLY_COMMIT
    count = poly_commit_count;
    read_expect(14'h0AC, 32'h0, "POLY_COMMIT reads 0");
    write_expect(14'h0AC, 32'h0, 1'b0, "POLY_COMMIT 0");
    clk_cycles(2);
    check(poly_commit_count == count, "no poly_commit on 0");
    write_expect(14'h0AC, 32'h1, 1'b0, "POLY_COMMIT 1");
    clk_cycles(2);
    check(poly_commit_count == count + 1, "poly_commit pulse");

    // FIT_CONTROL
    count = fit_clear_count;
    write_expect(14'h08C, 32'h2, 1'b0, "FIT_CONTROL HOLD");
    clk_cycles(2);
    check(cfg_fit_hold === 1'b1 && fit_clear_count == count, "HOLD set without a clear");
    read_expect(14'h08C, 32'h2, "FIT_CONTROL HOLD read back");
    write_expect(14'h08C, 32'h1, 1'b0, "FIT_CONTROL CLEAR");
    clk_cycles(2);
    check(cfg_fit_hold === 1'b0 && fit_clear_count == count + 1, "CLEAR pulse, HOLD written 0");
    @(posedge clk);
    fit_clearing <= 1'b1;
    read_expect(14'h08C, 32'h1, "FIT_CONTROL CLEAR reads 1 while clearing");
    read_expect(14'h008, 32'h4, "STATUS FIT_CLEARING");
    @(posedge clk);
    fit_clearing <= 1'b0;
    read_expect(14'h08C, 32'h0, "FIT_CONTROL CLEAR done");

    // IRQ_STATUS: set by the events, cleared by writing 1
    write_expect(14'h00C, 32'h0, 1'b0, "IRQ_ENABLE off");
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      pulse_event(bit_index);
    end
    read_expect(14'h010, 32'hFF, "IRQ_STATUS all set");
    write_expect(14'h010, 32'h0000_0000, 1'b0, "IRQ_STATUS write 0");
    read_expect(14'h010, 32'hFF, "IRQ_STATUS write 0 clears nothing");
    write_expect(14'h010, 32'hFFFF_FF5A, 1'b0, "IRQ_STATUS clear some");
    read_expect(14'h010, 32'hA5, "IRQ_STATUS W1C");
    write_expect(14'h010, 32'hFF, 1'b0, "IRQ_STATUS clear all");
    read_expect(14'h010, 32'h00, "IRQ_STATUS cleared");
    check(irq === 1'b0, "irq with no enabled bits");
  endtask

  task automatic test_size_and_alignment();
    int          id;
    logic [31:0] data;
    logic        error;
    int          rf_before;
    write_expect(14'h0C4, 32'h1111_2222, 1'b0, "set PRED_RATE[1]");
    rf_before = rf_requests;
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        issue(1'b1, 14'h0C4, 32'hDEAD_0000 | 32'(size), id, 3'(size));
        await(id, data, error);
        check(error === 1'b1, $sformatf("hsize %0d write not ERROR", size));
        check(result_waits[id] == 1, "hsize ERROR not at once");
        issue(1'b0, rf_address(3), 32'h0, id, 3'(size));
        await(id, data, error);
        check(error === 1'b1, $sformatf("hsize %0d read not ERROR", size));
      end
    end
    for (int low = 1; low < 4; low++) begin
      issue(1'b1, 14'(14'h0C4 + low), 32'hBEEF_0000, id);
      await(id, data, error);
      check(error === 1'b1, $sformatf("haddr[1:0] = %0d write not ERROR", low));
      issue(1'b0, 14'(14'h0C4 + low), 32'h0, id);
      await(id, data, error);
      check(error === 1'b1, $sformatf("haddr[1:0] = %0d read not ERROR", low));
    end
    read_expect(14'h0C4, 32'h1111_2222, "PRED_RATE[1] after refused writes");
    check(rf_requests == rf_before, "refused transfer reached the register file");
  endtask

  task automatic test_idle_and_busy();
    int          id [6];
    logic [31:0] data;
    logic        error;
    write_expect(14'h004, 32'h0, 1'b0, "CONTROL cleared");
    issue(1'b0, 14'h000, 32'h0, id[0], 3'd2, 2'b00);
    issue(1'b1, 14'h004, 32'h0, id[1], 3'd2, 2'b01);
    issue(1'b1, 14'h004, 32'h3, id[2], 3'd2, 2'b10, 1'b0);
    issue(1'b0, 14'h000, 32'h0, id[3], 3'd0, 2'b00);
    issue(1'b0, 14'h000, 32'h0, id[4], 3'd2, 2'b10);
    issue(1'b0, 14'h002, 32'h0, id[5], 3'd2, 2'b11, 1'b0);
    for (int index = 0; index < 6; index++) begin
      await(id[index], data, error);
      if (index == 4) begin
        check(error === 1'b0 && data === ID_VALUE, "read between IDLE transfers");
      end else begin
        check(error === 1'b0 && result_waits[id[index]] == 0, $sformatf("IDLE/BUSY/unselected %0d not zero-wait OKAY", index));
      end
    end
    read_expect(14'h004, 32'h0, "unselected write had no effect");
  endtask

  task automatic test_register_file();
    int          requests;
    for (int entry = 0; entry < 40; entry++) begin
      rf_memory[entry] = {8'hE0, 8'(entry), 16'($urandom)};
    end
    rf_latency = 3;
    requests = rf_requests;
    for (int entry = 0; entry < 40; entry++) begin
      read_expect(rf_address(entry), rf_memory[entry], "register file read");
    end
    check(rf_requests == requests + 40, "every register-file read crossed");

    // stopped channels take every write
    running = 8'h00;
    for (int entry = 0; entry < 40; entry++) begin
      write_expect(rf_address(entry), {8'hA0, 8'(entry), 16'h5555}, 1'b0, "register file write, stopped");
      check(rf_memory[entry] === {8'hA0, 8'(entry), 16'h5555}, "register file write data");
    end

    // running channels refuse phase and Gold-state writes
    running = 8'b1010_0101;
    for (int entry = 0; entry < 40; entry++) begin
      logic refused;
      if (entry >= 32) begin
        refused = running[entry - 32];
      end else begin
        refused = running[entry / 4] && (entry % 2 == 0);
      end
      write_expect(rf_address(entry), 32'h7777_0000 | 32'(entry), refused, "register file write, running");
      check(rf_memory[entry] === (refused ? {8'hA0, 8'(entry), 16'h5555} : 32'h7777_0000 | 32'(entry)),
            "register file write effect");
    end
    running = 8'h00;

    // a slow register file
    rf_latency = 20;
    rf_memory[5] = 32'h5105_5105;
    read_expect(rf_address(5), 32'h5105_5105, "slow register file read");
    rf_latency = 3;
  endtask

  task automatic test_back_to_back();
    int          id [16];
    logic [31:0] data;
    logic        error;
    logic [31:0] value [16];
    for (int index = 0; index < 8; index++) begin
      value[index] = $urandom;
    end
    rf_memory[20] = 32'h2020_2020;
    ram_memory[1][7] = 64'h7777_1111_7777_0000;
    // writes and reads with no idle cycle between them
    for (int index = 0; index < 8; index++) begin
      issue(1'b1, 14'(14'h0C0 + 4 * index), value[index], id[index]);
    end
    for (int index = 0; index < 8; index++) begin
      issue(1'b0, 14'(14'h0C0 + 4 * (7 - index)), 32'h0, id[8 + index]);
    end
    for (int index = 0; index < 16; index++) begin
      await(id[index], data, error);
      check(error === 1'b0, "back-to-back transfer got ERROR");
      if (index >= 8) begin
        check(data === value[15 - index], $sformatf("back-to-back read %0d = 0x%08h", index, data));
      end
    end
    // mixed kinds, including errors and a buffered half
    issue(1'b0, rf_address(20), 32'h0, id[0]);
    issue(1'b0, ram_address(1, 7, 0), 32'h0, id[1]);
    issue(1'b0, ram_address(1, 7, 1), 32'h0, id[2]);
    issue(1'b1, 14'h0000, 32'h0, id[3]);
    issue(1'b0, 14'h0000, 32'h0, id[4], 3'd1);
    issue(1'b0, 14'h0000, 32'h0, id[5]);
    issue(1'b1, ram_address(0, 1, 0), 32'h0, id[6]);
    issue(1'b0, 14'h004, 32'h0, id[7]);
    await(id[0], data, error);
    check(!error && data === 32'h2020_2020, "mixed: register file");
    await(id[1], data, error);
    check(!error && data === 32'h7777_0000, "mixed: SRAM low");
    await(id[2], data, error);
    check(!error && data === 32'h7777_1111 && result_waits[id[2]] == 0, "mixed: SRAM high from the buffer");
    await(id[3], data, error);
    check(error === 1'b1, "mixed: ID write");
    await(id[4], data, error);
    check(error === 1'b1, "mixed: byte read");
    await(id[5], data, error);
    check(!error && data === ID_VALUE, "mixed: ID read");
    await(id[6], data, error);
    check(error === 1'b1, "mixed: SRAM write");
    await(id[7], data, error);
    check(error === 1'b0, "mixed: CONTROL read");
  endtask

  task automatic test_polling();
    int          id;
    logic [31:0] data;
    logic        error;
    logic [31:0] value_low;
    logic [31:0] value_high;
    int          epochs_before;
    // two status registers in one 64-bit word, both changing
    count_complete_ms = 1'b1;
    run_epochs = 1'b1;
    for (int round = 0; round < 12; round++) begin
      @(negedge hclk);
      epochs_before = epoch_steps;
      issue(1'b0, 14'h020, 32'h0, id);
      await(id, data, error);
      check(!error && data >= 32'(epochs_before) && data <= 32'(epoch_steps),
            $sformatf("EPOCH_COUNT poll %0d: %0d not in [%0d, %0d]", round, data, epochs_before, epoch_steps));
      value_low = complete_ms;
      issue(1'b0, 14'h024, 32'h0, id);
      await(id, data, error);
      value_high = complete_ms;
      check(!error && data >= value_low && data <= value_high,
            $sformatf("COMPLETE_MS poll %0d: %0d not in [%0d, %0d]", round, data, value_low, value_high));
    end
    count_complete_ms = 1'b0;
    run_epochs = 1'b0;
    clk_cycles(8);

    // a moving register-file entry
    rf_count_entry0 = 1'b1;
    rf_latency = 3;
    for (int round = 0; round < 6; round++) begin
      value_low = rf_memory[0];
      issue(1'b0, rf_address(0), 32'h0, id);
      await(id, data, error);
      value_high = rf_memory[0];
      check(!error && data >= value_low && data <= value_high, "moving register-file entry");
      read_expect(rf_address(1), rf_memory[1], "register-file neighbour");
    end
    rf_count_entry0 = 1'b0;
  endtask

  task automatic test_sram();
    logic [31:0] data;
    int          requests;
    int          id;
    for (int bank = 0; bank < 2; bank++) begin
      for (int word = 0; word < 256; word++) begin
        ram_memory[bank][word] = {4'(bank), 4'h1, 8'(word), 16'($urandom), 4'(bank), 4'h0, 8'(word), 16'($urandom)};
      end
    end

    // every word and half of both SRAMs, low then high
    for (int bank = 0; bank < 2; bank++) begin
      for (int word = 0; word < 256; word += 17) begin
        requests = ram_requests;
        read_expect(ram_address(bank, word, 0), ram_memory[bank][word][31:0], "SRAM low");
        read_expect(ram_address(bank, word, 1), ram_memory[bank][word][63:32], "SRAM high buffered");
        check(ram_requests == requests + 1, "SRAM pair crossed once");
      end
    end
    read_expect(ram_address(0, 255, 1), ram_memory[0][255][63:32], "SRAM last word high");
    read_expect(ram_address(1, 0, 0), ram_memory[1][0][31:0], "SRAM1 first word low");

    // low then high: the high half is the word of the crossing
    requests = ram_requests;
    read_expect(ram_address(0, 3, 0), ram_memory[0][3][31:0], "low then high: low");
    data = ram_memory[0][3][63:32];
    ram_memory[0][3] = ~ram_memory[0][3];
    read_expect(ram_address(0, 3, 1), data, "low then high: buffered high");
    check(ram_requests == requests + 1, "low then high crossed once");

    // high then low
    requests = ram_requests;
    read_expect(ram_address(1, 9, 1), ram_memory[1][9][63:32], "high then low: high");
    data = ram_memory[1][9][31:0];
    ram_memory[1][9] = ~ram_memory[1][9];
    read_expect(ram_address(1, 9, 0), data, "high then low: buffered low");
    check(ram_requests == requests + 1, "high then low crossed once");

    // the buffer answers one read only
    requests = ram_requests;
    read_expect(ram_address(1, 10, 0), ram_memory[1][10][31:0], "single use: low");
    read_expect(ram_address(1, 10, 1), ram_memory[1][10][63:32], "single use: high");
    ram_memory[1][10] = ~ram_memory[1][10];
    read_expect(ram_address(1, 10, 1), ram_memory[1][10][63:32], "single use: high again crosses");
    check(ram_requests == requests + 2, "single use crossed twice");

    // low, an unrelated read, then high: must cross
    requests = ram_requests;
    read_expect(ram_address(0, 4, 0), ram_memory[0][4][31:0], "unrelated read: low");
    ram_memory[0][4] = ~ram_memory[0][4];
    read_expect(14'h000, ID_VALUE, "unrelated read");
    read_expect(ram_address(0, 4, 1), ram_memory[0][4][63:32], "unrelated read: high crosses");
    check(ram_requests == requests + 2, "unrelated read: two crossings");

    // low, a write, then high
    requests = ram_requests;
    read_expect(ram_address(0, 5, 0), ram_memory[0][5][31:0], "write between: low");
    ram_memory[0][5] = ~ram_memory[0][5];
    write_expect(14'h004, 32'h1, 1'b0, "write between");
    read_expect(ram_address(0, 5, 1), ram_memory[0][5][63:32], "write between: high crosses");
    check(ram_requests == requests + 2, "write between: two crossings");

    // low, an error, then high
    requests = ram_requests;
    read_expect(ram_address(0, 6, 0), ram_memory[0][6][31:0], "error between: low");
    ram_memory[0][6] = ~ram_memory[0][6];
    read_expect_error(14'h03C, "error between");
    read_expect(ram_address(0, 6, 1), ram_memory[0][6][63:32], "error between: high crosses");
    check(ram_requests == requests + 2, "error between: two crossings");

    // low, a misaligned read, then high
    requests = ram_requests;
    read_expect(ram_address(0, 8, 0), ram_memory[0][8][31:0], "misaligned between: low");
    ram_memory[0][8] = ~ram_memory[0][8];
    read_expect_error(14'(ram_address(0, 8, 1) + 14'd1), "misaligned between");
    read_expect(ram_address(0, 8, 1), ram_memory[0][8][63:32], "misaligned between: high crosses");
    check(ram_requests == requests + 2, "misaligned between: two crossings");

    // same half twice
    requests = ram_requests;
    read_expect(ram_address(1, 11, 0), ram_memory[1][11][31:0], "same half: first");
    ram_memory[1][11] = ~ram_memory[1][11];
    read_expect(ram_address(1, 11, 0), ram_memory[1][11][31:0], "same half: second crosses");
    check(ram_requests == requests + 2, "same half: two crossings");

    // same word address in the other SRAM
    requests = ram_requests;
    read_expect(ram_address(0, 12, 0), ram_memory[0][12][31:0], "other SRAM: low");
    read_expect(ram_address(1, 12, 1), ram_memory[1][12][63:32], "other SRAM: high crosses");
    check(ram_requests == requests + 2, "other SRAM: two crossings");

    // IDLE cycles and unselected transfers are not transfers of this slave
    requests = ram_requests;
    read_expect(ram_address(1, 13, 0), ram_memory[1][13][31:0], "idle between: low");
    data = ram_memory[1][13][63:32];
    ram_memory[1][13] = ~ram_memory[1][13];
    hclk_cycles(5);
    issue(1'b1, 14'h004, 32'h0, id, 3'd2, 2'b10, 1'b0);
    issue(1'b0, 14'h004, 32'h0, id, 3'd2, 2'b00);
    read_expect(ram_address(1, 13, 1), data, "idle between: high buffered");
    check(ram_requests == requests + 1, "idle between: one crossing");

    // writes to the SRAMs get ERROR
    requests = ram_requests;
    write_expect(ram_address(0, 1, 0), 32'h0, 1'b1, "SRAM0 write");
    write_expect(ram_address(1, 1, 1), 32'h0, 1'b1, "SRAM1 write");
    check(ram_requests == requests, "SRAM write reached the port");

    // a buffered half does not outlive a register-file read
    requests = ram_requests;
    read_expect(ram_address(0, 14, 1), ram_memory[0][14][63:32], "rf between: high");
    ram_memory[0][14] = ~ram_memory[0][14];
    read_expect(rf_address(2), rf_memory[2], "rf between");
    read_expect(ram_address(0, 14, 0), ram_memory[0][14][31:0], "rf between: low crosses");
    check(ram_requests == requests + 2, "rf between: two crossings");
  endtask

  // Raises irq_acq_slot in the cycle where a write to IRQ_STATUS takes effect
  bit collide_irq = 1'b0;

  always @(posedge clk) begin
    if (collide_irq && dut.u_host_regs.state == 3'd1 && dut.u_host_regs.access_write
        && dut.u_host_regs.access_addr == 12'h004) begin
      irq_acq_slot <= 1'b1;
    end else if (collide_irq) begin
      irq_acq_slot <= 1'b0;
    end
  end

  task automatic test_irq_collision();
    write_expect(14'h010, 32'hFF, 1'b0, "collision: clear");
    pulse_event(2);
    pulse_event(3);
    read_expect(14'h010, 32'h0C, "collision: two bits set");
    collide_irq = 1'b1;
    write_expect(14'h010, 32'h0C, 1'b0, "collision: clear both");
    collide_irq = 1'b0;
    clk_cycles(2);
    read_expect(14'h010, 32'h04, "collision: event in the clearing cycle stays set");
    write_expect(14'h010, 32'hFF, 1'b0, "collision: clear");
    read_expect(14'h010, 32'h00, "collision: cleared");
  endtask

  // the irq path is two clk registers and an hclk synchronizer
  task automatic irq_settle();
    clk_cycles(3);
    hclk_cycles(3);
  endtask

  task automatic test_irq();
    write_expect(14'h010, 32'hFF, 1'b0, "IRQ_STATUS clear");
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      write_expect(14'h00C, 32'(1 << bit_index), 1'b0, "IRQ_ENABLE one bit");
      // another bit does not raise irq
      pulse_event((bit_index + 1) % 8);
      irq_settle();
      check(irq === 1'b0, $sformatf("irq raised by disabled bit %0d", (bit_index + 1) % 8));
      pulse_event(bit_index);
      irq_settle();
      check(irq === 1'b1, $sformatf("irq not raised by bit %0d", bit_index));
      read_expect(14'h010, 32'(1 << bit_index) | 32'(1 << ((bit_index + 1) % 8)), "IRQ_STATUS with irq");
      write_expect(14'h010, 32'(1 << ((bit_index + 1) % 8)), 1'b0, "clear the disabled bit");
      irq_settle();
      check(irq === 1'b1, "irq kept by its own bit");
      write_expect(14'h010, 32'(1 << bit_index), 1'b0, "clear the enabled bit");
      irq_settle();
      check(irq === 1'b0, $sformatf("irq not cleared with bit %0d", bit_index));
    end
    // enable after the event
    pulse_event(3);
    write_expect(14'h00C, 32'h08, 1'b0, "IRQ_ENABLE after the event");
    irq_settle();
    check(irq === 1'b1, "irq from a bit enabled later");
    write_expect(14'h00C, 32'h00, 1'b0, "IRQ_ENABLE off");
    irq_settle();
    check(irq === 1'b0, "irq off with enable off");
    write_expect(14'h00C, 32'h08, 1'b0, "IRQ_ENABLE on again");
    irq_settle();
    check(irq === 1'b1, "irq on again");
    // irq is 0 during a fabric reset and returns after it
    fabric_reset(fabric_reset_cycles + 2);
    irq_settle();
    check(irq === 1'b1, "irq after the fabric reset");
    write_expect(14'h010, 32'hFF, 1'b0, "IRQ_STATUS clear");
    write_expect(14'h00C, 32'h00, 1'b0, "IRQ_ENABLE off");
  endtask

  // A fabric reset at every point of a slow transfer, then a transfer in
  // the first cycle after it.
  task automatic test_fabric_reset();
    logic [31:0] data;
    logic        error;
    int          first_id;
    int          after_id;
    int          abandoned_count;
    int          taken_before_reset;
    time         reset_time;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [13:0] after_addr;
    logic [31:0] after_expect;
    logic        after_write;
    logic [31:0] final_value;

    abandoned_count    = 0;
    taken_before_reset = 0;
    for (int kind = 0; kind < 4; kind++) begin
      for (int delay = 0; delay < 22; delay++) begin
        rf_latency = 20;
        old_value = rf_memory[5];
        new_value = $urandom;
        rf_memory[6] = 32'h0606_0000 | 32'(delay);
        rf_memory[7] = 32'h0707_0000 | 32'(delay);
        write_expect(14'h0CC, 32'hCC00_0000, 1'b0, "fabric reset: PRED_RATE[3] setup");
        rf_watch_entry = 5;
        rf_watch_seen  = 1'b0;

        // the transfer that the fabric reset cuts off
        case (kind)
          0: issue(1'b1, rf_address(5), new_value, first_id);
          1: issue(1'b0, rf_address(6), 32'h0, first_id);
          2: issue(1'b1, 14'h0CC, new_value, first_id);
          default: issue(1'b0, ram_address(0, 20, 1), 32'h0, first_id);
        endcase
        #(real'(delay) * sweep_step_ns(12, 26, 22));
        reset_time = $time;

        // the transfer in the first cycle after the reset
        case (delay % 4)
          0: begin
            after_write  = 1'b0;
            after_addr   = rf_address(7);
            after_expect = rf_memory[7];
          end
          1: begin
            after_write  = 1'b0;
            after_addr   = 14'h000;
            after_expect = ID_VALUE;
          end
          2: begin
            after_write  = 1'b0;
            after_addr   = ram_address(0, 21, 0);
            after_expect = ram_memory[0][21][31:0];
          end
          default: begin
            after_write  = 1'b1;
            after_addr   = 14'h0D0;
            after_expect = 32'hD0D0_0000 | 32'(delay);
          end
        endcase
        @(negedge hclk);
        hresetn_next = 1'b0;
        hclk_cycles(fabric_reset_cycles);
        issue(after_write, after_addr, after_expect, after_id);
        hresetn_next = 1'b1;

        await(after_id, data, error);
        check(error === 1'b0, $sformatf("fabric reset kind %0d delay %0d: transfer after reset got ERROR", kind, delay));
        if (!after_write) begin
          check(data === after_expect, $sformatf("fabric reset kind %0d delay %0d: read after reset 0x%08h, expected 0x%08h",
                                                 kind, delay, data, after_expect));
        end else begin
          check(cfg_pred_rate[32 * 4 +: 32] === after_expect, "fabric reset: write after reset");
        end
        await(first_id, data, error);
        if (!result_abandoned[first_id]) begin
          check(error === 1'b0, $sformatf("fabric reset kind %0d delay %0d: completed first transfer got ERROR", kind, delay));
          if (kind == 1) begin
            check(data === rf_memory[6], "fabric reset: completed first read");
          end else if (kind == 3) begin
            check(data === ram_memory[0][20][63:32], "fabric reset: completed first SRAM read");
          end
        end else begin
          abandoned_count++;
        end

        // the compute side finished what it had taken
        clk_cycles(30);
        case (kind)
          0: begin
            if (rf_watch_seen) begin
              check(rf_memory[5] === new_value, $sformatf("fabric reset delay %0d: taken write not made", delay));
              if (rf_watch_time < reset_time && result_abandoned[first_id]) begin
                taken_before_reset++;
              end
            end else begin
              check(rf_memory[5] === old_value, $sformatf("fabric reset delay %0d: write made without a request", delay));
            end
          end
          2: begin
            read(14'h0CC, final_value, error);
            check(!error && (final_value === new_value || final_value === 32'hCC00_0000),
                  $sformatf("fabric reset delay %0d: PRED_RATE[3] = 0x%08h", delay, final_value));
            check(cfg_pred_rate[32 * 3 +: 32] === final_value, "fabric reset: PRED_RATE[3] output");
          end
          default: begin
          end
        endcase
        check(!rf_busy && !ram_busy, "fabric reset: stand-ins left busy");
        read_expect(14'h000, ID_VALUE, "fabric reset: later read");
      end
    end
    rf_watch_entry = -1;
    $display("fabric reset: %0d transfers cut off, %0d writes finished after the reset", abandoned_count,
             taken_before_reset);
    check(taken_before_reset > 0, "fabric reset never hit an open register-file write");
    rf_latency = 3;
  endtask

  // A compute reset at every point of a slow transfer
  task automatic test_compute_reset_in_flight();
    logic [31:0] data;
    logic        error;
    int          first_id;
    int          seen;
    time         reset_time;
    int          lengths [3] = '{1, 4, 25};
    bit          open_at_reset;
    logic        first_error;
    logic [31:0] expected;
    int          open_count;

    open_count = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int length_index = 0; length_index < 3; length_index++) begin
        for (int delay = 0; delay < 16; delay++) begin
          rf_latency = 20;
          rf_memory[9] = 32'h0909_0000 | 32'(delay);
          expected = rf_memory[9];
          write_expect(14'h00C, 32'h5A, 1'b0, "compute reset: IRQ_ENABLE setup");
          seen = compute_reset_seen_count;
          rf_watch_entry = 12;
          rf_watch_seen  = 1'b0;
          case (kind)
            0: issue(1'b0, rf_address(9), 32'h0, first_id);
            1: issue(1'b1, rf_address(12), 32'h1212_0000 | 32'(delay), first_id);
            default: issue(1'b1, 14'h0D4, 32'hD4D4_0000, first_id);
          endcase
          #(real'(delay) * sweep_step_ns(10, 26, 16) + real'($urandom % clk_ps) / 1000.0);
          rf_busy_at_reset = 1'b0;
          if (lengths[length_index] == 1) begin
            compute_reset_one_cycle();
          end else begin
            compute_reset(0.0, lengths[length_index]);
          end
          reset_time = compute_reset_time;
          open_at_reset = rf_busy_at_reset;
          await(first_id, data, error);
          check(!result_abandoned[first_id], "compute reset: transfer in flight never ended");
          if (open_at_reset) begin
            open_count++;
            check(error === 1'b1, $sformatf("compute reset kind %0d length %0d delay %0d: open access not ERROR",
                                            kind, lengths[length_index], delay));
          end
          if (error === 1'b0 && kind == 0) begin
            check(data === expected, $sformatf("compute reset delay %0d: OKAY read with 0x%08h", delay, data));
          end
          // a transfer that ends with ERROR has no effect after the reset
          if (error === 1'b1 && kind == 1 && rf_watch_seen) begin
            check(rf_watch_time <= reset_time,
                  $sformatf("compute reset length %0d delay %0d: ERROR write taken at %0t after the reset at %0t",
                            lengths[length_index], delay, rf_watch_time, reset_time));
          end
          first_error = error;
          hclk_cycles(4);
          check(compute_reset_seen_count > seen, $sformatf("compute reset kind %0d length %0d delay %0d not seen",
                                                           kind, lengths[length_index], delay));
          recover_after_compute_reset($sformatf("compute reset kind %0d length %0d delay %0d",
                                                kind, lengths[length_index], delay));
          read_expect(14'h00C, 32'h0, "compute reset: IRQ_ENABLE back to reset");
          read(14'h0D4, data, error);
          check(error === 1'b0 && (data === 32'h0 || (kind == 2 && first_error === 1'b0 && data === 32'hD4D4_0000)),
                $sformatf("compute reset kind %0d length %0d delay %0d: PRED_RATE[5] = 0x%08h after the reset",
                          kind, lengths[length_index], delay, data));
          check(!rf_busy, "compute reset: stand-in left busy");
        end
      end
    end
    rf_watch_entry = -1;
    $display("compute reset in flight: %0d resets hit an open register-file access", open_count);
    check(open_count > 0, "compute reset never hit an open access");
    rf_latency = 3;
  endtask

  // A compute reset with the bus idle, and a transfer in the first cycle after it
  task automatic test_compute_reset_idle();
    logic [31:0] data;
    logic        error;
    int          id;
    int          seen;
    int          lengths [3] = '{1, 4, 25};
    int          requests;

    for (int length_index = 0; length_index < 3; length_index++) begin
      for (int phase = 0; phase < 8; phase++) begin
        rf_memory[10] = 32'h1010_0000 | 32'(phase);
        write_expect(14'h0C8, 32'hC8C8_C8C8, 1'b0, "idle compute reset: PRED_RATE[2] setup");
        seen = compute_reset_seen_count;
        hclk_cycles(1);
        #(real'(phase) * real'(hclk_ps) / 8000.0);
        if (lengths[length_index] == 1) begin
          compute_reset_one_cycle();
        end else begin
          compute_reset(0.0, lengths[length_index]);
        end
        // queued at the release: the master puts it in the next hclk cycle
        issue(1'b0, rf_address(10), 32'h0, id);
        await(id, data, error);
        check(error === 1'b1 || data === rf_memory[10],
              $sformatf("idle compute reset length %0d phase %0d: OKAY read with 0x%08h", lengths[length_index], phase, data));
        check(compute_reset_seen_count > seen, "idle compute reset not seen");
        recover_after_compute_reset($sformatf("idle compute reset length %0d phase %0d", lengths[length_index], phase));
        read_expect(14'h0C8, 32'h0, "idle compute reset: PRED_RATE[2] back to reset");
      end
    end

    // transfers during a long compute reset get ERROR without crossing
    rst_n_clk = 1'b0;
    epoch_steps = 0;
    epoch_temp  = '0;
    hclk_cycles(4);
    requests = rf_requests;
    for (int index = 0; index < 4; index++) begin
      read_expect_error(rf_address(1), "read in compute reset");
      write_expect(14'h004, 32'h3, 1'b1, "write in compute reset");
      read_expect_error(ram_address(0, 1, 0), "SRAM read in compute reset");
      check(result_waits[next_id - 1] == 1, "ERROR in compute reset not at once");
    end
    check(rf_requests == requests, "transfer in compute reset reached the register file");
    @(posedge clk);
    rst_n_clk <= 1'b1;
    @(posedge clk);
    recover_after_compute_reset("long compute reset");
    read_expect(14'h004, 32'h0, "CONTROL after a write in compute reset");
  endtask

  // Every compute register keeps its value through a fabric reset
  task automatic test_fabric_reset_keeps_registers();
    logic [31:0] pattern [$];
    logic [31:0] value;
    foreach (csrs[index]) begin
      value = $urandom;
      if (csrs[index].addr == 14'h050) begin
        value[10:0] = 11'(value[10:0] % 2046);
      end
      if (csrs[index].addr == 14'h09C) begin
        value[3:0] = 4'(value[3:0] % 11);
      end
      pattern.push_back(value);
      if (csrs[index].kind == KIND_RW) begin
        write_expect(csrs[index].addr, value, 1'b0, "keep: write");
      end
    end
    pulse_event(4);
    fabric_reset(fabric_reset_cycles + 3);
    foreach (csrs[index]) begin
      if (csrs[index].kind == KIND_RW) begin
        read_expect(csrs[index].addr, pattern[index] & csrs[index].mask, "kept through the fabric reset");
      end
    end
    read_expect(14'h010, 32'h10, "IRQ_STATUS kept through the fabric reset");
    write_expect(14'h010, 32'hFF, 1'b0, "keep: clear IRQ_STATUS");
  endtask

  // A buffered half does not survive a reset of either domain
  task automatic test_buffer_and_resets();
    int requests;
    requests = ram_requests;
    read_expect(ram_address(0, 30, 0), ram_memory[0][30][31:0], "buffer and fabric reset: low");
    ram_memory[0][30] = ~ram_memory[0][30];
    fabric_reset(fabric_reset_cycles);
    hclk_cycles(2);
    read_expect(ram_address(0, 30, 1), ram_memory[0][30][63:32], "buffer and fabric reset: high crosses");
    check(ram_requests == requests + 2, "buffer and fabric reset: two crossings");

    read_expect(ram_address(0, 31, 1), ram_memory[0][31][63:32], "buffer and compute reset: high");
    ram_memory[0][31] = ~ram_memory[0][31];
    compute_reset(1.3, 3);
    hclk_cycles(8);
    read_expect(ram_address(0, 31, 0), ram_memory[0][31][31:0], "buffer and compute reset: low crosses");
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  initial begin
    void'($urandom(seed));
    $display("host_if_tb: NUM_LANES %0d, hclk %0d ps, clk %0d ps, fabric reset %0d hclk cycles",
             NUM_LANES, hclk_ps, clk_ps, fabric_reset_cycles);
    for (int entry = 0; entry < 40; entry++) begin
      rf_memory[entry] = '0;
    end

    // both resets at power-up
    hclk_cycles(3);
    @(posedge clk);
    rst_n_clk <= 1'b1;
    hclk_cycles(2);
    hresetn_next = 1'b1;
    hclk_cycles(10);

    test_reset_values();
    test_unmapped();
    test_access_types();
    test_size_and_alignment();
    test_idle_and_busy();
    test_register_file();
    test_back_to_back();
    test_polling();
    test_sram();
    test_irq();
    test_irq_collision();
    test_fabric_reset();
    test_fabric_reset_keeps_registers();
    test_compute_reset_in_flight();
    test_compute_reset_idle();
    test_buffer_and_resets();
    test_reset_values();

    hclk_cycles(10);
    $display("host_if_tb: %0d checks, %0d errors", checks, errors);
    sequence_done = 1'b1;
    $finish;
  end

endmodule
