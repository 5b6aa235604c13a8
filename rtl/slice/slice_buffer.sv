// Header buffer between the head stage and the walk, with the slice_space flag.
module slice_buffer
  import mgb_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic landing_valid,
  input  logic head_valid,
  input  logic head_forward,
  input  logic head_drop,
  input  logic head_marker,
  input  logic [NODE_BITS-1:0] head_node,
  input  logic [HEADER_BITS-1:0] head_header,
  input  logic [BCAST_META_BITS-1:0] head_meta,
  output logic head_taken,
  input  logic walk_load,                       // the walk takes the next entry at this edge
  output logic buffer_empty,
  output logic buffer_full,
  output logic oldest_marker,
  output logic [NODE_BITS-1:0] oldest_node,
  output logic [HEADER_BITS-1:0] oldest_header,
  output logic [BCAST_META_BITS-1:0] oldest_meta,
  output logic slice_space
);

  localparam int POINTER_BITS = HDR_BUF_DEPTH > 2 ? 2 : 1;
  localparam int COUNT_BITS = 2;                // counts up to a depth of 3
  localparam int PLACES = HDR_BUF_DEPTH + 2;    // landing register, head stage and the entries

  logic [COUNT_BITS-1:0] count;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic pop;
  logic bypass;
  logic push;
  logic entry_marker [HDR_BUF_DEPTH];
  logic [NODE_BITS-1:0] entry_node [HDR_BUF_DEPTH];
  logic [HEADER_BITS-1:0] entry_header [HDR_BUF_DEPTH];
  logic [BCAST_META_BITS-1:0] entry_meta [HDR_BUF_DEPTH];
  logic space_previous;
  logic [2:0] occupied;
  logic [2:0] leaving;
  logic [2:0] held;
  logic [3:0] wanted;                           // held entries plus the arrivals the flag would allow
  logic fits_none;
  logic fits_one;
  logic fits_two;
  logic leaving_one;
  logic leaving_two;
  logic space_next;

  // TRANSFERS
  assign buffer_empty = count == '0;
  assign buffer_full = count == COUNT_BITS'(HDR_BUF_DEPTH);
  assign pop = walk_load && !buffer_empty;
  assign bypass = walk_load && buffer_empty && head_forward;
  assign push = head_forward && !bypass && (!buffer_full || pop);
  assign head_taken = bypass || push;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(HDR_BUF_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(HDR_BUF_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
    end
  end

  // ENTRIES
  for (genvar index = 0; index < HDR_BUF_DEPTH; index++) begin : g_entry
    logic entry_clk;
    logic marker;
    logic [NODE_BITS-1:0] node;
    logic [HEADER_BITS-1:0] header;
    logic [BCAST_META_BITS-1:0] meta;

    mgb_clock_gate u_gate (
      .clk(core_clk),
      .enable(push && write_pointer == POINTER_BITS'(index)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      marker <= head_marker;
      node <= head_node;
      header <= head_header;
      meta <= head_meta;
    end

    assign entry_marker[index] = marker;
    assign entry_node[index] = node;
    assign entry_header[index] = header;
    assign entry_meta[index] = meta;
  end

  assign oldest_marker = entry_marker[read_pointer];
  assign oldest_node = entry_node[read_pointer];
  assign oldest_header = entry_header[read_pointer];
  assign oldest_meta = entry_meta[read_pointer];

  // SPACE FLAG
  // An arrival is counted whenever the flag was high a cycle ago, so that bcast_valid, which crosses the spine, stays out of this path.
  // The departures come late from the RAM outputs, so the rest of the count is compared ahead of them.
  assign occupied = 3'(landing_valid) + 3'(head_valid) + 3'(count);
  assign leaving = 3'(head_drop) + 3'(pop) + 3'(bypass);
  assign held = occupied + 3'(space_previous) - leaving;
  assign wanted = 4'(occupied) + 4'(space_previous) + 4'(slice_space) + 4'd1;
  assign fits_none = wanted <= 4'(PLACES);
  assign fits_one = wanted <= 4'(PLACES + 1);
  assign fits_two = wanted <= 4'(PLACES + 2);
  assign leaving_one = head_drop || pop || bypass;
  assign leaving_two = head_drop && pop;
  assign space_next = fits_none || (fits_one && leaving_one) || (fits_two && leaving_two);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slice_space <= 1'b0;
      space_previous <= 1'b0;
    end else begin
      slice_space <= space_next;
      space_previous <= slice_space;
    end
  end

  // CHECKS ARMING
  // The checks start after three cycles of reset, since a random start state
  // breaks them before the first reset and the reset itself can start low.
  logic [1:0] reset_cycles = 2'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n && reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end
  end

  // OVERFLOW AND ORDER
  always_ff @(posedge core_clk) begin
    if (core_rst_n && reset_cycles == 2'd3) begin
      buffer_overflow: assert (!(push && buffer_full && !pop));
      places_overflow: assert (held <= 3'(PLACES));
      space_rule: assert (space_next == (slice_space ? (held <= 3'(PLACES - 2)) : (held <= 3'(PLACES - 1))));
      bypass_in_order: assert (!(bypass && !buffer_empty));
    end
  end

  // PLACES WANTED
  // The flag rule keeps wanted below PLACES + 2 after reset, so fits_two never decides
  // space_next. The term is kept as written.
  always_ff @(posedge core_clk) begin
    if (core_rst_n && reset_cycles == 2'd3) begin
      wanted_in_reach: assert (wanted <= 4'(PLACES + 1));
    end
  end

endmodule
