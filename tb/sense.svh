// ------------------------------------------------------------------
// sense.svh
// Front ends and FE_SENSE settings found by acquisition
// ------------------------------------------------------------------

  localparam int SENSE_FOUND   = 0;
  localparam int SENSE_NEGATED = 1;
  localparam int SENSE_NONE    = 2;

  // Writes of windows 2 up to the edge window are cut by a fabric reset
  // at 0 to 5 hclk cycles after the address phase, in turn.
  localparam int SENSE_CUT_FIRST  = 2;
  localparam int SENSE_CUT_DELAYS = 6;

  logic [63:0] sense_peak;
  logic [63:0] sense_words [8][4];
  int          sense_passes      = 0;
  int          sense_classes [3] = '{0, 0, 0};
  int          sense_writes      = 0;
  int          sense_busy_writes = 0;
  int          sense_edges       = 0;
  longint      edge_low          = -1;
  longint      edge_high         = -1;
  logic [63:0] sense_seen [16][2];
  int          sense_cuts        = 0;
  int          sense_cuts_made   = 0;
  int          sense_cuts_lost   = 0;
  int          sense_procedures  = 0;

  function automatic string sense_class_name(input int kind);
    case (kind)
      SENSE_FOUND:   return "found at +d";
      SENSE_NEGATED: return "found at -d";
      default:       return "no peak";
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Single-pass searches
  // ------------------------------------------------------------------
  task automatic sense_search_setup(input int prn, input int offset);
    reg_write(R_ACQ_PRN, 32'(prn - 1));
    reg_write(R_ACQ_OFFSET, 32'(offset));
  endtask

  task automatic sense_search_end();
    logic [31:0] write_index;
    logic [31:0] status;
    int          slot;
    wait_result_write(acq_read_index + 1, 100.0, write_index);
    slot = acq_read_index % 8;
    corr_read(0, 64 + slot, sense_peak);
    word_list_clear();
    for (int lane = 0; lane < lanes; lane++) begin
      for (int w = 0; w < word_count; w++) begin
        word_list_add(lane / half_lanes, 128 + 16 * slot + 4 * (lane % half_lanes) + w);
      end
    end
    word_list_read();
    for (int lane = 0; lane < lanes; lane++) begin
      for (int w = 0; w < word_count; w++) begin
        sense_words[lane][w] = list_data[4 * lane + w];
      end
    end
    acq_read_index = (acq_read_index + 1) & 15;
    reg_write(R_RESULT_READ, 32'(acq_read_index));
    reg_read(R_STATUS, status);
    if (status[0]) begin
      fail("ACQ_BUSY still set after a single-pass search");
    end
  endtask

  function automatic bit sense_slot_equal(input logic [63:0] block [ACQ_CAND_WORDS]);
    bit equal;
    equal = (sense_peak === block[(lanes == 6) ? 32 : 33]);
    for (int lane = 0; lane < lanes; lane++) begin
      for (int w = 0; w < word_count; w++) begin
        equal &= (sense_words[lane][w] === block[4 * lane + w]);
      end
    end
    return equal;
  endfunction

  // ------------------------------------------------------------------
  // A window's pass against the model and its class
  // ------------------------------------------------------------------
  task automatic sense_check(input int window, input int satellite);
    logic [63:0] expected [ACQ_CAND_WORDS];
    int          kind;
    int          lane;
    int          tap;
    int          value;
    int          prn;
    string       what;
    for (int w = 0; w < ACQ_CAND_WORDS; w++) begin
      expected[w] = sense_expected(window, satellite, w);
    end
    kind  = int'(sense_plan(window, SENSE_CLASSES) >> (8 * satellite)) & 255;
    lane  = int'(sense_plan(window, SENSE_LANES_TAPS) >> (8 * satellite)) & 255;
    tap   = int'(sense_plan(window, SENSE_LANES_TAPS) >> (16 + 8 * satellite)) & 255;
    prn   = int'(sense_plan(window, SENSE_PRNS) >> (8 * satellite)) & 255;
    value = int'(sense_peak[16:0]);
    what  = $sformatf("window %0d (front end %0d, FE_SENSE %0d) PRN %0d", window,
                      sense_plan(window, SENSE_FRONT_END), sense_plan(window, SENSE_SETTING), prn);

    group_start();
    group_check("peak word", sense_peak, expected[(lanes == 6) ? 32 : 33]);
    for (int l = 0; l < lanes; l++) begin
      for (int w = 0; w < word_count; w++) begin
        group_check($sformatf("lane %0d word %0d", l, w), sense_words[l][w], expected[4 * l + w]);
      end
    end
    group_end(what);

    if (kind == SENSE_NONE) begin
      if (value >= int'(case_param(P_SENSE_NO_PEAK))) begin
        fail($sformatf("%s: peak %0d at tap %0d lane %0d, expected none above %0d", what, value,
                       sense_peak[19:17], sense_peak[23:20], case_param(P_SENSE_NO_PEAK)));
      end
    end else if (int'(sense_peak[19:17]) != tap || int'(sense_peak[23:20]) != lane ||
                 value < int'(case_param(P_SENSE_NO_PEAK))) begin
      fail($sformatf("%s: peak %0d at tap %0d lane %0d, expected %s, tap %0d lane %0d", what, value,
                     sense_peak[19:17], sense_peak[23:20], sense_class_name(kind), tap, lane));
    end
    $display("%s: %s, peak %0d at tap %0d lane %0d", what, sense_class_name(kind), value,
             sense_peak[19:17], sense_peak[23:20]);
    sense_seen[window][satellite] = sense_peak;
    sense_classes[kind]++;
    sense_passes++;
  endtask

  // The pass across the edge window's gap matches the candidates for
  // some inputs; one of them must lie between the inputs taken when the
  // write's address phase began and when its data phase ended.
  task automatic sense_edge_check();
    logic [63:0] block [ACQ_CAND_WORDS];
    longint      boundary;
    longint      first_hit;
    longint      last_hit;
    int          hits;
    int          during_write;
    hits         = 0;
    during_write = 0;
    first_hit    = -1;
    last_hit     = -1;
    for (int c = 0; c < int'(case_param(P_SENSE_EDGE_COUNT)); c++) begin
      for (int w = 0; w < ACQ_CAND_WORDS; w++) begin
        block[w] = edge_expected(c, w);
      end
      if (sense_slot_equal(block)) begin
        boundary = longint'(case_param(P_SENSE_EDGE_FIRST)) + c;
        if (first_hit < 0) begin
          first_hit = boundary;
        end
        last_hit = boundary;
        hits++;
        if (boundary >= edge_low && boundary <= edge_high) begin
          during_write++;
        end
      end
    end
    if (hits == 0) begin
      fail($sformatf("edge pass matches the new setting from none of inputs %0d to %0d",
                     case_param(P_SENSE_EDGE_FIRST),
                     case_param(P_SENSE_EDGE_FIRST) + case_param(P_SENSE_EDGE_COUNT) - 1));
    end else if (during_write == 0) begin
      fail($sformatf("edge pass: the new setting took effect from input %0d to %0d, outside inputs %0d to %0d taken during the write",
                     first_hit, last_hit, edge_low, edge_high));
    end
    $display("edge pass: new setting from input %0d to %0d (%0d candidates), write from input %0d to %0d",
             first_hit, last_hit, hits, edge_low, edge_high);
    sense_edges++;
  endtask

  // ------------------------------------------------------------------
  // FE_SENSE write cut by the fabric reset
  // ------------------------------------------------------------------
  // The reset falls 1 ns after hclk edge delay + 1 of the transfer, the
  // first being the edge that takes its address phase. The write must
  // read back whole or not at all in the first transfer after the reset,
  // and one that was not made is written again, as firmware must. The
  // window's passes then show that the front end's copy holds the value
  // read back.
  task automatic sense_cut_write(input int window, input int delay);
    logic [31:0] setting;
    logic [31:0] previous;
    logic [31:0] value;
    logic        error;
    setting  = sense_plan(window, SENSE_SETTING)[31:0];
    previous = sense_plan(window - 1, SENSE_SETTING)[31:0];
    start_reset_agent(AGENT_FABRIC, 0.0, delay, 0.0, 2);
    ahb_write(R_FE_SENSE, setting, error);
    wait_reset_agent();
    if (!ahb_aborted && !res_done[0]) begin
      fail($sformatf("window %0d: FE_SENSE write cut by the fabric reset neither ended nor was abandoned", window));
    end
    ahb_read(R_FE_SENSE, value, error);
    if (error) begin
      fail($sformatf("window %0d: FE_SENSE read in the first cycle after the fabric reset got ERROR", window));
    end else if (value === setting) begin
      sense_cuts_made++;
    end else if (value === previous) begin
      sense_cuts_lost++;
      reg_write(R_FE_SENSE, setting);
    end else begin
      fail($sformatf("window %0d: FE_SENSE write of %0d over %0d cut %0d hclk cycles in read back %08h",
                     window, setting, previous, delay, value));
    end
    $display("window %0d: FE_SENSE write of %0d over %0d cut %0d hclk cycles after its address phase: %s",
             window, setting, previous, delay, (value === setting) ? "made" : "not made, written again");
    sense_cuts++;
  endtask

  // ------------------------------------------------------------------
  // FE_SENSE write in a gap
  // ------------------------------------------------------------------
  // The write starts at an hclk edge once the gap's first inputs are
  // taken; every input taken before that edge belongs to the window
  // before, and every input taken after the data phase to the next one.
  task automatic sense_write(input int window);
    longint gap_input;
    longint low;
    longint high;
    gap_input = 8 * longint'(sense_plan(window, SENSE_GAP_START));
    while (taken_count < gap_input + longint'(case_param(P_SENSE_WRITE_AT))) begin
      @(posedge clk);
    end
    @(posedge hclk);
    low = taken_count;
    if (window >= SENSE_CUT_FIRST && window < int'(case_param(P_SENSE_EDGE_WINDOW))) begin
      sense_cut_write(window, (window - SENSE_CUT_FIRST) % SENSE_CUT_DELAYS);
    end else begin
      reg_write(R_FE_SENSE, sense_plan(window, SENSE_SETTING)[31:0]);
    end
    high = taken_count;
    if (low < gap_input || high > gap_input + longint'(case_param(P_SENSE_WRITE_BY))) begin
      fail($sformatf("FE_SENSE write for window %0d took inputs %0d to %0d, outside %0d to %0d of its gap", window,
                     low, high, gap_input, gap_input + case_param(P_SENSE_WRITE_BY)));
    end
    if (window == int'(case_param(P_SENSE_EDGE_WINDOW))) begin
      edge_low  = low;
      edge_high = high;
    end
    sense_writes++;
  endtask

  // ------------------------------------------------------------------
  // Setting found from one predicted satellite
  // ------------------------------------------------------------------
  // Firmware's rule for an unknown front end, applied to the peaks read
  // in the windows of setting 1 and setting 0 of each front end. The
  // front ends are in the order of the specification's table, so front
  // end f needs setting f. Each satellite is taken alone as the predicted
  // one, and the chosen setting's window must show it at its own shift.
  function automatic int sense_outcome(input int window, input int satellite);
    logic [63:0] peak;
    int          lane;
    int          plus;
    int          minus;
    peak  = sense_seen[window][satellite];
    lane  = int'(peak[23:20]);
    plus  = int'(sense_plan(window, SENSE_LANES_TAPS) >> (32 + 8 * satellite)) & 255;
    minus = int'(sense_plan(window, SENSE_LANES_TAPS) >> (48 + 8 * satellite)) & 255;
    if (int'(peak[16:0]) < int'(case_param(P_SENSE_NO_PEAK))) begin
      return SENSE_NONE;
    end else if (lane == plus) begin
      return SENSE_FOUND;
    end else if (lane == minus) begin
      return SENSE_NEGATED;
    end
    return -1;
  endfunction

  function automatic int sense_window_of(input int front_end, input int setting);
    for (int k = 0; k < 16; k++) begin
      if (int'(sense_plan(k, SENSE_FRONT_END)) == front_end && int'(sense_plan(k, SENSE_SETTING)) == setting) begin
        return k;
      end
    end
    return -1;
  endfunction

  task automatic sense_procedure();
    int first;
    int second;
    int chosen;
    int outcome;
    int check;
    for (int front_end = 0; front_end < 4; front_end++) begin
      for (int satellite = 0; satellite < 2; satellite++) begin
        first  = sense_window_of(front_end, 1);
        second = sense_window_of(front_end, 0);
        if (first < 0 || second < 0) begin
          fail($sformatf("front end %0d has no window at setting 1 or 0", front_end));
          continue;
        end
        chosen  = -1;
        outcome = sense_outcome(first, satellite);
        case (outcome)
          SENSE_FOUND:   chosen = 1;
          SENSE_NEGATED: chosen = 3;
          SENSE_NONE: begin
            outcome = sense_outcome(second, satellite);
            case (outcome)
              SENSE_FOUND:   chosen = 0;
              SENSE_NEGATED: chosen = 2;
              default:       chosen = -1;
            endcase
          end
          default: chosen = -1;
        endcase
        if (chosen != front_end) begin
          fail($sformatf("front end %0d, satellite %0d: the procedure chose setting %0d", front_end, satellite,
                         chosen));
          continue;
        end
        check = sense_window_of(front_end, chosen);
        if (sense_outcome(check, satellite) != SENSE_FOUND) begin
          fail($sformatf("front end %0d, satellite %0d: window %0d at the chosen setting %0d has no peak at +d",
                         front_end, satellite, check, chosen));
          continue;
        end
        $display("front end %0d, PRN %0d: setting %0d chosen from windows %0d and %0d, peak at +d in window %0d",
                 front_end, int'(sense_plan(check, SENSE_PRNS) >> (8 * satellite)) & 255, chosen, first, second,
                 check);
        sense_procedures++;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  // Mid-window: the setting survives a fabric reset, seen by a read and a
  // write of the same value in the first cycle after each.
  task automatic sense_fabric(input int window);
    logic [31:0] value;
    logic [31:0] setting;
    logic        error;
    setting = sense_plan(window, SENSE_SETTING)[31:0];
    wait_position(window, longint'(case_param(P_SENSE_FABRIC_POSITION)));
    fabric_reset(2);
    ahb_read(R_FE_SENSE, value, error);
    if (error) begin
      fail("FE_SENSE read in the first cycle after a fabric reset got ERROR");
    end else begin
      check32("FE_SENSE read in the first cycle after a fabric reset", value, setting);
    end
    fabric_reset(2);
    ahb_write(R_FE_SENSE, setting, error);
    if (error) begin
      fail("FE_SENSE write in the first cycle after a fabric reset got ERROR");
    end
    expect_read(R_FE_SENSE, setting, "FE_SENSE after a write in the first cycle after a fabric reset");
  endtask

  // After the windows: a new value written in the first cycle after a
  // fabric reset is made, and the compute reset returns the field to 1.
  task automatic sense_resets();
    logic [31:0] value;
    logic        error;
    fabric_reset(2);
    ahb_write(R_FE_SENSE, 32'h0, error);
    if (error) begin
      fail("FE_SENSE write of 0 in the first cycle after a fabric reset got ERROR");
    end
    expect_read(R_FE_SENSE, 32'h0, "FE_SENSE written in the first cycle after a fabric reset");

    compute_reset(200.0);
    ahb_read(R_FE_SENSE, value, error);
    if (!error && value !== FE_SENSE_RESET) begin
      fail($sformatf("FE_SENSE read in the first cycle after the compute reset gave %08h", value));
    end
    $display("FE_SENSE read in the first cycle after the compute reset: %s", error ? "ERROR" : "OKAY");
    transfer_after_reset("after the compute reset of the sense run");
    expect_read(R_FE_SENSE, FE_SENSE_RESET, "FE_SENSE after the compute reset");
  endtask

  // ------------------------------------------------------------------
  // sense
  // ------------------------------------------------------------------
  // Tracking is off. In millisecond j the bench starts the search of
  // window j - 2 a few samples ahead of the gap before window j, writes
  // window j's setting in that gap while the pass runs, and then checks
  // both satellites of window j - 2. After the last window the setting
  // of each front end is found from the peaks read, and the field is
  // accessed after both resets.
  task automatic run_sense();
    logic [31:0] status;
    int          windows;
    int          searched;
    int          gap_position;
    int          prns;

    budget_us = 20000.0;
    setup_case("sense");
    windows = int'(case_param(P_SENSE_WINDOWS));
    if (windows == 0) begin
      fail("case sense has no windows");
      return;
    end
    power_on_reset();
    read_identity();
    expect_read(R_FE_SENSE, FE_SENSE_RESET, "FE_SENSE after the power-on reset");
    reg_write(R_ACQ_CARRIER_BASE, case_param(P_ACQ_BASE)[31:0]);
    reg_write(R_ACQ_CARRIER_STEP, case_param(P_ACQ_STEP)[31:0]);
    reg_write(R_ACQ_CODE_RATE, case_param(P_ACQ_CODE_RATE)[31:0]);
    reg_write(R_ACQ_COUNT, case_param(P_ACQ_COUNT)[31:0]);
    reg_write(R_FE_SENSE, sense_plan(0, SENSE_SETTING)[31:0]);
    acq_reset_state();
    stream_start();

    for (int ms = 1; ms < windows + 2; ms++) begin
      searched = ms - 2;
      wait_position(ms, 24);
      if (searched >= 0) begin
        prns = int'(sense_plan(searched, SENSE_PRNS));
        sense_search_setup(prns & 255, int'(sense_plan(searched, SENSE_OFFSET)));
      end
      if (ms < windows) begin
        gap_position = int'(sense_plan(ms, SENSE_GAP_START)) - SAMPLES_PER_MS * ms;
        if (searched >= 0) begin
          wait_position(ms, gap_position - 6);
          reg_write(R_ACQ_START, 32'h1);
        end
        sense_write(ms);
        if (searched >= 0) begin
          reg_read(R_STATUS, status);
          if (!status[0]) begin
            fail($sformatf("ms %0d: the pass of window %0d had ended before the FE_SENSE write", ms, searched));
          end
          sense_busy_writes++;
        end
      end else begin
        reg_write(R_ACQ_START, 32'h1);
      end

      if (searched >= 0) begin
        sense_search_end();
        sense_check(searched, 0);
        sense_search_setup(prns >> 8, int'(sense_plan(searched, SENSE_OFFSET)));
        reg_write(R_ACQ_START, 32'h1);
        sense_search_end();
        sense_check(searched, 1);
        if (searched == int'(case_param(P_SENSE_EDGE_WINDOW)) - 1) begin
          if (edge_low < 0) begin
            fail("the write of the edge window was not timed");
          end
          if (ms != int'(case_param(P_SENSE_EDGE_D))) begin
            fail($sformatf("edge pass at d = %0d, the case expects %0d", ms, case_param(P_SENSE_EDGE_D)));
          end
          sense_search_setup(int'(case_param(P_SENSE_EDGE_PRN)), int'(case_param(P_SENSE_EDGE_OFFSET)));
          reg_write(R_ACQ_START, 32'h1);
          sense_search_end();
          sense_edge_check();
        end
      end
      if (ms == int'(case_param(P_SENSE_FABRIC_WINDOW))) begin
        sense_fabric(ms);
      end
      if (ms_position(ms) > SAMPLES_PER_MS - 100) begin
        fail($sformatf("ms %0d: the searches ran to position %0d", ms, ms_position(ms)));
      end
    end

    sense_procedure();
    $display("sense: %0d passes (%0d found at +d, %0d at -d, %0d with no peak), %0d writes, %0d of them during a pass, %0d edge pass",
             sense_passes, sense_classes[SENSE_FOUND], sense_classes[SENSE_NEGATED], sense_classes[SENSE_NONE],
             sense_writes, sense_busy_writes, sense_edges);
    $display("sense: %0d writes cut by the fabric reset (%0d made, %0d not made), setting found for %0d of 8 predicted satellites",
             sense_cuts, sense_cuts_made, sense_cuts_lost, sense_procedures);
    if (sense_passes != 2 * windows || sense_writes != windows - 1 || sense_busy_writes != windows - 2 ||
        sense_edges != 1 || sense_cuts != int'(case_param(P_SENSE_EDGE_WINDOW)) - SENSE_CUT_FIRST ||
        sense_procedures != 8) begin
      fail("sense run did not make every pass, write and check");
    end
    sense_resets();
  endtask
