// Contribution values used by both the stand-in lane and the smoke test
package engine_smoke_pkg;

  // tag bit 15 drives every part to full scale, bit 0 then picks the sign
  function automatic logic [15:0] lane_part(int lane, logic [15:0] tag, int beat, int part);
    if (tag[15]) begin
      return tag[0] ? 16'h9000 : 16'h7000;
    end
    return 16'((int'(tag) * 13 + lane * 1021 + beat * 317 + part * 59) % 8192 - 4096);
  endfunction

  // lane -y reports another tag when tag bit 14 is set, lane -z saturation for bit 13
  function automatic logic [127:0] lane_header(int lane, logic [15:0] tag, logic [2:0] slot);
    logic [127:0] header;
    header = '0;
    header[15:0] = (lane == 3 && tag[14]) ? tag ^ 16'd1 : tag;
    header[18:16] = slot;
    header[24] = lane == 5 && tag[13];
    return header;
  endfunction

  function automatic logic [127:0] lane_beat(int lane, logic [15:0] tag, logic [2:0] slot, int beat);
    logic [127:0] data;
    if (beat == 0) begin
      return lane_header(lane, tag, slot);
    end
    for (int part = 0; part < 8; part++) begin
      data[16*part +: 16] = lane_part(lane, tag, beat, part);
    end
    return data;
  endfunction

endpackage
