// Chain port with west skid buffer, tap and two-entry east output stage.
module rast_chain_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_pin,          // tile pin, ahead of the registered reset
  input  logic         open,             // reset sweep finished
  input  logic [135:0] chain_in_data,
  input  logic         chain_in_valid,
  output logic         chain_in_ready,
  output logic [135:0] chain_out_data,
  output logic         chain_out_valid,
  input  logic         chain_out_ready,
  output logic         tap_push,
  output logic [129:0] tap_data,
  input  logic         tap_room           // record FIFO has a free entry
);

  // WEST SKID BUFFER
  logic [135:0] head_data;
  logic         head_valid;
  logic [135:0] spare_data;
  logic         spare_valid;
  logic         west_push;
  logic         head_load;
  logic         spare_valid_next;

  // TAP
  logic         broadcast;
  logic         local_hop;
  logic         to_fifo;
  logic         to_east;
  logic         take;
  logic         east_push;
  logic [2:0]   east_hop;
  logic [135:0] east_flit;

  // EAST STAGE
  logic [135:0] east_spare_data;
  logic         east_spare_valid;
  logic         east_take;
  logic         out_load;

  assign west_push = chain_in_valid && chain_in_ready;

  // Head decode and routing
  assign broadcast = head_data[133];
  assign local_hop = head_data[132:130] == 3'd0;
  assign to_fifo = broadcast || local_hop;
  assign to_east = broadcast || !local_hop;

  // A broadcast flit leaves only when both sides can take it.
  assign take = head_valid && (!to_fifo || tap_room) && (!to_east || !east_spare_valid);

  assign tap_push = take && to_fifo;
  assign tap_data = head_data[129:0];

  assign east_push = take && to_east;
  assign east_hop = broadcast ? head_data[132:130] : head_data[132:130] - 3'd1;
  assign east_flit = {head_data[135:133], east_hop, head_data[129:0]};

  // West skid update
  assign head_load = !head_valid || take;
  assign spare_valid_next = !head_load && (spare_valid || west_push);

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= spare_valid ? spare_data : chain_in_data;
    end
    if (!spare_valid) begin
      spare_data <= chain_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid  <= !head_load || spare_valid || west_push;
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rst_pin) begin
      chain_in_ready <= 1'b0;
    end else begin
      chain_in_ready <= open && !spare_valid_next;
    end
  end

  // East stage update
  assign east_take = chain_out_valid && chain_out_ready;
  assign out_load = !chain_out_valid || east_take;

  always_ff @(posedge clk) begin
    if (out_load) begin
      chain_out_data <= east_spare_valid ? east_spare_data : east_flit;
    end
    if (!east_spare_valid) begin
      east_spare_data <= east_flit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      east_spare_valid <= 1'b0;
    end else begin
      east_spare_valid <= !out_load && (east_spare_valid || east_push);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rst_pin) begin
      chain_out_valid <= 1'b0;
    end else begin
      chain_out_valid <= !out_load || east_spare_valid || east_push;
    end
  end

  // ASSERTIONS
  west_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    west_push |-> !spare_valid);

  east_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    east_push |-> !east_spare_valid);

endmodule
