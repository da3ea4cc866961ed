// Register port front end in the cfg_clk domain, handing each transfer to the core by level handshake.
module register_front (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  // register port pins
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // transfer to the core, held stable while xfer_req is high
  output logic        xfer_req,
  output logic        xfer_we,
  output logic [15:0] xfer_addr,
  output logic [31:0] xfer_wdata,

  // core side, from the clk domain
  input  logic        core_ack,
  input  logic        core_active,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic   request;
  logic   ack_sync;
  logic   active_sync;

  // CORE HANDSHAKE SYNCHRONIZERS
  sync_bit u_sync_acknowledge (
    .clk (cfg_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  sync_bit u_sync_active (
    .clk (cfg_clk),
    .d   (core_active),
    .q   (active_sync)
  );

  // PIN REQUEST
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  // TRANSFER STATE
  // After a reset of this domain alone the core may still be finishing an
  // older transfer, so a new one starts only once the core is idle again.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state <= IDLE;
      xfer_req <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request && !ack_sync && !active_sync) begin
            xfer_req <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (ack_sync) begin
            xfer_req <= 1'b0;
            cfg_ack <= 1'b1;
            state <= DONE;
          end
        end
        default: begin
          if (!request) begin
            cfg_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // HELD TRANSFER AND READ DATA
  always_ff @(posedge cfg_clk) begin
    if (state == IDLE && request && !ack_sync && !active_sync) begin
      xfer_we <= cfg_we;
      xfer_addr <= cfg_addr;
      xfer_wdata <= cfg_wdata;
    end
    if (state == WAIT && ack_sync) begin
      cfg_rdata <= core_rdata;
    end
  end

endmodule
