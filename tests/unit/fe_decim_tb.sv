// ------------------------------------------------------------------
// fe_decim_tb.sv
// Unit testbench of the front-end decimator
// ------------------------------------------------------------------
`timescale 1ns / 1ps

module fe_decim_tb;

  localparam int OUTPUTS_PER_RUN = 3000;
  localparam int WATCHDOG_CYCLES = 2_000_000;
  localparam int MODEL_WORDS     = 8192;
  localparam string MODEL_FILE   = "tests/unit/fe_decim_model.hex";

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [1:0]  fe_sense = 2'b01;
  logic [3:0]  fe_data = '0;
  logic        fe_valid = 1'b0;
  logic [11:0] temp_code = '0;
  logic        dec_valid;
  logic [7:0]  dec_sample;
  logic [11:0] temp_value;

  int mixed_i [$];
  int mixed_q [$];
  int expected_i [$];
  int expected_q [$];

  int errors;
  int outputs;
  int cover_high;
  int cover_low;
  int cover_tie_pos;
  int cover_tie_neg;
  int cover_zero;
  int cover_code [4][4][16];
  int cover_model [4][4][16];
  bit cover_sum [int];
  logic [11:0] temp_last;
  logic        rst_q;

  int taps [14] = '{1, 2, 3, 5, 6, 7, 8, 8, 7, 6, 5, 3, 2, 1};

  fe_decim u_dut (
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

  always #3.571 clk = ~clk;

  // ------------------------------------------------------------------
  // Reference filter
  // ------------------------------------------------------------------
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

  function automatic int scale(input int sum);
    int magnitude;
    int y;
    magnitude = (sum < 0) ? -sum : sum;
    y = (magnitude + 8) / 16;
    if (sum < 0) y = -y;
    if (y > 7) y = 7;
    if (y < -8) y = -8;
    return y;
  endfunction

  // Q_PRE (bit 0) negates Q ahead of the mixer, Q_POST (bit 1) the
  // mixed Q ahead of the filter
  task automatic reference_input(input logic [3:0] data, input logic [1:0] sense);
    int n;
    int i_value;
    int q_value;
    int m_i;
    int m_q;
    int sum_i;
    int sum_q;
    int k;
    n = mixed_i.size();
    i_value = decode(data[3:2]);
    q_value = decode(data[1:0]);
    if (sense[0]) q_value = -q_value;
    case (n % 4)
      0: begin m_i =  i_value; m_q =  q_value; end
      1: begin m_i =  q_value; m_q = -i_value; end
      2: begin m_i = -i_value; m_q = -q_value; end
      default: begin m_i = -q_value; m_q =  i_value; end
    endcase
    if (sense[1]) m_q = -m_q;
    cover_code[sense][n % 4][data]++;
    mixed_i.push_back(m_i);
    mixed_q.push_back(m_q);
    if (n % 8 == 7) begin
      k = n / 8;
      sum_i = 0;
      sum_q = 0;
      for (int t = 0; t < 14; t++) begin
        if (8 * k + 7 - t >= 0) begin
          sum_i += taps[t] * mixed_i[8 * k + 7 - t];
          sum_q += taps[t] * mixed_q[8 * k + 7 - t];
        end
      end
      for (int c = 0; c < 2; c++) begin
        int s;
        s = (c == 0) ? sum_i : sum_q;
        if (scale(s) == 7 && s >= 120) cover_high++;
        if (scale(s) == -8 && s <= -136) cover_low++;
        if (s > 0 && s % 16 == 8) cover_tie_pos++;
        if (s < 0 && (-s) % 16 == 8) cover_tie_neg++;
        if (s == 0) cover_zero++;
        cover_sum[s] = 1'b1;
      end
      expected_i.push_back(scale(sum_i));
      expected_q.push_back(scale(sum_q));
    end
  endtask

  // Front-end code whose mixed value at the filter is (m_i, m_q) at input n
  function automatic logic [3:0] unmix(input int n, input int m_i, input int m_q, input logic [1:0] sense);
    int i_value;
    int q_value;
    if (sense[1]) m_q = -m_q;
    case (n % 4)
      0: begin i_value =  m_i; q_value =  m_q; end
      1: begin q_value =  m_i; i_value = -m_q; end
      2: begin i_value = -m_i; q_value = -m_q; end
      default: begin q_value = -m_i; i_value =  m_q; end
    endcase
    if (sense[0]) q_value = -q_value;
    return {encode(i_value), encode(q_value)};
  endfunction

  // ------------------------------------------------------------------
  // Output check
  // ------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n && rst_q) begin
      if (temp_value !== temp_last) begin
        $display("ERROR temp_value %h, expected %h", temp_value, temp_last);
        errors++;
      end
      if (dec_valid) begin
        int got_i;
        int got_q;
        got_i = int'($signed(dec_sample[7:4]));
        got_q = int'($signed(dec_sample[3:0]));
        if (expected_i.size() == 0) begin
          $display("ERROR unexpected output %0d", outputs);
          errors++;
        end else begin
          int want_i;
          int want_q;
          want_i = expected_i.pop_front();
          want_q = expected_q.pop_front();
          if (got_i != want_i || got_q != want_q) begin
            if (errors < 20) begin
              $display("ERROR output %0d: got (%0d, %0d), expected (%0d, %0d)",
                       outputs, got_i, got_q, want_i, want_q);
            end
            errors++;
          end
        end
        outputs++;
      end
    end
    temp_last <= temp_code;
    rst_q <= rst_n;
  end

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------
  // mode 0: random codes; 1: +3 everywhere; 2: -3 everywhere; 3: +1 and -1;
  // 4: random mixed values of one sign per block of eight; 5: code
  // (a + r) mod 16 at input 8a + r, every code at every filter phase;
  // 6: as 5 with (3a + 5r) mod 16; 7: mixed values of one sign for 64
  // inputs, mostly 3, which reach the sums near +-192. A new setting is
  // applied in the middle of the gap after an input, away from either
  // input's edges.
  task automatic drive_run(input int mode, input int count, input int settings = 1);
    int n;
    int gap;
    logic [1:0] sense;
    for (int index = 0; index < count; index++) begin
      logic [3:0] data;
      n = mixed_i.size();
      sense = fe_sense;
      case (mode)
        1: data = unmix(n, 3, 3, sense);
        2: data = unmix(n, -3, -3, sense);
        3: data = unmix(n, ((n / 8) % 2) ? -1 : 1, ((n / 4) % 2) ? 1 : -1, sense);
        4: begin
          int sign_value;
          sign_value = ((n / 16) % 2) ? -1 : 1;
          data = unmix(n, sign_value * (($urandom % 4 == 0) ? 1 : 3),
                       -sign_value * (($urandom % 3 == 0) ? 1 : 3), sense);
        end
        5: data = 4'((n / 8 + n % 8) % 16);
        6: data = 4'((3 * (n / 8) + 5 * (n % 8)) % 16);
        7: begin
          int sign_value;
          sign_value = ((n / 64) % 2) ? -1 : 1;
          data = unmix(n, sign_value * (($urandom % 16 == 0) ? 1 : 3),
                       -sign_value * (($urandom % 16 == 0) ? 1 : 3), sense);
        end
        default: data = 4'($urandom);
      endcase
      @(negedge clk);
      fe_data = data;
      fe_valid = 1'b1;
      temp_code = 12'($urandom);
      reference_input(data, sense);
      @(negedge clk);
      fe_valid = 1'b0;
      fe_data = 4'($urandom);
      temp_code = 12'($urandom);
      gap = ($urandom % 3 == 0) ? 6 : 6 + ($urandom % 6);
      for (int cycle = 0; cycle < gap; cycle++) begin
        @(negedge clk);
        temp_code = 12'($urandom);
        if (cycle == 2 && settings > 1 && $urandom % 40 == 0) begin
          fe_sense = 2'($urandom);
        end
      end
    end
  endtask

  task automatic reset_reference();
    mixed_i.delete();
    mixed_q.delete();
  endtask

  // ------------------------------------------------------------------
  // Vectors of the reference model
  // ------------------------------------------------------------------
  // Inputs {setting, code} and outputs {I, Q} from model/ in one file.
  // The setting of an input is applied in the gap before it.
  logic [15:0] model_words [MODEL_WORDS];

  task automatic drive_model();
    int inputs;
    int outputs_expected;
    int gap;
    $readmemh(MODEL_FILE, model_words);
    inputs = int'(model_words[0]);
    outputs_expected = int'(model_words[1]);
    if ($isunknown(model_words[0]) || inputs == 0 || outputs_expected != inputs / 8 ||
        2 + inputs + outputs_expected > MODEL_WORDS) begin
      $display("ERROR model vectors: %0d inputs and %0d outputs in %s", inputs, outputs_expected, MODEL_FILE);
      errors++;
      return;
    end
    for (int k = 0; k < outputs_expected; k++) begin
      logic [7:0] sample;
      sample = model_words[2 + inputs + k][7:0];
      if ($isunknown(sample)) begin
        $display("ERROR model vectors: output %0d unknown", k);
        errors++;
      end
      expected_i.push_back(int'($signed(sample[7:4])));
      expected_q.push_back(int'($signed(sample[3:0])));
    end
    for (int n = 0; n < inputs; n++) begin
      @(negedge clk);
      fe_sense = model_words[2 + n][5:4];
      repeat (3) @(negedge clk);
      fe_data = model_words[2 + n][3:0];
      fe_valid = 1'b1;
      cover_model[fe_sense][n % 4][fe_data]++;
      @(negedge clk);
      fe_valid = 1'b0;
      fe_data = 4'($urandom);
      gap = ($urandom % 3 == 0) ? 3 : 3 + ($urandom % 6);
      repeat (gap) @(negedge clk);
    end
  endtask

  initial begin
    errors = 0;
    outputs = 0;
    cover_high = 0;
    cover_low = 0;
    cover_tie_pos = 0;
    cover_tie_neg = 0;
    cover_zero = 0;
    foreach (cover_code[sense, phase, code]) begin
      cover_code[sense][phase][code] = 0;
      cover_model[sense][phase][code] = 0;
    end

    // valid during reset is ignored
    repeat (3) @(negedge clk);
    fe_valid = 1'b1;
    repeat (4) @(negedge clk);
    fe_valid = 1'b0;
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    drive_run(0, 8 * OUTPUTS_PER_RUN);
    drive_run(1, 8 * 20);
    drive_run(4, 8 * 200);
    drive_run(7, 8 * 600);
    drive_run(2, 8 * 20);
    drive_run(3, 8 * 40);
    drive_run(0, 8 * 300 + 5);
    repeat (20) @(negedge clk);

    // every code at every phase in each setting, then random settings
    for (int sense = 0; sense < 4; sense++) begin
      fe_sense = 2'(sense);
      drive_run(5, 8 * 16);
      drive_run(6, 8 * 16);
      drive_run(1, 8 * 10);
      drive_run(2, 8 * 10);
      drive_run(0, 8 * 200 + 3);
    end
    drive_run(0, 8 * 1000, 4);
    drive_run(4, 8 * 200, 4);
    fe_sense = 2'b01;
    repeat (20) @(negedge clk);

    // a second reset restarts the sample count and clears the history
    fe_sense = 2'b10;
    rst_n = 1'b0;
    expected_i.delete();
    expected_q.delete();
    reset_reference();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    drive_run(0, 8 * 500);
    repeat (20) @(negedge clk);

    // the model's vectors from a third reset
    rst_n = 1'b0;
    if (expected_i.size() != 0) begin
      $display("ERROR %0d outputs missing before the model's vectors", expected_i.size());
      errors++;
    end
    expected_i.delete();
    expected_q.delete();
    reset_reference();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    drive_model();
    repeat (20) @(negedge clk);

    if (expected_i.size() != 0) begin
      $display("ERROR %0d outputs missing", expected_i.size());
      errors++;
    end
    foreach (cover_code[sense, phase, code]) begin
      if (cover_code[sense][phase][code] < 2) begin
        $display("ERROR coverage: setting %0d, phase %0d, code %h taken %0d times", sense, phase, code,
                 cover_code[sense][phase][code]);
        errors++;
      end
    end
    foreach (cover_model[sense, phase, code]) begin
      if (cover_model[sense][phase][code] == 0) begin
        $display("ERROR model vectors: setting %0d, phase %0d, code %h never taken", sense, phase, code);
        errors++;
      end
    end
    // every even sum from -192 to +192 is rounded at least once
    if (cover_sum.num() != 193) begin
      $display("ERROR coverage: %0d of the 193 filter sums taken", cover_sum.num());
      errors++;
    end
    if (cover_high == 0 || cover_low == 0 || cover_tie_pos == 0 || cover_tie_neg == 0 || cover_zero == 0) begin
      $display("ERROR coverage: saturate high %0d, low %0d, ties %0d/%0d, zero %0d",
               cover_high, cover_low, cover_tie_pos, cover_tie_neg, cover_zero);
      errors++;
    end
    $display("outputs %0d, saturate high %0d low %0d, ties +%0d -%0d, zero %0d, %0d sums",
             outputs, cover_high, cover_low, cover_tie_pos, cover_tie_neg, cover_zero, cover_sum.num());
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
