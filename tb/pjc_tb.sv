module pjc_tb;
  import pjc_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_LINES = 4096;
  localparam int MAX_ALTERNATIVES = 4;
  localparam int SETUP_WORDS = 9 + MAX_ALTERNATIVES;
  localparam int TONE_WORDS = 64;
  localparam int BANK_WORDS = PAIRS * ROWS;
  localparam int ADC_W = SAMPLES * SAMPLE_W;
  localparam int EQ_W = SAMPLES * OUT_W;
  localparam int FUNCTIONAL_EDGE = 6;
  localparam int SCAN_FUNCTIONAL_EDGE = 2;
  localparam int FLAG_HOLD = 16;
  localparam int FABRIC_GUARD = 32;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam int ERROR_PATH_LIMIT = 16;
  localparam int SAMPLE_PATH = 5;
  localparam int BUS_SIZE = 1024;
  localparam int ACCESS_LIMIT = 400;
  localparam int POLL_LIMIT = 400;

  localparam logic [11:0] CTRL_ADDR = 12'h000;
  localparam logic [11:0] TONE_EN_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [31:0] CTRL_FIELDS = 32'h0000ff01;
  localparam logic [31:0] CORE_READY = 32'h1;
  localparam logic [31:0] CONFIG_BUSY = 32'h2;
  localparam logic [31:0] STATUS_ENGINES = 32'(ENGINES) << 16;
  localparam logic [31:0] TONE_MASK = 32'((64'd1 << TONES) - 1);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic adc_valid = 1'b0;
  logic [ADC_W-1:0] adc_data = '0;
  logic eq_valid;
  logic [EQ_W-1:0] eq_data;
  logic [ERROR_W-1:0] cdr_pd_error = '0;
  logic [PHASE_W-1:0] cdr_pred_phase;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // another slave's data phase, held only while this one has none
  logic hready_hold = 1'b0;
  assign hready = hreadyout & ~hready_hold;

  pjc dut (.*);

  // clocks
  real period_ns = 0.678;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.93;
    forever #1.25 hclk = ~hclk;
  end

  // verdict
  string test = "";
  int failures = 0;

  function automatic void fail(input string message);
    if (failures == 0) begin
      $display("%s: %s", test, message);
      $display("BENCH FAIL");
    end
    failures++;
    $finish;
  endfunction

  // edge counts, read only at falling edges
  int core_edge = 0;
  int core_fall_edge = 0;
  bit core_fell = 1'b0;
  realtime core_edge_time = 0;
  int fabric_edge = 0;
  int fabric_fall_edge = 0;
  int fabric_falls = 0;
  bit fabric_fell = 1'b0;

  always @(negedge rst_n) core_fell = 1'b1;

  // the core samples its reset flag high at the FLAG_HOLD edges from its first functional edge on
  realtime flag_fall_time = 0;

  always @(posedge clk) begin
    core_fall_edge = core_fell ? 1 : core_fall_edge + 1;
    core_fell = 1'b0;
    core_edge = rst_n ? core_edge + 1 : 0;
    core_edge_time = $realtime;
    if (core_edge == FUNCTIONAL_EDGE + FLAG_HOLD - 1) flag_fall_time = $realtime;
  end

  always @(negedge hresetn) begin
    fabric_fell = 1'b1;
    fabric_falls++;
  end

  always @(posedge hclk) begin
    fabric_fall_edge = fabric_fell ? 1 : fabric_fall_edge + 1;
    fabric_fell = 1'b0;
    fabric_edge = hresetn ? fabric_edge + 1 : 0;
  end

  function automatic int core_index();
    return core_edge - FUNCTIONAL_EDGE;
  endfunction

  // case files
  string case_name = "";
  logic [32:0] setup_words [0:SETUP_WORDS-1];
  logic [18:0] tone_words [0:TONE_WORDS-1];
  logic [28:0] bank_words [0:BANK_WORDS-1];
  logic [144:0] stimulus [0:MAX_LINES-1];
  logic [12:0] expected_phase [0:MAX_ALTERNATIVES*MAX_LINES-1];
  logic [144:0] expected_eq [0:MAX_ALTERNATIVES*MAX_LINES-1];

  int lines = 0;
  int alternatives = 0;
  int regions = 1;
  int change_line = 0;
  int change_base = 0;
  logic [31:0] case_tone_enable = '0;
  logic [31:0] case_ctrl = '0;
  logic [31:0] change_tone_enable = '0;
  logic [31:0] change_ctrl = '0;
  int expected_words [0:MAX_ALTERNATIVES-1];
  bit case_needs_banks = 1'b0;

  function automatic void need_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot open %s", path));
    else $fclose(fd);
  endfunction

  // every word starts with its top bit set, which no word of the file reaches
  `define PJC_TB_READ(path, memory, base) \
    begin \
      need_file(path); \
      for (int word = (base); word < $size(memory); word++) memory[word] = '1; \
      $readmemh(path, memory, base); \
    end

  `define PJC_TB_CHECK(path, memory, base, count) \
    begin \
      for (int word = 0; word < (count); word++) \
        if (memory[(base) + word][$bits(memory[0]) - 1]) \
          fail($sformatf("%s: word %0d of %0d missing or too wide", path, word, count)); \
      if ((base) + (count) < $size(memory) && !memory[(base) + (count)][$bits(memory[0]) - 1]) \
        fail($sformatf("%s holds more than %0d words", path, count)); \
    end

  `define PJC_TB_LOAD(path, memory, base, count) \
    begin \
      `PJC_TB_READ(path, memory, base) \
      `PJC_TB_CHECK(path, memory, base, count) \
    end

  // With a mid-run change, region i holds alternative i; without one, region 0 holds the case.
  task automatic load_case(input string name);
    string dir;
    string suffix;
    dir = {"tests/cases/", name, "/"};
    case_name = name;

    `PJC_TB_READ({dir, "setup.hex"}, setup_words, 0)
    if (setup_words[3][32]) fail($sformatf("%ssetup.hex: fewer than 4 words", dir));
    alternatives = int'(setup_words[3]);
    if (alternatives > MAX_ALTERNATIVES) fail($sformatf("%s: %0d alternatives", name, alternatives));
    `PJC_TB_CHECK({dir, "setup.hex"}, setup_words, 0, 9 + alternatives)
    case_tone_enable = setup_words[0][31:0];
    case_ctrl = setup_words[1][31:0];
    lines = int'(setup_words[2]);
    change_line = int'(setup_words[4]);
    change_tone_enable = setup_words[5][31:0];
    change_ctrl = setup_words[6][31:0];
    change_base = int'(setup_words[7]);
    if (lines < 16 || lines > MAX_LINES) fail($sformatf("%s: %0d lines", name, lines));

    `PJC_TB_LOAD({dir, "tones.hex"}, tone_words, 0, TONE_WORDS)
    `PJC_TB_LOAD({dir, "stimulus.hex"}, stimulus, 0, lines)

    regions = alternatives == 0 ? 1 : alternatives;
    case_needs_banks = 1'b0;
    for (int i = 0; i < regions; i++) begin
      expected_words[i] = int'(setup_words[alternatives == 0 ? 8 : 9 + i]);
      suffix = alternatives == 0 ? ".hex" : $sformatf("_%0d.hex", i);
      `PJC_TB_LOAD({dir, "phase", suffix}, expected_phase, i * MAX_LINES, lines)
      if (expected_words[i] > 0) begin
        `PJC_TB_LOAD({dir, "eq", suffix}, expected_eq, i * MAX_LINES, expected_words[i])
        case_needs_banks = 1'b1;
      end
    end
    if (case_needs_banks) `PJC_TB_LOAD({dir, "banks.hex"}, bank_words, 0, BANK_WORDS)
  endtask

  function automatic logic [31:0] tone_seed(input int tone, input bit gain);
    logic [17:0] value;
    value = tone_words[2 * tone + int'(gain)][17:0];
    return {{14{value[17]}}, value};
  endfunction

  function automatic logic [11:0] tone_addr(input int tone, input bit gain);
    return 12'(32'h100 + 8 * tone + 4 * int'(gain));
  endfunction

  function automatic logic [11:0] bank_addr(input int bank, input int row);
    return 12'(32'h400 + 32'h100 * bank + 4 * row);
  endfunction

  function automatic logic [31:0] bank_row(input int bank, input int row);
    return 32'(bank_words[ROWS * bank + row][ROW_W-1:0]);
  endfunction

  // core side: stimulus, recording and output rules
  typedef enum logic [2:0] {DRIVE_IDLE, DRIVE_RANDOM, DRIVE_RANDOM_UNTIL_RESET, DRIVE_WORDS, DRIVE_CASE} drive_t;
  drive_t drive_mode = DRIVE_IDLE;
  bit expect_quiet = 1'b0;
  string quiet_reason = "";
  bit case_armed = 1'b0;
  bit case_done = 1'b0;
  int case_start = 0;
  int line_driven = -1;
  logic [PHASE_W-1:0] observed_phase [0:MAX_LINES-1];
  logic [EQ_W-1:0] observed_eq [0:MAX_LINES-1];
  int observed_eq_edge [0:MAX_LINES-1];
  int observed_words = 0;
  realtime line_time [0:MAX_LINES-1];
  int eq_seen = 0;
  int phase_seen = 0;
  bit core_live = 1'b0;
  logic [EQ_W-1:0] eq_last = '0;

  function automatic logic [ADC_W-1:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void drive_inputs(input int next);
    int line;
    line = next - case_start;
    if (drive_mode == DRIVE_RANDOM_UNTIL_RESET && core_edge + 1 >= FUNCTIONAL_EDGE) drive_mode = DRIVE_IDLE;
    adc_data = random_word();
    adc_valid = 1'b0;
    cdr_pd_error = '0;
    case (drive_mode)
      DRIVE_CASE:
        if (line >= 0 && line < lines) begin
          adc_data = stimulus[line][ADC_W-1:0];
          adc_valid = stimulus[line][126];
          cdr_pd_error = stimulus[line][140:127];
          line_driven = line;
        end
      DRIVE_RANDOM, DRIVE_RANDOM_UNTIL_RESET: begin
        adc_valid = $urandom_range(7) != 0;
        cdr_pd_error = ERROR_W'($urandom_range(2047) - 1024);
      end
      DRIVE_WORDS: adc_valid = 1'b1;
      default: ;
    endcase
  endfunction

  function automatic void record_case(input int index);
    int line;
    if (index < case_start) begin
      if (eq_valid || cdr_pred_phase != '0)
        fail($sformatf("before line 0 of %s (edge %0d): eq_valid %b, cdr_pred_phase 0x%03h, expected 0 and 0",
                       case_name, index, eq_valid, cdr_pred_phase));
      return;
    end
    if (index < case_start + lines) begin
      observed_phase[index - case_start] = cdr_pred_phase;
      line_time[index - case_start] = core_edge_time;
    end
    if (eq_valid) begin
      line = index - SAMPLE_PATH - case_start;
      if (line < 0 || line >= lines || !stimulus[line][126])
        fail($sformatf("eq_valid after the edge of line %0d, but line %0d carried no valid word",
                       index - case_start, line));
      if (observed_words < MAX_LINES) begin
        observed_eq[observed_words] = eq_data;
        observed_eq_edge[observed_words] = index;
      end
      observed_words++;
    end
    if (index >= case_start + lines + 8) case_done = 1'b1;
  endfunction

  // outputs are counted only once the core has come out of a reset
  always @(negedge clk) begin
    if (core_live && eq_valid) eq_seen++;
    if (core_live && cdr_pred_phase != '0) phase_seen++;

    if (core_fall_edge >= 4 && core_edge <= FUNCTIONAL_EDGE && (eq_valid || cdr_pred_phase != '0))
      fail($sformatf("core reset: eq_valid %b, cdr_pred_phase 0x%03h at edge %0d after rst_n fell, expected 0 and 0",
                     eq_valid, cdr_pred_phase, core_fall_edge));
    if (core_live && ($isunknown(eq_valid) || $isunknown(cdr_pred_phase) || (eq_valid && $isunknown(eq_data))))
      fail($sformatf("unknown core output at edge %0d after rst_n rose: eq_valid %b, cdr_pred_phase %h", core_edge,
                     eq_valid, cdr_pred_phase));
    if (core_live && !eq_valid && eq_data !== eq_last)
      fail($sformatf("eq_data changed while eq_valid was low, at edge %0d after rst_n rose (%0d after it fell)",
                     core_edge, core_fall_edge));
    eq_last = eq_data;
    if (core_edge >= FUNCTIONAL_EDGE) core_live = 1'b1;

    if (expect_quiet && core_edge > FUNCTIONAL_EDGE && (eq_valid || cdr_pred_phase != '0))
      fail($sformatf("%s: eq_valid %b, cdr_pred_phase 0x%03h at functional edge %0d, expected 0 and 0", quiet_reason,
                     eq_valid, cdr_pred_phase, core_index()));

    if (case_armed && !case_done) record_case(core_index());
    drive_inputs(core_index() + 1);
  end

  // ahb-lite master: a list of transfers, each checked as it completes
  //
  // Loops that add transfers are marked unroll_disable. Verilator would otherwise unroll them
  // with the inlined transfer code and the generated model would take minutes to compile.
  typedef enum logic [1:0] {CHECK_NONE, CHECK_RESPONSE, CHECK_DATA} check_t;

  int bus_count = 0;
  logic bus_sel [0:BUS_SIZE-1];
  logic [1:0] bus_trans [0:BUS_SIZE-1];
  logic bus_write [0:BUS_SIZE-1];
  logic [2:0] bus_size [0:BUS_SIZE-1];
  logic [11:0] bus_addr [0:BUS_SIZE-1];
  logic [31:0] bus_wdata [0:BUS_SIZE-1];
  check_t bus_check [0:BUS_SIZE-1];
  bit bus_expect_error [0:BUS_SIZE-1];
  logic [31:0] bus_expected [0:BUS_SIZE-1];
  bit bus_no_wait [0:BUS_SIZE-1];
  logic [31:0] bus_poll_mask [0:BUS_SIZE-1];
  logic [31:0] bus_poll_value [0:BUS_SIZE-1];
  bit bus_done [0:BUS_SIZE-1];
  bit bus_error [0:BUS_SIZE-1];
  bit bus_abandoned [0:BUS_SIZE-1];
  logic [31:0] bus_rdata [0:BUS_SIZE-1];
  int bus_waits [0:BUS_SIZE-1];
  int bus_polls [0:BUS_SIZE-1];
  int bus_accepted [0:BUS_SIZE-1];
  int bus_completed [0:BUS_SIZE-1];
  realtime bus_completed_time [0:BUS_SIZE-1];
  bit bus_go = 1'b0;
  int bus_accepts = 0;

  function automatic void bus_clear();
    bus_count = 0;
  endfunction

  function automatic void bus_add(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                                  input check_t check, input bit error, input logic [31:0] expected,
                                  input logic [2:0] size = 3'd2, input logic [1:0] trans = NONSEQ,
                                  input logic sel = 1'b1);
    int i;
    i = bus_count;
    if (i >= BUS_SIZE) fail("too many transfers in one list");
    bus_sel[i] = sel;
    bus_trans[i] = trans;
    bus_write[i] = write;
    bus_size[i] = size;
    bus_addr[i] = addr;
    bus_wdata[i] = wdata;
    bus_check[i] = check;
    bus_expect_error[i] = error;
    bus_expected[i] = expected;
    bus_no_wait[i] = 1'b0;
    bus_poll_mask[i] = '0;
    bus_poll_value[i] = '0;
    bus_count++;
  endfunction

  function automatic void bus_write_word(input logic [11:0] addr, input logic [31:0] data);
    bus_add(1'b1, addr, data, CHECK_RESPONSE, 1'b0, '0);
  endfunction

  function automatic void bus_read_word(input logic [11:0] addr, input logic [31:0] expected);
    bus_add(1'b0, addr, '0, CHECK_DATA, 1'b0, expected);
  endfunction

  function automatic void bus_refused(input logic write, input logic [11:0] addr, input logic [2:0] size = 3'd2);
    bus_add(write, addr, 32'h00000a01, CHECK_RESPONSE, 1'b1, '0, size);
  endfunction

  function automatic void bus_no_wait_last();
    bus_no_wait[bus_count - 1] = 1'b1;
  endfunction

  // repeat the last read until the masked data matches
  function automatic void bus_poll_last(input logic [31:0] mask, input logic [31:0] value);
    bus_poll_mask[bus_count - 1] = mask;
    bus_poll_value[bus_count - 1] = value;
  endfunction

  function automatic string response_name(input bit error);
    if (error) return "ERROR";
    return "OKAY";
  endfunction

  function automatic string describe(input int i);
    string kind;
    kind = bus_write[i] ? "write" : "read";
    return $sformatf("%s 0x%03h (hsize %0d, htrans %0d)", kind, bus_addr[i], bus_size[i], bus_trans[i]);
  endfunction

  function automatic void bus_settle(input int i);
    if (bus_check[i] == CHECK_NONE) return;
    if (bus_error[i] !== bus_expect_error[i])
      fail($sformatf("%s: %s response, expected %s", describe(i), response_name(bus_error[i]),
                     response_name(bus_expect_error[i])));
    if (bus_check[i] == CHECK_DATA && !bus_error[i] && bus_rdata[i] !== bus_expected[i])
      fail($sformatf("%s: expected 0x%08h, observed 0x%08h", describe(i), bus_expected[i], bus_rdata[i]));
    if (bus_no_wait[i] && bus_waits[i] != 0)
      fail($sformatf("%s: %0d wait states, expected none", describe(i), bus_waits[i]));
  endfunction

  function automatic void bus_idle();
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
  endfunction

  // Everything is driven at the falling edge of hclk for the rising edge that follows, so the
  // next address is chosen from the data phase that completes at that same edge. A fabric
  // reset abandons the rest of the list.
  initial forever begin
    int issue;
    int active;
    int stalled;
    int falls;
    wait (bus_go);
    for (int i = 0; i < bus_count; i++) begin
      bus_done[i] = 1'b0;
      bus_error[i] = 1'b0;
      bus_abandoned[i] = 1'b0;
      bus_rdata[i] = '0;
      bus_waits[i] = 0;
      bus_polls[i] = 0;
      bus_accepted[i] = 0;
      bus_completed[i] = 0;
      bus_completed_time[i] = 0;
    end
    issue = 0;
    active = -1;
    stalled = 0;
    falls = fabric_falls;
    while (issue < bus_count || active >= 0) begin
      @(negedge hclk);
      if (fabric_falls != falls) begin
        // the write data of a data phase that had begun is still driven
        if (active >= 0 && bus_write[active]) hwdata = bus_wdata[active];
        for (int i = 0; i < bus_count; i++) bus_abandoned[i] = !bus_done[i];
        break;
      end

      if (active >= 0) begin
        if (bus_write[active]) hwdata = bus_wdata[active];
        if (hreadyout) begin
          bus_done[active] = 1'b1;
          bus_error[active] = hresp;
          bus_rdata[active] = hrdata;
          bus_completed[active] = fabric_edge + 1;
          bus_completed_time[active] = $realtime;
          if (!hresp && (hrdata & bus_poll_mask[active]) != bus_poll_value[active]) begin
            bus_polls[active]++;
            if (bus_polls[active] > POLL_LIMIT)
              fail($sformatf("%s: 0x%08h after %0d reads, waiting for 0x%08h under mask 0x%08h", describe(active),
                             hrdata, POLL_LIMIT, bus_poll_value[active], bus_poll_mask[active]));
            bus_done[active] = 1'b0;
            bus_waits[active] = 0;
            issue = active;
          end else begin
            bus_settle(active);
          end
          active = -1;
        end else begin
          bus_waits[active]++;
          if (bus_waits[active] > ACCESS_LIMIT)
            fail($sformatf("%s: no response after %0d hclk cycles", describe(active), ACCESS_LIMIT));
        end
      end

      if (issue < bus_count) begin
        hsel = bus_sel[issue];
        htrans = bus_trans[issue];
        hwrite = bus_write[issue];
        hsize = bus_size[issue];
        haddr = bus_addr[issue];
        if (hready) begin
          bus_accepted[issue] = fabric_edge + 1;
          bus_accepts++;
          active = issue;
          issue++;
          stalled = 0;
        end else begin
          stalled++;
          if (stalled > ACCESS_LIMIT) fail($sformatf("%s: address phase never taken", describe(issue)));
        end
      end else begin
        bus_idle();
      end
    end
    bus_idle();
    bus_go = 1'b0;
  end

  task automatic bus_run();
    bus_go = 1'b1;
    wait (!bus_go);
  endtask

  task automatic write_word(input logic [11:0] addr, input logic [31:0] data);
    bus_clear();
    bus_write_word(addr, data);
    bus_run();
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value);
    bus_clear();
    bus_read_word(addr, value);
    bus_run();
  endtask

  // bus protocol, in every run
  typedef enum logic [1:0] {PHASE_NONE, PHASE_READ, PHASE_WRITE} data_phase_t;
  data_phase_t data_phase = PHASE_NONE;
  bit error_first = 1'b0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) data_phase <= PHASE_NONE;
    else if (hready) data_phase <= !(hsel && htrans[1]) ? PHASE_NONE : hwrite ? PHASE_WRITE : PHASE_READ;
  end

  always @(negedge hclk) begin
    if (fabric_fall_edge >= 4 && fabric_edge < (scan_mode ? SCAN_FUNCTIONAL_EDGE : FUNCTIONAL_EDGE) && hreadyout)
      fail($sformatf("hreadyout high during fabric reset, %0d edges after hresetn fell", fabric_fall_edge));
    if (fabric_edge >= FUNCTIONAL_EDGE) begin
      if ($isunknown({hreadyout, hresp, hrdata}))
        fail($sformatf("unknown AHB output: hreadyout %b hresp %b hrdata %h", hreadyout, hresp, hrdata));
      if (error_first && !(hresp && hreadyout))
        fail($sformatf("ERROR response: hresp %b hreadyout %b in its second cycle, expected 1 1", hresp, hreadyout));
      if (!error_first && hresp && hreadyout)
        fail("ERROR response completed without its first cycle (hresp 1, hreadyout 0)");
      if (data_phase == PHASE_NONE && (!hreadyout || hresp))
        fail($sformatf("data phase of an IDLE, BUSY or unselected transfer: hreadyout %b hresp %b, expected 1 0",
                       hreadyout, hresp));
      if (hrdata != '0 && !(data_phase == PHASE_READ && hreadyout && !hresp))
        fail($sformatf("hrdata 0x%08h outside the last cycle of an OKAY read", hrdata));
      error_first = hresp && !hreadyout;
    end else begin
      error_first = 1'b0;
    end
  end

  // bring-up and configuration
  task automatic release_core();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // the fabric comes up first, so that it sees the core's reset flag fall
  task automatic bring_up();
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    repeat (FUNCTIONAL_EDGE + 4) @(negedge hclk);
    release_core();
    bus_clear();
    bus_read_word(STATUS_ADDR, STATUS_ENGINES | CORE_READY);
    bus_poll_last(CORE_READY, CORE_READY);
    bus_run();
  endtask

  task automatic seed_tones();
    bus_clear();
    /*verilator unroll_disable*/
    for (int k = 0; k < TONES; k++) begin
      bus_write_word(tone_addr(k, 0), tone_seed(k, 0));
      bus_write_word(tone_addr(k, 1), tone_seed(k, 1));
    end
    bus_run();
  endtask

  task automatic load_banks();
    bus_clear();
    /*verilator unroll_disable*/
    for (int i = 0; i < BANK_WORDS; i++) bus_write_word(bank_addr(i / ROWS, i % ROWS), bank_row(i / ROWS, i % ROWS));
    bus_run();
  endtask

  // four rows of every bank, with RUN at 0
  task automatic check_bank_sample();
    bus_clear();
    /*verilator unroll_disable*/
    for (int i = 0; i < BANK_WORDS; i++) if (i % ROWS % 21 == i / ROWS % 3)
      bus_read_word(bank_addr(i / ROWS, i % ROWS), bank_row(i / ROWS, i % ROWS));
    bus_run();
  endtask

  task automatic check_seeds(input logic [31:0] enabled);
    bus_clear();
    /*verilator unroll_disable*/
    for (int k = 0; k < TONES; k++) if (!enabled[k]) begin
      bus_read_word(tone_addr(k, 0), tone_seed(k, 0));
      bus_read_word(tone_addr(k, 1), tone_seed(k, 1));
    end
    bus_run();
  endtask

  task automatic apply_case_config();
    bus_clear();
    bus_write_word(TONE_EN_ADDR, case_tone_enable);
    bus_write_word(CTRL_ADDR, case_ctrl);
    bus_read_word(CTRL_ADDR, case_ctrl & CTRL_FIELDS);
    bus_read_word(TONE_EN_ADDR, case_tone_enable & TONE_MASK);
    bus_read_word(STATUS_ADDR, STATUS_ENGINES | CORE_READY);
    bus_run();
  endtask

  function automatic int spare_tone();
    for (int k = TONES - 1; k >= 0; k--) if (!case_tone_enable[k]) return k;
    return TONES - 1;
  endfunction

  // case playback
  realtime change_done_time = 0;

  task automatic arm_case();
    @(negedge clk);
    case_start = (core_index() / CONTEXTS + 3) * CONTEXTS;
    observed_words = 0;
    line_driven = -1;
    case_done = 1'b0;
    case_armed = 1'b1;
    expect_quiet = 1'b0;
    drive_mode = DRIVE_CASE;
  endtask

  task automatic mid_run_change();
    wait (line_driven >= change_line);
    bus_clear();
    bus_write_word(TONE_EN_ADDR, change_tone_enable);
    bus_write_word(CTRL_ADDR, change_ctrl);
    bus_run();
    change_done_time = bus_completed_time[1];
  endtask

  function automatic int first_sample_difference(input logic [EQ_W-1:0] a, input logic [EQ_W-1:0] b);
    for (int i = 0; i < SAMPLES; i++) if (a[OUT_W*i +: OUT_W] !== b[OUT_W*i +: OUT_W]) return i;
    return -1;
  endfunction

  function automatic string compare_case(input int region);
    int base;
    int words;
    string result;
    base = region * MAX_LINES;
    words = expected_words[region];
    result = "";
    for (int n = 0; n < lines; n++)
      if (observed_phase[n] !== expected_phase[base + n][PHASE_W-1:0]) begin
        result = $sformatf("cdr_pred_phase after line %0d: expected 0x%03h, observed 0x%03h", n,
                           expected_phase[base + n][PHASE_W-1:0], observed_phase[n]);
        break;
      end
    for (int w = 0; w < words && w < observed_words; w++)
      if (observed_eq[w] !== expected_eq[base + w][EQ_W-1:0]) begin
        result = {result, result == "" ? "" : "; ",
                  $sformatf("eq word %0d (input line %0d, first differing sample %0d): expected %036h, observed %036h",
                            w, observed_eq_edge[w] - SAMPLE_PATH - case_start,
                            first_sample_difference(observed_eq[w], expected_eq[base + w][EQ_W-1:0]),
                            expected_eq[base + w][EQ_W-1:0], observed_eq[w])};
        break;
      end
    if (observed_words != words)
      result = {result, result == "" ? "" : "; ", $sformatf("%0d eq words observed, %0d expected", observed_words, words)};
    return result;
  endfunction

  task automatic check_case();
    string result;
    int chosen;
    int agreeing;
    agreeing = 0;
    chosen = -1;
    for (int i = 0; i < regions; i++) begin
      result = compare_case(i);
      if (result == "") begin
        agreeing++;
        chosen = i;
      end else if (alternatives == 0) begin
        fail($sformatf("case %s, first mismatch: %s", case_name, result));
      end else begin
        $display("case %s, alternative %0d (applied at line %0d), first mismatch: %s", case_name, i,
                 change_base + 8 * i, result);
      end
    end
    if (alternatives == 0) begin
      $display("case %s: %0d lines and %0d eq words match", case_name, lines, observed_words);
      return;
    end
    if (agreeing != 1)
      fail($sformatf("case %s: %0d of %0d alternatives match, expected exactly one", case_name, agreeing, alternatives));
    $display("case %s: alternative %0d matches (configuration applied at line %0d), %0d eq words", case_name, chosen,
             change_base + 8 * chosen, observed_words);
    if (change_done_time <= line_time[change_base + 8 * chosen])
      fail($sformatf("the CTRL write completed at %0t, before the core applied it at line %0d (%0t)", change_done_time,
                     change_base + 8 * chosen, line_time[change_base + 8 * chosen]));
  endtask

  // fabric resets during a case
  // The core refuses a bank write and a write to an enabled tone on its own RUN and enables,
  // which the fabric reset leaves set while CTRL and TONE_EN read 0.
  typedef enum logic [1:0] {FLIGHT_TONE_READ, FLIGHT_TONE_WRITE, FLIGHT_CTRL_WRITE, FLIGHT_BANK_WRITE} flight_t;

  // A row that check_bank_sample leaves out, so that the write in flight does not disturb that check.
  localparam int FLIGHT_BANK = 5;
  localparam int FLIGHT_ROW = 40;

  // The first access after the reset reads another tone, so that a late acknowledge of the abandoned access
  // would complete it with the wrong data. The target of a write in flight must hold its old or its new value.
  task automatic fabric_reset_in_flight(input flight_t kind, input int spare, input int other, input int busy);
    int accepts;
    string in_flight;
    string outcome;
    logic [11:0] target;
    logic [31:0] old_value;
    logic [31:0] new_value;
    accepts = bus_accepts;
    case (kind)
      FLIGHT_TONE_READ: begin
        in_flight = "tone read";
        target = tone_addr(spare, 0);
        old_value = tone_seed(spare, 0);
      end
      FLIGHT_TONE_WRITE: begin
        in_flight = "tone write";
        target = tone_addr(spare, 1);
        old_value = tone_seed(spare, 1);
        new_value = {{14{~old_value[17]}}, ~old_value[17:0]};
      end
      FLIGHT_CTRL_WRITE: begin
        in_flight = "CTRL write";
        target = CTRL_ADDR;
      end
      default: begin
        in_flight = "bank write";
        target = bank_addr(FLIGHT_BANK, FLIGHT_ROW);
        old_value = bank_row(FLIGHT_BANK, FLIGHT_ROW);
        new_value = ~old_value & 32'h0fffffff;
      end
    endcase

    bus_clear();
    case (kind)
      FLIGHT_TONE_READ: bus_read_word(target, old_value);
      FLIGHT_CTRL_WRITE: bus_write_word(target, case_ctrl);
      default: bus_write_word(target, new_value);
    endcase
    // hresetn falls in the access's address phase, so that the fabric raises its request and then enters reset
    // at once, while the core may still be waiting for the tone's slot
    fork
      bus_run();
      begin
        wait (bus_accepts > accepts);
        hresetn = 1'b0;
      end
    join
    if (!bus_abandoned[0])
      fail($sformatf("the %s completed before the fabric reset, so none was in flight", in_flight));

    // presented during the reset, to be taken at the first edge after it
    fork
      begin
        repeat (3) @(negedge hclk);
        bus_clear();
        bus_read_word(tone_addr(other, 0), tone_seed(other, 0));
        bus_read_word(CTRL_ADDR, '0);
        bus_read_word(TONE_EN_ADDR, '0);
        bus_read_word(STATUS_ADDR, STATUS_ENGINES);
        if (kind != FLIGHT_BANK_WRITE) bus_refused(1'b1, bank_addr(0, 0));
        bus_refused(1'b1, tone_addr(busy, 0));
        if (kind == FLIGHT_TONE_WRITE || kind == FLIGHT_BANK_WRITE) bus_add(1'b0, target, '0, CHECK_NONE, 1'b0, '0);
        bus_run();
      end
      begin
        repeat (5) @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    if (bus_accepted[0] != FUNCTIONAL_EDGE + 1)
      fail($sformatf("access taken at edge %0d after hresetn rose, expected %0d", bus_accepted[0], FUNCTIONAL_EDGE + 1));
    if (bus_completed[0] <= FUNCTIONAL_EDGE + FABRIC_GUARD)
      fail($sformatf("tone access completed at edge %0d, inside the %0d-cycle guard", bus_completed[0], FABRIC_GUARD));
    $display("fabric reset at line %0d with a %s in flight: tone read taken at edge %0d, done at edge %0d", line_driven,
             in_flight, bus_accepted[0], bus_completed[0]);

    if (kind == FLIGHT_TONE_WRITE || kind == FLIGHT_BANK_WRITE) begin
      if (bus_error[bus_count - 1]
          || (bus_rdata[bus_count - 1] !== old_value && bus_rdata[bus_count - 1] !== new_value))
        fail($sformatf("%s abandoned by the fabric reset: 0x%03h reads 0x%08h (%s), expected 0x%08h or 0x%08h",
                       in_flight, target, bus_rdata[bus_count - 1], response_name(bus_error[bus_count - 1]), old_value,
                       new_value));
      outcome = bus_rdata[bus_count - 1] == new_value ? "carried out" : "dropped";
      $display("the %s in flight was %s", in_flight, outcome);
      if (kind == FLIGHT_TONE_WRITE) write_word(target, old_value);
    end
  endtask

  int flight_spare;
  int flight_other;
  int flight_busy;

  task automatic fabric_resets();
    flight_spare = spare_tone();
    flight_other = flight_spare - 1;
    while (flight_other > 0
           && (case_tone_enable[flight_other] || tone_seed(flight_other, 0) == tone_seed(flight_spare, 0)))
      flight_other--;
    flight_busy = 0;
    while (flight_busy < TONES - 1 && !case_tone_enable[flight_busy]) flight_busy++;
    if (case_tone_enable[flight_spare] || case_tone_enable[flight_other] || flight_other == flight_spare
        || !case_tone_enable[flight_busy])
      fail($sformatf("case %s needs an enabled and two disabled tones", case_name));
    wait (line_driven >= 64);
    fabric_reset_in_flight(FLIGHT_TONE_READ, flight_spare, flight_other, flight_busy);
    apply_case_config();
    fabric_reset_in_flight(FLIGHT_TONE_WRITE, flight_spare, flight_other, flight_busy);
    apply_case_config();
    fabric_reset_in_flight(FLIGHT_CTRL_WRITE, flight_spare, flight_other, flight_busy);
    apply_case_config();
    if (line_driven >= lines - 8) fail($sformatf("fabric resets ended at line %0d, after the stimulus", line_driven));
  endtask

  task automatic play_case();
    arm_case();
    fork
      wait (case_done);
      if (alternatives > 0) mid_run_change();
      if (test == "fabric_reset") fabric_resets();
    join
    case_armed = 1'b0;
  endtask

  // core resets before a case
  task automatic expect_traffic(input string when);
    int words;
    int phases;
    words = eq_seen;
    phases = phase_seen;
    repeat (12 * CONTEXTS) @(negedge clk);
    if (eq_seen == words || phase_seen == phases)
      fail($sformatf("%s: %0d eq words and %0d non-zero phases in %0d cycles", when, eq_seen - words,
                     phase_seen - phases, 12 * CONTEXTS));
  endtask

  task automatic core_reset_pulse();
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // the fabric may see the core's reset end two hclk edges after the flag falls, not earlier
  function automatic void check_flag_seen(input realtime seen, input string what);
    if (seen < flag_fall_time + 2.0 * HCLK_PERIOD_NS)
      fail($sformatf("%s %0.2f ns after the core's flag was last sampled high, before it can pass the synchronizer",
                     what, seen - flag_fall_time));
  endfunction

  task automatic core_resets();
    int spare;
    int accepts;
    int refused;
    int words;
    int phases;
    logic [31:0] run_ctrl;

    load_banks();
    seed_tones();
    spare = spare_tone();
    run_ctrl = case_ctrl | 32'h1;

    // live traffic after one control write
    write_word(TONE_EN_ADDR, case_tone_enable & ~(32'h1 << spare));
    write_word(CTRL_ADDR, run_ctrl);
    drive_mode = DRIVE_RANDOM;
    expect_traffic("traffic before the first core reset");

    // reset of several cycles, with a tone read arriving during it
    @(negedge clk);
    rst_n = 1'b0;
    bus_clear();
    bus_add(1'b0, tone_addr(spare, 0), '0, CHECK_RESPONSE, 1'b1, '0);
    fork
      begin
        repeat (6) @(negedge clk);
        rst_n = 1'b1;
      end
      bus_run();
    join

    // A second, one-cycle reset while the first one's flag is still held must start the hold again.
    if (core_edge > FUNCTIONAL_EDGE + FLAG_HOLD / 2)
      fail($sformatf("the first core reset ended %0d edges ago, too late for a second one inside its flag", core_edge));
    while (core_edge < FUNCTIONAL_EDGE + FLAG_HOLD / 2) @(negedge clk);
    core_reset_pulse();

    // STATUS is read on every cycle and the tone read follows in the cycle after
    // CONFIG_BUSY is first seen, the first in which the fabric sees the reset over.
    bus_clear();
    bus_read_word(STATUS_ADDR, STATUS_ENGINES | CONFIG_BUSY);
    bus_poll_last(CONFIG_BUSY, CONFIG_BUSY);
    bus_read_word(tone_addr(spare, 0), tone_seed(spare, 0));
    bus_read_word(STATUS_ADDR, STATUS_ENGINES | CORE_READY);
    bus_run();
    if (bus_accepted[1] != bus_completed[0]) fail("tone read not taken in the cycle after CONFIG_BUSY was seen");
    check_flag_seen(bus_completed_time[0], "CONFIG_BUSY");
    $display("two core resets: CONFIG_BUSY after %0d reads, %0.2f ns past the flag, tone read waited %0d cycles",
             bus_polls[0] + 1, bus_completed_time[0] - flag_fall_time, bus_waits[1]);
    expect_traffic("traffic after the first core reset");

    // one-cycle pulse while a tone write waits, after two control writes
    write_word(CTRL_ADDR, run_ctrl);
    repeat (4 * CONTEXTS) @(negedge clk);
    accepts = bus_accepts;
    bus_clear();
    bus_add(1'b1, tone_addr(spare, 0), ~tone_seed(spare, 0), CHECK_RESPONSE, 1'b1, '0);
    fork
      bus_run();
      begin
        wait (bus_accepts > accepts);
        core_reset_pulse();
        @(negedge clk);
        drive_mode = DRIVE_RANDOM_UNTIL_RESET;
        quiet_reason = "idle core after reset";
        expect_quiet = 1'b1;
      end
    join

    // refused while the fabric sees the reset flag, then the unchanged seed
    refused = 0;
    do begin
      bus_clear();
      bus_add(1'b0, tone_addr(spare, 0), '0, CHECK_NONE, 1'b0, '0);
      bus_run();
      if (bus_error[0]) refused++;
      if (refused > POLL_LIMIT) fail($sformatf("tone read refused %0d times after the core reset", refused));
    end while (bus_error[0]);
    if (bus_rdata[0] !== tone_seed(spare, 0))
      fail($sformatf("tone %0d after the refused write: expected 0x%08h, observed 0x%08h", spare, tone_seed(spare, 0),
                     bus_rdata[0]));
    check_flag_seen(bus_completed_time[0], "the first tone read served");
    expect_read(STATUS_ADDR, STATUS_ENGINES | CORE_READY);
    $display("core reset after two control writes: %0d tone reads refused, then the seed read back", refused);
    repeat (8 * CONTEXTS) @(negedge clk);
    expect_quiet = 1'b0;

    // Words taken here fill the kept samples, which the RUN rise below must clear before line 0. The
    // random error sets the tones ringing, and the zero error that follows clears the front end's history.
    words = eq_seen;
    drive_mode = DRIVE_RANDOM;
    repeat (8 * CONTEXTS) @(negedge clk);
    phases = phase_seen;
    drive_mode = DRIVE_WORDS;
    repeat (4 * CONTEXTS) @(negedge clk);
    drive_mode = DRIVE_IDLE;
    if (eq_seen == words) fail("no eq word after the second core reset, so RUN was not sent again");
    if (phase_seen - phases < 4 * CONTEXTS - 8)
      fail($sformatf("cdr_pred_phase non-zero after only %0d of %0d edges before the tones are disabled",
                     phase_seen - phases, 4 * CONTEXTS));
    write_word(TONE_EN_ADDR, 32'h0);
    write_word(CTRL_ADDR, 32'h0);

    // With every tone disabled the front end's clock stops on a zero history, so the live error that follows
    // must not reach it. The error stops before the tones are enabled again, and they start from zero state
    // and a zero decimated error. An output left in the summer, or an error taken while the front end should
    // have held, would show before line 0 or in the case.
    quiet_reason = "tones disabled and enabled again";
    expect_quiet = 1'b1;
    drive_mode = DRIVE_RANDOM;
    check_bank_sample();
    seed_tones();
    drive_mode = DRIVE_IDLE;
    apply_case_config();
  endtask

  // runs that play a case
  task automatic after_case();
    real figure;
    int window;
    case (test)
      "workload": begin
        if (observed_words == 0) fail("no eq word observed");
        window = observed_eq_edge[observed_words - 1] - observed_eq_edge[0] + 1;
        figure = real'(observed_words) / real'(window);
        $display("FIGURE words_per_cycle %0.4f", figure);
        if (figure < 1.0) fail($sformatf("%0d words in %0d cycles, below one word a cycle", observed_words, window));
      end
      "idle": begin
        if (eq_seen != 0) fail($sformatf("eq_valid high after %0d edges", eq_seen));
        if (phase_seen != 0) fail($sformatf("cdr_pred_phase non-zero after %0d edges", phase_seen));
      end
      "latency": check_latency();
      "fabric_reset": begin
        write_word(CTRL_ADDR, case_ctrl & ~32'h1);
        fabric_reset_in_flight(FLIGHT_BANK_WRITE, flight_spare, flight_other, flight_busy);
        check_bank_sample();
        check_seeds(case_tone_enable);
      end
      default: ;
    endcase
  endtask

  task automatic test_case();
    string name;
    name = test == "core_reset" ? "workload" : test == "fabric_reset" ? "partial" : test;
    load_case(name);
    bring_up();
    if (test == "core_reset") begin
      core_resets();
    end else begin
      seed_tones();
      if (case_needs_banks) load_banks();
      apply_case_config();
    end
    repeat (4 * CONTEXTS) @(negedge clk);
    play_case();
    check_case();
    after_case();
  endtask

  task automatic check_latency();
    int fd;
    int value;
    int step;
    int measured;
    int slot;
    int fill;
    int error_path;
    int figures [string];
    string text;
    string name;

    need_file("tests/cases/latency/latency.txt");
    fd = $fopen("tests/cases/latency/latency.txt", "r");
    while ($fgets(text, fd) > 0) begin
      if (text.len() >= 2 && text.substr(0, 1) == "//") continue;
      if ($sscanf(text, "%s %d", name, value) == 2) figures[name] = value;
      else if (text.len() > 1) fail($sformatf("latency.txt: cannot read '%s'", text));
    end
    $fclose(fd);
    if (!figures.exists("step_line") || !figures.exists("phase_change") || !figures.exists("word_captured") ||
        !figures.exists("word_shown"))
      fail("latency.txt lacks one of step_line, phase_change, word_captured, word_shown");

    step = -1;
    for (int n = 0; n < lines && step < 0; n++) if (stimulus[n][140:127] != '0) step = n;
    if (step != figures["step_line"])
      fail($sformatf("the error steps at line %0d, latency.txt names line %0d", step, figures["step_line"]));
    measured = -1;
    for (int n = step + 1; n < lines && measured < 0; n++)
      if (observed_phase[n] != observed_phase[n - 1]) measured = n - step;
    if (measured < 0) fail("cdr_pred_phase never changes after the step");

    // A word taken at edge T uses the phase shown after T - 3, and its bank address is registered
    // at T - 1. The frame fill and the wait for the first enabled slot are not counted.
    slot = CONTEXTS;
    for (int k = 0; k < TONES; k++) if (case_tone_enable[k] && k % CONTEXTS < slot) slot = k % CONTEXTS;
    fill = CONTEXTS - 1 - (case_start + step) % CONTEXTS;
    error_path = measured + 2 - fill - slot;
    $display("latency: step at line %0d, cdr_pred_phase changes %0d edges later (latency.txt %0d)", step, measured,
             figures["phase_change"]);
    $display("latency: word taken %0d edges after the step (latency.txt %0d), shown after %0d (latency.txt %0d)",
             measured + 3, figures["word_captured"], measured + 3 + SAMPLE_PATH, figures["word_shown"]);
    $display("latency: error path %0d cycles to the bank address (limit %0d), sample path %0d (limit 6)", error_path,
             ERROR_PATH_LIMIT, SAMPLE_PATH);
    if (measured != figures["phase_change"])
      fail($sformatf("cdr_pred_phase changes %0d edges after the step, latency.txt gives %0d", measured,
                     figures["phase_change"]));
    if (measured + 3 != figures["word_captured"] || measured + 3 + SAMPLE_PATH != figures["word_shown"])
      fail("latency.txt's word figures differ from the phase change plus the sample path");
    if (error_path > ERROR_PATH_LIMIT)
      fail($sformatf("error path of %0d cycles exceeds the limit of %0d", error_path, ERROR_PATH_LIMIT));
  endtask

  // register runs
  logic [31:0] random_rows [0:BANK_WORDS-1];
  logic [31:0] random_tones [0:2*TONES-1];

  task automatic write_random_tones();
    bus_clear();
    /*verilator unroll_disable*/
    for (int k = 0; k < TONES; k++) begin
      bus_write_word(tone_addr(k, 0), random_tones[2 * k]);
      bus_write_word(tone_addr(k, 1), random_tones[2 * k + 1]);
    end
    bus_run();
  endtask

  task automatic check_random_tones();
    bus_clear();
    /*verilator unroll_disable*/
    for (int i = 0; i < 2 * TONES; i++)
      bus_read_word(tone_addr(i / 2, i % 2), {{14{random_tones[i][17]}}, random_tones[i][17:0]});
    bus_run();
  endtask

  // every row when all is set, else the rows that the register run writes
  task automatic write_random_rows(input bit all);
    bus_clear();
    /*verilator unroll_disable*/
    for (int i = 0; i < BANK_WORDS; i++) if (all || i % ROWS == (7 * (i / ROWS)) % ROWS)
      bus_write_word(bank_addr(i / ROWS, i % ROWS), random_rows[i]);
    bus_run();
  endtask

  task automatic check_random_rows(input bit all);
    bus_clear();
    /*verilator unroll_disable*/
    for (int i = 0; i < BANK_WORDS; i++) if (all || i % ROWS == (7 * (i / ROWS)) % ROWS)
      bus_read_word(bank_addr(i / ROWS, i % ROWS), random_rows[i] & 32'h0fffffff);
    bus_run();
  endtask

  task automatic test_banks();
    logic [31:0] enabled;

    bring_up();
    foreach (random_rows[i]) random_rows[i] = $urandom;
    foreach (random_tones[i]) random_tones[i] = $urandom;
    write_random_rows(1'b1);
    check_random_rows(1'b1);
    write_random_tones();

    // RUN 1: every bank refuses reads and writes
    write_word(CTRL_ADDR, 32'h1);
    bus_clear();
    /*verilator unroll_disable*/
    for (int b = 0; b < PAIRS; b++) begin
      bus_refused(1'b1, bank_addr(b, (5 * b + 3) % ROWS));
      bus_refused(1'b0, bank_addr(b, (5 * b + 3) % ROWS));
    end
    bus_run();

    // enabled tones refuse writes, a disabled one takes them
    enabled = 32'h1 | (32'h1 << (TONES - 1)) | (32'h1 << (CONTEXTS + 3));
    write_word(TONE_EN_ADDR, enabled);
    write_word(CTRL_ADDR, 32'h1);
    bus_clear();
    /*verilator unroll_disable*/
    for (int k = 0; k < TONES; k++) if (enabled[k]) begin
      bus_refused(1'b1, tone_addr(k, 0));
      bus_refused(1'b1, tone_addr(k, 1));
    end
    random_tones[4] = $urandom;
    bus_write_word(tone_addr(2, 0), random_tones[4]);

    // tones at or above TONES do not exist
    /*verilator unroll_disable*/
    for (int k = TONES; k < 32; k++) begin
      bus_refused(1'b1, tone_addr(k, 0));
      bus_refused(1'b0, tone_addr(k, 0));
      bus_refused(1'b1, tone_addr(k, 1));
      bus_refused(1'b0, tone_addr(k, 1));
    end
    bus_run();

    check_random_tones();
    write_word(TONE_EN_ADDR, 32'h0);
    write_word(CTRL_ADDR, 32'h0);
    check_random_rows(1'b1);
  endtask

  task automatic expect_reset_values(input logic [31:0] status);
    bus_clear();
    bus_read_word(CTRL_ADDR, '0);
    bus_no_wait_last();
    bus_read_word(TONE_EN_ADDR, '0);
    bus_no_wait_last();
    bus_read_word(STATUS_ADDR, status);
    bus_no_wait_last();
    bus_read_word(12'h00c, '0);
    bus_read_word(12'h0fc, '0);
    bus_run();
  endtask

  // A read presented during a fabric reset is taken at the first edge after it. In scan mode hreadyout must
  // already be low when the read is presented.
  task automatic read_through_fabric_reset(input int present, input int low, input int first_edge,
                                           input string mode);
    hresetn = 1'b0;
    fork
      begin
        repeat (present) @(negedge hclk);
        if (scan_mode && hreadyout) fail($sformatf("%shreadyout high %0d edges after hresetn fell", mode, present));
        bus_clear();
        bus_read_word(CTRL_ADDR, '0);
        bus_run();
      end
      begin
        repeat (low) @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    if (bus_accepted[0] != first_edge + 1)
      fail($sformatf("%sread taken at edge %0d after hresetn rose, expected %0d", mode, bus_accepted[0],
                     first_edge + 1));
  endtask

  // CONFIG_BUSY once the fabric sees the core's reset over, then CORE_READY
  task automatic wait_config_resent();
    bus_clear();
    bus_read_word(STATUS_ADDR, STATUS_ENGINES | CONFIG_BUSY);
    bus_poll_last(CONFIG_BUSY, CONFIG_BUSY);
    bus_read_word(STATUS_ADDR, STATUS_ENGINES | CORE_READY);
    bus_poll_last(CORE_READY, CORE_READY);
    bus_run();
  endtask

  task automatic test_regmap();
    logic [11:0] unmapped [0:7];
    logic [11:0] targets [0:2];

    #0.1;
    rst_n = 1'b0;
    read_through_fabric_reset(3, 8, FUNCTIONAL_EDGE, "");

    // reset values, and core accesses refused while the core is in reset
    expect_reset_values(STATUS_ENGINES);
    bus_clear();
    bus_refused(1'b0, tone_addr(0, 0));
    bus_refused(1'b1, tone_addr(1, 1));
    bus_refused(1'b0, bank_addr(0, 0));
    bus_refused(1'b1, bank_addr(8, 63));
    bus_run();

    release_core();
    wait_config_resent();

    // reserved words
    bus_clear();
    /*verilator unroll_disable*/
    for (int a = 'h00c; a < 'h100; a += 4) begin
      bus_write_word(12'(a), 32'hffffffff);
      bus_read_word(12'(a), '0);
    end
    bus_run();

    // CTRL and TONE_EN fields, back to back
    write_word(CTRL_ADDR, 32'hffffffff);
    if (bus_waits[0] == 0) fail("CTRL write completed with no wait state, before the core could take it");
    bus_clear();
    bus_read_word(CTRL_ADDR, CTRL_FIELDS);
    bus_no_wait_last();
    bus_write_word(CTRL_ADDR, 32'h00005a00);
    bus_read_word(CTRL_ADDR, 32'h00005a00);
    bus_write_word(CTRL_ADDR, 32'h0);
    bus_write_word(TONE_EN_ADDR, 32'hffffffff);
    bus_no_wait_last();
    bus_read_word(TONE_EN_ADDR, TONE_MASK);
    bus_no_wait_last();
    bus_write_word(TONE_EN_ADDR, 32'h5a5a5a5a);
    bus_no_wait_last();
    bus_read_word(TONE_EN_ADDR, 32'h5a5a5a5a & TONE_MASK);
    bus_read_word(CTRL_ADDR, '0);
    bus_write_word(TONE_EN_ADDR, 32'h0);
    bus_read_word(TONE_EN_ADDR, '0);
    bus_read_word(STATUS_ADDR, STATUS_ENGINES | CORE_READY);
    bus_no_wait_last();
    bus_run();

    // The interface description gives no response for a write to STATUS, so only its effect is checked.
    bus_clear();
    bus_add(1'b1, STATUS_ADDR, 32'hffffffff, CHECK_NONE, 1'b0, '0);
    bus_read_word(STATUS_ADDR, STATUS_ENGINES | CORE_READY);
    bus_run();
    $display("write to STATUS: %s response", response_name(bus_error[0]));

    // tone words of 18 bits read sign-extended, bank rows of 28 bits
    foreach (random_tones[i]) random_tones[i] = $urandom;
    random_tones[0] = 32'h0001ffff;
    random_tones[1] = 32'hfffe0000;
    write_random_tones();
    check_random_tones();
    foreach (random_rows[i]) random_rows[i] = i % 2 ? $urandom : 32'hffffffff;
    write_random_rows(1'b0);
    check_random_rows(1'b0);

    // refused transfers, none with an effect
    unmapped = '{12'h200, 12'h204, 12'h2a8, 12'h3fc, 12'hd00, 12'hd04, 12'he54, 12'hffc};
    bus_clear();
    /*verilator unroll_disable*/
    foreach (unmapped[i]) begin
      bus_refused(1'b1, unmapped[i]);
      bus_refused(1'b0, unmapped[i]);
    end
    /*verilator unroll_disable*/
    for (int k = TONES; k < 32; k++) begin
      bus_refused(1'b1, tone_addr(k, 0));
      bus_refused(1'b0, tone_addr(k, 1));
    end
    targets = '{CTRL_ADDR, tone_addr(3, 1), bank_addr(4, 28)};
    /*verilator unroll_disable*/
    foreach (targets[i]) begin
      /*verilator unroll_disable*/
      for (int size = 0; size < 8; size++) if (size != 2) begin
        bus_refused(1'b1, targets[i], 3'(size));
        bus_refused(1'b0, targets[i], 3'(size));
      end
      /*verilator unroll_disable*/
      for (int offset = 1; offset < 4; offset++) begin
        bus_refused(1'b1, targets[i] + 12'(offset));
        bus_refused(1'b0, targets[i] + 12'(offset));
        bus_refused(1'b1, targets[i] + 12'(offset), 3'd0);
      end
    end
    bus_run();

    // IDLE, BUSY and unselected transfers: zero-wait OKAY, no effect
    bus_clear();
    bus_add(1'b1, CTRL_ADDR, 32'h00000a01, CHECK_RESPONSE, 1'b0, '0, 3'd2, IDLE);
    bus_no_wait_last();
    bus_add(1'b1, TONE_EN_ADDR, 32'h3, CHECK_RESPONSE, 1'b0, '0, 3'd2, BUSY);
    bus_no_wait_last();
    bus_add(1'b1, tone_addr(0, 0), 32'h3, CHECK_RESPONSE, 1'b0, '0, 3'd2, NONSEQ, 1'b0);
    bus_no_wait_last();
    bus_add(1'b1, bank_addr(0, 0), 32'h3, CHECK_RESPONSE, 1'b0, '0, 3'd2, BUSY);
    bus_no_wait_last();
    bus_add(1'b0, CTRL_ADDR, '0, CHECK_RESPONSE, 1'b0, '0, 3'd2, IDLE);
    bus_no_wait_last();
    bus_run();

    // a transfer held off by hready from another slave is never taken
    @(negedge hclk);
    hready_hold = 1'b1;
    hsel = 1'b1;
    htrans = NONSEQ;
    hwrite = 1'b1;
    hsize = 3'd2;
    haddr = CTRL_ADDR;
    hwdata = 32'h00000a01;
    repeat (3) @(negedge hclk);
    bus_idle();
    hready_hold = 1'b0;

    expect_reset_values(STATUS_ENGINES | CORE_READY);
    check_random_tones();
    check_random_rows(1'b0);

    // fabric reset after the registers were written
    write_word(TONE_EN_ADDR, 32'h5);
    write_word(CTRL_ADDR, 32'h00003401);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (6) @(negedge hclk);
    hresetn = 1'b1;
    repeat (FUNCTIONAL_EDGE) @(negedge hclk);
    expect_reset_values(STATUS_ENGINES);

    // In scan mode the reset ports reach the local reset registers directly, so a domain is in reset from the
    // second edge after its port falls and leaves it at the second edge after the port rises.
    write_word(CTRL_ADDR, 32'h00003401);
    scan_mode = 1'b1;
    core_reset_pulse();
    wait_config_resent();

    @(negedge hclk);
    read_through_fabric_reset(2, 4, SCAN_FUNCTIONAL_EDGE, "scan mode: ");
    expect_reset_values(STATUS_ENGINES);
    scan_mode = 1'b0;
  endtask

  // main
  real watchdog_us = 40.0;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "none";
      fail("no +test=NAME given");
    end
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: not finished after %0.0f us", watchdog_us));
      end
    join_none

    case (test)
      "banks": test_banks();
      "regmap": test_regmap();
      "workload", "partial", "half", "idle", "gaps", "saturation", "tones", "latency", "run_edge", "core_reset",
        "fabric_reset": test_case();
      default: fail($sformatf("unknown test %s", test));
    endcase

    repeat (4) @(negedge hclk);
    $display("simulated %0.1f us", $realtime / 1000.0);
    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
