// ------------------------------------------------------------------
// epoch_store.sv
// Two slots of channel start states by epoch parity
// ------------------------------------------------------------------
module epoch_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cap_valid,
  input  logic [2:0]   cap_ch,
  input  logic         cap_slot,
  input  logic         cap_enable,
  input  logic [147:0] cap_state,

  input  logic         es_rd_slot,
  input  logic [2:0]   es_rd_ch,
  output logic [147:0] es_rd_state,

  input  logic         es_release,
  input  logic         es_release_slot,

  input  logic         es_fll_slot,
  input  logic [2:0]   es_fll_ch,
  output logic [31:0]  es_fll_rate,
  output logic         es_fll_enable,

  output logic         track_late
);

  localparam int SLOTS      = 2;
  localparam int CHANNELS   = 8;
  localparam int WORD_WIDTH = 149;

  // word: enable on bit 148, start state below
  logic [WORD_WIDTH-1:0] word [SLOTS][CHANNELS];
  logic                  capture_start;

  assign capture_start = cap_valid && (cap_ch == 3'd0);

  // ------------------------------------------------------------------
  // Slots
  // ------------------------------------------------------------------
  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_channel
      logic                  word_clk;
      logic [WORD_WIDTH-1:0] value;

      clock_gate u_word_gate (
        .clk         (clk),
        .enable      (cap_valid && (cap_slot == 1'(slot)) && (cap_ch == 3'(channel))),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= {cap_enable, cap_state};
        end
      end

      assign word[slot][channel] = value;
    end
  end

  // ------------------------------------------------------------------
  // Release flags
  // ------------------------------------------------------------------
  // Every capture into a slot clears its flag, and a capture wins over a
  // release of the same slot in the same cycle.
  logic [SLOTS-1:0] released;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_release
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        released[slot] <= 1'b1;
      end else if (cap_valid && (cap_slot == 1'(slot))) begin
        released[slot] <= 1'b0;
      end else if (es_release && (es_release_slot == 1'(slot))) begin
        released[slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_late <= 1'b0;
    end else begin
      track_late <= capture_start && !released[cap_slot];
    end
  end

  // ------------------------------------------------------------------
  // Read ports
  // ------------------------------------------------------------------
  // Each output register reloads only when its address changes or a
  // capture has just written the store. Otherwise it already holds the
  // addressed word, so it gives the same values as a register that
  // loads every cycle.
  logic captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= 1'b0;
    end else begin
      captured <= cap_valid;
    end
  end

  // pass_ctrl port
  logic [WORD_WIDTH-1:0] pass_slot_word [SLOTS];
  logic [WORD_WIDTH-1:0] pass_word;
  logic [3:0]            pass_addr;
  logic [3:0]            pass_addr_q;
  logic                  pass_load;
  logic                  pass_clk;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_pass_mux
    assign pass_slot_word[slot] = word[slot][es_rd_ch];
  end

  assign pass_word  = pass_slot_word[es_rd_slot];
  assign pass_addr  = {es_rd_slot, es_rd_ch};
  assign pass_load  = (pass_addr != pass_addr_q) || captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_addr_q <= '0;
    end else begin
      pass_addr_q <= pass_addr;
    end
  end

  clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_load),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      es_rd_state <= '0;
    end else begin
      es_rd_state <= pass_word[147:0];
    end
  end

  // fll port: carrier rate and enable only
  logic [32:0] fll_slot_word [SLOTS];
  logic [32:0] fll_word;
  logic [3:0]  fll_addr;
  logic [3:0]  fll_addr_q;
  logic        fll_load;
  logic        fll_clk;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_fll_mux
    assign fll_slot_word[slot] = {word[slot][es_fll_ch][148], word[slot][es_fll_ch][63:32]};
  end

  assign fll_word = fll_slot_word[es_fll_slot];
  assign fll_addr = {es_fll_slot, es_fll_ch};
  assign fll_load = (fll_addr != fll_addr_q) || captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fll_addr_q <= '0;
    end else begin
      fll_addr_q <= fll_addr;
    end
  end

  clock_gate u_fll_gate (
    .clk         (clk),
    .enable      (fll_load),
    .test_enable (scan_en),
    .gated_clk   (fll_clk)
  );

  always_ff @(posedge fll_clk or negedge rst_n) begin
    if (!rst_n) begin
      es_fll_enable <= 1'b0;
      es_fll_rate   <= '0;
    end else begin
      es_fll_enable <= fll_word[32];
      es_fll_rate   <= fll_word[31:0];
    end
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  // the gated output registers match an ungated one
  a_pass_read : assert property (@(posedge clk) disable iff (!rst_n)
    1'b1 |=> es_rd_state == $past(pass_word[147:0]));

  a_fll_read : assert property (@(posedge clk) disable iff (!rst_n)
    1'b1 |=> {es_fll_enable, es_fll_rate} == $past(fll_word));

endmodule
