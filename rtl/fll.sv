// ------------------------------------------------------------------
// fll.sv
// Frequency-lock loop and fit normal-equation sums
// ------------------------------------------------------------------
module fll #(
  parameter int NUM_LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         trk_done,
  input  logic         trk_parity,
  input  logic [1:0]   trk_pass,
  input  logic         trk_last,

  input  logic         smp_tick,
  input  logic         smp_epoch,
  input  logic [31:0]  smp_epoch_count,
  input  logic [11:0]  temp_value,
  input  logic [19:0]  trim_word,
  input  logic [31:0]  tau,
  input  logic [7:0]   ch_running,

  input  logic [7:0]   cfg_ch_fll,
  input  logic [7:0]   cfg_ch_locked,
  input  logic [4:0]   cfg_fll_shift,
  input  logic [30:0]  cfg_fll_limit,
  input  logic [15:0]  cfg_trim_gain,
  input  logic [255:0] cfg_pred_rate,
  input  logic         cfg_fit,
  input  logic         fit_clear,
  input  logic         cfg_fit_hold,
  input  logic [3:0]   cfg_fit_block_shift,

  output logic         fll_req,
  output logic         fll_write,
  output logic         fll_ram,
  output logic [7:0]   fll_addr,
  output logic [63:0]  fll_wdata,
  input  logic         fll_gnt,
  input  logic         fll_rvalid,
  input  logic [63:0]  fll_rdata,

  output logic         es_fll_slot,
  output logic [2:0]   es_fll_ch,
  input  logic [31:0]  es_fll_rate,
  input  logic         es_fll_enable,

  output logic         fll_rate_valid,
  output logic [2:0]   fll_rate_ch,
  output logic [31:0]  fll_rate_value,

  output logic         irq_track_done,
  output logic         irq_fit_copy,
  output logic         irq_fit_overflow,
  output logic [15:0]  fit_block,
  output logic [15:0]  fit_copy_block,
  output logic [15:0]  fit_missed,
  output logic         fit_hold_effective,
  output logic         fit_clearing,
  output logic         fit_clear_apply
);

  localparam int CHANNELS = 8;
  localparam int HALF     = NUM_LANES / 2;

  localparam logic [7:0] LIVE_BASE = 8'd80;
  localparam logic [7:0] COPY_BASE = 8'd96;
  localparam logic [3:0] LAST_SUM  = 4'd8;

  // Fit sum order in corr_ram1
  localparam logic [3:0] SUM_COUNT     = 4'd0;
  localparam logic [3:0] SUM_TIME      = 4'd1;
  localparam logic [3:0] SUM_TEMP      = 4'd2;
  localparam logic [3:0] SUM_TIME2     = 4'd3;
  localparam logic [3:0] SUM_TIME_TEMP = 4'd4;
  localparam logic [3:0] SUM_TEMP2     = 4'd5;
  localparam logic [3:0] SUM_Y         = 4'd6;
  localparam logic [3:0] SUM_TIME_Y    = 4'd7;
  localparam logic [3:0] SUM_TEMP_Y    = 4'd8;

  typedef enum logic [4:0] {
    S_IDLE,
    S_CLEAR_WRITE,
    S_TRACK_CHANNEL,
    S_TRACK_STORE_WAIT,
    S_TRACK_STORE_DATA,
    S_TRACK_ERROR,
    S_TRACK_CHECK,
    S_TRACK_READ_NOW,
    S_TRACK_WAIT_NOW,
    S_TRACK_READ_PREV,
    S_TRACK_WAIT_PREV,
    S_TRACK_PRODUCTS,
    S_TRACK_SHIFT,
    S_TRACK_CLAMP,
    S_TRACK_COMMIT,
    S_TRACK_NEXT,
    S_BLOCK_SCALE_TRIM,
    S_BLOCK_TRIM,
    S_BLOCK_CHANNEL,
    S_BLOCK_SCALE,
    S_BLOCK_Y,
    S_BLOCK_READ,
    S_BLOCK_WAIT,
    S_BLOCK_ADD,
    S_BLOCK_SATURATE,
    S_BLOCK_WRITE,
    S_BLOCK_COPY,
    S_BLOCK_COPY_READ,
    S_BLOCK_COPY_WAIT,
    S_BLOCK_COPY_WRITE,
    S_BLOCK_DONE
  } state_t;

  typedef enum logic [3:0] {
    MUL_I0_I1,
    MUL_Q0_Q1,
    MUL_I0_Q1,
    MUL_Q0_I1,
    MUL_TRIM,
    MUL_TIME_TIME,
    MUL_TIME_TEMP,
    MUL_TEMP_TEMP,
    MUL_Y_TIME,
    MUL_Y_TEMP
  } mult_sel_t;

  state_t state;

  logic epoch_step;

  assign epoch_step = smp_tick && smp_epoch;

  // ------------------------------------------------------------------
  // Clear of the fit
  // ------------------------------------------------------------------
  // The first epoch step after reset acts as a clear, so the live sums
  // start from zero and tau and the block count from that step.
  logic clear_pending;
  logic start_pending;
  logic clear_job;
  logic clear_copy;

  assign fit_clear_apply = epoch_step && (clear_pending || start_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
      start_pending <= 1'b1;
      clear_job     <= 1'b0;
      clear_copy    <= 1'b0;
      fit_clearing  <= 1'b0;
    end else begin
      clear_pending <= fit_clear || (clear_pending && !epoch_step);
      if (epoch_step) begin
        start_pending <= 1'b0;
      end
      if (fit_clear_apply) begin
        clear_job <= 1'b1;
      end else if (state == S_CLEAR_WRITE) begin
        clear_job <= 1'b0;
      end
      // The clear after reset also zeroes the copy, which then holds block
      // count 0. A firmware clear leaves the copy as it is.
      if (epoch_step && start_pending) begin
        clear_copy <= 1'b1;
      end else if ((state == S_CLEAR_WRITE) && fll_gnt && (sum_index == LAST_SUM)) begin
        clear_copy <= 1'b0;
      end
      fit_clearing <= fit_clear || clear_pending || clear_job || (state == S_CLEAR_WRITE);
    end
  end

  // ------------------------------------------------------------------
  // Block timing
  // ------------------------------------------------------------------
  // tau is ms e - e0 of the current millisecond and is updated at the end
  // of the epoch step cycle, so the step cycle still sees its old value.
  // Blocks are 2^n ms, n taken from FIT_BLOCK_SHIFT by a firmware clear.
  // The clear after reset keeps the reset value 10.
  logic [3:0]  block_shift;
  logic [3:0]  step_shift;
  logic [9:0]  block_mask;
  logic [9:0]  step_mask;
  logic        tau_max;
  logic        tau_past_block;
  logic [9:0]  position_next;
  logic        block_first_step;
  logic        block_last_step;
  logic        block_end_step;
  logic        block_end_early;
  logic        block_end_start;
  logic        block_closed;
  logic        block_count_over;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_shift <= 4'd10;
    end else if (epoch_step && clear_pending) begin
      block_shift <= cfg_fit_block_shift;
    end
  end

  // A clear's step already belongs to the new block length.
  assign step_shift     = (epoch_step && clear_pending) ? cfg_fit_block_shift : block_shift;
  assign block_mask     = ~(10'h3ff << block_shift);
  assign step_mask      = ~(10'h3ff << step_shift);
  assign tau_max        = (tau == '1);
  assign tau_past_block = (tau[31:10] != '0) || ((tau[9:0] & ~block_mask) != '0);

  always_comb begin
    if (fit_clear_apply) begin
      position_next = '0;
    end else if (tau_max) begin
      position_next = tau[9:0];
    end else begin
      position_next = tau[9:0] + 10'd1;
    end
  end

  assign block_first_step = epoch_step && ((position_next & step_mask) == '0);
  assign block_last_step  = epoch_step && ((position_next & step_mask) == step_mask);

  // The block whose last ms was e ends once the last tracking pass of ms e
  // has been processed. Where that pass is not processed before the step of
  // ms e + 2 (ms e not tracked, or the pass stale), the block ends at that
  // step instead. A clear taking effect at that step comes after the block
  // end, which keeps the old block length, block count and sums.
  assign block_end_step  = epoch_step && ((tau[9:0] & block_mask) == '0) && tau_past_block && !block_closed;
  assign block_end_start = block_end_step || block_end_early;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_closed <= 1'b0;
    end else if (epoch_step) begin
      block_closed <= 1'b0;
    end else if (block_end_early) begin
      block_closed <= 1'b1;
    end
  end

  // block count t of the current ms, stopping at 65,535
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_block        <= '0;
      block_count_over <= 1'b0;
    end else if (fit_clear_apply) begin
      fit_block        <= '0;
      block_count_over <= 1'b0;
    end else if (block_first_step) begin
      if (fit_block == '1) begin
        block_count_over <= 1'b1;
      end else begin
        fit_block <= fit_block + 16'd1;
      end
    end
  end

  // Trim word and temperature of the block. Each passes a register at the
  // block boundary and another at the block end, because with blocks of
  // one or two ms the next block overwrites the first stage by then.
  logic signed [29:0] trim_acc;
  logic signed [29:0] block_trim_sum;
  logic signed [29:0] job_trim_sum;
  logic [11:0]        last_temp_code;
  logic [11:0]        block_temp_code;
  logic [11:0]        job_temp_code;
  logic               block_clk;
  logic               job_clk;
  logic               trim_scale;
  logic [3:0]         job_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trim_acc <= '0;
    end else if (block_first_step) begin
      trim_acc <= 30'($signed(trim_word));
    end else if (epoch_step) begin
      trim_acc <= trim_acc + 30'($signed(trim_word));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_temp_code <= '0;
    end else if (block_last_step) begin
      last_temp_code <= temp_value;
    end
  end

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_first_step),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_trim_sum  <= '0;
      block_temp_code <= '0;
    end else begin
      block_trim_sum  <= trim_acc;
      block_temp_code <= last_temp_code;
    end
  end

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (block_end_start || trim_scale),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  // trim sum >>> n, one bit a cycle at the start of the block-end job
  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_trim_sum  <= '0;
      job_temp_code <= '0;
      job_shift     <= 4'd10;
    end else if (block_end_start) begin
      job_trim_sum  <= block_trim_sum;
      job_temp_code <= block_temp_code;
      job_shift     <= block_shift;
    end else begin
      job_trim_sum  <= job_trim_sum >>> 1;
    end
  end

  // Block-end request with the block index t
  logic        block_end_req;
  logic [15:0] job_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_end_req <= 1'b0;
      job_block     <= '0;
    end else if (block_end_start) begin
      block_end_req <= 1'b1;
      if (block_count_over) begin
        job_block <= 16'hffff;
      end else begin
        job_block <= fit_block - 16'd1;
      end
    end else if (state == S_BLOCK_SCALE_TRIM) begin
      block_end_req <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Tracking pass requests
  // ------------------------------------------------------------------
  // The replay of ms e ends after the epoch step of e + 1. The pass is
  // fresh if the last step seen was e + 1 (its parity differs from e);
  // any later step overwrites the epoch store slot of e, so the pass or
  // its remaining channels are dropped (stale).
  logic       epoch_parity;
  logic       pending_valid;
  logic       pending_parity;
  logic [1:0] pending_pass;
  logic       pending_last;
  logic       pending_stale;
  logic       pending_in_fit;
  logic       pending_block_first;
  logic       pending_block_last;

  logic       job_parity;
  logic [1:0] job_pass;
  logic       job_last;
  logic       job_stale;
  logic       job_in_fit;
  logic       job_block_first;
  logic       job_block_last;
  logic       job_take;

  logic [9:0] tau_less_one;

  assign job_take     = (state == S_IDLE) && !clear_job && !block_end_req && pending_valid;
  assign tau_less_one = tau[9:0] - 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_parity <= 1'b0;
    end else if (epoch_step) begin
      epoch_parity <= smp_epoch_count[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid     <= 1'b0;
      pending_parity    <= 1'b0;
      pending_pass      <= '0;
      pending_last      <= 1'b0;
      pending_stale     <= 1'b0;
      pending_in_fit <= 1'b0;
      pending_block_first <= 1'b0;
      pending_block_last  <= 1'b0;
    end else if (trk_done) begin
      pending_valid     <= 1'b1;
      pending_parity    <= trk_parity;
      pending_pass      <= trk_pass;
      pending_last      <= trk_last;
      pending_stale     <= epoch_step || (epoch_parity == trk_parity);
      // ms e is tau - 1 ms after e0
      pending_in_fit      <= (tau != '0);
      pending_block_first <= ((tau_less_one & block_mask) == '0);
      pending_block_last  <= ((tau_less_one & block_mask) == block_mask);
    end else begin
      if (job_take) begin
        pending_valid <= 1'b0;
      end
      if (epoch_step) begin
        pending_stale <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_parity    <= 1'b0;
      job_pass      <= '0;
      job_last      <= 1'b0;
      job_stale     <= 1'b0;
      job_in_fit <= 1'b0;
      job_block_first <= 1'b0;
      job_block_last  <= 1'b0;
    end else if (job_take) begin
      job_parity    <= pending_parity;
      job_pass      <= pending_pass;
      job_last      <= pending_last;
      job_stale     <= pending_stale || epoch_step;
      job_in_fit <= pending_in_fit;
      job_block_first <= pending_block_first;
      job_block_last  <= pending_block_last;
    end else if (epoch_step) begin
      job_stale <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Channel counters
  // ------------------------------------------------------------------
  logic [3:0] channel;
  logic [2:0] ch;
  logic [3:0] pass_first;
  logic [3:0] pass_end;
  logic [4:0] pass_end_full;
  logic [3:0] lane_of_channel;
  logic       channel_ram;
  logic [3:0] sum_index;
  logic [3:0] scale_count;
  logic       scale_done;

  assign ch              = channel[2:0];
  assign pass_first      = 4'(job_pass) * 4'(NUM_LANES);
  assign pass_end_full   = 5'(pass_first) + 5'(NUM_LANES);
  assign pass_end        = (pass_end_full > 5'(CHANNELS)) ? 4'(CHANNELS) : pass_end_full[3:0];
  assign lane_of_channel = channel - pass_first;
  assign channel_ram     = (lane_of_channel >= 4'(HALF));
  assign scale_done      = (scale_count == job_shift);
  assign trim_scale      = (state == S_BLOCK_SCALE_TRIM) && !scale_done;

  // end of the last pass of a block's last ms
  assign block_end_early = (state == S_TRACK_CHANNEL) && (channel >= pass_end) && job_last && job_in_fit &&
                           job_block_last && !job_stale && !epoch_step;

  // ------------------------------------------------------------------
  // Per-channel state
  // ------------------------------------------------------------------
  // seen_now:  processed and enabled in the ms replayed since the last step
  // seen_prev: the same for the ms before, i.e. enabled in ms e - 1
  // A channel's update is committed at its end, and only if no epoch step
  // came since the pass was reported, so it is applied whole or not at all.
  logic [7:0] seen_now;
  logic [7:0] seen_prev;
  logic [7:0] block_good;
  logic [7:0] block_final;
  logic       enable_e;
  logic       pair_ok;
  logic       fit_good;
  logic       stage_wanted;
  logic       channel_ok;
  logic       commit;
  logic       good_next;
  logic [7:0] channel_onehot;

  assign channel_onehot = 8'b1 << ch;
  assign channel_ok     = !job_stale && !epoch_step;
  assign commit         = (state == S_TRACK_COMMIT) && channel_ok;

  // Inside a block every ms must have been processed, so a later ms also
  // needs seen_prev. The first ms of a block needs only the enable of the
  // ms before, which may not have been tracked.
  assign good_next = job_block_first ? fit_good : (block_good[ch] && seen_prev[ch] && fit_good);

  // Enables of the last two ms. ch_running changes after the commit scan
  // of an epoch step, so in the step cycle it still holds the enables of
  // the ms before: while ms e is processed, enabled_before is ms e - 1.
  logic [7:0] enabled_last;
  logic [7:0] enabled_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled_last   <= '0;
      enabled_before <= '0;
    end else if (epoch_step) begin
      enabled_last   <= ch_running;
      enabled_before <= enabled_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_now    <= '0;
      seen_prev   <= '0;
      block_good  <= '0;
      block_final <= '0;
    end else begin
      if (epoch_step) begin
        seen_prev <= seen_now;
        seen_now  <= '0;
      end else if (commit && enable_e) begin
        seen_now <= seen_now | channel_onehot;
      end

      if (commit && job_in_fit) begin
        block_good[ch] <= good_next;
      end

      if (state == S_BLOCK_DONE) begin
        block_final <= '0;
      end else if (commit && job_in_fit && job_block_last) begin
        block_final[ch] <= good_next;
      end
    end
  end

  // Error accumulators, one clock gate per channel
  logic signed [31:0] omega;
  logic signed [31:0] err;
  logic signed [41:0] acc_selected;
  logic signed [41:0] acc_next;
  logic signed [41:0] acc_held;
  logic signed [41:0] acc [CHANNELS];
  logic [31:0]        pred_selected;

  assign pred_selected = cfg_pred_rate[32*ch +: 32];
  assign acc_selected  = acc[ch];
  assign acc_next      = (job_block_first ? 42'sd0 : acc_held) + 42'(err);

  // selected accumulator, registered ahead of its use.
  // For a point it is then shifted right by n, one bit a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_held <= '0;
    end else if ((state == S_TRACK_ERROR) || (state == S_BLOCK_CHANNEL)) begin
      acc_held <= acc_selected;
    end else if ((state == S_BLOCK_SCALE) && !scale_done) begin
      acc_held <= acc_held >>> 1;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_acc
    logic               acc_load;
    logic               acc_clk;
    logic signed [41:0] value;

    assign acc_load = commit && job_in_fit && (ch == 3'(c));

    clock_gate u_acc_gate (
      .clk         (clk),
      .enable      (acc_load),
      .test_enable (scan_en),
      .gated_clk   (acc_clk)
    );

    always_ff @(posedge acc_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= acc_next;
      end
    end

    assign acc[c] = value;
  end

  // ------------------------------------------------------------------
  // Multiplier
  // ------------------------------------------------------------------
  mult_sel_t          mult_sel;
  logic               mult_start;
  logic               mult_done;
  logic signed [31:0] mult_a;
  logic signed [16:0] mult_b;
  logic signed [48:0] mult_product;

  logic signed [15:0] i_now;
  logic signed [15:0] q_now;
  logic signed [15:0] i_prev;
  logic signed [15:0] q_prev;
  logic signed [11:0] temperature;
  logic signed [31:0] y;

  // The prompt words of a tracking update wait in fll_wdata, which no
  // write uses meanwhile: ms e on bits 31:0, ms e - 1 on bits 63:32.
  assign i_now  = fll_wdata[15:0];
  assign q_now  = fll_wdata[31:16];
  assign i_prev = fll_wdata[47:32];
  assign q_prev = fll_wdata[63:48];

  // temp_code - 2048
  assign temperature = {~job_temp_code[11], job_temp_code[10:0]};

  always_comb begin
    case (mult_sel)
      MUL_I0_I1: begin
        mult_a = 32'(i_prev);
        mult_b = 17'(i_now);
      end
      MUL_Q0_Q1: begin
        mult_a = 32'(q_prev);
        mult_b = 17'(q_now);
      end
      MUL_I0_Q1: begin
        mult_a = 32'(i_prev);
        mult_b = 17'(q_now);
      end
      MUL_Q0_I1: begin
        mult_a = 32'(q_prev);
        mult_b = 17'(i_now);
      end
      MUL_TRIM: begin
        mult_a = 32'($signed(job_trim_sum[19:0]));
        mult_b = 17'($signed(cfg_trim_gain));
      end
      MUL_TIME_TIME: begin
        mult_a = $signed({16'd0, job_block});
        mult_b = $signed({1'b0, job_block});
      end
      MUL_TIME_TEMP: begin
        mult_a = $signed({16'd0, job_block});
        mult_b = 17'(temperature);
      end
      MUL_TEMP_TEMP: begin
        mult_a = 32'(temperature);
        mult_b = 17'(temperature);
      end
      MUL_Y_TIME: begin
        mult_a = y;
        mult_b = $signed({1'b0, job_block});
      end
      default: begin
        mult_a = y;
        mult_b = 17'(temperature);
      end
    endcase
  end

  seq_mult #(
    .A_WIDTH (32),
    .B_WIDTH (17)
  ) u_mult (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (mult_start),
    .a       (mult_a),
    .b       (mult_b),
    .done    (mult_done),
    .product (mult_product)
  );

  // ------------------------------------------------------------------
  // Discriminator and loop filter
  // ------------------------------------------------------------------
  // One adder forms dot = I0*I1 + Q0*Q1, then d = +-(I0*Q1 - Q0*I1) with
  // the sign of dot applied as the products are taken.
  logic signed [32:0] loop_value;
  logic signed [32:0] loop_lhs;
  logic signed [32:0] loop_product;
  logic signed [32:0] loop_sum;
  logic signed [32:0] loop_shifted;
  logic signed [32:0] limit;
  logic               loop_subtract;
  logic               dot_negative;
  logic               dot_sign;
  logic [1:0]         product_index;
  logic               clamp_high;
  logic               clamp_low;
  logic [31:0]        stage_operand;
  logic [31:0]        stage_rate;

  assign dot_sign      = (product_index == 2'd2) ? loop_value[32] : dot_negative;
  assign loop_lhs      = product_index[0] ? loop_value : 33'sd0;
  assign loop_product  = 33'($signed(mult_product[31:0]));
  assign loop_subtract = (product_index == 2'd2) ? dot_sign : ((product_index == 2'd3) && !dot_sign);
  assign loop_sum      = loop_subtract ? loop_lhs - loop_product : loop_lhs + loop_product;

  assign limit        = $signed({2'b00, cfg_fll_limit});
  assign loop_shifted = loop_value >>> cfg_fll_shift;

  // clamp to [-limit, +limit] applied as omega - limit or omega + limit
  assign stage_operand = clamp_high || clamp_low ? {1'b0, cfg_fll_limit} : loop_value[31:0];
  assign stage_rate    = clamp_low ? omega - stage_operand : omega + stage_operand;

  // Carrier rate of each channel's last processed ms. The update of ms e
  // starts from the mean of omega_e and omega_(e-1), so omega_e replaces
  // the held rate as the mean is formed. omega_(e-1) waits one cycle in
  // loop_value, which the products overwrite later.
  logic signed [31:0] omega_prev [CHANNELS];
  logic signed [32:0] omega_pair;
  logic signed [31:0] omega_mean;
  logic               omega_store;

  assign omega_store = (state == S_TRACK_CHECK);
  assign omega_pair  = loop_value + 33'(omega);
  assign omega_mean  = omega_pair[32:1];

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_omega
    logic               omega_clk;
    logic signed [31:0] value;

    clock_gate u_omega_gate (
      .clk         (clk),
      .enable      (omega_store && (ch == 3'(c))),
      .test_enable (scan_en),
      .gated_clk   (omega_clk)
    );

    always_ff @(posedge omega_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= omega;
      end
    end

    assign omega_prev[c] = value;
  end

  // ------------------------------------------------------------------
  // Fit point terms
  // ------------------------------------------------------------------
  logic signed [27:0] trim_term;
  logic signed [32:0] y_wide;
  logic signed [31:0] y_next;
  logic signed [48:0] term;
  logic signed [56:0] sum_wide;
  logic signed [55:0] sum_sat;
  logic               sum_overflow;
  logic               data_ok;
  logic               term_ok;

  assign y_wide = 33'($signed(acc_held[31:0])) + 33'(trim_term);

  always_comb begin
    if (y_wide[32] != y_wide[31]) begin
      y_next = y_wide[32] ? 32'sh80000000 : 32'sh7fffffff;
    end else begin
      y_next = y_wide[31:0];
    end
  end

  always_comb begin
    case (sum_index)
      SUM_COUNT: begin
        term = 49'sd1;
      end
      SUM_TIME: begin
        term = $signed({33'd0, job_block});
      end
      SUM_TEMP: begin
        term = 49'(temperature);
      end
      SUM_Y: begin
        term = 49'(y);
      end
      default: begin
        term = mult_product;
      end
    endcase
  end

  // The 57-bit sum is held in fll_wdata and saturated the next cycle.
  assign sum_wide     = 57'($signed(fll_wdata[55:0])) + 57'(term);
  assign sum_overflow = (fll_wdata[56] != fll_wdata[55]);

  always_comb begin
    if (!sum_overflow) begin
      sum_sat = fll_wdata[55:0];
    end else if (fll_wdata[56]) begin
      sum_sat = {1'b1, 55'd0};
    end else begin
      sum_sat = {1'b0, {55{1'b1}}};
    end
  end

  // Multiplier select for the next sum of a point
  logic      next_needs_mult;
  mult_sel_t next_mult_sel;

  always_comb begin
    next_needs_mult = 1'b1;
    next_mult_sel   = MUL_Y_TEMP;
    case (sum_index + 4'd1)
      SUM_TIME2: begin
        next_mult_sel = MUL_TIME_TIME;
      end
      SUM_TIME_TEMP: begin
        next_mult_sel = MUL_TIME_TEMP;
      end
      SUM_TEMP2: begin
        next_mult_sel = MUL_TEMP_TEMP;
      end
      SUM_TIME_Y: begin
        next_mult_sel = MUL_Y_TIME;
      end
      SUM_TEMP_Y: begin
        next_mult_sel = MUL_Y_TEMP;
      end
      default: begin
        next_needs_mult = 1'b0;
      end
    endcase
  end

  // ------------------------------------------------------------------
  // Hold of the copy
  // ------------------------------------------------------------------
  logic copying;
  logic copy_start;

  assign copy_start = (state == S_BLOCK_COPY) && !fit_hold_effective;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_hold_effective <= 1'b0;
    end else if (!copying && !copy_start) begin
      fit_hold_effective <= cfg_fit_hold;
    end
  end

  // ------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------
  logic        wdata_clk;
  logic        wdata_load;
  logic [63:0] wdata_next;
  logic        operand_clk;
  logic        operand_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= S_IDLE;
      channel          <= '0;
      sum_index        <= '0;
      scale_count      <= '0;
      fll_req          <= 1'b0;
      fll_write        <= 1'b0;
      fll_ram          <= 1'b0;
      fll_addr         <= '0;
      es_fll_slot      <= 1'b0;
      es_fll_ch        <= '0;
      enable_e         <= 1'b0;
      pair_ok          <= 1'b0;
      stage_wanted     <= 1'b0;
      fit_good         <= 1'b0;
      omega            <= '0;
      err              <= '0;
      mult_sel         <= MUL_I0_I1;
      mult_start       <= 1'b0;
      product_index    <= '0;
      dot_negative     <= 1'b0;
      loop_value       <= '0;
      clamp_high       <= 1'b0;
      clamp_low        <= 1'b0;
      data_ok          <= 1'b0;
      term_ok          <= 1'b0;
      copying          <= 1'b0;
      fll_rate_valid   <= 1'b0;
      fll_rate_ch      <= '0;
      fll_rate_value   <= '0;
      irq_track_done   <= 1'b0;
      irq_fit_copy     <= 1'b0;
      irq_fit_overflow <= 1'b0;
      fit_copy_block   <= '0;
      fit_missed       <= '0;
    end else begin
      mult_start       <= 1'b0;
      fll_rate_valid   <= 1'b0;
      irq_track_done   <= 1'b0;
      irq_fit_copy     <= 1'b0;
      irq_fit_overflow <= 1'b0;

      case (state)
        // A block that ended before a clear is finished first, so its
        // points and copy use the sums as they stood before the clear.
        S_IDLE: begin
          if (block_end_req) begin
            scale_count <= '0;
            state       <= S_BLOCK_SCALE_TRIM;
          end else if (clear_job) begin
            sum_index <= '0;
            fll_req   <= 1'b1;
            fll_write <= 1'b1;
            fll_ram   <= 1'b1;
            fll_addr  <= LIVE_BASE;
            state     <= S_CLEAR_WRITE;
          end else if (pending_valid) begin
            channel <= 4'(pending_pass) * 4'(NUM_LANES);
            state   <= S_TRACK_CHANNEL;
          end
        end

        // clear: zero the nine live sums, after reset the copy too
        S_CLEAR_WRITE: begin
          if (fll_gnt) begin
            if ((sum_index == LAST_SUM) && clear_copy) begin
              sum_index <= '0;
              fll_addr  <= COPY_BASE;
            end else if (sum_index == LAST_SUM) begin
              fll_req <= 1'b0;
              state   <= S_IDLE;
            end else begin
              sum_index <= sum_index + 4'd1;
              fll_addr  <= fll_addr + 8'd1;
            end
          end
        end

        // tracking: one channel of the pass at a time
        S_TRACK_CHANNEL: begin
          if (channel >= pass_end) begin
            irq_track_done <= job_last;
            state          <= S_IDLE;
          end else begin
            es_fll_slot <= job_parity;
            es_fll_ch   <= ch;
            state       <= S_TRACK_STORE_WAIT;
          end
        end

        S_TRACK_STORE_WAIT: begin
          state <= S_TRACK_STORE_DATA;
        end

        S_TRACK_STORE_DATA: begin
          omega    <= es_fll_rate;
          enable_e <= es_fll_enable;
          pair_ok  <= es_fll_enable && seen_prev[ch];
          state    <= S_TRACK_ERROR;
        end

        S_TRACK_ERROR: begin
          loop_value <= 33'(omega_prev[ch]);
          err        <= omega - pred_selected;
          fit_good   <= enable_e && enabled_before[ch] && cfg_ch_locked[ch];
          state      <= S_TRACK_CHECK;
        end

        S_TRACK_CHECK: begin
          omega        <= omega_mean;
          stage_wanted <= pair_ok && cfg_ch_fll[ch];
          if (channel_ok && pair_ok && cfg_ch_fll[ch]) begin
            fll_req   <= 1'b1;
            fll_write <= 1'b0;
            fll_ram   <= channel_ram;
            fll_addr  <= {2'b00, job_parity, ch, 2'd2};
            state     <= S_TRACK_READ_NOW;
          end else begin
            state <= S_TRACK_COMMIT;
          end
        end

        S_TRACK_READ_NOW: begin
          if (fll_gnt) begin
            fll_req <= 1'b0;
            state   <= S_TRACK_WAIT_NOW;
          end
        end

        S_TRACK_WAIT_NOW: begin
          if (fll_rvalid) begin
            fll_req  <= 1'b1;
            fll_addr <= {2'b00, !job_parity, ch, 2'd2};
            state    <= S_TRACK_READ_PREV;
          end
        end

        S_TRACK_READ_PREV: begin
          if (fll_gnt) begin
            fll_req <= 1'b0;
            state   <= S_TRACK_WAIT_PREV;
          end
        end

        S_TRACK_WAIT_PREV: begin
          if (fll_rvalid) begin
            product_index <= '0;
            mult_sel      <= MUL_I0_I1;
            mult_start    <= 1'b1;
            state         <= S_TRACK_PRODUCTS;
          end
        end

        S_TRACK_PRODUCTS: begin
          if (mult_done) begin
            product_index <= product_index + 2'd1;
            loop_value    <= loop_sum;
            if (product_index == 2'd2) begin
              dot_negative <= dot_sign;
            end
            mult_start <= (product_index != 2'd3);
            case (product_index)
              2'd0: begin
                mult_sel <= MUL_Q0_Q1;
              end
              2'd1: begin
                mult_sel <= MUL_I0_Q1;
              end
              default: begin
                mult_sel <= MUL_Q0_I1;
              end
            endcase
            if (product_index == 2'd3) begin
              state <= S_TRACK_SHIFT;
            end
          end
        end

        S_TRACK_SHIFT: begin
          loop_value <= loop_shifted;
          state      <= S_TRACK_CLAMP;
        end

        S_TRACK_CLAMP: begin
          clamp_high <= loop_value > limit;
          clamp_low  <= (loop_value + limit) < 33'sd0;
          state      <= S_TRACK_COMMIT;
        end

        S_TRACK_COMMIT: begin
          if (commit && stage_wanted) begin
            fll_rate_valid <= 1'b1;
            fll_rate_ch    <= ch;
            fll_rate_value <= stage_rate;
          end
          state <= S_TRACK_NEXT;
        end

        S_TRACK_NEXT: begin
          channel <= channel + 4'd1;
          state   <= S_TRACK_CHANNEL;
        end

        // block end: trim term, points, then the copy
        S_BLOCK_SCALE_TRIM: begin
          if (scale_done) begin
            mult_sel   <= MUL_TRIM;
            mult_start <= 1'b1;
            state      <= S_BLOCK_TRIM;
          end else begin
            scale_count <= scale_count + 4'd1;
          end
        end

        S_BLOCK_TRIM: begin
          if (mult_done) begin
            channel <= '0;
            state   <= S_BLOCK_CHANNEL;
          end
        end

        S_BLOCK_CHANNEL: begin
          if (channel == 4'(CHANNELS)) begin
            state <= S_BLOCK_COPY;
          end else if (block_final[ch] && cfg_fit) begin
            scale_count <= '0;
            state       <= S_BLOCK_SCALE;
          end else begin
            channel <= channel + 4'd1;
          end
        end

        S_BLOCK_SCALE: begin
          if (scale_done) begin
            state <= S_BLOCK_Y;
          end else begin
            scale_count <= scale_count + 4'd1;
          end
        end

        S_BLOCK_Y: begin
          sum_index <= '0;
          fll_req   <= 1'b1;
          fll_write <= 1'b0;
          fll_ram   <= 1'b1;
          fll_addr  <= LIVE_BASE;
          data_ok   <= 1'b0;
          term_ok   <= 1'b1;
          state     <= S_BLOCK_READ;
        end

        S_BLOCK_READ: begin
          if (mult_done) begin
            term_ok <= 1'b1;
          end
          if (fll_gnt) begin
            fll_req <= 1'b0;
            state   <= S_BLOCK_WAIT;
          end
        end

        S_BLOCK_WAIT: begin
          if (fll_rvalid) begin
            data_ok <= 1'b1;
          end
          if (mult_done) begin
            term_ok <= 1'b1;
          end
          if ((data_ok || fll_rvalid) && (term_ok || mult_done)) begin
            state <= S_BLOCK_ADD;
          end
        end

        S_BLOCK_ADD: begin
          state <= S_BLOCK_SATURATE;
        end

        S_BLOCK_SATURATE: begin
          irq_fit_overflow <= sum_overflow;
          fll_req          <= 1'b1;
          fll_write        <= 1'b1;
          state            <= S_BLOCK_WRITE;
        end

        S_BLOCK_WRITE: begin
          if (fll_gnt) begin
            if (sum_index == LAST_SUM) begin
              fll_req <= 1'b0;
              channel <= channel + 4'd1;
              state   <= S_BLOCK_CHANNEL;
            end else begin
              sum_index  <= sum_index + 4'd1;
              fll_write  <= 1'b0;
              fll_addr   <= fll_addr + 8'd1;
              data_ok    <= 1'b0;
              term_ok    <= !next_needs_mult;
              mult_sel   <= next_mult_sel;
              mult_start <= next_needs_mult;
              state      <= S_BLOCK_READ;
            end
          end
        end

        S_BLOCK_COPY: begin
          if (fit_hold_effective) begin
            if (fit_missed != '1) begin
              fit_missed <= fit_missed + 16'd1;
            end
            state <= S_BLOCK_DONE;
          end else begin
            copying   <= 1'b1;
            sum_index <= '0;
            fll_req   <= 1'b1;
            fll_write <= 1'b0;
            fll_ram   <= 1'b1;
            fll_addr  <= LIVE_BASE;
            state     <= S_BLOCK_COPY_READ;
          end
        end

        S_BLOCK_COPY_READ: begin
          if (fll_gnt) begin
            fll_req <= 1'b0;
            state   <= S_BLOCK_COPY_WAIT;
          end
        end

        S_BLOCK_COPY_WAIT: begin
          if (fll_rvalid) begin
            fll_req   <= 1'b1;
            fll_write <= 1'b1;
            fll_addr  <= COPY_BASE + 8'(sum_index);
            state     <= S_BLOCK_COPY_WRITE;
          end
        end

        S_BLOCK_COPY_WRITE: begin
          if (fll_gnt) begin
            if (sum_index == LAST_SUM) begin
              fll_req <= 1'b0;
              state   <= S_BLOCK_DONE;
            end else begin
              sum_index <= sum_index + 4'd1;
              fll_write <= 1'b0;
              fll_addr  <= LIVE_BASE + 8'(sum_index) + 8'd1;
              state     <= S_BLOCK_COPY_READ;
            end
          end
        end

        S_BLOCK_DONE: begin
          if (copying) begin
            copying        <= 1'b0;
            irq_fit_copy   <= 1'b1;
            fit_copy_block <= (job_block == '1) ? job_block : job_block + 16'd1;
          end
          state <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Wide data registers
  // ------------------------------------------------------------------
  // fll_wdata holds the word of a read-modify-write or copy: the read
  // data are captured into it and the saturated sum replaces them.
  always_comb begin
    wdata_load = 1'b0;
    wdata_next = fll_rdata;
    case (state)
      S_IDLE: begin
        wdata_load = clear_job && !block_end_req;
        wdata_next = '0;
      end
      S_TRACK_WAIT_NOW: begin
        wdata_load = fll_rvalid;
      end
      S_TRACK_WAIT_PREV: begin
        wdata_load = fll_rvalid;
        wdata_next = {fll_rdata[31:0], fll_wdata[31:0]};
      end
      S_BLOCK_WAIT: begin
        wdata_load = fll_rvalid;
      end
      S_BLOCK_ADD: begin
        wdata_load = 1'b1;
        wdata_next = 64'(sum_wide);
      end
      S_BLOCK_SATURATE: begin
        wdata_load = 1'b1;
        wdata_next = 64'(sum_sat);
      end
      S_BLOCK_COPY_WAIT: begin
        wdata_load = fll_rvalid;
      end
      default: begin
      end
    endcase
  end

  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (wdata_load),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      fll_wdata <= '0;
    end else begin
      fll_wdata <= wdata_next;
    end
  end

  // Trim term and y
  assign operand_load = ((state == S_BLOCK_TRIM) && mult_done) || (state == S_BLOCK_Y);

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      trim_term <= '0;
      y         <= '0;
    end else if (state == S_BLOCK_TRIM) begin
      trim_term <= mult_product[35:8];
    end else begin
      y <= y_next;
    end
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  a_one_pending_pass : assert property (@(posedge clk) disable iff (!rst_n)
    trk_done |-> !pending_valid || job_take);

endmodule
