// Release 1.2.1 and release 1.4 in lockstep on one seeded random stimulus

module gated_lockstep_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BRANCHES = 4;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] COMMIT_ADDRESS = 12'h008;
  localparam logic [11:0] TRAP_ADDRESS = 12'h00C;

  typedef enum int {
    STYLE_CONSTANT,
    STYLE_SLOW,
    STYLE_FULL_SCALE,
    STYLE_NOISY,
    STYLE_EXTREME
  } style_t;

  // Pins
  logic        clk_dpd = 1'b0;
  logic        pclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_dpd_n = 1'b0;
  logic        presetn = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0000;
  logic        cfr_valid = 1'b0;
  logic [15:0] cfr_i0 = 16'h0000;
  logic [15:0] cfr_q0 = 16'h0000;
  logic [15:0] cfr_i1 = 16'h0000;
  logic [15:0] cfr_q1 = 16'h0000;
  logic [11:0] apb_paddr = 12'h000;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = 32'h0000_0000;

  logic        reference_dac_valid;
  logic [15:0] reference_dac_i0;
  logic [15:0] reference_dac_q0;
  logic [15:0] reference_dac_i1;
  logic [15:0] reference_dac_q1;
  logic [31:0] reference_apb_prdata;
  logic        reference_apb_pready;
  logic        reference_apb_pslverr;
  logic [15:0] reference_scan_out;

  logic        gated_dac_valid;
  logic [15:0] gated_dac_i0;
  logic [15:0] gated_dac_q0;
  logic [15:0] gated_dac_i1;
  logic [15:0] gated_dac_q1;
  logic [31:0] gated_apb_prdata;
  logic        gated_apb_pready;
  logic        gated_apb_pslverr;
  logic [15:0] gated_scan_out;

  // Release 1.2.1
  raffia_dpd #(
    .BRANCHES (BRANCHES)
  ) u_reference (
    .clk_dpd     (clk_dpd),
    .pclk        (pclk),
    .scan_clk    (scan_clk),
    .rst_dpd_n   (rst_dpd_n),
    .presetn     (presetn),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (reference_scan_out),
    .cfr_valid   (cfr_valid),
    .cfr_i0      (cfr_i0),
    .cfr_q0      (cfr_q0),
    .cfr_i1      (cfr_i1),
    .cfr_q1      (cfr_q1),
    .dac_valid   (reference_dac_valid),
    .dac_i0      (reference_dac_i0),
    .dac_q0      (reference_dac_q0),
    .dac_i1      (reference_dac_i1),
    .dac_q1      (reference_dac_q1),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (reference_apb_prdata),
    .apb_pready  (reference_apb_pready),
    .apb_pslverr (reference_apb_pslverr)
  );

  // Release 1.4, compiled from a renamed copy
  raffia_dpd_gated #(
    .BRANCHES (BRANCHES)
  ) u_gated (
    .clk_dpd     (clk_dpd),
    .pclk        (pclk),
    .scan_clk    (scan_clk),
    .rst_dpd_n   (rst_dpd_n),
    .presetn     (presetn),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (gated_scan_out),
    .cfr_valid   (cfr_valid),
    .cfr_i0      (cfr_i0),
    .cfr_q0      (cfr_q0),
    .cfr_i1      (cfr_i1),
    .cfr_q1      (cfr_q1),
    .dac_valid   (gated_dac_valid),
    .dac_i0      (gated_dac_i0),
    .dac_q0      (gated_dac_q0),
    .dac_i1      (gated_dac_i1),
    .dac_q1      (gated_dac_q1),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (gated_apb_prdata),
    .apb_pready  (gated_apb_pready),
    .apb_pslverr (gated_apb_pslverr)
  );

  // Random streams
  // Each process draws from its own generator, so that a seed gives the same run in any process order.
  int seed = 1;
  longint cycle_budget = 40000;
  int long_gap = 1000;
  logic [63:0] clock_state;
  logic [63:0] traffic_state;
  logic [63:0] scenario_state;

  function automatic logic [63:0] start_stream(input int stream);
    logic [63:0] state;
    state = (64'(seed) + 64'd1) * 64'h9E37_79B9_7F4A_7C15 ^ (64'(stream) * 64'hBF58_476D_1CE4_E5B9);
    if (state == 64'd0) state = 64'd1;
    return state;
  endfunction

  function automatic logic [31:0] draw(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32];
  endfunction

  function automatic int below(inout logic [63:0] state, input int limit);
    return int'(draw(state) % 32'(limit));
  endfunction

  function automatic int between(inout logic [63:0] state, input int low, input int high);
    return low + below(state, high - low + 1);
  endfunction

  // Clocks
  // pclk edges are drawn at random 100 to 200 ps after a multiple of 0.5 ns and reset pins change at
  // 300 ps, never on a clk_dpd edge. A change on an edge would leave it to the simulator which
  // release's synchronizer sees it first.
  longint pclk_next_ps = 0;

  initial begin : clock_dpd
    forever begin
      #0.5 clk_dpd = 1'b1;
      #0.5 clk_dpd = 1'b0;
    end
  end

  initial begin : clock_apb
    longint edge_ps;
    longint target_ps;
    void'($value$plusargs("seed=%d", seed));
    clock_state = start_stream(1);
    pclk_next_ps = 5100;
    forever begin
      edge_ps = pclk_next_ps;
      #(real'(edge_ps - longint'($realtime * 1000.0)) / 1000.0);
      target_ps = edge_ps + 5000 + longint'(between(clock_state, -400, 400));
      pclk_next_ps = target_ps - target_ps % 500 + 100 + longint'(below(clock_state, 101));
      pclk = ~pclk;
    end
  end

  // Output comparison
  longint dpd_cycles = 0;
  longint pclk_cycles = 0;
  longint reads_compared = 0;
  bit known_expected = 1'b0;
  bit run_over = 1'b0;

  function automatic void compare_port(input string clock_name, input string port,
                                       input logic [31:0] reference, input logic [31:0] gated);
    if (run_over) return;
    if (reference !== gated) begin
      $display("gated_lockstep: MISMATCH at %0.3f ns (%s edge, seed %0d): %s release 1.2.1 0x%0h, release 1.4 0x%0h",
               $realtime, clock_name, seed, port, reference, gated);
      finish_run(1'b0);
    end else if (known_expected && $isunknown(reference)) begin
      $display("gated_lockstep: UNKNOWN at %0.3f ns (%s edge, seed %0d): %s is 0x%0h in both releases",
               $realtime, clock_name, seed, port, reference);
      finish_run(1'b0);
    end
  endfunction

  logic [114:0] reference_outputs;
  logic [114:0] gated_outputs;

  assign reference_outputs = {reference_dac_valid, reference_dac_i0, reference_dac_q0, reference_dac_i1,
                              reference_dac_q1, reference_apb_prdata, reference_apb_pready,
                              reference_apb_pslverr, reference_scan_out};
  assign gated_outputs = {gated_dac_valid, gated_dac_i0, gated_dac_q0, gated_dac_i1, gated_dac_q1,
                          gated_apb_prdata, gated_apb_pready, gated_apb_pslverr, gated_scan_out};

  // Port by port only when the whole set differs or holds an unknown bit
  function automatic void compare_outputs(input string clock_name);
    if (reference_outputs === gated_outputs && !(known_expected && $isunknown(reference_outputs))) return;
    compare_port(clock_name, "dac_valid", 32'(reference_dac_valid), 32'(gated_dac_valid));
    compare_port(clock_name, "dac_i0", 32'(reference_dac_i0), 32'(gated_dac_i0));
    compare_port(clock_name, "dac_q0", 32'(reference_dac_q0), 32'(gated_dac_q0));
    compare_port(clock_name, "dac_i1", 32'(reference_dac_i1), 32'(gated_dac_i1));
    compare_port(clock_name, "dac_q1", 32'(reference_dac_q1), 32'(gated_dac_q1));
    compare_port(clock_name, "apb_prdata", reference_apb_prdata, gated_apb_prdata);
    compare_port(clock_name, "apb_pready", 32'(reference_apb_pready), 32'(gated_apb_pready));
    compare_port(clock_name, "apb_pslverr", 32'(reference_apb_pslverr), 32'(gated_apb_pslverr));
    compare_port(clock_name, "scan_out", 32'(reference_scan_out), 32'(gated_scan_out));
  endfunction

  // Outputs as they stand just before each rising edge
  always @(posedge clk_dpd) begin
    dpd_cycles = dpd_cycles + 1;
    compare_outputs("clk_dpd");
  end

  always @(posedge pclk) begin
    pclk_cycles = pclk_cycles + 1;
    compare_outputs("pclk");
  end

  // Macro clock edges
  int reference_rclk [BRANCHES][2];
  int gated_rclk [BRANCHES][2];
  int reference_wclk [BRANCHES][2];
  int gated_wclk [BRANCHES][2];
  int rewritten_reads [BRANCHES][2];

  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_branch
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic [5:0] last_address;
      bit         have_read = 1'b0;
      bit         gap_since = 1'b0;
      bit         rewritten = 1'b0;

      initial begin
        reference_rclk[branch][lane] = 0;
        gated_rclk[branch][lane] = 0;
        reference_wclk[branch][lane] = 0;
        gated_wclk[branch][lane] = 0;
        rewritten_reads[branch][lane] = 0;
      end

      always @(posedge u_gated.u_datapath.g_branch[branch].g_lane[lane].u_table.u_macro.rclk)
        gated_rclk[branch][lane] = gated_rclk[branch][lane] + 1;

      always @(posedge u_gated.u_datapath.g_branch[branch].g_lane[lane].u_table.u_macro.wclk)
        gated_wclk[branch][lane] = gated_wclk[branch][lane] + 1;

      always @(posedge u_reference.u_datapath.g_branch[branch].g_lane[lane].u_table.u_macro.wclk) begin
        reference_wclk[branch][lane] = reference_wclk[branch][lane] + 1;
        if (u_reference.u_datapath.g_branch[branch].g_lane[lane].u_table.u_macro.wen_in && have_read &&
            u_reference.u_datapath.g_branch[branch].g_lane[lane].u_table.u_macro.waddr_in == last_address)
          rewritten = 1'b1;
      end

      // Reads that follow an edge without a read, at the address of the last read before it, after
      // that word was written. These are the reads that a gate comparing across a gap would skip.
      always @(posedge u_reference.u_datapath.g_branch[branch].g_lane[lane].u_table.u_macro.rclk) begin
        reference_rclk[branch][lane] = reference_rclk[branch][lane] + 1;
        if (!u_reference.u_datapath.rst_n) begin
          have_read = 1'b0;
        end else if (u_reference.u_datapath.g_branch[branch].g_lane[lane].u_table.u_macro.ren_in) begin
          if (have_read && gap_since && rewritten &&
              u_reference.u_datapath.g_branch[branch].g_lane[lane].u_table.u_macro.raddr_in == last_address)
            rewritten_reads[branch][lane] = rewritten_reads[branch][lane] + 1;
          have_read = 1'b1;
          gap_since = 1'b0;
          rewritten = 1'b0;
          last_address = u_reference.u_datapath.g_branch[branch].g_lane[lane].u_table.u_macro.raddr_in;
        end else begin
          gap_since = have_read;
        end
      end
    end
  end

  // Table writes that complete at the first or second pclk edge that sees presetn low
  int preset_writes = 0;
  bit preset_low_before = 1'b0;

  always @(posedge pclk) begin
    if (apb_psel && apb_penable && apb_pwrite && reference_apb_pready && !reference_apb_pslverr &&
        apb_paddr >= 12'h400 && apb_paddr < 12'h400 + 12'(BRANCHES * 256) && (!presetn || preset_low_before))
      preset_writes = preset_writes + 1;
    preset_low_before = !presetn;
  end

  // Input traffic
  bit          traffic_on = 1'b0;
  bit          traffic_gaps = 1'b0;
  bit          style_held = 1'b0;
  style_t      style = STYLE_CONSTANT;
  logic [15:0] constant_pair [4];
  int          slow_level = 0;
  int          slow_step = 1;
  int          direction = 0;
  int          noisy_level = 0;
  int          noisy_spread = 0;
  int          burst_left = 0;
  int          gap_left = 0;
  longint      valid_pairs = 0;

  // Directions (cosine, sine) in units of 1/1024
  int direction_i [6] = '{1024, 0, 627, 724, -1024, 316};
  int direction_q [6] = '{0, 1024, 810, 724, 0, -974};

  function automatic logic [15:0] on_axis(input int value, input int angle);
    return 16'((value * direction_i[angle]) / 1024);
  endfunction

  function automatic logic [15:0] off_axis(input int value, input int angle);
    return 16'((value * direction_q[angle]) / 1024);
  endfunction

  // A magnitude inside table entry index, on one of the four axes
  function automatic void constant_sample(input int lane, input int index, input int offset, input int axis);
    int value;
    value = index * 1024 + offset;
    constant_pair[2 * lane] = (axis == 0) ? 16'(value) : (axis == 2) ? 16'(-value) : 16'h0000;
    constant_pair[2 * lane + 1] = (axis == 1) ? 16'(value) : (axis == 3) ? 16'(-value) : 16'h0000;
  endfunction

  function automatic void new_style();
    style = style_t'(below(traffic_state, 5));
    case (style)
      STYLE_CONSTANT: begin
        constant_sample(0, below(traffic_state, 32), between(traffic_state, 64, 960), below(traffic_state, 4));
        if (below(traffic_state, 2) == 0) begin
          constant_pair[2] = constant_pair[0];
          constant_pair[3] = constant_pair[1];
        end else begin
          constant_sample(1, below(traffic_state, 32), between(traffic_state, 64, 960), below(traffic_state, 4));
        end
      end
      STYLE_SLOW: begin
        slow_level = below(traffic_state, 32000);
        slow_step = between(traffic_state, 1, 40);
        direction = below(traffic_state, 6);
      end
      STYLE_NOISY: begin
        noisy_level = below(traffic_state, 32000);
        noisy_spread = between(traffic_state, 1, 400);
      end
      default: ;
    endcase
  endfunction

  function automatic int burst_length();
    int kind;
    kind = below(traffic_state, 10);
    if (kind < 3) return between(traffic_state, 1, 50);
    if (kind < 8) return between(traffic_state, 51, 800);
    return between(traffic_state, 801, 4000);
  endfunction

  function automatic int gap_length();
    int kind;
    kind = below(traffic_state, 20);
    if (kind < 7) return 1;
    if (kind < 12) return between(traffic_state, 2, 8);
    if (kind < 16) return between(traffic_state, 9, 64);
    if (kind < 19) return between(traffic_state, 65, 600);
    return between(traffic_state, 601, long_gap);
  endfunction

  function automatic logic [15:0] extreme_value();
    case (below(traffic_state, 6))
      0: return 16'h7FFF;
      1: return 16'h8000;
      2: return 16'h8001;
      3: return 16'h7FFE;
      4: return 16'hFFFF;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic void next_pair();
    int value;
    case (style)
      STYLE_CONSTANT: begin
        cfr_i0 = constant_pair[0];
        cfr_q0 = constant_pair[1];
        cfr_i1 = constant_pair[2];
        cfr_q1 = constant_pair[3];
      end
      STYLE_SLOW: begin
        cfr_i0 = on_axis(slow_level, direction);
        cfr_q0 = off_axis(slow_level, direction);
        value = slow_level + slow_step / 2;
        cfr_i1 = on_axis(value, direction);
        cfr_q1 = off_axis(value, direction);
        slow_level = slow_level + slow_step;
        if (slow_level > 32000 || slow_level < 0) begin
          slow_step = -slow_step;
          slow_level = slow_level + 2 * slow_step;
        end
      end
      STYLE_FULL_SCALE: begin
        {cfr_i0, cfr_q0} = draw(traffic_state);
        {cfr_i1, cfr_q1} = draw(traffic_state);
      end
      STYLE_NOISY: begin
        cfr_i0 = 16'(noisy_level + between(traffic_state, -noisy_spread, noisy_spread));
        cfr_q0 = 16'(between(traffic_state, -noisy_spread, noisy_spread));
        cfr_i1 = 16'(noisy_level + between(traffic_state, -noisy_spread, noisy_spread));
        cfr_q1 = 16'(between(traffic_state, -noisy_spread, noisy_spread));
      end
      default: begin
        cfr_i0 = extreme_value();
        cfr_q0 = extreme_value();
        cfr_i1 = extreme_value();
        cfr_q1 = extreme_value();
      end
    endcase
  endfunction

  always @(negedge clk_dpd) begin : traffic
    logic valid;
    valid = 1'b0;
    if (traffic_on) begin
      if (!traffic_gaps) begin
        valid = 1'b1;
      end else if (gap_left > 0) begin
        gap_left = gap_left - 1;
      end else begin
        if (burst_left == 0) begin
          burst_left = burst_length();
          if (!style_held) new_style();
        end
        valid = 1'b1;
        burst_left = burst_left - 1;
        if (burst_left == 0) gap_left = gap_length();
      end
    end
    cfr_valid = valid;
    if (valid) begin
      next_pair();
      valid_pairs = valid_pairs + 1;
    end else begin
      // an invalid pair's data must be ignored
      {cfr_i0, cfr_q0} = draw(traffic_state);
      {cfr_i1, cfr_q1} = draw(traffic_state);
    end
  end

  function automatic void hold_constant(input int index);
    constant_sample(0, index, 512, 0);
    constant_sample(1, index, 512, 0);
    style = STYLE_CONSTANT;
    style_held = 1'b1;
    traffic_gaps = 1'b0;
    traffic_on = 1'b1;
  endfunction

  function automatic void release_traffic();
    style_held = 1'b0;
    traffic_gaps = 1'b1;
    burst_left = 0;
    gap_left = 0;
  endfunction

  // Reset pins
  // A pulse of the minimum length (6 clk_dpd or 4 pclk cycles) is seen low at one edge fewer when
  // the synchronizer's first flop misses the fall, so both counts are driven.
  int dpd_resets = 0;
  int preset_pulses = 0;
  bit dpd_reset_busy = 1'b0;
  bit preset_busy = 1'b0;

  task automatic to_pin_slot();
    longint now_ps;
    now_ps = longint'($realtime * 1000.0);
    #(real'((800 - now_ps % 500) % 500) / 1000.0);
  endtask

  task automatic pulse_dpd_reset(input int edges);
    dpd_reset_busy = 1'b1;
    to_pin_slot();
    rst_dpd_n = 1'b0;
    #(real'(edges));
    rst_dpd_n = 1'b1;
    dpd_resets = dpd_resets + 1;
    dpd_reset_busy = 1'b0;
  endtask

  // presetn falls at fall_ps, or at once when that has passed, and stays low across edges pclk edges
  task automatic pulse_preset(input longint fall_ps, input int edges);
    longint now_ps;
    preset_busy = 1'b1;
    now_ps = longint'($realtime * 1000.0);
    if (fall_ps > now_ps) #(real'(fall_ps - now_ps) / 1000.0);
    to_pin_slot();
    presetn = 1'b0;
    repeat (edges) @(posedge pclk);
    to_pin_slot();
    presetn = 1'b1;
    preset_pulses = preset_pulses + 1;
    preset_busy = 1'b0;
  endtask

  // A pin slot before the next pclk rising edge, at random
  function automatic longint slot_before_pclk_rise();
    longint now_ps;
    longint first_ps;
    int slots;
    now_ps = longint'($realtime * 1000.0);
    first_ps = now_ps + (800 - now_ps % 500) % 500;
    slots = int'((pclk_next_ps - 100 - first_ps) / 500) + 1;
    if (slots < 1) slots = 1;
    return first_ps + 500 * longint'(below(scenario_state, slots));
  endfunction

  // APB master
  // A call at the falling edge on which the last transfer ended runs back to back.
  real apb_free_ns = -1.0;

  task automatic apb_setup(input logic write, input logic [11:0] address, input logic [31:0] data);
    if ($realtime != apb_free_ns) @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : draw(scenario_state);
  endtask

  // From the first falling edge of the access phase to the falling edge after the transfer ends
  task automatic apb_finish_access(output logic [31:0] read_data, output logic error);
    int waits;
    waits = 0;
    while (reference_apb_pready !== 1'b1 && waits < 40) begin
      @(negedge pclk);
      waits = waits + 1;
    end
    if (reference_apb_pready !== 1'b1) begin
      $display("gated_lockstep: ERROR at %0.3f ns: the transfer at 0x%h never completes", $realtime, apb_paddr);
      finish_run(1'b0);
    end
    read_data = reference_apb_prdata;
    error = reference_apb_pslverr;
    if (!apb_pwrite) begin
      if (reference_apb_prdata !== gated_apb_prdata || reference_apb_pslverr !== gated_apb_pslverr) begin
        $display("gated_lockstep: MISMATCH at %0.3f ns (read of 0x%h, seed %0d): release 1.2.1 0x%h error %b, release 1.4 0x%h error %b",
                 $realtime, apb_paddr, seed, reference_apb_prdata, reference_apb_pslverr, gated_apb_prdata,
                 gated_apb_pslverr);
        finish_run(1'b0);
      end
      reads_compared = reads_compared + 1;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = draw(scenario_state) % 2 == 0;
    apb_paddr = 12'(draw(scenario_state));
    apb_pwdata = draw(scenario_state);
    apb_free_ns = $realtime;
  endtask

  task automatic apb_access(output logic [31:0] read_data, output logic error);
    @(negedge pclk);
    apb_penable = 1'b1;
    apb_finish_access(read_data, error);
  endtask

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    apb_setup(write, address, data);
    apb_access(read_data, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    apb_transfer(1'b1, address, data, read_data, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'h0000_0000, data, error);
  endtask

  // Register contents
  function automatic logic [11:0] gain_address(input int branch, input int entry);
    return 12'(32'h400 + 32'h100 * branch + 8 * entry);
  endfunction

  function automatic logic [11:0] lag_address(input int branch);
    return 12'(32'h010 + 4 * branch);
  endfunction

  // Gains are mostly within +-0.6, so that the branch sum saturates only now and then
  function automatic logic [31:0] gain_word();
    logic [11:0] gain_i;
    logic [11:0] gain_q;
    if (below(scenario_state, 4) == 0) begin
      gain_i = 12'(draw(scenario_state));
      gain_q = 12'(draw(scenario_state));
    end else begin
      gain_i = 12'(between(scenario_state, -600, 600));
      gain_q = 12'(between(scenario_state, -600, 600));
    end
    return {8'(draw(scenario_state)), gain_q, gain_i};
  endfunction

  // Unlisted bits carry junk, and one word in ten has a sample lag out of range
  function automatic logic [31:0] lag_word();
    logic [31:0] word;
    word = draw(scenario_state) & 32'hFFFF_E0E0;
    word[4:0] = 5'(between(scenario_state, -8, 8));
    word[12:8] = 5'(between(scenario_state, -8, 8));
    if (below(scenario_state, 10) == 0) word[4:0] = 5'(between(scenario_state, 9, 23));
    return word;
  endfunction

  // One word in eight has a shift out of range
  function automatic logic [31:0] trap_word();
    int shift;
    shift = between(scenario_state, 6, 13);
    if (below(scenario_state, 8) == 0) shift = below(scenario_state, 2) == 0 ? below(scenario_state, 6) : between(scenario_state, 14, 15);
    return (draw(scenario_state) & 32'hFFFF_FFF0) | 32'(shift);
  endfunction

  task automatic write_entry(input int branch, input int entry);
    apb_write(gain_address(branch, entry), gain_word());
    apb_write(gain_address(branch, entry) + 12'h004, draw(scenario_state));
  endtask

  task automatic commit_and_wait();
    logic [31:0] status;
    int polls;
    apb_write(COMMIT_ADDRESS, 32'h0000_0001 | (draw(scenario_state) & 32'hFFFF_FFFE));
    polls = 0;
    do begin
      apb_read(STATUS_ADDRESS, status);
      polls = polls + 1;
    end while (status[1] && polls < 20);
  endtask

  task automatic wait_no_pending();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(STATUS_ADDRESS, status);
      polls = polls + 1;
    end while (status[1] && polls < 20);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk_dpd);
  endtask

  // One random transfer of any kind, mapped or not
  task automatic random_transfer();
    logic [31:0] data;
    logic [11:0] address;
    logic error;
    int kind;
    kind = below(scenario_state, 100);
    if (kind < 30) begin
      apb_write(gain_address(below(scenario_state, BRANCHES), below(scenario_state, 32)) +
                (below(scenario_state, 2) == 0 ? 12'h000 : 12'h004), gain_word());
    end else if (kind < 42) begin
      apb_write(lag_address(below(scenario_state, BRANCHES)), lag_word());
    end else if (kind < 48) begin
      apb_write(TRAP_ADDRESS, trap_word());
    end else if (kind < 58) begin
      apb_read(STATUS_ADDRESS, data);
    end else if (kind < 66) begin
      apb_read(lag_address(below(scenario_state, BRANCHES)), data);
    end else if (kind < 72) begin
      apb_read(TRAP_ADDRESS, data);
    end else if (kind < 76) begin
      apb_read(below(scenario_state, 2) == 0 ? ID_ADDRESS : COMMIT_ADDRESS, data);
    end else if (kind < 80) begin
      apb_read(gain_address(below(scenario_state, BRANCHES), below(scenario_state, 32)) + 12'(below(scenario_state, 8)), data);
    end else if (kind < 85) begin
      // unmapped, a read or a write
      address = below(scenario_state, 2) == 0 ? 12'(between(scenario_state, 'h020, 'h3FF)) :
                12'(between(scenario_state, 'h800, 'hFFF));
      apb_transfer(below(scenario_state, 2) == 0, address, draw(scenario_state), data, error);
    end else if (kind < 89) begin
      apb_write(COMMIT_ADDRESS, draw(scenario_state) & 32'hFFFF_FFFE);
    end else if (kind < 92) begin
      apb_write(below(scenario_state, 2) == 0 ? ID_ADDRESS : STATUS_ADDRESS, draw(scenario_state));
    end else if (kind < 95) begin
      apb_write(COMMIT_ADDRESS, 32'h0000_0001);
    end else begin
      repeat (between(scenario_state, 1, 6)) @(negedge pclk);
    end
  endtask

  task automatic random_transfers(input int count);
    repeat (count) random_transfer();
  endtask

  // Scenarios

  // Constant traffic at one index, then a gap with a COMMIT, a write to the word last read and a
  // second COMMIT. The bank bit is back where it was, so the first read after the gap has the last
  // read's address and a changed word. Entry 0 is written too, for lags that reach into the gap.
  int gap_commits = 0;

  task automatic gap_with_two_commits();
    int index;
    index = between(scenario_state, 1, 12);
    hold_constant(index);
    wait_no_pending();
    wait_clk(between(scenario_state, 40, 300));
    traffic_on = 1'b0;
    wait_clk(between(scenario_state, 12, 60));
    commit_and_wait();
    for (int branch = 0; branch < BRANCHES; branch++) begin
      write_entry(branch, index);
      write_entry(branch, 0);
    end
    commit_and_wait();
    if (below(scenario_state, 2) == 0) wait_clk(between(scenario_state, 1, 200));
    traffic_on = 1'b1;
    wait_clk(between(scenario_state, 100, 400));
    gap_commits = gap_commits + 1;
    release_traffic();
  endtask

  // A table write to the word in use that completes at the first or the second pclk edge that sees
  // presetn low. With bank 1 active it lands in bank 0 after the datapath has cleared to bank 0.
  task automatic write_during_preset();
    logic [31:0] status;
    logic [31:0] read_data;
    logic error;
    int index;
    int branch;
    int in_access;
    longint fall_ps;
    index = between(scenario_state, 1, 20);
    branch = below(scenario_state, BRANCHES);
    in_access = below(scenario_state, 2);
    hold_constant(index);
    wait_no_pending();
    apb_read(STATUS_ADDRESS, status);
    if (!status[0]) commit_and_wait();
    wait_clk(between(scenario_state, 20, 100));
    wait (!preset_busy);
    apb_setup(1'b1, gain_address(branch, index), gain_word());
    if (!in_access) begin
      fall_ps = slot_before_pclk_rise();
      fork
        pulse_preset(fall_ps, between(scenario_state, 3, 4));
      join_none
    end
    @(negedge pclk);
    apb_penable = 1'b1;
    if (in_access) begin
      fall_ps = slot_before_pclk_rise();
      fork
        pulse_preset(fall_ps, between(scenario_state, 3, 4));
      join_none
    end
    apb_finish_access(read_data, error);
    random_transfers(between(scenario_state, 1, 4));
    wait_clk(between(scenario_state, 50, 300));
    commit_and_wait();
    wait_clk(between(scenario_state, 50, 300));
    commit_and_wait();
    wait_clk(between(scenario_state, 50, 300));
    release_traffic();
  endtask

  // Traffic without gaps, or as it runs
  task automatic traffic_for_reset(input bit continuous);
    traffic_on = 1'b1;
    if (continuous) begin
      traffic_gaps = 1'b0;
      if (!style_held) new_style();
    end
  endtask

  // presetn alone in traffic, at random or a few pclk cycles after a COMMIT, with transfers waiting
  task automatic preset_in_traffic(input bit continuous);
    traffic_for_reset(continuous);
    wait (!preset_busy);
    if (below(scenario_state, 2) == 0) begin
      apb_write(COMMIT_ADDRESS, 32'h0000_0001);
      repeat (below(scenario_state, 6)) @(negedge pclk);
    end
    fork
      pulse_preset(0, between(scenario_state, 3, 4));
    join_none
    random_transfers(between(scenario_state, 4, 12));
    wait (!preset_busy);
    random_transfers(between(scenario_state, 1, 4));
    release_traffic();
  endtask

  // rst_dpd_n alone in traffic, with transfers and a COMMIT going on
  task automatic dpd_reset_in_traffic(input bit continuous);
    traffic_for_reset(continuous);
    wait (!dpd_reset_busy);
    wait_clk(between(scenario_state, 0, 40));
    fork
      pulse_dpd_reset(between(scenario_state, 5, 6));
    join_none
    if (below(scenario_state, 2) == 0) apb_write(COMMIT_ADDRESS, 32'h0000_0001);
    random_transfers(between(scenario_state, 0, 3));
    wait (!dpd_reset_busy);
    wait_clk(between(scenario_state, 20, 200));
    release_traffic();
  endtask

  task automatic both_resets();
    wait (!dpd_reset_busy && !preset_busy);
    fork
      pulse_preset(0, between(scenario_state, 3, 4));
      begin
        wait_clk(below(scenario_state, 30));
        pulse_dpd_reset(between(scenario_state, 5, 6));
      end
    join_none
    random_transfers(between(scenario_state, 2, 8));
    wait (!dpd_reset_busy && !preset_busy);
    random_transfers(between(scenario_state, 1, 4));
  endtask

  task automatic change_traffic();
    int kind;
    kind = below(scenario_state, 10);
    traffic_on = kind != 0;
    traffic_gaps = kind > 3;
    style_held = 1'b0;
    burst_left = 0;
    gap_left = 0;
    if (kind <= 3) begin
      // continuous traffic in one style
      traffic_state = traffic_state ^ 64'(draw(scenario_state));
      new_style();
    end
  endtask

  // Every entry of one branch, in traffic
  task automatic rewrite_branch();
    int branch;
    branch = below(scenario_state, BRANCHES);
    for (int entry = 0; entry < 32; entry++) write_entry(branch, entry);
  endtask

  // Start and end of a run

  task automatic power_up();
    // both resets low with both clocks running, presetn released first
    #60.3;
    presetn = 1'b1;
    #8.0;
    rst_dpd_n = 1'b1;
    wait (reference_apb_pready === 1'b1);
    // both banks loaded in full, so that no word is ever unknown
    for (int bank = 0; bank < 2; bank++) begin
      for (int branch = 0; branch < BRANCHES; branch++) begin
        for (int entry = 0; entry < 32; entry++) write_entry(branch, entry);
      end
      if (bank == 0) commit_and_wait();
    end
    known_expected = 1'b1;
  endtask

  int shortfalls = 0;

  function automatic void shortfall(input string message);
    $display("gated_lockstep: STIMULUS %s (seed %0d)", message, seed);
    shortfalls = shortfalls + 1;
  endfunction

  function automatic void finish_run(input bit compared_equal);
    longint reference_total;
    longint gated_total;
    int rewritten_total;
    if (run_over) return;
    run_over = 1'b1;
    reference_total = 0;
    gated_total = 0;
    rewritten_total = 0;
    for (int branch = 0; branch < BRANCHES; branch++) begin
      for (int lane = 0; lane < 2; lane++) begin
        $display("gated_lockstep: macro %0d.%0d rclk %0d of %0d edges, wclk %0d of %0d edges, %0d reads after a gap at a rewritten word",
                 branch, lane, gated_rclk[branch][lane], reference_rclk[branch][lane], gated_wclk[branch][lane],
                 reference_wclk[branch][lane], rewritten_reads[branch][lane]);
        reference_total = reference_total + reference_rclk[branch][lane];
        gated_total = gated_total + gated_rclk[branch][lane];
        rewritten_total = rewritten_total + rewritten_reads[branch][lane];
        if (compared_equal && gated_rclk[branch][lane] >= reference_rclk[branch][lane])
          shortfall($sformatf("macro %0d.%0d never had an rclk edge stopped", branch, lane));
      end
    end
    $display("gated_lockstep: seed %0d compared %0d clk_dpd cycles, %0d pclk cycles, %0d APB reads, %0d valid pairs",
             seed, dpd_cycles, pclk_cycles, reads_compared, valid_pairs);
    $display("gated_lockstep: seed %0d rclk %0d of %0d edges, %0d reads after a gap at a rewritten word, %0d table writes completed in presetn, %0d two-commit gaps, %0d rst_dpd_n and %0d presetn pulses",
             seed, gated_total, reference_total, rewritten_total, preset_writes, gap_commits, dpd_resets,
             preset_pulses);
    if (compared_equal) begin
      if (rewritten_total == 0) shortfall("reached no read after a gap at a rewritten word");
      if (preset_writes == 0) shortfall("completed no table write in presetn");
      if (dpd_resets == 0 || preset_pulses == 0) shortfall("missed a reset alone");
    end
    if (compared_equal && shortfalls == 0) $display("GATED LOCKSTEP PASS");
    else $display("GATED LOCKSTEP FAIL");
    $finish;
  endfunction

  // Scenario
  initial begin : scenario
    int action;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycle_budget));
    void'($value$plusargs("long_gap=%d", long_gap));
    traffic_state = start_stream(2);
    scenario_state = start_stream(3);
    scan_in = 16'(draw(scenario_state));
    $display("gated_lockstep: seed %0d, %0d clk_dpd cycles, idle runs up to %0d cycles", seed, cycle_budget, long_gap);

    power_up();
    traffic_on = 1'b1;
    traffic_gaps = 1'b1;

    // each directed case once, then at random
    gap_with_two_commits();
    write_during_preset();
    dpd_reset_in_traffic(1'b1);
    preset_in_traffic(1'b1);

    while (dpd_cycles < cycle_budget) begin
      action = below(scenario_state, 100);
      if (action < 30) random_transfers(between(scenario_state, 1, 8));
      else if (action < 42) commit_and_wait();
      else if (action < 47) apb_write(COMMIT_ADDRESS, 32'h0000_0001);
      else if (action < 57) wait_clk(between(scenario_state, 10, 2000));
      else if (action < 65) change_traffic();
      else if (action < 72) gap_with_two_commits();
      else if (action < 76) write_during_preset();
      else if (action < 82) preset_in_traffic(below(scenario_state, 4) != 0);
      else if (action < 89) dpd_reset_in_traffic(below(scenario_state, 4) != 0);
      else if (action < 92) both_resets();
      else if (action < 95) rewrite_branch();
      else begin
        // two commits back to back in whatever traffic runs
        commit_and_wait();
        commit_and_wait();
      end
    end
    finish_run(1'b1);
  end

endmodule
