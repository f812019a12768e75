// Read tracker

module ime_read_tracker (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // return path read, never refused
  input  logic            return_read,
  input  logic [5:0]      return_tag,

  // T0 write from the tweak path
  input  logic            tweak_write,
  output logic            tweak_grant,
  input  logic [5:0]      tweak_tag,
  input  logic [255:0]    tweak_word,

  // read for write encryption
  input  logic            encrypt_read,
  output logic            encrypt_grant,
  input  logic [5:0]      encrypt_tag,

  // tracker word, valid in the cycle after a read
  output logic [255:0]    read_word,

  // tag allocation
  output logic            tag_available,
  output logic [5:0]      tag_offer,
  input  logic            tag_take,
  input  logic [1:0]      free_valid,
  input  logic [1:0][5:0] free_tag,

  // per-tag state
  input  logic [5:0]      query_tag,
  output logic            query_outstanding,
  output logic            query_partial,
  input  logic            retire,
  input  logic            issue,
  input  logic [5:0]      issue_tag
);

  logic [63:0]  outstanding;
  logic [63:0]  partial;
  logic         ram_enable;
  logic         ram_write;
  logic [5:0]   ram_address;

  // Serve the return path first, then T0 writes, then write encryption
  assign tweak_grant = tweak_write & ~return_read;
  assign encrypt_grant = encrypt_read & ~return_read & ~tweak_write;

  assign ram_enable = return_read | tweak_write | encrypt_read;
  assign ram_write = tweak_grant;

  always_comb begin
    if (return_read) begin
      ram_address = return_tag;
    end else if (tweak_write) begin
      ram_address = tweak_tag;
    end else begin
      ram_address = encrypt_tag;
    end
  end

  ime_tracker_ram u_tracker_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (tweak_word),
    .read_data  (read_word)
  );

  // Mark tags whose media read is out
  // A tag is outstanding from the edge that issues its media read until its
  // return starts, so a return with any other tag is discarded.
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      if (retire) begin
        outstanding[query_tag] <= 1'b0;
      end
      if (issue) begin
        outstanding[issue_tag] <= 1'b1;
      end
    end
  end

  // Note which tags belong to partial writes
  always_ff @(posedge clk) begin
    if (rst) begin
      partial <= '0;
    end else if (tweak_grant) begin
      partial[tweak_tag] <= tweak_word[187];
    end
  end

  assign query_outstanding = outstanding[query_tag];
  assign query_partial = partial[query_tag];

  // Hand out free tags
  ime_free_list #(
    .FREE_PORTS (2)
  ) u_free_list (
    .clk        (clk),
    .rst        (rst),
    .available  (tag_available),
    .offer      (tag_offer),
    .take       (tag_take),
    .free_valid (free_valid),
    .free_index (free_tag)
  );

endmodule
