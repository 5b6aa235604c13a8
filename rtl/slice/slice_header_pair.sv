// Two header registers that hold the headers of two neighbouring pipeline stages.
module slice_header_pair
  import mgb_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic first_load,                      // the first stage takes first_data
  input  logic [HEADER_BITS-1:0] first_data,
  input  logic second_load,                     // the second stage takes the first stage's header
  output logic [HEADER_BITS-1:0] first_header,
  output logic [HEADER_BITS-1:0] second_header
);

  logic first_pointer;
  logic second_pointer;
  logic second_next;
  logic target;
  logic [HEADER_BITS-1:0] held [2];

  // POINTERS
  // The second stage takes a header by its pointer, so the header is written
  // once and only the register that takes a new header is clocked. A new
  // header goes to the register that the second stage leaves free.
  assign second_next = second_load ? first_pointer : second_pointer;
  assign target = core_rst_n && !second_next;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      first_pointer <= 1'b0;
      second_pointer <= 1'b1;
    end else begin
      second_pointer <= second_next;
      if (first_load) begin
        first_pointer <= target;
      end
    end
  end

  // REGISTERS
  for (genvar index = 0; index < 2; index++) begin : g_register
    logic register_clk;
    logic [HEADER_BITS-1:0] header;

    mgb_clock_gate u_gate (
      .clk(core_clk),
      .enable(first_load && target == 1'(index)),
      .test_enable(scan_en),
      .gated_clk(register_clk)
    );

    always_ff @(posedge register_clk) begin
      header <= first_data;
    end

    assign held[index] = header;
  end

  assign first_header = held[first_pointer];
  assign second_header = held[second_pointer];

endmodule
