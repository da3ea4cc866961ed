module link_driver #(
  parameter int DEPTH = 16384
) (
  input  logic        clk,
  input  logic        enable,      // tvalid falls at once when low
  input  logic        restart,     // rewind to first_beat on this edge
  input  int          first_beat,
  input  int          end_beat,
  input  int          laps,        // times first_beat to end_beat is played
  input  logic [127:0] lap_crc,    // CRC change for a tag advanced by 0 to 3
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
  int lap;

  initial begin
    tvalid = 1'b0;
    tlast = 1'b0;
    tdata = '0;
    accepted = 0;
    position = 0;
    idle_left = 0;
    lap = 0;
    finished = 1'b1;
  end

  task automatic load(input string path, input int count);
    if (count > 0 && count <= DEPTH) begin
      $readmemh(path, beats, 0, count - 1);
    end
  endtask

  // Lap n plays the beats with the tag advanced by n, and a tlast beat
  // carries the CRC of its packet so changed. Laps therefore suit whole
  // packets only.
  function automatic logic [48:0] shaped(input int index, input int which);
    logic [48:0] beat;
    logic [1:0] step;
    beat = beats[index][48:0];
    step = 2'(which);
    beat[47:46] = beat[47:46] + step;
    if (beat[48]) begin
      beat[31:0] = beat[31:0] ^ lap_crc[32 * step +: 32];
    end
    return beat;
  endfunction

  function automatic int gap_of(input int index);
    return int'({beats[index][51:49], beats[index][59:52]});
  endfunction

  // BEAT SEQUENCER
  // gap = idle cycles with tvalid low before the beat is offered, 11 bits
  // with the upper three in bits 51:49
  always @(posedge clk) begin
    if (restart) begin
      tvalid <= 1'b0;
      position <= first_beat;
      accepted <= 0;
      lap <= 0;
      idle_left <= (first_beat < end_beat) ? gap_of(first_beat) : 0;
      finished <= (first_beat >= end_beat);
    end
    else if (!enable) begin
      tvalid <= 1'b0;
    end
    else if (tvalid) begin
      if (tready) begin
        int following;
        int following_lap;
        following = position + 1;
        following_lap = lap;
        if (following >= end_beat && lap + 1 < laps) begin
          following = first_beat;
          following_lap = lap + 1;
        end
        accepted <= accepted + 1;
        position <= following;
        lap <= following_lap;
        if (following >= end_beat) begin
          tvalid <= 1'b0;
          finished <= 1'b1;
        end
        else if (gap_of(following) == 0) begin
          {tlast, tdata} <= shaped(following, following_lap);
        end
        else begin
          tvalid <= 1'b0;
          idle_left <= gap_of(following);
        end
      end
    end
    else if (position < end_beat) begin
      if (idle_left <= 1) begin
        tvalid <= 1'b1;
        {tlast, tdata} <= shaped(position, lap);
        idle_left <= 0;
      end
      else begin
        idle_left <= idle_left - 1;
      end
    end
  end

endmodule
