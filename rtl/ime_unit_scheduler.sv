// Round unit load scheduler

module ime_unit_scheduler #(
  parameter int ROUND_UNITS = 2,
  parameter int TAG_WIDTH = 4,
  parameter bit SINGLE = 1'b1
) (
  input  logic [ROUND_UNITS-1:0]                unit_ready,

  // block of an even pair (byte lanes 0 to 15)
  input  logic                                  even_valid,
  input  logic [127:0]                          even_block,
  input  logic [127:0]                          even_key,
  input  logic [TAG_WIDTH-1:0]                  even_tag,
  output logic                                  even_taken,

  // block of an odd pair (byte lanes 16 to 31)
  input  logic                                  odd_valid,
  input  logic [127:0]                          odd_block,
  input  logic [127:0]                          odd_key,
  input  logic [TAG_WIDTH-1:0]                  odd_tag,
  output logic                                  odd_taken,

  // single block that any unit may take
  input  logic                                  single_valid,
  input  logic [127:0]                          single_block,
  input  logic [127:0]                          single_key,
  input  logic [TAG_WIDTH-1:0]                  single_tag,
  output logic                                  single_taken,

  // unit loads
  output logic [ROUND_UNITS-1:0]                load_valid,
  output logic [ROUND_UNITS-1:0][127:0]         load_block,
  output logic [ROUND_UNITS-1:0][127:0]         load_key,
  output logic [ROUND_UNITS-1:0][TAG_WIDTH-1:0] load_tag
);

  logic [ROUND_UNITS-1:0] even_to;
  logic [ROUND_UNITS-1:0] odd_to;
  logic [ROUND_UNITS-1:0] single_to;
  logic [ROUND_UNITS-1:0] unit_open;

  // Place pair blocks on their own units
  // Unit 0 serves the even pair and unit 1 the odd pair. A single unit
  // serves both, even first, and a third unit takes a block whose own unit
  // is busy.
  if (ROUND_UNITS == 1) begin : g_one
    assign even_to[0] = even_valid & unit_ready[0];
    assign odd_to[0] = odd_valid & ~even_valid & unit_ready[0];
  end else if (ROUND_UNITS == 2) begin : g_two
    assign even_to = {1'b0, even_valid & unit_ready[0]};
    assign odd_to = {odd_valid & unit_ready[1], 1'b0};
  end else begin : g_three
    assign even_to[0] = even_valid & unit_ready[0];
    assign even_to[1] = 1'b0;
    assign even_to[2] = even_valid & ~unit_ready[0] & unit_ready[2];
    assign odd_to[0] = 1'b0;
    assign odd_to[1] = odd_valid & unit_ready[1];
    assign odd_to[2] = odd_valid & ~unit_ready[1] & unit_ready[2] & ~even_to[2];
  end

  // Give a single block the lowest ready unit that no pair block waits for
  // A tweak that took a slot freed under a waiting pair block would hold
  // that block back by a whole 20-cycle turn.
  for (genvar unit = 0; unit < ROUND_UNITS; unit++) begin : g_open
    localparam bit SERVES_EVEN = (ROUND_UNITS == 1) || (unit != 1);
    localparam bit SERVES_ODD = (ROUND_UNITS == 1) || (unit != 0);

    assign unit_open[unit] = unit_ready[unit] & ~(SERVES_EVEN & even_valid) & ~(SERVES_ODD & odd_valid);
  end

  always_comb begin
    single_to = '0;
    for (int unit = ROUND_UNITS - 1; unit >= 0; unit--) begin
      if (unit_open[unit]) begin
        single_to = '0;
        single_to[unit] = single_valid;
      end
    end
  end

  assign even_taken = |even_to;
  assign odd_taken = |odd_to;
  assign single_taken = |single_to;

  // Drive the loads
  // Each unit's inputs carry only the lanes that it can serve, with its own
  // pair as the default, so that a unit at the edge of the die gets no mux
  // from the far lanes.
  for (genvar unit = 0; unit < ROUND_UNITS; unit++) begin : g_load
    localparam bit SERVES_EVEN = (ROUND_UNITS == 1) || (unit != 1);
    localparam bit SERVES_ODD = (ROUND_UNITS == 1) || (unit != 0);

    assign load_valid[unit] = even_to[unit] | odd_to[unit] | single_to[unit];

    always_comb begin
      if (SERVES_EVEN) begin
        load_block[unit] = even_block;
        load_key[unit] = even_key;
        load_tag[unit] = even_tag;
      end else begin
        load_block[unit] = odd_block;
        load_key[unit] = odd_key;
        load_tag[unit] = odd_tag;
      end
      if (SERVES_EVEN && SERVES_ODD && odd_to[unit]) begin
        load_block[unit] = odd_block;
        load_key[unit] = odd_key;
        load_tag[unit] = odd_tag;
      end
      if (SINGLE && single_to[unit]) begin
        load_block[unit] = single_block;
        load_key[unit] = single_key;
        load_tag[unit] = single_tag;
      end
    end
  end

endmodule
