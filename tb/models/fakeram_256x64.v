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

  // Stuck cell for the memory BIST test, off unless +sram_fault=MASKS:FROM:TO is given. MASKS has one
  // hex digit per partition, partition 0 last, with the bits of BIST_STATUS[7:4] (key west, context
  // west, key east, context east). A selected macro reads one bit of one word stuck from FROM to TO ns.
  localparam [7:0] FAULT_ADDR = 8'hA5;
  localparam       FAULT_BIT = 21;
  localparam       FAULT_VALUE = 1'b0;

  reg     fault_armed;
  real    fault_from_ns;
  real    fault_to_ns;
  string  fault_text;
  string  fault_path;
  reg [31:0] fault_masks;
  integer fault_from;
  integer fault_to;
  integer fault_partition;
  integer fault_vault;
  integer fault_index;

  initial begin
    fault_armed = 1'b0;
    fault_from_ns = 0.0;
    fault_to_ns = 0.0;
    if ($value$plusargs("sram_fault=%s", fault_text) &&
        $sscanf(fault_text, "%h:%d:%d", fault_masks, fault_from, fault_to) == 3) begin
      // find the partition and the vault in the instance path, which netlists keep as text
      fault_path = $sformatf("%m");
      fault_partition = -1;
      fault_vault = -1;
      for (fault_index = 0; fault_index + 6 < fault_path.len(); fault_index = fault_index + 1) begin
        if (fault_path.substr(fault_index, fault_index + 5) == "u_part" &&
            fault_path[fault_index + 6] >= "0" && fault_path[fault_index + 6] <= "7")
          fault_partition = fault_path[fault_index + 6] - "0";
        if (fault_index + 8 < fault_path.len() && fault_path.substr(fault_index, fault_index + 8) == "u_vault_w")
          fault_vault = 0;
        if (fault_index + 8 < fault_path.len() && fault_path.substr(fault_index, fault_index + 8) == "u_vault_e")
          fault_vault = 1;
      end
      if (fault_partition >= 0 && fault_vault >= 0)
        fault_armed = fault_masks[4 * fault_partition + 2 * fault_vault + 1];
      fault_from_ns = fault_from;
      fault_to_ns = fault_to;
      if (fault_armed)
        $display("%m: context SRAM reads bit %0d of word %0d as %0d from %0d to %0d ns", FAULT_BIT, FAULT_ADDR, FAULT_VALUE,
                 fault_from, fault_to);
    end
  end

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
    end else if (ce_in && fault_armed && addr_in == FAULT_ADDR && $realtime >= fault_from_ns && $realtime < fault_to_ns) begin
      rd_out <= mem[addr_in];
      rd_out[FAULT_BIT] <= FAULT_VALUE;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
