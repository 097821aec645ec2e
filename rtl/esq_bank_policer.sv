module esq_bank_policer
  import esq_pkg::*;
(
  input  logic clk,
  input  logic clk_pipe,
  input  logic memory_clk,
  input  logic rst,
  input  logic advance,
  input  logic scan_en,
  input  logic [PQB_W-1:0] request,
  output logic [PV_W-1:0] verdict,
  output logic ev_exceed,
  input  logic [63:0] write_state,
  output logic read_toggle,
  output logic [63:0] read_state,
  output logic [3:0] profile_select,
  input  logic [15:0] profile_rate,
  input  logic [3:0] profile_shift,
  input  logic [31:0] profile_burst,
  input  logic profile_drop,
  input  logic direct_access,
  input  logic direct_replay,
  input  logic direct_bucket,
  input  logic direct_write,
  input  logic [8:0] direct_index,
  input  logic cancel,
  output logic [63:0] direct_state
);

  // the memory write at the end of B4 is missed by the reads of the four requests behind
  // it (a read at the same edge returns the old row), so each request takes the newest
  // state from the writes in flight, the nearest one winning. the last time is settled in
  // B1 so that B2 holds only the multiply. the tokens come from B4 into B1 and B2, and from
  // the B3 result into B3.

  bank_policer_request_t incoming;

  assign incoming = bank_policer_request_t'(request);

  // stage registers
  logic b0_valid;
  logic b0_config;
  logic b0_write;
  logic [8:0] b0_index;
  logic [3:0] b0_profile;
  logic [15:0] b0_length;
  logic [31:0] b0_time;

  logic b1_valid;
  logic b1_config;
  logic b1_write;
  logic [8:0] b1_index;
  logic [15:0] b1_length;
  logic [31:0] b1_time;
  logic b1_hit_b2;
  logic b1_hit_b3;
  logic b1_hit_b4;
  logic b1_forward_valid;
  logic b1_take_b3;
  logic b1_take_b4;
  logic b1_take_forward;
  logic [3:0] b1_take_memory;
  logic [63:0] b1_forward;
  logic [15:0] b1_rate;
  logic [3:0] b1_shift;
  logic [31:0] b1_burst;
  logic b1_drop;

  logic b2_valid;
  logic b2_config;
  logic b2_write;
  logic [8:0] b2_index;
  logic [15:0] b2_length;
  logic [31:0] b2_last;
  logic [31:0] b2_tokens;
  logic [23:0] b2_digits;
  logic [15:0] b2_rate;
  logic [17:0] b2_rate_triple;
  logic [31:0] b2_burst;
  logic b2_drop;
  logic b2_hit_b3;
  logic b2_hit_b4;

  logic b3_valid;
  logic b3_config;
  logic b3_write;
  logic [8:0] b3_index;
  logic [15:0] b3_length;
  logic [31:0] b3_last;
  logic [31:0] b3_tokens;
  logic [23:0] b3_product_low;
  logic [23:0] b3_product_high;
  logic [31:0] b3_burst;
  logic [31:0] b3_burst_spent;
  logic b3_burst_conform;
  logic b3_drop;

  logic b4_writes;
  logic b4_update;
  logic [8:0] b4_index;
  logic [31:0] b4_last;
  logic [31:0] b4_tokens;
  logic b4_exceed;
  logic b4_drop;
  logic [31:0] new_tokens;

  // writers per stage
  // a cancelled configuration request changes nothing and reads nothing
  logic b0_config_write;
  logic b1_config_write;
  logic b1_changes;
  logic b2_changes;
  logic b3_changes;

  assign b0_config_write = b0_config & b0_write;
  assign b1_config_write = b1_config & b1_write;
  assign b1_changes = b1_valid & (!b1_config | (b1_write & !cancel));
  assign b2_changes = b2_valid & (!b2_config | (b2_write & !cancel));
  assign b3_changes = b3_valid & (!b3_config | (b3_write & !cancel));

  // direct writes of a frozen pipeline
  // A direct write goes between the requests that have taken their state in B1
  // and those that have not. The ones in B2 to B4 that change the bucket are
  // superseded: they keep their verdicts, but B4 does not write them and no
  // later request takes their state. One of the bucket in B1 is rebased onto
  // the memory, which the replay has just read again.
  logic direct_bucket_access;
  logic direct_bucket_replay;
  logic direct_bucket_write;
  logic b2_superseded;
  logic b3_superseded;
  logic b4_superseded;
  logic b1_rebased;

  assign direct_bucket_access = direct_access & direct_bucket;
  assign direct_bucket_replay = direct_replay & direct_bucket;
  assign direct_bucket_write = direct_bucket_access & direct_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      b2_superseded <= 1'b0;
      b3_superseded <= 1'b0;
      b4_superseded <= 1'b0;
      b1_rebased <= 1'b0;
    end else if (advance) begin
      b2_superseded <= 1'b0;
      b3_superseded <= b2_superseded;
      b4_superseded <= b3_superseded;
      b1_rebased <= 1'b0;
    end else if (direct_bucket_write) begin
      b2_superseded <= b2_superseded | (b2_changes & (b2_index == direct_index));
      b3_superseded <= b3_superseded | (b3_changes & (b3_index == direct_index));
      b4_superseded <= b4_superseded | (b4_writes & (b4_index == direct_index));
      b1_rebased <= b1_rebased | (b1_valid & (b1_index == direct_index));
    end
  end

  // b0 input register
  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      b0_valid <= 1'b0;
    end else begin
      b0_valid <= incoming.valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    b0_config <= incoming.config_access;
    b0_write <= incoming.write;
    b0_index <= incoming.index;
    b0_profile <= incoming.profile;
    b0_length <= incoming.length;
    b0_time <= incoming.time_stamp;
  end

  // bucket memories
  // enables stay low during reset and scan shift so that no bucket is overwritten.
  // a direct write leaves the read port idle, so that the row held for B1 stays
  // until the replay reads it again.
  logic memory_off;
  logic pipeline_on;
  logic [63:0] memory_data [4];
  logic [1:0] read_bank;
  logic [6:0] read_address;
  logic read_any;
  logic [1:0] write_bank;
  logic [6:0] write_address;
  logic [63:0] write_data;
  logic write_any;

  assign memory_off = rst | scan_en;
  assign pipeline_on = !direct_access & !direct_replay;

  always_comb begin
    if (direct_bucket_access) begin
      read_any = !direct_write;
      read_bank = direct_index[8:7];
      read_address = direct_index[6:0];
      write_any = direct_write;
      write_bank = direct_index[8:7];
      write_address = direct_index[6:0];
      write_data = write_state;
    end else if (direct_bucket_replay) begin
      read_any = 1'b1;
      read_bank = b1_index[8:7];
      read_address = b1_index[6:0];
      write_any = 1'b0;
      write_bank = b4_index[8:7];
      write_address = b4_index[6:0];
      write_data = {b4_last, b4_tokens};
    end else begin
      read_any = b0_valid & pipeline_on;
      read_bank = b0_index[8:7];
      read_address = b0_index[6:0];
      write_any = b4_writes & !b4_superseded & pipeline_on;
      write_bank = b4_index[8:7];
      write_address = b4_index[6:0];
      write_data = {b4_last, b4_tokens};
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_memory
    esq_mem_bucket u_bucket (
      .clk          (memory_clk),
      .rst          (rst),
      .read_enable  (read_any & (read_bank == bank) & !memory_off),
      .read_address (read_address),
      .read_data    (memory_data[bank]),
      .write_enable (write_any & (write_bank == bank) & !memory_off),
      .write_address(write_address),
      .write_data   (write_data)
    );
  end

  // a direct read returns the memory row, or the state in B4 when B4 is about
  // to write the bucket on the resume
  logic b4_source;

  assign b4_source = b4_writes & !b4_superseded & (b4_index == direct_index);
  assign direct_state = b4_source ? {b4_last, b4_tokens} : memory_data[direct_index[8:7]];

  // b0 to b1
  // index matches are taken at B0 and carried, so that the later stages only select.
  // a configuration write takes no bypass. the last time's source is also settled
  // here, one-hot with the memory bank, so that B1 has a single and-or behind the
  // memory. the profile is read with B0 as well, which a profile write may meet
  // in either order.
  logic hit_b2;
  logic hit_b3;
  logic hit_b4;
  logic forward_valid;

  assign hit_b2 = b1_changes & (b1_index == b0_index) & !b0_config_write;
  assign hit_b3 = b2_changes & !b2_superseded & (b2_index == b0_index) & !b0_config_write;
  assign hit_b4 = b3_changes & !b3_superseded & (b3_index == b0_index);
  assign forward_valid = b4_writes & !b4_superseded & (b4_index == b0_index);

  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      b1_valid <= 1'b0;
    end else begin
      b1_valid <= b0_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    b1_config <= b0_config;
    b1_write <= b0_write;
    b1_index <= b0_index;
    b1_length <= b0_length;
    b1_time <= b0_time;
    b1_hit_b2 <= hit_b2;
    b1_hit_b3 <= hit_b3;
    b1_hit_b4 <= hit_b4;
    b1_forward_valid <= forward_valid;
    b1_take_b3 <= !hit_b2 & hit_b3;
    b1_take_b4 <= !hit_b2 & !hit_b3 & hit_b4;
    b1_take_forward <= !hit_b2 & !hit_b3 & !hit_b4 & forward_valid;
    for (int bank = 0; bank < 4; bank++) begin
      b1_take_memory[bank] <= !hit_b2 & !hit_b3 & !hit_b4 & !forward_valid & (b0_index[8:7] == 2'(bank));
    end
    b1_forward <= {b4_last, b4_tokens};
    b1_rate <= profile_rate;
    b1_shift <= profile_shift;
    b1_burst <= profile_burst;
    b1_drop <= profile_drop;
  end

  // b1 state selection and elapsed time
  // elapsed leaves B1 as one-hot digits of two bits, a digit of 0 setting none, so
  // that B2 picks its multiples without a decode.
  function automatic logic [23:0] digits_of(input logic [31:0] difference, input logic [3:0] shift);
    logic [23:0] result;
    logic [15:0] scaled;
    logic saturated;
    // the saturation test reads the unshifted difference against a mask of the shift, so
    // that it runs beside the shifter rather than behind it.
    scaled = 16'(difference >> shift);
    saturated = |(difference[31:16] & (16'hffff << shift));
    for (int digit = 0; digit < 8; digit++) begin
      result[3*digit] = ~saturated & (scaled[2*digit +: 2] == 2'd1);
      result[3*digit+1] = ~saturated & (scaled[2*digit +: 2] == 2'd2);
      result[3*digit+2] = saturated | (scaled[2*digit +: 2] == 2'd3);
    end
    return result;
  endfunction

  logic [31:0] memory_tokens;
  logic [31:0] last;
  logic [31:0] tokens;
  logic [23:0] elapsed_digits;
  logic [31:0] new_last;
  logic [3:0] take_memory;

  assign memory_tokens = memory_data[b1_index[8:7]][31:0];
  assign profile_select = b0_profile;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      take_memory[bank] = b1_take_memory[bank] | (b1_rebased & (b1_index[8:7] == 2'(bank)));
    end
  end

  always_comb begin
    last = ({32{b1_hit_b2 & !b1_rebased}} & b2_last) | ({32{b1_take_b3 & !b1_rebased}} & b3_last)
         | ({32{b1_take_b4 & !b1_rebased}} & b4_last) | ({32{b1_take_forward & !b1_rebased}} & b1_forward[63:32]);
    for (int bank = 0; bank < 4; bank++) begin
      last = last | ({32{take_memory[bank]}} & memory_data[bank][63:32]);
    end
  end

  always_comb begin
    if (b1_config_write) begin
      tokens = write_state[31:0];
    end else if (b1_hit_b4 & !b1_rebased) begin
      tokens = b4_tokens;
    end else if (b1_forward_valid & !b1_rebased) begin
      tokens = b1_forward[31:0];
    end else begin
      tokens = memory_tokens;
    end
  end

  assign elapsed_digits = digits_of(b1_time - last, b1_shift);

  always_comb begin
    if (b1_config_write) begin
      new_last = write_state[63:32];
    end else if (b1_config) begin
      new_last = last;
    end else begin
      new_last = b1_time;
    end
  end

  // b1 to b2
  // The token matches for B3 are settled here, with the superseded flags of
  // the cycle in which the request enters B2. Taking the flags where the match
  // is used would let a request superseded by a later direct write take the
  // tokens of one superseded by an earlier write of the same bucket.
  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      b2_valid <= 1'b0;
    end else begin
      b2_valid <= b1_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    b2_config <= b1_config;
    b2_write <= b1_write;
    b2_index <= b1_index;
    b2_length <= b1_length;
    b2_last <= new_last;
    b2_tokens <= tokens;
    b2_digits <= elapsed_digits;
    b2_rate <= b1_rate;
    b2_rate_triple <= {1'b0, b1_rate, 1'b0} + {2'd0, b1_rate};
    b2_burst <= b1_burst;
    b2_drop <= b1_drop;
    b2_hit_b3 <= b1_hit_b2 & !b1_rebased & b2_changes & !b2_superseded;
    b2_hit_b4 <= b1_hit_b3 & !b1_rebased & b3_changes & !b3_superseded;
  end

  // b2 to b3
  // the bypass from B4 into B3 is taken one edge early, from the B3 result, so that the
  // loop through B3 starts and ends at its own register.
  // each partial product adds four rows, one for each two bits of elapsed, picked from
  // the rate, twice the rate and the triple that B1 computed, so that B2 needs no booth
  // recoding and one row fewer.
  function automatic logic [23:0] product(input logic [15:0] rate, input logic [17:0] rate_triple,
                                          input logic [11:0] digits);
    logic [23:0] rows [4];
    for (int digit = 0; digit < 4; digit++) begin
      logic [17:0] multiple;
      multiple = ({18{digits[3*digit]}} & {2'd0, rate})
               | ({18{digits[3*digit+1]}} & {1'b0, rate, 1'b0})
               | ({18{digits[3*digit+2]}} & rate_triple);
      rows[digit] = 24'(multiple) << (2 * digit);
    end
    return rows[0] + rows[1] + rows[2] + rows[3];
  endfunction

  logic [31:0] next_tokens;

  always_comb begin
    if (b2_hit_b3) begin
      next_tokens = new_tokens;
    end else if (b2_hit_b4) begin
      next_tokens = b4_tokens;
    end else begin
      next_tokens = b2_tokens;
    end
  end

  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      b3_valid <= 1'b0;
    end else begin
      b3_valid <= b2_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    b3_config <= b2_config;
    b3_write <= b2_write;
    b3_index <= b2_index;
    b3_length <= b2_length;
    b3_last <= b2_last;
    b3_tokens <= next_tokens;
    // the whole multiply does not fit B2 with margin, so B2 gives two partial products,
    // one for each byte of elapsed, and B3 adds them in.
    b3_product_low <= product(b2_rate, b2_rate_triple, b2_digits[11:0]);
    b3_product_high <= product(b2_rate, b2_rate_triple, b2_digits[23:12]);
    b3_burst <= b2_burst;
    b3_burst_spent <= b2_burst - {16'd0, b2_length};
    b3_burst_conform <= b2_burst >= {16'd0, b2_length};
    b3_drop <= b2_drop;
  end

  // b3 refill and verdict
  // tokens and the two partial products are first reduced to two rows by one carry-save
  // stage. the sum and both comparisons then run side by side rather than in a chain,
  // which is what lets the loop through B3 fit the clock.
  logic [32:0] tokens_row;
  logic [32:0] low_row;
  logic [32:0] high_row;
  logic [32:0] save;
  logic [32:0] carry;
  logic [31:0] total;
  logic [31:0] remain;
  logic over;
  logic sum_conform;
  logic conform;
  logic [31:0] spent;
  logic exceed;

  assign tokens_row = {1'b0, b3_tokens};
  assign low_row = {9'd0, b3_product_low};
  assign high_row = {1'b0, b3_product_high, 8'd0};
  assign save = tokens_row ^ low_row ^ high_row;
  assign carry = {(tokens_row[31:0] & low_row[31:0]) | (tokens_row[31:0] & high_row[31:0]) | (low_row[31:0] & high_row[31:0]), 1'b0};
  assign total = save[31:0] + carry[31:0];
  assign remain = save[31:0] + carry[31:0] - {16'd0, b3_length};
  assign over = {1'b0, save} + {1'b0, carry} > {2'b00, b3_burst};
  assign sum_conform = {1'b0, save} + {1'b0, carry} >= {18'd0, b3_length};
  assign conform = over ? b3_burst_conform : sum_conform;

  always_comb begin
    if (over & b3_burst_conform) begin
      spent = b3_burst_spent;
    end else if (over) begin
      spent = b3_burst;
    end else if (sum_conform) begin
      spent = remain;
    end else begin
      spent = total;
    end
  end

  assign new_tokens = b3_config ? b3_tokens : spent;
  assign exceed = b3_valid & !b3_config & !conform;

  // b4 write and verdict register
  always_ff @(posedge clk_pipe) begin
    if (rst) begin
      b4_writes <= 1'b0;
      b4_update <= 1'b0;
      read_toggle <= 1'b0;
    end else begin
      b4_writes <= b3_changes;
      b4_update <= b3_valid & !b3_config;
      read_toggle <= read_toggle ^ (b3_valid & b3_config & !b3_write & !cancel);
    end
  end

  always_ff @(posedge clk_pipe) begin
    b4_index <= b3_index;
    b4_last <= b3_last;
    b4_tokens <= new_tokens;
    b4_exceed <= exceed;
    b4_drop <= exceed & b3_drop;
  end

  verdict_t outgoing;

  assign outgoing.valid = b4_update;
  assign outgoing.exceed = b4_exceed;
  assign outgoing.drop = b4_drop;
  assign verdict = outgoing;
  assign ev_exceed = b4_exceed;
  assign read_state = {b4_last, b4_tokens};

endmodule
