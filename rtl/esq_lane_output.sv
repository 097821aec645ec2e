module esq_lane_output
  import esq_pkg::*;
  import esq_lane_pkg::*;
(
  input  logic clk,
  input  logic clk_pipe,
  input  logic rst,
  input  logic advance,
  input  logic scan_en,
  input  logic slot_phase,
  input  logic packet_s11,
  input  logic copy_s11,
  input  job_t job_s12,
  input  summary_t summary_s12,
  input  logic [8*WORKING_BYTES-1:0] hold_window,
  input  logic [7:0] hold_length,
  input  logic hold_error,
  input  logic [7:0] hold_changed_end,
  input  logic [3:0] hold_present,
  input  logic [7:0] hold_position [4],
  input  logic [15:0] ip_checksum,
  input  logic [15:0] l4_checksum,
  input  logic ip_updated,
  input  logic l4_updated,
  input  logic [255:0] ring_read_a,
  input  logic [255:0] ring_read_b,
  input  logic [PV_W-1:0] pv_in,
  output logic [LO_W-1:0] lo_out,
  output logic event_packet,
  output logic event_dropped
);

  localparam int BEAT_BYTES = OUT_BEAT_BITS / 8;

  logic unused_fields;

  // lane verdict register: outer at T22, inner at T23, both kept to T24
  verdict_t verdict_in;
  logic verdict_valid;
  logic verdict_drop;
  logic [1:0] drop_delay;

  assign verdict_in = verdict_t'(pv_in);
  assign unused_fields = ^{verdict_in.exceed, job_s12.entry, job_s12.slot, job_s12.l3_type, job_s12.l4_type};

  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= verdict_in.valid;
    end
    verdict_drop <= verdict_in.drop;
    drop_delay <= {drop_delay[0], verdict_valid & verdict_drop};
  end

  // beat markers, a cycle ahead
  logic packet_first;
  logic packet_second;
  logic copy_first;
  logic copy_second;

  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      packet_first <= 1'b0;
      packet_second <= 1'b0;
      copy_first <= 1'b0;
      copy_second <= 1'b0;
    end else begin
      packet_first <= packet_s11 & slot_phase;
      packet_second <= packet_first;
      copy_first <= copy_s11 & slot_phase;
      copy_second <= copy_first;
    end
  end

  // copy chunks of the first ring read, bytes 0 to 31 and 96 to 127
  logic copy_hold_enable;
  logic copy_hold_clk;
  logic [255:0] copy_low;
  logic [255:0] copy_last;

  assign copy_hold_enable = (advance & copy_s11 & slot_phase) | rst;

  esq_clock_gate u_copy_gate (
    .clk_in     (clk),
    .enable     (copy_hold_enable),
    .test_enable(scan_en),
    .clk_out    (copy_hold_clk)
  );

  always_ff @(posedge copy_hold_clk) begin
    copy_low <= ring_read_b;
    copy_last <= ring_read_a;
  end

  // checksum field bytes by beat and byte, from T23
  patch_t [3:0] patch;

  always_ff @(posedge clk_pipe) begin
    for (int field = 0; field < 4; field++) begin
      patch[field].enable <= hold_present[field];
      patch[field].beat <= hold_position[field] >= 8'd96;
      patch[field].index <= (hold_position[field] >= 8'd96) ? 7'(hold_position[field] - 8'd96) : hold_position[field][6:0];
    end
  end

  // ends of the checksum fields, from T23
  logic [7:0] ip_field_end;
  logic [7:0] l4_field_end;

  always_ff @(posedge clk_pipe) begin
    ip_field_end <= hold_present[1] ? hold_position[1] + 8'd1 : 8'd0;
    l4_field_end <= hold_present[3] ? hold_position[3] + 8'd1 : 8'd0;
  end

  // changed end, raised over every field whose checksum an overwrite updated
  logic [7:0] ip_end;
  logic [7:0] l4_end;
  logic ip_beyond;
  logic l4_beyond;
  logic l4_beyond_ip;
  logic [7:0] changed_end;

  assign ip_end = ip_updated ? ip_field_end : 8'd0;
  assign l4_end = l4_updated ? l4_field_end : 8'd0;
  assign ip_beyond = ip_end > hold_changed_end;
  assign l4_beyond = l4_end > hold_changed_end;
  assign l4_beyond_ip = l4_end > ip_end;

  always_comb begin
    if (l4_beyond & (l4_beyond_ip | ~ip_beyond)) begin
      changed_end = l4_end;
    end else if (ip_beyond) begin
      changed_end = ip_end;
    end else begin
      changed_end = hold_changed_end;
    end
  end

  // checksums for the second beat
  logic [15:0] ip_checksum_held;
  logic [15:0] l4_checksum_held;

  always_ff @(posedge clk_pipe) begin
    if (packet_first) begin
      ip_checksum_held <= ip_checksum;
      l4_checksum_held <= l4_checksum;
    end
  end

  // beat markers, one copy for every 64 bits of the beat
  localparam int SHARES = 12;
  localparam int SHARE_BYTES = BEAT_BYTES / SHARES;

  logic [SHARES-1:0] share_first;
  logic [SHARES-1:0] share_second;
  logic [SHARES-1:0] share_copy;

  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      share_first <= '0;
      share_second <= '0;
      share_copy <= '0;
    end else begin
      share_first <= {SHARES{packet_s11 & slot_phase}};
      share_second <= share_first;
      share_copy <= {SHARES{(copy_s11 & slot_phase) | copy_first}};
    end
  end

  // window half with the checksum fields written in
  logic [OUT_BEAT_BITS-1:0] window_half;
  logic [15:0] ip_value;
  logic [15:0] l4_value;
  logic [7:0] patch_byte [4];
  logic [OUT_BEAT_BITS-1:0] packet_data;

  assign ip_value = packet_second ? ip_checksum_held : ip_checksum;
  assign l4_value = packet_second ? l4_checksum_held : l4_checksum;
  assign patch_byte[0] = ip_value[15:8];
  assign patch_byte[1] = ip_value[7:0];
  assign patch_byte[2] = l4_value[15:8];
  assign patch_byte[3] = l4_value[7:0];

  always_comb begin
    for (int index = 0; index < BEAT_BYTES; index++) begin
      logic second;
      second = share_second[index / SHARE_BYTES];
      if (second) begin
        window_half[8*index +: 8] = (index + BEAT_BYTES < WORKING_BYTES) ? hold_window[8*(index + BEAT_BYTES) +: 8] : 8'd0;
      end else begin
        window_half[8*index +: 8] = hold_window[8*index +: 8];
      end
      packet_data[8*index +: 8] = window_half[8*index +: 8];
      for (int field = 0; field < 4; field++) begin
        if (patch[field].enable & (patch[field].beat == second) & (patch[field].index == 7'(index))) begin
          packet_data[8*index +: 8] = patch_byte[field];
        end
      end
    end
  end

  // copy beats: bytes 0 to 95, then 96 to 127
  logic [OUT_BEAT_BITS-1:0] copy_data;

  assign copy_data = copy_second ? {512'd0, copy_last} : {ring_read_b, ring_read_a, copy_low};

  // descriptor
  lane_desc_t desc;
  logic [7:0] window_length;
  logic drop;

  assign window_length = (job_s12.length > 16'd128) ? 8'd128 : job_s12.length[7:0];
  assign drop = summary_s12.drop | (|drop_delay);

  always_comb begin
    desc = '0;
    desc.l4_offset = job_s12.l4_offset;
    desc.l3_offset = job_s12.l3_offset;
    desc.length = job_s12.length;
    desc.seq = job_s12.seq;
    if (packet_first) begin
      desc.kind = KIND_PACKET;
      desc.copies = summary_s12.copies;
      desc.drop = drop;
      desc.error = summary_s12.error | hold_error;
      desc.egress_queue = summary_s12.egress_queue;
      desc.encap_enable = summary_s12.encap_enable;
      desc.template_index = summary_s12.template_index;
      desc.window_length = hold_length;
      desc.changed_end = changed_end;
    end else if (copy_first) begin
      desc.kind = job_s12.copy_kind;
      desc.session = job_s12.session;
      desc.window_length = window_length;
    end
  end

  // lane output register: beat 0 at T25, beat 1 at T26
  lane_out_t lane_out;
  logic packet_beat;
  logic copy_beat;

  assign packet_beat = packet_first | packet_second;
  assign copy_beat = copy_first | copy_second;

  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      lane_out.valid <= 1'b0;
      lane_out.sop <= 1'b0;
      event_packet <= 1'b0;
      event_dropped <= 1'b0;
    end else begin
      lane_out.valid <= packet_beat | copy_beat;
      lane_out.sop <= packet_first | copy_first;
      event_packet <= packet_first;
      event_dropped <= packet_first & drop;
    end
    for (int share = 0; share < SHARES; share++) begin
      lane_out.data[8*SHARE_BYTES*share +: 8*SHARE_BYTES] <=
        (packet_data[8*SHARE_BYTES*share +: 8*SHARE_BYTES] & {8*SHARE_BYTES{share_first[share] | share_second[share]}})
        | (copy_data[8*SHARE_BYTES*share +: 8*SHARE_BYTES] & {8*SHARE_BYTES{share_copy[share]}});
    end
    lane_out.desc <= (packet_first | copy_first) ? desc : '0;
  end

  assign lo_out = lane_out;

endmodule
