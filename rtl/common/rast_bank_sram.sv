// Wrapper of one 256x128 single-port bin SRAM macro, with its input pins registered beside it.
module rast_bank_sram (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data          // two cycles after the request
);

  // PIN REGISTERS
  logic         enable_pin;
  logic         write_pin;
  logic [7:0]   address_pin;
  logic [127:0] data_pin;
  logic         data_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_pin <= 1'b0;
      write_pin  <= 1'b0;
    end else begin
      enable_pin <= enable;
      write_pin  <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    address_pin <= address;
  end

  rast_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (reset || write_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_pin <= write_data;
  end

  // MACRO
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable_pin),
    .we_in   (write_pin),
    .addr_in (address_pin),
    .wd_in   (data_pin),
    .rd_out  (read_data)
  );

endmodule
