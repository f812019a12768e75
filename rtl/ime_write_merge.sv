// Partial write merge

module ime_write_merge #(
  parameter int ROUND_UNITS = 2,
  parameter int TAG_WIDTH = 4
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  // reservation by the media port, fill by the return path
  output logic                                  merge_free,
  input  logic                                  merge_reserve,
  input  logic                                  merge_alloc,
  input  logic                                  merge_fill,
  input  logic [255:0]                          fill_word,
  input  logic [5:0]                            fill_tag,

  // read of the new bytes and their enables
  output logic                                  data_read,
  input  logic                                  data_grant,
  output logic                                  enable_read,
  input  logic                                  enable_grant,
  output logic [5:0]                            line,
  output logic                                  enable_beat,
  input  logic [255:0]                          even_read_data,
  input  logic [255:0]                          odd_read_data,
  input  logic [63:0]                           enable_read_data,

  // decrypted old blocks
  input  logic [ROUND_UNITS-1:0]                done_valid,
  input  logic [ROUND_UNITS-1:0][127:0]         done_block,
  input  logic [ROUND_UNITS-1:0][TAG_WIDTH-1:0] done_tag,

  // write back of the merged line
  output logic                                  write_back,
  input  logic                                  write_grant,
  output logic [255:0]                          even_write_data,
  output logic [255:0]                          odd_write_data,

  // merged line handed to write encryption
  output logic                                  handoff_valid,
  output logic [5:0]                            handoff_tag,
  input  logic                                  handoff_take
);

  logic              reserved;
  logic              busy;
  logic              data_done;
  logic              data_wait;
  logic [1:0]        enable_done;
  logic              enable_wait;
  logic              enable_wait_beat;
  logic [5:0]        merge_tag;
  logic [1:0][31:0]  beat_enable;
  logic [3:0][15:0]  block_enable;
  logic [127:0]      first_tweak;
  logic [3:0][127:0] tweak;
  logic              tweak_clk;
  logic [127:0]      block_data [4];
  logic [3:0]        block_clk;
  logic [3:0]        merged;
  logic [3:0]        arrive;
  logic [127:0]      old_block [4];
  logic [127:0]      new_block [4];

  // Reserve the buffer from the media read until the write back
  // Only one partial line's media read is out at a time, so the return
  // path always finds the buffer reserved for the partial return it sees.
  assign merge_free = ~reserved;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 1'b0;
    end else if (merge_reserve) begin
      reserved <= 1'b1;
    end else if (write_back && write_grant) begin
      reserved <= 1'b0;
    end
  end

  // Hold the line, its tag and T0 while the merge runs
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (merge_alloc) begin
      busy <= 1'b1;
    end else if (write_back && write_grant) begin
      busy <= 1'b0;
    end
  end

  ime_clock_gate u_tweak_gate (
    .clk       (clk),
    .enable    (merge_fill),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (tweak_clk)
  );

  always_ff @(posedge tweak_clk) begin
    first_tweak <= fill_word[127:0];
    line <= fill_word[185:180];
  end

  assign tweak[0] = first_tweak;

  for (genvar step = 1; step < 4; step++) begin : g_alpha
    ime_alpha_step u_alpha_step (
      .tweak_in  (tweak[step-1]),
      .tweak_out (tweak[step])
    );
  end

  // Read the new bytes and both enable words
  // The reads finish within a few cycles of the fill, long before the first
  // old block leaves its decrypt unit 20 cycles after its load.
  always_ff @(posedge clk) begin
    if (rst) begin
      data_done <= 1'b0;
      data_wait <= 1'b0;
      enable_done <= 2'b00;
      enable_wait <= 1'b0;
      enable_wait_beat <= 1'b0;
    end else begin
      data_wait <= data_read & data_grant;
      enable_wait <= enable_read & enable_grant;
      enable_wait_beat <= enable_beat;
      if (merge_alloc) begin
        data_done <= 1'b0;
        enable_done <= 2'b00;
      end else begin
        if (data_read && data_grant) begin
          data_done <= 1'b1;
        end
        if (enable_read && enable_grant) begin
          enable_done[enable_beat] <= 1'b1;
        end
      end
    end
  end

  assign data_read = busy & ~merge_fill & ~data_done;
  assign enable_read = busy & ~merge_fill & ~(&enable_done);
  assign enable_beat = enable_done[0];

  always_ff @(posedge clk) begin
    if (enable_wait) begin
      beat_enable[enable_wait_beat] <= enable_read_data[31:0];
    end
  end

  assign block_enable[0] = beat_enable[0][15:0];
  assign block_enable[1] = beat_enable[0][31:16];
  assign block_enable[2] = beat_enable[1][15:0];
  assign block_enable[3] = beat_enable[1][31:16];

  // Merge the enabled new bytes over each old block as it arrives
  always_comb begin
    for (int block = 0; block < 4; block++) begin
      arrive[block] = 1'b0;
      old_block[block] = 128'd0;
      for (int unit = 0; unit < ROUND_UNITS; unit++) begin
        if (((ROUND_UNITS == 1) || (unit == 2) || (unit == block % 2))
            && done_valid[unit] && done_tag[unit][3] && done_tag[unit][1:0] == 2'(block)) begin
          arrive[block] = 1'b1;
          old_block[block] = old_block[block] | done_block[unit];
        end
      end
      old_block[block] = old_block[block] ^ tweak[block];
      for (int byte_index = 0; byte_index < 16; byte_index++) begin
        new_block[block][8*byte_index +: 8] = block_enable[block][byte_index] ? block_data[block][8*byte_index +: 8] : old_block[block][8*byte_index +: 8];
      end
    end
  end

  for (genvar block = 0; block < 4; block++) begin : g_block
    ime_clock_gate u_block_gate (
      .clk       (clk),
      .enable    (data_wait | arrive[block]),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (block_clk[block])
    );

    logic [127:0] held_block;

    always_ff @(posedge block_clk[block]) begin
      if (data_wait) begin
        held_block <= (block % 2 == 0) ? even_read_data[128*(block/2) +: 128] : odd_read_data[128*(block/2) +: 128];
      end else begin
        held_block <= new_block[block];
      end
    end

    assign block_data[block] = held_block;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merged <= 4'b0000;
    end else if (merge_alloc) begin
      merged <= 4'b0000;
    end else begin
      merged <= merged | arrive;
    end
  end

  // Write the merged line back once the handoff is free
  assign write_back = busy & (&merged) & ~handoff_valid;
  assign even_write_data = {block_data[2], block_data[0]};
  assign odd_write_data = {block_data[3], block_data[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      handoff_valid <= 1'b0;
    end else if (write_back && write_grant) begin
      handoff_valid <= 1'b1;
    end else if (handoff_take) begin
      handoff_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_alloc) begin
      merge_tag <= fill_tag;
    end
    if (write_back && write_grant) begin
      handoff_tag <= merge_tag;
    end
  end

endmodule
