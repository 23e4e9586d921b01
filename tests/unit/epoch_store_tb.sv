// ------------------------------------------------------------------
// epoch_store_tb.sv
// Unit testbench of epoch_store against a reference store
// ------------------------------------------------------------------
module epoch_store_tb;

  localparam int SLOTS    = 2;
  localparam int CHANNELS = 8;
  localparam int ADDRESSES = SLOTS * CHANNELS;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  int           errors = 0;
  longint       checked = 0;

  logic         cap_valid = 1'b0;
  logic [2:0]   cap_ch = '0;
  logic         cap_slot = 1'b0;
  logic         cap_enable = 1'b0;
  logic [147:0] cap_state = '0;
  logic         es_rd_slot = 1'b0;
  logic [2:0]   es_rd_ch = '0;
  logic [147:0] es_rd_state;
  logic         es_release = 1'b0;
  logic         es_release_slot = 1'b0;
  logic         es_fll_slot = 1'b0;
  logic [2:0]   es_fll_ch = '0;
  logic [31:0]  es_fll_rate;
  logic         es_fll_enable;
  logic         track_late;

  epoch_store u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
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

  initial begin
    #(100_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // ------------------------------------------------------------------
  // Reference
  // ------------------------------------------------------------------
  // word: enable on bit 148, start state below
  logic [148:0] store [SLOTS][CHANNELS];
  bit           released [SLOTS];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", checked, message);
    end
  endtask

  // One clock cycle with the inputs as set. Both read ports give the
  // word addressed in the cycle before, as the store held it then.
  task automatic tick();
    logic [147:0] rd_expected;
    logic [32:0]  fll_expected;
    logic         late_expected;

    rd_expected   = store[es_rd_slot][es_rd_ch][147:0];
    fll_expected  = {store[es_fll_slot][es_fll_ch][148], store[es_fll_slot][es_fll_ch][63:32]};
    late_expected = cap_valid && (cap_ch == 3'd0) && !released[cap_slot];
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (cap_valid && (cap_slot == 1'(slot))) begin
        released[slot] = 1'b0;
      end else if (es_release && (es_release_slot == 1'(slot))) begin
        released[slot] = 1'b1;
      end
    end
    if (cap_valid) begin
      store[cap_slot][cap_ch] = {cap_enable, cap_state};
    end

    #1 clk = 1'b1;
    #1 clk = 1'b0;

    checked++;
    if (es_rd_state !== rd_expected) begin
      fail($sformatf("pass port: %037h, expected %037h", es_rd_state, rd_expected));
    end
    if ({es_fll_enable, es_fll_rate} !== fll_expected) begin
      fail($sformatf("fll port: enable %b rate %08h, expected %b %08h", es_fll_enable, es_fll_rate,
                     fll_expected[32], fll_expected[31:0]));
    end
    if (track_late !== late_expected) begin
      fail($sformatf("track_late %b, expected %b", track_late, late_expected));
    end
  endtask

  task automatic idle_inputs();
    cap_valid  = 1'b0;
    es_release = 1'b0;
  endtask

  task automatic capture(input int slot, input int channel);
    cap_valid  = 1'b1;
    cap_slot   = 1'(slot);
    cap_ch     = 3'(channel);
    cap_enable = 1'($urandom);
    cap_state  = {$urandom, $urandom, $urandom, $urandom, $urandom};
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  initial begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      released[slot] = 1'b1;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        store[slot][channel] = '0;
      end
    end
    // registers on gated clocks take their reset only from a falling rst_n
    #1 rst_n = 1'b0;
    repeat (2) begin
      #1 clk = 1'b1;
      #1 clk = 1'b0;
    end
    rst_n = 1'b1;

    // fill both slots, every word distinct
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        capture(slot, channel);
        tick();
      end
    end
    idle_inputs();
    tick();

    // every step of each read port between two addresses, with no
    // capture in between
    for (int from = 0; from < ADDRESSES; from++) begin
      for (int to = 0; to < ADDRESSES; to++) begin
        {es_fll_slot, es_fll_ch} = 4'(from);
        {es_rd_slot, es_rd_ch}   = 4'(to);
        tick();
        tick();
        {es_fll_slot, es_fll_ch} = 4'(to);
        {es_rd_slot, es_rd_ch}   = 4'(from);
        tick();
        tick();
      end
    end

    // random captures, releases and addresses
    for (int cycle = 0; cycle < 20000; cycle++) begin
      idle_inputs();
      if ($urandom_range(3) == 0) begin
        capture($urandom_range(1), $urandom_range(7));
      end
      if ($urandom_range(7) == 0) begin
        es_release      = 1'b1;
        es_release_slot = 1'($urandom);
      end
      if ($urandom_range(1) == 0) begin
        {es_rd_slot, es_rd_ch} = 4'($urandom);
      end
      if ($urandom_range(1) == 0) begin
        {es_fll_slot, es_fll_ch} = 4'($urandom);
      end
      tick();
    end

    if (errors == 0) begin
      $display("checked %0d cycles", checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
