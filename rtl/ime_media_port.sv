// Media port

module ime_media_port (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic           core_ready,

  // media request
  output logic           media_req_valid,
  input  logic           media_req_ready,
  output logic           media_req_write,
  output logic [33:0]    media_req_addr,
  output logic [5:0]     media_req_tag,

  // media write data
  output logic           media_wdata_valid,
  input  logic           media_wdata_ready,
  output logic [255:0]   media_wdata_data,
  output logic           media_wdata_last,

  // media read data
  input  logic           media_rdata_valid,
  output logic           media_rdata_ready,
  input  logic [255:0]   media_rdata_data,
  input  logic [5:0]     media_rdata_tag,
  input  logic           media_rdata_last,

  // returned line to the read return path
  output logic           beat0_valid,
  output logic [255:0]   beat0_data,
  output logic [5:0]     beat0_tag,
  output logic           beat1_valid,
  output logic [255:0]   beat1_data,
  input  logic           release_line,

  // last flags that disagree with the beat position
  output logic           beat0_misframed,
  output logic           beat1_misframed,
  output logic           framing_event,

  // media reads from the tweak path
  input  logic           read_push,
  input  logic           read_partial,
  input  logic [5:0]     read_tag,
  input  logic [33:0]    read_addr,
  output logic           read_full,
  output logic           partial_full,

  // merge buffer reservation for a partial line
  input  logic           merge_free,
  output logic           merge_reserve,

  // media write of an encrypted line
  input  logic           write_valid,
  input  logic [33:0]    write_addr,
  input  logic [5:0]     write_line,
  output logic           write_taken,

  // media write beats
  input  logic           wdata_valid,
  input  logic [255:0]   wdata_data,
  input  logic           wdata_last,
  input  logic           wdata_epoch,
  output logic           wdata_taken,

  // media read issued with its tag
  output logic           read_issue,
  output logic [5:0]     read_issue_tag,

  // buffer line whose media write request was accepted
  output logic           line_free_valid,
  output logic [5:0]     line_free_line,

  // line leaves when its last media write beat is taken
  output logic           leave_valid,
  output logic           leave_epoch
);

  logic         read_empty;
  logic [39:0]  read_head;
  logic         partial_empty;
  logic [39:0]  partial_head;
  logic         request_load;
  logic         request_read;
  logic         request_partial;
  logic [5:0]   request_line;
  logic         wdata_load;
  logic         wdata_clk;
  logic         beat0_last;
  logic         beat1_last;

  // Buffer the returned beats of one line
  // The buffer fills beat 0 and then beat 1 whatever last says, so each
  // beat keeps its last flag for the framing check.
  ime_beat_pair_buffer #(
    .WIDTH       (263),
    .BEAT1_WIDTH (257)
  ) u_rdata_buffer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .accept_enable_next (core_ready),
    .in_valid           (media_rdata_valid),
    .in_ready           (media_rdata_ready),
    .in_data            ({media_rdata_tag, media_rdata_last, media_rdata_data}),
    .beat0_valid        (beat0_valid),
    .beat0_data         ({beat0_tag, beat0_last, beat0_data}),
    .beat1_valid        (beat1_valid),
    .beat1_data         ({beat1_last, beat1_data}),
    .release_line       (release_line)
  );

  // Count a misframed line once, as it is released
  assign beat0_misframed = beat0_last;
  assign beat1_misframed = ~beat1_last;
  assign framing_event = release_line & (beat0_misframed | beat1_misframed);

  // Queue the media reads, partial lines apart
  ime_fifo #(
    .WIDTH (40),
    .DEPTH (4)
  ) u_read_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (read_push & ~read_partial),
    .push_data ({read_tag, read_addr}),
    .pop       (request_load & request_read),
    .head_data (read_head),
    .empty     (read_empty),
    .full      (read_full),
    .count     ()
  );

  ime_fifo #(
    .WIDTH (40),
    .DEPTH (2)
  ) u_partial_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (read_push & read_partial),
    .push_data ({read_tag, read_addr}),
    .pop       (request_load & request_partial),
    .head_data (partial_head),
    .empty     (partial_empty),
    .full      (partial_full),
    .count     ()
  );

  // Issue reads, then partial reads, then writes
  // A write's T0 is stored only after the T0 of every earlier read, and
  // those reads are queued here by then, so giving reads priority keeps a
  // write from overtaking an older read of its line. A partial line's read
  // goes out only once it has reserved the merge buffer, so its return
  // never waits for an earlier merge and never holds up a read's return.
  assign request_load = ~media_req_valid | media_req_ready;
  assign request_read = ~read_empty;
  assign request_partial = read_empty & ~partial_empty & merge_free;
  assign write_taken = request_load & read_empty & ~request_partial & write_valid;
  assign merge_reserve = request_load & request_partial;

  always_ff @(posedge clk) begin
    if (rst) begin
      media_req_valid <= 1'b0;
      media_req_write <= 1'b0;
      media_req_addr <= 34'd0;
      media_req_tag <= 6'd0;
      request_line <= 6'd0;
    end else if (request_load) begin
      media_req_valid <= request_read | request_partial | write_valid;
      media_req_write <= ~request_read & ~request_partial;
      if (request_read) begin
        media_req_addr <= read_head[33:0];
        media_req_tag <= read_head[39:34];
      end else if (request_partial) begin
        media_req_addr <= partial_head[33:0];
        media_req_tag <= partial_head[39:34];
      end else begin
        media_req_addr <= write_addr;
        media_req_tag <= 6'd0;
      end
      request_line <= write_line;
    end
  end

  assign read_issue = media_req_valid & media_req_ready & ~media_req_write;
  assign read_issue_tag = media_req_tag;
  assign line_free_valid = media_req_valid & media_req_ready & media_req_write;
  assign line_free_line = request_line;

  // Drive the media write beats
  assign wdata_load = ~media_wdata_valid | media_wdata_ready;
  assign wdata_taken = wdata_load & wdata_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      media_wdata_valid <= 1'b0;
      media_wdata_last <= 1'b0;
      leave_epoch <= 1'b0;
    end else if (wdata_load) begin
      media_wdata_valid <= wdata_valid;
      media_wdata_last <= wdata_last;
      leave_epoch <= wdata_epoch;
    end
  end

  ime_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (wdata_taken),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    media_wdata_data <= wdata_data;
  end

  assign leave_valid = media_wdata_valid & media_wdata_ready & media_wdata_last;

endmodule
