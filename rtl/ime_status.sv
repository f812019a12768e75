// Epoch and event status

module ime_status (
  input  logic        clk,
  input  logic        rst,
  input  logic        epoch_flip,
  input  logic        line_accept,
  input  logic        line_accept_epoch,
  input  logic [2:0]  line_leave,
  input  logic [2:0]  line_leave_epoch,
  input  logic        unknown_tag_event,
  input  logic        unmapped_event,
  input  logic        invalid_slot_event,
  input  logic        host_framing_event,
  input  logic        media_framing_event,
  output logic        epoch,
  output logic        old_epoch_empty,
  output logic [15:0] unknown_tag_count,
  output logic [15:0] unmapped_count,
  output logic [15:0] invalid_slot_count,
  output logic [15:0] host_framing_count,
  output logic [15:0] media_framing_count
);

  logic [1:0][8:0] in_flight;
  logic [1:0][8:0] in_flight_next;
  logic [1:0]      accepted;
  logic [1:0][1:0] leaving;

  // Flip the epoch on command
  always_ff @(posedge clk) begin
    if (rst) begin
      epoch <= 1'b0;
    end else if (epoch_flip) begin
      epoch <= ~epoch;
    end
  end

  // Count lines in flight per epoch value
  always_comb begin
    for (int value = 0; value < 2; value++) begin
      accepted[value] = line_accept & (line_accept_epoch == value[0]);
      leaving[value] = 2'd0;
      for (int port = 0; port < 3; port++) begin
        leaving[value] = leaving[value] + 2'(line_leave[port] & (line_leave_epoch[port] == value[0]));
      end
      in_flight_next[value] = in_flight[value] + 9'(accepted[value]) - 9'(leaving[value]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight_next;
    end
  end

  // Leave this unregistered so that a flip never shows a stale empty flag
  assign old_epoch_empty = (in_flight[~epoch] == 9'd0);

  // Count events, saturating
  always_ff @(posedge clk) begin
    if (rst) begin
      unknown_tag_count <= 16'd0;
      unmapped_count <= 16'd0;
      invalid_slot_count <= 16'd0;
      host_framing_count <= 16'd0;
      media_framing_count <= 16'd0;
    end else begin
      if (unknown_tag_event && unknown_tag_count != 16'hffff) begin
        unknown_tag_count <= unknown_tag_count + 16'd1;
      end
      if (unmapped_event && unmapped_count != 16'hffff) begin
        unmapped_count <= unmapped_count + 16'd1;
      end
      if (invalid_slot_event && invalid_slot_count != 16'hffff) begin
        invalid_slot_count <= invalid_slot_count + 16'd1;
      end
      if (host_framing_event && host_framing_count != 16'hffff) begin
        host_framing_count <= host_framing_count + 16'd1;
      end
      if (media_framing_event && media_framing_count != 16'hffff) begin
        media_framing_count <= media_framing_count + 16'd1;
      end
    end
  end

endmodule
