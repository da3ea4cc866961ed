module link_driver #(
  parameter int DEPTH = 16384
) (
  input  logic        clk,
  input  logic        enable,      // tvalid falls at once when low
  input  logic        restart,     // rewind to first_beat on this edge
  input  int          first_beat,
  input  int          end_beat,
  input  logic        tready,
  output logic        tvalid,
  output logic        tlast,
  output logic [47:0] tdata,
  output int          accepted,    // beats accepted since the last restart
  output int          position,    // next beat to offer
  output logic        finished
);

  logic [59:0] beats [DEPTH];
  int idle_left;

  initial begin
    tvalid = 1'b0;
    tlast = 1'b0;
    tdata = '0;
    accepted = 0;
    position = 0;
    idle_left = 0;
    finished = 1'b1;
  end

  task automatic load(input string path, input int count);
    if (count > 0 && count <= DEPTH) begin
      $readmemh(path, beats, 0, count - 1);
    end
  endtask

  // BEAT SEQUENCER
  // gap = idle cycles with tvalid low before the beat is offered
  always @(posedge clk) begin
    if (restart) begin
      tvalid <= 1'b0;
      position <= first_beat;
      accepted <= 0;
      idle_left <= (first_beat < end_beat) ? int'(beats[first_beat][59:52]) : 0;
      finished <= (first_beat >= end_beat);
    end
    else if (!enable) begin
      tvalid <= 1'b0;
    end
    else if (tvalid) begin
      if (tready) begin
        accepted <= accepted + 1;
        position <= position + 1;
        if (position + 1 >= end_beat) begin
          tvalid <= 1'b0;
          finished <= 1'b1;
        end
        else if (beats[position + 1][59:52] == 8'd0) begin
          tdata <= beats[position + 1][47:0];
          tlast <= beats[position + 1][48];
        end
        else begin
          tvalid <= 1'b0;
          idle_left <= int'(beats[position + 1][59:52]);
        end
      end
    end
    else if (position < end_beat) begin
      if (idle_left <= 1) begin
        tvalid <= 1'b1;
        tdata <= beats[position][47:0];
        tlast <= beats[position][48];
        idle_left <= 0;
      end
      else begin
        idle_left <= idle_left - 1;
      end
    end
  end

endmodule
