// ------------------------------------------------------------------
// host_regs.sv
// Host access decode and control and status registers
// ------------------------------------------------------------------
module host_regs #(
  parameter int NUM_LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // crossing from hclk
  input  logic         request,
  input  logic         command_write,
  input  logic [11:0]  command_addr,
  input  logic [31:0]  command_wdata,
  output logic         acknowledge,
  output logic         busy,
  output logic [63:0]  response_data,
  output logic         response_error,
  output logic         response_half,
  output logic         irq_line,
  input  logic         reset_flag_n,

  // register file through nco_update
  output logic         rf_req,
  output logic         rf_write,
  output logic [5:0]   rf_addr,
  output logic [31:0]  rf_wdata,
  input  logic         rf_ack,
  input  logic         rf_error,
  input  logic [31:0]  rf_rdata,

  // correlation SRAMs through dump_path
  output logic         corr_req,
  output logic         corr_ram,
  output logic [7:0]   corr_addr,
  input  logic         corr_rvalid,
  input  logic [63:0]  corr_rdata,

  // status
  input  logic         smp_tick,
  input  logic         smp_epoch,
  input  logic [11:0]  temp_value,
  input  logic [19:0]  trim_word,
  input  logic [31:0]  complete_ms,
  input  logic         acq_busy,
  input  logic [3:0]   result_write,
  input  logic [15:0]  acq_done_count,
  input  logic [15:0]  perf_pass_cycles,
  input  logic [7:0]   perf_dump_cycles,
  input  logic         fit_hold_effective,
  input  logic         fit_clearing,
  input  logic [15:0]  fit_block,
  input  logic [15:0]  fit_copy_block,
  input  logic [15:0]  fit_missed,

  // interrupt events
  input  logic         irq_track_done,
  input  logic         irq_acq_slot,
  input  logic         irq_acq_done,
  input  logic         irq_acq_overrun,
  input  logic         track_late,
  input  logic         irq_fit_copy,
  input  logic         irq_fit_overflow,

  // configuration
  output logic         cfg_track,
  output logic         cfg_fit,
  output logic [1:0]   cfg_fe_sense,
  output logic [7:0]   cfg_ch_enable,
  output logic [7:0]   cfg_ch_fll,
  output logic [7:0]   cfg_ch_locked,
  output logic [4:0]   cfg_acq_prn,
  output logic [31:0]  cfg_acq_base,
  output logic [31:0]  cfg_acq_step,
  output logic [31:0]  cfg_acq_code_rate,
  output logic [10:0]  cfg_acq_offset,
  output logic [15:0]  cfg_acq_count,
  output logic [3:0]   cfg_result_read,
  output logic [4:0]   cfg_fll_shift,
  output logic [30:0]  cfg_fll_limit,
  output logic [15:0]  cfg_trim_gain,
  output logic         cfg_fit_hold,
  output logic [3:0]   cfg_fit_block_shift,
  output logic [31:0]  cfg_c0,
  output logic [31:0]  cfg_c1,
  output logic [31:0]  cfg_c2,
  output logic [255:0] cfg_pred_rate,

  // pulses
  output logic         acq_start,
  output logic         acq_stop,
  output logic         perf_clear,
  output logic         fit_clear,
  output logic         poly_commit
);

  // ------------------------------------------------------------------
  // Register offsets (word index within 0x000 to 0x0FF)
  // ------------------------------------------------------------------
  localparam logic [5:0] REG_ID              = 6'd0;
  localparam logic [5:0] REG_CONTROL         = 6'd1;
  localparam logic [5:0] REG_STATUS          = 6'd2;
  localparam logic [5:0] REG_IRQ_ENABLE      = 6'd3;
  localparam logic [5:0] REG_IRQ_STATUS      = 6'd4;
  localparam logic [5:0] REG_CH_ENABLE       = 6'd5;
  localparam logic [5:0] REG_CH_FLL          = 6'd6;
  localparam logic [5:0] REG_CH_LOCKED       = 6'd7;
  localparam logic [5:0] REG_EPOCH_COUNT     = 6'd8;
  localparam logic [5:0] REG_COMPLETE_MS     = 6'd9;
  localparam logic [5:0] REG_TEMP            = 6'd10;
  localparam logic [5:0] REG_TRIM            = 6'd11;
  localparam logic [5:0] REG_PERF_PASS       = 6'd12;
  localparam logic [5:0] REG_PERF_DUMP       = 6'd13;
  localparam logic [5:0] REG_FE_SENSE        = 6'd14;
  localparam logic [5:0] REG_ACQ_PRN         = 6'd16;
  localparam logic [5:0] REG_ACQ_BASE        = 6'd17;
  localparam logic [5:0] REG_ACQ_STEP        = 6'd18;
  localparam logic [5:0] REG_ACQ_CODE_RATE   = 6'd19;
  localparam logic [5:0] REG_ACQ_OFFSET      = 6'd20;
  localparam logic [5:0] REG_ACQ_COUNT       = 6'd21;
  localparam logic [5:0] REG_ACQ_START       = 6'd22;
  localparam logic [5:0] REG_RESULT_WRITE    = 6'd23;
  localparam logic [5:0] REG_RESULT_READ     = 6'd24;
  localparam logic [5:0] REG_ACQ_DONE_COUNT  = 6'd25;
  localparam logic [5:0] REG_FLL_SHIFT       = 6'd32;
  localparam logic [5:0] REG_FLL_LIMIT       = 6'd33;
  localparam logic [5:0] REG_TRIM_GAIN       = 6'd34;
  localparam logic [5:0] REG_FIT_CONTROL     = 6'd35;
  localparam logic [5:0] REG_FIT_COPY_BLOCK  = 6'd36;
  localparam logic [5:0] REG_FIT_MISSED      = 6'd37;
  localparam logic [5:0] REG_FIT_BLOCK       = 6'd38;
  localparam logic [5:0] REG_FIT_BLOCK_SHIFT = 6'd39;
  localparam logic [5:0] REG_POLY_C0         = 6'd40;
  localparam logic [5:0] REG_POLY_COMMIT     = 6'd43;
  localparam logic [5:0] REG_PRED_RATE0      = 6'd48;

  localparam logic [7:0]  REVISION      = 8'h03;
  localparam logic [31:0] ID_VALUE      = {16'h4741, 8'(NUM_LANES), REVISION};
  localparam logic [10:0] OFFSET_LIMIT  = 11'd2045;
  localparam logic [3:0]  SHIFT_LIMIT   = 4'd10;
  localparam logic [1:0]  SENSE_RESET   = 2'b01;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    CSR,
    WAIT_RF,
    WAIT_RAM,
    DONE
  } state_t;

  state_t       state;
  state_t       state_next;

  logic         request_seen;
  logic         flag_clear_seen;
  logic         armed;
  logic         accept;
  logic         response_load;
  logic [63:0]  response_data_next;
  logic         response_error_next;
  logic         response_half_next;

  logic         access_write;
  logic [11:0]  access_addr;
  logic [31:0]  access_wdata;
  logic [5:0]   offset;

  logic         in_csr;
  logic         in_rf;
  logic         in_ram;

  logic         csr_defined;
  logic         csr_read_only;
  logic         csr_error;
  logic         csr_error_q;
  logic         csr_write;
  logic [31:0]  csr_rdata;

  logic         epoch_step;
  logic [7:0]   irq_events;
  logic [1:0]   control;
  logic [7:0]   irq_enable;
  logic [7:0]   irq_status;
  logic [31:0]  epoch_count;
  logic [11:0]  temp_epoch;
  logic [31:0]  poly [3];
  logic [31:0]  pred_rate [8];

  logic         access_clk;
  logic         response_clk;
  logic         epoch_clk;

  // ------------------------------------------------------------------
  // Request synchronizer
  // ------------------------------------------------------------------
  // Resets to 1, so that after a compute reset a request still held high
  // from before it is not taken as a new one.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // After a compute reset no request is taken until the bus side has seen
  // the reset and cleared its flag, and the request has then been seen low.
  // Otherwise a request raised just after the reset could make its access
  // and still end with ERROR once the bus side sees the flag.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_reset_flag_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reset_flag_n),
    .q     (flag_clear_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (flag_clear_seen && !request_seen) begin
      armed <= 1'b1;
    end
  end

  assign accept = (state == IDLE) && request_seen && armed;

  // ------------------------------------------------------------------
  // Command copy
  // ------------------------------------------------------------------
  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
    end else begin
      access_write <= command_write;
      access_addr  <= command_addr;
      access_wdata <= command_wdata;
    end
  end

  assign offset = access_addr[5:0];

  // ------------------------------------------------------------------
  // Address map
  // ------------------------------------------------------------------
  // Word addresses: CSRs 0x000-0x03F, register file and Gold states
  // 0x040-0x067, corr_ram0 0x200-0x3FF, corr_ram1 0x400-0x5FF.
  assign in_csr = (access_addr[11:6] == 6'd0);
  assign in_rf  = (access_addr[11:6] == 6'd1) && (!access_addr[5] || (access_addr[4:3] == 2'b00));
  assign in_ram = (access_addr[11:9] == 3'b001) || (access_addr[11:9] == 3'b010);

  // ------------------------------------------------------------------
  // Access sequence
  // ------------------------------------------------------------------
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        if (in_csr) begin
          state_next = CSR;
        end else if (in_rf) begin
          state_next = WAIT_RF;
        end else if (in_ram && !access_write) begin
          state_next = WAIT_RAM;
        end else begin
          state_next = DONE;
        end
      end
      CSR: begin
        state_next = DONE;
      end
      WAIT_RF: begin
        if (rf_ack) begin
          state_next = DONE;
        end
      end
      WAIT_RAM: begin
        if (corr_rvalid) begin
          state_next = DONE;
        end
      end
      DONE: begin
        if (!request_seen) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Busy falls one cycle after the acknowledge, so that the bus side never
  // sees busy low while a stale acknowledge is still in its synchronizer.
  // It is also held from the compute reset until the request has been seen
  // low, so the bus side raises no request that would not be taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      acknowledge <= 1'b0;
      busy        <= 1'b1;
      rf_req      <= 1'b0;
      corr_req    <= 1'b0;
    end else begin
      state       <= state_next;
      acknowledge <= (state_next == DONE);
      busy        <= (state_next != IDLE) || acknowledge || !armed;
      rf_req      <= (state == DECODE) && in_rf;
      corr_req    <= (state == DECODE) && in_ram && !access_write;
    end
  end

  assign rf_write  = access_write;
  assign rf_addr   = access_addr[5:0];
  assign rf_wdata  = access_wdata;
  assign corr_ram  = access_addr[10];
  assign corr_addr = access_addr[8:1];

  // ------------------------------------------------------------------
  // Response
  // ------------------------------------------------------------------
  // An SRAM read returns the addressed half on bits 31:0 and the other
  // half on bits 63:32, which the bus side keeps for the next read.
  always_comb begin
    response_data_next  = '0;
    response_error_next = 1'b1;
    response_half_next  = 1'b0;
    case (state)
      CSR: begin
        response_data_next  = {32'd0, csr_rdata};
        response_error_next = csr_error_q;
      end
      WAIT_RF: begin
        response_data_next  = {32'd0, rf_rdata};
        response_error_next = rf_error;
      end
      WAIT_RAM: begin
        response_data_next  = access_addr[0] ? {corr_rdata[31:0], corr_rdata[63:32]} : corr_rdata;
        response_error_next = 1'b0;
        response_half_next  = 1'b1;
      end
      default: begin
        response_data_next  = '0;
        response_error_next = 1'b1;
        response_half_next  = 1'b0;
      end
    endcase
  end

  assign response_load = (state_next == DONE) && (state != DONE);

  // No reset: the bus side may be copying these when the compute reset hits.
  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data  <= response_data_next;
    response_error <= response_error_next;
    response_half  <= response_half_next;
  end

  // ------------------------------------------------------------------
  // CSR decode and read
  // ------------------------------------------------------------------
  always_comb begin
    csr_defined   = 1'b1;
    csr_read_only = 1'b0;
    csr_rdata     = '0;
    case (offset)
      REG_ID: begin
        csr_read_only = 1'b1;
        csr_rdata     = ID_VALUE;
      end
      REG_CONTROL: begin
        csr_rdata = {30'd0, control};
      end
      REG_STATUS: begin
        csr_read_only = 1'b1;
        csr_rdata     = {29'd0, fit_clearing, fit_hold_effective, acq_busy};
      end
      REG_IRQ_ENABLE: begin
        csr_rdata = {24'd0, irq_enable};
      end
      REG_IRQ_STATUS: begin
        csr_rdata = {24'd0, irq_status};
      end
      REG_CH_ENABLE: begin
        csr_rdata = {24'd0, cfg_ch_enable};
      end
      REG_CH_FLL: begin
        csr_rdata = {24'd0, cfg_ch_fll};
      end
      REG_CH_LOCKED: begin
        csr_rdata = {24'd0, cfg_ch_locked};
      end
      REG_EPOCH_COUNT: begin
        csr_read_only = 1'b1;
        csr_rdata     = epoch_count;
      end
      REG_COMPLETE_MS: begin
        csr_read_only = 1'b1;
        csr_rdata     = complete_ms;
      end
      REG_TEMP: begin
        csr_read_only = 1'b1;
        csr_rdata     = {20'd0, temp_epoch};
      end
      REG_TRIM: begin
        csr_read_only = 1'b1;
        csr_rdata     = {{12{trim_word[19]}}, trim_word};
      end
      REG_PERF_PASS: begin
        csr_rdata = {16'd0, perf_pass_cycles};
      end
      REG_PERF_DUMP: begin
        csr_read_only = 1'b1;
        csr_rdata     = {24'd0, perf_dump_cycles};
      end
      REG_FE_SENSE: begin
        csr_rdata = {30'd0, cfg_fe_sense};
      end
      REG_ACQ_PRN: begin
        csr_rdata = {27'd0, cfg_acq_prn};
      end
      REG_ACQ_BASE: begin
        csr_rdata = cfg_acq_base;
      end
      REG_ACQ_STEP: begin
        csr_rdata = cfg_acq_step;
      end
      REG_ACQ_CODE_RATE: begin
        csr_rdata = cfg_acq_code_rate;
      end
      REG_ACQ_OFFSET: begin
        csr_rdata = {21'd0, cfg_acq_offset};
      end
      REG_ACQ_COUNT: begin
        csr_rdata = {16'd0, cfg_acq_count};
      end
      REG_ACQ_START: begin
        csr_rdata = '0;
      end
      REG_RESULT_WRITE: begin
        csr_read_only = 1'b1;
        csr_rdata     = {28'd0, result_write};
      end
      REG_RESULT_READ: begin
        csr_rdata = {28'd0, cfg_result_read};
      end
      REG_ACQ_DONE_COUNT: begin
        csr_read_only = 1'b1;
        csr_rdata     = {16'd0, acq_done_count};
      end
      REG_FLL_SHIFT: begin
        csr_rdata = {27'd0, cfg_fll_shift};
      end
      REG_FLL_LIMIT: begin
        csr_rdata = {1'b0, cfg_fll_limit};
      end
      REG_TRIM_GAIN: begin
        csr_rdata = {16'd0, cfg_trim_gain};
      end
      REG_FIT_CONTROL: begin
        csr_rdata = {30'd0, cfg_fit_hold, fit_clearing};
      end
      REG_FIT_COPY_BLOCK: begin
        csr_read_only = 1'b1;
        csr_rdata     = {16'd0, fit_copy_block};
      end
      REG_FIT_MISSED: begin
        csr_read_only = 1'b1;
        csr_rdata     = {16'd0, fit_missed};
      end
      REG_FIT_BLOCK: begin
        csr_read_only = 1'b1;
        csr_rdata     = {16'd0, fit_block};
      end
      REG_FIT_BLOCK_SHIFT: begin
        csr_rdata = {28'd0, cfg_fit_block_shift};
      end
      REG_POLY_C0,
      REG_POLY_C0 + 6'd1,
      REG_POLY_C0 + 6'd2: begin
        csr_rdata = poly[offset[1:0]];
      end
      REG_POLY_COMMIT: begin
        csr_rdata = '0;
      end
      REG_PRED_RATE0,
      REG_PRED_RATE0 + 6'd1,
      REG_PRED_RATE0 + 6'd2,
      REG_PRED_RATE0 + 6'd3,
      REG_PRED_RATE0 + 6'd4,
      REG_PRED_RATE0 + 6'd5,
      REG_PRED_RATE0 + 6'd6,
      REG_PRED_RATE0 + 6'd7: begin
        csr_rdata = pred_rate[offset[2:0]];
      end
      default: begin
        csr_defined = 1'b0;
      end
    endcase
  end

  // Errors are found in the decode cycle, so that the write strobes of the
  // next cycle come from a register.
  always_comb begin
    csr_error = !csr_defined;
    if (access_write) begin
      if (csr_read_only) begin
        csr_error = 1'b1;
      end
      if ((offset == REG_ACQ_OFFSET) && (access_wdata[10:0] > OFFSET_LIMIT)) begin
        csr_error = 1'b1;
      end
      if ((offset == REG_FIT_BLOCK_SHIFT) && (access_wdata[3:0] > SHIFT_LIMIT)) begin
        csr_error = 1'b1;
      end
      if ((offset == REG_ACQ_START) && access_wdata[0] && acq_busy) begin
        csr_error = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csr_error_q <= 1'b0;
      csr_write   <= 1'b0;
    end else begin
      csr_error_q <= csr_error;
      csr_write   <= (state == DECODE) && in_csr && access_write && !csr_error;
    end
  end

  // ------------------------------------------------------------------
  // Small registers
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control             <= '0;
      irq_enable          <= '0;
      cfg_ch_enable       <= '0;
      cfg_ch_fll          <= '0;
      cfg_ch_locked       <= '0;
      cfg_acq_prn         <= '0;
      cfg_result_read     <= '0;
      cfg_fll_shift       <= 5'd16;
      cfg_fit_hold        <= 1'b0;
      cfg_fit_block_shift <= SHIFT_LIMIT;
      cfg_fe_sense        <= SENSE_RESET;
    end else if (csr_write) begin
      case (offset)
        REG_CONTROL: begin
          control <= access_wdata[1:0];
        end
        REG_IRQ_ENABLE: begin
          irq_enable <= access_wdata[7:0];
        end
        REG_CH_ENABLE: begin
          cfg_ch_enable <= access_wdata[7:0];
        end
        REG_CH_FLL: begin
          cfg_ch_fll <= access_wdata[7:0];
        end
        REG_CH_LOCKED: begin
          cfg_ch_locked <= access_wdata[7:0];
        end
        REG_FE_SENSE: begin
          cfg_fe_sense <= access_wdata[1:0];
        end
        REG_ACQ_PRN: begin
          cfg_acq_prn <= access_wdata[4:0];
        end
        REG_RESULT_READ: begin
          cfg_result_read <= access_wdata[3:0];
        end
        REG_FLL_SHIFT: begin
          cfg_fll_shift <= access_wdata[4:0];
        end
        REG_FIT_CONTROL: begin
          cfg_fit_hold <= access_wdata[1];
        end
        REG_FIT_BLOCK_SHIFT: begin
          cfg_fit_block_shift <= access_wdata[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign cfg_track = control[0];
  assign cfg_fit   = control[1];

  // ------------------------------------------------------------------
  // Wide registers
  // ------------------------------------------------------------------
  // Each has its own clock gate, opened by its write.
  host_word #(
    .WIDTH       (32),
    .RESET_VALUE (32'd0)
  ) u_acq_base (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (csr_write && (offset == REG_ACQ_BASE)),
    .d       (access_wdata),
    .q       (cfg_acq_base)
  );

  host_word #(
    .WIDTH       (32),
    .RESET_VALUE (32'd0)
  ) u_acq_step (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (csr_write && (offset == REG_ACQ_STEP)),
    .d       (access_wdata),
    .q       (cfg_acq_step)
  );

  host_word #(
    .WIDTH       (32),
    .RESET_VALUE (32'h8000_0000)
  ) u_acq_code_rate (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (csr_write && (offset == REG_ACQ_CODE_RATE)),
    .d       (access_wdata),
    .q       (cfg_acq_code_rate)
  );

  host_word #(
    .WIDTH       (11),
    .RESET_VALUE (11'd0)
  ) u_acq_offset (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (csr_write && (offset == REG_ACQ_OFFSET)),
    .d       (access_wdata[10:0]),
    .q       (cfg_acq_offset)
  );

  host_word #(
    .WIDTH       (16),
    .RESET_VALUE (16'd0)
  ) u_acq_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (csr_write && (offset == REG_ACQ_COUNT)),
    .d       (access_wdata[15:0]),
    .q       (cfg_acq_count)
  );

  host_word #(
    .WIDTH       (31),
    .RESET_VALUE (31'h0010_0000)
  ) u_fll_limit (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (csr_write && (offset == REG_FLL_LIMIT)),
    .d       (access_wdata[30:0]),
    .q       (cfg_fll_limit)
  );

  host_word #(
    .WIDTH       (16),
    .RESET_VALUE (16'd0)
  ) u_trim_gain (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (csr_write && (offset == REG_TRIM_GAIN)),
    .d       (access_wdata[15:0]),
    .q       (cfg_trim_gain)
  );

  for (genvar index = 0; index < 3; index++) begin : gen_poly
    host_word #(
      .WIDTH       (32),
      .RESET_VALUE (32'd0)
    ) u_poly (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (csr_write && (offset == REG_POLY_C0 + 6'(index))),
      .d       (access_wdata),
      .q       (poly[index])
    );
  end

  assign cfg_c0 = poly[0];
  assign cfg_c1 = poly[1];
  assign cfg_c2 = poly[2];

  for (genvar channel = 0; channel < 8; channel++) begin : gen_pred_rate
    host_word #(
      .WIDTH       (32),
      .RESET_VALUE (32'd0)
    ) u_pred_rate (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (csr_write && (offset == REG_PRED_RATE0 + 6'(channel))),
      .d       (access_wdata),
      .q       (pred_rate[channel])
    );

    assign cfg_pred_rate[32*channel +: 32] = pred_rate[channel];
  end

  // ------------------------------------------------------------------
  // Pulses to the units
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_start   <= 1'b0;
      acq_stop    <= 1'b0;
      perf_clear  <= 1'b0;
      fit_clear   <= 1'b0;
      poly_commit <= 1'b0;
    end else begin
      acq_start   <= csr_write && (offset == REG_ACQ_START) && access_wdata[0];
      acq_stop    <= csr_write && (offset == REG_ACQ_START) && access_wdata[1];
      perf_clear  <= csr_write && (offset == REG_PERF_PASS);
      fit_clear   <= csr_write && (offset == REG_FIT_CONTROL) && access_wdata[0];
      poly_commit <= csr_write && (offset == REG_POLY_COMMIT) && access_wdata[0];
    end
  end

  // ------------------------------------------------------------------
  // Epoch count and temperature
  // ------------------------------------------------------------------
  assign epoch_step = smp_tick && smp_epoch;

  clock_gate u_epoch_gate (
    .clk         (clk),
    .enable      (epoch_step),
    .test_enable (scan_en),
    .gated_clk   (epoch_clk)
  );

  always_ff @(posedge epoch_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_count <= '0;
      temp_epoch  <= '0;
    end else begin
      epoch_count <= epoch_count + 32'd1;
      temp_epoch  <= temp_value;
    end
  end

  // ------------------------------------------------------------------
  // Interrupts
  // ------------------------------------------------------------------
  // An event in the cycle of a clearing write stays set.
  assign irq_events = {
    irq_fit_overflow,
    irq_fit_copy,
    track_late,
    irq_acq_overrun,
    irq_acq_done,
    irq_acq_slot,
    irq_track_done,
    epoch_step
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_line   <= 1'b0;
    end else begin
      if (csr_write && (offset == REG_IRQ_STATUS)) begin
        irq_status <= (irq_status & ~access_wdata[7:0]) | irq_events;
      end else begin
        irq_status <= irq_status | irq_events;
      end
      irq_line <= |(irq_status & irq_enable);
    end
  end

endmodule
