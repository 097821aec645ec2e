module esq_egress_reset
  import esq_pkg::*;
(
  input  logic clk,

  input  logic [159:0] window_ip_header,
  input  logic [111:0] window_tcp_header,
  input  logic [7:0] packet_l3_offset,

  input  logic beat_first,

  input  logic [SHIFT_COPIES-1:0] fill_first,
  output logic [OUT_BEAT_BITS-1:0] reset_beat
);

  localparam int BYTES = 2 * OUT_BEAT_BITS / 8;
  localparam logic [15:0] IP_CONSTANT = 16'hc52e;
  localparam logic [15:0] TCP_CONSTANT = 16'h502e;

  // ones' complement sums are kept as two words, the carries of bit 15 going
  // round to bit 0, and resolved by one end-around-carry add
  function automatic logic [31:0] compress(input logic [15:0] first, input logic [15:0] second, input logic [15:0] third);
    logic [15:0] sum;
    logic [15:0] majority;
    sum = first ^ second ^ third;
    majority = (first & second) | (first & third) | (second & third);
    return {majority[14:0], majority[15], sum};
  endfunction

  function automatic logic [15:0] add_around(input logic [15:0] first, input logic [15:0] second);
    logic [16:0] plain;
    logic [15:0] incremented;
    plain = {1'b0, first} + {1'b0, second};
    incremented = first + second + 16'd1;
    return plain[16] ? incremented : plain[15:0];
  endfunction

  // received headers, packet stage
  logic [159:0] packet_ip_header;
  logic [111:0] packet_tcp_header;

  always_ff @(posedge clk) begin
    packet_ip_header <= window_ip_header;
    packet_tcp_header <= window_tcp_header;
  end

  logic [7:0] ip_byte [20];
  logic [7:0] tcp_byte [14];

  always_comb begin
    for (int index = 0; index < 20; index++) begin
      ip_byte[index] = packet_ip_header[8*index +: 8];
    end
    for (int index = 0; index < 14; index++) begin
      tcp_byte[index] = packet_tcp_header[8*index +: 8];
    end
  end

  logic [3:0] ip_words;
  logic [7:0] type_of_service;
  logic [15:0] total_length;
  logic [31:0] source_address;
  logic [31:0] destination_address;
  logic [15:0] source_port;
  logic [15:0] destination_port;
  logic [31:0] sequence_number;
  logic [31:0] acknowledgment_number;
  logic [3:0] tcp_words;
  logic syn;
  logic fin;

  assign ip_words = ip_byte[0][3:0];
  assign type_of_service = ip_byte[1];
  assign total_length = {ip_byte[2], ip_byte[3]};
  assign source_address = {ip_byte[12], ip_byte[13], ip_byte[14], ip_byte[15]};
  assign destination_address = {ip_byte[16], ip_byte[17], ip_byte[18], ip_byte[19]};
  assign source_port = {tcp_byte[0], tcp_byte[1]};
  assign destination_port = {tcp_byte[2], tcp_byte[3]};
  assign sequence_number = {tcp_byte[4], tcp_byte[5], tcp_byte[6], tcp_byte[7]};
  assign acknowledgment_number = {tcp_byte[8], tcp_byte[9], tcp_byte[10], tcp_byte[11]};
  assign tcp_words = tcp_byte[12][7:4];
  assign syn = tcp_byte[13][1];
  assign fin = tcp_byte[13][0];

  // new acknowledgment and partial checksums
  logic [31:0] acknowledgment_new;
  logic [31:0] ip_level1_first;
  logic [31:0] ip_level1_second;
  logic [31:0] ip_level2;
  logic [31:0] ip_pair;
  logic [31:0] tcp_level1_first;
  logic [31:0] tcp_level1_second;
  logic [31:0] tcp_level1_third;
  logic [31:0] tcp_level2_first;
  logic [31:0] tcp_level2_second;
  logic [31:0] tcp_level3;
  logic [31:0] tcp_pair;

  assign acknowledgment_new = sequence_number + {16'd0, total_length} - {26'd0, ip_words, 2'd0} - {26'd0, tcp_words, 2'd0} + {31'd0, syn} + {31'd0, fin};

  assign ip_level1_first = compress(IP_CONSTANT, {8'd0, type_of_service}, source_address[31:16]);
  assign ip_level1_second = compress(source_address[15:0], destination_address[31:16], destination_address[15:0]);
  assign ip_level2 = compress(ip_level1_first[15:0], ip_level1_first[31:16], ip_level1_second[15:0]);
  assign ip_pair = compress(ip_level2[15:0], ip_level2[31:16], ip_level1_second[31:16]);

  assign tcp_level1_first = compress(TCP_CONSTANT, source_address[31:16], source_address[15:0]);
  assign tcp_level1_second = compress(destination_address[31:16], destination_address[15:0], source_port);
  assign tcp_level1_third = compress(destination_port, acknowledgment_number[31:16], acknowledgment_number[15:0]);
  assign tcp_level2_first = compress(tcp_level1_first[15:0], tcp_level1_first[31:16], tcp_level1_second[15:0]);
  assign tcp_level2_second = compress(tcp_level1_second[31:16], tcp_level1_third[15:0], tcp_level1_third[31:16]);
  assign tcp_level3 = compress(tcp_level2_first[15:0], tcp_level2_first[31:16], tcp_level2_second[15:0]);
  assign tcp_pair = compress(tcp_level3[15:0], tcp_level3[31:16], tcp_level2_second[31:16]);

  // beat stage
  logic [7:0] beat_type_of_service;
  logic [31:0] beat_source_address;
  logic [31:0] beat_destination_address;
  logic [15:0] beat_source_port;
  logic [15:0] beat_destination_port;
  logic [31:0] beat_acknowledgment_number;
  logic [31:0] beat_acknowledgment_new;
  logic [31:0] beat_ip_pair;
  logic [31:0] beat_tcp_pair;
  logic [7:0] beat_l3_offset;

  always_ff @(posedge clk) begin
    beat_type_of_service <= type_of_service;
    beat_source_address <= source_address;
    beat_destination_address <= destination_address;
    beat_source_port <= source_port;
    beat_destination_port <= destination_port;
    beat_acknowledgment_number <= acknowledgment_number;
    beat_acknowledgment_new <= acknowledgment_new;
    beat_ip_pair <= ip_pair;
    beat_tcp_pair <= tcp_pair;
    beat_l3_offset <= packet_l3_offset;
  end

  logic [15:0] ip_checksum;
  logic [31:0] tcp_with_high;
  logic [31:0] tcp_with_low;
  logic [15:0] tcp_checksum;

  assign ip_checksum = ~add_around(beat_ip_pair[15:0], beat_ip_pair[31:16]);
  assign tcp_with_high = compress(beat_tcp_pair[15:0], beat_tcp_pair[31:16], beat_acknowledgment_new[31:16]);
  assign tcp_with_low = compress(tcp_with_high[15:0], tcp_with_high[31:16], beat_acknowledgment_new[15:0]);
  assign tcp_checksum = ~add_around(tcp_with_low[15:0], tcp_with_low[31:16]);

  // fill stage, held for both beats
  logic [7:0] fill_type_of_service;
  logic [15:0] fill_ip_checksum;
  logic [31:0] fill_source_address;
  logic [31:0] fill_destination_address;
  logic [15:0] fill_source_port;
  logic [15:0] fill_destination_port;
  logic [31:0] fill_acknowledgment_number;
  logic [31:0] fill_acknowledgment_new;
  logic [15:0] fill_tcp_checksum;
  logic [SHIFT_COPIES-1:0][7:0] fill_l3_offset;

  always_ff @(posedge clk) begin
    if (beat_first) begin
      fill_type_of_service <= beat_type_of_service;
      fill_ip_checksum <= ip_checksum;
      fill_source_address <= beat_source_address;
      fill_destination_address <= beat_destination_address;
      fill_source_port <= beat_source_port;
      fill_destination_port <= beat_destination_port;
      fill_acknowledgment_number <= beat_acknowledgment_number;
      fill_acknowledgment_new <= beat_acknowledgment_new;
      fill_tcp_checksum <= tcp_checksum;
      for (int copy = 0; copy < SHIFT_COPIES; copy++) begin
        fill_l3_offset[copy] <= beat_l3_offset;
      end
    end
  end

  // reply headers, ipv4 without options and tcp with rst and ack
  logic [7:0] header [40];
  logic [319:0] header_bytes;

  always_comb begin
    header[0] = 8'h45;
    header[1] = fill_type_of_service;
    header[2] = 8'h00;
    header[3] = 8'd40;
    header[4] = 8'h00;
    header[5] = 8'h00;
    header[6] = 8'h40;
    header[7] = 8'h00;
    header[8] = 8'd64;
    header[9] = 8'd6;
    header[10] = fill_ip_checksum[15:8];
    header[11] = fill_ip_checksum[7:0];
    for (int index = 0; index < 4; index++) begin
      header[12 + index] = fill_destination_address[31 - 8*index -: 8];
      header[16 + index] = fill_source_address[31 - 8*index -: 8];
      header[24 + index] = fill_acknowledgment_number[31 - 8*index -: 8];
      header[28 + index] = fill_acknowledgment_new[31 - 8*index -: 8];
    end
    header[20] = fill_destination_port[15:8];
    header[21] = fill_destination_port[7:0];
    header[22] = fill_source_port[15:8];
    header[23] = fill_source_port[7:0];
    header[32] = 8'h50;
    header[33] = 8'h14;
    header[34] = 8'h00;
    header[35] = 8'h00;
    header[36] = fill_tcp_checksum[15:8];
    header[37] = fill_tcp_checksum[7:0];
    header[38] = 8'h00;
    header[39] = 8'h00;
    for (int index = 0; index < 40; index++) begin
      header_bytes[8*index +: 8] = header[index];
    end
  end

  logic [8*BYTES-1:0] placed;

  esq_egress_shifter #(
    .IN_BYTES  (40),
    .OUT_BYTES (BYTES),
    .SHIFT_BITS(8),
    .RIGHT     (1'b1),
    .COPIES    (SHIFT_COPIES)
  ) u_place (
    .data_in (header_bytes),
    .shift   (fill_l3_offset),
    .data_out(placed)
  );

  always_comb begin
    for (int index = 0; index < OUT_BEAT_BITS / 8; index++) begin
      if (fill_first[index * SHIFT_COPIES / (OUT_BEAT_BITS / 8)]) begin
        reset_beat[8*index +: 8] = placed[8*index +: 8];
      end else begin
        reset_beat[8*index +: 8] = placed[OUT_BEAT_BITS + 8*index +: 8];
      end
    end
  end

  logic unused_fields;

  assign unused_fields = ^{ip_byte[0][7:4], ip_byte[4], ip_byte[5], ip_byte[6], ip_byte[7], ip_byte[8], ip_byte[9], ip_byte[10], ip_byte[11], tcp_byte[12][3:0], tcp_byte[13][7:2]};

endmodule
