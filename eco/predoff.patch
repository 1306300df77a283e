Release 1.5: CTRL bit 2, PRED_OFF, for the metal-only change on the spare-cell base. It travels with the rest of
the configuration in the request data bit just above the tone enables, the core takes it at the frame boundary
with the rest and the fabric sends it again after a core reset. While the core holds it, the CDR pin registers
take zero from the edge after that boundary; the sum, the ramp and the interpolator do not see it. Two flip-flops
and about 19 gates, 12 of them ahead of the CDR pin registers. The bench keeps twelve runs: the register run goes on
into the PRED_OFF test, whose two cases the model writes. Applied with patch -p1 after the freeze and power patches
to the copy that make derives for the level.

diff --git a/design.json b/design.json
index fc741ef..b4b937b 100644
--- a/design.json
+++ b/design.json
@@ -41,7 +41,7 @@
       "+test=gaps",
       "+test=saturation",
       "+test=tones",
-      "+test=regmap",
+      "+test=regmap_predoff",
       "+test=freeze",
       "+test=run_edge"
     ]
diff --git a/model/README.rst b/model/README.rst
index 303d035..ac1fafa 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -12,8 +12,8 @@ one. It runs on plain Python 3.11.
 ``adc_data``, ``cdr_pd_error``), the configuration in force before the first
 edge, the configurations applied at later frame boundaries, the tone writes,
 the a and g seeds of every tone and the contents of the nine banks. A
-configuration holds RUN, FREEZE, the tone enables, KA and KG. A tone write
-(``ToneWrite``) gives the tone, the field (a or g), the value and an edge,
+configuration holds RUN, FREEZE, PRED_OFF, the tone enables, KA and KG. A
+tone write (``ToneWrite``) gives the tone, the field (a or g), the value and an edge,
 and is taken by the tone's first slot read after that edge. ``simulate()``
 returns ``cdr_pred_phase`` after every edge and every word shown with
 ``eq_valid`` high, with the edge at which it is captured, the edge at which
@@ -93,7 +93,8 @@ used in one place.
      - P(t) from the summer registers and enables held after edge t - 2
    * - ``PHASE_PIN``
      - 1
-     - ``cdr_pred_phase`` after edge t + 1 shows P(t)
+     - ``cdr_pred_phase`` after edge t + 1 shows P(t), or zero when the
+       configuration held after edge t has PRED_OFF set
    * - ``WORD_PHASE``
      - 4
      - a word captured at T uses the ramp from P(T - 5) to P(T - 4)
@@ -135,6 +136,10 @@ changed.
    * - a and g read back
      - Recorded for every slot, enabled or not, as the regfile holds them at
        R, before a write that the slot takes.
+   * - PRED_OFF
+     - Applied at the pin alone, with the configuration held before the
+       edge that registers the pin. P(t), the ramp, the words and the
+       slots are computed as without it.
    * - summer mask
      - Applied at the input of the first tree stage with the enables held
        before the edge that registers it. A tone disabled at edge B leaves
@@ -183,7 +188,11 @@ that it lands in and then kept, that a write to a running tone is refused,
 that a tone enabled together with FREEZE starts from zero state with its
 stored a and g, and that a core frozen from its first configuration keeps
 every seed while s and y follow the resonator recurrence on the stage
-equations' output. It also checks that the sizes in
+equations' output. For PRED_OFF it checks that ``cdr_pred_phase`` is zero
+from the edge after the boundary that sets it to the boundary that clears it
+and shows P again from the edge after that, that P, the slots and the words
+do not change, and that CTRL bit 2 is read into the configuration. It also
+checks that the sizes in
 ``pjc_pkg`` agree with the model's.
 
 ``python3 model/test_loop.py`` runs the closed-loop checks (about two
diff --git a/model/make_cases.py b/model/make_cases.py
index b484ca5..8ad89c3 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -23,7 +23,7 @@ FULL_SCALE = (-64, 63)
 
 CTRL = 0x000
 TONE_EN = 0x004
-CTRL_FIELDS = 0x0000FF03
+CTRL_FIELDS = 0x0000FF07
 FREEZE = 1 << 1
 
 
@@ -65,8 +65,8 @@ class Case:
     landings: list = field(default_factory=list)
 
 
-def control(run, ka, kg, freeze=0):
-    return run | (freeze << 1) | (ka << 8) | (kg << 12)
+def control(run, ka, kg, freeze=0, pred_off=0):
+    return run | (freeze << 1) | (pred_off << 2) | (ka << 8) | (kg << 12)
 
 
 def tone_address(tone, gain):
@@ -408,7 +408,59 @@ def frozen(engines):
     return case
 
 
-CASES = (workload, partial, half, idle, gaps, saturation, tones, run_edge, latency, freeze, freeze_edge, frozen)
+def boundaries(case):
+    first = case.change_line + CHANGE_DELAY
+    return [first + model.FRAME * i for i in range(ALTERNATIVES)]
+
+
+def predoff_set(engines):
+    # PRED_OFF set under live traffic, with words, so that the interpolator shows it unchanged
+    tone_enable = all_tones(engines)
+    case = mid_run("predoff_set", 111, engines, tone_enable, tone_enable, control(1, 7, 8),
+                   control(1, 7, 8, pred_off=1), count=2400, change=1000)
+
+    def pin_only(result, alternatives):
+        words = [(word.edge, word.data) for word in result.words]
+        for edge, alternative in zip(boundaries(case), alternatives):
+            if [(word.edge, word.data) for word in alternative.words] != words:
+                return f"the words change with PRED_OFF applied at {edge}"
+            if alternative.predicted != result.predicted:
+                return f"the sum changes with PRED_OFF applied at {edge}"
+            # a zero one edge early or late must show
+            if not (result.phase[edge] and result.phase[edge + 1]):
+                return f"cdr_pred_phase is zero next to the edge after {edge} without PRED_OFF"
+            if any(alternative.phase[edge + 1:]):
+                return f"cdr_pred_phase not zero after the edge after {edge}"
+    case.checks.append(pin_only)
+    return case
+
+
+def predoff_clear(engines):
+    # PRED_OFF and FREEZE from the first configuration on, both cleared together under live error, with no word
+    tone_enable = all_tones(engines)
+    case = mid_run("predoff_clear", 112, engines, tone_enable, tone_enable, control(1, 7, 8, freeze=1, pred_off=1),
+                   control(1, 7, 8), count=1200, change=400)
+    case.lines = [Line(0, line.adc_data, line.cdr_pd_error) for line in case.lines]
+    tone_count = model.CONTEXTS * engines
+
+    def released(result, alternatives):
+        if any(result.phase):
+            return "cdr_pred_phase not zero with PRED_OFF set"
+        for tone in range(tone_count):
+            if {slot[4:] for slot in result.slots if slot[1] == tone} != {tuple(case.tones[tone])}:
+                return f"tone {tone}: a or g leaves its seed while frozen"
+        for edge, alternative in zip(boundaries(case), alternatives):
+            if any(alternative.phase[:edge + 1]) or not alternative.phase[edge + 1]:
+                return f"cdr_pred_phase does not return at the edge after {edge}"
+            moved = {slot[1] for slot in alternative.slots if slot[0] > edge and slot[4:] != tuple(case.tones[slot[1]])}
+            if len(moved) < tone_count - 1:
+                return f"only {len(moved)} tones adapt after FREEZE is cleared at {edge}"
+    case.checks.append(released)
+    return case
+
+
+CASES = (workload, partial, half, idle, gaps, saturation, tones, run_edge, latency, freeze, freeze_edge, frozen,
+         predoff_set, predoff_clear)
 
 
 # files
diff --git a/model/pjc_model.py b/model/pjc_model.py
index 7e2fb53..03e03b6 100644
--- a/model/pjc_model.py
+++ b/model/pjc_model.py
@@ -52,7 +52,7 @@ DECIMATED = 4        # D[j] registered at E + 4, E = 8j + 7
 READ = 2             # context c of frame j read at R = E + 2 + c
 WRITE_BACK = 7       # write-back and summer tone register at R + 7
 SUM = 2              # P(t) from the tone registers and enables held after t - 2
-PHASE_PIN = 1        # cdr_pred_phase after t + 1 shows P(t)
+PHASE_PIN = 1        # cdr_pred_phase after t + 1 shows P(t), or 0 if PRED_OFF is held after t
 WORD_PHASE = 4       # word captured at T uses the ramp from P(T - 5) to P(T - 4)
 EQ_OUT = 5           # word captured at T shown on eq_data after T + 5
 
@@ -89,10 +89,12 @@ class Config:
     ka: int = 0
     kg: int = 0
     freeze: int = 0
+    pred_off: int = 0
 
     @classmethod
     def from_registers(cls, ctrl, tone_enable, tones):
-        return cls(ctrl & 1, tone_enable & ((1 << tones) - 1), (ctrl >> 8) & 15, (ctrl >> 12) & 15, (ctrl >> 1) & 1)
+        return cls(ctrl & 1, tone_enable & ((1 << tones) - 1), (ctrl >> 8) & 15, (ctrl >> 12) & 15, (ctrl >> 1) & 1,
+                   (ctrl >> 2) & 1)
 
     def enabled(self, tone):
         return (self.tone_enable >> tone) & 1
@@ -378,7 +380,7 @@ def simulate(lines, initial, tones, banks, changes=None, engines=ENGINES, writes
     def predicted_at(edge):
         return predicted[edge] if edge >= 0 else 0
 
-    phase = [predicted_at(edge - PHASE_PIN) for edge in range(edges)]
+    phase = [0 if config(edge - PHASE_PIN).pred_off else predicted_at(edge - PHASE_PIN) for edge in range(edges)]
 
     # interpolator
     kept = [0] * KEPT
diff --git a/model/test_model.py b/model/test_model.py
index e9ba63a..00f8f85 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -21,8 +21,8 @@ def flat_banks(row=0):
     return [[row] * model.ROWS for _ in range(model.PAIRS)]
 
 
-def enable(*tones, run=1, ka=0, kg=0, freeze=0):
-    return Config(run, sum(1 << tone for tone in tones), ka, kg, freeze)
+def enable(*tones, run=1, ka=0, kg=0, freeze=0, pred_off=0):
+    return Config(run, sum(1 << tone for tone in tones), ka, kg, freeze, pred_off)
 
 
 # front end
@@ -294,6 +294,33 @@ def test_first_slot_clears_state():
     assert not any(result.phase[600:]), "state not cleared in the first enabled slot"
 
 
+def test_pred_off_at_the_pin():
+    # PRED_OFF applied at B zeroes cdr_pred_phase from the edge after B, and cleared at C it shows P(C) after C + 1;
+    # the sum, the words and the slots are those without it
+    rng = random.Random(12)
+    tones = [(rng.randint(60000, 130000), rng.randint(2000, 20000)) for _ in range(model.CONTEXTS)]
+    lines = error_lines(random_errors(13, 600), valid=1)
+    running = enable(*range(model.CONTEXTS), ka=7, kg=8)
+    off = enable(*range(model.CONTEXTS), ka=7, kg=8, pred_off=1)
+    set_at, clear_at = 240, 400
+    free = model.simulate(lines, running, tones, flat_banks(model.pack((5, -9, 30, 2), model.COEF_W)), engines=1)
+    gated = model.simulate(lines, running, tones, flat_banks(model.pack((5, -9, 30, 2), model.COEF_W)),
+                           {set_at: off, clear_at: running}, engines=1)
+    assert all(free.phase[edge] for edge in (set_at, set_at + 1, clear_at, clear_at + 1)), "phase too quiet"
+    assert gated.phase[:set_at + 1] == free.phase[:set_at + 1]
+    assert not any(gated.phase[set_at + 1:clear_at + 1])
+    assert gated.phase[clear_at + 1:] == free.phase[clear_at + 1:]
+    assert gated.phase[clear_at + 1] == free.predicted[clear_at]
+    assert gated.predicted == free.predicted and gated.slots == free.slots
+    assert [(word.edge, word.data, word.index) for word in gated.words] == \
+        [(word.edge, word.data, word.index) for word in free.words]
+
+
+def test_pred_off_from_registers():
+    assert Config.from_registers(0x8707, 0x3, 8) == Config(1, 0x3, 7, 8, 1, 1)
+    assert Config.from_registers(0xfffffffb, 0xff, 8).pred_off == 0
+
+
 # interpolator
 
 def test_interpolator_word_by_hand():
diff --git a/rtl/pjc.sv b/rtl/pjc.sv
index 9e93a7c..cf44b3e 100644
--- a/rtl/pjc.sv
+++ b/rtl/pjc.sv
@@ -37,8 +37,8 @@ module pjc
   output logic [15:0] scan_out
 );
 
-  // request data carries a bank row or the tone enables
-  localparam int DATA_W = TONES > ROW_W ? TONES : ROW_W;
+  // request data carries a bank row, or the tone enables with PRED_OFF above them
+  localparam int DATA_W = TONES + 1 > ROW_W ? TONES + 1 : ROW_W;
 
   logic core_rst_n_async;
   logic core_rst_n_sync;
@@ -49,6 +49,7 @@ module pjc
 
   logic cfg_run;
   logic cfg_freeze;
+  logic cfg_pred_off;
   logic [TONES-1:0] cfg_tone_enable;
   logic [SHIFT_W-1:0] cfg_ka;
   logic [SHIFT_W-1:0] cfg_kg;
@@ -180,6 +181,7 @@ module pjc
     .core_rst(core_rst),
     .scan_en(scan_en),
     .tone_enable(cfg_tone_enable),
+    .pred_off(cfg_pred_off),
     .result_valid(result_valid),
     .result_enable(result_enable),
     .result_context(result_context),
@@ -255,6 +257,7 @@ module pjc
     .response_data(response_data),
     .cfg_run(cfg_run),
     .cfg_freeze(cfg_freeze),
+    .cfg_pred_off(cfg_pred_off),
     .cfg_tone_enable(cfg_tone_enable),
     .cfg_ka(cfg_ka),
     .cfg_kg(cfg_kg),
diff --git a/rtl/pjc_cdc.sv b/rtl/pjc_cdc.sv
index 7389afa..a24326b 100644
--- a/rtl/pjc_cdc.sv
+++ b/rtl/pjc_cdc.sv
@@ -23,6 +23,7 @@ module pjc_cdc
   // configuration
   output logic cfg_run,
   output logic cfg_freeze,
+  output logic cfg_pred_off,
   output logic [TONES-1:0] cfg_tone_enable,
   output logic [SHIFT_W-1:0] cfg_ka,
   output logic [SHIFT_W-1:0] cfg_kg,
@@ -197,12 +198,14 @@ module pjc_cdc
     if (local_rst) begin
       cfg_run <= 1'b0;
       cfg_freeze <= 1'b0;
+      cfg_pred_off <= 1'b0;
       cfg_tone_enable <= '0;
       cfg_ka <= '0;
       cfg_kg <= '0;
     end else if (state == APPLY && slot == 3'd7) begin
       cfg_run <= copy_address[0];
       cfg_freeze <= copy_address[9];
+      cfg_pred_off <= copy_data[TONES];
       cfg_ka <= copy_address[4:1];
       cfg_kg <= copy_address[8:5];
       cfg_tone_enable <= copy_data[TONES-1:0];
diff --git a/rtl/pjc_regs.sv b/rtl/pjc_regs.sv
index e33b43b..c3dc4d3 100644
--- a/rtl/pjc_regs.sv
+++ b/rtl/pjc_regs.sv
@@ -46,6 +46,7 @@ module pjc_regs
 
   logic ctrl_run;
   logic ctrl_freeze;
+  logic ctrl_pred_off;
   logic [SHIFT_W-1:0] ctrl_ka;
   logic [SHIFT_W-1:0] ctrl_kg;
   logic [TONES-1:0] tone_enable;
@@ -98,6 +99,7 @@ module pjc_regs
       6'd0: begin
         local_data[0] = ctrl_run;
         local_data[1] = ctrl_freeze;
+        local_data[2] = ctrl_pred_off;
         local_data[11:8] = ctrl_ka;
         local_data[15:12] = ctrl_kg;
       end
@@ -162,10 +164,12 @@ module pjc_regs
       end else begin
         request_address <= phase_address;
       end
-      if (resend_start || phase_config) begin
-        request_data <= DATA_W'(tone_enable);
+      if (resend_start) begin
+        request_data <= DATA_W'({ctrl_pred_off, tone_enable});
+      end else if (phase_config) begin
+        request_data <= DATA_W'({hwdata[2], tone_enable});
       end else begin
-        request_data <= hwdata[DATA_W-1:0];
+        request_data <= DATA_W'(hwdata[ROW_W-1:0]);
       end
     end
   end
@@ -189,6 +193,7 @@ module pjc_regs
     if (local_rst) begin
       ctrl_run <= 1'b0;
       ctrl_freeze <= 1'b0;
+      ctrl_pred_off <= 1'b0;
       ctrl_ka <= '0;
       ctrl_kg <= '0;
       tone_enable <= '0;
@@ -197,6 +202,7 @@ module pjc_regs
       if (channel_done && request_config && !response_error) begin
         ctrl_run <= request_address[0];
         ctrl_freeze <= request_address[9];
+        ctrl_pred_off <= request_data[TONES];
         ctrl_ka <= request_address[4:1];
         ctrl_kg <= request_address[8:5];
       end
diff --git a/rtl/pjc_summer.sv b/rtl/pjc_summer.sv
index 1e89e2d..09d56e4 100644
--- a/rtl/pjc_summer.sv
+++ b/rtl/pjc_summer.sv
@@ -5,6 +5,7 @@ module pjc_summer
   input  logic                                   core_rst,
   input  logic                                   scan_en,
   input  logic [TONES-1:0]                       tone_enable,
+  input  logic                                   pred_off,
   input  logic [ENGINES-1:0]                     result_valid,
   input  logic [ENGINES-1:0]                     result_enable,
   input  logic [ENGINES-1:0][2:0]                result_context,
@@ -131,7 +132,7 @@ module pjc_summer
       base <= '0;
       phase_index <= '0;
     end else begin
-      cdr_pred_phase <= phase;
+      cdr_pred_phase <= pred_off ? '0 : phase;
       phase_last <= phase;
       delta <= DELTA_W'(phase) - DELTA_W'(phase_last);
       base <= phase_last;
diff --git a/tb/pjc_tb.sv b/tb/pjc_tb.sv
index 8a461ba..da4b999 100644
--- a/tb/pjc_tb.sv
+++ b/tb/pjc_tb.sv
@@ -34,8 +34,9 @@ module pjc_tb;
   localparam logic [11:0] CTRL_ADDR = 12'h000;
   localparam logic [11:0] TONE_EN_ADDR = 12'h004;
   localparam logic [11:0] STATUS_ADDR = 12'h008;
-  localparam logic [31:0] CTRL_FIELDS = 32'h0000ff03;
+  localparam logic [31:0] CTRL_FIELDS = 32'h0000ff07;
   localparam logic [31:0] FREEZE = 32'h2;
+  localparam logic [31:0] PRED_OFF = 32'h4;
   localparam logic [31:0] CORE_READY = 32'h1;
   localparam logic [31:0] CONFIG_BUSY = 32'h2;
   localparam logic [31:0] STATUS_ENGINES = 32'(ENGINES) << 16;
@@ -267,6 +268,8 @@ module pjc_tb;
   drive_t drive_mode = DRIVE_IDLE;
   bit expect_quiet = 1'b0;
   string quiet_reason = "";
+  bit expect_phase_off = 1'b0;
+  string phase_off_reason = "";
   bit case_armed = 1'b0;
   bit case_done = 1'b0;
   int case_start = 0;
@@ -355,6 +358,9 @@ module pjc_tb;
     if (expect_quiet && core_edge > FUNCTIONAL_EDGE && (eq_valid || cdr_pred_phase != '0))
       fail($sformatf("%s: eq_valid %b, cdr_pred_phase 0x%03h at functional edge %0d, expected 0 and 0", quiet_reason,
                      eq_valid, cdr_pred_phase, core_index()));
+    if (expect_phase_off && cdr_pred_phase !== '0)
+      fail($sformatf("%s: cdr_pred_phase 0x%03h at edge %0d after rst_n rose, expected 0", phase_off_reason,
+                     cdr_pred_phase, core_edge));
 
     if (case_armed && !case_done) record_case(core_index());
     drive_inputs(core_index() + 1);
@@ -1373,6 +1379,124 @@ module pjc_tb;
     expect_release(case_ctrl);
   endtask
 
+  // PRED_OFF
+  // The pin must stay zero under live error while the tones, the sum and the sample path run on. Its exact edges
+  // are checked by the two cases, and here each reset alone with PRED_OFF set.
+  task automatic phase_off(input string reason);
+    phase_off_reason = reason;
+    expect_phase_off = 1'b1;
+  endtask
+
+  task automatic expect_words(input string when);
+    int words;
+    words = eq_seen;
+    repeat (WATCH_CYCLES) @(negedge clk);
+    if (eq_seen == words) fail($sformatf("%s: no eq word in %0d cycles", when, WATCH_CYCLES));
+  endtask
+
+  task automatic predoff_resets();
+    logic [31:0] running;
+    logic [31:0] off;
+    running = change_ctrl;
+    off = running | PRED_OFF | FREEZE;
+    watch_tones(case_tone_enable);
+    drive_mode = DRIVE_RANDOM;
+    expect_traffic("traffic before PRED_OFF is set");
+
+    // set together with FREEZE
+    write_word(CTRL_ADDR, off);
+    phase_off("PRED_OFF and FREEZE set");
+    expect_read(CTRL_ADDR, off & CTRL_FIELDS);
+    hold_watched();
+    expect_words("PRED_OFF and FREEZE set");
+    check_watched("frozen with PRED_OFF set");
+
+    // core reset alone, with a CTRL write that ends with ERROR and a tone read in the first cycle after the reset
+    phase_off("core reset with PRED_OFF set");
+    @(negedge clk);
+    rst_n = 1'b0;
+    bus_clear();
+    bus_add(1'b1, CTRL_ADDR, running, CHECK_RESPONSE, 1'b1, '0);
+    bus_read_word(CTRL_ADDR, off & CTRL_FIELDS);
+    fork
+      begin
+        repeat (6) @(negedge clk);
+        rst_n = 1'b1;
+      end
+      bus_run();
+    join
+    bus_clear();
+    bus_read_word(STATUS_ADDR, STATUS_ENGINES | CONFIG_BUSY);
+    bus_poll_last(CONFIG_BUSY, CONFIG_BUSY);
+    bus_read_word(tone_addr(watched_tone[0], 0), watched_held[0]);
+    bus_read_word(CTRL_ADDR, off & CTRL_FIELDS);
+    bus_read_word(STATUS_ADDR, STATUS_ENGINES | CORE_READY);
+    bus_run();
+    if (bus_accepted[1] != bus_completed[0]) fail("tone read not taken in the cycle after CONFIG_BUSY was seen");
+    check_flag_seen(bus_completed_time[0], "CONFIG_BUSY");
+    $display("core reset with PRED_OFF set: CTRL write refused, CONFIG_BUSY after %0d reads, tone read waited %0d cycles",
+             bus_polls[0] + 1, bus_waits[1]);
+    expect_words("PRED_OFF resent after the core reset");
+    check_watched("frozen with PRED_OFF after the core reset");
+
+    // cleared alone, so the frozen tones' prediction returns
+    expect_phase_off = 1'b0;
+    write_word(CTRL_ADDR, running | FREEZE);
+    expect_traffic("prediction after PRED_OFF is cleared");
+    check_watched("frozen after PRED_OFF is cleared");
+
+    // fabric reset alone: CTRL reads 0 while the core keeps PRED_OFF, and accesses presented during the reset are
+    // taken at the first edge after it
+    write_word(CTRL_ADDR, off);
+    phase_off("fabric reset with PRED_OFF set");
+    @(negedge hclk);
+    hresetn = 1'b0;
+    fork
+      begin
+        repeat (3) @(negedge hclk);
+        bus_clear();
+        bus_read_word(CTRL_ADDR, '0);
+        bus_read_word(TONE_EN_ADDR, '0);
+        bus_read_word(STATUS_ADDR, STATUS_ENGINES);
+        bus_read_word(tone_addr(watched_tone[1], 1), watched_held[3]);
+        bus_run();
+      end
+      begin
+        repeat (5) @(negedge hclk);
+        hresetn = 1'b1;
+      end
+    join
+    if (bus_accepted[0] != FUNCTIONAL_EDGE + 1)
+      fail($sformatf("access taken at edge %0d after hresetn rose, expected %0d", bus_accepted[0], FUNCTIONAL_EDGE + 1));
+    expect_words("PRED_OFF kept after the fabric reset, with CTRL at 0");
+    check_watched("frozen with PRED_OFF after the fabric reset");
+
+    // the interface's sequence restores CTRL with PRED_OFF, and a CTRL write with ERROR changes nothing
+    bus_clear();
+    bus_write_word(TONE_EN_ADDR, case_tone_enable);
+    bus_write_word(CTRL_ADDR, off);
+    bus_read_word(CTRL_ADDR, off & CTRL_FIELDS);
+    bus_read_word(STATUS_ADDR, STATUS_ENGINES | CORE_READY);
+    bus_add(1'b1, CTRL_ADDR, running, CHECK_RESPONSE, 1'b1, '0, 3'd1);
+    bus_read_word(CTRL_ADDR, off & CTRL_FIELDS);
+    bus_run();
+    expect_words("PRED_OFF after TONE_EN and CTRL were written again");
+    check_watched("frozen after TONE_EN and CTRL were written again");
+
+    expect_phase_off = 1'b0;
+    expect_release(running);
+    expect_traffic("prediction after PRED_OFF and FREEZE are cleared");
+  endtask
+
+  // PRED_OFF set and then cleared with FREEZE, each at a frame boundary that the case's alternatives pin down. Both
+  // domains are reset first, since the register run ends on a reset in scan mode, which moves the frame.
+  task automatic test_predoff();
+    bring_up();
+    run_case("predoff_set");
+    run_case("predoff_clear");
+    predoff_resets();
+  endtask
+
   // register runs
   logic [31:0] random_rows [0:BANK_WORDS-1];
   logic [31:0] random_tones [0:2*TONES-1];
@@ -1721,6 +1845,10 @@ module pjc_tb;
       "regmap": test_regmap();
       "workload", "partial", "half", "partial_half", "idle", "idle_latency", "gaps", "saturation", "tones", "run_edge",
         "core_reset", "fabric_reset", "freeze", "frozen": test_case();
+      "regmap_predoff": begin
+        test_regmap();
+        test_predoff();
+      end
       default: fail($sformatf("unknown test %s", test));
     endcase
 
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index b62e98e..b5af8b4 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -167,6 +167,26 @@ The counts are those of the generator run that wrote these files
        testbench reads every tone's seeds back after the case. It is the
        power check's frozen load and is not one of the design
        description's bench runs.
+   * - ``predoff_set``
+     - 2400
+     - 2392
+     - A mid-run change with L = 1000 under live traffic, every tone
+       enabled. CTRL2 sets PRED_OFF with RUN, KA and KG unchanged. The
+       generator fails unless every alternative has the words and the sum
+       of the case without the change, and unless ``cdr_pred_phase`` of the
+       case without the change is non-zero after each alternative's
+       boundary and after the edge that follows it, so that a zero one edge
+       early or late shows.
+   * - ``predoff_clear``
+     - 1200
+     - 0
+     - A mid-run change with L = 400 under live error and no word. Every
+       tone is enabled with PRED_OFF and FREEZE set in CTRL from the first
+       configuration on, and CTRL2 clears both. The generator fails if
+       ``cdr_pred_phase`` is non-zero or a or g leaves its seed before the
+       change, if in any alternative ``cdr_pred_phase`` is not zero up to
+       the boundary and non-zero after the edge that follows it, or if fewer
+       than all tones but one adapt after it.
 
 ``latency.txt`` holds the edge counts measured by the model from the edge
 that takes line 167:
@@ -193,7 +213,10 @@ needs zero kept samples.
 
 The testbench's ``idle_latency`` run plays ``idle`` and then ``latency``, its
 ``freeze`` run plays ``freeze_edge`` and then ``freeze``, and its
-``partial_half`` run plays ``partial`` and then ``half``. The three-engine
+``partial_half`` run plays ``partial`` and then ``half``. Its
+``regmap_predoff`` run is the register run followed by the PRED_OFF test,
+which resets both domains, plays ``predoff_set`` and ``predoff_clear`` and
+then takes each reset alone with PRED_OFF set, described below. The three-engine
 level runs ``partial_half`` in place of ``partial``, so that its bench keeps
 twelve runs. Between two
 cases of one run the error is held at zero for 64 cycles before every tone
@@ -253,3 +276,23 @@ the error is not live there, if fewer than all tones but one adapt in lines
 frozen one. The expected read data are the model's a and g as read in the
 slots of each window, so the reads while frozen include the written values
 of tone 29.
+
+PRED_OFF resets
+---------------
+
+After ``predoff_clear`` the testbench drives random words and error with
+every tone enabled, and checks that ``cdr_pred_phase`` is zero in every
+cycle while PRED_OFF should be in force. It sets PRED_OFF and FREEZE with one
+CTRL write and reads a and g of four tones. It then resets the core alone
+for six cycles with a CTRL write that clears PRED_OFF presented at once,
+which must end with ERROR and leave CTRL as it was, and reads a tone in the
+first cycle after the fabric sees the reset end. The configuration sent
+again must hold PRED_OFF, the words must flow and the four tones must keep
+a and g. PRED_OFF is then cleared alone, and ``cdr_pred_phase`` must show
+the frozen tones' prediction again within 96 cycles. With PRED_OFF set
+again it resets the fabric alone, and reads presented during the reset must
+be taken at its first edge, with CTRL and TONE_EN at 0 while the pin stays
+zero and the words flow. TONE_EN and then CTRL are written again as the
+interface description gives, a halfword write to CTRL must end with ERROR
+and change nothing, and last PRED_OFF and FREEZE are cleared together, after
+which the four tones' a or g and ``cdr_pred_phase`` must move.
