// Ruhr-IME slice top

module ruhr_ime #(
  parameter int ROUND_UNITS = 1
) (
  // clocks, resets, scan
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // host request
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic         host_req_write,
  input  logic [3:0]   host_req_host,
  input  logic [7:0]   host_req_tag,
  input  logic [33:0]  host_req_addr,

  // host write data
  input  logic         host_wdata_valid,
  output logic         host_wdata_ready,
  input  logic [255:0] host_wdata_data,
  input  logic [31:0]  host_wdata_strb,
  input  logic         host_wdata_last,

  // host read data
  output logic         host_rdata_valid,
  input  logic         host_rdata_ready,
  output logic [255:0] host_rdata_data,
  output logic [3:0]   host_rdata_host,
  output logic [7:0]   host_rdata_tag,
  output logic         host_rdata_error,
  output logic         host_rdata_last,

  // media request
  output logic         media_req_valid,
  input  logic         media_req_ready,
  output logic         media_req_write,
  output logic [33:0]  media_req_addr,
  output logic [5:0]   media_req_tag,

  // media write data
  output logic         media_wdata_valid,
  input  logic         media_wdata_ready,
  output logic [255:0] media_wdata_data,
  output logic         media_wdata_last,

  // media read data
  input  logic         media_rdata_valid,
  output logic         media_rdata_ready,
  input  logic [255:0] media_rdata_data,
  input  logic [5:0]   media_rdata_tag,
  input  logic         media_rdata_last,

  // AXI4-Lite on cfg_clk
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp
);

  localparam int ENCRYPT_TAG_WIDTH = 4;
  localparam int DECRYPT_TAG_WIDTH = 4;

  // resets
  logic rst;
  logic cfg_rst;

  // key table, commands and status
  logic [3:0]        key_read_request;
  logic [3:0][7:0]   key_read_address;
  logic [3:0]        key_read_grant;
  logic [127:0]      key_read_data;
  logic [63:0]       slot_valid;
  logic [15:0]       range_loaded;
  logic              core_ready;
  logic              command_req;
  logic [1:0]        command_op;
  logic [5:0]        command_index;
  logic [127:0]      staged_k1;
  logic [127:0]      staged_k2;
  logic [127:0]      staged_ranges;
  logic              command_ack;
  logic              loader_busy;
  logic              epoch_flip;
  logic              old_epoch_empty;
  logic              epoch;
  logic              line_accept;
  logic              line_accept_epoch;
  logic [2:0]        line_leave;
  logic [2:0]        line_leave_epoch;
  logic              unknown_tag_event;
  logic              unmapped_event;
  logic              invalid_slot_event;
  logic              host_framing_event;
  logic              media_framing_event;
  logic [15:0]       unknown_tag_count;
  logic [15:0]       unmapped_count;
  logic [15:0]       invalid_slot_count;
  logic [15:0]       host_framing_count;
  logic [15:0]       media_framing_count;

  // host port
  logic              request_valid;
  logic              request_write;
  logic [3:0]        request_host;
  logic [7:0]        request_tag;
  logic [33:0]       request_addr;
  logic              request_epoch;
  logic              request_loaded;
  logic [63:0]       request_slot_valid;
  logic              request_pop;
  logic              wdata_expected_next;
  logic              write_beat0_valid;
  logic [255:0]      write_beat0_data;
  logic [31:0]       write_beat0_strb;
  logic              write_beat1_valid;
  logic [255:0]      write_beat1_data;
  logic [31:0]       write_beat1_strb;
  logic              wdata_release;
  logic              read_entry_free;
  logic              read_entry_index;
  logic              read_entry_alloc;
  logic              read_entry_fill;
  logic              read_entry_close;
  logic              fill_entry;
  logic              error_push;
  logic [3:0]        error_host;
  logic [7:0]        error_tag;
  logic              error_epoch;
  logic              error_full;

  // media port
  logic              return_beat0_valid;
  logic [255:0]      return_beat0_data;
  logic [5:0]        return_beat0_tag;
  logic              return_beat1_valid;
  logic [255:0]      return_beat1_data;
  logic              return_release;
  logic              return_beat0_misframed;
  logic              return_beat1_misframed;
  logic              media_read_push;
  logic              media_read_partial;
  logic [5:0]        media_read_tag;
  logic [33:0]       media_read_addr;
  logic              media_read_full;
  logic              media_partial_full;
  logic              write_valid;
  logic [33:0]       write_addr;
  logic [5:0]        write_line;
  logic              write_taken;
  logic              wdata_valid;
  logic [255:0]      wdata_data;
  logic              wdata_last;
  logic              wdata_epoch;
  logic              wdata_taken;
  logic              line_free_valid;
  logic [5:0]        line_free_line;
  logic              read_issue;
  logic [5:0]        read_issue_tag;

  // front end
  logic              range_read;
  logic [7:0]        range_address;
  logic              line_available;
  logic [5:0]        line_offer;
  logic              line_take;
  logic              data_push;
  logic              data_push_drop;
  logic [5:0]        data_push_line;
  logic              data_push_epoch;
  logic              data_full;
  logic              start_push;
  logic [5:0]        start_line;
  logic [33:0]       start_addr;
  logic [5:0]        start_slot;
  logic              start_epoch;
  logic              start_full;
  logic              dispatch_valid;
  logic              dispatch_ready;
  logic [33:0]       dispatch_addr;
  logic [5:0]        dispatch_slot;
  logic [3:0]        dispatch_host;
  logic [7:0]        dispatch_tag;
  logic              dispatch_epoch;

  // tweak path
  logic              tweak_start_valid;
  logic              tweak_start_ready;
  logic              tweak_start_partial;
  logic [33:0]       tweak_start_addr;
  logic [5:0]        tweak_start_slot;
  logic [5:0]        tweak_start_line;
  logic              tweak_start_epoch;
  logic              tweak_key_read;
  logic [7:0]        tweak_key_address;
  logic              tweak_valid;
  logic [127:0]      tweak_block;
  logic [127:0]      tweak_key;
  logic [ENCRYPT_TAG_WIDTH-1:0] tweak_tag;
  logic              tweak_taken;
  logic              tracker_write;
  logic              tracker_write_grant;
  logic [5:0]        tracker_write_tag;
  logic [255:0]      tracker_write_word;
  logic              encrypt_push;
  logic [5:0]        encrypt_push_tag;
  logic              encrypt_full;

  // read tracker
  logic              tag_available;
  logic [5:0]        tag_offer;
  logic              tag_take;
  logic [1:0]        tag_free_valid;
  logic [1:0][5:0]   tag_free_tag;
  logic [255:0]      tracker_word;
  logic              tag_outstanding;
  logic              tag_partial;
  logic              tag_retire;
  logic              return_tag_free;
  logic              encrypt_tag_free;
  logic [5:0]        encrypt_tag_free_tag;
  logic              return_tracker_read;
  logic              encrypt_tracker_read;
  logic              encrypt_tracker_grant;
  logic [5:0]        encrypt_tracker_tag;

  // read return
  logic              return_key_read;
  logic [7:0]        return_key_address;
  logic              merge_free;
  logic              merge_reserve;
  logic              merge_alloc;
  logic              merge_fill;

  // write buffer
  logic              encrypt_key_read;
  logic [7:0]        encrypt_key_address;

  // round units
  logic [ROUND_UNITS-1:0]                        encrypt_ready;
  logic [ROUND_UNITS-1:0]                        encrypt_load_valid;
  logic [ROUND_UNITS-1:0][127:0]                 encrypt_load_block;
  logic [ROUND_UNITS-1:0][127:0]                 encrypt_load_key;
  logic [ROUND_UNITS-1:0][ENCRYPT_TAG_WIDTH-1:0] encrypt_load_tag;
  logic [ROUND_UNITS-1:0]                        encrypt_done_valid;
  logic [ROUND_UNITS-1:0][127:0]                 encrypt_done_block;
  logic [ROUND_UNITS-1:0][ENCRYPT_TAG_WIDTH-1:0] encrypt_done_tag;
  logic [ROUND_UNITS-1:0]                        decrypt_ready;
  logic [ROUND_UNITS-1:0]                        decrypt_load_valid;
  logic [ROUND_UNITS-1:0][127:0]                 decrypt_load_block;
  logic [ROUND_UNITS-1:0][127:0]                 decrypt_load_key;
  logic [ROUND_UNITS-1:0][DECRYPT_TAG_WIDTH-1:0] decrypt_load_tag;
  logic [ROUND_UNITS-1:0]                        decrypt_done_valid;
  logic [ROUND_UNITS-1:0][127:0]                 decrypt_done_block;
  logic [ROUND_UNITS-1:0][DECRYPT_TAG_WIDTH-1:0] decrypt_done_tag;
  logic              encrypt_even_valid;
  logic [127:0]      encrypt_even_block;
  logic [127:0]      encrypt_even_key;
  logic [ENCRYPT_TAG_WIDTH-1:0] encrypt_even_tag;
  logic              encrypt_even_taken;
  logic              encrypt_odd_valid;
  logic [127:0]      encrypt_odd_block;
  logic [127:0]      encrypt_odd_key;
  logic [ENCRYPT_TAG_WIDTH-1:0] encrypt_odd_tag;
  logic              encrypt_odd_taken;
  logic              decrypt_even_valid;
  logic [127:0]      decrypt_even_block;
  logic [127:0]      decrypt_even_key;
  logic [DECRYPT_TAG_WIDTH-1:0] decrypt_even_tag;
  logic              decrypt_even_taken;
  logic              decrypt_odd_valid;
  logic [127:0]      decrypt_odd_block;
  logic [127:0]      decrypt_odd_key;
  logic [DECRYPT_TAG_WIDTH-1:0] decrypt_odd_tag;
  logic              decrypt_odd_taken;

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // Synchronize the resets
  ime_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (rst)
  );

  ime_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .rst         (cfg_rst)
  );

  // Configuration port
  ime_axil_port #(
    .ROUND_UNITS (ROUND_UNITS)
  ) u_axil_port (
    .cfg_clk             (cfg_clk),
    .cfg_rst             (cfg_rst),
    .scan_en             (scan_en),
    .axil_awvalid        (axil_awvalid),
    .axil_awready        (axil_awready),
    .axil_awaddr         (axil_awaddr),
    .axil_wvalid         (axil_wvalid),
    .axil_wready         (axil_wready),
    .axil_wdata          (axil_wdata),
    .axil_wstrb          (axil_wstrb),
    .axil_bvalid         (axil_bvalid),
    .axil_bready         (axil_bready),
    .axil_bresp          (axil_bresp),
    .axil_arvalid        (axil_arvalid),
    .axil_arready        (axil_arready),
    .axil_araddr         (axil_araddr),
    .axil_rvalid         (axil_rvalid),
    .axil_rready         (axil_rready),
    .axil_rdata          (axil_rdata),
    .axil_rresp          (axil_rresp),
    .command_req         (command_req),
    .command_op          (command_op),
    .command_index       (command_index),
    .command_ack         (command_ack),
    .loader_busy         (loader_busy),
    .staged_k1           (staged_k1),
    .staged_k2           (staged_k2),
    .staged_ranges       (staged_ranges),
    .core_ready          (core_ready),
    .slot_valid          (slot_valid),
    .range_loaded        (range_loaded),
    .unknown_tag_count   (unknown_tag_count),
    .unmapped_count      (unmapped_count),
    .invalid_slot_count  (invalid_slot_count),
    .host_framing_count  (host_framing_count),
    .media_framing_count (media_framing_count)
  );

  // Key table
  // Port 0 returns round key 10 to the read return path, port 2 serves
  // encryption (K1 for write data ahead of K2 for tweaks) and port 3 the
  // range lookup. Partial lines decrypt through the read return path, so
  // port 1 has no user. Every port can be refused in a cycle that the key
  // loader claims.
  assign key_read_request = {range_read, encrypt_key_read | tweak_key_read, 1'b0, return_key_read};
  assign key_read_address[0] = return_key_address;
  assign key_read_address[1] = 8'd0;
  assign key_read_address[2] = encrypt_key_read ? encrypt_key_address : tweak_key_address;
  assign key_read_address[3] = range_address;

  ime_key_table u_key_table (
    .clk             (clk),
    .rst             (rst),
    .cfg_rst         (cfg_rst),
    .scan_en         (scan_en),
    .read_req        (key_read_request),
    .read_addr       (key_read_address),
    .read_grant      (key_read_grant),
    .read_data       (key_read_data),
    .slot_valid      (slot_valid),
    .range_loaded    (range_loaded),
    .core_ready      (core_ready),
    .command_req     (command_req),
    .command_op      (command_op),
    .command_index   (command_index),
    .staged_k1       (staged_k1),
    .staged_k2       (staged_k2),
    .staged_ranges   (staged_ranges),
    .command_ack     (command_ack),
    .loader_busy     (loader_busy),
    .epoch_flip      (epoch_flip),
    .old_epoch_empty (old_epoch_empty)
  );

  // Epoch and event counters
  ime_status u_status (
    .clk                 (clk),
    .rst                 (rst),
    .epoch_flip          (epoch_flip),
    .line_accept         (line_accept),
    .line_accept_epoch   (line_accept_epoch),
    .line_leave          (line_leave),
    .line_leave_epoch    (line_leave_epoch),
    .unknown_tag_event   (unknown_tag_event),
    .unmapped_event      (unmapped_event),
    .invalid_slot_event  (invalid_slot_event),
    .host_framing_event  (host_framing_event),
    .media_framing_event (media_framing_event),
    .epoch               (epoch),
    .old_epoch_empty     (old_epoch_empty),
    .unknown_tag_count   (unknown_tag_count),
    .unmapped_count      (unmapped_count),
    .invalid_slot_count  (invalid_slot_count),
    .host_framing_count  (host_framing_count),
    .media_framing_count (media_framing_count)
  );

  // Host port
  ime_host_port #(
    .ROUND_UNITS (ROUND_UNITS),
    .TAG_WIDTH   (DECRYPT_TAG_WIDTH)
  ) u_host_port (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .core_ready          (core_ready),
    .epoch               (epoch),
    .slot_valid          (slot_valid),
    .range_loaded        (range_loaded),
    .host_req_valid      (host_req_valid),
    .host_req_ready      (host_req_ready),
    .host_req_write      (host_req_write),
    .host_req_host       (host_req_host),
    .host_req_tag        (host_req_tag),
    .host_req_addr       (host_req_addr),
    .host_wdata_valid    (host_wdata_valid),
    .host_wdata_ready    (host_wdata_ready),
    .host_wdata_data     (host_wdata_data),
    .host_wdata_strb     (host_wdata_strb),
    .host_wdata_last     (host_wdata_last),
    .host_rdata_valid    (host_rdata_valid),
    .host_rdata_ready    (host_rdata_ready),
    .host_rdata_data     (host_rdata_data),
    .host_rdata_host     (host_rdata_host),
    .host_rdata_tag      (host_rdata_tag),
    .host_rdata_error    (host_rdata_error),
    .host_rdata_last     (host_rdata_last),
    .request_valid       (request_valid),
    .request_write       (request_write),
    .request_host        (request_host),
    .request_tag         (request_tag),
    .request_addr        (request_addr),
    .request_epoch       (request_epoch),
    .request_loaded      (request_loaded),
    .request_slot_valid  (request_slot_valid),
    .request_pop         (request_pop),
    .line_accept         (line_accept),
    .line_accept_epoch   (line_accept_epoch),
    .wdata_expected_next (wdata_expected_next),
    .beat0_valid         (write_beat0_valid),
    .beat0_data          (write_beat0_data),
    .beat0_strb          (write_beat0_strb),
    .beat1_valid         (write_beat1_valid),
    .beat1_data          (write_beat1_data),
    .beat1_strb          (write_beat1_strb),
    .wdata_release       (wdata_release),
    .framing_event       (host_framing_event),
    .entry_free          (read_entry_free),
    .entry_index         (read_entry_index),
    .entry_alloc         (read_entry_alloc),
    .entry_fill          (read_entry_fill),
    .fill_entry          (fill_entry),
    .fill_word           (tracker_word),
    .fill_beat0_error    (return_beat0_misframed),
    .entry_close         (read_entry_close),
    .close_beat1_error   (return_beat1_misframed),
    .done_valid          (decrypt_done_valid),
    .done_block          (decrypt_done_block),
    .done_tag            (decrypt_done_tag),
    .error_push          (error_push),
    .error_host          (error_host),
    .error_tag           (error_tag),
    .error_epoch         (error_epoch),
    .error_full          (error_full),
    .leave_valid         (line_leave[0]),
    .leave_epoch         (line_leave_epoch[0])
  );

  // Media port
  ime_media_port u_media_port (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .core_ready        (core_ready),
    .media_req_valid   (media_req_valid),
    .media_req_ready   (media_req_ready),
    .media_req_write   (media_req_write),
    .media_req_addr    (media_req_addr),
    .media_req_tag     (media_req_tag),
    .media_wdata_valid (media_wdata_valid),
    .media_wdata_ready (media_wdata_ready),
    .media_wdata_data  (media_wdata_data),
    .media_wdata_last  (media_wdata_last),
    .media_rdata_valid (media_rdata_valid),
    .media_rdata_ready (media_rdata_ready),
    .media_rdata_data  (media_rdata_data),
    .media_rdata_tag   (media_rdata_tag),
    .media_rdata_last  (media_rdata_last),
    .beat0_valid       (return_beat0_valid),
    .beat0_data        (return_beat0_data),
    .beat0_tag         (return_beat0_tag),
    .beat1_valid       (return_beat1_valid),
    .beat1_data        (return_beat1_data),
    .release_line      (return_release),
    .beat0_misframed   (return_beat0_misframed),
    .beat1_misframed   (return_beat1_misframed),
    .framing_event     (media_framing_event),
    .read_push         (media_read_push),
    .read_partial      (media_read_partial),
    .read_tag          (media_read_tag),
    .read_addr         (media_read_addr),
    .read_full         (media_read_full),
    .partial_full      (media_partial_full),
    .merge_free        (merge_free),
    .merge_reserve     (merge_reserve),
    .write_valid       (write_valid),
    .write_addr        (write_addr),
    .write_line        (write_line),
    .write_taken       (write_taken),
    .wdata_valid       (wdata_valid),
    .wdata_data        (wdata_data),
    .wdata_last        (wdata_last),
    .wdata_epoch       (wdata_epoch),
    .wdata_taken       (wdata_taken),
    .read_issue        (read_issue),
    .read_issue_tag    (read_issue_tag),
    .line_free_valid   (line_free_valid),
    .line_free_line    (line_free_line),
    .leave_valid       (line_leave[1]),
    .leave_epoch       (line_leave_epoch[1])
  );

  // Request front end
  ime_front_end u_front_end (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_host       (request_host),
    .request_tag        (request_tag),
    .request_addr       (request_addr),
    .request_epoch      (request_epoch),
    .request_loaded     (request_loaded),
    .request_slot_valid (request_slot_valid),
    .request_pop        (request_pop),
    .range_read         (range_read),
    .range_address      (range_address),
    .range_grant        (key_read_grant[3]),
    .key_read_data      (key_read_data),
    .unmapped_event     (unmapped_event),
    .invalid_slot_event (invalid_slot_event),
    .error_push         (error_push),
    .error_host         (error_host),
    .error_tag          (error_tag),
    .error_epoch        (error_epoch),
    .error_full         (error_full),
    .line_available     (line_available),
    .line_offer         (line_offer),
    .line_take          (line_take),
    .data_push          (data_push),
    .data_push_drop     (data_push_drop),
    .data_push_line     (data_push_line),
    .data_push_epoch    (data_push_epoch),
    .data_full          (data_full),
    .start_push         (start_push),
    .start_line         (start_line),
    .start_addr         (start_addr),
    .start_slot         (start_slot),
    .start_epoch        (start_epoch),
    .start_full         (start_full),
    .dispatch_valid     (dispatch_valid),
    .dispatch_ready     (dispatch_ready),
    .dispatch_addr      (dispatch_addr),
    .dispatch_slot      (dispatch_slot),
    .dispatch_host      (dispatch_host),
    .dispatch_tag       (dispatch_tag),
    .dispatch_epoch     (dispatch_epoch),
    .line_free_valid    (line_free_valid),
    .line_free_line     (line_free_line)
  );

  // Tweak path
  ime_tweak_path #(
    .ROUND_UNITS (ROUND_UNITS),
    .TAG_WIDTH   (ENCRYPT_TAG_WIDTH)
  ) u_tweak_path (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .dispatch_valid     (dispatch_valid),
    .dispatch_ready     (dispatch_ready),
    .dispatch_addr      (dispatch_addr),
    .dispatch_slot      (dispatch_slot),
    .dispatch_host      (dispatch_host),
    .dispatch_tag       (dispatch_tag),
    .dispatch_epoch     (dispatch_epoch),
    .start_valid        (tweak_start_valid),
    .start_ready        (tweak_start_ready),
    .start_partial      (tweak_start_partial),
    .start_addr         (tweak_start_addr),
    .start_slot         (tweak_start_slot),
    .start_line         (tweak_start_line),
    .start_epoch        (tweak_start_epoch),
    .tag_available      (tag_available),
    .tag_offer          (tag_offer),
    .tag_take           (tag_take),
    .key_read           (tweak_key_read),
    .key_address        (tweak_key_address),
    .key_grant          (key_read_grant[2] & ~encrypt_key_read),
    .key_read_data      (key_read_data),
    .tweak_valid        (tweak_valid),
    .tweak_block        (tweak_block),
    .tweak_key          (tweak_key),
    .tweak_tag          (tweak_tag),
    .tweak_taken        (tweak_taken),
    .done_valid         (encrypt_done_valid),
    .done_block         (encrypt_done_block),
    .done_tag           (encrypt_done_tag),
    .tracker_write      (tracker_write),
    .tracker_grant      (tracker_write_grant),
    .tracker_tag        (tracker_write_tag),
    .tracker_word       (tracker_write_word),
    .media_read_push    (media_read_push),
    .media_read_partial (media_read_partial),
    .media_read_tag     (media_read_tag),
    .media_read_addr    (media_read_addr),
    .media_read_full    (media_read_full),
    .media_partial_full (media_partial_full),
    .encrypt_push       (encrypt_push),
    .encrypt_tag        (encrypt_push_tag),
    .encrypt_full       (encrypt_full)
  );

  // Read tracker
  assign tag_free_valid = {encrypt_tag_free, return_tag_free};
  assign tag_free_tag = {encrypt_tag_free_tag, return_beat0_tag};

  ime_read_tracker u_read_tracker (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .return_read       (return_tracker_read),
    .return_tag        (return_beat0_tag),
    .tweak_write       (tracker_write),
    .tweak_grant       (tracker_write_grant),
    .tweak_tag         (tracker_write_tag),
    .tweak_word        (tracker_write_word),
    .encrypt_read      (encrypt_tracker_read),
    .encrypt_grant     (encrypt_tracker_grant),
    .encrypt_tag       (encrypt_tracker_tag),
    .read_word         (tracker_word),
    .tag_available     (tag_available),
    .tag_offer         (tag_offer),
    .tag_take          (tag_take),
    .free_valid        (tag_free_valid),
    .free_tag          (tag_free_tag),
    .query_tag         (return_beat0_tag),
    .query_outstanding (tag_outstanding),
    .query_partial     (tag_partial),
    .retire            (tag_retire),
    .issue             (read_issue),
    .issue_tag         (read_issue_tag)
  );

  // Read return path
  ime_read_return #(
    .TAG_WIDTH (DECRYPT_TAG_WIDTH)
  ) u_read_return (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .beat0_valid       (return_beat0_valid),
    .beat0_data        (return_beat0_data),
    .beat1_valid       (return_beat1_valid),
    .beat1_data        (return_beat1_data),
    .release_line      (return_release),
    .tag_outstanding   (tag_outstanding),
    .tag_partial       (tag_partial),
    .tracker_read      (return_tracker_read),
    .retire            (tag_retire),
    .tracker_word      (tracker_word),
    .tag_free          (return_tag_free),
    .key_read          (return_key_read),
    .key_address       (return_key_address),
    .key_grant         (key_read_grant[0]),
    .key_read_data     (key_read_data),
    .read_entry_free   (read_entry_free),
    .read_entry_index  (read_entry_index),
    .read_entry_alloc  (read_entry_alloc),
    .read_entry_fill   (read_entry_fill),
    .read_entry_close  (read_entry_close),
    .merge_alloc       (merge_alloc),
    .merge_fill        (merge_fill),
    .fill_entry        (fill_entry),
    .even_valid        (decrypt_even_valid),
    .even_block        (decrypt_even_block),
    .even_key          (decrypt_even_key),
    .even_tag          (decrypt_even_tag),
    .even_taken        (decrypt_even_taken),
    .odd_valid         (decrypt_odd_valid),
    .odd_block         (decrypt_odd_block),
    .odd_key           (decrypt_odd_key),
    .odd_tag           (decrypt_odd_tag),
    .odd_taken         (decrypt_odd_taken),
    .unknown_tag_event (unknown_tag_event)
  );

  // Write buffer
  ime_write_buffer #(
    .ROUND_UNITS       (ROUND_UNITS),
    .ENCRYPT_TAG_WIDTH (ENCRYPT_TAG_WIDTH),
    .DECRYPT_TAG_WIDTH (DECRYPT_TAG_WIDTH)
  ) u_write_buffer (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .line_available      (line_available),
    .line_offer          (line_offer),
    .line_take           (line_take),
    .data_push           (data_push),
    .data_push_drop      (data_push_drop),
    .data_push_line      (data_push_line),
    .data_push_epoch     (data_push_epoch),
    .data_full           (data_full),
    .start_push          (start_push),
    .start_line          (start_line),
    .start_addr          (start_addr),
    .start_slot          (start_slot),
    .start_epoch         (start_epoch),
    .start_full          (start_full),
    .wdata_expected_next (wdata_expected_next),
    .beat0_valid         (write_beat0_valid),
    .beat0_data          (write_beat0_data),
    .beat0_strb          (write_beat0_strb),
    .beat1_valid         (write_beat1_valid),
    .beat1_data          (write_beat1_data),
    .beat1_strb          (write_beat1_strb),
    .wdata_release       (wdata_release),
    .drop_leave_valid    (line_leave[2]),
    .drop_leave_epoch    (line_leave_epoch[2]),
    .tweak_start_valid   (tweak_start_valid),
    .tweak_start_ready   (tweak_start_ready),
    .tweak_start_partial (tweak_start_partial),
    .tweak_start_addr    (tweak_start_addr),
    .tweak_start_slot    (tweak_start_slot),
    .tweak_start_line    (tweak_start_line),
    .tweak_start_epoch   (tweak_start_epoch),
    .encrypt_push        (encrypt_push),
    .encrypt_push_tag    (encrypt_push_tag),
    .encrypt_full        (encrypt_full),
    .line_free_valid     (line_free_valid),
    .line_free_line      (line_free_line),
    .merge_free          (merge_free),
    .merge_reserve       (merge_reserve),
    .merge_alloc         (merge_alloc),
    .merge_fill          (merge_fill),
    .merge_fill_word     (tracker_word),
    .merge_fill_tag      (return_beat0_tag),
    .decrypt_done_valid  (decrypt_done_valid),
    .decrypt_done_block  (decrypt_done_block),
    .decrypt_done_tag    (decrypt_done_tag),
    .tracker_read        (encrypt_tracker_read),
    .tracker_grant       (encrypt_tracker_grant),
    .tracker_tag         (encrypt_tracker_tag),
    .tracker_word        (tracker_word),
    .key_read            (encrypt_key_read),
    .key_address         (encrypt_key_address),
    .key_grant           (key_read_grant[2] & encrypt_key_read),
    .key_read_data       (key_read_data),
    .even_valid          (encrypt_even_valid),
    .even_block          (encrypt_even_block),
    .even_key            (encrypt_even_key),
    .even_tag            (encrypt_even_tag),
    .even_taken          (encrypt_even_taken),
    .odd_valid           (encrypt_odd_valid),
    .odd_block           (encrypt_odd_block),
    .odd_key             (encrypt_odd_key),
    .odd_tag             (encrypt_odd_tag),
    .odd_taken           (encrypt_odd_taken),
    .encrypt_done_valid  (encrypt_done_valid),
    .encrypt_done_block  (encrypt_done_block),
    .encrypt_done_tag    (encrypt_done_tag),
    .tag_free            (encrypt_tag_free),
    .tag_free_tag        (encrypt_tag_free_tag),
    .write_valid         (write_valid),
    .write_addr          (write_addr),
    .write_line          (write_line),
    .write_taken         (write_taken),
    .wdata_valid         (wdata_valid),
    .wdata_data          (wdata_data),
    .wdata_last          (wdata_last),
    .wdata_epoch         (wdata_epoch),
    .wdata_taken         (wdata_taken)
  );

  // Schedule the round units
  ime_unit_scheduler #(
    .ROUND_UNITS (ROUND_UNITS),
    .TAG_WIDTH   (ENCRYPT_TAG_WIDTH),
    .SINGLE      (1'b1)
  ) u_encrypt_scheduler (
    .unit_ready   (encrypt_ready),
    .even_valid   (encrypt_even_valid),
    .even_block   (encrypt_even_block),
    .even_key     (encrypt_even_key),
    .even_tag     (encrypt_even_tag),
    .even_taken   (encrypt_even_taken),
    .odd_valid    (encrypt_odd_valid),
    .odd_block    (encrypt_odd_block),
    .odd_key      (encrypt_odd_key),
    .odd_tag      (encrypt_odd_tag),
    .odd_taken    (encrypt_odd_taken),
    .single_valid (tweak_valid),
    .single_block (tweak_block),
    .single_key   (tweak_key),
    .single_tag   (tweak_tag),
    .single_taken (tweak_taken),
    .load_valid   (encrypt_load_valid),
    .load_block   (encrypt_load_block),
    .load_key     (encrypt_load_key),
    .load_tag     (encrypt_load_tag)
  );

  ime_unit_scheduler #(
    .ROUND_UNITS (ROUND_UNITS),
    .TAG_WIDTH   (DECRYPT_TAG_WIDTH),
    .SINGLE      (1'b0)
  ) u_decrypt_scheduler (
    .unit_ready   (decrypt_ready),
    .even_valid   (decrypt_even_valid),
    .even_block   (decrypt_even_block),
    .even_key     (decrypt_even_key),
    .even_tag     (decrypt_even_tag),
    .even_taken   (decrypt_even_taken),
    .odd_valid    (decrypt_odd_valid),
    .odd_block    (decrypt_odd_block),
    .odd_key      (decrypt_odd_key),
    .odd_tag      (decrypt_odd_tag),
    .odd_taken    (decrypt_odd_taken),
    .single_valid (1'b0),
    .single_block (128'd0),
    .single_key   (128'd0),
    .single_tag   ('0),
    .single_taken (),
    .load_valid   (decrypt_load_valid),
    .load_block   (decrypt_load_block),
    .load_key     (decrypt_load_key),
    .load_tag     (decrypt_load_tag)
  );

  // Round units
  for (genvar unit = 0; unit < ROUND_UNITS; unit++) begin : g_round
    ime_aes_enc_unit #(
      .TAG_WIDTH (ENCRYPT_TAG_WIDTH)
    ) u_enc_unit (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .load_ready (encrypt_ready[unit]),
      .load_slot  (),
      .slot_busy  (),
      .load_valid (encrypt_load_valid[unit]),
      .load_block (encrypt_load_block[unit]),
      .load_key   (encrypt_load_key[unit]),
      .load_tag   (encrypt_load_tag[unit]),
      .done_valid (encrypt_done_valid[unit]),
      .done_block (encrypt_done_block[unit]),
      .done_tag   (encrypt_done_tag[unit])
    );

    ime_aes_dec_unit #(
      .TAG_WIDTH (DECRYPT_TAG_WIDTH)
    ) u_dec_unit (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .load_ready (decrypt_ready[unit]),
      .load_slot  (),
      .slot_busy  (),
      .load_valid (decrypt_load_valid[unit]),
      .load_block (decrypt_load_block[unit]),
      .load_key   (decrypt_load_key[unit]),
      .load_tag   (decrypt_load_tag[unit]),
      .done_valid (decrypt_done_valid[unit]),
      .done_block (decrypt_done_block[unit]),
      .done_tag   (decrypt_done_tag[unit])
    );
  end

endmodule
