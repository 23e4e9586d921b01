// ------------------------------------------------------------------
// firmware.svh
// Register map and firmware routines of the bench
// ------------------------------------------------------------------

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------
  localparam logic [13:0] R_ID               = 14'h000;
  localparam logic [13:0] R_CONTROL          = 14'h004;
  localparam logic [13:0] R_STATUS           = 14'h008;
  localparam logic [13:0] R_IRQ_ENABLE       = 14'h00C;
  localparam logic [13:0] R_IRQ_STATUS       = 14'h010;
  localparam logic [13:0] R_CH_ENABLE        = 14'h014;
  localparam logic [13:0] R_CH_FLL           = 14'h018;
  localparam logic [13:0] R_CH_LOCKED        = 14'h01C;
  localparam logic [13:0] R_EPOCH_COUNT      = 14'h020;
  localparam logic [13:0] R_COMPLETE_MS      = 14'h024;
  localparam logic [13:0] R_TEMP             = 14'h028;
  localparam logic [13:0] R_TRIM             = 14'h02C;
  localparam logic [13:0] R_PERF_PASS        = 14'h030;
  localparam logic [13:0] R_PERF_DUMP        = 14'h034;
  localparam logic [13:0] R_FE_SENSE         = 14'h038;
  localparam logic [13:0] R_ACQ_PRN          = 14'h040;
  localparam logic [13:0] R_ACQ_CARRIER_BASE = 14'h044;
  localparam logic [13:0] R_ACQ_CARRIER_STEP = 14'h048;
  localparam logic [13:0] R_ACQ_CODE_RATE    = 14'h04C;
  localparam logic [13:0] R_ACQ_OFFSET       = 14'h050;
  localparam logic [13:0] R_ACQ_COUNT        = 14'h054;
  localparam logic [13:0] R_ACQ_START        = 14'h058;
  localparam logic [13:0] R_RESULT_WRITE     = 14'h05C;
  localparam logic [13:0] R_RESULT_READ      = 14'h060;
  localparam logic [13:0] R_ACQ_DONE_COUNT   = 14'h064;
  localparam logic [13:0] R_FLL_SHIFT        = 14'h080;
  localparam logic [13:0] R_FLL_LIMIT        = 14'h084;
  localparam logic [13:0] R_TRIM_GAIN        = 14'h088;
  localparam logic [13:0] R_FIT_CONTROL      = 14'h08C;
  localparam logic [13:0] R_FIT_COPY_BLOCK   = 14'h090;
  localparam logic [13:0] R_FIT_MISSED       = 14'h094;
  localparam logic [13:0] R_FIT_BLOCK        = 14'h098;
  localparam logic [13:0] R_FIT_BLOCK_SHIFT  = 14'h09C;
  localparam logic [13:0] R_POLY_C0          = 14'h0A0;
  localparam logic [13:0] R_POLY_C1          = 14'h0A4;
  localparam logic [13:0] R_POLY_C2          = 14'h0A8;
  localparam logic [13:0] R_POLY_COMMIT      = 14'h0AC;
  localparam logic [13:0] R_PRED_RATE        = 14'h0C0;
  localparam logic [13:0] R_NCO              = 14'h100;
  localparam logic [13:0] R_GOLD             = 14'h180;
  localparam logic [13:0] R_CORR0            = 14'h0800;
  localparam logic [13:0] R_CORR1            = 14'h1000;

  localparam logic [7:0]  ID_REVISION        = 8'h03;
  localparam logic [31:0] FE_SENSE_RESET     = 32'h1;

  localparam int IRQ_EPOCH        = 0;
  localparam int IRQ_TRACK_DONE   = 1;
  localparam int IRQ_ACQ_SLOT     = 2;
  localparam int IRQ_ACQ_DONE     = 3;
  localparam int IRQ_ACQ_OVERRUN  = 4;
  localparam int IRQ_TRACK_LATE   = 5;
  localparam int IRQ_FIT_COPY     = 6;
  localparam int IRQ_FIT_OVERFLOW = 7;

  localparam int CONTROL_TRACK = 0;

  localparam int FIT_LIVE_ADDR = 80;
  localparam int FIT_COPY_ADDR = 96;

  localparam int PASS_LIMIT = 2080;
  localparam int DUMP_LIMIT = 20;

  function automatic logic [13:0] nco_addr(input int channel, input int field);
    return R_NCO + 14'(4 * (4 * channel + field));
  endfunction

  function automatic logic [13:0] corr_addr(input int ram, input int word, input int upper);
    return (ram == 0 ? R_CORR0 : R_CORR1) + 14'(8 * word + 4 * upper);
  endfunction

  // ------------------------------------------------------------------
  // Gold generator of the C/A code
  // ------------------------------------------------------------------
  function automatic logic [19:0] gold_step(input logic [19:0] state);
    logic [9:0] g1;
    logic [9:0] g2;
    logic       g1_feedback;
    logic       g2_feedback;
    g1 = state[9:0];
    g2 = state[19:10];
    g1_feedback = g1[2] ^ g1[9];
    g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9];
    return {g2[8:0], g2_feedback, g1[8:0], g1_feedback};
  endfunction

  function automatic logic [19:0] gold_advance(input logic [19:0] state, input longint steps);
    logic [19:0] value;
    value = state;
    for (longint i = 0; i < steps % 1023; i++) begin
      value = gold_step(value);
    end
    return value;
  endfunction

  // ------------------------------------------------------------------
  // Grouped comparison
  // ------------------------------------------------------------------
  // A group of words is reported as one error: the first word that
  // differs and how many do, so that one fault leaves the run going.
  int          group_bad   = 0;
  string       group_first = "";

  task automatic group_start();
    group_bad   = 0;
    group_first = "";
  endtask

  task automatic group_check(input string what, input logic [63:0] got, input logic [63:0] expected);
    if (got !== expected) begin
      if (group_bad == 0) begin
        group_first = $sformatf("%s: got %016h, expected %016h", what, got, expected);
      end
      group_bad++;
    end
  endtask

  task automatic group_end(input string what);
    if (group_bad > 0) begin
      fail($sformatf("%s: %0d words differ, first %s", what, group_bad, group_first));
    end
  endtask

  // ------------------------------------------------------------------
  // Identity
  // ------------------------------------------------------------------
  // The first transfers after the compute reset may still get ERROR
  // until the bus side has seen the reset end.
  task automatic read_identity();
    logic [31:0] id;
    logic        error;
    int          tries;
    tries = 0;
    error = 1'b1;
    while (error && tries < 32) begin
      ahb_read(R_ID, id, error);
      tries++;
    end
    if (error) begin
      fail("ID read still refused 32 transfers after the reset");
    end
    if (id[31:16] !== 16'h4741 || id[7:0] !== ID_REVISION) begin
      fail($sformatf("ID %08h, expected 4741_xx%02h", id, ID_REVISION));
    end
    lanes = int'(id[15:8]);
    if (lanes != 6 && lanes != 8) begin
      fail($sformatf("ID gives %0d lanes; the bench has expected values for 6 and 8", lanes));
      lanes = 8;
    end
    half_lanes = lanes / 2;
    $display("NUM_LANES %0d", lanes);
  endtask

  // ------------------------------------------------------------------
  // Correlation SRAM reads
  // ------------------------------------------------------------------
  // Words are read low half first, each pair back to back, and a whole
  // list of them in one run of the master.
  localparam int WORD_LIST = AHB_OPS / 2;

  int          list_ram  [WORD_LIST];
  int          list_word [WORD_LIST];
  logic [63:0] list_data [WORD_LIST];
  bit          list_error;
  int          list_count = 0;

  task automatic word_list_clear();
    list_count = 0;
  endtask

  task automatic word_list_add(input int ram, input int word);
    list_ram[list_count]  = ram;
    list_word[list_count] = word;
    list_count++;
  endtask

  task automatic word_list_read();
    ahb_clear();
    for (int i = 0; i < list_count; i++) begin
      ahb_add(1'b0, corr_addr(list_ram[i], list_word[i], 0), 32'h0);
      ahb_add(1'b0, corr_addr(list_ram[i], list_word[i], 1), 32'h0);
    end
    ahb_run();
    list_error = 1'b0;
    for (int i = 0; i < list_count; i++) begin
      list_data[i] = {res_rdata[2 * i + 1], res_rdata[2 * i]};
      if (res_error[2 * i] || res_error[2 * i + 1] || !res_done[2 * i + 1]) begin
        list_error = 1'b1;
        fail($sformatf("read of corr_ram%0d word %0d got ERROR", list_ram[i], list_word[i]));
      end
    end
  endtask

  task automatic corr_read(input int ram, input int word, output logic [63:0] data);
    word_list_clear();
    word_list_add(ram, word);
    word_list_read();
    data = list_data[0];
  endtask

  // ------------------------------------------------------------------
  // Interrupt status
  // ------------------------------------------------------------------
  task automatic irq_take(input int bit_index, output bit was_set);
    logic [31:0] status;
    reg_read(R_IRQ_STATUS, status);
    was_set = status[bit_index];
    if (was_set) begin
      reg_write(R_IRQ_STATUS, 32'(1) << bit_index);
    end
  endtask

  // ------------------------------------------------------------------
  // Channel programming
  // ------------------------------------------------------------------
  task automatic program_channel(input int channel);
    reg_write(nco_addr(channel, 0), channel_init(channel, CH_THETA)[31:0]);
    reg_write(nco_addr(channel, 2), channel_init(channel, CH_PHI)[31:0]);
    reg_write(R_GOLD + 14'(4 * channel), channel_init(channel, CH_GOLD)[31:0]);
    reg_write(nco_addr(channel, 1), channel_init(channel, CH_OMEGA)[31:0]);
    reg_write(nco_addr(channel, 3), channel_init(channel, CH_RHO)[31:0]);
    reg_write(R_PRED_RATE + 14'(4 * channel), channel_init(channel, CH_PRED)[31:0]);
  endtask

  task automatic program_case();
    reg_write(R_FLL_SHIFT, case_param(P_FLL_SHIFT)[31:0]);
    reg_write(R_FLL_LIMIT, case_param(P_FLL_LIMIT)[31:0]);
    reg_write(R_TRIM_GAIN, case_param(P_TRIM_GAIN)[31:0]);
    reg_write(R_CH_FLL, case_param(P_CH_FLL)[31:0]);
    reg_write(R_CH_LOCKED, case_param(P_CH_LOCKED)[31:0]);
    for (int c = 0; c < channel_count; c++) begin
      program_channel(c);
    end
    reg_write(R_ACQ_PRN, case_param(P_ACQ_PRN)[31:0]);
    reg_write(R_ACQ_CARRIER_BASE, case_param(P_ACQ_BASE)[31:0]);
    reg_write(R_ACQ_CARRIER_STEP, case_param(P_ACQ_STEP)[31:0]);
    reg_write(R_ACQ_CODE_RATE, case_param(P_ACQ_CODE_RATE)[31:0]);
    reg_write(R_ACQ_OFFSET, case_param(P_ACQ_OFFSET)[31:0]);
    reg_write(R_ACQ_COUNT, case_param(P_ACQ_COUNT)[31:0]);
    reg_write(R_CONTROL, case_param(P_CONTROL)[31:0]);
    reg_write(R_CH_ENABLE, case_param(P_CH_ENABLE)[31:0]);
  endtask

  // ------------------------------------------------------------------
  // Tracking sums
  // ------------------------------------------------------------------
  function automatic int channel_ram(input int channel);
    return ((channel % lanes) < half_lanes) ? 0 : 1;
  endfunction

  function automatic int tap_magnitude(input logic [63:0] words [4], input int tap);
    logic signed [15:0] i_sum;
    logic signed [15:0] q_sum;
    logic [63:0]        word;
    word  = words[tap / 2];
    i_sum = word[32 * (tap % 2) +: 16];
    q_sum = word[32 * (tap % 2) + 16 +: 16];
    return (i_sum < 0 ? -int'(i_sum) : int'(i_sum)) + (q_sum < 0 ? -int'(q_sum) : int'(q_sum));
  endfunction

  int tracked_ms = 0;

  // every channel's sums are written, a stopped channel's from its held state
  task automatic check_tracking(input int epoch);
    logic [63:0] words [4];
    logic [63:0] expected;
    int          prompt;
    int          magnitude;
    word_list_clear();
    for (int c = 0; c < channel_count; c++) begin
      for (int w = 0; w < word_count; w++) begin
        word_list_add(channel_ram(c), 32 * (epoch % 2) + 4 * c + w);
      end
    end
    word_list_read();
    group_start();
    for (int c = 0; c < channel_count; c++) begin
      for (int w = 0; w < word_count; w++) begin
        group_check($sformatf("channel %0d word %0d", c, w), list_data[4 * c + w], track_expected(epoch, c, w));
      end
    end
    group_end($sformatf("tracking sums of ms %0d", epoch));
    if (has_section(S_PROMPT_LIMIT)) begin
      check_prompt_limits(epoch);
    end
    for (int c = 0; c < channel_count; c++) begin
      for (int w = 0; w < word_count; w++) begin
        words[w] = list_data[4 * c + w];
      end
      if (case_param(P_PROMPT_PEAK)[c] && channel_expected(epoch, c, CH_FLAGS)[0]) begin
        prompt = tap_magnitude(words, 4);
        for (int tap = 0; tap < tap_count; tap++) begin
          magnitude = tap_magnitude(words, tap);
          if (tap != 4 && magnitude > prompt) begin
            fail($sformatf("ms %0d channel %0d: tap %0d (%0d) above the prompt (%0d)",
                           epoch, c, tap, magnitude, prompt));
          end
        end
      end
    end
    tracked_ms++;
  endtask

  // Prompt sums at the accumulator limits, from the words that
  // check_tracking has just read
  task automatic check_prompt_limits(input int epoch);
    logic [31:0] flags;
    logic [3:0]  channel_flags;
    logic [3:0]  reached;
    logic [15:0] i_sum;
    logic [15:0] q_sum;
    flags   = prompt_limits(epoch);
    reached = '0;
    for (int c = 0; c < channel_count; c++) begin
      channel_flags = flags[4 * c +: 4];
      i_sum = list_data[4 * c + 2][15:0];
      q_sum = list_data[4 * c + 2][31:16];
      if ((channel_flags[0] && i_sum !== 16'h7FFF) || (channel_flags[1] && i_sum !== 16'h8000) ||
          (channel_flags[2] && q_sum !== 16'h7FFF) || (channel_flags[3] && q_sum !== 16'h8000)) begin
        fail($sformatf("ms %0d channel %0d: prompt I %04h, Q %04h, expected at the limits %b", epoch, c, i_sum, q_sum,
                       channel_flags));
      end else begin
        reached |= channel_flags;
      end
    end
    if (reached != 4'hF) begin
      fail($sformatf("ms %0d: prompt sums saturated at %b of the four limits (I high, I low, Q high, Q low)", epoch,
                     reached));
    end
  endtask

  // ------------------------------------------------------------------
  // Register file of the channels
  // ------------------------------------------------------------------
  // A running channel's phase entries move, so a read is matched against
  // the steps that can have been made since the epoch step.
  task automatic check_moving_entry(input int epoch, input int channel, input int field);
    logic [31:0] value;
    logic [31:0] base;
    logic [31:0] rate;
    logic [31:0] predicted;
    logic [19:0] gold_predicted;
    longint      first;
    longint      last;
    longint      carries;
    bit          found;
    first = ms_position(epoch) - 3;
    if (field == 4) begin
      reg_read(R_GOLD + 14'(4 * channel), value);
    end else begin
      reg_read(nco_addr(channel, field), value);
    end
    last = ms_position(epoch) + 1;
    if (first < 0) begin
      first = 0;
    end
    found = 1'b0;
    for (longint steps = first; steps <= last && !found; steps++) begin
      if (field == 0) begin
        base      = channel_expected(epoch, channel, CH_THETA)[31:0];
        rate      = channel_expected(epoch, channel, CH_OMEGA)[31:0];
        predicted = base + 32'(steps) * rate;
        found     = (value === predicted);
      end else if (field == 2) begin
        base      = channel_expected(epoch, channel, CH_PHI)[31:0];
        rate      = channel_expected(epoch, channel, CH_RHO)[31:0];
        predicted = base + 32'(steps) * rate;
        found     = (value === predicted);
      end else begin
        base           = channel_expected(epoch, channel, CH_PHI)[31:0];
        rate           = channel_expected(epoch, channel, CH_RHO)[31:0];
        carries        = (longint'(base) + steps * longint'(rate)) >>> 32;
        gold_predicted = gold_advance(channel_expected(epoch, channel, CH_GOLD)[19:0], carries);
        found          = (value[19:0] === gold_predicted && value[31:20] === 12'h0);
      end
    end
    if (!found) begin
      fail($sformatf("ms %0d channel %0d entry %0d reads %08h, no match within steps %0d to %0d of the epoch state",
                     epoch, channel, field, value, first, last));
    end
  endtask

  task automatic check_channels(input int epoch);
    logic [31:0] value;
    bit          running;
    for (int c = 0; c < channel_count; c++) begin
      running = channel_expected(epoch, c, CH_FLAGS)[0];
      expect_read(nco_addr(c, 1), channel_expected(epoch, c, CH_OMEGA)[31:0],
                  $sformatf("ms %0d channel %0d carrier rate", epoch, c));
      expect_read(nco_addr(c, 3), channel_expected(epoch, c, CH_RHO)[31:0],
                  $sformatf("ms %0d channel %0d code rate", epoch, c));
      if (!case_param(P_PHASE_READS)[0]) begin
        continue;
      end
      if (running) begin
        check_moving_entry(epoch, c, 0);
        check_moving_entry(epoch, c, 2);
        check_moving_entry(epoch, c, 4);
      end else begin
        expect_read(nco_addr(c, 0), channel_expected(epoch, c, CH_THETA)[31:0],
                    $sformatf("ms %0d stopped channel %0d carrier phase", epoch, c));
        expect_read(nco_addr(c, 2), channel_expected(epoch, c, CH_PHI)[31:0],
                    $sformatf("ms %0d stopped channel %0d code phase", epoch, c));
        expect_read(R_GOLD + 14'(4 * c), {12'h0, channel_expected(epoch, c, CH_GOLD)[19:0]},
                    $sformatf("ms %0d stopped channel %0d Gold state", epoch, c));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Acquisition slots
  // ------------------------------------------------------------------
  bit     acq_active       = 1'b0;
  int     acq_read_index   = 0;
  int     acq_next_pass    = 0;
  int     acq_last_d       = 0;
  int     acq_checked      = 0;
  int     acq_d_field_errors = 0;
  int     slot_pass [8];
  logic [63:0] slot_peak [8];
  int     acq_drained      = 0;
  longint host_read_cycles = 0;
  int     host_read_slots  = 0;

  task automatic acq_reset_state();
    acq_read_index = 0;
    acq_next_pass  = 0;
    acq_last_d     = 0;
  endtask

  task automatic check_slot(input int slot);
    logic [63:0] peak;
    logic [63:0] words [8][4];
    int          pass;
    int          d;
    int          d_field;
    int          first_d;
    int          candidate;
    int          peak_word;
    bit          equal;

    corr_read(0, 64 + slot, peak);
    pass            = int'(peak[50:35]);
    slot_pass[slot] = pass;
    slot_peak[slot] = peak;
    if (pass != acq_next_pass) begin
      fail($sformatf("slot %0d holds pass %0d, expected pass %0d", slot, pass, acq_next_pass));
    end
    acq_next_pass = pass + 1;

    word_list_clear();
    for (int lane = 0; lane < lanes; lane++) begin
      for (int w = 0; w < word_count; w++) begin
        word_list_add(lane / half_lanes, 128 + 16 * slot + 4 * (lane % half_lanes) + w);
      end
    end
    word_list_read();
    for (int lane = 0; lane < lanes; lane++) begin
      for (int w = 0; w < word_count; w++) begin
        words[lane][w] = list_data[4 * lane + w];
      end
    end

    if (pass >= int'(case_param(P_ACQ_PASSES))) begin
      return;
    end

    // The peak word names the millisecond the pass counted its offset
    // from. The sums are matched against every candidate millisecond, so
    // that a wrong name and wrong sums are told apart.
    d_field   = int'(peak[63:51]) + 2;
    first_d   = acq_first_d(pass);
    peak_word = (lanes == 6) ? 32 : 33;
    candidate = -1;
    for (int cand = 0; cand < int'(case_param(P_ACQ_NCAND)) && candidate < 0; cand++) begin
      equal = (peak[50:0] === acq_expected(pass, cand, peak_word)[50:0]);
      for (int lane = 0; lane < lanes; lane++) begin
        for (int w = 0; w < word_count; w++) begin
          equal &= (words[lane][w] === acq_expected(pass, cand, 4 * lane + w));
        end
      end
      if (equal) begin
        candidate = cand;
      end
    end
    if (candidate < 0) begin
      candidate = d_field - first_d;
      if (candidate < 0 || candidate >= int'(case_param(P_ACQ_NCAND))) begin
        fail($sformatf("pass %0d in slot %0d: sums match no millisecond d = %0d to %0d, peak word names d = %0d",
                       pass, slot, first_d, first_d + int'(case_param(P_ACQ_NCAND)) - 1, d_field));
        return;
      end
      group_start();
      group_check("peak word", peak, acq_expected(pass, candidate, peak_word));
      for (int lane = 0; lane < lanes; lane++) begin
        for (int w = 0; w < word_count; w++) begin
          group_check($sformatf("lane %0d word %0d", lane, w), words[lane][w],
                      acq_expected(pass, candidate, 4 * lane + w));
        end
      end
      group_end($sformatf("pass %0d in slot %0d (d = %0d)", pass, slot, d_field));
      return;
    end
    d = first_d + candidate;
    if (d_field != d) begin
      if (acq_d_field_errors == 0) begin
        fail($sformatf("pass %0d in slot %0d: sums are those of d = %0d, peak word bits 63:51 name d = %0d",
                       pass, slot, d, d_field));
      end
      acq_d_field_errors++;
    end
    if (d < acq_last_d) begin
      fail($sformatf("pass %0d ran on d = %0d after a pass on d = %0d", pass, d, acq_last_d));
    end
    acq_last_d = d;
    acq_checked++;
  endtask

  // one more error at the end of a run for every further wrong d field
  task automatic report_d_field();
    if (acq_d_field_errors > 1) begin
      fail($sformatf("%0d passes in all had a peak word naming the wrong d", acq_d_field_errors));
    end
  endtask

  // mode 0 drains the slot ring unread, mode 1 reads and checks each slot
  int service_requests    = 0;
  int service_completions = 0;
  int service_mode        = 0;
  int service_max         = 0;

  task automatic service_acq(input int mode, input int max_slots = 16);
    int ticket;
    service_mode = mode;
    service_max  = max_slots;
    service_requests++;
    ticket = service_requests;
    while (service_completions != ticket) begin
      @(service_completions);
    end
  endtask

  initial begin
    forever begin
      while (service_requests <= service_completions) begin
        @(service_requests);
      end
      service_run(service_mode, service_max);
      service_completions++;
    end
  end

  task automatic service_run(input int mode, input int max_slots);
    logic [31:0] write_index;
    longint      start;
    int          served;
    if (!acq_active) begin
      return;
    end
    reg_read(R_RESULT_WRITE, write_index);
    served = 0;
    while (int'(write_index[3:0]) != acq_read_index && served < max_slots) begin
      if (mode == 0) begin
        acq_drained += (int'(write_index[3:0]) - acq_read_index) & 15;
        acq_read_index = int'(write_index[3:0]);
        reg_write(R_RESULT_READ, 32'(acq_read_index));
        return;
      end
      start = hclk_cycles;
      check_slot(acq_read_index % 8);
      acq_read_index = (acq_read_index + 1) & 15;
      reg_write(R_RESULT_READ, 32'(acq_read_index));
      host_read_cycles += hclk_cycles - start;
      host_read_slots++;
      served++;
    end
  endtask

  // ------------------------------------------------------------------
  // Performance registers
  // ------------------------------------------------------------------
  int perf_pass_max = 0;
  int perf_dump_max = 0;

  task automatic read_perf();
    logic [31:0] pass_cycles;
    logic [31:0] dump_cycles;
    reg_read(R_PERF_PASS, pass_cycles);
    reg_read(R_PERF_DUMP, dump_cycles);
    if (pass_cycles[31:16] !== 16'h0 || dump_cycles[31:8] !== 24'h0) begin
      fail($sformatf("PERF_PASS %08h or PERF_DUMP %08h has bits above its field", pass_cycles, dump_cycles));
    end
    if (int'(pass_cycles[15:0]) > perf_pass_max) begin
      perf_pass_max = int'(pass_cycles[15:0]);
    end
    if (int'(dump_cycles[7:0]) > perf_dump_max) begin
      perf_dump_max = int'(dump_cycles[7:0]);
    end
  endtask

  task automatic report_perf();
    $display("FIGURE pass_cycles %0d", perf_pass_max);
    $display("FIGURE dump_cycles %0d", perf_dump_max);
    if (perf_pass_max == 0 || perf_dump_max == 0) begin
      fail("PERF_PASS or PERF_DUMP never counted a pass");
    end
    // back-to-back passes start 2045 + 4 (NUM_LANES / 2) + 1 cycles apart
    if (perf_pass_max != 2046 + 2 * lanes) begin
      fail($sformatf("largest pass period %0d cycles, expected %0d", perf_pass_max, 2046 + 2 * lanes));
    end
    if (perf_pass_max > PASS_LIMIT) begin
      fail($sformatf("pass cycles %0d above the limit of %0d", perf_pass_max, PASS_LIMIT));
    end
    if (perf_dump_max > DUMP_LIMIT) begin
      fail($sformatf("dump cycles %0d above the limit of %0d", perf_dump_max, DUMP_LIMIT));
    end
  endtask

  // ------------------------------------------------------------------
  // Fit and trim
  // ------------------------------------------------------------------
  int          fit_missed_extra    = 0;
  int          copy_override_epoch = -1;
  logic [31:0] copy_override_value = '0;

  task automatic check_fit(input int epoch);
    logic [63:0] live [9];
    logic [63:0] copy [9];
    logic [31:0] value;
    logic [31:0] copy_block;
    int          entry;
    if (!fit_expected(epoch, FIT_VALID)[0]) begin
      return;
    end
    word_list_clear();
    for (int i = 0; i < fit_sum_count; i++) begin
      word_list_add(1, FIT_LIVE_ADDR + i);
    end
    for (int i = 0; i < fit_sum_count; i++) begin
      word_list_add(1, FIT_COPY_ADDR + i);
    end
    word_list_read();
    group_start();
    for (int i = 0; i < fit_sum_count; i++) begin
      live[i] = list_data[i];
      copy[i] = list_data[9 + i];
      group_check($sformatf("sum %0d", i), live[i], fit_expected(epoch, FIT_LIVE + i));
    end
    group_end($sformatf("fit live sums after ms %0d", epoch));
    expect_read(R_FIT_BLOCK, fit_expected(epoch, FIT_BLOCK_COUNT)[31:0],
                $sformatf("FIT_BLOCK after ms %0d", epoch));
    reg_read(R_FIT_COPY_BLOCK, copy_block);
    if (verbose) begin
      reg_read(R_FIT_BLOCK, value);
      $display("after ms %0d: FIT_BLOCK %0d FIT_COPY_BLOCK %0d live N %0d copy N %0d", epoch, value, copy_block,
               live[0], copy[0]);
    end
    check32($sformatf("FIT_COPY_BLOCK after ms %0d", epoch), copy_block,
            (epoch == copy_override_epoch) ? copy_override_value : fit_expected(epoch, FIT_COPY_COUNT)[31:0]);
    expect_read(R_FIT_MISSED, fit_expected(epoch, FIT_MISSED_COUNT)[31:0] + 32'(fit_missed_extra),
                $sformatf("FIT_MISSED after ms %0d", epoch));
    expect_read(R_FIT_CONTROL, fit_expected(epoch, FIT_CONTROL_READ)[31:0],
                $sformatf("FIT_CONTROL after ms %0d", epoch));
    reg_read(R_STATUS, value);
    check32($sformatf("STATUS fit bits after ms %0d", epoch), value & 32'h6,
            fit_expected(epoch, FIT_STATUS_READ)[31:0] & 32'h6);
    // a copy skipped by an early hold raises no FIT_COPY
    reg_read(R_IRQ_STATUS, value);
    if (value[IRQ_FIT_COPY] !== (fit_expected(epoch, FIT_EVENTS)[0] && epoch != copy_override_epoch)) begin
      fail($sformatf("IRQ_STATUS.FIT_COPY %b after ms %0d", value[IRQ_FIT_COPY], epoch));
    end
    if (value[IRQ_FIT_OVERFLOW] !== fit_expected(epoch, FIT_EVENTS)[1]) begin
      fail($sformatf("IRQ_STATUS.FIT_OVERFLOW %b after ms %0d", value[IRQ_FIT_OVERFLOW], epoch));
    end
    reg_write(R_IRQ_STATUS, 32'h1 << IRQ_FIT_COPY);
    entry = -1;
    for (int i = 0; i < int'(case_param(P_FIT_COPIES)); i++) begin
      if (fit_copy_expected(i, 0)[31:0] == copy_block) begin
        entry = i;
      end
    end
    if (entry < 0) begin
      fail($sformatf("no expected fit copy for block count %0d", copy_block));
    end else begin
      group_start();
      for (int i = 0; i < fit_sum_count; i++) begin
        group_check($sformatf("sum %0d", i), copy[i], fit_copy_expected(entry, 1 + i));
      end
      group_end($sformatf("fit copy of block count %0d after ms %0d", copy_block, epoch));
    end
  endtask

  task automatic check_trim(input int epoch);
    logic [31:0] expected;
    expected = trim_expected(epoch, 0)[31:0];
    expect_read(R_TRIM, expected, $sformatf("TRIM in ms %0d", epoch));
    if (trim_word !== expected[19:0]) begin
      fail($sformatf("ms %0d trim_word %05h, expected %05h", epoch, trim_word, expected[19:0]));
    end
    expect_read(R_TEMP, trim_expected(epoch, 1)[31:0], $sformatf("TEMP in ms %0d", epoch));
  endtask
