// ------------------------------------------------------------------
// tests.svh
// Firmware schedule player and the runs of the bench
// ------------------------------------------------------------------

  int epochs      = 0;
  int acq_mode    = 0;
  bit track_on    = 1'b0;
  bit fit_on      = 1'b0;
  bit perf_on     = 1'b0;
  bit player_busy = 1'b0;
  bit acq_paused  = 1'b0;

  // ------------------------------------------------------------------
  // Set-up
  // ------------------------------------------------------------------
  task automatic setup_case(input string name);
    logic [63:0] value;
    load_case(name);
    epochs   = int'(case_param(P_EPOCHS));
    acq_mode = int'(case_param(P_ACQ_MODE));
    track_on = case_param(P_CONTROL)[CONTROL_TRACK];
    fit_on   = case_param(P_FIT_CHECK)[0];
  endtask

  task automatic program_setup();
    logic [63:0] value;
    read_identity();
    reg_write(R_IRQ_ENABLE, case_param(P_IRQ_ENABLE)[31:0]);
    reg_write(R_FIT_BLOCK_SHIFT, case_param(P_FIT_BLOCK_SHIFT)[31:0]);
    temp_code = case_param(P_TEMP_INITIAL)[11:0];
    program_case();
    value = case_param(P_SETUP_FIT);
    if (value[SCHED_VALID]) begin
      reg_write(R_FIT_CONTROL, value[31:0]);
    end
    if (case_param(P_SETUP_POLY)[0]) begin
      reg_write(R_POLY_C0, case_param(P_POLY_C0)[31:0]);
      reg_write(R_POLY_C1, case_param(P_POLY_C1)[31:0]);
      reg_write(R_POLY_C2, case_param(P_POLY_C2)[31:0]);
      reg_write(R_POLY_COMMIT, 32'h1);
    end
    reg_write(R_PERF_PASS, 32'h0);
    acq_reset_state();
    acq_active = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Millisecond player
  // ------------------------------------------------------------------
  task automatic idle_until(input int epoch, input int position);
    while (ms_position(epoch) < position) begin
      if (acq_mode < 2 && !player_busy && !acq_paused) begin
        service_acq(acq_mode);
      end
      wait_hclk(24);
    end
  endtask

  task automatic begin_ms(input int epoch);
    logic [31:0] count;
    int          polls;
    wait_position(epoch, 1);
    polls = 0;
    reg_read(R_EPOCH_COUNT, count);
    while (count < 32'(epoch + 1) && polls < 200) begin
      reg_read(R_EPOCH_COUNT, count);
      polls++;
    end
    if (count != 32'(epoch + 1)) begin
      fail($sformatf("EPOCH_COUNT %0d at the start of ms %0d, expected %0d", count, epoch, epoch + 1));
    end
  endtask

  task automatic rate_writes(input int epoch, input bit early);
    logic [63:0] entry;
    for (int c = 0; c < channel_count; c++) begin
      entry = sched_word(epoch, SCHED_CARRIER + c);
      if (entry[SCHED_VALID] && entry[SCHED_EARLY] == early) begin
        reg_write(nco_addr(c, 1), entry[31:0]);
      end
      entry = sched_word(epoch, SCHED_CODE + c);
      if (entry[SCHED_VALID] && entry[SCHED_EARLY] == early) begin
        reg_write(nco_addr(c, 3), entry[31:0]);
      end
    end
  endtask

  task automatic early_actions(input int epoch);
    logic [31:0] status;
    bit          any;
    any = 1'b0;
    for (int c = 0; c < 2 * channel_count; c++) begin
      any |= sched_word(epoch, SCHED_CARRIER + c)[SCHED_VALID] && sched_word(epoch, SCHED_CARRIER + c)[SCHED_EARLY];
    end
    if (!any) begin
      return;
    end
    rate_writes(epoch, 1'b1);
    reg_read(R_IRQ_STATUS, status);
    if (status[IRQ_TRACK_DONE]) begin
      fail($sformatf("ms %0d: early rate writes landed after the tracking passes", epoch));
    end
  endtask

  task automatic mid_actions(input int epoch);
    logic [63:0] entry;
    rate_writes(epoch, 1'b0);
    // staged writes are not visible before the next epoch step
    for (int c = 0; c < channel_count; c++) begin
      if (sched_word(epoch, SCHED_CARRIER + c)[SCHED_VALID]) begin
        expect_read(nco_addr(c, 1), channel_expected(epoch, c, CH_OMEGA)[31:0],
                    $sformatf("ms %0d channel %0d carrier rate after a staged write", epoch, c));
      end
    end
    entry = sched_word(epoch, SCHED_LOCKED);
    if (entry[SCHED_VALID]) begin
      reg_write(R_CH_LOCKED, entry[31:0]);
    end
    entry = sched_word(epoch, SCHED_ENABLE);
    if (entry[SCHED_VALID]) begin
      reg_write(R_CH_ENABLE, entry[31:0]);
    end
    entry = sched_word(epoch, SCHED_FIT_CONTROL);
    if (entry[SCHED_VALID]) begin
      reg_write(R_FIT_CONTROL, entry[31:0]);
    end
    entry = sched_word(epoch, SCHED_POLY);
    if (entry[SCHED_VALID]) begin
      reg_write(R_POLY_C0, sched_word(epoch, SCHED_POLY + 1)[31:0]);
      reg_write(R_POLY_C1, sched_word(epoch, SCHED_POLY + 2)[31:0]);
      reg_write(R_POLY_C2, sched_word(epoch, SCHED_POLY + 3)[31:0]);
      reg_write(R_POLY_COMMIT, 32'h1);
    end
    entry = sched_word(epoch, SCHED_BLOCK_SHIFT);
    if (entry[SCHED_VALID]) begin
      reg_write(R_FIT_BLOCK_SHIFT, entry[31:0]);
    end
    if (ms_position(epoch) > SAMPLES_PER_MS - 100) begin
      fail($sformatf("ms %0d: firmware writes ran into the next epoch (position %0d)", epoch, ms_position(epoch)));
    end
  endtask

  task automatic epoch_checks(input int epoch);
    logic [31:0] status;
    logic [31:0] value;
    bit          served;

    reg_read(R_IRQ_STATUS, status);
    if (!status[IRQ_EPOCH]) begin
      fail($sformatf("ms %0d: IRQ_STATUS.EPOCH not set", epoch));
    end
    if (status[IRQ_TRACK_LATE]) begin
      fail($sformatf("ms %0d: TRACK_LATE set", epoch));
    end
    if (case_param(P_IRQ_ENABLE)[IRQ_EPOCH] && irq !== 1'b1) begin
      fail($sformatf("ms %0d: irq low with EPOCH pending and enabled", epoch));
    end

    // the replay of the millisecond before
    served = track_on && epoch >= 1 && epoch - 1 < epochs;
    if (served && !status[IRQ_TRACK_DONE]) begin
      fail($sformatf("ms %0d: TRACK_DONE not set for ms %0d", epoch, epoch - 1));
    end
    reg_write(R_IRQ_STATUS, (32'h1 << IRQ_EPOCH) | (32'h1 << IRQ_TRACK_DONE));
    if (case_param(P_IRQ_ENABLE)[IRQ_EPOCH] && case_param(P_IRQ_ENABLE)[7:0] == 8'h01) begin
      wait_hclk(16);
      if (irq !== 1'b0) begin
        fail($sformatf("ms %0d: irq still high after EPOCH was cleared", epoch));
      end
    end

    expect_read(R_EPOCH_COUNT, 32'(epoch + 1), $sformatf("EPOCH_COUNT in ms %0d", epoch));
    expect_read(R_COMPLETE_MS, 32'(epoch), $sformatf("COMPLETE_MS in ms %0d", epoch));
    if (served) begin
      check_tracking(epoch - 1);
    end
    if (epoch < epochs) begin
      check_channels(epoch);
      check_trim(epoch);
    end
    if (fit_on && epoch >= 1 && epoch - 1 < epochs) begin
      check_fit(epoch - 1);
    end
  endtask

  // Runs milliseconds first_epoch to last_epoch. The last one only checks
  // the replay of the millisecond before it. The player is one process,
  // so its code is compiled once.
  int play_requests    = 0;
  int play_completions = 0;
  int play_first       = 0;
  int play_last        = 0;

  task automatic play(input int first_epoch, input int last_epoch);
    int ticket;
    play_first = first_epoch;
    play_last  = last_epoch;
    play_requests++;
    ticket = play_requests;
    while (play_completions != ticket) begin
      @(play_completions);
    end
  endtask

  initial begin
    forever begin
      while (play_requests <= play_completions) begin
        @(play_requests);
      end
      play_run(play_first, play_last);
      play_completions++;
    end
  end

  task automatic play_run(input int first_epoch, input int last_epoch);
    logic [63:0] entry;
    for (int e = first_epoch; e <= last_epoch; e++) begin
      begin_ms(e);
      if (e < epochs) begin
        early_actions(e);
        if (sched_word(e, SCHED_FLAGS)[0]) begin
          hold_sweep(e);
        end
      end
      if (int'(case_param(P_ACQ_START_MS)) == e) begin
        reg_write(R_ACQ_START, 32'h1);
        acq_active = 1'b1;
      end
      player_hook(e, 0);
      idle_until(e, 300);
      epoch_checks(e);
      if (e < epochs) begin
        mid_actions(e);
      end
      player_hook(e, 1);
      if (e == last_epoch) begin
        break;
      end
      idle_until(e, 1000);
      entry = sched_word(e, SCHED_TEMP);
      if (e < epochs && entry[SCHED_VALID]) begin
        temp_code = entry[11:0];
      end
      idle_until(e, 1500);
      if (perf_on) begin
        read_perf();
      end
      idle_until(e, SAMPLES_PER_MS - 4);
    end
  endtask

  // stage 0 runs after the epoch is seen, stage 1 after the checks
  task automatic player_hook(input int epoch, input int stage);
    case (test_name)
      "workload":     workload_hook(epoch, stage);
      "registers":    if (epoch == 1 && stage == 0) fabric_episodes();
      "directed":     if (epoch == 2 && stage == 1) prn_sweep(epoch);
      default: ;
    endcase
  endtask

  // ------------------------------------------------------------------
  // Fit hold against the block copy
  // ------------------------------------------------------------------
  // HOLD is set a chosen number of hclk cycles after TRACK_DONE is seen,
  // near the copy of the block that ended, and released soon after. A
  // copy skipped and a copy made are both legal; the copy must be whole
  // either way.
  int hold_hits_during_copy = 0;
  int hold_before_copy      = 0;
  int hold_after_copy       = 0;

  task automatic hold_sweep(input int epoch);
    logic [31:0] status;
    logic [31:0] copy_before;
    logic [31:0] copy_after;
    logic [31:0] missed_before;
    logic [31:0] missed_after;
    int          delay;
    delay = int'(sched_word(epoch, SCHED_FLAGS)[15:8]);
    reg_read(R_FIT_COPY_BLOCK, copy_before);
    reg_read(R_FIT_MISSED, missed_before);
    reg_read(R_IRQ_STATUS, status);
    while (!status[IRQ_TRACK_DONE] && ms_position(epoch) < 200) begin
      reg_read(R_IRQ_STATUS, status);
    end
    wait_hclk(delay);
    reg_write(R_FIT_CONTROL, 32'h2);
    reg_read(R_STATUS, status);
    if (!status[1]) begin
      hold_hits_during_copy++;
    end
    wait_position(epoch, 200);
    reg_read(R_STATUS, status);
    if (!status[1]) begin
      fail($sformatf("ms %0d: STATUS.FIT_HOLD still 0 long after HOLD was set", epoch));
    end
    reg_read(R_FIT_COPY_BLOCK, copy_after);
    reg_read(R_FIT_MISSED, missed_after);
    if (copy_after == copy_before) begin
      hold_before_copy++;
      if (missed_after != missed_before + 1) begin
        fail($sformatf("ms %0d: copy held but FIT_MISSED went from %0d to %0d", epoch, missed_before, missed_after));
      end
      fit_missed_extra++;
      copy_override_epoch = epoch - 1;
      copy_override_value = copy_before;
    end else begin
      hold_after_copy++;
      if (missed_after != missed_before) begin
        fail($sformatf("ms %0d: copy made but FIT_MISSED went from %0d to %0d", epoch, missed_before, missed_after));
      end
    end
    reg_write(R_FIT_CONTROL, 32'h0);
    $display("ms %0d: HOLD %0d hclk after TRACK_DONE, copy %0d -> %0d, status %b", epoch, delay,
             copy_before, copy_after, status[2:0]);
  endtask

  // ------------------------------------------------------------------
  // workload
  // ------------------------------------------------------------------
  // Eight channels are tracked throughout, four of them under frequency
  // lock, while a search runs from millisecond 2 and every slot is read.
  // In millisecond 2 the half-word buffering is checked, the firmware
  // stops reading until the slot ring is full and stops the search, and
  // a last search then runs across epochs 3 and 4. The replay of
  // millisecond 3 and the passes on d = 4 read the last sample SRAM. A
  // compute reset ends the run with the search still going.
  task automatic run_workload();
    budget_us = 5500.0;
    setup_case("workload");
    perf_on = 1'b1;
    power_on_reset();
    program_setup();
    spare_words(1'b0);
    stream_start();
    play(0, epochs - 1);
    spare_words(1'b1);
    report_d_field();
    read_perf();
    report_perf();
    if (host_read_slots == 0) begin
      fail("no acquisition slot was read");
    end else begin
      $display("FIGURE host_read_cycles_per_pass %0d", int'(host_read_cycles / host_read_slots));
    end
    $display("tracked ms %0d, acquisition slots checked %0d of %0d read, trim changes %0d",
             tracked_ms, acq_checked, host_read_slots, trim_changes);
    reset_in_search();
  endtask

  // a compute reset with the last search still running
  task automatic reset_in_search();
    logic [31:0] status;
    logic [31:0] done_count;
    reg_read(R_STATUS, status);
    reg_read(R_ACQ_DONE_COUNT, done_count);
    if (!status[0] || done_count == 32'h0) begin
      fail($sformatf("no search under way before the reset: STATUS %08h, ACQ_DONE_COUNT %0d", status,
                     done_count));
    end
    compute_reset(200.0);
    transfer_after_reset("after a reset during a search");
    check_reset_state("after a reset during a search");
  endtask

  // No unit writes corr_ram0 at the fit's addresses, so the words there
  // keep whatever they held before the stream, which may be unknown. A
  // write of the starting value cannot be told here: zeros where the
  // simulator starts memories at zero, unknown data in a four-state run.
  // The directed run's fit clear shows a clear sent to corr_ram0 at
  // corr_ram1 instead.
  logic [63:0] spare_before [18];

  task automatic spare_words(input bit compare);
    int    unknown;
    string when;
    unknown_allowed = 1'b1;
    word_list_clear();
    for (int i = 0; i < fit_sum_count; i++) begin
      word_list_add(0, FIT_LIVE_ADDR + i);
      word_list_add(0, FIT_COPY_ADDR + i);
    end
    word_list_read();
    unknown_allowed = 1'b0;
    group_start();
    for (int i = 0; i < 2 * fit_sum_count; i++) begin
      if (compare) begin
        group_check($sformatf("word %0d", list_word[i]), list_data[i], spare_before[i]);
      end
      spare_before[i] = list_data[i];
    end
    group_end("corr_ram0 at the fit's addresses");
    unknown = 0;
    for (int i = 0; i < 2 * fit_sum_count; i++) begin
      unknown += int'($isunknown(list_data[i]));
    end
    when = compare ? "after" : "before";
    $display("corr_ram0 at the fit's addresses: %0d of %0d words unknown %s the stream", unknown,
             2 * fit_sum_count, when);
  endtask

  task automatic workload_hook(input int epoch, input int stage);
    if (epoch == 2 && stage == 1) begin
      check_half_buffer("none");
      check_half_buffer("high first");
      check_half_buffer("idle and other slave");
      check_half_buffer("other transfer");
      check_half_buffer("error");
      check_half_buffer("fabric reset");
      overrun_and_stop();
      acq_next_pass = 0;
      acq_last_d    = 0;
      reg_write(R_ACQ_START, 32'h1);
      if (ms_position(epoch) > SAMPLES_PER_MS - 150) begin
        fail($sformatf("ms %0d: the search checks ran to position %0d", epoch, ms_position(epoch)));
      end
    end
  endtask

  task automatic overrun_and_stop();
    logic [31:0] status;
    logic [31:0] held_index;
    logic [31:0] done_count;
    logic [31:0] write_index;
    int          stopped_at;
    int          polls;

    acq_paused = 1'b1;
    polls      = 0;
    reg_read(R_IRQ_STATUS, status);
    while (!status[IRQ_ACQ_OVERRUN] && polls < 400) begin
      wait_hclk(40);
      reg_read(R_IRQ_STATUS, status);
      polls++;
    end
    if (!status[IRQ_ACQ_OVERRUN]) begin
      fail("ACQ_OVERRUN not set with the slot ring full");
    end
    // the hold begins with the last slot allocated to a pass still in
    // flight, which then completes
    wait_hclk(900);
    reg_read(R_RESULT_WRITE, held_index);
    if (((int'(held_index[3:0]) - acq_read_index) & 15) != 8) begin
      fail($sformatf("RESULT_WRITE %0d and RESULT_READ %0d are not 8 apart", held_index, acq_read_index));
    end
    reg_read(R_ACQ_DONE_COUNT, done_count);
    check32("ACQ_DONE_COUNT with the ring full", done_count, 32'(acq_next_pass + 8));
    reg_read(R_STATUS, status);
    if (!status[0]) begin
      fail("STATUS.ACQ_BUSY dropped while passes are held");
    end
    wait_hclk(760);
    expect_read(R_RESULT_WRITE, held_index, "RESULT_WRITE while the ring is full");
    reg_write(R_IRQ_STATUS, 32'h1 << IRQ_ACQ_OVERRUN);

    // a stop while held ends the search at once; the full ring drains
    // and no pass follows
    reg_write(R_ACQ_START, 32'h2);
    reg_read(R_STATUS, status);
    if (status[0]) begin
      fail("a STOP while held on a full ring did not end the search at once");
    end
    acq_paused = 1'b0;
    drain_ring();
    wait_hclk(1500);
    expect_read(R_RESULT_WRITE, 32'(acq_read_index), "RESULT_WRITE after a STOP while held");
    expect_read(R_ACQ_DONE_COUNT, 32'(acq_next_pass), "ACQ_DONE_COUNT after a STOP while held");
    reg_read(R_IRQ_STATUS, status);
    if (!status[IRQ_ACQ_DONE] || !status[IRQ_ACQ_SLOT]) begin
      fail($sformatf("IRQ_STATUS %02h lacks ACQ_DONE or ACQ_SLOT after a STOP while held", status[7:0]));
    end
    if (status[IRQ_ACQ_OVERRUN]) begin
      fail("ACQ_OVERRUN set again after the ring was drained");
    end
    reg_write(R_IRQ_STATUS, 32'hFF);
    check_perf_clear();

    // START with STOP while idle starts a search and ignores the stop;
    // while busy it gets ERROR and its stop is not applied either
    acq_next_pass = 0;
    acq_last_d    = 0;
    reg_write(R_ACQ_START, 32'h3);
    reg_read(R_STATUS, status);
    if (!status[0]) begin
      fail("START with STOP while idle did not start a search");
    end
    expect_error_write(R_ACQ_START, 32'h3, 3'd2, "ACQ_START with STOP while busy");
    wait_result_write(acq_read_index + 1, 100.0, write_index);
    service_acq(1);
    reg_read(R_STATUS, status);
    if (!status[0]) begin
      fail("the STOP of a refused ACQ_START was applied");
    end
    reg_read(R_ACQ_DONE_COUNT, done_count);
    stopped_at = int'(done_count);
    reg_write(R_ACQ_START, 32'h2);
    drain_search(200.0);
    // a stop lets a pass already chosen complete, and one more may be
    // chosen by the time ACQ_DONE_COUNT is read
    reg_read(R_ACQ_DONE_COUNT, done_count);
    if (int'(done_count) != acq_next_pass || acq_next_pass > stopped_at + 2) begin
      fail($sformatf("STOP after %0d passes: %0d written, ACQ_DONE_COUNT %0d", stopped_at, acq_next_pass,
                     done_count));
    end
    reg_read(R_IRQ_STATUS, status);
    if (!status[IRQ_ACQ_DONE]) begin
      fail("ACQ_DONE not set after a STOP of a running search");
    end
  endtask

  // No pass runs after a STOP while held, so both performance registers
  // keep their values until the firmware writes PERF_PASS.
  task automatic check_perf_clear();
    logic [31:0] dump_cycles;
    expect_read(R_PERF_PASS, 32'(2046 + 2 * lanes), "PERF_PASS after an IRQ_STATUS write");
    reg_read(R_PERF_DUMP, dump_cycles);
    if (dump_cycles == 32'h0) begin
      fail("PERF_DUMP 0 after an IRQ_STATUS write");
    end
    reg_write(R_PERF_PASS, 32'hFFFF_FFFF);
    expect_read(R_PERF_PASS, 32'h0, "PERF_PASS after a write");
    expect_read(R_PERF_DUMP, 32'h0, "PERF_DUMP after a write of PERF_PASS");
  endtask

  // ------------------------------------------------------------------
  // Half-word buffering of correlation-SRAM reads
  // ------------------------------------------------------------------
  // The peak word of the next slot to be written still holds the pass
  // eight before. Its first half is read, the bus stays idle until the
  // next pass has replaced it, and the second half is then read.
  task automatic check_half_buffer(input string mode);
    logic [31:0] first_half;
    logic [31:0] second_half;
    logic [31:0] again;
    logic [31:0] write_index;
    logic [63:0] old_peak;
    logic        error;
    int          slot;
    int          old_pass;
    int          upper_first;
    int          new_offset;
    bit          buffered;

    upper_first = (mode == "high first") ? 1 : 0;
    // right after a pass is written the next one is a pass time away
    drain_ring();
    wait_result_write(acq_read_index + 1, 100.0, write_index);
    if (int'(write_index[3:0]) != ((acq_read_index + 1) & 15)) begin
      fail($sformatf("%s: RESULT_WRITE jumped to %0d", mode, write_index));
      return;
    end
    slot     = int'(write_index[3:0]) % 8;
    old_pass = acq_next_pass - 7;
    if (old_pass < 0 || slot_pass[slot] != old_pass) begin
      fail($sformatf("%s: slot %0d does not hold pass %0d", mode, slot, old_pass));
      return;
    end
    old_peak = slot_peak[slot];

    ahb_read(corr_addr(0, 64 + slot, upper_first), first_half, error);
    check32($sformatf("%s: first half of pass %0d's peak word", mode, old_pass), first_half,
            upper_first ? old_peak[63:32] : old_peak[31:0]);
    // one pass time and a margin; no tracking pass comes mid-millisecond
    wait_hclk(900);
    case (mode)
      "idle and other slave": begin
        ahb_clear();
        ahb_add(1'b0, R_ID, 32'h0, 3'd2, TRANS_IDLE);
        ahb_add(1'b0, R_ID, 32'h0, 3'd2, TRANS_BUSY);
        ahb_add(1'b0, R_ID, 32'h0, 3'd2, TRANS_NONSEQ, 1'b0, 2);
        ahb_add(1'b1, R_ID, 32'h0, 3'd2, TRANS_NONSEQ, 1'b0, 0);
        ahb_run();
      end
      "other transfer": expect_read(R_ID, {16'h4741, 8'(lanes), ID_REVISION}, "ID between the halves");
      "error":          expect_error_read(14'h0400, 3'd2, "ERROR between the halves");
      "fabric reset":   fabric_reset(2);
      default: ;
    endcase
    ahb_read(corr_addr(0, 64 + slot, 1 - upper_first), second_half, error);
    buffered = (mode == "none" || mode == "high first" || mode == "idle and other slave");
    if (error) begin
      fail($sformatf("%s: second half read got ERROR", mode));
    end else if (buffered && res_cycles[0] != 2) begin
      fail($sformatf("%s: buffered half took %0d cycles, expected no wait state", mode, res_cycles[0]));
    end
    ahb_read(corr_addr(0, 64 + slot, 1 - upper_first), again, error);

    // the new pass is old_pass + 8, its offset on bits 34:24
    new_offset = (int'(case_param(P_ACQ_OFFSET)) + 8 * (old_pass + 8)) % 2046;
    if (buffered) begin
      check32($sformatf("%s: buffered second half", mode), second_half,
              upper_first ? old_peak[31:0] : old_peak[63:32]);
    end else if (int'(second_half[18:3]) != old_pass + 8) begin
      fail($sformatf("%s: high half gives pass %0d, expected the new pass %0d", mode, second_half[18:3],
                     old_pass + 8));
    end
    if (upper_first) begin
      if (int'(again[31:24]) != (new_offset & 255)) begin
        fail($sformatf("%s: low half read again gives offset bits %02h, expected the new pass's %02h", mode,
                       again[31:24], new_offset & 255));
      end
    end else if (int'(again[18:3]) != old_pass + 8) begin
      fail($sformatf("%s: high half read again gives pass %0d, expected the new pass %0d", mode, again[18:3],
                     old_pass + 8));
    end
  endtask

  // ------------------------------------------------------------------
  // fit
  // ------------------------------------------------------------------
  task automatic run_fit();
    budget_us = 4500.0;
    setup_case("fit");
    power_on_reset();
    program_setup();
    stream_start();
    play(0, epochs - 1);
    $display("tracked ms %0d, trim changes %0d, HOLD before copy %0d, during %0d, after %0d",
             tracked_ms, trim_changes, hold_before_copy, hold_hits_during_copy, hold_after_copy);
    if (trim_changes == 0) begin
      fail("trim_word never changed");
    end
  endtask

  // ------------------------------------------------------------------
  // negated
  // ------------------------------------------------------------------
  // Every carrier reaches the filter at -d with FE_SENSE at its reset
  // value, and the channels start at the negated shifts.
  task automatic run_negated();
    budget_us = 5000.0;
    setup_case("negated");
    power_on_reset();
    program_setup();
    expect_read(R_FE_SENSE, FE_SENSE_RESET, "FE_SENSE after the power-on reset");
    stream_start();
    play(0, epochs - 1);
    $display("tracked ms %0d, trim changes %0d", tracked_ms, trim_changes);
    if (tracked_ms == 0) begin
      fail("no millisecond was tracked");
    end
  endtask

  // reads slots until RESULT_WRITE, read afresh, equals the read index
  task automatic drain_ring();
    logic [31:0] write_index;
    int          rounds;
    rounds = 0;
    reg_read(R_RESULT_WRITE, write_index);
    while (int'(write_index[3:0]) != acq_read_index && rounds < 8) begin
      service_acq(1);
      reg_read(R_RESULT_WRITE, write_index);
      rounds++;
    end
  endtask

  // waits until RESULT_WRITE has reached target, modulo 16
  task automatic wait_result_write(input int target, input real timeout_us, output logic [31:0] write_index);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    reg_read(R_RESULT_WRITE, write_index);
    while (((int'(write_index[3:0]) - target) & 15) >= 8 && $realtime < limit) begin
      wait_hclk(40);
      reg_read(R_RESULT_WRITE, write_index);
    end
    if (((int'(write_index[3:0]) - target) & 15) >= 8) begin
      fail($sformatf("RESULT_WRITE %0d, expected %0d within %0.0f us", write_index, target & 15, timeout_us));
    end
  endtask

  task automatic drain_search(input real timeout_us);
    logic [31:0] status;
    logic [31:0] write_index;
    realtime     limit;
    limit = $realtime + timeout_us * 1000.0;
    forever begin
      service_acq(1);
      reg_read(R_STATUS, status);
      reg_read(R_RESULT_WRITE, write_index);
      if (!status[0] && int'(write_index[3:0]) == acq_read_index) begin
        break;
      end
      if ($realtime > limit) begin
        fail("search did not end");
        break;
      end
      wait_hclk(40);
    end
  endtask

  // ------------------------------------------------------------------
  // registers
  // ------------------------------------------------------------------
  typedef struct {
    logic [13:0] addr;
    logic [31:0] reset;
    logic [31:0] mask;
    int          access;
  } reg_spec_t;

  localparam int ACCESS_RO  = 0;
  localparam int ACCESS_RW  = 1;
  localparam int ACCESS_W1C = 2;
  localparam int ACCESS_WO  = 3;

  reg_spec_t reg_table [$];

  task automatic add_reg(input logic [13:0] addr, input logic [31:0] reset, input logic [31:0] mask,
                         input int access);
    reg_spec_t entry;
    entry.addr   = addr;
    entry.reset  = reset;
    entry.mask   = mask;
    entry.access = access;
    reg_table.push_back(entry);
  endtask

  task automatic build_reg_table();
    add_reg(R_ID,               {16'h4741, 8'(lanes), ID_REVISION}, 32'h0, ACCESS_RO);
    add_reg(R_CONTROL,          32'h0, 32'h3, ACCESS_RW);
    add_reg(R_STATUS,           32'h0, 32'h0, ACCESS_RO);
    add_reg(R_IRQ_ENABLE,       32'h0, 32'hFF, ACCESS_RW);
    add_reg(R_IRQ_STATUS,       32'h0, 32'hFF, ACCESS_W1C);
    add_reg(R_CH_ENABLE,        32'h0, 32'hFF, ACCESS_RW);
    add_reg(R_CH_FLL,           32'h0, 32'hFF, ACCESS_RW);
    add_reg(R_CH_LOCKED,        32'h0, 32'hFF, ACCESS_RW);
    add_reg(R_EPOCH_COUNT,      32'h0, 32'h0, ACCESS_RO);
    add_reg(R_COMPLETE_MS,      32'h0, 32'h0, ACCESS_RO);
    add_reg(R_TEMP,             32'h0, 32'h0, ACCESS_RO);
    add_reg(R_TRIM,             32'h0, 32'h0, ACCESS_RO);
    add_reg(R_PERF_PASS,        32'h0, 32'h0, ACCESS_RW);
    add_reg(R_PERF_DUMP,        32'h0, 32'h0, ACCESS_RO);
    add_reg(R_FE_SENSE,         FE_SENSE_RESET, 32'h3, ACCESS_RW);
    add_reg(R_ACQ_PRN,          32'h0, 32'h1F, ACCESS_RW);
    add_reg(R_ACQ_CARRIER_BASE, 32'h0, 32'hFFFF_FFFF, ACCESS_RW);
    add_reg(R_ACQ_CARRIER_STEP, 32'h0, 32'hFFFF_FFFF, ACCESS_RW);
    add_reg(R_ACQ_CODE_RATE,    32'h8000_0000, 32'hFFFF_FFFF, ACCESS_RW);
    add_reg(R_ACQ_OFFSET,       32'h0, 32'h0, ACCESS_RW);
    add_reg(R_ACQ_COUNT,        32'h0, 32'hFFFF, ACCESS_RW);
    add_reg(R_ACQ_START,        32'h0, 32'h0, ACCESS_WO);
    add_reg(R_RESULT_WRITE,     32'h0, 32'h0, ACCESS_RO);
    add_reg(R_RESULT_READ,      32'h0, 32'hF, ACCESS_RW);
    add_reg(R_ACQ_DONE_COUNT,   32'h0, 32'h0, ACCESS_RO);
    add_reg(R_FLL_SHIFT,        32'h10, 32'h1F, ACCESS_RW);
    add_reg(R_FLL_LIMIT,        32'h0010_0000, 32'h7FFF_FFFF, ACCESS_RW);
    add_reg(R_TRIM_GAIN,        32'h0, 32'hFFFF, ACCESS_RW);
    add_reg(R_FIT_CONTROL,      32'h0, 32'h2, ACCESS_RW);
    add_reg(R_FIT_COPY_BLOCK,   32'h0, 32'h0, ACCESS_RO);
    add_reg(R_FIT_MISSED,       32'h0, 32'h0, ACCESS_RO);
    add_reg(R_FIT_BLOCK,        32'h0, 32'h0, ACCESS_RO);
    add_reg(R_FIT_BLOCK_SHIFT,  32'hA, 32'h0, ACCESS_RW);
    add_reg(R_POLY_C0,          32'h0, 32'hFFFF_FFFF, ACCESS_RW);
    add_reg(R_POLY_C1,          32'h0, 32'hFFFF_FFFF, ACCESS_RW);
    add_reg(R_POLY_C2,          32'h0, 32'hFFFF_FFFF, ACCESS_RW);
    add_reg(R_POLY_COMMIT,      32'h0, 32'h0, ACCESS_WO);
    for (int c = 0; c < channel_count; c++) begin
      add_reg(R_PRED_RATE + 14'(4 * c), 32'h0, 32'hFFFF_FFFF, ACCESS_RW);
    end
  endtask

  task automatic check_reg_table();
    logic [31:0] value;
    logic [31:0] pattern;
    foreach (reg_table[i]) begin
      expect_read(reg_table[i].addr, reg_table[i].reset, $sformatf("reset value of %03h", reg_table[i].addr));
    end
    foreach (reg_table[i]) begin
      case (reg_table[i].access)
        ACCESS_RW: begin
          if (reg_table[i].mask != 0) begin
            for (int p = 0; p < loop_two; p++) begin
              pattern = (p == 0) ? 32'hA5C3_5A3E : 32'h5A3C_A5C1;
              // a set CLEAR bit would stay pending
              if (reg_table[i].addr == R_FIT_CONTROL) begin
                pattern &= ~32'h1;
              end
              reg_write(reg_table[i].addr, pattern);
              expect_read(reg_table[i].addr, pattern & reg_table[i].mask,
                          $sformatf("read back of %03h", reg_table[i].addr));
            end
            reg_write(reg_table[i].addr, reg_table[i].reset);
            expect_read(reg_table[i].addr, reg_table[i].reset, $sformatf("restore of %03h", reg_table[i].addr));
          end
        end
        ACCESS_RO: begin
          expect_error_write(reg_table[i].addr, 32'hFFFF_FFFF, 3'd2,
                             $sformatf("write to read-only %03h", reg_table[i].addr));
          expect_read(reg_table[i].addr, reg_table[i].reset,
                      $sformatf("read-only %03h after a refused write", reg_table[i].addr));
        end
        ACCESS_W1C: begin
          reg_write(reg_table[i].addr, 32'hFFFF_FFFF);
          expect_read(reg_table[i].addr, 32'h0, $sformatf("W1C %03h after writing ones", reg_table[i].addr));
        end
        default: begin
          expect_read(reg_table[i].addr, 32'h0, $sformatf("write-only %03h reads 0", reg_table[i].addr));
        end
      endcase
    end
  endtask

  // every setting with the unused bits set, which read 0
  task automatic check_fe_sense_field();
    logic [31:0] pattern;
    for (int value = 0; value < word_count; value++) begin
      pattern = 32'hFFFF_FFFC | 32'(value);
      reg_write(R_FE_SENSE, pattern);
      expect_read(R_FE_SENSE, 32'(value), $sformatf("FE_SENSE written as %08h", pattern));
    end
    reg_write(R_FE_SENSE, 32'h0000_0002);
    expect_read(R_FE_SENSE, 32'h2, "FE_SENSE written as 00000002");
    reg_write(R_FE_SENSE, FE_SENSE_RESET);
    expect_read(R_FE_SENSE, FE_SENSE_RESET, "FE_SENSE restored to its reset value");
  endtask

  task automatic check_decode_errors();
    logic [31:0] value;
    // sizes and alignment
    for (int size = 0; size < tap_count; size++) begin
      if (size != 2) begin
        expect_error_read(R_CONTROL, 3'(size), $sformatf("read with hsize %0d", size));
        expect_error_write(R_CONTROL, 32'h3, 3'(size), $sformatf("write with hsize %0d", size));
        expect_error_read(R_CORR1 + 14'h8, 3'(size), $sformatf("SRAM read with hsize %0d", size));
      end
    end
    for (int offset = 1; offset < word_count; offset++) begin
      expect_error_read(R_ID + 14'(offset), 3'd2, "unaligned read");
      expect_error_write(R_CONTROL + 14'(offset), 32'h3, 3'd2, "unaligned write");
      expect_error_read(R_NCO + 14'(offset), 3'd2, "unaligned register-file read");
      expect_error_read(R_CORR0 + 14'(offset), 3'd2, "unaligned SRAM read");
    end
    expect_read(R_CONTROL, 32'h0, "CONTROL after refused writes");
    // outside the map
    expect_error_read(14'h01A0, 3'd2, "read at 01A0");
    expect_error_read(14'h0400, 3'd2, "read at 0400");
    expect_error_read(14'h07FC, 3'd2, "read at 07FC");
    expect_error_read(14'h1800, 3'd2, "read at 1800");
    expect_error_read(14'h3FFC, 3'd2, "read at 3FFC");
    expect_error_write(14'h01A0, 32'h1, 3'd2, "write at 01A0");
    expect_error_write(14'h2000, 32'h1, 3'd2, "write at 2000");
    // SRAMs are read only
    expect_error_write(R_CORR0, 32'h1, 3'd2, "write to corr_ram0");
    expect_error_write(R_CORR1 + 14'h7FC, 32'h1, 3'd2, "write to corr_ram1");
    // values out of range
    expect_error_write(R_ACQ_OFFSET, 32'd2046, 3'd2, "ACQ_OFFSET 2046");
    expect_error_write(R_ACQ_OFFSET, 32'h7FF, 3'd2, "ACQ_OFFSET 2047");
    reg_write(R_ACQ_OFFSET, 32'd2045);
    expect_read(R_ACQ_OFFSET, 32'd2045, "ACQ_OFFSET 2045");
    expect_error_write(R_ACQ_OFFSET, 32'd2046, 3'd2, "ACQ_OFFSET 2046 over 2045");
    expect_read(R_ACQ_OFFSET, 32'd2045, "ACQ_OFFSET after a refused write");
    // the range checks see only the field
    reg_write(R_ACQ_OFFSET, 32'hFFFF_F805);
    expect_read(R_ACQ_OFFSET, 32'd5, "ACQ_OFFSET written with unused bits set");
    reg_write(R_ACQ_OFFSET, 32'd0);
    reg_write(R_FIT_BLOCK_SHIFT, 32'hFFFF_FFF5);
    expect_read(R_FIT_BLOCK_SHIFT, 32'd5, "FIT_BLOCK_SHIFT written with unused bits set");
    for (int shift = 0; shift < 2 * tap_count; shift++) begin
      if (shift <= 10) begin
        reg_write(R_FIT_BLOCK_SHIFT, 32'(shift));
        expect_read(R_FIT_BLOCK_SHIFT, 32'(shift), $sformatf("FIT_BLOCK_SHIFT %0d", shift));
      end else begin
        expect_error_write(R_FIT_BLOCK_SHIFT, 32'(shift), 3'd2, $sformatf("FIT_BLOCK_SHIFT %0d", shift));
        expect_read(R_FIT_BLOCK_SHIFT, 32'd10, "FIT_BLOCK_SHIFT after a refused write");
      end
    end
  endtask

  // offsets of the control space that no register holds
  task automatic check_unlisted_offsets();
    bit listed;
    for (int offset = 0; offset < 256; offset += 4) begin
      listed = 1'b0;
      foreach (reg_table[i]) begin
        listed |= (int'(reg_table[i].addr) == offset);
      end
      if (!listed) begin
        expect_error_read(14'(offset), 3'd2, $sformatf("read of unlisted offset %03h", offset));
        expect_error_write(14'(offset), 32'h1, 3'd2, $sformatf("write of unlisted offset %03h", offset));
      end
    end
  endtask

  // a search of no passes, and a stop alone while idle
  task automatic check_empty_search();
    logic [31:0] status;
    reg_write(R_ACQ_START, 32'h2);
    reg_read(R_STATUS, status);
    if (status[0]) begin
      fail("STOP alone while idle set ACQ_BUSY");
    end
    expect_read(R_IRQ_STATUS, 32'h0, "IRQ_STATUS after a STOP alone");
    reg_write(R_ACQ_START, 32'h1);
    reg_read(R_STATUS, status);
    if (status[0]) begin
      fail("ACQ_BUSY still set after a search with ACQ_COUNT 0");
    end
    expect_read(R_IRQ_STATUS, 32'h1 << IRQ_ACQ_DONE, "IRQ_STATUS after a search with ACQ_COUNT 0");
    expect_read(R_RESULT_WRITE, 32'h0, "RESULT_WRITE after a search with ACQ_COUNT 0");
    expect_read(R_ACQ_DONE_COUNT, 32'h0, "ACQ_DONE_COUNT after a search with ACQ_COUNT 0");
    reg_write(R_IRQ_STATUS, 32'hFF);
  endtask

  // IDLE, BUSY, other slave with wait states and back-to-back transfers
  task automatic check_bus_sequences();
    ahb_clear();
    ahb_add(1'b1, R_PRED_RATE, 32'h1111_0001);
    ahb_add(1'b0, R_ID, 32'h0, 3'd2, TRANS_IDLE);
    ahb_add(1'b1, R_PRED_RATE + 14'h4, 32'h2222_0002);
    ahb_add(1'b0, R_ID, 32'h0, 3'd2, TRANS_BUSY);
    ahb_add(1'b0, R_PRED_RATE, 32'h0);
    ahb_add(1'b0, R_ID, 32'h0, 3'd2, TRANS_NONSEQ, 1'b0, 3);
    ahb_add(1'b0, R_PRED_RATE + 14'h4, 32'h0);
    ahb_add(1'b1, R_PRED_RATE + 14'h8, 32'h3333_0003, 3'd2, TRANS_NONSEQ, 1'b0, 2);
    ahb_add(1'b1, R_PRED_RATE + 14'h8, 32'h4444_0004);
    ahb_add(1'b0, R_PRED_RATE + 14'h8, 32'h0);
    ahb_add(1'b1, R_PRED_RATE + 14'hC, 32'h5555_0005, 3'd2, TRANS_SEQ);
    ahb_add(1'b0, R_PRED_RATE + 14'hC, 32'h0, 3'd2, TRANS_SEQ);
    ahb_run();
    check32("back-to-back read 1", res_rdata[4], 32'h1111_0001);
    check32("read after the other slave's wait states", res_rdata[6], 32'h2222_0002);
    check32("read after a write behind the other slave", res_rdata[9], 32'h4444_0004);
    check32("SEQ read", res_rdata[11], 32'h5555_0005);
    for (int i = 0; i < op_count; i++) begin
      if (op_sel[i] && res_error[i]) begin
        fail($sformatf("bus sequence transfer %0d got ERROR", i));
      end
      if (!res_done[i]) begin
        fail($sformatf("bus sequence transfer %0d not completed", i));
      end
    end
    for (int c = 0; c < word_count; c++) begin
      reg_write(R_PRED_RATE + 14'(4 * c), 32'h0);
    end
  endtask

  // two registers of one 64-bit pair, the first read crossing the word
  task automatic check_pair_reads(input int epoch);
    logic [31:0] value;
    for (int i = 0; i < loop_three; i++) begin
      reg_read(nco_addr(0, 1), value);
      wait_hclk(60);
      check_moving_entry(epoch, 0, 0);
      reg_read(nco_addr(0, 3), value);
      wait_hclk(60);
      check_moving_entry(epoch, 0, 2);
    end
  endtask

  task automatic check_epoch_pair();
    logic [31:0] epoch_count;
    logic [31:0] complete;
    logic [31:0] first;
    bit          moved_epoch;
    bit          moved_complete;
    int          polls;
    moved_epoch    = 1'b0;
    moved_complete = 1'b0;
    reg_read(R_EPOCH_COUNT, first);
    polls = 0;
    while (!(moved_epoch && moved_complete) && ms_position(first) < 200) begin
      ahb_clear();
      ahb_add(1'b0, R_EPOCH_COUNT, 32'h0);
      ahb_add(1'b0, R_COMPLETE_MS, 32'h0);
      ahb_run();
      epoch_count = res_rdata[0];
      complete    = res_rdata[1];
      moved_epoch    |= (epoch_count != first);
      moved_complete |= (complete == first);
      if (complete > epoch_count) begin
        fail($sformatf("COMPLETE_MS %0d above EPOCH_COUNT %0d", complete, epoch_count));
      end
      polls++;
      wait_hclk(10);
    end
    if (!moved_epoch || !moved_complete) begin
      fail("EPOCH_COUNT and COMPLETE_MS did not both move while polled as a pair");
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] status;
    logic        error;

    budget_us = 2500.0;
    setup_case("registers");
    power_on_reset();
    read_identity();
    build_reg_table();
    check_reg_table();
    check_fe_sense_field();
    for (int prn = 0; prn < prn_count; prn++) begin
      reg_write(R_ACQ_PRN, 32'(prn));
      expect_read(R_ACQ_PRN, 32'(prn), "ACQ_PRN read back");
    end
    reg_write(R_ACQ_PRN, 32'h0);
    check_unlisted_offsets();
    check_decode_errors();
    check_bus_sequences();
    check_empty_search();

    // register file and Gold states after the reset
    for (int entry = 0; entry < 4 * channel_count; entry++) begin
      expect_read(R_NCO + 14'(4 * entry), 32'h0, $sformatf("register-file entry %0d after the reset", entry));
    end
    for (int c = 0; c < channel_count; c++) begin
      expect_read(R_GOLD + 14'(4 * c), 32'h0, $sformatf("Gold state %0d after the reset", c));
    end

    // register file before the stream: stopped channels, staged rates
    ahb_clear();
    ahb_add(1'b1, nco_addr(1, 0), 32'h1357_9BDF);
    ahb_add(1'b0, nco_addr(1, 0), 32'h0);
    ahb_add(1'b1, nco_addr(1, 1), 32'h0246_8ACE);
    ahb_add(1'b0, nco_addr(1, 1), 32'h0);
    ahb_add(1'b1, R_GOLD + 14'h4, 32'hFFFF_FFFF);
    ahb_add(1'b0, R_GOLD + 14'h4, 32'h0);
    ahb_run();
    check32("phase entry read right after its write", res_rdata[1], 32'h1357_9BDF);
    check32("rate entry read right after a staged write", res_rdata[3], 32'h0);
    check32("Gold state read right after its write", res_rdata[5], 32'h000F_FFFF);
    reg_write(R_FIT_CONTROL, 32'h1);
    expect_read(R_FIT_CONTROL, 32'h1, "FIT_CONTROL.CLEAR before its epoch step");
    reg_read(R_STATUS, status);
    if (!status[2]) begin
      fail("STATUS.FIT_CLEARING not set while a clear is pending");
    end
    // the first of two commits before one epoch step is not applied
    reg_write(R_POLY_C0, 32'h0000_0123);
    reg_write(R_POLY_COMMIT, 32'h1);

    // the case's channels and second commit, applied by epoch step 0
    program_setup();
    stream_start();
    begin_ms(0);
    wait_position(0, 100);
    expect_read(R_FIT_CONTROL, 32'h0, "FIT_CONTROL after the clear took effect");
    reg_read(R_STATUS, status);
    if (status[2]) begin
      fail("STATUS.FIT_CLEARING still set after the epoch step");
    end
    // channel 0 runs: phase and Gold writes are refused
    expect_error_write(nco_addr(0, 0), 32'h1, 3'd2, "carrier phase write to a running channel");
    expect_error_write(nco_addr(0, 2), 32'h1, 3'd2, "code phase write to a running channel");
    expect_error_write(R_GOLD, 32'h1, 3'd2, "Gold write to a running channel");
    check_moving_entry(0, 0, 0);
    check_moving_entry(0, 0, 2);
    check_moving_entry(0, 0, 4);
    check_pair_reads(0);
    play(0, 0);
    check_epoch_pair();
    play(1, 1);

    // channel 0, stopped at epoch 1, takes a phase write again
    reg_write(nco_addr(0, 0), 32'h0BAD_CAFE);
    expect_read(nco_addr(0, 0), 32'h0BAD_CAFE, "carrier phase of a stopped channel");
  endtask

  // ------------------------------------------------------------------
  // directed
  // ------------------------------------------------------------------
  // A stream of PRN 1 without noise saturates every channel's prompt sum,
  // on I or Q and high or low by the channel's carrier octant. A fit
  // clear follows the points of millisecond 1. In millisecond 2 one
  // single-pass search a PRN runs, for ACQ_PRN 0 to 31, each slot matched
  // against the model's sums for that PRN.
  int prn_first_seen = -1;
  int prn_last_seen  = -1;

  task automatic check_prn_slot(input int prn_index);
    logic [63:0] peak;
    int          slot;
    int          d_field;
    int          candidate;
    int          peak_word;

    slot = acq_read_index % 8;
    corr_read(0, 64 + slot, peak);
    word_list_clear();
    for (int lane = 0; lane < lanes; lane++) begin
      for (int w = 0; w < word_count; w++) begin
        word_list_add(lane / half_lanes, 128 + 16 * slot + 4 * (lane % half_lanes) + w);
      end
    end
    word_list_read();

    // the stream repeats every millisecond, so only the d field tells
    // the candidates apart
    d_field   = int'(peak[63:51]) + 2;
    candidate = d_field - prn_first_d(prn_index);
    if (candidate < 0 || candidate >= int'(case_param(P_ACQ_NCAND))) begin
      fail($sformatf("ACQ_PRN %0d: peak word %016h names d = %0d, outside the model's d = %0d to %0d", prn_index, peak,
                     d_field, prn_first_d(prn_index), prn_first_d(prn_index) + int'(case_param(P_ACQ_NCAND)) - 1));
      return;
    end
    if (prn_first_seen < 0) begin
      prn_first_seen = d_field;
    end
    prn_last_seen = d_field;

    peak_word = (lanes == 6) ? 32 : 33;
    group_start();
    group_check("peak word", peak, prn_expected(prn_index, candidate, peak_word));
    for (int lane = 0; lane < lanes; lane++) begin
      for (int w = 0; w < word_count; w++) begin
        group_check($sformatf("lane %0d word %0d", lane, w), list_data[4 * lane + w],
                    prn_expected(prn_index, candidate, 4 * lane + w));
      end
    end
    group_end($sformatf("search of ACQ_PRN %0d (PRN %0d, d = %0d)", prn_index, prn_index + 1, d_field));
  endtask

  task automatic prn_sweep(input int epoch);
    logic [31:0] write_index;
    logic [31:0] status;
    player_busy = 1'b1;
    for (int prn_index = 0; prn_index < prn_count; prn_index++) begin
      reg_write(R_ACQ_PRN, 32'(prn_index));
      reg_write(R_ACQ_START, 32'h1);
      wait_result_write(acq_read_index + 1, 100.0, write_index);
      check_prn_slot(prn_index);
      acq_read_index = (acq_read_index + 1) & 15;
      reg_write(R_RESULT_READ, 32'(acq_read_index));
      reg_read(R_STATUS, status);
      if (status[0]) begin
        fail($sformatf("ACQ_PRN %0d: ACQ_BUSY still set after the search's one pass", prn_index));
      end
    end
    expect_read(R_ACQ_DONE_COUNT, 32'h1, "ACQ_DONE_COUNT after the last single-pass search");
    $display("PRN sweep: %0d searches on d = %0d to %0d, ended at position %0d", prn_count, prn_first_seen,
             prn_last_seen, ms_position(epoch));
    if (ms_position(epoch) > SAMPLES_PER_MS - 150) begin
      fail($sformatf("ms %0d: the PRN sweep ran to position %0d", epoch, ms_position(epoch)));
    end
    player_busy = 1'b0;
  endtask

  task automatic run_directed();
    budget_us = 4500.0;
    setup_case("directed");
    power_on_reset();
    program_setup();
    spare_words(1'b0);
    stream_start();
    play(0, epochs);
    spare_words(1'b1);
    if (prn_last_seen < 0) begin
      fail("the PRN sweep did not run");
    end
  endtask

  // ------------------------------------------------------------------
  // Reset agent
  // ------------------------------------------------------------------
  // A reset that lands in the middle of a transfer runs in this process of
  // its own, started ahead of the transfer, because the simulator's split
  // code loses the join of a fork inside a task.
  localparam int AGENT_COMPUTE = 0;
  localparam int AGENT_FABRIC  = 1;

  int  agent_kind;
  real agent_delay_ns;
  int  agent_delay_hclk;
  real agent_low_ns;
  int  agent_low_hclk;
  bit  agent_request;
  bit  agent_busy;

  task automatic start_reset_agent(input int kind, input real delay_ns, input int delay_hclk,
                                   input real low_ns, input int low_hclk);
    agent_kind       = kind;
    agent_delay_ns   = delay_ns;
    agent_delay_hclk = delay_hclk;
    agent_low_ns     = low_ns;
    agent_low_hclk   = low_hclk;
    agent_busy       = 1'b1;
    agent_request    = 1'b1;
  endtask

  task automatic wait_reset_agent();
    wait (!agent_busy);
  endtask

  initial begin
    agent_request = 1'b0;
    agent_busy    = 1'b0;
    forever begin
      wait (agent_request);
      agent_request = 1'b0;
      if (agent_kind == AGENT_COMPUTE) begin
        #(agent_delay_ns);
        compute_reset(agent_low_ns);
      end else begin
        wait_hclk(agent_delay_hclk);
        fabric_reset(agent_low_hclk);
      end
      agent_busy = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // reset_compute
  // ------------------------------------------------------------------
  // A transfer caught by the compute reset ends with ERROR, or with OKAY
  // and its own data if it was answered before the reset was seen.
  task automatic transfer_under_reset(input logic write, input logic [13:0] addr, input logic [31:0] data,
                                      input real reset_after_ns, input real low_ns,
                                      input logic [31:0] legal0, input logic [31:0] legal1,
                                      input string what);
    logic [31:0] read_data;
    logic        error;
    start_reset_agent(AGENT_COMPUTE, reset_after_ns, 0, low_ns, 0);
    if (write) begin
      ahb_write(addr, data, error);
    end else begin
      ahb_read(addr, read_data, error);
    end
    wait_reset_agent();
    if (!res_done[0]) begin
      fail($sformatf("%s: transfer did not end", what));
    end else if (error) begin
      $display("%s: ERROR", what);
    end else if (!write && read_data !== legal0 && read_data !== legal1) begin
      fail($sformatf("%s: OKAY with %08h, expected ERROR, %08h or %08h", what, read_data, legal0, legal1));
    end else begin
      $display("%s: OKAY", what);
    end
  endtask

  task automatic expect_reset_errors(input string what);
    logic [31:0] value;
    logic        error;
    ahb_read(R_ID, value, error);
    if (!error) begin
      fail($sformatf("%s: ID read during the compute reset got OKAY", what));
    end
    ahb_write(R_CONTROL, 32'h3, error);
    if (!error) begin
      fail($sformatf("%s: write during the compute reset got OKAY", what));
    end
    ahb_read(R_CORR0, value, error);
    if (!error) begin
      fail($sformatf("%s: SRAM read during the compute reset got OKAY", what));
    end
  endtask

  // the first transfer after the release, then polls until OKAY
  task automatic transfer_after_reset(input string what);
    logic [31:0] value;
    logic        error;
    int          tries;
    ahb_read(R_ACQ_CODE_RATE, value, error);
    if (!error && value !== 32'h8000_0000) begin
      fail($sformatf("%s: first read after the reset gave %08h", what, value));
    end
    tries = 0;
    error = 1'b1;
    while (error && tries < 50) begin
      ahb_read(R_ID, value, error);
      tries++;
    end
    if (error) begin
      fail($sformatf("%s: transfers still refused 50 reads after the reset", what));
    end else begin
      check32($sformatf("%s: ID after the reset", what), value, {16'h4741, 8'(lanes), ID_REVISION});
    end
  endtask

  task automatic check_reset_state(input string what);
    expect_read(R_CONTROL, 32'h0, {what, ": CONTROL"});
    expect_read(R_CH_ENABLE, 32'h0, {what, ": CH_ENABLE"});
    expect_read(R_ACQ_CARRIER_BASE, 32'h0, {what, ": ACQ_CARRIER_BASE"});
    expect_read(R_ACQ_CODE_RATE, 32'h8000_0000, {what, ": ACQ_CODE_RATE"});
    expect_read(R_FLL_SHIFT, 32'h10, {what, ": FLL_SHIFT"});
    expect_read(R_EPOCH_COUNT, 32'h0, {what, ": EPOCH_COUNT"});
    expect_read(R_COMPLETE_MS, 32'h0, {what, ": COMPLETE_MS"});
    expect_read(R_RESULT_WRITE, 32'h0, {what, ": RESULT_WRITE"});
    expect_read(R_TRIM, 32'h0, {what, ": TRIM"});
    expect_read(R_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS"});
    expect_read(R_STATUS, 32'h0, {what, ": STATUS"});
    expect_read(R_ACQ_DONE_COUNT, 32'h0, {what, ": ACQ_DONE_COUNT"});
    expect_read(R_RESULT_READ, 32'h0, {what, ": RESULT_READ"});
    expect_read(R_IRQ_ENABLE, 32'h0, {what, ": IRQ_ENABLE"});
    expect_read(R_CH_FLL, 32'h0, {what, ": CH_FLL"});
    expect_read(R_PERF_PASS, 32'h0, {what, ": PERF_PASS"});
    expect_read(R_PERF_DUMP, 32'h0, {what, ": PERF_DUMP"});
    expect_read(R_FIT_BLOCK, 32'h0, {what, ": FIT_BLOCK"});
    expect_read(R_FE_SENSE, FE_SENSE_RESET, {what, ": FE_SENSE"});
  endtask

  // rst_n falls one hclk cycle before the address phase is taken, so
  // the bus side sees the reset in the transfer's first data cycle.
  task automatic reset_at_take();
    logic [31:0] value;
    logic        error;
    @(posedge hclk);
    #(DRIVE_DELAY);
    stream_on = 1'b0;
    rst_n     = 1'b0;
    @(posedge hclk);
    ahb_read(R_ID, value, error);
    if (!error) begin
      fail($sformatf("read taken as the compute reset is seen got OKAY with %08h", value));
    end
    #(200.0);
    rst_n = 1'b1;
    transfer_after_reset("after a reset seen at a transfer's start");
    check_reset_state("after a reset seen at a transfer's start");
  endtask

  // In scan mode rst_n reaches the units past their synchronizers. The
  // mode is changed only while the reset is low.
  task automatic scan_mode_reset();
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    wait_hclk(2);
    scan_mode = 1'b1;
    wait_hclk(2);
    expect_reset_errors("reset held in scan mode");
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    transfer_after_reset("after a reset in scan mode");
    check_reset_state("after a reset in scan mode");
    reg_write(R_CONTROL, 32'h1);
    expect_read(R_CONTROL, 32'h1, "CONTROL in scan mode");
    reg_write(R_FE_SENSE, 32'h0);

    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    wait_hclk(2);
    scan_mode = 1'b0;
    wait_hclk(2);
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    transfer_after_reset("after leaving scan mode");
    check_reset_state("after leaving scan mode");
  endtask

  task automatic run_reset_compute();
    logic [31:0] value;
    logic        error;

    budget_us = 4000.0;
    setup_case("reset");
    power_on_reset();
    program_setup();
    stream_start();
    play(0, 0);
    wait_position(1, 0);
    begin_ms(1);
    if (trim_word === 20'd0) begin
      fail("trim_word still 0 before the reset test");
    end

    // Each reset below finds FE_SENSE away from its reset value, and
    // check_reset_state reads it back at 1.
    reg_write(R_FE_SENSE, 32'h2);

    // mid-write during the tracking pass of ms 0
    wait_position(1, 8);
    transfer_under_reset(1'b1, R_ACQ_CARRIER_BASE, 32'hC0DE_0001, 25.0, 1500.0, 32'h0, 32'h0,
                         "write in a pass");
    transfer_after_reset("after the write");
    check_reset_state("after the reset in mid-write");

    // held reset: every transfer is refused
    reg_write(R_FE_SENSE, 32'h3);
    start_reset_agent(AGENT_COMPUTE, 0.0, 0, 3000.0, 0);
    wait_hclk(6);
    expect_reset_errors("held reset");
    wait_reset_agent();
    transfer_after_reset("after the held reset");
    expect_read(R_FE_SENSE, FE_SENSE_RESET, "after the held reset: FE_SENSE");

    // mid-read of a register with a distinctive value
    reg_write(R_FE_SENSE, 32'h0);
    reg_write(R_ACQ_CARRIER_BASE, 32'h5A5A_1234);
    transfer_under_reset(1'b0, R_ACQ_CARRIER_BASE, 32'h0, 30.0, 800.0, 32'h5A5A_1234, 32'h0,
                         "register read");
    transfer_after_reset("after the read");
    check_reset_state("after the reset in mid-read");

    // one-cycle pulse in a read and in an idle bus
    reg_write(R_FE_SENSE, 32'h2);
    reg_write(R_CONTROL, 32'h1);
    @(posedge clk);
    transfer_under_reset(1'b0, R_CONTROL, 32'h0, 26.0 + clk_period / 2.0, clk_period, 32'h1, 32'h0,
                         "one-cycle pulse in a read");
    transfer_after_reset("after the pulse in a read");
    check_reset_state("after the one-cycle pulse in a read");
    reg_write(R_FE_SENSE, 32'h3);
    reg_write(R_CONTROL, 32'h1);
    wait_hclk(5);
    @(posedge clk);
    #(clk_period / 2.0);
    compute_reset(clk_period);
    transfer_after_reset("after a one-cycle pulse on an idle bus");
    check_reset_state("after a one-cycle pulse on an idle bus");

    reg_write(R_FE_SENSE, 32'h2);
    reset_at_take();
    reg_write(R_FE_SENSE, 32'h3);
    scan_mode_reset();
    fe_sense_after_compute_reset();

    // The block comes back from the stream's first sample. The case's
    // stream needs FE_SENSE at its reset value, so the tracking sums of
    // ms 0 show that the front end's own copy was reset as well.
    reg_write(R_FE_SENSE, 32'h2);
    compute_reset(200.0);
    transfer_after_reset("after a reset with FE_SENSE at 2");
    check_reset_state("after a reset with FE_SENSE at 2");
    setup_case("reset");
    program_setup();
    stream_start();
    play(0, 1);
  endtask

  // FE_SENSE in the first cycle after the compute reset: a read gets
  // ERROR or the reset value, a write gets ERROR and has no effect, or
  // is made
  task automatic fe_sense_after_compute_reset();
    logic [31:0] value;
    logic        error;
    reg_write(R_FE_SENSE, 32'h2);
    compute_reset(200.0);
    ahb_read(R_FE_SENSE, value, error);
    if (!error && value !== FE_SENSE_RESET) begin
      fail($sformatf("FE_SENSE read in the first cycle after the compute reset gave %08h", value));
    end
    $display("FE_SENSE read in the first cycle after the compute reset: %s", error ? "ERROR" : "OKAY");
    transfer_after_reset("after a reset, FE_SENSE read first");
    expect_read(R_FE_SENSE, FE_SENSE_RESET, "FE_SENSE after a reset, read first");

    reg_write(R_FE_SENSE, 32'h3);
    compute_reset(200.0);
    ahb_write(R_FE_SENSE, 32'h0, error);
    $display("FE_SENSE write in the first cycle after the compute reset: %s", error ? "ERROR" : "OKAY");
    transfer_after_reset("after a reset, FE_SENSE written first");
    expect_read(R_FE_SENSE, error ? FE_SENSE_RESET : 32'h0,
                $sformatf("FE_SENSE after a write in the first cycle that got %s", error ? "ERROR" : "OKAY"));
  endtask

  // ------------------------------------------------------------------
  // Fabric reset
  // ------------------------------------------------------------------
  // Early in millisecond 1 the replay of millisecond 0 dumps its sums,
  // with six lanes in two tracking passes. Once the first has written
  // channels 0 to 5, their sums are read back to back across the second
  // pass's dump window, each third read cut by a one-cycle fabric reset
  // and followed at once by a read of a register with a known value.
  // Then writes are cut. The checks of millisecond 1 show that the
  // compute side went on.
  int slow_read_cycles = 0;
  int fabric_cuts      = 0;

  task automatic fabric_episodes();
    logic [31:0] value;
    logic [31:0] known;
    logic        error;
    int          attempt;

    player_busy = 1'b1;
    known = 32'h5EED_0000 | 32'(lanes);
    reg_write(R_ACQ_CARRIER_BASE, known);
    wait_position(1, 40);
    attempt = 0;
    while (ms_position(1) < 90) begin
      if (attempt % 3 == 2) begin
        start_reset_agent(AGENT_FABRIC, 0.0, 2 + attempt % 4, 0.0, 1);
        ahb_read(corr_addr(channel_ram(attempt % 6), 4 * (attempt % 6), attempt % 2), value, error);
        wait_reset_agent();
        ahb_read(R_ACQ_CARRIER_BASE, value, error);
        if (error) begin
          fail("first read after a fabric reset got ERROR");
        end else begin
          check32("first read after a fabric reset in a read", value, known);
        end
        fabric_cuts++;
      end else begin
        ahb_clear();
        ahb_add(1'b0, corr_addr(channel_ram(attempt % 6), 4 * (attempt % 6), 0), 32'h0);
        ahb_run();
        if (res_cycles[0] > slow_read_cycles) begin
          slow_read_cycles = res_cycles[0];
        end
      end
      attempt++;
    end
    $display("%0d reads cut by the fabric reset; slowest uncut read %0d hclk cycles", fabric_cuts,
             slow_read_cycles);

    // A write caught after its request was raised is made. One caught
    // while it still waits for the compute side may be dropped. Either
    // way the transfer in the first cycle after the reset reads its own
    // register.
    for (int cut = 0; cut < loop_two; cut++) begin
      reg_write(R_PRED_RATE + 14'h1C, 32'h1234_5678);
      if (cut == 0) begin
        wait_hclk(12);
      end
      start_reset_agent(AGENT_FABRIC, 0.0, cut == 0 ? 3 : 1, 0.0, 3);
      ahb_write(R_PRED_RATE + 14'h1C, 32'hCAFE_F00D, error);
      wait_reset_agent();
      if (!ahb_aborted && !res_done[0]) begin
        fail("write caught by the fabric reset neither ended nor was abandoned");
      end
      ahb_read(R_PRED_RATE + 14'h1C, value, error);
      if (error) begin
        fail("first read after the fabric reset got ERROR");
      end else if (cut == 0) begin
        check32("first read after the fabric reset in a launched write", value, 32'hCAFE_F00D);
      end else if (value !== 32'hCAFE_F00D && value !== 32'h1234_5678) begin
        fail($sformatf("first read after the fabric reset in a waiting write gave %08h", value));
      end
    end
    reg_write(R_PRED_RATE + 14'h1C, channel_init(7, CH_PRED)[31:0]);
    reg_write(R_ACQ_CARRIER_BASE, case_param(P_ACQ_BASE)[31:0]);

    // the compute side kept its state
    expect_read(R_EPOCH_COUNT, 32'd2, "EPOCH_COUNT after the fabric resets");
    expect_read(R_CONTROL, case_param(P_CONTROL)[31:0], "CONTROL after the fabric resets");
    expect_read(R_FLL_SHIFT, case_param(P_FLL_SHIFT)[31:0], "FLL_SHIFT after the fabric resets");
    expect_read(R_IRQ_ENABLE, case_param(P_IRQ_ENABLE)[31:0], "IRQ_ENABLE after the fabric resets");
    player_busy = 1'b0;
  endtask
