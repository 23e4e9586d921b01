// ------------------------------------------------------------------
// nco_update.sv
// Real-time NCO step, rate staging and epoch capture
// ------------------------------------------------------------------
module nco_update (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         smp_tick,
  input  logic         smp_epoch,
  input  logic [31:0]  smp_epoch_count,
  input  logic [7:0]   cfg_ch_enable,

  input  logic         rf_req,
  input  logic         rf_write,
  input  logic [5:0]   rf_addr,
  input  logic [31:0]  rf_wdata,
  output logic         rf_ack,
  output logic         rf_error,
  output logic [31:0]  rf_rdata,

  input  logic         fll_rate_valid,
  input  logic [2:0]   fll_rate_ch,
  input  logic [31:0]  fll_rate_value,

  output logic [4:0]   raddr0,
  output logic [4:0]   raddr1,
  output logic [4:0]   raddr2,
  output logic [4:0]   raddr3,
  input  logic [31:0]  rdata0,
  input  logic [31:0]  rdata1,
  input  logic [31:0]  rdata2,
  input  logic [31:0]  rdata3,
  output logic         wen0,
  output logic [4:0]   waddr0,
  output logic [31:0]  wdata0,
  output logic         wen1,
  output logic [4:0]   waddr1,
  output logic [31:0]  wdata1,

  output logic         cap_valid,
  output logic [2:0]   cap_ch,
  output logic         cap_slot,
  output logic         cap_enable,
  output logic [147:0] cap_state,

  output logic [7:0]   ch_running
);

  localparam int CHANNELS     = 8;
  localparam int STAGED_RATES = 2 * CHANNELS;
  localparam int READ_PORTS   = 4;

  // ------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------
  // A sample steps the eight channels in eight cycles. An epoch sample
  // first spends sixteen cycles on the staged rates, one cycle for each,
  // and takes the channel enables at the end of the last of them.
  logic       committing;
  logic       stepping;
  logic       epoch_step;
  logic [3:0] count;
  logic       committing_next;
  logic       stepping_next;
  logic [3:0] count_next;
  logic       last_commit;
  logic       idle;
  logic [2:0] step_channel;

  assign last_commit  = committing && (count == 4'd15);
  assign idle         = !committing && !stepping;
  assign step_channel = count[2:0];

  always_comb begin
    committing_next = committing;
    stepping_next   = stepping;
    count_next      = count + 4'd1;
    if (idle) begin
      count_next = '0;
      if (smp_tick) begin
        committing_next = smp_epoch;
        stepping_next   = !smp_epoch;
      end
    end else if (last_commit) begin
      committing_next = 1'b0;
      stepping_next   = 1'b1;
      count_next      = '0;
    end else if (stepping && (count == 4'd7)) begin
      stepping_next = 1'b0;
      count_next    = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committing <= 1'b0;
      stepping   <= 1'b0;
      count      <= '0;
    end else begin
      committing <= committing_next;
      stepping   <= stepping_next;
      count      <= count_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_step <= 1'b0;
    end else if (idle && smp_tick) begin
      epoch_step <= smp_epoch;
    end
  end

  // Parity of the epoch under way, which picks the slot
  logic epoch_clk;
  logic epoch_parity;

  clock_gate u_epoch_gate (
    .clk         (clk),
    .enable      (idle && smp_tick && smp_epoch),
    .test_enable (scan_en),
    .gated_clk   (epoch_clk)
  );

  always_ff @(posedge epoch_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_parity <= 1'b0;
    end else begin
      epoch_parity <= smp_epoch_count[0];
    end
  end

  // ------------------------------------------------------------------
  // Channel enables
  // ------------------------------------------------------------------
  logic [CHANNELS-1:0] running;
  logic                step_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= '0;
    end else if (last_commit) begin
      running <= cfg_ch_enable;
    end
  end

  assign step_running = running[step_channel];
  assign ch_running   = running;

  // ------------------------------------------------------------------
  // Host request
  // ------------------------------------------------------------------
  // One access is in flight at a time. Rate writes are staged at once.
  // Every other access waits for an idle cycle in which no sample starts,
  // so a read sees the result of whole samples and a phase or Gold write
  // never meets a step or a commit on write port 1.
  logic        request_clk;
  logic        request_pending;
  logic        request_write;
  logic [5:0]  request_addr;
  logic [31:0] request_wdata;
  logic [2:0]  request_channel;
  logic        request_gold;
  logic        request_rate;
  logic        request_running;
  logic        rate_write;
  logic        access_issue;
  logic        read_issue;
  logic        write_issue;
  logic        write_refused;
  logic        phase_write;
  logic        gold_write;
  logic        read_cycle;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (rf_req),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_addr  <= '0;
      request_wdata <= '0;
    end else begin
      request_write <= rf_write;
      request_addr  <= rf_addr;
      request_wdata <= rf_wdata;
    end
  end

  // entries 4c to 4c+3, then CH_GOLD[c] from 32
  assign request_gold    = request_addr[5];
  assign request_rate    = !request_addr[5] && request_addr[0];
  assign request_channel = request_gold ? request_addr[2:0] : request_addr[4:2];
  assign request_running = running[request_channel];

  assign rate_write    = request_pending && request_write && request_rate;
  assign access_issue  = request_pending && !(request_write && request_rate) && idle && !smp_tick;
  assign read_issue    = access_issue && !request_write;
  assign write_issue   = access_issue && request_write;
  assign write_refused = write_issue && request_running;
  assign phase_write   = write_issue && !request_running && !request_gold;
  assign gold_write    = write_issue && !request_running && request_gold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      read_cycle      <= 1'b0;
      rf_ack          <= 1'b0;
      rf_error        <= 1'b0;
    end else begin
      if (rf_req) begin
        request_pending <= 1'b1;
      end else if (rate_write || access_issue) begin
        request_pending <= 1'b0;
      end
      read_cycle <= read_issue;
      rf_ack     <= rate_write || write_issue || read_cycle;
      rf_error   <= write_refused;
    end
  end

  // ------------------------------------------------------------------
  // Rate staging
  // ------------------------------------------------------------------
  // Slot 2c holds the carrier rate of channel c, slot 2c+1 its code rate.
  // A write that lands in the cycle of its slot's commit stays pending
  // for the next epoch.
  logic [31:0]             staged_rate [STAGED_RATES];
  logic [STAGED_RATES-1:0] pending;
  logic [31:0]             commit_rate;

  for (genvar slot = 0; slot < STAGED_RATES; slot++) begin : gen_staged
    logic        host_hit;
    logic        fll_hit;
    logic        load;
    logic        commit;
    logic        staged_clk;
    logic [31:0] value;

    assign host_hit = rate_write && (request_addr[4:1] == 4'(slot));
    assign fll_hit  = fll_rate_valid && ((slot % 2) == 0) && (fll_rate_ch == 3'(slot / 2));
    assign load     = host_hit || fll_hit;
    assign commit   = committing && (count == 4'(slot));

    clock_gate u_staged_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (staged_clk)
    );

    // firmware wins over fll
    always_ff @(posedge staged_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= host_hit ? request_wdata : fll_rate_value;
      end
    end

    assign staged_rate[slot] = value;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending[slot] <= 1'b0;
      end else if (load) begin
        pending[slot] <= 1'b1;
      end else if (commit) begin
        pending[slot] <= 1'b0;
      end
    end
  end

  assign commit_rate = staged_rate[count];

  // ------------------------------------------------------------------
  // Read addresses
  // ------------------------------------------------------------------
  // Each read port has its own channel register, because every address
  // bit selects a few hundred multiplexers in the register file. The
  // copies of ports 1 to 3 are equal and must not be merged. Port 0 also
  // carries host reads.
  logic [2:0] read_channel [READ_PORTS];
  logic [1:0] read_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_channel[0] <= '0;
      read_entry      <= '0;
    end else if (stepping_next) begin
      read_channel[0] <= count_next[2:0];
      read_entry      <= 2'd0;
    end else if (read_issue) begin
      read_channel[0] <= request_channel;
      read_entry      <= request_addr[1:0];
    end
  end

  for (genvar port = 1; port < READ_PORTS; port++) begin : gen_read_channel
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_channel[port] <= '0;
      end else if (stepping_next) begin
        read_channel[port] <= count_next[2:0];
      end
    end
  end

  assign raddr0 = {read_channel[0], read_entry};
  assign raddr1 = {read_channel[1], 2'd1};
  assign raddr2 = {read_channel[2], 2'd2};
  assign raddr3 = {read_channel[3], 2'd3};

  // ------------------------------------------------------------------
  // Phase adders and write ports
  // ------------------------------------------------------------------
  // This is the one-cycle loop: read address register, register-file
  // read, add, write register. Only the port-1 data select follows the
  // adder, and it is driven by the stepping register.
  logic [31:0] carrier_sum;
  logic [31:0] code_sum;
  logic        code_carry;
  logic [31:0] other_wdata;

  nco_adder u_carrier_adder (
    .a         (rdata0),
    .b         (rdata1),
    .sum       (carrier_sum),
    .carry_out ()
  );

  nco_adder u_code_adder (
    .a         (rdata2),
    .b         (rdata3),
    .sum       (code_sum),
    .carry_out (code_carry)
  );

  assign wen0   = stepping && step_running;
  assign waddr0 = {step_channel, 2'd0};
  assign wdata0 = carrier_sum;

  assign other_wdata = committing ? commit_rate : request_wdata;

  always_comb begin
    if (stepping) begin
      wen1   = step_running;
      waddr1 = {step_channel, 2'd2};
    end else if (committing) begin
      wen1   = pending[count];
      waddr1 = {count, 1'b1};
    end else begin
      wen1   = phase_write;
      waddr1 = request_addr[4:0];
    end
  end

  assign wdata1 = stepping ? code_sum : other_wdata;

  // ------------------------------------------------------------------
  // Gold states
  // ------------------------------------------------------------------
  // The code carry is registered and the Gold state steps one cycle
  // after its channel, which keeps the carry off the loop.
  logic        gold_step;
  logic [2:0]  gold_channel;
  logic [19:0] gold [CHANNELS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gold_step    <= 1'b0;
      gold_channel <= '0;
    end else begin
      gold_step    <= stepping && step_running && code_carry;
      gold_channel <= step_channel;
    end
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_gold
    logic        host_load;
    logic        step_load;
    logic        gold_clk;
    logic [19:0] stepped;
    logic [19:0] value;

    assign host_load = gold_write && (request_channel == 3'(channel));
    assign step_load = gold_step && (gold_channel == 3'(channel));

    gold_gen u_gold_gen (
      .state      (value),
      .next_state (stepped),
      .chip       ()
    );

    clock_gate u_gold_gate (
      .clk         (clk),
      .enable      (host_load || step_load),
      .test_enable (scan_en),
      .gated_clk   (gold_clk)
    );

    always_ff @(posedge gold_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= host_load ? request_wdata[19:0] : stepped;
      end
    end

    assign gold[channel] = value;
  end

  // ------------------------------------------------------------------
  // Host read data
  // ------------------------------------------------------------------
  logic        read_clk;
  logic [31:0] read_value;

  assign read_value = request_gold ? {12'd0, gold[request_channel]} : rdata0;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_cycle),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rf_rdata <= '0;
    end else begin
      rf_rdata <= read_value;
    end
  end

  // ------------------------------------------------------------------
  // Epoch capture
  // ------------------------------------------------------------------
  logic capture;
  logic capture_clk;

  assign capture = stepping && epoch_step;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_ch     <= '0;
      cap_enable <= 1'b0;
      cap_state  <= '0;
    end else begin
      cap_ch     <= step_channel;
      cap_enable <= step_running;
      cap_state  <= {gold[step_channel], rdata3, rdata2, rdata1, rdata0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
    end else begin
      cap_valid <= capture;
    end
  end

  assign cap_slot = epoch_parity;

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  // Samples are at least 64 cycles apart, the longest sequence takes 24.
  a_tick_idle : assert property (@(posedge clk) disable iff (!rst_n)
    smp_tick |-> idle);

  a_one_request : assert property (@(posedge clk) disable iff (!rst_n)
    rf_req |-> !request_pending && !read_cycle);

  // rate entries change only in commit cycles
  a_rate_commit_only : assert property (@(posedge clk) disable iff (!rst_n)
    wen1 && waddr1[0] |-> committing);

endmodule
