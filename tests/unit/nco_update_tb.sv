// ------------------------------------------------------------------
// nco_update_tb.sv
// NCO update, register file and epoch store testbench
// ------------------------------------------------------------------
`timescale 1ns/1ps

module nco_update_tb;

  localparam realtime PERIOD         = 6.666ns;
  localparam int      CHANNELS       = 8;
  localparam int      SLOTS          = 2 * CHANNELS;
  localparam int      SAMPLES_PER_MS = 2046;
  localparam int      EPOCHS         = 5;
  localparam int      SAMPLES        = (EPOCHS - 1) * SAMPLES_PER_MS + 200;
  localparam int      MAX_CYCLES     = SAMPLES * 80 + 2000;
  localparam int      ACK_LIMIT      = 40;
  localparam int      LATENCY_LIMIT  = 28;
  localparam int      COMMIT_CYCLES  = 16;
  localparam int      CHECK_DELAY    = 40;

  // ------------------------------------------------------------------
  // Clock, reset and ports
  // ------------------------------------------------------------------
  logic clk = 1'b0;
  logic clock_on = 1'b1;
  logic rst_n;
  logic scan_en;

  logic         smp_tick;
  logic         smp_epoch;
  logic [31:0]  smp_epoch_count;
  logic [7:0]   cfg_ch_enable;
  logic         rf_req;
  logic         rf_write;
  logic [5:0]   rf_addr;
  logic [31:0]  rf_wdata;
  logic         rf_ack;
  logic         rf_error;
  logic [31:0]  rf_rdata;
  logic         fll_rate_valid;
  logic [2:0]   fll_rate_ch;
  logic [31:0]  fll_rate_value;
  logic [7:0]   ch_running;

  logic [4:0]   raddr0;
  logic [4:0]   raddr1;
  logic [4:0]   raddr2;
  logic [4:0]   raddr3;
  logic [31:0]  rdata0;
  logic [31:0]  rdata1;
  logic [31:0]  rdata2;
  logic [31:0]  rdata3;
  logic         wen0;
  logic [4:0]   waddr0;
  logic [31:0]  wdata0;
  logic         wen1;
  logic [4:0]   waddr1;
  logic [31:0]  wdata1;

  logic         cap_valid;
  logic [2:0]   cap_ch;
  logic         cap_slot;
  logic         cap_enable;
  logic [147:0] cap_state;

  logic         es_rd_slot;
  logic [2:0]   es_rd_ch;
  logic [147:0] es_rd_state;
  logic         es_release;
  logic         es_release_slot;
  logic         es_fll_slot;
  logic [2:0]   es_fll_ch;
  logic [31:0]  es_fll_rate;
  logic         es_fll_enable;
  logic         track_late;

  initial begin
    while (clock_on) begin
      #(PERIOD / 2);
      clk = ~clk;
    end
  end

  // ------------------------------------------------------------------
  // Units under test
  // ------------------------------------------------------------------
  nco_rf u_rf (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .raddr0  (raddr0),
    .raddr1  (raddr1),
    .raddr2  (raddr2),
    .raddr3  (raddr3),
    .rdata0  (rdata0),
    .rdata1  (rdata1),
    .rdata2  (rdata2),
    .rdata3  (rdata3),
    .wen0    (wen0),
    .waddr0  (waddr0),
    .wdata0  (wdata0),
    .wen1    (wen1),
    .waddr1  (waddr1),
    .wdata1  (wdata1)
  );

  nco_update u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .smp_tick        (smp_tick),
    .smp_epoch       (smp_epoch),
    .smp_epoch_count (smp_epoch_count),
    .cfg_ch_enable   (cfg_ch_enable),
    .rf_req          (rf_req),
    .rf_write        (rf_write),
    .rf_addr         (rf_addr),
    .rf_wdata        (rf_wdata),
    .rf_ack          (rf_ack),
    .rf_error        (rf_error),
    .rf_rdata        (rf_rdata),
    .fll_rate_valid  (fll_rate_valid),
    .fll_rate_ch     (fll_rate_ch),
    .fll_rate_value  (fll_rate_value),
    .raddr0          (raddr0),
    .raddr1          (raddr1),
    .raddr2          (raddr2),
    .raddr3          (raddr3),
    .rdata0          (rdata0),
    .rdata1          (rdata1),
    .rdata2          (rdata2),
    .rdata3          (rdata3),
    .wen0            (wen0),
    .waddr0          (waddr0),
    .wdata0          (wdata0),
    .wen1            (wen1),
    .waddr1          (waddr1),
    .wdata1          (wdata1),
    .cap_valid       (cap_valid),
    .cap_ch          (cap_ch),
    .cap_slot        (cap_slot),
    .cap_enable      (cap_enable),
    .cap_state       (cap_state),
    .ch_running      (ch_running)
  );

  epoch_store u_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cap_valid       (cap_valid),
    .cap_ch          (cap_ch),
    .cap_slot        (cap_slot),
    .cap_enable      (cap_enable),
    .cap_state       (cap_state),
    .es_rd_slot      (es_rd_slot),
    .es_rd_ch        (es_rd_ch),
    .es_rd_state     (es_rd_state),
    .es_release      (es_release),
    .es_release_slot (es_release_slot),
    .es_fll_slot     (es_fll_slot),
    .es_fll_ch       (es_fll_ch),
    .es_fll_rate     (es_fll_rate),
    .es_fll_enable   (es_fll_enable),
    .track_late      (track_late)
  );

  // ------------------------------------------------------------------
  // Reference
  // ------------------------------------------------------------------
  typedef struct packed {
    logic [19:0] gold;
    logic [31:0] code_rate;
    logic [31:0] code_phase;
    logic [31:0] carrier_rate;
    logic [31:0] carrier_phase;
  } nco_state_t;

  // G1 taps 3, 10 and G2 taps 2, 3, 6, 8, 9, 10; stage k on bit k-1
  function automatic logic [19:0] gold_step(logic [19:0] state);
    logic [9:0] g1;
    logic [9:0] g2;
    g1 = state[9:0];
    g2 = state[19:10];
    return {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9],
            g1[8:0], g1[2] ^ g1[9]};
  endfunction

  function automatic nco_state_t nco_step(nco_state_t state);
    nco_state_t next;
    logic [32:0] code_sum;
    next               = state;
    next.carrier_phase = state.carrier_phase + state.carrier_rate;
    code_sum           = {1'b0, state.code_phase} + {1'b0, state.code_rate};
    next.code_phase    = code_sum[31:0];
    if (code_sum[32]) begin
      next.gold = gold_step(state.gold);
    end
    return next;
  endfunction

  function automatic logic [31:0] entry_of(nco_state_t state, int index);
    case (index)
      0:       return state.carrier_phase;
      1:       return state.carrier_rate;
      2:       return state.code_phase;
      default: return state.code_rate;
    endcase
  endfunction

  nco_state_t  ref_state   [CHANNELS];
  nco_state_t  ref_before  [CHANNELS];
  logic [7:0]  ref_running;
  logic [31:0] ref_staged  [SLOTS];
  logic        ref_pending [SLOTS];

  // captures and the store
  nco_state_t  expected_capture [CHANNELS];
  logic [7:0]  expected_enable;
  int          expected_epoch;
  int          next_capture;
  nco_state_t  captured      [EPOCHS][CHANNELS];
  logic        captured_on   [EPOCHS][CHANNELS];
  logic [148:0] store_word   [2][CHANNELS];
  logic        store_released [2];

  // expectations for the next cycle
  logic [147:0] expect_read_word;
  logic [32:0]  expect_fll_word;
  logic         expect_track_late;

  // timing seen by the reference
  int cycle;
  int epoch_tick_cycle;
  int last_tick_cycle;
  int last_ack_cycle;
  int current_epoch;
  logic check_due;
  logic commit_window;

  // host request in flight
  logic        host_busy;
  logic        host_write;
  logic [5:0]  host_addr;
  logic [31:0] host_wdata;
  int          host_req_cycle;

  // statistics
  int errors;
  int reads_before;
  int reads_after;
  int gold_reads;
  int writes_done;
  int writes_refused;
  int rate_writes;
  int fll_writes;
  int fll_host_collisions;
  int commits;
  int commit_races;
  int captures_checked;
  int continuity_checked;
  int state_checks;
  int store_reads;
  int late_pulses;
  int release_races;
  int max_latency;
  int directed_cases;

  task automatic fail(string message);
    errors++;
    $error("%s (cycle %0d)", message, cycle);
  endtask

  task automatic stage(int slot, logic [31:0] value);
    ref_staged[slot]  = value;
    ref_pending[slot] = 1'b1;
  endtask

  // host acknowledge
  task automatic take_ack();
    int          channel;
    int          latency;
    logic [31:0] now_value;
    logic [31:0] before_value;
    logic        running_channel;

    latency = cycle - host_req_cycle;
    if (latency > max_latency) begin
      max_latency = latency;
    end
    if (latency > LATENCY_LIMIT) begin
      fail($sformatf("host access took %0d cycles", latency));
    end
    channel         = host_addr[5] ? int'(host_addr[2:0]) : int'(host_addr[4:2]);
    running_channel = ref_running[channel];
    last_ack_cycle  = cycle;

    if (!host_write) begin
      if (rf_error) begin
        fail("read acknowledged with error");
      end
      if (host_addr[5]) begin
        now_value    = {12'd0, ref_state[channel].gold};
        before_value = {12'd0, ref_before[channel].gold};
        gold_reads++;
      end else begin
        now_value    = entry_of(ref_state[channel], int'(host_addr[1:0]));
        before_value = entry_of(ref_before[channel], int'(host_addr[1:0]));
      end
      if (rf_rdata == now_value) begin
        reads_after++;
      end else if (rf_rdata == before_value) begin
        reads_before++;
      end else begin
        fail($sformatf("read of %0d gave %h, expected %h or %h", host_addr, rf_rdata,
                       now_value, before_value));
      end
    end else if (!host_addr[5] && host_addr[0]) begin
      if (rf_error) begin
        fail("rate write acknowledged with error");
      end
      stage(int'(host_addr[4:1]), host_wdata);
      rate_writes++;
    end else if (running_channel) begin
      if (!rf_error) begin
        fail($sformatf("write of %0d to running channel %0d not refused", host_addr, channel));
      end
      writes_refused++;
    end else begin
      if (rf_error) begin
        fail($sformatf("write of %0d to stopped channel %0d refused", host_addr, channel));
      end
      if (host_addr[5]) begin
        ref_state[channel].gold = host_wdata[19:0];
      end else if (host_addr[1]) begin
        ref_state[channel].code_phase = host_wdata;
      end else begin
        ref_state[channel].carrier_phase = host_wdata;
      end
      writes_done++;
    end
    host_busy = 1'b0;
  endtask

  // capture from the unit
  task automatic take_capture();
    nco_state_t state;
    int         channel;
    channel = int'(cap_ch);
    state   = nco_state_t'(cap_state);
    if (next_capture >= CHANNELS) begin
      fail("capture outside an epoch step");
    end else begin
      if (channel != next_capture) begin
        fail($sformatf("capture of channel %0d, expected %0d", channel, next_capture));
      end
      if (cap_slot != expected_epoch[0]) begin
        fail($sformatf("capture slot %0d in epoch %0d", cap_slot, expected_epoch));
      end
      if (state != expected_capture[next_capture] || cap_enable != expected_enable[next_capture]) begin
        fail($sformatf("capture of channel %0d: %h enable %0d, expected %h enable %0d", channel,
                       cap_state, cap_enable, expected_capture[next_capture],
                       expected_enable[next_capture]));
      end
      if (expected_epoch < EPOCHS) begin
        captured[expected_epoch][channel]    = state;
        captured_on[expected_epoch][channel] = cap_enable;
      end
      captures_checked++;
      next_capture++;
      if (next_capture == CHANNELS && expected_epoch >= 1 && expected_epoch < EPOCHS) begin
        check_continuity(expected_epoch - 1);
      end
    end
  endtask

  // One rate a millisecond: the next capture follows from this one alone.
  task automatic check_continuity(int epoch);
    nco_state_t  start;
    nco_state_t  stop;
    logic [63:0] code_total;
    logic [19:0] gold;
    int          carries;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (captured_on[epoch][channel]) begin
        start      = captured[epoch][channel];
        stop       = captured[epoch + 1][channel];
        code_total = 64'(start.code_phase) + 64'(SAMPLES_PER_MS) * 64'(start.code_rate);
        carries    = int'(code_total >> 32);
        gold       = start.gold;
        for (int step = 0; step < carries; step++) begin
          gold = gold_step(gold);
        end
        if (stop.carrier_phase != start.carrier_phase + 32'(SAMPLES_PER_MS) * start.carrier_rate
            || stop.code_phase != code_total[31:0] || stop.gold != gold) begin
          fail($sformatf("channel %0d: millisecond %0d did not run on one rate", channel, epoch));
        end
        continuity_checked++;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Reference and checks, once a cycle
  // ------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      cycle <= cycle + 1;
    end else begin
      // registered outputs of the store
      if (es_rd_state != expect_read_word) begin
        fail($sformatf("epoch store read port: %h, expected %h", es_rd_state, expect_read_word));
      end
      if ({es_fll_enable, es_fll_rate} != expect_fll_word) begin
        fail("epoch store fll port");
      end
      if (track_late != expect_track_late) begin
        fail($sformatf("track_late %0d, expected %0d", track_late, expect_track_late));
      end
      if (track_late) begin
        late_pulses++;
      end
      if (u_store.released != {store_released[1], store_released[0]}) begin
        fail("release flags");
      end
      store_reads++;

      if (ch_running != ref_running) begin
        fail("ch_running");
      end

      // host first: its rate write landed in the previous cycle
      if (rf_ack) begin
        if (!host_busy) begin
          fail("acknowledge without a request");
        end else begin
          take_ack();
        end
      end
      if (host_busy && cycle - host_req_cycle > ACK_LIMIT) begin
        fail("host request not acknowledged");
        host_busy = 1'b0;
      end

      if (cap_valid) begin
        take_capture();
      end

      // rate writes outside the commit window
      commit_window = (epoch_tick_cycle >= 0) && (cycle > epoch_tick_cycle)
                      && (cycle <= epoch_tick_cycle + COMMIT_CYCLES);
      if ((wen1 && waddr1[0] && !commit_window) || (wen0 && waddr0[0])) begin
        fail("rate entry written outside the commit cycles");
      end

      // commits of the epoch under way, then enables
      if (commit_window) begin
        int slot;
        slot = cycle - epoch_tick_cycle - 1;
        if (ref_pending[slot]) begin
          if (slot % 2 == 0) begin
            ref_state[slot / 2].carrier_rate = ref_staged[slot];
          end else begin
            ref_state[slot / 2].code_rate = ref_staged[slot];
          end
          ref_pending[slot] = 1'b0;
          commits++;
        end
        if (slot == COMMIT_CYCLES - 1) begin
          ref_running = cfg_ch_enable;
          for (int channel = 0; channel < CHANNELS; channel++) begin
            expected_capture[channel] = ref_state[channel];
            if (ref_running[channel]) begin
              ref_state[channel] = nco_step(ref_state[channel]);
            end
          end
          expected_enable = ref_running;
          expected_epoch  = current_epoch;
          next_capture    = 0;
        end
      end

      // fll staging lands at the end of this cycle
      if (fll_rate_valid) begin
        if (commit_window && (cycle - epoch_tick_cycle - 1 == 2 * int'(fll_rate_ch))) begin
          commit_races++;
        end
        stage(2 * int'(fll_rate_ch), fll_rate_value);
        fll_writes++;
      end

      // sample
      if (smp_tick) begin
        ref_before      = ref_state;
        last_tick_cycle = cycle;
        check_due       = 1'b1;
        if (smp_epoch) begin
          if (next_capture != CHANNELS && current_epoch >= 0) begin
            fail("an epoch step did not capture every channel");
          end
          current_epoch    = int'(smp_epoch_count);
          epoch_tick_cycle = cycle;
        end else begin
          for (int channel = 0; channel < CHANNELS; channel++) begin
            if (ref_running[channel]) begin
              ref_state[channel] = nco_step(ref_state[channel]);
            end
          end
        end
      end

      // register file and Gold states after each sample, away from host writes
      if (check_due && cycle >= last_tick_cycle + CHECK_DELAY && cycle > last_ack_cycle + 2) begin
        check_due = 1'b0;
        state_checks++;
        for (int channel = 0; channel < CHANNELS; channel++) begin
          for (int index = 0; index < 4; index++) begin
            if (u_rf.entry[4 * channel + index] != entry_of(ref_state[channel], index)) begin
              fail($sformatf("entry %0d holds %h, expected %h", 4 * channel + index,
                             u_rf.entry[4 * channel + index], entry_of(ref_state[channel], index)));
            end
          end
          if (u_dut.gold[channel] != ref_state[channel].gold) begin
            fail($sformatf("Gold state %0d holds %h, expected %h", channel, u_dut.gold[channel],
                           ref_state[channel].gold));
          end
        end
      end

      // epoch store: reads see the store before this cycle's capture
      expect_read_word  = store_word[es_rd_slot][es_rd_ch][147:0];
      expect_fll_word   = {store_word[es_fll_slot][es_fll_ch][148], store_word[es_fll_slot][es_fll_ch][63:32]};
      expect_track_late = cap_valid && (cap_ch == 3'd0) && !store_released[cap_slot];
      if (cap_valid) begin
        store_word[cap_slot][cap_ch] = {cap_enable, cap_state};
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (cap_valid && cap_slot == 1'(slot)) begin
          if (es_release && es_release_slot == 1'(slot)) begin
            release_races++;
          end
          store_released[slot] = 1'b0;
        end else if (es_release && es_release_slot == 1'(slot)) begin
          store_released[slot] = 1'b1;
        end
      end

      cycle <= cycle + 1;
    end
  end

  // ------------------------------------------------------------------
  // Stimulus, driven on the falling edge
  // ------------------------------------------------------------------
  int          sample;
  int          tick_wait;
  int          host_gap;
  int          stim_epoch_tick;
  int          directed_tick;
  logic        next_is_epoch;

  task automatic host_request(logic write, logic [5:0] addr, logic [31:0] data);
    rf_req         = 1'b1;
    rf_write       = write;
    rf_addr        = addr;
    rf_wdata       = data;
    host_busy      = 1'b1;
    host_write     = write;
    host_addr      = addr;
    host_wdata     = data;
    host_req_cycle = cycle;
  endtask

  task automatic random_host_request();
    int          pick;
    int          channel;
    logic [31:0] data;
    pick    = int'($urandom_range(0, 99));
    channel = int'($urandom_range(0, CHANNELS - 1));
    data    = $urandom();
    // writes favour stopped channels
    if (pick >= 55 && $urandom_range(0, 3) != 0) begin
      for (int attempt = 0; attempt < 8 && ref_running[channel]; attempt++) begin
        channel = (channel + 1) % CHANNELS;
      end
    end
    if (pick < 35) begin
      host_request(1'b0, 6'(int'($urandom_range(0, 31))), 32'd0);
    end else if (pick < 45) begin
      host_request(1'b0, 6'(32 + channel), 32'd0);
    end else if (pick < 70) begin
      host_request(1'b1, 6'(4 * channel + 1 + 2 * int'($urandom_range(0, 1))), data);
    end else if (pick < 90) begin
      host_request(1'b1, 6'(4 * channel + 2 * int'($urandom_range(0, 1))), data);
    end else begin
      host_request(1'b1, 6'(32 + channel), data);
    end
  endtask

  int fll_collision_cycle;
  int fll_collision_channel;

  always @(negedge clk) begin
    if (rst_n) begin
      smp_tick       = 1'b0;
      smp_epoch      = 1'b0;
      rf_req         = 1'b0;
      fll_rate_valid = 1'b0;
      es_release     = 1'b0;

      // samples
      if (tick_wait == 0 && sample < SAMPLES) begin
        smp_tick        = 1'b1;
        smp_epoch       = (sample % SAMPLES_PER_MS) == 0;
        smp_epoch_count = 32'(sample / SAMPLES_PER_MS);
        if (smp_epoch) begin
          stim_epoch_tick = cycle;
          directed_tick   = sample / SAMPLES_PER_MS;
        end
        sample++;
        tick_wait = int'($urandom_range(63, 72));
      end else if (tick_wait > 0) begin
        tick_wait--;
      end

      // fll: random rates, plus directed hits on the commit cycles
      if ($urandom_range(0, 1999) == 0) begin
        fll_rate_valid = 1'b1;
        fll_rate_ch    = 3'($urandom_range(0, CHANNELS - 1));
        fll_rate_value = $urandom();
      end
      if (stim_epoch_tick >= 0 && directed_tick >= 1) begin
        // channel 1 in its commit cycle (next epoch), channel 2 one before (this epoch)
        if (cycle == stim_epoch_tick + 1 + 2 * 1) begin
          fll_rate_valid = 1'b1;
          fll_rate_ch    = 3'd1;
          fll_rate_value = $urandom();
        end
        if (cycle == stim_epoch_tick + 2 * 2) begin
          fll_rate_valid = 1'b1;
          fll_rate_ch    = 3'd2;
          fll_rate_value = $urandom();
        end
      end
      if (cycle == fll_collision_cycle) begin
        fll_rate_valid = 1'b1;
        fll_rate_ch    = 3'(fll_collision_channel);
        fll_rate_value = $urandom();
      end

      // host: directed cases first, then random requests away from epochs
      next_is_epoch = (sample < SAMPLES) && ((sample % SAMPLES_PER_MS) == 0);
      if (!host_busy) begin
        if (tick_wait == 0 && next_is_epoch && directed_tick == 1) begin
          // read requested one cycle before an epoch sample: the longest wait
          host_request(1'b0, 6'(int'($urandom_range(0, 31))), 32'd0);
          directed_cases++;
        end else if (tick_wait == 0 && next_is_epoch && directed_tick == 3) begin
          // phase write to channel 5, which this epoch starts: refused
          host_request(1'b1, 6'(4 * 5), $urandom());
          directed_cases++;
        end else if (directed_tick == 3 && cycle == stim_epoch_tick + 7) begin
          // code rate of channel 3 lands in its commit cycle: next epoch
          host_request(1'b1, 6'(4 * 3 + 3), $urandom());
          directed_cases++;
        end else if (directed_tick == 3 && cycle == stim_epoch_tick + 12) begin
          // code rate of channel 6 lands one cycle before its commit
          host_request(1'b1, 6'(4 * 6 + 3), $urandom());
          directed_cases++;
        end else if (host_gap > 0) begin
          host_gap--;
        end else if (!next_is_epoch
                     && !(directed_tick == 3 && cycle <= stim_epoch_tick + 30)) begin
          random_host_request();
          host_gap = int'($urandom_range(0, 90));
          // fll stages the same carrier rate in the cycle the host write lands
          if (rf_write && !rf_addr[5] && rf_addr[1:0] == 2'd1 && $urandom_range(0, 3) == 0) begin
            fll_collision_cycle   = cycle + 1;
            fll_collision_channel = int'(rf_addr[4:2]);
            fll_host_collisions++;
          end
        end
      end

      // channel enables: random for epoch 1, then changes in the cycle
      // the enables are taken at epoch 2 and one cycle after it
      if (directed_tick == 0 && cycle == stim_epoch_tick + 500) begin
        cfg_ch_enable = 8'($urandom()) | 8'b0000_0001;
      end
      if (directed_tick == 1 && cycle == stim_epoch_tick + 1) begin
        cfg_ch_enable = 8'b1101_1011;
      end
      if (directed_tick == 2 && cycle == stim_epoch_tick + COMMIT_CYCLES) begin
        cfg_ch_enable = 8'b0101_1110;
      end
      if (directed_tick == 2 && cycle == stim_epoch_tick + COMMIT_CYCLES + 1) begin
        cfg_ch_enable = 8'b1100_0111;
      end
      if (directed_tick == 3 && cycle == stim_epoch_tick + 200) begin
        // channel 5 stopped in millisecond 3, started at epoch 4
        cfg_ch_enable = 8'b0010_0101;
      end
      if (directed_tick == 4 && cycle == stim_epoch_tick + 300) begin
        cfg_ch_enable = 8'($urandom());
      end

      // releases: slot 0 between epochs 0 and 2, none of slot 1 between
      // epochs 1 and 3, and one in the same cycle as a capture
      if (directed_tick >= 0 && cycle == stim_epoch_tick + 1000) begin
        if (directed_tick == 1) begin
          es_release      = 1'b1;
          es_release_slot = 1'b0;
        end
        if (directed_tick == 3 || directed_tick == 4) begin
          es_release      = 1'b1;
          es_release_slot = 1'(directed_tick - 1);
        end
      end
      if (cap_valid && cap_ch == 3'd3 && directed_tick == 4) begin
        es_release      = 1'b1;
        es_release_slot = cap_slot;
      end

      // store read addresses, often held
      if ($urandom_range(0, 2) == 0) begin
        es_rd_slot = 1'($urandom());
        es_rd_ch   = 3'($urandom());
      end
      if ($urandom_range(0, 2) == 0) begin
        es_fll_slot = 1'($urandom());
        es_fll_ch   = 3'($urandom());
      end

    end
  end

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  int unsigned seed;

  initial begin
    int steps;
    logic [19:0] gold;
    logic [9:0]  chips;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("nco_update_tb: seed %0d", seed);

    errors = 0;

    // the reference Gold step gives PRN 1's first chips, octal 1440
    gold = {10'h0DF, 10'h3FF};
    for (int chip = 0; chip < 10; chip++) begin
      chips = {chips[8:0], gold[19] ^ gold[9]};
      gold  = gold_step(gold);
    end
    if (chips != 10'o1440) begin
      errors++;
      $error("reference Gold step gives %o", chips);
    end

    cycle               = 0;
    epoch_tick_cycle    = -1;
    last_tick_cycle     = 0;
    last_ack_cycle      = 0;
    current_epoch       = -1;
    check_due           = 1'b0;
    next_capture        = CHANNELS;
    expected_epoch      = 0;
    expected_enable     = '0;
    host_busy           = 1'b0;
    directed_cases      = 0;
    sample              = 0;
    tick_wait           = 20;
    host_gap            = 5;
    stim_epoch_tick     = -1;
    directed_tick       = -1;
    fll_collision_cycle = -1;
    fll_collision_channel = 0;
    ref_running         = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      ref_state[channel]  = '0;
      ref_before[channel] = '0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      ref_staged[slot]  = '0;
      ref_pending[slot] = 1'b0;
    end
    for (int slot = 0; slot < 2; slot++) begin
      store_released[slot] = 1'b1;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        store_word[slot][channel] = '0;
      end
    end
    expect_read_word  = '0;
    expect_fll_word   = '0;
    expect_track_late = 1'b0;

    // a falling edge on the reset, whatever the start value
    rst_n           = 1'b1;
    #1;
    rst_n           = 1'b0;
    scan_en         = 1'b0;
    smp_tick        = 1'b0;
    smp_epoch       = 1'b0;
    smp_epoch_count = '0;
    cfg_ch_enable   = '0;
    rf_req          = 1'b0;
    rf_write        = 1'b0;
    rf_addr         = '0;
    rf_wdata        = '0;
    fll_rate_valid  = 1'b0;
    fll_rate_ch     = '0;
    fll_rate_value  = '0;
    es_rd_slot      = 1'b0;
    es_rd_ch        = '0;
    es_release      = 1'b0;
    es_release_slot = 1'b0;
    es_fll_slot     = 1'b0;
    es_fll_ch       = '0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // run to the last sample and its checks, under a watchdog
    steps = 0;
    while (!(sample >= SAMPLES && cycle > last_tick_cycle + 2 * CHECK_DELAY) && steps < MAX_CYCLES) begin
      @(posedge clk);
      steps++;
    end
    clock_on = 1'b0;
    if (steps >= MAX_CYCLES) begin
      $display("BENCH FAIL: watchdog expired at cycle %0d", cycle);
      $fatal(1, "watchdog");
    end

    if (next_capture != CHANNELS) begin
      errors++;
      $error("last epoch step captured %0d channels", next_capture);
    end
    $display("samples %0d, cycles %0d, state checks %0d, captures %0d, continuity checks %0d",
             sample, cycle, state_checks, captures_checked, continuity_checked);
    $display("host: reads before/after a sample %0d/%0d (Gold %0d), writes done %0d, refused %0d, rate writes %0d",
             reads_before, reads_after, gold_reads, writes_done, writes_refused, rate_writes);
    $display("fll writes %0d, fll and host on one rate %0d, commits %0d, fll in its commit cycle %0d",
             fll_writes, fll_host_collisions, commits, commit_races);
    $display("store: cycles checked %0d, track_late pulses %0d, release against capture %0d",
             store_reads, late_pulses, release_races);
    $display("longest host access %0d cycles, directed cases %0d", max_latency, directed_cases);
    if (captures_checked != EPOCHS * CHANNELS || directed_cases != 4 || max_latency != LATENCY_LIMIT || continuity_checked == 0 || writes_refused == 0
        || writes_done == 0 || late_pulses == 0 || release_races == 0 || commit_races == 0
        || reads_before == 0 || fll_host_collisions == 0) begin
      errors++;
      $error("coverage: a case was never reached");
    end
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "errors");
    end
    $display("BENCH PASS");
  end

endmodule
