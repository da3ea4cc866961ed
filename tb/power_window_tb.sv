`timescale 1ns/1ps

module power_window_tb;

  import raja_pkg::*;

  // LIMITS AND TIMING
  localparam int LINK_DEPTH = 16384;
  localparam int UPLINK_DEPTH = 32768;
  localparam int TRANSFER_DEPTH = 8192;
  localparam int STROBE_DEPTH = 256;
  localparam int PACKETS_PER_READING = ROWS * LAYERS;

  localparam real CFG_PERIOD = 10.0;
  localparam real CFG_PHASE = 3.3;
  localparam int TRANSFER_LIMIT = 4000;   // cfg_clk cycles a transfer may wait
  localparam int READING_LIMIT = 20000;   // core cycles from the strobe to the last uplink beat
  localparam longint MAX_CYCLES = 200000;
  localparam logic [15:0] ADDR_STATUS = 16'h8003;
  localparam logic [15:0] ADDR_READINGS = 16'h8005;

  // The idle window opens DRAIN_CYCLES after the last uplink beat and lasts
  // IDLE_CYCLES. In an RTL run the chip's last register settles three cycles
  // after that beat, so the margin is wide.
  localparam int DRAIN_CYCLES = 1000;
  localparam int IDLE_CYCLES = 7000;

  // RUN OPTIONS
  string test_name = "window";
  string case_name = "workload";
  string case_dir = "";
  real period_ns = 0.709;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  real clk_high = 0.354;
  real clk_low = 0.355;
  longint cycle = 0;
  logic core_running = 1'b0;

  // DUT PORTS
  logic [47:0] link_tdata [MODULES];
  logic        link_tvalid [MODULES];
  logic        link_tlast [MODULES];
  logic        link_tready [MODULES];
  logic [127:0] upl_tdata;
  logic         upl_tvalid;
  logic         upl_tlast;
  logic         upl_tready = 1'b1;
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
  logic [51:0]  setup_transfers [TRANSFER_DEPTH];
  logic [39:0]  strobes [STROBE_DEPTH];
  logic [131:0] uplink_beats [UPLINK_DEPTH];
  int link_count [MODULES];
  int reading_link_end [MODULES];
  int strobe_count = 0;
  int uplink_count = 0;
  int setup_count = 0;
  int reading_uplink_end = 0;

  // RESULTS
  int errors = 0;
  int messages = 0;
  int upl_index = 0;                      // uplink beats accepted

  task automatic fail(input string message);
    errors++;
    messages++;
    if (messages <= 40) begin
      $display("ERROR %0t cycle %0d: %s", $realtime, cycle, message);
    end
  endtask

  task automatic finish_run();
    $display("summary: test %s case %s, %0d errors, %0d of %0d uplink beats compared",
             test_name, case_name, errors, upl_index, reading_uplink_end);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fatal(input string message);
    fail(message);
    finish_run();
  endtask

  // CLOCK GENERATION
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    clk_high = high_ps / 1000.0;
    clk_low = (period_ps - high_ps) / 1000.0;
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
    if (cycle == MAX_CYCLES) begin
      fatal($sformatf("watchdog: run longer than %0d cycles", MAX_CYCLES));
    end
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
  // Every link plays the beats of the case's first reading once, at a beat a
  // cycle, and then holds tvalid low with its last beat on tdata.
  logic [MODULES-1:0] link_enable = '0;
  logic [MODULES-1:0] link_restart = '0;
  logic load_request = 1'b0;
  logic [MODULES-1:0] link_loaded = '0;
  int link_accepted [MODULES];
  int link_position [MODULES];
  logic [MODULES-1:0] link_finished;

  for (genvar m = 0; m < MODULES; m++) begin : g_link
    link_driver #(.DEPTH(LINK_DEPTH)) u_driver (
      .clk        (clk),
      .enable     (link_enable[m]),
      .restart    (link_restart[m]),
      .first_beat (0),
      .end_beat   (reading_link_end[m]),
      .laps       (1),
      .lap_crc    (128'h0),
      .tready     (link_tready[m]),
      .tvalid     (link_tvalid[m]),
      .tlast      (link_tlast[m]),
      .tdata      (link_tdata[m]),
      .accepted   (link_accepted[m]),
      .position   (link_position[m]),
      .finished   (link_finished[m])
    );

    // The first reading ends with the link's 64th packet.
    initial begin
      int packets;
      reading_link_end[m] = 0;
      wait (load_request);
      u_driver.load($sformatf("%s/link%0d.hex", case_dir, m), link_count[m]);
      packets = 0;
      for (int i = 0; i < link_count[m] && i < LINK_DEPTH; i++) begin
        if (u_driver.beats[i][48]) begin
          packets++;
          if (packets == PACKETS_PER_READING) begin
            reading_link_end[m] = i + 1;
            break;
          end
        end
      end
      link_loaded[m] = 1'b1;
    end
  end

  // CASE LOADING
  task automatic load_case();
    case_dir = {"tests/cases/", case_name};
    for (int i = 0; i < 14; i++) begin
      counts[i] = '0;
    end
    $readmemh({case_dir, "/counts.hex"}, counts);
    for (int m = 0; m < MODULES; m++) begin
      link_count[m] = int'(counts[m]);
      if (link_count[m] > LINK_DEPTH || link_count[m] == 0) begin
        fatal($sformatf("case %s: link %0d has %0d beats", case_name, m, link_count[m]));
      end
    end
    strobe_count = int'(counts[8]);
    uplink_count = int'(counts[9]);
    setup_count = int'(counts[10]);

    // Laps, second outcomes and held links would change what one reading is.
    if (counts[13] != 0) begin
      fatal($sformatf("case %s has options, which this bench does not take", case_name));
    end
    if (strobe_count == 0 || strobe_count > STROBE_DEPTH || uplink_count == 0 || uplink_count > UPLINK_DEPTH
        || setup_count > TRANSFER_DEPTH) begin
      fatal($sformatf("case %s: %0d strobes, %0d uplink beats, %0d setup transfers",
                      case_name, strobe_count, uplink_count, setup_count));
    end
    $readmemh({case_dir, "/strobes.hex"}, strobes, 0, strobe_count - 1);
    $readmemh({case_dir, "/uplink.hex"}, uplink_beats, 0, uplink_count - 1);
    if (setup_count > 0) begin
      $readmemh({case_dir, "/setup.hex"}, setup_transfers, 0, setup_count - 1);
    end
    if (strobes[0][39:24] != 16'd0) begin
      fatal($sformatf("case %s: the first strobe waits for %0d link beats", case_name, strobes[0][39:24]));
    end

    reading_uplink_end = 0;
    begin
      int packets;
      packets = 0;
      for (int i = 0; i < uplink_count; i++) begin
        if (uplink_beats[i][130:129] != 2'b00) begin
          fatal($sformatf("case %s: uplink entry %0d is not listed beat by beat", case_name, i));
        end
        if (uplink_beats[i][128]) begin
          packets++;
          if (packets == PACKETS_PER_READING) begin
            reading_uplink_end = i + 1;
            break;
          end
        end
      end
    end
    if (reading_uplink_end == 0) begin
      fatal($sformatf("case %s holds no whole reading on the uplink", case_name));
    end

    load_request = 1'b1;
    wait (&link_loaded);
    for (int m = 0; m < MODULES; m++) begin
      if (reading_link_end[m] == 0) begin
        fatal($sformatf("case %s: link %0d holds no whole reading", case_name, m));
      end
    end
    $display("case %s: first reading of %0d beats on link 0, %0d uplink beats, %0d setup transfers",
             case_name, reading_link_end[0], reading_uplink_end, setup_count);
  endtask

  // REGISTER PORT
  // One access at a time. The bench drives and samples the port on falling
  // edges of cfg_clk, away from the chip's sampling edge.
  task automatic cfg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge cfg_clk);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < TRANSFER_LIMIT);
    if (cfg_ack !== 1'b1) begin
      fatal($sformatf("register transfer to %h not acknowledged within %0d cfg_clk cycles", address, TRANSFER_LIMIT));
    end
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < TRANSFER_LIMIT);
    if (cfg_ack !== 1'b0) begin
      fatal($sformatf("cfg_ack to %h still high %0d cfg_clk cycles after the request fell", address, TRANSFER_LIMIT));
    end
  endtask

  // op 1 write, 2 read and compare, 3 wait for STATUS bit 3 (fill busy) to clear
  task automatic run_setup();
    for (int i = 0; i < setup_count; i++) begin
      logic [3:0] op;
      logic [15:0] address;
      logic [31:0] data;
      logic [31:0] read_data;
      op = setup_transfers[i][51:48];
      address = setup_transfers[i][47:32];
      data = setup_transfers[i][31:0];
      case (op)
        4'd1: cfg_access(1'b1, address, data, read_data);
        4'd2: begin
          cfg_access(1'b0, address, 32'h0, read_data);
          if (read_data !== data) begin
            fail($sformatf("setup transfer %0d: register %h read %h, expected %h", i, address, read_data, data));
          end
        end
        4'd3: begin
          int polls;
          polls = 0;
          do begin
            cfg_access(1'b0, ADDR_STATUS, 32'h0, read_data);
            polls++;
          end while (read_data[3] && polls < 1000);
          if (read_data[3]) begin
            fail($sformatf("setup transfer %0d: calibration fill still busy after %0d polls", i, polls));
          end
        end
        default: fatal($sformatf("setup transfer %0d: op %0d is not taken by this bench", i, op));
      endcase
    end
  endtask

  // UPLINK COMPARISON
  realtime strobe_time = 0.0;
  realtime last_beat_time = 0.0;
  logic reading_done = 1'b0;

  always @(posedge clk) begin
    if (core_running) begin
      if ($isunknown(upl_tvalid)) begin
        fail("upl_tvalid unknown");
      end
      else if (upl_tvalid && upl_tready) begin
        if (upl_index >= reading_uplink_end) begin
          fail($sformatf("uplink beat %0d past the reading's %0d: last=%0b data=%h",
                         upl_index, reading_uplink_end, upl_tlast, upl_tdata));
        end
        else if ({upl_tlast, upl_tdata} !== uplink_beats[upl_index][128:0]) begin
          fail($sformatf("uplink beat %0d: expected last=%0b data=%h, got last=%0b data=%h", upl_index,
                         uplink_beats[upl_index][128], uplink_beats[upl_index][127:0], upl_tlast, upl_tdata));
        end
        upl_index++;
        if (upl_index == reading_uplink_end) begin
          last_beat_time = $realtime;
          reading_done = 1'b1;
        end
      end
    end
  end

  // IDLE WINDOW CHECKS
  // The window opens on a falling edge, so each of its IDLE_CYCLES rising
  // edges samples a cycle inside it, and the last one closes it.
  logic idle_window = 1'b0;
  int idle_edges = 0;
  realtime idle_from = 0.0;
  realtime idle_to = 0.0;

  always @(posedge clk) begin
    if (idle_window) begin
      for (int m = 0; m < MODULES; m++) begin
        if (link_tvalid[m] !== 1'b0) begin
          fail($sformatf("link %0d beat offered in the idle window", m));
        end
      end
      if (rdg_strobe !== 1'b0) begin
        fail("strobe in the idle window");
      end
      if (cfg_req !== 1'b0 || cfg_ack !== 1'b0) begin
        fail($sformatf("register request in the idle window (cfg_req %b, cfg_ack %b, address %h)",
                       cfg_req, cfg_ack, cfg_addr));
      end
      if (upl_tvalid !== 1'b0) begin
        fail("uplink beat in the idle window");
      end
      if (upl_tready !== 1'b1) begin
        fail("upl_tready low in the idle window");
      end
      idle_edges++;
      if (idle_edges == IDLE_CYCLES) begin
        idle_window = 1'b0;
        idle_to = $realtime;
      end
    end
  end

  // ONE READING
  // Bench controls change on the falling edge, away from sampling.
  task automatic run_reading();
    longint start;
    @(negedge clk);
    link_restart = '1;
    @(negedge clk);
    link_restart = '0;
    rdg_strobe = 1'b1;
    rdg_angle = strobes[0][23:0];
    @(posedge clk);
    strobe_time = $realtime;
    start = cycle;
    @(negedge clk);
    rdg_strobe = 1'b0;
    link_enable = '1;

    while (!reading_done) begin
      @(posedge clk);
      if (cycle - start > READING_LIMIT) begin
        fatal($sformatf("only %0d of %0d uplink beats within %0d cycles of the strobe",
                        upl_index, reading_uplink_end, READING_LIMIT));
      end
    end
    $display("reading: strobe at %0.3f ns, last uplink beat at %0.3f ns, %0d cycles",
             strobe_time, last_beat_time, cycle - start);
    for (int m = 0; m < MODULES; m++) begin
      if (!link_finished[m] || link_accepted[m] != reading_link_end[m]) begin
        fail($sformatf("link %0d: %0d of %0d beats accepted by the last uplink beat",
                       m, link_accepted[m], reading_link_end[m]));
      end
    end
  endtask

  // IDLE STRETCH
  task automatic run_idle();
    repeat (DRAIN_CYCLES) @(posedge clk);
    idle_from = $realtime;
    @(negedge clk);
    idle_window = 1'b1;
    fork
      wait (idle_edges == IDLE_CYCLES);

      // The must-fail run: a register read in the middle of the window
      if (test_name == "idle_read") begin
        logic [31:0] data;
        wait (idle_edges == IDLE_CYCLES / 2);
        cfg_access(1'b0, ADDR_STATUS, 32'h0, data);
      end
    join
  endtask

  // MAIN
  initial begin : main
    logic [31:0] readings;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (test_name != "window" && test_name != "idle_read") begin
      fatal($sformatf("unknown test %s", test_name));
    end
    $display("test %s, case %s, clk period %0.3f ns", test_name, case_name, period_ns);
    load_case();

    // Power-up, the config domain released first
    #(20 * CFG_PERIOD + 0.137);
    cfg_rst_n = 1'b1;
    #(1.1);
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    core_running = 1'b1;

    run_setup();
    run_reading();
    run_idle();

    cfg_access(1'b0, ADDR_READINGS, 32'h0, readings);
    if (readings[15:0] != 16'd1) begin
      fail($sformatf("READINGS read %0d after the reading, expected 1", readings[15:0]));
    end

    $display("FIGURE reading_from_ns %0.3f", strobe_time);
    $display("FIGURE reading_to_ns %0.3f", last_beat_time);
    $display("FIGURE idle_from_ns %0.3f", idle_from);
    $display("FIGURE idle_to_ns %0.3f", idle_to);
    finish_run();
  end

endmodule
