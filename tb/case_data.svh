// ------------------------------------------------------------------
// case_data.svh
// Test case images and their layout
// ------------------------------------------------------------------

  localparam int          CASE_WORDS   = 1 << 18;
  localparam logic [63:0] CASE_MAGIC   = 64'h474E_5353_4341_5345;
  localparam int          CASE_VERSION = 1;

  // sections
  localparam int S_PARAM        = 0;
  localparam int S_STREAM       = 1;
  localparam int S_CHAN_INIT    = 2;
  localparam int S_SCHED        = 3;
  localparam int S_CH_EXP       = 4;
  localparam int S_TRACK_EXP    = 5;
  localparam int S_ACQ_EXP      = 6;
  localparam int S_FIT_EXP      = 7;
  localparam int S_FIT_COPY     = 8;
  localparam int S_TRIM_EXP     = 9;
  localparam int S_PRN_EXP      = 10;
  localparam int S_PROMPT_LIMIT = 11;
  localparam int S_SENSE_PLAN   = 12;
  localparam int S_SENSE_EXP    = 13;
  localparam int S_SENSE_EDGE   = 14;
  localparam int SECTIONS       = 16;

  // parameters
  localparam int P_EPOCHS            = 0;
  localparam int P_STREAM_SAMPLES    = 1;
  localparam int P_CH_ENABLE         = 2;
  localparam int P_CH_FLL            = 3;
  localparam int P_FLL_SHIFT         = 4;
  localparam int P_FLL_LIMIT         = 5;
  localparam int P_CONTROL           = 6;
  localparam int P_ACQ_PRN           = 7;
  localparam int P_ACQ_BASE          = 8;
  localparam int P_ACQ_STEP          = 9;
  localparam int P_ACQ_CODE_RATE     = 10;
  localparam int P_ACQ_OFFSET        = 11;
  localparam int P_ACQ_COUNT         = 12;
  localparam int P_ACQ_START_MS      = 13;
  localparam int P_ACQ_NCAND         = 14;
  localparam int P_ACQ_MODE          = 15;
  localparam int P_ACQ_PASSES        = 16;
  localparam int P_FIT_BLOCK_SHIFT   = 17;
  localparam int P_TRIM_GAIN         = 18;
  localparam int P_TEMP_INITIAL      = 19;
  localparam int P_PHASE_READS       = 20;
  localparam int P_PROMPT_PEAK       = 21;
  localparam int P_FIT_COPIES        = 22;
  localparam int P_SETUP_FIT         = 23;
  localparam int P_SETUP_POLY        = 24;
  localparam int P_POLY_C0           = 25;
  localparam int P_POLY_C1           = 26;
  localparam int P_POLY_C2           = 27;
  localparam int P_IRQ_ENABLE        = 28;
  localparam int P_FIT_CHECK         = 29;
  localparam int P_CH_LOCKED         = 30;
  localparam int P_SENSE_WINDOWS     = 31;
  localparam int P_SENSE_GAP         = 32;
  localparam int P_SENSE_NO_PEAK     = 33;
  localparam int P_SENSE_WRITE_AT    = 34;
  localparam int P_SENSE_WRITE_BY    = 35;
  localparam int P_SENSE_EDGE_WINDOW = 36;
  localparam int P_SENSE_EDGE_FIRST  = 37;
  localparam int P_SENSE_EDGE_COUNT  = 38;
  localparam int P_SENSE_EDGE_OFFSET = 39;
  localparam int P_SENSE_EDGE_D      = 40;
  localparam int P_SENSE_EDGE_PRN    = 41;
  localparam int P_SENSE_FABRIC_WINDOW   = 42;
  localparam int P_SENSE_FABRIC_POSITION = 43;

  // per-epoch schedule, firmware actions in millisecond e
  localparam int SCHED_STRIDE      = 32;
  localparam int SCHED_CARRIER     = 0;
  localparam int SCHED_CODE        = 8;
  localparam int SCHED_TEMP        = 16;
  localparam int SCHED_LOCKED      = 17;
  localparam int SCHED_ENABLE      = 18;
  localparam int SCHED_FIT_CONTROL = 19;
  localparam int SCHED_POLY        = 20;
  localparam int SCHED_FLAGS       = 24;
  localparam int SCHED_BLOCK_SHIFT = 25;
  localparam int SCHED_VALID       = 63;
  localparam int SCHED_EARLY       = 62;

  // channel state at each epoch step
  localparam int CH_STRIDE         = 8;
  localparam int CH_EPOCH_STRIDE   = 8 * CH_STRIDE;
  localparam int CH_THETA          = 0;
  localparam int CH_OMEGA          = 1;
  localparam int CH_PHI            = 2;
  localparam int CH_RHO            = 3;
  localparam int CH_GOLD           = 4;
  localparam int CH_FLAGS          = 5;
  localparam int CH_PRED           = 6;

  localparam int TRACK_STRIDE      = 32;

  // acquisition: one block a pass, the first candidate d, then
  // candidate blocks of 32 sum words and two peak words
  localparam int ACQ_CAND_WORDS    = 34;

  // fit state after the processing of millisecond e
  localparam int FIT_STRIDE        = 32;
  localparam int FIT_LIVE          = 0;
  localparam int FIT_BLOCK_COUNT   = 9;
  localparam int FIT_COPY_COUNT    = 10;
  localparam int FIT_MISSED_COUNT  = 11;
  localparam int FIT_CONTROL_READ  = 12;
  localparam int FIT_STATUS_READ   = 13;
  localparam int FIT_EVENTS        = 14;
  localparam int FIT_VALID         = 15;
  localparam int FIT_COPY_STRIDE   = 16;

  localparam int TRIM_STRIDE       = 4;

  // input sense: one plan row a window, then one acquisition block for
  // each of its two satellites, and one for each input of the edge pass
  // at which the new setting can take effect
  localparam int SENSE_PLAN_STRIDE = 8;
  localparam int SENSE_FRONT_END   = 0;
  localparam int SENSE_SETTING     = 1;
  localparam int SENSE_OFFSET      = 2;
  localparam int SENSE_D           = 3;
  localparam int SENSE_GAP_START   = 4;
  localparam int SENSE_PRNS        = 5;
  localparam int SENSE_CLASSES     = 6;
  localparam int SENSE_LANES_TAPS  = 7;

  logic [63:0] case_mem [CASE_WORDS];
  longint      stream_length = 1;
  int          section_base [SECTIONS];
  string       case_name = "";

  task automatic load_case(input string name);
    string path;
    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < 64; i++) begin
      case_mem[i] = '0;
    end
    $readmemh(path, case_mem);
    case_name = name;
    if (case_mem[0] !== CASE_MAGIC || case_mem[1] !== 64'(CASE_VERSION)) begin
      fail($sformatf("%s is not a case image of version %0d", path, CASE_VERSION));
    end
    for (int i = 0; i < SECTIONS; i++) begin
      section_base[i] = int'(case_mem[2 + i][31:0]);
    end
    $display("case %s: %0d epochs, %0d stream samples", name,
             case_param(P_EPOCHS), case_param(P_STREAM_SAMPLES));
  endtask

  function automatic logic [63:0] case_word(input int section, input longint index);
    if (section_base[section] == 0) begin
      return '0;
    end
    return case_mem[section_base[section] + int'(index)];
  endfunction

  function automatic logic [63:0] case_param(input int id);
    return case_word(S_PARAM, id);
  endfunction

  function automatic bit has_section(input int section);
    return section_base[section] != 0;
  endfunction

  function automatic logic [3:0] stream_code(input longint index);
    longint      wrapped;
    logic [63:0] word;
    wrapped = index % stream_length;
    word    = case_word(S_STREAM, wrapped >> 4);
    return word[4 * int'(wrapped & 15) +: 4];
  endfunction

  function automatic logic [63:0] sched_word(input int epoch, input int index);
    return case_word(S_SCHED, epoch * SCHED_STRIDE + index);
  endfunction

  function automatic logic [63:0] channel_init(input int channel, input int field);
    return case_word(S_CHAN_INIT, channel * CH_STRIDE + field);
  endfunction

  function automatic logic [63:0] channel_expected(input int epoch, input int channel, input int field);
    return case_word(S_CH_EXP, epoch * CH_EPOCH_STRIDE + channel * CH_STRIDE + field);
  endfunction

  function automatic logic [63:0] track_expected(input int epoch, input int channel, input int word);
    return case_word(S_TRACK_EXP, epoch * TRACK_STRIDE + channel * 4 + word);
  endfunction

  function automatic int acq_stride();
    return 1 + int'(case_param(P_ACQ_NCAND)) * ACQ_CAND_WORDS;
  endfunction

  function automatic logic [63:0] acq_expected(input int pass, input int candidate, input int word);
    return case_word(S_ACQ_EXP, pass * acq_stride() + 1 + candidate * ACQ_CAND_WORDS + word);
  endfunction

  function automatic int acq_first_d(input int pass);
    return int'(case_word(S_ACQ_EXP, pass * acq_stride())[31:0]);
  endfunction

  // one single-pass search a PRN, laid out as an acquisition pass
  function automatic logic [63:0] prn_expected(input int prn_index, input int candidate, input int word);
    return case_word(S_PRN_EXP, prn_index * acq_stride() + 1 + candidate * ACQ_CAND_WORDS + word);
  endfunction

  function automatic int prn_first_d(input int prn_index);
    return int'(case_word(S_PRN_EXP, prn_index * acq_stride())[31:0]);
  endfunction

  // channel c's prompt I at +limit, I at -limit, Q at +limit, Q at -limit
  // on bits 4c to 4c + 3
  function automatic logic [31:0] prompt_limits(input int epoch);
    return case_word(S_PROMPT_LIMIT, epoch)[31:0];
  endfunction

  function automatic logic [63:0] fit_expected(input int epoch, input int word);
    return case_word(S_FIT_EXP, epoch * FIT_STRIDE + word);
  endfunction

  function automatic logic [63:0] fit_copy_expected(input int index, input int word);
    return case_word(S_FIT_COPY, index * FIT_COPY_STRIDE + word);
  endfunction

  function automatic logic [63:0] trim_expected(input int epoch, input int word);
    return case_word(S_TRIM_EXP, epoch * TRIM_STRIDE + word);
  endfunction

  function automatic logic [63:0] sense_plan(input int window, input int field);
    return case_word(S_SENSE_PLAN, window * SENSE_PLAN_STRIDE + field);
  endfunction

  function automatic logic [63:0] sense_expected(input int window, input int satellite, input int word);
    return case_word(S_SENSE_EXP, (2 * window + satellite) * ACQ_CAND_WORDS + word);
  endfunction

  function automatic logic [63:0] edge_expected(input int candidate, input int word);
    return case_word(S_SENSE_EDGE, candidate * ACQ_CAND_WORDS + word);
  endfunction
