// Wrapper of the fakeram7_64x256 macros of the candidate store

module sram_cand #(
  parameter int ADDRESS_BITS = 6
) (
  input  logic clk,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  localparam int BANKS = 1 << (ADDRESS_BITS - 6);

  logic [BANKS-1:0] bank_enable;
  logic [255:0] bank_read_data [BANKS];

  if (BANKS == 1) begin : one_bank
    assign bank_enable = chip_enable;
    assign read_data = bank_read_data[0];
  end else begin : banks
    // The bank of the last access picks the read data, which appears a cycle after it
    logic [ADDRESS_BITS-7:0] read_bank;

    always_ff @(posedge clk) begin
      if (chip_enable)
        read_bank <= address[ADDRESS_BITS-1:6];
    end

    for (genvar b = 0; b < BANKS; b++) begin : select
      assign bank_enable[b] = chip_enable && address[ADDRESS_BITS-1:6] == (ADDRESS_BITS-6)'(b);
    end

    assign read_data = bank_read_data[read_bank];

    for (genvar b = 1; b < BANKS; b++) begin : bank
      fakeram7_64x256 u_macro (
        .rd_out  (bank_read_data[b]),
        .addr_in (address[5:0]),
        .we_in   (write_enable),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (bank_enable[b])
      );
    end
  end

  fakeram7_64x256 u_macro (
    .rd_out  (bank_read_data[0]),
    .addr_in (address[5:0]),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (bank_enable[0])
  );

endmodule
