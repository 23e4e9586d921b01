// ------------------------------------------------------------------
// rule_checks.sv
// Internal rules of the RTL, bound into its modules
// ------------------------------------------------------------------
// The sign-off bench may not bind into the design, so these checkers
// are built only by tests/rules/rules_sim.sh, with the RTL.
`timescale 1ns/1ps

// ------------------------------------------------------------------
// Reset release
// ------------------------------------------------------------------
module reset_release_check (
  input logic clk,
  input logic rst_n_in,
  input logic scan_mode,
  input logic rst_n_out
);

  logic [1:0] edges;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      edges <= '0;
    end else if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  a_release_two_edges : assert property (@(posedge clk) disable iff (scan_mode || !rst_n_in)
    rst_n_out |-> edges == 2'd2)
    else $error("reset_sync rule: the reset is released on the second clk edge after rst_n_in rises, not earlier");

endmodule

// ------------------------------------------------------------------
// Rate commit
// ------------------------------------------------------------------
// Reference of the staged rates: a write marks its slot, and the first
// commit scan that reaches the slot afterwards writes it, once.
module rate_commit_check (
  input logic       clk,
  input logic       rst_n,
  input logic       rate_write,
  input logic [3:0] rate_slot,
  input logic       fll_valid,
  input logic [2:0] fll_channel,
  input logic       committing,
  input logic [3:0] count,
  input logic       wen1,
  input logic [4:0] waddr1
);

  logic [15:0] waiting;
  logic [15:0] written;

  always_comb begin
    written = '0;
    if (rate_write) begin
      written[rate_slot] = 1'b1;
    end
    if (fll_valid) begin
      written[{fll_channel, 1'b0}] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      for (int slot = 0; slot < 16; slot++) begin
        if (written[slot]) begin
          waiting[slot] <= 1'b1;
        end else if (committing && (count == 4'(slot))) begin
          waiting[slot] <= 1'b0;
        end
      end
    end
  end

  a_commit_once : assert property (@(posedge clk) disable iff (!rst_n)
    committing |-> (wen1 == waiting[count]) && (waddr1 == {count, 1'b1}))
    else $error("nco_update rule: a staged rate is committed once, at the first commit scan after its write (slot %0d, write %b, expected %b)",
                count, wen1, waiting[count]);

endmodule

// ------------------------------------------------------------------
// Ring reads of a pass
// ------------------------------------------------------------------
// A pass reads the words that its 2,046 samples lie in, from the word
// of its start position on, and no other.
module pass_read_check (
  input logic        clk,
  input logic        rst_n,
  input logic        prefetch_first,
  input logic [12:0] start_position,
  input logic        ring_rd_en,
  input logic [9:0]  ring_rd_word
);

  logic [9:0] first_word;
  logic [9:0] word_count;
  logic [9:0] offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_word <= '0;
      word_count <= '0;
    end else if (prefetch_first) begin
      first_word <= start_position[12:3];
      word_count <= 10'((int'(start_position[2:0]) + 2045) / 8 + 1);
    end
  end

  assign offset = ring_rd_word - first_word;

  a_reads_in_pass : assert property (@(posedge clk) disable iff (!rst_n)
    ring_rd_en |-> offset < word_count)
    else $error("pass_ctrl rule: a pass reads only the %0d ring words of its samples, from word %0d (read word %0d)",
                word_count, first_word, ring_rd_word);

endmodule

// ------------------------------------------------------------------
// Broadcast flags
// ------------------------------------------------------------------
// The vectors are taken as eight lanes wide; lanes that the design does
// not have stay low.
module broadcast_flag_check (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] lane_valid,
  input logic [7:0] lane_first,
  input logic [7:0] lane_last
);

  localparam int PASS_SAMPLES = 2046;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    logic [11:0] taken;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        taken <= '0;
      end else if (lane_valid[lane]) begin
        taken <= lane_first[lane] ? 12'd1 : taken + 12'd1;
      end
    end

    a_last_of_pass : assert property (@(posedge clk) disable iff (!rst_n)
      lane_last[lane] |-> lane_valid[lane] && !lane_first[lane] && (taken == 12'(PASS_SAMPLES - 1)))
      else $error("sample_bcast rule: lane %0d gets last only with the 2,046th sample of a pass (valid %b, after %0d samples)",
                  lane, lane_valid[lane], taken);
  end

endmodule

// ------------------------------------------------------------------
// Frequency-lock loop address of the epoch store
// ------------------------------------------------------------------
module fll_store_address_check (
  input logic       clk,
  input logic       rst_n,
  input logic       taking_channel,
  input logic [2:0] es_fll_ch,
  input logic       es_fll_slot
);

  a_address_at_channel : assert property (@(posedge clk) disable iff (!rst_n)
    ({es_fll_slot, es_fll_ch} != $past({es_fll_slot, es_fll_ch})) |-> $past(taking_channel))
    else $error("fll rule: the epoch-store address moves only as a tracking pass takes up a channel (now %0d)",
                es_fll_ch);

endmodule

// ------------------------------------------------------------------
// Binds
// ------------------------------------------------------------------
bind reset_sync reset_release_check u_reset_release_check (
  .clk       (clk),
  .rst_n_in  (rst_n_in),
  .scan_mode (scan_mode),
  .rst_n_out (rst_n_out)
);

bind nco_update rate_commit_check u_rate_commit_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .rate_write  (rate_write),
  .rate_slot   (request_addr[4:1]),
  .fll_valid   (fll_rate_valid),
  .fll_channel (fll_rate_ch),
  .committing  (committing),
  .count       (count),
  .wen1        (wen1),
  .waddr1      (waddr1)
);

bind pass_ctrl pass_read_check u_pass_read_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .prefetch_first (prefetch_first),
  .start_position (start_position),
  .ring_rd_en     (ring_rd_en),
  .ring_rd_word   (ring_rd_word)
);

bind sample_bcast broadcast_flag_check u_broadcast_flag_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .lane_valid (8'(lane_valid)),
  .lane_first (8'(lane_first)),
  .lane_last  (8'(lane_last))
);

bind fll fll_store_address_check u_fll_store_address_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .taking_channel (state == S_TRACK_CHANNEL),
  .es_fll_ch      (es_fll_ch),
  .es_fll_slot    (es_fll_slot)
);
