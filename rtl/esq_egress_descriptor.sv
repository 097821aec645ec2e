module esq_egress_descriptor
  import esq_pkg::*;
#(
  parameter int DESC_BITS = OD_COPIES + 2
) (
  input  logic clk,
  input  logic rst,

  input  logic merge_valid,
  input  logic merge_sop,
  input  lane_desc_t merge_desc,
  output logic template_read,
  output logic [6:0] template_index,
  input  logic [6:0] template_length,

  output logic window_valid,
  output logic [SHIFT_COPIES-1:0][6:0] window_encap_copies,
  output logic [SHIFT_COPIES-1:0][7:0] window_l3_copies,
  output logic [SHIFT_COPIES-1:0][7:0] window_l4_copies,

  output logic packet_valid,
  output logic packet_overflow,
  output logic [DESC_BITS-1:0] packet_out_desc,
  output logic [6:0] packet_encap_length,
  output logic [7:0] packet_keep_end,
  output logic [7:0] packet_l3_offset,
  output logic [15:0] packet_ipv4_total,
  output logic [15:0] packet_ipv4_udp_length,
  output logic [15:0] packet_ipv6_payload
);

  // The output lengths take the template length one stage after the lookup,
  // so their high bytes are ready with and without the carry from the low byte.
  function automatic logic [15:0] add_encap(input logic [6:0] length, input logic [15:0] total, input logic [7:0] high_next);
    logic [8:0] low;
    low = {2'd0, length} + {1'b0, total[7:0]};
    return {low[8] ? high_next : total[15:8], low[7:0]};
  endfunction

  // template choice and encapsulation limit
  logic is_mirror;
  logic is_reset;
  logic template_wanted;
  logic [7:0] original_bytes;
  logic [6:0] requested_length;
  logic [9:0] growth;
  logic [6:0] length_limit;
  logic overflow;

  assign is_mirror = merge_desc.kind == KIND_MIRROR;
  assign is_reset = merge_desc.kind == KIND_RESET;
  assign template_wanted = is_mirror | (merge_desc.kind == KIND_PACKET & merge_desc.encap_enable);
  assign template_index = is_mirror ? {1'b1, merge_desc.session} : merge_desc.template_index;
  assign template_read = merge_valid & merge_sop & template_wanted;

  assign original_bytes = (merge_desc.length > 16'd128) ? 8'd128 : merge_desc.length[7:0];
  assign requested_length = template_wanted ? template_length : 7'd0;

  // The early limit on the template length, the smaller of 72 and 192 - x,
  // is worked out beside the table lookup, so that only a compare follows the
  // lookup. The changed end is at most 160, so 192 - x never wraps.
  logic [7:0] changed_room;

  assign growth = {2'b0, merge_desc.window_length} - {2'b0, original_bytes};
  assign changed_room = 8'd192 - merge_desc.changed_end;
  assign length_limit = (changed_room > 8'd72) ? 7'd72 : changed_room[6:0];
  assign overflow = template_wanted & (template_length > length_limit);

  // the reset copy's header length and length change need no template, so
  // they are settled here
  logic [8:0] reset_end;
  logic [7:0] reset_header_length;
  logic [16:0] reset_change;
  logic [7:0] reset_change_saturated;
  logic [15:0] out_total;

  assign reset_end = {1'b0, merge_desc.l3_offset} + 9'd40;
  assign reset_header_length = (reset_end > 9'd192) ? 8'd192 : reset_end[7:0];
  assign reset_change = {9'd0, reset_header_length} - {1'b0, merge_desc.length};

  always_comb begin
    if (reset_change[16] & ~&reset_change[15:7]) begin
      reset_change_saturated = 8'h80;
    end else if (!reset_change[16] & |reset_change[15:7]) begin
      reset_change_saturated = 8'h7f;
    end else begin
      reset_change_saturated = reset_change[7:0];
    end
  end

  logic [15:0] ipv4_total;
  logic [15:0] ipv4_udp_length;
  logic [15:0] ipv6_payload;

  assign out_total = merge_desc.length + {{6{growth[9]}}, growth};
  assign ipv4_total = out_total - 16'd14;
  assign ipv4_udp_length = out_total - 16'd34;
  assign ipv6_payload = out_total - 16'd54;

  // window stage
  logic [6:0] window_encap_length;
  logic [7:0] window_l3_offset;
  logic [1:0] window_kind;
  logic window_reset;
  logic [7:0] window_keep_length;
  logic [7:0] window_room;
  logic [7:0] window_replaced_cut;
  logic window_overflow;
  logic window_drop;
  logic window_error;
  logic [7:0] window_queue;
  logic [5:0] window_session;
  logic [15:0] window_seq;
  logic [7:0] window_original_bytes;
  logic [9:0] window_growth;
  logic [7:0] window_reset_header_length;
  logic [7:0] window_reset_change;
  logic [15:0] window_ipv4_total;
  logic [15:0] window_ipv4_udp_length;
  logic [15:0] window_ipv6_payload;
  logic [7:0] window_ipv4_total_next;
  logic [7:0] window_ipv4_udp_length_next;
  logic [7:0] window_ipv6_payload_next;
  logic [1:0] window_copies;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= merge_valid & merge_sop;
    end
  end

  always_ff @(posedge clk) begin
    window_kind <= merge_desc.kind;
    window_reset <= is_reset;
    window_overflow <= overflow;
    window_encap_length <= overflow ? 7'd0 : requested_length;
    window_keep_length <= is_reset ? merge_desc.l3_offset : merge_desc.window_length;
    window_room <= 8'd192 - merge_desc.window_length;
    window_replaced_cut <= 8'd192 + original_bytes - merge_desc.window_length;
    window_l3_offset <= merge_desc.l3_offset;
    window_drop <= merge_desc.drop;
    window_error <= merge_desc.error;
    window_queue <= merge_desc.egress_queue;
    window_session <= merge_desc.session;
    window_seq <= merge_desc.seq;
    window_original_bytes <= original_bytes;
    window_growth <= growth;
    window_reset_header_length <= reset_header_length;
    window_reset_change <= reset_change_saturated;
    window_ipv4_total <= ipv4_total;
    window_ipv4_udp_length <= ipv4_udp_length;
    window_ipv6_payload <= ipv6_payload;
    window_ipv4_total_next <= ipv4_total[15:8] + 8'd1;
    window_ipv4_udp_length_next <= ipv4_udp_length[15:8] + 8'd1;
    window_ipv6_payload_next <= ipv6_payload[15:8] + 8'd1;
    window_copies <= (merge_desc.kind == KIND_PACKET) ? merge_desc.copies : 2'd0;
    for (int copy = 0; copy < SHIFT_COPIES; copy++) begin
      window_encap_copies[copy] <= overflow ? 7'd0 : requested_length;
      window_l3_copies[copy] <= merge_desc.l3_offset;
      window_l4_copies[copy] <= merge_desc.l4_offset;
    end
  end

  // header length, replaced bytes and length change
  // A window that does not fit behind the header is cut at 192 bytes, and the
  // traffic manager takes the rest from the original packet. The replaced
  // count of a cut window is below 128, so its sum may wrap at 8 bits.
  logic cut;
  logic [7:0] keep_end;
  logic [7:0] replaced_cut;
  logic [7:0] replaced;
  logic [7:0] header_length;
  logic [9:0] growth_total;
  logic [7:0] change_saturated;
  logic [DESC_BITS-1:0] out_desc;

  assign cut = !window_reset & ({1'b0, window_encap_length} > window_room);
  assign keep_end = cut ? 8'd192 : {1'b0, window_encap_length} + window_keep_length;
  assign replaced_cut = window_replaced_cut - {1'b0, window_encap_length};
  assign replaced = cut ? replaced_cut : window_original_bytes;
  assign header_length = window_reset ? window_reset_header_length : keep_end;

  // E + n - min(length, 128) is never below -128, so it saturates upwards only
  assign growth_total = {3'd0, window_encap_length} + window_growth;
  assign change_saturated = window_reset ? window_reset_change
                          : (!growth_total[9] & |growth_total[8:7]) ? 8'h7f : growth_total[7:0];

  always_comb begin
    out_desc = '0;
    out_desc[OD_KIND +: 2] = window_kind;
    out_desc[OD_DROP] = window_drop | window_overflow;
    out_desc[OD_ERROR] = window_error | window_overflow;
    out_desc[OD_QUEUE +: 8] = window_queue;
    out_desc[OD_SESSION +: 6] = window_session;
    out_desc[OD_HEADER_LENGTH +: 8] = header_length;
    out_desc[OD_REPLACED +: 8] = replaced;
    out_desc[OD_PAYLOAD] = !window_reset;
    out_desc[OD_SEQ +: 16] = window_seq;
    out_desc[OD_LENGTH_CHANGE +: 8] = change_saturated;
    out_desc[OD_COPIES +: 2] = window_copies;
  end

  // packet stage
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    packet_overflow <= window_overflow;
    packet_out_desc <= out_desc;
    packet_encap_length <= window_encap_length;
    packet_keep_end <= keep_end;
    packet_l3_offset <= window_l3_offset;
    packet_ipv4_total <= add_encap(window_encap_length, window_ipv4_total, window_ipv4_total_next);
    packet_ipv4_udp_length <= add_encap(window_encap_length, window_ipv4_udp_length, window_ipv4_udp_length_next);
    packet_ipv6_payload <= add_encap(window_encap_length, window_ipv6_payload, window_ipv6_payload_next);
  end

endmodule
