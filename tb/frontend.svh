// ------------------------------------------------------------------
// frontend.svh
// Front-end sample stream, compute reset and trim monitor
// ------------------------------------------------------------------

  // 16.368 Msps against 140 MHz, one valid every 8 or 9 clk cycles
  localparam logic [31:0] SAMPLE_STEP      = 32'h1DEE_183A;
  localparam int          SAMPLES_PER_MS   = 2046;
  localparam int          TRIM_LATENCY_MAX = 200;
  // front-end pipeline allowance between the last input of the epoch
  // sample and the epoch step itself
  localparam int          EPOCH_LATENCY    = 64;

  bit          stream_on        = 1'b0;
  logic [31:0] sample_phase     = '0;
  longint      stream_index     = 0;
  longint      dec_count        = 0;
  longint      clk_cycles       = 0;
  longint      epoch_input_cycle = -1;
  longint      last_valid_cycle = -100;

  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
  end

  // Inputs taken by the port register so far: a code driven at one edge
  // is taken at the next.
  longint      taken_count      = 0;

  always @(posedge clk) begin
    if (rst_n && fe_valid) begin
      taken_count <= taken_count + 1;
    end
  end

  // ------------------------------------------------------------------
  // Sample stream
  // ------------------------------------------------------------------
  always @(posedge clk) begin
    logic [32:0] sum;
    if (stream_on && rst_n) begin
      sum = {1'b0, sample_phase} + {1'b0, SAMPLE_STEP};
      sample_phase <= sum[31:0];
      if (sum[32]) begin
        fe_valid <= 1'b1;
        fe_data  <= stream_code(stream_index);
        if ((stream_index & 7) == 7 && ((stream_index >> 3) % SAMPLES_PER_MS) == 0) begin
          epoch_input_cycle <= clk_cycles;
        end
        if (clk_cycles - last_valid_cycle < 8) begin
          fail("bench drove fe_valid twice within 8 cycles");
        end
        last_valid_cycle <= clk_cycles;
        stream_index <= stream_index + 1;
        dec_count    <= (stream_index + 1) >> 3;
      end else begin
        fe_valid <= 1'b0;
      end
    end else begin
      fe_valid <= 1'b0;
    end
  end

  task automatic stream_start();
    @(posedge clk);
    stream_index  = 0;
    dec_count     = 0;
    taken_count   = 0;
    sample_phase  = 32'h8000_0000;
    stream_length = longint'(case_param(P_STREAM_SAMPLES));
    if (stream_length <= 0) begin
      fail("case has no sample stream");
      stream_length = 1;
    end
    stream_on = 1'b1;
  endtask

  // decimated samples produced since the stream started
  function automatic longint ms_position(input longint epoch);
    return dec_count - longint'(SAMPLES_PER_MS) * epoch;
  endfunction

  task automatic wait_position(input longint epoch, input longint position);
    longint target;
    target = longint'(SAMPLES_PER_MS) * epoch + position;
    while (dec_count < target) begin
      @(dec_count);
    end
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  // rst_n is asserted and released away from both clock edges.
  task automatic compute_reset(input real low_ns);
    stream_on = 1'b0;
    #(0.377);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset(input int cycles);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn      = 1'b0;
    hreset_event = 1'b1;
    drive_idle();
    repeat (cycles) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
  endtask

  // rst_n is low from time 0, so that a four-state simulation starts in
  // reset. It is then released and asserted again, so that the reset
  // synchronizer's output falls: registers with an asynchronous reset and
  // a gated clock take their reset value only on that edge in a two-state
  // simulation.
  task automatic power_on_reset();
    rst_n   = 1'b0;
    hresetn = 1'b0;
    drive_idle();
    repeat (4) @(posedge clk);
    #(0.377);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #(0.377);
    rst_n = 1'b0;
    repeat (6) @(posedge hclk);
    #(0.377);
    rst_n = 1'b1;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);
  endtask

  // ------------------------------------------------------------------
  // Trim monitor
  // ------------------------------------------------------------------
  logic [19:0] trim_seen        = '0;
  int          trim_changes     = 0;
  longint      trim_epoch_seen  = -1;
  longint      release_edge     = -100;
  bit          reset_low_seen   = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_low_seen && trim_word !== 20'd0) begin
        fail($sformatf("trim_word %05h during the compute reset", trim_word));
      end
      reset_low_seen = 1'b1;
      trim_seen      = 20'd0;
    end else begin
      if (reset_low_seen) begin
        release_edge   = clk_cycles;
        reset_low_seen = 1'b0;
      end
      if (clk_cycles - release_edge < 2) begin
        if (trim_word !== 20'd0) begin
          fail($sformatf("trim_word %05h in the two cycles after the compute reset", trim_word));
        end
      end else if (trim_word !== trim_seen) begin
        if ($isunknown(trim_word)) begin
          fail("trim_word unknown");
        end else if (epoch_input_cycle < 0 ||
                     clk_cycles - epoch_input_cycle > TRIM_LATENCY_MAX + EPOCH_LATENCY) begin
          fail($sformatf("trim_word changed %0d cycles after the epoch sample",
                         clk_cycles - epoch_input_cycle));
        end else if (trim_epoch_seen == epoch_input_cycle) begin
          fail("trim_word changed twice in one millisecond");
        end
        trim_epoch_seen = epoch_input_cycle;
        trim_seen       = trim_word;
        trim_changes++;
      end
    end
  end
