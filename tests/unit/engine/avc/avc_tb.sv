module avc_tb;
  import sed_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic [127:0] buffer [0:4095];
  logic [63:0] context_words [0:127];
  logic [39:0] expected [0:65535];
  string prefix;
  int start_byte, end_byte, first, width, height, element_count, bin_total;
  int slice_type, field, num_ref, owner, expect_status, expect_cause, expect_last;
  int grant_rate, line_rate;

  // DUT PORTS
  logic launch_valid;
  logic launch_ready;
  launch_t launch;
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
    .squash(1'b0), .ctu_limit(16'hffff), .row_end_near(1'b0), .progress(progress),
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
    return_valid <= rst ? 4'd0 : {return_valid[2:0], rd_gnt};
    return_wpos <= {return_wpos[2:0], rd_wpos};
  end

  assign rd_valid = return_valid[3];
  assign rd_data = buffer[return_wpos[3][11:0]];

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

  // LINE STORE, READ DATA TWO CYCLES AFTER THE GRANT
  logic [127:0] line_memory [0:255];
  logic [1:0] line_return;
  logic [1:0][7:0] line_return_addr;
  int line_reads = 0;
  int line_writes = 0;

  assign cl_gnt = cl_req && (($urandom % 100) < line_rate);

  always @(posedge clk) begin
    line_return <= rst ? 2'd0 : {line_return[0], cl_gnt && !cl_we};
    line_return_addr <= {line_return_addr[0], cl_addr};
    if (cl_gnt && cl_we) begin
      line_memory[cl_addr] <= cl_wdata;
      line_writes++;
    end
    if (cl_gnt && !cl_we)
      line_reads++;
  end

  assign cl_rvalid = line_return[1];
  assign cl_rdata = line_memory[line_return_addr[1]];

  // CHECKS
  int errors = 0;
  int seen = 0;
  int cycles = 0;
  int run_cycles = 0;
  int records = 0;

  always @(posedge clk) begin
    if (!rst)
      cycles <= cycles + 1;
    if (u_dut.state_q == 4'd5)
      run_cycles <= run_cycles + 1;
    if (elem_valid) begin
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
    if (done_valid) begin
      $display("done status %0d last %0d bins %0d progress %0d", done.status, done.last_addr, done.bin_count, progress);
      if (done.status != 2'(expect_status)) begin
        $display("FAIL status %0d, expected %0d", done.status, expect_status);
        errors++;
      end
      if (expect_status != 2 && done.last_addr != 16'(expect_last)) begin
        $display("FAIL last address %0d, expected %0d", done.last_addr, expect_last);
        errors++;
      end
      if (expect_status == 0 && (seen != element_count || done.bin_count != 24'(bin_total))) begin
        $display("FAIL %0d elements of %0d, %0d bins of %0d", seen, element_count, done.bin_count, bin_total);
        errors++;
      end
      if (expect_status == 1 && (seen != element_count || done.bin_count != 24'(bin_total))) begin
        $display("FAIL %0d elements of %0d, %0d bins of %0d before the error", seen, element_count, done.bin_count,
                 bin_total);
        errors++;
      end
      if (expect_cause != 0 && records != 1) begin
        $display("FAIL %0d records", records);
        errors++;
      end
      $display("engine: %0d regular bins in %0d decoding cycles, %0d bins per 1000 cycles, line reads %0d writes %0d",
               done.bin_count, run_cycles, done.bin_count * 1000 / (run_cycles + 1), line_reads, line_writes);
      if (errors == 0)
        $display("PASS");
      else
        $display("FAIL");
      $finish;
    end
    if (cycles > 2000000) begin
      $display("FAIL time-out");
      $finish;
    end
  end

  initial begin
    int fd;
    if (!$value$plusargs("vectors=%s", prefix))
      $fatal(1, "no +vectors");
    if (!$value$plusargs("grant=%d", grant_rate))
      grant_rate = 100;
    if (!$value$plusargs("line=%d", line_rate))
      line_rate = 100;
    $readmemh({prefix, ".buf.hex"}, buffer);
    $readmemh({prefix, ".ctx.hex"}, context_words);
    $readmemh({prefix, ".elem.hex"}, expected);
    fd = $fopen({prefix, ".job"}, "r");
    if (fd == 0)
      $fatal(1, "no job file");
    void'($fscanf(fd, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d", start_byte, end_byte, first, width, height,
                  element_count, bin_total, slice_type, field, num_ref, owner, expect_status, expect_cause,
                  expect_last));
    $fclose(fd);
    if (!$value$plusargs("owner=%d", owner))
      owner = owner;
    if (owner == 0 && width * 2 <= element_count)
      expect_status = 2;

    // Stale line words carry a foreign tag.
    for (int i = 0; i < 256; i++)
      line_memory[i] = {$urandom, $urandom, $urandom, $urandom};

    launch = '0;
    launch.desc.seq = 8'd7;
    launch.desc.standard = 1'b0;
    launch.desc.slice_type = 2'(slice_type);
    launch.desc.field_pic = 1'(field);
    launch.desc.num_ref_l0 = 5'(num_ref);
    launch.desc.qp = 7'sd30;
    launch.desc.first_addr = 16'(first);
    launch.desc.pic_width = 8'(width);
    launch.desc.pic_height = 8'(height);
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
