module range_tb;
  import sed_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic launch_valid = 1'b0;
  launch_t launch = '0;
  logic elem_valid = 1'b0;
  elem_t elem = '0;
  logic err_valid = 1'b0;
  logic rec_valid;
  record_t rec;
  logic range_fail;
  logic [15:0] range_fail_addr;

  sed_range_check u_dut (
    .clk(clk), .rst(rst), .lane_id(3'd2),
    .launch_valid(launch_valid), .launch(launch),
    .elem_valid(elem_valid), .elem(elem), .err_valid(err_valid), .err_cause(4'd0), .err_id(8'd0),
    .err_addr(16'd0), .rec_valid(rec_valid), .rec(rec),
    .range_fail(range_fail), .range_fail_addr(range_fail_addr)
  );

  int records = 0;
  int fails = 0;
  record_t last_rec;
  int last_fail_addr;

  always @(posedge clk) begin
    if (rec_valid) begin
      records++;
      last_rec = rec;
    end
    if (range_fail) begin
      fails++;
      last_fail_addr = range_fail_addr;
    end
  end

  initial begin
    string path;
    string word;
    int fd;
    int a, b, c, d, e, f, g, h;
    int errors = 0;
    int jobs = 0;
    int failed_jobs = 0;
    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors");
    fd = $fopen(path, "r");
    repeat (3) @(posedge clk);
    rst = 1'b0;
    forever begin
      void'($fscanf(fd, "%s %d %d %d %d %d %d %d %d", word, a, b, c, d, e, f, g, h));
      if (word == "end")
        break;
      @(negedge clk);
      launch = '0;
      launch.desc.standard = 1'(a);
      launch.desc.pic_width = 8'(b);
      launch.desc.pic_height = 8'(c);
      launch.desc.num_ref_l0 = 5'(d);
      launch.desc.bit_depth_luma = 4'(e);
      launch.desc.seq = 8'(f);
      launch.desc.pic_num = 8'(g);
      launch_valid = 1'b1;
      @(negedge clk);
      launch_valid = 1'b0;
      records = 0;
      fails = 0;
      for (int k = 0; k < h; k++) begin
        void'($fscanf(fd, "%s %d %d %d", word, a, b, c));
        elem_valid = 1'b1;
        elem.id = 8'(a);
        elem.value = 16'(b);
        elem.addr = 16'(c);
        @(negedge clk);
        elem_valid = 1'b0;
        if ($urandom % 2)
          @(negedge clk);
      end
      repeat (3) @(negedge clk);
      void'($fscanf(fd, "%s %d %d %d", word, a, b, c));
      jobs++;
      if (a == 0 && records != 0) begin
        $display("FAIL job %0d: record for a clean job, element %0d address %0d", jobs, last_rec.element,
                 last_rec.first_addr);
        errors++;
      end
      if (a == 1) begin
        failed_jobs++;
        if (records != 1 || fails != 1 || last_rec.cause != CAUSE_RANGE || last_rec.element != 8'(b)
            || last_rec.first_addr != 16'(c) || last_rec.last_addr != 16'(c) || last_fail_addr != c
            || last_rec.source != 3'd2 || last_rec.seq != launch.desc.seq || last_rec.pic_num != launch.desc.pic_num
            || last_rec.standard != launch.desc.standard) begin
          $display("FAIL job %0d: %0d records, expected element %0d address %0d, got %0d %0d", jobs, records, b, c,
                   last_rec.element, last_rec.first_addr);
          errors++;
        end
      end
    end
    $display("range: %0d jobs, %0d with a failing element, %0d errors", jobs, failed_jobs, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
