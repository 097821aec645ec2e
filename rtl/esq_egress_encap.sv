module esq_egress_encap (
  input  logic clk,

  input  logic [511:0] packet_template,
  input  logic [6:0] packet_encap_length,
  input  logic [15:0] packet_ipv4_total,
  input  logic [15:0] packet_ipv4_udp_length,
  input  logic [15:0] packet_ipv6_payload,

  output logic [71:0] fill_enable,
  output logic [575:0] fill_bytes,
  output logic late_overflow
);

  localparam int IPV4_TOTAL = 16;
  localparam int IPV4_CHECKSUM = 24;
  localparam int IPV4_UDP_LENGTH = 38;
  localparam int IPV4_UDP_CHECKSUM = 40;
  localparam int IPV6_PAYLOAD = 18;
  localparam int IPV6_UDP_LENGTH = 58;
  localparam int IPV6_UDP_CHECKSUM = 60;
  localparam logic [7:0] PROTOCOL_UDP = 8'd17;
  localparam int CARRIED = 64;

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

  function automatic logic [7:0] template_byte(input int position);
    return packet_template[8*position +: 8];
  endfunction

  // template kind, from the ethertype, the ip version and the protocol
  logic [159:0] packet_template_ip;
  logic ipv4;
  logic ipv6;
  logic ipv4_udp;
  logic ipv6_udp;

  assign packet_template_ip = packet_template[8*34-1:8*14];
  assign ipv4 = (template_byte(12) == 8'h08) & (template_byte(13) == 8'h00) & (template_byte(14) == 8'h45);
  assign ipv6 = (template_byte(12) == 8'h86) & (template_byte(13) == 8'hdd) & (template_byte(14)[7:4] == 4'd6);
  assign ipv4_udp = ipv4 & (template_byte(23) == PROTOCOL_UDP);
  assign ipv6_udp = ipv6 & (template_byte(20) == PROTOCOL_UDP);

  // header bytes from 64 on, carried at the positions of the generated fields
  logic [63:0] carried;

  always_comb begin
    carried = '0;
    if (ipv4) begin
      carried[0 +: 32] = {template_byte(IPV4_CHECKSUM + 1), template_byte(IPV4_CHECKSUM),
                          template_byte(IPV4_TOTAL + 1), template_byte(IPV4_TOTAL)};
    end
    if (ipv4_udp) begin
      carried[32 +: 32] = packet_template[8*IPV4_UDP_LENGTH +: 32];
    end
    if (ipv6) begin
      carried[0 +: 16] = packet_template[8*IPV6_PAYLOAD +: 16];
    end
    if (ipv6_udp) begin
      carried[16 +: 32] = packet_template[8*IPV6_UDP_LENGTH +: 32];
    end
  end

  // a header beyond the limit of its kind overflows late, once the kind is known
  logic [6:0] kind_limit;

  always_comb begin
    if (ipv4_udp) begin
      kind_limit = 7'd72;
    end else if (ipv6_udp) begin
      kind_limit = 7'd70;
    end else if (ipv4) begin
      kind_limit = 7'd68;
    end else if (ipv6) begin
      kind_limit = 7'd66;
    end else begin
      kind_limit = 7'd64;
    end
  end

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
  logic [63:0] beat_carried;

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
    beat_carried <= carried;
    late_overflow <= packet_encap_length > kind_limit;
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
    fill_enable[CARRIED +: 8] = '1;
    for (int index = 0; index < 72; index++) begin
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
    fill_bytes[8*CARRIED +: 64] = beat_carried;
  end

  logic unused_fields;

  assign unused_fields = ^{packet_template[8*0 +: 8*12], packet_template[8*34 +: 8*4], packet_template[8*42 +: 8*16],
                           packet_template[8*62 +: 8*2], packet_template_ip[8*2 +: 16], packet_template_ip[8*10 +: 16]};

endmodule
