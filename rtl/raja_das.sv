// Raja-DAS top level: link ingress, reading sequencer, register port and the five partitions.
module raja_das
  import raja_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         cfg_clk,
  input  logic                         cfg_rst_n,

  input  logic [LINK_BITS-1:0]         lnk0_tdata,
  input  logic                         lnk0_tvalid,
  input  logic                         lnk0_tlast,
  output logic                         lnk0_tready,

  input  logic [LINK_BITS-1:0]         lnk1_tdata,
  input  logic                         lnk1_tvalid,
  input  logic                         lnk1_tlast,
  output logic                         lnk1_tready,

  input  logic [LINK_BITS-1:0]         lnk2_tdata,
  input  logic                         lnk2_tvalid,
  input  logic                         lnk2_tlast,
  output logic                         lnk2_tready,

  input  logic [LINK_BITS-1:0]         lnk3_tdata,
  input  logic                         lnk3_tvalid,
  input  logic                         lnk3_tlast,
  output logic                         lnk3_tready,

  input  logic [LINK_BITS-1:0]         lnk4_tdata,
  input  logic                         lnk4_tvalid,
  input  logic                         lnk4_tlast,
  output logic                         lnk4_tready,

  input  logic [LINK_BITS-1:0]         lnk5_tdata,
  input  logic                         lnk5_tvalid,
  input  logic                         lnk5_tlast,
  output logic                         lnk5_tready,

  input  logic [LINK_BITS-1:0]         lnk6_tdata,
  input  logic                         lnk6_tvalid,
  input  logic                         lnk6_tlast,
  output logic                         lnk6_tready,

  input  logic [LINK_BITS-1:0]         lnk7_tdata,
  input  logic                         lnk7_tvalid,
  input  logic                         lnk7_tlast,
  output logic                         lnk7_tready,

  output logic [UPLINK_BITS-1:0]       upl_tdata,
  output logic                         upl_tvalid,
  output logic                         upl_tlast,
  input  logic                         upl_tready,

  input  logic                         rdg_strobe,
  input  logic [23:0]                  rdg_angle,

  input  logic                         cfg_req,
  input  logic                         cfg_we,
  input  logic [CFG_ADDR_BITS-1:0]     cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]     cfg_wdata,
  output logic                         cfg_ack,
  output logic [CFG_DATA_BITS-1:0]     cfg_rdata,

  input  logic                         scan_en,
  input  logic                         scan_mode,
  input  logic [SCAN_TOP_CHAINS-1:0]   scan_in,
  output logic [SCAN_TOP_CHAINS-1:0]   scan_out
);

  localparam int OWN_SCAN_FIRST = CORS * SCAN_COR_CHAINS + SCAN_PKR_CHAINS;

  typedef struct packed {
    logic                     half;
    logic [5:0]               col;
    logic [L-1:0]             lanes;
    logic [L*SAMPLE_BITS-1:0] sample;
    logic [L-1:0]             bad;
    logic [4:0]               row;
    logic                     layer;
    logic                     flush;
  } cor_input_t;

  typedef struct packed {
    logic                     half;
    logic [5:0]               col;
    logic [L-1:0]             lanes;
    logic [4:0]               row;
    logic                     layer;
    logic                     flush;
  } slot_t;

  typedef struct packed {
    logic                     we;
    logic [13:0]              addr;
    logic [31:0]              wdata;
  } cor_request_t;

  typedef struct packed {
    logic [4:0]               row;
    logic                     layer;
    logic [L-1:0]             lanes;
    logic [L*7-1:0]           col;
    logic [L*OUTPUT_BITS-1:0] data;
    logic                     last;
  } cor_output_t;

  // RESET SYNCHRONIZERS AND TREES
  // Every link has a reset branch of its own, because the links span the die,
  // and so has each COR's group of outgoing pipelines (edges, answers and
  // outputs to the packer). Pipelines and relays carry their reset along with
  // their valid bits, starting from the branch at their source.
  logic                      core_rst_sync_n;
  logic                      cfg_rst_sync_n;
  logic [2*CORS+MODULES+1:0] core_rst_n;
  logic [0:0]                front_rst_n;
  logic [CORS-1:0]           cor_rst_n;
  logic                      pkr_rst_n;
  logic [MODULES-1:0]        ingress_rst_n;
  logic                      control_rst_n;
  logic [CORS-1:0]           outgoing_rst_n;

  reset_sync u_reset_sync_core (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_n       (core_rst_sync_n)
  );

  reset_tree #(
    .BRANCHES      (2 * CORS + MODULES + 2),
    .BRANCH_STAGES (2)
  ) u_reset_tree_core (
    .clk       (clk),
    .rst_in_n  (core_rst_sync_n),
    .rst_out_n (core_rst_n)
  );

  assign cor_rst_n = core_rst_n[CORS-1:0];
  assign pkr_rst_n = core_rst_n[CORS];
  assign ingress_rst_n = core_rst_n[CORS+1 +: MODULES];
  assign control_rst_n = core_rst_n[CORS+MODULES+1];
  assign outgoing_rst_n = core_rst_n[CORS+MODULES+2 +: CORS];

  reset_sync u_reset_sync_cfg (
    .clk         (cfg_clk),
    .rst_async_n (cfg_rst_n),
    .rst_n       (cfg_rst_sync_n)
  );

  reset_tree #(
    .BRANCHES      (1),
    .BRANCH_STAGES (1)
  ) u_reset_tree_cfg (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_sync_n),
    .rst_out_n (front_rst_n)
  );

  // LINK PINS
  logic [LINK_BITS-1:0] link_tdata [MODULES];
  logic [MODULES-1:0]   link_tvalid;
  logic [MODULES-1:0]   link_tlast;
  logic [MODULES-1:0]   link_tready;

  assign link_tdata[0] = lnk0_tdata;
  assign link_tvalid[0] = lnk0_tvalid;
  assign link_tlast[0] = lnk0_tlast;
  assign lnk0_tready = link_tready[0];
  assign link_tdata[1] = lnk1_tdata;
  assign link_tvalid[1] = lnk1_tvalid;
  assign link_tlast[1] = lnk1_tlast;
  assign lnk1_tready = link_tready[1];
  assign link_tdata[2] = lnk2_tdata;
  assign link_tvalid[2] = lnk2_tvalid;
  assign link_tlast[2] = lnk2_tlast;
  assign lnk2_tready = link_tready[2];
  assign link_tdata[3] = lnk3_tdata;
  assign link_tvalid[3] = lnk3_tvalid;
  assign link_tlast[3] = lnk3_tlast;
  assign lnk3_tready = link_tready[3];
  assign link_tdata[4] = lnk4_tdata;
  assign link_tvalid[4] = lnk4_tvalid;
  assign link_tlast[4] = lnk4_tlast;
  assign lnk4_tready = link_tready[4];
  assign link_tdata[5] = lnk5_tdata;
  assign link_tvalid[5] = lnk5_tvalid;
  assign link_tlast[5] = lnk5_tlast;
  assign lnk5_tready = link_tready[5];
  assign link_tdata[6] = lnk6_tdata;
  assign link_tvalid[6] = lnk6_tvalid;
  assign link_tlast[6] = lnk6_tlast;
  assign lnk6_tready = link_tready[6];
  assign link_tdata[7] = lnk7_tdata;
  assign link_tvalid[7] = lnk7_tvalid;
  assign link_tlast[7] = lnk7_tlast;
  assign lnk7_tready = link_tready[7];

  // READING SEQUENCER
  logic               run;
  logic [23:0]        timeout;
  logic [MODULES-1:0] push_event;
  logic [MODULES-1:0] push_report;
  logic [MODULES-1:0] owing_report;
  logic               release_valid;
  logic [3:0]         release_slot;
  logic               release_seen;
  logic [3:0]         release_seen_slot;
  logic               release_rst_n;

  logic               admit_valid;
  logic               admit_half;
  logic [5:0]         admit_col;
  logic [1:0]         admit_lanes;
  logic [4:0]         admit_row;
  logic               admit_layer;
  logic               admit_flush;

  logic [1:0]         open_reading;
  logic               open_valid;
  logic [1:0]         open_tag;
  logic [23:0]        open_angle;
  logic               next_valid;
  logic [1:0]         next_tag;
  logic [23:0]        next_angle;
  logic [1:0]         last_tag;
  logic [23:0]        last_angle;
  logic               close_valid;
  logic [MODULES-1:0] close_links;
  logic [1:0]         close_reading;
  logic               strobe_drop;
  logic               reading_done;
  logic [1:0]         strobes_queued;

  // slot release relay, reset from the packer's side
  always_ff @(posedge clk) begin
    release_rst_n <= pkr_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!release_rst_n) begin
      release_seen <= 1'b0;
    end else begin
      release_seen <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_seen_slot <= release_slot;
  end

  reading_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (control_rst_n),
    .scan_en        (scan_en),
    .rdg_strobe     (rdg_strobe),
    .rdg_angle      (rdg_angle),
    .run            (run),
    .timeout        (timeout),
    .push_event     (push_report),
    .owing          (owing_report),
    .release_valid  (release_seen),
    .release_slot   (release_seen_slot),
    .admit_valid    (admit_valid),
    .admit_half     (admit_half),
    .admit_col      (admit_col),
    .admit_lanes    (admit_lanes),
    .admit_row      (admit_row),
    .admit_layer    (admit_layer),
    .admit_flush    (admit_flush),
    .open_reading   (open_reading),
    .open_valid     (open_valid),
    .open_tag       (open_tag),
    .open_angle     (open_angle),
    .next_valid     (next_valid),
    .next_tag       (next_tag),
    .next_angle     (next_angle),
    .last_tag       (last_tag),
    .last_angle     (last_angle),
    .close_valid    (close_valid),
    .close_links    (close_links),
    .close_reading  (close_reading),
    .strobe_drop    (strobe_drop),
    .reading_done   (reading_done),
    .strobes_queued (strobes_queued)
  );

  // LINK INGRESS
  // Each ingress unit takes the readings, closures and admitted slots of the
  // sequencer through a register of its own here and a second one inside the
  // unit. Its events come back through two registers, so that no signal
  // crosses the distance between the control region and a link in one cycle.
  // The relay takes a copy of the control reset, the event registers copies
  // of the link's reset, each standing with the registers it clears.
  logic [L*SAMPLE_BITS-1:0] lane_sample [MODULES];
  logic [L-1:0]             lane_bad [MODULES];
  logic [MODULES-1:0]       status_valid;
  logic [MODULES-1:0]       status_error;
  logic [MODULES-1:0]       error_event;
  logic [MODULES-1:0]       timeout_event;
  logic [MODULES-1:0]       owing;

  for (genvar m = 0; m < MODULES; m++) begin : g_link
    logic [1:0] relay_open_reading;
    logic       relay_open_valid;
    logic [1:0] relay_open_tag;
    logic       relay_next_valid;
    logic [1:0] relay_next_tag;
    logic       relay_close;
    logic [1:0] relay_close_reading;
    logic       relay_admit;
    logic [1:0] relay_admit_lanes;
    logic       relay_rst_n;

    always_ff @(posedge clk) begin
      relay_rst_n <= control_rst_n;
    end

    always_ff @(posedge clk) begin
      if (!relay_rst_n) begin
        relay_open_reading <= '0;
        relay_open_valid <= 1'b0;
        relay_next_valid <= 1'b0;
        relay_close <= 1'b0;
        relay_admit <= 1'b0;
      end else begin
        relay_open_reading <= open_reading;
        relay_open_valid <= open_valid;
        relay_next_valid <= next_valid;
        relay_close <= close_valid && close_links[m];
        relay_admit <= admit_valid && !admit_flush && admit_half == m[0];
      end
    end

    always_ff @(posedge clk) begin
      relay_open_tag <= open_tag;
      relay_next_tag <= next_tag;
      relay_close_reading <= close_reading;
      relay_admit_lanes <= admit_lanes;
    end

    link_ingress u_ingress (
      .clk           (clk),
      .rst_n         (ingress_rst_n[m]),
      .scan_en       (scan_en),
      .lnk_tdata     (link_tdata[m]),
      .lnk_tvalid    (link_tvalid[m]),
      .lnk_tlast     (link_tlast[m]),
      .lnk_tready    (link_tready[m]),
      .open_reading  (relay_open_reading),
      .open_valid    (relay_open_valid),
      .open_tag      (relay_open_tag),
      .next_valid    (relay_next_valid),
      .next_tag      (relay_next_tag),
      .close_valid   (relay_close),
      .close_reading (relay_close_reading),
      .admit_valid   (relay_admit),
      .admit_lanes   (relay_admit_lanes),
      .lane_sample   (lane_sample[m]),
      .lane_bad      (lane_bad[m]),
      .push_event    (push_event[m]),
      .status_valid  (status_valid[m]),
      .status_error  (status_error[m]),
      .error_event   (error_event[m]),
      .timeout_event (timeout_event[m]),
      .owing         (owing[m])
    );
  end

  // COR INPUTS
  // Every COR takes the slot through three registers of its own, which
  // keeps it in step with the samples the ingress units register two cycles
  // after the admit.
  slot_t           admit_slot;
  logic [L-1:0]    admit_lane_mask;
  logic [CORS-1:0] cor_in_valid;
  cor_input_t      cor_in [CORS];

  for (genvar i = 0; i < L; i++) begin : g_lane_mask
    assign admit_lane_mask[i] = (i < admit_lanes);
  end

  always_comb begin
    admit_slot.half = admit_half;
    admit_slot.col = admit_col;
    admit_slot.lanes = admit_lane_mask;
    admit_slot.row = admit_row;
    admit_slot.layer = admit_layer;
    admit_slot.flush = admit_flush;
  end

  for (genvar k = 0; k < CORS; k++) begin : g_cor_input
    logic       slot_valid;
    slot_t      slot;
    cor_input_t next_input;
    cor_input_t stored_input;
    logic       gated_clk;
    logic       slot_rst_n;
    logic       input_rst_n;

    valid_pipe #(
      .WIDTH  ($bits(slot_t)),
      .STAGES (3)
    ) u_slot_pipe (
      .clk       (clk),
      .rst_n     (control_rst_n),
      .scan_en   (scan_en),
      .in_valid  (admit_valid),
      .in_data   (admit_slot),
      .out_valid (slot_valid),
      .out_data  (slot),
      .out_rst_n (slot_rst_n)
    );

    always_comb begin
      next_input.half = slot.half;
      next_input.col = slot.col;
      next_input.lanes = slot.lanes;
      next_input.row = slot.row;
      next_input.layer = slot.layer;
      next_input.flush = slot.flush;
      if (slot.flush) begin
        next_input.sample = '0;
        next_input.bad = '0;
      end else if (slot.half) begin
        next_input.sample = lane_sample[2*k+1];
        next_input.bad = lane_bad[2*k+1];
      end else begin
        next_input.sample = lane_sample[2*k];
        next_input.bad = lane_bad[2*k];
      end
    end

    always_ff @(posedge clk) begin
      input_rst_n <= slot_rst_n;
    end

    always_ff @(posedge clk) begin
      if (!input_rst_n) begin
        cor_in_valid[k] <= 1'b0;
      end else begin
        cor_in_valid[k] <= slot_valid;
      end
    end

    clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_valid),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_input <= next_input;
    end

    assign cor_in[k] = stored_input;
  end

  // EDGE EXCHANGE
  // Every neighbour pair takes two stages, so that the four CORs see the
  // same edge latency whatever their distance.
  logic [CORS-1:0]           edge_w_valid;
  logic [CORRECTED_BITS-1:0] edge_w_data [CORS];
  logic [CORS-1:0]           edge_e_valid;
  logic [CORRECTED_BITS-1:0] edge_e_data [CORS];
  logic [CORS-1:0]           nbr_w_valid;
  logic [CORRECTED_BITS-1:0] nbr_w_data [CORS];
  logic [CORS-1:0]           nbr_e_valid;
  logic [CORRECTED_BITS-1:0] nbr_e_data [CORS];

  assign nbr_w_valid[0] = 1'b0;
  assign nbr_w_data[0] = '0;
  assign nbr_e_valid[CORS-1] = 1'b0;
  assign nbr_e_data[CORS-1] = '0;

  for (genvar k = 0; k < CORS - 1; k++) begin : g_edge
    valid_pipe #(
      .WIDTH  (CORRECTED_BITS),
      .STAGES (2)
    ) u_east_going (
      .clk       (clk),
      .rst_n     (outgoing_rst_n[k]),
      .scan_en   (scan_en),
      .in_valid  (edge_e_valid[k]),
      .in_data   (edge_e_data[k]),
      .out_valid (nbr_w_valid[k+1]),
      .out_data  (nbr_w_data[k+1]),
      .out_rst_n ()
    );

    valid_pipe #(
      .WIDTH  (CORRECTED_BITS),
      .STAGES (2)
    ) u_west_going (
      .clk       (clk),
      .rst_n     (outgoing_rst_n[k+1]),
      .scan_en   (scan_en),
      .in_valid  (edge_w_valid[k+1]),
      .in_data   (edge_w_data[k+1]),
      .out_valid (nbr_e_valid[k]),
      .out_data  (nbr_e_data[k]),
      .out_rst_n ()
    );
  end

  // EVENT REPORTS
  // Two registers per link on the way back to the control region, each
  // cleared by a copy of the link's reset that stands beside it
  logic [MODULES-1:0] push_relay;
  logic [MODULES-1:0] status_valid_relay;
  logic [MODULES-1:0] status_error_relay;
  logic [MODULES-1:0] error_relay;
  logic [MODULES-1:0] timeout_relay;
  logic [MODULES-1:0] owing_relay;
  logic [MODULES-1:0] status_report_valid;
  logic [MODULES-1:0] status_report_error;
  logic [MODULES-1:0] error_report;
  logic [MODULES-1:0] timeout_report;
  logic [MODULES-1:0] event_relay_rst_n;
  logic [MODULES-1:0] event_report_rst_n;

  always_ff @(posedge clk) begin
    event_relay_rst_n <= ingress_rst_n;
    event_report_rst_n <= event_relay_rst_n;
  end

  for (genvar m = 0; m < MODULES; m++) begin : g_event
    always_ff @(posedge clk) begin
      if (!event_relay_rst_n[m]) begin
        push_relay[m] <= 1'b0;
        status_valid_relay[m] <= 1'b0;
        status_error_relay[m] <= 1'b0;
        error_relay[m] <= 1'b0;
        timeout_relay[m] <= 1'b0;
        owing_relay[m] <= 1'b0;
      end else begin
        push_relay[m] <= push_event[m];
        status_valid_relay[m] <= status_valid[m];
        status_error_relay[m] <= status_error[m];
        error_relay[m] <= error_event[m];
        timeout_relay[m] <= timeout_event[m];
        owing_relay[m] <= owing[m];
      end
    end

    always_ff @(posedge clk) begin
      if (!event_report_rst_n[m]) begin
        push_report[m] <= 1'b0;
        status_report_valid[m] <= 1'b0;
        status_report_error[m] <= 1'b0;
        error_report[m] <= 1'b0;
        timeout_report[m] <= 1'b0;
        owing_report[m] <= 1'b0;
      end else begin
        push_report[m] <= push_relay[m];
        status_report_valid[m] <= status_valid_relay[m];
        status_report_error[m] <= status_error_relay[m];
        error_report[m] <= error_relay[m];
        timeout_report[m] <= timeout_relay[m];
        owing_report[m] <= owing_relay[m];
      end
    end
  end

  // REGISTER PORT
  logic        xfer_req;
  logic        xfer_we;
  logic [15:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic        core_ack;
  logic        core_active;
  logic [31:0] core_rdata;
  logic [CORS-1:0] reg_valid;
  logic        reg_we;
  logic [13:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [CORS-1:0] reg_done;
  logic [31:0] reg_rdata [CORS];

  register_front u_register_front (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (front_rst_n[0]),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .xfer_req    (xfer_req),
    .xfer_we     (xfer_we),
    .xfer_addr   (xfer_addr),
    .xfer_wdata  (xfer_wdata),
    .core_ack    (core_ack),
    .core_active (core_active),
    .core_rdata  (core_rdata)
  );

  register_file u_register_file (
    .clk            (clk),
    .rst_n          (control_rst_n),
    .xfer_req       (xfer_req),
    .xfer_we        (xfer_we),
    .xfer_addr      (xfer_addr),
    .xfer_wdata     (xfer_wdata),
    .core_ack       (core_ack),
    .core_active    (core_active),
    .core_rdata     (core_rdata),
    .reg_valid      (reg_valid),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .run            (run),
    .timeout        (timeout),
    .reading_open   (open_valid),
    .strobes_queued (strobes_queued),
    .strobe_drop    (strobe_drop),
    .reading_done   (reading_done),
    .link_error     (error_report),
    .link_timeout   (timeout_report)
  );

  // REGISTER BUS TO THE CORS
  // Each COR takes the bus through registers of its own, two for COR 2 and
  // COR 3, which are farthest from the control region, and its answers come
  // back through as many.
  cor_request_t    reg_request;
  logic [CORS-1:0] cor_reg_valid;
  cor_request_t    cor_request [CORS];
  logic [CORS-1:0] cor_reg_done;
  logic [31:0]     cor_reg_rdata [CORS];

  always_comb begin
    reg_request.we = reg_we;
    reg_request.addr = reg_addr;
    reg_request.wdata = reg_wdata;
  end

  for (genvar k = 0; k < CORS; k++) begin : g_register_bus
    valid_pipe #(
      .WIDTH  ($bits(cor_request_t)),
      .STAGES (k >= 2 ? 2 : 1)
    ) u_request_pipe (
      .clk       (clk),
      .rst_n     (control_rst_n),
      .scan_en   (scan_en),
      .in_valid  (reg_valid[k]),
      .in_data   (reg_request),
      .out_valid (cor_reg_valid[k]),
      .out_data  (cor_request[k]),
      .out_rst_n ()
    );

    valid_pipe #(
      .WIDTH  (32),
      .STAGES (k >= 2 ? 2 : 1)
    ) u_answer_pipe (
      .clk       (clk),
      .rst_n     (outgoing_rst_n[k]),
      .scan_en   (scan_en),
      .in_valid  (cor_reg_done[k]),
      .in_data   (cor_reg_rdata[k]),
      .out_valid (reg_done[k]),
      .out_data  (reg_rdata[k]),
      .out_rst_n ()
    );
  end

  // HEADER RECORDS
  logic        hdr_valid;
  logic [4:0]  hdr_row;
  logic        hdr_layer;
  logic [15:0] hdr_reading;
  logic [23:0] hdr_angle;
  logic [1:0]  hdr_tag;
  logic [7:0]  hdr_errors;

  header_tracker u_header_tracker (
    .clk          (clk),
    .rst_n        (control_rst_n),
    .scan_en      (scan_en),
    .status_valid (status_report_valid),
    .status_error (status_report_error),
    .open_reading (open_reading),
    .open_valid   (open_valid),
    .open_tag     (open_tag),
    .open_angle   (open_angle),
    .next_valid   (next_valid),
    .next_tag     (next_tag),
    .next_angle   (next_angle),
    .last_tag     (last_tag),
    .last_angle   (last_angle),
    .hdr_valid    (hdr_valid),
    .hdr_row      (hdr_row),
    .hdr_layer    (hdr_layer),
    .hdr_reading  (hdr_reading),
    .hdr_angle    (hdr_angle),
    .hdr_tag      (hdr_tag),
    .hdr_errors   (hdr_errors)
  );

  // CORRECTION PARTITIONS
  logic [CORS-1:0] cor_out_valid;
  cor_output_t     cor_out [CORS];

  cor u_cor0 (
    .clk          (clk),
    .rst_n        (cor_rst_n[0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[0*SCAN_COR_CHAINS +: SCAN_COR_CHAINS]),
    .scan_out     (scan_out[0*SCAN_COR_CHAINS +: SCAN_COR_CHAINS]),
    .outer_w      (1'b1),
    .outer_e      (1'b0),
    .in_valid     (cor_in_valid[0]),
    .in_half      (cor_in[0].half),
    .in_col       (cor_in[0].col),
    .in_lanes     (cor_in[0].lanes),
    .in_sample    (cor_in[0].sample),
    .in_bad       (cor_in[0].bad),
    .in_row       (cor_in[0].row),
    .in_layer     (cor_in[0].layer),
    .in_flush     (cor_in[0].flush),
    .edge_w_valid (edge_w_valid[0]),
    .edge_w_data  (edge_w_data[0]),
    .edge_e_valid (edge_e_valid[0]),
    .edge_e_data  (edge_e_data[0]),
    .nbr_w_valid  (nbr_w_valid[0]),
    .nbr_w_data   (nbr_w_data[0]),
    .nbr_e_valid  (nbr_e_valid[0]),
    .nbr_e_data   (nbr_e_data[0]),
    .reg_valid    (cor_reg_valid[0]),
    .reg_we       (cor_request[0].we),
    .reg_addr     (cor_request[0].addr),
    .reg_wdata    (cor_request[0].wdata),
    .reg_done     (cor_reg_done[0]),
    .reg_rdata    (cor_reg_rdata[0]),
    .out_valid    (cor_out_valid[0]),
    .out_row      (cor_out[0].row),
    .out_layer    (cor_out[0].layer),
    .out_lanes    (cor_out[0].lanes),
    .out_col      (cor_out[0].col),
    .out_data     (cor_out[0].data),
    .out_end      (cor_out[0].last)
  );

  cor u_cor1 (
    .clk          (clk),
    .rst_n        (cor_rst_n[1]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[1*SCAN_COR_CHAINS +: SCAN_COR_CHAINS]),
    .scan_out     (scan_out[1*SCAN_COR_CHAINS +: SCAN_COR_CHAINS]),
    .outer_w      (1'b0),
    .outer_e      (1'b0),
    .in_valid     (cor_in_valid[1]),
    .in_half      (cor_in[1].half),
    .in_col       (cor_in[1].col),
    .in_lanes     (cor_in[1].lanes),
    .in_sample    (cor_in[1].sample),
    .in_bad       (cor_in[1].bad),
    .in_row       (cor_in[1].row),
    .in_layer     (cor_in[1].layer),
    .in_flush     (cor_in[1].flush),
    .edge_w_valid (edge_w_valid[1]),
    .edge_w_data  (edge_w_data[1]),
    .edge_e_valid (edge_e_valid[1]),
    .edge_e_data  (edge_e_data[1]),
    .nbr_w_valid  (nbr_w_valid[1]),
    .nbr_w_data   (nbr_w_data[1]),
    .nbr_e_valid  (nbr_e_valid[1]),
    .nbr_e_data   (nbr_e_data[1]),
    .reg_valid    (cor_reg_valid[1]),
    .reg_we       (cor_request[1].we),
    .reg_addr     (cor_request[1].addr),
    .reg_wdata    (cor_request[1].wdata),
    .reg_done     (cor_reg_done[1]),
    .reg_rdata    (cor_reg_rdata[1]),
    .out_valid    (cor_out_valid[1]),
    .out_row      (cor_out[1].row),
    .out_layer    (cor_out[1].layer),
    .out_lanes    (cor_out[1].lanes),
    .out_col      (cor_out[1].col),
    .out_data     (cor_out[1].data),
    .out_end      (cor_out[1].last)
  );

  cor u_cor2 (
    .clk          (clk),
    .rst_n        (cor_rst_n[2]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[2*SCAN_COR_CHAINS +: SCAN_COR_CHAINS]),
    .scan_out     (scan_out[2*SCAN_COR_CHAINS +: SCAN_COR_CHAINS]),
    .outer_w      (1'b0),
    .outer_e      (1'b0),
    .in_valid     (cor_in_valid[2]),
    .in_half      (cor_in[2].half),
    .in_col       (cor_in[2].col),
    .in_lanes     (cor_in[2].lanes),
    .in_sample    (cor_in[2].sample),
    .in_bad       (cor_in[2].bad),
    .in_row       (cor_in[2].row),
    .in_layer     (cor_in[2].layer),
    .in_flush     (cor_in[2].flush),
    .edge_w_valid (edge_w_valid[2]),
    .edge_w_data  (edge_w_data[2]),
    .edge_e_valid (edge_e_valid[2]),
    .edge_e_data  (edge_e_data[2]),
    .nbr_w_valid  (nbr_w_valid[2]),
    .nbr_w_data   (nbr_w_data[2]),
    .nbr_e_valid  (nbr_e_valid[2]),
    .nbr_e_data   (nbr_e_data[2]),
    .reg_valid    (cor_reg_valid[2]),
    .reg_we       (cor_request[2].we),
    .reg_addr     (cor_request[2].addr),
    .reg_wdata    (cor_request[2].wdata),
    .reg_done     (cor_reg_done[2]),
    .reg_rdata    (cor_reg_rdata[2]),
    .out_valid    (cor_out_valid[2]),
    .out_row      (cor_out[2].row),
    .out_layer    (cor_out[2].layer),
    .out_lanes    (cor_out[2].lanes),
    .out_col      (cor_out[2].col),
    .out_data     (cor_out[2].data),
    .out_end      (cor_out[2].last)
  );

  cor u_cor3 (
    .clk          (clk),
    .rst_n        (cor_rst_n[3]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[3*SCAN_COR_CHAINS +: SCAN_COR_CHAINS]),
    .scan_out     (scan_out[3*SCAN_COR_CHAINS +: SCAN_COR_CHAINS]),
    .outer_w      (1'b0),
    .outer_e      (1'b1),
    .in_valid     (cor_in_valid[3]),
    .in_half      (cor_in[3].half),
    .in_col       (cor_in[3].col),
    .in_lanes     (cor_in[3].lanes),
    .in_sample    (cor_in[3].sample),
    .in_bad       (cor_in[3].bad),
    .in_row       (cor_in[3].row),
    .in_layer     (cor_in[3].layer),
    .in_flush     (cor_in[3].flush),
    .edge_w_valid (edge_w_valid[3]),
    .edge_w_data  (edge_w_data[3]),
    .edge_e_valid (edge_e_valid[3]),
    .edge_e_data  (edge_e_data[3]),
    .nbr_w_valid  (nbr_w_valid[3]),
    .nbr_w_data   (nbr_w_data[3]),
    .nbr_e_valid  (nbr_e_valid[3]),
    .nbr_e_data   (nbr_e_data[3]),
    .reg_valid    (cor_reg_valid[3]),
    .reg_we       (cor_request[3].we),
    .reg_addr     (cor_request[3].addr),
    .reg_wdata    (cor_request[3].wdata),
    .reg_done     (cor_reg_done[3]),
    .reg_rdata    (cor_reg_rdata[3]),
    .out_valid    (cor_out_valid[3]),
    .out_row      (cor_out[3].row),
    .out_layer    (cor_out[3].layer),
    .out_lanes    (cor_out[3].lanes),
    .out_col      (cor_out[3].col),
    .out_data     (cor_out[3].data),
    .out_end      (cor_out[3].last)
  );

  // COR TO PACKER PIPELINES
  // COR0's outputs face the packer's inputs across a 2.4 um channel and need
  // no stage. The others run 270 to 540 um along the ingress strip and take
  // one stage each, so COR0's stream reaches the packer a cycle ahead.
  logic [CORS-1:0] packer_valid;
  cor_output_t     packer_word [CORS];

  for (genvar k = 0; k < CORS; k++) begin : g_packer_pipe
    valid_pipe #(
      .WIDTH  ($bits(cor_output_t)),
      .STAGES (k == 0 ? 0 : 1)
    ) u_pipe (
      .clk       (clk),
      .rst_n     (outgoing_rst_n[k]),
      .scan_en   (scan_en),
      .in_valid  (cor_out_valid[k]),
      .in_data   (cor_out[k]),
      .out_valid (packer_valid[k]),
      .out_data  (packer_word[k]),
      .out_rst_n ()
    );
  end

  // PACKER
  pkr u_pkr (
    .clk           (clk),
    .rst_n         (pkr_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[CORS*SCAN_COR_CHAINS +: SCAN_PKR_CHAINS]),
    .scan_out      (scan_out[CORS*SCAN_COR_CHAINS +: SCAN_PKR_CHAINS]),
    .cor0_valid    (packer_valid[0]),
    .cor0_row      (packer_word[0].row),
    .cor0_layer    (packer_word[0].layer),
    .cor0_lanes    (packer_word[0].lanes),
    .cor0_col      (packer_word[0].col),
    .cor0_data     (packer_word[0].data),
    .cor0_end      (packer_word[0].last),
    .cor1_valid    (packer_valid[1]),
    .cor1_row      (packer_word[1].row),
    .cor1_layer    (packer_word[1].layer),
    .cor1_lanes    (packer_word[1].lanes),
    .cor1_col      (packer_word[1].col),
    .cor1_data     (packer_word[1].data),
    .cor1_end      (packer_word[1].last),
    .cor2_valid    (packer_valid[2]),
    .cor2_row      (packer_word[2].row),
    .cor2_layer    (packer_word[2].layer),
    .cor2_lanes    (packer_word[2].lanes),
    .cor2_col      (packer_word[2].col),
    .cor2_data     (packer_word[2].data),
    .cor2_end      (packer_word[2].last),
    .cor3_valid    (packer_valid[3]),
    .cor3_row      (packer_word[3].row),
    .cor3_layer    (packer_word[3].layer),
    .cor3_lanes    (packer_word[3].lanes),
    .cor3_col      (packer_word[3].col),
    .cor3_data     (packer_word[3].data),
    .cor3_end      (packer_word[3].last),
    .hdr_valid     (hdr_valid),
    .hdr_row       (hdr_row),
    .hdr_layer     (hdr_layer),
    .hdr_reading   (hdr_reading),
    .hdr_angle     (hdr_angle),
    .hdr_tag       (hdr_tag),
    .hdr_errors    (hdr_errors),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .upl_tdata     (upl_tdata),
    .upl_tvalid    (upl_tvalid),
    .upl_tlast     (upl_tlast),
    .upl_tready    (upl_tready)
  );

  // OWN SCAN CHAINS
  // The chains are stitched after placement, the last one in cfg_clk.
  assign scan_out[OWN_SCAN_FIRST +: SCAN_OWN_CHAINS] = '0;

endmodule
