// Self-checking testbench of raffia_dpd with its own reference model

module raffia_dpd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BRANCHES = 4;
  localparam int LONG_TERM = BRANCHES - 1;
  localparam int ENTRIES = 32;
  localparam int LATENCY = 16;
  localparam int HISTORY = 64;
  localparam int MAX_ERRORS = 20;
  localparam int VECTOR_LINES = 16384;
  localparam int APB_LINES = 4096;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real PCLK_PHASE_NS = 2.3;
  localparam real SCAN_HALF_NS = 5.0;
  localparam real SCAN_PHASE_NS = 1.7;

  // First output pair of a new configuration leaves right after the 13th or
  // 14th clk_dpd edge that follows the COMMIT edge or the fall of presetn.
  localparam int SWITCH_EARLIEST = 13;
  localparam int SWITCH_LATEST = 14;

  // pending is seen by decisions at the two pclk edges after the COMMIT edge
  localparam int PENDING_EDGES = 2;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h008;
  localparam logic [31:0] ID_VALUE = {24'h524450, 8'(BRANCHES)};

  typedef struct packed {
    logic loaded;
    logic bank;
    logic [BRANCHES-1:0][4:0] sample_lag;
    logic [BRANCHES-1:0][4:0] magnitude_lag;
  } configuration_t;

  typedef struct packed {
    configuration_t setting;
    bit commit;
    int earliest;
    int latest;
    int number;
  } candidate_t;

  typedef enum int {
    REGISTER_ID,
    REGISTER_STATUS,
    REGISTER_COMMIT,
    REGISTER_LAG,
    REGISTER_GAIN,
    REGISTER_SLOPE,
    REGISTER_NONE
  } register_kind_t;

  typedef enum int {
    TRAFFIC_IDLE,
    TRAFFIC_RANDOM,
    TRAFFIC_PROBE,
    TRAFFIC_VECTORS
  } traffic_mode_t;

  typedef enum int {
    TABLE_RANDOM,
    TABLE_TRAP,
    TABLE_SATURATION
  } table_style_t;

  typedef enum int {
    RESET_APB,
    RESET_DATAPATH,
    RESET_BOTH
  } reset_kind_t;

  // Ports
  logic clk_dpd = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_dpd_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;
  logic cfr_valid = 1'b0;
  logic [15:0] cfr_i0 = 16'd0;
  logic [15:0] cfr_q0 = 16'd0;
  logic [15:0] cfr_i1 = 16'd0;
  logic [15:0] cfr_q1 = 16'd0;
  wire dac_valid;
  wire [15:0] dac_i0;
  wire [15:0] dac_q0;
  wire [15:0] dac_i1;
  wire [15:0] dac_q1;
  logic [11:0] apb_paddr = 12'd0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  raffia_dpd dut (
    .clk_dpd     (clk_dpd),
    .pclk        (pclk),
    .scan_clk    (scan_clk),
    .rst_dpd_n   (rst_dpd_n),
    .presetn     (presetn),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .cfr_valid   (cfr_valid),
    .cfr_i0      (cfr_i0),
    .cfr_q0      (cfr_q0),
    .cfr_i1      (cfr_i1),
    .cfr_q1      (cfr_q1),
    .dac_valid   (dac_valid),
    .dac_i0      (dac_i0),
    .dac_q0      (dac_q0),
    .dac_i1      (dac_i1),
    .dac_q1      (dac_q1),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // Run control
  string test_name = "workload";
  real period_ns = 1.0;
  int seed = 1;
  int error_count = 0;
  int cycle_limit = 100000;
  logic [31:0] test_random = 32'h1234_5678;
  logic [31:0] traffic_random = 32'h8765_4321;
  bit bench_done = 1'b0;
  bit pclk_on_clk_edge = 1'b0;

  // Traffic settings
  traffic_mode_t traffic_mode = TRAFFIC_IDLE;
  int traffic_valid_percent = 100;
  int traffic_amplitude = 32767;
  int traffic_extreme_percent = 0;
  logic [15:0] probe_i [2];
  logic [15:0] probe_q [2];

  // Datapath side of the model
  int cycle = 0;
  bit dpd_armed = 1'b0;
  int last_reset_cycle = 0;
  logic dpd_sync_first;
  logic dpd_sync_second;
  bit preset_seen_high = 1'b0;
  logic signed [15:0] history_i [HISTORY][2];
  logic signed [15:0] history_q [HISTORY][2];
  logic [14:0] history_magnitude [HISTORY][2];
  bit history_valid [HISTORY];
  logic [25:0] trap_history [HISTORY];
  logic [25:0] trap_state;
  candidate_t candidates [$];
  real clk_edge_time = 0.0;
  int switches_seen = 0;
  int early_landings = 0;
  int late_landings = 0;
  bit landings_required = 1'b0;
  bit switch_unconfirmed = 1'b0;
  configuration_t replaced_setting;
  int candidates_pushed = 0;
  candidate_t late_watch [$];

  // Reset clears, counted from the first edge at or after each pin falls (e1)
  int preset_fall_base = 0;
  int preset_early_clears = 0;
  int preset_late_clears = 0;
  int dpd_fall_edge = 0;
  int dpd_reset_before_fall = 0;
  bit dpd_fall_watch = 1'b0;
  int dpd_early_clears = 0;
  int dpd_late_clears = 0;
  int preset_fall_pclk_edge = 0;
  bit preset_pclk_watch = 1'b0;
  bit preset_ready_before = 1'b0;
  int preset_pclk_early_clears = 0;
  int preset_pclk_late_clears = 0;
  bit clears_required = 1'b0;

  // Reset pins changed at a clk_dpd edge
  bit preset_at_edge = 1'b0;
  bit dpd_reset_at_edge = 1'b0;
  logic preset_edge_level = 1'b1;
  logic dpd_reset_edge_level = 1'b1;

  // Tables as the model knows them, bit 0 of known for the gain and bit 1 for the slope
  logic [39:0] table_word [2][BRANCHES][ENTRIES];
  logic [1:0] table_known [2][BRANCHES][ENTRIES];

  // Register side of the model
  int pclk_cycle = 0;
  real pclk_edge_time = 0.0;
  bit apb_armed = 1'b0;
  logic preset_sync_first;
  logic preset_sync_second;
  logic model_bank = 1'b0;
  logic model_loaded = 1'b0;
  bit model_pending = 1'b0;
  bit pending_uncertain = 1'b0;
  int commit_edge = 0;
  int commits_made = 0;
  logic [4:0] shadow_sample_lag [BRANCHES];
  logic [4:0] shadow_magnitude_lag [BRANCHES];

  // Decision held for the current pclk cycle
  bit held_valid = 1'b0;
  logic held_write;
  logic [11:0] held_address;
  logic [31:0] held_data;
  bit held_error_first;
  bit held_error_second;
  logic [31:0] held_read_first;
  logic [31:0] held_read_second;
  bit held_error;
  bit expect_ready = 1'b0;

  // APB driver
  real apb_free_time = -1.0;
  int apb_wait_cycles = 0;

  // Measurements
  bit latency_armed = 1'b0;
  int latency_capture = -1;
  int latency_measured = -1;
  int throughput_target = 0;
  int throughput_cycles = 0;
  int throughput_pairs = 0;
  bit throughput_started = 1'b0;
  bit [7:0] rails_seen = 8'd0;
  bit [3:0] features_seen = 4'd0;

  // Vectors
  logic [63:0] vector_apb [APB_LINES];
  logic [67:0] vector_stimulus [VECTOR_LINES];
  logic [67:0] vector_expected [VECTOR_LINES];
  int vector_apb_count = 0;
  int vector_count = 0;
  int vector_position = 0;
  int vector_first_pair = -1;
  bit vector_compare = 1'b0;
  int vector_errors = 0;
  int vector_checked = 0;

  // Errors

  function automatic void report_error(input string message);
    error_count = error_count + 1;
    if (error_count <= MAX_ERRORS)
      $display("ERROR clk_dpd cycle %0d pclk cycle %0d (%0.2f ns): %s", cycle, pclk_cycle, $realtime, message);
    if (error_count == MAX_ERRORS) begin
      $display("stopping after %0d errors", MAX_ERRORS);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Random numbers

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int random_int(input int low, input int high);
    test_random = xorshift(test_random);
    return low + int'(test_random % 32'(high - low + 1));
  endfunction

  function automatic logic [31:0] random_word();
    test_random = xorshift(test_random);
    return test_random;
  endfunction

  // Arithmetic of the specification

  function automatic int to_int(input logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic int lag_value(input logic [4:0] field);
    return int'($signed(field));
  endfunction

  function automatic logic [14:0] magnitude(input logic [15:0] sample_i, input logic [15:0] sample_q);
    int absolute_i;
    int absolute_q;
    int larger;
    int smaller;
    int sum;
    absolute_i = to_int(sample_i);
    absolute_q = to_int(sample_q);
    if (absolute_i < 0) absolute_i = -absolute_i;
    if (absolute_q < 0) absolute_q = -absolute_q;
    larger = (absolute_i > absolute_q) ? absolute_i : absolute_q;
    smaller = (absolute_i > absolute_q) ? absolute_q : absolute_i;
    sum = larger + ((3 * smaller) >> 3);
    if (sum > 32767) sum = 32767;
    return 15'(sum);
  endfunction

  function automatic logic [25:0] trap_next(input logic [25:0] state, input logic [14:0] largest);
    logic [25:0] jump;
    jump = {1'b0, largest, 10'd0};
    if (jump > state) return jump;
    return state - (state >> 10);
  endfunction

  function automatic int interpolate(input logic [11:0] gain, input logic [7:0] slope, input int fraction);
    int product;
    product = fraction * int'($signed(slope));
    return int'($signed(gain)) + (product >>> 8);
  endfunction

  function automatic logic [15:0] round_saturate(input longint sum);
    longint rounded;
    rounded = (sum + 512) >>> 10;
    if (rounded > 32767) rounded = 32767;
    if (rounded < -32768) rounded = -32768;
    return 16'(rounded);
  endfunction

  function automatic int history_slot(input int sample);
    return (sample >>> 1) & (HISTORY - 1);
  endfunction

  // Output pair {i0, q0, i1, q1} of the pair captured at edge pair, under setting
  function automatic logic [63:0] expected_pair(input int pair, input configuration_t setting,
                                                output bit usable, output bit [3:0] features);
    logic [63:0] result;
    logic [39:0] word;
    logic [25:0] trap;
    logic [14:0] level;
    int sample;
    int source;
    int index;
    int fraction;
    int gain_i;
    int gain_q;
    int sample_i;
    int sample_q;
    longint sum_i;
    longint sum_q;
    usable = 1'b1;
    features = 4'd0;
    result = 64'd0;
    trap = trap_history[pair & (HISTORY - 1)];
    for (int lane = 0; lane < 2; lane++) begin
      sample = 2 * pair + lane;
      sum_i = 0;
      sum_q = 0;
      for (int branch = 0; branch < BRANCHES; branch++) begin
        if (branch == LONG_TERM) begin
          level = trap[24:10];
        end else begin
          source = sample - lag_value(setting.magnitude_lag[branch]);
          level = history_magnitude[history_slot(source)][source & 1];
        end
        index = int'(level[14:10]);
        fraction = int'(level[9:2]);
        if (!setting.loaded) begin
          word = (branch == 0) ? 40'd1024 : 40'd0;
        end else if (table_known[setting.bank][branch][index] != 2'b11) begin
          usable = 1'b0;
          word = 40'd0;
        end else begin
          word = table_word[setting.bank][branch][index];
        end
        gain_i = interpolate(word[11:0], word[31:24], fraction);
        gain_q = interpolate(word[23:12], word[39:32], fraction);
        if (fraction >= 192 && $signed(word[31:24]) < 0) features[0] = 1'b1;
        if (fraction >= 192 && $signed(word[31:24]) > 0) features[1] = 1'b1;
        if (index == 31 && branch != LONG_TERM) features[2] = 1'b1;
        if (index == 31 && branch == LONG_TERM) features[3] = 1'b1;
        source = sample - lag_value(setting.sample_lag[branch]);
        sample_i = int'(history_i[history_slot(source)][source & 1]);
        sample_q = int'(history_q[history_slot(source)][source & 1]);
        sum_i = sum_i + longint'(gain_i) * sample_i - longint'(gain_q) * sample_q;
        sum_q = sum_q + longint'(gain_i) * sample_q + longint'(gain_q) * sample_i;
      end
      if (lane == 0) begin
        result[63:48] = round_saturate(sum_i);
        result[47:32] = round_saturate(sum_q);
      end else begin
        result[31:16] = round_saturate(sum_i);
        result[15:0] = round_saturate(sum_q);
      end
    end
    return result;
  endfunction

  function automatic configuration_t passthrough();
    configuration_t setting;
    setting = '0;
    return setting;
  endfunction

  function automatic string describe(input configuration_t setting);
    string text;
    text = $sformatf("bank %0d loaded %0d lags", setting.bank, setting.loaded);
    for (int branch = 0; branch < BRANCHES; branch++)
      text = {text, $sformatf(" %0d/%0d", lag_value(setting.sample_lag[branch]),
                              (branch == LONG_TERM) ? 0 : lag_value(setting.magnitude_lag[branch]))};
    return text;
  endfunction

  // base is the last clk_dpd edge before the change
  function automatic void push_candidate(input configuration_t setting, input int base, input bit commit);
    candidate_t entry;
    entry.setting = setting;
    entry.commit = commit;
    entry.earliest = base + SWITCH_EARLIEST;
    entry.latest = base + SWITCH_LATEST;
    entry.number = candidates_pushed;
    candidates_pushed = candidates_pushed + 1;
    candidates.push_back(entry);
  endfunction

  // The last clk_dpd edge before the present time. When a pclk edge falls on a clk_dpd edge, the
  // two clock models run in either order, and both orders give the same edge.
  function automatic int edge_before_now();
    return (clk_edge_time == $realtime) ? cycle - 1 : cycle;
  endfunction

  function automatic int pclk_edge_before_now();
    return (pclk_edge_time == $realtime) ? pclk_cycle - 1 : pclk_cycle;
  endfunction

  // Register map

  function automatic logic [11:0] lag_address(input int branch);
    return 12'h010 + 12'(4 * branch);
  endfunction

  function automatic logic [11:0] gain_address(input int branch, input int entry);
    return 12'h400 + 12'(256 * branch) + 12'(8 * entry);
  endfunction

  function automatic logic [11:0] slope_address(input int branch, input int entry);
    return gain_address(branch, entry) + 12'h004;
  endfunction

  function automatic register_kind_t decode(input logic [11:0] address, output int branch, output int entry);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    branch = 0;
    entry = 0;
    if (word == ADDRESS_ID) return REGISTER_ID;
    if (word == ADDRESS_STATUS) return REGISTER_STATUS;
    if (word == ADDRESS_COMMIT) return REGISTER_COMMIT;
    if (word >= 12'h010 && word < lag_address(BRANCHES)) begin
      branch = int'(word - 12'h010) / 4;
      return REGISTER_LAG;
    end
    if (word >= 12'h400 && word < gain_address(BRANCHES, 0)) begin
      branch = int'(word[11:8]) - 4;
      entry = int'(word[7:3]);
      return word[2] ? REGISTER_SLOPE : REGISTER_GAIN;
    end
    return REGISTER_NONE;
  endfunction

  function automatic bit lag_in_range(input logic [4:0] field);
    return lag_value(field) >= -8 && lag_value(field) <= 8;
  endfunction

  function automatic void apb_decision(input logic write, input logic [11:0] address, input logic [31:0] data,
                                       input bit pending, output bit error, output logic [31:0] read_data);
    register_kind_t kind;
    int branch;
    int entry;
    kind = decode(address, branch, entry);
    error = 1'b0;
    read_data = 32'd0;
    case (kind)
      REGISTER_ID: begin
        if (write) error = 1'b1;
        else read_data = ID_VALUE;
      end
      REGISTER_STATUS: begin
        if (write) error = 1'b1;
        else read_data = {29'd0, model_loaded, pending, model_bank};
      end
      REGISTER_LAG: begin
        if (write) begin
          error = pending || !lag_in_range(data[4:0]) || (branch != LONG_TERM && !lag_in_range(data[12:8]));
        end else begin
          read_data[4:0] = shadow_sample_lag[branch];
          if (branch != LONG_TERM) read_data[12:8] = shadow_magnitude_lag[branch];
        end
      end
      REGISTER_COMMIT, REGISTER_GAIN, REGISTER_SLOPE: begin
        if (write) error = pending;
      end
      default: error = 1'b1;
    endcase
    if (error) read_data = 32'd0;
  endfunction

  function automatic void apply_write(input logic [11:0] address, input logic [31:0] data);
    register_kind_t kind;
    int branch;
    int entry;
    configuration_t committed;
    kind = decode(address, branch, entry);
    case (kind)
      REGISTER_LAG: begin
        shadow_sample_lag[branch] = data[4:0];
        if (branch != LONG_TERM) shadow_magnitude_lag[branch] = data[12:8];
      end
      REGISTER_COMMIT: begin
        if (data[0]) begin
          model_bank = ~model_bank;
          model_loaded = 1'b1;
          model_pending = 1'b1;
          commit_edge = pclk_cycle;
          commits_made = commits_made + 1;
          committed = '0;
          committed.loaded = 1'b1;
          committed.bank = model_bank;
          for (int lag_branch = 0; lag_branch < BRANCHES; lag_branch++) begin
            committed.sample_lag[lag_branch] = shadow_sample_lag[lag_branch];
            if (lag_branch != LONG_TERM) committed.magnitude_lag[lag_branch] = shadow_magnitude_lag[lag_branch];
          end
          // the clk_dpd side is held in reset while presetn is low, so such a commit never arrives
          if (presetn === 1'b1 && preset_seen_high) push_candidate(committed, edge_before_now(), 1'b1);
        end
      end
      REGISTER_GAIN: begin
        table_word[~model_bank][branch][entry][23:0] = data[23:0];
        table_known[~model_bank][branch][entry][0] = 1'b1;
      end
      REGISTER_SLOPE: begin
        table_word[~model_bank][branch][entry][39:24] = data[15:0];
        table_known[~model_bank][branch][entry][1] = 1'b1;
      end
      default: ;
    endcase
  endfunction

  // Clocks

  // clk_dpd runs at exactly period_ns on the 1 ps grid: low for period_ps / 2 and high for the rest
  // (416 and 417 ps at 0.833 ns), so that its rising edges lie at period_ps / 2 + n * period_ps, where
  // to_clk_edge puts them. A period that the grid cannot hold ends the run, and every rising edge is
  // checked against that grid.
  longint clock_period_ps = 1000;
  longint clock_low_ps = 500;
  longint clock_edges = 0;
  longint clock_first_edge_ps = 0;
  longint clock_last_edge_ps = 0;

  function automatic void clock_error(input string message);
    report_error(message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin : clock_dpd
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    clock_period_ps = longint'(period_ns * 1000.0);
    if (clock_period_ps < 2 || (period_ns * 1000.0 - real'(clock_period_ps)) > 1.0e-6 ||
        (real'(clock_period_ps) - period_ns * 1000.0) > 1.0e-6)
      clock_error($sformatf("bench: clk_dpd period %0.6f ns is not a whole number of ps of at least 2", period_ns));
    clock_low_ps = clock_period_ps / 2;
    $display("clk_dpd period %0d ps asked, low %0d ps, high %0d ps", clock_period_ps, clock_low_ps,
             clock_period_ps - clock_low_ps);
    forever begin
      #(real'(clock_low_ps) / 1000.0);
      clk_dpd = 1'b1;
      #(real'(clock_period_ps - clock_low_ps) / 1000.0);
      clk_dpd = 1'b0;
    end
  end

  // The edge's time goes through a real variable: cast straight to an integer, $realtime would be
  // taken in whole time units by some simulators.
  always @(posedge clk_dpd) begin : clock_dpd_check
    real now_ns;
    longint now_ps;
    now_ns = $realtime;
    now_ps = longint'(now_ns * 1000.0);
    if (now_ps != clock_low_ps + clock_edges * clock_period_ps)
      clock_error($sformatf("bench: clk_dpd rising edge %0d at %0d ps, %0d ps expected", clock_edges, now_ps,
                            clock_low_ps + clock_edges * clock_period_ps));
    if (clock_edges == 0) clock_first_edge_ps = now_ps;
    clock_last_edge_ps = now_ps;
    clock_edges = clock_edges + 1;
  end

  // The clk_dpd period measured over the run, against the period asked
  function automatic void check_clock_period();
    longint measured_ps;
    if (clock_edges < 2) begin
      report_error("bench: fewer than two clk_dpd rising edges, no period measured");
      return;
    end
    measured_ps = (clock_last_edge_ps - clock_first_edge_ps) / (clock_edges - 1);
    $display("clk_dpd period %0d ps measured over %0d cycles (%0d ps from the first rising edge to the last), %0d ps asked",
             measured_ps, clock_edges - 1, clock_last_edge_ps - clock_first_edge_ps, clock_period_ps);
    if (clock_last_edge_ps - clock_first_edge_ps != (clock_edges - 1) * clock_period_ps)
      report_error($sformatf("bench: clk_dpd ran %0d ps over %0d cycles, %0d ps expected",
                             clock_last_edge_ps - clock_first_edge_ps, clock_edges - 1,
                             (clock_edges - 1) * clock_period_ps));
  endfunction

  // Time from time_ns to the next clk_dpd rising edge, or 0 on an edge
  function automatic real to_clk_edge(input real time_ns);
    longint time_ps;
    longint period_ps;
    longint phase_ps;
    time_ps = longint'(time_ns * 1000.0);
    period_ps = longint'(period_ns * 1000.0);
    phase_ps = (time_ps - period_ps / 2) % period_ps;
    if (phase_ps < 0) phase_ps = phase_ps + period_ps;
    return (phase_ps == 0) ? 0.0 : real'(period_ps - phase_ps) / 1000.0;
  endfunction

  // pclk rises 0.2 ns before a clk_dpd edge, or on one while pclk_on_clk_edge is set. Its falling
  // edges stay where they are, clear of every clk_dpd edge, since the bench drives APB and
  // presetn there.
  initial begin : clock_apb
    real delay;
    #(PCLK_PHASE_NS);
    pclk = 1'b1;
    #(PCLK_HALF_NS);
    forever begin
      pclk = 1'b0;
      delay = pclk_on_clk_edge ? to_clk_edge($realtime + PCLK_HALF_NS) : 0.0;
      #(PCLK_HALF_NS + delay);
      pclk = 1'b1;
      #(PCLK_HALF_NS - delay);
    end
  end

  initial begin : clock_scan
    #(SCAN_PHASE_NS);
    forever begin
      scan_clk = ~scan_clk;
      #(SCAN_HALF_NS);
    end
  end

  // Reset pins changed at a clk_dpd rising edge. A clocked process makes the change, so the
  // synchronizers' first flops take the old level at that edge, as a synchronizer that resolves late
  // would. A task that assigns the pin after @(posedge clk_dpd) does not do this in Verilator, whose
  // flops then take the new level at the same edge.
  always @(posedge clk_dpd) begin : edge_pin_driver
    if (preset_at_edge) presetn <= preset_edge_level;
    if (dpd_reset_at_edge) rst_dpd_n <= dpd_reset_edge_level;
    preset_at_edge = 1'b0;
    dpd_reset_at_edge = 1'b0;
  end

  // Pin falls, for the clear counts
  always @(presetn) begin : preset_monitor
    if (presetn === 1'b0) begin
      preset_fall_base = edge_before_now();
      preset_fall_pclk_edge = pclk_edge_before_now() + 1;
      preset_pclk_watch = 1'b1;
    end
  end

  always @(rst_dpd_n) begin : dpd_reset_monitor
    if (rst_dpd_n === 1'b0) begin
      dpd_fall_edge = edge_before_now() + 1;
      dpd_reset_before_fall = last_reset_cycle;
      dpd_fall_watch = 1'b1;
    end
  end

  // Datapath model, one pair per clk_dpd edge

  always @(posedge clk_dpd) begin : datapath_model
    bit reset_now;
    bit valid;
    int slot;
    logic [14:0] magnitude_0;
    logic [14:0] magnitude_1;

    cycle = cycle + 1;
    clk_edge_time = $realtime;

    // rst_dpd_n synchronizer
    reset_now = (dpd_sync_second !== 1'b1);
    dpd_sync_second = dpd_sync_first;
    dpd_sync_first = rst_dpd_n;
    if (reset_now) last_reset_cycle = cycle;
    if (reset_now && cycle > 2) dpd_armed = 1'b1;

    // input register
    slot = cycle & (HISTORY - 1);
    valid = !reset_now && (cfr_valid === 1'b1);
    history_valid[slot] = valid;
    history_i[slot][0] = valid ? cfr_i0 : 16'd0;
    history_q[slot][0] = valid ? cfr_q0 : 16'd0;
    history_i[slot][1] = valid ? cfr_i1 : 16'd0;
    history_q[slot][1] = valid ? cfr_q1 : 16'd0;

    // magnitudes and trap state
    magnitude_0 = magnitude(history_i[slot][0], history_q[slot][0]);
    magnitude_1 = magnitude(history_i[slot][1], history_q[slot][1]);
    history_magnitude[slot][0] = magnitude_0;
    history_magnitude[slot][1] = magnitude_1;
    if (reset_now) trap_state = 26'd0;
    else trap_state = trap_next(trap_state, (magnitude_0 > magnitude_1) ? magnitude_0 : magnitude_1);
    trap_history[slot] = trap_state;

    if (latency_armed && valid && latency_capture < 0) latency_capture = cycle;

    // presetn seen by clk_dpd, counted from the last edge before the fall
    if (presetn !== 1'b1 && preset_seen_high) push_candidate(passthrough(), preset_fall_base, 1'b0);
    preset_seen_high = (presetn === 1'b1);
  end

  // Output check, every clk_dpd cycle

  function automatic void check_outputs();
    int pair;
    int line;
    int matched;
    bit expect_valid;
    bit usable;
    bit [3:0] features;
    logic [63:0] seen;
    logic [63:0] value;
    string text;

    pair = cycle - LATENCY;
    expect_valid = (pair > last_reset_cycle) && history_valid[pair & (HISTORY - 1)];
    seen = {dac_i0, dac_q0, dac_i1, dac_q1};

    // a configuration replaced at its deadline counts as a switch once an output tells them apart
    while (candidates.size() > 1 && candidates[1].latest <= cycle) begin
      if (!switch_unconfirmed) replaced_setting = candidates[0].setting;
      switch_unconfirmed = 1'b1;
      void'(candidates.pop_front());
    end

    // vectors from the model's generator
    if (vector_compare) begin
      line = pair - vector_first_pair;
      if (line >= 0 && line < vector_count) begin
        vector_checked = vector_checked + 1;
        if ({dac_valid, seen} !== vector_expected[line][64:0]) begin
          vector_errors = vector_errors + 1;
          report_error($sformatf("vector line %0d: dac valid %b data %h, expected.hex has valid %b data %h",
                                 line, dac_valid, seen, vector_expected[line][64], vector_expected[line][63:0]));
        end
      end
    end

    if (dac_valid !== expect_valid) begin
      report_error($sformatf("dac_valid %b, expected %b for the pair captured at edge %0d",
                             dac_valid, expect_valid, pair));
      return;
    end
    if (!expect_valid) begin
      if (seen !== 64'd0) report_error($sformatf("dac data %h while dac_valid is 0", seen));
      return;
    end

    // configurations allowed for this pair
    matched = -1;
    text = "";
    for (int index = 0; index < candidates.size(); index++) begin
      if (candidates[index].earliest > cycle) break;
      value = expected_pair(pair, candidates[index].setting, usable, features);
      if (!usable) begin
        report_error($sformatf("bench: table entry not loaded for %s", describe(candidates[index].setting)));
        return;
      end
      text = {text, $sformatf(" %h (%s)", value, describe(candidates[index].setting))};
      if (value === seen) begin
        matched = index;
        break;
      end
    end
    if (matched < 0) begin
      report_error($sformatf("pair captured at edge %0d: dac %h, expected%s", pair, seen, text));
      return;
    end

    // Landings of a commit or a presetn clear. At e13 only a copy loaded or cleared at e3 shows.
    // One that an older setting hides there is watched, and has landed at e4 once it shows. It is
    // dropped when a newer one shows first, as a commit does whose load a presetn clear overrides.
    for (int index = late_watch.size() - 1; index >= 0; index--) begin
      if (candidates[matched].number == late_watch[index].number) begin
        if (late_watch[index].commit) late_landings = late_landings + 1;
        else preset_late_clears = preset_late_clears + 1;
        late_watch.delete(index);
      end else if (candidates[matched].number > late_watch[index].number) begin
        late_watch.delete(index);
      end
    end
    for (int index = 1; index < candidates.size(); index++) begin
      if (candidates[index].earliest != cycle) continue;
      if (matched == index) begin
        if (candidates[index].commit) early_landings = early_landings + 1;
        else preset_early_clears = preset_early_clears + 1;
      end else if (matched < index) begin
        value = expected_pair(pair, candidates[index].setting, usable, features);
        if (usable && value !== seen) late_watch.push_back(candidates[index]);
      end
    end
    if (matched > 0) begin
      switches_seen = switches_seen + 1;
      switch_unconfirmed = 1'b0;
    end else if (switch_unconfirmed) begin
      value = expected_pair(pair, replaced_setting, usable, features);
      if (!usable || value !== seen) begin
        switches_seen = switches_seen + 1;
        switch_unconfirmed = 1'b0;
      end
    end
    repeat (matched) void'(candidates.pop_front());
    void'(expected_pair(pair, candidates[0].setting, usable, features));

    // saturation and interpolation coverage
    if (seen[63:48] == 16'h7FFF) rails_seen[0] = 1'b1;
    if (seen[63:48] == 16'h8000) rails_seen[1] = 1'b1;
    if (seen[47:32] == 16'h7FFF) rails_seen[2] = 1'b1;
    if (seen[47:32] == 16'h8000) rails_seen[3] = 1'b1;
    if (seen[31:16] == 16'h7FFF) rails_seen[4] = 1'b1;
    if (seen[31:16] == 16'h8000) rails_seen[5] = 1'b1;
    if (seen[15:0] == 16'h7FFF) rails_seen[6] = 1'b1;
    if (seen[15:0] == 16'h8000) rails_seen[7] = 1'b1;
    features_seen[3:2] = features_seen[3:2] | features[3:2];
    if (seen[63:48] != 16'h7FFF && seen[63:48] != 16'h8000) features_seen[1:0] = features_seen[1:0] | features[1:0];
  endfunction

  always @(negedge clk_dpd) begin : output_checker
    int pair;
    if (dpd_armed) check_outputs();

    // rst_dpd_n clear. The pair captured at e1 - 14 is dropped when e1 samples the pin low, and
    // leaves right after e3 when e2 is the first edge to do so.
    if (dpd_fall_watch && cycle == dpd_fall_edge + 2) begin
      dpd_fall_watch = 1'b0;
      pair = cycle - LATENCY;
      if (dpd_armed && history_valid[pair & (HISTORY - 1)] && pair > dpd_reset_before_fall) begin
        if (dac_valid === 1'b0) dpd_early_clears = dpd_early_clears + 1;
        if (dac_valid === 1'b1) dpd_late_clears = dpd_late_clears + 1;
      end
    end

    // latency and throughput
    if (latency_armed && latency_capture >= 0 && latency_measured < 0 && dac_valid === 1'b1)
      latency_measured = cycle - latency_capture;
    if (throughput_target > 0 && throughput_cycles < throughput_target) begin
      if (dac_valid === 1'b1) throughput_started = 1'b1;
      if (throughput_started) begin
        throughput_cycles = throughput_cycles + 1;
        if (dac_valid === 1'b1) throughput_pairs = throughput_pairs + 1;
      end
    end

    // watchdog
    if (cycle > cycle_limit && !bench_done) begin
      report_error($sformatf("watchdog: run %s still going after %0d clk_dpd cycles", test_name, cycle_limit));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Register model, one decision per pclk edge

  always @(posedge pclk) begin : register_model
    bit ready_before;
    bit reset_now;
    bit completing;

    pclk_cycle = pclk_cycle + 1;
    pclk_edge_time = $realtime;

    // presetn synchronizer, apb_pready is its output
    ready_before = (preset_sync_second === 1'b1);
    reset_now = !ready_before;
    preset_sync_second = preset_sync_first;
    preset_sync_first = presetn;
    if (reset_now && pclk_cycle > 2) apb_armed = 1'b1;

    // transfer completes or is decided
    completing = (apb_psel === 1'b1) && (apb_penable === 1'b1) && ready_before;
    if (completing) begin
      if (held_valid && held_write && !held_error) apply_write(held_address, held_data);
      held_valid = 1'b0;
    end else if (apb_psel === 1'b1) begin
      held_valid = 1'b1;
      held_write = apb_pwrite;
      held_address = apb_paddr;
      held_data = apb_pwdata;
      apb_decision(apb_pwrite, apb_paddr, apb_pwdata, model_pending, held_error_first, held_read_first);
      if (pending_uncertain)
        apb_decision(apb_pwrite, apb_paddr, apb_pwdata, !model_pending, held_error_second, held_read_second);
      else begin
        held_error_second = held_error_first;
        held_read_second = held_read_first;
      end
      held_error = held_error_first;
    end else begin
      held_valid = 1'b0;
    end

    // pending flag
    if (model_pending && presetn !== 1'b1) pending_uncertain = 1'b1;
    if (model_pending && !pending_uncertain && pclk_cycle >= commit_edge + PENDING_EDGES) model_pending = 1'b0;

    // pclk domain reset
    if (reset_now) begin
      model_bank = 1'b0;
      model_loaded = 1'b0;
      model_pending = 1'b0;
      pending_uncertain = 1'b0;
      for (int branch = 0; branch < BRANCHES; branch++) begin
        shadow_sample_lag[branch] = 5'd0;
        shadow_magnitude_lag[branch] = 5'd0;
      end
    end

    expect_ready = (preset_sync_second === 1'b1);
  end

  always @(negedge pclk) begin : bus_checker
    bit matches_first;
    bit matches_second;

    // presetn in pclk. apb_pready falls after e2 when e1 samples the pin low, and after e3 when e2
    // is the first edge to do so.
    if (preset_pclk_watch && pclk_cycle == preset_fall_pclk_edge)
      preset_ready_before = (apb_pready === 1'b1);
    if (preset_pclk_watch && pclk_cycle == preset_fall_pclk_edge + 1) begin
      preset_pclk_watch = 1'b0;
      if (apb_armed && preset_ready_before) begin
        if (apb_pready === 1'b0) preset_pclk_early_clears = preset_pclk_early_clears + 1;
        if (apb_pready === 1'b1) preset_pclk_late_clears = preset_pclk_late_clears + 1;
      end
    end

    if (apb_armed) begin
      if (apb_pready !== expect_ready)
        report_error($sformatf("apb_pready %b, expected %b", apb_pready, expect_ready));
      if (held_valid) begin
        matches_first = (apb_pslverr === held_error_first) && (apb_prdata === held_read_first);
        matches_second = (apb_pslverr === held_error_second) && (apb_prdata === held_read_second);
        if (!matches_first && !matches_second)
          report_error($sformatf("%s at %h: prdata %h pslverr %b, expected prdata %h pslverr %b",
                                 held_write ? "write" : "read", held_address, apb_prdata, apb_pslverr,
                                 held_read_first, held_error_first));
        else if (!matches_first)
          held_error = held_error_second;
      end else if (apb_prdata !== 32'd0 || apb_pslverr !== 1'b0) begin
        report_error($sformatf("prdata %h pslverr %b outside an access phase", apb_prdata, apb_pslverr));
      end
    end
  end

  // Traffic, driven at the falling edge of clk_dpd

  function automatic logic [15:0] traffic_sample();
    int value;
    traffic_random = xorshift(traffic_random);
    if (int'(traffic_random[31:25]) * 100 < traffic_extreme_percent * 128) begin
      case (traffic_random[1:0])
        2'd0: value = traffic_amplitude;
        2'd1: value = -traffic_amplitude;
        2'd2: value = (traffic_amplitude >= 32767) ? -32768 : -traffic_amplitude;
        default: value = traffic_random[2] ? traffic_amplitude : 0;
      endcase
    end else begin
      value = int'(traffic_random[23:0] % 24'(2 * traffic_amplitude + 1)) - traffic_amplitude;
    end
    if (value > 32767) value = 32767;
    if (value < -32768) value = -32768;
    return 16'(value);
  endfunction

  always @(negedge clk_dpd) begin : traffic_driver
    bit valid;
    logic [67:0] line;
    traffic_random = xorshift(traffic_random);
    valid = (traffic_mode != TRAFFIC_IDLE) && (int'(traffic_random % 100) < traffic_valid_percent);
    case (traffic_mode)
      TRAFFIC_VECTORS: begin
        if (vector_position < vector_count) begin
          line = vector_stimulus[vector_position];
          if (vector_position == 0) vector_first_pair = cycle + 1;
          vector_position = vector_position + 1;
          cfr_valid = line[64];
          cfr_i0 = line[63:48];
          cfr_q0 = line[47:32];
          cfr_i1 = line[31:16];
          cfr_q1 = line[15:0];
        end else begin
          cfr_valid = 1'b0;
          cfr_i0 = 16'd0;
          cfr_q0 = 16'd0;
          cfr_i1 = 16'd0;
          cfr_q1 = 16'd0;
        end
      end
      TRAFFIC_PROBE: begin
        cfr_valid = valid;
        cfr_i0 = probe_i[0];
        cfr_q0 = probe_q[0];
        cfr_i1 = probe_i[1];
        cfr_q1 = probe_q[1];
      end
      default: begin
        // an invalid pair carries junk, which must not reach anything
        cfr_valid = valid;
        if (valid) begin
          cfr_i0 = traffic_sample();
          cfr_q0 = traffic_sample();
          cfr_i1 = traffic_sample();
          cfr_q1 = traffic_sample();
        end else begin
          traffic_random = xorshift(traffic_random);
          cfr_i0 = traffic_random[15:0];
          cfr_q0 = traffic_random[31:16];
          traffic_random = xorshift(traffic_random);
          cfr_i1 = traffic_random[15:0];
          cfr_q1 = traffic_random[31:16];
        end
      end
    endcase
  end

  // Waiting

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk_dpd);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(negedge pclk);
  endtask

  task automatic wait_ready();
    int waits;
    waits = 0;
    @(negedge pclk);
    while (apb_pready !== 1'b1 && waits < 20) begin
      @(negedge pclk);
      waits = waits + 1;
    end
    if (apb_pready !== 1'b1) report_error("apb_pready stays low after presetn");
  endtask

  task automatic set_traffic(input traffic_mode_t mode, input int valid_percent, input int amplitude,
                             input int extreme_percent);
    traffic_mode = mode;
    traffic_valid_percent = valid_percent;
    traffic_amplitude = amplitude;
    traffic_extreme_percent = extreme_percent;
  endtask

  task automatic set_probe(input int lane, input int sample_i, input int sample_q);
    probe_i[lane] = 16'(sample_i);
    probe_q[lane] = 16'(sample_q);
  endtask

  // APB master; a call made at the falling pclk edge on which the last
  // transfer ended starts its setup phase there, back to back

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waits;
    if ($realtime != apb_free_time) @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : random_word();
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 50) begin
      @(negedge pclk);
      waits = waits + 1;
    end
    apb_wait_cycles = waits;
    if (apb_pready !== 1'b1) report_error($sformatf("transfer at %h never completes", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'(random_word());
    apb_paddr = 12'(random_word());
    apb_pwdata = random_word();
    apb_free_time = $realtime;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    apb_transfer(1'b1, address, data, read_data, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'd0, data, error);
  endtask

  task automatic expect_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                                 input logic expected_error, input logic [31:0] expected_read);
    logic [31:0] read_data;
    logic error;
    apb_transfer(write, address, data, read_data, error);
    if (error !== expected_error || (!write && read_data !== expected_read))
      report_error($sformatf("%s at %h: pslverr %b prdata %h, test expects pslverr %b prdata %h",
                             write ? "write" : "read", address, error, read_data, expected_error, expected_read));
  endtask

  task automatic expect_status(input logic loaded, input logic pending, input logic bank);
    expect_transfer(1'b0, ADDRESS_STATUS, 32'd0, 1'b0, {29'd0, loaded, pending, bank});
  endtask

  // Configuration

  task automatic write_lag(input int branch, input int sample_lag, input int magnitude_lag);
    logic [31:0] data;
    data = random_word() & 32'hFFFF_E0E0;
    data[4:0] = 5'(sample_lag);
    data[12:8] = 5'(magnitude_lag);
    apb_write(lag_address(branch), data);
  endtask

  task automatic write_random_lags();
    for (int branch = 0; branch < BRANCHES; branch++) write_lag(branch, random_int(-8, 8), random_int(-8, 8));
  endtask

  task automatic wait_commit_done();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDRESS_STATUS, status);
      polls = polls + 1;
    end while (status[1] === 1'b1 && polls < 10);
    if (status[1] !== 1'b0) report_error("commit still pending after 10 STATUS reads");
  endtask

  task automatic commit_configuration();
    apb_write(ADDRESS_COMMIT, random_word() | 32'h1);
    wait_commit_done();
  endtask

  task automatic write_entry(input int branch, input int entry, input int gain_i, input int gain_q,
                             input int slope_i, input int slope_q);
    logic [31:0] data;
    data = random_word();
    data[11:0] = 12'(gain_i);
    data[23:12] = 12'(gain_q);
    apb_write(gain_address(branch, entry), data);
    data = random_word();
    data[7:0] = 8'(slope_i);
    data[15:8] = 8'(slope_q);
    apb_write(slope_address(branch, entry), data);
  endtask

  // Writes entries first to last of every branch in the shadow bank
  task automatic load_tables(input int first, input int last, input table_style_t style);
    int gain_i;
    int gain_q;
    int slope_i;
    int slope_q;
    for (int branch = 0; branch < BRANCHES; branch++) begin
      for (int entry = first; entry <= last; entry++) begin
        case (style)
          TABLE_TRAP: begin
            gain_i = (branch == LONG_TERM) ? 200 + 55 * entry : 0;
            gain_q = (branch == LONG_TERM) ? -600 + 35 * entry : 0;
            slope_i = (branch == LONG_TERM) ? 55 : 0;
            slope_q = (branch == LONG_TERM) ? 35 : 0;
          end
          TABLE_SATURATION: begin
            case (branch)
              0: begin
                gain_i = (entry == 31) ? 2047 : (entry == 30) ? -2048 : 1500 + 10 * entry;
                gain_q = (entry % 2 == 1) ? 300 : -300;
                slope_i = (entry == 30 || entry % 2 == 0) ? -128 : 127;
                slope_q = (entry % 2 == 1) ? -100 : 100;
              end
              LONG_TERM: begin
                gain_i = 200 + 15 * entry;
                gain_q = 100 - 10 * entry;
                slope_i = (entry % 2 == 1) ? 90 : -90;
                slope_q = (entry % 2 == 1) ? -70 : 70;
              end
              default: begin
                gain_i = 50 * entry - 800;
                gain_q = 400 - 25 * entry;
                slope_i = (entry % 2 == 1) ? -128 : 127;
                slope_q = (entry % 2 == 1) ? 110 : -110;
              end
            endcase
          end
          default: begin
            gain_i = (branch == 0) ? random_int(600, 1400) : random_int(-400, 400);
            gain_q = random_int(-400, 400);
            slope_i = random_int(-128, 127);
            slope_q = random_int(-128, 127);
          end
        endcase
        write_entry(branch, entry, gain_i, gain_q, slope_i, slope_q);
      end
    end
  endtask

  // Resets

  task automatic pulse_dpd_reset(input int cycles);
    @(negedge clk_dpd);
    rst_dpd_n = 1'b0;
    wait_clk(cycles);
    rst_dpd_n = 1'b1;
  endtask

  task automatic pulse_presetn(input int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    wait_pclk(cycles);
    presetn = 1'b1;
  endtask

  // Sets the reset pins now, or with on_edge at the next clk_dpd rising edge, and returns once they
  // have changed. A request on an edge would race with the pin driver.
  task automatic set_reset_pins(input bit preset, input bit dpd_reset, input logic level, input bit on_edge);
    if (!on_edge) begin
      if (preset) presetn = level;
      if (dpd_reset) rst_dpd_n = level;
      return;
    end
    if (to_clk_edge($realtime) == 0.0) report_error("bench: reset pins requested on a clk_dpd edge");
    if (preset) begin
      preset_edge_level = level;
      preset_at_edge = 1'b1;
    end
    if (dpd_reset) begin
      dpd_reset_edge_level = level;
      dpd_reset_at_edge = 1'b1;
    end
    @(posedge clk_dpd);
  endtask

  // rst_dpd_n rose just before edge release_edge (R). The pair presented at R + 1 is dropped and
  // the one presented at R + 2 is the first accepted, so traffic must be valid at both.
  task automatic check_first_pair(input int release_edge);
    while (cycle < release_edge + 1 + LATENCY) wait_clk(1);
    if (dac_valid !== 1'b0) report_error("pair presented at the first edge after the release is not dropped");
    wait_clk(1);
    if (dac_valid !== 1'b1) report_error("pair presented at the second edge after the release is not accepted");
  endtask

  // Commit landing
  // With the late landing, pclk rises on a clk_dpd edge. In zero-delay simulation that edge
  // samples the request toggle before it changes, as a synchronizer that resolves late would, so
  // the copy loads at e4 instead of e3. The clock model reads the setting at a falling edge.
  task automatic set_landing(input bit late);
    if (pclk_on_clk_edge != late) begin
      pclk_on_clk_edge = late;
      wait_pclk(1);
    end
  endtask

  // Start of every run: both resets from power-up, then the ID
  task automatic start_bench();
    for (int branch = 0; branch < BRANCHES; branch++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        table_known[0][branch][entry] = 2'b00;
        table_known[1][branch][entry] = 2'b00;
      end
    end
    wait_pclk(6);
    presetn = 1'b1;
    wait_clk(12);
    rst_dpd_n = 1'b1;
    wait_ready();
    expect_transfer(1'b0, ADDRESS_ID, 32'd0, 1'b0, ID_VALUE);
    expect_status(1'b0, 1'b0, 1'b0);
  endtask

  task automatic drain();
    set_traffic(TRAFFIC_IDLE, 0, 0, 0);
    wait_clk(LATENCY + 4);
  endtask

  task automatic measure_latency();
    int waits;
    latency_measured = -1;
    latency_capture = -1;
    latency_armed = 1'b1;
    waits = 0;
    while (latency_measured < 0 && waits < 200) begin
      wait_clk(1);
      waits = waits + 1;
    end
    latency_armed = 1'b0;
    if (latency_measured < 0) report_error("no valid output pair to measure the latency");
    else $display("FIGURE latency_cycles %0d", latency_measured);
  endtask

  task automatic expect_switches(input int switches_before, input int count, input string what);
    if (switches_seen - switches_before != count)
      report_error($sformatf("%s: %0d configuration switches seen on the outputs, expected %0d",
                             what, switches_seen - switches_before, count));
  endtask

  // Runs

  task automatic run_workload();
    real samples_per_clock;
    start_bench();
    load_tables(0, ENTRIES - 1, TABLE_RANDOM);
    write_random_lags();
    commit_configuration();
    wait_clk(LATENCY);

    throughput_target = 2500;
    set_traffic(TRAFFIC_RANDOM, 100, 32767, 2);
    measure_latency();
    while (throughput_cycles < throughput_target && cycle < cycle_limit - 100) wait_clk(1);
    drain();

    samples_per_clock = 2.0 * real'(throughput_pairs) / real'(throughput_cycles);
    $display("FIGURE samples_per_clock %0.3f", samples_per_clock);
    if (throughput_pairs != throughput_target)
      report_error($sformatf("%0d valid output pairs in %0d cycles of continuous input",
                             throughput_pairs, throughput_cycles));
  endtask

  task automatic run_lags();
    int switches_before;
    int sample_lag;
    int magnitude_lag;
    start_bench();
    load_tables(0, ENTRIES - 1, TABLE_RANDOM);
    commit_configuration();
    load_tables(0, ENTRIES - 1, TABLE_RANDOM);
    set_traffic(TRAFFIC_RANDOM, 95, 32767, 2);
    wait_clk(40);

    // every lag value on every branch over 17 commits, alternating banks
    switches_before = switches_seen;
    for (int step = 0; step < 17; step++) begin
      for (int branch = 0; branch < BRANCHES; branch++) begin
        sample_lag = (step + 5 * branch) % 17 - 8;
        magnitude_lag = (step + 11 * branch + 3) % 17 - 8;
        write_lag(branch, sample_lag, magnitude_lag);
      end
      commit_configuration();
      wait_clk(30);
    end
    expect_switches(switches_before, 17, "lags");
    drain();
  endtask

  task automatic run_commit();
    int switches_before;
    start_bench();
    load_tables(0, 7, TABLE_RANDOM);
    write_random_lags();
    set_traffic(TRAFFIC_RANDOM, 90, 5900, 5);
    wait_clk(50);

    // commits and shadow table writes while samples flow, landing at e3 and e4 in turn
    landings_required = 1'b1;
    switches_before = switches_seen;
    for (int step = 0; step < 8; step++) begin
      set_landing(step % 2 == 1);
      commit_configuration();
      wait_clk(random_int(5, 40));
      load_tables(0, 7, TABLE_RANDOM);
      write_random_lags();
      wait_clk(random_int(0, 30));
    end

    // commit right after a table write, and a commit during a gap
    write_entry(0, 3, 1900, -700, 127, -128);
    set_landing(1'b0);
    commit_configuration();
    wait_clk(40);
    set_traffic(TRAFFIC_IDLE, 0, 0, 0);
    wait_clk(LATENCY);
    load_tables(0, 7, TABLE_RANDOM);
    set_landing(1'b1);
    commit_configuration();
    wait_clk(LATENCY);
    set_traffic(TRAFFIC_RANDOM, 100, 5900, 5);
    wait_clk(60);
    expect_switches(switches_before, 10, "commit in traffic");
    drain();
  endtask

  task automatic run_apb();
    logic [31:0] data;
    logic [11:0] unmapped [12];
    start_bench();

    // reset values and read-only registers
    expect_transfer(1'b0, 12'h001, 32'd0, 1'b0, ID_VALUE);
    expect_transfer(1'b0, 12'h006, 32'd0, 1'b0, 32'd0);
    for (int branch = 0; branch < BRANCHES; branch++) expect_transfer(1'b0, lag_address(branch), 32'd0, 1'b0, 32'd0);
    expect_transfer(1'b1, ADDRESS_ID, 32'hFFFF_FFFF, 1'b1, 32'd0);
    expect_transfer(1'b1, ADDRESS_STATUS, 32'h0000_0007, 1'b1, 32'd0);
    expect_transfer(1'b1, 12'h007, 32'h0000_0001, 1'b1, 32'd0);
    expect_transfer(1'b0, ADDRESS_ID, 32'd0, 1'b0, ID_VALUE);
    expect_status(1'b0, 1'b0, 1'b0);

    // unmapped offsets, read and write
    unmapped = '{12'h00C, 12'h00E, 12'h000, 12'h000, 12'h0FC, 12'h100, 12'h3FC, 12'h3FF, 12'h000, 12'h000, 12'hF00, 12'hFFC};
    unmapped[2] = lag_address(BRANCHES);
    unmapped[3] = lag_address(BRANCHES) + 12'h003;
    unmapped[8] = gain_address(BRANCHES, 0);
    unmapped[9] = slope_address(BRANCHES, 31);
    foreach (unmapped[index]) begin
      expect_transfer(1'b0, unmapped[index], 32'd0, 1'b1, 32'd0);
      expect_transfer(1'b1, unmapped[index], random_word(), 1'b1, 32'd0);
    end

    // write-only registers read as 0
    expect_transfer(1'b0, ADDRESS_COMMIT, 32'd0, 1'b0, 32'd0);
    expect_transfer(1'b0, gain_address(0, 0), 32'd0, 1'b0, 32'd0);
    expect_transfer(1'b0, slope_address(1, 17), 32'd0, 1'b0, 32'd0);
    expect_transfer(1'b0, gain_address(LONG_TERM, 31) + 12'h003, 32'd0, 1'b0, 32'd0);

    // LAG fields at and beyond their range, unused bits ignored
    for (int branch = 0; branch < BRANCHES; branch++) begin
      expect_transfer(1'b1, lag_address(branch), 32'hFFFF_F8F8, 1'b0, 32'd0);
      expect_transfer(1'b0, lag_address(branch), 32'd0, 1'b0, (branch == LONG_TERM) ? 32'h0000_0018 : 32'h0000_1818);
      expect_transfer(1'b1, lag_address(branch), 32'h0000_0808, 1'b0, 32'd0);
      expect_transfer(1'b0, lag_address(branch), 32'd0, 1'b0, (branch == LONG_TERM) ? 32'h0000_0008 : 32'h0000_0808);
      expect_transfer(1'b1, lag_address(branch), 32'h0000_0009, 1'b1, 32'd0);
      expect_transfer(1'b1, lag_address(branch), 32'h0000_0017, 1'b1, 32'd0);
      expect_transfer(1'b1, lag_address(branch), 32'h0000_0010, 1'b1, 32'd0);
      expect_transfer(1'b1, lag_address(branch), 32'h0000_000F, 1'b1, 32'd0);
      expect_transfer(1'b1, lag_address(branch), 32'h0000_0901, 1'b1 ^ (branch == LONG_TERM), 32'd0);
      expect_transfer(1'b1, lag_address(branch), 32'h0000_1701, 1'b1 ^ (branch == LONG_TERM), 32'd0);
      expect_transfer(1'b1, lag_address(branch), 32'h0000_1001, 1'b1 ^ (branch == LONG_TERM), 32'd0);
      expect_transfer(1'b1, lag_address(branch), 32'h0000_0F01, 1'b1 ^ (branch == LONG_TERM), 32'd0);
      expect_transfer(1'b0, lag_address(branch), 32'd0, 1'b0, (branch == LONG_TERM) ? 32'h0000_0001 : 32'h0000_0808);
      expect_transfer(1'b1, lag_address(branch), 32'h0000_0C00 | 32'(branch), 1'b1 ^ (branch == LONG_TERM), 32'd0);
      expect_transfer(1'b1, lag_address(branch), {16'hA5A5, 3'd0, 5'(-3 - branch), 3'd5, 5'(2 + branch)}, 1'b0, 32'd0);
    end

    // COMMIT with bit 0 = 0 does nothing
    expect_transfer(1'b1, ADDRESS_COMMIT, 32'hFFFF_FFFE, 1'b0, 32'd0);
    expect_status(1'b0, 1'b0, 1'b0);

    // bank 1, then a write refused right after the COMMIT
    load_tables(0, 1, TABLE_RANDOM);
    expect_transfer(1'b1, ADDRESS_COMMIT, 32'h0000_0001, 1'b0, 32'd0);
    expect_transfer(1'b1, lag_address(0), 32'h0000_0101, 1'b1, 32'd0);
    expect_status(1'b1, 1'b0, 1'b1);
    expect_transfer(1'b0, lag_address(0), 32'd0, 1'b0, {19'd0, 5'(-3), 3'd0, 5'd2});

    // bank 0, pending seen by the first transfer after the COMMIT only
    load_tables(0, 1, TABLE_RANDOM);
    expect_transfer(1'b1, ADDRESS_COMMIT, 32'h0000_0001, 1'b0, 32'd0);
    expect_status(1'b1, 1'b1, 1'b0);
    expect_status(1'b1, 1'b0, 1'b0);

    // COMMIT, GAIN, SLOPE and STATUS writes right after a COMMIT all fail
    expect_transfer(1'b1, ADDRESS_COMMIT, 32'h0000_0001, 1'b0, 32'd0);
    expect_transfer(1'b1, ADDRESS_COMMIT, 32'h0000_0001, 1'b1, 32'd0);
    expect_status(1'b1, 1'b0, 1'b1);
    expect_transfer(1'b1, ADDRESS_COMMIT, 32'h0000_0001, 1'b0, 32'd0);
    expect_transfer(1'b1, gain_address(0, 0), 32'h0040_0123, 1'b1, 32'd0);
    expect_status(1'b1, 1'b0, 1'b0);
    expect_transfer(1'b1, ADDRESS_COMMIT, 32'h0000_0001, 1'b0, 32'd0);
    expect_transfer(1'b1, slope_address(1, 1), 32'h0000_7F80, 1'b1, 32'd0);
    wait_commit_done();
    expect_transfer(1'b1, ADDRESS_COMMIT, 32'h0000_0001, 1'b0, 32'd0);
    expect_transfer(1'b1, ADDRESS_STATUS, 32'h0000_0000, 1'b1, 32'd0);
    wait_commit_done();

    // the refused table writes must not show in the outputs of either bank
    set_traffic(TRAFFIC_RANDOM, 100, 1400, 10);
    wait_clk(80);
    commit_configuration();
    wait_clk(80);
    commit_configuration();
    wait_clk(80);

    // back-to-back mix
    apb_read(ADDRESS_ID, data);
    expect_transfer(1'b1, lag_address(1), 32'h0000_1E02, 1'b0, 32'd0);
    expect_transfer(1'b0, lag_address(1), 32'd0, 1'b0, 32'h0000_1E02);
    expect_transfer(1'b1, gain_address(1, 1), 32'h00FF_F001, 1'b0, 32'd0);
    expect_transfer(1'b1, slope_address(1, 1), 32'h0000_01FF, 1'b0, 32'd0);
    expect_transfer(1'b1, gain_address(1, 0), 32'h0010_0100, 1'b0, 32'd0);
    expect_transfer(1'b1, slope_address(1, 0), 32'h0000_80FE, 1'b0, 32'd0);
    expect_transfer(1'b1, gain_address(1, 1), 32'h0003_5300, 1'b0, 32'd0);
    expect_transfer(1'b1, ADDRESS_COMMIT, 32'h0000_0001, 1'b0, 32'd0);
    expect_transfer(1'b0, ADDRESS_STATUS, 32'd0, 1'b0, {29'd0, 1'b1, 1'b1, model_bank});
    expect_transfer(1'b0, ADDRESS_STATUS, 32'd0, 1'b0, {29'd0, 1'b1, 1'b0, model_bank});
    wait_clk(80);
    drain();
  endtask

  task automatic run_dpd_reset();
    logic [31:0] data;
    start_bench();
    load_tables(0, ENTRIES - 1, TABLE_RANDOM);
    write_random_lags();
    commit_configuration();
    load_tables(0, ENTRIES - 1, TABLE_RANDOM);

    // full scale, so the trap state is high before the reset
    set_traffic(TRAFFIC_RANDOM, 100, 32767, 20);
    wait_clk(200);

    // minimum length in mid-traffic, APB busy meanwhile
    fork
      begin
        @(negedge clk_dpd);
        rst_dpd_n = 1'b0;
        traffic_amplitude = 6000;
        traffic_extreme_percent = 0;
        wait_clk(6);
        rst_dpd_n = 1'b1;
        check_first_pair(cycle + 1);
      end
      begin
        expect_transfer(1'b0, ADDRESS_ID, 32'd0, 1'b0, ID_VALUE);
        expect_transfer(1'b1, lag_address(0), 32'h0000_0203, 1'b0, 32'd0);
        expect_transfer(1'b0, lag_address(0), 32'd0, 1'b0, 32'h0000_0203);
      end
    join
    wait_clk(200);

    // idle gap, the trap state decays
    set_traffic(TRAFFIC_IDLE, 0, 0, 0);
    wait_clk(300);
    set_traffic(TRAFFIC_RANDOM, 100, 6000, 0);
    wait_clk(200);

    // longer reset, commit while it is asserted
    fork
      pulse_dpd_reset(120);
      begin
        write_random_lags();
        apb_write(ADDRESS_COMMIT, 32'h1);
      end
    join
    wait_commit_done();
    wait_clk(100);

    // reset across a gap, released into traffic
    set_traffic(TRAFFIC_IDLE, 0, 0, 0);
    wait_clk(10);
    pulse_dpd_reset(7);
    set_traffic(TRAFFIC_RANDOM, 100, 32767, 10);
    measure_latency();
    wait_clk(100);
    apb_read(ADDRESS_STATUS, data);
    drain();
  endtask

  task automatic run_apb_reset();
    int switches_before;
    logic [31:0] data;
    start_bench();
    load_tables(0, 7, TABLE_RANDOM);
    write_lag(0, 3, -5);
    write_lag(1, -7, 6);
    write_lag(LONG_TERM, 5, 0);
    commit_configuration();
    set_traffic(TRAFFIC_RANDOM, 100, 5900, 5);
    wait_clk(60);

    // presetn alone at minimum length, a LAG write waits through it
    switches_before = switches_seen;
    fork
      pulse_presetn(4);
      begin
        wait_pclk(3);
        if (apb_pready !== 1'b0) report_error("apb_pready still high two edges after presetn");
        expect_transfer(1'b1, lag_address(1), 32'h0000_0302, 1'b0, 32'd0);
        if (apb_wait_cycles < 2) report_error("a write went through while the pclk domain was in reset");
      end
    join
    expect_transfer(1'b0, lag_address(1), 32'd0, 1'b0, 32'h0000_0302);
    expect_status(1'b0, 1'b0, 1'b0);
    expect_transfer(1'b0, lag_address(0), 32'd0, 1'b0, 32'd0);
    wait_clk(40);
    expect_switches(switches_before, 1, "presetn in traffic");

    // transfers set up as the pin rises, and one cycle later, see the reset contents
    apb_write(lag_address(0), 32'h0000_0404);
    pulse_presetn(4);
    apb_free_time = $realtime;
    expect_transfer(1'b0, lag_address(0), 32'd0, 1'b0, 32'd0);
    expect_transfer(1'b1, lag_address(0), 32'h0000_0505, 1'b0, 32'd0);
    expect_transfer(1'b0, lag_address(0), 32'd0, 1'b0, 32'h0000_0505);
    pulse_presetn(4);
    expect_transfer(1'b1, lag_address(1), 32'h0000_0606, 1'b0, 32'd0);
    expect_transfer(1'b0, lag_address(0), 32'd0, 1'b0, 32'd0);
    expect_transfer(1'b0, lag_address(1), 32'd0, 1'b0, 32'h0000_0606);

    // a transfer in the first cycle with apb_pready high
    pulse_presetn(5);
    while (apb_pready !== 1'b1) @(negedge pclk);
    apb_free_time = $realtime;
    expect_transfer(1'b0, ADDRESS_ID, 32'd0, 1'b0, ID_VALUE);
    apb_write(lag_address(0), 32'h0000_0101);
    pulse_presetn(4);
    while (apb_pready !== 1'b1) @(negedge pclk);
    apb_free_time = $realtime;
    expect_transfer(1'b1, lag_address(2), 32'h0000_00F9, 1'b0, 32'd0);
    expect_transfer(1'b0, lag_address(0), 32'd0, 1'b0, 32'd0);

    // the tables kept their contents: commit bank 1 again
    switches_before = switches_seen;
    write_lag(0, -2, 4);
    commit_configuration();
    wait_clk(60);
    expect_switches(switches_before, 1, "commit after presetn");

    // presetn one cycle after a COMMIT from pass-through
    pulse_presetn(4);
    wait_ready();
    apb_write(ADDRESS_COMMIT, 32'h1);
    pulse_presetn(4);
    wait_ready();
    expect_status(1'b0, 1'b0, 1'b0);
    wait_clk(60);
    drain();
  endtask

  // A read decided just before presetn acts waits through the reset, and its decision is taken
  // again at the release edge, so it returns the reset contents
  task automatic read_across_presetn();
    apb_write(lag_address(0), 32'h0000_0707);
    fork
      begin
        @(negedge pclk);
        presetn = 1'b0;
        wait_pclk(4);
        presetn = 1'b1;
      end
      begin
        @(negedge pclk);
        @(negedge pclk);
        apb_free_time = $realtime;
        expect_transfer(1'b0, lag_address(0), 32'd0, 1'b0, 32'd0);
        if (apb_wait_cycles < 2) report_error("a read set up one cycle after presetn fell did not wait for the reset");
      end
    join
    expect_transfer(1'b0, lag_address(0), 32'd0, 1'b0, 32'd0);
  endtask

  task automatic run_both_resets();
    int switches_before;
    start_bench();
    load_tables(0, 7, TABLE_RANDOM);
    write_lag(0, 2, -4);
    write_lag(1, -6, 8);
    write_lag(LONG_TERM, -1, 0);
    commit_configuration();
    set_traffic(TRAFFIC_RANDOM, 100, 5900, 10);
    wait_clk(60);

    // both together, each at its minimum length
    switches_before = switches_seen;
    @(negedge pclk);
    presetn = 1'b0;
    rst_dpd_n = 1'b0;
    #(6.0 * period_ns);
    rst_dpd_n = 1'b1;
    wait_pclk(4);
    presetn = 1'b1;
    expect_transfer(1'b0, ADDRESS_STATUS, 32'd0, 1'b0, 32'd0);
    expect_transfer(1'b0, lag_address(1), 32'd0, 1'b0, 32'd0);
    wait_clk(60);

    // normal operation
    write_lag(0, -3, 3);
    write_lag(1, 7, -7);
    commit_configuration();
    wait_clk(60);
    expect_switches(switches_before, 2, "both resets, then a commit");

    // both low together and released together
    @(negedge pclk);
    presetn = 1'b0;
    rst_dpd_n = 1'b0;
    wait_pclk(4);
    presetn = 1'b1;
    rst_dpd_n = 1'b1;
    expect_status(1'b0, 1'b0, 1'b0);
    wait_clk(40);
    write_lag(LONG_TERM, 8, 0);
    commit_configuration();
    wait_clk(60);
    drain();
  endtask

  // Random start state of one case: traffic level, lags, bank
  task automatic random_start();
    set_traffic(TRAFFIC_RANDOM, 100, random_int(500, 5900), random_int(0, 10));
    repeat (random_int(1, 2)) write_lag(random_int(0, BRANCHES - 1), random_int(-8, 8), random_int(-8, 8));
    if (random_int(0, 3) == 0) commit_configuration();
  endtask

  // A COMMIT with a reset whose pins fall offset ns after the edge that ends the COMMIT's setup
  // phase, each pin low for its minimum length, then an access in the first cycle after each reset
  // With on_edge the pins change at the first clk_dpd edge after that time, and rise the same
  // length later, also on an edge.
  task automatic commit_with_reset(input reset_kind_t kind, input real offset, input bit on_edge);
    real ahead;
    ahead = on_edge ? 0.5 * period_ns : 0.0;
    fork
      apb_write(ADDRESS_COMMIT, 32'h1);
      begin
        wait (apb_psel === 1'b1 && apb_penable === 1'b0 && apb_pwrite === 1'b1 && apb_paddr === ADDRESS_COMMIT);
        @(posedge pclk);
        #(offset);
        set_reset_pins(kind != RESET_DATAPATH, kind != RESET_APB, 1'b0, on_edge);
        fork
          if (kind != RESET_APB) begin
            #(6.0 * period_ns - ahead);
            set_reset_pins(1'b0, 1'b1, 1'b1, on_edge);
            check_first_pair(edge_before_now() + (on_edge ? 2 : 1));
          end
          if (kind != RESET_DATAPATH) begin
            #(8.0 * PCLK_HALF_NS - ahead);
            set_reset_pins(1'b1, 1'b0, 1'b1, on_edge);
          end
        join
      end
    join

    // rst_dpd_n leaves the handshake alone, presetn clears it
    if (kind == RESET_DATAPATH) begin
      wait_commit_done();
      expect_status(1'b1, 1'b0, model_bank);
    end else begin
      while (apb_pready !== 1'b1) @(negedge pclk);
      apb_free_time = $realtime;
      expect_status(1'b0, 1'b0, 1'b0);
    end
  endtask

  task automatic run_handshake_reset();
    start_bench();
    landings_required = 1'b1;
    set_traffic(TRAFFIC_RANDOM, 100, 5900, 5);

    // both banks loaded, one commit landing at e3 and one at e4
    load_tables(0, 7, TABLE_RANDOM);
    set_landing(1'b0);
    commit_configuration();
    load_tables(0, 7, TABLE_RANDOM);
    write_random_lags();
    set_landing(1'b1);
    commit_configuration();
    wait_clk(30);

    // Each reset alone and both together, for both commit landings, falling in every clk_dpd cycle
    // from the COMMIT's access phase to the pclk edge that clears pending (C + 2), then in steps of
    // half a pclk cycle up to 45 ns after C. The pins change between clk_dpd edges, then on them.
    clears_required = 1'b1;
    for (int late = 0; late < 2; late++) begin
      set_landing(late == 1);
      for (int on_edge = 0; on_edge < 2; on_edge++) begin
        for (int kind = RESET_APB; kind <= RESET_BOTH; kind++) begin
          for (int step = -10; step <= 45; step = step + ((step < 20) ? 1 : 5)) begin
            random_start();
            commit_with_reset(reset_kind_t'(kind), 2.0 * PCLK_HALF_NS + 0.45 + step * period_ns, on_edge == 1);
          end
        end
      end
    end
    drain();
  endtask

  task automatic run_trap();
    start_bench();
    load_tables(0, ENTRIES - 1, TABLE_TRAP);
    write_lag(LONG_TERM, 1, 0);
    commit_configuration();

    // probes well below full scale show the long-term gain
    set_probe(0, 1200, 300);
    set_probe(1, -1100, 250);
    set_traffic(TRAFFIC_PROBE, 100, 0, 0);
    wait_clk(100);

    // jump on lane 1, then decay over about three time constants
    set_probe(1, 32767, -32768);
    wait_clk(4);
    set_probe(1, -1100, 250);
    wait_clk(2500);

    // jump on lane 0 to a middle level
    set_probe(0, -20000, 5000);
    wait_clk(3);
    set_probe(0, 1200, 300);
    wait_clk(600);

    // idle gap with junk, then probes again
    set_traffic(TRAFFIC_RANDOM, 0, 0, 0);
    wait_clk(300);
    set_traffic(TRAFFIC_PROBE, 100, 0, 0);
    wait_clk(200);

    // probes with gaps
    set_probe(1, 30000, 100);
    wait_clk(2);
    set_probe(1, -1100, 250);
    set_traffic(TRAFFIC_PROBE, 60, 0, 0);
    wait_clk(800);
    drain();
  endtask

  task automatic run_saturation();
    start_bench();
    load_tables(0, ENTRIES - 1, TABLE_SATURATION);
    write_lag(0, 0, 0);
    write_lag(1, 1, -1);
    write_lag(LONG_TERM, -1, 0);
    commit_configuration();

    // interpolation at every fraction, mostly unsaturated
    set_traffic(TRAFFIC_RANDOM, 100, 9000, 0);
    wait_clk(800);

    // full scale with extremes
    set_traffic(TRAFFIC_RANDOM, 100, 32767, 30);
    wait_clk(800);

    // both rails on every output
    set_traffic(TRAFFIC_PROBE, 100, 0, 0);
    set_probe(0, 32767, 32767);
    set_probe(1, -32768, -32768);
    wait_clk(20);
    set_probe(0, -32768, -32768);
    set_probe(1, 32767, 32767);
    wait_clk(20);
    set_probe(0, 32767, -32768);
    set_probe(1, -32768, 32767);
    wait_clk(20);
    drain();

    if (rails_seen != 8'hFF) report_error($sformatf("rails seen %b, every output must reach both", rails_seen));
    if (features_seen != 4'hF)
      report_error($sformatf("interpolation coverage %b: negative and positive slopes at large fractions, index 31 by magnitude and by trap state",
                             features_seen));
  endtask

  task automatic run_vectors();
    int descriptor;
    string folder;
    folder = "tests/cases/vectors";
    start_bench();

    // the files must exist
    foreach (vector_apb[index]) vector_apb[index] = {64{1'b1}};
    foreach (vector_stimulus[index]) vector_stimulus[index] = {68{1'b1}};
    foreach (vector_expected[index]) vector_expected[index] = {68{1'b1}};
    descriptor = $fopen({folder, "/apb.hex"}, "r");
    if (descriptor == 0) report_error("cannot read apb.hex");
    else $fclose(descriptor);
    descriptor = $fopen({folder, "/stimulus.hex"}, "r");
    if (descriptor == 0) report_error("cannot read stimulus.hex");
    else $fclose(descriptor);
    descriptor = $fopen({folder, "/expected.hex"}, "r");
    if (descriptor == 0) report_error("cannot read expected.hex");
    else $fclose(descriptor);
    if (error_count > 0) return;
    $readmemh({folder, "/apb.hex"}, vector_apb);
    $readmemh({folder, "/stimulus.hex"}, vector_stimulus);
    $readmemh({folder, "/expected.hex"}, vector_expected);
    while (vector_apb_count < APB_LINES && vector_apb[vector_apb_count][63:44] == 20'd0)
      vector_apb_count = vector_apb_count + 1;
    while (vector_count < VECTOR_LINES && vector_stimulus[vector_count][67:65] == 3'd0)
      vector_count = vector_count + 1;
    for (int line = 0; line < vector_count; line++) begin
      if (vector_expected[line][67:65] != 3'd0) begin
        report_error($sformatf("expected.hex has fewer lines than stimulus.hex (%0d)", vector_count));
        return;
      end
    end
    if (vector_apb_count == 0 || vector_count == 0) begin
      report_error("vector files are empty");
      return;
    end
    $display("vectors: %0d APB writes, %0d pairs", vector_apb_count, vector_count);

    // configuration, then a clean datapath
    for (int line = 0; line < vector_apb_count; line++)
      apb_write(vector_apb[line][43:32], vector_apb[line][31:0]);
    wait_commit_done();
    wait_clk(LATENCY);
    pulse_dpd_reset(6);
    wait_clk(12);

    // stream and compare
    vector_compare = 1'b1;
    traffic_mode = TRAFFIC_VECTORS;
    measure_latency();
    while (vector_position < vector_count) wait_clk(1);
    wait_clk(LATENCY + 4);
    traffic_mode = TRAFFIC_IDLE;
    if (vector_checked != vector_count)
      report_error($sformatf("%0d of %0d vector lines compared", vector_checked, vector_count));
    $display("vectors: %0d lines compared, %0d differ", vector_checked, vector_errors);
    drain();
  endtask

  task automatic run_random();
    int action;
    int branch;
    int entry;
    logic [31:0] data;
    logic [11:0] address;
    start_bench();
    load_tables(0, ENTRIES - 1, TABLE_RANDOM);
    write_random_lags();
    commit_configuration();
    load_tables(0, ENTRIES - 1, TABLE_RANDOM);
    set_traffic(TRAFFIC_RANDOM, 80, 32767, 5);

    while (cycle < cycle_limit - 2000) begin
      action = random_int(0, 99);
      if (action < 15) begin
        set_traffic(TRAFFIC_RANDOM, random_int(30, 100), random_int(500, 32767), random_int(0, 20));
      end else if (action < 35) begin
        branch = random_int(0, BRANCHES - 1);
        if (random_int(0, 9) == 0) write_lag(branch, random_int(-16, 15), random_int(-16, 15));
        else write_lag(branch, random_int(-8, 8), random_int(-8, 8));
      end else if (action < 50) begin
        repeat (random_int(1, 4)) begin
          branch = random_int(0, BRANCHES - 1);
          entry = random_int(0, ENTRIES - 1);
          write_entry(branch, entry, random_int(-2048, 2047), random_int(-2048, 2047),
                      random_int(-128, 127), random_int(-128, 127));
        end
      end else if (action < 65) begin
        apb_write(ADDRESS_COMMIT, random_word());
        if (random_int(0, 2) != 0) wait_commit_done();
      end else if (action < 80) begin
        address = (random_int(0, 1) == 1) ? 12'(random_word()) : 12'(random_int(0, 31));
        apb_read(address, data);
      end else if (action < 84) begin
        pulse_dpd_reset(random_int(6, 12));
      end else if (action < 86) begin
        wait_commit_done();
        pulse_presetn(random_int(4, 6));
        wait_ready();
      end else begin
        wait_clk(random_int(1, 60));
      end
    end
    drain();
  endtask

  // Main

  initial begin : main
    for (int lane = 0; lane < 2; lane++) begin
      probe_i[lane] = 16'd0;
      probe_q[lane] = 16'd0;
    end
    candidates.delete();
    push_candidate(passthrough(), -SWITCH_LATEST, 1'b0);
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) $display("seed %0d", seed);
    test_random = xorshift(32'h9E37_79B9 ^ 32'(seed));
    traffic_random = xorshift(32'h7F4A_7C15 ^ 32'(seed * 3 + 1));
    $display("run %s", test_name);

    case (test_name)
      "workload": run_workload();
      "lags": run_lags();
      "commit": run_commit();
      "apb": run_apb();
      "dpd_reset": run_dpd_reset();
      "apb_reset": begin
        run_apb_reset();
        read_across_presetn();
      end
      "both_resets": run_both_resets();
      "handshake_reset": run_handshake_reset();
      "trap": run_trap();
      "saturation": run_saturation();
      "vectors": run_vectors();
      "random": begin
        cycle_limit = 40000;
        run_random();
      end
      default: report_error($sformatf("unknown run %s", test_name));
    endcase

    if (landings_required) begin
      $display("FIGURE commit_early_landings %0d", early_landings);
      $display("FIGURE commit_late_landings %0d", late_landings);
      if (early_landings == 0 || late_landings == 0)
        report_error("the commits did not land at both e3 and e4");
    end
    if (clears_required) begin
      $display("FIGURE presetn_early_clears %0d", preset_early_clears);
      $display("FIGURE presetn_late_clears %0d", preset_late_clears);
      $display("FIGURE presetn_pclk_early_clears %0d", preset_pclk_early_clears);
      $display("FIGURE presetn_pclk_late_clears %0d", preset_pclk_late_clears);
      $display("FIGURE rst_dpd_n_early_clears %0d", dpd_early_clears);
      $display("FIGURE rst_dpd_n_late_clears %0d", dpd_late_clears);
      if (preset_early_clears == 0 || preset_late_clears == 0)
        report_error("presetn did not clear the clk_dpd copy at both e3 and e4");
      if (preset_pclk_early_clears == 0 || preset_pclk_late_clears == 0)
        report_error("presetn was not first sampled by both the first and the second pclk edge");
      if (dpd_early_clears == 0 || dpd_late_clears == 0)
        report_error("rst_dpd_n was not first sampled by both the first and the second clk_dpd edge");
    end

    check_clock_period();
    bench_done = 1'b1;
    $display("%0d clk_dpd cycles, %0d commits, %0d switches seen, %0d errors",
             cycle, commits_made, switches_seen, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
