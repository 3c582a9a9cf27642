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
    logic [23:0] magnitude;                     // suffix bits alone once escaped
    logic escape;                               // the prefix ran into the Exp-Golomb part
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
  logic [15:0] units_plus_q;                    // units_q + 1, so the count moves by a select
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
  logic intra_slice;                            // decoded at the start of the job
  logic has_refs;
  logic [15:0] width;
  logic [15:0] picture_units_q;                // macroblocks in the picture
  logic at_last_unit_q;                        // the next address is past the picture
  logic [15:0] row_limit_q;                     // first address whose above neighbour is in the slice
  logic [15:0] before_first_q;                  // the address before the first of the slice
  logic above_in_slice;                         // kept with the address, as are the two below
  logic left_in_slice;
  logic row_last_q;                             // the current macroblock ends its row
  logic [15:0] next_addr;
  logic next_above_in_slice;
  logic [15:0] next_column;

  assign width = {8'd0, job.desc.pic_width};
  assign next_addr = addr_q + 16'd1;
  assign next_column = row_last_q ? 16'd0 : column_q + 16'd1;

  // The address moves only at the end of a macroblock, several cycles before the next
  // end_of_slice_flag, so the compare is taken from a register.
  always_ff @(posedge clk) begin
    if (rst)
      at_last_unit_q <= 1'b0;
    else
      at_last_unit_q <= next_addr == picture_units_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      intra_slice <= 1'b0;
      has_refs <= 1'b0;
      row_limit_q <= '0;
      before_first_q <= '0;
    end else if (start) begin
      intra_slice <= job.desc.slice_type == 2'd2;
      has_refs <= job.desc.num_ref_l0 != 5'd0;
      row_limit_q <= job.desc.first_addr + width;
      before_first_q <= job.desc.first_addr - 16'd1;
    end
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

  // The first block of a coded 8x8 at or after the given block, else the chroma blocks
  function automatic work_t luma_from(input work_t w, input logic [4:0] first);
    work_t n;
    n = chroma_start(w);
    for (int q = 3; q >= 0; q--) begin
      if (!first[4] && 2'(q) > first[3:2] && w.mb.cbp_luma[q]) begin
        n = w;
        n.state = CODED_FLAG;
        n.category = w.mb.intra16x16 ? 3'd1 : 3'd2;
        n.block = {2'(q), 2'd0};
      end
    end
    if (!first[4] && w.mb.cbp_luma[first[3:2]]) begin
      n = w;
      n.state = CODED_FLAG;
      n.category = w.mb.intra16x16 ? 3'd1 : 3'd2;
      n.block = first[3:0];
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

  // CONTEXTS AS WORD AND POSITION
  // Every candidate is looked up as word and position from constants, so that no adder or
  // division by 9 lies between the registers and the window compare.
  typedef struct packed {
    logic regular;
    logic [6:0] word;
    logic [3:0] position;
  } context_t;

  localparam context_t NO_CONTEXT = '0;

  function automatic context_t named(input logic [8:0] context_index);
    context_t c;
    c.regular = 1'b1;
    c.word = 7'(context_index / 9'd9);
    c.position = 4'(context_index % 9'd9);
    return c;
  endfunction

  // A constant base and an offset of two bits
  function automatic context_t at(input logic [8:0] base, input logic [1:0] offset);
    case (offset)
      2'd0: return named(base);
      2'd1: return named(base + 9'd1);
      2'd2: return named(base + 9'd2);
      default: return named(base + 9'd3);
    endcase
  endfunction

  function automatic context_t pick(input logic condition_a, input logic condition_b, input logic [8:0] base);
    return at(base, {condition_b, condition_a});
  endfunction

  function automatic context_t count_of(input logic condition_a, input logic condition_b, input logic [8:0] base);
    return at(base, {condition_a && condition_b, condition_a ^ condition_b});
  endfunction

  // TABLES
  // Flags by [last][field][category][position], levels by [category][increment], motion vector
  // differences by [vertical][increment], coded block flags by 4 * category + conditions.
  typedef context_t [1:0][1:0][7:0][15:0] flag_table_t;
  typedef context_t [7:0][15:0] level_table_t;
  typedef context_t [1:0][7:0] mvd_table_t;
  typedef context_t [31:0] coded_table_t;

  function automatic flag_table_t flag_table();
    flag_table_t t;
    logic [8:0] base;
    logic [8:0] scan;
    for (int l = 0; l < 2; l++) begin
      for (int f = 0; f < 2; f++) begin
        for (int c = 0; c < 8; c++) begin
          for (int p = 0; p < 16; p++) begin
            if (l == 1)
              base = (f == 1) ? LAST_FIELD : LAST_FRAME;
            else
              base = (f == 1) ? SIG_FIELD : SIG_FRAME;
            scan = (c == 3 && p > 2) ? 9'd2 : 9'(p);
            t[l][f][c][p] = named(base + sig_offset(3'(c)) + scan);
          end
        end
      end
    end
    return t;
  endfunction

  function automatic level_table_t level_table();
    level_table_t t;
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < 16; k++)
        t[c][k] = named(9'd227 + level_offset(3'(c)) + 9'(k));
    end
    return t;
  endfunction

  function automatic mvd_table_t mvd_table();
    mvd_table_t t;
    for (int k = 0; k < 8; k++) begin
      t[0][k] = named(9'd40 + 9'(k));
      t[1][k] = named(9'd47 + 9'(k));
    end
    return t;
  endfunction

  function automatic coded_table_t coded_table();
    coded_table_t t;
    for (int k = 0; k < 32; k++)
      t[k] = named(9'd85 + 9'(k));
    return t;
  endfunction

  localparam flag_table_t FLAG_TABLE = flag_table();
  localparam level_table_t LEVEL_TABLE = level_table();
  localparam mvd_table_t MVD_TABLE = mvd_table();
  localparam coded_table_t CODED_TABLE = coded_table();

  function automatic context_t cbp_luma_context(input logic [1:0] b8, input logic [3:0] cbp);
    logic condition_a;
    logic condition_b;
    condition_a = b8[0] ? !cbp[b8 - 2'd1] : (left_available && !left.cbp_luma[b8[1]]);
    condition_b = b8[1] ? !cbp[b8 - 2'd2] : (above_available && !above.cbp_luma[b8[0]]);
    return pick(condition_a, condition_b, 9'd73);
  endfunction

  function automatic context_t ref_context(input work_t w, input logic partition, input logic [3:0] ref_nonzero);
    work_t p;
    logic [1:0] b8;
    logic condition_a;
    logic condition_b;
    p = w;
    p.partition = partition;
    b8 = partition_block(p);
    condition_a = b8[0] ? ref_nonzero[b8 - 2'd1] : (left_available && left.ref_nonzero[b8[1]]);
    condition_b = b8[1] ? ref_nonzero[b8 - 2'd2] : (above_available && above.ref_nonzero[b8[0]]);
    return pick(condition_a, condition_b, 9'd54);
  endfunction

  function automatic logic [1:0] mvd_class(input work_t w, input logic partition, input logic vertical);
    work_t p;
    logic [1:0] b8;
    logic [5:0] abs_a;
    logic [5:0] abs_b;
    logic [6:0] sum;
    p = w;
    p.partition = partition;
    b8 = partition_block(p);
    abs_a = 6'd0;
    abs_b = 6'd0;
    if (b8[0])
      abs_a = w.mb.mvd_abs[b8 - 2'd1][vertical];
    else if (left_available)
      abs_a = left.mvd_abs[b8[1]][vertical];
    if (b8[1])
      abs_b = w.mb.mvd_abs[b8 - 2'd2][vertical];
    else if (above_available)
      abs_b = above.mvd_abs[b8[0]][vertical];
    sum = {1'b0, abs_a} + {1'b0, abs_b};
    if (sum < 7'd3)
      return 2'd0;
    if (sum <= 7'd32)
      return 2'd1;
    return 2'd2;
  endfunction

  function automatic context_t flag_context(input work_t w, input logic last, input logic [3:0] position);
    return FLAG_TABLE[last][job.desc.field_pic][w.category][position];
  endfunction

  function automatic context_t level_context(input work_t w, input logic first, input logic [2:0] greater1, input logic [2:0] equal1);
    logic [3:0] increment;
    if (first)
      increment = (greater1 != 3'd0) ? 4'd0 : ((equal1 >= 3'd3) ? 4'd4 : 4'(equal1) + 4'd1);
    else if (w.category == 3'd3 && greater1 >= 3'd3)
      increment = 4'd8;
    else
      increment = 4'd5 + ((greater1 >= 3'd4) ? 4'd4 : 4'(greater1));
    return LEVEL_TABLE[w.category][increment];
  endfunction

  function automatic context_t coded_context(input work_t w);
    logic [1:0] coded;
    context_t c;
    coded = coded_conditions(w);
    c = CODED_TABLE[{w.category, coded[1], coded[0]}];
    c.regular = w.state == CODED_FLAG;
    return c;
  endfunction

  // Residual block, as kept between the blocks
  typedef struct packed {
    logic coded;                                // CODED_FLAG, else END_FLAG
    logic [2:0] category;
    logic [3:0] block;
    logic component;
  } block_t;

  function automatic block_t block_of(input work_t w);
    block_t b;
    b.coded = w.state == CODED_FLAG;
    b.category = w.category;
    b.block = w.block;
    b.component = w.component;
    return b;
  endfunction

  function automatic work_t at_block(input work_t w, input block_t b);
    work_t n;
    n = w;
    n.state = b.coded ? CODED_FLAG : END_FLAG;
    n.category = b.category;
    n.block = b.block;
    n.component = b.component;
    return n;
  endfunction

  // BYPASS RUN RESULTS
  logic run_zero;
  logic [4:0] run_ones;                         // one-hot count of ones before the zero
  logic [3:0] run_bits;
  logic [2:0] bits_count;

  // Decoded as a table of the run length and its last bin, which keeps the subtractions off
  // the bin decoder's outputs.
  always_comb begin
    run_zero = !bypass_bins[2'(bypass_done - 3'd1)];
    run_ones = '0;
    case (bypass_done)
      3'd1: run_ones[bypass_bins[0] ? 1 : 0] = 1'b1;
      3'd2: run_ones[bypass_bins[1] ? 2 : 1] = 1'b1;
      3'd3: run_ones[bypass_bins[2] ? 3 : 2] = 1'b1;
      3'd4: run_ones[bypass_bins[3] ? 4 : 3] = 1'b1;
      default: ;
    endcase
  end

  always_comb begin
    run_bits = 4'd0;
    for (int j = 0; j < 4; j++) begin
      if (3'(j) < bypass_done)
        run_bits = {run_bits[2:0], bypass_bins[j]};
    end
  end

  assign bits_count = (work_q.bits_left > 5'd4) ? 3'd4 : 3'(work_q.bits_left);

  // A unary run ends at the 17th one of the prefix, so that no bin after the failing one is read.
  // Near the data end such a bin would turn the prefix failure into a data overrun.
  logic [2:0] unary_count;

  assign unary_count = (work_q.ones > 5'd13) ? 3'(5'd17 - work_q.ones) : 3'd4;

  // VALUE OF AN ESCAPED ELEMENT
  // The escape prefix leaves a power of two above the suffix bits, so the two are joined by OR.
  logic [23:0] escaped;
  logic [23:0] mvd_total;
  logic [23:0] level_total;
  logic magnitude_zero;

  assign escaped = (24'd1 << work_q.exponent) | work_q.magnitude;
  assign mvd_total = work_q.escape ? escaped + 24'd1 : work_q.magnitude;
  assign level_total = work_q.escape ? escaped + 24'd14 : work_q.magnitude + 24'd1;
  // A level that ended in its prefix holds count = magnitude + 1, so a zero magnitude is count 1.
  assign magnitude_zero = !work_q.escape && work_q.count == 6'd1;

  // Difference clipped to 33 for the neighbour contexts, from the low bits alone
  logic [5:0] mvd_clipped;

  // An escaped difference is 2^exponent + 1 + suffix, so only exponents below 5 stay under 33.
  always_comb begin
    if (work_q.escape) begin
      case (work_q.exponent)
        5'd0: mvd_clipped = 6'd2;
        5'd1: mvd_clipped = 6'd3 + 6'(work_q.magnitude[0]);
        5'd2: mvd_clipped = 6'd5 + 6'(work_q.magnitude[1:0]);
        5'd3: mvd_clipped = 6'd9 + 6'(work_q.magnitude[2:0]);
        5'd4: mvd_clipped = 6'd17 + 6'(work_q.magnitude[3:0]);
        default: mvd_clipped = 6'd33;
      endcase
    end else begin
      mvd_clipped = (|work_q.magnitude[23:6] || work_q.magnitude[5:0] > 6'd33) ? 6'd33 : work_q.magnitude[5:0];
    end
  end

  // Sums with the bin value, for both values
  logic [1:0][5:0] count_plus;
  logic [1:0][15:0] qp_value;
  logic [1:0] qp_error;
  logic [1:0] ref_error;
  logic [15:0] mvd_negative;
  logic [15:0] level_negative;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      count_plus[b] = work_q.count + 6'(b);
      qp_value[b] = count_plus[b][0] ? 16'((count_plus[b] + 6'd1) >> 1) : 16'(-(count_plus[b] >> 1));
      qp_error[b] = count_plus[b] == 6'd51 || count_plus[b] >= 6'd53;
      ref_error[b] = count_plus[b] > 6'(job.desc.num_ref_l0);
    end
  end

  // The negatives use -(x + 1) = ~x, so each takes at most one adder.
  assign mvd_negative = work_q.escape ? 16'(~escaped) : 16'(-work_q.magnitude);
  assign level_negative = work_q.escape ? 16'(~escaped - 24'd13) : 16'(~work_q.magnitude);

  // Range limits compared before the adders: total > K is escaped >= K, or escaped > K - 14 for
  // levels. The compares are written as bit reductions, which synthesis would otherwise build
  // as carry chains.
  logic [1:0] mvd_large;
  logic [1:0] level_large;

  always_comb begin
    if (work_q.vertical) begin
      mvd_large[0] = work_q.escape ? (|escaped[23:12] || &escaped[11:0]) : |work_q.magnitude[23:12];
      mvd_large[1] = work_q.escape ? |escaped[23:12] : (|work_q.magnitude[23:13] || (work_q.magnitude[12] && |work_q.magnitude[11:0]));
    end else begin
      mvd_large[0] = work_q.escape ? (|escaped[23:14] || &escaped[13:0]) : |work_q.magnitude[23:14];
      mvd_large[1] = work_q.escape ? |escaped[23:14] : (|work_q.magnitude[23:15] || (work_q.magnitude[14] && |work_q.magnitude[13:0]));
    end
    level_large[0] = work_q.escape ? (|escaped[23:15] || (&escaped[14:4] && (escaped[3] || escaped[2] || escaped[1]))) : (|work_q.magnitude[23:15] || &work_q.magnitude[14:0]);
    level_large[1] = work_q.escape ? (|escaped[23:15] || (&escaped[14:4] && (escaped[3] || escaped[2] || (escaped[1] && escaped[0])))) : |work_q.magnitude[23:15];
  end

  // Residual blocks ahead of the current one
  block_t next_block_q;                         // the block after the current one
  block_t first_block_q;                        // the first block of the residual

  // TRANSITION FOR ONE BIN VALUE
  function automatic work_t advance(input work_t w, input logic value, output event_t e);
    work_t n;
    logic [1:0] b8;
    logic [23:0] total;
    logic [15:0] signed_value;
    logic too_large;
    logic [5:0] clipped;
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
        n.state = has_refs ? REF_IDX : MVD_PREFIX;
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
          total = 24'(count_plus[value]);
          e.elem_valid = 1'b1;
          e.elem_id = ID_REF_IDX;
          e.elem_value = 16'(total);
          if (ref_error[value]) begin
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

      MVD_PREFIX, MVD_SIGN: begin
        total = mvd_total;
        case (w.state)
          MVD_PREFIX: begin
            n.count = w.count + 6'd1;
            total = 24'(w.count);
            if (value && w.count == 6'd8) begin
              n.state = MVD_UNARY;
              n.exponent = 5'd3;
              n.ones = 5'd0;
              n.magnitude = 24'd0;
              n.escape = 1'b1;
            end else if (value) begin
              n.state = MVD_PREFIX;
            end else begin
              n.magnitude = total;
              n.escape = 1'b0;
              n.state = (w.count == 6'd0) ? MVD_PREFIX : MVD_SIGN;
            end
          end
          default: ;
        endcase

        // Finished component
        if ((w.state == MVD_PREFIX && !value && w.count == 6'd0) || w.state == MVD_SIGN) begin
          too_large = mvd_large[value];
          if (w.state == MVD_PREFIX)
            too_large = 1'b0;
          signed_value = (w.state == MVD_SIGN && value) ? mvd_negative : 16'(total);
          e.elem_valid = 1'b1;
          e.elem_id = ID_MVD_HORIZONTAL + 8'(w.vertical);
          e.elem_value = signed_value;
          if (too_large) begin
            e.error = 1'b1;
            e.cause = CAUSE_RANGE;
            e.id = e.elem_id;
          end
          clipped = (w.state == MVD_SIGN) ? mvd_clipped : 6'd0;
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
          n.escape = 1'b0;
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
          total = 24'(count_plus[value]);
          e.elem_valid = 1'b1;
          e.elem_id = ID_MB_QP_DELTA;
          e.elem_value = qp_value[value];
          if (qp_error[value]) begin
            e.error = 1'b1;
            e.cause = CAUSE_RANGE;
            e.id = ID_MB_QP_DELTA;
          end
          n.qp_nonzero = total != 24'd0;
          n = at_block(n, first_block_q);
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
          n = at_block(n, next_block_q);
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
          n.magnitude = 24'd0;
          n.escape = 1'b1;
        end else if (!value) begin
          n.magnitude = 24'(w.count);
          n.escape = 1'b0;
          n.state = LEVEL_SIGN;
        end
      end
      LEVEL_SIGN: begin
        total = level_total;
        e.elem_valid = 1'b1;
        e.elem_id = ID_LEVEL;
        e.elem_value = value ? level_negative : 16'(total);
        if (level_large[value]) begin
          e.error = 1'b1;
          e.cause = CAUSE_RANGE;
          e.id = ID_LEVEL;
        end
        if (magnitude_zero)
          n.equal1 = (w.equal1 == 3'd4) ? 3'd4 : w.equal1 + 3'd1;
        else
          n.greater1 = (w.greater1 == 3'd4) ? 3'd4 : w.greater1 + 3'd1;
        n.count = 6'd0;
        n.levels_left = w.levels_left - 5'd1;
        n.state = LEVEL_PREFIX;
        if (w.levels_left == 5'd1)
          n = at_block(n, next_block_q);
      end

      END_FLAG: begin
        e.elem_valid = 1'b1;
        e.elem_id = ID_END_OF_SLICE;
        e.elem_value = {15'd0, value};
        e.unit_end = 1'b1;
        e.last = value;
        n.state = value ? SLICE_END : UNIT_START;
        if (!value && at_last_unit_q) begin
          e.error = 1'b1;
          e.cause = CAUSE_RANGE;
          e.id = ID_END_OF_SLICE;
        end
      end

      default: ;
    endcase
    if (e.error)
      n.state = ERROR;
    return n;
  endfunction

  // ONE-HOT COPY OF THE STATE
  // The context selection and the state classes read a one-hot copy of the state, which saves
  // the state decode on the paths into the context look-up.
  localparam int STATES = int'(ERROR) + 1;

  typedef logic [STATES-1:0] phase_t;

  function automatic phase_t phase_of(input seq_state_t s);
    return phase_t'(1) << s;
  endfunction

  function automatic phase_t class_mask(input int kind);
    phase_t m;
    for (int k = 0; k < STATES; k++) begin
      case (kind)
        0: m[k] = is_regular(seq_state_t'(k));
        1: m[k] = is_bypass(seq_state_t'(k));
        default: m[k] = seq_state_t'(k) == I_TERMINATE || seq_state_t'(k) == END_FLAG;
      endcase
    end
    return m;
  endfunction

  localparam phase_t REGULAR_STATES = class_mask(0);
  localparam phase_t BYPASS_STATES = class_mask(1);
  localparam phase_t TERMINATE_STATES = class_mask(2);

  phase_t phase_q;

  function automatic context_t when(input logic hit, input context_t c);
    return hit ? c : NO_CONTEXT;
  endfunction

  // OUTCOMES OF THIS CYCLE
  logic regular_state;
  logic bypass_state;
  logic terminate_state;
  logic run_state;                              // unary or suffix run of a bypass element
  logic unit_step;                              // a macroblock starts
  logic value;
  work_t next0;
  work_t next1;
  event_t event0;
  event_t event1;

  assign regular_state = |(phase_q & REGULAR_STATES);
  assign bypass_state = |(phase_q & BYPASS_STATES);
  assign terminate_state = |(phase_q & TERMINATE_STATES);
  assign run_state = phase_q[MVD_UNARY] || phase_q[MVD_BITS] || phase_q[LEVEL_UNARY] || phase_q[LEVEL_BITS];

  always_comb begin
    value = 1'b0;
    if (regular_state)
      value = bin;
    if (terminate_state)
      value = terminate_bin;
    if (bypass_state)
      value = bypass_bins[0];
  end

  always_comb begin
    next0 = advance(work_q, 1'b0, event0);
    next1 = advance(work_q, 1'b1, event1);
  end

  // BYPASS RUN
  // The run length only selects among sums taken from registers, and suffix bits are ORed into
  // free positions, to keep the adders off the bin decoder's late outputs.
  work_t run_next;
  logic [4:0][4:0] ones_plus;
  logic [4:0][4:0] exponent_plus;
  logic [4:0] too_many_plus;
  logic [4:0] no_exponent_plus;
  logic [4:0] exponent_after;
  logic [4:0] ones_after;
  logic too_many;
  logic no_exponent;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      ones_plus[j] = work_q.ones + 5'(j);
      exponent_plus[j] = work_q.exponent + 5'(j);
      too_many_plus[j] = ones_plus[j] > 5'd16;
      no_exponent_plus[j] = exponent_plus[j] == 5'd0;
    end
    exponent_after = '0;
    ones_after = '0;
    for (int j = 0; j < 5; j++) begin
      exponent_after = exponent_after | (run_ones[j] ? exponent_plus[j] : 5'd0);
      ones_after = ones_after | (run_ones[j] ? ones_plus[j] : 5'd0);
    end
    too_many = |(run_ones & too_many_plus);
    no_exponent = |(run_ones & no_exponent_plus);
  end

  always_comb begin
    run_next = work_q;
    case (state_q)
      MVD_UNARY, LEVEL_UNARY: begin
        run_next.exponent = exponent_after;
        run_next.ones = ones_after;
        if (too_many) begin
          run_next.state = ERROR;
        end else if (run_zero) begin
          run_next.bits_left = exponent_after;
          if (state_q == MVD_UNARY)
            run_next.state = MVD_BITS;
          else
            run_next.state = no_exponent ? LEVEL_SIGN : LEVEL_BITS;
        end
      end
      default: begin
        run_next.magnitude = work_q.magnitude | (24'(run_bits) << (work_q.bits_left - 5'(bits_count)));
        run_next.bits_left = work_q.bits_left - 5'(bits_count);
        if (work_q.bits_left <= 5'd4)
          run_next.state = (state_q == MVD_BITS) ? MVD_SIGN : LEVEL_SIGN;
      end
    endcase
  end

  // CANDIDATE CONTEXTS
  // Each is taken from registers: the neighbours, the macroblock so far and the residual blocks.
  context_t skip_context;
  context_t itype_context;
  context_t chroma_first_context;
  context_t cbp_luma_first_context;
  context_t cbp_luma_here_context;
  context_t [1:0] cbp_luma_next_context;
  context_t cbp_chroma_first_context;
  context_t cbp_chroma_second_context;
  context_t qp_first_context;
  context_t ref_first_context;
  context_t ref_here_context;
  context_t [1:0] ref_second_context;
  context_t mvd_first_context;
  context_t mvd_here_context;
  context_t mvd_vertical_context;
  context_t mvd_following_context;
  context_t mvd_more_context;
  context_t mvd_escape_context;
  context_t sig_first_context;
  context_t last_first_context;
  context_t sig_here_context;
  context_t last_here_context;
  context_t sig_next_context;
  context_t level_first_context;
  context_t level_more_context;
  context_t level_after_sign_context;
  context_t block_end_context;
  context_t next_block_context_q;               // CODED_FLAG of the block after the current one
  context_t first_block_context_q;              // CODED_FLAG of the first block of the residual
  context_t current_context_q;
  logic [1:0] b8_next;
  logic [3:0] cbp_with_zero;
  logic [3:0] cbp_with_one;
  logic [3:0] ref_updated;
  logic [3:0] ref_updated_more;
  logic [2:0] greater1_after;
  logic [2:0] equal1_after;
  logic last_reached;

  assign skip_context = count_of(left_available && !left.skip, above_available && !above.skip, 9'd11);
  assign itype_context = intra_slice ? count_of(left_available && !left.intra_nxn, above_available && !above.intra_nxn, 9'd3)
                                     : named(9'd17);
  assign chroma_first_context = count_of(left_available && left.chroma_nonzero, above_available && above.chroma_nonzero, 9'd64);
  assign cbp_chroma_first_context = pick(left_available && (left.cbp_chroma != 2'd0),
                                         above_available && (above.cbp_chroma != 2'd0), 9'd77);
  assign cbp_chroma_second_context = pick(left_available && (left.cbp_chroma == 2'd2),
                                          above_available && (above.cbp_chroma == 2'd2), 9'd81);
  assign qp_first_context = at(9'd60, {1'b0, work_q.qp_nonzero});

  // Coded block pattern
  always_comb begin
    b8_next = work_q.block[1:0] + 2'd1;
    cbp_with_zero = work_q.mb.cbp_luma;
    cbp_with_one = work_q.mb.cbp_luma;
    cbp_with_zero[work_q.block[1:0]] = 1'b0;
    cbp_with_one[work_q.block[1:0]] = 1'b1;
  end

  assign cbp_luma_first_context = cbp_luma_context(2'd0, work_q.mb.cbp_luma);
  assign cbp_luma_here_context = cbp_luma_context(work_q.block[1:0], work_q.mb.cbp_luma);
  assign cbp_luma_next_context[0] = cbp_luma_context(b8_next, cbp_with_zero);
  assign cbp_luma_next_context[1] = cbp_luma_context(b8_next, cbp_with_one);

  // Reference index, second partition after the first one ends
  always_comb begin
    ref_updated = work_q.mb.ref_nonzero;
    ref_updated_more = work_q.mb.ref_nonzero;
    if (work_q.mb.shape == 2'd1) begin
      ref_updated[1:0] = {2{work_q.count != 6'd0}};
      ref_updated_more[1:0] = 2'b11;
    end else begin
      ref_updated[0] = work_q.count != 6'd0;
      ref_updated[2] = work_q.count != 6'd0;
      ref_updated_more[0] = 1'b1;
      ref_updated_more[2] = 1'b1;
    end
  end

  assign ref_first_context = ref_context(work_q, 1'b0, work_q.mb.ref_nonzero);
  assign ref_here_context = ref_context(work_q, work_q.partition, work_q.mb.ref_nonzero);
  assign ref_second_context[0] = ref_context(work_q, 1'b1, ref_updated);
  assign ref_second_context[1] = ref_context(work_q, 1'b1, ref_updated_more);

  // Motion vector difference
  // The neighbour sum of each partition and component is registered. It is found from the
  // macroblock as it stands after this cycle: cleared while a new one starts, and with the
  // difference of a component that can end now already written, which only a later component
  // reads.
  logic [1:0][1:0][1:0] mvd_class_q;            // [partition][vertical]
  work_t mvd_source;
  logic [1:0] b8_now;
  logic [5:0] clipped_now;

  assign b8_now = partition_block(work_q);
  assign clipped_now = (state_q == MVD_SIGN) ? mvd_clipped : 6'd0;

  always_comb begin
    mvd_source = work_q;
    if (state_q == MVD_SIGN || (state_q == MVD_PREFIX && work_q.count == 6'd0)) begin
      case (work_q.mb.shape)
        2'd0: begin
          for (int k = 0; k < 4; k++)
            mvd_source.mb.mvd_abs[k][work_q.vertical] = clipped_now;
        end
        2'd1: begin
          mvd_source.mb.mvd_abs[b8_now][work_q.vertical] = clipped_now;
          mvd_source.mb.mvd_abs[b8_now + 2'd1][work_q.vertical] = clipped_now;
        end
        default: begin
          mvd_source.mb.mvd_abs[b8_now][work_q.vertical] = clipped_now;
          mvd_source.mb.mvd_abs[b8_now + 2'd2][work_q.vertical] = clipped_now;
        end
      endcase
    end
    if (state_q == UNIT_START)
      mvd_source.mb = '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mvd_class_q <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        for (int v = 0; v < 2; v++)
          mvd_class_q[p][v] <= mvd_class(mvd_source, 1'(p), 1'(v));
      end
    end
  end

  assign mvd_first_context = MVD_TABLE[0][mvd_class_q[0][0]];
  assign mvd_here_context = MVD_TABLE[work_q.vertical][mvd_class_q[work_q.partition][work_q.vertical]];
  assign mvd_vertical_context = MVD_TABLE[1][mvd_class_q[work_q.partition][1]];

  always_comb begin
    mvd_following_context = mvd_vertical_context;
    if (work_q.vertical) begin
      if (!work_q.partition && work_q.mb.shape != 2'd0)
        mvd_following_context = MVD_TABLE[0][mvd_class_q[1][0]];
      else
        mvd_following_context = cbp_luma_first_context;
    end
  end

  assign mvd_more_context = MVD_TABLE[work_q.vertical][(work_q.count >= 6'd3) ? 3'd6 : 3'(work_q.count) + 3'd3];
  assign mvd_escape_context = MVD_TABLE[work_q.vertical][6];

  // Residual flags and levels
  assign last_reached = work_q.position + 4'd1 == last_position(work_q.category);
  assign sig_first_context = flag_context(work_q, 1'b0, 4'd0);
  assign last_first_context = flag_context(work_q, 1'b1, 4'd0);
  assign sig_here_context = flag_context(work_q, 1'b0, work_q.position);
  assign last_here_context = flag_context(work_q, 1'b1, work_q.position);
  assign sig_next_context = flag_context(work_q, 1'b0, work_q.position + 4'd1);
  assign level_first_context = level_context(work_q, 1'b1, work_q.greater1, work_q.equal1);
  assign level_more_context = level_context(work_q, 1'b0, work_q.greater1, work_q.equal1);
  assign block_end_context = last_reached ? level_first_context : sig_next_context;

  assign greater1_after = (magnitude_zero || work_q.greater1 == 3'd4) ? work_q.greater1 : work_q.greater1 + 3'd1;
  assign equal1_after = (!magnitude_zero || work_q.equal1 == 3'd4) ? work_q.equal1 : work_q.equal1 + 3'd1;
  assign level_after_sign_context = level_context(work_q, 1'b1, greater1_after, equal1_after);

  // SUCCESSOR CONTEXTS
  // The context of the state that follows each bin value, with a bypass run taken as ended and
  // errors ignored. A regular successor never depends on the bins of a run.
  function automatic context_t successor(input work_t w, input logic b);
    context_t prev_mode_next;
    context_t rem_mode_next;
    context_t chroma_mode_next;
    context_t ref_next;
    context_t mvd_next;
    context_t cbp_chroma_next;
    context_t qp_next;
    prev_mode_next = !b ? named(9'd69) : ((w.block == 4'd15) ? chroma_first_context : named(9'd68));
    rem_mode_next = (w.bin_index != 2'd2) ? named(9'd69) : ((w.block == 4'd15) ? chroma_first_context : named(9'd68));
    chroma_mode_next = (b && w.bin_index != 2'd2) ? named(9'd67) : (w.mb.intra16x16 ? qp_first_context : cbp_luma_first_context);
    if (b && w.count != 6'd31)
      ref_next = named((w.count == 6'd0) ? 9'd58 : 9'd59);
    else if (!w.partition && w.mb.shape != 2'd0)
      ref_next = ref_second_context[b];
    else
      ref_next = mvd_first_context;
    if (b)
      mvd_next = (w.count == 6'd8) ? NO_CONTEXT : mvd_more_context;
    else
      mvd_next = (w.count == 6'd0) ? mvd_following_context : NO_CONTEXT;
    if (b && w.bin_index == 2'd0)
      cbp_chroma_next = cbp_chroma_second_context;
    else
      cbp_chroma_next = (w.bin_index != 2'd0 || w.mb.cbp_luma != 4'd0) ? qp_first_context : NO_CONTEXT;
    qp_next = (b && w.count != 6'd52) ? named((w.count == 6'd0) ? 9'd62 : 9'd63) : first_block_context_q;
    return when(phase_q[UNIT_START], intra_slice ? itype_context : skip_context)
         | when(phase_q[SKIP_FLAG] && !b, named(9'd14))
         | when(phase_q[P_TYPE0], named(b ? 9'd17 : 9'd15))
         | when(phase_q[P_TYPE1], named(b ? 9'd17 : 9'd16))
         | when(phase_q[P_TYPE2], has_refs ? ref_first_context : mvd_first_context)
         | when(phase_q[I_TYPE0] && !b, named(9'd68))
         | when(phase_q[I_TERMINATE], named(intra_slice ? 9'd6 : 9'd18))
         | when(phase_q[I_LUMA], named(intra_slice ? 9'd7 : 9'd19))
         | when(phase_q[I_CHROMA0] && b, named(intra_slice ? 9'd8 : 9'd19))
         | when((phase_q[I_CHROMA0] && !b) || phase_q[I_CHROMA1], named(intra_slice ? 9'd9 : 9'd20))
         | when(phase_q[I_PRED0], named(intra_slice ? 9'd10 : 9'd20))
         | when(phase_q[I_PRED1], chroma_first_context)
         | when(phase_q[PREV_MODE], prev_mode_next)
         | when(phase_q[REM_MODE], rem_mode_next)
         | when(phase_q[CHROMA_MODE], chroma_mode_next)
         | when(phase_q[REF_IDX], ref_next)
         | when(phase_q[MVD_PREFIX], mvd_next)
         | when(phase_q[MVD_SIGN], mvd_following_context)
         | when(phase_q[CBP_LUMA], (w.block[1:0] == 2'd3) ? cbp_chroma_first_context : cbp_luma_next_context[b])
         | when(phase_q[CBP_CHROMA], cbp_chroma_next)
         | when(phase_q[QP_DELTA], qp_next)
         | when(phase_q[CODED_FLAG], b ? sig_first_context : next_block_context_q)
         | when(phase_q[SIG_FLAG], b ? last_here_context : block_end_context)
         | when(phase_q[LAST_FLAG], b ? level_first_context : block_end_context)
         | when(phase_q[LEVEL_PREFIX] && b && w.count != 6'd13, level_more_context)
         | when(phase_q[LEVEL_SIGN], (w.levels_left == 5'd1) ? next_block_context_q : level_after_sign_context);
  endfunction

  // LOOKAHEAD CONTEXT
  // The element expected after the current one, whose word is loaded early into a free slot.
  function automatic context_t lookahead(input work_t w, input logic second);
    logic level_phase;
    logic mvd_phase;
    context_t level_next;
    level_phase = phase_q[LEVEL_PREFIX] || phase_q[LEVEL_UNARY] || phase_q[LEVEL_BITS] || phase_q[LEVEL_SIGN];
    mvd_phase = phase_q[MVD_PREFIX] || phase_q[MVD_UNARY] || phase_q[MVD_BITS] || phase_q[MVD_SIGN];
    if (w.levels_left == 5'd1 || second)
      level_next = next_block_context_q;
    else
      level_next = (phase_q[LEVEL_PREFIX] && w.count == 6'd0) ? level_more_context : level_first_context;
    return when(level_phase, level_next)
         | when(phase_q[CODED_FLAG], second ? last_first_context : sig_first_context)
         | when(phase_q[SIG_FLAG], second ? sig_next_context : last_here_context)
         | when(phase_q[LAST_FLAG], second ? level_first_context : sig_next_context)
         | when(phase_q[REF_IDX], mvd_first_context)
         | when(mvd_phase, w.vertical ? cbp_luma_here_context : mvd_vertical_context)
         | when(phase_q[CBP_LUMA], cbp_chroma_second_context)
         | when(phase_q[CBP_CHROMA], qp_first_context)
         | when(phase_q[QP_DELTA], first_block_context_q)
         | when(phase_q[SKIP_FLAG] || phase_q[P_TYPE0] || phase_q[P_TYPE1] || phase_q[P_TYPE2],
                has_refs ? ref_here_context : mvd_here_context)
         | when(phase_q[I_TYPE0] || phase_q[I_TERMINATE] || phase_q[I_LUMA] || phase_q[I_CHROMA0]
                || phase_q[I_CHROMA1] || phase_q[I_PRED0] || phase_q[I_PRED1], chroma_first_context)
         | when(phase_q[PREV_MODE] || phase_q[REM_MODE] || phase_q[CHROMA_MODE],
                w.mb.intra16x16 ? qp_first_context : cbp_luma_here_context)
         | when(phase_q[END_FLAG] || phase_q[UNIT_START], intra_slice ? itype_context : skip_context);
  endfunction

  // Word kept in the window when a missing word is loaded, because the element alternates with it.
  function automatic context_t partner(input work_t w);
    return when(phase_q[SIG_FLAG], last_here_context)
         | when(phase_q[LAST_FLAG], sig_here_context)
         | when(phase_q[LEVEL_PREFIX], (w.count == 6'd0) ? level_more_context : level_first_context)
         | when(phase_q[MVD_PREFIX], (w.count == 6'd0) ? mvd_escape_context : mvd_here_context);
  endfunction

  // WINDOW LOOK-UP
  context_t successor0;
  context_t successor1;
  context_t partner_context;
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

  assign successor0 = successor(work_q, 1'b0);
  assign successor1 = successor(work_q, 1'b1);
  assign partner_context = partner(work_q);
  assign word0 = successor0.word;
  assign word1 = successor1.word;
  assign word_now = current_context_q.word;
  assign keep_word = partner_context.regular ? partner_context.word : NO_WORD;
  assign need0 = successor0.regular;
  assign need1 = successor1.regular && regular_state;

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
  assign index0 = {hit0[1], successor0.position};
  assign index1 = {hit1[1], successor1.position};
  assign index_now = {hit_now[1], current_context_q.position};

  // FREE SLOT FOR THE LOOKAHEAD WORD
  logic [6:0] hint_word;
  logic hint_wanted;
  logic [1:0] slot_busy;
  logic hint_free;
  logic hint_slot;

  context_t first_hint;
  context_t second_hint;
  logic first_held;
  logic second_held;

  assign first_hint = lookahead(work_q, 1'b0);
  assign second_hint = lookahead(work_q, 1'b1);
  assign first_held = !first_hint.regular
                      || |({slot_word[1] == first_hint.word, slot_word[0] == first_hint.word} & (slot_valid | loading_q));
  assign second_held = !second_hint.regular
                       || |({slot_word[1] == second_hint.word, slot_word[0] == second_hint.word} & (slot_valid | loading_q));
  assign hint_wanted = !first_held || !second_held;
  assign hint_word = first_held ? second_hint.word : first_hint.word;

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
  logic bin_ready;                              // a bin is decoded once the bin decoder is ready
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
  assign bin_ready = ((regular_state && primed_q) || bypass_state || terminate_state)
                     && !(state_q == END_FLAG && write_pending_q);
  assign bin_wanted = arith_ready && bin_ready;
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
        cmd_count = unary_count;
        cmd_unary = 1'b1;
      end
      MVD_BITS, LEVEL_BITS: cmd_count = bits_count;
      default: ;
    endcase
    cmd_load = load;
    cmd_load_slot = load_slot;
    cmd_load_word = load_word;
  end

  // COLUMN OF THE FIRST UNIT AND PICTURE SIZE
  // A restoring division of the first address takes 16 cycles, which the context load hides.
  // The picture size is built by shift and add over the same cycles, MSB of the height first.
  // A 17th cycle takes the slice flags of the first macroblock from the final column.
  logic [4:0] quotient_bits_q;
  logic [23:0] divisor_q;
  logic [7:0] height_bits_q;
  logic height_bit;
  logic [16:0] column_difference;
  logic divisor_fits;
  logic dividing;

  assign column_difference = {1'b0, column_q} - {1'b0, divisor_q[15:0]};
  assign divisor_fits = divisor_q[23:16] == 8'd0 && !column_difference[16];
  assign dividing = quotient_bits_q > 5'd1;

  assign column_ready = quotient_bits_q == 5'd0;
  assign height_bit = (quotient_bits_q <= 5'd9) && height_bits_q[7];

  always_ff @(posedge clk) begin
    if (rst) begin
      quotient_bits_q <= '0;
      divisor_q <= '0;
      picture_units_q <= '0;
      height_bits_q <= '0;
    end else if (start) begin
      quotient_bits_q <= 5'd17;
      divisor_q <= {1'b0, job.desc.pic_width, 15'd0};
      picture_units_q <= '0;
      height_bits_q <= job.desc.pic_height;
    end else if (!column_ready) begin
      quotient_bits_q <= quotient_bits_q - 5'd1;
      if (dividing) begin
        divisor_q <= divisor_q >> 1;
        picture_units_q <= (picture_units_q << 1) + (height_bit ? width : 16'd0);
        if (quotient_bits_q <= 5'd9)
          height_bits_q <= height_bits_q << 1;
      end
    end
  end

  // RESIDUAL BLOCKS AHEAD
  // The next two blocks and the CODED_FLAG context of the next one are registered, because a
  // block can take a single cycle. The context is refreshed while a block runs, which catches
  // the coded flag of the current block.
  logic enter_next;
  logic enter_first;
  work_t chroma_assumed;
  work_t first_now;
  work_t second_now;
  block_t entered;
  work_t after_entered;
  block_t block_after_next_q;
  block_t second_block_q;                       // the block after the first one
  context_t second_block_context_q;

  assign enter_next = (state_q == CODED_FLAG && !bin) || (state_q == LEVEL_SIGN && work_q.levels_left == 5'd1);
  assign enter_first = state_q == QP_DELTA && (!bin || work_q.count == 6'd52);

  // The chroma pattern is decoded in the cycle before QP_DELTA, and it only matters when no luma
  // block is coded, in which case a coded chroma pattern is certain.
  always_comb begin
    chroma_assumed = work_q;
    if (work_q.mb.cbp_chroma == 2'd0)
      chroma_assumed.mb.cbp_chroma = 2'd1;
    first_now = residual_start(chroma_assumed);
    second_now = block_after(at_block(work_q, block_of(first_now)));
    entered = (state_q == QP_DELTA) ? second_block_q : block_after_next_q;
    after_entered = block_after(at_block(work_q, entered));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_block_q <= '0;
      block_after_next_q <= '0;
      next_block_context_q <= '0;
      first_block_q <= '0;
      second_block_q <= '0;
      second_block_context_q <= '0;
      first_block_context_q <= '0;
    end else begin
      if (decode && (enter_next || enter_first)) begin
        next_block_q <= entered;
        block_after_next_q <= block_of(after_entered);
      end
      if (decode && enter_first)
        next_block_context_q <= second_block_context_q;
      else if (decode && enter_next)
        next_block_context_q <= coded_context(at_block(work_q, block_after_next_q));
      else
        next_block_context_q <= coded_context(at_block(work_q, next_block_q));
      second_block_context_q <= coded_context(second_now);
      first_block_q <= block_of(first_now);
      second_block_q <= block_of(second_now);
      first_block_context_q <= coded_context(first_now);
    end
  end

  // SEQUENCER STATE
  // The bin values select among outcomes prepared from registers.
  logic unit_done;
  logic unit_failed;
  logic [3:0] error_cause;
  logic [7:0] error_id;

  assign unit_done = decode && state_q == END_FLAG;
  assign unit_step = state_q == UNIT_START && go && (unit_ready || (above_in_slice && !job.line_owner));
  assign unit_failed = !terminate_bin && at_last_unit_q;

  // Every error a state can raise has one cause and element, whatever the bin. They are taken
  // in every cycle that can decode, because err_cause and err_id count only with err_valid, and
  // an error ends the decoding.
  always_comb begin
    error_cause = event1.error ? event1.cause : event0.cause;
    error_id = event1.error ? event1.id : event0.id;
    if (run_state) begin
      error_cause = CAUSE_DECODE;
      error_id = ID_EXP_GOLOMB;
    end
  end
  logic chosen_present;
  logic chosen_slot;
  context_t chosen_context;

  always_comb begin
    chosen_present = present0;
    chosen_slot = hit0[1];
    chosen_context = successor0;
    if (regular_state && bin) begin
      chosen_present = present1;
      chosen_slot = hit1[1];
      chosen_context = successor1;
    end
  end

  // The decoded bins select last, after every other case of the next state.
  work_t work_other;
  work_t work_decoded;
  logic decode_taken;

  assign decode_taken = decode && column_ready && !start;

  always_comb begin
    work_other = work_q;
    if (start) begin
      work_other = '0;
      work_other.state = supported ? UNIT_START : ERROR;
    end else if (column_ready && unit_step) begin
      work_other = next0;
      if (above_in_slice && !job.line_owner)
        work_other.state = NEEDS_LINE;
    end
    work_decoded = run_state ? run_next : (value ? next1 : next0);
  end

  always_ff @(posedge clk) begin
    if (rst)
      work_q <= '0;
    else
      work_q <= decode_taken ? work_decoded : work_other;
  end

  phase_t phase_run;
  phase_t phase_decoded;

  always_comb begin
    phase_run = phase_of(run_next.state);
    if (phase_q[MVD_UNARY] || phase_q[LEVEL_UNARY]) begin
      phase_run = phase_q;
      if (run_zero)
        phase_run = phase_q[MVD_UNARY] ? phase_of(MVD_BITS) : (no_exponent ? phase_of(LEVEL_SIGN) : phase_of(LEVEL_BITS));
      if (too_many)
        phase_run = phase_of(ERROR);
    end
    phase_decoded = run_state ? phase_run : (value ? phase_of(next1.state) : phase_of(next0.state));
  end

  always_ff @(posedge clk) begin
    if (rst)
      phase_q <= phase_of(IDLE);
    else
      phase_q <= decode_taken ? phase_decoded : phase_of(work_other.state);
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert (phase_q == phase_of(state_q));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      primed_q <= 1'b0;
      primed_slot_q <= 1'b0;
      current_context_q <= '0;
      addr_q <= '0;
      units_q <= '0;
      units_plus_q <= 16'd1;
      column_q <= '0;
      above_in_slice <= 1'b0;
      next_above_in_slice <= 1'b0;
      left_in_slice <= 1'b0;
      row_last_q <= 1'b0;
      cause_q <= '0;
      id_q <= '0;
      left_q <= '0;
      above_q <= '0;
    end else if (start) begin
      primed_q <= 1'b0;
      cause_q <= CAUSE_UNSUPPORTED;
      id_q <= '0;
      addr_q <= job.start_addr;
      units_q <= '0;
      units_plus_q <= 16'd1;
      column_q <= job.start_addr;
      above_in_slice <= 1'b0;
      next_above_in_slice <= 1'b0;
      left_in_slice <= (job.start_addr != 16'd0) && (job.start_addr != job.desc.first_addr);
    end else if (!column_ready) begin
      if (dividing && divisor_fits)
        column_q <= column_difference[15:0];
      above_in_slice <= addr_q >= row_limit_q;
      next_above_in_slice <= next_addr >= row_limit_q;
      left_in_slice <= (column_q != 16'd0) && (addr_q != job.desc.first_addr);
      row_last_q <= column_q + 16'd1 == width;
    end else begin
      if (prime) begin
        primed_q <= 1'b1;
        primed_slot_q <= hit_now[1];
      end
      if (go && bin_ready) begin
        cause_q <= error_cause;
        id_q <= error_id;
      end
      if (decode || unit_step) begin
        primed_q <= chosen_present;
        primed_slot_q <= chosen_slot;
        current_context_q <= chosen_context;

      end
      if (unit_step)
        above_q <= above_next_q;
      if (unit_done) begin
        left_q <= right_edge(work_q.mb);
        units_q <= units_plus_q;
        units_plus_q <= units_q + 16'd2;
        if (!unit_failed) begin
          addr_q <= next_addr;
          column_q <= next_column;
          above_in_slice <= next_addr >= row_limit_q;
          next_above_in_slice <= next_addr + 16'd1 >= row_limit_q;
          left_in_slice <= !row_last_q && (column_q != 16'hffff) && (addr_q != before_first_q);
          row_last_q <= row_last_q ? (width == 16'd1) : (column_q + 16'd2 == width);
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

      if (unit_step && !(above_in_slice && !job.line_owner)) begin
        above_ready_q <= 1'b0;
        if (next_above_in_slice && job.line_owner && !single_column) begin
          read_pending_q <= 1'b1;
          read_addr_q <= 8'(next_column);
        end
      end

      // In a picture one macroblock wide the word is read back after its own write.
      if (unit_done && job.line_owner) begin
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
  // Both outcomes are registered and the registered bin value picks one, because the element
  // value is the widest use of the bin. The registers also load while the bin decoder is not
  // ready, to keep its ready signal off their enables. The element counts only with elem_valid.
  logic element_fired_q;
  logic element_pick_q;
  logic [1:0] element_valid_q;
  logic [1:0][7:0] element_id_q;
  logic [1:0][15:0] element_value_q;
  logic [15:0] element_addr_q;
  logic [1:0] element_valid;
  logic [1:0][7:0] element_id;
  logic [1:0][15:0] element_value;

  assign elem_valid = element_fired_q && element_valid_q[element_pick_q];
  assign elem.id = element_id_q[element_pick_q];
  assign elem.value = element_value_q[element_pick_q];
  assign elem.addr = element_addr_q;
  assign element_valid = {event1.elem_valid, event0.elem_valid};
  assign element_id = {event1.elem_id, event0.elem_id};
  assign element_value = {event1.elem_value, event0.elem_value};

  always_ff @(posedge clk) begin
    if (rst) begin
      element_fired_q <= 1'b0;
      element_pick_q <= 1'b0;
      element_valid_q <= '0;
      element_id_q <= '0;
      element_value_q <= '0;
      element_addr_q <= '0;
    end else begin
      element_fired_q <= decode && !run_state;
      if (go && bin_ready && !run_state) begin
        element_pick_q <= value;
        element_valid_q <= element_valid;
        for (int b = 0; b < 2; b++) begin
          element_id_q[b] <= element_valid[b] ? element_id[b] : elem.id;
          element_value_q[b] <= element_valid[b] ? element_value[b] : elem.value;
        end
        if (element_valid[value])
          element_addr_q <= addr_q;
      end
    end
  end

endmodule
