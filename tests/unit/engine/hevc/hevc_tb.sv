module hevc_tb;
  import sed_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic [127:0] buffer [0:4095];
  logic [63:0] context_words [0:127];
  logic trace [0:1048575];
  logic [23:0] expected [0:65535];
  logic [127:0] line_ram [0:255];
  string prefix;
  int start_byte, end_byte, first, width, height, ctb_log2, min_cb_log2, min_tb_log2, max_tb_log2;
  int depth_inter, depth_intra, amp, sign_hiding, qp_delta, qp_depth, bypass, transform_skip;
  int max_merge, num_ref, slice_type, qp, edge_width, edge_height, trace_count, element_count, bin_total;
  int last_addr, wpp, expect_element, save_seen, expect_status, expect_cause, grant_rate, line_rate, limit, owner;

  // DUT PORTS
  logic launch_valid;
  logic launch_ready;
  launch_t launch;
  logic squash = 1'b0;
  logic [15:0] ctu_limit;
  logic [15:0] progress;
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
  logic [6:0] init_word;
  logic [62:0] init_data;
  logic init_last;
  logic cl_req;
  logic cl_we;
  logic [7:0] cl_addr;
  logic [127:0] cl_wdata;
  logic cl_gnt;
  logic cl_rvalid;
  logic [127:0] cl_rdata;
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
  logic clk_req;

  sed_engine u_dut (
    .clk(clk), .rst(rst), .engine_id(3'd1),
    .launch_valid(launch_valid), .launch_ready(launch_ready), .launch(launch),
    .squash(squash), .ctu_limit(ctu_limit), .row_end_near(1'b0), .progress(progress),
    .done_valid(done_valid), .done(done), .busy(busy),
    .nal_end_valid(1'b0), .nal_end('0), .bs_wr_wpos(16'd4000),
    .rd_req(rd_req), .rd_wpos(rd_wpos), .rd_gnt(rd_gnt), .rd_valid(rd_valid), .rd_data(rd_data),
    .init_req(init_req), .init_req_info(init_req_info), .init_gnt(init_gnt),
    .init_valid(init_valid), .init_engine(3'd1), .init_word(init_word), .init_data(init_data),
    .init_last(init_last),
    .cl_req(cl_req), .cl_we(cl_we), .cl_addr(cl_addr), .cl_wdata(cl_wdata),
    .cl_gnt(cl_gnt), .cl_rvalid(cl_rvalid), .cl_rdata(cl_rdata),
    .elem_valid(elem_valid), .elem(elem), .err_valid(err_valid), .err_cause(err_cause),
    .err_id(err_id), .err_addr(err_addr),
    .range_fail(range_fail), .range_fail_addr(range_fail_addr),
    .quiesce_req(1'b0), .quiesce_ack(quiesce_ack), .clk_req(clk_req)
  );

  sed_range_check u_lane (
    .clk(clk), .rst(rst), .lane_id(3'd1),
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
    return_valid <= {return_valid[2:0], rd_gnt};
    return_wpos <= {return_wpos[2:0], rd_wpos};
  end

  assign rd_valid = return_valid[3];
  assign rd_data = buffer[return_wpos[3]];

  // LINE STORE, TWO CYCLES AFTER THE GRANT
  logic [1:0] line_return;
  logic [127:0] line_read_q;
  logic [127:0] line_read_qq;

  assign cl_gnt = cl_req && (($urandom % 100) < line_rate);

  always @(posedge clk) begin
    line_return <= {line_return[0], cl_gnt && !cl_we};
    line_read_qq <= line_read_q;
    if (cl_gnt && cl_we)
      line_ram[cl_addr] <= cl_wdata;
    if (cl_gnt && !cl_we)
      line_read_q <= line_ram[cl_addr];
  end

  assign cl_rvalid = line_return[1];
  assign cl_rdata = line_read_qq;

  // INIT TABLE BROADCAST
  int init_count = -1;

  always @(posedge clk) begin
    init_gnt <= 1'b0;
    init_valid <= 1'b0;
    init_last <= 1'b0;
    if (init_req && !init_gnt && init_count < 0) begin
      init_gnt <= 1'b1;
      init_count <= 0;
    end else if (init_count >= 0 && init_count < int'(init_req_info.words)) begin
      init_valid <= 1'b1;
      init_word <= 7'(init_count);
      init_data <= context_words[init_count][62:0];
      init_last <= init_count == int'(init_req_info.words) - 1;
      init_count <= init_count + 1;
    end
  end

  // CHECKS
  int errors = 0;
  int bins_seen = 0;
  int seen = 0;
  int cycles = 0;
  int run_cycles = 0;
  int records = 0;

  function automatic int current_context();
    int index;
    index = int'(u_dut.u_contexts.cur_index_q);
    if (index >= 9)
      return int'(u_dut.slot_word[1]) * 9 + index - 9;
    return int'(u_dut.slot_word[0]) * 9 + index;
  endfunction

  task automatic check_bin(input logic value);
    if (bins_seen < trace_count && value != trace[bins_seen] && errors < 5) begin
      $display("FAIL bin %0d is %0d, expected %0d (state %0d, context %0d, cycle %0d)", bins_seen, value, trace[bins_seen],
               u_dut.u_syntax.u_hevc.s_q.state, current_context(), cycles);
      errors++;
    end
    bins_seen++;
  endtask

  int debug = 0;

  int count_regular = 0;
  int count_bypass = 0;
  int count_arm = 0;
  int count_load = 0;
  int count_wait = 0;
  int count_control = 0;

  always @(posedge clk) begin
    if (u_dut.state_q == 4'd5 && u_dut.seq_go) begin
      if (!u_dut.seq_step)
        count_wait++;
      else if (u_dut.cmd_regular)
        count_regular++;
      else if (u_dut.cmd_bypass || u_dut.cmd_terminate)
        count_bypass++;
      else if (u_dut.u_syntax.u_hevc.arm_step)
        count_arm++;
      else if (u_dut.cmd_load)
        count_load++;
      else
        count_control++;
    end
    if (u_dut.state_q == 4'd6)
      save_seen <= 1;
    if (debug != 0 && u_dut.seq_go)
      $display("%0d state %0d step %0d armed %0d reg %0d load %0d slot %0d word %0d slots %0d/%0d valid %b idx %0d/%0d cur %0d arm %0d demand %0d",
               cycles, u_dut.u_syntax.u_hevc.s_q.state, u_dut.seq_step, u_dut.u_syntax.u_hevc.armed_q, u_dut.cmd_regular,
               u_dut.cmd_load, u_dut.cmd_load_slot, u_dut.cmd_load_word, u_dut.slot_word[0], u_dut.slot_word[1],
               u_dut.slot_valid, u_dut.next_index0, u_dut.next_index1, u_dut.u_contexts.cur_index_q,
               u_dut.u_syntax.u_hevc.arm_step, u_dut.u_syntax.u_hevc.load_step);
    if (debug == 2 && u_dut.seq_go && u_dut.u_syntax.u_hevc.s_q.state >= 41 && u_dut.u_syntax.u_hevc.s_q.state <= 50)
      $display("%0d   log2 %0d chroma %0d scan %0d last %0d,%0d sub %0d (%0d,%0d) last_sub %0d pos %0d prev %0d n %0d sig %h",
               cycles, u_dut.u_syntax.u_hevc.s_q.log2, u_dut.u_syntax.u_hevc.s_q.chroma, u_dut.u_syntax.u_hevc.s_q.scan,
               u_dut.u_syntax.u_hevc.s_q.last_x, u_dut.u_syntax.u_hevc.s_q.last_y, u_dut.u_syntax.u_hevc.s_q.sub,
               u_dut.u_syntax.u_hevc.s_q.sub_x, u_dut.u_syntax.u_hevc.s_q.sub_y, u_dut.u_syntax.u_hevc.s_q.last_sub,
               u_dut.u_syntax.u_hevc.s_q.last_pos, u_dut.u_syntax.u_hevc.s_q.prev_csbf, u_dut.u_syntax.u_hevc.s_q.n,
               u_dut.u_syntax.u_hevc.s_q.sig);
    if (!rst)
      cycles <= cycles + 1;
    if (u_dut.state_q == 4'd5)
      run_cycles <= run_cycles + 1;
    if (u_dut.seq_step && u_dut.seq_go) begin
      if (u_dut.cmd_regular)
        check_bin(u_dut.bin);
      if (u_dut.cmd_regular && (u_dut.cmd_follow_bypass || u_dut.cmd_follow_terminate))
        check_bin(u_dut.follow_bin);
      if (u_dut.cmd_bypass)
        for (int k = 0; k < int'(u_dut.bypass_done); k++)
          check_bin(u_dut.bypass_bins[k]);
      if (u_dut.cmd_terminate)
        check_bin(u_dut.terminate_bin);
    end
    if (elem_valid && (elem.id == 8'd23 || elem.id == 8'd24 || elem.id == 8'd33 || elem.id == 8'd39)) begin
      if (seen < element_count && {elem.id, elem.value} != expected[seen] && errors < 5) begin
        $display("FAIL element %0d: %h %h at %0d, expected %h", seen, elem.id, elem.value, elem.addr, expected[seen]);
        errors++;
      end
      seen++;
    end
    if (elem_valid && elem.id == 8'd49 && elem.addr != 16'(last_addr) && errors < 5) begin
      $display("FAIL end_of_subset_one_bit at %0d, expected the row's last CTU %0d", elem.addr, last_addr);
      errors++;
    end
    if (rec_valid) begin
      records++;
      $display("record cause %0d element %0d address %0d", rec.cause, rec.element, rec.first_addr);
      if (expect_element >= 0 && rec.element != 8'(expect_element)) begin
        $display("FAIL record element %0d, expected %0d", rec.element, expect_element);
        errors++;
      end
      if (rec.cause != 4'(expect_cause)) begin
        $display("FAIL record cause %0d, expected %0d", rec.cause, expect_cause);
        errors++;
      end
    end
    if (done_valid) begin
      $display("done status %0d last %0d bins %0d progress %0d", done.status, done.last_addr, done.bin_count, progress);
      if (done.status != 2'(expect_status)) begin
        $display("FAIL status %0d, expected %0d", done.status, expect_status);
        errors++;
      end
      if (expect_status == 0) begin
        if (done.last_addr != 16'(last_addr)) begin
          $display("FAIL last address %0d, expected %0d", done.last_addr, last_addr);
          errors++;
        end
        if (bins_seen != trace_count || seen != element_count || done.bin_count != 24'(bin_total)) begin
          $display("FAIL %0d bins of %0d, %0d elements of %0d, %0d regular bins of %0d", bins_seen, trace_count,
                   seen, element_count, done.bin_count, bin_total);
          errors++;
        end
      end
      if (wpp != 0 && save_seen == 0) begin
        $display("FAIL no checkpoint saved");
        errors++;
      end
      if (expect_cause != 0 && records != 1) begin
        $display("FAIL %0d records", records);
        errors++;
      end
      $display("engine: %0d regular bins in %0d decoding cycles", done.bin_count, run_cycles);
      $display("cycles: %0d regular, %0d bypass or terminate, %0d arm, %0d load, %0d wait, %0d control", count_regular,
               count_bypass, count_arm, count_load, count_wait, count_control);
      if (errors == 0)
        $display("PASS");
      else
        $display("FAIL");
      $finish;
    end
    if (cycles > 2000000) begin
      $display("FAIL time-out at bin %0d, state %0d", bins_seen, u_dut.u_syntax.u_hevc.s_q.state);
      $finish;
    end
  end

  initial begin
    int fd;
    if (!$value$plusargs("vectors=%s", prefix))
      $fatal(1, "no +vectors");
    if (!$value$plusargs("status=%d", expect_status))
      expect_status = 0;
    if (!$value$plusargs("cause=%d", expect_cause))
      expect_cause = 0;
    if (!$value$plusargs("grant=%d", grant_rate))
      grant_rate = 100;
    if (!$value$plusargs("line=%d", line_rate))
      line_rate = 100;
    if (!$value$plusargs("limit=%d", limit))
      limit = 65535;
    if (!$value$plusargs("element=%d", expect_element))
      expect_element = -1;
    if (!$value$plusargs("debug=%d", debug))
      debug = 0;
    if (!$value$plusargs("owner=%d", owner))
      owner = 1;
    $readmemh({prefix, ".buf.hex"}, buffer);
    $readmemh({prefix, ".ctx.hex"}, context_words);
    $readmemb({prefix, ".trace.hex"}, trace);
    $readmemh({prefix, ".elem.hex"}, expected);
    for (int k = 0; k < 256; k++)
      line_ram[k] = '0;
    fd = $fopen({prefix, ".job"}, "r");
    if (fd == 0)
      $fatal(1, "no job file");
    void'($fscanf(fd, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d",
                  start_byte, end_byte, first, width, height, ctb_log2, min_cb_log2, min_tb_log2, max_tb_log2,
                  depth_inter, depth_intra, amp, sign_hiding, qp_delta, qp_depth, bypass, transform_skip,
                  max_merge, num_ref, slice_type, qp, edge_width, edge_height, trace_count, element_count,
                  bin_total, last_addr, wpp));
    $fclose(fd);
    ctu_limit = 16'(limit);
    launch = '0;
    launch.desc.seq = 8'd7;
    launch.desc.standard = 1'b1;
    launch.desc.slice_type = 2'(slice_type);
    launch.desc.qp = 7'(qp);
    launch.desc.first_addr = 16'(first);
    launch.desc.slice_addr = 16'(first);
    launch.desc.pic_width = 8'(width);
    launch.desc.pic_height = 8'(height);
    launch.desc.ctb_log2 = 3'(ctb_log2);
    launch.desc.min_cb_log2 = 3'(min_cb_log2);
    launch.desc.min_tb_log2 = 3'(min_tb_log2);
    launch.desc.max_tb_log2 = 3'(max_tb_log2);
    launch.desc.max_th_depth_inter = 3'(depth_inter);
    launch.desc.max_th_depth_intra = 3'(depth_intra);
    launch.desc.amp = 1'(amp);
    launch.desc.sign_hiding = 1'(sign_hiding);
    launch.desc.cu_qp_delta = 1'(qp_delta);
    launch.desc.diff_cu_qp_delta_depth = 2'(qp_depth);
    launch.desc.transquant_bypass = 1'(bypass);
    launch.desc.transform_skip = 1'(transform_skip);
    launch.desc.max_merge_cand = 3'(max_merge);
    launch.desc.num_ref_l0 = 5'(num_ref);
    launch.desc.wpp = 1'(wpp);
    launch.ckpt_save = 1'(wpp);
    launch.desc.edge_width = 3'(edge_width);
    launch.desc.edge_height = 3'(edge_height);
    launch.start = 20'(start_byte);
    launch.start_addr = 16'(first);
    launch.line_owner = 1'(owner);
    launch.end_known = 1'b1;
    launch.end_pos = 20'(end_byte);
    launch_valid = 1'b0;
    repeat (4) @(posedge clk);
    rst = 1'b0;
    @(posedge clk);
    launch_valid <= 1'b1;
    @(posedge clk);
    while (!launch_ready)
      @(posedge clk);
    launch_valid <= 1'b0;
  end

endmodule
