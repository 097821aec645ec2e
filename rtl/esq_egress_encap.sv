module esq_egress_encap (
  input  logic clk,

  input  logic [159:0] packet_template_ip,
  input  logic [6:0] packet_encap_length,
  input  logic [15:0] packet_ipv4_total,
  input  logic [15:0] packet_ipv4_udp_length,
  input  logic [15:0] packet_ipv6_payload,

  output logic [63:0] fill_enable,
  output logic [511:0] fill_bytes
);

  localparam int IPV4_TOTAL = 16;
  localparam int IPV4_CHECKSUM = 24;
  localparam int IPV4_UDP_LENGTH = 38;
  localparam int IPV4_UDP_CHECKSUM = 40;
  localparam int IPV6_PAYLOAD = 18;
  localparam int IPV6_UDP_LENGTH = 58;
  localparam int IPV6_UDP_CHECKSUM = 60;
  localparam logic [7:0] PROTOCOL_UDP = 8'd17;

  function automatic logic [15:0] fold(input logic [19:0] sum);
    logic [16:0] partial;
    logic [15:0] folded;
    partial = {1'b0, sum[15:0]} + {13'd0, sum[19:16]};
    folded = partial[15:0] + {15'd0, partial[16]};
    return folded;
  endfunction

  function automatic logic [15:0] word_at(input logic [159:0] data, input int position);
    return {data[8*position +: 8], data[8*(position + 1) +: 8]};
  endfunction

  // template type, from the header at byte 14
  logic [3:0] version;
  logic ipv4;
  logic ipv6;
  logic ipv4_udp;
  logic ipv6_udp;

  assign version = packet_template_ip[7:4];
  assign ipv4 = version == 4'd4;
  assign ipv6 = version == 4'd6;
  assign ipv4_udp = ipv4 & packet_template_ip[8*9 +: 8] == PROTOCOL_UDP;
  assign ipv6_udp = ipv6 & packet_template_ip[8*6 +: 8] == PROTOCOL_UDP;

  // ipv4 header sum with the new total length and a zero checksum field
  logic [19:0] ipv4_sum;

  assign ipv4_sum = {4'd0, word_at(packet_template_ip, 0)} + {4'd0, packet_ipv4_total} + {4'd0, word_at(packet_template_ip, 4)} + {4'd0, word_at(packet_template_ip, 6)} + {4'd0, word_at(packet_template_ip, 8)} + {4'd0, word_at(packet_template_ip, 12)} + {4'd0, word_at(packet_template_ip, 14)} + {4'd0, word_at(packet_template_ip, 16)} + {4'd0, word_at(packet_template_ip, 18)};

  // beat stage
  logic beat_ipv4;
  logic beat_ipv6;
  logic beat_ipv4_udp;
  logic beat_ipv6_udp;
  logic [6:0] beat_encap_length;
  logic [19:0] beat_ipv4_sum;
  logic [15:0] beat_ipv4_total;
  logic [15:0] beat_ipv4_udp_length;
  logic [15:0] beat_ipv6_payload;

  always_ff @(posedge clk) begin
    beat_ipv4 <= ipv4;
    beat_ipv6 <= ipv6;
    beat_ipv4_udp <= ipv4_udp;
    beat_ipv6_udp <= ipv6_udp;
    beat_encap_length <= packet_encap_length;
    beat_ipv4_sum <= ipv4_sum;
    beat_ipv4_total <= packet_ipv4_total;
    beat_ipv4_udp_length <= packet_ipv4_udp_length;
    beat_ipv6_payload <= packet_ipv6_payload;
  end

  // fields that are filled, inside the template length only
  always_comb begin
    fill_enable = '0;
    if (beat_ipv4) begin
      fill_enable[IPV4_TOTAL +: 2] = 2'b11;
      fill_enable[IPV4_CHECKSUM +: 2] = 2'b11;
    end
    if (beat_ipv4_udp) begin
      fill_enable[IPV4_UDP_LENGTH +: 2] = 2'b11;
      fill_enable[IPV4_UDP_CHECKSUM +: 2] = 2'b11;
    end
    if (beat_ipv6) begin
      fill_enable[IPV6_PAYLOAD +: 2] = 2'b11;
    end
    if (beat_ipv6_udp) begin
      fill_enable[IPV6_UDP_LENGTH +: 2] = 2'b11;
      fill_enable[IPV6_UDP_CHECKSUM +: 2] = 2'b11;
    end
    for (int index = 0; index < 64; index++) begin
      if (index >= beat_encap_length) begin
        fill_enable[index] = 1'b0;
      end
    end
  end

  logic [15:0] ipv4_checksum;

  assign ipv4_checksum = ~fold(beat_ipv4_sum);

  always_comb begin
    fill_bytes = '0;
    fill_bytes[8*IPV4_TOTAL +: 16] = {beat_ipv4_total[7:0], beat_ipv4_total[15:8]};
    fill_bytes[8*IPV4_CHECKSUM +: 16] = {ipv4_checksum[7:0], ipv4_checksum[15:8]};
    fill_bytes[8*IPV4_UDP_LENGTH +: 16] = {beat_ipv4_udp_length[7:0], beat_ipv4_udp_length[15:8]};
    fill_bytes[8*IPV6_PAYLOAD +: 16] = {beat_ipv6_payload[7:0], beat_ipv6_payload[15:8]};
    fill_bytes[8*IPV6_UDP_LENGTH +: 16] = {beat_ipv6_payload[7:0], beat_ipv6_payload[15:8]};
  end

  logic unused_fields;

  assign unused_fields = ^{packet_template_ip[8*2 +: 16], packet_template_ip[8*10 +: 16]};

endmodule
