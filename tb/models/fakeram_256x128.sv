// ============================================================================
// fakeram_256x128.sv : simulation model of the 256x128 SRAM macro
// ============================================================================

// Read data is valid for one cycle after an access and unknown otherwise. A
// write returns the old entry and replaces the whole entry, unlike the kit's
// model, which ORs the new data into the old.
module fakeram_256x128 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [127:0]   wd_in,
  output logic [127:0]   rd_out
);

  logic [127:0]   memory [0:255];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
