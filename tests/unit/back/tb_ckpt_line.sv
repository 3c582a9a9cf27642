`timescale 1ns/1ps
module tb_ckpt_line;
  import sed_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [NUM_ENGINES-1:0] cl_req;
  logic [NUM_ENGINES-1:0] cl_we;
  logic [NUM_ENGINES-1:0][7:0] cl_addr;
  logic [NUM_ENGINES-1:0][127:0] cl_wdata;
  logic [NUM_ENGINES-1:0] cl_gnt;
  logic [NUM_ENGINES-1:0] cl_rvalid;
  logic [127:0] cl_rdata;
  logic clk_req;

  sed_ckpt_line dut (.*);

  always #5 clk = ~clk;

  // REFERENCE
  logic [127:0] memory [256];
  logic [127:0] expect_data [NUM_ENGINES][$];
  int expect_cycle [NUM_ENGINES][$];
  int wait_cycles [NUM_ENGINES];
  int cycle = 0;
  int errors = 0;
  int reads = 0;
  int writes = 0;
  int worst_wait = 0;
  bit corrupt;

  task automatic fail(input string text);
    errors++;
    $display("FAIL %s at cycle %0d", text, cycle);
  endtask

  // requests held until granted, as the engines must
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (cl_gnt[e] && !cl_req[e])
          fail("grant without request");
        if (cl_rvalid[e]) begin
          if (expect_cycle[e].size() == 0) begin
            fail("read data without a read");
          end else begin
            if (expect_cycle[e][0] != cycle)
              fail($sformatf("engine %0d read data at %0d, expected %0d", e, cycle, expect_cycle[e][0]));
            if (cl_rdata != expect_data[e][0])
              fail($sformatf("engine %0d read data mismatch", e));
            void'(expect_cycle[e].pop_front());
            void'(expect_data[e].pop_front());
          end
        end
      end
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (cl_req[e] && cl_gnt[e]) begin
          if (cl_we[e]) begin
            memory[cl_addr[e]] = cl_wdata[e];
            writes++;
          end else begin
            expect_data[e].push_back(corrupt ? ~memory[cl_addr[e]] : memory[cl_addr[e]]);
            expect_cycle[e].push_back(cycle + CL_READ_LATENCY);
            reads++;
          end
          wait_cycles[e] = 0;
        end else if (cl_req[e]) begin
          wait_cycles[e]++;
          if (wait_cycles[e] > worst_wait)
            worst_wait = wait_cycles[e];
        end
      end
      if ((|cl_req || |cl_rvalid) && !clk_req)
        fail("clock request low while busy");
    end
  end

  // ENGINE STAND-INS
  logic [NUM_ENGINES-1:0] taken;

  always @(posedge clk)
    taken <= cl_req & cl_gnt;

  task automatic drive(input int load);
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (!cl_req[e] || taken[e]) begin
        cl_req[e] <= ($urandom_range(99) < load);
        cl_we[e] <= $urandom_range(1);
        // each engine writes its own words, so two writers never share one
        cl_addr[e] <= 8'(e * 64 + $urandom_range(7));
        cl_wdata[e] <= {$urandom(), $urandom(), $urandom(), $urandom()};
      end
    end
  endtask

  initial begin
    corrupt = $test$plusargs("corrupt");
    cl_req = '0;
    cl_we = '0;
    cl_addr = '0;
    cl_wdata = '0;
    for (int i = 0; i < 256; i++)
      memory[i] = '0;
    // the macro model starts unknown, so clear every word first
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    for (int i = 0; i < 256; i++) begin
      @(negedge clk);
      cl_req <= NUM_ENGINES'(1);
      cl_we <= NUM_ENGINES'(1);
      cl_addr[0] <= 8'(i);
      cl_wdata[0] <= '0;
      @(posedge clk);
      while (!cl_gnt[0])
        @(posedge clk);
    end
    @(negedge clk);
    cl_req <= '0;
    repeat (4) @(posedge clk);
    reads = 0;
    writes = 0;

    // light, then full load
    for (int i = 0; i < 2000; i++) begin
      @(negedge clk);
      drive(i < 1000 ? 30 : 100);
    end
    @(negedge clk);
    cl_req <= '0;
    repeat (6) @(posedge clk);
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (expect_cycle[e].size() != 0)
        fail("read never answered");
    end
    if (worst_wait > NUM_ENGINES)
      fail($sformatf("an engine waited %0d cycles", worst_wait));
    if (clk_req)
      fail("clock request high when idle");
    $display("ckpt_line: %0d reads, %0d writes, longest wait %0d cycles", reads, writes, worst_wait);
    if (errors == 0) begin
      $display("PASS ckpt_line");
      $finish;
    end else begin
      $display("FAIL ckpt_line: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
