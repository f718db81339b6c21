// Output register with a skid buffer, for a stream whose ready is registered on the far side.
module rast_out_buffer #(
  parameter int WIDTH = 134,
  parameter int SKID  = 2                  // skid entries behind the output register
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             push,           // only while held[SKID] is low
  input  logic [WIDTH-1:0] push_data,
  output logic [SKID:0]    held,           // thermometer count of the entries in use

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             pop;
  logic [SKID:0]    held_behind;          // entry k+1 in use
  logic [WIDTH-1:0] entry_data [SKID+1];

  assign out_valid   = held[0];
  assign pop         = held[0] && out_ready;
  assign held_behind = {1'b0, held[SKID:1]};
  assign out_data    = entry_data[0];

  // ENTRIES
  // On a pop every entry shifts down by one, and the new word goes to the
  // first entry left free. Entry 0 is the output register.
  for (genvar entry = 0; entry <= SKID; entry++) begin : g_entry
    logic             entry_clk;
    logic             load;
    logic [WIDTH-1:0] word;

    if (entry == 0) begin : g_first
      assign load = pop ? (held_behind[0] || push) : (!held[0] && push);
    end else begin : g_rest
      assign load = pop ? (held_behind[entry] || (held[entry] && push)) : (held[entry-1] && !held[entry] && push);
    end

    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (entry == SKID) begin : g_last
      always_ff @(posedge entry_clk) begin
        word <= push_data;
      end
    end else begin : g_shift
      always_ff @(posedge entry_clk) begin
        word <= held_behind[entry] ? entry_data[entry+1] : push_data;
      end
    end

    assign entry_data[entry] = word;
  end

  // COUNT
  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
    end else if (push && !pop) begin
      held <= {held[SKID-1:0], 1'b1};
    end else if (pop && !push) begin
      held <= {1'b0, held[SKID:1]};
    end
  end

endmodule
