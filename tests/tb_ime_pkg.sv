// Testbench model package

package tb_ime_pkg;

  typedef logic [127:0] block_t;
  typedef logic [511:0] line_t;
  typedef block_t round_keys_t [11];

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    product = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= a;
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  // Build the S-box from the field inverse and the affine map
  function automatic logic [2047:0] build_sbox(bit inverse_table);
    logic [2047:0] table_bits;
    logic [7:0] inverse;
    logic [7:0] power;
    logic [7:0] substituted;
    for (int x = 0; x < 256; x++) begin
      inverse = 8'h00;
      if (x != 0) begin
        power = 8'(x);
        inverse = 8'h01;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          if (bit_index != 0)
            inverse = gf_mul(inverse, power);
          power = gf_mul(power, power);
        end
      end
      substituted = inverse ^ {inverse[6:0], inverse[7]} ^ {inverse[5:0], inverse[7:6]}
                  ^ {inverse[4:0], inverse[7:5]} ^ {inverse[3:0], inverse[7:4]} ^ 8'h63;
      if (inverse_table)
        table_bits[8*substituted +: 8] = 8'(x);
      else
        table_bits[8*x +: 8] = substituted;
    end
    return table_bits;
  endfunction

  localparam logic [2047:0] SBOX_TABLE = build_sbox(0);
  localparam logic [2047:0] INV_SBOX_TABLE = build_sbox(1);

  function automatic logic [7:0] sbox(logic [7:0] value);
    return SBOX_TABLE[8*value +: 8];
  endfunction

  function automatic logic [7:0] inv_sbox(logic [7:0] value);
    return INV_SBOX_TABLE[8*value +: 8];
  endfunction

  // Expand a cipher key, byte 0 in bits [7:0]
  function automatic round_keys_t expand_key(block_t key);
    /* verilator no_inline_task */
    round_keys_t round_keys;
    logic [31:0] words [44];
    logic [31:0] temp;
    logic [7:0] rcon;
    rcon = 8'h01;
    for (int i = 0; i < 4; i++)
      words[i] = key[32*i +: 32];
    for (int i = 4; i < 44; i++) begin
      temp = words[i-1];
      if (i % 4 == 0) begin
        temp = {temp[7:0], temp[31:8]};
        temp = {sbox(temp[31:24]), sbox(temp[23:16]), sbox(temp[15:8]), sbox(temp[7:0])};
        temp[7:0] ^= rcon;
        rcon = gf_mul(rcon, 8'h02);
      end
      words[i] = words[i-4] ^ temp;
    end
    for (int r = 0; r < 11; r++)
      round_keys[r] = {words[4*r+3], words[4*r+2], words[4*r+1], words[4*r]};
    return round_keys;
  endfunction

  function automatic block_t sub_bytes(block_t state);
    /* verilator no_inline_task */
    for (int i = 0; i < 16; i++)
      state[8*i +: 8] = sbox(state[8*i +: 8]);
    return state;
  endfunction

  function automatic block_t inv_sub_bytes(block_t state);
    /* verilator no_inline_task */
    for (int i = 0; i < 16; i++)
      state[8*i +: 8] = inv_sbox(state[8*i +: 8]);
    return state;
  endfunction

  // Byte r + 4c of the state is row r, column c
  function automatic block_t shift_rows(block_t state);
    /* verilator no_inline_task */
    block_t shifted;
    for (int r = 0; r < 4; r++)
      for (int c = 0; c < 4; c++)
        shifted[8*(r+4*c) +: 8] = state[8*(r+4*((c+r)%4)) +: 8];
    return shifted;
  endfunction

  function automatic block_t inv_shift_rows(block_t state);
    /* verilator no_inline_task */
    block_t shifted;
    for (int r = 0; r < 4; r++)
      for (int c = 0; c < 4; c++)
        shifted[8*(r+4*((c+r)%4)) +: 8] = state[8*(r+4*c) +: 8];
    return shifted;
  endfunction

  function automatic block_t mix_columns(block_t state, bit inverse);
    /* verilator no_inline_task */
    block_t mixed;
    logic [7:0] a [4];
    logic [7:0] m [4];
    m = inverse ? '{8'h0e, 8'h0b, 8'h0d, 8'h09} : '{8'h02, 8'h03, 8'h01, 8'h01};
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++)
        a[r] = state[8*(r+4*c) +: 8];
      for (int r = 0; r < 4; r++)
        mixed[8*(r+4*c) +: 8] = gf_mul(a[r], m[0]) ^ gf_mul(a[(r+1)%4], m[1])
                              ^ gf_mul(a[(r+2)%4], m[2]) ^ gf_mul(a[(r+3)%4], m[3]);
    end
    return mixed;
  endfunction

  function automatic block_t encrypt_rounds(round_keys_t round_keys, block_t plaintext);
    /* verilator no_inline_task */
    block_t state;
    state = plaintext ^ round_keys[0];
    for (int r = 1; r <= 10; r++) begin
      state = shift_rows(sub_bytes(state));
      if (r != 10)
        state = mix_columns(state, 0);
      state ^= round_keys[r];
    end
    return state;
  endfunction

  function automatic block_t decrypt_rounds(round_keys_t round_keys, block_t ciphertext);
    /* verilator no_inline_task */
    block_t state;
    state = ciphertext ^ round_keys[10];
    for (int r = 9; r >= 0; r--) begin
      state = inv_sub_bytes(inv_shift_rows(state));
      state ^= round_keys[r];
      if (r != 0)
        state = mix_columns(state, 1);
    end
    return state;
  endfunction

  function automatic block_t aes_encrypt(block_t key, block_t plaintext);
    return encrypt_rounds(expand_key(key), plaintext);
  endfunction

  function automatic block_t aes_decrypt(block_t key, block_t ciphertext);
    return decrypt_rounds(expand_key(key), ciphertext);
  endfunction

  // Multiply a tweak by alpha, little-endian over the 16 bytes
  function automatic block_t alpha_step(block_t tweak);
    /* verilator no_inline_task */
    block_t stepped;
    stepped = tweak << 1;
    if (tweak[127])
      stepped[7:0] ^= 8'h87;
    return stepped;
  endfunction

  function automatic block_t first_tweak(block_t key2, logic [33:0] line_index);
    /* verilator no_inline_task */
    return aes_encrypt(key2, {94'b0, line_index});
  endfunction

  function automatic line_t encrypt_line(block_t key1, block_t key2, logic [33:0] line_index, line_t plaintext);
    /* verilator no_inline_task */
    line_t ciphertext;
    block_t tweak;
    round_keys_t round_keys;
    round_keys = expand_key(key1);
    tweak = first_tweak(key2, line_index);
    for (int j = 0; j < 4; j++) begin
      ciphertext[128*j +: 128] = encrypt_rounds(round_keys, plaintext[128*j +: 128] ^ tweak) ^ tweak;
      tweak = alpha_step(tweak);
    end
    return ciphertext;
  endfunction

  function automatic line_t decrypt_line(block_t key1, block_t key2, logic [33:0] line_index, line_t ciphertext);
    /* verilator no_inline_task */
    line_t plaintext;
    block_t tweak;
    round_keys_t round_keys;
    round_keys = expand_key(key1);
    tweak = first_tweak(key2, line_index);
    for (int j = 0; j < 4; j++) begin
      plaintext[128*j +: 128] = decrypt_rounds(round_keys, ciphertext[128*j +: 128] ^ tweak) ^ tweak;
      tweak = alpha_step(tweak);
    end
    return plaintext;
  endfunction

  // Replace the enabled bytes of a line
  function automatic line_t merge_line(line_t old_line, line_t new_line, logic [63:0] enables);
    /* verilator no_inline_task */
    line_t merged;
    for (int b = 0; b < 64; b++)
      merged[8*b +: 8] = enables[b] ? new_line[8*b +: 8] : old_line[8*b +: 8];
    return merged;
  endfunction

  // Reverse the byte order of a block written as text
  function automatic block_t from_text(logic [127:0] text);
    /* verilator no_inline_task */
    block_t value;
    for (int i = 0; i < 16; i++)
      value[8*i +: 8] = text[8*(15-i) +: 8];
    return value;
  endfunction

  // Fill an untouched media line from its index
  function automatic line_t initial_line(logic [33:0] line_index);
    /* verilator no_inline_task */
    line_t value;
    logic [63:0] mixed;
    for (int i = 0; i < 8; i++) begin
      mixed = {30'b0, line_index} + 64'h9e3779b97f4a7c15 * 64'(i + 1);
      mixed = (mixed ^ (mixed >> 30)) * 64'hbf58476d1ce4e5b9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94d049bb133111eb;
      value[64*i +: 64] = mixed ^ (mixed >> 31);
    end
    return value;
  endfunction

  typedef enum logic [1:0] {
    OUTCOME_OK,
    OUTCOME_UNMAPPED,
    OUTCOME_INVALID
  } outcome_e;

  // One host request as the bench sees it
  class tb_request;
    int id = 0;
    bit write = 0;
    logic [3:0] host = '0;
    logic [7:0] tag = '0;
    logic [33:0] addr = '0;
    line_t data = '0;
    logic [63:0] enables = '0;
    bit hold_data = 0;
    int data_lag = 0;

    // Misframing of a line: bit 0 sets last on beat 0, bit 1 clears it on beat 1
    logic [1:0] wdata_frame = '0;

    bit accepted = 0;
    bit abandoned = 0;
    longint accept_edge = 0;
    int outcome_count = 0;
    outcome_e kind [3];
    int slot [3];
    block_t key1 [3];
    block_t key2 [3];
    int previous_write = 0;
    line_t base = '0;

    int beats_taken = 0;
    longint first_beat_edge = 0;
    bit applied = 0;
    bit cipher_known = 0;
    line_t cipher = '0;

    int beats_returned = 0;
    int chosen = 0;
    line_t received = '0;
    bit received_error = 0;
    bit answered_rejected = 0;
    longint presented_edge = 0;

    bit media_read_issued = 0;
    bit media_write_issued = 0;
    longint media_read_edge = 0;
    longint media_write_edge = 0;
    int media_tag = 0;
    bit link_unique = 0;
    longint media_first_beat = 0;
    longint media_last_beat = 0;
    logic [1:0] media_frame = '0;

    // Media return held back until this edge
    longint return_from = 0;

    bit latency_timed = 0;
    int read_latency = 0;

    bit done = 0;
    longint done_edge = 0;
    longint leave_deadline = 0;

    function new(int id);
      this.id = id;
      for (int k = 0; k < 3; k++) begin
        kind[k] = OUTCOME_OK;
        slot[k] = -1;
        key1[k] = '0;
        key2[k] = '0;
      end
      accept_edge = -1;
      previous_write = -1;
      first_beat_edge = -1;
      presented_edge = -1;
      media_read_edge = -1;
      media_write_edge = -1;
      media_tag = -1;
      media_first_beat = -1;
      media_last_beat = -1;
      read_latency = -1;
      done_edge = -1;
      leave_deadline = -1;
      chosen = -1;
      enables = '1;
    endfunction

    function bit partial();
      return write && enables != '1;
    endfunction

    function bit may_be_ok();
      for (int k = 0; k < outcome_count; k++)
        if (kind[k] == OUTCOME_OK)
          return 1;
      return 0;
    endfunction

    function bit may_be_rejected();
      for (int k = 0; k < outcome_count; k++)
        if (kind[k] != OUTCOME_OK)
          return 1;
      return 0;
    endfunction

    function string describe();
      return $sformatf("%s #%0d host %0d tag 0x%02h line 0x%09h", write ? (partial() ? "partial write" : "write") : "read",
                       id, host, tag, addr);
    endfunction
  endclass

  function automatic logic [31:0] range_word(bit valid, int slot, int base, int limit);
    return {valid, 1'b0, 6'(slot), 12'(base), 12'(limit)};
  endfunction

  // Configuration as software left it, and the bench's random choices
  class tb_model;
    block_t key1 [64];
    block_t key2 [64];
    bit slot_valid [64];
    logic [127:0] ranges [16];
    bit host_loaded [16];
    block_t standard_key1 [64];
    block_t standard_key2 [64];

    // A command between its write and its response leaves two or three states possible
    int unsettled_slot = -1;
    bit unsettled_old_valid;
    block_t unsettled_old_key1;
    block_t unsettled_old_key2;
    int unsettled_host = -1;
    bit unsettled_old_loaded;
    logic [127:0] unsettled_old_ranges;

    // Generator restrictions
    bit write_paused_slot [64];
    bit write_paused_host [16];

    logic [33:0] line_pool [$];
    logic [63:0] random_state;

    function new(int seed);
      random_state = 64'h2545_f491_4f6c_dd1d ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
      clear();
      for (int s = 0; s < 64; s++)
        write_paused_slot[s] = 0;
      for (int h = 0; h < 16; h++) begin
        write_paused_host[h] = 0;
        ranges[h] = '0;
      end
      for (int s = 0; s < 64; s++) begin
        standard_key1[s] = random_block();
        standard_key2[s] = random_block();
      end
    endfunction

    // Step a xorshift generator, so that a seed gives the same run in every simulator
    function int unsigned word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[63:32];
    endfunction

    function int pick(int low, int high);
      if (high <= low)
        return low;
      return low + int'(word() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (word() % 100) < percent;
    endfunction

    function line_t random_line();
      line_t value;
      for (int i = 0; i < 16; i++)
        value[32*i +: 32] = word();
      return value;
    endfunction

    function block_t random_block();
      block_t value;
      for (int i = 0; i < 4; i++)
        value[32*i +: 32] = word();
      return value;
    endfunction

    function logic [63:0] random_enables();
      logic [63:0] enables;
      case (pick(0, 9))
        0: enables = '0;
        1: enables = 64'h1 << pick(0, 63);
        2: enables = 64'h0000_0000_ffff_ffff;
        3: enables = 64'hffff_ffff_0000_0000;
        4: enables = 64'h5555_5555_5555_5555;
        5: enables = ~(64'h1 << pick(0, 63));
        6: enables = 64'hffff << (16 * pick(0, 3));
        7: enables = 64'h8000_0000_0000_0001;
        default: enables = {word(), word()};
      endcase
      if (enables == '1)
        enables[0] = 0;
      return enables;
    endfunction

    // Forget everything that rst_n clears
    function void clear();
      for (int s = 0; s < 64; s++) begin
        slot_valid[s] = 0;
        key1[s] = '0;
        key2[s] = '0;
      end
      for (int h = 0; h < 16; h++)
        host_loaded[h] = 0;
      unsettled_slot = -1;
      unsettled_host = -1;
    endfunction

    // Keep the old state of a slot as one outcome until the command's response
    function void unsettle_slot(int slot);
      unsettled_slot = slot;
      unsettled_old_valid = slot_valid[slot];
      unsettled_old_key1 = key1[slot];
      unsettled_old_key2 = key2[slot];
    endfunction

    function void unsettle_host(int host);
      unsettled_host = host;
      unsettled_old_loaded = host_loaded[host];
      unsettled_old_ranges = ranges[host];
    endfunction

    // Find the slot of a line under one set of ranges, -1 when unmapped
    function int lookup_slot(bit loaded, logic [127:0] host_ranges, logic [33:0] addr);
      logic [31:0] range;
      if (!loaded)
        return -1;
      for (int r = 0; r < 4; r++) begin
        range = host_ranges[32*r +: 32];
        if (range[31] && addr[33:22] >= range[23:12] && addr[33:22] <= range[11:0])
          return int'(range[29:24]);
      end
      return -1;
    endfunction

    function void add_outcome(tb_request request, outcome_e kind, int slot, block_t outcome_key1, block_t outcome_key2);
      for (int k = 0; k < request.outcome_count; k++)
        if (request.kind[k] == kind
            && (kind != OUTCOME_OK || (request.key1[k] == outcome_key1 && request.key2[k] == outcome_key2)))
          return;
      request.kind[request.outcome_count] = kind;
      request.slot[request.outcome_count] = slot;
      request.key1[request.outcome_count] = outcome_key1;
      request.key2[request.outcome_count] = outcome_key2;
      request.outcome_count++;
    endfunction

    function void add_slot_outcomes(tb_request request, int slot);
      if (slot < 0) begin
        add_outcome(request, OUTCOME_UNMAPPED, -1, '0, '0);
        return;
      end
      if (slot == unsettled_slot) begin
        if (unsettled_old_valid)
          add_outcome(request, OUTCOME_OK, slot, unsettled_old_key1, unsettled_old_key2);
        else
          add_outcome(request, OUTCOME_INVALID, slot, '0, '0);
      end
      if (slot_valid[slot])
        add_outcome(request, OUTCOME_OK, slot, key1[slot], key2[slot]);
      else
        add_outcome(request, OUTCOME_INVALID, slot, '0, '0);
    endfunction

    // List what the slice may do with a request accepted now
    function void classify(tb_request request);
      int host;
      host = int'(request.host);
      request.outcome_count = 0;
      if (host == unsettled_host) begin
        add_slot_outcomes(request, lookup_slot(unsettled_old_loaded, unsettled_old_ranges, request.addr));
        add_slot_outcomes(request, -1);
      end
      add_slot_outcomes(request, lookup_slot(host_loaded[host], ranges[host], request.addr));
    endfunction

    function int current_slot(int host, logic [33:0] addr);
      return lookup_slot(host_loaded[host], ranges[host], addr);
    endfunction

    // Writes stay clear of a slot or host while a command could change its outcome
    function bit request_allowed(bit write, int host, logic [33:0] addr, bit want_error);
      int slot;
      slot = current_slot(host, addr);
      if (write && (host == unsettled_host || write_paused_host[host]))
        return 0;
      if (write && slot >= 0 && (slot == unsettled_slot || write_paused_slot[slot]))
        return 0;
      if (want_error)
        return slot < 0 || !slot_valid[slot];
      return slot >= 0 && slot_valid[slot];
    endfunction

    // Overlapping ranges, so that their order matters, and a high region for even hosts
    function logic [127:0] standard_ranges(int host);
      logic [127:0] value;
      value[31:0] = range_word(1, host % 8, 12'h000, 12'h00f);
      value[63:32] = range_word(1, (host / 2) % 8, 12'h008, 12'h01f);
      value[95:64] = range_word(1, (host + 5) % 8, 12'h020, 12'h027);
      value[127:96] = range_word(host % 2 == 0, (host + 3) % 8, 12'hffe, 12'hfff);
      return value;
    endfunction

    function void build_pool(int size, int first_region, int last_region);
      line_pool.delete();
      for (int i = 0; i < size; i++)
        line_pool.push_back({12'(pick(first_region, last_region)), 22'(word())});
    endfunction

    function logic [33:0] pool_line();
      return line_pool[pick(0, line_pool.size() - 1)];
    endfunction

    function logic [33:0] random_address();
      logic [11:0] region;
      case (pick(0, 19))
        0: region = 12'hffe + 12'(pick(0, 1));
        1: region = 12'h03f + 12'(pick(0, 4));
        default: region = 12'(pick(0, 39));
      endcase
      return {region, 22'(word())};
    endfunction

    // Choose a host and line that the configuration serves as wanted
    function bit choose_target(bit write, bit want_error, bit from_pool, output int host, output logic [33:0] addr);
      for (int attempt = 0; attempt < 200; attempt++) begin
        host = pick(0, 15);
        addr = from_pool && line_pool.size() > 0 ? pool_line() : random_address();
        if (request_allowed(write, host, addr, want_error))
          return 1;
      end
      return 0;
    endfunction

    // A host that maps the line to a valid slot, -1 if none does
    function int host_for_line(logic [33:0] addr, bit write);
      int start;
      start = pick(0, 15);
      for (int i = 0; i < 16; i++)
        if (request_allowed(write, (start + i) % 16, addr, 0))
          return (start + i) % 16;
      return -1;
    endfunction

    function bit target_in_slot(int slot, output int host, output logic [33:0] addr);
      for (int attempt = 0; attempt < 400; attempt++) begin
        host = pick(0, 15);
        addr = {12'(pick(0, 39)), 22'(word())};
        if (current_slot(host, addr) == slot)
          return 1;
      end
      return 0;
    endfunction
  endclass

endpackage
