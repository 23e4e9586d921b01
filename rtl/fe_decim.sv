// ------------------------------------------------------------------
// fe_decim.sv
// Front-end IF mixer, low-pass filter and decimator
// ------------------------------------------------------------------
module fe_decim (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  fe_sense,
  input  logic [3:0]  fe_data,
  input  logic        fe_valid,
  input  logic [11:0] temp_code,

  output logic        dec_valid,
  output logic [7:0]  dec_sample,
  output logic [11:0] temp_value
);

  logic        [3:0] data_q;
  logic              valid_q;
  logic        [1:0] sense_q;
  logic        [2:0] phase;

  logic              sign_i;
  logic              sign_q;
  logic              big_i;
  logic              big_q;
  logic              mixed_sign_i;
  logic              mixed_sign_q;
  logic              mixed_big_i;
  logic              mixed_big_q;
  logic              filter_sign_q;

  logic signed [8:0] acc_current_i;
  logic signed [8:0] acc_current_q;
  logic signed [8:0] acc_next_i;
  logic signed [8:0] acc_next_q;
  logic signed [8:0] sum_current_i;
  logic signed [8:0] sum_current_q;
  logic signed [8:0] sum_next_i;
  logic signed [8:0] sum_next_q;

  logic              last_phase;

  // ------------------------------------------------------------------
  // Tap products
  // ------------------------------------------------------------------
  // Magnitude of tap * m for |m| = 1 or 3, taps 1 2 3 5 6 7 8 8 7 6 5 3 2 1
  function automatic logic [4:0] current_product(input logic [2:0] r, input logic big);
    logic [4:0] tap;
    case (r)
      3'd0:    tap = 5'd8;
      3'd1:    tap = 5'd8;
      3'd2:    tap = 5'd7;
      3'd3:    tap = 5'd6;
      3'd4:    tap = 5'd5;
      3'd5:    tap = 5'd3;
      3'd6:    tap = 5'd2;
      default: tap = 5'd1;
    endcase
    current_product = big ? 5'(3 * tap) : tap;
  endfunction

  function automatic logic [4:0] next_product(input logic [2:0] r, input logic big);
    logic [4:0] tap;
    case (r)
      3'd2:    tap = 5'd1;
      3'd3:    tap = 5'd2;
      3'd4:    tap = 5'd3;
      3'd5:    tap = 5'd5;
      3'd6:    tap = 5'd6;
      3'd7:    tap = 5'd7;
      default: tap = 5'd0;
    endcase
    next_product = big ? 5'(3 * tap) : tap;
  endfunction

  function automatic logic signed [8:0] accumulate(input logic signed [8:0] acc,
                                                   input logic [4:0] magnitude,
                                                   input logic negative);
    logic signed [8:0] term;
    term = signed'({4'd0, magnitude});
    accumulate = negative ? acc - term : acc + term;
  endfunction

  // Scale by 1/16, round half away from zero, saturate to [-8, 7]
  function automatic logic [3:0] round_saturate(input logic signed [8:0] sum);
    logic signed [8:0] biased;
    logic signed [8:0] scaled;
    biased = sum + (sum < 0 ? 9'sd7 : 9'sd8);
    scaled = biased >>> 4;
    if (scaled > 9'sd7) begin
      round_saturate = 4'd7;
    end else if (scaled < -9'sd8) begin
      round_saturate = 4'd8;
    end else begin
      round_saturate = scaled[3:0];
    end
  endfunction

  // ------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------
  // The sense setting is copied every cycle, so the register's long wire
  // from the host interface ends at a flop beside the mixer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q     <= '0;
      valid_q    <= 1'b0;
      temp_value <= '0;
      sense_q    <= 2'b01;
    end else begin
      data_q     <= fe_data;
      valid_q    <= fe_valid;
      temp_value <= temp_code;
      sense_q    <= fe_sense;
    end
  end

  // ------------------------------------------------------------------
  // Decode, fs/4 mixer and sense
  // ------------------------------------------------------------------
  // Components stay in sign and magnitude, so a negation is a sign flip.
  // Bit 0 of the sense negates Q ahead of the mixer, bit 1 after it.
  assign sign_i = data_q[3];
  assign big_i  = data_q[2];
  assign sign_q = data_q[1] ^ sense_q[0];
  assign big_q  = data_q[0];

  // phase 0: ( I,  Q)  1: ( Q, -I)  2: (-I, -Q)  3: (-Q,  I)
  assign mixed_sign_i = (phase[0] ? sign_q : sign_i) ^ phase[1];
  assign mixed_big_i  = phase[0] ? big_q : big_i;
  assign mixed_sign_q = (phase[0] ? sign_i : sign_q) ^ phase[1] ^ phase[0];
  assign mixed_big_q  = phase[0] ? big_i : big_q;

  assign filter_sign_q = mixed_sign_q ^ sense_q[1];

  // ------------------------------------------------------------------
  // Polyphase accumulation
  // ------------------------------------------------------------------
  // Input n = 8a + r feeds output a with tap 7 - r and, for r >= 2,
  // output a + 1 with tap 15 - r, so two partial sums per component
  // replace the delay line.
  assign sum_current_i = accumulate(acc_current_i, current_product(phase, mixed_big_i), mixed_sign_i);
  assign sum_current_q = accumulate(acc_current_q, current_product(phase, mixed_big_q), filter_sign_q);
  assign sum_next_i    = accumulate(acc_next_i, next_product(phase, mixed_big_i), mixed_sign_i);
  assign sum_next_q    = accumulate(acc_next_q, next_product(phase, mixed_big_q), filter_sign_q);

  assign last_phase = (phase == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= '0;
      acc_current_i <= '0;
      acc_current_q <= '0;
      acc_next_i    <= '0;
      acc_next_q    <= '0;
    end else if (valid_q) begin
      phase <= phase + 3'd1;
      if (last_phase) begin
        acc_current_i <= sum_next_i;
        acc_current_q <= sum_next_q;
        acc_next_i    <= '0;
        acc_next_q    <= '0;
      end else begin
        acc_current_i <= sum_current_i;
        acc_current_q <= sum_current_q;
        acc_next_i    <= sum_next_i;
        acc_next_q    <= sum_next_q;
      end
    end
  end

  // ------------------------------------------------------------------
  // Output
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid  <= 1'b0;
      dec_sample <= '0;
    end else begin
      dec_valid <= valid_q && last_phase;
      if (valid_q && last_phase) begin
        dec_sample <= {round_saturate(sum_current_i), round_saturate(sum_current_q)};
      end
    end
  end

endmodule
