// ------------------------------------------------------------------
// gnss_acq.sv
// GNSS acquisition and oscillator-discipline engine, top level
// ------------------------------------------------------------------

module gnss_acq #(
    parameter int NUM_LANES = 6
) (
    input  logic        clk,
    input  logic        hclk,
    input  logic        rst_n,
    input  logic        hresetn,

    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    input  logic [3:0]  fe_data,
    input  logic        fe_valid,
    input  logic [11:0] temp_code,
    output logic [19:0] trim_word,

    input  logic        hsel,
    input  logic [13:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [2:0]  hburst,
    input  logic [3:0]  hprot,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,
    output logic        irq
);

    localparam int HALF = NUM_LANES / 2;

    // Scan chains are stitched by the flow
    assign scan_out = '0;

    // Compute reset
    // Each unit releases reset from a synchronizer of its own, placed with
    // it, so that no reset net spans the die within one clk period. All
    // units are idle for many cycles after reset, so a release one cycle
    // apart between units is never seen.
    logic rst_fe_decim_n;

    reset_sync u_reset_sync_fe_decim (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_fe_decim_n)
    );

    logic rst_sample_ring_n;

    reset_sync u_reset_sync_sample_ring (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_sample_ring_n)
    );

    logic rst_nco_rf_n;

    reset_sync u_reset_sync_nco_rf (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_nco_rf_n)
    );

    logic rst_nco_update_n;

    reset_sync u_reset_sync_nco_update (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_nco_update_n)
    );

    logic rst_epoch_store_n;

    reset_sync u_reset_sync_epoch_store (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_epoch_store_n)
    );

    logic rst_pass_ctrl_n;

    reset_sync u_reset_sync_pass_ctrl (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_pass_ctrl_n)
    );

    logic rst_sample_bcast_n;

    reset_sync u_reset_sync_sample_bcast (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_sample_bcast_n)
    );

    logic rst_dump_path_n;

    reset_sync u_reset_sync_dump_path (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_dump_path_n)
    );

    logic rst_fll_n;

    reset_sync u_reset_sync_fll (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_fll_n)
    );

    logic rst_trim_eval_n;

    reset_sync u_reset_sync_trim_eval (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_trim_eval_n)
    );

    logic rst_host_if_n;

    reset_sync u_reset_sync_host_if (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_host_if_n)
    );

    // Front end
    logic        dec_valid;
    logic [7:0]  dec_sample;
    logic [11:0] temp_value;
    logic [1:0]  cfg_fe_sense;

    fe_decim u_fe_decim (
        .clk        (clk),
        .rst_n      (rst_fe_decim_n),
        .fe_sense   (cfg_fe_sense),
        .fe_data    (fe_data),
        .fe_valid   (fe_valid),
        .temp_code  (temp_code),
        .dec_valid  (dec_valid),
        .dec_sample (dec_sample),
        .temp_value (temp_value)
    );

    // Sample ring
    logic        ring_rd_en;
    logic [9:0]  ring_rd_word;
    logic        ring_rd_valid;
    logic [63:0] ring_rd_data;
    logic        smp_tick;
    logic        smp_epoch;
    logic [31:0] smp_epoch_count;
    logic        ms_complete;
    logic [31:0] complete_ms;

    sample_ring u_sample_ring (
        .clk             (clk),
        .rst_n           (rst_sample_ring_n),
        .scan_en           (scan_en),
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

    // NCO register file and update
    logic [4:0]  rf_raddr0;
    logic [4:0]  rf_raddr1;
    logic [4:0]  rf_raddr2;
    logic [4:0]  rf_raddr3;
    logic [31:0] rf_rdata0;
    logic [31:0] rf_rdata1;
    logic [31:0] rf_rdata2;
    logic [31:0] rf_rdata3;
    logic        rf_wen0;
    logic [4:0]  rf_waddr0;
    logic [31:0] rf_wdata0;
    logic        rf_wen1;
    logic [4:0]  rf_waddr1;
    logic [31:0] rf_wdata1;

    nco_rf u_nco_rf (
        .clk     (clk),
        .rst_n   (rst_nco_rf_n),
        .scan_en (scan_en),
        .raddr0  (rf_raddr0),
        .raddr1  (rf_raddr1),
        .raddr2  (rf_raddr2),
        .raddr3  (rf_raddr3),
        .rdata0  (rf_rdata0),
        .rdata1  (rf_rdata1),
        .rdata2  (rf_rdata2),
        .rdata3  (rf_rdata3),
        .wen0    (rf_wen0),
        .waddr0  (rf_waddr0),
        .wdata0  (rf_wdata0),
        .wen1    (rf_wen1),
        .waddr1  (rf_waddr1),
        .wdata1  (rf_wdata1)
    );

    logic         host_rf_req;
    logic         host_rf_write;
    logic [5:0]   host_rf_addr;
    logic [31:0]  host_rf_wdata;
    logic         host_rf_ack;
    logic         host_rf_error;
    logic [31:0]  host_rf_rdata;
    logic         fll_rate_valid;
    logic [2:0]   fll_rate_ch;
    logic [31:0]  fll_rate_value;
    logic         cap_valid;
    logic [2:0]   cap_ch;
    logic         cap_slot;
    logic         cap_enable;
    logic [147:0] cap_state;
    logic [7:0]   ch_running;
    logic [7:0]   cfg_ch_enable;

    nco_update u_nco_update (
        .clk             (clk),
        .rst_n           (rst_nco_update_n),
        .scan_en           (scan_en),
        .smp_tick        (smp_tick),
        .smp_epoch       (smp_epoch),
        .smp_epoch_count (smp_epoch_count),
        .cfg_ch_enable   (cfg_ch_enable),
        .rf_req          (host_rf_req),
        .rf_write        (host_rf_write),
        .rf_addr         (host_rf_addr),
        .rf_wdata        (host_rf_wdata),
        .rf_ack          (host_rf_ack),
        .rf_error        (host_rf_error),
        .rf_rdata        (host_rf_rdata),
        .fll_rate_valid  (fll_rate_valid),
        .fll_rate_ch     (fll_rate_ch),
        .fll_rate_value  (fll_rate_value),
        .raddr0          (rf_raddr0),
        .raddr1          (rf_raddr1),
        .raddr2          (rf_raddr2),
        .raddr3          (rf_raddr3),
        .rdata0          (rf_rdata0),
        .rdata1          (rf_rdata1),
        .rdata2          (rf_rdata2),
        .rdata3          (rf_rdata3),
        .wen0            (rf_wen0),
        .waddr0          (rf_waddr0),
        .wdata0          (rf_wdata0),
        .wen1            (rf_wen1),
        .waddr1          (rf_waddr1),
        .wdata1          (rf_wdata1),
        .cap_valid       (cap_valid),
        .cap_ch          (cap_ch),
        .cap_slot        (cap_slot),
        .cap_enable      (cap_enable),
        .cap_state       (cap_state),
        .ch_running      (ch_running)
    );

    // Epoch store
    logic         es_rd_slot;
    logic [2:0]   es_rd_ch;
    logic [147:0] es_rd_state;
    logic         es_release;
    logic         es_release_slot;
    logic         es_fll_slot;
    logic [2:0]   es_fll_ch;
    logic [31:0]  es_fll_rate;
    logic         es_fll_enable;
    logic         track_late;

    epoch_store u_epoch_store (
        .clk             (clk),
        .rst_n           (rst_epoch_store_n),
        .scan_en         (scan_en),
        .cap_valid       (cap_valid),
        .cap_ch          (cap_ch),
        .cap_slot        (cap_slot),
        .cap_enable      (cap_enable),
        .cap_state       (cap_state),
        .es_rd_slot      (es_rd_slot),
        .es_rd_ch        (es_rd_ch),
        .es_rd_state     (es_rd_state),
        .es_release      (es_release),
        .es_release_slot (es_release_slot),
        .es_fll_slot     (es_fll_slot),
        .es_fll_ch       (es_fll_ch),
        .es_fll_rate     (es_fll_rate),
        .es_fll_enable   (es_fll_enable),
        .track_late      (track_late)
    );

    // Pass control
    logic         cfg_track;
    logic [4:0]   cfg_acq_prn;
    logic [31:0]  cfg_acq_base;
    logic [31:0]  cfg_acq_step;
    logic [31:0]  cfg_acq_code_rate;
    logic [10:0]  cfg_acq_offset;
    logic [15:0]  cfg_acq_count;
    logic         acq_start;
    logic         acq_stop;
    logic [3:0]   cfg_result_read;
    logic         bc_valid;
    logic [7:0]   bc_sample;
    logic         bc_first;
    logic         bc_last;
    logic         bc_load_valid;
    logic [3:0]   bc_load_lane;
    logic [147:0] bc_load_state;
    logic         pd_kind;
    logic         pd_parity;
    logic [1:0]   pd_pass;
    logic [2:0]   pd_slot;
    logic [15:0]  pd_q;
    logic [10:0]  pd_off;
    logic [12:0]  pd_ms;
    logic         dump_window_open;
    logic         dump_done;
    logic         trk_done;
    logic         trk_parity;
    logic [1:0]   trk_pass;
    logic         trk_last;
    logic         acq_busy;
    logic [3:0]   result_write;
    logic [15:0]  acq_done_count;
    logic         irq_acq_slot;
    logic         irq_acq_done;
    logic         irq_acq_overrun;
    logic [15:0]  perf_pass_cycles;
    logic [7:0]   perf_dump_cycles;
    logic         perf_clear;

    pass_ctrl #(
        .NUM_LANES (NUM_LANES)
    ) u_pass_ctrl (
        .clk               (clk),
        .rst_n             (rst_pass_ctrl_n),
        .scan_en           (scan_en),
        .ms_complete       (ms_complete),
        .complete_ms       (complete_ms),
        .cfg_track         (cfg_track),
        .cfg_acq_prn       (cfg_acq_prn),
        .cfg_acq_base      (cfg_acq_base),
        .cfg_acq_step      (cfg_acq_step),
        .cfg_acq_code_rate (cfg_acq_code_rate),
        .cfg_acq_offset    (cfg_acq_offset),
        .cfg_acq_count     (cfg_acq_count),
        .acq_start         (acq_start),
        .acq_stop          (acq_stop),
        .cfg_result_read   (cfg_result_read),
        .ring_rd_en        (ring_rd_en),
        .ring_rd_word      (ring_rd_word),
        .ring_rd_valid     (ring_rd_valid),
        .ring_rd_data      (ring_rd_data),
        .es_rd_slot        (es_rd_slot),
        .es_rd_ch          (es_rd_ch),
        .es_rd_state       (es_rd_state),
        .es_release        (es_release),
        .es_release_slot   (es_release_slot),
        .bc_valid          (bc_valid),
        .bc_sample         (bc_sample),
        .bc_first          (bc_first),
        .bc_last           (bc_last),
        .bc_load_valid     (bc_load_valid),
        .bc_load_lane      (bc_load_lane),
        .bc_load_state     (bc_load_state),
        .pd_kind           (pd_kind),
        .pd_parity         (pd_parity),
        .pd_pass           (pd_pass),
        .pd_slot           (pd_slot),
        .pd_q              (pd_q),
        .pd_off            (pd_off),
        .pd_ms             (pd_ms),
        .dump_window_open  (dump_window_open),
        .dump_done         (dump_done),
        .trk_done          (trk_done),
        .trk_parity        (trk_parity),
        .trk_pass          (trk_pass),
        .trk_last          (trk_last),
        .acq_busy          (acq_busy),
        .result_write      (result_write),
        .acq_done_count    (acq_done_count),
        .irq_acq_slot      (irq_acq_slot),
        .irq_acq_done      (irq_acq_done),
        .irq_acq_overrun   (irq_acq_overrun),
        .perf_pass_cycles  (perf_pass_cycles),
        .perf_clear        (perf_clear)
    );

    // Broadcast to the lanes
    logic [NUM_LANES-1:0]     lane_valid;
    logic [NUM_LANES*8-1:0]   lane_sample;
    logic [NUM_LANES-1:0]     lane_first;
    logic [NUM_LANES-1:0]     lane_last;
    logic [NUM_LANES-1:0]     lane_load_valid;
    logic [NUM_LANES*148-1:0] lane_load_state;
    logic                     at_lanes_last;
    logic                     at_lanes_valid;

    sample_bcast #(
        .NUM_LANES (NUM_LANES)
    ) u_sample_bcast (
        .clk             (clk),
        .rst_n           (rst_sample_bcast_n),
        .scan_en           (scan_en),
        .bc_valid        (bc_valid),
        .bc_sample       (bc_sample),
        .bc_first        (bc_first),
        .bc_last         (bc_last),
        .bc_load_valid   (bc_load_valid),
        .bc_load_lane    (bc_load_lane),
        .bc_load_state   (bc_load_state),
        .lane_valid      (lane_valid),
        .lane_sample     (lane_sample),
        .lane_first      (lane_first),
        .lane_last       (lane_last),
        .lane_load_valid (lane_load_valid),
        .lane_load_state (lane_load_state),
        .at_lanes_last   (at_lanes_last),
        .at_lanes_valid  (at_lanes_valid)
    );

    // Correlator lanes
    logic [NUM_LANES*64-1:0] lane_word;

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_lane
        logic rst_lane_n;

        reset_sync u_reset_sync (
            .clk       (clk),
            .rst_n_in  (rst_n),
            .scan_mode (scan_mode),
            .rst_n_out (rst_lane_n)
        );

        corr_lane #(
            .LANE_IN_HALF (lane % HALF)
        ) u_corr_lane (
            .clk        (clk),
            .rst_n      (rst_lane_n),
            .scan_en    (scan_en),
            .in_valid   (lane_valid[lane]),
            .in_sample  (lane_sample[8*lane +: 8]),
            .in_first   (lane_first[lane]),
            .in_last    (lane_last[lane]),
            .load_valid (lane_load_valid[lane]),
            .load_state (lane_load_state[148*lane +: 148]),
            .dump_word  (lane_word[64*lane +: 64])
        );
    end

    // Dump path and correlation SRAMs
    logic        fll_req;
    logic        fll_write;
    logic        fll_ram;
    logic [7:0]  fll_addr;
    logic [63:0] fll_wdata;
    logic        fll_gnt;
    logic        fll_rvalid;
    logic [63:0] fll_rdata;
    logic        host_corr_req;
    logic        host_corr_ram;
    logic [7:0]  host_corr_addr;
    logic        host_corr_rvalid;
    logic [63:0] host_corr_rdata;

    dump_path #(
        .NUM_LANES (NUM_LANES)
    ) u_dump_path (
        .clk              (clk),
        .rst_n            (rst_dump_path_n),
        .scan_en           (scan_en),
        .lane_word        (lane_word),
        .at_lanes_last    (at_lanes_last),
        .pd_kind          (pd_kind),
        .pd_parity        (pd_parity),
        .pd_pass          (pd_pass),
        .pd_slot          (pd_slot),
        .pd_q             (pd_q),
        .pd_off           (pd_off),
        .pd_ms            (pd_ms),
        .dump_window_open (dump_window_open),
        .dump_done        (dump_done),
        .fll_req          (fll_req),
        .fll_write        (fll_write),
        .fll_ram          (fll_ram),
        .fll_addr         (fll_addr),
        .fll_wdata        (fll_wdata),
        .fll_gnt          (fll_gnt),
        .fll_rvalid       (fll_rvalid),
        .fll_rdata        (fll_rdata),
        .host_req         (host_corr_req),
        .host_ram         (host_corr_ram),
        .host_addr        (host_corr_addr),
        .host_rvalid      (host_corr_rvalid),
        .host_rdata       (host_corr_rdata),
        .perf_dump_cycles (perf_dump_cycles),
        .perf_clear       (perf_clear)
    );

    // Frequency lock and fit
    logic [31:0]  tau;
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
    logic         irq_track_done;
    logic         irq_fit_copy;
    logic         irq_fit_overflow;
    logic [15:0]  fit_block;
    logic [15:0]  fit_copy_block;
    logic [15:0]  fit_missed;
    logic         fit_hold_effective;
    logic         fit_clearing;
    logic         fit_clear_apply;

    fll #(
        .NUM_LANES (NUM_LANES)
    ) u_fll (
        .clk                 (clk),
        .rst_n               (rst_fll_n),
        .scan_en           (scan_en),
        .trk_done            (trk_done),
        .trk_parity          (trk_parity),
        .trk_pass            (trk_pass),
        .trk_last            (trk_last),
        .smp_tick            (smp_tick),
        .smp_epoch           (smp_epoch),
        .smp_epoch_count     (smp_epoch_count),
        .temp_value          (temp_value),
        .trim_word           (trim_word),
        .cfg_ch_fll          (cfg_ch_fll),
        .cfg_ch_locked       (cfg_ch_locked),
        .cfg_fll_shift       (cfg_fll_shift),
        .cfg_fll_limit       (cfg_fll_limit),
        .cfg_trim_gain       (cfg_trim_gain),
        .cfg_pred_rate       (cfg_pred_rate),
        .cfg_fit             (cfg_fit),
        .fit_clear           (fit_clear),
        .cfg_fit_hold        (cfg_fit_hold),
        .cfg_fit_block_shift (cfg_fit_block_shift),
        .ch_running          (ch_running),
        .tau                 (tau),
        .fll_req             (fll_req),
        .fll_write           (fll_write),
        .fll_ram             (fll_ram),
        .fll_addr            (fll_addr),
        .fll_wdata           (fll_wdata),
        .fll_gnt             (fll_gnt),
        .fll_rvalid          (fll_rvalid),
        .fll_rdata           (fll_rdata),
        .es_fll_slot         (es_fll_slot),
        .es_fll_ch           (es_fll_ch),
        .es_fll_rate         (es_fll_rate),
        .es_fll_enable       (es_fll_enable),
        .fll_rate_valid      (fll_rate_valid),
        .fll_rate_ch         (fll_rate_ch),
        .fll_rate_value      (fll_rate_value),
        .irq_track_done      (irq_track_done),
        .irq_fit_copy        (irq_fit_copy),
        .irq_fit_overflow    (irq_fit_overflow),
        .fit_block           (fit_block),
        .fit_copy_block      (fit_copy_block),
        .fit_missed          (fit_missed),
        .fit_hold_effective  (fit_hold_effective),
        .fit_clearing        (fit_clearing),
        .fit_clear_apply     (fit_clear_apply)
    );

    // Drift polynomial and trim
    logic [31:0] cfg_c0;
    logic [31:0] cfg_c1;
    logic [31:0] cfg_c2;
    logic        poly_commit;

    trim_eval u_trim_eval (
        .clk             (clk),
        .rst_n           (rst_trim_eval_n),
        .scan_en           (scan_en),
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

    // Host interface
    host_if #(
        .NUM_LANES (NUM_LANES)
    ) u_host_if (
        .clk                 (clk),
        .rst_n_clk           (rst_host_if_n),
        .scan_en           (scan_en),
        .hclk                (hclk),
        .hresetn             (hresetn),
        .hsel                (hsel),
        .haddr               (haddr),
        .htrans              (htrans),
        .hwrite              (hwrite),
        .hsize               (hsize),
        .hburst              (hburst),
        .hprot               (hprot),
        .hwdata              (hwdata),
        .hready              (hready),
        .hreadyout           (hreadyout),
        .hresp               (hresp),
        .hrdata              (hrdata),
        .irq                 (irq),
        .rf_req              (host_rf_req),
        .rf_write            (host_rf_write),
        .rf_addr             (host_rf_addr),
        .rf_wdata            (host_rf_wdata),
        .rf_ack              (host_rf_ack),
        .rf_error            (host_rf_error),
        .rf_rdata            (host_rf_rdata),
        .corr_req            (host_corr_req),
        .corr_ram            (host_corr_ram),
        .corr_addr           (host_corr_addr),
        .corr_rvalid         (host_corr_rvalid),
        .corr_rdata          (host_corr_rdata),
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
        .acq_start           (acq_start),
        .acq_stop            (acq_stop),
        .cfg_result_read     (cfg_result_read),
        .cfg_fll_shift       (cfg_fll_shift),
        .cfg_fll_limit       (cfg_fll_limit),
        .cfg_trim_gain       (cfg_trim_gain),
        .cfg_pred_rate       (cfg_pred_rate),
        .fit_clear           (fit_clear),
        .cfg_fit_hold        (cfg_fit_hold),
        .cfg_fit_block_shift (cfg_fit_block_shift),
        .cfg_c0              (cfg_c0),
        .cfg_c1              (cfg_c1),
        .cfg_c2              (cfg_c2),
        .poly_commit         (poly_commit),
        .perf_clear          (perf_clear),
        .smp_tick            (smp_tick),
        .smp_epoch           (smp_epoch),
        .complete_ms         (complete_ms),
        .temp_value          (temp_value),
        .trim_word           (trim_word),
        .acq_busy            (acq_busy),
        .result_write        (result_write),
        .acq_done_count      (acq_done_count),
        .perf_pass_cycles    (perf_pass_cycles),
        .perf_dump_cycles    (perf_dump_cycles),
        .fit_block           (fit_block),
        .fit_copy_block      (fit_copy_block),
        .fit_missed          (fit_missed),
        .fit_hold_effective  (fit_hold_effective),
        .fit_clearing        (fit_clearing),
        .irq_track_done      (irq_track_done),
        .irq_acq_slot        (irq_acq_slot),
        .irq_acq_done        (irq_acq_done),
        .irq_acq_overrun     (irq_acq_overrun),
        .track_late          (track_late),
        .irq_fit_copy        (irq_fit_copy),
        .irq_fit_overflow    (irq_fit_overflow)
    );

endmodule
