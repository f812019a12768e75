// Write buffer

module ime_write_buffer #(
  parameter int ROUND_UNITS = 2,
  parameter int ENCRYPT_TAG_WIDTH = 4,
  parameter int DECRYPT_TAG_WIDTH = 4
) (
  input  logic                                          clk,
  input  logic                                          rst,
  input  logic                                          scan_en,

  // write acceptance by the front end
  output logic                                          line_available,
  output logic [5:0]                                    line_offer,
  input  logic                                          line_take,
  input  logic                                          data_push,
  input  logic                                          data_push_drop,
  input  logic [5:0]                                    data_push_line,
  input  logic                                          data_push_epoch,
  output logic                                          data_full,
  input  logic                                          start_push,
  input  logic [5:0]                                    start_line,
  input  logic [33:0]                                   start_addr,
  input  logic [5:0]                                    start_slot,
  input  logic                                          start_epoch,
  output logic                                          start_full,

  // host write beats
  output logic                                          wdata_expected_next,
  input  logic                                          beat0_valid,
  input  logic [255:0]                                  beat0_data,
  input  logic [31:0]                                   beat0_strb,
  input  logic                                          beat1_valid,
  input  logic [255:0]                                  beat1_data,
  input  logic [31:0]                                   beat1_strb,
  output logic                                          wdata_release,
  output logic                                          drop_leave_valid,
  output logic                                          drop_leave_epoch,

  // tweak requests of complete lines
  output logic                                          tweak_start_valid,
  input  logic                                          tweak_start_ready,
  output logic                                          tweak_start_partial,
  output logic [33:0]                                   tweak_start_addr,
  output logic [5:0]                                    tweak_start_slot,
  output logic [5:0]                                    tweak_start_line,
  output logic                                          tweak_start_epoch,

  // full lines whose T0 is stored
  input  logic                                          encrypt_push,
  input  logic [5:0]                                    encrypt_push_tag,
  output logic                                          encrypt_full,

  // buffer line whose media write request was accepted
  input  logic                                          line_free_valid,
  input  logic [5:0]                                    line_free_line,

  // partial-write merge
  output logic                                          merge_free,
  input  logic                                          merge_reserve,
  input  logic                                          merge_alloc,
  input  logic                                          merge_fill,
  input  logic [255:0]                                  merge_fill_word,
  input  logic [5:0]                                    merge_fill_tag,
  input  logic [ROUND_UNITS-1:0]                        decrypt_done_valid,
  input  logic [ROUND_UNITS-1:0][127:0]                 decrypt_done_block,
  input  logic [ROUND_UNITS-1:0][DECRYPT_TAG_WIDTH-1:0] decrypt_done_tag,

  // tracker and key reads for encryption
  output logic                                          tracker_read,
  input  logic                                          tracker_grant,
  output logic [5:0]                                    tracker_tag,
  input  logic [255:0]                                  tracker_word,
  output logic                                          key_read,
  output logic [7:0]                                    key_address,
  input  logic                                          key_grant,
  input  logic [127:0]                                  key_read_data,

  // blocks to the encrypt scheduler
  output logic                                          even_valid,
  output logic [127:0]                                  even_block,
  output logic [127:0]                                  even_key,
  output logic [ENCRYPT_TAG_WIDTH-1:0]                  even_tag,
  input  logic                                          even_taken,
  output logic                                          odd_valid,
  output logic [127:0]                                  odd_block,
  output logic [127:0]                                  odd_key,
  output logic [ENCRYPT_TAG_WIDTH-1:0]                  odd_tag,
  input  logic                                          odd_taken,
  input  logic [ROUND_UNITS-1:0]                        encrypt_done_valid,
  input  logic [ROUND_UNITS-1:0][127:0]                 encrypt_done_block,
  input  logic [ROUND_UNITS-1:0][ENCRYPT_TAG_WIDTH-1:0] encrypt_done_tag,

  // tag return and media write
  output logic                                          tag_free,
  output logic [5:0]                                    tag_free_tag,
  output logic                                          write_valid,
  output logic [33:0]                                   write_addr,
  output logic [5:0]                                    write_line,
  input  logic                                          write_taken,
  output logic                                          wdata_valid,
  output logic [255:0]                                  wdata_data,
  output logic                                          wdata_last,
  output logic                                          wdata_epoch,
  input  logic                                          wdata_taken
);

  // host data intake
  logic         data_empty;
  logic [4:0]   data_count;
  logic         data_pop;
  logic         head_drop;
  logic         head_epoch;
  logic [5:0]   head_line;
  logic         enable0_written;
  logic         host_enable0_request;
  logic         host_enable0_grant;
  logic         host_line_request;
  logic         host_line_grant;
  logic [63:0]  line_complete;
  logic [63:0]  line_full;

  // start queue
  logic         start_empty;
  logic [46:0]  start_head;
  logic [5:0]   start_head_line;
  logic         start_pop;

  // encrypt-ready queue
  logic         ready_empty;
  logic [5:0]   ready_tag;
  logic         ready_pop;

  // merge
  logic         merge_data_read;
  logic         merge_data_grant;
  logic         merge_enable_read;
  logic         merge_line_write;
  logic         merge_write_grant;
  logic [5:0]   merge_line;
  logic         merge_enable_beat;
  logic [255:0] merge_even_data;
  logic [255:0] merge_odd_data;
  logic         handoff_valid;
  logic [5:0]   handoff_tag;
  logic         handoff_take;

  // write encryption
  logic         encrypt_data_read;
  logic         encrypt_data_grant;
  logic [5:0]   encrypt_line;

  // memories
  logic         data_enable;
  logic         data_write;
  logic [5:0]   data_address;
  logic [255:0] even_write_data;
  logic [255:0] odd_write_data;
  logic [255:0] even_read_data;
  logic [255:0] odd_read_data;
  logic         enable_enable;
  logic         enable_write;
  logic [6:0]   enable_address;
  logic [63:0]  enable_write_data;
  logic [63:0]  enable_read_data;

  // Hand out buffer lines
  ime_free_list #(
    .FREE_PORTS (1)
  ) u_line_list (
    .clk        (clk),
    .rst        (rst),
    .available  (line_available),
    .offer      (line_offer),
    .take       (line_take),
    .free_valid (line_free_valid),
    .free_index (line_free_line)
  );

  // Queue accepted writes in data order
  ime_fifo #(
    .WIDTH (8),
    .DEPTH (16)
  ) u_data_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (data_push),
    .push_data ({data_push_drop, data_push_epoch, data_push_line}),
    .pop       (data_pop),
    .head_data ({head_drop, head_epoch, head_line}),
    .empty     (data_empty),
    .full      (data_full),
    .count     (data_count)
  );

  assign wdata_expected_next = (data_count + 5'(data_push) - 5'(data_pop)) != 5'd0;

  // Write beat 0's enables, then both data halves and beat 1's enables
  // Beat 0 waits in the port buffer until beat 1 is in, because the data
  // memories take whole words only.
  assign host_enable0_request = ~data_empty & ~head_drop & beat0_valid & ~enable0_written;
  assign host_line_request = ~data_empty & ~head_drop & beat1_valid & enable0_written;
  assign host_enable0_grant = host_enable0_request & ~merge_enable_read;
  assign host_line_grant = host_line_request & ~merge_enable_read & ~merge_line_write & ~merge_data_read & ~encrypt_data_read;

  assign drop_leave_valid = ~data_empty & head_drop & beat1_valid;
  assign drop_leave_epoch = head_epoch;
  assign data_pop = host_line_grant | drop_leave_valid;
  assign wdata_release = data_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable0_written <= 1'b0;
      line_complete <= '0;
    end else begin
      if (host_enable0_grant) begin
        enable0_written <= 1'b1;
      end else if (host_line_grant) begin
        enable0_written <= 1'b0;
      end
      for (int index = 0; index < 64; index++) begin
        if (host_line_grant && head_line == 6'(index)) begin
          line_complete[index] <= 1'b1;
        end else if (start_pop && start_head_line == 6'(index)) begin
          line_complete[index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (host_line_grant) begin
      line_full[head_line] <= (&beat0_strb) & (&beat1_strb);
    end
  end

  // Start complete lines in release order
  // The queue is as deep as the write data queue, so writes that wait for
  // their data stop the front end only once that queue is full.
  ime_fifo #(
    .WIDTH (47),
    .DEPTH (16)
  ) u_start_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (start_push),
    .push_data ({start_line, start_addr, start_slot, start_epoch}),
    .pop       (start_pop),
    .head_data (start_head),
    .empty     (start_empty),
    .full      (start_full),
    .count     ()
  );

  assign {start_head_line, tweak_start_addr, tweak_start_slot, tweak_start_epoch} = start_head;
  assign tweak_start_line = start_head_line;
  assign tweak_start_valid = ~start_empty & line_complete[start_head_line];
  assign tweak_start_partial = ~line_full[start_head_line];
  assign start_pop = tweak_start_valid & tweak_start_ready;

  // Queue full lines for encryption
  ime_fifo #(
    .WIDTH (6),
    .DEPTH (4)
  ) u_ready_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (encrypt_push),
    .push_data (encrypt_push_tag),
    .pop       (ready_pop),
    .head_data (ready_tag),
    .empty     (ready_empty),
    .full      (encrypt_full),
    .count     ()
  );

  // Merge partial lines
  ime_write_merge #(
    .ROUND_UNITS (ROUND_UNITS),
    .TAG_WIDTH   (DECRYPT_TAG_WIDTH)
  ) u_merge (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .merge_free       (merge_free),
    .merge_reserve    (merge_reserve),
    .merge_alloc      (merge_alloc),
    .merge_fill       (merge_fill),
    .fill_word        (merge_fill_word),
    .fill_tag         (merge_fill_tag),
    .data_read        (merge_data_read),
    .data_grant       (merge_data_grant),
    .enable_read      (merge_enable_read),
    .enable_grant     (merge_enable_read),
    .line             (merge_line),
    .enable_beat      (merge_enable_beat),
    .even_read_data   (even_read_data),
    .odd_read_data    (odd_read_data),
    .enable_read_data (enable_read_data),
    .done_valid       (decrypt_done_valid),
    .done_block       (decrypt_done_block),
    .done_tag         (decrypt_done_tag),
    .write_back       (merge_line_write),
    .write_grant      (merge_write_grant),
    .even_write_data  (merge_even_data),
    .odd_write_data   (merge_odd_data),
    .handoff_valid    (handoff_valid),
    .handoff_tag      (handoff_tag),
    .handoff_take     (handoff_take)
  );

  // Encrypt lines and stage them for media
  ime_write_encrypt #(
    .ROUND_UNITS (ROUND_UNITS),
    .TAG_WIDTH   (ENCRYPT_TAG_WIDTH)
  ) u_encrypt (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .handoff_valid  (handoff_valid),
    .handoff_tag    (handoff_tag),
    .handoff_take   (handoff_take),
    .ready_valid    (~ready_empty),
    .ready_tag      (ready_tag),
    .ready_pop      (ready_pop),
    .tracker_read   (tracker_read),
    .tracker_grant  (tracker_grant),
    .tracker_tag    (tracker_tag),
    .tracker_word   (tracker_word),
    .key_read       (key_read),
    .key_address    (key_address),
    .key_grant      (key_grant),
    .key_read_data  (key_read_data),
    .data_read      (encrypt_data_read),
    .data_grant     (encrypt_data_grant),
    .line           (encrypt_line),
    .even_read_data (even_read_data),
    .odd_read_data  (odd_read_data),
    .even_valid     (even_valid),
    .even_block     (even_block),
    .even_key       (even_key),
    .even_tag       (even_tag),
    .even_taken     (even_taken),
    .odd_valid      (odd_valid),
    .odd_block      (odd_block),
    .odd_key        (odd_key),
    .odd_tag        (odd_tag),
    .odd_taken      (odd_taken),
    .done_valid     (encrypt_done_valid),
    .done_block     (encrypt_done_block),
    .done_tag       (encrypt_done_tag),
    .tag_free       (tag_free),
    .tag_free_tag   (tag_free_tag),
    .write_valid    (write_valid),
    .write_addr     (write_addr),
    .write_line     (write_line),
    .write_taken    (write_taken),
    .wdata_valid    (wdata_valid),
    .wdata_data     (wdata_data),
    .wdata_last     (wdata_last),
    .wdata_epoch    (wdata_epoch),
    .wdata_taken    (wdata_taken)
  );

  // Give the data memories to the merge, then encryption, then host beats
  assign merge_write_grant = merge_line_write;
  assign merge_data_grant = merge_data_read & ~merge_line_write;
  assign encrypt_data_grant = encrypt_data_read & ~merge_line_write & ~merge_data_read;

  assign data_enable = merge_line_write | merge_data_read | encrypt_data_read | host_line_grant;
  assign data_write = merge_line_write | host_line_grant;

  always_comb begin
    if (merge_line_write || merge_data_read) begin
      data_address = merge_line;
    end else if (encrypt_data_read) begin
      data_address = encrypt_line;
    end else begin
      data_address = head_line;
    end
  end

  assign even_write_data = merge_line_write ? merge_even_data : {beat1_data[127:0], beat0_data[127:0]};
  assign odd_write_data = merge_line_write ? merge_odd_data : {beat1_data[255:128], beat0_data[255:128]};

  ime_wbuf_data_ram u_wbuf_even_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (data_enable),
    .write      (data_write),
    .address    (data_address),
    .write_data (even_write_data),
    .read_data  (even_read_data)
  );

  ime_wbuf_data_ram u_wbuf_odd_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (data_enable),
    .write      (data_write),
    .address    (data_address),
    .write_data (odd_write_data),
    .read_data  (odd_read_data)
  );

  // Give the enable memory to merge reads ahead of host writes
  // Word {line, beat} holds that beat's 32 byte enables in its low half.
  assign enable_enable = merge_enable_read | host_enable0_grant | host_line_grant;
  assign enable_write = ~merge_enable_read;

  assign enable_address = merge_enable_read ? {merge_line, merge_enable_beat} : {head_line, host_line_grant};
  assign enable_write_data = {32'd0, host_line_grant ? beat1_strb : beat0_strb};

  ime_wbuf_enable_ram u_wbuf_enable_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable_enable),
    .write      (enable_write),
    .address    (enable_address),
    .write_data (enable_write_data),
    .read_data  (enable_read_data)
  );

endmodule
