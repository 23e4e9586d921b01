--- a/tb/case_data.svh
+++ b/tb/case_data.svh
@@ -104,10 +104,12 @@
   longint      stream_length = 1;
   int          section_base [SECTIONS];
   string       case_name = "";
+  string       case_dir  = "tests/cases";
 
   task automatic load_case(input string name);
     string path;
-    path = {"tests/cases/", name, ".hex"};
+    void'($value$plusargs("cases=%s", case_dir));
+    path = {case_dir, "/", name, ".hex"};
     for (int i = 0; i < 64; i++) begin
       case_mem[i] = '0;
     end
@@ -119,7 +121,7 @@
     for (int i = 0; i < SECTIONS; i++) begin
       section_base[i] = int'(case_mem[2 + i][31:0]);
     end
-    $display("case %s: %0d epochs, %0d stream samples", name,
+    $display("case %s: %0d epochs, %0d stream samples", path,
              case_param(P_EPOCHS), case_param(P_STREAM_SAMPLES));
   endtask
 
--- a/tb/firmware.svh
+++ b/tb/firmware.svh
@@ -48,6 +48,8 @@
   localparam logic [13:0] R_CORR0            = 14'h0800;
   localparam logic [13:0] R_CORR1            = 14'h1000;
 
+  localparam logic [7:0]  ID_REVISION        = 8'h02;
+
   localparam int IRQ_EPOCH        = 0;
   localparam int IRQ_TRACK_DONE   = 1;
   localparam int IRQ_ACQ_SLOT     = 2;
@@ -143,8 +145,8 @@
     if (error) begin
       fail("ID read still refused 32 transfers after the reset");
     end
-    if (id[31:16] !== 16'h4741 || id[7:0] !== 8'h01) begin
-      fail($sformatf("ID %08h, expected 4741_xx01", id));
+    if (id[31:16] !== 16'h4741 || id[7:0] !== ID_REVISION) begin
+      fail($sformatf("ID %08h, expected 4741_xx%02h", id, ID_REVISION));
     end
     lanes = int'(id[15:8]);
     if (lanes != 6 && lanes != 8) begin
--- a/tb/tests.svh
+++ b/tb/tests.svh
@@ -573,7 +573,7 @@
         ahb_add(1'b1, R_ID, 32'h0, 3'd2, TRANS_NONSEQ, 1'b0, 0);
         ahb_run();
       end
-      "other transfer": expect_read(R_ID, {16'h4741, 8'(lanes), 8'h01}, "ID between the halves");
+      "other transfer": expect_read(R_ID, {16'h4741, 8'(lanes), ID_REVISION}, "ID between the halves");
       "error":          expect_error_read(14'h0400, 3'd2, "ERROR between the halves");
       "fabric reset":   fabric_reset(2);
       default: ;
@@ -699,7 +699,7 @@
   endtask
 
   task automatic build_reg_table();
-    add_reg(R_ID,               {16'h4741, 8'(lanes), 8'h01}, 32'h0, ACCESS_RO);
+    add_reg(R_ID,               {16'h4741, 8'(lanes), ID_REVISION}, 32'h0, ACCESS_RO);
     add_reg(R_CONTROL,          32'h0, 32'h3, ACCESS_RW);
     add_reg(R_STATUS,           32'h0, 32'h0, ACCESS_RO);
     add_reg(R_IRQ_ENABLE,       32'h0, 32'hFF, ACCESS_RW);
@@ -1229,7 +1229,7 @@
     if (error) begin
       fail($sformatf("%s: transfers still refused 50 reads after the reset", what));
     end else begin
-      check32($sformatf("%s: ID after the reset", what), value, {16'h4741, 8'(lanes), 8'h01});
+      check32($sformatf("%s: ID after the reset", what), value, {16'h4741, 8'(lanes), ID_REVISION});
     end
   endtask
 
--- a/tests/unit/fe_decim_tb.sv
+++ b/tests/unit/fe_decim_tb.sv
@@ -90,8 +90,9 @@
     int sum_q;
     int k;
     n = mixed_i.size();
+    // The front end delivers the conjugate, so Q is negated ahead of the mixer.
     i_value = decode(data[3:2]);
-    q_value = decode(data[1:0]);
+    q_value = -decode(data[1:0]);
     case (n % 4)
       0: begin m_i =  i_value; m_q =  q_value; end
       1: begin m_i =  q_value; m_q = -i_value; end
@@ -134,7 +135,7 @@
       2: begin i_value = -m_i; q_value = -m_q; end
       default: begin q_value = -m_i; i_value =  m_q; end
     endcase
-    return {encode(i_value), encode(q_value)};
+    return {encode(i_value), encode(-q_value)};
   endfunction
 
   // ------------------------------------------------------------------
--- a/tests/unit/host_if_tb.sv
+++ b/tests/unit/host_if_tb.sv
@@ -751,7 +751,7 @@
     return entry;
   endfunction
 
-  localparam logic [31:0] ID_VALUE = {16'h4741, 8'(NUM_LANES), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'h4741, 8'(NUM_LANES), 8'h02};
 
   initial begin
     csrs.push_back(make_csr(14'h000, KIND_RO,   ID_VALUE,     32'h0));
--- a/tests/unit/fe_decim_codes_tb.sv
+++ b/tests/unit/fe_decim_codes_tb.sv
@@ -0,0 +1,254 @@
+// ------------------------------------------------------------------
+// fe_decim_codes_tb.sv
+// Mixer output of every input code and phase
+// ------------------------------------------------------------------
+`timescale 1ns / 1ps
+
+module fe_decim_codes_tb;
+
+  localparam int ENTRIES         = 64;
+  localparam int RANDOM_INPUTS   = 2000;
+  localparam int MAX_REPORTS     = 20;
+  localparam int WATCHDOG_CYCLES = 200_000;
+
+  logic        clk = 1'b0;
+  logic        rst_n = 1'b0;
+  logic [3:0]  fe_data = '0;
+  logic        fe_valid = 1'b0;
+  logic [11:0] temp_code = '0;
+  logic        dec_valid;
+  logic [7:0]  dec_sample;
+  logic [11:0] temp_value;
+
+  string      table_path;
+  logic [3:0] expected [ENTRIES];
+  int         hits [ENTRIES];
+  int         errors = 0;
+  int         checked = 0;
+  int         accepted = 0;
+  bit         taken = 1'b0;
+  logic [3:0] taken_code = '0;
+
+  fe_decim u_dut (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .fe_data    (fe_data),
+    .fe_valid   (fe_valid),
+    .temp_code  (temp_code),
+    .dec_valid  (dec_valid),
+    .dec_sample (dec_sample),
+    .temp_value (temp_value)
+  );
+
+  always #3.571 clk = ~clk;
+
+  task automatic report(input string message);
+    if (errors < MAX_REPORTS) begin
+      $display("ERROR %s", message);
+    end
+    errors++;
+  endtask
+
+  // ------------------------------------------------------------------
+  // Reference mixer
+  // ------------------------------------------------------------------
+  function automatic int component(input logic [1:0] code);
+    case (code)
+      2'b00:   return 1;
+      2'b01:   return 3;
+      2'b10:   return -1;
+      default: return -3;
+    endcase
+  endfunction
+
+  function automatic logic [1:0] component_code(input int value);
+    case (value)
+      1:       return 2'b00;
+      3:       return 2'b01;
+      -1:      return 2'b10;
+      default: return 2'b11;
+    endcase
+  endfunction
+
+  // Q is negated ahead of the mixer because the front end delivers the
+  // conjugate spectrum.
+  function automatic logic [3:0] reference_mix(input int phase, input logic [3:0] code);
+    int i_value;
+    int q_value;
+    int mixed_i;
+    int mixed_q;
+    i_value = component(code[3:2]);
+    q_value = -component(code[1:0]);
+    case (phase)
+      0:       begin mixed_i =  i_value; mixed_q =  q_value; end
+      1:       begin mixed_i =  q_value; mixed_q = -i_value; end
+      2:       begin mixed_i = -i_value; mixed_q = -q_value; end
+      default: begin mixed_i = -q_value; mixed_q =  i_value; end
+    endcase
+    return {component_code(mixed_i), component_code(mixed_q)};
+  endfunction
+
+  // ------------------------------------------------------------------
+  // Table
+  // ------------------------------------------------------------------
+  function automatic string trimmed(input string text);
+    int first;
+    int last;
+    first = 0;
+    last  = text.len() - 1;
+    while (first <= last && (text[first] == " " || text[first] == "\t")) first++;
+    while (last >= first && (text[last] == " " || text[last] == "\t" ||
+                             text[last] == "\n" || text[last] == "\r")) last--;
+    return (first > last) ? "" : text.substr(first, last);
+  endfunction
+
+  function automatic bit is_hex_digit(input byte character);
+    return (character >= "0" && character <= "9") ||
+           (character >= "a" && character <= "f") ||
+           (character >= "A" && character <= "F");
+  endfunction
+
+  // Every line is read here rather than by $readmemh, which would leave a
+  // short or unreadable table partly unset without an error.
+  task automatic load_table();
+    string directory;
+    string line;
+    string text;
+    int    file;
+    int    lines;
+    directory = "tests/cases";
+    void'($value$plusargs("cases=%s", directory));
+    table_path = {directory, "/mixer.hex"};
+    foreach (expected[k]) begin
+      expected[k] = 4'hx;
+    end
+
+    file = $fopen(table_path, "r");
+    if (file == 0) begin
+      report($sformatf("%s cannot be opened", table_path));
+      return;
+    end
+    if ($fgets(line, file) == 0 || trimmed(line).len() < 2 || trimmed(line).substr(0, 1) != "//") begin
+      report($sformatf("%s does not begin with a comment line", table_path));
+    end
+
+    lines = 0;
+    while ($fgets(line, file) != 0) begin
+      text = trimmed(line);
+      if (text.len() == 0) begin
+        continue;
+      end
+      if (text.len() != 1 || !is_hex_digit(text[0])) begin
+        report($sformatf("%s data line %0d is \"%s\", not one hex digit", table_path, lines, text));
+      end else if (lines < ENTRIES) begin
+        expected[lines] = 4'(text.atohex());
+      end
+      lines++;
+    end
+    $fclose(file);
+    if (lines != ENTRIES) begin
+      report($sformatf("%s holds %0d data lines, expected %0d", table_path, lines, ENTRIES));
+    end
+
+    foreach (expected[k]) begin
+      if (expected[k] !== reference_mix(k / 16, 4'(k))) begin
+        report($sformatf("%s line for phase %0d, code %h holds %h; the conjugated input mixes to %h",
+                         table_path, k / 16, 4'(k), expected[k], reference_mix(k / 16, 4'(k))));
+      end
+    end
+    $display("table %s read, %0d data lines", table_path, lines);
+  endtask
+
+  // ------------------------------------------------------------------
+  // Mixer check
+  // ------------------------------------------------------------------
+  // An input taken at a rising edge is in the port register until the
+  // next one, so the mixer output is read at the falling edge between.
+  always @(posedge clk) begin
+    taken      <= rst_n && fe_valid;
+    taken_code <= fe_data;
+  end
+
+  always @(negedge clk) begin
+    if (taken) begin
+      logic [3:0] mixed;
+      int         phase;
+      int         entry;
+      phase = accepted % 4;
+      entry = 16 * phase + int'(taken_code);
+      mixed = {u_dut.mixed_sign_i, u_dut.mixed_big_i, u_dut.mixed_sign_q, u_dut.mixed_big_q};
+      if (mixed !== expected[entry]) begin
+        report($sformatf("input %0d, phase %0d, code %h: mixed %h, table %h",
+                         accepted, phase, taken_code, mixed, expected[entry]));
+      end
+      hits[entry]++;
+      checked++;
+      accepted++;
+    end
+  end
+
+  // ------------------------------------------------------------------
+  // Stimulus
+  // ------------------------------------------------------------------
+  // Valid cycles stay at least 8 cycles apart, as the input allows.
+  task automatic send(input logic [3:0] code);
+    @(negedge clk);
+    fe_data   = code;
+    fe_valid  = 1'b1;
+    temp_code = 12'($urandom);
+    @(negedge clk);
+    fe_valid  = 1'b0;
+    fe_data   = 4'($urandom);
+    repeat (6 + $urandom % 4) @(negedge clk);
+  endtask
+
+  task automatic compute_reset();
+    rst_n    = 1'b0;
+    accepted = 0;
+    repeat (3) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (2) @(negedge clk);
+  endtask
+
+  initial begin
+    load_table();
+
+    // each code once at each phase, in code order
+    compute_reset();
+    for (int n = 0; n < ENTRIES; n++) begin
+      send(4'(n / 4));
+    end
+
+    for (int n = 0; n < RANDOM_INPUTS; n++) begin
+      send(4'($urandom));
+    end
+
+    // a reset at phase 1 restarts the count
+    send(4'($urandom));
+    compute_reset();
+    for (int n = 0; n < ENTRIES; n++) begin
+      send(4'(15 - n / 4 + 5 * (n % 4)));
+    end
+    repeat (4) @(negedge clk);
+
+    foreach (hits[k]) begin
+      if (hits[k] < 2) begin
+        report($sformatf("phase %0d, code %h taken %0d times", k / 16, 4'(k), hits[k]));
+      end
+    end
+    $display("inputs checked %0d", checked);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL: %0d errors", errors);
+    end
+    $finish;
+  end
+
+  initial begin
+    repeat (WATCHDOG_CYCLES) @(posedge clk);
+    $display("BENCH FAIL: watchdog");
+    $finish;
+  end
+
+endmodule
