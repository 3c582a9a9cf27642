// H.264 syntax sequencer: walks the slice data and issues one bin command a cycle.
module sed_engine_syntax_avc
  import sed_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  launch_t job,
  input  logic go,

  // BIN DECODER
  input  logic arith_ready,
  input  logic load_busy,
  input  logic bin,
  input  logic follow_bin,
  input  logic [3:0] bypass_bins,
  input  logic [2:0] bypass_done,
  input  logic terminate_bin,
  input  logic [1:0][6:0] slot_word,
  input  logic [1:0] slot_valid,
  input  logic [15:0] ctu_limit,
  output logic step,
  output logic cmd_regular,
  output logic cmd_bypass,
  output logic cmd_terminate,
  output logic cmd_follow_bypass,
  output logic cmd_follow_terminate,
  output logic [2:0] cmd_count,
  output logic cmd_unary,
  output logic cmd_load,
  output logic cmd_load_slot,
  output logic [6:0] cmd_load_word,
  output logic [4:0] next_index0,
  output logic [4:0] next_index1,

  // JOB PROGRESS
  output logic [15:0] progress,
  output logic [15:0] cur_addr,
  output logic save_point,
  output logic slice_end,
  output logic substream_end,
  output logic needs_line,

  // LINE STORE
  output logic line_req,
  output logic line_we,
  output logic [7:0] line_addr,
  output logic [127:0] line_wdata,
  input  logic line_gnt,
  input  logic line_rvalid,
  input  logic [127:0] line_rdata,

  // ELEMENTS AND ERRORS
  output logic elem_valid,
  output elem_t elem,
  output logic err_valid,
  output logic [3:0] err_cause,
  output logic [7:0] err_id
);

  // ELEMENT IDS
  localparam logic [7:0] ID_MB_SKIP_FLAG = 8'd1;
  localparam logic [7:0] ID_CU_SKIP_FLAG = 8'd17;
  localparam logic [7:0] ID_MERGE_IDX = 8'd18;

  // CONTEXT WORDS AND WINDOW INDICES
  localparam logic [6:0] AVC_WORD0 = 7'd1;      // contexts 9 to 17
  localparam logic [6:0] AVC_WORD1 = 7'd2;      // contexts 18 to 26
  localparam logic [4:0] AVC_SKIP_P = 5'd2;     // context 11
  localparam logic [4:0] AVC_SKIP_B = 5'd15;    // context 24
  localparam logic [6:0] HEVC_WORD0 = 7'd0;
  localparam logic [6:0] HEVC_WORD1 = 7'd1;
  localparam logic [4:0] HEVC_TRANSQUANT_BYPASS = 5'd0;
  localparam logic [4:0] HEVC_SKIP = 5'd4;
  localparam logic [4:0] HEVC_MERGE = 5'd7;

  typedef enum logic [3:0] {
    IDLE,
    LOAD0,
    LOAD1,
    LOAD_WAIT,
    UNIT_START,
    TRANSQUANT_BYPASS,
    SKIP_FLAG,
    MERGE_PREFIX,
    MERGE_SUFFIX,
    END_FLAG,
    SLICE_END,
    SUBSTREAM_END,
    NEEDS_LINE,
    ERROR
  } seq_state_t;

  seq_state_t state_q;
  logic [15:0] addr_q;
  logic [15:0] units_q;
  logic [15:0] column_q;
  logic [2:0] merge_left_q;
  logic [2:0] merge_value_q;
  logic column_ready_q;
  logic [3:0] cause_q;
  logic [7:0] id_q;

  assign cur_addr = addr_q;
  assign progress = units_q;
  assign slice_end = state_q == SLICE_END;
  assign substream_end = state_q == SUBSTREAM_END;
  assign needs_line = state_q == NEEDS_LINE;
  assign err_valid = state_q == ERROR;
  assign err_cause = cause_q;
  assign err_id = id_q;
  assign save_point = 1'b0;

  // The line store is not used by the implemented syntax.
  assign line_req = 1'b0;
  assign line_we = 1'b0;
  assign line_addr = '0;
  assign line_wdata = '0;

  // SLICE GEOMETRY
  logic hevc;
  logic intra_slice;
  logic [15:0] width;
  logic [15:0] picture_units;
  logic [15:0] above_addr;
  logic above_in_slice;
  logic left_in_slice;
  logic [15:0] in_job_index;
  logic row_last;

  assign hevc = job.desc.standard;
  assign intra_slice = job.desc.slice_type == 2'd2;
  assign width = {8'd0, job.desc.pic_width};
  assign picture_units = width * {8'd0, job.desc.pic_height};
  assign above_addr = addr_q - width;
  assign above_in_slice = (addr_q >= width) && (above_addr >= job.desc.first_addr);
  assign left_in_slice = (column_q != 16'd0) && (addr_q != job.desc.first_addr);
  assign in_job_index = units_q;
  assign row_last = column_q == width - 16'd1;

  // Only skipped units are decoded, so a neighbour in the slice always has its skip flag set.
  logic [4:0] hevc_skip_index;

  assign hevc_skip_index = HEVC_SKIP + 5'(left_in_slice) + 5'(above_in_slice);

  // SUPPORTED SLICES
  logic supported;

  assign supported = !intra_slice && (!hevc || (job.desc.ctb_log2 == job.desc.min_cb_log2
                     && !job.desc.sao_luma && !job.desc.sao_chroma));

  // COMMAND OF EACH STATE
  always_comb begin
    cmd_regular = 1'b0;
    cmd_bypass = 1'b0;
    cmd_terminate = 1'b0;
    cmd_follow_bypass = 1'b0;
    cmd_follow_terminate = 1'b0;
    cmd_count = 3'd1;
    cmd_unary = 1'b0;
    cmd_load = 1'b0;
    cmd_load_slot = 1'b0;
    cmd_load_word = hevc ? HEVC_WORD0 : AVC_WORD0;
    case (state_q)
      LOAD0: cmd_load = 1'b1;
      LOAD1: begin
        cmd_load = 1'b1;
        cmd_load_slot = 1'b1;
        cmd_load_word = hevc ? HEVC_WORD1 : AVC_WORD1;
      end
      TRANSQUANT_BYPASS: cmd_regular = 1'b1;
      SKIP_FLAG: begin
        cmd_regular = 1'b1;
        cmd_follow_terminate = !hevc;
      end
      MERGE_PREFIX: cmd_regular = 1'b1;
      MERGE_SUFFIX: begin
        cmd_bypass = 1'b1;
        cmd_unary = 1'b1;
        cmd_count = (merge_left_q > 3'd4) ? 3'd4 : merge_left_q;
      end
      END_FLAG: cmd_terminate = 1'b1;
      default: ;
    endcase
  end

  // STEP CONDITION
  logic unit_allowed;

  assign unit_allowed = in_job_index < ctu_limit;

  always_comb begin
    step = go && (state_q != IDLE);
    if (cmd_regular || cmd_bypass || cmd_terminate)
      step = go && arith_ready;
    if (state_q == LOAD_WAIT)
      step = go && !load_busy;
    if (state_q == UNIT_START)
      step = go && unit_allowed && column_ready_q;
    if (state_q == SLICE_END || state_q == SUBSTREAM_END || state_q == NEEDS_LINE || state_q == ERROR)
      step = 1'b0;
  end

  // STATE AFTER THE UNIT STARTS
  seq_state_t unit_first;

  always_comb begin
    if (!hevc)
      unit_first = SKIP_FLAG;
    else if (job.desc.transquant_bypass)
      unit_first = TRANSQUANT_BYPASS;
    else
      unit_first = SKIP_FLAG;
  end

  // NEXT STATE FOR EACH VALUE OF THE REGULAR BIN
  seq_state_t next_state0;
  seq_state_t next_state1;

  function automatic seq_state_t advance(input seq_state_t current, input logic value, input seq_state_t first,
                                         input logic is_hevc, input logic [2:0] merge_candidates);
    seq_state_t result;
    result = current;
    case (current)
      LOAD0: result = LOAD1;
      LOAD1: result = LOAD_WAIT;
      LOAD_WAIT: result = UNIT_START;
      UNIT_START: result = first;
      TRANSQUANT_BYPASS: result = SKIP_FLAG;
      SKIP_FLAG: begin
        if (!value)
          result = ERROR;
        else if (!is_hevc)
          result = UNIT_START;
        else if (merge_candidates > 3'd1)
          result = MERGE_PREFIX;
        else
          result = END_FLAG;
      end
      MERGE_PREFIX: begin
        if (value && merge_candidates > 3'd2)
          result = MERGE_SUFFIX;
        else
          result = END_FLAG;
      end
      MERGE_SUFFIX: result = END_FLAG;
      END_FLAG: result = UNIT_START;
      default: ;
    endcase
    return result;
  endfunction

  assign next_state0 = advance(state_q, 1'b0, unit_first, hevc, job.desc.max_merge_cand);
  assign next_state1 = advance(state_q, 1'b1, unit_first, hevc, job.desc.max_merge_cand);

  function automatic logic [4:0] state_index(input seq_state_t next, input logic [4:0] skip_index);
    case (next)
      TRANSQUANT_BYPASS: return HEVC_TRANSQUANT_BYPASS;
      SKIP_FLAG: return skip_index;
      MERGE_PREFIX: return HEVC_MERGE;
      default: return 5'd0;
    endcase
  endfunction

  // The skip context of the next unit is the same whichever way the bin goes.
  logic [4:0] skip_index;

  assign skip_index = hevc ? hevc_skip_index : ((job.desc.slice_type == 2'd1) ? AVC_SKIP_B : AVC_SKIP_P);
  assign next_index0 = state_index(next_state0, skip_index);
  assign next_index1 = state_index(next_state1, skip_index);

  // MERGE INDEX SUFFIX
  logic last_run_bin;
  logic [2:0] merge_ones;
  logic merge_more;

  assign last_run_bin = bypass_bins[2'(bypass_done - 3'd1)];
  assign merge_ones = bypass_done - 3'(!last_run_bin);
  assign merge_more = last_run_bin && (merge_left_q > bypass_done);

  // COLUMN OF THE FIRST UNIT
  always_ff @(posedge clk) begin
    if (rst)
      column_ready_q <= 1'b0;
    else if (start)
      column_ready_q <= 1'b0;
    else if (!column_ready_q && column_q >= width)
      column_ready_q <= 1'b0;
    else
      column_ready_q <= 1'b1;
  end

  // STATE UPDATE
  logic unit_end;
  logic last_in_slice;

  always_comb begin
    unit_end = 1'b0;
    last_in_slice = 1'b0;
    if (state_q == SKIP_FLAG && !hevc && bin) begin
      unit_end = 1'b1;
      last_in_slice = follow_bin;
    end
    if (state_q == END_FLAG) begin
      unit_end = 1'b1;
      last_in_slice = terminate_bin;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      addr_q <= '0;
      units_q <= '0;
      column_q <= '0;
      merge_left_q <= '0;
      merge_value_q <= '0;
      cause_q <= '0;
      id_q <= '0;
    end else if (start) begin
      state_q <= supported ? LOAD0 : ERROR;
      cause_q <= CAUSE_UNSUPPORTED;
      id_q <= '0;
      addr_q <= job.start_addr;
      units_q <= '0;
      column_q <= job.start_addr;
    end else if (!column_ready_q && column_q >= width) begin
      column_q <= column_q - width;
    end else if (step) begin
      state_q <= (cmd_regular && bin) ? next_state1 : next_state0;
      if (state_q == UNIT_START && !job.line_owner && above_in_slice)
        state_q <= NEEDS_LINE;
      if (state_q == SKIP_FLAG && !bin) begin
        cause_q <= CAUSE_UNSUPPORTED;
        id_q <= hevc ? ID_CU_SKIP_FLAG : ID_MB_SKIP_FLAG;
      end
      if (state_q == MERGE_PREFIX) begin
        merge_left_q <= job.desc.max_merge_cand - 3'd2;
        merge_value_q <= {2'd0, bin};
      end
      if (state_q == MERGE_SUFFIX) begin
        merge_left_q <= merge_left_q - bypass_done;
        merge_value_q <= merge_value_q + merge_ones;
        if (merge_more)
          state_q <= MERGE_SUFFIX;
      end
      if (unit_end) begin
        units_q <= units_q + 16'd1;
        addr_q <= addr_q + 16'd1;
        column_q <= row_last ? 16'd0 : column_q + 16'd1;
        if (last_in_slice)
          state_q <= SLICE_END;
        else if (hevc && job.desc.wpp && row_last)
          state_q <= SUBSTREAM_END;
      end
    end
  end

  // ELEMENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      elem_valid <= 1'b0;
      elem <= '0;
    end else begin
      elem_valid <= 1'b0;
      if (step && state_q == SKIP_FLAG) begin
        elem_valid <= 1'b1;
        elem.id <= hevc ? ID_CU_SKIP_FLAG : ID_MB_SKIP_FLAG;
        elem.value <= {15'd0, bin};
        elem.addr <= addr_q;
      end
      if (step && state_q == MERGE_PREFIX && !(bin && job.desc.max_merge_cand > 3'd2)) begin
        elem_valid <= 1'b1;
        elem.id <= ID_MERGE_IDX;
        elem.value <= {15'd0, bin};
        elem.addr <= addr_q;
      end
      if (step && state_q == MERGE_SUFFIX && !merge_more) begin
        elem_valid <= 1'b1;
        elem.id <= ID_MERGE_IDX;
        elem.value <= 16'(merge_value_q + merge_ones);
        elem.addr <= addr_q;
      end
    end
  end

endmodule
