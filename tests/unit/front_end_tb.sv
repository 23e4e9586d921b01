// ------------------------------------------------------------------
// front_end_tb.sv
// Unit testbench of the front end and ring writes
// ------------------------------------------------------------------
`timescale 1ns / 1ps

module front_end_tb;

  // 16.368 Msps against clk: step = round(16.368 / f_clk * 2^32)
  localparam real         PERIOD_150_NS   = 6.666;
  localparam real         PERIOD_140_NS   = 7.142;
  localparam logic [31:0] STEP_150        = 32'h1BEF_49CF;
  localparam logic [31:0] STEP_140        = 32'h1DEE_183A;
  localparam int          MIN_SPACING     = 8;
  localparam int          SENSE_LEAD      = 4;
  localparam int          MS_SAMPLES      = 2046;
  localparam int          RING_SAMPLES    = 8192;
  localparam int          RING_WORDS      = 1024;
  localparam int          BANK_WORDS      = 256;
  // edges from the edge that takes input 8k + 7 to the one that sees
  // dec_valid of output k, and from a read request to ring_rd_valid
  localparam int          OUTPUT_LATENCY  = 2;
  localparam int          READ_LATENCY    = 3;
  localparam int          READ_GAP_MIN    = 4;
  localparam int          READ_GAP_MAX    = 11;
  localparam int          DRAIN_CYCLES    = 40;
  localparam int          WATCHDOG_CYCLES = 1_600_000;
  localparam int          MODEL_WORDS     = 8192;
  localparam string       MODEL_FILE      = "tests/unit/fe_decim_model.hex";

  localparam int CADENCE_PHASE = 0;
  localparam int CADENCE_FIXED = 1;
  localparam int CADENCE_RANDOM = 2;

  localparam int DATA_RANDOM = 0;
  localparam int DATA_SENSE_CHANGES = 1;
  localparam int DATA_SATURATE = 2;
  localparam int DATA_MODEL = 3;

  // ------------------------------------------------------------------
  // Signals
  // ------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;

  logic [1:0]  fe_sense = 2'b01;
  logic [3:0]  fe_data = '0;
  logic        fe_valid = 1'b0;
  logic [11:0] temp_code = '0;
  logic        dec_valid;
  logic [7:0]  dec_sample;
  logic [11:0] temp_value;

  logic        ring_rd_en = 1'b0;
  logic [9:0]  ring_rd_word = '0;
  logic        ring_rd_valid;
  logic [63:0] ring_rd_data;
  logic        smp_tick;
  logic        smp_epoch;
  logic [31:0] smp_epoch_count;
  logic        ms_complete;
  logic [31:0] complete_ms;

  fe_decim u_fe_decim (
    .clk        (clk),
    .rst_n      (rst_n),
    .fe_sense   (fe_sense),
    .fe_data    (fe_data),
    .fe_valid   (fe_valid),
    .temp_code  (temp_code),
    .dec_valid  (dec_valid),
    .dec_sample (dec_sample),
    .temp_value (temp_value)
  );

  sample_ring u_sample_ring (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .dec_valid       (dec_valid),
    .dec_sample      (dec_sample),
    .ring_rd_en      (ring_rd_en),
    .ring_rd_word    (ring_rd_word),
    .ring_rd_valid   (ring_rd_valid),
    .ring_rd_data    (ring_rd_data),
    .smp_tick        (smp_tick),
    .smp_epoch       (smp_epoch),
    .smp_epoch_count (smp_epoch_count),
    .ms_complete     (ms_complete),
    .complete_ms     (complete_ms)
  );

  real half_period_ns = PERIOD_150_NS / 2.0;

  always #(half_period_ns) clk = ~clk;

  // SRAM write ports and the read-priority case, seen at the wrapper pins
  logic [3:0]  ram_write;
  logic [7:0]  ram_addr  [4];
  logic [63:0] ram_wdata [4];
  logic        write_waits;

  assign ram_write[0] = u_sample_ring.u_sample_ram0.enable && u_sample_ring.u_sample_ram0.write;
  assign ram_write[1] = u_sample_ring.u_sample_ram1.enable && u_sample_ring.u_sample_ram1.write;
  assign ram_write[2] = u_sample_ring.u_sample_ram2.enable && u_sample_ring.u_sample_ram2.write;
  assign ram_write[3] = u_sample_ring.u_sample_ram3.enable && u_sample_ring.u_sample_ram3.write;
  assign ram_addr[0]  = u_sample_ring.u_sample_ram0.addr;
  assign ram_addr[1]  = u_sample_ring.u_sample_ram1.addr;
  assign ram_addr[2]  = u_sample_ring.u_sample_ram2.addr;
  assign ram_addr[3]  = u_sample_ring.u_sample_ram3.addr;
  assign ram_wdata[0] = u_sample_ring.u_sample_ram0.wdata;
  assign ram_wdata[1] = u_sample_ring.u_sample_ram1.wdata;
  assign ram_wdata[2] = u_sample_ring.u_sample_ram2.wdata;
  assign ram_wdata[3] = u_sample_ring.u_sample_ram3.wdata;
  assign write_waits  = u_sample_ring.write_pending && u_sample_ring.read_blocks_write;

  // ------------------------------------------------------------------
  // Errors
  // ------------------------------------------------------------------
  int errors;
  int run_data_errors;
  int run_spacing_errors;

  task automatic data_error(input string message);
    errors++;
    run_data_errors++;
    if (errors <= 20) $display("ERROR %s", message);
  endtask

  task automatic spacing_error(input string message);
    errors++;
    run_spacing_errors++;
    if (errors <= 20) $display("ERROR %s", message);
  endtask

  // ------------------------------------------------------------------
  // Reference: specification Sections 3.1 to 3.3 and 4
  // ------------------------------------------------------------------
  int taps [14] = '{1, 2, 3, 5, 6, 7, 8, 8, 7, 6, 5, 3, 2, 1};
  int history_i [14];
  int history_q [14];
  longint ref_inputs;
  longint ref_outputs;
  logic [7:0]  expected [$];
  logic [63:0] expected_word [RING_WORDS];
  logic [7:0]  model_expected [$];
  bit          model_compare;
  int          model_matched;
  bit          sums_seen [int];

  function automatic int decode(input logic [1:0] code);
    case (code)
      2'b00:   return 1;
      2'b01:   return 3;
      2'b10:   return -1;
      default: return -3;
    endcase
  endfunction

  function automatic logic [1:0] encode(input int value);
    case (value)
      1:       return 2'b00;
      3:       return 2'b01;
      -1:      return 2'b10;
      default: return 2'b11;
    endcase
  endfunction

  // y = sat(sign(S) * floor((abs(S) + 8) / 16)) to [-8, +7]
  function automatic logic [3:0] scale(input int sum);
    int y;
    y = ((sum < 0 ? -sum : sum) + 8) / 16;
    if (sum < 0) y = -y;
    if (y > 7) y = 7;
    if (y < -8) y = -8;
    return 4'(y);
  endfunction

  // Input n under setting `sense`: Q_PRE, mixer by n mod 4, Q_POST, then
  // the FIR over the last 14 mixed samples at n = 8k + 7
  task automatic reference_input(input logic [3:0] data, input logic [1:0] sense);
    int i_value;
    int q_value;
    int m_i;
    int m_q;
    int sum_i;
    int sum_q;
    logic [7:0] sample;
    longint position;
    i_value = decode(data[3:2]);
    q_value = decode(data[1:0]);
    if (sense[0]) q_value = -q_value;
    case (ref_inputs % 4)
      0:       begin m_i =  i_value; m_q =  q_value; end
      1:       begin m_i =  q_value; m_q = -i_value; end
      2:       begin m_i = -i_value; m_q = -q_value; end
      default: begin m_i = -q_value; m_q =  i_value; end
    endcase
    if (sense[1]) m_q = -m_q;
    for (int t = 13; t > 0; t--) begin
      history_i[t] = history_i[t - 1];
      history_q[t] = history_q[t - 1];
    end
    history_i[0] = m_i;
    history_q[0] = m_q;
    ref_inputs++;
    if (ref_inputs % 8 == 0) begin
      sum_i = 0;
      sum_q = 0;
      for (int t = 0; t < 14; t++) begin
        sum_i += taps[t] * history_i[t];
        sum_q += taps[t] * history_q[t];
      end
      sample = {scale(sum_i), scale(sum_q)};
      sums_seen[sum_i] = 1'b1;
      sums_seen[sum_q] = 1'b1;
      if (model_compare) begin
        if (model_expected.size() == 0) begin
          data_error($sformatf("reference output %0d past the model's outputs", ref_outputs));
        end else begin
          logic [7:0] model_sample;
          model_sample = model_expected.pop_front();
          if (model_sample !== sample) begin
            data_error($sformatf("reference output %0d is %h, the model's %h", ref_outputs, sample, model_sample));
          end else begin
            model_matched++;
          end
        end
      end
      expected.push_back(sample);
      position = ref_outputs % RING_SAMPLES;
      expected_word[position / 8][8 * (position % 8) +: 8] = sample;
      ref_outputs++;
    end
  endtask

  // Code whose mixed value at the filter is (m_i, m_q) at input n
  function automatic logic [3:0] unmix(input longint n, input int m_i, input int m_q, input logic [1:0] sense);
    int i_value;
    int q_value;
    if (sense[1]) m_q = -m_q;
    case (n % 4)
      0:       begin i_value =  m_i; q_value =  m_q; end
      1:       begin q_value =  m_i; i_value = -m_q; end
      2:       begin i_value = -m_i; q_value = -m_q; end
      default: begin q_value = -m_i; i_value =  m_q; end
    endcase
    if (sense[0]) q_value = -q_value;
    return {encode(i_value), encode(q_value)};
  endfunction

  // ------------------------------------------------------------------
  // Valid cadence
  // ------------------------------------------------------------------
  int          cadence;
  logic [31:0] phase_step;
  logic [31:0] phase_acc;
  int          fixed_spacing;
  int          random_low;
  int          random_high;
  int          since_valid;
  int          next_gap;

  // One call per clk cycle: 1 where this cycle carries a valid
  function automatic bit cadence_step();
    bit         valid;
    logic [32:0] sum;
    since_valid++;
    case (cadence)
      CADENCE_PHASE: begin
        sum = {1'b0, phase_acc} + {1'b0, phase_step};
        phase_acc = sum[31:0];
        valid = sum[32];
      end
      CADENCE_FIXED: valid = (since_valid >= fixed_spacing);
      default:       valid = (since_valid >= next_gap);
    endcase
    if (valid) begin
      since_valid = 0;
      next_gap = $urandom_range(random_high, random_low);
    end
    return valid;
  endfunction

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------
  logic [15:0] model_words [MODEL_WORDS];
  int          model_inputs;
  int          model_next;
  logic [1:0]  segment_sense;

  // Drives `count` inputs. A new setting is applied SENSE_LEAD cycles
  // after the previous valid, away from both inputs' edges, or with the
  // input itself where the gap is shorter.
  task automatic drive_inputs(input int count, input int mode);
    for (int index = 0; index < count; index++) begin
      logic [3:0] data;
      logic [1:0] sense;
      bit         valid;
      sense = segment_sense;
      case (mode)
        DATA_MODEL: begin
          segment_sense = model_words[2 + model_next][5:4];
          data = model_words[2 + model_next][3:0];
          model_next++;
        end
        DATA_SATURATE: begin
          int sign_value;
          sign_value = ((ref_inputs / 64) % 2) ? -1 : 1;
          data = unmix(ref_inputs, sign_value * (($urandom % 16 == 0) ? 1 : 3),
                       -sign_value * (($urandom % 16 == 0) ? 1 : 3), sense);
        end
        DATA_SENSE_CHANGES: begin
          if ($urandom % 40 == 0) segment_sense = 2'($urandom);
          data = 4'($urandom);
        end
        default: data = 4'($urandom);
      endcase
      sense = segment_sense;
      do begin
        @(negedge clk);
        temp_code = 12'($urandom);
        valid = cadence_step();
        if (!valid) begin
          fe_valid = 1'b0;
          fe_data  = 4'($urandom);
          if (since_valid == SENSE_LEAD) fe_sense = sense;
        end
      end while (!valid);
      fe_sense = sense;
      fe_data  = data;
      fe_valid = 1'b1;
      reference_input(data, sense);
    end
  endtask

  task automatic drive_idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      fe_valid  = 1'b0;
      fe_data   = 4'($urandom);
      temp_code = 12'($urandom);
    end
  endtask

  // ------------------------------------------------------------------
  // Ring reads READ_GAP_MIN to READ_GAP_MAX cycles apart, mostly of the
  // newest word written, so that a read often meets a pending write
  // ------------------------------------------------------------------
  bit          reader_on;
  int          reader_wait;
  longint      words_written;
  longint      read_word [$];
  logic [63:0] read_expected [$];
  longint      read_cycle [$];
  longint      cycle;

  initial begin
    forever begin
      @(negedge clk);
      ring_rd_en = 1'b0;
      ring_rd_word = 10'($urandom);
      if (reader_on && rst_n && words_written > 0) begin
        if (reader_wait > 0) begin
          reader_wait--;
        end else begin
          longint word;
          longint back;
          word = words_written - 1;
          if ($urandom % 4 == 0) begin
            back = (words_written - 1 < RING_WORDS - 8) ? words_written - 1 : RING_WORDS - 8;
            word -= longint'($urandom_range(32'(back), 0));
          end
          ring_rd_en   = 1'b1;
          ring_rd_word = 10'(word % RING_WORDS);
          read_word.push_back(word);
          read_expected.push_back(expected_word[word % RING_WORDS]);
          read_cycle.push_back(cycle);
          reader_wait = $urandom_range(READ_GAP_MAX - 1, READ_GAP_MIN - 1);
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Monitor
  // ------------------------------------------------------------------
  bit          run_on;
  longint      taken;
  longint      last_taken;
  longint      output_due [$];
  longint      outputs_seen;
  longint      readbacks;
  longint      writes_delayed;
  longint      epochs_seen;
  int          spacing_count [int];
  logic        dec_valid_last;
  longint      tick_index;
  logic [11:0] temp_last;
  logic [31:0] complete_last;
  realtime     edge_last;
  realtime     period_min;
  realtime     period_max;
  realtime     first_taken_time;
  realtime     last_taken_time;

  always @(posedge clk) begin
    cycle++;
    if (run_on) begin
      if (edge_last >= 0) begin
        if ($realtime - edge_last < period_min) period_min = $realtime - edge_last;
        if ($realtime - edge_last > period_max) period_max = $realtime - edge_last;
      end
      edge_last = $realtime;
    end
    if (rst_n && run_on) begin
      if (temp_value !== temp_last) begin
        data_error($sformatf("temp_value %h, expected %h", temp_value, temp_last));
      end

      // inputs taken by the port register
      if (fe_valid) begin
        if (last_taken >= 0) begin
          int spacing;
          spacing = int'(cycle - last_taken);
          if (spacing_count.exists(spacing)) spacing_count[spacing]++;
          else spacing_count[spacing] = 1;
        end
        last_taken = cycle;
        if (taken == 0) first_taken_time = $realtime;
        last_taken_time = $realtime;
        taken++;
        if (taken % 8 == 0) output_due.push_back(cycle);
      end

      // SRAM word writes, in ring order
      for (int bank = 0; bank < 4; bank++) begin
        if (ram_write[bank]) begin
          longint word;
          word = words_written % RING_WORDS;
          if (8 * (words_written + 1) > ref_outputs) begin
            data_error($sformatf("SRAM %0d written at %h with word %0d incomplete", bank, ram_addr[bank],
                                 words_written));
          end else if (bank != int'(word / BANK_WORDS) || ram_addr[bank] !== 8'(word % BANK_WORDS) ||
                       ram_wdata[bank] !== expected_word[word]) begin
            data_error($sformatf("word %0d: SRAM %0d address %h data %h, expected SRAM %0d address %h data %h",
                                 words_written, bank, ram_addr[bank], ram_wdata[bank], word / BANK_WORDS,
                                 8'(word % BANK_WORDS), expected_word[word]));
          end
          words_written++;
        end
      end
      if (write_waits) writes_delayed++;

      // committed count: complete_ms = floor(8 * words written / 2046)
      if (complete_ms !== 32'((8 * words_written) / MS_SAMPLES)) begin
        data_error($sformatf("complete_ms %0d after %0d words", complete_ms, words_written));
      end
      if (ms_complete !== (complete_ms != complete_last)) begin
        data_error($sformatf("ms_complete %b with complete_ms %0d after %0d", ms_complete, complete_ms,
                             complete_last));
      end
      complete_last = complete_ms;

      // decimated samples
      if (dec_valid !== 1'b0) begin
        if (dec_valid !== 1'b1 || $isunknown(dec_sample)) begin
          data_error($sformatf("output %0d: dec_valid %b, dec_sample %h", outputs_seen, dec_valid, dec_sample));
        end
        if (expected.size() == 0 || output_due.size() == 0) begin
          data_error($sformatf("output %0d unexpected", outputs_seen));
        end else begin
          logic [7:0] want;
          longint     due;
          want = expected.pop_front();
          due  = output_due.pop_front();
          if (dec_sample !== want) begin
            data_error($sformatf("output %0d: got (%0d, %0d), expected (%0d, %0d)", outputs_seen,
                                 $signed(dec_sample[7:4]), $signed(dec_sample[3:0]),
                                 $signed(want[7:4]), $signed(want[3:0])));
          end
          if (cycle - due != OUTPUT_LATENCY) begin
            data_error($sformatf("output %0d %0d cycles after its last input", outputs_seen, cycle - due));
          end
        end
        // the ring's write data register is free again before the next sample
        if (words_written != outputs_seen / 8) begin
          data_error($sformatf("output %0d arrives with %0d words written", outputs_seen, words_written));
        end
        outputs_seen++;
      end

      // sample tick, epoch marker and epoch count. The count moves with
      // the last sample of a millisecond, so it reads e at the tick of
      // sample 2046e and (k + 1) / 2046 at the tick of sample k.
      if (smp_tick !== dec_valid_last) begin
        data_error($sformatf("smp_tick %b after dec_valid %b", smp_tick, dec_valid_last));
      end
      if (smp_tick === 1'b1) begin
        if (smp_epoch !== (tick_index % MS_SAMPLES == 0) ||
            smp_epoch_count !== 32'((tick_index + 1) / MS_SAMPLES)) begin
          data_error($sformatf("sample %0d: smp_epoch %b, smp_epoch_count %0d", tick_index, smp_epoch,
                               smp_epoch_count));
        end
        if (smp_epoch) epochs_seen++;
      end else if (smp_epoch !== 1'b0) begin
        data_error("smp_epoch without smp_tick");
      end
      dec_valid_last = dec_valid;
      tick_index = outputs_seen - 1;

      // words read back
      if (ring_rd_valid !== 1'b0) begin
        if (read_word.size() == 0) begin
          data_error("ring_rd_valid without a read");
        end else begin
          longint     word;
          logic [63:0] want;
          longint     issued;
          word   = read_word.pop_front();
          want   = read_expected.pop_front();
          issued = read_cycle.pop_front();
          if (ring_rd_valid !== 1'b1 || ring_rd_data !== want) begin
            data_error($sformatf("read of word %0d: valid %b data %h, expected %h", word, ring_rd_valid,
                                 ring_rd_data, want));
          end
          if (cycle - issued != READ_LATENCY + 1) begin
            data_error($sformatf("read of word %0d: valid %0d cycles after the request", word,
                                 cycle - issued - 1));
          end
          readbacks++;
        end
      end
    end
    temp_last = temp_code;
  end

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------
  task automatic start_run(input real period_ns, input int run_cadence);
    run_on = 1'b0;
    reader_on = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    fe_valid = 1'b0;
    fe_sense = 2'b01;
    segment_sense = 2'b01;
    half_period_ns = period_ns / 2.0;
    repeat (3) @(negedge clk);
    for (int t = 0; t < 14; t++) begin
      history_i[t] = 0;
      history_q[t] = 0;
    end
    ref_inputs = 0;
    ref_outputs = 0;
    expected.delete();
    model_expected.delete();
    model_compare = 1'b0;
    model_matched = 0;
    output_due.delete();
    read_word.delete();
    read_expected.delete();
    read_cycle.delete();
    spacing_count.delete();
    run_data_errors = 0;
    run_spacing_errors = 0;
    taken = 0;
    last_taken = -1;
    outputs_seen = 0;
    words_written = 0;
    readbacks = 0;
    writes_delayed = 0;
    epochs_seen = 0;
    dec_valid_last = 1'b0;
    tick_index = 0;
    complete_last = '0;
    edge_last = -1.0;
    period_min = 1.0e9;
    period_max = 0.0;
    cadence = run_cadence;
    phase_acc = 32'h8000_0000;
    since_valid = 1000;
    next_gap = 0;
    reader_wait = 0;
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    temp_last = temp_code;
    run_on = 1'b1;
    reader_on = 1'b1;
  endtask

  // Ends a run: drains the path, checks counts and the spacings seen.
  // `allowed` lists every spacing the run may take, `needed` those it
  // must take.
  task automatic finish_run(input string name, input real period_ns, input int allowed [$], input int needed [$]);
    string spacings;
    real   rate_msps;
    reader_on = 1'b0;
    drive_idle(DRAIN_CYCLES);
    run_on = 1'b0;
    if (outputs_seen != ref_outputs || ref_outputs != taken / 8 || expected.size() != 0 ||
        output_due.size() != 0) begin
      data_error($sformatf("run %s: %0d inputs, %0d outputs seen, %0d expected, %0d left", name, taken,
                           outputs_seen, ref_outputs, expected.size()));
    end
    if (words_written != outputs_seen / 8) begin
      data_error($sformatf("run %s: %0d words written for %0d outputs", name, words_written, outputs_seen));
    end
    if (read_word.size() != 0 || readbacks == 0 || writes_delayed == 0) begin
      data_error($sformatf("run %s: %0d reads open, %0d read back, %0d writes delayed by a read", name,
                           read_word.size(), readbacks, writes_delayed));
    end
    if (model_expected.size() != 0) begin
      data_error($sformatf("run %s: %0d model outputs not reached", name, model_expected.size()));
    end
    // the clock ran at the run's period throughout
    if (period_min < period_ns - 0.0005 || period_max > period_ns + 0.0005) begin
      spacing_error($sformatf("run %s: clk period %0.3f to %0.3f ns, expected %0.3f", name, period_min, period_max,
                              period_ns));
    end
    rate_msps = (taken > 1) ? 1.0e3 * real'(taken - 1) / (last_taken_time - first_taken_time) : 0.0;
    spacings = "";
    foreach (spacing_count[spacing]) begin
      bit found;
      found = 1'b0;
      foreach (allowed[a]) if (allowed[a] == spacing) found = 1'b1;
      if (!found) spacing_error($sformatf("run %s: %0d valids %0d cycles apart", name, spacing_count[spacing], spacing));
      spacings = {spacings, $sformatf(" %0dx%0d", spacing, spacing_count[spacing])};
    end
    foreach (needed[n]) begin
      if (!spacing_count.exists(needed[n])) spacing_error($sformatf("run %s: no valids %0d cycles apart", name, needed[n]));
    end
    $display("run %s: clk %0.3f ns, %0d inputs at %0.3f Msps, spacing (cycles x count)%s; %0d outputs checked, %0d model outputs matched, %0d words written and checked, %0d read back, %0d writes delayed by a read, complete_ms %0d, epochs %0d; %0d data errors, %0d spacing errors",
             name, period_min, taken, rate_msps, spacings, outputs_seen, model_matched, words_written, readbacks, writes_delayed,
             complete_ms, epochs_seen, run_data_errors, run_spacing_errors);
  endtask

  task automatic load_model();
    int outputs_expected;
    $readmemh(MODEL_FILE, model_words);
    model_inputs = int'(model_words[0]);
    outputs_expected = int'(model_words[1]);
    if ($isunknown(model_words[0]) || model_inputs == 0 || outputs_expected != model_inputs / 8 ||
        2 + model_inputs + outputs_expected > MODEL_WORDS) begin
      data_error($sformatf("model vectors: %0d inputs and %0d outputs in %s", model_inputs, outputs_expected,
                           MODEL_FILE));
      model_inputs = 0;
      return;
    end
    for (int k = 0; k < outputs_expected; k++) begin
      if ($isunknown(model_words[2 + model_inputs + k][7:0])) data_error($sformatf("model vectors: output %0d unknown", k));
      model_expected.push_back(model_words[2 + model_inputs + k][7:0]);
    end
    model_next = 0;
    model_compare = 1'b1;
  endtask

  initial begin
    int spacing_b;
    errors = 0;
    cycle = 0;
    run_on = 1'b0;
    reader_on = 1'b0;
    words_written = 0;
    random_low = MIN_SPACING;
    random_high = MIN_SPACING + 4;
    if (!$value$plusargs("fixed_spacing=%d", spacing_b)) spacing_b = MIN_SPACING;
    if (spacing_b != MIN_SPACING) $display("NOTE run b at spacing %0d", spacing_b);

    // valid during reset is ignored
    repeat (3) @(negedge clk);
    fe_valid = 1'b1;
    repeat (4) @(negedge clk);
    fe_valid = 1'b0;

    // a: 150 MHz, 16.368 Msps from the phase accumulator
    start_run(PERIOD_150_NS, CADENCE_PHASE);
    phase_step = STEP_150;
    drive_inputs(8 * 1200, DATA_RANDOM);
    drive_inputs(8 * 150, DATA_SATURATE);
    for (int sense = 0; sense < 4; sense++) begin
      segment_sense = 2'(sense);
      drive_inputs(8 * 50, DATA_SATURATE);
      drive_inputs(8 * 200, DATA_RANDOM);
    end
    drive_inputs(8 * 1000 + 5, DATA_SENSE_CHANGES);
    finish_run("a (150 MHz, 16.368 Msps)", PERIOD_150_NS, '{9, 10}, '{9, 10});

    // b: every valid 8 cycles apart, the model's vectors from the reset,
    // then past the ring's wrap at 8,192 samples
    start_run(PERIOD_150_NS, CADENCE_FIXED);
    fixed_spacing = spacing_b;
    load_model();
    drive_inputs(model_inputs, DATA_MODEL);
    model_compare = 1'b0;
    drive_inputs(8 * 150, DATA_SATURATE);
    drive_inputs(8 * (RING_SAMPLES + 300) - model_inputs, DATA_SENSE_CHANGES);
    finish_run("b (every 8 cycles)", PERIOD_150_NS, '{MIN_SPACING}, '{MIN_SPACING});

    // c: random spacings of 8 to 12 cycles
    start_run(PERIOD_150_NS, CADENCE_RANDOM);
    drive_inputs(8 * 100, DATA_SATURATE);
    drive_inputs(8 * 1500 + 3, DATA_SENSE_CHANGES);
    finish_run("c (random 8 to 12 cycles)", PERIOD_150_NS, '{8, 9, 10, 11, 12}, '{8, 9, 10, 11, 12});

    // d: 140 MHz, the top-level bench's accumulator
    start_run(PERIOD_140_NS, CADENCE_PHASE);
    phase_step = STEP_140;
    drive_inputs(8 * 800, DATA_SENSE_CHANGES);
    finish_run("d (140 MHz, 16.368 Msps)", PERIOD_140_NS, '{8, 9}, '{8, 9});

    $display("cycles %0d, %0d distinct filter sums rounded", cycle, sums_seen.num());
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
