`timescale 1ns/1ps
module tb_nal_end;
  import sed_pkg::*;

  localparam int SLICES = 9;
  localparam int LATER_ENDS = 300;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic slice_valid = 1'b0;
  logic slice_ready;
  slice_desc_t slice_desc = '0;
  logic entry_valid = 1'b0;
  logic entry_ready;
  entry_t entry = '0;
  logic entry_wait = 1'b0;
  logic nal_end_valid = 1'b0;
  nal_end_t nal_end = '0;
  logic [15:0] parse_wpos = 16'd200;
  logic [15:0] bs_wr_wpos = 16'd200;
  logic [NUM_ENGINES-1:0] rd_gnt = '0;
  logic [NUM_ENGINES-1:0][15:0] rd_wpos = '0;
  logic [15:0] bs_release_wpos;
  logic [NUM_ENGINES-1:0] launch_valid;
  logic [NUM_ENGINES-1:0] launch_ready = '0;
  launch_t launch;
  logic [NUM_ENGINES-1:0] squash;
  logic [NUM_ENGINES-1:0][15:0] ctu_limit;
  logic [NUM_ENGINES-1:0] row_end_valid;
  row_end_t row_end;
  logic [NUM_ENGINES-1:0] row_end_near;
  logic [NUM_ENGINES-1:0][15:0] progress = '0;
  logic [NUM_ENGINES-1:0][19:0] decode_bytes = '0;
  logic [NUM_ENGINES-1:0] done_valid = '0;
  done_t [NUM_ENGINES-1:0] done = '0;
  logic [NUM_ENGINES-1:0] engine_busy = '0;
  logic retire_valid;
  logic retire_ready = 1'b1;
  retire_t retire;
  logic quiesce_req = 1'b0;
  logic quiesce_ack;
  logic idle;
  logic clk_req;

  sed_dispatch dut (.*);

  always #5 clk = ~clk;

  int cycle = 0;
  int errors = 0;
  bit corrupt;

  task automatic fail(input string text);
    errors++;
    $display("FAIL %s at cycle %0d", text, cycle);
  endtask

  // Slice k sits in NAL unit 2k+1, and every NAL unit n ends at byte 16n+3,
  // so an end whose 8-bit index has come round carries another position.
  function automatic bpos_t end_position(input int n);
    return bpos_t'(16 * n + 3);
  endfunction

  // ENGINE STAND-INS
  // Engines refuse launches until the table is full and the later ends are sent.
  bit engines_open;
  bit running [NUM_ENGINES];
  int timer [NUM_ENGINES];
  launch_t job [NUM_ENGINES];
  int launched;
  bit launch_end_known [SLICES];
  bpos_t launch_end_pos [SLICES];
  int retired;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    done_valid <= '0;
    if (rst) begin
      for (int e = 0; e < NUM_ENGINES; e++)
        running[e] = 1'b0;
      launch_ready <= '0;
      engine_busy <= '0;
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (!running[e] && launch_valid[e] && launch_ready[e]) begin
          running[e] = 1'b1;
          timer[e] = 4;
          job[e] = launch;
          launch_end_known[launch.desc.seq] = launch.end_known;
          launch_end_pos[launch.desc.seq] = launch.end_pos;
          launched++;
        end else if (running[e] && timer[e] > 0) begin
          timer[e]--;
        end else if (running[e]) begin
          running[e] = 1'b0;
          done_valid[e] <= 1'b1;
          done[e].status <= DONE_OK;
          done[e].last_addr <= job[e].start_addr + 16'd4;
          done[e].bin_count <= 24'd5;
        end
        launch_ready[e] <= engines_open & ~running[e];
        engine_busy[e] <= running[e];
      end
      if (retire_valid && retire_ready)
        retired++;
    end
  end

  // STREAM SIDE
  task automatic send_end(input int n);
    @(negedge clk);
    nal_end_valid <= 1'b1;
    nal_end.index <= 8'(n);
    nal_end.end_pos <= end_position(n);
    @(negedge clk);
    nal_end_valid <= 1'b0;
  endtask

  task automatic offer(input int k);
    slice_valid <= 1'b1;
    slice_desc <= '0;
    slice_desc.seq <= 8'(k);
    slice_desc.nal_index <= 8'(2 * k + 1);
    slice_desc.new_pic <= k == 0;
    slice_desc.first_addr <= 16'(5 * k);
    slice_desc.pic_width <= 8'd40;
    slice_desc.pic_height <= 8'd64;
    slice_desc.data_start <= 20'((2 + k) << 4);
  endtask

  task automatic take();
    @(posedge clk);
    while (!slice_ready)
      @(posedge clk);
    @(negedge clk);
    slice_valid <= 1'b0;
  endtask

  // The last descriptor meets a full table. Its NAL unit ends before the
  // descriptor is offered, in the cycle it is offered, or while it waits.
  typedef enum {END_BEFORE, END_WITH_OFFER, END_WHILE_WAITING} end_time_t;

  task automatic run(input string name, input end_time_t end_time);
    automatic int last = SLICES - 1;
    automatic int start;
    engines_open = 1'b0;
    launched = 0;
    retired = 0;
    for (int k = 0; k < SLICES; k++)
      launch_end_known[k] = 1'b0;
    @(negedge clk);
    rst <= 1'b1;
    repeat (3) @(negedge clk);
    rst <= 1'b0;
    start = cycle;

    // fill the table
    for (int k = 0; k < last; k++) begin
      send_end(2 * k);
      offer(k);
      take();
      send_end(2 * k + 1);
    end
    send_end(2 * last);

    // last descriptor waits while later NAL units end
    case (end_time)
      END_BEFORE: begin
        send_end(2 * last + 1);
        offer(last);
      end
      END_WITH_OFFER: begin
        offer(last);
        nal_end_valid <= 1'b1;
        nal_end.index <= 8'(2 * last + 1);
        nal_end.end_pos <= end_position(2 * last + 1);
        @(negedge clk);
        nal_end_valid <= 1'b0;
      end
      END_WHILE_WAITING: begin
        offer(last);
        repeat (5) @(negedge clk);
        send_end(2 * last + 1);
      end
    endcase
    for (int n = 2 * last + 2; n < 2 * last + 2 + LATER_ENDS; n++)
      send_end(n);
    if (!slice_valid || slice_ready)
      fail($sformatf("%s: the last descriptor did not wait for a slot", name));

    engines_open = 1'b1;
    take();
    while ((retired < SLICES || !idle) && cycle - start < 20000)
      @(negedge clk);
    if (retired < SLICES || !idle)
      fail($sformatf("%s: hang, %0d of %0d slices retired", name, retired, SLICES));

    for (int k = 0; k < SLICES; k++) begin
      automatic bpos_t expected = end_position(2 * k + 1);
      if (corrupt && k == last)
        expected++;
      if (!launch_end_known[k] || launch_end_pos[k] != expected)
        fail($sformatf("%s: slice %0d launched with end known %0d at %0d, expected %0d", name, k, launch_end_known[k], launch_end_pos[k], expected));
    end
    $display("%s: %0d slices launched and retired in %0d cycles", name, launched, cycle - start);
  endtask

  initial begin
    corrupt = $test$plusargs("corrupt");
    run("end before the offer", END_BEFORE);
    run("end with the offer", END_WITH_OFFER);
    run("end while waiting", END_WHILE_WAITING);
    if (errors == 0) begin
      $display("PASS nal_end");
      $finish;
    end else begin
      $display("FAIL nal_end: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
