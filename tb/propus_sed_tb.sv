// Self-checking top-level testbench of Propus-SED.
module propus_sed_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_RATE = 16'h000C;
  localparam logic [15:0] REG_NAL_COUNT = 16'h0010;
  localparam logic [15:0] REG_SLICE_COUNT = 16'h0014;
  localparam logic [15:0] REG_RECORD_COUNT = 16'h0018;
  localparam logic [15:0] REG_BIN_COUNT = 16'h001C;
  localparam logic [15:0] REG_CYCLE_COUNT = 16'h0020;
  localparam logic [15:0] REG_INIT_DATA = 16'h0040;
  localparam logic [15:0] REG_INIT_ADDR = 16'h0060;
  localparam logic [15:0] REG_MAP = 16'h1000;
  localparam logic [31:0] ID_VALUE = 32'h5345_4401;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_RATE_LO = 1;
  localparam int STATUS_RATE_BUSY = 2;
  localparam int STATUS_CORE_IN_RESET = 3;
  localparam int STATUS_MAP_CLEAR_BUSY = 4;

  localparam int MAP_WORDS = 256;
  localparam int ENGINES = sed_pkg::NUM_ENGINES;
  localparam realtime RESET_LENGTH = 100.0;
  localparam realtime ES_PERIOD = 4.0;
  localparam realtime HCLK_PERIOD = 5.0;
  localparam realtime SCAN_PERIOD = 10.0;
  localparam realtime DRIVE_DELAY = 1.0;

  // Record fields that keep counting across a stream reset alone
  localparam logic [63:0] ORDER_FIELDS = 64'h00FF_0000_0000_00FF;

  // DUT PORTS
  logic es_clk;
  logic es_rst_n;
  logic [31:0] es_tdata;
  logic [3:0] es_tkeep;
  logic es_tlast;
  logic es_tvalid;
  logic es_tready;
  logic hclk;
  logic ahb_hresetn;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic pll_hi;
  logic pll_lo;
  logic core_rst_n;
  logic core_clk_out;
  logic dmg_valid;
  logic dmg_ready;
  logic [63:0] dmg_data;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  propus_sed dut (
    .es_clk(es_clk),
    .es_rst_n(es_rst_n),
    .es_tdata(es_tdata),
    .es_tkeep(es_tkeep),
    .es_tlast(es_tlast),
    .es_tvalid(es_tvalid),
    .es_tready(es_tready),
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .pll_hi(pll_hi),
    .pll_lo(pll_lo),
    .core_rst_n(core_rst_n),
    .core_clk_out(core_clk_out),
    .dmg_valid(dmg_valid),
    .dmg_ready(dmg_ready),
    .dmg_data(dmg_data),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // A single slave on the bus, so its own HREADYOUT is the bus HREADY
  assign ahb_hready = ahb_hreadyout;

  // BENCH STATE
  string test_name;
  int unsigned seed;
  real period_ns;
  int hi_high_ps;
  int hi_low_ps;
  int errors;
  int checks_on;
  longint core_cycles;
  realtime core_reset_since;
  realtime core_running_since;

  // The core reset is asserted by an edge, as a chip reset is, so that the pll_lo enable
  // clears and the core clock starts on pll_hi. The core takes the reset only at its second
  // clock edge, so the RTL's assertions, which would judge the random state before it, start
  // once the core is in reset.
  initial begin
    $assertoff(0, dut);
    #0.001;
    core_rst_n = 1'b0;
    #(RESET_LENGTH);
    $asserton(0, dut);
  end

  initial begin
    es_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    core_rst_n = 1'b1;
    es_tdata = '0;
    es_tkeep = '0;
    es_tlast = 1'b0;
    es_tvalid = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    dmg_ready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    checks_on = 0;
    core_cycles = 0;
    core_reset_since = 0.0;
    core_running_since = 1.0e12;
    test_name = "";
    seed = 1;
    period_ns = 1.2345;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "clean";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.2345;
    hi_high_ps = $rtoi(period_ns * 500.0);
    hi_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - hi_high_ps;
    void'($urandom(seed));
  end

  // CLOCKS
  // pll_lo toggles on every pll_hi rising edge, so the two are edge-aligned.
  initial begin
    pll_hi = 1'b0;
    pll_lo = 1'b0;
    #(0.1);
    forever begin
      #(hi_low_ps * 1ps);
      pll_hi = 1'b1;
      pll_lo = !pll_lo;
      #(hi_high_ps * 1ps);
      pll_hi = 1'b0;
    end
  end

  initial begin
    es_clk = 1'b0;
    #(0.2 + $urandom_range(3999) * 1ps);
    forever begin
      es_clk = 1'b1;
      #(ES_PERIOD / 2.0);
      es_clk = 1'b0;
      #(ES_PERIOD / 2.0);
    end
  end

  initial begin
    hclk = 1'b0;
    #(0.3 + $urandom_range(4999) * 1ps);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = !scan_clk;
    end
  end

  always @(posedge core_clk_out)
    core_cycles++;

  // The core enters reset at the second core clock edge after core_rst_n falls
  realtime core_reset_fall;
  int core_reset_edges;

  initial begin
    core_reset_fall = 0.0;
    core_reset_edges = 0;
  end

  always @(negedge core_rst_n) begin
    core_reset_fall = $realtime;
    core_reset_edges = 0;
    core_reset_since = 1.0e12;
  end

  always @(posedge core_clk_out) begin
    if (core_rst_n === 1'b0 && $realtime > core_reset_fall && core_reset_edges < 2) begin
      core_reset_edges++;
      if (core_reset_edges == 2)
        core_reset_since = $realtime;
    end
  end

  always @(posedge core_rst_n)
    core_running_since = $realtime;

  // CHECKERS
  int ahb_errors;
  int record_port_errors;
  int stream_port_errors;
  int clock_errors;
  realtime shortest_pulse;
  realtime core_period;

  ahb_lite_checker u_ahb_checker (
    .hclk(hclk),
    .hresetn(ahb_hresetn),
    .hsel(ahb_hsel),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata),
    .enable(checks_on != 0),
    .errors(ahb_errors)
  );

  record_port_checker u_record_checker (
    .clk(core_clk_out),
    .core_rst_n(core_rst_n),
    .dmg_valid(dmg_valid),
    .dmg_ready(dmg_ready),
    .dmg_data(dmg_data),
    .enable(checks_on != 0),
    .errors(record_port_errors)
  );

  stream_port_checker u_stream_checker (
    .es_clk(es_clk),
    .es_rst_n(es_rst_n),
    .core_clk(core_clk_out),
    .core_rst_n(core_rst_n),
    .es_tvalid(es_tvalid),
    .es_tready(es_tready),
    .enable(checks_on != 0),
    .errors(stream_port_errors)
  );

  clock_pulse_checker u_clock_checker (
    .clk(core_clk_out),
    .enable(checks_on != 0),
    .min_pulse(0.6165),
    .shortest(shortest_pulse),
    .last_period(core_period),
    .errors(clock_errors)
  );

  // Scan outputs are held low outside test mode
  always @(posedge core_clk_out)
    if (checks_on != 0 && test_mode === 1'b0 && scan_out !== 16'h0000)
      fail($sformatf("scan_out %h outside test mode", scan_out));

  function automatic int total_errors();
    return errors + ahb_errors + record_port_errors + stream_port_errors + clock_errors;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("BENCH ERROR %0t %s: %s", $realtime, test_name, text);
  endfunction

  function automatic void note(string text);
    $display("%0t %s: %s", $realtime, test_name, text);
  endfunction

  // Stop early once a run has clearly failed
  always @(posedge hclk)
    if (total_errors() >= 20)
      finish_run();

  task automatic finish_run();
    int count;
    count = total_errors();
    if (count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", count);
    end
    $finish;
  endtask

  // CASE DATA
  string case_name;
  int case_standard;
  int case_records;
  int case_nal_count;
  int case_slice_count;
  longint case_bin_count;
  longint case_cycles_predicted;
  logic [39:0] stream_words[$];
  logic [255:0] init_words[MAP_WORDS];
  logic [255:0] loaded_init[MAP_WORDS];
  logic table_loaded;
  logic [63:0] expected_records[$];
  logic [127:0] expected_map[int];
  int expected_left[logic [63:0]];
  logic [63:0] received_records[$];
  logic [63:0] record_mask;
  int unexpected_allowed;
  logic record_ignore;
  logic [255:0] staged;
  logic staged_known;

  task automatic load_case(string name);
    int fd;
    int code;
    string key;
    logic [39:0] word;
    logic [255:0] init_word;
    logic [63:0] record;
    logic [127:0] map_value;
    int map_index;
    int words;
    int map_count;
    int count;
    case_name = name;
    stream_words = {};
    expected_records = {};
    expected_map.delete();
    case_standard = -1;
    case_records = -1;
    case_nal_count = -1;
    case_slice_count = -1;
    case_bin_count = -1;
    case_cycles_predicted = -1;
    words = -1;
    map_count = -1;

    // EXPECTED RESULTS
    fd = $fopen({"tests/cases/", name, ".expect"}, "r");
    if (fd == 0) begin
      fail({"cannot open tests/cases/", name, ".expect"});
      finish_run();
    end
    while (!$feof(fd)) begin
      key = "";
      code = $fscanf(fd, "%s", key);
      if (code != 1 || key == "")
        continue;
      if (key == "standard")
        code = $fscanf(fd, "%d", case_standard);
      else if (key == "words")
        code = $fscanf(fd, "%d", words);
      else if (key == "records")
        code = $fscanf(fd, "%d", case_records);
      else if (key == "record") begin
        code = $fscanf(fd, "%h", record);
        expected_records.push_back(record);
      end else if (key == "nal_count")
        code = $fscanf(fd, "%d", case_nal_count);
      else if (key == "slice_count")
        code = $fscanf(fd, "%d", case_slice_count);
      else if (key == "bin_count")
        code = $fscanf(fd, "%d", case_bin_count);
      else if (key == "map_words")
        code = $fscanf(fd, "%d", map_count);
      else if (key == "map") begin
        code = $fscanf(fd, "%d %h", map_index, map_value);
        if (code == 2)
          expected_map[map_index] = map_value;
        else
          code = 0;
      end else if (key == "cycles_predicted")
        code = $fscanf(fd, "%d", case_cycles_predicted);
      else
        code = 0;
      if (code == 0)
        fail({name, ".expect: cannot parse the item ", key});
    end
    $fclose(fd);
    if (case_standard < 0 || words < 0 || case_records < 0 || case_nal_count < 0 || case_slice_count < 0
        || case_bin_count < 0 || map_count < 0)
      fail({name, ".expect: an item is missing"});
    if (expected_records.size() != case_records)
      fail($sformatf("%s.expect: %0d record lines for %0d records", name, expected_records.size(), case_records));
    if (expected_map.num() != map_count)
      fail($sformatf("%s.expect: %0d map lines for %0d map words", name, expected_map.num(), map_count));

    // STREAM WORDS
    fd = $fopen({"tests/cases/", name, ".stream.hex"}, "r");
    if (fd == 0) begin
      fail({"cannot open tests/cases/", name, ".stream.hex"});
      finish_run();
    end
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%h", word);
      if (code == 1)
        stream_words.push_back(word);
      else if (!$feof(fd)) begin
        fail({name, ".stream.hex: unparsed line"});
        break;
      end
    end
    $fclose(fd);
    if (stream_words.size() != words)
      fail($sformatf("%s.stream.hex: %0d words, expected %0d", name, stream_words.size(), words));

    // INIT TABLE
    fd = $fopen({"tests/cases/", name, ".init.hex"}, "r");
    if (fd == 0) begin
      fail({"cannot open tests/cases/", name, ".init.hex"});
      finish_run();
    end
    count = 0;
    while (!$feof(fd) && count <= MAP_WORDS) begin
      code = $fscanf(fd, "%h", init_word);
      if (code == 1) begin
        if (count < MAP_WORDS)
          init_words[count] = init_word;
        count++;
      end else if (!$feof(fd)) begin
        fail({name, ".init.hex: unparsed line"});
        break;
      end
    end
    $fclose(fd);
    if (count != MAP_WORDS)
      fail($sformatf("%s.init.hex: %0d words, expected %0d", name, count, MAP_WORDS));
    note($sformatf("case %s: %0d words, %0d records, %0d slices, %0d bins", name, words, case_records,
                   case_slice_count, case_bin_count));
  endtask

  // RECORD COLLECTION
  // Lane records (source below 6) are compared without their source, which depends on the engine choice
  function automatic logic [63:0] record_key(logic [63:0] record);
    logic [63:0] key;
    key = record & ~record_mask;
    if (key[59:57] < 3'd6)
      key[59:57] = 3'd0;
    return key;
  endfunction

  function automatic void expect_records(logic [63:0] mask, int allowed);
    record_mask = mask;
    unexpected_allowed = allowed;
    expected_left.delete();
    received_records = {};
    foreach (expected_records[i])
      expected_left[record_key(expected_records[i])] += 1;
  endfunction

  always @(posedge core_clk_out) begin
    if (checks_on != 0 && core_rst_n === 1'b1 && dmg_valid === 1'b1 && dmg_ready === 1'b1)
      take_record(dmg_data);
  end

  // RECORDS DURING A CLOCK MOVE
  // A core period that matches neither PLL clock is part of a move between them, during
  // which dmg_valid must stay low.
  realtime last_core_rise;

  initial
    last_core_rise = 0.0;

  function automatic logic near_period(realtime measured, realtime expected);
    return measured > expected * 0.99 && measured < expected * 1.01;
  endfunction

  always @(posedge core_clk_out) begin
    realtime measured;
    measured = $realtime - last_core_rise;
    last_core_rise = $realtime;
    if (checks_on != 0 && core_rst_n === 1'b1 && test_mode === 1'b0 && dmg_valid !== 1'b0
        && !near_period(measured, period_ns) && !near_period(measured, 2.0 * period_ns))
      fail($sformatf("dmg_valid %b in a core period of %0.3f ns, during a clock move", dmg_valid, measured));
  end

  function automatic void take_record(logic [63:0] record);
    logic [63:0] key;
    if (record_ignore) begin
      note($sformatf("record %016h ignored during a reset", record));
      return;
    end
    key = record_key(record);
    received_records.push_back(record);
    if (record[59:57] >= 3'(ENGINES) && record[59:57] < 3'd6)
      fail($sformatf("record %016h from lane %0d", record, record[59:57]));
    if (expected_left.exists(key) && expected_left[key] > 0) begin
      expected_left[key] -= 1;
    end else if (unexpected_allowed > 0) begin
      unexpected_allowed--;
      note($sformatf("record %016h tolerated after the stream reset", record));
    end else begin
      fail($sformatf("unexpected record %016h (cause %0d, source %0d, first %0d, last %0d, seq %0d)", record,
                     record[63:60], record[59:57], record[47:32], record[31:16], record[7:0]));
    end
  endfunction

  function automatic void check_records_complete();
    int missing;
    missing = 0;
    foreach (expected_left[key]) begin
      if (expected_left[key] > 0) begin
        missing += expected_left[key];
        fail($sformatf("%s: record %016h missing (%0d times)", case_name, key, expected_left[key]));
      end
    end
    if (missing == 0)
      note($sformatf("%s: %0d records received, %0d expected, none missing", case_name, received_records.size(),
                     expected_records.size()));
  endfunction

  // AHB MASTER
  // Transfers are queued and then driven back to back, one DRIVE_DELAY after each hclk edge.
  logic [15:0] xfer_addr[$];
  logic xfer_write[$];
  logic [31:0] xfer_wdata[$];
  logic [2:0] xfer_size[$];
  logic xfer_sel[$];
  logic [31:0] xfer_rdata[$];
  logic xfer_resp[$];
  int reset_errors_checked;

  function automatic void queue_transfer(logic [15:0] addr, logic write, logic [31:0] wdata, logic [2:0] size = 3'd2,
                                         logic sel = 1'b1);
    if (write && addr >= REG_INIT_DATA && addr < REG_INIT_ADDR)
      staged_known = 1'b0;
    xfer_addr.push_back(addr);
    xfer_write.push_back(write);
    xfer_wdata.push_back(wdata);
    xfer_size.push_back(size);
    xfer_sel.push_back(sel);
    xfer_rdata.push_back('0);
    xfer_resp.push_back(1'b0);
  endfunction

  function automatic void clear_transfers();
    xfer_addr = {};
    xfer_write = {};
    xfer_wdata = {};
    xfer_size = {};
    xfer_sel = {};
    xfer_rdata = {};
    xfer_resp = {};
  endfunction

  function automatic logic is_core_address(logic [15:0] addr);
    return addr == REG_CTRL || addr == REG_STATUS || addr == REG_RATE || (addr >= REG_NAL_COUNT && addr <= REG_CYCLE_COUNT)
           || addr == REG_INIT_ADDR || (addr >= REG_MAP && addr < 16'h2000);
  endfunction

  task automatic drive_bus_idle();
    ahb_hsel = $urandom_range(1) == 1;
    ahb_htrans = 2'b00;
    ahb_haddr = 16'($urandom);
    ahb_hwrite = $urandom_range(1) == 1;
    ahb_hsize = 3'd2;
  endtask

  task automatic drive_address(int index);
    ahb_hsel = xfer_sel[index];
    ahb_htrans = 2'b10;
    ahb_haddr = xfer_addr[index];
    ahb_hwrite = xfer_write[index];
    ahb_hsize = xfer_size[index];
  endtask

  // Expected response, from the size, the address and the core reset seen through its synchronizers
  function automatic void check_response(int index, realtime started);
    logic [15:0] addr;
    logic resp;
    realtime now;
    addr = xfer_addr[index];
    resp = xfer_resp[index];
    now = $realtime;
    if (!xfer_sel[index]) begin
      if (resp !== 1'b0)
        fail($sformatf("unselected transfer to %h answered with ERROR", addr));
    end else if (xfer_size[index] != 3'd2) begin
      if (resp !== 1'b1)
        fail($sformatf("access of size %0d to %h not answered with ERROR", xfer_size[index], addr));
    end else if (!is_core_address(addr)) begin
      if (resp !== 1'b0)
        fail($sformatf("access to %h answered with ERROR", addr));
    end else if (addr == REG_STATUS && !xfer_write[index]) begin
      if (resp !== 1'b0)
        fail("STATUS read answered with ERROR");
      if (core_rst_n === 1'b0 && started - core_reset_since > 3.0 * HCLK_PERIOD) begin
        reset_errors_checked++;
        if (xfer_rdata[index] !== 32'h0000_0008)
          fail($sformatf("STATUS reads %h while the core is in reset", xfer_rdata[index]));
      end
    end else if (core_rst_n === 1'b0 && started - core_reset_since > 3.0 * HCLK_PERIOD) begin
      reset_errors_checked++;
      if (resp !== 1'b1)
        fail($sformatf("core access to %h answered OKAY while the core is in reset", addr));
    end else if (core_rst_n === 1'b1 && started - core_running_since > 60.0 && core_reset_since < core_running_since) begin
      if (resp !== 1'b0)
        fail($sformatf("core access to %h answered with ERROR while the core runs", addr));
    end
  endfunction

  // One process drives the bus for every caller, so that the simulator builds its code once.
  // aligned: the caller is already one DRIVE_DELAY past an hclk edge.
  logic ahb_request;
  logic ahb_request_aligned;

  task automatic ahb_run(bit aligned = 0);
    ahb_request_aligned = aligned;
    ahb_request = 1'b1;
    wait (ahb_request == 1'b0);
  endtask

  initial begin : ahb_master
    ahb_request = 1'b0;
    ahb_request_aligned = 1'b0;
    forever begin
      wait (ahb_request == 1'b1);
      ahb_serve(ahb_request_aligned);
      ahb_request = 1'b0;
    end
  end

  task automatic ahb_serve(bit aligned);
    int count;
    int next;
    int on_address;
    int on_data;
    int completed;
    logic ready;
    realtime started[$];
    count = xfer_addr.size();
    next = 0;
    on_address = -1;
    on_data = -1;
    completed = 0;
    foreach (xfer_addr[i])
      started.push_back(0.0);
    if (!aligned) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
    end
    if (count > 0) begin
      drive_address(0);
      on_address = 0;
      next = 1;
    end
    while (completed < count) begin
      @(posedge hclk);
      if (ahb_hresetn !== 1'b1) begin
        #(DRIVE_DELAY);
        drive_bus_idle();
        break;
      end
      ready = ahb_hreadyout;
      if (on_data >= 0 && ready === 1'b1) begin
        xfer_rdata[on_data] = ahb_hrdata;
        xfer_resp[on_data] = ahb_hresp;
        check_response(on_data, started[on_data]);
        completed++;
        on_data = -1;
      end
      if (ready === 1'b1 && on_address >= 0) begin
        on_data = on_address;
        started[on_data] = $realtime;
        on_address = -1;
      end
      #(DRIVE_DELAY);
      if (ready === 1'b1) begin
        if (on_data >= 0 && xfer_write[on_data])
          ahb_hwdata = xfer_wdata[on_data];
        else
          ahb_hwdata = $urandom;
        if (next < count) begin
          drive_address(next);
          on_address = next;
          next++;
        end else begin
          drive_bus_idle();
        end
      end
    end
  endtask

  task automatic ahb_write(logic [15:0] addr, logic [31:0] data);
    clear_transfers();
    queue_transfer(addr, 1'b1, data);
    ahb_run();
  endtask

  task automatic ahb_read(logic [15:0] addr, output logic [31:0] data);
    clear_transfers();
    queue_transfer(addr, 1'b0, 32'h0);
    ahb_run();
    data = xfer_rdata[0];
    if (addr == REG_ID && xfer_resp[0] === 1'b0 && data !== ID_VALUE)
      fail($sformatf("ID reads %h", data));
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(REG_STATUS, status);
    if (xfer_resp[0] !== 1'b0)
      fail("STATUS read ended in ERROR");
  endtask

  // CORE SET-UP
  // The staging registers keep their value, so only the parts that differ from the last word are written
  task automatic load_init_table(bit force_all);
    int loaded;
    loaded = 0;
    for (int w = 0; w < MAP_WORDS; w++) begin
      if (!force_all && table_loaded && loaded_init[w] === init_words[w])
        continue;
      clear_transfers();
      for (int k = 0; k < 8; k++)
        if (!staged_known || staged[32 * k +: 32] !== init_words[w][32 * k +: 32])
          queue_transfer(REG_INIT_DATA + 16'(4 * k), 1'b1, init_words[w][32 * k +: 32]);
      queue_transfer(REG_INIT_ADDR, 1'b1, 32'(w));
      staged = init_words[w];
      staged_known = 1'b1;
      ahb_run();
      foreach (xfer_resp[i])
        if (xfer_resp[i] !== 1'b0)
          fail($sformatf("init table word %0d: write %0d ended in ERROR", w, i));
      loaded_init[w] = init_words[w];
      loaded++;
    end
    table_loaded = 1'b1;
    note($sformatf("init table: %0d words written", loaded));
  endtask

  // Tasks with many callers run in a process of their own, like the bus driver
  int wait_request_bit;
  logic wait_request_value;
  realtime wait_request_limit;
  string wait_request_what;
  logic wait_request;

  task automatic wait_status_bit(int bit_index, logic value, realtime limit, string what);
    wait_request_bit = bit_index;
    wait_request_value = value;
    wait_request_limit = limit;
    wait_request_what = what;
    wait_request = 1'b1;
    wait (wait_request == 1'b0);
  endtask

  initial begin : status_poller
    wait_request = 1'b0;
    forever begin
      wait (wait_request == 1'b1);
      poll_status(wait_request_bit, wait_request_value, wait_request_limit, wait_request_what);
      wait_request = 1'b0;
    end
  end

  task automatic poll_status(int bit_index, logic value, realtime limit, string what);
    logic [31:0] status;
    realtime deadline;
    deadline = $realtime + limit;
    forever begin
      read_status(status);
      if (status[bit_index] === value)
        break;
      if ($realtime > deadline) begin
        fail($sformatf("%s: STATUS %h after %0.0f ns", what, status, limit));
        finish_run();
      end
      repeat (4)
        @(posedge hclk);
    end
  endtask

  task automatic clear_map();
    ahb_write(REG_CTRL, {29'b0, 1'b1, 1'b0, 1'(case_standard)});
    wait_status_bit(STATUS_MAP_CLEAR_BUSY, 1'b0, 20000.0, "map clear");
  endtask

  task automatic enable_core();
    logic [31:0] value;
    ahb_write(REG_CTRL, {30'b0, 1'b1, 1'(case_standard)});
    ahb_read(REG_CTRL, value);
    if (value[1:0] !== {1'b1, 1'(case_standard)})
      fail($sformatf("CTRL reads %h after writing enable", value));
  endtask

  // RESETS
  // A stream or bus reset is asserted at any time and released one DRIVE_DELAY after an edge of its clock.
  task automatic pulse_core_reset(realtime length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_es_reset(realtime length);
    es_rst_n = 1'b0;
    es_tvalid = 1'b0;
    #(length);
    @(posedge es_clk);
    #(DRIVE_DELAY);
    es_rst_n = 1'b1;
  endtask

  task automatic pulse_ahb_reset(realtime length);
    ahb_hresetn = 1'b0;
    #(length);
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hresetn = 1'b1;
  endtask

  task automatic reset_all(realtime length);
    fork
      pulse_core_reset(length);
      pulse_es_reset(length);
      pulse_ahb_reset(length);
    join
  endtask

  task automatic wait_core_ready();
    // core reset synchronizer, then its view in the bus clock
    #(40.0);
  endtask

  // Core reset, init table, cleared map and enabled scanner, as every case starts
  string start_request_name;
  logic start_request;

  task automatic start_case(string name);
    start_request_name = name;
    start_request = 1'b1;
    wait (start_request == 1'b0);
  endtask

  initial begin : case_starter
    start_request = 1'b0;
    forever begin
      wait (start_request == 1'b1);
      prepare_case(start_request_name);
      start_request = 1'b0;
    end
  end

  task automatic prepare_case(string name);
    load_case(name);
    pulse_core_reset(RESET_LENGTH);
    wait_core_ready();
    load_init_table(0);
    clear_map();
    enable_core();
  endtask

  // STREAM DRIVER
  int stream_gap_percent;
  int stream_position;
  int stream_limit;
  logic stream_running;
  logic stream_accept;
  longint words_accepted;
  longint first_word_cycle;
  realtime last_accept_time;

  initial begin
    stream_gap_percent = 0;
    stream_position = 0;
    stream_limit = 0;
    stream_running = 1'b0;
    stream_accept = 1'b0;
    words_accepted = 0;
    first_word_cycle = 0;
    last_accept_time = 0.0;
  end

  initial begin : stream_driver
    logic reset_at_edge;
    forever begin
      @(posedge es_clk);
      reset_at_edge = es_rst_n !== 1'b1;
      stream_accept = !reset_at_edge && es_tvalid === 1'b1 && es_tready === 1'b1;
      if (stream_accept) begin
        if (words_accepted == 0)
          first_word_cycle = core_cycles;
        words_accepted++;
        last_accept_time = $realtime;
        stream_position++;
      end
      #(DRIVE_DELAY);
      // The source starts a transfer only after an edge that saw its reset released
      if (reset_at_edge || es_rst_n !== 1'b1) begin
        es_tvalid = 1'b0;
      end else if (es_tvalid === 1'b1 && !stream_accept) begin
        es_tvalid = 1'b1;
      end else if (stream_running && stream_position < stream_words.size() && stream_position < stream_limit
                   && $urandom_range(99) >= stream_gap_percent) begin
        es_tvalid = 1'b1;
        es_tlast = stream_words[stream_position][36];
        es_tkeep = stream_words[stream_position][35:32];
        es_tdata = stream_words[stream_position][31:0];
      end else begin
        es_tvalid = 1'b0;
        es_tlast = $urandom_range(1) == 1;
        es_tkeep = 4'($urandom);
        es_tdata = $urandom;
      end
    end
  end

  task automatic start_stream(int gap_percent);
    stream_gap_percent = gap_percent;
    stream_position = 0;
    stream_limit = stream_words.size();
    words_accepted = 0;
    stream_running = 1'b1;
  endtask

  task automatic wait_stream_sent(realtime limit);
    realtime deadline;
    deadline = $realtime + limit;
    while (stream_position < stream_words.size()) begin
      @(posedge es_clk);
      if ($realtime > deadline) begin
        fail($sformatf("%s: %0d of %0d words accepted after %0.0f ns", case_name, stream_position, stream_words.size(), limit));
        finish_run();
      end
    end
    stream_running = 1'b0;
  endtask

  // RECORD READY DRIVER
  int ready_percent;
  int stall_percent_x10;
  int stall_cycles;
  logic ready_hold_low;

  initial begin
    ready_percent = 100;
    stall_percent_x10 = 0;
    stall_cycles = 0;
    ready_hold_low = 1'b0;
  end

  initial begin : ready_driver
    int stall_left;
    stall_left = 0;
    forever begin
      @(posedge core_clk_out);
      #(0.1);
      if (stall_left > 0)
        stall_left--;
      else if (stall_percent_x10 > 0 && $urandom_range(999) < stall_percent_x10)
        stall_left = $urandom_range(stall_cycles);
      if (ready_hold_low || stall_left > 0)
        dmg_ready = 1'b0;
      else
        dmg_ready = $urandom_range(99) < ready_percent;
    end
  end

  // CASE RESULTS
  logic [31:0] count_before[4];
  logic [31:0] cycle_count_before;
  longint core_cycles_before;

  logic counter_request;
  logic [31:0] counter_values[5];

  task automatic read_counters(output logic [31:0] values[4], output logic [31:0] cycles);
    counter_request = 1'b1;
    wait (counter_request == 1'b0);
    for (int i = 0; i < 4; i++)
      values[i] = counter_values[i];
    cycles = counter_values[4];
  endtask

  initial begin : counter_reader
    counter_request = 1'b0;
    forever begin
      wait (counter_request == 1'b1);
      fetch_counters();
      counter_request = 1'b0;
    end
  end

  task automatic fetch_counters();
    clear_transfers();
    queue_transfer(REG_NAL_COUNT, 1'b0, 32'h0);
    queue_transfer(REG_SLICE_COUNT, 1'b0, 32'h0);
    queue_transfer(REG_RECORD_COUNT, 1'b0, 32'h0);
    queue_transfer(REG_BIN_COUNT, 1'b0, 32'h0);
    queue_transfer(REG_CYCLE_COUNT, 1'b0, 32'h0);
    ahb_run();
    for (int i = 0; i < 5; i++)
      counter_values[i] = xfer_rdata[i];
  endtask

  task automatic mark_counters();
    core_cycles_before = core_cycles;
    read_counters(count_before, cycle_count_before);
  endtask

  task automatic check_counters();
    logic [31:0] count_after[4];
    logic [31:0] cycles_after;
    logic [31:0] expected[4];
    string names[4];
    names = '{"NAL_COUNT", "SLICE_COUNT", "RECORD_COUNT", "BIN_COUNT"};
    expected[0] = 32'(case_nal_count);
    expected[1] = 32'(case_slice_count);
    expected[2] = 32'(case_records);
    expected[3] = 32'(case_bin_count);
    read_counters(count_after, cycles_after);
    // CYCLE_COUNT runs only while enabled and busy, so it stays within the cycles seen between the reads
    if (cycles_after - cycle_count_before > 32'(core_cycles - core_cycles_before) || cycles_after == cycle_count_before)
      fail($sformatf("%s: CYCLE_COUNT advanced by %0d in %0d core cycles", case_name, cycles_after - cycle_count_before,
                     core_cycles - core_cycles_before));
    for (int i = 0; i < 4; i++)
      if (count_after[i] - count_before[i] !== expected[i])
        fail($sformatf("%s: %s advanced by %0d, expected %0d", case_name, names[i], count_after[i] - count_before[i], expected[i]));
  endtask

  // Reads every lane of the expected words and of a few others, or of the whole map
  task automatic check_map(bit whole);
    int words[$];
    int mismatches;
    logic [127:0] value;
    logic [127:0] expected;
    mismatches = 0;
    if (whole) begin
      for (int w = 0; w < MAP_WORDS; w++)
        words.push_back(w);
    end else begin
      foreach (expected_map[w])
        words.push_back(w);
      for (int i = 0; i < 6; i++)
        words.push_back($urandom_range(MAP_WORDS - 1));
    end
    clear_transfers();
    foreach (words[i])
      for (int k = 0; k < 4; k++)
        queue_transfer(REG_MAP + 16'(16 * words[i] + 4 * k), 1'b0, 32'h0);
    ahb_run();
    foreach (words[i]) begin
      for (int k = 0; k < 4; k++)
        value[32 * k +: 32] = xfer_rdata[4 * i + k];
      expected = 128'h0;
      if (expected_map.exists(words[i]))
        expected = expected_map[words[i]];
      if (value !== expected) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("%s: map word %0d reads %h, expected %h", case_name, words[i], value, expected));
      end
    end
    if (mismatches > 4)
      fail($sformatf("%s: %0d map words differ", case_name, mismatches));
  endtask

  // Streams the loaded case and waits for the core to go idle; returns core cycles from the first word
  task automatic run_stream(int gap_percent, output longint cycles);
    logic [31:0] ignored;
    mark_counters();
    expect_records('0, 0);
    start_stream(gap_percent);
    wait_stream_sent(case_limit);
    #(40.0);
    wait_status_bit(STATUS_IDLE, 1'b1, case_limit, {case_name, " idle"});
    cycles = core_cycles - first_word_cycle;
  endtask

  task automatic check_case(bit whole_map);
    check_records_complete();
    check_counters();
    check_map(whole_map);
  endtask

  task automatic run_case(string name, int gap_percent, bit whole_map = 0);
    longint cycles;
    start_case(name);
    run_stream(gap_percent, cycles);
    note($sformatf("%s: idle %0d core cycles after the first word, model schedule %0d", name, cycles, case_cycles_predicted));
    check_case(whole_map);
  endtask

  // CASE LISTS
  string workload_cases[$];
  string clean_cases[$];
  string error_cases[$];
  string review_cases[$];
  string serial_row_cases[$];
  string log_full_header_cases[$];
  string entry_far_cases[$];
  string index_wrap_cases[$];
  string prefix_end_cases[$];
  string header_parser_cases[$];
  string wavefront_row_cases[$];
  string slow_entry_case;
  string late_entry_cases[$];
  string header_cases[$];
  string extended_header_cases[$];
  string short_case;
  string map_idle_case;
  string map_clear_case;

  initial begin
    workload_cases = '{"workload", "workload_h264"};
    clean_cases = '{"h264_clean", "hevc_clean"};
    error_cases = '{"h264_errors", "hevc_errors", "scanner_rules", "scanner_rules_hevc", "limits_hevc_qp_delta",
                   "review2_map_pictures"};
    review_cases = '{"r8_short_then_long", "r9_ep_in_substreams", "r9_ep_overflow", "ep_log_full_last_entry",
                     "r11_wpp_pictures", "r12_dense_skip_rows",
                     "review2_replay_wrap", "review2_line_order", "review2_dependent_line", "review2_ctu32_uhd"};
    serial_row_cases = '{"ep_log_full_serial_row", "ep_far_entry_serial_row"};
    log_full_header_cases = '{"ep_log_full_header"};
    entry_far_cases = '{"ep_log_full_far"};
    index_wrap_cases = '{"ep_log_index_wrap"};
    prefix_end_cases = '{"egk_prefix_end_h264", "egk_prefix_end_hevc"};
    header_parser_cases = '{"long_units", "long_units_hevc", "h264_pps_weighted"};
    wavefront_row_cases = '{"wpp_segment_end_ctu1", "wpp_segment_end_row1", "wpp_single_ctu_segments",
                            "wpp_entry_short", "wpp_entry_long", "wpp_entry_past_end", "wpp_entry_crossed"};
    slow_entry_case = "wpp_entry_crossed";
    late_entry_cases = '{"wpp_entry_late_request", "wpp_entry_late_filler"};
    header_cases = '{"h264_headers", "hevc_headers", "h264_slice_kinds", "hevc_wavefront_extension"};
    extended_header_cases = '{"hevc_headers_extended", "h264_headers_extended"};
    short_case = "review2_map_pictures";
    map_idle_case = "map_idle_levels";
    map_clear_case = "map_clear_gap";
  end

  // CLEAN STREAMS
  task automatic test_clean();
    foreach (clean_cases[i]) begin
      run_case(clean_cases[i], 30);
      run_case(clean_cases[i], 75);
    end
  endtask

  // INJECTED ERRORS
  task automatic test_errors();
    foreach (error_cases[i])
      run_case(error_cases[i], 20, i == error_cases.size() - 1);
  endtask

  // REVIEW CASES
  task automatic test_review();
    foreach (review_cases[i])
      run_case(review_cases[i], 10);
  endtask

  // WAVEFRONT ROWS STARTED SERIALLY
  // Rows whose entry point lies past a full removed-byte log or past the parser's give-up
  // distance must start where the row above ended. The RTL starts them at the slice data
  // start, so this run fails; it is kept out of the sign-off runs and listed as a miss.
  task automatic test_serial_rows();
    foreach (serial_row_cases[i])
      run_case(serial_row_cases[i], 10);
  endtask

  // REMOVED-BYTE LOG FULL IN THE HEADER
  // The slice segment header alone holds more than 32 removed bytes, so every row must
  // start where the row above ended. The RTL sends no entry point for such a slice and
  // waits for one, so this run hangs; it is kept out of the sign-off runs and listed as a miss.
  task automatic test_log_full_header();
    foreach (log_full_header_cases[i])
      run_case(log_full_header_cases[i], 10);
  endtask

  // REMOVED-BYTE LOG OVERFLOW FAR INTO A NAL
  // The 33rd removed byte of a 136 KB wavefront slice lies two bytes after its last entry
  // point, past 128 KiB into the NAL. The parser gives up on the entry points at the second
  // row, so every later row must start where the row above ended. The RTL starts them at
  // the slice data start, so this run fails like test=serial_rows and is kept out of the
  // sign-off runs. A slice that decodes takes about 2 ms, so the run has its own case limit.
  task automatic test_entry_far();
    realtime usual_limit;
    usual_limit = case_limit;
    case_limit = 4.0e6;
    foreach (entry_far_cases[i])
      run_case(entry_far_cases[i], 10);
    case_limit = usual_limit;
  endtask

  // REMOVED-BYTE LOG OF A NAL INDEX 256 EARLIER
  // The second slice has no removed byte and the same 8-bit NAL index as the first, and no
  // NAL unit of that index parity between them removes a byte. Its entry points must not be
  // corrected by the first slice's log.
  task automatic test_log_index_wrap();
    foreach (index_wrap_cases[i])
      run_case(index_wrap_cases[i], 10);
  endtask

  // EXP-GOLOMB PREFIXES AT THE DATA END
  // A slice that ends 0 to 3 bits after the bit giving its failing prefix one must fail on the
  // prefix (element 60), and one that ends a bit before that bit must fail on the data end (61).
  task automatic test_egk_prefix_end();
    foreach (prefix_end_cases[i])
      run_case(prefix_end_cases[i], 20);
  endtask

  // HEADER PARSER
  // NAL units longer than the bitstream buffer, each followed by a short one, so the
  // parser's kept position must move to the new unit as its start is taken. Then an H.264
  // PPS whose weighted_pred_flag is unsupported ahead of a weighted_bipred_idc of 3. The
  // case long_units takes about 1.4 ms, so the run has its own case limit.
  task automatic test_header_parser();
    realtime usual_limit;
    usual_limit = case_limit;
    case_limit = 2.5e6;
    foreach (header_parser_cases[i])
      run_case(header_parser_cases[i], 10);
    case_limit = usual_limit;
  endtask

  // WAVEFRONT ROW STATE AND ROW ENDS
  // Segments that end at the second CTU of a row must still store the row checkpoint, and a
  // row's data ends at the next row's entry point or at the NAL end, whichever comes first.
  // The slow pass offers about one word every 50 es_clk edges, so row 0 decodes close
  // behind the scanner and reaches its data end before the next row's entry point is known.
  task automatic test_wavefront_rows();
    realtime usual_limit;
    foreach (wavefront_row_cases[i])
      run_case(wavefront_row_cases[i], 10);
    foreach (late_entry_cases[i])
      run_case(late_entry_cases[i], 0);
    usual_limit = case_limit;
    case_limit = 4.0e6;
    run_case(slow_entry_case, 98);
    case_limit = usual_limit;
  endtask

  // HEADER SYNTAX
  // The second pass sends the stream with long gaps, so the parser more often waits for a
  // NAL unit's end.
  task automatic test_headers();
    foreach (header_cases[i]) begin
      run_case(header_cases[i], 15);
      run_case(header_cases[i], 85);
    end
  endtask

  task automatic test_headers_extended();
    foreach (extended_header_cases[i])
      run_case(extended_header_cases[i], 15);
  endtask

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    longint cycles;
    longint lowest;
    longint figure;
    lowest = -1;
    foreach (workload_cases[i]) begin
      start_case(workload_cases[i]);
      run_stream(0, cycles);
      check_case(0);
      figure = (case_bin_count * 1000) / (ENGINES * cycles);
      note($sformatf("%s: %0d regular bins in %0d core cycles, %0d bins per engine per 1000 cycles (model predicts %0d cycles)",
                     workload_cases[i], case_bin_count, cycles, figure, case_cycles_predicted));
      if (lowest < 0 || figure < lowest)
        lowest = figure;
    end
    $display("FIGURE engine_bins_per_kcycle %0d", lowest);
  endtask

  // RECORD BACK-PRESSURE
  task automatic test_backpressure();
    longint cycles;
    ready_percent = 50;
    stall_percent_x10 = 4;
    stall_cycles = 3000;
    foreach (error_cases[i])
      run_case(error_cases[i], 20);

    // header records back up into the parser
    foreach (header_cases[i])
      run_case(header_cases[i], 20);

    // one long stall in mid-stream
    ready_percent = 80;
    stall_percent_x10 = 0;
    start_case(error_cases[0]);
    mark_counters();
    expect_records('0, 0);
    ready_hold_low = 1'b1;
    start_stream(10);
    repeat (20000)
      @(posedge core_clk_out);
    ready_hold_low = 1'b0;
    wait_stream_sent(case_limit);
    #(40.0);
    wait_status_bit(STATUS_IDLE, 1'b1, case_limit, {case_name, " idle"});
    check_case(0);
    ready_percent = 100;
  endtask

  // RATE SWITCH
  task automatic check_core_period(logic low_rate);
    realtime expected;
    repeat (8)
      @(posedge core_clk_out);
    expected = period_ns * (low_rate ? 2.0 : 1.0);
    if (core_period < expected * 0.99 || core_period > expected * 1.01)
      fail($sformatf("core clock period %0.4f ns, expected %0.4f ns", core_period, expected));
  endtask

  task automatic switch_rate(logic low_rate);
    logic [31:0] value;
    ahb_write(REG_RATE, {31'b0, low_rate});
    ahb_read(REG_RATE, value);
    if (value[0] !== low_rate)
      fail($sformatf("RATE reads %h", value));
    wait_status_bit(STATUS_RATE_BUSY, 1'b0, 50000.0, "rate switch");
    read_status(value);
    if (value[STATUS_RATE_LO] !== low_rate)
      fail($sformatf("STATUS %h after a switch to rate_lo %0d", value, low_rate));
    check_core_period(low_rate);
    note($sformatf("rate switched to %s, shortest core pulse so far %0.0f ps", low_rate ? "pll_lo" : "pll_hi",
                   shortest_pulse * 1000.0));
  endtask

  task automatic test_rate();
    logic [31:0] value;
    string name;
    name = error_cases[0];

    // both directions in mid-traffic
    start_case(name);
    mark_counters();
    expect_records('0, 0);
    start_stream(20);
    wait (stream_position >= stream_words.size() / 4);
    switch_rate(1'b1);
    wait (stream_position >= stream_words.size() / 2);
    switch_rate(1'b0);
    wait_stream_sent(case_limit);
    #(40.0);
    wait_status_bit(STATUS_IDLE, 1'b1, case_limit, {case_name, " idle"});
    check_case(0);

    // a waiting record holds the switch until dmg_ready rises
    start_case(name);
    mark_counters();
    expect_records('0, 0);
    ready_hold_low = 1'b1;
    start_stream(20);
    wait (dmg_valid === 1'b1);
    ahb_write(REG_RATE, 32'h1);
    #(2000.0);
    read_status(value);
    if (value[STATUS_RATE_BUSY] !== 1'b1 || value[STATUS_RATE_LO] !== 1'b0)
      fail($sformatf("STATUS %h while a record waits: the switch must wait for dmg_ready", value));
    check_core_period(1'b0);
    ready_hold_low = 1'b0;
    wait_status_bit(STATUS_RATE_BUSY, 1'b0, 50000.0, "rate switch after dmg_ready");
    check_core_period(1'b1);
    wait_stream_sent(case_limit);
    #(40.0);
    wait_status_bit(STATUS_IDLE, 1'b1, case_limit, {case_name, " idle"});
    check_case(0);
    switch_rate(1'b0);

    // a request during a switch runs after it: 1 then 0 gives two switches
    ahb_write(REG_RATE, 32'h1);
    ahb_write(REG_RATE, 32'h0);
    wait_status_bit(STATUS_RATE_BUSY, 1'b0, 50000.0, "two rate switches");
    read_status(value);
    if (value[STATUS_RATE_LO] !== 1'b0)
      fail($sformatf("STATUS %h after writing RATE 1 then 0", value));
    check_core_period(1'b0);

    // the bus reset and the core reset both return the core to pll_hi
    switch_rate(1'b1);
    pulse_ahb_reset(RESET_LENGTH);
    wait_status_bit(STATUS_RATE_LO, 1'b0, 50000.0, "return to pll_hi after the bus reset");
    wait_status_bit(STATUS_RATE_BUSY, 1'b0, 50000.0, "rate switch after the bus reset");
    read_status(value);
    if (value[STATUS_RATE_LO] !== 1'b0)
      fail($sformatf("STATUS %h after the bus reset on pll_lo", value));
    check_core_period(1'b0);
    switch_rate(1'b1);
    pulse_core_reset(RESET_LENGTH);
    wait_core_ready();
    ahb_read(REG_RATE, value);
    if (value !== 32'h0)
      fail($sformatf("RATE reads %h after the core reset", value));
    read_status(value);
    if (value[STATUS_RATE_LO] !== 1'b0)
      fail($sformatf("STATUS %h after the core reset on pll_lo", value));
    check_core_period(1'b0);
  endtask

  // AHB-LITE
  task automatic test_ahb();
    logic [31:0] values[8];
    logic [31:0] value;
    logic [127:0] seen[int];
    int word;
    string name;

    // identity, unused addresses, ignored writes
    ahb_read(REG_ID, value);
    clear_transfers();
    queue_transfer(REG_ID, 1'b1, 32'hFFFF_FFFF);
    queue_transfer(REG_ID, 1'b0, 32'h0);
    queue_transfer(16'h0024, 1'b1, 32'hA5A5_A5A5);
    queue_transfer(16'h0024, 1'b0, 32'h0);
    queue_transfer(16'h0800, 1'b0, 32'h0);
    queue_transfer(16'h2000, 1'b0, 32'h0);
    queue_transfer(16'hFFFC, 1'b0, 32'h0);
    ahb_run();
    if (xfer_rdata[1] !== ID_VALUE)
      fail($sformatf("ID reads %h after a write", xfer_rdata[1]));
    for (int i = 3; i < 7; i++)
      if (xfer_rdata[i] !== 32'h0)
        fail($sformatf("unused address %h reads %h", xfer_addr[i], xfer_rdata[i]));

    // staging registers, back to back
    clear_transfers();
    for (int k = 0; k < 8; k++) begin
      values[k] = $urandom;
      queue_transfer(REG_INIT_DATA + 16'(4 * k), 1'b1, values[k]);
    end
    for (int k = 7; k >= 0; k--)
      queue_transfer(REG_INIT_DATA + 16'(4 * k), 1'b0, 32'h0);
    ahb_run();
    for (int k = 0; k < 8; k++)
      if (xfer_rdata[15 - k] !== values[k])
        fail($sformatf("INIT_DATA%0d reads %h, written %h", k, xfer_rdata[15 - k], values[k]));

    // wrong sizes and an unselected slave change nothing
    clear_transfers();
    queue_transfer(REG_INIT_DATA, 1'b1, ~values[0], 3'd0);
    queue_transfer(REG_INIT_DATA, 1'b1, ~values[0], 3'd1);
    queue_transfer(REG_CTRL, 1'b1, 32'h3, 3'd1);
    queue_transfer(REG_STATUS, 1'b0, 32'h0, 3'd3);
    queue_transfer(REG_INIT_DATA, 1'b1, ~values[0], 3'd2, 1'b0);
    queue_transfer(REG_INIT_DATA, 1'b0, 32'h0);
    queue_transfer(REG_CTRL, 1'b0, 32'h0);
    ahb_run();
    if (xfer_rdata[5] !== values[0])
      fail($sformatf("INIT_DATA0 changed to %h by a refused or unselected write", xfer_rdata[5]));
    if (xfer_rdata[6][1] !== 1'b0)
      fail($sformatf("CTRL reads %h after a refused write", xfer_rdata[6]));

    // core registers back to back with bus registers
    clear_transfers();
    queue_transfer(REG_CTRL, 1'b1, 32'h1);
    queue_transfer(REG_INIT_DATA + 16'd4, 1'b0, 32'h0);
    queue_transfer(REG_CTRL, 1'b0, 32'h0);
    queue_transfer(REG_RATE, 1'b0, 32'h0);
    queue_transfer(REG_STATUS, 1'b0, 32'h0);
    queue_transfer(REG_ID, 1'b0, 32'h0);
    queue_transfer(REG_CTRL, 1'b1, 32'h0);
    queue_transfer(REG_CTRL, 1'b0, 32'h0);
    ahb_run();
    if (xfer_rdata[1] !== values[1])
      fail($sformatf("INIT_DATA1 reads %h between core accesses", xfer_rdata[1]));
    if (xfer_rdata[2][1:0] !== 2'b01 || xfer_rdata[7][1:0] !== 2'b00)
      fail($sformatf("CTRL reads %h and %h, written 1 and 0", xfer_rdata[2], xfer_rdata[7]));
    if (xfer_rdata[3][0] !== 1'b0 || xfer_rdata[4][STATUS_RATE_LO] !== 1'b0)
      fail($sformatf("RATE %h and STATUS %h after reset", xfer_rdata[3], xfer_rdata[4]));
    if (xfer_rdata[5] !== ID_VALUE)
      fail($sformatf("ID reads %h between core accesses", xfer_rdata[5]));

    // map reads while records are written: each bit seen must stay set and be expected
    name = error_cases[0];
    start_case(name);
    mark_counters();
    expect_records('0, 0);
    ready_percent = 70;
    start_stream(20);
    while (stream_position < stream_words.size()) begin
      if (expected_map.num() > 0) begin
        void'(expected_map.first(word));
        for (int skip = $urandom_range(expected_map.num() - 1); skip > 0; skip--)
          void'(expected_map.next(word));
      end else begin
        word = $urandom_range(MAP_WORDS - 1);
      end
      clear_transfers();
      for (int k = 0; k < 4; k++)
        queue_transfer(REG_MAP + 16'(16 * word + 4 * k), 1'b0, 32'h0);
      queue_transfer(REG_STATUS, 1'b0, 32'h0);
      ahb_run();
      begin
        logic [127:0] map_value;
        logic [127:0] allowed;
        for (int k = 0; k < 4; k++)
          map_value[32 * k +: 32] = xfer_rdata[k];
        allowed = 128'h0;
        if (expected_map.exists(word))
          allowed = expected_map[word];
        if ((map_value & ~allowed) != 128'h0)
          fail($sformatf("map word %0d reads %h during the case, final value %h", word, map_value, allowed));
        if (seen.exists(word) && (seen[word] & ~map_value) != 128'h0)
          fail($sformatf("map word %0d lost bits: %h then %h", word, seen[word], map_value));
        seen[word] = map_value;
      end
      repeat ($urandom_range(20))
        @(posedge hclk);
    end
    wait_stream_sent(case_limit);
    #(40.0);
    wait_status_bit(STATUS_IDLE, 1'b1, case_limit, {case_name, " idle"});
    ready_percent = 100;
    check_case(1);
  endtask

  // RESETS ALONE AND TOGETHER IN MID-TRAFFIC
  task automatic wait_first_stream_word();
    // The word driven after the first edge that sees the reset released must be taken at the next edge
    @(posedge es_clk);
    @(posedge es_clk);
    #(0.01);
    if (stream_position != 1)
      fail("first stream word after the stream reset not accepted at the first edge");
  endtask

  task automatic access_after_bus_reset();
    logic [31:0] value;
    value = $urandom;
    clear_transfers();
    queue_transfer(REG_INIT_DATA, 1'b1, value);
    queue_transfer(REG_INIT_DATA, 1'b0, 32'h0);
    ahb_run(1);
    if (xfer_resp[0] !== 1'b0 || xfer_rdata[1] !== value)
      fail($sformatf("write in the first cycle after the bus reset lost: INIT_DATA0 reads %h, written %h", xfer_rdata[1], value));
  endtask

  task automatic finish_stream_and_check(bit counters, bit superset);
    wait_stream_sent(case_limit);
    #(40.0);
    wait_status_bit(STATUS_IDLE, 1'b1, case_limit, {case_name, " idle"});
    check_records_complete();
    if (counters)
      check_counters();
    if (superset)
      check_map_superset();
    else
      check_map(0);
  endtask

  task automatic check_map_superset();
    logic [127:0] value;
    int words[$];
    foreach (expected_map[w])
      words.push_back(w);
    clear_transfers();
    foreach (words[i])
      for (int k = 0; k < 4; k++)
        queue_transfer(REG_MAP + 16'(16 * words[i] + 4 * k), 1'b0, 32'h0);
    ahb_run();
    foreach (words[i]) begin
      for (int k = 0; k < 4; k++)
        value[32 * k +: 32] = xfer_rdata[4 * i + k];
      if ((value & expected_map[words[i]]) !== expected_map[words[i]])
        fail($sformatf("%s: map word %0d reads %h, missing bits of %h", case_name, words[i], value, expected_map[words[i]]));
    end
  endtask

  task automatic wait_mid_stream();
    wait (stream_position >= stream_words.size() / 2);
    repeat ($urandom_range(7))
      @(posedge core_clk_out);
    #($urandom_range(1234) * 1ps);
  endtask

  task automatic restart_after_core_reset(bit counters);
    wait_core_ready();
    load_init_table(0);
    clear_map();
    mark_counters();
    expect_records('0, 0);
    record_ignore = 1'b0;
    enable_core();
  endtask

  task automatic test_resets();
    logic [31:0] value;
    string name;
    name = short_case;

    // STREAM RESET ALONE
    start_case(name);
    mark_counters();
    expect_records('0, 0);
    start_stream(20);
    wait_mid_stream();
    record_ignore = 1'b1;
    stream_running = 1'b0;
    pulse_es_reset(RESET_LENGTH);
    record_ignore = 1'b0;
    expect_records(ORDER_FIELDS, 4);
    start_stream(20);
    stream_gap_percent = 0;
    wait_first_stream_word();
    stream_gap_percent = 20;
    finish_stream_and_check(0, 1);

    // BUS RESET ALONE: the stream goes on, so every record of the case is expected
    start_case(name);
    mark_counters();
    expect_records('0, 0);
    start_stream(20);
    wait_mid_stream();
    fork
      pulse_ahb_reset(RESET_LENGTH);
      begin
        ahb_read(REG_NAL_COUNT, value);
      end
    join
    access_after_bus_reset();
    enable_core();
    finish_stream_and_check(0, 0);

    // CORE RESET ALONE: bus registers answer, core registers end in ERROR
    start_case(name);
    mark_counters();
    expect_records('0, 0);
    start_stream(20);
    wait_mid_stream();
    wait (es_tvalid === 1'b0);
    stream_running = 1'b0;
    record_ignore = 1'b1;
    fork
      pulse_core_reset(RESET_LENGTH);
      begin
        #(20.0);
        reset_errors_checked = 0;
        clear_transfers();
        queue_transfer(REG_ID, 1'b0, 32'h0);
        queue_transfer(REG_CTRL, 1'b0, 32'h0);
        queue_transfer(REG_INIT_DATA, 1'b1, 32'h1234_5678);
        queue_transfer(REG_STATUS, 1'b0, 32'h0);
        queue_transfer(REG_INIT_DATA, 1'b0, 32'h0);
        queue_transfer(REG_MAP, 1'b0, 32'h0);
        ahb_run();
        if (reset_errors_checked < 2)
          fail($sformatf("only %0d core accesses fell inside the core reset", reset_errors_checked));
        if (xfer_rdata[4] !== 32'h1234_5678)
          fail($sformatf("INIT_DATA0 reads %h during the core reset", xfer_rdata[4]));
      end
    join
    start_stream(20);
    restart_after_core_reset(1);
    finish_stream_and_check(1, 0);

    // ALL RESETS TOGETHER
    start_case(name);
    expect_records('0, 0);
    start_stream(20);
    wait_mid_stream();
    record_ignore = 1'b1;
    stream_running = 1'b0;
    fork
      pulse_core_reset(RESET_LENGTH);
      pulse_es_reset(RESET_LENGTH);
      pulse_ahb_reset(RESET_LENGTH);
    join
    start_stream(20);
    access_after_bus_reset();
    restart_after_core_reset(1);
    finish_stream_and_check(1, 0);
  endtask

  // RESET SWEEPS OVER A FIFO WORD AND AN AHB HANDSHAKE
  // An H.264 filler NAL header in one word: every word accepted adds one NAL unit and no record.
  localparam logic [39:0] MARKER_WORD = {3'b0, 1'b1, 4'hF, 32'h0C01_0000};

  // Keeps a swept reset edge off every clock edge, where its order against the edge would be a race
  localparam realtime EDGE_NUDGE = 0.013;

  task automatic send_marker();
    stream_words = {MARKER_WORD};
    start_stream(0);
  endtask

  // SCAN CAPTURE
  // With test_mode high and scan_en low every domain runs on scan_clk, so the stream port
  // is sampled at the rising edge of scan_clk. The words are driven only in a 3 ns window
  // around that edge, and the stream driver is overridden meanwhile.
  localparam int CAPTURE_WORDS = 8;
  localparam realtime CAPTURE_WINDOW = 1.5;

  // Switches only while scan_clk and pll_hi are both low, so no core clock pulse is cut short
  task automatic set_test_mode(logic value);
    @(negedge scan_clk);
    @(negedge pll_hi);
    #(0.05);
    test_mode = value;
  endtask

  task automatic drive_capture_idle();
    force es_tvalid = 1'b0;
    force es_tlast = 1'($urandom);
    force es_tkeep = 4'($urandom);
    force es_tdata = $urandom;
  endtask

  task automatic check_scan_capture();
    logic [31:0] count_old;
    logic [31:0] count_new;
    int taken;
    int edges;
    ahb_read(REG_NAL_COUNT, count_old);
    drive_capture_idle();
    set_test_mode(1'b1);

    taken = 0;
    edges = 0;
    while (taken < CAPTURE_WORDS && edges < 20 * CAPTURE_WORDS) begin
      @(negedge scan_clk);
      #(SCAN_PERIOD / 2.0 - CAPTURE_WINDOW);
      force es_tvalid = 1'b1;
      force es_tlast = MARKER_WORD[36];
      force es_tkeep = MARKER_WORD[35:32];
      force es_tdata = MARKER_WORD[31:0];
      @(posedge scan_clk);
      edges++;
      if (es_tready === 1'b1)
        taken++;
      #(CAPTURE_WINDOW);
      drive_capture_idle();
    end
    if (taken < CAPTURE_WORDS)
      fail($sformatf("scan capture: %0d of %0d stream words taken in %0d scan_clk edges", taken, CAPTURE_WORDS, edges));

    repeat (40)
      @(posedge scan_clk);
    set_test_mode(1'b0);
    release es_tvalid;
    release es_tlast;
    release es_tkeep;
    release es_tdata;
    wait_status_bit(STATUS_IDLE, 1'b1, 5000.0, "scan capture words");
    ahb_read(REG_NAL_COUNT, count_new);
    if (count_new - count_old !== 32'(taken))
      fail($sformatf("scan capture: NAL_COUNT advanced by %0d for %0d stream words", count_new - count_old, taken));
    else
      note($sformatf("scan capture: %0d stream words taken on scan_clk", taken));
  endtask

  task automatic test_reset_sweep();
    logic [31:0] count_old;
    logic [31:0] count_new;
    logic [31:0] value;
    realtime accepted;
    realtime offset;
    logic core_side;
    // filler NAL units need no init table
    case_standard = 0;
    enable_core();
    expect_records('0, 0);
    check_scan_capture();

    // FIFO word: the reset lands in every es_clk and core clock phase of the crossing
    for (int step = 0; step < 32; step++) begin
      core_side = step % 2 == 1;
      offset = 0.5 * step + EDGE_NUDGE;
      ahb_read(REG_NAL_COUNT, count_old);
      send_marker();
      wait (stream_position == 1);
      accepted = last_accept_time;
      if ($realtime < accepted + offset)
        #(accepted + offset - $realtime);
      if (core_side) begin
        pulse_core_reset(RESET_LENGTH);
        send_marker();
        wait_core_ready();
        enable_core();
      end else begin
        pulse_es_reset(RESET_LENGTH);
        send_marker();
        wait_first_stream_word();
      end
      wait_stream_sent(2000.0);
      #(40.0);
      wait_status_bit(STATUS_IDLE, 1'b1, 5000.0, "marker word");
      ahb_read(REG_NAL_COUNT, count_new);
      if (core_side ? count_new != 32'd1 : !(count_new - count_old inside {32'd1, 32'd2}))
        fail($sformatf("%s reset %0.1f ns count_new a FIFO word: NAL_COUNT %0d then %0d", core_side ? "core" : "stream", offset,
                       count_old, count_new));
    end

    // AHB handshake: a core register write cut by the bus or the core reset
    for (int step = 0; step < 40; step++) begin
      core_side = step % 2 == 1;
      offset = 1.3 * step + EDGE_NUDGE;
      ahb_write(REG_CTRL, 32'h2);
      fork
        begin
          clear_transfers();
          queue_transfer(REG_CTRL, 1'b1, 32'h3);
          ahb_run();
        end
        begin
          @(posedge hclk);
          #(DRIVE_DELAY + offset);
          if (core_side)
            pulse_core_reset(RESET_LENGTH);
          else
            pulse_ahb_reset(RESET_LENGTH);
        end
      join
      if (core_side) begin
        wait_core_ready();
        ahb_read(REG_CTRL, value);
        if (value !== 32'h0)
          fail($sformatf("core reset %0.1f ns into a CTRL write: CTRL reads %h", offset, value));
      end else begin
        // the bus reset clears CTRL, so a write the core performs afterwards shows
        access_after_bus_reset();
        ahb_read(REG_CTRL, value);
        #(300.0);
        ahb_read(REG_CTRL, count_new);
        if (value !== 32'h0 || count_new !== 32'h0)
          fail($sformatf("bus reset %0.1f ns into a CTRL write: CTRL reads %h, then %h", offset, value, count_new));
      end
      enable_core();
    end

    // the design still decodes
    run_case(short_case, 20);
  endtask

  // MAP AT IDLE
  // Every picture of the case ends with tlast and damages the same CTU, so after each
  // picture the map must equal the case's whole map. The map is cleared at idle after
  // every picture: once after reading it, then without reading it.
  task automatic read_map_words(int words[$], output logic [127:0] values[$]);
    logic [127:0] value;
    clear_transfers();
    foreach (words[i])
      for (int k = 0; k < 4; k++)
        queue_transfer(REG_MAP + 16'(16 * words[i] + 4 * k), 1'b0, 32'h0);
    ahb_run();
    values = {};
    foreach (words[i]) begin
      for (int k = 0; k < 4; k++)
        value[32 * k +: 32] = xfer_rdata[4 * i + k];
      values.push_back(value);
    end
  endtask

  task automatic clear_map_enabled();
    ahb_write(REG_CTRL, {29'b0, 1'b1, 1'b1, 1'(case_standard)});
    wait_status_bit(STATUS_MAP_CLEAR_BUSY, 1'b0, 20000.0, "map clear");
    wait_status_bit(STATUS_IDLE, 1'b1, case_limit, "idle after the clear");
  endtask

  task automatic send_to_next_tlast(output int pictures_left);
    int next;
    next = stream_limit;
    while (next < stream_words.size() && stream_words[next][36] !== 1'b1)
      next++;
    stream_limit = next + 1;
    wait (stream_position == stream_limit);
    #(40.0);
    pictures_left = stream_words.size() - stream_limit;
  endtask

  task automatic test_map_idle();
    int words[$];
    logic [127:0] values[$];
    logic [31:0] lane_value;
    int left;
    int picture;
    int missed;
    int short_words;
    int lane_word;
    int lane;

    // a MAP read as soon as STATUS.idle reads 1, first of a lane that holds a bit
    start_case(map_idle_case);
    lane_word = -1;
    foreach (expected_map[w]) begin
      words.push_back(w);
      for (int k = 3; k >= 0; k--)
        if (lane_word < 0 && expected_map[w][32 * k +: 32] != 32'h0) begin
          lane_word = w;
          lane = k;
        end
    end
    if (lane_word < 0) begin
      fail({map_idle_case, ": the case expects no map bit"});
      finish_run();
    end
    mark_counters();
    expect_records('0, 0);
    start_stream(10);
    stream_limit = 0;
    picture = 0;
    missed = 0;
    do begin
      send_to_next_tlast(left);
      wait_status_bit(STATUS_IDLE, 1'b1, case_limit, $sformatf("picture %0d idle", picture));
      ahb_read(REG_MAP + 16'(16 * lane_word + 4 * lane), lane_value);
      read_map_words(words, values);
      short_words = 0;
      foreach (words[i])
        if (values[i] !== expected_map[words[i]])
          short_words++;
      if (lane_value !== expected_map[lane_word][32 * lane +: 32] || short_words > 0) begin
        missed++;
        note($sformatf("picture %0d: map word %0d bits %0d to %0d read %h at idle, expected %h, then %0d words differ",
                       picture, lane_word, 32 * lane + 31, 32 * lane, lane_value, expected_map[lane_word][32 * lane +: 32],
                       short_words));
      end
      clear_map_enabled();
      picture++;
    end while (left > 0);
    stream_running = 1'b0;
    if (missed > 0)
      fail($sformatf("%s: the map read at idle lacks bits after %0d of %0d pictures", case_name, missed, picture));
    check_records_complete();
    check_counters();

    // a clear written at idle leaves no bit
    start_case(map_idle_case);
    mark_counters();
    expect_records('0, 0);
    start_stream(10);
    stream_limit = 0;
    picture = 0;
    missed = 0;
    do begin
      send_to_next_tlast(left);
      wait_status_bit(STATUS_IDLE, 1'b1, case_limit, $sformatf("picture %0d idle", picture));
      clear_map_enabled();
      read_map_words(words, values);
      short_words = 0;
      foreach (words[i])
        if (values[i] !== 128'h0)
          short_words++;
      if (short_words > 0) begin
        missed++;
        note($sformatf("picture %0d: %0d map words hold bits after a clear at idle", picture, short_words));
      end
      picture++;
    end while (left > 0);
    stream_running = 1'b0;
    if (missed > 0)
      fail($sformatf("%s: bits remain after a clear at idle after %0d of %0d pictures", case_name, missed, picture));
    check_records_complete();
    check_counters();

    // MAP reads at idle change neither STATUS.idle nor CYCLE_COUNT
    for (int i = 0; i < 8; i++) begin
      clear_transfers();
      queue_transfer(REG_CYCLE_COUNT, 1'b0, 32'h0);
      queue_transfer(REG_MAP + 16'(16 * $urandom_range(MAP_WORDS - 1) + 4 * $urandom_range(3)), 1'b0, 32'h0);
      queue_transfer(REG_STATUS, 1'b0, 32'h0);
      queue_transfer(REG_MAP + 16'(16 * $urandom_range(MAP_WORDS - 1)), 1'b0, 32'h0);
      queue_transfer(REG_CYCLE_COUNT, 1'b0, 32'h0);
      ahb_run();
      if (xfer_rdata[4] !== xfer_rdata[0])
        fail($sformatf("CYCLE_COUNT %0d, then %0d after two MAP reads at idle", xfer_rdata[0], xfer_rdata[4]));
      if (xfer_rdata[2][STATUS_IDLE] !== 1'b1)
        fail($sformatf("STATUS %h right after a MAP read at idle", xfer_rdata[2]));
    end
  endtask

  // MAP CLEAR DURING A LONG UPDATE
  // The gap record that closes the first picture covers every CTU but the first of a
  // 3840x2160 picture, an update of more than 2,000 core cycles. A clear written during it
  // must leave the whole update applied afterwards.
  task automatic test_map_clear();
    int delays[4];
    logic [31:0] ctrl;
    delays = '{300, 700, 1100, 1500};
    foreach (delays[d]) begin
      start_case(map_clear_case);
      ctrl = {29'b0, 1'b1, 1'b1, 1'(case_standard)};
      mark_counters();
      expect_records('0, 0);
      start_stream(10);
      do
        @(posedge core_clk_out);
      while (!(dmg_valid === 1'b1 && dmg_ready === 1'b1 && dmg_data[63:60] == 4'd5 && dmg_data[59:57] == 3'd7));
      repeat (delays[d])
        @(posedge core_clk_out);
      clear_transfers();
      queue_transfer(REG_STATUS, 1'b0, 32'h0);
      queue_transfer(REG_CTRL, 1'b1, ctrl);
      ahb_run();
      if (xfer_rdata[0][STATUS_IDLE] !== 1'b0)
        fail($sformatf("%s: STATUS %h just before the clear, %0d cycles after the gap record", case_name, xfer_rdata[0],
                       delays[d]));
      wait_status_bit(STATUS_MAP_CLEAR_BUSY, 1'b0, 20000.0, "map clear");
      wait_stream_sent(case_limit);
      #(40.0);
      wait_status_bit(STATUS_IDLE, 1'b1, case_limit, {case_name, " idle"});
      note($sformatf("%s: clear written %0d core cycles after the gap record", case_name, delays[d]));
      check_case(1);
    end
  endtask

  // SCANNER DISABLED WHILE IDLE
  // After the scanner has run, CTRL.enable is written 1 and then 0 with no word offered.
  // A stream offered afterwards fills only the FIFO and its output register.
  localparam int HELD_WORDS = 17;

  task automatic test_scanner_disable();
    logic [31:0] count_old;
    logic [31:0] count_new;
    longint taken;
    case_standard = 0;
    enable_core();
    expect_records('0, 0);
    send_marker();
    wait_stream_sent(2000.0);
    #(40.0);
    wait_status_bit(STATUS_IDLE, 1'b1, 5000.0, "marker word");

    ahb_write(REG_CTRL, 32'h2);
    ahb_write(REG_CTRL, 32'h0);
    ahb_read(REG_NAL_COUNT, count_old);
    stream_words = {};
    for (int i = 0; i < 2 * HELD_WORDS; i++)
      stream_words.push_back(MARKER_WORD);
    start_stream(0);
    do begin
      taken = words_accepted;
      #(2000.0);
    end while (words_accepted != taken);
    ahb_read(REG_NAL_COUNT, count_new);
    if (es_tready !== 1'b0 || words_accepted != HELD_WORDS)
      fail($sformatf("CTRL.enable 0: the port took %0d words, es_tready %b, expected %0d words and low", words_accepted,
                     es_tready, HELD_WORDS));
    if (count_new != count_old)
      fail($sformatf("CTRL.enable 0: NAL_COUNT advanced from %0d to %0d", count_old, count_new));

    // the held words are decoded once enabled
    enable_core();
    wait_stream_sent(5000.0);
    #(40.0);
    wait_status_bit(STATUS_IDLE, 1'b1, 5000.0, "held words");
    ahb_read(REG_NAL_COUNT, count_new);
    if (count_new - count_old != 32'(2 * HELD_WORDS))
      fail($sformatf("NAL_COUNT advanced by %0d for %0d words", count_new - count_old, 2 * HELD_WORDS));
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "clean": test_clean();
      "errors": test_errors();
      "review": test_review();
      "serial_rows": test_serial_rows();
      "log_full_header": test_log_full_header();
      "entry_far": test_entry_far();
      "log_index_wrap": test_log_index_wrap();
      "egk_prefix_end": test_egk_prefix_end();
      "header_parser": test_header_parser();
      "wavefront_rows": test_wavefront_rows();
      "headers": test_headers();
      "headers_extended": test_headers_extended();
      "backpressure": test_backpressure();
      "rate": test_rate();
      "ahb": test_ahb();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "map_idle": test_map_idle();
      "map_clear": test_map_clear();
      "scanner_disable": test_scanner_disable();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // MAIN
  realtime time_limit;
  realtime case_limit;

  initial begin : main
    logic [31:0] value;
    table_loaded = 1'b0;
    staged_known = 1'b0;
    staged = '0;
    record_mask = '0;
    unexpected_allowed = 0;
    record_ignore = 1'b0;
    reset_errors_checked = 0;
    case_standard = 0;
    // Sized for each run at several times its length, so a hang ends the run early
    case (test_name)
      "workload": time_limit = 1.5e6;
      "review": time_limit = 1.5e6;
      "entry_far": time_limit = 5.0e6;
      "header_parser": time_limit = 5.0e6;
      default: time_limit = 8.0e5;
    endcase
    void'($value$plusargs("limit_ns=%f", time_limit));
    case_limit = 5.0e5;
    note($sformatf("seed %0d, pll_hi high %0d ps low %0d ps", seed, hi_high_ps, hi_low_ps));

    // First reset from an unknown state, all inputs quiet
    #(RESET_LENGTH);
    checks_on = 1;
    reset_all(RESET_LENGTH);
    wait_core_ready();
    ahb_read(REG_ID, value);

    run_test(test_name);
    finish_run();
  end

  initial begin : watchdog
    #(1.0);
    #(time_limit);
    fail($sformatf("watchdog at %0.0f ns", time_limit));
    finish_run();
  end

endmodule
