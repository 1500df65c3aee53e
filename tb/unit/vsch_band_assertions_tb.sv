// Band assertion cases

module vsch_band_assertions_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [7:0]  stop_rst_n = '1;

  // lane buffer and band FIFO
  logic        lane_in_valid = 1'b0;
  logic        lane_in_ready;
  logic [7:0]  lane_in_data = '0;
  logic        lane_out_valid;
  logic        lane_out_pop = 1'b0;
  logic [7:0]  lane_out_data;
  logic        fifo_in_valid = 1'b0;
  logic        fifo_in_ready;
  logic [7:0]  fifo_in_data = '0;
  logic        fifo_out_valid;
  logic        fifo_out_pop = 1'b0;
  logic [7:0]  fifo_out_data;

  // result queue
  logic        queue_in_valid = 1'b0;
  logic [54:0] queue_in_data = '0;
  logic        queue_out_valid;
  logic        queue_out_pop = 1'b0;
  logic [54:0] queue_out_data;

  // side buffer
  logic       side_in_valid = 1'b0;
  logic       side_in_ready;
  logic [7:0] side_in_data = '0;
  logic       side_head_valid;
  logic [7:0] side_head_data;
  logic       side_head_pop = 1'b0;
  logic       side_second_valid;
  logic [7:0] side_second_data;
  logic       side_second_pop = 1'b0;

  // local buffer
  logic       local_in_valid = 1'b0;
  logic       local_in_ready;
  logic [7:0] local_in_data = '0;
  logic [2:0] local_valid;
  logic [7:0] local_data [3];
  logic [2:0] local_older;
  logic [2:0] local_pop = '0;

  // band descriptor load
  logic        load_valid = 1'b0;
  logic [2:0]  load_index = '0;
  logic        load_last = 1'b0;
  logic [61:0] load_data = '0;

  logic [7:0]       lk_req_ready;
  logic [7:0]       lk_res_valid;
  logic [8*48-1:0]  lk_res_data;
  logic [7:0]       prq_valid;
  logic [8*173-1:0] prq_data;
  logic [63:0]      prs_credit;

  string case_name = "legal";
  int    errors = 0;

  vsch_lane_buffer #(
    .WIDTH (8)
  ) u_lane (
    .core_clk      (clk),
    .rst_n         (rst_n),
    .cg_test       (1'b0),
    .in_valid      (lane_in_valid),
    .in_ready      (lane_in_ready),
    .in_ready_next (),
    .in_data       (lane_in_data),
    .out_valid     (lane_out_valid),
    .out_pop       (lane_out_pop),
    .out_data      (lane_out_data)
  );

  vsch_side_buffer #(
    .WIDTH (8)
  ) u_side (
    .core_clk      (clk),
    .rst_n         (rst_n),
    .cg_test       (1'b0),
    .in_valid      (side_in_valid),
    .in_ready      (side_in_ready),
    .in_ready_next (),
    .in_data       (side_in_data),
    .head_valid    (side_head_valid),
    .head_data     (side_head_data),
    .head_pop      (side_head_pop),
    .second_valid  (side_second_valid),
    .second_data   (side_second_data),
    .second_pop    (side_second_pop)
  );

  vsch_local_buffer #(
    .WIDTH (8)
  ) u_local (
    .core_clk      (clk),
    .rst_n         (rst_n),
    .cg_test       (1'b0),
    .in_valid      (local_in_valid),
    .in_ready      (local_in_ready),
    .in_ready_next (),
    .in_data       (local_in_data),
    .entry_valid   (local_valid),
    .entry_data    (local_data),
    .entry_older   (local_older),
    .entry_pop     (local_pop)
  );

  vsch_band_fifo #(
    .WIDTH (8),
    .DEPTH (2)
  ) u_fifo (
    .core_clk  (clk),
    .rst_n     (rst_n),
    .cg_test   (1'b0),
    .in_valid  (fifo_in_valid),
    .in_ready  (fifo_in_ready),
    .in_data   (fifo_in_data),
    .out_valid (fifo_out_valid),
    .out_pop   (fifo_out_pop),
    .out_data  (fifo_out_data)
  );

  vsch_result_queue u_queue (
    .core_clk  (clk),
    .rst_n     (rst_n),
    .cg_test   (1'b0),
    .in_valid  (queue_in_valid),
    .in_data   (queue_in_data),
    .out_head_valid   (queue_out_valid),
    .out_head_data    (queue_out_data),
    .out_head_pop     (queue_out_pop),
    .out_second_valid (),
    .out_second_data  (),
    .out_second_pop   (1'b0)
  );

  vsch_band u_band (
    .core_clk        (clk),
    .cg_test         (1'b0),
    .stop_rst_n      (stop_rst_n),
    .lk_req_valid    ('0),
    .lk_req_ready    (lk_req_ready),
    .lk_req_data     ('0),
    .lk_res_valid    (lk_res_valid),
    .lk_res_ready    ('0),
    .lk_res_data     (lk_res_data),
    .prq_valid       (prq_valid),
    .prq_data        (prq_data),
    .prq_ready       ('0),
    .prs_valid       ('0),
    .prs_data        ('0),
    .prs_credit      (prs_credit),
    .enable          (1'b0),
    .allowance       (9'd30),
    .desc_load_valid (load_valid),
    .desc_load_index (load_index),
    .desc_load_last  (load_last),
    .desc_load_data  (load_data)
  );

  always #0.476 clk = ~clk;

  // Drive on the falling edge, away from the sampling edge
  task automatic step(input int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic check(input bit good, input string text);
    if (!good) begin
      errors++;
      $error("%s", text);
    end
  endtask

  // Hold the reset for 21 cycles, the core reset's minimum of 20 ns at the stops
  task automatic reset();
    step();
    rst_n = 1'b0;
    stop_rst_n = '0;
    step(21);
    rst_n = 1'b1;
    stop_rst_n = '1;
    step(4);
    $display("reset released");
  endtask

  // Send one descriptor load, beat by beat, with an optional idle cycle before one beat
  task automatic load(input int beats, input int last_beat, input int gap_before);
    for (int beat = 0; beat < beats; beat++) begin
      if (beat == gap_before) begin
        load_valid = 1'b0;
        load_last = 1'b0;
        step();
      end
      load_valid = 1'b1;
      load_index = 3'(beat);
      load_last = beat == last_beat;
      load_data = {$urandom(), $urandom()};
      step();
    end
    load_valid = 1'b0;
    load_last = 1'b0;
    step();
  endtask

  task automatic pop_lane();
    lane_out_pop = 1'b1;
    step();
    lane_out_pop = 1'b0;
  endtask

  // Fill the side buffer, take the second entry first, then the head
  task automatic side_legal();
    for (int i = 0; i < 2; i++) begin
      side_in_valid = 1'b1;
      side_in_data = 8'(40 + i);
      step();
    end
    side_in_valid = 1'b0;
    step();
    check(side_head_valid === 1'b1 && side_second_valid === 1'b1, "side buffer did not hold two entries");
    check(side_second_data === 8'd41, $sformatf("side buffer second entry %0d, meant 41", side_second_data));
    side_second_pop = 1'b1;
    step();
    side_second_pop = 1'b0;
    check(side_head_data === 8'd40 && side_second_valid === 1'b0, "side buffer lost its head on a pop behind it");
    side_head_pop = 1'b1;
    step();
    side_head_pop = 1'b0;
    check(side_head_valid === 1'b0, "side buffer not empty after two pops");
  endtask

  // Fill the local buffer, take the middle entry, then refill it while the
  // oldest leaves; each entry keeps its slot and the age bits follow
  task automatic local_legal();
    for (int i = 0; i < 3; i++) begin
      check(local_in_ready === 1'b1, $sformatf("local buffer not ready for entry %0d", i));
      local_in_valid = 1'b1;
      local_in_data = 8'(60 + i);
      step();
    end
    local_in_valid = 1'b0;
    step();
    check(local_valid === 3'b111 && local_in_ready === 1'b0 && local_older === 3'b111,
          "local buffer did not hold three entries, oldest first");
    local_pop = 3'b010;
    step();
    local_pop = '0;
    check(local_valid === 3'b101 && local_data[0] === 8'd60 && local_data[2] === 8'd62 && local_older[1] === 1'b1,
          "local buffer moved its entries on a pop in the middle");
    local_pop = 3'b001;
    local_in_valid = 1'b1;
    local_in_data = 8'd63;
    step();
    local_in_valid = 1'b0;
    local_pop = '0;
    check(local_valid === 3'b110 && local_data[1] === 8'd63 && local_data[2] === 8'd62 && local_older[2] === 1'b0,
          "local buffer lost its age order on a pop with a push");
    local_pop = 3'b110;
    step();
    local_pop = '0;
    check(local_valid === 3'b000, "local buffer not empty after its pops");
  endtask

  task automatic pop_local();
    local_pop = 3'b100;
    step();
    local_pop = '0;
  endtask

  task automatic pop_side();
    side_second_pop = 1'b1;
    step();
    side_second_pop = 1'b0;
  endtask

  task automatic pop_fifo();
    fifo_out_pop = 1'b1;
    step();
    fifo_out_pop = 1'b0;
  endtask

  task automatic fill_queue(input int results);
    for (int r = 0; r < results; r++) begin
      queue_in_valid = 1'b1;
      queue_in_data = 55'(r + 1);
      step();
    end
    queue_in_valid = 1'b0;
  endtask

  // Use every unit within its rules, once with the same breaks before the first reset
  task automatic legal();
    int taken;

    // break each rule before any reset, where the checks must stay off
    pop_lane();
    pop_fifo();
    pop_side();
    pop_local();
    load(4, 3, -1);

    // a low pulse shorter than a reset, as the reset tree gives at
    // power-up, must not turn the checks on
    rst_n = 1'b0;
    stop_rst_n = '0;
    step(4);
    rst_n = 1'b1;
    stop_rst_n = '1;
    step();
    pop_lane();
    pop_fifo();
    pop_side();
    pop_local();
    load(4, 3, -1);
    reset();

    // fill the side buffer and empty it from behind
    side_legal();

    // fill and empty the lane buffer
    for (int k = 0; k < 2; k++) begin
      check(lane_in_ready === 1'b1, $sformatf("lane buffer not ready for entry %0d", k));
      lane_in_valid = 1'b1;
      lane_in_data = 8'(8'hA0 + k);
      step();
    end
    lane_in_valid = 1'b0;
    step();
    for (int k = 0; k < 2; k++) begin
      check(lane_out_valid === 1'b1 && lane_out_data === 8'(8'hA0 + k), $sformatf("lane buffer entry %0d lost", k));
      pop_lane();
    end
    check(lane_out_valid === 1'b0, "lane buffer not empty after two pops");

    // the local buffer
    local_legal();

    // fill and empty the band FIFO
    for (int k = 0; k < 2; k++) begin
      check(fifo_in_ready === 1'b1, $sformatf("band FIFO not ready for entry %0d", k));
      fifo_in_valid = 1'b1;
      fifo_in_data = 8'(8'hB0 + k);
      step();
    end
    fifo_in_valid = 1'b0;
    step();
    for (int k = 0; k < 2; k++) begin
      check(fifo_out_valid === 1'b1 && fifo_out_data === 8'(8'hB0 + k), $sformatf("band FIFO entry %0d lost", k));
      pop_fifo();
    end
    check(fifo_out_valid === 1'b0, "band FIFO not empty after two pops");

    // write the result queue full, then read it out in order
    fill_queue(16);
    step(2);
    taken = 0;
    while (queue_out_valid === 1'b1 && taken < 20) begin
      check(queue_out_data === 55'(taken + 1), $sformatf("result queue gave %0d as result %0d", queue_out_data, taken + 1));
      queue_out_pop = 1'b1;
      step();
      queue_out_pop = 1'b0;
      taken++;
    end
    check(taken == 16, $sformatf("result queue gave %0d of 16 results", taken));

    // two whole descriptor loads
    load(8, 7, -1);
    load(8, 7, -1);
    step(4);
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    $display("band assertions: case %s", case_name);
    case (case_name)
      "legal": legal();
      "lane_pop": begin
        reset();
        pop_lane();
      end
      "fifo_pop": begin
        reset();
        pop_fifo();
      end
      "side_pop": begin
        reset();
        pop_side();
      end
      "local_pop": begin
        reset();
        pop_local();
      end
      "local_full": begin
        reset();
        local_in_valid = 1'b1;
        step(3);
        force u_local.in_ready = 1'b1;
        step(2);
        release u_local.in_ready;
        local_in_valid = 1'b0;
      end
      "queue_overflow": begin
        reset();
        fill_queue(17);
      end
      "load_last": begin
        reset();
        load(4, 3, -1);
      end
      "load_gap": begin
        reset();
        load(8, 7, 2);
      end
      default: check(0, $sformatf("unknown case %s", case_name));
    endcase
    step(4);
    if (case_name == "legal" && errors == 0)
      $display("CASE PASS %s", case_name);
    else if (case_name == "legal")
      $display("CASE FAIL %s: %0d errors", case_name, errors);
    else
      $display("CASE END %s: the rule was broken and the run went on", case_name);
    $finish;
  end

endmodule
