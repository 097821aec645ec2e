module esq_lane_checksum
  import esq_pkg::*;
  import esq_lane_pkg::*;
(
  input  logic clk_pipe,
  input  logic word_first,
  input  logic overwrite_applied,
  input  rewrite_word_t issue,
  input  logic [47:0] old_bytes,
  input  window_state_t state,
  input  logic [15:0] ip_checksum_init,
  input  logic [15:0] l4_checksum_init,
  output logic [15:0] ip_checksum,
  output logic [15:0] l4_checksum,
  output logic ip_updated,
  output logic l4_updated
);

  typedef struct packed {
    logic valid;
    logic [2:0] index;
  } touch_t;

  logic unused_fields;

  assign unused_fields = ^{issue.valid, issue.is_overwrite, issue.is_insert, issue.is_delete, issue.end_offset, issue.count,
                           issue.shift, issue.data_rotated, state.length, state.changed_end, state.error};

  // words of the overwrite that each checksum covers
  // Old bytes run from offset-1 to offset+4. Word w starts at offset-1+2w when
  // the offset is odd from the header's first byte, else at offset+2w. The
  // IPv4 header and the pseudo header's addresses count from l3, the segment
  // from l4, so word w of the transport checksum takes whichever alignment
  // covers it. Both can cover a word only where the segment overlaps the
  // addresses.
  logic [8:0] from_l3;
  logic [8:0] from_l4;
  logic ip_odd;
  logic l4_odd;
  logic ip_on;
  logic l4_on;
  logic address_on;
  logic [2:0] ip_words;
  logic [2:0] l4_words;
  logic [2:0] l4_word_odd;
  logic [2:0] l4_word_half;
  touch_t [1:0] ip_touch;
  touch_t [1:0] l4_touch;

  function automatic logic word_touched(input logic odd, input int word, input logic [2:0] size);
    if (odd) begin
      return (word == 0) | ((word == 1) & (size >= 3'd2)) | ((word == 2) & (size == 3'd4));
    end
    return (word == 0) | ((word == 1) & (size >= 3'd3));
  endfunction

  assign from_l3 = {1'b0, issue.offset} - {1'b0, state.l3_offset};
  assign from_l4 = {1'b0, issue.offset} - {1'b0, state.l4_offset};
  assign ip_odd = from_l3[0];
  assign l4_odd = from_l4[0];
  assign ip_on = (state.l3_type == L3_IPV4) & state.l3_live;
  assign l4_on = ((state.l4_type == L4_TCP) | (state.l4_type == L4_UDP)) & state.l4_live;
  assign address_on = ((state.l3_type == L3_IPV4) | (state.l3_type == L3_IPV6)) & state.l3_live;

  // bytes from the overwrite's offset to the segment's end
  logic signed [9:0] segment_left;

  assign segment_left = $signed({2'b00, state.segment_end}) - $signed({2'b00, issue.offset});

  always_comb begin
    for (int word = 0; word < 3; word++) begin
      logic ip_touched;
      logic l4_touched;
      logic signed [9:0] ip_start;
      logic signed [9:0] l4_start;
      logic signed [9:0] segment_start;
      logic in_segment;
      logic segment_half;
      logic segment_hit;
      logic address_hit;

      ip_touched = word_touched(ip_odd, word, issue.size);
      l4_touched = word_touched(l4_odd, word, issue.size);

      ip_start = $signed({from_l3[8], from_l3}) - 10'(ip_odd) + 10'(2 * word);
      l4_start = $signed({from_l4[8], from_l4}) - 10'(l4_odd) + 10'(2 * word);

      if (state.l3_type == L3_IPV4) begin
        address_hit = (ip_start >= 10'sd12) & (ip_start <= 10'sd18);
      end else begin
        address_hit = (ip_start >= 10'sd8) & (ip_start <= 10'sd38);
      end

      // A word whose second byte lies past the segment's end counts that byte
      // as zero. Word 0 of an odd alignment changes only that byte.
      segment_start = 10'(2 * word) - 10'(l4_odd);
      in_segment = ~state.segment_bound | (segment_start < segment_left);
      segment_half = state.segment_bound & (segment_start + 10'sd1 == segment_left);
      segment_hit = l4_touched & (l4_start >= 10'sd0) & in_segment & ~(segment_half & l4_odd & (word == 0));

      ip_words[word] = ip_on & ip_touched & (ip_start >= 10'sd0) & (ip_start < $signed({4'd0, state.ihl, 2'b00}));
      l4_words[word] = l4_on & (segment_hit | (address_on & ip_touched & address_hit));
      l4_word_odd[word] = segment_hit ? l4_odd : ip_odd;
      l4_word_half[word] = segment_hit & segment_half;
    end
  end

  // overwritten bytes of the checksum fields, by data byte
  function automatic touch_t touched(input logic present, input logic [7:0] position, input logic [7:0] offset,
                                     input logic [2:0] size);
    touch_t result;
    logic [7:0] distance;
    distance = position - offset;
    result.valid = present & (distance < {5'd0, size});
    result.index = distance[2:0];
    return result;
  endfunction

  assign ip_touch[1] = touched(state.ip_field.high_present, state.ip_field.high_position, issue.offset, issue.size);
  assign ip_touch[0] = touched(state.ip_field.low_present, state.ip_field.low_position, issue.offset, issue.size);
  assign l4_touch[1] = touched(state.l4_field.high_present, state.l4_field.high_position, issue.offset, issue.size);
  assign l4_touch[0] = touched(state.l4_field.low_present, state.l4_field.low_position, issue.offset, issue.size);

  // word stage at T15+k
  logic stage_first;
  logic stage_valid;
  logic [47:0] stage_old;
  logic [31:0] stage_data;
  logic [2:0] stage_size;
  logic stage_ip_odd;
  logic [2:0] stage_l4_odd;
  logic [2:0] stage_l4_half;
  logic [2:0] stage_ip_words;
  logic [2:0] stage_l4_words;
  touch_t [1:0] stage_ip_touch;
  touch_t [1:0] stage_l4_touch;
  logic stage_udp;

  always_ff @(posedge clk_pipe) begin
    stage_first <= word_first;
    stage_valid <= overwrite_applied;
    stage_old <= old_bytes;
    stage_data <= issue.data;
    stage_size <= issue.size;
    stage_ip_odd <= ip_odd;
    stage_l4_odd <= l4_word_odd;
    stage_l4_half <= l4_word_half;
    stage_ip_words <= ip_words;
    stage_l4_words <= l4_words;
    stage_ip_touch <= ip_touch;
    stage_l4_touch <= l4_touch;
    stage_udp <= state.l4_type == L4_UDP;
  end

  // new bytes beside the old ones
  logic [47:0] stage_new;

  always_comb begin
    stage_new = stage_old;
    for (int index = 1; index <= 4; index++) begin
      if (3'(index) <= stage_size) begin
        stage_new[8*index +: 8] = stage_data[8*(index-1) +: 8];
      end
    end
  end

  // transport checksum bytes under an ipv4 update
  // The window keeps these bytes as loaded, and the checksum that the word
  // before writes is known only at the update stage. The ipv4 terms therefore
  // take such an old byte as all ones, and the update adds the complement of
  // the present checksum byte in its place. All ones rather than zero keeps the
  // zero rule of the sums below. A first word sees the loaded bytes and needs
  // neither.
  logic [5:0] stage_field_old;
  logic [1:0] stage_fix_high;
  logic [1:0] stage_fix_low;
  logic [47:0] stage_ip_old;

  always_comb begin
    stage_field_old = '0;
    stage_fix_high = '0;
    stage_fix_low = '0;
    for (int field = 0; field < 2; field++) begin
      logic [2:0] old_index;
      logic [1:0] word;
      old_index = {1'b0, stage_l4_touch[field].index[1:0]} + 3'd1;
      word = stage_ip_odd ? old_index[2:1] : 2'((old_index - 3'd1) >> 1);
      if (stage_l4_touch[field].valid & ~stage_first) begin
        stage_field_old[old_index] = 1'b1;
        stage_fix_high[field] = stage_ip_words[word] & (old_index[0] ^ stage_ip_odd);
        stage_fix_low[field] = stage_ip_words[word] & ~(old_index[0] ^ stage_ip_odd);
      end
    end
    for (int index = 0; index < 6; index++) begin
      stage_ip_old[8*index +: 8] = stage_old[8*index +: 8] | {8{stage_field_old[index]}};
    end
  end

  // one's complement sums
  // Carries out of bit 15 come back in at bit 0, so that no sum needs a
  // second fold, and zero comes out only when every term is zero, as in a
  // chain of RFC 1071 additions.
  function automatic logic [31:0] carry_save(input logic [15:0] first, input logic [15:0] second, input logic [15:0] third);
    logic [15:0] sum;
    logic [15:0] carry;
    sum = first ^ second ^ third;
    carry = (first & second) | (first & third) | (second & third);
    return {carry[14:0], carry[15], sum};
  endfunction

  function automatic logic [15:0] ones_add(input logic [15:0] first, input logic [15:0] second);
    logic [16:0] plain;
    logic [15:0] plus_one;
    plain = {1'b0, first} + {1'b0, second};
    plus_one = first + second + 16'd1;
    return plain[16] ? plus_one : plain[15:0];
  endfunction

  // RFC 1624 terms ~m + m' of the covered words, as two vectors
  // A half word has its second byte taken as zero, old and new.
  function automatic logic [31:0] word_terms(input logic [47:0] old_window, input logic [47:0] new_window,
                                             input logic [2:0] odd, input logic [2:0] words, input logic [2:0] half);
    logic [15:0] terms [6];
    logic [31:0] level1;
    logic [31:0] level2;
    logic [31:0] level3;
    for (int word = 0; word < 3; word++) begin
      logic [15:0] old_word;
      logic [15:0] new_word;
      if (odd[word]) begin
        old_word = {old_window[16*word +: 8], old_window[16*word+8 +: 8]};
        new_word = {new_window[16*word +: 8], new_window[16*word+8 +: 8]};
      end else if (word < 2) begin
        old_word = {old_window[16*word+8 +: 8], old_window[16*word+16 +: 8]};
        new_word = {new_window[16*word+8 +: 8], new_window[16*word+16 +: 8]};
      end else begin
        old_word = 16'd0;
        new_word = 16'd0;
      end
      if (half[word]) begin
        old_word[7:0] = 8'd0;
        new_word[7:0] = 8'd0;
      end
      terms[2*word] = words[word] ? ~old_word : 16'd0;
      terms[2*word+1] = words[word] ? new_word : 16'd0;
    end
    level1 = carry_save(terms[0], terms[1], terms[2]);
    level2 = carry_save(terms[3], terms[4], terms[5]);
    level3 = carry_save(level1[15:0], level1[31:16], level2[15:0]);
    return carry_save(level3[15:0], level3[31:16], level2[31:16]);
  endfunction

  // update stage at T16+k
  logic update_first;
  logic update_valid;
  logic [31:0] update_ip_terms;
  logic [31:0] update_l4_terms;
  logic [15:0] update_ip_init;
  logic [15:0] update_l4_init;
  touch_t [1:0] update_ip_touch;
  touch_t [1:0] update_l4_touch;
  logic [1:0] update_fix_high;
  logic [1:0] update_fix_low;
  logic [31:0] update_data;
  logic update_udp;
  logic update_ip_words;
  logic update_l4_words;

  always_ff @(posedge clk_pipe) begin
    update_first <= stage_first;
    update_valid <= stage_valid;
    update_ip_terms <= word_terms(stage_ip_old, stage_new, {3{stage_ip_odd}}, stage_ip_words, 3'd0);
    update_l4_terms <= word_terms(stage_old, stage_new, stage_l4_odd, stage_l4_words, stage_l4_half);
    update_ip_touch <= stage_ip_touch;
    update_l4_touch <= stage_l4_touch;
    update_fix_high <= stage_fix_high;
    update_fix_low <= stage_fix_low;
    update_data <= stage_data;
    update_udp <= stage_udp;
    update_ip_words <= |stage_ip_words;
    update_l4_words <= |stage_l4_words;
    update_ip_init <= ip_checksum_init;
    update_l4_init <= l4_checksum_init;
  end

  function automatic logic [15:0] merged(input logic [15:0] checksum, input logic [31:0] data, input touch_t [1:0] touch);
    logic [15:0] result;
    result = checksum;
    if (touch[1].valid) begin
      result[15:8] = data[8*touch[1].index[1:0] +: 8];
    end
    if (touch[0].valid) begin
      result[7:0] = data[8*touch[0].index[1:0] +: 8];
    end
    return result;
  endfunction

  // RFC 1624: HC' = ~(~HC + ~m + m')
  logic [15:0] ip_base;
  logic [15:0] l4_base;
  logic [15:0] ip_sum;
  logic [15:0] l4_sum;
  logic [15:0] ip_next;
  logic [15:0] l4_next;

  logic [31:0] ip_total;
  logic [31:0] l4_total;
  logic l4_sum_zero;

  assign ip_base = update_first ? update_ip_init : ip_checksum;
  assign l4_base = update_first ? update_l4_init : l4_checksum;

  // A first word gets no fix, so the fix reads the checksum register without
  // the first-word select and joins the terms before the base arrives.
  logic [15:0] l4_inverse;
  logic [15:0] ip_fix;
  logic [31:0] ip_terms;

  assign l4_inverse = ~l4_checksum;
  assign ip_fix = {(l4_inverse[15:8] & {8{update_fix_high[1]}}) | (l4_inverse[7:0] & {8{update_fix_high[0]}}),
                   (l4_inverse[15:8] & {8{update_fix_low[1]}}) | (l4_inverse[7:0] & {8{update_fix_low[0]}})};
  assign ip_terms = carry_save(update_ip_terms[15:0], update_ip_terms[31:16], ip_fix);
  assign ip_total = carry_save(~ip_base, ip_terms[15:0], ip_terms[31:16]);
  assign l4_total = carry_save(~l4_base, update_l4_terms[15:0], update_l4_terms[31:16]);
  assign ip_sum = ~ones_add(ip_total[15:0], ip_total[31:16]);
  assign l4_sum = ~ones_add(l4_total[15:0], l4_total[31:16]);

  // the sum is zero exactly when its two terms are complements or both all ones,
  // which is known beside the adder rather than behind it
  assign l4_sum_zero = ((l4_total[15:0] ^ l4_total[31:16]) == 16'hffff) | (&l4_total);

  always_comb begin
    if (~update_valid) begin
      ip_next = ip_base;
    end else if (update_ip_touch[1].valid | update_ip_touch[0].valid) begin
      ip_next = merged(ip_base, update_data, update_ip_touch);
    end else begin
      ip_next = ip_sum;
    end
  end

  // A UDP checksum of zero means none and stays so, and a computed zero is sent as all ones.
  always_comb begin
    if (~update_valid) begin
      l4_next = l4_base;
    end else if (update_l4_touch[1].valid | update_l4_touch[0].valid) begin
      l4_next = merged(l4_base, update_data, update_l4_touch);
    end else if (update_udp & (l4_base == 16'd0)) begin
      l4_next = 16'd0;
    end else if (update_udp & l4_sum_zero) begin
      l4_next = 16'hffff;
    end else begin
      l4_next = l4_sum;
    end
  end

  // checksums that an overwrite of the packet has updated, for its changed end
  // A word that writes the field itself is not an update, and it has moved
  // the changed end over the bytes that it wrote.
  logic ip_update;
  logic l4_update;

  assign ip_update = update_valid & update_ip_words & ~update_ip_touch[1].valid & ~update_ip_touch[0].valid;
  assign l4_update = update_valid & update_l4_words & ~update_l4_touch[1].valid & ~update_l4_touch[0].valid;

  always_ff @(posedge clk_pipe) begin
    ip_checksum <= ip_next;
    l4_checksum <= l4_next;
    ip_updated <= (~update_first & ip_updated) | ip_update;
    l4_updated <= (~update_first & l4_updated) | l4_update;
  end

endmodule
