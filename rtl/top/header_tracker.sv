// Final link status of every pass and the row header records sent to the packer.
module header_tracker
  import raja_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // final status of each link's passes, in pass order
  input  logic [MODULES-1:0]  status_valid,
  input  logic [MODULES-1:0]  status_error,

  // readings held by the sequencer
  input  logic [1:0]          open_reading,   // number of the open reading, modulo 4
  input  logic                open_valid,
  input  logic [1:0]          open_tag,
  input  logic [23:0]         open_angle,
  input  logic                next_valid,
  input  logic [1:0]          next_tag,
  input  logic [23:0]         next_angle,
  input  logic [1:0]          last_tag,
  input  logic [23:0]         last_angle,

  // header records
  output logic                hdr_valid,
  output logic [4:0]          hdr_row,
  output logic                hdr_layer,
  output logic [15:0]         hdr_reading,
  output logic [23:0]         hdr_angle,
  output logic [1:0]          hdr_tag,
  output logic [7:0]          hdr_errors
);

  // TRACKED ROW
  logic [5:0]  pass;                  // 2 * row + layer of the next header
  logic [15:0] number;                // reading of the next header
  logic        evaluate;
  logic        finish;
  logic [4:0]  row;
  logic [6:0]  needed;                // passes every link must have reported

  function automatic logic [6:0] needed_for(input logic [5:0] p);
    return (p[5:1] == 5'd31) ? {1'b0, p} + 7'd1 : {1'b0, p} + 7'd3;
  endfunction

  assign row = pass[5:1];

  // PASS STATUS PER LINK
  logic [6:0]  done [MODULES];        // final passes counted from the tracked reading
  logic [63:0] pass_error [MODULES];

  for (genvar m = 0; m < MODULES; m++) begin : g_link
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done[m] <= '0;
      end else begin
        done[m] <= done[m] + (status_valid[m] ? 7'd1 : 7'd0) - (finish ? 7'd64 : 7'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (status_valid[m]) begin
        pass_error[m][done[m][5:0]] <= status_error[m];
      end
    end
  end

  // RELEASE CHECK
  // The tracked reading is never more than one reading from the open one,
  // so the low two bits of the reading numbers tell which of the open, the
  // queued and the last closed reading it is.
  logic               ready;
  logic [MODULES-1:0] row_errors;
  logic [1:0]         meta_tag;
  logic [23:0]        meta_angle;
  logic               meta_valid;
  logic [1:0]         distance;

  assign distance = number[1:0] - open_reading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evaluate <= 1'b1;
      ready <= 1'b0;
    end else begin
      evaluate <= !evaluate;
      if (evaluate) begin
        ready <= meta_valid;
        for (int m = 0; m < MODULES; m++) begin
          if (done[m] < needed) begin
            ready <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    meta_valid = 1'b1;
    meta_tag = last_tag;
    meta_angle = last_angle;
    if (distance == 2'd0) begin
      meta_valid = open_valid;
      meta_tag = open_tag;
      meta_angle = open_angle;
    end else if (distance == 2'd1) begin
      meta_valid = next_valid;
      meta_tag = next_tag;
      meta_angle = next_angle;
    end
  end

  // rows r-1, r and r+1 of the layer, with a missing row outside 0 to 31
  for (genvar m = 0; m < MODULES; m++) begin : g_row_errors
    logic [31:0] layer_errors;
    logic [33:0] padded;
    logic [2:0]  window;

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      assign layer_errors[r] = pass[0] ? pass_error[m][2*r+1] : pass_error[m][2*r];
    end

    assign padded = {1'b0, layer_errors, 1'b0};
    assign window = 3'(padded >> row);

    always_ff @(posedge clk) begin
      if (evaluate) begin
        row_errors[m] <= window != 3'd0;
      end
    end
  end

  // HEADER RECORD
  logic emit;
  logic gated_clk;

  assign emit = !evaluate && ready;
  assign finish = emit && pass == 6'd63;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass <= '0;
      needed <= needed_for(6'd0);
      number <= '0;
      hdr_valid <= 1'b0;
    end else begin
      hdr_valid <= emit;
      if (emit) begin
        pass <= pass + 6'd1;
        needed <= needed_for(pass + 6'd1);
      end
      if (finish) begin
        number <= number + 16'd1;
      end
    end
  end

  clock_gate u_gate (
    .clk       (clk),
    .enable    (emit),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    hdr_row <= row;
    hdr_layer <= pass[0];
    hdr_reading <= number;
    hdr_angle <= meta_angle;
    hdr_tag <= meta_tag;
    hdr_errors <= row_errors;
  end

endmodule
