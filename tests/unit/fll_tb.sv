// ------------------------------------------------------------------
// fll_tb.sv
// Unit testbench of fll and trim_eval against a reference
// ------------------------------------------------------------------
module fll_tb;

  parameter int NUM_LANES = 8;

  localparam int HALF      = NUM_LANES / 2;
  localparam int PASSES    = (8 + NUM_LANES - 1) / NUM_LANES;
  localparam int MS_CYCLES = (PASSES == 1) ? 4000 : 6000;
  localparam int PASS_GAP  = 2100;

  localparam longint SUM_MAX = (64'sd1 <<< 55) - 1;
  localparam longint SUM_MIN = -(64'sd1 <<< 55);
  localparam longint Y_MAX   = 64'sd2147483647;
  localparam longint Y_MIN   = -64'sd2147483648;

  // ------------------------------------------------------------------
  // Clock, reset and cycle count
  // ------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cyc = 0;
  int   errors = 0;

  always #5 clk = ~clk;

  always_ff @(posedge clk) begin
    cyc <= cyc + 1;
  end

  initial begin
    #1000000000;
    $display("BENCH FAIL: watchdog at cycle %0d", cyc);
    $finish;
  end

  // ------------------------------------------------------------------
  // Devices under test
  // ------------------------------------------------------------------
  logic         trk_done;
  logic         trk_parity;
  logic [1:0]   trk_pass;
  logic         trk_last;
  logic         smp_tick;
  logic         smp_epoch;
  logic [31:0]  smp_epoch_count;
  logic [11:0]  temp_value;
  logic [19:0]  trim_word;
  logic [31:0]  tau;
  logic [7:0]   ch_running;
  logic [7:0]   cfg_ch_fll;
  logic [7:0]   cfg_ch_locked;
  logic [4:0]   cfg_fll_shift;
  logic [30:0]  cfg_fll_limit;
  logic [15:0]  cfg_trim_gain;
  logic [255:0] cfg_pred_rate;
  logic         cfg_fit;
  logic         fit_clear;
  logic         cfg_fit_hold;
  logic [3:0]   cfg_fit_block_shift;
  logic         fll_req;
  logic         fll_write;
  logic         fll_ram;
  logic [7:0]   fll_addr;
  logic [63:0]  fll_wdata;
  logic         fll_gnt;
  logic         fll_rvalid;
  logic [63:0]  fll_rdata;
  logic         es_fll_slot;
  logic [2:0]   es_fll_ch;
  logic [31:0]  es_fll_rate;
  logic         es_fll_enable;
  logic         fll_rate_valid;
  logic [2:0]   fll_rate_ch;
  logic [31:0]  fll_rate_value;
  logic         irq_track_done;
  logic         irq_fit_copy;
  logic         irq_fit_overflow;
  logic [15:0]  fit_block;
  logic [15:0]  fit_copy_block;
  logic [15:0]  fit_missed;
  logic         fit_hold_effective;
  logic         fit_clearing;
  logic         fit_clear_apply;
  logic [31:0]  cfg_c0;
  logic [31:0]  cfg_c1;
  logic [31:0]  cfg_c2;
  logic         poly_commit;

  fll #(
    .NUM_LANES (NUM_LANES)
  ) u_fll (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .trk_done           (trk_done),
    .trk_parity         (trk_parity),
    .trk_pass           (trk_pass),
    .trk_last           (trk_last),
    .smp_tick           (smp_tick),
    .smp_epoch          (smp_epoch),
    .smp_epoch_count    (smp_epoch_count),
    .temp_value         (temp_value),
    .trim_word          (trim_word),
    .tau                (tau),
    .ch_running         (ch_running),
    .cfg_ch_fll         (cfg_ch_fll),
    .cfg_ch_locked      (cfg_ch_locked),
    .cfg_fll_shift      (cfg_fll_shift),
    .cfg_fll_limit      (cfg_fll_limit),
    .cfg_trim_gain      (cfg_trim_gain),
    .cfg_pred_rate      (cfg_pred_rate),
    .cfg_fit            (cfg_fit),
    .fit_clear          (fit_clear),
    .cfg_fit_hold       (cfg_fit_hold),
    .cfg_fit_block_shift (cfg_fit_block_shift),
    .fll_req            (fll_req),
    .fll_write          (fll_write),
    .fll_ram            (fll_ram),
    .fll_addr           (fll_addr),
    .fll_wdata          (fll_wdata),
    .fll_gnt            (fll_gnt),
    .fll_rvalid         (fll_rvalid),
    .fll_rdata          (fll_rdata),
    .es_fll_slot        (es_fll_slot),
    .es_fll_ch          (es_fll_ch),
    .es_fll_rate        (es_fll_rate),
    .es_fll_enable      (es_fll_enable),
    .fll_rate_valid     (fll_rate_valid),
    .fll_rate_ch        (fll_rate_ch),
    .fll_rate_value     (fll_rate_value),
    .irq_track_done     (irq_track_done),
    .irq_fit_copy       (irq_fit_copy),
    .irq_fit_overflow   (irq_fit_overflow),
    .fit_block          (fit_block),
    .fit_copy_block     (fit_copy_block),
    .fit_missed         (fit_missed),
    .fit_hold_effective (fit_hold_effective),
    .fit_clearing       (fit_clearing),
    .fit_clear_apply    (fit_clear_apply)
  );

  trim_eval u_trim (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .smp_tick        (smp_tick),
    .smp_epoch       (smp_epoch),
    .temp_value      (temp_value),
    .cfg_c0          (cfg_c0),
    .cfg_c1          (cfg_c1),
    .cfg_c2          (cfg_c2),
    .poly_commit     (poly_commit),
    .fit_clear_apply (fit_clear_apply),
    .trim_word       (trim_word),
    .tau             (tau)
  );

  // ------------------------------------------------------------------
  // Epoch timing
  // ------------------------------------------------------------------
  // Epoch step E is in cycle tick_cycle(E). Other sample ticks arrive
  // every 68 cycles, and the temperature changes every cycle.
  localparam int FIRST_TICK = 50;

  function automatic int tick_cycle(int epoch);
    return FIRST_TICK + epoch * MS_CYCLES;
  endfunction

  int          epoch_now = -1;
  logic        temp_forced = 1'b0;
  logic [11:0] temp_force_value = '0;

  always_comb begin
    smp_tick        = 1'b0;
    smp_epoch       = 1'b0;
    smp_epoch_count = '0;
    if ((cyc >= FIRST_TICK) && ((cyc - FIRST_TICK) % MS_CYCLES == 0)) begin
      smp_tick        = 1'b1;
      smp_epoch       = 1'b1;
      smp_epoch_count = 32'((cyc - FIRST_TICK) / MS_CYCLES);
    end else if (cyc % 68 == 3) begin
      smp_tick = 1'b1;
    end
    temp_value = temp_forced ? temp_force_value : 12'(cyc * 37 + (cyc >> 7));
  end

  // ------------------------------------------------------------------
  // Correlation SRAM model behind the fll port
  // ------------------------------------------------------------------
  // Requests are taken as dump_path takes them (none in the cycle of
  // fll_gnt), with refusals for dump windows and host reads. Read data
  // return three cycles after the take.
  logic [63:0] mem [2][256];
  logic        gnt_q = 1'b0;
  logic [2:0]  rvalid_pipe = '0;
  logic [63:0] rdata_pipe [3];
  int          refuse_percent = 30;

  int request_age = 0;

  always @(posedge clk) begin
    logic take;
    logic held_back;
    // random refusals, a blocked stretch of 60 cycles every 257, and reads
    // of two product sums held back 30 cycles, so the product is done
    // before the grant
    held_back = fll_ram && !fll_write && ((fll_addr == 8'd83) || (fll_addr == 8'd87)) && (request_age < 30);
    take = rst_n && fll_req && !gnt_q && ($urandom_range(0, 99) >= refuse_percent) && (cyc % 257 >= 60) && !held_back;
    request_age = (fll_req && !take && !gnt_q) ? request_age + 1 : 0;
    gnt_q <= take;
    rvalid_pipe <= {rvalid_pipe[1:0], take && !fll_write};
    rdata_pipe[1] <= rdata_pipe[0];
    rdata_pipe[2] <= rdata_pipe[1];
    if (take) begin
      if (fll_write) begin
        mem[fll_ram][fll_addr] <= fll_wdata;
      end else begin
        rdata_pipe[0] <= mem[fll_ram][fll_addr];
      end
    end
  end

  assign fll_gnt    = gnt_q;
  assign fll_rvalid = rvalid_pipe[1];
  assign fll_rdata  = rdata_pipe[1];

  // ------------------------------------------------------------------
  // NCO and epoch store model
  // ------------------------------------------------------------------
  logic [31:0] rate       [8];
  logic [31:0] staged     [8];
  logic        staged_ok  [8];
  logic [31:0] slot_rate  [2][8];
  logic        slot_en    [2][8];
  logic        enable_plan [8];
  logic [31:0] rate_history [int];
  logic        enable_history [int];

  always @(posedge clk) begin
    if (rst_n) begin
      if (smp_tick && smp_epoch) begin
        int e;
        e = int'(smp_epoch_count);
        for (int c = 0; c < 8; c++) begin
          if (staged_ok[c]) begin
            rate[c]      = staged[c];
            staged_ok[c] = 1'b0;
          end
          slot_rate[e % 2][c] = rate[c];
          slot_en[e % 2][c]   = enable_plan[c];
          rate_history[8 * e + c] = rate[c];
          enable_history[8 * e + c] = enable_plan[c];
        end
      end
      if (fll_rate_valid) begin
        staged[fll_rate_ch]    = fll_rate_value;
        staged_ok[fll_rate_ch] = 1'b1;
      end
      if ((cyc >= FIRST_TICK) && ((cyc - FIRST_TICK) % MS_CYCLES == 20)) begin
        for (int c = 0; c < 8; c++) begin
          ch_running[c] <= slot_en[((cyc - FIRST_TICK) / MS_CYCLES) % 2][c];
        end
      end
      es_fll_rate   <= slot_rate[es_fll_slot][es_fll_ch];
      es_fll_enable <= slot_en[es_fll_slot][es_fll_ch];
    end
  end

  // ------------------------------------------------------------------
  // Reference: loop filter
  // ------------------------------------------------------------------
  typedef struct {
    int          ms;
    logic [2:0]  channel;
    logic [31:0] value;
  } stage_t;

  stage_t      stage_expect [$];

  // entries of a pass that an epoch step may cut: a channel not staged by
  // the step is taken back as never processed
  typedef struct {
    stage_t      stage;
    int          previous_enabled;
    logic        fit_applied;
    logic        counted;
    longint      err;
  } race_t;

  race_t       race_expect [$];
  int          race_ms = -1;
  int          race_cut = 0;
  logic [31:0] prompt [2][8];
  int          ms_enabled [8][$];
  int          last_processed_enabled [8];
  int          stagings_checked;
  int          passes_issued;

  function automatic logic [31:0] reference_rate(logic [31:0] omega_prev, logic [31:0] omega, logic [31:0] now_word,
                                                 logic [31:0] prev_word);
    longint i1;
    longint q1;
    longint i0;
    longint q0;
    longint cross_value;
    longint dot_value;
    longint d;
    longint shifted;
    longint limit;
    longint delta;
    i1 = longint'($signed(now_word[15:0]));
    q1 = longint'($signed(now_word[31:16]));
    i0 = longint'($signed(prev_word[15:0]));
    q0 = longint'($signed(prev_word[31:16]));
    cross_value = i0 * q1 - q0 * i1;
    dot_value   = i0 * i1 + q0 * q1;
    d     = (dot_value >= 0) ? cross_value : -cross_value;
    shifted = d >>> cfg_fll_shift;
    limit   = longint'(cfg_fll_limit);
    if (shifted > limit) begin
      delta = limit;
    end else if (shifted < -limit) begin
      delta = -limit;
    end else begin
      delta = shifted;
    end
    return 32'(((longint'($signed(omega_prev)) + longint'($signed(omega))) >>> 1) + delta);
  endfunction

  always @(posedge clk) begin
    if (rst_n && fll_rate_valid && (stage_expect.size() == 0) && (race_expect.size() != 0)) begin
      race_t want;
      want = race_expect.pop_front();
      if ((want.stage.channel != fll_rate_ch) || (want.stage.value != fll_rate_value)) begin
        $display("ERROR: ms %0d rate ch %0d %h, expected ch %0d %h", want.stage.ms, fll_rate_ch, fll_rate_value,
                 want.stage.channel, want.stage.value);
        errors++;
      end
      stagings_checked++;
    end else if (rst_n && fll_rate_valid) begin
      if (stage_expect.size() == 0) begin
        $display("ERROR: unexpected rate for channel %0d value %h in cycle %0d", fll_rate_ch, fll_rate_value, cyc);
        errors++;
      end else begin
        stage_t want;
        want = stage_expect.pop_front();
        if ((want.channel != fll_rate_ch) || (want.value != fll_rate_value)) begin
          $display("ERROR: ms %0d rate ch %0d %h, expected ch %0d %h", want.ms, fll_rate_ch, fll_rate_value,
                   want.channel, want.value);
          errors++;
        end
        stagings_checked++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Reference: fit
  // ------------------------------------------------------------------
  int     e0 = 0;
  int     shift_ref = 10;
  int     BLOCK = 1024;
  logic   firmware_clear = 1'b0;
  longint live_sum [9];
  longint copy_sum [9];
  logic   copy_valid = 1'b0;
  int     ref_copy_block = 0;
  int     ref_missed = 0;
  int     block_of_ms [8];
  int     good_count [8];
  longint err_sum [8];
  longint trim_sum [int];
  int     block_temp [int];
  int     overflow_expect = 0;
  int     overflow_seen = 0;
  int     copies_seen = 0;
  int     track_irqs = 0;
  int     points_added = 0;
  int     y_saturated = 0;
  logic   hold_ref = 1'b0;
  int     ref_ended = -1;

  function automatic longint saturate56(longint value);
    if (value > SUM_MAX) begin
      return SUM_MAX;
    end else if (value < SUM_MIN) begin
      return SUM_MIN;
    end
    return value;
  endfunction

  task automatic add_point(longint t, longint temperature, longint y);
    longint terms [9];
    terms[0] = 1;
    terms[1] = t;
    terms[2] = temperature;
    terms[3] = t * t;
    terms[4] = t * temperature;
    terms[5] = temperature * temperature;
    terms[6] = y;
    terms[7] = t * y;
    terms[8] = temperature * y;
    for (int k = 0; k < 9; k++) begin
      longint total;
      total = live_sum[k] + terms[k];
      if (total != saturate56(total)) begin
        overflow_expect++;
      end
      live_sum[k] = saturate56(total);
    end
    points_added++;
  endtask

  // tick bookkeeping of the reference, in the epoch step cycle
  always @(posedge clk) begin
    if (rst_n && smp_tick && smp_epoch) begin
      int e;
      int rel;
      e = int'(smp_epoch_count);
      if (fit_clear_apply) begin
        // A block whose fallback end falls at this step ends first, with
        // the old block length, because its last ms was processed before
        // the clear.
        if (fallback_block(e) >= 0) begin
          reference_block_end(fallback_block(e));
        end
        e0 = e;
        shift_ref = firmware_clear ? int'(cfg_fit_block_shift) : 10;
        BLOCK = 1 << shift_ref;
        for (int k = 0; k < 9; k++) begin
          live_sum[k] = 0;
        end
        trim_sum.delete();
        block_temp.delete();
        ref_ended = -1;
        if (!firmware_clear) begin
          for (int k = 0; k < 9; k++) begin
            copy_sum[k] = 0;
          end
          copy_valid     = 1'b1;
          ref_copy_block = 0;
        end
        firmware_clear = 1'b0;
        for (int c = 0; c < 8; c++) begin
          block_of_ms[c] = -1;
          good_count[c]  = 0;
        end
      end
      rel = e - e0;
      if (!trim_sum.exists(rel / BLOCK)) begin
        trim_sum[rel / BLOCK] = 0;
      end
      trim_sum[rel / BLOCK] += longint'($signed(trim_word));
      if (rel % BLOCK == BLOCK - 1) begin
        block_temp[rel / BLOCK] = int'(temp_value) - 2048;
      end
      epoch_now = e;
    end
  end

  // block whose fallback end falls at step e, or -1
  function automatic int fallback_block(int e);
    if ((e - e0 >= BLOCK + 1) && ((e - e0 - 1) % BLOCK == 0) && (ref_ended < (e - e0 - 1) / BLOCK - 1)) begin
      return (e - e0 - 1) / BLOCK - 1;
    end
    return -1;
  endfunction

  // Block end of block b. It follows the last tracking pass of the
  // block's last ms, or the step of that ms + 2 where the pass is missing
  // or stale.
  task automatic reference_block_end(int b);
    longint trim_mean;
    longint trim_term;
    if (b <= ref_ended) begin
      $display("ERROR: bench: block %0d ended twice", b);
      errors++;
      return;
    end
    ref_ended = b;
    trim_mean = trim_sum[b] >>> shift_ref;
    trim_term = (trim_mean * longint'($signed(cfg_trim_gain))) >>> 8;
    for (int c = 0; c < 8; c++) begin
      if (cfg_fit && (block_of_ms[c] == b) && (good_count[c] == BLOCK)) begin
        longint y;
        y = (err_sum[c] >>> shift_ref) + trim_term;
        if (y > Y_MAX) begin
          y = Y_MAX;
          y_saturated++;
        end else if (y < Y_MIN) begin
          y = Y_MIN;
          y_saturated++;
        end
        add_point(longint'((b > 65535) ? 65535 : b), longint'(block_temp[b]), y);
      end
    end
    if (hold_ref) begin
      ref_missed++;
    end else begin
      copy_sum       = live_sum;
      copy_valid     = 1'b1;
      ref_copy_block = (b + 1 > 65535) ? 65535 : b + 1;
    end
  endtask

  function automatic longint memory_sum(int addr);
    logic [63:0] word;
    word = mem[1][addr];
    if (word[63:56] != {8{word[55]}}) begin
      return longint'(64'h7eadbeef00000000);
    end
    return longint'($signed(word));
  endfunction

  task automatic check_sums(string where);
    for (int k = 0; k < 9; k++) begin
      if (memory_sum(80 + k) != live_sum[k]) begin
        $display("ERROR: %s live sum %0d is %0d, expected %0d", where, k, memory_sum(80 + k), live_sum[k]);
        errors++;
      end
      if (copy_valid && (memory_sum(96 + k) != copy_sum[k])) begin
        $display("ERROR: %s copy sum %0d is %0d, expected %0d", where, k, memory_sum(96 + k), copy_sum[k]);
        errors++;
      end
    end
    if (copy_valid && (int'(fit_copy_block) != ref_copy_block)) begin
      $display("ERROR: %s FIT_COPY_BLOCK %0d, expected %0d", where, fit_copy_block, ref_copy_block);
      errors++;
    end
    if (int'(fit_missed) != ref_missed) begin
      $display("ERROR: %s FIT_MISSED %0d, expected %0d", where, fit_missed, ref_missed);
      errors++;
    end
  endtask

  // pulses, counters and copy after a block end at a clear's step
  task automatic check_clear_end(string where, int copies, int copy_block, int missed, longint sums [9]);
    if (sums[0] == 0) begin
      $display("ERROR: %s bench: the expected copy holds no points", where);
      errors++;
    end
    if (copies_seen != copies) begin
      $display("ERROR: %s %0d FIT_COPY pulses, expected %0d", where, copies_seen, copies);
      errors++;
    end
    if (int'(fit_copy_block) != copy_block) begin
      $display("ERROR: %s FIT_COPY_BLOCK %0d, expected %0d", where, fit_copy_block, copy_block);
      errors++;
    end
    if (int'(fit_missed) != missed) begin
      $display("ERROR: %s FIT_MISSED %0d, expected %0d", where, fit_missed, missed);
      errors++;
    end
    for (int k = 0; k < 9; k++) begin
      if (memory_sum(96 + k) != sums[k]) begin
        $display("ERROR: %s copy sum %0d is %0d, expected %0d", where, k, memory_sum(96 + k), sums[k]);
        errors++;
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (irq_fit_overflow) begin
        overflow_seen++;
      end
      if (irq_fit_copy) begin
        copies_seen++;
      end
      if (irq_track_done) begin
        track_irqs++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Replay of one millisecond
  // ------------------------------------------------------------------
  // Writes the sums of ms e as the tracking passes would, then reports
  // each pass. The reference entries are made at the same time.
  function automatic logic channel_ram(int c);
    return ((c % NUM_LANES) >= HALF);
  endfunction

  function automatic logic [31:0] random_prompt(int style);
    case (style)
      0: return {$urandom()};
      1: return {16'($urandom_range(0, 2000) - 1000), 16'($urandom_range(0, 2000) - 1000)};
      2: return {16'h8000, 16'h8000};
      default: return {16'h7fff, 16'h8000};
    endcase
  endfunction

  int prompt_style = 0;

  // mode 0: on time, 1: after the step of ms e + 2, 2: cut by that step
  task automatic replay(int e, int mode);
    int parity;
    parity = e % 2;
    for (int j = 0; j < PASSES; j++) begin
      for (int l = 0; l < NUM_LANES; l++) begin
        int c;
        c = l + j * NUM_LANES;
        if (c < 8) begin
          for (int w = 0; w < 4; w++) begin
            logic [63:0] word;
            word = {$urandom(), $urandom()};
            if (w == 2) begin
              word[31:0] = random_prompt(prompt_style);
              prompt[parity][c] = word[31:0];
            end
            mem[channel_ram(c)][32 * parity + 4 * c + w] = word;
            mem[!channel_ram(c)][32 * parity + 4 * c + w] = ~word;
          end
        end
      end

      // reference for the channels of this pass
      for (int l = 0; l < NUM_LANES; l++) begin
        int c;
        c = l + j * NUM_LANES;
        if ((c < 8) && (mode != 1) && !((mode == 2) && (cyc >= tick_cycle(e + 2)))) begin
          logic   enabled_now;
          logic   pair;
          logic   fit_good;
          race_t  race;
          enabled_now = slot_en[parity][c];
          pair = enabled_now && (last_processed_enabled[c] == e - 1);
          race.previous_enabled = last_processed_enabled[c];
          race.fit_applied      = (e >= e0);
          fit_good              = enabled_now && (e >= 1) && enable_history[8 * (e - 1) + c] && cfg_ch_locked[c];
          race.counted          = fit_good;
          race.err              = longint'($signed(slot_rate[parity][c] - cfg_pred_rate[32*c +: 32]));
          if (pair && cfg_ch_fll[c]) begin
            stage_t entry;
            entry.ms      = e;
            entry.channel = 3'(c);
            entry.value   = reference_rate(rate_history[8 * (e - 1) + c], slot_rate[parity][c], prompt[parity][c],
                                           prompt[1 - parity][c]);
            if (mode == 2) begin
              race.stage = entry;
              race_expect.push_back(race);
            end else begin
              stage_expect.push_back(entry);
            end
          end else if (mode == 2) begin
            $display("ERROR: bench: channel %0d of the cut pass would not stage", c);
            errors++;
          end
          if (e >= e0) begin
            int b;
            b = (e - e0) / BLOCK;
            if (block_of_ms[c] != b) begin
              block_of_ms[c] = b;
              good_count[c]  = 0;
              err_sum[c]     = 0;
            end
            if (fit_good) begin
              good_count[c]++;
            end
            err_sum[c] += longint'($signed(slot_rate[parity][c] - cfg_pred_rate[32*c +: 32]));
          end
          if (enabled_now) begin
            last_processed_enabled[c] = e;
          end
        end
      end

      @(negedge clk);
      trk_done   = 1'b1;
      trk_parity = 1'(parity);
      trk_pass   = 2'(j);
      trk_last   = (j == PASSES - 1);
      @(negedge clk);
      trk_done = 1'b0;
      passes_issued++;

      // block end once the last pass of the block's last ms is processed
      if ((j == PASSES - 1) && (e >= e0) && ((e - e0) % BLOCK == BLOCK - 1)) begin
        if (mode == 0) begin
          reference_block_end((e - e0) / BLOCK);
        end else if (mode == 2) begin
          $display("ERROR: bench: a cut pass at the end of a block is not modelled");
          errors++;
        end
      end
      if (j != PASSES - 1) begin
        repeat (PASS_GAP) @(negedge clk);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Millisecond loop
  // ------------------------------------------------------------------
  task automatic wait_for_cycle(int target);
    while (cyc < target) begin
      @(negedge clk);
    end
  endtask

  int   replay_offset = 700;
  int   skip_ms = -1;
  int   late_first = -1;
  int   late_last = -1;
  logic replay_pending = 1'b0;
  logic hold_on_copy = 1'b0;

  function automatic int block_count(int rel);
    return (rel / BLOCK > 65535) ? 65535 : rel / BLOCK;
  endfunction

  function automatic logic is_late(int e);
    return (e >= late_first) && (e <= late_last);
  endfunction

  // replays of the current ms: ms e - 1, and a late one after the others
  task automatic do_replays();
    int e;
    e = epoch_now;
    wait_for_cycle(tick_cycle(e) + replay_offset + $urandom_range(0, 400));
    if ((tau != 32'(e - e0)) || (int'(fit_block) != block_count(e - e0))) begin
      $display("ERROR: ms %0d tau %0d block %0d, expected %0d and %0d", e, tau, fit_block, e - e0, block_count(e - e0));
      errors++;
    end
    if ((e >= 1) && (e - 1 == race_ms)) begin
      wait_for_cycle(tick_cycle(e) + MS_CYCLES - 350);
      replay(e - 1, 2);
    end else if ((e >= 1) && (e - 1 != skip_ms) && !is_late(e - 1)) begin
      replay(e - 1, 0);
    end
    if ((e >= 2) && is_late(e - 2)) begin
      wait_for_cycle(tick_cycle(e) + MS_CYCLES - 1000 - PASS_GAP * (PASSES - 1));
      replay(e - 2, 1);
    end
  endtask

  // Runs to just after the step of ms last_epoch. The replay of the ms
  // before it is left for the next call, so configuration changed
  // between calls applies from the processing of that ms on.
  task automatic run_until(int last_epoch);
    forever begin
      int e;
      if (replay_pending) begin
        do_replays();
        replay_pending = 1'b0;
      end
      wait_for_cycle(tick_cycle(epoch_now + 1) + 1);
      e = epoch_now;
      replay_pending = 1'b1;
      if (stage_expect.size() != 0) begin
        $display("ERROR: %0d rates not staged before the step of ms %0d", stage_expect.size(), e);
        errors++;
        stage_expect.delete();
      end
      while (race_expect.size() != 0) begin
        race_t undo;
        int    c;
        undo = race_expect.pop_front();
        c    = int'(undo.stage.channel);
        last_processed_enabled[c] = undo.previous_enabled;
        if (undo.fit_applied) begin
          good_count[c] -= undo.counted ? 1 : 0;
          err_sum[c]    -= undo.err;
        end
        race_cut++;
      end

      // Sums and copy at the steps of the last ms of a block + 1, + 2
      // and + 3: untouched before the last pass of that ms, complete at + 2
      // where the pass came in time, and at + 3 after the fallback.
      if ((e - e0 >= BLOCK) && (((e - e0) % BLOCK == 0) || ((e - e0 - 1) % BLOCK == 0) ||
                                ((e - e0 - 2) % BLOCK == 0))) begin
        check_sums($sformatf("step %0d", e));
      end

      // fallback block end at the step of the last ms + 2
      if (fallback_block(e) >= 0) begin
        reference_block_end(fallback_block(e));
      end

      if (e >= last_epoch) begin
        return;
      end
    end
  endtask

  // hold set in the middle of a copy: takes effect when the copy ends
  always @(posedge clk) begin
    if (rst_n && hold_on_copy && fll_req && fll_write && (fll_addr == 8'd100) && !cfg_fit_hold) begin
      cfg_fit_hold <= 1'b1;
    end
    if (rst_n && cfg_fit_hold && u_fll.copying && fit_hold_effective) begin
      $display("ERROR: FIT_HOLD in effect during the copy");
      errors++;
    end
    if (rst_n && hold_on_copy && cfg_fit_hold && irq_fit_copy) begin
      hold_ref <= 1'b1;
    end
  end

  task automatic pulse_clear();
    @(negedge clk);
    fit_clear      = 1'b1;
    firmware_clear = 1'b1;
    @(negedge clk);
    fit_clear = 1'b0;
  endtask

  task automatic set_pred_all(logic [31:0] value);
    for (int c = 0; c < 8; c++) begin
      cfg_pred_rate[32*c +: 32] = value + 32'(c * 1000);
    end
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  int clearing_cycles;

  initial begin
    ch_running    = '0;
    trk_done      = 1'b0;
    trk_parity    = 1'b0;
    trk_pass      = '0;
    trk_last      = 1'b0;
    cfg_ch_fll    = 8'b0011_1111;
    cfg_ch_locked = 8'b1111_1111;
    cfg_fll_shift = 5'd4;
    cfg_fll_limit = 31'h0001_0000;
    cfg_trim_gain = 16'h0180;
    cfg_fit       = 1'b1;
    fit_clear     = 1'b0;
    cfg_fit_hold  = 1'b0;
    cfg_fit_block_shift = 4'd3;
    cfg_c0        = 32'h0000_0123;
    cfg_c1        = 32'h0000_4000;
    cfg_c2        = 32'h0010_0000;
    poly_commit   = 1'b0;
    set_pred_all(32'h0123_4567);
    for (int c = 0; c < 8; c++) begin
      rate[c]                   = 32'h0123_0000 + 32'(c * 32'h1111);
      staged_ok[c]              = 1'b0;
      enable_plan[c]            = 1'b1;
      block_of_ms[c]            = -1;
      good_count[c]             = 0;
      err_sum[c]                = 0;
      last_processed_enabled[c] = -10;
      slot_rate[0][c]           = '0;
      slot_rate[1][c]           = '0;
      slot_en[0][c]             = 1'b0;
      slot_en[1][c]             = 1'b0;
    end
    for (int r = 0; r < 2; r++) begin
      for (int a = 0; a < 256; a++) begin
        mem[r][a] = {$urandom(), $urandom()};
      end
    end
    for (int k = 0; k < 9; k++) begin
      live_sum[k] = 0;
      copy_sum[k] = 0;
    end
    stagings_checked = 0;
    passes_issued    = 0;

    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // polynomial, so the trim word moves every ms
    repeat (3) @(negedge clk);
    poly_commit = 1'b1;
    @(negedge clk);
    poly_commit = 1'b0;

    // the first step clears the live sums, with blocks of 1,024 ms
    // whatever FIT_BLOCK_SHIFT holds
    run_until(3);
    cfg_fit_block_shift = 4'd10;
    for (int k = 0; k < 9; k++) begin
      if (mem[1][80 + k] != '0) begin
        $display("ERROR: live sum %0d not zero after the first step", k);
        errors++;
      end
      if (mem[1][96 + k] != '0) begin
        $display("ERROR: copy sum %0d not zero after the first step", k);
        errors++;
      end
    end

    // a clear from firmware, with channel 7 dropping lock in block 0
    // and channel 6 disabled for one ms in block 1
    pulse_clear();
    @(negedge clk);
    if (!fit_clearing) begin
      $display("ERROR: FIT_CLEARING low after the clear write");
      errors++;
    end
    run_until(4);
    clearing_cycles = 0;
    while (fit_clearing) begin
      @(negedge clk);
      clearing_cycles++;
    end
    if ((tau != 32'd0) || (fit_block != 16'd0) || (clearing_cycles > 200)) begin
      $display("ERROR: clear: tau %0d block %0d clearing for %0d cycles", tau, fit_block, clearing_cycles);
      errors++;
    end

    run_until(e0 + 300);
    cfg_ch_locked[7] = 1'b0;
    run_until(e0 + 301);
    cfg_ch_locked[7] = 1'b1;
    cfg_fll_shift = 5'd0;
    cfg_fll_limit = 31'h7fff_ffff;
    prompt_style = 2;
    run_until(e0 + 310);
    prompt_style = 3;
    run_until(e0 + 320);
    prompt_style = 1;
    cfg_fll_shift = 5'd9;
    cfg_fll_limit = 31'h0000_0400;
    run_until(e0 + BLOCK + 3);
    if (points_added != 7) begin
      $display("ERROR: block 0 gave %0d points, expected 7", points_added);
      errors++;
    end

    // block 1: a ms with channel 6 disabled, a skipped ms and a late one
    run_until(e0 + BLOCK + 100);
    enable_plan[6] = 1'b0;
    run_until(e0 + BLOCK + 101);
    enable_plan[6] = 1'b1;
    skip_ms    = e0 + BLOCK + 200;
    late_first = e0 + BLOCK + 400;
    late_last  = e0 + BLOCK + 404;
    prompt_style = 0;
    cfg_fll_shift = 5'd16;
    cfg_fll_limit = 31'h0010_0000;
    run_until(e0 + 2 * BLOCK + 3);

    // block 2: hold set while the copy of block 2 is written
    skip_ms    = -1;
    late_first = -1;
    late_last  = -1;
    hold_on_copy = 1'b1;
    // rates frozen before block 3, then an error near +2^31 all through it
    run_until(e0 + 3 * BLOCK - 10);
    cfg_ch_fll = 8'h00;
    run_until(e0 + 3 * BLOCK - 5);
    for (int c = 0; c < 8; c++) begin
      cfg_pred_rate[32*c +: 32] = rate[c] + 32'h8000_0100;
    end
    cfg_trim_gain = 16'h7fff;
    // channel 5 unlocked in the last ms of block 2, channel 4 in the
    // first ms of block 3
    run_until(e0 + 3 * BLOCK);
    cfg_ch_locked[5] = 1'b0;
    run_until(e0 + 3 * BLOCK + 1);
    cfg_ch_locked[5] = 1'b1;
    cfg_ch_locked[4] = 1'b0;
    run_until(e0 + 3 * BLOCK + 2);
    cfg_ch_locked[4] = 1'b1;
    run_until(e0 + 3 * BLOCK + 3);
    if (!fit_hold_effective || !hold_ref) begin
      $display("ERROR: FIT_HOLD not in effect after the copy");
      errors++;
    end

    // block 3 under hold: the copy is skipped; saturating inputs
    hold_on_copy = 1'b0;
    run_until(e0 + 4 * BLOCK - 20);
    // near the limits, so each point saturates
    mem[1][80] = 64'(SUM_MAX - 3);
    mem[1][82] = 64'(SUM_MIN + 100);
    mem[1][86] = 64'(SUM_MAX - 5);
    mem[1][88] = 64'(SUM_MIN + 64'sd1000);
    live_sum[0] = SUM_MAX - 3;
    live_sum[2] = SUM_MIN + 100;
    live_sum[6] = SUM_MAX - 5;
    live_sum[8] = SUM_MIN + 64'sd1000;
    // T = -2048 at the last ms of the block
    run_until(e0 + 4 * BLOCK - 2);
    temp_forced      = 1'b1;
    temp_force_value = 12'd0;
    run_until(e0 + 4 * BLOCK - 1);
    temp_forced = 1'b0;
    run_until(e0 + 4 * BLOCK + 3);
    if (ref_missed != 1) begin
      $display("ERROR: reference expected one missed copy");
      errors++;
    end

    // release the hold, FIT off for block 4: copy without points
    cfg_fit_hold = 1'b0;
    hold_ref     = 1'b0;
    cfg_fit      = 1'b0;
    cfg_ch_fll   = 8'hff;
    set_pred_all(32'h0123_0000);
    cfg_trim_gain = 16'h0100;
    // a pass cut by the next step
    race_ms = e0 + 4 * BLOCK + 500;
    run_until(e0 + 5 * BLOCK + 3);
    if ((race_cut == 0) || (race_cut == 8)) begin
      $display("ERROR: the cut pass was cut after %0d channels of 8", 8 - race_cut);
      errors++;
    end

    // a clear taking effect at the step of the last ms of block 5 + 2:
    // block 5 has ended and been copied in the ms before, so only the live
    // sums are dropped, and with the last ms of the new block 0 missing
    // that block gives no points and ends at the fallback step
    cfg_fit = 1'b1;
    run_until(e0 + 6 * BLOCK);
    pulse_clear();
    run_until(epoch_now + 1);
    skip_ms = e0 + BLOCK - 1;
    run_until(epoch_now + 1);
    check_sums("after clear");
    run_until(e0 + BLOCK + 3);
    skip_ms = -1;
    if (points_added != 29) begin
      $display("ERROR: %0d points before the block limit test, expected 29", points_added);
      errors++;
    end

    // block count at its limit: tau moved ahead by whole blocks, so the
    // current block becomes block 65535
    run_until(e0 + BLOCK + 300);
    repeat (300) @(negedge clk);
    begin
      int b_now;
      int shift;
      b_now = (epoch_now - e0) / BLOCK;
      shift = 65535 - b_now;
      force u_trim.tau = tau + 32'(shift * BLOCK);
      force u_fll.fit_block = 16'hffff;
      @(negedge clk);
      release u_trim.tau;
      release u_fll.fit_block;
      e0 = e0 - shift * BLOCK;
      ref_ended = ref_ended + shift;
      for (int c = 0; c < 8; c++) begin
        if (block_of_ms[c] == b_now) begin
          block_of_ms[c] = 65535;
        end
      end
      trim_sum[65535] = trim_sum[b_now];
      trim_sum.delete(b_now);
    end
    run_until(e0 + 65536 * BLOCK + 3);
    if (fit_copy_block != 16'hffff) begin
      $display("ERROR: FIT_COPY_BLOCK %0d at the block limit", fit_copy_block);
      errors++;
    end
    run_until(e0 + 65537 * BLOCK + 3);
    if ((fit_copy_block != 16'hffff) || (fit_block != 16'hffff)) begin
      $display("ERROR: FIT_COPY_BLOCK %0d FIT_BLOCK %0d past the block limit", fit_copy_block, fit_block);
      errors++;
    end

    // short blocks of 1, 2 and 4 ms, each from a clear; a block shift
    // written without a clear is taken only by the next one
    cfg_ch_locked = 8'b0000_0111;
    for (int n = 0; n < 3; n++) begin
      cfg_fit_block_shift = 4'(n);
      run_until(epoch_now + 1);
      pulse_clear();
      run_until(epoch_now + 2);
      if (BLOCK != (1 << n)) begin
        $display("ERROR: bench block length %0d after a clear with shift %0d", BLOCK, n);
        errors++;
      end
      if (n == 2) begin
        cfg_fit_block_shift = 4'd5;
      end
      run_until(e0 + 12 * BLOCK + 3);
    end
    // a clear at the fallback step of a block whose last ms is missing:
    // that block ends without points but with its copy, ahead of the clear
    skip_ms = epoch_now;
    run_until(epoch_now + 1);
    pulse_clear();
    run_until(epoch_now + 2);
    skip_ms = -1;
    check_sums("clear at the fallback step");
    run_until(e0 + 4 * BLOCK + 3);
    cfg_ch_locked = 8'hff;

    // Block ends at a clear's step. Each clear takes effect at the step of
    // an untracked last ms + 2, where that block ends by the fallback, and
    // the copy must hold the live sums as they stood before the clear.
    begin
      int     first;
      int     copies_before;
      int     missed_before;
      longint live_before [9];
      longint copy_before [9];

      // 1 ms blocks, no pass
      cfg_fit_block_shift = 4'd0;
      pulse_clear();
      run_until(epoch_now + 1);
      first = e0;
      skip_ms = first + 3;
      cfg_fit_block_shift = 4'd1;
      run_until(first + 4);
      copies_before = copies_seen;
      missed_before = int'(fit_missed);
      live_before   = live_sum;
      pulse_clear();
      run_until(first + 6);
      skip_ms = -1;
      check_sums("1 ms blocks, clear at the fallback step");
      check_clear_end("1 ms blocks, clear at the fallback step", copies_before + 1, 4, missed_before, live_before);

      // 2 ms blocks, stale pass
      first      = e0;
      late_first = first + 3;
      late_last  = first + 3;
      cfg_fit_block_shift = 4'd0;
      run_until(first + 4);
      copies_before = copies_seen;
      live_before   = live_sum;
      pulse_clear();
      run_until(first + 6);
      late_first = -1;
      late_last  = -1;
      check_sums("2 ms blocks, clear at the fallback step");
      check_clear_end("2 ms blocks, clear at the fallback step", copies_before + 1, 2, missed_before, live_before);

      // held block end at clear
      first = e0;
      run_until(first + 2);
      cfg_fit_hold = 1'b1;
      hold_ref     = 1'b1;
      repeat (3) @(negedge clk);
      if (!fit_hold_effective) begin
        $display("ERROR: FIT_HOLD not in effect after the write");
        errors++;
      end
      copies_before = copies_seen;
      for (int k = 0; k < 9; k++) begin
        copy_before[k] = memory_sum(96 + k);
      end
      skip_ms = first + 2;
      run_until(first + 3);
      check_sums("held block before the clear");
      if (memory_sum(80) <= copy_before[0]) begin
        $display("ERROR: held block: live count %0d, copy count %0d", memory_sum(80), copy_before[0]);
        errors++;
      end
      pulse_clear();
      run_until(first + 5);
      skip_ms = -1;
      check_sums("clear at the fallback step under hold");
      check_clear_end("clear at the fallback step under hold", copies_before, 1, missed_before + 2, copy_before);

      // hold released before clear
      first         = e0;
      missed_before = int'(fit_missed);
      run_until(first + 3);
      cfg_fit_hold  = 1'b0;
      hold_ref      = 1'b0;
      skip_ms       = first + 2;
      copies_before = copies_seen;
      live_before   = live_sum;
      pulse_clear();
      run_until(first + 5);
      skip_ms = -1;
      check_sums("clear at the fallback step after the hold");
      check_clear_end("clear at the fallback step after the hold", copies_before + 1, 3, missed_before + 2,
                      live_before);
    end

    if (overflow_seen != overflow_expect || overflow_expect == 0) begin
      $display("ERROR: %0d overflow pulses, expected %0d", overflow_seen, overflow_expect);
      errors++;
    end
    if (track_irqs < passes_issued / PASSES - 2) begin
      $display("ERROR: %0d TRACK_DONE pulses for %0d ms", track_irqs, passes_issued / PASSES);
      errors++;
    end

    if (y_saturated == 0) begin
      $display("ERROR: no point saturated y");
      errors++;
    end
    $display("ms %0d, rates checked %0d, points %0d (y saturated %0d), copies %0d, overflows %0d, missed %0d, cut %0d",
             epoch_now, stagings_checked, points_added, y_saturated, copies_seen, overflow_seen, fit_missed, race_cut);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
