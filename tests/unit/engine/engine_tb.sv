module engine_tb;
  import sed_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  // DUT CLOCK
  // With +gate the engine's clock runs only in cycles after clk_req was 1, like the unit clock gate.
  logic clk_req;
  logic gate_open = 1'b1;
  logic dut_clk;
  int gating;
  int gated_cycles = 0;

  always @(negedge clk)
    gate_open <= (gating == 0) || clk_req || rst;

  assign dut_clk = clk & gate_open;

  always @(posedge clk)
    if (!gate_open)
      gated_cycles++;

  logic [127:0] buffer [0:1023];
  logic [63:0] context_words [0:127];
  logic [39:0] expected [0:4095];
  string prefix;
  int hevc, start_byte, end_byte, first, width, height, merge, element_count, bin_total;
  int end_shift;                                  // +end_shift moves the expected data end, to see the check fail
  int expect_status, expect_cause, expect_id, grant_rate, limit, limit_release;
  int quiesce_mode, squash_at, reset_at, late_end, owner, other_init, checkpoint_mode, end_index_other;
  int job_number = 0;
  int wpp;
  int job_cycles;
  int jobs_expected = 1;
  int expect_last_plusarg;
  int launch_cycle = 0;

  // DUT PORTS
  logic launch_valid;
  logic launch_ready;
  launch_t launch;
  logic squash = 1'b0;
  logic quiesce_req = 1'b0;
  logic nal_end_valid = 1'b0;
  nal_end_t nal_end = '0;
  logic cl_gnt;
  logic cl_rvalid;
  logic [15:0] write_wpos = 16'd1000;             // with +late_end, the last word comes with the NAL end
  logic [127:0] cl_rdata;
  logic [15:0] ctu_limit;
  logic [15:0] progress;
  logic [19:0] decode_bytes;
  logic done_valid;
  done_t done;
  logic busy;
  logic rd_req;
  logic [15:0] rd_wpos;
  logic rd_gnt;
  logic rd_valid;
  logic [127:0] rd_data;
  logic init_req;
  init_req_t init_req_info;
  logic init_gnt;
  logic init_valid;
  logic [2:0] init_engine;
  logic [6:0] init_word;
  logic [62:0] init_data;
  logic init_last;
  logic cl_req;
  logic cl_we;
  logic [7:0] cl_addr;
  logic [127:0] cl_wdata;
  logic elem_valid;
  elem_t elem;
  logic err_valid;
  logic [3:0] err_cause;
  logic [7:0] err_id;
  logic [15:0] err_addr;
  logic range_fail;
  logic [15:0] range_fail_addr;
  logic rec_valid;
  record_t rec;
  logic quiesce_ack;

  sed_engine u_dut (
    .clk(dut_clk), .rst(rst), .engine_id(3'd1),
    .launch_valid(launch_valid), .launch_ready(launch_ready), .launch(launch),
    .squash(squash), .ctu_limit(ctu_limit), .row_end_valid(1'b0), .row_end('0), .row_end_near(1'b0), .progress(progress), .decode_bytes(decode_bytes),
    .done_valid(done_valid), .done(done), .busy(busy),
    .nal_end_valid(nal_end_valid), .nal_end(nal_end), .bs_wr_wpos(write_wpos),
    .rd_req(rd_req), .rd_wpos(rd_wpos), .rd_gnt(rd_gnt), .rd_valid(rd_valid), .rd_data(rd_data),
    .init_req(init_req), .init_req_info(init_req_info), .init_gnt(init_gnt),
    .init_valid(init_valid), .init_engine(init_engine), .init_word(init_word), .init_data(init_data),
    .init_last(init_last),
    .cl_req(cl_req), .cl_we(cl_we), .cl_addr(cl_addr), .cl_wdata(cl_wdata),
    .cl_gnt(cl_gnt), .cl_rvalid(cl_rvalid), .cl_rdata(cl_rdata),
    .elem_valid(elem_valid), .elem(elem), .err_valid(err_valid), .err_cause(err_cause),
    .err_id(err_id), .err_addr(err_addr),
    .range_fail(range_fail), .range_fail_addr(range_fail_addr),
    .quiesce_req(quiesce_req), .quiesce_ack(quiesce_ack), .clk_req(clk_req)
  );

  sed_range_check u_lane (
    .clk(dut_clk), .rst(rst), .lane_id(3'd1),
    .launch_valid(launch_valid & launch_ready), .launch(launch),
    .elem_valid(elem_valid), .elem(elem), .err_valid(err_valid), .err_cause(err_cause),
    .err_id(err_id), .err_addr(err_addr), .rec_valid(rec_valid), .rec(rec),
    .range_fail(range_fail), .range_fail_addr(range_fail_addr)
  );

  // BUFFER READ PORT, FOUR CYCLES AFTER THE GRANT
  logic [3:0] return_valid;
  logic [3:0][15:0] return_wpos;

  assign rd_gnt = rd_req && (($urandom % 100) < grant_rate);

  always @(posedge clk) begin
    return_valid <= rst ? 4'd0 : {return_valid[2:0], rd_gnt};
    return_wpos <= {return_wpos[2:0], rd_wpos};
  end

  assign rd_valid = return_valid[3];
  assign rd_data = buffer[return_wpos[3]];

  // INIT TABLE BROADCAST
  // With +other_init, words for engines 0 and 2 are interleaved with this engine's stream, and
  // a stale tail of an earlier stream to this engine (words 30 up, last flag set) comes right
  // after the grant.
  int init_count = -1;
  int init_stale = 0;
  int init_delay = 0;

  always @(posedge clk) begin
    init_gnt <= 1'b0;
    init_valid <= 1'b0;
    init_last <= 1'b0;
    init_engine <= 3'd1;
    if (rst) begin
      init_count <= -1;
    end else if (init_req && !init_gnt && init_count < 0) begin
      init_gnt <= 1'b1;
      init_count <= 0;
      init_stale <= (other_init != 0) ? 3 : 0;
      init_delay <= 6;
    end else if (init_count >= 0 && init_stale > 0) begin
      init_valid <= 1'b1;
      init_word <= 7'(33 - init_stale);
      init_data <= '1;
      init_last <= init_stale == 1;
      init_stale <= init_stale - 1;
    end else if (init_count >= 0 && init_delay > 0) begin
      init_delay <= init_delay - 1;
    end else if (other_init != 0 && init_count >= 0 && ($urandom % 3 == 0)) begin
      init_valid <= 1'b1;
      init_engine <= ($urandom % 2) ? 3'd0 : 3'd2;
      init_word <= 7'($urandom % 45);
      init_data <= '1;
      init_last <= $urandom % 2;
    end else if (init_count >= 0 && init_count < int'(init_req_info.words)) begin
      init_valid <= 1'b1;
      init_word <= 7'(init_count);
      init_data <= context_words[init_count][62:0];
      init_last <= init_count == int'(init_req_info.words) - 1;
      init_count <= init_count + 1;
    end else if (init_count >= int'(init_req_info.words)) begin
      init_count <= -1;
    end
  end

  // CHECKPOINT AND LINE STORE, READ DATA TWO CYCLES AFTER THE GRANT
  logic [127:0] store [0:255];
  logic [1:0] store_return;
  logic [1:0][7:0] store_addr;

  assign cl_gnt = cl_req && (($urandom % 100) < grant_rate);

  always @(posedge clk) begin
    store_return <= {store_return[0], cl_gnt && !cl_we};
    store_addr <= {store_addr[0], cl_addr};
    if (cl_gnt && cl_we)
      store[cl_addr] <= cl_wdata;
  end

  assign cl_rvalid = store_return[1];
  assign cl_rdata = store[store_addr[1]];

  // CHECKS
  int errors = 0;
  int seen = 0;
  int cycles = 0;
  int run_cycles = 0;
  int records = 0;

  // QUIESCE CHECKS
  int request_age = 0;
  int release_age = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (quiesce_req && quiesce_ack && u_dut.seq_step) begin
        $display("FAIL bin step while quiesced");
        errors++;
      end
      request_age <= quiesce_req ? request_age + 1 : 0;
      release_age <= quiesce_req ? 0 : release_age + 1;
      // A line read on its way holds the sequencer for up to three more cycles.
      if (quiesce_req && request_age >= 5 && !quiesce_ack) begin
        $display("FAIL no quiesce_ack %0d cycles after the request", request_age);
        errors++;
      end
      if (!quiesce_req && release_age >= 2 && quiesce_ack) begin
        $display("FAIL quiesce_ack still high %0d cycles after the request fell", release_age);
        errors++;
      end
    end
  end

  // FIRST BIN OF THE JOB
  int first_bin = -1;

  always @(posedge clk)
    if (!rst && busy && first_bin < 0 && u_dut.seq_step && u_dut.cmd_regular)
      first_bin <= cycles - launch_cycle;

  // CTU LIMIT CHECK
  always @(posedge clk) begin
    if (!rst && busy && progress > ctu_limit) begin
      $display("FAIL progress %0d beyond the limit %0d", progress, ctu_limit);
      errors++;
    end
  end

  always @(posedge clk) begin
    if (!rst)
      cycles <= cycles + 1;
    if (u_dut.state_q == 4'd5)
      run_cycles <= run_cycles + 1;
    // Elements of a squashed job that come after its squash are not counted.
    if (elem_valid && busy) begin
      if (seen >= element_count || {elem.id, elem.value, elem.addr} != expected[seen]) begin
        $display("FAIL element %0d: %h %h %h, expected %h", seen, elem.id, elem.value, elem.addr, expected[seen]);
        errors++;
      end
      seen++;
    end
    if (rec_valid) begin
      records++;
      $display("record cause %0d element %0d address %0d", rec.cause, rec.element, rec.first_addr);
      if (rec.cause != 4'(expect_cause)) begin
        $display("FAIL record cause %0d, expected %0d", rec.cause, expect_cause);
        errors++;
      end
    end
    if (done_valid && !rst) begin
      done_count++;
      done_last = done;
      $display("done status %0d last %0d bins %0d progress %0d", done.status, done.last_addr, done.bin_count, progress);
    end
  end

  int done_count = 0;
  done_t done_last;

  // JOB CHECKS
  task automatic check_job(input int status, input int last_addr);
    if (done_last.status != 2'(status)) begin
      $display("FAIL status %0d, expected %0d", done_last.status, status);
      errors++;
    end
    if (last_addr >= 0 && done_last.last_addr != 16'(last_addr)) begin
      $display("FAIL last address %0d, expected %0d", done_last.last_addr, last_addr);
      errors++;
    end
    if (status == 0 && (seen != element_count || done_last.bin_count != 24'(bin_total))) begin
      $display("FAIL %0d elements of %0d, %0d bins of %0d", seen, element_count, done_last.bin_count, bin_total);
      errors++;
    end
    // a clean job ends at the aligned end of its data, where a serial row below would start
    if (status == 0 && decode_bytes != 20'(end_byte - start_byte + end_shift)) begin
      $display("FAIL data ends %0d bytes from the start, expected %0d", decode_bytes, end_byte - start_byte + end_shift);
      errors++;
    end
    if (expect_cause != 0 && records != 1) begin
      $display("FAIL %0d records", records);
      errors++;
    end
    if (expect_cause != 0 && expect_id >= 0 && u_lane.rec.element != 8'(expect_id)) begin
      $display("FAIL record element %0d, expected %0d", u_lane.rec.element, expect_id);
      errors++;
    end
  endtask

  // JOB LAUNCH
  task automatic launch_job(input logic from_checkpoint, input logic [1:0] load_slot, input logic save,
                            input logic [1:0] save_slot);
    seen = 0;
    records = 0;
    run_cycles = 0;
    launch.ctx_from_ckpt = from_checkpoint;
    launch.ckpt_load_slot = load_slot;
    launch.ckpt_save = save;
    launch.ckpt_save_slot = save_slot;
    launch.ckpt_save_segment = save;
    launch.desc.dependent_enabled = save;
    launch.desc.nal_index = 8'(job_number + 40);
    launch.line_owner = 1'(owner);
    launch.end_known = late_end == 0;
    launch.end_pos = 20'(end_byte);
    if (late_end != 0)
      write_wpos = 16'(end_byte / 16);
    job_number++;
    @(negedge clk);
    #1;
    launch_valid = 1'b1;
    while (!(launch_ready && gate_open)) begin
      @(negedge clk);
      #1;
    end
    @(posedge clk);
    launch_cycle = cycles;
    first_bin = -1;
    @(negedge clk);
    launch_valid = 1'b0;
  endtask

  task automatic wait_done(input int count);
    while (done_count < count && cycles < 200000)
      @(posedge clk);
    if (done_count < count) begin
      $display("FAIL time-out");
      errors++;
    end
  endtask

  // STIMULUS DURING A JOB
  always @(posedge clk) begin
    if (rst) begin
      quiesce_req <= 1'b0;
    end else begin
      if (quiesce_mode != 0 && ($urandom % 100) < (quiesce_req ? 20 : 5))
        quiesce_req <= ~quiesce_req;
      nal_end_valid <= 1'b0;
      if (late_end != 0 && busy && cycles == launch_cycle + late_end) begin
        write_wpos <= 16'(end_byte / 16 + 1);
        nal_end_valid <= 1'b1;
        nal_end.index <= launch.desc.nal_index;
        nal_end.end_pos <= 20'(end_byte);
      end
      if (late_end != 0 && busy && cycles == launch_cycle + late_end / 2) begin
        nal_end_valid <= 1'b1;
        nal_end.index <= launch.desc.nal_index + 8'd1;
        nal_end.end_pos <= 20'(start_byte + 1);
      end
      if (limit_release != 0 && cycles == launch_cycle + limit_release)
        ctu_limit <= 16'hffff;
    end
  end

  initial begin
    int fd;
    int expect_last;
    if (!$value$plusargs("vectors=%s", prefix))
      $fatal(1, "no +vectors");
    if (!$value$plusargs("status=%d", expect_status))
      expect_status = 0;
    if (!$value$plusargs("cause=%d", expect_cause))
      expect_cause = 0;
    if (!$value$plusargs("last=%d", expect_last_plusarg))
      expect_last_plusarg = -1;
    if (!$value$plusargs("id=%d", expect_id))
      expect_id = -1;
    if (!$value$plusargs("grant=%d", grant_rate))
      grant_rate = 100;
    if (!$value$plusargs("limit=%d", limit))
      limit = 65535;
    if (!$value$plusargs("release=%d", limit_release))
      limit_release = 0;
    if (!$value$plusargs("gate=%d", gating))
      gating = 0;
    if (!$value$plusargs("quiesce=%d", quiesce_mode))
      quiesce_mode = 0;
    if (!$value$plusargs("squash=%d", squash_at))
      squash_at = 0;
    if (!$value$plusargs("reset=%d", reset_at))
      reset_at = 0;
    if (!$value$plusargs("late_end=%d", late_end))
      late_end = 0;
    if (!$value$plusargs("owner=%d", owner))
      owner = 1;
    if (!$value$plusargs("other_init=%d", other_init))
      other_init = 0;
    if (!$value$plusargs("checkpoint=%d", checkpoint_mode))
      checkpoint_mode = 0;
    if (!$value$plusargs("end_shift=%d", end_shift))
      end_shift = 0;
    $readmemh({prefix, ".buf.hex"}, buffer);
    $readmemh({prefix, ".ctx.hex"}, context_words);
    $readmemh({prefix, ".elem.hex"}, expected);
    fd = $fopen({prefix, ".job"}, "r");
    if (fd == 0)
      $fatal(1, "no job file");
    void'($fscanf(fd, "%d %d %d %d %d %d %d %d %d", hevc, start_byte, end_byte, first, width, height, merge,
                  element_count, bin_total));
    $fclose(fd);
    expect_last = int'(expected[element_count - 1][15:0]);
    ctu_limit = 16'(limit);
    launch = '0;
    launch.desc.seq = 8'd7;
    launch.desc.standard = 1'(hevc);
    launch.desc.slice_type = 2'd0;
    launch.desc.qp = 7'sd30;
    launch.desc.first_addr = 16'(first);
    launch.desc.pic_width = 8'(width);
    launch.desc.pic_height = 8'(height);
    launch.desc.ctb_log2 = 3'd6;
    launch.desc.min_cb_log2 = 3'd6;
    launch.desc.max_merge_cand = 3'(merge);
    if (!$value$plusargs("wpp=%d", wpp))
      wpp = 0;
    launch.desc.wpp = 1'(wpp);
    launch.start = 20'(start_byte);
    launch.start_addr = 16'(first);
    launch_valid = 1'b0;
    repeat (4) @(posedge clk);
    rst = 1'b0;

    // Checkpoint runs start from a checkpoint in slot 1 that holds the starting contexts, with
    // the table words spoiled, and save their final contexts to slot 2.
    if (checkpoint_mode != 0) begin
      for (int w = 0; w < 10; w++)
        store[128 + 16 + w] = {1'b0, context_words[2 * w + 1][62:0], 1'b0, context_words[2 * w][62:0]};
      for (int w = 0; w < 20; w++)
        context_words[w] = '1;
    end
    // A job squashed during its context load reads other words, which must not reach the job
    // after it. Later squashes keep the words, because other words would end the job early.
    if (squash_at != 0 && squash_at < 16)
      launch.start = 20'(start_byte + 256);
    launch_job(1'(checkpoint_mode != 0), 2'd1, 1'(checkpoint_mode != 0), 2'd2);

    // A squash or a reset in mid-job is followed by the same job, which must decode cleanly.
    if (squash_at != 0 || reset_at != 0) begin
      while (cycles < launch_cycle + squash_at + reset_at)
        @(posedge clk);
    end
    if (squash_at != 0) begin
      // The job is offered again with the squash, so it starts in the first idle cycle while
      // reads of the squashed job are still on their way.
      @(negedge clk);
      squash = 1'b1;
      launch.start = 20'(start_byte);
      launch_valid = 1'b1;
      @(negedge clk);
      squash = 1'b0;
      #1;
      while (!(launch_ready && gate_open)) begin
        @(negedge clk);
        #1;
      end
      @(posedge clk);
      launch_cycle = cycles;
      seen = 0;
      records = 0;
      run_cycles = 0;
      first_bin = -1;
      @(negedge clk);
      launch_valid = 1'b0;
      if (done_count != 1 || done_last.status != DONE_SQUASHED) begin
        $display("FAIL no squashed done before the new job");
        errors++;
      end
      done_count = 0;
    end
    if (reset_at != 0) begin
      rst = 1'b1;
      repeat (3) @(posedge clk);
      rst = 1'b0;
      if (busy || done_count != 0) begin
        $display("FAIL engine busy or done after reset");
        errors++;
      end
      launch_job(1'(checkpoint_mode != 0), 2'd1, 1'(checkpoint_mode != 0), 2'd2);
    end
    wait_done(1);
    check_job(expect_status, (expect_status == 2) ? first + width - 1 : (expect_status == 0 ? expect_last : expect_last_plusarg));
    if (checkpoint_mode != 0) begin
      for (int w = 0; w < 20; w++)
        if (store[128 + 48 + w / 2][64 * (w % 2) +: 63] != u_ctx_memory(w)) begin
          $display("FAIL checkpoint word %0d is %h, contexts hold %h", w, store[128 + 48 + w / 2][64 * (w % 2) +: 63],
                   u_ctx_memory(w));
          errors++;
        end
    end

    // idle time, in which a gated clock must stop and no second done may appear
    job_cycles = cycles - launch_cycle;
    repeat (20) @(posedge clk);
    if (done_count != jobs_expected) begin
      $display("FAIL %0d done pulses for %0d jobs", done_count, jobs_expected);
      errors++;
    end
    $display("engine: %0d regular bins in %0d decoding cycles, %0d cycles from launch to done, first bin at %0d, %0d gated cycles",
             done_last.bin_count, run_cycles, job_cycles, first_bin, gated_cycles);
    if (gating != 0 && gated_cycles < 15) begin
      $display("FAIL clock never stopped");
      errors++;
    end
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  function automatic logic [62:0] u_ctx_memory(input int w);
    return u_dut.u_ctx.u_macro.mem[w][62:0];
  endfunction

endmodule
