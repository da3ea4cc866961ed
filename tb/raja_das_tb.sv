`timescale 1ns/1ps

module raja_das_tb;

  import raja_pkg::*;

  // LIMITS AND TIMING
  localparam int LINK_DEPTH = 16384;
  localparam int UPLINK_DEPTH = 32768;
  localparam int TRANSFER_DEPTH = 8192;
  localparam int STROBE_DEPTH = 256;
  localparam int READING_SLOTS = 16;
  localparam int PACKETS_PER_READING = ROWS * LAYERS;

  localparam real CFG_PERIOD = 10.0;
  localparam real CFG_PHASE = 3.3;
  localparam real CFG_RESET_MINIMUM = 4 * CFG_PERIOD;

  // Edges of its own clock after a reset falls from which an output is 0
  // (lnkN_tready already from the 6th). A check samples the value the edge
  // before left, so it starts one edge later, and it goes on for three edges
  // after release.
  localparam int CORE_QUIET_EDGE = 7;
  localparam int CFG_QUIET_EDGE = 5;
  localparam int CORE_SETTLE = CORE_QUIET_EDGE + 1;
  localparam int CFG_SETTLE = CFG_QUIET_EDGE + 1;
  localparam int RELEASE_EDGES = 3;

  localparam int TRANSFER_LIMIT = 4000;   // cfg_clk cycles a transfer may wait
  localparam logic [15:0] ADDR_ID = 16'h8000;
  localparam logic [15:0] ADDR_CTRL = 16'h8001;
  localparam logic [15:0] ADDR_TIMEOUT = 16'h8002;
  localparam logic [15:0] ADDR_STATUS = 16'h8003;
  localparam logic [15:0] ADDR_READINGS = 16'h8005;
  localparam logic [15:0] ADDR_XT_K0 = 16'h8020;
  localparam logic [15:0] ADDR_XT_K1 = 16'h8021;
  localparam logic [31:0] ID_VALUE = {16'h5244, 8'h00, 8'(L)};

  // RUN OPTIONS
  string test_name = "workload";
  string case_name = "";
  string cases_dir = "tests/cases";
  string case_dir = "";
  real period_ns = 0.709;
  int seed = 1;
  int upl_stall_pct = -1;
  int sweep_step = 1;
  int watchdog_cycles = 200000;
  int link_lead = 1;                      // cycles from strobe start to the first link beat
  longint max_cycles = 4000000;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  real clk_high = 0.354;
  real clk_low = 0.355;
  real core_reset_minimum = 60.0;
  longint cycle = 0;

  realtime core_fall_time = 0.0;
  realtime core_rise_time = 0.0;

  // DUT PORTS
  logic [47:0] link_tdata [MODULES];
  logic        link_tvalid [MODULES];
  logic        link_tlast [MODULES];
  logic        link_tready [MODULES];
  logic [127:0] upl_tdata;
  logic         upl_tvalid;
  logic         upl_tlast;
  logic         upl_tready = 1'b0;
  logic         rdg_strobe = 1'b0;
  logic [23:0]  rdg_angle = '0;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [SCAN_TOP_CHAINS-1:0] scan_in = '0;
  logic [SCAN_TOP_CHAINS-1:0] scan_out;

  // CASE DATA
  logic [31:0]  counts [14];
  logic [31:0]  options [16];
  logic [51:0]  setup_transfers [TRANSFER_DEPTH];
  logic [51:0]  check_transfers [TRANSFER_DEPTH];
  logic [39:0]  strobes [STROBE_DEPTH];
  logic [131:0] uplink_beats [UPLINK_DEPTH];
  logic [127:0] uplink_other [UPLINK_DEPTH]; // second outcome of rows marked either
  int link_count [MODULES];
  int strobe_count = 0;
  int uplink_count = 0;
  int setup_count = 0;
  int check_count = 0;
  int cycle_bound = 0;
  int option_count = 0;
  int link_laps = 1;
  int other_count = 0;
  logic [127:0] lap_crc = '0;
  int reading0_link_end [MODULES];
  int reading0_uplink_end = 0;
  logic load_request = 1'b0;
  logic [MODULES-1:0] link_loaded = '0;

  // RESULTS
  int errors = 0;
  int upl_mismatches = 0;
  int upl_expect_index_total = 0;

  // RANDOM NUMBERS
  // Own xorshift generators keep runs identical across simulators.
  logic [31:0] main_random = 32'h1;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  task automatic next_random(output logic [31:0] value);
    main_random = xorshift(main_random);
    value = main_random;
  endtask

  task automatic random_below(input int limit, output int value);
    logic [31:0] r;
    next_random(r);
    value = (limit <= 0) ? 0 : int'(r % limit);
  endtask

  // REPORTING
  int messages = 0;

  task automatic fail(input string message);
    errors++;
    messages++;
    if (messages <= 40) begin
      $display("ERROR %0t cycle %0d: %s", $realtime, cycle, message);
    end
  endtask

  task automatic finish_run();
    $display("summary: test %s case %s, %0d errors, %0d uplink beats compared, %0d mismatched",
             test_name, case_name, errors, upl_expect_index_total, upl_mismatches);
    if (other_count > 0) begin
      $display("samples that differ between the two outcomes: %0d took the listed one, %0d the second",
               either_first, either_second);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // CLOCK GENERATION
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    clk_high = high_ps / 1000.0;
    clk_low = (period_ps - high_ps) / 1000.0;
    core_reset_minimum = 64.0 * period_ps / 1000.0;
    if (core_reset_minimum < 6.0 * CFG_PERIOD) begin
      core_reset_minimum = 6.0 * CFG_PERIOD;
    end
    forever begin
      #(clk_high) clk = 1'b1;
      #(clk_low) clk = 1'b0;
    end
  end

  initial begin
    #(CFG_PHASE);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2.0) cfg_clk = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  raja_das dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .lnk0_tdata  (link_tdata[0]),
    .lnk0_tvalid (link_tvalid[0]),
    .lnk0_tlast  (link_tlast[0]),
    .lnk0_tready (link_tready[0]),
    .lnk1_tdata  (link_tdata[1]),
    .lnk1_tvalid (link_tvalid[1]),
    .lnk1_tlast  (link_tlast[1]),
    .lnk1_tready (link_tready[1]),
    .lnk2_tdata  (link_tdata[2]),
    .lnk2_tvalid (link_tvalid[2]),
    .lnk2_tlast  (link_tlast[2]),
    .lnk2_tready (link_tready[2]),
    .lnk3_tdata  (link_tdata[3]),
    .lnk3_tvalid (link_tvalid[3]),
    .lnk3_tlast  (link_tlast[3]),
    .lnk3_tready (link_tready[3]),
    .lnk4_tdata  (link_tdata[4]),
    .lnk4_tvalid (link_tvalid[4]),
    .lnk4_tlast  (link_tlast[4]),
    .lnk4_tready (link_tready[4]),
    .lnk5_tdata  (link_tdata[5]),
    .lnk5_tvalid (link_tvalid[5]),
    .lnk5_tlast  (link_tlast[5]),
    .lnk5_tready (link_tready[5]),
    .lnk6_tdata  (link_tdata[6]),
    .lnk6_tvalid (link_tvalid[6]),
    .lnk6_tlast  (link_tlast[6]),
    .lnk6_tready (link_tready[6]),
    .lnk7_tdata  (link_tdata[7]),
    .lnk7_tvalid (link_tvalid[7]),
    .lnk7_tlast  (link_tlast[7]),
    .lnk7_tready (link_tready[7]),
    .upl_tdata   (upl_tdata),
    .upl_tvalid  (upl_tvalid),
    .upl_tlast   (upl_tlast),
    .upl_tready  (upl_tready),
    .rdg_strobe  (rdg_strobe),
    .rdg_angle   (rdg_angle),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // LINK DRIVERS
  logic [MODULES-1:0] link_enable = '0;
  logic [MODULES-1:0] link_restart = '0;
  int link_first [MODULES];
  int link_end [MODULES];
  int link_lap_count [MODULES];
  logic [MODULES-1:0] link_once = '0;      // links that play their beats once whatever the laps
  int link_start_strobe [MODULES];        // strobes that must have fired before the link starts, 0 for none
  logic [MODULES-1:0] link_held = '0;
  int link_accepted [MODULES];
  int link_position [MODULES];
  logic [MODULES-1:0] link_finished;

  for (genvar m = 0; m < MODULES; m++) begin : g_link
    link_driver #(.DEPTH(LINK_DEPTH)) u_driver (
      .clk        (clk),
      .enable     (link_enable[m]),
      .restart    (link_restart[m]),
      .first_beat (link_first[m]),
      .end_beat   (link_end[m]),
      .laps       (link_lap_count[m]),
      .lap_crc    (lap_crc),
      .tready     (link_tready[m]),
      .tvalid     (link_tvalid[m]),
      .tlast      (link_tlast[m]),
      .tdata      (link_tdata[m]),
      .accepted   (link_accepted[m]),
      .position   (link_position[m]),
      .finished   (link_finished[m])
    );

    // Reading 0 ends after the link's 64th packet.
    initial begin
      int packets;
      wait (load_request);
      u_driver.load($sformatf("%s/link%0d.hex", case_dir, m), link_count[m]);
      packets = 0;
      reading0_link_end[m] = link_count[m];
      for (int i = 0; i < link_count[m] && i < LINK_DEPTH; i++) begin
        if (u_driver.beats[i][48]) begin
          packets++;
          if (packets == PACKETS_PER_READING) begin
            reading0_link_end[m] = i + 1;
            break;
          end
        end
      end

      // The case's readings with a start offset of up to 600 cycles and gaps
      // of 1 to 3 cycles before a quarter of the beats, drawn for each link
      // from its own generator. Links 1 and 6 also wait 100 cycles before the
      // 25th data beat of each reading's last pass, so that the other links
      // of their halves end the reading with a full sample FIFO.
      if (test_name == "skew") begin
        logic [31:0] state;
        int gap;
        int sent;                         // packets before this beat
        int beat_in_packet;
        state = xorshift(32'(seed) * 32'h2545F491 + 32'(m) * 32'h9E3779B9 + 32'h1);
        sent = 0;
        beat_in_packet = 0;
        for (int i = 0; i < link_count[m]; i++) begin
          state = xorshift(state);
          gap = (i == 0) ? int'(state % 601) : ((state[7:0] < 8'd64) ? 1 + int'(state[9:8] % 3) : 0);
          if (beat_in_packet == 24 && sent % PACKETS_PER_READING == PACKETS_PER_READING - 1 && (m == 1 || m == 6)) begin
            gap = 100;
          end
          u_driver.beats[i][59:49] = {gap[7:0], gap[10:8]};
          if (i == 0) begin
            $display("link %0d: start offset %0d cycles", m, gap);
          end
          beat_in_packet = u_driver.beats[i][48] ? 0 : beat_in_packet + 1;
          sent += u_driver.beats[i][48] ? 1 : 0;
        end
      end
      link_loaded[m] = 1'b1;
    end
  end

  // TRAFFIC BOOKKEEPING
  logic traffic_on = 1'b0;
  int link0_count = 0;                    // link 0 beats accepted since traffic began
  int link_packets [MODULES];
  longint reading_first [READING_SLOTS];
  longint reading_last [READING_SLOTS];
  longint last_link_accept = 0;

  task automatic clear_reading_record();
    for (int r = 0; r < READING_SLOTS; r++) begin
      reading_first[r] = -1;
      reading_last[r] = -1;
    end
    for (int m = 0; m < MODULES; m++) begin
      link_packets[m] = 0;
    end
    link0_count = 0;
  endtask

  always @(posedge clk) begin
    if (link_restart[0]) begin
      clear_reading_record();
    end
    for (int m = 0; m < MODULES; m++) begin
      if (link_tvalid[m] && link_tready[m]) begin
        int r;
        last_link_accept = cycle;
        if (traffic_on) begin
          r = link_packets[m] / PACKETS_PER_READING;
          if (r < READING_SLOTS) begin
            if (reading_first[r] < 0 || cycle < reading_first[r]) begin
              reading_first[r] = cycle;
            end
            if (cycle > reading_last[r]) begin
              reading_last[r] = cycle;
            end
          end
          if (link_tlast[m]) begin
            link_packets[m]++;
          end
          if (m == 0) begin
            link0_count++;
          end
        end
      end
    end
  end

  // READING STROBES
  // A strobe fires once link 0 has had its after_beats count accepted, with
  // at least one idle cycle between two strobes. Links start link_lead
  // cycles after the strobe process, so a strobe at count 0 leads the first
  // beat. The angle carries noise outside strobe cycles.
  logic strobe_run = 1'b0;
  logic strobe_restart = 1'b0;
  int strobe_next = 0;
  int strobe_end = 0;
  int strobe_link0 = 0;
  logic [31:0] angle_random = 32'h2545F491;

  always @(posedge clk) begin
    angle_random <= xorshift(angle_random);
    if (strobe_restart) begin
      strobe_link0 <= 0;
    end
    else if (link_tvalid[0] && link_tready[0]) begin
      strobe_link0 <= strobe_link0 + 1;
    end
    if (strobe_restart) begin
      strobe_next <= 0;
      rdg_strobe <= 1'b0;
    end
    else if (strobe_run && !rdg_strobe && strobe_next < strobe_end
        && strobe_link0 >= int'(strobes[strobe_next][39:24])) begin
      rdg_strobe <= 1'b1;
      rdg_angle <= strobes[strobe_next][23:0];
      strobe_next <= strobe_next + 1;
    end
    else begin
      rdg_strobe <= 1'b0;
      rdg_angle <= angle_random[23:0];
    end
  end

  // UPLINK READY
  localparam int UPL_READY = 0;
  localparam int UPL_RANDOM = 1;
  localparam int UPL_HOLD = 2;
  int upl_mode = UPL_READY;
  logic [31:0] upl_random = 32'h9E3779B9;

  always @(posedge clk) begin
    upl_random <= xorshift(upl_random);
    case (upl_mode)
      UPL_RANDOM: upl_tready <= (upl_random % 100) >= upl_stall_pct;
      UPL_HOLD: upl_tready <= 1'b0;
      default: upl_tready <= 1'b1;
    endcase
  end

  // CORE DOMAIN CHECKS
  int core_edges_since_fall = 0;
  int core_high_edges = 0;
  logic core_reset_seen = 1'b0;
  logic core_quiet = 1'b0;
  logic core_disturbed = 1'b0;
  logic core_after_first_reset = 1'b0;
  logic upl_pending = 1'b0;
  logic [128:0] upl_held = '0;

  // Counters and checks share one process so that each edge sees the
  // counters of this edge. Sampled values are those of the previous edge.
  always @(posedge clk) begin
    if (!rst_n) begin
      if (!core_reset_seen || core_high_edges > 0) begin
        core_edges_since_fall = 0;
      end
      core_reset_seen = 1'b1;
      core_edges_since_fall++;
      core_high_edges = 0;
    end
    else if (core_reset_seen) begin
      core_edges_since_fall++;
      if (core_high_edges <= RELEASE_EDGES + 1) begin
        core_high_edges++;
      end
    end
    core_quiet = core_reset_seen && core_edges_since_fall >= CORE_SETTLE
                 && (!rst_n || core_high_edges <= RELEASE_EDGES);
    core_disturbed = core_reset_seen && core_high_edges <= RELEASE_EDGES;

    if (core_quiet) begin
      core_after_first_reset <= 1'b1;
      for (int m = 0; m < MODULES; m++) begin
        assert (link_tready[m] == 1'b0)
        else fail($sformatf("lnk%0d_tready high while the core is in reset", m));
      end
      assert (upl_tvalid == 1'b0)
      else fail("upl_tvalid high while the core is in reset");
    end

    if (core_after_first_reset && !core_disturbed) begin
      for (int m = 0; m < MODULES; m++) begin
        assert (!$isunknown(link_tready[m]))
        else fail($sformatf("lnk%0d_tready unknown after reset", m));
      end
      assert (!$isunknown(upl_tvalid))
      else fail("upl_tvalid unknown after reset");
      if (upl_tvalid === 1'b1) begin
        assert (!$isunknown({upl_tlast, upl_tdata}))
        else fail("uplink beat with unknown bits");
      end

      if (upl_pending) begin
        assert (upl_tvalid && {upl_tlast, upl_tdata} == upl_held)
        else fail($sformatf("uplink beat changed or withdrawn before upl_tready: held %h, now valid=%0b %h",
                            upl_held, upl_tvalid, {upl_tlast, upl_tdata}));
      end
    end
    upl_pending <= upl_tvalid && !upl_tready;
    upl_held <= {upl_tlast, upl_tdata};
  end

  // UPLINK COMPARISON
  // A header entry with bit 129 set lists no data beats for its row, and the
  // CRC beat that follows it in the case covers them. One with bit 130 set
  // lists them, and each sample may equal the entry or the second outcome.
  int upl_expect_index = 0;
  int upl_expect_end = 0;
  int unlisted_left = 0;
  logic either_row = 1'b0;
  int either_first = 0;                   // samples of either rows equal to the entry alone
  int either_second = 0;                  // and to the second outcome alone

  task automatic report_mismatch(input logic [128:0] expected);
    upl_mismatches++;
    errors++;
    if (upl_mismatches <= 5) begin
      $display("ERROR %0t cycle %0d: uplink entry %0d mismatch: expected last=%0b data=%h, got last=%0b data=%h",
               $realtime, cycle, upl_expect_index, expected[128], expected[127:0], upl_tlast, upl_tdata);
    end
  endtask

  always @(posedge clk) begin
    if (upl_tvalid && upl_tready && core_after_first_reset) begin
      if (unlisted_left > 0) begin
        if (upl_tlast) begin
          report_mismatch({1'b0, upl_tdata});
        end
        unlisted_left--;
      end
      else if (upl_expect_index >= upl_expect_end) begin
        fail($sformatf("unexpected uplink beat %0d (expected %0d entries): last=%0b data=%h",
                       upl_expect_index, upl_expect_end, upl_tlast, upl_tdata));
      end
      else begin
        logic [131:0] expected;
        expected = uplink_beats[upl_expect_index];
        if (either_row && !expected[128]) begin
          for (int i = 0; i < 8; i++) begin
            logic [15:0] sample;
            logic [15:0] first;
            logic [15:0] second;
            sample = upl_tdata[16 * i +: 16];
            first = expected[16 * i +: 16];
            second = uplink_other[upl_expect_index][16 * i +: 16];
            if (sample != first && sample != second) begin
              report_mismatch(expected[128:0]);
              break;
            end
            if (first != second) begin
              either_first += (sample == first) ? 1 : 0;
              either_second += (sample == second) ? 1 : 0;
            end
          end
          if (upl_tlast) begin
            report_mismatch(expected[128:0]);
          end
        end
        else if (either_row) begin
          if (!upl_tlast) begin
            report_mismatch(expected[128:0]);
          end
          either_row = 1'b0;
        end
        else if (expected[128:0] != {upl_tlast, upl_tdata}) begin
          report_mismatch(expected[128:0]);
        end
        if (expected[129]) begin
          unlisted_left = UPLINK_DATA_BEATS;
        end
        if (expected[130]) begin
          either_row = 1'b1;
        end
        upl_expect_index++;
      end
      upl_expect_index_total++;
    end
  end

  // REGISTER PORT REQUESTER
  // One process owns the port and takes commands from tasks by ticket. Idle
  // address and data carry noise, and a cfg reset drops the request at once.
  localparam int REQ_IDLE = 0;
  localparam int REQ_WAIT_ACK = 1;
  localparam int REQ_RELEASE = 2;
  int requester_state = REQ_IDLE;
  int unsigned command_issued = 0;
  int unsigned command_taken = 0;
  int unsigned command_finished = 0;
  logic command_we = 1'b0;
  logic [15:0] command_addr = '0;
  logic [31:0] command_wdata = '0;
  logic [31:0] response_data = '0;
  logic response_aborted = 1'b0;
  realtime request_rise_time = 0.0;
  realtime response_ack_time = 0.0;
  int request_wait = 0;
  logic cfg_port_busy = 1'b0;
  logic [31:0] cfg_random = 32'h6A09E667;
  logic request_timeout = 1'b0;

  always @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_req <= 1'b0;
      if (requester_state != REQ_IDLE) begin
        response_aborted <= 1'b1;
        command_finished <= command_taken;
        requester_state <= REQ_IDLE;
      end
    end
    else begin
      cfg_random <= xorshift(cfg_random);
      case (requester_state)
        REQ_WAIT_ACK: begin
          if (cfg_ack) begin
            response_data <= cfg_rdata;
            response_ack_time <= $realtime;
            cfg_req <= 1'b0;
            requester_state <= REQ_RELEASE;
          end
          else begin
            request_wait <= request_wait + 1;
            if (request_wait == TRANSFER_LIMIT) begin
              request_timeout <= 1'b1;
            end
          end
        end
        REQ_RELEASE: begin
          if (!cfg_ack) begin
            response_aborted <= 1'b0;
            command_finished <= command_taken;
            requester_state <= REQ_IDLE;
          end
          else begin
            request_wait <= request_wait + 1;
            if (request_wait == TRANSFER_LIMIT) begin
              request_timeout <= 1'b1;
            end
          end
        end
        default: begin
          if (command_issued != command_taken && !cfg_ack) begin
            cfg_req <= 1'b1;
            cfg_we <= command_we;
            cfg_addr <= command_addr;
            cfg_wdata <= command_wdata;
            command_taken <= command_issued;
            request_rise_time <= $realtime;
            request_wait <= 0;
            requester_state <= REQ_WAIT_ACK;
          end
          else if (!cfg_ack) begin
            cfg_we <= cfg_random[0];
            cfg_addr <= cfg_random[31:16];
            cfg_wdata <= {cfg_random[15:0], cfg_random[31:16]};
          end
        end
      endcase
    end
  end

  task automatic cfg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic aborted);
    int unsigned ticket;
    while (cfg_port_busy) begin
      @(posedge cfg_clk);
    end
    cfg_port_busy = 1'b1;
    command_we = write;
    command_addr = address;
    command_wdata = data;
    command_issued++;
    ticket = command_issued;
    wait (command_finished == ticket);
    read_data = response_data;
    aborted = response_aborted;
    cfg_port_busy = 1'b0;
  endtask

  task automatic cfg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic aborted;
    cfg_access(1'b1, address, data, ignored, aborted);
    if (aborted) begin
      fail($sformatf("write of %h to %h cut off by a cfg reset", data, address));
    end
  endtask

  task automatic cfg_read(input logic [15:0] address, output logic [31:0] data);
    logic aborted;
    cfg_access(1'b0, address, 32'h0, data, aborted);
    if (aborted) begin
      fail($sformatf("read of %h cut off by a cfg reset", address));
    end
  endtask

  task automatic cfg_expect(input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    cfg_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %h read %h, expected %h (mask %h)", what, address, data, expected, mask));
    end
  endtask

  // CFG DOMAIN CHECKS
  int cfg_edges_since_fall = 0;
  int cfg_high_edges = 0;
  logic cfg_reset_seen = 1'b0;
  logic cfg_quiet = 1'b0;
  logic cfg_disturbed = 1'b0;
  logic cfg_after_first_reset = 1'b0;
  logic cfg_ack_previous = 1'b0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      if (!cfg_reset_seen || cfg_high_edges > 0) begin
        cfg_edges_since_fall = 0;
      end
      cfg_reset_seen = 1'b1;
      cfg_edges_since_fall++;
      cfg_high_edges = 0;
    end
    else if (cfg_reset_seen) begin
      cfg_edges_since_fall++;
      if (cfg_high_edges <= RELEASE_EDGES + 1) begin
        cfg_high_edges++;
      end
    end
    cfg_quiet = cfg_reset_seen && cfg_edges_since_fall >= CFG_SETTLE
                && (!cfg_rst_n || cfg_high_edges <= RELEASE_EDGES);
    cfg_disturbed = cfg_reset_seen && cfg_high_edges <= RELEASE_EDGES;

    if (cfg_quiet) begin
      cfg_after_first_reset <= 1'b1;
      assert (cfg_ack == 1'b0)
      else fail("cfg_ack high while the register port is in reset");
    end

    if (cfg_after_first_reset && !cfg_disturbed) begin
      assert (!$isunknown(cfg_ack))
      else fail("cfg_ack unknown after reset");
      assert (!(cfg_ack && !cfg_ack_previous && !cfg_req))
      else fail("cfg_ack rose without cfg_req");
      assert (!(!cfg_ack && cfg_ack_previous && cfg_req))
      else fail("cfg_ack fell while cfg_req was still high");
      if (cfg_ack && !cfg_ack_previous && core_reset_seen && !rst_n) begin
        assert ($realtime - core_fall_time <= CORE_SETTLE * period_ns + 4 * CFG_PERIOD)
        else fail("register transfer acknowledged while the core is in reset");
      end
    end
    cfg_ack_previous <= cfg_ack;

    if (request_timeout) begin
      fatal($sformatf("register transfer to %h not acknowledged within %0d cfg_clk cycles", cfg_addr, TRANSFER_LIMIT));
    end
  end

  // WATCHDOG
  longint idle_cycles = 0;

  task automatic fatal(input string message);
    fail(message);
    $display("state: cycle %0d, uplink beats %0d of %0d, link beats accepted %0d %0d %0d %0d %0d %0d %0d %0d",
             cycle, upl_expect_index, upl_expect_end,
             link_accepted[0], link_accepted[1], link_accepted[2], link_accepted[3],
             link_accepted[4], link_accepted[5], link_accepted[6], link_accepted[7]);
    $display("BENCH FAIL");
    $finish;
  endtask

  always @(posedge clk) begin
    logic moved;
    moved = (upl_tvalid && upl_tready) || cfg_req != cfg_ack || !rst_n || !cfg_rst_n;
    for (int m = 0; m < MODULES; m++) begin
      moved = moved || (link_tvalid[m] && link_tready[m]);
    end
    idle_cycles <= moved ? 0 : idle_cycles + 1;
    if (idle_cycles == watchdog_cycles) begin
      fatal($sformatf("watchdog: nothing moved for %0d cycles", watchdog_cycles));
    end
    if (cycle == max_cycles) begin
      fatal($sformatf("watchdog: run longer than %0d cycles", max_cycles));
    end
  end

  // RESET SEQUENCES
  function automatic real wrap(input real time_value, input real period);
    return time_value - period * $floor(time_value / period);
  endfunction

  // True within 3 ps of an edge of either clock, where a reset edge would
  // race the clock in a zero-delay simulation.
  function automatic logic near_edge(input real time_value);
    real core_phase;
    real cfg_phase;
    core_phase = wrap(time_value, clk_high + clk_low);
    cfg_phase = wrap(time_value - CFG_PHASE, CFG_PERIOD / 2.0);
    return core_phase < 0.003 || core_phase > clk_high + clk_low - 0.003
           || (core_phase > clk_high - 0.003 && core_phase < clk_high + 0.003)
           || cfg_phase < 0.003 || cfg_phase > CFG_PERIOD / 2.0 - 0.003;
  endfunction

  task automatic async_offset();
    int fraction;
    real delay;
    random_below(1000, fraction);
    delay = (clk_high + clk_low) * fraction / 1000.0;
    while (near_edge($realtime + delay)) begin
      delay = delay + 0.004;
    end
    #(delay);
  endtask

  function automatic real clear_length(input real start, input real length);
    real result;
    result = length;
    while (near_edge(start + result)) begin
      result = result + 0.004;
    end
    return result;
  endfunction

  task automatic pulse_core_reset(input real length);
    real actual;
    actual = clear_length($realtime, length);
    core_fall_time = $realtime;
    rst_n = 1'b0;
    #(actual);
    rst_n = 1'b1;
    core_rise_time = $realtime;
  endtask

  task automatic pulse_cfg_reset(input real length);
    real actual;
    actual = clear_length($realtime, length);
    cfg_rst_n = 1'b0;
    #(actual);
    cfg_rst_n = 1'b1;
  endtask

  task automatic power_up_long();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_fall_time = 0.0;
    #(20 * CFG_PERIOD + 0.137);
    cfg_rst_n = 1'b1;
    #(1.1);
    rst_n = 1'b1;
    core_rise_time = $realtime;
    repeat (40) @(posedge clk);
  endtask

  // TRANSFER LISTS
  // op 1 write, 2 read and compare, 3 wait for STATUS bit 3 (fill busy) to clear
  task automatic run_transfers(input string list_name, input int count);
    run_transfer_list(list_name, count, 1'b0);
  endtask

  // Calibration survives a core reset, so setup after one leaves out the
  // calibration writes and the fill but keeps the read-backs.
  task automatic run_setup_after_reset();
    run_transfer_list("setup", setup_count, 1'b1);
  endtask

  task automatic run_transfer_list(input string list_name, input int count, input logic keep_calibration);
    int stop;
    run_transfer_span(list_name, 0, count, keep_calibration, stop);
  endtask

  // op 4 ends the span, and the transfers after it wait for traffic
  task automatic run_transfer_span(input string list_name, input int first, input int count,
                                   input logic keep_calibration, output int stop);
    stop = count;
    for (int i = first; i < count; i++) begin
      logic [51:0] entry;
      logic [3:0] op;
      logic [15:0] address;
      logic [31:0] data;
      logic [31:0] read_data;
      entry = (list_name == "setup") ? setup_transfers[i] : check_transfers[i];
      op = entry[51:48];
      address = entry[47:32];
      data = entry[31:0];
      if (keep_calibration && (op == 4'd3 || (op == 4'd1 && (!address[15] || address == 16'h8004)))) begin
        continue;
      end
      case (op)
        4'd1: cfg_write(address, data);
        4'd2: begin
          cfg_read(address, read_data);
          if (read_data != data) begin
            fail($sformatf("%s transfer %0d: register %h read %h, expected %h", list_name, i, address, read_data, data));
          end
        end
        4'd3: begin
          int polls;
          polls = 0;
          do begin
            cfg_read(ADDR_STATUS, read_data);
            polls++;
          end while (read_data[3] && polls < 1000);
          if (read_data[3]) begin
            fail($sformatf("%s transfer %0d: calibration fill still busy after %0d polls", list_name, i, polls));
          end
        end
        4'd4: begin
          stop = i;
          break;
        end
        default: fail($sformatf("%s transfer %0d: unknown op %0d", list_name, i, op));
      endcase
    end
  endtask

  // Calibration entries that setup leaves, the last write of each after the
  // last fill, for register accesses while a reading runs.
  localparam int PROBE_DEPTH = 16;
  logic [15:0] probe_address [PROBE_DEPTH];
  logic [31:0] probe_value [PROBE_DEPTH];
  int probe_count = 0;

  task automatic collect_probes();
    probe_count = 0;
    for (int i = setup_count - 1; i >= 0 && probe_count < PROBE_DEPTH; i--) begin
      logic [3:0] op;
      logic [15:0] address;
      logic seen;
      op = setup_transfers[i][51:48];
      address = setup_transfers[i][47:32];
      if (op == 4'd1 && address == 16'h8004) begin
        break;
      end
      seen = 1'b0;
      for (int k = 0; k < probe_count; k++) begin
        seen = seen || probe_address[k] == address;
      end
      if (op == 4'd1 && !address[15] && !seen) begin
        probe_address[probe_count] = address;
        probe_value[probe_count] = setup_transfers[i][31:0];
        probe_count++;
      end
    end
  endtask

  // Last value setup writes to a core register, for read-back after resets.
  task automatic setup_value(input logic [15:0] address, input logic [31:0] reset_value, output logic [31:0] value);
    value = reset_value;
    for (int i = 0; i < setup_count; i++) begin
      if (setup_transfers[i][51:48] == 4'd1 && setup_transfers[i][47:32] == address) begin
        value = setup_transfers[i][31:0];
      end
    end
  endtask

  task automatic check_core_registers(input string what);
    logic [31:0] value;
    setup_value(ADDR_TIMEOUT, 32'd4096, value);
    cfg_expect(ADDR_TIMEOUT, value, 32'h00FF_FFFF, what);
    setup_value(ADDR_CTRL, 32'd0, value);
    cfg_expect(ADDR_CTRL, value, 32'h1, what);
    for (int k = 0; k < 4; k++) begin
      setup_value(ADDR_XT_K0 + 16'(k), (k == 0) ? 32'd16384 : 32'd0, value);
      cfg_expect(ADDR_XT_K0 + 16'(k), value, 32'hFFFF, what);
    end
    for (int m = 0; m < MODULES; m++) begin
      for (int i = 0; i < 3; i++) begin
        setup_value(16'h8030 + 16'(4 * m + i), (i == 1) ? 32'd16384 : 32'd0, value);
        cfg_expect(16'h8030 + 16'(4 * m + i), value, 32'hFFFF, what);
      end
    end
  endtask

  task automatic check_reset_values(input string what);
    cfg_expect(ADDR_XT_K0, 32'd16384, 32'hFFFF, what);
    cfg_expect(ADDR_XT_K1, 32'd0, 32'hFFFF, what);
    cfg_expect(ADDR_TIMEOUT, 32'd4096, 32'h00FF_FFFF, what);
    cfg_expect(ADDR_CTRL, 32'd0, 32'h1, what);
    cfg_expect(16'h8031, 32'd16384, 32'hFFFF, what);
  endtask

  // Forked threads share results through module variables, because a
  // simulator may give each thread its own copy of the task's locals.
  logic sweep_cut_off = 1'b0;
  logic stop_poll = 1'b0;
  logic [31:0] pending_read_data = '0;

  // TRAFFIC CONTROL
  // Bench controls change on the falling edge, away from sampling.
  task automatic start_traffic(input logic reading0_only);
    @(negedge clk);
    for (int m = 0; m < MODULES; m++) begin
      link_first[m] = 0;
      link_end[m] = reading0_only ? reading0_link_end[m] : link_count[m];
      link_lap_count[m] = (reading0_only || link_once[m]) ? 1 : link_laps;
      link_held[m] = !reading0_only && link_start_strobe[m] > 0;
    end
    strobe_end = reading0_only ? ((strobe_count > 0) ? 1 : 0) : strobe_count;
    link_restart = '1;
    link_enable = '0;
    strobe_restart = 1'b1;
    traffic_on = 1'b1;
    @(negedge clk);
    link_restart = '0;
    strobe_restart = 1'b0;
    strobe_run = 1'b1;
    repeat (link_lead) @(negedge clk);
    link_enable = ~link_held;
  endtask

  // A held link starts once its strobe has fired, and its first gap counts
  // from then.
  always @(negedge clk) begin
    for (int m = 0; m < MODULES; m++) begin
      if (link_held[m] && strobe_run && strobe_next >= link_start_strobe[m]) begin
        link_held[m] = 1'b0;
        link_enable[m] = 1'b1;
      end
    end
  end

  task automatic set_upl_mode(input int mode);
    @(negedge clk);
    upl_mode = mode;
  endtask

  task automatic stop_traffic();
    link_enable = '0;
    strobe_run = 1'b0;
    traffic_on = 1'b0;
  endtask

  task automatic expect_uplink(input int first, input int last);
    upl_expect_index = first;
    upl_expect_end = last;
    unlisted_left = 0;
    either_row = 1'b0;
  endtask

  task automatic wait_uplink_done();
    while (upl_expect_index < upl_expect_end) begin
      @(posedge clk);
    end
    repeat (300) @(posedge clk);

    // A link drops the rest of a reading it abandoned only once it has padded that reading, which
    // at L = 1 can end after the last uplink beat.
    while (link_finished != '1 && cycle - last_link_accept < 300) begin
      @(posedge clk);
    end
    for (int m = 0; m < MODULES; m++) begin
      if (!link_finished[m]) begin
        fail($sformatf("link %0d: only %0d of %0d beats accepted", m, link_position[m], link_end[m]));
      end
    end
  endtask

  task automatic report_reading_cycles(input string figure);
    longint worst;
    worst = 0;
    for (int r = 0; r < READING_SLOTS; r++) begin
      if (reading_first[r] >= 0) begin
        longint span;
        span = reading_last[r] - reading_first[r] + 1;
        $display("reading %0d: link beats accepted over %0d cycles (cycles %0d to %0d)",
                 r, span, reading_first[r], reading_last[r]);
        if (span > worst) begin
          worst = span;
        end
      end
    end
    $display("FIGURE %s %0d", figure, worst);
    if (cycle_bound > 0 && worst > cycle_bound) begin
      fail($sformatf("reading took %0d cycles, over the bound of %0d", worst, cycle_bound));
    end
  endtask

  // CASE LOADING
  task automatic load_case();
    string path;
    case_dir = {cases_dir, "/", case_name};
    path = {case_dir, "/counts.hex"};
    for (int i = 0; i < 14; i++) begin
      counts[i] = '0;
    end
    $readmemh(path, counts);
    for (int m = 0; m < MODULES; m++) begin
      link_count[m] = int'(counts[m]);
    end
    strobe_count = int'(counts[8]);
    uplink_count = int'(counts[9]);
    setup_count = int'(counts[10]);
    check_count = int'(counts[11]);
    cycle_bound = int'(counts[12]);
    option_count = int'(counts[13]);
    for (int i = 0; i < 16; i++) begin
      options[i] = '0;
    end
    if (option_count > 0) begin
      $readmemh({case_dir, "/options.hex"}, options, 0, option_count - 1);
    end
    link_laps = (options[0] > 0) ? int'(options[0]) : 1;
    other_count = int'(options[1]);
    lap_crc = {options[4], options[3], options[2], 32'h0};
    for (int m = 0; m < MODULES; m++) begin
      link_once[m] = options[5][m];
      link_start_strobe[m] = int'(options[6 + m]);
    end
    for (int m = 0; m < MODULES; m++) begin
      if (link_count[m] > LINK_DEPTH) begin
        fatal($sformatf("case %s: link %0d has more beats than the bench takes", case_name, m));
      end
    end
    if (strobe_count > STROBE_DEPTH || uplink_count > UPLINK_DEPTH
        || setup_count > TRANSFER_DEPTH || check_count > TRANSFER_DEPTH) begin
      fatal($sformatf("case %s is larger than the bench takes", case_name));
    end
    if (strobe_count > 0) begin
      $readmemh({case_dir, "/strobes.hex"}, strobes, 0, strobe_count - 1);
    end
    if (uplink_count > 0) begin
      $readmemh({case_dir, "/uplink.hex"}, uplink_beats, 0, uplink_count - 1);
    end
    if (setup_count > 0) begin
      $readmemh({case_dir, "/setup.hex"}, setup_transfers, 0, setup_count - 1);
    end
    if (check_count > 0) begin
      $readmemh({case_dir, "/check.hex"}, check_transfers, 0, check_count - 1);
    end
    if (other_count > 0 && other_count <= UPLINK_DEPTH) begin
      $readmemh({case_dir, "/uplink_other.hex"}, uplink_other, 0, other_count - 1);
    end
    reading0_uplink_end = uplink_count;
    begin
      int packets;
      packets = 0;
      for (int i = 0; i < uplink_count; i++) begin
        if (uplink_beats[i][128]) begin
          packets++;
          if (packets == PACKETS_PER_READING) begin
            reading0_uplink_end = i + 1;
            break;
          end
        end
      end
    end
    load_request = 1'b1;
    wait (&link_loaded);
    $display("case %s: link beats %0d %0d %0d %0d %0d %0d %0d %0d, strobes %0d, uplink beats %0d, setup %0d, check %0d, bound %0d",
             case_name, link_count[0], link_count[1], link_count[2], link_count[3], link_count[4],
             link_count[5], link_count[6], link_count[7], strobe_count, uplink_count, setup_count,
             check_count, cycle_bound);
  endtask

  // RUNS
  // Plain case: setup, traffic, uplink compared, check list.
  task automatic run_case(input string figure);
    int stop;
    power_up_long();
    run_transfer_span("setup", 0, setup_count, 1'b0, stop);
    if (test_name == "regs") begin
      check_register_map();
    end
    expect_uplink(0, uplink_count);
    if (uplink_count > 0 || link_count[0] > 0 || strobe_count > 0) begin
      start_traffic(1'b0);
      if (stop < setup_count) begin
        run_during_traffic(stop);
      end
      wait_uplink_done();
    end
    run_transfers("check", check_count);
    if (figure != "") begin
      report_reading_cycles(figure);
    end
  endtask

  // Transfers after an op 4 start once link 0 has had its count of beats
  // accepted. A fill among them must be over before the next reading's first
  // beat on link 0, so that every pass of that reading uses the fill value.
  task automatic run_during_traffic(input int marker);
    int stop;
    int after;
    after = int'(setup_transfers[marker][31:0]);
    wait (link0_count >= after);
    $display("transfers during traffic from cycle %0d, link 0 beat %0d", cycle, link0_count);
    run_transfer_span("setup", marker + 1, setup_count, 1'b0, stop);
    $display("transfers during traffic done at cycle %0d, link 0 beat %0d", cycle, link0_count);
    if (link0_count > reading0_link_end[0]) begin
      fail($sformatf("transfers during traffic ended after link 0 began the next reading (beat %0d)", link0_count));
    end
  endtask

  // Unmapped words read 0 and ignore writes, read-only words ignore writes.
  task automatic check_register_map();
    logic [15:0] unmapped [6];
    unmapped[0] = 16'h8008;
    unmapped[1] = 16'h800F;
    unmapped[2] = 16'h8024;
    unmapped[3] = 16'h8033;
    unmapped[4] = 16'h8060;
    unmapped[5] = 16'hFFFF;
    cfg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    for (int i = 0; i < 6; i++) begin
      cfg_write(unmapped[i], 32'hFFFF_FFFF);
      cfg_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped word");
    end
    cfg_write(ADDR_ID, 32'h0);
    cfg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
  endtask

  // Uplink held low from the start until no link beat has been accepted for
  // 200 cycles, which means the packer and link FIFOs are full.
  task automatic run_uplink_stall();
    longint stall_start;
    power_up_long();
    run_transfers("setup", setup_count);
    expect_uplink(0, uplink_count);
    set_upl_mode(UPL_HOLD);
    start_traffic(1'b0);
    stall_start = cycle;
    while (!(link_accepted[0] > 0 && cycle - last_link_accept >= 200)) begin
      @(posedge clk);
      if (cycle - stall_start > 100000) begin
        fatal("links never stopped while the uplink was held");
      end
    end
    $display("uplink held for %0d cycles; links stopped after %0d beats on link 0, %0d rows waiting",
             cycle - stall_start, link_accepted[0], link_packets[0]);
    if (upl_expect_index != 0) begin
      fail("uplink beats accepted while upl_tready was low");
    end
    set_upl_mode(UPL_READY);
    wait_uplink_done();
    run_transfers("check", check_count);
  endtask

  // The case with the links' own start offsets and gaps, under random uplink
  // stalls
  task automatic run_skew();
    power_up_long();
    run_transfers("setup", setup_count);
    expect_uplink(0, uplink_count);
    start_traffic(1'b0);
    wait_uplink_done();
  endtask

  // Core reset alone in reading 0, then setup again and reading 0 compared.
  task automatic run_core_reset();
    int trigger;
    power_up_long();
    run_transfers("setup", setup_count);
    expect_uplink(0, uplink_count);
    random_below(reading0_link_end[0] * 3 / 4, trigger);
    trigger = trigger + reading0_link_end[0] / 8;
    start_traffic(1'b0);
    wait (link0_count >= trigger);
    async_offset();
    $display("core reset after %0d beats on link 0 and %0d uplink beats", link0_count, upl_expect_index);
    stop_traffic();
    pulse_core_reset(core_reset_minimum);
    expect_uplink(0, reading0_uplink_end);

    // access in the first cfg_clk cycle after release
    check_reset_values("after core reset");
    cfg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after core reset");

    run_setup_after_reset();
    start_traffic(1'b1);
    wait_uplink_done();
    cfg_expect(ADDR_READINGS, 32'd1, 32'hFFFF, "readings after core reset");

    // A read raised during a long core reset waits for its end.
    fork
      pulse_core_reset(300.0);
      begin
        logic [31:0] data;
        #(50.0);
        cfg_read(ADDR_XT_K0, data);
        pending_read_data = data;
      end
    join
    if (response_ack_time - CFG_PERIOD < core_rise_time) begin
      fail($sformatf("read raised in core reset acknowledged at %0t, before the reset ended at %0t",
                     response_ack_time, core_rise_time));
    end
    if (pending_read_data[15:0] != 16'd16384) begin
      fail($sformatf("XT_K0 read %h after core reset, expected 4000", pending_read_data));
    end
  endtask

  // Core reset at every core cycle of a write to XT_K1, from before the
  // request to after the acknowledge.
  task automatic core_reset_sweep();
    int transfer_cycles;
    int reset_cycles;
    int first_offset;
    int iterations;
    int lead;
    int raised_in_reset;
    int kept;
    real core_period;
    core_period = clk_high + clk_low;
    raised_in_reset = 0;
    kept = 0;
    @(posedge cfg_clk);
    cfg_write(ADDR_XT_K1, 32'h0123);
    transfer_cycles = int'((response_ack_time - request_rise_time) / core_period) + 2 * int'(CFG_PERIOD / core_period);
    reset_cycles = int'(core_reset_minimum / core_period) + 1;
    first_offset = -(reset_cycles + CORE_SETTLE + 2);
    iterations = 0;
    $display("core reset sweep: transfer about %0d core cycles, offsets %0d to %0d, step %0d",
             transfer_cycles, first_offset, transfer_cycles, sweep_step);
    for (int offset = first_offset; offset <= transfer_cycles; offset += sweep_step) begin
      logic [31:0] value;
      logic [31:0] read_data;
      logic aborted;
      logic expect_new;
      logic expect_old;
      realtime request_time;
      realtime ack_time;
      value = 32'h1000 + 32'(iterations);
      iterations++;
      lead = (offset < 0) ? int'($ceil((-offset + 1) * core_period / CFG_PERIOD)) + 1 : 1;
      @(posedge cfg_clk);
      fork
        begin
          #(lead * CFG_PERIOD + offset * core_period + 0.37 * core_period);
          pulse_core_reset(core_reset_minimum);
        end
        begin
          repeat (lead - 1) @(posedge cfg_clk);
          #(0.5);
          cfg_access(1'b1, ADDR_XT_K1, value, read_data, aborted);
        end
      join
      request_time = request_rise_time;
      ack_time = response_ack_time - CFG_PERIOD;
      expect_new = 1'b0;
      expect_old = 1'b0;
      if (request_time >= core_fall_time + CORE_SETTLE * core_period) begin
        raised_in_reset++;
      end
      if (ack_time < core_fall_time) begin
        expect_old = 1'b1;
      end
      else if (request_time >= core_fall_time + CORE_SETTLE * core_period) begin
        expect_new = 1'b1;
        if (ack_time < core_rise_time) begin
          fail($sformatf("sweep offset %0d: write raised in core reset acknowledged before its end", offset));
        end
      end
      else if (ack_time > core_fall_time + CORE_SETTLE * core_period + 4 * CFG_PERIOD) begin
        expect_new = 1'b1;
      end
      repeat (2) @(posedge cfg_clk);
      cfg_read(ADDR_XT_K1, read_data);
      if (expect_new && read_data[15:0] != value[15:0]) begin
        fail($sformatf("sweep offset %0d: XT_K1 read %h, expected the write after reset (%h)", offset, read_data, value));
      end
      else if (expect_old && read_data[15:0] != 16'h0) begin
        fail($sformatf("sweep offset %0d: XT_K1 read %h, expected the reset value after a write acknowledged before reset", offset, read_data));
      end
      else if (read_data[15:0] != 16'h0 && read_data[15:0] != value[15:0]) begin
        fail($sformatf("sweep offset %0d: XT_K1 read %h, neither 0 nor %h", offset, read_data, value));
      end
      if (read_data[15:0] == value[15:0]) begin
        kept++;
      end
    end
    cfg_write(ADDR_XT_K1, 32'h0);
    $display("core reset sweep: %0d resets, %0d writes raised in reset, %0d writes kept, %0d lost to the reset",
             iterations, raised_in_reset, kept, iterations - kept);
  endtask

  // Cfg reset at every core cycle of a write to TIMEOUT, from before the
  // request to after the acknowledge. The requester is reset with the port,
  // and its next access starts in the first cfg_clk cycle after release.
  task automatic cfg_reset_sweep();
    int transfer_cycles;
    int iterations;
    int first_offset;
    int lead;
    int cut_off;
    int kept;
    real core_period;
    logic [31:0] previous;
    logic [31:0] data;
    core_period = clk_high + clk_low;
    @(posedge cfg_clk);
    cfg_write(ADDR_TIMEOUT, 32'h0001_0000);
    previous = 32'h0001_0000;
    cut_off = 0;
    kept = 0;
    transfer_cycles = int'((response_ack_time - request_rise_time) / core_period) + 2 * int'(CFG_PERIOD / core_period);
    iterations = 0;
    $display("cfg reset sweep: transfer about %0d core cycles, step %0d, from cycle %0d", transfer_cycles, sweep_step, cycle);
    first_offset = -int'(CFG_RESET_MINIMUM / core_period) - 2;
    for (int offset = first_offset; offset <= transfer_cycles; offset += sweep_step) begin
      logic [31:0] value;
      logic [31:0] read_data;
      logic aborted;
      value = 32'h0001_0001 + 32'(iterations);
      iterations++;
      lead = (offset < 0) ? int'($ceil((-offset + 1) * core_period / CFG_PERIOD)) + 1 : 1;
      @(posedge cfg_clk);
      fork
        begin
          #(lead * CFG_PERIOD + offset * core_period + 0.37 * core_period);
          pulse_cfg_reset(CFG_RESET_MINIMUM);
        end
        begin
          repeat (lead - 1) @(posedge cfg_clk);
          #(0.5);
          cfg_access(1'b1, ADDR_TIMEOUT, value, read_data, aborted);
          sweep_cut_off = aborted;
          if (aborted) begin
            wait (cfg_rst_n);
            cfg_access(1'b0, ADDR_TIMEOUT, 32'h0, read_data, aborted);
            if (aborted) begin
              fail($sformatf("cfg sweep offset %0d: read after release cut off", offset));
            end
            else if (read_data[23:0] != previous[23:0] && read_data[23:0] != value[23:0]) begin
              fail($sformatf("cfg sweep offset %0d: TIMEOUT read %h after a write cut off by reset, expected %h or %h",
                             offset, read_data, previous, value));
            end
            pending_read_data = read_data;
          end
        end
      join
      if (sweep_cut_off) begin
        cut_off++;
        read_data = pending_read_data;
      end
      else begin
        cfg_read(ADDR_TIMEOUT, read_data);
      end
      if (read_data[23:0] == value[23:0]) begin
        kept++;
      end
      if (!sweep_cut_off && read_data[23:0] != value[23:0]) begin
        fail($sformatf("cfg sweep offset %0d: TIMEOUT read %h after an acknowledged write of %h", offset, read_data, value));
      end
      previous = read_data;
    end
    setup_value(ADDR_TIMEOUT, 32'd4096, data);
    cfg_write(ADDR_TIMEOUT, data);
    $display("cfg reset sweep: %0d resets, %0d writes cut off, %0d writes kept, ended at cycle %0d", iterations, cut_off, kept, cycle);
  endtask

  // Cfg resets during full traffic, with output and core registers intact
  task automatic run_cfg_reset();
    power_up_long();
    run_transfers("setup", setup_count);
    expect_uplink(0, uplink_count);
    start_traffic(1'b0);
    wait (link0_count >= 100);
    cfg_reset_sweep();
    wait_uplink_done();
    check_core_registers("after cfg resets");
    cfg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after cfg resets");
    run_transfers("check", check_count);
  endtask

  // Both resets at their minimum length from the power-up state, a core
  // reset sweep over a register transfer, then both resets again in reading
  // 0 under uplink back-pressure and register traffic, and reading 0 again.
  task automatic run_both_resets();
    int trigger;
    int skew;

    // Power-up from the simulator's random start state, both resets low
    // from time 0 for exactly their minimum lengths.
    fork
      pulse_cfg_reset(CFG_RESET_MINIMUM);
      pulse_core_reset(core_reset_minimum);
    join
    check_reset_values("after power-up resets");
    cfg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after power-up resets");

    core_reset_sweep();

    run_transfers("setup", setup_count);
    expect_uplink(0, uplink_count);
    if (upl_stall_pct > 0) begin
      set_upl_mode(UPL_RANDOM);
    end
    random_below(reading0_link_end[0] / 2, trigger);
    trigger = trigger + reading0_link_end[0] / 4;
    random_below(31, skew);
    skew = skew - 15;
    stop_poll = 1'b0;
    collect_probes();
    start_traffic(1'b0);
    fork
      // STATUS reads, and reads and same-value rewrites of calibration
      // entries, which must wait for banks the datapath reads
      begin
        logic [31:0] data;
        logic aborted;
        int turn;
        int k;
        turn = 0;
        while (!stop_poll) begin
          k = (turn / 3) % ((probe_count > 0) ? probe_count : 1);
          if (probe_count > 0 && turn % 3 == 1) begin
            cfg_access(1'b0, probe_address[k], 32'h0, data, aborted);
            if (!aborted && data != probe_value[k]) begin
              fail($sformatf("calibration entry %h read %h during traffic, expected %h",
                             probe_address[k], data, probe_value[k]));
            end
          end
          else if (probe_count > 0 && turn % 3 == 2) begin
            cfg_access(1'b1, probe_address[k], probe_value[k], data, aborted);
          end
          else begin
            cfg_access(1'b0, ADDR_STATUS, 32'h0, data, aborted);
          end
          turn++;
        end
      end
      begin
        wait (link0_count >= trigger);
        async_offset();
        $display("both resets after %0d beats on link 0, core reset %0d ns after cfg reset", link0_count, skew);
        stop_traffic();
        stop_poll = 1'b1;
        if (skew >= 0) begin
          fork
            pulse_cfg_reset(CFG_RESET_MINIMUM);
            begin
              #(skew * 1.0 + 0.011);
              pulse_core_reset(core_reset_minimum);
            end
          join
        end
        else begin
          fork
            pulse_core_reset(core_reset_minimum);
            begin
              #(-skew * 1.0 + 0.011);
              pulse_cfg_reset(CFG_RESET_MINIMUM);
            end
          join
        end
      end
    join
    set_upl_mode(UPL_READY);
    expect_uplink(0, reading0_uplink_end);
    check_reset_values("after both resets");
    cfg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after both resets");

    run_setup_after_reset();
    start_traffic(1'b1);
    wait_uplink_done();
    cfg_expect(ADDR_READINGS, 32'd1, 32'hFFFF, "readings after both resets");
  endtask

  // MAIN
  initial begin : main
    logic [31:0] seed_word;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("upl_stall_pct=%d", upl_stall_pct));
    void'($value$plusargs("sweep_step=%d", sweep_step));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("link_lead=%d", link_lead));
    if (sweep_step < 1) begin
      sweep_step = 1;
    end
    seed_word = 32'(seed) * 32'h9E3779B1 + 32'h7F4A7C15;
    main_random = (seed_word == 0) ? 32'h1 : seed_word;
    upl_random = xorshift(main_random ^ 32'h5bd1e995);
    cfg_random = xorshift(main_random ^ 32'h1b873593);
    angle_random = xorshift(main_random ^ 32'hcc9e2d51);

    case (test_name)
      "uplink_stall", "core_reset", "cfg_reset", "both_resets", "skew": case_name = "workload";
      default: case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    if (upl_stall_pct < 0) begin
      case (test_name)
        "badpackets", "badpixels", "both_resets", "tagwrap": upl_stall_pct = 25;
        "skew": upl_stall_pct = 30;
        default: upl_stall_pct = 0;
      endcase
    end
    if (upl_stall_pct > 0 && test_name != "both_resets") begin
      upl_mode = UPL_RANDOM;
    end
    for (int m = 0; m < MODULES; m++) begin
      link_first[m] = 0;
      link_end[m] = 0;
      link_lap_count[m] = 1;
      link_start_strobe[m] = 0;
      link_packets[m] = 0;
      reading0_link_end[m] = 0;
    end
    clear_reading_record();
    $display("test %s, case %s, seed %0d, clk period %0.3f ns, uplink stall %0d%%",
             test_name, case_name, seed, period_ns, upl_stall_pct);
    load_case();

    case (test_name)
      "workload": run_case("reading_cycles");
      "slowlinks": run_case("slowlinks_reading_cycles");
      "badpackets", "deadlink", "strobes", "badpixels", "latecrc", "regs": run_case("");
      "longrun", "tagwrap", "tagbehind", "padclose", "calfill": run_case("");
      "skew": run_skew();
      "uplink_stall": run_uplink_stall();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "both_resets": run_both_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
