module esq_lane_input
  import esq_pkg::*;
  import esq_lane_pkg::*;
(
  input  logic clk,
  input  logic clk_pipe,
  input  logic clk_slot,
  input  logic rst,
  input  logic advance,
  input  logic scan_en,
  input  logic [1:0] lane_id,
  input  logic [BC_W-1:0] bc_in,
  output logic slot_phase,
  output logic [CXQ_W-1:0] cxq_out,
  output logic packet_s5,
  output logic packet_s6,
  output logic packet_s10,
  output logic packet_s11,
  output logic copy_s11,
  output job_t job_s5,
  output job_t job_s6,
  output job_t job_s12,
  output logic ip_tracked_s6,
  output logic l4_tracked_s6,
  output logic [31:0] time_stamp,
  output logic tcp_reset_s5,
  output logic [3:0] ihl_s6,
  output logic [8:0] l3_length_s6,
  output logic [15:0] ip_checksum_init,
  output logic [15:0] l4_checksum_init,
  output logic window_load,
  output logic [SLICES-1:0] window_load_slices,
  output logic [8*WINDOW_BYTES-1:0] window_source,
  output logic ring_packet,
  output logic ring_copy,
  output logic [5:0] ring_address,
  output logic [255:0] ring_write_a,
  output logic [255:0] ring_write_b
);

  localparam int ENTRIES = 3;

  broadcast_t bc;

  assign bc = broadcast_t'(bc_in);

  // lane_id is tied at the top and only compared here, so a copy is taken in
  // this partition and the compare sees a flop instead of a far port.
  logic [1:0] lane_id_held;

  always_ff @(posedge clk_pipe) begin
    lane_id_held <= lane_id;
  end

  // input register
  // The slot phase is 1 while beat 0 of a slot is here. Every valid beat sets
  // it and empty slots keep it turning, so the slot line moves once per slot.
  logic in_beat;
  logic in_packet;
  logic in_copy;
  logic [IN_BEAT_BITS-1:0] in_data;
  logic [73:0] in_info;

  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      slot_phase <= 1'b0;
      in_packet <= 1'b0;
      in_copy <= 1'b0;
    end else begin
      slot_phase <= bc.valid ? ~bc.beat : ~slot_phase;
      in_packet <= bc.valid & (bc.kind == JOB_PACKET) & (bc.lane == lane_id_held);
      in_copy <= bc.valid & (bc.kind == JOB_COPY) & (bc.lane == lane_id_held) & ~bc.beat;
    end
  end

  always_ff @(posedge clk_pipe) begin
    in_beat <= bc.beat;
    in_data <= bc.data;
    in_info <= bc.info[73:0];
  end

  // descriptor and copy token of beat 0
  logic [15:0] desc_seq;
  logic [10:0] desc_outer;
  logic [10:0] desc_inner;
  logic [15:0] desc_length;
  logic [7:0] desc_l3_offset;
  logic [7:0] desc_l4_offset;
  logic [1:0] desc_l3_type;
  logic [1:0] desc_l4_type;
  copy_token_t token;
  logic unused_token;

  assign desc_seq = in_info[DESC_SEQ +: 16];
  assign desc_outer = in_info[DESC_OUTER +: 11];
  assign desc_inner = in_info[DESC_INNER +: 11];
  assign desc_length = in_info[DESC_LENGTH +: 16];
  assign desc_l3_offset = in_info[DESC_L3_OFFSET +: 8];
  assign desc_l4_offset = in_info[DESC_L4_OFFSET +: 8];
  assign desc_l3_type = in_info[DESC_L3_TYPE +: 2];
  assign desc_l4_type = in_info[DESC_L4_TYPE +: 2];
  assign token = copy_token_t'({54'd0, in_info});
  assign unused_token = ^token.unused;

  // entry and ring slot of a new packet
  logic packet_start;
  logic [1:0] write_entry;
  logic [4:0] ring_slot;

  assign packet_start = in_packet & ~in_beat;

  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      write_entry <= 2'd0;
      ring_slot <= 5'd0;
    end else if (packet_start) begin
      write_entry <= (write_entry == 2'd2) ? 2'd0 : write_entry + 2'd1;
      ring_slot <= ring_slot + 5'd1;
    end
  end

  // checksum fields that the window holds whole
  logic [7:0] start_window_length;
  logic start_ip_tracked;
  logic start_l4_tracked;

  assign start_window_length = (desc_length > 16'd128) ? 8'd128 : desc_length[7:0];
  assign start_ip_tracked = (desc_l3_type == L3_IPV4) & ({1'b0, desc_l3_offset} + 9'd12 <= {1'b0, start_window_length});
  assign start_l4_tracked = ((desc_l4_type == L4_TCP) & ({1'b0, desc_l4_offset} + 9'd18 <= {1'b0, start_window_length}))
                          | ((desc_l4_type == L4_UDP) & ({1'b0, desc_l4_offset} + 9'd8 <= {1'b0, start_window_length}));

  // new job
  job_t job_new;

  always_comb begin
    job_new.entry = write_entry;
    job_new.slot = in_packet ? ring_slot : token.slot;
    job_new.seq = in_packet ? desc_seq : token.seq;
    job_new.length = in_packet ? desc_length : token.length;
    job_new.l3_offset = in_packet ? desc_l3_offset : token.l3_offset;
    job_new.l4_offset = in_packet ? desc_l4_offset : token.l4_offset;
    job_new.l3_type = in_packet ? desc_l3_type : token.l3_type;
    job_new.l4_type = in_packet ? desc_l4_type : token.l4_type;
    job_new.copy_kind = token.kind;
    job_new.session = token.session;
  end

  // slot line: stage k holds a job in its cycles T2k and T2k+1
  job_t line_job [12:1];
  logic [6:1] line_ip_tracked;
  logic [6:1] line_l4_tracked;
  logic [10:0] inner_handle;
  logic [11:1] line_packet;
  logic [11:1] line_copy;

  always_ff @(posedge clk_slot) begin
    if (rst) begin
      line_packet <= '0;
      line_copy <= '0;
    end else begin
      line_packet <= {line_packet[10:1], packet_start};
      line_copy <= {line_copy[10:1], in_copy};
    end
  end

  always_ff @(posedge clk_slot) begin
    line_job[1] <= job_new;
    for (int stage = 2; stage <= 12; stage++) begin
      line_job[stage] <= line_job[stage-1];
    end
    line_ip_tracked <= {line_ip_tracked[5:1], start_ip_tracked};
    line_l4_tracked <= {line_l4_tracked[5:1], start_l4_tracked};
    inner_handle <= desc_inner;
  end

  assign packet_s5 = line_packet[5];
  assign packet_s6 = line_packet[6];
  assign packet_s10 = line_packet[10];
  assign packet_s11 = line_packet[11];
  assign copy_s11 = line_copy[11];
  assign job_s5 = line_job[5];
  assign job_s6 = line_job[6];
  assign job_s12 = line_job[12];
  assign ip_tracked_s6 = line_ip_tracked[6];
  assign l4_tracked_s6 = line_l4_tracked[6];

  // context requests: outer at T2, inner at T3
  logic request_valid;
  logic [10:0] request_handle;

  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= packet_start | (line_packet[1] & ~slot_phase);
    end
  end

  always_ff @(posedge clk_pipe) begin
    request_handle <= slot_phase ? desc_outer : inner_handle;
  end

  assign cxq_out = {request_valid, request_handle};

  // window buffer, one entry per packet from T1 to T23
  // Packets of a lane are at least four slots apart, so three entries cover
  // the first beat of a packet up to the ring write of the one two before.
  logic [1:0] beat_entry;
  logic [63:0] first_mask;
  logic [63:0] second_mask;
  logic [63:0] beat_mask;
  logic [IN_BEAT_BITS-1:0] beat_kept;
  logic [IN_BEAT_BITS-1:0] window_buffer [ENTRIES][2];
  logic [31:0] time_buffer [ENTRIES];

  assign beat_entry = in_beat ? line_job[1].entry : write_entry;

  // bytes at and above the length are cleared, the mask of beat 1 a cycle ahead
  always_comb begin
    for (int index = 0; index < 64; index++) begin
      first_mask[index] = 8'(index) < start_window_length;
    end
  end

  always_ff @(posedge clk_pipe) begin
    for (int index = 0; index < 64; index++) begin
      second_mask[index] <= 8'(64 + index) < start_window_length;
    end
  end

  assign beat_mask = in_beat ? second_mask : first_mask;

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      beat_kept[8*index +: 8] = in_data[8*index +: 8] & {8{beat_mask[index]}};
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    for (genvar beat = 0; beat < 2; beat++) begin : g_beat
      logic write;
      logic gate_enable;
      logic beat_clk;
      logic [IN_BEAT_BITS-1:0] beat_held;

      assign write = in_packet & (in_beat == 1'(beat)) & (beat_entry == 2'(entry));
      assign gate_enable = (advance & write) | rst;

      esq_clock_gate u_gate (
        .clk_in     (clk),
        .enable     (gate_enable),
        .test_enable(scan_en),
        .clk_out    (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat_held <= beat_kept;
      end

      assign window_buffer[entry][beat] = beat_held;
    end

    always_ff @(posedge clk_pipe) begin
      if (in_packet & in_beat & (beat_entry == 2'(entry))) begin
        time_buffer[entry] <= in_info[31:0];
      end
    end
  end

  // checksum fields as received
  // The offsets are taken from the broadcast with beat 0 and kept for beat 1,
  // and each beat is rotated by them, so that a field sits at a fixed byte.
  // The beat is rotated as the window keeps it, so that the fields read zero
  // at and above the length.
  logic [7:0] field_l3_offset;
  logic [7:0] field_l4_offset;
  logic field_tcp;
  logic field_ipv6;
  logic [2*IN_BEAT_BITS-1:0] beat_twice;
  logic [95:0] l3_rotated;
  logic [143:0] l4_rotated;
  logic unused_rotation;
  logic [15:0] ip_pair;
  logic [15:0] l4_pair;
  logic [8:0] l3_length_pair;
  logic [15:0] ip_field_buffer [ENTRIES];
  logic [15:0] l4_field_buffer [ENTRIES];
  logic [3:0] ihl_buffer [ENTRIES];
  logic [8:0] l3_length_buffer [ENTRIES];
  logic [ENTRIES-1:0] tcp_reset_buffer;

  always_ff @(posedge clk_pipe) begin
    if (~bc.beat) begin
      field_l3_offset <= bc.info[DESC_L3_OFFSET +: 8];
      field_l4_offset <= bc.info[DESC_L4_OFFSET +: 8];
      field_tcp <= bc.info[DESC_L4_TYPE +: 2] == L4_TCP;
      field_ipv6 <= bc.info[DESC_L3_TYPE +: 2] == L3_IPV6;
    end
  end

  // The network header's length field, IPv4 total length at l3+2 or IPv6
  // payload length at l3+4, bounds the transport segment only below byte 128,
  // so its high byte is kept as nonzero alone.
  assign beat_twice = {beat_kept, beat_kept};
  assign l3_rotated = 96'(beat_twice >> {field_l3_offset[5:0], 3'b000});
  assign l4_rotated = 144'(beat_twice >> {field_l4_offset[5:0], 3'b000});
  assign ip_pair = l3_rotated[80 +: 16];
  assign l4_pair = field_tcp ? l4_rotated[128 +: 16] : l4_rotated[48 +: 16];
  assign l3_length_pair = field_ipv6 ? {|l3_rotated[32 +: 8], l3_rotated[40 +: 8]}
                                     : {|l3_rotated[16 +: 8], l3_rotated[24 +: 8]};
  assign unused_rotation = ^{l3_rotated[79:48], l3_rotated[15:4], l4_rotated[127:107], l4_rotated[105:64], l4_rotated[47:0]};

  // bytes of the fields found in this beat, written a cycle later
  // Beside the checksums, the IPv4 header length (byte l3), the network
  // header's length field and the TCP flags (byte l4+13) of the received
  // window are kept. A length byte past the window is taken with the second
  // beat, as zero.
  logic [1:0] ip_high_beat;
  logic [1:0] ip_low_beat;
  logic [1:0] l4_high_beat;
  logic [1:0] l4_low_beat;
  logic [1:0] flags_beat;
  logic [2:0] length_high_beat;
  logic [2:0] length_low_beat;
  logic [7:0] field_take;
  logic [1:0] length_beyond;
  logic [1:0] field_entry;
  logic [15:0] ip_found;
  logic [15:0] l4_found;
  logic [8:0] l3_length_found;
  logic [3:0] ihl_found;
  logic tcp_reset_found;

  assign ip_high_beat = 2'((field_l3_offset + 8'd10) >> 6);
  assign ip_low_beat = 2'((field_l3_offset + 8'd11) >> 6);
  assign l4_high_beat = 2'((field_l4_offset + (field_tcp ? 8'd16 : 8'd6)) >> 6);
  assign l4_low_beat = 2'((field_l4_offset + (field_tcp ? 8'd17 : 8'd7)) >> 6);
  assign flags_beat = 2'((field_l4_offset + 8'd13) >> 6);
  assign length_high_beat = 3'(({1'b0, field_l3_offset} + (field_ipv6 ? 9'd4 : 9'd2)) >> 6);
  assign length_low_beat = 3'(({1'b0, field_l3_offset} + (field_ipv6 ? 9'd5 : 9'd3)) >> 6);

  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      field_take <= '0;
    end else begin
      field_take[7] <= in_packet & (in_beat ? (length_high_beat != 3'd0) : (length_high_beat == 3'd0));
      field_take[6] <= in_packet & (in_beat ? (length_low_beat != 3'd0) : (length_low_beat == 3'd0));
      field_take[5] <= in_packet & (field_l3_offset[7:6] == {1'b0, in_beat});
      field_take[4] <= in_packet & (flags_beat == {1'b0, in_beat});
      field_take[3] <= in_packet & (ip_high_beat == {1'b0, in_beat});
      field_take[2] <= in_packet & (ip_low_beat == {1'b0, in_beat});
      field_take[1] <= in_packet & (l4_high_beat == {1'b0, in_beat});
      field_take[0] <= in_packet & (l4_low_beat == {1'b0, in_beat});
    end
    length_beyond <= {|length_high_beat[2:1], |length_low_beat[2:1]};
    field_entry <= beat_entry;
    ip_found <= ip_pair;
    l4_found <= l4_pair;
    l3_length_found <= l3_length_pair;
    ihl_found <= l3_rotated[3:0];
    tcp_reset_found <= l4_rotated[8*13+2];
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_field
    logic here;

    assign here = field_entry == 2'(entry);

    always_ff @(posedge clk_pipe) begin
      if (here & field_take[7]) begin
        l3_length_buffer[entry][8] <= l3_length_found[8] & ~length_beyond[1];
      end
      if (here & field_take[6]) begin
        l3_length_buffer[entry][7:0] <= l3_length_found[7:0] & {8{~length_beyond[0]}};
      end
      if (here & field_take[5]) begin
        ihl_buffer[entry] <= ihl_found;
      end
      if (here & field_take[4]) begin
        tcp_reset_buffer[entry] <= tcp_reset_found;
      end
      if (here & field_take[3]) begin
        ip_field_buffer[entry][15:8] <= ip_found[7:0];
      end
      if (here & field_take[2]) begin
        ip_field_buffer[entry][7:0] <= ip_found[15:8];
      end
      if (here & field_take[1]) begin
        l4_field_buffer[entry][15:8] <= l4_found[7:0];
      end
      if (here & field_take[0]) begin
        l4_field_buffer[entry][7:0] <= l4_found[15:8];
      end
    end
  end

  // reads of the buffer by entry
  // policer time: outer request at T11, inner at T12
  logic [1:0] time_entry;

  assign time_entry = slot_phase ? line_job[5].entry : line_job[6].entry;

  always_comb begin
    time_stamp = '0;
    tcp_reset_s5 = 1'b0;
    ihl_s6 = '0;
    l3_length_s6 = '0;
    ip_checksum_init = '0;
    l4_checksum_init = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (time_entry == 2'(entry)) begin
        time_stamp = time_buffer[entry];
      end
      if (line_job[5].entry == 2'(entry)) begin
        tcp_reset_s5 = tcp_reset_buffer[entry];
      end
      if (line_job[6].entry == 2'(entry)) begin
        ihl_s6 = ihl_buffer[entry];
        l3_length_s6 = l3_length_buffer[entry];
      end
      if (line_job[7].entry == 2'(entry)) begin
        ip_checksum_init = ip_field_buffer[entry];
        l4_checksum_init = l4_field_buffer[entry];
      end
    end
  end

  // window to the rewrite register at T13
  // the entry select has a copy for every slice of the window register
  logic [ENTRIES-1:0] source_select;
  logic [ENTRIES-1:0] slice_select [SLICES];
  logic [ENTRIES-1:0] select_next;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      select_next[entry] = line_packet[6] & ~slot_phase & (line_job[6].entry == 2'(entry));
    end
  end

  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      source_select <= '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        slice_select[slice] <= '0;
      end
    end else begin
      source_select <= select_next;
      for (int slice = 0; slice < SLICES; slice++) begin
        slice_select[slice] <= select_next;
      end
    end
  end

  assign window_load = |source_select;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      window_load_slices[slice] = |slice_select[slice];
    end
  end

  always_comb begin
    window_source = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int index = 0; index < WINDOW_BYTES; index++) begin
        window_source[8*index +: 8] = window_source[8*index +: 8]
                                    | (window_buffer[entry][index / 64][8*(index % 64) +: 8] & {8{slice_select[index / SLICE_BYTES][entry]}});
      end
    end
  end

  // staging ring port at T22 and T23
  // Memory a holds bytes 96 to 127 in row 0 and 32 to 63 in row 1, memory b
  // bytes 0 to 31 and 64 to 95, so that a copy's first output beat needs only
  // one 32-byte chunk from the first read.
  logic ring_row;

  assign ring_row = slot_phase;
  assign ring_packet = line_packet[11];
  assign ring_copy = line_copy[11];
  assign ring_address = {line_job[11].slot, ring_row};

  always_comb begin
    ring_write_a = '0;
    ring_write_b = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (line_job[11].entry == 2'(entry)) begin
        ring_write_a = ring_row ? window_buffer[entry][0][511:256] : window_buffer[entry][1][511:256];
        ring_write_b = ring_row ? window_buffer[entry][1][255:0] : window_buffer[entry][0][255:0];
      end
    end
  end

endmodule
