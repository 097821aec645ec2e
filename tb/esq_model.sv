package esq_model;

  // sizes
  localparam int WINDOW_BYTES = 128;
  localparam int REGISTER_BYTES = 160;
  localparam int NO_BOUND = 1 << 20;
  localparam int OUTPUT_BYTES = 192;
  localparam int HEADER_LIMIT = 72;
  localparam int BANKS = 4;
  localparam int ROWS = 512;
  localparam int TEMPLATES = 128;
  localparam int MIRROR_TEMPLATE_BASE = 64;
  localparam int PROFILES = 16;
  localparam int ELAPSED_LIMIT = 65535;

  // opcodes
  localparam bit [3:0] OP_NOP = 4'd0;
  localparam bit [3:0] OP_DROP = 4'd1;
  localparam bit [3:0] OP_RESET = 4'd2;
  localparam bit [3:0] OP_RATE = 4'd3;
  localparam bit [3:0] OP_OVERWRITE = 4'd4;
  localparam bit [3:0] OP_INSERT = 4'd5;
  localparam bit [3:0] OP_DELETE = 4'd6;
  localparam bit [3:0] OP_MIRROR = 4'd7;

  // header types
  localparam bit [1:0] L3_IPV4 = 2'd1;
  localparam bit [1:0] L3_IPV6 = 2'd2;
  localparam bit [1:0] L4_TCP = 2'd1;
  localparam bit [1:0] L4_UDP = 2'd2;

  // output kinds
  localparam bit [1:0] KIND_PACKET = 2'd0;
  localparam bit [1:0] KIND_MIRROR = 2'd1;
  localparam bit [1:0] KIND_RESET = 2'd2;

  // template kinds
  localparam int TUNNEL_OTHER = 0;
  localparam int TUNNEL_IPV4_UDP = 1;
  localparam int TUNNEL_IPV4 = 2;
  localparam int TUNNEL_IPV6_UDP = 3;
  localparam int TUNNEL_IPV6 = 4;

  typedef int position_list_t[$];

  function automatic int kind_limit(int kind);
    case (kind)
      TUNNEL_IPV4_UDP: return 72;
      TUNNEL_IPV4: return 68;
      TUNNEL_IPV6_UDP: return 70;
      TUNNEL_IPV6: return 66;
      default: return 64;
    endcase
  endfunction

  // header bytes that a template of the kind must reach
  function automatic int generated_reach(int kind);
    case (kind)
      TUNNEL_IPV4_UDP: return 42;
      TUNNEL_IPV4: return 34;
      TUNNEL_IPV6_UDP: return 62;
      TUNNEL_IPV6: return 54;
      default: return 0;
    endcase
  endfunction

  // template positions whose bytes become header bytes 64 on
  function automatic position_list_t carried_positions(int kind);
    case (kind)
      TUNNEL_IPV4_UDP: return '{16, 17, 24, 25, 38, 39, 40, 41};
      TUNNEL_IPV4: return '{16, 17, 24, 25};
      TUNNEL_IPV6_UDP: return '{18, 19, 58, 59, 60, 61};
      TUNNEL_IPV6: return '{18, 19};
      default: return '{};
    endcase
  endfunction

  // offsets from which a job that waits in a freeze no longer sees a memory command made then
  localparam int SEEN_OUTER_CONTEXT = 6;
  localparam int SEEN_INNER_CONTEXT = 7;
  localparam int SEEN_OUTER_UPDATE = 16;
  localparam int SEEN_TEMPLATE = 27;
  localparam int OUTER_UPDATE_AT_B4 = 19;

  function automatic bit context_seen(int side, int offset);
    return offset <= SEEN_OUTER_CONTEXT + side;
  endfunction

  function automatic bit template_seen(int offset);
    return offset <= SEEN_TEMPLATE;
  endfunction

  // an update still at B1 or ahead of it takes a bucket written in the freeze
  function automatic bit update_sees_write(int side, int offset);
    return offset <= SEEN_OUTER_UPDATE + side;
  endfunction

  // an update at B4 or beyond is in a read made in the freeze
  function automatic bit update_at_b4(int side, int offset);
    return offset >= OUTER_UPDATE_AT_B4 + side;
  endfunction

  // a slot access that a freeze catches at this offset is done, else it is made directly
  function automatic bit slot_access_done(int memory, bit write, int offset);
    case (memory)
      0: return offset >= (write ? 6 : 7);
      1: return offset >= 19;
      default: return offset >= (write ? 27 : 28);
    endcase
  endfunction

  // counters, in register order from 0x400
  localparam int COUNT_PACKETS = 0;
  localparam int COUNT_OUTPUTS = 1;
  localparam int COUNT_MIRRORS = 2;
  localparam int COUNT_RESETS = 3;
  localparam int COUNT_DROPPED = 4;
  localparam int COUNT_RATE_EXTRA = 5;
  localparam int COUNT_MIRROR_EXTRA = 6;
  localparam int COUNT_REWRITE_ERRORS = 7;
  localparam int COUNT_ENCAP_OVERFLOW = 8;
  localparam int COUNT_RESET_BAD = 9;
  localparam int COUNT_BAD_OPCODE = 10;
  localparam int COUNT_FRAMING = 11;
  localparam int COUNT_EXCEED = 12;
  localparam int COUNTERS = 13;

  function automatic string counter_name(int index);
    case (index)
      COUNT_PACKETS: return "packets in";
      COUNT_OUTPUTS: return "outputs";
      COUNT_MIRRORS: return "mirror copies";
      COUNT_RESETS: return "reset copies";
      COUNT_DROPPED: return "dropped packets";
      COUNT_RATE_EXTRA: return "rate_extra";
      COUNT_MIRROR_EXTRA: return "mirror_extra";
      COUNT_REWRITE_ERRORS: return "rewrite errors";
      COUNT_ENCAP_OVERFLOW: return "encap_overflow";
      COUNT_RESET_BAD: return "reset_bad";
      COUNT_BAD_OPCODE: return "bad opcode";
      COUNT_FRAMING: return "framing errors";
      COUNT_EXCEED: return "policer exceed";
      default: return "unknown";
    endcase
  endfunction

  // action word encoders
  function automatic bit [47:0] word_nop();
    return 48'd0;
  endfunction

  function automatic bit [47:0] word_drop();
    return {44'd0, OP_DROP};
  endfunction

  function automatic bit [47:0] word_reset();
    return {44'd0, OP_RESET};
  endfunction

  function automatic bit [47:0] word_rate(int bank, int index, int profile);
    bit [47:0] word = 48'd0;
    word[3:0] = OP_RATE;
    word[12:4] = 9'(index);
    word[14:13] = 2'(bank);
    word[18:15] = 4'(profile);
    return word;
  endfunction

  function automatic bit [47:0] word_field(bit [3:0] opcode, int offset, int size, bit [31:0] field);
    bit [47:0] word = 48'd0;
    word[3:0] = opcode;
    word[11:4] = 8'(offset);
    word[13:12] = 2'(size - 1);
    word[47:16] = field;
    return word;
  endfunction

  function automatic bit [47:0] word_overwrite(int offset, int size, bit [31:0] field);
    return word_field(OP_OVERWRITE, offset, size, field);
  endfunction

  function automatic bit [47:0] word_insert(int offset, int size, bit [31:0] field);
    return word_field(OP_INSERT, offset, size, field);
  endfunction

  function automatic bit [47:0] word_delete(int offset, int count);
    bit [47:0] word = 48'd0;
    word[3:0] = OP_DELETE;
    word[11:4] = 8'(offset);
    word[17:12] = 6'(count);
    return word;
  endfunction

  function automatic bit [47:0] word_mirror(int session);
    bit [47:0] word = 48'd0;
    word[3:0] = OP_MIRROR;
    word[9:4] = 6'(session);
    return word;
  endfunction

  // a big-endian value as overwrite data, first byte on the wire in the low bits
  function automatic bit [31:0] field_value(bit [31:0] value, int size);
    bit [31:0] field = 32'd0;
    for (int k = 0; k < size; k++) begin
      field[8*k +: 8] = value[8*(size-1-k) +: 8];
    end
    return field;
  endfunction

  function automatic bit [255:0] context_row(bit valid, bit [7:0] queue, bit queue_set, bit encap_enable,
                                             bit [6:0] encap_template, bit [47:0] word0, bit [47:0] word1,
                                             bit [47:0] word2, bit [47:0] word3);
    bit [255:0] row = 256'd0;
    row[0] = valid;
    row[8:1] = queue;
    row[9] = queue_set;
    row[10] = encap_enable;
    row[17:11] = encap_template;
    row[111:64] = word0;
    row[159:112] = word1;
    row[207:160] = word2;
    row[255:208] = word3;
    return row;
  endfunction

  typedef bit [15:0] word_list_t[$];
  typedef bit [7:0] byte_list_t[$];

  // one's complement arithmetic
  function automatic bit [15:0] ones_add(bit [15:0] a, bit [15:0] b);
    bit [16:0] sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + 16'(sum[16]);
  endfunction

  function automatic bit [15:0] ones_sum(byte_list_t bytes);
    bit [15:0] sum = 16'd0;
    for (int k = 0; k < bytes.size(); k += 2) begin
      bit [7:0] low = (k + 1 < bytes.size()) ? bytes[k+1] : 8'd0;
      sum = ones_add(sum, {bytes[k], low});
    end
    return sum;
  endfunction

  function automatic bit [7:0] saturate(int value);
    if (value > 127) return 8'd127;
    if (value < -128) return 8'h80;
    return 8'(value);
  endfunction

  class esq_packet;
    bit [15:0] seq;
    bit [10:0] outer;
    bit [10:0] inner;
    bit [15:0] length;
    bit [7:0] l3_offset;
    bit [7:0] l4_offset;
    bit [1:0] l3_type;
    bit [1:0] l4_type;
    bit [7:0] data[WINDOW_BYTES];
    longint stamp;
    int epoch;

    function bit [127:0] descriptor();
      bit [127:0] value = 128'd0;
      value[15:0] = seq;
      value[26:16] = outer;
      value[37:27] = inner;
      value[53:38] = length;
      value[61:54] = l3_offset;
      value[69:62] = l4_offset;
      value[71:70] = l3_type;
      value[73:72] = l4_type;
      return value;
    endfunction

    // a byte as the window holds it, zero at and above the length
    function bit [7:0] window_byte(int position);
      if (position >= int'(length) || position >= WINDOW_BYTES) return 8'd0;
      return data[position];
    endfunction

    function bit [511:0] beat(int index);
      bit [511:0] value;
      for (int k = 0; k < 64; k++) begin
        value[8*k +: 8] = data[64*index + k];
      end
      return value;
    endfunction

    function void from_beats(bit [511:0] beat0, bit [511:0] beat1, bit [127:0] desc);
      for (int k = 0; k < 64; k++) begin
        data[k] = beat0[8*k +: 8];
        data[64 + k] = beat1[8*k +: 8];
      end
      seq = desc[15:0];
      outer = desc[26:16];
      inner = desc[37:27];
      length = desc[53:38];
      l3_offset = desc[61:54];
      l4_offset = desc[69:62];
      l3_type = desc[71:70];
      l4_type = desc[73:72];
    endfunction
  endclass

  class esq_output;
    bit [1:0] kind;
    bit drop;
    bit error;
    bit [7:0] queue;
    bit [5:0] session;
    bit [7:0] header_length;
    bit [7:0] replaced;
    bit payload;
    bit [15:0] seq;
    bit [7:0] length_change;
    bit [1:0] copies;
    bit [7:0] data[OUTPUT_BYTES];

    longint accept_cycle;
    longint output_edge;
    bit latency_valid;
    bit restarted;
    bit released;

    function void from_beats(bit [767:0] beat0, bit [767:0] beat1, bit [63:0] desc);
      copies = desc[60:59];
      for (int k = 0; k < 96; k++) begin
        data[k] = beat0[8*k +: 8];
        data[96 + k] = beat1[8*k +: 8];
      end
      kind = desc[1:0];
      drop = desc[2];
      error = desc[3];
      queue = desc[11:4];
      session = desc[17:12];
      header_length = desc[25:18];
      replaced = desc[33:26];
      payload = desc[34];
      seq = desc[50:35];
      length_change = desc[58:51];
    endfunction

    function void take_fields(esq_output other);
      kind = other.kind;
      drop = other.drop;
      error = other.error;
      queue = other.queue;
      session = other.session;
      header_length = other.header_length;
      replaced = other.replaced;
      payload = other.payload;
      seq = other.seq;
      length_change = other.length_change;
      copies = other.copies;
      data = other.data;
    endfunction

    function string describe();
      return $sformatf("kind %0d seq %0d drop %0d error %0d queue %0d session %0d header %0d replaced %0d payload %0d change %0d copies %0d",
                       kind, seq, drop, error, queue, session, header_length, replaced, payload,
                       $signed(length_change), copies);
    endfunction

    // empty string when the observed output matches this expected one
    function string compare(esq_output seen);
      if (seen.kind != kind) return $sformatf("kind expected %0d seen %0d", kind, seen.kind);
      if (seen.seq != seq) return $sformatf("seq expected %0d seen %0d", seq, seen.seq);
      if (seen.drop != drop) return $sformatf("drop expected %0d seen %0d", drop, seen.drop);
      if (seen.error != error) return $sformatf("error expected %0d seen %0d", error, seen.error);
      if (seen.queue != queue) return $sformatf("queue expected %0d seen %0d", queue, seen.queue);
      if (seen.session != session)
        return $sformatf("session expected %0d seen %0d", session, seen.session);
      if (seen.header_length != header_length)
        return $sformatf("header length expected %0d seen %0d", header_length, seen.header_length);
      if (seen.replaced != replaced)
        return $sformatf("replaced expected %0d seen %0d", replaced, seen.replaced);
      if (seen.payload != payload)
        return $sformatf("payload expected %0d seen %0d", payload, seen.payload);
      if (seen.length_change != length_change)
        return $sformatf("length change expected %0d seen %0d", $signed(length_change), $signed(seen.length_change));
      if (seen.copies != copies) return $sformatf("copies expected %0d seen %0d", copies, seen.copies);
      for (int k = 0; k < OUTPUT_BYTES; k++) begin
        if (k < header_length && seen.data[k] != data[k])
          return $sformatf("header byte %0d expected %02x seen %02x", k, data[k], seen.data[k]);
        if (k >= header_length && seen.data[k] != 8'd0)
          return $sformatf("byte %0d past the header length is %02x, not zero", k, seen.data[k]);
      end
      return "";
    endfunction
  endclass

  // rewrite register with the header positions that follow it
  class esq_window;
    bit [7:0] bytes[REGISTER_BYTES];
    int length;
    int l3;
    int l4;
    bit l3_live;
    bit l4_live;
    bit [1:0] l3_type;
    bit [1:0] l4_type;
    int errors;
    bit open_case;
    string reason;
    int changed_end;
    bit ipv4_updated;
    bit l4_updated;
    int ipv4_field;
    int l4_field;
    bit ipv4_field_live;
    bit l4_field_live;
    int segment_end;

    function void load(esq_packet packet);
      length = (packet.length < WINDOW_BYTES) ? int'(packet.length) : WINDOW_BYTES;
      foreach (bytes[k]) bytes[k] = (k < length) ? packet.data[k] : 8'd0;
      l3 = packet.l3_offset;
      l4 = packet.l4_offset;
      l3_live = 1;
      l4_live = 1;
      l3_type = packet.l3_type;
      l4_type = packet.l4_type;
      errors = 0;
      open_case = 0;
      reason = "";
      changed_end = 0;
      ipv4_updated = 0;
      l4_updated = 0;
      ipv4_field = l3 + 10;
      l4_field = l4 + ((l4_type == L4_TCP) ? 16 : 6);
      ipv4_field_live = 1;
      l4_field_live = 1;

      // the transport segment ends where the network header's length says, and an end at or past
      // byte 128 sets no bound
      if (l3_type == L3_IPV4) segment_end = l3 + int'({bytes[l3+2], bytes[l3+3]});
      else if (l3_type == L3_IPV6) segment_end = l3 + 40 + int'({bytes[l3+4], bytes[l3+5]});
      else segment_end = NO_BOUND;
      if (segment_end >= WINDOW_BYTES) segment_end = NO_BOUND;
    endfunction

    function void mark_open(string text);
      if (!open_case) reason = text;
      open_case = 1;
    endfunction

    function bit [15:0] word_at(int position, int tail = NO_BOUND);
      return {bytes[position], (position + 1 < tail) ? bytes[position+1] : 8'd0};
    endfunction

    // 1 inside, 0 outside, -1 straddling
    function int placement(int offset, int size, int first, int last);
      if (offset >= first && offset + size <= last) return 1;
      if (offset + size <= first || offset >= last) return 0;
      return -1;
    endfunction

    // 1 both bytes, -1 one of them, 0 none
    function int covers(int offset, int size, int position);
      bit first = offset <= position && position < offset + size;
      bit second = offset <= position + 1 && position + 1 < offset + size;
      if (first && second) return 1;
      if (first || second) return -1;
      return 0;
    endfunction

    // words of the overwrite that start inside [first, last), aligned from the header's first byte,
    // with bytes at and after the tail taken as zero
    function word_list_t collect(int offset, int size, int base, int first, int last, int tail = NO_BOUND);
      word_list_t words;
      int start = base + (((offset - base) >> 1) << 1);
      for (int position = start; position < offset + size; position += 2) begin
        if (position >= first && position < last) words.push_back(word_at(position, tail));
      end
      return words;
    endfunction

    // a checksum field that ends beyond the window is left as it is and does not move the changed end
    function bit apply_update(int position, word_list_t old_words, word_list_t new_words, bit udp);
      bit [15:0] sum;
      bit [15:0] checksum;
      if (position + 2 > length) return 0;
      checksum = word_at(position);
      if (udp && checksum == 16'd0) return 1;
      sum = ~checksum;
      foreach (old_words[k]) begin
        sum = ones_add(sum, ~old_words[k]);
        sum = ones_add(sum, new_words[k]);
      end
      checksum = ~sum;
      if (udp && checksum == 16'd0) checksum = 16'hffff;
      bytes[position] = checksum[15:8];
      bytes[position+1] = checksum[7:0];
      return 1;
    endfunction

    // a straddling overwrite updates a checksum for its words inside the range only, and the ipv4
    // range takes the header length in force before the word, so a write of byte l3 moves it for later words
    function void overwrite(int offset, int size, bit [31:0] field);
      int l4_checksum = (l4_type == L4_TCP) ? 16 : 6;
      bit transport = l4_type == L4_TCP || l4_type == L4_UDP;
      int ipv4_end = 0;
      int address_first = 0;
      int address_last = 0;
      int segment_last = (segment_end < REGISTER_BYTES) ? segment_end : REGISTER_BYTES;
      bit ipv4_update;
      bit l4_update;
      word_list_t ipv4_old;
      word_list_t l4_old;
      word_list_t address_old;

      if (offset + size > length) begin
        errors++;
        return;
      end

      // covered ranges
      // A network header whose first byte was deleted is no longer updated. Whether the transport
      // checksum still covers its addresses is not defined, so such a case stays open.
      if (!l3_live && (l3_type == L3_IPV4 || l3_type == L3_IPV6)) begin
        if (transport && offset < l4) mark_open("overwrite in front of l4 after the l3 header start was deleted");
      end else if (l3_type == L3_IPV4) begin
        ipv4_end = l3 + 4 * int'(bytes[l3][3:0]);
        if (ipv4_end < l3 + 20 && placement(offset, size, l3, ipv4_end) != 0)
          mark_open("overwrite of an ipv4 header shorter than 20 bytes");
        address_first = l3 + 12;
        address_last = l3 + 20;
      end else if (l3_type == L3_IPV6) begin
        address_first = l3 + 8;
        address_last = l3 + 40;
      end
      if (transport && !l4_live) mark_open("overwrite after the l4 header start was deleted");
      if (transport && l4 < address_last) mark_open("transport header inside the address range");

      // an overwrite that covers any byte of a checksum field leaves that checksum alone
      ipv4_update = l3_type == L3_IPV4 && l3_live && placement(offset, size, l3, ipv4_end) != 0 &&
                    placement(offset, size, l3 + 10, l3 + 12) == 0;
      l4_update = transport && placement(offset, size, l4 + l4_checksum, l4 + l4_checksum + 2) == 0 &&
                  (placement(offset, size, l4, segment_last) != 0 ||
                   (address_last > 0 && placement(offset, size, address_first, address_last) != 0));

      if (ipv4_update) ipv4_old = collect(offset, size, l3, l3, ipv4_end);
      if (l4_update) begin
        l4_old = collect(offset, size, l4, l4, segment_last, segment_last);
        if (address_last > 0) address_old = collect(offset, size, l3, address_first, address_last);
      end

      for (int k = 0; k < size; k++) begin
        bytes[offset + k] = field[8*k +: 8];
      end
      if (offset + size > changed_end) changed_end = offset + size;

      if (ipv4_update && apply_update(l3 + 10, ipv4_old, collect(offset, size, l3, l3, ipv4_end), 0))
        ipv4_updated = 1;
      if (l4_update) begin
        word_list_t old_words = l4_old;
        word_list_t new_words = collect(offset, size, l4, l4, segment_last, segment_last);
        word_list_t address_new;
        if (address_last > 0) address_new = collect(offset, size, l3, address_first, address_last);
        foreach (address_old[k]) old_words.push_back(address_old[k]);
        foreach (address_new[k]) new_words.push_back(address_new[k]);
        if (apply_update(l4 + l4_checksum, old_words, new_words, l4_type == L4_UDP)) l4_updated = 1;
      end
    endfunction

    // inserts and deletes behind the network header are refused
    function bit behind_l3(int offset);
      if (l3_type != L3_IPV4 && l3_type != L3_IPV6) return 0;
      if (!l3_live) mark_open("insert or delete after the l3 header start was deleted");
      return offset > l3;
    endfunction

    function void insert(int offset, int size, bit [31:0] field);
      if (offset > length || length + size > REGISTER_BYTES || behind_l3(offset)) begin
        errors++;
        return;
      end
      for (int k = length - 1; k >= offset; k--) begin
        bytes[k + size] = bytes[k];
      end
      for (int k = 0; k < size; k++) begin
        bytes[offset + k] = field[8*k +: 8];
      end
      length += size;
      if (offset <= l3) l3 += size;
      if (offset <= l4) l4 += size;
      if (offset <= ipv4_field) ipv4_field += size;
      if (offset <= l4_field) l4_field += size;
      if (offset <= segment_end) segment_end += size;
      changed_end = ((changed_end > offset) ? changed_end : offset) + size;
    endfunction

    function void delete_bytes(int offset, int count);
      int removed;
      if (count == 0) count = 64;
      if (offset >= length || behind_l3(offset)) begin
        errors++;
        return;
      end
      removed = (count < length - offset) ? count : length - offset;
      for (int k = offset; k < length - removed; k++) begin
        bytes[k] = bytes[k + removed];
      end
      for (int k = length - removed; k < length; k++) begin
        bytes[k] = 8'd0;
      end
      length -= removed;
      changed_end = (changed_end - removed > offset) ? changed_end - removed : offset;
      if (l3 >= offset + removed) l3 -= removed;
      else if (l3 >= offset) l3_live = 0;
      if (l4 >= offset + removed) l4 -= removed;
      else if (l4 >= offset) l4_live = 0;
      if (ipv4_field >= offset + removed) ipv4_field -= removed;
      else if (ipv4_field + 2 > offset) ipv4_field_live = 0;
      if (l4_field >= offset + removed) l4_field -= removed;
      else if (l4_field + 2 > offset) l4_field_live = 0;
      if (segment_end >= offset + removed) segment_end -= removed;
    endfunction

    function void apply(bit [47:0] word);
      case (word[3:0])
        OP_OVERWRITE: overwrite(word[11:4], int'(word[13:12]) + 1, word[47:16]);
        OP_INSERT: insert(word[11:4], int'(word[13:12]) + 1, word[47:16]);
        OP_DELETE: delete_bytes(word[11:4], word[17:12]);
        default: ;
      endcase
    endfunction

    // the changed end covers every checksum field that an overwrite updated, at the field's final
    // position, which follows inserts and deletes even where its header's first byte was removed
    function void raise_changed_end();
      if (ipv4_updated) begin
        if (!ipv4_field_live) mark_open("updated ipv4 checksum field deleted");
        else if (ipv4_field + 2 <= length && ipv4_field + 2 > changed_end) changed_end = ipv4_field + 2;
      end
      if (l4_updated) begin
        if (!l4_field_live) mark_open("updated transport checksum field deleted");
        else if (l4_field + 2 <= length && l4_field + 2 > changed_end) changed_end = l4_field + 2;
      end
    endfunction
  endclass

  class esq_bucket;
    bit [31:0] tokens;
    bit tokens_known;
    // last update time kind (0 unknown, 1 bench cycle of an epoch, 2 absolute policer time)
    int last_kind;
    longint last_stamp;
    int last_epoch;
    bit [31:0] last_absolute;
    bit touched;

    function esq_bucket copy();
      esq_bucket other = new();
      other.tokens = tokens;
      other.tokens_known = tokens_known;
      other.last_kind = last_kind;
      other.last_stamp = last_stamp;
      other.last_epoch = last_epoch;
      other.last_absolute = last_absolute;
      other.touched = touched;
      return other;
    endfunction
  endclass

  // a policer request of one context
  class esq_rate_request;
    int bank;
    int index;
    int profile;
    int side;
    bit exceed;
    bit drop;
    esq_bucket state_before;
    esq_bucket state_after;
  endclass

  // everything that one packet produces
  class esq_result;
    esq_output outputs[$];
    esq_rate_request rates[$];
    int events[COUNTERS];
    int reset_words;
    bit word_drop;
    bit lane_drop;
    bit encap_overflow;
    bit open_case;
    string reason;
    esq_packet packet;
  endclass

  class esq_state;
    bit [255:0] contexts[BANKS][ROWS];
    bit context_known[BANKS][ROWS];
    bit [511:0] templates[TEMPLATES];
    bit template_known[TEMPLATES];
    int template_length[TEMPLATES];
    bit [15:0] rate[BANKS][PROFILES];
    bit [3:0] shift[BANKS][PROFILES];
    bit [31:0] burst[BANKS][PROFILES];
    bit drop_on_exceed[BANKS][PROFILES];
    esq_bucket buckets[BANKS][ROWS];
    int unsigned counters[COUNTERS];
    int epoch;
    bit offset_known;
    bit [31:0] time_offset;
    string note;

    function new();
      foreach (buckets[bank, index]) begin
        buckets[bank][index] = new();
        buckets[bank][index].last_kind = 0;
        buckets[bank][index].tokens_known = 0;
      end
      foreach (context_known[bank, index]) context_known[bank][index] = 0;
      foreach (template_known[index]) begin
        template_known[index] = 0;
        template_length[index] = 0;
      end
      epoch = 0;
      core_reset();
    endfunction

    // a core reset clears registers and counters and starts a new policer time base
    function void core_reset();
      foreach (rate[bank, profile]) begin
        rate[bank][profile] = 16'd0;
        shift[bank][profile] = 4'd0;
        burst[bank][profile] = 32'd0;
        drop_on_exceed[bank][profile] = 0;
      end
      foreach (template_length[index]) template_length[index] = 0;
      foreach (counters[index]) counters[index] = 0;
      foreach (buckets[bank, index]) begin
        esq_bucket bucket = buckets[bank][index];
        if (bucket.last_kind == 1) begin
          if (offset_known && bucket.last_epoch == epoch) begin
            bucket.last_kind = 2;
            bucket.last_absolute = 32'(bucket.last_stamp) + time_offset;
          end else begin
            bucket.last_kind = 0;
          end
        end
      end
      epoch++;
      offset_known = 0;
    endfunction

    // configuration
    function void write_context(int bank, int index, bit [255:0] row);
      contexts[bank][index] = row;
      context_known[bank][index] = 1;
    endfunction

    function void write_template(int index, bit [511:0] row);
      templates[index] = row;
      template_known[index] = 1;
    endfunction

    function void write_profile(int bank, int profile, bit [15:0] profile_rate, bit drop, bit [3:0] profile_shift,
                                bit [31:0] profile_burst);
      rate[bank][profile] = profile_rate;
      shift[bank][profile] = profile_shift;
      drop_on_exceed[bank][profile] = drop;
      burst[bank][profile] = profile_burst;
    endfunction

    function void write_bucket(int bank, int index, bit [31:0] tokens, bit [31:0] last);
      esq_bucket bucket = buckets[bank][index];
      bucket.tokens = tokens;
      bucket.tokens_known = 1;
      bucket.last_kind = 2;
      bucket.last_absolute = last;
      bucket.touched = 0;
    endfunction

    function void forget_bucket(int bank, int index);
      buckets[bank][index].tokens_known = 0;
      buckets[bank][index].last_kind = 0;
    endfunction

    // empty string when a bucket read over the bus agrees with the model
    function string check_bucket(int bank, int index, bit [31:0] tokens, bit [31:0] last);
      esq_bucket bucket = buckets[bank][index];
      string message = "";
      if (bucket.tokens_known && tokens != bucket.tokens)
        message = $sformatf("bucket %0d.%0d tokens expected %0d seen %0d", bank, index, bucket.tokens, tokens);
      else if (bucket.last_kind == 2 && last != bucket.last_absolute)
        message = $sformatf("bucket %0d.%0d last expected %0d seen %0d", bank, index, bucket.last_absolute, last);
      else if (bucket.last_kind == 1 && bucket.last_epoch == epoch) begin
        if (!offset_known) begin
          time_offset = last - 32'(bucket.last_stamp);
          offset_known = 1;
        end else if (last != 32'(bucket.last_stamp) + time_offset) begin
          message = $sformatf("bucket %0d.%0d last expected %0d seen %0d", bank, index,
                              32'(bucket.last_stamp) + time_offset, last);
        end
      end
      // the bus value is the truth from here on
      bucket.tokens = tokens;
      bucket.tokens_known = 1;
      if (!(bucket.last_kind == 1 && bucket.last_epoch == epoch)) begin
        bucket.last_kind = 2;
        bucket.last_absolute = last;
      end
      return message;
    endfunction

    // empty string when a read agrees with the given state, which the read does not change
    function string bucket_message(esq_bucket bucket, int bank, int index, bit [31:0] tokens, bit [31:0] last);
      if (bucket.tokens_known && tokens != bucket.tokens)
        return $sformatf("bucket %0d.%0d tokens expected %0d seen %0d", bank, index, bucket.tokens, tokens);
      if (bucket.last_kind == 2 && last != bucket.last_absolute)
        return $sformatf("bucket %0d.%0d last expected %0d seen %0d", bank, index, bucket.last_absolute, last);
      if (bucket.last_kind == 1 && bucket.last_epoch == epoch && offset_known &&
          last != 32'(bucket.last_stamp) + time_offset)
        return $sformatf("bucket %0d.%0d last expected %0d seen %0d", bank, index,
                         32'(bucket.last_stamp) + time_offset, last);
      return "";
    endfunction

    // what a read of the bucket returns now, with flags for the parts that are known
    function void expected_bucket(int bank, int index, output bit [31:0] tokens, output bit tokens_known,
                                  output bit [31:0] last, output bit last_known);
      esq_bucket bucket = buckets[bank][index];
      tokens = bucket.tokens;
      tokens_known = bucket.tokens_known;
      last = 32'd0;
      last_known = 1;
      if (bucket.last_kind == 2) last = bucket.last_absolute;
      else if (bucket.last_kind == 1 && bucket.last_epoch == epoch && offset_known) last = policer_time(bucket.last_stamp);
      else last_known = 0;
    endfunction

    function bit [31:0] policer_time(longint stamp);
      return 32'(stamp) + time_offset;
    endfunction

    // token bucket update in arrival order
    function bit police(esq_rate_request request, longint stamp, bit [15:0] length);
      esq_bucket bucket = buckets[request.bank][request.index];
      bit [15:0] profile_rate = rate[request.bank][request.profile];
      bit [31:0] profile_burst = burst[request.bank][request.profile];
      bit elapsed_known = 0;
      bit [31:0] elapsed = 32'd0;
      bit [47:0] refill;
      bit conform;

      request.state_before = bucket.copy();
      if (bucket.last_kind == 1 && bucket.last_epoch == epoch) begin
        elapsed = 32'(stamp - bucket.last_stamp);
        elapsed_known = 1;
      end else if (bucket.last_kind == 2 && offset_known) begin
        elapsed = policer_time(stamp) - bucket.last_absolute;
        elapsed_known = 1;
      end
      elapsed = elapsed >> shift[request.bank][request.profile];
      if (elapsed > ELAPSED_LIMIT) elapsed = ELAPSED_LIMIT;

      if (bucket.tokens_known && elapsed_known) begin
        refill = 48'(bucket.tokens) + 48'(profile_rate) * 48'(elapsed);
        if (refill > 48'(profile_burst)) refill = 48'(profile_burst);
      end else if (bucket.tokens_known && bucket.tokens >= profile_burst) begin
        refill = 48'(profile_burst);
      end else if (profile_burst == 32'd0) begin
        refill = 48'd0;
      end else if (bucket.tokens_known && profile_rate == 16'd0) begin
        refill = 48'(bucket.tokens);
      end else begin
        note = $sformatf("bucket %0d.%0d has no known state at its update", request.bank, request.index);
        refill = 48'd0;
      end

      conform = refill >= 48'(length);
      bucket.tokens = conform ? 32'(refill - 48'(length)) : 32'(refill);
      bucket.tokens_known = 1;
      bucket.last_kind = 1;
      bucket.last_stamp = stamp;
      bucket.last_epoch = epoch;
      bucket.touched = 1;
      request.exceed = !conform;
      request.drop = !conform && drop_on_exceed[request.bank][request.profile];
      request.state_after = bucket.copy();
      return request.drop;
    endfunction

    function bit [7:0] template_byte(int index, int position);
      return templates[index][8*position +: 8];
    endfunction

    function int template_kind(int index);
      bit [15:0] ethertype = {template_byte(index, 12), template_byte(index, 13)};
      bit [7:0] first = template_byte(index, 14);
      if (ethertype == 16'h0800 && first == 8'h45)
        return (template_byte(index, 23) == 8'd17) ? TUNNEL_IPV4_UDP : TUNNEL_IPV4;
      if (ethertype == 16'h86dd && first[7:4] == 4'd6)
        return (template_byte(index, 20) == 8'd17) ? TUNNEL_IPV6_UDP : TUNNEL_IPV6;
      return TUNNEL_OTHER;
    endfunction

    function void put_field(esq_output out, int position, bit [15:0] value);
      out.data[position] = value[15:8];
      out.data[position+1] = value[7:0];
    endfunction

    // template bytes, the generated fields at their own positions, and the carried bytes from 64 on
    function void encapsulate(esq_output out, int index, int size, bit [15:0] total, esq_result result);
      int kind = template_kind(index);
      int carried[$] = carried_positions(kind);
      byte_list_t header;
      if (!template_known[index]) begin
        result.open_case = 1;
        result.reason = $sformatf("template %0d not loaded", index);
      end
      if (size == 0 && kind != TUNNEL_OTHER) begin
        result.open_case = 1;
        result.reason = "an ip template with a zero length";
      end
      if (size > 0 && size < generated_reach(kind)) begin
        result.open_case = 1;
        result.reason = "ip template shorter than its generated fields";
      end
      for (int k = 0; k < size && k < 64; k++) out.data[k] = template_byte(index, k);
      for (int k = 64; k < size; k++)
        out.data[k] = (k - 64 < carried.size()) ? template_byte(index, carried[k-64]) : 8'd0;
      if (kind == TUNNEL_IPV4 || kind == TUNNEL_IPV4_UDP) begin
        put_field(out, 16, 16'(size - 14) + total);
        put_field(out, 24, 16'd0);
        for (int k = 14; k < 34; k++) header.push_back(out.data[k]);
        put_field(out, 24, ~ones_sum(header));
      end
      if (kind == TUNNEL_IPV4_UDP) begin
        put_field(out, 38, 16'(size - 34) + total);
        put_field(out, 40, 16'd0);
      end
      if (kind == TUNNEL_IPV6 || kind == TUNNEL_IPV6_UDP) put_field(out, 18, 16'(size - 54) + total);
      if (kind == TUNNEL_IPV6_UDP) begin
        put_field(out, 58, 16'(size - 54) + total);
        put_field(out, 60, 16'd0);
      end
    endfunction

    // header of H bytes in front of the first K window bytes, or the window alone when the header
    // cannot be built; the caller lays the K bytes from byte H on, and the result is 1 for an overflow
    function bit build_output(esq_output out, int index, inout int size, input int n, int received,
                              int changed_end, bit [15:0] total, esq_result result, output int kept);
      int net = n - received;
      bit overflow = 0;
      foreach (out.data[k]) out.data[k] = 8'd0;
      if (index >= 0 && (size > HEADER_LIMIT || size + changed_end > OUTPUT_BYTES)) begin
        overflow = 1;
        index = -1;
      end
      if (index < 0) size = 0;
      if (index >= 0) begin
        encapsulate(out, index, size, total, result);
        if (size > kind_limit(template_kind(index))) overflow = 1;
      end
      kept = (n < OUTPUT_BYTES - size) ? n : OUTPUT_BYTES - size;
      out.header_length = 8'(size + kept);
      out.replaced = 8'(kept - net);
      out.payload = 1;
      out.length_change = saturate(size + net);
      return overflow;
    endfunction

    function esq_output mirror_copy(esq_packet packet, int session, esq_result result);
      esq_output out = new();
      int index = MIRROR_TEMPLATE_BASE + session;
      int window_length = (packet.length < WINDOW_BYTES) ? int'(packet.length) : WINDOW_BYTES;
      int size = template_length[index];
      int kept;
      bit overflow;
      overflow = build_output(out, index, size, window_length, window_length, 0, packet.length, result, kept);
      for (int k = 0; k < kept; k++) out.data[size + k] = packet.data[k];
      if (overflow) result.events[COUNT_ENCAP_OVERFLOW]++;
      out.kind = KIND_MIRROR;
      out.drop = overflow;
      out.error = overflow;
      out.queue = 8'd0;
      out.session = 6'(session);
      out.seq = packet.seq;
      out.copies = 2'd0;
      return out;
    endfunction

    function esq_output reset_copy(esq_packet packet, esq_result result);
      esq_output out = new();
      int l3 = packet.l3_offset;
      int l4 = packet.l4_offset;
      bit [15:0] total = {packet.window_byte(l3+2), packet.window_byte(l3+3)};
      bit [31:0] sequence_number;
      bit [31:0] acknowledge;
      bit [31:0] payload_length;
      bit [7:0] flags = packet.window_byte(l4+13);
      byte_list_t header;
      bit [15:0] checksum;
      if (l3 < 12 || l3 + 40 > OUTPUT_BYTES || l3 + 20 > l4) begin
        result.open_case = 1;
        result.reason = "tcp reset with its headers out of place";
        return out;
      end
      foreach (out.data[k]) out.data[k] = 8'd0;

      // link header with the addresses swapped
      for (int k = 0; k < l3; k++) out.data[k] = packet.window_byte(k);
      for (int k = 0; k < 6; k++) begin
        out.data[k] = packet.window_byte(6 + k);
        out.data[6 + k] = packet.window_byte(k);
      end

      // ipv4
      out.data[l3] = 8'h45;
      out.data[l3+1] = packet.window_byte(l3+1);
      out.data[l3+2] = 8'd0;
      out.data[l3+3] = 8'd40;
      out.data[l3+4] = 8'd0;
      out.data[l3+5] = 8'd0;
      out.data[l3+6] = 8'h40;
      out.data[l3+7] = 8'd0;
      out.data[l3+8] = 8'd64;
      out.data[l3+9] = 8'd6;
      for (int k = 0; k < 4; k++) begin
        out.data[l3+12+k] = packet.window_byte(l3+16+k);
        out.data[l3+16+k] = packet.window_byte(l3+12+k);
      end
      for (int k = 0; k < 20; k++) header.push_back(out.data[l3+k]);
      checksum = ~ones_sum(header);
      out.data[l3+10] = checksum[15:8];
      out.data[l3+11] = checksum[7:0];

      // tcp
      sequence_number = {packet.window_byte(l4+4), packet.window_byte(l4+5), packet.window_byte(l4+6), packet.window_byte(l4+7)};
      acknowledge = {packet.window_byte(l4+8), packet.window_byte(l4+9), packet.window_byte(l4+10), packet.window_byte(l4+11)};
      payload_length = 32'(total) - 32'(4 * packet.window_byte(l3)[3:0]) - 32'(4 * packet.window_byte(l4+12)[7:4]);
      out.data[l3+20] = packet.window_byte(l4+2);
      out.data[l3+21] = packet.window_byte(l4+3);
      out.data[l3+22] = packet.window_byte(l4);
      out.data[l3+23] = packet.window_byte(l4+1);
      for (int k = 0; k < 4; k++) out.data[l3+24+k] = acknowledge[8*(3-k) +: 8];
      acknowledge = sequence_number + payload_length + 32'(flags[1]) + 32'(flags[0]);
      for (int k = 0; k < 4; k++) out.data[l3+28+k] = acknowledge[8*(3-k) +: 8];
      out.data[l3+32] = 8'h50;
      out.data[l3+33] = 8'h14;
      for (int k = 34; k < 40; k++) out.data[l3+k] = 8'd0;
      header.delete();
      for (int k = 12; k < 20; k++) header.push_back(out.data[l3+k]);
      header.push_back(8'd0);
      header.push_back(8'd6);
      header.push_back(8'd0);
      header.push_back(8'd20);
      for (int k = 20; k < 40; k++) header.push_back(out.data[l3+k]);
      checksum = ~ones_sum(header);
      out.data[l3+36] = checksum[15:8];
      out.data[l3+37] = checksum[7:0];

      out.kind = KIND_RESET;
      out.drop = 0;
      out.queue = 8'd0;
      out.error = 0;
      out.session = 6'd0;
      out.header_length = 8'(l3 + 40);
      out.replaced = (packet.length < WINDOW_BYTES) ? 8'(packet.length) : 8'(WINDOW_BYTES);
      out.payload = 0;
      out.seq = packet.seq;
      out.length_change = saturate(l3 + 40 - int'(packet.length));
      out.copies = 2'd0;
      return out;
    endfunction

    // everything that does not depend on the policer, from the rows given or the memory's
    function esq_result evaluate(esq_packet packet, bit given = 0, bit [255:0] outer_row = '0,
                                 bit [255:0] inner_row = '0, int template_override = -1,
                                 bit [511:0] template_row = '0);
      esq_result result = new();
      esq_window window = new();
      esq_output primary = new();
      bit [255:0] rows[2];
      bit valid[2];
      bit [47:0] rewrites[$];
      int mirrors[$];
      bit drop_word = 0;
      int reset_words = 0;
      bit program_error = 0;
      int template_index = -1;
      int window_length = (packet.length < WINDOW_BYTES) ? int'(packet.length) : WINDOW_BYTES;
      bit [511:0] kept_template;
      int size;
      int kept;

      foreach (result.events[k]) result.events[k] = 0;
      result.events[COUNT_PACKETS] = 1;
      result.packet = packet;

      // contexts
      for (int side = 0; side < 2; side++) begin
        bit [10:0] handle = (side == 0) ? packet.outer : packet.inner;
        int bank = handle[10:9];
        int index = handle[8:0];
        if (!context_known[bank][index]) begin
          result.open_case = 1;
          result.reason = $sformatf("context %0d.%0d not loaded", bank, index);
        end
        rows[side] = contexts[bank][index];
        valid[side] = rows[side][0];
      end
      if (given) begin
        rows[0] = outer_row;
        rows[1] = inner_row;
        valid[0] = rows[0][0];
        valid[1] = rows[1][0];
      end
      if (template_override >= 0) begin
        kept_template = templates[template_override];
        templates[template_override] = template_row;
      end

      // merge: per context the first rate and mirror words count
      for (int side = 0; side < 2; side++) begin
        bit rate_seen = 0;
        bit mirror_seen = 0;
        if (!valid[side]) continue;
        for (int slot = 0; slot < 4; slot++) begin
          bit [47:0] word = rows[side][64 + 48*slot +: 48];
          case (word[3:0])
            OP_NOP: ;
            OP_DROP: drop_word = 1;
            OP_RESET: reset_words++;
            OP_RATE: begin
              if (rate_seen) begin
                result.events[COUNT_RATE_EXTRA]++;
              end else begin
                esq_rate_request request = new();
                request.bank = word[14:13];
                request.index = word[12:4];
                request.profile = word[18:15];
                request.side = side;
                result.rates.push_back(request);
                rate_seen = 1;
              end
            end
            OP_OVERWRITE, OP_INSERT, OP_DELETE: rewrites.push_back(word);
            OP_MIRROR: begin
              if (mirror_seen) begin
                result.events[COUNT_MIRROR_EXTRA]++;
              end else begin
                mirrors.push_back(int'(word[9:4]));
                mirror_seen = 1;
              end
            end
            default: result.events[COUNT_BAD_OPCODE]++;
          endcase
        end
      end

      // rewrite
      window.load(packet);
      foreach (rewrites[k]) window.apply(rewrites[k]);
      window.raise_changed_end();
      if (window.open_case) begin
        result.open_case = 1;
        result.reason = window.reason;
      end
      result.events[COUNT_REWRITE_ERRORS] = window.errors;

      // copies
      foreach (mirrors[k]) result.outputs.push_back(mirror_copy(packet, mirrors[k], result));
      result.reset_words = reset_words;
      if (reset_words > 0) begin
        if (packet.l3_type == L3_IPV4 && packet.l4_type == L4_TCP && packet.l4_offset + 20 <= WINDOW_BYTES &&
            !packet.window_byte(packet.l4_offset + 13)[2]) begin
          result.outputs.push_back(reset_copy(packet, result));
        end else begin
          result.events[COUNT_RESET_BAD] = reset_words;
        end
      end

      // queue and encapsulation
      primary.queue = 8'd0;
      if (valid[1] && rows[1][9]) primary.queue = rows[1][8:1];
      else if (valid[0] && rows[0][9]) primary.queue = rows[0][8:1];
      if (valid[0] && rows[0][10]) template_index = rows[0][17:11];
      else if (valid[1] && rows[1][10]) template_index = rows[1][17:11];

      // primary output
      size = (template_index >= 0) ? template_length[template_index] : 0;
      result.encap_overflow = build_output(primary, template_index, size, window.length, window_length,
                                           window.changed_end, packet.length + 16'(window.length - window_length),
                                           result, kept);
      for (int k = 0; k < kept; k++) primary.data[size + k] = window.bytes[k];
      if (template_override >= 0) templates[template_override] = kept_template;
      if (result.encap_overflow) result.events[COUNT_ENCAP_OVERFLOW]++;
      program_error = result.events[COUNT_RATE_EXTRA] > 0 || result.events[COUNT_MIRROR_EXTRA] > 0 ||
                      result.events[COUNT_REWRITE_ERRORS] > 0 || result.events[COUNT_BAD_OPCODE] > 0 ||
                      result.events[COUNT_RESET_BAD] > 0 || result.encap_overflow;
      primary.kind = KIND_PACKET;
      primary.drop = drop_word || result.encap_overflow;
      primary.error = program_error;
      primary.session = 6'd0;
      primary.seq = packet.seq;
      primary.copies = 2'(result.outputs.size());
      result.word_drop = drop_word;
      result.lane_drop = drop_word;
      result.outputs.push_front(primary);

      result.events[COUNT_OUTPUTS] = result.outputs.size();
      result.events[COUNT_MIRRORS] = mirrors.size();
      result.events[COUNT_RESETS] = result.outputs.size() - 1 - mirrors.size();
      return result;
    endfunction

    // drop and the policer's counts from the verdicts of the packet's updates
    function void settle(esq_result result);
      bit policer_drop = 0;
      int exceeded = 0;
      foreach (result.rates[k]) begin
        policer_drop |= result.rates[k].drop;
        if (result.rates[k].exceed) exceeded++;
      end
      result.lane_drop = result.word_drop || policer_drop;
      result.outputs[0].drop = result.lane_drop || result.encap_overflow;
      result.events[COUNT_DROPPED] = result.lane_drop;
      result.events[COUNT_EXCEED] = exceeded;
    endfunction

    // the whole packet in arrival order, policer and counters too
    function esq_result process(esq_packet packet);
      esq_result result = evaluate(packet);
      note = "";
      foreach (result.rates[k]) void'(police(result.rates[k], packet.stamp, packet.length));
      if (note != "") begin
        result.open_case = 1;
        result.reason = note;
      end
      settle(result);
      foreach (result.events[k]) counters[k] += result.events[k];
      return result;
    endfunction

    // A memory command made in a freeze changes what a job in flight sees. The outputs are revised in
    // place, and the counters by the difference, so the bench's queues keep their entries.
    function void revise(esq_result result, esq_result revised);
      if (revised.outputs.size() != result.outputs.size() || revised.rates.size() != result.rates.size()) begin
        note = $sformatf("seq %0d changes its copies or rate words in a freeze", result.packet.seq);
        return;
      end
      foreach (result.rates[k]) begin
        revised.rates[k].exceed = result.rates[k].exceed;
        revised.rates[k].drop = result.rates[k].drop;
        revised.rates[k].state_before = result.rates[k].state_before;
        revised.rates[k].state_after = result.rates[k].state_after;
      end
      settle(revised);
      foreach (result.events[k]) counters[k] += revised.events[k] - result.events[k];
      foreach (result.outputs[k]) result.outputs[k].take_fields(revised.outputs[k]);
      result.events = revised.events;
      result.word_drop = revised.word_drop;
      result.lane_drop = revised.lane_drop;
      result.encap_overflow = revised.encap_overflow;
    endfunction

    // A bucket written in a freeze: the updates that see the write (flags per packet and side) start from
    // the written state in their order, the others keep their verdicts, and their state is lost or overwritten.
    function void freeze_write_bucket(int bank, int index, bit [31:0] tokens, bit [31:0] last,
                                      esq_result flight[$], bit outer_sees[$], bit inner_sees[$]);
      write_bucket(bank, index, tokens, last);
      note = "";
      foreach (flight[p]) begin
        bit again = 0;
        int earlier[COUNTERS] = flight[p].events;
        foreach (flight[p].rates[r]) begin
          esq_rate_request request = flight[p].rates[r];
          if (request.bank != bank || request.index != index) continue;
          if (!(request.side == 0 ? outer_sees[p] : inner_sees[p])) continue;
          void'(police(request, flight[p].packet.stamp, flight[p].packet.length));
          again = 1;
        end
        if (!again) continue;
        settle(flight[p]);
        foreach (counters[k]) counters[k] += flight[p].events[k] - earlier[k];
      end
    endfunction

    // the state before the first update that the flags leave out, or the newest
    function esq_bucket bucket_state_before(int bank, int index, esq_result flight[$], bit outer_in[$],
                                            bit inner_in[$]);
      foreach (flight[p]) begin
        foreach (flight[p].rates[r]) begin
          esq_rate_request request = flight[p].rates[r];
          if (request.bank == bank && request.index == index && !(request.side == 0 ? outer_in[p] : inner_in[p]))
            return request.state_before;
        end
      end
      return buckets[bank][index];
    endfunction

    // a packet lost to a core reset may or may not have updated its buckets
    function void lose(esq_result result);
      foreach (result.rates[k]) forget_bucket(result.rates[k].bank, result.rates[k].index);
    endfunction

    function void count_framing_error();
      counters[COUNT_FRAMING]++;
    endfunction
  endclass

endpackage
