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

  // the header sum is kept as two words, the carries of bit 15 going round to
  // bit 0. the two words are added in nibbles with and without a carry in here,
  // and the next stage picks each nibble once the carries are known, the carry
  // out of bit 15 going round to bit 0 again.
  function automatic logic [31:0] compress(input logic [15:0] first, input logic [15:0] second, input logic [15:0] third);
    logic [15:0] sum;
    logic [15:0] majority;
    sum = first ^ second ^ third;
    majority = (first & second) | (first & third) | (second & third);
    return {majority[14:0], majority[15], sum};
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
  // Bytes 32 and 33 of the template come from the north memories, the other
  // header bytes from the south ones, so that word joins the sum last.
  logic [31:0] level1_first;
  logic [31:0] level1_second;
  logic [31:0] level2_first;
  logic [31:0] level2_second;
  logic [31:0] level3;
  logic [31:0] level4;
  logic [31:0] ipv4_pair;

  assign level1_first = compress(word_at(packet_template_ip, 0), word_at(packet_template_ip, 4), word_at(packet_template_ip, 6));
  assign level1_second = compress(word_at(packet_template_ip, 8), word_at(packet_template_ip, 12), word_at(packet_template_ip, 14));
  assign level2_first = compress(level1_first[15:0], level1_first[31:16], level1_second[15:0]);
  assign level2_second = compress(level1_second[31:16], word_at(packet_template_ip, 16), packet_ipv4_total);
  assign level3 = compress(level2_first[15:0], level2_first[31:16], level2_second[15:0]);
  assign level4 = compress(level3[15:0], level3[31:16], level2_second[31:16]);
  assign ipv4_pair = compress(level4[15:0], level4[31:16], word_at(packet_template_ip, 18));

  logic [3:0][4:0] nibble_plain;
  logic [3:0][4:0] nibble_carried;

  always_comb begin
    for (int nibble = 0; nibble < 4; nibble++) begin
      nibble_plain[nibble] = {1'b0, ipv4_pair[4*nibble +: 4]} + {1'b0, ipv4_pair[16 + 4*nibble +: 4]};
      nibble_carried[nibble] = {1'b0, ipv4_pair[4*nibble +: 4]} + {1'b0, ipv4_pair[16 + 4*nibble +: 4]} + 5'd1;
    end
  end

  // beat stage
  logic beat_ipv4;
  logic beat_ipv6;
  logic beat_ipv4_udp;
  logic beat_ipv6_udp;
  logic [6:0] beat_encap_length;
  logic [3:0][4:0] beat_nibble_plain;
  logic [3:0][4:0] beat_nibble_carried;
  logic [15:0] beat_ipv4_total;
  logic [15:0] beat_ipv4_udp_length;
  logic [15:0] beat_ipv6_payload;

  always_ff @(posedge clk) begin
    beat_ipv4 <= ipv4;
    beat_ipv6 <= ipv6;
    beat_ipv4_udp <= ipv4_udp;
    beat_ipv6_udp <= ipv6_udp;
    beat_encap_length <= packet_encap_length;
    beat_nibble_plain <= nibble_plain;
    beat_nibble_carried <= nibble_carried;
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

  // carry into each nibble, the first taking the carry out of the whole sum
  logic carry_out;
  logic carry;
  logic [15:0] ipv4_sum;
  logic [15:0] ipv4_checksum;

  always_comb begin
    carry_out = 1'b0;
    for (int nibble = 0; nibble < 4; nibble++) begin
      carry_out = carry_out ? beat_nibble_carried[nibble][4] : beat_nibble_plain[nibble][4];
    end
    carry = carry_out;
    for (int nibble = 0; nibble < 4; nibble++) begin
      ipv4_sum[4*nibble +: 4] = carry ? beat_nibble_carried[nibble][3:0] : beat_nibble_plain[nibble][3:0];
      carry = carry ? beat_nibble_carried[nibble][4] : beat_nibble_plain[nibble][4];
    end
  end

  assign ipv4_checksum = ~ipv4_sum;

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
