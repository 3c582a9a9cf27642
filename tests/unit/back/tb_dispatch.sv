`timescale 1ns/1ps
module tb_dispatch;
  import sed_pkg::*;

  localparam int MAX_SLICES = 16;
  localparam int UNITS = 4096;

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
  logic [15:0] parse_wpos = '0;
  logic [15:0] bs_wr_wpos = '0;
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

  // SCENARIO
  int count;
  bit sc_standard [MAX_SLICES];
  int sc_pic [MAX_SLICES];
  bit sc_new_pic [MAX_SLICES];
  int sc_first [MAX_SLICES];
  int sc_units [MAX_SLICES];
  int sc_width [MAX_SLICES];
  int sc_ctb [MAX_SLICES];
  int sc_fail [MAX_SLICES];
  int sc_words_per_unit [MAX_SLICES];
  int sc_unit_cycles [MAX_SLICES];
  int sc_delay [MAX_SLICES];
  bit sc_wpp [MAX_SLICES];
  bit sc_dependent [MAX_SLICES];
  bit sc_dependent_enabled [MAX_SLICES];
  int sc_slice_first [MAX_SLICES];    // first unit of the slice a segment belongs to
  int sc_start_word [MAX_SLICES];
  int sc_rows [MAX_SLICES];
  int sc_serial_from [MAX_SLICES];    // 0 entries for every row, 1 header filled the log, r serial entries from row r
  int stream_end_word;

  task automatic clear_scenario();
    count = 0;
  endtask

  task automatic add(input bit standard, input int pic, input bit new_pic, input int first, input int units, input int width,
                     input int fail_at, input int words_per_unit, input int unit_cycles, input int delay,
                     input bit wpp = 0, input bit dependent = 0, input bit dependent_enabled = 0, input int ctb = 6);
    automatic int k = count;
    sc_standard[k] = standard;
    sc_pic[k] = pic;
    sc_new_pic[k] = new_pic;
    sc_first[k] = first;
    sc_units[k] = units;
    sc_width[k] = width;
    sc_ctb[k] = ctb;
    sc_fail[k] = fail_at;
    sc_words_per_unit[k] = words_per_unit;
    sc_unit_cycles[k] = unit_cycles;
    sc_delay[k] = delay;
    sc_wpp[k] = wpp;
    sc_dependent[k] = dependent;
    sc_dependent_enabled[k] = dependent_enabled;
    sc_slice_first[k] = dependent ? sc_slice_first[k-1] : first;
    sc_start_word[k] = (k == 0) ? 2 : sc_start_word[k-1] + sc_units[k-1] * sc_words_per_unit[k-1] + 1;
    sc_rows[k] = wpp ? ((first + units - 1) / width - first / width + 1) : 1;
    sc_serial_from[k] = 0;
    stream_end_word = sc_start_word[k] + units * words_per_unit + 1;
    count++;
  endtask

  // LOGS
  typedef struct {
    int seq;
    int row;
    int engine;
    bit owner;
    bit line;
    bit from_ckpt;
    int load_slot;
    bit save;
    bit save_segment;
    int save_slot;
    int at;
  } launch_log_t;

  launch_log_t launches [$];
  retire_t retires [$];
  int squash_count [MAX_SLICES];
  bit start_needed [MAX_SLICES];     // no owner job yet, so every byte from the start is kept
  int error_at [MAX_SLICES];         // cycle in which a row's error done is seen
  int error_row [MAX_SLICES];
  int max_running;
  bit row_finished [MAX_SLICES][64];

  // units finished in each picture, for the wavefront and line checks
  bit unit_done [MAX_SLICES][UNITS];
  int line_tag_slice [2][256];
  int line_tag_row [2][256];
  int ckpt_tag_addr [4];            // unit after which the slot was saved

  // ENGINE STAND-INS
  bit running [NUM_ENGINES];
  launch_t job [NUM_ENGINES];
  int job_seq [NUM_ENGINES];
  int job_units [NUM_ENGINES];
  int job_done_units [NUM_ENGINES];
  int job_timer [NUM_ENGINES];
  int job_word [NUM_ENGINES];

  function automatic int seq_index(input int seq);
    return seq;
  endfunction

  always @(posedge clk) begin
    int busy_now;
    cycle <= cycle + 1;
    if (rst) begin
      for (int e = 0; e < NUM_ENGINES; e++)
        running[e] = 1'b0;
      launch_ready <= '0;
      engine_busy <= '0;
      done_valid <= '0;
      progress <= '0;
      rd_gnt <= '0;
    end else begin
      done_valid <= '0;
      rd_gnt <= '0;
      busy_now = 0;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (running[e] && squash[e]) begin
          running[e] = 1'b0;
          squash_count[job_seq[e]]++;
          // a row below a failing row must be stopped in the cycle after the done
          if (error_at[job_seq[e]] >= 0 && job[e].row > error_row[job_seq[e]] && cycle - error_at[job_seq[e]] > 1)
            fail($sformatf("slice %0d row %0d squashed %0d cycles after the failing row's done", job_seq[e], job[e].row, cycle - error_at[job_seq[e]]));
        end else if (!running[e] && squash[e]) begin
          // a squash of an idle engine is ignored
        end else if (!running[e] && launch_valid[e] && launch_ready[e]) begin
          launch_log_t entry_log;
          int k;
          running[e] = 1'b1;
          job[e] = launch;
          k = launch.desc.seq;
          if (launch.line_owner)
            start_needed[k] = 1'b0;
          job_seq[e] = k;
          job_done_units[e] = 0;
          job_timer[e] = sc_unit_cycles[k];
          job_word[e] = launch.start[19:4];
          if (sc_wpp[k]) begin
            automatic int row_end = (launch.start_addr / sc_width[k] + 1) * sc_width[k];
            if (row_end > sc_first[k] + sc_units[k])
              row_end = sc_first[k] + sc_units[k];
            job_units[e] = row_end - launch.start_addr;
          end else begin
            job_units[e] = sc_units[k];
          end
          entry_log.seq = k;
          entry_log.row = launch.row;
          entry_log.engine = e;
          entry_log.owner = launch.line_owner;
          entry_log.line = launch.line_id;
          entry_log.from_ckpt = launch.ctx_from_ckpt;
          entry_log.load_slot = launch.ckpt_load_slot;
          entry_log.save = launch.ckpt_save;
          entry_log.save_segment = launch.ckpt_save_segment;
          entry_log.save_slot = launch.ckpt_save_slot;
          entry_log.at = cycle;
          launches.push_back(entry_log);
          // a row starts at its own first word, and a serial row only after the row above
          // has ended and while that word is still kept
          if (sc_wpp[k] && launch.row != 0) begin
            automatic int row_first = (sc_first[k] / sc_width[k] + launch.row) * sc_width[k];
            automatic int row_word = sc_start_word[k] + (row_first - sc_first[k]) * sc_words_per_unit[k];
            if (launch.start != 20'(row_word << 4))
              fail($sformatf("slice %0d row %0d starts at byte %0d, expected %0d", k, launch.row, launch.start, row_word << 4));
            if (16'(16'(row_word) - bs_release_wpos) > 16'd32768)
              fail($sformatf("slice %0d row %0d starts at word %0d behind the release %0d", k, launch.row, row_word, bs_release_wpos));
            if (sc_serial_from[k] != 0 && launch.row >= sc_serial_from[k] && !row_finished[k][launch.row - 1])
              fail($sformatf("serial row %0d of slice %0d launched before the row above ended", launch.row, k));
          end
          // checkpoint contents loaded by this job
          // A wavefront row start needs the state after the unit above and to
          // the right, a dependent segment inside a row the state at the end
          // of the segment before it.
          begin
            automatic int w = sc_width[k];
            automatic int s0 = launch.start_addr;
            automatic bit row_start = sc_wpp[k] && s0 % w == 0;
            automatic int wanted = row_start ? s0 - w + 1 : s0 - 1;
            automatic bit needed = row_start ? (w >= 2 && s0 - w + 1 >= sc_slice_first[k] && (launch.row != 0 || sc_dependent[k])) : sc_dependent[k];
            if (launch.ctx_from_ckpt && !needed)
              fail($sformatf("segment %0d row %0d loads a checkpoint it must not use", k, launch.row));
            else if (!launch.ctx_from_ckpt && needed)
              fail($sformatf("segment %0d row %0d launched without its checkpoint", k, launch.row));
            else if (launch.ctx_from_ckpt && ckpt_tag_addr[launch.ckpt_load_slot] != wanted)
              fail($sformatf("segment %0d row %0d loads the state after unit %0d, expected unit %0d", k, launch.row, ckpt_tag_addr[launch.ckpt_load_slot], wanted));
          end
        end else if (running[e]) begin
          automatic int k = job_seq[e];
          automatic int a = job[e].start_addr + job_done_units[e];
          automatic int x = a % sc_width[k];
          automatic int y = a / sc_width[k];
          automatic int line = job[e].line_id;
          automatic bit above_in_slice = (a - sc_width[k] >= sc_slice_first[k]);
          automatic int word_needed = job_word[e] + sc_words_per_unit[k] - 1;
          if (job_timer[e] > 0) begin
            job_timer[e]--;
          end else if (job_done_units[e] >= ctu_limit[e] && ctu_limit[e] != 16'hFFFF) begin
            // held by the wavefront limit
          end else if (16'(bs_wr_wpos - 16'(word_needed)) == 16'd0 || 16'(bs_wr_wpos - 16'(word_needed)) > 16'd1024) begin
            // data not yet written
          end else if (above_in_slice && !job[e].line_owner) begin
            done_valid[e] <= 1'b1;
            done[e].status <= DONE_NEEDS_LINE;
            done[e].last_addr <= 16'(a - 1);
            done[e].bin_count <= 24'(job_done_units[e]);
            running[e] = 1'b0;
          end else begin
            // the line holds the row above of this same slice
            if (above_in_slice) begin
              automatic int k_word = 1 << (sc_standard[k] ? (6 - sc_ctb[k]) : 0);
              if (line_tag_slice[line][x] != sc_slice_first[k] || line_tag_row[line][x] != y - 1)
                fail($sformatf("slice %0d unit %0d reads a line entry of slice %0d row %0d", k, a, line_tag_slice[line][x], line_tag_row[line][x]));
              if (sc_wpp[k]) begin
                automatic int word_end = (x / k_word + 1) * k_word;
                if (x + 2 > word_end)
                  word_end = x + 2;
                for (int c = x; c < word_end && c < sc_width[k]; c++)
                  if (!unit_done[sc_pic[k]][(y - 1) * sc_width[k] + c])
                    fail($sformatf("wavefront row unit %0d started before unit %0d above", a, (y - 1) * sc_width[k] + c));
              end
            end
            rd_gnt[e] <= 1'b1;
            rd_wpos[e] <= 16'(word_needed);
            job_word[e] = job_word[e] + sc_words_per_unit[k];
            if (a == sc_fail[k]) begin
              if (error_at[k] < 0) begin
                error_at[k] = cycle + 1;
                error_row[k] = job[e].row;
              end
              done_valid[e] <= 1'b1;
              done[e].status <= DONE_ERROR;
              done[e].last_addr <= 16'(a - 1);
              done[e].bin_count <= 24'(job_done_units[e]);
              running[e] = 1'b0;
              start_needed[k] = 1'b0;
            end else begin
              if (job[e].line_owner) begin
                line_tag_slice[line][x] = sc_slice_first[k];
                line_tag_row[line][x] = y;
              end
              unit_done[sc_pic[k]][a] = 1'b1;
              job_done_units[e]++;
              // odd wavefront rows run faster than the row above, so they
              // catch up with it and meet the unit limit
              job_timer[e] = (sc_wpp[k] && job[e].row[0]) ? 0 : sc_unit_cycles[k];
              // the segment state goes to the odd slot of the save pair
              if (job[e].ckpt_save && sc_wpp[k] && x == 1)
                ckpt_tag_addr[job[e].ckpt_save_slot] = a;
              if (job_done_units[e] == job_units[e]) begin
                if (job[e].ckpt_save_segment && a == sc_first[k] + sc_units[k] - 1)
                  ckpt_tag_addr[{job[e].ckpt_save_slot[1], 1'b1}] = a;
                done_valid[e] <= 1'b1;
                done[e].status <= DONE_OK;
                done[e].last_addr <= 16'(a);
                done[e].bin_count <= 24'(job_done_units[e]);
                row_finished[k][job[e].row] = 1'b1;
                running[e] = 1'b0;
                start_needed[k] = 1'b0;
              end
            end
          end
        end
        // an engine shows the count of its last job until it takes the next one
        progress[e] <= 16'(job_done_units[e]);
        // bytes decoded since the start of the job now running or last run
        decode_bytes[e] <= 20'((job_word[e] << 4) - int'(job[e].start));
        launch_ready[e] <= ~running[e];
        engine_busy[e] <= running[e];
        if (running[e])
          busy_now++;
      end
      if (busy_now > max_running)
        max_running = busy_now;
    end
  end

  // RELEASE CHECK
  // The release position never passes a word that a job may still read, nor
  // the start of a slice that has had no owner job and has not finished, and
  // never moves back.
  logic [15:0] last_release;

  always @(posedge clk) begin
    if (!rst) begin
      if (16'(bs_release_wpos - last_release) > 16'd32768)
        fail("release position moved back");
      last_release <= bs_release_wpos;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (running[e]) begin
          automatic int needed = (job[e].line_owner && job_word[e] != job[e].start[19:4]) ? job_word[e] - 1 : job[e].start[19:4];
          if (16'(16'(needed) - bs_release_wpos) > 16'd32768)
            fail($sformatf("release %0d passed word %0d of engine %0d", bs_release_wpos, needed, e));
        end
      end
      for (int k = 0; k < MAX_SLICES; k++) begin
        if (start_needed[k] && 16'(16'(sc_start_word[k]) - bs_release_wpos) > 16'd32768)
          fail($sformatf("release %0d passed the start word %0d of slice %0d", bs_release_wpos, sc_start_word[k], k));
      end
      if (retire_valid && retire_ready)
        retires.push_back(retire);
    end else begin
      last_release <= '0;
    end
  end

  // LAUNCH HOLD
  // No launch may start while retires are held back by the tracker.
  bit random_ready;
  logic [1:0] ready_history;
  logic [NUM_ENGINES-1:0] launch_seen;

  always @(posedge clk) begin
    if (rst) begin
      ready_history <= 2'b11;
      launch_seen <= '0;
    end else begin
      ready_history <= {ready_history[0], retire_ready};
      launch_seen <= launch_valid;
      if ((|(launch_valid & ~launch_seen)) && !ready_history[1])
        fail("launch while retires were held back");
    end
  end

  always @(negedge clk)
    retire_ready <= random_ready ? ($urandom_range(3) == 0) : 1'b1;

  // STREAM WRITER AND PARSER
  always @(posedge clk) begin
    if (rst)
      bs_wr_wpos <= 16'd1;
    else if (16'(bs_wr_wpos - bs_release_wpos) < 16'd512 && bs_wr_wpos < 16'(stream_end_word))
      bs_wr_wpos <= bs_wr_wpos + 16'd1;
  end

  int pushed;
  bit parse_ahead;                   // the parser waits on the word after the write position

  always @(posedge clk) begin
    if (rst)
      parse_wpos <= '0;
    else if (pushed < count)
      parse_wpos <= (bs_wr_wpos > 16'(sc_start_word[pushed] - 1)) ? 16'(sc_start_word[pushed] - 1) : bs_wr_wpos;
    else
      parse_wpos <= parse_ahead ? bs_wr_wpos + 16'd1 : bs_wr_wpos;
  end

  task automatic parser();
    pushed = 0;
    for (int k = 0; k < count; k++) begin
      while (bs_wr_wpos <= 16'(sc_start_word[k]) || cycle < sc_delay[k])
        @(negedge clk);
      slice_valid <= 1'b1;
      slice_desc <= '0;
      slice_desc.seq <= 8'(k);
      slice_desc.pic_num <= 8'(sc_pic[k]);
      slice_desc.nal_index <= 8'(k);
      slice_desc.standard <= sc_standard[k];
      slice_desc.new_pic <= sc_new_pic[k];
      slice_desc.first_addr <= 16'(sc_first[k]);
      slice_desc.pic_width <= 8'(sc_width[k]);
      slice_desc.pic_height <= 8'd64;
      slice_desc.data_start <= 20'(sc_start_word[k] << 4);
      slice_desc.wpp <= sc_wpp[k];
      slice_desc.dependent <= sc_dependent[k];
      slice_desc.dependent_enabled <= sc_dependent_enabled[k];
      slice_desc.num_entry_points <= 8'(sc_rows[k] - 1);
      slice_desc.ctb_log2 <= 3'(sc_ctb[k]);
      slice_desc.spare[0] <= sc_serial_from[k] == 1;
      @(posedge clk);
      while (!slice_ready)
        @(posedge clk);
      @(negedge clk);
      slice_valid <= 1'b0;
      pushed = k + 1;
      start_needed[k] = !sc_dependent[k];
      for (int r = 1; r < sc_rows[k] && sc_serial_from[k] != 1; r++) begin
        automatic int row_first = (sc_first[k] / sc_width[k] + r) * sc_width[k];
        automatic bit serial = sc_serial_from[k] != 0 && r >= sc_serial_from[k];
        entry_valid <= 1'b1;
        entry.seq <= 8'(k);
        entry.row <= 8'(r);
        entry.serial <= serial;
        entry.start <= serial ? 20'(sc_start_word[k] << 4) : 20'((sc_start_word[k] + (row_first - sc_first[k]) * sc_words_per_unit[k]) << 4);
        @(posedge clk);
        while (!entry_ready)
          @(posedge clk);
        @(negedge clk);
        entry_valid <= 1'b0;
      end
    end
  endtask

  // RUN ONE SCENARIO FROM RESET
  task automatic run(input string name, input int limit);
    int start;
    launches.delete();
    retires.delete();
    max_running = 0;
    for (int k = 0; k < MAX_SLICES; k++) begin
      squash_count[k] = 0;
      start_needed[k] = 1'b0;
      error_at[k] = -1;
      error_row[k] = 0;
      for (int u = 0; u < UNITS; u++)
        unit_done[k][u] = 1'b0;
      for (int r = 0; r < 64; r++)
        row_finished[k][r] = 1'b0;
    end
    for (int l = 0; l < 2; l++)
      for (int x = 0; x < 256; x++) begin
        line_tag_slice[l][x] = -1;
        line_tag_row[l][x] = -1;
      end
    for (int s = 0; s < 4; s++)
      ckpt_tag_addr[s] = -1;
    pushed = 0;
    @(negedge clk);
    rst <= 1'b1;
    repeat (3) @(negedge clk);
    rst <= 1'b0;
    start = cycle;
    for (int k = 0; k < count; k++)
      sc_delay[k] += cycle;
    fork
      parser();
    join_none
    while ((retires.size() < count || !idle) && cycle - start < limit)
      @(negedge clk);
    disable fork;
    slice_valid <= 1'b0;
    entry_valid <= 1'b0;
    if (retires.size() < count || !idle)
      fail($sformatf("%s: hang, %0d of %0d slices retired", name, retires.size(), count));
    $display("%s: %0d slices retired in %0d cycles, %0d launches, up to %0d engines busy", name, retires.size(), cycle - start, launches.size(), max_running);
  endtask

  // EXPECTED RETIREMENT
  task automatic check_retires(input string name);
    automatic bit failed_chain = 0;
    for (int k = 0; k < count && k < retires.size(); k++) begin
      logic [1:0] status;
      int last;
      if (sc_dependent[k] && failed_chain) begin
        status = RETIRE_INHERITED;
        last = sc_first[k];
      end else if (sc_fail[k] >= 0) begin
        status = RETIRE_ERROR;
        last = sc_fail[k] - 1;
        failed_chain = 1;
      end else begin
        status = RETIRE_OK;
        last = sc_first[k] + sc_units[k] - 1;
        if (!sc_dependent[k])
          failed_chain = 0;
      end
      if (corrupt && k == 1)
        last++;
      if (retires[k].seq != 8'(k) || retires[k].status != status || retires[k].last_addr != 16'(last) || retires[k].first_addr != 16'(sc_first[k]))
        fail($sformatf("%s: slice %0d retired as seq %0d status %0d last %0d, expected status %0d last %0d", name, k, retires[k].seq, retires[k].status, retires[k].last_addr, status, last));
    end
  endtask

  function automatic int first_launch(input int seq, input int row = 0);
    foreach (launches[i])
      if (launches[i].seq == seq && launches[i].row == row)
        return i;
    return -1;
  endfunction

  function automatic int last_launch(input int seq, input int row = 0);
    automatic int found = -1;
    foreach (launches[i])
      if (launches[i].seq == seq && launches[i].row == row)
        found = i;
    return found;
  endfunction

  initial begin
    corrupt = $test$plusargs("corrupt");

    // SHORT SLICES
    // Slices shorter than a row run side by side and never need the line.
    clear_scenario();
    for (int k = 0; k < 8; k++)
      add(0, 0, k == 0, k * 5, 5, 40, -1, 2, 6, 0);
    run("short slices", 20000);
    check_retires("short slices");
    if (max_running < 3)
      fail("short slices did not run side by side");
    random_ready = 1;
    run("short slices, retires held back", 20000);
    check_retires("short slices, retires held back");
    random_ready = 0;

    // PARSER AHEAD
    // A parser position past the write position keeps nothing, so the
    // stream goes on to the end of the last slice.
    clear_scenario();
    for (int k = 0; k < 3; k++)
      add(0, 0, k == 0, k * 5, 5, 40, -1, 4, 6, 0);
    parse_ahead = 1;
    run("parser ahead", 20000);
    check_retires("parser ahead");
    parse_ahead = 0;

    // OLDER NON-OWNER
    // A owns the line. B starts as a non-owner on a slow first row. C arrives
    // after A has finished, while B is still in flight without the line, so C
    // must not take the line, and B finds it free when it asks.
    clear_scenario();
    add(0, 0, 1, 0, 30, 10, -1, 1, 1, 0);
    add(0, 0, 0, 30, 20, 10, -1, 1, 40, 0);
    add(0, 0, 0, 50, 30, 10, -1, 1, 1, 200);
    run("older non-owner", 40000);
    check_retires("older non-owner");
    begin
      automatic int a = first_launch(0);
      automatic int b = first_launch(1);
      automatic int b_again = last_launch(1);
      automatic int c = first_launch(2);
      if (a < 0 || !launches[a].owner)
        fail("older non-owner: A not launched as owner");
      if (b < 0 || launches[b].owner)
        fail("older non-owner: B not launched as non-owner");
      if (c < 0 || launches[c].owner)
        fail("older non-owner: C took the line while B was in flight without it");
      if (b_again == b || !launches[b_again].owner)
        fail("older non-owner: B not replayed as owner");
    end

    // FULL BUFFER
    // B is the oldest slice, does not own the line and its first row is longer
    // than the buffer, so it must be squashed and replayed as owner.
    clear_scenario();
    add(0, 0, 1, 0, 80, 40, -1, 1, 1, 0);
    add(0, 0, 0, 80, 80, 40, -1, 20, 1, 0);
    run("full buffer", 60000);
    check_retires("full buffer");
    begin
      automatic int b = first_launch(1);
      automatic int b_again = last_launch(1);
      if (b < 0 || launches[b].owner)
        fail("full buffer: B not launched as non-owner");
      if (squash_count[1] == 0)
        fail("full buffer: B never squashed");
      if (b_again == b || !launches[b_again].owner)
        fail("full buffer: B not replayed as owner");
    end

    // DEPENDENT SEGMENTS
    // An independent segment with dependent segments starts only as line
    // owner, so it waits for the owner before it, and it hands the line and
    // its checkpoint to each dependent segment in turn.
    clear_scenario();
    add(1, 0, 1, 0, 24, 8, -1, 1, 6, 0);
    add(1, 0, 0, 24, 12, 8, -1, 1, 3, 0, 0, 0, 1);
    add(1, 0, 0, 36, 8, 8, -1, 1, 3, 0, 0, 1, 1);
    add(1, 0, 0, 44, 8, 8, -1, 1, 3, 0, 0, 1, 1);
    add(1, 0, 0, 52, 12, 8, -1, 1, 3, 0, 0, 0, 1);
    add(1, 0, 0, 64, 8, 8, 68, 1, 3, 0, 0, 1, 1);
    add(1, 0, 0, 72, 8, 8, -1, 1, 3, 0, 0, 1, 1);
    add(1, 0, 0, 80, 8, 8, -1, 1, 3, 0, 0, 0, 1);
    run("dependent segments", 40000);
    check_retires("dependent segments");
    for (int k = 1; k < 8; k++) begin
      automatic int i = first_launch(k);
      if (k == 6) begin
        if (i >= 0)
          fail("dependent segments: segment after a failed one was decoded");
      end else if (i < 0 || !launches[i].owner || !launches[i].save_segment || launches[i].save) begin
        fail($sformatf("dependent segments: segment %0d not launched as owner saving its state", k));
      end else if (sc_dependent[k] && !launches[i].from_ckpt) begin
        fail($sformatf("dependent segments: dependent segment %0d not loaded from a checkpoint", k));
      end
    end

    // LINES PER PICTURE
    // HEVC: two multi-row slices of consecutive pictures each own a line.
    clear_scenario();
    add(1, 0, 1, 0, 30, 10, -1, 1, 4, 0);
    add(1, 1, 1, 0, 30, 10, -1, 1, 4, 0);
    run("HEVC lines", 40000);
    check_retires("HEVC lines");
    begin
      automatic int a = first_launch(0);
      automatic int b = first_launch(1);
      if (a < 0 || b < 0 || !launches[a].owner || !launches[b].owner || launches[a].line == launches[b].line)
        fail("HEVC lines: HEVC pictures in flight do not own one line each");
      if (b >= 0 && a >= 0 && launches[b].at > launches[a].at + 100)
        fail("HEVC lines: second HEVC picture waited for the first");
    end
    // H.264: one line, so the new picture's multi-row slice replays as owner.
    clear_scenario();
    add(0, 0, 1, 0, 30, 10, -1, 1, 4, 0);
    add(0, 1, 1, 0, 30, 10, -1, 1, 4, 0);
    run("H.264 line", 40000);
    check_retires("H.264 line");
    begin
      automatic int b = first_launch(1);
      automatic int b_again = last_launch(1);
      if (b < 0 || launches[b].owner || b_again == b || !launches[b_again].owner)
        fail("H.264 line: H.264 second picture did not wait for the single line");
    end

    // WAVEFRONT
    // 32x32 units, two to a line word, four rows on consecutive engines.
    clear_scenario();
    add(1, 0, 1, 0, 12, 6, -1, 1, 2, 0, 0, 0, 0, 5);
    add(1, 0, 0, 12, 24, 6, -1, 1, 3, 0, 1, 0, 0, 5);
    add(1, 0, 0, 36, 6, 6, -1, 1, 2, 0, 0, 0, 0, 5);
    run("wavefront", 40000);
    check_retires("wavefront");
    for (int r = 1; r < 4; r++) begin
      automatic int i = first_launch(1, r);
      automatic int above = first_launch(1, r - 1);
      if (i < 0 || above < 0) begin
        fail($sformatf("wavefront: row %0d not launched", r));
      end else begin
        if (launches[i].engine != (launches[above].engine + 1) % NUM_ENGINES)
          fail($sformatf("wavefront: row %0d not on the engine after row %0d", r, r - 1));
        if (!launches[i].from_ckpt)
          fail($sformatf("wavefront: row %0d starts without the checkpoint", r));
      end
    end
    // 16x16 units, four to a line word
    clear_scenario();
    add(1, 0, 1, 0, 48, 12, -1, 1, 4, 0, 1, 0, 0, 4);
    run("wavefront, four units a word", 40000);
    check_retires("wavefront, four units a word");
    if (last_launch(0, 3) < 0)
      fail("wavefront, four units a word: rows missing");
    // row 1 fails at its fourth unit, rows below stall and are squashed
    clear_scenario();
    add(1, 0, 1, 0, 36, 6, 9, 1, 3, 0, 1, 0, 0, 5);
    add(1, 0, 0, 36, 6, 6, -1, 1, 2, 0, 0, 0, 0, 5);
    run("wavefront error", 40000);
    check_retires("wavefront error");
    if (squash_count[0] == 0 && last_launch(0, 2) >= 0)
      fail("wavefront error: rows below the failing row not squashed");
    if (first_launch(0, 5) >= 0)
      fail("wavefront error: rows launched after the failure");

    // SERIAL ROWS
    // A slice whose header filled the removed-byte log runs every row after the row above,
    // and one whose log fills inside the slice data from row 2 on. Rows of 640 words are
    // longer than the buffer, so a serial row can only wait if the row above frees the words
    // it has decoded.
    clear_scenario();
    add(1, 0, 1, 0, 24, 8, -1, 80, 1, 0, 1, 0, 0, 5);
    sc_serial_from[0] = 1;
    add(1, 0, 0, 24, 32, 8, -1, 2, 3, 0, 1, 0, 0, 5);
    sc_serial_from[1] = 2;
    add(1, 0, 0, 56, 8, 8, -1, 1, 2, 0, 0, 0, 0, 5);
    run("serial rows", 60000);
    check_retires("serial rows");
    for (int k = 0; k < 2; k++)
      for (int r = 1; r < sc_rows[k]; r++)
        if (first_launch(k, r) < 0)
          fail($sformatf("serial rows: slice %0d row %0d not launched", k, r));
    // a serial row that fails stops the rows below it
    clear_scenario();
    add(1, 0, 1, 0, 32, 8, 12, 2, 2, 0, 1, 0, 0, 5);
    sc_serial_from[0] = 1;
    add(1, 0, 0, 32, 8, 8, -1, 1, 2, 0, 0, 0, 0, 5);
    run("serial row error", 40000);
    check_retires("serial row error");
    if (first_launch(0, 2) >= 0)
      fail("serial row error: a row launched below the failing row");

    // WAVEFRONT SEGMENTS
    // Dependent segments of a wavefront slice that start inside a row load the
    // segment state, and those that start a row load the row state saved
    // by an earlier segment.
    clear_scenario();
    add(1, 0, 1, 0, 9, 6, -1, 1, 3, 0, 1, 0, 1, 5);
    add(1, 0, 0, 9, 9, 6, -1, 1, 3, 0, 1, 1, 1, 5);
    add(1, 0, 0, 18, 12, 6, -1, 1, 3, 0, 1, 1, 1, 5);
    add(1, 0, 0, 30, 1, 6, -1, 1, 3, 0, 1, 1, 1, 5);
    add(1, 0, 0, 31, 5, 6, -1, 1, 3, 0, 1, 1, 1, 5);
    add(1, 0, 0, 36, 6, 6, -1, 1, 2, 0, 0, 0, 0, 5);
    if (corrupt)
      sc_slice_first[4] = 36;
    run("wavefront segments", 40000);
    check_retires("wavefront segments");
    for (int k = 1; k < 5; k++) begin
      automatic int i = last_launch(k, sc_rows[k] - 1);
      if (i < 0 || !launches[i].save_segment)
        fail($sformatf("wavefront segments: segment %0d does not save its end state", k));
    end

    if (errors == 0) begin
      $display("PASS dispatch");
      $finish;
    end else begin
      $display("FAIL dispatch: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
