// Balaton-SGM top-level testbench

module balaton_sgm_tb;

  // Stream and register constants
  localparam int LATENCY = 11;
  localparam int WINDOW = sgm_pkg::DISPARITIES;
  localparam int BASE_LIMIT = (128 - WINDOW) / 4 * 4;
  localparam bit [31:0] ID_VALUE = 32'h53474D0C;
  localparam bit [31:0] PENALTY_RESET = 32'h0000_2008;
  localparam bit [31:0] UNIQUENESS_RESET = 32'h0000_0004;
  localparam bit [11:0] ADDRESS_ID = 12'h000;
  localparam bit [11:0] ADDRESS_PENALTY = 12'h004;
  localparam bit [11:0] ADDRESS_UNIQUENESS = 12'h008;
  localparam bit [11:0] ADDRESS_STATUS = 12'h00C;
  localparam bit [11:0] ADDRESS_EDGE = 12'h010;
  localparam bit [31:0] LINE_ERROR = 32'h1;
  localparam bit [31:0] PRED_UNDERRUN = 32'h2;
  localparam bit [31:0] PRED_ERROR = 32'h4;
  localparam real HCLK_NS = 20.0;
  localparam real CONFIG_WINDOW_NS = 400.0;
  localparam real RESET_LENGTH_NS = 80.0;
  localparam bit [31:0] CASE_TAG = 32'h53470001;
  localparam bit [31:0] END_TAG = 32'h454E4421;

  // Ports of the design
  logic        pix_clk = 1'b0;
  logic        pix_rst_n = 1'b1;
  logic [15:0] s_pix_tdata = '0;
  logic        s_pix_tvalid = 1'b0;
  logic        s_pix_tlast = 1'b0;
  logic [1:0]  s_pix_tuser = '0;
  logic [7:0]  s_pred_tdata = '0;
  logic        s_pred_tvalid = 1'b0;
  logic        s_pred_tuser = 1'b0;
  logic        s_pred_tlast = 1'b0;
  logic        s_pred_tready;
  logic [15:0] m_dsp_tdata;
  logic        m_dsp_tvalid;
  logic        m_dsp_tlast;
  logic [1:0]  m_dsp_tuser;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = '0;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [5:0]  scan_in = '0;
  logic [5:0]  scan_out;

  // Bus HREADY: another slave owns it during its own data phase
  logic bus_foreign = 1'b0;
  logic foreign_ready = 1'b1;
  assign hready = bus_foreign ? foreign_ready : hreadyout;

  balaton_sgm dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .s_pix_tdata   (s_pix_tdata),
    .s_pix_tvalid  (s_pix_tvalid),
    .s_pix_tlast   (s_pix_tlast),
    .s_pix_tuser   (s_pix_tuser),
    .s_pred_tdata  (s_pred_tdata),
    .s_pred_tvalid (s_pred_tvalid),
    .s_pred_tuser  (s_pred_tuser),
    .s_pred_tlast  (s_pred_tlast),
    .s_pred_tready (s_pred_tready),
    .m_dsp_tdata   (m_dsp_tdata),
    .m_dsp_tvalid  (m_dsp_tvalid),
    .m_dsp_tlast   (m_dsp_tlast),
    .m_dsp_tuser   (m_dsp_tuser),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string test_name = "";
  string case_folder = "tests/cases";
  int    seed = 1;
  real   period_ns = 12.12;
  real   hclk_phase_ns = 0.0;
  real   watchdog_us = 2000.0;
  bit    setup_done = 1'b0;
  int    error_count = 0;
  bit    monitor_on = 1'b0;

  // Verdict

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30)
      $display("[%10.3f us] ERROR: %s", $realtime / 1000.0, message);
    if (error_count == 30)
      $display("[%10.3f us] further errors are counted, not printed", $realtime / 1000.0);
  endfunction

  function automatic void note(string message);
    $display("[%10.3f us] %s", $realtime / 1000.0, message);
  endfunction

  task automatic verdict();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Seeded generator, so that a run repeats whatever the simulator's own seed
  bit [31:0] random_state = 32'h1;

  function automatic bit [31:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_next() % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // Clocks
  initial begin
    while (!setup_done)
      #1;
    forever begin
      #(period_ns / 2.0);
      pix_clk = ~pix_clk;
    end
  end

  initial begin
    while (!setup_done)
      #1;
    #(hclk_phase_ns);
    forever begin
      #(HCLK_NS / 2.0);
      hclk = ~hclk;
    end
  end

  longint  edge_count = 0;
  realtime posedge_time = 0.0;
  realtime hclk_posedge_time = 0.0;

  always @(posedge pix_clk) begin
    posedge_time = $realtime;
    edge_count++;
  end

  always @(posedge hclk)
    hclk_posedge_time = $realtime;

  // Time of pix_clk rising edge number edge
  function automatic realtime edge_time(longint edge_number);
    return posedge_time + real'(edge_number - edge_count) * period_ns;
  endfunction

  // Whether a time lies within 0.25 ns of a rising edge of either clock
  function automatic bit near_edge(realtime t);
    real pixel_phase;
    real bus_phase;
    pixel_phase = (t - posedge_time) / period_ns;
    pixel_phase = (pixel_phase - $floor(pixel_phase)) * period_ns;
    bus_phase = (t - hclk_posedge_time) / HCLK_NS;
    bus_phase = (bus_phase - $floor(bus_phase)) * HCLK_NS;
    return pixel_phase < 0.25 || pixel_phase > period_ns - 0.25 || bus_phase < 0.25 || bus_phase > HCLK_NS - 0.25;
  endfunction

  initial begin
    while (!setup_done)
      #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the run %s did not end within %0.0f us", test_name, watchdog_us));
    verdict();
  end

  // Case files

  localparam int CASE_LIMIT = 16;
  localparam int STORE_WORDS = 1 << 17;

  bit [31:0] store [STORE_WORDS];
  int        store_used = 0;
  int        case_total = 0;
  string     case_name [CASE_LIMIT];
  int        case_width [CASE_LIMIT] = '{default: 0};
  int        case_height [CASE_LIMIT] = '{default: 0};
  bit [31:0] case_late [CASE_LIMIT] = '{default: 0};
  bit        case_frame [CASE_LIMIT] = '{default: 0};
  int        case_configs [CASE_LIMIT] = '{default: 0};
  bit [31:0] case_penalty [CASE_LIMIT][2];
  bit [31:0] case_uniqueness [CASE_LIMIT][2];
  int        case_pixels [CASE_LIMIT] = '{default: 0};
  int        case_predictions [CASE_LIMIT] = '{default: 0};
  int        case_expected [CASE_LIMIT] = '{default: 0};

  function automatic bit [31:0] penalty_read(bit [31:0] written);
    int p1;
    int p2;
    p2 = int'(written[14:8]);
    if (p2 > 103)
      p2 = 103;
    p1 = int'(written[6:0]);
    if (p1 > p2)
      p1 = p2;
    return {17'd0, 7'(p2), 1'b0, 7'(p1)};
  endfunction

  function automatic bit [31:0] uniqueness_read(bit [31:0] written);
    return {24'd0, written[7:0]};
  endfunction

  function automatic int window_base(int prediction);
    int base;
    base = 4 * (prediction / 4) - 4;
    // A window of 8 rounds from p + 2, so that p lands at positions 2 to 5
    if (WINDOW == 8)
      base = 4 * ((prediction + 2) / 4) - 4;
    if (base < 0)
      base = 0;
    if (base > BASE_LIMIT)
      base = BASE_LIMIT;
    return base;
  endfunction

  function automatic int blocks_across(int c);
    return (case_width[c] + 7) / 8;
  endfunction

  function automatic int blocks_down(int c);
    return (case_height[c] + 7) / 8;
  endfunction

  function automatic bit [15:0] pixel_word(int c, int column, int row);
    return store[case_pixels[c] + row * case_width[c] + column][15:0];
  endfunction

  function automatic bit [7:0] prediction_word(int c, int block_column, int block_row);
    return store[case_predictions[c] + block_row * blocks_across(c) + block_column][7:0];
  endfunction

  function automatic bit [15:0] model_word(int c, int config_index, int x, int y);
    int across;
    int down;
    across = case_width[c] - 4;
    down = case_height[c] - 4;
    return store[case_expected[c] + config_index * across * down + (y - 2) * across + (x - 2)][15:0];
  endfunction

  // Expected output word of a configuration, with the invalid flag formed for margin uniqueness
  function automatic bit [15:0] expected_word(int c, int config_index, bit [7:0] uniqueness, int x, int y);
    bit [15:0] word;
    bit row_invalid;
    word = model_word(c, config_index, x, y);
    if (uniqueness != case_uniqueness[c][config_index][7:0]) begin
      row_invalid = case_late[c][y / 8];
      word[7] = row_invalid || (word[15:8] < uniqueness);
    end
    return word;
  endfunction

  task automatic load_case(input string name, output int index);
    string path;
    int base;
    int width;
    int height;
    int configs;
    int total;
    int problems;
    for (int i = 0; i < case_total; i++) begin
      if (case_name[i] == name) begin
        index = i;
        return;
      end
    end
    index = case_total;
    base = store_used;
    path = {case_folder, "/", name, ".mem"};
    store[base] = '0;
    $readmemh(path, store, base);
    if (store[base] != CASE_TAG) begin
      fail($sformatf("case %s: %s does not start with the format tag", name, path));
      verdict();
    end
    width = int'(store[base + 1]);
    height = int'(store[base + 2]);
    configs = int'(store[base + 5]);
    if (width < 16 || width > 512 || height < 6 || height > 256 || configs != 2) begin
      fail($sformatf("case %s: header out of range (X %0d, Y %0d, %0d configurations)", name, width, height, configs));
      verdict();
    end
    case_total++;
    case_name[index] = name;
    case_width[index] = width;
    case_height[index] = height;
    case_late[index] = store[base + 3];
    case_frame[index] = store[base + 4][0];
    case_configs[index] = configs;
    for (int k = 0; k < configs; k++) begin
      case_penalty[index][k] = store[base + 6 + 2 * k];
      case_uniqueness[index][k] = store[base + 7 + 2 * k];
    end
    case_pixels[index] = base + 6 + 2 * configs;
    case_predictions[index] = case_pixels[index] + width * height;
    case_expected[index] = case_predictions[index] + ((width + 7) / 8) * ((height + 7) / 8);
    total = case_expected[index] + configs * (width - 4) * (height - 4) + 1 - base;
    if (store[base + total - 1] != END_TAG) begin
      fail($sformatf("case %s: no end tag after %0d words", name, total));
      verdict();
    end
    store_used = base + total;
    if (penalty_read(case_penalty[index][0]) != PENALTY_RESET || uniqueness_read(case_uniqueness[index][0]) != UNIQUENESS_RESET)
      fail($sformatf("case %s: configuration 0 is not the reset values", name));

    // Hold the expected words to the rules of the winner and the window
    problems = 0;
    for (int k = 0; k < configs; k++) begin
      for (int y = 2; y < height - 2; y++) begin
        for (int x = 2; x < width - 2; x++) begin
          bit [15:0] word;
          bit row_invalid;
          int base_value;
          word = model_word(index, k, x, y);
          row_invalid = case_late[index][y / 8];
          base_value = row_invalid ? 0 : window_base(int'(prediction_word(index, x / 8, y / 8)));
          if (word[7] != (row_invalid || word[15:8] < case_uniqueness[index][k][7:0])
              || int'(word[6:0]) < base_value || int'(word[6:0]) >= base_value + WINDOW) begin
            problems++;
            if (problems <= 3)
              fail($sformatf("case %s, configuration %0d, pixel (%0d, %0d): expected word %04h breaks the window or invalid rule",
                             name, k, x, y, word));
          end
        end
      end
    end
    note($sformatf("case %s: %0d x %0d, late rows %0h, frame %0d, configuration 1 PENALTY %08h UNIQUENESS %08h",
                   name, width, height, case_late[index], case_frame[index], case_penalty[index][1], case_uniqueness[index][1]));
  endtask

  // Register reference and configuration history

  bit [31:0] reg_penalty = PENALTY_RESET;
  bit [31:0] reg_uniqueness = UNIQUENESS_RESET;
  bit [31:0] status_expect = '0;

  // Each event gives the register state after it. A stripe may use the state
  // of any event that lies in the window before its row-4 beat.
  localparam int EVENT_LIMIT = 8192;
  int        event_total = 0;
  realtime   event_candidate [EVENT_LIMIT];
  realtime   event_firm [EVENT_LIMIT];
  bit [31:0] event_penalty [EVENT_LIMIT];
  bit [31:0] event_uniqueness [EVENT_LIMIT];
  int        hreset_event = -1;

  function automatic void config_event(realtime candidate, realtime firm);
    if (event_total >= EVENT_LIMIT) begin
      fail("configuration history is full");
      return;
    end
    event_candidate[event_total] = candidate;
    event_firm[event_total] = firm;
    event_penalty[event_total] = reg_penalty;
    event_uniqueness[event_total] = reg_uniqueness;
    event_total++;
  endfunction

  // Stripes

  localparam int STRIPE_LIMIT = 512;
  localparam int CHOICE_LIMIT = 16;

  int        stripe_total = 0;
  int        stripe_case [STRIPE_LIMIT] = '{default: 0};
  bit        stripe_started [STRIPE_LIMIT] = '{default: 0};
  bit        stripe_sent [STRIPE_LIMIT] = '{default: 0};
  int        stripe_rows_started [STRIPE_LIMIT] = '{default: 0};
  longint    stripe_start_edge [STRIPE_LIMIT] = '{default: 0};
  bit        stripe_row4_seen [STRIPE_LIMIT] = '{default: 0};
  realtime   stripe_row4_time [STRIPE_LIMIT];
  int        stripe_expected [STRIPE_LIMIT] = '{default: 0};
  int        stripe_checked [STRIPE_LIMIT] = '{default: 0};
  int        stripe_failed [STRIPE_LIMIT] = '{default: 0};
  bit        stripe_reported [STRIPE_LIMIT] = '{default: 0};
  bit [31:0] stripe_loose_rows [STRIPE_LIMIT] = '{default: '0};
  bit        stripe_resolved [STRIPE_LIMIT] = '{default: 0};
  int        stripe_choices [STRIPE_LIMIT] = '{default: 0};
  int        choice_config [STRIPE_LIMIT][CHOICE_LIMIT];
  bit [7:0]  choice_uniqueness [STRIPE_LIMIT][CHOICE_LIMIT];
  bit        choice_alive [STRIPE_LIMIT][CHOICE_LIMIT];

  function automatic int new_stripe(int c);
    int stripe;
    stripe = stripe_total;
    if (stripe_total < STRIPE_LIMIT - 1)
      stripe_total++;
    else
      fail("stripe table is full");
    stripe_case[stripe] = c;
    stripe_started[stripe] = 1'b0;
    stripe_sent[stripe] = 1'b0;
    stripe_rows_started[stripe] = 0;
    stripe_row4_seen[stripe] = 1'b0;
    stripe_row4_time[stripe] = 0.0;
    stripe_expected[stripe] = 0;
    stripe_checked[stripe] = 0;
    stripe_failed[stripe] = 0;
    stripe_reported[stripe] = 1'b0;
    stripe_loose_rows[stripe] = '0;
    stripe_resolved[stripe] = 1'b0;
    stripe_choices[stripe] = 0;
    return stripe;
  endfunction

  function automatic void add_choice(int stripe, bit [31:0] penalty, bit [31:0] uniqueness);
    int c;
    int found;
    c = stripe_case[stripe];
    found = -1;
    for (int k = 0; k < case_configs[c]; k++) begin
      if (found < 0 && penalty_read(case_penalty[c][k]) == penalty)
        found = k;
    end
    if (found < 0) begin
      note($sformatf("stripe %0d may run on PENALTY %08h, which no configuration of case %s gives; that choice is not checked",
                     stripe, penalty, case_name[c]));
      return;
    end
    for (int i = 0; i < stripe_choices[stripe]; i++) begin
      if (choice_config[stripe][i] == found && choice_uniqueness[stripe][i] == uniqueness[7:0])
        return;
    end
    if (stripe_choices[stripe] >= CHOICE_LIMIT)
      return;
    choice_config[stripe][stripe_choices[stripe]] = found;
    choice_uniqueness[stripe][stripe_choices[stripe]] = uniqueness[7:0];
    choice_alive[stripe][stripe_choices[stripe]] = 1'b1;
    stripe_choices[stripe]++;
  endfunction

  // Configurations that a stripe may use: the state firm 400 ns before its
  // row-4 beat, and every later state that ended by that beat
  function automatic void resolve_stripe(int stripe);
    realtime row4;
    int firm;
    row4 = stripe_row4_time[stripe];
    firm = -1;
    for (int i = 0; i < event_total; i++) begin
      if (event_firm[i] <= row4 - CONFIG_WINDOW_NS)
        firm = i;
    end
    if (firm < 0)
      add_choice(stripe, PENALTY_RESET, UNIQUENESS_RESET);
    else
      add_choice(stripe, event_penalty[firm], event_uniqueness[firm]);
    for (int i = firm + 1; i < event_total; i++) begin
      if (event_candidate[i] <= row4)
        add_choice(stripe, event_penalty[i], event_uniqueness[i]);
    end
    if (stripe_choices[stripe] == 0)
      fail($sformatf("stripe %0d has no configuration that its case can check", stripe));
    stripe_resolved[stripe] = 1'b1;
  endfunction

  function automatic string choice_text(int stripe, int i);
    int c;
    bit [31:0] penalty;
    c = stripe_case[stripe];
    penalty = penalty_read(case_penalty[c][choice_config[stripe][i]]);
    return $sformatf("P1 %0d P2 %0d U %0d", penalty[6:0], penalty[14:8], choice_uniqueness[stripe][i]);
  endfunction

  // Output monitor

  typedef struct {
    longint edge_number;
    int     stripe;
    int     x;
    int     y;
  } beat_t;

  beat_t   expect_queue [$];
  int      beats_checked = 0;
  real     worst_line_rate = 2.0;
  int      line_stripe = -1;
  int      line_row = -1;
  int      line_beats = 0;
  longint  line_first_edge = 0;
  longint  pix_release_edge = -100;

  function automatic void expect_beat(int stripe, int x, int y, longint completing_edge);
    beat_t beat;
    beat.edge_number = completing_edge + LATENCY;
    beat.stripe = stripe;
    beat.x = x;
    beat.y = y;
    expect_queue.push_back(beat);
    stripe_expected[stripe]++;
  endfunction

  function automatic void report_stripe(int stripe);
    string text;
    int c;
    c = stripe_case[stripe];
    if (stripe_reported[stripe])
      return;
    stripe_reported[stripe] = 1'b1;
    text = "";
    for (int i = 0; i < stripe_choices[stripe]; i++) begin
      if (choice_alive[stripe][i])
        if (text == "")
          text = choice_text(stripe, i);
        else
          text = {text, " or ", choice_text(stripe, i)};
    end
    if (stripe_expected[stripe] == 0)
      note($sformatf("stripe %0d (%s): no output expected", stripe, case_name[c]));
    else
      note($sformatf("stripe %0d (%s): %0d of %0d beats checked, %0d wrong, on %s", stripe, case_name[c],
                     stripe_checked[stripe], stripe_expected[stripe], stripe_failed[stripe], text));
  endfunction

  function automatic void check_beat(beat_t beat, bit [15:0] data, bit last, bit [1:0] user, longint edge_number);
    int stripe;
    int c;
    int matched;
    bit [15:0] want;
    bit want_last;
    bit [1:0] want_user;
    string text;
    stripe = beat.stripe;
    c = stripe_case[stripe];
    want_last = (beat.x == case_width[c] - 3);
    want_user[0] = (beat.x == 2 && beat.y == 2);
    want_user[1] = want_user[0] && case_frame[c];
    if (last != want_last || user != want_user)
      fail($sformatf("stripe %0d (%s) pixel (%0d, %0d): tlast %0d tuser %0d, expected tlast %0d tuser %0d",
                     stripe, case_name[c], beat.x, beat.y, last, user, want_last, want_user));
    if (stripe_loose_rows[stripe][beat.y / 8]) begin
      if (!data[7] || int'(data[6:0]) >= WINDOW) begin
        fail($sformatf("stripe %0d (%s) pixel (%0d, %0d) of an invalid block row: %04h, expected the invalid flag and base 0",
                       stripe, case_name[c], beat.x, beat.y, data));
        stripe_failed[stripe]++;
      end
    end else begin
      if (!stripe_resolved[stripe])
        resolve_stripe(stripe);
      matched = 0;
      for (int i = 0; i < stripe_choices[stripe]; i++) begin
        if (choice_alive[stripe][i] && expected_word(c, choice_config[stripe][i], choice_uniqueness[stripe][i], beat.x, beat.y) == data)
          matched++;
      end
      if (matched == 0) begin
        text = "";
        for (int i = 0; i < stripe_choices[stripe]; i++) begin
          if (choice_alive[stripe][i]) begin
            want = expected_word(c, choice_config[stripe][i], choice_uniqueness[stripe][i], beat.x, beat.y);
            text = {text, $sformatf(" %04h (%s)", want, choice_text(stripe, i))};
          end
        end
        fail($sformatf("stripe %0d (%s) pixel (%0d, %0d): m_dsp_tdata %04h, expected%s", stripe, case_name[c], beat.x, beat.y, data, text));
        stripe_failed[stripe]++;
      end else begin
        for (int i = 0; i < stripe_choices[stripe]; i++) begin
          if (choice_alive[stripe][i] && expected_word(c, choice_config[stripe][i], choice_uniqueness[stripe][i], beat.x, beat.y) != data)
            choice_alive[stripe][i] = 1'b0;
        end
      end
    end
    stripe_checked[stripe]++;
    beats_checked++;

    // Throughput of each whole output line
    if (beat.x == 2) begin
      line_stripe = stripe;
      line_row = beat.y;
      line_beats = 1;
      line_first_edge = edge_number;
    end else if (line_stripe == stripe && line_row == beat.y) begin
      line_beats++;
    end
    if (want_last && line_stripe == stripe && line_row == beat.y && line_beats == case_width[c] - 4) begin
      real rate;
      rate = real'(line_beats) / real'(edge_number - line_first_edge + 1);
      if (rate < worst_line_rate)
        worst_line_rate = rate;
      line_stripe = -1;
    end
    if (stripe_sent[stripe] && stripe_checked[stripe] == stripe_expected[stripe])
      report_stripe(stripe);
  endfunction

  // Sample the outputs in the middle of the cycle, as they will be at the next rising edge
  always @(negedge pix_clk) begin
    longint upcoming;
    upcoming = edge_count + 1;
    if (monitor_on) begin
      while (expect_queue.size() > 0 && expect_queue[0].edge_number < upcoming) begin
        beat_t lost;
        lost = expect_queue.pop_front();
        fail($sformatf("stripe %0d (%s) pixel (%0d, %0d): no output beat at edge %0d", lost.stripe,
                       case_name[stripe_case[lost.stripe]], lost.x, lost.y, lost.edge_number));
        stripe_failed[lost.stripe]++;
      end
      if (!pix_rst_n || upcoming <= pix_release_edge + 1) begin
        if (m_dsp_tvalid)
          fail("m_dsp_tvalid is high while the pixel domain is in reset");
        if (s_pred_tready)
          fail("s_pred_tready is high while the pixel domain is in reset");
      end else if (m_dsp_tvalid) begin
        if (expect_queue.size() > 0 && expect_queue[0].edge_number == upcoming) begin
          beat_t beat;
          beat = expect_queue.pop_front();
          check_beat(beat, m_dsp_tdata, m_dsp_tlast, m_dsp_tuser, upcoming);
        end else if (expect_queue.size() > 0) begin
          fail($sformatf("output beat %04h at edge %0d, but the next expected beat, pixel (%0d, %0d) of stripe %0d, is due at edge %0d",
                         m_dsp_tdata, upcoming, expect_queue[0].x, expect_queue[0].y, expect_queue[0].stripe, expect_queue[0].edge_number));
        end else begin
          fail($sformatf("unexpected output beat %04h at edge %0d", m_dsp_tdata, upcoming));
        end
      end
    end
  end

  // Check that tlast and tuser keep their reset value of 0 from a pixel reset
  // to the next output beat. An unreset flip-flop would hold a random start
  // value or the last beat's flags there.
  bit outputs_reset = 1'b0;

  always @(negedge pix_clk) begin
    if (m_dsp_tvalid) begin
      outputs_reset = 1'b0;
    end else if (outputs_reset && (m_dsp_tlast || m_dsp_tuser != 2'b00)) begin
      fail($sformatf("m_dsp_tlast %0d and m_dsp_tuser %0d after a pixel reset, before any output beat", m_dsp_tlast, m_dsp_tuser));
      outputs_reset = 1'b0;
    end
  end

  // AHB-Lite master

  localparam int KIND_SLAVE = 0;
  localparam int KIND_NOT_TAKEN = 1;
  localparam int KIND_FOREIGN = 2;
  localparam int CHECK_MODEL = 0;
  localparam int CHECK_VALUE = 1;
  localparam int CHECK_NONE = 2;

  typedef struct {
    int        id;
    int        kind;
    bit        write;
    bit [11:0] address;
    bit [2:0]  size;
    bit [1:0]  trans;
    bit [31:0] data;
    int        check;
    bit [31:0] value;
    int        waits;
    realtime   not_before;
  } request_t;

  request_t  ahb_queue [$];
  int        ahb_posted = 0;
  int        ahb_finished = 0;
  bit [31:0] ahb_read_data [int];
  realtime   ahb_end_time [int];
  bit        ahb_aborted [int];

  bit        address_busy = 1'b0;
  request_t  address_request;
  bit        data_busy = 1'b0;
  request_t  data_request;
  int        data_waits = 0;
  bit        ready_seen = 1'b1;
  bit [31:0] rdata_seen = '0;
  bit        hreset_fell = 1'b0;
  realtime   hreset_fall_time = 0.0;
  realtime   hreset_release_at = -1.0;
  realtime   hreset_release_time = 0.0;

  function automatic int ahb_post(int kind, bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size = 3'd2,
                                  int check = CHECK_MODEL, bit [31:0] value = '0, realtime not_before = 0.0,
                                  bit [1:0] trans = 2'b10, int waits = 0);
    request_t request;
    ahb_posted++;
    request.id = ahb_posted;
    request.kind = kind;
    request.write = write;
    request.address = address;
    request.size = size;
    request.trans = trans;
    request.data = data;
    request.check = check;
    request.value = value;
    request.waits = waits;
    request.not_before = not_before;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  task automatic ahb_wait(int id);
    while (ahb_finished < id)
      @(negedge hclk);
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] data, bit [2:0] size = 3'd2);
    int id;
    id = ahb_post(KIND_SLAVE, 1'b1, address, data, size);
    ahb_wait(id);
  endtask

  task automatic ahb_read(bit [11:0] address, bit [2:0] size = 3'd2);
    int id;
    id = ahb_post(KIND_SLAVE, 1'b0, address, '0, size);
    ahb_wait(id);
  endtask

  task automatic ahb_read_value(bit [11:0] address, bit [31:0] value);
    int id;
    id = ahb_post(KIND_SLAVE, 1'b0, address, '0, 3'd2, CHECK_VALUE, value);
    ahb_wait(id);
  endtask

  task automatic ahb_read_back(bit [11:0] address, output bit [31:0] value);
    int id;
    id = ahb_post(KIND_SLAVE, 1'b0, address, '0, 3'd2, CHECK_NONE);
    ahb_wait(id);
    value = ahb_read_data[id];
  endtask

  function automatic bit [31:0] register_value(bit [11:0] address, bit [2:0] size);
    if (size != 3'd2)
      return '0;
    case (address)
      ADDRESS_ID: return {ID_VALUE[31:8], 8'(WINDOW)};
      ADDRESS_PENALTY: return reg_penalty;
      ADDRESS_UNIQUENESS: return reg_uniqueness;
      ADDRESS_STATUS: return status_expect;
      default: return '0;
    endcase
  endfunction

  // Close the data phase that ended at the rising edge at time end_time
  function automatic void ahb_complete(request_t request, realtime end_time);
    bit [31:0] want;
    ahb_end_time[request.id] = end_time;
    ahb_aborted[request.id] = 1'b0;
    if (request.kind == KIND_SLAVE) begin
      if (request.write) begin
        if (data_waits != 0)
          fail($sformatf("write to %03h had %0d wait states", request.address, data_waits));
        if (request.size == 3'd2) begin
          case (request.address)
            ADDRESS_PENALTY: begin
              reg_penalty = penalty_read(request.data);
              config_event(end_time, end_time);
            end
            ADDRESS_UNIQUENESS: begin
              reg_uniqueness = uniqueness_read(request.data);
              config_event(end_time, end_time);
            end
            ADDRESS_STATUS: status_expect &= ~(request.data & 32'h7);
            default: ;
          endcase
        end
      end else begin
        ahb_read_data[request.id] = rdata_seen;
        if (data_waits != 1)
          fail($sformatf("read of %03h had %0d wait states, expected 1", request.address, data_waits));
        want = (request.check == CHECK_VALUE) ? request.value : register_value(request.address, request.size);
        if (request.check != CHECK_NONE && rdata_seen != want)
          fail($sformatf("read of %03h (size %0d): %08h, expected %08h", request.address, request.size, rdata_seen, want));
      end
    end
    ahb_finished = request.id;
  endfunction

  function automatic void ahb_drop(request_t request);
    ahb_end_time[request.id] = $realtime;
    ahb_aborted[request.id] = 1'b1;
    if (!request.write)
      ahb_read_data[request.id] = '0;
    ahb_finished = request.id;
  endfunction

  // Apply the result of the last rising edge of hclk
  function automatic void ahb_edge(realtime end_time);
    if (ready_seen) begin
      if (data_busy)
        ahb_complete(data_request, end_time);
      data_busy = 1'b0;
      if (address_busy) begin
        data_request = address_request;
        data_busy = 1'b1;
        data_waits = 0;
        address_busy = 1'b0;
      end
    end else if (data_busy) begin
      data_waits++;
      if (data_waits > 4)
        fail($sformatf("transfer to %03h holds the bus for %0d wait states", data_request.address, data_waits));
    end
  endfunction

  task automatic ahb_drive_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 12'(random_next());
    hwrite = random_next() % 2 == 0;
    hsize = 3'(random_below(3));
    hwdata = random_next();
    bus_foreign = 1'b0;
    foreign_ready = 1'b1;
  endtask

  // Every transfer is driven at the falling edge, half a cycle ahead of the
  // rising edge that samples it, and the slave's outputs are read there too.
  always @(negedge hclk) begin
    realtime last_edge;
    last_edge = $realtime - HCLK_NS / 2.0;
    if (hreset_fell) begin
      // Keep the transfers of the last edge when the reset fell after it
      if (hreset_fall_time > last_edge)
        ahb_edge(last_edge);
      hreset_fell = 1'b0;
      if (address_busy)
        ahb_drop(address_request);
      if (data_busy)
        ahb_drop(data_request);
      address_busy = 1'b0;
      data_busy = 1'b0;
      reg_penalty = PENALTY_RESET;
      reg_uniqueness = UNIQUENESS_RESET;
      status_expect = '0;
      config_event(hreset_fall_time, 1.0e15);
      hreset_event = event_total - 1;
    end
    if (!hresetn) begin
      ready_seen = 1'b1;
      if (hreset_release_at >= 0.0 && $realtime >= hreset_release_at - 0.001) begin
        hresetn = 1'b1;
        hreset_release_at = -1.0;
        hreset_release_time = $realtime;
        if (hreset_event >= 0)
          event_firm[hreset_event] = $realtime;
      end
    end else begin
      ahb_edge(last_edge);
    end

    if (!hresetn) begin
      ahb_drive_idle();
    end else begin
      // Drive the next address phase
      if (!address_busy && ahb_queue.size() > 0 && ahb_queue[0].not_before <= $realtime + HCLK_NS / 2.0 + 0.001) begin
        address_request = ahb_queue.pop_front();
        address_busy = 1'b1;
      end
      if (address_busy) begin
        hsel = (address_request.kind != KIND_FOREIGN);
        htrans = (address_request.kind == KIND_NOT_TAKEN) ? address_request.trans
               : (address_request.trans[1] ? address_request.trans : 2'b10);
        haddr = address_request.address;
        hwrite = address_request.write;
        hsize = address_request.size;
      end else begin
        hsel = random_below(4) == 0;
        htrans = (random_below(4) == 0) ? 2'b01 : 2'b00;
        haddr = 12'(random_next());
        hwrite = random_next() % 2 == 0;
        hsize = 3'(random_below(3));
      end

      // Drive the data phase
      if (data_busy && data_request.write && data_request.kind != KIND_NOT_TAKEN)
        hwdata = data_request.data;
      else if (!(data_busy && data_waits > 0))
        hwdata = random_next();
      bus_foreign = data_busy && data_request.kind == KIND_FOREIGN;
      foreign_ready = !(data_busy && data_request.kind == KIND_FOREIGN && data_waits < data_request.waits);

      // Read the slave as it stands for the next edge
      ready_seen = bus_foreign ? foreign_ready : hreadyout;
      rdata_seen = hrdata;
      if (hresp)
        fail("hresp is not OKAY");
      if (!bus_foreign) begin
        if (data_busy && data_request.kind == KIND_SLAVE && !data_request.write) begin
          if (data_waits == 0 && hreadyout)
            fail($sformatf("read of %03h: hreadyout is high in the first cycle of the data phase", data_request.address));
          if (data_waits >= 1 && !hreadyout)
            fail($sformatf("read of %03h: hreadyout is low in the second cycle of the data phase", data_request.address));
        end else if (!hreadyout) begin
          fail("hreadyout is low outside a read's first data cycle");
        end
      end else if (!hreadyout) begin
        fail("hreadyout is low while another slave holds the bus");
      end
    end
  end

  task automatic ahb_idle_cycles(int count);
    repeat (count)
      @(negedge hclk);
  endtask

  task automatic ahb_drain();
    while (ahb_queue.size() > 0 || address_busy || data_busy)
      @(negedge hclk);
  endtask

  task automatic write_config(int c, int k);
    ahb_write(ADDRESS_PENALTY, case_penalty[c][k]);
    ahb_write(ADDRESS_UNIQUENESS, case_uniqueness[c][k]);
  endtask

  task automatic check_registers();
    ahb_read(ADDRESS_ID);
    ahb_read(ADDRESS_PENALTY);
    ahb_read(ADDRESS_UNIQUENESS);
    ahb_read(ADDRESS_STATUS);
    ahb_read(ADDRESS_EDGE);
  endtask

  // Read STATUS once its events have crossed, then clear it
  task automatic check_status(bit [31:0] expected, string what);
    bit [31:0] value;
    #(600.0);
    ahb_read_back(ADDRESS_STATUS, value);
    if (value != expected)
      fail($sformatf("%s: STATUS %08h, expected %08h", what, value, expected));
    else
      note($sformatf("%s: STATUS %08h as expected", what, value));
    if (value != 0) begin
      ahb_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
      ahb_read_value(ADDRESS_STATUS, '0);
    end
    status_expect = '0;
  endtask

  // Resets

  bit      pix_abort = 1'b0;
  realtime pix_release_time = 0.0;

  task automatic hreset_assert();
    hresetn = 1'b0;
    hreset_fell = 1'b1;
    hreset_fall_time = $realtime;
  endtask

  // The system releases hresetn just after a rising edge of hclk; here at the falling edge
  task automatic hreset_release(realtime not_before);
    hreset_release_at = not_before;
    while (!hresetn)
      @(negedge hclk);
  endtask

  task automatic pix_reset_assert();
    pix_rst_n = 1'b0;
    pix_abort = 1'b1;
    foreach (expect_queue[i])
      stripe_expected[expect_queue[i].stripe]--;
    expect_queue.delete();
    s_pix_tvalid = 1'b0;
    s_pred_tvalid = 1'b0;
    outputs_reset = 1'b1;
  endtask

  task automatic pix_reset_release();
    pix_rst_n = 1'b1;
    pix_release_edge = edge_count + 1;
    pix_release_time = $realtime;
  endtask

  // A start time, at least span ahead, with neither end of a pulse of length near a clock edge
  task automatic wait_clear_of_edges(realtime span, realtime length);
    realtime delay;
    delay = real'(random_below(int'(span * 1000.0))) / 1000.0;
    #(delay);
    while (near_edge($realtime) || near_edge($realtime + length))
      #(0.37);
  endtask

  // Both resets at the start of a run
  task automatic reset_all();
    #(3.0);
    hreset_assert();
    pix_reset_assert();
    repeat (8)
      @(negedge pix_clk);
    pix_reset_release();
    hreset_release($realtime + 60.0);
    repeat (6)
      @(negedge pix_clk);
    pix_abort = 1'b0;
  endtask

  // Pixel stream

  localparam int ERROR_NONE = 0;
  localparam int ERROR_FIRST_SHORT = 1;
  localparam int ERROR_NO_LAST = 2;
  localparam int ERROR_SHORT = 3;
  localparam int ERROR_LONG = 4;

  int plan_idle = 32;
  int plan_idle_spread = 0;
  int plan_gap_percent = 0;
  int plan_gap_longest = 3;
  int plan_rows = 0;
  int plan_error = ERROR_NONE;
  int plan_error_line = 0;
  int plan_error_column = 0;
  int plan_stop_line = -1;
  int plan_stop_column = 0;
  longint  error_edge = 0;
  realtime error_time = 0.0;

  int dma_gap_percent = 0;
  int dma_pace = 0;
  int dma_pace_row = 1;
  int dma_long_row = -1;
  int dma_partial_row = -1;
  int dma_late_row = -1;
  int dma_partial_beats = 0;
  bit dma_repeat_first = 1'b0;
  bit dma_go = 1'b1;
  int dma_from_row = 0;
  int dma_row_count = -1;
  bit dma_stop = 1'b0;
  bit dma_stopped = 1'b0;
  longint  dma_accept_edge = 0;

  function automatic void plan_defaults();
    plan_idle = 32;
    plan_idle_spread = 0;
    plan_gap_percent = 0;
    plan_gap_longest = 3;
    plan_rows = 0;
    plan_error = ERROR_NONE;
    plan_error_line = 0;
    plan_error_column = 0;
    plan_stop_line = -1;
    plan_stop_column = 0;
    dma_gap_percent = 0;
    dma_pace = 0;
    dma_pace_row = 1;
    dma_long_row = -1;
    dma_partial_row = -1;
    dma_late_row = -1;
    dma_partial_beats = 0;
    dma_repeat_first = 1'b0;
    dma_go = 1'b1;
    dma_from_row = 0;
    dma_row_count = -1;
  endfunction

  // One cycle without a beat; the other signals carry noise
  task automatic pixel_idle();
    @(negedge pix_clk);
    s_pix_tvalid = 1'b0;
    s_pix_tdata = 16'(random_next());
    s_pix_tlast = random_next() % 2 == 0;
    s_pix_tuser = 2'(random_next());
  endtask

  task automatic pixel_beat(bit [15:0] data, bit last, bit [1:0] user);
    @(negedge pix_clk);
    s_pix_tvalid = 1'b1;
    s_pix_tdata = data;
    s_pix_tlast = last;
    s_pix_tuser = user;
  endtask

  function automatic bit error_beat(int row, int column, int length, int width);
    case (plan_error)
      ERROR_FIRST_SHORT: return row == 0 && column == length - 1;
      ERROR_NO_LAST: return row == 0 && column == 511;
      ERROR_SHORT: return row == plan_error_line && column == length - 1;
      ERROR_LONG: return row == plan_error_line && column == width - 1;
      default: return 1'b0;
    endcase
  endfunction

  task automatic send_stripe(int stripe);
    int c;
    int width;
    int height;
    int rows;
    bit taken;
    c = stripe_case[stripe];
    width = case_width[c];
    height = case_height[c];
    rows = (plan_rows > 0) ? plan_rows : height;
    taken = 1'b1;
    for (int row = 0; row < rows; row++) begin
      int length;
      length = width;
      if ((plan_error == ERROR_FIRST_SHORT || plan_error == ERROR_NO_LAST) && row == 0)
        length = plan_error_column + 1;
      if ((plan_error == ERROR_SHORT || plan_error == ERROR_LONG) && row == plan_error_line)
        length = plan_error_column + 1;
      for (int column = 0; column < length; column++) begin
        bit [15:0] data;
        bit [1:0] user;
        longint upcoming;
        if (row == plan_stop_line && column == plan_stop_column) begin
          stripe_sent[stripe] = 1'b1;
          return;
        end
        if (column > 0 && plan_gap_percent > 0 && random_below(100) < plan_gap_percent) begin
          repeat (random_range(1, plan_gap_longest))
            pixel_idle();
        end
        data = (column < width) ? pixel_word(c, column, row) : 16'(random_next());
        user = (row == 0 && column == 0) ? {case_frame[c], 1'b1} : 2'b00;
        pixel_beat(data, column == length - 1, user);
        if (pix_abort) begin
          s_pix_tvalid = 1'b0;
          stripe_sent[stripe] = 1'b1;
          return;
        end
        upcoming = edge_count + 1;
        if (column == 0) begin
          stripe_rows_started[stripe] = row + 1;
          if (row == 0) begin
            stripe_started[stripe] = 1'b1;
            stripe_start_edge[stripe] = upcoming;
          end
          if (row == 4) begin
            stripe_row4_time[stripe] = $realtime + period_ns / 2.0;
            stripe_row4_seen[stripe] = 1'b1;
          end
        end
        if (taken && error_beat(row, column, length, width)) begin
          taken = 1'b0;
          error_edge = upcoming;
          error_time = $realtime + period_ns / 2.0;
        end
        if (taken && row >= 4 && column >= 4 && column < width)
          expect_beat(stripe, column - 2, row - 2, upcoming);
      end
      repeat (plan_idle + random_below(plan_idle_spread + 1))
        pixel_idle();
    end
    stripe_sent[stripe] = 1'b1;
    if (stripe_expected[stripe] == 0)
      report_stripe(stripe);
  endtask

  task automatic start_stripe(int stripe);
    int c;
    c = stripe_case[stripe];
    note($sformatf("stripe %0d starts: case %s, %0d x %0d", stripe, case_name[c], case_width[c], case_height[c]));
    send_stripe(stripe);
  endtask

  // Prediction DMA

  task automatic dma_idle();
    @(negedge pix_clk);
    s_pred_tvalid = 1'b0;
    s_pred_tdata = 8'(random_next());
    s_pred_tuser = random_next() % 2 == 0;
    s_pred_tlast = random_next() % 2 == 0;
  endtask

  // Present a beat until the intake takes it; taken stays 0 on a pixel reset
  task automatic dma_beat(bit [7:0] data, bit user, bit last, output bit taken, input int pace = 0);
    taken = 1'b0;
    repeat (pace)
      dma_idle();
    if (dma_gap_percent > 0 && random_below(100) < dma_gap_percent)
      repeat (random_range(1, 4))
        dma_idle();
    @(negedge pix_clk);
    forever begin
      if (pix_abort || dma_stop) begin
        s_pred_tvalid = 1'b0;
        dma_stopped |= dma_stop;
        return;
      end
      s_pred_tvalid = 1'b1;
      s_pred_tdata = data;
      s_pred_tuser = user;
      s_pred_tlast = last;
      if (s_pred_tready)
        break;
      @(negedge pix_clk);
    end
    dma_accept_edge = edge_count + 1;
    taken = 1'b1;
  endtask

  task automatic dma_stripe(int stripe);
    int c;
    int across;
    int down;
    bit taken;
    c = stripe_case[stripe];
    across = blocks_across(c);
    down = blocks_down(c);
    for (int k = dma_from_row; k < down; k++) begin
      int beats;
      if (dma_row_count >= 0 && k >= dma_from_row + dma_row_count)
        break;
      if (case_late[c][k] || k == dma_late_row) begin
        while (stripe_rows_started[stripe] < 8 * k + 3) begin
          dma_idle();
          if (pix_abort || dma_stop)
            return;
        end
      end
      beats = (k == dma_long_row) ? 65 : across;
      if (k == dma_partial_row)
        beats = dma_partial_beats;
      for (int j = 0; j < beats; j++) begin
        bit [7:0] data;
        bit last;
        data = (j < across) ? prediction_word(c, j, k) : 8'(random_next());
        last = (j == beats - 1) && (k != dma_partial_row);
        dma_beat(data, k == 0 && j == 0, last, taken, (k >= dma_pace_row) ? dma_pace : 0);
        if (!taken)
          return;
        if (k == 0 && j == 0 && dma_repeat_first) begin
          while (!dma_go)
            dma_idle();
          dma_beat(data, 1'b1, last, taken);
          if (!taken)
            return;
        end
      end
      if (k == dma_partial_row) begin
        dma_idle();
        return;
      end
    end
    dma_idle();
  endtask

  // Wait until a stripe's last block row has moved on, so that the next stripe's row 0 may follow
  task automatic wait_last_move(int stripe);
    int c;
    int last_row;
    c = stripe_case[stripe];
    last_row = 8 * ((case_height[c] - 3) / 8) + 2;
    while (stripe_rows_started[stripe] < last_row + 1 && !pix_abort)
      dma_idle();
    dma_idle();
  endtask

  task automatic wait_started(int stripe);
    while (!stripe_started[stripe])
      dma_idle();
    repeat (2)
      dma_idle();
  endtask

  task automatic dma_after_start(int stripe);
    wait_started(stripe);
    dma_stripe(stripe);
  endtask

  // Configuration for the next stripe, written once this stripe has taken its own
  task automatic write_after_row4(int stripe, int c, int k);
    while (!stripe_row4_seen[stripe])
      @(negedge hclk);
    while ($realtime < stripe_row4_time[stripe] + 100.0)
      @(negedge hclk);
    write_config(c, k);
  endtask

  task automatic drain_outputs();
    int guard;
    guard = 0;
    while (expect_queue.size() > 0 && guard < 200000) begin
      @(negedge pix_clk);
      guard++;
    end
    repeat (LATENCY + 4)
      @(negedge pix_clk);
    for (int s = 0; s < stripe_total; s++) begin
      if (stripe_started[s] && !stripe_reported[s])
        report_stripe(s);
    end
  endtask

  // Status events and resets

  // Raise one event of each STATUS bit, each carried by a status word of its own
  task automatic raise_status_events(int c);
    int stripe;
    bit taken;

    // Underrun at input row 2 of a stripe of 3 lines, whose block row comes late
    plan_defaults();
    stripe = new_stripe(c);
    plan_rows = 3;
    send_stripe(stripe);
    dma_row_count = 1;
    dma_stripe(stripe);

    // Line error in a first line of four columns
    plan_defaults();
    stripe = new_stripe(c);
    plan_rows = 1;
    plan_error = ERROR_FIRST_SHORT;
    plan_error_column = 3;
    send_stripe(stripe);
    plan_defaults();

    // Prediction error from a row-0 beat over a partial row 0, both of the aborted stripe
    dma_beat(prediction_word(c, 0, 0), 1'b1, 1'b0, taken);
    dma_beat(prediction_word(c, 0, 0), 1'b1, 1'b0, taken);
    dma_idle();
  endtask

  // Back-to-back STATUS reads that must all return 0
  task automatic poll_status_zero(realtime span);
    realtime deadline;
    deadline = $realtime + span;
    while ($realtime < deadline)
      ahb_read_value(ADDRESS_STATUS, '0);
  endtask

  task automatic pix_reset_pulse();
    while (near_edge($realtime) || near_edge($realtime + RESET_LENGTH_NS))
      #(0.37);
    pix_reset_assert();
    #(RESET_LENGTH_NS);
    pix_reset_release();
    repeat (3)
      @(negedge pix_clk);
    pix_abort = 1'b0;
  endtask

  // Resets swept across the configuration transfer that a write starts, each
  // followed by a stripe that must run on the values the reset leaves
  task automatic run_transfer_resets(bit bus, int c);
    string what;
    what = bus ? "hresetn" : "pix_rst_n";
    for (int round = 0; round < 11; round++) begin
      int stripe;
      realtime write_end;
      realtime fall;
      realtime offset;

      // Give the pixel side the case's own values first, so that a transfer lost after hresetn shows
      if (bus) begin
        write_config(c, 1);
        #(400.0);
      end

      // Fall 50 to 150 ns after the data phase of the last write
      write_config(c, 1);
      write_end = ahb_end_time[ahb_finished];
      offset = 50.0 + 10.0 * real'(round) + real'(random_below(3000)) / 1000.0;
      if (write_end + offset > $realtime)
        #(write_end + offset - $realtime);
      while (near_edge($realtime) || near_edge($realtime + RESET_LENGTH_NS))
        #(0.37);
      fall = $realtime;
      if (bus) begin
        hreset_assert();
        hreset_release(fall + RESET_LENGTH_NS);
      end else begin
        pix_reset_pulse();
      end
      note($sformatf("%s fell %0.2f ns after the write ended", what, fall - write_end));

      stripe = new_stripe(c);
      fork
        start_stripe(stripe);
        dma_after_start(stripe);
      join
      drain_outputs();
      if (stripe_failed[stripe] == 0 && stripe_checked[stripe] != stripe_expected[stripe])
        fail($sformatf("stripe %0d after %s: %0d of %0d beats", stripe, what, stripe_checked[stripe], stripe_expected[stripe]));
    end
    check_registers();
  endtask

  // Status request resting at 1 across a pixel reset at several phases of hclk
  task automatic run_status_pix_resets(int c);
    for (int round = 0; round < 6; round++) begin
      realtime phase;

      // Leave the request at 1 after an odd number of words and clear the sticky bits
      raise_status_events(c);
      if (round > 0)
        raise_status_events(c);
      check_status(LINE_ERROR | PRED_UNDERRUN | PRED_ERROR, "events before a pixel reset");

      // Read STATUS before, during and after a pixel reset that falls at this phase of hclk
      phase = 0.7 + 3.1 * real'(round);
      fork
        poll_status_zero(100.0 + RESET_LENGTH_NS + 1200.0);
        begin
          #(100.0);
          @(posedge hclk);
          #(phase);
          while (near_edge($realtime) || near_edge($realtime + RESET_LENGTH_NS))
            #(0.37);
          note($sformatf("pix_rst_n falls %0.1f ns after an hclk edge, status request at 1", $realtime - hclk_posedge_time));
          pix_reset_pulse();
        end
      join
    end
    check_status('0, "status after pixel resets");
  endtask

  // Status request left at 1 by events just before hresetn, or long before it
  task automatic run_status_bus_resets(int c);
    realtime delays [7];
    delays = '{700.0, 8.0, 23.0, 41.0, 57.0, 76.0, 118.0};
    for (int round = 0; round < 7; round++) begin
      realtime event_at;
      realtime fall;
      int id;
      raise_status_events(c);
      event_at = edge_time(dma_accept_edge);
      if (round == 0) begin
        #(600.0);
        status_expect = LINE_ERROR | PRED_UNDERRUN | PRED_ERROR;
        ahb_read(ADDRESS_STATUS);
      end
      ahb_drain();
      if (event_at + delays[round] > $realtime)
        #(event_at + delays[round] - $realtime);
      while (near_edge($realtime))
        #(0.37);
      fall = $realtime;
      hreset_assert();
      note($sformatf("hresetn falls %0.1f ns after the last status event", fall - event_at));
      id = ahb_post(KIND_SLAVE, 1'b0, ADDRESS_STATUS, '0, 3'd2, CHECK_VALUE, '0);
      hreset_release(fall + RESET_LENGTH_NS);
      ahb_wait(id);
      poll_status_zero(1500.0);
    end
    check_registers();
  endtask

  // Status event pairs

  localparam int PAIR_TRIES = 20;
  localparam int PAIR_KINDS = 6;
  localparam int PAIR_WIDTH = 16;

  // Send a stripe start, its first line of PAIR_WIDTH columns and the idle
  // cycles after it, then the first columns of the next line
  task automatic pair_lines(int columns);
    pixel_beat(16'(random_next()), 1'b0, 2'b01);
    for (int column = 1; column < PAIR_WIDTH; column++)
      pixel_beat(16'(random_next()), column == PAIR_WIDTH - 1, 2'b00);
    repeat (32)
      pixel_idle();
    for (int column = 0; column < columns; column++)
      pixel_beat(16'(random_next()), 1'b0, 2'b00);
  endtask

  // Raise two status events of one kind on adjacent pix_clk edges, or two
  // errors on one beat for kind 5, and return the edge of the last beat
  task automatic pair_events(int kind, output longint last_edge);
    bit taken;
    case (kind)
      // Beats 65 and 66 of a block row, with s_pred_tvalid held high
      0: begin
        for (int j = 0; j < 66; j++)
          dma_beat(8'(random_next()), j == 0, j == 65, taken);
        last_edge = dma_accept_edge;
        dma_idle();
      end
      // Two row-0 beats back to back, each over a one-beat partial row
      1: begin
        dma_beat(8'(random_next()), 1'b1, 1'b0, taken);
        repeat (3)
          dma_idle();
        dma_beat(8'(random_next()), 1'b1, 1'b0, taken);
        dma_beat(8'(random_next()), 1'b1, 1'b0, taken);
        last_edge = dma_accept_edge;
        dma_idle();
      end
      // A 65th beat without s_pred_tlast, then a row-0 beat over the partial row
      2: begin
        for (int j = 0; j < 65; j++)
          dma_beat(8'(random_next()), j == 0, 1'b0, taken);
        dma_beat(8'(random_next()), 1'b1, 1'b0, taken);
        last_edge = dma_accept_edge;
        dma_idle();
      end
      // Column X-1 of line 1 without s_pix_tlast, then a stripe start with s_pix_tlast
      3: begin
        pair_lines(PAIR_WIDTH - 1);
        pixel_beat(16'(random_next()), 1'b0, 2'b00);
        pixel_beat(16'(random_next()), 1'b1, 2'b01);
        last_edge = edge_count + 1;
        pixel_idle();
      end
      // Two stripe starts with s_pix_tlast on adjacent cycles
      4: begin
        pixel_beat(16'(random_next()), 1'b1, 2'b01);
        pixel_beat(16'(random_next()), 1'b1, 2'b01);
        last_edge = edge_count + 1;
        pixel_idle();
      end
      // A stripe start with s_pix_tlast within line 1, two errors on one beat
      default: begin
        pair_lines(6);
        pixel_beat(16'(random_next()), 1'b1, 2'b01);
        last_edge = edge_count + 1;
        pixel_idle();
      end
    endcase
  endtask

  // Each kind of pair after a pixel reset and a random lead, so that the
  // events fall at random phases of hclk. STATUS is read 20 hclk cycles
  // after the last beat and must hold the bit every time.
  task automatic run_status_pairs();
    string     names [PAIR_KINDS];
    bit [31:0] bits [PAIR_KINDS];
    names = '{"beats 65 and 66 of a block row", "two row-0 beats over partial rows",
              "a 65th beat and a row-0 beat", "column X-1 without tlast and a tlast stripe start",
              "two tlast stripe starts", "a tlast stripe start within a line"};
    bits = '{PRED_ERROR, PRED_ERROR, PRED_ERROR, LINE_ERROR, LINE_ERROR, LINE_ERROR};
    for (int kind = 0; kind < PAIR_KINDS; kind++) begin
      int kept;
      kept = 0;
      for (int trial = 0; trial < PAIR_TRIES; trial++) begin
        longint  last_edge;
        realtime last_at;
        realtime phase;
        int      id;
        bit [31:0] value;
        plan_defaults();

        // Start the reset after a rising edge, clear of the falling edge at which the monitor samples
        @(posedge pix_clk);
        #(1.0);
        pix_reset_pulse();
        repeat (random_below(40))
          pixel_idle();
        pair_events(kind, last_edge);
        last_at = edge_time(last_edge);
        phase = last_at - hclk_posedge_time;
        phase -= HCLK_NS * $floor(phase / HCLK_NS);
        id = ahb_post(KIND_SLAVE, 1'b0, ADDRESS_STATUS, '0, 3'd2, CHECK_NONE, '0, last_at + 20.0 * HCLK_NS);
        ahb_wait(id);
        value = ahb_read_data[id];
        if (value == bits[kind])
          kept++;
        else
          fail($sformatf("%s, try %0d, last beat %0.2f ns after an hclk edge: STATUS %08h, expected %08h",
                         names[kind], trial, phase, value, bits[kind]));
        if (value != 0) begin
          ahb_write(ADDRESS_STATUS, value);
          ahb_read_value(ADDRESS_STATUS, '0);
        end
      end
      note($sformatf("%s: bit set in %0d of %0d tries", names[kind], kept, PAIR_TRIES));
    end

    // End with a pixel reset, since the tries send no block rows for their
    // stripes and leave the intake's stripe counts apart
    @(posedge pix_clk);
    #(1.0);
    pix_reset_pulse();
  endtask

  // Runs

  // Sustained workload: two 512-column stripes at one pixel per clock
  task automatic run_workload();
    int c;
    int first;
    int second;
    load_case("workload", c);
    first = new_stripe(c);
    second = new_stripe(c);
    fork
      begin
        start_stripe(first);
        start_stripe(second);
      end
      begin
        dma_stripe(first);
        wait_last_move(first);
        dma_stripe(second);
      end
      write_after_row4(first, c, 1);
    join
    drain_outputs();
    check_status('0, "workload");
    $display("FIGURE pixels_per_clock %0.4f", worst_line_rate);
  endtask

  // Gaps inside lines, longer idle times and a hesitant DMA
  task automatic run_gaps();
    int c;
    int first;
    int second;
    load_case("gaps", c);
    first = new_stripe(c);
    second = new_stripe(c);
    plan_gap_percent = 25;
    plan_gap_longest = 4;
    plan_idle_spread = 20;
    dma_gap_percent = 30;
    fork
      begin
        start_stripe(first);
        start_stripe(second);
      end
      begin
        dma_after_start(first);
        dma_after_start(second);
      end
      write_after_row4(first, c, 1);
    join
    drain_outputs();
    check_status('0, "gaps");
  endtask

  // Pixel reset alone in mid-traffic, after three configuration writes
  task automatic run_pix_reset_odd();
    int c;
    int n;
    int first;
    int second;
    int id;
    realtime start_edge;
    load_case("resets", c);
    first = new_stripe(c);
    second = new_stripe(c);
    ahb_write(ADDRESS_PENALTY, case_penalty[c][1]);
    ahb_write(ADDRESS_UNIQUENESS, case_uniqueness[c][1]);
    ahb_write(ADDRESS_PENALTY, case_penalty[c][1]);
    dma_pace = 70;
    fork
      start_stripe(first);
      dma_after_start(first);
      begin
        // Reset mid-line, with outputs flowing and a block row half sent
        while (stripe_rows_started[first] < 6)
          @(negedge pix_clk);
        repeat (10)
          @(negedge pix_clk);
        #(2.0);
        note("pix_rst_n falls");
        pix_reset_assert();
      end
    join
    dma_pace = 0;
    note($sformatf("stripe %0d stopped by the reset after %0d output beats", first, stripe_checked[first]));
    #(RESET_LENGTH_NS + 40.0);
    @(negedge pix_clk);
    pix_reset_release();
    note("pix_rst_n rises");
    start_edge = $realtime + 2.5 * period_ns;
    id = ahb_post(KIND_SLAVE, 1'b0, ADDRESS_PENALTY, '0, 3'd2, CHECK_MODEL, '0, start_edge - HCLK_NS / 2.0);
    pix_abort = 1'b0;
    fork
      begin
        // Offer stripe starts at the two edges that drop beats, then at the first that takes one
        s_pix_tvalid = 1'b1;
        s_pix_tdata = 16'(random_next());
        s_pix_tlast = 1'b0;
        s_pix_tuser = 2'b01;
        @(negedge pix_clk);
        s_pix_tdata = 16'(random_next());
        start_stripe(second);
      end
      begin
        // The DMA restarts at once, and waits for s_pred_tready
        dma_stripe(second);
      end
    join
    ahb_wait(id);
    note($sformatf("PENALTY read at %0.3f us, stripe %0d started at %0.3f us", ahb_end_time[id] / 1000.0 - 0.04,
                   second, edge_time(stripe_start_edge[second]) / 1000.0));
    drain_outputs();
    check_registers();
    check_status('0, "pixel reset");

    load_case("narrow", n);
    run_transfer_resets(1'b0, c);
    run_status_pix_resets(n);
  endtask

  // Register reset alone in mid-traffic, after two configuration writes
  task automatic run_h_reset_even();
    int c;
    int n;
    int first;
    int second;
    int id;
    load_case("resets", c);
    first = new_stripe(c);
    second = new_stripe(c);
    write_config(c, 1);
    dma_go = 1'b0;
    fork
      begin
        start_stripe(first);
        start_stripe(second);
      end
      begin
        dma_after_start(first);
        // Send the next stripe's row 0 early, its first beat repeated while hresetn is low
        wait_last_move(first);
        dma_repeat_first = 1'b1;
        dma_stripe(second);
        dma_repeat_first = 1'b0;
      end
      begin
        while (stripe_rows_started[first] < 15)
          @(negedge pix_clk);
        repeat (5)
          @(negedge pix_clk);
        #(1.3);
        note("hresetn falls");
        hreset_assert();
        #(100.0);
        dma_go = 1'b1;
        #(100.0);
        id = ahb_post(KIND_SLAVE, 1'b0, ADDRESS_PENALTY, '0);
        hreset_release($realtime);
        note("hresetn rises, PENALTY read at once");
        ahb_wait(id);
      end
    join
    drain_outputs();
    check_registers();
    check_status('0, "register reset");

    load_case("narrow", n);
    run_transfer_resets(1'b1, c);
    run_status_bus_resets(n);
  endtask

  // Resets of either domain or both, from random traffic, swept across a configuration transfer
  task automatic run_both_resets();
    int cases [2];
    int rounds;
    load_case("narrow", cases[0]);
    load_case("resets", cases[1]);
    rounds = 12;
    for (int round = 0; round < rounds; round++) begin
      int c;
      int busy;
      int check;
      int kind;
      bit exact;
      int k;
      realtime write_end;
      realtime offset;
      realtime fall;
      int id;
      string what;
      c = cases[random_below(2)];
      busy = new_stripe(c);
      check = new_stripe(c);
      kind = (round < 2) ? 2 : random_below(3);
      exact = (round % 2 == 1);
      k = random_below(2);
      offset = real'(round) * 26.0 + real'(random_below(20000)) / 1000.0;
      plan_defaults();
      plan_gap_percent = 10;
      plan_idle_spread = 10;
      dma_gap_percent = 20;
      what = (kind == 0) ? "pixel reset" : (kind == 1) ? "register reset" : "both resets";
      if (exact)
        what = {what, " of exactly the minimum length"};
      note($sformatf("round %0d: %s, after a write of configuration %0d", round, what, k));
      fork
        begin
          start_stripe(busy);
        end
        dma_after_start(busy);
        begin
          while (stripe_rows_started[busy] < 1 + random_below(case_height[c] - 1))
            @(negedge pix_clk);
          repeat (random_below(40))
            @(negedge pix_clk);
          ahb_write(ADDRESS_PENALTY, case_penalty[c][k]);
          ahb_write(ADDRESS_UNIQUENESS, case_uniqueness[c][k]);
          write_end = ahb_end_time[ahb_finished];

          // Place the fall on the sweep, clear of both clocks' edges
          if (exact && kind != 0) begin
            while ($realtime < write_end + offset - 10.0)
              @(negedge hclk);
          end else begin
            if (write_end + offset > $realtime)
              #(write_end + offset - $realtime);
            wait_clear_of_edges(1.0, RESET_LENGTH_NS);
          end
          fall = $realtime;
          if (kind != 0)
            hreset_assert();
          fork
            begin
              // Keep pix_rst_n clear of pix_clk edges; hresetn may fall at an hclk falling edge
              if (kind != 1) begin
                while (near_edge($realtime) || near_edge($realtime + RESET_LENGTH_NS))
                  #(0.37);
                pix_reset_assert();
                #(RESET_LENGTH_NS);
                pix_reset_release();
              end
            end
            begin
              if (kind != 0) begin
                id = ahb_post(KIND_SLAVE, 1'b0, ADDRESS_UNIQUENESS, '0);
                hreset_release(fall + RESET_LENGTH_NS);
                ahb_wait(id);
              end
            end
          join
          note($sformatf("reset fell %0.1f ns after the write ended", fall - write_end));
        end
      join
      if (kind == 1)
        drain_outputs();

      // Send stray beats after a pixel reset, up to the next stripe start
      if (kind != 1) begin
        repeat (3 + random_below(6)) begin
          pixel_idle();
          s_pix_tvalid = random_below(2) == 0;
          s_pix_tuser = 2'b00;
        end
        pixel_idle();
        pix_abort = 1'b0;
        fork
          repeat (4 + random_below(4)) begin
            dma_idle();
            s_pred_tvalid = 1'b1;
            s_pred_tuser = 1'b0;
          end
        join
        dma_idle();
      end
      plan_gap_percent = 0;
      dma_gap_percent = 0;
      fork
        start_stripe(check);
        dma_after_start(check);
      join
      drain_outputs();
      if (stripe_failed[check] == 0 && stripe_checked[check] != stripe_expected[check])
        fail($sformatf("stripe %0d after the reset: %0d of %0d beats", check, stripe_checked[check], stripe_expected[check]));
      check_registers();
    end
    check_status('0, "resets");
  endtask

  // Configuration writes around stripe starts and around row 4
  task automatic run_config_phase();
    int c;
    int k;
    int stripes;
    load_case("config", c);
    k = 1;
    stripes = 40;
    for (int round = 0; round < stripes; round++) begin
      int stripe;
      int pattern;
      int first_write;
      bit around_start;
      longint start_edge;
      realtime offset;
      realtime anchor;
      realtime target;
      string order;
      string place;
      stripe = new_stripe(c);
      around_start = round < 8;
      pattern = round % 3;
      order = (pattern == 0) ? "PENALTY" : (pattern == 1) ? "PENALTY, UNIQUENESS" : "UNIQUENESS, PENALTY";
      place = around_start ? "stripe start" : "row-4 beat";
      offset = around_start ? (-4.0 + real'(round)) * HCLK_NS : -520.0 + real'(round - 8) * 19.3;

      // Start the stripe after a known lead, so that a write can land ahead of it
      @(negedge pix_clk);
      start_edge = edge_count + 1 + 40;
      anchor = edge_time(start_edge);
      if (!around_start)
        anchor = anchor + 4.0 * real'(case_width[c] + 32) * period_ns;
      target = anchor + offset;
      first_write = ahb_post(KIND_SLAVE, 1'b1, (pattern == 2) ? ADDRESS_UNIQUENESS : ADDRESS_PENALTY,
                             (pattern == 2) ? case_uniqueness[c][k] : case_penalty[c][k], 3'd2, CHECK_MODEL, '0,
                             target - HCLK_NS - 0.5);
      if (pattern != 0)
        void'(ahb_post(KIND_SLAVE, 1'b1, (pattern == 2) ? ADDRESS_PENALTY : ADDRESS_UNIQUENESS,
                       (pattern == 2) ? case_penalty[c][k] : case_uniqueness[c][k]));
      fork
        begin
          repeat (39)
            pixel_idle();
          start_stripe(stripe);
        end
        dma_after_start(stripe);
        begin
          ahb_drain();
          note($sformatf("stripe %0d: write of configuration %0d (%s) ended %0.1f ns from the %s", stripe, k, order,
                         ahb_end_time[first_write] - anchor, place));
        end
      join
      if (stripe_start_edge[stripe] != start_edge)
        fail($sformatf("stripe %0d started at edge %0d, planned for %0d", stripe, stripe_start_edge[stripe], start_edge));
      k = 1 - k;
    end
    drain_outputs();
    check_status('0, "configuration phases");
  endtask

  // Clearing writes swept across a new event of each status bit
  task automatic run_w1c();
    int c;
    bit [31:0] bits [3];
    string names [3];
    load_case("narrow", c);
    bits[0] = PRED_UNDERRUN;
    bits[1] = LINE_ERROR;
    bits[2] = PRED_ERROR;
    names[0] = "PRED_UNDERRUN";
    names[1] = "LINE_ERROR";
    names[2] = "PRED_ERROR";

    for (int b = 0; b < 3; b++) begin
      realtime delta [$];
      bit kept [$];
      realtime first_clear;
      realtime last_set;
      first_clear = 1.0e9;
      last_set = -1.0e9;

      // Start a partial row 0 of a stripe of one line, so that each later
      // row-0 beat replaces it
      if (b == 2) begin
        bit taken;
        plan_defaults();
        plan_rows = 1;
        send_stripe(new_stripe(c));
        dma_beat(prediction_word(c, 0, 0), 1'b1, 1'b0, taken);
        dma_idle();
        #(800.0);
        ahb_write(ADDRESS_STATUS, PRED_ERROR);
        ahb_read_value(ADDRESS_STATUS, '0);
      end

      for (int offset = -3; offset <= 16; offset++) begin
        int stripe;
        int id;
        int lead;
        longint event_edge;
        realtime event_at;
        realtime first_bus_edge;
        bit [31:0] value;
        plan_defaults();
        stripe = new_stripe(c);
        lead = 30 + random_below(4);

        // Plan the event's rising edge after a lead
        @(negedge pix_clk);
        event_edge = edge_count + 1 + lead;
        if (b == 0)
          event_edge += 2 * (case_width[c] + 32);
        else if (b == 1)
          event_edge += 3;
        event_at = edge_time(event_edge);
        first_bus_edge = hclk_posedge_time;
        while (first_bus_edge < event_at)
          first_bus_edge += HCLK_NS;
        id = ahb_post(KIND_SLAVE, 1'b1, ADDRESS_STATUS, bits[b], 3'd2, CHECK_MODEL, '0,
                      first_bus_edge + real'(offset - 1) * HCLK_NS - 1.0);
        if (b == 0) begin
          repeat (lead - 1)
            pixel_idle();
          plan_rows = 3;
          send_stripe(stripe);
          event_at = edge_time(stripe_start_edge[stripe] + 2 * (case_width[c] + 32));
          dma_row_count = 1;
          dma_stripe(stripe);
        end else if (b == 1) begin
          repeat (lead - 1)
            pixel_idle();
          plan_rows = 1;
          plan_error = ERROR_FIRST_SHORT;
          plan_error_column = 3;
          send_stripe(stripe);
          event_at = edge_time(error_edge);
          dma_row_count = 1;
          dma_stripe(stripe);
        end else begin
          bit taken;
          repeat (lead - 1)
            dma_idle();
          dma_beat(prediction_word(c, 0, 0), 1'b1, 1'b0, taken);
          dma_idle();
          event_at = edge_time(dma_accept_edge);
        end
        if (event_at != edge_time(event_edge))
          note($sformatf("%s trial: the event came at %0.3f us, planned for %0.3f us", names[b], event_at / 1000.0,
                         edge_time(event_edge) / 1000.0));
        ahb_wait(id);
        #(800.0);
        ahb_read_back(ADDRESS_STATUS, value);
        delta.push_back(ahb_end_time[id] - event_at);
        kept.push_back(value[b == 0 ? 1 : b == 1 ? 0 : 2]);
        if ((value & ~bits[b]) != 0)
          fail($sformatf("%s trial: STATUS %08h has other bits set", names[b], value));
        if (value != 0) begin
          ahb_write(ADDRESS_STATUS, value);
          ahb_read_value(ADDRESS_STATUS, '0);
        end
      end

      // Check set before the event, cleared well after it, and one change between
      for (int i = 0; i < delta.size(); i++) begin
        if (delta[i] < 0.0 && !kept[i])
          fail($sformatf("%s: a clear %0.1f ns before the event lost the event", names[b], -delta[i]));
        if (delta[i] > 300.0 && kept[i])
          fail($sformatf("%s: a clear %0.1f ns after the event left the bit set", names[b], delta[i]));
        if (kept[i] && delta[i] > last_set)
          last_set = delta[i];
        if (!kept[i] && delta[i] < first_clear)
          first_clear = delta[i];
      end
      if (last_set > first_clear)
        fail($sformatf("%s: the bit stays set for a clear %0.1f ns after the event but not for one %0.1f ns after it",
                       names[b], last_set, first_clear));
      note($sformatf("%s: set for clears up to %0.1f ns after the event, cleared from %0.1f ns on", names[b], last_set, first_clear));
    end

    // Plain W1C: only word writes of ones clear, bit by bit
    begin
      int stripe;
      stripe = new_stripe(c);
      plan_defaults();
      plan_rows = 3;
      send_stripe(stripe);
      dma_row_count = 1;
      dma_stripe(stripe);
      stripe = new_stripe(c);
      plan_defaults();
      plan_rows = 1;
      plan_error = ERROR_FIRST_SHORT;
      plan_error_column = 5;
      send_stripe(stripe);
      begin
        bit taken;
        dma_beat(prediction_word(c, 0, 0), 1'b1, 1'b0, taken);
        dma_beat(prediction_word(c, 0, 0), 1'b1, 1'b0, taken);
        dma_idle();
      end
      status_expect = LINE_ERROR | PRED_UNDERRUN | PRED_ERROR;
      #(800.0);
      ahb_read(ADDRESS_STATUS);
      ahb_write(ADDRESS_STATUS, 32'hFFFF_FFFF, 3'd0);
      ahb_write(ADDRESS_STATUS, 32'hFFFF_FFFF, 3'd1);
      ahb_write(ADDRESS_STATUS, 32'h0000_0000);
      ahb_write(ADDRESS_STATUS, 32'hFFFF_FFF8);
      ahb_read(ADDRESS_STATUS);
      ahb_write(ADDRESS_STATUS, LINE_ERROR);
      ahb_read(ADDRESS_STATUS);
      ahb_write(ADDRESS_STATUS, PRED_ERROR);
      ahb_read(ADDRESS_STATUS);
      ahb_write(ADDRESS_STATUS, PRED_UNDERRUN);
      ahb_read(ADDRESS_STATUS);
    end

    // A whole stripe afterwards, whose start discards the aborted stripe's partial row 0
    begin
      int stripe;
      plan_defaults();
      stripe = new_stripe(c);
      fork
        start_stripe(stripe);
        dma_after_start(stripe);
      join
      drain_outputs();
      check_status('0, "stripe after the sweeps");
    end

    // Two events of one kind on adjacent edges
    run_status_pairs();
  endtask

  // Line-length errors, prediction errors and underruns
  task automatic run_errors();
    int n;
    int u;
    int r;
    int f;
    int stripe;
    int next;
    load_case("narrow", n);
    load_case("underrun", u);
    load_case("resets", r);
    load_case("underrun_first", f);

    // A first line shorter than 16 columns. The DMA sends the block rows of
    // the aborted stripe too.
    plan_defaults();
    stripe = new_stripe(n);
    next = new_stripe(n);
    plan_error = ERROR_FIRST_SHORT;
    plan_error_column = 14;
    fork
      begin
        start_stripe(stripe);
        plan_defaults();
        start_stripe(next);
      end
      begin
        dma_after_start(stripe);
        dma_stripe(next);
      end
    join
    drain_outputs();
    check_status(LINE_ERROR, "first line of 15 columns");

    // A first line without tlast at column 511
    stripe = new_stripe(n);
    next = new_stripe(n);
    plan_error = ERROR_NO_LAST;
    plan_error_column = 519;
    plan_rows = 2;
    fork
      begin
        start_stripe(stripe);
        plan_defaults();
        start_stripe(next);
      end
      begin
        dma_after_start(stripe);
        dma_stripe(next);
      end
    join
    drain_outputs();
    check_status(LINE_ERROR, "first line without tlast at 512");

    // A later line that ends early, and one that runs past the width
    for (int kind = 0; kind < 2; kind++) begin
      stripe = new_stripe(n);
      next = new_stripe(n);
      plan_defaults();
      plan_error = (kind == 0) ? ERROR_SHORT : ERROR_LONG;
      plan_error_line = (kind == 0) ? 6 : 7;
      plan_error_column = (kind == 0) ? 9 : case_width[n] + 3;
      fork
        start_stripe(stripe);
        dma_after_start(stripe);
      join
      plan_defaults();
      fork
        start_stripe(next);
        dma_after_start(next);
      join
      drain_outputs();
      if (kind == 0)
        check_status(LINE_ERROR, "line 6 of 10 columns");
      else
        check_status(LINE_ERROR, "line 7 of 20 columns");
    end

    // A stripe start within a line, right after columns 6, 1, 2, 3 and 5
    for (int cut = 0; cut < 5; cut++) begin
      int stops [5];
      int line;
      stops = '{7, 2, 3, 4, 6};
      line = (cut == 0) ? 8 : 4 + cut;
      stripe = new_stripe(n);
      next = new_stripe(n);
      plan_defaults();
      plan_stop_line = line;
      plan_stop_column = stops[cut];
      fork
        begin
          start_stripe(stripe);
          plan_stop_line = -1;
          start_stripe(next);
        end
        begin
          dma_after_start(stripe);
          dma_after_start(next);
        end
      join
      drain_outputs();
      check_status(LINE_ERROR, $sformatf("stripe start after column %0d of line %0d", stops[cut] - 1, line));
    end

    // A block row of 65 beats
    stripe = new_stripe(n);
    plan_defaults();
    dma_long_row = 0;
    fork
      start_stripe(stripe);
      dma_after_start(stripe);
    join
    drain_outputs();
    check_status(PRED_ERROR, "block row of 65 beats");

    // A stripe's row 0 that replaces a partial block row, which then underruns
    stripe = new_stripe(n);
    next = new_stripe(n);
    plan_defaults();
    stripe_loose_rows[stripe] = 32'h2;
    fork
      begin
        start_stripe(stripe);
        start_stripe(next);
      end
      begin
        dma_partial_row = 1;
        dma_partial_beats = 1;
        dma_after_start(stripe);
        dma_partial_row = -1;
        dma_stripe(next);
      end
    join
    drain_outputs();
    check_status(PRED_ERROR | PRED_UNDERRUN, "row 0 over a partial block row");

    // A stripe's row 0 while the beats of a late row are discarded
    stripe = new_stripe(n);
    next = new_stripe(n);
    plan_defaults();
    stripe_loose_rows[stripe] = 32'h2;
    fork
      begin
        start_stripe(stripe);
        start_stripe(next);
      end
      begin
        dma_late_row = 1;
        dma_partial_row = 1;
        dma_partial_beats = 1;
        dma_after_start(stripe);
        dma_late_row = -1;
        dma_partial_row = -1;
        dma_stripe(next);
      end
    join
    drain_outputs();
    check_status(PRED_UNDERRUN, "row 0 during a late row");

    // Late block rows
    stripe = new_stripe(u);
    plan_defaults();
    fork
      start_stripe(stripe);
      dma_after_start(stripe);
    join
    drain_outputs();
    check_status(PRED_UNDERRUN, "late block rows");

    // Block row 0 alone, then the next stripe's row 0, which block rows 1 to 3 find in the slot
    stripe = new_stripe(u);
    next = new_stripe(r);
    plan_defaults();
    stripe_loose_rows[stripe] = 32'h8;
    fork
      begin
        start_stripe(stripe);
        start_stripe(next);
      end
      begin
        wait_started(stripe);
        dma_row_count = 1;
        dma_stripe(stripe);
        while (stripe_rows_started[stripe] < 3)
          dma_idle();
        dma_stripe(next);
        dma_row_count = -1;
        dma_from_row = 1;
        dma_after_start(next);
        dma_from_row = 0;
      end
    join
    drain_outputs();
    check_status(PRED_UNDERRUN, "next stripe's row 0 kept over block rows 1 to 3");

    // As above, with the first beat of the next stripe's row 0 alone in the slot at
    // the move-on of block row 1, and the whole row sent again after it
    stripe = new_stripe(u);
    next = new_stripe(r);
    plan_defaults();
    stripe_loose_rows[stripe] = 32'h8;
    fork
      begin
        start_stripe(stripe);
        start_stripe(next);
      end
      begin
        bit taken;
        wait_started(stripe);
        dma_row_count = 1;
        dma_stripe(stripe);
        while (stripe_rows_started[stripe] < 3)
          dma_idle();
        dma_beat(prediction_word(r, 0, 0), 1'b1, 1'b0, taken);
        while (stripe_rows_started[stripe] < 11)
          dma_idle();
        dma_stripe(next);
        dma_row_count = -1;
        dma_from_row = 1;
        dma_after_start(next);
        dma_from_row = 0;
      end
    join
    drain_outputs();
    check_status(PRED_UNDERRUN | PRED_ERROR, "next stripe's row 0 replaced after block row 1 kept it");

    // Block row 0 late as a whole, to be discarded through its tlast while rows 1 on are taken
    stripe = new_stripe(f);
    plan_defaults();
    dma_stopped = 1'b0;
    fork
      begin
        start_stripe(stripe);
        repeat (40)
          pixel_idle();
        dma_stop = 1'b1;
      end
      dma_after_start(stripe);
    join
    dma_stop = 1'b0;
    s_pred_tvalid = 1'b0;
    if (dma_stopped)
      fail($sformatf("stripe %0d (%s): the intake did not take every prediction beat", stripe, case_name[f]));
    drain_outputs();
    check_status(PRED_UNDERRUN, "block row 0 late");

    run_stripe_rows();
  endtask

  // Stripes that end before their input row 2, each with the block rows that
  // the DMA sends for it
  localparam int ROWS_FIRST_SHORT = 0;
  localparam int ROWS_FIRST_NO_LAST = 1;
  localparam int ROWS_SECOND_SHORT = 2;
  localparam int ROWS_SECOND_LONG = 3;
  localparam int ROWS_FIRST_CUT = 4;
  localparam int ROWS_SECOND_CUT = 5;
  localparam int ROWS_LAST_START = 6;
  localparam int ROWS_ONE_LINE = 7;
  localparam int ROWS_TWO_LINES = 8;
  localparam int ROWS_KINDS = 9;

  function automatic string rows_kind_text(int kind);
    case (kind)
      ROWS_FIRST_SHORT: return "line 0 ends at column 9";
      ROWS_FIRST_NO_LAST: return "line 0 without tlast at column 511";
      ROWS_SECOND_SHORT: return "line 1 ends at column 9";
      ROWS_SECOND_LONG: return "line 1 without tlast at column X-1";
      ROWS_FIRST_CUT: return "line 0 cut by a stripe start after column 6";
      ROWS_SECOND_CUT: return "line 1 cut by a stripe start after column 6";
      ROWS_LAST_START: return "stripe start with tlast";
      ROWS_ONE_LINE: return "stripe of 1 line";
      default: return "stripe of 2 lines";
    endcase
  endfunction

  // Reset the pixel domain between the cases, so that a fault stays in its
  // own case. Step off the falling edge first, where the output monitor samples.
  task automatic rows_reset();
    #(period_ns / 4.0);
    pix_reset_pulse();
  endtask

  // Stop the DMA once the pixels and outputs are through, and fail if it
  // still had beats to send
  task automatic stop_dma();
    repeat (LATENCY + 40)
      pixel_idle();
    dma_stop = 1'b1;
  endtask

  task automatic check_dma_done(string what);
    dma_stop = 1'b0;
    s_pred_tvalid = 1'b0;
    if (dma_stopped)
      fail($sformatf("%s: the intake did not take every prediction beat", what));
    dma_stopped = 1'b0;
  endtask

  // A clean stripe, the stripe of the given kind, and two clean stripes that
  // must each run on their own block rows
  task automatic run_rows_kind(int a, int b, int kind);
    int first;
    int ended;
    int third;
    int fourth;
    string what;
    what = rows_kind_text(kind);
    note($sformatf("block rows of a stripe that ends early: %s", what));
    rows_reset();
    plan_defaults();
    first = new_stripe(a);
    ended = new_stripe(b);
    third = new_stripe(a);
    fourth = new_stripe(b);
    fork
      begin
        start_stripe(first);
        plan_rows = 2;
        case (kind)
          ROWS_FIRST_SHORT: begin
            plan_error = ERROR_FIRST_SHORT;
            plan_error_column = 9;
          end
          ROWS_FIRST_NO_LAST: begin
            plan_error = ERROR_NO_LAST;
            plan_error_column = 519;
          end
          ROWS_SECOND_SHORT: begin
            plan_error = ERROR_SHORT;
            plan_error_line = 1;
            plan_error_column = 9;
          end
          ROWS_SECOND_LONG: begin
            plan_error = ERROR_LONG;
            plan_error_line = 1;
            plan_error_column = case_width[b] + 3;
          end
          ROWS_FIRST_CUT: begin
            plan_stop_line = 0;
            plan_stop_column = 7;
          end
          ROWS_SECOND_CUT: begin
            plan_stop_line = 1;
            plan_stop_column = 7;
          end
          ROWS_LAST_START: begin
            plan_error = ERROR_FIRST_SHORT;
            plan_error_column = 0;
          end
          ROWS_ONE_LINE: plan_rows = 1;
          default: plan_rows = 2;
        endcase
        start_stripe(ended);
        plan_error = ERROR_NONE;
        plan_rows = 0;
        plan_stop_line = -1;
        start_stripe(third);
        start_stripe(fourth);
        stop_dma();
      end
      begin
        wait_started(first);
        dma_stripe(first);
        wait_last_move(first);
        if (kind == ROWS_ONE_LINE || kind == ROWS_TWO_LINES)
          dma_row_count = 1;
        dma_stripe(ended);
        dma_row_count = -1;
        dma_stripe(third);
        wait_last_move(third);
        dma_stripe(fourth);
      end
    join
    check_dma_done(what);
    drain_outputs();
    check_status((kind == ROWS_ONE_LINE || kind == ROWS_TWO_LINES) ? '0 : LINE_ERROR, what);
  endtask

  task automatic run_stripe_rows();
    int a;
    int b;
    load_case("config", a);
    load_case("resets", b);

    for (int kind = 0; kind < ROWS_KINDS; kind++)
      run_rows_kind(a, b, kind);

    // Row 0 of a stripe of 6 lines, sent entirely after the next stripe starts
    begin
      int late;
      int next;
      int last;
      string what;
      what = "row 0 of a stripe of 6 lines after the next stripe start";
      note($sformatf("block rows of a stripe that ends early: %s", what));
      rows_reset();
      plan_defaults();
      late = new_stripe(b);
      next = new_stripe(a);
      last = new_stripe(b);
      stripe_loose_rows[late] = 32'h1;
      fork
        begin
          plan_rows = 6;
          start_stripe(late);
          plan_rows = 0;
          start_stripe(next);
          start_stripe(last);
          stop_dma();
        end
        begin
          wait_started(next);
          dma_row_count = 1;
          dma_stripe(late);
          dma_row_count = -1;
          dma_stripe(next);
          wait_last_move(next);
          dma_stripe(last);
        end
      join
      check_dma_done(what);
      drain_outputs();
      check_status(PRED_UNDERRUN, what);
    end

    // Eight stripes of one line, the most that may start ahead of the DMA,
    // whose block rows follow once the last of them has started
    begin
      int first;
      int ahead [8];
      int next;
      int last;
      string what;
      what = "eight stripes of one line ahead of the DMA";
      note($sformatf("block rows of a stripe that ends early: %s", what));
      rows_reset();
      plan_defaults();
      first = new_stripe(a);
      foreach (ahead[i])
        ahead[i] = new_stripe(b);
      next = new_stripe(a);
      last = new_stripe(b);
      fork
        begin
          start_stripe(first);
          plan_rows = 1;
          foreach (ahead[i])
            start_stripe(ahead[i]);
          plan_rows = 0;
          start_stripe(next);
          start_stripe(last);
          stop_dma();
        end
        begin
          wait_started(first);
          dma_stripe(first);
          wait_started(ahead[7]);
          dma_row_count = 1;
          foreach (ahead[i])
            dma_stripe(ahead[i]);
          dma_row_count = -1;
          dma_stripe(next);
          wait_last_move(next);
          dma_stripe(last);
        end
      join
      check_dma_done(what);
      drain_outputs();
      check_status('0, what);
    end

    // A stripe of 9 lines whose second block row never moves on
    begin
      int short_stripe;
      int next;
      int last;
      string what;
      what = "stripe of 9 lines with two block rows";
      note($sformatf("block rows of a stripe that ends early: %s", what));
      rows_reset();
      plan_defaults();
      short_stripe = new_stripe(a);
      next = new_stripe(b);
      last = new_stripe(a);
      fork
        begin
          plan_rows = 9;
          start_stripe(short_stripe);
          plan_rows = 0;
          start_stripe(next);
          start_stripe(last);
          stop_dma();
        end
        begin
          wait_started(short_stripe);
          dma_stripe(short_stripe);
          dma_stripe(next);
          wait_last_move(next);
          dma_stripe(last);
        end
      join
      check_dma_done(what);
      drain_outputs();
      check_status('0, what);
    end
  endtask

  // Count the output pixels of configuration k in rows first to last whose
  // whole window lies right of the stripe's left edge and whose winner is at
  // window position place, or every such pixel for place -1
  function automatic int place_count(int c, int k, int place, int first, int last);
    int count;
    count = 0;
    for (int y = (first > 2 ? first : 2); y <= last && y < case_height[c] - 2; y++) begin
      for (int x = 2; x < case_width[c] - 2; x++) begin
        int base;
        base = case_late[c][y / 8] ? 0 : window_base(int'(prediction_word(c, x / 8, y / 8)));
        if (x - (base + WINDOW - 1) >= 2 && (place < 0 || int'(model_word(c, k, x, y)[6:0]) - base == place))
          count++;
      end
    end
    return count;
  endfunction

  // Planes predicted exactly at each place of the prediction in the window,
  // winners at both window ends, predictions 0 and 127, and the widest and
  // narrowest stripes back to back
  task automatic run_places();
    localparam int CASES = 8;
    localparam int STRIPES = 9;
    string names [CASES];
    int cases [CASES];
    int stripes [STRIPES];
    int order [STRIPES];
    names = '{"place_0", "place_1", "place_2", "place_3", "ends", "extremes", "span", "narrow"};
    order = '{0, 1, 2, 3, 4, 5, 6, 7, 6};
    for (int i = 0; i < CASES; i++)
      load_case(names[i], cases[i]);

    // Hold the cases to what the stripes are for
    for (int i = 0; i < 4; i++) begin
      int c;
      int all;
      int ends;
      c = cases[i];
      all = place_count(c, 1, -1, 2, case_height[c]);
      ends = place_count(c, 1, 0, 2, case_height[c]) + place_count(c, 1, WINDOW - 1, 2, case_height[c]);
      if (all == 0 || ends != 0)
        fail($sformatf("case %s: %0d of %0d pixels with a whole window win at a window end, expected none", names[i], ends, all));
      else
        note($sformatf("case %s: none of %0d pixels with a whole window wins at a window end", names[i], all));
    end
    begin
      int c;
      int low;
      int high;
      c = cases[4];
      low = place_count(c, 1, 0, 2, 7);
      high = place_count(c, 1, WINDOW - 1, 11, 15);
      if (low * 10 < place_count(c, 1, -1, 2, 7) * 9 || high * 10 < place_count(c, 1, -1, 11, 15) * 9)
        fail($sformatf("case %s: %0d winners at position 0 and %0d at position %0d, too few", names[4], low, high, WINDOW - 1));
      else
        note($sformatf("case %s: %0d winners at position 0, %0d at position %0d", names[4], low, high, WINDOW - 1));
    end
    begin
      int c;
      int top;
      bit [1:0] limits;
      c = cases[5];
      top = place_count(c, 1, WINDOW - 1, 2, 7);
      limits = '0;
      for (int k = 0; k < blocks_down(c); k++)
        for (int j = 0; j < blocks_across(c); j++) begin
          limits[0] |= prediction_word(c, j, k) == 8'd0;
          limits[1] |= prediction_word(c, j, k) == 8'd127;
        end
      if (top == 0 || limits != 2'b11)
        fail($sformatf("case %s: %0d winners at disparity 127, predictions 0 and 127 %b", names[5], top, limits));
    end

    // Send the stripes back to back, each on its own case's configuration
    for (int i = 0; i < STRIPES; i++)
      stripes[i] = new_stripe(cases[order[i]]);
    write_config(cases[order[0]], 1);
    fork
      begin
        for (int i = 0; i < STRIPES; i++)
          start_stripe(stripes[i]);
      end
      begin
        for (int i = 0; i < STRIPES; i++) begin
          if (i > 0)
            wait_last_move(stripes[i - 1]);
          dma_stripe(stripes[i]);
        end
      end
      begin
        for (int i = 0; i < STRIPES - 1; i++)
          write_after_row4(stripes[i], cases[order[i + 1]], 1);
      end
    join
    drain_outputs();
    check_status('0, "windows of the derivative");

    // Every bit of the window base in every block column, for the base lookups
    begin
      int c;
      int stripe;
      load_case("bases", c);
      stripe = new_stripe(c);
      write_config(c, 1);
      fork
        start_stripe(stripe);
        dma_after_start(stripe);
      join
      drain_outputs();
      check_status('0, "bases 120 and 4 in turn and a ramp of bases");
    end
  endtask

  // Wide, narrow, wide, back to back
  task automatic run_widths();
    int w;
    int n;
    int first;
    int second;
    int third;
    load_case("wide", w);
    load_case("narrow", n);
    first = new_stripe(w);
    second = new_stripe(n);
    third = new_stripe(w);
    fork
      begin
        start_stripe(first);
        start_stripe(second);
        start_stripe(third);
      end
      begin
        dma_stripe(first);
        wait_last_move(first);
        dma_stripe(second);
        wait_last_move(second);
        dma_stripe(third);
      end
      begin
        write_after_row4(first, n, 1);
        write_after_row4(second, w, 1);
      end
    join
    drain_outputs();
    check_status('0, "widths");
  endtask

  // Penalties at their limits, and the stripe's edges
  task automatic run_limits();
    string names [4];
    int cases [4];
    int stripes [5];
    names[0] = "limits_zero";
    names[1] = "limits_max";
    names[2] = "limits_p1";
    names[3] = "edges";
    for (int i = 0; i < 4; i++)
      load_case(names[i], cases[i]);
    for (int i = 0; i < 4; i++)
      stripes[i] = new_stripe(cases[i]);
    stripes[4] = new_stripe(cases[3]);
    write_config(cases[0], 1);
    check_registers();
    fork
      begin
        for (int i = 0; i < 5; i++)
          start_stripe(stripes[i]);
      end
      begin
        for (int i = 0; i < 5; i++) begin
          if (i == 0)
            dma_stripe(stripes[i]);
          else begin
            wait_last_move(stripes[i - 1]);
            dma_stripe(stripes[i]);
          end
        end
      end
      begin
        for (int i = 0; i < 4; i++) begin
          write_after_row4(stripes[i], cases[(i < 3) ? i + 1 : 3], (i < 3) ? 1 : 0);
          check_registers();
        end
      end
    join
    drain_outputs();
    check_status('0, "limits");
  endtask

  // Register map, clamping, sizes, foreign transfers and the read wait state
  task automatic run_registers();
    int c;
    int stripe;
    bit [11:0] listed [5];
    listed[0] = ADDRESS_ID;
    listed[1] = ADDRESS_PENALTY;
    listed[2] = ADDRESS_UNIQUENESS;
    listed[3] = ADDRESS_STATUS;
    listed[4] = ADDRESS_EDGE;
    load_case("narrow", c);
    check_registers();

    // Clamp corners
    begin
      bit [31:0] corners [10];
      corners[0] = 32'h0000_0000;
      corners[1] = 32'hFFFF_FFFF;
      corners[2] = 32'h0000_6767;
      corners[3] = 32'h0000_6768;
      corners[4] = 32'h0000_6867;
      corners[5] = 32'h0000_3C64;
      corners[6] = 32'h00FF_2008;
      corners[7] = 32'h0000_8080;
      corners[8] = 32'h0000_0A0B;
      corners[9] = 32'h0000_0B0A;
      for (int i = 0; i < 10; i++) begin
        void'(ahb_post(KIND_SLAVE, 1'b1, ADDRESS_PENALTY, corners[i]));
        void'(ahb_post(KIND_SLAVE, 1'b0, ADDRESS_PENALTY, '0));
        void'(ahb_post(KIND_SLAVE, 1'b1, ADDRESS_UNIQUENESS, ~corners[i]));
        void'(ahb_post(KIND_SLAVE, 1'b0, ADDRESS_UNIQUENESS, '0));
      end
      ahb_drain();
    end

    // Random traffic, back to back where the draw allows
    for (int i = 0; i < 600; i++) begin
      int pick;
      bit [11:0] address;
      bit [2:0] size;
      pick = random_below(100);
      address = listed[random_below(5)];
      size = 3'd2;
      if (pick < 20) begin
        void'(ahb_post(KIND_SLAVE, 1'b1, ADDRESS_PENALTY, random_next()));
      end else if (pick < 30) begin
        void'(ahb_post(KIND_SLAVE, 1'b1, ADDRESS_UNIQUENESS, random_next()));
      end else if (pick < 50) begin
        void'(ahb_post(KIND_SLAVE, 1'b0, address, '0));
      end else if (pick < 56) begin
        // An address not listed, word-aligned
        address = 12'(random_next()) & 12'hFFC;
        if (address <= ADDRESS_EDGE)
          address = address | 12'h100;
        void'(ahb_post(KIND_SLAVE, random_below(2) == 1, address, random_next()));
      end else if (pick < 66) begin
        // A byte or halfword at or inside a listed word
        size = 3'(random_below(2));
        address = listed[random_below(5)] | ((size == 3'd0) ? 12'(random_below(4)) : 12'(2 * random_below(2)));
        void'(ahb_post(KIND_SLAVE, random_below(2) == 1, address, random_next(), size));
      end else if (pick < 71) begin
        void'(ahb_post(KIND_SLAVE, 1'b1, ADDRESS_EDGE, random_next()));
      end else if (pick < 74) begin
        void'(ahb_post(KIND_SLAVE, 1'b1, ADDRESS_STATUS, random_next()));
      end else if (pick < 80) begin
        // IDLE or BUSY with hsel high is no transfer
        void'(ahb_post(KIND_NOT_TAKEN, random_below(2) == 1, listed[1 + random_below(2)], random_next(), 3'd2, CHECK_MODEL, '0,
                       0.0, 2'(random_below(2))));
      end else if (pick < 88) begin
        // Another slave's transfer, which may stretch its data phase
        void'(ahb_post(KIND_FOREIGN, random_below(2) == 1, listed[1 + random_below(2)], random_next(), 3'd2, CHECK_NONE, '0,
                       0.0, 2'b10, random_below(4)));
      end else if (pick < 94) begin
        // Read right after a write of the same register
        address = (random_below(2) == 0) ? ADDRESS_PENALTY : ADDRESS_UNIQUENESS;
        void'(ahb_post(KIND_SLAVE, 1'b1, address, random_next()));
        void'(ahb_post(KIND_SLAVE, 1'b0, address, '0, 3'd2, CHECK_MODEL, '0, 0.0, 2'b11));
      end else begin
        void'(ahb_post(KIND_SLAVE, 1'b0, address, '0, 3'd2, CHECK_MODEL, '0, $realtime + real'(random_below(5)) * HCLK_NS));
      end
      if (ahb_queue.size() > 8)
        ahb_drain();
    end
    ahb_drain();
    check_registers();
    note($sformatf("%0d register transfers done", ahb_finished));

    // Check that the last configuration reaches the pixel domain
    write_config(c, 1);
    stripe = new_stripe(c);
    fork
      start_stripe(stripe);
      dma_after_start(stripe);
    join
    drain_outputs();
    check_status('0, "registers");
  endtask

  // Main

  initial begin
    string folder;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.12;
    if ($value$plusargs("cases=%s", folder))
      case_folder = folder;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 32'h1;
    repeat (8)
      void'(random_next());
    hclk_phase_ns = real'(random_below(20000)) / 1000.0;
    watchdog_us = (test_name == "config_phase" || test_name == "both_resets") ? 3000.0 : 1500.0;
    note($sformatf("run %s, seed %0d, pix_clk %0.3f ns, hclk 20 ns from %0.3f ns", test_name, seed, period_ns, hclk_phase_ns));
    setup_done = 1'b1;

    reset_all();
    monitor_on = 1'b1;
    plan_defaults();
    case (test_name)
      "workload": run_workload();
      "gaps": run_gaps();
      "pix_reset_odd": run_pix_reset_odd();
      "h_reset_even": run_h_reset_even();
      "both_resets": run_both_resets();
      "config_phase": run_config_phase();
      "w1c": run_w1c();
      "errors": run_errors();
      "widths": run_widths();
      "limits": run_limits();
      "registers": run_registers();
      "places": run_places();
      "stripe_rows": run_stripe_rows();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    ahb_drain();
    drain_outputs();
    if (expect_queue.size() != 0)
      fail($sformatf("%0d output beats never came", expect_queue.size()));
    for (int s = 0; s < stripe_total; s++) begin
      if (stripe_started[s] && stripe_checked[s] != stripe_expected[s] && stripe_failed[s] == 0)
        fail($sformatf("stripe %0d: %0d of %0d beats checked", s, stripe_checked[s], stripe_expected[s]));
    end
    note($sformatf("%0d output beats and %0d register transfers checked", beats_checked, ahb_finished));
    verdict();
  end

endmodule
