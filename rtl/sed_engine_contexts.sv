// Two-word context window, next-bin candidates and the register-file port registers.
module sed_engine_contexts (
  input  logic clk,
  input  logic rst,
  input  logic clear,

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
  logic [4:0] cur_index_q;
  logic [6:0] cur_state_q;
  logic [3:0][7:0] cur_range_lps_q;
  logic [3:0][2:0] cur_lps_shift_q;

  assign cur_mps = cur_state_q[6];
  assign cur_range_lps = cur_range_lps_q;
  assign cur_lps_shift = cur_lps_shift_q;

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
    position = (index >= 5'd9) ? 4'(index - 5'd9) : index[3:0];
    if (position > 4'd8)
      return 7'd0;
    if (index >= 5'd9)
      return window[1][position];
    return window[0][position];
  endfunction

  always_comb begin
    candidate0 = window_state(window_q, next_index0);
    candidate1 = window_state(window_q, next_index1);
    if (regular && next_index0 == cur_index_q)
      candidate0 = updated0;
    if (regular && next_index1 == cur_index_q)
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
  logic cur_slot;
  logic [3:0] cur_position;
  logic [8:0][6:0] written_word;

  assign cur_slot = cur_index_q >= 5'd9;
  assign cur_position = cur_slot ? 4'(cur_index_q - 5'd9) : cur_index_q[3:0];

  always_comb begin
    written_word = window_q[cur_slot];
    written_word[cur_position] = updated;
  end

  // LOAD PIPELINE
  logic read_q;
  logic [6:0] raddr_q;
  logic write_q;
  logic [6:0] waddr_q;
  logic [62:0] wdata_q;
  logic load_sample_q;                          // read sampled by the macro at the next edge
  logic load_return_q;                          // read data arrives this cycle
  logic sample_slot_q;
  logic return_slot_q;
  logic forward_q;
  logic [62:0] forward_data_q;
  logic [62:0] read_data;

  assign ram_read = read_q;
  assign ram_raddr = raddr_q;
  assign ram_write = write_q;
  assign ram_waddr = waddr_q;
  assign ram_wdata = {1'b0, wdata_q};
  assign load_busy = load_sample_q | load_return_q;

  // A read sampled with a write to the same word returns the old word, so the write data is kept.
  assign read_data = forward_q ? forward_data_q : ram_rdata[62:0];
  assign other_rdata = read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
      raddr_q <= '0;
      write_q <= 1'b0;
      waddr_q <= '0;
      wdata_q <= '0;
      load_sample_q <= 1'b0;
      load_return_q <= 1'b0;
      sample_slot_q <= 1'b0;
      return_slot_q <= 1'b0;
      forward_q <= 1'b0;
      forward_data_q <= '0;
    end else begin
      read_q <= (step && load) || other_read;
      if (step && load)
        raddr_q <= load_word;
      else if (other_read)
        raddr_q <= other_raddr;
      write_q <= (step && regular) || other_write;
      if (step && regular) begin
        waddr_q <= slot_word[cur_slot];
        wdata_q <= written_word;
      end else if (other_write) begin
        waddr_q <= other_waddr;
        wdata_q <= other_wdata;
      end
      load_sample_q <= step && load;
      sample_slot_q <= load_slot;
      load_return_q <= load_sample_q;
      return_slot_q <= sample_slot_q;
      forward_q <= read_q && write_q && (raddr_q == waddr_q);
      forward_data_q <= wdata_q;
    end
  end

  // WINDOW WORDS
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      window_q <= '0;
      slot_word <= '0;
      slot_valid <= '0;
    end else begin
      if (step && regular)
        window_q[cur_slot] <= written_word;
      if (step && load) begin
        slot_word[load_slot] <= load_word;
        slot_valid[load_slot] <= 1'b0;
      end
      if (load_return_q) begin
        window_q[return_slot_q] <= read_data;
        slot_valid[return_slot_q] <= 1'b1;
      end
    end
  end

endmodule
