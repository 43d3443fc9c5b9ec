`timescale 1ns/1ps

module tsu_tb;

  import tsu_pkg::*;

  localparam int MAX_TRIANGLES = 8192;
  localparam int MAX_CONFIGS = 64;
  localparam int MAX_RING_STEPS = 1024;
  localparam int MAX_PIXELS = 16384;
  localparam int PIXEL_WIDTH = 48;
  localparam int CONFIG_REGISTERS = 10;
  localparam int CONFIG_WIDTH = 32 * CONFIG_REGISTERS;
  localparam int EXPECTED_WIDTH = NUM_PORTS + RESULT_WIDTH;
  localparam int RESET_DEPTH = 4;
  localparam int RING_DELAY = NUM_TILES + 6;
  localparam int WARMUP_CYCLES = 256;
  localparam int WINDOW_CYCLES = 4000;
  localparam int ROTATED = 1000;
  localparam int IDLE_LATENCY = 34;
  localparam int FAR = 1 << 30;
  localparam real RCLK_PERIOD_NS = 5.0;

  localparam logic [7:0] ADDR_COMMIT = {RING_NODE_TOP, REG_COMMIT};
  localparam logic [7:0] ADDR_STATUS = {RING_NODE_TOP, REG_STATUS};

  localparam int MUST_PASS = 0;
  localparam int MAY_DROP = 1;
  localparam int MUST_DROP = 2;

  localparam int PACKET_OPEN = 0;
  localparam int PACKET_PASSED = 1;
  localparam int PACKET_DROPPED = 2;

  localparam int READY_ON = 0;
  localparam int READY_OFF = 1;
  localparam int READY_RANDOM = 2;

  localparam int PRESENT_ALWAYS = 0;
  localparam int PRESENT_IF_OLD = 1;
  localparam int PRESENT_IF_NEW = 2;

  localparam int OUTCOME_UNKNOWN = -1;
  localparam int OUTCOME_OLD = 0;
  localparam int OUTCOME_NEW = 1;
  localparam int OUTCOME_INVALID = 2;

  typedef struct {
    int triangle;
    int accepted;
    int window;
    int kind;
  } expectation_t;

  typedef struct {
    int id;
    bit write;
    logic [7:0] addr;
    logic [31:0] data;
    int reset_cycles;
  } request_t;

  typedef struct {
    int id;
    bit write;
    logic [7:0] addr;
    logic [31:0] data;
    int sample_edge;
    int rule;
  } packet_t;

  // clocks
  logic gclk = 1'b0;
  logic rclk = 1'b0;
  real gclk_period_ns = 0.694;

  initial begin
    void'($value$plusargs("period_ns=%f", gclk_period_ns));
    forever #(gclk_period_ns / 2.0) gclk = ~gclk;
  end

  // the offset keeps rclk edges off gclk edges in the first cycles
  initial begin
    #(0.2135);
    forever #(RCLK_PERIOD_NS / 2.0) rclk = ~rclk;
  end

  // design under test
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;
  logic pa_valid = 1'b0;
  logic pa_ready;
  logic [TRIANGLE_WIDTH-1:0] pa_data = '0;
  logic [NUM_PORTS-1:0] sconv_valid;
  logic [NUM_PORTS-1:0] sconv_ready = '0;
  logic [RESULT_WIDTH-1:0] sconv_data [NUM_PORTS];
  logic ring_in_valid = 1'b0;
  logic ring_in_write = 1'b0;
  logic [7:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_write;
  logic [7:0] ring_out_addr;
  logic [31:0] ring_out_data;

  tsu_top dut (
    .gclk          (gclk),
    .rclk          (rclk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pa_valid      (pa_valid),
    .pa_ready      (pa_ready),
    .pa_data       (pa_data),
    .sconv0_valid  (sconv_valid[0]),
    .sconv0_ready  (sconv_ready[0]),
    .sconv0_data   (sconv_data[0]),
    .sconv1_valid  (sconv_valid[1]),
    .sconv1_ready  (sconv_ready[1]),
    .sconv1_data   (sconv_data[1]),
    .sconv2_valid  (sconv_valid[2]),
    .sconv2_ready  (sconv_ready[2]),
    .sconv2_data   (sconv_data[2]),
    .sconv3_valid  (sconv_valid[3]),
    .sconv3_ready  (sconv_ready[3]),
    .sconv3_data   (sconv_data[3]),
    .ring_in_valid (ring_in_valid),
    .ring_in_write (ring_in_write),
    .ring_in_addr  (ring_in_addr),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_addr (ring_out_addr),
    .ring_out_data (ring_out_data)
  );

  // run state
  string test_name = "";
  string cases_dir = "tests/cases";
  int seed = 1;
  int unsigned random_state = 32'h1234_5678;
  int errors = 0;
  bit failed = 1'b0;
  string first_error = "";
  int cycle = 0;
  int redge = 0;
  real watchdog_ns = 0.0;

  // vector set
  string set_name = "";
  logic [CONFIG_WIDTH+3:0] config_words [MAX_CONFIGS];
  logic [TRIANGLE_WIDTH+3:0] triangle_words [MAX_TRIANGLES];
  logic [EXPECTED_WIDTH+3:0] expected_words [MAX_TRIANGLES];
  logic [11:0] index_words [MAX_TRIANGLES];
  logic [31:0] count_words [2];
  int triangle_count = 0;
  int config_count = 0;
  int probes [$];

  // pixels that each triangle of the set touches, for the edge check at their centres
  logic [PIXEL_WIDTH+3:0] pixel_words [MAX_PIXELS];
  int pixel_first [MAX_TRIANGLES];
  int pixel_total [MAX_TRIANGLES];
  bit check_pixels = 1'b0;
  int pixels_checked = 0;
  int records_checked = 0;

  // configuration as the bench knows it; ROTATED added to an index turns every interleave port field by one
  int config_active = -1;
  int config_next = -1;
  int staging_config = -1;
  int window = -1;
  int window_low [$];
  int window_high [$];

  // triangle input
  int offer_queue [$];
  int offered = -1;
  int gap_percent = 0;
  int offer_interval = 0;
  int next_offer_cycle = 0;
  int next_in_sequence = 0;
  int accepted_count = 0;
  int accepted_triangle [$];
  int accepted_cycle [$];
  int accepted_window [$];
  bit pa_must_be_low = 1'b0;
  bit observe = 1'b0;
  int observe_fell = -1;
  int observe_rose = -1;

  // result ports
  expectation_t expected_queue [NUM_PORTS][$];
  int ready_mode [NUM_PORTS] = '{default: READY_ON};
  int ready_epoch [NUM_PORTS] = '{default: 0};
  int ready_pattern [NUM_PORTS] = '{default: 0};
  int delivered_count [NUM_PORTS] = '{default: 0};
  bit hold_pending [NUM_PORTS] = '{default: 1'b0};
  logic [RESULT_WIDTH-1:0] hold_data [NUM_PORTS] = '{default: '0};
  int run_length [NUM_PORTS] = '{default: 0};
  int longest_run [NUM_PORTS] = '{default: 0};
  bit measure_runs = 1'b0;
  bit check_latency = 1'b0;
  bit random_running = 1'b0;

  // rst_n as sampled
  bit gclk_checks = 1'b0;
  bit rst_seen_low = 1'b0;
  int rst_start = -1000;
  int rst_end = -1000;
  bit commit_since_reset = 1'b0;
  bit commit_in_progress = 1'b0;

  // ring
  request_t ring_requests [$];
  packet_t ring_flight [$];
  int ring_state [int];
  int ring_rule [int];
  int ring_sample [int];
  logic [31:0] ring_result [int];
  int next_packet_id = 0;
  int ring_in_id = -1;
  int ring_reset_hold = 0;
  bit ring_checks = 1'b0;
  bit ring_rst_seen_low = 1'b0;
  int ring_rst_start = -1000;
  int ring_rst_end = -1000;
  int last_commit_edge = -1000;
  int last_commit_cycle = -1000;

  // reporting; after $finish the calling process still runs to the end of the time step
  function automatic void finish_fail(string reason);
    if (!failed) begin
      $display("BENCH FAIL: %s", reason);
    end
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    $display("ERROR cycle %0d rclk %0d: %s", cycle, redge, message);
    if (errors >= 10) begin
      finish_fail({"ten errors, first: ", first_error});
    end
  endfunction

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    finish_fail($sformatf("watchdog after %0.0f ns in test %s", watchdog_ns, test_name));
  end

  // random numbers, the same in every simulator
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  // vector files
  function automatic string case_file(string kind);
    return {cases_dir, "/", set_name, ".", kind, ".hex"};
  endfunction

  function automatic void require_file(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      finish_fail({"cannot read ", path});
    end else begin
      $fclose(fd);
    end
  endfunction

  function automatic logic [TRIANGLE_WIDTH-1:0] triangle_of(int i);
    return triangle_words[i][TRIANGLE_WIDTH-1:0];
  endfunction

  function automatic logic [RESULT_WIDTH-1:0] record_of(int i);
    return expected_words[i][RESULT_WIDTH-1:0];
  endfunction

  function automatic int config_of(int i);
    return int'(index_words[i][7:0]);
  endfunction

  function automatic logic [NUM_PORTS-1:0] rotate_mask(logic [NUM_PORTS-1:0] mask);
    return {mask[NUM_PORTS-2:0], mask[NUM_PORTS-1]};
  endfunction

  // the port mask of triangle i under configuration c
  function automatic logic [NUM_PORTS-1:0] mask_for(int i, int c);
    logic [NUM_PORTS-1:0] mask;
    mask = expected_words[i][EXPECTED_WIDTH-1:RESULT_WIDTH];
    return (c >= ROTATED) ? rotate_mask(mask) : mask;
  endfunction

  function automatic logic [31:0] config_register(int c, int r);
    logic [31:0] word;
    word = config_words[c % ROTATED][32*r +: 32];
    if (c >= ROTATED && r == REG_INTERLEAVE) begin
      for (int q = 0; q < 4; q++) begin
        word[8 + 2*q +: 2] = word[8 + 2*q +: 2] + 2'd1;
      end
    end
    return word;
  endfunction

  task automatic load_set(string name);
    set_name = name;
    require_file(case_file("config"));
    require_file(case_file("tri"));
    require_file(case_file("exp"));
    require_file(case_file("cfgsel"));
    require_file(case_file("count"));

    // a set bit above each word marks the entries that no line filled
    for (int i = 0; i < MAX_CONFIGS; i++) begin
      config_words[i] = {1'b1, {(CONFIG_WIDTH+3){1'b0}}};
    end
    for (int i = 0; i < MAX_TRIANGLES; i++) begin
      triangle_words[i] = {1'b1, {(TRIANGLE_WIDTH+3){1'b0}}};
      expected_words[i] = {1'b1, {(EXPECTED_WIDTH+3){1'b0}}};
      index_words[i] = {1'b1, 11'b0};
    end
    count_words[0] = '0;
    count_words[1] = '0;
    $readmemh(case_file("config"), config_words);
    $readmemh(case_file("tri"), triangle_words);
    $readmemh(case_file("exp"), expected_words);
    $readmemh(case_file("cfgsel"), index_words);
    $readmemh(case_file("count"), count_words);

    // counts and sanity
    triangle_count = int'(count_words[0]);
    config_count = int'(count_words[1]);
    if (triangle_count <= 0 || triangle_count >= MAX_TRIANGLES || config_count <= 0 || config_count >= MAX_CONFIGS) begin
      finish_fail($sformatf("set %s: counts %0d and %0d out of range", name, triangle_count, config_count));
      return;
    end
    for (int i = 0; i < config_count; i++) begin
      if (config_words[i][CONFIG_WIDTH+3] !== 1'b0 || $isunknown(config_words[i])) begin
        finish_fail($sformatf("set %s: configuration %0d missing or unreadable", name, i));
        return;
      end
    end
    for (int i = 0; i < triangle_count; i++) begin
      if (triangle_words[i][TRIANGLE_WIDTH+3] !== 1'b0 || expected_words[i][EXPECTED_WIDTH+3] !== 1'b0
          || index_words[i][11] !== 1'b0 || $isunknown(triangle_words[i]) || $isunknown(expected_words[i])
          || $isunknown(index_words[i]) || config_of(i) >= config_count) begin
        finish_fail($sformatf("set %s: line %0d missing or unreadable in one of its files", name, i));
        return;
      end
    end
    if (config_words[config_count][CONFIG_WIDTH+3] !== 1'b1 || triangle_words[triangle_count][TRIANGLE_WIDTH+3] !== 1'b1
        || expected_words[triangle_count][EXPECTED_WIDTH+3] !== 1'b1 || index_words[triangle_count][11] !== 1'b1) begin
      finish_fail($sformatf("set %s: a file holds more lines than its count file says", name));
      return;
    end

    // probes reach only ports that the rotated interleave leaves out
    probes.delete();
    for (int i = 0; i < triangle_count; i++) begin
      if (config_of(i) == 0 && mask_for(i, 0) != '0 && (mask_for(i, 0) & mask_for(i, ROTATED)) == '0) begin
        probes.push_back(i);
      end
    end
    $display("set %s: %0d triangles, %0d configurations", name, triangle_count, config_count);
  endtask

  // a pixel line holds the triangle's line index in [47:32], px in [31:16] and py in [15:0]
  task automatic load_pixels();
    int count;
    require_file(case_file("pixels"));
    for (int n = 0; n < MAX_PIXELS; n++) begin
      pixel_words[n] = {1'b1, {(PIXEL_WIDTH+3){1'b0}}};
    end
    $readmemh(case_file("pixels"), pixel_words);
    for (int i = 0; i < triangle_count; i++) begin
      pixel_total[i] = 0;
    end
    count = 0;
    while (count < MAX_PIXELS && pixel_words[count][PIXEL_WIDTH+3] === 1'b0) begin
      count++;
    end
    if (count == MAX_PIXELS) begin
      finish_fail($sformatf("set %s: more than %0d pixel lines", set_name, MAX_PIXELS - 1));
      return;
    end
    for (int n = 0; n < count; n++) begin
      int i;
      if ($isunknown(pixel_words[n])) begin
        finish_fail($sformatf("set %s: pixel line %0d unreadable", set_name, n));
        return;
      end
      i = int'(pixel_words[n][47:32]);
      if (i >= triangle_count || (n > 0 && i < int'(pixel_words[n-1][47:32]))) begin
        finish_fail($sformatf("set %s: pixel line %0d names line %0d out of order or range", set_name, n, i));
        return;
      end
      if (pixel_total[i] == 0) begin
        pixel_first[i] = n;
      end
      pixel_total[i]++;
    end
    for (int i = 0; i < triangle_count; i++) begin
      if (pixel_total[i] == 0) begin
        finish_fail($sformatf("set %s: no touched pixel given for line %0d", set_name, i));
        return;
      end
    end
    $display("set %s: %0d touched pixels", set_name, count);
  endtask

  function automatic string describe(logic [RESULT_WIDTH-1:0] got, logic [RESULT_WIDTH-1:0] want);
    string names [16] = '{"a0", "b0", "c0", "a1", "b1", "c1", "a2", "b2", "c2", "det",
                          "xmin", "ymin", "xmax", "ymax", "tag", "flags"};
    string text;
    text = "";
    for (int f = 0; f < 16; f++) begin
      int low;
      int width;
      logic [31:0] got_field;
      logic [31:0] want_field;
      low = (f < 10) ? 32 * f : (f < 15) ? 320 + 16 * (f - 10) : 400;
      width = (f < 10) ? 32 : (f < 15) ? 16 : 8;
      got_field = '0;
      want_field = '0;
      for (int b = 0; b < width; b++) begin
        got_field[b] = got[low + b];
        want_field[b] = want[low + b];
      end
      if (got_field !== want_field) begin
        text = {text, $sformatf(" %s %h (expected %h)", names[f], got_field, want_field)};
      end
    end
    return text;
  endfunction

  // a commit window: triangles accepted in it may use either configuration, old ones first;
  // the switch point s (old below, new from it) is narrowed to [low, high] as results arrive
  function automatic void open_window();
    window++;
    window_low.push_back(accepted_count);
    window_high.push_back(FAR);
  endfunction

  function automatic void close_window();
    if (window >= 0 && window_high[window] > accepted_count) begin
      window_high[window] = accepted_count;
      if (window_low[window] > window_high[window]) begin
        error("a triangle accepted after the commit completed used the old configuration");
      end
    end
  endfunction

  function automatic void narrow(int w, int low, int high);
    if (low > window_low[w]) begin
      window_low[w] = low;
    end
    if (high < window_high[w]) begin
      window_high[w] = high;
    end
    if (window_low[w] > window_high[w]) begin
      error($sformatf("commit window %0d: a triangle used the old configuration after an earlier one used the new one", w));
    end
  endfunction

  // 1 present, 0 absent, -1 not yet known
  function automatic int presence(expectation_t expectation);
    int a;
    a = expectation.accepted;
    if (expectation.kind == PRESENT_ALWAYS) begin
      return 1;
    end
    if (expectation.kind == PRESENT_IF_OLD) begin
      return (a < window_low[expectation.window]) ? 1 : (a >= window_high[expectation.window]) ? 0 : -1;
    end
    return (a >= window_high[expectation.window]) ? 1 : (a < window_low[expectation.window]) ? 0 : -1;
  endfunction

  function automatic void settle_presence(expectation_t expectation, bit present);
    int a;
    a = expectation.accepted;
    if ((expectation.kind == PRESENT_IF_OLD) == present) begin
      narrow(expectation.window, a + 1, FAR);
    end else begin
      narrow(expectation.window, -1, a);
    end
  endfunction

  function automatic int outcome_of(int a);
    int w;
    w = accepted_window[a];
    if (w < 0) begin
      return OUTCOME_UNKNOWN;
    end
    return (a < window_low[w]) ? OUTCOME_OLD : (a >= window_high[w]) ? OUTCOME_NEW : OUTCOME_UNKNOWN;
  endfunction

  // triangle input
  function automatic void note_acceptance(int triangle);
    int old_config;
    int new_config;
    bit straddle;
    old_config = (config_active >= 0 && config_active % ROTATED == config_of(triangle)) ? config_active : -1;
    new_config = (config_next >= 0 && config_next % ROTATED == config_of(triangle)) ? config_next : -1;
    straddle = old_config >= 0 && new_config >= 0 && old_config != new_config;
    accepted_triangle.push_back(triangle);
    accepted_cycle.push_back(cycle);
    accepted_window.push_back(straddle ? window : -1);
    if (old_config < 0 && new_config < 0) begin
      error($sformatf("triangle %0d accepted while no configuration it was offered for can be in force", triangle));
    end else begin
      for (int k = 0; k < NUM_PORTS; k++) begin
        expectation_t expectation;
        bit under_old;
        bit under_new;
        under_old = old_config >= 0 && mask_for(triangle, old_config)[k];
        under_new = new_config >= 0 && mask_for(triangle, new_config)[k];
        expectation.triangle = triangle;
        expectation.accepted = accepted_count;
        expectation.window = straddle ? window : -1;
        expectation.kind = (!straddle || under_old && under_new) ? PRESENT_ALWAYS : under_old ? PRESENT_IF_OLD : PRESENT_IF_NEW;
        if (under_old || under_new) begin
          expected_queue[k].push_back(expectation);
        end
      end
    end
    accepted_count++;
  endfunction

  function automatic void watch_input();
    if (gclk_checks && $isunknown(pa_ready)) begin
      error("pa_ready is unknown after reset");
    end
    if (pa_must_be_low && pa_ready === 1'b1) begin
      error("pa_ready high in rst_n, or after it before a commit");
    end
    if (pa_valid === 1'b1 && pa_ready === 1'b1) begin
      note_acceptance(offered);
      offered = -1;
      if (offer_interval > 0) begin
        next_offer_cycle = cycle + offer_interval - 1;
      end
    end
    if (observe) begin
      if (pa_ready !== 1'b1 && observe_fell < 0) begin
        observe_fell = cycle;
      end
      if (pa_ready === 1'b1 && observe_fell >= 0 && observe_rose < 0) begin
        observe_rose = cycle;
      end
    end
  endfunction

  function automatic void drive_input();
    if (offered < 0 && offer_queue.size() > 0 && cycle >= next_offer_cycle) begin
      if (gap_percent == 0 || random_below(100) >= gap_percent) begin
        offered = offer_queue.pop_front();
      end
    end
    pa_valid <= (offered >= 0);
    pa_data <= (offered >= 0) ? triangle_of(offered) : '0;
  endfunction

  // result ports

  // a zero exponent field reads as zero, as the block flushes it
  function automatic real binary32_real(logic [31:0] bits);
    if (bits[30:23] == 8'd0) begin
      return 0.0;
    end
    return $bitstoreal({bits[31], 11'(int'(bits[30:23]) + 896), bits[22:0], 29'd0});
  endfunction

  // every delivered edge function must be >= 0 at the centre of every pixel that the exact triangle touches
  function automatic void check_coverage(int k, expectation_t expectation, logic [RESULT_WIDTH-1:0] got);
    int i;
    int c;
    int misses;
    real scale_x;
    real scale_y;
    real offset_x;
    real offset_y;
    string first;
    i = expectation.triangle;
    c = config_of(i);
    scale_x = binary32_real(config_register(c, REG_SCALE_X));
    scale_y = binary32_real(config_register(c, REG_SCALE_Y));
    offset_x = binary32_real(config_register(c, REG_OFFSET_X));
    offset_y = binary32_real(config_register(c, REG_OFFSET_Y));
    for (int f = 0; f < 9; f++) begin
      if (got[32*f+23 +: 8] == 8'hFF) begin
        error($sformatf("port %0d, accepted triangle %0d (line %0d of %s): delivered edge field %0d is %h, not finite",
                        k, expectation.accepted, i, set_name, f, got[32*f +: 32]));
        return;
      end
    end
    misses = 0;
    for (int n = pixel_first[i]; n < pixel_first[i] + pixel_total[i]; n++) begin
      int px;
      int py;
      real x;
      real y;
      px = int'(pixel_words[n][31:16]);
      py = int'(pixel_words[n][15:0]);
      x = (real'(px) + 0.5 - offset_x) / scale_x;
      y = (real'(py) + 0.5 - offset_y) / scale_y;
      for (int e = 0; e < 3; e++) begin
        real value;
        value = binary32_real(got[96*e +: 32]) * x + binary32_real(got[96*e+32 +: 32]) * y
                + binary32_real(got[96*e+64 +: 32]);
        if (!(value >= 0.0)) begin
          if (misses == 0) begin
            first = $sformatf("edge %0d is %g at the centre of pixel (%0d, %0d)", e, value, px, py);
          end
          misses++;
        end
      end
      pixels_checked++;
    end
    records_checked++;
    if (misses > 0) begin
      error($sformatf("port %0d, accepted triangle %0d (line %0d of %s): %s, which the triangle touches (%0d negative of %0d values)",
                      k, expectation.accepted, i, set_name, first, misses, 3 * pixel_total[i]));
    end
  endfunction

  function automatic void deliver(int k);
    logic [RESULT_WIDTH-1:0] got;
    got = sconv_data[k];
    delivered_count[k]++;
    forever begin
      expectation_t expectation;
      int present;
      if (expected_queue[k].size() == 0) begin
        error($sformatf("port %0d delivered a result with none expected (tag %h, flags %h)", k, got[399:384], got[407:400]));
        return;
      end
      expectation = expected_queue[k].pop_front();
      present = presence(expectation);
      if (present == 0) begin
        continue;
      end
      if (check_pixels && (present > 0 || got === record_of(expectation.triangle))) begin
        check_coverage(k, expectation, got);
      end
      if (got === record_of(expectation.triangle)) begin
        if (present < 0) begin
          settle_presence(expectation, 1'b1);
        end
        // sconvK_valid rises IDLE_LATENCY edges after the acceptance and is sampled at the next one
        if (check_latency && cycle - accepted_cycle[expectation.accepted] != IDLE_LATENCY + 1) begin
          error($sformatf("port %0d offered accepted triangle %0d (line %0d of %s) %0d cycles after its acceptance, expected %0d",
                          k, expectation.accepted, expectation.triangle, set_name,
                          cycle - accepted_cycle[expectation.accepted] - 1, IDLE_LATENCY));
        end
        return;
      end
      if (present < 0) begin
        settle_presence(expectation, 1'b0);
        continue;
      end
      error($sformatf("port %0d, accepted triangle %0d (line %0d of %s):%s", k, expectation.accepted,
                      expectation.triangle, set_name, describe(got, record_of(expectation.triangle))));
      return;
    end
  endfunction

  function automatic void watch_ports(bit flush);
    for (int k = 0; k < NUM_PORTS; k++) begin
      bit valid;
      bit ready;
      if (gclk_checks && $isunknown(sconv_valid[k])) begin
        error($sformatf("sconv%0d_valid is unknown after reset", k));
      end
      valid = (sconv_valid[k] === 1'b1);
      ready = (sconv_ready[k] === 1'b1);
      // before the first reset has taken effect the ports hold power-up values
      if (hold_pending[k] && !flush && gclk_checks) begin
        if (!valid) begin
          error($sformatf("sconv%0d_valid fell before its result was taken", k));
        end else if (sconv_data[k] !== hold_data[k]) begin
          error($sformatf("sconv%0d_data changed before its result was taken", k));
        end
      end
      if (valid && gclk_checks && $isunknown(sconv_data[k])) begin
        error($sformatf("sconv%0d_data has unknown bits while valid", k));
      end
      if (valid && ready && gclk_checks) begin
        deliver(k);
      end
      if (measure_runs && ready) begin
        run_length[k] = valid ? run_length[k] + 1 : 0;
        if (run_length[k] > longest_run[k]) begin
          longest_run[k] = run_length[k];
        end
      end
      hold_pending[k] = valid && !ready;
      hold_data[k] = sconv_data[k];
    end
  endfunction

  function automatic bit next_ready(int k);
    if (ready_mode[k] == READY_ON) begin
      return 1'b1;
    end
    if (ready_mode[k] == READY_OFF) begin
      return 1'b0;
    end
    if (ready_epoch[k] == 0) begin
      ready_pattern[k] = random_below(9);
      ready_epoch[k] = 8 + random_below(56);
    end
    ready_epoch[k]--;
    case (ready_pattern[k])
      0: return random_below(100) < 50;
      1: return random_below(100) < 90;
      2: return random_below(100) < 20;
      3: return ready_epoch[k] % 2 == 0;
      4: return 1'b1;
      5: return 1'b0;
      6: return random_below(100) < 70;
      7: return ready_epoch[k] % 3 != 0;
      default: return random_below(100) < 97;
    endcase
  endfunction

  // the block enters reset RESET_DEPTH edges after rst_n is sampled low
  function automatic bit watch_gclk_reset();
    bit flush;
    flush = 1'b0;
    if (rst_n === 1'b0 && !rst_seen_low) begin
      rst_start = cycle;
    end
    if (rst_n === 1'b1 && rst_seen_low) begin
      rst_end = cycle;
    end
    rst_seen_low = (rst_n === 1'b0);
    if (!gclk_checks) begin
      return 1'b0;
    end
    if (cycle == rst_start + RESET_DEPTH) begin
      pa_must_be_low = 1'b1;
      commit_since_reset = commit_in_progress;
    end
    if (cycle == rst_start + RESET_DEPTH + 1) begin
      flush = 1'b1;
      for (int k = 0; k < NUM_PORTS; k++) begin
        if (sconv_valid[k] !== 1'b0) begin
          error($sformatf("sconv%0d_valid not low once rst_n has taken effect", k));
        end
        expected_queue[k].delete();
      end
      config_active = -1;
    end

    // a commit open across the reset may complete after it
    if (cycle >= rst_end + RESET_DEPTH && commit_since_reset) begin
      pa_must_be_low = 1'b0;
    end
    return flush;
  endfunction

  always @(posedge gclk) begin
    bit flush;
    cycle <= cycle + 1;
    flush = watch_gclk_reset();
    watch_input();
    watch_ports(flush);
    drive_input();
    for (int k = 0; k < NUM_PORTS; k++) begin
      sconv_ready[k] <= next_ready(k);
    end
  end

  // ring: a packet sampled at edge n is seen at ring_out at edge n + NUM_TILES + 6
  function automatic void watch_ring_reset();
    if (ring_rst_n === 1'b0 && !ring_rst_seen_low) begin
      ring_rst_start = redge;
      foreach (ring_flight[i]) begin
        int slot;
        if (ring_flight[i].write && ring_flight[i].addr[7:4] != RING_NODE_TOP) begin
          staging_config = -1;
        end
        slot = ring_flight[i].sample_edge + RING_DELAY;
        if (slot > redge + RESET_DEPTH + 1) begin
          ring_flight[i].rule = MUST_DROP;
        end else if (slot >= redge + RESET_DEPTH && ring_flight[i].rule == MUST_PASS) begin
          ring_flight[i].rule = MAY_DROP;
        end
      end
    end
    if (ring_rst_n === 1'b1 && ring_rst_seen_low) begin
      ring_rst_end = redge;
    end
    ring_rst_seen_low = (ring_rst_n === 1'b0);
  endfunction

  function automatic void watch_ring_out();
    packet_t packet;
    bit due;
    if (ring_checks && $isunknown(ring_out_valid)) begin
      error("ring_out_valid is unknown after ring reset");
    end
    due = 1'b0;
    if (ring_flight.size() > 0 && ring_flight[0].sample_edge + RING_DELAY == redge) begin
      packet = ring_flight.pop_front();
      due = 1'b1;
    end
    if (ring_out_valid === 1'b1) begin
      if (!due) begin
        if (ring_checks) begin
          error($sformatf("ring_out_valid with no packet due (addr %h)", ring_out_addr));
        end
        return;
      end
      if (packet.rule == MUST_DROP) begin
        error($sformatf("ring packet %0d (write %b addr %h, sampled at rclk %0d) left the ring but must be dropped",
                        packet.id, packet.write, packet.addr, packet.sample_edge));
      end
      if (ring_out_write !== packet.write || ring_out_addr !== packet.addr) begin
        error($sformatf("ring packet %0d left as write %b addr %h, entered as write %b addr %h", packet.id,
                        ring_out_write, ring_out_addr, packet.write, packet.addr));
      end
      if (packet.write && ring_out_data !== packet.data) begin
        error($sformatf("ring write %0d to %h left with data %h, entered with %h", packet.id, packet.addr,
                        ring_out_data, packet.data));
      end
      ring_result[packet.id] = ring_out_data;
      ring_state[packet.id] = PACKET_PASSED;
    end else if (due) begin
      if (packet.rule == MUST_PASS) begin
        error($sformatf("ring packet %0d (write %b addr %h, sampled at rclk %0d) did not leave %0d edges later",
                        packet.id, packet.write, packet.addr, packet.sample_edge, RING_DELAY - 1));
      end
      ring_result[packet.id] = '0;
      ring_state[packet.id] = PACKET_DROPPED;
    end
  endfunction

  function automatic void watch_ring_in();
    packet_t packet;
    if (ring_in_valid !== 1'b1) begin
      return;
    end
    packet.id = ring_in_id;
    packet.write = ring_in_write;
    packet.addr = ring_in_addr;
    packet.data = ring_in_data;
    packet.sample_edge = redge;
    packet.rule = (ring_rst_n === 1'b1) ? ring_rule[ring_in_id] : MUST_DROP;
    ring_sample[ring_in_id] = redge;
    if (packet.write && packet.addr == ADDR_COMMIT && packet.rule != MUST_DROP) begin
      last_commit_edge = redge;
      last_commit_cycle = cycle;
      commit_since_reset = 1'b1;
      commit_in_progress = 1'b1;
    end
    ring_flight.push_back(packet);
  endfunction

  // a reset request holds ring_rst_n low and releases it together with the next packet
  function automatic void drive_ring();
    request_t request;
    bit send;
    send = 1'b0;
    if (ring_reset_hold > 0) begin
      ring_reset_hold--;
      if (ring_reset_hold == 0) begin
        ring_rst_n <= 1'b1;
        send = ring_requests.size() > 0 && ring_requests[0].reset_cycles == 0;
      end
    end else if (ring_requests.size() > 0) begin
      if (ring_requests[0].reset_cycles > 0) begin
        request = ring_requests.pop_front();
        ring_rst_n <= 1'b0;
        ring_reset_hold = request.reset_cycles;
      end else begin
        send = 1'b1;
      end
    end
    if (send) begin
      request = ring_requests.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_write <= request.write;
      ring_in_addr <= request.addr;
      ring_in_data <= request.data;
      ring_in_id <= request.id;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_write <= 1'b0;
      ring_in_addr <= '0;
      ring_in_data <= '0;
      ring_in_id <= -1;
    end
  endfunction

  always @(posedge rclk) begin
    redge <= redge + 1;
    watch_ring_reset();
    watch_ring_out();
    watch_ring_in();
    drive_ring();
  end

  // ring requests
  function automatic int ring_send(bit write, logic [7:0] addr, logic [31:0] data, int rule);
    request_t request;
    request.id = next_packet_id++;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.reset_cycles = 0;
    ring_state[request.id] = PACKET_OPEN;
    ring_rule[request.id] = rule;
    ring_requests.push_back(request);
    return request.id;
  endfunction

  function automatic void ring_reset_request(int cycles);
    request_t request;
    request.id = -1;
    request.write = 1'b0;
    request.addr = '0;
    request.data = '0;
    request.reset_cycles = cycles;
    ring_requests.push_back(request);
  endfunction

  function automatic void ring_write(logic [7:0] addr, logic [31:0] data);
    void'(ring_send(1'b1, addr, data, MUST_PASS));
  endfunction

  task automatic ring_wait(int id);
    for (int waited = 0; ring_state[id] == PACKET_OPEN; waited++) begin
      if (waited > 1000) begin
        finish_fail($sformatf("ring packet %0d never resolved", id));
        return;
      end
      @(posedge rclk);
    end
  endtask

  task automatic ring_read(logic [7:0] addr, output logic [31:0] data);
    int id;
    id = ring_send(1'b0, addr, '0, MUST_PASS);
    ring_wait(id);
    data = ring_result[id];
  endtask

  task automatic ring_expect(logic [7:0] addr, logic [31:0] want, string what);
    logic [31:0] got;
    ring_read(addr, got);
    if (got !== want) begin
      error($sformatf("ring read of %h (%s) returned %h, expected %h", addr, what, got, want));
    end
  endtask

  // reads issued back to back, then compared
  task automatic ring_expect_all(logic [7:0] addrs [$], logic [31:0] wants [$], string what);
    int ids [$];
    foreach (addrs[n]) begin
      ids.push_back(ring_send(1'b0, addrs[n], '0, MUST_PASS));
    end
    foreach (ids[n]) begin
      ring_wait(ids[n]);
      if (ring_result[ids[n]] !== wants[n]) begin
        error($sformatf("ring read of %h (%s) returned %h, expected %h", addrs[n], what, ring_result[ids[n]], wants[n]));
      end
    end
  endtask

  task automatic ring_drain();
    for (int waited = 0; ring_requests.size() > 0 || ring_reset_hold > 0 || ring_flight.size() > 0; waited++) begin
      if (waited > 3000) begin
        finish_fail("ring requests never drained");
        return;
      end
      @(posedge rclk);
    end
  endtask

  task automatic read_status(output logic [2:0] status);
    logic [31:0] word;
    ring_read(ADDR_STATUS, word);
    status = word[2:0];
    if (word[31:3] !== '0) begin
      error($sformatf("status read returned unnamed bits %h", word));
    end
  endtask

  // status polls every third cycle until one shows pending clear
  task automatic wait_pending_clear(int limit, output logic [2:0] status);
    int polls [$];
    int sent;
    bit done;
    done = 1'b0;
    sent = 0;
    status = 3'bxx1;
    while (!done) begin
      if (polls.size() < 6) begin
        if (sent == limit) begin
          finish_fail($sformatf("commit never completed: pending set in %0d status reads", limit));
          return;
        end
        polls.push_back(ring_send(1'b0, ADDR_STATUS, '0, MUST_PASS));
        sent++;
      end
      repeat (3) @(posedge rclk);
      while (!done && polls.size() > 0 && ring_state[polls[0]] != PACKET_OPEN) begin
        status = ring_result[polls.pop_front()][2:0];
        done = (status[0] === 1'b0);
      end
    end
    commit_in_progress = 1'b0;
  endtask

  // configuration
  function automatic void write_staging(int c);
    for (int r = 0; r < CONFIG_REGISTERS; r++) begin
      if (staging_config < 0 || config_register(staging_config, r) !== config_register(c, r)) begin
        ring_write({RING_NODE_BROADCAST, 4'(r)}, config_register(c, r));
      end
    end
    staging_config = c;
  endfunction

  // a commit cut short by a ring reset leaves its window open for the next one
  function automatic void begin_commit();
    if (config_next >= 0 && config_next == staging_config) begin
      return;
    end
    config_next = staging_config;
    if (config_active >= 0) begin
      open_window();
    end
  endfunction

  function automatic void end_commit(logic [2:0] status);
    close_window();
    config_active = (status[2] === 1'b1) ? config_next : -1;
    config_next = -1;
  endfunction

  task automatic commit_wait(output logic [2:0] status);
    int first_poll;
    begin_commit();
    void'(ring_send(1'b1, ADDR_COMMIT, 32'h0, MUST_PASS));
    first_poll = ring_send(1'b0, ADDR_STATUS, '0, MUST_PASS);
    ring_wait(first_poll);
    if (ring_result[first_poll][0] !== 1'b1) begin
      error($sformatf("status read right behind a commit shows pending %b", ring_result[first_poll][0]));
    end
    wait_pending_clear(200, status);
    end_commit(status);
  endtask

  task automatic configure(int c);
    logic [2:0] status;
    write_staging(c);
    commit_wait(status);
    if (status[2] !== 1'b1) begin
      error($sformatf("config_valid clear after a commit completed (status %b)", status));
    end
  endtask

  // commit with a staging write right behind it, which must be dropped
  task automatic commit_dropping(output logic [2:0] status);
    begin_commit();
    void'(ring_send(1'b1, ADDR_COMMIT, 32'h0, MUST_PASS));
    void'(ring_send(1'b1, {RING_NODE_BROADCAST, REG_SCALE_X}, config_register(staging_config, REG_SCALE_X), MUST_DROP));
    wait_pending_clear(200, status);
    end_commit(status);
  endtask

  task automatic expect_pa_ready(string what);
    repeat (2) @(posedge gclk);
    if (pa_ready !== 1'b1) begin
      error({"pa_ready low after ", what});
    end
  endtask

  // traffic
  function automatic void offer(int triangle);
    offer_queue.push_back(triangle);
  endfunction

  // distinct triangles in file order, so a record names its triangle
  function automatic void offer_sequence(int count);
    for (int n = 0; n < count; n++) begin
      offer(next_in_sequence);
      next_in_sequence = (next_in_sequence + 1) % triangle_count;
    end
  endfunction

  // a held port keeps three results in its own registers, so a commit waits only for more than that
  function automatic void offer_for_port(int port, int count);
    int found;
    found = 0;
    for (int tries = 0; found < count; tries++) begin
      if (tries == triangle_count) begin
        finish_fail($sformatf("bench: no triangle of the set reaches port %0d", port));
        return;
      end
      if (mask_for(next_in_sequence, config_active)[port]) begin
        found++;
      end
      offer_sequence(1);
    end
  endfunction

  task automatic wait_offers_taken(int limit);
    for (int waited = 0; offer_queue.size() > 0 || offered >= 0; waited++) begin
      if (waited > limit) begin
        finish_fail($sformatf("offered triangles not accepted within %0d cycles (%0d left)", limit, offer_queue.size() + 1));
        return;
      end
      @(posedge gclk);
    end
  endtask

  function automatic int owed();
    int total;
    total = 0;
    for (int k = 0; k < NUM_PORTS; k++) begin
      for (int n = 0; n < expected_queue[k].size(); n++) begin
        if (presence(expected_queue[k][n]) > 0) begin
          total++;
        end
      end
    end
    return total;
  endfunction

  function automatic bit undecided();
    for (int k = 0; k < NUM_PORTS; k++) begin
      for (int n = 0; n < expected_queue[k].size(); n++) begin
        if (presence(expected_queue[k][n]) < 0) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // wait for every result owed, then take whatever is still open as not delivered
  task automatic drain(int limit, int settle = 48);
    wait_offers_taken(limit);
    for (int waited = 0; owed() > 0 || undecided() && accepted_count > 0 && cycle < accepted_cycle[accepted_count - 1] + 150;
         waited++) begin
      if (waited > limit) begin
        for (int k = 0; k < NUM_PORTS; k++) begin
          if (expected_queue[k].size() > 0) begin
            error($sformatf("port %0d still owes %0d results, the next for accepted triangle %0d", k,
                            expected_queue[k].size(), expected_queue[k][0].accepted));
          end
        end
        finish_fail($sformatf("results not delivered within %0d cycles", limit));
        return;
      end
      @(posedge gclk);
    end
    repeat (settle) @(posedge gclk);
    for (int k = 0; k < NUM_PORTS; k++) begin
      while (expected_queue[k].size() > 0) begin
        expectation_t expectation;
        expectation = expected_queue[k].pop_front();
        if (presence(expectation) > 0) begin
          error($sformatf("port %0d never delivered accepted triangle %0d", k, expectation.accepted));
        end else if (presence(expectation) < 0) begin
          settle_presence(expectation, 1'b0);
        end
      end
    end
  endtask

  function automatic void set_ready(int mode);
    for (int k = 0; k < NUM_PORTS; k++) begin
      ready_mode[k] = mode;
    end
  endfunction

  // offer a set in file order, committing its configuration before each group
  task automatic run_groups(int first, int last, int limit, int copies = 1);
    for (int i = first; i < last; i++) begin
      if (config_of(i) != config_active) begin
        wait_offers_taken(limit);
        configure(config_of(i));
      end
      repeat (copies) offer(i);
    end
  endtask

  task automatic pulse_rst(int cycles);
    @(posedge gclk);
    rst_n <= 1'b0;
    repeat (cycles) @(posedge gclk);
    rst_n <= 1'b1;
  endtask

  task automatic start_up();
    // the design's assertions judge its state only once the first reset has taken effect, since the
    // retimed reset itself starts at a power-up value
    $assertoff(0, dut);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    @(posedge rclk);
    repeat (RESET_DEPTH + 2) @(posedge gclk);
    $asserton(0, dut);

    // power-up: rst_n stays low for 40 gclk cycles after ring_rst_n is first sampled low
    repeat (40 - RESET_DEPTH - 2) @(posedge gclk);
    rst_n <= 1'b1;
    @(posedge rclk);
    ring_rst_n <= 1'b1;
    repeat (RESET_DEPTH + 2) @(posedge rclk);
    ring_checks = 1'b1;
    gclk_checks = 1'b1;
    pa_must_be_low = 1'b1;
    commit_since_reset = 1'b0;
  endtask

  // sustained workload
  task automatic test_workload();
    int window_start;
    int counted;
    load_set("workload");
    watchdog_ns = 12000.0;
    start_up();
    set_ready(READY_ON);
    run_groups(0, triangle_count, 2000);
    drain(triangle_count * 2);
    window_start = accepted_cycle[0] + WARMUP_CYCLES;
    if (config_count > 1 || accepted_cycle[accepted_count - 1] < window_start + WINDOW_CYCLES) begin
      finish_fail($sformatf("the workload set needs one configuration and a steady window: last acceptance at cycle %0d, the window ends at %0d",
                            accepted_cycle[accepted_count - 1], window_start + WINDOW_CYCLES));
      return;
    end
    counted = 0;
    foreach (accepted_cycle[a]) begin
      if (accepted_cycle[a] >= window_start && accepted_cycle[a] < window_start + WINDOW_CYCLES) begin
        counted++;
      end
    end
    $display("FIGURE tri_per_kcycle %0.1f", 1000.0 * counted / WINDOW_CYCLES);
    $display("FIGURE tiles %0d", NUM_TILES);
    $display("FIGURE steady_start_ns %0.1f", window_start * gclk_period_ns);
    $display("FIGURE steady_end_ns %0.1f", (window_start + WINDOW_CYCLES) * gclk_period_ns);
    if (counted < WINDOW_CYCLES * NUM_TILES / 16) begin
      error($sformatf("accepted %0d triangles in %0d cycles, fewer than %0d in every 16", counted, WINDOW_CYCLES, NUM_TILES));
    end
  endtask

  task automatic random_holds();
    while (random_running) begin
      int port;
      repeat (150 + random_below(250)) @(posedge gclk);
      gap_percent = random_below(4) * 15;
      port = random_below(NUM_PORTS);
      ready_mode[port] = READY_OFF;
      repeat (60 + random_below(200)) @(posedge gclk);
      ready_mode[port] = READY_RANDOM;
    end
  endtask

  // random ready on every port, gaps at the input; the second form adds long holds
  task automatic test_random(bit long_holds);
    load_set("random");
    watchdog_ns = 30000.0;
    start_up();
    set_ready(READY_RANDOM);
    gap_percent = long_holds ? 30 : 10;
    random_running = 1'b1;
    if (long_holds) begin
      fork
        random_holds();
      join_none
    end
    run_groups(0, triangle_count, 4000);
    random_running = 1'b0;
    set_ready(READY_RANDOM);
    drain(4000);
  endtask

  // one port held not ready while the others flow
  task automatic test_port_hold();
    int held;
    int delivered_before;
    int anchor;
    int seen;
    int stalled;
    load_set("workload");
    watchdog_ns = 8000.0;
    held = 1;
    start_up();
    set_ready(READY_ON);
    run_groups(0, (triangle_count < 700) ? triangle_count : 700, 2000);
    repeat (200) @(posedge gclk);
    ready_mode[held] = READY_OFF;
    while (sconv_ready[held] !== 1'b0) begin
      @(posedge gclk);
    end
    delivered_before = delivered_count[held];

    // the port keeps three results, so its pointer rests on the fourth
    stalled = 0;
    while (stalled < 200) begin
      @(posedge gclk);
      stalled = (pa_valid === 1'b1 && pa_ready !== 1'b1) ? stalled + 1 : 0;
      if (offer_queue.size() == 0 && offered < 0) begin
        finish_fail("port_hold: the input never stopped while a port was held");
        return;
      end
    end
    anchor = -1;
    seen = 0;
    for (int a = 0; a < accepted_count && anchor < 0; a++) begin
      if (mask_for(accepted_triangle[a], 0)[held]) begin
        seen++;
        if (seen == delivered_before + 4) begin
          anchor = a;
        end
      end
    end
    if (anchor < 0) begin
      finish_fail("port_hold: too few triangles for the held port");
      return;
    end
    // in flight counts from the sequence number, so the input stage may hold two more
    $display("port_hold: input stopped after %0d acceptances, first blocked triangle at %0d", accepted_count, anchor);
    if (accepted_count - anchor < IN_FLIGHT_MAX || accepted_count - anchor > IN_FLIGHT_MAX + 2) begin
      error($sformatf("input stopped with %0d triangles accepted from the one the held port blocks, expected %0d in flight and up to 2 in the input stage",
                      accepted_count - anchor, IN_FLIGHT_MAX));
    end
    if (delivered_count[held] != delivered_before) begin
      error("the held port delivered while its ready was low");
    end
    for (int k = 0; k < NUM_PORTS; k++) begin
      if (k != held && expected_queue[k].size() > 0 && expected_queue[k][0].accepted < anchor) begin
        error($sformatf("port %0d stopped at accepted triangle %0d, before the first one the held port blocks (%0d)",
                        k, expected_queue[k][0].accepted, anchor));
      end
    end
    repeat (300) @(posedge gclk);
    ready_mode[held] = READY_ON;
    drain(3000);
  endtask

  // one port takes a result in every cycle for a long run
  task automatic test_burst();
    logic [NUM_PORTS-1:0] common;
    int stalled;
    load_set("burst");
    watchdog_ns = 8000.0;
    common = '1;
    for (int i = 0; i < triangle_count; i++) begin
      common &= mask_for(i, config_of(i));
    end
    if (common == '0 || triangle_count < IN_FLIGHT_MAX + 8) begin
      finish_fail("the burst set needs at least 40 triangles that share a port");
      return;
    end
    start_up();
    for (int k = 0; k < NUM_PORTS; k++) begin
      ready_mode[k] = common[k] ? READY_OFF : READY_ON;
    end
    run_groups(0, triangle_count, 2000);
    stalled = 0;
    while (stalled < 100 && (offer_queue.size() > 0 || offered >= 0)) begin
      @(posedge gclk);
      stalled = (pa_valid === 1'b1 && pa_ready !== 1'b1) ? stalled + 1 : 0;
    end
    repeat (64) @(posedge gclk);
    for (int k = 0; k < NUM_PORTS; k++) begin
      if (common[k] && sconv_valid[k] !== 1'b1) begin
        error($sformatf("port %0d has no result waiting before the burst", k));
      end
    end
    measure_runs = 1'b1;
    set_ready(READY_ON);
    drain(3000);
    for (int k = 0; k < NUM_PORTS; k++) begin
      if (common[k]) begin
        $display("port %0d took %0d results back to back", k, longest_run[k]);
        if (longest_run[k] < 24) begin
          error($sformatf("port %0d took only %0d results back to back, expected at least 24", k, longest_run[k]));
        end
      end
    end
  endtask

  // every configuration of the directed set, committed between its groups
  task automatic test_special();
    load_set("special");
    watchdog_ns = 30000.0;
    start_up();
    set_ready(READY_ON);
    gap_percent = 10;
    run_groups(0, triangle_count, 2000);
    drain(3000);
  endtask

  // thin slivers, each record bit for bit and each touched pixel inside the delivered edges
  task automatic test_sliver();
    load_set("sliver");
    load_pixels();
    watchdog_ns = 8000.0;
    start_up();
    set_ready(READY_ON);
    check_pixels = 1'b1;
    run_groups(0, triangle_count, 2000);
    drain(3000);
    $display("sliver: edges checked at %0d pixel centres over %0d deliveries", pixels_checked, records_checked);
    if (records_checked == 0) begin
      error("sliver: no delivered record reached the edge check");
    end
  endtask

  // round robin takes NUM_TILES copies in a row to NUM_TILES tiles, and one acceptance every third
  // cycle brings each copy to an idle tile and an idle port
  task automatic test_every_tile();
    load_set("special");
    watchdog_ns = 40000.0;
    start_up();
    set_ready(READY_ON);
    offer_interval = 3;
    check_latency = 1'b1;
    run_groups(0, triangle_count, 3 * NUM_TILES * triangle_count, NUM_TILES);
    drain(3000);
  endtask

  // the directed ring sequence of the vector files, made for the package's tile count
  task automatic ring_sequence();
    logic [47:0] steps [MAX_RING_STEPS];
    logic [47:0] outcomes [MAX_RING_STEPS];
    int ids [$];
    int lines [$];
    logic [2:0] status;
    require_file({cases_dir, "/ring.in.hex"});
    require_file({cases_dir, "/ring.exp.hex"});
    for (int n = 0; n < MAX_RING_STEPS; n++) begin
      steps[n] = '1;
      outcomes[n] = '1;
    end
    $readmemh({cases_dir, "/ring.in.hex"}, steps);
    $readmemh({cases_dir, "/ring.exp.hex"}, outcomes);
    for (int n = 0; n < MAX_RING_STEPS && steps[n] !== '1; n++) begin
      if ($isunknown(steps[n]) || outcomes[n] === '1) begin
        finish_fail($sformatf("ring sequence line %0d unreadable or without its outcome", n));
        return;
      end
      if (steps[n][47:44] == 4'd1) begin
        foreach (ids[m]) begin
          ring_wait(ids[m]);
        end
        wait_pending_clear(100, status);
        continue;
      end
      ids.push_back(ring_send(steps[n][40], steps[n][39:32], steps[n][31:0], outcomes[n][41] ? MUST_PASS : MUST_DROP));
      lines.push_back(n);
    end
    foreach (ids[m]) begin
      ring_wait(ids[m]);
      if (ring_state[ids[m]] == PACKET_PASSED && ring_result[ids[m]] !== outcomes[lines[m]][31:0]) begin
        error($sformatf("ring sequence line %0d (%s %h): ring_out_data %h, expected %h", lines[m],
                        steps[lines[m]][40] ? "write" : "read", steps[lines[m]][39:32], ring_result[ids[m]],
                        outcomes[lines[m]][31:0]));
      end
    end
    $display("ring sequence: %0d packets", ids.size());
  endtask

  function automatic logic [31:0] pattern(int tile, int register);
    logic [31:0] word;
    word = {4'(tile), 4'(register), 8'h5a, 16'(tile * 977 + register * 131 + seed)};
    if (register == REG_INTERLEAVE) begin
      word &= 32'h0000_ff07;
    end else if (register == REG_CULL_MODE) begin
      word &= 32'h0000_0003;
    end
    return word;
  endfunction

  task automatic test_ring();
    logic [2:0] status;
    logic [7:0] addrs [$];
    logic [31:0] wants [$];
    int held;
    load_set("workload");
    watchdog_ns = 40000.0;
    start_up();
    set_ready(READY_ON);
    ring_sequence();
    ring_write(ADDR_STATUS, 32'h2);

    // every staging register of every tile
    for (int t = 0; t < NUM_TILES; t++) begin
      for (int r = 0; r < CONFIG_REGISTERS; r++) begin
        ring_write({4'(t), 4'(r)}, pattern(t, r));
        addrs.push_back({4'(t), 4'(r)});
        wants.push_back(pattern(t, r));
      end
    end

    // writes to unused registers and absent nodes change nothing
    if (NUM_TILES < 14) begin
      ring_write({4'(NUM_TILES), 4'd2}, 32'hdead_beef);
    end
    ring_write({4'd3, 4'd12}, 32'hdead_beef);
    ring_write({RING_NODE_TOP, 4'd7}, 32'hdead_beef);
    for (int r = 0; r < CONFIG_REGISTERS; r++) begin
      addrs.push_back({4'd3, 4'(r)});
      wants.push_back(pattern(3, r));
    end

    // unused, absent and broadcast addresses read zero
    for (int a = 0; a < 256; a++) begin
      logic [3:0] node;
      logic [3:0] register;
      node = a[7:4];
      register = a[3:0];
      if ((node == 0 || node == 3 || node == NUM_TILES - 1) && register >= CONFIG_REGISTERS
          || node >= NUM_TILES && node < RING_NODE_TOP
          || node == RING_NODE_TOP && register != REG_STATUS
          || node == RING_NODE_BROADCAST) begin
        addrs.push_back(8'(a));
        wants.push_back(32'h0);
      end
    end
    ring_expect_all(addrs, wants, "staging, unused or broadcast address");
    addrs.delete();
    wants.delete();

    // broadcast writes reach every tile
    write_staging(0);
    for (int t = 0; t < NUM_TILES; t++) begin
      for (int r = 0; r < CONFIG_REGISTERS; r++) begin
        addrs.push_back({4'(t), 4'(r)});
        wants.push_back(config_register(0, r));
      end
    end
    ring_expect_all(addrs, wants, "broadcast write");
    addrs.delete();
    wants.delete();

    // a commit, then writes right behind it are dropped
    begin_commit();
    void'(ring_send(1'b1, ADDR_COMMIT, 32'h0, MUST_PASS));
    void'(ring_send(1'b1, {4'd2, REG_SCALE_X}, 32'h1111_2222, MUST_DROP));
    void'(ring_send(1'b1, {RING_NODE_BROADCAST, REG_CULL_MODE}, 32'h3, MUST_DROP));
    void'(ring_send(1'b1, {4'(NUM_TILES), 4'd0}, 32'h3, MUST_DROP));
    void'(ring_send(1'b1, ADDR_COMMIT, 32'h0, MUST_DROP));
    read_status(status);
    if (status[1:0] !== 2'b11) begin
      error($sformatf("status during a commit after dropped writes is %b, expected pending and write_dropped", status));
    end
    wait_pending_clear(100, status);
    end_commit(status);
    if (status !== 3'b110) begin
      error($sformatf("status after the commit is %b, expected config_valid and write_dropped", status));
    end
    ring_expect({4'd2, REG_SCALE_X}, config_register(0, REG_SCALE_X), "a dropped write");
    ring_expect({4'd7, REG_CULL_MODE}, config_register(0, REG_CULL_MODE), "a dropped broadcast");
    expect_pa_ready("a commit");

    // writes land again once pending clears
    ring_write({4'd2, REG_SCALE_X}, 32'h1111_2222);
    ring_expect({4'd2, REG_SCALE_X}, 32'h1111_2222, "a write after the commit ended");
    ring_write({4'd2, REG_SCALE_X}, config_register(0, REG_SCALE_X));

    // write_dropped clears only on a one in bit 1
    ring_write(ADDR_STATUS, 32'hffff_fffd);
    read_status(status);
    if (status[1] !== 1'b1) begin
      error("write_dropped cleared by a status write with bit 1 clear");
    end
    ring_write(ADDR_STATUS, 32'h0000_0002);
    read_status(status);
    if (status !== 3'b100) begin
      error($sformatf("status after clearing write_dropped is %b, expected 100", status));
    end

    // staging written without a commit leaves the active configuration
    if (probes.size() == 0) begin
      finish_fail("the workload set has no triangle for a single port pattern");
      return;
    end
    write_staging(ROTATED);
    ring_drain();
    repeat (40) @(posedge gclk);
    for (int n = 0; n < 16 && n < probes.size(); n++) begin
      offer(probes[n]);
    end
    drain(1000);
    write_staging(0);
    ring_drain();

    // a commit waits for a stalled port
    held = 0;
    while (!mask_for(probes[0], 0)[held]) begin
      held++;
    end
    ready_mode[held] = READY_OFF;
    offer_for_port(held, 8);
    wait_offers_taken(2000);
    repeat (80) @(posedge gclk);
    write_staging(ROTATED);
    ring_drain();
    begin_commit();
    void'(ring_send(1'b1, ADDR_COMMIT, 32'h0, MUST_PASS));
    for (int n = 0; n < 5; n++) begin
      read_status(status);
      if (status[0] !== 1'b1) begin
        error("pending cleared while a stalled port still held results of the old configuration");
      end
      if (n > 0 && pa_ready === 1'b1) begin
        error("pa_ready high while a commit waits for a stalled port");
      end
    end
    ready_mode[held] = READY_ON;
    wait_pending_clear(100, status);
    end_commit(status);
    if (status[2] !== 1'b1) begin
      error("config_valid clear after a commit behind a stalled port");
    end
    drain(1000);
    expect_pa_ready("a commit behind a stalled port");

    // a commit against triangle traffic
    offer_sequence(200);
    repeat (40) @(posedge gclk);
    write_staging(0);
    commit_wait(status);
    drain(3000);
    $display("commit against traffic: the new configuration from accepted triangle %0d to %0d", window_low[window],
             window_high[window]);
    ring_drain();
  endtask

  task automatic test_reset_gclk();
    logic [2:0] status;
    logic [7:0] addrs [$];
    logic [31:0] wants [$];
    int mark;
    int counted;
    load_set("workload");
    watchdog_ns = 20000.0;
    start_up();
    configure(0);
    commit_dropping(status);
    if (status !== 3'b110) begin
      error($sformatf("status after a commit with a dropped write is %b, expected 110", status));
    end

    // rst_n in mid-traffic, three cycles long, with ring reads across it
    set_ready(READY_RANDOM);
    offer_sequence(900);
    repeat (250) @(posedge gclk);
    for (int n = 0; n < 6; n++) begin
      void'(ring_send(1'b0, ADDR_STATUS, '0, MUST_PASS));
    end
    pulse_rst(3);
    if (pa_valid !== 1'b1) begin
      finish_fail("bench: no triangle offered as rst_n ended");
      return;
    end
    repeat (120) @(posedge gclk);
    read_status(status);
    if (status !== 3'b010) begin
      error($sformatf("status after rst_n is %b, expected write_dropped alone", status));
    end
    for (int r = 0; r < CONFIG_REGISTERS; r++) begin
      addrs.push_back({4'(NUM_TILES - 1), 4'(r)});
      wants.push_back(config_register(0, r));
    end
    ring_expect_all(addrs, wants, "staging after rst_n");

    // staging survived, so a bare commit restores the configuration
    commit_wait(status);
    if (status !== 3'b110) begin
      error($sformatf("status after the commit that follows rst_n is %b, expected 110", status));
    end
    repeat (200) @(posedge gclk);

    // rst_n for one cycle, then the rotated configuration at full rate
    set_ready(READY_ON);
    pulse_rst(1);
    repeat (20) @(posedge gclk);
    write_staging(ROTATED);
    commit_wait(status);
    mark = accepted_count;
    repeat (224) @(posedge gclk);
    if (offer_queue.size() < 10 || accepted_count <= mark) begin
      finish_fail("bench: too few offers left to measure the rate after rst_n");
      return;
    end
    counted = 0;
    for (int a = mark; a < accepted_count; a++) begin
      if (accepted_cycle[a] >= accepted_cycle[mark] + 32 && accepted_cycle[a] < accepted_cycle[mark] + 192) begin
        counted++;
      end
    end
    if (counted < 10 * NUM_TILES) begin
      error($sformatf("after rst_n the block accepted %0d triangles in 160 cycles, expected %0d", counted, 10 * NUM_TILES));
    end
    drain(3000);
    ring_drain();
  endtask

  task automatic test_reset_ring();
    logic [2:0] status;
    int id;
    int mark_count;
    int mark_cycle;
    load_set("workload");
    watchdog_ns = 20000.0;
    start_up();
    configure(0);
    set_ready(READY_ON);
    commit_dropping(status);

    // ring reset in mid-traffic on both clocks, a read sampled as it ends
    offer_sequence(1200);
    repeat (100) @(posedge gclk);
    mark_count = accepted_count;
    mark_cycle = cycle;
    for (int n = 0; n < 24; n++) begin
      void'(ring_send(1'b0, {4'(n % NUM_TILES), 4'(n % CONFIG_REGISTERS)}, '0, MAY_DROP));
    end
    ring_reset_request(2);
    id = ring_send(1'b0, {4'(NUM_TILES - 1), REG_OFFSET_X}, '0, MUST_PASS);
    ring_wait(id);
    if (ring_sample[id] != ring_rst_end) begin
      finish_fail("bench: the read was not sampled in the first cycle after the ring reset");
      return;
    end
    if (ring_result[id] !== config_register(0, REG_OFFSET_X)) begin
      error($sformatf("read sampled as ring_rst_n rose returned %h, expected tile %0d staging %h", ring_result[id],
                      NUM_TILES - 1, config_register(0, REG_OFFSET_X)));
    end
    read_status(status);
    if (status !== 3'b100) begin
      error($sformatf("status after a ring reset is %b, expected config_valid alone", status));
    end

    // one cycle long, a write sampled as it ends
    ring_reset_request(1);
    void'(ring_send(1'b1, {4'(NUM_TILES - 1), REG_HALF_PIXEL_X}, 32'h3a00_0000, MUST_PASS));
    ring_expect({4'(NUM_TILES - 1), REG_HALF_PIXEL_X}, 32'h3a00_0000, "write sampled as ring_rst_n rose");
    ring_write({4'(NUM_TILES - 1), REG_HALF_PIXEL_X}, config_register(0, REG_HALF_PIXEL_X));
    ring_drain();
    if (offer_queue.size() == 0) begin
      finish_fail("bench: triangle traffic ended before the ring resets did");
      return;
    end
    if (accepted_count - mark_count < (cycle - mark_cycle) * NUM_TILES / 16 - NUM_TILES) begin
      error($sformatf("triangle input slowed across ring resets: %0d accepted in %0d cycles", accepted_count - mark_count,
                      cycle - mark_cycle));
    end

    // ring reset while a held port keeps the commit draining: the commit is abandoned
    // drain the workload first, or its triangles behind the held port would reach the in-flight limit
    offer_queue.delete();
    drain(2000);
    ready_mode[0] = READY_OFF;
    offer_for_port(0, 8);
    wait_offers_taken(400);
    write_staging(ROTATED);
    ring_drain();
    if (pa_ready !== 1'b1) begin
      finish_fail("bench: pa_ready low before the commit that the ring reset cuts short");
      return;
    end
    observe_fell = -1;
    observe_rose = -1;
    observe = 1'b1;
    begin_commit();
    void'(ring_send(1'b1, ADDR_COMMIT, 32'h0, MUST_PASS));
    for (int waited = 0; observe_fell < 0; waited++) begin
      if (waited > 400) begin
        finish_fail("the commit never stopped the input");
        return;
      end
      @(posedge gclk);
    end
    repeat (20) @(posedge gclk);
    if (observe_rose >= 0 || pa_ready === 1'b1) begin
      error("the copy happened while a port still held results of the old configuration");
    end
    ring_reset_request(1);
    ring_drain();
    repeat (2 * RESET_DEPTH) @(posedge rclk);
    read_status(status);
    observe = 1'b0;
    if (status !== 3'b000) begin
      error($sformatf("status after a ring reset cut a commit short before the copy is %b, expected 000", status));
    end
    repeat (40) @(posedge gclk);
    if (pa_ready === 1'b1) begin
      error("pa_ready high after a ring reset abandoned the commit");
    end
    config_active = -1;

    // the old results still drain, and the next commit completes
    ready_mode[0] = READY_ON;
    drain(1000);
    commit_wait(status);
    if (status[2] !== 1'b1) begin
      error("the commit after a ring reset left the configuration invalid");
    end
    expect_pa_ready("the commit that follows an abandoned one");
    offer_sequence(200);
    drain(2000);
    ring_drain();
  endtask

  // one commit per reset position, its outcome checked against what pa_ready showed
  task automatic sweep_position(bit ring_side, int offset, output int outcome);
    logic [2:0] status;
    int previous;
    int target;
    int id;
    int mark;
    int reset_edge;
    string where;
    previous = config_active;
    target = (config_active == 0) ? ROTATED : 0;
    write_staging(target);
    ring_drain();
    if (pa_ready !== 1'b1) begin
      finish_fail("bench: a sweep position starts with pa_ready low");
      return;
    end
    begin_commit();
    observe_fell = -1;
    observe_rose = -1;
    observe = 1'b1;
    id = ring_send(1'b1, ADDR_COMMIT, 32'h0, MUST_PASS);
    while (!ring_sample.exists(id)) begin
      @(posedge rclk);
    end
    if (ring_side) begin
      while (redge < ring_sample[id] + offset - 1) begin
        @(posedge rclk);
      end
      ring_rst_n <= 1'b0;
      reset_edge = redge + 1;
      @(posedge rclk);
      ring_rst_n <= 1'b1;
      where = $sformatf("ring reset %0d rclk edges after the commit", reset_edge - ring_sample[id]);
    end else begin
      while (cycle < last_commit_cycle + offset) begin
        @(posedge gclk);
      end
      rst_n <= 1'b0;
      reset_edge = cycle + 1;
      @(posedge gclk);
      rst_n <= 1'b1;
      where = $sformatf("rst_n %0d gclk edges after the commit", reset_edge - last_commit_cycle);
    end

    // config_valid has crossed to rclk by the time these polls pass the top node
    repeat (2 * RESET_DEPTH) @(posedge rclk);
    wait_pending_clear(60, status);
    repeat (4) @(posedge gclk);
    observe = 1'b0;

    // the configuration in force
    if (status[2] === 1'b1) begin
      if (pa_ready !== 1'b1) begin
        error({where, ": config_valid set but pa_ready low"});
      end
      mark = accepted_count;
      config_active = previous;
      config_next = target;
      offer(probes[offset % probes.size()]);
      drain(400, 4);
      outcome = outcome_of(mark);
      if (outcome == OUTCOME_UNKNOWN) begin
        finish_fail("bench: the probe triangle gave no outcome");
        return;
      end
      config_active = (outcome == OUTCOME_NEW) ? target : previous;
      close_window();
    end else begin
      outcome = OUTCOME_INVALID;
      repeat (40) @(posedge gclk);
      if (pa_ready === 1'b1) begin
        error({where, ": config_valid clear but pa_ready high"});
      end
      config_active = -1;
    end
    config_next = -1;
    $display("%s: %s", where, outcome == OUTCOME_OLD ? "old configuration" :
             outcome == OUTCOME_NEW ? "new configuration" : "no valid configuration");

    // what the specification requires there
    if (ring_side) begin
      int shown;
      shown = (observe_fell < 0) ? OUTCOME_OLD : (observe_rose >= 0) ? OUTCOME_NEW : OUTCOME_INVALID;
      if (outcome != shown) begin
        error($sformatf("%s: outcome %0d but pa_ready showed %0d (0 old, 1 new, 2 invalid)", where, outcome, shown));
      end
      if (reset_edge - ring_sample[id] < NUM_TILES && outcome != OUTCOME_OLD) begin
        error({where, ": the commit packet never passed the last tile, yet the configuration changed"});
      end
    end else begin
      if (outcome == OUTCOME_OLD) begin
        error({where, ": the configuration from before rst_n is still in force"});
      end
      if (!(observe_rose >= 0 && observe_rose <= reset_edge + 2) && outcome != OUTCOME_NEW) begin
        error({where, ": rst_n came before the copy, so the commit must complete with the new configuration"});
      end
    end

    // a commit after it completes
    if (outcome == OUTCOME_INVALID) begin
      commit_wait(status);
      if (status[2] !== 1'b1) begin
        error({where, ": the next commit left the configuration invalid"});
      end
      expect_pa_ready("a commit that follows a reset");
    end
  endtask

  task automatic test_reset_cross();
    logic [2:0] status;
    int outcome;
    int fall;
    int rise;
    load_set("workload");
    if (probes.size() == 0) begin
      finish_fail("the workload set has no triangle for a single port pattern");
      return;
    end
    watchdog_ns = 200000.0;
    start_up();
    configure(0);
    set_ready(READY_RANDOM);

    // both resets together at their minimum length, in mid-traffic
    offer_sequence(300);
    repeat (120) @(posedge gclk);
    for (int n = 0; n < 8; n++) begin
      void'(ring_send(1'b0, ADDR_STATUS, '0, MAY_DROP));
    end
    ring_reset_request(1);
    while (ring_rst_n !== 1'b0) begin
      @(posedge gclk);
    end
    rst_n <= 1'b0;
    @(posedge gclk);
    rst_n <= 1'b1;
    repeat (RESET_DEPTH + 4) @(posedge rclk);
    read_status(status);
    if (status !== 3'b000) begin
      error($sformatf("status after both resets is %b, expected 000", status));
    end
    commit_wait(status);
    if (status !== 3'b100) begin
      error($sformatf("status after the first commit following both resets is %b, expected 100", status));
    end
    drain(3000);
    set_ready(READY_ON);

    // calibration: the drain and the copy as pa_ready shows them
    observe_fell = -1;
    observe_rose = -1;
    observe = 1'b1;
    write_staging(ROTATED);
    commit_wait(status);
    observe = 1'b0;
    fall = observe_fell - last_commit_cycle;
    rise = observe_rose - last_commit_cycle;
    $display("commit seen by gclk %0d cycles after its sampling, copy at %0d", fall, rise);
    if (fall < 0 || rise < fall) begin
      finish_fail("bench: could not see the commit drain on pa_ready");
      return;
    end

    // ring reset at each rclk edge of a commit
    sweep_position(1'b1, 1, outcome);
    if (outcome != OUTCOME_OLD) begin
      error("a ring reset right behind the commit packet did not keep the old configuration");
    end
    for (int offset = NUM_TILES - 1; offset <= int'(rise * gclk_period_ns / RCLK_PERIOD_NS) + 10; offset++) begin
      sweep_position(1'b1, offset, outcome);
    end
    if (outcome != OUTCOME_NEW) begin
      error("the ring reset sweep never reached the end of the commit");
    end

    // rst_n at each gclk edge where the handshake moves, coarser elsewhere
    for (int offset = 0; offset < fall - 8; offset += 16) begin
      sweep_position(1'b0, offset, outcome);
    end
    for (int offset = fall - 8; offset <= rise + 24; offset++) begin
      sweep_position(1'b0, offset, outcome);
    end
    for (int offset = rise + 32; offset <= rise + 120; offset += 22) begin
      sweep_position(1'b0, offset, outcome);
    end
    if (outcome != OUTCOME_INVALID) begin
      error("the rst_n sweep never reached the end of the commit");
    end

    // traffic once more
    write_staging(0);
    commit_wait(status);
    offer_sequence(40);
    drain(2000);
    ring_drain();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    random_state = 32'h1234_5678 ^ seed;
    case (test_name)
      "workload": test_workload();
      "random_ready": test_random(1'b0);
      "random": test_random(1'b1);
      "port_hold": test_port_hold();
      "burst": test_burst();
      "special": test_special();
      "sliver": test_sliver();
      "every_tile": test_every_tile();
      "ring": test_ring();
      "reset_gclk": test_reset_gclk();
      "reset_ring": test_reset_ring();
      "reset_cross": test_reset_cross();
      default: finish_fail({"unknown test '", test_name, "'"});
    endcase
    if (!failed) begin
      $display("FIGURE cycles %0d", cycle);
      for (int k = 0; k < NUM_PORTS; k++) begin
        $display("port %0d delivered %0d results", k, delivered_count[k]);
      end
      $display("accepted %0d triangles", accepted_count);
    end
    if (errors > 0) begin
      finish_fail($sformatf("%0d errors, first: %s", errors, first_error));
    end else if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
