// Eight-entry record FIFO between the tap and setup, with the head held in a register.
module rast_record_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         push,
  input  logic [129:0] push_data,
  output logic         room,
  output logic         head_valid,
  output logic [129:0] head_data,
  input  logic         pop
);

  // HEAD REGISTER AND SEVEN-ENTRY STORE
  logic [129:0] store [7];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   store_count;
  logic         store_empty;
  logic         head_load;
  logic         store_read;
  logic [129:0] store_head;

  assign room = !(head_valid && store_count == 3'd7);
  assign store_empty = store_count == 3'd0;
  assign head_load = !head_valid || pop;

  // A pushed flit is always written to the store, also when it passes straight to the head,
  // so the store's write enables do not wait for pop.
  assign store_read = head_load && (!store_empty || push);

  // Store read select (pointer code 7 is unused)
  always_comb begin
    store_head = store[0];
    for (int index = 1; index < 7; index++) begin
      if (read_pointer == 3'(index)) begin
        store_head = store[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      store[write_pointer] <= push_data;
    end
    if (head_load) begin
      head_data <= store_empty ? push_data : store_head;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid    <= 1'b0;
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      store_count   <= 3'd0;
    end else begin
      head_valid  <= !head_load || !store_empty || push;
      store_count <= store_count + {2'b00, push} - {2'b00, store_read};
      if (push) begin
        write_pointer <= (write_pointer == 3'd6) ? 3'd0 : write_pointer + 3'd1;
      end
      if (store_read) begin
        read_pointer <= (read_pointer == 3'd6) ? 3'd0 : read_pointer + 3'd1;
      end
    end
  end

  // ASSERTIONS
  push_has_room: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    push |-> room);

  pop_has_head: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pop |-> head_valid);

endmodule
