// H.264 slice data sequencer: macroblock syntax, neighbour contexts and the above line.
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
  localparam logic [7:0] ID_MB_TYPE = 8'd2;
  localparam logic [7:0] ID_REF_IDX = 8'd6;
  localparam logic [7:0] ID_MVD_HORIZONTAL = 8'd7;
  localparam logic [7:0] ID_CODED_BLOCK_PATTERN = 8'd9;
  localparam logic [7:0] ID_MB_QP_DELTA = 8'd10;
  localparam logic [7:0] ID_LEVEL = 8'd14;
  localparam logic [7:0] ID_END_OF_SLICE = 8'd15;
  localparam logic [7:0] ID_EXP_GOLOMB = 8'd60;

  // Words that no element uses, so a comparison against them never matches.
  localparam logic [6:0] NO_WORD = 7'h7f;

  typedef enum logic [5:0] {
    IDLE,
    UNIT_START,
    SKIP_FLAG,
    P_TYPE0,
    P_TYPE1,
    P_TYPE2,
    I_TYPE0,
    I_TERMINATE,
    I_LUMA,
    I_CHROMA0,
    I_CHROMA1,
    I_PRED0,
    I_PRED1,
    PREV_MODE,
    REM_MODE,
    CHROMA_MODE,
    REF_IDX,
    MVD_PREFIX,
    MVD_UNARY,
    MVD_BITS,
    MVD_SIGN,
    CBP_LUMA,
    CBP_CHROMA,
    QP_DELTA,
    CODED_FLAG,
    SIG_FLAG,
    LAST_FLAG,
    LEVEL_PREFIX,
    LEVEL_UNARY,
    LEVEL_BITS,
    LEVEL_SIGN,
    END_FLAG,
    SLICE_END,
    NEEDS_LINE,
    ERROR
  } seq_state_t;

  // NEIGHBOUR EDGE, ALSO THE LINE WORD
  typedef struct packed {
    logic [7:0] tag;
    logic [3:0] cbf_chroma_ac;                  // Cb then Cr, two edge blocks each
    logic [1:0] cbf_chroma_dc;
    logic cbf_dc;
    logic [3:0] cbf_luma;
    logic [1:0] cbp_chroma;
    logic [1:0] cbp_luma;
    logic [1:0][1:0][5:0] mvd_abs;              // [edge 8x8][component]
    logic [1:0] ref_nonzero;
    logic intra16x16;
    logic chroma_nonzero;
    logic intra;
    logic intra_nxn;
    logic skip;
  } edge_t;

  // CURRENT MACROBLOCK
  typedef struct packed {
    logic skip;
    logic intra;
    logic intra_nxn;
    logic intra16x16;
    logic chroma_nonzero;
    logic [1:0] shape;                          // 0 16x16, 1 16x8, 2 8x16
    logic [3:0] ref_nonzero;
    logic [3:0][1:0][5:0] mvd_abs;
    logic [3:0] cbp_luma;
    logic [1:0] cbp_chroma;
    logic [15:0] cbf;
    logic cbf_dc;
    logic [1:0] cbf_chroma_dc;
    logic [1:0][3:0] cbf_chroma_ac;
  } macroblock_t;

  typedef struct packed {
    seq_state_t state;
    logic [3:0] block;
    logic [1:0] bin_index;
    logic [2:0] category;
    logic component;
    logic partition;
    logic vertical;
    logic [5:0] count;
    logic [3:0] position;
    logic [4:0] significant;
    logic [4:0] levels_left;
    logic [2:0] greater1;
    logic [2:0] equal1;
    logic [4:0] exponent;
    logic [4:0] ones;
    logic [23:0] magnitude;
    logic [4:0] bits_left;
    logic [4:0] type_value;
    logic qp_nonzero;                           // previous macroblock had mb_qp_delta nonzero
    macroblock_t mb;
  } work_t;

  typedef struct packed {
    logic elem_valid;
    logic [7:0] elem_id;
    logic [15:0] elem_value;
    logic error;
    logic [3:0] cause;
    logic [7:0] id;
    logic unit_end;
    logic last;
  } event_t;

  work_t work_q;
  seq_state_t state_q;
  logic primed_q;                               // the context of the current regular bin is latched
  logic primed_slot_q;
  logic [1:0] loading_q;
  logic [15:0] addr_q;
  logic [15:0] units_q;
  logic [15:0] column_q;
  logic column_ready;
  logic [3:0] cause_q;
  logic [7:0] id_q;
  edge_t left_q;
  edge_t above_q;
  edge_t above_next_q;
  logic above_ready_q;
  logic read_pending_q;
  logic [7:0] read_addr_q;
  logic write_pending_q;
  logic [7:0] write_addr_q;
  edge_t write_data_q;

  assign state_q = work_q.state;
  assign cur_addr = addr_q;
  assign progress = units_q;
  assign slice_end = state_q == SLICE_END;
  assign substream_end = 1'b0;
  assign needs_line = state_q == NEEDS_LINE;
  assign err_valid = state_q == ERROR;
  assign err_cause = cause_q;
  assign err_id = id_q;
  assign save_point = 1'b0;

  // SLICE GEOMETRY
  logic intra_slice;
  logic [15:0] width;
  logic [15:0] last_unit_q;                    // last macroblock of the picture
  logic [15:0] above_addr;
  logic above_in_slice;
  logic left_in_slice;
  logic row_last;
  logic [15:0] next_addr;
  logic next_above_in_slice;
  logic [15:0] next_column;

  assign intra_slice = job.desc.slice_type == 2'd2;
  assign width = {8'd0, job.desc.pic_width};
  assign above_addr = addr_q - width;
  assign above_in_slice = (addr_q >= width) && (above_addr >= job.desc.first_addr);
  assign left_in_slice = (column_q != 16'd0) && (addr_q != job.desc.first_addr);
  assign row_last = column_q == width - 16'd1;
  assign next_addr = addr_q + 16'd1;
  assign next_above_in_slice = (next_addr >= width) && (next_addr - width >= job.desc.first_addr);
  assign next_column = row_last ? 16'd0 : column_q + 16'd1;

  // The picture size is a product, so it is registered while the first column is found.
  always_ff @(posedge clk) begin
    if (rst)
      last_unit_q <= '0;
    else
      last_unit_q <= width * {8'd0, job.desc.pic_height} - 16'd1;
  end

  // B slices and the 8x8 transform are outside the subset.
  logic supported;

  assign supported = (job.desc.slice_type != 2'd1) && !job.desc.transform_8x8;

  // NEIGHBOURS SEEN BY THE CONTEXT SELECTION
  edge_t left;
  edge_t above;
  logic left_available;
  logic above_available;

  assign left = left_q;
  assign above = (state_q == UNIT_START) ? above_next_q : above_q;
  assign left_available = left_in_slice;
  assign above_available = above_in_slice;

  // CONTEXT INDEX OF A STATE
  localparam logic [8:0] SIG_FRAME = 9'd105;
  localparam logic [8:0] SIG_FIELD = 9'd277;
  localparam logic [8:0] LAST_FRAME = 9'd166;
  localparam logic [8:0] LAST_FIELD = 9'd338;

  function automatic logic [8:0] cbf_offset(input logic [2:0] category);
    return 9'(category) << 2;
  endfunction

  function automatic logic [8:0] sig_offset(input logic [2:0] category);
    case (category)
      3'd0: return 9'd0;
      3'd1: return 9'd15;
      3'd2: return 9'd29;
      3'd3: return 9'd44;
      default: return 9'd47;
    endcase
  endfunction

  function automatic logic [8:0] level_offset(input logic [2:0] category);
    case (category)
      3'd0: return 9'd0;
      3'd1: return 9'd10;
      3'd2: return 9'd20;
      3'd3: return 9'd30;
      default: return 9'd39;
    endcase
  endfunction

  function automatic logic [3:0] block_at(input logic [1:0] x, input logic [1:0] y);
    return {y[1], x[1], y[0], x[0]};
  endfunction

  // Coded-block condition of a neighbour block: unavailable counts as coded for intra.
  function automatic logic [1:0] coded_conditions(input work_t w);
    logic [1:0] x;
    logic [1:0] y;
    logic condition_a;
    logic condition_b;
    logic fallback;
    fallback = w.mb.intra;
    x = {w.block[2], w.block[0]};
    y = {w.block[3], w.block[1]};
    condition_a = fallback;
    condition_b = fallback;
    case (w.category)
      3'd0: begin
        if (left_available)
          condition_a = left.cbf_dc;
        if (above_available)
          condition_b = above.cbf_dc;
      end
      3'd1, 3'd2: begin
        if (x != 2'd0)
          condition_a = w.mb.cbf[block_at(x - 2'd1, y)];
        else if (left_available)
          condition_a = left.cbf_luma[y];
        if (y != 2'd0)
          condition_b = w.mb.cbf[block_at(x, y - 2'd1)];
        else if (above_available)
          condition_b = above.cbf_luma[x];
      end
      3'd3: begin
        if (left_available)
          condition_a = left.cbf_chroma_dc[w.component];
        if (above_available)
          condition_b = above.cbf_chroma_dc[w.component];
      end
      default: begin
        if (w.block[0])
          condition_a = w.mb.cbf_chroma_ac[w.component][w.block[1:0] - 2'd1];
        else if (left_available)
          condition_a = left.cbf_chroma_ac[{w.component, w.block[1]}];
        if (w.block[1])
          condition_b = w.mb.cbf_chroma_ac[w.component][w.block[1:0] - 2'd2];
        else if (above_available)
          condition_b = above.cbf_chroma_ac[{w.component, w.block[0]}];
      end
    endcase
    return {condition_b, condition_a};
  endfunction

  // First 8x8 block of the current partition
  function automatic logic [1:0] partition_block(input work_t w);
    if (!w.partition)
      return 2'd0;
    return (w.mb.shape == 2'd1) ? 2'd2 : 2'd1;
  endfunction

  function automatic logic [8:0] context_of(input work_t w);
    logic [1:0] b8;
    logic [6:0] sum;
    logic [5:0] abs_a;
    logic [5:0] abs_b;
    logic [1:0] coded;
    logic [8:0] scan;
    logic [8:0] base;
    logic condition_a;
    logic condition_b;
    case (w.state)
      SKIP_FLAG:
        return 9'd11 + 9'(left_available && !left.skip) + 9'(above_available && !above.skip);
      P_TYPE0: return 9'd14;
      P_TYPE1: return 9'd15;
      P_TYPE2: return w.bin_index[0] ? 9'd17 : 9'd16;
      I_TYPE0: begin
        if (!intra_slice)
          return 9'd17;
        return 9'd3 + 9'(left_available && !left.intra_nxn) + 9'(above_available && !above.intra_nxn);
      end
      I_LUMA: return intra_slice ? 9'd6 : 9'd18;
      I_CHROMA0: return intra_slice ? 9'd7 : 9'd19;
      I_CHROMA1: return intra_slice ? 9'd8 : 9'd19;
      I_PRED0: return intra_slice ? 9'd9 : 9'd20;
      I_PRED1: return intra_slice ? 9'd10 : 9'd20;
      PREV_MODE: return 9'd68;
      REM_MODE: return 9'd69;
      CHROMA_MODE: begin
        if (w.bin_index != 2'd0)
          return 9'd67;
        return 9'd64 + 9'(left_available && left.chroma_nonzero) + 9'(above_available && above.chroma_nonzero);
      end
      REF_IDX: begin
        if (w.count == 6'd1)
          return 9'd58;
        if (w.count != 6'd0)
          return 9'd59;
        b8 = partition_block(w);
        condition_a = b8[0] ? w.mb.ref_nonzero[b8 - 2'd1] : (left_available && left.ref_nonzero[b8[1]]);
        condition_b = b8[1] ? w.mb.ref_nonzero[b8 - 2'd2] : (above_available && above.ref_nonzero[b8[0]]);
        return 9'd54 + 9'(condition_a) + 9'({condition_b, 1'b0});
      end
      MVD_PREFIX: begin
        base = w.vertical ? 9'd47 : 9'd40;
        if (w.count >= 6'd4)
          return base + 9'd6;
        if (w.count != 6'd0)
          return base + 9'(w.count) + 9'd2;
        b8 = partition_block(w);
        abs_a = 6'd0;
        abs_b = 6'd0;
        if (b8[0])
          abs_a = w.mb.mvd_abs[b8 - 2'd1][w.vertical];
        else if (left_available)
          abs_a = left.mvd_abs[b8[1]][w.vertical];
        if (b8[1])
          abs_b = w.mb.mvd_abs[b8 - 2'd2][w.vertical];
        else if (above_available)
          abs_b = above.mvd_abs[b8[0]][w.vertical];
        sum = {1'b0, abs_a} + {1'b0, abs_b};
        if (sum < 7'd3)
          return base;
        if (sum <= 7'd32)
          return base + 9'd1;
        return base + 9'd2;
      end
      CBP_LUMA: begin
        b8 = w.block[1:0];
        condition_a = 1'b0;
        condition_b = 1'b0;
        if (b8[0])
          condition_a = !w.mb.cbp_luma[b8 - 2'd1];
        else if (left_available)
          condition_a = !left.cbp_luma[b8[1]];
        if (b8[1])
          condition_b = !w.mb.cbp_luma[b8 - 2'd2];
        else if (above_available)
          condition_b = !above.cbp_luma[b8[0]];
        return 9'd73 + 9'(condition_a) + 9'({condition_b, 1'b0});
      end
      CBP_CHROMA: begin
        if (w.bin_index == 2'd0) begin
          condition_a = left_available && (left.cbp_chroma != 2'd0);
          condition_b = above_available && (above.cbp_chroma != 2'd0);
          return 9'd77 + 9'(condition_a) + 9'({condition_b, 1'b0});
        end
        condition_a = left_available && (left.cbp_chroma == 2'd2);
        condition_b = above_available && (above.cbp_chroma == 2'd2);
        return 9'd81 + 9'(condition_a) + 9'({condition_b, 1'b0});
      end
      QP_DELTA: begin
        if (w.count == 6'd0)
          return 9'd60 + 9'(w.qp_nonzero);
        return (w.count == 6'd1) ? 9'd62 : 9'd63;
      end
      CODED_FLAG: begin
        coded = coded_conditions(w);
        return 9'd85 + cbf_offset(w.category) + 9'(coded[0]) + 9'({coded[1], 1'b0});
      end
      SIG_FLAG, LAST_FLAG: begin
        scan = 9'(w.position);
        if (w.category == 3'd3 && w.position > 4'd2)
          scan = 9'd2;
        if (w.state == SIG_FLAG)
          base = job.desc.field_pic ? SIG_FIELD : SIG_FRAME;
        else
          base = job.desc.field_pic ? LAST_FIELD : LAST_FRAME;
        return base + sig_offset(w.category) + scan;
      end
      LEVEL_PREFIX: begin
        base = 9'd227 + level_offset(w.category);
        if (w.count == 6'd0)
          return base + ((w.greater1 != 3'd0) ? 9'd0 : ((w.equal1 >= 3'd3) ? 9'd4 : 9'(w.equal1) + 9'd1));
        if (w.category == 3'd3 && w.greater1 >= 3'd3)
          return base + 9'd8;
        return base + 9'd5 + ((w.greater1 >= 3'd4) ? 9'd4 : 9'(w.greater1));
      end
      default: return 9'd0;
    endcase
  endfunction

  // Word kept in the window when a missing word is loaded, because the element alternates with it.
  function automatic logic [6:0] partner_word(input work_t w);
    work_t other;
    other = w;
    case (w.state)
      SIG_FLAG: other.state = LAST_FLAG;
      LAST_FLAG: other.state = SIG_FLAG;
      LEVEL_PREFIX: other.count = (w.count == 6'd0) ? 6'd1 : 6'd0;
      MVD_PREFIX: other.count = (w.count == 6'd0) ? 6'd4 : 6'd0;
      default: return NO_WORD;
    endcase
    return 7'(context_of(other) / 9'd9);
  endfunction

  function automatic logic is_regular(input seq_state_t s);
    case (s)
      SKIP_FLAG, P_TYPE0, P_TYPE1, P_TYPE2, I_TYPE0, I_LUMA, I_CHROMA0, I_CHROMA1, I_PRED0, I_PRED1,
      PREV_MODE, REM_MODE, CHROMA_MODE, REF_IDX, MVD_PREFIX, CBP_LUMA, CBP_CHROMA, QP_DELTA,
      CODED_FLAG, SIG_FLAG, LAST_FLAG, LEVEL_PREFIX:
        return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic is_bypass(input seq_state_t s);
    case (s)
      MVD_UNARY, MVD_BITS, MVD_SIGN, LEVEL_UNARY, LEVEL_BITS, LEVEL_SIGN: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // BLOCK ORDER OF THE RESIDUAL
  function automatic work_t chroma_start(input work_t w);
    work_t n;
    n = w;
    n.state = END_FLAG;
    if (w.mb.cbp_chroma != 2'd0) begin
      n.state = CODED_FLAG;
      n.category = 3'd3;
      n.component = 1'b0;
      n.block = 4'd0;
    end
    return n;
  endfunction

  function automatic work_t luma_from(input work_t w, input logic [4:0] first);
    work_t n;
    n = chroma_start(w);
    for (int k = 15; k >= 0; k--) begin
      if (5'(k) >= first && w.mb.cbp_luma[k / 4]) begin
        n = w;
        n.state = CODED_FLAG;
        n.category = w.mb.intra16x16 ? 3'd1 : 3'd2;
        n.block = 4'(k);
      end
    end
    return n;
  endfunction

  function automatic work_t residual_start(input work_t w);
    work_t n;
    n = w;
    if (w.mb.intra16x16) begin
      n.state = CODED_FLAG;
      n.category = 3'd0;
      n.block = 4'd0;
      return n;
    end
    return luma_from(w, 5'd0);
  endfunction

  function automatic work_t block_after(input work_t w);
    work_t n;
    n = w;
    case (w.category)
      3'd0: n = luma_from(w, 5'd0);
      3'd1, 3'd2: n = luma_from(w, 5'(w.block) + 5'd1);
      3'd3: begin
        if (!w.component) begin
          n.component = 1'b1;
          n.state = CODED_FLAG;
        end else if (w.mb.cbp_chroma == 2'd2) begin
          n.state = CODED_FLAG;
          n.category = 3'd4;
          n.component = 1'b0;
          n.block = 4'd0;
        end else begin
          n.state = END_FLAG;
        end
      end
      default: begin
        n.state = CODED_FLAG;
        if (w.block[1:0] != 2'd3) begin
          n.block = w.block + 4'd1;
        end else if (!w.component) begin
          n.component = 1'b1;
          n.block = 4'd0;
        end else begin
          n.state = END_FLAG;
        end
      end
    endcase
    return n;
  endfunction

  function automatic logic [3:0] last_position(input logic [2:0] category);
    case (category)
      3'd0, 3'd2: return 4'd15;
      3'd3: return 4'd3;
      default: return 4'd14;
    endcase
  endfunction

  // LOOKAHEAD CONTEXT
  // The element expected after the current one, whose word is loaded early into a free slot.
  function automatic logic [9:0] lookahead_context(input work_t w, input logic second);
    work_t n;
    n = w;
    n.count = 6'd0;
    n.bin_index = 2'd0;
    case (w.state)
      LEVEL_PREFIX, LEVEL_UNARY, LEVEL_BITS, LEVEL_SIGN: begin
        if (w.levels_left == 5'd1 || second) begin
          n = block_after(w);
        end else begin
          n.state = LEVEL_PREFIX;
          n.count = (w.state == LEVEL_PREFIX && w.count == 6'd0) ? 6'd1 : 6'd0;
        end
      end
      CODED_FLAG: begin
        n.state = second ? LAST_FLAG : SIG_FLAG;
        n.position = 4'd0;
      end
      SIG_FLAG: begin
        n.state = second ? SIG_FLAG : LAST_FLAG;
        if (second)
          n.position = w.position + 4'd1;
      end
      LAST_FLAG: begin
        n.state = second ? LEVEL_PREFIX : SIG_FLAG;
        n.position = w.position + 4'd1;
        n.greater1 = 3'd0;
        n.equal1 = 3'd0;
      end
      REF_IDX: begin
        n.state = MVD_PREFIX;
        n.partition = 1'b0;
        n.vertical = 1'b0;
      end
      MVD_PREFIX, MVD_UNARY, MVD_BITS, MVD_SIGN: begin
        n.state = MVD_PREFIX;
        n.vertical = !w.vertical;
        if (w.vertical)
          n.state = CBP_LUMA;
      end
      CBP_LUMA: begin
        n.state = CBP_CHROMA;
        n.bin_index = 2'd1;
      end
      CBP_CHROMA: n.state = QP_DELTA;
      QP_DELTA: n = residual_start(w);
      SKIP_FLAG, P_TYPE0, P_TYPE1, P_TYPE2: n.state = (job.desc.num_ref_l0 != 5'd0) ? REF_IDX : MVD_PREFIX;
      I_TYPE0, I_TERMINATE, I_LUMA, I_CHROMA0, I_CHROMA1, I_PRED0, I_PRED1: n.state = CHROMA_MODE;
      PREV_MODE, REM_MODE, CHROMA_MODE: n.state = w.mb.intra16x16 ? QP_DELTA : CBP_LUMA;
      END_FLAG, UNIT_START: n.state = intra_slice ? I_TYPE0 : SKIP_FLAG;
      default: n.state = IDLE;
    endcase
    return {is_regular(n.state), context_of(n)};
  endfunction

  // BYPASS RUN RESULTS
  logic run_zero;
  logic [2:0] run_ones;
  logic [3:0] run_bits;
  logic [2:0] bits_count;

  assign run_zero = !bypass_bins[2'(bypass_done - 3'd1)];
  assign run_ones = bypass_done - 3'(run_zero);

  always_comb begin
    run_bits = 4'd0;
    for (int j = 0; j < 4; j++) begin
      if (3'(j) < bypass_done)
        run_bits = {run_bits[2:0], bypass_bins[j]};
    end
  end

  assign bits_count = (work_q.bits_left > 5'd4) ? 3'd4 : 3'(work_q.bits_left);

  // TRANSITION FOR ONE BIN VALUE
  function automatic work_t advance(input work_t w, input logic value, input logic zero_seen, input logic [2:0] ones_taken,
                                     input logic [3:0] bits_taken, input logic stop_on_error, output event_t e);
    work_t n;
    logic [1:0] b8;
    logic [23:0] total;
    logic [15:0] signed_value;
    logic too_large;
    logic [5:0] clipped;
    logic [4:0] ones_after;
    logic [24:0] step_sum;
    n = w;
    e = '0;
    b8 = partition_block(w);
    case (w.state)
      UNIT_START: begin
        n.mb = '0;
        n.state = intra_slice ? I_TYPE0 : SKIP_FLAG;
        n.type_value = intra_slice ? 5'd0 : 5'd5;
      end

      SKIP_FLAG: begin
        e.elem_valid = 1'b1;
        e.elem_id = ID_MB_SKIP_FLAG;
        e.elem_value = {15'd0, value};
        n.state = P_TYPE0;
        if (value) begin
          n.mb.skip = 1'b1;
          n.qp_nonzero = 1'b0;
          n.state = END_FLAG;
        end
      end

      // MB TYPE
      P_TYPE0: n.state = value ? I_TYPE0 : P_TYPE1;
      P_TYPE1: begin
        n.bin_index = {1'b0, value};
        n.state = P_TYPE2;
      end
      P_TYPE2: begin
        e.elem_valid = 1'b1;
        e.elem_id = ID_MB_TYPE;
        if (!w.bin_index[0] && value) begin
          e.error = 1'b1;
          e.cause = CAUSE_UNSUPPORTED;
          e.id = ID_MB_TYPE;
          e.elem_value = 16'd3;
        end else begin
          n.mb.shape = w.bin_index[0] ? (value ? 2'd1 : 2'd2) : 2'd0;
          e.elem_value = 16'(n.mb.shape);
        end
        n.partition = 1'b0;
        n.vertical = 1'b0;
        n.count = 6'd0;
        n.state = (job.desc.num_ref_l0 != 5'd0) ? REF_IDX : MVD_PREFIX;
      end
      I_TYPE0: begin
        n.mb.intra = 1'b1;
        if (!value) begin
          n.mb.intra_nxn = 1'b1;
          e.elem_valid = 1'b1;
          e.elem_id = ID_MB_TYPE;
          e.elem_value = 16'(w.type_value);
          n.block = 4'd0;
          n.state = PREV_MODE;
        end else begin
          n.type_value = w.type_value + 5'd1;
          n.state = I_TERMINATE;
        end
      end
      I_TERMINATE: begin
        n.state = I_LUMA;
        if (value) begin
          e.elem_valid = 1'b1;
          e.elem_id = ID_MB_TYPE;
          e.elem_value = 16'(w.type_value) + 16'd24;
          e.error = 1'b1;
          e.cause = CAUSE_UNSUPPORTED;
          e.id = ID_MB_TYPE;
        end
      end
      I_LUMA: begin
        n.mb.cbp_luma = {4{value}};
        n.type_value = w.type_value + (value ? 5'd12 : 5'd0);
        n.state = I_CHROMA0;
      end
      I_CHROMA0: begin
        n.mb.cbp_chroma = {1'b0, value};
        n.type_value = w.type_value + (value ? 5'd4 : 5'd0);
        n.state = value ? I_CHROMA1 : I_PRED0;
      end
      I_CHROMA1: begin
        n.mb.cbp_chroma = {value, !value};
        n.type_value = w.type_value + (value ? 5'd4 : 5'd0);
        n.state = I_PRED0;
      end
      I_PRED0: begin
        n.type_value = w.type_value + (value ? 5'd2 : 5'd0);
        n.state = I_PRED1;
      end
      I_PRED1: begin
        n.type_value = w.type_value + 5'(value);
        n.mb.intra16x16 = 1'b1;
        e.elem_valid = 1'b1;
        e.elem_id = ID_MB_TYPE;
        e.elem_value = 16'(n.type_value);
        n.bin_index = 2'd0;
        n.state = CHROMA_MODE;
      end

      // INTRA PREDICTION
      PREV_MODE: begin
        n.bin_index = 2'd0;
        if (!value)
          n.state = REM_MODE;
        else if (w.block == 4'd15)
          n.state = CHROMA_MODE;
        else
          n.block = w.block + 4'd1;
      end
      REM_MODE: begin
        n.bin_index = w.bin_index + 2'd1;
        if (w.bin_index == 2'd2) begin
          n.bin_index = 2'd0;
          n.state = PREV_MODE;
          n.block = w.block + 4'd1;
          if (w.block == 4'd15)
            n.state = CHROMA_MODE;
        end
      end
      CHROMA_MODE: begin
        n.bin_index = w.bin_index + 2'd1;
        if (value && w.bin_index == 2'd0)
          n.mb.chroma_nonzero = 1'b1;
        if (!value || w.bin_index == 2'd2) begin
          n.bin_index = 2'd0;
          n.block = 4'd0;
          n.count = 6'd0;
          n.state = w.mb.intra16x16 ? QP_DELTA : CBP_LUMA;
        end
      end

      // INTER PREDICTION
      REF_IDX: begin
        n.count = w.count + 6'd1;
        if (!value || w.count == 6'd31) begin
          total = 24'(w.count) + 24'(value);
          e.elem_valid = 1'b1;
          e.elem_id = ID_REF_IDX;
          e.elem_value = 16'(total);
          if (total > 24'(job.desc.num_ref_l0)) begin
            e.error = 1'b1;
            e.cause = CAUSE_RANGE;
            e.id = ID_REF_IDX;
          end
          n.count = 6'd0;
          case (w.mb.shape)
            2'd0: n.mb.ref_nonzero = {4{total != 24'd0}};
            2'd1: begin
              n.mb.ref_nonzero[b8] = total != 24'd0;
              n.mb.ref_nonzero[b8 + 2'd1] = total != 24'd0;
            end
            default: begin
              n.mb.ref_nonzero[b8] = total != 24'd0;
              n.mb.ref_nonzero[b8 + 2'd2] = total != 24'd0;
            end
          endcase
          if (!w.partition && w.mb.shape != 2'd0) begin
            n.partition = 1'b1;
          end else begin
            n.partition = 1'b0;
            n.vertical = 1'b0;
            n.state = MVD_PREFIX;
          end
        end
      end

      MVD_PREFIX, MVD_UNARY, MVD_BITS, MVD_SIGN: begin
        total = w.magnitude;
        case (w.state)
          MVD_PREFIX: begin
            n.count = w.count + 6'd1;
            total = 24'(w.count);
            if (value && w.count == 6'd8) begin
              n.state = MVD_UNARY;
              n.exponent = 5'd3;
              n.ones = 5'd0;
              n.magnitude = 24'd9;
            end else if (value) begin
              n.state = MVD_PREFIX;
            end else begin
              n.magnitude = total;
              n.state = (w.count == 6'd0) ? MVD_PREFIX : MVD_SIGN;
            end
          end
          MVD_UNARY: begin
            ones_after = w.ones + 5'(ones_taken);
            step_sum = (25'd1 << (w.exponent + 5'(ones_taken))) - (25'd1 << w.exponent);
            n.magnitude = w.magnitude + step_sum[23:0];
            n.exponent = w.exponent + 5'(ones_taken);
            n.ones = ones_after;
            if (ones_after > 5'd16) begin
              e.error = 1'b1;
              e.cause = CAUSE_DECODE;
              e.id = ID_EXP_GOLOMB;
            end else if (zero_seen) begin
              n.state = MVD_BITS;
              n.bits_left = n.exponent;
            end
          end
          MVD_BITS: begin
            n.magnitude = w.magnitude + (24'(bits_taken) << (w.bits_left - 5'(bits_count)));
            n.bits_left = w.bits_left - 5'(bits_count);
            if (w.bits_left <= 5'd4)
              n.state = MVD_SIGN;
          end
          default: ;
        endcase

        // Finished component
        if ((w.state == MVD_PREFIX && !value && w.count == 6'd0) || w.state == MVD_SIGN) begin
          too_large = w.vertical ? (total > (value ? 24'd4096 : 24'd4095)) : (total > (value ? 24'd16384 : 24'd16383));
          if (w.state == MVD_PREFIX)
            too_large = 1'b0;
          signed_value = (w.state == MVD_SIGN && value) ? 16'(-total) : 16'(total);
          e.elem_valid = 1'b1;
          e.elem_id = ID_MVD_HORIZONTAL + 8'(w.vertical);
          e.elem_value = signed_value;
          if (too_large) begin
            e.error = 1'b1;
            e.cause = CAUSE_RANGE;
            e.id = e.elem_id;
          end
          clipped = (total > 24'd33) ? 6'd33 : 6'(total);
          case (w.mb.shape)
            2'd0: begin
              for (int k = 0; k < 4; k++)
                n.mb.mvd_abs[k][w.vertical] = clipped;
            end
            2'd1: begin
              n.mb.mvd_abs[b8][w.vertical] = clipped;
              n.mb.mvd_abs[b8 + 2'd1][w.vertical] = clipped;
            end
            default: begin
              n.mb.mvd_abs[b8][w.vertical] = clipped;
              n.mb.mvd_abs[b8 + 2'd2][w.vertical] = clipped;
            end
          endcase
          n.count = 6'd0;
          n.magnitude = 24'd0;
          n.state = MVD_PREFIX;
          n.vertical = !w.vertical;
          if (w.vertical) begin
            if (!w.partition && w.mb.shape != 2'd0) begin
              n.partition = 1'b1;
            end else begin
              n.block = 4'd0;
              n.state = CBP_LUMA;
            end
          end
        end
      end

      // CODED BLOCK PATTERN AND QP
      CBP_LUMA: begin
        n.mb.cbp_luma[w.block[1:0]] = value;
        n.block = w.block + 4'd1;
        if (w.block[1:0] == 2'd3) begin
          n.bin_index = 2'd0;
          n.state = CBP_CHROMA;
        end
      end
      CBP_CHROMA: begin
        n.bin_index = 2'd1;
        if (!value || w.bin_index != 2'd0) begin
          n.mb.cbp_chroma = (w.bin_index == 2'd0) ? 2'd0 : {value, !value};
          e.elem_valid = 1'b1;
          e.elem_id = ID_CODED_BLOCK_PATTERN;
          e.elem_value = {10'd0, n.mb.cbp_chroma, w.mb.cbp_luma};
          n.count = 6'd0;
          if (w.mb.cbp_luma != 4'd0 || n.mb.cbp_chroma != 2'd0) begin
            n.state = QP_DELTA;
          end else begin
            n.qp_nonzero = 1'b0;
            n.state = END_FLAG;
          end
        end
      end
      QP_DELTA: begin
        n.count = w.count + 6'd1;
        if (!value || w.count == 6'd52) begin
          total = 24'(w.count) + 24'(value);
          e.elem_valid = 1'b1;
          e.elem_id = ID_MB_QP_DELTA;
          e.elem_value = total[0] ? 16'((total + 24'd1) >> 1) : 16'(-(total >> 1));
          if (total == 24'd51 || total >= 24'd53) begin
            e.error = 1'b1;
            e.cause = CAUSE_RANGE;
            e.id = ID_MB_QP_DELTA;
          end
          n.qp_nonzero = total != 24'd0;
          n = residual_start(n);
        end
      end

      // RESIDUAL BLOCK
      CODED_FLAG: begin
        case (w.category)
          3'd0: n.mb.cbf_dc = value;
          3'd1, 3'd2: n.mb.cbf[w.block] = value;
          3'd3: n.mb.cbf_chroma_dc[w.component] = value;
          default: n.mb.cbf_chroma_ac[w.component][w.block[1:0]] = value;
        endcase
        n.position = 4'd0;
        n.significant = 5'd0;
        n.greater1 = 3'd0;
        n.equal1 = 3'd0;
        n.count = 6'd0;
        if (value)
          n.state = SIG_FLAG;
        else
          n = block_after(n);
      end
      SIG_FLAG, LAST_FLAG: begin
        if (w.state == SIG_FLAG && value) begin
          n.significant = w.significant + 5'd1;
          n.state = LAST_FLAG;
        end else if (w.state == LAST_FLAG && value) begin
          n.levels_left = w.significant;
          n.state = LEVEL_PREFIX;
        end else begin
          n.position = w.position + 4'd1;
          n.state = SIG_FLAG;
          if (w.position + 4'd1 == last_position(w.category)) begin
            n.levels_left = w.significant + 5'd1;
            n.state = LEVEL_PREFIX;
          end
        end
      end
      LEVEL_PREFIX: begin
        n.count = w.count + 6'd1;
        if (value && w.count == 6'd13) begin
          n.state = LEVEL_UNARY;
          n.exponent = 5'd0;
          n.ones = 5'd0;
          n.magnitude = 24'd14;
        end else if (!value) begin
          n.magnitude = 24'(w.count);
          n.state = LEVEL_SIGN;
        end
      end
      LEVEL_UNARY: begin
        ones_after = w.ones + 5'(ones_taken);
        step_sum = (25'd1 << (w.exponent + 5'(ones_taken))) - (25'd1 << w.exponent);
        n.magnitude = w.magnitude + step_sum[23:0];
        n.exponent = w.exponent + 5'(ones_taken);
        n.ones = ones_after;
        if (ones_after > 5'd16) begin
          e.error = 1'b1;
          e.cause = CAUSE_DECODE;
          e.id = ID_EXP_GOLOMB;
        end else if (zero_seen) begin
          n.bits_left = n.exponent;
          n.state = (n.exponent == 5'd0) ? LEVEL_SIGN : LEVEL_BITS;
        end
      end
      LEVEL_BITS: begin
        n.magnitude = w.magnitude + (24'(bits_taken) << (w.bits_left - 5'(bits_count)));
        n.bits_left = w.bits_left - 5'(bits_count);
        if (w.bits_left <= 5'd4)
          n.state = LEVEL_SIGN;
      end
      LEVEL_SIGN: begin
        total = w.magnitude + 24'd1;
        e.elem_valid = 1'b1;
        e.elem_id = ID_LEVEL;
        e.elem_value = value ? 16'(-total) : 16'(total);
        if (total > (value ? 24'd32768 : 24'd32767)) begin
          e.error = 1'b1;
          e.cause = CAUSE_RANGE;
          e.id = ID_LEVEL;
        end
        if (w.magnitude == 24'd0)
          n.equal1 = (w.equal1 == 3'd4) ? 3'd4 : w.equal1 + 3'd1;
        else
          n.greater1 = (w.greater1 == 3'd4) ? 3'd4 : w.greater1 + 3'd1;
        n.count = 6'd0;
        n.levels_left = w.levels_left - 5'd1;
        n.state = LEVEL_PREFIX;
        if (w.levels_left == 5'd1)
          n = block_after(n);
      end

      END_FLAG: begin
        e.elem_valid = 1'b1;
        e.elem_id = ID_END_OF_SLICE;
        e.elem_value = {15'd0, value};
        e.unit_end = 1'b1;
        e.last = value;
        n.state = value ? SLICE_END : UNIT_START;
        if (!value && addr_q == last_unit_q) begin
          e.error = 1'b1;
          e.cause = CAUSE_RANGE;
          e.id = ID_END_OF_SLICE;
        end
      end

      default: ;
    endcase
    if (e.error && stop_on_error)
      n.state = ERROR;
    return n;
  endfunction

  // OUTCOMES OF THIS CYCLE
  logic regular_state;
  logic bypass_state;
  logic terminate_state;
  logic fixed_value;
  work_t next0;
  work_t next1;
  event_t event0;
  event_t event1;

  assign regular_state = is_regular(state_q);
  assign bypass_state = is_bypass(state_q);
  assign terminate_state = (state_q == I_TERMINATE) || (state_q == END_FLAG);

  // A bypass or terminate state has one outcome, which depends on the decoded bins.
  always_comb begin
    fixed_value = 1'b0;
    if (terminate_state)
      fixed_value = terminate_bin;
    if (bypass_state)
      fixed_value = bypass_bins[0];
  end

  always_comb begin
    next0 = advance(work_q, regular_state ? 1'b0 : fixed_value, run_zero, run_ones, run_bits, 1'b1, event0);
    next1 = advance(work_q, 1'b1, run_zero, run_ones, run_bits, 1'b1, event1);
  end

  // SUCCESSORS FOR THE CONTEXT LOOK-UP
  // Contexts are named with a bypass run taken as ended and errors ignored, to keep the bin
  // decoder's output out of the look-up. A regular successor never depends on those bins.
  work_t guess0;
  work_t guess1;
  event_t guess_event0;
  event_t guess_event1;

  always_comb begin
    guess0 = advance(work_q, 1'b0, 1'b1, 3'd0, 4'd0, 1'b0, guess_event0);
    guess1 = advance(work_q, 1'b1, 1'b1, 3'd0, 4'd0, 1'b0, guess_event1);
  end

  // WINDOW LOOK-UP
  logic [8:0] context0;
  logic [8:0] context1;
  logic [8:0] context_now;
  logic [6:0] word0;
  logic [6:0] word1;
  logic [6:0] word_now;
  logic [6:0] keep_word;
  logic need0;
  logic need1;
  logic [1:0] hit0;
  logic [1:0] hit1;
  logic [1:0] hit_now;
  logic present0;
  logic present1;
  logic present_now;
  logic flight0;
  logic flight1;
  logic flight_now;
  logic [4:0] index0;
  logic [4:0] index1;
  logic [4:0] index_now;

  function automatic logic [4:0] window_index(input logic [8:0] context_index, input logic [1:0] hit);
    logic [3:0] position;
    position = 4'(context_index % 9'd9);
    return {hit[1], position};
  endfunction

  assign context0 = context_of(guess0);
  assign context1 = context_of(guess1);
  assign context_now = context_of(work_q);
  assign word0 = 7'(context0 / 9'd9);
  assign word1 = 7'(context1 / 9'd9);
  assign word_now = 7'(context_now / 9'd9);
  assign keep_word = partner_word(work_q);
  assign need0 = is_regular(guess0.state);
  assign need1 = is_regular(guess1.state) && regular_state;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      hit0[s] = slot_valid[s] && slot_word[s] == word0;
      hit1[s] = slot_valid[s] && slot_word[s] == word1;
      hit_now[s] = slot_valid[s] && slot_word[s] == word_now;
    end
  end

  assign present0 = hit0 != 2'd0;
  assign present1 = hit1 != 2'd0;
  assign present_now = hit_now != 2'd0;
  assign flight0 = |(loading_q & {slot_word[1] == word0, slot_word[0] == word0});
  assign flight1 = |(loading_q & {slot_word[1] == word1, slot_word[0] == word1});
  assign flight_now = |(loading_q & {slot_word[1] == word_now, slot_word[0] == word_now});
  assign index0 = window_index(context0, hit0);
  assign index1 = window_index(context1, hit1);
  assign index_now = window_index(context_now, hit_now);

  // FREE SLOT FOR THE LOOKAHEAD WORD
  logic [6:0] hint_word;
  logic hint_wanted;
  logic [1:0] slot_busy;
  logic hint_free;
  logic hint_slot;

  logic [9:0] first_hint;
  logic [9:0] second_hint;
  logic [6:0] first_word;
  logic [6:0] second_word;
  logic first_held;
  logic second_held;

  assign first_hint = lookahead_context(work_q, 1'b0);
  assign second_hint = lookahead_context(work_q, 1'b1);
  assign first_word = 7'(first_hint[8:0] / 9'd9);
  assign second_word = 7'(second_hint[8:0] / 9'd9);
  assign first_held = !first_hint[9] || |({slot_word[1] == first_word, slot_word[0] == first_word} & (slot_valid | loading_q));
  assign second_held = !second_hint[9] || |({slot_word[1] == second_word, slot_word[0] == second_word} & (slot_valid | loading_q));
  assign hint_wanted = !first_held || !second_held;
  assign hint_word = first_held ? second_word : first_word;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_busy[s] = loading_q[s] || (slot_word[s] == word_now && regular_state)
                     || (slot_word[s] == keep_word) || (need0 && hit0[s]) || (need1 && hit1[s]);
    end
  end

  assign hint_free = slot_busy != 2'b11;
  assign hint_slot = slot_busy[0];

  // STEP AND COMMANDS
  logic unit_allowed;
  logic unit_ready;
  logic bin_wanted;
  logic decode;                                 // a bin is decoded this cycle
  logic prime;                                  // the current context is latched this cycle
  logic load;
  logic load_slot;
  logic [6:0] load_word;
  logic missing0;
  logic missing1;

  assign unit_allowed = units_q < ctu_limit;
  assign unit_ready = unit_allowed && column_ready
                      && (!above_in_slice || !job.line_owner || above_ready_q);
  // The line write of the previous macroblock must have left before this one's is queued.
  // Bin commands do not depend on go, because the engine derives go from them while it loads.
  assign bin_wanted = arith_ready && ((regular_state && primed_q) || bypass_state || terminate_state)
                      && !(state_q == END_FLAG && write_pending_q);
  assign decode = go && bin_wanted;
  assign missing0 = need0 && !present0 && !flight0;
  assign missing1 = need1 && !present1 && !flight1;

  always_comb begin
    step = 1'b0;
    prime = 1'b0;
    load = 1'b0;
    load_slot = 1'b0;
    load_word = word0;
    next_index0 = index0;
    next_index1 = index1;
    case (state_q)
      IDLE, SLICE_END, NEEDS_LINE, ERROR: ;
      UNIT_START: step = go && (unit_ready || (above_in_slice && !job.line_owner));
      default: begin
        if (decode) begin
          step = 1'b1;
        end else if (regular_state && go) begin
          next_index0 = index_now;
          if (present_now) begin
            step = 1'b1;
            prime = 1'b1;
          end else if (!flight_now) begin
            step = 1'b1;
            load = 1'b1;
            load_word = word_now;
            load_slot = (slot_valid[0] && slot_word[0] == keep_word) ? 1'b1
                      : (slot_valid[1] && slot_word[1] == keep_word) ? 1'b0 : !primed_slot_q;
          end
        end
      end
    endcase

    // Loads with a bin go to the slot that the next bin does not use.
    if (state_q != UNIT_START ? decode : step) begin
      if (missing0) begin
        load = 1'b1;
        load_word = word0;
        load_slot = present1 ? !hit1[1] : !primed_slot_q;
      end else if (missing1) begin
        load = 1'b1;
        load_word = word1;
        load_slot = present0 ? !hit0[1] : !primed_slot_q;
      end
    end

    // Otherwise the lookahead word goes to a free slot, also in a cycle that waits for a load.
    if (!load && hint_wanted && hint_free && go) begin
      if (decode || step) begin
        load = 1'b1;
        load_word = hint_word;
        load_slot = hint_slot;
      end else if (regular_state && !primed_q) begin
        step = 1'b1;
        load = 1'b1;
        load_word = hint_word;
        load_slot = hint_slot;
      end
    end
  end

  always_comb begin
    cmd_regular = bin_wanted && regular_state;
    cmd_bypass = bin_wanted && bypass_state;
    cmd_terminate = bin_wanted && terminate_state;
    cmd_follow_bypass = 1'b0;
    cmd_follow_terminate = 1'b0;
    cmd_count = 3'd1;
    cmd_unary = 1'b0;
    case (state_q)
      MVD_UNARY, LEVEL_UNARY: begin
        cmd_count = 3'd4;
        cmd_unary = 1'b1;
      end
      MVD_BITS, LEVEL_BITS: cmd_count = bits_count;
      default: ;
    endcase
    cmd_load = load;
    cmd_load_slot = load_slot;
    cmd_load_word = load_word;
  end

  // COLUMN OF THE FIRST UNIT
  // A restoring division of the first address takes 16 cycles, which the context load hides.
  logic [4:0] quotient_bits_q;
  logic [31:0] column_divisor;

  assign column_divisor = {16'd0, width} << (quotient_bits_q - 5'd1);
  assign column_ready = quotient_bits_q == 5'd0;

  always_ff @(posedge clk) begin
    if (rst)
      quotient_bits_q <= '0;
    else if (start)
      quotient_bits_q <= 5'd16;
    else if (!column_ready)
      quotient_bits_q <= quotient_bits_q - 5'd1;
  end

  // SEQUENCER STATE
  work_t chosen;
  event_t chosen_event;
  logic chosen_present;
  logic chosen_slot;

  always_comb begin
    chosen = next0;
    chosen_event = event0;
    chosen_present = present0;
    chosen_slot = hit0[1];
    if (regular_state && bin) begin
      chosen = next1;
      chosen_event = event1;
      chosen_present = present1;
      chosen_slot = hit1[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      work_q <= '0;
      primed_q <= 1'b0;
      primed_slot_q <= 1'b0;
      addr_q <= '0;
      units_q <= '0;
      column_q <= '0;
      cause_q <= '0;
      id_q <= '0;
      left_q <= '0;
      above_q <= '0;
    end else if (start) begin
      work_q <= '0;
      work_q.state <= supported ? UNIT_START : ERROR;
      primed_q <= 1'b0;
      cause_q <= CAUSE_UNSUPPORTED;
      id_q <= '0;
      addr_q <= job.start_addr;
      units_q <= '0;
      column_q <= job.start_addr;
    end else if (!column_ready) begin
      if ({16'd0, column_q} >= column_divisor)
        column_q <= column_q - column_divisor[15:0];
    end else if (step) begin
      if (prime) begin
        primed_q <= 1'b1;
        primed_slot_q <= hit_now[1];
      end else if (decode || state_q == UNIT_START) begin
        work_q <= chosen;
        primed_q <= chosen_present;
        primed_slot_q <= chosen_slot;
        if (chosen_event.error) begin
          cause_q <= chosen_event.cause;
          id_q <= chosen_event.id;
        end
      end
      if (state_q == UNIT_START) begin
        above_q <= above_next_q;
        if (above_in_slice && !job.line_owner)
          work_q.state <= NEEDS_LINE;
      end
      if (decode && chosen_event.unit_end) begin
        left_q <= right_edge(work_q.mb);
        units_q <= units_q + 16'd1;
        if (!chosen_event.error) begin
          addr_q <= next_addr;
          column_q <= next_column;
        end
      end
    end
  end

  // LOADS IN FLIGHT
  always_ff @(posedge clk) begin
    if (rst || start) begin
      loading_q <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (slot_valid[s])
          loading_q[s] <= 1'b0;
      end
      if (step && load)
        loading_q[load_slot] <= 1'b1;
    end
  end

  // EDGES OF THE FINISHED MACROBLOCK
  function automatic edge_t common_edge(input macroblock_t mb);
    edge_t e;
    e = '0;
    e.tag = job.desc.seq;
    e.skip = mb.skip;
    e.intra_nxn = mb.intra_nxn;
    e.intra = mb.intra;
    e.chroma_nonzero = mb.chroma_nonzero;
    e.intra16x16 = mb.intra16x16;
    e.cbp_chroma = mb.cbp_chroma;
    e.cbf_dc = mb.cbf_dc;
    e.cbf_chroma_dc = mb.cbf_chroma_dc;
    return e;
  endfunction

  function automatic edge_t right_edge(input macroblock_t mb);
    edge_t e;
    e = common_edge(mb);
    e.ref_nonzero = {mb.ref_nonzero[3], mb.ref_nonzero[1]};
    e.mvd_abs = {mb.mvd_abs[3], mb.mvd_abs[1]};
    e.cbp_luma = {mb.cbp_luma[3], mb.cbp_luma[1]};
    e.cbf_luma = {mb.cbf[15], mb.cbf[13], mb.cbf[7], mb.cbf[5]};
    e.cbf_chroma_ac = {mb.cbf_chroma_ac[1][3], mb.cbf_chroma_ac[1][1], mb.cbf_chroma_ac[0][3], mb.cbf_chroma_ac[0][1]};
    return e;
  endfunction

  function automatic edge_t bottom_edge(input macroblock_t mb);
    edge_t e;
    e = common_edge(mb);
    e.ref_nonzero = {mb.ref_nonzero[3], mb.ref_nonzero[2]};
    e.mvd_abs = {mb.mvd_abs[3], mb.mvd_abs[2]};
    e.cbp_luma = {mb.cbp_luma[3], mb.cbp_luma[2]};
    e.cbf_luma = {mb.cbf[15], mb.cbf[14], mb.cbf[11], mb.cbf[10]};
    e.cbf_chroma_ac = {mb.cbf_chroma_ac[1][3], mb.cbf_chroma_ac[1][2], mb.cbf_chroma_ac[0][3], mb.cbf_chroma_ac[0][2]};
    return e;
  endfunction

  // LINE STORE
  // The above word of the next macroblock is read while the current one decodes, and the
  // current one is written after its last bin. Writes go first.
  logic single_column;

  assign single_column = width == 16'd1;
  assign line_req = write_pending_q || read_pending_q;
  assign line_we = write_pending_q;
  assign line_addr = write_pending_q ? write_addr_q : read_addr_q;
  assign line_wdata = {{(128 - $bits(edge_t)){1'b0}}, write_data_q};

  always_ff @(posedge clk) begin
    if (rst || start) begin
      read_pending_q <= 1'b0;
      read_addr_q <= '0;
      write_pending_q <= 1'b0;
      write_addr_q <= '0;
      write_data_q <= '0;
      above_ready_q <= 1'b0;
      above_next_q <= '0;
    end else begin
      if (line_gnt && write_pending_q)
        write_pending_q <= 1'b0;
      if (line_gnt && !write_pending_q && read_pending_q)
        read_pending_q <= 1'b0;
      if (line_rvalid) begin
        above_next_q <= line_rdata[$bits(edge_t)-1:0];
        above_ready_q <= 1'b1;
      end

      if (step && state_q == UNIT_START && !(above_in_slice && !job.line_owner)) begin
        above_ready_q <= 1'b0;
        if (next_above_in_slice && job.line_owner && !single_column) begin
          read_pending_q <= 1'b1;
          read_addr_q <= 8'(next_column);
        end
      end

      // In a picture one macroblock wide the word is read back after its own write.
      if (step && decode && chosen_event.unit_end && job.line_owner) begin
        write_pending_q <= 1'b1;
        write_addr_q <= 8'(column_q);
        write_data_q <= bottom_edge(work_q.mb);
        if (single_column) begin
          read_pending_q <= 1'b1;
          read_addr_q <= '0;
        end
      end
    end
  end

  // The above word must come from the row above in the same slice.
  always_ff @(posedge clk) begin
    if (!rst && step && state_q == UNIT_START && above_in_slice && job.line_owner)
      assert (above_next_q.tag == job.desc.seq);
  end

  // ELEMENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      elem_valid <= 1'b0;
      elem <= '0;
    end else begin
      elem_valid <= 1'b0;
      if (decode && chosen_event.elem_valid) begin
        elem_valid <= 1'b1;
        elem.id <= chosen_event.elem_id;
        elem.value <= chosen_event.elem_value;
        elem.addr <= addr_q;
      end
    end
  end

endmodule
