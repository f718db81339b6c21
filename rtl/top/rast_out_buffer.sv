// Output register with a two-entry skid buffer, for a stream whose ready is registered on the far side.
module rast_out_buffer #(
  parameter int WIDTH = 134
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             push,           // only while held[2] is low
  input  logic [WIDTH-1:0] push_data,
  output logic [2:0]       held,           // thermometer count of the entries in use

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             pop;
  logic [WIDTH-1:0] skid_first;
  logic [WIDTH-1:0] skid_second;
  logic             load_head;
  logic             load_first;
  logic             load_second;
  logic             head_from_push;
  logic             first_from_push;
  logic             head_clk;
  logic             first_clk;
  logic             second_clk;

  assign out_valid = held[0];
  assign pop       = held[0] && out_ready;

  // ENTRY LOADS
  // The head shifts from the first skid entry on a pop, or takes the new word
  // when it is the only entry left.
  assign head_from_push  = !held[1];
  assign load_head       = pop ? (held[1] || push) : (!held[0] && push);
  assign first_from_push = pop ? !held[2] : 1'b1;
  assign load_first      = pop ? (held[2] || (held[1] && push)) : (held[0] && !held[1] && push);
  assign load_second     = push && (pop ? held[2] : (held[1] && !held[2]));

  rast_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (reset || load_head),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  rast_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (reset || load_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  rast_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (reset || load_second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= head_from_push ? push_data : skid_first;
  end

  always_ff @(posedge first_clk) begin
    skid_first <= first_from_push ? push_data : skid_second;
  end

  always_ff @(posedge second_clk) begin
    skid_second <= push_data;
  end

  // COUNT
  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 3'b000;
    end else if (push && !pop) begin
      held <= {held[1:0], 1'b1};
    end else if (pop && !push) begin
      held <= {1'b0, held[2:1]};
    end
  end

endmodule
