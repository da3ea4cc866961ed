// Core side of the register port: control and status registers and access to the CORs.
module register_file
  import raja_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // transfer from the cfg_clk domain
  input  logic               xfer_req,
  input  logic               xfer_we,
  input  logic [15:0]        xfer_addr,
  input  logic [31:0]        xfer_wdata,
  output logic               core_ack,
  output logic               core_active,
  output logic [31:0]        core_rdata,

  // COR register ports
  output logic [CORS-1:0]    reg_valid,
  output logic               reg_we,
  output logic [13:0]        reg_addr,
  output logic [31:0]        reg_wdata,
  input  logic [CORS-1:0]    reg_done,
  input  logic [31:0]        reg_rdata [CORS],

  // control and status
  output logic               run,
  output logic [23:0]        timeout,
  input  logic               reading_open,
  input  logic [1:0]         strobes_queued,

  // counted events
  input  logic               strobe_drop,
  input  logic               reading_done,
  input  logic [MODULES-1:0] link_error,
  input  logic [MODULES-1:0] link_timeout
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    WAIT,
    PAIRS,
    SUM,
    ACK
  } state_t;

  state_t state;
  logic   request;

  // REQUEST SYNCHRONIZER
  sync_bit u_sync_request (
    .clk (clk),
    .d   (xfer_req),
    .q   (request)
  );

  // SAMPLED TRANSFER
  logic        write;
  logic [15:0] address;
  logic [31:0] wdata;

  always_ff @(posedge clk) begin
    if (state == IDLE && request) begin
      write <= xfer_we;
      address <= xfer_addr;
      wdata <= xfer_wdata;
    end
  end

  // STATUS COPIES
  logic       open_seen;
  logic [1:0] queued_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_seen <= 1'b0;
      queued_seen <= '0;
    end else begin
      open_seen <= reading_open;
      queued_seen <= strobes_queued;
    end
  end

  // COUNTERS
  logic [15:0] readings;
  logic [15:0] strobe_drops;
  logic [15:0] link_errors [MODULES];
  logic [15:0] link_timeouts [MODULES];
  logic        clear_drops;
  logic [MODULES-1:0] clear_errors;
  logic [MODULES-1:0] clear_timeouts;

  saturating_counter u_readings (
    .clk   (clk),
    .rst_n (rst_n),
    .count (reading_done),
    .clear (1'b0),
    .value (readings)
  );

  saturating_counter u_strobe_drops (
    .clk   (clk),
    .rst_n (rst_n),
    .count (strobe_drop),
    .clear (clear_drops),
    .value (strobe_drops)
  );

  for (genvar m = 0; m < MODULES; m++) begin : g_link_counter
    saturating_counter u_errors (
      .clk   (clk),
      .rst_n (rst_n),
      .count (link_error[m]),
      .clear (clear_errors[m]),
      .value (link_errors[m])
    );

    saturating_counter u_timeouts (
      .clk   (clk),
      .rst_n (rst_n),
      .count (link_timeout[m]),
      .clear (clear_timeouts[m]),
      .value (link_timeouts[m])
    );
  end

  // ADDRESS DECODE
  logic [31:0]     local_value;
  logic            cor_access;
  logic [CORS-1:0] cor_targets;
  logic [1:0]      cor_source;
  logic [13:0]     cor_address;
  logic            sum_reply;
  logic            fill;
  logic [31:0]     fill_value;
  logic [CORS-1:0] pending;
  logic [2:0]      lin_module;

  assign lin_module = address[4:2] - 3'd4;

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      local_value <= '0;
      cor_access <= 1'b0;
      cor_targets <= '0;
      cor_source <= '0;
      cor_address <= '0;
      sum_reply <= 1'b0;
      fill <= 1'b0;
      if (!address[15]) begin
        cor_access <= 1'b1;
        cor_targets <= CORS'(1) << address[14:13];
        cor_source <= address[14:13];
        cor_address <= {1'b0, address[12:0]};
      end else if (address[14:7] == 8'd0) begin
        case (address[6:0]) inside
          7'h00: local_value <= {16'h5244, 8'h00, 8'(L)};
          7'h01: local_value <= {31'd0, run};
          7'h02: local_value <= {8'd0, timeout};
          7'h03: local_value <= {28'd0, pending != '0, queued_seen, open_seen};
          7'h04: begin
            local_value <= fill_value;
            if (write) begin
              cor_access <= 1'b1;
              cor_targets <= '1;
              cor_address <= 14'h2020;
              fill <= 1'b1;
            end
          end
          7'h05: local_value <= {16'd0, readings};
          7'h06: local_value <= {16'd0, strobe_drops};
          7'h07: begin
            cor_access <= 1'b1;
            cor_targets <= '1;
            cor_address <= 14'h2010;
            sum_reply <= !write;
          end
          [7'h10:7'h17]: local_value <= {16'd0, link_errors[address[2:0]]};
          [7'h18:7'h1F]: local_value <= {16'd0, link_timeouts[address[2:0]]};
          [7'h20:7'h23]: begin
            cor_access <= 1'b1;
            cor_targets <= write ? '1 : CORS'(1);
            cor_address <= {12'h800, address[1:0]};
          end
          [7'h30:7'h4F]: begin
            if (address[1:0] != 2'd3) begin
              cor_access <= 1'b1;
              cor_targets <= CORS'(1) << lin_module[2:1];
              cor_source <= lin_module[2:1];
              cor_address <= (lin_module[0] ? 14'h2008 : 14'h2004) + {12'd0, address[1:0]};
            end
          end
          default: ;
        endcase
      end
    end
  end

  // LOCAL WRITES
  // The target of a local write is decoded with the address, so that the
  // execute cycle only enables it.
  logic               local_target;
  logic [6:0]         local_word;
  logic               write_run;
  logic               write_timeout;
  logic [MODULES-1:0] clear_errors_word;
  logic [MODULES-1:0] clear_timeouts_word;
  logic               clear_drops_word;

  assign local_target = write && address[15] && address[14:7] == 8'd0;
  assign local_word = address[6:0];

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      write_run <= local_target && local_word == 7'h01;
      write_timeout <= local_target && local_word == 7'h02;
      clear_drops_word <= local_target && local_word == 7'h06;
      for (int m = 0; m < MODULES; m++) begin
        clear_errors_word[m] <= local_target && local_word == 7'(8'h10 + m);
        clear_timeouts_word[m] <= local_target && local_word == 7'(8'h18 + m);
      end
    end
  end

  assign clear_drops = (state == EXECUTE) && clear_drops_word;
  assign clear_errors = (state == EXECUTE) ? clear_errors_word : '0;
  assign clear_timeouts = (state == EXECUTE) ? clear_timeouts_word : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      timeout <= 24'd4096;
    end else begin
      if (state == EXECUTE && write_run) begin
        run <= wdata[0];
      end
      if (state == EXECUTE && write_timeout) begin
        timeout <= wdata[23:0];
      end
    end
  end

  // COR CHANNELS
  // The CORs answer through pipeline registers, so a channel is idle only
  // once the done of its last access has fallen, and a new access waits
  // for that.
  logic        cor_idle;
  logic        issue;
  logic [31:0] cor_reply [CORS];

  assign cor_idle = pending == '0 && reg_done == '0;
  assign issue = (state == EXECUTE) && cor_access && cor_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_value <= '0;
    end else if (issue && fill) begin
      fill_value <= wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int k = 0; k < CORS; k++) begin
        if (issue && cor_targets[k]) begin
          pending[k] <= 1'b1;
        end else if (reg_done[k]) begin
          pending[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      reg_we <= write;
      reg_addr <= cor_address;
      reg_wdata <= wdata;
    end
    for (int k = 0; k < CORS; k++) begin
      if (pending[k] && reg_done[k]) begin
        cor_reply[k] <= reg_rdata[k];
      end
    end
  end

  assign reg_valid = pending;

  // TRANSFER STATE
  // NOGOOD adds the four replies in two steps, pairs first.
  logic [16:0] pair_sum [2];
  logic [17:0] reply_sum;

  assign reply_sum = 18'(pair_sum[0]) + 18'(pair_sum[1]);

  always_ff @(posedge clk) begin
    if (state == PAIRS) begin
      pair_sum[0] <= 17'(cor_reply[0][15:0]) + 17'(cor_reply[1][15:0]);
      pair_sum[1] <= 17'(cor_reply[2][15:0]) + 17'(cor_reply[3][15:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      core_ack <= 1'b0;
      core_active <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= DECODE;
            core_active <= 1'b1;
          end
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (!cor_access) begin
            state <= ACK;
            core_ack <= 1'b1;
          end else if (cor_idle) begin
            if (fill) begin
              state <= ACK;
              core_ack <= 1'b1;
            end else begin
              state <= WAIT;
            end
          end
        end
        WAIT: begin
          if (pending == '0) begin
            if (sum_reply) begin
              state <= PAIRS;
            end else begin
              state <= ACK;
              core_ack <= 1'b1;
            end
          end
        end
        PAIRS: begin
          state <= SUM;
        end
        SUM: begin
          state <= ACK;
          core_ack <= 1'b1;
        end
        default: begin
          if (!request) begin
            state <= IDLE;
            core_ack <= 1'b0;
            core_active <= 1'b0;
          end
        end
      endcase
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (state == EXECUTE && !cor_access) begin
      core_rdata <= write ? 32'd0 : local_value;
    end else if (state == EXECUTE && fill && cor_idle) begin
      core_rdata <= '0;
    end else if (state == WAIT && pending == '0) begin
      core_rdata <= write ? 32'd0 : cor_reply[cor_source];
    end else if (state == SUM) begin
      core_rdata <= {16'd0, reply_sum[17:16] != 2'd0 ? 16'hFFFF : reply_sum[15:0]};
    end
  end

endmodule
