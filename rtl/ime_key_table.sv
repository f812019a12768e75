// Key table with arbiter and loader

module ime_key_table (
  input  logic           clk,
  input  logic           rst,
  input  logic           cfg_rst,
  input  logic           scan_en,
  input  logic [3:0]     read_req,
  input  logic [3:0][7:0] read_addr,
  output logic [3:0]     read_grant,
  output logic [127:0]   read_data,
  output logic [63:0]    slot_valid,
  output logic [15:0]    range_loaded,
  output logic           core_ready,
  input  logic           command_req,
  input  logic [1:0]     command_op,
  input  logic [5:0]     command_index,
  input  logic [127:0]   staged_k1,
  input  logic [127:0]   staged_k2,
  input  logic [127:0]   staged_ranges,
  output logic           command_ack,
  output logic           loader_busy,
  output logic           epoch_flip,
  input  logic           old_epoch_empty
);

  logic         port_free;
  logic         port_claim;
  logic         loader_write;
  logic [7:0]   loader_address;
  logic [127:0] loader_data;
  logic [7:0]   read_address;
  logic         ram_enable;
  logic [7:0]   ram_address;

  // Grant the lowest requesting port once the wipe is done
  // No port is granted in a cycle that the loader claims for a write.
  always_comb begin
    read_grant = 4'd0;
    if (core_ready && !port_claim) begin
      if (read_req[0]) begin
        read_grant[0] = 1'b1;
      end else if (read_req[1]) begin
        read_grant[1] = 1'b1;
      end else if (read_req[2]) begin
        read_grant[2] = 1'b1;
      end else if (read_req[3]) begin
        read_grant[3] = 1'b1;
      end
    end
  end

  always_comb begin
    read_address = 8'd0;
    for (int port = 0; port < 4; port++) begin
      read_address = read_address | (read_addr[port] & {8{read_grant[port]}});
    end
  end

  // Note the cycles in which no port asks
  assign port_free = (read_req == 4'd0);

  ime_key_loader u_loader (
    .clk             (clk),
    .rst             (rst),
    .cfg_rst         (cfg_rst),
    .port_free       (port_free),
    .port_claim      (port_claim),
    .command_req     (command_req),
    .command_op      (command_op),
    .command_index   (command_index),
    .staged_k1       (staged_k1),
    .staged_k2       (staged_k2),
    .staged_ranges   (staged_ranges),
    .old_epoch_empty (old_epoch_empty),
    .command_ack     (command_ack),
    .loader_busy     (loader_busy),
    .epoch_flip      (epoch_flip),
    .core_ready      (core_ready),
    .write_enable    (loader_write),
    .write_address   (loader_address),
    .write_data      (loader_data),
    .slot_valid      (slot_valid),
    .range_loaded    (range_loaded)
  );

  // Share the single memory port
  assign ram_enable = loader_write | (read_grant != 4'd0);
  assign ram_address = loader_write ? loader_address : read_address;

  ime_key_ram u_key_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (loader_write),
    .address    (ram_address),
    .write_data (loader_data),
    .read_data  (read_data)
  );

endmodule
