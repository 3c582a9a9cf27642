// Two-word context window, next-bin candidates and the register-file port registers.
module sed_engine_contexts (
  input  logic clk,
  input  logic rst,
  input  logic clear,
  input  logic loading,                         // init or checkpoint words still being written

  // BIN STEP
  input  logic step,
  input  logic regular,
  input  logic bin,
  input  logic [4:0] next_index0,               // window index of the next regular bin if bin is 0
  input  logic [4:0] next_index1,
  output logic cur_mps,
  output logic [3:0][7:0] cur_range_lps,
  output logic [3:0][2:0] cur_lps_shift,

  // WORD LOADS
  input  logic load,
  input  logic load_slot,
  input  logic [6:0] load_word,
  output logic load_busy,
  output logic [1:0][6:0] slot_word,
  output logic [1:0] slot_valid,

  // OTHER REGISTER-FILE USERS
  input  logic other_write,
  input  logic [6:0] other_waddr,
  input  logic [62:0] other_wdata,
  input  logic other_read,
  input  logic [6:0] other_raddr,
  output logic [62:0] other_rdata,

  // REGISTER-FILE PORTS
  output logic ram_read,
  output logic [6:0] ram_raddr,
  input  logic [63:0] ram_rdata,
  output logic ram_write,
  output logic [6:0] ram_waddr,
  output logic [63:0] ram_wdata
);

  logic [1:0][8:0][6:0] window_q;
  logic [1:0] pending_q;                        // slot waits for its read
  logic [1:0] slot_valid_q;
  logic [1:0] fill;                             // read data for the slot arrives this cycle
  logic [1:0] read_sampled_q;                   // slot whose read the macro samples at the next edge
  logic [1:0] read_returns_q;                   // slot whose read data arrives this cycle
  logic [1:0][8:0][6:0] window_view;
  logic [4:0] cur_index_q;
  logic [6:0] cur_state_q;
  logic [3:0][7:0] cur_range_lps_q;
  logic [3:0][2:0] cur_lps_shift_q;

  assign cur_mps = cur_state_q[6];
  assign cur_range_lps = cur_range_lps_q;
  assign cur_lps_shift = cur_lps_shift_q;

  // WINDOW POSITIONS
  // A window index is the slot in bit 4 and the position in bits 3:0.
  function automatic logic index_slot(input logic [4:0] index);
    return index[4];
  endfunction

  function automatic logic [3:0] index_position(input logic [4:0] index);
    return index[3:0];
  endfunction

  logic cur_slot;
  logic [3:0] cur_position;
  logic same_words;

  assign cur_slot = index_slot(cur_index_q);
  assign cur_position = index_position(cur_index_q);
  assign same_words = slot_word[0] == slot_word[1];

  // CURRENT CONTEXT UPDATE
  logic [3:0][7:0] unused_range_lps;
  logic [3:0][2:0] unused_lps_shift;
  logic [6:0] after_mps;
  logic [6:0] after_lps;
  logic [6:0] updated0;
  logic [6:0] updated1;
  logic [6:0] updated;

  sed_engine_state_table u_update (
    .state(cur_state_q),
    .range_lps(unused_range_lps),
    .lps_shift(unused_lps_shift),
    .state_after_mps(after_mps),
    .state_after_lps(after_lps)
  );

  assign updated0 = cur_state_q[6] ? after_lps : after_mps;
  assign updated1 = cur_state_q[6] ? after_mps : after_lps;
  assign updated = bin ? updated1 : updated0;

  // WINDOW VIEW
  // Read data is registered into the window before a bin can use it, so no register-file
  // output enters the bin loop in the cycle it arrives.
  assign slot_valid = slot_valid_q;

  always_comb begin
    for (int s = 0; s < 2; s++)
      window_view[s] = window_q[s];
  end

  // NEXT-BIN CANDIDATES
  logic [6:0] candidate0;
  logic [6:0] candidate1;
  logic [3:0][7:0] candidate0_range_lps;
  logic [3:0][7:0] candidate1_range_lps;
  logic [3:0][2:0] candidate0_lps_shift;
  logic [3:0][2:0] candidate1_lps_shift;
  logic [6:0] unused0_mps;
  logic [6:0] unused0_lps;
  logic [6:0] unused1_mps;
  logic [6:0] unused1_lps;

  function automatic logic [6:0] window_state(input logic [1:0][8:0][6:0] window, input logic [4:0] index);
    logic [3:0] position;
    position = index_position(index);
    if (position > 4'd8)
      return 7'd0;
    return window[index_slot(index)][position];
  endfunction

  // A word held in both slots is one context set, so the bin's own update is forwarded to either copy.
  function automatic logic is_current(input logic [4:0] index, input logic [4:0] current, input logic both);
    return (index == current) || (both && index_position(index) == index_position(current));
  endfunction

  always_comb begin
    candidate0 = window_state(window_view, next_index0);
    candidate1 = window_state(window_view, next_index1);
    if (regular && is_current(next_index0, cur_index_q, same_words))
      candidate0 = updated0;
    if (regular && is_current(next_index1, cur_index_q, same_words))
      candidate1 = updated1;
  end

  sed_engine_state_table u_candidate0 (
    .state(candidate0),
    .range_lps(candidate0_range_lps),
    .lps_shift(candidate0_lps_shift),
    .state_after_mps(unused0_mps),
    .state_after_lps(unused0_lps)
  );

  sed_engine_state_table u_candidate1 (
    .state(candidate1),
    .range_lps(candidate1_range_lps),
    .lps_shift(candidate1_lps_shift),
    .state_after_mps(unused1_mps),
    .state_after_lps(unused1_lps)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_index_q <= '0;
      cur_state_q <= '0;
      cur_range_lps_q <= '0;
      cur_lps_shift_q <= '0;
    end else if (step) begin
      if (regular && bin) begin
        cur_index_q <= next_index1;
        cur_state_q <= candidate1;
        cur_range_lps_q <= candidate1_range_lps;
        cur_lps_shift_q <= candidate1_lps_shift;
      end else begin
        cur_index_q <= next_index0;
        cur_state_q <= candidate0;
        cur_range_lps_q <= candidate0_range_lps;
        cur_lps_shift_q <= candidate0_lps_shift;
      end
    end
  end

  // WINDOW WITH THE UPDATE
  logic [8:0][6:0] written_word;
  logic bin_write;

  assign bin_write = step && regular;

  always_comb begin
    written_word = window_q[cur_slot];
    written_word[cur_position] = updated;
  end

  // WORDS WRITTEN BY THE LOAD
  // Init and checkpoint words arrive in word order, so a word below the count is in the macro
  // by the time a read of it is sampled. A word named before it arrives waits for its write.
  logic [7:0] written_q;
  logic load_early;
  logic load_arriving;

  always_ff @(posedge clk) begin
    if (rst || clear)
      written_q <= '0;
    else if (other_write)
      written_q <= written_q + 8'd1;
  end

  assign load_early = loading && ({1'b0, load_word} >= written_q);
  assign load_arriving = other_write && (other_waddr == load_word);

  // LOAD DECISION
  // A word named while the other slot holds it is copied from the window at once, or joins
  // that slot's read. Only one read of a word is then in flight, and a word evicted from the
  // window is read at least one edge after its last write, so the macro never returns a stale word.
  logic load_step;
  logic other_slot;
  logic other_holds;
  logic load_copy;
  logic load_join;
  logic load_present;
  logic load_read;

  assign load_step = step && load;
  assign other_slot = ~load_slot;
  assign other_holds = slot_word[other_slot] == load_word;
  assign load_copy = load_step && other_holds && slot_valid_q[other_slot];
  assign load_join = load_step && other_holds && pending_q[other_slot];
  assign load_present = load_step && (slot_word[load_slot] == load_word)
                        && (slot_valid_q[load_slot] || pending_q[load_slot]);
  assign load_read = load_step && !load_copy && !load_join && !load_present && !load_early;
  assign load_busy = |pending_q;

  // READ PIPELINE
  logic read_q;
  logic [6:0] raddr_q;
  logic write_q;
  logic [6:0] waddr_q;
  logic [62:0] wdata_q;

  assign ram_read = read_q;
  assign ram_raddr = raddr_q;
  assign ram_write = write_q;
  assign ram_waddr = waddr_q;
  assign ram_wdata = {1'b0, wdata_q};
  assign other_rdata = ram_rdata[62:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
      raddr_q <= '0;
      write_q <= 1'b0;
      waddr_q <= '0;
      wdata_q <= '0;
    end else begin
      read_q <= load_read || other_read;
      if (load_read)
        raddr_q <= load_word;
      else if (other_read)
        raddr_q <= other_raddr;
      write_q <= bin_write || other_write;
      if (bin_write) begin
        waddr_q <= slot_word[cur_slot];
        wdata_q <= written_word;
      end else if (other_write) begin
        waddr_q <= other_waddr;
        wdata_q <= other_wdata;
      end
    end
  end

  // WINDOW WORDS
  // A returned or written word fills every slot that waits for it, and a bin updates every valid copy.
  logic [1:0] arrive;
  logic [1:0] update;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      fill[s] = read_returns_q[s] && pending_q[s];
      arrive[s] = other_write && pending_q[s] && (slot_word[s] == other_waddr);
      update[s] = bin_write && slot_valid_q[s] && (slot_word[s] == slot_word[cur_slot]);
    end
  end

  // READS BY SLOT
  // Each slot tracks its own read through the macro, so that a returning word is known from
  // flip-flops alone. A new word in the slot drops the read, and a joined slot takes the other's.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      read_sampled_q <= '0;
      read_returns_q <= '0;
    end else begin
      read_sampled_q <= '0;
      read_returns_q <= read_sampled_q;
      if (load_read) begin
        read_sampled_q[load_slot] <= 1'b1;
        read_returns_q[load_slot] <= 1'b0;
      end else if (load_join && !fill[other_slot]) begin
        read_returns_q[load_slot] <= read_sampled_q[other_slot];
      end else if (load_step && !load_present) begin
        read_returns_q[load_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      window_q <= '0;
      slot_word <= '0;
      slot_valid_q <= '0;
      pending_q <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (fill[s]) begin
          window_q[s] <= ram_rdata[62:0];
          slot_valid_q[s] <= 1'b1;
          pending_q[s] <= 1'b0;
        end
        if (arrive[s]) begin
          window_q[s] <= other_wdata;
          slot_valid_q[s] <= 1'b1;
          pending_q[s] <= 1'b0;
        end
        if (update[s])
          window_q[s] <= written_word;
      end
      if (load_step) begin
        slot_word[load_slot] <= load_word;
        if (load_arriving && !load_copy) begin
          window_q[load_slot] <= other_wdata;
          slot_valid_q[load_slot] <= 1'b1;
          pending_q[load_slot] <= 1'b0;
        end else if (load_copy) begin
          window_q[load_slot] <= update[other_slot] ? written_word : window_q[other_slot];
          slot_valid_q[load_slot] <= 1'b1;
          pending_q[load_slot] <= 1'b0;
        end else if (load_join && fill[other_slot]) begin
          window_q[load_slot] <= ram_rdata[62:0];
          slot_valid_q[load_slot] <= 1'b1;
          pending_q[load_slot] <= 1'b0;
        end else if (load_join || load_read || (load_early && !load_present)) begin
          slot_valid_q[load_slot] <= 1'b0;
          pending_q[load_slot] <= 1'b1;
        end
      end
    end
  end

  // PROTOCOL CHECKS
  // Bins use valid slots only, and a read never meets a write of its word at one edge.
  always_ff @(posedge clk) begin
    if (!rst && bin_write)
      assert (slot_valid_q[cur_slot] && cur_position <= 4'd8)
        else $error("regular bin on a slot that is not loaded");
    if (!rst)
      assert (!(read_q && write_q && raddr_q == waddr_q))
        else $error("context read meets its own write");
  end

endmodule
