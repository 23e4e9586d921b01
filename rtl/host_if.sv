// ------------------------------------------------------------------
// host_if.sv
// Host interface, AHB-Lite slave and register block
// ------------------------------------------------------------------
module host_if #(
  parameter int NUM_LANES = 8
) (
  // AHB-Lite on hclk
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [13:0]  haddr,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,

  // compute clock and reset
  input  logic         clk,
  input  logic         rst_n_clk,
  input  logic         scan_en,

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

  // Crossing between the two halves
  logic        request;
  logic        command_write;
  logic [11:0] command_addr;
  logic [31:0] command_wdata;
  logic        acknowledge;
  logic        busy;
  logic [63:0] response_data;
  logic        response_error;
  logic        response_half;
  logic        irq_line;
  logic        reset_flag_n;

  // hburst and hprot are ignored
  host_bus u_host_bus (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (scan_en),
    .hsel           (hsel),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .haddr          (haddr),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .irq            (irq),
    .rst_n_clk      (rst_n_clk),
    .request        (request),
    .command_write  (command_write),
    .command_addr   (command_addr),
    .command_wdata  (command_wdata),
    .acknowledge    (acknowledge),
    .busy           (busy),
    .response_data  (response_data),
    .response_error (response_error),
    .response_half  (response_half),
    .irq_line       (irq_line),
    .reset_flag_n   (reset_flag_n)
  );

  host_regs #(
    .NUM_LANES (NUM_LANES)
  ) u_host_regs (
    .clk                 (clk),
    .rst_n               (rst_n_clk),
    .scan_en             (scan_en),
    .request             (request),
    .command_write       (command_write),
    .command_addr        (command_addr),
    .command_wdata       (command_wdata),
    .acknowledge         (acknowledge),
    .busy                (busy),
    .response_data       (response_data),
    .response_error      (response_error),
    .response_half       (response_half),
    .irq_line            (irq_line),
    .reset_flag_n        (reset_flag_n),
    .rf_req              (rf_req),
    .rf_write            (rf_write),
    .rf_addr             (rf_addr),
    .rf_wdata            (rf_wdata),
    .rf_ack              (rf_ack),
    .rf_error            (rf_error),
    .rf_rdata            (rf_rdata),
    .corr_req            (corr_req),
    .corr_ram            (corr_ram),
    .corr_addr           (corr_addr),
    .corr_rvalid         (corr_rvalid),
    .corr_rdata          (corr_rdata),
    .smp_tick            (smp_tick),
    .smp_epoch           (smp_epoch),
    .temp_value          (temp_value),
    .trim_word           (trim_word),
    .complete_ms         (complete_ms),
    .acq_busy            (acq_busy),
    .result_write        (result_write),
    .acq_done_count      (acq_done_count),
    .perf_pass_cycles    (perf_pass_cycles),
    .perf_dump_cycles    (perf_dump_cycles),
    .fit_hold_effective  (fit_hold_effective),
    .fit_clearing        (fit_clearing),
    .fit_block           (fit_block),
    .fit_copy_block      (fit_copy_block),
    .fit_missed          (fit_missed),
    .irq_track_done      (irq_track_done),
    .irq_acq_slot        (irq_acq_slot),
    .irq_acq_done        (irq_acq_done),
    .irq_acq_overrun     (irq_acq_overrun),
    .track_late          (track_late),
    .irq_fit_copy        (irq_fit_copy),
    .irq_fit_overflow    (irq_fit_overflow),
    .cfg_track           (cfg_track),
    .cfg_fit             (cfg_fit),
    .cfg_fe_sense        (cfg_fe_sense),
    .cfg_ch_enable       (cfg_ch_enable),
    .cfg_ch_fll          (cfg_ch_fll),
    .cfg_ch_locked       (cfg_ch_locked),
    .cfg_acq_prn         (cfg_acq_prn),
    .cfg_acq_base        (cfg_acq_base),
    .cfg_acq_step        (cfg_acq_step),
    .cfg_acq_code_rate   (cfg_acq_code_rate),
    .cfg_acq_offset      (cfg_acq_offset),
    .cfg_acq_count       (cfg_acq_count),
    .cfg_result_read     (cfg_result_read),
    .cfg_fll_shift       (cfg_fll_shift),
    .cfg_fll_limit       (cfg_fll_limit),
    .cfg_trim_gain       (cfg_trim_gain),
    .cfg_fit_hold        (cfg_fit_hold),
    .cfg_fit_block_shift (cfg_fit_block_shift),
    .cfg_c0              (cfg_c0),
    .cfg_c1              (cfg_c1),
    .cfg_c2              (cfg_c2),
    .cfg_pred_rate       (cfg_pred_rate),
    .acq_start           (acq_start),
    .acq_stop            (acq_stop),
    .perf_clear          (perf_clear),
    .fit_clear           (fit_clear),
    .poly_commit         (poly_commit)
  );

endmodule
