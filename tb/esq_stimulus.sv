package esq_stimulus;
  import esq_model::*;

  // xorshift generator, so that every simulator sees the same stimulus for a seed
  class esq_random;
    bit [63:0] state;

    function new(int unsigned seed);
      state = {32'h9e3779b9, seed} ^ 64'h2545f4914f6cdd1d;
      if (state == 64'd0) state = 64'd1;
      repeat (4) void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32] ^ state[31:0];
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % unsigned'(high - low + 1));
    endfunction

    // true with the given percentage
    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // header layouts of the generated traffic
  localparam int LAYOUT_IPV4_TCP = 0;
  localparam int LAYOUT_VLAN_IPV4_TCP = 1;
  localparam int LAYOUT_IPV4_UDP = 2;
  localparam int LAYOUT_IPV6_TCP = 3;
  localparam int LAYOUT_IPV6_UDP = 4;
  localparam int LAYOUT_MPLS = 5;
  localparam int LAYOUT_IPV4_OPTIONS_TCP = 6;
  localparam int LAYOUT_IPV4_ICMP = 7;
  localparam int LAYOUT_SHIM_IPV4_UDP = 8;
  localparam int LAYOUT_DEEP_IPV4_TCP = 9;
  localparam int LAYOUTS = 10;

  class esq_layout;
    int kind;
    int l3;
    int l4;
    bit [1:0] l3_type;
    bit [1:0] l4_type;
    int ipv4_words;

    function new(int layout);
      kind = layout;
      ipv4_words = 5;
      case (layout)
        LAYOUT_IPV4_TCP: begin l3 = 14; l4 = 34; l3_type = L3_IPV4; l4_type = L4_TCP; end
        LAYOUT_VLAN_IPV4_TCP: begin l3 = 18; l4 = 38; l3_type = L3_IPV4; l4_type = L4_TCP; end
        LAYOUT_IPV4_UDP: begin l3 = 14; l4 = 34; l3_type = L3_IPV4; l4_type = L4_UDP; end
        LAYOUT_IPV6_TCP: begin l3 = 14; l4 = 54; l3_type = L3_IPV6; l4_type = L4_TCP; end
        LAYOUT_IPV6_UDP: begin l3 = 14; l4 = 54; l3_type = L3_IPV6; l4_type = L4_UDP; end
        LAYOUT_MPLS: begin l3 = 18; l4 = 38; l3_type = 2'd3; l4_type = 2'd0; end
        LAYOUT_IPV4_OPTIONS_TCP: begin l3 = 14; l4 = 38; l3_type = L3_IPV4; l4_type = L4_TCP; ipv4_words = 6; end
        LAYOUT_IPV4_ICMP: begin l3 = 14; l4 = 34; l3_type = L3_IPV4; l4_type = 2'd0; end
        LAYOUT_DEEP_IPV4_TCP: begin l3 = 92; l4 = 112; l3_type = L3_IPV4; l4_type = L4_TCP; end
        default: begin l3 = 15; l4 = 35; l3_type = L3_IPV4; l4_type = L4_UDP; end
      endcase
    endfunction

    function int header_end();
      if (l4_type == L4_TCP) return l4 + 20;
      if (l4_type == L4_UDP) return l4 + 8;
      return l4 + 8;
    endfunction
  endclass

  function automatic void put16(esq_packet packet, int position, bit [15:0] value);
    packet.data[position] = value[15:8];
    packet.data[position+1] = value[7:0];
  endfunction

  function automatic void put32(esq_packet packet, int position, bit [31:0] value);
    put16(packet, position, value[31:16]);
    put16(packet, position + 2, value[15:0]);
  endfunction

  // a packet with plausible headers; bytes past the length are left as noise
  function automatic esq_packet make_packet(esq_random random, esq_layout layout, int length, bit [15:0] seq,
                                            bit [10:0] outer, bit [10:0] inner);
    esq_packet packet = new();
    byte_list_t header;
    bit [15:0] checksum;
    int l3 = layout.l3;
    int l4 = layout.l4;
    foreach (packet.data[k]) packet.data[k] = 8'(random.next());
    packet.seq = seq;
    packet.outer = outer;
    packet.inner = inner;
    packet.length = 16'(length);
    packet.l3_offset = 8'(l3);
    packet.l4_offset = 8'(l4);
    packet.l3_type = layout.l3_type;
    packet.l4_type = layout.l4_type;

    // link header
    packet.data[0] = packet.data[0] & 8'hfe;
    if (layout.kind == LAYOUT_VLAN_IPV4_TCP) begin
      put16(packet, 12, 16'h8100);
      put16(packet, 14, 16'(random.range(1, 4094)));
      put16(packet, 16, 16'h0800);
    end else if (layout.kind == LAYOUT_MPLS) begin
      put16(packet, 12, 16'h8847);
    end else if (layout.l3_type == L3_IPV6) begin
      put16(packet, 12, 16'h86dd);
    end else if (layout.kind == LAYOUT_SHIM_IPV4_UDP) begin
      put16(packet, 12, 16'h88b5);
    end else begin
      put16(packet, 12, 16'h0800);
    end

    // network header
    if (layout.l3_type == L3_IPV4) begin
      packet.data[l3] = {4'd4, 4'(layout.ipv4_words)};
      packet.data[l3+1] = random.chance(25) ? 8'(random.next()) : 8'd0;
      put16(packet, l3 + 2, 16'(length - l3));
      put16(packet, l3 + 6, random.chance(50) ? 16'h4000 : 16'h0000);
      packet.data[l3+8] = 8'(random.range(2, 255));
      packet.data[l3+9] = (layout.l4_type == L4_TCP) ? 8'd6 : (layout.l4_type == L4_UDP) ? 8'd17 : 8'd1;
      put16(packet, l3 + 10, 16'd0);
      for (int k = 0; k < 4 * layout.ipv4_words; k++) header.push_back(packet.data[l3 + k]);
      checksum = ~ones_sum(header);
      put16(packet, l3 + 10, checksum);
    end else if (layout.l3_type == L3_IPV6) begin
      packet.data[l3] = 8'h60 | (packet.data[l3] & 8'h0f);
      put16(packet, l3 + 4, 16'(length - l3 - 40));
      packet.data[l3+6] = (layout.l4_type == L4_TCP) ? 8'd6 : 8'd17;
      packet.data[l3+7] = 8'(random.range(1, 255));
    end

    // transport header
    if (layout.l4_type == L4_TCP) begin
      int flags = random.range(0, 9);
      packet.data[l4+12] = random.chance(80) ? 8'h50 : 8'h80;
      packet.data[l4+13] = (flags < 3) ? 8'h10 : (flags < 5) ? 8'h02 : (flags < 7) ? 8'h11 : (flags < 9) ? 8'h18 : 8'h14;
      put16(packet, l4 + 18, 16'd0);
    end else if (layout.l4_type == L4_UDP) begin
      put16(packet, l4 + 4, 16'(length - l4));
      if (random.chance(15)) put16(packet, l4 + 6, 16'd0);
    end
    return packet;
  endfunction

  // lengths: minimum frames, around one window, and long frames
  function automatic int pick_length(esq_random random, esq_layout layout, int short_percent);
    int shortest = layout.header_end() + 2;
    int choice = random.range(0, 99);
    if (shortest < 60) shortest = 60;
    if (choice < short_percent) return random.range(shortest, 127);
    if (choice < short_percent + 10) return 128;
    if (choice < short_percent + 15) return random.range(129, 200);
    if (choice < 97) return random.range(201, 1518);
    return random.range(1519, 9600);
  endfunction

  // an overwrite of a header field that stays inside one checksum region
  function automatic bit [47:0] field_overwrite(esq_random random, esq_layout layout);
    int l3 = layout.l3;
    int l4 = layout.l4;
    int choice = random.range(0, 11);
    bit [31:0] value = random.next();
    if (layout.l3_type == L3_IPV4) begin
      case (choice)
        0: return word_overwrite(l3 + 8, 1, value);
        1: return word_overwrite(l3 + 1, 1, value);
        2: return word_overwrite(l3 + 4, 2, value);
        3: return word_overwrite(l3 + 12, 4, value);
        4: return word_overwrite(l3 + 16, 4, value);
        5: return word_overwrite(l3 + 13, 3, value);
        6: return word_overwrite(l3 + 17, 1, value);
        default: ;
      endcase
    end else if (layout.l3_type == L3_IPV6) begin
      case (choice)
        0: return word_overwrite(l3 + 7, 1, value);
        1: return word_overwrite(l3, 2, value);
        2: return word_overwrite(l3 + 8 + 4 * random.range(0, 7), 4, value);
        3: return word_overwrite(l3 + 9 + 2 * random.range(0, 14), 3, value);
        4: return word_overwrite(l3 + 39, 1, value);
        default: ;
      endcase
    end
    if (layout.l4_type == L4_TCP) begin
      case (choice)
        7: return word_overwrite(l4, 2, value);
        8: return word_overwrite(l4 + 2, 2, value);
        9: return word_overwrite(l4 + 4, 4, value);
        10: return word_overwrite(l4 + 13, 1, value);
        default: return word_overwrite(l4 + 5, 3, value);
      endcase
    end else if (layout.l4_type == L4_UDP) begin
      case (choice)
        7, 8: return word_overwrite(l4, 2, value);
        9, 10: return word_overwrite(l4 + 3, 1, value);
        default: return word_overwrite(l4 + 4, 2, value);
      endcase
    end
    begin
      int offset = random.range(0, 8);
      int size = random.range(1, 4);
      return word_overwrite(offset, size, value);
    end
  endfunction

  // shares of each action class, in percent of the words of a context
  class esq_mix;
    int words_low = 1;
    int words_high = 4;
    int drop = 2;
    int reset = 4;
    int rate = 25;
    int mirror = 6;
    int overwrite = 35;
    int insert = 8;
    int delete = 6;
    int bad = 1;
    int encap = 25;
    int queue = 50;
    int invalid_inner = 15;
  endclass

  // a bucket that a rate word may use
  class esq_bucket_use;
    int bank;
    int index;
    int profile;
  endclass

  function automatic bit [47:0] random_word(esq_random random, esq_layout layout, esq_mix mix,
                                            esq_bucket_use buckets[$], int sessions);
    int choice = random.range(0, mix.drop + mix.reset + mix.rate + mix.mirror + mix.overwrite + mix.insert +
                                 mix.delete + mix.bad - 1);
    if (choice < mix.drop) return word_drop();
    choice -= mix.drop;
    if (choice < mix.reset) return word_reset();
    choice -= mix.reset;
    if (choice < mix.rate) begin
      esq_bucket_use bucket;
      if (buckets.size() == 0) return word_nop();
      bucket = buckets[random.range(0, buckets.size() - 1)];
      return word_rate(bucket.bank, bucket.index, bucket.profile);
    end
    choice -= mix.rate;
    if (choice < mix.mirror) return word_mirror(random.range(0, sessions - 1));
    choice -= mix.mirror;
    if (choice < mix.overwrite) begin
      int where = random.range(0, 99);
      int offset;
      int size;
      if (where >= 30) return field_overwrite(random, layout);
      offset = (where < 20) ? random.range(layout.header_end(), 127) : random.range(0, 11);
      size = random.range(1, 4);
      return word_overwrite(offset, size, random.next());
    end
    choice -= mix.overwrite;
    if (choice < mix.insert) begin
      bit network = layout.l3_type == L3_IPV4 || layout.l3_type == L3_IPV6;
      int offset;
      int size;
      if (random.chance(50)) return word_insert(12, 4, field_value(32'h81000000 | 32'(random.range(1, 4094)), 4));
      if (!network || random.chance(15)) offset = random.range(layout.header_end(), 130);
      else offset = random.range(0, layout.l3);
      size = random.range(1, 4);
      return word_insert(offset, size, random.next());
    end
    choice -= mix.insert;
    if (choice < mix.delete) begin
      bit network = layout.l3_type == L3_IPV4 || layout.l3_type == L3_IPV6;
      int offset;
      int count;
      if (layout.kind == LAYOUT_VLAN_IPV4_TCP && random.chance(60)) return word_delete(12, 4);
      if (!network || random.chance(15)) begin
        offset = random.range(layout.header_end(), 140);
        count = random.range(0, 63);
      end else begin
        offset = random.range(0, 11);
        count = random.range(1, 2);
      end
      return word_delete(offset, count);
    end
    choice -= mix.delete;
    if (choice < mix.bad) begin
      bit [47:0] word;
      word[31:0] = random.next();
      word[47:32] = 16'(random.next());
      word[3:0] = 4'(random.range(8, 15));
      return word;
    end
    return word_nop();
  endfunction

  // a context for traffic of one layout
  function automatic bit [255:0] random_context(esq_random random, esq_layout layout, esq_mix mix,
                                                esq_bucket_use buckets[$], int sessions, int templates[$]);
    bit [47:0] words[4];
    int count = random.range(mix.words_low, mix.words_high);
    bit encap = templates.size() > 0 && random.chance(mix.encap);
    int template_index = encap ? templates[random.range(0, templates.size() - 1)] : 0;
    int queue = random.range(0, 255);
    bit queue_set = random.chance(mix.queue);
    foreach (words[k]) words[k] = (k < count) ? random_word(random, layout, mix, buckets, sessions) : word_nop();
    return context_row(1, 8'(queue), queue_set, encap, 7'(template_index), words[0], words[1], words[2], words[3]);
  endfunction

  // a flow: its two handles and the layout of its packets
  class esq_flow;
    bit [10:0] outer;
    bit [10:0] inner;
    esq_layout layout;
    int short_percent = 25;
    int weight = 1;
  endclass

  function automatic bit [10:0] handle(int bank, int index);
    return {2'(bank), 9'(index)};
  endfunction

endpackage
