module contexts_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  // DUT PORTS
  logic clear = 1'b0;
  logic loading = 1'b0;
  logic step = 1'b0;
  logic regular = 1'b0;
  logic bin = 1'b0;
  logic [4:0] next_index0 = '0;
  logic [4:0] next_index1 = '0;
  logic cur_mps;
  logic [3:0][7:0] cur_range_lps;
  logic [3:0][2:0] cur_lps_shift;
  logic load = 1'b0;
  logic load_slot = 1'b0;
  logic [6:0] load_word = '0;
  logic load_busy;
  logic [1:0][6:0] slot_word;
  logic [1:0] slot_valid;
  logic other_write = 1'b0;
  logic [6:0] other_waddr = '0;
  logic [62:0] other_wdata = '0;
  logic other_read = 1'b0;
  logic [6:0] other_raddr = '0;
  logic [62:0] other_rdata;
  logic ram_read;
  logic [6:0] ram_raddr;
  logic [63:0] ram_rdata;
  logic ram_write;
  logic [6:0] ram_waddr;
  logic [63:0] ram_wdata;

  sed_engine_contexts u_dut (
    .clk(clk), .rst(rst), .clear(clear), .loading(loading),
    .step(step), .regular(regular), .bin(bin), .next_index0(next_index0), .next_index1(next_index1),
    .cur_mps(cur_mps), .cur_range_lps(cur_range_lps), .cur_lps_shift(cur_lps_shift),
    .load(load), .load_slot(load_slot), .load_word(load_word), .load_busy(load_busy),
    .slot_word(slot_word), .slot_valid(slot_valid),
    .other_write(other_write), .other_waddr(other_waddr), .other_wdata(other_wdata),
    .other_read(other_read), .other_raddr(other_raddr), .other_rdata(other_rdata),
    .ram_read(ram_read), .ram_raddr(ram_raddr), .ram_rdata(ram_rdata),
    .ram_write(ram_write), .ram_waddr(ram_waddr), .ram_wdata(ram_wdata)
  );

  sed_sram_128x64 u_ram (
    .clk(clk), .read(ram_read), .raddr(ram_raddr), .rdata(ram_rdata),
    .write(ram_write), .waddr(ram_waddr), .wdata(ram_wdata)
  );

  // REFERENCE CONTEXTS
  logic [6:0] reference [128][9];
  logic [5:0] trans_lps [64];

  function automatic logic [6:0] next_state(input logic [6:0] state, input logic value);
    logic mps;
    logic [5:0] p;
    mps = state[6];
    p = state[5:0];
    if (value == mps)
      return {mps, (p < 6'd62) ? p + 6'd1 : p};
    if (p == 6'd0)
      return {~mps, 6'd0};
    return {mps, trans_lps[p]};
  endfunction

  // STIMULUS
  int errors = 0;
  int bin_total = 0;
  int cycles = 0;
  int count;
  int mode;                                     // 0 random traffic, 1 elements with prefetch
  int lead;
  int seed;
  int bad;
  int overlap;                                  // window loads while the words are written
  bit allow_bins = 1;
  int init_word_now = 0;
  bit armed = 0;                                // a bin may use the selected context
  int armed_word;
  int armed_position;

  function automatic bit slot_usable(input int s, input bit loading, input int loading_slot);
    return slot_valid[s] && !(loading && loading_slot == s);
  endfunction

  task automatic check_bin();
    if (u_dut.cur_state_q != reference[armed_word][armed_position]) begin
      if (errors < 10)
        $display("FAIL bin %0d: context %0d.%0d is %h, expected %h", bin_total, armed_word, armed_position,
                 u_dut.cur_state_q, reference[armed_word][armed_position]);
      errors++;
    end
  endtask

  // Picks the next bin's context in a usable slot, or disarms.
  task automatic select(input bit loading, input int loading_slot, output logic [4:0] index, output bit ok,
                        output int word, output int position);
    int choices[$];
    for (int s = 0; s < 2; s++)
      if (slot_usable(s, loading, loading_slot))
        choices.push_back(s);
    ok = choices.size() != 0;
    if (!ok) begin
      index = 5'd0;
      return;
    end
    begin
      int s;
      s = choices[$urandom % choices.size()];
      position = $urandom % 9;
      word = slot_word[s];
      index = {1'(s), 4'(position)};
    end
  endtask

  // RANDOM TRAFFIC
  task automatic random_cycle();
    bit do_bin;
    bit do_load;
    int s;
    int w;
    bit ok0;
    bit ok1;
    int word0;
    int word1;
    int position0;
    int position1;
    logic [4:0] index0;
    logic [4:0] index1;
    do_bin = allow_bins && armed && ($urandom % 100 < 70);
    do_load = $urandom % 100 < 30;
    s = $urandom % 2;
    case ($urandom % 10)
      0, 1, 2: w = slot_word[1 - s];
      3: w = slot_word[s];
      default: w = $urandom % 8;            // few words, so reloads of evicted words are frequent
    endcase
    // near the word being written, so words named before and at their write are common
    if (!allow_bins)
      w = (init_word_now + $urandom % 4) % 128;
    select(do_load, s, index0, ok0, word0, position0);
    select(do_load, s, index1, ok1, word1, position1);
    bin = $urandom % 2;
    regular = do_bin;
    load = do_load;
    load_slot = 1'(s);
    load_word = 7'(w);
    next_index0 = index0;
    next_index1 = index1;
    step = do_bin || do_load || !armed || ($urandom % 4 == 0);
    if (do_bin) begin
      check_bin();
      reference[armed_word][armed_position] = next_state(reference[armed_word][armed_position], bin);
      bin_total++;
    end
    if (step) begin
      if (do_bin && bin) begin
        armed = ok1;
        armed_word = word1;
        armed_position = position1;
      end else begin
        armed = ok0;
        armed_word = word0;
        armed_position = position0;
      end
    end
  endtask

  // ELEMENTS WITH PREFETCH
  // Each element uses one word for one to six bin_total, and the next element's word is named
  // when the running element has lead bin_total left.
  int element_left = 0;
  int element_slot = 0;
  int next_word = -1;
  int next_length;
  bit next_named = 0;

  task automatic element_cycle();
    bit do_load;
    bit ok;
    int word;
    int position;
    logic [4:0] index;
    do_load = 1'b0;
    regular = 1'b0;
    load = 1'b0;
    step = 1'b0;
    if (next_word < 0) begin
      next_word = $urandom % 128;
      while (next_word == slot_word[element_slot])
        next_word = $urandom % 128;
      next_length = 1 + $urandom % 6;
      next_named = 0;
    end
    if (!next_named && element_left <= lead) begin
      do_load = 1'b1;
      load = 1'b1;
      load_slot = 1'(1 - element_slot);
      load_word = 7'(next_word);
      next_named = 1;
      step = 1'b1;
    end
    bin = $urandom % 2;
    if (armed && element_left > 0) begin
      regular = 1'b1;
      step = 1'b1;
      check_bin();
      reference[armed_word][armed_position] = next_state(reference[armed_word][armed_position], bin);
      bin_total++;
      element_left--;
    end
    ok = 0;
    if (element_left > 0) begin
      position = $urandom % 9;
      word = slot_word[element_slot];
      index = {1'(element_slot), 4'(position)};
      ok = 1;
    end else if (next_named && !do_load && slot_valid[1 - element_slot]) begin
      element_slot = 1 - element_slot;
      element_left = next_length;
      next_word = -1;
      position = $urandom % 9;
      word = slot_word[element_slot];
      index = {1'(element_slot), 4'(position)};
      ok = 1;
      step = 1'b1;
    end
    next_index0 = ok ? index : 5'd0;
    next_index1 = ok ? index : 5'd0;
    if (step) begin
      armed = ok;
      armed_word = word;
      armed_position = position;
    end
  endtask

  initial begin
    trans_lps = '{0, 0, 1, 2, 2, 4, 4, 5, 6, 7, 8, 9, 9, 11, 11, 12,
                  13, 13, 15, 15, 16, 16, 18, 18, 19, 19, 21, 21, 22, 22, 23, 24,
                  24, 25, 26, 26, 27, 27, 28, 29, 29, 30, 30, 30, 31, 32, 32, 33,
                  33, 33, 34, 34, 35, 35, 35, 36, 36, 36, 37, 37, 37, 38, 38, 63};
    if (!$value$plusargs("count=%d", count))
      count = 20000;
    if (!$value$plusargs("mode=%d", mode))
      mode = 0;
    if (!$value$plusargs("lead=%d", lead))
      lead = 4;
    if (!$value$plusargs("overlap=%d", overlap))
      overlap = 0;
    if (!$value$plusargs("bad=%d", bad))
      bad = 0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    repeat (3) @(posedge clk);
    rst = 1'b0;

    // every word through the init port, in word order
    loading = overlap != 0;
    allow_bins = 0;
    for (int w = 0; w < 128; w++) begin
      @(negedge clk);
      init_word_now = w;
      if (overlap != 0)
        random_cycle();
      other_write = 1'b1;
      other_waddr = 7'(w);
      for (int p = 0; p < 9; p++) begin
        reference[w][p] = 7'($urandom % 128 < 64 ? $urandom % 64 : 64 + $urandom % 63);
        other_wdata[7 * p +: 7] = reference[w][p];
      end
    end
    @(negedge clk);
    other_write = 1'b0;
    loading = 1'b0;
    allow_bins = 1;
    step = 1'b0;
    load = 1'b0;

    // every named word in the window, with its written value, a few cycles after the load
    if (overlap != 0) begin
      repeat (4) @(negedge clk);
      if (load_busy) begin
        $display("FAIL window still waiting after the load");
        errors++;
      end
      for (int s = 0; s < 2; s++)
        for (int p = 0; p < 9; p++)
          if (slot_valid[s] && u_dut.window_q[s][p] != reference[slot_word[s]][p]) begin
            $display("FAIL window slot %0d holds %h for context %0d.%0d, expected %h", s, u_dut.window_q[s][p],
                     slot_word[s], p, reference[slot_word[s]][p]);
            errors++;
          end
    end

    // first word of the element mode
    if (mode == 1) begin
      load = 1'b1;
      step = 1'b1;
      load_slot = 1'b0;
      load_word = 7'd5;
      @(negedge clk);
      step = 1'b0;
      load = 1'b0;
      while (!slot_valid[0])
        @(negedge clk);
      element_slot = 1;
      next_word = 5;
      next_length = 3;
      next_named = 1;
    end

    // traffic
    while (bin_total < count) begin
      @(negedge clk);
      cycles++;
      if (mode == 0)
        random_cycle();
      else
        element_cycle();
      // The bad input skips the bin update in the reference once.
      if (bad != 0 && bin_total == 100 && regular) begin
        reference[armed_word][armed_position] = reference[armed_word][armed_position] ^ 7'd1;
        bad = 0;
      end
    end
    @(negedge clk);
    step = 1'b0;
    regular = 1'b0;
    load = 1'b0;
    repeat (4) @(negedge clk);

    // every word read back
    for (int w = 0; w < 128; w++) begin
      other_read = 1'b1;
      other_raddr = 7'(w);
      @(negedge clk);
      other_read = 1'b0;
      @(negedge clk);
      @(negedge clk);
      for (int p = 0; p < 9; p++)
        if (other_rdata[7 * p +: 7] != reference[w][p]) begin
          if (errors < 10)
            $display("FAIL stored context %0d.%0d is %h, expected %h", w, p, other_rdata[7 * p +: 7], reference[w][p]);
          errors++;
        end
    end
    $display("contexts: %0d regular bins in %0d cycles, %0d bins per 1000 cycles, %0d errors", bin_total, cycles,
             (bin_total * 1000) / cycles, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
