// Damage record latency through the range lanes and the tracker, with every source failing together.
`timescale 1ps/1ps
module record_latency_tb;
  import sed_pkg::*;

  localparam int SOURCES = NUM_ENGINES + 2;
  localparam int LATENCY_LIMIT = 7;
  localparam int LANE_ALONE_LIMIT = 8 - SOURCES;
  localparam int DRAIN_TIMEOUT = 200;
  localparam logic [7:0] PICTURE_WIDTH = 8'd120;
  localparam logic [7:0] PICTURE_HEIGHT = 8'd68;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int cycle = 0;

  always #617 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // RANGE LANES
  logic launch_valid;
  launch_t launch;
  logic [NUM_ENGINES-1:0] elem_valid;
  elem_t [NUM_ENGINES-1:0] elem;
  logic [NUM_ENGINES-1:0] err_valid;
  logic [NUM_ENGINES-1:0][3:0] err_cause;
  logic [NUM_ENGINES-1:0][7:0] err_id;
  logic [NUM_ENGINES-1:0][15:0] err_addr;
  logic [NUM_ENGINES-1:0] lane_rec_valid;
  record_t [NUM_ENGINES-1:0] lane_rec;
  logic [NUM_ENGINES-1:0] range_fail;
  logic [NUM_ENGINES-1:0][15:0] range_fail_addr;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_lane
    sed_range_check u_range (
      .clk(clk),
      .rst(rst),
      .lane_id(3'(e)),
      .launch_valid(launch_valid),
      .launch(launch),
      .elem_valid(elem_valid[e]),
      .elem(elem[e]),
      .err_valid(err_valid[e]),
      .err_cause(err_cause[e]),
      .err_id(err_id[e]),
      .err_addr(err_addr[e]),
      .rec_valid(lane_rec_valid[e]),
      .rec(lane_rec[e]),
      .range_fail(range_fail[e]),
      .range_fail_addr(range_fail_addr[e])
    );
  end

  // TRACKER
  logic hdr_rec_valid;
  record_t hdr_rec;
  logic retire_valid;
  logic retire_ready;
  retire_t retire;
  logic dmg_valid;
  logic dmg_ready;
  record_t dmg_data;
  logic map_rd_valid;
  logic [127:0] map_rd_data;
  logic map_clear_busy;
  logic record_sent;
  logic quiesce_req;
  logic quiesce_ack;
  logic tracker_idle;
  logic tracker_clk_req;

  sed_tracker u_tracker (
    .clk(clk),
    .rst(rst),
    .lane_rec_valid(lane_rec_valid),
    .lane_rec(lane_rec),
    .hdr_rec_valid(hdr_rec_valid),
    .hdr_rec(hdr_rec),
    .retire_valid(retire_valid),
    .retire_ready(retire_ready),
    .retire(retire),
    .dmg_valid(dmg_valid),
    .dmg_ready(dmg_ready),
    .dmg_data(dmg_data),
    .map_rd_req(1'b0),
    .map_rd_addr(8'd0),
    .map_rd_valid(map_rd_valid),
    .map_rd_data(map_rd_data),
    .map_clear_req(1'b0),
    .map_clear_busy(map_clear_busy),
    .record_sent(record_sent),
    .quiesce_req(quiesce_req),
    .quiesce_ack(quiesce_ack),
    .idle(tracker_idle),
    .clk_req(tracker_clk_req)
  );

  // EXPECTED RECORDS
  // Origin is the cycle in which the failing element is at the lane input,
  // the header record is valid, or the retire handshake completes.
  typedef struct {
    record_t rec;
    int origin;
    int source;
    bit shown;
  } pending_t;

  pending_t pending[$];
  int worst_latency[SOURCES];
  int worst_alone;
  int records_checked;
  int errors;
  bit measure;

  function automatic string source_name(int s);
    if (s < NUM_ENGINES)
      return $sformatf("lane%0d", s);
    if (s == NUM_ENGINES)
      return "parser";
    return "tracker";
  endfunction

  function automatic int worst_of_all();
    int worst = 0;
    for (int s = 0; s < SOURCES; s++)
      if (worst_latency[s] > worst)
        worst = worst_latency[s];
    return worst;
  endfunction

  // OUTPUT MONITOR
  // Sampled at the rising edge that ends the cycle, before the design's outputs move.
  always @(posedge clk) begin
    if (!rst && dmg_valid) begin
      automatic int found = -1;
      for (int i = 0; i < pending.size(); i++) begin
        if (found < 0 && pending[i].rec == dmg_data && (pending[i].shown || pending[i].origin <= cycle))
          found = i;
      end
      if (found < 0) begin
        errors++;
        $display("LATENCY ERROR cycle %0d: unexpected record %h", cycle, dmg_data);
      end else begin
        if (!pending[found].shown) begin
          pending[found].shown = 1'b1;
          if (measure) begin
            automatic int latency = cycle - pending[found].origin;
            if (latency > worst_latency[pending[found].source])
              worst_latency[pending[found].source] = latency;
            if (latency > LATENCY_LIMIT) begin
              errors++;
              $display("LATENCY ERROR cycle %0d: %s record %h left %0d cycles after its origin",
                       cycle, source_name(pending[found].source), dmg_data, latency);
            end
          end
        end
        if (dmg_ready) begin
          records_checked++;
          pending.delete(found);
        end
      end
    end
  end

  // QUIESCE MONITOR
  always @(posedge clk) begin
    if (!rst && quiesce_ack) begin
      foreach (pending[i]) begin
        if (pending[i].origin < cycle) begin
          errors++;
          $display("LATENCY ERROR cycle %0d: quiesce_ack high while %s record %h from cycle %0d has not left",
                   cycle, source_name(pending[i].source), pending[i].rec, pending[i].origin);
          break;
        end
      end
    end
  end

  // STIMULUS
  logic [15:0] next_expected;
  logic [7:0] slice_seq;
  int trial;

  task automatic idle_inputs();
    launch_valid <= 1'b0;
    elem_valid <= '0;
    err_valid <= '0;
    hdr_rec_valid <= 1'b0;
  endtask

  task automatic launch_lanes(input logic [7:0] seq);
    @(negedge clk);
    launch <= '0;
    launch.desc.seq <= seq;
    launch.desc.pic_num <= 8'd3;
    launch.desc.standard <= 1'b1;
    launch.desc.pic_width <= PICTURE_WIDTH;
    launch.desc.pic_height <= PICTURE_HEIGHT;
    launch_valid <= 1'b1;
    @(negedge clk);
    launch_valid <= 1'b0;
  endtask

  function automatic record_t lane_record(int e, bit engine_error, logic [7:0] seq, logic [15:0] addr, logic [7:0] id);
    record_t rec;
    rec.cause = engine_error ? CAUSE_DECODE : CAUSE_RANGE;
    rec.source = 3'(e);
    rec.standard = 1'b1;
    rec.pic_num = 8'd3;
    rec.first_addr = addr;
    rec.last_addr = addr;
    rec.element = id;
    rec.seq = seq;
    return rec;
  endfunction

  function automatic retire_t gap_slice(logic [7:0] seq, logic [15:0] first, logic [15:0] last, bit new_picture);
    retire_t slice;
    slice = '0;
    slice.seq = seq;
    slice.pic_num = 8'd3;
    slice.standard = 1'b1;
    slice.new_pic = new_picture;
    slice.status = RETIRE_OK;
    slice.first_addr = first;
    slice.last_addr = last;
    slice.pic_width = PICTURE_WIDTH;
    slice.pic_height = PICTURE_HEIGHT;
    slice.ctb_log2 = 3'd4;
    return slice;
  endfunction

  // Holds retire_valid until the handshake, then adds the gap record it makes.
  task automatic retire_slice(input retire_t slice, input bit expect_gap);
    int origin;
    retire <= slice;
    retire_valid <= 1'b1;
    #1;
    while (!retire_ready) begin
      @(negedge clk);
      #1;
    end
    origin = cycle;
    @(negedge clk);
    retire_valid <= 1'b0;
    if (expect_gap) begin
      pending_t item;
      item.rec.cause = CAUSE_GAP;
      item.rec.source = SOURCE_TRACKER;
      item.rec.standard = 1'b1;
      item.rec.pic_num = 8'd3;
      item.rec.first_addr = next_expected;
      item.rec.last_addr = slice.first_addr - 16'd1;
      item.rec.element = 8'd0;
      item.rec.seq = slice.seq;
      item.origin = origin;
      item.source = NUM_ENGINES + 1;
      item.shown = 1'b0;
      pending.push_back(item);
    end
    next_expected = slice.last_addr + 16'd1;
  endtask

  // Fails every lane and the parser in one cycle, and retires a slice with a gap retire_offset cycles later.
  task automatic fail_all(input bit engine_error, input int retire_offset, input int lanes);
    logic [7:0] seq;
    logic [15:0] first;
    seq = slice_seq;
    slice_seq = slice_seq + 8'd1;
    launch_lanes(seq);
    first = next_expected + 16'd3;

    fork
      begin
        repeat (1 + (retire_offset < 0 ? -retire_offset : 0)) @(negedge clk);
        for (int e = 0; e < lanes; e++) begin
          pending_t item;
          logic [15:0] addr;
          logic [7:0] id;
          addr = engine_error ? 16'(16'h0100 + trial * 8 + e) : 16'(16'h2000 + trial * 8 + e);
          id = 8'(8'h40 + e);
          if (engine_error) begin
            err_valid[e] <= 1'b1;
            err_cause[e] <= CAUSE_DECODE;
            err_id[e] <= id;
            err_addr[e] <= addr;
          end else begin
            elem_valid[e] <= 1'b1;
            elem[e].id <= id;
            elem[e].value <= 16'h0;
            elem[e].addr <= addr;
          end
          item.rec = lane_record(e, engine_error, seq, addr, id);
          item.origin = cycle;
          item.source = e;
          item.shown = 1'b0;
          pending.push_back(item);
        end
        if (lanes == NUM_ENGINES) begin
          pending_t item;
          hdr_rec_valid <= 1'b1;
          hdr_rec.cause <= CAUSE_HEADER;
          hdr_rec.source <= SOURCE_PARSER;
          hdr_rec.standard <= 1'b1;
          hdr_rec.pic_num <= 8'd3;
          hdr_rec.first_addr <= 16'hFFFF;
          hdr_rec.last_addr <= 16'hFFFF;
          hdr_rec.element <= 8'd0;
          hdr_rec.seq <= 8'(trial);
          item.rec.cause = CAUSE_HEADER;
          item.rec.source = SOURCE_PARSER;
          item.rec.standard = 1'b1;
          item.rec.pic_num = 8'd3;
          item.rec.first_addr = 16'hFFFF;
          item.rec.last_addr = 16'hFFFF;
          item.rec.element = 8'd0;
          item.rec.seq = 8'(trial);
          item.origin = cycle;
          item.source = NUM_ENGINES;
          item.shown = 1'b0;
          pending.push_back(item);
        end
        @(negedge clk);
        idle_inputs();
      end
      begin
        if (lanes == NUM_ENGINES) begin
          repeat (1 + (retire_offset > 0 ? retire_offset : 0)) @(negedge clk);
          retire_slice(gap_slice(seq, first, first + 16'd4, 1'b0), 1'b1);
        end
      end
    join
  endtask

  task automatic drain(input string what);
    int waited = 0;
    while (pending.size() != 0 && waited < DRAIN_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (pending.size() != 0) begin
      errors++;
      $display("LATENCY ERROR %s: %0d records never left", what, pending.size());
      pending.delete();
    end
    repeat (40) @(negedge clk);
  endtask

  task automatic wait_for_ack(input bit level, input string what);
    int waited = 0;
    while (quiesce_ack !== level && waited < DRAIN_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (quiesce_ack !== level) begin
      errors++;
      $display("LATENCY ERROR %s: quiesce_ack never became %0d", what, level);
    end
  endtask

  initial begin
    errors = 0;
    records_checked = 0;
    measure = 1'b1;
    worst_alone = 0;
    foreach (worst_latency[s])
      worst_latency[s] = 0;
    slice_seq = 8'd0;
    trial = 0;
    launch = '0;
    elem = '0;
    err_cause = '0;
    err_id = '0;
    err_addr = '0;
    hdr_rec = '0;
    retire = '0;
    retire_valid = 1'b0;
    dmg_ready = 1'b1;
    quiesce_req = 1'b0;
    idle_inputs();

    // RESET AND FIRST PICTURE
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    repeat (2) @(negedge clk);
    next_expected = 16'd0;
    retire_slice(gap_slice(slice_seq, 16'd0, 16'd9, 1'b1), 1'b0);
    slice_seq = slice_seq + 8'd1;
    repeat (40) @(negedge clk);

    // ONE LANE ALONE
    fail_all(1'b0, 0, 1);
    drain("lane alone");
    worst_alone = worst_latency[0];
    if (worst_alone > LANE_ALONE_LIMIT) begin
      errors++;
      $display("LATENCY ERROR lane record alone left after %0d cycles, over %0d", worst_alone, LANE_ALONE_LIMIT);
    end
    trial++;

    // EVERY SOURCE IN ONE CYCLE
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = -8; offset <= 3; offset++) begin
        fail_all(kind[0], offset, NUM_ENGINES);
        drain($sformatf("trial %0d", trial));
        trial++;
      end
    end

    // FAILURES BEFORE A QUIESCE REQUEST
    for (int lead = 0; lead <= 3; lead++) begin
      fork
        fail_all(lead[0], -2, NUM_ENGINES);
        begin
          repeat (5 + lead) @(negedge clk);
          quiesce_req <= 1'b1;
        end
      join
      wait_for_ack(1'b1, $sformatf("quiesce %0d cycles after the failures", lead));
      drain($sformatf("quiesce trial %0d", trial));
      quiesce_req <= 1'b0;
      wait_for_ack(1'b0, "quiesce release");
      trial++;
    end

    // QUIESCE UNDER BACK-PRESSURE
    measure = 1'b0;
    dmg_ready <= 1'b0;
    fork
      fail_all(1'b0, -2, NUM_ENGINES);
      begin
        repeat (6) @(negedge clk);
        quiesce_req <= 1'b1;
      end
    join
    repeat (30) @(negedge clk);
    if (quiesce_ack !== 1'b0) begin
      errors++;
      $display("LATENCY ERROR quiesce_ack rose while dmg_ready was low");
    end
    dmg_ready <= 1'b1;
    wait_for_ack(1'b1, "quiesce after dmg_ready rose");
    drain("back-pressure trial");
    quiesce_req <= 1'b0;
    wait_for_ack(1'b0, "quiesce release");

    // RESULT
    for (int s = 0; s < SOURCES; s++)
      $display("worst latency %s %0d cycles", source_name(s), worst_latency[s]);
    $display("lane record alone %0d cycles", worst_alone);
    $display("records checked %0d in %0d trials", records_checked, trial);
    $display("FIGURE record_latency_cycles %0d", worst_of_all());
    if (errors == 0 && records_checked > 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #100000000;
    $display("LATENCY FAIL: watchdog");
    $finish;
  end

endmodule
