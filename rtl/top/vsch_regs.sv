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
  logic        broadcast;
  logic        commit_request;
  logic        pending;
  logic        local_done;
  logic        read_local;
  logic        write_ctrl;
  logic        write_bank_time;
  logic        write_allowance;
  logic        write_result_limit;
  logic        commit;
  logic [7:0]  write_desc;
  logic        issue;
  logic        issue_broadcast;
  logic        read_id;
  logic        read_ctrl;
  logic        read_bank_time;
  logic        read_allowance;
  logic        read_result_limit;
  logic [7:0]  read_desc;
  logic [2:0]  read_field;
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
  assign broadcast = local_write && (local_word == WORD_BANK_TIME || local_word == WORD_RESULT_LIMIT);
  assign commit_request = local_write && local_word == WORD_COMMIT && access_wdata[0];

  // Register the decoded access, which acts in the next cycle
  // The bridge holds the address and write data until the access is done.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      local_done <= 1'b0;
      read_local <= 1'b0;
      write_ctrl <= 1'b0;
      write_bank_time <= 1'b0;
      write_allowance <= 1'b0;
      write_result_limit <= 1'b0;
      commit <= 1'b0;
      write_desc <= 8'd0;
      issue <= 1'b0;
      issue_broadcast <= 1'b0;
    end else begin
      pending <= access_valid;
      local_done <= access_valid && (local_select || desc_select) && !broadcast && !commit_request;
      read_local <= access_valid && !access_write && (local_select || desc_select);
      write_ctrl <= local_write && local_word == WORD_CTRL;
      write_bank_time <= local_write && local_word == WORD_BANK_TIME;
      write_allowance <= local_write && local_word == WORD_ALLOWANCE;
      write_result_limit <= local_write && local_word == WORD_RESULT_LIMIT;
      commit <= commit_request;
      for (int d = 0; d < 8; d++) begin
        write_desc[d] <= desc_write && desc_index == 3'(d);
      end
      issue <= access_valid && (broadcast || !(local_select || desc_select));
      issue_broadcast <= broadcast;
    end
  end

  // Register the read selects as one-hot codes
  always_ff @(posedge core_clk) begin
    read_id <= local_select && local_word == WORD_ID;
    read_ctrl <= local_select && local_word == WORD_CTRL;
    read_bank_time <= local_select && local_word == WORD_BANK_TIME;
    read_allowance <= local_select && local_word == WORD_ALLOWANCE;
    read_result_limit <= local_select && local_word == WORD_RESULT_LIMIT;
    for (int d = 0; d < 8; d++) begin
      read_desc[d] <= desc_select && desc_index == 3'(d);
    end
    for (int f = 0; f < 3; f++) begin
      read_field[f] <= desc_field == 2'(f);
    end
  end

  // Issue partition accesses and broadcasts on the register bus
  // Nothing is issued in the first cycle of a reset, so that every request
  // travels ahead of the reset tree and no partition sees one in reset.
  assign bus_valid = issue && rst_n;
  assign bus_broadcast = issue_broadcast;
  assign bus_target = {access_addr[9], access_addr[7:6]};
  assign bus_write = access_write;

  always_comb begin
    if (!issue_broadcast) begin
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
      allowance <= 9'd30;
      result_limit <= 32'h2222_2222;
    end else begin
      if (write_ctrl) begin
        enable <= access_wdata[0];
      end
      if (write_bank_time) begin
        bank_time <= access_wdata[5:0];
      end
      if (write_allowance) begin
        allowance <= access_wdata[8:0];
      end
      if (write_result_limit) begin
        result_limit <= access_wdata;
      end
    end
  end

  // Write the shadow descriptors, each field behind its own clock gate
  for (genvar d = 0; d < 8; d++) begin : g_shadow
    logic [2:0]  field_clk;
    logic        kind;
    logic [23:0] base;
    logic [4:0]  log2_buckets;
    logic [31:0] seed;

    for (genvar f = 0; f < 3; f++) begin : g_field
      vsch_clock_gate u_gate (
        .clk         (core_clk),
        .enable      ((write_desc[d] && desc_field == 2'(f)) || !rst_n),
        .test_enable (cg_test),
        .gclk        (field_clk[f])
      );
    end

    always_ff @(posedge field_clk[0]) begin
      if (!rst_n) begin
        kind <= DESC_RESET[61];
        base <= DESC_RESET[60:37];
      end else begin
        kind <= access_wdata[31];
        base <= access_wdata[23:0];
      end
    end

    always_ff @(posedge field_clk[1]) begin
      if (!rst_n) begin
        log2_buckets <= DESC_RESET[36:32];
      end else begin
        log2_buckets <= access_wdata[4:0];
      end
    end

    always_ff @(posedge field_clk[2]) begin
      if (!rst_n) begin
        seed <= DESC_RESET[31:0];
      end else begin
        seed <= access_wdata;
      end
    end

    assign shadow[d] = {kind, base, log2_buckets, seed};
  end

  // Send the eight shadows along the band after a commit, one per cycle
  // The commit completes only after the last one, so no shadow can change
  // while they are sent.
  logic       load_next;
  logic [2:0] load_next_index;
  logic       load_clk;

  assign load_next = commit || (desc_load_valid && !desc_load_last);
  assign load_next_index = commit ? 3'd0 : desc_load_index + 3'd1;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      desc_load_valid <= 1'b0;
      desc_load_index <= 3'd0;
    end else begin
      desc_load_valid <= load_next;
      if (load_next) begin
        desc_load_index <= load_next_index;
      end
    end
  end

  assign desc_load_last = desc_load_index == 3'd7;

  // Register the beat so that the band's first stop starts from a flop
  vsch_clock_gate u_load_gate (
    .clk         (core_clk),
    .enable      (load_next),
    .test_enable (cg_test),
    .gclk        (load_clk)
  );

  always_ff @(posedge load_clk) begin
    desc_load_data <= shadow[load_next_index];
  end

  // Select the read value
  always_comb begin
    read_value = {32{read_id}} & ID_VALUE;
    read_value |= {32{read_ctrl}} & {31'd0, enable};
    read_value |= {32{read_bank_time}} & {26'd0, bank_time};
    read_value |= {32{read_allowance}} & {23'd0, allowance};
    read_value |= {32{read_result_limit}} & result_limit;
    for (int d = 0; d < 8; d++) begin
      read_value |= {32{read_desc[d] && read_field[0]}} & {shadow[d][61], 7'd0, shadow[d][60:37]};
      read_value |= {32{read_desc[d] && read_field[1]}} & {27'd0, shadow[d][36:32]};
      read_value |= {32{read_desc[d] && read_field[2]}} & shadow[d][31:0];
    end
  end

  // Count the partition responses still due
  assign bus_last = bus_rvalid && outstanding == 4'd1;
  assign access_ready = outstanding == 4'd0 && !desc_load_valid && !pending;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      outstanding <= 4'd0;
      access_done <= 1'b0;
    end else begin
      access_done <= local_done || bus_last || (desc_load_valid && desc_load_last);
      if (bus_valid) begin
        outstanding <= issue_broadcast ? 4'd8 : 4'd1;
      end else if (bus_rvalid && outstanding != 4'd0) begin
        outstanding <= outstanding - 4'd1;
      end
    end
  end

  // Hold the read data for the bridge
  logic rdata_clk;

  vsch_clock_gate u_rdata_gate (
    .clk         (core_clk),
    .enable      (read_local || bus_last),
    .test_enable (cg_test),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    access_rdata <= read_local ? read_value : bus_rdata;
  end

endmodule
