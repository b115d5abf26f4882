// Top-level testbench of the parallel interference canceller
`timescale 1ns/1ps

module pic_tb;

  import pic_pkg::*;

  // event kinds
  localparam int EVENT_WRITE = 0;
  localparam int EVENT_READ = 1;
  localparam int EVENT_MASKED_READ = 2;
  localparam int EVENT_ESTIMATE = 3;
  localparam int EVENT_RES_READY = 4;
  localparam int EVENT_SYM_READY = 5;
  localparam int EVENT_CORE_RESET = 6;
  localparam int EVENT_FE_RESET = 7;
  localparam int EVENT_END = 8;
  localparam int EVENT_SKIP = 9;

  // register addresses
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_WINDOW_CYCLES_MAX = 8'h04;
  localparam logic [7:0] ADDRESS_RES_DROP = 8'h0A;
  localparam logic [7:0] ADDRESS_SYM_DROP = 8'h0B;
  localparam logic [31:0] ID_VALUE = {16'h5049, 8'h01, 8'(LANES)};

  // final reads kept by the bench
  localparam int FINAL_NONE = 0;
  localparam int FINAL_ID = 1;
  localparam int FINAL_WINDOW_CYCLES = 2;
  localparam int FINAL_RES_DROP = 3;
  localparam int FINAL_SYM_DROP = 4;

  // timing
  localparam real FE_PERIOD_NS = 32.55;
  localparam int FE_IDLE_AFTER_RESET = 8;
  localparam int FE_CYCLES_PER_SAMPLE = 4;
  localparam real FE_SKIP_HALF_NS = 0.5;
  localparam int INITIAL_FE_RESET_CYCLES = 6;
  localparam int RELEASE_CYCLES = 2;
  localparam int REGISTER_TIMEOUT = 20000;
  localparam int QUIET_CYCLES = 8000;
  localparam int SETTLE_CYCLES = 4000;
  localparam int DRAIN_TIMEOUT = 60000;
  localparam int REPORT_LIMIT = 30;
  localparam logic [31:0] STRAY_SAMPLE = 32'h7f81_807f;

  typedef struct {
    int kind;
    int chip;
    int count;
    int offset;
    logic [7:0] address;
    logic [63:0] data;
    logic [31:0] mask;
    int line;
  } stimulus_t;

  typedef struct {
    logic write;
    logic [7:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic check;
    int final_slot;
    int line;
    int after_core_reset;
  } access_t;

  typedef struct {
    logic [63:0] data;
    int after_core_reset;
  } estimate_t;

  typedef logic [63:0] word_queue_t[$];
  typedef string string_queue_t[$];

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic fe_clk = 1'b0;
  logic fe_rst_n = 1'b1;
  logic fe_valid = 1'b0;
  logic [31:0] fe_data = '0;
  logic est_valid = 1'b0;
  logic [63:0] est_data = '0;
  logic est_ready;
  logic res_valid;
  logic [39:0] res_data;
  logic res_ready = 1'b1;
  logic sym_valid;
  logic [31:0] sym_data;
  logic sym_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  pic dut (
    .clk(clk),
    .rst_n(rst_n),
    .fe_clk(fe_clk),
    .fe_rst_n(fe_rst_n),
    .fe_valid(fe_valid),
    .fe_data(fe_data),
    .est_valid(est_valid),
    .est_data(est_data),
    .est_ready(est_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .sym_ready(sym_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // settings
  string test_name = "";
  string case_root = "tests/cases";
  string case_path = "";
  real clk_period_ns = 8.68;
  real fe_high_ns = 16.275;
  real fe_low_ns = 16.275;
  real clk_start_ns = 0.0;
  real fe_start_ns = 0.0;
  int seed = 1;
  int fe_drift_ps = 0;
  int fe_reset_delay = 0;
  int core_reset_delay = 0;
  int initial_core_reset_cycles = 8;
  bit print_figures = 1'b0;
  bit drops_res = 1'b0;
  bit drops_sym = 1'b0;
  bit valids_in_reset = 1'b0;
  bit configured = 1'b0;

  // case data
  logic [31:0] samples[$];
  stimulus_t stimulus[$];
  logic [39:0] expected_res[$];
  logic [31:0] expected_sym[$];
  int expected_window_start[$];
  int expected_window_length[$];
  int end_chip = -1;
  int skipped_chips = 0;

  // state between threads
  int error_count = 0;
  int chip_time = 0;
  int skip_left = 0;
  int clk_cycle = 0;
  bit front_end_done = 1'b0;
  bit bench_done = 1'b0;
  access_t register_queue[$];
  estimate_t estimate_queue[$];
  access_t deferred_accesses[$];
  estimate_t deferred_estimates[$];
  int core_resets_requested = 0;
  int core_resets_released = 0;
  bit res_ready_level = 1'b1;
  bit sym_ready_level = 1'b1;
  int core_reset_lengths[$];
  int core_reset_offsets[$];
  bit fe_release_seen = 1'b0;

  // checker state
  bit checks_armed = 1'b0;
  int cycles_since_release = 0;
  bit res_stalled = 1'b0;
  logic [39:0] res_stalled_data = '0;
  bit sym_stalled = 1'b0;
  logic [31:0] sym_stalled_data = '0;
  bit estimate_taken = 1'b0;
  bit access_busy = 1'b0;
  bit access_acked = 1'b0;
  access_t access_current;
  int access_start_cycle = 0;
  logic [31:0] final_value[5];
  bit final_seen[5];
  int register_reads_checked = 0;
  int last_transfer_cycle = 0;

  // residual and symbol bookkeeping
  int res_received = 0;
  int res_checked = 0;
  int res_windows_checked = 0;
  logic [39:0] res_window_words[$];
  int res_window = -1;
  int res_window_pointer = 0;
  bit res_window_counted = 1'b0;
  int res_drops = 0;
  bit res_gap_uncounted = 1'b0;
  bit res_lost = 1'b0;
  bit res_after_end = 1'b0;
  int res_not_judged = 0;
  int sym_received = 0;
  int sym_checked = 0;
  int sym_pointer = 0;
  int sym_drops = 0;
  bit sym_gap_uncounted = 1'b0;
  bit sym_lost = 1'b0;
  bit sym_after_end = 1'b0;
  int sym_not_judged = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= REPORT_LIMIT)
      $display("ERROR %0.3f ns chip %0d: %s", $realtime, chip_time, message);
  endfunction

  function automatic int unsigned scramble(int unsigned value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic word_queue_t read_words(string path, bit required);
    word_queue_t words;
    int file;
    string line;
    string_queue_t fields;
    int line_number;
    logic [63:0] word;
    file = $fopen(path, "r");
    if (file == 0) begin
      if (required)
        fail($sformatf("cannot open %s", path));
      return words;
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      fields = split_words(strip_comment(line));
      if (fields.size() == 0)
        continue;
      if (fields.size() != 1 || !is_number(fields[0], 1'b1)) begin
        fail($sformatf("%s line %0d not understood: %s", path, line_number, line));
        continue;
      end
      void'($sscanf(fields[0], "%h", word));
      words.push_back(word);
    end
    $fclose(file);
    return words;
  endfunction

  function automatic string strip_comment(string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#" || (line[i] == "/" && i + 1 < line.len() && line[i + 1] == "/"))
        return line.substr(0, i - 1);
    end
    return line;
  endfunction

  function automatic string_queue_t split_words(string line);
    string_queue_t words;
    string word;
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      // Space, tab, line feed and carriage return go by their codes, because not every
      // simulator reads escaped string literals alike.
      if (line[i] == 8'd32 || line[i] == 8'd9 || line[i] == 8'd10 || line[i] == 8'd13) begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(line[i])};
      end
    end
    if (word.len() > 0)
      words.push_back(word);
    return words;
  endfunction

  function automatic bit is_number(string word, bit hexadecimal);
    byte character;
    if (word.len() == 0)
      return 1'b0;
    for (int i = 0; i < word.len(); i++) begin
      character = word[i];
      if (!((character >= "0" && character <= "9") ||
            (hexadecimal && ((character >= "a" && character <= "f") ||
                             (character >= "A" && character <= "F")))))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void read_stimulus(string path);
    int file;
    int line_number;
    string line;
    string_queue_t words;
    string keyword;
    int operands;
    bit valid;
    logic [63:0] value[3];
    stimulus_t entry;
    int last_chip;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    last_chip = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      words = split_words(strip_comment(line));
      if (words.size() == 0)
        continue;
      keyword = words[0];
      operands = words.size() - 2;
      valid = words.size() >= 2 && is_number(words[1], 1'b0);
      if (valid)
        void'($sscanf(words[1], "%d", entry.chip));
      for (int i = 0; i < 3; i++) begin
        value[i] = '0;
        if (i < operands) begin
          if (!is_number(words[i + 2], 1'b1))
            valid = 1'b0;
          void'($sscanf(words[i + 2], "%h", value[i]));
        end
      end
      entry.count = 0;
      entry.offset = 0;
      entry.address = value[0][7:0];
      entry.data = '0;
      entry.mask = '1;
      entry.line = line_number;
      entry.kind = -1;
      if (keyword == "W" && operands == 2) begin
        entry.kind = EVENT_WRITE;
        entry.data = value[1];
      end else if (keyword == "R" && operands == 2) begin
        entry.kind = EVENT_READ;
        entry.data = value[1];
      end else if (keyword == "M" && operands == 3) begin
        entry.kind = EVENT_MASKED_READ;
        entry.mask = value[1][31:0];
        entry.data = value[2];
      end else if (keyword == "E" && operands == 1) begin
        entry.kind = EVENT_ESTIMATE;
        entry.data = value[0];
      end else if (keyword == "END" && operands == 0) begin
        entry.kind = EVENT_END;
      end else if ((operands == 1 || operands == 2) && is_number(words[2], 1'b0)) begin
        void'($sscanf(words[2], "%d", entry.count));
        if (operands == 2 && is_number(words[3], 1'b0))
          void'($sscanf(words[3], "%d", entry.offset));
        else if (operands == 2)
          valid = 1'b0;
        if (keyword == "RESREADY" && operands == 1)
          entry.kind = EVENT_RES_READY;
        else if (keyword == "SYMREADY" && operands == 1)
          entry.kind = EVENT_SYM_READY;
        else if (keyword == "CORERESET")
          entry.kind = EVENT_CORE_RESET;
        else if (keyword == "FERESET")
          entry.kind = EVENT_FE_RESET;
        else if (keyword == "SKIP" && operands == 1)
          entry.kind = EVENT_SKIP;
      end
      if (!valid || entry.kind < 0) begin
        fail($sformatf("%s line %0d not understood: %s", path, line_number, line));
        continue;
      end
      if (entry.chip < last_chip)
        fail($sformatf("%s line %0d is out of chip order", path, line_number));
      last_chip = entry.chip;
      if ((entry.kind == EVENT_CORE_RESET || entry.kind == EVENT_FE_RESET) && entry.count < 4)
        fail($sformatf("%s line %0d asks for a reset shorter than 4 cycles", path, line_number));
      if (entry.kind == EVENT_SKIP && entry.count < 1)
        fail($sformatf("%s line %0d skips no chip", path, line_number));
      if (entry.kind == EVENT_SKIP)
        skipped_chips += entry.count;
      if (entry.kind == EVENT_END && end_chip < 0)
        end_chip = entry.chip;
      stimulus.push_back(entry);
    end
    $fclose(file);
    if (end_chip < 0)
      fail($sformatf("%s has no END", path));
  endfunction

  function automatic void read_flags(string path);
    int file;
    string line;
    string_queue_t words;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      words = split_words(strip_comment(line));
      if (words.size() >= 2 && words[0] == "drops" && words[1] == "res")
        drops_res = 1'b1;
      if (words.size() >= 2 && words[0] == "drops" && words[1] == "sym")
        drops_sym = 1'b1;
      if (words.size() >= 1 && words[0] == "figures")
        print_figures = 1'b1;
      if (words.size() >= 3 && words[0] == "valids" && words[1] == "in" && words[2] == "reset")
        valids_in_reset = 1'b1;
    end
    $fclose(file);
  endfunction

  // expected windows start at each first-word flag
  function automatic void split_expected_windows();
    for (int i = 0; i < expected_res.size(); i++) begin
      if (expected_res[i][39] || i == 0) begin
        if (!expected_res[i][39])
          fail("expect_res.hex does not begin with a first word");
        expected_window_start.push_back(i);
        expected_window_length.push_back(0);
      end
      expected_window_length[expected_window_length.size() - 1]++;
    end
  endfunction

  // The sign-off runs +test=NAME for workload, delay63, split, streams, estimates, finger_move,
  // fe_reset, core_reset, resets, backpressure and registers, and once more
  // "+test=resets +seed=7 +fe_drift_ps=1" so that the resets meet other clock phases.

  // configuration
  initial begin : setup
    word_queue_t words;
    string flags;
    int unsigned state;
    for (int i = 0; i < 5; i++) begin
      final_value[i] = '0;
      final_seen[i] = 1'b0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fe_drift_ps=%d", fe_drift_ps));
    void'($value$plusargs("fe_reset_delay=%d", fe_reset_delay));
    void'($value$plusargs("core_reset_delay=%d", core_reset_delay));
    if ($test$plusargs("figures") || test_name == "workload")
      print_figures = 1'b1;
    if (test_name == "")
      fail("no +test=NAME given");
    case_path = {case_root, "/", test_name};

    // clock phases from the seed
    state = scramble(seed * 32'd2654435761 + 32'd12345);
    clk_start_ns = (state % 1000) * clk_period_ns / 1000.0;
    state = scramble(state);
    fe_start_ns = (state % 1000) * FE_PERIOD_NS / 1000.0;
    state = scramble(state);
    initial_core_reset_cycles = 8 + state % 5;
    fe_low_ns = FE_PERIOD_NS / 2.0 + fe_drift_ps / 1000.0;

    words = read_words({case_path, "/samples.hex"}, 1'b1);
    foreach (words[i])
      samples.push_back(words[i][31:0]);
    words = read_words({case_path, "/expect_res.hex"}, 1'b1);
    foreach (words[i])
      expected_res.push_back(words[i][39:0]);
    words = read_words({case_path, "/expect_sym.hex"}, 1'b1);
    foreach (words[i])
      expected_sym.push_back(words[i][31:0]);
    read_stimulus({case_path, "/stimulus.txt"});
    read_flags({case_path, "/case.txt"});
    split_expected_windows();
    if (end_chip >= 0 && samples.size() < 2 * (end_chip - skipped_chips))
      fail($sformatf("samples.hex has %0d samples, END at chip %0d needs %0d", samples.size(),
                     end_chip, 2 * (end_chip - skipped_chips)));

    $display("BENCH test %s seed %0d clk %0.3f ns fe_clk %0.3f ns phases %0.3f %0.3f ns",
             test_name, seed, clk_period_ns, fe_high_ns + fe_low_ns, clk_start_ns, fe_start_ns);
    flags = "";
    if (drops_res)
      flags = {flags, " drops res"};
    if (drops_sym)
      flags = {flags, " drops sym"};
    if (valids_in_reset)
      flags = {flags, " valids in reset"};
    $display("BENCH case %0d samples %0d events %0d residual words %0d windows %0d symbols%s",
             samples.size(), stimulus.size(), expected_res.size(), expected_window_start.size(),
             expected_sym.size(), flags);
    if (error_count > 0)
      finish_bench();
    configured = 1'b1;
  end

  // clocks
  initial begin : core_clock
    wait (configured);
    #(clk_start_ns);
    forever begin
      clk = 1'b1;
      #(clk_period_ns / 2.0);
      clk = 1'b0;
      #(clk_period_ns / 2.0);
    end
  end

  initial begin : front_end_clock
    wait (configured);
    #(fe_start_ns);
    forever begin
      fe_clk = 1'b1;
      #(fe_high_ns);
      fe_clk = 1'b0;
      #(fe_low_ns);
    end
  end

  // watchdog
  initial begin : watchdog
    real limit_ns;
    int fe_cycles;
    wait (configured);
    fe_cycles = 8 * end_chip + 200;
    foreach (stimulus[i]) begin
      if (stimulus[i].kind == EVENT_FE_RESET)
        fe_cycles += stimulus[i].count + stimulus[i].offset + FE_IDLE_AFTER_RESET + fe_reset_delay + 8;
    end
    limit_ns = fe_cycles * FE_PERIOD_NS + (DRAIN_TIMEOUT + 2 * REGISTER_TIMEOUT) * clk_period_ns;
    #(limit_ns);
    fail($sformatf("watchdog after %0.0f ns", limit_ns));
    finish_bench();
  end

  // Test mode is raised early in the first reset, where both reset synchronizers pass their
  // pins straight through, so every output must stay low as in functional mode.
  initial begin : scan_test_mode
    wait (configured);
    test_mode = 1'b1;
    repeat (2) @(negedge clk);
    test_mode = 1'b0;
  end

  // front end: samples, chip time and events
  // Accesses and estimates listed after a reset of the same chip wait until that reset ends,
  // while the resets themselves keep their offsets from the chip boundary.
  task automatic dispatch_events(output int fe_reset_cycles, output int fe_reset_offset, output bit stop);
    stimulus_t entry;
    access_t access;
    estimate_t estimate;
    bit after_fe_reset;
    int after_core_reset;
    fe_reset_cycles = 0;
    fe_reset_offset = 0;
    stop = 1'b0;
    after_fe_reset = 1'b0;
    after_core_reset = 0;
    while (stimulus.size() > 0 && stimulus[0].chip <= chip_time && !stop) begin
      entry = stimulus.pop_front();
      if (skip_left > 0)
        fail($sformatf("stimulus line %0d falls inside a skip", entry.line));
      access.write = 1'b0;
      access.address = entry.address;
      access.data = entry.data[31:0];
      access.mask = entry.mask;
      access.check = 1'b0;
      access.final_slot = FINAL_NONE;
      access.line = entry.line;
      access.after_core_reset = after_core_reset;
      estimate.data = entry.data;
      estimate.after_core_reset = after_core_reset;
      case (entry.kind)
        EVENT_WRITE, EVENT_READ, EVENT_MASKED_READ: begin
          access.write = (entry.kind == EVENT_WRITE);
          access.check = (entry.kind != EVENT_WRITE);
          if (after_fe_reset)
            deferred_accesses.push_back(access);
          else
            register_queue.push_back(access);
        end
        EVENT_ESTIMATE: begin
          if (after_fe_reset)
            deferred_estimates.push_back(estimate);
          else
            estimate_queue.push_back(estimate);
        end
        EVENT_RES_READY: res_ready_level = (entry.count != 0);
        EVENT_SYM_READY: sym_ready_level = (entry.count != 0);
        EVENT_CORE_RESET: begin
          core_reset_lengths.push_back(entry.count);
          core_reset_offsets.push_back(entry.offset + core_reset_delay);
          core_resets_requested++;
          after_core_reset = core_resets_requested;
        end
        EVENT_FE_RESET: begin
          fe_reset_cycles = entry.count;
          fe_reset_offset = entry.offset + fe_reset_delay;
          after_fe_reset = 1'b1;
        end
        // A skip sends zero samples on a front-end clock of 1 ns, so that a case reaches the
        // end of the frame in a short run. The block is stopped meanwhile, because it cannot
        // keep up with that rate.
        EVENT_SKIP: begin
          skip_left = entry.count;
          fe_high_ns = FE_SKIP_HALF_NS;
          fe_low_ns = FE_SKIP_HALF_NS;
        end
        EVENT_END: stop = 1'b1;
        default: fail("unknown event");
      endcase
    end
  endtask

  // With "valids in reset" the front end offers a stray valid in every cycle of the reset
  // and of the 8 cycles after it, which the block must drop. The last one meets the edge
  // just before the first sample is taken, where the reset synchronizer and the guard
  // counter together decide.
  task automatic pulse_fe_reset(int cycles);
    fe_rst_n = 1'b0;
    fe_valid = valids_in_reset;
    fe_data = STRAY_SAMPLE;
    repeat (cycles) @(negedge fe_clk);
    fe_rst_n = 1'b1;
    fe_release_seen = 1'b1;
    res_gap_uncounted = 1'b1;
    sym_gap_uncounted = 1'b1;
    while (deferred_accesses.size() > 0)
      register_queue.push_back(deferred_accesses.pop_front());
    while (deferred_estimates.size() > 0)
      estimate_queue.push_back(deferred_estimates.pop_front());
    repeat (FE_IDLE_AFTER_RESET) @(negedge fe_clk);
    fe_valid = 1'b0;
    fe_data = '0;
  endtask

  initial begin : front_end
    int fe_reset_cycles;
    int fe_reset_offset;
    bit stop;
    int sample_index;
    bit phase;
    wait (configured);
    fe_rst_n = 1'b0;
    @(negedge fe_clk);
    pulse_fe_reset(INITIAL_FE_RESET_CYCLES);
    sample_index = 0;
    phase = 1'b0;
    chip_time = 0;
    dispatch_events(fe_reset_cycles, fe_reset_offset, stop);
    if (fe_reset_cycles > 0) begin
      repeat (fe_reset_offset) @(negedge fe_clk);
      pulse_fe_reset(fe_reset_cycles);
    end
    while (!stop) begin
      if (skip_left == 0 && sample_index >= samples.size()) begin
        fail("samples.hex ran out");
        break;
      end
      fe_valid = 1'b1;
      if (skip_left > 0) begin
        fe_data = '0;
      end else begin
        fe_data = samples[sample_index];
        sample_index++;
      end
      phase = !phase;
      @(negedge fe_clk);
      fe_valid = 1'b0;
      if (!phase) begin
        chip_time++;
        if (skip_left > 0) begin
          skip_left--;
          if (skip_left == 0) begin
            fe_high_ns = FE_PERIOD_NS / 2.0;
            fe_low_ns = FE_PERIOD_NS / 2.0 + fe_drift_ps / 1000.0;
          end
        end
        dispatch_events(fe_reset_cycles, fe_reset_offset, stop);
        if (fe_reset_cycles > 0) begin
          // samples pause from the chip boundary, so the offset moves only the reset
          repeat (fe_reset_offset) @(negedge fe_clk);
          pulse_fe_reset(fe_reset_cycles);
          continue;
        end
      end
      repeat (FE_CYCLES_PER_SAMPLE - 1) @(negedge fe_clk);
    end
    fe_data = '0;
    front_end_done = 1'b1;
  end

  // core side drivers: reset, register master, estimates, ready levels
  initial begin : core_driver
    int reset_left;
    int delay_left;
    bit release_now;
    bit stimulus_reset;
    access_t access;
    estimate_t estimate;
    wait (configured);
    stimulus_reset = 1'b0;
    rst_n = 1'b0;
    reset_left = initial_core_reset_cycles;
    delay_left = -1;
    forever begin
      @(negedge clk);
      release_now = 1'b0;

      // core reset
      if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 0) begin
          rst_n = 1'b1;
          release_now = 1'b1;
          if (stimulus_reset)
            core_resets_released++;
        end
      end else if (core_reset_lengths.size() > 0) begin
        if (delay_left < 0)
          delay_left = core_reset_offsets.pop_front();
        if (delay_left == 0) begin
          rst_n = 1'b0;
          reset_left = core_reset_lengths.pop_front();
          stimulus_reset = 1'b1;
          delay_left = -1;
        end else begin
          delay_left--;
        end
      end

      // register master, one idle cycle between accesses
      if (access_busy && access_acked) begin
        reg_req = 1'b0;
        reg_we = 1'b0;
        reg_wdata = '0;
        access_busy = 1'b0;
        access_acked = 1'b0;
      end else if (!access_busy) begin
        if (register_queue.size() > 0 && register_queue[0].after_core_reset <= core_resets_released) begin
          access = register_queue.pop_front();
        end else if (register_queue.size() == 0 && (release_now || fe_release_seen)) begin
          // an access in the first cycle after each reset
          access.write = 1'b0;
          access.address = ADDRESS_ID;
          access.data = ID_VALUE;
          access.mask = '1;
          access.check = 1'b1;
          access.final_slot = FINAL_NONE;
          access.line = 0;
          access.after_core_reset = 0;
        end else begin
          access.line = -1;
        end
        if (access.line >= 0) begin
          access_current = access;
          access_busy = 1'b1;
          access_acked = 1'b0;
          access_start_cycle = clk_cycle;
          reg_req = 1'b1;
          reg_we = access.write;
          reg_addr = access.address;
          reg_wdata = access.write ? access.data : 32'h0;
        end
      end
      fe_release_seen = 1'b0;
      if (access_busy && !access_acked && clk_cycle - access_start_cycle > REGISTER_TIMEOUT) begin
        fail($sformatf("register access to %02h never acknowledged", access_current.address));
        finish_bench();
      end

      // estimates, held until taken
      if (est_valid && estimate_taken) begin
        est_valid = 1'b0;
        estimate_taken = 1'b0;
      end
      if (!est_valid && estimate_queue.size() > 0 &&
          estimate_queue[0].after_core_reset <= core_resets_released) begin
        estimate = estimate_queue.pop_front();
        est_data = estimate.data;
        est_valid = 1'b1;
      end

      // ready levels
      res_ready = res_ready_level;
      sym_ready = sym_ready_level;
    end
  end

  // residual checking
  function automatic bit window_matches(int window);
    int start;
    start = expected_window_start[window];
    if (res_window_words.size() > expected_window_length[window])
      return 1'b0;
    foreach (res_window_words[i]) begin
      if (res_window_words[i] !== expected_res[start + i])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // a window shorter than expected was cut
  function automatic void close_res_window();
    if (res_window >= 0) begin
      if (res_window_words.size() < expected_window_length[res_window])
        res_drops++;
      res_checked += res_window_words.size();
      res_windows_checked++;
    end
    res_window = -1;
    res_window_words.delete();
  endfunction

  // the received words so far must begin one of the remaining expected windows
  function automatic void find_res_window(int from);
    int found;
    found = -1;
    for (int window = from; window < expected_window_start.size(); window++) begin
      if (window_matches(window)) begin
        found = window;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("residual window from %010h (%0d words) matches no remaining expected window",
                     res_window_words[0], res_window_words.size()));
      res_lost = 1'b1;
      return;
    end
    if (res_window_counted)
      res_drops += found - res_window_pointer;
    res_window = found;
    res_window_pointer = found + 1;
  endfunction

  function automatic void take_res_window_word(logic [39:0] word);
    int position;
    if (res_lost)
      return;
    if (word[39] && front_end_done && res_window_pointer >= expected_window_start.size())
      res_after_end = 1'b1;
    if (res_after_end) begin
      close_res_window();
      res_not_judged++;
      return;
    end
    if (word[39]) begin
      close_res_window();
      res_window_words.push_back(word);
      res_window_counted = !res_gap_uncounted;
      res_gap_uncounted = 1'b0;
      find_res_window(res_window_pointer);
    end else if (res_window < 0) begin
      fail($sformatf("residual word %010h outside a window", word));
      res_lost = 1'b1;
    end else begin
      position = res_window_words.size();
      res_window_words.push_back(word);
      if (position >= expected_window_length[res_window] ||
          word !== expected_res[expected_window_start[res_window] + position]) begin
        // a later window may share this first word
        res_window_pointer = res_window;
        find_res_window(res_window + 1);
      end
    end
  endfunction

  function automatic void take_res_word(logic [39:0] word);
    res_received++;
    if (drops_res) begin
      take_res_window_word(word);
    end else if (res_received > expected_res.size()) begin
      // a window that begins after END is left unjudged
      if (res_received == expected_res.size() + 1)
        res_after_end = front_end_done && word[39];
      if (res_after_end)
        res_not_judged++;
      else if (res_received == expected_res.size() + 1)
        fail($sformatf("residual word %010h beyond the %0d expected", word, expected_res.size()));
    end else begin
      if (word !== expected_res[res_received - 1])
        fail($sformatf("residual word %0d is %010h, expected %010h", res_received - 1, word,
                       expected_res[res_received - 1]));
      else
        res_checked++;
      if (word[39])
        res_windows_checked++;
    end
  endfunction

  // symbol checking
  function automatic void take_sym_word(logic [31:0] word);
    int found;
    sym_received++;
    if (drops_sym) begin
      if (sym_lost)
        return;
      if (front_end_done && sym_pointer >= expected_sym.size()) begin
        sym_not_judged++;
        return;
      end
      found = -1;
      for (int i = sym_pointer; i < expected_sym.size(); i++) begin
        if (expected_sym[i] === word) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("soft symbol %08h is not among the expected ones that remain", word));
        sym_lost = 1'b1;
      end else begin
        if (!sym_gap_uncounted)
          sym_drops += found - sym_pointer;
        sym_gap_uncounted = 1'b0;
        sym_pointer = found + 1;
        sym_checked++;
      end
    end else if (sym_received > expected_sym.size()) begin
      if (sym_received == expected_sym.size() + 1)
        sym_after_end = front_end_done;
      if (sym_after_end)
        sym_not_judged++;
      else if (sym_received == expected_sym.size() + 1)
        fail($sformatf("soft symbol %08h beyond the %0d expected", word, expected_sym.size()));
    end else begin
      if (word !== expected_sym[sym_received - 1])
        fail($sformatf("soft symbol %0d is %08h, expected %08h", sym_received - 1, word,
                       expected_sym[sym_received - 1]));
      else
        sym_checked++;
    end
  endfunction

  // register acknowledge
  function automatic void take_ack(logic [31:0] data);
    access_t access;
    access = access_current;
    if (access.write) begin
      if (data !== 32'h0)
        fail($sformatf("write to %02h returned %08h", access.address, data));
      if (access.address == ADDRESS_RES_DROP)
        res_drops = 0;
      if (access.address == ADDRESS_SYM_DROP)
        sym_drops = 0;
    end else begin
      if ($isunknown(data))
        fail($sformatf("read of %02h returned %08h", access.address, data));
      if (access.check && (data & access.mask) !== (access.data & access.mask))
        fail($sformatf("read of %02h (stimulus line %0d) gave %08h, expected %08h under %08h",
                       access.address, access.line, data, access.data, access.mask));
      if (access.check)
        register_reads_checked++;
      if (access.final_slot != FINAL_NONE) begin
        final_value[access.final_slot] = data;
        final_seen[access.final_slot] = 1'b1;
      end
    end
  endfunction

  // monitors at the core clock
  always @(posedge clk) begin
    bit armed;
    armed = checks_armed;
    clk_cycle <= clk_cycle + 1;
    if (!rst_n) begin
      if (cycles_since_release != 0) begin
        // core reset begins: the drop counters clear and the outputs stop
        if (drops_res)
          close_res_window();
        res_drops = 0;
        sym_drops = 0;
        res_gap_uncounted = 1'b1;
        sym_gap_uncounted = 1'b1;
      end
      cycles_since_release = 0;

      // outputs are judged from the edge after reset has acted
      checks_armed = 1'b1;
      res_stalled = 1'b0;
      sym_stalled = 1'b0;
    end else if (cycles_since_release < 1000) begin
      cycles_since_release++;
    end

    if (armed) begin
      // no transfer during reset or the synchronizer's release
      if (!rst_n || cycles_since_release <= RELEASE_CYCLES) begin
        if (est_ready !== 1'b0 || res_valid !== 1'b0 || sym_valid !== 1'b0 || reg_ack !== 1'b0)
          fail($sformatf("outputs not low in core reset: est_ready %b res_valid %b sym_valid %b reg_ack %b",
                         est_ready, res_valid, sym_valid, reg_ack));
      end else begin
        if ($isunknown({est_ready, res_valid, sym_valid, reg_ack}))
          fail($sformatf("unknown control output: est_ready %b res_valid %b sym_valid %b reg_ack %b",
                         est_ready, res_valid, sym_valid, reg_ack));

        // residual output
        if (res_stalled && (res_valid !== 1'b1 || res_data !== res_stalled_data))
          fail("res_valid or res_data changed while res_ready was low");
        if (res_valid === 1'b1) begin
          if ($isunknown(res_data))
            fail($sformatf("res_data unknown: %010h", res_data));
          if (res_ready) begin
            take_res_word(res_data);
            last_transfer_cycle = clk_cycle;
          end
        end
        res_stalled = (res_valid === 1'b1) && !res_ready;
        res_stalled_data = res_data;

        // soft symbols
        if (sym_stalled && (sym_valid !== 1'b1 || sym_data !== sym_stalled_data))
          fail("sym_valid or sym_data changed while sym_ready was low");
        if (sym_valid === 1'b1) begin
          if ($isunknown(sym_data))
            fail($sformatf("sym_data unknown: %08h", sym_data));
          if (sym_ready) begin
            take_sym_word(sym_data);
            last_transfer_cycle = clk_cycle;
          end
        end
        sym_stalled = (sym_valid === 1'b1) && !sym_ready;
        sym_stalled_data = sym_data;

        // estimates
        if (est_valid && est_ready === 1'b1)
          estimate_taken = 1'b1;

        // register port
        if (reg_ack === 1'b1) begin
          if (!reg_req)
            fail("reg_ack without reg_req");
          else if (!access_busy || access_acked)
            fail("second reg_ack for one request");
          else begin
            take_ack(reg_rdata);
            access_acked = 1'b1;
          end
        end
      end
    end
  end

  // end of the case
  task automatic final_read(logic [7:0] address, int slot);
    access_t access;
    access.write = 1'b0;
    access.address = address;
    access.data = '0;
    access.mask = '0;
    access.check = 1'b0;
    access.final_slot = slot;
    access.line = 0;
    access.after_core_reset = 0;
    register_queue.push_back(access);
  endtask

  task automatic wait_registers_idle();
    while (register_queue.size() > 0 || access_busy)
      @(posedge clk);
  endtask

  initial begin : control
    int start;
    wait (configured);
    wait (front_end_done);
    wait_registers_idle();

    // drain the outputs
    start = clk_cycle;
    last_transfer_cycle = clk_cycle;
    if (drops_res || drops_sym) begin
      while (clk_cycle - last_transfer_cycle < QUIET_CYCLES && clk_cycle - start < DRAIN_TIMEOUT)
        @(posedge clk);
    end else begin
      while ((res_received < expected_res.size() || sym_received < expected_sym.size()) &&
             clk_cycle - last_transfer_cycle < QUIET_CYCLES && clk_cycle - start < DRAIN_TIMEOUT)
        @(posedge clk);
      repeat (SETTLE_CYCLES) @(posedge clk);
    end

    final_read(ADDRESS_ID, FINAL_ID);
    final_read(ADDRESS_WINDOW_CYCLES_MAX, FINAL_WINDOW_CYCLES);
    final_read(ADDRESS_RES_DROP, FINAL_RES_DROP);
    final_read(ADDRESS_SYM_DROP, FINAL_SYM_DROP);
    wait_registers_idle();
    repeat (4) @(posedge clk);
    check_totals();
    finish_bench();
  end

  function automatic void check_totals();
    if (final_value[FINAL_ID] !== ID_VALUE)
      fail($sformatf("ID reads %08h, expected %08h", final_value[FINAL_ID], ID_VALUE));
    if (drops_res) begin
      close_res_window();
      if (!res_gap_uncounted)
        res_drops += expected_window_start.size() - res_window_pointer;
      if (!res_lost && final_value[FINAL_RES_DROP][15:0] != 16'(res_drops))
        fail($sformatf("RES_DROP reads %0d, the bench counts %0d cut or skipped windows",
                       final_value[FINAL_RES_DROP][15:0], res_drops));
    end else if (res_received < expected_res.size()) begin
      fail($sformatf("%0d residual words received, %0d expected", res_received,
                     expected_res.size()));
    end
    if (drops_sym) begin
      if (!sym_gap_uncounted)
        sym_drops += expected_sym.size() - sym_pointer;
      if (!sym_lost && final_value[FINAL_SYM_DROP][15:0] != 16'(sym_drops))
        fail($sformatf("SYM_DROP reads %0d, the bench counts %0d missing symbols",
                       final_value[FINAL_SYM_DROP][15:0], sym_drops));
    end else if (sym_received < expected_sym.size()) begin
      fail($sformatf("%0d soft symbols received, %0d expected", sym_received,
                     expected_sym.size()));
    end
    if (print_figures && final_value[FINAL_WINDOW_CYCLES][15:0] == 16'h0)
      fail("WINDOW_CYCLES_MAX is 0 after the workload");
  endfunction

  task automatic finish_bench();
    if (bench_done)
      return;
    bench_done = 1'b1;
    if (print_figures && final_seen[FINAL_WINDOW_CYCLES] && final_seen[FINAL_ID]) begin
      $display("FIGURE window_cycles %0d", final_value[FINAL_WINDOW_CYCLES][15:0]);
      $display("FIGURE lanes %0d", final_value[FINAL_ID][7:0]);
    end
    $display("BENCH checked %0d of %0d residual words in %0d windows, %0d of %0d soft symbols, %0d register reads",
             res_checked, res_received, res_windows_checked, sym_checked, sym_received,
             register_reads_checked);
    if (drops_res || drops_sym)
      $display("BENCH drops counted: residual windows %0d, soft symbols %0d", res_drops, sym_drops);
    if (res_not_judged > 0 || sym_not_judged > 0)
      $display("BENCH after END and beyond the case, not judged: %0d residual words, %0d soft symbols",
               res_not_judged, sym_not_judged);
    if (error_count > 0) begin
      $display("BENCH FAIL %0d errors", error_count);
      $fatal(1, "BENCH FAIL");
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

endmodule
