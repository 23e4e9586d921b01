// ------------------------------------------------------------------
// ahb_master.svh
// AHB-Lite master, other-slave model and protocol monitor
// ------------------------------------------------------------------

  localparam int          AHB_OPS       = 96;
  localparam logic [1:0]  TRANS_IDLE    = 2'b00;
  localparam logic [1:0]  TRANS_BUSY    = 2'b01;
  localparam logic [1:0]  TRANS_NONSEQ  = 2'b10;
  localparam logic [1:0]  TRANS_SEQ     = 2'b11;
  localparam int          HANG_CYCLES   = 4000;
  localparam real         DRIVE_DELAY   = 1.0;

  // ------------------------------------------------------------------
  // Transfer list
  // ------------------------------------------------------------------
  // A list of up to AHB_OPS transfers is run back to back: the address
  // phase of each transfer overlaps the data phase of the one before.
  // Inputs change 1 ns after a rising edge (DRIVE_DELAY) or at once
  // for a list's first address phase.
  logic        op_write      [AHB_OPS];
  logic [13:0] op_addr       [AHB_OPS];
  logic [31:0] op_wdata      [AHB_OPS];
  logic [2:0]  op_size       [AHB_OPS];
  logic [1:0]  op_trans      [AHB_OPS];
  logic        op_sel        [AHB_OPS];
  int          op_other_wait [AHB_OPS];
  logic [31:0] res_rdata     [AHB_OPS];
  logic        res_error     [AHB_OPS];
  logic        res_done      [AHB_OPS];
  int          res_cycles    [AHB_OPS];
  int          op_count      = 0;
  bit          ahb_aborted   = 1'b0;
  bit          hreset_event  = 1'b0;
  longint      hclk_cycles   = 0;
  longint      bus_busy_cycles = 0;

  // other slave on the same bus, for transfers with hsel low
  logic        other_phase = 1'b0;
  logic        other_ready = 1'b1;

  assign hready = other_phase ? other_ready : hreadyout;

  always @(posedge hclk) begin
    hclk_cycles <= hclk_cycles + 1;
  end

  task automatic ahb_clear();
    op_count = 0;
  endtask

  task automatic ahb_add(input logic write, input logic [13:0] addr, input logic [31:0] wdata,
                         input logic [2:0] size = 3'd2, input logic [1:0] trans = TRANS_NONSEQ,
                         input logic sel = 1'b1, input int other_wait = 0);
    if (op_count >= AHB_OPS) begin
      fail("transfer list overflow");
      return;
    end
    op_write[op_count]      = write;
    op_addr[op_count]       = addr;
    op_wdata[op_count]      = wdata;
    op_size[op_count]       = size;
    op_trans[op_count]      = trans;
    op_sel[op_count]        = sel;
    op_other_wait[op_count] = other_wait;
    res_done[op_count]      = 1'b0;
    res_error[op_count]     = 1'b0;
    res_rdata[op_count]     = '0;
    res_cycles[op_count]    = 0;
    op_count++;
  endtask

  task automatic drive_idle();
    hsel   <= 1'b0;
    htrans <= TRANS_IDLE;
    hwrite <= 1'b0;
    hsize  <= 3'd2;
    haddr  <= '0;
    other_phase <= 1'b0;
    other_ready <= 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Engine
  // ------------------------------------------------------------------
  // The engine is a clocked process: at each rising edge it sees the
  // bus as it stood in the cycle that ends there, as a master does, and
  // drives the next cycle's address and data phases behind the edge.
  // A transfer list is handed over through a request count.
  int          bus_requests    = 0;
  int          bus_completions = 0;
  bit          single_request  = 1'b0;
  logic        single_write;
  logic [13:0] single_addr;
  logic [31:0] single_wdata;
  logic [2:0]  single_size;

  bit          engine_active   = 1'b0;
  int          unknown_reads   = 0;
  bit          unknown_allowed = 1'b0;
  int          engine_present  = -1;
  int          engine_data     = -1;
  int          engine_next     = 0;
  int          engine_other    = 0;
  longint      engine_cycle    = 0;
  int          engine_started [AHB_OPS];

  // The list starts at once: its first address phase is driven now, so
  // that it is sampled at the next rising edge (the first edge after a
  // fabric reset, say). The clocked engine carries on from there.
  task automatic ahb_run();
    int ticket;
    #(0.5);
    if (engine_active) begin
      fail("bus master started twice");
      return;
    end
    if (single_request) begin
      ahb_clear();
      ahb_add(single_write, single_addr, single_wdata, single_size);
      single_request = 1'b0;
    end
    bus_requests++;
    ticket       = bus_requests;
    ahb_aborted  = 1'b0;
    hreset_event = 1'b0;
    if (op_count == 0) begin
      bus_completions++;
      return;
    end
    engine_active     = 1'b1;
    engine_present    = 0;
    engine_data       = -1;
    engine_next       = 1;
    engine_cycle      = 0;
    engine_started[0] = 0;
    hsel   = op_sel[0];
    haddr  = op_addr[0];
    htrans = op_trans[0];
    hwrite = op_write[0];
    hsize  = op_size[0];
    while (bus_completions != ticket) begin
      @(bus_completions);
    end
  endtask

  // one transfer, built by the engine itself
  task automatic ahb_single(input logic write, input logic [13:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size);
    single_write   = write;
    single_addr    = addr;
    single_wdata   = wdata;
    single_size    = size;
    single_request = 1'b1;
    ahb_run();
  endtask

  task automatic engine_finish(input bit aborted);
    ahb_aborted     = aborted;
    engine_active   = 1'b0;
    hsel           <= 1'b0;
    htrans         <= TRANS_IDLE;
    hwrite         <= 1'b0;
    haddr          <= '0;
    other_phase    <= 1'b0;
    other_ready    <= 1'b1;
    bus_completions = bus_completions + 1;
  endtask

  always @(posedge hclk) begin
    if (engine_active) begin
      engine_cycle++;
      if (!hresetn || hreset_event) begin
        hreset_event = 1'b0;
        engine_finish(1'b1);
      end else begin
        if (hready) begin
          if (engine_data >= 0) begin
            res_done[engine_data]   = 1'b1;
            res_error[engine_data]  = op_sel[engine_data] ? hresp : 1'b0;
            res_rdata[engine_data]  = hrdata;
            res_cycles[engine_data] = int'(engine_cycle) - engine_started[engine_data];
            // the first read that returns unknown data is reported, the
            // rest are counted and reported once at the end
            if (op_sel[engine_data] && !op_write[engine_data] && !hresp && $isunknown(hrdata)
                && !unknown_allowed) begin
              if (unknown_reads == 0) begin
                fail($sformatf("read of %04h returned unknown data %h", op_addr[engine_data], hrdata));
              end
              unknown_reads++;
            end
          end
          engine_data = -1;
          if (engine_present >= 0) begin
            if (op_trans[engine_present][1]) begin
              engine_data = engine_present;
              if (!op_sel[engine_present]) begin
                engine_other = op_other_wait[engine_present];
              end
            end else begin
              res_done[engine_present]   = 1'b1;
              res_cycles[engine_present] = int'(engine_cycle) - engine_started[engine_present];
            end
          end
          engine_present = -1;
          if (engine_next < op_count) begin
            engine_present                 = engine_next;
            engine_started[engine_present] = int'(engine_cycle);
            engine_next++;
          end
        end
        if (engine_present < 0 && engine_data < 0) begin
          engine_finish(1'b0);
        end else if (engine_cycle > 64 * HANG_CYCLES) begin
          fail("bus master gave up on a transfer list");
          engine_finish(1'b1);
        end else begin
          engine_drive();
        end
      end
    end
  end

  task automatic engine_drive();
    if (engine_present >= 0) begin
      hsel   <= op_sel[engine_present];
      haddr  <= op_addr[engine_present];
      htrans <= op_trans[engine_present];
      hwrite <= op_write[engine_present];
      hsize  <= op_size[engine_present];
    end else begin
      hsel   <= 1'b0;
      htrans <= TRANS_IDLE;
      hwrite <= 1'b0;
      haddr  <= '0;
    end
    if (engine_data >= 0 && op_write[engine_data]) begin
      hwdata <= op_wdata[engine_data];
    end
    if (engine_data >= 0 && !op_sel[engine_data]) begin
      other_phase <= 1'b1;
      other_ready <= (engine_other == 0);
      if (engine_other > 0) begin
        engine_other--;
      end
    end else begin
      other_phase <= 1'b0;
      other_ready <= 1'b1;
    end
    if (engine_data >= 0) begin
      bus_busy_cycles++;
    end
  endtask

  // ------------------------------------------------------------------
  // Single transfers
  // ------------------------------------------------------------------
  task automatic ahb_read(input logic [13:0] addr, output logic [31:0] data, output logic error);
    ahb_single(1'b0, addr, 32'h0, 3'd2);
    data  = res_rdata[0];
    error = res_error[0] || !res_done[0];
  endtask

  task automatic ahb_write(input logic [13:0] addr, input logic [31:0] data, output logic error);
    ahb_single(1'b1, addr, data, 3'd2);
    error = res_error[0] || !res_done[0];
  endtask

  task automatic reg_read(input logic [13:0] addr, output logic [31:0] data);
    logic error;
    ahb_read(addr, data, error);
    if (error) begin
      fail($sformatf("read of %04h got ERROR", addr));
    end
  endtask

  task automatic reg_write(input logic [13:0] addr, input logic [31:0] data);
    logic error;
    ahb_write(addr, data, error);
    if (error) begin
      fail($sformatf("write of %08h to %04h got ERROR", data, addr));
    end
  endtask

  task automatic expect_read(input logic [13:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    check32(what, data, expected);
  endtask

  task automatic expect_error_read(input logic [13:0] addr, input logic [2:0] size, input string what);
    ahb_single(1'b0, addr, 32'h0, size);
    if (!res_error[0]) begin
      fail($sformatf("%s: read of %04h (hsize %0d) got OKAY, expected ERROR", what, addr, size));
    end
  endtask

  task automatic expect_error_write(input logic [13:0] addr, input logic [31:0] data, input logic [2:0] size,
                                    input string what);
    ahb_single(1'b1, addr, data, size);
    if (!res_error[0]) begin
      fail($sformatf("%s: write of %08h to %04h (hsize %0d) got OKAY, expected ERROR", what, data, addr, size));
    end
  endtask

  // ------------------------------------------------------------------
  // Protocol monitor
  // ------------------------------------------------------------------
  int     protocol_errors   = 0;
  bit     monitor_on        = 1'b1;
  bit     mon_data_phase    = 1'b0;
  bit     mon_error_first   = 1'b0;
  bit     mon_reset_held    = 1'b0;
  int     mon_wait          = 0;
  int     mon_longest_wait  = 0;
  int     mon_transfers     = 0;
  int     mon_error_replies = 0;

  task automatic protocol_fail(input string message);
    protocol_errors++;
    fail({"bus protocol: ", message});
  endtask

  always @(posedge hclk) begin
    begin : monitor
      if (!monitor_on) begin
        mon_data_phase  = 1'b0;
        mon_error_first = 1'b0;
        disable monitor;
      end

      // fabric reset: outputs at rest from the first edge that saw it
      if (!hresetn) begin
        if (mon_reset_held) begin
          if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
            protocol_fail($sformatf("hreadyout %b hresp %b while hresetn is low", hreadyout, hresp));
          end
          if (irq !== 1'b0) begin
            protocol_fail("irq is not 0 while hresetn is low");
          end
        end
        mon_reset_held  = 1'b1;
        mon_data_phase  = 1'b0;
        mon_error_first = 1'b0;
        mon_wait        = 0;
        disable monitor;
      end
      mon_reset_held = 1'b0;

      if ($isunknown(hreadyout) || $isunknown(hresp) || $isunknown(irq)) begin
        protocol_fail($sformatf("unknown output: hreadyout %b hresp %b irq %b", hreadyout, hresp, irq));
      end

      if (mon_data_phase) begin
        if (hreadyout === 1'b0 && hresp === 1'b1) begin
          if (mon_error_first) begin
            protocol_fail("first ERROR cycle lasted more than one cycle");
          end
          mon_error_first = 1'b1;
          mon_wait++;
        end else if (hreadyout === 1'b1 && hresp === 1'b1) begin
          if (!mon_error_first) begin
            protocol_fail("ERROR response without its first cycle (hreadyout low)");
          end
          mon_error_first = 1'b0;
          mon_data_phase  = 1'b0;
          mon_error_replies++;
          mon_transfers++;
        end else if (hreadyout === 1'b1) begin
          if (mon_error_first) begin
            protocol_fail("ERROR response dropped after its first cycle");
          end
          mon_data_phase = 1'b0;
          mon_transfers++;
        end else begin
          if (mon_error_first) begin
            protocol_fail("ERROR response dropped after its first cycle");
            mon_error_first = 1'b0;
          end
          mon_wait++;
          if (mon_wait == HANG_CYCLES) begin
            protocol_fail($sformatf("transfer stalled for %0d hclk cycles", HANG_CYCLES));
          end
        end
        if (!mon_data_phase) begin
          if (mon_wait > mon_longest_wait) begin
            mon_longest_wait = mon_wait;
          end
        end
      end else begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
          protocol_fail($sformatf("hreadyout %b hresp %b outside a data phase", hreadyout, hresp));
        end
      end

      // address phase taken at this edge
      if (hsel === 1'b1 && hready === 1'b1 && htrans[1] === 1'b1) begin
        mon_data_phase  = 1'b1;
        mon_error_first = 1'b0;
        mon_wait        = 0;
      end
    end
  end
