`timescale 1ns/1ps

module reset_x_top_tb;

  import raja_pkg::*;

  // CLOCKS
  localparam real CLK_PERIOD = 0.709;
  localparam real CFG_PERIOD = 10.0;
  localparam real CFG_PHASE = 3.3;

  // RESET LENGTHS AND WINDOWS
  localparam int CORE_RESET_CLK_EDGES = 64;
  localparam int CORE_RESET_CFG_EDGES = 6;
  localparam int CFG_RESET_CFG_EDGES = 4;
  localparam int PREAMBLE_CFG_EDGES = 2;     // reset inputs X before they fall
  localparam int CORE_QUIET_EDGE = 7;        // clk edge after the fall from which tready and tvalid are 0
  localparam int CFG_QUIET_EDGE = 5;         // cfg_clk edge after the fall from which cfg_ack is 0

  int check_cycles = 400;                    // clk cycles checked after both resets end

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'bx;
  logic cfg_rst_n = 1'bx;

  initial begin
    forever begin
      #(CLK_PERIOD / 2.0) clk = ~clk;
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

  // IDLE INPUTS
  logic [LINK_BITS-1:0]   link_tdata [MODULES];
  logic [MODULES-1:0]     link_tvalid = '0;
  logic [MODULES-1:0]     link_tlast = '0;
  wire  [MODULES-1:0]     link_tready;
  wire  [UPLINK_BITS-1:0] upl_tdata;
  wire                    upl_tvalid;
  wire                    upl_tlast;
  logic                   upl_tready = 1'b1;
  logic                   rdg_strobe = 1'b0;
  logic [23:0]            rdg_angle = '0;
  logic                   cfg_req = 1'b0;
  logic                   cfg_we = 1'b0;
  logic [15:0]            cfg_addr = '0;
  logic [31:0]            cfg_wdata = '0;
  wire                    cfg_ack;
  wire  [31:0]            cfg_rdata;
  logic                   scan_en = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [SCAN_TOP_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_TOP_CHAINS-1:0] scan_out;

  initial begin
    for (int m = 0; m < MODULES; m++) begin
      link_tdata[m] = '0;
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
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CONTROL OUTPUTS
  // Top ports first, then the partitions' own control outputs, which are
  // read at their instance pins so that a netlist run sees the same nets.
  localparam int PORT_CONTROLS = MODULES + 3;
  localparam int COR_CONTROLS = 5;
  localparam int CONTROLS = PORT_CONTROLS + CORS * COR_CONTROLS + 3;

  wire [CONTROLS-1:0] controls;
  string control_names [CONTROLS];

  assign controls[MODULES-1:0] = link_tready;
  assign controls[MODULES] = upl_tvalid;
  assign controls[MODULES+1] = upl_tlast;
  assign controls[MODULES+2] = cfg_ack;

  assign controls[PORT_CONTROLS+0*COR_CONTROLS +: COR_CONTROLS] =
    {dut.u_cor0.reg_done, dut.u_cor0.edge_e_valid, dut.u_cor0.edge_w_valid, dut.u_cor0.out_end, dut.u_cor0.out_valid};
  assign controls[PORT_CONTROLS+1*COR_CONTROLS +: COR_CONTROLS] =
    {dut.u_cor1.reg_done, dut.u_cor1.edge_e_valid, dut.u_cor1.edge_w_valid, dut.u_cor1.out_end, dut.u_cor1.out_valid};
  assign controls[PORT_CONTROLS+2*COR_CONTROLS +: COR_CONTROLS] =
    {dut.u_cor2.reg_done, dut.u_cor2.edge_e_valid, dut.u_cor2.edge_w_valid, dut.u_cor2.out_end, dut.u_cor2.out_valid};
  assign controls[PORT_CONTROLS+3*COR_CONTROLS +: COR_CONTROLS] =
    {dut.u_cor3.reg_done, dut.u_cor3.edge_e_valid, dut.u_cor3.edge_w_valid, dut.u_cor3.out_end, dut.u_cor3.out_valid};
  assign controls[CONTROLS-1 -: 3] = {dut.u_pkr.upl_tlast, dut.u_pkr.upl_tvalid, dut.u_pkr.release_valid};

  initial begin
    static string cor_names [COR_CONTROLS] = '{"out_valid", "out_end", "edge_w_valid", "edge_e_valid", "reg_done"};
    for (int m = 0; m < MODULES; m++) begin
      control_names[m] = $sformatf("lnk%0d_tready", m);
    end
    control_names[MODULES] = "upl_tvalid";
    control_names[MODULES+1] = "upl_tlast";
    control_names[MODULES+2] = "cfg_ack";
    for (int k = 0; k < CORS; k++) begin
      for (int i = 0; i < COR_CONTROLS; i++) begin
        control_names[PORT_CONTROLS + k*COR_CONTROLS + i] = $sformatf("u_cor%0d.%s", k, cor_names[i]);
      end
    end
    control_names[CONTROLS-3] = "u_pkr.release_valid";
    control_names[CONTROLS-2] = "u_pkr.upl_tvalid";
    control_names[CONTROLS-1] = "u_pkr.upl_tlast";
  end

  // RESET SEQUENCE
  // After an unknown start each reset falls and rises as soon as its minimum
  // length has passed, counted in edges of the clock named. By default both
  // fall together; +cfg_lead=N lets cfg_rst_n fall N cfg_clk edges earlier.
  int cfg_lead = 0;
  int clk_edges = 0;
  int cfg_edges = 0;
  logic core_in_reset = 1'b0;
  logic cfg_in_reset = 1'b0;
  logic resets_done = 1'b0;
  int core_fall_clk = 0;
  int core_fall_cfg = 0;
  int cfg_fall_cfg = 0;

  always @(posedge clk) begin
    clk_edges++;
  end

  always @(posedge cfg_clk) begin
    cfg_edges++;
  end

  initial begin
    void'($value$plusargs("check_cycles=%d", check_cycles));
    void'($value$plusargs("cfg_lead=%d", cfg_lead));
    repeat (PREAMBLE_CFG_EDGES) @(posedge cfg_clk);
    #(CLK_PERIOD / 4.0);

    fork
      begin
        cfg_rst_n = 1'b0;
        cfg_in_reset = 1'b1;
        cfg_fall_cfg = cfg_edges;
        wait (cfg_edges - cfg_fall_cfg >= CFG_RESET_CFG_EDGES);
        #(CLK_PERIOD / 4.0);
        cfg_rst_n = 1'b1;
        cfg_in_reset = 1'b0;
        $display("cfg_rst_n low for %0d cfg_clk edges, released at %0t", cfg_edges - cfg_fall_cfg, $realtime);
      end
      begin
        if (cfg_lead > 0) begin
          repeat (cfg_lead) @(posedge cfg_clk);
          #(CLK_PERIOD / 4.0);
        end
        rst_n = 1'b0;
        core_in_reset = 1'b1;
        core_fall_clk = clk_edges;
        core_fall_cfg = cfg_edges;
        wait (clk_edges - core_fall_clk >= CORE_RESET_CLK_EDGES && cfg_edges - core_fall_cfg >= CORE_RESET_CFG_EDGES);
        #(CLK_PERIOD / 4.0);
        rst_n = 1'b1;
        core_in_reset = 1'b0;
        $display("rst_n low for %0d clk and %0d cfg_clk edges, released at %0t",
                 clk_edges - core_fall_clk, cfg_edges - core_fall_cfg, $realtime);
      end
    join
    resets_done = 1'b1;

    repeat (check_cycles) @(posedge clk);
    finish_run();
  end

  // CHECKS
  // X or Z after the resets is an error. A 1 with idle inputs, or a port not
  // yet quiet during a reset, only differs from the port description and is
  // listed without failing the run.
  int unknown [CONTROLS];
  int active [CONTROLS];
  int loud_cycles = 0;
  int checked_cycles = 0;

  always @(negedge clk) begin
    if (resets_done) begin
      checked_cycles++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i])) begin
          if (unknown[i] == 0) begin
            $display("%s is %b at %0t, %0d clk cycles after the resets", control_names[i], controls[i], $realtime, checked_cycles);
          end
          unknown[i]++;
        end
        else if (controls[i] !== 1'b0) begin
          if (active[i] == 0) begin
            $display("note: %s is 1 at %0t with idle inputs", control_names[i], $realtime);
          end
          active[i]++;
        end
      end
    end
  end

  // Ports that the port description holds at 0 from a given edge of a reset
  always @(negedge clk) begin
    if (core_in_reset && clk_edges - core_fall_clk >= CORE_QUIET_EDGE) begin
      if (link_tready !== '0 || upl_tvalid !== 1'b0) begin
        if (loud_cycles == 0) begin
          $display("note: during core reset at %0t, tready %b, upl_tvalid %b", $realtime, link_tready, upl_tvalid);
        end
        loud_cycles++;
      end
    end
    if (cfg_in_reset && cfg_edges - cfg_fall_cfg >= CFG_QUIET_EDGE && cfg_ack !== 1'b0) begin
      if (loud_cycles == 0) begin
        $display("note: during cfg reset at %0t, cfg_ack %b", $realtime, cfg_ack);
      end
      loud_cycles++;
    end
  end

  // END
  task automatic finish_run();
    int errors;
    int notes;
    errors = 0;
    notes = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] > 0 || active[i] > 0) begin
        $display("%s: %0d cycles X or Z, %0d cycles at 1", control_names[i], unknown[i], active[i]);
      end
      errors += unknown[i];
      notes += (active[i] > 0);
    end
    $display("summary: %0d control outputs over %0d cycles, %0d errors, %0d outputs at 1 with idle inputs, %0d cycles not quiet in reset",
             CONTROLS, checked_cycles, errors, notes, loud_cycles);
    if (errors == 0) begin
      $display("RESET X PASS");
    end
    else begin
      $error("RESET X FAIL");
    end
    $finish;
  endtask

endmodule
