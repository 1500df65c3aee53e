// Scheduler unit test

module vsch_sched_unit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 28;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [5:0]  bank_time = 6'd28;
  logic        credit_in = 1'b0;
  logic        ins_valid = 1'b0;
  logic [23:0] ins_node = '0;
  logic [7:0]  ins_tag = '0;
  logic        room;
  logic        empty;
  logic [15:0] queued_banks;
  logic [15:0] model_banks;
  logic        req_valid;
  logic [23:0] req_node;
  logic [7:0]  req_tag;
  logic [5:0]  queue_count;

  vsch_sched #(
    .QUEUE_DEPTH(DEPTH)
  ) dut (
    .core_clk   (clk),
    .rst_n      (rst_n),
    .cg_test    (1'b0),
    .bank_time  (bank_time),
    .credit_in  (credit_in),
    .ins_valid  (ins_valid),
    .ins_node   (ins_node),
    .ins_tag    (ins_tag),
    .room       (room),
    .empty      (empty),
    .queued_banks(queued_banks),
    .req_valid  (req_valid),
    .req_node   (req_node),
    .req_tag    (req_tag),
    .queue_count(queue_count)
  );

  always #1 clk = ~clk;

  // Reference state
  logic [31:0] queue_model [$];
  longint      bank_free_at [16];
  int          credits;
  int          link_credits;
  longint      cycle;
  int          errors;
  int          issued;
  logic        expect_valid;
  logic [31:0] expect_entry;
  logic [5:0]  bank_time_used = 6'd28;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 10) $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic run_phase(input int cycles, input int insert_pct, input int credit_pct, input int bank_span);
    for (int n = 0; n < cycles; n++) begin
      // Drive this cycle
      @(negedge clk);
      check(room == (queue_model.size() < DEPTH), $sformatf("room differs %0b %0d %b", room, queue_model.size(), dut.valid_q));
      check(queue_count == 6'(queue_model.size()), "count differs");
      model_banks = '0;
      foreach (queue_model[i]) model_banks[queue_model[i][3:0]] = 1'b1;
      check(queued_banks == model_banks, $sformatf("queued banks %h, expected %h", queued_banks, model_banks));
      ins_valid = room && ($urandom_range(99) < insert_pct);
      ins_node = {20'($urandom), 4'($urandom_range(bank_span - 1))};
      ins_tag = 8'($urandom);
      credit_in = link_credits > 0 && ($urandom_range(99) < credit_pct);
      if (credit_in) link_credits--;

      // Predict the issue of this cycle
      expect_valid = 1'b0;
      if (credits > 0) begin
        foreach (queue_model[i]) begin
          if (!expect_valid && bank_free_at[queue_model[i][3:0]] <= cycle) begin
            expect_valid = 1'b1;
            expect_entry = queue_model[i];
            queue_model.delete(i);
          end
        end
      end
      if (expect_valid) begin
        bank_free_at[expect_entry[3:0]] = cycle + longint'(bank_time_used);
        credits--;
        link_credits++;
      end
      if (credit_in) credits++;
      if (ins_valid) queue_model.push_back({ins_tag, ins_node});

      // The scheduler takes a new bank time one cycle late
      bank_time_used = bank_time;

      // Compare the registered issue
      @(posedge clk);
      #0.5;
      check(req_valid == expect_valid, $sformatf("issue %0b expected %0b credits %0d dut %0d size %0d valid %b", req_valid, expect_valid, credits, dut.credit_q, queue_model.size(), dut.valid_q));
      if (expect_valid && req_valid) begin
        check({req_tag, req_node} == expect_entry, "issued entry is not the oldest ready");
        issued++;
      end
      cycle++;
    end
  endtask

  initial begin
    errors = 0;
    issued = 0;
    credits = 0;
    link_credits = 32;
    cycle = 0;
    foreach (bank_free_at[b]) bank_free_at[b] = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    $display("phase 1: uniform banks, bank time 28");
    run_phase(3000, 60, 50, 16);
    $display("phase 2: four banks, scarce credits");
    run_phase(3000, 80, 20, 4);
    $display("phase 3: bank time 1, back-to-back issue");
    bank_time = 6'd1;
    run_phase(2000, 90, 90, 2);
    $display("phase 4: bank time 63, one bank");
    bank_time = 6'd63;
    run_phase(2000, 30, 70, 1);
    $display("phase 5: drain");
    bank_time = 6'd5;
    run_phase(1500, 0, 100, 16);

    $display("issued %0d requests, %0d errors", issued, errors);
    if (errors == 0 && queue_model.size() == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
