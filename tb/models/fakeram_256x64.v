// Context SRAM model

module fakeram_256x64 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [63:0]  wd_in,
  output reg [63:0]  rd_out
);

  reg [63:0] mem [0:255];
  integer     i;

  // Replace the word on a write; the output is unknown after a write or an idle cycle
  always @(posedge clk) begin
    // Lose every word on an unknown control, as the macro would
    if (ce_in !== 1'b0 && ^{ce_in, we_in, addr_in} === 1'bx) begin
      for (i = 0; i < 256; i = i + 1)
        mem[i] <= {64{1'bx}};
      rd_out <= {64{1'bx}};
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {64{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
