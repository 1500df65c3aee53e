// Core register block

module vsch_regs (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         cg_test,
  input  logic         access_valid,
  input  logic [9:0]   access_addr,
  input  logic         access_write,
  input  logic [31:0]  access_wdata,
  output logic         access_ready,
  output logic         access_done,
  output logic [31:0]  access_rdata,
  output logic         bus_valid,
  output logic         bus_broadcast,
  output logic [2:0]   bus_target,
  output logic         bus_write,
  output logic [3:0]   bus_addr,
  output logic [31:0]  bus_wdata,
  input  logic         bus_rvalid,
  input  logic [31:0]  bus_rdata,
  output logic         enable,
  output logic [8:0]   allowance,
  output logic         desc_load_valid,
  output logic [2:0]   desc_load_index,
  output logic         desc_load_last,
  output logic [61:0]  desc_load_data
);

  localparam logic [31:0] ID_VALUE = 32'h5653_4348;

  localparam logic [5:0] WORD_ID = 6'd0;
  localparam logic [5:0] WORD_CTRL = 6'd1;
  localparam logic [5:0] WORD_COMMIT = 6'd2;
  localparam logic [5:0] WORD_BANK_TIME = 6'd3;
  localparam logic [5:0] WORD_ALLOWANCE = 6'd4;
  localparam logic [5:0] WORD_RESULT_LIMIT = 6'd5;

  localparam logic [3:0] PART_BANK_TIME = 4'd9;
  localparam logic [3:0] PART_RESULT_LIMIT = 4'd10;

  localparam logic [61:0] DESC_RESET = {1'b0, 24'd0, 5'd4, 32'hFFFF_FFFF};

  logic        local_select;
  logic        desc_select;
  logic [5:0]  local_word;
  logic [2:0]  desc_index;
  logic [1:0]  desc_field;
  logic        local_write;
  logic        desc_write;
  logic        commit;
  logic        broadcast;
  logic [5:0]  bank_time;
  logic [31:0] result_limit;
  logic [31:0] read_value;
  logic [3:0]  outstanding;
  logic        bus_last;

  logic [61:0] shadow [8];

  // Decode the word address
  assign local_select = access_addr[9:6] == 4'h0;
  assign desc_select = access_addr[9:6] == 4'h1;
  assign local_word = access_addr[5:0];
  assign desc_index = access_addr[4:2];
  assign desc_field = access_addr[1:0];

  assign local_write = access_valid && access_write && local_select;
  assign desc_write = access_valid && access_write && desc_select;
  assign commit = local_write && local_word == WORD_COMMIT && access_wdata[0];

  // Copy BANK_TIME and RESULT_LIMIT writes to every partition
  assign broadcast = local_write && (local_word == WORD_BANK_TIME || local_word == WORD_RESULT_LIMIT);

  // Issue partition accesses and broadcasts on the register bus
  // Nothing is issued in the first cycle of a reset, so that every request
  // travels ahead of the reset tree and no partition sees one in reset.
  assign bus_valid = access_valid && rst_n && (broadcast || !(local_select || desc_select));
  assign bus_broadcast = broadcast;
  assign bus_target = {access_addr[9], access_addr[7:6]};
  assign bus_write = access_write;

  always_comb begin
    if (!local_select) begin
      bus_addr = access_addr[3:0];
      bus_wdata = access_wdata;
    end else if (local_word == WORD_BANK_TIME) begin
      bus_addr = PART_BANK_TIME;
      bus_wdata = {26'd0, access_wdata[5:0]};
    end else begin
      bus_addr = PART_RESULT_LIMIT;
      bus_wdata = access_wdata;
    end
  end

  // Write the core registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      bank_time <= 6'd28;
      allowance <= 9'd32;
      result_limit <= 32'h2222_2222;
    end else if (local_write) begin
      if (local_word == WORD_CTRL) begin
        enable <= access_wdata[0];
      end
      if (local_word == WORD_BANK_TIME) begin
        bank_time <= access_wdata[5:0];
      end
      if (local_word == WORD_ALLOWANCE) begin
        allowance <= access_wdata[8:0];
      end
      if (local_word == WORD_RESULT_LIMIT) begin
        result_limit <= access_wdata;
      end
    end
  end

  // Write the shadow descriptors, each behind its own clock gate
  for (genvar d = 0; d < 8; d++) begin : g_shadow
    logic        select;
    logic        gated_clk;
    logic        kind;
    logic [23:0] base;
    logic [4:0]  log2_buckets;
    logic [31:0] seed;

    assign select = desc_write && desc_index == d;

    vsch_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (select || !rst_n),
      .test_enable (cg_test),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        kind <= DESC_RESET[61];
        base <= DESC_RESET[60:37];
        log2_buckets <= DESC_RESET[36:32];
        seed <= DESC_RESET[31:0];
      end else if (select) begin
        if (desc_field == 2'd0) begin
          kind <= access_wdata[31];
          base <= access_wdata[23:0];
        end
        if (desc_field == 2'd1) begin
          log2_buckets <= access_wdata[4:0];
        end
        if (desc_field == 2'd2) begin
          seed <= access_wdata;
        end
      end
    end

    assign shadow[d] = {kind, base, log2_buckets, seed};
  end

  // Send the eight shadows along the band after a commit, one per cycle
  // The commit completes only after the last one, so no shadow can change
  // while they are sent.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      desc_load_valid <= 1'b0;
      desc_load_index <= 3'd0;
    end else if (commit) begin
      desc_load_valid <= 1'b1;
      desc_load_index <= 3'd0;
    end else if (desc_load_valid) begin
      desc_load_valid <= !desc_load_last;
      desc_load_index <= desc_load_index + 3'd1;
    end
  end

  assign desc_load_last = desc_load_index == 3'd7;
  assign desc_load_data = shadow[desc_load_index];

  // Select the read value
  always_comb begin
    if (local_select) begin
      unique case (local_word)
        WORD_ID:           read_value = ID_VALUE;
        WORD_CTRL:         read_value = {31'd0, enable};
        WORD_BANK_TIME:    read_value = {26'd0, bank_time};
        WORD_ALLOWANCE:    read_value = {23'd0, allowance};
        WORD_RESULT_LIMIT: read_value = result_limit;
        default:           read_value = 32'd0;
      endcase
    end else begin
      unique case (desc_field)
        2'd0:    read_value = {shadow[desc_index][61], 7'd0, shadow[desc_index][60:37]};
        2'd1:    read_value = {27'd0, shadow[desc_index][36:32]};
        default: read_value = shadow[desc_index][31:0];
      endcase
    end
  end

  // Count the partition responses still due
  assign bus_last = bus_rvalid && outstanding == 4'd1;
  assign access_ready = outstanding == 4'd0 && !desc_load_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      outstanding <= 4'd0;
      access_done <= 1'b0;
    end else begin
      access_done <= (access_valid && !bus_valid && !commit) || bus_last || (desc_load_valid && desc_load_last);
      if (bus_valid) begin
        outstanding <= broadcast ? 4'd8 : 4'd1;
      end else if (bus_rvalid && outstanding != 4'd0) begin
        outstanding <= outstanding - 4'd1;
      end
    end
  end

  // Hold the read data for the bridge
  always_ff @(posedge core_clk) begin
    if (access_valid && !bus_valid) begin
      access_rdata <= read_value;
    end else if (bus_last) begin
      access_rdata <= bus_rdata;
    end
  end

endmodule
