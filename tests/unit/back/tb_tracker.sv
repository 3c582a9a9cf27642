`timescale 1ns/1ps
module tb_tracker;
  import sed_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [NUM_ENGINES-1:0] lane_rec_valid = '0;
  record_t [NUM_ENGINES-1:0] lane_rec = '0;
  logic hdr_rec_valid = 1'b0;
  logic hdr_rec_ready;
  record_t hdr_rec = '0;
  logic retire_valid = 1'b0;
  logic retire_ready;
  retire_t retire = '0;
  logic dmg_valid;
  logic dmg_ready = 1'b1;
  record_t dmg_data;
  logic map_rd_req = 1'b0;
  logic [7:0] map_rd_addr = '0;
  logic map_rd_valid;
  logic [127:0] map_rd_data;
  logic map_clear_req = 1'b0;
  logic map_clear_busy;
  logic record_sent;
  logic quiesce_req = 1'b0;
  logic quiesce_ack;
  logic idle;
  logic clk_req;

  sed_tracker dut (.*);

  always #5 clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int sent_count = 0;
  bit corrupt;
  record_t out_log [$];
  int out_cycle [$];
  record_t held;
  bit holding = 1'b0;

  task automatic fail(input string text);
    errors++;
    $display("FAIL %s at cycle %0d", text, cycle);
  endtask

  // OUTPUT MONITOR
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (holding && (!dmg_valid || dmg_data != held))
        fail("record changed under back-pressure");
      holding <= dmg_valid & ~dmg_ready;
      held <= dmg_data;
      if (dmg_valid && dmg_ready) begin
        out_log.push_back(dmg_data);
        out_cycle.push_back(cycle);
      end
      if (record_sent)
        sent_count++;
      if ((|lane_rec_valid || hdr_rec_valid || retire_valid || dmg_valid) && !clk_req)
        fail("clock request low while busy");
    end
  end

  function automatic record_t make_record(input logic [3:0] cause, input logic [2:0] source, input logic [7:0] tag);
    record_t rec;
    rec = '0;
    rec.cause = cause;
    rec.source = source;
    rec.first_addr = 16'hFFFF;
    rec.last_addr = 16'hFFFF;
    rec.element = tag;
    rec.seq = tag;
    return rec;
  endfunction

  // RETIRE DRIVER
  task automatic send_retire(input logic [7:0] seq, input logic [7:0] pic, input logic standard, input logic new_pic,
                             input logic [1:0] status, input int first, input int last, input int width, input int height,
                             input int ctb_log2, input bit field, input bit bottom,
                             input int width_min_cb = -1, input int height_min_cb = -1);
    @(negedge clk);
    retire_valid <= 1'b1;
    retire.seq <= seq;
    retire.pic_num <= pic;
    retire.standard <= standard;
    retire.new_pic <= new_pic;
    retire.status <= status;
    retire.first_addr <= 16'(first);
    retire.last_addr <= 16'(last);
    retire.pic_width <= 8'(width);
    retire.pic_height <= 8'(height);
    retire.ctb_log2 <= 3'(ctb_log2);
    retire.field_pic <= field;
    retire.bottom_field <= bottom;
    retire.pic_width_min_cb <= 10'(width_min_cb >= 0 ? width_min_cb : width << (ctb_log2 - 3));
    retire.pic_height_min_cb <= 10'(height_min_cb >= 0 ? height_min_cb : height << (ctb_log2 - 3));
    retire.bin_count <= '0;
    @(posedge clk);
    while (!retire_ready)
      @(posedge clk);
    @(negedge clk);
    retire_valid <= 1'b0;
  endtask

  // REFERENCE MAP
  bit map_model [32400];

  // HEVC blocks count only inside the picture, given in luma samples.
  task automatic mark(input bit standard, input int first, input int last, input int width, input int ctb_log2, input bit field, input bit bottom,
                      input int luma_width = 3840, input int luma_height = 2160);
    for (int a = first; a <= last; a++) begin
      automatic int x = a % width;
      automatic int y = a / width;
      if (!standard) begin
        automatic int row = field ? 2 * y + (bottom ? 1 : 0) : y;
        map_model[row * 240 + x] = 1'b1;
      end else begin
        automatic int k = 1 << (ctb_log2 - 4);
        for (int j = 0; j < k; j++)
          for (int i = 0; i < k; i++)
            if ((y * k + j) * 16 < luma_height && (x * k + i) * 16 < luma_width && y * k + j < 135 && x * k + i < 240)
              map_model[(y * k + j) * 240 + x * k + i] = 1'b1;
      end
    end
  endtask

  task automatic read_word(input int w, output logic [127:0] data);
    @(negedge clk);
    map_rd_req <= 1'b1;
    map_rd_addr <= 8'(w);
    @(negedge clk);
    map_rd_req <= 1'b0;
    while (!map_rd_valid)
      @(negedge clk);
    data = map_rd_data;
  endtask

  task automatic check_map(input string label);
    logic [127:0] data;
    logic [127:0] model;
    automatic int bad = 0;
    for (int w = 0; w < 254; w++) begin
      read_word(w, data);
      for (int i = 0; i < 128; i++)
        model[i] = (w * 128 + i < 32400) ? map_model[w * 128 + i] : 1'b0;
      if (data != model) begin
        bad++;
        if (bad < 4)
          $display("  map word %0d: read %h, expected %h", w, data, model);
      end
    end
    if (bad != 0)
      fail($sformatf("%s: %0d map words differ", label, bad));
  endtask

  task automatic wait_idle();
    automatic int guard = 0;
    @(posedge clk);
    while (!idle && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    if (!idle)
      fail("tracker never idle");
  endtask

  task automatic expect_records(input string label, input record_t expected [$]);
    if (out_log.size() != expected.size())
      fail($sformatf("%s: %0d records, expected %0d", label, out_log.size(), expected.size()));
    for (int i = 0; i < expected.size() && i < out_log.size(); i++) begin
      if (out_log[i] != expected[i])
        fail($sformatf("%s: record %0d is %h, expected %h", label, i, out_log[i], expected[i]));
    end
  endtask

  function automatic record_t tracker_rec(input logic [3:0] cause, input logic standard, input int pic, input int first, input int last, input int seq);
    record_t rec;
    rec.cause = cause;
    rec.source = SOURCE_TRACKER;
    rec.standard = standard;
    rec.pic_num = 8'(pic);
    rec.first_addr = 16'(first);
    rec.last_addr = 16'(last);
    rec.element = '0;
    rec.seq = 8'(seq);
    return rec;
  endfunction

  initial begin
    record_t expected [$];
    int fire_cycle;
    logic [127:0] word_before;
    logic [127:0] word_seen;

    corrupt = $test$plusargs("corrupt");
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst <= 1'b0;

    // MAP CLEAR AFTER RESET
    map_clear_req <= 1'b1;
    @(negedge clk);
    map_clear_req <= 1'b0;
    @(negedge clk);
    if (!map_clear_busy)
      fail("clear not busy");
    while (map_clear_busy)
      @(negedge clk);
    check_map("after clear");

    // ONE LANE RECORD
    @(negedge clk);
    lane_rec_valid <= 4'b0100;
    lane_rec[2] <= make_record(CAUSE_RANGE, 3'd2, 8'h10);
    fire_cycle = cycle;
    @(negedge clk);
    lane_rec_valid <= '0;
    repeat (4) @(negedge clk);
    if (out_log.size() != 1 || out_cycle[0] != fire_cycle + 1)
      fail("single lane record not out one cycle after its lane");
    out_log.delete();
    out_cycle.delete();

    // ALL SOURCES IN ONE CYCLE
    // The retire is accepted in the cycle in which four lane elements and a
    // header record are registered. Lane records reach the tracker one cycle
    // after their elements, so they are driven one cycle later.
    for (int lead = 0; lead < 2; lead++) begin
      fork
        send_retire(8'(lead), 8'd0, 1'b0, lead == 0, RETIRE_OK, lead == 0 ? 5 : 12, lead == 0 ? 9 : 16, 10, 4, 0, 0, 0);
        begin
          @(negedge clk);
          #1;
          while (!(retire_valid && retire_ready)) begin
            @(negedge clk);
            #1;
          end
          fire_cycle = cycle;
          // with lead 1 the other sources fail one cycle after the retire
          if (lead == 1)
            @(negedge clk);
          hdr_rec_valid <= 1'b1;
          hdr_rec <= make_record(CAUSE_HEADER, SOURCE_PARSER, 8'h30);
          @(negedge clk);
          hdr_rec_valid <= 1'b0;
          lane_rec_valid <= '1;
          for (int e = 0; e < NUM_ENGINES; e++)
            lane_rec[e] <= make_record(CAUSE_DECODE, 3'(e), 8'(8'h20 + e));
          @(negedge clk);
          lane_rec_valid <= '0;
        end
      join
      repeat (12) @(negedge clk);
      if (out_log.size() != NUM_ENGINES + 2) begin
        fail($sformatf("all-sources case %0d: %0d records out", lead, out_log.size()));
      end else begin
        for (int k = 0; k < NUM_ENGINES + 2; k++) begin
          // with lead 1 the older tracker record leaves first
          automatic int position = (lead == 0) ? k : (k + 1) % (NUM_ENGINES + 2);
          automatic int origin = (lead == 1 && k != NUM_ENGINES + 1) ? fire_cycle + 1 : fire_cycle;
          automatic int latency = out_cycle[position] - origin;
          if (k < NUM_ENGINES && out_log[position].element != 8'(8'h20 + k))
            fail($sformatf("all-sources case %0d: lane record %0d out of order", lead, k));
          if (k == NUM_ENGINES && out_log[position].source != SOURCE_PARSER)
            fail($sformatf("all-sources case %0d: parser record out of order", lead));
          if (k == NUM_ENGINES + 1 && out_log[position].source != SOURCE_TRACKER)
            fail($sformatf("all-sources case %0d: tracker record out of order", lead));
          if (latency > 7 || (lead == 0 && latency > 8 - (NUM_ENGINES + 2) + k))
            fail($sformatf("all-sources case %0d: record %0d left %0d cycles after its element", lead, k, latency));
          $display("all sources, case %0d: record %0d (source %0d) left %0d cycles after its element", lead, k, out_log[position].source, latency);
        end
      end
      out_log.delete();
      out_cycle.delete();
    end

    // BACK-PRESSURE AND QUIESCE
    @(negedge clk);
    dmg_ready <= 1'b0;
    expected.delete();
    for (int k = 0; k < 9; k++) begin
      @(negedge clk);
      lane_rec_valid <= NUM_ENGINES'(1) << (k % NUM_ENGINES);
      lane_rec[k % NUM_ENGINES] <= make_record(CAUSE_RANGE, 3'(k % NUM_ENGINES), 8'(8'h40 + k));
      expected.push_back(make_record(CAUSE_RANGE, 3'(k % NUM_ENGINES), 8'(8'h40 + k)));
      if (k == 4) begin
        hdr_rec_valid <= 1'b1;
        hdr_rec <= make_record(CAUSE_HEADER, SOURCE_PARSER, 8'h50);
        expected.push_back(make_record(CAUSE_HEADER, SOURCE_PARSER, 8'h50));
      end
      @(negedge clk);
      lane_rec_valid <= '0;
      hdr_rec_valid <= 1'b0;
    end
    if (retire_ready)
      fail("retire still accepted with a full record queue");
    quiesce_req <= 1'b1;
    repeat (20) @(negedge clk);
    if (quiesce_ack)
      fail("quiesce acknowledged with records waiting");
    if (corrupt)
      expected[3].element = 8'hEE;
    dmg_ready <= 1'b1;
    repeat (20) @(negedge clk);
    if (!quiesce_ack)
      fail("quiesce not acknowledged after the records left");
    quiesce_req <= 1'b0;
    expect_records("back-pressure", expected);
    out_log.delete();
    out_cycle.delete();

    // PARSER BACK-PRESSURE
    // More header records than the parser queue holds, while dmg_ready is
    // low. The parser stand-in holds each record until hdr_rec_ready.
    expected.delete();
    dmg_ready <= 1'b0;
    begin
      automatic int refused = 0;
      for (int k = 0; k < 9; k++) begin
        @(negedge clk);
        hdr_rec_valid <= 1'b1;
        hdr_rec <= make_record(CAUSE_HEADER, SOURCE_PARSER, 8'(8'h60 + k));
        expected.push_back(make_record(CAUSE_HEADER, SOURCE_PARSER, 8'(8'h60 + k)));
        #1;
        while (!hdr_rec_ready) begin
          refused++;
          if (refused == 20)
            dmg_ready <= 1'b1;
          @(negedge clk);
          #1;
        end
      end
      @(negedge clk);
      hdr_rec_valid <= 1'b0;
      if (refused < 20)
        fail("hdr_rec_ready never fell with the parser queue full");
    end
    if (corrupt)
      expected[6].element = 8'hEE;
    dmg_ready <= 1'b1;
    repeat (20) @(negedge clk);
    expect_records("parser back-pressure", expected);
    out_log.delete();
    out_cycle.delete();

    // RANDOM READY
    expected.delete();
    fork
      begin
        for (int k = 0; k < 200; k++) begin
          @(negedge clk);
          dmg_ready <= $urandom_range(3) != 0;
        end
        dmg_ready <= 1'b1;
      end
      begin
        for (int k = 0; k < 60; k++) begin
          logic [NUM_ENGINES-1:0] fire;
          @(negedge clk);
          fire = NUM_ENGINES'($urandom_range(15)) & NUM_ENGINES'($urandom_range(15));
          lane_rec_valid <= (out_log.size() + 12 > 0) ? fire : '0;
          for (int e = 0; e < NUM_ENGINES; e++) begin
            lane_rec[e] <= make_record(CAUSE_DECODE, 3'(e), 8'(k * 4 + e));
            if (fire[e])
              expected.push_back(make_record(CAUSE_DECODE, 3'(e), 8'(k * 4 + e)));
          end
          @(negedge clk);
          lane_rec_valid <= '0;
          repeat (2) @(negedge clk);
        end
      end
    join
    repeat (40) @(negedge clk);
    expect_records("random ready", expected);
    out_log.delete();
    out_cycle.delete();

    // SLICE ORDER RECORDS
    // H.264 frame 10x4 MBs, then an HEVC picture of 4x3 CTUs of 64x64, then a field.
    for (int i = 0; i < 32400; i++)
      map_model[i] = 1'b0;
    map_clear_req <= 1'b1;
    @(negedge clk);
    map_clear_req <= 1'b0;
    wait_idle();
    sent_count = 0;
    expected.delete();
    send_retire(8'd1, 8'd1, 1'b0, 1'b1, RETIRE_OK, 0, 9, 10, 4, 0, 0, 0);
    expected.push_back(tracker_rec(CAUSE_GAP, 0, 0, 17, 39, 1));
    mark(0, 17, 39, 10, 4, 0, 0);
    send_retire(8'd2, 8'd1, 1'b0, 1'b0, RETIRE_OK, 15, 19, 10, 4, 0, 0, 0);
    expected.push_back(tracker_rec(CAUSE_GAP, 0, 1, 10, 14, 2));
    mark(0, 10, 14, 10, 4, 0, 0);
    send_retire(8'd3, 8'd1, 1'b0, 1'b0, RETIRE_ERROR, 18, 21, 10, 4, 0, 0, 0);
    expected.push_back(tracker_rec(CAUSE_OVERLAP, 0, 1, 18, 19, 3));
    mark(0, 18, 19, 10, 4, 0, 0);
    mark(0, 22, 22, 10, 4, 0, 0);
    send_retire(8'd4, 8'd2, 1'b1, 1'b1, RETIRE_OK, 0, 3, 4, 3, 6, 0, 0);
    expected.push_back(tracker_rec(CAUSE_GAP, 0, 1, 23, 39, 4));
    mark(0, 23, 39, 10, 4, 0, 0);
    send_retire(8'd5, 8'd2, 1'b1, 1'b0, RETIRE_ERROR, 4, 5, 4, 3, 6, 0, 0);
    mark(1, 6, 6, 4, 6, 0, 0);
    send_retire(8'd6, 8'd2, 1'b1, 1'b0, RETIRE_INHERITED, 8, 8, 4, 3, 6, 0, 0);
    expected.push_back(tracker_rec(CAUSE_GAP, 1, 2, 7, 7, 6));
    expected.push_back(tracker_rec(CAUSE_INHERITED, 1, 2, 8, 8, 6));
    mark(1, 7, 8, 4, 6, 0, 0);
    send_retire(8'd7, 8'd3, 1'b1, 1'b1, RETIRE_OK, 0, 119, 120, 68, 4, 0, 0);
    expected.push_back(tracker_rec(CAUSE_GAP, 1, 2, 9, 11, 7));
    mark(1, 9, 11, 4, 6, 0, 0);
    send_retire(8'd8, 8'd3, 1'b1, 1'b0, RETIRE_ERROR, 120, 600, 120, 68, 4, 0, 0);
    mark(1, 601, 601, 120, 4, 0, 0);
    send_retire(8'd9, 8'd4, 1'b0, 1'b1, RETIRE_ERROR, 0, 11, 10, 2, 0, 1, 1);
    expected.push_back(tracker_rec(CAUSE_GAP, 1, 3, 602, 8159, 9));
    mark(1, 602, 8159, 120, 4, 0, 0);
    mark(0, 12, 12, 10, 0, 1, 1);
    // HEVC 1000x200 with 64x64 CTUs: the right column and the bottom row of
    // CTUs lie partly outside the picture
    send_retire(8'd10, 8'd5, 1'b1, 1'b1, RETIRE_OK, 0, 14, 16, 4, 6, 0, 0, 125, 25);
    expected.push_back(tracker_rec(CAUSE_GAP, 0, 4, 13, 19, 10));
    mark(0, 13, 19, 10, 0, 1, 1);
    send_retire(8'd11, 8'd5, 1'b1, 1'b0, RETIRE_ERROR, 20, 46, 16, 4, 6, 0, 0, 125, 25);
    expected.push_back(tracker_rec(CAUSE_GAP, 1, 5, 15, 19, 11));
    mark(1, 15, 19, 16, 6, 0, 0, 1000, 200);
    mark(1, 47, 47, 16, 6, 0, 0, 1000, 200);
    send_retire(8'd12, 8'd6, 1'b1, 1'b1, RETIRE_OK, 0, 63, 16, 4, 6, 0, 0, 125, 25);
    expected.push_back(tracker_rec(CAUSE_GAP, 1, 5, 48, 63, 12));
    mark(1, 48, 63, 16, 6, 0, 0, 1000, 200);
    // unsupported slice named by the parser, which sets no map bit
    wait_idle();
    @(negedge clk);
    hdr_rec_valid <= 1'b1;
    hdr_rec <= make_record(CAUSE_UNSUPPORTED, SOURCE_PARSER, 8'd10);
    hdr_rec.first_addr <= 16'd15;
    hdr_rec.last_addr <= 16'd15;
    @(negedge clk);
    hdr_rec_valid <= 1'b0;
    begin
      record_t unsupported;
      unsupported = make_record(CAUSE_UNSUPPORTED, SOURCE_PARSER, 8'd10);
      unsupported.first_addr = 16'd15;
      unsupported.last_addr = 16'd15;
      expected.push_back(unsupported);
    end
    if (corrupt)
      mark(0, 200, 200, 240, 0, 0, 0);
    wait_idle();
    expect_records("slice order", expected);
    if (sent_count != expected.size())
      fail($sformatf("record_sent pulsed %0d times for %0d records", sent_count, expected.size()));
    check_map("after slice order");

    // READ DURING A READ-MODIFY-WRITE
    // A read of the word being updated returns it before or after the update.
    read_word(0, word_before);
    fork
      send_retire(8'd13, 8'd7, 1'b0, 1'b1, RETIRE_ERROR, 0, 60, 240, 1, 0, 0, 0);
      begin
        repeat (24) @(negedge clk);
        read_word(0, word_seen);
      end
    join
    wait_idle();
    mark(0, 61, 61, 240, 0, 0, 0);
    mark(0, 62, 239, 240, 0, 0, 0);
    begin
      logic [127:0] after;
      after = word_before | (128'd1 << 61);
      if (word_seen != word_before && word_seen != after)
        fail("read during an update returned a mixed word");
    end

    // CLEAR
    map_clear_req <= 1'b1;
    @(negedge clk);
    map_clear_req <= 1'b0;
    wait_idle();
    for (int i = 0; i < 32400; i++)
      map_model[i] = 1'b0;
    check_map("after second clear");

    if (errors == 0) begin
      $display("PASS tracker");
      $finish;
    end else begin
      $display("FAIL tracker: %0d errors", errors);
      $fatal(1);
    end
  end

  initial begin
    #2000000;
    $display("FAIL tracker: time-out");
    $fatal(1);
  end

endmodule
