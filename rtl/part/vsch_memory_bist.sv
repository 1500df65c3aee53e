// Memory BIST, March C-

module vsch_memory_bist (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         idle_west,
  input  logic         idle_east,
  input  logic [127:0] key_rdata_west,
  input  logic [63:0]  ctx_rdata_west,
  input  logic [127:0] key_rdata_east,
  input  logic [63:0]  ctx_rdata_east,
  output logic         adm_close,
  output logic         bist_mode,
  output logic         bist_ce,
  output logic         bist_we,
  output logic [7:0]   bist_addr,
  output logic         bist_wbit,
  output logic [7:0]   status
);

  // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       waiting;
  logic       running;
  logic       done;
  logic [3:0] fail;
  logic [1:0] settle;
  logic       idle_west_seen;
  logic       idle_east_seen;
  logic [2:0] element;
  logic       phase;
  logic [2:0] element_next;
  logic       phase_next;
  logic [7:0] addr_next;
  logic       active_next;
  logic       single_op;
  logic       downward;
  logic       last_addr;
  logic       compare_valid;
  logic       compare_bit;
  logic [3:0] mismatch;

  // Register the vault idle flags
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      idle_west_seen <= 1'b0;
      idle_east_seen <= 1'b0;
    end else begin
      idle_west_seen <= idle_west;
      idle_east_seen <= idle_east;
    end
  end

  // Step through the elements, one SRAM access per cycle
  assign single_op = (element == 3'd0) | (element == LAST_ELEMENT);
  assign downward  = (element == 3'd3) | (element == 3'd4);
  assign last_addr = downward ? (bist_addr == 8'd0) : (bist_addr == 8'd255);

  always_comb begin
    element_next = element;
    phase_next   = 1'b0;
    addr_next    = bist_addr;
    active_next  = bist_ce;
    if (!single_op && !phase) begin
      phase_next = 1'b1;
    end else if (!last_addr) begin
      addr_next = downward ? bist_addr - 8'd1 : bist_addr + 8'd1;
    end else if (element == LAST_ELEMENT) begin
      active_next = 1'b0;
    end else begin
      element_next = element + 3'd1;
      addr_next    = (element_next == 3'd3 || element_next == 3'd4) ? 8'd255 : 8'd0;
    end
  end

  // Run the controller
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      waiting   <= 1'b0;
      running   <= 1'b0;
      done      <= 1'b0;
      settle    <= '0;
      element   <= '0;
      phase     <= 1'b0;
      bist_ce   <= 1'b0;
      bist_we   <= 1'b0;
      bist_addr <= '0;
      bist_wbit <= 1'b0;
    end else if (start && !waiting && !running) begin
      waiting <= 1'b1;
      done    <= 1'b0;
      settle  <= 2'd3;
    end else if (waiting && settle != 2'd0) begin
      settle <= settle - 2'd1;
    end else if (waiting && idle_west_seen && idle_east_seen) begin
      // Start with up w0 at address 0
      waiting   <= 1'b0;
      running   <= 1'b1;
      element   <= 3'd0;
      phase     <= 1'b0;
      bist_ce   <= 1'b1;
      bist_we   <= 1'b1;
      bist_addr <= 8'd0;
      bist_wbit <= 1'b0;
    end else if (running && bist_ce) begin
      element   <= element_next;
      phase     <= phase_next;
      bist_ce   <= active_next;
      bist_addr <= addr_next;
      bist_we   <= (element_next == 3'd0) | phase_next;
      bist_wbit <= phase_next ? (element_next == 3'd1 || element_next == 3'd3) : (element_next == 3'd2 || element_next == 3'd4);
    end else if (running && !compare_valid) begin
      running <= 1'b0;
      done    <= 1'b1;
    end
  end

  // Compare the read data in the cycle after each read
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_bit   <= 1'b0;
    end else begin
      compare_valid <= bist_ce & ~bist_we;
      compare_bit   <= bist_wbit;
    end
  end

  assign mismatch[0] = key_rdata_west != {128{compare_bit}};
  assign mismatch[1] = ctx_rdata_west != {64{compare_bit}};
  assign mismatch[2] = key_rdata_east != {128{compare_bit}};
  assign mismatch[3] = ctx_rdata_east != {64{compare_bit}};

  // Collect failures per SRAM until the next start
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start && !waiting && !running) begin
      fail <= '0;
    end else if (compare_valid) begin
      fail <= fail | mismatch;
    end
  end

  assign adm_close = waiting | running;
  assign bist_mode = running;
  assign status    = {fail, 1'b0, done, running, waiting};

endmodule
