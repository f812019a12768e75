// AES round unit testbench

module ime_aes_unit_tb;

  localparam int TAG_WIDTH = 8;
  localparam int ENCRYPT = 0;
  localparam int DECRYPT = 1;

  // Load edge to the edge that samples done_valid
  localparam longint DONE_DELAY = 21;
  localparam longint SLOT_TURN = 20;

  typedef logic [10:0][127:0] key_schedule_t;

  typedef struct {
    longint               load_edge;
    logic [127:0]         block;
    logic [TAG_WIDTH-1:0] tag;
  } expected_t;

  typedef struct {
    logic [127:0] block;
    logic [127:0] key;
    logic [127:0] result;
  } offered_t;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  logic                 load_ready [2];
  logic                 load_slot  [2];
  logic [1:0]           slot_busy  [2];
  logic                 load_valid [2];
  logic [127:0]         load_block [2];
  logic [127:0]         load_key   [2];
  logic [TAG_WIDTH-1:0] load_tag   [2];
  logic                 done_valid [2];
  logic [127:0]         done_block [2];
  logic [TAG_WIDTH-1:0] done_tag   [2];

  expected_t    expected [2][$];
  offered_t     offered  [2][$];
  logic [127:0] driven_result [2];
  logic         first_edge;
  logic         slot_active    [2][2];
  longint       slot_load_edge [2][2];
  logic         last_slot      [2];

  longint      edge_count = 0;
  int unsigned passed = 0;
  int unsigned failed = 0;
  int unsigned load_rate = 100;
  logic        checking = 1'b0;

  logic [7:0]  sbox_table [256];
  logic [7:0]  inv_sbox_table [256];
  logic [63:0] random_state;

  string unit_name [2] = '{"encrypt", "decrypt"};

  logic [7:0] sbox_in;
  logic [7:0] sbox_out;
  logic [7:0] inv_sbox_out;

  always #5 clk = ~clk;

  // Units under test
  ime_aes_enc_unit #(.TAG_WIDTH(TAG_WIDTH)) u_enc (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .load_ready (load_ready[ENCRYPT]),
    .load_slot  (load_slot[ENCRYPT]),
    .slot_busy  (slot_busy[ENCRYPT]),
    .load_valid (load_valid[ENCRYPT]),
    .load_block (load_block[ENCRYPT]),
    .load_key   (load_key[ENCRYPT]),
    .load_tag   (load_tag[ENCRYPT]),
    .done_valid (done_valid[ENCRYPT]),
    .done_block (done_block[ENCRYPT]),
    .done_tag   (done_tag[ENCRYPT])
  );

  ime_aes_dec_unit #(.TAG_WIDTH(TAG_WIDTH)) u_dec (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .load_ready (load_ready[DECRYPT]),
    .load_slot  (load_slot[DECRYPT]),
    .slot_busy  (slot_busy[DECRYPT]),
    .load_valid (load_valid[DECRYPT]),
    .load_block (load_block[DECRYPT]),
    .load_key   (load_key[DECRYPT]),
    .load_tag   (load_tag[DECRYPT]),
    .done_valid (done_valid[DECRYPT]),
    .done_block (done_block[DECRYPT]),
    .done_tag   (done_tag[DECRYPT])
  );

  // S-boxes under test
  ime_aes_sbox u_sbox (
    .in_byte  (sbox_in),
    .out_byte (sbox_out)
  );

  ime_aes_inv_sbox u_inv_sbox (
    .in_byte  (sbox_in),
    .out_byte (inv_sbox_out)
  );

  // Random numbers
  // A private xorshift generator gives the same stimulus for a seed in every
  // simulator.
  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic logic [127:0] random_block();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // Reference model
  function automatic logic [7:0] gf_multiply(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] product = 8'h00;
    logic [7:0] value = left;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (right[bit_index]) begin
        product = product ^ value;
      end
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] model_sbox_entry(input logic [7:0] value);
    logic [7:0] inverse = 8'h01;
    logic [7:0] result;
    for (int step = 0; step < 254; step++) begin
      inverse = gf_multiply(inverse, value);
    end
    if (value == 8'h00) begin
      inverse = 8'h00;
    end
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      result[bit_index] = inverse[bit_index] ^ inverse[(bit_index + 4) % 8] ^ inverse[(bit_index + 5) % 8]
                        ^ inverse[(bit_index + 6) % 8] ^ inverse[(bit_index + 7) % 8];
    end
    return result ^ 8'h63;
  endfunction

  function automatic key_schedule_t model_expand(input logic [127:0] key);
    logic [43:0][31:0] words;
    logic [31:0]       temp;
    logic [7:0]        constant = 8'h01;
    key_schedule_t     schedule;
    for (int index = 0; index < 4; index++) begin
      words[index] = key[32*index +: 32];
    end
    for (int index = 4; index < 44; index++) begin
      temp = words[index - 1];
      if (index % 4 == 0) begin
        temp = {temp[7:0], temp[31:8]};
        for (int lane = 0; lane < 4; lane++) begin
          temp[8*lane +: 8] = sbox_table[temp[8*lane +: 8]];
        end
        temp[7:0] = temp[7:0] ^ constant;
        constant = gf_multiply(constant, 8'h02);
      end
      words[index] = words[index - 4] ^ temp;
    end
    for (int round = 0; round < 11; round++) begin
      schedule[round] = {words[4*round + 3], words[4*round + 2], words[4*round + 1], words[4*round]};
    end
    return schedule;
  endfunction

  function automatic logic [127:0] model_mix(input logic [127:0] state, input logic [7:0] coefficient [4]);
    logic [127:0] result;
    for (int column = 0; column < 4; column++) begin
      for (int row = 0; row < 4; row++) begin
        logic [7:0] sum = 8'h00;
        for (int term = 0; term < 4; term++) begin
          sum = sum ^ gf_multiply(coefficient[(term - row + 4) % 4], state[8*(4*column + term) +: 8]);
        end
        result[8*(4*column + row) +: 8] = sum;
      end
    end
    return result;
  endfunction

  function automatic logic [127:0] model_encrypt(input logic [127:0] key, input logic [127:0] block);
    key_schedule_t schedule = model_expand(key);
    logic [7:0]    forward [4] = '{8'h02, 8'h03, 8'h01, 8'h01};
    logic [127:0]  state = block ^ schedule[0];
    logic [127:0]  shifted;
    for (int round = 1; round <= 10; round++) begin
      for (int column = 0; column < 4; column++) begin
        for (int row = 0; row < 4; row++) begin
          shifted[8*(4*column + row) +: 8] = sbox_table[state[8*(4*((column + row) % 4) + row) +: 8]];
        end
      end
      state = (round < 10) ? model_mix(shifted, forward) : shifted;
      state = state ^ schedule[round];
    end
    return state;
  endfunction

  function automatic logic [127:0] model_decrypt(input logic [127:0] key, input logic [127:0] block);
    key_schedule_t schedule = model_expand(key);
    logic [7:0]    inverse [4] = '{8'h0e, 8'h0b, 8'h0d, 8'h09};
    logic [127:0]  state = block ^ schedule[10];
    logic [127:0]  shifted;
    for (int round = 9; round >= 0; round--) begin
      for (int column = 0; column < 4; column++) begin
        for (int row = 0; row < 4; row++) begin
          shifted[8*(4*((column + row) % 4) + row) +: 8] = inv_sbox_table[state[8*(4*column + row) +: 8]];
        end
      end
      state = shifted ^ schedule[round];
      if (round > 0) begin
        state = model_mix(state, inverse);
      end
    end
    return state;
  endfunction

  // Record a check
  task automatic check(input logic condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL edge %0d: %s", edge_count, message);
    end
  endtask

  // Count only failures of a per-cycle rule
  task automatic require(input logic condition, input string message);
    if (!condition) begin
      failed++;
      $display("FAIL edge %0d: %s", edge_count, message);
    end
  endtask

  // Queue one block for a unit
  // The decrypt unit takes the last round key, so the block's key schedule is
  // run here for both directions.
  task automatic offer(input int unit, input logic [127:0] key, input logic [127:0] block,
                       input logic [127:0] result);
    key_schedule_t schedule = model_expand(key);
    offered[unit].push_back('{block, (unit == ENCRYPT) ? key : schedule[10], result});
  endtask

  // Drive loads on the falling edge
  always @(negedge clk) begin
    for (int unit = 0; unit < 2; unit++) begin
      logic [127:0] key;
      logic [127:0] block;
      offered_t     next;
      if (!rst && load_ready[unit] === 1'b1 && offered[unit].size() == 0 && load_rate != 0
          && (random_word() % 100) < load_rate) begin
        key   = random_block();
        block = random_block();
        offer(unit, key, block, (unit == ENCRYPT) ? model_encrypt(key, block) : model_decrypt(key, block));
      end
      if (!rst && load_ready[unit] === 1'b1 && offered[unit].size() != 0) begin
        next = offered[unit].pop_front();
        load_valid[unit]    <= 1'b1;
        load_block[unit]    <= next.block;
        load_key[unit]      <= next.key;
        load_tag[unit]      <= TAG_WIDTH'(random_word());
        driven_result[unit] = next.result;
      end else begin
        // Garbage on an idle load port must not reach the slots
        load_valid[unit] <= 1'b0;
        load_block[unit] <= random_block();
        load_key[unit]   <= random_block();
        load_tag[unit]   <= TAG_WIDTH'(random_word());
      end
    end
  end

  // Check each unit on the rising edge
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (checking) begin
      for (int unit = 0; unit < 2; unit++) begin
        logic expect_ready;
        logic slot;

        slot = load_slot[unit];
        require(!$isunknown({load_ready[unit], load_slot[unit], slot_busy[unit], done_valid[unit]}),
                $sformatf("%s control output unknown", unit_name[unit]));
        require(slot !== last_slot[unit], $sformatf("%s load_slot did not alternate", unit_name[unit]));
        last_slot[unit] = slot;

        // Compare ready and busy with the slot model
        // The ready flop still holds its reset value at the first edge.
        expect_ready = !first_edge
                     && (!slot_active[unit][slot] || (edge_count - slot_load_edge[unit][slot] == SLOT_TURN));
        require(load_ready[unit] === expect_ready,
                $sformatf("%s load_ready %b, expected %b", unit_name[unit], load_ready[unit], expect_ready));
        require(slot_busy[unit] === {slot_active[unit][1], slot_active[unit][0]},
                $sformatf("%s slot_busy %b, expected %b%b", unit_name[unit], slot_busy[unit],
                          slot_active[unit][1], slot_active[unit][0]));

        // Retire slots that finish at this edge
        for (int index = 0; index < 2; index++) begin
          if (slot_active[unit][index] && edge_count - slot_load_edge[unit][index] == SLOT_TURN) begin
            slot_active[unit][index] = 1'b0;
          end
        end

        // Take a load
        if (load_valid[unit] === 1'b1 && load_ready[unit] === 1'b1) begin
          expected[unit].push_back('{edge_count, driven_result[unit], load_tag[unit]});
          slot_active[unit][slot]    = 1'b1;
          slot_load_edge[unit][slot] = edge_count;
        end

        // Match a result
        if (done_valid[unit] === 1'b1) begin
          if (expected[unit].size() == 0) begin
            check(1'b0, $sformatf("%s done_valid with no block in flight", unit_name[unit]));
          end else begin
            automatic expected_t front = expected[unit].pop_front();
            require(edge_count == front.load_edge + DONE_DELAY,
                    $sformatf("%s result after %0d edges, expected %0d", unit_name[unit],
                              edge_count - front.load_edge - 1, DONE_DELAY - 1));
            require(done_tag[unit] === front.tag,
                    $sformatf("%s tag %h, expected %h", unit_name[unit], done_tag[unit], front.tag));
            check(edge_count == front.load_edge + DONE_DELAY && done_block[unit] === front.block
                  && done_tag[unit] === front.tag,
                  $sformatf("%s block %h, expected %h", unit_name[unit], done_block[unit], front.block));
          end
        end else if (expected[unit].size() != 0 && expected[unit][0].load_edge + DONE_DELAY <= edge_count) begin
          check(1'b0, $sformatf("%s result missing for the load at edge %0d", unit_name[unit],
                                expected[unit][0].load_edge));
          void'(expected[unit].pop_front());
        end
      end
      first_edge = 1'b0;
    end
  end

  // Wait for both units to drain
  task automatic drain();
    load_rate = 0;
    repeat (25) @(posedge clk);
    for (int unit = 0; unit < 2; unit++) begin
      check(expected[unit].size() == 0, $sformatf("%s still holds %0d blocks", unit_name[unit],
                                                   expected[unit].size()));
    end
  endtask

  // Apply reset and restart the models
  task automatic apply_reset(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    checking = 1'b0;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
    for (int unit = 0; unit < 2; unit++) begin
      expected[unit].delete();
      offered[unit].delete();
      slot_active[unit] = '{1'b0, 1'b0};
      last_slot[unit] = 1'b1;
    end
    first_edge = 1'b1;
    checking = 1'b1;
  endtask

  // Run random blocks at a given load rate
  task automatic run_random(input string name, input int unsigned rate, input int unsigned cycles);
    $display("phase %s: loads at %0d%% of the ready cycles for %0d cycles", name, rate, cycles);
    load_rate = rate;
    repeat (cycles) @(posedge clk);
    drain();
    $display("phase %s done: %0d passed, %0d failed", name, passed, failed);
  endtask

  // Test sequence
  initial begin
    automatic int unsigned seed = 1;
    key_schedule_t schedule;
    logic [127:0]  fips_key [2];
    logic [127:0]  fips_plain [2];
    logic [127:0]  fips_cipher [2];
    logic [127:0]  fips_last_key [2];

    void'($value$plusargs("seed=%d", seed));
    random_state = {32'h9e3779b9, seed} | 64'h1;
    $display("AES round unit testbench, seed %0d", seed);

    for (int value = 0; value < 256; value++) begin
      sbox_table[value] = model_sbox_entry(value[7:0]);
    end
    for (int value = 0; value < 256; value++) begin
      inv_sbox_table[sbox_table[value]] = value[7:0];
    end

    for (int unit = 0; unit < 2; unit++) begin
      load_valid[unit]  = 1'b0;
      slot_active[unit] = '{1'b0, 1'b0};
      last_slot[unit]   = 1'b1;
    end

    // FIPS-197 Appendix C.1 and Appendix B, bytes in FIPS order from the left
    fips_key[0]      = {<<8{128'h000102030405060708090a0b0c0d0e0f}};
    fips_plain[0]    = {<<8{128'h00112233445566778899aabbccddeeff}};
    fips_cipher[0]   = {<<8{128'h69c4e0d86a7b0430d8cdb78070b4c55a}};
    fips_last_key[0] = {<<8{128'h13111d7fe3944a17f307a78b4d2b30c5}};
    fips_key[1]      = {<<8{128'h2b7e151628aed2a6abf7158809cf4f3c}};
    fips_plain[1]    = {<<8{128'h3243f6a8885a308d313198a2e0370734}};
    fips_cipher[1]   = {<<8{128'h3925841d02dc09fbdc118597196a0b32}};
    fips_last_key[1] = {<<8{128'hd014f9a8c9ee2589e13f0cc8b6630ca6}};

    // Check the model against the standard
    $display("phase model: reference model against FIPS-197");
    for (int vector = 0; vector < 2; vector++) begin
      schedule = model_expand(fips_key[vector]);
      check(schedule[10] == fips_last_key[vector], $sformatf("model round key 10 of vector %0d", vector));
      check(model_encrypt(fips_key[vector], fips_plain[vector]) == fips_cipher[vector],
            $sformatf("model encrypts vector %0d", vector));
      check(model_decrypt(fips_key[vector], fips_cipher[vector]) == fips_plain[vector],
            $sformatf("model decrypts vector %0d", vector));
    end

    // Sweep both S-boxes
    $display("phase sbox: all 256 inputs of both S-boxes");
    for (int value = 0; value < 256; value++) begin
      sbox_in = value[7:0];
      #1;
      require(sbox_out === sbox_table[value], $sformatf("S-box of %h gives %h", sbox_in, sbox_out));
      require(inv_sbox_out === inv_sbox_table[value],
              $sformatf("inverse S-box of %h gives %h", sbox_in, inv_sbox_out));
      check(sbox_out === sbox_table[value] && inv_sbox_out === inv_sbox_table[value],
            $sformatf("S-box entry %h", sbox_in));
    end

    // Leave reset
    load_rate = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    first_edge = 1'b1;
    checking = 1'b1;

    // Load the standard's vectors into both slots back to back
    $display("phase vectors: FIPS-197 blocks in slots A and B");
    offer(ENCRYPT, fips_key[0], fips_plain[0], fips_cipher[0]);
    offer(DECRYPT, fips_key[0], fips_cipher[0], fips_plain[0]);
    offer(ENCRYPT, fips_key[1], fips_plain[1], fips_cipher[1]);
    offer(DECRYPT, fips_key[1], fips_cipher[1], fips_plain[1]);
    drain();
    $display("phase vectors done: %0d passed, %0d failed", passed, failed);

    run_random("full", 100, 600);
    run_random("sparse", 30, 600);
    run_random("mixed", 70, 600);

    // Reset with both slots in flight
    $display("phase reset: reset in mid-flight");
    load_rate = 100;
    repeat (13) @(posedge clk);
    apply_reset(3);
    load_rate = 0;
    repeat (25) @(posedge clk);
    for (int unit = 0; unit < 2; unit++) begin
      check(expected[unit].size() == 0, $sformatf("%s result after reset", unit_name[unit]));
    end
    check(u_enc.round_key == '0 && u_dec.round_key == '0, "key registers cleared by reset");
    $display("phase reset done: %0d passed, %0d failed", passed, failed);

    run_random("after reset", 100, 300);

    // Look for keys left in the slots
    check(u_enc.round_key == '0, "encrypt key register cleared after the last block");
    check(u_dec.round_key == '0, "decrypt key register cleared after the last block");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ime_aes_unit_tb failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "ime_aes_unit_tb timed out");
  end

endmodule
